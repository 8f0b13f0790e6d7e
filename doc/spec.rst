==========================
Snowbell-RFA specification
==========================

Snowbell-RFA is the receive frame adapter of a 400ZR coherent DSP. It takes
512 hard-decision bits per line cycle from the inner decoder, finds the ZR
frame, removes the training and pilot slots, and undoes the CFEC convolutional
interleaver in eight single-port SRAM banks before it sends the rows to the
staircase decoder. Corrected rows come back on a return port. The block drops
their overhead, rebuilds 257b-transcoded 400GbE blocks, adapts the rate with
idle blocks and hands two blocks per client cycle to the host-side PCS. It is
built flat as the level ``snowbell_rfa`` in ASAP7 at 1.0 GHz. A 1.1 GHz
speed grade of revision 1 is built in the same outline (see Speed grade
1.1 GHz).

The ports, the registers and the outcome wherever requests meet are given in
the *Snowbell-RFA interface* document.


Data flow
=========

A line word enters on the west edge and is registered at the pins. The
compactor drops the flagged slots and packs the rest into 512-bit words, and
the hunter and framer find the frame in that compacted stream. The framer
passes each frame's rows to the deinterleaver, which writes them into the
banks and reads them back in the original order. The decoder port registers
the rows at the north edge and captures the returned rows. The deframer turns
the returned rows into pairs of 257b blocks and writes them into the client
FIFO, whose read side drives the client port on the east edge.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 22 14 46

   * - Unit
     - Module
     - Clock
     - Function
   * - Line capture
     - ``rfa_line_in``
     - ``clk_ingress``
     - Registers ``line_valid``, ``line_strip`` and ``line_data`` at the pins
   * - Compactor
     - ``rfa_compactor``
     - ``clk_ingress``
     - Drops flagged slots, packs the kept ones and slips by the found offset
   * - FAW hunter
     - ``rfa_faw_hunter``
     - ``clk_ingress``
     - Compares the FAW at ``FAW_OFFSETS`` symbol offsets per compacted word
   * - Framer
     - ``rfa_framer``
     - ``clk_ingress``
     - Hunt and lock states, frame count, FAW check, row numbering
   * - Deinterleaver
     - ``rfa_deinterleaver``
     - ``clk_banks``
     - Branch pointers, bank schedule, write and read crossbars, prefetch
       buffer
   * - Banks
     - ``rfa_sram_256x128`` (``u_bank0`` to ``u_bank7``)
     - ``clk_banks``
     - Wrapper of the ``fakeram_256x128`` macro
   * - Decoder ports
     - ``rfa_dec_port``
     - ``clk_decport``
     - ``dec_out_*`` registers and ``dec_in_*`` capture
   * - Deframer
     - ``rfa_deframer``
     - ``clk_deframer``
     - Parity and padding removal, 257b gearbox, idle deletion, pairing
   * - Client FIFO
     - ``rfa_cli_fifo``
     - ``clk_deframer`` and ``clk_cli``
     - Six entries in flops, idle insertion at the read side
   * - Clock control
     - ``rfa_clock_control``
     - ``clk_line``
     - Region enables and the stop and drain sequence
   * - Counters
     - ``rfa_counters``
     - ``clk_line`` and ``clk_cli``
     - Event counters, the CONTROL register (line domain only), the domain
       end of the APB handshakes
   * - APB registers
     - ``rfa_apb_regs``
     - ``pclk``
     - Register decode, the pclk end of the handshakes
   * - Wrappers
     - ``rfa_clock_gate``, ``rfa_clock_mux``, ``rfa_sync``,
       ``rfa_reset_sync``
     -
     - Clock gate cell, scan clock mux, two-flop synchronizer, reset
       synchronizer

The four gated clocks come from ``clk_line`` through the regional gates, so
they share its edges and a signal that passes between regions is an ordinary
same-clock path. Shared constants are in the package ``rfa_pkg``.


Frame format
============

The frame is this block's model of the ZR frame. Its fields fall on word
boundaries, so each drop is a whole word or a whole row.

A symbol is 8 bits, and slot ``i`` of a line word is ``line_data[8i+7:8i]``.
The compactor removes each slot whose ``line_strip[i]`` is set and packs the
kept symbols in order, lowest slot first, into a continuous stream of 512-bit
words. Symbol 0 of a compacted word is its bits ``[7:0]``. Frames exist only
in this compacted stream, and a word with ``line_valid`` low adds nothing to
it.

A frame is 1021 compacted words. Word 0 holds the 128-bit frame alignment word
(``rfa_pkg::FAW``, symbol 0 in bits ``[7:0]``) in symbols 0 to 15, followed by
48 symbols of overhead that the block ignores. The FAW is
0x2A8E68A668C60D24A3BC52FC011875D1, so symbol 0 is 0xD1. Words 1 to 1020 are rows 0 to
1019. A row carries four 128-bit blocks, and lane ``l`` of a row is its bits
``[128l+127:128l]``.

The decoder returns the same rows, in order, with ``dec_in_sof`` on row 0.
Rows with ``r mod 5 = 4`` carry parity. The other rows are info rows, and
their bits, taken in order from bit 0 of the first info row, form one stream
that holds the frame's 257b blocks followed by padding.


Search and lock
===============

Hunt
----

The hunter looks at the 128-symbol pair formed by the previous compacted word
(symbols 0 to 63) and the current one (symbols 64 to 127). Candidate ``o`` is
the window of 16 symbols that starts at symbol ``o`` of the pair. In each word
the hunter compares the candidates of the current searched set with the FAW.
Set ``i`` holds offsets ``i*P`` to ``i*P + P - 1``, where ``P`` is the
parameter ``FAW_OFFSETS``. A candidate matches when at most ``T`` of its 128
bits differ from the FAW, where you set ``T`` in CONTROL.threshold. When
several candidates match in one word, the lowest offset wins.

With ``P`` below 64, the searched set moves to the next one, wrapping after
the last, after each run of 1021 compacted words without a match. Any 1021
consecutive words contain one FAW, so the FAW is found within ``64/P`` frame
periods of the start of the hunt. The allowed values of ``P`` and their lock
times are listed below.

.. list-table:: Lock time by FAW_OFFSETS
   :header-rows: 1
   :widths: 30 70

   * - ``FAW_OFFSETS``
     - Longest hunt, in frame periods
   * - 16
     - 4
   * - 32
     - 2
   * - 64
     - 1

Lock
----

The framer declares lock on the first match. No confirming frame is needed,
because a random 128-bit window matches within 15 bits with a probability of
about 4.5e-20, and the miss rule below catches a false lock. On a match at
offset ``o`` the compactor slips once by ``o`` symbols, so the FAW stands at
bit 0 of word 0 of each later frame. The FAW pattern is chosen so that for
any shift of 1 to 15 symbols its overlapping bits differ from themselves in
at least 32 bits or half the overlap, whichever is less. A candidate 1 to 12
symbols off the true one therefore differs in more than 15 bits, and one
further off differs mostly in random data.

After lock the framer sends rows from row 0 of the first frame that begins
after the lock. It raises ``row_sof`` on row 0, sends rows 0 to 1019 of each
frame and drops each FAW word. The rows keep the gaps of the compacted
stream.

In lock, the FAW is checked at offset 0 of word 0 of each frame, with the
same threshold. A check that fails counts in FAW_MISS, and a good check clears
the count of consecutive misses.

Loss of lock
------------

The framer returns to hunt, with searched set 0 and its own counts cleared, in
any of these cases:

* A failed check brings the consecutive misses to CONTROL.miss_limit or
  more, with miss_limit at 1 to 7. At 0 the framer keeps lock through failed
  checks (see Revisions).
* 1024 consecutive line cycles pass without a compacted word while locked
  (``rfa_pkg::LOS_LIMIT``), which catches a line that has stopped sending.
* CONTROL.enable is 0.

The first two count once each in LOCK_LOSS. If both happen in one cycle, one
lock loss is counted. A disable counts nothing. The framer stops sending rows
in the cycle it leaves lock, and a half-sent frame is not completed.

The compactor keeps its slip across a lock loss and a disable, so the
compacted stream keeps its symbol phase. Only a line reset clears the slip.
The fresh hunt still starts at set 0. After a failed check, the first pair
searched is that of words 1 and 2 of the frame whose FAW failed. Set 0 also
searches, without counting them, the words that reach the hunter in the three
line cycles after word 1, ahead of its run of 1021 words. On an unchanged line
the next FAW is therefore found at offset 0, one frame after the failed check,
and that first run spans up to 1024 words. After a loss of signal, a disable
or a reset, the first pair is formed with the last word before it, and the
run counts from that pair.


Deinterleaver
=============

Branches and delays
-------------------

The interleaver has 16 branches of 128-bit blocks. Rows are counted in row
slots, and only valid rows advance the slot count, so the FAW word and idle
cycles do not move the commutator. In row slot ``s``, with ``g = s mod 4``,
block ``l`` of the row belongs to branch ``j = 4g + l``. The deinterleaver
delays branch ``j`` by ``(15 - j) * 64`` row slots, which is ``(15 - j) * 16``
visits of that branch. The transmitter delays branch ``j`` by ``j * 64`` row
slots, so each block leaves 960 row slots after it entered the transmitter's
interleaver, and rows leave in their original order. A frame of 1020 rows is a
whole number of commutator rounds, so ``g = 0`` on row 0 of each frame.

Branch ``j`` keeps its delay line in a circular buffer of ``(15 - j) * 16``
entries. Bank ``k`` holds branches ``k`` and ``15 - k``, which is 240 entries
in each bank of 256 words. Branch 15 has no delay and bypasses the banks.

Bank schedule
-------------

In row slot ``s`` the four blocks of the row are written to branches ``4g`` to
``4g + 3``, and the oldest entries of the branches of slot ``s + 2`` are read
into the prefetch buffer. The entry read is the one that slot ``s + 2`` will
overwrite, and no other slot touches that branch in between. Reading two slots
early keeps each bank to one access per slot.

.. list-table:: Bank schedule
   :header-rows: 1
   :widths: 10 45 45

   * - ``g``
     - Banks written (branches ``4g`` to ``4g + 3``)
     - Banks read (branches of slot ``s + 2``)
   * - 0
     - 0, 1, 2, 3
     - 7, 6, 5, 4
   * - 1
     - 4, 5, 6, 7
     - 3, 2, 1 (branch 15 bypasses)
   * - 2
     - 7, 6, 5, 4
     - 0, 1, 2, 3
   * - 3
     - 3, 2, 1 (branch 15 bypasses)
     - 4, 5, 6, 7

Lanes 0 and 3 use only banks 0, 3, 4 and 7 (group A), and lanes 1 and 2 use
only banks 1, 2, 5 and 6 (group B). Each output lane selects among the four
banks of its group. The bank read, its wire and this four-way select reach the
capture flop in one cycle, and the read data is captured only in the cycle
after a read.

Start and output
----------------

The deinterleaver starts at the first ``row_sof`` after ``run`` rises and
clears whenever ``run`` is 0. ``dil_valid`` stays low for the first 960 row
slots, while the delay lines fill. After that each row slot gives one output
row, in which lane ``l`` is block ``l`` of the original row ``s - 960``.
``dil_sof`` marks row 0 of each original frame, which is 960 row slots after
the first input ``row_sof`` and once per 1020 row slots after that.

SRAM model
----------

``rfa_sram_256x128`` wraps ``fakeram_256x128`` (ports ``clk``, ``ce_in``,
``we_in``, ``addr_in``, ``wd_in`` and ``rd_out``). The macro model installed
with the kit ORs each write into the old word, starts unknown and drives
``rd_out`` unknown after a cycle with ``ce_in`` low, which would corrupt all
rows after the first wrap. The project therefore keeps its own simulation model
of the macro, with plain overwrite and read before write, ``rd_out`` holding
its value while ``ce_in`` is low, and the memory starting unknown. Sign-off
names it as the macro's model.


Deframer and rate adaptation
============================

Blocks
------

The deframer starts at the first ``ret_sof`` after ``run`` rises and ignores
the returned rows before it. A ``ret_sof`` always restarts the frame, with
row count 0, the block boundary at bit 0, and any partial block discarded.
Without a new ``ret_sof``, the row after row 1019 is taken as row 0 of the
next frame.
The deframer drops the parity rows and takes block ``b`` as bits ``257b`` to
``257b + 256`` of the info stream. The padding after the last block is
dropped. Because 512 bits are 2 bits short of two blocks, the block boundary
moves by 2 bits with each info row.

The 257b layout used by the block follows. Bit 0 of a block is the first bit
of the stream.

.. list-table:: 257b block layout
   :header-rows: 1
   :widths: 22 78

   * - Bits
     - Content
   * - ``[0]``
     - 1 when all four sub-blocks are data, 0 otherwise
   * - ``[256:1]``
     - When bit 0 is 1, the four 64-bit payloads, sub-block 0 in ``[64:1]``
   * - ``[4:1]``
     - When bit 0 is 0, bit ``i + 1`` is 1 when sub-block ``i`` is data
   * - ``[8:5]``
     - When bit 0 is 0, the low nibble of the first control sub-block's type
   * - ``[256:9]``
     - When bit 0 is 0, sub-blocks 0 to 3 in order. A data sub-block is its 64
       payload bits. The first control sub-block is its 56 payload bits. Each
       later control sub-block is its type byte followed by its 56 payload
       bits.

The low nibble identifies a 64b/66b block type uniquely, which is why the
first control sub-block needs no full type byte.

An idle block (``rfa_pkg::IDLE_BLOCK``) is the transcoding of four 64b/66b
idle control blocks.

.. list-table:: IDLE_BLOCK
   :header-rows: 1
   :widths: 22 48 30

   * - Bits
     - Field
     - Value
   * - ``[0]``
     - All-data flag
     - 0
   * - ``[4:1]``
     - Data flags of sub-blocks 3 to 0
     - ``4'b0000``
   * - ``[8:5]``
     - Low nibble of sub-block 0's type
     - ``4'hE``
   * - ``[64:9]``
     - Sub-block 0 payload
     - 0
   * - ``[72:65]``
     - Sub-block 1 type
     - ``8'h1E``
   * - ``[128:73]``
     - Sub-block 1 payload
     - 0
   * - ``[136:129]``
     - Sub-block 2 type
     - ``8'h1E``
   * - ``[192:137]``
     - Sub-block 2 payload
     - 0
   * - ``[200:193]``
     - Sub-block 3 type
     - ``8'h1E``
   * - ``[256:201]``
     - Sub-block 3 payload
     - 0

