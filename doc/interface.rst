======================
Snowbell-RFA interface
======================

Snowbell-RFA has a line port on the west edge, the decoder output and return
ports on the north edge, a client port on the east edge, and an APB slave and
the test pins on the south edge. Every port is sampled or launched on the
rising edge of its clock. No data port has a ready signal, so the block
neither applies nor accepts back-pressure, and it sustains one 512-bit word
per line cycle in and out. The function behind the ports is given in the
*Snowbell-RFA specification*.

This document describes revision 1. The differences of revision 0 are given
with the ID and CONTROL registers below, and in the *Snowbell-RFA
specification*, section Revisions. The 1.1 GHz speed grade of revision 1 has
the same ports, registers and port budgets, with ``clk_line`` at 909 ps
(1.1 GHz) and ``clk_cli`` at 1,136 ps (880 MHz), as the specification's
section Speed grade 1.1 GHz gives. The compact derivative of revision 1 has
the same ports, registers, clocks and port budgets, each port on the same
edge and layer with its bits in the same order, in a smaller outline, as the
specification's section Compact derivative gives.


Ports
=====

.. list-table:: Ports
   :header-rows: 1
   :widths: 16 8 7 12 8 49

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk_line``
     - in
     - 1
     -
     - west
     - Line clock, 1.0 GHz, from the DSP's recovered-clock PLL
   * - ``rst_line_n``
     - in
     - 1
     - async
     - west
     - Line reset, active low, asserted asynchronously and released through
       a synchronizer
   * - ``line_valid``
     - in
     - 1
     - ``clk_line``
     - west
     - The word on ``line_data`` is valid
   * - ``line_strip``
     - in
     - 64
     - ``clk_line``
     - west
     - Bit ``i`` set marks slot ``i`` as a training or pilot slot, which is
       dropped
   * - ``line_data``
     - in
     - 512
     - ``clk_line``
     - west
     - 64 symbol slots of 8 bits, slot ``i`` in ``[8i+7:8i]``
   * - ``dec_out_valid``
     - out
     - 1
     - ``clk_line``
     - north
     - A deinterleaved row is on ``dec_out_data``
   * - ``dec_out_sof``
     - out
     - 1
     - ``clk_line``
     - north
     - The row is row 0 of a frame, only with ``dec_out_valid``
   * - ``dec_out_data``
     - out
     - 512
     - ``clk_line``
     - north
     - Row of four 128-bit blocks, lane ``l`` in ``[128l+127:128l]``
   * - ``dec_in_valid``
     - in
     - 1
     - ``clk_line``
     - north
     - A corrected row is on ``dec_in_data``
   * - ``dec_in_sof``
     - in
     - 1
     - ``clk_line``
     - north
     - The row is row 0 of a frame, used only with ``dec_in_valid``
   * - ``dec_in_data``
     - in
     - 512
     - ``clk_line``
     - north
     - Corrected row, same layout as ``dec_out_data``
   * - ``clk_cli``
     - in
     - 1
     -
     - east
     - Client clock, 800 MHz, from the host-side PLL
   * - ``rst_cli_n``
     - in
     - 1
     - async
     - east
     - Client reset, active low
   * - ``cli_valid``
     - out
     - 1
     - ``clk_cli``
     - east
     - A pair of 257b blocks is on ``cli_data``
   * - ``cli_data``
     - out
     - 514
     - ``clk_cli``
     - east
     - First block in ``[256:0]``, second in ``[513:257]``
   * - ``pclk``
     - in
     - 1
     -
     - south
     - APB clock, 100 MHz
   * - ``presetn``
     - in
     - 1
     - async
     - south
     - APB reset, active low
   * - ``apb_psel``
     - in
     - 1
     - ``pclk``
     - south
     - Slave select
   * - ``apb_penable``
     - in
     - 1
     - ``pclk``
     - south
     - Access phase
   * - ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - south
     - 1 for a write
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - south
     - Byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - south
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - south
     - Read data, valid with ``apb_pready`` on a read without error, 0
       otherwise
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - south
     - Ends the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - south
     - Error, only with ``apb_pready``
   * - ``scan_clk``
     - in
     - 1
     -
     - south
     - Shift clock, 100 MHz, used only in shift mode
   * - ``scan_mode``
     - in
     - 1
     - static
     - south
     - 1 in shift mode, 0 in functional mode
   * - ``scan_en``
     - in
     - 1
     - static
     - south
     - 1 in shift mode, holds every clock gate open
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - south
     - Chain inputs, one per chain
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - south
     - Chain outputs, one per chain, 0 until the chains are stitched

