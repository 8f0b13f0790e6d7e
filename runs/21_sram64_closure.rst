Second layout of the memory derivative: halves apart, hold on sign-off's extraction
===================================================================================

The second layout took the fixes of run 20 (commit f259e5c): the upper halves
at 44.232 um, 0.072 um above the lower ones, the design description's list
of macros from the layout's SRAM, the base's SRAM listed for the frozen
check, and the hold repair on sign-off's extraction (``holdeco``) at 3 ps.
It was built twice, in a folder of its own and then in the derivative's
folder, and both gave the same final DEF, byte for byte. The sign-off begun
on it was stopped while the views were written, when the review's findings
and the floorplan check below changed the flow again.

Routing and the halves
----------------------

The router left no marker. The eight M4 spacing faults of run 20, one
between the halves of each bank, were gone, and the floorplan check's
``bank_orient`` and ``sram_pin_grid`` items passed with the halves 42.072 um
apart and 2,224 SRAM signal pins on the M4 tracks.

Hold
----

The router's repair left +7.1 ps at FF on its own extraction. On sign-off's
extraction the routed design read -12.3 ps, on 363 ends in the two modes,
the worst at the client output ``cli_data[41]``. The hold stage padded them
with 419 cells and left +3.2 ps in both modes at FF and +44.9 ps of setup
at SS, timed with the hand-off SPEF of the final layout.

.. code-block:: text

   holdeco: Before repair: hold -12.29 ps, setup 44.87 ps
            Found 363 endpoints with hold violations.
            Inserted 419 hold buffers.
   views:   func fast  worst slack min 3.18
            shift fast worst slack min 3.18
            func slow  worst slack max 44.87

The 419 cells were buffers, ``BUFx2`` and ``BUFx4``, since the stage did
not free the kit's hold cells as the route stage does. The review found it,
and the stage now frees them (run 22).

Spare cells
-----------

The floorplan check failed its ``spare_keepout`` item on this layout:

.. code-block:: text

   MISS     spare_keepout    2 spares in the bank row or spine band: ['spare_45_15_tiehix1', 'spare_45_9_ao21x1']

Cluster 45 is the framer's. Its site is the framer's cell nearest the mean
of its cells, which stood at y = 92.6 um, 0.4 um above the spine band's top
at 92.232 um. The band's top rose 0.048 um with the halves' new gap. The
cluster's 19 cells legalized over four rows from 92.07 to 92.88 um, and two
landed in the band's last row. A site just outside the keep-out can always
spill into it, so the derivative's sites now stand 1 um clear of the
keep-out (``SPARE_SITE_MARGIN``), a little under four rows. The base keeps
a margin of 0, and its placement came out the same, byte for byte.
