Protocol models
===============

Two Murphi models check the bridge's same-line rules ahead of the RTL.
The message model (``model/dsb_messages.m``) follows whole messages between the host directory, the bridge's trackers and writeback entries, and two cluster caches.
The pipeline model (``model/dsb_pipeline.m``) follows the lookup pipeline cycle by cycle, with every table that the lookup reads and writes, and with only the stalls that the architecture plan states.
Both are checked with rumur, an explicit-state model checker, at the smallest size at which requests to one line collide.
Their sizes are constants of the models and do not follow the design's parameters.
In both, a cluster writes back only what the host has granted, and the host grants nothing on a line while a snoop of it is outstanding, so the clusters keep to the interface's bound on writebacks after a reply (Requests that meet on one line).

The rules the models check are those of the interface specification (Requests that meet on one line, Cluster enables, Resets) and of the architecture plan (The limiting loop, Pipeline and latency, Memories).

Running the models
------------------

``make -C model`` (``make model`` from the top) translates each model with rumur, compiles the verifier with ``cc -O2 -mcx16`` and runs it with a limit of five minutes.
It runs outside CI.
Output goes to ``build/model/``, one log per run.

.. list-table::
   :header-rows: 1

   * - Target
     - Run
     - Passes when
   * - ``messages``
     - message model, 4 threads
     - no error is found within the limit
   * - ``pipeline``
     - pipeline model, 4 threads
     - no error is found within the limit
   * - ``variants``
     - each rejected design, 1 thread
     - the expected counterexample is found within the limit

A run that times out fails.
A rejected variant is built by setting one model constant to false (or true) in a copy of the model, so that the counterexample shown by ``make`` comes from the same code as the passing run.
A single thread explores breadth first, so a variant's counterexample is a shortest one.

Message model
-------------

The host sends back-invalidate (``BISNP``) and read (``RDSNP``) snoops while it holds a credit, takes responses in order from a queue of two, and keeps a directory state per line.
It grants a line, exclusive or shared, only while it has no snoop outstanding on that line, only from its directory state, and only to an enabled cluster that is not fenced.
A response to ``BISNP`` returns the line to the host, and a response to ``RDSNP`` leaves at most shared copies.

Each cluster holds the line in state I, S, E or M.
It writes an E or M line (which makes every other copy stale), writes it back with or without giving it up, drops a clean line, and answers the request at the head of its queue with ``RSP`` or, from M, with ``RSPD``.
A reply without data may instead ride as the second reply of the newest message on the cluster's channel.

The bridge keeps trackers (``WAIT_LINE``, collecting, ready), writeback entries (waiting, ready), the broadcast queue in release order, ``CL_ENABLE``, the fences and ``CL_OUTSTANDING``.
Links are an index and a pending bit, and a freed entry clears every pending bit that names it in the same step.
The merge, coalesce and allocation rules are those of the interface specification.
A core reset empties the bridge, removes every reply and request from the cluster side and keeps the clusters' writebacks, as the specification's Resets section states.

Every message is one step, so beats, byte masks and cycles are not represented.
Data is a single bit per copy, set on the copy that holds the latest written value.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Model
     - Design
   * - clusters
     - 2
     - 8
   * - lines
     - 1
     - any
   * - trackers (host credits)
     - 2
     - 32
   * - writeback entries
     - 2
     - 64
   * - request credits per cluster
     - 2
     - 8
   * - messages on a cluster channel
     - 2
     -
   * - host response queue
     - 2
     -
   * - core resets per run
     - 1
     -

Clusters are a symmetric type, so rumur explores one of each pair of mirrored states.

Pipeline model
--------------

One rule is one clock cycle of the bridge and its neighbours.
In each cycle either the host sends a snoop or one cluster or software takes one action, and each cluster may also send or hold its next beat.
The stages are these.