Port timing
-----------

The budgets hold in functional mode, at either speed grade, and are counted
from the mean clock arrival at the port registers. Every port is driven by a ``BUFx2_ASAP7_75t_R``
and loaded with 4 fF. The port registers sit next to their pins.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Input delay
     - Output delay
   * - ``line_*``
     - 400 ps
     -
   * - ``dec_out_*``
     -
     - 450 ps
   * - ``dec_in_*``
     - 450 ps
     -
   * - ``cli_*``
     -
     - 550 ps
   * - ``apb_*``
     - 4 ns
     - 4 ns


Data ports
==========

Line port
---------

You may drive a word every cycle, and ``line_valid`` may be low in any cycle.
The block drops the slots flagged in ``line_strip`` and packs the rest into
compacted words, in which it hunts for the frame. When 1024 consecutive line
cycles pass in lock without enough kept symbols to complete a compacted word,
the block counts a lock loss and hunts again, so while the line is up you must
keep such gaps well below that. Words are ignored while the line reset holds
and while CONTROL.enable is 0.

Decoder output port
-------------------

After lock, ``dec_out_valid`` stays low until the first frame that begins
after the lock has filled the delay lines for 960 row slots. The first row
sent is row 0 of an original frame, marked by ``dec_out_sof``, and every frame
then gives 1020 rows with ``dec_out_sof`` on row 0. The rows keep the gaps of
the compacted line stream, so ``dec_out_valid`` can be low in any cycle. The
decoder must accept a row in every cycle in which ``dec_out_valid`` is 1.
``dec_out_valid`` and ``dec_out_sof`` are low while the line is not locked,
while the line reset holds, and during the fill. ``dec_out_data`` is
undefined while ``dec_out_valid`` is low.

Decoder return port
-------------------

The decoder returns the same rows, in order, at most one per cycle, with
``dec_in_sof`` and ``dec_in_valid`` high on row 0. Gaps are allowed anywhere.
Rows are captured only while the line is locked, and the deframer uses them
from the first row 0 that arrives after the lock. Every row 0 restarts the
frame.

Client port
-----------

Each cycle with ``cli_valid`` high carries two 257b blocks, the first in
``cli_data[256:0]``. When the FIFO is empty while the line is locked, the
block sends a pair of idle blocks if the last block sent ended a packet, and
drives ``cli_valid`` low if it did not. A packet cut off by a lock loss counts
as ended once the FIFO has drained with the line unlocked. ``cli_valid`` is
also low while the line is not locked and the FIFO is empty, and while either
the client or the line reset holds and the FIFO restarts after it. The host
PCS must accept a cycle with ``cli_valid`` low inside a packet. ``cli_data``
is undefined while ``cli_valid`` is low.


APB
===

Protocol
--------

The slave follows APB with ``pready`` and ``pslverr``. An access has a setup
phase (``apb_psel`` high, ``apb_penable`` low) followed by an access phase
(``apb_psel`` and ``apb_penable`` high) that you hold until ``apb_pready``
rises. The address, direction and write data must stay stable through the
access. ``apb_pready`` is high only in the last cycle of an access phase, and
``apb_pslverr`` only with it. The address is decoded in full, so an address
that is not in the register map, including one with ``apb_paddr[1:0]`` other
than 0, is unmapped.

Wait states
-----------

