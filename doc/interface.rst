Melton-PYR interface
====================

This is what is seen at the ports and registers of ``pyr_top`` and of its
partition ``pyr_engine``. The arithmetic and the output record are in the
specification (``doc/plan.rst``). All buses are little-endian, and all
signals are active high unless their name ends in ``_n`` or is
``presetn``.

The 1.15 GHz speed grade (levels ``pyr_top_1150`` and ``pyr_engine_1150``)
has the same ports, registers and behaviour, counted in cycles of each
clock. Only the period of ``clk`` differs, and the integration notes
(section "1.15 GHz speed grade") give the figures that change in ns.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 943.4 ps (869.6 ps in the 1.15 GHz grade)
   * - ``rst_n``
     - in
     - 1
     - async
     - core and AXI interface reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 5.0 ns
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``m_axi_araddr``
     - out
     - 40
     - clk
     - read address, 16-byte aligned
   * - ``m_axi_arlen``
     - out
     - 8
     - clk
     - beats minus one, 0 to 7
   * - ``m_axi_arvalid``, ``m_axi_arready``
     - out, in
     - 1
     - clk
     - read address handshake
   * - ``m_axi_rdata``
     - in
     - 128
     - clk
     - read data
   * - ``m_axi_rresp``
     - in
     - 2
     - clk
     - read response; anything but OKAY (0) or EXOKAY (1) is an error
   * - ``m_axi_rlast``
     - in
     - 1
     - clk
     - last beat of a burst
   * - ``m_axi_rvalid``, ``m_axi_rready``
     - in, out
     - 1
     - clk
     - read data handshake
   * - ``m_axi_awaddr``
     - out
     - 40
     - clk
     - write address, 64-byte aligned
   * - ``m_axi_awlen``
     - out
     - 8
     - clk
     - 15, or 3 for the last burst of a record
   * - ``m_axi_awvalid``, ``m_axi_awready``
     - out, in
     - 1
     - clk
     - write address handshake
   * - ``m_axi_wdata``
     - out
     - 128
     - clk
     - write data
   * - ``m_axi_wlast``
     - out
     - 1
     - clk
     - last beat of a burst
   * - ``m_axi_wvalid``, ``m_axi_wready``
     - out, in
     - 1
     - clk
     - write data handshake
   * - ``m_axi_bresp``
     - in
     - 2
     - clk
     - write response; anything but OKAY (0) or EXOKAY (1) is an error
   * - ``m_axi_bvalid``, ``m_axi_bready``
     - in, out
     - 1
     - clk
     - write response handshake
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - pclk
     - transfer done, and its error flag
   * - ``irq_done``
     - out
     - 1
     - clk
     - done and error interrupt, a register output
   * - ``scan_in``, ``scan_out``
     - in, out
     - 48
     - clk or pclk
     - scan chains; chain 47 is in the ``pclk`` domain
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static
     - scan shift enable and test mode; 0 in mode ``func``

The AXI signals that the block does not drive take fixed values at
integration: ARSIZE and AWSIZE 4 (16 bytes), ARBURST and AWBURST INCR, all
IDs 0, WSTRB all ones, ARLOCK and AWLOCK 0 (normal access), the QOS and
REGION signals 0, and no USER signals. ARCACHE, ARPROT, AWCACHE and
AWPROT are set as the system needs. The block has no ports for them
because they never change.

Engine ports
------------

Every engine port is registered inside the engine beside its pin, so a
port's value takes effect one cycle after the edge that samples it, and
an output changes one cycle after the internal event.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, at least 4 ``clk`` cycles long, from a register of the top (the top holds it low for at least 32)
   * - ``tile_in_ready``
     - out
     - 1
     - the engine takes load beats
   * - ``tile_in_valid``
     - in
     - 1
     - a load beat is on ``tile_in_data``
   * - ``tile_in_data``
     - in
     - 128
     - load beat: eight pixels of one tile row
   * - ``band_out_valid``
     - out
     - 1
     - a record beat is on ``band_out_data``
   * - ``band_out_ready``
     - in
     - 1
     - the top takes the beat
   * - ``band_out_data``
     - out
     - 128
     - record beat, as the specification packs it
   * - ``band_out_last``
     - out
     - 1
     - with beat 339 of a record
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10
     - scan chains
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable and test mode

