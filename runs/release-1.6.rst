Release 1.6
===========

Release 1.6 is commit ``a672949``: the two-engine derivative
``pyr_top_dual`` beside releases 1.3 to 1.5, which stay as they were.
Its layouts, flow and settings are those of ``3daeef2``, the first
release commit; the commits after it add the derivative's row to
``runs/signoff.csv``, records, documents, CI's steps and ``make
signoff-checks`` (the tail of ``make signoff`` as a target of its own),
and change none of the layout's inputs.

``make signoff`` ran once from a fresh clone of ``a672949`` with
``build/`` linked to an empty folder, from start to end, and ended with
exit 0 after 11,222 s. It found 63 GB free under ``build/`` (``make
disk-space``), rebuilt the layouts of releases 1.1 to 1.5 from the RTL,
found all eighteen recorded layouts as recorded, laid out the derivative
bit for bit as in run ``dual``, signed off every level of releases 1.3
to 1.6 side by side, and ran the own checks of every release, the power
splits and the derivative's hand-off with its failing copies. A CI run
on a clean clone of ``a672949`` with CI's sign-off steps at eight jobs
ran beside its first twenty minutes (``runs/verification.rst``).

Release run of ``a672949``
--------------------------

Verdicts, as ``make signoff`` printed them:

.. code-block:: text

   disk-space: 63 GB free under build
   identity: 10 of 10 layouts as recorded in flow/release/release-1.3.toml
   identity: 4 of 4 layouts as recorded in flow/release/release-1.4.toml
   identity: 4 of 4 layouts as recorded in flow/release/release-1.5.toml
   grade-pins: both levels draw release 1.3's pins
   SIGNOFF PASS pyr_engine_lp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pyr_engine_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS pyr_engine_1150: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN pyr_top_1150 (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF OPEN pyr_top_metal (not signed off): 30 passed; open: ir; not applicable: lock, antenna, rebuilt
   SIGNOFF OPEN pyr_top_dual (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF OPEN pyr_top_lp (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
   own-checks: 30 passed, 1 open, 0 failed                  (release 1.3, make metal-own-checks)
   own-checks: open, as signoff/pending lists them: spare-distance
   own-checks: 29 passed, 0 open, 0 failed                  (the grade)
   own-checks: 31 passed, 0 open, 0 failed                  (the part)
   power-split: release-1.3-engine: level 83.04 mW, cells alone 11.191 mW
   power-split: release-1.3-top: level 390.33 mW, cells alone 9.825 mW
   power-split: lp-engine: level 52.89 mW, cells alone 10.849 mW
   power-split: lp-top: level 257.56 mW, cells alone 8.535 mW
   own-checks: 28 passed, 1 open, 0 failed                  (the derivative)
   own-checks: open, as signoff/pending lists them: dual-flat-drop-solvers
   power-split: dual-top: level 146.93 mW, cells alone 6.366 mW
   power-split: dual-top: cells alone 6.366 mW against 8.535 mW, -25.4% (limit -10%) PASS
   handoff: 36 files in build/handoff_dual/pyr_engine and build/handoff_dual/pyr_top
   handoff-fails: liberty, lef, gds, gds-layer, gds-outside, slack, tables: each broken copy failed as it must

The ``lock`` check has nothing to compare outside the project's own
folder, as at every release. Each ``record`` check passed against the
committed rows of ``runs/signoff.csv``. The derivative's sign-off gave
the figures of run ``dual``: setup +91.1 ps at SS in func, hold +4.2 ps
at FF, 146.93 mW, 1,929 cycles a tile. The four tops' engine-node drop
was solved again by this run's whole sign-offs and read as before:
2.3164% and 2.2077% (derivative), 2.4394% and 2.2734% (part), 4.1931%
and 3.9053% (grade), 3.8289% and 3.5659% (release 1.3), each open on its
``tool:`` row in ``signoff/pending``. After the run, ``make
release-1.6-identity`` in the same build read the derivative's final DEF
(``46f49cb2``) and GDS (``b144dc17``) as recorded, 2 of 2.

Steps of the release run
~~~~~~~~~~~~~~~~~~~~~~~~

Elapsed times from the start of ``make signoff``, read from the files
that each step wrote.

.. list-table::
   :header-rows: 1

   * - Step
     - Done after
   * - Releases 1.1 to 1.3 rebuilt (the metal-only ECO's top last)
     - 451 s
   * - The grade's layouts rebuilt
     - 825 s
   * - The part's layouts rebuilt
     - 1,063 s
   * - The derivative laid out, to its top's views
     - 1,344 s
   * - The three engines signed off side by side
     - 2,523 s
   * - The grade's top signed off (beside release 1.3's)
     - 5,432 s
   * - Release 1.3's top signed off
     - 5,952 s
   * - The derivative's top signed off (beside the part's top)
     - 8,191 s
   * - The part's top signed off
     - 8,326 s
   * - Own checks of release 1.3, the grade and the part; the power splits of release 1.3 and the part
     - 10,657 s
   * - The derivative's own checks and power split
     - 11,106 s
   * - The derivative's hand-off and its failing copies; the end
     - 11,222 s

The sign-offs side by side took 6,990 s for seven levels (1,190 s for
the three engines, 5,800 s for the four tops, two at a time), against
release 1.5's 12,676 s for its whole run with every sign-off in series.
The whole run, 3.1 hours, is within the four hours that the plan allows.

First release run, of ``3daeef2``
---------------------------------

``make signoff`` ran first from a fresh clone of ``3daeef2`` with
``build/`` linked to an empty folder, beside a CI run on the same
machine. It found 63 GB free under ``build/`` (``make disk-space``),
rebuilt the layouts of releases 1.1 to 1.5 from the RTL, found all
eighteen recorded layouts as recorded, laid out the derivative and signed
off every level of releases 1.3 to 1.6 side by side. Every level's
verdict was as expected but the derivative's, whose ``record`` check
stopped it: ``runs/signoff.csv`` of ``3daeef2`` had no row for
``pyr_top_dual``, since the project's build recorded it only after that
commit. The run ended with exit 2 after 8,746 s, before the own checks.

The clone was then brought to ``a430edd``, which adds the derivative's
row to ``runs/signoff.csv`` and changes records, documents, CI's steps
and ``make signoff-checks`` (the tail of ``make signoff`` as a target of
its own), and none of the layout's inputs. In the same build folder, the
derivative's top was signed off again (``signoff run
signoff/pyr_top_dual.toml``) and the own checks, power splits and the
derivative's hand-off ran, the derivative's after its sign-off and the
others beside it. The derivative's second sign-off gave ``SIGNOFF OPEN``
on its ``tool:`` row alone with the same figures, its ``record`` check
passing against the committed row, and every own check passed or stood
open as listed; both chains ended with exit 0, 3,232 s after the
resumption. So every level was signed off by one run of
the release's layouts, but not by one ``make signoff`` from start to end.

Layouts
~~~~~~~

``make release-1.3-identity`` read all five final DEFs of release 1.3 by
SHA-256 and their GDS by content, 10 of 10 as recorded, ``make
release-1.4-identity`` the grade's, 4 of 4, and ``make
release-1.5-identity`` the part's, 4 of 4 (``flow/release/release-1.5.toml``),
although the floorplan script and the scan stitching had changed for the
derivative. ``make grade-pins`` found the grade's pin files equal to
release 1.3's final DEFs. The derivative's final layout came out as in
run ``dual``:

.. list-table::
   :header-rows: 1

   * - Layout
     - Run ``dual`` (project's build)
     - Release run
   * - ``pyr_top_dual`` DEF, SHA-256
     - ``46f49cb2``
     - ``46f49cb2``, the same
   * - ``pyr_top_dual`` GDS, content digest
     - ``b144dc17``
     - ``b144dc17``, the same

``flow/release/release-1.6.toml`` records both, for ``make
release-1.6-identity`` in the releases after this one.

Verdicts
~~~~~~~~

.. code-block:: text

   disk-space: 63 GB free under build
   identity: 10 of 10 layouts as recorded in flow/release/release-1.3.toml
   identity: 4 of 4 layouts as recorded in flow/release/release-1.4.toml
   identity: 4 of 4 layouts as recorded in flow/release/release-1.5.toml
   grade-pins: both levels draw release 1.3's pins
   SIGNOFF PASS pyr_engine_lp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pyr_engine_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS pyr_engine_1150: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN pyr_top_1150 (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF OPEN pyr_top_metal (not signed off): 30 passed; open: ir; not applicable: lock, antenna, rebuilt
   SIGNOFF FAIL pyr_top_dual (not signed off): 27 passed; failed: record; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
           error run: runs/signoff.csv has no row for pyr_top_dual: run once with --record, and commit it
   SIGNOFF OPEN pyr_top_lp (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

At ``a430edd``, in the same build folder:

.. code-block:: text

   SIGNOFF OPEN pyr_top_dual (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
   own-checks: 30 passed, 1 open, 0 failed                  (release 1.3, make metal-own-checks)
   own-checks: open, as signoff/pending lists them: spare-distance
   own-checks: 29 passed, 0 open, 0 failed                  (the grade)
   own-checks: 31 passed, 0 open, 0 failed                  (the part)
   power-split: lp-engine: level 52.89 mW, cells alone 10.849 mW
   power-split: lp-top: level 257.56 mW, cells alone 8.535 mW
   own-checks: 28 passed, 1 open, 0 failed                  (the derivative)
   own-checks: open, as signoff/pending lists them: dual-flat-drop-solvers
   power-split: dual-top: level 146.93 mW, cells alone 6.366 mW
   handoff: 36 files in build/handoff_dual/pyr_engine and build/handoff_dual/pyr_top
   handoff-fails: liberty, lef, gds, gds-layer, gds-outside, slack, tables: each broken copy failed as it must

The ``lock`` check has nothing to compare outside the project's own
folder, as at every release. The derivative's first sign-off gave the
same figures as run ``dual`` (setup +91.1 ps, hold +4.2 ps, 146.93 mW,
1,929 cycles a tile), and every check but ``record`` passed or stood
open on its ``tool:`` row.

Steps
~~~~~

Elapsed times from the start of ``make signoff``, read from the files
that each step wrote.

.. list-table::
   :header-rows: 1

   * - Step
     - Done after
   * - Releases 1.1 to 1.3 rebuilt and held (the metal-only ECO's top last)
     - 411 s
   * - The grade's layouts rebuilt and held
     - 717 s
   * - The part's layouts rebuilt and held
     - 929 s
   * - The derivative laid out, to its top's views
     - 1,174 s
   * - The three engines signed off side by side
     - 2,309 s
   * - The grade's top signed off (beside release 1.3's)
     - 5,344 s
   * - Release 1.3's top signed off
     - 5,830 s
   * - The derivative's top stopped on its ``record`` check (beside the part's top)
     - 8,295 s
   * - The part's top signed off; the end of ``make signoff``
     - 8,746 s

After the resumption at ``a430edd``, from its start:

.. list-table::
   :header-rows: 1

   * - Step
     - Done after
   * - Own checks of release 1.3, the grade and the part, and the part's power split
     - 2,533 s
   * - The derivative's top signed off
     - 2,575 s
   * - The derivative's own checks, power split and hand-off; the end
     - 3,232 s

Against release 1.5's 12,676 s with every sign-off in series, the
sign-offs side by side took 7,572 s for seven levels. The CI run on a
clean clone of ``2d5e42e`` beside it passed its 41 steps in 1,331 s.