.. list-table::
   :header-rows: 1

   * - Stage
     - Model
   * - host snoop
     - one capture register, read by the lookup in the next cycle
   * - cluster input
     - one register per cluster, refilled in the cycle in which it empties
   * - writeback admission
     - one header a cycle into the admission register, a tie going to the lower cluster
   * - lookup
     - the captured snoop and the admitted writeback against every tracker, every writeback entry and each other, with the decision written at the end of the cycle
   * - write registers
     - per buffer, one data beat for each beat position and one mask write a cycle; the macro is written at the next edge
   * - ready
     - from registered state, never in a cycle that merges into the entry
   * - scheduler
     - picks the lowest-index ready entry, reads it in the next cycle, and frees it at the end of that read cycle
   * - broadcast
     - release-order queue; the head goes out when every enabled cluster has a request credit
   * - host output
     - one register, taken in the cycle after it is loaded

Trackers hold the state (``WAIT_LINE``, collecting, ready, sending), the reply mask, a link to the line's youngest tracker with its pending bit, a tail flag, pending bits for every writeback entry of the line, a count of merged writebacks whose last beat is due, ``mask_clear`` and the buffer line.
Writeback entries hold pending bits for trackers and writeback entries, the same count, ``mask_clear`` and their buffer line.
A line has two bytes, and beat b of a message carries byte b.
Every data copy has a bit per byte for the latest written value.
The line of a free entry holds a worst-case leftover, every mask bit set and stale data, so that a read that ignored ``mask_clear`` would be caught.

Each cluster may own only one byte of the line (cluster c owns byte c), so two clusters can hold dirty data of one line at once, as the specification allows.
Software may clear the enable of cluster 1 once, while a writeback is still on that cluster's channel.
This is the only way, with legal traffic, that a writeback reaches the lookup behind a ready tracker of its line, and it is the case that the pending bits are for.
From that point the data checks are off for the line, because a response overtaking that writeback is the specification's own behaviour (see the variant ``disable_with_writeback``).

.. list-table::
   :header-rows: 1

   * - Parameter
     - Model
     - Design
   * - trackers (host credits)
     - 3
     - 32
   * - writeback entries
     - 2
     - 64
   * - clusters
     - 2
     - 8
   * - lines
     - 1
     - any
   * - beats per data message
     - 2
     - 4
   * - request credits per cluster
     - 1
     - 8
   * - messages on a cluster channel
     - 1
     -

Checks
------

.. list-table::
   :header-rows: 1

   * - Property
     - Message model
     - Pipeline model
   * - ownership
     - at most one E or M copy, with no other valid copy; no snoop response while a cluster holds E or M, and none to ``BISNP`` while any copy is valid
     - at most one owner of each byte; no snoop response while a cluster owns a byte of the line
   * - data
     - at every snoop response the host holds the latest value and no latest copy is left in a channel, the bridge or the host queue; with nothing in flight and no M copy, the host holds the latest value; no grant from stale memory
     - the same, byte by byte, including the write registers and the buffers
   * - order
     - each entry counts the older entries of its line; a host header sent while that count is not zero is an error
     - the same, checked when the scheduler picks
   * - unexpected messages
     - a reply to a tracker that does not expect it, unless a disable cut it; a reply cut by a disable taken by a tracker; a response with no snoop outstanding; a writeback of a line the host has not granted
     - a reply to a tracker that is not collecting or has that reply; a writeback of a byte the host has not granted
   * - bookkeeping
     - host credits plus valid trackers equal the tracker count; ``CL_OUTSTANDING`` equals the requests and replies in flight; a fenced cluster has requests outstanding
     - a captured snoop always finds a free tracker
   * - lookup against scheduler
     -
     - the scheduler never picks the entry that the lookup merges into in the same cycle; no beat or mask is written into a free, ready or sending line
   * - progress
     - liveness: from every state after the reset, a state with no snoop outstanding is reachable; rumur's deadlock detection (no rule enabled)
     - from every state, a drain (no new snoop, grant or writeback, every cluster sends and answers at once, the host always ready) must empty the bridge; a draining state that does not change is reported by rumur's deadlock detection

The progress checks find circular waits.
They do not find starvation under an unfair schedule, because they ask only that some schedule (the drain, in the pipeline model) completes.

Rejected variants
-----------------

Each variant is a design alternative that the plan or the review rejected, kept selectable by a constant so that ``make`` shows its counterexample.
Each counterexample is written out in ``tests/cases/`` as a readable trace for a directed test.

