Integration notes
=================

Melton-PYR is delivered as the hardened top level ``pyr_top`` with four
copies of the hardened partition ``pyr_engine`` inside it. You connect it
to one 128-bit AXI4 port of the interconnect, one APB3 slave select, the
core clock and reset, the APB clock and reset, the test controller, the
power grid and one interrupt input.

Connecting the block
--------------------

.. list-table::
   :header-rows: 1

   * - Signal group
     - Connect to
     - Notes
   * - ``clk``, ``rst_n``
     - the core clock at 1.06 GHz from the source beside the ISP, and the core reset
     - the clock enters at the south-west corner; ``rst_n`` also resets the AXI interface, so hold the interconnect port in reset with it
   * - ``m_axi_*``
     - a 128-bit AXI4 slave port
     - tie ARSIZE and AWSIZE to 4, ARBURST and AWBURST to INCR, the IDs to 0, WSTRB to all ones, ARLOCK and AWLOCK to 0 (normal access) and the QOS and REGION signals to 0; the block has no USER signals
   * - ``pclk``, ``presetn``, ``apb_*``
     - the APB3 bus at 200 MHz
     - asynchronous to ``clk``
   * - ``irq_done``
     - an interrupt input of the system's interrupt controller
     - level, active high, from a ``clk`` register
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - the test controller
     - 48 chains; hold ``scan_en`` and ``test_mode`` at 0 in functional mode

The write master of the tops ``pyr_top_si``, ``pyr_top_dual_wr`` and
``pyr_top_1150_wr`` raises WVALID without waiting for AWREADY, so any
AXI4 slave port serves. The released tops of releases 1.0 to 1.6
(``pyr_top``, ``pyr_top_eco``, ``pyr_top_metal``, ``pyr_top_1150``,
``pyr_top_lp`` and ``pyr_top_dual``) hold a burst's data until its AW
handshake. A slave whose AWREADY waits for WVALID then never takes the
address and the frame never ends, so connect those tops only to a port
that raises AWREADY without waiting for WVALID.

Programming a frame
-------------------

After reset, read ``ID``. Bits 31:8 read 0x505952 on every release of the
block, and bits 7:0 give the register map's revision. Revision 0x02
(release 1.3) has ``ERR_IRQ_EN``. On revision 0x01, which releases 1.0,
1.1 and 1.2 read, probe for it once, before the first START and while
``STATUS`` reads 0:

a. Read ``CTRL`` and keep its ``IRQ_EN`` bit.
b. Write ``CTRL`` with bit 2 at 1, ``IRQ_EN`` at the value kept and
   START at 0.
c. Read ``CTRL``. Bit 2 reads 1 on release 1.2 and 0 on releases 1.0 and
   1.1.
d. Write ``CTRL`` back with bit 2 at the value you want and START at 0.

On release 1.2, a probe made with an error flag set raises an error
interrupt at once, and on any release a probe made during a frame with
another ``IRQ_EN`` value changes whether the frame's end interrupts. Then
program each frame as follows.

1. Write ``FRAME_W`` and ``FRAME_H`` (multiples of 32 pixels, up to 8192).
2. Write ``SRC_LO``, ``SRC_HI`` and ``SRC_STRIDE`` (16-bit pixels, rows
   ``SRC_STRIDE`` bytes apart, a multiple of 64).
3. Write ``DST_LO`` and ``DST_HI`` (256-byte aligned). Reserve
   ``(FRAME_W/32) * (FRAME_H/32) * 5632`` bytes there.
4. Set ``IRQ_EN``, and ``ERR_IRQ_EN`` to hear of an AXI error at once,
   and write 1 to ``START``.
5. On ``irq_done``, read ``STATUS`` and write back to it the ``DONE``,
   ``RD_ERR`` and ``WR_ERR`` bits that read 1. This clears every cause of
   the interrupt that the read saw. An error interrupt can come in
   mid-frame, with ``BUSY`` still 1: the frame goes on, and ``DONE``
   raises the interrupt again at its end. A handler that writes 1 to
   ``DONE`` alone leaves an error flag, and with it the interrupt, set
   until the end of the frame.

Each tile's record holds its L0, L1 and L2 core bands and the residual,
as the specification's section "Output record" lays out.

Outputs that depend on the tile border
--------------------------------------

Because the decimation grid of a tile starts at the tile's first pixel
and not at its core, the first row and the first column of every L2 core
are computed with repeated border samples inside the tile. For a tile
inside the frame these samples differ from a pyramid computed over the
whole frame, and all other samples equal it. A tile at a frame edge
differs in more rows and columns, because the block repeats the frame's
edge pixels into the tile at level 0, while a whole-frame pyramid would
repeat the border of every level. The specification's section "Pyramid
arithmetic" gives the exact rows and columns for each place of a tile.
Cores do not overlap, so software that needs whole-frame values at these
samples must recompute them from the frame.

Resets
------

Both resets are asynchronous at the pins and are synchronized inside the
block, so you can assert them at any time. Keep both clocks running while
you do. ``pclk`` may stop between APB accesses; a frame runs to its end
and raises ``irq_done`` without it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_n``
     - 32 ``clk`` cycles
     - resets the core, the AXI masters and the registers. An APB access
       made meanwhile completes with PSLVERR.
   * - ``presetn``
     - 4 ``pclk`` cycles
     - resets the APB side of the bridge only

The interface specification's section "Resets" gives every rule, and why
the lengths are what they are.

Memories
--------

Each engine holds its tile levels in six logical banks of 256 words of 64
bits, each built from two ``fakeram7_128x64`` macros. Bank b uses macro 2b
for words 0 to 127 and macro 2b+1 for words 128 to 255, and the instance
``u_memory.u_bank<b>.shape_128x64.u_macro<n>`` of the engine is macro 2b+n.
The specification's section "Bank-to-macro map" gives the addressing, and
its section "Level placement" which level lives in which bank.

The top adds six shared macros:

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Use
   * - ``u_prefetch.g_macro[0]`` to ``[3]``, ``.u_ram.u_macro``
     - ``fakeram_256x128``
     - prefetch queue of two tile slots, slot s in macros 2s (even beats)
       and 2s+1 (odd beats)
   * - ``u_staging.g_macro[0]`` and ``[1]``, ``.u_ram.u_macro``
     - ``fakeram7_64x256``
     - write-back staging, macro 0 for engines 0 and 2 and macro 1 for
       engines 1 and 3

