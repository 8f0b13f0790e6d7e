Release 1.2
===========

Release 1.2 is commit 6ecc36f, for both the base layout (revision 0) and
revision 1. The release run cloned that commit into an empty folder, with
``build/`` linked to an empty cache folder, and ran one command:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record CPUS=0-14

``CPUS`` only pins the run to fifteen cores, and the flow ran at its default
of four threads. The run built the base from synthesis to GDS with its
hand-off views, made revision 1 on the base's final database with its views
and the netlist synthesized from the patched RTL, and then signed off both
side by side, each followed by every check of the project's own on its own
layout. The pictures, the layer report and the integration figures come
from revision 1. It took 78 minutes 15 seconds and ended with exit 0.
``--record`` wrote both configurations' figures to ``signoff.csv``, so the
record check had nothing to compare in this run. The constraint checks
finished 53 minutes into the base's sign-off and 49 minutes into revision
1's, inside the 180-minute time-out.

The layouts equal those of the trial builds of runs 09 and 10 on the same
settings: the same 68,120 placed cells, region report and 11 rerouted nets.

Sign-off of the base
--------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    12 of 12 items passed
   PASS  placement    4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        17 of 17 items passed
   PASS  power        5 of 5 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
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

Sign-off of revision 1
----------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  frozen       10 of 10 items passed
   PASS  crossings    12 of 12 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        18 of 18 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
      SIGNOFF PASS snowbell_rfa_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Revision 1 has one more check than the base (``frozen``), and its ``goals``
check holds the five frozen figures beside the four of the limits. Its
bench ran 12 runs, the base's 11 and ``miss_zero``.

Project checks
--------------

Each of the two layouts passed every project check: the region report,
SLVT share (3.0%), utilization, the four-state check, scan shift through
every chain and its failing copy, the floorplan and scan check with the
spare items, the gap count proof, the counter and gated-clock benches, the
hand-off views timed alone (every mode and corner within 1 ps of sign-off)
with their failing copies, the power while the line hunts, the hold-cell
breakdown and the netlist trace of every chain, each with its failing copy
where it has one. The FAIL lines in the log are those of the failing copies,
each found as it must be.

Before and after
----------------

.. list-table:: Release 1.2 against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 08)
     - 1.2 base
     - 1.2 revision 1
   * - Setup slack, slow corner, func and shift
     - +57.2 ps, +937.1 ps
     - +72.2 ps, +844.0 ps
     - +72.2 ps, +844.0 ps
   * - Setup slack, fast corner, func
     - +379.4 ps
     - +362.3 ps
     - +362.3 ps
   * - Hold slack, fast corner, func and shift
     - +3.1 ps, +2.3 ps
     - +0.7 ps, +0.7 ps
     - +0.7 ps, +0.7 ps
   * - Hold slack, slow corner, func and shift
     - +22.6 ps, +15.4 ps
     - +14.5 ps, +14.5 ps
     - +14.5 ps, +14.5 ps
   * - ``clk_line`` insertion and skew (region report)
     - 326.2 ps, 44.9 ps
     - 324.8 ps, 39.8 ps
     - 324.8 ps, 39.8 ps
   * - ``clk_cli`` insertion and skew
     - 225.6 ps, 7.2 ps
     - 247.1 ps, 11.1 ps
     - 247.1 ps, 11.1 ps
   * - Gate trunk spread, gated ``clk_line`` flops
     - 0.1 ps, 98.6%
     - 0.2 ps, 98.6%
     - 0.2 ps, 98.6%
   * - Clock skew, the sign-off's own figure
     - 65.8 ps
     - 61.1 ps
     - 61.0 ps
   * - Power on the workload
     - 96.5 mW
     - 96.3 mW
     - 96.3 mW
   * - Power while the line hunts, workload (Liberty, typical)
     - 27.5 mW, 73.9 mW
     - 27.4 mW, 73.7 mW
     - 27.4 mW, 73.7 mW
   * - Static IR drop
     - 1.58%, 11.1 mV
     - 1.28%, 9.0 mV
     - 1.28%, 9.0 mV
   * - Placed cells, of them spares
     - 67,068, none
     - 68,120, 918
     - 68,120, 918 (3 in use)
   * - Cell area, utilization
     - 11,152 um2, 55.6%
     - 11,255 um2, 55.8%
     - 11,255 um2, 55.8%
   * - Hold delay cells
     - 3,724
     - 3,615
     - 3,615
   * - Longest scan chain, region crossings
     - 1,100, 4
     - 1,110, 3
     - 1,110, 3
   * - DRC violations, router markers
     - 0, 0
     - 0, 0
     - 0, 0
   * - Line and branch coverage, mutants caught
     - 100%, 99.0%, 28 of 30
     - 100%, 99.0%, 28 of 30
     - 100%, 99.0%, 28 of 30