Load. A beat is offered in every cycle in which ``tile_in_valid`` is 1,
and the engine has no per-beat back-pressure. The 512 beats of a tile come in
row-major order, eight a row; beat 8y+b holds tile pixels (y, 8b) to
(y, 8b+7), pixel 8b+k in bits 16k+15 to 16k. A beat may follow the
previous one at once or after any gap. ``tile_in_ready`` is 1 while the
engine can take a whole tile, and stays 1 through a tile's load. It falls
within two cycles after the tile's 512th beat, stays 0 for at least 1,000
cycles, and rises again when band 0 of that tile has finished and the
load banks are free, before beat 256 of its record is sent. The top starts
a tile only while it sees ``tile_in_ready`` at 1 and has seen it at 0
since the previous tile's 512th beat or since reset. A beat counts only
if it continues a tile in progress, or if ``tile_in_ready`` was 1 in its
cycle and has been 0 since the previous tile's 512th beat (or since
reset); other beats are ignored.

Record. Every cycle in which ``band_out_valid`` is 1 transfers a beat,
with ``band_out_data`` and ``band_out_last``. ``band_out_last`` is 1 only
in the cycle that carries beat 339 of a record. Because both sides are
registered at the pins, ready has a latency of two cycles: the engine
sets ``band_out_valid`` in a cycle only if ``band_out_ready`` was 1 two
cycles before, so the top must have room for two more beats whenever it
drops ready. The engine sends one 340-beat record for each loaded tile,
in load order. ``band_out_ready`` may stay 0 for any number of cycles,
and the engine then stops its passes without losing data. An engine that
is not given a tile sends nothing.

Registers
---------

Offsets are from the APB base. Every register is 32 bits; reserved bits
read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 31:8 block code, 7:0 revision
     - 0x5059_5202
     - block code 0x505952 and the register map's revision, 0x02 (see below)
   * - 0x04
     - ``CTRL``
     - RW
     - 0 ``START`` (W1, reads 0), 1 ``IRQ_EN``, 2 ``ERR_IRQ_EN``
     - 0
     - writing 1 to START begins a frame; ignored while ``BUSY``. ``IRQ_EN`` enables the done interrupt and ``ERR_IRQ_EN`` the error interrupt
   * - 0x08
     - ``STATUS``
     - RO, W1C
     - 0 ``BUSY`` (RO), 1 ``DONE``, 2 ``RD_ERR``, 3 ``WR_ERR`` (W1C)
     - 0
     - frame state and sticky flags
   * - 0x0C
     - ``FRAME_W``
     - RW
     - 13:0
     - 0
     - frame width in pixels, a multiple of 32 from 32 to 8192
   * - 0x10
     - ``FRAME_H``
     - RW
     - 13:0
     - 0
     - frame height in pixels, a multiple of 32 from 32 to 8192
   * - 0x14
     - ``SRC_LO``
     - RW
     - 31:4 (3:0 read 0)
     - 0
     - source frame address, bits 31:4
   * - 0x18
     - ``SRC_HI``
     - RW
     - 7:0
     - 0
     - source frame address, bits 39:32
   * - 0x1C
     - ``SRC_STRIDE``
     - RW
     - 19:6 (5:0 read 0)
     - 0
     - bytes between frame rows, any multiple of 64; frame row r starts at SRC + r x ``SRC_STRIDE``
   * - 0x20
     - ``DST_LO``
     - RW
     - 31:8 (7:0 read 0)
     - 0
     - record area address, bits 31:8
   * - 0x24
     - ``DST_HI``
     - RW
     - 7:0
     - 0
     - record area address, bits 39:32
   * - 0x28
     - ``TILES_DONE``
     - RO
     - 17:0
     - 0
     - records of the current or last frame whose writes all have responses

A frame's geometry and addresses are taken from the registers when START
is written; writing them while ``BUSY`` affects the next frame only. A
width or height of 0, above 8192, or not a multiple of 32, makes START
set ``DONE`` at once and do nothing else. START clears neither ``DONE``
nor the error flags, so software clears them before it starts a frame; a
valid START sets ``TILES_DONE`` to 0, and an invalid one leaves it
unchanged. ``DONE`` sets when the last
record's last write response has arrived; ``BUSY`` falls in the same
cycle. ``DONE``, ``BUSY`` and ``TILES_DONE`` change one ``clk`` cycle
after the handshake of that response. ``WR_ERR`` sets one cycle after the
handshake of an error response, and ``RD_ERR`` once the error beat is
written into its prefetch slot, at most 21 cycles after its handshake.
The 21 cycles are the bound of the read path: the beat can wait behind
one beat in the read-data slice, the prefetch writer can owe up to four
edge-fill writes before each of the two beats, every write can wait one
cycle for the spine's read of the same macro, and the event and the
flag are each one register.

``irq_done`` comes from a register and follows its inputs by one cycle:

.. code-block:: text

   irq_done <= (DONE & IRQ_EN) | ((RD_ERR | WR_ERR) & ERR_IRQ_EN)