The GDS merge has no layout for any of these macros, so the GDS holds each
one as an empty cell of its name. You must fill these cells with the
memories' own layouts before tape-out.

The GDS merge leaves out every layer that the platform's layer map does
not name, and its log lists what it dropped: the DEF's placement
blockages, which are the 1 um halos round the macros and the engines, and
the engine's bank fences. The bounding box of each GDS is its die,
127.548 x 98.28 um for the engine and 349.056 x 218.16 um for the top.

Test
----

The block has full scan in 48 chains. Top chain 10e + c runs through chain
c of engine e (chains 0 to 39), and chains 40 to 47 hold the top's own
registers. Chain 47 is in the ``pclk`` domain and every other chain in the
``clk`` domain. A chain holds at most 1,000 flip-flops, and an engine holds
about 9,350 on its 10 chains. The reset synchronizers are not on any chain.
From release 1.2 the ``ERR_IRQ_EN`` flip-flop follows ``IRQ_EN`` in top
chain 40, which holds 731 flip-flops and whose output is inverted. The
spare flip-flops are on no chain.

ASAP7's scan flip-flop has only an inverted output, so every flip-flop on
a chain inverts. For each level, ``scan_chains.tsv`` in its build folder
gives every flip-flop's place in its chain and whether it holds the scan
input inverted, and ``scan_chains_summary.tsv`` gives each chain's length
and whether its output is inverted. The first is in the hand-off as
``LEVEL_scan_chains.tsv``.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk`` and ``pclk``
     - Behaviour
   * - functional
     - 0
     - 0
     - 943.4 ps and 5 ns
     - normal operation
   * - shift
     - 1
     - 1
     - 10 ns each
     - the chains shift. The reset synchronizers pass ``rst_n`` and
       ``presetn`` straight through, and every clock gate is open.
   * - capture
     - 1
     - 0
     - as your tester gives them
     - the registers take their functional inputs, and the resets still
       bypass the synchronizers

The delivered constraints cover the functional mode (``func``) and the
shift mode (``shift``). Capture has no constraints of its own and is not
timed. Note that in mode ``shift`` a timer that holds the test enable of
an ASAP7 clock gate at 1 passes no rising edge through the gate, so a
plain timing session leaves the registers behind the engine's clock gates
untimed.

Hand-off views
--------------

``make metal-handoff`` collects the views of release 1.3: release 1.2's
ECO'd engine in ``build/eco/pyr_engine`` and the top after the metal-only
ECO in ``build/metal/pyr_top``. ``make eco-handoff`` collects those of
release 1.2 (``build/eco/pyr_engine`` and ``build/eco/pyr_top``), and
``make handoff`` those of release 1.1's layouts. Each collects the views of both
levels from their final layouts into ``build/handoff/pyr_engine/`` and
``build/handoff/pyr_top/``.
It takes the layouts as they stand in the build folders that ``ENGINE``
and ``TOP`` name (``build/pyr_engine`` and ``build/pyr_top`` by default)
and builds nothing, so you run ``make top-final`` first. Each level's
folder holds these files, with LEVEL for the level and CORNER for
``slow``, ``typical`` or ``fast``:

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Made from
   * - ``LEVEL.gds``
     - layout with the standard cells merged in, at the top with the
       engine's layout too, and the SRAMs as empty cells
     - the final DEF, in KLayout with the platform's layer map
   * - ``LEVEL.lef``
     - abstract with pins, supply pins and obstructions
     - the routed layout, by the final-views stage
   * - ``LEVEL_CORNER.lib``
     - timing model of the block at the corner
     - the routed layout on its extracted parasitics, by the final-views
       stage, one session for each corner with only that corner's
       libraries loaded, from the constraints without ``set_driving_cell``
   * - ``LEVEL.v``
     - final netlist, fill cells included
     - the finish stage
   * - ``LEVEL_CORNER.spef``
     - extracted parasitics
     - the finish stage. ASAP7 has one set of extraction rules, so the
       three files hold the same parasitics.
   * - ``LEVEL_MODE_CORNER.sdc``
     - constraints of mode ``func`` or ``shift`` at the corner, which stand
       alone
     - the project's constraints of the mode, evaluated on the final layout
       and the corner's parasitics (below)
   * - ``port_slack.txt``
     - port slack under the delivered constraints against the project's
     - one timing session for each mode and corner and each set of
       constraints
   * - ``clock_insertion.txt``
     - clock insertion at every sink group and corner
     - the final layout under the functional constraints
   * - ``LEVEL_scan_chains.tsv``
     - every scan flip-flop's chain, place and inversion
     - the scan stitching stage, and at the top of release 1.2 the ECO
   * - ``LEVEL_spares.tsv`` (release 1.2 on)
     - every spare cell's group, name, master, place in um and orientation;
       from release 1.3 the top's table has a column ``use`` that names the
       register each taken cell feeds, ``free`` for the rest
     - the ECO's spare stage (the specification, section "Spare cells"),
       and the metal-only ECO's edit script

The Liberty views are written without a driving cell at the inputs, so
that your timer does not count the driver twice. Each view is written in a
session with only its own corner loaded, because a session with several
corners gives a fast view the slow clock-to-output. Both points were
checked for the views of runs ``route-first`` 3 and ``top-sixth``, and the
views of runs ``closure`` and ``area-recovery`` come from the same stages,
one session a corner (``final-views-engine-slow``, ``-typical`` and
``-fast``, and the same for the top).

``make handoff`` fails when a view is missing or does not load. It reads
every view back in a fresh session: both abstracts together, each
netlist linked against the cells, the macros and the engine's abstract,
each Liberty view alone beside its level's abstract, and both GDS files.
The netlist and every Liberty view must have exactly the signal pins of
the abstract, and the top's GDS must hold its top cell ``pyr_top`` and the
engine cell, placed 4 times. The bounding box of each GDS must equal the
die of its abstract, and the platform's layer map must name every layer
that it holds. ``make handoff-fails`` shows that the checks fail on a
Liberty view, an abstract and a GDS cut to half their length, on a GDS
with a shape on layer 31/0 and on one with a shape 2 um past the die, and
that the slack comparison fails on a delivered SDC with one output delay
2 ps off.