A block ends a packet when it equals IDLE_BLOCK, or when bits 0 and 4 are both
0 (sub-block 3 is control) and sub-block 3's type is a terminate, an idle or
an ordered set. Sub-block 3's type is the byte at ``[200:193]``, except when
bits ``[3:1]`` are ``3'b111``. Sub-block 3 is then the first control
sub-block, and only its low nibble at ``[8:5]`` is present.

.. list-table:: Types that end a packet
   :header-rows: 1
   :widths: 40 30 30

   * - Block type
     - Type byte
     - Low nibble
   * - Terminate
     - 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF
     - 7, 9, A, 4, C, 2, 1, F
   * - Idle
     - 0x1E
     - E
   * - Ordered set
     - 0x4B
     - B

Idle deletion and pairing
-------------------------

The writer deletes a block equal to IDLE_BLOCK whenever ``fifo_view`` is at or
above ``rfa_pkg::DELETE_LEVEL`` (4 entries), and counts it in IDLE_DELETED. At
most two blocks complete in one cycle, so ``ev_idle_deleted`` is 0, 1 or 2.
The blocks that remain are paired continuously, across frame boundaries, with
the first block of a pair in bits ``[256:0]`` and the second in
``[513:257]``. A half-built pair is discarded when ``run`` is 0 or on a line
reset.

Client FIFO
-----------

The FIFO holds six pairs of 514 bits in flops. It is written on
``clk_deframer`` and read on ``clk_cli``. Each pointer is a 6-bit Johnson code
with 12 states, so it changes one bit per step in traffic, and it crosses
through exactly two synchronizer flops and no other register. ``fifo_view`` is the writer's
view of the fill, the write pointer minus the synchronized read pointer, from
0 to 6.

A pair that arrives while the writer sees six entries is dropped whatever it
holds, and counted in OVERFLOW.

The read side takes one entry per ``clk_cli`` cycle whenever its synchronized
view shows one, and drives ``cli_valid`` and ``cli_data`` from registers at
the port. When it finds the FIFO empty, the outcome depends on the lock state
(``locked`` synchronized into ``clk_cli``) and on the last block it sent.

.. list-table:: Read side with the FIFO empty
   :header-rows: 1
   :widths: 40 30 30

   * - Condition
     - ``cli_valid``
     - Counter
   * - Locked, between packets
     - 1, with two IDLE_BLOCKs
     - IDLE_INSERTED
   * - Locked, inside a packet
     - 0
     - UNDERRUN
   * - Not locked
     - 0
     - none

The reader is between packets after a reset, after sending a block that ends
a packet, and whenever it finds the FIFO empty while the line is not locked.
An inserted idle pair ends a packet like any other idle, so insertion goes on
until data arrives. A packet cut off by a lock loss is thus forgotten once the
FIFO has drained, and the next lock starts with idle insertion rather than
underruns.

Restart after a reset
---------------------

Each side of the FIFO has a ready flag, and each flag crosses to the other
side through a two-flop synchronizer (``u_sync_reader_ready`` into
``clk_line``, ``u_sync_writer_ready`` into ``clk_cli``). The writer's clear
flag (``fifo_wr_clear``) also crosses into ``clk_cli``, through
``u_cli_fifo.u_sync_wr_clear``.

.. list-table:: FIFO ready flags
   :header-rows: 1
   :widths: 24 34 42

   * - Flag
     - Low from
     - High again when
   * - ``u_cli_fifo.wr_ready``
     - A line reset
     - The writer has seen the reader not ready and then both pointers at
       their cleared state, at the earliest two cycles after the reset ends
   * - ``u_cli_fifo.rd_ready``
     - A client reset, or the reader seeing the writer not ready
     - The reader sees the writer's clear flag and both pointers at their
       cleared state, at the earliest two ``clk_cli`` cycles after both have
       ended

Each side reads the other side's pointer until it sees that side not ready,
so no pointer moves by more than one bit while the other side reads it. A
side keeps its pointer through its own reset and clears it in one step only
when the other side no longer reads it, from two cycles of its own clock
after its own reset ended, once the synchronizers no longer show their reset
values.

.. list-table:: Pointer clears
   :header-rows: 1
   :widths: 24 76

   * - Pointer
     - Cleared while
   * - Write pointer
     - The writer sees the reader not ready
   * - Read pointer
     - The reader sees the writer not ready, or holds and sees the writer's
       clear flag

The write side drops arriving pairs without counting them while its own flag
is low. After a reset it keeps dropping pairs uncounted until it has seen the
reader ready for 15 line cycles. It raises ``fifo_wr_clear`` while it is
ready, sees the reader not ready and holds its pointer cleared. Its ready
flag rises only with its own pointer cleared as well as the read pointer.

The read side holds ``cli_valid`` low while its own flag is low, which
covers every cycle in which it sees the writer not ready, and it comes out of
hold only with both pointers seen cleared.

Neither side takes the other's pointer at its cleared state as an answer on
its own, because a running pointer passes through that state every twelve
pairs. The writer waits for the reader's flag to fall first, and the reader
waits for the writer's clear flag. The two settling cycles on each side keep
a synchronizer's reset value from passing for either.

A line reset therefore leaves ``cli_valid`` to the pairs written before it
until the reader sees the writer not ready, and then holds it low, so no
pair reaches the host twice. A client reset leaves the writer's fill to the
read pointer that the reader held. The pointers hold no defined value after
power-up until both sides have been reset once, which the resets' power-up
rule ensures.

``make fifo-reset`` runs the FIFO of a layout's sources with both ready
synchronizers and with each crossing wire delayed within the constraints'
bound, the ready flags up to 950 ps behind the pointer bits, at that layout's
clock periods (``GRADE`` and ``ECO`` choose the layout). The clocks run in a
fixed pattern of five line and four ``clk_cli`` cycles. It asserts line
resets from each line edge and client resets from each ``clk_cli`` edge of
that pattern, with the FIFO empty and unlocked and in traffic, under 30
wirings, 420 resets in all, and checks that no
pair repeats, that ``cli_valid`` stays low after a line reset with the FIFO
empty, and that each side reads only pointer states that the other side
held. ``fifo-reset-bad`` runs the same test on the frozen RTL's FIFO, which
clears each pointer at its own reset, and passes only if that fails, and on
two copies of the layout's FIFO with a wrong fill and an early overflow,
each of which must fail its own check. Since the clocks keep one phase
relation, the test tries the phases of that pattern only, and not every
phase that two unrelated oscillators drift through.

Clocks and regions
==================

Clocks
------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 12 14 14 26 20

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Entry
     - Modes
   * - ``clk_line``
     - 1.000 ns
     - 30 ps
     - 8 ps
     - west edge, middle
     - ``func``
   * - ``clk_cli``
     - 1.250 ns
     - 38 ps
     - 8 ps
     - east edge
     - ``func``
   * - ``pclk``
     - 10.0 ns
     - 30 ps
     - 8 ps
     - south edge
     - ``func``
   * - ``scan_clk``
     - 10.0 ns
     - 30 ps
     - 8 ps
     - south edge
     - ``shift``

The three functional clocks are mutually asynchronous. ``clk_line`` comes
from the DSP's recovered-clock PLL, ``clk_cli`` from the host-side PLL. The
1.1 GHz speed grade shortens the periods of ``clk_line`` and ``clk_cli`` and
keeps the rest of this table (see Speed grade 1.1 GHz).

Regions
-------

``clk_line`` runs through a planned trunk to four regional gates that are
placed together within 15 um of its entry.

.. list-table:: Regions
   :header-rows: 1
   :widths: 16 22 20 42

   * - Region
     - Gate instance
     - Gated clock
     - Open when
   * - ingress
     - ``u_gate_ingress``
     - ``clk_ingress``
     - CONTROL.enable is 1
   * - banks
     - ``u_gate_banks``
     - ``clk_banks``
     - locked
   * - decport
     - ``u_gate_decport``
     - ``clk_decport``
     - locked
   * - deframer
     - ``u_gate_deframer``
     - ``clk_deframer``
     - locked, or while the line side sees the FIFO reader not ready, until
       the write side has cleared

While the line hunts only ingress runs, which keeps the module's power down
while the fiber is down. You can follow the four enables in STATUS. Only
clock control, the reset synchronizers, the line-domain counters with
CONTROL and the crossing flops outside the FIFO run on the ungated root.

Every enable is a register of ``rfa_clock_control`` on the ungated root
clock, placed beside its gate with nothing but wire between them. The enable
path therefore starts and ends near the root and closes setup and hold against
its gate's own clock arrival with no timing exception. An enable launched from
a leaf flop would lose most of the tree below its gate from its cycle.

Clock control registers ``locked`` as ``run``. The three downstream regions
treat ``run = 0`` as a restart. They clear their valid outputs and their state
at once and start afresh when ``run`` returns to 1. Each event output of a
gated region is a one-cycle pulse from a register of that region, and it is
low by the time its gate closes, because the counters sit on the ungated clock
and would otherwise count a held event every cycle.

Gate sequencing
---------------

In the tables below, edge 0 is the ``clk_line`` edge at which the change that
starts the sequence appears, and each later row is one cycle later. A gate
passes an edge when its enable was 1 in the cycle before that edge.

.. list-table:: Lock
   :header-rows: 1
   :widths: 12 44 44

   * - Edge
     - Clock control
     - Downstream regions
   * - 0
     - The framer raises ``locked``.
     - Gates closed.
   * - 1
     - ``run`` and the three downstream enables rise.
     - Gates closed.
   * - 2
     -
     - First edge through each gate. The regions see ``run = 1``.

A gate therefore opens two cycles after lock. The deinterleaver then waits for
the first ``row_sof``, which comes at least a frame later, so its gate is open
long before its first row.

.. list-table:: Lock loss
   :header-rows: 1
   :widths: 12 44 44

   * - Edge
     - Clock control
     - Downstream regions
   * - 0
     - The framer lowers ``locked`` and stops sending rows.
     - Running.
   * - 1
     - ``run`` falls.
     - Running.
   * - 2
     -
     - The regions see ``run = 0`` and clear their valid outputs and state.
   * - 3 and 4
     -
     - Held clear.
   * - 5
     - The three downstream enables fall, provided ``locked`` stayed 0 in
       cycles 1 to 4.
     - Last edge through each gate.
   * - 7
     - ``en_ingress`` falls, when CONTROL.enable is 0.
     - Gates closed.

If ``locked`` is 1 in any of cycles 1 to 4, the closing is cancelled. The
enables stay 1 and ``run`` rises at the next edge. Because ``run`` is a
register of ``locked``, any lock loss gives the regions at least one edge
with ``run = 0``, so a lock found during the drain is always an explicit
restart. A lock after edge 5 opens the gates again as in the lock table.

When you clear CONTROL.enable, the block handles it as a lock loss. The framer
leaves lock at the first edge at which it sees the cleared bit, which is edge 0
of the lock loss table, and the ingress gate closes last at edge 7. If the
downstream gates are already closed, ``en_ingress`` falls at the second edge
after the cleared bit reaches clock control. When you set the bit again,
``en_ingress`` rises at the next edge and the framer starts a fresh hunt.

Resets and the gates
--------------------

A reset must reach flops whose clock is stopped, so it opens their gates.
While the line reset is asserted every enable is 1. While the line side sees
the FIFO reader not ready, the deframer enable is held at 1 until
``fifo_wr_clear`` shows that the write side has cleared. The hold lasts at
least four cycles, because ``fifo_wr_clear`` is a register behind the closed
gate and can still show an earlier reset.

Clock control raises an enable at the first edge at which it sees the line
reset or the reader not ready. The gated region then gets its first edge
while a line reset of the shortest length, two cycles, still holds. No cycle
of margin is left, so no register may be added on this path. The block leaves
the line reset unlocked, so the three downstream enables then close as after a
lock loss. They stay 1 through the four-cycle drain and fall at the fourth
edge after the reset ends. ``en_ingress`` stays 1 while CONTROL.enable is 1,
and otherwise falls two edges after them.


Resets
======

Each domain has its own active-low reset pin (``rst_line_n``, ``rst_cli_n``,
``presetn``). An ``rfa_reset_sync`` per domain has two flops that the pin
clears asynchronously, followed by two plain flops. Its output therefore
asserts and releases synchronously to the clock. It asserts at the second edge
after the pin falls and releases at the fourth or fifth edge after the pin
rises. A pin pulse of any length that clears the first two flops gives an
output pulse of at least two cycles, provided the clock runs. In scan mode the
output is forced to the released state. Registers use the output
synchronously, and only state is reset (valids, counts, state machines and
pointers), not wide data registers.

After power-up you must assert all three resets together once, with all
clocks running.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - What it clears
     - What it leaves
   * - Line
     - The framer (back to hunt, searched set 0), the compactor's slip, the
       deinterleaver, the decoder ports (``dec_out_valid`` low), the deframer
       and any half-built pair, and the FIFO write side. Through the write
       side's ready flag it clears the read side (``cli_valid`` low). It
       clears the line-domain counters and the line end of the APB handshake,
       and raises the line reset flag.
     - CONTROL. The client counters.
   * - Client
     - The read side (``cli_valid`` low), the client counters and the client
       end of the APB handshake, and it raises the client reset flag. Through
       the read side's ready flag it clears the FIFO write side and opens the
       deframer gate if it is closed. Pairs that arrive meanwhile are dropped
       without being counted.
     - Everything else in the line domain, including the lock, the rows on
       the decoder ports and CONTROL.
   * - APB
     - The APB registers and the pclk ends of both handshakes. Through the
       APB reset flags it returns CONTROL to its reset values and clears the
       domain ends of the handshakes.
     - All counters. The data path, which then runs with the reset values of
       CONTROL.

CONTROL is held only in the line domain, and a CONTROL read returns that
value. It survives line and client resets and returns to its reset values only
through the APB reset flag, never through the line reset.

