First placement of the memory derivative
========================================

The memory derivative was first placed with the settings of commit cf36aed
(``make GRADE=sram64 place``): revision 1's patched RTL with the two-SRAM
bank wrapper of eco/sram64, at 1,000 and 1,250 ps, in the base's outline.
Every setting other than the SRAM's name, the derated SRAM and the hold
margin is the base's. The floorplan stacked each bank's halves as the
specification derives in the section Memory derivative, with the lower half
flush with the south core edge and the upper half flipped at 44.184 um.
Synthesis, floorplan and placement took about two minutes on four threads.

.. code-block:: text

   u_bank0.u_low MY at (  55.728   2.160)
   u_bank0.u_high R180 at (  55.728  44.184)
   u_bank3.u_low R0 at (  82.512   2.160)
   u_bank3.u_high MX at (  82.512  44.184)
   bank row from 55.728 to 230.128 um, 28.208 um short of the east core edge

   placed cells   62995 (taps 6215 more)
   cell area      10741.4 um2
   slvt share     2.7%
   wns            42.2 ps
   tns            0.0 ps
   overflow       none

The derivative places 1,435 cells more than the base's placement of the same
commit (61,560), with 96.4 um2 more cell area. The added cells were not
sorted by net, so how many of them drive the address, ``we`` and ``ce`` nets,
which now reach two SRAMs in each bank, is not known.

The placement's density picture (``make GRADE=sram64 picture``) was drawn
from the same placement rebuilt from commit cf36aed in a folder of its own,
which gave the same summary. The sixteen SRAMs stand in the base's eight
columns. The cells fill the band above the row, the east strip and the
north-east, while the north-west corner, the middle of the north edge and
part of the west strip beside the row stay sparse.

.. image:: images/sram64_place_density_run19.png
   :width: 640

Congestion
----------

The global route of the placement left no overflow on any layer
(``make GRADE=sram64 congestion``, OpenROAD's global router on the placement
DEF with the flow's layers and no capacity cuts). The base's placement of
the same commit, routed the same way, is given beside it.

.. list-table:: Global route usage by layer, placement, no overflow in either
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Layer
     - Derivative usage
     - Derivative overflow
     - Base usage
     - Base overflow
   * - M2
     - 25.1%
     - 0
     - 25.5%
     - 0
   * - M3
     - 28.5%
     - 0
     - 28.2%
     - 0
   * - M4
     - 11.2%
     - 0
     - 12.4%
     - 0
   * - M5
     - 6.1%
     - 0
     - 6.4%
     - 0
   * - M6
     - 7.4%
     - 0
     - 6.6%
     - 0
   * - M7
     - 0.9%
     - 0
     - 0.7%
     - 0

.. image:: images/sram64_place_congestion_run19.png
   :width: 640

The map is warmest over the hunter and the compactor above group A and over
the deframer in the north-east, as in the base, and at the mouths of the
pair channels, where the bank nets turn north. No bin reaches overflow. Over
the whole block M6 usage is 0.8 points higher and M4 1.2 points lower than
the base's. The two maps were compared by eye, not bin by bin.

Paths
-----

``make GRADE=sram64 path-families`` reports the worst setup path of each
family on the placement, with ideal clocks at the slow corner in functional
mode, and the bank read paths from each half apart. Families within 200 ps
of failing are listed.

.. list-table:: Setup at placement, ideal clocks, slow corner, by family
   :header-rows: 1
   :widths: 50 25 25

   * - Family
     - Derivative
     - Base, same commit
   * - ``u_line_in`` to ``u_compactor``
     - +42.2 ps
     - +51.8 ps
   * - ``u_hunter``
     - +46.7 ps
     - +46.9 ps
   * - ``u_counters_line``
     - +92.2 ps
     - +81.2 ps
   * - ``u_deinterleaver``
     - +128.4 ps
     - +178.5 ps
   * - ``u_dec_port`` to ``u_deframer``
     - +129.3 ps
     - +99.5 ps
   * - ``u_deframer``
     - +130.3 ps
     - +141.5 ps
   * - ``u_compactor``
     - +145.0 ps
     - +80.6 ps
   * - ``u_counters_line`` to ``u_hunter``
     - +196.8 ps
     - +151.4 ps
   * - Bank read, lower halves (``u_low``)
     - +499.5 ps
     - 
   * - Bank read, upper halves (``u_high``)
     - +552.0 ps
     - 
   * - Bank read, base SRAMs (``u_macro``)
     - 
     - +486.3 ps

The worst paths are the base's families, moved by a few ps each way by the
placement. The bank reads keep about half a cycle to spare from either
half. The lower halves' reads are the longer ones, since their outputs start
at the foot of the column, up to 42 um further from the capture registers
above the row than the base's.

Verdict
-------

No overflow, and the worst path +42.2 ps with ideal clocks, so the
placement went on to the clock trees and routing without a change of
setting (run 20).
