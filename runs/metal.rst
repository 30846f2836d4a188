Revision in ID by a metal-only ECO
==================================

Release 1.3 gives ``ID`` its fields and the register map's revision 0x02
(``ID`` reads 0x5059_5202), and makes the change in the metal and via
layers of release 1.2's final top alone, with two of its spare gates. The
engine is not changed: release 1.3 uses release 1.2's ECO'd engine, its
views and its sign-off report. ``eco/revision_rtl.patch`` (the ``ID``
constant) and ``eco/revision_tb.patch`` are applied after release 1.2's
patches to a copy in ``build/metal/src`` (``make metal-sources``), the
patched top is synthesized with the release's settings, and ``make
metal`` runs the stages:

1. ``flow/eco/metal.py`` compares release 1.2's final top netlist, written
   from its layout, with the new synthesis, finds the fix of each changed
   register on the nearest spare group, proves it and writes it as Tcl
   data, with the spare table marked.
2. ``flow/eco/metal.tcl`` applies it on release 1.2's final database with
   OpenROAD's commands, checks that every cell stands as it stood, and
   routes the touched nets with every other net held as special wiring.
3. ``flow/eco/splice.py`` and ``flow/eco/finish.tcl`` of release 1.2 take
   the new routes into the held layout, mark every spare dont-touch again,
   check the router's rules and extract and time the result.

The top was then signed off whole with ``--record`` (``SIGNOFF OPEN``, 30
passed, only ``ir`` open as its ``tool:`` row) under
``signoff/pyr_top_metal.toml``, which includes the locked limits, keeps
ports, pins, pin order, outline, clock tree and base layers of release
1.2's final top DEF under ``[frozen]`` with no exception, and reads
``pyr_engine_eco``'s report for its ``levels`` check.

The fix
-------

The script simulates both netlists with 2,048 random patterns and finds
two registers whose next state differs, the answer register's bits 0 and
1 (``u_apb_bridge.u_answer.stored[0]`` and ``[1]``). Both differ under one
condition, which lies inside the decode of the access register's index
bits at ``ID``'s index: bit 0 goes to 0 and bit 1 to 1 there, outside
reset. The fix is an increment on old nets of release 1.2's netlist. The
script collects the nearest old nets of each kind that the fix can use
(each bit's old D net and its complement, the index decode and its
complement, the decode outside reset and its complement) and proves each
one's function exactly before it keeps it. It then searches the kinds of
the spare group nearest the answer register, one gate and then two, for a
gate whose output equals the new synthesis's D net. Signatures only
suggest a fix. Each is judged by truth tables over every leaf of both
cones, the flops of the reset synchronizer and reset delay among them, and
the cheapest that holds is taken (fewest gates, then fewest old nets to
reroute, pins to cut and wire).

.. list-table::
   :header-rows: 1

   * - Register
     - Spare gate (group ``spare_01``)
     - Inputs
     - Distance to the register
   * - ``u_answer.stored[0]``
     - ``spare_01_nor2_1`` (``NOR2x1``)
     - ``_11830_`` (the old D net's complement), ``_11895_`` (``ID``'s
       index outside reset)
     - 15.2 um
   * - ``u_answer.stored[1]``
     - ``spare_01_xor_0`` (``XOR2x2``)
     - ``_11836_`` (the old D net), ``_11895_``
     - 18.3 um

Bit 0 is ``old D & not (ID index outside reset)`` and bit 1 is ``old D |
(ID index outside reset)``, which the XOR gives because the old D net of
bit 1 is 0 wherever the condition holds. The condition net
``_11895_`` carries the reset, as review row MR-1 asks, so the answer
register still loads 0 in every reset cycle. The proofs:

.. list-table::
   :header-rows: 1

   * - Bit
     - Functional mode (``scan_en``, ``test_mode`` at 0)
     - Test inputs free
   * - 0
     - 18 leaves, 262,144 rows, none differing
     - 19 leaves, 524,288 rows, none differing
   * - 1
     - 19 leaves, 524,288 rows, none differing
     - 20 leaves, 1,048,576 rows, none differing

``make metal-edits-fails`` maps the first gate onto a wrong master of the
same pins: the proof then differs in 261,568 of 262,144 rows and the
script stops without writing an edit. The INV ``_21592_``, which drove
bit 0's old D net ``_11831_``, is left in place with no load.

Edits and routes
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Spares taken
     - 2 of group ``spare_01``'s 15 (NOR2x1, XOR2x2); 388 of 390 stay free
   * - Ties cut
     - 4 (both inputs of both gates); no input of a used gate stays tied
   * - Pins joined
     - 8: four gate inputs, two gate outputs, the two registers' D pins
   * - Nets routed
     - 7: the two new D nets, the three reused old nets, bit 0's old D net
       (left with its driver only, so with no route) and ``spare_01_tie``
   * - Nets held
     - 30,302 with wiring, every one equal to the start's after the splice
   * - Layers of the routed nets
     - M1 to M6
   * - Cells added, removed, moved, resized
     - 0, 0, 0, 0; the stage counts 372,287 cells, fill included, each with
       its master, place and orientation, before and after
   * - Router's violations on the spliced layout
     - 0

The new paths, from ``make metal-paths`` on the final database and its
parasitics:

.. list-table::
   :header-rows: 1

   * - Spare gate
     - Setup slack at SS
     - Hold slack at FF
     - New D net's wire
   * - ``spare_01_nor2_1``
     - +209.4 ps
     - +99.7 ps
     - 14.56 um
   * - ``spare_01_xor_0``
     - +165.8 ps
     - +105.2 ps
     - 17.81 um

