The low-power 1.06 GHz part
===========================

Release 1.5 lays the 1.06 GHz block out afresh for lower power (levels
``pyr_engine_lp`` and ``pyr_top_lp``), beside releases 1.3 and 1.4, with
release 1.3's function, ports, outline, macro places, pins, grid and bumps
and with its spare cells placed in the floorplan stage. Its RTL is release
1.3's with the macro clock gates of ``eco/lp_rtl.patch``. ``make
lp-engine`` and ``make lp-top`` (``flow/lp.mk``) run release 1.3's make
rules on the part's folders, settings and sources. Figures are from run
``lp`` of ``runs/table.rst``: the flow's own reports at the slow (SS) and
fast (FF) corners, ``make flat-timing``, ``make flat-clock`` and ``make
flat-drop`` on the part's final levels (``make lp-own-checks``), the power
split of ``make lp-power``, and the sign-off of both levels
(``runs/signoff.csv``, ``runs/signoff-excerpts/pyr_engine_lp.txt`` and
``pyr_top_lp.txt``). Trial layouts that were not kept are named in each
section with the figure that decided them.

Release 1.3, measured
---------------------

Release 1.3's engine and top were measured by the sign-off's power check
alone (``signoff run signoff/pyr_engine_eco.toml --only power`` and
``signoff run signoff/pyr_top_metal.toml --only levels,power``, each into
a folder of its own). The top needs the check of its levels as well, since
without it each engine counts with no power (58.17 mW for the block). Both
gave the released figures, 83.04 mW and 390.33 mW. The per-instance files
were split by ``flow/common/power_split.py``, which traces each register's
clock pin in the final netlist back to a clock gate or to the port, and
keeps each macro's Liberty power apart from the estimate that the sign-off
adds to it. Figures are mW at the typical corner on the sign-off's
workload.

.. list-table::
   :header-rows: 1

   * - Kind
     - Engine, count
     - Engine, mW
     - Top, count
     - Top, mW
   * - Macros, their Liberty power
     - 12
     - 35.850 (34.252 internal at the clock pin, 1.547 leakage)
     - 6
     - 18.339
   * - Macros, the sign-off's estimate
     - 12
     - 36.000
     - 6
     - 30.000
   * - Engines, each at its own run's power
     -
     -
     - 4
     - 332.161
   * - Clock-tree buffers and inverters
     - 558
     - 2.525
     - 419
     - 1.771
   * - Clock gates
     - 42
     - 0.028
     - 32
     - 0.020
   * - Registers behind a gate
     - 7,488
     - 3.765
     - 3,553
     - 1.120
   * - Registers on an ungated leaf
     - 1,863
     - 2.865
     - 1,645
     - 2.082
   * - Hold buffers
     - 3,874
     - 0.274
     - 4,847
     - 0.699
   * - Other buffers
     - 2,281
     - 0.529
     - 8,140
     - 3.231
   * - Logic
     - 16,005
     - 1.205
     - 9,779
     - 0.903
   * - Spares and ties
     - 315
     - 0
     - 396
     - 0
   * - The cells alone
     -
     - 11.191
     -
     - 9.825
   * - Level
     -
     - 83.040
     -
     - 390.330

By unit, the engine's bank memory (``u_memory``, the twelve macros with
their estimates) draws 72.91 mW, the decimate filter 4.27 mW, the clock
tree 2.53 mW, the expand filter 1.46 mW and the packer 0.32 mW. At the
top, each engine draws 83.04 mW, the prefetch 32.79 mW and the staging
16.69 mW, both mostly their macros, and the AXI write side 0.85 mW.

Each macro's chip enable, as the workload's activity gives it, is 1 in
13.6% to 13.8% of the cycles for banks 0 to 3, 16.2% and 16.5% for bank 4,
8.9% and 1.7% for bank 5, 41.4% for each prefetch macro and 27.5% for each
staging macro: of the engine workload's 16,945 cycles, 2,306 and 2,337
enabled cycles for each pair of banks 0 to 3, 2,738 and 2,801 for bank 4
and 1,505 and 288 for bank 5, and of the top workload's 14,858 cycles,
6,148 for each prefetch macro and 4,083 for each staging macro. Every macro clock pin sat on an ungated leaf, so each
macro's Liberty power (1.345 pJ each clock edge and 128.9 uW of leakage)
was drawn in every cycle. The kit's memory views charge each edge whether
or not the macro is enabled, and the saving below is counted at that
rate; a compiled memory's own idle power would set the saving on silicon.

