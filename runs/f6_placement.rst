F6: placement after the cluster ingress change
==============================================

The RTL of commit aa5471c, ``make dplace`` on 4 threads, with the floorplan, grid and scripts of F4.
Each cluster's skid state, ready and reply flags are now prepared for both outcomes of the buffer-write grant, and the header's control fields come from registered selects.
The eight unnamed flops of F3 were copies of each cluster's skid read pointer, which drove the 202-bit head select, and they are gone with the change.

.. list-table::
   :header-rows: 1

   * - Stage
     - F4 WNS (ps)
     - F6 WNS (ps)
     - F6 TNS (ps)
     - F6 run time (s)
   * - synthesis
     -
     -
     -
     - 278 (105,915 cells, 19,394 flops)
   * - global placement
     - -170.6
     - -215.6
     - -86,678
     - 585
   * - repair
     - 0.0
     - 0.0
     - 0.0
     - 342
   * - detailed placement
     - -29.7
     - -6.5
     - -14.1
     - 112

Seven endpoints fail after detailed placement:

.. code-block:: text

   -6.5     1  u_wb_table.pending[*]                      <- u_lookup.wb_tracker_match[*]
   -3.1     1  g_cluster[*].u_cluster_in.message_active   <- g_cluster[*].u_cluster_in.control_first
   -1.4     1  g_cluster[*].u_cluster_in.second_valid     <- g_cluster[*].u_cluster_in.control_first
   -1.1     1  u_buf_write...data_enables[*]              <- g_cluster[*].u_cluster_in.control_first
   -1.1     2  u_bcast.credits[*]                         <- u_bcast.credits[*]
   -0.8     1  u_buf_write...data_bits[*]                 <- g_cluster[*].u_cluster_in.control_first

The worst slack is 0.7% of the period.
The clock chains now hold 449 or 450 flops each (43 chains of at most 450), so the plan's chain length has no headroom left.
The function checks on this commit, with the bench of the same day (``signoff run ... --only lock,design,bench,coverage,mutants,goals``), pass with 99.51% of lines, 99.03% of branches, 29 of 30 mutants and 19 of 20 in control logic.
This run stopped at detailed placement. The routed pass of the day (F5) was started from F4 before this change existed.