Counting the first access-phase cycle as cycle 1, the access completes in the
cycle given below.

.. list-table:: Access timing
   :header-rows: 1
   :widths: 45 55

   * - Access
     - Completes
   * - Read of ID or STATUS
     - Cycle 1, without error
   * - Any access that fails at once (see the error table)
     - Cycle 1, with ``apb_pslverr``
   * - CONTROL read or write, counter read
     - When the domain's acknowledge returns, in cycle 4 with the domain's
       clock at its rated frequency, and no later than cycle 64

Every CONTROL access and every counter read goes through the toggle handshake
of its domain (``clk_line`` for CONTROL and the counters at 0x010 to 0x01C,
``clk_cli`` for those at 0x020 and 0x024). CONTROL is held in the line domain
alone. A write changes it at the edge that sends the acknowledge, and the data
path uses the new value from the next edge. A CONTROL read returns the value in
use at that edge, and a counter read returns a snapshot taken in the counter's
domain when the request arrives there.

An access whose setup phase falls inside the synchronized APB reset, such as
one started in the first pclk cycle after ``presetn`` rises, is taken from its
access phase once the reset ends. Its first access-phase cycle after the reset
counts as its setup phase, and the table counts on from there.

Errors
------

.. list-table:: Accesses that complete with apb_pslverr
   :header-rows: 1
   :widths: 50 18 32

   * - Condition
     - When
     - Effect
   * - Unmapped address
     - Cycle 1
     - Nothing written or toggled
   * - Write to ID, STATUS or a counter
     - Cycle 1
     - Nothing written or toggled
   * - Handshake access to a domain in reset, or whose reset flag or APB
       reset flag is up
     - Cycle 1
     - Nothing toggled
   * - Handshake access to a domain whose earlier request is still
       outstanding
     - Cycle 1
     - Nothing toggled
   * - Handshake access with no acknowledge by cycle 64
     - Cycle 64
     - The request stays outstanding until its acknowledge returns, and that
       acknowledge is then discarded
   * - Reset of the target domain during a handshake access
     - When the pclk end sees the domain's reset flag
     - The pclk end clears its end of the handshake

A read that completes with ``apb_pslverr`` returns 0 on ``apb_prdata``. A
CONTROL write that fails after it was sent (by a timeout, or by a line reset
during the access) can still take effect in the line domain. A timed-out write
that lands later is seen by the next CONTROL read, so read CONTROL after such
an error to learn the value in use.


Registers
=========

Register map
------------

.. list-table:: Register map
   :header-rows: 1
   :widths: 11 17 9 24 16 23

   * - Address
     - Name
     - Access
     - Domain
     - Reset value
     - Cleared by
   * - 0x000
     - ID
     - RO
     - ``pclk``
     - 0x5B7A0101
     - constant
   * - 0x004
     - CONTROL
     - RW
     - ``clk_line``
     - 0x00000381
     - APB reset only
   * - 0x008
     - STATUS
     - RO
     - ``pclk``, synchronized
     - live
     -
   * - 0x010
     - LOCK_LOSS
     - RO
     - ``clk_line``
     - 0
     - line reset
   * - 0x014
     - FAW_MISS
     - RO
     - ``clk_line``
     - 0
     - line reset
   * - 0x018
     - IDLE_DELETED
     - RO
     - ``clk_line``
     - 0
     - line reset
   * - 0x01C
     - OVERFLOW
     - RO
     - ``clk_line``
     - 0
     - line reset
   * - 0x020
     - IDLE_INSERTED
     - RO
     - ``clk_cli``
     - 0
     - client reset
   * - 0x024
     - UNDERRUN
     - RO
     - ``clk_cli``
     - 0
     - client reset

ID
--

ID reads 0x5B7A0101. Its lowest byte is the metal revision of the layout,
which is 1 here. Revision 0, the base layout, reads 0x5B7A0100, and the upper
three bytes are the same in both.

CONTROL
-------

