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

![Snowbell-RFA layout, cells coloured by clock region](runs/images/readme_layout.png)

The design is specified in [doc/spec.rst](doc/spec.rst), its ports and
registers in [doc/interface.rst](doc/interface.rst), the review findings with
their tests in [doc/design_review.rst](doc/design_review.rst), and what the
top level needs in [doc/integration.rst](doc/integration.rst).

## Targets and results

Every figure comes from the release run of 1.4, run 18 in
[runs/](runs/README.rst): one `make signoff` on a clean checkout of commit
7fe5822, which built the base layout, made revision 1 from it as a
metal-only change, built the 1.1 GHz speed grade and the compact derivative
of revision 1 beside them and signed off all four. The table gives revision
1, which is the delivered 1.0 GHz layout, the grade and the derivative. The
base gave revision 1's figures, apart from those of the change itself. Bank
timing rests on the SRAM's typical-only view with a 10% derate, so every
figure that involves a bank path is an estimate. The grade is specified in
the specification's section Speed grade 1.1 GHz, the derivative in its
section Compact derivative.

| Target | Specification | Revision 1, 1.0 GHz | Grade, 1.1 GHz | Compact derivative, 1.0 GHz | Source |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS in both modes at both corners | SIGNOFF PASS, 29 checks passed (base: 28) | SIGNOFF PASS, 29 checks passed | SIGNOFF PASS, 29 checks passed | `signoff run` |
| Line and client periods | 1,000 and 1,250 ps; grade 909 and 1,136 ps | 1,000 and 1,250 ps | 909 and 1,136 ps | 1,000 and 1,250 ps | sign-off `sdc` |
| Setup slack, slow corner | 0 or more | +72.2 ps func, +844.0 ps shift | +42.7 ps func, +814.9 ps shift | +114.8 ps func, +987.1 ps shift | sign-off `slack` |
| Hold slack, fast corner | 0 or more | +0.7 ps func, +0.7 ps shift | +5.8 ps func, +5.8 ps shift | +3.9 ps func, +3.9 ps shift | sign-off `slack` |
| Hold slack, slow corner | 0 or more | +14.5 ps func, +14.5 ps shift | +13.2 ps func, +13.2 ps shift | +18.9 ps func, +18.9 ps shift | sign-off `slack` |
| Sustained throughput, line and return | 100% | 100%, 100% | 100%, 100% | 100%, 100% | bench run `workload` |
| Insertion delay, clk_line | 350 ps or less | 324.8 ps | 325.4 ps | 339.5 ps | region report |
| Insertion delay, clk_cli | 350 ps or less | 247.1 ps | 250.5 ps | 229.6 ps | region report |
| Skew, clk_line across all four regions with banks | 80 ps or less | 39.8 ps | 50.0 ps | 56.6 ps | region report |
| Skew, clk_cli | 80 ps or less | 11.1 ps | 9.8 ps | 9.7 ps | region report |
| Gate trunk arrival spread | 25 ps or less | 0.2 ps | 0.2 ps | 0.1 ps | region report |
| clk_line flops behind a regional gate | 90% or more | 98.6% | 98.6% | 98.6% | region report |
| Power while the line hunts (analysis beside item 4) | only ingress runs | 27.4 mW against 73.7 mW on the workload; closed regions 20.1 to 0.3 mW | 29.7 mW against 80.3 mW on the workload; closed regions 21.9 to 0.3 mW | 27.5 mW against 74.2 mW on the workload; closed regions 20.3 to 0.3 mW | `make power-modes` |
| SLVT share | 35% or less | 3.0% | 3.5% | 3.9% | `make vt-share` |
| Leakage, SS and TT | none given | 1.643 and 1.099 mW | 1.668 and 1.103 mW | 1.673 and 1.104 mW | `make leakage-report` |
| Utilization | 56% at 1.6:1; the grade is reported against 56%, the derivative against 64% | 55.8%, 1.600:1 | 55.8% (cell area 11,239 um2 against 11,255), 1.600:1 | 64.0% against 64%, 1.600:1 | sign-off `placement` |
| Die | 261.792 x 163.620 um, fixed at RTL freeze; the derivative at most 37,500 um2 | 42,834.4 um2 | 42,834.4 um2, same outline, pins and pin order | 244.944 x 153.090 um, 37,498.5 um2 against at most 37,500; same ports, edges and bit order as the base | sign-off `goals`, `frozen` |
| Static IR drop | 3% per rail, 3 mW a bank (grade 3.3 mW) | 1.28% (9.0 mV) | 1.57% (11.0 mV) | 1.48% (10.4 mV) | sign-off `ir` |
| Power on the workload | none given | 96.3 mW, of which 44.6 mW in the banks | 105.0 mW, of which 48.8 mW in the banks | 96.8 mW, of which 44.6 mW in the banks | sign-off `power` |
| Placed instances | about 50,000 | 68,120, of which 918 spare cells | 67,842, of which 918 spare cells | 68,233, of which 864 spare cells | sign-off `placement` |
| Spare cells | 1% to 2% of placed instances, at most 30 um apart | 918 in 51 clusters, 23.1 um apart at most, 3 used by revision 1 | 918 in 51 clusters, 23.2 um apart at most | 864 in 48 clusters, 21.8 um apart at most | `make check-floorplan` |
| Revision 1, metal-only | no cell added, removed, moved or resized | 0, 0, 0, 0, with 11 nets rerouted on M1 to M7 | a layout of its own | a layout of its own | sign-off `frozen` |
| One abstract for both | same outline, pins and pin order | the common abstract | the common abstract | its own abstract | `make GRADE=1100 abstract-compare`, `abstract-common` |
| Hold delay cells | none given | 3,615 | 3,816 | 3,996 | `make hold-breakdown` |
| Scan | 16 chains, 1,110 flops at most | 16 chains, 1,110 at most, shifted and traced | 16 chains, 1,110 at most, shifted and traced | 16 chains, 1,110 at most, shifted and traced | `make scan-shift`, `make scan-trace` |
| Gate enables after reset, four-state | defined | defined | defined | defined | `make fourstate` |
| Line and branch coverage | none given | 100%, 99.0% | 100%, 99.0% | 100%, 99.0% | sign-off `coverage` |
| Mutants caught | the sign-off's bars | 28 of 30, 19 of 20 in control logic | 28 of 30, 19 of 20 in control logic | 28 of 30, 19 of 20 in control logic | sign-off `mutants` |
| Hand-off views timed alone | equal to sign-off | every endpoint within 1 ps | every endpoint within 1 ps | every endpoint within 1 ps | `make views-timing` |

