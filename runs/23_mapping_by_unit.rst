Mapping by unit from placed timing
==================================

Every unit had been mapped by the delay-first ABC script, which took the synthesized netlist from 39,371 logic cells with ABC's own script to 51,898 (55,325 netlist cells as sign-off counts ``synth_cells``). We wanted to keep the delay-first mapping only in the units whose placed paths need it. The rule is that a unit stays delay-first when its worst func setup slack at placement with the area-first mapping is under 0.870 ns, a tenth of the 8.695 ns period, and every other unit is mapped area-first.

Three placements were compared, all at the slow corner with placement parasitics and ideal clocks, in the same core of 1,764.48 um by 1,765.26 um:

- delay-first in every unit: the release 1.2 placement (commit d2d49d1, release build)
- area-first in every unit: commit 9c8e77b with an empty list of delay-first units, ``make place FLOW_BUILD=build/area``
- mapping by unit: commit 9c8e77b, ``make place FLOW_BUILD=build/mixed``

The outline became a setting at commit e04faf1. Before that the flow derived the core from the synthesized cells, and the area-first netlist would have shrunk it to about 1,721 um, and its shorter wires would have made its timing look better than it is in the frozen outline.

Per-unit slack
--------------

``make unit-timing`` (``flow/unit_timing.tcl``) gives, for each unit, the least slack over the pins of its logic cells. A pin's slack in OpenSTA is that of the worst path through it, so this is the worst path that the unit's own mapping can change. Flops, clock gates and macros are not mapped by ABC, and every buffer at placement comes from repair, so their pins are left out. The first version of the report, at commit a6e6d92, counted every pin of a unit's cells. It then gave a unit the slack of any path that merely started at one of its registers, and it would have kept the ADC capture (-0.625 ns), the window loader (-1.355 ns) and the BIST controller (+0.765 ns) delay-first for paths whose logic lies in the band front end, the butterfly and the accumulator macros.

Some lines of the area-first report::

    u_core.u_tune_fitter        3039  -5.217  u_core.u_tune_fitter.low_centroid[1]$_DFFE_PN0P_/Q -> u_core.u_tune_fitter.sum_rank[40]$_DFFE_PN0P_/D
    u_core.u_fft_engine         7221  -2.110  u_core.u_fft_engine.fft_busy$_DFFE_PN0P_/Q -> u_core.u_fft_engine.u_butterfly.k3[32]$_DFF_PN0_/D
    u_core.u_power_accumulator  3594  -1.555  u_core.u_power_accumulator.fit_band_pipe[2]$_DFF_PN0_/Q -> u_core.u_tune_fitter.sum_power[37]$_DFFE_PN0P_/D
    u_core.u_window_loader       429   2.047  u_core.u_history_writer.read2_band[0]$_DFF_PN0_/Q -> u_core.u_window_loader.window_difference[15]$_DFF_PN0_/D

Logic cells are those of the synthesis report, without ABC's buffers. Slacks are in ns.

=====================================  ===========  ===========  ===========  ===========  ===========  ========
Unit                                   Cells,       Cells,       Slack,       Slack,       Slack, by    Choice
                                       delay-first  area-first   delay-first  area-first   unit
