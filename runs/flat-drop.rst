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

The script reads no Liberty. It puts the values of ``setRC.tcl`` (kohm per
um and kohm per cut) and of the rules straight into the technology, as ohm
per square at each metal's width and ohm per cut, by its own reading of
``set_layer_rc``. It used to read one Liberty for the units of
``set_layer_rc``, but OpenROAD's solver then adds each Liberty cell's own
power to the power that the check sets (section "Second solver"). Without
units the metals came out far too low (M1 at 1.27e-9 ohm per square, as
the run without units read it when it was repeated, and the whole block at
about 0.16%; an earlier version of this record gave 1.27e-6), so the check still fails if any metal lies
outside 0.05 to 5 ohm per square.

The check reports, for each rail, the worst drop over all cells, over the
engines' cells and over the top's own cells, each with the instance and its
place. It holds each rail to 2% of 0.7 V and the top's own cells to 1.5%. It
also fails where a voltage is missing for a cell, where a row of the voltage
file names no merged cell, or where the voltage file's worst differs from
the solver's report. After each rail it writes the network that was solved
(``write_pg_spice``) and fails unless every feed point holds a source node,
no source lies off the feed points, and each cell draws its power over the
supply (to 0.1%, the deck's four digits) and nothing else. The solver's
report of the total power is not enough for that: it gave the set 0.390 W
while the solve drew 7.6 times the current.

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
points, ``solve.log``, each rail's voltage file and its network as a SPICE
deck, ``VDD.sp`` and ``VSS.sp``, about 100 MB each) stay in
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
- OpenROAD's solver was run on the merged block as a second solver; see
  "Second solver" below. Its 45.6% of the first trial came from a Liberty
  that the script read, not from the feed points. The two agree since the
  script reads none, apart from the macros' model.
- The merge reads the forms of special wiring in these layouts (paths and
  vias). A rectangle, a polygon, a via array or a via that isn't symmetric
  in a mirrored engine stops it.

Second solver
-------------

The same ``checks/flat_drop.tcl`` was run in OpenROAD's solver on the
merged block of the final layouts of run ``area-recovery``, beside the
layout tool's solver, each in its own work folder, on four threads pinned to
four cores:

.. code-block:: text

   taskset -c 0-3 make flat-drop CHECK_THREADS=4 CHECKS=build/h_drop/checks DROP_WORK=build/h_drop/fixed
   taskset -c 0-3 make flat-drop CHECK_THREADS=4 CHECKS=build/h_drop/checks_or DROP_WORK=build/h_drop/fixed_or \
       CHECK_TIMER="openroad -no_init -no_splash -threads 4 -exit"
   python3 checks/drop_solvers.py build/h_drop/fixed/flat-drop build/h_drop/fixed_or/flat-drop \
       --names layout-tool OpenROAD --results build/h_drop/checks

``checks/drop_solvers.py`` reads both runs' networks (the SPICE decks that
the check now writes) and voltage files and gives, for each rail, the
source nodes and the feed points that hold them, the current drawn against
the powers set, the resistors of each layer and each via level and the
worst cell, overall and among the standard cells. It fails unless both
solves draw the set current in every cell and the worst drops agree, to
0.1% of the supply among the standard cells and to 0.2% over all cells.

Before the fix
~~~~~~~~~~~~~~

With the script as it was, which read one Liberty
(``asap7sc7p5t_INVBUF_RVT``) for the units of ``set_layer_rc``:

.. list-table::
   :header-rows: 1

   * - Figure, VDD and VSS
     - The layout tool's solver
     - OpenROAD's solver
   * - Worst drop
     - 1.460% (10.22 mV) and 1.389% (9.72 mV)
     - 26.629% (186.40 mV) and 31.163% (218.14 mV)
   * - Where
     - ``u_engine2/u_memory.u_bank3.shape_128x64.u_macro0`` (339.616,
       13.536) and ``u_engine0/u_memory.u_bank0.shape_128x64.u_macro0``
       (9.440, 88.704)
     - ``hold15107`` (139.455, 101.250), in the channel between the south
       and north engines, and ``u_engine0/PHY_EDGE_ROW_339_2_Left_315``
       (18.900, 94.500)
   * - Median cell
     - 2.34 mV and 2.33 mV
     - 33.5 mV and 32.5 mV
   * - Source nodes, feed points holding one
     - 848 and 816, 240 of 240 each
     - 896 and 1056, 240 of 240 each
   * - Current drawn (set: 0.557595 A)
     - 0.557595 A and 0.557599 A
     - 4.225717 A on each rail
   * - Total power in the solver's report
     - 0.390 W
     - 0.390 W
   * - Ohm per square M1 to M9, ohm per cut V1 to V8
     - 1.268, 0.832, 0.654, 0.487, 0.463, 0.380, 0.401, 0.338, 0.356;
       17.2, 17.2, 17.2, 11.8, 11.8, 8.2, 8.2, 6.3
     - the same to seven digits
   * - Time of both solves
     - 2.4 s
     - 186 s

