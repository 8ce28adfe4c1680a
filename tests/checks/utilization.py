"""Partition utilization in the final outline"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout  # noqa: E402
import netlist  # noqa: E402

# The flow swaps every plain flop for the scan flop of the same drive after
# the floorplan, so the netlist's flops count at their scan size
SCAN_SWAP = re.compile(r"^DFFHQN(x[123])_(ASAP7_75t_\w+)$")


def main():
    parser = argparse.ArgumentParser(description="Standard-cell utilization of a partition")
    parser.add_argument("--def", dest="def_path", required=True, help="final layout")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--config", required=True, help="flow settings with DIE_AREA and the macro halo")
    parser.add_argument("--target", type=float, required=True, help="percent")
    parser.add_argument("--tolerance", type=float, required=True, help="percentage points")
    parser.add_argument("--lefs", nargs="+", required=True)
    options = parser.parse_args()
    failures = 0

    def verdict(item, ok, detail):
        nonlocal failures
        print(f"utilization: {item}: {'ok' if ok else 'FAIL'} ({detail})")
        failures += not ok

    # Read the layout, its cells and the flow settings
    print(f"utilization: reading {options.def_path}", flush=True)
    try:
        library = layout.Library(options.lefs)
        placement = layout.Placement(options.def_path)
        settings = layout.read_settings(options.config)
        for name in ("DIE_AREA", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
            if name not in settings:
                raise layout.LayoutError(f"{options.config} does not set {name}")
        outline = [float(value) for value in settings["DIE_AREA"].split()]
        halo_x = float(settings["MACRO_ROWS_HALO_X"])
        halo_y = float(settings["MACRO_ROWS_HALO_Y"])
        core = placement.core(library)
        macros = []
        cell_area = 0.0
        tap_area = 0.0
        cells = 0
        for component in placement.components:
            master = library.master(component["master"])
            if master["class"].startswith("BLOCK"):
                macros.append(placement.box(component, library))
            elif layout.is_cell(master):
                area = master["width"] * master["height"]
                if master["class"] == "CORE WELLTAP":
                    tap_area += area
                else:
                    cell_area += area
                    cells += 1
    except (layout.LayoutError, ValueError) as error:
        print(f"utilization: FAIL: {error}")
        return 1

    # The outline stays the one that the base netlist fixed
    die = [round(value, 3) for value in placement.die]
    verdict("outline", die == [round(value, 3) for value in outline],
            f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, flow settings {settings['DIE_AREA']}")

    # Take the macros off the core. The halos stay in the room for cells, as
    # in the measure that sized the outline, and the figure without them is
    # shown too.
    halos = [(x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y) for x0, y0, x1, y1 in macros]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    free = core_area - layout.union_area(macros, core)
    outside_halos = core_area - layout.union_area(halos, core)
    if free <= 0 or outside_halos <= 0:
        print(f"utilization: FAIL: no room is left for cells in the core of {core_area:.0f} um2")
        return 1
    print(f"utilization: core {core_area:.0f} um2, {len(macros)} macros, {free:.0f} um2 for cells, "
          f"{outside_halos:.0f} um2 outside the halos of {halo_x} x {halo_y} um")

    # Count the synthesized netlist with scan flops and the layout's taps,
    # the measure in which the target is set
    print(f"utilization: reading {options.netlist}", flush=True)
    try:
        modules = netlist.read([options.netlist])
        if options.top not in modules:
            raise netlist.NetlistError(f"no module {options.top} in {options.netlist}")
        netlist_area = 0.0
        netlist_cells = 0
        for master_name, _ in modules[options.top].instances.values():
            swapped = SCAN_SWAP.match(master_name)
            if swapped:
                master_name = f"SDFH{swapped.group(1)}_{swapped.group(2)}"
            master = library.master(master_name)
            if layout.is_cell(master):
                netlist_area += master["width"] * master["height"]
                netlist_cells += 1
    except (netlist.NetlistError, layout.LayoutError) as error:
        print(f"utilization: FAIL: {error}")
        return 1
    share = 100 * (netlist_area + tap_area) / free
    verdict("netlist", abs(share - options.target) <= options.tolerance,
            f"{share:.1f}% from {netlist_cells} synthesized cells and {tap_area:.1f} um2 of taps, "
            f"target {options.target:g}% within {options.tolerance:g} points; "
            f"{100 * (netlist_area + tap_area) / outside_halos:.1f}% outside the halos")

    # The routed layout adds the clock tree and repair buffers
    print(f"utilization: layout {100 * (cell_area + tap_area) / free:.1f}% from {cells} cells and the taps, "
          f"{cells - netlist_cells:+d} cells against synthesis; "
          f"{100 * (cell_area + tap_area) / outside_halos:.1f}% outside the halos")
    print(f"utilization: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
