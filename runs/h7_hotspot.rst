H7, P3 and J1 to J3: the congested corner of the lookup logic
==============================================================

H7: the flow rebuilt to the tree stage
--------------------------------------

The machine was replaced between sessions, so every stage was built again from the committed files (run H7, commit dc6d54f, ``make cts`` on 12 threads).
Each stage gave H4's figures exactly: 103,157 cells and -254.5 ps after global placement, 103,542 and -96.1 ps after repair, -38.0 ps after detailed placement, and 111,526 cells at 63.9%, -132.9 ps and 3,803 hold buffers after the tree.
The stages took 134 s (synthesis), 26 s, 63 s, 436 s (global placement), 719 s (repair), 36 s and 828 s (tree), 37 minutes in all.

What the corner holds
---------------------

``scripts/groute_probe.tcl`` on H7's tree stage (the flow's capacity setting, three extra rounds, trunk rule off) left 93 tracks over in 83 tiles, 84 of them between x 15 and 80 um and y 20 and 90 um.
That is the western lobe of the writeback table where it meets the trackers (``congestion_h7.png``: registers coloured by unit as in the README's picture, overflow in yellow to red), the same corner that G2's router violations and H1 to H3's overflow marked.
The overflow there lines up along the M5 straps, whose via stacks from the rails take M3 and M4 tracks (run H2).

.. image:: congestion_h7.png

The corner is denser than the rest of the logic.
In 10 um bins, cell area covers 64 to 80% of the silicon between x 20 and 80 um below y 90 um, and 46 to 63% east of x 100 um, while the pin count is much the same everywhere (1,300 to 1,900 a bin).
Of the 1,692 buffers between x 20 and 75 um and y 30 and 80 um, 541 belong to the fan-out trees of the 92 address bits that every tracker and writeback entry compares each cycle: 280 to the captured snoop address (``u_host_in.capture_data``) and 261 to the admitted writeback line (``u_wb_admit.admitted_line``), 6 to 10 a bit.
The clock takes 79 and ``scan_en`` 39.
The corner's wiring is therefore that of the compare array, which the architecture sets (every new snoop and writeback against every entry in the same cycle).

P3: more capacity kept back on M2 to M4
---------------------------------------

Most of H4's late router violations lay on M2 to M4 at the pins, and the sign-off command's notes on closing (``signoff help closing``) report for other kits that keeping more of the lowest layers back for pin access halved the time of detailed routing.
P3 ran the same probe with 0.50, 0.40 and 0.30 kept back on M2, M3 and M4 (0.10 above):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              457705        296569           64.79%             5 /  1 / 2044
   M3              776647        541895           69.77%             2 /  4 / 865
   M4              691686        431224           62.34%             5 /  1 / 1557
   M5              898583        532633           59.27%             1 /  3 / 497
   M6              744365        399798           53.71%             4 /  0 / 1211
   M7              701776        225814           32.18%             1 /  2 / 280
   Total          4270762       2427933           56.85%            18 / 11 / 6454

The router moved 101,000 tracks of demand off M2 and 129,000 off M3, but 5,697 of the 6,431 tracks over in the report lay in the corner, on every layer from M2 to M7 (``congestion_p3.png``).
The corner has no spare track on any layer, so the router cannot free the pin layers there by itself, and the setting is not taken.
The same probe serves below as a stress test, counting tracks over in the window x 15 to 80 um, y 20 to 90 um: the fewer tracks over at this setting, the more room the corner has.

.. image:: congestion_p3.png

J1 to J3: letting the placer give the corner room
-------------------------------------------------

The placer has little room to give.
With one site of padding on each side, the cells take 19,113 of the 26,626 um2 of free area (0.72), and each routability round of H7's global placement inflated only 0.13 to 0.75% of the cell area before it stopped at a congestion of 1.18 against its target (GPL-0089, "could not reach target").
Three trials changed only the global placement command and ran on 7 threads each, from H7's power grid, to the tree stage and both probes:

- J1 judged congestion by the global router (``-routability_use_grt``, with the flow's capacity setting read first). Its congestion fell to 1.06, but the second timing-driven round then stopped on a floating-point exception in the legalizer, as in H2 (``dpl::Opendp::pointOffMacro`` under ``rsz::Resizer::insertBufferPostProcess``).
- J2 kept the placer's own estimate with twice the inflation (``-routability_inflation_ratio_coef 5 -routability_max_inflation_ratio 5``).
- J3 repeated J1 with one timing-driven round only, at 64% overflow (``-timing_driven_net_reweight_overflow {64}``), so that no buffering follows the router-driven inflation.

.. list-table::
   :header-rows: 1

   * - Figure
     - H7 (12 threads)
     - J2
     - J3
   * - global placement: cells, setup WNS
     - 103,157, -254.5 ps
     - 103,195, -238.6 ps
     - 101,888, -493.5 ps
   * - repair: cells, utilization, setup WNS
     - 103,542, 59.7%, -96.1 ps
     - 103,364, 59.6%, -158.2 ps
     - 104,282, 61.0%, -150.1 ps
   * - detailed placement: setup WNS
     - -38.0 ps
     - -106.1 ps
     - -86.9 ps
   * - tree stage: cells, utilization
     - 111,526, 63.9%
     - 110,873, 63.6%
     - 112,624, 65.4%
   * - tree stage: setup WNS, hold WNS
     - -132.9 ps, -4.5 ps
     - -164.4 ps, -4.3 ps
     - -145.7 ps, +0.1 ps
   * - hold buffers
     - 3,803
     - 3,418
     - 865
   * - probe at the flow's setting: tracks over (in the corner)
     - 93 (84)
     - 55 (41)
     - 104 (47)
   * - probe at P3's setting: tracks over (in the corner)
     - 6,431 (5,697)
     - 5,587 (4,952)
     - 4,677 (3,376)
   * - demand, M2 to M7, at the flow's setting
     - 2,393,923
     - 2,391,684
     - 2,457,274

J2's stronger inflation moved little (13% less stress overflow), since the estimate that it inflates by sees little overflow in the corner.
J3's router-driven inflation left the corner 41% less overflow under stress and cut the hold buffers from 3,803 to 865, but with one timing-driven round its repair left more cells and worse slack, and the total wire demand rose by 2.6%.

Detailed routing of J3
----------------------

J3's tree stage then went through the committed global-routing stage on 12 threads (25 minutes).
Its first route cleared every track in ten rounds with the trunk's rule kept, where H4's left 3, and the fresh route at the end cleared as well (demand 2,501,031, 51.8%).
Setup on the global routes was -166.1 ps after repair (H4 -141.3 ps), and hold -2.0 ps (H4 -63.7 ps), with 113,101 cells at 65.6%.
Detailed routing ran on 14 threads with nothing large beside it, as H4's did, for 2 h 16 min and eleven rounds.
It peaked at 44.5 GB, and in its twelfth round a check of its global-route database and a CI dry run were started beside it, and the kernel's out-of-memory handler stopped it (signal 9). It was to be stopped about then anyway, so that the session's work could land, but it left no routed database:

.. list-table::
   :header-rows: 1

   * - Round
     - H4: violations after it
     - H4: time (min)
     - J3: violations after it
     - J3: time (min)
   * - 0
     - 95,307
     - 21.4
     - 94,426
     - 22.0
   * - 1
     - 46,323
     - 28.7
     - 41,757
     - 28.1
   * - 2
     - 49,275
     - 24.6
     - 42,926
     - 22.5
   * - 3
     - 18,186
     - 18.7
     - 11,722
     - 16.3
   * - 4
     - 11,218
     - 11.8
     - 6,566
     - 9.6
   * - 5
     - 8,838
     - 9.7
     - 4,037
     - 7.8
   * - 6
     - 7,057
     - 9.2
     - 3,053
     - 5.8
   * - 7
     - 5,904
     - 9.0
     - 2,484
     - 5.7
   * - 8
     - 5,046
     - 7.8
     - 1,974
     - 5.4
   * - 9
     - 4,483
     - 7.0
     - 1,590
     - 5.3
   * - 10
     - not run
     -
     - 1,100
     - 5.3

After round 5 the violations lay in the same corner as the overflow (the densest 10 um bins between x 30 and 70 um and y 20 and 80 um, from ``scripts/drc_summary.py``):

.. code-block:: text

   type                       M1     M2     M3     M4     M5     M6     M7     V2     V3     V4     V5     V6
   Corner Spacing              0      1      0      0      0      0      0      0      0      0      0      0
   Cut Short                   0      0      0      0      0      0      0     24      9      4      2      0
   Lef58CutSpacingTable        0      0      0      0      0      0      0      0    145     79      8      3
   Lef58EolKeepOut             0    494    321    461    118     33      3      0      0      0      0      0
   Lef58SpacingEndOfLine       0    118     89     73     24      5      1      0      0      0      0      0
   Metal Spacing               7     91    215    142     43      8      2      0      0      0      0      0
   Recheck                     0     10      6      0      0      0      0      0      0      0      0      0
   Rect Only                   0    111     50    342    253      3      0      0      0      0      0      0
   Short                       0    295    253    137     42     12      0      0      0      0      0      0

Every one of the 759 ``Rect Only`` violations names one net alone, and each of the 63 nets named carries the trunk rule.
M2 to M7 allow only rectangles (``LEF58_RECTONLY``), and the trunk's wires at double width make other shapes at their bends and via ends on M2 to M5; H4's report after round 5 had 847 of them.
The trunk rule therefore keeps double spacing on every layer and doubles the width on M6 and M7 only (``flow/cts.tcl``), which has not yet been routed.

Both changes are taken: ``flow/place.tcl`` places as J3 did (the router's estimate, one timing-driven round) and ``flow/cts.tcl`` carries the narrower trunk rule.
``make cts`` with both (commit 9029610, 12 threads) gave J3's figures exactly up to detailed placement (101,888 cells and -493.5 ps after global placement, 104,282 and -150.1 ps after repair), and the tree stage put the narrower rule on 70 trunk nets.
Its repair after the tree had not finished when the session ended, so the new rule has not been routed.
