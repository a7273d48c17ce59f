J7 to J8: the grid above the macros, repair on the routed database, the clock gates' clones
==========================================================================================

These runs followed J6 on the same machine, 12 threads for each flow stage unless stated.
Scratch folders held every run but J7 and J8, which ran in the flow's own folder by make.

J7: M7 straps above the macros
------------------------------

``make groute`` on commit b267ea2 reran every stage from the grid stage on, since the grid had gained M7 straps above each macro (0.544 um, a pair every 2.8 um, run Q1) and the tree stage now draws the trunk at the minimum width with double spacing.
The stages before the grid had not changed, and J3 to J5 give the figures of the same stages without the straps (their placement and repair figures came out again exactly in Q2's run A, below).

.. list-table::
   :header-rows: 1

   * - Figure
     - J4 and J5, without the straps
     - J7, with them
   * - global placement: setup WNS, time
     - -493.5 ps
     - -652.1 ps, 708 s
   * - repair stage: setup WNS, utilization
     - -150.1 ps, 61.0%
     - -301.3 ps, 61.2%
   * - tree stage: setup, hold, hold buffers
     - -147.9 ps, +0.7 ps, 865
     - -275.9 ps, -0.9 ps, 2,694
   * - global routing after repair: setup WNS and TNS, hold
     - -168.2 ps, -78.1 ns, -41.3 ps
     - -246.5 ps, -256.4 ns, -10.0 ps, 2,230 more hold buffers
   * - global routing: cells, overflow, capacity used
     - 113,287, 0
     - 113,900, 0, 53.64%

The straps take M7 tracks above both macro rows, which the routability-driven placement reads through the global router: it inflated more, took twice as long, and every later stage started from worse setup.
The tree stage put the new trunk rule on 88 nets, and global routing kept it on all of them.

The drop was read by a probe of the project's own (OpenROAD's static analysis at the slow corner with the tool's default activity, and the resistance of M8 and M9 set by hand to the extraction rules' 8.4e-3 and 8.9e-3 ohm a square, since the platform gives them none).
On J6's routed database, with the grid of J6, it read 4.08% on VSS and 4.48% on VDD; on J7's tree-stage database, with the straps, 3.82% and 3.94%.
The databases differ in placement as well as grid, so this is a measure of the order of the gain (6 to 12%), not of the sign-off figure, which was 3.77% and 3.67% for J6.

Q2: two lighter variants of the straps, and the grid without them
-----------------------------------------------------------------

The grid, placement and repair stages ran in scratch folders from J7's floorplan database, each with one change to the grid:

.. list-table::
   :header-rows: 1

   * - Run
     - Straps above each macro
     - Global placement
     - Repair stage
   * - A
     - none (the grid of J6)
     - -493.5 ps, as J3 and J4
     - stopped, since J3 and J4 give it (-150.1 ps)
   * - J7
     - 0.544 um, pairs every 2.8 um
     - -652.1 ps
     - -301.3 ps
   * - C
     - 0.544 um, pairs every 5.6 um
     - -626.3 ps
     - -259.3 ps
   * - E
     - 0.288 um, pairs every 2.8 um
     - -580.2 ps
     - -266.4 ps

Every variant lost 110 to 150 ps after the repair stage, so the grid drops the straps (commit ca2bf71).
The same probe on the variants' detailedly placed databases read drops of 74 to 85%, since with no clock tree there its power estimate does not stand; those figures are not used, and the variants' drop was not measured.

The sign-off command's power run of J6 shows where the current comes from: the 18 macros draw 0.121 W of the block's 0.169 W at TT, 6.7 mW each.
At the worst macro (u_wb_buffer.g_data[5]) the VDD current climbs from the M5 straps of the macro grid through the two M6 straps across the macro to one M7 strap at x 119.81 um, whose two M6-to-M7 via arrays carry 4.9 and 4.6 mA.
The own probe puts its worst elsewhere: on J7's tree-stage database the macros read at most 2.26% on VDD, and the worst points (3.94%) are cells in the short rows between the macros, such as ``clkbuf_6_41_0_clk_regs`` at (28.51, 170.37) um and ``clkbuf_macro_24`` at (63.23, 149.85) um.
The two analyses therefore disagree on where the drop lies, and the probe does not stand in for the sign-off figure.
The grid remains at 3.77% (J6), now after three grid attempts: the M8 and M9 mesh at 10 um (SG2 to J6), the M7 straps above the macros (J7), and their two lighter variants (Q2).

