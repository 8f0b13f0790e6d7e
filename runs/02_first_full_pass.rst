First full pass to GDS and sign-off
===================================

The design was carried from synthesis through scan stitching, clock trees,
timing repair at both corners, routing, fill and the GDS merge, and the whole
sign-off ran on the result. This record covers the first routed layouts, the
faults they showed and the rebuild of commit a00e7d7 that the README's
figures come from.

First routed layouts
--------------------

The first routed layout met setup and hold in both modes, but the sign-off
run on it left two checks open.

.. code-block:: text

   OPEN  drc   fail rule/M6.W.2: 157 of 'Max. vertical width of M6 : 640nm'
               fail rule/V7.M7.EN.1: 21 of 'Min. enclosure of V7 by M7 on at
               least two opposite sides : 11nm'
   OPEN  electrical  fail slew/func/SS: 9 pins over; worst rebuffer965/A
               0.4024 ns (at most 0.32)

Every DRC marker lay in the power grid. The grid joined the M5 stripes
straight to the M8 straps, and each such stack left an M6 and an M7 pad as
tall as the 1.6 um M8 strap, which breaks the kit's 640 nm width limit on M6
and its V7 enclosure rule. The grid now carries the M6 mesh through M7 straps
of 0.544 um to M8 and M9, with the via pitches that the kit needs, and M7
stays a signal layer elsewhere. The slew misses came from timing repair, which
had removed the port buffer of ``rst_line_n`` and left a few long repair
chains. The clock stage now keeps every port buffer.

An earlier layout also had ``scan_clk`` buffered as data, so the three trees
were up to 510 ps apart in shift and shift hold missed by 440 ps. The clock
stage now gives the scan clock its own branches to the three root muxes.

Rebuild of commit a00e7d7
-------------------------

.. list-table:: Figures by stage, from the flow's own report
   :header-rows: 1

   * - Stage
     - Setup WNS slow
     - Hold WNS slow
     - Hold WNS fast
     - Cells
     - Utilization
     - SLVT
   * - Placement, ideal clocks
     - +47.5 ps
     - −6.7 ps
     - −12.7 ps
     - 60,634
     - 54.1%
     - 2.6%
   * - Scan stitch
     - +37.2 ps
     - −6.7 ps
     - −12.5 ps
     - 60,682
     - 54.1%
     - 2.6%
   * - Clock trees and repair
     - +30.1 ps
     - +22.9 ps
     - positive
     - 68,364
     - 55.8%
     - 2.3%
   * - Routed and filled
     - +28.4 ps
     - +25.1 ps
     - +9.8 ps
     - 71,884
     - 56.3%
     - 2.2%

The routed design has no global-route overflow and no router markers. Its
outline is a core of 254.880 x 159.300 um inside a die of 261.792 x
163.620 um, both 1.600:1, with 11,452 um2 of cells after hold repair beside
11,236 um2 of banks. Shift mode has 619 ps of setup slack and 9.1 ps of hold
slack at the fast corner. Of the growth from placement, about 2,200 cells are
port buffers, 6,400 hold cells and 800 clock cells.

The region report on this layout gives, in late arrivals at the slow corner:

.. code-block:: text

   clock     region       trunk   sinks  flops  banks insertion      mean     skew
   clk_line  ingress       52.9    5667   5667      0     348.9     345.7      6.8
   clk_line  banks         52.8    3269   3261      8     341.2     331.3     69.7
   clk_line  decport       52.9    1028   1028      0     329.8     325.4      7.6
   clk_line  deframer      52.9    5214   5214      0     347.0     343.5      8.3
   clk_line  ungated          -     217    217      0     350.0     348.0      5.8
   clk_line  all              -   15395  15387      8     350.0     340.6     78.5
   clk_cli   all              -     665    665      0     225.5     222.5      7.6

The clk_line insertion of 350.0 ps meets the limit only to the rounding of
the report, which counts it as a miss, and run 03 looks into it. The four
gates' trunk arrivals lie within 0.1 ps, and 98.6% of the clk_line flops sit
behind a regional gate.

Sign-off
--------

The first whole sign-off run on this layout failed only because the pending
list still held rows for drc, electrical and record, under which nothing
failed any more. It wrote the figures to ``signoff.csv``. With those rows
removed, the second run (``signoff run signoff/snowbell_rfa.toml``, 37
minutes at eight cores) gave:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  bench        17 of 17 items passed
   PASS  crossings    12 of 12 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        5 of 5 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed
   SIGNOFF PASS snowbell_rfa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow corner, func and shift
     - +39.5 ps and +628.6 ps
   * - Hold slack, fast corner, both modes
     - +9.7 ps
   * - Clock skew, the command's own figure
     - 58.2 ps
   * - Power on the workload
     - 97.1 mW, 44.6 mW of it in the banks at 3 mW each plus Liberty
   * - Static IR drop
     - 1.53%, 10.7 mV
   * - DRC markers in rules that stock blocks do not break
     - 0
   * - Line and branch coverage
     - 100% and 99.0%
   * - Mutants caught
     - 27 of 30, and 18 of 20 in control logic

The outline was then fixed at RTL freeze in the flow settings. A rebuild with
the fixed outline gave the same final DEF, byte for byte (sha256 888fa637...),
so this sign-off holds for the frozen flow too.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Region report
     - Miss: clk_line insertion 350.0 ps, the rest met
   * - SLVT share
     - 2.2%, pass
   * - Utilization
     - 56.3%, core and die 1.600:1, pass
   * - Scan shift through all 16 chains of the final netlist
     - 19,184 bits, pass; a copy with one link broken fails
   * - Floorplan and scan targets on the stitched placement
     - pass; a turned bank and a chain of 1,101 flops fail
   * - Four-state reset check
     - pass; enable registers without reset fail
   * - Bank test
     - pass in the four-state simulator

Not run
-------

Flat timing across a hierarchy does not apply, because the block is one flat
level. The sign-off DRC deck ran on 92 of the die's 459 windows, as it does
for a die of this size. Static IR drop was fed over the 12 M9 pin shapes of
each supply, which are the block's supply pins, with no bump map.
