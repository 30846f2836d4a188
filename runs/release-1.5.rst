Release 1.5
===========

Release 1.5 is commit ``7db9bdd``: the low-power layout of the 1.06 GHz
part (``pyr_engine_lp``, ``pyr_top_lp``) beside releases 1.3 and 1.4,
which stay as they were. ``make signoff`` ran once from a fresh clone of
``7db9bdd`` with ``build/`` linked to an empty folder, beside two CI runs
on the same machine. It found 67 GB free under ``build/`` (``make
disk-space``), rebuilt the layouts of releases 1.1 to 1.4 from the RTL,
found all fourteen recorded layouts as recorded, signed off release 1.3
and the grade, and then laid out and signed off the part. It ended with exit 0 after
12,676 s.

Layouts
-------

``make release-1.3-identity`` read all five final DEFs of release 1.3 by
SHA-256 and their GDS by content, 10 of 10 as recorded, and ``make
release-1.4-identity`` both of the grade's DEFs and GDS, 4 of 4 as
recorded (``flow/release/release-1.4.toml``), although the synthesis
script and the floorplan, clock and route scripts had changed for the
part. ``make grade-pins`` found the grade's pin files equal to release
1.3's final DEFs. The part's final layouts came out as in run ``lp``:

.. list-table::
   :header-rows: 1

   * - Layout
     - Run ``lp`` (project's build)
     - Release run
   * - ``pyr_engine_lp`` DEF, SHA-256
     - ``9736b19f``
     - ``9736b19f``, the same
   * - ``pyr_top_lp`` DEF, SHA-256
     - ``c6d7881c``
     - ``c6d7881c``, the same
   * - ``pyr_engine_lp`` GDS, content digest
     - ``bc639435``
     - ``bc639435``, the same
   * - ``pyr_top_lp`` GDS, content digest
     - ``5f719c22``
     - ``5f719c22``, the same

Verdicts
--------

.. code-block:: text

   disk-space: 67 GB free under build
   identity: 10 of 10 layouts as recorded in flow/release/release-1.3.toml
   identity: 4 of 4 layouts as recorded in flow/release/release-1.4.toml
   grade-pins: both levels draw release 1.3's pins
   SIGNOFF PASS pyr_engine_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF OPEN pyr_top_metal (not signed off): 30 passed; open: ir; not applicable: lock, antenna, rebuilt
   own-checks: 30 passed, 1 open, 0 failed
   own-checks: open, as signoff/pending lists them: spare-distance
   SIGNOFF PASS pyr_engine_1150: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN pyr_top_1150 (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
   own-checks: 29 passed, 0 open, 0 failed
   SIGNOFF PASS pyr_engine_lp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   OPEN  ir           0 of 2 items passed, 1273 s
           fail drop/VDD: 2.4394 % (at most 1.5), 17.1 mV at u_engine2 (284.844, 51.3) [open: tool: ...]
           fail drop/VSS: 2.2734 % (at most 1.5), 15.9 mV at u_engine1 (64.02, 159.3) [open: tool: ...]
   SIGNOFF OPEN pyr_top_lp (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
   own-checks: 31 passed, 0 open, 0 failed
   power-split: lp-engine: level 52.89 mW, cells alone 10.849 mW
   power-split: lp-top: level 257.56 mW, cells alone 8.535 mW

The ``lock`` check has nothing to compare outside the project's own
folder, as at every release. The ``record`` check compared each level's
figures with its row in ``runs/signoff.csv`` and passed. The part's
engine drew 52.893 mW and the block 257.56 mW, as in run ``lp``, and the
part's top is open on its engine-node drop's ``tool:`` row alone
(``pyr_top_lp:ir``), with the same figures.

Steps
-----

Elapsed times from the start of ``make signoff``, read from the files
that each step wrote.

.. list-table::
   :header-rows: 1

   * - Step
     - Done after
   * - Releases 1.1 to 1.3 rebuilt (the metal-only ECO's top last)
     - 397 s
   * - The grade's layouts rebuilt
     - 765 s
   * - Release 1.3's engine signed off
     - 1,268 s
   * - Release 1.3's top signed off
     - 4,212 s
   * - The grade's engine signed off
     - 5,120 s
   * - The grade's top signed off
     - 7,870 s
   * - The part's layouts, to the top's GDS
     - 8,693 s
   * - The part's engine signed off
     - 9,064 s
   * - The part's top signed off
     - 11,915 s
   * - The part's own checks and power split; the end
     - 12,676 s

The CI runs on clean clones of ``7db9bdd`` and ``05baae2`` beside it
passed their 33 steps in 1,462 s and 1,336 s.
