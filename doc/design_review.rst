==========================
Snowbell-RFA design review
==========================

The plan of Snowbell-RFA was reviewed before design work, from the
requirements and the plan alone, by working concrete cases through it. The
first review found R1 to R9, and a second review of the same plan found S1 to
S6. S7 was found later by a directed probe of the RTL, and S8 by a unit
simulation of the FIFO with skewed crossing wires. Each fix below is part
of the *Snowbell-RFA specification*. The bench runs are named by their
plusarg.

The Status column gives the results on the current RTL. The sign-off bench
check ran eleven bench runs (``rate`` once with the client clock fast and once
with it slow), and all of them passed, including the resets inside stops of
the other clock. The bank test writes two values to one
bank word and reads back the second, and it passed in both simulators. The
physical results come from the trial placement (run 01) and the routed build
that passed sign-off (run 02).

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 24 9 27 16 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The pointer round trip keeps the writer's view of the fill 3 to 5
       entries above the true fill. Idle insertion at a fill of 1 never
       fired, and one extra register in a pointer path made the writer drop
       pairs.
     - serious
     - Each pointer crosses through exactly two flops. The reader inserts an
       idle pair when it finds the FIFO empty in lock after a packet end.
       The deletion level of S6 deletes most idles at the nominal client
       rate, so about 2% of client cycles in ``workload`` are empty cycles
       inside packets, counted in UNDERRUN.
     - ``rate``
     - Passed
   * - R2
     - The kit's model of ``fakeram_256x128`` ORs each write into the old
       word, so every row after a branch's first wrap comes out wrong.
     - serious
     - The project's own overwrite model is named as the macro's model for
       sign-off, and read data is captured only in the cycle after a read.
     - ``workload``, long enough for every branch to wrap twice, on the RTL
       and the netlists, and the bank test
     - Passed on the RTL, as did the bank test. Netlist runs are not among
       these results.
   * - R3
     - A confirming frame made the hunt take five frames at
       ``FAW_OFFSETS`` = 16, one more than allowed.
     - moderate
     - Lock is declared on the first match, and the miss rule catches a
       false lock.
     - ``hunt``, with the FAW in the last searched offsets
     - Passed
   * - R4
     - After a lock loss the write pointer froze behind the closed deframer
       gate, so a client reset cleared only the read pointer and stale pairs
       went out with the fiber down.
     - serious
     - A reset opens the gates of the flops it clears. The deframer gate
       stays open until the write side has cleared, and the reader waits for
       the cleared write pointer.
     - ``reset_cli``, with two client resets while the line is unlocked
       and the deframer enable followed in STATUS
     - Passed
   * - R5
     - Clearing CONTROL.enable in lock froze the framer with its row valid
       high while the downstream gates ran, so garbage rows went out.
     - serious
     - A disable is handled as a lock loss, the ingress gate closes last,
       and setting the bit again starts a fresh hunt.
     - ``disable``
     - Passed
   * - R6
     - A timeout or a one-sided reset left the two ends of a toggle
       handshake out of step, so a retry returned stale data and an APB
       reset alone made a phantom write.
     - serious
     - An access to a domain with a request outstanding fails at once and
       toggles nothing. Each end is reset by its own reset and by the other
       end's, as refined by S3.
     - ``regs`` with stopped clocks, ``reset_line``, ``reset_cli``,
       ``reset_apb``
     - Passed
   * - R7
     - The size model left out hold delay cells, scan hold buffers and the
       clock tree, so a choice made at synthesis would place about 65,000
       instances at 61 to 66% utilization.
     - serious
     - ``FAW_OFFSETS`` is chosen from the placed count after scan, the clock
       tree and hold repair, and the outline from the area after hold repair.
     - The trial placement's run record and the floorplan check
     - Over target. The trial placement gave 60,593 placed cells at 16,
       against 50,000 planned, and 16 comes nearest. After scan, the trees
       and hold repair run 02 places 71,884 at 56.3% of the outline fixed at
       RTL freeze.
   * - R8
     - At ``FAW_OFFSETS`` = 64 ingress needs about 77% local density in the
       west strip.
     - moderate
     - Above 60% ingress also takes the band above group A, and the
       deinterleaver's control moves east.
     - The trial placement's run record and the floorplan check
     - Met. The density map put ingress in the west strip and the band
       above group A with no region guides and no global-route overflow.
   * - R9
     - Hold at a bank input at the fast corner needs 58 ps against 33 ps
       given, and clock lead alone would use most of the skew window.
     - moderate
     - The bank clock pins count in the window at its early side, and delay
       cells in the pin channels cover the rest.
     - Hold at the fast corner on every bank input, and the region report
     - Met on run 02, whose sign-off passed. Worst hold slack at the fast
       corner is +9.7 ps, and the banks skew is 69.7 ps with the bank clock
       pins included, within the 80 ps of the whole domain.
   * - S1
     - With ``line_valid`` held low no FAW check fails, so lock is never
       lost and the downstream gates stay open with the fiber down.
     - serious
     - 1024 line cycles without a compacted word while locked are a lock
       loss.
     - ``lockloss`` with the line held idle, ``gaps`` for legal gaps
     - Passed
   * - S2
     - The reset synchronizer's output asserted asynchronously into
       synchronous logic and the gate enables, so assertion near a clock
       edge could leave them inconsistent.
     - serious
     - Two flops cleared asynchronously are followed by two plain flops, so
       the output asserts and releases synchronously.
     - ``reset_line``, ``reset_cli``, ``reset_apb``
     - Passed
   * - S3
     - A line reset shorter than a pclk period is missed by pclk, so the
       next APB write is lost but completes without error.
     - serious
     - Each domain holds a reset flag until the pclk end acknowledges it,
       and an access in progress completes with ``apb_pslverr``.
     - ``reset_line`` with a short reset during a write, ``reset_cli``
     - Passed
   * - S4
     - A lock found during the four-cycle drain let the enables fall anyway,
       leaving the regions stopped while locked.
     - serious
     - A lock during the drain cancels the closing, and every lock restarts
       the downstream regions with ``run`` low for at least one cycle.
     - ``lockloss`` with a re-lock during the drain
     - Passed
   * - S5
     - After a line reset the configuration in use could differ from the one
       that APB reads back.
     - moderate
     - CONTROL is held only in the line domain, and CONTROL reads return it
       through the line handshake. It survives line and client resets and
       returns to its reset values only on an APB reset.
     - ``reset_line``, ``reset_cli``, ``reset_apb``
     - Passed
   * - S6
     - With idles deleted only at a full FIFO, a slow client clock lets data
       pairs meet a full FIFO and be dropped.
     - serious
     - Idle blocks are deleted whenever the writer's view is at least four
       entries. The review's case, with the client clock 1% slow, 300-block
       packets and equal idle gaps, still loses pairs at that level, because
       it lies outside the client clock tolerance of 0.3% that the
       specification derives (Sizes and margins, Rates). An empty cycle that
       is counted and accepted by the host PCS costs less than lost data, so
       the underruns of R1 are accepted.
     - ``rate`` with the client clock 1.1% slow (1,264 ps): packets of up to
       50 blocks with up to 6 idle blocks between them, then packets of up
       to 1,202 blocks with none, which must overflow. ``make rate-sweep``
       repeats it from 1,248 to 1,264 ps (run 27).
     - Passed. No pair was lost with the short packets at 1,264 ps or in
       any traffic at 1,252 ps. The review's 300-block case was not run.
   * - S7
     - A client reset inside a ``clk_line`` stop left the client stream
       dead. The writer never saw the reset, and the reader waited for a
       cleared write pointer that never came.
     - serious
     - The FIFO's two sides cross ready flags instead of reset states, and a
       side that sees the other not ready clears itself. A side goes ready
       again only on the other side's answer (the reader's flag falling, or
       the writer's clear flag), never on a pointer that merely passes
       through its cleared state. The first version of this fix took that
       state for an answer, and the test below caught twelve stale pairs.
     - ``reset_cli`` and ``reset_line`` with the other clock stopped
     - Passed
   * - S8
     - A line reset cleared the write pointer in one step that changed
       several bits, while the reader still read it. With the ready flag's
       wire 400 ps slower than the pointer bits', within the constraints'
       bound, the reader sent an old pair with ``cli_valid`` high after the
       reset. A client reset did the same to the read pointer and the
       writer's fill.
     - serious
     - Each side keeps its pointer through its own reset and clears it only
       while the other side no longer reads it (specification, Client FIFO,
       Restart after a reset). Every layout is built with this restart.
     - ``make fifo-reset``, a unit test with skewed crossing wires and
       resets at each edge of a fixed pattern of the two clocks, on each
       layout's sources at that layout's periods, and ``fifo-reset-bad`` on
       the frozen RTL's FIFO
     - Passed on every layout's sources at its periods in release runs 30
       and 31, and the frozen FIFO failed it at 57 of 420 resets (53 at the
       grade's periods), as ``fifo-reset-bad`` requires.

Layout changes
--------------

The second scan stitch of release 1.1 changes the chains beyond their order,
so it was reviewed on its own by one reviewer who had no part in writing it.
The review read the stitch and its checks, traced every link of the routed
netlist of run 07 back to the chain table, and timed the region crossings in
shift at the fast corner on the extracted routes.

.. list-table:: Findings on the second scan stitch
   :header-rows: 1
   :widths: 6 30 9 27 28

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Status
   * - L1
     - The chain table of the integration notes still showed release 1.0's
       port map and inversion. A tester set up from it would drive the wrong
       ports and miscompare 13 chains.
     - serious
     - The table is generated from the chain table of the released build
       by ``make signoff``.
     - Regenerated from the release 1.1 run
   * - L2
     - The stitch's log gave the crossings' clock skew with the wrong sign
       for the routed layout, because it reads the tree stage's estimate.
       The four crossing links have their capture clock 10 to 29 ps later
       after pessimism removal, and meet hold by +9.7 to +27.6 ps, two of
       them with a delay cell.
     - minor
     - The log and the specification say that the skew is an estimate, and
       how the crossings meet hold.
     - Fixed in the text and the log
   * - L3
     - Eight chains hold exactly 1,100 flops, so an ECO that adds a flop to
       a full chain fails the length check, and 16 more ``clk_line`` flops
       need a 17th chain.
     - note
     - The spare flops of release 1.2 brought ``clk_line`` to 15,432 flops,
       and the bound rose to 1,110 (specification, section Modes and scan).
       A later change uses spare flops that are already on the chains.
     - Closed in release 1.2
   * - L4
     - The stitch's search over region orders grows with the spare chain
       capacity: about 6 minutes at a limit of 1,200 flops.
     - note
     - None at 1,110 flops, where 108 places are free and the clock tree
       stage, stitch included, took under 5 minutes.
     - Open
   * - L5
     - The checks trust the chain table. Two adjacent flops swapped in the
       netlist would still pass the shift simulation, which checks length
       and inversion only.
     - moderate
     - ``make scan-trace`` follows every chain of the routed netlist from
       its scan input to its scan output and compares it with the table
       flop by flop, and checks each scan enable. Its failing twin swaps
       two flops and moves one to another chain.
     - Fixed
   * - L6
     - 26 leaf clusters are entered twice, all at synchronizer pairs whose
       two stages hang on different leaves.
     - note
     - None. It costs no hold cell.
     - Accepted
   * - L7
     - CI now builds the clock trees, since the floorplan check reads the
       chain table of the tree stage.
     - note
     - The CI comment says so.
     - Fixed

The review found every chain continuous and equal to its table, each chain
in one clock domain, synchronizer pairs adjacent and in order with no chain
ending on a first stage, the scan enable of every flop from ``scan_en``, and
hold in shift met on every scan input (worst +5.85 ps). It found no place
that needs a lock-up latch.


Spare cells and revision 1
--------------------------

The spare cells of release 1.2 and the procedure that makes revision 1 on
them change the floorplan and the scan structure, so they were reviewed on
their own by one reviewer who had no part in them. The review read the
requirements, the specification and the scripts, and parsed the placed and
final DEF and netlist of the first base and revision 1 layouts. It ran no
layout step and no sign-off.

.. list-table:: Findings on the spare cells and revision 1
   :header-rows: 1
   :widths: 6 30 9 27 28

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Status
   * - E1
     - The integration figures named a spare flop's region from its clock
       net, and the nets of the spine regions are called after their taps
       once the trees are built, so the generator failed on revision 1.
     - serious
     - The generator knows the tap nets. ``make signoff`` writes the table
       from revision 1.
     - Fixed, run 11
   * - E2
     - In revision 1, the hold breakdown read the base's parasitics.
     - moderate
     - It reads the SPEF of the views folder of the layout it checks.
     - Fixed, run 11
   * - E3
     - The specification said that no cell was farther than 16.3 um from a
       cluster. 886 cells outside the bank row and every channel cell are
       farther.
     - moderate
     - The specification gives the measured reach, 21.5 um outside the bank
       row and up to 86 um in the channels, with the wire cost of each.
     - Fixed in the text; the channels stay without spares
   * - E4
     - No check read the spare set.
     - moderate
     - The floorplan check counts each cluster's cells, keeps spares out of
       the bank row and spine band, bounds the distance between neighbours
       at 30 um and the share at 1 to 2%, and finds each spare flop clocked
       and on a chain. Its failing twin moves a spare into the bank row.
     - Fixed, in CI and ``make signoff``
   * - E5
     - The floorplan check reads the chain bound from the flow's settings,
       so a raised setting passes there, and its utilization tolerance is 4
       points against the 1 point that release 1.2 aims at.
     - note
     - None. The bound is one setting, given in the specification. The
       final utilization comes from sign-off's ``placement`` check.
     - Open
   * - E6
     - The clock-control cluster stood at the mean place of the unit's
       cells, which lie in two groups, over the banks and on the ingress
       clock.
     - minor
     - A control unit's cluster stands on its cell nearest that mean, and
       its flop takes the clock of most of the unit's flops.
     - Fixed, run 09
   * - E7
     - Revision 1's frozen start is the base that the same run rebuilds,
       so a later change to a base script would re-base revision 1 without
       notice.
     - note
     - The README names the commit of both. A change of the base means a
       new revision 0, and revision 1 is made and signed off on it again.
     - Accepted
   * - E8
     - The change stage checks neither function nor timing, and its mapping
       assumes the polarity of the limit registers' output.
     - moderate
     - The stage stops if a taken spare keeps an input on its tie. Sign-off
       of revision 1 proves it equal to the netlist synthesized from the
       patched RTL, runs the patched bench on its netlist and times it, so a
       wrong polarity fails there.
     - Fixed in part; function and timing rest on revision 1's sign-off
   * - E9
     - The layer report cannot fail, and the power wiring on M1 to M7 is not
       among the frozen layers.
     - note
     - None. The frozen check keeps the base layers and V7 to M9, as the
       change allows. The layer report is a figure, not a check.
     - Accepted
   * - E10
     - The patched bench did not test a disable at miss_limit 0, a limit of
       7, or a write of a non-zero limit after failed checks at 0.
     - moderate
     - ``miss_zero`` disables the block at miss_limit 0, and the
       ``miss_limit`` run ends lock at exactly each limit from 7 to 1 and
       writes a limit after 9 and after 5 misses. ``eco-bench-bad`` adds
       three one-line mutants of the patched framer.
     - Fixed, in CI
   * - E11
     - In revision 1, power and counter checks simulated revision 0 sources.
     - minor
     - They read the patched copies.
     - Fixed, run 11
   * - E12
     - Some ECO folders followed a fixed name and others the ``ECO``
       variable.
     - minor
     - Every folder follows ``ECO``. ``make ECO=eco1`` never rebuilds the
       base, which ``make signoff`` builds first.
     - Fixed
   * - E13
     - The change stage could never take a spare flop, since its output
       always carries the scan link.
     - minor
     - A spare is free while every input but its clock and scan pins sits
       on its cluster's tie.
     - Fixed
   * - E14
     - The README, this review and the integration figures still gave 1,100
       flops a chain, and no run record covered the spare cells.
     - minor
     - Written again from run 11, with run records 09 to 11.
     - Fixed, run 11

The review found all 918 spares placed with the planned cells, ties and
marks, none in the bank row, channels or spine band, every cluster within
23.1 um of its nearest neighbour, every chain in one clock domain with the
longest at 1,110 flops and every spare flop on a chain, and only the 11
touched nets different between the base and revision 1. Its reading of the
patched gates against the RTL patch agreed with sign-off's equivalence check.
It did not check the scan shift and trace, DRC or LVS of revision 1, which
the release run does.



The 1.1 GHz speed grade
-----------------------

The 1.1 GHz speed grade changes the timing plan and the cell mix, so it was
reviewed on its own by one reviewer who had no part in it. The review read
the requirements, the specification, the interface and integration notes,
both constraint files, the three sign-off configurations and both limits
files, the grade's settings, the make files and the scripts that build,
compare and sign off the grade. It read the first grade build (run 13) and
timed its final layout in one-mode sessions at the fast corner. It did not
see the outcome of that build's trial sign-off.

.. list-table:: Findings on the 1.1 GHz speed grade
   :header-rows: 1
   :widths: 6 30 9 27 28

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Status
   * - G1
     - The hand-off constraints kept the period variables of the committed
       text, so a top level reading them without the variable would time
       the grade at 1,000 and 1,250 ps.
     - major
     - The views write the periods as numbers. The view check fails on a
       period left to a variable, with a failing copy in ``views-bad``, and
       ``views-timing`` runs without the period variables in its
       environment.
     - Fixed, run 14
   * - G2
     - Pins and outline match, but each layout's abstract keeps its own
       wiring in the 2.16 um edge band, so a top-level route made against
       revision 1's abstract could meet the grade's metal.
     - major
     - ``make GRADE=1100 abstract-common`` writes one abstract whose
       obstructions are the union of both layouts' and checks that each
       layout's lie within it. The grade's own abstract against revision
       1's fails that check (``abstract-common-bad``).
     - Fixed, run 14
   * - G3
     - Sign-off passes the first clock's period to every bench run, and the
       bench scaled ``pclk`` by it to 9,090 ps and rounded ``clk_line`` to
       910 ps.
     - major
     - Revision 1's bench patch keeps ``pclk`` at 10 ns and puts an odd
       line period's extra ps in the high phase. All twelve runs pass at
       909, 1,136 and 10,000 ps on revision 1's RTL. The hunt bench of the
       power check takes the period the same way.
     - Fixed, run 14
   * - G4
     - The grade's scan shift, trace and other verification checks wrote
       into the base's folder, where a stale copy of the base's netlist could
       pass for the grade's.
     - major
     - A grade's verification checks write under its own build folder.
     - Fixed, run 14
   * - G5
     - The constraints fall back to the environment, so a grade's periods
       left in a shell could reach a base build or sign-off.
     - minor
     - Make sets the base's periods, the base and revision 1 sign-off modes
       set them too, and ``make signoff`` refuses ``GRADE`` and ``ECO``.
     - Fixed
   * - G6
     - The specification said that hold repair applies unchanged, while the
       grade repairs to 7 ps, and the router's multi-mode session read some
       shift-mode port paths differently from a one-mode session.
     - minor
     - The specification's Hold repair section gives the grade's margin and
       its reason. Sign-off's hold items decide, in both modes at both
       corners.
     - Fixed, run 14
   * - G7
     - The release schedule had not been run, shares one set of cores
       between its jobs, and could sign off the grade against a base that
       failed to build.
     - minor
     - The grade is signed off only after the base built. The release run
       records its time and peak memory. The jobs still share the cores that
       ``CPUS`` names.
     - Fixed, run 15
   * - G8
     - CI grows by the grade's build to placement and its early sign-off,
       and still proves equivalence on the base's placed netlist only.
     - minor
     - CI on a clean clone took 14 min 37 s on four cores with the
       grade's step, 18 steps passed (run 14). The grade's netlist is
       proved in its sign-off only.
     - Accepted
   * - G9
     - The grade's scan chains and spare places differ from revision 1's,
       so the top level needs test data and constraints for each grade.
     - minor
     - The integration notes give the grade's chain table and say which
       views belong to each grade.
     - Fixed, run 15
   * - G10
     - The integration notes and the interface described only the 1.0 GHz
       block, and nothing in the views told the grades apart.
     - minor
     - Both documents describe the grade. Each views folder's notes name
       its layout and periods.
     - Fixed
   * - G11
     - The requirements give the line and client clocks at 1.0 GHz and
       800 MHz. The grade assumes neighbours that run at 1.1 GHz and
       880 MHz with the same port delays in ps.
     - note
     - The specification's section Speed grade 1.1 GHz states the
       assumption. It stands until the top level's owner confirms it.
     - Open
   * - G12
     - The grade's settings cited a run record that did not exist, and the
       grade had no sign-off record.
     - note
     - Run records 12 to 15, and rows for the grade in the sign-off record.
     - Fixed, run 15

The compact derivative
----------------------

The compact derivative changes the outline, the bank row's place and the
strips beside it, so it was reviewed on its own by one reviewer who had no
part in it. The review read the requirements, the specification's section
Compact derivative, the derivative's settings and sign-off configuration,
the make files, the floorplan, port order and schedule scripts, and run
records 16 and 17, and it measured the spare cells' reach on the base's and
the derivative's layouts. The plan of the derivative was reviewed before
design work, and its four cases come first in the table (P1 to P4).

.. list-table:: Findings on the compact derivative
   :header-rows: 1
   :widths: 6 30 9 27 28

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Status
   * - P1
     - The outline at 64% must come out in whole rows and sites and within
       the slot of 37,500 um2.
     - major
     - The outline is 551 rows of 4,408 sites (238.032 x 148.770 um core,
       37,498.5 um2 die). The derivative's sign-off judges the die area
       goal, and the floorplan check's outline item checks whole rows and
       sites and the limits' die area goal, with a failing copy whose goal
       is 30,000 um2.
     - Passed, run 18
   * - P2
     - At the base's bank row position the east strip narrows to about
       14.7 um, and the client FIFO spills toward the return pins.
     - major
     - The specification's section Compact derivative sizes the east strip
       from the FIFO's and output registers' area, and the first placement
       record gives where the FIFO and the ingress cells landed.
     - Passed, run 16
   * - P3
     - The two decoder ports share the north edge on different layers, so
       their interleaving changes on the shorter edge, and a whole-edge order
       check fails on it.
     - major
     - The port order check compares each port's order and the order of the
       pins on each layer of each edge with the base's, with failing copies.
       The sign-off's pin order item is left out, as the README says.
     - Passed, run 18
   * - P4
     - The base lost 4.5 ps of hold between the router's extraction and
       sign-off, so the base's 5 ps repair margin would leave the
       derivative near zero at the fast corner.
     - major
     - The derivative repairs hold to 7 ps. Sign-off judges hold at the fast
       corner in both modes.
     - Passed, run 18
   * - C1
     - The port order check compared only each port's own bits. It passed
       ``clk_line`` moved along the west edge and any drift of one port
       against another on the same layer.
     - major
     - The check also compares the order of all pins on each layer of each
       edge and holds ``clk_line`` within 2 um of the west edge's middle.
       Failing copies swap ``clk_line`` with ``rst_line_n``, move every
       west pin 2.5 um north and swap two return bits.
     - Fixed, run 18
   * - C2
     - Every layout's views are named ``snowbell_rfa``, and the views'
       notes gave the base's die for every layout.
     - major
     - The notes name the layout and give the die of its DEF. The view
       check fails on notes that give another die, with a failing copy in
       ``views-bad``. The integration notes say how the top level tells the
       layouts apart.
     - Fixed, run 18
   * - C3
     - The integration notes included a generated file of the derivative
       that was not committed.
     - minor
     - The derivative's integration figures are generated and committed
       with their generator's name.
     - Fixed, run 18
   * - C4
     - The floorplan check's outline item compared the layout only with
       its own settings, so a wrong setting would pass.
     - minor
     - The item also checks the planned core in whole sites and rows and
       the die against the limits' die area goal, with a failing copy.
       Utilization is checked against each layout's planned figure.
     - Fixed, run 18
   * - C5
     - The specification quoted figures of the derivative that no run
       record gave, and the trees' leaf limits were not derived before the
       first build.
     - minor
     - The specification's figures name the run that made them. The leaf
       limits stayed at the base's, and run 17 gives what closes each
       region's leaves.
     - Fixed, run 17
   * - C6
     - The channel derivation left out the bank crossbar's tracks.
     - minor
     - The specification counts them by layer.
     - Fixed
   * - C7
     - The trial record lacked its verdict, some project checks and a
       consistent base figure for the spare reach.
     - minor
     - Run 17 gives the verdict (29 of 30 checks, ``record`` not run),
       every project check, and says which measure gave each reach figure.
     - Fixed, run 17
   * - C8
     - CI grows by the derivative's placement and early sign-off, and its
       time had not been measured.
     - minor
     - CI on a clean clone took 23.6 minutes with the derivative's early
       sign-off, so that step is left out of CI. Without it CI took
       16.8 minutes on a clean clone of the release commit, 18 steps
       passed. The derivative's sign-off judges the early items on the
       routed layout.
     - Left out of CI
   * - C9
     - The flow's shift-mode report read −2.2 ps of hold on client outputs
       that sign-off read at +42.2 ps.
     - note
     - The flow's report reads the constraints before the SPEF and takes
       another reference register. Run 17 names both. Sign-off's hold
       items decide.
     - Accepted
   * - C10
     - The sign-off's pin order item could hold only where every pin keeps
       its neighbours, which the shorter north edge does not allow.
     - note
     - Run 17 records the item's trial, 595 changes on the north edge.
     - Accepted

The memory derivative
---------------------

The memory derivative changes the memory and the bank columns, so it was
reviewed on its own by one reviewer who had no part in it. The review read
the requirements, the specification's section Memory derivative, the
derivative's settings, sign-off configuration and limits, the bank wrapper's
patch and the SRAM model, the bank testbench, the floorplan, clock tree and
hold repair scripts, the floorplan check, the sign-off schedule and run
records 19 and 20. It recomputed the pin heights, the channel pins, the hold
pins, the bank clock load and the IR and power estimates, and it ran the bank
testbench on faulty wrappers of its own. The plan of the derivative was
reviewed before design work, and its four cases come first in the table (P1
to P4).

.. list-table:: Findings on the memory derivative
   :header-rows: 1
   :widths: 6 30 9 27 28

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Status
   * - P1
     - An upper half flipped in y at 42.000 um above the core edge has all
       139 pins 0.024 um off the M4 tracks, with M4 blocked over the SRAM.
       Unflipped, the lower clock pins lie 42 um below the bank spine and
       take most of the 30 ps bank clock lead.
     - major
     - The upper halves are flipped, so that a pair's four clock pins meet
       at mid-channel, and stand at the first height with their pins on
       track and the M4 wide-metal spacing to the lower half (44.232 um).
       The floorplan check's ``sram_pin_grid`` item tests every SRAM signal
       pin against the M4 tracks, with a failing copy that places one half
       half a track off.
     - Passed, run 23
   * - P2
     - A failing copy of the bank testbench with the halves swapped on both
       the write and the read side reads back every word as written, so it
       could not fail.
     - major
     - The bank testbench runs on the new wrapper (``make sram64-bank``),
       and its failing copy crosses the read halves only, with the writes
       straight. It fails with 60 half mismatches. Both run in CI.
     - Passed, run 23 and CI
   * - P3
     - Both modes' constraints derate the SRAM by the name
       ``fakeram_256x128``, which matches nothing when only
       ``fakeram_256x64`` is loaded, and the constraints feed every
       layout's synthesis digest.
     - major
     - The derated SRAM is the mode variable ``DERATED_SRAM``, which
       defaults to ``fakeram_256x128``. The derivative's settings and
       sign-off modes set it to ``fakeram_256x64``, and sign-off's ``sdc``
       item judges the derivative's constraints. The four released
       layouts' final DEFs kept run 18's digests after the change.
     - Passed, run 23, where the four released layouts kept run 18's
       DEF digests
   * - P4
     - The block places sixteen SRAMs where the requirements plan eight.
     - minor
     - The specification's section Memory derivative and the integration
       notes say so, with the reason, a second memory source to qualify
       with one outline and one pin map.
     - Stated
   * - M1
     - The views' notes of the derivative said that the GDS holds eight
       ``fakeram_256x128`` black boxes, where it holds sixteen
       ``fakeram_256x64``, so a top level that followed them would merge
       the wrong SRAM.
     - major
     - The notes give the layout's SRAM cell and count, read from the final
       DEF, and the view check fails when they differ from the DEF, with a
       failing copy (``views-bad``, case ``sram``).
     - Fixed, run 23
   * - M2
     - The derivative's hold repair on sign-off's extraction could not use
       the kit's hold cells, and padded with 419 buffers.
     - minor
     - The stage frees the hold cells as the route stage does. The
       hold-cell breakdown reports against the route stage's 7 ps margin.
     - Fixed, run 23
   * - M3
     - The specification's hold section still argued that the 7 ps margin
       leaves +2 ps at sign-off, after run 20 had shown -3.9 ps.
     - minor
     - The section describes the measured loss and the stage that repairs
       hold on sign-off's extraction.
     - Fixed
   * - M4
     - The floorplan check took the halves' gap from the same setting as
       the floorplan, so halves 0.024 um apart, as in run 20, passed it.
     - minor
     - The check reads the M4 spacing of wide metal from the technology LEF
       and fails a gap below it, with a failing copy whose upper half
       stands one track lower.
     - Fixed, run 23
   * - M5
     - The sign-off schedule's summary could print an earlier run's result
       for a layout whose build failed.
     - minor
     - The schedule removes the layouts' logs of an earlier run at its
       start.
     - Fixed
   * - M6
     - A ``HOLD_ECO_MARGIN`` left in the environment would have put the
       base through the derivative's hold stage.
     - minor
     - The Makefile clears it for the base, as it sets the base's periods.
     - Fixed
   * - M7
     - The table of runs had no rows for runs 19 and 20, and run 20's
       record lacked the IR drop and power that its sign-off measured.
     - minor
     - Both are added.
     - Fixed
   * - M8
     - Under the new schedule a layout's slot frees when its sign-off
       command ends, so up to three layouts' own checks can run beside two
       sign-offs, and the memory this takes was not measured.
     - note
     - A layout's own checks took about 4 GB in run 22. The schedule starts
       a layout only while fewer than two sign-offs and fewer than three
       layouts are at work, and the release run records its peak memory.
     - Measured, run 23: 35.2 GB at the peak


Revision 2
----------

Revision 2 changes the clock structure, the shift constraints and the hold
repair, so it was reviewed on its own by one reviewer who had no part in it.
The review read the requirements, the specification's section Revision 2
and the sections it refers to, the RTL patch, both shift constraint files,
the sign-off configuration and the base's limits, the layout's settings, the
clock-tree, balance, hold and region report scripts, the gate monitor, the
scan shift and four-state benches, the activity report and run records 24
and 25, and the figures of the layout then built. It traced the hold cells
of that layout by class, recomputed the power and hold derivations, and read
the sign-off's help on goals and constraints. The plan of revision 2 was
reviewed before design work, and its four cases come first (L1 to L4).

.. list-table:: Findings on revision 2
   :header-rows: 1
   :widths: 6 30 9 27 28

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Status
   * - L1
     - A functional input in shift has a tester budget against ``scan_clk``.
       Neither a false path nor a disabled D arc on a clocked port passes
       sign-off's ``constrained`` item, which keeps a clocked port's hold
       check, for about 1,110 inputs and 1,100 outputs.
     - serious
     - Revision 2's shift constraints treat the functional ports as the
       reset pins: no clock or budget, ``set_max_delay`` and
       ``set_false_path -hold`` with their reasons. Only ``scan_in*`` and
       ``scan_out*`` keep a budget. The scan shift simulation drives every
       functional input at random, with a failing copy that XORs one port
       into its flop's scan input.
     - Trial on revision 1's layout passed every timing item (run 24). The
       scan shift check and its failing copy passed on the five released
       layouts; on revision 2: the scan shift with random inputs passed on 16 chains and both failing copies failed as they must, and sign-off passed with the ports unclocked in shift (runs 26 and 29).
   * - L2
     - Functional mode still needs about one hold cell a bit at the input
       registers, so the first target of 1,800 cells could not be met.
     - serious
     - Target at most 2,400 cells, derived from the functional need and the
       margin's cost.
     - Open: 4,426 hold cells in run 30 (4,438 in run 29, 3,452 in run 26), against 4,075 in revision 1 (run 31). The input ports take 2.44 a bit in functional mode at FF, a median of 54.7 ps where 25.3 ps was needed, and 652 chains between registers, at scan links and at crossings are not needed on sign-off's parasitics (see R1).
   * - L3
     - An entry gate adds a stage on registers among the latest of
       ``clk_line``, about 346 to 356 ps against 350 ps.
     - serious
     - The stage was measured on revision 1's placement (run 25): copies
       behind the leaf buffers gave 370.5 ps. The tree stage now splits each
       gate into copies at its register clusters, fed through a buffer on
       the spine's wire and a tree of their own, so the gated registers keep
       the tree's depth.
     - Passed, run 29: the region report gives 341.8 ps of insertion and 58.7 ps of skew (run 26: 348.9 and 70.0 ps), the FIFO entries behind 124 gate copies.
   * - L4
     - The first power target of 68.0 mW needed 5.7 mW, about 2 mW of it on
       groups not yet named.
     - moderate
     - Target at most 70.0 mW, with the gated groups taken from the
       workload's activity report.
     - Activity report on revision 1 (commit 2ee483a). Power table by group at TT in run 29: 69.13 mW against 73.74 mW, registers 24.97 against 28.22 mW and logic 15.36 against 16.72 mW, the clock trees 7.88 against 7.92 mW. Met (run 26: 68.79 mW).
   * - R1
     - Revision 2's first layout held 3,092 hold cells with ``hold`` names
       against the target of 2,400: about 1.4 a bit at the input ports, and
       734 between registers against revision 1's 109, where the gated
       branches had widened the skew inside the deframer region (12.6 to
       48.8 ps) and on ``clk_cli`` (10.6 to 49.0 ps).
     - serious
     - The tree stage's hold aim falls from 5 to 2 ps, the last stage on
       sign-off's extraction setting the margin; the copies' trees are
       balanced on the extracted routes, and the client root's copies with
       that root's tree. A tighter skew bound for the tree builder (8 ps)
       was tried and added cells (3,339 against 3,125).
     - Open: 3,196 cells at a last hold stage of 4 ps and 3,452 at 6 ps in run 26; 4,438 at 6 ps in run 29, with the FIFO restart, and 4,426 in run 30. The target of 2,400 is missed after three attempts.
   * - R2
     - The first layout's setup was +27.3 ps on the router's extraction and
       +41.5 ps on sign-off's, on the hunter's count paths, against +40 ps,
       and nothing in the flow aimed at the target.
     - serious
     - Setup repair on the routes aims at 35 ps (``ROUTE_SETUP_MARGIN``).
       The same aim on the tree stage's estimate was tried first and added
       13 ps of insertion.
     - Passed, run 29: +80.1 ps at SS in func at sign-off (run 26: +69.8 ps), held by a goal.
   * - R3
     - ``GRADE=rev2`` named a limits file that does not exist, so the power
       report and the floorplan check could not run on revision 2.
     - moderate
     - A layout names its limits file in its settings (``LIMITS_FILE``);
       revision 2 names the base's.
     - Fixed: the power report and the floorplan check ran on revision 2 in runs 26 and 29 and passed.
   * - R4
     - The tree of the client counter's gate copies was balanced with
       nothing, and ``clk_cli`` skew rose from 10.6 to 49.0 ps.
     - moderate
     - The copies' tree on each other root is delayed to meet that root's
       own tree.
     - Fixed: clk_cli skew 15.1 ps in run 26 and 19.4 ps in run 29.
   * - R5
     - Seven spare flops took a FIFO entry's or a prefetch entry's gated
       clock, since the spares vote on their neighbours' clock nets, and
       would clock only when that entry loads.
     - moderate
     - Each spare flop takes the clock above any gate of a register group.
       The floorplan check's ``spare_clocks`` item fails on a spare flop
       behind such a gate, with a failing copy that puts one behind the
       first FIFO entry gate.
     - Fixed, runs 26 and 29: the region report counts 3,341 flops behind the deframer region's gate copies and 1,024 behind the banks region's, exactly the gated groups' bits, and ``spare_clocks`` passes on revision 2's placement; its failing copy fails.
   * - R6
     - Revision 2's configuration held none of its own targets, so a run
       could pass sign-off with every target missed.
     - moderate
     - Goals for setup at SS in func (+40 ps), hold at FF in both modes
       (+3 ps) and cell area (10,900 um2). Power, hold cells and the hunt's
       power are the project's own reports, with their misses in the README
       and ``signoff/pending``.
     - Passed, runs 26 and 29: goals 8 of 8. At a last hold stage of 4 ps the shift hold goal failed at +2.1 ps, and the stage now aims at 6 ps.
   * - R7
     - The design review had no table for revision 2.
     - moderate
     - This table.
     - Added
   * - R8
     - The specification's pair rate, gated bit count, leaf-net saving of
       the smaller groups and hunt power text were wrong or incomplete, the
       scan shift check was not said to run without delays, and its
       equivalence text was out of date.
     - minor
     - Corrected, and the measured figures added.
     - Fixed
