Specification of the downstream snoop bridge
============================================

The downstream snoop bridge (top module ``dsb``) connects the host coherent link to the eight clusters of one quadrant.
The quadrant has no snoop filter, so every back-invalidate and read snoop from the host directory is sent to all eight clusters and answered with one merged response.
The clusters' own writebacks use the same upstream channels as the snoop replies and leave through the bridge as well.
The die carries four bridges, one for each address-interleaved quadrant.

The block is built flat in ASAP7 for a 1.0 GHz core clock.
It was planned at about 50,000 standard cells and synthesizes to about 96,000 (see Size), with 18 ``fakeregfile_64x64`` macros (64 words of 64 bits, one read port, one write port, bit write mask).
What is seen at the ports and registers, including the message formats and the outcomes of colliding requests, is specified in *Interface of the downstream snoop bridge*.
This document describes how the block produces that behaviour and how it is built.

Function
--------

Snoops
~~~~~~

A snoop is captured at the host port, passes one transport register and enters the lookup.
The lookup compares its line address with all trackers and writeback entries, allocates a tracker, and decides whether the snoop may go to the clusters at once or must wait for an older snoop of its line.
A released tracker joins the broadcast queue.
The queue sends a request to each cluster in the tracker's expected-reply mask once all of them have a request credit.

Each cluster answers with one reply that carries the tracker index, either without data (``RSP``) or with the line's dirty bytes in four beats (``RSPD``).
Replies find their tracker by index and do not pass the lookup.
Data beats are written into the snoop-data buffer at the line whose index is the tracker index.

Writebacks
~~~~~~~~~~

A writeback is a four-beat message with the line address in its header.
``dsb_wb_admit`` takes one writeback header a cycle from the eight clusters, in round-robin order, and the lookup decides where its bytes go.
They are merged into a tracker's snoop-data line, coalesced into the line of another writeback entry, or given a new writeback entry and its line in the writeback buffer.
A writeback entry leaves as an ``HWB`` header with two data beats.

Merging
~~~~~~~

A message with data is written into its buffer line with its byte enables, through the macros' bit write mask, so a line collects the bytes of several messages without being read.
Bytes reach a line in the order in which their messages were taken, and the later write of a byte wins.
A cluster's beats pass its ingress and the write arbitration in channel order, which is what lets a cluster's reply data overwrite that cluster's earlier writeback of the same line.
The order between different clusters is free.
The line's byte-valid mask is the OR of the byte enables of all its messages and is kept in a separate mask macro (see Memories).

Responses
~~~~~~~~~

The response scheduler picks one ready tracker or writeback entry a cycle.
For a line with data it registers the read address, reads the line and its mask, and loads the header and the two data beats into the host output registers.
A tracker answers ``SRSPD`` when a reply with data or a merged writeback reached it, and ``SRSP`` otherwise.
An ``SRSP`` needs no buffer read and takes only a header slot, so it can leave between the data beats of other lines.
A line occupies the data channel for two cycles, so in the cycle after a line starts the scheduler picks a response without data when one is ready, and otherwise an entry with data.
Picks with data alternate between trackers and writeback entries, each class in round-robin order.
Without this rule, responses without data could take the cycle in which the next line should start, and the data channel would fall below one line every two cycles at full load.
An entry is freed once its header and data are in the host output registers, and a freed tracker returns one credit to the host.

Each host output register has a two-entry skid buffer.
``host_rsp_ready`` and ``host_dat_ready`` drive the hold enables of these registers directly, without a capture flop, because a valid/ready sender must advance at the edge at which a beat is taken.
The order between lines is free. Within one line the links described under Same-line rules fix the order.

Throughput
~~~~~~~~~~

The host link carries 128 GB/s for four quadrants, so one bridge must return 32 GB/s.
One 64-byte line every two cycles at 1.0 GHz is that rate, and it fills the 256-bit host data channel.
The bridge accepts one snoop a cycle at the same time, so the header channel carries one header a cycle.
Writebacks travel within these two rates and do not add to them.

On the cluster side one snoop a cycle means one 72-bit request a cycle on each cluster port.
Eight request credits (``CLUSTER_CREDITS``) keep that rate only while each credit comes back within eight cycles of its request leaving the bridge.
The bridge's share of that loop is its request register and its credit capture register.

Upstream channel load
~~~~~~~~~~~~~~~~~~~~~

