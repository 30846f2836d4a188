# Melton-PYR

Melton-PYR is the image-pyramid engine of a phone camera SoC's vision DSP.
It builds a Laplacian pyramid of three bands and a residual for every
64x64 tile of a 16-bit luma frame, with a 16-pixel halo around each 32x32
core, so that every tile is computed on its own. Four hardened tile
engines (`pyr_engine`) sit on either side of a central top level
(`pyr_top`) that fetches tiles over a 128-bit AXI4 read master, feeds the
engines over a shared spine, stages their results and writes them back
over AXI4; APB3 registers and a done interrupt control it. The design is
SystemVerilog RTL and its ASAP7 implementation at 1.06 GHz (943.4 ps),
closed hierarchically, with 54 SRAM macros on the current memory release:
the withdrawn 256x64 tile memory is rebanked onto two 128x64 macros a bank.

![Routed top level](doc/images/pyr_top_routed.png)

## Status

This is release 1.1, the area recovery, commit `08a3865`
(`runs/release-1.1.rst`): one `make signoff` from a fresh clone rebuilt
both levels and gave the figures below, which are those of run
`area-recovery` of `runs/table.rst` (record `runs/area-recovery.rst`). The
engine's macros now stand in two rows of facing pairs, so that no bus
crosses a macro, and the die is 76,150 um2, against 97,241 um2 in release
1.0 (commit `b880bb0`, `runs/release-1.0.rst`), which stays buildable from
its commit.

The engine is signed off (`SIGNOFF PASS`). The top level is **not signed
off**: its whole sign-off run ends `SIGNOFF OPEN` with only the static IR
drop open, as a `tool:` row (DRC, LVS, routing, slack, clocks, electrical,
crossings, gate-level simulation, coverage, mutants and the die goal
pass). The project's flat drop run stands in for that item and passes.
The project's own checks pass (`make own-checks`, 22 of 22), and `make
handoff` writes and reads back the hand-off views of both levels.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | slack >= 0 | engine +66.1 ps; top +61.3 ps; flat +46.8 ps | engine and top sign-off; `make flat-timing` |
| Hold at FF and SS, 8 ps uncertainty | slack >= 0 | engine +7.2 ps; top +5.1 ps; flat +4.7 ps | engine and top sign-off; `make flat-timing` |
| Tile time per engine | at most 3,000 cycles | engine 1,861 (1,876 at the 256x32 bank shape); top workload 2,051; at 340 cycles of read latency 2,800 | benches, `FIGURE tile_cycles` |
| Tile-memory read latency | at most 3 cycles | 3 cycles, by assertion, in both bank shapes | engine bench, bank unit bench |
| Bank arbitration | grant and priority in one cycle | one cycle, by assertion | top bench |
| Clock insertion through the hierarchy | at most 600 ps | 552.3 ps | `make flat-clock` |
| Core clock skew over all registers and SRAM clock pins | at most 100 ps | 74.9 ps | `make flat-clock` |
| SLVT share | at most 32% of cells | 0% | `make slvt-share-final` |
| Engine starting utilization | 52% | 52.2% (52.4% over the floorplan's rows) | floorplan; `make utilization` |
| Channels between partitions | at most 12 um | 9.72 um | `make channels` |
| Die aspect ratio | about 1.6:1 | 349.056 x 218.16 um, 1.600:1 | `make die-aspect` |
| Outlines (locked limits) | engine 12,560 um2, die 80,000 um2 | engine 127.548 x 98.28 um, 12,535 um2; die 76,150 um2 (release 1.0: 97,241 um2) | sign-off goals |
| Static IR drop per rail | 2% (1.5% for the top's own cells) | flat, every cell: 1.460% VDD, 1.389% VSS; the top's own cells 0.930% and 1.079%; engine alone 0.345% and 0.345% | `make flat-drop`; engine sign-off |
| AXI, APB and interrupt port budgets | 425 ps, 2.0 ns, 470 ps | met in the sign-off's slack and sdc checks | top sign-off |
| Slew, capacitance and fanout | Liberty's and the SDC's limits | met; worst slew at SS 0.225 ns (engine) and 0.197 ns (top) against 0.32 ns | sign-off (electrical) |
| Scan chains | full scan, at most 1,000 flops a chain | 58 chains, longest 936; shifted through in simulation | `make scan-shift-final` |
| Withdrawn 256x64 macro | in no netlist | none; linking one against the kit copy fails | `make check-withdrawn check-withdrawn-link` |
| Cells and macros | about 115,000 and 54 | 114,707 and 54 | top sign-off (`all_levels_cells`) |

Open items:

- **Top IR drop at the engine nodes (`tool:` row).** The sign-off's drop
  solve gives each engine one node on M1 and draws its current there from
  the middle of each of its M5 pin straps, which the top's grid reaches
  with 1,080 vias a rail; that node reads 3.83% on VDD and 3.57% on VSS.
  The project's flat drop run (`make flat-drop`, `runs/flat-drop.rst`)
  stands in for it: it merges the engines into the top, gives every cell
  its sign-off power and solves the whole block, 1.460% and 1.389%. Its
  solver reads the memories up to 1.7 mV lower than the sign-off's does
  on the engine alone.
- The top's prefetch macros flank the north engines' port groups with
  9 um of logic on each side, instead of standing wholly north of them,
  because that needs a die of about 92,000 um2 (the specification,
  section "Floorplan").
- The hold slack is thin: +5.1 ps at the top (an APB input) and +4.7 ps
  flat at FF.
- `FILTER_COLUMNS` is built for 4 only; the 256x32 bank shape has design
  and bench checks only, and was not laid out.
- The top bench stops at its first cycles in four-state simulation, on
  unknown AXI outputs before reset; it runs two-state, as the sign-off
  runs it.
- The top's second mutant draw (`--seed 2`) catches 25 of 30, one under
  the bar; its six survivors change no reachable output, which lockstep
  simulation showed (`runs/verification.rst`). The default draws pass at
  both levels. The second draws were not run again, since the RTL and
  benches did not change.

RTL freeze is declared at commit `db59522`; one change came after it, with
its reason, and release 1.1 changed no RTL (`runs/rtl-freeze.rst`).

## Documents

- `doc/plan.rst`: the specification (arithmetic, output record, bank map,
  schedule, clocking, floorplan, budgets)
- `doc/interface.rst`: ports, registers, bus and reset behaviour
- `doc/integration.rst`: integration notes and hand-off views
- `doc/design_review.rst`: the review table and the result for each row
- `doc/constraints.rst`: the derivation of the constraints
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
rebuilds both levels from a clean checkout to GDS and runs the sign-off
command and the project's own checks (`make own-checks`); `make handoff`
writes the hand-off views of both levels into `build/handoff` and reads
each one back (`doc/integration.rst`).