The same run on the release 1.0 snapshot (estimate rule, as in
"Baseline on release 1.0") read 45.603% on VDD at ``hold5046`` (199.935,
75.330) and 46.809% on VSS at ``hold5448`` (199.881, 100.440) in OpenROAD's
solver, the 45.6% of the first trial.

The feed points are read alike: both solvers put their sources on M9
nodes inside every one of the 240 squares of each rail and none outside;
they differ only in how many nodes a strap has under a square. The
resistances are the same in both. Both networks are connected in one piece
with every part fed, and a direct sparse solve of each network as written
(outside both tools) gave each tool's own worst again, 10.22 mV and
186.40 mV on VDD. So each solver solves its own network right, and the
difference lies in what was put into it.

It is the current. OpenROAD's solver drew 4.2257 A on each rail where
0.5576 A (390.3 mW at 0.7 V) was set. The excess lies in exactly the
64,680 cells whose masters are in the one Liberty read, 16 of them
(``BUFx2`` to ``BUFx12f``, ``INVx1`` to ``INVx8``, all RVT): each draws its
set power plus the Liberty's own power at OpenROAD's default activity, for
example 14.5 uA instead of 0.1 nA for an ``INVx1`` and 71 uA for a
``BUFx2``. No other cell is off. The solver's report still gives the set
0.390 W, so the check's comparison with the report didn't see it. The hold
buffers (``BUFx2``) that crowd the channel between the engines make the
worst nodes there, in the middle of the die. With each cell's current set
back to its table power over 0.7 V in OpenROAD's own network, the direct
solve read 10.71 mV at ``u_engine2/u_memory.u_bank3.shape_128x64.u_macro0``,
the layout tool's worst cell.

A tiny block shows the rule by hand: one M1 rail 20 um long and 0.018 um
wide (1.2675 ohm per square, so 70.42 ohm per um), fed on M1 over x = 0 to
1 um, with one cell whose VDD pin sits at x = 19 um and draws 1 uW, which is
1.4286 uA over 18 um of rail, or 1.811 mV:

.. list-table::
   :header-rows: 1

   * - Cell and setting
     - The layout tool's solver
     - OpenROAD's solver
   * - ``INVx1``, Liberty read, 1 uW set
     - 1.429 uA, 1.81 mV
     - 15.93 uA (1.429 uA set plus 14.50 uA of the Liberty), 20.2 mV
   * - ``INVx1``, Liberty read, nothing set
     - 0.015 uA (leakage), 0.02 mV
     - 14.50 uA, 18.4 mV
   * - ``NAND2xp5`` (not in the Liberty read), 1 uW set
     - 1.429 uA, 1.81 mV
     - 1.429 uA, 1.81 mV
   * - ``INVx1``, no Liberty, values put in the technology, 1 uW set
     - 1.429 uA, 1.81 mV
     - 1.429 uA, 1.81 mV

The layout tool's solver takes a set power in place of the Liberty's, and
OpenROAD's adds it to the Liberty's. The check relied on the first. Its
figures were right, and OpenROAD's were wrong because of the check's own
script.

The fix
~~~~~~~

``checks/flat_drop.tcl`` reads no Liberty now. It reads ``setRC.tcl`` in a
safe interpreter in which ``set_layer_rc`` puts the value into the
technology as ohm per square (kohm per um times 1000 times the metal's
width) or ohm per cut, and ``set_wire_rc`` does nothing; M8 and M9 take the
rules' values the same way. The values came out as before in both solvers.
OpenROAD's ``set_layer_rc`` stops without a Liberty (command units
uninitialized, even after ``set_cmd_units``), and the layout tool's takes
the metals far too low, so ``set_layer_rc`` can't be kept without one. The
script also writes each rail's network, and ``checks/flat_drop.py`` holds
it to the feed points and to each cell's power (see "Method").

