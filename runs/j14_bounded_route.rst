J14: detailed routing bounded to end inside a session
=====================================================

One whole run of the router on the mended layout takes about 9 hours on the present machine (J11, J13), and a stopped run cannot be continued.
The router's last round is therefore a make variable, ``ROUTE_ROUNDS``, passed to ``detailed_route -droute_end_iter`` by the detailed-routing stage and by every stage that routes changed nets, and part of the key of every stage from detailed routing on.
The stages keep 35 unless make is told otherwise.
The router counts its rounds from 0 and runs the round that the bound names, so a bound of 5 gives six rounds.

``make route ROUTE_ROUNDS=5`` ran on J11's global routes (J10's inputs, commit c5dc75f), on 14 threads, alone on the machine.

.. list-table::
   :header-rows: 1

   * - Round
     - Violations after it
     - J14 (min)
     - J10 on its own machine (min)
   * - 0
     - 85,607
     - 47.0
     - 24.6
   * - 1
     - 35,576
     - 66.3
     - 35.6
   * - 2
     - 37,855
     - 59.3
     - 28.4
   * - 3
     - 7,964
     - 36.4
     - 19.3
   * - 4
     - 3,695
     - 24.0
     - 10.8
   * - 5
     - 1,742
     - 18.1
     - 8.5

Every count is J10's, as it must be at the same inputs and thread count. J11's rounds 0 and 1 had taken 50.4 and 73.8 minutes on this machine.
The stage took 15,237 s (4 h 14 min) at a peak of 45.3 GB and wrote its database with 1,742 violations and no antenna violation by the router's check:

::

   [INFO DRT-0199]   Number of violations = 1742.
   droute: WARNING 1742 violations left, listed in build/flow/reports/route_drc.rpt
   [INFO ANT-0002] Found 0 net violations.

``scripts/drc_summary.py`` on the router's report:

::

   type                       M1     M2     M3     M4     M5     M6     M7     V2     V3     V4     V5     V6
   Corner Spacing              0      1      0      0      0      0      0      0      0      0      0      0
   Cut Short                   0      0      0      0      0      0      0     17      1      1      0      0
   Lef58CutSpacingTable        0      0      0      0      0      0      0      0     80     37      1      3
   Lef58EolKeepOut             0    336    190    206     48      3      3      0      0      0      0      0
   Lef58SpacingEndOfLine       0     78     58     30     11      1      1      0      0      0      0      0
   Metal Spacing              11     50    121     24     12      1      1      0      0      0      0      0
   Recheck                     0      2      5      1      0      0      0      0      0      0      0      0
   Short                       0    176    141     74     12      5      0      0      0      0      0      0
   densest 10 um bins (x, y of the lower left corner in um):
     ( 70,  50) 348
     ( 60,  50) 290
     ( 60,  40) 131
     ( 60,  30) 109
     ( 70,  40) 87

Half of them (856) lie in the four bins from x 60 to 80 um and y 40 to 60 um, the writeback table's and tracker's compare logic, where J10's last violations lay too.
J10 took 18 more rounds, 145 minutes on its machine, to clear them.

Repair, final stage, GDS and own checks
---------------------------------------

``make route-repair final gds ROUTE_ROUNDS=5`` followed on 12 threads.
The repair stage read the extracted routed database at setup -174.7 ps (total -7.94 ns) and hold -31.3 ps, swapped 306 cells for another Vt, undid one swap to a cell of another layout, and left every signal net with its wires, in 628 s.
The final stage's own extraction gives setup -44.6 ps (total -0.55 ns) and hold -31.3 ps (total -0.27 ns), in 752 s, and ``flow/gds.py`` wrote the GDS with no error.
J10 had -176.5 ps before the swaps, -44.5 ps after them and hold -36.4 ps; the worst setup endpoint is again cluster 1's ``done_valid``.

::

   check_implementation: all passed on build/flow/final.odb
   INFO clk registers: latency min 313.8, mean 361.1, max 410.8 ps, skew 96.9 ps
   PASS SLVT 7.0% of 109904 cells, limit 32.0%
   scan shift: 44 chains, 563 cycles, 0 failures

The sign-off command has not read this database, and the DRC deck has not run on its GDS.
The picture of the routed block is ``layout_j14.png``.

The comment in ``flow/droute.tcl`` that states the bound was corrected after the run, which changes the key of every stage from detailed routing on, so make routes the block again at its next call.
