First placement of the compact derivative
=========================================

The compact derivative was first placed at 64% utilization with the settings
of commit 08406f1 (``make GRADE=compact place``): revision 1's patched RTL at
1,000 and 1,250 ps, a 238.032 x 148.770 um core in a 244.944 x 153.090 um
die, and the bank row placed for a 23 um east strip, as the specification
derives in the section Compact derivative. Every other setting is the base's.
Synthesis, floorplan and placement took under three minutes on four threads.

The floorplan put the row from x = 43.2 to 217.6 um, with a west strip of
39.74 um and an east strip of 23.89 um. The floorplan check passed every
target on the stitched placement, with 62.2% utilization before the clock
trees and hold repair.

.. code-block:: text

   placed cells   61504 (taps 5505 more)
   cell area      10631.7 um2
   slvt share     1.7%
   wns            20.3 ps
   tns            0.0 ps
   overflow       none

Congestion
----------

The global route of the placement left no overflow on any layer
(``make GRADE=compact congestion``, OpenROAD's global router on the
placement DEF, with the flow's layers and no capacity cuts). The base's
placement of release run 15, routed the same way, is given beside it.

.. list-table:: Global route usage by layer, placement, no overflow in either
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Layer
     - Derivative usage
     - Derivative overflow
     - Base usage
     - Base overflow
   * - M2
     - 31.8%
     - 0
     - 25.5%
     - 0
   * - M3
     - 32.8%
     - 0
     - 28.2%
     - 0
   * - M4
     - 16.1%
     - 0
     - 12.4%
     - 0
   * - M5
     - 8.6%
     - 0
     - 6.4%
     - 0
   * - M6
     - 7.3%
     - 0
     - 6.6%
     - 0
   * - M7
     - 1.2%
     - 0
     - 0.7%
     - 0

.. image:: images/compact_place_congestion_run16.png
   :width: 640

The map is warmest over the hunter and the compactor above group A, over the
deframer in the north-east, and at the mouth of the channel between
``u_bank1`` and ``u_bank2``, and nowhere reaches overflow. Usage rises by
about a fifth on every layer, in line with the smaller area. The base's map
was written too but not compared cell by cell.

Where the units landed
----------------------

.. image:: images/compact_place_regions_run16.png
   :width: 640

The east strip held the client FIFO, with 76.7% of its cell area there and
21.0% in the band above group B, toward the return pins (the base: 82.3% and
17.6%). The compactor put 62.8% of its area in the west strip and 36.9% in
the band above group A (the base: 78.5% and 21.5%), and the hunter stood
above group A (95.5%), as planned. The deframer stayed above group B (98.5%),
and the deinterleaver kept 53.7% of its area in the channels.

Paths
-----

Every ``clk_line`` path within 100 ps of failing belongs to the families that
lead the base's placement. The compactor's carry chain now leads, with its
cells spread between the west strip and the band above it.

.. list-table:: Setup at placement, ideal clocks, slow corner, by family
   :header-rows: 1
   :widths: 50 16 17 17

   * - Endpoints
     - Ends listed
     - Worst
     - Base (run 15)
   * - ``u_compactor.packed_count``
     - 5
     - +20.3 ps
     - +97.9 ps
   * - ``u_compactor.packed_base``
     - 18
     - +34.6 ps
     - +51.8 ps
   * - ``u_hunter.count_over``
     - 16
     - +36.6 ps
     - +46.9 ps
   * - ``u_counters_line.count``
     - 13
     - +53.2 ps
     - +81.2 ps
   * - ``u_hunter.count_low``
     - 132
     - +62.5 ps
     - +64.9 ps
   * - ``u_compactor.chunk``
     - 16
     - +121.2 ps
     - +80.6 ps

Nothing failed and the route had no overflow, so the layout went on to the
clock trees and routing with no change (run 17).
