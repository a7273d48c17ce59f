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
