#!/usr/bin/env python3
"""Stage stamp: a hash of what a flow stage reads.

The stamp file is rewritten only when the hash changes, so that make
reruns a stage when the content of its inputs changes, not their dates.
"""

import argparse
import hashlib
import json
import os
import sys

import yaml


def file_digest(path, cache):
    """Hash a file's content, reusing the hash while size and date stay."""
    status = os.stat(path)
    key = os.path.abspath(path)
    mark = [status.st_size, status.st_mtime_ns]
    entry = cache.get(key)
    if entry and entry[0] == mark:
        return entry[1]
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    cache[key] = [mark, digest.hexdigest()]
    return cache[key][1]


def stage_settings(settings_file, stage, variables_yaml):
    """Settings of the level's flow file that the stage reads.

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
            stages = known.get(name, {}).get("stages")
            if stages and "All stages" not in stages and stage not in stages:
                continue
            chosen.append(line)
    return chosen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp")
    parser.add_argument("--after", help="stamp of the stage before")
    parser.add_argument("--stage", help="flow stage whose settings count")
    parser.add_argument("--settings", help="file of NAME=value lines")
    parser.add_argument("--variables", help="the stock flow's variables.yaml")
    parser.add_argument("--values", nargs="*", default=[], help="NAME=value settings")
    parser.add_argument("--files", nargs="*", default=[], help="input files")
    args = parser.parse_args()

    cache_path = os.path.join(os.path.dirname(args.stamp) or ".", ".file_hashes.json")
    try:
        with open(cache_path) as stream:
            cache = json.load(stream)
    except (OSError, ValueError):
        cache = {}

    lines = []
    if args.after:
        with open(args.after) as stream:
            lines.append("after " + stream.read().strip())
    settings = list(args.values)
    if args.stage:
        settings += stage_settings(args.settings, args.stage, args.variables)
    paths = list(args.files)
    for setting in settings:
        lines.append("setting " + setting)
        for word in setting.split("=", 1)[1].split():
            if os.path.isfile(word):
                paths.append(word)
    for path in sorted(set(paths)):
        if not os.path.isfile(path):
            sys.exit(f"stage_hash: missing input {path}")
        lines.append(f"file {path} {file_digest(path, cache)}")

    digest = hashlib.sha256("\n".join(lines).encode()).hexdigest()
    name = os.path.basename(args.stamp)
    try:
        with open(args.stamp) as stream:
            old = stream.read().strip()
    except OSError:
        old = ""
    if old != digest:
        with open(args.stamp, "w") as stream:
            stream.write(digest + "\n")
        with open(args.stamp + ".inputs", "w") as stream:
            stream.write("\n".join(lines) + "\n")
        print(f"stamp {name}: inputs changed")
    else:
        print(f"stamp {name}: inputs unchanged")
    with open(cache_path, "w") as stream:
        json.dump(cache, stream)


if __name__ == "__main__":
    main()
