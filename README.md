# Snowbell-RFA

Snowbell-RFA is the receive frame adapter of a 400ZR coherent DSP. It takes
512 hard-decision bits per line cycle from the inner decoder, locks on the ZR
frame alignment word, strips training and pilot slots, undoes the CFEC
convolutional interleaver in eight single-port 256x128 SRAM banks and sends
the rows to the staircase decoder. Corrected rows come back on a return port,
and the block rebuilds 257b-transcoded 400GbE blocks, adapts the rate with
idle blocks and hands two blocks per client cycle to the host-side PCS. It is
one flat level, `snowbell_rfa`, in ASAP7 at 1.0 GHz at the slow corner, with
a 1.1 GHz speed grade in the same outline and pins, a compact derivative
at 1.0 GHz in a die an eighth smaller, and a memory derivative at 1.0 GHz
in the base's outline and pins whose banks each hold two 256x64 SRAMs.
Revision 2, with clock gates on its lightly loaded registers and less
power, in the same outline and pins, is signed off but not released.

![Snowbell-RFA layout, cells coloured by clock region](runs/images/readme_layout.png)

The design is specified in [doc/spec.rst](doc/spec.rst), its ports and
registers in [doc/interface.rst](doc/interface.rst), the review findings with
their tests in [doc/design_review.rst](doc/design_review.rst), and what the
top level needs in [doc/integration.rst](doc/integration.rst).

## Targets and results

Every figure comes from the release runs of 1.6 in [runs/](runs/README.rst).
Run 30, one `make signoff` on a clean checkout of commit 9bf85f9, built and
signed off all six layouts. The 1.1 GHz grade, the compact and memory
derivatives and revision 2 passed there with every project check, and their
final DEFs came out again byte for byte from commit e2fcfc7. The base and
revision 1 missed the clock insertion limit there (355.3 ps against
350 ps), and run 31 built them again from a clean checkout of commit
e2fcfc7, with leaf clusters of at most 44 sinks, and signed them off with
every project check. Every layout is built from the frozen RTL with the
client FIFO's restart (`eco/fifo_reset/rtl.patch`). The table gives revision
1, which is the delivered 1.0 GHz layout, the grade and the two
derivatives; the base gave revision 1's figures, apart from those of the
change itself. Where a figure is worse than in release 1.5 (run 23), the
cell gives the 1.5 figure after "1.5:". Bank timing rests on the SRAMs'
typical-only views with a 10% derate, and SRAM power on their Liberty and
the limits' 3 mW each, so every figure that involves an SRAM is an estimate.
The grade is specified in the specification's section Speed grade 1.1 GHz,
the derivatives in its sections Compact derivative and Memory derivative.
Revision 2 is not released (see Status), and its section Revision 2 in the
specification derives each of its targets.

In both runs the clone stood in a folder whose parent holds no copy of the
locked limits, so the sign-off's `lock` item compared nothing and counted as
not applicable, where release 1.5 passed it; `signoff run --only lock` on
clones of both commits beside the project passed for all six
configurations. Each verdict below therefore counts one item fewer than in
release 1.5.