Hold at the fast corner binds on one path, ``u_framer.row_data[110]`` to
``u_deinterleaver.bank_wdata[110]`` (+0.7 ps in both modes above the 8 ps
uncertainty). Release 1.1 kept +3.1 and +2.3 ps. The repair aims at its
5 ps margin on the router's extraction, and sign-off's extraction gives
less on this path, as in run 07. The IR drop fell with the new placement.

While the line hunts, the three closed regions take 0.3 mW, against 20.1 mW
on the workload, in both layouts.

Notes
-----

The notes that the sign-off printed for the base:

- ``bench``: no run toggles the clock scan_clk
- ``constrained``: timed by set_max_delay alone, with no port budget: presetn, rst_cli_n, rst_line_n
- ``corners``: one set of RC rules serves the slow and the fast corner
- ``coverage``: 4 points in constant functions, or in code that constants switch off, are not counted
- ``crossings``: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
- ``crossings``: mode shift only shifts scan chains, and was not searched
- ``crossings``: structure only: Gray coding, pulse widths and the data's stability are left to the bench
- ``drc``: 45954 markers lie in 16 rules that stock blocks break too, and are not judged
- ``drc``: black boxes with no layout, taken as their LEF pins: fakeram_256x128
- ``drc``: the deck ran on 92 of the die's 459 windows; --seed draws others
- ``electrical``: neither Liberty nor the SDC limits fanout
- ``equiv``: compared only with scan_en = 0
- ``equiv``: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
- ``ir``: static, with ideal supplies: VDD over its 12 pin shapes on M9; VSS over its 12 pin shapes on M9
- ``lvs``: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
- ``lvs``: black boxes with no layout, taken as their LEF pins: fakeram_256x128
- ``mutants``: survivor 15 (all): rtl/rfa_clock_gate.sv:10: u_gate_banks.test_en stuck at 1 at pin SE of u_gate_decport.u_cell
- ``mutants``: survivor 21 (all): rtl/rfa_framer.sv:109: '!rst_n' stuck at 0, in the logic of u_framer.gap_count
- ``mutants``: survivor 97 (control): rtl/rfa_counters.sv:193: bit 25 of the value after 'return low[2] ? '1 : {value[31:2], low[1:0]};' stuck at 0, in the logic of u_counters_line.count (Yosys's $mux, pin Y, bit 25 of 32)
- ``power``: activity comes from a run without cell delays, so glitch power is left out
- ``power``: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
- ``routing``: nets with a non-default rule were held to the LEF's spacing, not to that rule's
- ``rtl``: compared only with scan_en = 0
- ``rtl``: not a full proof: 272 of 50673 compare points rest on 20000 random cycles (u_hunter.count_low[0], u_hunter.count_low[100], u_hunter.count_low[101] and 269 more)
- ``rtl``: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
- ``sdc``: the design's flow.sdc names constraints/shift.sdc, which the main [[mode]] does not list
- ``slack``: paths that touch fakeram_256x128 are estimates: the timing views are typical only
- ``structure``: unread inputs that are listed: 24

Revision 1 printed the same notes, with 45953 stock DRC markers for 45954,
the mutant survivors in the patched copies under ``build/flow/eco1/src``,
and no note of ``frozen``.
