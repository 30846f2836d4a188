First placement of both levels
==============================

These are the first placed timing reports of each level, at the slow corner
(SS, 0.63 V, 100 C) with ideal clocks, placement parasitics, scan flops
stitched, the clock gates in place, 5% OCV (10% on the SRAMs, which have
typical views only) and the locked setup uncertainty of 28 ps. You repeat the
runs with ``make place-engine`` and ``make place-top``; each writes
``reports/placed_timing.rpt`` and ``reports/worst_paths.tsv`` under its build
folder.

Cause
-----

The first engine placement missed setup by 140.5 ps on 71 endpoints. The
worst paths start at registers whose single-drive scan flop drives a long
wire (160 ps from clock to QN at 12.9 fF) and then ripple through a carry
chain of seven ``FAx1`` cells in the vertical sums of the decimate filter
and the expansion sums of the expand filter:

.. code-block:: text

   u_decimate.h3_sum[0][9]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   160.1  160.1 ^
   _39725_/Y (INVx2_ASAP7_75t_L)                               80.9  241.0 v
   rebuffer641/Y (INVx1_ASAP7_75t_L)                          123.9  364.9 ^
   _37992_/CON (FAx1_ASAP7_75t_L)                              78.8  443.8 v
   ... six more FAx1 carries, MAJx2, FAx1, AND3x1, XOR2x2 ...
   u_decimate.v1_outer[0][20]$_DFF_P_/D                              1014.9
   slack (VIOLATED)                                                  -140.5

.. list-table:: Worst engine paths of the first placement
   :header-rows: 1

   * - Slack, ps
     - Levels
     - Start
     - End
   * - -140.5
     - 17
     - ``u_decimate.h3_sum[0][9]``
     - ``u_decimate.v1_outer[0][20]``
   * - -135.2
     - 17
     - ``u_decimate.h3_sum[0][9]``
     - ``u_decimate.v1_outer[0][21]``
   * - -107.9
     - 19
     - ``u_expand.top_row[1]``
     - ``u_expand.e1_sum[1][18]``
   * - -98.3
     - 20
     - ``u_expand.top_row[1]``
     - ``u_expand.e1_sum[0][18]``
   * - -93.8
     - 19
     - ``u_expand.top_row[0]``
     - ``u_expand.e1_sum[3][18]``
   * - -75.0
     - 26
     - ``u_decimate.v1_inner[0][0]``
     - ``u_decimate.v2_inner[0][20]``
   * - -65.0
     - 26
     - ``u_decimate.h2_inner[0][0]``
     - ``u_decimate.h3_sum[0][18]``

The top met timing at its first placement of the current RTL (+3.9 ps); its
worst paths run from ``u_axi_write.push_pointer[1]`` through 16 levels to the
write-data pins of staging macro 1.

Fix
---

The placement step now repairs setup after ``repair_design`` and before
legalization, and may resize the scan flops. On the engine that resized
6,627 cells (3,604 of them to LVT, 255 scan flops to a stronger drive),
in about 5 s. No RTL was changed.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS before, ps
     - Setup TNS before, ps
     - Setup WNS after, ps
     - Setup TNS after, ps
     - Hold WNS after, ps
   * - ``pyr_engine``
     - -140.5
     - -3,041.2
     - +62.2
     - 0
     - -3.0
   * - ``pyr_top``
     - +3.9
     - 0
     - +77.6
     - 0
     - +22.2

The engine's hold miss is the input port ``tile_in_data[127]`` at 0 ps of
input delay into its pin register; hold is not repaired at placement.

The engine's worst paths after the repair are the same filter sums, now with
62 to 69 ps to spare at 20 to 23 levels: ``u_decimate.v1_center[1][0]`` to
``u_decimate.v2_inner[1][19]``, ``u_decimate.v2_inner[1][0]`` to
``u_decimate.v3_level[1][15]``, ``u_memory.fine_data[32]`` to
``u_expand.beat_data[50]`` and ``u_control.pass_level[1]`` to
``u_expand.fill_triple[2][17]``. These are the first to pipeline if the tree
or routing takes more than that. The top's worst path, with 77.6 ps to spare
at 23 levels, runs from ``u_sequencer.u_frame.stored[1]`` to
``u_sequencer.grid_row_address[39]``.

Unchecked
---------

No clock tree is built, so clock skew and insertion are not in these figures,
and hold is not repaired. The top is timed against the engine's Liberty view
from its placed, unclocked layout, so paths inside the engines and the
engines' clock latency are left out.