The table ordered the levers: the macros' clock pins first (34.25 mW an
engine, 17.14 mW at the top), then the top's other buffers (3.23 mW),
then the clock network (tree and registers, 9.16 mW an engine). Hold
buffers draw little (0.27 mW an engine, 0.70 mW at the top), and leakage
of the cells is a few microwatts.

Hold buffers, traced
--------------------

``make hold-trace-release-1.3`` and ``make hold-trace-grade`` trace every
hold buffer forward to its endpoint and back to its startpoint, time each
endpoint in modes ``func`` and ``shift`` at FF and SS (one corner a
session), and name the stage whose database first holds the buffer.
``make hold-trace-fails`` fails on a copy with 100 hold buffers renamed
and on a missing SPEF. In every level hold binds at FF alone, and ``func``
and ``shift`` bind the same endpoints, but for 32 endpoints of release
1.3's top and 25 of the grade's that bind in ``func`` alone.

.. list-table::
   :header-rows: 1

   * - Path, start to end
     - Engine 1.3
     - Top 1.3
     - Grade top
   * - Scan shift, register to SI on another clock leaf
     - 1,881
     - 1,575
     - 2,256
   * - Register to a macro input (50 ps of hold in its Liberty view)
     - 1,626
     - 1,485
     - 3,469
   * - Engine output to a staging register
     -
     - 941
     - 456
   * - Input port to a register
     - 365
     - 700
     - 587
   * - Register to register D
     - 2
     - 146
     - 114
   * - All, clock stage / route stage
     - 3,205 / 669
     - 2,607 / 2,240
     - 3,590 / 3,297

The grade's top holds 2,040 more than release 1.3's because 1,984 more go
into the shared macros' inputs (u_staging's ``wd_in``, with u_prefetch's)
and 681 more into scan inputs, against 485 fewer from the engines' outputs.
Hold repair names its buffers alone, so a hold buffer cannot be told to be
for crosstalk. The repair on global routes of release 1.3's top inserted
4,563 other buffers (``load_slew``) on 4,171 nets, of which the log says
4,369 nets run "into or over blocks that need sharper edges" (RSZ-9972):
the router's cures of nets that neighbours could throw, which no sign-off
limit asks for. The grade's top took 5,665 such buffers. The engine took 2.

Levers
------

Each lever was judged on a full run of the engine (about four minutes to
the final layout) or the top, with the sign-off's power check alone on the
final netlist, before the kept run. Engine trials:

.. list-table::
   :header-rows: 1

   * - Trial
     - Engine power, mW
     - Cells alone, mW
     - Final setup / hold, ps
     - Clock buffers, hold buffers
   * - The RTL's ``ICGx1`` as macro gate, on a buffer above the leaf, with register clock gates of 4 bits
     -
     -
     - clock stage: +54.5 / -152.8 (SS / FF hold -102.9)
     - macro clock at 493 ps, 192 ps through the gate
   * - ``ICGx4`` from one level above the leaf, register clock gates of 4 bits
     -
     -
     - +46.6 / -14.6 (FF)
     - skew 120.6 ps at SS, the macro clocks 30 ps late
   * - A: macro gates, ``ICGx4``, two levels up
     - 53.06
     - 11.013
     - +44.5 / +7.9
     - 576, 2,954
   * - B: A with register clock gates of 4 bits
     - 53.16
     - 11.116
     - +50.8 / +7.1
     - 800, 4,338 (221 gates)
   * - C: A with power recovery on global routes
     - 53.06
     - 11.013
     - +43.6 / +7.3
     - no cell changed
   * - D: A with register clock gates of 8 bits, none behind a gate
     - 53.03
     - 10.982
     - +50.3 / +7.0
     - 629, 3,623 (94 gates)
   * - E: A with leaves of 40 registers and a 50 ps skew bound (kept)
     - 52.89
     - 10.849
     - +50.5 / +7.4
     - 454, 3,428
   * - F: A without ``BUFx12f`` in the tree
     - 53.17
     - 11.123
     - +53.8 / +8.7
     - 639, 4,573

