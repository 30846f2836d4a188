# Melton-PYR

Melton-PYR is the image-pyramid engine of a phone camera SoC's vision DSP.
It builds a Laplacian pyramid of three bands and a residual for every
64x64 tile of a 16-bit luma frame, with a 16-pixel halo around each 32x32
core, so that every tile is computed on its own. Four hardened tile
engines (`pyr_engine`) sit on either side of a central top level
(`pyr_top`) that fetches tiles over a 128-bit AXI4 read master, feeds the
engines over a shared spine, stages their results and writes them back
over AXI4; APB3 registers and a done and error interrupt control it. The design is
SystemVerilog RTL and its ASAP7 implementation at 1.06 GHz (943.4 ps),
closed hierarchically, with 54 SRAM macros on the current memory release:
the withdrawn 256x64 tile memory is rebanked onto two 128x64 macros a bank.

![Routed top level, the spare cells highlighted and the two that release 1.3 took marked](doc/images/pyr_top_metal_routed.png)

## Status

This is release 1.3, commit `6dadf9b` (`runs/release-1.3.rst`,
`runs/metal.rst`): `ID` gets its fields and the
register map's revision 0x02 (`ID` reads 0x5059_5202), made by a
metal-only ECO on release 1.2's final top with two of its spare gates,
the first use of the spares. No cell was added, removed, moved or resized
and no fill changed; 7 nets were routed with every other net held. The
engine is release 1.2's, unchanged. The frozen RTL and benches stay as
they are; the RTL and test changes of releases 1.2 and 1.3 are patches in
`eco/`. One `make signoff` from a clean checkout builds release 1.1's
layouts, applies release 1.2's ECOs and the metal-only ECO, and signs off
release 1.2's engine (`pyr_engine_eco`) and the top after the fix
(`pyr_top_metal`). The figures below are those of run `metal` of
`runs/table.rst`, made by the flow, patches and configuration of commit
`7e9dc6a`, which the release run from a fresh clone of `6dadf9b` (3,668 s)
repeated bit for bit. Release 1.2 (commit `44f24b5`,
`runs/release-1.2.rst`) stays buildable with `make signoff-release-1.2`,
and release 1.1 (commit `08a3865`) with `make signoff-release-1.1`.

The engine is signed off (`SIGNOFF PASS`). The top level is **not signed
off**: its whole sign-off run ends `SIGNOFF OPEN` with only the static IR
drop open, as a `tool:` row (DRC, LVS, routing, slack, clocks,
electrical, crossings, equivalence with the patched RTL's synthesis with
the used spares in the netlist, the `[frozen]` table with base layers,
gate-level simulation with the spares in use, coverage, mutants, the
planted faults and the die goal pass). The project's flat drop run stands
in for that item and passes. Of the project's own checks on release 1.3's
levels (`make metal-own-checks`), 30 pass and one, the spare distance,
is listed as open.

