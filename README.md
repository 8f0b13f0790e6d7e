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
Revision 2, with clock gates on its lightly loaded registers, less power
and the client FIFO's restart after a reset mended, in the same outline and
pins, is in work.

![Snowbell-RFA layout, cells coloured by clock region](runs/images/readme_layout.png)

The design is specified in [doc/spec.rst](doc/spec.rst), its ports and
registers in [doc/interface.rst](doc/interface.rst), the review findings with
their tests in [doc/design_review.rst](doc/design_review.rst), and what the
top level needs in [doc/integration.rst](doc/integration.rst).

## Targets and results

Every figure comes from the release run of 1.5, run 23 in
[runs/](runs/README.rst): one `make signoff` on a clean checkout of commit
604ea66, which built the base layout, made revision 1 from it as a
metal-only change, built the 1.1 GHz speed grade, the compact derivative and
the memory derivative of revision 1 beside them and signed off all five. The
table gives revision 1, which is the delivered 1.0 GHz layout, the grade and
the two derivatives. The base gave revision 1's figures, apart from those of
the change itself. Bank timing rests on the SRAMs' typical-only views with a
10% derate, and SRAM power on their Liberty and the limits' 3 mW each, so
every figure that involves an SRAM is an estimate. The grade is specified in
the specification's section Speed grade 1.1 GHz, the derivatives in its
sections Compact derivative and Memory derivative. The revision 2 column
comes from run 29, which signed off revision 2's layout with the FIFO
restart on its own and ran every project check on it. It is not released (see Status), and its section
Revision 2 in the specification derives each of its targets.

