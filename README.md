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

Every figure comes from the release run of 1.1, run 08 in
[runs/](runs/README.rst): one `make signoff` on a clean checkout of commit
b0b13e5. Bank timing rests on the SRAM's typical-only view with a 10%
derate, so every figure that involves a bank path is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS in both modes at both corners | SIGNOFF PASS, 28 checks passed | `signoff run` |
| Setup slack, slow corner | 0 or more at 1.0 GHz | +57.2 ps func, +937.1 ps shift | sign-off `slack` |
| Hold slack, fast corner | 0 or more | +3.1 ps func, +2.3 ps shift | sign-off `slack` |
| Hold slack, slow corner | 0 or more | +22.6 ps func, +15.4 ps shift | sign-off `slack` |
| Sustained throughput, line and return | 100% | 100%, 100% | bench run `workload` |
| Insertion delay, clk_line | 350 ps or less | 326.2 ps | region report |
| Insertion delay, clk_cli | 350 ps or less | 225.6 ps | region report |
| Skew, clk_line across all four regions with banks | 80 ps or less | 44.9 ps | region report |
| Skew, clk_cli | 80 ps or less | 7.2 ps | region report |
| Gate trunk arrival spread | 25 ps or less | 0.1 ps | region report |
| clk_line flops behind a regional gate | 90% or more | 98.6% | region report |
| Power while the line hunts (analysis beside item 4) | only ingress runs | 27.5 mW against 73.9 mW on the workload, from the Liberty views; the three closed regions fall from 20.3 to 0.3 mW | `make power-modes` |
| SLVT share | 35% or less | 2.9% | `make vt-share` |
| Utilization | 56% at 1.6:1 | 55.6%, 1.600:1 | sign-off `placement` |
| Die | 261.792 x 163.620 um, fixed at RTL freeze | 42,834.4 um2 | sign-off `goals` |
| Static IR drop, 3 mW per bank | 3% per rail | 1.58% (11.1 mV) | sign-off `ir` |
| Power on the workload | none given | 96.5 mW, of which 44.6 mW in the banks (24 mW of it the 3 mW estimate per bank) | sign-off `power` |
| Placed instances | about 50,000 | 67,068 (60,671 before scan, tree and hold cells) | sign-off `placement`, run 01 |
| Hold delay cells | none given | 3,724 (release 1.0: 8,520) | `make hold-breakdown` |
| Scan | 16 chains, 1,100 flops at most | 16 chains, 1,100 at most, shifted and traced against the netlist | `make scan-shift`, `make scan-trace` |
| Gate enables after reset, four-state | defined | defined | `make fourstate` |
| Line and branch coverage | none given | 100%, 99.0% | sign-off `coverage` |
| Mutants caught | the sign-off's bars | 28 of 30, 19 of 20 in control logic | sign-off `mutants` |
| Hand-off views timed alone | equal to sign-off | every endpoint within 0.001 ps | `make views-timing` |

## Status

Release 1.1 is signed off. Its release run gave SIGNOFF PASS, and every
check of the project's own passed on the same build: the region report,
SLVT share, utilization, four-state check, scan shift through every chain
and its failing copy, the netlist trace of every chain and its failing
copy, floorplan and scan targets, the gap count proof, the counter and
gated-clock benches, the hand-off views timed alone, the power while the
line hunts and the hold-cell breakdown, each with its failing copy where it
has one. Nothing stands in [signoff/pending](signoff/pending).

Closed since release 1.0:

- Release 1.0's sign-off did not reproduce on a second clean rebuild on
  another machine of the same kind: the constraint audit of functional mode,
  which runs in one thread, passed the sign-off's 60-minute time-out, so
  clocks, sdc, constrained and exceptions failed. Run 06 measured the audit
  at 29.7 minutes in functional mode and 26.7 in shift mode, almost all of it
  in the path searches from each port, which shorter constraints cannot
  change. The sign-off configuration now gives every tool three times its
  time-out. The release 1.1 run (run 08) passed with its audit at 37.3
  minutes in functional mode and 39.4 in shift mode.
- Hold delay cells fell from 8,520 to 3,724 (run 07). The scan chains are
  stitched again along the built clock trees, which took the scan links from
  1,674 cells to 13, and the hold repair now mends only the ends that miss
  its margin, where it padded ends that already met it. Setup at the slow
  corner rose from +35.0 to +57.2 ps, and the placed instances fell from
  71,877 to 67,068.
- The block's power while the line hunts is measured: 27.5 mW against 73.9 mW
  on the workload, both from the Liberty views at the typical corner.

Still open, none of them a limit of the specification:

- The input ports keep about two delay cells a bit (2,189 of the 3,724
  cells). Their hold check binds in shift at the fast corner, where the
  budget's reference register and the capture register share the scan clock
  path without credit for it. Clocking the port registers earlier would move
  the delay onto their fan-out (run 07).
- Hold slack at the fast corner is +2.3 ps in shift and +3.1 ps in func, as a
  repair that aims at its 5 ps margin leaves it after the extraction
  difference between the router and sign-off.
- clk_line insertion is 326.2 ps, 6.2 ps over the 320 ps design aim of run
  04, because the route stage balances on the router's extraction.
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
- Eight scan chains hold exactly 1,100 flops and `clk_line` fills 15,385
  of 15,400 places, so an ECO that adds a flop to a full chain fails the
  chain length check.
- The timing models leave out the crossing exceptions, and equivalence in CI
  covers the placed netlist with the scan enable held low; the sign-off run
  proves the routed netlist, and the scan path rests on the shift
  simulation and the netlist trace.

## Releases

Releases are named by their commit. A tag made on a working copy is not
kept in the repository that holds main.

| Release | Commit | Release run | Verdict |
|---|---|---|---|
| 1.0 | 3ba0b27 | run 05, 58 minutes | SIGNOFF PASS; a second clean rebuild on another machine timed out in the constraint audit (run 06) |
| 1.1 | b0b13e5 | run 08, 73 minutes | SIGNOFF PASS, every project check passed |

Release 1.1 is commit b0b13e5. Its release run rebuilt everything from a
clean checkout with one `make signoff SIGNOFF_FLAGS=--record CPUS=0-13` at the
default four threads, and every figure above comes from it. The later
commits add only the run records, this README, the integration notes'
generated figures and their references to that run, its sign-off record and
the pictures.

The hand-off is the folder that `make views` writes, listed with its sizes in
[runs/08_release.rst](runs/08_release.rst): GDS (the banks stay black boxes,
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
| `macros/` | Simulation models of the SRAM and of the kit cells instantiated in the RTL |
| `model/`, `tb/` | Reference model and self-checking testbench, locked beside the limits since release 1.0 |
| `tests/` | Bank, four-state, scan shift, counter, gate and hunt benches, the proof's miter, and damaged inputs for the checks |
| `constraints/` | Functional and scan shift constraints, in ps and fF |
| `flow/` | Layout, view and picture scripts and settings, one file per stage |
| `tools/` | Everything that names a tool |
| `mk/`, `scripts/` | The project's own checks and generators |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `runs/` | Run table, records and pictures |
| `doc/` | Specification, interface, design review and integration notes |