| Target | Specification | Revision 1, 1.0 GHz (run 31) | Grade, 1.1 GHz (run 30) | Compact derivative, 1.0 GHz (run 30) | Memory derivative, 1.0 GHz (run 30) | Revision 2, 1.0 GHz (run 30, not released) | Source |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS in both modes at both corners | SIGNOFF PASS, 28 checks passed, `lock` not compared (base: 27) | SIGNOFF PASS, 28 checks passed, `lock` not compared | SIGNOFF PASS, 28 checks passed, `lock` not compared | SIGNOFF PASS, 28 checks passed, `lock` not compared | SIGNOFF PASS, 28 checks passed, `lock` not compared | `signoff run` |
| Line and client periods | 1,000 and 1,250 ps; grade 909 and 1,136 ps | 1,000 and 1,250 ps | 909 and 1,136 ps | 1,000 and 1,250 ps | 1,000 and 1,250 ps | 1,000 and 1,250 ps | sign-off `sdc` |
| Setup slack, slow corner | 0 or more | +45.5 ps func (1.5: +72.2), +960.5 ps shift | +50.4 ps func, +849.1 ps shift | +55.2 ps func (1.5: +114.8), +745.3 ps shift (1.5: +987.1) | +53.2 ps func, +920.1 ps shift (1.5: +939.3) | +80.2 ps func, +726.8 ps shift; target +40 ps func | sign-off `slack` |
| Hold slack, fast corner | 0 or more | +6.0 ps func, +6.0 ps shift | +6.2 ps func, +6.2 ps shift | +6.0 ps func, +5.2 ps shift | +3.3 ps func, +3.3 ps shift (1.5: +4.5, +4.5) | +6.1 ps func, +6.1 ps shift; target +3 ps | sign-off `slack` |
| Hold slack, slow corner | 0 or more | +24.2 ps func, +18.7 ps shift | +24.0 ps func, +9.2 ps shift (1.5: +13.2) | +21.0 ps func, +16.6 ps shift (1.5: +18.9) | +15.6 ps func (1.5: +23.9), +15.6 ps shift (1.5: +16.9) | +22.1 ps func, +19.8 ps shift | sign-off `slack` |
| Sustained throughput, line and return | 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | bench run `workload` |
| Insertion delay, clk_line | 350 ps or less | 331.2 ps (1.5: 324.8) | 343.0 ps (1.5: 325.4) | 335.8 ps | 336.4 ps (1.5: 332.8) | 341.9 ps | region report |
| Insertion delay, clk_cli | 350 ps or less | 241.0 ps | 233.7 ps | 237.6 ps (1.5: 229.6) | 266.8 ps (1.5: 257.4) | 276.1 ps | region report |
| Skew, clk_line across all four regions with banks | 80 ps or less | 55.1 ps (1.5: 39.8) | 33.7 ps | 46.3 ps | 47.2 ps, with 16 SRAM clock pins | 58.7 ps | region report |
| Skew, clk_cli | 80 ps or less | 10.6 ps | 7.9 ps | 10.5 ps (1.5: 9.7) | 16.7 ps (1.5: 11.2) | 19.4 ps | region report |
| Gate trunk arrival spread | 25 ps or less | 0.2 ps | 0.2 ps | 0.1 ps | 0.2 ps (1.5: 0.1) | 0.2 ps | region report |
| clk_line flops behind a regional gate | 90% or more | 98.6% | 98.6% | 98.6% | 98.6% | 98.6%, 4,365 of them behind 164 gate copies | region report |
| Power while the line hunts (analysis beside item 4) | only ingress runs | 27.5 mW against 73.8 mW on the workload (1.5: 27.4 against 73.7); closed regions 20.2 to 0.3 mW | 30.0 mW against 80.6 mW on the workload (1.5: 29.7 against 80.3); closed regions 21.8 to 0.3 mW | 27.2 mW against 73.9 mW on the workload; closed regions 20.4 to 0.3 mW | 28.8 mW against 94.1 mW on the workload; closed regions 20.2 to 0.3 mW | 27.4 mW against 69.1 mW on the workload (target 70.0 mW) | `make power-modes` |
| SLVT share | 35% or less | 2.9% | 4.7% (1.5: 3.5%) | 3.3% | 3.1% (1.5: 3.0%) | 3.6% | `make vt-share` |
| Leakage, SS and TT | none given | 1.637 and 1.098 mW | 1.701 and 1.108 mW (1.5: 1.668 and 1.103) | 1.656 and 1.101 mW | 2.683 and 2.131 mW (1.5: 2.673 and 2.129) | 1.669 and 1.102 mW | `make leakage-report` |
| Utilization | 56% at 1.6:1; the grade and the memory derivative are reported against 56%, the compact derivative against 64% | 55.9%, 1.600:1 | 55.8% (cell area 11,250.9 um2 against 11,272.3), 1.600:1 | 63.9% against 64%, 1.600:1 | 56.0%, 1.600:1 | 54.5% (cell area 10,707.2 um2 against at most 10,900), 1.600:1 | sign-off `placement` |
| Die | 261.792 x 163.620 um, fixed at RTL freeze; the derivative at most 37,500 um2 | 42,834.4 um2 | 42,834.4 um2, same outline, pins and pin order | 244.944 x 153.090 um, 37,498.5 um2 against at most 37,500; same ports, edges and bit order as the base | 42,834.4 um2, same outline, pins and pin order | 42,834.4 um2, same outline, pins and pin order | sign-off `goals`, `frozen` |
| Static IR drop | 3% per rail, 3 mW an SRAM (grade 3.3 mW) | 1.43% (10.0 mV) (1.5: 1.28%) | 1.64% (11.5 mV) (1.5: 1.57%) | 1.45% (10.1 mV) | 2.24% (15.6 mV), 16 SRAMs (1.5: 1.97%) | 1.37% (9.6 mV) | sign-off `ir` |
| Power on the workload | none given | 96.4 mW, of which 44.6 mW in the banks (1.5: 96.3) | 105.3 mW, of which 48.8 mW in the banks (1.5: 105.0) | 96.5 mW, of which 44.7 mW in the banks | 140.5 mW, of which 88.8 mW in the 16 SRAMs | 91.7 mW, of which 44.6 mW in the banks | sign-off `power` |
| Placed instances | about 50,000 | 69,272, of which 918 spare cells (1.5: 68,120) | 67,809, of which 918 spare cells | 69,312, of which 864 spare cells (1.5: 68,233) | 70,066, of which 918 spare cells (1.5: 69,663) | 63,180, of which 918 spare cells | sign-off `placement` |
| Spare cells | 1% to 2% of placed instances, at most 30 um apart | 918 in 51 clusters, 22.9 um apart at most, 3 used by revision 1 | 918 in 51 clusters, 23.1 um apart at most | 864 in 48 clusters, 21.7 um apart at most | 918 in 51 clusters, 23.0 um apart at most (1.5: 22.9) | 918 in 51 clusters, 23.0 um apart at most | `make check-floorplan` |
| Revision 1, metal-only | no cell added, removed, moved or resized | 0, 0, 0, 0, with 11 nets rerouted on M1 to M7 | a layout of its own | a layout of its own | a layout of its own | a layout of its own | sign-off `frozen` |
| One abstract | same outline, pins and pin order | the common abstract of three | the common abstract of three | its own abstract | the common abstract of three | the common abstract of revision 1 and revision 2 | `make GRADE=1100 abstract-compare`, `make GRADE=sram64 abstract-common` |
| Hold delay cells | none given | 4,075 (1.5: 3,615) | 3,782 | 3,893 | 4,398 (1.5: 4,276) | 4,426 against at most 2,400: missed, open | `make hold-breakdown` |
| FIFO restart test at the layout's periods | no pair twice | 420 resets passed; the frozen FIFO fails 57 | 420 resets passed; the frozen FIFO fails 53 | 420 resets passed; the frozen FIFO fails 57 | 420 resets passed; the frozen FIFO fails 57 | 420 resets passed; the frozen FIFO fails 57 | `make fifo-reset fifo-reset-bad` |
| Scan | 16 chains, 1,110 flops at most | 16 chains, 1,110 at most, shifted and traced | 16 chains, 1,110 at most, shifted and traced | 16 chains, 1,110 at most, shifted and traced | 16 chains, 1,110 at most, shifted and traced | 16 chains, 1,110 at most, shifted with random functional inputs and traced | `make scan-shift`, `make scan-trace` |
| Gate enables after reset, four-state | defined | defined | defined | defined | defined | defined, with the 17 group gates | `make fourstate` |
| Line and branch coverage | none given | 100%, 99.1% | 100%, 99.1% | 100%, 99.1% | 100%, 99.1% | 100%, 99.0% | sign-off `coverage` |
| Mutants caught | the sign-off's bars | 28 of 30, 19 of 20 in control logic | 28 of 30, 19 of 20 in control logic | 28 of 30, 19 of 20 in control logic | 28 of 30, 19 of 20 in control logic | 28 of 30, 19 of 20 in control logic | sign-off `mutants` |
| Hand-off views timed alone | equal to sign-off | every endpoint within 1 ps | every endpoint within 1 ps | every endpoint within 1 ps | every endpoint within 1 ps | every endpoint within 1 ps | `make views-timing` |

