J9 and D2: detailed routing of the write register stage, and the clock buffers in the compare logic
====================================================================================================

Run J9 took commit 52a7930 through ``make gds`` twice.
The first machine was shut down during the router's round 2.
On the new machine every stage ran again from synthesis in the flow's own folder, on 12 threads up to global routing and 14 in detailed routing, and each stage repeated its first figures exactly: -272.1 ps after global placement, -139.1 ps after repair, -200.3 ps after the tree, and -79.9 ps (total -3.9 ns) with -34.0 ps of hold on the global routes, with 53.50% of the routing capacity used and no overflow.

Detailed routing
----------------

The router did not converge at J6's rate.
Its rounds, with the time and memory of each, were:

.. list-table::
   :header-rows: 1

   * - Round
     - J9 violations
     - J9 time (min)
     - J9 memory (GB)
     - J6 violations
   * - 0
     - 98,832
     - 22.9
     - 36.8 (peak 39.4)
     - 85,496
   * - 1
     - 48,091
     - 33.2
     - 37.9 (peak 44.7)
     -
   * - 2
     - 52,789
     - 28.4
     - 37.2
     -
   * - 3
     - 18,655
     - 20.9
     - 37.0
     -
   * - 4
     - 11,070
     - 14.7
     - 36.1
     -
   * - 5
     - 8,260
     - 11.3
     - 35.7
     -
   * - 6
     - 6,688
     - 10.1
     - 35.3
     -
   * - 7
     - 5,960
     - 9.1
     - 35.0
     -
   * - 8
     - 4,802
     - 10.1
     - 34.8
     -
   * - 9
     - 3,967
     - 10.9
     - 34.8
     - 462
   * - 10
     - 2,731
     - 12.6
     - 34.8
     -
   * - 11
     - 2,136
     - 14.7
     - 34.5
     -
   * - 12
     - 1,690
     - 18.0
     - 34.5
     -

Rounds 10 to 12 shared the machine with runs T2 to T4 below, on 8 threads.
After 3 h 43 min the count was falling by about a fifth a round at 15 to 18 minutes a round, so the router's 35 rounds would have outrun the session by hours, and the run was stopped in round 13.
No routed database was written, so the repair stage, the final stage, the GDS, the sign-off groups on the layout, ``make check-scan``, ``make check-implementation`` and the late change on the frozen database were not run.

``scripts/drc_summary.py`` on the router's reports after rounds 5 and 10:

.. code-block:: text

   route_drc.rpt-10.rpt: 2731 violations
   type                       M1     M2     M3     M4     M5     M6     V2     V3     V4     V5
   Cut Short                   0      0      0      0      0      0     19      2      5      0
   Lef58CutSpacingTable        0      0      0      0      0      0      0    100     70      2
   Lef58EolKeepOut             0    429    253    479    126     12      0      0      0      0
   Lef58SpacingEndOfLine       0    118     78     94     22      1      0      0      0      0
   Metal Spacing              13     57    151     61     21      0      0      0      0      0
   Recheck                     0     24     14      1      0      0      0      0      0      0
   Short                       0    231    156    150     31     11      0      0      0      0

.. list-table::
   :header-rows: 1

   * - 10 um bin (lower left, um)
     - After round 5
     - After round 10
   * - (50, 10)
     - 1,363
     - 468
   * - (60, 40)
     - 554
     - 363
   * - (30, 70)
     - 731
     - 228
   * - (70, 70)
     - 479
     - 226
   * - (60, 50)
     - 482
     - 193
   * - all
     - 8,260
     - 2,731

Where the violations lie (D2)
-----------------------------

``scripts/tile_density.tcl`` gives the cell area of each 20 um tile over the area that the macros leave, ``scripts/tile_growth.tcl`` the area that a stage added to each tile by kind of cell, and ``scripts/spot_cells.tcl`` the cells of one box.
On J9's databases the tiles that hold the violations are those of the writeback table and the tracker, in the south-western half of the lower row (x 20 to 80 um, y 0 to 100 um).
They were already the densest after detailed placement, and the tree stage added 8 to 13 points to them while the rest of the block gained about 1:

.. list-table::
   :header-rows: 1

   * - 20 um tile (lower left, um)
     - Detailed placement
     - After the tree
     - Global routing
     - Clock buffers added by the tree stage (um2)
     - Clock gates added (um2)
   * - (60, 0)
     - 0.67
     - 0.80
     - 0.80
     - 38.2
     - 8.9
   * - (20, 80)
     - 0.74
     - 0.82
     - 0.83
     - 30.0
     - 6.8
   * - (20, 60)
     - 0.71
     - 0.78
     - 0.79
     - 19.4
     - 2.9
   * - (40, 0)
     - 0.66
     - 0.73
     - 0.75
     - 17.4
     - 2.9
   * - (60, 40)
     - 0.62
     - 0.74
     - 0.74
     - 32.4
     - 6.6
   * - (60, 60)
     - 0.62
     - 0.73
     - 0.74
     - 34.0
     - 7.9
   * - (100, 80), for comparison
     - 0.53
     - 0.54
     - 0.54
     - 1.4
     - 0.3

