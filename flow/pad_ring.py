import re
import sys

from openroad import Design, Tech

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from flow_settings import BUILD_DIR, PAD_EDGES, SIGNAL_PAD_MASTERS, SUPPLY_PAD_MASTERS, tcl_settings

ROWS = {"north": "IO_NORTH", "south": "IO_SOUTH", "east": "IO_EAST", "west": "IO_WEST"}


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def find_pads(block):
    """{table entry: [instances]}: a signal pad under the port on its pad pin, a supply pad under its net."""
    found = {}
    supply_kind = {master: kind for kind, master in SUPPLY_PAD_MASTERS.items()}
    for inst in sorted(block.getInsts(), key=lambda inst: natural(inst.getName())):
        master = inst.getMaster().getName()
        if master in SIGNAL_PAD_MASTERS:
            net = inst.findITerm("pad").getNet()
            ports = [bterm.getName() for bterm in net.getBTerms()] if net else []
            if len(ports) != 1:
                sys.exit(f"pad {inst.getName()} reaches {len(ports)} ports")
            found.setdefault(ports[0], []).append(inst)
        elif master in supply_kind:
            found.setdefault(supply_kind[master], []).append(inst)
    return found


def tcl(command):
    # An OpenROAD error inside evalTclString does not stop Python, so each command is caught in Tcl.
    if design.evalTclString(f"catch {{{command}}} message") != "0":
        sys.exit(f"{command}: {design.evalTclString('set message')}")


tech = Tech()
design = Design(tech)
design.readDb(str(BUILD_DIR / "2_1_netlist.odb"))
block = design.getBlock()
settings = tcl_settings()
dbu = block.getDbUnitsPerMicron()

# PAD SUPPLIES
tcl("add_global_connection -net VDD -pin_pattern {^vdd$} -power")
tcl("add_global_connection -net VSS -pin_pattern {^vss$} -ground")
tcl("add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power")
tcl("add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground")

# ROWS
io_offset = float(settings["sealring_margin"]) + float(settings["bondpad_size"])
pad_height = float(settings["pad_height"])
pad_width = float(settings["pad_width"])
tcl(f"make_fake_io_site -name IOLibSite -width 1 -height {pad_height}")
tcl(f"make_fake_io_site -name IOLibCSite -width {pad_height} -height {pad_height}")
tcl(f"make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset {io_offset}")

# PADS
# Pads are spread evenly along each edge in table order, on whole microns.
pads = find_pads(block)
die_side = block.getDieArea().dx() / dbu
row_start = io_offset + pad_height
row_length = die_side - 2 * row_start
placed = set()
for edge, entries in PAD_EDGES.items():
    pitch = row_length / len(entries)
    for index, entry in enumerate(entries):
        if not pads.get(entry):
            sys.exit(f"no pad left for {entry} on the {edge} edge")
        inst = pads[entry].pop(0)
        location = round(row_start + index * pitch + (pitch - pad_width) / 2)
        tcl(f"place_pad -row {ROWS[edge]} -location {location} {{{inst.getName()}}}")
        placed.add(inst.getName())

left_over = [inst.getName() for insts in pads.values() for inst in insts]
if left_over:
    sys.exit(f"pads missing from the ring table: {' '.join(left_over)}")

# CORNERS, FILLERS AND BOND PADS
tcl("place_corners sg13g2_Corner")
fillers = "sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200"
for row in ROWS.values():
    tcl(f"place_io_fill -row {row} {fillers}")
tcl("connect_by_abutment")
tcl(f"place_bondpad -bond bondpad_70x70 [get_cells -filter {{ref_name =~ sg13g2_IOPad*}} *] -offset {{5.0 -{settings['bondpad_size']}}}")
tcl("remove_io_rows")
tcl("global_connect")

bond_pads = [inst for inst in block.getInsts() if inst.getMaster().getName() == "bondpad_70x70"]
open_ports = [bterm.getName() for bterm in block.getBTerms() if bterm.getFirstPinPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER")]
if len(bond_pads) != len(placed) or open_ports:
    sys.exit(f"{len(bond_pads)} bond pads for {len(placed)} pads, ports without a terminal: {' '.join(open_ports)}")
print(f"placed {len(placed)} pads on a {die_side:.0f} um die")
design.writeDb(str(BUILD_DIR / "2_2_pads.odb"))
