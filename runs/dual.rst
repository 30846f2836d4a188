The two-engine derivative
=========================

Release 1.6 adds ``pyr_top_dual``, the top's units and six shared macros
with two engines, each the part's ``pyr_engine_lp`` read through the
part's hand-off views. Its RTL is the part's with ``eco/dual_rtl.patch``.
``make dual-top`` (``flow/dual.mk``) runs release 1.3's make rules on the
derivative's folder and settings (``flow/pyr_top_dual/``) and builds no
engine stage, so no setting of the derivative reaches the released
engine. Figures are from run ``dual`` of ``runs/table.rst``: the flow's
own reports at the slow (SS) and fast (FF) corners, the project's own
checks (``make dual-own-checks``), the power split of ``make
dual-power`` and the sign-off of the top (``runs/signoff.csv``,
``runs/signoff-excerpts/pyr_top_dual.txt``), whose engine is the part's
signed-off engine. The crosstalk estimate of the released levels was made
first, before any shared file changed.

Crosstalk estimate
------------------

Nothing on this machine times crosstalk: the sign-off times plain
extracted parasitics. The router's timing can add what switching
neighbours do to each edge, from couplings that its extraction lists by
net pair. ``make xtalk`` extracts each final database once and times it
three ways at SS and FF in both modes: without the router's aim (plain),
with ``-coupling 1`` and with ``-coupling 2``, the fitted terms off in the
last two (``tools/hooks/coupling_*.tcl``). Coupling off matched plain
timing exactly in every row, so the difference between off and on is the
coupling terms alone. Plain timing came within 0.1 to 20.1 ps of the
sign-off's setup in func and within 3.8 ps of its hold. This is the
router's estimate and not a sign-off, and it was not compared with any
other crosstalk analysis.

Worst slack in ps in mode func (shift gives the same hold and no setup
near 0):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS, off / on
     - Setup FF, on
     - Hold SS, off / on
     - Hold FF, off / on
     - Sign-off, setup / hold
   * - ``pyr_engine_eco`` (1.3)
     - +62.1 / -32.8
     - +148.4
     - +24.2 / +10.9
     - +8.4 / +3.7
     - +66.3 / +7.2
   * - ``pyr_top_metal`` (1.3)
     - +58.8 / -78.5
     - +215.3
     - +18.5 / -0.2
     - +4.5 / -5.7
     - +59.8 / +5.2
   * - ``pyr_engine_1150``
     - +51.9 / -66.3
     - +119.3
     - +22.7 / -17.0
     - +6.5 / -2.6
     - +57.1 / +6.8
   * - ``pyr_top_1150``
     - +21.2 / -137.4
     - +157.8
     - +19.1 / -8.4
     - +4.6 / -10.0
     - +22.5 / +6.7
   * - ``pyr_engine_lp``
     - +50.5 / -21.5
     - +155.0
     - +27.8 / -6.6
     - +7.4 / -7.2
     - +55.6 / +6.9
   * - ``pyr_top_lp``
     - +43.0 / -111.9
     - +212.2
     - +17.9 / -3.7
     - +4.9 / -6.6
     - +46.0 / +5.7
   * - ``pyr_top_dual``, run ``dual``
     - +84.1 / -31.8
     - +245.8
     - +24.3 / -10.3
     - +4.3 / -16.5
     - +91.1 / +4.2

With coupling on, 2,654 endpoints of the six released levels went from
met to failed and none the other way, all of setup at SS in func or of
hold. In shift the tops' coupled hold reads -10.3 and -9.5 ps on release
1.3, -5.3 and -8.5 ps on the part and -11.6 and -17.3 ps on the
derivative, at SS and FF.

The part's top was routed with the router's noise cures off. The nets
that lost a cure were found from release 1.3's top: the 4,096
route-stage ``load_slew`` buffers that are not in release 1.1's clocked
database split 2,498 nets, and 2,039 of these were found in the part by
their named loads or driver (459 hold only renamed logic). With coupling
on, 83 of the part's 2,038 nets fail setup at SS and 4 fail hold at FF
(``_08788_`` -5.9, ``_08822_`` -3.0, ``_08750_`` -2.7, ``_08868_``
-0.8 ps). The worst is ``_05081_`` from ``read_rst_n``, -111.9 ps coupled
against +140.1 ps off. ``make xtalk-table`` lists them all
(``build/xtalk/cured_nets.tsv``).

