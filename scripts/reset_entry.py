import argparse
import json
import os
import subprocess
import sys
from collections import deque
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

CORE_CLOCK = "core_clk"
TEST_PORT = "test_mode"
PIN_CLOCKS = {"adc_rst_n": "adc_clk", "host_rst_n": "host_clk"}

FLOP_TYPES = {"$dff", "$adff", "$aldff", "$dffsr", "$dffe", "$adffe", "$aldffe", "$dffsre", "$sdff", "$sdffe",
              "$sdffce", "$dlatch", "$adlatch", "$dlatchsr"}
MEMORY_TYPES = {"$memrd", "$memrd_v2", "$memwr", "$memwr_v2", "$mem", "$mem_v2"}
ASYNC_PINS = {"ARST", "ALOAD", "AD", "SET", "CLR"}
BUFFER_TYPES = {"$buf": ("A", "Y"), "$pos": ("A", "Y"), "$not": ("A", "Y"), "$logic_not": ("A", "Y"),
                "sg13g2_IOPadIn": ("pad", "p2c")}
CLOCK_GATE = "sg13g2_slgcp_1"
CLOCK_MUX = "sg13g2_mux2_2"


def fail(message):
    print(f"FAIL reset-entry: {message}")
    sys.exit(1)


def kit_libraries(macros):
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lib"
    sram = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib"
    libraries = [platform / "sg13g2_stdcell_slow_1p08V_125C.lib", platform / "sg13g2_io_slow_1p08V_3p0V_125C.lib"]
    libraries += [sram / f"{macro}_slow_1p08V_125C.lib" for macro in macros]
    for library in libraries:
        if not library.is_file():
            fail(f"kit library {library} not found")
    return libraries


def read_netlist(files, top, macros, out):
    out.mkdir(parents=True, exist_ok=True)
    netlist = out / "netlist.json"
    netlist.unlink(missing_ok=True)
    libraries = " ".join(str(library) for library in kit_libraries(macros))
    sources = " ".join(str(ROOT / name) for name in files)
    script = (f"read_liberty -lib {libraries}; read_slang --top {top} --ignore-assertions {sources}; "
              f"hierarchy -check -top {top}; proc; flatten; opt_clean; write_json {netlist}")
    with open(out / "yosys.log", "w") as log:
        result = subprocess.run(["yosys", "-q", "-p", script], stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0 or not netlist.is_file():
        fail(f"Yosys failed (exit {result.returncode}), see {out / 'yosys.log'}")
    try:
        with open(netlist) as handle:
            design = json.load(handle)
        return design["modules"][top]
    except (ValueError, KeyError) as error:
        fail(f"the netlist of {top} cannot be read: {error!r}")


class Design:

    def __init__(self, module):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        self.loads = {}
        self.names = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.driver[bit] = ("port", name, index)
                else:
                    self.loads.setdefault(bit, []).append(("port", name, index))
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if directions.get(pin) == "output":
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin, index))
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if not isinstance(bit, str) and (bit not in self.names or len(name) < len(self.names[bit])):
                    self.names[bit] = name

    def pin_bits(self, cell, pin):
        return self.cells[cell]["connections"].get(pin, [])

    # A bit followed back through buffers and pads to the top port that drives it.
    def source_port(self, bit, test_mode=False):
        for _ in range(64):
            if isinstance(bit, str) or bit not in self.driver:
                return None
            cell, pin, index = self.driver[bit]
            if cell == "port":
                return pin
            kind = self.cells[cell]["type"]
            if kind in BUFFER_TYPES:
                bit = self.pin_bits(cell, BUFFER_TYPES[kind][0])[index]
            elif kind == CLOCK_GATE:
                bit = self.pin_bits(cell, "CLK")[0]
            elif kind == CLOCK_MUX:
                bit = self.pin_bits(cell, "A1" if test_mode else "A0")[0]
            else:
                return None
        return None

    def label(self, cell):
        if cell.startswith("$driver$"):
            return cell[len("$driver$"):]
        if not cell.startswith("$"):
            return cell
        body = self.cells[cell]
        for pin, bits in body["connections"].items():
            if body.get("port_directions", {}).get(pin) == "output" and bits and bits[0] in self.names:
                return f"{body['type']} driving {self.names[bits[0]]}"
        return cell

    def clock_of(self, cell, test_mode=False):
        kind = self.cells[cell]["type"]
        pin = "CLK" if kind in FLOP_TYPES or kind in MEMORY_TYPES or kind == CLOCK_GATE else None
        if kind in {"$dlatch", "$adlatch", "$dlatchsr"}:
            pin = "EN"
        if pin is None or not self.pin_bits(cell, pin):
            return None
        return self.source_port(self.pin_bits(cell, pin)[0], test_mode)

    def is_test_select(self, bit):
        return self.source_port(bit) == TEST_PORT


# Every bit reached from the pin keeps its parent and whether only buffers lie between.
def trace(design, pin):
    reached = {}
    queue = deque()
    for bit in design.ports[pin]["bits"]:
        reached[bit] = (None, True)
        queue.append(bit)
    sinks = []
    test_paths = []
    while queue:
        bit = queue.popleft()
        direct = reached[bit][1]
        for cell, port, index in design.loads.get(bit, []):
            if cell == "port":
                sinks.append((bit, cell, port, index, direct))
                continue
            kind = design.cells[cell]["type"]
            outputs = []
            if kind in BUFFER_TYPES and port == BUFFER_TYPES[kind][0]:
                outputs = [(design.pin_bits(cell, BUFFER_TYPES[kind][1])[index], direct)]
            elif kind in {"$mux", CLOCK_MUX} and design.is_test_select(design.pin_bits(cell, "S")[0]):
                test_input, functional_input, output = ("B", "A", "Y") if kind == "$mux" else ("A1", "A0", "X")
                if port == test_input:
                    test_paths.append((bit, cell))
                elif port == functional_input:
                    outputs = [(design.pin_bits(cell, output)[index], direct)]
                else:
                    sinks.append((bit, cell, port, index, direct))
            elif kind.startswith("$") and kind not in FLOP_TYPES and kind not in MEMORY_TYPES:
                directions = design.cells[cell].get("port_directions", {})
                for out_pin, bits in design.cells[cell]["connections"].items():
                    if directions.get(out_pin) == "output":
                        outputs += [(out_bit, False) for out_bit in bits if not isinstance(out_bit, str)]
            else:
                sinks.append((bit, cell, port, index, direct))
            for out_bit, out_direct in outputs:
                if out_bit not in reached:
                    reached[out_bit] = ((bit, cell), out_direct)
                    queue.append(out_bit)
    return reached, sinks, test_paths


