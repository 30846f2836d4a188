Flat static drop
================

The top's drop solve in the sign-off gives each of the four ``pyr_engine``
blocks one node, fed from the middle of each of its M5 pin straps, so the
top's grid over the engines' pins is never judged (record "Engine nodes in
the top's drop solve"). The flat drop check, ``make flat-drop``, stands in
for that item. It merges the four engines' final placement and supply wiring
into the top's final layout, gives every cell its power from the sign-off's
power runs, feeds both rails at the bumps only and solves each rail over the
whole block. This record gives its method, its run on the layouts of
release 1.0 and its runs on the layouts of run ``area-recovery``.

Method
------

``checks/merge_def.py`` reads the final DEF of both levels and the engine
abstract. Each engine instance of the top is replaced by the engine's cells
(standard cells, taps and the twelve ``fakeram7_128x64``), placed by the
instance's origin and orientation and named with the instance as prefix,
for example ``u_engine2/u_memory.u_bank4.shape_128x64.u_macro0``. The
engine's special wiring of VDD and VSS (M1 and M2 rails, the stacks from M2
to M5, the M5 straps and their via definitions) is added to the top's VDD
and VSS. Fillers are left out at both levels, because they draw nothing, and
the check fails if a left-out row of a power table has any power. Neither
layout holds decap cells. Signal nets and the top's pins are not written.

The transform is checked in three ways before anything is solved:

- every M5 pin strap of the abstract, placed by the instance, must coincide
  with one M5 strap of the merged copy (26 a rail in each engine),
- every M5-to-M6 via of the top's own grid inside an engine must land on a
  merged strap of its own rail, and every strap must get at least one,
- every merged cell must lie inside its engine's outline.

The second test is independent of the transform code, since the vias come
from the top's own routing. An engine turned the wrong way about the y axis
fails it (tried once with ``u_engine2`` set to ``N``, which left 546 of 546
vias astray). A wrong turn about the x axis would not show there, because
the straps run the full height of the engine.

``checks/flat_drop.py`` gives each cell the ``total_w`` of its row in the
power tables. Each engine copy takes the engine's table, and the top's cells
take the top's table, whose engine rows read 0. A macro takes its table
figure plus the estimate of the limits files' ``[power] macro_mw``, 3 mW
for each ``fakeram7_128x64`` and 5 mW for each shared macro, which is how
the sign-off's drop check powers it (``DROP_MACRO_POWER=added``, the
default). With ``DROP_MACRO_POWER=estimate`` the estimate replaces the
table figure instead, which reads the specification's SRAM power for IR
literally. The check prints the sum of the tables, the change at the
macros and the total that the solve set, and fails unless the last two
agree.

``checks/flat_drop.tcl`` reads the merged DEF and runs OpenROAD's
``analyze_power_grid`` on each rail through ``CHECK_TIMER``. The rails are
fed only at the points of the feed list (``power.sources`` of
``signoff/pyr_top.feeds.toml``), each a 1.8 um square on the M9 strap under
it. The merged DEF has no pins, so these points are the only sources, and
the check fails if a point lies on no M9 strap of its rail. The supply
is 0.7 V, as in the sign-off's drop check. M1 to M7 and the vias take the
platform's ``setRC.tcl``. The technology gives M8 and M9 no resistance, which
stops the solve with PSM-0021, so they take the first entry of ``Metal 8
RESOVER`` and ``Metal 9 RESOVER`` in the platform's ``rcx_patterns.rules``:

.. list-table::
   :header-rows: 1

   * - Layer
     - Rules, kohm/um at 0.04 um
     - Ohm per square in the solve
   * - M7 (``setRC.tcl``, for comparison)
     - 0.0125311 at 0.032 um
     - 0.401
   * - M8
     - 0.00844656
     - 0.338
   * - M9
     - 0.00889465
     - 0.356

Note that the script reads one Liberty before ``setRC.tcl`` only for its
units. Without it the metals came out a million times too low (M1 at
1.27e-6 ohm per square) and the whole block read about 0.16%. The check
therefore fails if any metal lies outside 0.05 to 5 ohm per square.

The check reports, for each rail, the worst drop over all cells, over the
engines' cells and over the top's own cells, each with the instance and its
place. It holds each rail to 2% of 0.7 V and the top's own cells to 1.5%. It
also fails where a voltage is missing for a cell, where a row of the voltage
file names no merged cell, or where the voltage file's worst differs from
the solver's report.