Delivered constraints
---------------------

The project's constraints time every port from the clock arrival at one
register of the level, the register nearest the mean arrival over all its
registers, which a helper of the sign-off command finds on the built
trees. You do not have that helper, so the delivered files give every
port delay as a number for one corner, and there is one file for each
mode and corner. Each file names the layout and parasitics it was read
from with their SHA-256, and above each group of delays the reference
register and its clock arrival.

An input delay is the budget plus the reference's late clock arrival for
``-max`` and plus its early arrival for ``-min``. An output delay is the
budget less the reference's early arrival for ``-max`` and less its late
arrival for ``-min``, and less the clock reconvergence credit that the
timer gives the port's paths for the clock branch that their registers
share with the reference. Where a port's paths start on different clock
branches, the credit is the one that keeps the port's worst slack. The
credit differs from port to port, which is why the output delays of one
budget differ by some tens of ps. At the top, in
mode ``shift``, the bound from ``rst_n`` also reaches five AXI outputs
through the reset bypass. The timer takes their budget into that bound
without the clock arrival, so the delivered file states the bound again
for each of the five with its number. Clocks are propagated in every
file, because the trees are built.

``make handoff`` times each level at the slow and fast corners, once under
the project's constraints and once under the delivered ones, each mode and
corner in a session of its own, and fails if a port or an endpoint differs
by more than 1 ps. On the final layouts of run ``area-recovery`` the
largest difference was 0.002 ps over 550 ports and 12,388 endpoints of the
top, and 0.001 ps over 284 ports and 19,809 endpoints of the engine. Some
rows of that run, in ps:

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - Ports
     - Worst setup, project and delivered
     - Worst hold, project and delivered
   * - ``pyr_engine``, ``func``, SS
     - inputs
     - 113.266 and 113.266
     - 49.180 and 49.180
   * - ``pyr_engine``, ``func``, SS
     - outputs
     - 69.159 and 69.160
     - 71.372 and 71.373
   * - ``pyr_engine``, ``func``, FF
     - inputs
     - 215.942 and 215.942
     - 17.963 and 17.963
   * - ``pyr_top``, ``func``, SS
     - inputs
     - 60.989 and 60.988
     - 17.948 and 17.947
   * - ``pyr_top``, ``func``, SS
     - outputs
     - 80.928 and 80.929
     - 69.264 and 69.264
   * - ``pyr_top``, ``func``, FF
     - inputs
     - 252.111 and 252.110
     - 4.674 and 4.674
   * - ``pyr_top``, ``shift``, SS
     - ``m_axi_awvalid``
     - 9109.762 and 9109.762
     - 254.309 and 254.310

``port_slack.txt`` of each level has every row, named ports included.

Port budgets
------------

Each budget is the outside side's share of the period, counted from the
clock arrival at the reference register, and every minimum delay is 0.
Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output carries
5 fF. The timing constraints document gives the reasons for each budget.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``pyr_engine``
     - every data, reset and scan port
     - ``clk``
     - 60% of the period (566.04 ps, 6000 ps in ``shift``)
     - 60% of the period
   * - ``pyr_top``
     - ``m_axi_*``
     - ``clk``
     - 425 ps
     - 425 ps
   * - ``pyr_top``
     - ``apb_*``
     - ``pclk``
     - 2000 ps
     - 2000 ps
   * - ``pyr_top``
     - ``irq_done``
     - ``clk``
     -
     - 470 ps
   * - ``pyr_top``
     - ``scan_in[46:0]``, ``scan_out[46:0]``
     - ``clk``
     - 20% of the period (188.68 ps, 2000 ps in ``shift``)
     - 20% of the period
   * - ``pyr_top``
     - ``scan_in[47]``, ``scan_out[47]``
     - ``pclk``
     - 20% of the period (1000 ps, 2000 ps in ``shift``)
     - 20% of the period

``rst_n`` and ``presetn`` of the top have no input delay. Each is bounded
to one period of its own clock with ``set_max_delay -ignore_clock_latency``
and has no hold check. The crossings between ``clk`` and ``pclk`` are
bounded to one period of the faster clock both ways.

Clock insertion
---------------

The tables give the clock insertion from each clock port to its sinks,
measured by ``make metal-handoff`` on the final layouts of release 1.3 (release 1.2's engine of run
``eco`` and the top of run ``metal``) under
the functional constraints. Each sink's value is
the rising arrival midway between the early and the late one, in ps.
Clock gates are part of the tree and are not counted as sinks.

.. list-table:: ``pyr_engine``
   :header-rows: 1

   * - Corner
     - Sinks
     - Count
     - Min
     - Mean
     - Max
   * - SS
     - registers
     - 9351
     - 245.6
     - 259.3
     - 275.9
   * - SS
     - SRAM clock pins
     - 12
     - 274.5
     - 282.4
     - 295.8
   * - TT
     - registers
     - 9351
     - 181.3
     - 190.8
     - 202.2
   * - TT
     - SRAM clock pins
     - 12
     - 202.4
     - 208.8
     - 219.6
   * - FF
     - registers
     - 9351
     - 144.8
     - 152.5
     - 162.8
   * - FF
     - SRAM clock pins
     - 12
     - 161.0
     - 166.9
     - 176.5

.. list-table:: ``pyr_top``, with the engines by their timing views
   :header-rows: 1

   * - Corner
     - Sinks
     - Count
     - Min
     - Mean
     - Max
   * - SS
     - ``clk`` registers
     - 5109
     - 489.8
     - 502.8
     - 511.9
   * - SS
     - ``fakeram_256x128`` clock pins
     - 4
     - 510.4
     - 513.1
     - 519.2
   * - SS
     - ``fakeram7_64x256`` clock pins
     - 2
     - 521.3
     - 523.6
     - 525.9
   * - SS
     - engine clock pins
     - 4
     - 215.6
     - 219.4
     - 224.2
   * - SS
     - ``pclk`` registers
     - 89
     - 124.6
     - 126.9
     - 128.0
   * - TT
     - ``clk`` registers
     - 5109
     - 356.4
     - 368.3
     - 374.8
   * - TT
     - ``fakeram_256x128`` clock pins
     - 4
     - 375.6
     - 377.0
     - 378.6
   * - TT
     - ``fakeram7_64x256`` clock pins
     - 2
     - 382.3
     - 384.5
     - 386.7
   * - TT
     - engine clock pins
     - 4
     - 161.4
     - 163.1
     - 165.5
   * - TT
     - ``pclk`` registers
     - 89
     - 87.3
     - 88.1
     - 89.1
   * - FF
     - ``clk`` registers
     - 5109
     - 281.8
     - 293.0
     - 300.1
   * - FF
     - ``fakeram_256x128`` clock pins
     - 4
     - 299.5
     - 300.4
     - 301.5
   * - FF
     - ``fakeram7_64x256`` clock pins
     - 2
     - 304.3
     - 306.5
     - 308.8
   * - FF
     - engine clock pins
     - 4
     - 131.2
     - 131.8
     - 133.1
   * - FF
     - ``pclk`` registers
     - 89
     - 65.5
     - 66.5
     - 68.5