A reset of one side of the client FIFO must reach the other side even when it
falls entirely inside a stop of that side's clock. A reset state passed
through a synchronizer breaks this rule, because the stopped synchronizer
never samples it (a client reset inside a ``clk_line`` stop left the client
stream dead). The FIFO's ready flags keep the rule, because each flag stays
low until its side has seen the other side's pointer at its cleared state.

A reset of one domain alone never leaves a handshake toggle behind, however
short it is. The domain end raises a reset flag while its reset is asserted
and holds it until the pclk end acknowledges that it has reset its end.
The pclk end, on seeing the flag, clears its end of that handshake, completes
any access in progress to that domain with ``apb_pslverr`` and acknowledges.
An APB reset works the same way in the other direction. The pclk end raises a
flag to each domain, which resets its end of the handshake, and in the line
domain CONTROL, and then acknowledges.

The pclk end acknowledges a domain's flag at most four pclk edges after the
flag rises, three for its synchronizer and its acknowledge register and one
for a first stage that resolves late. A reset pin held low for at least four
pclk cycles therefore finds the acknowledge waiting when the domain's reset
ends, at the fourth or fifth edge of its clock after the pin rises. The
domain end sees it through its own synchronizer and drops the flag three
edges after that release, within 8 ns of the pin at 1.0 GHz and 10 ns at
800 MHz, so inside the first two pclk cycles. The pclk end takes three more
edges to see the flag low and drop its acknowledge, and one more for a late
first stage, so handshake accesses to the domain work again at most five
pclk cycles after the pin rises.

A shorter pulse can end before the acknowledge arrives, so the bound is then
counted from the pin's fall. The flag rises at the domain's first edge after
the fall, and the acknowledge follows at most five pclk edges after the fall.
The domain's reset ends at most four pclk cycles and five edges of its own
clock after the fall, so the flag drops inside the first six pclk cycles after
the fall, and handshake accesses to the domain work again at most nine pclk
cycles after the pin falls.


Clock-domain crossings
======================

.. list-table:: Crossings
   :header-rows: 1
   :widths: 18 18 36 28

   * - From
     - To
     - Signals
     - Scheme
   * - ``clk_line``
     - ``clk_cli``
     - FIFO write pointer, the write side's ready flag, ``locked``
     - Two-flop synchronizer
   * - ``clk_cli``
     - ``clk_line``
     - FIFO read pointer, the read side's ready flag
     - Two-flop synchronizer
   * - ``clk_line``
     - ``clk_cli``
     - FIFO entries
     - Qualified by the synchronized write pointer
   * - ``pclk``
     - ``clk_line``, ``clk_cli``
     - CONTROL reads and writes, counter reads
     - Toggle handshake, data qualified by the toggle
   * - ``clk_line``, ``clk_cli``
     - ``pclk``
     - Acknowledges, with counter snapshots and CONTROL read data
     - Toggle handshake, data qualified by the toggle
   * - ``clk_line``, ``clk_cli``
     - ``pclk``
     - Domain reset flags, acknowledges of the APB reset flags
     - Two-flop synchronizer, level handshake
   * - ``pclk``
     - ``clk_line``, ``clk_cli``
     - APB reset flags, acknowledges of the domain reset flags
     - Two-flop synchronizer, level handshake
   * - ``clk_line``, ``clk_cli``
     - ``pclk``
     - STATUS bits (``locked``, the four enables, both reset states)
     - Two-flop synchronizer per bit
   * - Pins
     - All domains
     - ``rst_line_n``, ``rst_cli_n``, ``presetn``
     - ``rfa_reset_sync``

STATUS bits are synchronized one by one, so a read can combine bits from
different ``clk_line`` cycles. The read pointer's synchronizer on the write
side runs on ``clk_deframer`` and stops with its gate. It catches up within two
cycles of the gate opening, long before the first pair after a lock.

No reset state crosses between ``clk_line`` and ``clk_cli``, because a
synchronizer whose clock is stopped misses a reset that ends before the clock
runs again. The two sides of the FIFO exchange their ready flags instead,
through ``u_sync_reader_ready`` on the ungated ``clk_line`` root and
``u_sync_writer_ready`` on ``clk_cli``. A side that sees the other not ready
clears its own pointer.


Modes and scan
==============

There are two modes. In ``func``, ``scan_mode`` and ``scan_en`` are 0. In
``shift`` both are 1. A clock mux at each domain's root then passes
``scan_clk`` to all three trees, every clock gate is held open through its
test enable (``scan_en``), and only ``scan_clk`` is defined. The reset
synchronizers' outputs are forced to the released state.

Every flop is a scan flop except the first two flops of each reset
synchronizer. There are 16 chains. Each stays within one clock domain and
holds at most 1,110 flops, and none ends on a synchronizer's first stage.
Keeping each chain in one domain avoids hold paths between trees whose
insertion delays differ. In the RTL, ``scan_in`` is unused and ``scan_out``
is tied to 0.

The bound sets the shift cycles of each pattern. It was 1,100 until the spare
flops (see Spare cells) brought ``clk_line`` to 15,432 flops, which 14 chains
of 1,100 cannot hold. The other two domains keep one chain each, so the bound
rises to 1,110 rather than taking a chain from them. That adds 0.9% to the
shift time of each pattern and leaves 108 flops of room in ``clk_line``.

The chains are first stitched after placement by location, so that the
scan ports and the scan enable tree can be placed, and are stitched again
once the clock trees are built. The chain table comes from that second
stitch. It follows the trees, so each chain runs through the leaf clusters of
one clock region. Flops on one leaf buffer are consecutive, in a short path
by location, and each leaf cluster is visited once, apart from synchronizer
pairs whose two stages hang on different leaves. Synchronizer pairs stay
adjacent and in order. The 14 ``clk_line`` chains hold the flops of five
regions, so some links must cross from one region to another, and the stitch
chooses the cuts with the fewest such links. Such a link meets hold
in shift from the launching flop's clock to output and, where that is not
enough, a delay cell from hold repair. It needs no lock-up latch, because
both flops are on one domain's balanced tree and their clocks differ by
less than the clock to output. ``clk_cli`` and ``pclk`` have one chain each.
The scan ports are given to the chains from west to east, so the port of a
chain follows the layout. The integration notes list each chain's port,
length and inversion.


Floorplan and clocking
======================

Outline
-------

Utilization counts the standard cells and the banks against the core area.
The core is a 1.6:1 rectangle at 56% utilization. Its size comes from the cell
area estimate as follows.

.. list-table:: Core outline (estimates)
   :header-rows: 1
   :widths: 52 24 24

   * - Quantity
     - Low
     - High
   * - Standard cells after hold repair and the clock tree
     - 10,000 um2
     - 13,000 um2
   * - Eight banks at 16.72 x 84 um
     - 11,236 um2
     - 11,236 um2
   * - Core area at 56%
     - 37,900 um2
     - 43,300 um2
   * - Core at 1.6:1
     - 246 x 154 um
     - 263 x 165 um

The trial runs use the smaller outline. The outline is fixed at RTL freeze
from the cell area measured after hold repair.

The RTL was frozen at commit ff16b2e. On the routed build of that RTL
(run 02), the standard cells take 11,452 um2 after hold repair, and with the
banks and taps they fill 56.3% of the outline below. From the freeze on, the
flow uses this outline as fixed, and an RTL change needs a reason from a
report, a review or a failing test.

.. list-table:: Outline at RTL freeze
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Core
     - Die
   * - Width x height
     - 254.880 x 159.300 um
     - 261.792 x 163.620 um
   * - Area
     - 40,602 um2
     - 42,834 um2
   * - Aspect
     - 1.600:1
     - 1.600:1

Bank row
--------

The banks stand in one row flush with the south core edge, from about
x = 52 um. The macro's pins are on M4 along its west edge. Each pair of banks
faces a shared pin channel about 10 um wide, with the west bank flipped
(``MY``, channel, ``R0``). A pair is 43.44 um wide, and the row of four pairs
ends at about x = 226 um, at least 14 um short of the east core edge so that
the rows beside it get tap cells. The tap step skips rows shorter than 14 um
beside a macro, and the channels are narrower, so the floorplan script places
the taps in the channel rows itself.

.. list-table:: Bank row, west to east
   :header-rows: 1
   :widths: 16 42 42

   * - Group
     - Pair (``MY`` bank, channel, ``R0`` bank)
     - Lane captured in the channel
   * - A
     - ``u_bank0``, ``u_bank3``
     - 0
   * - A
     - ``u_bank4``, ``u_bank7``
     - 3
   * - B
     - ``u_bank1``, ``u_bank2``
     - 1
   * - B
     - ``u_bank5``, ``u_bank6``
     - 2

Each channel holds its pair's write-data, address and enable registers, the
capture register of one lane, and the hold delay cells of the bank inputs.
Group A is west and group B east, so each crossbar spans half the row.

Regions and edges
-----------------

Ingress fills the west strip, 52 um wide, with the line pins on the west edge
and ``clk_line`` entering at mid-height beside the four gates. Where its
placed density there passes 60%, ingress also takes the band above group A,
and the deinterleaver's control moves east. At ``FAW_OFFSETS`` = 16 the trial
placement put ingress in both places with no region guides and no
global-route overflow. The band above the banks holds the deinterleaver's
control and prefetch buffers above each group, and the decoder output
registers along the north edge above the group that feeds each lane. The
return capture and the deframer take the north-east. The FIFO and client
registers take the east strip beside the client pins. APB, test and reset
logic sit in the south-west corner beside their pins.

.. list-table:: Edges
   :header-rows: 1
   :widths: 16 40 44

   * - Edge
     - Ports
     - Order
   * - West
     - ``clk_line``, ``rst_line_n``, ``line_*``
     - Slots south to north, each ``line_strip`` bit beside its slot, the
       clock at mid-height
   * - North
     - ``dec_out_*``, ``dec_in_*``
     - ``dec_out_data`` lanes 0 and 3 above group A, lanes 1 and 2 above
       group B, ``dec_in_*`` on M7 from the west end of group B to the
       east end of the edge
   * - East
     - ``clk_cli``, ``rst_cli_n``, ``cli_*``
     - Bit order, south to north
   * - South
     - ``pclk``, ``presetn``, ``apb_*``, ``scan_*``
     - West of the bank row

Clock trees
-----------

The four gates' trunk arrivals lie within 25 ps of each other. The RTL
instantiates the gates as ``ICGx1_ASAP7_75t_L``, and the layout sizes them up
to ``ICGx2_ASAP7_75t_L``, which saves about 7 ps on each spine below.

The banks, decport and deframer regions lie far from their gates, so each is
fed over a spine. A ``BUFx12f`` beside the gate drives a wire on M6 and M7
to a ``BUFx16f`` at the mean place of the region's registers, or just above
the bank row for the banks, and the region's tree is built from that buffer.
The spines run east on M6 about 2 um north of the bank row, so they take no
track in the pin channels. A spine costs about 0.4 ps per micron, against
about 0.6 ps in the tree's own branches. The spines keep the least width,
because the kit allows M6 and M7 only at 32 nm or at 160 nm and more, with
cuts as wide as the metal, which the router does not build. The ingress tree
and the ungated root are built from their gates.

The trees' leaf clusters hold at most 44 sinks in the base. The tree builder
sets no level count directly, and its levels follow the number of leaf
clusters, so the limit is chosen at the tree stage on the layout's own
placement. On the base's placement, 56 sinks gave the deframer tree four
levels below its spine tap and 355.3 ps of ``clk_line`` insertion at sign-off
(run 30), and 44 gave 331.2 ps (run 31). The compact and memory derivatives
and revision 2 keep 56, and the 1.1 GHz grade takes 64.

Delay cells at the roots balance the trees. They sit ahead of a spine's
driver, where the edges are still sharp. The trees are first balanced on the
placement estimate to within 10 ps below the latest. After detailed routing
they are topped up on the extracted wires, since the estimate misses each
tree's routes by its own amount (10 to 25 ps). No tree is delayed past the
latest tree's mean arrival, and the bank clock pins are held 30 ps ahead of
the bank registers.

Clock buffers are LVT, because RVT buffers would reach about 365 ps of
insertion. The gates and the three root muxes (``AO22x2_ASAP7_75t_L``) are LVT
cells too. ``clk_cli`` is built from the east edge and ``pclk`` from the
south, each with its scan mux at the root.

Layers and power
----------------

Signals route on M1 to M7. M4 is blocked over the banks, so only M5 to M7 cross
them. The grid has rails on M1 and M2, a M5 and M6 mesh that also reaches the
banks' M4 supply pins, and M8 and M9 straps, which are the block's supply pins
and carry power alone. The block is flat, so the whole static IR drop limit of
3% per rail belongs to this level. The analysis assumes 3 mW per bank at 1 GHz,
which is an estimate.

Spare cells
-----------

The layout carries spare cells, so that a late change to the function can be
made on the metal masks alone (see Revisions). The placement script adds them
right after global placement, ties their inputs low and keeps the gates from
the resizer and the hold repair. The spare flops are left free, so the tree
builder clocks them like any other sink and the scan stitch puts them on
their region's chain.

The clusters stand on a regular grid over the standard-cell area of every
clock region, with steps of 23.2 um across and 22.8 um up, and one more
cluster at each control unit (framer, clock control, APB registers, both
counter blocks and the client FIFO), on the unit's cell nearest the middle of
its cells. None stands in the bank
row, in its pin channels, or in the 6 um band above it that the spines take.
The step follows from the wire that a patched path can afford at 1 GHz. A
grid point is at most 16.3 um from any place in its step, and legalization
spreads a cluster's cells over a few microns, so every cell outside the bank
row lies within 21.5 um of a cluster (run 09). A patch there adds at most
about 43 um of wire to a path. With the kit's signal wire (32 ohm and 0.17 fF
per um) driven by a x1 spare, that costs about 25 ps at the slow corner,
about as much as the spare gate itself. The 30 um limit between neighbouring
clusters would allow about 60 um and 35 ps.

The bank row's channels hold about 5,000 cells (the bank input registers and
their hold delay cells) and no spares, since a cluster there would take
channel tracks. Their nearest clusters stand in the band above the row, 41 um
away at the median and 86 um at most, so a patch in a channel costs up to
about 65 ps of wire. A patch between two units, as in revision 1, runs from
its sources to the cluster nearest the logic it changes.

