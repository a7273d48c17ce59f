Interface of the downstream snoop bridge
========================================

The bridge (top module ``dsb``) connects the host coherent link of one quadrant to the quadrant's eight clusters.
The host directory sends back-invalidate and read snoops. The bridge sends each snoop to the clusters, collects one reply from every enabled cluster, and returns one response to the host, with the line's dirty bytes where any cluster or racing writeback supplied them.
The clusters' own writebacks use the same upstream channels and are forwarded to the host, unless they are merged into a snoop response.
This document gives what is seen at the ports and registers, with enough detail to verify the block from the ports alone.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Meaning
   * - ``TRACKER_DEPTH``
     - 32
     - snoop trackers, and the host's snoop credits after a core reset
   * - ``CLUSTER_CREDITS``
     - 8
     - depth of each cluster's request queue, and the bridge's request credits for each cluster after a core reset
   * - ``WB_DEPTH``
     - 64
     - writeback table entries
   * - ``SCAN_CHAINS``
     - 44
     - scan chains

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous assertion. It must be held low for at least 16 ``clk`` cycles with ``clk`` running.
   * - ``pclk``
     - in
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - APB reset, active low, asynchronous assertion. It must be held low for at least 4 ``pclk`` cycles with ``pclk`` running.

Each reset passes through a synchronizer inside the bridge, so the internal reset of a domain begins and ends up to 3 cycles of that domain's clock after the port changes.
All port timing below counts rising edges of ``clk`` unless the port is on the APB interface.

Ports
-----

Every output is driven by a flip-flop.
Every input is captured in a flip-flop before it is used, except ``host_rsp_ready`` and ``host_dat_ready``, which act in the cycle in which they are sampled.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``host_snp_valid``
     - in
     - 1
     - a snoop is sent in this cycle
   * - ``host_snp_data``
     - in
     - 96
     - snoop message
   * - ``host_snp_credit``
     - out
     - 1
     - one snoop credit is returned to the host in each cycle in which this is high. A snoop sent in a cycle in which ``host_snp_credit`` is high may use the credit that it returns; a snoop sent earlier does not hold it.
   * - ``host_rsp_valid``
     - out
     - 1
     - response header valid
   * - ``host_rsp_hdr``
     - out
     - 128
     - response header
   * - ``host_rsp_ready``
     - in
     - 1
     - the host takes the header at a rising edge at which valid and ready are both high
   * - ``host_dat_valid``
     - out
     - 1
     - response data beat valid
   * - ``host_dat_data``
     - out
     - 256
     - response data beat
   * - ``host_dat_last``
     - out
     - 1
     - second and last beat of a line
   * - ``host_dat_ready``
     - in
     - 1
     - the host takes the beat at a rising edge at which valid and ready are both high
   * - ``cl<c>_req_valid``
     - out
     - 1
     - a snoop request is sent to cluster c (c = 0 to 7) in this cycle
   * - ``cl<c>_req_data``
     - out
     - 72
     - snoop request
   * - ``cl<c>_req_credit``
     - in
     - 1
     - cluster c returns one request credit in each cycle in which this is high
   * - ``cl<c>_up_valid``
     - in
     - 1
     - upstream transfer valid
   * - ``cl<c>_up_hdr``
     - in
     - 80
     - upstream header, valid on every beat
   * - ``cl<c>_up_data``
     - in
     - 128
     - upstream data beat
   * - ``cl<c>_up_ready``
     - out
     - 1
     - the bridge takes the transfer at a rising edge at which valid and ready are both high
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB4 control, in the ``pclk`` domain
   * - ``apb_paddr``
     - in
     - 12
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data
   * - ``apb_pready``
     - out
     - 1
     - end of the access
   * - ``apb_pslverr``
     - out
     - 1
     - the access ended with an error and was not performed
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; must be low in functional operation
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     - scan chain inputs
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     - scan chain outputs; low in the RTL, connected when the chains are stitched

Cluster ports 0 to 3 are on the west edge and 4 to 7 on the east edge.
The valid/ready channels follow the usual rules.
A sender holds valid and the payload unchanged until the transfer is taken, and ``host_rsp_valid`` and ``host_dat_valid`` never fall without a transfer except through a core reset.
``cl<c>_up_ready`` is driven from a flip-flop, and the bridge may lower it while valid is high.
While a valid output is low, its payload (``host_rsp_hdr``, ``host_dat_data`` with ``host_dat_last``, ``cl<c>_req_data``) keeps the value of the last transfer on that channel. After a core reset it has no defined value until the first transfer. ``apb_prdata`` is zero except while ``apb_pready`` is high at the end of a read.

