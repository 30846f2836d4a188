Melton-PYR specification
========================

Melton-PYR builds a Laplacian pyramid of three bands and a residual for
every 64x64 tile of a 16-bit luma frame. Tiles overlap by a 16-pixel halo
on each side, so each 32x32 core is computed from its own tile and no pixel
is exchanged between tiles. Four identical tile engines (``pyr_engine``,
instances ``u_engine0`` to ``u_engine3``) work on four tiles at once. The
top level (``pyr_top``) fetches tiles over a 128-bit AXI4 read master,
sends them to the engines over a shared 128-bit spine, stages their
results and writes them back over a 128-bit AXI4 write master. Software
controls the block through 32-bit APB3 registers and the ``irq_done``
interrupt. The core clock ``clk`` runs at 1.06 GHz (943.4 ps) and the APB
clock ``pclk`` at 200 MHz, asynchronous to ``clk``. The kit is ASAP7 and
the design is closed hierarchically: the engine is hardened once and
placed four times. A speed grade with ``clk`` at 1.15 GHz is built beside
it as release 1.4 (section "Speed grade at 1.15 GHz").

The ports, registers and bus behaviour are in the interface
specification (``doc/interface.rst``). This document gives the
arithmetic, the memory organisation, the schedule, the floorplan and the
clocking, and derives the main sizes and margins.

Pyramid arithmetic
------------------

A tile is 64x64 pixels of 16 bits, unsigned. Tile (tx, ty) has its origin
at frame pixel (32*tx - 16, 32*ty - 16). The frame width W and height H
are multiples of 32 pixels from 32 to 8192, so the frame holds
W/32 x H/32 tiles. Where a tile reaches past the frame, the top level
replicates the nearest frame pixel into it while fetching: tile pixel
(y, x) is frame pixel (clamp(y0 + y, 0, H-1), clamp(x0 + x, 0, W-1)).
An engine therefore always receives a full tile.

Let G0 be the 64x64 tile. The kernel is w = (1, 4, 6, 4, 1), indexed
w[-2] to w[2].

Decimation. For a level Gk of size S x S (S = 64, 32, 16), the next level
has size S/2 x S/2 and

.. code-block:: text

   acc         = sum over m, n in -2..2 of w[m] * w[n] * Gk[c(2i+m)][c(2j+n)]
   G(k+1)[i][j] = (acc + 128) >> 8

where c(v) = clamp(v, 0, S-1) repeats the border sample of the level. The
sum is exact (at most 65535 * 256, 24 bits) and is rounded once, half
up. The result always fits in 16 bits. The separable form computes the
horizontal sums first (20 bits each, at most 65535 * 16) and then the
vertical sum of five of them, which gives the same bits.

Expansion. For a coarse level G(k+1) of size T x T (T = S/2), the
expanded level E(k) has size S x S and

.. code-block:: text

   even index 2i:   taps (1, 6, 1) on G(k+1)[i-1], G(k+1)[i], G(k+1)[i+1]
   odd index 2i+1:  taps (4, 4) on G(k+1)[i], G(k+1)[i+1]
   acc     = sum of vertical tap * horizontal tap * G(k+1)[row][column]
   E(k)[y][x] = (acc + 32) >> 6

with the same border repetition, c(v) = clamp(v, 0, T-1). The taps of
every combination sum to 64, so E fits in 16 bits. Expansion is only
evaluated over the cores, where no border sample is reached (see below).

Band. L(k)[y][x] = Gk[y][x] - E(k)[y][x], a 17-bit two's-complement value
from -65535 to 65535.

Cores. The engine writes only the part of each level that belongs to the
tile's 32x32 core:

.. list-table::
   :header-rows: 1

   * - Output
     - Size
     - Rows and columns of its level
     - Values
   * - L0
     - 32x32
     - 16 to 47 of G0
     - 1,024
   * - L1
     - 16x16
     - 8 to 23 of G1
     - 256
   * - L2
     - 8x8
     - 4 to 11 of G2
     - 64
   * - Residual G3
     - 4x4
     - 2 to 5 of G3
     - 16

That is 1,360 values a tile. The expansion of the L0 core reads G1 rows
and columns 7 to 24, the L1 core reads G2 rows 3 to 12, and the L2 core
reads G3 rows 1 to 6, so the expansion never reaches a border.

Border dependence. The decimation reaches the tile's border. Tile G1
row 0 reads the repeated G0 rows -2 and -1, G2 rows 0 and 1 read G1 row
0 or its repeats, and G3 rows 0 and 1 read those G2 rows. Because the
decimation grid starts at tile pixel 0 and not at the core, the footprint
of the L2 core extends about 69 pixels against the tile's 64: its
expansion at G2 row 4 reads G3 row 1. For a tile inside the frame, only
the first row and the first column of the L2 core therefore differ from
a pyramid of the whole frame. A tile at a frame edge differs in more
samples, because it repeats pixels only at level 0 while a whole-frame
pyramid repeats the border of every level. A sample differs when its row
is listed below for the tile's place in its column of tiles, or its
column for the tile's place in its row of tiles.

.. list-table::
   :header-rows: 1

   * - Place of the tile
     - L0 core
     - L1 core
     - L2 core
     - Residual core
   * - inside
     - none
     - none
     - 0
     - none
   * - first of two or more
     - 0
     - 0 to 2
     - 0 to 4
     - 0 and 1
   * - last of two or more
     - 30 and 31
     - 12 to 15
     - 0, 4 to 7
     - 3
   * - only tile
     - 0, 30 and 31
     - 0 to 2, 12 to 15
     - all
     - 0, 1 and 3

The model's test ``test_tile_against_frame`` asserts exactly this set.

The reference model, ``model/pyr_model.py``, defines every bit of this
arithmetic and of the output record.

Output record
-------------

Each tile's result is one record of 340 beats of 128 bits (5,440 bytes),
written at ``DST_BASE + tile_index * 5632``, where
``tile_index = ty * (W/32) + tx``. The record stride of 5,632 bytes is
22 blocks of 256 bytes, so every record is 256-byte aligned, and bytes
5,440 to 5,631 of each stride are not written.

A beat holds four values of one row in 32-bit lanes: lane j (bits
32j+31 to 32j) holds column 4m+j of beat m of that row. A band value is
sign-extended from 17 bits and a residual value is zero-extended from 16.

.. list-table::
   :header-rows: 1

   * - Beats
     - Content
     - Order
   * - 0 to 255
     - L0 core
     - row-major, 8 beats a row
   * - 256 to 319
     - L1 core
     - row-major, 4 beats a row
   * - 320 to 335
     - L2 core
     - row-major, 2 beats a row
   * - 336 to 339
     - residual G3 core
     - one beat a row

The 32-bit lanes cost 88% more write traffic than a dense 17-bit packing
(340 beats of 128 bits, 43,520 bits, against 23,104 bits for 1,344 band
values of 17 bits and 16 residuals of 16 bits).
They were chosen because the packer then needs no shifter, and the write
channel still has room: four engines write 1,360 beats in the 3,000-cycle
tile time, 45% of one beat a cycle.

Tile engine
-----------

The engine has four units, in data-flow order.

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Function
   * - Tile bank memory and address generator
     - ``pyr_bank_memory``, ``pyr_bank``
     - six logical banks of 256 words of 64 bits (four pixels a word), a fixed three-cycle read
   * - Decimate filter
     - ``pyr_decimate``
     - separable (1,4,6,4,1)/16 filter with 2:1 subsampling, four columns a cycle
   * - Expand filter and band subtract
     - ``pyr_expand``
     - zero-insert upsampling with the same kernel, then L = G - E
   * - Level controller and write-back packer
     - ``pyr_level_control``, ``pyr_packer``
     - walks the passes of a tile, crops the cores and sends the record on ``band_out_``

