Engine nodes in the top's drop solve
====================================

The top instantiates four hardened ``pyr_engine`` blocks, each 110.43 x
113.67 um, whose supply pins are M5 straps. The top's grid runs straps on
M5 to M9 and meets the engines' pins from M6 through a macro grid that
connects M5 to M6 only. The sign-off's static drop check of the top reads
5.85% on VDD and 6.50% on VSS on the sixth layout, worst at an engine's
node, and the pending list holds that item as a ``tool:`` row. This record
gives the evidence for that row and describes the summed drop check
(``make ir-sum``), which now judges the part of the drop that the sign-off
can't.

All figures below come from one of two runs:

- the whole sign-off of the sixth top layout, with the engine's last whole
  sign-off beside it (the "whole run")
- the ``--only power,ir`` run of the same layout with the new feed points,
  in ``build/verify/top_ir_feeds`` (the "feed-point run")

The whole run read the same final DEF as the snapshot of the sixth layout
(the SHA-256 of ``pyr_top.def`` in the report's inputs is the snapshot's),
and the same engine abstract.

Engine supply pins
------------------

The engine's abstract gives each rail 26 pin shapes, all on M5, none on
another layer:

.. list-table::
   :header-rows: 1

   * - Rail
     - Layer
     - Straps
     - Width, um
     - Pitch, um
     - x of the strap centres, um
     - y extent, um
   * - VDD
     - M5
     - 26
     - 0.12
     - 4.32
     - 1.032 to 109.032
     - 0.531 to 113.139 or 113.153
   * - VSS
     - M5
     - 26
     - 0.12
     - 4.32
     - 0.84 to 108.84
     - 0.517 or 0.531 to 113.139

Each strap runs the full height of the block. The abstract obstructs M1 to
M5 over the whole outline, and nothing above M5.

Cuts from the top's grid
------------------------

The vias from M5 to M6 of the top's grid were counted twice. The first count
read the special nets of the sixth layout's final DEF and placed every pin
strap of the abstract by its instance's origin and orientation. The second
read the final database with odb commands and took every via of each supply
net with V5 cuts inside each engine's outline. Both counts were made with
short scripts in the work folder, which are not part of the project, and
both give the same figures:

.. list-table::
   :header-rows: 1

   * - Engine
     - Origin and orientation
     - VDD vias (cuts)
     - VSS vias (cuts)
     - Straps reached
   * - ``u_engine0``
     - (0.54, 8.64), N
     - 546 (1092)
     - 546 (1092)
     - 26 of 26 on each rail
   * - ``u_engine1``
     - (0.54, 131.49), FS
     - 546 (1092)
     - 546 (1092)
     - 26 of 26 on each rail
   * - ``u_engine2``
     - (283.5, 8.64), FN
     - 546 (1092)
     - 546 (1092)
     - 26 of 26 on each rail
   * - ``u_engine3``
     - (283.5, 131.49), S
     - 546 (1092)
     - 546 (1092)
     - 26 of 26 on each rail

Every via is ``via5_6_120_288_1_2_58_322``, a row of two V5 cuts, and each
strap gets 21 of them, one under each M6 strap of its rail that crosses the
engine. No via of one rail lands on a pin of the other.

The engine in the solver's files
--------------------------------

The voltage file gives each engine exactly one node per rail, on M1, at the
mean of its pin straps' centres. For ``u_engine1`` of the whole run:

.. code-block:: text

   ir/VDD.voltage.csv:  u_engine1,VDD,M1,55.5720,188.3210,0.659041
   ir/VSS.voltage.csv:  u_engine1,VSS,M1,55.3800,188.3280,0.045522

Every row of both voltage files (1,102,368 each) is a terminal of an
instance on M1. They hold no node of the grid.

The current file lists each segment and via of the grid with its current.
Inside an engine's outline it holds nodes on M5 to M9 only, no M1 node and
no segment that reaches the engine's node. The engine's current comes down
the 546 vias of each rail, 119.0 to 119.5 mA per engine, and leaves the
grid at 26 nodes on M5, one at the middle of each pin strap, where no via
stands. For the first straps of ``u_engine1`` on VSS, whose middles lie at
y = 188.325 um:

.. code-block:: text

   ir/VSS.current.csv
   M5,1.3800,184.6530,M5,1.3800,188.3250,1.517e-03
   M5,1.3800,188.3250,M5,1.3800,190.0530,2.721e-03
   M5,5.7000,184.6530,M5,5.7000,188.3250,1.268e-03
   M5,5.7000,188.3250,M5,5.7000,190.0530,1.897e-03
   M5,10.0200,184.6530,M5,10.0200,188.3250,1.357e-03
   M5,10.0200,188.3250,M5,10.0200,190.0530,2.125e-03

The 26 middle nodes of every engine and rail take 118.75 mA together, which
is the 83.13 mW of the engine's own run at 0.7 V. Their shares are not
equal. Over all engines and both rails they range from 2.17 to 10.28 mA
against 4.57 mA for an even split, and on ``u_engine1`` VSS from 3.17 to
7.09 mA. The split therefore follows the grid, so the middle nodes are
joined to one node of the solve by elements that the current file does not
list. The voltage that the solve reports for the engine is that node's.
Neither file gives the voltage of the M5 straps or of the M6 grid above
them.

Decision
--------

The top's grid reaches every pin strap of every engine on both rails with
1092 cuts, so the drop at the engine nodes is not a design fault in the
grid. The ``tool:`` row for the top's ir check stands. Note that its
wording ("one node on M1 at its centre") matches the voltage file, while the
current file shows the current drawn at the middle of each of the 26 pin
straps and joined to that node. No own drop solve was run for this record.

Summed drop check
-----------------