Message formats
---------------

Fields not listed are sent as zero and ignored on receipt.

Opcodes of snoops and requests:

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 1
     - ``BISNP``
     - back-invalidate: every cluster invalidates the line and returns it if dirty
   * - 2
     - ``RDSNP``
     - read snoop: every cluster keeps at most a shared copy and returns the line if dirty
   * - 0, 3
     -
     - unknown

Host snoop, ``host_snp_data``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - opcode
   * - 13:2
     - snoop tag
   * - 59:14
     - line address (physical address bits 51:6)

Cluster request, ``cl<c>_req_data``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - opcode, copied from the snoop
   * - 7:2
     - tracker index, below ``TRACKER_DEPTH``, so bit 7 is always 0 at a depth of 32
   * - 53:8
     - line address

Cluster upstream header, ``cl<c>_up_hdr``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - opcode: 0 reply without data (``RSP``), 1 reply with data (``RSPD``), 2 writeback (``WB``), 3 unknown
   * - 47:2
     - line address (``WB``); for ``RSP`` and ``RSPD`` bits 7:2 hold the tracker index and bits 47:8 are zero
   * - 49:48
     - beat number
   * - 65:50
     - byte enables, bit i for byte i of the beat
   * - 66
     - data error
   * - 67
     - last beat of the message
   * - 68
     - second reply valid
   * - 74:69
     - second reply tracker index

``RSP`` is one transfer with beat 0 and last set.
``RSPD`` and ``WB`` are four transfers, beats 0 to 3 in order, with last set on beat 3.
The beats of one message are consecutive transfers of the channel, with no other message between them, and valid may be low between beats.
Beat b carries bytes 16b to 16b+15 of the line, byte i of the beat in data bits 8i+7:8i, and only the bytes whose enables are set are written.
The header fields other than the beat number, byte enables, data error, last flag and second reply are the same on every beat of a message.

Any transfer, a beat of a data message included, may also carry a reply without data to another tracker in bits 74:68.
It counts exactly as a separate ``RSP`` from the same cluster would, taken in the same cycle, after the transfer's own message.
A cluster needs this to answer one snoop a cycle while it also returns dirty data, because its channel carries one transfer a cycle.
Replies are taken in channel order, so a cluster must not place a reply on a transfer that goes ahead of a writeback of the same line that it has to precede, as the cluster's own ordering rules require.

A reply or second reply whose tracker index is 32 or above names no tracker and is dropped (see Protocol errors).
The data-error bit (66) is ignored by the frozen design.
With the late change, a reply with data or a writeback that has the bit on any of its beats poisons the line that it is written into, and the line stays poisoned until it is freed, whatever is written into it later.

Host response header, ``host_rsp_hdr``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - opcode: 0 snoop response (``SRSP``), 1 snoop response with data (``SRSPD``), 2 writeback (``HWB``)
   * - 13:2
     - snoop tag (zero for ``HWB``)
   * - 59:14
     - line address
   * - 123:60
     - byte-valid mask of the line, bit i for byte i (zero for ``SRSP``)
   * - 124
     - poison: low in the frozen design; with the late change, high on an ``SRSPD`` or ``HWB`` whose line is poisoned, and low on every ``SRSP``

Host response data, ``host_dat_data``: two beats for every ``SRSPD`` and ``HWB`` header, in header order. Beat 0 carries bytes 0 to 31 of the line and beat 1, with ``host_dat_last`` high, bytes 32 to 63; byte i of a beat is in bits 8i+7:8i.
Bytes whose mask bit is clear have no defined value.
A header may be taken before, with or after its data beats. A response without data takes only a header slot, so the data channel can carry the beats of earlier lines meanwhile.

Normal operation
----------------

Credits
~~~~~~~

The host holds no snoop credit after a core reset.
Once the internal reset has ended, the bridge returns ``TRACKER_DEPTH`` credits on ``host_snp_credit``, one a cycle, and afterwards one credit each time a tracker is freed or a snoop is dropped. A tracker is freed once its response header and data have been read out of the bridge's buffer into the host output registers.
The host sends a snoop only while it holds a credit, and each snoop uses one.
The bridge accepts a snoop in every cycle, so a host that holds credits can send one snoop each cycle indefinitely.

The bridge holds ``CLUSTER_CREDITS`` request credits for each cluster after a core reset, sends a request only while it holds a credit for that cluster, and the cluster returns one on ``cl<c>_req_credit`` for each request that it has taken out of its queue.

