Client clock tolerance of the FIFO
==================================

The specification stated that a data pair is lost only when the client clock
runs slower than the return rate, and implied that the deletion level of 4
keeps packet data with the client clock 1% slow. Both were false: inside a
frame the info rows bring pairs at 512/514 of a pair per row, so the client
falls behind as soon as its period passes 1.25 x 514/512 line periods
(1,254.9 ps), although the frame's average return rate, with the FAW word and
the padding, is lower still. The section Sizes and margins, Rates, now derives
that limit and states the tolerance as 0.3% slow.

The bench's ``rate`` run was repeated at six client clock offsets on revision
1's RTL with ``make rate-sweep`` (commit of this record's row). Every offset
below 0 also runs the bench's overflow phase, packets of up to 1,202 blocks
with no idle between them, which the bench expects to overflow, so its
verdict at 1,252 ps is a failure of that expectation and not of the block.

.. code-block:: text

   ppm      clk_cli   packets    overflow   missing    verdict
   1600     1248 ps   0          none       none       BENCH PASS
   0        1250 ps   0          none       none       BENCH PASS
   -1600    1252 ps   0          0          0          BENCH FAIL
   -4800    1256 ps   0          1          2          BENCH PASS
   -8000    1260 ps   0          7          14         BENCH PASS
   -11000   1264 ps   0          12         24         BENCH PASS

``packets`` is OVERFLOW after the first phase, packets of up to 50 blocks with
up to 6 idle blocks between them. ``overflow`` and ``missing`` are OVERFLOW
and the non-idle blocks missing from the client stream in the phase with no
idle, which lasts about 3,400 line cycles.

The sweep fails on a log that it cannot read. Run with the simulator
replaced by a command that prints nothing (``make rate-sweep RUN_SIM=true``
with a build folder of its own), it stopped at the first log with
``rate-sweep: FAIL: ... lacks the period, the counters or the verdict``.

Not checked
-----------

The bench rounds the client half period to an even number of ps, so no run
lies between 1,252 and 1,256 ps, where the derivation puts the limit. The
all-data phase runs only with the client slow, so no all-data traffic ran at
the rated clocks. Packets between 50 and 1,202 blocks with idle gaps, such as
the review's 300-block case (finding S6), were not run, since the locked
bench has no such traffic. The figure of about 0.3 pairs of growth per 100
blocks at 1% slow is derived, not measured.