## Status

Release 1.6 is signed off. Its release runs (runs 30 and 31) gave SIGNOFF
PASS for the base layout, revision 1, the 1.1 GHz grade, the compact
derivative, the memory derivative and revision 2, and every check of the
project's own passed on each: the region report, SLVT share, utilization,
leakage, four-state check, scan shift through every chain and the netlist
trace of every chain, the floorplan and scan targets with the spare cells,
the gap count proof, the counter and gated-clock benches, the hand-off views
timed alone, the power while the line hunts, the hold-cell breakdown and the
FIFO restart test, each with its failing copy where it has one, on the
grade, the memory derivative and revision 2 the abstract compare and the
common abstract, on the compact derivative the port order check, on the
memory derivative the bank testbench on its two-SRAM wrapper, and on
revision 2 the gate monitor.

Each side of the client FIFO keeps its pointer through its own reset and
clears it only while the other side no longer reads it, so no pair reaches
the host twice after a line or client reset, whatever the skew between the
FIFO's crossing wires within their bound (finding S8; specification, Client
FIFO, Restart after a reset). Every layout is built with this restart, and
the restart test runs on each layout's own sources at its own periods, with
its failing copy on the frozen RTL's FIFO.

Revision 2, `snowbell_rfa_rev2` (runs 24 to 30), is signed off but not
released. Of its own targets, the workload power (69.1 mW against at most
70.0), cell area (10,707.2 against at most 10,900 um2), hold at FF (+6.1 ps
against +3 ps), setup (+80.2 ps against +40 ps) and power while the line
hunts (27.37 against 27.40 mW) are met. The hold-cell target is missed:
4,426 against at most 2,400, because the input ports' chains add more delay
than sign-off's parasitics need and many chains are not needed on them (row
`hold_cells_rev2` in [signoff/pending](signoff/pending)).

