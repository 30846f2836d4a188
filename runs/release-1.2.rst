Release 1.2
===========

Release 1.2 is commit ``44f24b5``: the error interrupt and the spare cells,
by ECO on release 1.1's layouts. One ``make signoff`` ran from a fresh
clone of that commit with ``build/`` linked to an empty folder. It rebuilt
release 1.1's layouts from the RTL to GDS, applied the patches and both
ECOs, ran the sign-off command on the ECO'd engine and then the ECO'd top,
and then ``make eco-own-checks``. It ended with exit 0 after 4,021 s.
``make eco-handoff`` and ``make eco-handoff-fails`` then ran in the same
clone.

Release 1.1's final DEFs came out with the SHA-256 of run
``area-recovery`` (``fc3ff6e4`` for the engine, ``6b6feb0a`` for the top),
and the ECO'd final DEFs with those of run ``eco`` (``2e12fb0e`` and
``178c3ce3``), so the release run rebuilt exactly the layouts that the
README's figures come from. KLayout's layout comparison found the ECO'd
GDS files identical to those of run ``eco``.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS pyr_engine_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF OPEN pyr_top_eco (not signed off): 29 passed; open: ir; not applicable: lock, antenna, rebuilt, faults
   own-checks: 28 passed, 1 open, 0 failed
   own-checks: open, as signoff/pending lists them: spare-distance

The ECO'd engine is signed off. The ECO'd top is not: its static drop
check stays open on the engine nodes of its solve, a ``tool:`` row of
``signoff/pending``, and the flat drop run stands in for it. Both
``[frozen]`` tables passed against release 1.1's final DEFs, with the
ECO's goals (engine 315 cells added, 21 nets routed; top 401 and 62; none
moved or removed). The top's ``levels`` check read the ECO'd engine's
report of the same run. Both ``record`` checks passed (15 and 16 items),
so every main figure lies within 2% of ``runs/signoff.csv``. ``lock`` is
not applicable in a clone that has no locked files beside it; in the
project's own folder it passes. Of the own checks, the spare distance is
missed at both levels and listed, as the record "Error interrupt and spare
cells by ECO" explains.

Figures against the README
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - README
     - Release run
   * - Setup at SS, engine, top and flat
     - +66.3, +59.9 and +41.8 ps
     - +66.3, +59.9 and +41.8 ps
   * - Hold at FF, engine, top and flat
     - +7.2, +5.2 and +4.4 ps
     - +7.2, +5.2 (5.15) and +4.4 ps
   * - Clock insertion and skew through the hierarchy
     - 561.0 and 75.8 ps
     - 561.0 and 75.8 ps
   * - Flat drop over every cell, VDD and VSS
     - 1.461% and 1.389%
     - 1.461% and 1.389%
   * - Flat drop of the top's own cells, VDD and VSS
     - 0.930% and 1.079%
     - 0.930% and 1.079%
   * - OpenROAD's solve of the same block, worst cell, VDD
     - 1.530%
     - 1.530%, +0.069% of the supply over the check's own solve
   * - Engine drop, VDD and VSS
     - 0.345% and 0.345%
     - 0.34543% and 0.34471%
   * - Top's solve at the engine nodes, VDD and VSS
     - 3.83% and 3.57%
     - 3.8289% and 3.5659%
   * - Worst slew at SS, engine and top
     - 0.225 and 0.196 ns
     - 0.2253 and 0.1963 ns
   * - Scan chains
     - 58, longest 936, chain 40 of 731
     - 58 chains shifted through on the ECO'd final netlists and 58 on
       release 1.1's placed netlists
   * - Cells and macros
     - 114,363 and 54
     - 114,363 (``all_levels_cells``) and 54
   * - ECO figures (``[frozen]``)
     - engine 315 added, 21 nets; top 401 added, 62 nets
     - the same, 0 moved and 0 removed at both levels
   * - Equivalence of the ECO'd top with the patched RTL
     - equivalent
     - the sign-off's ``equiv`` passing (6 of 6); ``make eqcheck-eco-top``
       equivalent
   * - Mutants, default draw, engine and top
     - 30 of 30 and 27 of 30
     - 30 of 30 (20 of 20) and 27 of 30 (19 of 20)
   * - Spare distance, engine and top
     - 26.37 and 38.53 um, missed
     - 26.37 and 38.53 um, open
   * - Die areas against the goals
     - 12,535 and 76,150 um2
     - 12,535 and 76,150 um2

No figure differs, so neither the README nor the documents needed a
correction.

Hand-off
--------

``make eco-handoff`` in the clone wrote the 36 files of both ECO'd levels,
read each back, each GDS spanning exactly its die and holding only mapped
layers, and added the two spare tables. The delivered constraints gave the
same slack as the project's within 0.002 ps over the top's 550 ports and
12,418 endpoints, and within 0.001 ps over the engine's 284 ports and
19,809 endpoints. ``make eco-handoff-fails`` saw each broken copy fail: a
Liberty view, an abstract and a GDS cut short, a GDS with a shape on layer
31/0, one with a shape past the die, and a delivered SDC with one delay
moved.

What was not run
----------------

- Release 1.1's own sign-off (``make signoff-release-1.1``) was not run
  again; its layouts were rebuilt bit for bit, and its record stands.
- The 256x32 bank shape's design and bench checks are not part of ``make
  signoff``. CI runs them, and they passed in the CI run on this commit.
- The second mutant draws (``--seed 2``) are not part of the sign-off.
  The top's was run once under the ECO configuration after this run: 26
  of 30 and 19 of 20 (record "Error interrupt and spare cells by ECO").
  The engine's was not run again, since its RTL and bench did not change.
- ``make ci`` did not run in this clone. It ran through ``.ci/run`` with an
  empty ``HOME`` on a clean clone of ``44f24b5`` and passed its 23 steps in
  1,318 s, beside this release run.
