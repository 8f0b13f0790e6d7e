==========================
Snowbell-RFA integration
==========================

Snowbell-RFA is delivered as one flat hard block, ``snowbell_rfa``, in ASAP7.
This note gives what you need to place it in the DSP top level. Ports,
registers and their timing are given in the *Snowbell-RFA interface*
document, and the function in the *Snowbell-RFA specification*.

The tables marked as generated are written by
``scripts/integration_figures.py`` (``make integration-figures``) from a
routed build and the sign-off run of the same layout, which the generated
file names in its first lines. Write them again after every new layout.


Outline and pins
================

The outline was fixed at RTL freeze (*Snowbell-RFA specification*,
"Outline"). The core sits inside the die with a margin of whole rows and M4
tracks on every side.

.. include:: integration_figures.rst
   :start-after: .. outline start
   :end-before: .. outline end

Every signal pin sits on the die edge. The line and client ports use M4, the
decoder output port and the south pins M5, and the decoder return port M7.
``clk_line`` and ``clk_cli`` enter at the middle of their edges, beside their
resets.

.. include:: integration_figures.rst
   :start-after: .. pins start
   :end-before: .. pins end

Signal routing inside the block uses M1 to M7. Keep your own signal routing
over the block on M8 and M9 clear of the block's supply straps.


Clocks
======

The three functional clocks are mutually asynchronous, and ``scan_clk`` is
used in shift mode only. ``clk_line`` feeds four regional gates within 15 um
of its pin and a small ungated root.

.. list-table:: Clock pins
   :header-rows: 1
   :widths: 16 14 14 56

   * - Clock
     - Period
     - Mode
     - Entry
   * - ``clk_line``
     - 1.0 ns
     - ``func``
     - West edge, middle, beside the four regional gates
   * - ``clk_cli``
     - 1.25 ns
     - ``func``
     - East edge, middle
   * - ``pclk``
     - 10 ns
     - ``func``
     - South edge, west end
   * - ``scan_clk``
     - 10 ns
     - ``shift``
     - South edge, beside the scan pins, through a scan mux at the root of
       each of the three trees

The insertion delay below runs from each clock pin to the clock pins of the
registers and banks. It is taken from the region report with propagated
clocks, late arrivals with the constraints' 5% derate, and parasitics
extracted from the routes.

.. include:: integration_figures.rst
   :start-after: .. clocks start
   :end-before: .. clocks end

.. list-table:: Clock latency by corner
   :header-rows: 1
   :widths: 16 14 35 35

   * - Clock
     - Mode
     - Slow corner
     - Fast corner
   * - ``clk_line``
     - ``func``
     - Generated table above
     - Not yet measured on the routed build
   * - ``clk_cli``
     - ``func``
     - Generated table above
     - Not yet measured on the routed build
   * - ``pclk``
     - ``func``
     - Not yet measured on the routed build
     - Not yet measured on the routed build
   * - ``scan_clk``
     - ``shift``
     - Not yet measured on the routed build
     - Not yet measured on the routed build

The port budgets count from the mean clock arrival at the block's port
registers, so balance the neighbours' clocks to that arrival, not to the pin.


Port budgets
============

Each budget is the part of the period that the top level uses outside the
block, counted from the mean clock arrival at the port registers. The block
was timed with every input driven by a ``BUFx2_ASAP7_75t_R`` and every output
loaded with 4 fF, at both corners. The hold checks take 0 ps outside the
block on every port, so an input must not change at the pin before that mean
clock arrival.

.. list-table:: Port budgets by mode
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Clock
     - ``func``, max
     - ``shift``, max
   * - ``line_valid``, ``line_strip``, ``line_data``, inputs
     - ``clk_line``
     - 400 ps
     - 4 ns
   * - ``dec_out_*``, outputs
     - ``clk_line``
     - 450 ps
     - 4 ns
   * - ``dec_in_*``, inputs
     - ``clk_line``
     - 450 ps
     - 4 ns
   * - ``cli_valid``, ``cli_data``, outputs
     - ``clk_cli``
     - 550 ps
     - 4 ns
   * - ``apb_*``, inputs and outputs
     - ``pclk``
     - 4 ns
     - 4 ns
   * - ``scan_in``, inputs
     - ``scan_clk``
     -
     - 4 ns
   * - ``scan_out``, outputs
     - clock of the chain's domain in ``func``, ``scan_clk`` in ``shift``
     - 400 ps (``clk_line``), 500 ps (``clk_cli``), 4 ns (``pclk``)
     - 4 ns

In shift mode every budget counts from the mean arrival of ``scan_clk``. The
reset pins have no budget to a clock. Each must reach its synchronizer within
one period of its own clock (1.0 ns for ``rst_line_n``, 1.25 ns for
``rst_cli_n``, 10 ns for ``presetn``), and its release is not checked for
hold, because the synchronizer retimes it.


Resets
======

Each domain has its own active-low reset pin, which is asserted
asynchronously and released through a synchronizer of two clearing flops and
two plain flops. The internal reset asserts at the second edge of the
domain's clock after the pin falls and releases at the fourth or fifth edge
after it rises. In scan mode the synchronizers' outputs are held released.

