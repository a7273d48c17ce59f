G2: second pass to GDS and the whole sign-off run SG2
====================================================

The frozen RTL (aa5471c) taken again through every stage on a new machine, with one change to the flow: every scan output now gets a port buffer after stitching (commit c21e693).
Run SG1's electrical check had found 30 scan outputs driven straight from a chain's last flop, with no port buffer (its pending row gave the figure).
The stitcher looked for a port buffer on each scan output's net and found none, because ``buffer_ports`` had left the tied outputs unbuffered. It now places a ``BUFx2_ASAP7_75t_R`` beside the pin where none exists, and all 44 scan outputs got one.
Synthesis to the clock tree ran on 12 threads and global routing on to the GDS on 14, as in G1, with CI run C6 and a bench session on two cores beside them.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Time (s)
   * - synthesis
     - 105,915 (19,394 flops)
     -
     -
     -
     -
     - 208
   * - global placement
     - 117,824
     - 59.8%
     - -218.1
     - -84.8
     -
     - 523
   * - repair and detailed placement
     - 117,892
     - 59.8%
     - -8.2
     - -0.08
     -
     - 391 and 71
   * - clock tree
     - 127,430
     - 64.0%
     - -7.6
     - -0.01
     - -5.5
     - 2,007
   * - global routing
     - 127,708
     - 64.1%
     - -270.7
     - -60.4
     - -47.7
     - 1,234
   * - detailed routing
     -
     -
     -
     -
     -
     - 4,913
   * - final, extracted
     - 127,708
     - 64.1%
     - -353.4
     - -126.6
     - -50.8
     - 526

Placement and the tree came out within a few cells of G1, the 44 port buffers aside. Global routing left 67 overflows (G1: 83), 17 on M2, 28 on M4 and 17 on M6.
Detailed routing ran rounds 0 and 1 again: 234,351 violations after the first and 190,592 after the second (G1: 236,443 and 194,658), at a peak of 47.6 GB.
The GDS took 37 s with no error.

On the extracted wires the worst setup path runs, as in G1, from a cluster's input buffer into the buffer-write data registers, and its worst stage is one wire:

.. code-block:: text

   Fanout     Cap    Slew   Delay    Time   Description
        8   82.06   26.55  101.00  970.71 v wire46108/Y (BUFx24_ASAP7_75t_R)
        1    0.61   49.90  561.88 1532.59 v _116880_/Y (AO222x2_ASAP7_75t_R)

Sign-off's electrical check reads a slew of 968 ps at that gate's input (``_116880_/C2``), so most of the 562 ps is the wire from the repair buffer, which drives the same bit of several buffer-write data registers. The net (``net46108``) runs from one ``BUFx24`` at (97, 109) um to eight loads between (37, 151) and (61, 199) um, 82 fF in all. Global routing's repair buffered it once and did not split it, and on the extracted wires its far loads are the worst slew of the block. Its detailed route was not examined. The worst hold endpoints are scan inputs of tracker entry 13 (-50.8 ps) and the cluster 3 capture registers behind the input ports (-40.5 ps), as in G1.

The clock on the extracted wires, from ``make check-implementation``:

.. code-block:: text

   clk arrival     count      min     mean   median      max
   free slow       10801    385.5    423.6    419.8    490.2
   gated slow       8510    353.7    391.9    391.1    458.9
   macro slow         18    284.9    352.0    353.2    386.5
   free fast       10801    192.1    216.1    214.7    264.7
   gated fast       8510    166.4    190.8    189.6    235.4
   macro fast         18    140.9    180.1    179.9    207.1

Sign-off run SG2
----------------

``signoff run signoff/dsb.toml --record -j 14`` ran whole on the GDS and database of G2, at commit 683aee0, with the machine otherwise idle but for the own checks and the picture.
It took 7,061 s (1 h 58 min). The constraint audits of the two modes took about 70 minutes, one thread each, and the routing check's windows ran last.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 44 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 76 s
   PASS  structure    7 of 7 items passed, 91 s
   PASS  bench        16 of 16 items passed, 131 s
   PASS  placement    4 of 4 items passed, 187 s
   PASS  coverage     3 of 3 items passed, 194 s
   PASS  grid         7 of 7 items passed, 229 s
   PASS  equiv        6 of 6 items passed, 236 s
   PASS  crossings    7 of 7 items passed, 252 s
   PASS  mutants      2 of 2 items passed, 475 s
   PASS  gatesim      24 of 24 items passed, 479 s
   PASS  macros       7 of 7 items passed, 816 s
   OPEN  drc          3 of 19 items passed, 824 s
   PASS  rtl          6 of 6 items passed, 1064 s
   OPEN  lvs          6 of 7 items passed, 1300 s
   PASS  power        4 of 4 items passed, 1518 s
   OPEN  electrical   1 of 13 items passed, 1628 s
   PASS  parasitics   3 of 3 items passed, 1632 s
   PASS  corners      11 of 11 items passed, 1639 s
   OPEN  slack        28 of 36 items passed, 1639 s
   OPEN  ir           0 of 2 items passed, 5301 s
   PASS  exceptions   3 of 3 items passed, 5331 s
   PASS  constrained  19 of 19 items passed, 5332 s
   OPEN  clocks       13 of 16 items passed, 5332 s
   PASS  sdc          23 of 23 items passed, 5336 s
   OPEN  routing      4 of 42 items passed, 7041 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   FAIL  goals        4 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL dsb (not signed off): 20 passed; failed: goals, record; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The run ended SIGNOFF FAIL only on ``goals`` and ``record``, whose pending rows were left from SG1, where neither group had reported. Every goal passed, and ``record`` wrote 17 figures to ``runs/signoff.csv`` and compared none. Each failed on its one remaining item, the rule that a pending row with nothing under it must be removed, and both rows are gone. Run P1 then passed both groups with the renewed list.

What changed against SG1:

- ``electrical``: the port-buffer item passes, with a buffer at every scan output. Slew is worse at its worst pin (968 ps against 566 ps), on the one net described above, and better in count (1,460 pins at SS against 1,584).
- ``slack``: setup is 127 ps worse at its worst path and better in total (TNS -127.4 ns against -206 ns, 2,366 endpoints against 2,868). Hold is nearly unchanged (-50.8 ps against -51.1 ps, 1,233 endpoints against 1,228).
- ``ir``, ``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``routing``, ``goals`` and ``record`` reported for the first time.
  The static drop is 3.60% on VDD and 3.59% on VSS against 3%, worst at the writeback buffer's macros 4 and 5, with each rail fed from its nine M9 pin shapes.
  The clock check finds 37 port registers more than 50 ps from the mean arrival (worst 52.9 ps) and clock slew over 60 ps at TT on 215 register clock pins (worst 124.7 ps).

The own checks on G2 all pass, and each fails on its planted fault: ``make check-scan check-scan-fault check-implementation check-implementation-fault check-floorplan check-floorplan-fault check-reset check-reset-fault``.
``check-implementation`` reads 56.1% utilization without the inserted buffers and 64.1% with them, SLVT on 6.5% of 122,118 cells, and the clk registers at 336.8 to 466.9 ps (skew 130.0 ps).
