import json
import re
import sys
from pathlib import Path

# Buffers from ABC are removed ahead of placement, and pads and macros are counted apart.
NOT_LOGIC = re.compile(r"^(sg13g2_buf_\d+|sg13g2_IOPad\w+|RM_IHPSG13_\w+)$")
FLOP = re.compile(r"^sg13g2_s?df\w+$")


def library_areas(paths):
    areas = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for name, area in re.findall(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)", text):
            areas[name] = float(area)
    return areas


def main(stat_path, report_dir, liberty_paths):
    areas = library_areas(liberty_paths)
    stat = json.loads(Path(stat_path).read_text())
    modules = {name.lstrip("\\"): data.get("num_cells_by_type", {}) for name, data in stat["modules"].items()}

    def count(name):
        """Logic cells, flops and area of a module with everything below it."""
        cells = flops = area = 0
        for cell, number in modules[name].items():
            if cell in modules:
                below = count(cell)
                cells += number * below[0]
                flops += number * below[1]
                area += number * below[2]
            elif not NOT_LOGIC.match(cell):
                cells += number
                flops += number if FLOP.match(cell) else 0
                area += number * areas[cell]
        return cells, flops, area

    # Instances are uniquified by path, so a module reads 'unit$top.path.to.instance'. A unit is a
    # module instance that the core holds, generate blocks included.
    core = next(name for name in modules if name.startswith("kenema_core$"))
    rows = {}
    for child in modules[core]:
        if child in modules:
            unit, _, path = child.partition("$")
            rows[path] = (unit, *count(child))
    top = next(name for name in modules if "$" not in name)
    modules["core glue"] = {cell: number for cell, number in modules[core].items() if cell not in modules}
    rows[core.partition("$")[2] + " (own)"] = ("kenema_core", *count("core glue"))

    units = {path: {"module": unit, "cells": cells, "flops": flops, "area_um2": round(area)}
             for path, (unit, cells, flops, area) in rows.items()}
    (Path(report_dir) / "synth_units.json").write_text(json.dumps(units, indent=1) + "\n")

    print(f"{'instance':44} {'module':22} {'cells':>7} {'flops':>6} {'area_um2':>9}")
    for path, (unit, cells, flops, area) in sorted(rows.items()):
        print(f"{path:44} {unit:22} {cells:7d} {flops:6d} {area:9.0f}")
    cells, flops, area = count(top)
    print(f"{'total logic, without ABC buffers':67} {cells:7d} {flops:6d} {area:9.0f}")

    # Every instance of the flat netlist, ABC's buffers, ties and signal pads included, counts toward
    # the synthesized size. Only the macros and the supply pads, which have no signal pin, are left out.
    netlist = (Path(report_dir).parent / "synth.v").read_text()
    masters = re.findall(r"^\s+(\w+)\s+\\?\S+\s*\($", netlist, re.M)
    if not masters:
        sys.exit("no cell instances in synth.v")
    supply = re.compile(r"^(RM_IHPSG13_\w+|sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss))$")
    print(f"{'netlist instances, macros and supply pads aside':67} {sum(not supply.match(m) for m in masters):7d}")


if __name__ == "__main__":
    report_dir = Path(sys.argv[1])
    main(report_dir / "synth_hier_stat.json", report_dir, (report_dir / "synth_liberty.txt").read_text().split())
