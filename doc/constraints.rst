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

Tool notes
----------

A timer that holds the test enable of an ASAP7 clock-gate cell at 1 passes
no rising edge through the cell, so in mode ``shift`` the registers behind
the engine's clock gates are left untimed by a plain timing session. The
sign-off run times them.