Snoops
~~~~~~

Each accepted snoop is assigned a tracker.
A request with the snoop's opcode, its tracker index and its line address is sent to every cluster whose bit is set in the tracker's expected-reply mask.
That mask is ``CL_ENABLE`` with every fenced cluster removed, sampled when the snoop is accepted.
Each expected cluster answers the request with exactly one ``RSP`` or ``RSPD`` carrying that tracker index, or with a second reply (bits 74:68) naming it.

When every expected cluster has answered, every data beat has been written and no earlier message for the line is still pending, the bridge sends one response header with the snoop's tag and line address.
It is ``SRSPD``, with two data beats, if any ``RSPD`` reply or merged writeback was received for the snoop, and ``SRSP`` otherwise.
The byte-valid mask is the OR of all byte enables received for the line, and the data holds for each valid byte the last value written to it.
A snoop whose expected-reply mask is empty gets ``SRSP`` without any request.

With no contention, the bridge meets these latencies:

.. list-table::
   :header-rows: 1

   * - Path
     - From
     - To
     - Cycles
   * - snoop to requests
     - the edge at which the snoop is sampled
     - the edge after which ``cl<c>_req_valid`` is high for it at every expected cluster
     - 4 (limit 5)
   * - last reply to data
     - the edge at which the snoop's last reply or last data beat is taken
     - the edge after which ``host_dat_valid`` is high with the line's first beat
     - 5 (limit 6)

Throughput is one snoop accepted every cycle and, at the same time, one line of data every two cycles (32 GB/s at 1.0 GHz) on the data channel, with one header a cycle on the header channel.
This needs the host to take a header and a data beat every cycle, and the clusters to use the second reply field. One cluster channel carries one 16-byte beat a cycle, so the dirty lines must come from at least two clusters.

Writebacks
~~~~~~~~~~

A cluster's ``WB`` message is forwarded to the host as an ``HWB`` header with the line address, the byte-valid mask (the OR of its byte enables) and two data beats, unless it is merged into a snoop response or coalesced with another writeback as described below.
The bridge takes at most one new writeback from all clusters in each cycle, choosing among the clusters in round-robin order.

Requests that meet on one line
------------------------------

Events are ordered by the cycle in which they reach the bridge's lookup.
A snoop reaches it two cycles after the edge at which it is sampled.
A writeback reaches it three cycles after the edge at which its first beat is taken, or later when writebacks of other clusters are chosen first or earlier messages of the same cluster are still waiting.
A writeback whose first beat is taken one edge before a snoop is sampled therefore meets that snoop in one cycle when nothing delays the writeback.
In the table, a tracker is ready once it meets the conditions above for sending its response, and a writeback entry is ready once all its beats are written and its links are released.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - snoop S2 for a line that has a tracker S1 whose response has not been sent
     - S2's requests are sent only after S1's response header has been sent, and S2 is answered after S1. Sent means here that S1's tracker has been freed, at the edge at which S1's header enters the host output registers behind at most three earlier headers, whether or not the host has taken it. S2's requests appear on ``cl<c>_req_valid`` no earlier than three cycles after that edge, which is two cycles after S1's header is first offered on ``host_rsp_valid`` if no earlier header is still waiting at that edge, so while ``host_rsp_ready`` is low they can leave before S1's header is offered or taken. They appear exactly three cycles after that edge when every cluster in S2's mask holds a request credit and no other snoop is waiting for its requests. Later snoops to other lines are not delayed by S2.
   * - snoop S for a line with a writeback entry W that has not been sent
     - S's requests are sent at once, and S's response is sent after W's ``HWB`` header.
   * - snoop S for a line with both a tracker S1 and a writeback entry W pending
     - both rules apply: S's requests follow S1's response, and S's response follows W's header
   * - writeback W for a line with a tracker that is not ready
     - W is merged into the oldest such tracker, which then answers ``SRSPD`` with W's bytes merged in arrival order. No ``HWB`` is sent for W.
   * - writeback W and snoop S accepted in the same cycle for one line with no older not-ready tracker
     - W is merged into S's tracker
   * - writeback W for a line with a writeback entry W1 that is not ready and no not-ready tracker
     - W is coalesced into W1: one ``HWB`` carries both. Where both write a byte, W's value wins if both come from one cluster, and either value may be returned if they come from different clusters.
   * - writeback W for a line that has only ready or sending entries
     - W gets its own entry, and its ``HWB`` is sent after the responses of those entries
   * - a tracker or writeback entry and a later writeback W1 whose entry depends on it
     - each entry waits only for the entries that held its line when it was allocated. An entry that frees and is reused for another message never delays the later one.

