Constraint audit time
=====================

Release 1.0's sign-off passed in run 05, but a second clean rebuild of commit
ead9564 on another machine of the same kind did not finish it. That rebuild
gave the same layout (71,877 cells, the same region report to 0.1 ps) and
passed every check of the project's own, but the sign-off ended as follows,
after 140 minutes against run 05's 58:

.. code-block:: text

   ERROR sdc          0 of 1 items passed, 5855 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
   ERROR exceptions   (the same)
   ERROR clocks       (the same)
   ERROR constrained  (the same)
   FAIL  record       14 of 15 items passed
   SIGNOFF FAIL snowbell_rfa (not signed off): 23 passed; failed: clocks, sdc, constrained, exceptions, record

The four checks share one timing session of each mode at each corner, in
which the sign-off command audits the constraints in a single thread. This
run measured that audit on the release 1.0 build by itself, with
``signoff run --only sdc -j 4`` and its own output folder, while layout
trials used four other cores.

Measurement
-----------

.. list-table:: Audit sessions at the slow corner, release 1.0 build
   :header-rows: 1

   * - Mode
     - Exceptions
     - Audit
   * - func
     - 31, of which the crossing bounds name up to 3,084 cells each
     - 29.7 minutes
   * - shift
     - 6, the resets only
     - 26.7 minutes

The whole ``--only sdc`` run took 35 minutes 12 seconds and passed 23 of 23
items. The progress of the functional session's own output file, read once a
minute, gave its parts: 2 minutes to load and write the constraints back,
about 11 minutes to search the paths from each of the 2,193 ports before the
exceptions are applied, about a minute to find what each exception covers,
and about 16 minutes to search from each port again with the exceptions
applied. The second search ran while a layout trial loaded the machine.

Cause and fix
-------------

The expanded object lists are not what makes the audit long. Shift mode has
no crossing exceptions and took only three minutes less than functional
mode, and finding what the exceptions cover took about a minute. The time
goes to the searches from every port, which follow the number of ports and
cannot be shortened by writing the constraints differently. The FIFO entries'
bound, the largest list, could name the client's read registers instead, but
whether that covers exactly the same paths was not proved, and it would save
at most the three minutes above, so the constraints stay as they are.

The sign-off configuration now sets ``patience = 3``, which gives every tool
180 minutes, six times the audit's measured time on this machine and three
times the time-out that the second machine passed. The release 1.1 run
(run 08) closes the item.

Not checked
-----------

The second machine's audit time is known only to exceed 60 minutes. The
audit was not timed on an idle machine.
