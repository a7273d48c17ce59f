J15: a second router run on J14's wires
=======================================

``make route-again ROUTE_ROUNDS=5 ROUTE_AGAIN=10`` ran the router again on J14's routed database (1,742 violations after its round 5), on 14 threads, alone on the machine but for the first minutes of a CI run, which was stopped to leave the router its memory.
The stage is ``flow/droute.tcl`` of commit 7d0a10f with the route stage's database as input.
J14's databases were taken as current by writing the new keys into the build folder: between J14's commit and this one the route stage's scripts changed only in comments and in taking the input stage, output stage and last round as parameters, with the same values for the first run.

.. list-table::
   :header-rows: 1

   * - Round
     - Violations after it
     - Time (min)
     - Peak (GB)
   * - 0
     - 2,132
     - 36.2
     - 44.0
   * - 1
     - 2,132
     - 35.8
     - 44.8
   * - 2
     - stopped 8.6 minutes in
     -
     - 45.9

As in J13, the second run's rounds 0 and 1 took as long as a first run's and left the count unchanged from one round to the next; after round 0 it read 2,132 and not J14's 1,742, for a reason that was not traced.
In round 2 the router stopped the whole run:

::

   [ERROR DRT-1231] Pin g_cluster\[1\].u_cluster_in.skid_first\[53\]$_DFFE_PP_/SI does not have access point
   Error: droute.tcl, 13 DRT-1231

That scan input's net was routed in J14, whose own run found access to it from the same placement, so the failure comes from reading the pin beside routed wires, as the late change's routing and the timing ECO already guard against by destroying the wires of such a net and routing again.
After 83 minutes, at a peak of 45.9 GB, the run wrote no database.

The first two rounds of a second run cost about 72 minutes here and lower nothing, so a second run can only gain from round 3 on, and a stop such as this one loses every round before it.

Fix
---

The late change's stage and the timing ECO already routed through a retry that, on DRT-1231, destroys the named net's wires and runs the router again.
That retry could not have served: it read the pin from the Tcl error, which holds only ``DRT-1231``, and so would have passed the error on.
It now reads the pin from the router's own log lines (``utl::teeStringBegin``), and both detailed-routing stages use it.
With the router replaced by a stub that raises DRT-1231 for the pin above on J14's database, the retry destroyed the wires of its net (``_005709_``) and called the router a second time, and an error with another code was passed on unchanged.
A retry costs a whole new run of the router, so a second run that stops so late in its round 2 still loses about 80 minutes.
