Detailed routing with the narrower trunk rule (J4, J5)
======================================================

Run J4 is the committed flow at 8ca3ff0: J3's placement, judged by the global router with one timing-driven round, and the trunk rule with double spacing on every layer and double width on M6 and M7 only.
Every stage ran on 12 threads and detailed routing on 14, with nothing large beside it.

Tree and global routing
-----------------------

The tree stage took 1,052 s and 2.6 GB.
It ended with 112,624 cells at 65.4%, setup -147.9 ps and hold +0.7 ps at SS on placement estimates, with 865 hold buffers.
The clock reaches the free-running registers at 387.8 to 462.7 ps, the gated registers at 352.4 to 429.5 ps and the macros at 307.2 to 381.8 ps.

Global routing took 1,717 s and 4.4 GB.
Its first route left 1 track over (J3: 0), and the table ahead of repair was -175.1 ps of setup and -32.6 ps of hold.
Repair inside the incremental route added 277 slew buffers, 9 setup buffers and 376 hold buffers and resized 941 cells.
The incremental route then cleared every track:

.. code-block:: text

   layer   usage
   M2      62.3%
   M3      68.8%
   M4      53.6%
   M5      49.8%
   M6      42.3%
   M7      26.2%
   total   51.63% (demand 2,492,750), 0 tracks over

Setup was -168.2 ps (total -78.1 ns) and hold -41.3 ps on the global routes, with 113,287 cells, 16,999 um2 and 65.7%.

Detailed routing
----------------

The router's rounds against J3's (violations after each round, ``build/flow/logs/route.log``):

.. list-table::
   :header-rows: 1

   * - Round
     - J3
     - J4
     - J4: time (min)
   * - 0
     - 94,426
     - 85,496
     - 18.6
   * - 1
     - 41,757
     - 36,765
     - 29.2
   * - 2
     - 42,926
     - 38,642
     - 23.8
   * - 3
     - 11,722
     - 8,057
     - 15.2
   * - 4
     - 6,566
     - 3,573
     - 8.1
   * - 5
     - 4,037
     - 2,013
     - 5.4
   * - 6
     - 3,053
     - 1,185
     - 4.4
   * - 7
     - 2,484
     - 840
     - 3.5
   * - 8
     - 1,974
     - 591
     - 3.4
   * - 9
     - 1,590
     - 462
     - 4.5

The router peaked at 43.2 GB.
Its report after round 5 (``scripts/drc_summary.py``) held no ``Rect Only`` violation, where J3's had 759 on the trunk's double-width wires, so the narrower rule removed that class.
The largest classes left were end-of-line keep-out on M2 (375), M3 (167) and M4 (239), shorts on M2 (197), M3 (149) and M4 (93), metal spacing on M3 (155) and cut spacing on V3 (95) and V4 (46).
The densest 10 um bins were at (50, 70) with 202, (60, 70) with 162, (30, 30) with 158 and (40, 70) with 132, in the lookup logic's western corner as before.

The machine was restarted during round 10 or 11, about 2 h 20 min into the router, and J4 left no routed database and no build folder.

Run to its end (J5)
-------------------

Run J5 built the same commit again from an empty build folder on a new machine, with the same thread counts.
Every stage repeated J4's figures: 93,242 cells after synthesis, -493.5 ps after global placement, -150.1 ps after repair, -147.9 ps and +0.7 ps after the tree, and the same congestion table and slack after global routing.
Synthesis to global routing took 65 minutes (global routing 1,543 s).
Detailed routing repeated J4's counts through round 9 and went on to its end:

.. list-table::
   :header-rows: 1

   * - Rounds (router's numbering)
     - Violations after them
     - Time (min)
   * - 0 to 9
     - as J4, 462 after round 9
     - 111.5
   * - 10, 11, 12
     - 257, 124, 54
     - 15.3
   * - 13 to 15
     - 37, 23, 23
     - 7.5
   * - 16 (stubborn tiles)
     - 21
     - 12.9
   * - 17 to 20
     - 21, 19, 19, 19
     - 7.6
   * - 21 to 26
     - 3
     - 8.3
   * - 27 to 31
     - 2
     - 5.5
   * - 32
     - 1
     - 3.1
   * - 33 to 42
     - 1
     - 7.0
   * - 43 to 46
     - 1
     - 29.2
   * - 49 to 52
     - 1
     - 27.4

The router's numbering skips rounds 36, 47 and 48.
From round 13 on, the router works only on the tiles around its markers, so most rounds take under a minute, but its stubborn-tile rounds took 12 to 13 minutes and round 51 took 26 minutes for one marker.
Round 53, a stubborn-tile round, had run for 45 minutes when the session had to stop, 4 h 42 min into the router, so J5 too left no routed database.
Memory peaked at 43.1 GB in round 1.

The violations that stood longest are spacing on M3 between a signal wire and the supply's M3 landing of a via stack from the M2 rail to an M5 strap.
After round 20 three of the 19 were of this kind, and the one left after round 32 is one of them:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:_013677_ net:VSS
           bbox = (55.4250, 33.4630) - (55.4400, 33.4970) on Layer M3

   VSS  M3  55.335 33.463 55.425 33.497   (landing of VIA23, VIA34 and VIA45 under the strap at x 55.32)

The supply shapes are read from the grid stage's database.
The other 16 after round 20 (15 ``Recheck`` markers on one net and one short) were cleared by round 21.

The detailed routing stage now stops after 35 rounds, and so does the routing of changed nets in the repair and late-change stages.
By J5's counts that gives a database about 2 h 55 min into the router, with the one violation that it still had in round 52.
That violation is the next fix, at the grid's via stacks or at the placement beside them, not in the router.
