import argparse
import csv
import hashlib
import json
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_DIR = ROOT / "flow"
TOLERANCE_MW = 0.1
GROUPS = (
    ("clock", "clock network", "clock_power_mw"),
    ("sequential", "registers", "sequential_power_mw"),
    ("combinational", "combinational logic", "combinational_power_mw"),
    ("macro", "macros", "macro_power_mw"),
    ("pad", "pads", "pad_power_mw"),
)
CLOCKS = ("core_clk", "adc_clk", "host_clk")
CORE_LEVELS = ("pad", "trunk", "htree", "test", "balance", "gate", "leaves")
LEVEL_NAMES = {
    "pad": "pad",
    "trunk": "trunk",
    "htree": "H-tree",
    "test": "test clock mux feed",
    "balance": "balance",
    "gate": "gate",
    "leaves": "leaves",
    "tree": "tree",
}
NOT_MEASURED = {"CORE_SPACER", "CORE_WELLTAP", "PAD_SPACER", "PAD_AREAIO", "COVER", "COVER_BUMP", "ENDCAP"}
TYPICAL_CORNERS = (
    ("sg13g2_stdcell_slow_1p08V_125C", "sg13g2_stdcell_typ_1p20V_25C"),
    ("sg13g2_io_slow_1p08V_3p0V_125C", "sg13g2_io_typ_1p2V_3p3V_25C"),
    ("_slow_1p08V_125C", "_typ_1p20V_25C"),
)


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def checkout_path(path):
    text = path.resolve().as_posix()
    index = text.rfind("/build/")
    return text[index + 1:] if index >= 0 else text


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def table(header, rows, align=None):
    """A reStructuredText simple table; text columns are left-aligned, figures right-aligned."""
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    align = align or ["<"] + [">"] * (len(header) - 1)
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(f"{value:{side}{width}}" for value, side, width in zip(row, align, widths)).rstrip()

    return "\n".join([rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule, ""])


# LIBERTY
TOKEN = re.compile(r"(\w+)\s*\(([^(){};]*)\)\s*\{|(\})|(\w+)\s*:\s*(\"[^\"]*\"|[^;{}\n]*?)\s*;")


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(errors="replace"), flags=re.S)
        text = text.replace("\\\n", " ")
        unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        if unit is None or unit[2].lower() not in ("pf", "ff"):
            fail(f"{path} gives no capacitive_load_unit in pF or fF")
        scale = float(unit[1]) * (1.0 if unit[2].lower() == "pf" else 1e-3)
        stack = []
        cell = pin = None
        for match in TOKEN.finditer(text):
            group, name, close, attribute, value = match.groups()
            if group:
                stack.append(group)
                name = name.strip().strip('"')
                if group == "cell" and len(stack) == 2:
                    cell = cells[name] = {"pins": {}, "sequential": False, "gating": False}
                elif group in ("ff", "latch", "statetable", "memory") and cell is not None:
                    cell["sequential"] = True
                elif group in ("pin", "bus") and cell is not None:
                    pin = cell["pins"].setdefault(name, {})
            elif close:
                if not stack:
                    fail(f"{path} closes more groups than it opens")
                group = stack.pop()
                if group == "cell" and len(stack) == 1:
                    cell = None
                elif group in ("pin", "bus"):
                    pin = None
            elif cell is not None:
                value = value.strip().strip('"')
                if attribute == "clock_gating_integrated_cell" and len(stack) == 2:
                    cell["gating"] = True
                elif pin is not None and stack[-1] in ("pin", "bus") and attribute in ("direction", "capacitance"):
                    pin[attribute] = value if attribute == "direction" else float(value) * scale
        if stack:
            fail(f"{path} ends inside a {stack[-1]} group")
    return cells


def typical_libraries(design):
    slow = design.evalTclString(f"source {FLOW_DIR}/settings.tcl; return $slow_libs").split()
    if not slow:
        fail("the flow settings name no slow libraries")
    libraries = []
    for path in slow:
        for old, new in TYPICAL_CORNERS:
            if old in path:
                path = path.replace(old, new)
                break
        else:
            fail(f"no typical corner is known for {path}")
        if not Path(path).is_file():
            fail(f"no typical library {path}")
        libraries.append(path)
    return libraries


def pin_capacitance(liberty, iterm):
    master = iterm.getInst().getMaster().getName()
    name = iterm.getMTerm().getName()
    pins = liberty.get(master, {}).get("pins", {})
    pin = pins.get(name) or pins.get(name.split("[")[0])
    if pin is None or "capacitance" not in pin:
        fail(f"no typical Liberty capacitance for {master}/{name} ({plain(iterm.getInst().getName())})")
    return pin["capacitance"]


