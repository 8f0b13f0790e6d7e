Third layout and trial sign-off of the memory derivative
========================================================

The third layout took the review's fixes (commits ddfcc16 to abe67e8): the
hold stage on sign-off's extraction pads with the kit's hold cells, the
spare clusters' sites stand 1 um clear of the bank row's keep-out, the
views' notes name the SRAM cell and count, and the floorplan check reads the
M4 wide-metal spacing from the technology LEF. It was built and signed off
on its own (``make GRADE=sram64 signoff-layout``, commit ddfcc16's flow, no
``--record``), with every project check of the layout after it. The flow
took about ten minutes on four threads, the sign-off 3,194 s beside a CI
run.

Result
------

.. code-block:: text

   SIGNOFF FAIL snowbell_rfa_sram64 (not signed off): 29 passed; failed: record;
   not applicable: antenna, rebuilt, levels, faults

Only ``record`` failed, since the run was made without ``--record`` and
``runs/signoff.csv`` had no row for the derivative. Every other check
passed, ``frozen`` with its four items (ports, pins, pin order and outline
against the base's final DEF), ``design`` with the layout's SRAM in the
macro list, ``sdc`` with ``fakeram_256x64`` derated by name, ``drc`` with no
marker, and ``slack`` with all 42 items. Every project check passed on the
layout, each failing copy failed as it must, and the script's exit 1 came
from the sign-off's ``record`` alone.

Hold
----

The layout needed little of the hold stage. On sign-off's extraction the
routed design read -0.45 ps on four ends, which took four hold cells, where
the second layout (run 21) had read -12.3 ps on 363. The router's
extraction had given +7.1 ps on both. How much the stage must mend
therefore changes from layout to layout, with the tree's routes.

.. code-block:: text

   holdeco: Before repair: hold -0.45 ps, setup 44.75 ps
            Found 4 endpoints with hold violations.
            Inserted 4 hold buffers.

.. list-table:: Sign-off figures of the third layout
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Functional
     - Shift
   * - Setup, SS
     - +45.0 ps
     - +939.3 ps
   * - Hold, FF
     - +4.5 ps
     - +4.5 ps
   * - Hold, SS
     - +23.9 ps
     - +16.9 ps

Other figures
-------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Placed cells, cell area
     - 69,663, 11,373.2 um2
   * - Utilization
     - 56.1% (16 SRAMs 11,235.8 um2)
   * - Wire length, router markers, DRC
     - 582,308 um, 0, 0
   * - ``clk_line`` insertion and skew, with 16 SRAM clock pins
     - 332.8 ps, 58.8 ps
   * - ``clk_cli`` insertion and skew
     - 257.4 ps, 11.2 ps
   * - Static IR drop
     - 1.97% (13.8 mV), 3 mW for each of 16 SRAMs
   * - Power on the workload, sign-off
     - 140.8 mW, of which 88.8 mW in the SRAMs with their 3 mW each
   * - Power while the line hunts
     - 28.9 mW against 94.4 mW on the workload; the closed regions
       20.13 to 0.31 mW
   * - Hold cells, of which at bank inputs
     - 4,276, 906
   * - SLVT share
     - 3.0%
   * - Spare cells
     - 918 in 51 clusters, 22.9 um apart at most
   * - Hand-off views timed alone
     - every endpoint within 1 ps of sign-off

The IR drop stays below the 3% limit with 48 mW of SRAM load, 0.2 points
above the specification's estimate of 1.8 to 1.9%. Both it and the power
are estimates, since the SRAMs' power is their Liberty's and the limits'
3 mW each. The release run (run 23) builds this layout again from a clean
checkout.
