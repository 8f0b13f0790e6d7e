Revision 1, a metal-only change
===============================

Revision 1 makes the change of the specification's section Revisions on the
base's final routed database, with spare cells only. ``make ECO=eco1`` runs
``flow/eco.tcl`` on the base's ``final/snowbell_rfa.odb``. The stage sources
``eco/eco1/layout.tcl``, which finds every object from the registers that the
change names, takes the nearest free spares, moves their inputs off their
cluster's tie and wires them in. It then removes the wires of the touched
nets only, routes them again globally and in detail, and stops if any cell
was added, removed, moved, turned or resized. The RTL, testbench and model
change are the patches in ``eco/eco1``, which make applies to copies in
``build/flow/eco1/src``. The locked files are not edited.

Mapping
-------

The patch adds ``cfg_miss_limit != 3'd0`` to the framer's miss loss and
changes ``ID_VALUE`` to 0x5B7A0101. In the base netlist the miss loss has no
net of its own. The comparison of the miss count with the limit ends in one
``AO332x2`` gate, which also takes the loss of signal and feeds the lock and
the lock-loss event: its A term is the failed check with the comparison's
carry, its B term the failed check with a full miss count, and its C term
the loss of signal. The failed check enters the A and B terms on pins A1 and
B1. The limit registers give their inverted value (QN), so a NAND of the
three is 1 for every limit but 0.

.. list-table:: The patch on spare cells, run 11
   :header-rows: 1

   * - Function
     - Spare
     - Inputs
     - Output
   * - Limit is not 0
     - ``spare_7_4_nand3x1`` (``NAND3x1_ASAP7_75t_R``)
     - QN of ``u_counters_line.cfg_miss_limit[0]`` to ``[2]``
     - ``eco1_miss_limit_set``
   * - Failed check that counts
     - ``spare_7_7_and2x2`` (``AND2x2_ASAP7_75t_R``)
     - the failed check (``_041224_``), ``eco1_miss_limit_set``
     - ``eco1_miss_counted``, to pins A1 and B1 of the loss gate ``_082351_``
       in place of the failed check
   * - ID bit 0
     - ``spare_47_8_or2x2`` (``OR2x2_ASAP7_75t_R``)
     - bit 0's read logic (``_041023_``), the ID read term (``_041032_``)
     - ``eco1_id_revision``, to the first hold delay cell of
       ``u_apb_regs.apb_prdata[0]``

The ID read term is the net that the eleven read-data bits which are 1 in
ID share and no bit that is 0 in ID has, an ``AND5`` with eleven loads. Bit
0's read logic takes it ahead of its hold delay cell, so the new input keeps
that bit's hold repair. The script's first version took the line-ack select
(20 loads), which bits 0 to 7 share too, because it searched only bits 8 to
31. It now searches all 32, and sign-off's equivalence check proved the
result.

The two clusters used are 16 um from the loss gate and 4.5 um from bit 0's
delay cell. The limit registers stand in the counters, so their three nets
run to the framer's cluster.

Frozen figures
--------------

.. code-block:: text

   PASS  frozen       10 of 10 items passed
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 11

The 11 nets are those that the patch touches: the three limit register
outputs, the failed check, the two new nets of the framer, bit 0's read
logic, the ID read term, the new bit 0 input, and the tie nets of the two
clusters. The router moved no other net, on each of the three layouts that
the change was made on. The sign-off configuration
(``signoff/snowbell_rfa_eco1.toml``) bounds ``nets_rerouted`` at 11 for that
reason, and the other four figures at 0.

``make ECO=eco1 eco-layers`` compares the signal wiring of the base's and
revision 1's final DEF:

.. code-block:: text

   Signal wiring changed on 11 nets
     layer     nets  pieces removed  pieces added
     M1          11              21            22
     M2          11              79           100
     M3          11              41            71
     M4           7              15            38
     M5           5               8            28
     M6           3               7            10
     M7           1               2             2

V7, M8, V8 and M9 carry only the grid and are unchanged, as the frozen check
shows. The special nets and the components of both DEF files are the same
byte for byte.

Slack before and after
----------------------

Sign-off timed both layouts in the release run (run 11). The endpoints whose
worst slack moved by more than 0.5 ps are those behind the changed nets and
a few that share their wiring or the scan clock's extraction near them. The
patched paths, worst slack per endpoint in ps:

.. list-table:: Patched endpoints, base and revision 1
   :header-rows: 1

   * - Endpoint
     - Check
     - Base
     - Revision 1
   * - ``u_framer.locked``
     - setup, func, slow
     - +292.0
     - +298.1
   * - ``u_framer.started``
     - setup, func, slow
     - +325.3
     - +327.1
   * - ``u_framer.row_valid``
     - setup, func, slow
     - +305.1
     - +306.4
   * - ``u_framer.hunt_advance``
     - setup, func, fast
     - +662.7
     - +663.5
   * - ``u_apb_regs.apb_prdata[0]``
     - setup, shift, slow
     - +5,202.9
     - +5,158.1
   * - ``u_apb_regs.apb_prdata[0]``
     - hold, shift, fast
     - +23.9
     - +41.1

The framer's paths gained 1 to 6 ps. Their paths were not read, so the cause
is not known. Bit 0 of the
read data lost 45 ps of setup and gained 17 ps of hold in shift, through
the ``OR2x2`` ahead of its delay cell. No spare delay cell was needed. The
worst slack of the block is the same in both layouts: +72.2 ps of setup at
the slow corner and +0.7 ps of hold at the fast corner, on paths that the
change does not touch.

Checks
------

The equivalence check of revision 1 against the netlist synthesized from
the patched RTL passed on each layout. The patched testbench runs in CI
(``make eco-bench``), and ``make eco-bench-bad`` shows its checks failing on
the revision 0 RTL and on three one-line mutants of the patched framer.
