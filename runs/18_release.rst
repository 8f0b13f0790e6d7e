Release 1.4
===========

Release 1.4 is commit 7fe5822, for the base layout (revision 0), revision 1,
the 1.1 GHz speed grade and the compact derivative of revision 1. The release
run cloned that commit into an empty folder, with ``build/`` linked to an
empty cache folder, and ran one command:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record CPUS=0-14

``CPUS`` only pins the run to fifteen cores, and every layout step ran at
the default of four threads. The run built the grade and the derivative from
synthesis to their views beside the base, made revision 1 on the base's final
database, and signed off the base and revision 1 side by side. The grade's
sign-off started 88 minutes in, when the base's had ended, and the
derivative's 93 minutes in, when revision 1's had ended, so that no more than
two sign-offs ran at once. Each sign-off was followed by every check of the
project's own on its own layout.

.. list-table:: Time and memory of the release run
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Figure
   * - Whole run, wall clock
     - 168 min 30 s, exit 0
   * - Base and revision 1 built
     - after 19 min
   * - Grade and derivative built
     - after 20 min
   * - Sign-off run time, base and revision 1 side by side
     - 3,368 s and 3,592 s
   * - Sign-off run time, grade and derivative side by side
     - 3,708 s and 3,740 s
   * - Peak memory in use, sampled every 10 s
     - 36,246 MB of 48,330 MB, 48 minutes in, with the base's and revision
       1's sign-offs running

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS snowbell_rfa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS snowbell_rfa_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS snowbell_rfa_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS snowbell_rfa_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff-layout: base exit 0
   signoff-layout: eco1 exit 0
   signoff-layout: grade 1100 exit 0
   signoff-layout: derivative compact exit 0

``--record`` wrote each configuration's figures to ``signoff.csv``. The
base's, revision 1's and the grade's 17 rows each came out equal to run
15's, and the derivative's 17 rows are new. The derivative's sign-off judged
the die area goal and kept the ports against the base's final DEF of the
same run:

.. code-block:: text

   PASS  frozen       1 of 1 items passed, 243 s
   PASS  goals        3 of 3 items passed, 0 s
         die_area_um2 37498 (at most 37500)
   PASS  slack        42 of 42 items passed, 906 s
   PASS  drc          3 of 3 items passed, 2979 s

Every project check passed on each layout, each with its failing copy where
it has one. On the derivative these were the region report, SLVT share,
utilization against 64%, the four-state check, scan shift and the netlist
trace of all 16 chains, the floorplan and scan targets with the outline's
die area goal, the gap count proof, the counter and gated-clock benches, the
hand-off views timed alone and read back, power while the line hunts, the
hold-cell breakdown, leakage, and the port order check with its five failing
copies. The view check now also reads the layout's die in the views' notes,
and its new failing copy with another die was found on all four layouts.

The final DEFs of this run have these SHA-256 digests, so that a later run
can be compared byte for byte:

.. code-block:: text

   e19d941debd30f78b09850dee5716bc04ab6d9a028343c74c592ba8135352a5e  base
   3b499dfb064081fe1e5b6c154c6f559059f382e745ff7140da44b4d6e33c62a6  revision 1
   f7533a5e78461788705830d20484904e710be164e1faca5a33e57a228d0274da  grade
   78a367cd18cc6a1046b96553ec9971d2222c0d05875b61eedce392ef1441483e  derivative

The derivative's layout gave the same picture, byte for byte, and the same
sign-off figures as the trial of run 17, so the pictures of run 17 stand for
it. A development build on another cache folder, from the same layout
scripts before this release's changes of the checks, gave the same digests
for the base and the derivative.

Derivative against revision 1
-----------------------------

Both layouts run revision 1's function at 1,000 and 1,250 ps. Timing, power
on the workload, IR drop, wire length and DRC are sign-off's. The region
report reads the hand-off SPEF. Power while the line hunts, leakage, hold
cells, SLVT share and the spare cells come from the project's checks. The
cell density is the area of the standard cells and taps over the area of the
placement rows, which leave out the bank row and its halos. Revision 1 is a
metal-only change of the base, so its overflow is the base's global route.

