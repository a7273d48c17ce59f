F3: placement after the lookup and scheduler rework
===================================================

The RTL of commit 9c575dc, ``make dplace`` on 8 threads, with the same floorplan, grid and scripts as F2.
The line compares now run one cycle ahead of the lookup, the scheduler's picks are registered one-hot masks and the broadcast queue's update is precomputed.

.. list-table::
   :header-rows: 1

   * - Stage
     - F2 WNS (ps)
     - F3 WNS (ps)
     - F3 TNS (ns)
     - F3 run time (s)
   * - synthesis
     -
     -
     -
     - 192 (101,012 cells)
   * - global placement
     - -435.7
     - -463.7
     - -438.2
     - 565
   * - repair
     - -170.4
     - -136.2
     - -49.4
     - 723
   * - detailed placement
     - -172.7
     - -136.4
     - -51.1
     - 66

Repair ended again with ``[WARNING RSZ-0062] Unable to repair all setup violations`` after resizing 3,506 instances (3,108 of them to another Vt) and inserting 189 buffers.
After detailed placement 1,403 endpoints fail, against 3,946 in F2, and the design holds 113,823 cells (61.5% of the core with the placer's buffers).

The failing endpoints by register group, worst first (slack in ps, endpoints counted in each path group, 1,412 in all):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - WNS
     - Count
     - Path
   * - ``u_rsp_sched.tracker_pointer``, ``pick_index``, ``picked_tracker``
     - -136
     - 45
     - ready entries, then whether any data entry is ready, then the choice between plain and data trackers ahead of the round-robin search, the encoder and the pointer increment
   * - ``u_bcast.credits``, ``u_bcast.queue``
     - -109
     - 322
     - the released slot through the credit and queue update of every cluster
   * - ``u_buf_write`` data, enables and masks
     - -91
     - 768
     - the unnamed flops below, through the buffer-write arbiters
   * - ``u_cluster_in`` error flags, reply counts, skid state, ready
     - -82
     - 92
     - the same flops, through each cluster's message decode
   * - ``u_lookup.dest_index``, ``u_wb_table``, ``u_tracker`` state
     - -44
     - 149
     - tracker valid bits through the lookup decision

Eight flops that synthesis left without a register name (``_175752_`` to ``_175759_``) start the buffer-write and cluster paths, with fan-outs up to 55 after buffering. Which RTL registers they are was not traced in this run.
The next RTL changes follow these groups.
