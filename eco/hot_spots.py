import argparse
import collections
import math
import re
import sys
from pathlib import Path

import odb

RAILS = ("VDD", "VSS")
SUPPLY = 1.2                           # V, typical corner of the power run
BIN_UM = 50.0                          # one TopMetal1 stripe pitch
# A spot takes every bin within 85% of the rail's worst drop. At 90% the VSS spot of the release
# build's level was 800 by 250 um, its straps took 0.43 mV off the worst drop, and the worst point
# after the ECO lay inside that box at its edge, in a band of nearly equal drop. At 85% the same
# level's spots, strapped and solved by the sign-off command before detailed routing, dropped
# 4.69 mV on VSS, against 4.87 mV at 90%.
HOT_SHARE = 0.85                       # of the rail's worst drop
NEIGHBOUR_UM = 60.0                    # macros this close to a spot border it
CLASSES = ("clock tree buffers", "clock gates", "hold and delay cells", "registers", "other logic")


def fail(message):
    print(f"FAIL {message}", flush=True)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_drops(path, rail):
    """Rows of (instance, x, y, drop in mV). Instance names may hold commas, so the columns after the
    instance are counted from the end of the line."""
    if not path.is_file():
        fail(f"no file {path}")
    rows = []
    with open(path) as stream:
        header = [name.strip() for name in stream.readline().split(",")]
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{path} has the columns {header}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split(",")
            try:
                x, y, volts = float(fields[-3]), float(fields[-2]), float(fields[-1])
            except (ValueError, IndexError):
                fail(f"{path} line {number} cannot be read")
            if len(fields) < 6 or not all(math.isfinite(value) for value in (x, y, volts)):
                fail(f"{path} line {number} cannot be read")
            drop = SUPPLY - volts if rail == "VDD" else volts
            rows.append((plain(",".join(fields[:-5])), x, y, 1000.0 * drop))
    if not rows:
        fail(f"{path} holds no node")
    return rows


def read_power(path):
    if not path.is_file():
        fail(f"no file {path}")
    power = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:1] != ["instance"] or "total_w" not in header:
            fail(f"{path} is not an instance power table")
        column = header.index("total_w")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = float(fields[column])
    return power


