"""Cell models for every threshold flavour"""

import argparse
import os
import re
import sys

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
FLAVOURS = ["R", "L", "SL"]


def main():
    parser = argparse.ArgumentParser(description="Write cell models for each threshold flavour")
    parser.add_argument("--kit", required=True, help="folder of the kit's regular-threshold cell models")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # The kit models only the regular flavour, and the others differ in name
    # alone, so each file is copied with the suffix changed
    os.makedirs(options.out, exist_ok=True)
    written = []
    for source in [os.path.join(options.kit, name) for name in KIT_FILES]:
        if not os.path.isfile(source):
            print(f"cell models: FAIL: {source} is missing")
            return 1
        with open(source) as stream:
            text = stream.read()
        modules = len(re.findall(r"^\s*module\s+\w+_ASAP7_75t_R\b", text, re.MULTILINE))
        if modules == 0:
            print(f"cell models: FAIL: {source} holds no regular-threshold cell")
            return 1
        stem = os.path.splitext(os.path.basename(source))[0]
        for flavour in FLAVOURS:
            target = os.path.join(options.out, f"{stem}_{flavour}.v")
            with open(target, "w") as stream:
                stream.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            written.append(target)
        print(f"cell models: {modules} cells of {os.path.basename(source)} in {len(FLAVOURS)} flavours")

    # List them as libraries for the simulator
    with open(os.path.join(options.out, "cells.f"), "w") as stream:
        for target in written:
            stream.write(f"-v {os.path.abspath(target)}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