=====================================  ===========  ===========  ===========  ===========  ===========  ========
``u_tune_fitter``                      3,579        3,030        +0.840       -5.217       +0.834       delay
``u_fft_engine``                       9,515        6,957        -0.288       -2.110       -0.701       delay
``u_power_accumulator``                4,360        3,190        +1.081       -1.555       +1.280       delay
``g_band[1].u_band_frontend``          9,565        7,453        +0.630       -0.929       +0.569       delay
``g_band[0].u_band_frontend``          9,521        7,431        +0.629       -0.790       +0.765       delay
``u_packet_engine``                    1,934        1,521        -0.785       -0.641       +0.164       delay
``u_register_file``                    1,890        1,332        -0.785       -0.641       +0.837       delay
``u_core``, own logic                  540          402          +0.629       -0.625       +0.803       delay
``u_fir_decimator``                    4,257        2,866        +0.465       -0.528       +0.536       delay
``u_revolution_timer``                 2,324        1,714        +1.554       -0.254       +1.301       delay
``u_host_link``                        918          560          -0.256       +0.352       +0.164       delay
``u_mbist_controller``                 1,152        1,074        +0.995       +1.062       +0.810       area
``u_history_writer``                   493          376          +2.371       +2.047       +1.839       area
``u_window_loader``                    456          394          +2.695       +2.047       +1.839       area
``u_adc_capture``                      783          441          +2.587       +2.579       +2.045       area
``u_frame_scheduler``                  595          488          +2.733       +3.538       +2.536       area
``u_core_reset_sync``                  6            3            +2.338       +2.691       +3.030       area
eight clock gates, two clock muxes     10           10           no path      no path      no path      area
total                                  51,898       39,242                                 51,189
=====================================  ===========  ===========  ===========  ===========  ===========  ========

Eleven units, with 93% of the delay-first logic, miss the limit with the area-first mapping, so the mapping by unit saves only 709 logic cells (1.4%). Most of the saving is in the ADC capture (342 cells). The host link is kept delay-first at +0.352 ns area-first, on a path from its receive FIFO into the packet engine's payload. The packet engine and the register file are worse delay-first (-0.785 ns) than area-first (-0.641 ns) at placement, and the rule keeps them delay-first all the same.

Results
-------

=============================  ===========  ===========  ======================  ===========  ===============
Mapping                        Logic cells  ``synth``    func setup WNS / TNS    Hold WNS     Cell area at
                                            cells        (ns)                    (ns)         sizing (um2)
=============================  ===========  ===========  ======================  ===========  ===============
delay-first in every unit      51,898       55,325       -0.79 / -24.37          -0.46        769,930
area-first in every unit       39,242       41,120       -5.22 / -446.28         -0.47        700,943
by unit                        51,189       54,551       -0.70 / -3.47           -0.45        767,136
=============================  ===========  ===========  ======================  ===========  ===============

The ``synth`` cells are every instance of ``synth.v`` but the nine macros and the 22 supply pads, the count that gives sign-off's 55,325 on the release 1.2 netlist (``flow/unit_report.py`` prints it). Hold is the worst over both modes at placement, before any hold repair. Shift setup was met in all three (+21.18, +21.01 and +20.90 ns).

The placement by unit reads, in its timing report and its unit report::

    tns max -3.47
    wns max -0.70
    u_core.u_fft_engine  9779  -0.701  u_core.u_fft_engine.fft_busy$_DFFE_PN0P_/Q -> u_core.u_fft_engine.u_butterfly.lower_im[33]$_DFF_PN0_/D

Its worst path lies in the FFT engine, a delay-first unit, and the release 1.2 placement had -0.288 ns there, so the difference is one of placement rather than mapping. As at release 1.2 (-0.79 ns at placement), the repair after the clock tree is left to meet it.

With the frozen outline the design by unit fills 52.9% of the core by the sizing step's estimate (area-first 50.4%) and 49.4% at placement. ``make flow-ci FLOW_BUILD=build/mixed`` passed (``FLOORPLAN CHECK PASS``, utilization 0.494, chains of 1,361 and 1,362 flops), and its bad inputs were all caught, the two new ones among them (a core one row short and a die 20 um wider). ``make phys-cases`` on the same placement caught all six of its cases, the two new outline cases of ``make utilization`` among them. ``make utilization`` passed on the release 1.2 final database (53.17%). The early sign-off run on the placement by unit (``signoff run --early``) gave ``SIGNOFF PARTIAL`` with sdc, constrained and exceptions passed, and the scan exception proof and its case passed on it.

Not run
-------

- Nothing after placement was built with the mapping by unit: no clock tree, routing, fix stages, ECO or sign-off. Whether it closes routed timing as release 1.2 did is not known.
- The bench, coverage and mutant runs (``make function``) were not run, since the RTL is unchanged. ``make model-test`` passed.
- The netlist simulations of the own checks (scan shift, BIST, four-state) were not run on a netlist by unit.
