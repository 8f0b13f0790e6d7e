Base clock trees at 44 sinks, and the release run of the base and revision 1
============================================================================

Run 30 left the base and revision 1 at 355.3 ps of ``clk_line`` insertion
against 350 ps, because the deframer tree had four buffer levels below its
spine tap. The tree builder's levels follow the number of leaf clusters, so
only the leaf cluster limit was tried, at the tree stage, on run 30's scan
database of the base, each in a folder of its own (``make cts
CTS_CLUSTER_SIZE=N BUILD=...``), at four threads.

.. list-table:: Tree stage on the same placement, placement parasitics
   :header-rows: 1
   :widths: 30 35 35

   * - Leaf cluster limit
     - Deframer tree, tree stage figure
     - Aim of the tree balance
   * - 32
     - 498.4 ps
     - 488.2 ps
   * - 40
     - 492.7 ps
     - 482.5 ps
   * - 44
     - 492.5 ps
     - 482.3 ps
   * - 48
     - 534.9 ps
     - 524.6 ps
   * - 52
     - 533.5 ps
     - 523.3 ps
   * - 56, run 30
     - 514.5 ps
     - 504.3 ps
   * - 64
     - 497.1 ps
     - 486.8 ps

The tree stage's figures count from a different reference than the region
report's and are compared only with each other. 40 and 44 were each taken
on through routing and the last hold stage, and the final DEF extracted as
sign-off extracts it:

.. list-table:: Routed at 40 and 44 sinks, region report on sign-off's extraction
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 40 sinks
     - 44 sinks
   * - ``clk_line`` insertion and skew
     - 329.2 ps, 50.0 ps
     - 331.2 ps, 55.1 ps
   * - ``clk_cli`` insertion and skew
     - 247.2 ps, 10.8 ps
     - 241.0 ps, 10.6 ps
   * - Setup at SS, functional, before the last hold stage
     - +51.1 ps
     - +44.4 ps
   * - Hold cells added by the last hold stage
     - 411, for -4.0 ps in shift at FF
     - 50

Both meet the insertion limit by about 20 ps. 44 was taken for the base
(commit e2fcfc7), since its last hold stage added 50 cells where 40 needed
411, and its setup keeps more than 40 ps. The compact and memory derivatives
and revision 2 met their targets at 56 in run 30, and their settings now set
56 themselves.

Release run of the base and revision 1
--------------------------------------

A clean clone of commit e2fcfc7, with ``build/`` linked to an empty cache
folder, built the base and revision 1 with their views, and then ran
``make signoff-layout SIGNOFF_FLAGS=--record`` for the base and ``make
ECO=eco1 signoff-layout SIGNOFF_FLAGS=--record`` for revision 1, each as
soon as one of run 30's last two sign-offs had ended, so that no more than
two sign-offs ran at once. The base's sign-off started at 23:33 and
revision 1's at 23:41, and both ran at the default of four threads.

.. code-block:: text

   SIGNOFF PASS snowbell_rfa: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   signoff-layout: base exit 0
   SIGNOFF PASS snowbell_rfa_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   signoff-layout: eco1 exit 0

As in run 30, the clone's parent held no copy of the locked limits, so
``lock`` compared nothing; ``signoff run --only lock`` on a clone of commit
e2fcfc7 beside the project passed for all six configurations. ``--record``
wrote the rows of the base and revision 1.

.. code-block:: text

   clock     region       trunk   sinks  flops  banks insertion      mean     skew  result
   clk_line  ingress       53.1    5687   5687      0     319.1     314.3     10.5  pass
   clk_line  banks         52.9    3271   3263      8     311.0     305.4     34.9  pass
   clk_line  decport       53.0    1034   1034      0     317.4     312.8     10.5  pass
   clk_line  deframer      53.0    5230   5230      0     331.2     328.2     15.0  pass
   clk_line  ungated          -     221    221      0     308.2     306.7      5.0  pass
   clk_line  all              -   15443  15435      8     331.2     316.9     55.1  pass
   clk_cli   all              -     669    669      0     241.0     238.2     10.6  pass

The last hold stage read +3.5 ps at FF in the functional mode and +1.9 ps in
shift before repair, against its aim of 6 ps, and added 45 and 5 cells; the
slow corner needed none. Revision 1 was made from spare cells as before:
11 nets routed again, with ``spare_7_4_nand3x1``, ``spare_7_7_and2x2`` and
``spare_49_8_or2x2``, and no cell added, removed, moved or resized.

Every project check passed on both, each failing copy failing as it must,
the FIFO restart test among them. Revision 1's figures against release 1.5's
(run 23), sign-off unless named:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision 1, this run
     - Revision 1, run 23
   * - Setup, SS, functional and shift
     - +45.5 ps, +960.5 ps
     - +72.2 ps, +844.0 ps
   * - Hold, FF, functional and shift
     - +6.0 ps, +6.0 ps
     - +0.7 ps, +0.7 ps
   * - Hold, SS, functional and shift
     - +24.2 ps, +18.7 ps
     - +14.5 ps, +14.5 ps
   * - ``clk_line`` insertion and skew (region report)
     - 331.2 ps, 55.1 ps
     - 324.8 ps, 39.8 ps
   * - ``clk_cli`` insertion and skew
     - 241.0 ps, 10.6 ps
     - 247.1 ps, 11.1 ps
   * - Placed instances, cell area
     - 69,272, 11,272.3 um2
     - 68,120, 11,254.6 um2
   * - Hold cells (``make hold-breakdown``)
     - 4,075
     - 3,615
   * - Workload power, sign-off; static IR drop
     - 96.4 mW; 1.43%
     - 96.3 mW; 1.28%
   * - Power while the line hunts, against the workload (project report)
     - 27.50 against 73.79 mW
     - 27.4 against 73.7 mW
   * - SLVT share; leakage at SS and TT
     - 2.9%; 1.637 and 1.098 mW
     - 3.0%; 1.643 and 1.099 mW

The setup slack fell by 26.7 ps and the tree's insertion and skew rose,
while hold at FF rose by 5.3 ps, since the last hold stage now repairs on
sign-off's extraction. Synthesis of the sources with the FIFO restart gave
56,943 cells for the base and 56,720 for revision 1, against 55,696 and
55,748 in run 23, and the layout holds 460 more hold cells.

The final DEF digests:

.. code-block:: text

   0b797a3167b44e1f49f4ada7cd85c30d2267c91698f3009a69437217105c2251  base
   d473afb70ecdb736286878c148e1e3918aa6b1c3b0bbcc945f8aaf724563584a  revision 1

The PINS sections of this base's and run 30's base's final DEFs are equal,
byte for byte, and the grade's and the derivatives' frozen items ran against
run 30's base. The common abstracts were made again in this clone
from revision 1's new abstract and the grade's, the memory derivative's and
revision 2's views of run 30 (``make GRADE=1100``, ``GRADE=sram64`` and
``GRADE=rev2``, each with ``abstract-compare``, ``abstract-common`` and their
failing copies), and all passed. The hand-off of release 1.6 is this clone's
views of the base and revision 1 and run 30's views of the other layouts,
with these common abstracts.

.. image:: images/final_layout_run31.png
   :width: 640

.. image:: images/clock_tree_run31.png
   :width: 640

What was not run
----------------

The grade's and the derivatives' sign-offs did not run against this base.
The early sign-off on the base's placement runs in CI, not here.