Each cluster channel carries one transfer a cycle.
At the full rate each cluster answers one snoop a cycle, and one snoop in two returns a dirty line.
With the dirty lines spread evenly over the eight clusters, each cluster answers 16 snoops in 16 cycles and owns one of the eight dirty lines among them.
It must send 15 ``RSP`` and one four-beat ``RSPD``, which is 19 transfers in 16 slots.
Summed over the eight channels for two cycles, this is the same count of 16 replies and 4 data beats in 16 slots.
Channels that carry whole messages only would therefore limit the bridge to 16/19 of its rate.

The second reply field of the upstream header (bits 74:68) lets any transfer carry one more data-less reply of the same cluster.
The four beats of the ``RSPD`` then carry four of the 15 ``RSP``, and the other 11 take 11 transfers, so the cluster needs 15 transfers in 16 slots.
The spare slot is for writebacks, and a cluster that pairs two ``RSP`` in one transfer frees more.

One cluster alone cannot supply the full rate, because its 16 bytes a cycle are half of 32 GB/s.
Two clusters that own the dirty lines in turn fill their channels exactly, each with four beats in four cycles carrying its three other replies.

Pipeline and latency
--------------------

Edges are counted from the edge at which the bridge takes the transfer that starts the path (edge 0).

Snoop to requests:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
     - Work in the cycle before it
   * - 0
     - host capture register
     - snoop at the north pins
   * - 1
     - transport register
     - wire from the north band to the lookup below the macro rows
   * - 2
     - tracker and writeback tables
     - compare, decide and allocate in the lookup
   * - 3
     - broadcast register
     - broadcast queue picks the oldest released tracker
   * - 4
     - request registers of the west and east strips (port registers)
     - credit check of every cluster in the broadcast register's mask, wire to both side edges

Last reply or data beat to first host data beat:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
     - Work in the cycle before it
   * - 0
     - cluster capture register (skid buffer)
     - transfer at the side pins
   * - 1
     - pick register beside the write arbiter, each cluster's copy of the beat it offered, reply mask
     - write arbitration, reply decode
   * - 2
     - write register in the macro pin channel, tracker state ready
     - data select from the copies and wire to the macro channels, ready evaluation
   * - 3
     - macro write, read address register
     - scheduler picks the tracker
   * - 4
     - macro read
     - address to the macros
   * - 5
     - host data output register
     - read data to the north band through the merge multiplexer

The snoop path takes 4 cycles against a limit of 5, and the reply path 5 cycles against a limit of 6, both macro write and read included.
The macro outputs have no capture register. The read from edge 4 to edge 5 is budgeted in one cycle (see Timing budgets).

The buffer write takes two cycles, because the beats of the far clusters cannot pass the arbitration and the 8-way data select and still reach the write registers in the macro channels in one cycle (run SR8).
The arbiter's winners and each cluster's offered beat are registered at edge 1, and the write registers load from them at edge 2.
The grant, the skid consume and the reply, second and done events stay at edge 1, so a tracker can be ready at edge 2, one edge before its last beat reaches the macro.
Its line is read at edge 4 at the earliest, and a macro read returns a word written at an earlier edge, so the read sees every write of the line.

A writeback header is captured at edge 0 and loaded into the admit register at edge 1 at the earliest.
Its line is compared with the tables from the admit register, and the writeback enters the lookup at edge 2 with the result, one cycle behind a snoop sampled at the same edge.
A writeback whose first beat is taken one edge before a snoop is sampled therefore meets that snoop in one lookup cycle when nothing delays the writeback, which is the order defined in *Interface of the downstream snoop bridge*, section Requests that meet on one line.
Its beats wait in the cluster's skid buffer until the lookup has chosen their line, and the registered ready then holds the cluster for a few cycles.
The writeback path has no latency limit.

Tracker depth
~~~~~~~~~~~~~

A tracker is held from the lookup until its response is in the host output registers, and its credit then takes time to come back as a new snoop.
Without contention the loop is:

.. list-table::
   :header-rows: 1

   * - Interval
     - Cycles
   * - snoop sampled to requests in the port registers
     - 4
   * - request to the last reply or beat taken, set by the cluster
     - R
   * - last reply to first host data beat
     - 5
   * - second beat loaded, tracker freed
     - 1
   * - credit register
     - 1
   * - host turns the credit into a snoop (assumed)
     - 2
   * - loop
     - 13 + R

