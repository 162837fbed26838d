import argparse
import math
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_DIR = ROOT / "flow"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


failures = []


def tcl_value(name, text):
    found = re.search(rf"^set {name} (\S+)\s*$", text, re.M)
    if found is None:
        fail(f"the flow settings set no {name}")
    return float(found[1])


parser = argparse.ArgumentParser()
parser.add_argument("database", type=Path, help="an .odb, or a .def read with the kit's LEFs")
parser.add_argument("--tolerance", type=float, default=2.0, help="allowed points above the target")
arguments = parser.parse_args()

# TARGET
settings_text = (FLOW_DIR / "settings.tcl").read_text()
target = 100 * tcl_value("utilization", settings_text)
frozen_core = (tcl_value("core_width", settings_text), tcl_value("core_height", settings_text))
least_pad_gap = tcl_value("least_pad_gap", (FLOW_DIR / "sizing.tcl").read_text())

# DATABASE
if not arguments.database.is_file():
    fail(f"no database {arguments.database}")
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
if arguments.database.suffix == ".def":
    lefs = design.evalTclString(f"source {FLOW_DIR}/settings.tcl; return [list $tech_lef {{*}}$cell_lefs]")
    for lef in lefs.split():
        tech.readLef(lef)
    design.readDef(str(arguments.database))
else:
    design.readDb(str(arguments.database))
block = design.getBlock()
if block is None:
    fail(f"{arguments.database} holds no block")
dbu = block.getDbUnitsPerMicron()

# AREAS
# Fill and decap cells are both CORE SPACER in the kit, and neither counts, nor would a tap or an
# end cap. Antenna diodes count with the logic, clock tree, repair and hold cells.
counted = {"CORE", "CORE_ANTENNACELL", "CORE_TIEHIGH", "CORE_TIELOW"}
excluded = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "ENDCAP_TOPLEFT",
            "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}
groups = {name: [0, 0.0] for name in ("standard", "delay", "antenna", "macro", "excluded")}
pads = []
for inst in block.getInsts():
    master = inst.getMaster()
    kind = master.getType()
    area = master.getWidth() * master.getHeight() / dbu / dbu
    if master.isBlock():
        group = "macro"
    elif master.isPad() or kind == "COVER":
        pads.append(inst)
        continue
    elif kind in excluded:
        group = "excluded"
    elif kind in counted:
        group = "standard"
    else:
        fail(f"{inst.getName()} is a {master.getName()} of class {kind}, which this count does not know")
    if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
        fail(f"{inst.getName()} is not placed")
    groups[group][0] += 1
    groups[group][1] += area
    if group == "standard" and master.getName().startswith("sg13g2_dlygate"):
        groups["delay"][0] += 1
        groups["delay"][1] += area
    if kind == "CORE_ANTENNACELL":
        groups["antenna"][0] += 1
        groups["antenna"][1] += area

core = block.getCoreArea()
die = block.getDieArea()
if groups["standard"][0] == 0 or core.dx() == 0 or core.dy() == 0:
    fail(f"{arguments.database} has no standard cells or no core")
core_area = core.dx() * core.dy() / dbu / dbu
placed_area = groups["standard"][1] + groups["macro"][1]
utilization = 100 * placed_area / core_area

# OUTLINE AT THE TARGET
# The margins between die and core edges are taken as they stand, and the die is never smaller than
# the pads of its longest edge need.
margins = [(core.xMin() - die.xMin()) / dbu, (core.yMin() - die.yMin()) / dbu,
           (die.xMax() - core.xMax()) / dbu, (die.yMax() - core.yMax()) / dbu]
target_core = math.sqrt(placed_area / (target / 100))
target_die = max(target_core + margins[0] + margins[2], target_core + margins[1] + margins[3])

signal_pads = [inst for inst in pads if inst.getMaster().getType() in ("PAD_INPUT", "PAD_OUTPUT", "PAD_INOUT", "PAD_POWER")]
corners = [inst for inst in pads if "corner" in inst.getMaster().getName().lower()]
pad_limit = 0.0
if signal_pads:
    if len(corners) != 4:
        fail(f"the pad ring has {len(corners)} corner cells")
    corner_depth = max(min(inst.getBBox().xMax() - die.xMin(), die.xMax() - inst.getBBox().xMin()) for inst in corners) / dbu
    edges = {"south": [], "north": [], "west": [], "east": []}
    for inst in signal_pads:
        box = inst.getBBox()
        distances = {"south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax(),
                     "west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax()}
        edge = min(distances, key=distances.get)
        along = box.getDX() if edge in ("south", "north") else box.getDY()
        edges[edge].append(along / dbu)
    pad_limit = 2 * corner_depth + max(sum(widths) + len(widths) * least_pad_gap for widths in edges.values())
    target_die = max(target_die, pad_limit)

# REPORT
print(f"database          {arguments.database}")
print(f"standard cells    {groups['standard'][0]:7d}  {groups['standard'][1]:12.0f} um2")
print(f"  delay cells     {groups['delay'][0]:7d}  {groups['delay'][1]:12.0f} um2")
print(f"  antenna cells   {groups['antenna'][0]:7d}  {groups['antenna'][1]:12.0f} um2")
print(f"macros            {groups['macro'][0]:7d}  {groups['macro'][1]:12.0f} um2")
print(f"fill, decap, tap  {groups['excluded'][0]:7d}  {groups['excluded'][1]:12.0f} um2 (not counted)")
print(f"core              {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um at {core.xMin() / dbu:.2f} {core.yMin() / dbu:.2f}"
      f"  {core_area:12.0f} um2")
print(f"die               {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um,"
      f" core margins {margins[0]:.2f} {margins[1]:.2f} {margins[2]:.2f} {margins[3]:.2f} um (west south east north)")
if pad_limit:
    print(f"pad ring          {len(signal_pads)} pads, at least a {pad_limit:.0f} um die")
print(f"utilization       {utilization:.2f}% against at most {target:.0f}% + {arguments.tolerance:g} points")
print(f"frozen outline    core {frozen_core[0]:.2f} x {frozen_core[1]:.2f} um")
print(f"outline at {target:.0f}%     core {target_core:.2f} um square, die {target_die:.0f} um square")

# CHECKS
# The outline was fixed at RTL freeze, so a design that fills it less than planned still passes. The
# die must be the one that the frozen core and the pads need, and no larger.
difference = utilization - target
if difference > arguments.tolerance:
    failures.append(f"utilization {utilization:.2f}% is {difference:.2f} points above the {target:.0f}% target")
placed_core = (round(core.dx() / dbu, 2), round(core.dy() / dbu, 2))
if placed_core != frozen_core:
    failures.append(f"core of {placed_core[0]:.2f} x {placed_core[1]:.2f} um differs from the "
                    f"{frozen_core[0]:.2f} x {frozen_core[1]:.2f} um fixed at RTL freeze")
frozen_die = float(design.evalTclString(f"source {FLOW_DIR}/settings.tcl; source {FLOW_DIR}/sizing.tcl; "
                                        "return [expr {ceil(max($core_width + 2 * $core_to_die, $pad_limited_die))}]"))
if (die.dx() / dbu, die.dy() / dbu) != (frozen_die, frozen_die):
    failures.append(f"die of {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um differs from the {frozen_die:.0f} um square "
                    "that the frozen core and the pads need")
for message in failures:
    print(f"FAIL {message}")
if failures:
    sys.exit(1)
print(f"PASS utilization {utilization:.2f}% is at most {arguments.tolerance:g} points above {target:.0f}%, "
      "in the outline fixed at RTL freeze")
