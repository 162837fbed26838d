import os
import re
from pathlib import Path

FLOW_DIR = Path(os.environ.get("FLOW_DIR", Path(__file__).parent))
BUILD_DIR = Path(os.environ.get("BUILD_DIR", "build/flow"))


def tcl_settings(*names):
    """Plain 'set NAME VALUE' lines of the flow's Tcl settings files, as strings or lists."""
    values = {}
    for name in names or ("settings.tcl", "sizing.tcl"):
        text = (FLOW_DIR / name).read_text()
        for key, value in re.findall(r"^set (\w+) (\{[^}]*\}|\S+)\s*$", text, re.M):
            values[key] = value[1:-1].split() if value.startswith("{") else value
    return values


def matches(name, pattern):
    """Whether an instance name fits a pattern in which only * is special, so that [0] is literal."""
    expression = ".*".join(re.escape(part) for part in pattern.split("*"))
    return re.fullmatch(expression, name.replace("\\", "")) is not None


def bus(name, high, low):
    step = -1 if high > low else 1
    return [f"{name}[{i}]" for i in range(high, low + step, step)]


# PAD RING
# North and south edges run from west to east, east and west edges from south to north. A signal pad
# is named by its top-level port, a supply pad by its net.
PAD_EDGES = {
    "south": ["adc_rst_n", "rev_marker", "VDD", "VSS", *bus("adc_data", 13, 7), "adc_clk",
              *bus("adc_data", 6, 0), "VDD", "VSS", "IOVDD", "IOVSS"],
    "east": ["host_tx_valid", *bus("host_tx_data", 0, 7), "host_rx_ready", "VSS", "host_clk", "VDD",
             "host_rst_n", "host_rx_valid", *bus("host_rx_data", 0, 7)],
    "north": ["core_clk", "rst_n", "test_mode", "scan_en", *bus("scan_in", 0, 3), "VDD", "VSS", "IOVDD",
              "IOVSS", "VDD", "VSS", "IOVDD", "IOVSS"],
    "west": ["IOVDD", "IOVSS", "VDD", "VSS", "IOVDD", "IOVSS", *bus("scan_out", 3, 0)],
}

SUPPLY_PAD_MASTERS = {
    "VDD": "sg13g2_IOPadVdd",
    "VSS": "sg13g2_IOPadVss",
    "IOVDD": "sg13g2_IOPadIOVdd",
    "IOVSS": "sg13g2_IOPadIOVss",
}
SIGNAL_PAD_MASTERS = ("sg13g2_IOPadIn", "sg13g2_IOPadOut16mA")

# MACRO TIERS
# Tiers run from north to south. Within a tier the macros run from west to east, and each row gives an
# instance name pattern, the master and the orientation. R0 puts the pins on the south edge, MX on the
# north edge, so that each tier faces its channel.
N_BANDS = int(re.search(r"N_BANDS = (\d+);", (FLOW_DIR.parent / "rtl" / "kenema_pkg.sv").read_text()).group(1))
N_HISTORIES = (N_BANDS + 1) // 2


def accumulator(band, orientation):
    return (f"*.g_band[{band}].u_accumulator.u_macro", "RM_IHPSG13_2P_512x32_c2_bm_bist", orientation)


def history(index):
    return (f"*.u_history{index}.u_macro", "RM_IHPSG13_1P_512x64_c2_bm_bist", "MX")


# Accumulators 0 and 1 close the two north tiers; any further band's accumulator joins tier 3.
# Tier 4 holds one history per two bands, so the second one appears at three bands.
MACRO_TIERS = [
    [("*.u_fft_bank2.u_macro", "RM_IHPSG13_1P_256x32_c2_bm_bist", "R0"),
     ("*.u_fft_bank3.u_macro", "RM_IHPSG13_1P_256x32_c2_bm_bist", "R0"),
     accumulator(0, "R0")],
    [("*.u_fft_bank0.u_macro", "RM_IHPSG13_1P_256x32_c2_bm_bist", "MX"),
     ("*.u_fft_bank1.u_macro", "RM_IHPSG13_1P_256x32_c2_bm_bist", "MX"),
     accumulator(1, "MX")],
    [("*.u_window.u_macro", "RM_IHPSG13_1P_256x16_c2_bm_bist", "R0"),
     ("*.u_fir_line.u_macro", "RM_IHPSG13_1P_256x32_c2_bm_bist", "R0"),
     *[accumulator(band, "R0") for band in range(2, N_BANDS)]],
    [history(index) for index in range(N_HISTORIES)],
]