At one snoop a cycle a depth D serves clusters that answer within R = D - 13 cycles.
``TRACKER_DEPTH`` is 32, the depth in the accepted range of 32 to 64 whose synthesized count lies nearest the planned 50,000 cells (see Size).
The clusters may therefore take up to 19 cycles to answer at the full rate.
Same-line waits, missing request credits and host backpressure lengthen the hold time and take from that allowance.

The limiting loop
-----------------

The lookup is the only single-cycle loop in the block.
Its inputs are the snoop in its transport register and the writeback in the lookup register behind the admit register.
In one cycle it forms the hit masks, decides, and writes the tracker and writeback tables, and the next cycle's decision must see that write.
Against tables one cycle old, a snoop and a writeback to one line could each miss the other and pass.

The line compares are taken out of the loop.
At a depth of 32 with 64 writeback entries they are 192 compares of 46 bits (2 x 96).
They run one cycle ahead, on the snoop in the capture register and the writeback in the admit register, against the tables as they stand in that cycle, and their results are registered.
Only two entries can be written at the edge in between: the tracker of the snoop then in the lookup and the writeback entry allocated by the writeback then in the lookup.
Four registered compares of the new events against those two replace the results for exactly those entries, and one more compares the new snoop with the new writeback.
A tracker or writeback entry that frees at that edge is removed by its valid bit, which the loop reads as it is.

Because the writeback is compared from the admit register, admission runs two writebacks ahead of the allocation and needs three free writeback entries to grant.

The response scheduler also changes entry state, and three rules keep the two apart:

- the lookup merges only into an entry that is not ready,
- an entry becomes ready only in a cycle in which the lookup merges nothing into it,
- the scheduler picks only ready entries.

The two therefore do not act on one entry in the same cycle.

Same-line rules
---------------

A line is active in a tracker from allocation until its response has left.
A tracker is not ready while it waits in ``WAIT_LINE``, while replies or data beats are due, while a merged writeback's beats are due, or while its writeback link is pending.
A writeback entry is not ready while beats of its own message or of a coalesced one are due, or while its link is pending.

Links
~~~~~

A link names an entry that must leave first.
It holds that entry's index and a pending bit.
The pending bit is set at allocation and cleared for good in the first cycle in which the linked entry is not valid, whatever is later allocated at that index.
A freed index is never reallocated in the cycle in which it frees, because the free takes effect at the next edge, so a linked entry is always seen invalid for at least one cycle.
An entry therefore waits only for the old occupant of an index.

A tracker has two links. Its tracker link names the youngest tracker of its line, and it leaves ``WAIT_LINE`` when that link clears.
Its writeback link names the youngest writeback entry of its line that was present at its allocation, and its response is held until that link clears.
Writeback entries of one line leave in allocation order, so waiting for the youngest waits for all of them.
A writeback entry links behind the youngest entry of its line.
The age order among trackers of a line is read from their tracker links.

Every link points to an entry allocated earlier, and a merge adds no wait between entries.
The waits between entries therefore follow allocation order and cannot form a cycle.
The remaining waits are on clusters (replies and beats) and on the host (ready).

Lookup decisions
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - Finds on its line
     - Action
   * - snoop
     - nothing
     - allocate a tracker and queue it for broadcast
   * - snoop
     - a tracker whose response has not left
     - allocate a tracker in ``WAIT_LINE`` with its tracker link on the youngest tracker of the line
   * - snoop
     - a writeback entry that has not left
     - allocate a tracker, queue it for broadcast, and set its writeback link on the youngest such entry
   * - snoop
     - both
     - both rows above apply, with ``WAIT_LINE`` behind the youngest tracker and the writeback link set
   * - writeback
     - a tracker that is not ready, including one allocated in this cycle by the snoop it meets
     - merge into the oldest such tracker. Its beats go into that tracker's snoop-data line with their byte enables, and no writeback entry is made.
   * - writeback
     - no such tracker, and a writeback entry that is not ready
     - coalesce into that entry's line with its byte enables
   * - writeback
     - only ready or sending entries
     - allocate a writeback entry linked behind the youngest of them
   * - writeback
     - nothing
     - allocate a writeback entry