def spots_of(rows):
    """Groups of touching bins whose worst drop is within HOT_SHARE of the rail's worst."""
    worst = max(row[3] for row in rows)
    bins = {}
    for instance, x, y, drop in rows:
        key = (int(x // BIN_UM), int(y // BIN_UM))
        if drop > bins.get(key, (-1.0,))[0]:
            bins[key] = (drop, x, y, instance)
    hot = {key for key, value in bins.items() if value[0] >= HOT_SHARE * worst}
    spots = []
    while hot:
        seed = hot.pop()
        group, frontier = {seed}, [seed]
        while frontier:
            column, row = frontier.pop()
            for step in ((1, 0), (-1, 0), (0, 1), (0, -1), (1, 1), (1, -1), (-1, 1), (-1, -1)):
                other = (column + step[0], row + step[1])
                if other in hot:
                    hot.remove(other)
                    group.add(other)
                    frontier.append(other)
        peak = max((bins[key] for key in group), key=lambda value: value[0])
        columns = [key[0] for key in group]
        rows_of = [key[1] for key in group]
        box = (min(columns) * BIN_UM, min(rows_of) * BIN_UM, (max(columns) + 1) * BIN_UM, (max(rows_of) + 1) * BIN_UM)
        spots.append({"box": box, "peak": peak, "bins": len(group)})
    spots.sort(key=lambda spot: -spot["peak"][0])
    return worst, spots


def unit_of(name):
    found = re.match(r"u_core\.(g_band\[\d+\]\.)?(u_\w+)", name)
    if found:
        return (found[1] or "") + found[2]
    found = re.search(r"u_core\.(\w+?)_(regs|clk)", name)
    if found:
        return found[1]
    return None


def classify(inst):
    master = inst.getMaster().getName()
    if re.search(r"slgcp|lgcp", master):
        return "clock gates"
    if re.search(r"dlygate|dlyb", master) or plain(inst.getName()).startswith("hold"):
        return "hold and delay cells"
    if re.search(r"_df|_sdf|_dll", master):
        return "registers"
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isOutputSignal() and net is not None and net.getSigType() == "CLOCK":
            return "clock tree buffers"
    return "other logic"


def neighbour_unit(inst):
    """The unit of the named registers that share a net with a cell whose own name tells none."""
    votes = collections.Counter()
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.getITermCount() > 40:
            continue
        for other in net.getITerms():
            unit = unit_of(plain(other.getInst().getName()))
            if unit:
                votes[unit] += 1
    return votes.most_common(1)[0][0] if votes else "unknown"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("signoff_out", help="a sign-off run folder with ir/ and power/")
    parser.add_argument("--out", required=True, help="stem of the .txt report and the .tsv spot list")
    arguments = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else None)
    signoff_out = Path(arguments.signoff_out)
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)

    database = odb.dbDatabase.create()
    if odb.read_db(database, arguments.database) is None:
        fail(f"cannot read {arguments.database}")
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    power = read_power(signoff_out / "power" / "instances.tsv")
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]

    lines = [f"Static drop hot spots of {arguments.database}",
             f"drops from {signoff_out / 'ir'}, power from {signoff_out / 'power' / 'instances.tsv'}",
             f"a spot is a group of touching {BIN_UM:.0f} um squares whose worst drop is at least "
             f"{HOT_SHARE:.0%} of the rail's worst", ""]
    table = ["rail\tspot\tx_min\ty_min\tx_max\ty_max\tworst_mv\tx\ty"]
    for rail in RAILS:
        rows = read_drops(signoff_out / "ir" / f"{rail}.voltage.csv", rail)
        worst, spots = spots_of(rows)
        lines.append(f"{rail}: worst {worst:.3f} mV ({100 * worst / 1000 / SUPPLY:.3f}% of {SUPPLY} V), "
                     f"{len(spots)} spots")
        for rank, spot in enumerate(spots, start=1):
            x_min, y_min, x_max, y_max = spot["box"]
            drop, x, y, instance = spot["peak"]
            name = f"{rail}-{rank}"
            table.append(f"{rail}\t{name}\t{x_min:.1f}\t{y_min:.1f}\t{x_max:.1f}\t{y_max:.1f}\t{drop:.3f}\t{x:.1f}\t{y:.1f}")

            # CONTENT
            region = odb.Rect(int(x_min * dbu), int(y_min * dbu), int(x_max * dbu), int(y_max * dbu))
            watts = collections.Counter()
            counts = collections.Counter()
            units = collections.Counter()
            for inst in block.getInsts():
                box = inst.getBBox()
                if inst.getMaster().isBlock() or inst.getMaster().getType() in ("CORE_SPACER", "CORE_ANTENNACELL"):
                    continue
                if not (box.xMin() < region.xMax() and box.xMax() > region.xMin()
                        and box.yMin() < region.yMax() and box.yMax() > region.yMin()):
                    continue
                instance_name = plain(inst.getName())
                kind = classify(inst)
                counts[kind] += 1
                watts[kind] += power.get(instance_name, 0.0)
                if kind in ("registers", "other logic"):
                    units[unit_of(instance_name) or neighbour_unit(inst)] += power.get(instance_name, 0.0)
            total = sum(watts.values())
            area_mm2 = (x_max - x_min) * (y_max - y_min) / 1e6
            lines.append(f"  {name}: {drop:.3f} mV at ({x:.0f}, {y:.0f}) um, box ({x_min:.0f}, {y_min:.0f}) to "
                         f"({x_max:.0f}, {y_max:.0f}) um, {1000 * total:.2f} mW "
                         f"({1000 * total / max(area_mm2, 1e-9):.0f} mW/mm2), worst node {instance}")
            for kind in CLASSES:
                if counts[kind]:
                    lines.append(f"    {kind:<22} {counts[kind]:6d} cells {1000 * watts[kind]:7.3f} mW")
            top_units = ", ".join(f"{unit} {1000 * value:.2f} mW" for unit, value in units.most_common(4))
            lines.append(f"    logic by unit: {top_units or 'none'}")
            near = []
            for macro in macros:
                box = macro.getBBox()
                gap_x = max(box.xMin() - region.xMax(), region.xMin() - box.xMax(), 0) / dbu
                gap_y = max(box.yMin() - region.yMax(), region.yMin() - box.yMax(), 0) / dbu
                if math.hypot(gap_x, gap_y) <= NEIGHBOUR_UM:
                    side = ("north" if box.yMin() >= region.yMax() - 1 else "south" if box.yMax() <= region.yMin() + 1
                            else "east" if box.xMin() >= region.xMax() - 1 else "west" if box.xMax() <= region.xMin() + 1
                            else "over")
                    near.append(f"{plain(macro.getName())} ({side})")
            lines.append(f"    macros: {', '.join(near) if near else 'none within ' + str(int(NEIGHBOUR_UM)) + ' um'}")
        lines.append("")
    report = out.with_suffix(".txt")
    report.write_text("\n".join(lines) + "\n")
    out.with_suffix(".tsv").write_text("\n".join(table) + "\n")
    print("\n".join(lines))


main()
