Timing constraints
==================

Each level has one constraint file for each sign-off mode, under
``constraints/pyr_engine/`` and ``constraints/pyr_top/``. The ``func``
file holds every constraint; the ``shift`` file sets the shift periods
and test levels and then reads the ``func`` file. Times are in ps and
capacitances in fF, the units of the ASAP7 libraries.

Modes and clocks
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``pclk`` (top only)
     - ``scan_en``, ``test_mode``
   * - ``func``
     - 943.4 ps
     - 5000 ps
     - 0
   * - ``shift``
     - 10000 ps
     - 10000 ps
     - 1

The two clocks are asynchronous in both modes; the scan chains stay in one
domain each, as the specification's section "Clocks, resets and test"
requires. Uncertainty is 28 ps for setup and 8 ps for hold on every clock,
and derates are 5% early and late on cells and nets, as the
specification's section "Budgets" gives them.

The SRAMs have a typical Liberty view only, so their library cells take a
10% derate instead: ``fakeram7_128x64`` in the engine, ``fakeram_256x128``
and ``fakeram7_64x256`` at the top. The engines at the top have slow,
typical and fast views of their own and keep the 5%.

Port budgets
------------

Every budget counts from the mean clock arrival at the level's registers
(``at_mean_arrival`` of the sign-off helper), so that a level's own clock
insertion does not eat into the other side's share. Before the clock tree
is built the delays count from the ideal clock edge.

Engine. Every engine port is registered beside its pin on both sides of
the boundary (the interface specification, section "Engine ports"). The
path that crosses the boundary is therefore one register, a wire and the
pin on the top's side, and the pin and one register on the engine's side.
The top's side is the long one: the spine runs up to about 170 um, about
300 ps, from the prefetch macros to an engine's pins. The engine's
constraints give it 60% of the period:

.. code-block:: text

   top side    = 0.6 * 943.4 ps = 566 ps   (input and output delay)
   engine side = 943.4 - 566    = 377 ps   (clock to output or pin to setup, 28 ps uncertainty included)

The same 60% holds in mode ``shift`` (6000 ps) and on the scan ports.
``rst_n`` is a synchronous input driven by a register of the top and
registered at the pin, so it takes the data ports' budget. Minimum delays
are 0: the top's register changes no earlier than the mean clock edge.

Top. The budgets are those of the specification's section "Budgets":

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``m_axi_*``
     - ``clk``
     - 425 ps
     - 425 ps
   * - ``apb_*``
     - ``pclk``
     - 2000 ps
     - 2000 ps
   * - ``irq_done``
     - ``clk``
     -
     - 470 ps
   * - ``scan_in``, ``scan_out``, chains 0 to 46
     - ``clk``
     - 20% of the period
     - 20% of the period
   * - ``scan_in[47]``, ``scan_out[47]``
     - ``pclk``
     - 20% of the period
     - 20% of the period

The bus budgets stay the same in mode ``shift``. On an engine's chains
the engine keeps 40% of the period and the tester takes 20%, which leaves
the other 40% (377 ps in ``func``) for the top's wire between the south
edge and the engine pins. Minimum delays are 0.

Drivers and loads. Every input, clocks included, is driven by
``BUFx2_ASAP7_75t_R`` and every output carries 5 fF: at both levels the
neighbour of a pin is one register or small buffer and a short wire, and
the two-fold buffer is the weakest drive that the flow uses for such
nets. The block views are written without the driving cell, so that the
top does not count it twice.

Exceptions
----------

Each exception has its reason in a comment above it in the constraint
file. There are no multicycle paths, no disabled arcs and no false path
that cuts setup.