Merging into the oldest not-ready tracker puts a cluster's evicted data into the snoop that the cluster's later data-less reply answers, and not into a younger snoop that is still waiting.
A tracker becomes ready when all expected replies have arrived, all its data beats and merged beats are written, it has left ``WAIT_LINE``, and its writeback link is clear.

Cluster enables and fencing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tracker's expected-reply mask is ``CL_ENABLE`` with the fenced clusters removed, sampled at allocation.
Clearing an enable bit also clears that bit in every live tracker, cancels requests not yet sent to that cluster, and turns its later replies to those trackers into ``REPLY_IDLE`` errors.

Each cluster has an outstanding count that goes up for every request sent and down for every reply from that cluster, taken or dropped, second replies included.
A cluster whose enable bit is clear while its count is not zero is fenced until the count reaches zero, whatever its enable bit does meanwhile.
Without the fence, a cluster disabled and enabled again could deliver an old reply to a tracker index that a newer snoop now holds.
The fence keeps the cluster out of new trackers until its last old reply has come in.

Units
-----

There is one module per file.
Memories, clock gates and synchronizers sit behind wrappers.

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``dsb``
     - top level, ports and instances only
   * - ``dsb_host_in``
     - host snoop capture and transport registers, host credit counter and credit return
   * - ``dsb_cluster_in`` (8 instances)
     - upstream capture, two-entry skid buffer with registered ready, header and second reply decode, beat counting, byte-mask accumulation per message
   * - ``dsb_wb_admit``
     - round-robin choice of one writeback header a cycle into the admit register
   * - ``dsb_lookup``
     - compares and the allocate, merge or wait decision of the limiting loop
   * - ``dsb_tracker``
     - ``TRACKER_DEPTH`` trackers in flops, each with state, tag, line address, opcode, expected and received reply masks, beat and merge counters, two links, ``mask_clear``
   * - ``dsb_wb_table``
     - 64 writeback entries in flops, each with state, line address, source cluster, beat count, link, ``mask_clear``
   * - ``dsb_bcast``
     - broadcast queue in release order, request credit counters, outstanding counts and fences, request registers of each side
   * - ``dsb_buf_write``
     - write arbitration, its pick registers, each cluster's copy of its offered beat, and write registers of both buffers, one beat for each macro pair of each buffer a cycle
   * - ``dsb_buffer`` (2 instances)
     - eight data macros and one mask macro
   * - ``dsb_rsp_sched``
     - choice of the next ready entry, read addresses, header build
   * - ``dsb_host_out``
     - host header and data output registers with their skid buffers
   * - ``dsb_apb``
     - APB slave in the ``pclk`` domain and its side of the crossing
   * - ``dsb_regs``
     - configuration registers and event counters in the core domain, core side of the crossing
   * - ``dsb_ram_64x64``
     - wrapper of ``fakeregfile_64x64``
   * - ``dsb_clock_gate``
     - wrapper of the ASAP7 ``ICG`` cell, test enable on ``scan_en``
   * - ``dsb_sync``
     - synchronizer wrapper for data and resets

Memories
--------

Each buffer holds 64 lines of 64 bytes in eight data macros and one mask macro.
Data macro m (0 to 7) holds bytes 8m to 8m+7 of every line.
Beat b (0 to 3) of a cluster message is written to the macro pair 2b and 2b+1, and host beat h (0 to 1) is read from macros 4h to 4h+3.
The snoop-data line index is the tracker index, and lines at or above ``TRACKER_DEPTH`` are unused. The writeback line index is the writeback entry index.
A buffer word is never read and written at the same address at one edge.
A ready entry takes no new writes, and its last write reaches the macro at the edge after it became ready, one edge before its line can be read (see Pipeline and latency).
The macro model is written in the project, with ``mem <= (mem & ~wmask) | (wdata & wmask)`` on a write, since the kit's Verilog for this macro has other ports.

Byte-valid masks
~~~~~~~~~~~~~~~~

``dsb_cluster_in`` accumulates each message's byte mask and writes it once, with the last beat.
The mask macro word is written with data all ones and the write mask equal to the message's mask, so bits are only ever set.
Each tracker and writeback entry has a ``mask_clear`` flop that is set at allocation.
The first mask write to a line that is still marked clear writes all 64 bits instead, with the write mask all ones and the data equal to the message's mask.
A response that reads a line still marked clear uses a zero mask.
The flop clears when that first mask write wins the mask port, two edges before it reaches the macro, so that a second message ending one cycle later only sets bits.
This avoids a clearing write at allocation, which would take the mask write port in each cycle in which a snoop is accepted.

