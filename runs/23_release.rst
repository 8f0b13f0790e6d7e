Release 1.5
===========

Release 1.5 is commit 604ea66, for the base layout (revision 0), revision 1,
the 1.1 GHz speed grade, the compact derivative and the memory derivative of
revision 1. The release run cloned that commit into an empty folder, with
``build/`` linked to an empty cache folder, and ran one command:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record CPUS=0-14

``CPUS`` only pins the run to fifteen cores, and every layout step ran at
the default of four threads. The run built the grade and the two
derivatives from synthesis to their views beside the base, made revision 1
on the base's final database, and signed off the base and revision 1 side by
side. The grade's sign-off started 73 minutes in, when the base's had
ended, the memory derivative's 87 minutes in, when revision 1's had ended
and the base's own checks too, and the compact derivative's 135 minutes in,
when the grade's had ended. No more than two sign-offs and three layouts
were at work at once. Each sign-off was followed by every check of the
project's own on its own layout.

.. list-table:: Time and memory of the release run
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Figure
   * - Whole run, wall clock
     - 196 min 6 s (11,766 s), exit 0
   * - Base and revision 1 built, with their views
     - after 17 min
   * - Grade and derivatives built, with their views
     - within 18 min
   * - Sign-off run time, base and revision 1 side by side
     - 3,199 s and 3,263 s
   * - Sign-off run time, grade and memory derivative side by side
     - 3,476 s and 3,511 s
   * - Sign-off run time, compact derivative
     - 2,338 s, for most of it beside the memory derivative's checks alone
   * - Peak memory in use, sampled every 10 s
     - 35,193 MB of 48,330 MB, 98 minutes in, with the grade's and the memory derivative's
       sign-offs running

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS snowbell_rfa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS snowbell_rfa_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS snowbell_rfa_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS snowbell_rfa_sram64: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS snowbell_rfa_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff: base exit 0, eco1 exit 0, grade1100 exit 0, sram64 exit 0, compact exit 0, after 196 min

``--record`` wrote each configuration's figures to ``signoff.csv``. The
rows of the base, revision 1, the grade and the compact derivative came out
equal to run 18's, and the memory derivative's 17 rows are new. The final
DEFs of the four released layouts kept run 18's digests, byte for byte, and
the memory derivative's is the one of its trial (run 22):

.. code-block:: text

   e19d941debd30f78b09850dee5716bc04ab6d9a028343c74c592ba8135352a5e  base
   3b499dfb064081fe1e5b6c154c6f559059f382e745ff7140da44b4d6e33c62a6  revision 1
   f7533a5e78461788705830d20484904e710be164e1faca5a33e57a228d0274da  grade
   78a367cd18cc6a1046b96553ec9971d2222c0d05875b61eedce392ef1441483e  compact derivative
   2742249ce4906313d524552de4ddaeea1902025bcb600aa31c8a076e2c3edffd  memory derivative

The memory derivative's sign-off judged its constraints with
``fakeram_256x64`` derated by name (``sdc``, 23 items), proved its routed
netlist equal to its own RTL (``equiv``), ran the locked testbench on it
with mutants, coverage and the workload, and kept the ports, pins, pin order
and outline against the base's final DEF of the same run (``frozen``, four
items). Its hold stage on sign-off's extraction read -0.45 ps on four ends
and padded them with four hold cells, as in run 22.

Memory derivative against revision 1
------------------------------------

