Error interrupt and spare cells by ECO
======================================

Release 1.2 adds the error interrupt (``CTRL`` bit 2, ``ERR_IRQ_EN``) and
spare cells to both levels as an ECO on release 1.1's final databases (run
``area-recovery``). The frozen RTL, benches and flow scripts stay as they
are, so ``make`` still builds release 1.1's layouts. ``eco/rtl.patch`` and
``eco/tb.patch`` are applied to a copy in ``build/eco/src`` (``make
eco-sources``), the patched top is synthesized with the release's
settings, and ``make eco`` runs the ECO stages on each level:

1. ``flow/eco/spares.py`` places the spare groups on the routed layout and
   writes them as Tcl data.
2. At the top, ``flow/eco/functional.py`` derives the interrupt's cells,
   nets, pins and scan chain from the patched RTL's netlist and writes
   them as Tcl data.
3. ``flow/eco/eco.tcl`` applies both with OpenROAD's commands on the final
   database, writes the layout with its old wiring, then holds every other
   net as special wiring of its own shapes and routes the new and rewired
   nets.
4. ``flow/eco/splice.py`` takes only those routes into the layout with the
   old wiring, and stops if a held net's wiring differs from the start's.
5. ``flow/eco/finish.tcl`` reads the spliced layout, checks placement,
   supplies, wiring and the router's rules on it, and extracts and times
   it. The engine's views are then written again, one session a corner,
   and the top is laid out and timed on them.

Each ECO'd level was then signed off whole with ``--record`` under its own
configuration (``signoff/pyr_engine_eco.toml``, ``signoff/pyr_top_eco.toml``)
with the same locked limits and a ``[frozen]`` table whose start is release
1.1's final DEF.

What each level gained
----------------------