# LOGIC REGIONS
# Each unit's synthesized area decides the height of the channel or strip that holds it.
UNIT_REGIONS = {
    "fft_engine": "north_channel",
    "power_accumulator": "north_channel",
    "frame_scheduler": "middle_band",
    "tune_fitter": "middle_band",
    "revolution_timer": "middle_band",
    "mbist_controller": "middle_band",
    "fir_decimator": "south_channel",
    "window_loader": "south_channel",
    "history_writer": "south_channel",
    "adc_capture": "south_strip",
    "band_frontend": "south_strip",
    "packet_engine": "east_column",
    "register_file": "east_column",
    "host_link": "east_column",
    "kenema_core": "anywhere",
    "clock_gate": "anywhere",
    "clock_mux": "anywhere",
    "reset_sync": "anywhere",
}
REGION_DENSITY = 0.40

# Least sizes, halos included, where a region's own area asks for less: the host column in the east,
# and the corridor that tier 1 leaves at the west edge for the clock trunk and the nets of the
# northwest pads.
EAST_COLUMN_WIDTH = 140.0
WEST_CORRIDOR_WIDTH = 30.0

# About 390 nets cross tier 2 in a placement without a corridor, 200 of them within 400 um of its
# middle. A 60 um corridor gives about 200 vertical tracks on Metal2 and Metal4 after the router's
# reductions, and TopMetal1 over the tier carries the rest.
TIER2_CORRIDOR_WIDTH = 60.0
MACRO_SIDE_GAP = 20.0
# From three bands the front ends reach the FIR through the gap between the two histories, with 33
# signals a band and the NCO increments back. Beside the clock and the grid, 200 um is ample for that.
HISTORY_GAP = 200.0

# SCAN
# The first flop of every synchronizer, by the register name that both synchronizer modules use.
SYNCHRONIZER_FIRST_STAGE = "*_sync.stage1*"
SCAN_BAND_HEIGHT = 60.0

# In func mode each scan output pad drives its 10 pF with the last flop of its chain. The ADC FIFO's
# write pointer ended a chain in the first release 1.3 build and took that pad to 6.1 mW over the
# virus window, so every chain ends on a configuration register that only the host writes.
QUIET_CHAIN_END = [
    "u_core.u_register_file.harmonic*",
    "u_core.u_register_file.hop*",
    "u_core.u_register_file.rev_tolerance*",
    "u_core.u_register_file.rev_log2*",
    "u_core.u_register_file.power_shift*",
    "u_core.u_register_file.kp_shift*",
    "u_core.u_register_file.ki_shift*",
    "u_core.u_register_file.fit_half_width*",
    "u_core.u_register_file.fit_passes*",
]



# BANDS
# The density report counts cells in the bands of the floorplan: the channels between the tiers,
# the south strip with the free part of tier 4, and the east column.
def band_boxes(block):
    """The box of each band in database units, from the placed macros of each tier."""
    core = block.getCoreArea()
    bounds = []
    for tier in MACRO_TIERS:
        boxes = [inst.getBBox() for pattern, master, _ in tier for inst in block.getInsts()
                 if inst.getMaster().getName() == master and matches(inst.getName(), pattern)]
        if not boxes:
            raise ValueError("a macro tier has no placed macro")
        bounds.append((min(box.xMin() for box in boxes), min(box.yMin() for box in boxes),
                       max(box.xMax() for box in boxes), max(box.yMax() for box in boxes)))
    column_x = max(box[2] for box in bounds[:3])
    return {
        "north_channel": (core.xMin(), bounds[1][3], column_x, core.yMax()),
        "middle_band": (core.xMin(), bounds[2][3], column_x, bounds[1][1]),
        "south_channel": (core.xMin(), bounds[3][3], column_x, bounds[2][1]),
        "south_strip": (core.xMin(), core.yMin(), core.xMax(), bounds[3][3]),
        "east_column": (column_x, bounds[3][3], core.xMax(), core.yMax()),
    }
