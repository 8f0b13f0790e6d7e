==========================
Snowbell-RFA integration
==========================

Snowbell-RFA is delivered as one flat hard block, ``snowbell_rfa``, in ASAP7.
This note gives what you need to place it in the DSP top level. Ports,
registers and their timing are given in the *Snowbell-RFA interface*
document, and the function in the *Snowbell-RFA specification*.

The tables marked as generated are written by
``scripts/integration_figures.py`` (``make integration-figures``) from a
routed build, the sign-off run and the hand-off views of the same layout,
which the generated file names in its first lines. Write them again after
every new layout. The tables in this version come from the revision 1 layout
of the release run of version 1.5 (run 23), those of the grade's section
from the grade and those of each derivative's section from that derivative
of the same run. The four layouts that release 1.4 held came out of run 23
with the same final DEFs, byte for byte, as in run 18.

You receive revision 1 of the layout, its 1.1 GHz speed grade, its compact
derivative and its memory derivative. Revision 1 is the base layout
(revision 0) with a metal-only change, and its hand-off views are built from
it. The grade and the two derivatives are layouts of their own with revision
1's function, described in the sections Speed grade 1.1 GHz, Compact
derivative and Memory derivative. The rest of this note gives revision 1's
figures.


Revision 1
==========

Revision 1 changes two things that software sees, and nothing that the top
level's floorplan or timing sees.

.. list-table:: Changes of revision 1 for the top level
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Change
   * - ID register
     - Reads 0x5B7A0101. Revision 0 reads 0x5B7A0100.
   * - CONTROL.miss_limit = 0
     - Keeps lock through failed FAW checks. Revision 0 ended lock at the
       first failed check.
   * - Outline, pins, supply straps, clock trees
     - Unchanged
   * - Cells
     - Unchanged in type, place and orientation, fill included. The change
       is wired from spare cells that the base layout holds.
   * - Layers
     - Only the signal wires and vias of 11 nets on M1 to M7 differ. V7, M8,
       V8 and M9 are unchanged.
   * - Timing models and constraints
     - Written again from revision 1. The changed paths end on registers
       inside the block, so the port arcs are those of the same cells and
       wires as in revision 0.

The change and its proof are in the *Snowbell-RFA specification*, section
Revisions, and in the run records.


Speed grade 1.1 GHz
===================

The 1.1 GHz speed grade is a second layout of revision 1 for a top level
that runs ``clk_line`` at 909 ps and ``clk_cli`` at 1,136 ps. It is
synthesized and laid out afresh from revision 1's RTL, in the outline and
with the pins of release 1.2, so you can place either grade from one
abstract. ``make GRADE=1100 views`` writes its hand-off views into
``build/grade1100/views``, with the same file names as the 1.0 GHz views.
The generated tables in this section come from the grade's file
``integration_figures_1100.rst``, which ``make GRADE=1100
integration-figures`` writes from the grade's build, sign-off run and views.
The grade's standard cells take 11,239 um2 against revision 1's 11,255 um2,
so the fixed outline holds it at 55.8% utilization, the same as revision 1
and within the 56% that the outline was sized for (run 18).

.. list-table:: What the grade changes for the top level
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Grade against revision 1
   * - Periods
     - ``clk_line`` 909 ps and ``clk_cli`` 1,136 ps, against 1,000 and
       1,250 ps. ``pclk`` and ``scan_clk`` stay at 10 ns.
   * - Port budgets outside the block
     - The same in ps (line 400, decoder 450, client 550, APB 4,000), so
       the block's share of each port path is 91 ps shorter on the line
       and decoder ports and 114 ps shorter on the client port
   * - Timing models and constraints
     - Written from the grade's layout. The functional models carry the
       grade's clock tree latency and arcs, and the stand-alone
       constraints give 909 and 1,136 ps
   * - Bounds that follow the periods
     - Scan outputs in functional mode 363.6 ps on ``clk_line`` chains and
       454.4 ps on the ``clk_cli`` chain, reset bounds 909 ps for
       ``rst_line_n`` and 1,136 ps for ``rst_cli_n``, crossings 909 or
       1,136 ps by the faster clock of the pair
   * - Static IR drop
     - Analysed with 3.3 mW for each bank, the 3 mW estimate scaled to
       1.1 GHz
   * - Netlist, GDS, SPEF
     - The grade's own cells and routes. Cell names inside the block, the
       scan chains' contents and the spare cells' places differ.
   * - Power
     - Higher with the clock rate, given in the table below for the grade's
       workload at 909 ps
   * - Abstract
     - Unchanged outline, pins, pin order, pin shapes and supply straps.
       The obstructions differ in the 2.16 um band along the edge, where
       each abstract keeps its own layout's wiring.
   * - Scan chains
     - The same 16 chains and ports, with other flops in each chain, as the
       chain table below gives. Test patterns are made for each grade.
   * - Function, registers, ID
     - Unchanged. ID reads 0x5B7A0101 in both.

