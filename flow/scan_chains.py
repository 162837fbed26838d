import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from flow_settings import (BUILD_DIR, QUIET_CHAIN_END, SCAN_BAND_HEIGHT, SIGNAL_PAD_MASTERS, SYNCHRONIZER_FIRST_STAGE,
                           matches, tcl_settings)

tech = Tech()
design = Design(tech)
design.readDb(str(BUILD_DIR / "3_1_global.odb"))
block = design.getBlock()
settings = tcl_settings()
chain_count = int(settings["scan_chains"])
dbu = block.getDbUnitsPerMicron()


def pad_net(port, pin):
    """The core-side net of the pad that serves a port."""
    bterm = block.findBTerm(port)
    if bterm is None:
        sys.exit(f"no port {port}")
    for iterm in bterm.getNet().getITerms():
        if iterm.getMTerm().getName() == "pad" and iterm.getInst().getMaster().getName() in SIGNAL_PAD_MASTERS:
            return iterm.getInst().findITerm(pin)
    sys.exit(f"port {port} has no pad")


def is_flop(inst):
    # Clock gates are sequential and have a scan enable too, but no data input.
    master = inst.getMaster()
    return master.isSequential() and master.findMTerm("CLK") is not None and master.findMTerm("D") is not None


# FLOPS
flops = [inst for inst in block.getInsts() if is_flop(inst)]
unscanned = [inst.getName() for inst in flops if inst.getMaster().findMTerm("SCE") is None]
if unscanned:
    sys.exit(f"{len(unscanned)} flops have no scan twin, {unscanned[0]} first")


def first_stage(inst):
    return matches(inst.getName(), SYNCHRONIZER_FIRST_STAGE)


# ORDER BY LOCATION
# Flops are taken in bands from north to south, west to east and back again, and the run is cut into
# chains of equal length.
def serpentine(inst):
    x, y = inst.getLocation()
    band = int((block.getCoreArea().yMax() - y) / (SCAN_BAND_HEIGHT * dbu))
    return band, x if band % 2 == 0 else -x


order = sorted(flops, key=serpentine)
chains = [order[len(order) * i // chain_count:len(order) * (i + 1) // chain_count] for i in range(chain_count)]

# A chain that ends on a synchronizer's first stage would carry a metastable value to its output pad,
# so that flop trades places with the nearest earlier one that is not.
for chain in chains:
    if first_stage(chain[-1]):
        swap = next(i for i in range(len(chain) - 2, -1, -1) if not first_stage(chain[i]))
        chain[swap], chain[-1] = chain[-1], chain[swap]

# The last flop of each chain trades places with the nearest earlier configuration register, so
# that its output pad stays still in func mode. A chain that holds none takes one from another chain,
# whose length stays the same.
def quiet(inst):
    return any(matches(inst.getName(), pattern) for pattern in QUIET_CHAIN_END)


for index, chain in enumerate(chains):
    if quiet(chain[-1]):
        continue
    swap = next((i for i in range(len(chain) - 2, -1, -1) if quiet(chain[i])), None)
    if swap is not None:
        chain[swap], chain[-1] = chain[-1], chain[swap]
for index, chain in enumerate(chains):
    if quiet(chain[-1]):
        continue
    donors = [(other, i) for other, donor in enumerate(chains) if other != index
              for i in range(len(donor) - 1) if quiet(donor[i])]
    if not donors:
        sys.exit(f"chain {index} can end on no configuration register")
    other, i = donors[0]
    chains[other][i], chain[-1] = chain[-1], chains[other][i]

# STITCH
scan_enable = pad_net("scan_en", "p2c").getNet()
new_nets = 0
for index, chain in enumerate(chains):
    previous = pad_net(f"scan_in[{index}]", "p2c").getNet()
    for inst in chain:
        inst.findITerm("SCE").connect(scan_enable)
        inst.findITerm("SCD").connect(previous)
        output = inst.findITerm("Q")
        if output.getNet() is None:
            net = odb.dbNet_create(block, f"scan_chain{index}_{new_nets}")
            new_nets += 1
            output.connect(net)
        previous = output.getNet()

    # The core ties its chain outputs low until now, and that tie cell goes once it drives nothing.
    pad_input = pad_net(f"scan_out[{index}]", "c2p")
    old_net = pad_input.getNet()
    pad_input.disconnect()
    pad_input.connect(previous)
    if old_net is not None and len(old_net.getITerms()) == 1:
        driver = old_net.getITerms()[0].getInst()
        if driver.getMaster().getName().startswith("sg13g2_tie"):
            odb.dbInst_destroy(driver)
            odb.dbNet_destroy(old_net)

# REPORT
with open(BUILD_DIR / "reports" / "scan_chains.txt", "w") as report:
    for index, chain in enumerate(chains):
        report.write(f"chain {index} scan_in[{index}] -> scan_out[{index}] {len(chain)} flops\n")
        for inst in chain:
            report.write(f"  {inst.getName()}\n")
print(f"{len(flops)} flops in {chain_count} chains of {min(map(len, chains))} to {max(map(len, chains))}")

design.writeDb(str(BUILD_DIR / "3_2_scan.odb"))
