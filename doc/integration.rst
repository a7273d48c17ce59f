Integration of the downstream snoop bridge
==========================================

The downstream snoop bridge (top module ``dsb``) is delivered as a flat ASAP7 block for a 1.0 GHz core clock, with 18 ``fakeregfile_64x64`` macros inside.
The die carries four copies, one for each address-interleaved quadrant, and every copy has its own ports, clocks, resets and supplies.
What the ports carry is specified in *Interface of the downstream snoop bridge*, and how the block is built in *Specification of the downstream snoop bridge*.
This document gives what the top needs to place the copies and connect them.
The block is not signed off yet, and figures taken from runs before the final one are marked with their run (see Open items).

Views
-----

``make views`` writes the views of the frozen design to ``build/views/dsb/``, and ``make eco-views`` those of the late change to ``build/views/dsb_eco/``.
The late change keeps the outline, the pins and the macro placement (see the specification, section Late change), so both sets fit one place in the floorplan.
At the ports they differ in two fields only. The frozen design drives the poison bit ``host_rsp_hdr[124]`` low and does not read the data-error bit ``cl<c>_up_hdr[66]``, and the late change uses both.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS (``dsb.gds``)
     - layout of the block. The 18 macro cells are empty, because the kit gives ``fakeregfile_64x64`` a LEF and no layout.
   * - LEF abstract (``dsb.lef``)
     - outline, signal pins on M4 to M6, the M9 supply pins, and obstructions over the whole block on M1 to M8. M9 carries only the supply straps and is left open, so that the top can run its own M9 straps over them.
   * - Liberty (``dsb_ss.lib``, ``dsb_tt.lib``, ``dsb_ff.lib``)
     - one model a corner, each written in a session with only that corner's cells loaded, from the routed block and its extracted wires
   * - netlist (``dsb.v``, ``dsb_power.v``)
     - the Verilog netlist of the final stage with the stitched scan chains, without taps, fillers and decaps, and a copy with supply pins and taps
   * - SPEF (``dsb_slow.spef``, ``dsb_fast.spef``)
     - one extraction with the kit's one set of rules, which serves both corners
   * - SDC (``dsb_func.sdc``, ``dsb_shift.sdc``)
     - the block's constraints for the modes ``func`` and ``shift``, written out from the routed block, with the port budgets already referred to the tree's registers

The Liberty models leave out two things that the block's own sign-off applies, and the top must allow for both.
The models are written without the constraints' port drivers, since ``write_timing_model`` would add a driving cell's delay to every arc from its port and the top counts its own drivers.
They also carry no derates: every arc is the late path without the 5% on cells and nets and the 10% on the macros, so the clock-to-output at the fast corner is the late value and hold at the top reads better than flat timing by about the early derate on it.
The top adds its own margin for that or times the block flat from the netlist and SPEF.

Outline
-------

The block is a rectangle of 168.75 x 202.50 um (34,172 um2), 1.2 tall to 1 wide, fixed with the outline of the mended RTL.
The core lies 1.08 um inside every edge and measures 166.59 x 200.34 um.
Coordinates in this document are in um from the lower-left corner of the outline in orientation N (R0), in which the host edge faces north.

Signals are routed on M2 to M7 and the supply mesh takes M8 and M9, so the top routes its signals around the outline rather than across it.
The cluster ingress and request registers sit in strips of about 19 um beside the macro rows, along the west and east edges.

.. list-table::
   :header-rows: 1

   * - Region
     - x
     - y
     - Contents
   * - north band
     - 1.08 to 167.67
     - 189.42 to 201.42
     - host registers and skid buffers, response scheduler
   * - upper macro row
     - 19.66 to 148.90
     - 161.42 to 189.42
     - snoop-data buffer, eight data macros and the mask macro
   * - lower macro row
     - 19.66 to 148.90
     - 127.44 to 155.44
     - writeback buffer, eight data macros and the mask macro

Signal pins
-----------

