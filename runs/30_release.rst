Release run with the FIFO restart in every layout
=================================================

Every layout is now built from the frozen RTL with the client FIFO's restart
patch (``eco/fifo_reset/rtl.patch``), and repairs hold a last time on
sign-off's extraction, one session per mode and corner. This run built and
signed off all six layouts from a clean clone of commit 9bf85f9, with
``build/`` linked to an empty cache folder, in one command:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record CPUS=0-14

Every layout step ran at the default of four threads. The grade, the two
derivatives and revision 2 were built beside the base, and revision 1 was
made on the base's final database. The grade's sign-off started 64 minutes
in, the memory derivative's 73, the compact derivative's 107 and revision
2's 116. No more than two sign-offs of this run ran at once.

.. list-table:: Time and memory
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Figure
   * - Whole run, wall clock
     - 167 min, exit 2: the base and revision 1 failed the region report
   * - Base and revision 1 built, with their views
     - after 18 min
   * - Sign-off run time, base and revision 1
     - 2,763 s and 2,642 s
   * - Peak memory in use, sampled every 10 s
     - 45,368 MB of 48,330 MB, 100 minutes in. The machine also ran the tree
       stage trials and the rebuilds of run 31 then, so the figure is not the
       run's own.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS snowbell_rfa: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS snowbell_rfa_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS snowbell_rfa_1100: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS snowbell_rfa_sram64: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS snowbell_rfa_compact: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS snowbell_rfa_rev2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   signoff-layout: region-report FAILED          (base and revision 1)
   signoff: base exit 2, eco1 exit 2, grade1100 exit 0, sram64 exit 0, compact exit 0, rev2 exit 0, after 167 min

The clone stood in a cache folder whose parent holds no copy of the locked
limits, so the sign-off compared nothing in its ``lock`` item and marked it
not applicable, where release 1.5 passed it. ``signoff run --only lock`` on a
clone of the same commit beside the project passed for each of the six
configurations (3, 2, 3, 3, 3 and 2 items). ``--record`` wrote each
configuration's figures to ``signoff.csv``; the rows of revision 2 are new.

The base and revision 1
-----------------------

Both sign-offs passed, and every project check passed on both but the region
report, which read 355.3 ps of ``clk_line`` insertion against the
specification's 350 ps on sign-off's extraction:

.. code-block:: text

   clock     region       trunk   sinks  flops  banks insertion      mean     skew  result
   clk_line  ingress       53.4    5687   5687      0     337.3     332.7      9.7  pass
   clk_line  banks         53.2    3271   3263      8     353.2     348.3     38.4  MISS
   clk_line  decport       53.3    1034   1034      0     333.3     328.0     10.5  pass
   clk_line  deframer      53.3    5230   5230      0     355.3     352.6     10.3  MISS
   clk_line  all              -   15443  15435      8     355.3     342.3     40.5  MISS

