Release 1.3
===========

Release 1.3 is commit ``6dadf9b``: ``ID`` with its fields and the register
map's revision 0x02, by a metal-only ECO on release 1.2's top with two of
its spare gates. One ``make signoff`` ran from a fresh clone of that
commit with ``build/`` linked to an empty folder. It rebuilt release 1.1's
layouts from the RTL to GDS, applied release 1.2's patches and ECOs and
then release 1.3's patches and the metal-only ECO, ran the sign-off
command on release 1.2's engine and then on the top after the fix, and
then ``make metal-own-checks``. It ended with exit 0 after 3,668 s. ``make
metal-handoff`` and ``make metal-handoff-fails`` then ran in the same
clone.

Every layout came out as the runs that the records and the README
give. The final DEFs' SHA-256:

.. list-table::
   :header-rows: 1

   * - Layout
     - Run
     - SHA-256 (first 8 digits)
   * - release 1.1's engine
     - ``area-recovery``
     - ``fc3ff6e4``
   * - release 1.1's top
     - ``area-recovery``
     - ``6b6feb0a``
   * - release 1.2's ECO'd engine (release 1.3's engine)
     - ``eco``
     - ``2e12fb0e``
   * - release 1.2's ECO'd top
     - ``eco``
     - ``178c3ce3``
   * - release 1.3's top after the metal-only ECO
     - ``metal``
     - ``5ea535eb``

The edit script wrote the same Tcl data as in the project's build
(``4dfad02b``) and the same marked spare table, and KLayout's layout
comparison found the top's GDS identical to that of run ``metal``.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS pyr_engine_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF OPEN pyr_top_metal (not signed off): 30 passed; open: ir; not applicable: lock, antenna, rebuilt
   own-checks: 30 passed, 1 open, 0 failed
   own-checks: open, as signoff/pending lists them: spare-distance

Release 1.2's engine is signed off again. The top after the fix is not:
its static drop check stays open on the engine nodes of its solve, a
``tool:`` row of ``signoff/pending``, and the flat drop run stands in for
it. The top's ``[frozen]`` table passed against release 1.2's final top
DEF with ports, pins, pin order, outline, clock tree and base layers kept
and no exception, and its goals with 0 cells added, removed, moved and
resized and 7 nets rerouted. ``equiv`` passed with the two used spares in
the netlist (5,198 registers, 265 outputs), the gate-level runs passed
with them in use (24 items), and ``faults`` saw the bench catch all five
planted register blocks. The top's ``levels`` check read the engine's
report of the same run. Both ``record`` checks passed (15 and 16 items).
``lock`` is not applicable in a clone that has no locked files beside it;
in the project's own folder it passes.

Figures against the README
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - README
     - Release run
   * - Setup at SS, engine, top and flat
     - +66.3, +59.8 and +42.1 ps
     - +66.3, +59.8 (59.838) and +42.1 ps
   * - Hold at FF, engine, top and flat
     - +7.2, +5.2 and +4.5 ps
     - +7.2, +5.2 (5.17) and +4.5 ps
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
     - within 0.2% of the supply
     - +0.069% of the supply over the check's own solve
   * - Engine drop, VDD and VSS
     - 0.345% and 0.345%
     - 0.34543% and 0.34471%
   * - Top's solve at the engine nodes, VDD and VSS
     - 3.83% and 3.57%
     - 3.8289% and 3.5659%
   * - Scan chains
     - 58, longest 936, chain 40 of 731
     - 58 chains shifted through on the final netlists and 58 on release
       1.1's placed netlists
   * - Cells and macros
     - 114,363 and 54
     - 114,363 and 54
   * - ``[frozen]`` of the top
     - 0, 0, 0, 0; 7 nets
     - the same
   * - The fix's paths
     - setup +209.4 and +165.8 ps, hold +99.7 and +105.2 ps
     - not timed again in the clone; the same layout
   * - Mutants, default draw, engine and top
     - 30 of 30 and 27 of 30
     - 30 of 30 (20 of 20) and 27 of 30 (19 of 20)
   * - Coverage of the top
     - 1,090 of 1,091 lines
     - 1,090 of 1,091 lines, 446 of 447 branches
   * - Spare distance, engine and top
     - 26.37 and 38.53 um, missed
     - 26.37 and 38.53 um, open
   * - Die areas against the goals
     - 12,535 and 76,150 um2
     - 12,535 and 76,150 um2

No figure differs, so neither the README nor the documents needed a
correction. The spare distance counts the two taken gates among their
group's cells, as it counts every cell named ``spare_*``.

Hand-off
--------

``make metal-handoff`` in the clone wrote the 36 files of release 1.3's
levels (release 1.2's engine and the top after the fix), read each back,
each GDS spanning exactly its die and holding only mapped layers, and
added the two spare tables; the top's names ``spare_01_nor2_1`` and
``spare_01_xor_0`` in its column ``use`` with the register each feeds. The
delivered constraints gave the same slack as the project's within
0.002 ps over the top's 550 ports and 12,418 endpoints (12,419 in mode
``shift``), and within 0.001 ps over the engine's 284 ports and 19,809
endpoints. ``make metal-handoff-fails`` saw each broken copy fail: a
Liberty view, an abstract and a GDS cut short, a GDS with a shape on layer
31/0, one with a shape past the die, and a delivered SDC with one delay
moved.

What was not run
----------------

- Release 1.2's own sign-off (``make signoff-release-1.2``) and release
  1.1's were not run again; their layouts were rebuilt bit for bit, and
  their records stand.
- ``make metal-paths`` did not run in the clone; the layout it times is
  the same.
- The second mutant draws (``--seed 2``) are not part of the sign-off. The
  top's was run once under release 1.3's configuration before this run:
  25 of 30, one under the bar (record "Coverage and mutants of both
  levels").
- The 256x32 bank shape's design and bench checks are not part of ``make
  signoff``; CI runs them.
- ``make ci`` did not run in this clone. It ran through ``.ci/run`` with an
  empty ``HOME`` on a clean clone of ``fe1839c``, the commit of this
  record, and passed its 25 steps in 1,087 s.