An engine's registers see the top's arrival at the engine's clock pin plus
the engine's own insertion, so at SS they sit at about 219 + 259 = 479 ps,
beside the top's registers at 503 ps.

Power
-----

Both levels have the supplies ``VDD`` and ``VSS``, and no other. The
Liberty views take VDD at 0.63 V at SS, 0.70 V at TT and 0.77 V at FF.
The supply pins are straps that run across the whole block:

.. list-table::
   :header-rows: 1

   * - Level
     - Pin layer
     - Straps for each rail
     - Width
     - Pitch of a rail
     - First strap, x
   * - ``pyr_engine``
     - M5, vertical
     - 30
     - 0.12 um
     - 4.32 um
     - VDD 1.032 um, VSS 0.84 um
   * - ``pyr_top``
     - M9, vertical
     - 57 (VDD) and 58 (VSS)
     - 1.8 um
     - 6 um
     - VDD 8.54 um, VSS 5.54 um

Inside the engine, rails on M1 and M2 follow the rows and meet the M5
straps, and the SRAMs' M4 pins are joined to the straps above them. The top
has straps on M5 at a pitch of 5.4 um, on M6 at 2.7 um, on M7 at 10.8 um,
and on M8 and M9 at 6 um, all for each rail, and it meets each engine's M5
pins from its M6 straps with 1,080 vias a rail. The grid settings are in
each level's ``pdn.tcl``.

The top's drop figures assume the chip's bumps above the M9 straps, 7 x 5
for each rail at a pitch of 50 um, with 16 um pads. The VDD and the VSS
bumps share their rows and alternate along x 25 um apart, VDD first, and
the array is centred on the die: the first column at x = 12.03 um and the
first row at y = 9.08 um. The settings are in ``flow/pyr_top/bumps.toml``,
and ``flow/pyr_top/feed_points.py`` turns them into the feed list
``signoff/pyr_top.feeds.toml``, three points on each of a rail's M9 straps
under each pad, 6 um apart along the strap (240 points for each rail). If
your bumps stand elsewhere, the figures below do not hold.

The static drop comes from two solves at TT, both with the power of the
workload test and ideal supplies at the feed points. The sign-off
command's drop check solves each level alone: the engine fed at its 30 pin
straps of each rail, and the top with each engine as one node that draws
the 83.04 mW of the engine's own run. The project's flat drop run
(``make flat-drop``) merges the four engines' cells and supply wiring into
the top and solves the whole block, every cell at its own power. A macro
draws its Liberty power plus the estimate of 3 mW for each tile-memory
macro and 5 mW for each shared macro, as the sign-off's check powers it.
The budget is 2% of the supply for each rail, of which 1.5% for the top's
own cells. The figures are those of run ``area-recovery`` (the records
"Area recovery" and "Flat static drop").

.. list-table::
   :header-rows: 1

   * - Solve and nodes
     - VDD
     - VSS
     - Limit
   * - Flat, every cell
     - 1.460% (10.22 mV), at ``u_engine2/u_memory.u_bank3.shape_128x64.u_macro0``
     - 1.389% (9.72 mV), at ``u_engine0/u_memory.u_bank0.shape_128x64.u_macro0``
     - 2%
   * - Flat, the top's own cells
     - 0.930%, at an end cap on the east edge
     - 1.079%, at the clock root buffer ``clkbuf_0_clk``
     - 1.5%
   * - ``pyr_engine`` alone, every cell
     - 0.345% (2.42 mV), at ``u_memory.u_bank2.shape_128x64.u_macro0``
     - 0.345% (2.41 mV), at ``u_memory.u_bank2.shape_128x64.u_macro0``
     - 0.5%
   * - ``pyr_top`` alone, its own cells (``make ir-sum``)
     - 0.874%
     - 0.823%
     - 1.5%
   * - ``pyr_top`` alone, the engine nodes
     - 3.83% (26.8 mV), at ``u_engine2``
     - 3.57% (25.0 mV), at ``u_engine1``
     -

The engine nodes' figures are not a drop that a cell sees. The top's solve
gives each engine one node on M1 and draws all of the engine's current to
it from the middle of each of its M5 straps, so the sign-off of the top
stays open on this item (the record "Engine nodes in the top's drop
solve"). The flat run stands in for it. Note that the flat run's solver
reads the memories up to 1.7 mV lower than the sign-off's solver does on
the engine alone, so its figures at the memories may be low by about as
much.

1.15 GHz speed grade
--------------------

Release 1.4 adds a speed grade of the block with ``clk`` at 1.15 GHz
(869.6 ps), built as the levels ``pyr_engine_1150`` and ``pyr_top_1150``.
You connect and program it exactly as release 1.3, with the core clock
at 1.15 GHz. ``pclk`` stays at 200 MHz and the shift clock at 100 MHz.
The ports, the registers, ``ID`` (0x5059_5202), the scan chains and the
test modes are those of release 1.3, and in mode ``func`` the functional
clocks are 869.6 ps and 5 ns. Every count of ``clk`` cycles in these
notes holds for the grade, and the figures below are those that change
in ns.

Views
~~~~~

The grade's views have release 1.3's names: the cells are ``pyr_engine``
and ``pyr_top``, and the files are named as in section "Hand-off views".
The outlines are release 1.3's, 127.548 x 98.28 um for the engine and
349.056 x 218.16 um for the top, and so are the macro places, the power
grid, the supply pins and the bumps. The floorplan draws every signal pin
with the layer and shape that release 1.3's final DEF gives it, release
1.2's ECO'd engine and the top after the metal-only ECO, from the
grade's ``pins.tcl`` (written by ``flow/common/pins_from_def.py``). The
grade's abstracts therefore replace release 1.3's in your floorplan
without change, and only the timing views, the netlists, the parasitics
and the layout inside the outline differ. Compared with release 1.3's abstracts by ``checks/abstract_compare.py``,
the grade's engine abstract has the same 287 pins and 9 obstruction
shapes, and the top's the same 554 pins. The top's abstract adds the SLVT
implant layers (SLVTN, SLVTP) as obstructions over the die, because it
holds SLVT cells; its routing obstructions are release 1.3's.

The grade's views are collected by ``make grade-handoff`` into
``build/handoff_1150/pyr_engine/`` and ``build/handoff_1150/pyr_top/``.
Each level's folder holds the files of section "Hand-off views" (GDS,
LEF, netlist, Liberty and SPEF at each corner, the delivered constraints
of both modes at each corner, the port slacks, the clock insertion and the
chain table), 18 files a level, and the spare table
``LEVEL_spares.tsv``. ``make grade-handoff-fails`` shows each read-back
failing on a broken copy.
The delivered constraints of the grade are written and checked as in
section "Delivered constraints", and the largest difference between the
project's and the delivered constraints was 0.002 ps (the top's ``shift``
mode at FF), against the hand-off's limit of 1 ps.

