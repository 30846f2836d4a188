Write master mend
=================

The AXI write master of every released top entered a burst into the
queue that drives its staging reads only on the registered AW handshake.
No line of a burst was read from the staging macro before AWREADY, so
WVALID waited for AWREADY, which the AMBA AXI protocol specification,
section A3.3.1, forbids. On a slave that takes an address only once it
has seen the burst's data, the frame hung: one AW shown, no W beat, no B,
and ``DONE`` never set.

Release 1.7 mends it with an RTL patch after the existing ones: a burst
enters the queue in the first cycle that shows its AWVALID, registered
beside the pins, and AWVALID holds until taken, so a burst is new when no
earlier cycle showed it untaken (``eco/write_rtl.patch`` for the part,
``eco/dual_write_rtl.patch`` for the derivative, whose copy of the
master is narrower, and ``eco/grade_write_rtl.patch`` for the grade,
whose ``pyr_top.sv`` is release 1.3's). The part's patch also corrects
the comment on the top's own chains, 40 to 47. The engines do not
change. Run ``write`` of ``runs/table.rst`` lays out the three tops with
the mend: ``pyr_top_si`` on run ``si`` 3's engine, ``pyr_top_dual_wr``
on the part's engine and ``pyr_top_1150_wr`` on the grade's engine. The
released tops are not laid out again and keep the fault.

Test
----

Test ``write_waits_address`` (``eco/write_tb.patch``,
``eco/dual_write_tb.patch``, ``tests/write/README.rst``) runs a 32x32
frame on a memory whose AWREADY waits for the burst's first WVALID, then
a 64x64 frame with AW shut until a burst's data has gone and B shut until
4 bursts are open. Run ``test=full`` runs it after its own frames, since
the sign-off's bench takes twelve runs and the list has twelve.

.. list-table::
   :header-rows: 1

   * - Sources
     - Result of ``write_waits_address``
   * - part and derivative as released (``make write-bench-fails``)
     - ``BENCH FAIL: frame f32x32 not complete after 10000 cycles (write addresses shown 1, the first at 0000100000 with AWLEN 15, taken 0, W bursts begun 0, W beats 0, records 0 of 1)``
   * - part and derivative with the mend (``make write-bench``)
     - ``BENCH PASS``; 22 and 88 write bursts, each address taken after its first WVALID, 4 bursts at most between AWVALID and response
   * - grade with the mend at 869.6 ps (``make write-bench-grade``)
     - ``BENCH PASS``, and run ``test=full`` at both periods
   * - mutants of the mended master (``make write-bench-fails``)
     - data before its address: ``memory: WVALID of write burst 2 of the frame before its AWVALID``; a fifth burst: ``memory: 5 write bursts between AWVALID and their response``; three bursts at most: ``frame f64x64: 3 write bursts open after 5000 cycles, 4 awaited``

``make write-bench-all`` passes all twelve runs of the list on both
mended copies. The first form of the test was a thirteenth run, and its
second frame relied on random back pressure to reach 4 open bursts. The
first whole sign-offs of the three tops failed their design check on 13
runs (at most 12), and the grade's bench and gate-level runs failed on
the test itself: at 869.6 ps only 3 bursts were open, so its bound went
untried. The test then moved into run ``test=full`` and shut AW and B as
above, so that the count does not depend on the seed, the period or the
start state.

Layouts
-------

``pyr_top_si``. The top was laid out again on the engine of run ``si``
3, which a fresh build repeats bit for bit (DEF ``345724b0``). The
noise cure table of run ``si`` 3 named instances of the old synthesis,
so it was started empty (the old table is kept as
``flow/pyr_top_si/noise_cures_si3.tsv``; it runs at commit ``a151dea``).
The first layout's screen put 27 nets over their receivers' immunity
and proposed 22 stronger drivers and 5 cure buffers, 3 of them one before
each of two receiver cells that lie apart. The ECO on the routes could
lay only one buffer before all receivers, so it stopped on the first of
those; it now lays a buffer before each receiver cell where the screen
asks for it. With the 27 cures the screen passes, 0 of 26,291 nets over.
A repair on the routes put a ``CKINVDCx20`` on the data net behind chain
41's last flop, where the floorplan check's chain trace stopped, although
the chain shifts in ``scan-shift-final``; the trace now passes the kit's
clock inverters as it passes buffers.

``pyr_top_dual_wr``. The first layout, with the derivative's settings,
read 119.5 ps of flat skew (at most 100). The latest sinks were the 130
flops behind the clock gate of the read-data slice's skid stage, at
495.6 ps, whose gate hung one tree level deeper than the main stage's
(378.7 ps at its leaf against 320.9 ps; 302.4 and 302.7 ps on release
1.6's layout), and the earliest a staging macro's clock pin at 376.1 ps.
The tree builder had reported that the 25 ps skew limit left it no room
("a limit of about 70 ps leaves room"). At 50 and at 70 ps the layouts
came out the same (DEF ``cfa4a045``), with 76.5 ps of flat skew, and the
top keeps 70 ps (``flow/pyr_top_dual_wr/stages.toml``).

``pyr_top_1150_wr``. The first layout, with the grade's settings, met
the sign-off's timing, but its own checks missed flat hold at SS by
0.1 ps (``m_axi_bvalid`` into ``u_axi_write.response_taken``, whose clock
arrived at 523.1 ps) and the drop of the top's own cells on VSS by 0.001%
(1.501% at ``clkbuf_leaf_4_clk``), with 98.2 ps of flat skew. Its tree
builder had asked for about 72 ps of room too. At 70 ps
(``flow/pyr_top_1150_wr/stages.toml``) flat skew fell to 59.4 ps, flat
hold rose to +19.1 ps at SS and +4.7 ps at FF, and the drop of the top's
own cells to 1.062% and 1.232%.

The released levels that the new tops' checks compare with were signed
off again in the same build, without recording: ``pyr_engine_si``,
``pyr_engine_lp`` and ``pyr_engine_1150`` ``SIGNOFF PASS`` (29 passed
each), ``pyr_engine_eco`` ``SIGNOFF PASS`` (30), ``pyr_top_lp`` and
``pyr_top_metal`` ``SIGNOFF OPEN`` on their ``tool:`` rows alone (29 and
31 passed), each within 2% of its recorded figures.

Each final netlist is EQUIVALENT to its mended RTL (``make
eqcheck-si-top``, ``dual-wr-on-eqcheck-dual-top``,
``grade-wr-on-eqcheck-grade-top``). A fresh build laid out every earlier
release to its recorded digests with this flow (``make
release-1.3-identity``, ``release-1.4-identity``, ``release-1.5-identity``,
``release-1.6-identity``: 10, 4, 4 and 2 of 2 layouts; ``make grade-pins``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pyr_top_si``, run ``si`` 3
     - ``pyr_top_si``, run ``write``
     - ``pyr_top_dual``, run ``dual``
     - ``pyr_top_dual_wr``, run ``write``
     - ``pyr_top_1150``, run ``grade``
     - ``pyr_top_1150_wr``, run ``write``
   * - Sign-off
     - OPEN on ir, 28 passed
     - OPEN on ir, 28 passed
     - OPEN on ir, 28 passed
     - OPEN on ir, 28 passed
     - OPEN on ir, 28 passed
     - OPEN on ir, 28 passed
   * - Setup at SS, top; flat
     - +46.7; +70.0 ps
     - +79.9; +77.4 ps
     - +91.1; +50.5 ps
     - +61.9; +50.5 ps
     - +22.5; +13.5 ps
     - +32.1; +23.1 ps
   * - Hold, top; flat at FF
     - +11.2; +8.8 ps
     - +9.4; +8.8 ps
     - +4.2; +3.4 ps
     - +6.8; +6.2 ps
     - +6.7; +4.8 ps
     - +6.6; +4.7 ps
   * - Power
     - 258.57 mW
     - 258.80 mW
     - 146.93 mW
     - 146.88 mW
     - 427.57 mW
     - 427.37 mW
   * - Flat insertion; skew
     - 513.5; 61.7 ps
     - 522.0; 69.1 ps
     - 473.0; 61.2 ps
     - 503.1; 76.5 ps
     - 534.1; 80.4 ps
     - 534.2; 59.4 ps
   * - Flat drop, VDD; VSS
     - 0.900%; 0.861%
     - 0.900%; 0.861%
     - 0.751%; 0.879%
     - 0.863%; 1.039%
     - 1.637%; 1.568%
     - 1.637%; 1.568%
   * - Coupled setup at SS, top; merged
     - +6.0; +1.4 ps
     - +36.0; +8.0 ps
     -
     -
     -
     -
   * - Coupled hold at SS / FF over both modes, top; merged
     - +27.7 / +8.2; +19.6 / +7.9 ps
     - +21.8 / +5.4; +19.6 / +5.4 ps
     -
     -
     -
     -
   * - Noise screen of the top
     - 0 nets over, 14 cures
     - 0 nets over, 27 cures
     -
     -
     -
     -
   * - Cells alone of the top
     - 8.712 mW
     - 8.934 mW
     - 6.37 mW
     - 6.307 mW
     -
     -
   * - Spare distance of the top
     - 20.36 um
     - 20.28 um
     - 20.08 um
     - 20.19 um
     - 20.30 um
     - 20.45 um
   * - Own checks
     - 44 passed, 1 open
     - 44 passed, 1 open
     - 28 passed, 1 open
     - 29 passed
     - 29 passed
     - 29 passed

The top of run ``write`` draws 8.934 mW in its cells alone, over the
part's aim of 8.84 mW (10% below release 1.3's 9.825 mW), where run
``si`` 3's met it with 8.712 mW: the 27 cures and hold buffers (1.099
against 0.847 mW) add to it. The figure comes from the power split of the
top's sign-off; ``make si-cells-power``, on release 1.3's sign-offs run
again in this build, reads::

   power-split: si-engine: cells alone 11.059 mW against 11.191 mW, -1.2% (limit -10%) FAIL
   power-split: si-top: cells alone 8.934 mW against 9.825 mW, -9.1% (limit -10%) FAIL

and ``make dual-wr-power`` gives the derivative's new top 6.307 mW, 26.1%
below the part's top. Its coupled setup, +36.0 ps at
the top and +8.0 ps merged, is wider than run ``si`` 3's; its coupled
hold at FF in mode ``shift`` is 5.4 ps at the top and merged, from the
scan inputs. The engine's noise screen still leaves 20 nets over, as on
run ``si`` 3, since the engine is that run's.

Not run
-------

No ``make signoff`` ran from a fresh clone with these tops, so release
1.7 is not released. The hand-offs of the new tops were written and read
back (``make si-handoff si-handoff-fails``, ``dual-wr-handoff``,
``grade-wr-handoff``: 36 files each with the engine's, every read-back
failing on its broken copies). The sign-off's own simulator ran the
revised test only inside the whole sign-offs above, in their benches and
gate-level runs.
