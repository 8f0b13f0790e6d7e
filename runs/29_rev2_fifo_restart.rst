Revision 2 with the FIFO restart
================================

A unit simulation of the client FIFO with its two ready synchronizers found
that a line reset could send an old pair with ``cli_valid`` high. The writer
cleared its pointer from any state to 0 in one step, several bits at once,
while the reader still trusted its synchronized copy, and the constraints
bound each crossing wire to one ``clk_line`` period with nothing that bounds
the difference between two of them. With the ready flag's wire 400 ps slower
than the pointer bits', the reader saw a partly cleared pointer and took the
entry at its read pointer, a pair it had sent five pairs earlier. A client
reset did the same to the read pointer and the writer's fill (finding S8 of
the design review).

Revision 2 now carries ``eco/fifo_reset/rtl.patch`` ahead of its gate patch.
Each side keeps its pointer through its own reset and clears it, in one
step, only while it sees the other side not ready; the reader also clears it
on the writer's clear flag, which no longer waits for the read pointer. The
released layouts (revisions 0 and 1, the grade and both derivatives) keep the
defect.

Tests
-----

``make GRADE=rev2 fifo-reset`` runs the FIFO with both ready synchronizers
and transport delays on its 15 crossing wires: six wirings with the flags 0
to 950 ps behind the pointer bits, and 24 with equal wires in which a change
within 40 ps of a capturing edge is taken a cycle late. Line resets with the
FIFO empty and unlocked, line resets in traffic and client resets in traffic
fall at every phase of the two clocks.

.. code-block:: text

   fifo_reset: line reset, empty and unlocked: 150 resets, 0 failing, 0 failures, at 27.9 us
   fifo_reset: line reset in traffic: 150 resets, 0 failing, 0 failures, at 62.2 us
   fifo_reset: client reset in traffic: 120 resets, 0 failing, 0 failures, at 89.1 us
   fifo-reset-bad: PASS: revision 1's FIFO failed at 57 of 420 resets with 123 failures, each expected
   line seen, and the two copies of the patched FIFO failed their own checks

On revision 1's FIFO the reported case (flags 400 ps behind, FIFO empty and
unlocked) fails at two of the five line phases with pair 4 sent again, and
more phases fail as the difference grows. No pair repeats with equal wires.
The locked bench's ``reset_line``, ``reset_cli``, ``workload`` and
``lockloss`` runs passed on revision 1's RTL with the patch alone, and the
sign-off's bench ran all twelve runs on revision 2's RTL.

``make GRADE=rev2 equiv-revision`` now proves each patched unit against
revision 1's RTL with the FIFO restart patch, so the unit proofs cover the
gates and not the restart. It passed (the netlist against revision 2's RTL in
31 s, five units against the reference and against revision 2's RTL), and
``equiv-revision-bad`` failed on the moved enable as it must.

Layout and sign-off
-------------------

The layout was built again from synthesis with the settings of commit
ff16129's ``flow/derivative_rev2.mk`` (``make GRADE=rev2 gds views``,
about 10 minutes at four threads) and signed off with its project checks
(``make GRADE=rev2 signoff-layout``). The change of the FIFO moved every
later stage, so this is a new layout, not a change of run 26's.

.. code-block:: text

   PASS  goals        8 of 8 items passed, 0 s
   figures: ... cell_area_um2=10714 wire_length_um=5.7231e+05 power_mw=91.753 period_ns=1
            setup_slack_ns=0.080143 hold_slack_ns=0.00603 ...
   SIGNOFF FAIL snowbell_rfa_rev2 (not signed off): 29 passed; failed: record; not applicable:
            antenna, rebuilt, levels, faults

As in run 26, only ``record`` failed, because revision 2 has no row in
``runs/signoff.csv`` until a run with ``--record`` writes one. Every project
check in the sign-off's list passed, with its failing copies: the region
report and its twins, SLVT share, utilization, four-state with the 17 gates,
scan shift and trace, floorplan, scan and spare targets, the gap count
proof, the counter and gated-clock benches, the views timed alone (within 1
ps of sign-off), power while the line hunts, the hold-cell breakdown,
leakage, abstract compare and common abstract with revision 1, the gate
monitor and the activity report. The FIFO restart test was added to the
layout's checks after this run started, so it ran on its own on the same
sources (``make rev2-fifo-reset``), and in CI.