# SIGN-OFF RUN
def read_signoff(folder, database):
    report_path = folder / "report.json"
    instances_path = folder / "power" / "instances.tsv"
    groups_path = folder / "power" / "clocks.log"
    for path in (report_path, instances_path, groups_path):
        if not path.is_file():
            fail(f"no {path}")
    report = json.loads(report_path.read_text())
    figures = report.get("figures", {})
    for _, _, key in GROUPS + (("total", "total", "power_mw"),):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{report_path} has no figure {key}")
    digest = hashlib.sha256(database.read_bytes()).hexdigest()
    if digest not in report.get("inputs", {}).values():
        fail(f"{report_path} lists no input with the hash of {database}, so it did not measure this database")

    power = {}
    with instances_path.open() as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{instances_path} has the header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 6:
                fail(f"{instances_path} line {number} has {len(row)} fields")
            power[row[0]] = (row[1], float(row[2]), float(row[3]), float(row[5]))

    groups = {}
    for number, line in enumerate(groups_path.read_text().splitlines(), start=1):
        words = line.split()
        if len(words) == 3 and words[0] == "GROUP" and words[1] in ("clock", "sequential"):
            if groups.setdefault(words[2], words[1]) != words[1]:
                fail(f"{groups_path} puts {words[2]} in two groups")
        elif not (words[:1] == ["CLOCK"] and len(words) == 4 or words == ["SCRIPT", "FINISHED"]):
            fail(f"{groups_path} line {number} is not understood: {line}")
    if "clock" not in groups.values():
        fail(f"{groups_path} gives no clock network")
    return report, figures, power, groups


# SPEF
def read_spef(path, wanted):
    capacitance = {}
    scale = None
    names = {}
    in_map = False
    with path.open() as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                key, _, name = line.strip().partition(" ")
                if plain(name) in wanted:
                    names[key] = plain(name)
            elif line.startswith("*D_NET"):
                in_map = False
                _, key, total = line.split()
                name = names.get(key, plain(key))
                if name in wanted:
                    capacitance[name] = float(total)
    if scale is None:
        fail(f"{path} gives no *C_UNIT")
    missing = sorted(wanted - set(capacitance))
    if missing:
        fail(f"{path} has no *D_NET for {len(missing)} clock nets, first {missing[0]}")
    return {name: value * scale for name, value in capacitance.items()}


# ARGUMENTS
parser = argparse.ArgumentParser()
parser.add_argument("database", type=Path, help="routed .odb that the sign-off run measured")
parser.add_argument("--spef", type=Path, required=True, help="the run's typical-corner extraction")
parser.add_argument("--signoff", type=Path, required=True, help="sign-off run folder")
parser.add_argument("--title", required=True, help="section title")
parser.add_argument("--out", type=Path, required=True, help="reStructuredText file to write")
arguments = parser.parse_args()

if arguments.out.exists():
    arguments.out.unlink()
for path in (arguments.database, arguments.spef):
    if not path.is_file():
        fail(f"no {path}")
report, figures, power, groups = read_signoff(arguments.signoff, arguments.database)

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(str(arguments.database))
block = design.getBlock()
if block is None:
    fail(f"{arguments.database} holds no block")
dbu = block.getDbUnitsPerMicron()
liberty = read_liberty(typical_libraries(design))

# INSTANCES
instances = {plain(inst.getName()): inst for inst in block.getInsts()}
missing = sorted(set(instances) - set(power))
extra = sorted(set(power) - set(instances))
if missing or extra:
    fail(f"instances.tsv and the database differ: {len(missing)} instances without power"
         f" (first {missing[:1]}), {len(extra)} rows without an instance (first {extra[:1]})")


def group_of(name):
    master = instances[name].getMaster()
    if master.isBlock():
        return "macro"
    if master.isPad():
        return "pad"
    return groups.get(name, "combinational")


