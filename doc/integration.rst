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
     - tie ARSIZE and AWSIZE to 4, ARBURST and AWBURST to INCR, the IDs to 0 and WSTRB to all ones
   * - ``pclk``, ``presetn``, ``apb_*``
     - the APB3 bus at 200 MHz
     - asynchronous to ``clk``
   * - ``irq_done``
     - an interrupt input of the system's interrupt controller
     - level, active high, from a ``clk`` register
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - the test controller
     - 48 chains; hold ``scan_en`` and ``test_mode`` at 0 in functional mode

Programming a frame
-------------------

1. Write ``FRAME_W`` and ``FRAME_H`` (multiples of 32 pixels, up to 8192).
2. Write ``SRC_LO``, ``SRC_HI`` and ``SRC_STRIDE`` (16-bit pixels, rows
   ``SRC_STRIDE`` bytes apart, a multiple of 64).
3. Write ``DST_LO`` and ``DST_HI`` (256-byte aligned). Reserve
   ``(FRAME_W/32) * (FRAME_H/32) * 5632`` bytes there.
4. Set ``IRQ_EN`` and write 1 to ``START``.
5. On ``irq_done``, read ``STATUS`` for the error flags, then write 1 to
   ``DONE`` to clear it.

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

Hold ``rst_n`` low for at least 32 ``clk`` cycles and ``presetn`` for at
least 4 ``pclk`` cycles, with both clocks running. An APB access made
during a core reset completes with PSLVERR. The interface specification's
section "Resets" gives every rule.

Hand-off views
--------------

``make handoff`` writes the GDS, LEF, Liberty (slow, typical and fast),
netlist, SPEF and SDC of both levels under ``build/handoff/``. Figures
that depend on the SRAMs (their power for IR drop, and their timing,
which has a typical view only) rest on the macro views of the kit and
are estimates.