Both columns come from this run. Revision 1's figures are the base's except
where the change itself moves them (wire length). Bank timing rests on the
SRAMs' typical-only views with a 10% derate, and power and IR drop on their
Liberty and the limits' 3 mW each, so every figure that involves an SRAM is
an estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision 1
     - Memory derivative
   * - SRAMs
     - 8 ``fakeram_256x128``
     - 16 ``fakeram_256x64``
   * - Placed instances, cell area
     - 68,120, 11,254.6 um2
     - 69,663, 11,373.2 um2
   * - Utilization
     - 55.8%
     - 56.1%
   * - Wire length
     - 597,398 um
     - 582,308 um
   * - Global route overflow, router markers, DRC
     - 0, 0, 0
     - 0, 0, 0
   * - Setup, SS, functional and shift
     - +72.2 ps, +844.0 ps
     - +45.0 ps, +939.3 ps
   * - Setup, FF, functional and shift
     - +362.3 ps, +994.4 ps
     - +378.5 ps, +987.5 ps
   * - Hold, FF, functional and shift
     - +0.7 ps, +0.7 ps
     - +4.5 ps, +4.5 ps
   * - Hold, SS, functional and shift
     - +14.5 ps, +14.5 ps
     - +23.9 ps, +16.9 ps
   * - Worst bank read path, SS, functional
     - +519.7 ps
     - +527.1 ps from the lower halves, +534.4 ps from the upper halves
   * - ``clk_line`` insertion and skew, all four regions with the SRAM
       clock pins
     - 324.8 ps, 39.8 ps, 8 SRAM clock pins
     - 332.8 ps, 58.8 ps, 16 SRAM clock pins
   * - ``clk_cli`` insertion and skew
     - 247.1 ps, 11.1 ps
     - 257.4 ps, 11.2 ps
   * - Gate trunk spread, ``clk_line`` flops behind a gate
     - 0.2 ps, 98.6%
     - 0.1 ps, 98.6%
   * - Banks tree: register sinks, leaves, levels
     - 3,263, 118, 4
     - 3,265, 122, 3
   * - Hold cells, of which at bank inputs
     - 3,615, 813
     - 4,276, 906
   * - Power on the workload, sign-off, of which in the SRAMs
     - 96.3 mW, 44.6 mW
     - 140.8 mW, 88.8 mW
   * - Power on the workload, the project's report at TT, of which the
       banks' dynamic power
     - 73.7 mW, 19.8 mW
     - 94.4 mW, 39.1 mW
   * - Power while the line hunts; closed regions
     - 27.4 mW; 20.14 to 0.31 mW
     - 28.9 mW; 20.13 to 0.31 mW
   * - Leakage, SS and TT
     - 1.643 and 1.099 mW
     - 2.673 and 2.129 mW
   * - Static IR drop
     - 1.28% (9.0 mV), 3 mW for each of 8 SRAMs
     - 1.97% (13.8 mV), 3 mW for each of 16 SRAMs
   * - SLVT share
     - 3.0%
     - 3.0%
   * - Spare cells
     - 918 in 51 clusters, 22.9 um apart at most
     - 918 in 51 clusters, 22.9 um apart at most
   * - Sign-off run time
     - 3,263 s
     - 3,511 s

The derivative's timing differs little from revision 1's. Its worst setup
path is the hunter's, as in revision 1, and the bank reads keep about half a
cycle from either half. Its hold at FF is the one that its own stage on
sign-off's extraction left, where revision 1 keeps the +0.7 ps that the base
left. The sixteen SRAMs double the SRAMs' power and leakage, since the kit's
Liberty gives each SRAM the same clock energy and leakage at either width,
and the IR drop rises from 1.28% to 1.97% with 48 mW of SRAM load against
24 mW, a little above the specification's scaled estimate of 1.8 to 1.9% and
below its bound of about 2.6%. Power while the
line hunts changes little, since the banks' gate is closed then.

The layout picture shows the sixteen SRAMs in the base's eight columns,
each column's two halves numbered by bank, with the cells coloured by clock
region as in the README's picture. The clock tree picture colours the cells
by tree.

.. image:: images/sram64_layout_run23.png
   :width: 640

.. image:: images/sram64_clock_tree_run23.png
   :width: 640

Project checks
--------------

Every check of the project's own passed on every layout, each failing copy
failing as it must: on the memory derivative the region report with the
sixteen SRAM clock pins in the banks region, SLVT share, utilization,
leakage, the four-state check, scan shift and scan trace through the 16
chains, the floorplan and scan targets with the halves' orientation, gap and
keep-outs and every SRAM signal pin on the M4 tracks, the hold-cell
breakdown, the power while the line hunts, the hand-off views timed alone,
the abstract compare against revision 1's, the common abstract of revision
1, the grade and the derivative, and the bank testbench on the two-SRAM
wrapper with its crossed-read copy.

What was not run
----------------

The sign-off's ``pin_order`` item is not used for the compact derivative,
as in run 18. The memory derivative's early sign-off runs in CI, not in this
run. The spare cells' reach into the bank channels was not measured on the
memory derivative.
