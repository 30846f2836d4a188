# Melton-PYR

Melton-PYR is the image-pyramid engine of a phone camera SoC's vision DSP.
It builds a Laplacian pyramid of three bands and a residual for every
64x64 tile of a 16-bit luma frame, with a 16-pixel halo on each side of a
32x32 core, so that tiles are computed independently. Four hardened tile
engines (`pyr_engine`) sit around a central top level (`pyr_top`) that
fetches tiles over a 128-bit AXI4 read master, feeds the engines over a
shared spine, stages their results and writes them back over AXI4. APB3
registers and a done interrupt control it. The design is RTL in
SystemVerilog and a physical implementation in ASAP7 at 1.06 GHz (943.4 ps),
closed hierarchically, with 54 SRAM macros on the current memory release
(the withdrawn 256x64 macro is rebanked onto 128x64).

![Placed top level](doc/images/pyr_top_placed.png)

## Status

The design is **not signed off**. Both levels are synthesized, floorplanned,
scan-stitched and placed; clock tree, routing, GDS and the whole sign-off
run are the open work. The figures below come from commit d365090.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV | 943.4 ps, slack >= 0 | engine +39.1 ps, top +39.5 ps (placed, ideal clocks) | `runs/placement-ten-chains.rst` |
| Hold at FF | slack >= 0 | engine -3.3 ps, top +27.4 ps (placed, no hold repair yet) | `runs/placement-ten-chains.rst` |
| Tile time per engine | at most 3,000 cycles | engine bench 1,861; top workload 2,051 | `signoff run --only bench` (`bench_tile_cycles`), top bench `test=workload` |
| Tile time at the longest stated memory latency (370 cycles) | at most 3,000 cycles | 3,040 (miss, see below) | top bench `test=latency` |
| Tile-memory read latency | at most 3 cycles | 3 cycles, by assertion | engine bench, bank unit bench |
| Arbitration grant and priority update | one cycle | one cycle, by assertion | top bench |
| Engine cells | about 25,000 | 25,136 | `runs/synthesis-first.rst` |
| Top logic cells | about 15,000 | 15,157 | `runs/synthesis-first.rst` |
| SLVT share | at most 32% | 0% | `runs/synthesis-first.rst` |
| Engine starting utilization | 52% | 52.0% | `runs/synthesis-first.rst` |
| Channels between partitions | at most 12 um | 10.26 um | `make check-floorplan` |
| Scan chain length | at most 1,000 flops | engine 936, top 731 | `runs/placement-ten-chains.rst` |
| Clock insertion through the hierarchy | at most 600 ps | not yet measured (no clock tree) | |
| Clock skew over the block | at most 100 ps | not yet measured | |
| Static IR drop per rail | at most 2% (0.5% engine, 1.5% top) | not yet measured | |
| AXI, APB and interrupt port budgets | 425 ps, 2.0 ns, 470 ps | constrained; early sign-off passes | `signoff run --early` in CI |
| Withdrawn 256x64 macro | in no netlist | none; a link against the kit copy fails | `make check-withdrawn check-withdrawn-link` |

What is closed: the specification and review table, the bit-exact
reference model, the full RTL of both levels, both self-checking benches
(passing against the model at every level's write-back), constraints for
modes `func` and `shift`, synthesis, floorplan, pins, power grid, scan and
placement of both levels, and CI.

What is open: clock trees, routing, GDS, hand-off views from routed
layouts, the whole sign-off run at both levels, coverage and mutants,
flat timing, skew and IR checks, and RTL freeze. The latency run misses
3,000 cycles at 370 cycles of memory latency because frame-edge tiles
read 6-beat rows, so the supported latency stated in the interface
specification is being corrected. `FILTER_COLUMNS` is built for 4 only.

## Documents

- `doc/plan.rst`: the specification (arithmetic, record, bank map,
  schedule, clocking, floorplan, budgets)
- `doc/interface.rst`: ports, registers, bus and reset behaviour
- `doc/integration.rst`: integration notes
- `doc/design_review.rst`: the review table and what covers each row
- `doc/constraints.rst`: the derivation of the constraints
- `flow/README.rst`: the physical flow and its stages
- `tools/README.rst`: the synthesis, layout, simulation and equivalence
  tools, their versions and which step each runs
- `runs/`: records of the runs that decided something

## Building and testing

You need the tools that `tools/README.rst` lists, the ASAP7 platform of the
installed OpenROAD flow scripts (`$FLOW_HOME`), and the sign-off command
`signoff`, which is the project's sign-off. Run the tests with:

    make ci

`.ci/run` installs what CI needs and calls `make ci`. `make place-top`
builds both levels up to placement, and `make pictures` draws them.