Pin counts follow from the port widths of the RTL, with ``SCAN_CHAINS`` at 44.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Inputs
     - Outputs
     - Pins
     - Layers
   * - north
     - ``host_*``
     - 99
     - 388
     - 487
     - M5
   * - west
     - ``cl0_*`` to ``cl3_*``
     - 840
     - 296
     - 1,136
     - 568 on M4, 568 on M6
   * - east
     - ``cl4_*`` to ``cl7_*``
     - 840
     - 296
     - 1,136
     - 568 on M4, 568 on M6
   * - south
     - ``apb_*``, ``scan_*``, ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - 96
     - 78
     - 174
     - M5
   * - all
     -
     - 1,875
     - 1,058
     - 2,933
     -

Each pin is a rectangle 0.2 um deep at the outline edge, 0.024 um wide on M4 and M5 and 0.032 um on M6.
The pins of a group are spread evenly over their span, each on the routing track nearest its share.
Within a group of ``host_*``, ``cl<c>_*`` or ``apb_*`` ports the ports follow in the order of their names, and a bus from bit 0 upward.

.. list-table::
   :header-rows: 1

   * - Edge
     - Group, in order from the west or the north end
     - Span
     - Pitch
   * - north
     - ``host_snp_credit``, ``host_snp_data``, ``host_snp_valid``
     - x 1.08 to 34.60
     - 0.342
   * - north
     - ``host_dat_data``, ``host_dat_last``, ``host_dat_ready``, ``host_dat_valid``
     - x 34.60 to 123.20
     - 0.342
   * - north
     - ``host_rsp_hdr``, ``host_rsp_ready``, ``host_rsp_valid``
     - x 123.20 to 167.67
     - 0.342
   * - west and east
     - cluster 0 on the west, 4 on the east
     - y 201.42 to 151.33
     - 0.176
   * - west and east
     - cluster 1 and 5
     - y 151.33 to 101.25
     - 0.176
   * - west and east
     - cluster 2 and 6
     - y 101.25 to 51.16
     - 0.176
   * - west and east
     - cluster 3 and 7
     - y 51.16 to 1.08
     - 0.176
   * - south
     - ``scan_in[0]``, ``scan_out[0]`` and so on to ``scan_out[21]``
     - x 1.08 to 82.38
     - 1.848
   * - south
     - ``clk``, ``rst_n``
     - x 83.90 to 84.86
     - 0.48
   * - south
     - ``pclk``, ``presetn``, ``apb_*``
     - x 86.38 to 139.09
     - 0.635
   * - south
     - ``scan_in[43]``, ``scan_out[43]``, ``scan_en``
     - x 139.09 to 141.00
     - 0.635
   * - south
     - ``scan_in[22]``, ``scan_out[22]`` and so on to ``scan_out[42]``
     - x 141.00 to 167.67
     - 0.635

A cluster's 284 pins run from the north end of its span as ``req_credit``, ``req_data``, ``req_valid``, ``up_data``, ``up_hdr``, ``up_ready`` and ``up_valid``, alternately on M4 and M6 starting with M4.
The APB pins run as ``paddr``, ``penable``, ``prdata``, ``pready``, ``psel``, ``pslverr``, ``pwdata`` and ``pwrite``.

Some pins carry nothing.
An input that is not read must still be driven, and because the interface sends reserved fields as zero the top ties them low or connects them to the neighbour's zero fields.
The APB pins are connected as usual.

.. list-table::
   :header-rows: 1

   * - Pins
     - Direction
     - Use
   * - ``host_snp_data[95:60]``
     - in
     - reserved, not read
   * - ``cl<c>_up_hdr[79:75]``
     - in
     - reserved, not read
   * - ``cl<c>_up_hdr[66]``
     - in
     - data error, read by the late change only
   * - ``apb_penable``, ``apb_paddr[1:0]``, ``apb_pwdata[31:8]``
     - in
     - not read, because an access starts on ``apb_psel`` and every register is word aligned and at most eight bits wide
   * - ``cl<c>_req_data[71:54]`` and ``cl<c>_req_data[7]``
     - out
     - always low
   * - ``host_rsp_hdr[127:125]``
     - out
     - always low
   * - ``host_rsp_hdr[124]``
     - out
     - low in the frozen design, poison with the late change