.. list-table::
   :header-rows: 1

   * - Figure (``[frozen]`` and the ECO stages)
     - ``pyr_engine``
     - ``pyr_top``
   * - Spare groups and cells
     - 21 groups, 315 cells (0.98% of 32,111 logic cells)
     - 26 groups, 390 cells (1.37% of 28,410)
   * - Functional cells
     - none
     - 11: the ``ERR_IRQ_EN`` flop (``SDFHx1``), 2 ``AO32x1``, 2 ``INVx1``,
       and one each of ``AO21x1``, ``AO221x1``, ``AO332x1``, ``OA21x2``,
       ``OA332x1`` and ``NOR2x1``
   * - Cells added, moved, removed, resized
     - 315, 0, 0, 0
     - 401, 0, 0, 0
   * - Nets routed anew
     - 21 (the groups' tie nets)
     - 62: 26 tie nets, 11 new nets of the interrupt and 25 rewired ones
       (the cut points that gain a load, the two D nets that lose one, the
       clock leaf ``clknet_leaf_31_clk``, the scan-enable leaf and the scan
       path after ``IRQ_EN``)
   * - Nets held
     - 33,596, wiring equal to the start's
     - 30,247, wiring equal to the start's
   * - Layers of the new and rewired nets' wiring
     - M1 to M5
     - M1 to M7
   * - Fillers that made way
     - 1,251, filled again around the new cells
     - 1,528
   * - Start cells left without a load
     - none
     - 7 (``load_slew11319``, ``load_slew11343``, ``load_slew9229``,
       ``_21598_``, ``_21599_``, ``_21600_``, ``_26036_``), the old next
       state of ``irq_done`` and of the ``CTRL`` read bit, left in place

Fill counts as no cell in ``[frozen]``: it reports 0 removed. The
sign-off's ``goals`` hold each figure of the second row and the nets
routed anew as the ECO's own targets, with their reasons in the two
configurations.

The interrupt's cones
---------------------

The script simulates both netlists from common leaves (flop outputs,
ports, block and memory outputs) with 2,048 random patterns of skewed odds,
and finds the registers whose next state differs:
``u_apb_bridge.u_answer.stored[2]`` (the ``CTRL`` read bit through the
bridge's answer register), ``u_registers.irq_done``, and the new
``u_registers.error_irq_enable``. It then copies each new cone from its D
pin down to the nets that an old net computes too. Signatures only suggest
such a cut. Each is proved by the truth tables of both cones over their
leaves (at most 22), and the nearest old net that passes is taken. The
first version took signatures alone, cut the CTRL write select of the new
flop onto ``_09069_``, a net that differs from it only when ``CTRL`` is
written, and the sign-off's ``equiv`` then failed on
``u_registers.error_irq_enable``. With the truth tables it refused 16
suggested cuts and copied one more gate (``AO21x1``). The ECO'd top then
passed ``equiv`` (5,198 registers, 265 outputs, 1,662 macro inputs) and
``make eqcheck-eco-top`` proved it equal to the patched RTL, the engines
compared at their pins. The script stops when the changed registers are
other than those three: a copy of the netlist with one more register
changed stopped it.

The new flop takes ``IRQ_EN``'s clock leaf and scan-enable leaf and
follows it in chain 40, which now holds 731 flops with an inverted output.
The script writes the chain table and summary again, and ``make
scan-shift-final`` and ``make check-floorplan-eco`` read them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run ``area-recovery``)
     - Release 1.2 (run ``eco``)
   * - Engine sign-off
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``, 29 passed
   * - Top sign-off
     - ``SIGNOFF OPEN``, ir open (``tool:`` row)
     - ``SIGNOFF OPEN``, 29 passed, ir open (``tool:`` row)
   * - Setup at SS, engine and top
     - +66.1 and +61.3 ps
     - +66.3 and +59.9 ps
   * - Hold, engine and top
     - +7.2 and +5.1 ps
     - +7.2 and +5.2 ps
   * - Flat setup and hold (``make flat-timing``)
     - +46.8 and +4.7 ps
     - +41.8 and +4.4 ps
   * - Flat insertion and skew (``make flat-clock``)
     - 552.3 and 74.9 ps
     - 561.0 and 75.8 ps
   * - Engine insertion and skew at SS (sign-off)
     - 253.8 and 30.1 ps
     - 253.9 and 30.1 ps
   * - Top insertion and skew at SS (sign-off)
     - 495.7 and 23.1 ps
     - 495.6 and 23.1 ps
   * - Engine drop, VDD and VSS (sign-off)
     - 0.345% and 0.345%
     - 0.345% and 0.345%
   * - Flat drop, VDD and VSS (``make flat-drop``)
     - 1.460% and 1.389%
     - 1.461% and 1.389%; the top's own cells 0.930% and 1.079%
   * - Power of the block (top's sign-off)
     - 390.32 mW
     - 390.33 mW
   * - Cell area, engine and top
     - 5,494.6 and 4,042.9 um2
     - 5,527.4 and 4,084.1 um2
   * - Cells of all levels (sign-off)
     - 114,707
     - 114,363, with the patched RTL's synthesis of the top
   * - Scan chains
     - 58, top chain 40 of 730
     - 58, top chain 40 of 731, output inverted
   * - Coverage, engine and top (lines)
     - 535 of 536 and 1,087 of 1,088
     - 535 of 536 and 1,090 of 1,091
   * - Mutants, engine (all and control)
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Mutants, top (all and control), default draw
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20, under the ECO configuration
   * - Mutants, top, second draw (``--seed 2``)
     - 25 of 30, 19 of 20 (release 1.0's RTL)
     - 26 of 30, 19 of 20, under the ECO configuration
   * - Spare distance (``make spare-distance``)
     - no spares
     - engine 26.37 um, top 38.53 um, against 25 um (missed, below)

The flat setup fell by 5.0 ps and the flat clock insertion rose by 8.7 ps.
This comes from extracting a layout read from DEF, not from the ECO: the
final stage reads the spliced DEF, and release 1.1's own final DEF read
and extracted by the same stage gives the top 53.7 ps of setup (58.7 ps
from its database), clock pins at 200.9 to 561.1 ps (197.6 to 552.3 ps),
and flat timing of +40.0 ps setup and +4.4 ps hold. The engine's DEF read
back alone changed the flat figures by 0.7 ps. The sign-off extracts the
DEF in both releases, and its slack moved by at most 1.4 ps.

The engine's abstract before and after has the same size, 287 pins with
the same shapes, direction and use, and the same 9 obstruction shapes
(``make abstract-compare``; a copy with one pin moved by 0.048 um fails).

What failed on the way
----------------------

- The ECO stage stopped at its first special wire: ``dbSBox_create`` takes
  a wire shape type, not the wire type ``ROUTED``.
- Spare cells placed on any free site could not be reached: the router
  found no access point for six spare pins under held M2 wires
  (DRT-0073). With at most two M2 wires over a cell, the flops shorted to
  held wires, because ``SDFHx1`` has M2 shapes of its own, and tie nets
  shorted too (11 violations that the router could not close). A spare
  cell now takes only sites with no M1 wire and at most one M2 wire above
  it, and a flop none.
- At the top the flops still shorted: the map of M2 wires kept one row
  segment for each row height, and the top's rows are split by the
  engines and macros. It now keeps every segment.
- The first placement of the groups exited where no place within reach
  had room, then aimed too widely and packed the groups' cells tens of
  microns apart. Groups now take the places with room that reach the most
  cells still out of reach, spread at most 4 um in x and 1.5 um in y,
  widened step by step where there is no room.
- The spare distance is missed at both levels. In the engine, the top rows
  of bank 1's north channel are 24.8 um from its fence's edge, and the
  rows at that edge hold no free site, so the group stands 26.37 um from
  42 cells. At the top, the 4 um column between the two pairs of prefetch
  macros holds 2,019 cells and, below y = 170 um, 13 to 29 free sites in
  every 10 um of height, against 107 for a group, so 629 cells are up to
  38.53 um from one. Spare sites would have to be reserved before
  routing; a metal-only ECO can only use the room that fill holds. The
  miss is listed in ``signoff/pending``.
- The ECO stage could not connect the new flop's SE to the scan-enable
  leaf, which is kept from optimization (ODB-0373); the stage clears the
  net's flag around the connection.
- The splice refused two rewired nets without a route: the D nets that
  lost their only load keep one pin and need none.
- ``make flat-timing`` failed on the ECO'd levels: 110 scan inputs untimed
  in mode ``shift``. They are the spare flops' SI pins, tied low with
  their groups and on no chain; the check now leaves them out and says
  how many.
- The sign-off allows at most 12 bench runs and the top had 11, so the
  tests of the interrupt are one run, ``test=error_irq``.
- The locked bench, run on the patched RTL with no test patch, fails run
  ``test=registers``: "ones written: register 004 reads 00000006, expected
  00000002". Its check of ``CTRL``'s reserved bits writes ones and expects
  bit 2 to read 0, which release 1.2 makes ``ERR_IRQ_EN``. The test patch
  changes that mask to the specification's ``32'h6``; the other ten runs
  of the locked bench pass on the patched RTL.

The tests of the interrupt
--------------------------

Run ``test=error_irq`` of the patched bench checks an error interrupt for
a read and a write error with ``ERR_IRQ_EN`` set, none with it clear,
``DONE``'s interrupt unchanged, W1C of the flag (and only the flag that
raised it) dropping the interrupt, clearing ``ERR_IRQ_EN`` dropping it,
the bit's reset value and read-back, and an error in mid-frame cleared by
the integration notes' handler, after which the frame completes and
``DONE`` raises the interrupt again, while a handler that writes ``DONE``
alone leaves it high. The meeting of a W1C clear with a new error of the
same kind is timed edge by edge. The bench holds the memory model's error
response and releases it 2, 1, 0 and -1 edges from the clear's effect,
for reads and for writes: the set wins at 0 and later, and the clear at
-1. Ten broken copies of the register block (no error term, clear winning
the meeting, a clear of ``ERR_IRQ_EN`` that does not drop the interrupt,
one W1C dropping both, ``ERR_IRQ_EN`` enabling ``DONE``'s interrupt, the
error term without its enable, ``ERR_IRQ_EN`` reading 0, W1C of ``DONE``
dropping the error interrupt, W1C leaving the interrupt, ``ERR_IRQ_EN``
masking ``DONE``) each failed the run. That the core reset clears
``ERR_IRQ_EN`` is checked, but no broken copy was run for it.

The top's mutants under the ECO configuration caught 27 of 30 and 19 of
20, the default draw. The survivors are those of release 1.1, with their
answers in the record "Coverage and mutants of both levels"; two mutants of the draw fell in the
register block and both were caught. The second draw (``--seed 2``),
run once under the ECO configuration after the release run, caught 26 of
30 and 19 of 20, at the bar of 26 for all modules. Its survivors (6, 14,
26, 27 and 98) are five of the six that release 1.0's second draw left,
each answered as equivalent in the record "Coverage and mutants of both levels"; the patched RTL
moved the draw, and mutant 3 is now set aside by rule.

Not checked
-----------

- Timing inside the engine at the top is read from the engine's views, as
  in release 1.1; ``make flat-timing`` covers both levels flat.
- The DEF round trip's effect on extraction was measured, not traced to
  its cause in the extractor.
- Spare cells are not simulated in use; their ties and open outputs pass
  ``structure``, ``lvs`` and ``gatesim``.
