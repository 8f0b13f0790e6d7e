Runs
====

Each row is a run that decided something. Setup is the worst slack at the
slow corner in functional mode, hold the worst slack at the fast corner, both
from the flow's own report unless the record says otherwise. Cells are placed
instances without taps, fill and decap. DRC counts the router's markers, and
the sign-off deck's result is in the record.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Cell area
   * - `01 <01_trial_placement.rst>`_, FAW_OFFSETS 64
     - 50d26fd
     - detailed placement
     - +9.1 ps
     - 0
     - not run
     - 0
     - not routed
     - 71,124
     - not kept
   * - `01 <01_trial_placement.rst>`_, FAW_OFFSETS 16
     - 50d26fd
     - detailed placement
     - +36.8 ps
     - 0
     - not run
     - 0
     - not routed
     - 60,593
     - not kept
   * - `02 <02_first_full_pass.rst>`_, placement
     - a00e7d7
     - detailed placement
     - +47.5 ps
     - 0
     - −12.7 ps
     - 0
     - not routed
     - 60,634
     - 10,546 um2
   * - `02 <02_first_full_pass.rst>`_, clock trees
     - a00e7d7
     - clock trees and repair
     - +30.1 ps
     - 0
     - positive
     - not routed
     - not routed
     - 68,364
     - 11,237 um2
   * - `02 <02_first_full_pass.rst>`_, routed
     - a00e7d7
     - routed, filled, GDS, sign-off
     - +28.4 ps
     - 0
     - +9.1 ps
     - 0
     - 0
     - 71,884
     - 11,452 um2
   * - `03 <03_insertion_delay.rst>`_
     - a00e7d7 with trial clock scripts
     - routed
     - +26.9 ps
     - 0
     - +6.1 ps
     - 0
     - 0
     - not kept
     - not kept

   * - `04 <04_clock_tree.rst>`_, ten tree designs
     - c7e2202 and trial settings
     - routed
     - see the record
     - 0
     - see the record
     - 0
     - 0
     - not kept
     - not kept
   * - `04 <04_clock_tree.rst>`_, design 3 kept
     - 18a9d4b
     - routed
     - +22.3 ps
     - 0
     - +9.7 ps
     - 0
     - 0
     - 71,877
     - 11,439 um2
   * - `05 <05_release.rst>`_, release 1.0
     - 3ba0b27
     - clean rebuild, GDS, views, sign-off, own checks
     - +22.3 ps
     - 0
     - +9.7 ps
     - 0
     - 0
     - 71,877
     - 11,439 um2

   * - `06 <06_audit_time.rst>`_, constraint audit
     - ead9564 (release 1.0 build)
     - sign-off's constraint checks alone
     - not timed
     - not timed
     - not timed
     - not routed again
     - not routed again
     - 71,877
     - 11,439 um2
   * - `07 <07_hold_repair.rst>`_, hold breakdown of release 1.0
     - 3ba0b27 (release 1.0 build)
     - breakdown on the hand-off parasitics
     - +35.0 ps, sign-off
     - 0
     - +9.2 ps, sign-off
     - 0
     - 0
     - 71,877
     - 11,439 um2
   * - `07 <07_hold_repair.rst>`_, trial layout
     - ec93d50
     - routed, sign-off's slack and electrical checks
     - +43.2 ps
     - 0
     - +5.2 ps
     - 0
     - 0
     - 67,068
     - see run 08

   * - `08 <08_release.rst>`_, release 1.1
     - b0b13e5
     - clean rebuild, GDS, views, sign-off, own checks
     - +43.2 ps (sign-off +57.2 ps)
     - 0
     - +5.2 ps (sign-off +2.3 ps)
     - 0
     - 0
     - 67,068
     - 11,152 um2

   * - `09 <09_spare_cells.rst>`_, spare cells, first layout
     - c49508a
     - routed; trial sign-off stopped
     - +34.7 ps
     - 0
     - +5.1 ps
     - 0
     - 0
     - not kept
     - not kept
   * - `09 <09_spare_cells.rst>`_, control units' clusters moved
     - 93ec1de
     - clean rebuild, sign-off, own checks
     - +29.1 ps (sign-off +35.1 ps)
     - 0
     - +5.2 ps (sign-off +1.7 ps)
     - 0
     - 0
     - 67,815
     - 11,232 um2
   * - `09 <09_spare_cells.rst>`_, leaf clusters of 56 sinks
     - 4079ec8
     - routed, region report
     - +61.0 ps
     - 0
     - +5.2 ps
     - 0
     - 0
     - 68,120
     - see run 11
   * - `10 <10_revision1_eco.rst>`_, revision 1
     - 6ecc36f
     - change on the final database, frozen and equivalence checks
     - see run 11
     - 0
     - see run 11
     - 0
     - 0
     - 68,120
     - 11,255 um2
   * - `11 <11_release.rst>`_, release 1.2, base and revision 1
     - 6ecc36f
     - clean rebuild, change, GDS, views, two sign-offs, own checks
     - +61.0 ps (sign-off +72.2 ps)
     - 0
     - +5.2 ps (sign-off +0.7 ps)
     - 0
     - 0
     - 68,120
     - 11,255 um2
   * - `12 <12_grade_placement.rst>`_, 1.1 GHz grade, first placement
     - 9b24ceb
     - detailed placement
     - +5.2 ps
     - 0
     - not run
     - 0
     - not routed
     - 61,286
     - 10,632 um2
   * - `13 <13_grade_closure.rst>`_, grade with the base's tree setting
     - 9b24ceb with 56 sinks a cluster
     - routed, region report failed
     - +21.6 ps
     - 0
     - +5.2 ps
     - 0
     - 0
     - not kept
     - not kept
   * - `13 <13_grade_closure.rst>`_, grade at 64 sinks and 7 ps hold margin
     - 9b24ceb
     - routed, trial sign-off stopped at power
     - +29.8 ps (sign-off +42.7 ps)
     - 0
     - +7.1 ps (sign-off +5.8 ps)
     - 0
     - 0
     - 67,842
     - 11,239 um2
   * - `14 <14_grade_review_fixes.rst>`_, grade after the review's fixes
     - b8cdb2c
     - views again, trial sign-off, own checks
     - +29.8 ps (sign-off +42.7 ps)
     - 0
     - +7.1 ps (sign-off +5.8 ps)
     - 0
     - 0
     - 67,842
     - 11,239 um2
   * - `15 <15_release.rst>`_, release 1.3, base, revision 1 and grade
     - b8cdb2c
     - clean rebuild, change, grade, GDS, views, three sign-offs, own checks
     - base +61.0 ps (sign-off +72.2 ps), grade +29.8 ps (sign-off +42.7 ps)
     - 0
     - base +5.2 ps (sign-off +0.7 ps), grade +7.1 ps (sign-off +5.8 ps)
     - 0
     - 0
     - 68,120 and 67,842
     - 11,255 and 11,239 um2
   * - `16 <16_compact_placement.rst>`_, compact derivative at 64%
     - 08406f1
     - detailed placement, global route
     - +20.3 ps
     - 0
     - not run
     - 0
     - not routed
     - 61,504
     - 10,632 um2
   * - `17 <17_compact_trial.rst>`_, compact derivative, first full pass
     - 08406f1
     - routed, views, trial sign-off, own checks
     - +105.1 ps (sign-off +114.8 ps)
     - 0
     - +7.1 ps (sign-off +3.9 ps)
     - 0
     - 0
     - 68,233
     - 11,256 um2
   * - `18 <18_release.rst>`_, release 1.4, base, revision 1, grade and compact derivative
     - 7fe5822
     - clean rebuild, change, grade, derivative, GDS, views, four sign-offs, own checks
     - base +61.0 ps (sign-off +72.2 ps), grade +29.8 ps (sign-off +42.7 ps), derivative +105.1 ps (sign-off +114.8 ps)
     - 0
     - base +5.2 ps (sign-off +0.7 ps), grade +7.1 ps (sign-off +5.8 ps), derivative +7.1 ps (sign-off +3.9 ps)
     - 0
     - 0
     - 68,120, 67,842 and 68,233
     - 11,255, 11,239 and 11,256 um2
   * - `19 <19_sram64_placement.rst>`_, memory derivative, first placement
     - cf36aed
     - detailed placement, global route
     - +42.2 ps
     - 0
     - not run
     - 0
     - not routed
     - 62,995
     - 10,741 um2
   * - `20 <20_sram64_trial.rst>`_, memory derivative, first full pass
     - 0d05ff9
     - routed, views, trial sign-off stopped in the DRC deck
     - +54.7 ps
     - 0
     - +7.1 ps (sign-off -3.9 ps)
     - 0
     - 8, M4 spacing between the halves
     - 69,478
     - 11,349 um2
   * - `21 <21_sram64_closure.rst>`_, memory derivative, halves apart, hold on sign-off's extraction
     - f259e5c
     - routed, hold stage, views, own floorplan check
     - sign-off extraction +44.9 ps
     - 0
     - +7.1 ps, sign-off extraction -12.3 ps before and +3.2 ps after the hold stage
     - 0
     - 0
     - 69,352
     - not kept
   * - `22 <22_sram64_trial.rst>`_, memory derivative, third layout
     - ddfcc16
     - routed, hold stage, views, trial sign-off, own checks
     - sign-off +45.0 ps
     - 0
     - sign-off +4.5 ps
     - 0
     - 0
     - 69,663
     - 11,373 um2
   * - `23 <23_release.rst>`_, release 1.5, base, revision 1, grade, compact and memory derivatives
     - 604ea66
     - clean rebuild, change, grade, two derivatives, GDS, views, five sign-offs, own checks
     - sign-off: base +72.2 ps, grade +42.7 ps, compact +114.8 ps, memory +45.0 ps
     - 0
     - sign-off: base +0.7 ps, grade +5.8 ps, compact +3.9 ps, memory +4.5 ps
     - 0
     - 0
     - 68,120, 67,842, 68,233 and 69,663
     - 11,255, 11,239, 11,256 and 11,373 um2
   * - `24 <24_rev2_shift_trial.rst>`_, revision 2's shift constraints on revision 1's layout
     - 79b6179
     - sign-off timing checks only
     - +72.2 ps
     - 0
     - +0.7 ps
     - 0
     - 0
     - 68,120
     - 11,255 um2
   * - `25 <25_rev2_gate_branch.rst>`_, entry gate trials
     - 67be36b
     - clock-tree stage, placement parasitics
     - tree stage only
     - 0
     - tree stage only
     - not routed
     - not routed
     - not kept
     - not kept
   * - `26 <26_rev2_first_layouts.rst>`_, revision 2, first layout
     - 80367d8 with the shift constraints of 6a0d3ef
     - routed, GDS
     - +41.5 ps extracted
     - 0
     - +5.1 ps router
     - 0
     - 0
     - 61,705
     - 10,580 um2
   * - `26 <26_rev2_first_layouts.rst>`_, revision 2, signed off
     - 4651b43
     - GDS, views, sign-off without a recorded row, own checks
     - sign-off +69.8 ps
     - 0
     - sign-off +6.0 ps
     - 0
     - 0
     - 61,993
     - 10,612 um2
   * - `27 <27_client_tolerance.rst>`_, client clock tolerance, bench rate runs
     - the commit that adds this row
     - bench runs on revision 1's RTL
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `28 <28_released_rebuild.rst>`_, the five released layouts with the later scripts
     - 7447fe1
     - final DEF, digests only
     - not run
     - not run
     - not run
     - not run
     - not run
     - not kept
     - not kept
   * - `29 <29_rev2_fifo_restart.rst>`_, revision 2 with the FIFO restart, signed off
     - ff16129
     - GDS, views, sign-off without a recorded row, own checks
     - sign-off +80.1 ps
     - 0
     - sign-off +6.0 ps
     - 0
     - 0
     - 63,192
     - 10,714 um2
   * - `30 <30_release.rst>`_, release run of six layouts with the FIFO restart; base and revision 1 miss insertion
     - 9bf85f9
     - GDS, views, sign-off with recorded rows, own checks
     - sign-off +83.0 ps (base)
     - 0
     - sign-off +6.1 ps (base)
     - 0
     - 0
     - 69,273
     - 11,277 um2
   * - `31 <31_base_tree.rst>`_, base at 44 sinks; base and revision 1 signed off
     - e2fcfc7
     - GDS, views, sign-off with recorded rows, own checks
     - sign-off +45.5 ps
     - 0
     - sign-off +6.0 ps
     - 0
     - 0
     - 69,272
     - 11,272 um2

``signoff.csv`` holds the figures of the last whole sign-off run of each
configuration, written by ``signoff run --record``: ``snowbell_rfa`` for the
base, ``snowbell_rfa_eco1`` for revision 1, ``snowbell_rfa_1100`` for the
1.1 GHz grade, ``snowbell_rfa_compact`` for the compact derivative,
``snowbell_rfa_sram64`` for the memory derivative and ``snowbell_rfa_rev2``
for revision 2. The rows of the base and revision 1 come from run 31, the
others from run 30.