| Target | Specification | Revision 1, 1.0 GHz | Grade, 1.1 GHz | Compact derivative, 1.0 GHz | Memory derivative, 1.0 GHz | Revision 2, 1.0 GHz (run 29, not released) | Source |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS in both modes at both corners | SIGNOFF PASS, 29 checks passed (base: 28) | SIGNOFF PASS, 29 checks passed | SIGNOFF PASS, 29 checks passed | SIGNOFF PASS, 29 checks passed | 29 checks passed, `record` failed for want of a recorded row; no release run yet | `signoff run` |
| Line and client periods | 1,000 and 1,250 ps; grade 909 and 1,136 ps | 1,000 and 1,250 ps | 909 and 1,136 ps | 1,000 and 1,250 ps | 1,000 and 1,250 ps | 1,000 and 1,250 ps | sign-off `sdc` |
| Setup slack, slow corner | 0 or more | +72.2 ps func, +844.0 ps shift | +42.7 ps func, +814.9 ps shift | +114.8 ps func, +987.1 ps shift | +45.0 ps func, +939.3 ps shift | +80.1 ps func, +726.8 ps shift; target +40 ps func | sign-off `slack` |
| Hold slack, fast corner | 0 or more | +0.7 ps func, +0.7 ps shift | +5.8 ps func, +5.8 ps shift | +3.9 ps func, +3.9 ps shift | +4.5 ps func, +4.5 ps shift | +6.0 ps func, +6.0 ps shift; target +3 ps | sign-off `slack` |
| Hold slack, slow corner | 0 or more | +14.5 ps func, +14.5 ps shift | +13.2 ps func, +13.2 ps shift | +18.9 ps func, +18.9 ps shift | +23.9 ps func, +16.9 ps shift | +22.1 ps func, +19.9 ps shift | sign-off `slack` |
| Sustained throughput, line and return | 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | bench run `workload` |
| Insertion delay, clk_line | 350 ps or less | 324.8 ps | 325.4 ps | 339.5 ps | 332.8 ps | 341.8 ps | region report |
| Insertion delay, clk_cli | 350 ps or less | 247.1 ps | 250.5 ps | 229.6 ps | 257.4 ps | 276.1 ps | region report |
| Skew, clk_line across all four regions with banks | 80 ps or less | 39.8 ps | 50.0 ps | 56.6 ps | 58.8 ps, with 16 SRAM clock pins | 58.7 ps | region report |
| Skew, clk_cli | 80 ps or less | 11.1 ps | 9.8 ps | 9.7 ps | 11.2 ps | 19.4 ps | region report |
| Gate trunk arrival spread | 25 ps or less | 0.2 ps | 0.2 ps | 0.1 ps | 0.1 ps | 0.2 ps | region report |
| clk_line flops behind a regional gate | 90% or more | 98.6% | 98.6% | 98.6% | 98.6% | 98.6%, 4,365 of them behind 164 gate copies | region report |
| Power while the line hunts (analysis beside item 4) | only ingress runs | 27.4 mW against 73.7 mW on the workload; closed regions 20.1 to 0.3 mW | 29.7 mW against 80.3 mW on the workload; closed regions 21.9 to 0.3 mW | 27.5 mW against 74.2 mW on the workload; closed regions 20.3 to 0.3 mW | 28.9 mW against 94.4 mW on the workload; closed regions 20.1 to 0.3 mW | 27.4 mW against 69.1 mW on the workload (target 70.0 mW) | `make power-modes` |
| SLVT share | 35% or less | 3.0% | 3.5% | 3.9% | 3.0% | 3.6% | `make vt-share` |
| Leakage, SS and TT | none given | 1.643 and 1.099 mW | 1.668 and 1.103 mW | 1.673 and 1.104 mW | 2.673 and 2.129 mW | 1.669 and 1.102 mW | `make leakage-report` |
| Utilization | 56% at 1.6:1; the grade and the memory derivative are reported against 56%, the compact derivative against 64% | 55.8%, 1.600:1 | 55.8% (cell area 11,239 um2 against 11,255), 1.600:1 | 64.0% against 64%, 1.600:1 | 56.1%, 1.600:1 | 54.5% (cell area 10,714.1 um2 against at most 10,900), 1.600:1 | sign-off `placement` |
| Die | 261.792 x 163.620 um, fixed at RTL freeze; the derivative at most 37,500 um2 | 42,834.4 um2 | 42,834.4 um2, same outline, pins and pin order | 244.944 x 153.090 um, 37,498.5 um2 against at most 37,500; same ports, edges and bit order as the base | 42,834.4 um2, same outline, pins and pin order | 42,834.4 um2, same outline, pins and pin order | sign-off `goals`, `frozen` |
| Static IR drop | 3% per rail, 3 mW an SRAM (grade 3.3 mW) | 1.28% (9.0 mV) | 1.57% (11.0 mV) | 1.48% (10.4 mV) | 1.97% (13.8 mV), 16 SRAMs | 1.37% (9.6 mV) | sign-off `ir` |
| Power on the workload | none given | 96.3 mW, of which 44.6 mW in the banks | 105.0 mW, of which 48.8 mW in the banks | 96.8 mW, of which 44.6 mW in the banks | 140.8 mW, of which 88.8 mW in the 16 SRAMs | 91.8 mW, of which 44.6 mW in the banks | sign-off `power` |
| Placed instances | about 50,000 | 68,120, of which 918 spare cells | 67,842, of which 918 spare cells | 68,233, of which 864 spare cells | 69,663, of which 918 spare cells | 63,192, of which 918 spare cells | sign-off `placement` |
| Spare cells | 1% to 2% of placed instances, at most 30 um apart | 918 in 51 clusters, 23.1 um apart at most, 3 used by revision 1 | 918 in 51 clusters, 23.2 um apart at most | 864 in 48 clusters, 21.8 um apart at most | 918 in 51 clusters, 22.9 um apart at most | 918 in 51 clusters, 23.0 um apart at most | `make check-floorplan` |
| Revision 1, metal-only | no cell added, removed, moved or resized | 0, 0, 0, 0, with 11 nets rerouted on M1 to M7 | a layout of its own | a layout of its own | a layout of its own | a layout of its own | sign-off `frozen` |
| One abstract | same outline, pins and pin order | the common abstract of three | the common abstract of three | its own abstract | the common abstract of three | the common abstract of revision 1 and revision 2 | `make GRADE=1100 abstract-compare`, `make GRADE=sram64 abstract-common` |
| Hold delay cells | none given | 3,615 | 3,816 | 3,996 | 4,276, of which 906 at bank inputs | 4,438 against at most 2,400: missed, open | `make hold-breakdown` |
| Scan | 16 chains, 1,110 flops at most | 16 chains, 1,110 at most, shifted and traced | 16 chains, 1,110 at most, shifted and traced | 16 chains, 1,110 at most, shifted and traced | 16 chains, 1,110 at most, shifted and traced | 16 chains, 1,110 at most, shifted with random functional inputs and traced | `make scan-shift`, `make scan-trace` |
| Gate enables after reset, four-state | defined | defined | defined | defined | defined | defined, with the 17 group gates | `make fourstate` |
| Line and branch coverage | none given | 100%, 99.0% | 100%, 99.0% | 100%, 99.0% | 100%, 99.0% | 100%, 99.0% | sign-off `coverage` |
| Mutants caught | the sign-off's bars | 28 of 30, 19 of 20 in control logic | 28 of 30, 19 of 20 in control logic | 28 of 30, 19 of 20 in control logic | 28 of 30, 19 of 20 in control logic | 28 of 30, 19 of 20 in control logic | sign-off `mutants` |
| Hand-off views timed alone | equal to sign-off | every endpoint within 1 ps | every endpoint within 1 ps | every endpoint within 1 ps | every endpoint within 1 ps | every endpoint within 1 ps | `make views-timing` |

