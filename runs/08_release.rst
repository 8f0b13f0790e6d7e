Release 1.1
===========

Release 1.1 is commit b0b13e5. The release run cloned that commit into an
empty folder, with ``build/`` linked to an empty cache folder, and ran one
command:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record CPUS=0-13

``CPUS`` only pins the run to fourteen cores. The flow ran at its default of
four threads, the count at which the trial layout of run 07 was built, and
it gave the same layout: 3,724 hold cells, 67,068 placed cells and the same
region report. The run built the flow from synthesis to GDS, the hand-off
views, the whole sign-off in both modes at the slow, typical and fast
corners, and then every check of the project's own, the pictures and the
integration figures. It took 73 minutes 14 seconds and ended with exit 0.
``--record`` wrote the run's figures to ``signoff.csv``, so the record check
had nothing to compare in this run.

A first release run on commit 05a4857 took 65 minutes 23 seconds. It gave
SIGNOFF PASS and passed every project check, but its last step, the
integration figures, stopped on a missing ``power_modes.json``: the power
report wrote that file beside the report's temporary name. Commit b0b13e5
writes it where the generator reads it, and the run above was made on it.

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed
   PASS  placement    4 of 4 items passed
   PASS  crossings    12 of 12 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        5 of 5 items passed
   PASS  bench        17 of 17 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS snowbell_rfa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures against release 1.0
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 05)
     - Release 1.1
   * - Setup slack, slow corner, func and shift
     - +35.0 ps, +939.3 ps
     - +57.2 ps, +937.1 ps
   * - Setup slack, fast corner, func
     - +368.7 ps
     - +379.4 ps
   * - Hold slack, fast corner, func and shift
     - +9.2 ps, +9.2 ps
     - +3.1 ps, +2.3 ps
   * - Hold slack, slow corner, func and shift
     - +28.1 ps, +28.1 ps
     - +22.6 ps, +15.4 ps
   * - Clock skew, the command's own figure
     - 65.0 ps
     - 65.8 ps
   * - Power on the workload
     - 96.8 mW, 44.6 mW of it in the banks
     - 96.5 mW, 44.6 mW of it in the banks
   * - Static IR drop
     - 1.53%, 10.7 mV
     - 1.58%, 11.1 mV
   * - Placed cells, cell area, utilization
     - 71,877, 11,439 um2, 56.3%
     - 67,068, 11,152 um2, 55.6%
   * - Die
     - 261.792 x 163.620 um, 42,834.4 um2
     - the same
   * - DRC violations, router markers
     - 0, 0
     - 0, 0
   * - Line and branch coverage
     - 100% and 99.0%
     - 100% and 99.0%
   * - Mutants caught
     - 28 of 30, 19 of 20 in control logic
     - 28 of 30, 19 of 20 in control logic, the same three survivors
   * - Constraint audit, functional and shift mode, slow corner
     - about 28 minutes (functional)
     - 37.3 and 39.4 minutes, against a time-out of 180 minutes

Notes that the sign-off printed on what a check estimated or left out:

- ``bench``: no run toggles the clock scan_clk
- ``coverage``: 4 points in constant functions, or in code that constants switch off, are not counted
- ``mutants``: survivor 15 (all): rtl/rfa_clock_gate.sv:10: u_gate_banks.test_en stuck at 1 at pin SE of u_gate_decport.u_cell
- ``mutants``: survivor 21 (all): rtl/rfa_framer.sv:109: '!rst_n' stuck at 0, in the logic of u_framer.gap_count
- ``mutants``: survivor 97 (control): rtl/rfa_counters.sv:193: bit 25 of the value after 'return low[2] ? '1 : {value[31:2], low[1:0]};' stuck at 0, in the logic of u_counters_line.count (Yosys's $mux, pin Y, bit 25 of 32)
- ``equiv``: compared only with scan_en = 0
- ``equiv``: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
- ``rtl``: compared only with scan_en = 0
- ``rtl``: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
- ``rtl``: not a full proof: 272 of 50623 compare points rest on 20000 random cycles (u_hunter.count_low[0], u_hunter.count_low[100], u_hunter.count_low[101] and 269 more)
- ``structure``: unread inputs that are listed: 24
- ``crossings``: mode shift only shifts scan chains, and was not searched
- ``crossings``: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
- ``crossings``: structure only: Gray coding, pulse widths and the data's stability are left to the bench
- ``frozen``: the configuration freezes nothing
- ``routing``: nets with a non-default rule were held to the LEF's spacing, not to that rule's
- ``antenna``: the kit has no antenna rules
- ``power``: activity comes from a run without cell delays, so glitch power is left out
- ``power``: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
- ``ir``: static, with ideal supplies: VDD over its 12 pin shapes on M9; VSS over its 12 pin shapes on M9
- ``drc``: black boxes with no layout, taken as their LEF pins: fakeram_256x128
- ``drc``: the deck ran on 92 of the die's 459 windows; --seed draws others
- ``drc``: 44734 markers lie in 16 rules that stock blocks break too, and are not judged
- ``lvs``: black boxes with no layout, taken as their LEF pins: fakeram_256x128
- ``lvs``: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
- ``corners``: one set of RC rules serves the slow and the fast corner
- ``slack``: paths that touch fakeram_256x128 are estimates: the timing views are typical only
- ``electrical``: neither Liberty nor the SDC limits fanout
- ``sdc``: the design's flow.sdc names constraints/shift.sdc, which the main [[mode]] does not list
- ``constrained``: timed by set_max_delay alone, with no port budget: presetn, rst_cli_n, rst_line_n
- ``rebuilt``: no [[rebuilt]] view is listed
- ``levels``: no macro is a hardened block with a gds and no netlist
- ``faults``: no [[fault]] is listed for this run
- ``record``: 17 figures were written to runs/signoff.csv, not compared

