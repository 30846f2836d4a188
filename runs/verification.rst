Coverage and mutants of both levels
===================================

These are the sign-off's coverage and mutant checks of ``pyr_engine`` and
``pyr_top``, before and after the bench changes listed below. You repeat
them with::

   signoff run signoff/pyr_engine.toml --only bench,coverage -j 2 --out build/verify/eng_cov
   signoff run signoff/pyr_engine.toml --only mutants -j 2 --out build/verify/eng_mut
   signoff run signoff/pyr_top.toml --only bench,coverage -j 2 --out build/verify/top_cov
   signoff run signoff/pyr_top.toml --only mutants -j 2 --out build/verify/top_mut

The bars are 90% of lines and of branches at each level, 26 of 30 mutants
drawn over all modules and 14 of 20 more in control logic. Each draw is the
default one, without ``--seed``.

Coverage
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Lines before
     - Branches before
     - Lines after
     - Branches after
   * - ``pyr_engine``
     - 100% (522 of 522)
     - 100% (189 of 189)
     - 100% (522 of 522)
     - 100% (189 of 189)
   * - ``pyr_top``
     - 100% (1,075 of 1,075)
     - 99.3% (436 of 439)
     - 100% (1,074 of 1,074)
     - 100% (437 of 437)

On the RTL of the closure run, whose bank read-word select gives zero for
an index above 5, the whole sign-offs read 535 of 536 lines and 198 of 199
branches for the engine and 1,087 of 1,088 lines and 446 of 447 branches
for the top. The one line and branch missed at both levels is that zero
default, which no bank index reaches, as the benches assert. It has no
coverage exclusion.

The three branches that the top missed before:

- the tile walk waiting for a busy prefetch slot, in ``pyr_tile_sequencer``:
  no run gave it more tiles than engines while the engines kept pace with
  the reads. The ``full`` run now adds a 24-tile frame behind write
  channels that are ready 40% of the time, so both slots wait for an engine;
- the level controller starting decimate 0 straight after band 2, which
  the top reached only when an engine's next tile had loaded by then; the
  same frame reaches it, and the engine bench always had;
- the test-mode arm of the reset synchronizer's bypass. The ``reset_min``
  run now drives ``test_mode`` at 1. The synchronizer has since become one
  AND-OR cell, so the arm is no longer a branch, but the run still checks
  the bypass (below).

No code is excluded: neither configuration has a ``[[coverage.exclude]]``
entry.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Level
     - All modules, before
     - Control, before
     - All modules, after
     - Control, after
   * - ``pyr_engine``
     - 28 of 30
     - 20 of 20
     - 29 of 30
     - 20 of 20
   * - ``pyr_top``
     - 27 of 30
     - 19 of 20
     - 27 of 30
     - 19 of 20

The top's first count was taken with the runs file's eleven runs, the
test-mode check and the slow-write frame already in place. Mutants that
the sign-off proved to change no output, or set aside by its rule for RAM
pins and scan mode, are left out of the counts.

Survivors and their answers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Engine 0, ``pyr_level_control``: bit 2 of the drain length inverted, so
decimate passes drain 10 cycles instead of 14 and band passes 12 instead
of 8. The data stay right and the steady tile time stays at 1,861 cycles,
because the changes cancel over a tile. Answered: the ``workload`` and
``cases`` runs now hold every record's first beat to 1,091 cycles and its
last beat to 1,860 cycles after the tile's 512th load beat, from the pass
table of the specification (section Passes and schedule), and the steady
tile time to exactly 1,861. The mutant now fails the ``cases`` run.

Engine 32, ``pyr_bank_memory``: bit 0 of the coarse read tag stuck at 1,
so the expand filter also takes the coarse words before the first
emitted one into its line buffers. No test can see it: each line row is
a shift register as deep as the words a row emits, so the extra words
enter first and are shifted out before any read; in the residual rows
they land in rows that no read uses again before the next band pass
refills them, and the packer's queue takes only valid beats. A copy of
the RTL with this change passed every engine run and eight more stall
seeds. It stays a survivor.

Top 8, ``pyr_gated_register``: the clock gate of a line assembler's beat
register stays closed in reset, so the register keeps its value. No test
can see it: a line is written to staging only when both its beats have
arrived since the reset, and the register's reset only keeps gate-level
runs free of unknowns. It stays a survivor.

Top 16, ``pyr_arbiter`` of staging macro 1: the first line writer is
dropped from the masked requests. The grant differs only while the
arbiter's priority is still at its reset value with both line writers
requesting, that is before the macro's first grant after a reset with
engines 1 and 3 both holding a full line. Engine 3 takes its first tile
two loads after engine 1, so its first line comes at least 1,024 cycles
later and that state is not reached. A watch of that state in the
unmutated design counted no such cycle in the 54 lockstep runs of the
review draw below. It stays a survivor.

Top 27, ``pyr_level_control`` in engine 1: bit 0 of the drain counter
stuck at 0, which shortens every drain. At the top it changes only
timing, which the top's record and bus checks do not pin. It is answered
in the engine bench: a copy of the engine RTL with this change fails the
``workload`` and ``cases`` runs on the new timing check (first beat at
1,084 cycles, last at 1,831).

