RTL freeze
==========

The RTL is frozen at commit ``db59522``: the files under ``rtl/`` are as
that commit left them. Both levels were taken to GDS from them, and the
engine's sign-off passed on them. From now on the RTL changes only with a reason from a sign-off
report, a review finding or a failing test, given in the commit message
and in a run record.

The last RTL changes before the freeze and the reasons that called for
them:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ``e4df9f2``
     - assertion of one write per bank a cycle
     - the bank unit bench wrote both halves of a bank in one cycle, and the shared write-data register kept only one word
   * - ``2694404``, ``1932716``
     - ten scan chains per engine, 48 at the top
     - the first placement stitched 1,169 flip-flops into each of eight engine chains, over the limit of 1,000
   * - ``fe79a91``
     - the reset synchronizer's test bypass built from one AND-OR cell
     - the crossing check found a path from ``rst_n`` past the case analysis, through the consensus term of a synthesized mux
   * - ``db59522``
     - the engine's assertions kept off until three reset cycles have passed
     - the top's gate-level runs from random starts stopped on an engine assertion before the reset reached the engine; the engine netlist stayed byte-identical
   * - ``30c7f91`` to ``d365090``
     - top-level fixes during bring-up: a register per top unit for its reset, the bridge's refused accesses answered without reaching the core, DONE on the edge after the last write response, registered slice inputs, constant address bits dropped
     - failing top bench runs and trial-synthesis paths of the top

Outlines at the freeze, from runs ``route-first`` 3 and ``top-sixth`` of
the run table: the engine is 110.43 x 113.67 um (12,553 um2) and the die
394.47 x 246.51 um (97,241 um2).

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ``c6a45e9``
     - the bank read-word select of ``pyr_bank_memory`` reads zero for an index past 5, and the benches assert that every read and filter input load names bank 0 to 5
     - an index past 5 into the six read words gave X in the RTL where the netlist gave a value, so the engine's equivalence proof needed the golden's X values left free; with the change the proof holds with them held (``golden_x: free``), and the synthesis reference reports no X

The engine was synthesized and laid out again on this RTL, and the top
laid out again on the engine's new views (run ``closure`` of the run
table). No bank index past 5 occurs in any run of either bench, so the
zero default is never read: it is the one line that the engine's coverage
does not reach (535 of 536).


Release 1.1 changed the outlines and left the RTL as it was at ``c6a45e9``.
The limits of both levels were taken again from their locked copies, with
the top's die goal at 80,000 um2, and the new outlines are those of run
``area-recovery`` of the run table: the engine is 127.548 x 98.28 um
(12,535 um2) and the die 349.056 x 218.16 um (76,150 um2).

Release 1.2 leaves ``rtl/`` and ``tb/`` as they were and changes the
register block by an ECO. ``eco/rtl.patch`` adds ``ERR_IRQ_EN`` to
``rtl/top/pyr_registers.sv`` (the register, its ``CTRL`` write and read
bit, and the error term of ``irq_done``), and ``eco/tb.patch`` adds the
bench run ``test=error_irq`` and the new ``CTRL`` mask. Make applies both
to a copy in ``build/eco/src`` (record "Error interrupt and spare cells by
ECO").

Release 1.3 leaves ``rtl/``, ``tb/`` and release 1.2's patches as they
were. ``eco/revision_rtl.patch`` changes only the ``ID`` constant of
``rtl/top/pyr_registers.sv`` to 0x5059_5202, and ``eco/revision_tb.patch``
sets the bench's expected ``ID`` and adds the checks of ``ID``'s fields,
of ``ID`` ignoring writes, of the probe of ``ERR_IRQ_EN`` and of the core
reset clearing it. Make applies both, after release 1.2's, to a copy in
``build/metal/src`` (record "Revision in ID by a metal-only ECO").
