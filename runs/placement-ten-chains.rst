Placement with ten engine chains
================================

The first placement stitched the engine's 9,351 flip-flops into 8 chains of
1,168 to 1,169, over the specification's limit of 1,000 a chain. The engine
now has 10 chains (``scan_in[9:0]``) and the top 48, and both levels were
placed again with ``make place-engine place-top`` at commit d365090.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Longest chain
     - Setup WNS, ps
     - Setup TNS, ps
     - Hold WNS, ps
   * - ``pyr_engine`` before
     - 8
     - 1,169
     - +62.2
     - 0
     - -3.0
   * - ``pyr_engine`` after
     - 10
     - 936
     - +39.1
     - 0
     - -3.3
   * - ``pyr_top`` after
     - 8 own, 40 through the engines
     - 731
     - +39.5
     - 0
     - +27.4

Figures are at the slow corner with ideal clocks and placement parasitics,
5% OCV and 28 ps of setup uncertainty. The engine's worst path is still the
decimate filter's vertical sum (``u_decimate.v1_inner[1][0]`` to
``u_decimate.v2_inner[1][20]``, 23 levels); placement is not repeatable
across netlist changes, so the 23 ps loss is placement noise on the same
path rather than a new one. The top's worst paths moved with its RTL
changes to the 18-bit ``TILES_DONE`` counter and the record-base adder of
the sequencer (18 to 19 levels). Clock tree, hold repair and routing are
not yet run, so neither hold figure is final.