Whether a writeback is merged, coalesced or sent alone depends on the cycle at which a tracker becomes ready, which the bench should not predict.
Whatever the choice, every byte that a cluster writes reaches the host exactly once, in a snoop response or an ``HWB``, or is overwritten in the bridge by a later write to the same byte of the same line. Host headers for one line leave in the order in which the events that created their entries were accepted.

A cluster that has sent its reply to a request for line X, in a transfer of its own or as a second reply, must not send another writeback of X until the host has taken the response header of that snoop.
A writeback of X that goes ahead of the reply on the cluster's channel is allowed.
A coherent cluster keeps to this, because it can write X again only once the host grants it the line, and the host grants no line while a snoop of it is outstanding.
The bridge does not detect a writeback that breaks the rule and handles it like any other. A steady stream of such writebacks therefore keeps merging into the oldest not-ready tracker of X and can hold its response for as long as the stream lasts.

Where two sources write one byte of one line, the later write wins.
A cluster's messages are taken in channel order, so a cluster's reply data overwrite that cluster's own earlier writeback.
Between different clusters writing the same byte of one line the order is free, and either value may be returned.

A buffer word is never read and written at the same address in one cycle: a line is read only once its entry is ready, and an entry that is ready takes no further writes.

Flow control at its limits
--------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - the host sends ``TRACKER_DEPTH`` snoops back to back, each to a different line
     - all are accepted; credits return as responses are sent
   * - ``host_rsp_ready`` or ``host_dat_ready`` held low for any time
     - headers and beats wait in order; none is lost or repeated, and snoops are still accepted while credits last
   * - a cluster returns no request credit
     - a snoop's requests leave together, in release order, once every expected cluster has a credit. Requests to all clusters therefore stop after ``CLUSTER_CREDITS`` are outstanding at that cluster, and resume when it returns a credit or is disabled. Snoops are still accepted while the host holds credits.
   * - ``cl<c>_up_ready`` low
     - the cluster holds its transfer. The bridge lowers ready only while its two-entry input buffer is full, which happens only while a writeback of that cluster waits for admission, or a data beat of that cluster waits for a buffer write slot that another cluster's beat has taken. A cluster that sends replies and reply data back to back while the other clusters send no data is taken at one transfer a cycle

Cluster enables
---------------

A tracker's expected-reply mask is ``CL_ENABLE`` with the fenced clusters removed, sampled when its snoop is accepted, and requests go only to the clusters in that mask.
Clearing bit c of ``CL_ENABLE`` also clears bit c in every live tracker, so those trackers no longer wait for cluster c. Requests not yet sent to cluster c for those trackers are not sent.
Replies that cluster c sends later to those trackers are dropped and counted as ``REPLY_IDLE`` errors.

Cluster c is fenced when its enable bit is cleared while it has outstanding requests, and stays fenced until ``CL_OUTSTANDING[c]`` reaches zero, whatever its enable bit.
Requests sent count up and every reply from that cluster, taken or dropped, counts down, stopping at zero.
A fenced cluster is left out of new trackers, so an old reply can never be taken by a reused tracker.
A cluster that never answers stays fenced until a core reset.
Software should disable a cluster only once it holds no dirty line, ``CL_STATUS`` shows it idle, and it has no reply or writeback under way, except to release a cluster that has stopped replying.
A writeback that a disabled cluster still sends is taken, but a response to a later snoop of its line can then leave ahead of it.
The host grants no line to a fenced cluster, even when its enable bit is set again.

Protocol errors
---------------

Each error sets its bit in ``ERR_STATUS``. ``ERR_COUNT`` counts the cycles in which at least one error was detected.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Case
     - Outcome
   * - 0
     - ``HOST_OPCODE``
     - a snoop with an unknown opcode
     - dropped; its credit is returned
   * - 1
     - ``HOST_CREDIT``
     - a snoop sent while the host holds no credit
     - dropped; no credit is returned
   * - 2
     - ``REPLY_IDLE``
     - a reply to a tracker that is free, that does not expect this cluster, or whose bit for this cluster was cleared by a disable, or to an index of ``TRACKER_DEPTH`` or above
     - dropped, data beats included
   * - 3
     - ``REPLY_DUP``
     - a second reply from one cluster to one tracker
     - dropped, data beats included
   * - 4
     - ``UP_OPCODE``
     - an upstream transfer with opcode 3
     - the transfer is dropped
   * - 5
     - ``UP_BEAT``
     - a beat number or last flag that differs from the bridge's own count of the message's beats
     - counted; the message is taken by the bridge's own count, four transfers for a message with data

