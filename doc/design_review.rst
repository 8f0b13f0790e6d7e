==========================
Snowbell-RFA design review
==========================

The plan of Snowbell-RFA was reviewed before design work, from the
requirements and the plan alone, by working concrete cases through it. The
first review found R1 to R9, and a second review of the same plan found S1 to
S6. S7 was found later by a directed probe of the RTL. Each fix below is part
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
       entries. Deleting only when full loses packet data with the client
       clock 1% slow, 300-block packets and equal idle gaps. An empty cycle
       that is counted and accepted by the host PCS costs less than lost
       data, so the underruns of R1 are accepted.
     - ``rate`` with the client clock slow
     - Passed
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
     - None. The limit existed before, since ``clk_line`` fills 15,385 of
       15,400 places.
     - Open, listed in the README
   * - L4
     - The stitch's search over region orders grows with the spare chain
       capacity: about 6 minutes at a limit of 1,200 flops.
     - note
     - None at 1,100 flops, where it takes about a second.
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