## Status

Release 1.4 is signed off. Its release run gave SIGNOFF PASS for the base
layout, for revision 1, for the 1.1 GHz grade and for the compact derivative,
and every check of the project's own passed on each: the region report, SLVT
share, utilization, leakage, four-state check, scan shift through every
chain and the netlist trace of every chain, the floorplan and scan targets
with the spare cells, the gap count proof, the counter and gated-clock
benches, the hand-off views timed alone, the power while the line hunts and
the hold-cell breakdown, each with its failing copy where it has one, on the
grade the abstract compare and the common abstract, and on the derivative
the port order check. Nothing stands in [signoff/pending](signoff/pending).

New in release 1.4:

- The compact derivative of revision 1, `snowbell_rfa_compact` (runs 16 to
  18): revision 1's function at 1,000 and 1,250 ps in a die of 244.944 x
  153.090 um (37,498.5 um2, an eighth less than 42,834.4 um2) at 64%
  utilization, with the base's ports on the same edges and layers and each
  port's bits in the same order. Its bank row stands 12.5 um further west
  than the base's, so that the east strip holds the client FIFO, and its
  hold repair aims at 7 ps. The specification's section Compact derivative
  derives its floorplan, and its settings stand in a file of their own.
- The derivative's sign-off configuration keeps the ports against the base's
  final DEF of the same run, but not the pin order. The sign-off's
  `pin_order` item compares the order of all pins along an edge across
  layers, and on the shorter north edge the decoder output pins on M5 and
  the return pins on M7 interleave otherwise than in the base, which gave
  595 changes (run 17). The project's port order check (`make GRADE=compact
  port-order`) stands in: it compares each port's edge, layer and bit order,
  and the order of all pins on each layer of each edge, with the base's, and
  holds `clk_line` at mid-height, with five failing copies.
- The floorplan check's outline item also reads the die area goal of the
  layout's limits and checks the planned core in whole sites and rows.
- The views' notes give the die of their own layout, and the view check
  fails on notes that give another die, since all four layouts' views are
  named `snowbell_rfa`.
- `make signoff` builds and signs off the four layouts, at most two
  sign-offs at once. The run took 168 minutes with a peak of 36.2 GB in use.
- The base, revision 1 and the grade come out of this commit with the same
  sign-off record as in release 1.3.

Still open, none of them a limit of the specification:

- Hold slack at the fast corner is +0.7 ps in both modes on revision 1, on
  one path into the bank write data. The grade keeps +5.8 ps and the
  derivative +3.9 ps with their 7 ps repair margin.
- The input ports keep about two delay cells a bit on every layout. Their
  hold check binds in shift at the fast corner, where the budget's reference
  register and the capture register share the scan clock path without
  credit for it (run 07).
- The bank row's channels hold no spares, so a fix there takes spares up to
  86 um away in the base, at about 65 ps of wire, and up to 82.1 um away in
  the derivative (run 17).
- The tree builder's topology moves with small changes of the placement. The
  base and the grade needed different leaf cluster limits, each found by
  trying a few at the tree stage (runs 09 and 13). The derivative kept the
  base's limit, and no other was tried (run 17).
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
- The ID does not tell the derivative from revision 1. The views' notes and
  the abstract's size do.
- CI runs the early sign-off on the placements of the base and the grade but
  not on the derivative's, which took CI to 23.6 minutes against its 20.
  Without it CI took 16.8 minutes on a clean clone of commit 7fe5822.
- Revision 1's, the grade's and the derivative's frozen checks start from
  the base that the same run rebuilds, so a later change of a base script
  makes a new revision 0 on which all three must be made and signed off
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

Release 1.4 is commit 7fe5822 for all four layouts: the base layout,
revision 1, the 1.1 GHz grade and the compact derivative. Its release run
rebuilt everything from a clean checkout with one `make signoff
SIGNOFF_FLAGS=--record CPUS=0-14` at the default four threads, and every
figure above comes from it. The later commits add only the run records,
this README, the design review's statuses, the integration notes' generated
figures and their references to that run, and its sign-off record.

The hand-off of each layout is the folder that its views step writes:
`make ECO=eco1 views` for revision 1, `make GRADE=1100 views` for the grade
and `make GRADE=compact views` for the derivative, each listed with its
sizes in the integration notes' generated figures: GDS (the banks stay black
boxes, since the kit gives them no layout), LEF abstract, Liberty models for
both modes at the slow and fast corners, SPEF, netlist, stand-alone
constraints for each mode and corner, and the region report. The common
abstract `snowbell_rfa_common.lef` in the grade's folder serves revision 1
and the grade. The derivative has its own abstract. How to use them, and
what revision 1, the grade and the derivative change for the top level, is
in [doc/integration.rst](doc/integration.rst).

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
| `make path-families` | The worst setup path of each family on a placement, with the bank read paths of each SRAM |
| `make signoff` | The base, revision 1, the 1.1 GHz grade and the compact derivative with their views, at most two sign-offs at once, the project's own checks on each, the pictures and the integration figures, with the run's peak memory |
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

Most checks have a `-bad` twin that damages its input and passes only when
the check fails on it. Each stage is redone only when the content of its
inputs changes. Make `build/` a link to a folder outside the checkout if you
want results kept between clones.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `eco/` | Changes made on the metal masks: RTL and testbench patches and the layout script of each revision; and the memory derivative's bank wrapper patch |
| `macros/` | Simulation models of the two SRAMs and of the kit cells instantiated in the RTL |
| `model/`, `tb/` | Reference model and self-checking testbench, locked beside the limits since release 1.0, as the RTL is since release 1.2 |
| `tests/` | Bank, four-state, scan shift, counter, gate and hunt benches, the proof's miter, and damaged inputs for the checks |
| `constraints/` | Functional and scan shift constraints, in ps and fF |
| `flow/` | Layout, view and picture scripts and settings, one file per stage, and the own settings of the 1.1 GHz grade and the compact and memory derivatives |
| `tools/` | Everything that names a tool |
| `mk/`, `scripts/` | The project's own checks and generators |
| `signoff/` | Sign-off configurations of the base, revision 1, the 1.1 GHz grade and the compact derivative, the locked limits and the pending list |
| `runs/` | Run table, records and pictures |
| `doc/` | Specification, interface, design review and integration notes |