def area_of(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu / dbu


# GROUPS
group_power = Counter()
group_cells = Counter()
for name, inst in instances.items():
    group = group_of(name)
    group_power[group] += power[name][3]
    if inst.getMaster().getType() not in NOT_MEASURED:
        group_cells[group] += 1
group_failures = []
group_rows = []
for group, title, key in GROUPS:
    reported = figures[key]
    summed = group_power[group] * 1e3
    if abs(summed - reported) > TOLERANCE_MW:
        group_failures.append(f"the {title} sums to {summed:.3f} mW in instances.tsv, but report.json gives"
                              f" {key} = {reported:.3f} mW")
    group_rows.append([title, f"{group_cells[group]:,}", f"{summed:.3f}", f"{reported:.3f}",
                       f"{100 * summed / figures['power_mw']:.1f}"])
total = sum(group_power.values()) * 1e3
if abs(total - figures["power_mw"]) > TOLERANCE_MW:
    group_failures.append(f"instances.tsv sums to {total:.3f} mW, but report.json gives power_mw ="
                          f" {figures['power_mw']:.3f} mW")
group_rows.append(["total", f"{sum(group_cells.values()):,}", f"{total:.3f}", f"{figures['power_mw']:.3f}", "100.0"])
if group_failures:
    for failure in group_failures:
        print(f"FAIL {failure}")
    fail(f"the group sums disagree with {arguments.signoff / 'report.json'} by more than {TOLERANCE_MW} mW")


# CLOCK WALK
def passes_clock(inst):
    master = inst.getMaster()
    if master.isBlock():
        return False
    cell = liberty.get(master.getName())
    if cell is None:
        fail(f"{plain(inst.getName())} on a clock net is a {master.getName()}, which no typical library holds")
    return cell["gating"] or not cell["sequential"]


def is_signal(iterm):
    return iterm.getNet() is not None and iterm.getSigType() in ("SIGNAL", "CLOCK")


def outputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getIoType() == "OUTPUT" and is_signal(iterm)]


def inputs(net):
    return [iterm for iterm in net.getITerms() if iterm.getIoType() in ("INPUT", "INOUT") and is_signal(iterm)]


def clock_pad(clock):
    port = block.findBTerm(clock)
    if port is None or port.getNet() is None:
        fail(f"the database has no port {clock}")
    pads = [iterm.getInst() for iterm in port.getNet().getITerms() if iterm.getInst().getMaster().isPad()]
    if len(pads) != 1:
        fail(f"port {clock} reaches {len(pads)} pad cells")
    return pads[0]


def walk(root, stop):
    """Cells below root on its clock nets, with their parent cells, in order from the root."""
    parents = {plain(root.getName()): None}
    order = [root]
    for inst in order:
        for output in outputs(inst):
            for load in inputs(output.getNet()):
                child = load.getInst()
                name = plain(child.getName())
                if name in parents or name in stop or not outputs(child) or not passes_clock(child):
                    continue
                parents[name] = plain(inst.getName())
                order.append(child)
    return parents, [plain(inst.getName()) for inst in order]


def is_balance(name):
    return name.startswith(("clock_delay", "clock_balance"))


def is_gate(name):
    return instances[name].getMaster().getName().startswith("sg13g2_slgcp") or name.startswith("clock_region_")


level_of = {}
unplaced = []
for clock in CLOCKS[1:]:
    pad = clock_pad(clock)
    parents, order = walk(pad, set())
    for name in order:
        level_of[name] = (clock, "pad" if parents[name] is None else "tree")

pad = clock_pad("core_clk")
parents, order = walk(pad, set(level_of))
children = defaultdict(list)
for name in order:
    if parents[name] is not None:
        children[parents[name]].append(name)
trunk = set()
for name in order:
    if name.startswith("clock_trunk_"):
        while parents[name] is not None and name not in trunk:
            trunk.add(name)
            name = parents[name]

for name in order:
    parent = parents[name]
    above = level_of[parent][1] if parent is not None else None
    if parent is None:
        level = "pad"
    elif name in trunk:
        level = "trunk"
    elif name == "clock_test_mux" or above == "test":
        level = "test"
    elif is_balance(name):
        level = "balance"
    elif is_gate(name):
        level = "gate"
    elif above in ("pad", "trunk", "htree"):
        level = "htree"
    else:
        level = {"balance": "balance", "gate": "leaves", "leaves": "leaves"}[above]
    if level in ("balance", "gate") and above in ("gate", "leaves"):
        unplaced.append(f"{name} is a {level} cell below the gate {parent}")
    elif name.startswith("clock_htree_") and level != "htree":
        unplaced.append(f"{name} lies below {parent}, a {above} cell, not on the H-tree")
    level_of[name] = ("core_clk", level)

for name, group in sorted(groups.items()):
    if group == "clock" and name not in level_of:
        unplaced.append(f"{name} is in the clock network of sign-off, but the walk from the clock pads does not reach it")
for name, (clock, level) in sorted(level_of.items()):
    if group_of(name) not in ("clock", "pad"):
        unplaced.append(f"{name} is on the {clock} {level} level, but sign-off counts it as {group_of(name)}")
if unplaced:
    for message in unplaced:
        print(f"FAIL {message}")
    fail(f"the walk cannot place {len(unplaced)} clock {'cell' if len(unplaced) == 1 else 'cells'}")