## Status

Release 1.5 is signed off. Its release run gave SIGNOFF PASS for the base
layout, for revision 1, for the 1.1 GHz grade, for the compact derivative
and for the memory derivative, and every check of the project's own passed
on each: the region report, SLVT share, utilization, leakage, four-state
check, scan shift through every chain and the netlist trace of every chain,
the floorplan and scan targets with the spare cells, the gap count proof,
the counter and gated-clock benches, the hand-off views timed alone, the
power while the line hunts and the hold-cell breakdown, each with its
failing copy where it has one, on the grade and the memory derivative the
abstract compare and the common abstract, on the compact derivative the
port order check, and on the memory derivative the bank testbench on its
two-SRAM wrapper.

Revision 2, `snowbell_rfa_rev2` (runs 24 to 29), is not released. It
carries the FIFO restart (`eco/fifo_reset/rtl.patch`): a reset of one side
of the client FIFO no longer clears that side's pointer while the other side
reads it, so a line reset can no longer send an old pair with `cli_valid`
high (finding S8). Its layout of run 29, built again with that patch, passed
29 sign-off items, among them its own goals of setup, hold and cell area,
and every project check with its failing copies, and the FIFO restart test
passed on its sources. Sign-off's `record` item failed because revision 2
has no row in `runs/signoff.csv` until a `make signoff
SIGNOFF_FLAGS=--record` writes one, and that six-layout release run has not
been made. Release 1.5 remains the release, and its five layouts keep the
FIFO defect. Of revision 2's own targets, the workload power (69.1 mW
against at most 70.0), cell area (10,714.1 against at most 10,900 um2), hold
at FF (+6.0 ps against +3 ps), setup (+80.1 ps against +40 ps) and power
while the line hunts (27.38 against 27.40 mW) are met. The hold-cell target
is missed: 4,438 against at most 2,400, more than run 26's 3,452 and
revision 1's 3,615, because the input ports' chains add a median of 54.7 ps
where 25.3 ps was needed and 652 chains are not needed on sign-off's
parasitics (row `hold_cells_rev2` in [signoff/pending](signoff/pending)).

New in release 1.5:

- The memory derivative of revision 1, `snowbell_rfa_sram64` (runs 19 to
  23): revision 1's function at 1,000 and 1,250 ps in the base's outline,
  with the base's ports, pins and pin order, and each bank wrapper holding
  two `fakeram_256x64` SRAMs, `u_low` for bits 63:0 and `u_high` for bits
  127:64, from a patch in `eco/sram64`. The block places sixteen SRAMs where
  the requirements plan eight, to qualify a second memory source with one
  outline and one pin map. The upper halves are flipped in y and stand
  0.072 um above the lower ones, so that their pins lie on the M4 tracks and
  the two SRAMs' M4 obstructions keep the kit's wide-metal spacing. The
  specification's section Memory derivative derives its floorplan, and its
  settings stand in a file of their own.
- The derivative repairs hold once more after routing, on the routed DEF
  extracted as sign-off extracts it (`make GRADE=sram64 holdeco`), since the
  router's extraction gave its first layout +7.1 ps at FF where sign-off
  found -3.9 ps (run 20).
- The constraints take the derated SRAM's name from the mode variable
  `DERATED_SRAM`, which defaults to `fakeram_256x128`. The four released
  layouts' final DEFs kept run 18's digests.
- One abstract serves revision 1, the grade and the memory derivative
  (`make GRADE=sram64 abstract-common`).
- The floorplan check tests every SRAM signal pin against the M4 tracks and
  the stacked halves' orientation and gap, and the views' notes name the
  layout's SRAM cell and count, each with failing copies.
- `make signoff` builds and signs off the five layouts, at most two
  sign-offs and three layouts at work at once. The run took 196 minutes with
  a peak of 35.2 GB in use.
- CI runs the memory derivative's bank testbench, placement and early
  sign-off: 20 steps passed in 17.2 minutes on a clean clone of commit
  abe67e8 beside a trial sign-off, and in 14.4 minutes on one of commit
  d57cbba with the machine otherwise idle.

Still open, none of them a limit of the specification:

