First full pass and trial sign-off of the memory derivative
===========================================================

The placement of run 19 went on through the clock trees, routing and fill
with no change of setting (``make GRADE=sram64 signoff-layout`` on commit
cf36aed's flow, with the floorplan check of commit 0d05ff9). The whole flow,
synthesis to GDS, took about eight minutes on four threads. The layout was
then signed off on its own (``signoff run signoff/snowbell_rfa_sram64.toml
-j 4``, without ``--record``). The run found four faults, and each had its
fix before the next layout (run 21).

Clock trees
-----------

The SRAM clock pins are taken off the banks tree while it is built, so the
tree builder saw the bank registers alone, 3,267 sinks against the base's
3,263. It closed 146 leaves in four levels, about 22 registers a leaf,
against 118 leaves in the base. The leaf limit of 56 sinks binds in neither
layout. Each leaf closes on the slew aim of 37.5 ps first, and how many
registers that leaves to a leaf depends on how far apart they stand, which
was not measured in either layout. Each pair buffer then took four SRAM clock pins,
0.672 um apart at mid-channel, and reached the 30 ps lead with at most one
delay cell.

.. code-block:: text

   Bank clocks, bank registers at 481.4 ps, aiming at 451.4 ps
     u_bank0  u_bank3  from clknet_0_clock_tap_banks     0 delay cells, at  448.0 ps
     u_bank4  u_bank7  from clknet_0_clock_tap_banks     0 delay cells, at  444.7 ps
     u_bank1  u_bank2  from clknet_0_clock_tap_banks     0 delay cells, at  450.4 ps
     u_bank5  u_bank6  from clock_tap_banks              1 delay cells, at  444.5 ps

On the hand-off parasitics the region report gave ``clk_line`` 320.4 ps of
insertion and 58.0 ps of skew, with the sixteen SRAM clock pins counted in
the banks region (all within 350 and 80 ps).

Faults
------

.. list-table:: Faults of the first layout
   :header-rows: 1
   :widths: 30 40 30

   * - Found by
     - Fault
     - Fix
   * - The router's last check, 8 markers
     - Metal spacing on M4 between the halves of each bank, 0.024 um apart.
       Each SRAM's M4 obstruction covers its outline, and the kit asks
       0.072 um between metal wider than 0.024 um and any other M4 shape.
     - The upper halves stand 0.072 um above the lower ones (44.232 um),
       the next height with their pins on the M4 tracks
   * - Sign-off ``design``
     - The design description's list of macros still named
       ``fakeram_256x128``
     - The copy of the description that make writes for a layout names
       the layout's SRAM
   * - Sign-off ``frozen``, error
     - The base's final DEF, which the frozen items start from, could not
       be read without ``fakeram_256x128``'s LEF
     - The configuration lists the base's SRAM as a second macro
   * - Sign-off ``slack``
     - Hold at FF: -3.9 ps in both modes, from ``u_deinterleaver.dil_data``
       to ``u_dec_port.dec_out_data``, 94 endpoints in functional mode and
       95 in shift
     - A hold repair on the routed design with sign-off's extraction,
       below

Hold
----

The router's extraction gave +7.1 ps of hold at FF after its repair, and
sign-off -3.9 ps, 10.9 ps less, against 4.5 ps in the base. Every failing
end was a decoder port register fed from a bank register, and the paths are
a register and one inverter. The clocks differ. Timed with the hand-off
SPEF, which is extracted as sign-off extracts, the decoder port's register
took its clock 42.0 ps after the bank register. The router's extraction gave
15.1 ps.

.. code-block:: text

   capture clock, u_dec_port.dec_out_data[497]       router    sign-off extraction
   clock_spine_driver_decport/Y  load              2.7 fF        34.9 fF
   clock_spine_tap_decport/Y     arrival          76.4 ps       142.9 ps
   register clock pin            arrival         118.6 ps       207.1 ps
   launch clock pin, u_deinterleaver.dil_data[497] 103.5 ps     165.1 ps

The router's extraction puts the decoder port's spine at about a tenth of
the capacitance that sign-off's gives it, and the trees' other nets at a
third to a half. The trees were balanced on that extraction, so at sign-off
the decoder port's tree stands later against the banks tree than it was
balanced for. The spine's 225 um are about as long as the base's 220 um,
but its M6 run lies along y = 91.5 um, in the spine band over the bank row,
where the base's ran at y = 139.2 um, and sign-off's extraction gives it
8.3 fF more. This was read from the two DEFs and the path reports, and not
tried by moving the route.

A larger repair margin on the router's extraction would pad every end that
the router sees within the margin, since it cannot see which ends sign-off
finds short. The derivative therefore gets a stage of its own between
routing and fill (``flow/hold_eco.tcl``, ``make GRADE=sram64 holdeco``): the
routed DEF is extracted by OpenROAD as for the hand-off views, the router
reads that SPEF and repairs hold in both modes to 3 ps, and routes the
nets it changed. The four released layouts leave the stage out and keep
their DEFs.

What else passed
----------------

The run was stopped during the DRC deck, once the faults above had their
fixes, so that the next layout could be signed off in its place. Every
group that had run by then passed apart from those above:
``lock``, ``size``, ``structure``, ``equiv``, ``lvs``, ``grid``,
``placement``, ``coverage``, ``macros``, ``crossings``, ``bench``, ``rtl``,
``parasitics``, ``electrical``, ``corners``, ``power``, ``ir`` and
``routing``. ``slack`` passed its 40 other items, setup among them.

.. code-block:: text

   final figures (router's extraction)   setup slow func +54.7 ps, hold fast func +7.1 ps
                                         placed cells 69,478, cell area 11,349.2 um2, utilization 56.1%
   sign-off ir                           VDD 1.75%, VSS 1.79% (12.5 mV), 3 mW for each of 16 SRAMs
   sign-off power                        92.8 mW on the workload, of which 40.8 mW in the 16 SRAMs

The IR drop lies inside the specification's estimate of 1.8 to 1.9%, and
both figures are estimates, since the SRAMs' power is their Liberty's and
the limits' 3 mW each.
