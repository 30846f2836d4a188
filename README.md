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

The engine is signed off (`SIGNOFF PASS`). The top level is **not signed
off**: its whole sign-off run on the sixth layout ends `SIGNOFF OPEN` with
28 checks passed and only the static IR drop open (DRC, LVS, routing,
slack, clocks, electrical, crossings, gate-level simulation, coverage and
mutants pass). The figures come from commit ab50b7b and the runs
named in each row (`runs/table.rst` lists them; `runs/top-sixth.rst` and
`runs/route-first.rst` are the records).

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | slack >= 0 | engine +59.7 ps; top +83.6 ps; flat +55.3 ps | engine and top sign-off; `make flat-timing` on `top-sixth` |
| Hold at FF and SS, 8 ps uncertainty | slack >= 0 | engine +7.1 ps; top +8.9 ps; flat +7.7 ps | engine and top sign-off; `make flat-timing` on `top-sixth` |
| Tile time per engine | at most 3,000 cycles | engine 1,861; top workload 2,051; at 340 cycles of read latency 2,800 | benches, `FIGURE tile_cycles` |
| Tile-memory read latency | at most 3 cycles | 3 cycles, by assertion | engine bench, bank unit bench |
| Bank arbitration | grant and priority in one cycle | one cycle, by assertion | top bench |
| Clock insertion through the hierarchy | at most 600 ps | 497.5 ps | `make flat-clock` on `top-sixth` |
| Core clock skew over all registers and SRAM clock pins | at most 100 ps | 38.9 ps | `make flat-clock` on `top-sixth` |
| SLVT share | at most 32% of cells | 0% | `make slvt-share-final` |
| Engine starting utilization | 52% | 52.2% | `make utilization` |
| Channels between partitions | at most 12 um | 9.18 um | `make channels` on `top-sixth` |
| Die aspect ratio | about 1.6:1 | 394.47 x 246.51 um, 1.600:1 | `make die-aspect` on `top-sixth` |
| Static IR drop per rail | 2% in all (0.5% engine, 1.5% top) | engine 0.346% VDD, 0.375% VSS; top open, see below | engine sign-off; top sign-off `top-sixth` |
| AXI, APB and interrupt port budgets | 425 ps, 2.0 ns, 470 ps | met in the sign-off's slack and sdc checks | top sign-off |
| Slew, capacitance and fanout | Liberty's and the SDC's limits | met; worst `scan_en` pin 0.3156 ns against 0.32 ns | top sign-off (electrical) |
| Scan chains | full scan, at most 1,000 flops a chain | 58 chains, longest 936; shifted through in simulation | `make scan-shift-final` |
| Withdrawn 256x64 macro | in no netlist | none; linking one against the kit copy fails | `make check-withdrawn check-withdrawn-link` |
| Cells and macros | about 115,000 and 54 | 115,071 and 54 | `runs/route-first.rst` |

Open items:

- **Top IR drop.** The sign-off's drop solve reads 5.85% on VDD and 6.50%
  on VSS at the engines, which it models as one node on M1 at each
  engine's centre although their supply pins are M5 straps met by the
  top's M6; this stands as a `tool:` row in `signoff/pending`. The top's
  own cells read 0.80% on VDD and 1.61% on VSS, the worst at the clock
  root buffer in the south-west corner, about 70 um from the nearest VSS
  bump, so VSS is also over the top's 1.5% share. With the engine's 0.346%
  and 0.375% the sums would be 1.15% and 1.98%; the summed check
  (`make ir-sum`) reads the sign-off's figures and stays open.
- **`scan_en` slew margin.** The worst scan-enable pin is 4 ps inside the
  limit, because setup repair after the clock tree removes part of the
  net's buffer tree.
- **Engine outline.** The engine is 110.43 x 113.67 um instead of the
  planned 133 x 101 um, because its buses needed 8.6 um gaps between the
  stacked macros; the die keeps 1.6:1 with a strip of 172.5 um.
- The second mutant draw of the top (`--seed 2`) catches 24 of 30; the
  default draws pass at both levels (`runs/verification.rst`).
- `FILTER_COLUMNS` is built for 4 only.

RTL freeze is declared at commit `db59522` (`runs/rtl-freeze.rst`).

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
writes the hand-off views of both levels.
