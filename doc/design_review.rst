Design review
=============

The plan of the downstream snoop bridge was reviewed before any design work, against the requirements alone.
The review worked concrete cases through the plan and recomputed its budgets, and each row below is a fault that was shown with its failing case.
Rows R2-1 to R2-6 come from a second review of the revised plan, and each of them was a real fault of the plan as written.
Rows P-1 to P-3 were found while the design was built: P-1 by a stress bench of the RTL, P-2 by reading the RTL against the interface, and P-3 in the timing of the first clock tree.
The fix in each row is the one that *Specification of the downstream snoop bridge* and *Interface of the downstream snoop bridge* now adopt.

A serious fault loses or corrupts data, hangs the bridge or misses a target. A medium fault gives a wrong or sampling-dependent result in a special case. A minor fault is a wrong estimate or an implementation slip.
Bench runs are named by their plusargs (``test=races``), and flow runs by what they measure.
The result column is filled in only from those runs, named as in the run table of runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - DR-1
     - With the host ready inputs captured in flops, the bridge learns of a transfer a cycle late and either repeats a beat or drops valid every other cycle, so lines leave at 16 GB/s.
     - serious
     - The two host ready inputs drive the hold enables of the output registers and their skid buffers directly, within the 570 ps left after the input delay.
     - ``test=backpressure,seed=1``, ``test=workload``
     - backpressure run passes; workload 32.0 GB/s (B2)
   * - DR-2
     - At one snoop a cycle with every second snoop dirty, headers and data on one channel need three transfers every two cycles, so lines leave at 21 GB/s.
     - serious
     - Headers and data leave on separate channels (``host_rsp_*`` and ``host_dat_*``).
     - ``test=workload``, ``test=miss_stream``
     - miss stream 1.000 snoop a cycle; workload 32.0 GB/s (B2)
   * - DR-3
     - A writeback coalesces into an entry at the edge at which the scheduler picks that entry, so the entry leaves without the new beats, which then land in a freed line.
     - serious
     - The lookup merges only into entries that are not ready, an entry cannot become ready in a cycle that merges into it, and links wait on a state, not on an event.
     - ``test=races``, ``test=random,seed=1``, ``test=random,seed=2``, ``model/dsb_pipeline.m``
     - runs pass (B1); pipeline model passes and its variant without the rule fails (M1)
   * - DR-4
     - After two snoops to line X, a snoop to line Y waits behind the second one at the head of an allocation-order queue and reaches the clusters about 14 cycles after capture, against a limit of 5.
     - serious
     - A ``WAIT_LINE`` tracker joins the broadcast queue only when it is released, so the queue holds released trackers in release order.
     - ``test=latency``
     - 4 cycles on every sample (B1)
   * - DR-5
     - A cluster's writeback of X, sent before its data-less reply to the collecting tracker T1, meets a new snoop to X in the same cycle and merges into that snoop's waiting tracker, so T1 answers without the data.
     - serious
     - A writeback merges into the oldest tracker of its line that is not ready.
     - ``test=races``, ``model/dsb_messages.m``
     - races run passes (B1); the variant that merges into the youngest tracker fails (M1)
   * - DR-6
     - A core reset alone in mid-traffic loses the tracked snoops and their credits, leaves the request credit counters out of step with the clusters, and lets an old reply land in a reused tracker.
     - serious
     - A core reset also resets the snoop interface state at the host link and at each cluster, and the bench models follow it.
     - ``test=reset_core``
     - passes (B1)
   * - DR-7
     - With the host holding its credits through a core reset, a snoop sent in the first cycle after ``rst_n`` rises is sampled while the internal reset still holds, and is lost.
     - serious
     - The host starts from zero credits and the bridge returns them once its internal reset has ended. Request credit counters start at ``CLUSTER_CREDITS``.
     - ``test=reset_core``, ``test=reset_apb``
     - passes (B1)
   * - DR-8
     - With cluster 7 disabled, requests still go to it and use credits that never return, and a cluster that stops replying holds its trackers with no end.
     - serious
     - Requests go only to a tracker's expected clusters. Clearing an enable bit clears it in live trackers and drops that cluster's later replies, and ``CL_STATUS`` shows which clusters have requests outstanding.
     - ``test=enables``, ``test=errors``
     - passes (B1)
   * - DR-9
     - A core reset of 8 ns inside an APB access lets the core perform the held write after its reset while the APB side may or may not see the reset, so the response depends on sampling.
     - medium
     - The core serves a request only after it has seen the request low since its reset, and a reset flag held until acknowledged ends an overlapped access with ``apb_pslverr``, not performed.
     - ``test=reset_core``, ``test=reset_apb``
     - passes (B1)
   * - DR-10
     - Read capture registers in the macro channels make the data latency 6 cycles with no margin and add 1,152 flops that were not counted.
     - medium
     - The macros have no read capture register. The read into the host data register is one budgeted cycle, and the path takes 5 cycles in all.
     - ``test=latency``, placed timing of the macro read path
     - 5 cycles (B4, and B11 with the write register stage); the read path meets setup after detailed placement, with none of the seven failing endpoints on it (F6)
   * - DR-11
     - The size table was about 2,900 flops short in the ingress skid buffers and tracker fields, gave the macro 213 signal pins instead of 208, and counted 224 compares instead of 225.
     - minor
     - The size table, the chain count and the outline estimate were corrected.
     - first synthesis counts
     - 19,394 flops and 105,915 cells at a depth of 48 (F6), 17,479 flops and 93,242 cells at the frozen depth of 32 (S2), against 50,000 planned; open
   * - DR-12
     - A core sized from the cell area after repair comes out near 52% utilization at global placement instead of 56%.
     - minor
     - The outline is sized from the area at global placement with the scan netlist.
     - floorplan check on the placed design
     - 56.1% at global placement on the resized outline (F7), and 56.2% on the outline derived again at a depth of 32 (H1)
   * - DR-13
     - An entry whose clock gate is closed during a synchronous reset keeps its power-up state.
     - minor
     - The synchronized reset is ORed into every gate enable, and ``rst_n`` is held low for at least 16 cycles of a running ``clk``.
     - four-state reset simulation (``make check-reset``)
     - no control output unknown after reset and one snoop, and the check fails without a core reset (R1)
   * - DR-14
     - If ``mask_clear`` clears when the macro is written, a second message to the line that ends one cycle later also writes all 64 mask bits and erases the first message's bits.
     - minor
     - The flag clears when the first mask write wins the mask port, ahead of the write register and the macro.
     - ``test=races``
     - races run passes (B1, and B11 with the write register stage); the variant that clears at the macro write fails (M1)
   * - R2-1
     - Writeback entry W of line X is linked behind tracker 5, which leaves, and its index is given to a snoop S of X. S waits for W as an unsent writeback of its line, and W, seeing index 5 valid for X again, waits for S.
     - serious
     - A link holds an index and a pending bit, set at allocation and cleared for good in the first cycle in which the linked entry is not valid. A freed index is not reallocated before the next edge, so an entry waits only for the old occupant of an index.
     - ``test=races``, ``test=random,seed=1``, ``test=random,seed=2``, ``model/dsb_pipeline.m``
     - runs pass (B1); variants without pending bits or with reuse in the freeing cycle deadlock (M1)
   * - R2-2
     - At one snoop a cycle with half of them dirty and the dirty lines spread over the clusters, each cluster channel must carry 15 data-less replies and one four-beat reply, 19 transfers, in 16 cycles.
     - serious
     - Every upstream transfer can carry a second data-less reply (header bits 74:68), which brings the load to 15 transfers in 16 slots.
     - ``test=workload``
     - workload 32.0 GB/s with second replies in use (B2)
   * - R2-3
     - A snoop to line X that finds both a collecting tracker and an unsent writeback entry of X matches two rows of the plan's table, and under either row alone it is either sent while the older snoop is still collecting or answered ahead of the writeback.
     - serious
     - Both rows apply. The snoop waits in ``WAIT_LINE`` behind the youngest tracker of X, and its response also waits for every writeback entry of X present at its allocation.
     - ``test=races``, ``model/dsb_messages.m``
     - races run passes (B1); message model passes (M1)
   * - R2-4
     - Cluster 3 is disabled while it owes tracker 7 a reply, tracker 7 completes and is reused for a new snoop after cluster 3 is enabled again, and the late reply to the old snoop is taken as cluster 3's answer to the new one.
     - serious
     - A cluster whose enable bit is clear while it has outstanding requests is fenced until its outstanding count reaches zero, whatever its enable bit. New trackers expect only enabled clusters that are not fenced, and the count includes every reply, taken or dropped.
     - ``test=enables``, ``test=errors``, ``model/dsb_messages.m``
     - runs pass (B1); the variant without fencing fails (M1)
   * - R2-5
     - A reply that waits in cluster 2 behind that cluster's own writeback is not partly sent, so it survives a core reset and completes whatever new tracker holds its index.
     - serious
     - On a core reset each cluster discards every snoop request and every reply not fully transferred, second replies included. Unsent writebacks are kept, a partly sent one is sent again from beat 0, and the host starts from zero credits.
     - ``test=reset_core``, ``model/dsb_messages.m``
     - passes (B1); message model passes (M1)
   * - R2-6
     - The request of an APB write raised just after a core reset ends has been low since that reset, so the core performs the write, while the APB side, seeing the core's reset flag, ends it with ``apb_pslverr``.
     - medium
     - The core serves no request while its reset flag is set. The APB side ends any open access with ``apb_pslverr``, lowers its request, then acknowledges the flag, and starts no request until the flag clears.
     - ``test=reset_core``
     - passes (B1)
   * - P-1
     - A steady stream of writebacks from one cluster to one line keeps merging into that line's oldest tracker that is not ready, so its response can be held for as long as the stream lasts. A stress bench with writebacks to one line in 60% of cycles showed it.
     - medium
     - The interface bounds the stream. A cluster that has replied to a snoop of a line must not write the line back until the host has taken that snoop's response, which a coherent cluster keeps to anyway. The bridge does not detect a breach, and the interface states that the response can then be held for as long as the stream lasts.
     - the bench's writeback-bound check, in every run, with fault ``writeback_after_reply``
     - every run passes with the bench's cluster models keeping to the bound, and the fault is caught in ``test=random,seed=1`` (B8); closed
   * - P-2
     - The interface does not say whether a snoop in ``WAIT_LINE`` is released when the older response enters the host output registers or when the host takes it. The RTL releases it at the output registers, so with ``host_rsp_ready`` low its requests can leave before the older header is transferred.
     - minor
     - The interface now says that sent means the freeing of the older tracker, at the edge at which its header enters the host output registers behind at most three earlier headers. The waiting snoop's requests appear no earlier than three cycles after that edge, so with ``host_rsp_ready`` low they can leave before the host takes the older header.
     - the bench's same-line release check (``check_release``), in every run
     - passes (run B5)
   * - P-3
     - The clock gates' enables see the gate's clock about 200 ps before the registers do, since each gate sits above its registers' subtree. After the first clock tree they started at -218 ps.
     - medium
     - Each gate is cloned before the tree so that every copy drives at most 24 registers and stands at their centre, at the foot of the tree. The enable of the writeback entries' gates comes from the lowest-index search over free entries, which synthesis maps as a ripple of twelve OR5 cells; that search is to be rebuilt as a tree.
     - clock tree stage, and the whole sign-off run on the routed block
     - -3.8 ps after the tree on placement estimates (F5), -7.1 ps (G1), -7.6 ps (G2), all without repair after the tree. With the clones and wire estimates raised to the extracted ratio, the gating checks start at -436.9 ps after the tree and end at -160.0 ps (H1, writeback entry 59 behind the OR5 ripple). On H3's tree stage a gate's clock still arrived 150 to 170 ps before the registers that launch into its enable, because the tree builder gives each gated net a subtree of its own, and the writeback entries' gates were worst at -186.6 ps. Gates driving their registers directly (trial C1) took setup after the tree from -132.9 to -121.2 ps but put 3,127 register clock pins over 60 ps of slew at 24 registers a gate; open
