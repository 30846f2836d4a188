Release 1.1
===========

Release 1.1 is commit ``08a3865``, the area recovery. One ``make signoff``
ran from a fresh clone of that commit with ``build/`` linked to an empty
folder, and rebuilt both levels from the RTL to GDS, ran the sign-off
command on each and then ``make own-checks``. It ended with exit 0 after
2,795 s. ``make handoff`` and ``make handoff-fails`` then ran in the same
clone. The final DEF of each level has the same SHA-256 as the layouts of
run ``area-recovery`` (``fc3ff6e4`` for the engine, ``6b6feb0a`` for the
top), so the release run rebuilt exactly those layouts. The GDS files
differ only in the dates of their cell records, and KLayout's layout
comparison found them identical.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS pyr_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN pyr_top (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
   own-checks: 22 passed, 0 failed

The engine is signed off. The top is not: its static drop check stays open
on the engine nodes of its solve, the one row of ``signoff/pending``, and
the flat drop run stands in for it (record "Flat static drop"). The top's
die goal passed at 76,150 um2 against 80,000. Both ``record`` checks
passed (15 and 16 items), so every main figure lies within 2% of
``runs/signoff.csv``. ``lock`` is not applicable in a clone that has no
locked files beside it. In the project's own folder it passes.

Figures against the README
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - README
     - Release run
   * - Setup at SS, engine, top and flat
     - +66.1, +61.3 and +46.8 ps
     - +66.1, +61.3 and +46.8 ps
   * - Hold at FF, engine, top and flat
     - +7.2, +5.1 and +4.7 ps
     - +7.2, +5.1 and +4.7 ps
   * - Tile time, engine and top workload
     - 1,861 and 2,051
     - 1,861 and 2,051
   * - Clock insertion and skew through the hierarchy
     - 552.3 and 74.9 ps
     - 552.3 and 74.9 ps
   * - SLVT share
     - 0%
     - 0% at each level and over the block
   * - Engine starting utilization
     - 52.2% (52.4% over the rows)
     - 52.38% over the rows
   * - Channels
     - 9.72 um
     - 9.720 um, both sides
   * - Die aspect
     - 1.600:1
     - 1.600
   * - Die areas against the goals
     - 12,535 and 76,150 um2
     - 12,535 and 76,150 um2
   * - Flat drop over every cell, VDD and VSS
     - 1.460% and 1.389%
     - 1.460% and 1.389%
   * - Flat drop of the top's own cells, VDD and VSS
     - 0.930% and 1.079%
     - 0.930% and 1.079%
   * - Engine drop, VDD and VSS
     - 0.345% and 0.345%
     - 0.34543% and 0.34471%
   * - Top's solve at the engine nodes, VDD and VSS
     - 3.83% and 3.57%
     - 3.8289% and 3.5659%
   * - Worst slew at SS, engine and top
     - 0.225 and 0.197 ns
     - 0.2253 and 0.1965 ns
   * - Scan chains
     - 58, longest 936
     - 58 chains shifted through, on the placed and the final netlists
   * - Cells and macros
     - 114,707 and 54
     - 114,707 (``all_levels_cells``) and 54
   * - Mutants, default draw, engine and top
     - 30 of 30 and 27 of 30
     - 30 of 30 (20 of 20) and 27 of 30 (19 of 20)

No figure differs, so neither the README nor the documents needed a
correction.

Hand-off
--------

``make handoff`` in the clone wrote the 36 files of both levels and read
each back, each GDS spanning exactly its die and holding only mapped
layers. The delivered constraints gave the same slack as the project's
within 0.002 ps over the top's 550 ports and 12,388 endpoints, and within
0.001 ps over the engine's 284 ports and 19,809 endpoints. ``make
handoff-fails`` saw each broken copy fail: a Liberty view, an abstract and
a GDS cut short, a GDS with a shape on layer 31/0, one with a shape past
the die, and a delivered SDC with one delay moved by 2 ps.

What was not run
----------------

- The 256x32 bank shape's design and bench checks are not part of ``make
  signoff``. CI runs them (``signoff/pyr_engine_256x32.toml``), and they
  passed in the CI run on this commit.
- The second mutant draws (``--seed 2``) are not part of the sign-off and
  were not run again, since the RTL and the benches are those of release
  1.0 (engine 29 of 30 and 18 of 20, top 25 of 30 and 19 of 20, one under
  the top's bar, "Coverage and mutants of both levels").
- ``make ci`` did not run in this clone. It ran through ``.ci/run`` with an
  empty ``HOME`` on a clean clone of ``08a3865`` and passed its 21 steps in
  1,069 s.
