include = "signoff/kenema.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# GOALS
# Release 1.3 chooses the mapping of each unit from placed timing and rebuilds the clock tree without
# giving margin away: fewer synthesized cells than release 1.2's 55,325, and a setup goal of 5% of
# the period.
[[goal]]
figure = "synth_cells"
max = 55324

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.43

[[goal]]
figure = "clock_latency_ns"
max = 3.2

# The release's skew goal of 0.5 ns at the slow corner is held by the project's clock check on
# core_clk (make clock-check, make eco-clocks). Sign-off's clock_skew_ns takes the widest spread of
# any mode, and in shift mode it sets the test clock muxes' trees against the core tree.

# CORNERS
# The pad cells come from the kit's I/O library at the matching core supply.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# POWER
# Power is averaged over the power virus alone, from the sample that completes the first frame's
# history to the end of the noise stream, where frames run back to back with every clock gate open.
# The rest of the workload run writes the window table, fills the histories and reads spectra.
# The grid is fed only where the core ring meets the six VDD and six VSS pads, the entries that the
# specification's drop budget counts. Feeding at every pad cell that the ring touches would let
# the pad ring's own rails carry current that the budget gives to the core ring. The points lie on
# the ring beside each pad, as `make bist-ir` prints them from the database.
[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
sources.VDD = [["TopMetal2", 525.00, 350.50], ["TopMetal2", 1919.00, 350.50], ["TopMetal2", 2172.62, 1361.00], ["TopMetal2", 1322.00, 2170.76], ["TopMetal2", 1793.00, 2170.76], ["TopMetal2", 358.14, 813.00]]
sources.VSS = [["TopMetal2", 607.00, 320.00], ["TopMetal2", 2001.00, 320.00], ["TopMetal2", 2206.00, 1181.00], ["TopMetal2", 1440.00, 2206.00], ["TopMetal2", 1911.00, 2206.00], ["TopMetal2", 320.00, 980.00]]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# OUTPUT PADS
# The board load of 10 pF lies above the output pads' own Liberty limits, though inside their tables.
[[timing.macro_pin]]
name = [
  "gen_host_data[*].u_pad_tx/pad",
  "gen_scan[*].u_pad_out/pad",
  "u_pad_host_rx_ready/pad",
  "u_pad_host_tx_valid/pad",
]
reason = "the specification's 10 pF board load on every output exceeds the pad cell's Liberty capacitance limit, which its delay tables still cover"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rev_marker"]
reason = "the revolution marker comes from the ring timing system, asynchronous to the ADC clock"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_core.u_adc_capture.u_fifo.wr_gray", "u_core.u_adc_capture.u_fifo.rd_gray", "u_core.u_adc_capture.u_fifo.rd_bin[3]",
  "u_core.u_host_link.u_rx_fifo.wr_gray", "u_core.u_host_link.u_rx_fifo.rd_gray", "u_core.u_host_link.u_rx_fifo.rd_bin[3]",
  "u_core.u_host_link.u_tx_fifo.wr_gray", "u_core.u_host_link.u_tx_fifo.rd_gray", "u_core.u_host_link.u_tx_fifo.rd_bin[3]",
]
reason = "Gray-coded FIFO pointers; the top bit of each binary pointer equals the Gray top bit, so synthesis keeps one register for both"

[[crossing]]
scheme = "qualified"
from = [
  "u_core.u_adc_capture.u_fifo.storage",
  "u_core.u_host_link.u_rx_fifo.storage",
  "u_core.u_host_link.u_tx_fifo.storage",
]
reason = "FIFO words are read in the other domain only while the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["rst_n", "host_rst_n"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously only on the reset pins of the flops that it clears and released through a two-flop synchronizer in every domain that it clears, and host_rst_n clears only host_clk flops"

[[crossing]]
scheme = "synchroniser"
from = ["host_rst_n"]
to = ["u_core.u_host_link.u_link_reset_sync.stage1"]
reason = "host_rst_n reaches core_clk logic only through a two-flop synchronizer that the core reset clears, so the parser, the streamer, the core side of the link FIFOs and the spectrum read requests see a link reset on a core_clk edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_link.delivered_toggle"]
reason = "the delivery toggle changes once for each reset status packet that leaves the chip and is held until the next, and it reaches core_clk through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["adc_rst_n"]
to = ["u_core.u_adc_capture.u_adc_reset_sync.stage1", "u_core.u_adc_capture.u_adc_reset_sync.stage2"]
modes = ["func"]
reason = "adc_rst_n clears only ADC-domain flops, asserted asynchronously and released through the two-flop reset synchronizer on adc_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_capture.u_adc_reset_sync.stage2"]
to = ["u_core.u_adc_capture.u_adc_reset_core_sync.stage1"]
reason = "the ADC-domain reset reaches core_clk only through a two-flop synchronizer that the core reset clears, so ADC_IN_RESET, the gap, the clock gate enables, the ADC FIFO read side and the samples into the core are asserted and released on a core_clk edge"

# FAULTS
# A memory that fails its March test must show in the BIST result that the bench reads.
[[fault]]
patch = "tests/faults/window_bist_stuck_bit.patch"
fails = "bench"

# DECKS
# At this size a release leaves out the kit's extra rules, and with them the deck runs over an hour.
[decks]
extra_rules = false