Place either grade with the common abstract ``snowbell_rfa_common.lef``,
which ``make GRADE=1100 abstract-common`` writes into the grade's views
folder. Its pins and outline are those of both layouts, and its
obstructions are the union of both layouts' obstructions, so a route that
clears it clears the metal of either grade. The abstract check (``make
GRADE=1100 abstract-compare``) compares the grade's LEF with revision 1's:
outline, pin names and order, each pin's direction, use and shapes, and the
supply pins. It fails on any difference, and a failing copy with one pin
moved by a track shows that it does. The common abstract's check shows that
each layout's obstructions lie within it, and that revision 1's own
abstract does not cover the grade's.

The ID register does not tell the grades apart. Software reads the same ID
and the same registers, and the block behaves the same at either grade's
clocks. The top level knows which grade it holds from what it was given:
the first lines of the views folder's ``README.txt`` name the layout and
its periods, and the stand-alone constraints carry the periods. Keep the
grade's name with the views in your own release records, because the GDS,
the abstract and the models are named ``snowbell_rfa`` in both.

.. include:: integration_figures_1100.rst
   :start-after: .. clocks start
   :end-before: .. clocks end

.. include:: integration_figures_1100.rst
   :start-after: .. latency start
   :end-before: .. latency end

.. include:: integration_figures_1100.rst
   :start-after: .. power start
   :end-before: .. power end

.. include:: integration_figures_1100.rst
   :start-after: .. modes start
   :end-before: .. modes end

.. include:: integration_figures_1100.rst
   :start-after: .. chains start
   :end-before: .. chains end


Compact derivative
==================

The compact derivative, ``snowbell_rfa_compact``, is a third layout of
revision 1 for a slot an eighth smaller. It runs at the 1.0 GHz block's
clocks and is synthesized and laid out afresh from revision 1's RTL in a
244.944 x 153.090 um die at 64% utilization. ``make GRADE=compact views``
writes its hand-off views into ``build/compact/views``, with the same file
names as the 1.0 GHz views. The generated tables in this section come from
the derivative's file ``integration_figures_compact.rst``, which ``make
GRADE=compact integration-figures`` writes from the derivative's build,
sign-off run and views.

.. list-table:: What the derivative changes for the top level
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Derivative against revision 1
   * - Outline
     - Die 244.944 x 153.090 um (37,498.5 um2) against 261.792 x 163.620 um
       (42,834.4 um2), core 238.032 x 148.770 um, the same 1.6:1 aspect and
       the same margins of 2.16 um north and south and 3.456 um east and
       west
   * - Pin positions
     - Every pin moves with the shorter edges. The line and client pins are
       spread over the shorter west and east edges, the south pins end west
       of the bank row, which starts 12.5 um further west, and the decoder
       output lanes stand above their bank pairs as before
   * - Pin order on the north edge
     - Each port keeps its own bit order. The return port's pins span
       109.8 um of M7 against 114.1 um, so they interleave with the decoder
       output pins on M5 otherwise than in revision 1
   * - Abstract
     - Its own LEF, with the derivative's size, pins and obstructions. It is
       not interchangeable with revision 1's or the grade's abstract, so the
       slot is floorplanned for this layout
   * - Supply straps
     - The same M8 and M9 widths and pitch, on the derivative's outline
   * - Scan chains
     - The same 16 chains and ports, with other flops in each chain, as the
       chain table below gives. Test patterns are made for each layout.
   * - Timing models, netlist, GDS, SPEF
     - Written from the derivative's layout. Cell names inside the block and
       the spare cells' places differ.
   * - Power
     - Given in the table below for the derivative's workload at 1.0 GHz