.. list-table:: Cluster contents
   :header-rows: 1
   :widths: 34 14 52

   * - Cell
     - Count
     - Use
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - Holds the cluster's inputs low
   * - ``INVx2``, ``BUFx2``
     - 1 each
     - Inversion, buffering
   * - ``NAND2x1``, ``NAND3x1``, ``NOR2x1``, ``NOR3x1``, ``AND2x2``,
       ``OR2x2``
     - 1 each
     - Gating and decoding
   * - ``AO21x1``, ``OA21x2``
     - 1 each
     - AND-OR and OR-AND forms
   * - ``AO22x1``
     - 1
     - Multiplexer, with the inverter for the select, since the kit has no
       mux cell
   * - ``XOR2x1``
     - 1
     - Parity, comparison
   * - ``HB1xp67``, ``HB2xp67``
     - 1 each
     - Delay cells for hold
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - Ties to reconnect an input
   * - ``SDFHx1_ASAP7_75t_L``
     - 1
     - Spare state, on the scan chain of its region

The logic spares are RVT (``_ASAP7_75t_R``) and the flop is LVT, as the
flops of the design are. A grid cluster's flop is clocked from the clock of
most of the 25 flops nearest to it, so it takes its region's gated clock, or
the ungated root, the client or the APB clock where the cluster serves those.
A control unit's flop takes the clock of most of that unit's flops.

.. list-table:: Spare clusters by clock region
   :header-rows: 1
   :widths: 40 30 30

   * - Region (clock of the spare flop, run 09)
     - Clusters
     - Cells
   * - ingress (``u_gate_ingress``)
     - 19
     - 342
   * - deframer (``u_gate_deframer``)
     - 16
     - 288
   * - decport (``u_gate_decport``)
     - 6
     - 108
   * - banks (``u_gate_banks``)
     - 2
     - 36
   * - ``clk_line`` ungated root
     - 4
     - 72
   * - ``clk_cli``
     - 2
     - 36
   * - ``pclk``
     - 2
     - 36
   * - Total
     - 51
     - 918

The 918 spare cells are 1.3% of the placed instances. They add about 0.2
points of utilization on the fixed outline. The integration notes list
the spares left free in the delivered layout, by cell and region.

Targets
-------

.. list-table:: Physical and clock targets
   :header-rows: 1
   :widths: 60 40

   * - Target
     - Limit
   * - Insertion delay on ``clk_line`` and ``clk_cli``
     - 350 ps or less
   * - Skew per domain, across all four regions and the bank clock pins
     - 80 ps or less
   * - Spread of the four gates' trunk arrivals
     - 25 ps or less
   * - Share of ``clk_line`` flops behind a regional gate
     - 90% or more
   * - Gate opening after lock
     - within 4 line cycles
   * - SLVT share of cells
     - 35% or less
   * - Utilization
     - 56%

A short script reports, for each region, the insertion delay, the skew and the
gate's trunk arrival, and the share of gated ``clk_line`` flops. The 1.1 GHz
speed grade keeps these targets (see Speed grade 1.1 GHz).


Sizes and margins
=================

The rates, budgets and times in this section are those of the 1.0 GHz block.
Speed grade 1.1 GHz derives again those that change with its periods.

Frame arithmetic
----------------

.. list-table:: Frame arithmetic
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Derivation
   * - 1021 words per frame
     - 1 FAW word and 1020 rows
   * - 1020 rows
     - 255 commutator rounds of 4 row slots, so each frame starts at
       ``g = 0``
   * - 816 info rows
     - 1020 rows less the 204 rows with ``r mod 5 = 4``
   * - 1625 blocks
     - 816 x 512 = 417,792 info bits, and 1625 x 257 = 417,625
   * - 167 padding bits
     - ``417,792 - 417,625``
   * - 960 row slots of delay
     - ``j * 64`` at the transmitter plus ``(15 - j) * 64`` here, for any
       branch
   * - 240 entries per bank
     - ``(15 - k) * 16 + k * 16`` for branches ``k`` and ``15 - k``
   * - 2 blocks per cycle at most
     - A residue below 257 bits plus 512 new bits is below 771 = 3 x 257

Rates
-----

With one row every line cycle on the return port, 1625 blocks arrive per
1020 ns, or 1.593 blocks per ns. This is an upper bound, because the FAW word
and the stripped slots leave gaps. The client port carries two blocks per
1.25 ns, or 1.6 blocks per ns, so the client side has at least 0.43% of spare
capacity, far more than the offset of two PLLs. Idle insertion fills the
spare cycles.

Inside a frame the spare is smaller. The info rows bring 512 bits in four line
cycles out of five, and a pair holds 514 bits, so during a run of rows pairs
arrive at 0.797 per ns, and the client takes 0.8 per ns. The client keeps up
with that run only while its period is at most 1.25 x 514/512 = 1.2549 line
periods, 0.39% over its rated 1,250 ps. Beyond that the true fill grows through
the frame, and the writer's view, which runs 3 to 5 entries above it (FIFO view
offset), soon shows a full FIFO.

No pair is lost while ``clk_cli`` runs at most 0.3% slower than its rated
frequency, with ``clk_line`` at its own. With a slower client clock, pairs are
dropped and counted in OVERFLOW: in all-data traffic from about 0.4% slow, and
at 1% slow in long packets even with idle gaps between them, because the fill
then grows by about 0.3 pairs for every 100 blocks of a packet and the gaps
drain it only afterwards. In the bench's rate runs of run 27, packets of up to
1,202 blocks with no idle between them lost no pair at 1,252 ps, and 1, 7 and
12 pairs at 1,256, 1,260 and 1,264 ps. Packets of up to 50 blocks with up to 6
idle blocks between them lost none at 1,264 ps (1.1% slow).

Timing budgets
--------------

At the slow corner a register-to-register path of ``clk_line`` has about 850 ps
for logic and wire. The flop and derate figures below are estimates. The
compactor, the hunter's popcount and the gearbox are pipelined to that budget,
which is about 12 to 15 gate levels.

.. list-table:: Register path at the slow corner
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period
     - 1000
   * - Setup uncertainty
     - 30
   * - Clock to output and setup of the flops
     - 80
   * - 5% derate on the data path
     - 40
   * - Left for logic and wire
     - 850

A bank read reaches a flop through its wire and the four-way select in one
cycle. The SRAM figures come from the kit's typical-only model, so this budget
is an estimate.

.. list-table:: Bank read path at the slow corner (estimate)
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Clock to ``rd_out``, 218 ps in the typical-only model, derated 10%
     - 240
   * - Wire to the capture flop, within 60 um, buffered
     - 50
   * - Four-way bank select
     - 70
   * - Setup of the capture flop
     - 30
   * - Total, against 970 ps after uncertainty
     - 390

FIFO view offset
----------------

Between the write of a pair and the moment the writer sees it read, the write
pointer crosses two ``clk_cli`` flops (1.25 to 2.5 ns), the reader takes the
entry at its next edge (1.25 ns), and the read pointer crosses two
``clk_line`` flops (1 to 2 ns). That round trip is 3.5 to 5.75 ns. At
1.593 blocks per ns, pairs arrive at 0.797 per ns, so 2.8 to 4.6 pairs are
written during the round trip. Because the client is faster, the true fill
stays at 0 or 1, and ``fifo_view`` sits 3 to 5 entries above it. An extra
register in either pointer path would move the view to 6 and make the writer
drop pairs, which is why each pointer crosses through exactly two flops.

Idle deletion at a view of 4 entries therefore runs in ordinary traffic. In the
workload run at the nominal client rate the view sits at 4 to 5 with the FIFO
truly empty, so most idles are deleted and the reader inserts idle pairs
between packets instead. Inside a packet the same empty FIFO gives an empty
client cycle, counted in UNDERRUN, in about 2% of client cycles. A pair is
lost when it arrives while the writer sees six entries, and Rates gives the
client clock tolerance within which that does not happen.

A deletion level of 6, deleting only at a full FIFO, gives fewer underruns but
leaves no idle deleted until the writer already sees a full FIFO. The level
stays at 4, because an empty cycle that is counted and that the host PCS
accepts costs less than lost data.

Skew window and bank hold
-------------------------

The banks' clock pins count in the 80 ps skew window like any register. A bank
input needs 50 ps of hold in the typical-only model, so 58 ps with the hold
uncertainty, and the register in the pin channel gives about 33 ps at the fast
corner. That leaves 25 ps to cover, which is an estimate. Covering it with
clock lead alone would need the bank clock 25 to 38 ps early at the fast
corner and 42 to 62 ps early at the slow one, which would leave too little of
the window for the other sinks. The tree therefore places the bank clock pins
at the early side of the window without widening it, and delay cells in the
pin channels cover the rest on each of the 1,104 bank inputs (8 banks of 128
data, 8 address, write and enable pins). The bank read path above has ample
margin for a clock that arrives early.

Hold repair
-----------

The constraints carry the specification's 8 ps of hold uncertainty. Hold
repair aims at 5 ps more on the placement estimate and on the extracted
routes, and at none on the global routes. It mends only the ends that miss
that aim, and gives each of them the margin and no more, because padding
ends that already met it cost about 3,600 cells in release 1.0 that sign-off
did not need. The 5 ps covers the difference between the router's
extraction and sign-off's. Sign-off read the deframer and decoder port
trees 6.9 ps and 3.5 ps later at the slow corner (run 04), and on the layout
of run 07 it read 2.9 ps less hold slack at the fast corner than the
router's last report.

The 1.1 GHz grade repairs to 7 ps on the tree and on the extracted routes.
On the release 1.2 layout (run 11) the repair met 5.2 ps on the router's
extraction and sign-off read +0.7 ps, 4.5 ps less, so 2 ps more margin
keeps the grade's sign-off figure at about +2 ps or more if the difference
stays as large.

Every layout then repairs hold a last time on the routed design
(``make holdeco``). The routed DEF is extracted as sign-off extracts it, and
each mode and corner is repaired in a session of its own, with the views'
copies of the kit's libraries, so that each session times the design as
sign-off does. The repair pads every end that misses 6 ps
(``HOLD_ECO_MARGIN``; 3 ps in the memory derivative) on that extraction,
with the kit's hold cells, and routes the nets that it changed. One session
per mode and corner is needed because a port's budget counts from the
register nearest the mean clock arrival, and with both corners loaded
another register is chosen: on one layout that put an input of the shift
mode 14 ps later at the slow corner than sign-off does, and a hold miss of
7.3 ps at that corner went unrepaired.

The input ports need the most delay, about 35 ps a bit at the fast corner in
shift. Their budget counts from the mean register arrival with a minimum
delay of 0, and the capture register sits on the same tree, so the nominal
skew is close to 0. The 5% derates act on the 150 ps of tree below the root
mux that the budget's reference register and the capture register do not
share. In shift they also act on the 100 ps of scan clock path above the
mux, which both share, but an input delay gets no credit for a shared path.
The hold uncertainty and the flop's hold time come on top, and the port's
buffer pays back about 10 ps.

Clocking the port registers earlier would move that delay onto their own
fan-out, where hundreds of paths keep only 10 to 20 ps of hold slack, so the
port registers stay on the mean. The bank read path has over 500 ps of setup
slack at the slow corner without any lead, so the bank lead serves the bank
inputs' 50 ps hold time alone and stays at the early side of the skew
window, as described above.

Gated flops
-----------

Of about 14,600 ``clk_line`` flops, about 13,700 are in the four regions,
counting the FIFO's storage in the deframer region. The ungated ones are at
most the 900 of APB, counters, clock control and crossings, so at least 93% of
``clk_line`` flops sit behind a regional gate.

Size and FAW_OFFSETS
--------------------

.. list-table:: Size at FAW_OFFSETS = 64 (estimates)
   :header-rows: 1
   :widths: 52 18 30

   * - Unit
     - Flops
     - Cells
   * - Line capture and framer
     - 700
     - 1,200
   * - Compactor
     - 2,600
     - 9,000
   * - FAW hunter
     - 1,200
     - 22,000
   * - Deinterleaver
     - 3,200
     - 6,400
   * - Decoder ports
     - 1,030
     - 1,100
   * - Deframer
     - 1,900
     - 7,500
   * - Client FIFO and output
     - 3,650
     - 5,200
   * - APB, counters, clock control, crossings
     - 900
     - 2,500
   * - Total at synthesis
     - 15,200
     - 55,000
   * - Hold delay cells at the bank inputs
     -
     - 2,500
   * - Scan shift hold buffers
     -
     - 2,000 to 4,000
   * - Clock tree
     -
     - 800

The hunter scales with ``FAW_OFFSETS``. It is about 6,000 cells at 16, and
about 11,300 at 32 by linear scaling.

``FAW_OFFSETS`` is a parameter of ``snowbell_rfa`` with the allowed values 16,
32 and 64. It is set to the allowed value that brings the placed instances
nearest 50,000, counted after scan, the clock tree and hold repair, excluding
taps, filler and decap. The trial placement was run at all three values.

.. list-table:: Placed cells in the trial placement, taps excluded
   :header-rows: 1
   :widths: 30 70

   * - ``FAW_OFFSETS``
     - Placed cells
   * - 16
     - 60,593
   * - 32
     - 65,221
   * - 64
     - 71,124

No allowed value reaches 50,000 and 16 comes nearest, so ``FAW_OFFSETS`` is 16,
which is the parameter's default. Scan, the clock tree and hold repair add
about the same cells at every value, so they do not change the choice.

The estimates above fall short of these counts for two reasons in the kit.
Its flops have only an inverted output, so synthesis adds an inverter for each
stored bit to keep the register's polarity. It has no flop with an enable, so
every enabled register takes a mux.


Revisions
=========

Revision 0 is the base layout. Revision 1 is a metal-only change of it, in
which the new logic is wired from spare cells that the base layout already
holds, so the base layers stay as they are. It makes two changes, and the
lowest byte of ID tells the revisions apart.

.. list-table:: Changes in revision 1
   :header-rows: 1
   :widths: 24 40 36

   * - Item
     - Revision 1
     - Revision 0
   * - CONTROL.miss_limit = 0
     - Keeps lock through failed FAW checks, so only loss of signal or a
       disable ends lock. FAW_MISS counts every failed check, and LOCK_LOSS
       counts only the lock losses that happen.
     - Acts as 1, so the first failed check ends lock.
   * - ID
     - 0x5B7A0101
     - 0x5B7A0100

