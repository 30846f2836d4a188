Proofs of the top's surviving mutants
=====================================

The sign-off's second mutant draw of ``pyr_top`` (``--seed 2``) on release
1.3's RTL leaves six survivors: 3, 6, 14, 26, 27 and 98. Until now each was
answered by reasoning and by lockstep simulation only. This record gives
what was run to settle each one from reset with the equivalence checker,
and what that found. You repeat the draw with::

   make metal-sources
   signoff run signoff/pyr_top_metal.toml --only mutants --seed 2 -j 4 --out build/mutants/top_seed2_grade

It ran in 9 min 56 s and gave the same six survivors as the records::

   FAIL  mutants      1 of 2 items passed, 594 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent, 2 set aside)

The mutated sources
-------------------

The sign-off writes every mutant of a draw into one netlist,
``build/mutants/top_seed2_grade/mutants/mutated.v``, where a select bit turns each
one on. Each survivor's change was read at its select bit there and written
again as a patch of release 1.3's sources in ``tests/mutants/mN.patch``.
``make mutant-source-N`` copies ``build/metal/src/rtl`` to
``build/mutant_proofs/mN/src``, applies the patch with no fuzz and stops if the
copy is unchanged. Two of the patches differ in form from the sign-off's
change, because the mutated instance shares its module with unmutated ones:

- 3 and 98 patch ``pyr_bank_memory`` and so reach every engine, where the
  sign-off mutates engine 2 (3) or engine 0 (98) alone. Both are proved on
  ``pyr_engine``, which every engine instance uses.
- For 3, the sign-off's case item 1 becomes a second item 0. The patch reads
  zero for bank 1 and ``words[0]`` for bank 0, where the sign-off's
  ``$pmux`` has two selects on. No coarse read reaches bank 0 or bank 1.

Each mutated level is synthesized with the release's script (``make
mutant-synth-N``), whose self-check proves the netlist against the mutated
RTL. ``make mutant-proof-N`` then proves
that netlist against release 1.3's unmutated RTL with
``tools/eqcheck_level.py``, from both resets held for 32 ticks (the
``rst_n`` minimum), with ``scan_en`` and ``test_mode`` at 0, in mode replace
and with 2 threads. The top is proved with the four engines as boxes, and
``pclk`` and ``clk`` listed as clocks, as ``eqcheck-metal-top`` does.
Survivors 3 and 98 are proved on ``pyr_engine`` with its macros as boxes.
Only exit 0 is a proof.

Results
-------

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it changes
     - Method
     - Result
   * - 3
     - engine 2, bank 1 of the coarse read-word select reads zero
     - proof on ``pyr_engine``
     - no answer (exit 2) at 489 s of a 600 s budget, and at 1,016 s of 1,500 s
   * - 6
     - the prefetch queue's push write is enabled in every cycle, reset included
     - proof on ``pyr_top``
     - no answer (exit 2) at 463 s of 600 s, and at 1,009 s of 1,500 s
   * - 14
     - staging macro 0's wide data select reads its priority's bit 0 as 0
     - proof on ``pyr_top``
     - not equivalent (exit 1) after 23 s, with the engines' outputs free
   * - 26
     - bit 6 of prefetch queue entry 10's reset value inverted
     - proof on ``pyr_top``
     - no answer (exit 2) at 444 s of 600 s
   * - 27
     - the reset write of burst table entry 3 goes to entry 2
     - proof on ``pyr_top``
     - not equivalent (exit 1) after 65 s, after write responses with no burst outstanding
   * - 98
     - engine 0, bank 1's coarse read enable taken without its bank match
     - proof on ``pyr_engine``
     - no answer (exit 2), the 600 s wall budget ran out

No survivor was proved equivalent. ``make mutant-proofs`` runs the proofs
of 3, 6 and 26 in turn and fails. It was run whole only with a budget of
60 s, to see it count and fail::

   mutant-proofs: 0 passed, 3 failed