``FILTER_COLUMNS`` is the number of pixel columns that the filters take in
each cycle. It is 4, equal to the pixels in one bank word, so that each
pass streams one word a cycle from one bank. The RTL is built for that
value only; elaboration stops on any other.

Level placement
~~~~~~~~~~~~~~~

Words hold four horizontally adjacent pixels; pixel x of a word's row
sits in lane x mod 4 (bits 16*(x mod 4)+15 to 16*(x mod 4)).

.. list-table::
   :header-rows: 1

   * - Level
     - Size
     - Logical bank
     - Word address of pixel (y, x)
   * - G0
     - 64x64, 1,024 words
     - (x/4) mod 4, banks 0 to 3
     - y*4 + x/16
   * - G1
     - 32x32, 256 words
     - 4
     - y*8 + x/4
   * - G2
     - 16x16, 64 words
     - 5, lower half
     - y*4 + x/4
   * - G3
     - 8x8, 16 words
     - 5, upper half
     - 128 + y*2 + x/4

Level 0 is interleaved by word column, so the two words of one 128-bit
load beat (word columns 2b and 2b+1) land in two different banks and are
written in the same cycle.

Bank-to-macro map
~~~~~~~~~~~~~~~~~

The withdrawn 256x64 macro is replaced. The bank wrapper ``pyr_bank``
takes the parameter ``BANK_SHAPE``: ``"128x64"`` (the implemented shape)
or ``"256x32"`` (an RTL option for the benches only; the floorplan holds
the 128x64 shape alone).

.. list-table::
   :header-rows: 1

   * - Shape
     - Macros of logical bank b
     - Words 0 to 127
     - Words 128 to 255
     - Enabled per access
   * - 128x64
     - ``fakeram7_128x64`` instances 2b and 2b+1
     - macro 2b, address a[6:0]
     - macro 2b+1, address a[6:0]
     - one, chosen by a[7]
   * - 256x32
     - ``fakeram7_256x32`` instances 2b and 2b+1
     - both: macro 2b holds bits 31:0, macro 2b+1 bits 63:32, address a[7:0]
     - the same
     - both

Instance ``u_memory.u_bank<b>.shape_128x64.u_macro<n>`` of the engine is
macro 2b+n (``shape_256x32`` in the other shape). In the 128x64 shape
each of the twelve macros can serve its own access in every cycle, so G2
(macro 10) and G3 (macro 11) are read and written in the same cycle. A
bank takes at most one write a cycle, because its two macros share one
write-data register; no pass needs two writes to one bank, and an
assertion in ``pyr_bank`` checks it. In
the 256x32 shape bank 5 serves one access a cycle, so the controller
stalls the G2 stream for each G3 access of the last two passes (15
cycles a tile in the engine bench's workload run).

Read pipeline
~~~~~~~~~~~~~

A read takes three cycles for either shape, from the address register to
the filter input register:

1. The address register drives the macro pins (with the macro's 50 ps
   setup).
2. The macro's clock-to-output (218 ps) runs through the 2:1 bank mux,
   selected by the registered a[7], into the read-data register. The
   256x32 shape needs no mux.
3. The read-data register feeds the filter input register.

Read data of cycle 2 is registered at once, as the requirements ask.
Cycle 2 uses about 300 ps of the 943.4 ps period. An assertion in
``pyr_bank`` checks the three cycles, and one checks that no macro serves
two accesses in a cycle.

Passes and schedule
~~~~~~~~~~~~~~~~~~~

The level controller runs each tile as a sequence of passes. A pass
streams one source level row by row, one word a cycle from one bank.
The horizontal window is held in registers and the vertical window in
line buffers of filtered rows. Output words are written whole, because
the macros have no write mask. The cycle counts below are those of the
engine bench's workload run in the 128x64 shape, each with its pipeline
drain.

.. list-table::
   :header-rows: 1

   * - Pass
     - Reads
     - Writes or sends
     - Cycles
   * - Load
     - 512 beats from ``tile_in_``
     - G0, two words a beat
     - 512
   * - Decimate 0
     - G0, 1,024 words
     - G1, 256 words
     - 1,057
   * - Band 0
     - G0 core, 256 words, and G1 rows 7 to 24 in the same cycles
     - L0, 256 beats
     - 290
   * - Decimate 1
     - G1, 256 words
     - G2, 64 words
     - 281
   * - Band 1
     - G1 core, 64 words, and G2 rows 3 to 12
     - L1, 64 beats
     - 98
   * - Decimate 2
     - G2, 64 words
     - G3, 16 words
     - 85
   * - Band 2 and residual
     - G2 core, 16 words, and G3 rows 1 to 6, then G3 rows 2 to 5 again
     - L2, 16 beats, then the residual, 4 beats
     - 50
   * - Passes after the load
     -
     -
     - 1,861

Banks 0 to 3 are free once band 0 is done, so the next tile's load
(512 cycles) runs during decimate 1 to the residual (514 cycles). In
steady state an engine finishes a tile every 1,861 cycles when the spine
keeps up (``FIGURE tile_cycles`` of the engine bench), against the 3,000
that the requirements allow. The 256x32 bank shape takes 1,876 cycles, the
1,861 and its 15 stall cycles. With 256x32, a tile loaded on an idle
engine sends its first record beat 1,091 cycles after its 512th load beat
and its last beat 1,875 cycles after it, and a tile loaded behind a busy
engine sends both 15 cycles later, because its decimate 0 waits for the
stalled passes. With the implemented 128x64 shape, the first beat comes
1,091 cycles and the last 1,860 cycles after the 512th load beat. The top level sets the pace in practice:
four engines need 2,048 beats in each round of tiles and the AXI read
master delivers at most one beat a cycle, so the block's steady state is
at least 2,048 cycles a tile per engine, and stays under 3,000 while the
memory delivers 0.68 beats a cycle or more. At 3,000 cycles a tile the
block makes 4 * 1,024 / 3,000 = 1.36 core pixels a cycle.

``band_out_`` may stall. The packer holds an output queue of 16 beats, and
a band pass issues a source read only while the queue has room for every
beat in flight, so back-pressure never loses data.

Line buffers
~~~~~~~~~~~~

The decimate filter keeps four horizontally filtered rows of S/2 values of
20 bits (32 x 20 x 4 = 2,560 flip-flops at level 0). The expand filter
keeps four horizontally expanded rows of the coarse level over the core
width (32 values of 19 bits at level 0). Both sit behind clock gates.

Top level
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - Tile sequencer
     - walks the tile grid in row-major order, issues the row reads of each tile into a prefetch slot, hands a full or filling slot to the lowest-numbered engine whose ``tile_in_ready`` is high, and keeps each engine's tile index for its record address
   * - DMA prefetch queue
     - two tile slots in four ``fakeram_256x128``; slot s uses macros 2s (even beats) and 2s+1 (odd beats)
   * - Bank-conflict arbitration
     - one round-robin arbiter per shared macro, granting and updating its priority in the same cycle
   * - Spine
     - one 128-bit bus from the prefetch read register to all four engines, with a valid per engine
   * - Write-back staging
     - two ``fakeram7_64x256``; two band beats of an engine form one 256-bit line
   * - AXI4 masters
     - 128-bit read and write, 40-bit addresses, INCR bursts, one ID
   * - APB3 registers and interrupt
     - registers in the core domain behind a request and acknowledge bridge from ``pclk``

Prefetch and spine
~~~~~~~~~~~~~~~~~~

A tile row is one read of the row's in-frame beats (at most 8 beats of 16
bytes), split in two where it would cross a 4 KB boundary. Rows above or
below the frame read frame row 0 or H-1. Beats left or right of the
frame are not read; the prefetch writer fills them with the row's first
or last frame pixel, repeated in all eight lanes. Read data returns in
order on the one ID, so a queue of the 32 outstanding bursts tells the
writer where each beat goes.

