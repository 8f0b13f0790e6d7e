Release 1.3
===========

Release 1.3 is commit b8cdb2c, for the base layout (revision 0), revision 1
and the 1.1 GHz speed grade of revision 1. The release run cloned that
commit into an empty folder, with ``build/`` linked to an empty cache
folder, and ran one command:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record CPUS=0-14

``CPUS`` only pins the run to fifteen cores, and every layout step ran at
the default of four threads. The run built the grade from synthesis to its
views beside the base, made revision 1 on the base's final database, signed
off the base and revision 1 side by side, and started the grade's sign-off
when the first of them had ended, so that no more than two sign-offs ran at
once. Each sign-off was followed by every check of the project's own on its
own layout. The run took 135 minutes
36 seconds and ended with exit 0. The base and revision 1 were built after
18 minutes and the grade after 19, and the grade's sign-off started 75
minutes in, when the base's had ended.

The base and revision 1 equal those of release 1.2: their final DEFs are
byte-identical to run 11's, with the same 68,120 placed cells, region report,
slack and 11 rerouted nets. The grade's final DEF is byte-identical to the
trial layout of runs 13 and 14.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS snowbell_rfa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS snowbell_rfa_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS snowbell_rfa_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``--record`` wrote each configuration's figures to ``signoff.csv``, so the
record check had nothing to compare in this run. The base's and revision 1's
rows came out equal to run 11's, and the grade's 17 rows are new. Every
project check passed on each layout, each with its failing copy where it has
one, and on the grade also the abstract compare and the common abstract:

.. code-block:: text

   signoff-layout: base exit 0
   signoff-layout: eco1 exit 0
   signoff-layout: grade 1100 exit 0
   abstract_compare: PASS, 11 of 11 items match
   abstract_common: PASS, wrote build/grade1100/views/snowbell_rfa_common.lef

Grade against the base
----------------------

The base is signed off at 1,000 and 1,250 ps, the grade at 909 and
1,136 ps. Timing is sign-off's, the region report the project's on the
hand-off parasitics, power sign-off's on the workload at each layout's own
period, and the hunt and leakage figures the project's reports.

.. list-table:: Base at 1.0 GHz against the grade at 1.1 GHz, release run
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Base
     - Grade
   * - Placed instances
     - 68,120
     - 67,842
   * - Cell area
     - 11,255 um2
     - 11,239 um2
   * - Utilization
     - 55.8%
     - 55.8%
   * - SLVT share
     - 3.0% (2,058 cells)
     - 3.5% (2,357 cells)
   * - Setup, slow corner, func and shift
     - +72.2 and +844.0 ps
     - +42.7 and +814.9 ps
   * - Setup, fast corner, func and shift
     - +362.3 and +994.4 ps
     - +288.2 and +898.8 ps
   * - Hold, fast corner, func and shift
     - +0.7 and +0.7 ps
     - +5.8 and +5.8 ps
   * - Hold, slow corner, func and shift
     - +14.5 and +14.5 ps
     - +13.2 and +13.2 ps
   * - clk_line insertion and skew
     - 324.8 and 39.8 ps
     - 325.4 and 50.0 ps
   * - clk_cli insertion and skew
     - 247.1 and 11.1 ps
     - 250.5 and 9.8 ps
   * - Gate trunk spread, flops gated
     - 0.2 ps, 98.6%
     - 0.2 ps, 98.6%
   * - Power on the workload
     - 96.3 mW
     - 105.0 mW
   * - Power while the line hunts, against the workload, Liberty views
     - 27.4 and 73.7 mW
     - 29.7 and 80.3 mW
   * - Leakage at SS and TT, banks' 1.031 mW included
     - 1.643 and 1.099 mW
     - 1.668 and 1.103 mW
   * - Hold delay cells
     - 3,615
     - 3,816
   * - Static IR drop, bank estimate
     - 1.28% (9.0 mV), 3 mW a bank
     - 1.57% (11.0 mV), 3.3 mW a bank

The grade lost 29.5 ps of setup for the 91 ps by which the line period
shrank, and its worst path is still the hunter's popcount behind
``search_set[0]``. Its hold repair aimed at 7 ps, and sign-off read +5.8 ps,
1.2 ps less, where the base lost 4.5 ps from its 5.2 ps. The grade holds
201 more hold cells: 125 more between registers of two regions, 68 more at
the output ports and 19 more at the clock crossings, with 16 fewer at the
bank inputs. Power on the workload grows by 9%, mostly with the clock rate.
The cells' own leakage, without the banks' fixed 1.031 mW, grows by 4% at SS
and 6% at TT, because the grade holds 299 more SLVT cells (3.5% of the
cells against 3.0%).

Pictures
--------

The grade's final layout, with the cells coloured by clock region, and its
``clk_line`` tree, both from ``make GRADE=1100 readme-picture clock-picture``
in the release run. Revision 1's pictures are unchanged from run 11.

.. image:: images/grade_layout_run15.png
   :alt: Final layout of the 1.1 GHz grade, cells coloured by clock region

.. image:: images/grade_clock_tree_run15.png
   :alt: clk_line tree of the 1.1 GHz grade by region

Memory and time
---------------

The run sampled the memory in use every 10 seconds. It peaked at 36,897 MB
of the machine's 48,330 MB while the base and revision 1 were signed off
side by side, and the largest single process took 11.2 GB. Three sign-offs
at once would not have fitted, so the grade waited for the first of the two.

What was not run
----------------

The run made no ATPG patterns, and the grade's scan chains, like the base's,
rest on the shift simulation and the netlist trace. Equivalence in CI covers
the base's placed netlist only. The common abstract was checked against the
two layouts' own abstracts, not routed against at a top level.