Port use
~~~~~~~~

The most that one buffer must take is the whole 32 GB/s, when all lines leaving the bridge are snoop lines, or all are writebacks.
That is 4 beats every two cycles, or 2 beats a cycle, spread over the four macro pairs by beat number.

.. list-table::
   :header-rows: 1

   * - Port, in each buffer
     - Capacity a cycle
     - Average need at 32 GB/s
     - Peak
   * - data write, macro pair 2b and 2b+1
     - one beat
     - 0.5 beat
     - eight clusters at once, held in their skid buffers
   * - data read, macros 0 to 3 and 4 to 7
     - one word in each macro
     - 0.5 word
     - one word
   * - mask write
     - one message mask
     - 0.5 message
     - one, since each last beat passes pair 3, which takes one beat a cycle
   * - mask read
     - one line mask
     - 0.5 line
     - one

Both buffers together take 8 beats a cycle, which matches the 1,024 bits a cycle that the eight upstream channels can deliver when their beat numbers are spread.
Write arbitration serves each pair round robin among the clusters and keeps each cluster's beats in channel order.

Timing budgets
--------------

Ports
~~~~~

Every output is driven by a flop, and every input is captured by a flop with nothing but buffers in between, except the two host ready inputs.
A cluster input with its 550 ps input delay and 30 ps of uncertainty leaves 420 ps from the pin to the capture flop in the side strip, and a cluster output has the same 420 ps from the request register to the pin.
The host ports have 400 ps of delay and leave 570 ps.
The APB ports have half the ``pclk`` period, 5 ns.

Host ready
~~~~~~~~~~

``host_rsp_ready`` and ``host_dat_ready`` have 570 ps after the 400 ps input delay and 30 ps of uncertainty.
In that time they reach about 1,160 hold enables (output register and two skid entries, of 129 header bits and of 258 data bits) and the skid control.
The output registers sit in the north band next to their pins, so the path is a buffer tree of three or four levels with short wires.

Macro read
~~~~~~~~~~

The read from edge 4 to edge 5 is the longest macro path.
It is budgeted as follows, and the figures in it that rest on the macro's typical-only Liberty are estimates.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - period
     - 1,000
   * - setup uncertainty
     - 30
   * - macro clock to read data, 218 ps typical with a 10% derate (estimate)
     - 240
   * - wire across the upper macro row, up to 150 um of M5 (2.9 kOhm and 26 fF) with repeaters (estimate)
     - 60
   * - four-way merge multiplexer, hold-enable multiplexer and register setup (estimate)
     - 100
   * - left for clock skew and the 5% derate
     - 570

About half the cycle is left because the macro's access at the slow corner is not known.
The macro's Liberty gives a fixed 218 ps whatever the load, so a buffer is placed at each read data pin, and the wire beyond it is then timed from a real driver.
The figure is replaced by the placed timing of the path at the slow corner.

Clocking
--------

``clk`` runs at 1.0 GHz and ``pclk`` at 100 MHz, and the two are asynchronous.
They run at these rates in the mode ``func``. The mode ``shift`` runs both at 100 MHz with ``scan_en`` held at 1 by case analysis.

``clk`` enters at the centre of the south edge and drives one tree with a non-default rule on its trunk.
Clock gates (ASAP7 ``ICG`` behind ``dsb_clock_gate``, test enable on ``scan_en``) sit on each tracker entry, each writeback entry, the write registers and each cluster's copy of its offered beat.
The synchronized core reset is ORed into each gate enable, so that gated entries are reset too.
Before the tree is built, each gate is cloned so that every copy drives at most 24 registers that lie together, and each copy is placed at the centre of its registers.
A copy then sits at the foot of the tree like a leaf buffer, and its enable sees the clock shortly before its registers do.
In run H1 the 106 gates of the netlist became 456. The write register stage adds eight gates, which gives 114 (run S4).

The macros' clock pins (``rclk`` and ``wclk``, 36 in all) are taken off the macro tree that the tree builder would make and hung on the register tree, at a point that reaches them ahead of the write registers.
That closes the macro input hold (50 ps, typical view, estimate) with few buffers, and the read path gains the same time.

Paths between the two clocks pass only through synchronizers or held data, and are bounded by a maximum delay of one core period with the hold check removed.
No clock group is declared between them.