Supplies
--------

``VDD`` and ``VSS`` are the block's only supply pins, vertical straps on M9 over the full height of the core.
They are the top layer of a mesh that runs M8 and M9 at a 10 um pitch, with M7 straps under the M9 straps, M5 and M6 straps at 10.8 um, M1 and M2 rails, and M5 straps over each macro (see the specification, section Power grid).

.. list-table::
   :header-rows: 1

   * - Net
     - Width
     - Strap centres in orientation N
     - Straps
     - y extent
   * - ``VSS``
     - 1.6
     - x 6.08 + 10k, k = 0 to 16
     - 17
     - 1.07 to 201.43
   * - ``VDD``
     - 1.6
     - x 9.28 + 10k, k = 0 to 15
     - 16
     - 1.07 to 201.43

The grid script sets the M9 straps at a pitch of 10.0 um, a width of 1.6 um and a spacing of 1.6 um, with the first centre 5.0 um from the core's west edge.
The positions in the table follow from those settings on this outline. The LEF abstract carries the drawn shapes, and where the two differ it governs.

The top must feed every strap along its length.
The block's static drop is judged with each rail fed at all of its M9 pin shapes (as in run SG2), so a strap left unfed puts the drop outside what was analysed.
The top can reach the straps from a horizontal layer above M9 with via arrays, or with M9 straps of its own laid over them.

