Runs
====

Every figure in the documents names one of these runs.
Timing is at the SS corner with the 5% derates and 30 ps setup uncertainty, with ideal clocks up to detailed placement and the propagated tree after it.
Runs G1 and G2 reach a GDS. Their detailed routing was stopped after two rounds, and their DRC count is the router's.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - F1
     - bbe2e61
     - synthesis
     - -634 (netlist, no wires)
     -
     - not run
     - not run
     - not run
     - 100,842
     - 18,089
   * - F2
     - 3cc42a4
     - detailed placement
     - -172.7
     - -303.0
     - not run
     - not run
     - not run
     - 118,608
     - 16,885 cells, 4,213 macros
   * - F3
     - 9c575dc
     - detailed placement
     - -136.4
     - -51.1
     - not run
     - not run
     - not run
     - 113,823
     - 16,651 cells, 4,213 macros
   * - F4
     - b745a56
     - detailed placement
     - -29.7
     - -0.088
     - not run
     - not run
     - not run
     - 117,030
     - 17,013 cells, 4,213 macros
   * - F6
     - aa5471c
     - detailed placement
     - -6.5
     - -0.014
     - not run
     - not run
     - not run
     - 117,132
     - 16,990 cells, 4,213 macros
   * - F5
     - b745a56
     - global routing; detailed routing stopped at 80% of its first pass
     - -194.6 (after slew repair, no setup repair)
     - -158.5
     - +1.2 after repair at FF
     - 113
     - not run
     - 133,597 after the tree
     - 18,841 cells, 4,213 macros
   * - F7
     - eeab392
     - global placement
     - -218.1 (before repair)
     - -84.8
     - not run
     - not run
     - not run
     - 117,780
     - 17,055 cells, 4,213 macros
   * - G1
     - a37c66f
     - GDS, after two rounds of detailed routing; whole sign-off run SG1
     - -225.9 (extracted, no repair after the tree)
     - -206.0
     - -51.1 at FF
     - 83
     - 194,658
     - 127,686
     - 18,598 cells, 4,213 macros
   * - G2
     - c21e693
     - GDS, after two rounds of detailed routing; whole sign-off run SG2
     - -353.4 (extracted, no repair after the tree)
     - -126.6
     - -50.8 at FF
     - 67
     - 190,592
     - 127,708
     - 18,602 cells, 4,213 macros
   * - S2
     - 94674d5
     - synthesis at depths 48 and 32
     - -
     - -
     - not run
     - not run
     - not run
     - 105,915 at 48, 93,242 at 32
     - 18,847 and 17,115, macros included
   * - F8
     - 94674d5
     - global placement of the depth-32 netlist on the first freeze's outline
     - -200.2 (before repair)
     - -148.7
     - not run
     - not run
     - not run
     - 103,896
     - 15,040 cells, 4,213 macros
   * - H1
     - db05991
     - global routing, stopped with overflow at 0.25
     - -164.7 (after the tree, placement estimates)
     - -187.5
     - -3.9 after repair
     - 3,387 after three rounds without the trunk rule
     - not run
     - 111,056 after the tree
     - 16,369 cells, 4,213 macros
   * - H2
     - e442aba
     - global routing, stopped with overflow at 0.25
     - -132.9 (after the tree, placement estimates)
     - -194.9
     - -4.5 after repair
     - 2,060 after three rounds without the trunk rule
     - not run
     - 111,526 after the tree
     - 16,442 cells, 4,213 macros
   * - H3
     - 3d21dff
     - global routing probe, with the western lookup logic spread to 50%
     - -192.8 (after the tree, placement estimates)
     - -223.4
     - -5.4 after repair
     - 2,356 after three rounds without the trunk rule
     - not run
     - 111,583 after the tree
     - 16,441 cells, 4,213 macros
   * - H4
     - 080fff1
     - detailed routing, stopped after ten rounds without a database
     - -141.3 (global routes, after repair and a fresh route)
     - -15.1
     - -63.7 on the fresh global routes (+3.2 after repair on the incremental ones)
     - 0 after 30 rounds, trunk rule kept
     - 4,483 (router, after round 9)
     - 111,850 after global routing
     - 16,485 cells, 4,213 macros
   * - C1
     - 080fff1 with the trial tree stage of its record
     - clock tree, from H4's detailed placement
     - -121.2 (after the tree, placement estimates)
     - -152.8
     - -4.7 after repair, 2,930 hold buffers
     - not run
     - not run
     - 108,749 after the tree
     - 15,945 cells, 4,213 macros
   * - C2
     - 080fff1 with C1's tree stage at 12 registers a gate
     - clock tree, from H4's detailed placement; repair not finished
     - -353.2 (after the tree, before repair)
     - -312.0
     - -90.0 before repair
     - not run
     - not run
     - not measured
     - not measured
   * - H5
     - afb352b with the placer's buffers left virtual (``-keep_resize_below_overflow 0``), from H4's power grid
     - detailed placement; stopped at the tree stage
     - -83.1 (detailed placement, ideal clocks)
     - -15.7
     - not run
     - not run
     - not run
     - 108,412 after repair
     - 16,608 cells, 4,213 macros
   * - H6
     - da6241b
     - detailed routing of H4's global route; cut off after round 4 when the machine was shut down
     - not measured
     -
     - not measured
     - 0 (H4's global route)
     - 11,218 (router, after round 4)
     - 111,850
     - 16,485 cells, 4,213 macros
   * - H7
     - dc6d54f
     - clock tree, every stage built again on a new machine; H4's figures exactly
     - -132.9 (after the tree, placement estimates)
     - -194.9
     - -4.5 after repair, 3,803 hold buffers
     - 93 in the probe (three extra rounds, trunk rule off)
     - not run
     - 111,526 after the tree
     - 16,442 cells, 4,213 macros
   * - J1
     - dc6d54f with the placer judging congestion by the global router
     - global placement; stopped on a floating-point exception in the legalizer
     - not measured
     -
     - not run
     - not run
     - not run
     - not measured
     - not measured
   * - J2
     - dc6d54f with the placer's inflation doubled, 7 threads
     - clock tree
     - -164.4 (after the tree, placement estimates)
     - -236.6
     - -4.3 after repair, 3,418 hold buffers
     - 55 in the probe
     - not run
     - 110,873 after the tree
     - 16,345 cells, 4,213 macros
   * - J3
     - dc6d54f with the placer judging congestion by the global router and one timing-driven round, 7 threads to the tree, then 12 and 14
     - detailed routing; out of memory in round 11, beside other work, without a database
     - -166.1 (global routes, after repair and a fresh route)
     - -79.6
     - -2.0 on the fresh global routes; +0.1 after the tree's repair, 865 hold buffers
     - 0 (104 in the probe of the tree stage)
     - 1,100 (router, after round 10)
     - 113,101 after global routing
     - 16,979 cells, 4,213 macros
   * - J4
     - 8ca3ff0, 12 threads to global routing, 14 in detailed routing
     - detailed routing; cut off by a machine restart in round 10 or 11, without a database
     - -168.2 (global routes, after repair)
     - -78.1
     - -41.3 on the global routes after repair; +0.7 after the tree's repair, 865 hold buffers
     - 0 (1 on the first route)
     - 462 (router, after round 9)
     - 113,287 after global routing
     - 16,999 cells, 4,213 macros
   * - J5
     - 8ca3ff0 again from an empty build folder, 12 threads to global routing, 14 in detailed routing
     - detailed routing; stopped with the session in round 53, without a database
     - -168.2 (global routes, after repair), as J4
     - -78.1
     - -41.3 on the global routes after repair, as J4
     - 0
     - 1 (router, from round 32 to round 52)
     - 113,287 after global routing
     - 16,999 cells, 4,213 macros
   * - J6
     - 15d5e0d on J5's build folder, 14 threads in detailed routing; final stage and GDS in a side folder on 4 threads
     - detailed routing to its 35-round bound, its database written; final and GDS of it; the repair stage after it not finished
     - -290.4 (routed, extracted, no repair after global routing); +25.0 at TT
     - -129.6
     - -11.3 at FF on 6 endpoints
     - 0
     - 1 (router, after round 35); 2 DRC markers of M6.W.3 in 68 of 340 windows
     - 107,841 in the final database
     - 16,840 cells, 4,213 macros
   * - J9
     - 52a7930, ``make gds`` from synthesis in the flow's own folder, 12 threads to global routing and 14 in detailed routing; run again from synthesis on a new machine after the first was shut down in routing round 2
     - detailed routing, stopped in round 13 after 3 h 43 min, with 2,731 violations after round 10 and 1,690 after round 12 (``j9_routing.rst``); no routed database
     - -272.1 placed, -139.1 after the repair stage, -200.3 after the tree with 4,211 hold buffers, -79.9 on the global routes after repair (-208.0 on the same database with the placement stage's calibrated wire estimate), the same on both machines
     - -3.9 on the global routes (J8: -168.9)
     - -34.0 on the global routes after 341 hold buffers
     - 0
     - 1,690 after round 12, 2,731 after round 10 (router; J6: 462 after round 9)
     - 116,632 after global routing
     - 17,769 cells, 4,213 macros, 68.1%
   * - J10
     - a3f3951 (the mended RTL, outline 168.75 x 202.50 um), ``make gds`` from synthesis in the flow's own folder, 12 threads and 14 in detailed routing
     - GDS, with no violation after detailed routing round 23 (4 h 24 min, 44.5 GB) (``j10_mended.rst``)
     - -469.9 placed, -159.8 after the repair stage, -166.8 after the tree with 3,462 hold buffers, -60.0 on the global routes after repair with 553 hold buffers (-160.7 on the fresh global routes), -176.5 extracted after detailed routing, -44.5 after 304 Vt swaps
     - -0.68 on the global routes, -7.98 extracted, -0.55 after the swaps
     - -33.6 on the global routes after repair, -36.4 extracted (total -0.28 ns)
     - 0, 50.24% of the capacity used (J9: 53.50%)
     - 0 (router), 0 antenna violations; DRC deck not run
     - 115,395 after global routing, 109,904 counted by the implementation check in the final database
     - 17,629 cells, 4,213 macros, 65.4%
   * - J11
     - df3de59 and 9c38ce6 (J10's inputs, detailed routing in two stages), ``make route-start`` from synthesis on a new machine, 12 threads and 14 for the router
     - the first detailed-routing stage, rounds 0 and 1 (``j11_rebuild.rst``); the second stage not run
     - as J10 up to global routing
     - as J10 up to global routing
     - as J10 up to global routing
     - 0, 50.24% of the capacity used
     - 35,576 after round 1 (router; J10: 35,576), 85,607 after round 0 as in J10
     - 115,395 after global routing
     - 17,629 cells, 4,213 macros, 65.4%
   * - J14
     - c5dc75f on J11's global routes, ``make route route-repair final gds ROUTE_ROUNDS=5``, 14 threads for the router and 12 after it
     - GDS, with detailed routing stopped after round 5 (4 h 14 min, 45.3 GB) (``j14_bounded_route.rst``)
     - -174.7 extracted after detailed routing, -44.6 after 306 Vt swaps (final stage)
     - -7.94 extracted, -0.55 after the swaps
     - -31.3 at FF (total -0.27 ns)
     - 0, 50.24% of the capacity used, as J10
     - 1,742 (router, after round 5; J10: 1,742 after round 5); 0 antenna violations; DRC deck not run
     - 109,904 counted by the implementation check in the final database
     - 17,629 cells, 4,213 macros, 65.4%
   * - J17
     - 89bcb3c (J10's inputs), ``make groute`` from synthesis on a new machine, 12 threads
     - global routing, in 78 min (``j17_rebuild.rst``)
     - as J10: -166.8 after the tree, -60.0 on the global routes after repair (-16.0 before the fresh route)
     - -0.68
     - -33.6 on the global routes (+5.0 before the fresh route)
     - 0, 50.24% of the capacity used
     - not routed
     - 115,395 after global routing
     - 17,629 cells, 4,213 macros, 65.4%
   * - J18
     - aa877e5 from J17's detailed placement, ``make groute route route-repair final gds ROUTE_ROUNDS=5``, 12 threads and 14 for the router
     - final stage, with detailed routing stopped after round 5 (2 h 18 min, 45.5 GB) (``j18_leaves_repair.rst``)
     - -11.0 on the global routes after the second repair (-89.9 on the fresh routes), -129.2 extracted after detailed routing, -36.5 after 263 Vt swaps (final stage)
     - -0.02 on the global routes, -4.62 extracted, -0.40 after the swaps
     - -11.5 on the global routes, -25.9 at FF extracted (total -0.14 ns)
     - 0, 50.33% of the capacity used
     - 1,501 (router, after round 5); 0 antenna violations; DRC deck not run
     - 116,935 after global routing
     - 17,803 cells, 4,213 macros, 66.0%
   * - J19
     - dc2a471, ``make groute`` from synthesis on a new machine, then ``make route ROUTE_ROUNDS=5`` and ``make gds ROUTE_ROUNDS=5 ROUTE_AGAIN=9``, 12 threads and 14 for the router
     - GDS, with the router stopped at round 5 (2 h 9 min) and resumed to round 9 (73 min, 46.7 GB) (``j19_resumed_route.rst``)
     - as J18 to the global routes (-11.0); -135.0 extracted after detailed routing, -36.5 after 267 Vt swaps (final stage)
     - -0.02 on the global routes, -4.61 extracted, -0.40 after the swaps
     - -11.5 on the global routes, -25.6 at FF extracted (total -0.13 ns)
     - 0, 50.33% of the capacity used
     - 1,501 after round 5 and 1,168 after round 9 (router); 0 antenna violations; DRC deck not run
     - 111,444 in the final database
     - 17,803 cells, 4,213 macros, 66.0%

Other runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What was run
     - Result
   * - B1
     - ca617f8
     - ``signoff run signoff/dsb.toml --only lock,design,bench,coverage,mutants``
     - bench 16 of 16, lines 99.465%, branches 98.881%, mutants 27 of 30 and 20 of 20, ``merged_gbps`` 31.973
   * - B2
     - bca87de
     - the same, with ``goals``, after the response scheduler's change
     - bench 16 of 16, lines 99.466%, branches 98.889%, mutants 27 of 30 and 20 of 20, ``merged_gbps`` 32.0, goals pass
   * - B3
     - 9c575dc
     - the same, after the lookup rework
     - bench 16 of 16, lines 99.49%, branches 98.94%, mutants 26 of 30 and 20 of 20, goals pass
   * - B4
     - c89b9ce
     - the same, with the bench's checks of the broadcast head and idle replies
     - bench 16 of 16, lines 99.51%, branches 99.03%, mutants 29 of 30 and 19 of 20, goals pass
   * - B5
     - b779f01
     - ``signoff run signoff/dsb.toml --only bench``, with the bench's same-line release check
     - bench 16 of 16; the check fails on each of three RTL copies that release a waiting snoop early (10, 9 and 9 of 12 runs fail)
   * - B6
     - 3beb2a7
     - ``signoff run signoff/dsb.toml --only lock,design,bench``, then ``--only mutants`` and ``--only coverage``, each with ``-j 2``
     - bench 16 of 16, coverage passes, mutants 29 of 30 and 20 of 20; survivor 107 caught, survivor 6 left, as the record of B1 says
   * - B8
     - 47859cd
     - ``signoff run signoff/dsb.toml --only faults``, then ``--only lock,design,bench``, each with ``-j 2``
     - fault ``writeback_after_reply`` caught by ``test=random,seed=1``, and 8 of 12 runs fail with it, every printed failure on the writeback bound; bench 16 of 16, ``merged_gbps`` 32.0
   * - B10
     - 5c81b74
     - ``signoff run signoff/dsb.toml --only lock,design,bench,coverage,mutants -j 2``
     - bench 16 of 16, lines 99.512%, branches 98.701%, mutants 29 of 30 and 20 of 20; survivors 27, 103 and 107 of run B9 caught, survivor 6 left, as the record of B1 says
   * - S1
     - aa5471c
     - ``signoff run signoff/dsb.toml --only size`` on the netlist of F6
     - size passes: 95,354 logic cells, 105,897 with buffers and ties, 19,394 registers
   * - R1
     - cf0d128
     - ``make check-reset check-reset-fault``
     - four-state simulation passes, and fails as it must when ``rst_n`` is never asserted
   * - K1
     - b745a56
     - ``scripts/check_scan.sh`` on a netlist written from the global-routing database of F5, with its clock and hold buffers
     - 44 chains, 19,386 of 19,386 scan flops, longest 449, every chain shifts as traced (577 cycles, 0 failures), 5 min
   * - D1
     - b3b8485
     - ``flow/cts.tcl`` and ``flow/groute.tcl`` on the detailed placement of F2, 4 threads, with the HB hold buffers allowed
     - after the tree 5,998 HB buffers where BUFx2 took 13,179, at the same hold slack (-4.3 ps); global routing without overflow, hold +5.1 ps, setup -201.5 ps, in 828 s
   * - A1
     - b745a56
     - the global-routing database of F5 reloaded at 2 threads, timed on ideal and on propagated clocks, with global-route and placement estimates
     - ideal clocks give F5's -194.6 ps to the digit; propagated, -285.1 ps on global routes and -86.3 ps on placement estimates, worst from cluster 3's capture register to the buffer-write data registers
   * - X1
     - 9b5ca01
     - ``flow/finish.tcl``, ``flow/gds.py`` and the layout, decks, timing, logic and gatesim groups of ``signoff run`` on the global-routing database of F5, as if it were routed
     - the GDS had every flipped row one row height low; fixed in 71cc130, after which the cells matched
   * - SG1
     - a37c66f
     - ``signoff run signoff/dsb.toml --record -j 14`` on the GDS and database of G1, whole, in both modes at SS, TT and FF
     - SIGNOFF FAIL; slack, electrical, routing, drc and lvs fail on the unrepaired, unfinished layout, as the record of G1 lists
   * - SG2
     - 683aee0
     - ``signoff run signoff/dsb.toml --record -j 14`` on the GDS and database of G2, whole, in both modes at SS, TT and FF
     - SIGNOFF FAIL after 1 h 58 min: routing, ir, drc, lvs, slack, clocks and electrical open on the pending list; goals and record failed only on their stale pending rows; 20 groups pass; wrote ``runs/signoff.csv``
   * - P1
     - 47726eb
     - ``signoff run signoff/dsb.toml --only lock,design,bench,goals,record -j 8``, with the pending list renewed from SG2
     - SIGNOFF PARTIAL; goals 4 of 4 and record 5 of 5 pass, the bench figures within 2% of ``runs/signoff.csv``
   * - M1
     - 3cc42a4
     - ``make model``
     - both models pass, and each of the eight rejected variants gives its counterexample, as *Protocol models* describes
   * - C1
     - cdc08e2
     - ``bash .ci/run`` in a fresh clone, with an empty HOME, on 15 cores
     - ``ci: 5 passed, 0 failed`` in 20 min 39 s
   * - C2
     - c3baab9
     - ``bash .ci/run`` in a fresh clone, with an empty HOME, beside a global routing run on 12 threads
     - ``ci: 7 passed, 0 failed`` in 21 min 59 s
   * - C3
     - b1aa930
     - ``bash .ci/run`` in a fresh clone, with an empty HOME, beside a detailed routing run for its first 15 minutes
     - ``ci: 7 passed, 0 failed`` in 26 min 16 s
   * - C4
     - 6d479a4
     - ``bash .ci/run`` in a fresh clone, with an empty HOME, beside the tree stage of G1
     - ``ci: 7 passed, 0 failed`` in 18 min 47 s
   * - C5
     - 1d6ad2c
     - ``bash .ci/run`` in a fresh clone, with an empty HOME, at the lowest priority beside G1's detailed routing on 14 threads
     - ``ci: 7 passed, 0 failed`` in 49 min 11 s; bench 16 of 16, mutants pass with survivors 6 and 107 as before
   * - C6
     - c21e693
     - ``bash .ci/run`` in a fresh clone, with an empty HOME, beside the clock-tree stage of G2
     - ``ci: 7 passed, 0 failed`` in 19 min 54 s; mutants pass with survivors 6 and 107
   * - C7
     - d523ab2
     - ``bash .ci/run`` in a fresh clone, with an empty HOME, on an otherwise idle machine
     - ``ci: 7 passed, 0 failed`` in 18 min 39 s; bench 16 of 16, mutants pass with survivor 6 alone
   * - B7
     - 94674d5
     - ``signoff run signoff/dsb.toml --only lock,design,bench`` at a depth of 32
     - bench 16 of 16 after the bench's ID value followed the parameters; ``merged_gbps`` 32.0, one snoop a cycle, latencies 4 and 5
   * - B9
     - 93de274
     - ``signoff run signoff/dsb.toml --only lock,design,bench,coverage,mutants -j 2``
     - bench 16 of 16, lines 99.51%, branches 98.70%, mutants pass with survivors 6, 27, 103 and 107 of a new draw (see B10)
   * - C8
     - e442aba
     - ``bash .ci/run`` in a fresh clone, with an empty HOME, beside the repair stage of H2 on 12 threads
     - ``ci: 10 passed, 0 failed`` in 15 min 12 s; bench 16 of 16, mutants pass with survivor 6 alone, the late change's bench and early run pass
   * - C9
     - 4e69ddc
     - ``bash .ci/run`` in a fresh clone, with an empty HOME, beside the late change's stage of L2
     - ``ci: 10 passed, 0 failed`` in 15 min 17 s
   * - V1
     - af36fc3
     - ``make views eco-views -j2`` with both databases set to G2's routed depth-48 database
     - every view written, in 8 min 45 s; clk to ``host_dat_data[0]`` 483.8 ps at SS, 360.6 ps at TT and 292.0 ps at FF in the models
   * - C10
     - e09df9c
     - ``bash .ci/run`` in a fresh clone, with an empty HOME, beside a trial tree stage on one thread
     - ``ci: 10 passed, 0 failed`` in 17 min
   * - L1
     - ae7045f
     - ``signoff run signoff/dsb_eco.toml --only lock,design,bench,coverage,mutants -j 2`` on the patched RTL, and ``make eco-synth``
     - bench 16 of 16, lines 99.52%, branches 98.71%, mutants 29 of 30 and 20 of 20 (survivor 6); 95,009 cells and 17,611 flops, 132 flops and 1,767 cells more than the frozen netlist
   * - R2
     - db05991
     - ``flow/route_repair.tcl`` without its detailed routing, one round, on G2's routed database on 2 threads
     - extracted setup -353.4 ps to -67.7 ps (2,022 cells resized, 183 slew buffers), hold -50.8 ps to +5.0 ps with 4,073 hold buffers; the changed nets were not routed again
   * - L2
     - 8853529
     - ``make eco-groute`` with ``ECO_DB`` set to H1's tree-stage database, on 8 threads
     - 2,722 cells added, none moved, 3,785 nets routed again; setup -114.5 ps and hold -48.7 ps at the end on global-route estimates; detailed routing not run
   * - P2
     - 60f9c65
     - ``scripts/groute_probe.tcl`` on H3's tree-stage database, with 0.25, 0.15 and 0.10 kept back on M5 to M7 and 0.25 on M2 to M4
     - 2,356, 496 and 55 tracks over after three extra rounds
   * - S3
     - 60f9c65 with ABC's delay target at 800 ps
     - ``make synth`` in a scratch clone
     - 93,242 cells and 17,114.6 um2 as at 1,000 ps; ABC's delay 913.9 ps against 960.6 ps, from Vt swaps alone
   * - E1
     - cdc08e2
     - ``signoff run signoff/dsb.toml --early build/flow/dplace.odb`` on the database of F2
     - SIGNOFF PARTIAL: lock, placement (taps), constrained, exceptions and sdc pass
   * - P3
     - dc6d54f
     - ``scripts/groute_probe.tcl`` on H7's tree-stage database with 0.50, 0.40 and 0.30 kept back on M2, M3 and M4 and 0.10 above
     - 6,454 tracks over after three extra rounds, 5,697 of those in the report in the western corner of the lookup logic; also run on J2 (5,587) and J3 (4,677)
   * - SJ6
     - 2f93d0b and 819d8e6, ``signoff/dsb.toml`` with its ``[files]`` pointed at J6's final database and GDS
     - ``signoff run`` of every group but lock, design, bench, coverage and mutants, in four parts with their own ``--out``, beside J6's repair stage
     - placement, grid, antenna, lvs, macros, parasitics, corners, structure, crossings, equiv, gatesim, power, rtl, size, sdc, constrained, exceptions and faults pass; routing 1 violation, drc 2 markers, slack, clocks, electrical, ir, goals and record open (``j6_routed.rst``)
   * - K2
     - 819d8e6
     - ``make check-scan`` and ``check-implementation`` on J6's final netlist, database and SPEF
     - both pass: 44 chains shift 533 cycles with no failure; SLVT 8.9%, register skew 106.1 ps at SS
   * - Q1
     - 8d40dcd with the M7 straps above the macros
     - the grid stage on J5's floorplan database, in a scratch folder
     - both supplies connected; M6-to-M7 via arrays above the 18 macros 40 to 120 a net, about 1,100 um of M7 strap a net above them
   * - C11
     - 2f93d0b
     - ``bash .ci/run`` in a fresh clone, with an empty HOME, beside J6's repair stage
     - ``ci: 10 passed, 0 failed`` in 14 min 34 s
   * - C12
     - 8ffe4a6
     - ``bash .ci/run`` in a fresh clone, with an empty HOME, beside the sign-off command's constraint audits on J6
     - ``ci: 10 passed, 0 failed`` in 21 min 9 s; the grid stage with the M7 straps above the macros, placement and the floorplan check pass
   * - J7
     - b267ea2, ``make groute`` from the grid stage on, with the M7 straps above the macros and the trunk at the minimum width
     - global routing
     - -652.1 ps after global placement, -301.3 ps after repair, -275.9 ps after the tree, -246.5 ps and hold -10.0 ps on the global routes after repair (J4 and J5: -493.5, -150.1, -147.9 and -168.2 ps), 0 overflow; own drop probe 3.82% VSS, 3.94% VDD on its tree-stage database (``j7_repair.rst``)
   * - Q2
     - 495db44 with the grid changed, in scratch folders
     - grid, placement and repair stages for three grids
     - without straps -493.5 ps after placement, as J4; pairs of 0.544 um at 5.6 um -259.3 ps and of 0.288 um at 2.8 um -266.4 ps after repair, against -150.1 ps without straps
   * - R3
     - 44a6f9d, the repair stage on J6's routed database in a scratch folder
     - setup repair
     - stopped with GRT-0703 in its first setup move; reverted
   * - R4
     - 495db44, the repair stage on J6's routed database, 8 threads
     - first round's detailed routing of 16,153 nets
     - killed out of memory at 44.3 GB after 2,491 s; the router held 24.3 GB at 10% of its first round and 38.5 GB at 20%
   * - V2
     - 495db44, a probe on J6's routed database with its extraction
     - ``repair_timing -setup -sequence vt_swap``
     - setup -290.4 to -178.3 ps, total -129.6 to -52.6 ns, in 986 s; 3,340 Vt swaps and 46 size-ups
   * - R5
     - the repair stage by Vt swaps, uncommitted, on J6's routed database
     - setup repair
     - stopped by its own check: the resizer's last phase upsized 46 cells, changing 225 nets
   * - T1
     - 495db44 with clock gate clones bounded at 40 um, on J7's detailedly placed database
     - tree stage; global routing stopped
     - 904 clones against 350, 115,381 cells against 111,317, setup -298.0 ps against -275.9 ps after the tree, register arrivals 351.0 to 463.7 ps against 360.7 to 454.6 ps; not adopted
   * - R6
     - R5's stage without the resizer's last phase, on J6's routed database
     - setup repair
     - stopped by its own check: hold buffers swapped for BUFx4 cells of another layout at 116 nets
   * - R7
     - 53a0c93, the repair stage on J6's routed database, then the final stage and GDS in the same scratch folder
     - final database and GDS, not used
     - 3,317 Vt swaps kept, 58 undone, in 791 s; -178.3 ps on the extraction before the swaps, but the resizer had destroyed the wires of 8,158 nets, so the final stage timed global routes and the GDS lacked them
   * - R8
     - 4fcdb16, the repair stage on J6's routed database, then the final stage and GDS in the same scratch folder
     - final database and GDS
     - the same 3,317 swaps applied to a fresh copy, every signal net wired; final stage's extraction: setup -178.3 ps (total -59.7 ns) from -290.4 ps, hold -11.3 ps; GDS 0 errors
   * - SR8
     - 5840a5b's ``signoff/dsb.toml`` with its ``[files]`` pointed at R8's final database and GDS
     - ``signoff run --only slack,electrical``, 12 cores
     - slack open: setup -178.28 ps at SS, 1,525 of 37,970 endpoints, 62.13 ns in all; hold -11.25 ps at FF on 6; electrical open: 4,142 pins over slew at SS, 1 over capacitance
   * - J8
     - 3db3de3, ``make groute`` from the grid stage on, in the flow's own folder
     - global routing
     - -174.9 ps and +0.7 ps after the tree with 1,255 hold buffers; -192.2 ps (total -168.9 ns) and hold -61.0 ps on the global routes after repair, 114,026 cells, 66.0%, 0 overflow; its detailed routing was stopped in round 1 (85,235 violations after round 0, 43 GB) to give the machine to J9
   * - C13
     - 3db3de3
     - ``bash .ci/run`` in a fresh clone, with an empty HOME, beside the repair stage and J8
     - ``ci: 10 passed, 0 failed`` in 11 min 44 s
   * - C14
     - 53a0c93
     - ``bash .ci/run`` in a fresh clone, with an empty HOME, beside R7's final stage
     - ``ci: 10 passed, 0 failed`` in 12 min 19 s
   * - C15
     - 5840a5b
     - ``bash .ci/run`` in a fresh clone, with an empty HOME, beside the sign-off run SR8
     - ``ci: 10 passed, 0 failed`` in 13 min 48 s
   * - S4
     - 7465d88 and 52a7930, before and after the write register stage
     - ``make synth``
     - 93,242 cells and 17,479 flops before, as in S2; 96,329 cells, 18,711 flops, 9,861 buffers and 1 tie cell after, 17,628 um2 with the macros (``s4_write_stage.rst``)
   * - B11
     - 52a7930
     - ``signoff run signoff/dsb.toml --only lock,design,bench,coverage,mutants -j 2``
     - bench 16 of 16, lines 99.525%, branches 98.742%, mutants 29 of 30 and 20 of 20 (survivor 6), ``reply_to_data_cycles`` 5
   * - L3
     - 123ca51
     - ``make eco-rtl``, ``signoff run signoff/dsb_eco.toml --only lock,design,bench,coverage,mutants -j 2`` and ``make eco-synth``
     - bench 16 of 16, lines 99.535%, branches 98.750%, mutants 29 of 30 and 20 of 20 (survivor 6); 96,335 cells and 18,851 flops, 140 flops more than the frozen netlist
   * - Y1
     - 52a7930
     - ``make check-reset``
     - four-state simulation passes: no control output unknown after reset and one snoop
   * - C16
     - c66efe2
     - ``bash .ci/run`` in a fresh clone, with an empty HOME, beside J9's stages from placement to the tree on a new machine
     - ``ci: 10 passed, 0 failed`` in 20 min 9 s; utilization at global placement 58.0% on 8 threads, as J9 on 12
   * - D2
     - ``scripts/tile_density.tcl``, ``tile_growth.tcl`` and ``spot_cells.tcl``, committed with the record, on J9's databases of 52a7930
     - cell density by 20 um tile and what the tree stage added
     - the router's worst bins lie in the writeback table's and tracker's compare logic, 0.62 to 0.74 after detailed placement and 0.73 to 0.83 after the tree, which put 17 to 38 um2 of clock buffers into each of those tiles against about 1 elsewhere (``j9_routing.rst``)
   * - T2
     - the tree stage of f9911e3 with ``-tree_buf BUFx4f``, on J9's detailed placement in a scratch folder, 8 threads
     - tree stage
     - -213.4 ps (total -36.1 ns) and hold -2.1 ps after the tree, against -200.3 ps (-60.0 ns) and -0.6 ps; register arrivals 64 ps later; the same BUFx12f in the hot bins, so not adopted
   * - T3
     - the tree stage of f9911e3 with BUFx12f left out of ``-buf_list``, as T2
     - tree stage
     - -196.7 ps (total -40.3 ns) and hold +0.6 ps after the tree with 3,964 hold buffers, against -200.3 ps (-60.0 ns) and 4,211; register arrivals within 3 ps of J9's; the hot tiles unchanged, since their BUFx12f are the roots and first level of each gate's sub-tree
   * - T4
     - as T3, with ``-root_buf BUFx4f`` as well
     - tree stage
     - -196.2 ps (total -45.6 ns) and hold -4.8 ps with 3,366 hold buffers; 507 um2 of clock buffers added against 779, the hot tiles 0.02 to 0.04 lower; gated registers' arrivals at SS spread over 354.3 to 511.6 ps against 345.7 to 431.6 ps, so not adopted
   * - T5
     - the tree stage of f9911e3 with every BUFx12f below a clock gate that drives at most 12 pins made BUFx4f after the tree is built, then the global-routing stage, on J9's detailed placement in a scratch folder, 12 threads
     - global routing, stopped after its hold repair had inserted 2,530 buffers (J9: 341)
     - after the tree -189.4 ps (total -25.0 ns), hold -2.1 ps with 3,248 hold buffers, 551 um2 of clock buffers against 779, arrivals as J9's; on the fresh global routes -148.2 ps (-4.3 ns, J9: -161.3 ps and -37.3 ns) but hold -66.2 ps on 1,446 endpoints (J9: -27.4 ps), 0 overflow at 51.76%; not adopted
   * - D3
     - ``scripts/tile_density.tcl`` on J9's and J10's detailed placement and J10's tree stage
     - cell density by 20 um tile
     - the densest tile after detailed placement 0.69 in J10 against 0.74 in J9, and 0.76 after the tree against 0.83 (D2), still in the writeback table's and tracker's compare logic
   * - B12
     - 43ea11f
     - ``signoff run signoff/dsb.toml --only lock,design,bench,coverage,mutants``
     - bench 16 of 16 with the new runs ``credit_loop`` and ``host_credit_edge`` (in ``errors``) and request credits returned 6 cycles after each request in ``workload`` and ``miss_stream``; lines 99.519%, branches 98.738%, mutants 29 of 30 and 20 of 20 (survivor 6 as in B6); ``snoops_per_cycle`` 1.000, ``merged_gbps`` 32.0, ``snoop_to_request_cycles`` 4, ``reply_to_data_cycles`` 5
   * - C17
     - a3f3951
     - ``bash .ci/run`` in a fresh clone, with an empty HOME, beside the sign-off function run B12
     - ``ci: 10 passed, 0 failed`` in 23 min 12 s; utilization at global placement 56.0% on 8 threads, as J10 on 12
   * - B13
     - d9d3d03
     - ``signoff run signoff/dsb.toml --only lock,design,bench,coverage,mutants``, and ``--only design,bench`` with the RTL of 9b92f60 in its place
     - bench 16 of 16 with the enable-race sweep and random ``CL_ENABLE`` writes in ``enables``; lines 99.519%, branches 98.738%, mutants 29 of 30 and 20 of 20 (survivor 6 as in B6). On the old RTL 11 of 16: ``enables`` returns the bytes of a delivered ``RSPD`` in another line's response, ``errors`` accepts the snoop sent without a credit, ``credit_loop`` measures 0.890 at 5 cycles, and ``workload`` and ``miss_stream`` measure 25.6 GB/s and 0.800 snoops a cycle
   * - L4
     - a3f3951
     - ``make eco`` on J10's final database, with the patches applied to the mended RTL
     - the patch: 140 registers added, 3,390 renamed, 1,058 cells copied; the stage stopped before placing the new line bits, having taken the new cells for frozen ones (``l4_eco_filled.rst``)
   * - L5
     - a3f3951's stage and the stage with the fillers removed first, in scratch folders on 3 threads
     - ``flow/eco.tcl`` on J10's detailed-placement database with 430,839 fillers placed
     - the old stage stops as in L4; the mended one reaches incremental global routing in 896 s: 1,930 cells added, none removed or moved, 2,684 nets routed again
   * - B14
     - 1173ccc
     - ``signoff run signoff/dsb_eco.toml --only lock,design,bench,coverage,mutants -j 3``, the late change on the mended RTL
     - bench 16 of 16; lines 99.530%, branches 98.746%; mutants 28 of 30 and 20 of 20, survivors 6 (as in B6) and 17, the clock gate enable of cluster 7's beat registers in the write stage with its reset term inverted, which no port sequence was found to expose (``b14_eco_mutants.rst``)
   * - SJ10
     - a3f3951
     - ``signoff run signoff/dsb.toml -j 10`` on J10's final database
     - ended with the machine before it finished: lock, size, structure, design, crossings, bench (16 of 16), placement, equiv and coverage had passed, and the other groups had not reported
   * - C18
     - 98b5f72
     - ``bash .ci/run`` in a fresh clone, with an empty HOME, beside the flow's clock tree and global routing stages and a module-level proof
     - ``ci: 10 passed, 0 failed`` in 36 min 9 s; utilization at global placement 56.0%, longest chain 434
   * - C19
     - 55c5a0a
     - ``bash .ci/run`` in a fresh clone, with an empty HOME, alone on the machine
     - ``ci: 10 passed, 0 failed`` in 35 min 17 s
   * - J12
     - 01d04e8
     - ``make gds`` from J11's first detailed-routing stage: the second stage, stopped at 50% of its round 0
     - 17.6 min and 41.7 GB at 50% of round 0, with small trials on the example design beside it; no database written (``j12_second_stage.rst``)
   * - J13
     - 7d33d8c
     - ``make route`` from J11's first detailed-routing stage, alone on the machine, stopped 5 min into round 4
     - rounds 0, 1 and 2 took 29.2, 32.8 and 29.2 min and each left 34,972 violations, against 35,576 after J11's round 1; round 3 took 40.8 min and left 6,917 (J10: 7,964 after its round 3); peak 45.6 GB; no database written (``j12_second_stage.rst``)
   * - SJ11
     - 122328e with the ``stage`` entry of 0b04666's configuration
     - ``signoff run signoff/dsb.toml --only power,ir,clocks,electrical,slack -D stage=route_start -j 8`` on J11's database after the first detailed-routing stage
     - power 67.65 mW (macros 21.61 mW at 1.2 mW each); IR drop 2.12% on VSS and 1.91% on VDD; 1,402 pins over the slew limit at SS; clock slew over 60 ps at TT at 88 register clock pins, port registers within 40.6 ps of their mean; setup -161.1 ps at SS without the repair stage's swaps, hold -36.5 ps at FF (``sj11_first_stage.rst``)
   * - C20
     - 122328e
     - ``bash .ci/run`` in a fresh clone, with an empty HOME, beside the sign-off run SJ11
     - ``ci: 11 passed, 0 failed`` in 33 min 36 s, the macro view check failing on the kit's view as it must
   * - C21
     - 0b04666
     - ``bash .ci/run`` in a fresh clone, with an empty HOME, alone on the machine
     - ``ci: 11 passed, 0 failed`` in 28 min 35 s
   * - C22
     - 6c22c89
     - ``bash .ci/run`` in a fresh clone, with an empty HOME, alone on the machine
     - ``ci: 11 passed, 0 failed`` in 32 min 0 s
   * - P4
     - c23d78f, J11's global-routing database in scratch folders
     - the stage's last global route again, with 0.45, 0.40 and 0.30 kept back on M2, M3 and M4 (P4a), 0.35, 0.30 and 0.25 (P4b), and 0.40, 0.35 and 0.25 with 0.05 on M5 to M7 (P4c)
     - P4a and P4c left overflow after 30 rounds and were stopped; P4b left 17 tracks over on M4 and M6, 4.1% more wire and setup at -291.6 ps against -60.0 ps; not taken (``p4_layer_relief.rst``)
   * - SJ14
     - 3718da9
     - ``signoff run signoff/dsb.toml --only slack,electrical,routing,antenna --out build/signoff-j14 -j 10`` on J14's final database, stopped after 50 minutes
     - setup -44.6 ps at SS (27 endpoints), hold -31.3 ps at FF (53), -11.0 ps at TT and -1.1 ps at SS; 1,554 pins over the slew limit at SS, none over capacitance; the routing group had not reported when the run was stopped; no antenna rules in the kit (``j14_bounded_route.rst``)
   * - C23
     - 3718da9
     - ``bash .ci/run`` in a fresh clone, with an empty HOME, beside the sign-off run SJ14
     - ``ci: 11 passed, 0 failed`` in 39 min 49 s
   * - L6
     - 0f24f02
     - ``make eco ECO_DB=<copy of J14's final database> ROUTE_ROUNDS=8``, stopped 3 minutes into detailed routing
     - 1,889 cells added, none moved, 2,768 nets routed again; new paths -301.9 ps after repair on placement estimates, then setup -1,327.6 ps (total -20.56 ns) and hold -64.9 ps on the incremental global routes, worst through a gate placed 60 um off its path; no detailed routing (``l6_eco_timing.rst``)
   * - J15
     - 7d0a10f
     - ``make route-again ROUTE_ROUNDS=5 ROUTE_AGAIN=10``, a second router run on J14's routed database, alone on the machine
     - rounds 0 and 1 took 36.2 and 35.8 min and left 2,132 violations each; round 2 stopped the run after 83 min in all with DRT-1231, a scan input without access point, at a peak of 45.9 GB; no database written (``j15_second_run.rst``)
   * - L7
     - ``flow/eco.tcl`` with median placement and a second repair on the global routes, on J14's final database
     - ``make eco-groute``
     - 2,191 cells added, none moved, 3,073 nets routed again; setup -168.8 ps (total -1.54 ns) and hold -37.5 ps on the global routes, worst from a new line bit whose output carries 58.2 fF (``l6_eco_timing.rst``)
   * - L8
     - as L7, with the new flops' outputs no longer held for a frozen scan input
     - ``make eco-groute``
     - stopped in the first repair with RSZ-3006, since the resizer may not move the frozen scan input to a buffer (``l6_eco_timing.rst``)
   * - L9
     - 21b379e
     - ``make eco-groute`` on J14's final database, with a buffer ahead of each frozen scan input that a new flop drives
     - 2,462 cells added (124 link buffers, 372 isolation buffers), none moved, 3,344 nets routed again; on the global routes the worst path into a new flop -91.6 ps and from one +43.0 ps, every endpoint -143.4 ps (total -1.48 ns, on frozen paths) and hold -37.5 ps (``l6_eco_timing.rst``)
   * - SJ15
     - 7d0a10f
     - ``signoff run signoff/dsb.toml --only clocks,power,ir,drc,lvs --out build/signoff-sj15 -j 8`` on J14's final database and GDS
     - power 67.7 mW and IR drop 1.93% on VSS and 1.79% on VDD, both passed; DRC 44 markers in 10 rules in 72 of 357 windows, all in the routing hot spot; LVS 206 shorts, from the bounded route; clock slew at TT over 60 ps at 90 register clock pins, worst 288.7 ps, port registers within 41.2 ps of their mean at SS; 86 min in all (``sj15_layout_groups.rst``)
   * - C24
     - 7d0a10f
     - ``bash .ci/run`` in a fresh clone, with an empty HOME, beside L7 and L8
     - ``ci: 11 passed, 0 failed`` in 31 min 43 s; a first start on 0f24f02 was stopped after 25 minutes to leave J15 its memory
   * - C25
     - 21b379e
     - ``bash .ci/run`` in a fresh clone, with an empty HOME, beside the sign-off run SJ15
     - ``ci: 11 passed, 0 failed`` in 26 min 54 s
   * - J16
     - b8989cd
     - ``make route-again ROUTE_ROUNDS=5 ROUTE_AGAIN=11 ROUTE_CLEAR=_005709_``, a second router run on J14's routed database with J15's failing scan net cleared first, alone on the machine
     - the cleared net routed in round 0; rounds 0 and 1 took 36.1 and 37.4 min and left 2,132 violations each; round 2 stopped 12 min in, after 90% of its workers, with DRT-1231 at another scan input (``u_host_out.data_skid[0][486]``, net ``_006220_``); the retry destroyed that net's wires and started the router again, and was stopped in its round 0 since it could not end inside the session; peak 44.7 GB; no database written (``j16_second_run.rst``)
   * - C26
     - b8989cd
     - ``bash .ci/run`` in a fresh clone, with an empty HOME, beside the sign-off run SJ16
     - ``ci: 11 passed, 0 failed`` in 34 min 43 s
   * - SJ16
     - b8989cd
     - ``signoff run signoff/dsb.toml -j 12 --record --out build/signoff-sj16`` on J14's final database and GDS, a whole run, cut off more than 3 hours in when the machine was shut down
     - pass: every group that reported except lvs, electrical, slack, drc and clocks, which gave SJ14's and SJ15's figures; levels, goals, faults, routing and record had not reported; nothing recorded, and the run's folder and J14's databases were lost with the machine (``sj16_whole_run.rst``)
   * - C27
     - aa877e5
     - ``bash .ci/run`` in a fresh clone, with an empty HOME, beside the tree and global-routing stages of J18
     - ``ci: 11 passed, 0 failed`` in 23 min 30 s
   * - C28
     - dc2a471
     - ``bash .ci/run`` in a fresh clone, with an empty HOME, beside the repair and tree stages of J19
     - ``ci: 11 passed, 0 failed`` in 19 min 58 s
   * - SJ17
     - 4597e27
     - ``signoff run signoff/dsb.toml --only slack,electrical --out build/signoff-sj17 -j 8`` on J19's final database, alone on the machine
     - slack 31 of 36 items: setup -36.5 ps at SS on 32 of 40,512 endpoints (0.47 ns), hold -25.6 ps at FF on 18 endpoints (0.13 ns) and -1.7 ps at SS on one, in both modes; electrical 7 of 13 items: 1,336 pins over the slew limit at SS, 396 at TT and 358 at FF, worst 651.5 ps; 12 min (``j19_resumed_route.rst``)

Each run that decided something has a record of its own in this folder.