Top 92, ``pyr_clock_gate`` of a packer queue entry in engine 2: the gate
no longer opens in reset. The entry registers have no reset and are read
only after a beat has been written into them, so nothing changes. The
engine level proved the same kind of mutant equivalent. It stays a
survivor.

Review draw
~~~~~~~~~~~

A second draw (``--seed 2``) checks the benches against mutants that the
default draw does not hold. You repeat it with::

   signoff run signoff/pyr_engine.toml --only mutants --seed 2 -j 4 --out build/mutants/eng_seed2_now
   signoff run signoff/pyr_top.toml --only mutants --seed 2 -j 4 --out build/mutants/top_seed2_after

The bank memory's read-word select now gives zero for an index above 5,
which moved a few mutants of ``pyr_bank_memory`` in both draws. All the
counts below are on that RTL. The "before" counts of the top come from
the same command with the bench as it was, into
``build/mutants/top_seed2``.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules, before
     - Control, before
     - All modules, after
     - Control, after
   * - ``pyr_engine``
     - 29 of 30
     - 18 of 20
     - 29 of 30
     - 18 of 20
   * - ``pyr_top``
     - 23 of 30
     - 18 of 20
     - 25 of 30
     - 19 of 20

No engine file changed for this draw, and the engine's counts are the
same on the bench as committed. The top still
fails the bar over all modules, which needs 26 of 30. Three of its nine
survivors are now caught. The other six changed no output in the 54
lockstep runs of each beside the RTL; that shows only the states those
runs reached, and release 1.4's proofs of them from reset ended without
an answer (record "Proofs of the top's surviving mutants").

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - 34
     - engine 0's registered reset stuck at 0
     - caught by ``workload``
   * - 16
     - staging macro 1, bit 1 of the masked request stuck at 0 in the lowest-requester pick
     - caught by ``full``, which hangs
   * - 95
     - staging macro 0, the priority never updated
     - caught by ``full``, W idle for 3 cycles inside a burst
   * - 3
     - engine 2, the coarse read-word select of bank 1 reads zero
     - equivalent, checked by simulation
   * - 98
     - engine 0, bank 1's coarse read enable taken without its bank match
     - equivalent, checked by simulation
   * - 6
     - the prefetch burst queue's reset value stuck at all ones
     - equivalent, checked by simulation
   * - 26
     - bit 6 of the prefetch burst queue's reset value inverted
     - equivalent, checked by simulation
   * - 27
     - one reset write of the write master's burst table goes to the neighbouring entry
     - equivalent under the bus rules, checked by simulation
   * - 14
     - staging macro 0, the wide data select reads its priority's bit 0 as 0
     - equivalent in every reachable state, checked by simulation

On the patched RTL of release 1.2, under ``signoff/pyr_top_eco.toml``,
the top's second draw caught 26 of 30 and 19 of 20. Its survivors are
mutants 6, 14, 26, 27 and 98 of the table above, and mutant 3 is set
aside by rule.

Engine 0's lost reset. The sign-off's mutant runs start every register at
one, so engine 0 never leaves that state and never takes a tile, and the
other three engines carry every frame. ``workload`` now fails when an
engine's mean record time is above 2,100 cycles, and the mutant gives
2,529 to 2,621. From a start of zeros ``core_reset`` already fails on it,
because engine 0 keeps its tile through the core reset and then writes a
record outside the record areas.

Staging macro 1's masked request. After a grant to engine 1 the arbiter
grants neither line writer while engine 3 requests, until the write
reader takes a grant, and the reader asks only for a chunk that is
already closed. The new frame of ``full`` keeps the write channels shut
for 6,000 cycles, until all four engines have stalled on their first
records, and then opens them at once. Both line writers of each macro
then meet, and the mutant's frame never finishes (no ``irq_done``
40,001 cycles into it).

Staging macro 0's priority. The mutant turns the arbiter into a
fixed-priority one, which changes only the order of grants. Each staging
macro serves every requester within three cycles (the interface
specification, section Bus behaviour), so inside a burst W waits at most
two cycles for its next line, and every frame now fails above that. In
the runs file's runs the unmutated design leaves W idle for at most one
cycle inside a burst. The mutant reaches three in the new frame of
``full``. A shut of 2,000 cycles, tried while that frame was chosen, gave
the unmutated design two.

The coarse select and the coarse read enable. The coarse stream reads
level ``pass_level + 1`` with a pass level of 0 to 2, and the
specification (section Level placement) puts levels 1 to 3 in banks 4
and 5. No coarse read reaches bank 1, so the mutated select is never
used, and the extra port B reads of bank 1 load a read-data register
that no coarse load selects. Port A keeps priority at each macro, so the
load writes and fine reads are unchanged.

The prefetch queue's reset value. An entry moves to the head only while
the queue holds a burst, and the pointers and the count reset together,
so every entry is written after a reset before it is read.

