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
the tree from the drive point afterwards balanced them. The figures below
are late arrivals at the slow corner on placement estimates, with the
engine pins counted with the engines' internal insertion of 227 to 332 ps:

.. list-table::
   :header-rows: 1

   * - Top tree
     - Drive point, ps
     - Engine pins, ps
     - Top registers and SRAMs, ps
   * - trunk of four BUFx16f, 70 um apart
     - 219
     - 375
     - 374 to 695
   * - trunk of two BUFx24, 140 um apart
     - 266
     - 376
     - 375 to 673
   * - trunk of four BUFx16f and an H of two to each engine pin
     - 219
     - 348 to 351
     - 645 to 662
   * - tree from the clock port
     -
     - from 194
     - up to 517

Stages of about 55 ps for 70 um at SS leave about 220 ps for the trunk and
130 ps for the H, so the engines' registers and the top's, balanced to
them, come at about 650 ps, over the 600 ps of the budget. The tree built
from the clock port itself meets it, and was kept: flat timing reads
466 ps of insertion and 26.4 ps of skew (below). The trunk and the H stay
in the flow, switched off.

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

Sign-off of the top
-------------------

The first whole run of the top, on the third layout, failed these checks
(the rest passed, DRC unfinished when the run was stopped for the fixes):

.. code-block:: text

   fail constant_output: 23 constant outputs not listed under [[allow]] ...
   fail unread_input: 5 unread inputs not listed under [[allow]] ...
   fail unlisted/func: 75 crossings with no [[crossing]] entry: u_apb_bridge.u_answer.stored[9] (clk) to ...
   fail port_buffers: 3 ports meet logic with no buffer or pad between: m_axi_arvalid, m_axi_bready, m_axi_rready
   fail drop/VDD: 13.499 % (at most 1.5), 94.5 mV at u_engine2 (260.382, 65.478)

The constant address and length bits and the unread byte-address, PENABLE
and response bits are now allowed with the bus rules behind them; the
crossing entries name the bridge's slice registers, which the RTL now holds
the transfer and the answer in; placement buffers the top's outputs, which
the core reset gates right at their ports; and M8 and M9 are 1.8 um straps
6 um apart, the widest that their 2 um limit allows, in place of single
straps 50 um apart. The grid is fed at three points on each M9 strap under
each bump. The second whole run, on the fourth layout, then failed:

.. code-block:: text

   fail slew/func/SS: 85 pins over; worst u_staging.g_engine[0].u_assembler.g_beat[0].u_beat.u_gate.u_icg/SE 0.3598 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: m_axi_wready
   fail drop/VDD: 6.2406 % (at most 1.5), 43.7 mV at u_engine3 (260.382, 188.321)
   fail drop/VSS: 6.5266 % (at most 1.5), 45.7 mV at u_engine1 (55.38, 188.328)
   fail synth/test=workload: ... pyr_packer.sv:88: Assertion failed in pyr_top_tb.dut.u_u_engine2.u_packer

The same run passed DRC on 160 of the die's 800 windows, LVS, routing,
slack (+78.7 ps of setup at SS, +8.7 ps of hold at FF), clocks (442 ps of
mean insertion at the top's registers, 20.3 ps of skew) and power
(389.5 mW). Its levels check failed because the engine's RTL had changed
since the engine's run (its assertions now wait three reset cycles), which
left the engine's netlist and layout unchanged; the engine's sign-off,
run again on the same layout, passed with the same figures, and the top's
levels check then passed (``--only levels``).

The drop is read at one node for each engine, on M1 at its centre, while
the top's own cells read 1.20% on VDD and 1.60% on VSS; the pending list
gives that row and the others. A trial that repaired the case-analysis
ports' nets after the tree and held the input buffers from the clock stage
on left 124 slew misses and m_axi_wready unbuffered, and was not kept; one
that kept 25% of each slew limit in hand at placement left 159 misses and
raised the insertion to 572 ps. Holding the port buffers from the moment
placement makes them mended the port (``--only electrical`` on the fifth
layout), and that layout's scan_en reaches 38 SE pins at 0.330 ns, with
flat timing at 485 ps of insertion, 34.7 ps of skew and +3.5 ps of hold at
the fast corner. With the engine's new RTL, ``--only gatesim,electrical``
on that layout passed all 22 gate-level items and left only the scan_en
slew open. No whole run of that layout has been made.

.. list-table::
   :header-rows: 1

   * - Top sign-off
     - First run
     - Second run
   * - Constant outputs and unread inputs not allowed
     - 23 and 5
     - 0
   * - Crossings without an entry
     - 75
     - 0
   * - Ports without a buffer
     - 3
     - 1
   * - SE pins over the slew limit
     - 0
     - 85
   * - Static drop at the engines, VDD and VSS
     - 13.50% and 13.72%
     - 6.24% and 6.53%
   * - Flat clock skew and insertion at SS
     - 26.4 and 466 ps
     - 37.6 and 485 ps

Unchecked
---------

The top's own stage figures time the engines by their Liberty views; only
the flat checks above see inside them.