The spine may send the beats of a tile row once the whole row, fills
included, has been written, so an engine can start before its slot is
full. The AXI read-data writer and the spine reader then meet at one
macro in some cycles. The macro's arbiter grants one of them and the
other waits a cycle. ``m_axi_rready`` is a register, so when the writer
loses, the read-data slice fills and ``m_axi_rready`` falls until the
writer has caught up. A slot is free again when its 512th beat has been
sent.

Write-back
~~~~~~~~~~

Engines 0 and 2 stage into macro 0 and engines 1 and 3 into macro 1. Each
engine owns 32 lines of its macro as a ring of four chunks of eight lines
(16 beats, one AXI burst). The requesters of a staging macro are its two
engines' line writers and the AXI write reader; its arbiter grants one a
cycle in round-robin order. The write master sends each full chunk as one
16-beat burst, and the last chunk of a record as a 4-beat burst, to
``DST_BASE + tile_index * 5632 + 256 * chunk_number``. A burst never
crosses 4 KB, because records and chunks are 256-byte aligned.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 943.4 ps
     - the engines, the top datapath, both AXI masters, the registers and ``irq_done``
   * - ``pclk``
     - 5.0 ns, asynchronous to ``clk``
     - the APB side of the register bridge
   * - both, in mode ``shift``
     - 10 ns
     - scan shift, with ``test_mode`` and ``scan_en`` at 1

ASAP7's scan flip-flops have no asynchronous reset, so every register
resets synchronously. Each reset pin passes through a synchronizer of its
own domain (``pyr_reset_sync``) built from asynchronous-clear flip-flops:
it asserts at once and releases after two clock edges. The synchronizers
are kept out of the scan chains, and ``test_mode`` bypasses them so that
the reset pins control reset during test. The core synchronizer's output
also gates every AXI valid and ready output directly, so no AXI port
completes a transfer in the cycles before the synchronous resets act.

The top registers the core reset once more for each engine, beside the
engine's pin, and the engine takes ``rst_n`` as a synchronous input and
registers it once. Each top unit also takes its reset from a register of
its own, so that the core synchronizer drives only those registers and
the AXI output gates. In mode ``shift`` the register block's delayed
reset follows the core reset at once.

APB accesses across a core reset. The register block and the core side of
the bridge take a delayed reset: they enter reset 24 ``clk`` cycles after
the core synchronizer asserts, and leave it with the rest of the core. A
second synchronizer carries the core reset into the ``pclk`` domain.
Within three ``pclk`` edges (15 ns, 16 ``clk`` cycles) of ``rst_n``
falling, the APB side sees the core reset and completes any access,
pending or new, with PSLVERR at 1 and PRDATA at 0, from ``pclk``
registers. An acknowledge that crossed before then carries data that the
register block still holds, because the block has not yet reset. This
answers the case of an APB read meeting a core reset.

Clock gates. The clock-gate wrapper ``pyr_clock_gate`` holds an ASAP7
ICG cell. Its test enable is ``scan_en``, and it opens the gate while its
domain's reset is asserted, so that registers behind a closed gate are
reset too. An assertion checks it.

Scan. Full scan. Chains stay in one clock domain and hold at most 1,000
flip-flops; they are stitched by placement. The engine has about 9,350
flip-flops on 10 chains (``scan_in[9:0]`` and ``scan_out[9:0]``), 936 a
chain. The top has 48 chains: engine e's chains are top chains 10e to
10e+9, and chains 40 to 47 are the top's own (chain 47 is the ``pclk``
domain's).

Floorplan
---------

The die is a rectangle of 1.6:1 with a central strip about 93 um wide
that holds the top logic and its six macros. Two engines stand on either
side of it: ``u_engine0`` south-west at R0, ``u_engine1`` north-west at
MX, ``u_engine2`` south-east at MY and ``u_engine3`` north-east at R180,
so that every engine's pins face the strip. The channel between the two
engines of a side is 9.72 um (the requirements allow 12). A band of
2.16 um under the south engines holds the rows where the clock enters.
The settings ask for 2.7 um and 9.18 um, and the macro placement moves the
south engines 0.54 um down onto their pins' tracks.

.. list-table::
   :header-rows: 1

   * - Outline
     - Planned
     - Release 1.0
     - Now (run ``area-recovery`` of the run table)
   * - Engine
     - about 124 x 101 um
     - 110.43 x 113.67 um, 12,553 um2
     - 127.548 x 98.28 um, 12,535 um2
   * - Die
     - at most 80,000 um2, 1.6:1
     - 394.47 x 246.51 um, 97,241 um2
     - 349.056 x 218.16 um, 76,150 um2, 1.600:1

Release 1.0 stood the engine's macros in three columns of four. About 700
bank nets crossed the second and third columns through the gaps between
stacked macros on M2 and M4, so the engine grew to 113.67 um of height,
and the strip widened to 172.5 um to hold 1.6:1. The engine now has no
bus that crosses a macro.

Engine. The twelve macros stand in two rows, banks 0 to 2 along the north
edge and banks 3 to 5 along the south edge, from west to east. A bank's
two macros face each other across a vertical channel, the first mirrored
(MY) and the second at R0, so that their M4 pins stand on the channel's
two sides on one track phase. Pairs stand back to back 1 um apart. The
channel holds the bank's address, write-data and read registers, its
clock gates and its depth mux. The bank's buses leave the channel on the
vertical layers (M3, M5) straight into the middle band, which holds the
fine and coarse read muxes, the filters, the level controller and the
packer.

Each channel is sized from the nets that leave it. The floorplan script
counts them in the synthesized netlist: a bank is its registers, clock
gates and macros (``u_memory.u_bankN.*``) with the unnamed cells whose
every net of at most 16 loads stays in that bank, such as the depth mux.
225 nets leave each bank (223 for bank 4). A um of channel has 27.8 M3
and 20.8 M5 tracks, less 8 M5 tracks every 4.32 um under the supply
straps, so 46.8 free tracks. At 60% of them, 225 nets need 8.02 um, and
the channel is 8.046 um on the site grid. Three pairs of 33.44 um, three
channels and two back gaps give a core 126.468 um wide. The height
follows from 52% starting utilization: 4,151 um2 of synthesized cells
and 4,334 um2 of macros give a core 97.39 um high, rounded down to two
rows at 97.2 um, so the die is 127.548 x 98.28 um at 52.2%. The middle
band runs from 23.18 um to 75.13 um (51.95 um). Each bank's cells are
fenced into its channel and 3 um into the band, because when placed by
timing alone two thirds of them left the channel, other logic filled it,
and global routing overflowed at its mouth by 83 tracks.

Engine pins. Every engine pin stands on the strip-facing edge within the
middle band, because the macro rows cover that edge for 22.6 um at each
end. The port group (``rst_n``, ``tile_in_*``, ``band_out_*``) takes the
band's 14 um at its north end, towards the other engine of the side, the
clock pin is at the band's middle (49.15 um), and the scan and test pins
take 20 um at its south end.

