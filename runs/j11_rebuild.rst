J11: J10 rebuilt on a new machine, with detailed routing in two stages
======================================================================

The machine that ran J10 was replaced, and its build folder with it, so the flow ran again from synthesis in the flow's own folder with the same inputs and thread counts (12, and 14 for the router).
Up to global routing every figure is J10's:

.. list-table::
   :header-rows: 1

   * - Figure
     - J10 and J11
   * - cells after synthesis
     - 95,447
   * - setup placed, after the repair stage, after the tree
     - -469.9, -159.8, -166.8 ps
   * - setup on the fresh global routes, after repair
     - -160.7 ps (total -55.6 ns), -60.0 ps (total -0.68 ns)
   * - hold on the global routes after repair
     - -33.6 ps (total -0.49 ns)
   * - routing capacity used, overflow
     - 50.24%, 0
   * - cells, utilization after global routing
     - 115,395, 65.4%

The stages took 293 s for synthesis, 923 s for placement, 1,227 s for the repair stage, 1,019 s for the tree and 3,078 s for global routing, with other work beside them for most of that time.

Detailed routing
----------------

The router then started on J11's global routes as in J10, alone on the machine.
Its round 0 reached 90% after 44.4 minutes, where J10's whole round 0 had taken 24.6, so the whole run would have taken about twice J10's 4 h 24 min and could not end inside the session.
It was stopped in round 0.

Detailed routing is now two stages: ``make route-start`` runs the router's first two rounds on the global routes and writes ``route_start.odb``, and ``make route`` runs the router again on that database.
The router offers no option to resume a run. On the platform's small example design (gcd), a second run of the router on a database written after two rounds read the wires, ran pin access and track assignment again and started its rounds again from round 0, each of the first three taking about two thirds of the time of the same round in the first run, and then reported no violation. With ``-single_step_dr``, steps that rip up only around violations changed nothing on a freshly read database, while a step that rips up every net did.
The second stage therefore costs most of a whole run, but it can be given a session of its own.

``make route-start`` then ran the first stage on 14 threads, alone on the machine, in 126 minutes (7,588 s) at a peak of 45.7 GB, and round 1 took 73.8 minutes.
Round 0 took 50.4 minutes and ended with 85,607 violations, as in J10, and the stage wrote its database with 35,576 violations after round 1, the same count as J10.
The second stage has not run.

::

   [INFO DRT-0199]   Number of violations = 85607.
   [INFO DRT-0267] cpu time = 11:08:09, elapsed time = 00:50:21, memory = 36308.37 (MB), peak = 39175.89 (MB)
   [INFO DRT-0199]   Number of violations = 35576.
   [INFO DRT-0267] cpu time = 16:19:00, elapsed time = 01:13:45, memory = 38147.34 (MB), peak = 44667.94 (MB)

