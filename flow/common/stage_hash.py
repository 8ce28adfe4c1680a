#!/usr/bin/env python3
"""Stage stamp from the content of a stage's inputs."""

import argparse
import hashlib
import json
import os
import re
import sys

import yaml


def local_roots(build):
    """Checkout and build folder by every path they are seen under."""
    checkout = {os.getcwd()}
    shell_dir = os.environ.get("PWD")
    if shell_dir and os.path.isdir(shell_dir) and os.path.samefile(shell_dir, "."):
        checkout.add(shell_dir)
    builds = {os.path.join(folder, build) for folder in checkout}
    builds.add(os.path.realpath(build))
    roots = [(folder, build) for folder in builds] + [(folder, ".") for folder in checkout]

    # Replace the longest first, since build/ usually lies inside the checkout
    roots.sort(key=lambda root: len(root[0]), reverse=True)
    return [(re.compile(re.escape(folder) + r"(?![^/\s\"'=:;,(){}\[\]])"), name)
            for folder, name in roots]


def relative(text, roots):
    """Write paths inside the checkout or build folder relative to them."""
    for pattern, name in roots:
        text = pattern.sub(name, text)
    return text


def file_digest(path, name, cache):
    """Hash a file's content, reusing the hash while size, date and inode stay.

    The inode is part of the mark because a copied build keeps its dates,
    so a copy's files are hashed once more before their entries serve.
    """
    status = os.stat(path)
    mark = [status.st_size, status.st_mtime_ns, status.st_ino]
    entry = cache.get(name)
    if entry and entry[0] == mark:
        return entry[1]
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    cache[name] = [mark, digest.hexdigest()]
    return cache[name][1]


def input_label(line):
    """Name of an input line without its hash."""
    kind = line.split(" ", 1)[0]
    if kind == "after":
        return "the stage before"
    if kind == "file":
        return line.rsplit(" ", 1)[0]
    return line[:100]


def stage_settings(settings_file, stages, variables_yaml):
    """Settings of the level's flow file that the stages read.

    A variable that the stock flow lists for other stages only is left
    out; one that it does not know is counted for every stage.
    """
    with open(variables_yaml) as stream:
        known = yaml.safe_load(stream)
    chosen = []
    with open(settings_file) as stream:
        for line in stream:
            line = line.strip()
            if "=" not in line:
                continue
            name = line.split("=", 1)[0]
            listed = known.get(name, {}).get("stages")
            if listed and "All stages" not in listed and not set(stages) & set(listed):
                continue
            chosen.append(line)
    return chosen


def dry_run():
    """Whether make runs with -n, whose earlier stages are not built."""
    letters = os.environ.get("MAKEFLAGS", "").split(" ")[0]
    return "=" not in letters and "n" in letters.lstrip("-")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp")
    parser.add_argument("--after", help="stamp of the stage before")
    parser.add_argument("--stage", nargs="*", default=[], help="stock flow stages whose settings count")
    parser.add_argument("--settings", help="file of NAME=value lines")
    parser.add_argument("--variables", help="the stock flow's variables.yaml")
    parser.add_argument("--values", nargs="*", default=[], help="NAME=value settings")
    parser.add_argument("--files", nargs="*", default=[], help="input files")
    parser.add_argument("--build", default="build", help="build folder")
    args = parser.parse_args()
    roots = local_roots(args.build)

    # Load the cache of file hashes
    cache_path = os.path.join(os.path.dirname(args.stamp) or ".", ".file_hashes.json")
    try:
        with open(cache_path) as stream:
            cache = json.load(stream)
    except (OSError, ValueError):
        cache = {}

    # Collect the earlier stamp, the settings and the files they name
    lines = []
    if args.after and not os.path.isfile(args.after) and dry_run():
        print(f"stamp {os.path.basename(args.stamp)}: {args.after} not written yet, stage due")
        return
    if args.after:
        with open(args.after) as stream:
            lines.append("after " + stream.read().strip())
    settings = list(args.values)
    if args.stage:
        settings += stage_settings(args.settings, args.stage, args.variables)
    paths = list(args.files)
    for setting in settings:
        lines.append("setting " + relative(setting, roots))
        for word in setting.split("=", 1)[1].split():
            if os.path.isfile(word):
                paths.append(word)

    # Hash each file once, under its name relative to the checkout
    names = {}
    for path in paths:
        if not os.path.isfile(path) and dry_run():
            print(f"stamp {os.path.basename(args.stamp)}: {path} not built yet, stage due")
            return
        if not os.path.isfile(path):
            sys.exit(f"stage_hash: missing input {path}")
        names.setdefault(relative(os.path.abspath(path), roots), path)
    for name in sorted(names):
        lines.append(f"file {name} {file_digest(names[name], name, cache)}")

    # Rewrite the stamp only when the hash changes
    digest = hashlib.sha256("\n".join(lines).encode()).hexdigest()
    stamp_name = os.path.basename(args.stamp)
    try:
        with open(args.stamp) as stream:
            old = stream.read().strip()
    except OSError:
        old = ""
    if old != digest:
        try:
            with open(args.stamp + ".inputs") as stream:
                before = set(stream.read().splitlines())
        except OSError:
            before = set()
        changed = [line for line in lines if line not in before]
        changed += sorted(before - set(lines)) if not changed else []
        with open(args.stamp, "w") as stream:
            stream.write(digest + "\n")
        with open(args.stamp + ".inputs", "w") as stream:
            stream.write("\n".join(lines) + "\n")
        if before:
            shown = "; ".join(input_label(line) for line in changed[:3])
            more = f" and {len(changed) - 3} more" if len(changed) > 3 else ""
            print(f"stamp {stamp_name}: inputs changed: {shown}{more}")
        else:
            print(f"stamp {stamp_name}: new")
    else:
        print(f"stamp {stamp_name}: inputs unchanged")
    with open(cache_path, "w") as stream:
        json.dump(cache, stream)


if __name__ == "__main__":
    main()
