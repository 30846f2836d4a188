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

This is release 1.0, commit `b880bb0` (`runs/release-1.0.rst`): one `make
signoff` from a fresh clone rebuilt both levels and gave the figures below,
which are those of run `closure` of `runs/table.rst` (record
`runs/closure.rst`). The engine is signed off (`SIGNOFF PASS`). The top
level is **not signed off**: its whole sign-off run ends `SIGNOFF OPEN`
with 28 checks passed and only the static IR drop open, as a `tool:` row
(DRC, LVS, routing, slack, clocks, electrical, crossings, gate-level
simulation, coverage and mutants pass). The project's own checks pass
(`make own-checks`, 20 of 20), and `make handoff` writes and reads back
the hand-off views of both levels.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | slack >= 0 | engine +79.7 ps; top +71.3 ps; flat +67.1 ps | engine and top sign-off; `make flat-timing` |
| Hold at FF and SS, 8 ps uncertainty | slack >= 0 | engine +4.9 ps; top +9.7 ps; flat +7.2 ps | engine and top sign-off; `make flat-timing` |
| Tile time per engine | at most 3,000 cycles | engine 1,861 (1,876 at the 256x32 bank shape); top workload 2,051; at 340 cycles of read latency 2,800 | benches, `FIGURE tile_cycles` |
| Tile-memory read latency | at most 3 cycles | 3 cycles, by assertion, in both bank shapes | engine bench, bank unit bench |
| Bank arbitration | grant and priority in one cycle | one cycle, by assertion | top bench |
| Clock insertion through the hierarchy | at most 600 ps | 520.9 ps | `make flat-clock` |
| Core clock skew over all registers and SRAM clock pins | at most 100 ps | 49.7 ps | `make flat-clock` |
| SLVT share | at most 32% of cells | 0% | `make slvt-share-final` |
| Engine starting utilization | 52% | 52.2% | `make utilization` |
| Channels between partitions | at most 12 um | 9.18 um | `make channels` |
| Die aspect ratio | about 1.6:1 | 394.47 x 246.51 um, 1.600:1 | `make die-aspect` |
| Outlines frozen at RTL freeze | engine 12,560 um2, top 97,250 um2 | 12,553 um2 and 97,241 um2 | sign-off goals |
| Static IR drop per rail | 2% in all (0.5% engine, 1.5% top) | engine 0.346% VDD, 0.345% VSS; top's own cells 0.993% and 1.003%; sum 1.339% and 1.348% | engine sign-off; `make ir-sum` on the top's sign-off |
| AXI, APB and interrupt port budgets | 425 ps, 2.0 ns, 470 ps | met in the sign-off's slack and sdc checks | top sign-off |
| Slew, capacitance and fanout | Liberty's and the SDC's limits | met; worst slew at SS 0.228 ns (engine) and 0.178 ns (top, a scan-enable pin) against 0.32 ns | sign-off (electrical) |
| Scan chains | full scan, at most 1,000 flops a chain | 58 chains, longest 936; shifted through in simulation | `make scan-shift-final` |
| Withdrawn 256x64 macro | in no netlist | none; linking one against the kit copy fails | `make check-withdrawn check-withdrawn-link` |
| Cells and macros | about 115,000 and 54 | 114,707 and 54 | top sign-off (`all_levels_cells`) |

Open items:

- **Top IR drop at the engine nodes (`tool:` row).** The sign-off's drop
  solve gives each engine one node on M1 and draws its current there from
  the middle of each of its M5 pin straps, which the top's grid reaches
  with 546 vias a rail; that node reads 6.15% on VDD and 5.84% on VSS. The
  top's own cells read 0.993% and 1.003%, within the top's 1.5%, and with
  the engine's own drop the sums are 1.339% and 1.348% (`make ir-sum`). The
  drop of the top's grid over the engines' pins is in no file of the solve
  and stays unchecked (`runs/top-ir-engine-nodes.rst`).
- **Engine outline.** The engine is 110.43 x 113.67 um instead of the
  planned 133 x 101 um, because its buses needed 8.6 um gaps between the
  stacked macros; the die keeps 1.6:1 with a strip of 172.5 um.
- The engine's hold slack is +4.9 ps at FF, on a scan input's path.
- `FILTER_COLUMNS` is built for 4 only.
- Both GDS files keep the DEF's placement blockages on layer 31/0, which
  the layer map does not name; at the die's edge they reach 0.46 um past
  the outline (`doc/integration.rst`).
- The top bench stops at its first cycles in four-state simulation, on
  unknown AXI outputs before reset; it runs two-state, as the sign-off
  runs it.
- The 256x32 bank shape has design and bench checks only; its mutants
  are not judged (`runs/verification.rst`).
- The top's second mutant draw (`--seed 2`) catches 25 of 30, one under
  the bar; its six survivors change no reachable output, which lockstep
  simulation showed (`runs/verification.rst`). The default draws pass at
  both levels.

RTL freeze is declared at commit `db59522`; one change came after it, with
its reason (`runs/rtl-freeze.rst`).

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
