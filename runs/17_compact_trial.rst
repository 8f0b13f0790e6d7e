First full pass and trial sign-off of the compact derivative
============================================================

The placement of run 16 went on through the clock trees, routing and fill
with no change of setting (``make GRADE=compact gds layout-picture``, commit
08406f1's settings). The whole flow, synthesis to GDS, took about seven
minutes on four threads. The layout was then signed off on its own
(``signoff run signoff/snowbell_rfa_compact.toml -j 4``, without
``--record``), and the project's checks were run on it.

Clock trees
-----------

The tree builder's leaf clusters stayed at the base's 56 sinks. The limit
binds only where the registers are sparse enough for 56 sinks to meet the
leaves' slew aim of 37.5 ps. In the denser regions a leaf closes on the
slew aim first, so the leaf count follows from the sink count and the
density alone, and the levels follow from the leaf count. No other limit
was tried, since every target of the region report passed, with 10.5 ps to
spare on the insertion delay on the hand-off parasitics.

.. list-table:: Trees at the tree stage, by region
   :header-rows: 1
   :widths: 20 16 16 16 32

   * - Region
     - Sinks
     - Leaves
     - Levels
     - What closes a leaf
   * - ingress
     - 5,687
     - 107
     - 5
     - the 56-sink limit, on 82 leaves
   * - banks
     - 3,273
     - 140
     - 4
     - the slew aim, about 23 sinks
   * - decport
     - 1,029
     - 38
     - 3
     - the slew aim, about 27 sinks
   * - deframer
     - 5,231
     - 203
     - 3
     - the slew aim, about 26 sinks
   * - ungated root
     - 220
     - 22
     - 3
     - the slew aim

.. code-block:: text

   clock     region       trunk   sinks  flops  banks insertion      mean     skew  result
   clk_line  ingress       52.7    5687   5687      0     325.5     320.6      9.3  pass
   clk_line  banks         52.6    3273   3265      8     339.5     326.4     56.6  pass
   clk_line  decport       52.7    1029   1029      0     335.6     331.5      9.3  pass
   clk_line  deframer      52.7    5231   5231      0     333.3     331.0      5.6  pass
   clk_line  ungated          -     220    220      0     329.3     328.2      2.3  pass
   clk_line  all              -   15440  15432      8     339.5     326.2     56.6  pass
   clk_cli   all              -     666    666      0     229.6     227.2      9.7  pass

The region report above reads the hand-off SPEF, which OpenROAD extracts
from the final DEF as sign-off does (``make GRADE=compact region-report
REGION_SPEF=...``). On the router's own extraction the same layout reads
333.6 ps of ``clk_line`` insertion and 54.5 ps of skew.

.. image:: images/compact_clock_tree_run17.png
   :width: 640

Routing and hold
----------------

Global routing left no overflow, and the router ended with no marker. The
router read +105.1 ps of setup at the slow corner and +7.1 ps of hold at
the fast corner after its repair on the extracted routes, which aimed at the
7 ps margin. Sign-off read +3.9 ps, so the derivative lost 3.2 ps between
the router's extraction and sign-off, against 4.5 ps on the base, and keeps
more than the +2 ps aimed at. The worst hold path at the fast corner is a
decoder output register fed from the deinterleaver's capture register, in
both modes.

The flow's own fast-corner report in shift mode read −2.2 ps on the client
output ports, where sign-off reads +42.2 ps. The two take the mean-arrival
reference of the client output budget at different registers. The flow's
report reads the constraints before the SPEF, so its reference was taken on
placement parasitics and fell on ``u_dec_port.dec_out_data[143]``. Sign-off
takes it on the extracted routes, at
``u_deinterleaver.g_lane[3].prefetch[1][97]``. The flow's report is not used
for sign-off figures and does not change the layout.

.. image:: images/compact_layout_run17.png
   :width: 640

Sign-off
--------

.. code-block:: text

   PASS  frozen       1 of 1 items passed, 221 s
   PASS  equiv        6 of 6 items passed, 497 s
   PASS  slack        42 of 42 items passed, 766 s
   PASS  power        5 of 5 items passed, 1269 s
   PASS  bench        18 of 18 items passed, 1276 s
   PASS  ir           2 of 2 items passed, 1783 s

Of the sign-off's 30 checks 29 passed. Only ``record`` failed, because the
run was made without ``--record`` and the sign-off record (``signoff.csv``)
has no row for the derivative, so the command printed SIGNOFF FAIL, as
expected for a trial.

.. list-table:: Worst slack at sign-off by mode and corner
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Check
     - func, SS
     - func, FF
     - shift, SS
     - shift, FF
   * - Setup, registers
     - +114.8 ps
     - +382.7 ps
     - +5,341.9 ps
     - +5,648.4 ps
   * - Hold, registers
     - +18.9 ps
     - +3.9 ps
     - +18.9 ps
     - +3.9 ps
   * - Hold, output ports
     - +93.0 ps
     - +48.5 ps
     - +94.5 ps
     - +42.2 ps

Pin order item
--------------

The sign-off's frozen ``pin_order`` item was tried on this layout with a
temporary copy of the configuration. It failed with 595 changes on the north
edge, each a pin that now follows another pin along the edge than in the
base. The return port (``dec_in_*`` on M7) and the decoder output lanes
(``dec_out_*`` on M5) interleave differently along the shorter edge, while
the lanes stay over their bank pairs. The item could hold only if every pin
kept its neighbours, which the shorter north edge does not allow at the same
pin pitch per lane. The configuration therefore keeps the ports only, and
the project's port order check stands in for the item.

The project's checks
--------------------

Every project check passed on the derivative, and every failing copy was
found as it must be:

- the region report, whose figures on the hand-off SPEF stand under Clock
  trees
- SLVT share (3.9%) and utilization against 64% (64.0%), with the compact
  layout read against 56% as the utilization check's failing case
- the four-state check
- scan shift through all 16 chains, and the netlist trace of every chain
  with its failing copies
- the floorplan and scan targets with the new outline item
- the gap count proof
- the counter and gated-clock benches
- power while the line hunts, 27.47 mW against 74.21 mW on the workload,
  with the closed regions at 0.31 mW against 20.25 mW, and its failing copy
- the hand-off views timed alone, every mode and corner within 1 ps of
  sign-off, and the views' read-back with its failing copies
- the hold-cell breakdown (3,996 hold cells) with its failing copy
- leakage (1.673 mW at SS and 1.104 mW at TT) with its failing copy
- the port order check with its failing copies

The utilization check first failed on the derivative, because it held the
base's 56% as its target. It now takes the planned utilization from the
settings.

Spare reach into the channels
-----------------------------

The channels keep the base's width and hold the bank input registers, so
they hold no spares, as in the base. Their cells' nearest clusters stand in
the strips and in the band above the row. Measured from each channel cell's
origin to the nearest cluster centre, they lie 25.8 to 46.9 um away at the
median by channel and 82.1 um at most. The same measure reads 38.4 to
55.7 um and 88.8 um on the base. The specification gives about 86 um at most
for the base (section Spare cells), taken by another measure, so the
derivative's 82.1 um is below both. A patch in a channel costs up to about
60 ps of wire.
