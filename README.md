# Snowbell-RFA

Snowbell-RFA is the receive frame adapter of a 400ZR coherent DSP. It takes
512 hard-decision bits per line cycle from the inner decoder, locks on the ZR
frame alignment word, strips training and pilot slots, undoes the CFEC
convolutional interleaver in eight single-port 256x128 SRAM banks and sends
the rows to the staircase decoder. Corrected rows come back on a return port,
and the block rebuilds 257b-transcoded 400GbE blocks, adapts the rate with
idle blocks and hands two blocks per client cycle to the host-side PCS. It is
one flat level, `snowbell_rfa`, in ASAP7 at 1.0 GHz at the slow corner.

![Snowbell-RFA layout, cells coloured by clock region](runs/images/readme_layout.png)

The design is specified in [doc/spec.rst](doc/spec.rst), its ports and
registers in [doc/interface.rst](doc/interface.rst), the review findings with
their tests in [doc/design_review.rst](doc/design_review.rst), and what the
top level needs in [doc/integration.rst](doc/integration.rst).

## Targets and results

Every figure comes from the release run of 1.2, run 11 in
[runs/](runs/README.rst): one `make signoff` on a clean checkout of commit
6ecc36f, which built the base layout, made revision 1 from it as a
metal-only change and signed off both. The table gives revision 1, which is
the delivered layout. The base gave the same figures, apart from those of
the change itself. Bank timing rests on the SRAM's typical-only view with a
10% derate, so every figure that involves a bank path is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS in both modes at both corners | SIGNOFF PASS, 29 checks passed (base: 28) | `signoff run` |
| Setup slack, slow corner | 0 or more at 1.0 GHz | +72.2 ps func, +844.0 ps shift | sign-off `slack` |
| Hold slack, fast corner | 0 or more | +0.7 ps func, +0.7 ps shift | sign-off `slack` |
| Hold slack, slow corner | 0 or more | +14.5 ps func, +14.5 ps shift | sign-off `slack` |
| Sustained throughput, line and return | 100% | 100%, 100% | bench run `workload` |
| Insertion delay, clk_line | 350 ps or less | 324.8 ps | region report |
| Insertion delay, clk_cli | 350 ps or less | 247.1 ps | region report |
| Skew, clk_line across all four regions with banks | 80 ps or less | 39.8 ps | region report |
| Skew, clk_cli | 80 ps or less | 11.1 ps | region report |
| Gate trunk arrival spread | 25 ps or less | 0.2 ps | region report |
| clk_line flops behind a regional gate | 90% or more | 98.6% | region report |
| Power while the line hunts (analysis beside item 4) | only ingress runs | 27.4 mW against 73.7 mW on the workload, from the Liberty views; the three closed regions fall from 20.1 to 0.3 mW | `make power-modes` |
| SLVT share | 35% or less | 3.0% | `make vt-share` |
| Utilization | 56% at 1.6:1 | 55.8%, 1.600:1 | sign-off `placement` |
| Die | 261.792 x 163.620 um, fixed at RTL freeze | 42,834.4 um2 | sign-off `goals` |
| Static IR drop, 3 mW per bank | 3% per rail | 1.28% (9.0 mV) | sign-off `ir` |
| Power on the workload | none given | 96.3 mW, of which 44.6 mW in the banks (24 mW of it the 3 mW estimate per bank) | sign-off `power` |
| Placed instances | about 50,000 | 68,120, of which 918 spare cells (60,671 before scan, spares, tree and hold cells) | sign-off `placement`, run 01 |
| Spare cells | 1% to 2% of placed instances, at most 30 um apart | 918 in 51 clusters (1.35%), 23.1 um apart at most, 3 used by revision 1 | `make check-floorplan` |
| Revision 1, metal-only | no cell added, removed, moved or resized | 0, 0, 0, 0, with 11 nets rerouted on M1 to M7 | sign-off `frozen` |
| Hold delay cells | none given | 3,615 (release 1.1: 3,724) | `make hold-breakdown` |
| Scan | 16 chains, 1,110 flops at most | 16 chains, 1,110 at most, shifted and traced against the netlist | `make scan-shift`, `make scan-trace` |
| Gate enables after reset, four-state | defined | defined | `make fourstate` |
| Line and branch coverage | none given | 100%, 99.0% | sign-off `coverage` |
| Mutants caught | the sign-off's bars | 28 of 30, 19 of 20 in control logic | sign-off `mutants` |
| Hand-off views timed alone | equal to sign-off | every endpoint within 1 ps | `make views-timing` |

## Status

Release 1.2 is signed off. Its release run gave SIGNOFF PASS for the base
layout and for revision 1, and every check of the project's own passed on
each: the region report, SLVT share, utilization, four-state check, scan
shift through every chain and its failing copy, the netlist trace of every
chain and its failing copy, the floorplan and scan targets with the spare
cells, the gap count proof, the counter and gated-clock benches, the
hand-off views timed alone, the power while the line hunts and the
hold-cell breakdown, each with its failing copy where it has one. Nothing
stands in [signoff/pending](signoff/pending).

New in release 1.2:

- The base layout holds 918 spare cells in 51 clusters, with a scan flop in
  each on its region's chain (run 09). The chain bound rose from 1,100 to
  1,110 flops to take them. With the spares, the clock trees came out up to
  55 ps later until their leaf clusters were held to 56 sinks.