The first change serves line bring-up, where you read FAW_MISS on a degraded
line without the framer falling back to hunt. A miss_limit of 1 to 7 acts the
same in both revisions, and the reset value stays 3. In the RTL the change is
one more term in the framer's miss loss (``cfg_miss_limit != 3'd0``) and the
new ``rfa_pkg::ID_VALUE``.

The RTL of revision 0 stays frozen. Every layout is built from a copy of it
with the client FIFO's restart patch, ``eco/fifo_reset/rtl.patch``, applied
(see Restart after a reset), and revision 0 is that copy. Revision 1's RTL,
testbench and model are further patches that the build applies to copies.
The layout of revision 1 is made by a script on the base's final database, which wires the change from
spare cells (see Spare cells) and routes the touched nets again. It adds,
removes, moves and resizes no cell. Revision 1 is signed off with its own
configuration, which holds the base layers, ports, pins, pin order, outline
and clock tree, and the layers above M7, to those of the base, and proves
the layout equal to the netlist synthesized from the patched RTL.


Speed grade 1.1 GHz
===================

The 1.1 GHz speed grade is a second layout of revision 1. It runs ``clk_line``
at 909 ps (1.1 GHz) and ``clk_cli`` at 1,136 ps (880 MHz), while ``pclk`` and
``scan_clk`` stay at 100 MHz. It is synthesized and laid out from revision 1's
RTL, which is revision 0's RTL with revision 1's change, so its
function and registers are those of revision 1 (see Revisions). ID reads
0x5B7A0101 as in revision 1, and software cannot tell the two layouts apart by
it. Unlike revision 1, the grade is a complete layout with its own base
layers. It keeps the outline, ports, pins and pin order of release 1.2, so one
abstract serves both grades, and it carries its own spare cells, placed and
clocked as in Spare cells.

Clocks and constraints
----------------------

The grade is timed at the same slow corner with the same 5% derates, and at
the same fast corner for hold. The uncertainties and the port delays keep
their values in picoseconds, because the port delays are the neighbours' own
figures (see the *Snowbell-RFA interface* document, section Port timing).

.. list-table:: Clocks by grade
   :header-rows: 1
   :widths: 16 18 18 16 16 16

   * - Clock
     - Period at 1.0 GHz
     - Period at 1.1 GHz
     - Setup uncertainty
     - Hold uncertainty
     - Modes
   * - ``clk_line``
     - 1.000 ns
     - 0.909 ns
     - 30 ps
     - 8 ps
     - ``func``
   * - ``clk_cli``
     - 1.250 ns
     - 1.136 ns
     - 38 ps
     - 8 ps
     - ``func``
   * - ``pclk``
     - 10.0 ns
     - 10.0 ns
     - 30 ps
     - 8 ps
     - ``func``
   * - ``scan_clk``
     - 10.0 ns
     - 10.0 ns
     - 30 ps
     - 8 ps
     - ``shift``

The two grade periods are rounded down from 1.1 GHz and 880 MHz (909.09 ps and
1,136.36 ps), which makes the constraints slightly tighter than the nominal
clocks.

The grade uses the same functional and shift constraints as the 1.0 GHz block.
They read the periods in picoseconds from ``LINE_PERIOD_PS`` and
``CLIENT_PERIOD_PS``, which default to 1000 and 1250, and the grade's sign-off
configuration sets them to 909 and 1136. The bounds below follow the periods.

.. list-table:: Bounds that follow the periods
   :header-rows: 1
   :widths: 36 32 16 16

   * - Bound
     - Rule
     - 1.0 GHz
     - 1.1 GHz
   * - Output delay of a scan output in ``func``, chain on ``clk_line``
     - 40% of the period of the chain's clock
     - 400 ps
     - 363.6 ps
   * - Output delay of a scan output in ``func``, chain on ``clk_cli``
     - 40% of the period of the chain's clock
     - 500 ps
     - 454.4 ps
   * - Crossings between ``clk_line`` and ``clk_cli`` or ``pclk``
     - One period of the faster clock of the pair
     - 1,000 ps
     - 909 ps
   * - Crossings between ``pclk`` and ``clk_cli``
     - One period of the faster clock of the pair
     - 1,250 ps
     - 1,136 ps
   * - ``rst_line_n`` to its synchronizer
     - One period of ``clk_line``
     - 1,000 ps
     - 909 ps
   * - ``rst_cli_n`` to its synchronizer
     - One period of ``clk_cli``
     - 1,250 ps
     - 1,136 ps

A scan chain on ``pclk`` keeps its 4,000 ps, and ``presetn`` keeps its bound
of one ``pclk`` period. Because the port delays stay as they are, the block's
share of each port path shrinks by the whole change of period, 91 ps at the
line and decoder ports and 114 ps at the client port.

Rates and the FIFO view
-----------------------

This repeats the arithmetic of Rates at the grade's periods, with the block
and row counts of Frame arithmetic. With one row every line cycle on the
return port, 1625 blocks arrive per 1020 x 0.909 = 927.2 ns, or 1.753 blocks
per ns. As before, this is an upper bound. The client port carries two blocks
per 1.136 ns, or 1.761 blocks per ns, so the client side has at least 0.45% of
spare capacity.

The client period is 1,136/909 = 1.2497 line periods, just under the 1.25 of
the 1.0 GHz block. The client port therefore takes 909/1,136 = 0.8002 words
per line word, against 0.8 at 1.0 GHz, while the return port brings at most
1625/2040 = 0.7966 pairs per line word. The ratio of the two is 1.0045, the
same 0.45% of spare (1.0043 and 0.43% at 1.0 GHz). At the nominal 1.1 GHz and
880 MHz the ratio is exactly 1.25 and the spare is 0.43% as in release 1.2, so
the extra 0.02 points come from the rounding of the periods. Either margin is
far more than the offset of two PLLs.

The round trip of FIFO view offset scales with the periods. The write pointer
crosses two ``clk_cli`` flops (1.136 to 2.272 ns), the reader takes the entry
at its next edge (1.136 ns), and the read pointer crosses two ``clk_line``
flops (0.909 to 1.818 ns), which is 3.181 to 5.226 ns in all. Pairs arrive at
0.876 per ns, so 2.8 to 4.6 pairs are written during the round trip, as at
1.0 GHz. ``fifo_view`` again sits 3 to 5 entries above the true fill, and the
deletion level stays at 4 entries.

Path budgets
------------

The grade's budgets are derived as in Timing budgets, with the same estimates
for the flops, the derate and the bank read, and with the period and setup
uncertainty of ``clk_line`` from Clocks by grade.

.. list-table:: Budgets at the slow corner by grade (estimates)
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - 1.0 GHz (ps)
     - 1.1 GHz (ps)
   * - Period of ``clk_line``
     - 1000
     - 909
   * - Setup uncertainty
     - 30
     - 30
   * - Register path, clock to output and setup of the flops
     - 80
     - 80
   * - Register path, 5% derate on the data path
     - 40
     - 38
   * - Register path, left for logic and wire
     - 850
     - 761
   * - Bank read path, clock to ``rd_out``, wire, select and setup
     - 390
     - 390
   * - Bank read path, margin against the period after uncertainty
     - 580
     - 489

The derate is 5% of what is left for logic and wire, 38 ps of 761 ps. The
compactor, the hunter's popcount and the gearbox were pipelined to the 850 ps
budget, about 12 to 15 gate levels, and the grade keeps that RTL. Their
deepest paths therefore have about 10% less time, or about 11 to 13 gate
levels at the same delay per level, and synthesis and the layout must make up
the difference with cell sizes and thresholds, within the SLVT share below.

The bank read path keeps about 490 ps of estimated margin, against 580 ps at
1.0 GHz, so the bank clock lead of Clock trees still serves the bank inputs'
hold alone. Hold does not depend on the period, so the section Skew window
and bank hold applies unchanged, and Hold repair gives the grade's margin. A
patch through a spare cell costs the same wire as at 1.0 GHz, about 25 ps
from a grid cluster and up to
about 65 ps in a pin channel (see Spare cells), which is a larger share of the
761 ps.

The grade's clock trees take leaf clusters of up to 64 sinks, the tree
builder's default, where the base takes 44 (Clock trees). On the grade's
placement 56 gave the deframer tree four levels and 374.5 ps of ``clk_line``
insertion, and 64 gave it two levels (run 13).

Targets and outline
-------------------

The grade keeps the targets of the 1.0 GHz block. A target given in cycles
keeps its count, and its time at 909 ps is shown where it matters.

.. list-table:: Targets of the 1.1 GHz grade
   :header-rows: 1
   :widths: 55 45

   * - Target
     - Limit
   * - Insertion delay on ``clk_line`` and ``clk_cli``
     - 350 ps or less
   * - Skew per domain, across all four regions and the bank clock pins
     - 80 ps or less
   * - Spread of the four gates' trunk arrivals
     - 25 ps or less
   * - Share of ``clk_line`` flops behind a regional gate
     - 90% or more
   * - Gate opening after lock
     - Within 4 line cycles, which is 3,636 ps
   * - Timing of each gate enable
     - Setup and hold closed against its own gate's clock arrival, with no
       timing exception
   * - Gate enables in four-state simulation
     - 0 or 1, never unknown, after the line reset
   * - SLVT share of cells
     - 35% or less
   * - Signal layers
     - M1 to M7
   * - Scan
     - Full scan, chains of at most 1,110 flops
   * - Static IR drop per rail
     - 3% or less, with 3.3 mW per bank
   * - Sustained throughput on the line and return ports
     - 100%, one word per line cycle
   * - Utilization
     - Reported against 56%

The bank power for static IR drop is the 3 mW estimate of Layers and power
scaled to 1.1 GHz. Loss of signal still takes 1024 line cycles
(``rfa_pkg::LOS_LIMIT``), which is 930.8 ns at 909 ps against 1,024 ns at
1.0 GHz. The other counts in cycles, row slots and frame periods are unchanged
and shorten in time with the line period.

The outline is the one in the table Outline at RTL freeze and does not move,
so utilization is reported against 56% rather than chosen from it. The grade's
cell area and utilization are given in the integration notes.


Compact derivative
==================

The compact derivative, ``snowbell_rfa_compact``, is a third layout of
revision 1 for a slot an eighth smaller than the base's. It has revision 1's
function and registers (see Revisions) and the 1.0 GHz block's clocks, with
``clk_line`` at 1,000 ps and ``clk_cli`` at 1,250 ps, in an outline filled to
64%. Its ports stand on the same edges as the base's, each port's bits in the
same order and on the same layer. It is a complete layout with its own base
layers and spare cells, synthesized and laid out from revision 1's patched RTL
with its own settings, and you build it with ``make GRADE=compact``. Whatever
this section does not name is as for the 1.0 GHz block, including the targets
other than utilization (see Targets). The measured figures come from one
layout, placed in run 16 and taken through a trial sign-off in run 17.

Outline and rows
----------------

Utilization is measured as for the base, as standard cells, taps and banks
against the core area. The base reads 55.8% on its release layout (run 15),
which is about 22,660 um2, and at 64% that area needs 35,406 um2 of core. At
1.6:1 the core is sqrt(35,406 / 1.6) = 148.76 um high. The height is rounded
up to 551 rows of 0.270 um, and the width of 148.770 x 1.6 = 238.032 um is
exactly 4,408 sites of 0.054 um. The die adds the base's margins of 2.16 um
north and south and 3.456 um east and west, which keeps it at 1.6:1 too. The
die area must not exceed 37,500 um2, and a 552nd row would give 37,631 um2.
The die below is 12.5% smaller than the base's.

.. list-table:: Outline of the base and the derivative
   :header-rows: 1
   :widths: 20 40 40

   * - Area
     - Base
     - Derivative
   * - Core
     - 254.880 x 159.300 um, 40,602 um2
     - 238.032 x 148.770 um, 35,412.0 um2
   * - Die
     - 261.792 x 163.620 um, 42,834.4 um2
     - 244.944 x 153.090 um, 37,498.5 um2

On the layout of run 17 the router reports 22,652 um2, 64.0% of the core, and
the floorplan check reads 62.2% before the clock tree and hold repair.

Bank row position
-----------------

The bank row keeps the base's order, orientations and 10 um pin channels (see
Bank row), with a halo of 1 um east and west and 2 um north. The pairs stand
back to back on a 0.432 um grid, common to the site and the M5 pitch, so the
row is 174.4 um long in both layouts. It runs from x = 43.2 to 217.6 um on the
die (base 55.7 to 230.1 um), between a west strip of 39.74 um (base 52.27 um)
and an east strip of 23.89 um (base 28.21 um).

The channel keeps its width because its tracks are needed. It serves two
banks, 2 x 267 = 534 pins on M4, and about 400 nets leave it northward: about
256 write-data bits, the 128 captured read-data bits of its lane, about 20
address and enable nets, and the clock. Over 10 um the vertical layers give
about 620 tracks: 277 on M3 at 0.036 um, about 200 on M5 at 0.048 um after the
two M5 straps, and about 147 on M7 at 0.064 um where an M7 strap (0.544 um at
21.6 um pitch) crosses. The channel's nets take about 65% of them, and M3 also
wires the channel's own cells. The read crossbar leaves the channel sideways.
Each lane selects among the banks of its group (see Bank schedule), so the
other pair's read data crosses to its capture register, 512 nets between the
two channels of group B and 384 in group A, where lane 3 never reads bank 0.
These nets cross the two banks between the channels on M6, because M4 is
blocked over the banks and M5 and M7 are vertical. They take at most 512 of
the about 1,310 M6 tracks at 0.064 um over a bank's 84 um height, before the
mesh straps. The compactor's gearbox stands in the west strip and the band
above group A, the ``clk_line`` trunk ends at the gates beside its pin, and
the tree spines run on M6 in the band above the row (see Spine band), so none
of them takes a track in the channels. An 8 um channel would leave about 500
tracks at 80% use, too tight beside that local wiring, so the saving comes
from the strips and from the band above the row.

The east strip is sized for the client FIFO (1,332 um2) and the client output
buffers (about 79 um2). With 15% for their share of repair, hold and tree
cells and 3% for taps they need 1,671 um2, which at the placement density of
0.62 over the core height is 1,671 / 0.62 / 148.77 = 18.1 um. The east margin
(``BANK_EAST_MARGIN``) is 23 um to leave room for the client tree and the
spares, and the row's grid steps put its east end 23.89 um from the core edge.
The west strip takes the rest. The compactor (980 um2) and the line input
(210 um2) need about 13 um of it at the placement density, and the hunter
(675 um2) and the framer take the band above group A, as in the base.

