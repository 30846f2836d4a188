Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, clock and power plans, and the design's
own hazards. Each row gives the failing case, its severity, the fix now
in the specification, and the test or run that covers it. A second
review of the plan added case R2-1.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - With levels 1 to 3 in single banks and three neighbouring words read per filter step, decimating level 1 took 768 cycles instead of 256 and level 2 took 192 instead of 64, so a tile took about 3,140 cycles against the 3,000 limit. Half-word outputs also needed read-modify-write on macros without a write mask.
     - high
     - Each level is streamed row by row, one word a cycle from one bank, with the horizontal window in registers and the vertical window in line buffers of four filtered rows; output words are written whole.
     - ``FIGURE tile_cycles`` in the engine bench (run ``test=workload``: 1,861) and in the top bench (``test=workload``: 2,051; ``test=latency`` at 340 cycles: 2,800), each at most 3,000, passing; the assertion in ``pyr_bank`` that no macro serves two accesses in a cycle, silent in every run.
   * - DR-2
     - On the west side, 8 um band + 101 um engine + 10 um channel + 101 um engine is 220 um, in a die 215 um high; shorter engines leave the four-macro column no room.
     - medium
     - Die about 360 x 226 um; engines stay about 133 x 101 um.
     - The floorplan check in CI and the top's routed runs: passing, with a legal placement. The engine later grew to 113.67 um for routing (see the specification's section "Floorplan"), and a 172.5 um strip keeps the die at 1.600:1 (``make die-aspect``).
   * - DR-3
     - Four prefetch macros side by side (66.9 um) in the north half of an 80 um strip, with the AXI masters and the north-west engine's port group, blocked the port group and overflowed the die height.
     - high
     - Strip about 94 um; AXI ports registered in a north slice and the masters in the centre zone; prefetch macros north and write-back macros south of it, so each engine's port group faces logic; AXI data reaches the north slice through a register stage on M5 to M7.
     - The top's runs: legal placement, 4 tracks of global-route overflow left at the last repair of run ``top-sixth`` and zero violations after detailed routing, and setup slack of +83.6 ps at SS in the top's sign-off, AXI port paths included.
   * - DR-4
     - With a plain two-flop synchronizer and synchronous resets, ``rst_n`` falling at 0.30 ns left ARVALID, AWVALID, WVALID, RREADY and BREADY at 1 on the next three edges, and the APB bridge could acknowledge a write that the reset then undid.
     - high
     - Reset synchronizers assert at once (asynchronous-clear flip-flops, out of the chains, bypassed by ``test_mode``), and their outputs gate every AXI valid and ready output directly; the bridge rule of R2-1 covers APB.
     - Top bench run ``test=core_reset``: no AXI valid or ready is high from the edge that samples ``rst_n`` low until the third edge after release, and APB accesses during the reset complete with PSLVERR; passing in the simulator with two and four states.
   * - DR-5
     - A register behind a closed clock gate missed the synchronous reset: the load beat counter's gate closed at the first reset edge, so from an all-ones start it left reset at 511, and stayed unknown in four-state simulation.
     - medium
     - The clock-gate wrapper opens its gate while reset is held; an assertion in ``pyr_clock_gate`` checks it.
     - Sign-off's gate-level simulation from all ones and random starts (engine and top, passing); the four-state reset simulation ``make reset-x`` (passing, no unknown control output).
   * - DR-6
     - At 8 outstanding 8-beat reads and 150 cycles of latency the read master gives 0.43 beats a cycle, one tile every 4,800 cycles per engine, against 0.68 needed.
     - medium
     - Up to 32 outstanding reads on one ID; the interface specification states 340 cycles as the supported latency, since 370 cycles measured 3,040 cycles a tile.
     - Top bench run ``test=latency`` at the supported 340 cycles with 32 outstanding: 2,800 cycles a tile, passing (3,040 at 370 cycles).
   * - DR-7
     - Two ``fakeram7_256x32`` per bank (8.36 x 42 um each, pins on one edge) do not fit three columns of four in a 101 um engine, and side-by-side pairs hide the second macro's pins.
     - low
     - The floorplan holds the 128x64 shape alone; 256x32 is an RTL option with its own map and schedule in the specification.
     - The unit bench of ``pyr_bank`` in both shapes, asserting the three-cycle read, and the engine bench in the 256x32 shape: passing. The unit bench found that a bank's two macros share one write-data register, so a bank takes one write a cycle, which the specification now states and an assertion checks.
   * - DR-8
     - Decimating level 2 read G2 and wrote G3 in bank 5 with one access a cycle, so a write displaced a read and shifted the filter input.
     - low
     - Level 3 is in the upper half of bank 5, the other macro, so each macro serves one access a cycle.
     - The assertion of DR-1, and the model comparison of L2 and the residual in every engine and top run: passing.
   * - DR-9
     - The L2 core's footprint is about 69 pixels against the 64-pixel tile, so its first row and column depend on the border rule, and tiles then differ from a whole-frame pyramid there.
     - noted
     - No design change: the border rule is defined bit-exactly by the model, and the integration notes state which outputs depend on it.
     - The model test ``test_tile_against_frame``, which asserts exactly the set of samples that differ: passing. Inside the frame only the first L2 row and column differ; edge tiles differ in more samples, as the specification lists.
   * - R2-1
     - An APB read has reached the core, which holds its data and raises acknowledge; the first ``pclk`` synchronizer flop captures it, then ``rst_n`` falls. Every core register resets within about 2 ns, so the ``pclk`` side completes the read 5 to 10 ns later with PRDATA zero or changing. Gating PREADY asynchronously instead would let it fall at any point of the ``pclk`` cycle.
     - high
     - The register block and the core side of the bridge enter reset 24 ``clk`` cycles after the core synchronizer asserts. A synchronizer carries the core reset into ``pclk``, and the ``pclk`` side then answers every access with PSLVERR 1 and PRDATA 0 from its own registers. The 24 cycles are part of the 32-cycle minimum of ``rst_n``.
     - Top bench run ``test=reset_min``, which sweeps the fall of ``rst_n`` over every ``pclk`` cycle of an APB read, and run ``test=core_reset``: passing; a copy of the RTL that answers with zero data and PSLVERR 0 during the reset fails both.