.. list-table:: Revision 1 against the compact derivative, release run 18
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision 1
     - Derivative
   * - Die
     - 261.792 x 163.620 um, 42,834.4 um2
     - 244.944 x 153.090 um, 37,498.5 um2 (12.5% less)
   * - Utilization
     - 55.8%
     - 64.0%
   * - Cell density in the placement rows
     - 40.6%
     - 49.7%
   * - Placed instances
     - 68,120
     - 68,233
   * - Cell area
     - 11,254.6 um2
     - 11,256.1 um2
   * - Wire length
     - 597,398 um
     - 589,484 um
   * - Global route overflow, final, and use of the routing resources
     - 0, 14.7%
     - 0, 17.0%
   * - Router violations and sign-off DRC count
     - 0 and 0
     - 0 and 0
   * - Setup, slow corner, func and shift
     - +72.2 and +844.0 ps
     - +114.8 and +987.1 ps
   * - Setup, fast corner, func and shift
     - +362.3 and +994.4 ps
     - +369.9 and +994.1 ps
   * - Hold, fast corner, func and shift
     - +0.7 and +0.7 ps
     - +3.9 and +3.9 ps
   * - Hold, slow corner, func and shift
     - +14.5 and +14.5 ps
     - +18.9 and +18.9 ps
   * - ``clk_line`` insertion and skew, all sinks
     - 324.8 and 39.8 ps
     - 339.5 and 56.6 ps
   * - ``clk_cli`` insertion and skew
     - 247.1 and 11.1 ps
     - 229.6 and 9.7 ps
   * - Gate trunk arrival spread, flops behind a gate
     - 0.2 ps, 98.6%
     - 0.1 ps, 98.6%
   * - Power on the workload, of which banks
     - 96.34 mW, 44.60 mW
     - 96.79 mW, 44.63 mW
   * - Power while the line hunts against the workload run
     - 27.40 against 73.74 mW
     - 27.47 against 74.21 mW
   * - Closed regions while the line hunts
     - 20.14 to 0.31 mW
     - 20.25 to 0.31 mW
   * - Leakage, SS and TT
     - 1.643 and 1.099 mW
     - 1.673 and 1.104 mW
   * - Hold delay cells
     - 3,615
     - 3,996
   * - Static IR drop
     - 1.28% (8.96 mV)
     - 1.48% (10.37 mV)
   * - SLVT share
     - 3.0%
     - 3.9%
   * - Spare cells
     - 918 in 51 clusters, 23.1 um apart at most
     - 864 in 48 clusters, 21.8 um apart at most
   * - Sign-off run time, each beside another sign-off
     - 3,592 s
     - 3,740 s

The derivative holds the same cells in an eighth less area, so its rows are
denser and its routing resources busier, yet the wire is 1.3% shorter and
setup at the slow corner is 42.6 ps better. Its ``clk_line`` tree is 14.7 ps
longer and its skew 16.8 ps larger, both within their limits. The hold
repair aimed at 7 ps against revision 1's 5 ps, so the derivative has 381
more hold cells and keeps +3.9 ps at the fast corner, above the +2 ps aimed
at. Its IR drop rises, since fewer supply straps carry the same current.

What was not run
----------------

The sign-off's ``pin_order`` item is not in the derivative's configuration,
since the decoder ports' interleaving on the north edge changes (run 17).
The project's port order check stands in. The derivative's early sign-off
on its placement is no longer a CI step, since CI took 23.6 minutes with it.
CI without it took 16.8 minutes on a clean clone of commit 7fe5822, and all
18 steps passed.
The base, revision 1 and the grade were compared with run 15 by their
sign-off records, not by their DEFs, since run 15's DEFs were not kept.
