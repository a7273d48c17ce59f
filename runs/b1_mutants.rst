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