def path_of(design, reached, bit):
    cells = []
    while reached[bit][0] is not None:
        bit, cell = reached[bit][0]
        cells.append(design.label(cell))
    return " <- ".join(reversed(cells)) if cells else "directly"


# The first flop of a two-flop synchronizer: its output feeds exactly one flop of its own clock,
# and neither flop is reset from the pin.
def first_of_synchronizer(design, reached, cell, index):
    kind = design.cells[cell]["type"]
    if kind not in FLOP_TYPES or kind.startswith("$dlatch") or kind.startswith("$adlatch"):
        return False
    for pin in ASYNC_PINS:
        if any(bit in reached for bit in design.pin_bits(cell, pin)):
            return False
    output = design.pin_bits(cell, "Q")[index]
    loads = design.loads.get(output, [])
    if len(loads) != 1:
        return False
    second, pin, _ = loads[0]
    if second == "port" or pin != "D" or design.cells[second]["type"] not in FLOP_TYPES:
        return False
    if design.clock_of(second) != design.clock_of(cell):
        return False
    return not any(bit in reached for name in ASYNC_PINS for bit in design.pin_bits(second, name))


def judge(design, pin, own_clock):
    reached, sinks, test_paths = trace(design, pin)
    offences = {}
    accepted = 0
    for bit, cell, port, index, direct in sinks:
        if cell == "port":
            offences.setdefault((cell, port), f"output port {port} via {path_of(design, reached, bit)}")
            continue
        kind = design.cells[cell]["type"]
        clock = design.clock_of(cell)
        if kind in FLOP_TYPES or kind in MEMORY_TYPES or kind == CLOCK_GATE:
            if clock == own_clock and port not in {"CLK"}:
                accepted += 1
                continue
            if kind in FLOP_TYPES and port == "D" and direct and clock is not None \
                    and first_of_synchronizer(design, reached, cell, index):
                accepted += 1
                continue
            if port in ASYNC_PINS:
                use = "asynchronous reset"
            elif kind == CLOCK_GATE:
                use = "clock gate enable"
            elif port == "CLK":
                use = "clock"
            elif port == "D" and direct:
                use = "data input outside a two-flop synchronizer"
            else:
                use = f"{port} pin"
            mixed = "" if direct else " through logic that mixes it with other signals"
            offences.setdefault((cell, port), f"{use} of {design.label(cell)} ({kind}, clock {clock or 'unknown'}){mixed}, "
                                              f"path {path_of(design, reached, bit)}")
        else:
            offences.setdefault((cell, port), f"pin {port} of {design.label(cell)} ({kind}), path {path_of(design, reached, bit)}")
    if not sinks and not test_paths:
        offences[("port", pin)] = "drives no load, so the design read is not the expected one"
    return accepted, offences, test_paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    parser.add_argument("--files", nargs="+", help="sources to read instead of those of design.json")
    parser.add_argument("--top", help="top module instead of that of design.json")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "checks" / "reset_entry")
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            config = json.load(handle)
        files = args.files or config["files"]
        top = args.top or config["top"]
        macros = config.get("macros") or []
    except (OSError, ValueError, KeyError) as error:
        fail(f"{args.design} cannot be read: {error!r}")
    design = Design(read_netlist(files, top, macros, args.out))

    for port in [CORE_CLOCK, TEST_PORT, *PIN_CLOCKS, *PIN_CLOCKS.values()]:
        if port not in design.ports or design.ports[port]["direction"] != "input":
            fail(f"{top} has no input port {port}")

    # In scan every flop must take core_clk, so a reset pin that passes a test-mode multiplexer
    # there is an input of the one scan clock domain.
    scan_clocks = {design.clock_of(cell, test_mode=True) for cell, body in design.cells.items()
                   if body["type"] in FLOP_TYPES or body["type"] in MEMORY_TYPES or body["type"] == CLOCK_GATE}
    scan_clocks.discard(None)

    failed = False
    for pin, own_clock in PIN_CLOCKS.items():
        accepted, offences, test_paths = judge(design, pin, own_clock)
        for _, cell in test_paths:
            if scan_clocks == {CORE_CLOCK}:
                print(f"note: {pin} passes {design.label(cell)} only with {TEST_PORT} 1, where every flop is clocked from "
                      f"{CORE_CLOCK} and the pin is a scan input of that clock")
            else:
                offences[(cell, "B")] = (f"test-mode path through {design.label(cell)}, but with {TEST_PORT} 1 the flops take "
                                         f"the clocks {sorted(scan_clocks)}")
        for message in offences.values():
            print(f"{pin}: {message}")
        print(f"{pin}: {accepted} loads accepted, {len(offences)} offending")
        failed = failed or bool(offences)
    if failed:
        fail("a reset pin reaches logic of another clock other than through a two-flop synchronizer")
    print("PASS reset-entry")


if __name__ == "__main__":
    main()