Resets and the APB crossing
---------------------------

Both domains use synchronous resets behind reset synchronizers, because ASAP7 has no scan flop with an asynchronous reset.
Only control state takes the reset: valid bits, states, counters, pointers, credits, the handshake and the registers.
Payload flops (addresses, tags, masks and data) do not, since a synchronous reset puts a gate in front of each flop.
The port-level behaviour of each reset is specified in *Interface of the downstream snoop bridge*, section Resets.

A core reset empties all trackers and writeback entries and returns the credit and outstanding counters to their start.
The specification makes it reset the snoop interface state on the far side of each port as well.
Each cluster discards all snoop requests it holds and all snoop replies not fully transferred, including replies waiting behind other messages and second replies.
Unsent writebacks are kept, and a partly sent writeback is sent again from beat 0 after the reset.
The host drops its credits and starts from zero, and the bridge returns ``TRACKER_DEPTH`` credits once its internal reset has ended.

The APB side and the core exchange each access by a four-phase request and acknowledge, with a synchronizer on each side and the address, data and read result held while they cross.
The core serves a request only after it has seen the request low since its own reset.
A core reset also sets a reset flag in the core domain, which is synchronized to ``pclk``.

- While the flag is set, the core serves no request.
- The APB side, on seeing the flag, ends any open access with ``apb_pslverr`` high, lowers its request, and then raises its flag acknowledge.
- The core clears the flag while the synchronized acknowledge is high and the synchronized request is low. This level rule is safe, because the APB side starts no request while its acknowledge is high.
- The APB side lowers the acknowledge when it sees the flag clear, and starts no request until then.

An access is therefore either performed and ended without error, or not performed and ended with ``apb_pslverr``.

``presetn`` resets the APB side alone, and the core keeps working.
The request and the flag acknowledge fall with it, and the first access after it waits until the core's acknowledge is low.

Test
----

Every flop is on a scan chain, and chains are split by clock.
The ASAP7 scan flop (``SDFHx1``) has only an inverted output, so the chains invert, and the shift simulation expects that.
Because the resets are synchronous, the scan multiplexer passes around them in shift, and no reset control is needed for test.
Clock gates open on ``scan_en``.
No chain ends on a synchronizer's first stage.

``SCAN_CHAINS`` is 44.
At most 450 flops go on a chain, which leaves room under the limit of 500 for the late change.
The ``pclk`` domain, about 100 flops, takes the 44th chain.
The synthesized netlist holds 18,711 flops (see Size), so the 43 core chains run at about 433 flops, and the late change adds about three to each.
The ports stand in the RTL with ``scan_out`` tied low until the chains are stitched.

Chains are first stitched by location after global placement.
Once the clock tree is built, the core chains are stitched again so that neighbouring flops hang on the same leaf of the tree wherever they can, because a shift path between two branches sees their skew and needs hold buffers.
In run H1, 91.5% of the links joined flops of one leaf, and hold repair after the tree inserted 3,468 buffers.

Size
----

The frozen RTL at a depth of 32 is counted below from its synthesis in run S4.
Run S2 counted the RTL before the write register stage at depths of 32 and 48 with the same script, and its counts are given for comparison.

.. list-table::
   :header-rows: 1

   * - Cells
     - Depth 32 (S4)
     - Depth 32 without the write register stage (S2)
     - Depth 48 without the write register stage (S2)
   * - flops
     - 18,711
     - 17,479
     - 19,394
   * - buffers
     - 9,861
     - 9,378
     - 10,542
   * - inverters
     - 8,624
     - 7,853
     - 8,580
   * - clock gates
     - 114
     - 106
     - 122
   * - tie cells
     - 1
     - 1
     - 1
   * - other logic
     - 59,000
     - 58,407
     - 67,258
   * - macros
     - 18
     - 18
     - 18
   * - total
     - 96,329
     - 93,242
     - 105,915
   * - area with the macros' 4,213 um2
     - 17,628 um2
     - 17,115 um2
     - 18,847 um2

The write register stage adds 1,232 flops.
Each cluster's copy of its offered beat holds 128 data bits, 16 byte enables and the line's clear flag (1,160 for the eight), and the pick registers hold 64 winner bits and 8 load bits, since synthesis merges the mask port's two load bits with those of pair 3.

