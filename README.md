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
A derivative with two of the low-power part's engines (`pyr_top_dual`)
serves 4K60 capture on a die of half the area. Release 1.7, not yet
released, lays the part out again with the router's crosstalk estimate
closed at both levels and across the hierarchy (`pyr_engine_si`,
`pyr_top_si`), and mends the AXI write master, whose WVALID waited for
AWREADY, in that top and in new layouts of the derivative's and the
grade's tops (`pyr_top_dual_wr`, `pyr_top_1150_wr`).

![Routed top level of release 1.7's crosstalk closure: the part's floorplan, the macro clock gates at the macros' clock pins](doc/images/pyr_top_si_routed.png)

![Routed top level of the two-engine derivative with the write master's mend: the engines on the west, the strip with the shared macros on the east, the spare groups in green](doc/images/pyr_top_dual_wr_routed.png)

![Routed top level of the low-power part: the spare groups placed before any logic in green, the macro clock gates at the macros' clock pins](doc/images/pyr_top_lp_routed.png)

## Status

Release 1.7 is in progress at this commit (`runs/si.rst`,
`runs/write.rst`). It lays the part out again as `pyr_engine_si` and
`pyr_top_si`, with the router's aim and its coupling terms on in every
stage that times or repairs, a repair on the detailed routes extracted
with couplings by net pair, an ECO on the top's routes for the scan
enable's slews and the noise screen's cures, and the aim off in the
final databases and views. Its tops carry the write master's mend: the
part's, and new layouts of the derivative's top on the part's engine
(`pyr_top_dual_wr`) and of the grade's top on the grade's engine
(`pyr_top_1150_wr`). The engine's figures are from run `si` 3 and the
tops' from run `write` of `runs/table.rst`, made by the flow of this
commit. The engine is signed off (`SIGNOFF PASS`, 29 passed). The three
tops are **not signed off**: each whole sign-off ends `SIGNOFF OPEN`
with only the static IR drop at the engine nodes open, as its own
`tool:` row (28 passed each, DRC, LVS, slack, electrical, equivalence,
gate-level runs, coverage, mutants, levels and the goals among them).
The router's coupled estimate, which is no sign-off, meets every coupled
target of the part: coupled setup at SS +17.0 ps (engine), +36.0 ps
(top) and +8.0 ps on the merged block, and coupled hold at SS and FF
+21.1 / +8.1 ps, +21.8 / +5.4 ps and +19.6 / +5.4 ps over both modes,
where the part reads -21.5 ps and -111.9 ps of setup. The noise screen
passes at the top, whose ECO lays 27 cures, and leaves 20 engine nets
over their receivers' immunity, each with a proposed cure not yet laid
out. Also open: the cells alone draw 11.059 mW in the engine and
8.934 mW at the top against the aims of 10.07 and 8.84 mW, and no `make
signoff` from a fresh clone has run for release 1.7. The tables below
give the new levels' figures beside the derivative's, the part's, the
grade's and release 1.3's.

The write master of every released top keeps a fault: it enters a burst
into the queue that drives its staging reads only at the AW handshake,
so WVALID waits for AWREADY, which the AMBA AXI protocol specification,
section A3.3.1, forbids, and a frame never ends on a slave whose AWREADY
waits for WVALID. These releases are not laid out again and keep it:
releases 1.0 and 1.1 (`pyr_top`), 1.2 (`pyr_top_eco`), 1.3
(`pyr_top_metal`), 1.4, the grade (`pyr_top_1150`), 1.5, the part
(`pyr_top_lp`), and 1.6, the derivative (`pyr_top_dual`). Connect them
only to a port that raises AWREADY without waiting for WVALID
(`doc/integration.rst`). Release 1.7's tops `pyr_top_si`,
`pyr_top_dual_wr` and `pyr_top_1150_wr` carry the mend
(`eco/write_rtl.patch`, `eco/dual_write_rtl.patch`,
`eco/grade_write_rtl.patch`), and the test `write_waits_address`, which
run `test=full` holds, passes in their whole sign-offs, RTL and
gate-level, and hangs on the released RTL (`make write-bench-fails`).
The noise cure table of run `si` 3's top, which the new top no longer
takes, stays in the tree as `flow/pyr_top_si/noise_cures_si3.tsv`; it
runs at commit `a151dea`.

The released state is release 1.6, commit `a672949` (`runs/release-1.6.rst`,
`runs/dual.rst`): a two-engine derivative of the 1.06 GHz part for 4K60
capture, the top level `pyr_top_dual` with the engines `u_engine0` and
`u_engine1`, each the released `pyr_engine_lp`, read through the part's
hand-off views. Its RTL is the part's with `eco/dual_rtl.patch`: tiles
go to whichever engine is free, frame heights may be any multiple of 16
from 32 to 8192, and `ID` reads 0x5059_5203 with the read-only
`ENGINES` register at 0x2C (revision 0x03, `doc/interface.rst`). The die
is release 1.3's west half, 221.508 x 218.16 um. Releases 1.5 (commit
`7db9bdd`, the low-power part), 1.4 (commit `dadd5fb`, the 1.15 GHz
grade) and 1.3 (commit `6dadf9b`) stay as they were: one `make signoff`
from a clean checkout rebuilds the layouts of releases 1.1 to 1.5, holds
every final DEF and GDS to its recorded digest, lays out the derivative,
and signs off every level of releases 1.3 to 1.6 side by side. One `make signoff`
from a fresh clone of `a672949` with `build/` empty ran from start to end
in 11,222 s (exit 0), every level's verdict as below; its layouts and
flow are those of `3daeef2`, whose own release run had stopped on the
derivative's missing `record` row (`runs/release-1.6.rst`). The
derivative's figures below are those of run `dual` of `runs/table.rst`,
made by the flow and settings of the release commit, which the release
run repeated bit for bit (the top's DEF by SHA-256 and its GDS by content); the part's are those of run `lp`, the grade's
of run `grade` and release 1.3's of run `metal`.

Release 1.6: the derivative's top is **not signed off**: its whole
sign-off ends `SIGNOFF OPEN` with only the static IR drop at the engine
nodes open, as its own `tool:` row (28 passed, DRC, LVS, slack, clocks,
crossings, equivalence, gate-level runs, coverage, mutants, levels and
the goals among them: tile time 1,929 cycles, die 48,324 um2, power
146.93 mW against at most 160 mW). Its engine is the part's, signed off.
Of the project's own checks on the derivative (`make dual-own-checks`),
28 pass and one is listed open: the two drop solvers differ by 0.117% of
the supply at the worst VDD cell, over the comparison's 0.1%, both well
under the limits. Its timing is signed off without crosstalk analysis;
the router's coupled estimate is in the open items below.

Release 1.5: the part's engine is signed off (`SIGNOFF PASS`) and its top
is **not signed off**: `SIGNOFF OPEN` with only the static IR drop at the
engine nodes open, as its own `tool:` row (28 passed). The power goals
are met at both levels (engine 52.89 mW against at most 66.4 mW, block
257.56 mW against at most 312.2 mW). Its own checks, 31, all pass; the
engine's cells stay 3.0% below release 1.3's against an aim of 10%,
listed below.

Release 1.4: the grade's engine is signed off (`SIGNOFF PASS`) and its
top is **not signed off**: `SIGNOFF OPEN` on its engine-node drop's
`tool:` row alone (28 passed); its own checks, 29, all pass.

Release 1.3: the engine is signed off (`SIGNOFF PASS`); the top is **not
signed off**: `SIGNOFF OPEN` on its engine-node drop's `tool:` row alone,
and of the own checks on its levels one, the spare distance, is listed as
open.

| Target (requirements) | Limit | Release 1.7 (engine run `si` 3, top run `write`) | Derivative (run `dual`) | Part (run `lp`) | Grade (run `grade`) | Release 1.3 (run `metal`) | Run |
|---|---|---|---|---|---|---|---|
| Clock | `clk` 943.4 ps, 869.6 ps for the grade | 1.06 GHz | 1.06 GHz | 1.06 GHz | 1.15 GHz | 1.06 GHz | constraints |
| Power (typical, the macros' estimates unchanged) | part: engine at most 66.4 mW, block at most 312.2 mW | engine 53.10 mW; block 258.80 mW | derivative: at most 160 mW; 146.93 mW | engine 52.89 mW; block 257.56 mW | 90.94; 427.57 mW | 83.04; 390.33 mW | sign-off |
| Cells alone, every instance but the macros and engines | part: 10% below release 1.3's | engine 11.059 mW (-1.2%, **missed**); top 8.934 mW (-9.1%, **missed**) | top 6.37 mW | engine 10.85 mW (-3.0%, **missed**); top 8.54 mW (-13.1%) |  | 11.19; 9.83 mW | `make lp-cells-power` |
| Setup at SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | slack >= 0 | engine +61.5 ps; top +79.9 ps; flat +77.4 ps | top +91.1 ps; flat +50.5 ps | engine +55.6 ps; top +46.0 ps; flat +50.5 ps | +57.1; +22.5; +13.5 ps | +66.3; +59.8; +42.1 ps | sign-off of each level; `make flat-timing` |
| Hold at FF and SS, 8 ps uncertainty | slack >= 0 | engine +8.4 ps; top +9.4 ps; flat +8.8 ps | top +4.2 ps; flat +3.4 ps | engine +6.9 ps; top +5.7 ps; flat +3.9 ps | +6.8; +6.7; +4.8 ps | +7.2; +5.2; +4.5 ps | sign-off; `make flat-timing` |
| Coupled setup at SS, func and shift (the router's estimate, no sign-off) | slack >= 0, each level and merged | engine +17.0 ps; top +36.0 ps; merged +8.0 ps | top -31.8 ps | engine -21.5 ps; top -111.9 ps; merged -120.2 ps | -66.3; -137.4 ps | -32.8; -78.5 ps | `make xtalk-check-LEVEL`, `si-merged` |
| Coupled hold at SS and FF, func and shift | slack >= 0, each level and merged | engine +21.1 / +8.1 ps; top +21.8 / +5.4 ps; merged +19.6 / +5.4 ps | top -16.5 ps at FF | engine -6.6 / -7.2 ps; top -5.3 / -8.5 ps |  | engine +10.9 / +3.7 ps; top -0.2 / -5.7 ps | `make xtalk-check-LEVEL`, `si-merged` |
| Noise screen: glitch against the receivers' immunity | no net over, or each listed with its reason | engine **open**, 20 nets over with proposed cures; top met, 27 cures laid | | engine 33, top 14 nets over | | | `make noise-screen-LEVEL`, `noise-cures-LEVEL` |
| Tile time per engine, in steady state (interface specification, section "Bus behaviour") | at most 3,000 cycles | engine 1,861; top workload 2,051 | top workload 1,929; at 340 cycles of latency 1,916 | engine 1,861; top workload 2,051 | the same | the same | benches, `FIGURE tile_cycles` |
| Tile-memory read latency | at most 3 cycles | the part's RTL | the part's engine | 3 cycles, by assertion | the same | the same | engine bench, bank unit bench |
| Bank arbitration | grant and priority in one cycle | the part's RTL | one cycle, by assertion; no two requesters meet in the bench | one cycle, by assertion | the same | the same | top bench |
| Macro clock follows its chip enable | every enabled cycle, no other outside reset and shift | the part's RTL | by assertion | by assertion; fails with the gates held open |  |  | `make lp-gate-check`, `lp-gate-check-fails` |
| Clock insertion through the hierarchy | at most 600 ps | 522.0 ps | 473.0 ps | 529.9 ps | 534.1 ps | 561.0 ps | `make flat-clock` |
| Core clock skew over all registers and SRAM clock pins | at most 100 ps | 69.1 ps (coupled the same) | 61.2 ps | 68.9 ps | 80.4 ps | 75.8 ps | `make flat-clock` |
| SLVT share | at most 32% of cells | 0 | 0 | 0 | engine 0; top 22 cells (0.1%) | 0% | `make slvt-share-final` |
| Engine starting utilization | 52% | 52.69%, spares included | the part's engine, 52.69% | 52.69%, spares included | 52.99%, spares included | 52.2% | `make utilization` |
| Channels between partitions | at most 12 um | 9.72 um | 9.72 um | 9.72 um | 9.72 um | 9.72 um | `make channels` |
| Die aspect ratio | about 1.6:1 | 349.056 x 218.16 um, 1.600:1 | about 1:1, between 0.9 and 1.1: 221.508 x 218.16 um, 1.015:1 | 349.056 x 218.16 um, 1.600:1 | the same | the same | `make die-aspect` |
| Outlines (locked limits) | engine 12,560 um2, die 80,000 um2 | engine 12,535 um2; die 76,150 um2 | die at most 50,000 um2: 48,324 um2 | engine 12,535 um2; die 76,150 um2 | the same | the same | sign-off goals |
| Static IR drop per rail | 2% (1.5% for the top's own cells, 0.5% for the engine) | flat 0.900% VDD, 0.861% VSS; top's own 0.816% and 0.723%; engine alone 0.204% and 0.207%; OpenROAD's solver 0.953% and 0.946% | flat 0.751% VDD, 0.879% VSS; top's own 0.751% and 0.879%; OpenROAD's solver 0.634% and 0.854% | flat 0.901% VDD, 0.862% VSS; top's own 0.703% and 0.741%; engine alone 0.204% and 0.222% | flat 1.637% VDD, 1.568% VSS; top's own 1.062% and 1.238%; engine 0.377% and 0.376% | flat 1.461% and 1.389%; top's own 0.930% and 1.079%; engine 0.345% | `make flat-drop`; engine and top sign-off |
| AXI, APB and interrupt port budgets | 425 ps, 2.0 ns, 470 ps | met in the sign-off's slack and sdc checks | met | met in the sign-off's slack and sdc checks | met | met | top sign-off |
| Slew, capacitance and fanout | Liberty's and the SDC's limits | met (after the ECO on the top's routes) | met | met | met | met | sign-off (electrical) |
| Scan chains | full scan, at most 1,000 flops a chain | 58 chains, longest 936; shifted through in simulation | 58 chains, longest 936 (an engine's); top chains 20 to 47; shifted through in simulation | 58 chains, longest 936; shifted through in simulation | the same | the same | `make scan-shift-final` |
| Cells and macros | about 115,000 and 54 | 115,265 and 54; spares 210 an engine and 540 at the top | 61,721 and 30; spares 435 at the top | 115,102 and 54; spares 210 an engine and 540 at the top | 116,314 and 54 | 114,363 and 54 | top sign-off (`all_levels_cells`) |
| A spare group within 25 um of every logic cell | 25 um | engine 19.09 um; top 20.28 um | top 20.08 um | engine 19.04 um; top 20.21 um | 19.02 um; 20.30 um | **missed**: 26.37 um and 38.53 um | `make lp-spare-distance`, `grade-spare-distance`, `spare-distance` |
| Equivalence of the final netlists with the RTL | equivalent | engine and top EQUIVALENT | top EQUIVALENT | engine and top EQUIVALENT | engine and top EQUIVALENT | top EQUIVALENT | `make eqcheck-lp-engine eqcheck-lp-top` |


The derivative's and the grade's tops laid out again with the write
master's mend (run `write`), each on its release's engine, constraints,
floorplan, grid and bumps:

| Target (requirements) | Limit | Derivative, `pyr_top_dual_wr` | Grade, `pyr_top_1150_wr` | Run |
|---|---|---|---|---|
| Sign-off | `SIGNOFF PASS` | `SIGNOFF OPEN`, 28 passed, open: the engine-node drop's `tool:` row (2.3164% VDD, 2.2076% VSS) | `SIGNOFF OPEN`, 28 passed, open: the engine-node drop's `tool:` row (4.1931% VDD, 3.9047% VSS) | sign-off |
| Write channel order | WVALID never waits for AWREADY | `write_waits_address` passes (RTL and gate level) | passes at 869.6 ps (RTL and gate level) | sign-off bench and gatesim, `make write-bench`, `write-bench-grade` |
| Power | derivative at most 160 mW | 146.88 mW | 427.37 mW (release 1.4: 427.57 mW) | sign-off |
| Setup at SS | slack >= 0 | top +61.9 ps; flat +50.5 ps | top +32.1 ps; flat +23.1 ps | sign-off; `make flat-timing` |
| Hold at FF and SS | slack >= 0 | top +6.8 ps; flat +6.2 ps | top +6.6 ps; flat +4.7 ps | sign-off; `make flat-timing` |
| Clock insertion; skew | at most 600 ps; 100 ps | 503.1 ps; 76.5 ps | 534.2 ps; 59.4 ps | `make flat-clock` |
| Static IR drop per rail | 2% (1.5% for the top's own cells) | flat 0.863% VDD, 1.039% VSS, all at the top's own cells; OpenROAD's solver 0.818% and 1.003% | flat 1.637% VDD, 1.568% VSS; top's own 1.062% and 1.232%; OpenROAD's solver 1.727% and 1.720% | `make flat-drop` |
| A spare group within 25 um of every logic cell | 25 um | 20.19 um | 20.45 um | own checks |
| Equivalence of the final top with its RTL | equivalent | EQUIVALENT | EQUIVALENT | own checks (eqcheck) |
| Own checks | pass | 29 passed (`make dual-wr-own-checks`) | 29 passed (`make grade-wr-own-checks`) | own checks |
| Cells alone of the top | | 6.307 mW | | `make dual-wr-power` |

Open items:

- **Release 1.7 is not released.** Its levels are laid out and signed
  off as above, but no `make signoff` from a fresh clone has run with
  them; it now also holds release 1.6's derivative to its digests
  (`make release-1.6-identity`), lays out and hands off the new levels,
  signs off four engines and seven tops side by side, the tops three at a
  time, and runs the new levels' own checks, coupled checks, noise
  screens and merged block (`make si-own-checks`), the write channel
  bench and the new derivative's and grade's own checks and hand-offs.
  Each new top's hand-off was written and read back, 36 files with
  its engine's, and each read-back failed on its broken
  copies (`make si-handoff si-handoff-fails`, `dual-wr-handoff`,
  `grade-wr-handoff`).
- **Released tops keep the write master's fault** (above): releases 1.0
  to 1.6, whose tops are not laid out again.
- **Noise screen of release 1.7's engine.** With every aggressor aligned
  and the receivers' immunity curves (the specification's section "Noise
  screen"), 20 engine nets are over their bar, the 8 clock-gate outputs
  on the DC margin among them; `make noise-cures-pyr_engine_si` proposes
  a stronger driver for 13 and a cure buffer for 7, not laid out, since
  they change the engine's views and so the top's layout and its own
  cures (`noise-screen-pyr_engine_si` in `signoff/pending`). The top's
  ECO lays its 27 cures, and its screen passes. The part's levels leave
  33 and 14 nets over.
- **Thin coupled margins of release 1.7.** The merged block's coupled
  setup is +8.0 ps, and the coupled hold at FF in mode `shift` +5.4 ps
  at the top and merged, from the scan inputs. The engine lost 38 to
  51 ps of coupled setup from alone to merged on the layouts tried
  (`runs/si.rst`), so the engine's 50 ps margin does not always cover
  it. The router's coupled setting moves no clock arrival, so the
  coupled clock figures equal the plain ones and say nothing of
  crosstalk on the clock.
- **Release 1.7's cells alone** draw 11.059 mW in the engine, 1.2% below
  release 1.3's 11.191 mW, and 8.934 mW at the top, 9.1% below its
  9.825 mW, against the aim of 10%, as the part's engine missed it
  (`si-cells-power` in `signoff/pending`). The top of run `si` 3 met it
  with 8.712 mW; the new top's 27 noise cures and its hold buffers add
  the difference (`runs/write.rst`).
- **Top IR drop at the engine nodes (`tool:` row), all seven tops.**
  The sign-off's drop solve gives each engine one node on M1 and draws its
  current there from the middle of each of its M5 pin straps, which the
  top's grid reaches through its M5-to-M6 vias. That node reads 2.45% on
  VDD and 2.28% on VSS on release 1.7's part, 2.32% and 2.21% on both
  derivative tops, 2.44% and 2.27% on the part, 4.19% and 3.91% on both
  grade tops and 3.83% and 3.57% on release 1.3. The
  project's flat drop run (`make flat-drop`, `runs/flat-drop.rst`) stands
  in, with OpenROAD's solver beside it (`make flat-drop-solvers`).
- **Crosstalk is not signed off.** The sign-off times plain extracted
  parasitics. Release 1.7 closes the router's estimate (above); on the
  released levels it fails. The router's coupled estimate (`make xtalk`,
  `runs/dual.rst`) fails setup at SS on every level (derivative -31.8 ps,
  part's top -111.9 ps, release 1.3's top -78.5 ps) and hold on every
  level but release 1.3's engine (derivative -16.5 ps at FF on scan
  inputs and -5.2 ps on data inputs). The part's engine is negative in
  coupled hold (-6.6 and -7.2 ps) where release 1.3's is not; its layout
  is released and kept, and the part's top was not laid out again, since
  it is negative only where release 1.3's is too. The estimate is the
  router's, not a sign-off.
- **The released derivative's drop solvers differ** by 0.117% of the
  supply at the worst VDD standard cell (0.751% against 0.634%), over the
  comparison's 0.1% (`dual-flat-drop-solvers` in `signoff/pending`). On
  `pyr_top_dual_wr` they differ by 0.045% and the check passes.
- **The part's engine cells are 3.0% below release 1.3's, not 10%.** Five
  trials gave at best 10.85 mW against 11.19 mW (`runs/lp.rst`); the
  engine's cells are mostly its clock network.
- **Release 1.3's spare distance** stays missed (engine 26.37 um, top
  38.53 um, `signoff/pending`), since a metal-only change cannot move a
  spare. The grade, the part and the derivative meet it.
- **Mutant survivors.** The part's engine survivor 33 (the coarse tag's
  low bit held at 1) is caught by a bench of the bank memory
  (`make lp-survivor-33`, `lp-survivor-33-fails`), not at the engine's
  ports; its proof from reset ended undecided (`make
  lp-survivor-33-proof` fails, listed). The derivative's top survivors 5,
  16 and 26 are caught by benches of their units (`make dual-survivors`,
  `dual-survivors-fails`), not by the top bench; their modules are the
  part's, so the same benches catch the part's top survivors 8, 16 and
  27, and release 1.7's tops leave the same sites (8, 16, 27 on
  `pyr_top_si` and `pyr_top_1150_wr`, 5, 16, 26 on `pyr_top_dual_wr`).
  Their survivor 93 holds a clock gate's reset term at 0: on `pyr_top_si`
  an engine macro gate's, which `make lp-gate-reset` catches, and on
  `pyr_top_1150_wr` the engine's `u_expand` line gate's, as release 1.3's
  survivor 92 did, unanswered by any test. The top's six survivors of
  release 1.3's second draw stay unproved (`runs/mutant-proofs.rst`).
- **The write channel test's limits.** Its second frame holds AW and B
  shut for 200 cycles past the counts it waits for, a margin measured on
  its mutants, so a much slower engine could let a mutant through; the
  memory's check of W gaps inside a burst counts only bursts whose
  address it has taken; its burst counts follow WLAST; and the mutant
  that sends data before its address still completes its frame with
  correct records, so only the memory's order check catches it
  (`tests/write/README.rst`).
- **Arbitration in the derivative.** With one line writer a staging macro,
  no arbiter meets two requesters in consecutive cycles in the bench, so
  the one-cycle grant assertion is not exercised there; the arbiter's
  unit bench checks it against a reference.
- The locked bench fails on the derivative's RTL without its test patch
  in exactly four runs (`workload`, `latency` on the tile time over four
  engines, `apb_reset`, `registers` on `ID` and 0x2C); the patched bench
  has no lower bound on the tile time.
- Hold slack is thin: +3.4 ps flat at FF on the released derivative,
  +3.9 ps on the part, +4.8 ps on the grade, +4.7 ps on the grade's new
  top.
- The grade's top bench at 369 cycles of read latency, release 1.3's
  321 ns at 1.15 GHz, gives 3,032 cycles a tile, above the 3,000 cycles
  specified up to 340 cycles (`make grade-latency-369`,
  `doc/integration.rst`).
- `FILTER_COLUMNS` is built for 4 only; the 256x32 bank shape has design
  and bench checks only and was not laid out.
- The top bench stops at its first cycles in four-state simulation, on
  unknown AXI outputs before reset; it runs two-state, as the sign-off
  runs it.

RTL freeze is declared at commit `db59522`; one change came after it, with
its reason. Release 1.1 changed no RTL; release 1.2 changes the register
block by the patch `eco/rtl.patch` and release 1.3 its `ID` constant by
`eco/revision_rtl.patch` (`runs/rtl-freeze.rst`). The grade changes no
RTL; its test patch `eco/grade_tb.patch` lets one test find the two
clocks' meeting at any period. The part's patch `eco/lp_rtl.patch` gates
each macro's clock in its wrapper, with the power table of `runs/lp.rst`
as its reason. The derivative's patch `eco/dual_rtl.patch` changes the
top for two engines and the height rule, and its test patch
`eco/dual_tb.patch` sets the bench's engine count, `ID` and `ENGINES` and
adds the frames of `tests/dual/cases/`. Release 1.7's patches
`eco/write_rtl.patch`, `eco/dual_write_rtl.patch` and
`eco/grade_write_rtl.patch` mend the write master of the part, the
derivative and the grade, each after its release's patches, and the test
patches `eco/write_tb.patch` (part and grade) and
`eco/dual_write_tb.patch` add the test `write_waits_address`.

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

`.ci/run` installs what CI needs and calls `make ci`, whose sign-off
steps take eight jobs (`CI_JOBS`): 53 steps in 897 s on this machine
(`runs/verification.rst`), the new levels' lock, design and early
checks, one placement of the engine under the aim, the write channel
bench and the mended derivative's bench, coverage and mutants among
them. `make` with no target builds every final layout of
releases 1.3 to 1.7 (`make all`).

Release 1.7's levels: `make si-top` lays out both (the engine, its
hand-off views, then the top on them), `make si-handoff` writes and reads
back their views, `make si-xtalk-engine` and `si-xtalk-top` give the
router's coupled estimate, `make xtalk-check-pyr_engine_si` and
`xtalk-check-pyr_top_si` stop on any coupled slack below 0, `make
si-merged` times the block as one merged routed database, `make
noise-screen-pyr_engine_si` and `noise-screen-pyr_top_si` screen every
net for glitches, `make xtalk-calibrate` sets release 1.5's stage
figures beside its final ones, `make si-own-checks` runs all of these
with the part's own checks on the new levels, and `make si-power` and
`si-cells-power` split their power. `make dual-wr-top` and `make
grade-wr-top` lay out the derivative's and the grade's tops with the
write master's mend, `make dual-wr-own-checks` and `grade-wr-own-checks`
run their own checks, and `make write-bench`, `write-bench-fails`,
`write-bench-all` and `write-bench-grade` run the write channel test
(`flow/README.rst`). `make signoff` now also holds the derivative to its
digests (`make release-1.6-identity`), lays out and hands off release
1.7's levels and signs them off with the others.
`make signoff` checks the free disk space (`make disk-space`), rebuilds
releases 1.1 to 1.5 from a clean checkout (release 1.1's layouts, the
ECOs of release 1.2, the metal-only ECO of release 1.3, the grade and the
part), compares every final DEF and GDS with the digests in
`flow/release/release-1.3.toml`, `release-1.4.toml` and
`release-1.5.toml` and stops on a difference (`make
release-1.3-identity`, `release-1.4-identity`, `release-1.5-identity`),
checks that the grade's recorded pins are release 1.3's (`make
grade-pins`), lays out the derivative (`make dual-top`), signs off every
level of releases 1.3 to 1.6 side by side, each into its own folder
under `build/signoff` (`make signoff-levels`), and then runs the own
checks of each release (`make metal-own-checks`, `grade-own-checks`,
`lp-own-checks`, `dual-own-checks`), the power splits (`make lp-power`,
`dual-power`) and the derivative's hand-off (`make dual-handoff
dual-handoff-fails`). `make dual-signoff` lays out and signs off the
derivative alone, `make dual-bench` runs its bench, `make
dual-bench-locked` the part's bench on its RTL, and `make xtalk` the
crosstalk estimate of the final levels. `make lp-engine` and `make
lp-top` build the part's levels alone, `make lp-handoff` writes its
hand-off views into `build/handoff_lp` and reads each one back, `make
lp-paths` follows its macro gates' enable paths stage by stage, `make
hold-trace-lp` traces its hold buffers and `make tree-trace-lp` its top
clock tree. `make grade-engine`, `make grade-top` and `make grade-handoff`
do the same for the grade. `make signoff-release-1.2` and `make
signoff-release-1.1` sign off the earlier releases' levels. `make
metal-handoff`, `make eco-handoff` and `make handoff` write the hand-off
views of releases 1.3, 1.2 and 1.1 into `build/handoff`
(`doc/integration.rst`).