.. list-table:: CONTROL (0x004)
   :header-rows: 1
   :widths: 12 16 10 10 52

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - ``[0]``
     - enable
     - RW
     - 1
     - 1 runs the block. 0 forces the framer to hunt, closes the three
       downstream regions and then the ingress region. Setting it again
       starts a fresh hunt.
   * - ``[3:1]``
     -
     - RO
     - 0
     - Reads 0, writes ignored
   * - ``[7:4]``
     - threshold
     - RW
     - 8
     - Largest number of bits, 0 to 15, in which a matching FAW may differ
   * - ``[10:8]``
     - miss_limit
     - RW
     - 3
     - Consecutive failed FAW checks that end lock, 1 to 7. A value of 0
       keeps lock through failed checks, which still count in FAW_MISS, so
       only loss of signal or a disable ends lock. A false lock is then kept
       too, so use 0 only to bring up a line. In revision 0 a value of 0 acts
       as 1 and ends lock at the first failed check.
   * - ``[31:11]``
     -
     - RO
     - 0
     - Reads 0, writes ignored

STATUS
------

Each bit is synchronized into ``pclk`` on its own, so one read can combine
bits from different ``clk_line`` cycles, and a reset shorter than two pclk
cycles may not show.

.. list-table:: STATUS (0x008)
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Description
   * - ``[0]``
     - locked
     - The framer is locked
   * - ``[1]``
     - line_reset
     - The line domain is in reset
   * - ``[2]``
     - client_reset
     - The client domain is in reset
   * - ``[3]``
     -
     - Reads 0
   * - ``[4]``
     - en_ingress
     - Enable of the ingress gate
   * - ``[5]``
     - en_banks
     - Enable of the banks gate
   * - ``[6]``
     - en_decport
     - Enable of the decport gate
   * - ``[7]``
     - en_deframer
     - Enable of the deframer gate
   * - ``[31:8]``
     -
     - Reads 0

With every domain out of reset and CONTROL.enable at 1, STATUS reads
0x00000010 while the line hunts and 0x000000F1 while it is locked. During a
line reset it reads 0x000000F2.

Counters
--------

Every counter is 32 bits wide, counts up and saturates at 0xFFFFFFFF. It is
cleared only by its own domain's reset, never by a read.

.. list-table:: Counters
   :header-rows: 1
   :widths: 18 62 20

   * - Counter
     - Counts
     - Most per cycle
   * - LOCK_LOSS
     - Lock losses by failed FAW checks or by loss of signal. A disable is not
       counted.
     - 1
   * - FAW_MISS
     - FAW checks that failed in lock
     - 1
   * - IDLE_DELETED
     - Idle blocks deleted by the writer
     - 2
   * - OVERFLOW
     - Pairs dropped at a full FIFO
     - 1
   * - IDLE_INSERTED
     - Idle pairs inserted by the reader
     - 1
   * - UNDERRUN
     - Client cycles with the FIFO empty inside a packet while locked
     - 1


Resets at the ports
===================

No port accepts a transfer while the logic behind it is in reset. Each reset
pin is asserted asynchronously, and its effect ends at the fourth or fifth
edge of its own clock after the pin rises. A pulse of any length is a full
reset, provided the clock runs. After power-up you must assert all three
resets together once.