The burst table's reset write. The data side reads an entry only while
bursts wait for their data, and every such entry has been written since
the reset. The response side reads one with each write response, which
the bus rules allow only for a burst that has sent its last W beat.
Because ``rst_n`` also resets the AXI interface, no response of an
abandoned burst comes after a core reset. A response with no burst
outstanding would show the mutant.

The wide data select. It differs only while macro 0's arbiter is still at
its reset priority with both line writers requesting. Engine 2 takes its
first tile two loads after engine 0, so its first line comes at least
1,024 cycles after engine 0's first grant, and that state is not reached.

How they were checked. The sign-off's mutated netlist of each draw ran
beside the unmutated RTL in one bench, with every output compared at
each falling clock edge after the first reset. Both the harness and the
netlist copies are in ``build/mutants`` and are not committed. The top's
six ran the eleven runs and seven more (``edges`` and ``errors`` at seeds
5 and 6, ``full``, ``core_reset`` and ``apb_reset`` at seed 5), from zero,
all-ones and random starts, 54 runs for each mutant with the new frame of
``full`` among them. No output differed in any cycle. Watches in the
unmutated design counted the states that the arguments exclude (both line
writers of a staging macro at its reset priority, a coarse read below
bank 4, and a queue entry or burst entry used before it was written since
the reset) and found none in those 54 runs. A proof of the queue's reset
value (6) by the equivalence checker, the mutated prefetch unit against
the original after a reset, ended without an answer after 536 seconds.

The engine's three survivors are the reset of the expand filter's fill
flag, which its inputs clear in the first cycle of any reset, a flush
token loading the fine filter input register, whose word the decimate
filter drops, and the decimate filter's first-column flag loading without
a beat. The bank's read-macro select, a fourth survivor on the earlier
RTL, is no longer drawn. The engine's mutated netlist ran in the same
lockstep under a copy of the engine bench, with its eight runs, ``stall``
at seeds 5 to 12 and ``reset`` at seeds 2 and 3, 54 runs for each mutant,
and no output differed. A copy of the engine RTL with each change also
ran in lockstep at both bank shapes, ten runs from each of the three
starts. At the 128x64 shape no output differed for any of the three. At
the 256x32 shape the first-column flag changes 7 of the 16 L2 beats of
a record, because that shape's stalls leave gaps inside a decimate pass,
and the engine bench fails on it there in every run, ``workload`` and
``cases`` among them. The other two changed no output at that shape
either. A proof of the fill flag on the expand filter alone found a
difference in its 24th cycle, with all the filter's inputs free. The
level controller restricts those inputs, so that proof does not settle
the mutant. No new engine test is needed.

Bench changes
-------------

Engine bench:

- the design lists the runs file's eight runs, with the ``stall`` run at
  seeds 1 to 4 (five runs before); the eight take about 1 second together;
- the record checker records each record's first and last beat cycles
  from its 512th load beat, and the ``workload`` and ``cases`` runs check
  them and the steady tile time against the pass table (skipped when a
  define selects the 256x32 bank shape, whose stalls add cycles).

Top bench:

- the design lists the runs file's eleven runs, with second seeds of
  ``edges`` and ``errors`` (nine runs before); the eleven take about
  4.2 seconds together;
- ``reset_min`` drives ``test_mode`` at 1 and checks that BREADY follows
  ``rst_n`` one edge after it rises, and that a short pulse clears the
  registers because the register block's delayed reset follows the core
  reset at once; back in mode ``func`` the same pulse leaves them, and a
  reset of the minimum length clears them;
- ``full`` adds the 24-tile frame behind slow write channels;
- ``registers`` rejects a width of 8,224 and a height of 16,352, and
  checks that an invalid START leaves ``DONE`` and ``TILES_DONE`` while a
  valid one clears ``TILES_DONE`` and not ``DONE``;
- the memory model holds every AXI valid and ready output at 0 until the
  third ``clk`` edge after ``rst_n`` rises and wants BREADY high from that
  edge, as the interface specification (section Resets) states; it had
  allowed them from the second edge.

Top bench, for the review draw:

- the memory model counts the longest run of cycles without WVALID
  inside a write burst whose first beat has been sent, and every frame
  fails above two cycles, as derived under Review draw;
- ``workload`` also fails when an engine's mean record time is above
  2,100 cycles. At its read latency the spine sends a tile every 512
  cycles and each of four engines takes one every 2,048, while three
  engines could not go faster than a tile every 620 cycles (1,861 / 3).
  The unmutated design gives 2,051;
- ``full`` adds a 24-tile frame whose write channels stay shut for 6,000
  cycles and then open at once;
- the runs file still holds eleven runs, which take about 4.1 seconds
  together in the sign-off's bench check (``build/mutants/top_cov``).

Each new check was seen to fail on a mutant: the pace check on 34, the
W idle check on 95 and the shut-write frame on 16.

Open points
-----------

- The pass timing check pins the RTL's present schedule: a change that
  moves a pass must change the pass table and the bench's three constants
  together.
