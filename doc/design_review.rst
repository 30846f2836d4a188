Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, clock and power plans, and the design's
own hazards. Each row gives the failing case, its severity, the fix now
in the specification, and the test or run that covers it. A second
review of the plan added case R2-1, the review of the area recovery
of release 1.1 added cases AR-1 to AR-5, and the review of the ECO of
release 1.2 (the error interrupt and the spare cells) added ER-1 to ER-5,
and the review of the metal-only ECO of release 1.3 (the revision in
``ID``) added MR-1 to MR-5 and RV-1. The review of the plans for release
1.4 added DV-1 to DV-4 for a derivative on the 256x32 bank shape, which
was set aside on them, SG-1 to SG-5 for the 1.15 GHz speed grade, which
carries their fixes and those of DV-3 and DV-4, and RV-2 and RV-3 on
release 1.3's own verification. The review of the plan for release 1.7,
the crosstalk closure of the part, added XT-1 to XT-5, and a fault of the
write master found after release 1.6 added WR-1.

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
   * - AR-1
     - The top's drop at the engines' pins was to be found by walking the current file of the top's drop solve from the feed points. That file gives current magnitudes only, with each element's nodes in coordinate order: at the middle of ``u_engine1``'s first VSS strap, 1.517 mA and 2.721 mA both flow into the node. A walk then adds I x R where the current reverses between bumps, and M8 and M9 have no resistance in the kit's RC table.
     - high
     - The drop of the top's grid over the engines is measured by a flat static drop run of the merged block in OpenROAD's drop analysis, not by walking the solve's files. M8 and M9 take the resistances of the platform's extraction rules.
     - ``make flat-drop`` on run ``area-recovery``: 1.460% on VDD and 1.389% on VSS over every cell, at the sign-off's power, passing. Release 1.0 read 2.176% on VDD (failing) and 1.875% on VSS. ``make flat-drop-fails``, with the bumps over the east engines removed, reads 5.429% and fails as it must (record "Flat static drop").
   * - AR-2
     - The sign-off's solve draws each engine pin strap's share of current at the strap's middle, so the middle via carries about 81% of its 2.7 mA and drops about 13 mV, and the M5 end of the vias reads about 2.9% by hand calculation against the top's 1.5%. An even load over the 546 vias of a rail would drop about 1.3 mV. A check built on that solve measures the solve's load model.
     - high
     - The flat run gives every engine cell its own power at its own place, through the engine's own grid.
     - The same flat run. Its first layout of release 1.1 read 2.208% on VDD at a south engine's corner memory, so the top's M6 straps, the only layer that meets the engines' 0.12 um M5 straps, went from a pitch of 5.4 um to 2.7 um, doubling the vias into each engine to 1,080 a rail. The sign-off's ``ir`` stays a ``tool:`` row.
   * - AR-3
     - With release 1.0's bump offset in y (23.25 um), a die 212 to 223 um high holds four bump rows, 28 bumps a rail instead of 40, and its north edge lies 43 to 50 um past the last row, the case that put the top's own VSS drop at 1.605% on the sixth layout.
     - high
     - The bump array is centred on the die in both axes (an offset of about (H - 200)/2 in y), so that five rows fit; the feed list is generated from it.
     - ``make check-feed-points``: 7 x 5 bumps a rail from (12.03, 9.08) um on the 218.16 um die, passing. The flat run's top cells: 0.930% on VDD and 1.079% on VSS, within 1.5%, passing.
   * - AR-4
     - With the macros in rows along the engine's north and south edges, the rows cover the strip-facing edge for 22.6 um at each end, which leaves about 1.5 um (74 tracks) at the inner end for 262 port nets. Moving the port groups inward makes the four groups span about 82 um, and the strip's arrangement of release 1.0 then needs about 223 um of height.
     - high
     - Every engine pin stands within the middle band, the port group at its inner end. The staging macros move into the centre zone between the north and south groups. The prefetch macros could not stand wholly north of the north groups in a die under 80,000 um2, so they flank them with 9 um of logic on each side (the specification, section "Floorplan").
     - ``make check-floorplan``: no port group faces a macro or keep-out within 5 um, the staging macros lie between the groups, passing. The top's global route of run ``area-recovery`` left 18 tracks over the adjusted capacity on 18 gcell edges with free tracks at the last count, none short of tracks, and detailed routing ended with 0 violations.
   * - AR-5
     - The first target of 82,000 um2 was 10 to 15% loose: the 52% rule holds the engine near 12,550 um2 at any shape, and engines of 124 x 101 um give a die of about 75,000 um2, so the strip's width of 85 to 100 um is the tight figure.
     - noted
     - The die goal is at most 80,000 um2, aiming at about 75,000 um2. Each bank channel is sized from its counted nets at 60% of its free tracks: 225 nets and 8.046 um.
     - The sign-off's ``goals`` on ``die_area_um2`` for run ``area-recovery``: 76,150 um2 at most 80,000, and the engine's 12,535 um2 at most 12,560, passing.
   * - ER-1
     - The ECO was planned as a Python script driving the router's own commands. The router takes OpenROAD's Tcl and OpenROAD cannot read the router's database, so no Python script can open release 1.1's final database and ``make signoff`` would have had no ECO step that runs.
     - high
     - Python derives the edits as Tcl data (``flow/eco/spares.py`` for the spare groups, ``flow/eco/functional.py`` for the interrupt's cells, nets and chain), and the Tcl stage ``flow/eco/eco.tcl`` applies them with OpenROAD's commands on release 1.1's final database, as the floorplan stage does.
     - ``make eco`` on both levels (engine: 315 cells and 21 nets added; top: 401 cells and 62 nets routed), and the same stages in the fresh-clone ``make signoff`` of release 1.2 (record "Release 1.2").
   * - ER-2
     - ``IRQ_EN`` is written through a hold mux on an ungated leaf of the register clock tree; no gate opens on a ``CTRL`` write, and the bridge's gates open a cycle early or on every access, so a new flop hung on one of them would take stale data. Stitched beside ``IRQ_EN``, the new flop makes its chain one flop longer and flips its output inversion, so the scan shift check and the floorplan check's chain trace would fail against the tables written at placement.
     - medium
     - The ``ERR_IRQ_EN`` flop is clocked from ``IRQ_EN``'s own leaf net (``clknet_leaf_31_clk``) with the hold mux of the resynthesized cone, and follows ``IRQ_EN`` in top chain 40. The ECO writes the chain table and summary anew: chain 40 holds 731 flops and its output is inverted.
     - The sign-off's ``equiv`` of the ECO'd top against the patched RTL's synthesis (5,198 registers' next states, 265 outputs, 1,662 macro inputs): passing. ``make eqcheck-eco-top`` against the patched RTL: equivalent. ``make scan-shift-final`` on the ECO'd levels: 58 chains shifted, chain 40 at 731 with its inversion, passing. ``make check-floorplan-eco``, which traces every chain in the ECO'd DEF in the tabled order: passing.
   * - ER-3
     - The router moves neighbouring wires and clock trunks when it reroutes. Twenty-odd new tie nets in the engine could move its clock wiring, change its insertion delay and leave the top balanced on stale engine views (a 40 ps latency error once cost 27 ps of hold), while the ``[frozen]`` tables would not notice.
     - high
     - Every net that the ECO neither makes nor rewires is held as special wiring of its own shapes while the new nets route, and the splice takes only the new routes into the layout that keeps the old wiring. The splice stops if a held net's wiring differs from the start's. The engine's views are written again from the ECO'd engine, and the top is laid out and timed on them.
     - ``[frozen]`` of both ECO'd levels (ports, pins, outline, placement, clock tree): passing, with only the new nets rerouted (21 in the engine, 62 at the top). ``make flat-clock`` on the ECO'd levels: 561.0 ps of insertion and 75.8 ps of skew; ``make flat-timing``: +41.8 ps setup, +4.4 ps hold, both passing.
   * - ER-4
     - The engine's bank channels are exclusive fences reaching 3 um into the middle band, so half of the groups at the channel ends would be legalized away or fail the fence check. One group for each 127.5 um channel at the top leaves the west port buffers 60 um or more from a spare. Each spare flop is a new cell that ``[frozen]`` counts.
     - medium
     - The engine's channel groups stand outside each fence's mouth; the top's channels take a group every 42.5 um, the first at the die's edge beside the west port buffers. The spares are listed under ``[frozen]``'s exceptions with their reason.
     - ``make spare-distance``, which fails as it must on the engine with one mouth group taken out: on the ECO'd layouts it fails, at 26.37 um for 42 cells at the far end of bank 1's north channel, whose mouth rows hold no free site, and at 38.53 um for 629 top cells in the 4 um column between the prefetch pairs, which routing left without room for a group (listed in ``signoff/pending``). ``[frozen]``: passing.
   * - ER-5
     - With ``ERR_IRQ_EN`` set, a mid-frame read error raises ``irq_done``; a handler written to the integration notes of release 1.1 writes 1 to ``DONE``, which is not set, so ``RD_ERR`` and the interrupt stay high and the handler is entered again for the rest of the frame.
     - medium
     - The interface specification gives the new equation, the clears and the meeting of a clear with a new error; the integration notes' handler writes back to ``STATUS`` every flag that it read.
     - The patched top bench, run ``test=error_irq``: an error in mid-frame is cleared by the handler, the frame completes and ``DONE`` raises the interrupt again; a handler that writes ``DONE`` alone leaves ``irq_done`` high; passing on the patched RTL, and failing on copies of the register block that break each rule of the specification.
   * - RV-1
     - Release 1.2 changed the register map (``CTRL`` bit 2) while ``ID`` kept release 1.0's value 0x5059_5201 and its fields were undefined, so a driver could not tell from ``ID`` whether ``ERR_IRQ_EN`` exists.
     - medium
     - ``ID`` has fields: the block code 0x505952 in bits 31:8 and the register map's revision in bits 7:0, 0x01 for releases 1.0 to 1.2 and 0x02 from release 1.3. Release 1.3 changes the constant by a metal-only ECO on the spare cells.
     - The patched top bench reads ``ID`` at 0x5059_5202 and sees it ignore writes, and fails on register blocks that keep 0x5059_5201 or take writes (the sign-off's ``faults``). The sign-off's ``equiv`` and ``make eqcheck-metal-top`` prove the top after the ECO equal to the patched RTL; release 1.2's top fails the same proof at ``apb_prdata[0]`` (``make eqcheck-metal-fails``).
   * - MR-1
     - The access and answer registers reset together, and the access index reads ``ID``'s index throughout reset, so a bit-1 term of ``old D | ID index`` loads 1 into the answer register's bit 1 in every reset cycle and breaks its reset value.
     - high
     - Bit 1's new term carries the reset: ``old D | (ID index & not in reset)``, and bit 0 takes ``old D & not ID index``. The edit script proves the mapped gates against the new synthesis by truth tables over every leaf of each cone, the reset synchronizer's and reset delay's flops among them, before it writes any edit.
     - ``make metal-edits``: bit 0 over 18 leaves and bit 1 over 19, no row differing, in functional mode, and with the test inputs free as well. The fix reuses the old net that decodes ``ID``'s index outside reset. ``make metal-edits-fails``: a gate mapped onto the wrong master differs in 261,568 of 262,144 rows and no edit is written.
   * - MR-2
     - Release 1.2's layout carries release 1.1's routed netlist, whose gate and net names differ from any synthesis, so old nets taken "from the two syntheses" would join a spare input to a net of another function.
     - high
     - The old side is release 1.2's final top netlist, written from its layout, and every net that the fix reuses is proved there by truth tables.
     - ``make metal-edits`` on ``build/eco/pyr_top/final/pyr_top.v``: each reused net proved exactly for its class (old D net, complement, ``ID`` decode outside reset), then the whole fix proved; the sign-off's ``equiv`` against the patched RTL's synthesis.
   * - MR-3
     - The old D nets of the answer bits differ from the new ones at ``ID``'s index, so release 1.2's method, which stops only at equal old nets, copies each bit's read multiplexer onto two-input spares spread over groups up to 42.5 um apart, with X1 drivers on long wires in a one-cycle path.
     - medium
     - The fix is an increment whose leaves are old nets: the old D nets (or their complements) and the old decode of ``ID``'s index. It is searched for gate by gate on the kinds of the one group nearest the answer register.
     - ``make metal-edits``: one gate a bit from group ``spare_01``, 17.4 um from the answer register (NOR2 for bit 0, XOR2 for bit 1), 7 nets routed. ``make metal-paths``: +209.4 and +165.8 ps of setup at SS, +99.7 and +105.2 ps of hold at FF, new wires of 14.6 and 17.8 um.
   * - MR-4
     - Release 1.2's final stage marks every spare instance dont-touch, and disconnecting a marked instance's input stops the edit (ODB-0370), while release 1.2's stage cleared the mark only on nets.
     - medium
     - The edit stage lifts the mark on each spare instance for its cut and its join and sets it again at once, and stops if a used spare has lost it; the final stage marks every spare again.
     - ``make metal-top``: 4 inputs cut, 8 pins joined, every used spare still marked; the final stage reports 390 spare cells kept from optimization.
   * - MR-5
     - A driver that probes ``ERR_IRQ_EN`` on a release 1.2 part by writing ``CTRL`` bit 2 while an old error flag is set raises an unexpected interrupt, and the same write can clear ``IRQ_EN`` during a frame.
     - medium
     - The interface specification gives the probe: once after reset and before the first START, with ``STATUS`` at 0, ``IRQ_EN`` written at its present value and START at 0, and ``CTRL`` written back afterwards. The integration notes repeat it.
     - The patched top bench runs the probe on the patched RTL with ``IRQ_EN`` at 0 and at 1: ``CTRL`` ends as it was, ``STATUS`` stays 0 and ``irq_done`` never rises.
   * - DV-1
     - A ``fakeram7_256x32`` is 8.36 um wide and 42 um high with its pins on its west edge. Two rows of three facing pairs in the 98.28 um engine leave a band of 13.2 um between the rows (11.2 um inside the halos), about 482 tracks of M2 and M4 or 289 nets at 60%, while about 900 bank nets cross it. The tallest engine that the 80,000 um2 die allows, 105.9 um, gives 485 nets, and 900 nets need about 35 um of band and a die of about 105,000 um2. One row of six pairs needs six channels in a row, 131 to 154 um against release 1.3's 126.5 um core, and a die of about 78,000 to 82,600 um2.
     - high
     - The derivative was not built, because every arrangement that fits is larger than release 1.3 for a read path that already has about 600 ps of slack. The 256x32 shape stays a bench option of the RTL.
     - No layout; the figures use release 1.3's channel sizing (225 nets in 8.046 um at 60% of the free tracks, the specification's section "Floorplan"). The bench option stays covered by the unit bench of ``pyr_bank`` in both shapes and the engine bench in the 256x32 shape, passing as DR-7 records.
   * - DV-2
     - The sign-off elaborates a hardened block with no parameter override and its bench sets no parameter, so a ``BANK_SHAPE`` passed from the top to the engines would leave every top run at the 128x64 shape.
     - medium
     - None needed for release 1.4, which builds no derivative. A later derivative of the bank shape sets the engine's default in its own copy of the sources.
     - No run; no level of release 1.4 sets the parameter.
   * - DV-3
     - Release 1.2's spare flops have their clocks tied, which stops the scan stitch with no clock found for them. A spare group inside an exclusive bank fence fails the floorplan check, and outside it the far end of a channel is over 25 um from a group.
     - medium
     - Carried into the grade: the scan stitch and every chain check leave out cells named ``spare_*``, and each bank channel's group is a member of that bank's fence group (the specification, section "Spare cells at placement").
     - ``make grade-engine`` and ``make grade-top``: the stitch left 14 and 36 spare flops out of the chains, and ``make scan-shift-final`` on the grade shifts every chain, passing; ``make check-floorplan-grade`` on the routed layouts: 90 passed, 0 failed, with 90 spare cells accepted in the bank fences; ``make grade-spare-distance``: engine 19.02 um, top 20.30 um, passing (run ``grade``).
   * - DV-4
     - A new floorplan in the common flow scripts changes release 1.1's DEFs, which are the start of releases 1.2 and 1.3.
     - high
     - Carried into the grade: its stages, settings and constraints are files of their own or keys that release 1.1's settings lack, and ``make signoff`` compares the recorded hashes (SG-4).
     - ``make release-1.3-identity``, the first step of ``make signoff``: with the grade's keys in the common scripts every stage of releases 1.1 to 1.3 ran again and all five DEFs and GDS came out as recorded, 10 of 10, passing.
   * - SG-1
     - The worst flat path of release 1.3 runs from the core reset synchronizer beside the west pins to the gate of ``m_axi_arvalid`` on the north edge (+42.1 ps), and the top's worst from ``m_axi_wready`` into the write data slice's clock-gate enable (+59.8 ps at sign-off). With the AXI delay fixed at 425 ps, 1.2 GHz takes 110.1 ps from both, to about -68 and -50 ps, and a faster threshold speeds the repeaters but not 240 to 330 um of wire.
     - high
     - Planned: the core reset synchronizer by a region beside the gates that it drives, and every AXI slice's clock gate beside the ports. Done instead: no region, since the tree reaches both places only round the prefetch macros, and a repair margin of 40 ps on the AXI and interrupt outputs at the top's repair on global routes, since flat timing reads the top's outputs about 35 ps worse than the top alone. No RTL change was needed.
     - Run ``grade``: the regions were tried in five trial tops and broke the clock (flat insertion 600.5 to 706.7 ps against 600 ps), so the grade places neither cell by region; at 869.6 ps the synchronizer to ``m_axi_arvalid`` has +90.7 ps and ``m_axi_wready`` to the write data skid gate +24.3 ps at the top, flat timing +13.5 ps, and ``rst_n`` to the synchronizer +645.5 ps flat against its bound of one period, passing. The fix differs from the plan's and is listed in the run record.
   * - SG-2
     - Synthesis already reads LVT after RVT (1,934 LVT cells of 25,124 at the first synthesis) and the repair stages swapped more than 4,000 cells, so only SLVT is left, about 16% faster than LVT at SS. At 1.2 GHz the engine would have to find 44 ps and the flat design 68 ps.
     - high
     - The grade is 1.15 GHz (869.6 ps), which needs about 8, 14 and 32 ps. It starts from release 1.3's synthesis libraries, swaps to SLVT only paths that fail after LVT repair, aiming at 8% under the cap of 32%, and a placed trial engine at the new period must come within 5% of the period.
     - The trial engine: +34.8 ps of setup at SS with ideal clocks when placed (within 43.5 ps), and +34.0 ps of setup at SS and +7.8 ps of hold at FF routed and extracted, with no SLVT cell, passing. The grade's sign-off: engine +57.1 ps setup and +6.8 ps hold, no SLVT; top +22.5 ps setup and +6.7 ps hold, 22 SLVT cells (0.1%); flat +13.5 ps and +4.8 ps, passing.
   * - SG-3
     - In the grade the spare cells exist before the clock stage, and a spare flop kept from optimization stops the tree builder.
     - medium
     - The spare gates and tie nets are marked when placed. The spare flops stay unmarked through the clock stage, with their clocks on the tie net, and are marked in the route stage. The floorplan check finds every mark on the routed database.
     - The grade's clock stages ran with 14 and 36 unmarked spare flops and built the trees; the route stage marked them, and ``make check-floorplan-grade`` found 210 and 540 marked spare cells and 14 and 36 marked tie nets, while a copy with one flop's mark cleared fails (``make check-floorplan-grade-fails``), passing. A trial clock stage with the spare flops marked also built its tree, so the stop that the plan names was not seen here.
   * - SG-4
     - The check that the earlier releases rebuild bit for bit left out release 1.3's top DEF and every GDS, and the grade's SLVT libraries, cell GDS and fillers would reach release 1.1's stages through the common setup script.
     - high
     - ``make signoff`` compares all five recorded final DEFs (release 1.1's engine and top, release 1.2's engine and top, release 1.3's top) by SHA-256 and each final GDS by KLayout before any sign-off runs, and stops on a difference. The SLVT files are read by the grade's stages alone.
     - ``make release-1.3-identity``: 10 of 10 layouts as recorded; ``make release-1.3-identity-fails``: the copy with one wire of release 1.3's top DEF moved fails on that DEF, passing.
   * - SG-5
     - CI took 1,087 s against its aim of about 20 minutes, and the grade adds two levels.
     - low
     - The grade's engine and top placements may replace release 1.1's in CI, whose placements ``make signoff`` then holds by hash, and bench runs of superseded configurations may go, with the choice and the times in the verification record.
     - CI on a clean clone of ``58da4c9`` with an empty HOME: 29 steps passed in 1,261 s, with the release run on the same machine; the grade's top bench, coverage and mutants took 729 s in place of release 1.1's top (580 s) and release 1.2's top bench (71 s), and the grade's placements and checks about 4 minutes; the choice and the step times are in the verification record and the release record, passing.
   * - RV-2
     - The records said that the six survivors of the top's second mutant draw (3, 6, 14, 26, 27 and 98) change no output in any reachable state, but each was checked by lockstep simulation, which shows only the states those runs reached, and the sign-off's own proof did not decide them.
     - medium
     - Each survivor gets a sequential proof from reset with the project's equivalence script, or a test that catches it. Where neither ends, the records say which runs and how many cycles were compared, and no more.
     - Record "Proofs of the top's surviving mutants": no survivor was proved. 3, 6, 26 and 98 end without an answer within 600 s (1,500 s for 3 and 6), and 14 and 27 differ only with the engines boxed and their outputs free, or after write responses that the bus rules forbid; ``make mutant-proofs`` fails and ``make mutant-proofs-fails`` sees mutant 20 differ. The only cycles compared are the sign-off's twelve bench runs, about 225,000 ``clk`` cycles for each mutant, and the 54 lockstep runs of release 1.0. Open, listed in the README.
   * - RV-3
     - Release 1.2's test ``error_irq`` looks for a ``pclk`` edge 0.655 ns after a ``clk`` edge. At a ``clk`` period of 833.3 ps it finds none and fails, and at 869.6 ps it passes, so the test is bound to the periods tried.
     - medium
     - The grade's test patch ``eco/grade_tb.patch`` finds the meeting of the two clocks at any ``clk`` period, with the same checks.
     - ``make bench-period``: ``error_irq`` on the grade's sources passes at 833.3, 869.6 and 943.4 ps; ``make bench-period-fails``: release 1.3's test fails at 833.3 ps with its known message; the grade's whole bench passes in its sign-off, passing.
   * - PR-1
     - The split of the power was wrong: each macro's Liberty view charges 1.345 pJ on every clock edge and 128.9 uW of leakage, about 3.0 mW a macro, on top of the estimate, so the engine's cells draw about 11 mW, not 47 mW, and a goal on the cells would have passed before any change.
     - high
     - The power check is run alone on release 1.3 and its per-instance file split by kind and unit, with each macro's Liberty power apart from its estimate; the targets are the sign-off's power 20% below release 1.3's at each level, with a separate aim of 10% below for the cells alone.
     - ``make lp-power`` on release 1.3 (``--only power`` for the engine, ``--only levels,power`` for the top, each in a folder of its own): the engine's 83.04 mW is 35.85 mW of macro Liberty power (34.25 mW at the clock pins), 36.00 mW of estimates and 11.19 mW of cells; the top's 390.33 mW is 332.16 mW of engines, 18.34 mW and 30.00 mW of shared macros and 9.83 mW of cells, passing. The table is in the run record "The low-power 1.06 GHz part".
   * - PR-2
     - Register gating, the clock tree, hold and sizing act on about 11 mW an engine, while the macros' clock pins draw about 34 mW an engine and 17 mW at the top on ungated leaves, and a step enables two or three of the twelve macros.
     - high
     - Each macro's clock is gated by its chip enable through ``pyr_clock_gate`` in its wrapper (``eco/lp_rtl.patch``, applied to the part's copy alone), with ``scan_en`` as test enable and open in reset, held by a wrapper assertion that is seen to fail with the gates held open.
     - Run ``lp``: the engine's macros draw 6.04 mW of Liberty power against 35.85 mW, and the engine 52.89 mW against its goal of 66.4 mW; ``make lp-gate-check`` passes both workloads with the assertion in and ``make lp-gate-check-fails`` fails both copies with their gates held open; the locked benches, the three-cycle read and one-cycle arbitration assertions, coverage, mutants and the gate-level runs pass in both sign-offs on the patched RTL, passing.
   * - PR-3
     - Margins from the stage-to-stage variation alone leave out the loss from a level to flat timing (hold +7.2 ps in the engine and +4.5 ps flat, setup +59.8 ps at the top and +42.1 ps flat in release 1.3).
     - medium
     - The flow's margins are the measured losses: 25 ps of setup (engine to flat) and 7 ps of hold (route stage to final at the top, engine to flat), and each lever is judged with ``make flat-timing`` too.
     - Run ``lp``: flat timing +50.5 ps of setup at SS and +3.9 ps of hold at FF, against +50.5 ps and +6.9 ps in the engine's sign-off, passing.
   * - PR-4
     - Holding releases 1.3 and 1.4 by digest alone would stop their sign-off, and the grade's full digests were not recorded.
     - high
     - The grade's final DEFs and GDS are recorded from the rebuild of the release 1.4 commit (``flow/release/release-1.4.toml``), and ``make signoff`` holds releases 1.1 to 1.4 to their digests, signs off release 1.3 and the grade, and then lays out and signs off the part.
     - The release run of ``7db9bdd`` from an empty build folder: 10 of 10 and 4 of 4 layouts as recorded, release 1.3 and the grade signed off as before (engines ``SIGNOFF PASS``, tops ``SIGNOFF OPEN`` on their ``tool:`` rows alone, own checks 30 passed with the listed spare distance open, and 29 passed), then the part laid out bit for bit as in run ``lp`` and signed off, exit 0 after 12,676 s (record "Release 1.5"), passing.
   * - PR-5
     - CI was already over its aim (1,261 s against about 1,200 s), and the part adds lock, design, bench, early checks and placements.
     - low
     - The part's placements and early checks replace the grade's, its top bench runs with coverage and mutants in place of the grade's (whose RTL is release 1.3's), and the grade keeps its lock, design and bench.
     - CI on a clean clone of ``7db9bdd`` with an empty HOME, beside the release run: 33 steps passed in 1,462 s, four minutes over the aim, the part's top bench with coverage and mutants taking 749 s, and on ``05baae2`` in 1,336 s; the choice and the step times are in the verification record. Passing, over the time aim.
   * - RV-4
     - The grade's top abstract holds the SLVT implant layers as obstructions over the whole die, which the integrator's tools may not map.
     - medium
     - The hand-off writes every abstract with routing and cut obstructions alone (``flow/handoff/abstract_layers.py``), for the part and, as a correction of release 1.4's hand-off, for the grade, and compares them with release 1.3's.
     - ``make lp-abstracts``: the part's and the grade's abstracts hold obstructions on routing and cut layers alone and equal release 1.3's, filtered the same way (engine 287 pins and 5 obstruction shapes, top 554 pins and 9 shapes); ``make lp-abstracts-fails`` fails the flow's own abstract, which holds the implants, passing.
   * - RV-5
     - The grade's top tree moved by about 100 ps of insertion between two placements that differed a little, and the cause was not traced.
     - medium
     - The latest sink, its route and the tree builder's balancing are traced, and the part's tree is shown with a second run whose placement differs a little.
     - ``make tree-trace``: the engines set the latency in both runs, and the shared trunk, a timing-driven choice of the tree builder, moved by 137 ps (three ``BUFx4`` in the channel between prefetch macros 1 and 2 against three strong buffers south of the column). ``make tree-trace-lp``: the part's second run, placed at a density of 0.61, kept the trunk's buffer and place and the engines' totals within 8 ps; flat insertion 529.9 against 532.0 ps, passing.
   * - RV-6
     - The hold buffers of release 1.3 (3,874 and 4,847) and the grade's top (6,887) were never traced to their paths.
     - medium
     - Every hold buffer is traced to its endpoint, startpoint, units, binding mode and corner and the stage that added it before any is removed.
     - ``make hold-trace-release-1.3``, ``hold-trace-grade`` and ``hold-trace-lp``: hold binds at FF alone; the causes are scan shift between chain flops on different clock leaves (1,881 and 1,575), the macros' 50 ps of hold (1,626 and 1,485, and 3,469 at the grade's top) and the engines' outputs at the top (941). The part's top holds 3,279 with its macro gates hung three levels up and the router's noise cures off; ``make hold-trace-fails`` fails on a renamed copy and a missing SPEF, passing.
   * - DD-1
     - A 4K frame could not be started: heights had to be multiples of 32, and 2,160 rows leave 16, so START with that height set ``DONE`` at once, while a height of 2,176 would read 16 rows past the buffer.
     - high
     - The derivative accepts heights in multiples of 16 from 32 to 8192, walks ceil(H/32) tile rows and repeats row H-1 below the picture; the model and the test cases carry the rule, and every height of the four-engine block keeps its image.
     - The model's 53 tests pass and the locked cases regenerate byte for byte; the patched bench compares frames of 64 x 48, 96 x 80 and 32 x 48 with the model in run ``test=edges`` and rejects heights of 16, 24, 72 and 8208 in ``test=registers``; ``make dual-bench-uhd`` runs a 3840 x 2160 frame with 0 beats different; a copy with the old tile-row count reads 768 beats of f64x48 against 1,536, passing.
   * - DD-2
     - A new layout of the part's top for crosstalk would change release 1.5's recorded layout, so the release run would stop on its digest or ship an unsigned top.
     - high
     - A part's top laid out again is a level of release 1.6 of its own (``pyr_top_lp_si``) under the part's locked limits; release 1.5's layout stays as recorded.
     - The crosstalk table called for no new layout of the part's top (record "The two-engine derivative"), so there is no ``pyr_top_lp_si``; release 1.5's layouts are recorded by digest (``flow/release/release-1.5.toml``) and held by ``make release-1.5-identity``, 4 of 4, passing.
   * - DD-3
     - ``ID`` could not take a value of its own under an unchanged map, since bits 7:0 name the map's revision.
     - medium
     - The derivative's map changes (the height rule and the read-only ``ENGINES`` at 0x2C), so it is revision 0x03 and ``ID`` reads 0x5059_5203.
     - The patched bench's ``test=registers`` reads ``ID`` 0x5059_5203 and ``ENGINES`` 2 at reset, after writes and at byte offset 0x2F; the part's locked bench on the derivative fails exactly its runs ``workload``, ``latency``, ``apb_reset`` and ``registers``, on the tile time, ``ID`` or 0x2C alone (``make dual-bench-locked``), and ``make dual-bench-locked-fails`` fails that check on the four-engine RTL, passing.
   * - DD-4
     - CI was already over its aim, and the derivative would add about 840 s.
     - medium
     - The derivative's top takes the part's top's coverage, mutant and placement slots; the part's top keeps lock, design and bench with an early check on its synthesized netlist; the benches of release 1.3's top and the grade move into ``make signoff``'s whole sign-offs.
     - CI on clean clones with an empty HOME: 41 steps passed in 1,420 s on ``afd089f`` and, with the engine's coverage and mutants moved into ``make signoff``, in 1,331 s on ``2d5e42e`` beside the release run, the derivative's top bench with coverage and mutants taking 700 s; with CI's sign-off steps at eight jobs, 41 steps passed in 1,014 s on a clean clone of ``a672949`` with that change, beside the release run, the derivative's top step taking 409 s; the step times are in the verification record. Passing, within the time aim.
   * - DD-5
     - The release run would keep earlier verdicts for release 1.3, the grade and the part, while the design is signed off only by one run at every level.
     - high
     - ``make signoff`` signs off every level of releases 1.3 to 1.6 in the one run, the engines three at a time and the tops two at a time, each with its own ``--out``, after the disk check and the rebuilds held to their digests.
     - The release run of ``3daeef2`` from an empty build folder held 18 of 18 recorded layouts, laid out the derivative bit for bit as in run ``dual`` and signed off the seven levels side by side in 7,572 s (12,676 s for release 1.5's whole run in series), the engines ``SIGNOFF PASS`` and the tops ``SIGNOFF OPEN`` on their ``tool:`` rows, but the derivative's ``record`` check failed, since that commit's ``runs/signoff.csv`` had no row for it, and the run stopped after 8,746 s. At ``a430edd``, with the row, the derivative's sign-off (``SIGNOFF OPEN`` on its ``tool:`` row alone) and ``make signoff-checks`` ran in the same build in 3,232 s (record "Release 1.6"). Then one ``make signoff`` from a fresh clone of ``a672949`` (the same layout inputs) with an empty build folder ran from start to end in 11,222 s, exit 0: 18 of 18 layouts held, the derivative bit for bit, the seven sign-offs side by side in 6,990 s with the same verdicts, every own check passed or open as listed, power splits and the derivative's hand-off with its failing copies. Passing.
   * - RV-7
     - The part's top was laid out with the router's noise cures off while nothing times crosstalk, and its flat hold was +3.9 ps.
     - high
     - The final databases of release 1.3, the grade and the part are timed with the router's coupling terms beside the plain timing, the nets that lost a cure are named, and the derivative takes the setting that the table supports.
     - ``make xtalk``: with coupling on every level fails setup at SS in func, and every level but release 1.3's engine fails hold; the part's top is negative only where release 1.3's top is too, the part's engine alone where release 1.3's is not (hold -6.6 and -7.2 ps); of 2,038 part nets that lost a cure, 83 fail coupled setup and 4 coupled hold. The derivative keeps the cures on and reads -31.8 ps of coupled setup. The estimate is not a sign-off; the integration notes say so. Open as a risk, listed.
   * - RV-8
     - The part's engine survivor 33 (``coarse_tag_b[0]`` held at 1) had no test and no proof.
     - medium
     - A test in the project's own tests that catches it, or a completed proof that no output changes.
     - ``make lp-survivor-33``: 3,000 random coarse reads of the bank memory return their valid, tag and word; ``make lp-survivor-33-fails``: the mutated copy fails on 1,482 tags alone. The engine-level proof from reset (``make lp-survivor-33-proof``) ended undecided after 851 s and stays listed, so the mutant is caught at the bank memory's ports and not at the engine's, passing at the unit.
   * - XT-1
     - Coupled slack was to be judged at placement and global route, where the router has only estimates and no couplings by net pair, so the part's worst net (``_05081_``, +140.1 ps plain and -111.9 ps coupled) would read near its plain slack wherever ideas were judged.
     - high
     - The coupled slack is closed in a repair on the detailed routes whose extraction lists couplings by pair and prices every net exactly, as the coupled estimate extracts; the earlier stages' coupled figures are calibrated against the final one on release 1.5's layouts first.
     - ``make xtalk-calibrate`` on release 1.5's layouts (held to their digests): from the tree stage on, coupled hold came within 4.5 ps of the final; coupled setup at SS missed it by 26 to 78 ps at every stage before routing, so setup was judged on the routed repair. Release 1.7's levels read +17.0 ps (engine, run ``si`` 3) and +36.0 ps (top, run ``write``) of coupled setup at SS, where the part reads -21.5 and -111.9 ps (``make xtalk-check-pyr_engine_si``, ``xtalk-check-pyr_top_si``; ``xtalk-check-part-fails`` fails on the part). Passing.
   * - XT-2
     - Coupling across the boundary was seen by neither level, since the top routes on M6 and M7 over the engines and the engine's views are written from plain timing.
     - high
     - The block is timed coupled as one merged routed database, extracted once with pairs, in both modes at SS and FF.
     - ``make si-merged``: 170,469 cells and 163,847 nets in one database. The first layout failed there by 6.0 ps of setup in ``u_decimate`` and, with a larger engine margin, by 3.5 ps of hold at scan chain heads behind the top's scan inputs, which neither level showed alone; the engine's margins were raised from those paths. Run ``si`` 3 read +1.4 ps of coupled setup and +19.6 / +7.9 ps of coupled hold, the clock 513.6 ps of insertion and 59.2 ps of skew; the top of run ``write`` reads +8.0 ps and +19.6 / +5.4 ps, the clock 522.0 ps and 66.5 ps; ``make merged-timing-fails`` stops on broken copies. Passing, with a thin setup margin listed.
   * - XT-3
     - A repair aim below the measured level-to-flat loss would drop the 25 ps that release 1.5's stages hold, and the router's foretold spread belongs to its whole aim, not to the coupled setting.
     - medium
     - Each repair keeps at least release 1.5's setup margin, read in coupled slack and measured again on the new layouts; the hold margin stays at 7 ps with nothing added for crosstalk.
     - The tree and route stages keep 25 ps of coupled setup and 7 ps of hold; measured on the first layout, the engine lost 38.7 ps of coupled setup to the merged block, so its routed repair keeps 50 ps, and its chain heads lost up to 17.8 ps of coupled hold, so the scan inputs arrive 25 ps earlier in that repair alone (``constraints/pyr_engine/repair_si.sdc``). A fourth layout with those constraints in the repair on global routes too lost 51 ps and failed the merged block, so the loss varies with the layout. Passing on the kept layout, with the variation listed.
   * - XT-4
     - Turning every noise cure on at the top would break the part's cells-alone aim of the top (at most 8.84 mW).
     - medium
     - The cells-alone aims stay targets; cures go on only where a coupled path or the noise screen asks.
     - No stage turns the router's cures on. The top's cells alone draw 8.712 mW on attempt 3 (at most 8.84 mW) and the engine's 11.059 mW (at most 10.07 mW, missed as the part's 10.849 mW is, listed); hold buffers rose from 0.571 to 0.847 mW at the top (``make si-power``). The top's ECO lays 14 cures on run ``si`` 3 and 27 on run ``write`` (22 stronger drivers, 5 cure buffers), and its noise screen passes; the top of run ``write`` draws 8.934 mW in its cells alone, over the 8.84 mW aim, listed; the engine's 20 nets over the bar have proposed cures that no layout has taken yet, listed. Open.
   * - XT-5
     - Under the aim every part that is not set follows it, and the aim is kept in the database, so the hand-off views would be timed under it.
     - medium
     - Each stage states every part of the aim, port growth and layout parts off, and the finish stage turns the aim off before it writes the final database.
     - Every stage log prints the aim and its parts list (``tools/hooks/aim_on.tcl``); every view session prints that its database holds no aim (``make si-handoff``), and ``make si-views-aim-fails`` shows a view session stopping on the repaired database, which holds it. Passing.
   * - WR-1
     - The write master entered a burst into the queue that drives its staging reads only at the AW handshake, so WVALID waited for AWREADY. A slave that takes an address only after its data, as the AMBA AXI protocol specification, section A3.3.1, allows, never saw WVALID, and the 32x32 frame hung after one AW with no W beat.
     - high
     - A burst enters that queue in the first cycle that shows its AWVALID (``eco/write_rtl.patch``, ``eco/dual_write_rtl.patch``, ``eco/grade_write_rtl.patch``), so its data follows AWVALID and never waits for AWREADY; the tops of release 1.7 are laid out with it, and the released tops keep the fault.
     - Test ``write_waits_address`` (run ``test=full``), on a memory whose AWREADY waits for the burst's first WVALID, with AW shut until a burst's data has gone and B shut until 4 bursts are open: ``make write-bench`` passes on the mended part and derivative, ``make write-bench-fails`` sees the released RTL of both hang and three mutants of the mended master caught, ``make write-bench-grade`` passes at 869.6 ps, and the whole sign-offs of ``pyr_top_si``, ``pyr_top_dual_wr`` and ``pyr_top_1150_wr`` run it in their benches and gate-level runs (``runs/write.rst``). Passing.
