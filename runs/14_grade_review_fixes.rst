Review fixes and second trial of the 1.1 GHz grade
==================================================

The review of the grade (design review, section The 1.1 GHz speed grade)
found four major faults in what run 13 had built around the layout. None
of them touched the layout itself, so the grade's final database of run 13
was kept, and only its views, sources and checks were made again.

- The hand-off constraints kept the period variables of the committed text.
  They now carry the periods as numbers, and the view check fails on a copy
  whose ``clk_line`` period is left to the variable.
- Each layout's abstract keeps its own wiring in the 2.16 um edge band, so
  revision 1's abstract does not cover the grade's metal. The grade's
  checks now write a common abstract with the union of both layouts'
  obstructions (1,255 and 943 shapes, 2,044 in the union).
- Sign-off passes the line clock's period to every bench run, and revision
  1's testbench scaled ``pclk`` with it. Revision 1's bench patch now keeps
  ``pclk`` at 10 ns and puts an odd line period's extra ps in the high
  phase. All twelve runs passed at 909, 1,136 and 10,000 ps on revision 1's
  RTL in the simulator, and revision 1's own runs at 1 ns are unchanged.
- The grade's verification checks wrote into the base's folder. They now
  write under ``build/grade1100``.

The base and revision 1 were rebuilt with the new make files and periods:
their final DEFs are byte-identical to those of release 1.2 (run 11), and
their hand-off views timed alone matched run 11's sign-off within 1 ps in
both modes at both corners.

Second trial sign-off
---------------------

The second trial (``make GRADE=1100 signoff-layout``, 62 minutes) gave 29
checks passed. Only ``record`` failed, because the trial ran without
``--record`` and the sign-off record had no row for the grade yet.

.. code-block:: text

   PASS  bench        18 of 18 items passed, 922 s
   PASS  power        5 of 5 items passed, 975 s
   PASS  ir           2 of 2 items passed, 1328 s
   PASS  sdc          23 of 23 items passed, 3098 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL snowbell_rfa_1100 (not signed off): 29 passed; failed: record

Two project checks failed: the four-state check and the gated-clock monitor
read the grade's patched RTL under a doubled path, and stopped on the
missing files. The make file now takes their sources from the plain file
list, and both passed on the grade when run again. Every other project
check passed, the common abstract's among them.

.. list-table:: Second trial of the grade, figures that the release run repeats
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Grade
   * - Power on the workload at 909 ps
     - 105.0 mW
   * - Static IR drop, 3.3 mW per bank
     - 1.57% (11.0 mV)
   * - Power while the line hunts, Liberty views
     - 29.7 mW against 80.3 mW on the workload
   * - Leakage at SS and TT
     - 1.668 mW and 1.103 mW, the banks' 1.031 mW included
   * - Hold delay cells
     - 3,816
   * - clk_line insertion and skew, hand-off parasitics
     - 325.4 ps and 50.0 ps

CI on a clean clone, with the grade's early sign-off as its last step,
passed 18 steps in 14 min 37 s on four cores.
