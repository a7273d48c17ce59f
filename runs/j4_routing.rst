Detailed routing with the narrower trunk rule (J4)
==================================================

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