Read latency
~~~~~~~~~~~~

The read master keeps at most 32 bursts in flight and issues at most 32
row reads in each read-latency period, counted from the AR handshake to
the burst's first R beat (the interface specification, section "Bus
behaviour"). The supported latency is a number of ``clk``
cycles, and the grade's RTL is release 1.3's, so the grade is specified
as release 1.3 for 3,000 cycles a tile up to 340 cycles of latency. Your
memory system's latency is a time, and the same time is more cycles at
1.15 GHz:

.. code-block:: text

   340 cycles at 943.4 ps  = 340 * 0.9434 ns = 320.8 ns
   320.8 ns at 869.6 ps    = 320.8 / 0.8696  = 368.9, so 369 cycles
   340 cycles at 869.6 ps  = 340 * 0.8696 ns = 295.7 ns

.. list-table::
   :header-rows: 1

   * - Clock
     - Read latency
     - Tile time
   * - 1.06 GHz, release 1.3
     - 340 cycles, 320.8 ns
     - 2,800 cycles (2.64 us) in run ``test=latency``
   * - 1.15 GHz, the grade's supported latency
     - 340 cycles, 295.7 ns
     - 2,800 cycles (2.43 us) in the grade's run ``test=latency``
   * - 1.15 GHz, release 1.3's supported latency in ns
     - 369 cycles, 320.9 ns
     - 3,032 cycles (2.64 us) in a copy of the grade's run ``test=latency`` at 369 cycles (``make grade-latency-369``)

The design counts latency in cycles, so a tile takes the same number of
cycles at either clock for the same latency in cycles. With a memory that
answers in 321 ns, as release 1.3 supports, the grade runs at 369 cycles
of latency, above the 340 cycles for which 3,000 cycles a tile is
specified, and a tile can take more than 3,000 cycles. To keep 3,000
cycles a tile at 1.15 GHz, your memory must answer within 295.7 ns.

Port budgets
~~~~~~~~~~~~

The grade's budgets are those of section "Port budgets" with the new
period where a budget is a share of it. The budgets in ps do not change.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``pyr_engine``
     - every data, reset and scan port
     - ``clk``
     - 60% of the period (521.76 ps, 6000 ps in ``shift``)
     - 60% of the period
   * - ``pyr_top``
     - ``m_axi_*``
     - ``clk``
     - 425 ps
     - 425 ps
   * - ``pyr_top``
     - ``apb_*``
     - ``pclk``
     - 2000 ps
     - 2000 ps
   * - ``pyr_top``
     - ``irq_done``
     - ``clk``
     -
     - 470 ps
   * - ``pyr_top``
     - ``scan_in[46:0]``, ``scan_out[46:0]``
     - ``clk``
     - 20% of the period (173.92 ps, 2000 ps in ``shift``)
     - 20% of the period
   * - ``pyr_top``
     - ``scan_in[47]``, ``scan_out[47]``
     - ``pclk``
     - 20% of the period (1000 ps, 2000 ps in ``shift``)
     - 20% of the period

``rst_n`` is bounded to one ``clk`` period (869.6 ps) and ``presetn`` to
one ``pclk`` period (5 ns). The crossings between ``clk`` and ``pclk``
are bounded to 869.6 ps both ways.

Resets and crossings
~~~~~~~~~~~~~~~~~~~~

The reset rules of section "Resets" and of the interface specification
hold for the grade, with the same minimum lengths in cycles of each
clock. The table gives each figure that counts ``clk`` cycles, or that
compares them with ``pclk``, at both periods.

.. list-table::
   :header-rows: 1

   * - Figure
     - Counted in
     - At 943.4 ps
     - At 869.6 ps
   * - minimum low time of ``rst_n``
     - 32 ``clk`` cycles
     - 30.2 ns
     - 27.8 ns
   * - release of the core synchronizer after ``rst_n`` rises
     - 2 ``clk`` edges
     - 1.89 ns
     - 1.74 ns
   * - delay of the register block's reset after the core synchronizer asserts
     - 24 ``clk`` cycles
     - 22.6 ns
     - 20.9 ns
   * - the APB side sees the core reset, within three ``pclk`` edges (15 ns) of ``rst_n`` falling
     - ``pclk`` edges
     - at most 16 ``clk`` cycles
     - at most 18 ``clk`` cycles
   * - cycles of the register block's delay left after that
     - ``clk`` cycles
     - 8
     - 6
   * - AXI valid and ready outputs held at 0 after ``rst_n`` rises
     - until the third ``clk`` edge
     - up to 2.83 ns
     - up to 2.61 ns
   * - bound on ``rst_n`` and on each crossing between the clocks
     - one ``clk`` period
     - 943.4 ps
     - 869.6 ps

The APB side sees the core reset within three ``pclk`` edges, 15 ns,
and 15 ns / 0.8696 ns = 17.2, so that is at most 18 ``clk`` cycles
against 16 at 943.4 ps. The register block still enters reset after the
APB side has seen the reset, with 6 cycles to spare, and 32 cycles still
cover the synchronizer, the 24 cycles of the delay and the engines' two
registers.