.. list-table::
   :header-rows: 1

   * - Variant
     - Constant
     - Counterexample
     - Trace
   * - ``merge_youngest``
     - ``MERGE_OLDEST``
     - a writeback merges into the younger of two trackers of its line, the older one answers ``SRSP``, and the data waits behind it (design review, DR-5)
     - ``model_merge_youngest.trace``
   * - ``no_fencing``
     - ``FENCING``
     - after a disable and re-enable, a reply for the old occupant of a tracker index is counted for the new snoop
     - ``model_no_fencing.trace``
   * - ``second_reply_ahead``
     - ``SECOND_REPLY_TAIL``
     - a second reply rides on an older writeback and passes a newer writeback of the same line, so the response carries stale data
     - ``model_second_reply_ahead.trace``
   * - ``disable_with_writeback``
     - ``DISABLE_WITH_WRITEBACK``
     - software disables a cluster whose writeback is still on its channel, and the snoop response leaves ahead of that writeback
     - ``model_disable_with_writeback.trace``
   * - ``level_links``
     - ``PENDING_LINKS``
     - a writeback entry waits on a ready tracker's index while its last beat is due, the index is given to the next snoop of the line, and each waits for the other
     - ``model_level_links.trace``
   * - ``reuse_when_freeing``
     - ``NO_REUSE_WHEN_FREEING``
     - the next snoop of a line takes the index that frees in the same cycle and links behind itself
     - ``model_reuse_when_freeing.trace``
   * - ``merge_into_ready``
     - ``MERGE_NOT_READY_ONLY``
     - the lookup coalesces a writeback into a ready writeback entry in the cycle in which the scheduler picks it (design review, DR-3)
     - ``model_merge_into_ready.trace``
   * - ``mask_clear_at_write``
     - ``MASK_CLEAR_AT_LOAD``
     - two replies to one tracker end on consecutive cycles, both mask writes are full, and the first reply's byte is lost (design review, DR-14)
     - ``model_mask_clear_at_write.trace``

The variants ``merge_youngest`` and ``second_reply_ahead`` run with one cluster, and the pipeline variants with 2 trackers and 1 writeback entry, which gives shorter traces.
Each also fails at the full model size in a run with 4 threads.

Decisions taken in the models
-----------------------------

These points are not settled by the plan or the interface specification, and the models fix them as follows.

#. A tracker becomes ready only after it has left the broadcast queue. A tracker whose expected mask was emptied by disables while it waited in the queue leaves it without sending requests.
#. The oldest not-ready tracker of a line is the not-ready tracker whose link is no longer pending, or whose linked tracker is ready or sending. It needs no head flag.
#. A second reply rides only on a transfer of the newest message on the cluster's channel. The specification's wording ("any transfer") also allows a transfer of an older message, and the variant ``second_reply_ahead`` shows the stale response that follows.
#. Software disables a cluster only when it holds no dirty line and has no ``RSPD`` or writeback left on its channel. ``CL_STATUS`` shows only outstanding requests, so the cluster's own flush indication must be used.
#. A re-enabled cluster takes no line while ``CL_STATUS`` shows it fenced, because snoops accepted during the fence are not sent to it.
#. After a core reset the host abandons its outstanding snoops and keeps its directory state. Data whose latest copy the reset discarded is marked lost, and the data checks skip that line until the next write.
#. The lookup writes beat 0 of an admitted writeback in its decision cycle. Later beats of that message wait in the cluster input until the decision is known.
#. A merged writeback is counted on its target until its last beat is loaded into the write register, and the target becomes ready at the edge at which that beat reaches the macro.
#. A reply is counted when its transfer leaves the input register, and an ``RSPD`` when its last beat is loaded into the write register.
#. Two writes to one write port in one cycle are resolved with the admitted writeback's beat first, then the clusters in index order. The loser holds its beat in its input register.

Consequences for the design
---------------------------

The models found no error in the design as the interface specification and the plan describe it, once the decisions above are applied.
The following points come out of the runs.

