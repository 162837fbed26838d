import sys

from openroad import Design, Tech

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from flow_settings import (FLOW_DIR, MACRO_TIERS, PAD_EDGES, SIGNAL_PAD_MASTERS, SUPPLY_PAD_MASTERS,
                           SYNCHRONIZER_FIRST_STAGE, EAST_COLUMN_WIDTH, UNIT_REGIONS, band_boxes, matches, tcl_settings)

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def plain(name):
    return name.replace("\\", "")


if len(sys.argv) != 2:
    sys.exit("usage: openroad -python check_floorplan.py PLACED.odb")
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
settings = tcl_settings()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
insts = list(block.getInsts())


def micron(value):
    return value / dbu


# UTILIZATION
# The outline leaves room for the tree, repair and hold cells, so the placed design may not fill it
# beyond the planned utilization.
target = float(settings["utilization"])
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                for inst in insts if inst.getMaster().isCore()) / dbu / dbu
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                 for inst in insts if inst.getMaster().isBlock()) / dbu / dbu
core_area = micron(core.dx()) * micron(core.dy())
utilization = (cell_area + macro_area) / core_area
print(f"utilization {utilization:.3f} of a {micron(core.dx()):.0f} x {micron(core.dy()):.0f} um core, planned {target:.2f} "
      f"with the tree, repair and hold cells")
if utilization > target:
    fail(f"utilization {utilization:.3f} is over the planned {target:.2f}")

# OUTLINE
# The core is the one fixed at RTL freeze, and the die is the one that its pad ring needs.
frozen_core = (float(settings["core_width"]), float(settings["core_height"]))
placed_core = (round(micron(core.dx()), 2), round(micron(core.dy()), 2))
if placed_core != frozen_core:
    fail(f"core of {placed_core[0]:.2f} x {placed_core[1]:.2f} um differs from the "
         f"{frozen_core[0]:.2f} x {frozen_core[1]:.2f} um fixed at RTL freeze")
frozen_die = float(design.evalTclString(f"source {FLOW_DIR}/settings.tcl; source {FLOW_DIR}/sizing.tcl; "
                                        "return [expr {ceil(max($core_width + 2 * $core_to_die, $pad_limited_die))}]"))
if (micron(die.dx()), micron(die.dy())) != (frozen_die, frozen_die):
    fail(f"die of {micron(die.dx()):.2f} x {micron(die.dy()):.2f} um differs from the {frozen_die:.0f} um square "
         "that the frozen core and its pad ring need")
if abs(core.dx() - core.dy()) > 2 * float(settings["row_height"]) * dbu or die.dx() != die.dy():
    fail("die or core is not square")

# MACROS
# Every macro is named in a tier, in its planned orientation, on the placement grid and inside the core.
halo = float(settings["macro_halo"]) * dbu
allowed = settings["macro_orientations"]
column = round(float(settings["column_pitch"]) * dbu)
row = round(float(settings["row_height"]) * dbu)
macros = [inst for inst in insts if inst.getMaster().isBlock()]
planned = {}
for tier in MACRO_TIERS:
    for pattern, master, orient in tier:
        found = [inst for inst in macros if inst.getMaster().getName() == master and matches(inst.getName(), pattern)]
        if len(found) != 1:
            fail(f"{pattern} matches {len(found)} macros of {master}")
        for inst in found:
            planned[inst.getName()] = orient
for inst in macros:
    box = inst.getBBox()
    name = plain(inst.getName())
    if inst.getName() not in planned:
        fail(f"macro {name} has no place in the tiers")
    if inst.getOrient() not in allowed:
        fail(f"macro {name} is turned {inst.getOrient()}, only {' '.join(allowed)} keep its pins on a long edge")
    elif inst.getName() in planned and inst.getOrient() != planned[inst.getName()]:
        fail(f"macro {name} is {inst.getOrient()}, planned {planned[inst.getName()]}")
    if box.xMin() % column or (box.yMin() - core.yMin()) % row:
        fail(f"macro {name} is off the placement grid")
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        fail(f"macro {name} lies outside the core")
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        fail(f"macro {name} is {inst.getPlacementStatus()}, not fixed")
    inst_halo = inst.getHalo()
    if inst_halo is None or min(inst_halo.xMin(), inst_halo.yMin(), inst_halo.xMax(), inst_halo.yMax()) < halo:
        fail(f"macro {name} has a halo under {micron(halo):.0f} um")
for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        a, b = first.getBBox(), second.getBBox()
        if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
            fail(f"macros {plain(first.getName())} and {plain(second.getName())} overlap")

# KEEP-OUTS
# No standard cell lies in a macro halo or a hard blockage.
keep_outs = [(plain(inst.getName()), inst.getBBox().xMin() - halo, inst.getBBox().yMin() - halo,
              inst.getBBox().xMax() + halo, inst.getBBox().yMax() + halo) for inst in macros]