# CLOCK LEVELS
class Level:
    def __init__(self):
        self.masters = Counter()
        self.area = self.wire = self.wire_cap = self.pin_cap = 0.0
        self.internal = self.switching = self.total = 0.0
        self.loads = 0
        self.cell_loads = []
        self.nets = []
        self.sinks = Counter()
        self.drives_clock = set()
        self.clock_pins = 0.0


levels = defaultdict(Level)
for name, key in level_of.items():
    inst = instances[name]
    level = levels[key]
    level.masters[inst.getMaster().getName()] += 1
    level.area += area_of(inst)
    level.internal += power[name][1]
    level.switching += power[name][2]
    level.total += power[name][3]
    for output in outputs(inst):
        level.nets.append((name, output.getNet()))

# A net with neither a wire nor a load has no parasitics in the extraction.
clock_nets = [(name, net) for level in levels.values() for name, net in level.nets]
unloaded = sorted(name for name, net in clock_nets if not inputs(net) and net.getWire() is None)
wanted = {plain(net.getName()) for name, net in clock_nets if name not in unloaded}
net_cap = read_spef(arguments.spef, wanted)
net_cap.update({plain(net.getName()): 0.0 for name, net in clock_nets if name in unloaded})
for level in levels.values():
    per_cell = Counter()
    for name, net in level.nets:
        wire = net.getWire()
        level.wire += wire.getLength() / dbu if wire is not None else 0.0
        pins = 0.0
        for load in inputs(net):
            pins += pin_capacitance(liberty, load)
            level.loads += 1
            if plain(load.getInst().getName()) in level_of:
                level.drives_clock.add(name)
                level.clock_pins += pin_capacitance(liberty, load)
            elif not passes_clock(load.getInst()):
                level.sinks[name] += 1
        level.pin_cap += pins
        level.wire_cap += net_cap[plain(net.getName())]
        per_cell[name] += pins + net_cap[plain(net.getName())]
    level.cell_loads = list(per_cell.values())
    level.last_loads = [load for name, load in per_cell.items() if name not in level.drives_clock]
    level.last_sinks = [level.sinks[name] for name in per_cell if name not in level.drives_clock]

clock_total = group_power["clock"]
clock_keys = [("core_clk", level) for level in CORE_LEVELS] + [(clock, level) for clock in CLOCKS[1:] for level in ("pad", "tree")]
cell_rows = []
load_rows = []
for key in clock_keys:
    level = levels[key]
    clock, name = key
    masters = ", ".join(f"{count:,} x {master}" for master, count in sorted(level.masters.items(), key=lambda item: (-item[1], item[0])))
    cells = sum(level.masters.values())
    share = "(pads)" if name == "pad" else f"{100 * level.total / clock_total:.1f}"
    median = f"{1e3 * statistics.median(level.cell_loads):.1f}" if level.cell_loads else "-"
    cell_rows.append([clock, LEVEL_NAMES[name], f"{cells:,}", masters or "none", f"{level.area:,.0f}"])
    load_rows.append([clock, LEVEL_NAMES[name], f"{level.loads:,}", f"{level.wire:,.0f}", f"{level.wire_cap:.3f}",
                      f"{level.pin_cap:.3f}", median, milliwatts(level.internal), milliwatts(level.switching),
                      milliwatts(level.total), share])
tree_power = sum(level.total for (clock, name), level in levels.items() if name != "pad")
if abs(tree_power - clock_total) * 1e3 > TOLERANCE_MW:
    fail(f"the clock levels sum to {tree_power * 1e3:.3f} mW, the clock network to {clock_total * 1e3:.3f} mW")


# UNITS
def unit_of(name):
    """The core's unit for a name below u_core, or None for a cell of the flow's own."""
    parts = name.split(".")
    if parts[0] != "u_core":
        return None
    depth = 3 if parts[1].startswith("g_") else 2
    return ".".join(parts[:depth]) if len(parts) > depth else "u_core (own cells)"


def kind_of(inst):
    if inst.getMaster().isPad():
        return "pad cells"
    stem = re.match(r"[A-Za-z]+(?:_[A-Za-z]+)*", plain(inst.getName()))
    return f"{stem[0] if stem else plain(inst.getName())}*"


class Row:
    def __init__(self):
        self.cells = 0
        self.area = 0.0
        self.power = Counter()


units = defaultdict(Row)
flow_cells = defaultdict(Row)
left_out = Row()
for name, inst in instances.items():
    unit = unit_of(name)
    if inst.getMaster().getType() in NOT_MEASURED:
        row = left_out
    elif unit is None:
        row = flow_cells[kind_of(inst)]
    else:
        row = units[unit]
    row.cells += 1
    row.area += area_of(inst)
    row.power[group_of(name)] += power[name][3]