so with ``ERR_IRQ_EN`` set the interrupt rises one cycle after an AXI
error response sets ``RD_ERR`` or ``WR_ERR``, without waiting for the end
of the frame. An interrupt falls one cycle after its cause is gone: writing 1 to
``DONE`` clears the done interrupt, and writing 1 to the error flag that
raised an error interrupt (``RD_ERR`` or ``WR_ERR``, both if both are
set) clears that one, as does clearing ``ERR_IRQ_EN``. A handler that
writes back to ``STATUS`` every flag it read therefore clears every
cause it has seen. With ``ERR_IRQ_EN`` at its reset value of 0, every
access and output other than a read of ``ID`` behaves as in release 1.1,
where bit 2 of ``CTRL`` was reserved.

``ID`` tells a driver which register map it talks to. Its bits 31:8 hold
the block code 0x505952 in every release, and its bits 7:0 the revision
of the register map:

.. list-table::
   :header-rows: 1

   * - Revision
     - Releases
     - ``ID``
     - Register map
   * - 0x01
     - 1.0, 1.1, 1.2
     - 0x5059_5201
     - ``CTRL`` bit 2 is ``ERR_IRQ_EN`` in release 1.2 and reserved before it
   * - 0x02
     - 1.3 on
     - 0x5059_5202
     - ``CTRL`` bit 2 is ``ERR_IRQ_EN``
   * - 0x03
     - 1.6, two-engine derivative (``pyr_top_dual``)
     - 0x5059_5203
     - revision 0x02's map, heights that are multiples of 16, and ``ENGINES`` at 0x2C

A driver that reads revision 0x01 can tell release 1.2 from 1.0 and 1.1
by probing ``ERR_IRQ_EN``, once after reset and before the first START,
while ``STATUS`` reads 0. It writes ``CTRL`` with bit 2 set, ``IRQ_EN``
at the value it has and START at 0, reads ``CTRL`` back (release 1.2
returns bit 2 at 1, releases 1.0 and 1.1 at 0), and then writes ``CTRL``
back with bit 2 at the value it wants. With ``STATUS`` at 0 and no frame
running, the probe raises no interrupt and changes no other bit. Made at
another time, it can raise an error interrupt for an old ``RD_ERR`` or
``WR_ERR``, or change ``IRQ_EN`` during a frame. On revision 0x02 no
probe is needed.

The two-engine derivative answers with revision 0x03. Its map is
revision 0x02's with two changes. ``FRAME_H`` accepts any multiple of 16
from 32 to 8192, and one read-only register is added:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
     - Description
   * - 0x2C
     - ``ENGINES``
     - RO
     - 3:0
     - 2
     - number of tile engines; a write completes without error and has no effect

With a height that is a multiple of 16 but not of 32, the last tile row
reaches 16 rows below the picture. Those rows repeat row H-1, as the
bottom halo does, and their records are written like any other. On a
block of revision 0x02 offset 0x2C is unmapped.

An access to an offset not in the table completes with PSLVERR at 1; a
read of it returns 0 and a write has no effect. A write to an RO
register completes without error and has no effect.

APB transfers
-------------

The bridge completes every transfer with wait states: an access
completes, with PREADY sampled at 1, at the earliest on the fourth
``pclk`` edge after the edge that samples its setup phase, and PREADY
lasts one cycle. A transfer's effect in the core domain (a write, or the
clearing of W1C bits) happens before its PREADY. The register block
serves one APB access at a time, and an APB write meets core updates of
the same register as follows.

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - APB writes 1 to ``DONE`` in the cycle the core sets it
     - the set wins; ``DONE`` stays 1
   * - APB writes 1 to ``RD_ERR`` or ``WR_ERR`` in the cycle an error response arrives
     - the set wins
   * - APB writes 1 to ``RD_ERR`` or ``WR_ERR`` in the cycle a new error response of the same kind arrives, with ``ERR_IRQ_EN`` set
     - the set wins; the flag stays 1 and ``irq_done`` stays high
   * - START while ``BUSY``
     - START is ignored, ``IRQ_EN`` and ``ERR_IRQ_EN`` are written; no error
   * - START in the cycle in which ``DONE`` sets
     - ignored, as while ``BUSY``
   * - an APB read of ``STATUS`` or ``TILES_DONE`` while the core updates it
     - returns the value before or after the update, never a mix, because the core side samples the register once into the bridge's data register

Bus behaviour
-------------