Top strip. The die's height is set by the strip, not the engines. From
the south, the strip holds the south engines' port groups (63.3 um to
77.3 um), the two staging macros back to back (79.9 um to 126.7 um), the
four prefetch macros (129.6 um to 213.6 um) and a band for the AXI
register slice along the north edge. Every AXI port is registered beside
its pin in that band. The staging macros stand between the south and
north port groups (133.3 um to 147.3 um) with their pins towards the
engines, and the spine register, the arbiters, the sequencer and both AXI
masters fill the centre zone round them. The plan put the prefetch macros
wholly north of the centre zone. With the port groups fixed by the
engines' middle bands, that needs about 240 um of height and a die near
92,000 um2 at 1.6:1. The prefetch macros therefore stand beside the north
port groups instead, 75 um wide in the middle of the strip, so that 9 um
of logic lies between each north group and the macros, and every group
faces logic. Their outer pins face the engines and the inner pairs face
each other across a 6 um channel. Scan ports are on the south edge. APB,
``pclk``, ``presetn``, ``rst_n`` and ``irq_done`` enter on the west edge
in the channel between the west engines.

Bumps. Each rail's bumps stand on a 50 um grid, and the two grids
alternate along x 25 um apart. The array is centred on the die in both
axes, so that five rows fit: 7 x 5 bumps a rail, the first column at
12.03 um and the first row at 9.08 um. ``flow/pyr_top/feed_points.py``
writes the feed points of the sign-off's drop check from them.

Layers. Engines route on M1 to M5, with supply pins on M5 straps. The top
routes on M1 to M7 and reaches the engines' supply pins from M6 straps at
a pitch of 2.7 um for each rail, twice as dense as its M5, because M6 is
the only layer that meets the engines' 0.12 um straps. M8 and M9 carry
only supply, fed at the chip's bumps on a 50 um pitch for each rail.

Clock. ``clk`` enters at the south-west corner. Inside each engine a tree
of LVT buffers, seven to nine levels deep, gives about 255 ps of
insertion at SS, and the SRAM clock pins hang on the register tree. At
the top the tree builder balances the top's registers from the clock pin
against the engines' internal insertion, which the engine's timing views
give: the engines' clock pins are reached at about 216 ps and the top's
registers at about 495 ps. A buffered trunk along the south band to a
drive point at the die centre, with an H to the four engine clock pins,
was built in release 1.0 and left out, because the top's registers then
balanced at about 650 ps against the 600 ps budget. The flat insertion is
552.3 ps and the flat skew 74.9 ps over all core registers and SRAM clock
pins (``make flat-clock`` on run ``area-recovery``).

Spare cells
-----------

From release 1.2 both levels hold spare cells, so that a later fix of a
few gates can be made in the metal and via layers alone. They were added
by an ECO on release 1.1's routed layouts, into sites that only fill
held. A spare group is a fixed mix of 15 cells, each kind the master
that the level's own netlist uses most:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells a group
     - Engine
     - Top
   * - inverter
     - 3
     - ``INVx1_ASAP7_75t_R``
     - ``INVx1_ASAP7_75t_R``
   * - buffer
     - 3
     - ``BUFx2_ASAP7_75t_R``
     - ``BUFx2_ASAP7_75t_R``
   * - two-input NAND, NOR
     - 2 each
     - ``NAND2x1``, ``NOR2x1``
     - ``NAND2x1``, ``NOR2x1``
   * - AOI, OAI
     - 1 each
     - ``AOI22x1``, ``OAI22x1``
     - ``AOI21x1``, ``OAI22x1``
   * - XOR
     - 1
     - ``XOR2x2_ASAP7_75t_R``
     - ``XOR2x2_ASAP7_75t_R``
   * - scan flop
     - 1
     - ``SDFHx1_ASAP7_75t_R``
     - ``SDFHx1_ASAP7_75t_R``
   * - tie low
     - 1
     - ``TIELOx1_ASAP7_75t_R``
     - ``TIELOx1_ASAP7_75t_R``

Every input of a group, the flop's clock included, is tied to the group's
own tie cell by one net, ``spare_NN_tie``, and every output is open. The
cells are named ``spare_NN_KIND_I`` (for example ``spare_04_nand2_1``)
and are kept from optimization. The engine holds 21 groups (315 cells)
and the top 26 groups (390 cells), about 1% of each level's logic cells
or more. ``flow/eco/spares.py`` places them from the routed layout:

- in the engine, one group outside the mouth of each bank channel's
  fence in the middle band, since the fences are exclusive, and the rest
  where most cells are still out of reach;
- at the top, a group every 42.5 um along each channel between stacked
  engines, the first at the die's edge beside the port buffers, and the
  rest over the strip and the north band where most cells are out of
  reach.

A spare cell takes only sites that fill held, with no M1 wire and at most
one M2 wire of another net above it (none above the flop, whose own M2
shapes would short), because the wiring of every other net stays where it
is. Each group's cells therefore stand within a few microns of its
target, not side by side. The places are in the hand-off's
``pyr_engine_spares.tsv`` and ``pyr_top_spares.tsv``.

To use a spare gate in a metal-only change, you cut its input from the
tie net, wire its inputs and output to the nets of the fix, and route
only those nets with every other net held, as the metal-only ECO stage
does (``flow/eco/metal.tcl``). Inputs that the function does not need
stay on the tie net. The spare flop's clock is cut from the tie net and
joined to a leaf net of the clock tree in the same way.

Release 1.3 makes the first such change. ``ID``'s revision needs the
answer register's bits 0 and 1 to change at ``ID``'s index, and
``flow/eco/metal.py`` finds the fix on the nets of release 1.2's final
top netlist: bit 0 takes ``NOR2(not old D, ID index outside reset)`` and
bit 1 ``XOR2(old D, ID index outside reset)``, which is ``old D | (ID
index outside reset)`` because old D is 0 there. Both gates come from
group ``spare_01``, 15 to 18 um from the answer register. The hand-off's
``pyr_top_spares.tsv`` names, in its column ``use``, the register that
each taken cell feeds.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Period, uncertainty, derate
     - 943.4 ps at SS 0.63 V 100 C; setup 28 ps, hold 8 ps; 5% OCV; 10% on the SRAMs, which have typical views only
   * - Engine boundary
     - every engine port registered beside its pin; the engine's constraints give 60% of the period (566 ps) to the top side
   * - Port delays
     - AXI 425 ps in and out, APB 2.0 ns in and out, ``irq_done`` 470 ps out
   * - Clock insertion
     - at most 600 ps through the hierarchy: top tree to the engine clock pins about 220, engine about 255
   * - Clock skew
     - at most 100 ps over all core registers and SRAM clock pins
   * - IR drop
     - 2% per rail in all: 0.5% inside the engine and 1.5% at the top; 3 mW for each tile-memory macro and 5 mW for each shared macro (estimates)
   * - SLVT
     - at most 32% of cells
   * - Channels
     - at most 12 um between partitions

Spine timing. The spine is registered at the prefetch macros and again
inside each engine beside its pins, so one cycle covers up to about
170 um of wire, about 300 ps against the 566 ps that the top side has.

Speed grade at 1.15 GHz
-----------------------

Release 1.4 adds a faster speed grade of the block, with ``clk`` at
1.15 GHz (869.6 ps). Its two levels, ``pyr_engine_1150`` and
``pyr_top_1150``, are laid out and signed off beside release 1.3, which
stays as it is and can still be rebuilt. The grade has release 1.3's
function, ports, registers and modes, and ``ID`` reads 0x5059_5202
because the register map does not change. The outline, the macro places,
the channels, the power grid, the bumps and every signal pin are those of
release 1.3, so the grade's views replace release 1.3's in a floorplan
without change. ``pclk`` stays at 5 ns and the shift clock at 10 ns.

No RTL change is made for the grade. Its sources are the frozen RTL and
benches with the patches of releases 1.2 and 1.3 (``eco/rtl.patch``,
``eco/tb.patch``, ``eco/revision_rtl.patch`` and
``eco/revision_tb.patch``) and the grade's test patch
``eco/grade_tb.patch``. The test patch lets the top bench's test
``error_irq`` find the meeting of ``pclk`` and ``clk`` edges at any
``clk`` period. Release 1.2's version of the test looks for a ``pclk``
edge 0.655 ns after a ``clk`` edge, which its search finds at 869.6 ps
but not at 833.3 ps.

