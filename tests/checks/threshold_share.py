"""Share of SLVT cells"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout  # noqa: E402


def count(path, library):
    """Cells, with taps, fill and decap left out, and the SLVT ones among them"""
    placement = layout.Placement(path)
    cells = 0
    slvt = 0
    blocks = {}
    for component in placement.components:
        master = library.master(component["master"])
        if master["class"].startswith("BLOCK"):
            blocks[component["master"]] = blocks.get(component["master"], 0) + 1
        elif layout.is_cell(master) and master["class"] != "CORE WELLTAP":
            cells += 1
            slvt += component["master"].endswith("_SL")
    return cells, slvt, blocks


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the cells of each level and of the whole")
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "DEF"),
                        help="a level and its final layout, lower levels first")
    parser.add_argument("--limit", type=float, required=True, help="percent of cells")
    parser.add_argument("--lefs", nargs="+", required=True)
    options = parser.parse_args()
    failures = 0

    # Count each level, then each lower level once for every placed copy
    try:
        library = layout.Library(options.lefs)
        totals = {}
        for name, path in options.level:
            print(f"threshold: reading {path}", flush=True)
            cells, slvt, blocks = count(path, library)
            own = f"{slvt} of {cells} own cells"
            for block, copies in blocks.items():
                if block in totals:
                    cells += copies * totals[block][0]
                    slvt += copies * totals[block][1]
                    print(f"threshold: {name} holds {copies} copies of {block}")
            totals[name] = (cells, slvt)
            if cells == 0:
                raise layout.LayoutError(f"{path} holds no standard cell")
            share = 100 * slvt / cells
            ok = share <= options.limit
            failures += not ok
            print(f"threshold: {name}: {'ok' if ok else 'FAIL'} ({slvt} of {cells} cells in SLVT, "
                  f"{share:.1f}%, at most {options.limit:g}%; {own})")
    except layout.LayoutError as error:
        print(f"threshold: FAIL: {error}")
        return 1
    print(f"threshold: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