Over the whole block the tree stage added 779 um2 of clock buffers, 429 um2 of hold buffers, 107 um2 of clock gate clones and 222 um2 of other cells.
The worst bin of the router's reports, (50, 10) to (60, 20) um, is 78% cells on the global-routing database: 78 writeback table entry flops, 79 XOR2x2 of the address compare, 19 BUFx12f clock buffers, 6 clock gates and 6 BUFx16f slew buffers of the repair.
The other hot bins hold 20 to 53 BUFx12f each, against 4 in an equally flop-heavy bin at (100, 40) um that the router cleared.
Under each of the entries' clock gates and their 406 clones, which drive 16 to 24 registers, the tree builder puts a root buffer and two first-level buffers, all BUFx12f, that drive 2 to 9 pins each.
They stand at their registers, in the address compare logic that the placer had packed most.

Trials on the tree stage (T2 to T5)
-----------------------------------

The trials ran the tree stage on J9's detailed placement in a scratch folder, on 8 threads (T5 on 12), with one change each:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup after the tree (ps, ns)
     - Hold (ps)
     - Mean register arrival, free, SS (ps)
     - Densest tile
     - BUFx12f in bin (50, 10)
   * - J9
     - none
     - -200.3, -60.0
     - -0.6
     - 411.7
     - 0.82
     - 19
   * - T2
     - ``-tree_buf BUFx4f``
     - -213.4, -36.1
     - -2.1
     - 476.0
     - 0.82
     - 19
   * - T3
     - BUFx12f left out of ``-buf_list``
     - -196.7, -40.3
     - +0.6
     - 413.8
     - 0.82
     - 18
   * - T4
     - as T3, with ``-root_buf BUFx4f``
     - -196.2, -45.6
     - -4.8
     - 441.5
     - 0.80
     - 0
   * - T5
     - J9's settings, then BUFx4f for the buffers below the gates that drive at most 12 pins
     - -189.4, -25.0
     - -2.1
     - 411.7
     - 0.80
     - 2

T2 changed no buffer in the hot bins but made the arrivals 64 ps later.
T3 changed 16 um2 of the 779 um2 of clock buffers, and the hot bins kept their BUFx12f, because the roots and first-level buffers of the gates' sub-trees are the buffer that ``-root_buf`` names.
T4 made that buffer a BUFx4f.
The tree stage then added 507 um2 of clock buffers instead of 779 and 3,366 hold buffers instead of 4,211, and the hot tiles fell by 0.02 to 0.04 (0.80 to 0.76 at (60, 0) um, 0.74 to 0.70 at (60, 40) um), no more than that, since detailed placement had left them at 0.62 to 0.74.
It also drives the top of the main tree with a BUFx4f, and the gated registers' arrivals at SS spread from 345.7 to 431.6 ps in J9 to 354.3 to 511.6 ps, so it was not adopted as it stands.

T5 keeps the tree builder's settings and, once the tree is built, makes every BUFx12f below a clock gate that drives at most 12 pins a BUFx4f (1,563 buffers).
The main tree keeps its buffers, so the arrivals at SS stay near J9's (free registers 381.9 to 454.8 ps, gated 348.7 to 444.7 ps, against 382.0 to 455.0 and 345.7 to 431.6).
After the tree, setup is -189.4 ps (total -25.0 ns) and hold -2.1 ps with 3,248 hold buffers, the clock buffers take 551 um2 instead of 779, and 11 tiles are over 0.70 instead of 17, the hot ones 0.02 to 0.04 lower as in T4.
On its fresh global routes, before their repair, setup is -148.2 ps (total -4.3 ns) against J9's -161.3 ps (-37.3 ns), with 51.76% of the capacity used and no overflow, but hold at FF is -66.2 ps (total -20.7 ns, 1,446 endpoints) against -27.4 ps (-0.8 ns).
The stage's repair on the global routes inserted 2,530 hold buffers (J9: 341) and was stopped in the legalization after them at the end of the session, so its repaired figures are not known.
T5 is not in the flow: it lowers the hot tiles by no more than T4, and its hold at FF on the global routes has to be understood first.

The next run puts the cure into the flow and is judged at global routing by these tiles' density before the router is started again: leaf buffers sized for their load, and room for the tree in the compare logic, by cloning the entries' clock gates ahead of global placement so that the placer spreads them and their buffers with their registers.
