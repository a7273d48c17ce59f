F2: floorplan to detailed placement
===================================

The RTL of commit 3cc42a4, ``make reports`` on 8 threads: synthesis, floorplan, power grid, global placement with scan swap and stitching, repair and detailed placement.

.. list-table::
   :header-rows: 1

   * - Stage
     - clk WNS (ps)
     - clk TNS (ns)
     - Failing endpoints
     - Run time (s)
   * - synthesis (100,504 cells)
     -
     -
     -
     - 296
   * - global placement
     - -435.7
     - -876.7
     - 4,337
     - 555
   * - repair
     - -170.4
     - -300.0
     -
     - 1,249
   * - detailed placement
     - -172.7
     - -303.0
     - 3,946
     - 71

Repair stopped with the tool's warning:

.. code-block:: text

   [INFO RSZ-0045] Inserted 264 buffers, 2 to split loads.
   [INFO RSZ-0051] Resized 3524 instances: 973 up, 0 up match, 0 down, 2551 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.

The die is 170.10 x 204.12 um (core 167.94 x 201.96 um, 33,917 um2), sized so that the synthesized cells without ABC's buffers, the scan swap, port buffers and taps (14,887 um2) and the macros (4,213 um2) fill 56% of the core.
The floorplan check measured 56.5% at global placement with the scan netlist. With the placer's timing buffers the figure is 62.0%, and 62.2% after repair.
The Vt mix after detailed placement is 58.2% RVT, 34.7% LVT and 7.2% SLVT, under the 32% SLVT limit.

The worst paths by unit, after detailed placement:

.. list-table::
   :header-rows: 1

   * - Unit
     - WNS (ps)
     - Cause
   * - ``u_bcast``
     - -173
     - queue count, head multiplexer, 48-to-1 multiplexer of expected masks, pop and count arithmetic into the queue enables
   * - ``u_rsp_sched``
     - -163
     - the current pick is decoded and removed from the eligible mask in the same cycle as the next round-robin choice
   * - ``u_tracker``, ``u_wb_table``, ``u_lookup``
     - -160, -149, -145
     - each snoop and writeback line bit drives 112 comparators, and buffering that fanout takes up to 500 ps on the link path
   * - ``u_buf_write``, cluster inputs, ``u_wb_admit``
     - -157, -152, -135
     - a serial priority chain from the input ready flops to the data multiplexer select

These are RTL changes (registered head fields and per-slot valid bits in the broadcast queue, a registered exclusion in the scheduler, duplicated line registers for groups of comparators, parallel grants), which belong in the RTL rather than the flow. Placed timing is therefore 17% of the period short, against the aim of about 5%.

The picture of this run is ``place_f2.png``.
