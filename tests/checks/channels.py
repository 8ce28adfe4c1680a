"""Channel widths between the partitions"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Widths of the channels between partitions")
    parser.add_argument("--def", dest="def_path", required=True, help="the plane's layout")
    parser.add_argument("--partition", required=True, help="master of the partitions")
    parser.add_argument("--count", type=int, required=True, help="partitions expected")
    parser.add_argument("--limit", type=float, required=True, help="widest channel in um")
    parser.add_argument("--lefs", nargs="+", required=True)
    options = parser.parse_args()

    # Find the placed partitions
    print(f"channels: reading {options.def_path}", flush=True)
    try:
        library = layout.Library(options.lefs)
        placement = layout.Placement(options.def_path)
        blocks = {component["name"]: placement.box(component, library)
                  for component in placement.components if component["master"] == options.partition}
    except layout.LayoutError as error:
        print(f"channels: FAIL: {error}")
        return 1
    if len(blocks) != options.count:
        print(f"channels: FAIL: {len(blocks)} instances of {options.partition}, {options.count} expected")
        return 1
    for name, (x0, y0, x1, y1) in sorted(blocks.items()):
        print(f"channels: {name} at ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) um")

    # Find each pair that faces across a channel. Their spans overlap along
    # one axis, and the gap across the other is the channel.
    failures = 0
    channels = 0
    names = sorted(blocks)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = blocks[first], blocks[second]
            overlap_x = min(a[2], b[2]) - max(a[0], b[0])
            overlap_y = min(a[3], b[3]) - max(a[1], b[1])
            if overlap_x > 0 and overlap_y > 0:
                print(f"channels: {first} and {second}: FAIL (they overlap)")
                failures += 1
                continue
            if overlap_y > 0:
                gap = max(a[0], b[0]) - min(a[2], b[2])
                direction = "vertical"
            elif overlap_x > 0:
                gap = max(a[1], b[1]) - min(a[3], b[3])
                direction = "horizontal"
            else:
                continue
            channels += 1
            ok = gap <= options.limit
            failures += not ok
            print(f"channels: {first} and {second}: {'ok' if ok else 'FAIL'} "
                  f"({direction} channel {gap:.3f} um, at most {options.limit:g})")
    if channels == 0:
        print("channels: FAIL: no two partitions face each other")
        return 1
    print(f"channels: {channels} channels, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