New in release 1.6:

- Every layout carries the FIFO restart, `eco/fifo_reset/rtl.patch`,
  applied to the frozen RTL ahead of each layout's own patches.
- Every layout repairs hold a last time on the routed DEF extracted as
  sign-off extracts it (`make holdeco`), in one session for each mode and
  corner, to 6 ps (the memory derivative to 3 ps). Hold at FF rose from
  +0.7 to +6.0 ps on revision 1.
- The base's clock trees take leaf clusters of at most 44 sinks, where 56
  gave the deframer tree four levels on the placement with the FIFO restart
  and 355.3 ps of insertion (runs 30 and 31). The derivatives and revision 2
  keep 56, and the grade 64.
- The scan-enable check follows the scan enable through clock inverters, and
  a bank pair's tree falls back to the earliest tree net when none leaves room
  for its stage.
- `make signoff` builds and signs off six layouts, revision 2 among them.
  Run 30 took 167 minutes; the machine's peak of 45.4 GB in use came while
  run 31's trials and rebuilds ran beside it.
- No ECO script or patch went out of use: revision 1 is still made by
  `eco/eco1/layout.tcl` on the base's final database, and every patch in
  `eco/` is applied by the build.
- CI passed 23 steps in 17.5 minutes on a clean clone of commit e2fcfc7,
  beside revision 1's sign-off and the base's project checks of run 31, and
  in 14.8 minutes on one of commit f73d204 with the machine otherwise idle.

Still open, none of them a limit of the specification:

- The FIFO restart test holds the two clocks in one pattern of five line
  and four client cycles and tries resets from each edge of that pattern,
  not every phase that two free-running clocks drift through. It runs
  resets of four cycles, and a one-cycle late capture is its model of
  metastability.
- Hold slack at the fast corner is +3.3 ps on the memory derivative, whose
  last hold stage aims at 3 ps, against +6.0 to +6.2 ps on the other
  layouts, which aim at 6 ps.
- The router's extraction gives the clock spines and the trees' upper nets a
  tenth to a half of the capacitance that sign-off's extraction gives them,
  and the trees are balanced on it (run 20). The last hold stage repairs on
  sign-off's extraction, but the trees are not balanced on it: the base's
  tree stage read the deframer tree at 339.0 ps on placement parasitics,
  and sign-off read 355.3 ps on the routed layout of run 30.
- Revision 1's setup slack fell from +72.2 ps in release 1.5 to +45.5 ps,
  and its hold cells rose from 3,615 to 4,075 (run 31).
