Two bands, ABC's own script
===========================

Synthesis with ABC's own script at the core period (no Kogge-Stone map, no delay-first script) gave 39,371 logic cells and 619,780 um2 at two bands, and 49,058 cells and 760,805 um2 at three bands (the same commit with ``N_BANDS = 3`` in a scratch copy). The difference, about 9,700 cells a band, puts four bands near 58,700 (an extrapolation). Two bands lie nearest 32,000, so ``N_BANDS`` was set to 2, and the bench's vectors were generated again for two bands.

The same mapping then failed at placement by a wide margin::

    tns max -349.56
    wns max -4.51
    worst slack min -0.48

The worst registers, read from ``find_timing_paths`` on the placed database, were the fitter's shared 43-bit adder (``sum_rank`` -4.51 ns, ``trim`` -3.76 ns), the butterfly's three multipliers (``k3`` -2.09 ns), the fitter's divider (-1.37 ns), the FIR products (-1.01 ns) and the mixers and CIC outputs of the band front ends (-0.67 ns). ABC's own script leaves ripple adders and array multipliers, which do not fit 8.695 ns at the slow corner.

Two further problems showed at this size. Tier 1 (two FFT banks and an accumulator) left only 80 um for the northwest clock corner once the core shrank to 1,805 um, so tier 1 is now packed against the core's east edge and the host column stands beside tiers 2 and 3 only. And at two bands the history map (band b in memory b/2) leaves ``u_history1`` unused, so the number of history macros now follows the band count.