The routed layout before the last hold stage gave the same figures, so the
stage did not cause them. The latest register is in the deframer, and its
clock path runs from the gate through the spine (101.1 ps to the tap's
output, with 35.3 fF on the spine's wire) and then four buffer levels,
the first of them a ``BUFx4`` with one load:

.. code-block:: text

      5    9.2   61.5   49.6   52.7 ^ u_mux_line.u_cell/Y (AO22x2_ASAP7_75t_L)
      1    2.4   20.3   29.1   81.9 ^ u_gate_deframer.u_cell/GCLK (ICGx2_ASAP7_75t_L)
      1   35.3   27.8   25.6  107.5 ^ clock_spine_driver_deframer/Y (BUFx12f_ASAP7_75t_L)
      4   15.9   27.0  101.1  208.6 ^ clock_spine_tap_deframer/Y (BUFx16f_ASAP7_75t_L)
      1    5.0   24.7   40.6  249.2 ^ clkbuf_1_1_0_clock_tap_deframer/Y (BUFx4_ASAP7_75t_L)
      4   16.6   24.5   29.8  279.1 ^ clkbuf_3_1_0_clock_tap_deframer/Y (BUFx12f_ASAP7_75t_L)
      6   22.1   31.1   33.0  312.1 ^ clkbuf_4_2__f_clock_tap_deframer/Y (BUFx12f_ASAP7_75t_L)
     56   32.5   35.2   40.5  352.5 ^ clkbuf_leaf_13_clock_tap_deframer/Y (BUFx16f_ASAP7_75t_L)
                35.9    2.8  355.3 ^ u_deframer.align_data[192]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The other trees are balanced up to the latest, so every region rose with
it. This is the topology change that runs 09 and 13 met: the tree builder's
levels follow the number of leaf clusters, and the placement with the FIFO
restart gave the deframer tree four levels at the base's limit of 56 sinks.
Run 31 takes the base to 44 sinks and signs off the base and revision 1
again.

The grade, the derivatives and revision 2
-----------------------------------------

Each passed its sign-off and every project check with its failing copies,
among them the region report, the FIFO restart test on its own sources at
its own periods, the abstract checks, the compact derivative's port order,
the memory derivative's bank test and revision 2's gate monitor. Their
settings keep 56 sinks. Rebuilt from a clean clone of commit e2fcfc7, which
sets that limit in their own settings, all four gave this run's final DEFs
again, byte for byte:

.. code-block:: text

   08ef527631fa15a8216128a2132ed65763942007e66fa43f3550e40319219c53  grade
   86a508d49ddb3690717de43a251f08baf9b8cef26b5191076472afa4315ead71  compact derivative
   0a79c8dd6ace7f47225734dd5477951c397a9c942378c3be7ca89989a4291363  memory derivative
   6560413adade4830007d9b325ed20b94f5185ea54f8061a8e160c6f90a4d1594  revision 2

.. list-table:: Figures of this run, sign-off unless named
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Grade
     - Compact
     - Memory
     - Revision 2
   * - Setup, SS, functional and shift
     - +50.4, +849.1 ps
     - +55.2, +745.3 ps
     - +53.2, +920.1 ps
     - +80.2, +726.8 ps
   * - Hold, FF, functional and shift
     - +6.2, +6.2 ps
     - +6.0, +5.2 ps
     - +3.3, +3.3 ps
     - +6.1, +6.1 ps
   * - Hold, SS, functional and shift
     - +24.0, +9.2 ps
     - +21.0, +16.6 ps
     - +15.6, +15.6 ps
     - +22.1, +19.8 ps
   * - ``clk_line`` insertion and skew (region report)
     - 343.0, 33.7 ps
     - 335.8, 46.3 ps
     - 336.4, 47.2 ps
     - 341.9, 58.7 ps
   * - ``clk_cli`` insertion and skew
     - 233.7, 7.9 ps
     - 237.6, 10.5 ps
     - 266.8, 16.7 ps
     - 276.1, 19.4 ps
   * - Placed instances, cell area
     - 67,809, 11,250.9 um2
     - 69,312, 11,244.1 um2
     - 70,066, 11,337.6 um2
     - 63,180, 10,707.2 um2
   * - Hold cells
     - 3,782
     - 3,893
     - 4,398
     - 4,426
   * - Workload power, sign-off
     - 105.3 mW
     - 96.5 mW
     - 140.5 mW
     - 91.7 mW
   * - Static IR drop
     - 1.64%
     - 1.45%
     - 2.24%
     - 1.37%

The FIFO restart test passed on each layout's sources, and the frozen FIFO
failed it as ``fifo-reset-bad`` requires:

.. code-block:: text

   fifo-reset: PASS: 420 resets (150 line reset, empty and unlocked; 150 line reset in traffic;
     120 client reset in traffic) on build/grade1100/eco1/src/rtl/rfa_cli_fifo.sv at clk_line 909 ps and clk_cli 1136 ps
   fifo-reset-bad: PASS: the frozen FIFO failed at 53 of 420 resets with 122 failures at clk_line 909 ps and
     clk_cli 1136 ps, each expected line seen, and the two copies of the patched FIFO failed their own checks

At 1,000 and 1,250 ps the frozen FIFO failed at 57 of 420 resets with 123
failures, on the compact and memory derivatives, revision 2 and revision 1.

.. image:: images/grade_layout_run30.png
   :width: 640

.. image:: images/sram64_layout_run30.png
   :width: 640

What was not run
----------------

The sign-off's ``lock`` item compared nothing in this run (see above). The
sign-off's ``pin_order`` item is not used for the compact derivative, whose
port order check stands in. The early sign-offs on the placements run in CI,
not here. The grade's and the derivatives' frozen items compared their pins
with the base of this run, whose pins run 31 does not move; they were not
run against run 31's base.
