Hold repair at its causes
=========================

Release 1.0 placed 8,520 hold delay cells, 12% of its 71,877 instances. This
run broke them down on the release 1.0 layout, read the repaired paths, and
rebuilt the layout from the floorplan with the fixes that the paths
justified. The rebuild is the trial layout below. It was built at four
threads from the flow of commit ec93d50 (the restitch's log line and the
thread default changed after it, which gives the same layout), and the
release run of 1.1 (run 08) rebuilt it from a clean checkout.

Breakdown of release 1.0
------------------------

``make hold-breakdown`` times the final layout on the hand-off parasitics,
which are extracted as sign-off extracts, in each mode at each corner. It
follows each chain of delay cells from its driver to its loads, and names the
check with the least slack at the loads as the one that bound it.

.. list-table:: Release 1.0 hold cells by class
   :header-rows: 1

   * - Class
     - Chains
     - Cells
     - Cells a chain
     - Binding check
     - Median requirement
     - Not needed on sign-off parasitics
   * - Input ports
     - 1,121
     - 2,966
     - 2.65
     - shift, fast
     - 34.8 ps
     - 22
   * - Output ports
     - 655
     - 1,491
     - 2.28
     - shift, fast (616), func, fast (39)
     - −4.3 ps
     - 702
   * - Scan links
     - 1,184
     - 1,674
     - 1.41
     - func, fast
     - −5.7 ps
     - 913
   * - Bank inputs
     - 992
     - 995
     - 1.00
     - func, fast
     - 7.1 ps
     - 147
   * - Register to register, one region
     - 26
     - 26
     - 1.00
     - func, fast
     - −14.3 ps
     - 26
   * - Register to register, two regions
     - 649
     - 813
     - 1.25
     - func, fast
     - −10.2 ps
     - 799
   * - Crossings
     - 455
     - 553
     - 1.22
     - shift, fast
     - −43.5 ps
     - 477
   * - On no hold path
     - 2
     - 2
     - 1.00
     -
     -
     - 2
   * - All
     - 5,084
     - 8,520
     - 1.68
     -
     -
     - 3,086

The requirement is the delay that a chain had to add at its binding check.
A negative median means that most chains of the class were not needed at
all on the sign-off parasitics, and 3,086 cells were not. No chain bound at
the slow corner. The class split of the first reading (1,090 input port
chains, 400 output, 1,160 scan, 910 bank, about 1,100 between registers)
was close, but the output ports and the crossings are larger, and the bank
inputs have 992 chains.

Paths read
----------

The typical input port chain (``line_data[15]`` to ``u_line_in.cap_data[15]``
in shift at the fast corner) needs 34.8 ps. The budget's reference register
and the capture register share the scan clock path down to the ``clk_line``
root mux, 96.0 ps early and 113.2 ps late, and an input delay gets no credit
for that shared part (17.2 ps). The derate on the 140 to 155 ps below the mux
that they do not share adds 14.7 ps, the hold uncertainty 8.0 ps and the
flop's hold time 6.3 ps. The port buffer and wire pay back 11.2 ps. In
functional mode the shared path ends at the root mux, so its pessimism is
small, but the reference register sits earlier on its own tree. On the
release tree stage's database ``line_data[48]`` kept 25.8 ps in functional
mode and 24.3 ps in shift, with the same two cells, so shift binds by a
little.

In the tree stage's log the hold repair found 2,305 ends that missed and
inserted 4,879 cells. On the global routes it found 116 and inserted 2,298,
and on the extracted routes 8 and inserted 1,304. The repair pads ends that
meet the margin narrowly and aims past the margin at the ends that miss.
``line_data[216]`` got an HB3 and an HB2 (54 ps at the fast corner) for a
requirement of about 30 ps, and kept 25 to 33 ps of slack in every check.

The scan links bound in functional mode, where the scan input's hold check
stays. Links between flops on one leaf buffer needed no cell. The chains
were stitched on the placement in bands that crossed leaf clusters and
regions, and every such link took one to five cells.

A bank input (``u_deinterleaver.bank_we[0]`` to ``u_bank0.u_macro/we_in``)
meets the bank's 50 ps hold time with the flop's 36 ps clock to output and a
31 ps wire and cell, less 17.5 ps of pessimism credit. The bank clock arrives
early, so the lead helps these inputs. The bank read path has 522 to 580 ps
of setup slack at the slow corner in functional mode and 632 to 660 ps at the
fast corner, so it needs no lead at all.