.. list-table:: What the derivative keeps
   :header-rows: 1
   :widths: 30 70

   * - Item
     - As in revision 1
   * - Ports
     - The same names, directions and widths, each on the same edge and
       layer, with its bits in the same order along the edge
   * - Function, registers, ID
     - Unchanged. ID reads 0x5B7A0101.
   * - Periods and port budgets
     - ``clk_line`` 1,000 ps, ``clk_cli`` 1,250 ps, ``pclk`` and
       ``scan_clk`` 10 ns, with the same port budgets and uncertainties
   * - Static IR drop
     - Analysed with 3 mW for each bank

The port order check (``make GRADE=compact port-order``) compares each port's
edge, layer and bit order in the derivative's DEF with the base's. It also
compares the order of all pins on each layer of each edge, across ports, so
that only the interleaving of the decoder output pins on M5 with the return
pins on M7 may change, and it holds ``clk_line`` within 2 um of the west
edge's middle. Failing copies show that it finds two client bits swapped, two
return bits swapped, ``clk_cli`` moved to M5, ``clk_line`` swapped with
``rst_line_n``, and every west pin moved 2.5 um north. The sign-off command's
own pin order item compares the order of all pins along an edge, across
layers, and reads the decoder ports' new interleaving as a change, so the
derivative's sign-off keeps only the ports against the base.

The ID register does not tell the layouts apart, and the GDS, the abstract
and the models are named ``snowbell_rfa`` in every layout. The top level
knows which layout it holds from the views themselves. The first lines of the
views folder's ``README.txt`` name the layout and give its die, the
abstract's size is the layout's own, and the view check (``make views``)
fails when the notes give another die than the layout's. Keep the layout's
name with the views in your own release records, and check the abstract's
size against the table above when you take the views in.

.. include:: integration_figures_compact.rst
   :start-after: .. outline start
   :end-before: .. outline end

.. include:: integration_figures_compact.rst
   :start-after: .. pins start
   :end-before: .. pins end

.. include:: integration_figures_compact.rst
   :start-after: .. clocks start
   :end-before: .. clocks end

.. include:: integration_figures_compact.rst
   :start-after: .. latency start
   :end-before: .. latency end

.. include:: integration_figures_compact.rst
   :start-after: .. power start
   :end-before: .. power end

.. include:: integration_figures_compact.rst
   :start-after: .. modes start
   :end-before: .. modes end

.. include:: integration_figures_compact.rst
   :start-after: .. chains start
   :end-before: .. chains end


Memory derivative
=================

The memory derivative, ``snowbell_rfa_sram64``, is a fourth layout of
revision 1, for a top level that takes its SRAMs from the kit's
``fakeram_256x64`` in place of ``fakeram_256x128``. Each of the eight
banks holds two 256x64 SRAMs, ``u_low`` for bits 63:0 and ``u_high`` for
bits 127:64, so the block places sixteen SRAMs where the requirements plan
eight. The eight logical banks, their schedule and the function stay as
they are. The derivative is laid out afresh from revision 1's RTL with the
bank wrapper of ``eco/sram64``, in the base's outline and with the base's
pins. ``make GRADE=sram64 views`` writes its hand-off views into
``build/sram64/views``, with the same file names as the 1.0 GHz views. The
generated tables in this section come from the derivative's file
``integration_figures_sram64.rst``, which ``make GRADE=sram64
integration-figures`` writes from the derivative's build, sign-off run and
views.

.. list-table:: What the derivative keeps
   :header-rows: 1
   :widths: 30 70

   * - Item
     - As in revision 1
   * - Outline
     - Die 261.792 x 163.620 um, core 254.880 x 159.300 um, the same
       margins
   * - Ports, pins and pin order
     - The same names, directions and widths, every pin at the same place,
       on the same layer and with the same shape. Sign-off compares the
       ports, pins, pin order and outline with the base's final layout of
       the same run.
   * - Function, registers, ID
     - Unchanged. ID reads 0x5B7A0101.
   * - Periods and port budgets
     - ``clk_line`` 1,000 ps, ``clk_cli`` 1,250 ps, ``pclk`` and
       ``scan_clk`` 10 ns, with the same port budgets and uncertainties
   * - Supply straps
     - The same M8 and M9 widths, pitch and pin shapes

