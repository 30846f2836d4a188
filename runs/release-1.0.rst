Release 1.0
===========

Release 1.0 is commit ``b880bb0``. One ``make signoff`` ran from a fresh
clone of that commit with ``build/`` linked to an empty folder, and rebuilt
both levels from the RTL to GDS, ran the sign-off command on each and then
``make own-checks``. It ended with exit 0 in about 50 minutes. ``make
handoff`` and ``make handoff-fails`` then ran in the same clone. The final
DEF of each level has the same SHA-256 as the closure layouts
(``353c1649`` for the engine, ``410ec216`` for the top), so the release run
rebuilt exactly the layouts of run ``closure``.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS pyr_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN pyr_top (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
   own-checks: 20 passed, 0 failed

The engine is signed off. The top is not: its static drop check stays open
on the engine nodes of its solve, the one row of ``signoff/pending``
(record "Engine nodes in the top's drop solve"). Both ``record`` checks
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
     - +79.7, +71.3 and +67.1 ps
     - +79.7, +71.3 and +67.1 ps
   * - Hold at FF, engine, top and flat
     - +4.9, +9.7 and +7.2 ps
     - +4.9, +9.7 and +7.2 ps
   * - Tile time, engine and top workload, at 340 cycles of latency
     - 1,861, 2,051 and 2,800
     - 1,861, 2,051 and 2,800
   * - Clock insertion and skew through the hierarchy
     - 520.9 and 49.7 ps
     - 520.9 and 49.7 ps
   * - SLVT share
     - 0%
     - 0% at each level and over the block
   * - Engine starting utilization
     - 52.2%
     - 52.22%
   * - Channels
     - 9.18 um
     - 9.180 um, both sides
   * - Die aspect
     - 1.600:1
     - 1.600
   * - Die areas against the frozen outlines
     - 12,553 and 97,241 um2
     - 12,552.6 and 97,240.8 um2
   * - Engine drop, VDD and VSS
     - 0.346% and 0.345%
     - 0.346% and 0.345%
   * - Top's own cells and the sum, VDD
     - 0.993% and 1.339%
     - 0.993% and 1.339%
   * - Top's own cells and the sum, VSS
     - 1.003% and 1.348%
     - 1.003% and 1.348%
   * - Top's solve at the engine nodes, VDD and VSS
     - 6.15% and 5.84%
     - 6.1503% and 5.8406%
   * - Worst slew at SS, engine and top
     - 0.228 and 0.178 ns
     - 0.2281 and 0.1781 ns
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
each back. The delivered constraints gave the same slack as the project's
within 0.002 ps over the top's 550 ports and 12,385 endpoints, and within
0.000 ps over the engine's 284 ports and 19,951 endpoints. ``make
handoff-fails`` saw each broken copy fail: a Liberty view, an abstract and
a GDS cut short, and a delivered SDC with one delay moved by 2 ps.

What was not run
----------------

- The 256x32 bank shape's design and bench checks are not part of ``make
  signoff``. CI runs them (``signoff/pyr_engine_256x32.toml``), and they
  passed in the CI run on ``a19cd6c``, whose RTL and engine bench are this
  commit's.
- The second mutant draws (``--seed 2``) are not part of the sign-off. On
  this commit's RTL they gave the engine 29 of 30 and 18 of 20 and the top
  25 of 30 and 19 of 20, one under the top's bar
  ("Coverage and mutants of both levels").
- ``make ci`` did not run in this clone. It ran through ``.ci/run`` with
  an empty ``HOME`` on a clean clone of ``923bd0c``, the commit that adds
  this record to the release, and passed its 21 steps in 949 s.