Fixes
-----

- The scan chains are stitched again once the trees stand, along the leaf
  clusters of each region (see the specification's scan section). Flops on
  one leaf are consecutive, and the ``clk_line`` chains cross between
  regions four times in all.
- The hold repair at the tree stage, on the global routes and on the
  extracted routes mends only the ends that miss its margin, and aims at the
  margin itself.
- ``HOLD_MARGIN`` stays at 5 ps. Sign-off's extraction read the deframer and
  decoder port trees 6.9 ps and 3.5 ps later than the router's at the slow
  corner (run 04). On the trial layout the router's last report gave +5.2 ps
  of hold and sign-off's parasitics +2.3 ps, so 2.9 ps of the margin went to
  that difference.

With the first fix alone on a copy of the release build, the scan links kept
118 cells and the total fell to 6,898. With the second fix alone at the tree
stage, the tree stage inserted 3,519 cells instead of 4,879.

Weighed and not taken:

- Port registers clocked earlier. Paths from the line capture registers
  keep 10 to 20 ps of hold slack at 404 ends at the fast corner, and from the
  decoder return registers at 113 ends, so an offset would move the delay
  onto them. Output registers could launch later only up to the latest
  tree, and the client outputs are three quarters of their own domain, which
  would move the mean with them.
- A different bank lead. A smaller lead needs more delay at the bank inputs,
  and a larger one would widen the skew window, which the banks already set
  at its early side.
- Functional input ports left without a hold check in shift, where the scan
  enable deselects their data pins. Sign-off keeps a clocked port's hold
  check, and at the top level other blocks' outputs switch at the scan clock
  edge, so the budget stays at a minimum delay of 0.

Trial layout
------------

.. list-table:: Hold cells by class, on sign-off's parasitics
   :header-rows: 1

   * - Class
     - Release 1.0 cells
     - Trial cells
     - Release 1.0 cells a chain
     - Trial cells a chain
   * - Input ports
     - 2,966
     - 2,189
     - 2.65
     - 1.97
   * - Output ports
     - 1,491
     - 618
     - 2.28
     - 1.52
   * - Scan links
     - 1,674
     - 13
     - 1.41
     - 1.00
   * - Bank inputs
     - 995
     - 730
     - 1.00
     - 1.00
   * - Register to register
     - 839
     - 94
     - 1.24
     - 1.01
   * - Crossings
     - 553
     - 80
     - 1.22
     - 1.19
   * - On no hold path
     - 2
     - 0
     - 1.00
     -
   * - All
     - 8,520
     - 3,724
     - 1.68
     - 1.54

The trial layout's masters are 620 HB1, 1,158 HB2, 1,910 HB3 and 36 HB4,
against 4,751, 1,743, 1,844 and 182. The input ports remain the largest
class, at about two cells a bit for the 35 ps above.

.. list-table:: Timing on sign-off's parasitics (trial: ``signoff run --only slack,electrical``)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Trial
   * - Setup, slow corner, func
     - +35.0 ps
     - +57.2 ps
   * - Setup, fast corner, func
     - +368.7 ps
     - +379.4 ps
   * - Setup, slow corner, shift
     - +939.3 ps
     - +937.1 ps
   * - Hold, fast corner, func
     - +9.2 ps
     - +3.1 ps
   * - Hold, fast corner, shift
     - +9.2 ps
     - +2.3 ps
   * - Hold, slow corner, func
     - +28.1 ps
     - +22.6 ps
   * - Hold, slow corner, shift
     - +28.1 ps
     - +15.4 ps
   * - clk_line insertion and skew (region report)
     - 328.2 ps, 47.9 ps
     - 326.2 ps, 44.9 ps
   * - clk_cli insertion and skew
     - 226.7 ps, 8.0 ps
     - 225.6 ps, 7.2 ps
   * - Placed instances
     - 71,877
     - 67,068
   * - Electrical check
     - pass
     - pass, 13 of 13 items

The hold slack fell to within a few picoseconds of zero at the fast corner,
as a repair that aims at its margin must. The release run (run 08) gives the
rest of the figures on the same layout.

Not checked
-----------

The breakdown's "not needed" count is first order: it ignores the change in
the driver's load and slew when a cell is removed. The trial's whole
sign-off was stopped after its first thirteen checks had passed, to give the
release run the machine; the release run then ran all of them. The hold cells
were not traced per chain through the tree stage's estimate, only on the
final layout.