``doc/images/pyr_top_metal_fix.png`` shows the channel west of the
bridge with the spare groups highlighted and the two taken gates and the
fix's new nets marked; ``doc/images/pyr_top_metal_routed.png`` shows the
whole top (``make metal-pictures``).

The reused nets now have 35.83 um (``_11830_``), 27.27 um (``_11836_``)
and 39.42 um (``_11895_``) of wire, and the tie net 7.02 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run ``eco``)
     - Release 1.3 (run ``metal``)
   * - Top sign-off
     - ``SIGNOFF OPEN``, ir open (``tool:`` row)
     - ``SIGNOFF OPEN``, ir open (``tool:`` row)
   * - Engine sign-off
     - ``SIGNOFF PASS``
     - the same engine and report, ``SIGNOFF PASS``
   * - Setup at SS, top
     - +59.9 ps
     - +59.8 ps
   * - Hold, top
     - +5.15 ps
     - +5.17 ps
   * - Flat setup, flat hold (``make flat-timing``)
     - +41.8 ps, +4.4 ps
     - +42.1 ps, +4.5 ps
   * - Insertion, skew (``make flat-clock``)
     - 561.0 ps, 75.8 ps
     - 561.0 ps, 75.8 ps
   * - Flat drop VDD, VSS; the top's own cells
     - 1.461%, 1.389%; 0.930%, 1.079%
     - 1.461%, 1.389%; 0.930%, 1.079%
   * - Engine-node drop (``tool:`` row)
     - 3.83%, 3.57%
     - 3.83%, 3.57%
   * - Block power
     - 390.33 mW
     - 390.33 mW
   * - Top wire
     - 314,268 um
     - 314,370 um
   * - Cells, all levels
     - 114,363
     - 114,363
   * - Scan chains
     - 58, chain 40 of 731
     - the same tables; 58 chains shifted through
   * - Coverage of the top
     - 1,090 of 1,091 lines
     - 1,090 of 1,091 lines, 446 of 447 branches
   * - Mutants of the top, default draw
     - 27/30, 19/20
     - 27/30, 19/20, survivors 8, 16, 27 and 92, none in the register
       block or the bridge
   * - ``[frozen]``: cells added, removed, moved, resized; nets rerouted
     - 401, 0, 0, n/a; 62 (against release 1.1)
     - 0, 0, 0, 0; 7 (against release 1.2)
   * - Spare distance (``make spare-distance``)
     - engine 26.37 um, top 38.53 um (missed)
     - the same (missed; a metal-only change cannot move a spare)

The project's own checks on release 1.3's levels (``make
metal-own-checks``: flat timing, flat clock, flat drop and its second
solver, scan shift through every chain, the floorplan and scan targets,
the abstract, both proofs and every check's failing twin) gave 30 passed,
1 open (the spare distance, listed in ``signoff/pending``) and 0 failed,
and ``make metal-handoff`` and ``make metal-handoff-fails`` pass.
The sign-off's ``equiv`` passes with the used spares in the netlist, and
``make eqcheck-metal-top`` proves the top after the fix equal to the
patched RTL from both resets, the engines compared at their pins. The same
proof of release 1.2's top against the patched RTL fails at
``apb_prdata[0]`` (``make eqcheck-metal-fails``). The gate-level runs of
the sign-off (``gatesim``, 24 items) pass with the two spare gates in use,
and the sign-off's ``faults`` plants five broken register blocks (the core
reset keeping ``ERR_IRQ_EN``, ``ID`` at revision 0x01, ``ID`` taking
writes, ``ERR_IRQ_EN`` reading 0, and ``ERR_IRQ_EN`` or an error flag
raising ``irq_done`` on its own)
and sees the bench fail on each.

What failed on the way
----------------------

- The first search took a fix that signatures alone suggested. Bit 1's
  proof then differed in 1,536 of 524,288 rows and the script stopped
  before writing edits. The old nets that a search may use are now proved
  for their function first, and every fix that signatures suggest is
  judged by its truth table before it is taken.
- The truth tables of the proofs took 22 minutes at 21 leaves, because
  each leaf's pattern was built by one shift a period. The patterns are now
  built by doubling, which gives the same words in seconds (checked on
  every size up to 12 leaves), and release 1.2's edit script, which shares
  the code, gives the same edits.
- The proof of release 1.2's top against the patched RTL ended with no
  answer until both resets were named, so ``make eqcheck-metal-top`` and
  ``make eqcheck-metal-fails`` both hold them at the start.

The locked bench
----------------

Run on the patched RTL without the test patch, the locked bench fails two
of its eleven runs, each on the value of ``ID``: ``test=registers`` with
"reset value: register 000 reads 50595202, expected 50595201" and
``test=apb_reset`` with "first access after presetn (sweep 0): completed 1
PSLVERR 0 data 50595202". The simulator stops a run at its first error,
so ``test=registers`` does not reach its ``CTRL`` read-back check, which
fails too when the run is let go on past its errors ("ones written:
register 004 reads 00000006, expected 00000002", as in release 1.2). The
other nine runs pass. The test patch sets the expected ``ID`` to the
specification's 0x5059_5202 and adds the checks of ``ID``'s fields, of
``ID`` ignoring writes, of the probe and of the core reset clearing
``ERR_IRQ_EN``; the patched bench passes all twelve runs.

Not checked
-----------

- The wire of the reused nets before the change was not measured, only
  after it.
- The top's second mutant draw (``--seed 2``), which is not part of the
  sign-off, caught 25 of 30 under this configuration, one under the bar,
  its six survivors those of release 1.0's second draw, each answered in
  the record "Coverage and mutants of both levels".