A tracker entry holds state (3 bits), opcode (2), tag (12), line address (46), two reply masks (16), beat and merge counters (8), two links (14), ``mask_clear`` and a data flag.
A writeback entry holds state, line address (46), source cluster (3), beat count, one link (8, with a bit for the kind of entry it names) and ``mask_clear``.

The estimate before the first synthesis was about 47,300 cells at a depth of 48 (17,700 flops and 29,500 other cells), against the planned 50,000.
The flops came out about 10% above it, and the rest of the difference is in the other cells, for three reasons:

- Synthesis maps every flop to the kit's cell whose scan twin is ``SDFHx1``, and both have only an inverted output, which costs about 8,000 inverters.
- The line compares and the write selects map to many small cells.
- ABC adds buffers for fanout (9,861 at a depth of 32). They are removed at floorplan and rebuilt at placement, where the wires are known.

Between the two depths a tracker entry costs about 790 cells (12,673 for 16 entries), against 300 in the estimate.
A depth of 32 is therefore the one nearest 50,000 cells in the accepted range of 32 to 64.
The count is neither padded nor reached by cutting any function.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle 1.2 tall to 1 wide, sized so that standard cells, taps and macros fill 56% of the core at global placement with the scan netlist.
The 18 macros take 18 x 8.36 x 28.0 = 4,213 um2.
At global placement the scan netlist with the write register stage holds 14,516 um2 of standard cells, port buffers and taps (run J9), so the core needs (14,516 + 4,213) / 0.56 = 33,445 um2.
It is 3,085 sites by 742 rows (site 0.054 um, row 0.27 um), or 166.59 x 200.34 um, which the cells and macros fill to 56.1%, the nearest size at which the die is exactly 1.2 to 1.
With a 1.08 um margin on each side the die is 168.75 x 202.50 um, and its 34,172 um2 are within the die-area target. The scan netlist of the mended RTL fills the core to 56.0% at global placement (run J10).
Clock tree, hold and repair buffers come on top of the 56%.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - north band
     - host pins, host capture registers, host output registers and skid buffers, response scheduler
   * - upper macro row
     - snoop-data buffer
   * - lower macro row
     - writeback buffer
   * - centre, below the macro rows
     - transport registers, lookup, trackers, writeback table, broadcast queue
   * - west and east strips
     - cluster ingress and request registers, cluster 0 (4) at the north end down to cluster 3 (7) at the south end
   * - south band
     - APB, registers, counters, crossing, scan ports, ``clk`` and ``rst_n`` at the centre

Each macro row holds eight data macros and the mask macro.
The data macros stand in mirrored pairs (MY and R0) that face a shared pin channel, pair b holding macros 2b and 2b+1, with the mask macro and one more channel in the middle.
The write register of beat b sits in the channel of pair b, and read data leaves the channels northward to the north band.
A row is 9 x 8.36 = 75.2 um of macros and five channels of 10.8 um, 129.2 um in all, and it is centred in the 166.6 um core with strips of about 19 um on each side.
The north band is 12 um deep and the rows are 6 um apart, so the band, the rows and the gap take 74 um of the 200.3 um height.
That leaves about 126 um below the rows for the centre logic, the write arbitration and the south band.
The north band holds about 1,300 flops of host registers and skid buffers. At 16 um it was a fifth full in run G2, while the logic below the macro rows reached 55 to 62%.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Signal pins
     - Layers
   * - north
     - ``host_*``
     - 487
     - M5
   * - west
     - ``cl0_*`` to ``cl3_*``
     - 1,136
     - M4 and M6
   * - east
     - ``cl4_*`` to ``cl7_*``
     - 1,136
     - M4 and M6
   * - south
     - ``apb_*``, ``scan_*``, ``clk``, ``pclk``, ``rst_n``, ``presetn``
     - 174
     - M5

Each side edge spreads its 1,136 pins over the 200.3 um of the core, which offers about 4,170 M4 tracks and 3,130 M6 tracks.
The north edge spreads its 487 pins over the 166.6 um of the core, about 3,470 M5 tracks.
Signals route on M1 to M7 (nets on M2 to M7), and M8 and M9 carry power only.

Power grid
~~~~~~~~~~