The macro gates took the engine from 83.04 to 53.06 mW, the macros' own
Liberty power from 35.85 to 6.04 mW (4.48 mW at the clock pins). The first
gate, the RTL's ``ICGx1``, drove the macro's 25 fF clock pin in 192 ps at
SS, so that the macro clock came at 493 ps against the registers' 300 ps
and hold repair ran out of rows at the macro inputs ("No room was found in
the rows for more hold cells")::

   clock_gate_4/Y (BUFx8_ASAP7_75t_L)                        39.8  298.7
   u_memory.u_bank2.macro_gates[0].u_macro_gate.u_icg/GCLK  191.6  490.2   slew 384.5
   u_memory.u_bank2.shape_128x64.u_macro0/clk                 3.0  493.2

The clock stage therefore gives each macro gate an ``ICGx4``, places it
at the macro's clock pin, and hangs its clock on the tree above the
nearest leaf, where an ungated macro's buffer hung (``clock.macro_gates``,
``macro_gate_cell`` and ``macro_gate_levels``). From one level above the
leaf the macro clock still came 30 ps after its input registers'. Two
levels serve the engine, whose macro inputs then take 876 hold buffers
against release 1.3's 1,626.

Register clock gates inferred by synthesis cost more than they saved.
With 4 bits (B) synthesis put 167 gates on 950 bits, many of them behind
the RTL's own gates, and the tree grew from 576 to 800 buffers, so the
cells drew 0.10 mW more. At 8 bits on registers behind no gate (D) it put
40 gates on 306 bits, and the cells drew 0.03 mW less, within the run's
noise. The registers on ungated leaves (1,863 in the engine, 2.85 mW) are
the filters' arithmetic stages (``u_expand.e*``, ``u_decimate.v*`` and
``h*``), the load data and the bank address registers, which load every
cycle and have no enable to gate. The part leaves inferred gating off.
Power recovery (C) gave no slack away and changed no cell. Leaves of 40
registers with a skew bound of 50 ps (E) took the tree from 576 buffers
and 17,570 um of wire to 454 and 16,519 um, 2.34 to 2.16 mW, and is kept.
Smaller buffers alone (F) took more of them.

