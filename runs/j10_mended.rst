J10: the mended RTL on an outline derived again at 56%
======================================================

Three defects of the frozen RTL were mended at commit 7c26195: the cluster enables seen differently by the reply check and the completion, the host credit counted one cycle early, and a request credit loop of four bridge registers.
The bench's new runs show each fault on the old RTL and pass on the mended one (run B12).
The changes add no state worth counting. Synthesis gives 95,447 cells and 18,717 flops, against 96,329 and 18,711 (S4).

Outline
-------

The write register stage had raised the utilization at global placement to 58.0% on the outline of the first depth-32 freeze (J9, C16).
That is inside the floorplan check's band but not the specification's 56%, and the router's worst bins in J9 lay in the densest tiles (D2).
The outline was therefore derived again from J9's placed scan netlist, 14,516 um2 of cells, port buffers and taps and 4,213 um2 of macros.
At 56% the core needs 33,445 um2. The nearest size at which the die with its 1.08 um margin is exactly 1.2 to 1 is 3,085 sites by 742 rows, a core of 166.59 x 200.34 um and a die of 168.75 x 202.50 um (34,172 um2, below the 36,394 um2 ceiling).

::

   PASS utilization 56.0% (cells 14489 um2, macros 4213 um2, core 33375 um2), target 56 +- 2
   PASS outline 168.75 x 202.50 um, height to width 1.200

Results
-------

``make groute`` ran from synthesis in the flow's own folder on 12 threads, in 77 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - J9 (52a7930)
     - J10 (a3f3951)
   * - utilization at global placement
     - 58.0%
     - 56.0%
   * - setup after the tree
     - -200.3 ps, 4,211 hold buffers
     - -166.8 ps, 3,462 hold buffers
   * - setup on the fresh global routes
     - -161.3 ps (total -37.3 ns)
     - -160.7 ps (total -55.6 ns)
   * - setup on the global routes after repair
     - -79.9 ps (total -3.9 ns)
     - -60.0 ps (total -0.68 ns)
   * - hold on the global routes after repair
     - -34.0 ps, 341 hold buffers
     - -33.6 ps, 553 hold buffers
   * - routing capacity used, overflow
     - 53.50%, 0
     - 50.24%, 0
   * - densest 20 um tile after detailed placement, after the tree (D3)
     - 0.74, 0.83
     - 0.69, 0.76
   * - cells, utilization after global routing
     - 116,632, 68.1%
     - 115,395, 65.4%

The densest tiles are still in the writeback table's and tracker's compare logic, and the tree stage still adds its sub-tree buffers there, but 0.07 less full than in J9.

Detailed routing
----------------

``make route`` then ran ``flow/droute.tcl`` on J10's global routes in the same folder, on 14 threads with nothing else large on the machine.
The router ended after round 23 with no violation, having stopped on its own before the stage's limit of 35 rounds, and wrote its database 4 h 24 min after it started (15,892 s), with a peak of 44.5 GB.
Its antenna check found no violation.

.. list-table::
   :header-rows: 1

   * - Round
     - Violations after it
     - Time (min)
   * - 0
     - 85,607
     - 24.6
   * - 1
     - 35,576
     - 35.6
   * - 2
     - 37,855
     - 28.4
   * - 3
     - 7,964
     - 19.3
   * - 4
     - 3,695
     - 10.8
   * - 5 to 9
     - 1,742, 1,130, 842, 694, 469
     - 8.5, 7.0, 6.2, 6.5, 7.0
   * - 10 to 14
     - 332, 280, 224, 114, 111
     - 8.7, 9.3, 10.0, 8.1, 13.0
   * - 15 to 19
     - 97, 54, 50, 25, 18
     - 14.1, 12.4, 10.4, 5.9, 2.5
   * - 20 to 23
     - 18, 11, 1, 0
     - 1.6, 12.2, 0.2, 0.1

After round 10 the violations lay in the writeback table's and tracker's compare logic, 283 of 332 in the 10 um bins from x 60 to 80 um and y 40 to 60 um (``scripts/drc_summary.py`` on the router's report of round 10), where rounds 10 to 17 took 8 to 14 minutes each.
J6 had 462 violations after round 9 and J9 2,731 after round 10; J10 had 469 and 332.

The routes use 1,473,748 um of wire (M2 200,952, M3 429,035, M4 294,455, M5 262,088, M6 190,089, M7 97,127) and 1,718,016 vias.

Repair, final stage and GDS
---------------------------

``make route-repair final gds`` followed in the same folder on 12 threads.
On the extracted routed database the setup slack at SS was -176.5 ps (total -7.98 ns) and hold -36.4 ps at FF.
The repair stage swapped 304 cells for another Vt, undid one swap to a cell of another layout, and left every signal net wired with no violation (308 s, 5.9 GB).
The final stage's own extraction then gives setup -44.5 ps (total -0.55 ns) and hold -36.4 ps (total -0.28 ns), in 387 s, and ``flow/gds.py`` wrote the GDS with no error in 35 s.
The worst setup endpoints are cluster 1's ingress registers (``done_valid``, ``message_write``), the enables of writeback entry 40's clock gate clones and the writeback admission's ``admitted_line``; the worst hold endpoints are a scan input in tracker entry 27, cluster 2's capture registers and the data pins of writeback macro 1.

Register clock arrivals from the final stage, in ps:

::

   clk arrival     count      min     mean   median      max
   free slow       10212    354.7    378.5    372.3    421.3
   gated slow       8422    329.5    379.9    379.6    432.7
   macro slow         18    299.0    319.7    321.1    333.5
   free fast       10212    175.7    190.9    185.4    220.9
   gated fast       8422    160.3    185.3    184.9    250.2
   macro fast         18    146.1    162.2    164.0    172.6

Own checks on the final database
---------------------------------

``make check-scan`` on the final stage's netlist traced and shifted all 44 chains, 18,717 flops, the longest 435, in 563 cycles with no failure.
``make check-implementation`` passed: SLVT cells are 7.0% of 109,904 cells; the utilization is 56.4% without the buffers that the flow inserted and 65.4% with them; the clock tree has 3,526 buffers and 522 clock gates over 18,670 sinks, with a register skew of 98.2 ps (latencies 313.8 to 412.1 ps) and a macro skew of 32.9 ps.

A whole sign-off run started on this database ended with the machine before it finished, so J10 has no sign-off record.

The picture of the routed block is ``layout_j10.png``.

.. image:: layout_j10.png

