Closure of both levels
======================

This run, ``closure`` in the run table, took both levels through the flow
again after five changes: the outlines frozen with the RTL as fixed
floorplan settings, the bank read-word select defined for every index, the
scan-enable tree built by region and held, the top's feed points laid out
for both rails alike, and the 256x32 bank shape added to CI. Each level then
had one whole sign-off run with ``--record``, the engine first, and the
project's own checks ran on the same layouts. The layouts were built at the
Makefile's thread counts, and a second build from the same inputs gave the
same engine DEF and GDS (their SHA-256 equal those that the engine's
sign-off read).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``route-first`` 3, ``top-sixth``)
     - After (``closure``)
   * - Engine sign-off
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``, 28 passed
   * - Top sign-off
     - ``SIGNOFF OPEN``, 28 passed, ir open
     - ``SIGNOFF OPEN``, 28 passed, ir open (``tool:`` row)
   * - Setup at SS, engine and top
     - +59.7 and +83.6 ps
     - +79.7 and +71.3 ps
   * - Hold at FF, engine and top
     - +7.1 and +8.9 ps
     - +4.9 and +9.7 ps
   * - Flat setup at SS and hold at FF
     - +55.3 and +7.7 ps
     - +67.1 and +7.2 ps
   * - Flat insertion and skew of ``clk``
     - 497.5 and 38.9 ps
     - 520.9 and 49.7 ps
   * - Worst slew at SS, engine and top (both modes)
     - top 0.3156 ns at an SE pin
     - engine 0.2281 ns (not an SE pin), top 0.1781 ns at an SE pin
   * - Engine drop, VDD and VSS
     - 0.346% and 0.375%
     - 0.346% and 0.345%
   * - Top's own cells, VDD and VSS (``make ir-sum``)
     - 0.803% and 1.605%
     - 0.993% and 1.003%
   * - Engine and top summed, VDD and VSS
     - 1.149% and 1.980%
     - 1.339% and 1.348%
   * - Top's drop solve at the engine nodes, VDD and VSS
     - 5.85% and 6.50%
     - 6.15% and 5.84%
   * - Mutants, default draw, engine and top
     - 29 of 30 and 27 of 30
     - 30 of 30 and 27 of 30
   * - Lines covered, engine and top
     - 100% and 100%
     - 535 of 536 and 1,087 of 1,088

The two lines that coverage misses are the one zero default of the bank
select, which no index reaches.

Frozen outlines
---------------

The locked limits now bound ``die_area_um2`` (12,560 um2 for the engine,
97,250 um2 for the top), and the copies in ``signoff/`` equal the lock.
``floorplan.toml`` of each level gives the die as ``width`` and ``height``
(110.43 x 113.67 um, 394.47 x 246.51 um), so the engine's width no longer
follows its cell area, and the floorplan check compares each die with
these settings. Its broken copy widens the engine by 0.54 um and fails:

.. code-block:: text

   MISS  die 110.43 x 113.67 um as frozen: 110.970 x 113.670 um

Both sign-offs pass ``goals`` (die area 12,553 um2 and 97,241 um2).

The top's drop on VSS
---------------------

The VSS bumps had stood 44 to 50 um from the die's edges, against 19.5 to
25 um for VDD, because the two rails' arrays were offset along both axes.
Both arrays now share their five rows, 23.25 um from the north and south
edges, and stand 25 um apart along x, so that VDD has a column 9.7 um
from the west edge and VSS one 9.77 um from the east edge, each rail
still on a 50 um grid with 8 x 5 bumps. ``flow/pyr_top/feed_points.py``
derives the feed points, one on each of the rail's M9 straps under a
16 um pad and three along it, from ``flow/pyr_top/bumps.toml`` into
``signoff/pyr_top.feeds.toml``, which the top's configuration includes
(270 points for VDD, 285 for VSS). CI checks that the committed list is
what the settings give, and that bumps moved by one strap pitch give
another. The grid was not changed.

On the sixth layout alone this took the top's own cells from 0.803% to
0.991% on VDD and from 1.605% to 0.994% on VSS, and the clock root buffer
in the south-west corner from 1.605% to 0.30% on VSS. On the closure
layout:

.. code-block:: text

   ir-sum: VDD keeps the top's other 1101476 nodes, shared macros and physical cells included; worst 0.993% at FILLER_702_5215 on M1 at (282.204, 190.350)
   ir-sum: VSS keeps the top's other 1101476 nodes, shared macros and physical cells included; worst 1.003% at FILLER_701_2066 on M1 at (112.158, 190.080)
   ir-sum: VDD drop of engine and top: 1.339% (0.346 + 0.993) (limit 2%) PASS
   ir-sum: VSS drop of engine and top: 1.348% (0.345 + 1.003) (limit 2%) PASS