- The top's second draw stays below its bar over all modules, at 25 of
  30 against 26. Its six survivors changed no output in the lockstep
  runs, and neither the sign-off's own proof nor release 1.4's proofs
  from reset decided them in their time. They stay survivors.
- The W idle bound of two cycles is exactly what round-robin arbitration
  allows, and the fixed-priority mutant passes it by one cycle only. A
  change of the write reader's pipeline must revisit the bound.
- The 256x32 design's configuration runs no mutants check, so the
  first-column mutant that its runs catch counts in no draw.
- In a four-state simulation the top bench stops in its first cycles on
  AXI outputs that are unknown before reset, with or without the changes
  above. The sign-off runs it two-state, and the four-state reset check
  (``make reset-x``) has its own bench.
- Beyond the W idle bound and the workload pace, the top bench checks no
  cycle timing, so other timing-only changes inside the top (drain
  lengths, for example) are seen only where the engine bench sees them.
- The top's coverage is now 1,087 of 1,088 lines and 446 of 447 branches
  (``build/mutants/top_cov``). The point missed is the default arm of the
  bank memory's read-word select, which no index reaches, so no run can
  cover it. The Coverage table above was taken before that arm came in.
  Leaving the arm out of the count needs a ``[[coverage.exclude]]`` entry
  with that reason in the sign-off configuration.

Gate-level runs of both levels pass with the checks before the review
draw, from random starts and from all ones. The top's had first failed
from random starts at the first edge, on an engine assertion that was
live before reset had acted; the engine's assertions now wait three reset
cycles. The whole sign-off of release 1.0 ran the top's gate-level runs
with the W idle check, the pace check and the shut-write frame, and they
passed (22 of 22).

No functional RTL bug was found.

Bank shape 256x32 at engine level
---------------------------------

The sign-off's bench never overrides the design's parameters, so the
256x32 bank shape is a design of its own: ``pyr_engine_256x32``
(``tb/shape/pyr_engine_256x32.sv``) sets the engine's ``BANK_SHAPE`` to
``"256x32"``, and its design description runs the engine bench's
``workload`` and ``cases`` runs on it with the defines ``ENGINE_DESIGN``
and ``ENGINE_BANK_SHAPE``. CI runs its design and bench checks::

   signoff run signoff/pyr_engine_256x32.toml --only lock,design,bench -j 4 --out build/ci/pyr_engine_256x32

.. code-block:: text

   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        5 of 5 items passed, 20 s
   figures: bench_tile_cycles=1876

An ``[[extra_bench]]`` entry in the engine's own configuration was tried
first. It passed the coverage check, but the mutant check builds that
bench against the mutated RTL, which has no ``BANK_SHAPE`` parameter, and
stopped (``Parameter not found: 'BANK_SHAPE'``), so the entry was dropped.

Pass timing
~~~~~~~~~~~

In the 256x32 shape the controller stalls the G2 stream for each G3
access of the last two passes, 15 cycles a tile (specification, section
Bank-to-macro map). The stalls come after band 0, so a tile loaded on an
idle engine sends its first beat in the same cycle as in the 128x64
shape and its last beat 15 cycles later. The next tile's load still
starts when band 0 is done and ends in the same cycle, but its decimate 0
waits for the stalled passes, so a tile loaded behind a busy engine sends
both beats 15 cycles later. The ``workload`` and ``cases`` runs check
these figures, counted from the tile's 512th load beat, and the
``workload`` run also checks the steady tile time.

.. list-table::
   :header-rows: 1

   * - Figure, in cycles
     - 128x64
     - 256x32
   * - First beat, idle engine
     - 1,091
     - 1,091
   * - Last beat, idle engine
     - 1,860
     - 1,875
   * - First beat, behind a busy engine
     - 1,091
     - 1,106
   * - Last beat, behind a busy engine
     - 1,860
     - 1,890
   * - Steady tile time
     - 1,861
     - 1,876

In the 128x64 shape a tile's load ends in the cycle in which the previous
record ends, so no record there counts as loaded behind a busy engine.
The specification (section Passes and schedule) now gives these figures
for the 256x32 shape. They were first measured by the ``workload`` run in
that shape: 1,876 cycles, the pass table's 1,861 plus the 15 stall
cycles::

   FIGURE tile_cycles 1876
   timing: mean tile time 1876 cycles in the bank shape 256x32, 1876 expected
   timing: 8 of 8 records on time in the bank shape 256x32: 1091 and 1875 cycles after an idle load, 15 more behind a busy engine (7 records)

Runs
~~~~

All eight runs of the runs file passed in the 256x32 shape with the RTL's
assertions on, the three-cycle read assertions of ``pyr_bank`` and
``pyr_bank_memory`` among them. Each run took under 0.3 s, build
included.

Two copies of the RTL, kept outside the project, were run in both shapes
with ``workload`` and ``cases``:

.. list-table::
   :header-rows: 1

   * - Copy
     - 128x64
     - 256x32
   * - A fourth read cycle in the 256x32 shape: the macro words are
       registered once more, and the read tracking is delayed with them
     - both pass
     - both fail: the three-cycle read assertions of ``pyr_bank`` and the
       input assertions of ``pyr_bank_memory`` from about 522 ns, and every
       record segment differs (29 checks in ``workload``, 25 in
       ``cases``)
   * - Decimate drain of 15 cycles in the 256x32 shape
     - both pass
     - both fail on pass timing alone: last beat 1,878 cycles after an
       idle load, tile time 1,879

Note that the pass timing check does not see the fourth read cycle. The
records of that copy left at the expected cycles with wrong data, and the
assertions and the record comparison catch it.

With these bench changes the sign-off's design, bench, coverage and
mutant checks of ``pyr_engine`` passed in these runs::

   signoff run signoff/pyr_engine.toml --only design,bench,coverage -j 4 --out build/shape256/cov
   signoff run signoff/pyr_engine.toml --only mutants -j 4 --out build/shape256/mut

Lines reached 535 of 536 and branches 198 of 199. The one miss is the
default arm of the bank-word select in ``pyr_bank_memory``, which no bank
index reaches. The mutant check caught 30 of 30 over all modules and 20
of 20 in control logic.

What is not checked:

- The mutant check is not part of the 256x32 design's CI step. A trial
  with the two runs alone caught 25 of 30 over all modules, under the bar
  of 26, because the 128x64 runs (``stall``, ``reset``, ``ignore``) are
  not repeated there.
- The coverage and mutant figures of this file are those of the 128x64
  runs.
- Gate-level runs do not apply, because the netlists hold the 128x64
  shape alone.
- The ``stall``, ``reset`` and ``ignore`` runs check no pass timing in
  either shape.

Release 1.3
-----------