keep_outs += [("hard blockage", blockage.getBBox().xMin(), blockage.getBBox().yMin(), blockage.getBBox().xMax(),
               blockage.getBBox().yMax()) for blockage in block.getBlockages() if not blockage.isSoft()]
intruders = {}
for inst in insts:
    if not inst.getMaster().isCore():
        continue
    box = inst.getBBox()
    for name, x_low, y_low, x_high, y_high in keep_outs:
        if box.xMin() < x_high and box.xMax() > x_low and box.yMin() < y_high and box.yMax() > y_low:
            intruders.setdefault(name, []).append(plain(inst.getName()))
for name, cells in intruders.items():
    fail(f"{len(cells)} cells lie in the keep-out of {name}, {cells[0]} first")
unplaced = [plain(inst.getName()) for inst in insts if not inst.isPlaced()]
if unplaced:
    fail(f"{len(unplaced)} instances are not placed, {unplaced[0]} first")

# PADS
# Each pad stands on its planned edge, in the planned order.
supply_kind = {master: kind for kind, master in SUPPLY_PAD_MASTERS.items()}


def pad_entry(inst):
    master = inst.getMaster().getName()
    if master in supply_kind:
        return supply_kind[master]
    net = inst.findITerm("pad").getNet()
    ports = [bterm.getName() for bterm in net.getBTerms()] if net else []
    return ports[0] if len(ports) == 1 else None


# On a pad-limited die the last pads of an edge can lie beyond two sides of the core, and they
# belong to the nearer die edge.
def edge_of(box):
    beyond = {
        "south": (box.yMax() <= core.yMin(), box.yMin() - die.yMin()),
        "north": (box.yMin() >= core.yMax(), die.yMax() - box.yMax()),
        "west": (box.xMax() <= core.xMin(), box.xMin() - die.xMin()),
        "east": (box.xMin() >= core.xMax(), die.xMax() - box.xMax()),
    }
    sides = [(distance, edge) for edge, (outside, distance) in beyond.items() if outside]
    return min(sides)[1] if sides else "core"


found_edges = {edge: [] for edge in PAD_EDGES}
pads = [inst for inst in insts if inst.getMaster().getName() in SIGNAL_PAD_MASTERS or inst.getMaster().getName() in supply_kind]
for inst in pads:
    edge = edge_of(inst.getBBox())
    if edge not in found_edges:
        fail(f"pad {plain(inst.getName())} is not on an edge")
        continue
    box = inst.getBBox()
    along = box.xMin() if edge in ("north", "south") else box.yMin()
    found_edges[edge].append((along, pad_entry(inst), plain(inst.getName())))
for edge, entries in PAD_EDGES.items():
    order = [entry for _, entry, _ in sorted(found_edges[edge])]
    if order != entries:
        wrong = next((f"{got} where {want} is planned" for got, want in zip(order, entries) if got != want),
                     f"{len(order)} pads for {len(entries)}")
        fail(f"{edge} edge differs from the plan: {wrong}")

# SUPPLIES
# Every supply pin is on a supply net.
open_supplies = []
for inst in insts:
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            net = iterm.getNet()
            if net is None or net.getSigType() not in ("POWER", "GROUND"):
                open_supplies.append(f"{plain(inst.getName())}/{iterm.getMTerm().getName()}")
if open_supplies:
    fail(f"{len(open_supplies)} supply pins are open, {open_supplies[0]} first")

# SCAN CHAINS
# Each chain runs from its scan_in pad through scan flops to its scan_out pad, and together they hold
# every flop once.
chain_count = int(settings["scan_chains"])


def pad_pin(port, pin):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        return None
    for iterm in bterm.getNet().getITerms():
        if iterm.getMTerm().getName() == "pad" and iterm.getInst().getMaster().getName() in SIGNAL_PAD_MASTERS:
            return iterm.getInst().findITerm(pin)
    return None


def buffer_tree(net):
    """Nets that a net reaches through buffers, and the other input pins on them."""
    nets, loads, queue = set(), [], [net]
    while queue:
        current = queue.pop()
        if current is None or current.getId() in nets:
            continue
        nets.add(current.getId())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            if iterm.getInst().getMaster().getName().startswith("sg13g2_buf_"):
                queue.append(iterm.getInst().findITerm("X").getNet())
            else:
                loads.append(iterm)
    return nets, loads


flops = [inst for inst in insts if inst.getMaster().isSequential() and inst.getMaster().findMTerm("CLK") is not None and inst.getMaster().findMTerm("D") is not None]
unscanned = [plain(inst.getName()) for inst in flops if inst.getMaster().findMTerm("SCD") is None]
if unscanned:
    fail(f"{len(unscanned)} flops are not scan flops, {unscanned[0]} first")