On the sustained workload at TT the block draws 67.7 mW (run SJ15, on J14's routed database), of which the 18 macros account for 21.6 mW.
At 0.7 V that is about 97 mA on each rail.
The IR analysis counts each macro at 1.2 mW, 21.6 mW for the 18, beside the logic's power on the sustained workload.
It reads a copy of the macro's typical view with neither internal power nor leakage, made at build time, because the kit's view carries power of its own (its internal power and 128.9 uW of leakage) that the analysis would add to the 1.2 mW.
On that basis the static drop is 1.93% on ``VSS`` and 1.79% on ``VDD`` (SJ15), worst in the north band beside a snoop-data macro's clock buffer, and no supply branch carries more than 0.83 mA.

The specification's limit of 3% static drop on each rail applies to this level, from the M9 straps to the cells and macros.
The top's drop from its supply to the straps comes on top of it, so the top must budget its own share and can count on no margin inside the block.

Clocks and port timing
----------------------

``clk`` runs at 1.0 GHz and ``pclk`` at 100 MHz, and the two are asynchronous.
Every path between them inside the block passes a synchronizer or held data and is bounded by the block's own constraints.
The copies have no ports toward each other.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk`` period (ps)
     - ``pclk`` period (ps)
     - ``scan_en``
   * - ``func``
     - 1,000
     - 10,000
     - 0
   * - ``shift``
     - 10,000
     - 10,000
     - 1

Both modes take 30 ps of setup and 10 ps of hold uncertainty and a 5% derate on cells and nets, early and late.
Every input, the clocks included, is driven by a ``BUFx2_ASAP7_75t_R``, and every output sees 5 fF.
At the specification's 26 fF for 150 um of M5, 5 fF is about 29 um of wire, so the top's first cell on each output must sit within about that distance of its pin.

Port budgets
~~~~~~~~~~~~

The port delays count from the mean clock arrival at the block's registers, not from the clock pin.
The neighbour's share is the delay itself, which covers its clock-to-output or setup, its wire to the pin, and any offset between its clock and the block's mean arrival.
The block's share is the rest of the period after the 30 ps of uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Neighbour, max (ps)
     - Neighbour, min (ps)
     - Block (ps)
   * - ``host_*``
     - ``clk``
     - 400
     - 0
     - 570
   * - ``cl<c>_*``
     - ``clk``
     - 550
     - 0
     - 420
   * - ``apb_*``
     - ``pclk``
     - 5,000
     - 0
     - 4,970
   * - ``scan_en``, ``scan_in`` and ``scan_out`` of chains 0 to 42
     - ``clk``
     - 500 in ``func``, 5,000 in ``shift``
     - 0
     - 470 in ``func``, 4,970 in ``shift``
   * - ``scan_in[43]``, ``scan_out[43]``
     - ``pclk``
     - 5,000
     - 0
     - 4,970

The host budget is set for a host link layer that abuts the north edge, and the cluster budget for clusters farther out beyond the west and east edges.
In ``shift`` the host, cluster and APB ports keep the delays of ``func`` against the 10 ns clocks.

Every minimum delay is zero, so the block meets hold at its side of a port for a neighbour clocked at the block's mean arrival whose path adds no delay.
A neighbour clocked earlier than that mean must make up the difference in its own minimum delay to the block's inputs, and one clocked later in the wire from the block's outputs.

``rst_n`` and ``presetn`` are asynchronous. Only their delay from the pin to the first synchronizer stage is bounded, to 1,000 ps, and they have no hold check.

Clock latency at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~

Because the budgets count from the registers, the top clocks the neighbours of a copy one insertion delay of that copy after the edge reaches its ``clk`` pin.
Whatever the top leaves between them comes out of the neighbour's share above.
The port registers are meant to lie within 50 ps of the mean.
The frozen design's arrivals come from the final stage of run J10, on its own extraction:

.. list-table::
   :header-rows: 1

   * - ``clk`` arrival
     - SS, range (ps)
     - SS, mean (ps)
     - FF, range (ps)
     - FF, mean (ps)
   * - 10,212 registers without a clock gate
     - 354.7 to 421.3
     - 378.5
     - 175.7 to 220.9
     - 190.9
   * - 8,422 gated registers
     - 329.5 to 432.7
     - 379.9
     - 160.3 to 250.2
     - 185.3
   * - 18 macros
     - 299.0 to 333.5
     - 319.7
     - 146.1 to 172.6
     - 162.2

The timing ECO and the final run can still move these.
The port registers' spread about the mean has not been measured on J10.
At a depth of 48, 37 port registers lay more than 50 ps from the mean, the worst at 52.9 ps (SG2).
The ``pclk`` insertion delay has not been recorded in any run.

Scan
----

The block has 44 chains, and every flop is on one.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
     - Length
   * - 0 to 42
     - ``clk``
     - ``scan_in[k]``, ``scan_out[k]``
     - at most 435 flops in J10, 18,717 flops on all 44 chains, and about three more a chain with the late change
   * - 43
     - ``pclk``
     - ``scan_in[43]``, ``scan_out[43]``
     - about 100 flops

The limit is 500 flops a chain, with 450 planned.
The exact order and length of every chain are read from the netlist view.

For shift, ``scan_en`` is held high and both clocks run at 100 MHz, as in the mode ``shift``.
``scan_en`` also opens every clock gate, and the resets are synchronous, so the scan multiplexer passes around them and ``rst_n`` and ``presetn`` need no control in test.
In functional operation ``scan_en`` must be low.
No mode of its own is delivered for capture. With ``scan_en`` low the paths are those of ``func``.

Every chain holds the flops of one clock only, so no chain crosses between ``clk`` and ``pclk`` and the flow inserts no lockup latch.
The two clocks may shift together or apart.
Inside ``clk`` the chains are stitched again after the clock tree so that neighbouring flops hang on one leaf of the tree (91.5% of the links in H1), and hold repair covers the links between leaves.
A synchronizer's stages stay together in order, and no chain ends on a first stage.

The scan flop ``SDFHx1`` has only the inverted output ``QN``.
The flow stitches each flop's ``QN`` straight to the next flop's scan input and adds no inverter to correct it, so every stage inverts.
A flop loaded from the chain holds the complement of the flop before it.
A value shifted through a chain leaves ``scan_out`` inverted when its flops, together with any inverter that repair has put on a link, are odd in number, and unchanged when they are even.
Whether a flop holds a register's value or its complement is decided by synthesis, so patterns must be generated from the netlist view and not from the RTL.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Held low
     - Resets
   * - ``rst_n``
     - at least 16 ``clk`` cycles with ``clk`` running
     - the core: trackers, writeback entries, buffers, credit counters, registers and counters
   * - ``presetn``
     - at least 4 ``pclk`` cycles with ``pclk`` running
     - the APB side of the register crossing

Both resets are asserted asynchronously and pass three-stage synchronizers, so the internal reset of a domain begins and ends up to 3 cycles of its clock after the pin changes.

While the core is in reset, ``cl<c>_up_ready``, ``host_snp_credit``, ``cl<c>_req_valid``, ``host_rsp_valid`` and ``host_dat_valid`` are low.
They are low from the fourth rising edge of ``clk`` after ``rst_n`` falls at the latest, until the internal reset has ended.
Once the internal reset has ended, the bridge returns 32 snoop credits (``TRACKER_DEPTH``) on ``host_snp_credit``, one a cycle, the first no later than 8 cycles after ``rst_n`` rises.
The request credit counters start at 8 (``CLUSTER_CREDITS``) for every cluster, so the clusters return no credit for the reset.
A snoop or upstream transfer offered in the first cycle in which the host holds a credit or ``cl<c>_up_ready`` is high is taken normally.

By the specification a core reset also resets the snoop interface state on the far side of every port of the quadrant, so the top must reset that state with the copy's ``rst_n``. The host drops its credits and starts from zero, and each cluster discards its queued requests and unfinished replies, restores its queue space of 8 without returning credits, keeps its unsent writebacks and sends a partly sent one again from beat 0.
Writebacks that the bridge had taken in full but not yet sent are lost, which is why a core reset is meant for recovery together with the quadrant's caches (see the interface, section Resets).
The APB port stays in operation during a core reset. An access that starts after ``rst_n`` falls and before the APB side has seen the end of the core reset ends with ``apb_pslverr`` high and is not performed.
An access can end this way until the eighth rising edge of ``pclk`` after ``rst_n`` rises, and an access that ends later is performed.

``presetn`` alone resets the APB side and nothing else. The core keeps working, its registers keep their values, and the host and cluster ports are not disturbed.
A write that ``presetn`` interrupts may or may not be performed, and the first access after ``presetn`` rises waits with ``apb_pready`` low until the crossing is idle and is then performed normally.

Placing four copies
-------------------

Every edge of the outline carries pins, so no two copies can abut.
The north edge faces the copy's host link layer, the west and east edges need channels for 1,136 cluster wires each, and the south edge needs room for the APB, scan, clock and reset wiring.
The step between copies is set by those channels and not by the block.

A copy may be mirrored, and the four orientations place its edges as below.
FN (MY) mirrors the block about its vertical axis and swaps the west and east cluster edges. FS (MX) mirrors it about its horizontal axis and swaps the host edge with the south edge.
The two edges that a mirror does not swap carry their pins in reverse order.

.. list-table::
   :header-rows: 1

   * - Orientation
     - North edge
     - South edge
     - West edge
     - East edge
     - M9 centres from the placed west edge
   * - N (R0)
     - host
     - APB, scan, clocks, resets
     - clusters 0 to 3, cluster 0 at the north end
     - clusters 4 to 7
     - ``VSS`` 6.08 + 10k, ``VDD`` 9.28 + 10k
   * - FS (MX)
     - APB, scan, clocks, resets
     - host
     - clusters 0 to 3, cluster 0 at the south end
     - clusters 4 to 7
     - ``VSS`` 6.08 + 10k, ``VDD`` 9.28 + 10k
   * - FN (MY)
     - host
     - APB, scan, clocks, resets
     - clusters 4 to 7, cluster 4 at the north end
     - clusters 0 to 3
     - ``VSS`` 2.67 + 10k, ``VDD`` 9.47 + 10k
   * - S (R180)
     - APB, scan, clocks, resets
     - host
     - clusters 4 to 7, cluster 4 at the south end
     - clusters 0 to 3
     - ``VSS`` 2.67 + 10k, ``VDD`` 9.47 + 10k

Copies that share a strap column of the table (N with FS, or FN with S) have their straps on one 10 um grid when their west edges lie a multiple of 10 um apart.
The outline is 168.75 um wide, so copies side by side keep that grid only at a step that is a multiple of 10 um, 170 um or more.
Between N and FN the order of ``VSS`` and ``VDD`` within a pair is reversed.
An FN copy whose west edge lies 9.81 um east of the N grid, modulo 10 um, puts its ``VDD`` straps on those of the N copies, and its ``VSS`` straps then lie 3.2 um east of ``VDD`` where the N copies have them 3.2 um west, so no step aligns both rails.
A top grid on a horizontal layer above M9 crosses every strap of every copy, whatever the orientation and the step.
The straps stop 1.07 um short of the north and south edges, so copies stacked north to south are not joined through their straps either.

Open items
----------

The block is not signed off while the rows below stand, and neither is the late change.
The last layout routed with no violation is J10's (commit a3f3951), whose database was lost before any sign-off run. The newest layout, J19's at commit dc2a471, was routed to the router's round 9 with 1,168 violations left and taken to a GDS, and the sign-off command's slack and electrical groups have read it (SJ17).
No whole sign-off run of a routed database of the frozen RTL has been recorded, and the views have been built only from a routed database of the depth-48 design.
The outline and the pins are fixed with the RTL freeze, and the port budgets and reset behaviour are the specification's.
The supply straps are those of J10. The clock latency, the hold buffers, the power and the IR drop can still change with the timing ECO and the final run.

.. list-table::
   :header-rows: 1

   * - Open check
     - State
   * - routing
     - 1,168 violations after round 9 on J19's layout, the router bounded at round 5 and resumed in a second stage, with no antenna violation by the router's check; J10's router ended with no violation after round 23; the sign-off command's routing group has not finished on any routed database of the frozen RTL
   * - drc, lvs
     - last run on J14's GDS, whose router had been stopped at round 5: 44 DRC markers in 10 rules in the 72 windows that the deck ran on, and 206 shorts by LVS, all from the bounded route (SJ15)
   * - slack
     - setup -36.5 ps at SS on 32 endpoints and hold -25.6 ps at FF on 18 endpoints on J19's routed database after the repair stage's Vt swaps (SJ17)
   * - clocks
     - last judged on J14's routed database: clock slew at TT over 60 ps at 90 register clock pins, worst 288.7 ps, and the port registers within 41.2 ps of their mean arrival at SS (SJ15); the tree stage now splits wide leaves, and a probe outside the sign-off command found at most 55.1 ps on J18's extracted wires
   * - electrical
     - 1,336 pins over the slew limit at SS on J19's routed database, no capacitance item failed (SJ17)
   * - gatesim, equiv, structure, crossings, macros, grid, corners, parasitics
     - passed on J14's routed database and GDS in the whole run SJ16, which was cut off with its machine before its last groups reported
   * - goals, levels, faults
     - not reported on a routed database of the mended RTL: SJ16 ended with its machine before them
   * - record
     - the recorded figures are those of SG2 at a depth of 48

The late change's stage has run on J14's final database through incremental global routing, with no frozen cell moved and the worst new path at -91.6 ps on the global routes (L9). It has not been routed in detail.
The block synthesizes to 95,447 cells (J10) against the planned 50,000, under the ceiling of 100,000.
