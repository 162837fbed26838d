Power breakdown of release 1.2
==============================

We split the sign-off power of both release 1.2 databases by group, by unit and by clock level. The inputs are the release 1.2 build, a clean checkout of commit d2d49d1 after its ``make signoff`` pass: the drop ECO ``kenema_eco`` (``build/eco/eco.odb``) with its sign-off run ``build/eco/signoff``, and the level ``kenema`` (``build/flow/final.odb``) with ``build/signoff/full``. Both runs ended in ``SIGNOFF PASS``. The ECO run that we use is the one that ``make signoff`` started through ``make eco-signoff``, not the ``--release`` run in ``build/signoff/release`` that was started by hand after it. Both report the same figures, and their ``power/instances.tsv`` and ``power/clocks.log`` are the same files (equal MD5 sums).

The tables are ``runs/power_breakdown_release_1_2.rst``. They were written by ``scripts/power_breakdown.py`` at commit bf63d2f, run with ``make power-breakdown-record`` and the release build's paths passed as ``ECO_DATABASE``, ``ECO_SIGNOFF_OUT``, ``DATABASE`` and ``SIGNOFF_OUT``. Power is the sign-off run's per-instance power over the virus window at the typical corner. The script holds its group sums to ``report.json`` within 0.1 mW and checks that the run lists the database's hash among its inputs.

Groups
------

The sums from ``instances.tsv`` with the run's own group of each instance agree with ``report.json`` to the third decimal on both databases.

===================  =============  ============  =========
Group                Level (mW)     ECO (mW)      ECO share
===================  =============  ============  =========
clock network        36.620         36.689        37.3%
registers            29.621         29.580        30.1%
combinational logic  16.173         16.407        16.7%
macros               10.808         10.808        11.0%
pads                 4.780          4.780         4.9%
total                98.001         98.264        100%
===================  =============  ============  =========

The clock network is the largest group, ahead of the registers. The ECO adds 0.23 mW of combinational logic (its hold, setup and route ECO buffers) and moves the clock network by 0.07 mW. The macro power comes from the SRAM Liberty models' power tables, so it is an estimate.

Units
-----

On the ECO database the FFT engine draws 18.73 mW (19.1%), 9.35 mW of it in its four banks, and the two band front ends draw 7.43 and 7.28 mW. The FIR decimator (2.96 mW) and the power accumulator (2.83 mW) follow. The units' own cells hold none of the clock network except their clock gates. The flow's clock cells outside the units carry it instead:

::

   Cells              Cells  Area (um2)   Clock  Registers  Logic  Macros   Pads  Total (mW)  Share (%)
   clkbuf*            1,278      57,970  28.088      0.000  0.000   0.000  0.000      28.088       28.6
   clock_split*         118       5,352   5.229      0.000  0.000   0.000  0.000       5.229        5.3
   place*             4,475      36,838   0.000      0.000  2.376   0.000  0.000       2.376        2.4
   clock_htree*          33       1,497   1.180      0.000  0.000   0.000  0.000       1.180        1.2

Clock levels
------------

The walk from the three clock pads places all 1,809 cells of the run's clock network, on both databases. On the ECO database:

::

   Clock     Level                Loads  Wire (um)  Wire (pF)  Pins (pF)  Load per cell (fF)  Internal (mW)  Switching (mW)  Total (mW)  Share (%)
   core_clk  H-tree                 109     23,827      2.919      0.807               108.5          0.559           0.620       1.180        3.2
   core_clk  balance                301      3,396      0.595      1.185                 5.6          1.246           0.302       1.548        4.2
   core_clk  gate                    68      1,204      0.150      1.159                18.8          0.245           0.220       0.466        1.3
   core_clk  leaves               6,453    157,528     23.874     36.602                29.3         21.952          10.108      32.062       87.4

The leaves carry 87% of the clock network's power, 32.06 mW in 1,318 ``sg13g2_buf_16``. With the 78 ``sg13g2_buf_16`` of the ``adc_clk`` and ``host_clk`` trees (0.75 and 0.51 mW), about 33.3 mW of the 36.69 mW are drawn by the 1,396 16x buffers below the gates and region roots. The H-tree's 33 buffers draw 1.18 mW, the 301 ``sg13g2_buf_4`` balance cells 1.55 mW and the 55 clock gates with the 13 region buffers 0.47 mW.

The cause is the leaf buffers' strength against their load. Of the 1,318 leaf buffers, 1,120 drive clock pins only, a median of 4 pins and 26.5 fF each. The clock tree stage gives every leaf the 16x buffer. The tree builder's list holds only ``sg13g2_buf_8`` and ``sg13g2_buf_16`` and it takes the larger, and the fanout split inserts ``sg13g2_buf_16`` outright. Sink clusters stop at eight pins, and the split halves larger groups, so no leaf buffer drives more than eight. At the typical corner an ``sg13g2_buf_16`` has 17.05 fF of input capacitance and 45.4 um2 of area, against 3.70 fF and 14.5 um2 for an ``sg13g2_buf_4``. Each leaf buffer thus loads its driver with about two thirds of what it drives itself. Of the leaf level's 36.6 pF of pin capacitance, 21.3 pF are the inputs of the 1,250 leaf buffers that hang below other leaf buffers, and the other 15.3 pF are mostly register and macro clock pins. The buffers' internal power (21.95 mW, 16.7 uW per buffer) is twice their switching power (10.11 mW).

On the level the clock levels come out within 0.03 mW of these (leaves 32.03 mW, H-tree 1.15 mW).

One H-tree buffer, ``clock_htree_4_0``, drives no load on either database, so its tap feeds no branch. It draws 0.016 mW.

What was not checked
--------------------

- A smaller leaf buffer was not tried. It would cost leaf delay and skew, which the clock check holds to the specification's leaf budget.
- ``make power-breakdown-cases`` was run once on the release build's ECO run. A ``clock_power_mw`` of 30.0 mW stopped the script (``FAIL the clock network sums to 36.689 mW in instances.tsv, but report.json gives clock_power_mw = 30.000 mW``), and so did a ``GROUP clock`` line for the reset pad (``FAIL u_pad_rst_n is in the clock network of sign-off, but the walk from the clock pads does not reach it``). The other stops of the walk (a balance or gate cell below a gate, an H-tree cell below a balance cell, a cell on the walk that sign-off counts outside the clock network) have not been seen to fail on a bad input.
- The cases and both tables need a finished sign-off run, so they are not part of ``make own-checks`` or ``make signoff``. This checkout has no build of its own, and the targets have run only on the release build's files.
- Wire length is the routed length that the database gives for each net's wire. Its capacitance is the extraction's total for the net, coupling included.