On the RTL with both releases' patches, under ``signoff/pyr_top_metal.toml``
(run ``metal``), the top's coverage is 1,090 of 1,091 lines and 446 of 447
branches; the miss is the same default arm of the bank-word select in
``pyr_bank_memory``. The default mutant draw caught 27 of 30 over all
modules and 19 of 20 in control logic, with the survivors of release 1.1
and 1.2 (8, 16, 27 and 92, answered above); none lies in the register
block or the APB bridge, which the patch changes, so no check was added
for a survivor. The second draw (``--seed 2``), run once after the
record run, caught 25 of 30 over all modules, one under the bar of 26,
and passed in control logic. Its survivors are mutants 3, 6, 14, 26, 27
and 98, the six of release 1.0's second draw, each compared above by
lockstep simulation only; mutant 3, set aside by rule in release 1.2's
draw, is drawn and survives again here, as in release 1.0. No test
catches them and no proof from reset has decided them (record "Proofs of
the top's surviving mutants"), so this draw stays a listed miss.

The sign-off's ``faults`` plants five broken copies of the patched register
block and sees the patched bench fail on each:

.. list-table::
   :header-rows: 1

   * - Fault
     - First run that fails
   * - the core reset leaves ``ERR_IRQ_EN`` set
     - ``test=core_reset``: "ERR_IRQ_EN survives a core reset"
   * - ``ID`` at release 1.2's value 0x5059_5201
     - ``test=apb_reset``: the first access after ``presetn`` reads 50595201
   * - ``ID`` takes writes
     - ``test=registers``: "ID after a write: register 000 reads 00000000"
   * - ``CTRL`` bit 2 reads 0
     - ``test=core_reset``: ``CTRL`` before the core reset reads 00000000
   * - an error flag or ``ERR_IRQ_EN`` raises ``irq_done`` on its own
     - ``test=registers``: ``irq_done`` high during the probe

The first of these is the broken copy that release 1.2's list lacked.
Release 1.2's run ``test=error_irq`` already read ``CTRL`` after a core
reset, and with the fault it fails there too; the new check in
``test=core_reset`` sets ``ERR_IRQ_EN`` alone and with ``IRQ_EN``.

Release 1.4
-----------

The grade's top bench is release 1.3's with the grade's test patch
(``eco/grade_tb.patch``), at a ``clk`` period of 869.6 ps. Under
``signoff/pyr_top_1150.toml`` (run ``grade``) its twelve runs pass, the
coverage is 1,090 of 1,091 lines and 446 of 447 branches (the same
default arm of the bank-word select in ``pyr_bank_memory``), and the
default mutant draw catches 27 of 30 over all modules and 19 of 20 in
control logic, with release 1.3's survivors 8, 16, 27 and 92. The
gate-level runs pass on the grade's synthesized top. The grade's engine
bench passes its eight runs at 869.6 ps, with 1,861 cycles a tile.

Test ``error_irq``. Release 1.2's test timed each meeting of a clear and
a new error by waiting for a ``pclk`` edge at the same phase after a
``clk`` rise, within 0.5 ps, as the clear that it had measured, and gave
up after 400 ``pclk`` cycles. On the bench's 1 ps grid that phase comes
back every 87 ``pclk`` cycles at 869.6 ps and every 118 at 943.4 ps, but
only every 417 at 833.3 ps (a period of 834 ps on the grid), so the test
failed there with "no pclk edge at 0.655 ns after a clk edge". The grade's
patch takes a ``pclk`` edge at another phase when every ``pclk`` edge of
the clear falls between the same two ``clk`` edges as in the measured
clear, so that the design sees the same order of edges, and searches for
at most as many ``pclk`` cycles as the period has picoseconds. Two checks
are new: the measured clear's edge counts must match those that the
period predicts, and each meeting's counts must match the measured ones.
Every check of the test stays. ``make bench-period`` runs ``error_irq`` on
the grade's sources at 833.3, 869.6 and 943.4 ps and passes, and ``make
bench-period-fails`` sees release 1.3's test fail at 833.3 ps with its
known message. A register block whose clear wins over the set, a bench
that takes any edge and a bench that ignores the ``clk`` fall each failed
the patched test at all three periods (copies in the build folder, not
committed).

Surviving mutants. The six survivors of the top's second draw were given
sequential proofs from reset (record "Proofs of the top's surviving
mutants"). None ended equivalent: 3, 6, 26 and 98 gave no answer within
their budgets, and 14 and 27 differ only with the engines boxed and their
outputs free, or after write responses that the bus rules forbid. The
cycles compared for them are the sign-off's bench runs (about 225,000
``clk`` cycles for each) and release 1.0's 54 lockstep runs; the draw
stays a listed miss.

CI. The grade adds two levels, and CI was about 18 minutes. The grade's
placements and early checks now stand in for release 1.1's, whose final
layouts ``make signoff`` holds by their recorded digests
(``make release-1.3-identity``). The top's coverage and mutants run on the
grade's configuration, whose RTL is release 1.3's, and the benches of
releases 1.1 and 1.2's tops, which release 1.3's and the grade's patched
copies supersede, are left out; their lock and design checks stay. Step
times of the CI run on a clean clone are in the release record.

Release 1.5
-----------

The part's benches are release 1.3's with the grade's test patch, on the
part's RTL with the macro clock gates (``eco/lp_rtl.patch``), at a
``clk`` period of 943.4 ps. Under ``signoff/pyr_engine_lp.toml`` and
``signoff/pyr_top_lp.toml`` (run ``lp``) the engine's eight runs and the
top's twelve pass with every assertion in, the new wrapper assertion
``macro_clock_follows_enable`` among them: in each ``pyr_bank`` and in
each prefetch and staging wrapper it compares, at every ``clk`` edge
outside reset and shift, whether the macro's gated clock rose in the
cycle before with the chip enable that the gate took. ``make
lp-gate-check`` runs both workloads with it, and ``make
lp-gate-check-fails`` runs them on a copy whose engine gates and prefetch
gates have their enable tied to 1; both copies fail on the assertion
(``pyr_bank.sv`` and ``pyr_prefetch_ram.sv``). The three-cycle read and
one-cycle arbitration assertions stay in and pass. Coverage is 542 of 543
lines and 198 of 199 branches in the engine and 1,109 of 1,110 and 446 of
447 at the top; the default mutant draws catch 29 of 30 and 20 of 20 in
the engine, and 27 of 30 and 19 of 20 at the top. The engine's survivor
33 and the top's survivor 92, the reset term of one engine's macro gate,
are listed in the part's run record; the top's 8, 16 and 27 are release
1.3's sites. Survivor 92 changes no output, since a macro is neither
enabled nor read in reset, so a bench of one bank in reset
(``tests/lp/pyr_bank_reset_tb.sv``) counts each macro's clock edges over
16 reset cycles: ``make lp-gate-reset`` passes with 16, and ``make
lp-gate-reset-fails`` fails a copy whose macro gates take no reset term,
as the mutant does, with 1. The gate-level runs pass on both synthesized netlists, and
scan shift passes through all 58 chains of both final netlists.

Equivalence. Both final netlists are equivalent to the part's RTL in
functional mode. The broken netlist that ``make eqcheck-fails`` must see
fail changes the first AND2 gate of its kind, which in the part's engine
kept the search going past 360 s of its 1,500 s budget, so the part's
copy changes a gate that a register's input takes (``BREAK_OPTIONS
=--at-register``); the check found the difference in 34 s.

CI. The part's placements and early checks stand in for the grade's, whose
final layouts ``make signoff`` holds by their digests (``make
release-1.4-identity``). The part's top bench runs with coverage and
mutants in place of the grade's top, whose RTL is release 1.3's and whose
bench stays in CI, and the part's lock, design and bench checks, the
macro-gate assertion and its failing copies run too. On a clean clone
of ``7db9bdd`` with an empty HOME, beside the release run, CI passed its
33 steps in 1,462 s, over the aim of about 20 minutes by four; its
longest step is the part's top bench with coverage and mutants (749 s,
against 729 s for the grade's at release 1.4). On a clean clone of
``05baae2``, which adds the bank bench in reset and its failing copy to
the macro-gate step, CI passed its 33 steps in 1,336 s, again beside the
release run. The times below are the first run's.

