# Snowbell-RFA

Snowbell-RFA is the receive frame adapter of a 400ZR coherent DSP. It takes
512 hard-decision bits per line cycle from the inner decoder, locks on the ZR
frame alignment word, strips training and pilot slots, undoes the CFEC
convolutional interleaver in eight single-port 256x128 SRAM banks and sends
the rows to the staircase decoder. Corrected rows come back on a return port,
and the block rebuilds 257b-transcoded 400GbE blocks, adapts the rate with
idle blocks and hands two blocks per client cycle to the host-side PCS. It is
one flat level, `snowbell_rfa`, in ASAP7 at 1.0 GHz at the slow corner.

![Routed layout](runs/images/final_layout.png)

The design is specified in [doc/spec.rst](doc/spec.rst), its ports and
registers in [doc/interface.rst](doc/interface.rst), and the review findings
with their tests in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures come from the routed build of commit a00e7d7, recorded as run 02 in
[runs/](runs/README.rst), unless the row names another run. Bank timing rests
on the SRAM's typical-only view with a 10% derate, so every figure that
involves a bank path is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS in both modes at both corners | SIGNOFF PASS, 29 checks passed | run 02, `signoff run` |
| Setup slack, slow corner | 0 or more at 1.0 GHz | +39.5 ps func, +628.6 ps shift | run 02, sign-off `slack` |
| Hold slack, fast corner | 0 or more | +9.7 ps in both modes | run 02, sign-off `slack` |
| Sustained throughput, line and return | 100% | 100%, 100% | bench run `workload` |
| Insertion delay, clk_line | 350 ps or less | 350.0 ps (miss by rounding) | run 02, region report |
| Insertion delay, clk_cli | 350 ps or less | 225.5 ps | run 02, region report |
| Skew, clk_line across all four regions with banks | 80 ps or less | 78.5 ps | run 02, region report |
| Skew, clk_cli | 80 ps or less | 7.6 ps | run 02, region report |
| Gate trunk arrival spread | 25 ps or less | 0.1 ps | run 02, region report |
| clk_line flops behind a regional gate | 90% or more | 98.6% | run 02, region report |
| SLVT share | 35% or less | 2.2% | run 02, `make vt-share` |
| Utilization | 56% at 1.6:1 | 56.3%, 1.600:1 | run 02, sign-off `placement` |
| Power on the workload | none given | 97.1 mW, of which 44.6 mW in the banks | run 02, sign-off `power` |
| Placed instances | about 50,000 | 71,884 (60,593 before scan, tree and hold cells) | runs 01 and 02 |
| Static IR drop, 3 mW per bank | 3% per rail | 1.53% (10.7 mV) | run 02, sign-off `ir` |
| Scan | 16 chains, 1,100 flops at most | 16 chains, 1,099 at most, all shift | run 02, `make scan-shift` |
| Gate enables after reset, four-state | defined | defined | `make fourstate` |
| Signal and supply layers | M1 to M7, M8 and M9 | M1 to M7, M8 and M9 | run 02, `make check-floorplan` |

## Status

The RTL is frozen at commit ff16b2e, with the outline given in the
specification's "Outline" section. On the routed build of run 02 the whole
sign-off passed in both modes at the slow, typical and fast corners, with DRC
and LVS clean, and so did every check of the project's own but one. The
region report puts clk_line's insertion delay at 350.0 ps against 350 ps,
which it counts as a miss, so the exit criteria are not all met and the block
is not signed off. Run 03 gives the cause and the next step.

Also open:

- Four mutants survive, within the bars (27 of 30, and 19 of 20 in control
  logic, from commit eb766b1 on). Two change clock gating where no port that
  the interface defines shows it (the deframer gate's opening on a second
  client reset while unlocked, and the decoder port gate held open). One
  drops the reset of the loss-of-signal counter, which the lock state clears
  anyway, so no input shows it, though the checker did not prove that in its
  time. One is in counter saturation, which no test reaches.
- Equivalence in CI covers the placed netlist with the scan enable held low.
  The sign-off run proves the routed netlist, and the scan path is covered by
  the shift simulation only.
- The Liberty models give the block's cell area rather than its footprint,
  and they leave out the crossing exceptions and the shift mode.

The placed count is over the planned 50,000 at every allowed number of FAW
offsets (run 01). The kit's flops have an inverted output only, so synthesis
keeps an inverter for each stored bit, and it has no enable flop, so every
enabled register takes a multiplexer. `FAW_OFFSETS` is 16, the allowed value
that comes nearest.

Open items stand in [signoff/pending](signoff/pending) with their figures.

## Building

You need the sign-off command `signoff`, which is the project's sign-off, and
the synthesis, place-and-route, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst) with their versions and the step that
each one runs. KLayout, OpenROAD, Verilator and Python 3 are used for
pictures, the GDS merge and the project's own checks.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: every step that `make ci-steps` lists, ending with a pass and fail count |
| `make gds` | Synthesis, floorplan, placement, scan stitch, clock trees, routing, fill and GDS in `build/flow/` |
| `make signoff` | The whole flow, the hand-off views, the full `signoff run`, then the project's own checks |
| `make views` | LEF abstract, Liberty models for the slow and fast corners, SPEF, netlist, constraints and GDS in `build/flow/views/` |
| `make signoff-function` | Sign-off of lock, design, bench, coverage and mutants |
| `make region-report` | Insertion delay, skew and trunk arrival per clock region |
| `make scan-shift` | Shift simulation through all 16 chains of the final netlist |
| `make fourstate` | Four-state check that no gate enable or control output is unknown after reset |

Each stage is redone only when the content of its inputs changes. Make
`build/` a link to a folder outside the checkout if you want results kept
between clones.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | Simulation models of the SRAM and of the kit cells instantiated in the RTL |
| `model/`, `tb/` | Reference model and self-checking testbench |
| `tests/` | Bank, four-state and scan shift benches, and damaged inputs for the checks |
| `constraints/` | Functional and scan shift constraints, in ps and fF |
| `flow/` | Layout scripts and settings, one file per stage |
| `tools/` | Everything that names a tool |
| `mk/`, `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `runs/` | Run table and records |
| `doc/` | Specification, interface and design review |