.. list-table::
   :header-rows: 1

   * - Item
     - Grade's files
   * - Constraints
     - ``constraints/pyr_engine_1150/`` and ``constraints/pyr_top_1150/``, modes ``func`` and ``shift``
   * - Flow settings
     - ``flow/pyr_engine_1150/`` and ``flow/pyr_top_1150/`` (``floorplan.toml``, ``stages.toml`` and ``pins.tcl``)
   * - Sign-off
     - ``signoff/pyr_engine_1150.toml`` and ``signoff/pyr_top_1150.toml``, which include the locked ``signoff/pyr_engine_1150.limits.toml`` and ``signoff/pyr_top_1150.limits.toml``
   * - Build
     - ``make grade-engine`` and ``make grade-top`` (``flow/grade.mk``)

The grade's stages, settings and constraints are files of their own, or
keys that release 1.1's settings do not have, so release 1.1's layouts,
which are the start of releases 1.2 and 1.3, are built exactly as before.
The locked limits are release 1.3's with the period at 0.8696 ns and the
macro power for the drop scaled with the frequency: 3 mW x 943.4/869.6 =
3.25 mW, taken as 3.3 mW, for each tile-memory macro, and 5.42 mW, taken
as 5.5 mW, for each shared macro.

Budgets at 869.6 ps
~~~~~~~~~~~~~~~~~~~

The period falls by 73.8 ps. The uncertainties, the derates, the
insertion and skew limits, the drop limits and the 52% starting
utilization stay as in section "Budgets". The engine boundary keeps its
ratio, so the top side still has 60% of the period. The top's port
budgets are absolute times in the requirements, so every AXI and
interrupt path inside the top loses the whole 73.8 ps. The timing
constraints document derives each figure.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - 1.15 GHz grade
   * - ``clk`` period in mode ``func``
     - 943.4 ps
     - 869.6 ps
   * - Engine boundary, top side (60% of the period)
     - 566.0 ps
     - 521.8 ps
   * - Engine boundary, engine side
     - 377.4 ps
     - 347.8 ps
   * - AXI paths inside the top (the period less 425 ps)
     - 518.4 ps
     - 444.6 ps
   * - ``irq_done`` path inside the top (the period less 470 ps)
     - 473.4 ps
     - 399.6 ps
   * - APB paths inside the top (5 ns less 2.0 ns)
     - 3.0 ns
     - 3.0 ns
   * - Tester's share of the ``clk`` scan ports (20% of the period)
     - 188.7 ps
     - 173.9 ps
   * - Bound on ``rst_n`` and on the crossings between ``clk`` and ``pclk``
     - 943.4 ps
     - 869.6 ps
   * - SLVT
     - at most 32% of cells, none used
     - at most 32% of cells, swaps aimed at 8%
   * - Macro power for the drop, tile-memory and shared
     - 3 mW and 5 mW
     - 3.3 mW and 5.5 mW

Release 1.3 closed with +66.3 ps of setup slack in the engine, +59.8 ps
at the top and +42.1 ps flat. Taken to 869.6 ps unchanged, the engine is
therefore about 8 ps short, the top's worst port path about 14 ps and the
flat worst path about 32 ps. The bank read and the spine keep room.
Cycle 2 of a bank read uses about 300 ps of the 869.6 ps, and the spine's
wire of about 300 ps stays within the 521.8 ps of the top side. A grade
at 1.2 GHz (833.3 ps) would take 110.1 ps from every port path, and was
not built (the design review, row SG-2). The reset and crossing rules
keep their counts of cycles of each clock, and the integration notes
give in ns those that count ``clk`` cycles.

Threshold plan
~~~~~~~~~~~~~~

Synthesis reads RVT and then LVT, as for release 1.3, and the clock trees
keep their LVT buffers. The SLVT libraries, the SLVT cell LEF and GDS and
the SLVT fillers are read by the grade's stages alone. Their repair
commands never pick SLVT. After the LVT repair of the placement, clock
and global-routing stages, ``flow/common/threshold.tcl`` swaps the logic
cells of the paths that still fail to their SLVT twins, worst path first,
and runs sizing repair again after each round. It stops when no path
misses its margin or when SLVT reaches an aim of 8% of the level's logic
cells. Flip-flops, clock gates, latches, tie cells, spare cells and cells
kept from optimization are not swapped, and hold repair follows the
swaps. Each of these stages stops if SLVT exceeds the cap of 32% of the
logic cells, and the share of each threshold is printed after each stage.

The aim is far below the cap because SLVT leaks much more and makes hold
at FF harder. In the kit's typical Liberty views ``INVx1`` leaks about
50 pW as RVT, 0.5 nW as LVT and 5.1 nW as SLVT.

A trial engine placed at 869.6 ps came to +34.8 ps of setup slack at SS
with ideal clocks, within the 5% of the period (43.5 ps) that the grade
asks of a placed trial before the full run, and took no SLVT cell. Routed
and extracted in the flow, it kept +34.0 ps of setup slack at SS and
+7.8 ps of hold slack at FF, still without SLVT.

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.3, final
     - 1.15 GHz grade, final
   * - ``pyr_engine``
     - about 91% RVT and 9% LVT, no SLVT
     - 90.7% RVT, 9.3% LVT, no SLVT (32,629 logic cells)
   * - ``pyr_top``
     - no SLVT
     - 82.1% RVT, 17.8% LVT, 22 SLVT cells, 0.1% (31,007 logic cells)
   * - Block, four engines and the top
     - no SLVT
     - 22 SLVT cells of 161,523, under 0.1%

Spare cells at placement
~~~~~~~~~~~~~~~~~~~~~~~~

The grade is the first layout built with its spare cells in place before
global placement, so that it can meet the spare distance of 25 um that
releases 1.2 and 1.3 miss. Both levels take groups of release 1.2's mix
(section "Spare cells") into the netlist in the floorplan stage, as fixed
cells (``flow/common/spares.tcl``). Names, ties, open outputs and the
spare tables are as in release 1.2, and the spare cells count in the
utilization.

The groups stand on a grid chosen so that every site where a logic cell
can stand is within 25 um of a group's centre, less a margin for the
spread of a group's cells:

- in the engine, one group in the middle of each bank channel, as a
  member of that bank's fence group so that the exclusive fence admits
  it, and a grid over the middle band;
- at the top, a grid over the strip between the engines, the 4 um
  column between the prefetch pairs included, and groups along the
  channels between the stacked engines;
- at both levels, further groups wherever a site is still out of reach.

The engine holds 14
groups and the top 36.
A spare flop's clock is on its group's tie net and it is on no chain, so
the scan stitch and every chain check leave out cells named ``spare_*``.
The spare gates and tie nets are kept from optimization as soon as they
are placed. The spare flops stay unmarked through the clock stage,
because the tree builder stops on a flop that is kept from optimization,
and they are marked in the route stage. The floorplan check looks for
every mark on the routed database.

Hard paths
~~~~~~~~~~

Release 1.3's worst flat path runs from the core reset synchronizer,
placed then in the channel between the west engines near (114, 108) um,
beside the west pins, to the gate of ``m_axi_arvalid`` on the north edge,
across about 240 to 330 um of wire. The worst path of release 1.3's top
alone runs from ``m_axi_wready`` into the enable of the clock gate of the
write data slice's skid register
(``u_axi_write.u_data_slice.u_skid.u_gate.u_icg``), and the skid gates of the other AXI slices follow within a few ps. These
are port paths, so they lose the whole 73.8 ps, and a faster threshold
speeds their repeaters but not their wire.

