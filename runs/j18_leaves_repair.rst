J18: compact clock leaves and a second repair on the fresh global routes
=========================================================================

J18 ran the tree and global-routing stages of commit aa877e5 on J17's detailed placement, on 12 threads, beside the CI run C27.
The tree stage added 326 sibling leaf buffers, as in the probe of ``j17_rebuild.rst``, and the global-routing stage repaired setup and hold a second time on its fresh routes.

.. list-table::
   :header-rows: 1

   * - Figure
     - J17
     - J18
   * - tree stage: cells, setup WNS and TNS, hold WNS
     - 113,720, -166.8 ps, -151.1 ns, -6.6 ps
     - 114,130, -167.7 ps, -149.5 ns, +1.6 ps
   * - first global routes: setup, hold
     - -160.7 ps, -12.8 ps
     - -121.8 ps, -94.8 ps
   * - first repair: slew buffers, hold buffers
     - 1,122, 553
     - 1,024, 787
   * - after the first repair, on the incremental routes: setup, hold
     - -16.0 ps, +5.0 ps
     - -4.5 ps, +5.0 ps
   * - fresh routes: setup (TNS), hold (TNS)
     - -60.0 ps (-0.68 ns), -33.6 ps (-0.49 ns)
     - -89.9 ps (-8.52 ns), -60.9 ps (-0.25 ns)
   * - second repair
     - not run
     - 67 cells resized, 2 buffers, 123 hold buffers
   * - end of the stage: setup (TNS), hold (TNS)
     - -60.0 ps (-0.68 ns), -33.6 ps (-0.49 ns)
     - -11.0 ps (-22.0 ps), -11.5 ps (-11.5 ps)
   * - cells, utilization, overflow
     - 115,395, 65.4%, 0
     - 116,935, 66.0%, 0
   * - stage time
     - 2,009 s
     - 3,229 s

The incremental route after the second repair reported no congestion, so the stage's last table, with no track over, stands for the guides:

::

   Total          5003346       2518130           50.33%             0 /  0 /  0
   setup wns    -11.0 ps, tns      -22.0 ps
   hold  wns    -11.5 ps, tns      -11.5 ps

Gated registers now see a wider spread of clock arrival on the global routes.
At SS their latency runs from 356.0 to 509.3 ps (J17: 350.5 to 451.8 ps), and at FF up to 290.8 ps (J17: 247.5 ps), while the tree stage's estimate had them within 348.8 to 446.2 ps, as J17's.
The likely cause, not yet traced register by register, is that the sibling buffers hang on the gate clone's output, so that a clone's ``ICGx1`` drives wires out to every group's centre.
The first repair paid for the spread with 234 more hold buffers than J17's.
The worst hold endpoint on the fresh routes was a scan input in tracker entry 18 (``entry_line[38]``), as J17's was in entry 27; its clock arrival was not read.

Detailed routing to round 5
---------------------------

``make route route-repair final gds ROUTE_ROUNDS=5`` followed on J18's global routes, with the router on 14 threads alone on the machine.
Round 0 took 31.1 minutes here against 24.6 on J10's machine and 47.0 on J14's, and the counts ran below J10's from round 3 on:

.. list-table::
   :header-rows: 1

   * - Round
     - Violations after it
     - Time (min)
     - J10 and J14: violations
   * - 0
     - 84,281
     - 31.1
     - 85,607
   * - 1
     - 34,227
     - 42.4
     - 35,576
   * - 2
     - 35,995
     - 31.6
     - 37,855
   * - 3
     - 6,961
     - 18.4
     - 7,964
   * - 4
     - 2,958
     - 8.7
     - 3,695
   * - 5
     - 1,501
     - 6.0
     - 1,742

The stage took 8,407 s (2 h 20 min) at a peak of 45.5 GB, and the router's check found no antenna violation.
``scripts/drc_summary.py`` on the router's report:

::

   type                       M1     M2     M3     M4     M5     M6     V2     V3     V4     V6
   Cut Short                   0      0      0      0      0      0      8      4      2      0
   Lef58CutSpacingTable        0      0      0      0      0      0      0     92     30      2
   Lef58EolKeepOut             0    249    161    201     42     15      0      0      0      0
   Lef58SpacingEndOfLine       0     52     48     32      7      4      0      0      0      0
   Metal Spacing               4     42    117     29     14      3      0      0      0      0
   Recheck                     0     13     17      3      0      0      0      0      0      0
   Short                       0    104    111     72     19      4      0      0      0      0
   densest 10 um bins (x, y of the lower left corner in um):
     ( 20,  40) 311
     ( 60,  50) 264
     ( 60,  30) 178
     ( 30,  60) 120
     ( 70,  50)  94

The compare logic at x 60 to 80 um still holds a third of them, and a new cluster lies at x 20 to 40 um, y 40 to 70 um, where J14 had few.
Nets of the clock tree are among those that the report names most often (``delaynet_71_clk``, ``delaynet_106_clk``, ``clknet_leaf_7_clk``).

Repair and final stages
-----------------------

The repair stage read the extracted routed database at setup -129.2 ps (total -4.62 ns) and hold -25.9 ps (total -0.14 ns), where J14's had read -174.7 ps and -31.3 ps, and swapped 263 cells for another Vt after undoing 4 swaps to cells of another layout.
The final stage's own extraction gives setup -36.5 ps at SS (total -0.40 ns) and hold -25.9 ps at FF (total -0.14 ns), against J14's -44.6 ps and -31.3 ps, in 348 s.

::

   setup wns    -36.5 ps, tns     -397.0 ps
   hold  wns    -25.9 ps, tns     -135.2 ps

The sign-off command has not read this database, and the clock slew at TT on its extracted wires is judged only by the probe below.

Clock slew on the extracted wires
---------------------------------

The same probe as on J17's tree, with the kit's TT Liberty, J18's final database and the final stage's SPEF, found no register clock pin over 60 ps: the worst leaf gives 55.1 ps (nine registers of a write-stage pair under ``pair_clk_clone2``), and the tracker clones' unsplit halves 49.7 to 52.7 ps.
On J14's wires the sign-off command had counted 90 pins over, worst 288.7 ps (SJ15).
The probe is not the sign-off command's clock group, which has not read J18's database.

``make check-scan`` on J18's final netlist traced 44 chains of 18,717 flops, the longest of 434, and shifted 562 cycles through them with no failure.