* The pending bit on links is needed. Without it, the architecture plan's level links (wait while the linked index is valid for the same line) deadlock as shown in ``model_level_links.trace``. In the model this needs a writeback that reaches the lookup behind a ready tracker, which happens only when a cluster is disabled with a writeback still on its channel, because otherwise the cluster's own reply follows its writeback on the channel. With ``DISABLES`` false, the level links ran to completion without an error (3,042,653 states, 138 s).
* An index must not be reallocated in the cycle in which it frees. Otherwise a snoop can link behind its own index.
* The specification should state that a second reply rides only on the newest message on the channel, and that a cluster is disabled only after its channel holds no data message.
* The specification should state that a re-enabled cluster must not take lines until it is no longer fenced.
* A second reply carried on the first beat of a writeback counts after that writeback, and the writeback is accepted at its admission to the lookup, which may be delayed. The RTL must therefore count such a second reply no earlier than the admission. Neither model checks this timing (the message model takes the two together, and the pipeline model has no second replies).

What the models leave out
-------------------------

The message model leaves out beats, byte masks, cycles and write arbitration, which the pipeline model covers, and the APB crossing with its reset handshake.
It has one line, because with two lines it passed 25 million states within the five minutes at reduced sizes and did not finish.
Protocol errors (unknown opcodes, beat-count errors, a snoop without a credit) are not modelled.

The pipeline model leaves out these, and each is either in the message model or left to the testbench.

* A second line. Two lines grow the state space well past the limit, and with one line every snoop collides. Cross-line effects (broadcast queue blocking, credit sharing) are left to the testbench.
* ``RDSNP``. Every snoop takes the line back, since the opcode does not change the lookup.
* Second replies, re-enabling, fencing and ``CL_OUTSTANDING``, and the core reset.
* Host backpressure. The host takes every header at once (constant ``HOST_STALLS``).
* The transport register after the host capture and the second entry of each cluster skid buffer, which only delay.
* Four beats. Two beats give the same cases of beats due, and the cycle in which two messages end.
* The plan's round-robin writeback admission. A tie goes to the lower cluster, and a tie broken the other way is the same as that cluster sending one cycle earlier.
* The RTL's register stage between the write arbitration and the write registers. There a message's last beat is counted when it wins its port, one edge before it is loaded into the write register, so its target is ready one edge before the beat reaches the macro. The target's line is read one edge after that macro write at the earliest (*Specification of the downstream snoop bridge*, section Pipeline and latency), so every read still follows the writes as in the model.

Neither model checks latency or throughput.

Results
-------

Runs of ``make -C model`` with rumur 2025.02.02, on 4 threads for the models and 1 thread for the variants.

.. list-table::
   :header-rows: 1

   * - Run
     - Size
     - States
     - Time
     - Result
   * - ``messages``
     - as above
     - 861,726
     - 30 s
     - no error
   * - ``pipeline``
     - as above
     - 2,459,940
     - 114 s
     - no error
   * - ``merge_youngest``
     - 1 cluster
     - 7,229
     - 0 s
     - counterexample as expected
   * - ``no_fencing``
     - as above
     - 17,358
     - 0 s
     - counterexample as expected
   * - ``second_reply_ahead``
     - 1 cluster
     - 9,883
     - 1 s
     - counterexample as expected
   * - ``disable_with_writeback``
     - as above
     - 11,417
     - 1 s
     - counterexample as expected
   * - ``level_links``
     - 2 trackers, 1 writeback entry
     - 691,231
     - 103 s
     - deadlock as expected
   * - ``reuse_when_freeing``
     - 2 trackers, 1 writeback entry
     - 204,524
     - 28 s
     - deadlock as expected
   * - ``merge_into_ready``
     - 2 trackers, 1 writeback entry
     - 22,085
     - 1 s
     - counterexample as expected
   * - ``mask_clear_at_write``
     - 2 trackers, 1 writeback entry
     - 322,967
     - 46 s
     - counterexample as expected

States and times are the verifier's own report (the message model with symmetry reduction over clusters), without translation and compilation.
The whole target, translation and compilation included, took 11 minutes.
At the full size, a single-thread search for the ``level_links`` counterexample did not end within five minutes, so the pipeline variants run at the smaller size.