The worst cells now lie beside the northern engines, about 2 um from
their edges, where the solve draws each engine's current.

The engine nodes of the top's solve
-----------------------------------

"Engine nodes in the top's drop solve" gives the evidence: the top's grid
puts 546 vias (1,092 cuts) on each rail of every engine, on all 26 pin
straps, while the solve reports one node for each engine on M1 and draws
its current from the middle of each strap. The row ``pyr_top:ir`` stays a
``tool:`` row with the closure figures. The summed check now judges the
engine's own drop and the top's own cells from the solver's files, and
leaves out the top's grid over the engines' pins, which no file gives.

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 1058 s
         fail drop/VDD: 6.1503 % (at most 1.5), 43.1 mV at u_engine3 (338.898, 188.321) [open: tool: ...]
         fail drop/VSS: 5.8406 % (at most 1.5), 40.9 mV at u_engine3 (339.09, 188.328) [open: tool: ...]

The scan-enable tree
--------------------

Placement now takes out the buffers that global placement and port
buffering put on ``scan_en``, splits its pins by region into leaves of 16
under ``BUFx4f`` and groups of 8 under ``BUFx8``, up to one buffer at the
centre of all and a port buffer at the pin, and sets ``dont_touch`` on
every buffer and net of the tree. The later repairs then leave it alone.
The engine's tree has 675 buffers in 5 levels for 9,393 pins and the top's
375 buffers in 4 levels for 5,229 pins. The worst slew at SS is 0.2281 ns
on the engine, on another pin than an SE pin, and 0.1781 ns on the top, at
an SE pin of an AXI line gate, in both modes: at least 92 ps and 142 ps
inside the 0.32 ns limit.

Two faults were met on the way. The first placement with the tree found
only 2 pins on the net, because timing-driven global placement had
already buffered it; the tree now collects the pins through those
buffers. The top's gate-level flattening then refused the netlist, since a
tree buffer and its net had the same name (``Cannot add cell
`\scan_en_tree_0_0' because a signal with the same name was already
created``); the nets now end in ``_out``.

The bank index
--------------

The read-word select of ``pyr_bank_memory`` now reads zero for an index
past 5, and the benches assert that every read and every filter input
load names bank 0 to 5. The engine's equivalence proof holds with the
golden's X values held (``golden_x: free``), and the proof script stops on
a reference with an X finding, as the RTL from before the change shows
(``x Index in pyr_engine``). ``runs/rtl-freeze.rst`` records the change.

The 256x32 bank shape
---------------------

The bench may not override the design's parameters, so the shape is a
design of its own, ``pyr_engine_256x32``, whose configuration CI runs for
design and bench (``workload`` and ``cases``, 1,876 cycles a tile).
"Coverage and mutants of both levels" gives the pass timing of that shape
and what it leaves unchecked.

Surviving mutants
-----------------

The default draws of the closure run pass at both levels (engine 30 of 30
and 20 of 20, top 27 of 30 and 19 of 20). The second draws (``--seed 2``)
give the engine 29 of 30 and 18 of 20, and the top 25 of 30 and 19 of 20,
one under the bar of 26 over all modules. Of the top's nine survivors
three are now caught by new checks of the top bench, and the other six
changed no output in lockstep simulation of each mutated netlist beside
the RTL over 54 runs, which shows only the states those runs reached;
"Coverage and mutants of both levels" (section "Review draw") gives each
answer. The top bench changed after the top's whole run above, so its
bench, coverage, mutant and gate-level figures are taken again by the
release run.

Own checks
----------

``make own-checks`` on the closure layouts and sign-off reports:

.. code-block:: text

   flat-timing: func slow setup: WNS 67.1 ps, TNS 0.0 ps (limit WNS at least 0 ps) PASS
   flat-timing: func fast hold: WNS 7.2 ps, TNS 0.0 ps (limit WNS at least 0 ps) PASS
   flat-clock: func slow skew: 49.7 ps (limit 100 ps) PASS
   flat-clock: func slow insertion: 520.9 ps (limit 600 ps) PASS
   ir-sum PASS: 2 rails, the engine's own drop and the top's own cells; the engine nodes and the top's grid over the engines' pins left out
   own-checks: 20 passed, 0 failed

What was not run
----------------

- No ECO stage was needed: both levels met setup, hold, slew and routing
  at their first route.
- The top's power and drop checks ran once with ``--only`` while the
  engine's whole sign-off was rewriting its run folder. That run found no
  power of the engine's own run and counted the engines at their Liberty
  power, so it passed ``ir`` at 0.72% and 0.70%. It was not used; the
  whole run above read the engine's run.
