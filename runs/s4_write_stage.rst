S4, B11, L3 and R9: a register stage on the buffer write path
=============================================================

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
``make check-reset`` passes on the new RTL (run R9).

The stage has not been placed or routed, so its setup gain is not measured.
The new cells, about 570 um2 with the scan flops, raise the estimated utilization at global placement from H1's 56.2% to about 57.9%, near the edge of the floorplan check's 56 +- 2% on the fixed outline.
The core chains grow to about 433 flops. ``make check-scan`` needs a final netlist and was not run.
The ``mask_clear`` update still follows the pick in the same cycle and was left as it is. Its endpoints are outside the path group above, and their slack with the stage is not known.