R3 and R4: repair with rerouting on J6's routed database
-------------------------------------------------------

R3 (commit 44a6f9d) estimated parasitics at placement before reading the extraction, so that the nets that a repair adds carry a wire estimate (EST-0027 had warned of none in J6).
On J6's database setup still read -290.4 ps over the estimate, and repair_design no longer warned, but the setup repair that followed stopped at once with GRT-0703 (no routing segment at a pin position) in the incremental global route.
The change was reverted (495db44).

R4 (commit 495db44) ran the repair stage as it then stood, on 8 threads.
Its first round, as in J6's second attempt, inserted 455 slew buffers and 46 hold buffers, resized 946 cells and cloned 14, and then routed again the 16,153 nets of the added, changed and moved cells (leaving out those of Vt swaps saved about 1,000 of J6's 17,191).
Its detailed router grew from 9.4 GB at its start to 24.3 GB at 10% of its first round (7 min 29 s) and 38.5 GB at 20% (12 min 8 s), and was killed out of memory at 44.3 GB after 2,491 s in all.
The route stage's own first round, routing every net, took 19 minutes and ended at 36 GB.
About 12 GB of scratch runs stood beside R4, which brought its end nearer, but at that rate its first round alone would have needed several times the machine's 47 GB.
The router also warned 2,372 times that it could not add marker cost (``marker bloat 4x width but could not find two grids``), all on M2 and M3 at the repair's new nets.
Repair that routes again after detailed routing therefore does not fit this machine at this size.

V2 and R5: setup repair by Vt swaps alone
-----------------------------------------

A swapped Vt variant keeps the cell's outline and its pin shapes on every routing and cut layer, so its wires stay valid.
V2, a probe on J6's routed database with its extraction read for both corners, ran ``repair_timing -setup -sequence vt_swap -repair_tns 100`` with every other move left out.
In 986 s it resized 3,386 cells, 3,340 of them by Vt alone and 46 upsized by the resizer's last phase, which sizes whatever the sequence, and took setup at SS from -290.4 ps to -178.3 ps, the total from -129.6 ns to -52.6 ns, and the failing endpoints from 2,517 to 1,224 (by the resizer's count after its main phase); hold stayed at -11.3 ps, and the database held 12,954 SLVT cells (J6's final database: 8.9% of 107,841).
The resizer needs the global router loaded for its swaps: without ``global_route -start_incremental`` its first swap stopped with a segmentation fault in GlobalRouter::addDirtyNet.

The repair stage now does only this, and stops if the repair changed anything but a Vt (the test of J6's stage, which compares the masters' routing and cut layer shapes).
Its first run on J6's database (R5) stopped there: the last phase's 46 upsized cells changed the layout at 225 nets.
The stage then left the last phase out, and its second run (R6) stopped there too: the resizer had swapped hold buffers ``HB4xp67_ASAP7_75t_R`` for ``BUFx4_ASAP7_75t_SL``, a cell of another layout, at 116 nets.
The stage now undoes such swaps before the check.

R7, on commit 53a0c93, extracted J6's routed database and swapped 3,375 cells, undid 58 of those swaps and kept 3,317, all of the same layout, in 791 s at a peak of 5.4 GB; its own timing, on the extraction made before the swaps, read -178.3 ps and -59.7 ns.
Its database, however, had lost the wires of 8,158 signal nets.
The resizer destroys the wires of the nets at every cell that it swaps, though odb's swapMaster alone keeps them: a probe swapped cells of J6's database by odb, with the global router's incremental mode loaded, and by ``replace_cell``, and each kept its wires.
The final stage then found the block not routed and timed it on global-route estimates, and the GDS lacked those wires; neither is used.
The stage now applies the resizer's swaps to a fresh copy of the routed database, with its fillers taken out, and stops if any signal net of two or more pins lacks wires (R8, below).

R8, on commit 4fcdb16, repeated R7's repair (the same 3,317 swaps, 792 s at a peak of 6.0 GB) and wrote the copy; every signal net kept its wires.
The final stage (353 s) then extracted the repaired database itself:

.. list-table::
   :header-rows: 1

   * - Figure
     - J6, routed, before
     - R8, final stage's extraction
   * - setup WNS at SS
     - -290.4 ps
     - -178.3 ps
   * - setup TNS at SS
     - -129.6 ns
     - -59.7 ns
   * - hold WNS at FF
     - -11.3 ps
     - -11.3 ps

The GDS (0 errors) has 3,128,459 V1 cuts against R7's 3,083,244, whose lost wires it lacked.

The sign-off command's slack and electrical groups then ran on R8's final database and GDS (SR8, ``--only slack,electrical``, 12 cores, 574 s).
It read setup -178.28 ps at SS, worst from ``g_cluster[3].u_cluster_in.control_second`` to ``u_buf_write.g_buffer[0].g_data[0].data_bits[127]``, with 1,525 of 37,970 endpoints missing by 62.13 ns in all (J6: 2,601), and hold -11.25 ps at FF on 6 endpoints in both modes.
Pin slew at SS is over its limit on 4,142 pins (J6: 4,306), worst still 0.83 ns at the SE pins of clock gate clones, which the tree stage's new order addresses but J6's database predates; one output is over its capacitance limit (25.9 fF against 23.04).

T1: clock gate clones bounded in extent
---------------------------------------

The clock slew miss of J6 (311.6 ps at TT on 81 register clock pins) lies at the registers of clock gate clones whose registers are spread out: the tree stage cloned each gate for at most 24 registers, split by count alone, and a tracker entry's registers lie along the lookup's compare logic, so clones of 16 to 18 registers spread over up to 64 by 82 um.
At ``u_tracker.g_entry[6].entry_opcode[0]`` an own timing report on J6's extraction shows the clone's second buffer driving 9 loads and 52.3 fF, 95.2 ps of wire delay, and 315.4 ps of slew at the register's clock pin at SS.
Of J6's 456 gates and clones, 195 spread over less than 20 um (half the perimeter of their registers' box), 106 over 20 to 40 um and 155 over more.