.. image:: images/rev2_layout_run29.png
   :alt: Revision 2's routed layout of run 29

.. list-table:: Revision 2 with the FIFO restart (run 29) against run 26
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 26
     - Run 29
   * - Placed instances, cell area
     - 61,993, 10,612.5 um2
     - 63,192, 10,714.1 um2
   * - Wire length, overflow, router markers, DRC
     - 554,608 um, 0, 0, 0
     - 572,314 um, 0, 0, 0
   * - Setup at SS, func and shift
     - +69.8 and +974.9 ps
     - +80.1 and +726.8 ps
   * - Setup at FF, func and shift
     - +367.6 and +997.5 ps
     - +371.1 and +997.2 ps
   * - Hold at FF, func and shift
     - +6.0 and +6.0 ps
     - +6.0 and +6.0 ps
   * - Hold at SS, func and shift
     - +19.5 and +11.0 ps
     - +22.1 and +19.9 ps
   * - ``clk_line`` insertion and skew
     - 348.9 and 70.0 ps
     - 341.8 and 58.7 ps
   * - ``clk_cli`` insertion and skew
     - 243.1 and 15.1 ps
     - 276.1 and 19.4 ps
   * - Trunk spread, gated share
     - 0.2 ps, 98.6%
     - 0.2 ps, 98.6% (4,365 flops behind 164 gate copies)
   * - Hold cells, all classes
     - 3,452
     - 4,438
   * - Input ports
     - 1,624
     - 2,706 in 1,110 chains
   * - Output ports, scan links
     - 2 and 105
     - 2 and 113
   * - Bank inputs
     - 927
     - 591
   * - Between registers, one and two regions
     - 341 and 363
     - 462 and 418
   * - Clock crossings
     - 90
     - 138
   * - Power at TT on the workload, project's report
     - 68.79 mW
     - 69.13 mW
   * - Registers, logic, banks, clock trees, leakage
     - 24.97, 15.06, 19.76, 7.89, 1.10 mW
     - 24.97, 15.36, 19.82, 7.88, 1.10 mW
   * - Power while the line hunts
     - 27.17 mW
     - 27.38 mW
   * - Sign-off's power on the workload
     - 91.4 mW
     - 91.8 mW, 44.6 mW in the banks
   * - Leakage at SS and TT
     - 1.650 and 1.099 mW
     - 1.669 and 1.102 mW
   * - Static IR drop, SLVT share
     - 1.36% (9.5 mV), 3.3%
     - 1.37% (9.6 mV), 3.6%
   * - Spares
     - 918 in 51 clusters, 22.9 um
     - 918 in 51 clusters, 23.0 um
   * - Mutants, coverage
     - 28 of 30, 19 of 20; 100%, 99.0%
     - 28 of 30, 19 of 20 (survivors 15, 20, 97); 100%, 99.0%

Hold cells
----------

Every goal of revision 2 holds, but the hold cells rose by 986 to 4,438,
more than revision 1's 3,615. The breakdown reads the cause. The input port
chains add a median of 54.7 ps where their binding check, in functional mode
at FF, needed 25.3 ps, so 1,100 of the 1,110 chains keep 20 to 50 ps of
slack on sign-off's parasitics. The capture registers' clock, 15 ps later
than the register at the mean arrival that the port budgets refer to, is
what they cover. 652 chains between registers, at scan links and at
crossings are not needed at all on sign-off's parasitics, since the earlier
stages repaired hold on the tree stage's estimate and the router's
extraction, which read the clock nets differently. The last stage at 6 ps
added 1,559 cells. Nothing in this layout's settings was changed to win
them back.

Not checked
-----------

The FIFO restart test covers one clock ratio (1,000 and 1,250 ps), resets
of four cycles, and a one-cycle late capture as its model of metastability.
It does not run the grade's clocks, clock stops, or overlapping line and
client resets under skew. Its checks for old, unknown and out-of-order
pairs were never seen to fail. No whole-netlist proof relates revision 2 to
revision 1 with the patch.
