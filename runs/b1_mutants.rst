B1: bench, coverage and mutants
===============================

``signoff run signoff/dsb.toml --only lock,design,bench,coverage,mutants`` on commit ca617f8.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 175 s
   PASS  coverage     3 of 3 items passed, 246 s   (lines 99.465 %, 744 of 748; branches 98.881 %, 265 of 268)
   PASS  mutants      2 of 2 items passed, 691 s
         all: 90 % (at least 85), 27 of 30 caught;  control: 100 % (at least 70), 20 of 20 caught

An earlier run on commit bbe2e61 caught 23 of 30 and 17 of 20. The survivors showed the bench's gaps: a wrong last flag with a correct beat number, ``CL_OUTSTANDING`` never read at a full count, no cluster starved of request credits, no check that a run ends with every message delivered, and second replies only on the last beat of a message.
The bench now covers each of these, and the eight protocol model counterexamples run as directed sequences in ``test=races``.

Three survivors remain. One (``dsb_bcast.sv``, the OR of expected masks into the queue head) changes nothing, because the accumulated input is always zero in the iteration whose index matches, but the prover gave up within its time. Two change only which ready writeback entry leaves first, and the specification leaves the order between different lines free.

The workload run gives ``merged_gbps`` 31.973 against the goal of 32.0. Its data channel is idle for 39 cycles within the first 330 beats while finished dirty lines wait, because the response scheduler can pick responses without data while a dirty line is ready. At one snoop a cycle those slots are never made up, so the host runs out of credits near cycle 510. This was a fault of the RTL. The scheduler now picks a response without data in the cycle after a line starts, when one is ready, and otherwise an entry with data, so lines leave every second cycle.
Run B2 repeated the check after that change: the bench passes with ``merged_gbps`` 32.0, coverage reaches 99.466% of lines and 98.889% of branches, and mutants 27 of 30 and 20 of 20, with the same three survivors.

Run B6 (commit 3beb2a7) took the two survivors that runs B4 to C6 left:

.. code-block:: text

   note: survivor 6 (all): rtl/dsb_bcast.sv:145: bit 3 of 'count_less + COUNT_WIDTH'(released_valid)' stuck at 1, in the logic of u_bcast.slot_sent
   note: survivor 107 (control): rtl/dsb_cluster_in.sv:107: '!up_ready' inverted, in the logic of g_cluster[1].u_cluster_in.ready_consumed

Mutant 107 holds ``cl1_up_ready`` low one cycle longer after a full input buffer frees an entry. It loses no data, and the bench had no check of how long ready stays low.
The interface lowers ready only while the two-entry input buffer is full, so when one other cluster's beat takes the write slot, ready is low for one cycle at most.
``test=backpressure`` now starts cluster 1 and each other cluster on the dirty data of one snoop in the same cycle, at four offsets, and fails on two low cycles in a row. Cluster 1 loses the slot in 15 of the 28 contests, and the mutant fails the run.

Mutant 6 survives. Yosys unrolls the loop, and the mutant changes the compare of slot 14 alone, which then also matches when the new entry goes to slot 6. The queue then holds 7 entries, so slot 14 is unoccupied and is written again by the push that fills it, and the wrong value is never read.
``test=enables`` now returns a cluster's held credits while snoops keep arriving, at every queue depth from 1 to 40. The mutant's condition occurs 14 times there without a difference at the ports, while the same fault on the compare of slot 6 fails that run.
A random simulation of the queue module against the mutated copy (4 million cycles, 4,954 hits of the condition) showed no difference at its outputs. The survivor is left listed: the command's prover gave up within its time, and no proof of equivalence was run.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 80 s
   PASS  coverage     3 of 3 items passed, 126 s
   PASS  mutants      2 of 2 items passed, 733 s
         all: 29 of 30 caught; control: 20 of 20 caught

Run B10 (commit 5c81b74) took the survivors of run B9, the same command on commit 93de274.
With ``TRACKER_DEPTH`` at 32 the draw is not that of the earlier runs, and B9 caught 28 of 30 and 18 of 20:

.. code-block:: text

   note: survivor 6 (all): rtl/dsb_bcast.sv:145: bit 3 of 'count_less + COUNT_WIDTH'(released_valid)' stuck at 1, in the logic of u_bcast.slot_sent
   note: survivor 27 (all): rtl/dsb_wb_table.sv:83: u_wb_table.tail_clear[46] stuck at 0 in '!tail_clear[w]', in the logic of u_wb_table.tail
   note: survivor 103 (control): rtl/dsb_bcast.sv:106: 'blocked[t] && (released_index == 6'(t))' stuck at 1, in the logic of u_bcast.released_blocked
   note: survivor 107 (control): rtl/dsb_bcast.sv:106: 'released_index == 6'(t)' inverted, in the logic of u_bcast.released_blocked

Mutants 103 and 107 each change one unrolled term of the check that lets a snoop released from its line's wait leave an empty broadcast queue at once.
Mutant 103 forces the term of tracker 7, so every such snoop waits one cycle in the queue.
The interface gave only a lower bound for these requests, so the bench could not fail the delay.
The interface now says that they appear exactly three cycles after the older header enters the host output registers when every cluster of the mask holds a credit and no other snoop waits.
``test=latency`` checks this once, with the older snoop held by the reply of one cluster:

.. code-block:: text

   BENCH FAIL cycle 1522: requests for snoop tag 016 (line 330aac690478, accepted at 1445) left in cycle 1476, not in cycle 1475, three cycles after the older response entered the host output registers

Mutant 107 inverts the index compare of tracker 10, so a released snoop at tracker 10 is sent although a cluster of its mask holds no request credit.
The bench released snoops into an empty queue without a credit only at low tracker indices.
``test=enables`` now does it at every index from 1 to 31. One cluster answers eight snoops and keeps their credits, the snoops that take the lower trackers leave it out, and the released snoop must not be sent until the credits return.
At index 10 the mutant fails the run:

.. code-block:: text

   BENCH FAIL cycle 22372: cluster 2 got a request with its queue full (0 queued, 8 credits not yet returned)
   BENCH FAIL cycle 22399: requests for snoop tag 7eb (line 3620cf0c95a5, accepted at 22362) left while cluster 2 held no request credit

Mutant 27 leaves writeback entry 46 marked as the youngest of its line after a second writeback of the line has taken another entry behind it.
A later snoop of the line then links to the OR of the two indices, which is entry 46 when the second entry is 0, and its response can leave ahead of the second ``HWB``.
The bench never placed the second entry of a line below the first.
``test=races`` now fills the table to each depth from 1 to 60 while the host output registers are full, so that the first writeback of a line takes the entry at that depth and holds its last beats.
The other entries then leave, the output registers are filled again, and the first writeback completes, so the second one takes entry 0 behind a ready entry. A snoop of the line with dirty data follows.
At depth 46 the mutant fails the run:

.. code-block:: text

   BENCH FAIL cycle 14778: WB 3830 of cluster 1 (line 194b111018bc), taken before snoop tag 120 (line 194b111018bc, accepted at 14744), did not leave ahead of its response

Mutant 6 survives for the reason given for run B6.
Its compare is still that of slot 14, which also matches when a new entry goes to slot 6 and the queue then holds 7 entries. A depth of 32 keeps slot 14 inside the queue and changes nothing else, so the wrong value is again written only to an unoccupied slot.
No proof of equivalence was run.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 161 s
   PASS  bench        16 of 16 items passed, 162 s
   PASS  mutants      2 of 2 items passed, 569 s
         all: 96.667 % (at least 85), 29 of 30 caught;  control: 100 % (at least 70), 20 of 20 caught

.. list-table::
   :header-rows: 1

   * - Figure
     - B9
     - B10
   * - mutants caught, all
     - 28 of 30
     - 29 of 30
   * - mutants caught, control
     - 18 of 20
     - 20 of 20
   * - lines covered
     - 99.512%
     - 99.512%
   * - branches covered
     - 98.701%
     - 98.701%
   * - simulated time of ``test=races``
     - 14 us
     - 29 us
   * - simulated time of ``test=enables``
     - 31 us
     - 39 us
   * - ``rtl_simulation_s``, all twelve runs
     - 4.0
     - 4.9

Two cases are left out of the sweeps. The released snoop never takes tracker 0, which holds the older snoop of its line, and the first writeback of the pair never takes entry 0 or entries 61 to 63.