The base's position does not carry over. At 52 um from the west core edge the
row would end 11.4 um short of the east edge, inside the base's 14 um margin,
so the floorplan script would move it west to keep that margin. The east strip
would then be about 14.8 um wide and hold about 1,370 um2 of cells at the
placement density, little more than the FIFO's own 1,332 um2, so the FIFO
would spill toward the return pins.

Spine band
----------

The bank row's top edge is at y = 86.16 um. As in the base, the spines of the
banks, decport and deframer trees run east on M6 about 2 um above the row, in
a 6 um band of 94 M6 tracks that takes no spares (see Clock trees). From the
row's halo to the north core edge the band above the row is about 62.8 um
high, against 73.3 um in the base.

Pin pitch
---------

The base's floorplan script places the pins from the outline and the bank
positions that it reads back. The pitch is the span over the number of gaps
between pins, and the track pitch is 0.048 um on M4 and M5 and 0.064 um on M7.
The derivative's figures are measured on the layout of run 17.

.. list-table:: Pin pitch by edge, base and derivative
   :header-rows: 1
   :widths: 28 10 26 12 24

   * - Edge, layer and ports
     - Pins
     - Span
     - Derivative pitch
     - Tracks a pin
   * - West, M4, ``line_*``
     - 579
     - 157.06 and 146.54 um
     - 0.254 um
     - 5.66 and 5.28
   * - East, M4, ``cli_*``
     - 517
     - about 157 and 146.50 um
     - 0.284 um
     - 6.34 and 5.91
   * - North, M5, ``dec_out_*``
     - 514
     - 176.16 um in both
     - 0.343 um
     - 7.15 in both
   * - North, M7, ``dec_in_*``
     - 514
     - 114.11 and 109.82 um
     - 0.214 um
     - 3.48 and 3.35
   * - South, M5, ``apb_*``, ``scan_*``
     - 118
     - 48.86 and 36.43 um
     - 0.311 um
     - 8.70 and 6.49

The return port on M7 is the binding case, with the fewest tracks a pin. Its
pins run from the start of group B to 1 um short of the east core edge, so its
span shrinks with the east strip, as the south pins' span does with the west
strip. The decoder output pins stand above the bank pairs that feed each lane
and keep their pitch with the row's length. Over group B both decoder ports
share the north edge, the output port on M5 and the return port on M7. The
return port's shorter span makes their bits interleave along the edge
differently from the base, while each port keeps its own bit order.

Placement regions
-----------------

The regions follow the data flow from west to east with no region guides (see
Regions and edges). Ingress stands toward the west, in the west strip and the
band above group A. The decoder port logic stands under the north edge above
the bank pairs, the deframer toward the east in the band above group B, and
the client FIFO in the east strip. APB, test and reset logic stay in the
south-west corner beside their pins. In run 16 the line input has all its
cell area in the west strip, the compactor 62.8% there and 36.9% above
group A, the hunter 95.5% above group A, the deframer 98.5% above group B, the
decoder port logic 61.4% above group B, and the FIFO 76.7% in the east strip
and 21.0% above group B.

The ``clk_line`` root mux and the four regional gates, each with its enable
register, stand together beside the ``clk_line`` pin at mid-height on the west
edge, within 3.9 um of it in run 16 against a limit of 15 um. The ``clk_cli``
and ``pclk`` muxes stand beside their pins on the east and south edges.

Taps, grid and spares
---------------------

Taps stand every 25 um, 5,505 tap cells in run 16 against 6,215. The power
grid keeps the base's rails on M1 and M2, the M5 and M6 mesh at 5.4 um, M7
straps of 0.544 um, and the 1.6 um M8 and M9 supply straps at 21.6 um.

The spare clusters follow the rule of Spare cells, with grid steps of at most
24 um. On this outline it gives 42 grid clusters at steps of 23.8 um across and
21.3 um up and 6 at the control units, 48 clusters and 864 cells against the
base's 51 and 918. In run 16 every cluster lies within 21.8 um of its nearest
neighbour, against the limit of 30 um. None stands in the bank row or the
spine band. The channels keep the base's width and hold the bank input
registers, so they get no spares. Their cells' nearest clusters stand 25.8
to 46.9 um away at the median by channel and 82.1 um at most (run 17),
measured from each channel cell's origin to the nearest cluster centre. The
same measure reads 88.8 um on the base layout of run 15. Spare cells gives
about 86 um at most for the base by another measure, so the derivative's
82.1 um is below both, and a patch in a channel costs up to about 60 ps of
wire.

Clock tree sizes
----------------

The trees take leaf clusters of at most 56 sinks and the base's slew aim
of 37.5 ps at the leaves. In ingress the cluster limit binds, and 82 of the
107 leaves drive exactly 56 sinks. Elsewhere the slew aim closes a leaf first,
at about 23 sinks in banks, 27 in decport and 26 in deframer. The ingress tree
is built from its gate on the west edge over the west strip and the band above
group A in five levels, and the banks tree spans the row in four. The decport
and deframer trees start from spine buffers at their registers' mean place.

.. list-table:: Clock trees (run 17)
   :header-rows: 1
   :widths: 30 40 30

   * - Region
     - Sinks
     - Leaf buffers, levels
   * - ingress
     - 5,687
     - 107, 5
   * - banks
     - 3,265 and 8 bank clocks
     - 140, 4
   * - decport
     - 1,029
     - 38, 3
   * - deframer
     - 5,231
     - 203, 3
   * - ungated root
     - 220
     - 22, 3

On the hand-off parasitics of run 17 the region report reads 339.5 ps of
``clk_line`` insertion with 56.6 ps of skew over all sinks, against 324.8 ps
and 39.8 ps for revision 1 (run 15). ``clk_cli`` reads 229.6 ps and 9.7 ps
(revision 1: 247.1 ps and 11.1 ps), the trunk spread is 0.1 ps, and 98.6% of
the ``clk_line`` flops are gated.

Hold margin
-----------

Hold repair aims at 7 ps on the router's extraction, as in the 1.1 GHz grade,
where the 1.0 GHz block aims at 5 ps (see Hold repair). The base lost 4.5 ps
between the router's extraction and sign-off (runs 11 and 15), so the extra
2 ps should leave about +2 ps or more at sign-off if the loss stays as large.
The derivative lost 3.2 ps and kept +3.9 ps at the fast corner in both modes
(run 17).


Memory derivative
=================

The memory derivative, ``snowbell_rfa_sram64``, is a fourth layout of
revision 1. It has revision 1's function and registers (see Revisions), the
1.0 GHz block's clocks, and the base's outline, ports, pins and pin order
(die 261.792 x 163.620 um, core 254.880 x 159.300 um from (3.456, 2.16) um).
Only the banks change. Each of the eight bank wrappers ``rfa_sram_256x128``
keeps its ports and holds two kit SRAMs ``fakeram_256x64`` of
16.72 x 42.0 um in place of one ``fakeram_256x128`` of 16.72 x 84.0 um.
``u_low`` holds bits 63:0 and ``u_high`` bits 127:64, and the two share
``clk``, ``ce``, ``we`` and ``addr``. Nothing else in the RTL changes. You
build it with ``make GRADE=sram64``, and its settings stand in
``flow/derivative_sram64.mk``.

The block therefore places sixteen SRAMs where the requirements plan eight,
while it still has eight logical banks with the schedule of Bank schedule.
The derivative is built because a second memory source is being qualified.
With one outline and one pin map for both layouts, the top level can take
either memory without a change to its floorplan.

The clocks, modes, uncertainties, 5% OCV and port budgets are those of the
1.0 GHz block, and so are its targets (see Targets), layers, scan chains and
spare cells. Two targets count the SRAMs. The skew window of 80 ps takes all
sixteen SRAM clock pins with the four regions, and the static IR drop limit
of 3% per rail is analysed with 3 mW for each of the sixteen SRAMs. The
figures below are derived before the derivative's first placement, and the
estimates among them are marked. Measured figures will come from the
derivative's runs.

.. list-table:: Banks of the base and the derivative
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Base
     - Derivative
   * - SRAMs in a bank
     - One ``fakeram_256x128`` (``u_macro``)
     - Two ``fakeram_256x64`` (``u_low``, ``u_high``)
   * - SRAM size
     - 16.72 x 84.0 um
     - 16.72 x 42.0 um
   * - SRAMs in the block
     - 8
     - 16
   * - SRAM area
     - 11,236 um2
     - 11,236 um2
   * - Signal pins of a bank
     - 267
     - 278
   * - SRAM clock pins of a bank
     - 1
     - 2

The SRAMs take the base's area. The fixed outline holds the same cells, and
utilization is reported against 56%. The project keeps a simulation
model of ``fakeram_256x64`` that behaves as the one of ``fakeram_256x128``
(see SRAM model), and sign-off names it as the macro's model.

Bank columns
------------

Each bank keeps its column of the base's row. The row still runs from
x = 55.728 to 230.128 um, with the base's order of pairs and its 10 um pin
channels. In each column the lower half ``u_low`` stands flush with the
south core edge in the bank's orientation, ``MY`` west of the channel and
``R0`` east of it. The upper half ``u_high`` stands on it, flipped in y, as
``R180`` west of the channel and ``MX`` east of it. Both halves have their
pins toward the pair's channel.

.. list-table:: Bank column, core edge at y = 2.160 um
   :header-rows: 1
   :widths: 28 14 18 18 22

   * - SRAM
     - Bits
     - West bank
     - East bank
     - Height (um)
   * - Base, ``fakeram_256x128``
     - 127:0
     - ``MY``
     - ``R0``
     - 2.160 to 86.160
   * - ``u_low``
     - 63:0
     - ``MY``
     - ``R0``
     - 2.160 to 44.160
   * - ``u_high``
     - 127:64
     - ``R180``
     - ``MX``
     - 44.232 to 86.232

The column is 84.072 um high against 84.000 um. With the 2 um halo the first
whole row above it starts at y = 88.290 um in both layouts, so the band above
the row keeps its height and its rows, and the spines still run on M6 about
2 um above the row (see Clock trees). The 0.072 um gap between the halves
holds no row and no usable track.

Orientation
-----------

The SRAM's signal pins lie on M4 along its west edge, 0.288 um apart within
each bus. They run from ``rd_out[0]``, 0.060 um above the SRAM's lower
edge, to ``clk`` at the north end (x = 0 to 0.024 um, y = 41.664 to
41.688 um in the SRAM's frame). The table gives each group's height in a
column.

.. list-table:: Pin heights in a bank column, y in um
   :header-rows: 1
   :widths: 22 26 26 26

   * - Pins
     - Base bank
     - ``u_low``
     - ``u_high``
   * - ``rd_out``
     - 2.220 to 38.796
     - 2.220 to 20.364
     - 68.028 to 86.172
   * - ``wd_in``
     - 41.388 to 77.964
     - 21.276 to 39.420
     - 48.972 to 67.116
   * - ``addr_in``
     - 80.556 to 82.572
     - 40.332 to 42.348
     - 46.044 to 48.060
   * - ``we_in``, ``ce_in``
     - 85.164, 85.452
     - 43.260, 43.548
     - 45.132, 44.844
   * - ``clk``
     - 85.740
     - 43.836
     - 44.556

With both halves in the bank's orientation, the upper clock pin would stand
at 85.836 um, about 2 um below the banks' spine, and the lower one at
43.836 um, 42 um further down. One buffer a pair would then drive 42 um of
channel wire to the two lower pins. With the kit's M5 wire (19.3 ohm and
0.172 fF per um) and 25 fF a clock pin, that wire's Elmore delay is about
45 ps, or about 31 ps at the 50% point. This is an estimate, but it is as
much as the whole 30 ps lead of the bank clocks (see Clock trees) or more,
and the lower halves would need a buffer of their own at mid-column.

Flipped, the upper half has its clock pin at its lower edge. The four clock
pins of a pair then lie at 43.836 and 44.556 um, 0.720 um apart, and one
buffer at mid-channel serves them. The flip also brings the address, write
and enable pins of the two halves together around mid-column. From the
channel each address, ``we``, ``ce`` and clock net now reaches two pins per
bank instead of one, and its two pins lie 0.7 to 7.7 um apart.

Upper half height
-----------------

M4 tracks run at y = 0.012 + 0.048n um in this floorplan, and every pin
centre of the SRAM lies at ``c`` = 0.060 + 0.048k um above its lower edge in
its own frame. Because the core edge at 2.160 um is a whole number of
pitches, a half in the bank's orientation there has all its pins on track.
A half flipped in y at height y has its pins at y + 42.0 - ``c``, which
moves them off the track grid by their offset. The upper half therefore
stands at the first y at or above the core edge plus 42.0 um plus the gap
where y + 42.0 - ``c`` - 0.012 is a whole number of 0.048 um pitches. All
pins share that remainder, and the floorplan script tests the clock pin
alone.

The gap is set by the kit's M4 spacing table. Each SRAM's M4 obstruction
covers its whole outline, and metal wider than 0.024 um needs 0.072 um to
any other M4 shape. On track, the gap can be 0.024, 0.072 or 0.120 um and so
on, so it is 0.072 um and the upper half stands at 44.232 um. The first
routed layout had the upper halves at 44.184 um, and the router marked one
M4 spacing fault between the halves of each bank, eight in all (run 20).

.. list-table:: Height of the upper half
   :header-rows: 1
   :widths: 36 32 32

   * - y of ``u_high``
     - y + 42.0 - 0.060 - 0.012
     - Pins
   * - 44.160 um, core edge + 42.000 um
     - 1,793.5 pitches
     - All 139 are 0.024 um off track
   * - 44.184 um, core edge + 42.024 um
     - 1,794 pitches
     - All 139 on track, but the halves are 0.024 um apart
   * - 44.232 um, core edge + 42.072 um
     - 1,795 pitches
     - All 139 on track, with the halves 0.072 um apart

At 44.160 um each pin of a flipped half would sit half a track off. Since M4
is blocked over the SRAM, the router could reach such a pin only with an
off-grid jog in the channel.

