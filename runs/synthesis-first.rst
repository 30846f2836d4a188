First synthesis of both levels
==============================

These are the counts of the first synthesis of each level once its RTL
elaborated, at the SS corner (0.63 V, 100 C) against the functional
constraints. You repeat a run with::

   make synth-engine
   make synth-top

Each level is synthesized alone. The top keeps ``pyr_engine`` as a black box,
so its counts leave out the four engines. Registers are kept one to one with
the RTL, the instantiated clock gates stay, and the scan flops are swapped in
later, at the floorplan. The tools folder describes the synthesis tool and
its settings.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Clock gates
     - Macros
     - Area, um2, macros included
     - Estimated slack, ps
   * - ``pyr_engine``
     - 25,136
     - 9,351
     - 42
     - 12 ``fakeram7_128x64``
     - 8,283.7
     - -18
   * - ``pyr_top``
     - 15,157
     - 5,188
     -
     - 4 ``fakeram_256x128``, 2 ``fakeram7_64x256``
     - 11,040.1
     - -34

The slack is the synthesis tool's estimate of the layout, before any repair.
The engine's standard cells took 4,156 um2 by their LEF outlines, which sized
its outline at 52% starting utilization to 124.47 x 100.98 um.

The registers are nearly all ``DFFHQNx1`` (9,336 in the engine, 5,162 in the
top); the rest are ``DFFHQNx2`` and, in the top, the four asynchronous-clear
flops of the two reset synchronizers. No SLVT cell was used: the engine has
1,934 LVT cells and 23,190 RVT cells, macros and clock gates aside.

Open points: 9,351 registers make eight engine chains of about 1,170 flops,
over the 1,000 that the specification names, and the top's RTL was still
changing at this run, so its later runs give other counts.

Filter columns
--------------

``FILTER_COLUMNS`` stays at 4. The first synthesis at 4 gave 25,136 engine
cells, within 1% of the planned 25,000, and a tile time of 1,861 cycles,
so no other value was needed to come nearer the plan. Values of 3, 5 and
6 were not synthesized: the filters take exactly one bank word of four
pixels a cycle, and the RTL stops elaboration on any other value. A
different column count would need a different bank word or a read of
more than one word a cycle, which the specification does not plan.