A snoop with both errors sets both bits and returns no credit.

Registers
---------

The registers are reached over APB in the ``pclk`` domain and held in the core domain.
Each access crosses to the core and back, so it takes several ``pclk`` cycles with ``apb_pready`` low, at most eight from its setup phase while no reset is under way.
Registers reset on the core reset only. Read-only registers ignore writes, write data outside the listed fields is ignored, and an access to an address not listed ends with ``apb_pslverr`` high, read data zero.
An error detected in the cycle in which software clears its ``ERR_STATUS`` bit leaves the bit set.
Counters are 32 bits wide and wrap.
A counter read returns its value when the core serves the access.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0xD5B0_0820
     - 31:16 0xD5B0, 15:8 ``CLUSTER_CREDITS``, 7:0 ``TRACKER_DEPTH``
   * - 0x004
     - ``CL_ENABLE``
     - RW
     - 0x0000_00FF
     - 7:0 cluster enables
   * - 0x008
     - ``CL_STATUS``
     - RO
     - 0
     - 7:0 cluster has outstanding requests, 15:8 cluster fenced
   * - 0x00C
     - ``ERR_STATUS``
     - RW1C
     - 0
     - 5:0 sticky error bits, as listed above
   * - 0x010
     - ``SNOOP_COUNT``
     - RO
     - 0
     - snoops accepted
   * - 0x014
     - ``WB_COUNT``
     - RO
     - 0
     - writeback messages admitted
   * - 0x018
     - ``RSP_COUNT``
     - RO
     - 0
     - snoop response headers sent
   * - 0x01C
     - ``HWB_COUNT``
     - RO
     - 0
     - ``HWB`` headers sent
   * - 0x020
     - ``MERGE_COUNT``
     - RO
     - 0
     - writebacks merged into a tracker or coalesced
   * - 0x024
     - ``ERR_COUNT``
     - RO
     - 0
     - cycles with a protocol error
   * - 0x040 + 4c
     - ``CL_OUTSTANDING[c]``
     - RO
     - 0
     - 7:0 requests sent to cluster c and not yet answered, held at zero and at 255

Resets
------

A core reset (``rst_n``) returns every core register and counter to its reset value and empties every tracker, writeback entry and buffer.
By the specification it also resets the snoop interface state on the other side of every port of the quadrant. While ``rst_n`` is low:

- the host drops its snoop credits and any response state, and starts from zero credits;
- each cluster discards every snoop request it holds, every snoop reply that is not fully transferred (replies waiting behind other messages and second replies included), and returns to its full ``CLUSTER_CREDITS`` of request queue space without returning credits;
- each cluster keeps its unsent writebacks, and sends a writeback that was partly transferred again from beat 0 after the reset. Writebacks that the bridge had taken in full and not yet sent to the host are lost, so a core reset is meant for recovery together with the quadrant's caches.

While the core is in reset, ``cl<c>_up_ready``, ``host_snp_credit``, ``cl<c>_req_valid``, ``host_rsp_valid`` and ``host_dat_valid`` are low.
They are low from the fourth rising edge of ``clk`` after ``rst_n`` falls at the latest, until the internal reset has ended.
The first credit is returned no later than 8 cycles after ``rst_n`` rises, and a snoop or upstream transfer sent in the first cycle in which the host holds a credit or ``cl<c>_up_ready`` is high is taken normally.

An APB reset (``presetn``) resets the APB side alone. The core keeps working and its registers keep their values.
A write that ``presetn`` interrupts may or may not be performed. The first access after ``presetn`` rises waits, with ``apb_pready`` low, until the crossing is idle, and is then performed normally.

An APB access that starts after ``rst_n`` has fallen and before the APB side has seen the end of the core reset ends with ``apb_pslverr`` high and is not performed.
An access can end this way until the eighth rising edge of ``pclk`` after ``rst_n`` rises, and an access that ends later is performed.
That bound holds for a core reset of the minimum length, with one cycle of each synchronizer lost to an input that changes close to its sampling edge, and with an access open when the APB side sees the reset flag. A longer core reset ends the recovery sooner after the rise.
An access already under way when ``rst_n`` falls may end with either response. A write in it leaves no effect, because the reset returns every register to its reset value.
The core performs no access while its reset flag is set, and the APB side has the flag cleared only after it has ended any open access.