Pin channels
------------

.. list-table:: Pins in a channel
   :header-rows: 1
   :widths: 40 30 30

   * - Pins of a bank
     - Base
     - Derivative
   * - ``rd_out``
     - 128
     - 2 x 64
   * - ``wd_in``
     - 128
     - 2 x 64
   * - ``addr_in``
     - 8
     - 2 x 8
   * - ``we_in``, ``ce_in``, ``clk``
     - 3
     - 2 x 3
   * - A bank
     - 267
     - 278
   * - A channel of two banks
     - 534
     - 556

The channel keeps its 10 um. Each bank adds 11 pins, the second pins of its
address, write, enable and clock nets. The nets that leave the channel
northward are those of the base, about 400 (see Bank row position), against
about 620 vertical tracks over 10 um (277 on M3, about 200 on M5 and about
147 on M7). They still take about 65% of them where they leave the channel.
The address and enable nets now end at mid-column rather than at the top, so
they run about 40 um further down the channel, and reaching their second pins
adds about 100 um of short vertical wire in a channel, all within the 8 um
around mid-column.

Along the column, M4 tracks cross the channel at 0.048 um, 1,751 of them
from y = 2.172 to 86.172 um against 1,750 in the base. The two banks of a
pair have their pins at the same heights, and the pins take 278 of these
tracks against 267, 16% against 15%. Each half spreads its 139 pins over
41.6 um at the base's bus pitch of 0.288 um, as two half-height columns of
the base's pattern.

The read crossbar keeps its 512 nets in group B and 384 in group A on M6
over the banks, and the column's 84.072 um holds the base's 1,312 M6 tracks
before the mesh straps. Its read pins now lie at both ends of the column,
bits 63:0 from 2.2 to 20.4 um and bits 127:64 from 68.0 to 86.2 um, where
the base had all 128 between 2.2 and 38.8 um. A read bit can therefore
start up to about 65 um further from its capture register, about 40 ps of
wire at most, against about 580 ps of margin in the bank read path (see
Timing budgets). The half-width model gives the same 218 ps from clock to
``rd_out``.

Bank clocks
-----------

As in the base, the clock step hangs each pair's SRAM clock pins on one
``BUFx16f`` in the pair's channel. It feeds the buffer from the banks tree
where its arrival puts the pins 30 ps (``CTS_BANK_LEAD``) ahead of the bank
registers. The buffer stands at mid-channel beside the four clock pins,
about 5 um from each. The banks tree therefore ends on sixteen SRAM clock
pins, four on each of the four pair buffers, against eight. They count in the
80 ps skew window like any other sink. The tree's leaves and levels follow
from the bank registers alone, because the SRAM pins are hung on the pair
buffers after the tree is built. The buffer's delay and transition below are
read from the kit's Liberty with 20 ps of transition at its input.

.. list-table:: Load of a pair buffer at the slow corner (estimates)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base
     - Derivative
   * - SRAM clock pins
     - 2
     - 4
   * - Capacitance of a clock pin
     - 0.025 pF (``fakeram_256x128``)
     - 0.025 pF (``fakeram_256x64``)
   * - Wire
     - about 10 um, 2 fF
     - about 11.4 um, 2 fF
   * - Load
     - about 52 fF
     - about 102 fF
   * - ``BUFx16f`` delay
     - about 40 ps
     - about 58 ps
   * - ``BUFx16f`` output transition
     - about 50 ps
     - about 92 ps
   * - Spread of the pair's pin arrivals
     - below 1 ps
     - below 1 ps

The buffer's stage is about 18 ps longer at the slow corner and about 9 ps
longer at the fast one. The clock step starts from a guess of 25 ps for the
stage (``CTS_BANK_STAGE_DELAY``), measures it, and then feeds the buffer from
an earlier net of the tree, so the lead stays 30 ps. One ``BUFx16f`` can
serve the four pins, because the transition stays far below the SRAM's limit
of 227 ps and the model's clock tables do not depend on it.

Power grid and IR drop
----------------------

The grid is the base's (see Layers and power). The SRAM's supply pins are
M4 stripes across its whole width, 55 of VDD and 55 of VSS in a half, each
net at 0.768 um (109 and 110 in the base's bank). The M5 straps at 5.4 um run
over the banks and reach the stripes through the macro grid ``banks`` of the
power grid script, which takes the cells named by ``MACRO_NAME``. In this
derivative that name is ``fakeram_256x64``, and the grid takes all sixteen
halves. Three or four straps of each net cross each half, which gives the
base's number of vias per unit area. The flip moves the upper half's
stripes, but the straps cross all of them. The grid check at the floorplan
fails if any half's stripes are left unjoined.

Sign-off charges each SRAM its Liberty power and 3 mW on top. The derivative
thus carries 16 x 3 = 48 mW against 8 x 3 = 24 mW, and its SRAMs' Liberty
power nearly doubles (see Power). The estimate below scales the base's
measured drop with the sign-off power on the same grid. The drop at any point
of the grid is a sum over the current sources, so if the worst point's drop
came from the banks alone, it would scale with the banks' power, which bounds
the rise.

.. list-table:: Static IR drop, base measured and derivative estimated
   :header-rows: 1
   :widths: 46 27 27

   * - Quantity
     - Base (run 18)
     - Derivative (estimate)
   * - SRAM power added for the analysis
     - 8 x 3 = 24 mW
     - 16 x 3 = 48 mW
   * - Banks on the sign-off workload, Liberty and added power
     - 44.6 mW
     - about 84 to 90 mW
   * - Total on the sign-off workload
     - 96.3 mW
     - about 136 to 141 mW
   * - Mean supply current at 0.70 V
     - 138 mA
     - about 194 to 202 mA
   * - Worst static drop per rail, scaled with the total
     - 8.96 mV (1.28%)
     - about 12.7 to 13.1 mV (1.8 to 1.9%)
   * - Worst static drop if it came from the banks alone
     -
     - at most about 18 mV (2.6%)
   * - Limit per rail
     - 3% (21 mV)
     - 3% (21 mV)

Both figures lie within 3%. The share left to the top level, 1.72% in the
base, falls to about 1.1% on the scaled estimate.

Hold repair
-----------

The base counts 1,104 bank inputs that need the SRAM's 50 ps of hold, the
data, address, write and enable pins of eight banks (see Skew window and bank
hold). The derivative has 1,184. The 80 more are the second pins of the
address, write and enable nets. The half-width model gives each input the
same 50 ps of setup and hold as the full-width one, and the derivation of
Skew window and bank hold applies to each pin unchanged.

.. list-table:: Bank inputs under hold repair
   :header-rows: 1
   :widths: 30 35 35

   * - Inputs
     - Base
     - Derivative
   * - ``wd_in``
     - 8 x 128 = 1,024
     - 8 x 2 x 64 = 1,024
   * - ``addr_in``
     - 8 x 8 = 64
     - 8 x 2 x 8 = 128
   * - ``we_in``, ``ce_in``
     - 8 x 2 = 16
     - 8 x 2 x 2 = 32
   * - Total
     - 1,104
     - 1,184

A net's two pins lie 0.7 to 7.7 um apart, and their SRAMs' clock pins within
0.7 um. Both pins therefore need the same delay, and a delay cell ahead of
the fork serves them both. At the same margin the compact derivative carried
3,996 hold delay cells against revision 1's 3,615 (run 18). Expect about 4,000
here, and up to about 180 more if the repair mends the 80 new pins one by
one at the base's estimate of about 2.3 cells an input (2,500 for 1,104, see
Size and FAW_OFFSETS).

Hold repair aims at 7 ps (``HOLD_MARGIN``) on the placement estimate and on
the extracted routes, and at none on the global routes. That is 2 ps above
the base's 5 ps, as in the 1.1 GHz grade and the compact derivative. The
base lost 4.5 ps between the router's extraction and sign-off in release
runs 11 and 15, so the aim is +2 ps or more at the fast corner at sign-off.

The derivative lost 10.9 ps there in its first routed layout (run 20), and
12.3 ps before repair in its second (run 21). The router's extraction gives
the clock spines and the trees' upper nets a tenth to a half of the
capacitance that sign-off's extraction gives them, and the trees are
balanced on it, so in run 20 the decoder port's registers took their clock
27 ps later against the bank registers at sign-off than the router saw. No
margin on the router's extraction can tell which ends sign-off will find
short. The last repair on the routes extracted as sign-off extracts them (see Hold
repair) therefore aims at 3 ps in this derivative.

The constraints derate the SRAM's typical-only timing by 0.90 early and 1.10
late, and they find the SRAM by its cell name. The name comes from the
constraint variable ``DERATED_SRAM``, which defaults to ``fakeram_256x128``.
This derivative's settings and its sign-off configuration set it to
``fakeram_256x64``. A name that matches no cell would leave the SRAMs at the
5% OCV alone.

Power
-----

The kit's two Liberty files differ only in word width and area. Each gives
its SRAM the same clock pin energy, input pin energy and leakage.

.. list-table:: SRAM figures in the kit's Liberty, typical only
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ``fakeram_256x128``
     - ``fakeram_256x64``
   * - ``clk`` energy, rising and falling edge each
     - 1.345 pJ
     - 1.345 pJ
   * - Energy of an ``addr_in``, ``we_in``, ``ce_in`` or ``wd_in``
       transition
     - 0.013 pJ
     - 0.013 pJ
   * - Leakage
     - 128.9 uW
     - 128.9 uW
   * - ``clk`` energy in a cycle, and its power at 1 GHz
     - 2.69 pJ, 2.69 mW
     - 2.69 pJ, 2.69 mW
   * - All SRAMs with the banks' clock running, clock pins and leakage
     - 21.5 and 1.03 mW (eight)
     - 43.0 and 2.06 mW (sixteen)

The clock energy carries no condition on ``ce_in``, so an SRAM draws it in
every cycle that its clock runs, whether its bank is accessed or not. Both
halves are enabled on each bank access, which keeps the access rate per bank
of the base. The write data costs the same, because an access writes 64 + 64
bits. The clock pins and the address, write and enable pins cost twice as
much.

On the workload of revision 1 (run 18) the banks take 19.8 mW from the
Liberty views, leakage apart. That is less than the 21.5 mW of the clock
pins with the banks' clock running throughout, so the banks' gate is open in
at most 92% of the recorded workload, and the total does not split into the
clock pins and the rest on its own. Two cases give the range.

.. list-table:: Banks on the workload, Liberty at the typical corner (estimate)
   :header-rows: 1
   :widths: 50 25 25

   * - Case
     - Eight SRAMs
     - Sixteen SRAMs
   * - All of the 19.8 mW on the clock pins
     - 19.8 mW
     - 39.6 mW
   * - Each input toggling in half the cycles, 0.9 pJ a bank and cycle, and
       14.8 mW on the clock pins
     - 19.8 mW
     - 35.0 mW
   * - Leakage
     - 1.03 mW
     - 2.06 mW

The sixteen SRAMs therefore draw about 35 to 40 mW on the workload against
19.8 mW, nearly twice, because the clock pins dominate and the model gives a
64-bit SRAM the clock energy of a 128-bit one. The block's Liberty total on
the workload rises from 73.7 mW to about 90 to 95 mW. While the line hunts,
the banks' clock stops, and only their leakage rises, by 1.03 mW. These
figures rest on the kit's typical-only abstract model of the SRAM, in which
the energy does not depend on the word width. The views of a qualified
memory will replace them.

Measured figures
----------------

The release run of version 1.5 (run 23) built and signed off the derivative
from a clean checkout. The table sets its figures beside the estimates
above. Every figure that involves an SRAM rests on the kit's typical-only
model and is an estimate too.

.. list-table:: Estimates and release figures of the derivative
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Derived above
     - Run 23
   * - Upper half height, router markers between the halves
     - 44.232 um, none
     - 44.232 um, none
   * - Banks' dynamic power on the workload, TT
     - 35 to 40 mW
     - 39.1 mW
   * - Block's power on the workload, TT
     - 90 to 95 mW
     - 94.4 mW
   * - SRAM leakage
     - 2.06 mW
     - 2.06 mW (2.673 mW for the block at SS)
   * - Static IR drop
     - 1.8 to 1.9%, 2.6% at most
     - 1.97% (13.8 mV)
   * - Hold cells
     - about 4,000 to 4,180
     - 4,276, of which 906 at bank inputs
   * - Hold at FF at sign-off
     - +2 ps or more
     - +4.5 ps in both modes


Revision 2
==========

Revision 2, ``snowbell_rfa_rev2``, is a sixth layout with revision 1's
function (see Revisions) at the 1.0 GHz block's clocks, in the base's
outline, ports, pins and pin order. It is built on all layers with less
power and fewer cells, so the top level can take it in place of revision 1
with the same abstract. Its sources are revision 1's patched copies with one
more patch, ``eco/rev2/rtl.patch``. You build it with ``make GRADE=rev2``,
and its settings stand in ``flow/derivative_rev2.mk``. The ID register reads
0x5B7A0101, as revision 1 does, so it does not tell the two apart.

Revision 2 makes two changes. Register groups that load in under half of
the workload's cycles get clock gates of their own. The functional ports
are unclocked in scan shift, as the reset pins are.

Targets
-------

Revision 2 is held to every limit of the base. Its own targets are set
against revision 1 from the same run. The third column gives the figure that
the derivation below expects, and the measured figures are at the end of
this section.

.. list-table:: Targets of revision 2
   :header-rows: 1
   :widths: 34 20 22 24

   * - Figure
     - Revision 1 (run 23)
     - Target
     - Derived below
   * - Workload power at TT, project's report
     - 73.7 mW
     - 70.0 mW or less
     - 69.5 to 70.5 mW
   * - Hold delay cells
     - 3,615
     - 2,400 or less
     - 2,050 to 2,400
   * - Cell area
     - 11,254.6 um2
     - 10,900 um2 or less
     - about 10,600 um2
   * - Hold at FF at sign-off, both modes
     - +0.7 ps
     - +3 ps or more
     - about +4 to +6 ps
   * - Setup at SS in func at sign-off
     - +72.2 ps
     - +40 ps or more
     - see Clock branch of the gates
   * - Power while the line hunts
     - 27.4 mW
     - no higher than revision 1's
     - lower by the hold cells at the line inputs
   * - Insertion, skew, gated share, trunk spread
     - 324.8 / 39.8 ps, 98.6%, 0.2 ps
     - 350 ps, 80 ps, 90%, 25 ps
     - see Clock branch of the gates