.. list-table:: Ports during and after each reset
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - During the reset
     - First cycles after it ends
   * - Line
     - Line words and returned rows are ignored. ``dec_out_valid`` is low.
       ``cli_valid`` is low from at most four ``clk_cli`` edges after the
       third ``clk_line`` edge after the pin falls, within 8 ns at the rated
       clocks. Until then it carries only pairs written before the reset,
       each once. Handshake accesses to the line domain, CONTROL included,
       fail.
     - The block hunts from the first word after the synchronized release,
       with CONTROL unchanged. Handshake accesses to the line domain fail
       until the line reset flag has been acknowledged, at most five pclk
       cycles after the pin rises with ``clk_line`` at its rated frequency
       and the pin held low for at least four pclk cycles. With a shorter
       pulse, this is at most nine pclk cycles after the pin falls.
       ``cli_valid`` stays low until the FIFO's write side is ready and the
       read side has seen it.
   * - Client
     - ``cli_valid`` is low. Pairs formed meanwhile are dropped without being
       counted. Handshake accesses to the client domain fail. The line side
       keeps running.
     - Handshake accesses to the client domain fail until the client reset
       flag has been acknowledged, at most five pclk cycles after the pin
       rises with ``clk_cli`` at its rated frequency and the pin held low for
       at least four pclk cycles. With a shorter pulse, this is at most nine
       pclk cycles after the pin falls. ``cli_valid`` stays low for at least
       three ``clk_cli`` cycles after the reset ends, and until the reader has
       seen both pointers cleared. The reader then sends idle pairs while the
       FIFO is empty and the line is locked, and after that the pairs written
       from 15 line cycles after the write side sees the reader ready, which
       may start inside a packet.
   * - APB
     - ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are low. An access
       in progress gets no answer.
     - CONTROL returns to its reset value once the line domain has seen the
       APB reset flag, which needs ``clk_line`` running. ID and STATUS reads
       answer at once. A handshake access, CONTROL included, completes
       normally, or with ``apb_pslverr`` if its domain has not yet
       acknowledged the APB reset flag. It never writes or returns stale
       data. An access still in its access phase when the reset ends is
       taken from there (see Wait states).


Where requests meet
===================