- The input ports keep about two delay cells a bit on every layout. Their
  hold check binds in shift at the fast corner, where the budget's reference
  register and the capture register share the scan clock path without
  credit for it (run 07).
- The bank row's channels hold no spares, so a fix there takes spares up to
  86 um away in the base, at about 65 ps of wire, and up to 82.1 um away in
  the compact derivative (run 17). The reach was not measured on the memory
  derivative.
- The tree builder's topology moves with small changes of the placement. The
  base and the grade needed different leaf cluster limits, each found by
  trying a few at the tree stage (runs 09, 13 and 31): the base now takes 44
  sinks, the grade 64. The derivatives and revision 2 keep 56, with which
  they meet their targets, and no other limit was tried on them. The memory
  derivative's banks tree came out with 146 leaves in four levels in run 20
  and 122 in three in run 23.
- The grade assumes neighbours that run at 1.1 GHz and 880 MHz with the same
  port delays in ps, which the requirements do not give. The ID does not tell
  the grades apart; the views' notes and constraints do.
- Three mutants survive the sign-off's bench on each layout, within its bars.
  No port shows two of them: the decoder port gate held open, and the gap
  count's reset, proved to change no output. The third, in counter
  saturation, is caught by the counter bench only.
- The placed count is over the planned 50,000 at every allowed number of FAW
  offsets (run 01). The kit's flops have an inverted output only, and it has
  no enable flop.
- The timing models leave out the crossing exceptions, and equivalence in CI
  covers the base's placed netlist with the scan enable held low; the
  sign-off runs prove each routed netlist, and the scan path rests on the
  shift simulation and the netlist trace.
- The ID does not tell the derivatives from revision 1. The views' notes
  name the layout, its die and its SRAMs, and the compact derivative's
  abstract has its own size.
- CI runs the early sign-off on the placements of the base, the grade and
  the memory derivative but not on the compact derivative's, which took CI
  to 23.6 minutes against its 20 (run 18).
- The sign-off's `pin_order` item is not used for the compact derivative;
  the project's port order check stands in (run 17).
- The SRAM power and the IR drop rest on the kit's Liberty and the limits'
  3 mW an SRAM. The memory derivative's sixteen SRAMs draw twice the eight's
  power and leakage in that model.
- Revision 1's, the grade's and the derivatives' frozen checks start from
  the base that the same run rebuilds, so a later change of a base script
  makes a new revision 0 on which all four must be made and signed off
  again. In release 1.6 the grade's and the derivatives' frozen items ran
  against run 30's base; run 31's base has the same PINS section, byte for
  byte, but they were not run against it.
- The release runs' clones stood where the sign-off finds no copy of the
  locked limits, so its `lock` item compared nothing in them; it passed when
  run on its own on both commits (runs 30 and 31).
- Revision 2 misses its own hold-cell target, 4,426 against at most 2,400
  (run 30), and is not released.

## Releases

Releases are named by their commit. A tag made on a working copy is not
kept in the repository that holds main.

| Release | Commit | Release run | Verdict |
|---|---|---|---|
| 1.0 | 3ba0b27 | run 05, 58 minutes | SIGNOFF PASS; a second clean rebuild on another machine timed out in the constraint audit (run 06) |
| 1.1 | b0b13e5 | run 08, 73 minutes | SIGNOFF PASS, every project check passed |
| 1.2 | 6ecc36f, base and revision 1 | run 11, 78 minutes | SIGNOFF PASS for both, every project check passed on both |
| 1.3 | b8cdb2c, base, revision 1 and the 1.1 GHz grade | run 15, 136 minutes | SIGNOFF PASS for all three, every project check passed on each |
| 1.4 | 7fe5822, base, revision 1, the 1.1 GHz grade and the compact derivative | run 18, 168 minutes | SIGNOFF PASS for all four, every project check passed on each |
| 1.5 | 604ea66, base, revision 1, the 1.1 GHz grade, the compact derivative and the memory derivative | run 23, 196 minutes | SIGNOFF PASS for all five, every project check passed on each |
| 1.6 | e2fcfc7, base, revision 1, the 1.1 GHz grade, the compact derivative and the memory derivative, all with the FIFO restart | runs 30 and 31, 167 minutes and the base's and revision 1's rebuild | SIGNOFF PASS for all five and for revision 2, every project check passed on each; `lock` compared in runs of its own |