.. list-table:: What the derivative changes for the top level
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Derivative against revision 1
   * - SRAMs
     - Sixteen ``fakeram_256x64`` black boxes in place of eight
       ``fakeram_256x128``. The GDS carries no layout for either, so the top
       level merges the 256x64 SRAM's own views into the derivative's GDS.
   * - Bank columns
     - Each bank's column holds its two halves, the upper one flipped and
       standing 0.072 um above the lower one, in the base's column places
   * - Static IR drop
     - Analysed with 3 mW for each of the sixteen SRAMs, 48 mW in all
       against 24 mW, as the table below gives
   * - Power
     - Given in the table below for the derivative's workload at 1.0 GHz.
       The kit's Liberty gives each SRAM the same clock energy at either
       width, so the sixteen SRAMs draw more than the eight.
   * - Scan chains
     - The same 16 chains and ports, with other flops in each chain, as the
       chain table below gives. Test patterns are made for each layout.
   * - Timing models, netlist, SPEF
     - Written from the derivative's layout. Cell names inside the block,
       the hold cells and the spare cells' places differ.
   * - Abstract
     - The same outline, pins, pin order, pin shapes and supply pins. The
       obstructions differ in the 2.16 um band along the edge, where each
       abstract keeps its own layout's wiring.

The abstract check (``make GRADE=sram64 abstract-compare``) compares the
derivative's LEF with revision 1's, as for the grade, and fails on any
difference of outline, pins, pin order or supply pins. One abstract serves
revision 1, the grade and the derivative: ``make GRADE=sram64
abstract-common`` merges the three layouts' abstracts into
``build/sram64/views/snowbell_rfa_common.lef``, whose obstructions are the
union of the three, and checks that each layout's obstructions lie within
it. A route that clears it clears the metal of any of the three.

The ID register, the abstract's size and the pins do not tell this layout
from revision 1. The first lines of the views folder's ``README.txt`` name
the layout, and the netlist and the GDS instantiate ``fakeram_256x64``.
Keep the layout's name with the views in your own release records, and
check the SRAM cell that the netlist names when you take the views in,
since the top level must supply that SRAM's views.

.. include:: integration_figures_sram64.rst
   :start-after: .. clocks start
   :end-before: .. clocks end

.. include:: integration_figures_sram64.rst
   :start-after: .. latency start
   :end-before: .. latency end

.. include:: integration_figures_sram64.rst
   :start-after: .. power start
   :end-before: .. power end

.. include:: integration_figures_sram64.rst
   :start-after: .. modes start
   :end-before: .. modes end

.. include:: integration_figures_sram64.rst
   :start-after: .. chains start
   :end-before: .. chains end


Revision 2
==========

Revision 2, ``snowbell_rfa_rev2``, has revision 1's function and registers,
in a layout of its own, built with less power and fewer cells. Clock gates
stop the register groups that load in under half of the cycles, such as the
client FIFO's entries, and the functional ports are unclocked in scan
shift. ``make GRADE=rev2 views`` writes its hand-off views into
``build/rev2/views``, with the same file names as revision 1's views.

.. list-table:: What revision 2 keeps
   :header-rows: 1
   :widths: 30 70

   * - Item
     - As in revision 1
   * - Outline
     - Die 261.792 x 163.620 um, core 254.880 x 159.300 um, the same
       margins
   * - Ports, pins and pin order
     - The same names, directions and widths, every pin at the same place,
       on the same layer and with the same shape. Sign-off compares the
       ports, pins, pin order and outline with the base's final layout of
       the same run.
   * - Function, registers, ID
     - Unchanged. ID reads 0x5B7A0101.
   * - Periods, functional port budgets, uncertainties
     - ``clk_line`` 1,000 ps, ``clk_cli`` 1,250 ps, ``pclk`` and
       ``scan_clk`` 10 ns, the same functional budgets
   * - SRAMs, supply straps
     - Eight ``fakeram_256x128``, the same M8 and M9 straps and pin shapes