Hold cells
----------

``make hold-breakdown`` on the release layout and on release 1.0's:

.. list-table:: Hold cells by class
   :header-rows: 1

   * - Class
     - Release 1.0 chains
     - Release 1.0 cells
     - Release 1.1 chains
     - Release 1.1 cells
     - Cells a chain, 1.0 and 1.1
     - Binding check in 1.1
   * - Input ports
     - 1,121
     - 2,966
     - 1,110
     - 2,189
     - 2.65, 1.97
     - shift, fast
   * - Output ports
     - 655
     - 1,491
     - 406
     - 618
     - 2.28, 1.52
     - shift, fast
   * - Scan links
     - 1,184
     - 1,674
     - 13
     - 13
     - 1.41, 1.00
     - func, fast (12), shift, fast (1)
   * - Bank inputs
     - 992
     - 995
     - 730
     - 730
     - 1.00, 1.00
     - func, fast (720), shift, fast (10)
   * - Register to register, one region
     - 26
     - 26
     - 0
     - 0
     - 1.00, none
     -
   * - Register to register, two regions
     - 649
     - 813
     - 93
     - 94
     - 1.25, 1.01
     - func, fast
   * - Crossings
     - 455
     - 553
     - 67
     - 80
     - 1.22, 1.19
     - shift, fast
   * - On no hold path
     - 2
     - 2
     - 0
     - 0
     -
     -
   * - All
     - 5,084
     - 8,520
     - 2,419
     - 3,724
     - 1.68, 1.54
     -

The release layout's masters are 620 HB1, 1,158 HB2, 1,910 HB3 and 36 HB4.
No chain binds at the slow corner, and the least end slack is +2.3 ps.

Power while the line hunts
--------------------------

``make power-modes`` simulated the final netlist twice with no cell delays:
the hunt run of ``tests/hunt_tb.sv`` (``+seed=1 +cycles=4000``, random line
words at full rate, no frame alignment word, clients and APB idle, STATUS
read as hunting with the ingress gate alone open before and after), and the
workload run of the sign-off bench (``+test=workload +seed=1``) from 400 ns
on. OpenROAD read each run's activity on the final DEF with the hand-off
parasitics at the typical corner, as sign-off's power check does.

.. list-table:: Power by group, typical corner, Liberty views (mW)
   :header-rows: 1

   * - Group
     - Hunt
     - Workload
   * - Clock trees, gates and root muxes
     - 3.66
     - 8.26
   * - Registers
     - 13.94
     - 28.13
   * - Logic
     - 8.77
     - 16.64
   * - Banks
     - 0.00
     - 19.77
   * - Leakage
     - 1.10
     - 1.10
   * - Total
     - 27.47
     - 73.90

.. list-table:: Clock tree and register power by region, leakage included (mW)
   :header-rows: 1

   * - Region
     - Gate while hunting
     - Clock tree, hunt
     - Clock tree, workload
     - Registers, hunt
     - Registers, workload
   * - ingress
     - open
     - 2.94
     - 2.68
     - 12.72
     - 11.60
   * - banks
     - closed
     - 0.00
     - 1.74
     - 0.29
     - 5.74
   * - decport
     - closed
     - 0.00
     - 0.71
     - 0.00
     - 2.03
   * - deframer
     - closed
     - 0.00
     - 2.42
     - 0.01
     - 7.62
   * - ungated
     - no gate
     - 0.26
     - 0.26
     - 0.27
     - 0.27
   * - clk_cli
     - no gate
     - 0.45
     - 0.45
     - 0.67
     - 0.89
   * - pclk
     - no gate
     - 0.01
     - 0.01
     - 0.01
     - 0.01