Release 1.6 is commit e2fcfc7 for all five layouts: the base layout,
revision 1, the 1.1 GHz grade, the compact derivative and the memory
derivative. The base and revision 1 were built and signed off from a clean
checkout of e2fcfc7 (run 31). The grade and the derivatives were signed off
from a clean checkout of 9bf85f9 (run 30), which differs from e2fcfc7 only
in the base's leaf cluster limit, and a clean build of e2fcfc7 gave their
final DEFs again, byte for byte. Each step ran at the default four threads,
and every figure above comes from these two runs.

The hand-off of each layout is the folder that its views step writes at
e2fcfc7: `make views` and `make ECO=eco1 views` for the base and revision 1,
`make GRADE=1100 views` for the grade, `make GRADE=compact views` for the
compact derivative and `make GRADE=sram64 views` for the memory derivative,
each listed with its sizes in the integration notes' generated figures: GDS
(the banks stay black boxes, since the kit gives them no layout), LEF
abstract, Liberty models for both modes at the slow and fast corners, SPEF,
netlist, stand-alone constraints for each mode and corner, and the region
report. The common abstract `snowbell_rfa_common.lef` in the memory
derivative's folder serves revision 1, the grade and the memory derivative,
and the one in the grade's folder revision 1 and the grade; both were made
again from run 31's revision 1. The compact derivative has its own
abstract. How to use them, and what revision 1, the grade and the
derivatives change for the top level, is in
[doc/integration.rst](doc/integration.rst).

## Building

