First routing of both levels
============================

These runs took both levels from placement to GDS for the first time, with
``make engine-final`` and ``make top-final``. The run table gives the
figures of each stage; this record gives what each run decided.

Engine congestion
-----------------

The first engine run, at the committed height of 101 um, built a clean tree
but stopped in global routing:

.. code-block:: text

   M2   150919   60783   40.28%   5 / 0 / 6283
   M4   213972  123350   57.65%   4 / 0 / 5569
   [WARNING GRT-9012] 12% of the die asks for more than detailed routing can fill, up to 235% near (61.6, 71.8) um.
   [WARNING GRT-1285] 685 nets must cross the edge of the area from (0.0, 0.0) to (33.6, 101.0) um,
   but at these settings the router counts 409 tracks across it, so the route can't finish.

The twelve SRAMs block M1 to M4, and M5, the only layer over them, is
vertical. Every bus between the pin channel and the filters therefore
crosses the second and third columns through the three stack gaps of
4.3 um, on M2 and M4 alone. Each bank registers both read ports (128 bits)
and its write data beside its macros, and the fine and coarse read muxes
choose among all six banks, so about 700 nets cross whichever side of the
columns the muxes take. The gaps hold about 545 tracks before any
adjustment. Denser placement made it worse (773 nets at a density of 0.80),
and a global-router adjustment of 0.05 left 520 tracks.

The fix raises the engine to 113.7 um with stack gaps of 8.6 um, at the
same 52% starting utilization, so the engine is narrower (110.4 um). At a
global-router adjustment of 0.05 the engine then routes with 83 tracks of
overflow, which the detailed router cleared; a height of 107 um with 6.5 um
gaps still left 791 nets against 524 tracks.

.. list-table::
   :header-rows: 1

   * - Engine
     - Die, um
     - Nets across the second column
     - Tracks at the adjustment
     - Overflow, tracks
   * - 101 um, adjustment 0.25
     - 124.47 x 100.98
     - 685
     - 409
     - 12,019
   * - 107 um, adjustment 0.25
     - 117.40 x 106.92
     - 791
     - 524
     - 12,419
   * - 113.7 um, adjustment 0.05
     - 110.43 x 113.67
     - below the count
     - above the count
     - 83, then 9 with the grid of the second run

SRAM pins off track
-------------------

With the taller engine the detailed router stopped at once:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_memory.u_bank0.shape_128x64.u_macro1/rd_out[0] (fakeram7_128x64).
   1656 pins have none ... 1656 pins of blocks lie on no track of their layer

The floorplan put the macro stacks at the core's lower edge, 0.54 um, which
is no multiple of the 48 nm M4 pitch, so every SRAM pin lay between
tracks; the committed floorplan had the same fault. Placing the macros
without ``-exact`` lets ``place_macro`` move each onto its pins' tracks
(0.036 um here), and the engine then routed with no violation.

Clock trees
-----------

With the stock choice of buffers the engine's tree had nine levels and
361 to 373 ps of insertion at the slow corner. LVT buffers, a slew aim of
55 ps and leaves of 30 registers gave seven levels and 267 to 283 ps, near
the 250 ps of the budget. The SRAMs first hung on the nearest leaf net
arrived up to 363 ps, because an SRAM clock pin loads 25 fF; each now has
a buffer of its own from the leaf's parent.

At the top, a trunk of four buffers from the south-west pin to the die
centre meant that the trees behind the 32 clock gates had to be named to
the tree builder, which then built them alone: registers arrived from 280
to 866 ps, and hold missed by 216 ps. Building the gated trees first and
the tree from the drive point afterwards gave 329 to 695 ps, and two larger
trunk buffers 331 to 673 ps; the engine pins then arrived at 331 ps, so the
engines' registers, 227 to 305 ps further in, passed the 600 ps of the
budget. The tree built from the clock port itself, with the engine pins
counted with their internal insertion, met it: the top's registers and
SRAMs arrive by 525 ps at the slow corner, and the engine pins from 196 ps.
The trunk stays in the flow, switched off.

Sign-off of the engine
----------------------

The first whole sign-off of the engine failed two checks:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 2 ports meet logic with no buffer or pad between: band_out_ready, tile_in_valid
   FAIL  ir           1 of 2 items passed
         fail drop/VSS: 0.51371 % (at most 0.5), 3.6 mV at load_data[101]$_DFF_P_ (31.428, 111.24)

Placement now buffers every switching input, and the engine's M5 straps
stand 4.32 um apart instead of 5.4 um. The next whole run passed every
check:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 518 s
   PASS  ir           2 of 2 items passed, 765 s
   SIGNOFF PASS pyr_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Engine sign-off
     - First run
     - Second run
   * - Setup slack at SS, ps
     - +68.3
     - +59.7
   * - Hold slack at FF, ps
     - +7.4
     - +7.1
   * - Mean clock insertion at SS, ps
     - 257
     - 255
   * - Clock skew, ps
     - 21.4
     - 20.4
   * - Static drop, worst rail
     - 0.514%
     - 0.375%
   * - Ports without a buffer
     - 2
     - 0
   * - DRC and router violations
     - 0 and 0
     - 0 and 0

Flat timing of the top with both levels' parasitics (``make flat-timing``
and ``make flat-clock``) passed on the third top run: 42,620 clock sinks,
SRAM clock pins included, within 26.4 ps at the slow corner, 466 ps of
insertion through the hierarchy, and hold +3.5 ps at the fast corner
against +7.2 ps in the engine alone.

Unchecked
---------

The top's own stage figures time the engines by their Liberty views; only
the flat checks above see inside them.