The three gates that close while the line hunts cut their regions from
20.26 mW to 0.31 mW. The ingress tree reads slightly higher in the hunt run,
because the workload bench closes the ingress gate near its end. The
workload figure is 1.9% above sign-off's Liberty part (72.5 mW), which
records the whole run from reset where this report starts after the resets.
Sign-off's 96.5 mW adds 3 mW for each running bank. The figures leave out
glitches, the banks' real power (their view is typical-only), any line data
but random words with every slot kept, and every corner but the typical one.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Region report, on the hand-off SPEF
     - pass: clk_line insertion 326.2 ps, skew 44.9 ps, clk_cli 225.6 ps
       and 7.2 ps, gate trunk spread 0.1 ps, 98.6% of clk_line flops gated
   * - SLVT share
     - 2.9%, pass
   * - Utilization
     - 55.6%, core and die 1.600:1, pass
   * - Four-state reset check
     - pass
   * - Scan shift through all 16 chains of the final netlist
     - 19,200 bits, pass; the copy with one link broken fails
   * - Netlist trace of every scan chain against the chain table
     - 16 chains, 16,143 flops, pass; the copies with two flops swapped and
       one flop moved fail
   * - Floorplan and scan targets
     - pass, longest chain 1,100 flops
   * - Gap count reset proof
     - pass, by k-induction
   * - Counter saturation bench
     - pass in both simulators
   * - Gated-clock monitor
     - pass in six bench runs
   * - Hand-off views timed alone against sign-off
     - pass, every endpoint of both modes at both corners within 0.001 ps
   * - View check on damaged copies
     - each of seven damaged copies fails, as it must
   * - Stand-alone timing with one budget 5 ps tighter
     - fails by 5.001 ps, as it must
   * - Power while the line hunts
     - pass; its six damaged inputs fail, as they must
   * - Hold-cell breakdown
     - pass; its four damaged inputs fail, as they must

The clock regions on the release layout, on the hand-off SPEF:

.. code-block:: text

   clock     region       trunk   sinks  flops  banks insertion      mean     skew  result
   clk_line  ingress       53.1    5667   5667      0     314.2     310.7      7.4  pass
   clk_line  banks         53.0    3269   3261      8     326.2     319.8     44.9  pass
   clk_line  decport       53.0    1028   1028      0     312.0     308.7      9.6  pass
   clk_line  deframer      53.1    5214   5214      0     324.3     320.5     15.0  pass
   clk_line  ungated          -     217    217      0     315.2     313.3      4.8  pass
   clk_line  all              -   15395  15387      8     326.2     315.9     44.9  pass
   clk_cli   all              -     665    665      0     225.6     222.5      7.2  pass

The clk_line insertion meets the specification's 350 ps and the 330 ps aim
of this release, and misses run 04's 320 ps aim by 6.2 ps. The design aims of
this release are all met: 3,724 hold cells against at most 4,300, setup
+57.2 ps against +20 ps, hold at or above 0 in both modes at both corners,
clk_line 326.2 ps and 44.9 ps against 330 ps and 70 ps, clk_cli 225.6 ps and
7.2 ps, power 96.5 mW against 96.8 mW, and the outline unchanged.

Hand-off views
--------------

.. code-block:: text

   README.txt                               2404 bytes
   func_fast.sdc                            8237 bytes
   func_slow.sdc                            8205 bytes
   shift_fast.sdc                           3148 bytes
   shift_slow.sdc                           3142 bytes
   snowbell_rfa.gds                    128932830 bytes
   snowbell_rfa.lef                       408324 bytes
   snowbell_rfa.v                        9121308 bytes
   snowbell_rfa_fast.lib                 5697582 bytes
   snowbell_rfa_fast.spef              128883062 bytes
   snowbell_rfa_regions.rpt                 1540 bytes
   snowbell_rfa_shift_fast.lib           5524411 bytes
   snowbell_rfa_shift_slow.lib           5711353 bytes
   snowbell_rfa_slow.lib                 5605896 bytes
   snowbell_rfa_slow.spef              128883062 bytes

The picture in the README and ``images/readme_layout.png`` come from this
run's ``make readme-picture``, ``images/clock_tree_run08.png`` from its
``make clock-picture``, ``images/final_layout.png`` from its
``make layout-picture``, and ``doc/integration_figures.rst`` from its
build.

.. image:: images/clock_tree_run08.png

Not run
-------

The release run did not run the early sign-off, the placed-netlist
equivalence or the failing twins of the four-state, floorplan, proof,
counter and gate checks, which CI runs on every commit. CI ran on a clean
clone of commit 05a4857, which has the flow of this release, in 13 minutes
29 seconds on three cores beside the first release run, and passed all 15
steps. The sign-off DRC deck ran on 92 of the die's 459 windows, as it does
for a die of this size, and the static IR drop was fed over the M9 pin
shapes of each supply with no bump map.
