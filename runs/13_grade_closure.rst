Closing the 1.1 GHz grade
=========================

The placement of run 12 went on through the clock trees and routing with
the 1.0 GHz settings (``make GRADE=1100 final region-report``). Timing met
at every stage, but the region report failed:

.. code-block:: text

   clk_line  deframer      53.8    5230   5230      0     360.7     357.1     10.9  MISS
   clk_line  all              -   15441  15433      8     374.5     361.5     57.2  MISS
   clk_line insertion                    374.5 ps <=   350 ps  MISS

The router read +21.6 ps of setup and +5.2 ps of hold. Every ``clk_line``
region missed the 350 ps target by about the same amount, because the trees
are balanced up to the latest one. That was the deframer tree, which the
tree builder had given four levels and 542.7 ps at the tree stage, against
two levels and 493.3 ps in release 1.2. It is the topology change that run
09 met on the base when the spare cells moved its placement.

Tree settings
-------------

The tree builder sets no level count directly. Its levels follow the number
of leaf clusters, so only the tree stage was run again with other leaf
cluster limits, on the same placement, in separate folders. Each run took
about a minute.

.. list-table:: Deframer tree by leaf cluster limit, tree stage, same placement
   :header-rows: 1
   :widths: 25 25 25 25

   * - Sinks a cluster
     - Deframer levels
     - Deframer tree
     - Latest tree
   * - 48
     - 3
     - 502.1 ps
     - 521.1 ps (banks)
   * - 52
     - 4
     - 529.5 ps
     - 529.5 ps
   * - 56 (base setting)
     - 4
     - 542.7 ps
     - 542.7 ps
   * - 60
     - 3
     - 498.0 ps
     - 498.0 ps
   * - 64 (tool default)
     - 2
     - 493.0 ps
     - 493.0 ps

The grade takes 64 sinks a cluster, the only limit that gave the deframer
tree two levels here. The base keeps 56, so release 1.2 is built as before.
The same run set the grade's hold repair margin to 7 ps, 2 ps above the
base's. On release 1.2 the repair met 5.2 ps on the router's extraction
and sign-off read +0.7 ps, and the extra margin is meant to keep the grade
at about +2 ps at sign-off.

Routed layout
-------------

With both settings (commit 9b24ceb), the tree stage gave +29.5 ps of setup
and +7.3 ps of hold, and the routed layout +29.8 ps and +7.1 ps on the
router's extraction. The region report passed:

.. code-block:: text

   clk_line insertion                    320.6 ps <=   350 ps  pass
   clk_line skew, all sinks               46.5 ps <=    80 ps  pass
   clk_cli insertion                     249.2 ps <=   350 ps  pass
   clk_cli skew                            9.9 ps <=    80 ps  pass
   gate trunk arrival spread               0.2 ps <=    25 ps  pass
   clk_line flops behind a gate           98.6 %  >=    90 %   pass

The router's own figures at the fast corner in shift read +2.7 ps of hold on
the client data outputs in a one-mode session. A one-mode session that
extracts the final DEF as sign-off does read +5.8 ps there and on every
other end, which sign-off then confirmed.

Trial sign-off
--------------

A trial sign-off of this layout (``make GRADE=1100 signoff-layout``) passed
lock, size, structure, design, frozen, placement, LVS, equivalence, grid,
parasitics, electrical, slack, corners, crossings, macros and rtl. Its
timing:

.. list-table:: Trial sign-off timing of the grade, in ps
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - ``func``
     - ``shift``
   * - Setup, slow corner
     - +42.7
     - +814.9
   * - Setup, fast corner
     - +288.2
     - +898.8
   * - Hold, slow corner
     - +13.2
     - +13.2
   * - Hold, fast corner
     - +5.8
     - +5.8

The worst setup path is still the hunter's popcount, and the worst hold
end a bank write data pin. Setup kept 42.7 ps against 72.2 ps on the base at
1,000 ps, so the grade lost 29.5 of the 91 ps. No family failed, so no
threshold, sizing, replication or placement change was made for setup.

The power check failed, and IR drop could not run after it:

.. code-block:: text

   FAIL  power        4 of 5 items passed, 1431 s
           fail period/pclk: the workload test=workload,period_ns=0.909 runs pclk at 9.09 ns, and the mode func signs it off at 10 ns

Sign-off passes the line clock's period to every bench run, and revision 1's
testbench scaled ``pclk`` with it. The trial was stopped there, before the
bench, constraint and DRC checks had ended. The bench fix, with the other
fixes of the grade's review, is in run 14.
