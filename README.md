# Melton-PYR

Melton-PYR is the image-pyramid engine of a phone camera SoC's vision DSP.
It builds a Laplacian pyramid of three bands and a residual for every
64x64 tile of a 16-bit luma frame, with a 16-pixel halo around each 32x32
core, so that every tile is computed on its own. Four hardened tile
engines (`pyr_engine`) sit on either side of a central top level
(`pyr_top`) that fetches tiles over a 128-bit AXI4 read master, feeds the
engines over a shared spine, stages their results and writes them back
over AXI4; APB3 registers and a done and error interrupt control it. The design is
SystemVerilog RTL and its ASAP7 implementation at 1.06 GHz (943.4 ps), as a lower-power layout of that part, and, as a speed grade, at 1.15 GHz (869.6 ps),
closed hierarchically, with 54 SRAM macros on the current memory release:
the withdrawn 256x64 tile memory is rebanked onto two 128x64 macros a bank.

![Routed top level of the low-power part: the spare groups placed before any logic in green, the macro clock gates at the macros' clock pins](doc/images/pyr_top_lp_routed.png)

## Status

This is release 1.5, commit `7db9bdd` (`runs/release-1.5.rst`,
`runs/lp.rst`): a lower-power layout of the 1.06 GHz part, with the levels
`pyr_engine_lp` and `pyr_top_lp`, laid out afresh beside releases 1.3 and
1.4. The part keeps release 1.3's ports, registers (`ID` 0x5059_5202),
cycle behaviour at every port, modes, clocks, outline, macro places, pins,
grid and bumps, so its views replace release 1.3's in a floorplan. Each
macro's clock is gated by its chip enable (`eco/lp_rtl.patch`), the
router's noise cures are off, and the spare cells are placed before any
logic, as in the grade. Release 1.4 (commit `dadd5fb`,
`runs/release-1.4.rst`), the 1.15 GHz grade, and release 1.3 (commit
`6dadf9b`, `runs/release-1.3.rst`) stay as they were: one `make signoff`
from a clean checkout rebuilds the layouts of releases 1.1 to 1.4, holds
every final DEF and GDS to its recorded digest, signs off release 1.3 and
the grade, and then lays out and signs off the part. The part's figures
below are those of run `lp` of `runs/table.rst`, made by the flow and
settings of commit `a9ece81`, which the release commit keeps and the release run repeated bit for bit (both DEFs by SHA-256, both GDS by content); the grade's are those
of run `grade` and release 1.3's those of run `metal`.

Release 1.5: the part's engine is signed off (`SIGNOFF PASS`) and its top
is **not signed off**: its whole sign-off ends `SIGNOFF OPEN` with only
the static IR drop at the engine nodes open, as its own `tool:` row
(28 passed, DRC, LVS, slack, clocks, equivalence, gate-level runs, coverage, mutants, levels and the power goal among them). The power goals are met at both levels (engine 52.89 mW
against at most 66.4 mW, block 257.56 mW against at most 312.2 mW). Of
the project's own checks on the part (`make lp-own-checks`), all 31 pass,
the spare distance, the flat drop and the equivalence of both final
netlists among them; the engine's cells stay 3.0% below release 1.3's
against an aim of 10%, listed below.

Release 1.4: the grade's engine is signed off (`SIGNOFF PASS`) and its
top is **not signed off**: `SIGNOFF OPEN` on its engine-node drop's
`tool:` row alone (28 passed); its own checks, 29, all pass.

Release 1.3: the engine is signed off (`SIGNOFF PASS`); the top is **not
signed off**: `SIGNOFF OPEN` on its engine-node drop's `tool:` row alone,
and of the own checks on its levels one, the spare distance, is listed as
open.

| Target (requirements) | Limit | Part (run `lp`) | Grade (run `grade`) | Release 1.3 (run `metal`) | Run |
|---|---|---|---|---|---|
| Clock | `clk` 943.4 ps, 869.6 ps for the grade | 1.06 GHz | 1.15 GHz | 1.06 GHz | constraints |
| Power (typical, the macros' estimates unchanged) | part: engine at most 66.4 mW, block at most 312.2 mW | engine 52.89 mW; block 257.56 mW | 90.94; 427.57 mW | 83.04; 390.33 mW | sign-off |
| Cells alone, every instance but the macros and engines | part: 10% below release 1.3's | engine 10.85 mW (-3.0%, **missed**); top 8.54 mW (-13.1%) | | 11.19; 9.83 mW | `make lp-cells-power` |
| Setup at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | slack >= 0 | engine +55.6 ps; top +46.0 ps; flat +50.5 ps | +57.1; +22.5; +13.5 ps | +66.3; +59.8; +42.1 ps | sign-off of each level; `make flat-timing` |
| Hold at FF and SS, 8 ps uncertainty | slack >= 0 | engine +6.9 ps; top +5.7 ps; flat +3.9 ps | +6.8; +6.7; +4.8 ps | +7.2; +5.2; +4.5 ps | sign-off; `make flat-timing` |
| Tile time per engine | at most 3,000 cycles | engine 1,861; top workload 2,051 | the same | the same | benches, `FIGURE tile_cycles` |
| Tile-memory read latency | at most 3 cycles | 3 cycles, by assertion | the same | the same | engine bench, bank unit bench |
| Bank arbitration | grant and priority in one cycle | one cycle, by assertion | the same | the same | top bench |
| Macro clock follows its chip enable | every enabled cycle, no other outside reset and shift | by assertion; fails with the gates held open | | | `make lp-gate-check`, `lp-gate-check-fails` |
| Clock insertion through the hierarchy | at most 600 ps | 529.9 ps | 534.1 ps | 561.0 ps | `make flat-clock` |
| Core clock skew over all registers and SRAM clock pins | at most 100 ps | 68.9 ps | 80.4 ps | 75.8 ps | `make flat-clock` |
| SLVT share | at most 32% of cells | 0 | engine 0; top 22 cells (0.1%) | 0% | `make slvt-share-final` |
| Engine starting utilization | 52% | 52.69%, spares included | 52.99%, spares included | 52.2% | `make utilization` |
| Channels between partitions | at most 12 um | 9.72 um | 9.72 um | 9.72 um | `make channels` |
| Die aspect ratio | about 1.6:1 | 349.056 x 218.16 um, 1.600:1 | the same | the same | `make die-aspect` |
| Outlines (locked limits) | engine 12,560 um2, die 80,000 um2 | engine 12,535 um2; die 76,150 um2 | the same | the same | sign-off goals |
| Static IR drop per rail | 2% (1.5% for the top's own cells, 0.5% for the engine) | flat 0.901% VDD, 0.862% VSS; top's own 0.703% and 0.741%; engine alone 0.204% and 0.222% | flat 1.637% VDD, 1.568% VSS; top's own 1.062% and 1.238%; engine 0.377% and 0.376% | flat 1.461% and 1.389%; top's own 0.930% and 1.079%; engine 0.345% | `make flat-drop`; engine and top sign-off |
| AXI, APB and interrupt port budgets | 425 ps, 2.0 ns, 470 ps | met in the sign-off's slack and sdc checks | met | met | top sign-off |
| Slew, capacitance and fanout | Liberty's and the SDC's limits | met | met | met | sign-off (electrical) |
| Scan chains | full scan, at most 1,000 flops a chain | 58 chains, longest 936; shifted through in simulation | the same | the same | `make scan-shift-final` |
| Cells and macros | about 115,000 and 54 | 115,102 and 54; spares 210 an engine and 540 at the top | 116,314 and 54 | 114,363 and 54 | top sign-off (`all_levels_cells`) |
| A spare group within 25 um of every logic cell | 25 um | engine 19.04 um; top 20.21 um | 19.02 um; 20.30 um | **missed**: 26.37 um and 38.53 um | `make lp-spare-distance`, `grade-spare-distance`, `spare-distance` |
| Equivalence of the final netlists with the RTL | equivalent | engine and top EQUIVALENT | engine and top EQUIVALENT | top EQUIVALENT | `make eqcheck-lp-engine eqcheck-lp-top` |

Open items:

- **Top IR drop at the engine nodes (`tool:` row), all three releases.**
  The sign-off's drop solve gives each engine one node on M1 and draws its
  current there from the middle of each of its M5 pin straps, which the
  top's grid reaches with 1,080 vias a rail. That node reads 2.44% on VDD and 2.27% on VSS on
  the part (each engine at 52.89 mW), 4.19% and 3.91% on the grade and
  3.83% and 3.57% on release 1.3. The project's flat drop run (`make
  flat-drop`, `runs/flat-drop.rst`) stands in, with OpenROAD's solver
  beside it (`make flat-drop-solvers`).
- **The part's engine cells are 3.0% below release 1.3's, not 10%.** Five
  trials (register clock gates at 4 and at 8 bits, power recovery on the
  global routes, larger clock-tree leaves with a wider skew bound, and a
  tree without its largest buffer) gave at best 10.85 mW against 11.19 mW
  (`runs/lp.rst`). The engine's cells are mostly its clock network: 5.56 mW
  of the registers' clock pins and 2.16 mW of tree, and the 1,863 registers
  on ungated leaves are the filters' arithmetic stages, which load every
  cycle and have no enable that synthesis could gate. The top's cells meet
  the aim.
- **Release 1.3's spare distance** stays missed (engine 26.37 um, top
  38.53 um, `signoff/pending`), since a metal-only change cannot move a
  spare. The grade and the part meet it.
- **The top's six surviving mutants of the second draw** (3, 6, 14, 26,
  27, 98; 25 of 30 on release 1.3's RTL, one under the bar of 26) have no
  proof: four sequential proofs from reset ended without an answer, and
  two differ only with the engines boxed or after write responses that
  the bus rules forbid (`make mutant-proofs` fails and is listed,
  `runs/mutant-proofs.rst`). The default draws, which the sign-off runs,
  pass at every level.
- **The part's mutant survivors.** The engine's survivor 33 (the coarse
  read's emit flag held at 1 two stages before the filter) has no test
  that catches it. The top's survivor 92 (one macro gate's reset term held
  at 0) changes no output of the block; a bench of one bank in reset
  catches it (`make lp-gate-reset`, `lp-gate-reset-fails`), outside the
  sign-off's bench. Both draws pass their bars (engine 29 of 30, top 27 of
  30).
- The locked bench fails on the patched RTL without the test patches in
  two runs, each on `ID`'s new value (`test=registers`, `test=apb_reset`),
  and `test=registers` also on `CTRL` bit 2; the test patches set the
  specification's values.
- The plan's placement regions were not used in the grade (five trial tops
  broke the insertion limit, `runs/grade.rst`). The grade's top tree moved
  by about 130 ps between two placements because the tree builder chose
  its shared trunk by timing (`make tree-trace`); the part's top tree did
  not move with a second placement (flat insertion 529.9 against 532.0 ps).
- Hold slack is thin: +3.9 ps flat at FF on the part, +4.8 ps on the
  grade.
- A read latency of 369 cycles, release 1.3's 321 ns at 1.15 GHz, was not
  run on the bench (`doc/integration.rst`).
- `FILTER_COLUMNS` is built for 4 only; the 256x32 bank shape has design
  and bench checks only and was not laid out (review rows DV-1 to DV-4).
- The top bench stops at its first cycles in four-state simulation, on
  unknown AXI outputs before reset; it runs two-state, as the sign-off
  runs it.
- `make` with no target runs a mutant source stage, not `all`; name the
  target.

RTL freeze is declared at commit `db59522`; one change came after it, with
its reason. Release 1.1 changed no RTL; release 1.2 changes the register
block by the patch `eco/rtl.patch` and release 1.3 its `ID` constant by
`eco/revision_rtl.patch` (`runs/rtl-freeze.rst`). The grade changes no
RTL; its test patch `eco/grade_tb.patch` lets one test find the two
clocks' meeting at any period. The part's patch `eco/lp_rtl.patch` gates
each macro's clock in its wrapper, with the power table of `runs/lp.rst`
as its reason.

## Documents

- `doc/plan.rst`: the specification (arithmetic, output record, bank map,
  schedule, clocking, floorplan, budgets)
- `doc/interface.rst`: ports, registers, bus and reset behaviour
- `doc/integration.rst`: integration notes and hand-off views
- `doc/design_review.rst`: the review table and the result for each row
- `doc/constraints.rst`: the derivation of the constraints, the grade's
  at 869.6 ps included (the part keeps release 1.3's)
- `flow/README.rst`: the physical flow and its stages
- `tools/README.rst`: the synthesis, layout, simulation and equivalence
  tools, their versions and which step each runs
- `runs/`: the run table and the records of the runs that decided something

## Building and testing

You need the tools that `tools/README.rst` lists, the ASAP7 platform of the
installed OpenROAD flow scripts (`$FLOW_HOME`), and the sign-off command
`signoff`, which is the project's sign-off. Run the tests with:

    make ci

`.ci/run` installs what CI needs and calls `make ci`. `make signoff`
checks the free disk space (`make disk-space`), rebuilds releases 1.1 to
1.4 from a clean checkout (release 1.1's layouts, the ECOs of release 1.2,
the metal-only ECO of release 1.3 and the grade), compares every final
DEF and GDS with the digests in `flow/release/release-1.3.toml` and
`release-1.4.toml` and stops on a difference (`make release-1.3-identity`,
`make release-1.4-identity`), checks that the grade's recorded pins are
release 1.3's (`make grade-pins`), signs off release 1.3 (`make
signoff-release-1.3`) and the grade (`make grade-signoff`), and then lays
out and signs off the part (`make lp-signoff`: both levels, `make
lp-own-checks` and the power split of `make lp-power`); `make
lp-cells-power` holds the cells alone to their aim. `make lp-engine`
and `make lp-top` build the part's levels alone, `make lp-handoff` writes
its hand-off views into `build/handoff_lp` and reads each one back, `make
lp-paths` follows its macro gates' enable paths stage by stage, `make
hold-trace-lp` traces its hold buffers and `make tree-trace-lp` its top
clock tree. `make grade-engine`, `make grade-top` and `make grade-handoff`
do the same for the grade. `make signoff-release-1.2` and `make
signoff-release-1.1` sign off the earlier releases' levels. `make
metal-handoff`, `make eco-handoff` and `make handoff` write the hand-off
views of releases 1.3, 1.2 and 1.1 into `build/handoff`
(`doc/integration.rst`).
