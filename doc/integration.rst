==========================
Snowbell-RFA integration
==========================

Snowbell-RFA is delivered as one flat hard block, ``snowbell_rfa``, in ASAP7.
This note gives what you need to place it in the DSP top level. Ports,
registers and their timing are given in the *Snowbell-RFA interface*
document, and the function in the *Snowbell-RFA specification*.


Outline and pins
================

The die is 261.792 x 163.620 um and the core 254.880 x 159.300 um, both
1.6:1, fixed at RTL freeze (*Snowbell-RFA specification*, "Outline").

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Pins
   * - West
     - ``clk_line`` at mid-height, ``rst_line_n``, ``line_valid``,
       ``line_strip``, ``line_data``
   * - North
     - ``dec_out_*`` above the bank group that feeds each lane, ``dec_in_*``
   * - East
     - ``clk_cli``, ``rst_cli_n``, ``cli_valid``, ``cli_data``
   * - South
     - ``pclk``, ``presetn``, ``apb_*``, ``scan_clk``, ``scan_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``

Signal pins and signal routing use M1 to M7. Keep your own signal routing over
the block on M8 and M9 clear of the block's supply straps.


Power
=====

The block's supply pins are its M8 and M9 straps of 1.6 um, VDD and VSS, on
a 21.6 um pitch. Inside, an M7 strap set joins them to an M5 and M6 mesh,
which reaches the banks' M4 supply pins and the M1 and M2 rails.

The block was checked for static IR drop with every M9 pin shape of each net
as an ideal source, which is how the top level feeds it. On the sign-off
workload, with 3 mW for each bank, the block drew 97.1 mW and its own drop
was 1.53% (10.7 mV) of the supply (run 02). The specification allows 3% in
all, so the top level's grid must keep its own drop at the block's M9 pins
within the remaining 1.47%. Connect every M9 strap, because the block's
figure assumes all of them.


Clocks and resets
=================

.. list-table:: Clocks at the block's pins, from the routed build of run 02
   :header-rows: 1
   :widths: 16 14 30 40

   * - Clock
     - Period
     - Insertion in the block, slow corner
     - Note
   * - ``clk_line``
     - 1.0 ns
     - 350.0 ps, late arrival with 5% derate
     - Mid-west. The four regional gates sit within 15 um of the pin.
   * - ``clk_cli``
     - 1.25 ns
     - 225.5 ps
     - East edge, asynchronous to the others
   * - ``pclk``
     - 10 ns
     - about 120 ps
     - South edge, asynchronous to the others
   * - ``scan_clk``
     - 10 ns
     - about 420 ps in shift
     - Shift only

The port budgets of the interface document count from the mean clock arrival
at the block's port registers, so balance the neighbours' clocks to that
arrival, not to the pin.

The three resets are asynchronous and synchronized inside. At power-up, assert
all three together for at least 12 ``pclk`` cycles, so that the APB reset's
handshake sets the configuration in every domain.


Scan
====

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``: 14 in
``clk_line`` of 1,098 or 1,099 flops, one in ``clk_cli`` of 660 and one in
``pclk`` of 95. Each scan flop passes its inverted output to the next, so a
chain inverts once per flop. Shift with ``scan_mode`` and ``scan_en`` at 1
and ``scan_clk`` at up to 100 MHz. Hold both at 0 in functional mode. The
reset synchronizers' first two flops are not on a chain.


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
