Release 1.0
===========

Release 1.0 is commit 3ba0b27. The release run cloned that commit into an
empty folder, with ``build/`` linked to an empty cache folder, and ran one
command:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record

It built the flow from synthesis to GDS, the hand-off views, the whole
sign-off in both modes at the slow, typical and fast corners, and then every
check of the project's own, the pictures and the integration figures. It
took 58 minutes 31 seconds at eight threads on eight cores and ended with
exit 0. ``--record`` wrote the run's figures to ``signoff.csv``, so the
record check had nothing to compare in this run; the next whole run compares
against them.

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    12 of 12 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  placement    4 of 4 items passed
   PASS  macros       7 of 7 items passed
   PASS  bench        17 of 17 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        5 of 5 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS snowbell_rfa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow corner, func and shift
     - +35.0 ps and +939.3 ps
   * - Hold slack, fast corner, both modes
     - +9.2 ps
   * - Clock skew, the command's own figure
     - 65.0 ps
   * - Power on the workload
     - 96.8 mW, 44.6 mW of it in the banks
   * - Static IR drop
     - 1.53%, 10.7 mV
   * - Placed cells, cell area, utilization
     - 71,877, 11,439 um2, 56.3%
   * - Die
     - 261.792 x 163.620 um, 42,834.4 um2
   * - DRC violations, router markers
     - 0, 0
   * - Line and branch coverage
     - 100% and 99.0%
   * - Mutants caught
     - 28 of 30, and 19 of 20 in control logic (27 of 30 and 19 of 20
       before the new bench checks)

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Region report, on the hand-off SPEF
     - pass: clk_line insertion 328.2 ps, skew 47.9 ps, clk_cli 226.7 ps
       and 8.0 ps, gate trunk spread 0.1 ps, 98.6% of clk_line flops gated
   * - SLVT share
     - 1.5%, pass
   * - Utilization
     - 56.3%, core and die 1.600:1, pass
   * - Four-state reset check
     - pass, 4,284 line-edge checks
   * - Scan shift through all 16 chains of the final netlist
     - 19,184 bits, pass; the copy with one link broken fails
   * - Floorplan and scan targets
     - pass, longest chain 1,099 flops
   * - Gap count reset proof
     - pass, by k-induction
   * - Counter saturation bench
     - pass in both simulators
   * - Gated-clock monitor
     - pass in six bench runs
   * - Hand-off views timed alone against sign-off
     - pass, every endpoint of both modes at both corners within 0.001 ps
   * - View check on damaged copies
     - each of seven damaged copies fails, as it must
   * - Stand-alone timing with one budget 5 ps tighter
     - fails by 5.001 ps, as it must

The region report reads the hand-off SPEF, which is extracted as sign-off
extracts. Its clock regions on the release layout:

.. code-block:: text

   clock     region       trunk   sinks  flops  banks insertion      mean     skew  result
   clk_line  ingress       53.0    5667   5667      0     315.3     312.0      7.5  pass
   clk_line  banks         52.9    3269   3261      8     325.5     319.5     45.1  pass
   clk_line  decport       52.9    1028   1028      0     314.8     311.2     10.1  pass
   clk_line  deframer      53.0    5214   5214      0     328.2     324.0     16.0  pass
   clk_line  ungated          -     217    217      0     317.6     316.0      4.7  pass
   clk_line  all              -   15395  15387      8     328.2     317.7     47.9  pass
   clk_cli   all              -     665    665      0     226.7     223.3      8.0  pass

The clk_line insertion meets the specification's 350 ps and misses the
320 ps design aim of run 04 by 8.2 ps; the skew meets both its limit and
its 70 ps aim.

Hand-off views
--------------

.. code-block:: text

   README.txt                             2404 bytes
   func_fast.sdc                          8205 bytes
   func_slow.sdc                          8216 bytes
   shift_fast.sdc                         3161 bytes
   shift_slow.sdc                         3140 bytes
   snowbell_rfa.gds                  132826924 bytes
   snowbell_rfa.lef                     394925 bytes
   snowbell_rfa.v                      9517888 bytes
   snowbell_rfa_fast.lib               5657145 bytes
   snowbell_rfa_fast.spef            132958781 bytes
   snowbell_rfa_regions.rpt               1540 bytes
   snowbell_rfa_shift_fast.lib         5546861 bytes
   snowbell_rfa_shift_slow.lib         5702150 bytes
   snowbell_rfa_slow.lib               5528523 bytes
   snowbell_rfa_slow.spef            132958781 bytes

The picture in the README and ``images/readme_layout.png`` come from this
run's ``make readme-picture``, ``images/clock_tree_run05.png`` from its
``make clock-picture``, ``images/final_layout.png`` from its
``make layout-picture``, and ``doc/integration_figures.rst`` from its
build.

Not run
-------

The release run did not run the early sign-off, the placed-netlist
equivalence or the failing twins of the four-state, floorplan, proof,
counter and gate checks, which CI runs on every commit. CI ran on a clean
clone of commit bf3cf05, which adds a tools note and a CI tool check to this
commit, in 8 minutes 43 seconds at six threads, and passed all 15 steps. The integration figures
were written again from this run's build with the generator of commit
a8f0f30, which also reads the hand-off views. The sign-off DRC deck ran on
92 of the die's 459 windows, as it does for a die of this size, and the
static IR drop was fed over the M9 pin shapes of each supply with no bump
map.