.. list-table:: What revision 2 changes for the top level
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Revision 2 against revision 1
   * - Scan shift constraints
     - In shift the functional inputs are not sampled and the functional
       outputs carry no meaning. The functional ports have no clock and no
       budget in shift. Each input must reach the block and each output
       settle within 6 ns (``set_max_delay -ignore_clock_latency``), and
       neither is checked for hold. Only ``scan_in*`` and ``scan_out*``
       keep the tester budget of 0 to 4 ns against ``scan_clk``. The
       shift models (``snowbell_rfa_shift_slow.lib`` and ``_fast``) and the
       stand-alone ``shift_*.sdc`` carry this.
   * - Clock gates inside
     - Seventeen more gates below the regional gates and on the roots.
       The insertion delay and skew that the top level balances against are
       in the clock table below. Test patterns must hold ``scan_en`` high in
       shift, as before, which opens every gate.
   * - Timing models, netlist, SPEF
     - Written from revision 2's layout. Cell names inside the block, the
       hold cells, the gate copies and the spare cells' places differ.
   * - Scan chains
     - The same 16 chains and ports, with other flops in each chain.
       Patterns are made for each layout.
   * - Abstract
     - The same outline, pins, pin order, pin shapes and supply pins; the
       obstructions near the edge differ.

The abstract check (``make GRADE=rev2 abstract-compare``) compares revision
2's LEF with revision 1's and fails on any difference of outline, pins, pin
order or supply pins. ``make GRADE=rev2 abstract-common`` merges the two
layouts' abstracts into ``build/rev2/views/snowbell_rfa_common.lef``, whose
obstructions are the union of both, and checks that each layout's
obstructions lie within it. One abstract therefore serves revision 1 and
revision 2: a route that clears the common abstract clears the metal of
either.

The ID register, the abstract and the pins do not tell revision 2 from
revision 1. The first lines of the views
folder's ``README.txt`` name the layout. Keep that name with the views in
your release records. A netlist check can tell them apart too, since
revision 2's netlist holds cells named ``u_cli_fifo.g_entry_gate[0].u_gate.u_cell``
and revision 1's does not.

.. include:: integration_figures_rev2.rst
   :start-after: .. clocks start
   :end-before: .. clocks end

.. include:: integration_figures_rev2.rst
   :start-after: .. latency start
   :end-before: .. latency end

.. include:: integration_figures_rev2.rst
   :start-after: .. power start
   :end-before: .. power end

.. include:: integration_figures_rev2.rst
   :start-after: .. modes start
   :end-before: .. modes end

.. include:: integration_figures_rev2.rst
   :start-after: .. chains start
   :end-before: .. chains end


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

The hand-off models give the latency that your timer and your clock tree
synthesis see at each clock pin. The functional models carry ``clk_line``,
``clk_cli`` and ``pclk``, and the shift models ``scan_clk``. The figures below
are read from the models' tables at the transition given in the title. They
are not the region report's figures, because the report takes late arrivals
only and drives the pin through the constraints' driving cell.

.. include:: integration_figures.rst
   :start-after: .. latency start
   :end-before: .. latency end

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

In shift mode every budget counts from the mean arrival of ``scan_clk``.

The hand-off constraints give each budget as a delay from the clock's edge at
its port, resolved against the final tree at that corner. An input's delay is
its budget plus the clock's arrival at the mean port register, and an
output's is its budget less that arrival, late for the maximum and early for
the minimum. Each file lists the arrivals it used above its port delays.
Ports that a mode holds by case analysis have no delay in that mode.

.. include:: integration_figures.rst
   :start-after: .. budgets start
   :end-before: .. budgets end

The reset pins have no budget to a clock. Each must reach its synchronizer
within one period of its own clock (1.0 ns for ``rst_line_n``, 1.25 ns for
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

Each side of the client FIFO keeps its pointer through its own reset and
clears it only while the other side no longer reads it, so after a line
reset ``cli_valid`` carries no pair a second time, whatever the skew between
the FIFO's crossing wires within their bound (specification, Client FIFO,
Restart after a reset). Every layout behaves so.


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
returns the shifted data inverted. The chains are stitched along the clock
regions after the trees are built, so each chain's port, length and
inversion follow the layout. Take them from the table below for the release
that you integrate, not from an earlier one.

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