Running the check
-----------------

``make flat-drop`` reads the final layouts under ``build/`` by default. You
point it at other layouts with these variables:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``DROP_TOP_DEF``
     - ``build/pyr_top/final/pyr_top.def``
   * - ``DROP_ENGINE_DEF``
     - ``build/pyr_engine/final/pyr_engine.def``
   * - ``DROP_ENGINE_LEF``
     - ``build/pyr_engine/final/views/pyr_engine.lef``
   * - ``DROP_ENGINE_POWER``, ``DROP_TOP_POWER``
     - ``build/signoff/<level>/power/instances.tsv``
   * - ``DROP_FEEDS``
     - ``signoff/pyr_top.feeds.toml``
   * - ``DROP_KIT``
     - ``build/kit``
   * - ``DROP_WORK``
     - ``build/checks/flat_drop``
   * - ``DROP_MACRO_POWER``
     - ``estimate`` (or ``added``, see below)
   * - ``DROP_BARE_ENGINE``
     - ``u_engine3``, whose bumps ``make flat-drop-fails`` takes off

The merge is kept in ``DROP_WORK/merge`` and used again while its inputs are
unchanged. The solve is always run. Its files (``powers.tsv``, the feed
points, ``solve.log`` and each rail's voltage file) stay in
``DROP_WORK/flat-drop``.

Baseline on release 1.0
-----------------------

This run took the estimate alone for each macro, before the default became
the sign-off's rule (see "Macro power" below for both).

The snapshot of release 1.0 in ``/var/cache/melton-pyr/rel10`` (final DEFs,
engine abstract, both power tables, feed list and kit copy) was checked
with ``flow/drop.mk`` given to make by ``-f``, with the results outside the
repository, on four threads pinned to four cores, with ``R`` set to that
folder:

.. code-block:: text

   taskset -c 8-11 make -f Makefile -f flow/drop.mk flat-drop CHECK_THREADS=4 \
       CHECKS=/var/cache/melton-pyr/work_drop/checks DROP_WORK=/var/cache/melton-pyr/work_drop/rel10 \
       DROP_TOP_DEF=$R/pyr_top_final/pyr_top.def DROP_ENGINE_DEF=$R/pyr_engine_final/pyr_engine.def \
       DROP_ENGINE_LEF=$R/pyr_engine_final/views/pyr_engine.lef \
       DROP_ENGINE_POWER=$R/signoff/pyr_engine/power/instances.tsv \
       DROP_TOP_POWER=$R/signoff/pyr_top/power/instances.tsv DROP_FEEDS=$R/pyr_top.feeds.toml DROP_KIT=$R/kit

It took 19 s, 7 s of them for the merge and 4 s for the solve of both
rails. The solver peaked at 0.64 GB. The merged block holds 166,679 cells
(32,575 of the top and 33,526 in each engine) after 63,496 fillers of each
engine and 1,068,901 of the top were left out.

.. code-block:: text

   flat-drop: u_engine1 VDD: pin (1.512, 132.021, 1.632, 244.629), strap (1.512, 132.021, 1.632, 244.629)
   flat-drop: u_engine2 VDD: 26 of 26 pin straps met by the copy's 26 M5 straps; 546 top vias on 26 straps, 0 astray
   flat-drop: power tables: top 27.2727 mW, engine 47.2506 mW x 4, sum 216.2753 mW
   flat-drop: macros: 161.7180 mW of the tables become 174.0000 mW (estimate); block 228.5573 mW
   flat-drop: power set 228.5573 mW, expected 228.5573 mW
   flat-drop: VDD worst of every cell: 1.139% (7.97 mV) at u_engine3/u_memory.u_bank1.shape_128x64.u_macro1 (385.030, 143.064)
   flat-drop: VDD worst of top's own cells: 0.602% (4.21 mV) at clkbuf_7_2__f_clk (198.234, 87.210)
   flat-drop: VSS worst of every cell: 0.978% (6.85 mV) at u_engine1/u_memory.u_bank1.shape_128x64.u_macro1 (9.440, 143.448)
   flat-drop: VSS worst of top's own cells: 0.606% (4.24 mV) at clkbuf_7_2__f_clk (198.234, 86.940)
   flat-drop PASS: 166679 cells, 4 engines merged, 228.6 mW (macros: estimate), fed at 270 + 285 points; VDD 1.139%, VSS 0.978%

Every engine met all 26 pin straps on each rail and took 546 vias a rail on
all 26 straps, the count of the record "Engine nodes in the top's drop
solve". The worst cell of each rail is a memory of an engine, so the worst
of the engines' cells is the overall worst. The worst standard cells of the
engines, read from the same voltage files by hand, are
``u_engine3/clkbuf_leaf_23__10161_`` at 0.858% (6.01 mV) on VDD and
``u_engine3/clock_sram_7`` at 0.808% (5.66 mV) on VSS.

Macro power
-----------

The sign-off adds ``macro_mw`` to a macro's Liberty power instead of
replacing it. Its engine run set each ``fakeram7_128x64`` to about 6.0 mW
and its top run each shared macro to about 8.0 mW, for 390.28 mW in all.
``DROP_MACRO_POWER=added`` gives the same rule. On the release 1.0
snapshot the block then draws 390.2753 mW, the sign-off's figure, and
fails on VDD:

.. code-block:: text

   flat-drop: VDD drop of every cell: 2.176% (15.23 mV) at u_engine3/u_memory.u_bank1.shape_128x64.u_macro1 (385.030, 143.064) (limit 2%) FAIL
   flat-drop: VSS drop of every cell: 1.875% (13.13 mV) at u_engine1/u_memory.u_bank1.shape_128x64.u_macro1 (9.440, 143.448) (limit 2%) PASS

The top's own worst cells are then the end caps
``PHY_EDGE_ROW_480_Right_961`` (393.876, 130.410) on VDD at 1.056% and
``PHY_EDGE_ROW_479_Left_24`` (0.594, 130.140) on VSS at 0.938%, in the
channel between the engines of each side. The check judges the sign-off's
rule, because it is the power that the sign-off's own drop checks use at
both levels and the larger of the two.

Release 1.1 layouts
-------------------

The first layouts of run ``area-recovery`` kept the top's grid of release
1.0 (M6 straps at a pitch of 5.4 um). Under the sign-off's rule the
memories at the south engines' outer corners read over 2%:

.. code-block:: text

   flat-drop: VDD drop of every cell: 2.208% (15.46 mV) at u_engine2/u_memory.u_bank3.shape_128x64.u_macro0 (339.616, 13.536) (limit 2%) FAIL
   flat-drop: VSS drop of every cell: 2.130% (14.91 mV) at u_engine0/u_memory.u_bank3.shape_128x64.u_macro0 (9.440, 13.152) (limit 2%) FAIL

The engine alone drops 2.42 mV there, so about 13 mV lies in the top's
grid and the bumps. The centred bump array puts the last VDD column 37 um
from the east edge and the first VSS column 37 um from the west edge, so
these corners are about 28 um from the nearest bump of their rail. The top
reaches the engines only through its M6 straps, which land on the engines'
M5 straps, 0.12 um wide. Three grids were tried on the same placement by
putting each floorplan's supply wiring into the final top DEF, under the
sign-off's rule:

.. list-table::
   :header-rows: 1

   * - Top grid
     - VDD
     - VSS
   * - M6 at 5.4 um, M7 at 10.8 um (release 1.0)
     - 2.208%
     - 2.130%
   * - M7 at 5.4 um
     - 1.992%
     - 1.960%
   * - M6 at 5.4 um and 0.576 um wide, M7 at 5.4 um
     - 1.844%
     - 1.760%
   * - M6 at 2.7 um
     - 1.460%
     - 1.389%
   * - M6 at 2.7 um, M7 at 5.4 um
     - 1.306%
     - 1.271%

The M6 pitch is the lever, since each halving doubles the M5-to-M6 vias
into the engines and halves the run along their thin M5 straps. The top
was laid out again with M6 at 2.7 um and M7 unchanged, which keeps M7 for
the top's routing. The final layouts of run ``area-recovery`` read:

.. code-block:: text

   flat-drop: power tables: top 28.1598 mW, engine 47.0391 mW x 4, sum 216.3162 mW
   flat-drop: macros: 161.7382 mW of the tables become 335.7382 mW (added); block 390.3162 mW
   flat-drop: VDD drop of every cell: 1.460% (10.22 mV) at u_engine2/u_memory.u_bank3.shape_128x64.u_macro0 (339.616, 13.536) (limit 2%) PASS
   flat-drop: VDD drop of the top's own cells: 0.930% (6.51 mV) at PHY_EDGE_ROW_374_3_Right_1148 (348.462, 101.790) (limit 1.5%) PASS
   flat-drop: VSS drop of every cell: 1.389% (9.72 mV) at u_engine0/u_memory.u_bank0.shape_128x64.u_macro0 (9.440, 88.704) (limit 2%) PASS
   flat-drop: VSS drop of the top's own cells: 1.079% (7.55 mV) at clkbuf_0_clk (1.242, 101.520) (limit 1.5%) PASS
   flat-drop PASS: 168445 cells, 4 engines merged, 390.3 mW (macros: added), fed at 240 + 240 points; VDD 1.460%, VSS 1.389%

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Run ``area-recovery``
   * - Bumps of each rail
     - 8 x 5
     - 7 x 5, centred
   * - Top's M6 pitch
     - 5.4 um
     - 2.7 um
   * - Every cell, sign-off's rule, VDD and VSS
     - 2.176% and 1.875% (fail)
     - 1.460% and 1.389%
   * - Top's own cells, sign-off's rule, VDD and VSS
     - 1.056% and 0.938%
     - 0.930% and 1.079%
   * - Every cell, estimate alone, VDD and VSS
     - 1.139% and 0.978%
     - 0.770% and 0.777%

The broken input
----------------

``make flat-drop-fails`` writes the feed list without the points that lie
over the two east engines (``checks/drop_feeds.py``), and passes only
because the check misses by the measured figures. On the final layouts of
run ``area-recovery``:

.. code-block:: text

   drop_feeds: VDD: 44 of 240 feed points lie over u_engine2 and u_engine3
   drop_feeds: VSS: 77 of 240 feed points lie over u_engine2 and u_engine3
   flat-drop-fails: VDD drop of every cell: 5.429% (38.00 mV) at u_engine2/u_memory.u_bank3.shape_128x64.u_macro0 (339.616, 13.536) (limit 2%) FAIL
   flat-drop-fails: VSS drop of every cell: 5.249% (36.75 mV) at u_engine2/u_memory.u_bank3.shape_128x64.u_macro0 (339.616, 13.152) (limit 2%) FAIL
   flat-drop-fails: the broken input failed as it must

With only the bumps over ``u_engine3`` removed (20 VDD and 35 VSS points)
the final layouts read 1.938% and 1.478% and passed, so the twin takes
both east engines' bumps. On release 1.0, with the estimate alone, taking
the bumps over ``u_engine3`` already gave 3.895% on VDD and 3.499% on VSS.
A missing feed list, a power table without a cell's row, a filler row
with power, a feed point off its strap and a solver that can't start were
each tried once and gave ``cannot decide``.

Against the sign-off's solve
----------------------------

The solver of this check was compared with the sign-off's on the engine
alone, by hand in the work folder with the check's settings and the powers
of the sign-off's engine run (83.25 mW), fed over the engine's 26 pin
straps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off's solve
     - This check's solver
   * - Worst cell
     - 0.346% (2.42 mV) at ``u_memory.u_bank4.shape_128x64.u_macro0``
     - 0.201% (1.40 mV) at ``clkbuf_leaf_48_clk``
   * - ``clkbuf_leaf_48_clk``
     - 1.07 mV
     - 1.40 mV
   * - The twelve memories
     - 1.94 to 2.42 mV
     - 0.69 to 1.05 mV
   * - Standard cells, mean difference
     - reference
     - +0.02 mV

The two agree on the standard cells, but this solver reads the memories up
to 1.73 mV lower. The flat figures at the memories may be low by about as
much. Each engine cell of the flat run (estimate rule) reads 0.15 to 7.45 mV
more than the same cell of the engine alone at the same powers, the most at
the memories, which is the drop of the top's grid over the engines.

Left out
--------

- The drop is static. Dynamic drop, current density and the package are not
  checked, and the feed points are ideal.
- The memories' current is spread as the solver does it, which reads lower
  than the sign-off's solve (above).
- Every engine draws the engine's own workload power. The activity of the
  engines in the top's workload is not used.
- M1 to M7 take the platform's correlated values, and M8 and M9 the rules'
  values at the narrowest width. No corner or temperature is applied.
- No second solver was run on the merged block. One trial of the same
  script in OpenROAD read 45.6% on VDD with its worst nodes in the middle of
  the die, far from both solves, which points at another reading of the
  feed-point file. It was not pursued.
- The merge reads the forms of special wiring in these layouts (paths and
  vias). A rectangle, a polygon, a via array or a via that isn't symmetric
  in a mirrored engine stops it.
