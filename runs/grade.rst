The 1.15 GHz speed grade
========================

Release 1.4 lays the block out afresh at a ``clk`` period of 869.6 ps
(levels ``pyr_engine_1150`` and ``pyr_top_1150``), beside release 1.3,
with release 1.3's function (the frozen RTL with releases 1.2's and 1.3's
patches and the grade's test patch), outline, macro places, pins, grid and
bumps, and with its spare cells placed in the floorplan stage. ``make
grade-engine`` and ``make grade-top`` (``flow/grade.mk``) run release
1.3's make rules on the grade's folders, constraints and settings. Figures
are from run ``grade`` of ``runs/table.rst``: the flow's own reports at
the slow (SS) and fast (FF) corners, ``make flat-timing`` and ``make
flat-clock`` on the grade's final levels, and the sign-off of both levels
(``runs/signoff.csv``, ``runs/signoff-excerpts/pyr_top_1150.txt``).

Trial placement
---------------

The trial engine was placed at 869.6 ps with scan flops, clock gates,
5% OCV and the 28 ps uncertainty, SLVT available under the cap. It had to
come within 5% of the period (43.5 ps) before the full run::

   corner slow, ideal clocks, placement parasitics
   setup wns 34.8 ps
   setup tns 0.0 ps
   hold wns 19.4 ps

The trial needed no SLVT cell, and the first full engine run closed as
well: +51.9 ps of setup at SS and +6.6 ps of hold at FF in the flow's
final report, no SLVT cell. The engine's synthesis at 869.6 ps has 229
nets leaving bank 5 against release 1.3's 225, so the floorplan derived a
channel of 8.208 um and a die 0.486 um wider than release 1.3's, and
stopped. The grade keeps release 1.3's channel (8.046 um, 61% of the free
tracks for those nets) and outline by settings of its own
(``outline.keep``, ``macros.channel``), and draws every signal pin from
release 1.3's final DEFs (``pins.tcl``), since the pin placer had put
them elsewhere in the channel band.

Top attempts and the hard paths
-------------------------------