While the line hunts for frame alignment, only the ingress region's gate is
open, and the banks, decoder port and deframer regions stop. Budget the
module's power in that state from the table below, which compares a gate-level
run of the final netlist in which the line hunts and never locks with the
workload run of the sign-off bench, both at the typical corner on the
hand-off parasitics. The figures come from the Liberty views alone. They
leave out glitches, since the runs have no cell delays, and the banks' real
power, for which the views are typical-only estimates. The sign-off power
figure above adds an estimate for each running bank on top, which does not
apply while the banks' clock is stopped. The report that the table comes
from is written by ``make power-modes``.

.. include:: integration_figures.rst
   :start-after: .. modes start
   :end-before: .. modes end


SRAM view
=========

The eight ``fakeram_256x128`` banks have a typical-only timing view, which is
used at both corners with a 10% derate. Every figure that involves a bank is
therefore an estimate: the bank read path, the bank input hold, the bank
share of the clock skew window, and the bank power, for which the IR
analysis assumes 3 mW per bank. The banks have no layout of their own and
stay black boxes in the GDS.


Hand-off views
==============

``make ECO=eco1 views`` writes the views of the revision 1 layout into its
views folder (``build/flow/eco1/views``), reads each one back and lists them
in ``views.rpt`` in the same folder. ``make views`` does the same for the
base layout in ``build/flow/views``.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``snowbell_rfa.lef``
     - Abstract with the signal pins on the die edges, M1 to M7 blocked
       inside the block and the M8 and M9 straps as the VDD and VSS pins
   * - ``snowbell_rfa.gds``
     - Final layout with every standard cell merged from the kit's GDS. The
       eight ``fakeram_256x128`` banks stay black boxes, because the kit
       gives them no layout. Merge the bank layout at the top level if
       you have one.
   * - ``snowbell_rfa.v``
     - Netlist of the final layout
   * - ``snowbell_rfa_slow.spef``, ``snowbell_rfa_fast.spef``
     - Parasitics of the final routes, extracted with the platform's rules.
       The rules hold one model, so the two files are the same.
   * - ``snowbell_rfa_slow.lib``, ``snowbell_rfa_fast.lib``
     - Timing models in functional mode
   * - ``snowbell_rfa_shift_slow.lib``, ``snowbell_rfa_shift_fast.lib``
     - Timing models in shift mode, where ``scan_clk`` clocks every flop
   * - ``func_slow.sdc``, ``func_fast.sdc``, ``shift_slow.sdc``,
       ``shift_fast.sdc``
     - Stand-alone constraints of each mode at each corner. They give each
       interface budget as a delay from the clock edge at its port,
       resolved against the final tree at that corner, and stand alone.
   * - ``snowbell_rfa_regions.rpt``
     - Region report of the final layout
   * - ``README.txt``
     - Notes on the files

.. include:: integration_figures.rst
   :start-after: .. views start
   :end-before: .. views end

The layout pictures come from ``make readme-picture`` and
``make clock-picture``, with the cells and the ``clk_line`` tree coloured by
clock region.


Timing models
-------------

Each model is written by the place-and-route tool's model writer in a
session of its own, on the extracted routes with propagated clocks and the
mode's constraints less the port driving cell. The driving cell is left
out because the model writer would add the clock port's driving cell to
every arc. The model writer gives the summed area of the cells, so the area
is then set to the die of the outline table.

Every arc counts from the clock's edge at the pin. Each input carries a setup
and a hold arc against its clock, and each output two clock-to-output arcs,
a late one and an early one, which the model writer marks with an
``sdf_cond``. The reset pins carry a setup arc only, because their release is
not checked for hold. Each clock pin carries its minimum period, its minimum
pulse width and its clock tree path. There is no combinational arc, because
no input reaches an output without passing a register.