def unit_rows(rows):
    result = []
    for name, row in sorted(rows.items(), key=lambda item: -sum(item[1].power.values())):
        result.append([name, f"{row.cells:,}", f"{row.area:,.0f}"] + [milliwatts(row.power[group]) for group, _, _ in GROUPS]
                      + [milliwatts(sum(row.power.values())), f"{100 * sum(row.power.values()) * 1e3 / figures['power_mw']:.1f}"])
    return result


unit_sum = sum(sum(row.power.values()) for row in list(units.values()) + list(flow_cells.values()))
if abs(unit_sum + sum(left_out.power.values()) - group_power.total()) > 1e-9:
    fail("the unit rows do not add up to instances.tsv")
unit_header = ["Unit", "Cells", "Area (um2)", "Clock", "Registers", "Logic", "Macros", "Pads", "Total (mW)", "Share (%)"]


# REPORT
label = checkout_path(arguments.database)
run = checkout_path(arguments.signoff)
lines = [arguments.title, "-" * len(arguments.title), ""]
lines += [f"Database ``{label}``, sign-off run ``{run}`` (verdict {report.get('verdict', 'none')},"
          f" {'release' if report.get('release') else 'not a release'} run), typical-corner extraction"
          f" ``{checkout_path(arguments.spef)}``. Power is the sign-off run's per-instance power over the"
          f" virus window at the typical corner.", ""]

lines += ["Power by group", "~" * 14, ""]
lines += ["Macros and pads are taken by cell type, and the clock network and registers by the run's own"
          " group of each instance. Every other cell is combinational logic. The sums agree with the run's"
          f" figures within {TOLERANCE_MW} mW. Cells are counted without fill, pad fill, corner cells and"
          " bond pads.", ""]
lines.append(table(["Group", "Cells", "Sum (mW)", "report.json (mW)", "Share (%)"], group_rows))

lines += ["Power by unit", "~" * 13, ""]
lines += ["Units of the core with every cell below them, in mW by group. Area is the LEF size of the"
          " cells' masters.", ""]
lines.append(table(unit_header, unit_rows(units)))
lines += ["Cells that the flow added outside the units, by name, and the pad cells:", ""]
lines.append(table(["Cells"] + unit_header[1:], unit_rows(flow_cells)))
lines += [f"Fill, pad fill, corner cells and bond pads ({left_out.cells:,} cells,"
          f" {sum(left_out.power.values()) * 1e3:.3f} mW) are left out.", ""]

lines += ["Clock network by level", "~" * 22, ""]
lines += ["Each cell is placed by a walk of the clock nets from the clock pads. Pin capacitance is the"
          " typical Liberty capacitance of every input on the nets that a level's cells drive, and wire"
          " capacitance is the extraction's total for those nets. Load per cell is the median over the"
          " level's cells of wire and pin capacitance. Share is of the clock network's"
          f" {clock_total * 1e3:.3f} mW. The pad cells are in the pads group.", ""]
lines.append(table(["Clock", "Level", "Cells", "Masters", "Area (um2)"], cell_rows, ["<", "<", ">", "<", ">"]))
if unloaded:
    lines += [f"Clock cells that drive no load: {', '.join(f'``{name}``' for name in unloaded)}.", ""]
leaves = levels[("core_clk", "leaves")]
if leaves.last_loads:
    masters = ", ".join(sorted(leaves.masters))
    lines += [f"Of the {sum(leaves.masters.values()):,} core_clk leaf buffers ({masters}),"
              f" {len(leaves.last_loads):,} drive registers and macros only, a median of"
              f" {statistics.median(leaves.last_sinks):.0f} clock pins and"
              f" {1e3 * statistics.median(leaves.last_loads):.1f} fF each. The other"
              f" {len(leaves.drives_clock):,} also drive leaf buffers, whose inputs are {leaves.clock_pins:.3f} pF"
              f" of the level's {leaves.pin_cap:.3f} pF of pin capacitance.", ""]
lines.append(table(["Clock", "Level", "Loads", "Wire (um)", "Wire (pF)", "Pins (pF)", "Load per cell (fF)",
                    "Internal (mW)", "Switching (mW)", "Total (mW)", "Share (%)"], load_rows,
                   ["<", "<"] + [">"] * 9))

arguments.out.parent.mkdir(parents=True, exist_ok=True)
arguments.out.write_text("\n".join(lines))
print(f"PASS {arguments.out}: groups agree with report.json within {TOLERANCE_MW} mW, {len(level_of):,} clock cells placed")
