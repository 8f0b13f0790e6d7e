clk_line insertion delay at its limit
=====================================

The region report of run 02 gives a clk_line insertion delay of 350.0 ps
against the specification's 350 ps, which the report counts as a miss, with a
skew of 78.5 ps against 80 ps. Its figures are late arrivals at the slow
corner with the constraints' 5% derate and parasitics extracted from the
routes. This run looked for the cause and tried one change of the clock
stage, which was not kept.

Where the delay goes
--------------------

.. list-table::
   :header-rows: 1

   * - Piece
     - Figure
   * - Port to root mux to the four gates and the ungated root
     - 52.4 to 52.9 ps, with a 60 ps slew at the mux output
   * - Gate output
     - about 21 ps, 31 ps for the banks gate
   * - Balancing delay cells (BUFx2, about 20 ps each)
     - ingress 5, ungated 5, decport 2, deframer 2, banks none
   * - Trees from the gate, without those cells
     - banks about 257 ps, deframer 230 ps, decport 215 ps

The bank tree sets the balancing target for every other tree. All four bank
pair buffers hang on one net near the top of that tree, driven by a BUFx8 at
x = 124 um, through long wires to the pin channels. That buffer takes 58.8 ps
where its parent takes 39 ps, and the bank registers went from 490.9 ps to
512.8 ps on the placement estimate once the banks were hung on.

Balancing works on the placement estimate, but the long clock wires are
routed on M6 and M7 and come out faster, by a different amount for each tree.
Trees balanced to the bank tree end up later than it after routing, so the
latest sinks after extraction are the ungated branch and ingress.

.. list-table::
   :header-rows: 1

   * - Region
     - Estimated mean
     - Extracted mean
     - Shift
   * - banks
     - 356.2 ps
     - 331.4 ps
     - −24.8 ps
   * - decport
     - 350.8 ps
     - 325.4 ps
     - −25.4 ps
   * - deframer
     - 360.2 ps
     - 343.5 ps
     - −16.7 ps
   * - ungated
     - 361.8 ps
     - 348.0 ps
     - −13.8 ps
   * - ingress
     - 355.1 ps
     - 345.7 ps
     - −9.4 ps

The clock wire layer of the estimate changed nothing (M3 and M5 gave the same
figures), and limiting clock routing to M6 and M7 moved the estimate by only
3 to 7 ps.

Trial and result
----------------

The trial fed each bank pair through its own BUFx8 and never delayed a tree
past the latest one. Insertion fell to 338.1 ps, but two pairs ended up fed
from the gate output, which loads the ICGx1, and the bank clock pins spread
from 223.7 ps to 279 ps, so skew rose to 95.1 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - Trial
   * - clk_line insertion
     - 350.0 ps
     - 338.1 ps
   * - clk_line skew
     - 78.5 ps
     - 95.1 ps
   * - clk_cli insertion
     - 225.5 ps
     - 224.6 ps
   * - Setup WNS, slow, func
     - +28.4 ps
     - +26.9 ps
   * - Hold WNS, fast, func
     - +9.8 ps
     - +7.0 ps

The trial missed skew, so the clock stage was left as it was, and the
insertion delay stands in the pending list at 350.0 ps.

Next step
---------

Feed each bank pair from a second-level tree net whose driver sits near its
channel, through a light buffer beside that driver, and never from the gate
output. Keep the rule that no tree is delayed past the latest one, and set the
bank pins' lead so that it holds after routing. Placement estimates that
follow the extraction rules would remove the 10 to 25 ps error that the
balancing inherits.