The logic sets no minimum pulse length. A pulse long enough to clear the
synchronizer's first two flops gives an internal reset of at least two
cycles, provided the clock runs. The bench has run line resets of a quarter
of a line period (250 ps). After power-up you must assert all three resets
together once, with all clocks running. The bench holds them for 300 ns
(30 ``pclk`` cycles) and releases ``presetn`` first.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - What it clears
     - What it leaves
   * - ``rst_line_n``
     - Lock, the compactor's slip, the deinterleaver, the decoder ports
       (``dec_out_valid`` low), the deframer and the FIFO write side, which
       in turn clears the read side (``cli_valid`` low). The line counters.
       While it holds, every region gate is open.
     - CONTROL, the client counters
   * - ``rst_cli_n``
     - The FIFO read side (``cli_valid`` low) and the client counters.
       Through the read side's ready flag it clears the write side and opens
       the deframer gate until the write side has cleared. Pairs that arrive
       meanwhile are dropped without being counted.
     - Lock, the rows on the decoder ports, CONTROL and the line counters
   * - ``presetn``
     - The APB registers. Through the APB reset flags, CONTROL returns to
       its reset value once the line domain has seen the flag, which needs
       ``clk_line`` running.
     - All counters, and the data path, which runs on with the reset value
       of CONTROL

A reset of one side of the client FIFO reaches the other side even when it
falls entirely inside a stop of that side's clock, once that clock runs
again.


Scan
====

.. list-table:: Shift settings
   :header-rows: 1
   :widths: 30 35 35

   * - Pin
     - Shift mode
     - Functional mode
   * - ``scan_mode``
     - 1
     - 0
   * - ``scan_en``
     - 1, holds every clock gate open
     - 0
   * - ``scan_clk``
     - Up to 100 MHz, drives all three trees through the root muxes
     - Unused
   * - ``scan_in[i]``, ``scan_out[i]``
     - Chain ``i`` in, chain ``i`` out
     - ``scan_out`` is timed as a functional output

Every flop is a scan flop except the first two flops of each reset
synchronizer. Each chain stays in one clock domain. Every scan flop passes
its inverted output to the next, so a chain with an odd number of flops
returns the shifted data inverted.

.. include:: integration_figures.rst
   :start-after: .. chains start
   :end-before: .. chains end


Power
=====

The block's supply pins are its M8 and M9 straps, VDD and VSS. Inside, an M7
strap set joins them to an M5 and M6 mesh, which reaches the banks' M4 supply
pins and the M1 and M2 rails. Connect every M9 strap, because the block's IR
figure assumes all of them.

.. include:: integration_figures.rst
   :start-after: .. supply start
   :end-before: .. supply end

The static IR drop was analysed with every M9 pin shape of each net as an
ideal source, which is how the top level feeds the block, and with 3 mW for
each bank. The specification allows 3% of the supply per rail in all, so your
grid must keep its own drop at the block's M9 pins within what is left.

.. include:: integration_figures.rst
   :start-after: .. power start
   :end-before: .. power end


SRAM view
=========

The eight ``fakeram_256x128`` banks have a typical-only timing view, which is
used at both corners with a 10% derate. Every figure that involves a bank is
therefore an estimate: the bank read path, the bank input hold, the bank
share of the clock skew window, and the bank power, for which the IR
analysis assumes 3 mW per bank. The banks have no layout of their own and
stay black boxes in the GDS.


Views
=====

.. list-table:: Views of the block
   :header-rows: 1
   :widths: 30 70

   * - View
     - Where
   * - LEF abstract
     - ``build/flow/views/snowbell_rfa.lef`` from ``make views``, with the
       signal pins on the die edge, the M8 and M9 supply straps as VDD and
       VSS pins, and M1 to M7 blocked inside the block
   * - Liberty timing model, slow corner
     - ``build/flow/views/snowbell_rfa_slow.lib`` from ``make views``, in
       functional mode on extracted routes, with no driving cell on the ports
   * - Liberty timing model, fast corner
     - ``build/flow/views/snowbell_rfa_fast.lib`` from ``make views``, in
       functional mode on extracted routes, with no driving cell on the ports
   * - SPEF
     - ``build/flow/views/snowbell_rfa_slow.spef`` from ``make views``,
       extracted with the platform's rules
   * - GDS
     - ``build/flow/views/snowbell_rfa.gds`` from ``make views``, a copy of
       the GDS from ``make gds``, with the banks as black boxes taken from
       their LEF
   * - Netlist
     - ``build/flow/views/snowbell_rfa.v`` from ``make views``, a copy of the
       netlist from ``make final``
   * - Constraints
     - ``build/flow/views/func.sdc`` and ``build/flow/views/shift.sdc``,
       copies of ``constraints/func.sdc`` and ``constraints/shift.sdc``
   * - Region report
     - ``make region-report``
   * - Layout pictures
     - ``make readme-picture`` and ``make clock-picture``, with the cells and
       the ``clk_line`` tree coloured by clock region


Open limits
===========

.. list-table:: Limits not yet met or not yet measured
   :header-rows: 1
   :widths: 30 30 40

   * - Limit
     - Figure
     - Consequence for you
   * - ``clk_line`` insertion delay, 350 ps or less at the slow corner
     - 350.0 ps (run 02), which the region report counts as a miss
     - The block is not yet signed off, and the fix will change the
       ``clk_line`` latency. A trial in run 03 gave 338.1 ps with 95.1 ps of
       skew and was not kept.
   * - Bank timing and power
     - Typical-only view, 10% derate, 3 mW per bank assumed
     - Bank figures are estimates, see SRAM view
   * - Clock latency at the fast corner, and of ``pclk`` and ``scan_clk``
     - Not yet measured on the routed build
     - Balance to the slow-corner figures only until they are given
   * - Liberty timing models
     - Cell area rather than footprint, no crossing exceptions, no shift mode
     - Time shift mode and the crossings with the block's own constraints
   * - Equivalence of the scan path
     - Covered by the shift simulation only
     - None for functional use
   * - Placed instances, about 50,000 planned
     - 71,884 (run 02)
     - None, because the outline is fixed