The plan was to place the core reset synchronizer by a placement region
beside the AXI valid and ready gates that it drives, and the AXI slices'
clock gates beside their ports, so that the distance from the west pins
would lie on the asynchronous ``rst_n`` input. Both ports stand on the
north edge above the prefetch macros, where only the 3 um AXI band has
rows. Trial layouts of the grade's top with such regions met the paths
but not the clock: a sink in the band, or in the corner beside the
prefetch macros, is reached by the tree only round the 84 um high
macros, and the tree builder balances every other sink to it. With the
synchronizer alone in a region beside the AXI pins the flat insertion
rose to 706.7 ps against 600 ps allowed, and with the clock gates or the
slices' handshake registers in the band it was 600.5 to 660.1 ps. The
same trial without any region met every target, so the grade places
neither cell by region. The placer puts the synchronizer in the channel
between the west engines at the strip's edge, and the timing-driven
placement and repair close the paths.

The AXI outputs need a margin of their own. Flat timing counts each
output delay from the mean clock arrival over every register of the
block, which the engines' earlier registers set, while the top alone
counts it from its own registers. A top output path therefore reads
about 35 ps worse flat than at the top alone. The top's repair on
global routes meets the AXI and interrupt outputs 40 ps inside their
budgets (``constraints/pyr_top_1150/repair.sdc``). The delivered
constraints and the sign-off keep the budgets of the requirements.

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.3
     - At 869.6 ps, placed as release 1.3
     - 1.15 GHz grade
   * - core reset synchronizer to ``m_axi_arvalid``
     - +42.1 ps flat
     - about -31.7 ps flat
     - +90.7 ps at the top
   * - ``m_axi_wready`` to the write data slice's skid gate, at the top
     - +53.7 ps in the flow's final report, +59.8 ps at sign-off
     - about -20.1 ps and -14.0 ps
     - +24.3 ps in the flow's final report
   * - worst flat path
     - +42.1 ps
     - about -31.7 ps
     - +13.5 ps, an AXI address output

The middle column subtracts 73.8 ps from release 1.3's figure and is not
a run. The grade's run record follows these paths, the engine's filter
paths, the bank read, the spine and the arbiters stage by stage.

Sign-off of the grade
~~~~~~~~~~~~~~~~~~~~~

Each level of the grade has its own sign-off configuration, and the
top's check of its levels reads the report of ``pyr_engine_1150``. The
engine must give ``SIGNOFF PASS``, and the top ``SIGNOFF PASS`` or
``SIGNOFF OPEN`` on the ``tool:`` row of the engine-node drop alone. Every
target of the requirements is measured on the grade as for release 1.3,
and the spare distance must be met at both levels.

Low-power part at 1.06 GHz
--------------------------

Release 1.5 is a lower-power layout of the 1.06 GHz block, laid out and
signed off beside releases 1.3 and 1.4, which stay as they are and can
still be rebuilt. Its levels are ``pyr_engine_lp`` and ``pyr_top_lp``.
The part keeps release 1.3's ports, registers (``ID`` reads 0x5059_5202),
cycle behaviour at every port, modes, clocks and period (``clk`` at
943.4 ps, ``pclk`` at 5 ns, the shift clock at 10 ns), outline, macro
places, pins, power grid and bumps, so its views replace release 1.3's
in a floorplan. Its spare groups are placed in the floorplan, as in the
grade, and it reads no SLVT library.

.. list-table::
   :header-rows: 1

   * - Item
     - Part's files
   * - RTL
     - the frozen RTL with release 1.3's patches, the grade's test patch ``eco/grade_tb.patch`` and the macro clock gates ``eco/lp_rtl.patch``
   * - Constraints
     - release 1.3's, ``constraints/pyr_engine/`` and ``constraints/pyr_top/``
   * - Flow settings
     - ``flow/pyr_engine_lp/`` and ``flow/pyr_top_lp/``, and the router hook ``tools/hooks/noise_cures_off.tcl``
   * - Sign-off
     - ``signoff/pyr_engine_lp.toml`` and ``signoff/pyr_top_lp.toml``, which include the locked ``signoff/pyr_engine_lp.limits.toml`` and ``signoff/pyr_top_lp.limits.toml``
   * - Build
     - ``make lp-engine`` and ``make lp-top`` (``flow/lp.mk``)

Power targets
~~~~~~~~~~~~~

The sign-off's power check runs the workload on the final netlist with
its parasitics at the typical corner and takes the activity of every pin
from that run, clock pins included, so a gated clock counts. To each
macro it adds the macro's estimate (3 mW for a tile-memory macro, 5 mW
for a shared macro) on top of the macro's own Liberty power, and a
hardened engine counts at its own run's power. The part must draw at
most 66.4 mW in each engine and at most 312.2 mW in the block, each 20%
below release 1.3's 83.04 and 390.33 mW, with the estimates unchanged.
The cells alone, every instance but the macros and the engines, aim at
10% below release 1.3's at each level, measured from the sign-off's
per-instance file by ``flow/common/power_split.py`` (``make lp-power``).

The kit's memory views charge 1.345 pJ on every clock edge at the
macro's clock pin whether or not the macro is enabled, so an ungated
macro draws about 3 mW of its own in any cycle. The part's saving is
counted at that rate. On silicon a compiled memory's own idle power
would set the saving, which can be smaller.

Macro clock gates
~~~~~~~~~~~~~~~~~

Each macro's clock is gated by its chip enable through
``pyr_clock_gate`` in its wrapper, so a macro sees exactly the edges at
which its chip enable is 1. Reads, writes and the three-cycle read path
do not change. Like every gate of the block, the macro gate opens while
reset is held, and ``scan_en`` is its test enable.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macros
     - Gate enable
     - Enable timing
   * - ``pyr_bank`` (engine)
     - 12 ``fakeram7_128x64`` an engine
     - ``macro_enable[m]``, registered in the bank
     - launched one cycle before the edge that uses it, from the register beside the macro
   * - ``pyr_prefetch_ram`` (top)
     - 4 ``fakeram_256x128``
     - the arbiter's grant, ``grant[m] != 0``
     - combinational from the request registers in the same cycle, as the chip enable is
   * - ``pyr_staging_ram`` (top)
     - 2 ``fakeram7_64x256``
     - the arbiter's grant, ``grant != 0``
     - combinational from the line writers' and reader's requests in the same cycle

A gate's clock pin arrives earlier than its macro's, so the enable must
set up at the gate a gate delay before the edge that the macro uses. At
the top this is the one-cycle arbitration path, which now ends at the
gate. In the layout each gate stands beside its macro's clock pin and
takes an ``ICGx4_ASAP7_75t_R``, since an ``ICGx1`` drove the macro's
25 fF clock pin in 192 ps at SS. The gate's clock hangs on the tree
above the nearest leaf (``flow/common/macro_gates.tcl``), two levels up in
the engine and three at the top, so that the macro clock arrives no later
than the clock of the registers that drive the macro's inputs, whose
50 ps of hold would otherwise take buffers.

A wrapper assertion (``macro_clock_follows_enable``) checks that the
macro's clock pulses in every cycle in which its chip enable is 1 and in
no other cycle outside reset and shift. ``make lp-gate-check`` runs both
workloads with it, and ``make lp-gate-check-fails`` shows it failing on
a copy whose gates are held open.

Other levers
~~~~~~~~~~~~

The measured split of release 1.3's power (the part's run record)
ordered the levers. Only the macro gates act on the macros. The cells'
power is mostly the clock network (the tree, the registers' clock pins
and the gates), and at the top the buffers that the router's repair adds
on nets into and over the engines.

