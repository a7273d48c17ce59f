S4, B11, L3, Y1 and J9: a register stage on the buffer write path
==================================================================

The sign-off run SR8 on the routed block read -178.28 ps of setup at SS on 1,525 endpoints.
Of these, 863 lay on one path: from the skid control registers of each cluster input (``control_first``, ``control_second``, ``skid_count``) through the head select, the decode into ``write_request``, the rotating pick and the 8-way AND-OR data select, into the write-data registers (``data_bits``, ``data_enables``, ``data_index``) and the mask registers (``mask_value``) of ``u_buf_write``.
The far clusters sit at the side edges and the write registers in the macro pin channels, so the select also drives a long wire.

Commit 52a7930 puts one register stage on that path.
At edge 1 of the reply path the one-hot winners and load bits of every port are registered beside the arbiter, and each cluster keeps a copy of the beat that it offered (data, byte enables and the clear flag of its line) behind a clock gate on its write request.
The write registers load from both at edge 2, and the macros are written at edge 3.
The line index and the mask bits of beats 0 to 2 are read from the cluster's message registers a cycle after the grant, which leaves both holding the granted write's values. Assertions in ``dsb_cluster_in`` check this in every bench run.
The grant, the skid consume and the reply, second and done events keep their cycle, and ``mask_clear`` still clears at the pick.

The line's read stays at edge 4 at the earliest, since a tracker or writeback entry turns ready at edge 2 from the done event of edge 1.
The macro model returns a word written at an earlier edge, so the reply-to-data latency stays at 5 cycles, and the bench's latency run passes unchanged.

.. list-table::
   :header-rows: 1

   * - Netlist (``make synth``)
     - Cells
     - Flops
     - Buffers
     - Inverters
     - Clock gates
     - Tie cells
     - Area (um2, macros included)
   * - 7465d88, before
     - 93,242
     - 17,479
     - 9,378
     - 7,853
     - 106
     - 1
     - 17,115
   * - 52a7930, after
     - 96,329
     - 18,711
     - 9,861
     - 8,624
     - 114
     - 1
     - 17,628

Without the 18 macros, buffers and tie cells, the logic cells go from 83,845 to 86,449.
Of the 1,232 new flops, 1,160 are the eight copies and 72 the pick registers, since synthesis merges each mask port's load bit with that of pair 3.

Run B11 (``signoff run signoff/dsb.toml --only lock,design,bench,coverage,mutants -j 2``) on 52a7930:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 249 s
   PASS  coverage     3 of 3 items passed, 253 s
   PASS  mutants      2 of 2 items passed, 614 s
   figures: bench_merged_gbps=32 bench_snoops_per_cycle=1 bench_snoop_to_request_cycles=4 bench_reply_to_data_cycles=5

Lines reach 99.525% and branches 98.742%. The mutants in the new logic were caught (a clear flag stuck at 0, in ``test=latency``) or proved equivalent (the reset term of a copy's clock gate enable). Survivor 6 in ``dsb_bcast`` is the one that the record of B1 describes.

The late change's RTL patch was made again against the new RTL, with the beat's data-error bit in each cluster's copy and the line's poison bit set at edge 2, with the mask register.
Run L3 on 123ca51 passes its bench (16 of 16), coverage (99.535% of lines, 98.750% of branches) and mutants (29 of 30 and 20 of 20, survivor 6).
Its synthesis has 18,851 flops and 96,335 cells, 140 flops and 43 um2 more than the frozen netlist. The cell counts differ by only 6 because ABC buffers the two netlists differently.
``make check-reset`` passes on the new RTL (run Y1).

J9: the stage through global routing
------------------------------------

Run J9 took 52a7930 through the flow from synthesis by ``make gds``, in a folder of its own on 12 threads, with the flow scripts of J8.
``make check-floorplan`` on its placed database passes, with the utilization at the edge of its target:

.. code-block:: text

   PASS utilization 58.0% (cells 14516 um2, macros 4213 um2, core 32303 um2), target 56 +- 2
   PASS 44 scan chains, 44 planned
   PASS 18711 of 18711 scan flops on a chain, longest chain 434

Setup at SS from each stage's report, against J8 (commit 3db3de3, the netlist without the stage):

.. list-table::
   :header-rows: 1

   * - Stage
     - J8 WNS (ps)
     - J8 TNS (ns)
     - J9 WNS (ps)
     - J9 TNS (ns)
   * - global placement
     - -493.5
     - -461.1
     - -272.1
     - -52.9
   * - repair
     - -150.1
     - -159.7
     - -139.1
     - -20.2
   * - clock tree, after repair and hold buffers
     - -174.9
     - -345.8
     - -200.3
     - -60.0
   * - global routing, after repair
     - -192.2
     - -168.9
     - -79.9
     - -3.9

The tree stage inserted 4,211 hold buffers (J8: 1,255), and global routing 341 more, leaving -34.0 ps of hold (total -2.6 ns).
Global routing ended with no overflow at 53.50% of the capacity (J8: 51.29%), with 116,632 cells and 68.1% utilization.

The global routes' estimate is the one that J6 lost 120 ps against after extraction.
On J9's global-routing database, the placement stage's wire estimate, which was calibrated against extraction, reads -208.0 ps over 1,054 endpoints instead of -79.9 ps.
By that estimate the write registers no longer lead: they are at -91.3 ps (``beat_data``, 46 endpoints).
The worst classes are now:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst (ps)
     - Class
   * - 44
     - -208.0
     - cluster 3's skid control through the writeback admission select into ``u_wb_admit.admitted_line``
   * - 161
     - -177.6
     - cluster data pins into ``capture_entry``, behind a hold buffer at the pin that drives 18.6 fF with a 438 ps slew
   * - 23
     - -107.7
     - the lookup's ``snoop_entry_match``
   * - about 100
     - -100 to -74
     - cluster input control (``message_write``, ``wb_state``, ``message_beat``, ``error_flags``, ``skid_count``)

The core chains grow to 433 and 434 flops.
``make check-scan`` needs a final netlist and has not been run on this one.
The ``mask_clear`` update still follows the pick in the same cycle and was left as it is. By the same estimate on J9's global-routing database it misses by up to 29.0 ps (``entry_mask_clear``, 53 endpoints) and 21.6 ps (``tracker_mask_clear``, 26), and the write-data registers by up to 65.2 ps on 18 endpoints.

J9's detailed routing, which was stopped in round 13, and the cause of its slow convergence are recorded in ``j9_routing.rst``.
