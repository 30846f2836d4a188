Run table
=========

One row for each run that reached a stage. Timing is in ps at the slow (SS)
and fast (FF) corners with propagated clocks: on placement estimates up to
the clock tree, on global routes at global route, and on extracted
parasitics after fill. Placed rows have ideal clocks. Overflow is the global
router's last count of tracks over capacity; DRC is the detailed router's
count of violations at its end. Area is the die's. Run 1 is the engine at
101 um and the top with its own trunk, run 2 the taller engine, and run 3
the engine with buffered inputs and denser M5 straps, with the top laid out
again on its views; run 4 is the top with buffered outputs and the dense M8
and M9 grid, and run 5 the top whose port buffers are held from placement
on. The record of the runs, "First routing of both levels",
gives the cause of each change. Run ``top-sixth`` is the top on the
172.5 um strip with the scan_en tree built to a fanout of 16; its record is
"Sixth top layout". Run ``closure`` is both levels on the RTL with the
bank select defined for every index and the scan-enable tree held from
placement on; its record is "Closure of both levels". From this run on, the
overflow after repair counts the gcell edges over the adjusted capacity
that still have free tracks. Run ``area-recovery`` is release 1.1: the
engine in two macro rows with fenced bank channels and the top on the
smaller die; its record is "Area recovery". Its attempt 1 had no fences
and stopped at global route, attempt 2 fenced the banks before the scan
swap, so that their flops stayed out, and its top kept M6 at 5.4 um. Run
``eco`` is release 1.2: release 1.1's final layouts with the spare cells
and, at the top, the error interrupt, each routed with every other net
held and read back from its spliced DEF; its record is "Error interrupt
and spare cells by ECO". Its overflow is blank, since only the ECO's nets
were routed, and its DRC is the router's count on the spliced layout. Run
``metal`` is release 1.3: release 1.2's final top with the ``ID`` fix on
two spare gates, its 7 touched nets routed with every other net held; its
record is "Revision in ID by a metal-only ECO", and its overflow and DRC
are read as for run ``eco``. Runs ``grade-trial`` and ``grade`` are
release 1.4, the 1.15 GHz grade, timed at 869.6 ps: the trial engine
placed before the full run, and both levels laid out afresh with their
spare cells placed in the floorplan; their record is "The 1.15 GHz speed
grade", which also gives the trial tops that were not kept. Run ``lp`` is
release 1.5, the low-power part at 943.4 ps: both levels laid out afresh
with the macro clock gates, the spare cells placed in the floorplan and
the router's noise cures off; its record is "The low-power 1.06 GHz part",
which also gives the trials that were not kept. Runs ``dual-trial`` and
``dual`` are release 1.6's two-engine derivative at 943.4 ps, its top
alone on the part's engine: trial 1 with the part's top settings, trial 2
with the router's noise cures on, and run ``dual`` with the scan chains
kept off the synchronizers' first stages as well; their record is "The
two-engine derivative". Run ``si`` 3 is release 1.7, the part laid out
again with the router's aim and its coupling terms on, at 943.4 ps; its
rows before the final one are the router's coupled figures under the aim,
and its final rows are plain. Its record is "Crosstalk closure of the
part", which also gives attempts 1, 2 and 4. Run ``write`` is release
1.7's three tops with the write master's mend: the part's top on the
engine of run ``si`` 3, whose rows before the final one are again the
router's coupled figures under the aim, the derivative's top on the part's
engine and the grade's on its engine, with the tree's skew limit at 70 ps;
each row is its stage's own report, and the record is "Write master mend".
The sign-off figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - Setup WNS slow
     - Setup TNS
     - Hold WNS slow
     - Setup WNS fast
     - Hold WNS fast
     - Overflow
     - DRC
     - Die, um
   * - ``route-first`` 1
     - ``pyr_engine``
     - clock tree
     - +49.8
     - 0
     - +29.0
     - +190.4
     - +6.0
     -
     -
     - 124.47 x 100.98
   * - ``route-first`` 1
     - ``pyr_engine``
     - global route, stopped
     -
     -
     -
     -
     -
     - 12,019
     -
     - 124.47 x 100.98
   * - ``route-first`` 2
     - ``pyr_engine``
     - placement
     - +58.0
     - 0
     - -3.9
     -
     -
     -
     -
     - 110.43 x 113.67
   * - ``route-first`` 2
     - ``pyr_engine``
     - clock tree
     - +36.7
     - 0
     - +25.3
     - +189.1
     - +6.9
     -
     -
     - 110.43 x 113.67
   * - ``route-first`` 2
     - ``pyr_engine``
     - global route, repaired
     - +40.2
     - 0
     - +21.7
     - +194.9
     - +8.8
     - 83
     -
     - 110.43 x 113.67
   * - ``route-first`` 2
     - ``pyr_engine``
     - final
     - +59.5
     - 0
     - +19.6
     - +224.0
     - +5.8
     - 83
     - 0
     - 110.43 x 113.67
   * - ``route-first`` 3
     - ``pyr_engine``
     - clock tree
     - +38.6
     - 0
     - +14.6
     - +186.7
     - +6.7
     -
     -
     - 110.43 x 113.67
   * - ``route-first`` 3
     - ``pyr_engine``
     - global route
     - -14.9
     -
     - +5.8
     - +179.9
     - +2.4
     - 9
     -
     - 110.43 x 113.67
   * - ``route-first`` 3
     - ``pyr_engine``
     - global route, repaired
     - +34.7
     - 0
     - +24.0
     - +193.2
     - +9.2
     - 9
     -
     - 110.43 x 113.67
   * - ``route-first`` 3
     - ``pyr_engine``
     - final
     - +55.3
     - 0
     - +22.9
     - +214.3
     - +7.2
     - 9
     - 0
     - 110.43 x 113.67
   * - ``route-first`` 1
     - ``pyr_top``
     - clock tree, stopped
     - +5.0
     -
     - -215.8
     - +257.2
     - -132.2
     -
     -
     - 315.95 x 246.51
   * - ``route-first`` 2
     - ``pyr_top``
     - final
     - +78.1
     - 0
     - +11.1
     - +282.0
     - +2.7
     - 5
     - 0
     - 315.95 x 246.51
   * - ``route-first`` 3
     - ``pyr_top``
     - placement
     - +49.8
     - 0
     - +50.5
     -
     -
     -
     -
     - 315.95 x 246.51
   * - ``route-first`` 3
     - ``pyr_top``
     - clock tree
     - +5.9
     - 0
     - +32.4
     - +262.3
     - +7.7
     -
     -
     - 315.95 x 246.51
   * - ``route-first`` 3
     - ``pyr_top``
     - global route
     - -21.2
     - -121.0
     - +23.9
     - +259.6
     - +4.4
     - 7
     -
     - 315.95 x 246.51
   * - ``route-first`` 3
     - ``pyr_top``
     - global route, repaired
     - +57.5
     - 0
     - +33.3
     - +264.8
     - +9.6
     - 7
     -
     - 315.95 x 246.51
   * - ``route-first`` 3
     - ``pyr_top``
     - final
     - +64.6
     - 0
     - +22.8
     - +275.3
     - +6.7
     - 7
     - 0
     - 315.95 x 246.51
   * - ``route-first`` 4
     - ``pyr_top``
     - placement
     - +55.7
     - 0
     - +50.7
     -
     -
     -
     -
     - 315.95 x 246.51
   * - ``route-first`` 4
     - ``pyr_top``
     - clock tree
     - +31.8
     - 0
     - +30.9
     - +260.7
     - +7.0
     -
     -
     - 315.95 x 246.51
   * - ``route-first`` 4
     - ``pyr_top``
     - global route
     - +32.7
     - 0
     - +19.0
     - +257.8
     - -4.8
     - 2
     -
     - 315.95 x 246.51
   * - ``route-first`` 4
     - ``pyr_top``
     - global route, repaired
     - +68.6
     - 0
     - +33.9
     - +275.4
     - +10.5
     - 2
     -
     - 315.95 x 246.51
   * - ``route-first`` 4
     - ``pyr_top``
     - final
     - +72.7
     - 0
     - +27.8
     - +285.8
     - +9.3
     - 2
     - 0
     - 315.95 x 246.51
   * - ``route-first`` 5
     - ``pyr_top``
     - placement
     - +63.6
     - 0
     - +40.5
     -
     -
     -
     -
     - 315.95 x 246.51
   * - ``route-first`` 5
     - ``pyr_top``
     - clock tree
     - +10.7
     - 0
     - +21.2
     - +252.7
     - +7.1
     -
     -
     - 315.95 x 246.51
   * - ``route-first`` 5
     - ``pyr_top``
     - global route
     - -19.8
     -
     - +11.6
     - +258.8
     - -7.5
     - 8
     -
     - 315.95 x 246.51
   * - ``route-first`` 5
     - ``pyr_top``
     - global route, repaired
     - +48.7
     - 0
     - +20.0
     - +267.8
     - +6.8
     - 8
     -
     - 315.95 x 246.51
   * - ``route-first`` 5
     - ``pyr_top``
     - final
     - +55.4
     - 0
     - +14.1
     - +277.6
     - +4.7
     - 8
     - 0
     - 315.95 x 246.51
   * - ``top-sixth``
     - ``pyr_top``
     - placement
     - +77.7
     - 0
     - +39.7
     -
     -
     -
     -
     - 394.47 x 246.51
   * - ``top-sixth``
     - ``pyr_top``
     - clock tree
     - +34.0
     - 0
     - +26.0
     - +246.5
     - +7.2
     -
     -
     - 394.47 x 246.51
   * - ``top-sixth``
     - ``pyr_top``
     - global route
     - +23.1
     - 0
     - +23.3
     - +258.9
     - -1.7
     - 4
     -
     - 394.47 x 246.51
   * - ``top-sixth``
     - ``pyr_top``
     - global route, repaired
     - +59.1
     - 0
     - +31.9
     - +265.3
     - +11.5
     - 4
     -
     - 394.47 x 246.51
   * - ``top-sixth``
     - ``pyr_top``
     - final
     - +80.5
     - 0
     - +31.4
     - +275.6
     - +10.2
     - 4
     - 0
     - 394.47 x 246.51
   * - ``closure``
     - ``pyr_engine``
     - placement
     - +50.5
     - 0
     - +21.8
     -
     -
     -
     -
     - 110.43 x 113.67
   * - ``closure``
     - ``pyr_engine``
     - clock tree
     - +50.0
     - 0
     - +17.6
     - +192.9
     - +6.8
     -
     -
     - 110.43 x 113.67
   * - ``closure``
     - ``pyr_engine``
     - global route
     - +1.3
     - 0
     - +21.3
     - +167.7
     - +4.9
     - 8
     -
     - 110.43 x 113.67
   * - ``closure``
     - ``pyr_engine``
     - global route, repaired
     - +36.1
     - 0
     - +28.7
     - +187.5
     - +8.3
     - 15
     -
     - 110.43 x 113.67
   * - ``closure``
     - ``pyr_engine``
     - final
     - +73.3
     - 0
     - +26.7
     - +210.5
     - +7.2
     - 15
     - 0
     - 110.43 x 113.67
   * - ``closure``
     - ``pyr_top``
     - placement
     - +72.0
     - 0
     - +39.4
     -
     -
     -
     -
     - 394.47 x 246.51
   * - ``closure``
     - ``pyr_top``
     - clock tree
     - +18.6
     - 0
     - +30.9
     - +253.1
     - +7.2
     -
     -
     - 394.47 x 246.51
   * - ``closure``
     - ``pyr_top``
     - global route
     - +3.1
     - 0
     - +24.3
     - +250.0
     - +0.1
     - 4
     -
     - 394.47 x 246.51
   * - ``closure``
     - ``pyr_top``
     - global route, repaired
     - +46.9
     - 0
     - +35.8
     - +258.7
     - +9.4
     - 8
     -
     - 394.47 x 246.51
   * - ``closure``
     - ``pyr_top``
     - final
     - +61.0
     - 0
     - +36.5
     - +267.1
     - +10.0
     - 8
     - 0
     - 394.47 x 246.51
   * - ``area-recovery`` 1
     - ``pyr_engine``
     - placement
     - +54.7
     - 0
     - +16.8
     -
     -
     -
     -
     - 127.548 x 98.28
   * - ``area-recovery`` 1
     - ``pyr_engine``
     - clock tree
     - +35.6
     - 0
     - +28.6
     -
     -
     -
     -
     - 127.548 x 98.28
   * - ``area-recovery`` 1
     - ``pyr_engine``
     - global route, stopped
     -
     -
     -
     -
     -
     - 83
     -
     - 127.548 x 98.28
   * - ``area-recovery`` 2
     - ``pyr_engine``
     - placement
     - -42.4
     - -42.4
     - +18.4
     -
     -
     -
     -
     - 127.548 x 98.28
   * - ``area-recovery`` 2
     - ``pyr_engine``
     - final
     - +51.6
     - 0
     - +17.5
     - +201.1
     - +3.3
     -
     - 0
     - 127.548 x 98.28
   * - ``area-recovery`` 2
     - ``pyr_top``
     - final
     - +43.8
     - 0
     - +22.0
     - +272.5
     - +5.9
     -
     - 0
     - 349.056 x 218.16
   * - ``area-recovery``
     - ``pyr_engine``
     - placement
     - +52.8
     - 0
     - +19.1
     -
     -
     -
     -
     - 127.548 x 98.28
   * - ``area-recovery``
     - ``pyr_engine``
     - clock tree
     - +57.4
     - 0
     - +30.0
     - +191.1
     - +6.7
     -
     -
     - 127.548 x 98.28
   * - ``area-recovery``
     - ``pyr_engine``
     - global route
     - +32.6
     - 0
     - +17.6
     - +188.3
     - +2.3
     - 1
     -
     - 127.548 x 98.28
   * - ``area-recovery``
     - ``pyr_engine``
     - global route, repaired
     - +32.6
     - 0
     - +32.1
     - +188.3
     - +8.9
     - 1
     -
     - 127.548 x 98.28
   * - ``area-recovery``
     - ``pyr_engine``
     - final
     - +62.0
     - 0
     - +22.7
     - +208.9
     - +8.4
     - 1
     - 0
     - 127.548 x 98.28
   * - ``area-recovery``
     - ``pyr_top``
     - placement
     - +85.7
     - 0
     - +26.8
     -
     -
     -
     -
     - 349.056 x 218.16
   * - ``area-recovery``
     - ``pyr_top``
     - clock tree
     - +4.2
     - 0
     - +24.7
     - +205.0
     - +6.2
     -
     -
     - 349.056 x 218.16
   * - ``area-recovery``
     - ``pyr_top``
     - global route
     - -25.3
     - -44.4
     - -0.6
     - +246.2
     - -12.8
     - 26
     -
     - 349.056 x 218.16
   * - ``area-recovery``
     - ``pyr_top``
     - global route, repaired
     - +45.5
     - 0
     - +25.9
     - +240.2
     - +8.3
     - 18
     -
     - 349.056 x 218.16
   * - ``area-recovery``
     - ``pyr_top``
     - final
     - +58.7
     - 0
     - +17.7
     - +249.6
     - +4.2
     - 18
     - 0
     - 349.056 x 218.16
   * - ``eco``
     - ``pyr_engine``
     - final, ECO
     - +59.1
     - 0
     - +24.3
     - +201.5
     - +8.1
     -
     - 0
     - 127.548 x 98.28
   * - ``eco``
     - ``pyr_top``
     - final, ECO
     - +53.7
     - 0
     - +17.6
     - +243.6
     - +4.0
     -
     - 0
     - 349.056 x 218.16
   * - ``metal``
     - ``pyr_top``
     - final, metal-only ECO
     - +53.7
     - 0
     - +18.4
     - +243.6
     - +4.3
     -
     - 0
     - 349.056 x 218.16
   * - ``grade-trial``
     - ``pyr_engine_1150``
     - placed
     - +34.8
     - 0
     - +19.4
     -
     -
     -
     -
     - 127.548 x 98.28
   * - ``grade-trial``
     - ``pyr_engine_1150``
     - clock tree
     - +34.4
     - 0
     - +15.0
     - +172.6
     - +7.4
     -
     -
     - 127.548 x 98.28
   * - ``grade-trial``
     - ``pyr_engine_1150``
     - global route
     - +4.1
     - 0
     - +9.9
     - +160.6
     - -3.2
     -
     -
     - 127.548 x 98.28
   * - ``grade-trial``
     - ``pyr_engine_1150``
     - global route, repaired
     - +26.3
     - 0
     - +18.1
     - +167.5
     - +8.9
     - 0
     -
     - 127.548 x 98.28
   * - ``grade-trial``
     - ``pyr_engine_1150``
     - final
     - +34.0
     - 0
     - +27.2
     - +186.0
     - +7.8
     - 0
     - 0
     - 127.548 x 98.28
   * - ``grade``
     - ``pyr_engine_1150``
     - placed
     - +39.2
     - 0
     - +22.6
     -
     -
     -
     -
     - 127.548 x 98.28
   * - ``grade``
     - ``pyr_engine_1150``
     - clock tree
     - +49.6
     - 0
     - +24.4
     - +165.0
     - +7.4
     -
     -
     - 127.548 x 98.28
   * - ``grade``
     - ``pyr_engine_1150``
     - global route
     - +33.9
     - 0
     - +22.1
     - +173.7
     - +2.6
     -
     -
     - 127.548 x 98.28
   * - ``grade``
     - ``pyr_engine_1150``
     - global route, repaired
     - +33.9
     - 0
     - +30.0
     - +173.5
     - +8.7
     - 0
     -
     - 127.548 x 98.28
   * - ``grade``
     - ``pyr_engine_1150``
     - final
     - +51.9
     - 0
     - +19.7
     - +180.6
     - +6.6
     - 0
     - 0
     - 127.548 x 98.28
   * - ``grade``
     - ``pyr_top_1150``
     - placed
     - +33.1
     - 0
     - +23.9
     -
     -
     -
     -
     - 349.056 x 218.16
   * - ``grade``
     - ``pyr_top_1150``
     - clock tree
     - +0.6
     - 0
     - +23.5
     - +172.7
     - +6.0
     -
     -
     - 349.056 x 218.16
   * - ``grade``
     - ``pyr_top_1150``
     - global route
     - -20.0
     - -55.2
     - -0.1
     - +197.4
     - -10.0
     -
     -
     - 349.056 x 218.16
   * - ``grade``
     - ``pyr_top_1150``
     - global route, repaired
     - +13.1
     - 0
     - +29.8
     - +193.8
     - +6.1
     - 3
     -
     - 349.056 x 218.16
   * - ``grade``
     - ``pyr_top_1150``
     - final
     - +24.3
     - 0
     - +18.4
     - +201.3
     - +4.0
     - 3
     - 0
     - 349.056 x 218.16
   * - ``lp``
     - ``pyr_engine_lp``
     - placed
     - +36.5
     - 0
     - +19.6
     -
     -
     -
     -
     - 127.548 x 98.28
   * - ``lp``
     - ``pyr_engine_lp``
     - clock tree
     - +57.1
     - 0
     - +21.8
     - +185.3
     - +7.2
     -
     -
     - 127.548 x 98.28
   * - ``lp``
     - ``pyr_engine_lp``
     - global route, repaired
     - +47.1
     - 0
     - +30.8
     - +198.4
     - +9.2
     - 1
     -
     - 127.548 x 98.28
   * - ``lp``
     - ``pyr_engine_lp``
     - final
     - +50.5
     - 0
     - +30.1
     - +214.1
     - +7.4
     -
     - 0
     - 127.548 x 98.28
   * - ``lp``
     - ``pyr_top_lp``
     - placed
     - +48.5
     - 0
     - +32.3
     -
     -
     -
     -
     - 349.056 x 218.16
   * - ``lp``
     - ``pyr_top_lp``
     - clock tree
     - +8.4
     - 0
     - +24.2
     - +219.4
     - +7.1
     -
     -
     - 349.056 x 218.16
   * - ``lp``
     - ``pyr_top_lp``
     - global route, repaired
     - +59.3
     - 0
     - +23.9
     - +251.1
     - +7.1
     - 26
     -
     - 349.056 x 218.16
   * - ``lp``
     - ``pyr_top_lp``
     - final
     - +44.9
     - 0
     - +17.2
     - +262.4
     - +4.1
     -
     - 0
     - 349.056 x 218.16
   * - ``dual-trial`` 1
     - ``pyr_top_dual``
     - placed
     - +59.7
     - 0
     - +38.3
     -
     -
     -
     -
     - 221.508 x 218.16
   * - ``dual-trial`` 1
     - ``pyr_top_dual``
     - final
     - +57.3
     - 0
     - +4.4
     - +271.7
     - +0.1
     -
     - 0
     - 221.508 x 218.16
   * - ``dual-trial`` 2
     - ``pyr_top_dual``
     - final
     - +50.0
     - 0
     - +23.6
     - +268.5
     - +6.3
     -
     -
     - 221.508 x 218.16
   * - ``dual``
     - ``pyr_top_dual``
     - placed
     - +42.1
     - 0
     - +38.1
     -
     -
     -
     -
     - 221.508 x 218.16
   * - ``dual``
     - ``pyr_top_dual``
     - clock tree
     - +7.6
     - 0
     - +27.3
     - +242.7
     - +8.2
     -
     -
     - 221.508 x 218.16
   * - ``dual``
     - ``pyr_top_dual``
     - global route, repaired
     - +51.9
     - 0
     - +31.7
     - +247.9
     - +9.9
     - 9
     -
     - 221.508 x 218.16
   * - ``dual``
     - ``pyr_top_dual``
     - final
     - +84.1
     - 0
     - +24.8
     - +273.0
     - +5.2
     -
     - 0
     - 221.508 x 218.16
   * - ``si`` 3
     - ``pyr_engine_si``
     - placed
     - +57.5
     - 0
     - +14.8
     -
     -
     -
     -
     - 127.548 x 98.28
   * - ``si`` 3
     - ``pyr_engine_si``
     - clock tree
     - +3.9
     - 0
     - +27.2
     - +165.5
     - +7.3
     -
     -
     - 127.548 x 98.28
   * - ``si`` 3
     - ``pyr_engine_si``
     - global route, repaired
     - +26.9
     - 0
     - +22.6
     - +160.4
     - +9.1
     - 2
     -
     - 127.548 x 98.28
   * - ``si`` 3
     - ``pyr_engine_si``
     - routed repair
     - +17.0
     - 0
     - +21.1
     - +180.4
     - +8.1
     -
     -
     - 127.548 x 98.28
   * - ``si`` 3
     - ``pyr_engine_si``
     - final
     - +73.0
     - 0
     - +27.2
     - +211.0
     - +8.8
     -
     - 0
     - 127.548 x 98.28
   * - ``si`` 3
     - ``pyr_top_si``
     - placed
     - +26.7
     - 0
     - +17.5
     -
     -
     -
     -
     - 349.056 x 218.16
   * - ``si`` 3
     - ``pyr_top_si``
     - clock tree
     - -96.6
     - -228.7
     - +22.1
     - +127.3
     - +7.1
     -
     -
     - 349.056 x 218.16
   * - ``si`` 3
     - ``pyr_top_si``
     - global route, repaired
     - -36.0
     - -69.4
     - +22.9
     - +187.4
     - +7.6
     - 18
     -
     - 349.056 x 218.16
   * - ``si`` 3
     - ``pyr_top_si``
     - routed repair
     - -10.5
     - -16.7
     - +32.8
     - +203.4
     - +9.8
     -
     -
     - 349.056 x 218.16
   * - ``si`` 3
     - ``pyr_top_si``
     - ECO on routes
     - +6.0
     - 0
     - +33.1
     - +210.7
     - +9.8
     -
     -
     - 349.056 x 218.16
   * - ``si`` 3
     - ``pyr_top_si``
     - final
     - +34.6
     - 0
     - +40.7
     - +235.8
     - +11.1
     -
     - 0
     - 349.056 x 218.16
   * - ``write``
     - ``pyr_top_si``
     - placed
     - +40.3
     - 0
     - +12.3
     -
     -
     -
     -
     - 349.056 x 218.16
   * - ``write``
     - ``pyr_top_si``
     - clock tree
     - -27.3
     - -39.9
     - +29.1
     - +190.8
     - +7.2
     -
     -
     - 349.056 x 218.16
   * - ``write``
     - ``pyr_top_si``
     - global route
     - -39.3
     - -746.2
     - +5.9
     - +212.9
     - -9.0
     -
     -
     - 349.056 x 218.16
   * - ``write``
     - ``pyr_top_si``
     - global route, repaired
     - +10.6
     - 0
     - +28.0
     - +225.4
     - +9.6
     - 16
     -
     - 349.056 x 218.16
   * - ``write``
     - ``pyr_top_si``
     - routed repair
     - +38.3
     - 0
     - +25.3
     - +243.3
     - +7.3
     -
     -
     - 349.056 x 218.16
   * - ``write``
     - ``pyr_top_si``
     - ECO on routes
     - +36.0
     - 0
     - +25.3
     - +242.6
     - +7.6
     -
     -
     - 349.056 x 218.16
   * - ``write``
     - ``pyr_top_si``
     - final
     - +80.2
     - 0
     - +36.9
     - +266.0
     - +9.8
     -
     - 0
     - 349.056 x 218.16
   * - ``write``
     - ``pyr_top_dual_wr``
     - placed
     - +80.2
     - 0
     - +38.4
     -
     -
     -
     -
     - 221.508 x 218.16
   * - ``write``
     - ``pyr_top_dual_wr``
     - clock tree
     - +25.3
     - 0
     - +26.7
     - +250.6
     - +7.5
     -
     -
     - 221.508 x 218.16
   * - ``write``
     - ``pyr_top_dual_wr``
     - global route
     - +35.3
     - 0
     - -14.0
     - +260.5
     - -14.9
     -
     -
     - 221.508 x 218.16
   * - ``write``
     - ``pyr_top_dual_wr``
     - global route, repaired
     - +51.8
     - 0
     - +29.3
     - +264.9
     - +11.2
     - 18
     -
     - 221.508 x 218.16
   * - ``write``
     - ``pyr_top_dual_wr``
     - final
     - +70.6
     - 0
     - +19.8
     - +274.1
     - +5.3
     -
     - 0
     - 221.508 x 218.16
   * - ``write``
     - ``pyr_top_1150_wr``
     - placed
     - +64.1
     - 0
     - +27.9
     -
     -
     -
     -
     - 349.056 x 218.16
   * - ``write``
     - ``pyr_top_1150_wr``
     - clock tree
     - -12.7
     - -88.2
     - +16.5
     - +179.5
     - +6.1
     -
     -
     - 349.056 x 218.16
   * - ``write``
     - ``pyr_top_1150_wr``
     - global route
     - -52.6
     - -2118.5
     - +7.9
     - +189.8
     - -2.3
     -
     -
     - 349.056 x 218.16
   * - ``write``
     - ``pyr_top_1150_wr``
     - global route, repaired
     - +7.8
     - 0
     - +27.6
     - +194.7
     - +7.9
     - 2
     -
     - 349.056 x 218.16
   * - ``write``
     - ``pyr_top_1150_wr``
     - final
     - +14.2
     - 0
     - +21.1
     - +197.9
     - +4.6
     -
     - 0
     - 349.056 x 218.16