These figures do not change, because they are counted in ``pclk``
cycles or edges, or in ``clk`` cycles that no ``pclk`` figure depends on:

- the minimum low time of ``presetn``, 4 ``pclk`` cycles (20 ns), and the
  release of the APB synchronizer after two ``pclk`` edges;
- an APB access whose setup phase comes before the ``pclk`` side has
  seen the release of ``rst_n`` completes with PSLVERR at 1. That window
  lasts up to three ``pclk`` edges after ``rst_n`` rises, and the two
  ``clk`` edges of the core synchronizer's release inside it now take
  1.74 ns instead of 1.89 ns;
- an access completes, with PREADY sampled at 1, at the earliest on the
  fourth ``pclk`` edge after the edge that samples its setup phase, and a
  transfer's effect in the core domain still comes before its PREADY,
  since the core side's part of the handshake only gets shorter;
- an engine's ``tile_in_ready`` and ``band_out_valid`` fall from the
  second cycle after its ``rst_n`` pin is sampled low, and an AXI
  handshake can complete from the third ``clk`` edge after ``rst_n``
  rises.

Clock insertion
~~~~~~~~~~~~~~~

The grade keeps release 1.3's clock structure and limits (at most
600 ps of insertion and 100 ps of skew through the hierarchy). The
figures are measured by ``make grade-handoff`` on the grade's final
layouts under the functional constraints, as for the tables of section
"Clock insertion", in ps.

.. list-table:: ``pyr_engine_1150``
   :header-rows: 1

   * - Corner
     - Sinks
     - Count
     - Min
     - Mean
     - Max
   * - SS
     - registers
     - 9351
     - 253.0
     - 264.0
     - 300.2
   * - SS
     - SRAM clock pins
     - 12
     - 270.8
     - 284.6
     - 293.3
   * - TT
     - registers
     - 9351
     - 188.6
     - 194.4
     - 215.9
   * - TT
     - SRAM clock pins
     - 12
     - 202.1
     - 211.9
     - 220.1
   * - FF
     - registers
     - 9351
     - 149.2
     - 155.5
     - 169.5
   * - FF
     - SRAM clock pins
     - 12
     - 163.1
     - 170.8
     - 179.0

.. list-table:: ``pyr_top_1150``, with the engines by their timing views
   :header-rows: 1

   * - Corner
     - Sinks
     - Count
     - Min
     - Mean
     - Max
   * - SS
     - registers
     - 5109
     - 465.1
     - 475.4
     - 491.1
   * - SS
     - ``pclk`` registers
     - 89
     - 127.3
     - 129.3
     - 130.1
   * - SS
     - engine clock pins
     - 4
     - 180.5
     - 183.2
     - 185.1
   * - SS
     - ``fakeram_256x128`` clock pins
     - 4
     - 467.6
     - 480.8
     - 487.9
   * - SS
     - ``fakeram7_64x256`` clock pins
     - 2
     - 472.8
     - 486.4
     - 500.1
   * - TT
     - registers
     - 5109
     - 336.6
     - 344.0
     - 358.6
   * - TT
     - ``pclk`` registers
     - 89
     - 90.9
     - 92.4
     - 94.9
   * - TT
     - engine clock pins
     - 4
     - 132.5
     - 134.9
     - 136.7
   * - TT
     - ``fakeram_256x128`` clock pins
     - 4
     - 339.5
     - 349.4
     - 355.3
   * - TT
     - ``fakeram7_64x256`` clock pins
     - 2
     - 341.9
     - 355.3
     - 368.8
   * - FF
     - registers
     - 5109
     - 262.6
     - 269.9
     - 285.2
   * - FF
     - ``pclk`` registers
     - 89
     - 70.2
     - 71.8
     - 74.8
   * - FF
     - engine clock pins
     - 4
     - 106.0
     - 108.3
     - 109.9
   * - FF
     - ``fakeram_256x128`` clock pins
     - 4
     - 266.8
     - 275.0
     - 280.3
   * - FF
     - ``fakeram7_64x256`` clock pins
     - 2
     - 267.9
     - 281.4
     - 294.9

Over all core registers and SRAM clock pins of the grade the flat
insertion is 534.1 ps and the flat skew 80.4 ps at SS (``make
flat-clock`` on the grade, run ``grade``), against 561.0 ps and 75.8 ps
for release 1.3.

Power
~~~~~

The grade's supplies, straps and bumps are release 1.3's, and the feed
list ``signoff/pyr_top.feeds.toml`` is the same. Dynamic power rises with
the clock and leakage with every SLVT cell, and the drop is solved at the
grade's power. A macro draws its Liberty power plus the estimate scaled
with the frequency, 3.3 mW for each tile-memory macro and 5.5 mW for each
shared macro, as the grade's sign-off powers it. The limits are those of
section "Power".

.. list-table::
   :header-rows: 1

   * - Solve and nodes
     - VDD
     - VSS
     - Limit
   * - Flat, every cell
     - 1.637%, at a tile-memory macro of ``u_engine2``
     - 1.568%, at a tile-memory macro of ``u_engine0``
     - 2%
   * - Flat, the top's own cells
     - 1.062%
     - 1.238%
     - 1.5%
   * - ``pyr_engine_1150`` alone, every cell
     - 0.377%, at macro ``u_memory.u_bank2.shape_128x64.u_macro0``
     - 0.376%, at the same macro
     - 0.5%

The engine's power in the workload run is 90.94 mW,
against 83.04 mW for release 1.3's engine. The top's sign-off solve
gives each engine one node that draws this power, as for release 1.3, so
the flat run is the measure of the drop over the engines.

Low-power part at 1.06 GHz
--------------------------

Release 1.5 is a lower-power layout of the 1.06 GHz block, built as the
levels ``pyr_engine_lp`` and ``pyr_top_lp``. You connect, program and
test it exactly as release 1.3: the ports, the registers, ``ID``
(0x5059_5202), the cycle behaviour at every port, the scan chains, the
modes and the clocks (``clk`` at 943.4 ps, ``pclk`` at 5 ns, the shift
clock at 10 ns) are release 1.3's, and so are the port budgets and the
delivered constraints. Each macro's clock is now gated by its chip
enable, which changes no cycle at any port.

