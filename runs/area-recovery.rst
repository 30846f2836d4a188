Area recovery
=============

Release 1.0 closed at a die of 97,241 um2 with about 70% of its central
strip empty. Its engine stood the twelve tile-memory macros in three
columns of four, and the bank buses crossed the second and third columns
through the gaps between stacked macros, so the engine grew to 113.67 um
of height and the strip widened to 172.5 um to hold 1.6:1. Run
``area-recovery`` of the run table rebuilt both levels on the same RTL,
constraints and pin names with the engine's macros in two rows, and then
signed each level off whole with ``--record``, the engine first.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run ``closure``)
     - Now (run ``area-recovery``)
   * - Engine outline
     - 110.43 x 113.67 um, 12,553 um2
     - 127.548 x 98.28 um, 12,535 um2
   * - Die
     - 394.47 x 246.51 um, 97,241 um2
     - 349.056 x 218.16 um, 76,150 um2
   * - Strip between the engines
     - 172.5 um
     - 92.9 um
   * - Channel between the engines of a side
     - 9.18 um
     - 9.72 um
   * - Engine sign-off
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``, 28 passed
   * - Top sign-off
     - ``SIGNOFF OPEN``, ir open
     - ``SIGNOFF OPEN`` with the pending list as committed, ir open (``tool:`` row)
   * - Wire length, engine and top
     - 215,798 and 298,682 um
     - 228,200 and 313,551 um
   * - Power of the block (top's sign-off)
     - 390.28 mW
     - 390.32 mW
   * - Setup at SS, engine and top
     - +79.7 and +71.3 ps
     - +66.1 and +61.3 ps
   * - Hold at FF, engine and top
     - +4.9 and +9.7 ps
     - +7.2 and +5.1 ps
   * - Flat setup at SS and hold at FF
     - +67.1 and +7.2 ps
     - +46.8 and +4.7 ps
   * - Flat insertion and skew of ``clk``
     - 520.9 and 49.7 ps
     - 552.3 and 74.9 ps
   * - Worst slew at SS, engine and top
     - 0.2281 and 0.1781 ns
     - 0.2253 and 0.1965 ns
   * - Engine drop, VDD and VSS
     - 0.346% and 0.345%
     - 0.345% and 0.345%
   * - Top's own cells in the sign-off's solve, VDD and VSS (``make ir-sum``)
     - 0.993% and 1.003%
     - 0.874% and 0.823%
   * - Top's drop solve at the engine nodes, VDD and VSS
     - 6.15% and 5.84%
     - 3.83% and 3.57%
   * - Flat drop over every cell at the sign-off's power, VDD and VSS
     - 2.176% and 1.875%
     - 1.460% and 1.389%
   * - Flat drop of the top's own cells, VDD and VSS
     - 1.056% and 0.938%
     - 0.930% and 1.079%
   * - Bumps of each rail
     - 8 x 5
     - 7 x 5, centred on the die
   * - Own checks (``make own-checks``)
     - 20 of 20
     - 22 of 22, the flat drop and its twin added
   * - Mutants, engine and top
     - 30 of 30 and 27 of 30
     - 30 of 30 and 27 of 30
   * - Lines covered, engine and top
     - 535 of 536 and 1,087 of 1,088
     - 535 of 536 and 1,087 of 1,088
   * - Engine bench, three-cycle read and tile time
     - assertions pass, 1,861 cycles a tile
     - assertions pass, 1,861 cycles a tile
   * - Scan shift through every chain (``make scan-shift-final``)
     - 58 chains, longest 936
     - 58 chains, longest 936
   * - Cells and macros
     - 114,707 and 54
     - 114,707 and 54

Engine
------

The macros now stand in two rows of three facing pairs along the north and
south edges. The floorplan script counts the nets that leave each bank in
the synthesized netlist, 225, and sizes each channel at 60% of its free M3
and M5 tracks, 8.046 um. That sets the width at 127.548 um, and 52%
starting utilization the height at 98.28 um. The middle band is 51.95 um
high, and every pin stands on the strip-facing edge within it.

The first placement (attempt 1) put two thirds of each bank's cells
outside its channel and filled the channels with filter flops, and global
routing stopped with 83 tracks of overflow at the mouth of bank 1's
channel, where 433 nets crossed 393 tracks:

.. code-block:: text

   433 nets must cross the edge of the area from (58.7, 76.4) to (67.8, 98.3) um, but at these settings the
   router counts 393 tracks across it, so the route can't finish.

Each bank's cells were then fenced into their channel and 3 um into the
band. In attempt 2 the fences were built before the scan swap, which
creates every flop anew, so the 218 flops of each bank were in no fence.
The floorplan check found it, and the fences now follow the swap. With
every bank cell fenced, global routing left 1 track of overflow and
detailed routing ended with no violation. The engine's first whole
sign-off (attempt 2) failed one item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 101 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[9]

The new chain order ended chain 9 on a flop whose output also drives
logic. The scan stitch now gives a scan output a buffer of its own where
its last flop drives logic too, and the next whole sign-off passed.

Top
---

The die's height comes from the strip: the south engines' port groups end
at 77.3 um, the staging macros stand between them and the north groups,
the prefetch macros above, and the AXI band along the north edge. With the
port groups fixed in the engines' middle bands, the prefetch macros could
not stand wholly north of the north groups in a die under about
92,000 um2, so they flank those groups with 9 um of logic on each side.
The bump array is centred on the smaller die with five rows, 7 x 5 bumps
a rail.

The flat drop run on the first top layout (attempt 2, with the M6 straps
of release 1.0 at 5.4 um) read 2.208% on VDD and 2.130% on VSS at the
south engines' corner memories, under the sign-off's macro power. The
top's M6 is the only layer that meets the engines' 0.12 um M5 straps, so
its pitch went to 2.7 um, which doubles the vias into each engine to 1,080
a rail. The drop fell to 1.460% and 1.389% (record "Flat static drop"),
and the sign-off's solve at the engine nodes fell from 4.71% to 3.83% on
VDD. The first top sign-off was stopped once the grid was changed.

The flat insertion rose from 520.9 to 552.3 ps and the skew from 49.7 to
74.9 ps, within 600 and 100 ps. The flat setup slack fell to +46.8 ps, on
the path from the core reset synchronizer, beside the west pins, to the
gate of ``m_axi_arvalid`` at the north edge.

Hand-off
--------

``make handoff`` failed on the new top: under the delivered constraints
the setup slack of ``m_axi_awvalid`` at SS read 11.5 ps below the
project's, and after that was mended its hold at FF read 6.6 ps below.
The port has two launch registers on different clock branches, so the
reconvergence credit of its worst path does not hold for the other. The
delivered delay now takes, for each port, the credit that keeps its worst
slack over all its paths, signed as the timer gives it for setup and for
hold, and every port agrees within 0.002 ps.

The GDS merge now leaves out every layer that the platform's layer map
does not name, and the hand-off's GDS check fails on a GDS whose bounding
box is not its die or that holds such a layer. Run by hand on release
1.0's GDS files, with their DEFs and abstracts, it failed as it must:

.. code-block:: text

   read_back: FAIL .../pyr_engine.gds: bounding box 110.890 x 114.320 um at (-0.460, -0.424) is not the die 110.430 x 113.670 um at (0.000, 0.000)
   read_back: FAIL .../pyr_engine.gds: layers not in the layer map: 31/0 with 12 shapes
   read_back: FAIL .../pyr_top.gds: bounding box 395.390 x 246.510 um at (-0.460, 0.000) is not the die 394.470 x 246.510 um at (0.000, 0.000)
   read_back: FAIL .../pyr_top.gds: layers not in the layer map: 31/0 with 12 shapes, 32/0 with 10 shapes

The same release's DEFs, streamed again with the new merge, gave GDS files
that span their dies and pass, with every other layer's shapes unchanged
(an empty XOR on each). The new layouts pass it too: the merge drops 12
placement blockages on 31/0 and 6 bank fences on 32/0 from the engine.

Not checked
-----------

- The sign-off's ``ir`` of the top stays open as a ``tool:`` row; the flat
  drop run stands in for it.
- The 256x32 bank shape was not laid out.
- The second mutant draws (``--seed 2``) were not run again, since the RTL
  and benches did not change.
