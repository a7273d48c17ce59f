J17: the flow rebuilt to global routing on a new machine, and what the fresh route costs
=======================================================================================

The machine that held J14's databases was replaced between sessions, and its build folder with it.
``make groute`` rebuilt the flow from synthesis at commit 89bcb3c (J10's inputs) on 12 threads, alone on the machine, in 78 minutes: 192 s for synthesis, 32 s and 79 s for the floorplan and grid, 580 s for placement, 1,008 s for the repair stage, 54 s for detailed placement, 716 s for the tree and 2,009 s for global routing.
Every figure is J10's: -469.9 ps placed, -159.8 ps after the repair stage, -166.8 ps after the tree, and on the global routes -60.0 ps setup (total -0.68 ns), -33.6 ps hold, 115,395 cells at 65.4% and no overflow, with 50.24% of the capacity used.
J10's own machine had taken 77 minutes, and J11's stages, with other work beside them, 109.

Clock leaves spread over 134 um
-------------------------------

The sign-off command had found clock slew at TT over the 60 ps limit at 88 and 90 register clock pins on J11's and J14's wires, worst under tracker entry 27's gate clone ``u_icg_clone3`` (SJ11, SJ15).
A probe outside the flow loaded the kit's TT Liberty with J17's tree and timed the register clock pins on the tree stage's wire estimate.
Of the 1,614 leaf nets, which are all driven by ``BUFx12f`` buffers of the tree, 36 spread over more than 80 um (half-perimeter of the buffer and its registers), 15 of them under a tracker entry's third gate clone.
The tree builder splits the 18 or so registers of such a clone into two leaves by halves of its area, so a leaf of nine registers can span the entry's whole width:

::

   slew (ps)  registers  span (um)  leaf net
   92.8       9          134.1      clknet_1_0__leaf_u_tracker.g_entry[18].entry_clk_clone3
   79.2       9          140.7      clknet_1_0__leaf_u_tracker.g_entry[12].entry_clk_clone3
   55.8       9          133.7      clknet_1_0__leaf_u_tracker.g_entry[17].entry_clk_clone3

Even on the estimate, 16 pins were over 60 ps and 261 registers hung on leaves over 40 ps.
The gate clones themselves group at most 24 registers by halving their area, with no bound on the spread.

Three probes rebuilt the tree from J17's detailed placement on 4 threads each:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Cells
     - Setup WNS, TNS
     - Hold WNS
     - Leaves over 40 ps at TT
     - Worst leaf at TT
   * - J17
     - 113,720
     - -166.8 ps, -151.1 ns
     - -6.6 ps
     - 30
     - 92.8 ps
   * - gate clones bounded to 60 um as well
     - 115,381
     - -172.7 ps, -162.5 ns
     - -0.2 ps
     - 0
     - under 40 ps
   * - leaf siblings at 50 um
     - 113,647
     - -166.8 ps, -146.3 ns
     - +1.6 ps
     - 8
     - 54.2 ps
   * - leaf siblings at 40 um
     - 114,130
     - -167.7 ps, -149.5 ns
     - +1.6 ps
     - 8
     - 47.5 ps

Bounding the clones took 266 more gates, each another load on its enable and on ``scan_en``, and cost 6 ps of setup at the tree.
The tree stage now adds a sibling buffer on the same input for each group of a leaf's registers that spreads over 40 um, placed at the group's centre (326 buffers on J17's placement), and leaves the gates alone.
The eight leaves left between 40 and 48 ps are the other halves of the same clones, whose registers lie within 40 um while their buffer stands up to 20 um away.

The fresh global route
----------------------

The global-routing stage repairs on its first routes, routes the repaired nets incrementally, and then routes the whole block afresh with 30 rounds for the guides of detailed routing.
In J17's log the repair ended at -16.0 ps setup (16 endpoints) and +5.0 ps hold with 553 hold buffers, and the fresh route left -60.0 ps and -33.6 ps.
The worst hold path on the fresh routes is the scan path into tracker entry 27's ``entry_line[22]``, whose clock arrives 81 ps after its launch register's at FF, on the spread leaf above:

::

   u_tracker.g_entry[27].entry_line[22]$_DFF_P_/SI  295.09  261.48  -33.61 (VIOLATED)
   u_wb_buffer.g_data[1].u_ram.u_macro/wdata_in[54]  266.69  248.93  -17.76 (VIOLATED)
   g_cluster[2].u_cluster_in.capture_entry[122]$_DFF_P_/D  270.00  252.64  -17.35 (VIOLATED)

A probe on a copy of J17's database routed it afresh again (the same -60.0 ps and -33.6 ps), repaired setup and hold on those routes (64 cells resized, 277 hold buffers) and routed the changes incrementally, which gave -9.6 ps setup (total -26.9 ps) and +4.5 ps hold with no congestion warning.
A third fresh route then moved the wires again, to -59.8 ps setup (total -1.49 ns) and -9.4 ps hold, so the stage cannot converge by routing afresh after each repair.
The stage now repairs once more on the fresh routes and keeps the incremental route, and the detailed-routing stage refuses a stage log in which an incremental route reported congestion (GRT-0115) after the last congestion table.
The guides of every net that the second repair leaves alone are those of the fresh route.
