clk_line tree redesign
======================

Run 02 met the specification's clk_line insertion delay of 350 ps only to the
rounding of the region report (350.0 ps), with a skew of 78.5 ps against
80 ps. Run 03 found two causes: the long bank tree set the balancing target
for every other tree, and the trees were balanced on the placement estimate,
which misses each tree's routes by its own 10 to 25 ps. This run redesigned
the tree from those causes, aiming at 320 ps of insertion and 70 ps of skew
after routing. Every design below was carried through the tree stage,
routing and extraction on the stitched placement of RTL commit ff16b2e, and
judged by the region report on the routed layout (late arrivals at the slow
corner with the 5% derate). Routing takes about a minute here, so no design
was judged on the global route alone.

Where the time went
-------------------

In run 02 the deframer's latest register saw the clock 347 ps after the
port. The trunk to the gates took 53 ps, the ICGx1 gate 21 to 31 ps, two
balancing cells 40 ps, and the tree from its root buffer beside the gate
233 ps, through three single-fanout buffers that only carried the clock
about 100 um each towards the east. The bank tree was 257 ps from its gate,
with a buffer at 124 um that drove the four bank pairs through long wires
and took 72 ps.

Designs tried
-------------

.. list-table:: Region report after routing and extraction, in ps
   :header-rows: 1
   :widths: 40 10 10 8 8 8 8 8

   * - Design
     - Insertion
     - Skew
     - Ingress mean
     - Banks mean
     - Decport mean
     - Deframer mean
     - Ungated mean
   * - Run 02: trees from the gates, balanced on the estimate
     - 350.0
     - 78.5
     - 345.7
     - 331.3
     - 325.4
     - 343.5
     - 348.0
   * - 1: spines to the banks, decport and deframer, balanced on the
       estimate
     - 326.7
     - 63.1
     - 309.4
     - 302.0
     - 318.4
     - 323.3
     - 291.6
   * - 1a: design 1 with a repeater every 125 um of spine
     - 331.5
     - 46.0
     - 309.1
     - 324.5
     - 328.4
     - 320.9
     - 311.9
   * - 1b: design 1 with two taps a region, split at the median
     - 340.0
     - 53.2
     - 309.7
     - 328.9
     - 330.6
     - 337.6
     - 312.0
   * - 1c: design 1 with BUFx24 spine cells and BUFx24 in the trees
     - 365.1
     - 62.3
     - 347.6
     - 346.5
     - 341.7
     - 361.3
     - 335.1
   * - 2: design 1 with ICGx2 gates and a BUFx12f spine driver
     - 318.7
     - 62.3
     - 291.6
     - 295.3
     - 315.0
     - 315.2
     - 292.9
   * - 3: design 2, balanced again on the extracted routes
     - 321.8
     - 45.8
     - 313.0
     - 315.0
     - 308.7
     - 317.9
     - 313.2
   * - 3, without the spines' unused wide rule (kept)
     - 322.1
     - 45.7
     - 311.1
     - 315.6
     - 308.8
     - 313.1
     - 315.7
   * - 3a: design 3 with sink clusters of 32 registers
     - 343.0
     - 67.9
     - 314.0
     - 331.1
     - 324.6
     - 338.9
     - 313.2
   * - 3b: design 3 with a 35 ps slew aim for the tree builder
     - 340.3
     - 62.4
     - 312.4
     - 316.1
     - 328.4
     - 336.8
     - 306.2
   * - 3c: design 3 with the upper tree nets on M6 and M7 only
     - 325.2
     - 49.4
     - 313.5
     - 314.9
     - 320.9
     - 321.8
     - 312.8

Design 1 gives each far region a spine: a buffer beside the gate drives a
wire on M6 and M7 to a buffer at the mean place of the region's registers,
and the tree builder starts there. The spines run on M6 about 2 um north of
the bank row, so they take no pin channel track. Designs 1 to 3 gave the
spines a rule of twice the width and spacing, but the router wrote every
segment at the least width, without the rule's spacing, because
the kit allows M6 and M7 only at 32 nm or at 160 nm and more, with cuts as
wide as the metal. Both extractions agree, at 3.18 kohm for the deframer's
spine, the resistance of the least width. The kept design drops the rule,
which moved the figures by the router's own variation only. The deframer's 243 um spine costs 48 ps of wire and leaves a
150 ps edge at its end, about 0.4 ps per micron with the end buffer, against
about 0.6 ps in the tree's own branches. The bank pairs now hang on bank tree
nets near their channels. Insertion fell by 23 ps and skew by 15 ps.

The variants of design 1 lost time. A repeater halfway added more time on the
spine (61 against 48 ps) than it saved at the end buffer (13 ps). Two taps a region
loaded the spine with two far ends, and the BUFx24 cells made the tree
builder add levels. These were not kept.

