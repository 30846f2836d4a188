Release 1.4
===========

Release 1.4 is commit ``dadd5fb``: the 1.15 GHz speed grade of the block
(``pyr_engine_1150``, ``pyr_top_1150``) beside release 1.3, which stays as
it was. ``make signoff`` ran from a fresh clone of commit ``58da4c9`` with
``build/`` linked to an empty folder. It rebuilt release 1.1's layouts,
release 1.2's ECOs and release 1.3's metal-only ECO from the RTL, found all
ten recorded layouts as recorded, signed off release 1.2's engine, and
then stopped after 3,401 s in release 1.3's top sign-off: its ``faults``
check could not copy the project for four of its five planted faults,
because the disk was full ("No space left on device"). Space was freed,
the clone was brought to ``dadd5fb``, whose later commits change records,
documents and the own checks' flat drop settings but no layout input,
and ``make signoff`` ran again in the same clone. Every layout stage was
then up to date by content, so the layouts are those that the first run
built from an empty folder. The second run ended with exit 0 after
7,497 s. ``make grade-handoff`` and ``make grade-handoff-fails``
then ran in the same clone.

Layouts
-------

``make release-1.3-identity``, the first step of ``make signoff``, read
all five final DEFs of release 1.3 by SHA-256 and their GDS by content
(``flow/release/release-1.3.toml``), 10 of 10 as recorded, in both runs.
``make grade-pins`` found the grade's pin files equal to release 1.3's
final DEFs. The grade's final layouts:

.. list-table::
   :header-rows: 1

   * - Layout
     - Run ``grade`` (project's build)
     - Release run
   * - ``pyr_engine_1150`` DEF, SHA-256
     - ``b186216f``
     - ``b186216f``, the same
   * - ``pyr_top_1150`` DEF, SHA-256
     - ``57b119d3``
     - ``57b119d3``, the same
   * - ``pyr_engine_1150`` GDS, content digest
     - ``a3e6df07``
     - ``a3e6df07``, the same
   * - ``pyr_top_1150`` GDS, content digest
     - ``52db1074``
     - ``52db1074``, the same

A changed input stops ``make signoff`` before any sign-off: in a fresh
clone with the engine's global-route layer adjustment changed from 0.05 to
0.06 (``flow/pyr_engine/stages.toml``), ``make signoff`` rebuilt every
layout and stopped after 490 s with 0 of 10 layouts as recorded, every
DEF and GDS of releases 1.1 to 1.3 differing. ``make
release-1.3-identity-fails`` shows the same on a copy with one wire of
release 1.3's top moved.

Verdicts
--------

.. code-block:: text

   identity: 10 of 10 layouts as recorded in flow/release/release-1.3.toml
   grade-pins: both levels draw release 1.3's pins
   SIGNOFF PASS pyr_engine_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF OPEN pyr_top_metal (not signed off): 30 passed; open: ir; not applicable: lock, antenna, rebuilt
   own-checks: 30 passed, 1 open, 0 failed
   own-checks: open, as signoff/pending lists them: spare-distance
   SIGNOFF PASS pyr_engine_1150: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN pyr_top_1150 (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
   own-checks: 29 passed, 0 open, 0 failed

Release 1.3 is signed off as before: release 1.2's engine passes, and
the top after the metal-only fix is open on its ``tool:`` row alone, with
its faults 5 of 5 caught and its ``[frozen]`` table and goals passing.
The grade's engine is signed off. The grade's top is not: it is open on
the engine-node drop of its solve alone (4.1931% on VDD and 3.9053% on
VSS, with each engine at its own run's 90.94 mW), its own ``tool:`` row,
and the flat drop run stands in for it. Its ``levels`` check read the
engine's report of the same run, and both levels' ``record`` checks
passed against ``runs/signoff.csv`` (16 items at the top). ``lock`` is not
applicable in a clone that has no locked files beside it; in the
project's own folder it passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - README (run ``grade``)
     - Release run
   * - Setup at SS, engine and top
     - +57.1 and +22.5 ps
     - +57.1 (57.11) and +22.5 (22.495) ps
   * - Hold, engine and top
     - +6.8 and +6.7 ps
     - +6.8 (6.765) and +6.7 (6.746) ps
   * - Power, engine and top with engines
     - 90.94 and 427.57 mW
     - 90.94 and 427.57 mW
   * - Cells over all levels
     -
     - 116,314
   * - Top's engine-node drop
     - 4.19% and 3.91%
     - 4.1931% and 3.9053%

The grade's own checks (``make grade-own-checks``) all passed, with the
grade's limits: flat timing +13.5 ps setup at SS and +4.8 ps hold at FF,
flat insertion 534.1 ps and skew 80.4 ps, flat drop 1.637% and 1.568% at
427.6 mW with OpenROAD's solver beside it, the top's own cells and the
engine's own drop within their limits (``ir-sum``), spare distance 14 and
36 groups within reach of every logic cell, the floorplan check with every
spare mark, scan shift through every chain, equivalence of both final
netlists with the RTL, and each check's failing copy. The figures equal
those of run ``grade``.

Hand-off
--------

``make grade-handoff`` in the clone wrote the 36 files of both grade
levels and the two spare tables into ``build/handoff_1150`` and read each
one back: the delivered constraints agree with the project's within the
limit of 1 ps at both levels, and the LEF, netlists, Liberty and GDS read
back. ``make grade-handoff-fails`` saw every broken copy fail.

CI
--

CI (``.ci/run`` with an empty HOME) on a clean clone of ``58da4c9``, with
the first release run on the same machine, passed its 29 steps in
1,261 s:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - engine: lock, design, bench, coverage, mutants
     - 121 s
   * - release 1.1's top: lock, design
     - 8 s
   * - 256x32 engine: lock, design, bench
     - 18 s
   * - release 1.2's sources; its top: lock, design
     - 7 s
   * - release 1.3's sources; its top: lock, design, bench
     - 75 s
   * - grade's sources; grade engine: lock, design, bench
     - 19 s
   * - grade top: lock, design, bench, coverage, mutants
     - 729 s
   * - ``error_irq`` at three periods, and release 1.3's at 833.3 ps
     - 5 s
   * - withdrawn macro link and scan
     - 1 s
   * - grade engine placed; stage checks; equivalence and its failing copy
     - 69 s
   * - grade top placed on the placed engine's views
     - 26 s
   * - early checks of both grade levels
     - 120 s
   * - utilization, channels, SLVT share, reset, scan shift, floorplan, withdrawn, feed points and their failing copies
     - 56 s
   * - model tests
     - 2 s

CI on a clean clone of ``dadd5fb`` with an empty HOME, beside the second
release run, passed its 29 steps as well.

Correction of the hand-off
--------------------------

The hand-off of this release wrote each abstract as the flow's view
writer gave it, with obstructions on the implant layers as well as on the
routing layers: LVTN, LVTP, RVTN and RVTP over the engine, and SLVTN and
SLVTP too over the top, each as one shape over the die. An integrator's
tools may not map those layers. From release 1.5 on, ``make
grade-handoff`` writes both of the grade's abstracts with routing and cut
obstructions alone (``flow/handoff/abstract_layers.py``), and ``make
lp-abstracts`` finds them equal to release 1.3's abstracts filtered the
same way: 287 pins and 5 obstruction shapes for the engine, 554 pins and
9 shapes for the top. Nothing else of the grade's hand-off and no layout
changed; the corrected abstracts are the ones to use.