Survivors 3, 6 and 26 end without an answer (exit 2): the checker used up
its budget searching for a relation between the two designs' registers
that holds in every step, and found none.

For 6 and 26 the relation needed is that a queue entry differs only while
it is not held, and for 3 that the level controller's ``pass_level`` is
never 3, so the coarse level is never 0 and the coarse bank is 4 or 5.
Runs of 3 and 6 with a budget of 1,500 s (``make mutant-proof-3
MUTANT_BUDGET=1500``) ended in the same way at 1,016 s and 1,009 s. A
run of 3 in which the checker chose the unset registers' values after
reset, as it proposed, also ended without an answer (466 s). That setting
came from a copy of the equivalence script that is not committed.

Survivor 98 adds a port B read of bank 1's macros to every coarse read,
which changes their ``ce_in`` and ``addr_in`` pins. The proof compares a
box at its pins, so it cannot prove this mutant even where no output
changes.

Survivor 14's proof finds a difference at bit 254 of staging macro 0's
write data (``wd_in``) in frame 75 of its trace.
Its trace has the line writers of engines 0 and 2 both requesting in the
same cycle while the arbiter still holds its reset priority, with no tile
ever sent to an engine (``u_spine.tile_valid`` stays 0). The boxed engines
give their outputs freely, which a real engine does not without a tile, so
this is no input sequence of the top. A proof of the top with the engines'
RTL in place was not run.

Survivor 27's proof differs at ``apb_prdata[0]`` in frame 228 of its trace,
about 82 ticks after the resets end, with the suspects on
``u_axi_write.burst[3]``. In the trace BVALID stays high across the end of
the reset, and BREADY takes responses while no write address was sent.
Each response moves the response pointer, the fourth one reads entry 3,
which the mutant leaves unset, and a set last-burst bit there counts a
record in ``TILES_DONE``. The sequence breaks the AXI rule that a write
response follows the burst's last W beat, which the slave side of the
system obeys, and the trace's two clocks tick at the same rate. The test
that shows it in the simulator, from RTL reading and not yet run, is:

1. Run a frame in which the last burst written to entry 3 of the burst
   table (bursts counted from 0 since the reset, index 3 modulo 4) closes
   a record, so that the entry holds a set last bit.
2. Assert ``rst_n`` for at least 32 cycles with ``presetn`` high, and
   release it.
3. With no write address sent, give four write responses (BVALID with
   BRESP OKAY while BREADY is high).
4. Read ``TILES_DONE`` (0x28). The unmutated design reads 0. The mutant
   reads 1.

The RTL's own assertion ``outstanding_bounded`` in ``pyr_axi_write``
fails on the first of these responses in both designs, so the test has to
expect that failure.

The proof that must fail
------------------------

``make mutant-proofs-fails`` runs the same proof on mutant 20 of the same
draw, which the bench catches (``test=apb_reset``). Its sign-off change,
bit 37 of the write address slice's main register stuck at 1, is taken
where the register leaves the slice, because ``pyr_register_slice`` has
other instances. The proof failed as it must, in 14 s, with a difference at
``m_axi_awaddr[39]`` in frame 65::

   mutant-proofs-fails: mutant 20 differs, as it must

What stays open
---------------

- No survivor has a proof. 3, 6 and 26 need an invariant that the checker
  did not find in 600 s (1,500 s for 3 and 6), and 98 cannot be proved at the engine with its
  macros as boxes.
- 14 rests on the engines' timing (engine 2's first line comes at least
  1,024 cycles after engine 0's first grant), which a proof with boxed
  engines does not see.
- 27 changes an output only after write responses that the bus rules
  forbid. The test above was not run, and the bench was not changed.
- In the sign-off run each survivor passed all twelve bench runs, about
  212 us of simulated time or 225,000 ``clk`` cycles for each mutant. That
  run judges the bench's checks only and compares no outputs. The 54
  lockstep runs of each mutant in the verification record were not
  repeated.