T1 split the clones also by extent, at most 40 um, from J7's detailedly placed database.
It made 904 clones against J7's 350, 115,381 cells against 111,317 after the tree (utilization 67.5% against 65.1%), setup -298.0 ps and -645.3 ns against -275.9 ps and -467.5 ns, and the registers' clock arrived at SS between 351.0 and 463.7 ps against 360.7 and 454.6 ps.
It was stopped in global routing and not adopted: the extra clones cost area and enable timing and did not narrow the arrivals.

The worst pin slews of J6 (0.83 ns at SS) were on the SE pins of clock gates and their clones. The tree stage repaired the scan-enable tree with the case analysis lifted before it cloned and moved the gates, and no later repair sees those nets while the case holds; it now clones first (commit 3db3de3).
The global-routing stage's repair now keeps 20% of slew and capacitance in hand, since J6's extraction found 4,024 other pins over the slew limit (median 348 ps against 320) after that repair had passed them.

J8: the flow's own folder to global routing
-------------------------------------------

``make groute`` on commit 3db3de3 reran every stage from the grid stage on, with the grid of J6, the tree stage cloning the clock gates before it repairs the scan-enable tree, and the global-routing stage's repair keeping 20% of slew and capacitance in hand.
Global placement and repair gave J4's figures again (-493.5 and -150.1 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - J4 and J5
     - J8
   * - tree stage: setup, hold, hold buffers, cells, utilization
     - -147.9 ps, +0.7 ps, 865, 112,624, 65.4% (J3)
     - -174.9 ps, +0.7 ps, 1,255, 112,532, 65.4%
   * - scan-enable repair in the tree stage
     - before the clones
     - after the clones: 654 buffers on 99 nets
   * - global routing after repair: setup WNS and TNS, hold
     - -168.2 ps, -78.1 ns, -41.3 ps
     - -192.2 ps, -168.9 ns, -61.0 ps
   * - slew repair at global routing
     - no margin
     - 862 buffers on 479 nets, 87 cells resized, with 20% in hand
   * - global routing: cells, utilization, overflow
     - 113,287, 0
     - 114,026, 66.0%, 0 (51.29% of the capacity used)

The trunk rule stood on 70 nets after the tree, and global routing kept it on all of them.
The extra buffers cost 24 ps of setup at the global routes and doubled the total; the repair of hold inserted only 7 buffers there and left -61.0 ps.
Detailed routing of J8 has not been run: it takes about three hours with the machine to itself.