The part's top is negative with coupling only where release 1.3's top is
too, in setup at SS and hold at both corners, though by more in func
setup (-111.9 against -78.5 ps) and SS hold (-3.7 against -0.2 ps). The
only level where the part is negative and release 1.3 is not is the
engine's coupled hold (-6.6 and -7.2 ps against +10.9 and +3.7 ps). That
is the engine's own layout, which the derivative must keep unchanged, and
a new layout of the part's top would not touch it, so the part's top was
not laid out again and there is no level ``pyr_top_lp_si``. The engine's
coupled hold stays listed. The derivative's top keeps the cures on, the
setting of release 1.3's top, which read 33 ps better in coupled setup at
SS than the part's top without them. Its coupled setup at SS is -31.8 ps,
the best of the tops, while its coupled hold at FF reads -16.5 ps on scan
inputs (``u_register_reset.asserted[22]/SI``) and -5.2 ps on data inputs
(``u_axi_read.u_data_slice.u_main.stored[49]/D``).

Floorplan
---------

The derivative is release 1.3's west half. The engine column keeps the
part's south band and channel, and the strip keeps release 1.3's width, so
the die is 221.508 x 218.16 um (48,324 um2, 1.015:1):

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Die height
     - 218.16 um
     - the part's
   * - Die width
     - 221.508 um
     - core margins 2 x 0.54 um, engine 127.548 um, strip 92.88 um, on the 0.054 um site
   * - Engines
     - ``u_engine0`` R0 at (0.54, 2.16), ``u_engine1`` MX above it
     - channel 9.72 um (at most 12)
   * - Staging macros
     - 67.50 um wide from x 140.73 um, y 79.92 um
     - 12.64 um of logic between them and the engines
   * - Prefetch macros
     - 74.88 um wide from x 137.05 um, y 129.60 um
     - 8.97 um of logic between them and the engines
   * - Bumps
     - VDD 5 x 5, VSS 4 x 5 on release 1.3's 50 um pitch
     - 165 and 150 feed points (``flow/pyr_top_dual/bumps.toml``)

``flow/common/floorplan.py`` takes ``columns = 1`` in the engine settings,
which gives the strip the die's east side; the four-engine floorplans are
unchanged (the part's DEFs and GDS were rebuilt to their recorded digests
after the change). The starting utilization is 13.6% of the free core,
against the part's 14.8%, for 11,581 cells of top logic.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Final setup SS / hold FF
     - Result
   * - 1
     - the part's top settings on the new floorplan, noise cures off
     - +57.3 / +0.1 ps
     - sign-off's crossings check failed: chain 47 ended on ``u_apb_bridge.u_core_state_sync.stage1``
   * - 2
     - noise cures on (3,863 buffers in 3,498 nets)
     - +50.0 / +6.3 ps
     - not signed off; the chain end was still open
   * - 3, run ``dual``
     - synchronizer first stages named in the scan settings, which no chain may end on
     - +84.1 / +5.2 ps
     - ``SIGNOFF OPEN`` on the engine-node drop's ``tool:`` row alone, 28 passed

The first sign-off found the APB chain ending on the first stage of the
core state's synchronizer. The stitcher rotates a chain whose last flop is
fed by a flop of another clock, but that stage is fed through the reset
mux, so it saw no flop there. The derivative's settings now name the
synchronizer first stages (``scan.first_stages``), and chain 47 ends on
``u_apb_bridge.u_acknowledge_sync.stage2``. The levels that name none
stitch as before.

The worst setup paths of run ``dual`` at SS after fill are the staging's
line assembler (``line_full[1]`` to ``pending_chunks[2]``, +42.1 ps, 14
levels) and the AXI read data slice's skid select (+78.9 ps, 11 levels),
then the core reset to ``m_axi_bready`` (+82.0 ps). The global router
left overflow on 9 gcell edges, with no edge short of tracks, at the
staging macros' west pins (x 140.2 um), and the detailed router ended
with no violation.

Clock tree and hold
-------------------

The top's tree keeps the part's settings, the macro gates hung three
levels above their leaves. Through the hierarchy (``make flat-clock``)
the latest sink is ``u_axi_read.u_address_slice.u_skid.stored[2]`` at
473.0 ps and the earliest staging macro's clock pin at 411.8 ps among the
top's sinks, with a skew of 61.2 ps over all 22,628 registers and 30 SRAM
clock pins (the part: 529.9 and 68.9 ps). The route stage added 862 hold
buffers at the top, and flat hold at FF is +3.4 ps against the top's own
+4.2 ps in the sign-off and +5.2 ps in the flow's final report.

Drop
----