- Revision 1 is the first change, made on metal masks alone from the spare
  cells (run 10): CONTROL.miss_limit = 0 keeps lock through failed FAW
  checks, and ID reads 0x5B7A0101. The change is a script on the base's
  final database, with the RTL, testbench and model change as patches in
  `eco/` that make applies to copies, and revision 1 has its own sign-off
  configuration with a frozen table. The hand-off views come from revision 1.

Still open, none of them a limit of the specification:

- Hold slack at the fast corner is +0.7 ps in both modes, on one path into
  the bank write data, where release 1.1 kept +3.1 and +2.3 ps. The repair
  aims at its 5 ps margin on the router's extraction.
- The input ports keep about two delay cells a bit (2,167 of the 3,615
  cells). Their hold check binds in shift at the fast corner, where the
  budget's reference register and the capture register share the scan clock
  path without credit for it (run 07).
- The bank row's channels hold no spares, so a fix there takes spares up to
  86 um away, at about 65 ps of wire.
- The tree builder's topology moves with small changes of the placement:
  the spares took clk_line insertion from 326 to 379 ps before the cluster
  limit brought it to 324.8 ps, 5 ps inside the 330 ps aim of this release.
- Three mutants survive the sign-off's bench, within its bars. No port
  shows two of them: the decoder port gate held open, and the gap count's
  reset, proved to change no output. The third, in counter saturation, is
  caught by the counter bench only, since the sign-off's bench may not reach
  inside the block to preload a counter.
- The placed count is over the planned 50,000 at every allowed number of FAW
  offsets (run 01). The kit's flops have an inverted output only, so
  synthesis keeps an inverter for each stored bit, and it has no enable flop,
  so every enabled register takes a multiplexer. `FAW_OFFSETS` is 16, the
  allowed value that comes nearest.
- The timing models leave out the crossing exceptions, and equivalence in CI
  covers the placed netlist with the scan enable held low; the sign-off run
  proves the routed netlist, and the scan path rests on the shift
  simulation and the netlist trace.
- Revision 1's frozen check starts from the base that the same run
  rebuilds, so a later change of a base script makes a new revision 0 on
  which revision 1 must be made and signed off again.

## Releases

Releases are named by their commit. A tag made on a working copy is not
kept in the repository that holds main.

| Release | Commit | Release run | Verdict |
|---|---|---|---|
| 1.0 | 3ba0b27 | run 05, 58 minutes | SIGNOFF PASS; a second clean rebuild on another machine timed out in the constraint audit (run 06) |
| 1.1 | b0b13e5 | run 08, 73 minutes | SIGNOFF PASS, every project check passed |
| 1.2 | 6ecc36f, base and revision 1 | run 11, 78 minutes | SIGNOFF PASS for both, every project check passed on both |

Release 1.2 is commit 6ecc36f, for both the base layout and revision 1. Its
release run rebuilt everything from a clean checkout with one
`make signoff SIGNOFF_FLAGS=--record CPUS=0-14` at the default four threads,
and every figure above comes from it. The later commits add only the run
records, this README, the integration notes' generated figures and their
references to that run, its sign-off record and the pictures.

The hand-off is the folder that `make ECO=eco1 views` writes from revision
1, listed with its sizes in the integration notes' generated figures: GDS
(the banks stay black boxes, since the kit gives them no layout), LEF
abstract, Liberty models for both modes at the slow and fast corners, SPEF,
netlist, stand-alone constraints for each mode and corner, and the region
report. How to use them, and what revision 1 changes for the top level, is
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
| `make signoff` | The base and revision 1 with their views, both sign-offs side by side with the project's own checks on each, the pictures and the integration figures |
| `make signoff-function` | Sign-off of lock, design, bench, coverage and mutants |
| `make region-report` | Insertion delay, skew and trunk arrival per clock region |
| `make views-timing` | The hand-off netlist, SPEF and constraints timed alone, against the sign-off run |
| `make scan-shift` | Shift simulation through all 16 chains of the final netlist |
| `make scan-trace` | Trace of every scan chain of the final netlist against the chain table |
| `make hold-breakdown` | Hold delay cells by class, binding check and requirement |
| `make power-modes` | Power while the line hunts beside the workload, by group and region |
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
| `eco/` | Changes made on the metal masks: RTL and testbench patches and the layout script of each revision |
| `macros/` | Simulation models of the SRAM and of the kit cells instantiated in the RTL |
| `model/`, `tb/` | Reference model and self-checking testbench, locked beside the limits since release 1.0, as the RTL is since release 1.2 |
| `tests/` | Bank, four-state, scan shift, counter, gate and hunt benches, the proof's miter, and damaged inputs for the checks |
| `constraints/` | Functional and scan shift constraints, in ps and fF |
| `flow/` | Layout, view and picture scripts and settings, one file per stage |
| `tools/` | Everything that names a tool |
| `mk/`, `scripts/` | The project's own checks and generators |
| `signoff/` | Sign-off configurations of the base and of revision 1, the locked limits and the pending list |
| `runs/` | Run table, records and pictures |
| `doc/` | Specification, interface, design review and integration notes |