Reads. The read master issues one burst for each tile row, of the row's
in-frame beats (at most 8), and splits a burst that would cross a 4 KB
boundary into two. Read latency is counted in ``clk`` cycles from the AR
handshake to the burst's first R beat, with its other beats one a cycle.
It keeps at most 32 bursts outstanding on ID 0 and takes read data in
order. Rows above or below the frame read frame row 0 or H-1; beats left
or right of the frame are not read. With 32 outstanding bursts, the
master issues at most 32 row reads in each read-latency period. A tile
needs 64 row reads, so four engines at 3,000 cycles a tile need 256 row
reads in 3,000 cycles, which 32 outstanding bursts give up to 375 cycles
of latency before the cycles that 4 KB splits, write traffic and pass
changes take. A tile time is the number of cycles between one engine's
successive records once every engine has finished its first tile; a
frame from START to ``DONE`` adds its fill and drain. The design is
specified for read latencies up to 340 cycles at 3,000 cycles a tile. It
works at any latency, and above 340 cycles the tile time can exceed
3,000 cycles (the 24-tile frame of the top bench runs at 2,800 cycles a
tile at 340 cycles of latency in run ``test=latency``, and at 3,040 at
370).

Writes. AWVALID of a burst rises no later than its first WVALID, and
the master never waits for AWREADY or WREADY before it raises AWVALID or
WVALID. It keeps at most 4 write bursts between AWVALID and the
handshake of their response, and W beats in AW order. It takes any
number of wait states on every channel, and ``m_axi_bready`` is 1
whenever it is out of reset.

Error responses. A read beat with an error response is used as if its
data were valid, and sets ``RD_ERR``. A write response with an error sets
``WR_ERR``. The frame still completes, and ``DONE`` sets as usual.

Order. Records are written to their own addresses, so their order on the
bus is free. Within a record, bursts go in address order.

Shared macros. A prefetch macro meets the AXI read-data writer and the
spine reader, and a staging macro meets two engines' line writers and the
AXI write reader. Each macro's arbiter grants one requester a cycle and
then gives it the lowest priority, so every requester is served within
as many cycles as the macro has requesters. The outcome never depends on
the order: the spine reads a beat only after it has been written, and the
write reader reads a line only after it has been written.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``rst_n``
     - 32 ``clk`` cycles, with ``clk`` and ``pclk`` running
     - stops the engines, the sequencer and both AXI masters at once; outstanding AXI transfers are abandoned, because ``rst_n`` is also the AXI interface's reset; all core registers, the register block included, are cleared, and the registers and ``irq_done`` keep their values for about the first 25 ``clk`` cycles of the reset, until the register block enters reset; the APB side stays out of reset and completes every access during the core reset with PSLVERR at 1 and PRDATA at 0
   * - ``presetn``
     - 4 ``pclk`` cycles, with ``clk`` running
     - clears the APB side of the bridge; an access whose PREADY has not risen is abandoned, and an abandoned write takes effect once or not at all; the core registers and any frame in progress are unaffected

Why these lengths. The core synchronizer releases after two ``clk``
edges, the register block enters reset 24 ``clk`` cycles after assertion
so that the APB side has seen the reset first (three ``pclk`` edges, at
most 16 ``clk`` cycles at 943.4 ps and 18 at 869.6 ps), and the engines'
reset passes two more registers. 32 cycles cover all of these with
margin. The APB synchronizer releases after two ``pclk`` edges, and two
more let a pending request and acknowledge return to idle.

No port accepts a transfer while the logic behind it is in reset:

- the AXI valid and ready outputs are gated by the core synchronizer's
  output, so they fall as soon as ``rst_n`` falls, before the edge that
  samples it, and stay 0 until the third ``clk`` edge after ``rst_n``
  rises (``m_axi_bready`` rises at that edge, from a register of the
  synchronizer's output);
- the bridge answers APB accesses with an error while the core is in
  reset, and holds PREADY at 0 from the first ``pclk`` edge after
  ``presetn`` falls until it rises;
- an engine sets ``tile_in_ready`` and ``band_out_valid`` to 0 from the
  second cycle after its ``rst_n`` pin is sampled low until after it
  rises, because the pin is registered once before it resets the
  engine.

After a reset ends, accesses are served as follows. An APB access whose
setup phase is in the first ``pclk`` cycle after ``presetn`` rises
completes normally once the APB synchronizer has released, two ``pclk``
edges later. An APB access whose setup phase comes before the ``pclk``
side has seen the release of ``rst_n`` (up to three ``pclk`` edges after
``rst_n`` rises) completes with PSLVERR at 1 and no effect; the first
access after that is served normally. An AXI handshake can complete from
the third ``clk`` edge after ``rst_n`` rises. Resets of both domains together, in any order, give the same
state as each alone.

In mode ``shift`` (``test_mode`` at 1) both synchronizers pass their pin
through unchanged.
