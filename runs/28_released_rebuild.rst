Released layouts with the later scripts
=======================================

The commits after release 1.5 (604ea66) changed scripts that every layout
runs, for revision 2: ``flow/cts.tcl`` and ``flow/clock_balance.tcl`` split a
clock gate below a tree's root into copies and balance their trees,
``flow/spares.tcl`` clocks each spare flop from its neighbours' regional
clock, ``flow/route.tcl`` repairs setup on the routes to a margin of its own
(``ROUTE_SETUP_MARGIN``, 0 for every layout but revision 2), and
``flow/config.mk`` holds their settings. None of the five released layouts
has a clock gate below a tree's root.

The five layouts were rebuilt to their final DEF with the scripts of commit
7447fe1, on a machine with an empty build folder, at four threads::

   make gds layout-picture report views
   make ECO=eco1 gds layout-picture views eco-synth
   make GRADE=1100 final
   make GRADE=compact final
   make GRADE=sram64 final

Each final DEF has the digest of release run 23:

.. code-block:: text

   e19d941debd30f78b09850dee5716bc04ab6d9a028343c74c592ba8135352a5e  base
   3b499dfb064081fe1e5b6c154c6f559059f382e745ff7140da44b4d6e33c62a6  revision 1
   f7533a5e78461788705830d20484904e710be164e1faca5a33e57a228d0274da  grade
   78a367cd18cc6a1046b96553ec9971d2222c0d05875b61eedce392ef1441483e  compact derivative
   2742249ce4906313d524552de4ddaeea1902025bcb600aa31c8a076e2c3edffd  memory derivative

Not checked
-----------

No sign-off ran on these rebuilds, and the grade's and the derivatives'
views, GDS and project checks were not made. Equal DEF digests make the
layouts the same, but the hand-off of release 1.5 is the one built from
604ea66.