- The router's repair no longer buffers nets against noise from their
  neighbours (``tools/hooks/noise_cures_off.tcl``), since no sign-off
  limit asks for it. At release 1.3's top those cures were 4,563 buffers
  drawing 1.79 mW.
- The engine's tree takes leaves of 40 registers with a skew bound of
  50 ps, which leaves 454 clock buffers in place of 576.
- Register clock gates inferred by synthesis are left off. With
  ``ICGx1_ASAP7_75t_R`` at 4 bits, or at 8 bits on registers behind no
  gate, the engine's cells drew more or the same, because the deeper
  tree and the gates took what the registers gave back. The registers on
  ungated leaves are the filters' arithmetic stages, which load every
  cycle.
- Hold buffers are traced to their paths (``make hold-trace-lp``) before
  any is removed.
- Power recovery on the global routes changed no cell, and no
  LVT-to-RVT swap is made, since the cells' leakage is a few microwatts
  at the typical corner.

Margins
~~~~~~~

The flow's margins are release 1.3's measured losses. The setup margin
of 25 ps in the clock and route stages is the loss from the engine alone
to flat timing (+66.3 ps against +42.1 ps). The hold margin of 7 ps is
the loss from the route stage to the final one at the top (+8.3 ps
against +4.2 ps) and from the engine alone to flat timing (+7.2 ps
against +4.5 ps), rounded up.

Sign-off of the part
~~~~~~~~~~~~~~~~~~~~

The engine must give ``SIGNOFF PASS`` and the top ``SIGNOFF PASS``, or
``SIGNOFF OPEN`` on the ``tool:`` row of the engine-node drop alone with
its own pending row. Every target of the requirements is measured on the
part as for release 1.3, and the spare distance must be met at both
levels.

Two-engine derivative
---------------------

Release 1.6 adds a derivative for 4K60 capture on a mid-range SoC: the
top's units and shared memories with two engines, in a slot of about
1:1 that holds half the block. Its top level is ``pyr_top_dual``, with
the engines ``u_engine0`` and ``u_engine1``. Each engine is the part's
``pyr_engine_lp`` unchanged, read through the part's hand-off views
(abstract, timing views, GDS and netlist) as an integrator reads them,
and its sign-off is the part's. Releases 1.3 to 1.5 stay as they are
and can still be rebuilt.

The derivative keeps the part's top units and macro clock gates, its
clocks (``clk`` at 943.4 ps, ``pclk`` at 5 ns, the shift clock at
10 ns), modes, ports, port budgets and the six shared macros (four
``fakeram_256x128`` holding two prefetched tiles and two
``fakeram7_64x256`` for the staging write-back). It also keeps every
cycle count that does not depend on the number of engines: the
three-cycle tile-memory read, the one-cycle grant and priority update,
the AXI and APB behaviour, reset, errors and interrupts. A frame's
records and its memory image are those of the four-engine block, and
only their order in time may differ.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivative's files
   * - RTL
     - the part's RTL with ``eco/dual_rtl.patch``, applied to the derivative's copy alone
   * - Testbench
     - the part's bench with ``eco/dual_tb.patch``, and the frames of ``tests/dual/cases/``
   * - Constraints
     - release 1.3's, ``constraints/pyr_top/``
   * - Flow settings
     - ``flow/pyr_top_dual/``
   * - Sign-off
     - ``signoff/pyr_top_dual.toml``, which includes the locked ``signoff/pyr_top_dual.limits.toml``
   * - Build
     - ``make dual-top`` (``flow/dual.mk``)

Tile dispatch and arbitration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile sequencer hands each prefetched tile to a free engine, and the
record address of a tile follows from its place in the frame, so the
order in which the engines finish does not change the memory image. The
spine and the staging serve the two engines, and each shared macro's
arbiter arbitrates over the requesters that remain. A grant and its
priority update still take one cycle.

Frame height
~~~~~~~~~~~~

A 4K frame has 2,160 rows, which is not a multiple of 32. The
derivative accepts any height that is a multiple of 16 from 32 to 8192
(widths stay multiples of 32 from 32 to 8192) and walks ceil(H/32) tile
rows. Rows from H on repeat row H-1, exactly as the bottom halo does, so
the records of the last tile row cover up to 16 rows below the picture.
Every height that the four-engine block accepts gives its memory image
unchanged. ``TILES_DONE`` counts (W/32) x ceil(H/32) records. ``ID``
reads 0x5059_5203 and the read-only ``ENGINES`` register reads 2 (the
interface, section "Registers").

Throughput
~~~~~~~~~~

Each engine must finish a tile within 3,000 cycles (``FIGURE
tile_cycles`` of the patched bench, also at the longest supported read
latency), so the derivative sustains at least 2 x 1,024 / 3,000 = 0.683
core pixels a cycle, 724 Mpixel/s at 1.06 GHz. A 4K60 frame walks 68
tile rows, 3840 x 2176 x 60 = 501 Mpixel/s or 0.473 core pixels a cycle.
The spine sends a tile every 512 cycles, against one every 930 cycles
that two engines need, so the AXI read and the prefetch do not limit
the rate.

Scan
~~~~

Each engine keeps its ten chains through its pins, on chains 0 to 9 and
10 to 19. The top's ``clk`` registers are cut into chains 20 to 46, and
its ``pclk`` registers form chain 47, so every scan port of the block is
used and no chain holds more than 1,000 registers.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative is release 1.3's west half. ``u_engine0`` (R0) stands in
the south-west corner and ``u_engine1`` (MX) above it across a channel
of 9.72 um (9.18 um set, with the south engine moved onto its pins'
tracks by 0.54 um), both above a band of rows where the core clock enters
at the south-west corner. The strip with the shared macros, the sequencer, the
spine and the AXI masters lies east of the engines, with each shared
macro's pins turned towards the engines' port groups.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Die height
     - 218.16 um
     - the part's: the strip's stack of port group, staging and prefetch macros and AXI band
   * - Die width
     - 221.508 um
     - engine 127.548 um, strip 92.88 um as release 1.3's, core margins 2 x 0.54 um, on the 0.054 um site
   * - Die area
     - 48,324 um2
     - goal at most 50,000 um2
   * - Aspect
     - 1.015
     - goal from 0.9 to 1.1

AXI pins are on the north edge over the strip, APB and ``irq_done`` on
the west edge in the channel between the engines, and scan on the south
edge. Signals route on M1 to M7, and M8 and M9 carry power. The grid and
the bumps keep release 1.3's pitches on the new outline
(``flow/pyr_top_dual/bumps.toml``), and the spare groups are placed in
the floorplan, as in the part.

Budgets of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets are release 1.3's: setup at SS 0.63 V 100 C with 5% OCV and
28 ps of uncertainty at the top and flat, hold at FF and SS with 8 ps,
clock insertion at most 600 ps and skew at most 100 ps over every
register and SRAM clock pin through the hierarchy, no SLVT cell, static
drop at most 2% per rail flat and 1.5% for the top's own cells, 5 mW
for each shared macro in the drop, and channels of at most 12 um. The
derivative must draw at most 160 mW on the sign-off's workload with
each engine at its own run's power: two engines at 52.89 mW, the shared
macros' estimates of 30 mW, and 24 mW for the top's cells and the
macros' own Liberty power, against the part's 16.0 mW. It is planned at
about 2 x 23,300 cells in the engines, 15,000 of top logic and 30
macros.

The top must give ``SIGNOFF PASS``, or ``SIGNOFF OPEN`` on the
``tool:`` row of the engine-node drop alone with its own pending row.

Crosstalk closure of the part
-----------------------------