The flat drop run (``make flat-drop``) merges both engines into the top
and gives every cell its own power at the sign-off's 146.93 mW, fed at the
165 VDD and 150 VSS feed points of the derivative's bumps. It reads
0.751% on VDD, at the clock buffer ``clkbuf_5_0_0_clk`` beside the
staging macros' west pins, and 0.879% on VSS, at a clock leaf buffer in
the north-east corner, both at the top's own cells (limits 2% and 1.5%);
the part read 0.901% and 0.862%. OpenROAD's solver reads 0.634% and
0.854% at the same cells. On VDD the two differ by 0.117% of the supply,
over the comparison's 0.1%, since their M1 and M2 rail networks differ
(166,453 M1 resistors of 21.3 ohm in the project's solve against 234,493
of 15.1 ohm), and ``dual-flat-drop-solvers`` is listed open. The sum of
the engine's own drop and the top's own cells (``make ir-sum``) is
within 2%. The sign-off's solve, with one node an engine, reads 2.3164%
on VDD and 2.2077% on VSS at the engines (``pyr_top_dual:ir``).

Power
-----

The sign-off's power on its workload at the typical corner, with each
engine at its own run's 52.89 mW and each shared macro's estimate added
to its Liberty power, split by ``flow/common/power_split.py`` (``make
dual-power``), in mW:

.. list-table::
   :header-rows: 1

   * - Kind
     - Derivative, count
     - Derivative, mW
     - Part's top, mW
   * - Engines
     - 2
     - 105.785
     - 211.57
   * - Shared macros, Liberty power
     - 6
     - 4.778
     - 7.45
   * - Shared macros, estimates
     - 6
     - 30.000
     - 30.00
   * - Clock-tree buffers and inverters
     - 258
     - 1.272
     - 1.68
   * - Clock gates
     - 30
     - 0.038
     - 0.06
   * - Registers behind a gate
     - 2,527
     - 0.697
     - 1.13
   * - Registers on an ungated leaf
     - 1,428
     - 1.793
     - 2.09
   * - Hold buffers
     - 2,745
     - 0.410
     - 0.57
   * - Other buffers, the noise cures among them
     - 6,848
     - 1.636
     - 1.62
   * - Logic
     - 7,550
     - 0.519
     - 1.39
   * - Cells alone
     -
     - 6.366
     - 8.535
   * - Level
     -
     - 146.93
     - 257.56

The goal is at most 160 mW. The top's cells and the shared macros' own
Liberty power draw 11.1 mW against the 24 mW that the budget leaves them.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Part's top, run ``lp``
     - Derivative, run ``dual``
   * - Engines, shared macros
     - 4, 6
     - 2, 6
   * - Die
     - 349.056 x 218.16 um, 76,150 um2
     - 221.508 x 218.16 um, 48,324 um2
   * - Top logic cells after synthesis
     - 14,732
     - 11,573
   * - Setup at SS, top / flat
     - +46.0 / +50.5 ps
     - +91.1 / +50.5 ps
   * - Hold at FF, top / flat
     - +5.7 / +3.9 ps
     - +4.2 / +3.4 ps
   * - Flat insertion, skew
     - 529.9, 68.9 ps
     - 473.0, 61.2 ps
   * - Flat drop VDD / VSS
     - 0.901 / 0.862%
     - 0.751 / 0.879%
   * - Power, block
     - 257.56 mW
     - 146.93 mW
   * - Tile time, workload
     - 2,051 cycles
     - 1,929 cycles
   * - Noise cures
     - off
     - on
   * - Coupled setup at SS / hold at FF (router's estimate)
     - -111.9 / -6.6 ps
     - -31.8 / -16.5 ps

Not run or open
---------------

- The crosstalk figures are the router's estimate; no sign-off times
  crosstalk, and the engine's coupled hold (-6.6 and -7.2 ps) and the
  derivative's (-16.5 ps on scan inputs at FF) are listed.
- The sign-off's drop solve at the engine nodes reads 2.3164% on VDD and
  2.2077% on VSS (``pyr_top_dual:ir``, a ``tool:`` row), as on every
  earlier top.
- With one line writer a staging macro, no arbiter of the derivative
  meets two requesters in consecutive cycles in the bench, so the
  one-cycle grant assertion is not exercised there; a copy with
  fixed-priority arbiters passed the part's whole bench on the
  derivative's RTL.
- The patched bench has no lower bound on the tile time, so it would not
  see the engines rotate wrongly; each engine took 1,916 to 1,929 cycles
  a tile against its own 1,861, held back by the line assembler's
  back-pressure.
