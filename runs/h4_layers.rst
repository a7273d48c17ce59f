H4: capacity kept back by layer, and detailed routing of the depth-32 netlist
=============================================================================

Runs H1 to H3 left 2,060 to 3,387 tracks over at global routing with 0.25 kept back on every layer, and the overflow lay on the horizontal layers M2, M4 and M6.
Run G2 had shown the other side of that setting: at 0.10 on every layer, 81% of the 54,144 violations in its last detailed-routing report lay on M2 to M4 and the vias between them, and M5 to M7 carried few.
The capacity kept back is therefore set by layer (``flow/routing.tcl``): the platform's 0.25 on M2 to M4, which take the pin access and the rails' via stacks, and 0.10 on M5 to M7, which carry no pins.

P2: the setting judged on H3's tree stage
-----------------------------------------

``scripts/groute_probe.tcl`` was run on the tree-stage database of H3 (the worst placement of the three) with three extra rounds and the trunk rule taken off.
The router rounds capacity down in each 0.57 um tile, so 0.10 gives M6 and M7 about 30% more tracks than 0.25, not 20%.

.. list-table::
   :header-rows: 1

   * - Kept back on M5 to M7
     - M5 resource
     - M6 resource
     - M7 resource
     - Tracks over
   * - 0.25 (H3)
     - 798,612
     - 569,636
     - 539,808
     - 2,356
   * - 0.15
     - 893,273
     - 653,344
     - 617,639
     - 496
   * - 0.10
     - 898,583
     - 744,365
     - 701,776
     - 55

M2 to M4 kept 0.25 in all three, and their demand fell with the upper layers' relief (M2 from 439,578 to 417,384, M4 from 461,244 to 427,873).

H4: the committed flow to global routing
----------------------------------------

Run H4 (commit 60f9c65) rebuilt every stage from the floorplan with the flow of H2 and the new setting, on 12 threads.
The stages up to the tree gave H2's figures exactly (setup -132.9 ps and hold -4.5 ps after the tree, 111,526 cells, 63.9%), as they should at the same thread count.

Global routing then kept the trunk's rule through its ten rounds:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              690682        405541           58.72%             1 /  0 /  1
   M3             1017151        691369           67.97%             0 /  0 /  0
   M4              775662        421436           54.33%             1 /  0 /  1
   M5              898583        447670           49.82%             0 /  0 /  0
   M6              744365        308425           41.43%             1 /  0 /  1
   M7              701776        160937           22.93%             0 /  0 /  0
   Total          4828219       2435378           50.44%             3 /  0 /  3

Setup on the global routes was -145.5 ps before repair and -107.6 ps after it (total -9.9 ns), and hold +3.2 ps.
The incremental route after the repair keeps the overflow that it meets and writes no report, so the gate before detailed routing stopped the run on the 3 tracks left.
The stage now ends with a fresh route of the repaired netlist with 30 rounds (commit 080fff1), whose report the gate reads.
That route cleared every track, again with the trunk's rule kept:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              690683        423254           61.28%             0 /  0 /  0
   M3             1017151        686575           67.50%             0 /  0 /  0
   M4              775662        411622           53.07%             0 /  0 /  0
   M5              898583        430303           47.89%             0 /  0 /  0
   M6              744365        310850           41.76%             0 /  0 /  0
   M7              701776        163027           23.23%             0 /  0 /  0
   Total          4828220       2425631           50.24%             0 /  0 /  0

Its wires differ from those that the repair saw, so the estimates read worse after it: setup -141.3 ps (total -15.1 ns) and hold -63.7 ps, with 111,850 cells at 64.1%.
The repair stage after detailed routing works on the extracted wires and takes that up.

Timing classes after the tree
-----------------------------

The violating endpoints of H3's tree stage (placement estimates with the raised wire values, 3,095 endpoints) fall into a few classes by the units at both ends:

.. list-table::
   :header-rows: 1

   * - From, to
     - Endpoints
     - Worst (ps)
   * - cluster ingress to write-data registers and their clock gates
     - 1,507
     - -162.5
   * - ``host_dat_ready`` to the host data registers and skid buffer
     - 257
     - -152.7
   * - lookup to writeback table
     - 250
     - -92.5
   * - broadcast, within
     - 198
     - -84.9
   * - writeback table, within (clock-gate enables)
     - 180
     - -186.6
   * - cluster ingress, within
     - 174
     - -148.4

