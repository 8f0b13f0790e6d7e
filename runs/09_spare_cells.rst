Spare cells in the base layout
==============================

Release 1.2 adds spare cells to the base layout, so that a later change of
function can be made on the metal masks alone. The placement stage adds them
right after global placement (``flow/spares.tcl``), as the specification's
section Spare cells sets out: 51 clusters of 18 cells, 45 on a grid of
23.2 x 22.8 um and one at each of six control units.

Runs
----

The first three placement runs stopped in the new script, and each stop
changed it:

- The script read the database handle under a name that the placement
  script does not set.
- The scan stitch could not move a spare flop's scan input off the
  cluster's tie net, which is marked so that the resizer leaves it alone
  (ODB-0372). The spare flop's scan input now starts on its own output, as
  the scan swap leaves every other flop, and the stitch links it.
- With the scan input left open, the placement's check found 51
  unconstrained endpoints.

The first complete build then gave a routed layout with every spare placed.
Its trial sign-off was stopped, because a floorplan check made while it ran
rebuilt the placement under it. An independent review of that layout (the
design review, section Spare cells and revision 1) moved each control unit's
cluster from the mean place of the unit's cells onto the unit's cell nearest
it, since the clock-control cluster had landed over the banks, and clocked
the unit's spare flop as most of the unit's flops.

The trial sign-off of that second layout gave 28 checks passed, with only
``record`` failing on the moved figures, but two project checks failed:

.. code-block:: text

   clk_line  deframer      53.1    5230   5230      0     379.4     376.4     10.8  MISS
   clk_line  all              -   15442  15434      8     379.4     370.9     42.3  MISS
   clk_line insertion                    379.4 ps <=   350 ps  MISS
   hold_breakdown: FAIL, shift_fast: hold cell spare_0_13_hb1xp67 is not connected

The hold-cell breakdown took the free spare delay cells for hold cells. It
now leaves out a delay cell whose input is still on its cluster's tie (102
of them).

The insertion delay rose by 53 ps in every ``clk_line`` region, because the
trees are balanced up to the latest, and the deframer tree had gone from two
levels to four (114 to 121 ps at the tree stage in release 1.1, 166 to 172 ps
here). With the 16 deframer spare flops unclocked, the same placement gave
135 to 139 ps and three levels, so the spare sinks and the placement that
they shift each cost part of it. The tree builder fills leaf clusters up to
64 sinks. At the tree stage, clusters of at most 32, 40, 48 and 56 sinks
gave the latest tree 506, 500, 503 and 493 ps, against 547 ps at the
default and 492 ps in release 1.1. Two other settings were tried and gave
526 ps (largest cluster span 40 um) and 529 ps (80 um between tree cells).
At 56 sinks the deframer tree has two levels again, and the routed layout
read 321.1 ps of ``clk_line`` insertion with 39.7 ps of skew on the router's
extraction, and +61.0 ps of setup after routing. ``CTS_CLUSTER_SIZE`` is 56
from commit 4079ec8.

Spare set
---------

.. list-table:: Spare clusters of the release layout
   :header-rows: 1

   * - Quantity
     - Figure
   * - Clusters
     - 51: 45 on the grid, 6 at control units
   * - Cells
     - 918, 18 a cluster
   * - Nearest neighbour, farthest cluster
     - 23.1 um (30 um allowed)
   * - Reach from a cell outside the bank row
     - 21.5 um at most
   * - Reach in the bank row's channels
     - 41 um at the median, 86 um at most

The counts by clock region are in the specification, and the floorplan
check (``make check-floorplan``) confirms the contents, keep-outs, spacing,
share and spare flops of each build.

The scan chains take the 51 spare flops. ``clk_line`` holds 15,432 flops, so
its 14 chains cannot stay within 1,100 each, and the bound is now 1,110. The
stitch cut them into chains of 1,101 to 1,110 flops with three region
crossings, where release 1.1 had four.

The release run of this layout (run 11) gives the table of placed cells,
cell area, utilization, slack in both modes at both corners, region report,
power and hold cells against release 1.1.
