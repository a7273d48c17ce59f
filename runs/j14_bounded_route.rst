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

``signoff run signoff/dsb.toml --only slack,electrical,routing,antenna --out build/signoff-j14 -j 10`` then read the final database (SJ14, at commit 3718da9, under ``timeout 3000``, beside the CI run C23):

::

   N/A   antenna      the kit has no antenna rules
   OPEN  electrical   7 of 13 items passed, 1349 s
           fail slew/func/SS: 1554 pins over; worst clone_1_u_wb_table.g_entry[12].u_gate.u_icg/SE 0.6607 ns (at most 0.32)
   OPEN  slack        29 of 36 items passed, 1353 s
           fail setup/func/SS: -0.044576 ns (at least 0), g_cluster[1].u_cluster_in.control_second$_SDFF_PN0_/QN to g_cluster[1].u_cluster_in.done_valid$_SDFF_PN0_/D; 27 of 40512 endpoints miss, by 0.5537 ns in all
           fail hold/func/FF: -0.031324 ns (at least 0), u_tracker.g_entry[19].entry_line[41]$_DFF_P_/QN to u_tracker.g_entry[27].entry_line[22]$_DFF_P_/SI; 53 of 40506 endpoints miss, by 0.2589 ns in all

Its slack equals the final stage's own. Hold also misses by 11.0 ps at TT (8 endpoints) and by 1.1 ps at SS from the port ``cl7_up_data[15]``; slew misses at 363 pins at TT and 326 at FF, and no pin is over its capacitance limit.
The routing group was still checking the layout tile by tile when the run's time limit of 50 minutes stopped it, so it reported nothing, and the run gave no verdict.
The DRC deck has not run on the GDS, and no whole sign-off run of this database has been made.
The picture of the routed block is ``layout_j14.png``.

The comment in ``flow/droute.tcl`` that states the bound was corrected after the run, which changes the key of every stage from detailed routing on, so make routes the block again at its next call.
