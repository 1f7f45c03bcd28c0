Time of the partition's constraint checks
=========================================

In the release 1.0 sign-off run of ``wdma_channel`` the checks ``exceptions``, ``clocks``,
``constrained`` and ``sdc`` ended at 5,588 s, while every other check had ended by 1,630 s. At the top
the same four checks ended at about 1,000 s. All four wait on one single-threaded timing session for
each mode at SS, which the command runs on the routed partition after it has read the constraints. In
that session the func mode took 75 minutes.

Cause
-----

The session traces the paths from each input port, once with the constraints' path exceptions held
back and once with them applied. Each such search starts at one port and ends at every endpoint of the
design: the search from the port itself reaches 12 to 850 timing nodes, but collecting its path ends
then visits all 49,709 endpoints of the partition, each holding up to a few hundred paths, since the
extracted clock tree gives every register a reconvergence tag of its own (97,988 tags and 10.8 million
paths in all). One such search takes about 2.1 s, and 875 inputs, twice each, give about 3,950 s, which
is the time the session spent after reading the constraints. The top has 2,605 inputs but only 12,777
endpoints, with the partitions as Liberty views, and a search takes about 0.1 s there.

The searches were timed one at a time in a timing session of the router on the release 1.0 routed
partition (``final.v``, ``final.spef``, the kit's SS libraries and the committed constraints in func
mode), with these results:

.. list-table:: One input's search, func, SS, one thread, mean of 10 inputs
   :header-rows: 1

   * - form
     - exceptions held back
     - exceptions applied
   * - constraints as committed, with parasitics
     - 2.09 s
     - 2.42 s
   * - the same budgets counted from the clock (``-clock``) in place of a reference pin
     - 2.02 s
     - 2.40 s
   * - without parasitics
     - 0.98 s
     - 1.02 s
   * - the same search limited to the endpoints it reaches
     - 0.006 to 0.03 s
     - 0.006 to 0.03 s

The constraints' form is therefore not the cause. The reference pins of the port budgets cost nothing,
the seven path exceptions of func mode add 10 to 15%, within the noise of a loaded machine, and they
leave the number of tags unchanged. The test and reset ports, whose cones reach most registers, take 2.7
to 6.3 s each, about a minute in all. The parasitics double the cost, and sign-off must keep them.

Outcome
-------

The constraints are unchanged, since no form with the same meaning changes the number of endpoints or
of clock tags, which set the time. A search limited to the endpoints that the port reaches returned the
same path ends (endpoint, side, start point and slack, compared for seven inputs) about a hundred times
faster, and four threads made a whole search about 3.7 times faster. Both are matters of the sign-off
command, which the project does not change, so the partition's run keeps its length.

Not checked: shift mode was sampled on a few inputs only, the top was not timed in this way, and single
figures vary by 10 to 15% on the shared machine.
