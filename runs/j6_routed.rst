J6: the first routed database at a depth of 32
==============================================

Run J6 took the build folder of J5 (commit 8ca3ff0's stages up to global routing, whose keys did not change) through the detailed routing stage of commit 15d5e0d, which stops the router after 35 rounds.
Detailed routing ran on 14 threads with nothing beside it.
The final and GDS stages then ran on its database in a side folder on 4 threads, and the sign-off command ran its layout, timing and power groups on the result.
The repair stage on the routed database ran beside them (see below).

Detailed routing
----------------

The router repeated J5's counts round by round: 85,496 violations after round 0, 462 after round 9, 3 from round 21, and 1 from round 32 on.
It stopped after round 35 (the router's numbering) and wrote its database after 2 h 53 min 56 s, with a peak of 43.3 GB.
The one violation left is the one that J5 could not clear:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:_013677_ net:VSS
           bbox = (55.4250, 33.4630) - (55.4400, 33.4970) on Layer M3

.. list-table::
   :header-rows: 1

   * - Layer
     - Wire (um)
   * - M2
     - 194,221
   * - M3
     - 412,562
   * - M4
     - 296,838
   * - M5
     - 263,867
   * - M6
     - 187,785
   * - M7
     - 109,184
   * - total
     - 1,464,461, with 1,703,665 vias

The router's antenna check found no violation, as expected, since the kit's LEF has no antenna rules.

Final stage and GDS of the routed database
------------------------------------------

``flow/finish.tcl`` took 404 s and 5.5 GB, and ``flow/gds.py`` took 39 s with no error.
With no repair after detailed routing, the extracted timing at SS is -290.4 ps of setup (total -129.6 ns) and -11.3 ps of hold.
The worst setup path runs from ``u_wb_admit.admitted_line[13]`` to ``u_lookup.wb_tracker_match[5]``.
The clock arrives at the registers as follows (ps):

.. code-block:: text

   clk arrival     count      min     mean   median      max
   free slow       10134    367.8    398.4    393.5    447.2
   gated slow       7262    337.2    387.3    388.4    448.6
   macro slow         18    286.9    333.4    342.3    357.3
   free fast       10134    177.1    199.8    197.9    237.0
   gated fast       7262    166.0    188.2    188.1    257.0
   macro fast         18    138.7    166.1    171.3    183.2

The picture of the routed block is ``layout_j6.png``.

.. image:: layout_j6.png

Sign-off on the routed database
-------------------------------

``signoff run`` ran with a configuration that differs from ``signoff/dsb.toml`` only in its ``[files]``, which name this database and GDS.
It ran in parts, each with its own ``--out``, beside the repair stage (run SJ6). The part with the constraint audits was stopped when the repair stage's router ran short of memory, and its groups that had not finished were started again afterwards.

.. list-table::
   :header-rows: 1

   * - Group
     - Result
     - Time (s)
   * - placement
     - pass: every cell placed and legal, taps within 14.9 um
     - 44
   * - grid
     - pass: both supplies fed and connected
     - 111
   * - antenna
     - pass; the kit has no antenna rules
     - 28
   * - lvs
     - pass: no short, no open among 109,949 nets, every port labelled; the kit has no LVS deck, so the GDS's metal and vias are traced to the cells' pins and no device is extracted
     - 342
   * - macros
     - pass
     - 594
   * - parasitics, corners
     - pass: every loaded net has parasitics at SS, TT and FF
     - 620
   * - routing
     - one violation, the router's M3 spacing above; no open and no short among 109,947 signal nets
     - 2,301
   * - drc
     - 2 markers of M6.W.3 in the 68 of 340 windows that the deck ran on; the GDS matches the database
     - 1,314
   * - slack
     - setup -290.4 ps at SS (2,601 of 37,970 endpoints, 133.2 ns in all), +25.0 ps at TT, +146.2 ps at FF; hold -11.3 ps at FF (6 endpoints, the worst a shift path into tracker entry 6's opcode register), +6.0 ps at SS
     - 621
   * - clocks
     - port registers within 35.7 ps of the mean arrival at SS (limit 50); clock slew 311.6 ps at TT on 81 of 17,479 register clock pins (limit 60)
     - 2,620
   * - electrical
     - 4,306 pins over the slew limit at SS (worst 0.83 ns at the enable pins of cloned clock gates), one output over its capacitance limit
     - 621
   * - ir
     - static drop 3.77% on VSS and 3.67% on VDD against 3%, at the writeback row's macros
     - 966
   * - size
     - pass
     - 24
   * - structure, crossings
     - pass
     - 30, 82
   * - equiv, rtl
     - pass, compared with ``scan_en`` at 0 and the scan outputs left out
     - 116, 608
   * - gatesim
     - pass
     - 423
   * - power
     - pass; the macros' power is only what their Liberty states
     - 571
   * - sdc, constrained, exceptions
     - pass (timing audits of both modes, started again after the stop)
     - 2,770
   * - faults
     - pass
     - 167
   * - goals, record
     - open: goals needs the figures of every group in one run; record finds 77,744 timed endpoints against SG2's 84,752
     - 0
   * - frozen, rebuilt, levels
     - not applicable
     - 0

The pending rows of grid, antenna, lvs, macros, parasitics, corners, structure, crossings, equiv, gatesim, power and rtl had nothing left under them on this database, and are removed.

The project's own checks ran on the same files (run K2).
``make check-scan`` traced 44 chains holding all 17,479 scan flops, the longest 405, and shifted them for 533 cycles with no failure.
``make check-implementation`` passed: SLVT cells are 8.9% of 107,841, utilization is 56.6% without the inserted buffers and 65.7% with them, and every register clock pin has an arrival.
It reports the registers' clock at 321.2 to 427.3 ps at SS on the extracted parasitics, a skew of 106.1 ps against the 50 ps aimed for, and the macros' at 273.2 to 340.3 ps.

What the misses show
--------------------

DRC.
Both markers are the ends of one M6 wire of ``delaynet_25_clk``, a trunk net, drawn 64 nm wide by the trunk's rule (``NEW M6 ( 42876 113424 32 ) ( 43024 * 32 )`` in the DEF).
The deck forbids M4 to M7 widths that are even multiples of the layer's minimum width (M6.W.3 and M7.W.3 at 32 nm), which the technology LEF does not carry, so the router cannot see it.
The trunk's double width on M6 and M7 therefore breaks these rules at wire ends wherever the trunk runs on those layers, and the deck saw two of them in the fifth of the die that it ran on.
Triple width (96 nm) is the nearest width that the deck allows.

IR drop.
The cells' mean drop is 3.1 mV on VSS; the worst, 26.4 mV, is at the writeback row's macros, whose nine are at 18.2 to 26.4 mV on VSS, while the snoop row's are at 11.1 to 16.2 mV.
By the current file of the command's VSS run, every branch over 1 mA lies between y 120 and 190 um, above the two macro rows (8.36 x 28 um each): 6 on M5, 94 on M5-to-M6 vias (up to 2.30 mA), 88 on M6 (up to 3.01 mA), 71 on M6-to-M7 vias (up to 4.47 mA), 100 on M7 (up to 2.86 mA) and 12 on M8 (up to 1.29 mA); none on M8-to-M9 vias or M9.
A macro 8.36 um wide and 28 um tall sees about one M7 strap of each net (10 um pitch) and two or three M6 straps (10.8 um pitch), so its current crowds into a few M6-to-M7 crossings.
The next grid change therefore belongs to M6 and M7 above the macro rows, not to the M8 and M9 mesh, which run G2's miss had led to.

The grid now adds M7 straps above each macro (0.544 um wide, a pair every 2.8 um), joined to the core's M6 and M8 straps.
Run Q1 drew it with the grid stage on J5's floorplan database: the stage passed its connectivity check, and the M6-to-M7 via arrays above the 18 macros went from 40 to 120 for each net, with about 1,100 um of new M7 strap a net.
Its drop has not been measured: a probe that redrew the grid on J6's routed database and ran OpenROAD's own static analysis at the slow corner stopped in the grid generator with ``ORD-2008 unknown master term type``, with and without the fill cells, after giving 4.07% on VSS and 4.17% on VDD for J6's own grid with the tool's default activity. The probe is not kept.

Clocks.
The skew at the port registers meets its bar (35.7 ps at SS against 50 ps).
The clock slew miss at TT is on 81 register clock pins; the worst is ``u_tracker.g_entry[6].entry_opcode[0]``, 311.6 ps.

Electrical.
The worst slews are on the enable pins of clock gates and their clones (``u_tracker.g_entry[1].u_gate.u_icg_clone3/SE``, 0.83 ns) and on the lookup's match registers, which also lead the setup misses.
This database has had no repair since global routing.

The repair stage on the routed database
---------------------------------------

``make route-repair final gds`` started when the routed database was written.
Its first round extracted the routed database (setup -290.4 ps, hold -11.3 ps), inserted 455 slew buffers, resized 946 cells, cloned 14 and inserted 46 hold buffers.
The resizer warned that it had no parasitic estimates for the nets that it changed (EST-0027) and used wire-load models for them, so its own figure for setup after the repair, -101.4 ps, is optimistic; the stage's next round extracts again.
The incremental global route after the repair had no ``-allow_congestion``; it was still in its rounds, with no output, after 55 minutes (seen with gdb in ``updateDirtyRoutes``), and the run was stopped.
With ``-allow_congestion`` (commit 819d8e6) the same repair was followed by an incremental route that finished with congestion within 20 minutes, and by detailed routing of 17,191 nets of the added, changed and moved cells.
Round 0 of that detailed routing ran out of memory after about 15 minutes: the kernel stopped the stage at 49.0 GB (``Command terminated by signal 9``, 2,389 s into the stage), with the sign-off command's constraint audits stopped a minute earlier to make room.
No repaired database was written.

Two changes follow, neither run yet:

- The changed nets no longer include those of cells whose master changed for one of the same layout on the routing and cut layers. The kit's Vt variants of a cell differ only in their implant layers, and 744 of the 946 resized cells were Vt swaps. On J6's final database the test in ``flow/route_repair.tcl`` takes INVx1, BUFx2, AO221x1 and SDFHx1 in R, L and SL as alike and INVx1 against INVx2 and NAND2x1 against NAND2xp5 as different, and after one Vt swap and one resize it names the resized inverter's two nets only.
- The repair stage runs its router on ``REPAIR_CORES`` threads, 8 by default, since the router's memory grows with its threads: 9.4 GB when it started routing and 49.0 GB at 14 threads.
