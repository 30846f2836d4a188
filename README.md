# Melton-PYR

Melton-PYR is the image-pyramid engine of a phone camera SoC's vision DSP.
It builds a Laplacian pyramid of three bands and a residual for every
64x64 tile of a 16-bit luma frame, with a 16-pixel halo around each 32x32
core, so that every tile is computed on its own. Four hardened tile
engines (`pyr_engine`) sit on either side of a central top level
(`pyr_top`) that fetches tiles over a 128-bit AXI4 read master, feeds the
engines over a shared spine, stages their results and writes them back
over AXI4; APB3 registers and a done and error interrupt control it. The design is
SystemVerilog RTL and its ASAP7 implementation at 1.06 GHz (943.4 ps) and, as a speed grade, 1.15 GHz (869.6 ps),
closed hierarchically, with 54 SRAM macros on the current memory release:
the withdrawn 256x64 tile memory is rebanked onto two 128x64 macros a bank.

![Routed top level of the 1.15 GHz grade, the spare groups that it places before any logic highlighted](doc/images/pyr_top_1150_routed.png)

## Status

This is release 1.4, commit `dadd5fb` (`runs/release-1.4.rst`,
`runs/grade.rst`): a 1.15 GHz speed grade of the block (`clk` at
869.6 ps), with the levels `pyr_engine_1150` and `pyr_top_1150`, laid out
afresh beside release 1.3 and the first layout of the block with its
spare cells placed before global placement. The grade has release 1.3's
function (the frozen RTL with the patches of releases 1.2 and 1.3, `ID`
0x5059_5202), ports, registers, outline, macro places, pins, grid and
bumps, so its views replace release 1.3's in a floorplan. Release 1.3
(commit `6dadf9b`, `runs/release-1.3.rst`) stays as it was: one `make
signoff` from a clean checkout rebuilds release 1.3's layouts, holds all
five final DEFs and their GDS to their recorded digests, signs off release
1.3 and then the grade. The grade's figures below are those of run
`grade` of `runs/table.rst`, made by the flow and settings of commit
`52b573e` (the GDS merge of `67f7268`), which the release run repeated bit for bit (both DEFs by SHA-256, both GDS by content); release 1.3's
are those of run `metal`.

Release 1.4: the grade's engine is signed off (`SIGNOFF PASS`) and its
top is **not signed off**: its whole sign-off ends `SIGNOFF OPEN` with only the static IR drop at the engine nodes open, as its own `tool:` row (28 passed, DRC, LVS, slack, clocks, equivalence, gate-level runs, coverage, mutants and record among them). Of the project's own checks on the grade
(`make grade-own-checks`), all 29 pass, the spare distance among them.

Release 1.3: the engine is signed off (`SIGNOFF PASS`); the top is **not
signed off**: its sign-off ends `SIGNOFF OPEN` with only the static IR
drop at the engine nodes open, as a `tool:` row, and of the own checks on
its levels one, the spare distance, is listed as open.

