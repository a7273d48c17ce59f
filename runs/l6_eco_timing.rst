L6 to L9: the late change's stage on J14's routed database
==========================================================

``make eco ECO_DB=<copy of J14's final database> ROUTE_ROUNDS=8`` ran the late change's stage at commit 0f24f02, on 12 threads, with the patches applied to the mended RTL with ``--fuzz=0`` (the patched copies and their synthesis under ``build/eco`` were current, made from the same RTL and patches).
J14's final database was read from a copy outside the build folder, so that the frozen flow's own stages, whose keys had changed with a comment, were not run again first.
A first start with ``ROUTE_ROUNDS=5`` was stopped after 6 minutes, during its patch, and started again with 8.

L6: patch, placement and repair
-------------------------------

The incremental global-routing part (``flow/eco.tcl``) ran to its end in 1,039 s at a peak of 4.1 GB:

::

   eco_patch: database 109922 cells, 18717 flops; netlist 96748 cells, 18857 flops
   eco_patch: registers matched 18717, renamed 3390, changed 0, added 140, removed 0
   eco_patch: endpoints changed besides registers 1: host_rsp_hdr[124]
   eco_patch: cells copied 1057, database nets reused as cone inputs 390
   eco: cells added 1889 (140 SDFHx1, 588 BUFx2, 154 BUFx6f among them)
   eco: cells removed 0, frozen cells moved 0, registers renamed 3390, isolation buffers 431
   eco: nets routed again 2768

The filler-id fault of L4 did not recur: the 140 new line bits were found and placed in the headroom above the snoop-data mask macro, and no frozen cell moved.
On placement estimates the new paths started at -755.7 ps.
The stage's design repair buffered 78 nets (224 buffers), and its setup repair, which may not touch frozen cells or nets, took the worst slack to -301.9 ps with 874 resizes and 21 buffers; 1,275 endpoints still missed, most of them frozen ones (the frozen flops read -189.5 ps on placement estimates before the patch and -189.2 ps after it, where the final stage's extraction of the same database gives -44.6 ps).
Hold repair added 7 buffers and left -6.6 ps.

L6: after incremental global routing
------------------------------------

The incremental global route ended with the warning that routing finished with congestion (GRT-0115; the stage routes with ``-allow_congestion``).
On its estimates the stage's own report reads setup -1,327.6 ps (total -20.56 ns) and hold -64.9 ps (total -5.35 ns).
The worst path runs from the write stage's ``pair_source[27]`` to the new line bit ``u_buf_write.tracker_poison[5]`` through six new gates:

.. list-table::
   :header-rows: 1

   * - Cell
     - Placed at (um)
     - Load (fF)
     - Delay (ps)
   * - ``eco__135565_`` AND3x1
     - 105.9, 111.5
     - 46.7
     - 89.2
   * - ``eco__135566_`` OR3x2
     - 109.8, 139.3
     - 41.3
     - 375.8
   * - ``eco__160352_`` OR2x2
     - 104.8, 148.0
     - 59.2 (fanout 7)
     - 90.1
   * - ``eco__160374_`` OA21x2
     - 91.7, 124.7
     - 88.8
     - 410.5
   * - ``eco__160375_`` NOR2x2
     - 43.7, 82.9
     - 19.4
     - 822.8
   * - four ``wire`` buffers to the flop
     - 52.5, 99.1 to 81.8, 167.7
     - 6 to 13
     - 152

Two causes show in it.
The new cells are placed at the mean position of their neighbours, whatever their timing: the NOR2 takes one input through an isolation buffer at (41.5, 29.2), beside a frozen driver near the block's lower edge, so it lies about 60 um from its other input and from the line bit, and the path runs from (92, 125) down to (44, 83) and back up to (82, 168).
Then, on the global routes, nets of 30 to 90 um between their pins carry 41 to 89 fF, several times the 7 to 20 fF that the placement estimate (0.225 fF a um) gives them; whether the congested global routes detour them or lay them on costlier layers was not traced. The stage repairs only on the placement estimate, before the incremental global route, so nothing sizes or buffers them for those loads.

L6: detailed routing
--------------------

The detailed-routing part (``flow/eco_finish.tcl``) started and was stopped 3 minutes into its round 0: with the new paths 1.3 ns short on the global routes, three hours of the router would not have given a database worth signing off, and the machine was wanted for J15.
No database of the late change was routed in detail.

L7: median placement and a second repair on the global routes
--------------------------------------------------------------

Two changes to ``flow/eco.tcl`` followed, and ``make eco-groute`` ran again on the same copy of J14's final database (1,745 s, 4.1 GB).
New cells are now placed at the median of their neighbours' positions instead of the mean, which gives the least total Manhattan distance to them and is not pulled away by one far input.
After the incremental global route the new paths are repaired a second time on the global routes' parasitics, with the same cells and nets held, and the cells that this adds or moves are legalized and their nets routed again.