Two causes run through them.
A clock gate's clock arrives 150 to 170 ps before the registers that launch into its enable, because the tree builder gives each gated net a tree of its own below the gate, and the gate pays that and its 80 ps of enable setup.
The worst ``host_dat_ready`` path carries a hold buffer of 154 ps (``HB4xp67``) on the shared part of the ready's fan-out.
The worst write path has 1,012 ps of logic and wire from a cluster's control register through the write arbitration to a write-data register that is clocked 88 ps before it.

Trials not taken
----------------

S3. Synthesis with ABC's delay target at 800 ps in place of 1,000 gave the same structure: 93,242 cells, 17,114.6 um2, and ABC's own delay 913.9 ps against 960.6 ps, from Vt swaps alone.
The free-entry search stays a ripple of OR cells, so a tighter target does not rebuild it.

C1. The tree stage of H4 again, with every clock gate and clone swapped to ``ICGx4_ASAP7_75t_L`` and the gated nets left out of the tree builder's list, so that each gate drives its registers directly:

.. list-table::
   :header-rows: 1

   * - After the tree
     - H4
     - C1
   * - setup WNS, TNS (ps)
     - -132.9, -194,881
     - -121.2, -152,798
   * - hold buffers
     - 3,803
     - 2,930
   * - cells, utilization
     - 111,526, 63.9%
     - 108,749, 62.4%
   * - registers' mean clock arrival, free and gated, SS (ps)
     - 383.9, 372.7
     - 351.5, 321.2
   * - register clock pins over 60 ps of slew at SS
     - 197
     - 3,127 (worst 255.9 ps)

The gates drove up to 24 registers each, too many for one gate's output, and the clock slew check would fail on thousands of pins, so C1 was not taken.
A gate for each 8 to 12 registers would keep the gain within the slew limit, at the cost of more gates on each enable net.

C2 repeated C1 with at most 12 registers a gate, which made 806 clones.
Before repair the gated registers came within 13 ps of the free ones (mean 346.9 against 360.1 ps at SS), but setup read -353.2 ps against C1's -334.1 ps, since each enable now drives more gates.
Its repair ran on one thread beside the CI dry run and had not finished when the session ended, so its slack, hold buffers and slew were not measured.

Detailed routing
----------------

Detailed routing started from that global route on 14 threads and ran its rounds as the router schedules them.
It converged, but slowly, and it was stopped after ten rounds (2 h 39 min) so that the session's other work could finish, without a routed database:

.. list-table::
   :header-rows: 1

   * - Round
     - Violations after it
     - Time (min)
     - Peak memory (GB)
   * - 0
     - 95,307
     - 21.4
     - 37.7
   * - 1
     - 46,323
     - 28.7
     - 43.1
   * - 2
     - 49,275
     - 24.6
     - 43.1
   * - 3
     - 18,186
     - 18.7
     - 43.1
   * - 4
     - 11,218
     - 11.8
     - 43.1
   * - 5
     - 8,838
     - 9.7
     - 43.1
   * - 6
     - 7,057
     - 9.2
     - 43.1
   * - 7
     - 5,904
     - 9.0
     - 43.1
   * - 8
     - 5,046
     - 7.8
     - 43.1
   * - 9
     - 4,483
     - 7.0
     - 43.1

After round 5 the violations were mostly end-of-line keep-outs, shorts and spacing on M2 to M4 and cut spacing on V3, at the cells' pins:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    332      0    166      0     16      0     14      0
   EOL                  0    318      0    260      0    176      0     52      0     17      0      6
   Metal Spacing       18    200      0    461      0    241      0     77      0     12      0      7
   Rect Only            0    135      0     41      0    418      0    244      0      9      0      0
   Short                0    812     73    623     16    358      3    103      2     51      2      4
   eolKeepOut           0   1236      0    917      0   1007      0    254      0     88      0     19

From round 6 on each round removed only 11 to 20% of what was left, so reaching zero at that rate would take about 30 more rounds, some 3 to 4 hours.
The global route had no overflow, so the difficulty lies in the pin access of a block at 64.1% with 111,850 cells, of which 3,803 are hold buffers from the tree stage.
Fewer inserted cells near the dense logic is the next lever, and C1 showed one way (2,777 cells fewer, 873 hold buffers fewer), if the gates' slew can be kept.

The router warned of nine nets of 101 to 157 pins (DRT-0120).
The largest, ``scan_tie_92701``, is the one tie-low net that synthesis makes for every constant-zero pin (``hilomap -singleton``), and it spans the block, and the other eight are unbuffered signal nets of 101 to 147 pins, since no fan-out limit is set for repair.
