Three bands, delay-first mapping
================================

The first synthesis of the full design at the planned three bands, with ``synth -booth``, the Kogge-Stone adder map and a delay-first ABC script at 8,695 ps, then the floorplan, the four tiers, scan and global placement.

Synthesis gave 76,370 logic cells (ABC buffers not counted), 6,709 flops and 936,727 um2 of logic. Each band front end was about 11,900 cells, the FFT engine 10,900, and the power accumulator, FIR and fitter about 5,100 each. The plan had estimated 33,400 cells and 742,000 um2. At 53% the core came out at 2,067 um on a 2,777 um die.

Placed timing at the slow corner was close: func setup WNS -0.04 ns, shift met, and hold -0.50 ns at the SRAM inputs, which the delay cells at the hold repair are meant to take.

The cell count was the finding. It lies far above 32,000 at any band count, and the sizing rule takes the band count whose count lies nearest 32,000. Before choosing, we measured the band count with less wasteful mapping (run 02).
