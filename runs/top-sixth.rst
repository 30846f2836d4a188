Sixth top layout
================

This run, ``top-sixth`` in the run table, laid out the top again for the
three items that the fifth layout (``route-first`` 5) left open: the die's
aspect ratio, the slew on ``scan_en`` and the top's own static drop. The
engine was not rebuilt: its stages reported up to date throughout.

Die aspect
----------

The engine grew to 110.43 x 113.67 um for its routing, and with the strip
at 94 um the die was 315.95 x 246.51 um, 1.28:1 against the requirement of
a rectangle of about 1.6:1. The strip is now 172.5 um wide. The engines keep
their corners, orientations and 9.18 um channels, the pins their edges, and
the shared macros stay north and south of the centre zone at the strip's
middle, since ``floorplan.py`` centres them between the engines:

.. code-block:: text

   die-aspect: die 394.47 x 246.51 um
   die-aspect: width over height: 1.600 (limit 1.44 to 1.76) PASS
   channels: west channel u_engine0 to u_engine1: 9.180 um (limit above 0 and at most 12 um) PASS
   check_floorplan: 48 passed, 0 failed

Slew on scan_en
---------------

Case analysis holds ``scan_en``, so only placement's repair with
``-case_ports`` buffers it, to the placement fanout limit; the later
repairs don't build it again. On the fifth layout 38 SE pins reached
0.330 ns at SS against 0.32 ns. A first try of the wide strip with the
fanout left at 24 was stopped for time in detailed routing, at 279
violations after seven iterations, and gave no slew figure. With
``max_fanout = 16`` under ``placement`` the top routed with no violation,
and ``--only electrical`` passed in both modes:

.. code-block:: text

   slew/func/SS: 0 pins over; worst u_staging.g_engine[1].u_assembler.g_beat[3].u_beat.stored[50]$_SDFF_PP0_/SE 0.3156 ns (at most 0.32)
   slew/shift/SS: 0 pins over; worst u_staging.g_engine[1].u_assembler.g_beat[3].u_beat.stored[50]$_SDFF_PP0_/SE 0.3156 ns (at most 0.32)
   fail pending/slew/*: nothing fails under the pending row pyr_top:electrical:slew/*: remove the row

The row is removed. The margin is 4 ps. Placement builds the tree with 406
buffers and no leaf over 16 pins, but setup repair after the clock tree
takes buffers out on it too (``Removed 542 buffers`` in the clock stage),
so that 307 remain, and 333 in the final netlist with leaves of up to 48 SE
pins. Holding the tree with ``set_dont_touch`` after placement would keep
it whole. That needs a step in ``flow/common/place.tcl``, which would
restamp the engine's placement, so it was not made.

Top IR drop
-----------

The bumps now cover the wider die, 40 for VDD and 28 for VSS, each feeding
the M9 straps of its rail under its 16 um pad at three points, as before.
``--only power,ir`` on the sixth layout:

.. code-block:: text

   PASS  power        4 of 4 items passed, 316 s
   OPEN  ir           0 of 2 items passed, 882 s
         fail drop/VDD: 5.8513 % (at most 1.5), 41 mV at u_engine1 (55.572, 188.321) [open: tool: ...]
         fail drop/VSS: 6.5031 % (at most 1.5), 45.5 mV at u_engine1 (55.38, 188.328) [open: tool: ...]

The top's own cells, read from ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv`` without the engine nodes, drop 0.803% on VDD, at
``clkbuf_leaf_4_clk`` (199.31, 80.19) between the staging macros, and
1.605% on VSS, at the clock root buffer ``clkbuf_0_clk`` (1.24, 3.78) in
the south-west corner. On VSS the worst cells lie on the die's outer
edges: the south-west corner (1.60%), the south-east corner (1.28%) and the
west ends of the channels (1.17%). The outermost VSS bumps stand 44 to
50 um from the die's edges, against 19.5 to 25 um for VDD. The wider die
took VDD from 1.20% (fourth layout) to 0.80%, and left VSS at 1.6%. A
trial with five feed points a strap under each pad, in place of three, gave
0.800% on VDD, its VSS solve was stopped, and it was not kept. No grid
change was made. The
``tool:`` row stays with the new figures, and the top's own VSS drop stays
over its 1.5% share.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Top
     - Fifth layout
     - Sixth layout
   * - Die, um, and aspect ratio
     - 315.95 x 246.51, 1.28
     - 394.47 x 246.51, 1.600
   * - SE pins over 0.32 ns at SS, worst
     - 38, 0.330 ns
     - 0, 0.3156 ns
   * - Top's own cells, VDD and VSS
     - 1.20% and 1.60% (fourth layout's whole run)
     - 0.803% and 1.605%
   * - Engine nodes, VDD and VSS
     - 6.24% and 6.53% (fourth layout's whole run)
     - 5.85% and 6.50%
   * - Power
     - 389.5 mW (fourth layout's whole run)
     - 389.8 mW
   * - Final setup at SS and FF, ps
     - +55.4 and +277.6
     - +80.5 and +275.6
   * - Final hold at SS and FF, ps
     - +14.1 and +4.7
     - +31.4 and +10.2
   * - Flat insertion and skew at SS, ps
     - 485 and 34.7
     - 497.5 and 38.9
   * - Flat hold at FF, ps
     - +3.5
     - +7.7
   * - Router violations
     - 0
     - 0

Flat timing (``make flat-timing``) reads +55.3 ps of setup and +22.9 ps of
hold at SS, +276.1 ps and +7.7 ps at FF, and the shift mode passes at both
corners. ``make ir-sum`` on the ``--only power,ir`` report fails with the
engine nodes' figures: 6.197% on VDD (0.346 + 5.851) and 6.878% on VSS
(0.375 + 6.503), against 2%.

Whole sign-off
--------------

The whole run of the top on this layout (``signoff run signoff/pyr_top.toml
-j 8 --record``) passed every check but ir, which its pending row holds
open:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 305 s
   PASS  slack        42 of 42 items passed, 307 s
   PASS  clocks       16 of 16 items passed, 496 s
   PASS  gatesim      22 of 22 items passed, 505 s
   PASS  routing      6 of 6 items passed, 866 s
   OPEN  ir           0 of 2 items passed, 904 s
   PASS  drc          3 of 3 items passed, 1395 s
   SIGNOFF OPEN pyr_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

It read the same drops as the ``--only`` run, and +83.6 ps of setup at SS,
+8.9 ps of hold at FF, 448.6 ps of mean insertion at the top's registers
at SS and 18.3 ps of skew; ``runs/signoff.csv`` holds its figures.

.. list-table::
   :header-rows: 1

   * - Top sign-off
     - Fourth layout
     - Sixth layout
   * - Verdict
     - FAIL: gatesim, ir, electrical, levels
     - OPEN: ir
   * - Setup at SS and hold at FF, ps
     - +78.7 and +8.7
     - +83.6 and +8.9
   * - Mean insertion and skew at SS, ps
     - 442 and 20.3
     - 448.6 and 18.3
   * - Die and core area, um2
     - 77,886 and 77,280
     - 97,241 and 96,550
   * - Wire length, um
     - 270,081
     - 291,637
