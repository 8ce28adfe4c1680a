"""Static IR drop of the levels together"""

import argparse
import json
import re
import sys

NUMBER = re.compile(r"^(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?) %")


def drops(path):
    """Worst drop of each supply net, in percent, from a sign-off report or the top's own drop check"""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise ValueError(f"{path} is not a report: {error}")
    # The own check of the top's drop gives its figures alone
    if "drops" in report:
        found = report["drops"]
        if not found or not all(isinstance(value, (int, float)) and not isinstance(value, bool) and value >= 0
                                for value in found.values()):
            raise ValueError(f"{path}: cannot read the drops {found}")
        return report.get("name", path), {net: float(value) for net, value in found.items()}
    check = report.get("checks", {}).get("ir")
    if check is None:
        words = "was not run" if "ir" in report.get("not_run", []) else "is missing"
        raise ValueError(f"the ir check {words} in {path}")
    found = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        net = item["name"][len("drop/"):]
        if item.get("status") == "error":
            raise ValueError(f"{path}: {item['name']} could not be measured: {item.get('text')}")
        match = NUMBER.match(item.get("text", ""))
        if not match:
            raise ValueError(f"{path}: cannot read {item['name']}: '{item.get('text')}'")
        found[net] = float(match.group(1))
    if not found:
        raise ValueError(f"{path}: the ir check holds no drop/NET item")
    return report.get("name", path), found


def main():
    parser = argparse.ArgumentParser(description="Sum the levels' static IR drops on each supply net")
    parser.add_argument("--limit", type=float, required=True, help="percent of the supply")
    parser.add_argument("reports", nargs="+", help="report.json of a level's sign-off run, or drops.json of the top's own drop check")
    options = parser.parse_args()

    # Read each level's worst drop on each net
    levels = []
    try:
        for path in options.reports:
            name, found = drops(path)
            print(f"ir sum: {name}: " + ", ".join(f"{net} {value:.3f}%" for net, value in sorted(found.items())),
                  flush=True)
            levels.append((name, found))
    except ValueError as error:
        print(f"ir sum: FAIL: {error}")
        return 1

    # The drops add along the path from the top's bumps into a partition, so
    # each net's worst drops add up across the levels
    nets = sorted({net for _, found in levels for net in found})
    failures = 0
    for net in nets:
        missing = [name for name, found in levels if net not in found]
        if missing:
            print(f"ir sum: {net}: FAIL (not measured in {', '.join(missing)})")
            failures += 1
            continue
        total = sum(found[net] for _, found in levels)
        ok = total <= options.limit
        failures += not ok
        print(f"ir sum: {net}: {'ok' if ok else 'FAIL'} ({' + '.join(f'{found[net]:.3f}' for _, found in levels)}"
              f" = {total:.3f}%, at most {options.limit:g}%)")
    print(f"ir sum: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
