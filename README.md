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

Every figure comes from the release run, run 05 in [runs/](runs/README.rst):
one `make signoff` on a clean checkout of commit 3ba0b27. Bank timing rests
on the SRAM's typical-only view with a 10% derate, so every figure that
involves a bank path is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS in both modes at both corners | SIGNOFF PASS, 28 checks passed | `signoff run` |
| Setup slack, slow corner | 0 or more at 1.0 GHz | +35.0 ps func, +939.3 ps shift | sign-off `slack` |
| Hold slack, fast corner | 0 or more | +9.2 ps in both modes | sign-off `slack` |
| Sustained throughput, line and return | 100% | 100%, 100% | bench run `workload` |
| Insertion delay, clk_line | 350 ps or less | 328.2 ps | region report |
| Insertion delay, clk_cli | 350 ps or less | 226.7 ps | region report |
| Skew, clk_line across all four regions with banks | 80 ps or less | 47.9 ps | region report |
| Skew, clk_cli | 80 ps or less | 8.0 ps | region report |
| Gate trunk arrival spread | 25 ps or less | 0.1 ps | region report |
| clk_line flops behind a regional gate | 90% or more | 98.6% | region report |
| SLVT share | 35% or less | 1.5% | `make vt-share` |
| Utilization | 56% at 1.6:1 | 56.3%, 1.600:1 | sign-off `placement` |
| Die | 261.792 x 163.620 um, fixed at RTL freeze | 42,834.4 um2 | sign-off `goals` |
| Static IR drop, 3 mW per bank | 3% per rail | 1.53% (10.7 mV) | sign-off `ir` |
| Power on the workload | none given | 96.8 mW, of which 44.6 mW in the banks | sign-off `power` |
| Placed instances | about 50,000 | 71,877 (60,671 before scan, tree and hold cells) | sign-off `placement`, run 01 |
| Scan | 16 chains, 1,100 flops at most | 16 chains, 1,099 at most, all shift | `make scan-shift` |
| Gate enables after reset, four-state | defined | defined | `make fourstate` |
| Line and branch coverage | none given | 100%, 99.0% | sign-off `coverage` |
| Mutants caught | the sign-off's bars | 28 of 30, 19 of 20 in control logic | sign-off `mutants` |
| Hand-off views timed alone | equal to sign-off | every endpoint within 0.001 ps | `make views-timing` |

## Status

The block is signed off. The release run gave SIGNOFF PASS, and every check
of the project's own passed on the same build: the region report, SLVT share,
utilization, four-state check, scan shift through every chain and its failing
copy, floorplan and scan targets, the gap count proof, the counter and
gated-clock benches, and the hand-off views timed alone. Nothing stands in
[signoff/pending](signoff/pending).

Closed since run 02:

- clk_line insertion is 328.2 ps against 350 ps, down from 350.0 ps, with
  47.9 ps of skew, from spines to the far regions and a second balancing on
  the extracted routes (run 04).
- The hand-off views stand alone: the models give the die as their area,
  shift mode has models of its own, and the constraints give every port
  budget as numbers.
- Of the four mutants that survived, the client-hold mutant is now caught by
  the bench. The other three have checks of their own: a monitor of
  gated-clock edges while an enable is low catches the decoder port gate held
  open, a k-induction proof shows that the gap count's reset cannot change
  an output, and a counter bench reaches saturation.

Still open, none of them a limit of the specification:

- Release 1.0's sign-off did not reproduce on a second clean rebuild. A
  clean clone of commit ead9564 on another machine of the same kind rebuilt
  the same layout (71,877 cells, the same region report to 0.1 ps) and passed
  every check of the project's own, but the sign-off's constraint audit of
  functional mode at the slow corner, which runs in one thread, had not
  finished after its 60-minute time-out. The checks clocks, sdc, constrained
  and exceptions failed with it, record could not compare four figures, and
  the verdict was SIGNOFF FAIL after 140 minutes. Release 1.0 therefore rests
  on run 05, whose audit finished in about 28 minutes on one machine. The
  audit's time is being measured on the release build, the constraints made
  more compact where they can say the same thing so, and the sign-off given a
  time-out of at least twice the measured time; the release run of 1.1 closes
  the item, and this section will name it.

- clk_line insertion misses run 04's design aim of 320 ps by 8.2 ps. The
  router's own extraction, which the last balancing step uses, puts the
  deframer's spine 7 ps earlier than sign-off's does.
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
  simulation.

## Release 1.0

Version 1.0 is commit 3ba0b27. Releases are named by their commit: a tag
made on a working copy is not kept in the repository that holds main. Its
release run, run 05,
rebuilt everything from a clean checkout in 58 minutes with one
`make signoff`, and every figure above comes from it. The later commits add
only the run records, this README, the integration notes with a generator
that also reads the hand-off views and its figures from the release build, a
tools note and a CI tool check.

The hand-off is the folder that `make views` writes, listed with its sizes in
[runs/05_release.rst](runs/05_release.rst): GDS (the banks stay black boxes,
since the kit gives them no layout), LEF abstract, Liberty models for both
modes at the slow and fast corners, SPEF, netlist, stand-alone constraints
for each mode and corner, and the region report. How to use them is in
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
| `make signoff` | The whole flow, the views, the full `signoff run`, the project's own checks, the pictures and the integration figures |
| `make signoff-function` | Sign-off of lock, design, bench, coverage and mutants |
| `make region-report` | Insertion delay, skew and trunk arrival per clock region |
| `make views-timing` | The hand-off netlist, SPEF and constraints timed alone, against the sign-off run |
| `make scan-shift` | Shift simulation through all 16 chains of the final netlist |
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
| `macros/` | Simulation models of the SRAM and of the kit cells instantiated in the RTL |
| `model/`, `tb/` | Reference model and self-checking testbench |
| `tests/` | Bank, four-state, scan shift, counter and gate benches, the proof's miter, and damaged inputs for the checks |
| `constraints/` | Functional and scan shift constraints, in ps and fF |
| `flow/` | Layout, view and picture scripts and settings, one file per stage |
| `tools/` | Everything that names a tool |
| `mk/`, `scripts/` | The project's own checks and generators |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `runs/` | Run table, records and pictures |
| `doc/` | Specification, interface, design review and integration notes |