Register activity
-----------------

The gated groups are chosen from an activity report of the sign-off
testbench's workload run (``make ECO=eco1 activity-report``, on revision 1's
RTL). Synthesis writes the RTL flat at word level before mapping, and each
register group, the part of a register that one process writes, is found
there with its clock and its load condition (its enable, or a synchronous
clear). A probe on each load condition is recorded from 400 ns to the end of
the run, and the share of its clock's rising edges at which it loads is
counted. The clock pin power is that of the flop masters of revision 1's
final netlist (``SDFHx1_ASAP7_75t_L``, 0.626 fJ a cycle at TT, at 20 ps of
clock slew with D still), at the clock's full rate. The report fails when a
group of the dump has no record in the run, and its failing copy shows it.

The report lists 54 groups of 32 bits or more, 14,828 of the 16,149 flops,
with 9.20 mW of clock pin power at full rate. The client FIFO's six entries
load on 610 or 611 of the 5,473 edges of the deframer's clock in the window.
Pairs arrive in about two cycles of three, so each entry takes one write in
six and loads about once in nine cycles. Every
group under half is gated. The two groups just above half stay as they are:
the deframer's leftover word loads on 74.5% of its edges and the hunter's
previous word on 98.6%.

.. list-table:: Gated register groups (revision 1's workload run)
   :header-rows: 1
   :widths: 34 10 16 12 14 14

   * - Group
     - Bits
     - Clock
     - Loads
     - Clock pins (uW)
     - Saving (uW)
   * - ``u_cli_fifo.entry_data``, 6 entries
     - 6 x 514
     - deframer region
     - 11.1%
     - 6 x 321.8
     - 1,715.5
   * - ``u_deframer.held_block``
     - 257
     - deframer region
     - 32.9%
     - 160.9
     - 107.9
   * - ``u_deinterleaver.g_lane[0..3].prefetch[0..1]``
     - 8 x 128
     - banks region
     - 40.6%
     - 8 x 80.1
     - 381.0
   * - ``u_counters_line.ack_rdata``
     - 32
     - ``clk_line``, ungated
     - 0.0%
     - 20.0
     - 20.0
   * - ``u_counters_cli.ack_rdata``
     - 32
     - ``clk_cli``
     - 0.0%
     - 16.0
     - 16.0

Each gate is an ``rfa_clock_gate`` wrapper in its unit, enabled by the
group's load condition and opened by ``scan_en`` through the unit's new
``test_en`` input. The group then loads its data on the gated clock with no
hold multiplexer, and a group with two sources keeps only the select. The
registers keep their names (``entry_data[N].pair``, ``prefetch[E].block``
inside the generate blocks that carry the old names), so the crossing
exceptions still match them. Seventeen gates are added for 4,429 flops, which
lose their hold multiplexers, and synthesis gives 50,748 cells and
19,385.0 um2 against revision 1's 55,756 cells and 20,063.7 um2.

Expected power
--------------

The clock pins of the gated groups save 2.24 mW at full rate, or about
2.0 mW once the regional gates' 89.5% duty in the workload is counted. The
leaf nets behind the gates switch only when their group loads. Their wire
and pin capacitance, about 1.2 fF a flop, saves about 1.3 mW on the FIFO and
0.4 mW on the others. The hold cells at the input ports that shift no longer
needs (see Shift mode) switch with the line data, for about 0.5 mW, and the
4,389 multiplexers that go switched with their data inputs, for about
0.3 mW. The gates' copies (see Clock branch of the gates) cost about
0.3 mW at their clock pins, and the trees that feed the copies cost about as
much as the tree levels that the gated registers leave. The net saving is
about 3.5 to 4.0 mW, so revision 1's 73.7 mW falls to about 69.5 to
70.5 mW. The target of
70.0 mW needs 3.7 mW, within that range but not with a margin.

While the line hunts only the ingress region runs, with the ungated part of
``clk_line`` and ``clk_cli``. None of the register groups gated behind a
regional gate is in it. The two counter read-back gates stay on their roots
and close, so their words stop, and the input ports' hold cells that shift
no longer needs stop toggling with the line's random words. The hunt power
should therefore fall a little.

Shift mode
----------

In revision 1's shift mode every functional port is clocked against
``scan_clk`` with a tester budget of 0 to 4 ns. The kit's scan flop
``SDFHx1_ASAP7_75t_L`` has, besides its two D hold arcs conditioned on
``!SE``, one D hold arc with no condition, which ``scan_en`` = 1 by case
analysis cannot turn off. The sign-off therefore times a D pin that the flop
does not sample in shift, and release 1.1 (run 08) kept 2,189 hold cells at
input ports and 618 at output ports, each bound in shift at FF. Revision 1
keeps 2,167 and 516. The sign-off keeps a hold check on every clocked port,
so neither a false path nor a disabled arc on a clocked port can pass.

Revision 2's shift constraints (``constraints/shift_rev2.sdc``) treat the
functional ports as the reset pins are treated. They get no clock and no
budget, a ``set_max_delay`` of 6 ns from each input and to each output (what
the tester's 4 ns leave of the 10 ns scan clock), and ``set_false_path
-hold``, each with its reason in the file. The shift budget in the sign-off
configuration names only ``scan_in*`` and ``scan_out*``. The change was
tried before the RTL patch with sign-off's timing checks alone on revision
1's routed layout (run 24). Every timing item passed, among them
``port_hold`` and the shift mode's input and output delay items, with 35
exceptions against 31.

Because this removes a check inside the shift clock, the scan shift
simulation asserts it. It drives every functional input with new random
values on every scan clock and checks that every chain's data comes out
unchanged, on every layout. It runs on the routed netlist without cell
delays, so it shows that no functional input reaches a chain in shift, not
a timing property. Its failing copy XORs one port register's input
(``line_data[5]``) into that flop's scan input. That copy fails on its own
chain with the inputs random and passes with them still, so the random
drive is what finds it. In shift the functional outputs carry no meaning.

Hold cells
----------

In functional mode each input register still needs about 25 ps at FF: the
derate on the tree below the root mux that the budget's reference register
and the capture register do not share, the 8 ps of uncertainty and the
flop's hold time, less the port buffer. That is about one hold cell a bit,
some 1,110 cells for the line, decoder return and APB inputs, in place of
2,167. The output ports need few, because each output register launches
from the tree whose mean the budget counts from. The bank inputs (813), the
register-to-register paths (64), the crossings bound in shift (50) and the
scan links (5) keep their need. That gives about 2,050 cells before any
margin. Run 18 spent 381 cells on 2 ps of margin in the grade, so the aim of
+3 ps at sign-off costs up to about 350 more, for 2,050 to 2,400.

The router's extraction gives the clock spines and trees a fraction of the
capacitance that sign-off's gives (2.7 against 34.9 fF on a spine in run
20). The tree stage and the repair on the router's extraction therefore
aim at 2 ps only, and the last stage (see Hold repair) repairs to 6 ps on
the routes extracted as sign-off extracts them, so that neither extraction
adds cells for the other's error. On the memory derivative the same stage
at 3 ps left +4.5 ps at sign-off (run 23). On revision 2 it left +2.1 ps at
4 ps, at a scan input port whose budget counts from a mean arrival that the
two sessions placed a little apart (run 26), so the stage aims at 6 ps.

Clock branch of the gates
-------------------------

The FIFO's read multiplexer places the six copies of each bit together
beside its client pin, so one entry's 514 flops span about 70 x 113 um of
the east strip, and no tree buffer drives one entry alone. An entry gate is
therefore an added stage, 21 to 31 ps for an ``ICGx1`` (run 04), on
registers that are among the latest of ``clk_line``.

The stage was measured before the patch with the six gates inserted into
revision 1's placed database and the tree stage run on it, on placement
parasitics at the slow corner, where revision 1's tree gives 340.0 ps of
insertion and 42.7 ps of skew (run 25). A gate at its flops' centre with a
tree of its own behind it put the FIFO flops at 521.7 ps, and a sized-up
gate beside the deframer's spine tap with a tree behind it at 387.1 ps,
since each tree behind a gate again had three levels. Copies of the gate
behind the tree's leaf buffers came to 370.5 ps, 30 ps over revision 1.

Revision 2 pays for the stage by putting the gate in place of the tree's
last level. The tree stage builds each region's tree with the gated
registers still on it, so that the tree keeps the shape it has in revision
1. It then takes them off, splits each gate into copies (``ICGx4``), one for
each cluster of up to 28 of its registers at the cluster's centre, and feeds
the copies through a buffer of their own on the spine's wire beside the
tap and a tree built for them. The gated registers then see the same number
of stages as the rest, with a gate copy where the leaf buffer stood. Tree
buffers left without loads are removed, and the region's tree loses a lone
top buffer that only the gated registers needed. The route stage balances
the copies' trees with the others on the extracted routes, since the
placement estimate had delayed the prefetch copies past the other
registers (run 26). On revision 2's own placement the tree stage gave
352.5 ps of ``clk_line`` insertion and 75.0 ps of skew on placement
parasitics (run 25), against 340.0 and 42.7 ps for revision 1. Revision 1
lost 15.2 ps of insertion from that estimate to sign-off's extraction of the
routed layout, so about 337 ps was expected. The first signed-off layout gave
348.9 ps (run 26), because the deframer's other registers, left on a tree
built with the FIFO on it, spread from 289.5 to 348.9 ps. The layout of
run 29 gave 341.8 ps and 58.7 ps of skew, 8.2 ps inside the limit.

The gates' enables are timed against each copy's own clock, with no
exception. Each copy sits where a leaf buffer stood, so its clock arrives
about one buffer earlier than its registers', and its enable, which starts at
registers of the same region, loses that much of its cycle.

Equivalence
-----------

Gating a register with an enable is not a combinational equivalence, since
the register's clock changes. The sign-off proves revision 2's routed
netlist equal to revision 2's RTL. ``make GRADE=rev2 equiv-revision`` adds
three proofs. Revision 2's synthesized netlist equals revision 2's RTL. Each
of the five patched unit instances (the client FIFO, the deframer, the
deinterleaver and both counter blocks), synthesized alone from revision 2's
RTL, equals the reference RTL of that unit, with the new test enable held at
0 and the gates read as the cells they are. The reference is revision 1's
RTL. The top level differs from
revision 1's only by the five ``test_en`` connections, which the target
checks in the text. Its failing copy gives one entry gate another entry's
enable and fails in the unit proofs. One proof of revision 2's whole netlist
against revision 1's RTL ended with no answer, even with the checker's
option that reads each library clock gate as an enable, because revision 1's
FIFO and prefetch memories have no partners among revision 2's renamed
flops. That proof stays open, so the chain rests on the unit proofs, which
are synthesized apart from the delivered netlist and are one-way, and on
the tests.

The tests are the locked testbench with revision 1's bench patch on revision
2's RTL and routed netlist, with mutants and coverage, and a monitor (``make
GRADE=rev2 entry-gates``) that checks at every edge of each gate's clock
that the gated clock pulses exactly when revision 1's load condition holds
and that the group then holds revision 1's value. Its failing copies, one
with a FIFO entry's enable a cycle late and one with a prefetch gate held
open, each fail on that gate alone. The four-state run checks every new
enable and gated clock after reset. Glitches on the gated clocks and the
gates in shift are not proved, and rest on timing and on the scan shift
simulation.

Measured figures
----------------

Revision 2's layout was signed off in release run 30 (commit 9bf85f9) with a
recorded row, and every project check passed on it. The table sets its
figures beside the targets, the derivation above and revision 1 of release
run 31. Sign-off passed 28 items, among them the goals of setup, hold and
cell area; ``lock`` compared nothing in that run's clone and passed in a
run of its own.

.. list-table:: Targets, derivation and run 30
   :header-rows: 1
   :widths: 34 22 20 24

   * - Figure
     - Target
     - Derived above
     - Run 30 (revision 1, run 31)
   * - Workload power at TT, project's report
     - 70.0 mW or less
     - 69.5 to 70.5 mW
     - 69.12 mW (73.79 mW)
   * - Hold delay cells
     - 2,400 or less
     - 2,050 to 2,400
     - 4,426, missed (4,075)
   * - Cell area
     - 10,900 um2 or less
     - about 10,600 um2
     - 10,707.2 um2 (11,272.3 um2)
   * - Hold at FF at sign-off, func and shift
     - +3 ps or more
     - about +4 to +6 ps
     - +6.1 and +6.1 ps (+6.0 and +6.0 ps)
   * - Setup at SS in func at sign-off
     - +40 ps or more
     - none derived
     - +80.2 ps (+45.5 ps)
   * - Power while the line hunts
     - 27.40 mW or less
     - a little lower
     - 27.37 mW (27.50 mW)
   * - ``clk_line`` insertion, skew
     - 350 ps, 80 ps
     - about 337 ps
     - 341.9 and 58.7 ps (331.2 and 55.1 ps)
   * - Gated share, trunk spread
     - 90%, 25 ps
     - unchanged
     - 98.6%, 0.2 ps (98.6%, 0.2 ps)

The analysis below is of run 29's layout, whose figures differ from run 30's
by less than 0.1 mW, 12 hold cells and 7 um2.

The power target is met with 0.9 mW to spare, all of it in the registers
and logic: the clock trees took 7.88 mW against 7.92 mW, since the gate
copies and their trees cost about what the stopped leaf nets saved. The
power while the line hunts stays 0.02 mW under revision 1's.

The hold-cell target is missed, by more than in the first signed-off layout
(3,452 in run 26). The input ports take 2,706 cells, 2.44 a bit, bound in
functional mode at FF, where the derivation took one a bit. Their chains add
a median of 54.7 ps where 25.3 ps was needed, since the earlier stages
repaired on the tree stage's estimate and the router's extraction, and 652
chains between registers, at scan links and at crossings are not needed on
sign-off's parasitics at all (run 29). Three attempts on the first layout
(the tree stage's aim lowered to 2 ps, a tighter skew bound for the tree
builder, the copies' trees balanced on the extracted routes) brought the
count from 3,975 to 3,196 at a last hold stage of 4 ps, and the 6 ps that
the hold target needs added 256 there.
