Trial placement and the choice of FAW_OFFSETS
=============================================

The whole RTL was synthesized at each allowed value of ``FAW_OFFSETS`` and
carried through floorplan, power grid, scan swap and detailed placement at the
slow corner in functional mode, with ideal clocks. The outline was sized by
the floorplan script from the synthesized area plus the growth allowances of
the specification's size table. The parameter was given to synthesis
(``make place SYNTH_PARAMETERS=FAW_OFFSETS=16`` and so on). The runs were
made while the last units were being committed, up to commit 50d26fd, and
across those revisions the totals moved by a few hundred cells and the slack
by about 40 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - FAW_OFFSETS
     - Synthesized cells
     - Placed cells, no taps
     - Estimated after scan hold, tree and hold repair
     - Placed setup WNS
   * - 16
     - 55,641
     - 60,593
     - about 68,400
     - +36.8 ps
   * - 32
     - 60,481
     - 65,221
     - about 73,100
     - not recorded
   * - 64
     - 66,232
     - 71,124
     - about 79,200
     - +9.1 ps

No allowed value reaches the planned 50,000 placed instances. Sixteen comes
nearest, so ``FAW_OFFSETS`` is 16 from commit f837453 on (finding R7). The
size model of the plan is low for two reasons of the kit. Its flip-flops have
an inverted output only, so synthesis adds an inverter for each stored bit to
keep register polarity, which the equivalence checks need. There is no flop
with an enable, so every enabled register takes a multiplexer. The counts by
unit at 64 offsets were hunter 17,165, compactor 12,956, client FIFO 12,081,
deframer 9,738, deinterleaver 7,506 and the rest below 1,600 each.

What limits timing
------------------

At 64 offsets the worst path was the hunter's popcount, from
``previous[274]`` to ``count_over[24]``, at +9.2 ps: eight full adders in
series and a compare, with one adder driving a long wire at 205 ps of slew.
The compactor's prefix count followed at +33.5 ps. The bank read to its
capture flop used 504 ps of its 937 ps, and the decoder outputs had 214 ps to
spare. Barring the full adder in synthesis gained 47.6 ps but cost 8,500
cells, so it was not kept.

Density
-------

.. image:: images/trial_placement_density.png
   :width: 600

The picture is the density map of the placement at 64 offsets. The placer put
ingress in the west strip and in the band above group A without any region
guide (finding R8), and global routing showed no overflow. The tightest spot
was 111 to 116% in a bank pin channel. The south-west quadrant is almost
empty.

Not checked in this run
-----------------------

Clock trees, hold, routing, DRC and IR drop were not run. Scan chains were
not stitched.