The top was tried on the trial engine's routed views before the spares
were in (``build/pyr_top_1150_t*``, not kept). Each attempt is one change
of the placement regions that the plan asked for; all times in ps.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Regions
     - Top final setup SS / hold FF
     - Flat setup / hold
     - Flat insertion / skew
   * - 1
     - synchronizer and every AXI slice clock gate in the AXI band, overlapping
     - placement failed (DPL-0036 on the synchronizer's cells)
     -
     -
   * - 2
     - synchronizer beside the AXI pins, clock gates in the band, apart
     - placed -72.5: ``m_axi_wready`` to ``skid_valid``, whose register stood far from the port
     -
     -
   * - 3
     - as 2, with the slices' handshake registers in the band
     - +8.6 / +6.3
     - -6.7 (``m_axi_awlen[3]``) / -5.2 (``scan_in[43]``)
     - 600.5 / 115.5
   * - 4
     - synchronizer beside the pins and the handshake registers in the band
     - -3.9 / +5.9
     - +0.1 / -2.3
     - 660.1 / 86.7
   * - 5
     - synchronizer alone beside the AXI pins
     - +8.8 / +3.0
     - -46.8 / +8.1
     - 706.7 / 116.5
   * - 6
     - none
     - +27.1 / +4.8
     - +36.3 / +6.4
     - 547.2 / 70.0

The regions met the two paths that they were meant for (attempt 3:
``m_axi_wready`` to the write data skid gate +8.6 ps at the top) but broke
the clock. Both places are reached by the tree only round the prefetch
macros, 84 um high, and the tree builder balances every sink to the
latest. In attempt 5 the latest sink and the engines' clock pins came
about 100 ps later than in attempt 6 (engine pins 313 ps against 214 ps
at SS), and every top output path lost as much in flat timing. The grade
therefore places neither cell by region. The plan's reason for them,
release 1.3's paths taken to 869.6 ps, did not hold once the grade was
synthesized and placed at its own period: in attempt 6 the synchronizer
stood at (132.9, 112.1) um, in the channel at the strip's edge, and
neither path was the worst.

With the spares in, the first full top run (grade 1) met the top
(+19.3 ps) but not flat timing: ``m_axi_awaddr[15]`` -11.6 ps flat against
+23.6 ps at the top alone. Flat timing counts an output delay from the
mean clock arrival over the whole block, which the engines' registers
set about 80 ps before the top's::

   clock network delay (propagated)   507.3   launch at u_axi_write.u_address_slice.u_main.stored[13]
   clock network delay (propagated)   408.1   u_engine3/u_expand.window_previous[44]/CLK, the reference
   output external delay             -425.0
   slack (VIOLATED)                   -11.6

A margin of 40 ps on the AXI and interrupt outputs in every top stage
(grade 2) moved the placement, and the tree then clocked the engines'
pins 100 ps later, as in attempt 5: flat insertion 660.3 ps and top setup
-21.7 ps. The margin was then read by the repair on global routes alone
(``constraints/pyr_top_1150/repair.sdc``, grade 3), which left placement
and tree as in grade 1 and gave the final layout: top +24.3 ps, flat
+13.5 ps, insertion 534.1 ps, skew 80.4 ps.

The hard paths, worst slack at SS from ``make grade-paths``, placed with
ideal clocks, after the tree on placement parasitics, and extracted:

.. list-table::
   :header-rows: 1

   * - Level
     - Path
     - Placed
     - Clock tree
     - Final
   * - engine
     - decimation filter registers
     - +40.2
     - +64.6
     - +51.9
   * - engine
     - expansion filter registers
     - +39.2
     - +49.6
     - +55.6
   * - engine
     - bank read, macro to read register
     - +507.1
     - +456.0
     - +456.7
   * - engine
     - outputs
     - +79.5
     - +55.8
     - +76.0
   * - top
     - core reset synchronizer to ``m_axi_arvalid``
     - +77.0
     - +43.4
     - +90.7
   * - top
     - ``m_axi_wready`` to the write data skid gate
     - +235.3
     - -0.6
     - +24.3
   * - top
     - spine to the engines' ``tile_in_data``
     - +241.9
     - +110.7
     - +84.9
   * - top
     - into an arbiter's priority register
     - +202.7
     - +166.7
     - +227.0
   * - top
     - from an arbiter's priority through the grant to a macro
     - +142.7
     - +29.0
     - +51.6

The wready path loses most at the clock tree, where the clock gate's own
clock comes about 190 ps before the mean arrival, and gains it back once
the wires are extracted. The arbiters' grant path runs from the priority
register through the grant to the macro's write data in the same cycle,
and keeps +51.6 ps.

Thresholds, hold buffers and power
----------------------------------

The repairs never pick SLVT. ``flow/common/threshold.tcl`` swapped 10
cells on two failing endpoints after the top's clock stage and 30 on five
after its repair on global routes; sizing repair took some back to LVT,
and 22 remain. The engine swapped none.

.. list-table::
   :header-rows: 1

   * - Level and stage
     - RVT
     - LVT
     - SLVT
   * - engine placed
     - 26,276 (92.8%)
     - 2,051 (7.2%)
     - 0
   * - engine after the tree
     - 28,862 (90.5%)
     - 3,033 (9.5%)
     - 0
   * - engine final
     - 29,596 (90.7%)
     - 3,033 (9.3%)
     - 0
   * - top placed
     - 17,018 (87.7%)
     - 2,384 (12.3%)
     - 0
   * - top after the tree
     - 20,175 (88.7%)
     - 2,559 (11.3%)
     - 7
   * - top final
     - 25,470 (82.1%)
     - 5,515 (17.8%)
     - 22 (0.1%)

Counts are logic cells, spares included, taps and fill left out.
Release 1.3's final engine is about 91% RVT and 9% LVT. The engine holds
3,764 hold buffers (release 1.3: 3,874) and the top 6,887 (release 1.3:
4,847).

The sign-off's power at its typical corner, with the macros' estimates
of the locked limits: engine 90.94 mW (release 1.3: 83.04 mW), top
427.57 mW with each engine at its own run's 90.94 mW (release 1.3: 390.33 mW). The engine's own cells draw
51.34 mW (internal 45.77, switching 4.01, leakage 1.556) against 47.04 mW
(41.88, 3.61, 1.555). Leakage is unchanged within 0.1%, since the engine
has no SLVT cell.

Spare cells
-----------

``flow/common/spares.tcl`` places the groups in the floorplan stage, after
the scan swap and the bank fences: 14 groups of 15 cells in the engine
(one mid-channel in each bank channel, as a member of that bank's fence
group, and eight on the middle band's grid) and 36 at the top (20 on the
strip's grid, three of them in the column between the prefetch pairs, six
along the channels between the engines and ten where sites were still
out of reach). Synthesis leaves no RVT buffer or tie cell before
placement, so those kinds take ``BUFx2_ASAP7_75t_R`` and
``TIELOx1_ASAP7_75t_R``. The stitch left 14 and 36 spare flops out of the
chains. Every spare cell and tie net is marked in the routed databases
(``make check-floorplan-grade``: 210 and 540 cells, 14 and 36 tie nets),
and a copy with one flop's mark cleared fails the check. No placement or
repair moved or resized a spare.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Farthest logic cell from a group (``make grade-spare-distance``)
     - Release 1.3
   * - engine
     - 14
     - 19.02 um, PASS
     - 26.37 um, missed
   * - top
     - 36
     - 20.30 um, PASS
     - 38.53 um, missed

Before and after
----------------

Release 1.3's figures are those of runs ``eco`` (engine) and ``metal``
(top); drop figures of the grade are from ``make grade-own-checks``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Grade
   * - ``clk`` period
     - 943.4 ps
     - 869.6 ps
   * - Setup at SS, engine / top / flat
     - +66.3 / +59.8 / +42.1 ps
     - +57.1 / +22.5 / +13.5 ps
   * - Hold at FF, engine / top / flat
     - +7.2 / +5.2 / +4.5 ps
     - +6.8 / +6.7 / +4.8 ps
   * - Flat insertion / skew at SS
     - 561.0 / 75.8 ps
     - 534.1 / 80.4 ps
   * - Engine registers' insertion at SS, min / mean / max
     - 245.6 / 259.3 / 275.9 ps
     - 253.0 / 264.0 / 300.2 ps
   * - Flat drop VDD / VSS, every cell
     - 1.461 / 1.389%
     - 1.637 / 1.568%
   * - Flat drop VDD / VSS, the top's own cells
     - 0.930 / 1.079%
     - 1.062 / 1.238%
   * - Engine drop VDD / VSS
     - 0.345 / 0.345%
     - 0.377 / 0.376%
   * - Top's solve at the engine nodes (``tool:`` row)
     - 3.83 / 3.57%
     - 4.19 / 3.91%
   * - Power, engine / top with engines
     - 83.04 / 390.33 mW
     - 90.94 / 427.57 mW
   * - Engine's own cells: internal / switching / leakage
     - 41.88 / 3.61 / 1.555 mW
     - 45.77 / 4.01 / 1.556 mW
   * - Engine logic cells RVT / LVT / SLVT
     - 29,577 / 2,849 / 0 (91.2 / 8.8 / 0%)
     - 29,596 / 3,033 / 0 (90.7 / 9.3 / 0%)
   * - Top logic cells RVT / LVT / SLVT
     - 23,939 / 4,872 / 0 (83.1 / 16.9 / 0%)
     - 25,470 / 5,515 / 22 (82.1 / 17.8 / 0.1%)
   * - Hold buffers, engine / top
     - 3,874 / 4,847
     - 3,764 / 6,887
   * - Cell area, engine / top
     - 5,527.4 / 4,084.1 um2
     - 5,569.4 / 4,309.6 um2
   * - Wire length, engine / top
     - 228,621 / 314,365 um
     - 237,824 / 332,933 um
   * - Spare cells, engine / top
     - 315 / 390, by ECO
     - 210 / 540, placed in the floorplan
   * - Farthest logic cell from a spare group, engine / top
     - 26.37 / 38.53 um
     - 19.02 / 20.30 um
   * - Scan chains
     - 58, longest 936, top chain 40 of 731
     - 58, longest 936, top chains of at most 730
   * - Top coverage, lines / branches
     - 1,090 of 1,091 / 446 of 447
     - 1,090 of 1,091 / 446 of 447
   * - Top mutants, default draw, all / control
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20

What failed or was not checked
------------------------------

- The plan's placement regions for the core reset synchronizer and the
  write slice's clock gate were tried and not kept (attempts 1 to 5).
- The top's abstract holds the SLVT implant layers (SLVTN, SLVTP) as
  obstructions over the whole die, which release 1.3's does not; its pins
  and routing obstructions are release 1.3's. The engine's abstract equals
  release 1.3's (287 pins, 9 obstruction shapes).
- The tree's outcome at the top moved by about 100 ps between runs whose
  placements differed a little (grade 2 against grade 3), and the cause
  inside the tree builder was not traced.
- The trial tops were laid out on the trial engine's views, not the final
  engine's.