.. list-table::
   :header-rows: 1

   * - Steps
     - Time
   * - release 1.1's engine: lock, design, bench, coverage, mutants
     - 125 s
   * - lock and design of releases 1.1 and 1.2's tops, the 256x32 engine's bench, the sources
     - 38 s
   * - release 1.3's top: lock, design, bench
     - 82 s
   * - grade: engine lock and design, top lock, design and bench
     - 100 s
   * - part: engine lock, design and bench
     - 21 s
   * - part's top: lock, design, bench, coverage, mutants
     - 749 s
   * - macro-gate assertion and its failing copies, ``error_irq`` at three periods, withdrawn macro
     - 18 s
   * - part's engine placed; stage checks; equivalence and its failing copy
     - 93 s
   * - part's top placed on the placed engine's views
     - 24 s
   * - early checks of both levels of the part
     - 133 s
   * - utilization, channels, SLVT share, reset, scan shift, floorplan, withdrawn, feed points and their failing copies
     - 73 s
   * - model tests
     - 2 s

Release 1.6
-----------

The derivative's bench is the part's top bench with ``eco/dual_tb.patch``
on the derivative's RTL (``eco/dual_rtl.patch``), at a ``clk`` period of
943.4 ps. The patch counts two engines in the tile time, expects ``ID``
0x5059_5203 and ``ENGINES`` 2 at 0x2C, rejects heights that are no
multiple of 16, and compares three frames with a 16-row remainder
(64 x 48, 96 x 80, 32 x 48, from ``tests/dual/gen_cases.py`` and the
model) with the model's records and memory image in run ``test=edges``,
beside the locked cases. Under ``signoff/pyr_top_dual.toml`` (run
``dual``) its twelve runs pass with every assertion in, the macro clock
assertion, the three-cycle read and the one-cycle arbitration among them,
and the tile time is 1,929 cycles in run ``workload`` and 1,916 at 340
cycles of read latency. ``make dual-bench-uhd`` runs a 3840 x 2160
frame, generated into the build folder, with no beat different.