You need the sign-off command `signoff`, which is the project's sign-off, and
the synthesis, place-and-route, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst) with their versions and the step that
each one runs. KLayout, OpenROAD, SymbiYosys with Yices, Verilator and
Python 3 are used for pictures, the GDS merge, the hand-off views and the
project's own checks.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: every step that `make ci-steps` lists, ending with a pass and fail count |
| `make gds` | Synthesis, floorplan, placement, scan stitch, clock trees, routing, the last hold repair, fill and GDS in `build/flow/` |
| `make holdeco` | The last hold repair, on sign-off's extraction of the routed layout, one session per mode and corner, between routing and fill (every layout) |
| `make views` | The hand-off views in `build/flow/views/`, read back and checked |
| `make ECO=eco1 gds` | Revision 1 from the base's final database, in `build/flow/eco1/` |
| `make ECO=eco1 views` | The hand-off views of revision 1 in `build/flow/eco1/views/` |
| `make eco-bench` | The patched testbench on the patched RTL copies, with `eco-bench-bad` on revision 0 |
| `make ECO=eco1 eco-layers` | The signal wiring that revision 1 changed, by layer |
| `make check-floorplan` | Floorplan, scan and spare-cell targets on the placed design |
| `make GRADE=1100 gds` | The 1.1 GHz grade from revision 1's patched sources, synthesis to GDS, in `build/grade1100/` |
| `make GRADE=1100 views` | The grade's hand-off views in `build/grade1100/views/` |
| `make GRADE=1100 abstract-compare` | The grade's abstract against revision 1's: outline, pins, pin order and shapes |
| `make GRADE=1100 abstract-common` | One abstract for both grades, with the union of their obstructions |
| `make GRADE=compact gds` | The compact derivative from revision 1's patched sources, synthesis to GDS, in `build/compact/` |
| `make GRADE=compact views` | The derivative's hand-off views in `build/compact/views/` |
| `make GRADE=compact port-order` | Each port's edge, layer and bit order and each layer's pin interleaving on each edge against the base, with `port-order-bad` |
| `make compact-early` | The sign-off's early check on the derivative's global placement, left out of CI for its time |
| `make GRADE=sram64 gds` | The memory derivative from revision 1's patched sources and the two-SRAM bank wrapper, synthesis to GDS, in `build/sram64/` |
| `make GRADE=sram64 views` | The memory derivative's hand-off views in `build/sram64/views/` |
| `make GRADE=sram64 abstract-common` | One abstract for revision 1, the grade and the memory derivative, with the union of their obstructions |
| `make sram64-bank` | The bank testbench on the two-SRAM wrapper, and on its copy with the read halves crossed |
| `make sram64-early` | The sign-off's early check on the memory derivative's global placement |
| `make GRADE=rev2 gds` | Revision 2 from revision 1's patched sources with the gate patch, with its own shift constraints, synthesis to GDS, in `build/rev2/` |
| `make GRADE=rev2 views` | Revision 2's hand-off views in `build/rev2/views/` |
| `make GRADE=rev2 entry-gates` | Monitor of revision 2's 17 register group gates against revision 1's load conditions, with `entry-gates-bad` |
| `make GRADE=rev2 equiv-revision` | Revision 2's netlist against its RTL, and each patched unit against revision 1's RTL |
| `make fifo-reset` | The FIFO of a layout's sources (`GRADE`, `ECO`) with its ready synchronizers and skewed crossing wires, through line and client resets at each edge of a fixed pattern of the two clocks at the layout's periods, with `fifo-reset-bad` on the frozen RTL's FIFO and two damaged copies |
| `make ECO=eco1 activity-report` | Load share and clock pin power of every register group in the workload run, with `activity-report-bad` |
| `make path-families` | The worst setup path of each family on a placement, with the bank read paths of each SRAM |
| `make signoff` | The base, revision 1, the 1.1 GHz grade, the compact and memory derivatives and revision 2 with their views, at most two sign-offs and three layouts at work at once, the project's own checks on each, the pictures and the integration figures, with the run's peak memory |
| `make signoff-function` | Sign-off of lock, design, bench, coverage and mutants |
| `make region-report` | Insertion delay, skew and trunk arrival per clock region |
| `make views-timing` | The hand-off netlist, SPEF and constraints timed alone, against the sign-off run |
| `make scan-shift` | Shift simulation through all 16 chains of the final netlist |
| `make scan-trace` | Trace of every scan chain of the final netlist against the chain table |
| `make hold-breakdown` | Hold delay cells by class, binding check and requirement |
| `make power-modes` | Power while the line hunts beside the workload, by group and region |
| `make leakage-report` | Leakage at the slow and typical corners by threshold flavour |
| `make fourstate` | Four-state check that no gate enable or control output is unknown after reset |
| `make gate-activity` | Monitor of gated-clock edges while an enable is low, in six bench runs |
| `make los-reset-proof` | Proof that the framer's outputs do not depend on the gap count's reset |
| `make counter-saturation` | Counter bench through saturation, in two simulators |
| `make rate-sweep` | The bench's rate run at six client clock offsets from 1,248 to 1,264 ps, with the pairs lost at each |

Most checks have a `-bad` twin that damages its input and passes only when
the check fails on it. Each stage is redone only when the content of its
inputs changes. Make `build/` a link to a folder outside the checkout if you
want results kept between clones.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `eco/` | Patches that the build applies to copies of the frozen RTL: the FIFO restart that every layout carries, revision 1's RTL and testbench patches with its metal-only layout script, the memory derivative's bank wrapper and revision 2's gates; the build uses every one |
| `macros/` | Simulation models of the two SRAMs and of the kit cells instantiated in the RTL |
| `model/`, `tb/` | Reference model and self-checking testbench, locked beside the limits since release 1.0, as the RTL is since release 1.2 |
| `tests/` | Bank, four-state, scan shift, counter, gate, FIFO restart and hunt benches, the proof's miter, and damaged inputs for the checks |
| `constraints/` | Functional and scan shift constraints, and revision 2's scan shift constraints, in ps and fF |
| `flow/` | Layout, view and picture scripts and settings, one file per stage, and the own settings of the 1.1 GHz grade, the compact and memory derivatives and revision 2 |
| `tools/` | Everything that names a tool |
| `mk/`, `scripts/` | The project's own checks and generators |
| `signoff/` | Sign-off configurations of the base, revision 1, the 1.1 GHz grade, the compact and memory derivatives and revision 2, the locked limits and the pending list |
| `runs/` | Run table, records and pictures |
| `doc/` | Specification, interface, design review and integration notes |