.. list-table::
   :header-rows: 1

   * - Figure
     - L6
     - L7
   * - Worst new path on placement estimates, before repair
     - -755.7 ps
     - -1,088.1 ps
   * - Same, after the first repair
     - -301.9 ps
     - -453.2 ps
   * - Setup on the global routes, before the second repair
     - -1,327.6 ps (total -20.56 ns)
     - -599.5 ps (total -4.61 ns)
   * - Setup on the global routes, at the stage's end
     - -1,327.6 ps (no second repair)
     - -168.8 ps (total -1.54 ns)
   * - Hold on the global routes, at the stage's end
     - -64.9 ps (total -5.35 ns)
     - -37.5 ps (total -5.08 ns)
   * - Cells added, of which isolation buffers
     - 1,889, 431
     - 2,191, 372
   * - Nets routed again
     - 2,768
     - 3,073
   * - Frozen cells moved
     - 0
     - 0

The median placement reads worse on the placement estimate and much better on the global routes, where the mean's detours had cost most.
The worst path left runs from the new line bit ``u_buf_write.entry_poison[43]`` to the response header's ``u_rsp_sched.header_poison``: the new flop (SDFHx1, which has no larger variant) drives 58.2 fF with a slew of 770.7 ps, since its output also feeds a frozen flop's scan input, and the repair held every net that touches a frozen cell.
The hold paths into the new flops meet (+19.8 ps at worst); the hold figure of -37.5 ps lies on frozen paths, read on the global routes' estimate.
The 2,191 cells added exceed the late change's own goal of 2,000 in its sign-off configuration, which was set before the stage had run.

L8: repair across a frozen scan input
-------------------------------------

L8 let the repair work on a net that a frozen cell reads only at its scan input, so that it could buffer the new flops' outputs.
It stopped in the first repair's design pass, since the resizer will not move a pin of a cell that it must not touch:

::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_buf_write.g_source\[3\].beat_data\[90\]$_DFF_P_/SI' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net eco__000378_
   Error: eco.tcl, 647 RSZ-3006

The change was taken back.
Instead, where the stage threads a new flop into a scan chain ahead of a frozen scan input (or a frozen scan-output buffer), it now puts a new buffer beside that input, so that the new flop's output net holds only new pins and can be repaired.

L9: a buffer ahead of each frozen scan input
--------------------------------------------

L9 ran ``make eco-groute`` with the scan link buffers on the same database (1,733 s, 4.1 GB).
The stage put 124 link buffers beside frozen scan inputs; the other 16 new flops are followed by new flops in their chains.

.. list-table::
   :header-rows: 1

   * - Figure (global routes, at the stage's end)
     - L6
     - L7
     - L9
   * - Worst path into a new flop
     - -1,327.6 ps
     - -168.8 ps (from a new flop)
     - -91.6 ps
   * - Worst path from a new flop
     - -1,272.5 ps
     - -168.8 ps
     - +43.0 ps
   * - Setup, every endpoint
     - -1,327.6 ps (total -20.56 ns)
     - -168.8 ps (total -1.54 ns)
     - -143.4 ps (total -1.48 ns)
   * - Hold, every endpoint
     - -64.9 ps (total -5.35 ns)
     - -37.5 ps (total -5.08 ns)
     - -37.5 ps (total -5.08 ns)
   * - Cells added
     - 1,889
     - 2,191
     - 2,462
   * - Nets routed again
     - 2,768
     - 3,073
     - 3,344

The worst path into a new flop now runs from the write stage's ``pair_source[29]`` to the line bit ``tracker_poison[16]`` with every net under 25 fF.
The whole block's worst, -143.4 ps, lies on frozen paths, which the stage may not change and which read worse on the global routes' estimate than on the extraction of J14's wires (-44.6 ps); the second repair reported the writeback admission's ``admitted_line[4]`` at -279.4 ps before it.
The hold misses, 887 endpoints on the estimate, are frozen ones as well; the second hold repair added nothing.
2,462 cells exceed the sign-off configuration's goal of 2,000 added cells, which was set before the stage had run, and stay listed until the stage has run through detailed routing.
Detailed routing, fill and the GDS of the late change have not been run: with the router's first rounds over the whole block at about 36 minutes each, the stage does not fit in what was left of the session.
In L7 and L9 the congestion report of the incremental global route after the second repair was written into the working folder under the name of a database object (such as ``_904ca9be9f550000_p_odb__dbInst``, 69 kB of horizontal congestion markers) and not as ``reports/eco_congestion_repaired.rpt``, and neither incremental route wrote ``reports/eco_congestion.rpt``; the cause in the tool was not traced, and the stage does not yet work round it.