Views
~~~~~

The part's views have release 1.3's names, outlines, macro places, power
grid, supply pins, bumps and pin shapes, so they replace release 1.3's in
your floorplan without change. ``make lp-handoff`` collects them into
``build/handoff_lp/pyr_engine/`` and ``build/handoff_lp/pyr_top/``, 18
files a level as in section "Hand-off views" and the spare table
``LEVEL_spares.tsv``, and reads each one back; ``make lp-handoff-fails``
shows each read-back failing on a broken copy. The abstracts hold
obstructions on routing and cut layers alone. ``make lp-abstracts``
compares them with release 1.3's abstracts, whose implant obstructions
(LVTN, LVTP, RVTN, RVTP) are left out the same way: the engine has the
same 287 pins and 5 obstruction shapes and the top the same 554 pins and
9 shapes. The grade's hand-off (section "1.15 GHz speed grade") is written
the same way from this release on, which corrects release 1.4's abstracts:
they held the implant layers, SLVT's among them, as obstructions over the
die.

Clock insertion
~~~~~~~~~~~~~~~

The figures are measured by ``make lp-handoff`` on the part's final
layouts under the functional constraints at SS, as for the tables of
section "Clock insertion", in ps, with release 1.3's beside them. The
macros' clock pins now sit behind their gates, which hang on the tree
above their leaves, so they come no later than the registers that drive
them.

.. list-table::
   :header-rows: 1

   * - Level and sinks
     - Count
     - Part, min / mean / max
     - Release 1.3, min / mean / max
   * - ``pyr_engine`` registers
     - 9351
     - 238.5 / 249.4 / 272.6
     - 245.6 / 259.3 / 275.9
   * - ``pyr_engine`` SRAM clock pins
     - 12
     - 230.7 / 252.9 / 266.7
     - 274.5 / 282.4 / 295.8
   * - ``pyr_top`` registers
     - 5109
     - 444.3 / 462.1 / 493.3
     - 489.8 / 502.8 / 511.9
   * - ``pyr_top`` engine clock pins
     - 4
     - 204.8 / 207.0 / 209.1
     - 215.6 / 219.4 / 224.2
   * - ``pyr_top`` prefetch SRAM clock pins
     - 4
     - 429.9 / 447.4 / 454.3
     - 510.4 / 513.1 / 519.2
   * - ``pyr_top`` staging SRAM clock pins
     - 2
     - 428.7 / 433.2 / 437.7
     - 521.3 / 523.6 / 525.9

Through the hierarchy (``make flat-clock``) the insertion is at most
529.9 ps and the skew 68.9 ps over all registers and SRAM clock pins,
against 561.0 and 75.8 ps for release 1.3.

Power
~~~~~

The supplies, straps, bumps and feed list are release 1.3's. The
sign-off's power on its workload at the typical corner, with each macro's
estimate added to its Liberty power and each engine at its own run's
power, in mW:

.. list-table::
   :header-rows: 1

   * - Kind
     - Engine, part
     - Engine, release 1.3
     - Top, part
     - Top, release 1.3
   * - Macros, Liberty power
     - 6.04
     - 35.85
     - 7.45
     - 18.34
   * - Macros, estimates
     - 36.00
     - 36.00
     - 30.00
     - 30.00
   * - Engines
     -
     -
     - 211.57
     - 332.16
   * - Clock tree, gates and registers
     - 8.78
     - 9.18
     - 4.95
     - 4.99
   * - Hold buffers
     - 0.31
     - 0.27
     - 0.57
     - 0.70
   * - Other buffers and logic
     - 1.77
     - 1.73
     - 3.01
     - 4.13
   * - Level
     - 52.89
     - 83.04
     - 257.56
     - 390.33

The part's drop is solved at this power, with the limits of section
"Power".

.. list-table::
   :header-rows: 1

   * - Solve and nodes
     - VDD
     - VSS
     - Release 1.3, VDD / VSS
     - Limit
   * - Flat, every cell
     - 0.901%, at a tile-memory macro of ``u_engine2``
     - 0.862%, at a tile-memory macro of ``u_engine0``
     - 1.461% / 1.389%
     - 2%
   * - Flat, the top's own cells
     - 0.703%
     - 0.741%
     - 0.930% / 1.079%
     - 1.5%
   * - Flat, OpenROAD's solver
     - 0.954%
     - 0.947%
     -
     - 2%
   * - ``pyr_engine_lp`` alone, every cell
     - 0.204%
     - 0.222%
     - 0.345% / 0.345%
     - 0.5%

The top's sign-off solve gives each engine one node that draws the
engine's 52.89 mW, as for release 1.3, and reads 2.44% on VDD and 2.27%
on VSS there, so the flat run is the measure of the drop over the
engines.

Two-engine derivative
---------------------

Release 1.6 adds ``pyr_top_dual``, a top with two engines for 4K60
capture in a slot of about 1:1. Each engine is the part's
``pyr_engine_lp``, and you take its views from the part's hand-off. The
derivative keeps release 1.3's port names and widths, clocks, modes,
port budgets and delivered constraints, so you connect it as the
four-engine block. Its register map is revision 0x03 (``ID``
0x5059_5203): ``FRAME_H`` takes multiples of 16, and ``ENGINES`` at 0x2C
reads 2. With a height that leaves 16 rows, the last tile row's records
cover 16 rows below the picture, which repeat row H-1, so the record area
must hold (W/32) x ceil(H/32) records of 5,632 bytes. Scan chains 20 to
46 hold the top's ``clk`` registers and chain 47 its ``pclk`` registers;
chains 0 to 19 run through the engines.

The block's timing is signed off without crosstalk analysis, since the
sign-off times plain extracted parasitics. The router's coupled estimate
(``make xtalk``, run record "The two-engine derivative") reads -31.8 ps
of setup at SS and -16.5 ps of hold at FF on the derivative's top, the
hold on scan inputs, and -5.2 ps of hold on its data inputs. It reads
-78.5 ps and -5.7 ps on release 1.3's top. Treat these figures as a risk
ranking, not as limits that the layouts meet.

Derivative's views
~~~~~~~~~~~~~~~~~~