seen = set()
lengths = []
for index in range(chain_count):
    start = pad_pin(f"scan_in[{index}]", "p2c")
    end = pad_pin(f"scan_out[{index}]", "c2p")
    if start is None or end is None or end.getNet() is None:
        fail(f"chain {index} has no scan_in or scan_out pad")
        continue
    nets, loads = buffer_tree(start.getNet())
    length = 0
    last = None
    while True:
        following = [iterm.getInst() for iterm in loads if iterm.getMTerm().getName() == "SCD"]
        if not following:
            break
        if len(following) > 1:
            fail(f"chain {index} forks after {length} flops")
            break
        last = following[0]
        if last.getName() in seen:
            fail(f"chain {index} meets flop {plain(last.getName())} a second time")
            break
        seen.add(last.getName())
        length += 1
        nets, loads = buffer_tree(last.findITerm("Q").getNet())
    if end.getNet().getId() not in nets:
        fail(f"chain {index} does not reach scan_out[{index}]")
    if last is not None and matches(last.getName(), SYNCHRONIZER_FIRST_STAGE):
        fail(f"chain {index} ends on the synchronizer stage {plain(last.getName())}")
    lengths.append(length)
if len(lengths) == chain_count:
    print(f"scan chains of {' '.join(map(str, lengths))} flops")
    if max(lengths) - min(lengths) > 1:
        fail("scan chains differ by more than one flop")
missing = len(flops) - len(seen)
if missing:
    fail(f"{missing} of {len(flops)} flops are on no chain")

scan_enable = pad_pin("scan_en", "p2c")
enable_nets = buffer_tree(scan_enable.getNet())[0] if scan_enable and scan_enable.getNet() else set()
off_enable = [plain(inst.getName()) for inst in flops
              if inst.findITerm("SCE") is None or inst.findITerm("SCE").getNet() is None
              or inst.findITerm("SCE").getNet().getId() not in enable_nets]
if off_enable:
    fail(f"{len(off_enable)} flops take their scan enable from elsewhere than scan_en, {off_enable[0]} first")

# HOST COLUMN
# Tiers 1 to 3 end at one edge, and the host column east of it runs from the south strip to the
# north edge of the core, at least its least width wide, with no macro in it.
tier_ends = []
for tier in MACRO_TIERS[:3]:
    ends = [inst.getBBox().xMax() for inst in insts if inst.getMaster().isBlock()
            and any(inst.getMaster().getName() == master and matches(inst.getName(), pattern) for pattern, master, _ in tier)]
    tier_ends.append(max(ends))
column = band_boxes(block)["east_column"]
if max(tier_ends) - min(tier_ends) > float(settings["column_pitch"]) * dbu:
    fail(f"tiers 1 to 3 end at {', '.join(f'{micron(end - core.xMin()):.1f}' for end in tier_ends)} um, so the host column edge is not straight")
if micron(core.xMax() - column[0]) < EAST_COLUMN_WIDTH:
    fail(f"the host column is {micron(core.xMax() - column[0]):.1f} um wide, under {EAST_COLUMN_WIDTH:.0f}")
if column[3] != core.yMax():
    fail("the host column stops short of the north edge")
host_units = [module for module, region in UNIT_REGIONS.items() if region == "east_column"]
margin = float(settings["macro_halo"]) * dbu
strays = [plain(inst.getName()) for inst in insts if inst.getMaster().isCore()
          and any(f".u_{module}." in plain(inst.getName()) for module in host_units)
          and inst.getLocation()[0] < column[0] - margin]
if strays:
    fail(f"{len(strays)} cells of the host units lie west of the host column, {strays[0]} first")

# ROUTING LAYERS
# Signals and the clock stay on Metal2 to TopMetal1, and TopMetal2 carries the grid and the bond
# pads only.
technology = block.getTech()
lowest = technology.findLayer(settings["min_routing_layer"])
highest = technology.findLayer(settings["max_routing_layer"])
clock_highest = technology.findLayer(settings["clock_max_routing_layer"])
top_metal1 = technology.findLayer("TopMetal1")
if highest.getRoutingLevel() > top_metal1.getRoutingLevel() or block.getMaxRoutingLayer() > top_metal1.getRoutingLevel():
    fail(f"signal routing reaches above TopMetal1 (level {block.getMaxRoutingLayer()})")
if clock_highest.getRoutingLevel() > top_metal1.getRoutingLevel():
    fail(f"clock routing reaches above TopMetal1 ({clock_highest.getName()})")
if block.getMinRoutingLayer() != lowest.getRoutingLevel() or block.getMaxRoutingLayer() != highest.getRoutingLevel():
    fail("the database's routing layers differ from the flow settings")

print("FLOORPLAN CHECK FAIL" if failures else "FLOORPLAN CHECK PASS")
sys.exit(1 if failures else 0)