Release 1.7 lays the part out again so that the router's coupled
estimate closes at both levels and across the hierarchy. Its levels are
``pyr_engine_si`` and ``pyr_top_si``. They keep release 1.5's RTL
(``ID`` reads 0x5059_5202), ports, clocks (``clk`` at 943.4 ps,
``pclk`` at 5 ns, the shift clock at 10 ns), modes, outline, macro
places, pins, power grid, bumps, spare groups placed in the floorplan,
macro clock gates and tree settings, and they read no SLVT library. The
top reads the new engine through its hand-off views, as an integrator
would, and its ``levels`` check reads the new engine's sign-off.
Releases 1.1 to 1.6 stay as they are and can still be rebuilt.

.. list-table::
   :header-rows: 1

   * - Item
     - Files
   * - RTL and testbench
     - the part's, unchanged
   * - Constraints
     - release 1.3's, ``constraints/pyr_engine/`` and ``constraints/pyr_top/``
   * - Floorplans
     - the part's, ``flow/pyr_engine_lp/floorplan.toml`` and ``flow/pyr_top_lp/floorplan.toml``
   * - Flow settings
     - ``flow/pyr_engine_si/`` and ``flow/pyr_top_si/``, and the router hooks in ``tools/hooks/``
   * - Sign-off
     - ``signoff/pyr_engine_si.toml`` and ``signoff/pyr_top_si.toml``, which include the locked ``signoff/pyr_engine_lp.limits.toml`` and ``signoff/pyr_top_lp.limits.toml``
   * - Build
     - ``make si-engine``, ``make si-engine-handoff`` and ``make si-top`` (``flow/si.mk``)

Coupled estimate
~~~~~~~~~~~~~~~~

No tool on this machine signs off crosstalk. The router can time a
routed layout with what switching neighbours do to each edge, from the
couplings that its extraction lists by net pair: a late edge is put off
by the net's coupled share of its wire and by the neighbours whose
timing windows meet it, and an early edge is hastened by that share,
its input slew and its gate. That coupled estimate is its aim with the
coupling terms on and its fitted terms off (``make xtalk``). It is an
estimate of one router, calibrated against nothing on silicon and read
on one extraction for every corner, and it is no sign-off. It does not
move clock arrival (record "Crosstalk closure of the part"), and it
reports no glitch.

Timing with the coupling terms off equals plain timing exactly, so the
terms alone make the difference. On release 1.5's final databases the
estimate fails both levels (engine setup -21.5 ps at SS and hold
-7.2 ps at FF, top setup -111.9 ps).

Flow under the aim
~~~~~~~~~~~~~~~~~~

The aim comes on once the constraints are read in every stage that
times or repairs: placement, the tree, the route stage's repair on
global routes and a repair on the detailed routes. Each stage states
every part of the aim. The layout parts are off, port growth is off
because the port budgets are absolute, the fitted terms are off and the
coupling terms on, as in the coupled estimate, and the noise cures stay
off, as in the part. The repair on the detailed routes extracts with the
coupled estimate's arguments (pairs, every net priced exactly), so it
closes the coupled slack that the estimate measures. The finish stage
turns the aim off before it writes the final database, so the sign-off
and the hand-off views read plain timing, and the view sessions stop
on a database that still holds it.

Coupled figures before routing are estimates without pairs. On release
1.5's databases, coupled hold from the tree stage on came within 4.5 ps
of the final figure, and coupled setup at SS missed it by 26 to 78 ps
at every stage before routing (``make xtalk-calibrate``). Setup ideas
are therefore judged on the routed repair, and hold from the tree on.

Margins
~~~~~~~

The repairs keep release 1.5's margins, read in coupled slack: 25 ps of
setup in the tree and route stages and 7 ps of hold, with nothing added
for crosstalk, since the aim pays that already. The repair on the
engine's detailed routes keeps 50 ps of coupled setup. The first layout
lost 38.7 ps of coupled setup from the engine alone to the merged block
at the worst endpoint (a carry chain in ``u_decimate``), where the
top's paths into the engine set the neighbours' timing windows that the
engine's own constraints place elsewhere. The top's routed repair keeps
25 ps.

Merged block
~~~~~~~~~~~~

Neither level's extraction sees the other's wires, and the engine's
views are written from plain timing. The block is therefore also timed
as one routed database (``make si-merged``): each engine's cells and
wiring are placed into the top by its origin and orientation and renamed
under its instance, each engine port's net is joined to the top's net
on that pin, and the supplies are merged as for the flat drop. Fill
cells are left out. The merged database is extracted once with pairs
and timed plain and coupled in both modes at SS and FF under the top's
constraints.

Noise screen
~~~~~~~~~~~~

Nothing on this machine reports glitches, so the project screens every
net of a routed level itself (``checks/noise_screen.py``, ``make
noise-screen-LEVEL``). The coupling capacitors come from an extraction
by net pair with no coupling threshold, written as SPEF beside the
coupled estimate's run. A quiet victim net is held by its driver through
the driver's holding resistance R, taken from the SS Liberty as the
growth of the driver's delay with load over ln 2 (about 9.2 kohm for an
INVx1 and 4.6 kohm for a BUFx2), and has the total capacitance C of its
wire, couplings and receiver pins. Each aggressor j couples Cj and ramps
through the supply in Tj, its own fastest edge at SS at its own load.
Every aggressor is taken to switch at once, in the same direction, so
with tau = R C the glitch peaks at

    V = (VDD / C) x sum over j of Cj (tau / Tj) (1 - exp(-Tj / tau)),

plain charge sharing (VDD Cc / C) for a weakly held net and VDD R Cc / T
for a strongly held one. The glitch's width is the time during which the
summed waveform stays above half its peak.

A glitch fails only where it is high enough, for its width, to pass
through a receiver. The receivers' noise immunity is swept in ngspice
with the kit's SS models at 100 C on the cells' own netlists
(``checks/noise/``, ``make noise-curves``, which regenerates the
committed table ``checks/noise/curves.tsv``, and ``make
noise-curves-check``, which compares it). The input glitch rises in 2 ps
and decays exponentially, on a quiet low input and on a quiet high one,
with the side inputs at their non-controlling levels and two loads of
the receiver's own kind. It fails where the watched node (the gate's
output, or a flop's or clock gate's latch node with its clock low) moves
by the next stage's DC noise margin. That margin is the lowest of the
unity-gain margins of the kit's smallest inverter, NAND and NOR inputs,
197 mV at the LVT NAND2xp5's A input, rounded down to 190 mV (30% of
the 0.63 V supply). Each receiver takes the curve of its cell, pin and
threshold; an unswept pin takes the lowest curve of all (372 mV at
40 ps, 312 mV at 300 ps). Clock nets and clock pins keep the DC margin
of 190 mV, because a glitch there is a false edge.

A net over its bar is cured, by a stronger driver, a cure buffer beside
its receivers or spacing, or listed with its reason. ``make
noise-cures-LEVEL`` proposes a cure for each net from the screen and the
coupled slack through it.

Coupled targets
~~~~~~~~~~~~~~~

In the coupled estimate's setting, on each level's final database and on
the merged block:

- setup slack at least 0 at SS, and hold slack at least 0 at SS and FF,
  in ``func`` and ``shift`` (``make xtalk-check-LEVEL``, which stops on
  any slack below 0);
- clock arrival at every register and macro clock pin of the merged
  block, coupled against plain, with insertion at most 600 ps and skew
  at most 100 ps in both;
- the noise screen met, or each net over it listed with its reason.

Every target of the part holds as well: plain sign-off, flat timing,
clock and drop, the own checks, spare distance, equivalence, the
hand-off views with their failing copies, the power goals (engine at
most 66.4 mW, block at most 312.2 mW) and the cells-alone aims (engine
at most 10.07 mW, top at most 8.84 mW).