``make dual-handoff`` writes the derivative's top into
``build/handoff_dual/pyr_top/``, 18 files as in section "Hand-off views"
and the spare table, and copies the part's engine views into
``build/handoff_dual/pyr_engine/``, compared file by file with the part's
hand-off. It reads each view back, and ``make dual-handoff-fails`` shows
each read-back failing on a broken copy of the top's own views. The
abstract holds obstructions on routing and cut layers alone (552 signal
pins, 9 shapes). The top reads the engine through the part's hand-off
views (abstract, timing views, GDS). The flat checks read the part's
routed engine netlist and parasitics, and the sign-off's ``levels`` check
reads the part's engine sign-off.

Derivative's clock insertion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Measured by ``make dual-handoff`` under the functional constraints at SS,
in ps:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Min / mean / max
   * - ``pyr_top`` registers on ``clk``
     - 3866
     - 399.8 / 414.7 / 440.6
   * - ``pyr_top`` registers on ``pclk``
     - 89
     - 126.4 / 129.8 / 130.5
   * - ``pyr_top`` engine clock pins
     - 2
     - 162.9 / 163.4 / 164.0
   * - ``pyr_top`` prefetch SRAM clock pins
     - 4
     - 409.8 / 414.2 / 416.9
   * - ``pyr_top`` staging SRAM clock pins
     - 2
     - 386.3 / 402.3 / 418.3

Through the hierarchy (``make flat-clock``) the insertion is at most
473.0 ps and the skew 61.2 ps over all registers and SRAM clock pins.

Derivative's power and drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid and the bumps keep release 1.3's pitches on the new outline
(``flow/pyr_top_dual/bumps.toml``, 165 VDD and 150 VSS feed points). The
sign-off's power is 146.93 mW, against a goal of 160 mW, with each engine
at 52.89 mW:

.. list-table::
   :header-rows: 1

   * - Kind
     - Derivative, mW
     - Part's top, mW
   * - Engines
     - 105.79
     - 211.57
   * - Shared macros, Liberty power
     - 4.78
     - 7.45
   * - Shared macros, estimates
     - 30.00
     - 30.00
   * - Clock tree, gates and registers
     - 3.80
     - 4.95
   * - Hold buffers
     - 0.41
     - 0.57
   * - Other buffers and logic
     - 2.16
     - 3.01
   * - Level
     - 146.93
     - 257.56

.. list-table::
   :header-rows: 1

   * - Solve and nodes
     - VDD
     - VSS
     - Limit
   * - Flat, every cell
     - 0.751%, at a clock buffer beside the staging macros
     - 0.879%, at a clock leaf buffer in the north-east corner
     - 2%
   * - Flat, the top's own cells
     - 0.751%
     - 0.879%
     - 1.5%
   * - Flat, OpenROAD's solver, standard cells
     - 0.634%
     - 0.854%
     - 2%

The two solvers differ by 0.117% of the supply at the worst VDD cell,
over the comparison's 0.1% (listed). The top's sign-off solve gives each
engine one node and reads 2.32% on VDD and 2.21% on VSS there, so the
flat run is the measure of the drop over the engines.

Crosstalk closure of the part
-----------------------------

Release 1.7 is the 1.06 GHz part laid out again with the router's
coupling terms in every timing step, as the levels ``pyr_engine_si`` and
``pyr_top_si``. You connect, program and test it exactly as the part,
except that its write master never waits for AWREADY (section
"Connecting the block"): the ports, registers (``ID`` 0x5059_5202),
other cycle behaviour, scan chains, modes, clocks, port budgets,
delivered constraints, outlines, macro places, grid, supply pins, bumps
and pin shapes are the part's, so its views replace the part's in your
floorplan without change.

The block is signed off on plain extracted parasitics, as every release
is. The coupled figures below are the router's estimate (the
specification's section "Crosstalk closure of the part"), not a
sign-off, and no tool on this machine reports glitches. Slack in ps at
SS in mode ``func`` unless named:

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off setup / hold
     - Coupled setup SS
     - Coupled hold SS / FF
     - Coupled hold in ``shift``, SS / FF
   * - ``pyr_engine_si``
     - +61.5 / +8.4
     - +17.0
     - +21.1 / +8.1
     - +21.1 / +8.1
   * - ``pyr_top_si``
     - +79.9 / +9.4
     - +36.0
     - +25.3 / +7.6
     - +21.8 / +5.4
   * - block, merged
     - flat +77.4 / +8.8
     - +8.0
     - +19.6 / +7.6
     - +19.6 / +5.4
   * - part's ``pyr_engine_lp``
     - +55.6 / +6.9
     - -21.5
     - -6.6 / -7.2
     - -6.6 / -7.2
   * - part's ``pyr_top_lp``
     - +46.0 / +5.7
     - -111.9
     - -3.7 / -6.6
     - -5.3 / -8.5

The merged block's coupled setup margin is thin (+8.0 ps at
``u_engine0/u_decimate.v1_outer[1][20]``), and so is its coupled hold at
FF in mode ``shift`` (+5.4 ps). When you place the engine
under wiring of your own, or time it in a top of your own, leave at least
the 50 ps of coupled setup that the engine's layout keeps for that loss,
and note that the engine's chain heads behind ``scan_in`` lost up to
17.8 ps of coupled hold when the top's wires reached them (run record
"Crosstalk closure of the part").

New views
~~~~~~~~~

``make si-handoff`` writes both levels into ``build/handoff_si/``, 18
files a level as in section "Hand-off views" and the spare tables, reads
each one back, and lists the aim that each view session found in its
database: none. ``make si-handoff-fails`` shows each read-back failing on
a broken copy, and ``make si-views-aim-fails`` shows a view session
stopping on a database that still holds the router's aim. The top is laid
out on the engine's delivered views, as you would lay out yours.

Estimates
---------

These figures are estimates:

- the timing of every path into or out of an SRAM, at every corner,
  because the SRAMs have a typical Liberty view only. The constraints
  derate their cells by 10% instead of 5% to cover the slow and fast
  corners. The SRAM rows of the clock insertion tables also load the tree
  with the typical pin capacitance at every corner.
- the power and every drop figure, because an SRAM's power is what its
  Liberty states and an estimate of 3 mW for each tile-memory macro and
  5 mW for each shared macro (the specification's section "Budgets"), and
  because the activity comes from a run without cell delays, which leaves
  glitch power out.