- The five released layouts keep the FIFO defect of finding S8: with the
  FIFO's ready flag wire slower than its pointer wires, within the
  constraints' bound, a line reset can send one old pair with `cli_valid`
  high, and a client reset can give the writer a wrong fill for a cycle.
  Only revision 2 carries the mend, and it is not released. The crossing
  reasons of their sign-off configurations say so.
- The FIFO restart test runs one clock ratio, resets of four cycles and a
  one-cycle late capture as its model of metastability (run 29).

- Hold slack at the fast corner is +0.7 ps in both modes on revision 1, on
  one path into the bank write data. The grade keeps +5.8 ps, the compact
  derivative +3.9 ps and the memory derivative +4.5 ps.
- The router's extraction gives the clock spines and the trees' upper nets a
  tenth to a half of the capacitance that sign-off's extraction gives them,
  and the trees are balanced on it (run 20). Only the memory derivative
  repairs hold on sign-off's extraction. How much that stage mends changes
  from layout to layout: 363 ends in run 21, 4 in runs 22 and 23.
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
  trying a few at the tree stage (runs 09 and 13). Both derivatives kept the
  base's limit, and no other was tried. The memory derivative's banks tree
  came out with 146 leaves in four levels in run 20 and 122 in three in
  run 23.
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
  again.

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

Release 1.5 is commit 604ea66 for all five layouts: the base layout,
revision 1, the 1.1 GHz grade, the compact derivative and the memory
derivative. Its release run rebuilt everything from a clean checkout with
one `make signoff SIGNOFF_FLAGS=--record CPUS=0-14` at the default four
threads, and every figure above comes from it, apart from the revision 2
column. The later commits add revision 2 and change scripts that every
layout runs: `flow/cts.tcl` and `flow/clock_balance.tcl` split a clock gate
below a tree's root into copies and balance their trees, `flow/spares.tcl`
clocks each spare flop from its neighbours' regional clock, `flow/route.tcl`
repairs setup on the routes to a margin of its own, `flow/config.mk` holds
their settings, and `make signoff` builds six layouts. No sign-off ran on
the five released layouts with these scripts. Rebuilt with them, all five
gave release run 23's final DEF digests (run 28), but the hand-off of release
1.5 is the one built from 604ea66.

The hand-off of each layout is the folder that its views step writes at
604ea66:
`make ECO=eco1 views` for revision 1, `make GRADE=1100 views` for the grade,
`make GRADE=compact views` for the compact derivative and `make
GRADE=sram64 views` for the memory derivative, each listed with its
sizes in the integration notes' generated figures: GDS (the banks stay black
boxes, since the kit gives them no layout), LEF abstract, Liberty models for
both modes at the slow and fast corners, SPEF, netlist, stand-alone
constraints for each mode and corner, and the region report. The common
abstract `snowbell_rfa_common.lef` in the memory derivative's folder serves
revision 1, the grade and the memory derivative, and the one in the grade's
folder revision 1 and the grade. The compact derivative has its own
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
| `make gds` | Synthesis, floorplan, placement, scan stitch, clock trees, routing, fill and GDS in `build/flow/` |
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
| `make GRADE=sram64 holdeco` | The memory derivative's hold repair on sign-off's extraction of its routed layout, between routing and fill |
| `make GRADE=sram64 views` | The memory derivative's hand-off views in `build/sram64/views/` |
| `make GRADE=sram64 abstract-common` | One abstract for revision 1, the grade and the memory derivative, with the union of their obstructions |
| `make sram64-bank` | The bank testbench on the two-SRAM wrapper, and on its copy with the read halves crossed |
| `make sram64-early` | The sign-off's early check on the memory derivative's global placement |
| `make GRADE=rev2 gds` | Revision 2 from revision 1's patched sources with the FIFO restart and gate patches, with its own shift constraints, synthesis to GDS through the last hold stage, in `build/rev2/` |
| `make GRADE=rev2 views` | Revision 2's hand-off views in `build/rev2/views/` |
| `make GRADE=rev2 entry-gates` | Monitor of revision 2's 17 register group gates against revision 1's load conditions, with `entry-gates-bad` |
| `make GRADE=rev2 equiv-revision` | Revision 2's netlist against its RTL, and each patched unit against revision 1's RTL with the FIFO restart patch |
| `make GRADE=rev2 fifo-reset` | The FIFO with its ready synchronizers and skewed crossing wires through line and client resets at every clock phase, with `fifo-reset-bad` on revision 1's FIFO |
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
| `eco/` | Changes made on the metal masks: RTL and testbench patches and the layout script of each revision; the memory derivative's bank wrapper patch, revision 2's FIFO restart patch and its gate patch |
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
