S2, B7 and F8: tracker depth 32 and the outline derived from it
=================================================================

The first synthesis at a depth of 48 gave about twice the planned 50,000 cells (run F1).
Run S2 synthesized the RTL of commit 94674d5 at depths 48 and 32 with the same script, ``flow/synth.tcl``, changing only ``TRACKER_DEPTH_DEFAULT`` in the package.
Both runs took about 200 s on one core.

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells
     - Flops
     - Buffers
     - Inverters
     - Tie cells
     - Clock gates
     - Other logic
     - Area (um2)
   * - 48
     - 105,915
     - 19,394
     - 10,542
     - 8,580
     - 1
     - 122
     - 67,258
     - 18,847
   * - 32
     - 93,242
     - 17,479
     - 9,378
     - 7,853
     - 1
     - 106
     - 58,407
     - 17,115

Cells and area include the 18 macros (4,213 um2).
A depth of 32 is the one nearest 50,000 cells within the accepted range of 32 to 64, so ``TRACKER_DEPTH`` is 32.
Each tracker entry costs about 790 cells, against the 300 of the size estimate.

Run B7 ran the bench at depth 32 (``signoff run signoff/dsb.toml --only lock,design,bench``).
The first attempt failed every run at the ID register, because the bench's expected value still held the depth of 48.
With the value built from the bench's parameters, all 12 runs passed:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 105 s
   figures: bench_merged_gbps=32 bench_snoops_per_cycle=1 bench_snoop_to_request_cycles=4 bench_reply_to_data_cycles=5

Run F8 placed the depth-32 netlist on the outline of the first freeze, and the floorplan check then failed on utilization:

.. code-block:: text

   FAIL utilization 51.1% (cells 13958 um2, macros 4213 um2, core 35571 um2), target 56 +- 2

At 56%, the 13,958 um2 of cells, port buffers and taps and the 4,213 um2 of macros need a core of 32,448 um2.
A core of 3,035 sites by 730 rows (163.89 x 197.10 um) is the nearest size at which the die with its 1.08 um margin is exactly 1.2 to 1.
That gives a utilization of 56.3% and a die of 166.05 x 199.26 um, 33,087 um2, below the ceiling of 36,394 um2 set at the first freeze.