The part's locked bench on the derivative's RTL (``make
dual-bench-locked``) passes eight runs and fails exactly ``workload`` and
``latency`` on the tile time over four engines (3,860 and 3,832 cycles),
``apb_reset`` on ``ID`` and ``registers`` on ``ID`` and offset 0x2C;
``make dual-bench-locked-fails`` fails the same check on the part's
four-engine RTL, where every run passes. The model's 53 tests pass and
the locked cases regenerate from it byte for byte (``make dual-cases``
compares the derivative's).

Coverage and mutants. The sign-off's default draw catches 27 of 30 at
the derivative's top. Survivor 5 (a line beat register's gate without
its reset term), 16 (requester 0 dropped from one staging arbiter's
priority term) and 26 (the low bit of engine 1's drain count held at 0)
are release 1.3's kinds of site. Each gets a bench at its unit's ports
(``tests/dual/``): the gated register is cleared in each of nine resets,
the arbiter matches a round-robin reference from reset with both
requesting in the first cycle, and the level control keeps its drain
gaps of 17 and 11 cycles. ``make dual-survivors`` passes them, and
``make dual-survivors-fails`` fails each on its mutated copy
(``tests/mutants/dual5.patch``, ``dual16.patch``, ``dual26.patch``).
No top bench run sees them. The three modules are the part's, byte for
byte, so the same benches catch the part's top survivors 8, 16 and 27 of
release 1.5's draw. The part's engine survivor 33 is caught the
same way, by a bench of 3,000 coarse reads of the bank memory (``make
lp-survivor-33``, and ``lp-survivor-33-fails`` on the mutated copy with
1,482 tag mismatches), and its engine-level proof from reset ended
undecided (``make lp-survivor-33-proof``, listed).

Equivalence. The derivative's final top netlist is equivalent to its RTL
in functional mode, the engines compared at their pins (``make
eqcheck-dual-top``), and ``make eqcheck-dual-top-fails`` sees a copy with
one gate changed differ.

CI. The derivative's top takes the part's top's coverage, mutant and
placement slots, with the derivative's own bench checks, and the part's
top keeps its lock, design and bench and an early check on its
synthesized netlist. The benches of release 1.3's top and of the grade,
and the engine's coverage and mutants, whose RTL no later release
changes, moved into ``make signoff``, where the whole sign-offs of
release 1.3's top, the grade and release 1.2's engine (the same engine
RTL) run them. On a clean clone of ``afd089f`` with an empty HOME, CI
passed its 41 steps in 1,420 s, the engine's coverage and mutants still
in (144 s). On a clean clone of ``2d5e42e``, without them and with the
benches of the derivative's mutant survivors added, beside the release
run, CI passed its 41 steps in 1,331 s, over the aim of about 20 minutes
by two; its longest step is the derivative's top bench with coverage and
mutants (700 s, against 749 s for the part's top at release 1.5).

CI's sign-off steps then took eight jobs in place of four (``CI_JOBS`` in
the Makefile), since the derivative's coverage and mutant benches are
independent simulations that the sign-off runs side by side. On a clean
clone of ``a672949`` with that change applied and an empty HOME, beside
the release run of ``a672949``, CI passed its 41 steps in 1,014 s, within
the aim of about 20 minutes; the derivative's top step took 409 s with
the same verdicts (16 of 16 bench items, 3 of 3 coverage items, mutants
with survivors 5, 16 and 26 as before). The times below are that run's,
with the run of ``2d5e42e`` at four jobs beside them. On a clean clone of
``943ec14`` (the same steps), alone on the machine, CI passed its 41
steps in 997 s.

.. list-table::
   :header-rows: 1

   * - Steps
     - Time, eight jobs
     - Time, four jobs
   * - release 1.1's engine: lock, design, bench
     - 19 s
     - 24 s
   * - lock and design of releases 1.1 to 1.4, the 256x32 engine's bench, the sources
     - 65 s
     - 73 s
   * - part: engine lock, design and bench; top lock, design and bench
     - 126 s
     - 137 s
   * - derivative's top: lock, design, bench, coverage, mutants
     - 410 s
     - 701 s
   * - derivative's cases, the part's bench on its RTL and the failing copy, the survivors' benches
     - 25 s
     - 27 s
   * - macro-gate assertion and its failing copies, ``error_irq`` at three periods, withdrawn macro
     - 12 s
     - 12 s
   * - part's engine placed; stage checks; equivalence and its failing copy
     - 73 s
     - 72 s
   * - derivative's top placed on the placed engine's views
     - 26 s
     - 26 s
   * - early checks of the part's engine (placed), the part's top (synthesized) and the derivative's top (placed)
     - 182 s
     - 181 s
   * - utilization, channels, SLVT share, reset, scan shift, die aspect, floorplan, withdrawn, feed points and their failing copies
     - 68 s
     - 70 s
   * - model tests
     - 3 s
     - 3 s

Crosstalk closure of the part
-----------------------------

The new levels' RTL and benches are the part's, so CI gives them their
lock and design checks, one placement of the engine with the router's
aim on (``make on-si-place-engine``), an early check of the placed
engine and one of the top's synthesized netlist on the part's placed
engine views. On a clean clone of ``ed26ee3`` with an empty HOME, beside
the new top's whole sign-off and the new levels' own checks, CI passed
its 47 steps in 1,224 s; the six new steps took 160 s (lock and design
8 s each, the placement 21 s, the early checks 84 s and 34 s, the
synthesis 5 s). On a clean clone of ``e1b47b8``, beside two rebuilds of
the new levels and of the part, it passed its 47 steps in 1,130 s, and
on a clean clone of ``94d8f4b`` (the top with its noise cures), with only
a short trial beside it, in 731 s.

The new levels' own checks (``make si-own-checks``) passed 44 and left
one open as ``signoff/pending`` lists it, the engine's noise screen (the
top's passed once its ECO laid the screen's cures; before that, 43 passed
and both screens were open). They hold the part's own checks on the new layouts (flat timing
+70.0 ps of setup and +8.8 ps of hold, flat clock 513.5 ps of insertion
and 61.7 ps of skew, flat drop 0.900% and 0.861% with OpenROAD's solver
within the comparison's bounds, spare distance 19.09 and 20.36 um, scan
shift through every chain, both final netlists equivalent to the part's
RTL), the coupled check of each level and the check's failure on the
part's levels, the noise screen's failures on a cut SPEF and on the
part's top, the merged block in both modes and its clock with the
failing copies, and release 1.5's stage calibration with its failing
copy.

Write master mend
-----------------

CI runs the write channel test on the mended part and derivative
(``make write-bench``), on their released RTL and on three mutants of
the mended master, each of which must fail on its own line (``make
write-bench-fails``), and at the grade's period (``make
write-bench-grade``); the mended derivative's top takes the bench,
coverage and mutant slots of the released one, which keeps its lock and
design checks, and the new tops get their lock and design checks, the
part's top its bench too. On a clean clone of ``67def9b`` with an empty
HOME, beside two whole top sign-offs and the own checks of the new
levels, CI passed its 53 steps in 897 s, and on a clean clone of
``d11be4d``, beside one whole sign-off, in 955 s.

The own checks of the new tops on the final layouts of run ``write``
(``runs/write.rst``): ``make si-own-checks`` 44 passed and 1 open (the
engine's noise screen, as before), ``make dual-wr-own-checks`` 29 passed
(the solver comparison too, which the released derivative leaves open),
``make grade-wr-own-checks`` 29 passed. Their first runs on the first
layouts had missed the derivative's flat skew (119.5 ps) and the grade's
flat hold (-0.1 ps) and top's own VSS drop (1.501%), which the tree's
wider skew limit closed, and the chain trace of ``check-floorplan-lp``
on the part's top, which now passes the kit's clock inverters. In a
fresh build, ``make si-own-checks`` first failed ``ir-sum`` (run before
the top's sign-off had written its report) and the coupled checks of the
part, its calibration and their failing copies, whose released layouts
that build had not yet made; after ``make release-1.3-identity`` to
``release-1.6-identity`` all of them passed.
