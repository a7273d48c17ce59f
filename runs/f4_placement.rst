F4: placement after the arbiter and broadcast changes
=====================================================

The RTL of commit b745a56, ``make dplace`` on 8 threads, with the floorplan, grid and scripts of F3.
The scheduler now prepares the grants of both pick classes side by side and chooses late, the broadcast queue finds each tracker's credit wait before the send, and the buffer-write arbiters and the writeback admission pick one AND-OR level after the requests.

.. list-table::
   :header-rows: 1

   * - Stage
     - F3 WNS (ps)
     - F4 WNS (ps)
     - F4 TNS (ns)
     - F4 run time (s)
   * - synthesis
     -
     -
     -
     - 262 (106,076 cells, 19,386 flops)
   * - global placement
     - -463.7
     - -170.6
     - -150.8
     - 639
   * - repair
     - -136.2
     - 0.0
     - 0.0
     - 356
   * - detailed placement
     - -136.4
     - -29.7
     - -0.088
     - 51

Repair met every endpoint with the estimated wires, after resizing 675 instances (537 of them to another Vt).
Legalization then cost 30 ps on 23 endpoints, 11 of them in the buffer-write data registers:

.. code-block:: text

   -29.7    11  u_buf_write.g_buffer[*].g_data[*].data_bits[*]
    -6.7     1  u_rsp_sched.pick_index[*]
    -3.3     3  u_wb_table.pending[*]
    -2.9     1  g_cluster[*].u_cluster_in.error_flags[*]
    -1.6     2  u_bcast.queue[*][*]
    -1.4     3  u_bcast.credits[*]
    -0.7     2  u_buf_write.tracker_mask_clear[*]

The worst slack is 3.0% of the period, inside the aim of about 5% at placement.
The cost is 5,000 more cells at synthesis (106,076 against 101,012) and 3,200 more after detailed placement (117,030 against 113,823).
The design was then taken on through the clock tree and routing as run F5.