After the fix, with the commands above:

.. list-table::
   :header-rows: 1

   * - Figure, VDD and VSS
     - The layout tool's solver
     - OpenROAD's solver
   * - Worst drop
     - 1.460% (10.22 mV) and 1.389% (9.72 mV)
     - 1.530% (10.71 mV) and 1.523% (10.66 mV)
   * - Where
     - ``u_engine2/u_memory.u_bank3.shape_128x64.u_macro0`` (339.616,
       13.536) and ``u_engine0/u_memory.u_bank0.shape_128x64.u_macro0``
       (9.440, 88.704)
     - the same cells
   * - Worst standard cell
     - 0.982% (6.88 mV) at ``u_engine2/clock_sram_0`` and 1.079% (7.55 mV)
       at ``clkbuf_0_clk``
     - 0.990% (6.93 mV) at ``u_engine2/u_decimate.line[3][4][1]$_DFF_P_``
       and 1.057% (7.40 mV) at ``clkbuf_0_clk``
   * - Worst of the top's own cells
     - 0.930% and 1.079%
     - 0.910% and 1.057%
   * - Source nodes
     - 848 and 816 on 240 of 240 feed points
     - 896 and 1056 on 240 of 240
   * - Current drawn
     - 0.557595 A and 0.557599 A
     - 0.557586 A on each rail
   * - Time of both solves
     - 2.7 s
     - 221 s, peak 2.9 GB

The layout tool's voltage files are byte for byte those of the run before
the fix, so ``make flat-drop`` keeps its figures (1.460% and 1.389%, pass),
and on the release 1.0 snapshot it still reads 1.139% and 0.978%.
``make flat-drop-fails`` still fails as it must, at 5.429% and 5.249%, with
676 and 571 source nodes on the 196 and 163 feed points left. The
layout tool's solver now warns that the technology gives the Pad layer and
its cut V9 no resistance. The grid has no shapes on either, and the
voltage files show that nothing changed.

The standard cells agree: OpenROAD's solver reads them 0.17 mV higher on
VDD and 0.11 mV on VSS on average, and 98% of them within -0.33 to
+0.78 mV. The 54 memories differ more, -0.76 to +2.04 mV, 1.0 mV and
1.15 mV higher on average. That is the macros' model, the one part where
the two networks are built differently. The layout tool's solver keeps a
memory's M4 pin straps as wires and spreads its current over about 1,900
nodes along them, and it gives the macro the voltage of its worst node.
OpenROAD's solver gives the memory one node, tied by 1 mohm to each of
about 35 points where the grid meets its pins. Both solvers also place the
nodes of M1, M2 and M4 differently (for example 145,157 M4 pieces of 1.16
ohm against 7,416 of 17.8 ohm on VDD), which moves single standard cells
by -0.84 to +1.16 mV. Tying each memory's pin nodes to one node in the layout
tool's network, in a direct solve outside both tools, lowered its worst
memory to 8.43 mV on VDD and 8.61 mV on VSS. So the tie isn't what makes
OpenROAD's solver higher; it is where the current enters the pins. The
memory's real grid under its pins isn't in the abstract, so neither model
can be shown right there. OpenROAD's is the higher by 0.07% and 0.13% of
the supply at the worst cell, both within the 2% limit. The sign-off's
solve reads the memories of the engine alone higher than the layout tool's
solver (above); OpenROAD's wasn't run on the engine alone.

``checks/drop_solvers.py`` passes on the two runs after the fix (standard
cells +0.007% and -0.023% of the supply apart, all cells +0.069% and
+0.134%). It was run once on a bad input: the layout tool's run against
OpenROAD's run of the script with the Liberty read again. There it failed by
its figures, 4.225717 A drawn with 64,680 cells off the table and the worst
standard cells 25.6% and 30.1% of the supply apart on VDD and VSS. Given a
run without networks it says ``cannot decide``. The check itself, given the
same script with the Liberty read, now stops at
``VDD: the solve draws 4.225717 A, not the 0.557595 A set; 64680 cells
differ`` instead of reporting 26.6%.

Not run: OpenROAD's solver on the release 1.0 snapshot after the fix, on
the failing twin, and on the engine alone against the sign-off's solve.