| Target (requirements) | Limit | Grade (run `grade`) | Release 1.3 (run `metal`) | Run |
|---|---|---|---|---|
| Clock | `clk` 869.6 ps (grade), 943.4 ps | 1.15 GHz | 1.06 GHz | constraints |
| Setup at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | slack >= 0 | engine +57.1 ps; top +22.5 ps; flat +13.5 ps | +66.3; +59.8; +42.1 ps | sign-off of each level; `make flat-timing` |
| Hold at FF and SS, 8 ps uncertainty | slack >= 0 | engine +6.8 ps; top +6.7 ps; flat +4.8 ps | +7.2; +5.2; +4.5 ps | sign-off; `make flat-timing` |
| Tile time per engine | at most 3,000 cycles | engine 1,861; top workload 2,051; at 340 cycles of read latency 2,800 | the same | benches, `FIGURE tile_cycles` |
| Tile-memory read latency | at most 3 cycles | 3 cycles, by assertion | the same | engine bench, bank unit bench |
| Bank arbitration | grant and priority in one cycle | one cycle, by assertion | the same | top bench |
| Clock insertion through the hierarchy | at most 600 ps | 534.1 ps | 561.0 ps | `make flat-clock` |
| Core clock skew over all registers and SRAM clock pins | at most 100 ps | 80.4 ps | 75.8 ps | `make flat-clock` |
| SLVT share | at most 32% of cells | engine 0; top 22 cells (0.1%); block under 0.1% | 0% | `make slvt-share-final` |
| Engine starting utilization | 52% | 52.99%, spares included | 52.2% | `make utilization` |
| Channels between partitions | at most 12 um | 9.72 um | 9.72 um | `make channels` |
| Die aspect ratio | about 1.6:1 | 349.056 x 218.16 um, 1.600:1 | the same | `make die-aspect` |
| Outlines (locked limits) | engine 12,560 um2, die 80,000 um2 | engine 12,535 um2; die 76,150 um2 | the same | sign-off goals |
| Static IR drop per rail | 2% (1.5% for the top's own cells, 0.5% for the engine) | flat 1.637% VDD, 1.568% VSS; top's own cells 1.062% and 1.238%; engine alone 0.377% and 0.376% | flat 1.461% and 1.389%; top's own 0.930% and 1.079%; engine 0.345% | `make flat-drop`; engine and top sign-off |
| Power (typical, with the macros' estimates) | | engine 90.94 mW; top 427.57 mW | 83.04 mW; 390.33 mW | sign-off |
| AXI, APB and interrupt port budgets | 425 ps, 2.0 ns, 470 ps | met in the sign-off's slack and sdc checks | met | top sign-off |
| Slew, capacitance and fanout | Liberty's and the SDC's limits | met | met | sign-off (electrical) |
| Scan chains | full scan, at most 1,000 flops a chain | 58 chains, longest 936; shifted through in simulation | the same | `make scan-shift-final` |
| Cells and macros | about 115,000 and 54 | 116,314 and 54; spares 210 an engine and 540 at the top | 114,363 and 54 | top sign-off (`all_levels_cells`) |
| A spare group within 25 um of every logic cell | 25 um | engine 19.02 um; top 20.30 um | **missed**: 26.37 um and 38.53 um | `make grade-spare-distance`, `make spare-distance` |
| Equivalence of the final netlists with the RTL | equivalent | engine and top EQUIVALENT | top EQUIVALENT | `make eqcheck-grade-engine eqcheck-grade-top` |

Open items:

- **Top IR drop at the engine nodes (`tool:` row), both releases.** The
  sign-off's drop solve gives each engine one node on M1 and draws its
  current there from the middle of each of its M5 pin straps, which the
  top's grid reaches with 1,080 vias a rail. That node reads 4.19% on VDD
  and 3.91% on VSS on the grade (each engine at its own run's 90.94 mW)
  and 3.83% and 3.57% on release 1.3. The project's flat drop run (`make
  flat-drop`, `runs/flat-drop.rst`) stands in, with OpenROAD's solver
  beside it (`make flat-drop-solvers`). A run of release 1.3's top with
  `--only ir` alone read 0.68% and said that nothing failed under its
  row; with the `levels` and `power` checks in the run, each engine counts
  with its own run's power and the node reads as above, so both rows stay.
- **The plan's placement regions were not used.** The grade was to place
  the core reset synchronizer beside the AXI valid and ready gates and the
  write slice's clock gate beside its port. Five trial tops with such
  regions broke the clock insertion limit (600.5 to 706.7 ps flat), because
  the tree reaches both places only round the prefetch macros; without
  regions every target was met (`runs/grade.rst`).
- **Release 1.3's spare distance** stays missed (engine 26.37 um, top
  38.53 um, `signoff/pending`), since a metal-only change cannot move a
  spare. The grade meets it.
- **The top's six surviving mutants of the second draw** (3, 6, 14, 26,
  27, 98; 25 of 30 on release 1.3's RTL, one under the bar of 26) have no
  proof: four sequential proofs from reset ended without an answer, and
  two differ only with the engines boxed or after write responses that
  the bus rules forbid (`make mutant-proofs` fails and is listed,
  `runs/mutant-proofs.rst`). The default draws, which the sign-off runs,
  pass at both levels.
- The locked bench fails on the patched RTL without the test patches in
  two runs, each on `ID`'s new value (`test=registers`, `test=apb_reset`),
  and `test=registers` also on `CTRL` bit 2; the test patches set the
  specification's values.
- The clock tree's result at the grade's top moved by about 100 ps between
  two runs whose placements differed a little (`runs/grade.rst`); the
  cause inside the tree builder was not traced.
- The grade's top abstract holds the SLVT implant layers as obstructions
  over the die; its pins and routing obstructions are release 1.3's.
- Hold slack is thin: +6.7 ps at the grade's top and +4.8 ps flat at FF.
- A read latency of 369 cycles, release 1.3's 321 ns at 1.15 GHz, was not
  run on the bench (`doc/integration.rst`).
- `FILTER_COLUMNS` is built for 4 only; the 256x32 bank shape has design
  and bench checks only and was not laid out (review rows DV-1 to DV-4).
- The top bench stops at its first cycles in four-state simulation, on
  unknown AXI outputs before reset; it runs two-state, as the sign-off
  runs it.

RTL freeze is declared at commit `db59522`; one change came after it, with
its reason. Release 1.1 changed no RTL; release 1.2 changes the register block by the
patch `eco/rtl.patch` and release 1.3 its `ID` constant by
`eco/revision_rtl.patch` (`runs/rtl-freeze.rst`). The grade changes no
RTL; its test patch `eco/grade_tb.patch` lets one test find the two
clocks' meeting at any period.

## Documents

- `doc/plan.rst`: the specification (arithmetic, output record, bank map,
  schedule, clocking, floorplan, budgets)
- `doc/interface.rst`: ports, registers, bus and reset behaviour
- `doc/integration.rst`: integration notes and hand-off views
- `doc/design_review.rst`: the review table and the result for each row
- `doc/constraints.rst`: the derivation of the constraints, the grade's
  at 869.6 ps included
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
rebuilds release 1.3 from a clean checkout (release 1.1's layouts, the
ECOs of release 1.2 and the metal-only ECO of release 1.3), compares its
five final DEFs and their GDS with the digests in
`flow/release/release-1.3.toml` and stops on a difference (`make
release-1.3-identity`), checks that the grade's recorded pins are release
1.3's (`make grade-pins`), signs off release 1.3 (`make
signoff-release-1.3`: release 1.2's engine and the top after the fix, and
`make metal-own-checks`) and then lays out and signs off the grade (`make
grade-signoff`: both levels and `make grade-own-checks`). `make
grade-engine` and `make grade-top` build the grade's levels alone, `make
grade-handoff` writes its hand-off views into `build/handoff_1150` and
reads each one back, and `make grade-paths` reports its hard paths stage
by stage. `make signoff-release-1.2` and `make signoff-release-1.1` sign
off the earlier releases' levels. `make metal-handoff`, `make
eco-handoff` and `make handoff` write the hand-off views of releases 1.3,
1.2 and 1.1 into `build/handoff` (`doc/integration.rst`).
