First placement of the 1.1 GHz grade
====================================

The 1.1 GHz speed grade was first placed at 909 ps on the line clock and
1,136 ps on the client clock with every other setting of the 1.0 GHz base,
from revision 1's patched RTL (``make GRADE=1100 place``). The placement
inputs of this run are those of commit 9b24ceb, whose grade settings add
only the two periods at this stage. Synthesis, floorplan and placement took
under two minutes on four threads.

Synthesis gave 55,561 cells, 124 fewer than the base's 55,704 at 1,000 ps,
and 5.4% SLVT against 3.7%. The floorplan's sizing put the same 56.0% on the
fixed outline.

Paths
-----

Placement met timing. The placement stage's own repair left the worst
``clk_line`` path at +5.2 ps with ideal clocks, against +46.9 ps for the
base, so the grade lost 41.7 of the 91 ps by which the period shrank. Every
path within 100 ps of failing belongs to one of two families, the same two
that lead the base's route-stage report:

.. list-table:: Setup at placement, ideal clocks, slow corner, by family
   :header-rows: 1
   :widths: 40 30 15 15

   * - Endpoints
     - Start
     - Ends listed
     - Worst
   * - ``u_compactor.packed_count``
     - ``u_line_in.cap_strip``
     - 5
     - +5.2 ps
   * - ``u_hunter.count_over``
     - ``u_hunter.search_set[0]``, ``[1]``
     - 16
     - +21.5 ps
   * - ``u_compactor.packed_base``
     - ``u_line_in.cap_valid``
     - 11
     - +35.7 ps
   * - ``u_hunter.count_low``
     - ``u_hunter.search_set``
     - 124
     - +48.2 ps
   * - ``u_compactor.chunk``
     - ``u_line_in.cap_strip``
     - 37
     - +70.0 ps
   * - ``u_hunter.match_vector``
     - ``u_hunter.search_set``
     - 6
     - +92.2 ps

The compactor family is a carry chain of full adders from the strip flags
into the packed count (29 cells on the worst path), and the hunter family is
the popcount of each search offset behind the high-fanout ``search_set``
registers. Most cells on the worst path of each family are SLVT already.
Nothing failed, so no setting was changed for setup before the clock trees.

.. code-block:: text

   placed cells   61286 (taps 6215 more)
   cell area      10631.5 um2
   slvt share     3.4%
   wns            5.2 ps
   tns            0.0 ps
   overflow       none

The clock trees of this placement then failed the insertion target, which
run 13 records.