The table gives the outcome wherever two requests or events can meet on one
register, counter, FIFO entry or region. Where the order is free, the table
says so, and either order is correct.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - CONTROL read or write while a line request is still outstanding
       (after a timeout)
     - The access completes at once with ``apb_pslverr`` and toggles nothing,
       and a write leaves CONTROL as it is. The earlier request's acknowledge
       is discarded when it returns, and accesses to the line domain then work
       again.
   * - Access to one domain while the other domain's request is outstanding
     - Proceeds normally.
   * - Line reset during a CONTROL access or a line counter read
     - The access completes with ``apb_pslverr`` once the pclk end sees the
       line reset flag. A CONTROL write may or may not have taken effect
       (order free), and a CONTROL read once the flag is acknowledged shows
       which.
   * - Client reset during a client counter read
     - The access completes with ``apb_pslverr`` once the pclk end sees the
       client reset flag.
   * - Line or client reset during an access to the other domain or to ID or
       STATUS
     - Unaffected.
   * - APB reset during any access
     - The access gets no answer during the reset. CONTROL returns to its
       reset value. The handshake ends of both domains are cleared, so no
       request survives the reset. Counters keep their values.
   * - Line reset and APB reset together
     - Each takes its own effect. CONTROL returns to its reset values and
       the line counters clear.
   * - Lock loss while a block pair is half built
     - The half-built pair is discarded. Pairs already in the FIFO are sent.
       Until the reader sees the lock loss, up to three ``clk_cli`` cycles
       later, an empty FIFO can still give an inserted idle pair or an
       UNDERRUN count. ``cli_valid`` then stays low until the reader sees the
       next lock, from which it sends idle pairs until data arrives. The
       packet in flight ends without a terminate.
   * - Return rows after a lock loss
     - Rows in flight in the decoder are discarded, and the deframer waits
       for row 0 after the next lock.
   * - CONTROL.enable cleared during lock
     - The framer leaves lock at the first edge at which it sees the cleared
       bit. ``dec_out_valid`` is low from two edges later, before the write
       completes on APB. No lock loss is counted. Counting from the edge at
       which the framer leaves lock, the downstream enables fall at edge 5
       and the ingress enable at edge 7.
   * - CONTROL.enable set again
     - The ingress gate opens at the next edge, or stays open if it has not
       yet closed, and the framer starts a fresh hunt with searched set 0. The
       compacted stream has kept its symbol phase, so on an unchanged line the
       FAW is found at offset 0 within set 0's first run of 1021 words. That
       run counts from the pair that the first word forms with the last word
       before it. The first hunt after a failed check is given in the
       specification, section Loss of lock.
   * - CONTROL.enable cleared in the cycle of a lock
     - The disable wins, and the lock is dropped.
   * - Lock found during the four-cycle drain
     - The closing is cancelled and the gates stay open. Each downstream
       region has seen at least one edge with ``run`` low, so it restarts
       and waits for the next row 0, as after any lock.
   * - Lock found after the gates closed
     - The gates open two cycles after the lock, as from hunt.
   * - CONTROL.threshold or miss_limit written while hunting or locked
     - Takes effect at the next comparison or check. Lock is not disturbed,
       except that a consecutive-miss count already at or above a lowered
       miss_limit ends lock at the next failed check. The count is 3 bits
       wide and wraps after 8 misses, so after failed checks at miss_limit 0
       a new limit of 1 to 7 ends lock at the next failed check only if the
       misses since the last good check, modulo 8, plus that check reach it. The
       count then goes on from its wrapped value.
   * - Client reset while the line is unlocked
     - The deframer gate opens until the FIFO's write side has cleared its
       pointer, then closes again. ``cli_valid`` stays low and nothing is
       counted. The first data pair sent after the next lock holds the first
       two blocks kept from the first returned frame.
   * - Client reset while the line is locked
     - Pairs are dropped uncounted until the write side has restarted. The
       client stream resumes with idle pairs and then the next pairs written,
       which may start inside a packet.
   * - Line and client resets together
     - Both pointers clear. The client side restarts only after the write
       side has answered with its clear flag.
   * - Line or client reset that falls entirely inside a stop of the other
       domain's clock
     - The reset reaches the other side of the FIFO once that side's clock
       runs again. That side clears its pointer and restarts as after a reset
       with both clocks running.
   * - Line or client reset with the FIFO's ready flag wire slower than its
       pointer wires, within the constraints' bound
     - Each side keeps its pointer until the other side no longer reads it.
       After a line reset ``cli_valid`` carries only pairs written before the
       reset until the read side sees it, and no pair repeats. After a client
       reset the writer's fill follows the read pointer that the reader held.
   * - Return rows while the deframer waits for row 0
     - Ignored and not counted.
   * - ``dec_in_sof`` before row 1019 of the current frame
     - The frame restarts at that row. The partial block is discarded, and
       pairing goes on with the next complete block.
   * - Return rows after row 1019 without a new ``dec_in_sof``
     - The next row is taken as row 0 of the next frame.
   * - ``dec_in_sof`` with ``dec_in_valid`` low
     - Ignored.
   * - FIFO full with an idle block arriving
     - The idle block is deleted, because the writer's view is at or above
       the deletion level. IDLE_DELETED counts it and nothing overflows.
   * - FIFO full with a data pair arriving
     - The pair is dropped whatever it holds, and OVERFLOW counts 1. The
       client sees the packet with those two blocks missing.
   * - Counter at 0xFFFFFFFF
     - Stays at 0xFFFFFFFF until its domain's reset, and reads return it.
   * - Two idle blocks deleted in one cycle
     - IDLE_DELETED adds 2, saturating, so 0xFFFFFFFE becomes 0xFFFFFFFF.
   * - The failed check that ends lock
     - FAW_MISS and LOCK_LOSS each add 1 in the same cycle.
   * - Loss of signal and a failed check ending lock in one cycle
     - LOCK_LOSS adds 1.
   * - A counter event in the cycle a snapshot request arrives
     - Order free. The snapshot includes every earlier event, and it may or
       may not include that cycle's events, which the counter keeps in
       either case.
   * - CONTROL access or counter read with the domain's clock stopped
     - Completes with ``apb_pslverr`` in cycle 64. Later handshake accesses to
       that domain fail at once until the clock runs and the acknowledge
       returns. A CONTROL write takes effect when ``clk_line`` runs again,
       and the next CONTROL read returns the written value.
