G1: first pass to GDS
=====================

The frozen RTL (aa5471c) and the outline of F7, taken through every stage from synthesis to the GDS.
Every stage's inputs equal those at commit a37c66f, whose scripts rebuild it. Synthesis to the clock tree ran on 12 threads, global routing and the later stages on 14, with the machine otherwise idle but for CI runs C4 and C5.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Time (s)
   * - synthesis
     - 105,915 (19,394 flops)
     -
     -
     -
     - 212
   * - global placement
     - 117,780
     - 59.8% (56.1% without the placer's buffers)
     - -218.1
     - -84,800
     - 558
   * - repair
     - 117,848
     - 59.8%
     - +0.2
     - 0
     - 391
   * - detailed placement
     - 117,848
     - 59.8%
     - -8.2
     - -80.6
     - 64

Clock tree
----------

The tree stage took 2,024 s and 2.9 GB. Setup repair began at -235.0 ps (the clock gates' enables, review row P-3) and ended at -7.1 ps (TNS -82.6 ps). Hold repair began at -104.3 ps and ended at -5.5 ps (TNS -40.8 ps) with 3,183 hold buffers, where F5 had needed 8,126 without the kit's HB cells.
The stage left 127,407 cells, 64.0% of the core (F5: 133,597 and 68.0%).

.. code-block:: text

   clk arrival     count      min     mean   median      max
   free slow       10801    362.9    390.3    389.3    431.0
   gated slow       8510    332.8    365.9    368.4    398.5
   macro slow         18    265.4    317.9    321.2    327.2
   free fast       10801    175.5    189.2    188.5    216.8
   gated fast       8510    154.7    172.8    173.5    196.0
   macro fast         18    125.0    152.0    154.1    158.7

Global routing
--------------

This was the first global routing with the clocks propagated (run A1 found F5's on ideal clocks).
Ten rounds left 83 overflows, against F5's 113:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              906613        521900           57.57%             2 /  0 / 20
   M3             1304088        875028           67.10%             0 /  0 /  0
   M4              960875        488188           50.81%             2 /  0 / 40
   M5              974193        487118           50.00%             0 /  1 /  1
   M6              762007        301969           39.63%             1 /  0 / 19
   M7              822271        207906           25.28%             1 /  1 /  3
   Total          5730047       2882109           50.30%             6 /  2 / 83

On the global routes setup read -176.1 ps (TNS -100.3 ns) and hold -54.8 ps (TNS -25.0 ns, 1,970 endpoints, worst at the cluster capture registers behind the input ports).
Hold repair on global-route parasitics then ran for 30 minutes without finishing its first pass. A stack sample showed why: every hold buffer made the estimator reroute its nets (``RepairHold::makeHoldDelay`` into ``EstimateParasitics::updateParasitics`` into ``GlobalRouter::updateDirtyRoutes`` and FastRoute's maze).
The attempt was stopped, and the stage now repairs only slew, capacitance and fanout. Setup and hold are left to a repair on the extracted routed database.

The stage then took 1,218 s and 4.7 GB, and left 127,686 cells, 64.1% of the core, with setup at -163.7 ps (TNS -93.8 ns) and hold at -54.8 ps (TNS -25.1 ns) on propagated clocks.
On global routes the clock reaches the registers later and more widely spread than the placement estimate showed:

.. code-block:: text

   clk arrival     count      min     mean   median      max
   free slow       10801    378.9    422.1    415.3    513.6
   gated slow       8510    350.2    389.1    388.5    449.6
   macro slow         18    278.9    345.3    356.2    370.0
   free fast       10801    187.0    215.0    209.1    285.7
   gated fast       8510    169.3    190.0    188.9    234.4
   macro fast         18    135.8    175.7    183.1    195.4

Detailed routing
----------------

The first attempt passed the router ``-bottom_routing_layer``, which this OpenROAD rejects (``[ERROR DRT-0509] -bottom_routing_layer is deprecated``); the layers come from the floorplan's ``set_routing_layers`` instead.
The second ran with 20 rounds allowed on 14 threads. Its first round took 35 minutes, peaked at 44 GB and left 236,443 violations, most of them end-of-line keep-outs and shorts on M2 to M4:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0   5227      0   3479      0    457      0    276      0
   EOL                  0      0  10421      0   7566      0   3794      0   1181      0    250      0     51
   Metal Spacing      262      0   6450      0  11929      0   3366      0   1131      0    396      0     51
   Short                0      1  27241   2695  17999    452  10132    513   3339    105   1496     25    158
   eolKeepOut           0      0  46157      0  23983      0  22478      0   6441      0   1509      0    153

With later rounds costing nearly as much, 20 rounds would not have ended in time for a sign-off run, so that attempt was stopped in its second round.
The third attempt (the committed script, ``-droute_end_iter 1``) ran the first round again with the same result and then a second round, since the router counts its rounds from zero and runs the last one named. It ended with 194,658 violations after 5,331 s, at a peak of 49 GB, with about 2 GB in swap.

Final stage and GDS
-------------------

The final stage filled the rows, extracted the routed wires with the platform's rules and took 572 s and 6.3 GB. Streaming the GDS took 43 s, with every cell's layout found and the fakeregfile left empty as it has no layout.
On the extracted wires, with propagated clocks, the worst paths are those of run A1, from the cluster capture registers into the buffer-write data registers:

.. code-block:: text

   setup wns   -225.9 ps, tns  -205958.8 ps
   hold  wns    -51.1 ps, tns   -26708.5 ps

   clk arrival     count      min     mean   median      max
   free slow       10801    390.8    429.9    425.2    532.3
   gated slow       8510    361.8    400.8    400.1    466.5
   macro slow         18    285.4    354.4    367.5    377.8
   free fast       10801    193.4    219.0    217.0    297.3
   gated fast       8510    171.9    196.1    194.8    253.1
   macro fast         18    138.8    180.5    190.2    198.6

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells
     - Time (s)
   * - clock tree, placement estimates
     - -7.1
     - -5.5
     - 127,407
     - 2,024
   * - global routing
     - -163.7
     - -54.8
     - 127,686
     - 1,218
   * - extracted after detailed routing
     - -225.9
     - -51.1
     - 127,686
     - 5,331 routing, 572 final

Sign-off
--------

``signoff run signoff/dsb.toml --record -j 14`` ran whole on G1 (run SG1), with every group in both modes at SS, TT and FF.
After 50 minutes, when work had to land, the groups sdc, constrained, exceptions, routing, ir, clocks, goals, faults, levels and record had not reported, and the run was stopped with them. So ``runs/signoff.csv`` was not written. Those groups are listed as not judged in ``signoff/pending``, but for sdc, constrained and exceptions, which CI judges on the placed database (they pass in C5) and would fail there on a row that nothing fails under.

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, antenna (no rules in the kit), power, parasitics, corners
   * - fail
     - slack, electrical, routing, drc, lvs

The failures are those of an unrepaired, unfinished layout:

- setup -225.9 ps at SS in ``func`` over 2,868 endpoints (TNS -206 ns), met at TT and FF and in ``shift``, with the worst path from ``g_cluster[3].u_cluster_in.control_first`` to ``u_buf_write.g_buffer[0].g_data[2].data_bits[62]``;
- hold -51.1 ps at FF in both modes over 1,228 endpoints, worst on scan shift paths (``u_tracker.g_entry[37].entry_line[32]`` QN to ``u_tracker.g_entry[13].entry_line[16]`` SI), since hold was last repaired on placement estimates;
- 1,584 pins over the 320 ps slew limit at SS (worst 566 ps), and 30 ``scan_out`` ports driven straight from a chain's last flop;
- 16 DRC rules broken in the 76 windows that the deck checked (M4.S.2 2,673, M5.S.2 1,180, M4.AUX.3 1,013, M4.S.1 886) and 1,190 shorts found by LVS, VDD to VSS among them, all from the routing left unfinished.

The project's own checks ran on the same database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-scan``, ``check-scan-fault``
     - pass: 44 chains, 19,394 of 19,394 scan flops, longest 450, 578 shift cycles with no failure; the planted broken chain fails
   * - ``make check-implementation``, ``check-implementation-fault``
     - pass: SLVT 6.1% of 122,096 cells; utilization 64.1% with the inserted buffers; clk registers at 344.5 to 507.0 ps on the extracted wires (skew 162.4 ps), macros at 271.8 to 360.7 ps, pclk registers at 91.7 to 97.1 ps; the planted 40% SLVT fails
   * - ``check_floorplan.tcl`` on G1's placement
     - pass: utilization 56.1% at global placement, outline 1.200 tall to wide, macros, pins, layers and 44 chains as planned
   * - ``make check-reset``, ``check-reset-fault`` (RTL, in CI run C5)
     - pass, and fails without a core reset