``checks/ir_sum.py`` judges, for each rail, the engine's own drop plus the
worst drop of the top's own cells, against 2% of the supply, and the top's
own cells alone against the top's share of 1.5%. You run it on the last
whole sign-offs with ``make ir-sum``, and on another run of the top by
giving its folder, for example ``make ir-sum
IR_SUM_TOP=build/verify/top_ir_feeds``. It reads:

.. list-table::
   :header-rows: 1

   * - Input
     - What is taken
   * - The engine's ``report.json``
     - The drop per rail (items ``drop/VDD`` and ``drop/VSS``), the
       supply from ``ir_drop_mv`` over ``ir_drop_pct``, and ``power_mw``
   * - The top's ``report.json``
     - The drop per rail, the supply in the same way, and the power that the
       power check gives each engine
   * - ``ir/NET.log`` of the top's run
     - The level of each net in the solve (0.7 V for VDD, 0 V for VSS)
   * - ``ir/NET.voltage.csv`` of the top's run
     - Every node's voltage, split into the engines' nodes and the rest
   * - ``power/instances.tsv`` of the top's run
     - Which instances are engines, and which are physical cells

The check leaves out the engines' nodes, because the solve gives each
engine one node on M1 and not its M5 pins, while the engine's own run
already covers the drop below its pins. It keeps every other instance of
the top, the shared macros and the physical cells included, and names a
logic cell as the worst where one shares the worst voltage.

It can't judge the top's grid over the engines' pins, because no voltage
file gives a node of the grid. That drop is the one that adds to the
engine's own in series, and it is unchecked. The sum of the engine's worst
and the top's worst cell is therefore no bound on the drop at an engine
cell.

It fails, rather than passes, where a file, a rail, a figure or a note is
missing, where a row of the voltage file can't be parsed or is not a
terminal of an instance in the power check's table, where an engine has no node or more than
one, where the supplies of the two reports or the solve disagree, where the
top's solve gives an engine another power than the engine's own run, and
where the worst drop of the voltage file is not the report's, which means
the folder is not that report's run. Each of these was tried once on a
spoilt copy of the inputs and gave ``cannot decide``.

``make ir-sum-fails`` writes an engine report and a small top run whose own
cells drop 1.6% on VDD beside an engine at 0.6%, and passes only because
the check misses by those figures:

.. code-block:: text

   ir-sum-fails: VDD drop of the top's own cells: 1.600% (limit 1.5%) FAIL
   ir-sum-fails: VDD drop of engine and top: 2.200% (0.600 + 1.600) (limit 2%) FAIL
   ir-sum-fails: the broken input failed as it must

Results
-------

On the whole run:

.. code-block:: text

   ir-sum: VDD leaves out the 4 pyr_engine nodes, up to 5.851% at u_engine1 on M1 at (55.572, 188.321): ...
   ir-sum: VDD keeps the top's other 1102364 nodes, shared macros and physical cells included; worst 0.803% at clkbuf_leaf_4_clk on M1 at (199.314, 80.190)
   ir-sum: VSS keeps the top's other 1102364 nodes, shared macros and physical cells included; worst 1.605% at clkbuf_0_clk on M1 at (1.242, 3.780)
   ir-sum: VSS drop of the top's own cells: 1.605% (limit 1.5%) FAIL
   ir-sum: VSS drop of engine and top: 1.980% (0.375 + 1.605) (limit 2%) PASS
   ir-sum FAIL: ...; missed: VSS drop of the top's own cells 1.605%, limit 1.5%

On the feed-point run:

.. code-block:: text

   ir-sum: VDD keeps the top's other 1102364 nodes, shared macros and physical cells included; worst 0.991% at FILLER_702_5214 on M1 at (282.150, 190.350)
   ir-sum: VSS keeps the top's other 1102364 nodes, shared macros and physical cells included; worst 0.994% at load_slew7196 on M1 at (113.454, 190.080)
   ir-sum PASS: 2 rails, the engine's own drop and the top's own cells; ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole run
     - Feed-point run
   * - Sign-off's drop, VDD and VSS, at an engine node
     - 5.851% and 6.503% (``u_engine1``)
     - 6.141% and 5.832% (``u_engine3``)
   * - Earlier check, engine plus the sign-off's drop, VDD and VSS
     - 6.197% and 6.878%, fail
     - 6.487% and 6.207%, fail
   * - Engine's own drop, VDD and VSS
     - 0.346% and 0.375%
     - 0.346% and 0.375%
   * - Top's own cells, VDD
     - 0.803%
     - 0.991%
   * - Top's own cells, VSS
     - 1.605%, over 1.5%
     - 0.994%
   * - Engine plus top, VDD and VSS
     - 1.149% and 1.980%
     - 1.337% and 1.369%
   * - Verdict
     - fail, VSS share of the top
     - pass

The earlier check's figures come from the previous version of the check,
run on the same two reports. On the feed-point run the worst cells of the
top lie beside the northern engines, about 2 um above the middle of their
height, 1.35 um west of ``u_engine3`` on VDD and 2.5 um east of
``u_engine1`` on VSS. The grid over the engines' pins may drop more than
these cells, and no figure for it exists.

Left unchecked
--------------

- The drop of the top's grid over the engines' pins, as above.
- The feed-point run names another engine GDS among its inputs than the
  engine's last whole sign-off. Its engine abstract and the engine power it
  used are the same, and no run with the matching GDS was made.
- The currents of the current file were read, and no voltage was derived
  from them, because the file gives no resistances.

On run ``area-recovery`` the engine has 30 pin straps a rail, and the top's
M6 straps, now at a pitch of 2.7 um, land on them with 1,080 vias a rail,
as the transform check of ``make flat-drop`` counts. The engine nodes read
3.83% on VDD and 3.57% on VSS there, and the flat drop run (record "Flat
static drop") stands in for this item.
