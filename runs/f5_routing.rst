F5: clock tree and global routing
=================================

The RTL and placement of run F4 (commit b745a56), taken on through ``flow/cts.tcl`` and ``flow/groute.tcl`` on 8 and 12 threads.
This was the first pass beyond placement, and the stage scripts were changed during it as recorded below. The committed scripts are the ones of the last attempt.

Clock tree
----------

The tree builder put 2,254 clock buffers (BUFx12f) under 125 roots, with the 18 macros' clock pins taken off beforehand and each macro then hung on a buffer of its own.
Arrival of the ``clk`` edge at the sinks, from the stage's own report (ps):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - SS min
     - SS mean
     - SS max
     - FF mean
   * - registers without a gate
     - 10,793
     - 342.8
     - 369.6
     - 398.8
     - 178.5
   * - registers behind a clock gate
     - 8,510
     - 340.7
     - 362.6
     - 387.8
     - 170.9
   * - macros
     - 18
     - 291.0
     - 300.0
     - 308.2
     - 142.4

The macros are clocked about 70 ps ahead of the registers on purpose, for their 50 ps input hold.
With the propagated tree the clock gates' enables began at -218.1 ps (the gate's clock pin sees the edge about 200 ps before the registers do).
Setup repair ended at -3.8 ps (TNS -8.3 ps) and hold repair at -4.9 ps, with 8,126 hold buffers inserted.
The stage took 2,166 s and 2.8 GB, and left 133,597 cells, 68.0% of the core.

Global routing
--------------

Five attempts were made:

1. With the tree's double width and spacing rule on 103 nets, the router dropped the rule from one net every ten rounds (``[WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_5_0_0_clk_regs``) and had not converged after 25 minutes. It was stopped.
2. With the rule left on the first four levels only, it dropped ``clknet_3_1_0_clk_regs`` after ten rounds. Stopped again, and the rule was taken off every net.
3. Without the rule, ten rounds left 113 overflows, which go on to detailed routing (``-allow_congestion``). Setup repair on the routed estimates then had not finished its first pass after eight minutes and was stopped.
4. With hold repair only, the stage failed at the decap fill, since every decap of the kit is an even number of sites wide: ``[ERROR DPL-0002] Could not fill gap of 55 sites``.
5. Without decaps ahead of routing, fillers after it (the committed scripts).

The router's last table of attempt 3:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              852380        507766           59.57%             1 /  0 / 22
   M3             1237112        854094           69.04%             0 /  1 /  1
   M4              911028        481616           52.87%             2 /  0 / 36
   M5              927020        486317           52.46%             0 /  1 / 11
   M6              725008        300029           41.38%             1 /  0 / 30
   M7              788026        193287           24.53%             0 /  1 / 13
   Total          5440574       2823109           51.89%             4 /  3 / 113

On the global routes setup is at -333.1 ps (TNS -145.7 ns) and hold at -14.3 ps, and -194.6 ps over 2,313 endpoints after slew and capacitance repair, worst in the buffer-write data registers (``u_buf_write.g_buffer[1].g_data[2].data_bits[8]``).
The placement estimate had shown -3.8 ps after the tree, so the routed wires of the wide write-data selects cost about 190 ps.

Attempt 5 ended the stage in 1,611 s and 4.0 GB with the same overflow table.
Hold repair inserted 297 buffers and brought hold to +1.2 ps, and the stage left 134,107 cells, 68.2% of the core.
With the tree's wires on global routes the clock arrives at the registers between 357 and 464 ps at SS (mean 408 ps without a gate, 384 ps behind one) and at the macros between 307 and 369 ps, so the routed tree has about 100 ps of skew where the placement estimate had 56.

Detailed routing
----------------

``flow/droute.tcl`` started from attempt 5's database on 12 threads, beside other runs.
Its first pass reported 65,427 violations at 50%, 126,118 at 60% and 183,106 at 80%, after 36 minutes, and its memory had grown to 40 GB (42 GB resident).
It was stopped there so that a CI run on the same 48 GB machine would not run out of memory, so no routed database exists.
A detailed route of this size needs a machine of its own, and fewer violations to start with: the next pass should first bring setup near zero and remove the overflow at global routing.

After F5 the tree and global-routing stages allow the kit's hold buffers (HB), which the platform's dont-use list of every *xp* cell had barred.
On the placement of F2 (run D1) hold repair after the tree then needed 5,998 of them where it had taken 13,179 BUFx2 at the same slack, so the next pass starts with about 7,000 fewer cells.

Clocks at global routing
------------------------

The global-routing figures above were taken on ideal clocks.
``flow/groute.tcl`` read the tree stage's database in a new session without setting ``::clock_tree_built``, so the SDC never propagated the clocks, and the stage's slew repair, hold repair and reports all worked on ideal clocks.
Reloading the global-routing database of F5 with ideal clocks gives exactly the stage's figure (run A1):

.. code-block:: text

   wns -194.6064 tns -158406.88

With the clocks propagated, the same database reads -285.1 ps on global-route estimates and -86.3 ps on placement estimates.
The ten worst paths all start at cluster 3's capture register in the south-west corner and end at the buffer-write data registers, through 18 to 23 cells.
The largest losses are in a few long nets that the router detours to two or three times their half-perimeter length in the dense area, mostly on M2 and M3.

.. list-table::
   :header-rows: 1

   * - Net of the worst path
     - Half-perimeter (um)
     - Global route (um)
     - Wire delay, placement / global route (ps)
   * - after cluster 3's capture register
     - 127.2
     - 285.6
     - 38.5 / 138.5
   * - into the data register
     - 99.5
     - 196.7
     - 23.7 / 76.2
   * - write select, 46 pins
     - 69.3
     - 217.7
     - 16.8 / 67.7

The write-data registers are also clocked 72 to 102 ps before the launching registers, which costs that much on every one of these paths.
None of these paths goes to the macros' pins, where the worst write path keeps +445 ps on global routes.
The global-routing stage now sets the flag before it reads the SDC, and so does the final stage. Hold on propagated clocks at global routing was not measured on F5.
