Crosstalk closure of the part
=============================

Release 1.7 lays the part out again as ``pyr_engine_si`` and
``pyr_top_si``, with the router's aim and its coupling terms on in every
stage that times or repairs, and a repair on the detailed routes whose
extraction lists couplings by net pair (``flow/si.mk``,
``flow/pyr_engine_si/``, ``flow/pyr_top_si/``). The RTL, constraints,
floorplans, pins, grid and bumps are the part's. Figures are from run
``si`` of ``runs/table.rst``, attempt 3: the flow's own stage reports, the
coupled estimate of ``make xtalk-pyr_engine_si-*`` and
``make xtalk-pyr_top_si-*`` (``build/xtalk/LEVEL/MODE/summary.tsv``), the
merged block of ``make si-merged`` and the sign-offs
(``runs/signoff.csv``, ``runs/signoff-excerpts/``). The coupled estimate
is the router's and no sign-off.

Calibration
-----------

Release 1.5's layouts were held to their digests (4 of 4) and each stage
database was timed plain and coupled as the final estimate times it
(``make xtalk-calibrate``, ``build/xtalk/calibrate/table.txt``): placement
with ideal clocks and placement estimates, the tree stage with propagated
clocks and placement estimates, and the route stage after its repair with
global-route estimates from the guides that ``routed.odb`` keeps. The
table gives the stage's coupled slack minus the final coupled slack on the
same layout, in ps.

.. list-table::
   :header-rows: 1

   * - Check, level
     - Placed
     - Clock tree
     - Global route
     - Final coupled
   * - Setup SS func, engine
     - -69.8
     - -25.8
     - -78.1
     - -21.5
   * - Setup SS func, top
     - +9.4
     - -71.4
     - -48.9
     - -111.9
   * - Hold SS func, engine
     - +21.2
     - -2.6
     - +9.3
     - -6.6
   * - Hold SS func, top
     - +18.9
     - +3.8
     - +0.9
     - -3.7
   * - Hold FF func, engine
     - -1.0
     - +4.5
     - +3.7
     - -7.2
   * - Hold FF func, top
     - +6.4
     - -4.1
     - -0.7
     - -6.6

From the tree stage on, coupled hold predicted the final figure within
4.5 ps (within 9.3 ps at global route in the engine). No stage before
routing predicted coupled setup at SS within the 25 ps margin: the tree
and global-route stages were pessimistic by 26 to 78 ps, and placement's
+9.4 ps at the top shared one of the final's ten worst endpoints, so it
was chance. None of the 11 nets on the final top's worst path (through
``_05081_``) was on any stage's ten worst setup paths. Setup was
therefore judged on the repair on detailed routes, and hold from the tree
stage on.

Attempts
--------

Each attempt was laid out through scan, tree, routing, the routed repair,
fill and GDS, the engine first, its hand-off views written, and the top on
those views. Figures in ps at SS in func, coupled unless named plain
(the plain setting of the same estimate run).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Engine setup / hold SS / hold FF
     - Top setup / hold SS / hold FF
     - Merged setup / hold SS / hold FF
     - Plain setup SS, engine / top
   * - 1
     - aim on in every stage, routed repair at 25 ps
     - +27.9 / +21.1 / +8.1
     - +62.2 / +36.1 / +10.8
     - -6.0 / +19.6 / +1.2
     - +55.6 / +97.3
   * - 2
     - engine's routed repair at 50 ps
     - +43.6 / +21.1 / +8.1
     - +67.6 / +24.1 / +6.5
     - +4.2 / +16.1 / -3.5
     - +66.7 / +107.6
   * - 3
     - scan inputs 25 ps earlier in the engine's routed repair
     - +17.0 / +21.1 / +8.1
     - +6.0 / +33.1 / +9.8
     - +1.4 / +19.6 / +7.9
     - +66.5 / +51.1
   * - 4 (not kept)
     - the same constraints in the engine's repair on global routes
     - +34.9 / +27.2 / +8.2
     - +28.8 / +32.2 / +7.5
     - -16.1 / +26.6 / +7.6
     - +67.3 / +74.7

Attempt 1. Every level met the coupled estimate alone, where release 1.5
reads -21.5 ps (engine) and -111.9 ps (top). The merged block failed
setup at ``u_engine2/u_decimate.h2_inner[1][16]``, a carry chain of 17
full adders: +60.5 ps plain, +32.7 ps coupled in the engine alone and
-6.0 ps coupled in the merged block, a loss of 38.7 ps. The couplings of
the path's nets were the same in both extractions (``report_net_couplings``
on ``_06973_`` and the chain's nets), and two stages took the loss: the
launching flop's ``QN`` (+11.6 ps from coupling alone, +30.9 ps merged)
and the net into ``D`` (+4.8 and +23.0 ps). The neighbours' timing
windows, which the top's paths set in the merged block, are what differs.
The engine's routed repair therefore keeps 50 ps of coupled setup.