Cell changes were first weighed on design 1's extracted layout by swapping
masters in a timing session. ICGx2 gates took 6.4 to 6.8 ps off every spine
region, ICGx3 and ICGx4 less, a BUFx12f spine driver 0.7 ps, and BUFx24 at
either end of a spine added time. A buffer after the root mux cut the slew
at the gates from 61 to 15 ps but brought them their clock 6 to 7 ps later,
which left the regions no earlier, so the mux output stays as it is. Gates
of ICGx4 driving the spines themselves were also tried and gave a later
estimate (489 against 466 ps), and the wider cells overlapped their
neighbours. Design 2 takes ICGx2 and the BUFx12f driver.

Design 2 still balanced on the placement estimate, which put the decoder
port's delay cell at the far end of its spine, where a 91 ps edge made it
cost 40 ps, and left ingress, banks and ungated 20 to 25 ps earlier than the
deframer. Design 3 keeps the spines and changes the balancing. The tree
stage balances on the estimate to within 10 ps below the latest tree, with
each spine's delay cells ahead of its driver. After detailed routing the
route stage extracts the wires, tops each tree up with delay cells beside its
root while a further cell keeps it within 3 ps of the latest tree's mean,
checks the bank pins' 30 ps lead, and routes the new cells. The first form of
that rule added a cell when it brought a tree closer to the target, and put
the decoder port 10 ps past the deframer (330.9 ps). Never passing the
latest gave 321.8 ps, with 45.8 ps of skew.

The tree builder's own settings were tried last on design 3. Smaller sink
clusters and a sharper slew aim both made the far trees deeper, and keeping
the upper nets on M6 and M7 made them longer, so design 3 stands with the
builder's defaults.

Result
------

Design 3 was kept. The figures above come from the router's own extraction,
which the route stage also balances on. Sign-off extracts the same routes
with OpenROAD, and on design 3's layout with the wide rule that put the
deframer 6.9 ps later and the decoder port 3.5 ps later, with the other
regions within 1 ps. The release run's region report therefore reads the
hand-off SPEF, which is extracted as sign-off extracts, and its figures are
in run 05. The route stage still balances on the router's extraction, so
the deframer ends up the latest tree by that difference.

The insertion delay meets the specification's 350 ps with over 20 ps to
spare in both extractions, and the estimate error can no longer take that
margin, since the last balancing step works on the extracted routes. It
misses the 320 ps aim by 2 ps in the router's extraction and by about 9 ps
in sign-off's. The latest registers are the deframer's far south-east corner
and the banks region's registers above the bank row, and the deframer's
243 um spine and its three-level tree below set the figure.

.. list-table:: Before and after, from the sign-off run and the region report on sign-off's parasitics
   :header-rows: 1

   * - Figure
     - Run 02
     - Design 3, release run 05
   * - clk_line insertion
     - 350.0 ps
     - 328.2 ps
   * - clk_line skew, all sinks with the bank pins
     - 78.5 ps
     - 47.9 ps
   * - Gate trunk arrivals
     - 52.8 to 52.9 ps
     - 52.9 to 53.0 ps
   * - clk_cli insertion
     - 225.5 ps
     - 226.7 ps
   * - Clock skew, the sign-off command's own figure
     - 58.2 ps
     - 65.0 ps
   * - Clock buffers from the tree builder
     - 618
     - 612
   * - Balancing delay cells
     - 17
     - 11
   * - Spine buffers
     - none
     - 6
   * - Hold cells (HB1 to HB4 in the final DEF)
     - 8,279
     - 8,520
   * - Setup WNS, slow corner, func and shift
     - +39.5 ps and +628.6 ps
     - +35.0 ps and +939.3 ps
   * - Hold WNS, fast corner, both modes
     - +9.7 ps
     - +9.2 ps
   * - Setup WNS, fast corner, func
     - +373.9 ps
     - +368.7 ps
   * - Hold WNS, slow corner, both modes
     - +26.0 ps
     - +28.1 ps
   * - Power on the workload
     - 97.1 mW
     - 96.8 mW

The hold cells rose by 241, although the trees are shorter. The tree stage
mends hold on trees that it leaves up to 10 ps apart, and the top-up after
routing moves the decoder port by one delay cell, so the repair on the
extracted routes adds cells for paths whose clocks moved. This cause was
read from the stage counts and was not traced path by path. The sign-off
command's own skew figure rose from 58.2 to 65.0 ps while the region
report's fell, since the two count different pins; both are within 80 ps.

The picture below draws the release layout's routed clk_line wires by
region, with the regional gates at the clk_line pin on the west edge and the
three spines along the top of the bank row.

.. image:: images/clock_tree_run05.png
   :width: 800

Not done
--------

The tree's upper levels are the tree builder's. A hand-built H-tree under
each spine was not tried, and neither was a second spine to the deframer's
south-east corner, which holds its latest registers.
