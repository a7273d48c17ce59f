J16: a second router run on J14's wires, with J15's failing net cleared first
============================================================================

J15, a second run of the router on J14's routed database, had stopped in its round 2 on the scan input of ``g_cluster[1].u_cluster_in.skid_first[53]`` (net ``_005709_``) without an access point (DRT-1231).
A run repeats exactly at a fixed thread count, so a second run of the same database would stop there again, and the retry on DRT-1231 starts the router over from round 0.
``make ROUTE_CLEAR=...`` (commit b8989cd) has the second run destroy the named nets' wires before the router starts, so that its round 0 routes them anew.

``make route-again ROUTE_ROUNDS=5 ROUTE_AGAIN=11 ROUTE_CLEAR=_005709_`` ran on J14's route database, on 14 threads, alone on the machine, with the scripts of b8989cd.
J14's route key was written into the build folder by hand, since the first run's scripts changed only by the block that a second run alone executes.
A first start with ``ROUTE_AGAIN=9`` was stopped within its first minute and started again with 11, to use more of the session.

.. list-table::
   :header-rows: 1

   * - Round
     - Violations after it
     - Time (min)
     - Peak (GB)
   * - 0
     - 2,132
     - 36.1
     - 44.3
   * - 1
     - 2,132
     - 37.4
     - 44.7
   * - 2
     - stopped after 90% of its workers, 12 minutes in
     -
     - 44.7

The cleared net was routed in round 0 without an error, and the count after rounds 0 and 1 was J15's.
Round 2 stopped on another scan input, about 89 minutes after the router started:

::

   [ERROR DRT-1231] Pin u_host_out.data_skid\[0\]\[486\]$_DFFE_PP_/SI does not have access point
   route_with_retry: no access point on _006220_, its wires destroyed, routing again

The retry did what it was written to do: it destroyed the wires of ``_006220_`` and started the router again, in the same process, from its pin access.
That run was stopped 2 minutes into its round 0, since its rounds 0 to 2 alone would take about 110 minutes more and its rounds 3 to 11 could not end inside the session.
No database was written.

What the two pins have in common
--------------------------------

Both are the SI pin of an ``SDFHx1_ASAP7_75t_L`` scan flop, at (8.532, 112.590) um in MX and at (120.258, 195.480) um in R0, far apart and outside the hot spot where the violations lie.
A script in OpenROAD on J14's route database found one preferred access point stored for each of the two pins, so the first run had access to both; 3,744 of the database's 416,958 signal pins have none stored.
Which pins a second run will fail on is therefore not known before it reaches them, and each one found so far cost a whole start of about 90 minutes.
A further second run can clear both nets (``ROUTE_CLEAR="_005709_ _006220_"``), but it may meet a third such pin in round 2 or later.