Attempt 2. The merged block met setup (+9.3 ps with attempt 1's top,
+4.2 ps with its own) but failed hold at FF by 3.5 ps at
``u_engine2/u_memory.u_bank3.a_read_data[5]``'s ``SI``, the head of a scan
chain behind the top's ``scan_in[22]``: +27.4 ps plain, +14.0 ps coupled
in the engine alone, -3.5 ps merged. Only chain heads behind the top's
scan inputs lost hold (10 to 18 ps, in ``u_engine0`` and ``u_engine2``);
every other register lost none. The engine's routed repair therefore reads
``constraints/pyr_engine/repair_si.sdc``, whose scan inputs arrive 25 ps
before their delivered minimum (17.8 ps of loss and the 7 ps margin).

Attempt 3 met every coupled target. The routed repair padded the chain
heads with 13 buffers, after which the scan inputs' own setup paths
(60% of the period outside) set the engine's coupled setup at +17.0 ps;
its second and third rounds were undone, so the 50 ps aim was not reached
on the inner paths. The merged block's worst setup is
``u_engine0/u_decimate.v1_outer[1][20]`` at +1.4 ps, and the top's worst
coupled setup is the ``m_axi_wready`` input into the write slice's clock
gate enable at +6.0 ps.

Attempt 4 applied the repair constraints in the route stage's repair on
global routes too, so that the chain heads were padded before the routed
repair. The engine alone improved to +34.9 ps, but the merged block failed
setup by 16.1 ps at ``u_engine2/u_expand.e1_sum[0][18]`` and 40 other
arithmetic endpoints, so the loss from the engine alone to the merged
block varies with the layout from about 38 to 51 ps, beyond the 50 ps
margin. Attempt 3 was kept, and its thin merged margin is listed.

Merged block
------------

``make si-merged`` places each engine's cells and wiring into the top by
its origin and orientation (``checks/merge_block.py``): 170,469 cells
(28,893 of the top, 35,394 in each engine, taps included, fill left out)
and 163,847 nets, 1,140 engine port nets joined to the top's. It is
extracted once with pairs and timed under the top's constraints.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup plain / coupled
     - Hold plain / coupled
   * - func SS
     - +66.5 / +1.4
     - +26.1 / +19.6
   * - func FF
     - +244.5 / +213.0
     - +8.9 / +7.9
   * - shift SS
     - +7499.0 / +7312.4
     - +26.1 / +19.6
   * - shift FF
     - +7717.2 / +7633.9
     - +8.9 / +7.9

The clock reaches 42,567 sinks of ``clk``, the 54 macro clock pins among
them, with an insertion of 513.6 ps and a skew of 59.2 ps at SS (301.8 and
43.4 ps at FF), plain and coupled alike. The router's coupled setting
moved no clock arrival, so the arrival files are the same and the
comparison shows nothing of crosstalk on the clock.

ECO on the top's routes
-----------------------

The first whole sign-off of attempt 3's top failed ``electrical`` on two
pins: ``rebuffer6/A`` at 320.9 ps and ``rebuffer226/A`` at 320.4 ps of
slew at SS, against 320 ps. Both sit in the scan-enable tree behind
``rebuffer5``, an ``INVx1`` that a repair under the aim had put on the
tree's leaf net. ``scan_en`` is held by case analysis in both modes, so
the router timed the net as constant (55 ps of slew) and no repair saw
it; the sign-off judges the slew of every net. Setting
``set_max_transition`` in a repair's constraints, or a slew margin of
10%, changed nothing for the same reason. The top therefore has an ECO
stage on its repaired routes (``flow/common/routed_eco.tcl``, make target
``route-eco-top``) that lifts the scan enable's case analysis, extracts
every net with pairs, and repairs slews and loads 10% inside their
limits. It found six pins over 320 ps (worst 341.9 ps at
``rebuffer6/A``), resized one cell and added one buffer, and left the
coupled and plain timing as they were (+6.0 ps coupled, +34.6 ps plain
at SS in the stage reports). The routed repair's own report read
-10.5 ps of coupled setup on the parasitics of its last round; the ECO
stage, which extracts every net again, and ``make xtalk`` read +6.0 ps.

Noise screen
------------