.. list-table::
   :header-rows: 1

   * - Exception
     - Level and mode
     - Reason
   * - ``set_case_analysis`` on ``scan_en`` and ``test_mode``, 0 in ``func`` and 1 in ``shift``
     - both levels, both modes
     - the test controller holds them static in each mode (the interface specification, section "Top-level ports")
   * - ``set_max_delay`` of one ``clk`` period from ``rst_n``, and of one ``pclk`` period from ``presetn``, with ``-ignore_clock_latency``; ``set_false_path -hold`` from both
     - top, both modes
     - the reset pins are asynchronous and enter the clear pins of their synchronizers (the specification's section "Clocks, resets and test"); the bound keeps the reset tree within one cycle of its domain, and hold has no meaning for an asynchronous pin. In mode ``shift`` the synchronizers pass the pins through, and the same bound (one shift period) covers the paths to the synchronous resets.
   * - ``set_max_delay`` of one period of the faster clock between ``clk`` and ``pclk``, both ways, with ``-ignore_clock_latency``; ``set_false_path -hold`` both ways
     - top, both modes
     - request and acknowledge of the register bridge, and the core reset into the ``pclk`` domain, pass two-flop synchronizers; the address, write data and read data are held under the handshake and read only after the synchronized request or acknowledge, at least one period of the receiving clock later. A bound of 943.4 ps (10000 ps in ``shift``) is therefore enough for every crossing, and hold between unrelated clocks has no meaning.

The crossings are bounded rather than cut by clock groups, so that a
stretched wire across the boundary between the domains still shows as a
failing path.

The 1.15 GHz grade
------------------

The grade's levels have constraint files of their own under
``constraints/pyr_engine_1150/`` and ``constraints/pyr_top_1150/``. They
are arranged as release 1.3's, clock by clock and interface by interface,
and differ from them only in the period of ``clk`` in mode ``func``,
869.6 ps. ``pclk`` stays at 5000 ps and both clocks at 10000 ps in mode
``shift``. The uncertainties, the derates, the drivers and loads and the
list of exceptions are those of release 1.3, and the grade adds no
exception.

Engine. The boundary keeps its split, 60% of the period to the top side,
where the spine's wire lies:

.. code-block:: text

   top side    = 0.6 * 869.6 ps = 521.8 ps   (input and output delay)
   engine side = 869.6 - 521.8  = 347.8 ps   (clock to output or pin to setup, 28 ps uncertainty included)

The engine side loses 29.5 ps against release 1.3 and the top side
44.3 ps. The spine's wire of about 300 ps still fits the top side. In
mode ``shift`` the top side keeps 6000 ps.

Top. The port budgets are absolute times in the requirements, so they
stay in ps and each path inside the top loses the whole change of the
period:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
     - Inside the top at 943.4 ps
     - Inside the top at 869.6 ps
     - Lost
   * - ``m_axi_*`` inputs
     - ``clk``
     - 425 ps input delay
     - 518.4 ps to the first register
     - 444.6 ps
     - 73.8 ps
   * - ``m_axi_*`` outputs
     - ``clk``
     - 425 ps output delay
     - 518.4 ps from the last register
     - 444.6 ps
     - 73.8 ps
   * - ``irq_done``
     - ``clk``
     - 470 ps output delay
     - 473.4 ps from its register
     - 399.6 ps
     - 73.8 ps
   * - ``apb_*``
     - ``pclk``
     - 2000 ps both ways
     - 3000 ps
     - 3000 ps
     - none
   * - ``scan_in``, ``scan_out``, chains 0 to 46
     - ``clk``
     - 20% of the period
     - 754.7 ps, the tester 188.7 ps
     - 695.7 ps, the tester 173.9 ps
     - 59.0 ps
   * - ``scan_in[47]``, ``scan_out[47]``
     - ``pclk``
     - 20% of the period
     - 4000 ps, the tester 1000 ps
     - 4000 ps, the tester 1000 ps
     - none

The 28 ps of setup uncertainty comes out of each figure inside the top.
On an engine's chains the engine keeps 40% of the period and the tester
takes 20%, which leaves 347.8 ps in ``func`` for the top's wire between
the south edge and the engine pins. In mode ``shift`` the scan ports keep
2000 ps and the bus budgets are those of ``func``.

Resets and crossings. ``rst_n`` is bounded to one ``clk`` period,
869.6 ps in ``func``, and ``presetn`` to one ``pclk`` period, 5000 ps.
The crossings between ``clk`` and ``pclk`` are bounded both ways to one
period of the faster clock, now 869.6 ps. The held address, write data
and read data are read at least one period of the receiving clock after
the synchronized request or acknowledge, and that is at least 869.6 ps
in both directions, so the bound still covers every crossing. In mode
``shift`` every bound is 10000 ps, as before. The wire from the west pin
of ``rst_n`` to the core reset synchronizer is timed against this bound
of one period, and so is any place of the synchronizer.

Repair margin. The top's repair on global routes reads
``constraints/pyr_top_1150/repair.sdc``, which reads the ``func`` file and
then raises the output delay of every AXI output to 465 ps and that of
``irq_done`` to 510 ps. Flat timing counts an output delay from the mean
clock arrival over every register of the block, and the engines' registers,
most of the block's, are clocked about 80 ps before the top's, so a top
output path reads about 35 ps worse flat than at the top alone (run
``grade``, attempt 1: +23.6 ps at the top, -11.6 ps flat). The layout
meets the outputs 40 ps inside their budgets for that reason. The
margin file is read by that repair alone; the sign-off, the views and the
delivered constraints keep the budgets above.

Low-power part
--------------

The low-power part (``pyr_engine_lp``, ``pyr_top_lp``) reads release
1.3's constraint files unchanged, at 943.4 ps. Its macro clock gates need
no constraint of their own: the timer infers a clock-gating check at each
gate's enable, which the bank's ``macro_enable`` register meets with a
cycle less the gate's earlier clock, and at the top the arbiters' grants
meet with the same cycle as before, now ending at the gate. The layout's
own margins (25 ps of setup and 7 ps of hold) are settings of the flow,
not constraints, and the delivered constraints are release 1.3's.

Tool notes
----------

A timer that holds the test enable of an ASAP7 clock-gate cell at 1 passes
no rising edge through the cell, so in mode ``shift`` the registers behind
the engine's clock gates are left untimed by a plain timing session. The
sign-off run times them.