| Target (requirements) | Limit | Release 1.3 (run `metal`) | Release 1.2 (run `eco`) | Run |
|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | slack >= 0 | engine +66.3 ps; top +59.8 ps; flat +42.1 ps | +66.3; +59.9; +41.8 ps | sign-off of each level; `make flat-timing` |
| Hold at FF and SS, 8 ps uncertainty | slack >= 0 | engine +7.2 ps; top +5.2 ps; flat +4.5 ps | +7.2; +5.2; +4.4 ps | sign-off; `make flat-timing` |
| Tile time per engine | at most 3,000 cycles | engine 1,861; top workload 2,051; at 340 cycles of read latency 2,800 | the same | benches, `FIGURE tile_cycles` |
| Tile-memory read latency | at most 3 cycles | 3 cycles, by assertion, in both bank shapes | the same | engine bench, bank unit bench |
| Bank arbitration | grant and priority in one cycle | one cycle, by assertion | the same | top bench |
| Clock insertion through the hierarchy | at most 600 ps | 561.0 ps | 561.0 ps | `make flat-clock` |
| Core clock skew over all registers and SRAM clock pins | at most 100 ps | 75.8 ps | 75.8 ps | `make flat-clock` |
| SLVT share | at most 32% of cells | 0% | 0% | `make slvt-share-final` |
| Engine starting utilization | 52% | 52.2% | 52.2% | floorplan; `make utilization` |
| Channels between partitions | at most 12 um | 9.72 um | 9.72 um | `make channels` |
| Die aspect ratio | about 1.6:1 | 349.056 x 218.16 um, 1.600:1 | the same | `make die-aspect` |
| Outlines (locked limits) | engine 12,560 um2, die 80,000 um2 | engine 12,535 um2; die 76,150 um2 | the same | sign-off goals |
| Static IR drop per rail | 2% (1.5% for the top's own cells) | flat 1.461% VDD, 1.389% VSS; top's own cells 0.930% and 1.079%; engine alone 0.345% and 0.345% | the same | `make flat-drop`; engine sign-off |
| AXI, APB and interrupt port budgets | 425 ps, 2.0 ns, 470 ps | met in the sign-off's slack and sdc checks | met | top sign-off |
| Slew, capacitance and fanout | Liberty's and the SDC's limits | met | met | sign-off (electrical) |
| Scan chains | full scan, at most 1,000 flops a chain | 58 chains, longest 936, top chain 40 of 731; shifted through in simulation | the same | `make scan-shift-final` |
| Withdrawn 256x64 macro | in no netlist | none; linking one against the kit copy fails | the same | `make check-withdrawn check-withdrawn-link` |
| Cells and macros | about 115,000 and 54 | 114,363 and 54; spares 315 an engine and 390 at the top, 2 of them in use | 114,363 and 54 | top sign-off (`all_levels_cells`) |
| ECO: cells added, removed, moved, resized; nets rerouted | the ECO's own goals | top 0, 0, 0, 0; 7 (against release 1.2) | engine 315, 0, 0; 21. Top 401, 0, 0; 62 (against release 1.1) | `[frozen]` and goals |
| ECO: the fix's paths | slack >= 0 | setup +209.4 and +165.8 ps at SS, hold +99.7 and +105.2 ps at FF | no fix | `make metal-paths` |
| ECO: a spare group within 25 um of every logic cell | 25 um | **missed**: engine 26.37 um (42 cells), top 38.53 um (629 cells) | the same | `make spare-distance` |

Open items:

- **Top IR drop at the engine nodes (`tool:` row).** The sign-off's drop
  solve gives each engine one node on M1 and draws its current there from
  the middle of each of its M5 pin straps, which the top's grid reaches
  with 1,080 vias a rail; that node reads 3.83% on VDD and 3.57% on VSS on
  releases 1.1 to 1.3 (tried again in signoff 1.6d on run `metal`). The
  project's flat drop run (`make flat-drop`, `runs/flat-drop.rst`) stands
  in for it: 1.461% and 1.389%. Its second solver, OpenROAD's (`make
  flat-drop-solvers`), agrees within 0.2% of the supply.
- **Spare distance.** The spares of release 1.2 could only take sites that
  fill held in the routed layouts. At the far end of bank 1's north
  channel and in the 4 um column between the top's prefetch pairs no group
  is within 25 um (`signoff/pending`, `runs/eco.rst`). A metal-only change
  cannot move a spare, so release 1.3 leaves both figures as they are.
- The locked bench fails on the patched RTL without the test patch in two
  runs, each on `ID`'s new value (`test=registers`, `test=apb_reset`), and
  `test=registers` also on `CTRL` bit 2, which release 1.2 made
  `ERR_IRQ_EN`; the test patches set the specification's values, and the
  other nine runs pass (`runs/metal.rst`).
- The ECO'd levels are extracted from their spliced DEF. Release 1.1's own
  DEF, read and extracted the same way, gives the top 5 ps less setup and
  up to 9 ps later clock pins than its database did, which is most of the
  change in the flat figures of release 1.2.
- The top's prefetch macros flank the north engines' port groups with
  9 um of logic on each side, instead of standing wholly north of them,
  because that needs a die of about 92,000 um2 (the specification,
  section "Floorplan").
- The hold slack is thin: +5.2 ps at the top (an APB input) and +4.5 ps
  flat at FF.
- `FILTER_COLUMNS` is built for 4 only; the 256x32 bank shape has design
  and bench checks only, and was not laid out.
- The top bench stops at its first cycles in four-state simulation, on
  unknown AXI outputs before reset; it runs two-state, as the sign-off
  runs it.
- **The top's second mutant draw (`--seed 2`)** catches 25 of 30 on
  release 1.3's RTL, one under the bar of 26 (release 1.2's: 26 of 30). Its
  six survivors are those of release 1.0's second draw, each shown by
  lockstep simulation to change no reachable output
  (`runs/verification.rst`). The default draws, which the sign-off runs,
  pass at both levels.

RTL freeze is declared at commit `db59522`; one change came after it, with
its reason. Release 1.1 changed no RTL; release 1.2 changes the register block by the
patch `eco/rtl.patch` and release 1.3 its `ID` constant by
`eco/revision_rtl.patch` (`runs/rtl-freeze.rst`).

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
rebuilds both levels of release 1.1 from a clean checkout to GDS, applies
the ECOs of release 1.2 (`make eco`) and the metal-only ECO of release
1.3 (`make metal`), and runs the sign-off command on release 1.2's engine
and the top after the fix, and the project's own checks on them (`make
metal-own-checks`). `make signoff-release-1.2` signs off release 1.2's
levels instead (`make eco-own-checks`), and `make signoff-release-1.1`
release 1.1's (`make own-checks`). `make metal-handoff` writes the
hand-off views of release 1.3 into `build/handoff` and reads each one
back (`doc/integration.rst`); `make eco-handoff` and `make handoff` do the
same for releases 1.2 and 1.1.