``make noise-screen-LEVEL`` screens every net with every aggressor
aligned against its receivers' immunity at the glitch's width (the
specification's section "Noise screen"). On the part's final layouts it
fails, as the plan expects of the top whose cures were taken off: 33
engine nets and 14 top nets over the bar (65 and 54 before the
receivers behind them were swept). On attempt 3 it leaves 20 engine
nets and 12 top nets over (after the top's ECO), of 34,692 and 25,997.

.. list-table::
   :header-rows: 1

   * - Level
     - Nets over the DC margin
     - Over the bar
     - Worst
     - Proposed cures
   * - ``pyr_engine_si``
     - 2,141
     - 20 (8 clock-gate outputs)
     - ``_12599_`` (``FAx1`` SN), 381.8 mV over 179 ps against 337 mV
     - 13 stronger drivers, 7 cure buffers
   * - ``pyr_top_si``
     - 2,139
     - 12, then 2, then 0
     - ``_08607_``, 366 mV over 131 ps against 325 mV
     - 13 stronger drivers, 1 cure buffer, laid by the ECO

``make noise-cures-LEVEL`` proposes each cure from the screen and the
coupled slack through the net (``build/noise/cures/LEVEL.tsv``). The
top's ECO on its repaired routes lays its table
(``flow/pyr_top_si/noise_cures.tsv``): the 12 cures of attempt 3's
screen (11 stronger drivers, 1 ``BUFx3`` cure buffer before an AO32x1
behind a full adder), after which 2 nets into the engines' pins read
328.1 and 325.0 mV against 325 mV, and 2 more stronger drivers for them
(``make si-top-cures`` adds them). With the 14 cures the top's screen
passes, 0 of 25,998 nets over (least headroom ``_12438_``, 359 mV
against 359 mV), and the coupled figures are as before (top +6.0 ps of
setup, +9.8 ps of hold at FF; merged +1.4 and +7.9 ps). The engine's
cures would change its views, on which the top is laid out again, so
the top's table, whose nets the new top renames, would have to be made
again; they stay proposed, and the engine's screen open
(``signoff/pending``).
The stronger drivers of the engine's clock gates (``ICGx1`` to
``ICGx2``) would bring their banks' clocks 16 to 24 ps earlier, which
has not been timed.

Clock and drop
--------------

Flat through the hierarchy (``make flat-clock``) the clock reaches its
42,621 sinks with 513.5 ps of insertion and 61.7 ps of skew at SS, the
part's being 529.9 and 68.9 ps. The merged block reads the same plain
and coupled. The engine-node drop of the top's sign-off reads 2.4491% on
VDD and 2.2826% on VSS, as the part's does, and stays a ``tool:`` row;
the flat drop run stands in (``make si-own-checks``).

Power
-----

Power by kind at typical from the sign-offs' per-instance files (``make
si-power``), in mW, against the part:

.. list-table::
   :header-rows: 1

   * - Kind
     - Engine, new / part
     - Top, new / part
   * - clock-tree buffers and inverters
     - 2.181 / 2.156
     - 1.581 / 1.676
   * - registers behind a gate
     - 3.732 / 3.716
     - 1.148 / 1.131
   * - registers on an ungated leaf
     - 2.870 / 2.847
     - 2.102 / 2.090
   * - hold buffers
     - 0.415 / 0.306
     - 0.847 / 0.571
   * - other buffers
     - 0.529 / 0.579
     - 1.290 / 1.620
   * - logic
     - 1.275 / 1.188
     - 1.688 / 1.391
   * - cells alone
     - 11.059 / 10.849
     - 8.712 / 8.535
   * - level
     - 53.102 / 52.893
     - 258.574 / 257.559

Closing crosstalk cost the engine 0.21 mW of cells, mostly hold buffers
and logic, and the top 0.18 mW: 0.28 mW more hold buffers and 0.30 mW
more logic, less 0.33 mW of other buffers and 0.10 mW of tree; its 14
noise cures and the scan-enable repair added 0.002 mW. The top's cells
meet the aim of 8.84 mW; the engine's miss 10.07 mW, as the part's do.

Repeatability
-------------

A fresh clone of ``416a05a`` with ``build/`` empty laid both levels out
again with ``make si-top`` in 302 s (four threads a stage), from the
part's sources through synthesis, the engine, its hand-off and the top.
Every final DEF and netlist came out identical by SHA-256 (engine DEF
``345724b0``, top DEF ``9da7450c``) and both GDS files by content
(``532c5b16`` and ``97e7d7fc``, ``flow/release/layout_digest.py``). No
``make signoff`` has run with the new levels yet.

The stage scripts that release 1.7 changed (the constraints' reader, the
finish stage, the view sessions and the finish targets) act only when a
level names the aim's hooks or another database to finish from. A fresh
clone of ``416a05a`` with ``build/`` empty rebuilt the part with ``make
lp-top`` and held all four of its final layouts to release 1.5's recorded
digests (``flow/release/check_identity.py``, 4 of 4).