At the top the macro gates took the shared macros' Liberty power from 18.34 to 7.45 mW.
Turning the router's noise cures off (``tools/hooks/noise_cures_off.tcl``)
took 4,102 of the 4,195 ``load_slew`` buffers out, but the engines'
output nets and the staging macros' inputs, which those buffers had
slowed, then took more hold buffers. Top trials, each with the top's own
cells from the sign-off's power check:

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells alone, mW
     - Final setup / hold, ps
     - Hold buffers, ``load_slew``
   * - a: macro gates two levels up, noise cures on (on trial B's engine views)
     - 9.274
     - +42.2 / +6.9
     - 2,491, 4,195
   * - c: macro gates one level up, noise cures off (on trial A's engine views)
     - 8.910
     - +39.7 / +5.8
     - 7,024, 93
   * - g: two levels up, noise cures off (on the kept engine's views, as l3)
     -
     - +63.5 / +3.1
     - 7,274, 93
   * - l3: three levels up, noise cures off (kept)
     - 8.535
     - +44.9 / +4.1
     - 3,279, 93

From one and two levels up the shared macros' gated clocks came after the
clock of the registers that drive their inputs, so those inputs took
4,373 of the 7,274 hold buffers of trial g. From three levels up they
took 817, and the top's hold buffers fell to 3,279, fewer than release
1.3's 4,847.

The macro gates' enable paths at SS (``make lp-paths``), placed with
ideal clocks, after the tree and extracted, in ps:

.. list-table::
   :header-rows: 1

   * - Path
     - Placed
     - Clock tree
     - Final
   * - The engine's gates (worst from the bank's reset register)
     - +376.5
     - +243.6
     - +215.8
   * - Into the engine's macros
     - +595.5
     - +535.2
     - +515.2
   * - Prefetch grant to its gates
     - +426.7
     - +244.7
     - +260.5
   * - Staging grant to its gates
     - +222.3
     - +85.8
     - +117.3
   * - Prefetch grant into its macros
     - +225.5
     - +127.6
     - +125.2
   * - Staging grant into its macros
     - +106.0
     - +59.6
     - +112.8
   * - ``m_axi_wready`` to the write data gate
     - +160.1
     - +35.1
     - +77.2

Clock tree
----------

``make tree-trace`` traced the grade's top against attempt 5 of its trial
tops, whose insertion was about 120 ps higher. In both the engines set the
latency, and the tree builder delays every top register to their total
(the top's tree to their clock pins and about 300 ps inside). What moved
was the trunk that every sink shares: in the kept run three strong
buffers end at (136.0, 103.3) um at 191.4 ps, in the trial three
``BUFx4`` end in the channel between prefetch macros 1 and 2 at 328.7 ps,
and the engines' pins came at 383 to 397 ps against 246 to 252 ps. Moving
the trial's two reset synchronizer flops back to the kept places recovered
about 91 of the 168 ps, and the trial without its setup paths gave 602 ps,
so the trunk is the tree builder's timing-driven choice, which flips
between two solutions about 130 ps apart. ``make tree-trace-fails`` stops
on a database with no tree.

The part's top is built at 943.4 ps, where the tree builder's choice of
trunk is not pressed, and a second run placed at a density of 0.61 in
place of 0.60 (``make tree-trace-lp``) kept the trunk at the same buffer
and place (220.8 against 232.8 ps) and the engines' totals at 554 to 556
against 555 to 563 ps. In flat timing the two runs gave 529.9 and 532.0 ps
of insertion and 68.9 and 68.2 ps of skew, and the second's setup and
hold were +50.5 and +2.6 ps against +50.5 and +3.9 ps.

Sign-off
--------

Both levels were signed off whole in this build, each with ``--record``
(``runs/signoff.csv``): ``pyr_engine_lp`` gave ``SIGNOFF PASS`` with 28
checks passed, and ``pyr_top_lp`` gave ``SIGNOFF OPEN`` with 28 passed and
only ``ir`` open, on the engine-node drop's ``tool:`` row
``pyr_top_lp:ir`` (2.4394% on VDD and 2.2734% on VSS at the engines'
nodes, against 1.5%)::

   SIGNOFF PASS pyr_engine_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  ir           0 of 2 items passed, 1273 s
           fail drop/VDD: 2.4394 % (at most 1.5), 17.1 mV at u_engine2 (284.844, 51.3) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 2465 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN pyr_top_lp (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The goals on ``power_mw`` pass at both levels: 52.893 mW against at most
66.4 mW, and 257.56 mW, with each engine at its own run's 52.89 mW,
against at most 312.2 mW. The benches (8 engine and 12 top runs with the
macro clock assertions in), the three-cycle read and one-cycle
arbitration assertions, the gate-level runs (16 and 24), coverage (engine
542 of 543 lines and 198 of 199 branches, top 1,109 of 1,110 and 446 of
447, the same default arm of ``pyr_bank_memory``'s bank-word select
uncovered) and the mutants (engine 29 of 30 over all modules and 20 of 20
in control logic, top 27 of 30 and 19 of 20) pass on the patched RTL.

The engine's survivor 33 holds ``u_memory.coarse_tag_b[0]`` at 1, so
that the expand filter takes every coarse word as one to emit
(``coarse_emit``); none of the engine's bench runs caught it, no test was
added for it, and it stays listed. The
top's survivors 8, 16 and 27 are release 1.3's sites (a beat register's
gate held shut in reset, one arbiter request masked, a drain count's low
bit); its survivor 92 holds ``reset_active`` of one engine's macro gate
at 0, so that the gate stays shut in reset unless the macro is enabled.
The macro's chip enable is 0 through reset and nothing reads the macro
then, so no output of the block changes, and the wrapper's own check is
off in reset, so the sign-off's bench cannot catch it. A bench of one
bank in reset (``tests/lp/pyr_bank_reset_tb.sv``, ``make lp-gate-reset``)
counts each macro's clock edges over 16 reset cycles and passes with 16;
on a copy whose macro gates take no reset term, as the mutant does, it
counts 1 and fails (``make lp-gate-reset-fails``). Both run in CI. The
sign-off's own draw still counts the mutant as a survivor.

The project's own checks (``make lp-own-checks``) gave 31 passed, 0 open
and 0 failed.
Among them: flat timing +50.5 ps of setup at SS and +3.9 ps of hold at FF
(modes ``func`` and ``shift``), flat insertion 529.9 ps and skew 68.9 ps,
the flat drop 0.901% on VDD and 0.862% on VSS over every cell and 0.703%
and 0.741% over the top's own cells (OpenROAD's solver 0.954% and 0.947%),
the engine's own drop 0.204% and 0.222% and the top's 0.660% and 0.745%
(``make ir-sum``), no SLVT cell, 52.69% starting utilization with the
spares, scan shift through all 58 chains of the final netlists, the spare
distance (engine 19.04 um to the nearest of 14 groups, top 20.21 um with
36 groups),
the floorplan marks of all spare cells, and equivalence of both final
netlists with the part's RTL.

Before and after
----------------

Release 1.3's figures are its sign-off's (runs ``eco`` and ``metal``) and
the power split of its ``--only`` runs; the part's are run ``lp``. Cell
counts by threshold are the flow's final reports, release 1.3's those of
release 1.1's layouts, which it keeps but for its spares.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Part
   * - Engine power, mW: macros (Liberty + estimate), cells, level
     - 35.85 + 36.00, 11.19, 83.04
     - 6.04 + 36.00, 10.85, 52.89
   * - Engine cells by kind, mW: tree, gates, gated registers, ungated registers, hold, other buffers, logic
     - 2.53, 0.03, 3.77, 2.87, 0.27, 0.53, 1.20
     - 2.16, 0.06, 3.72, 2.85, 0.31, 0.58, 1.19
   * - Engine by unit, mW: ``u_memory``, ``u_decimate``, tree, ``u_expand``, ``u_packer``
     - 72.91, 4.27, 2.53, 1.46, 0.32
     - 43.07, 4.37, 2.16, 1.46, 0.28
   * - Top power, mW: engines, shared macros (Liberty + estimate), cells, block
     - 332.16, 18.34 + 30.00, 9.83, 390.33
     - 211.57, 7.45 + 30.00, 8.54, 257.56
   * - Top cells by kind, mW: tree, gates, gated registers, ungated registers, hold, other buffers, logic
     - 1.77, 0.02, 1.12, 2.08, 0.70, 3.23, 0.90
     - 1.68, 0.06, 1.13, 2.09, 0.57, 1.62, 1.39
   * - Top by unit, mW: ``u_prefetch``, ``u_staging``, tree, ``u_axi_write``
     - 32.79, 16.69, 1.77, 0.85
     - 26.11, 12.56, 1.68, 0.86
   * - Setup at SS, ps: engine, top, flat
     - +66.3, +59.8, +42.1
     - +55.6, +46.0, +50.5
   * - Hold at FF, ps: engine, top, flat
     - +7.2, +5.2, +4.5
     - +6.9, +5.7, +3.9
   * - Clock insertion and skew, flat, ps
     - 561.0, 75.8
     - 529.9, 68.9
   * - Static drop, flat VDD / VSS; top's own; engine alone
     - 1.461 / 1.389%; 0.930 / 1.079%; 0.345%
     - 0.901 / 0.862%; 0.703 / 0.741%; 0.204 / 0.222%
   * - Hold buffers: engine (scan, macros, register D), top (scan, macros, register D)
     - 3,874 (1,898, 1,626, 350); 4,847 (1,607, 1,485, 1,755)
     - 3,428 (2,028, 876, 524); 3,279 (984, 817, 1,478)
   * - Clock buffers: engine, top
     - 558, 419
     - 454, 404
   * - Logic cells, RVT / LVT / SLVT: engine, top
     - 29,262 / 2,849 / 0; 23,538 / 4,872 / 0
     - 29,427 / 2,537 / 0; 19,244 / 2,301 / 0
   * - Cell area, um2: engine, top
     - 5,527.4, 4,084.1
     - 5,491.8, 3,494.7
   * - Signal wire, um: engine, top
     - 228,621, 314,365
     - 232,294, 295,801
   * - Cells through the hierarchy, macros
     - 114,363, 54
     - 115,102, 54
   * - Scan chains
     - 58, longest 936
     - 58, longest 936
   * - Coverage, top: lines, branches
     - 1,090 / 1,091, 446 / 447 (the grade's configuration)
     - 1,109 / 1,110, 446 / 447
   * - Mutants, top: all, control
     - 27 / 30, 19 / 20
     - 27 / 30, 19 / 20

Not checked
-----------

- The engine's cells are 3.0% below release 1.3's, against the aim of
  10%. Five well-founded trials (B to F above) gave at best 10.85 mW; what
  limits them is the clock network, 8.78 of the 10.85 mW, whose ungated
  registers are arithmetic stages that load every cycle. The miss is
  listed in the README.
- A compiled memory's idle power, which would set the saving on silicon,
  is not known here; the saving is counted at the kit's rate of one
  charge per clock edge.
- Survivor 92 of the top's mutant draw (the macro gate's reset term) is
  caught by the bank bench in reset, which was added after the release
  commit and is not part of the sign-off's bench, so the sign-off still
  lists it.
- The engine's mutant survivor 33 (``coarse_tag_b[0]`` stuck at 1, the
  coarse emit flag) has no test that catches it.
- Hold is thin in flat timing at FF (+3.9 ps, and +2.6 ps in the second
  run placed at a density of 0.61).
- The scan-shift hold buffers (2,028 in the engine) were not removed by
  reordering the chains by clock leaf after the tree; they draw about
  0.16 mW an engine.
- Power recovery on global routes changed no cell, and why it gave no
  slack away was not traced.