The grid has M1 and M2 followpin rails, M5 and M6 straps, and an M8 and M9 mesh whose M9 straps are the block's supply pins.
The mesh has a 10 um pitch, and narrow M7 straps under the M9 straps join M6 to M8 at the same pitch.
M5 straps cross each macro and tie its M4 supply stripes to the grid.
The static drop must stay within 3% on each rail with each macro drawing 1.2 mW (21.6 mW for the 18), together with the logic's power on the sustained workload.

Late-change headroom
~~~~~~~~~~~~~~~~~~~~

The late change adds one flop for each buffered line (96, for 32 snoop-data lines and 64 writeback lines) with its set and clear logic, and 44 more that carry the bit from the cluster capture registers to the line and from the line to the host header (24 in the capture and skid registers, 8 message accumulators, 8 in the clusters' copies of the write register stage and 4 in the scheduler and host output skid).
Its synthesis (run L3) has 140 flops more than the frozen netlist (18,851 against 18,711) and 43 um2 more before scan.
The cell counts differ by only 6 (96,335 against 96,329), because ABC buffers the two netlists differently (140 fewer buffers in the patched one). Before the write register stage the difference was 1,767 cells (run L1).
The 32 snoop-data line bits are placed beside the snoop-data macros, and the other new flops beside the registers that they extend.
A partial placement blockage beside the snoop-data row keeps that room free in the frozen design, and the ECO script removes it.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - setup corner
     - SS, 0.63 V, 100 C, with 5% OCV on cells and nets
   * - hold corners
     - SS and FF
   * - clocks
     - ``clk`` 1.0 GHz and ``pclk`` 100 MHz in ``func``, both 100 MHz in ``shift``
   * - uncertainty
     - setup 30 ps, hold 10 ps
   * - host port delay
     - 400 ps in and out
   * - cluster port delay
     - 550 ps in and out
   * - APB port delay
     - 5 ns in and out
   * - port driver and load
     - ``BUFx2_ASAP7_75t_R``, 5 fF
   * - crossings and asynchronous inputs
     - maximum delay 1.0 ns
   * - snoop to requests
     - 5 cycles at most (4 planned)
   * - last reply to first host data beat
     - 6 cycles at most (5 planned)
   * - throughput
     - one snoop a cycle and 32 GB/s of line data at once
   * - outline
     - rectangle 1.2 tall to 1 wide, 56% utilization at global placement with the scan netlist, fixed at RTL freeze
   * - die area
     - at most 36,394 um2, the die of the first RTL freeze
   * - layers
     - signals M1 to M7, power M8 and M9
   * - threshold voltages
     - SLVT on at most 32% of cells
   * - static IR drop
     - 3% per rail, with 1.2 mW per macro
   * - scan
     - full scan with clock gating, at most 500 flops a chain (450 planned), 44 chains

RTL freeze
----------

The RTL was first frozen at commit aa5471c with a depth of 48, and frozen again at commit 94674d5, which sets ``TRACKER_DEPTH`` to 32.
It is now frozen at commit 52a7930, which adds the register stage on the buffer write path (see Pipeline and latency).
The reason for that change is the setup report of the routed block at SS (run SR8), in which 863 of the 1,525 failing endpoints lie on the path from the cluster inputs' skid control through the write arbitration and data select into the write-data and mask registers.
The outline above is fixed with the freeze at commit 94674d5 and is kept.
After freeze, a change to the RTL needs a reason from a report, a review row or a failing test, and the late change below is made as an ECO.

Late change
-----------

The frozen RTL drops the data-error bit of the upstream header and drives the host poison bit low.
The late change holds one data-error bit for each buffered line, in both buffers.
The bit is cleared when the line is allocated and set by any beat written into the line whose header has the data-error bit, whether it comes from a reply, a merged writeback or a coalesced writeback.
It is read with the line's mask and returned as the poison bit of the ``SRSPD`` or ``HWB`` header. An ``SRSP`` carries no data and stays unpoisoned.
A later write to the same bytes does not clear the bit.

The new flops are placed beside the snoop-data macros, in the headroom that the floorplan keeps there.
The change is made as an ECO on the signed-off database of the frozen design.
It keeps the outline, the pins and the macro placement, meets every target above, and is signed off under a separate configuration with the same limits.

Protocol models
---------------

The snoop protocol and the lookup pipeline are model-checked in two Murphi models, ``model/dsb_messages.m`` and ``model/dsb_pipeline.m``.
What they found, what they leave out, and the choices that their writing required are described in *Protocol models of the downstream snoop bridge*.