The clock tree path is the insertion delay. Each clock pin has a
``min_clock_tree_path`` and a ``max_clock_tree_path`` group, whose rise and
fall tables give the earliest and latest clock arrival inside the block
against the transition at the pin. Your timer does not need them to time the
arcs, which already hold the latency. Your clock tree synthesis should treat
each clock pin as a sink with that insertion delay.

.. include:: integration_figures.rst
   :start-after: .. models start
   :end-before: .. models end

The models hold no path between registers inside the block, and so none of
the clock crossing exceptions, which the stand-alone constraints hold. A model covers
one mode. The functional models carry no arc on ``scan_clk``,
``scan_mode``, ``scan_en`` or ``scan_in``, because functional mode holds the
test pins low, so time shift mode at the top level with the shift models.


Timing the block alone
----------------------

To time the block as sign-off does, read the cells, the netlist, the
constraints of the mode and corner and then the SPEF. The constraints set
propagated clocks and on-chip variation.

The kit's clock gates carry a condition on their clock arc, so a gate held
open by its enable or test enable passes no clock in a timer. In shift mode
every register behind a gate would go untimed. ``scripts/clock_gate_arcs.py``
writes copies of the kit's sequential libraries without that condition, and
``make views`` puts them in the ``kit`` folder inside the views folder. Read
those copies in place of the kit's for shift-mode timing.

``make views-timing`` times the hand-off netlist, SPEF and constraints alone,
in each mode at both corners, and compares every endpoint's slack with the
sign-off run of the same layout. It fails when any endpoint differs by more
than 1 ps.


Spare cells
===========

The layout holds 51 clusters of spare cells for later metal-only changes.
The *Snowbell-RFA specification*, section Spare cells, gives their contents
and placement. A spare gate's inputs are tied low by its cluster's tie cell,
and the gates are marked so that the resizer and hold repair leave them
alone. Each spare flop is on the scan chain of its region. The table counts
the spares that are still free in the delivered layout, by the clock region
of their cluster.

.. include:: integration_figures.rst
   :start-after: .. spares start
   :end-before: .. spares end


Open limits
===========

.. list-table:: Limits and aims not met, and caveats
   :header-rows: 1
   :widths: 30 30 40

   * - Limit
     - Figure
     - Consequence for you
   * - ``clk_line`` insertion delay, 350 ps or less at the slow corner
     - Met at 324.8 ps on revision 1, 325.4 ps on the grade and 339.5 ps on
       the derivative (run 18)
     - None. Balance your tree to the latencies in the clock table.
   * - Hold slack, 0 or more with 8 ps of uncertainty
     - Met at +0.7 ps in both modes at the fast corner on revision 1, on
       one path into the bank write data, at +5.8 ps on the grade and at
       +3.9 ps on the derivative (run 18)
     - Revision 1 keeps less than 1 ps of hold above the uncertainty, so
       time it from its own views, or flat with its own SPEF for its nets.
   * - Bank timing and power
     - Typical-only view, 10% derate, 3 mW per bank assumed
     - Bank figures are estimates, see SRAM view
   * - Liberty timing models
     - No paths inside the block, so no crossing exceptions
     - Time the crossings with the stand-alone constraints
   * - Equivalence of the scan path
     - Covered by the shift simulation and the netlist trace of every chain
     - None for functional use
   * - Placed instances, about 50,000 planned
     - 68,120 on revision 1 and 67,842 on the grade, each with 918 spare
       cells, and 68,233 on the derivative with 864 (run 18)
     - None, because the outline is fixed
   * - Spare cells in the bank row
     - None in the pin channels, where a fix takes spares up to 86 um away,
       82.1 um on the derivative (run 17)
     - A later change there costs about 65 ps of wire
   * - Clocks of the 1.1 GHz grade's neighbours
     - The grade assumes 1.1 GHz and 880 MHz with the 1.0 GHz port delays in
       ps, which the requirements do not give
     - Confirm that your DSP and host clocks and port delays match before
       you take the grade
   * - Telling the grades apart
     - Same ID, cell names and abstract
     - Keep the grade's name with its views; the views' notes and
       constraints give the periods
   * - Telling the derivative from revision 1
     - Same ID, cell and file names, same periods
     - The views' notes name the layout and give its die, and the
       abstract's size is the derivative's own
