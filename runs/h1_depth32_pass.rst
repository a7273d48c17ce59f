H1: the depth-32 netlist on its own outline, to global routing
=================================================================

Run H1 took the RTL frozen at commit 94674d5 (``TRACKER_DEPTH`` 32) through the new outline and the flow changes of commits 93de274 and db05991.
It was stopped in global routing, which could not clear its overflow at the platform's capacity setting, so no detailed routing was started.

Flow changes
------------

Each change answers a cause that the records of run G2 show.

.. list-table::
   :header-rows: 1

   * - Change
     - Cause in G2
   * - outline 166.05 x 199.26 um from the depth-32 netlist (run F8), north band cut from 16 to 12 um
     - the north band was a fifth full while the logic below the macro rows sat at 55 to 62%
   * - routability-driven global placement, one site of padding each side kept by every legalization
     - 190,592 detailed-routing violations, all in the dense logic below the macro rows
   * - signal wires estimated at 1.3 times the platform's capacitance and 1.4 times its resistance in repair and after the tree
     - extracted wire capacitance was 1.1 times the estimate below 5 um and 1.35 to 1.47 times above 20 um (4,749 sampled nets of G2)
   * - clock gates cloned to at most 24 registers each, placed at their registers' centre
     - gated registers clocked 24 ps before the free ones on average, and each gate about 200 ps up the tree from its registers (review row P-3)
   * - core scan chains stitched again after the tree, leaf by leaf
     - hold repair after the tree inserted 8,126 buffers (F5), and 1,233 endpoints missed hold at FF (SG2), mostly on shift paths
   * - global routing at the platform's 0.25 on every layer, with the trunk's rule kept
     - G2's 0.10 hid the overflow from the global router, and it came back as detailed-routing violations
   * - M7, M8 and M9 straps at a 10 um pitch
     - static drop of 3.60% at the writeback row's macros

Results by stage
----------------

Slack is at SS on placement estimates. Utilization counts every standard cell (the floorplan check, which leaves out the placer's buffers, read 56.2% at global placement).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Time (s)
   * - global placement
     - 103,287
     - 59.5%
     - -246.0 (platform wires)
     -
     - 652
   * - repair
     - 103,455
     - 59.6%
     - -152.8 (raised wires)
     -
     - 733
   * - detailed placement
     - 103,455
     - 59.6%
     - -92.8 (platform wires)
     -
     - 63
   * - clock tree and repair
     - 111,056
     - 63.7%
     - -164.7 (raised wires)
     - -3.9
     - 654

The tree stage cloned the 106 clock gates into 456, and 91.5% of the core chain links (15,885 of 17,353) then joined flops of one leaf.
Hold repair after the tree inserted 3,468 buffers, against 8,126 in F5.
The registers' clock arrived at 335.7 to 415.9 ps at SS (G2: 332.8 to 431.0 ps), and the gated registers' mean came within 5 ps of the free ones' (G2: 24 ps).

The placement by unit, with registers coloured (tracker green, writeback table yellow, cluster ingress cyan, write registers magenta, host output red), is ``place_h1.png``.
The writeback table sits in two lobes in the centre, the trackers in both lower corners, and the cluster ingress registers along both side edges and across the band under the macro rows.

Timing
------

Setup repair of every endpoint after the tree had not finished its first pass after 45 minutes, from -436.9 ps over 3,248 endpoints, so the stage was restarted with repair of the worst paths only (``-repair_tns 0``), which took 11 minutes.
The worst path left is a clock-gate enable of the writeback table:

.. code-block:: text

   Startpoint: u_wb_table.valid[1]$_SDFF_PN0_
   Endpoint: u_wb_table.g_entry[59].u_gate.u_icg (rising clock gating-check end-point clocked by clk)
      2    1.8   52.6  499.6 v _103775_/Y (OR5x1_ASAP7_75t_SL)
      ...  (eleven more OR5 cells in series)
      3    3.9   57.8 1048.9 v _103786_/Y (OR5x2_ASAP7_75t_SL)
                      -160.0   slack (VIOLATED)

The chain is the lowest-index search over the free writeback entries in ``dsb_lookup``, which synthesis maps as a ripple of OR5 cells, because the netlist met its 1,000 ps target without wires.
The gate of entry 59 is an original one, whose clock arrives 116 ps before its registers, since the tree puts a buffer stage under it.

Global routing
--------------

With 0.25 kept back on every layer, the router had not cleared its overflow after 29 extra rounds (about 40 minutes).
It then began to drop the trunk's rule one net at a time and started the rounds again, as in run F5, and the run was stopped.

To see where the overflow lies, the tree stage's database was routed again with the trunk's rule taken off and three extra rounds:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              690601        428926           62.11%             3 /  1 / 875
   M3              994551        697932           70.18%             1 /  4 / 369
   M4              766250        432778           56.48%             3 /  0 / 1133
   M5              775947        438277           56.48%             0 /  2 / 210
   M6              534821        280333           52.42%             3 /  0 / 702
   M7              539808        161906           29.99%             0 /  2 / 98
   Total          4301978       2440152           56.72%            10 /  9 / 3387

``congestion_h1.png`` lays the router's overflow over the placement picture (yellow one track over, red five or more), drawn by ``scripts/congestion_image.py`` from the router's congestion report.
Of the 3,344 tracks over in the report, 2,823 lie in the logic below the macro rows west of the centre (x below 83 um), where the trackers' western group meets the writeback table's western lobe, 457 over the western half of the macro rows, and 49 in the whole eastern half.
Eighty percent are horizontal.
The named nets through those tiles are the lookup's writeback line (``u_lookup.wb_line``), the match vectors, the entries' gate enables and gated clocks, and the write registers' data, and most are the compare and select logic that synthesis leaves unnamed.
Columns of overflow stand on the M5 straps at their 5.4 um pitch, where the grid's M2 to M5 vias take tracks from M3 and M4.
The placer's own estimate (RUDY) read the worst 0.5% of tiles at 1.38 to 1.52 times their capacity during placement and could not lower it, so it kept the least congested placement and went on.

What follows
------------

- Global placement now judges congestion with the global router at the capacity that global routing keeps back (run H2).
- The lowest-index search over free entries is to be rebuilt as a tree, in synthesis or in the RTL, with its timing report as the reason.
- Where the lookup logic of the two sides meets, the overflow is in the compare and select logic itself, so its spread or its structure is the next step if H2's placement does not clear it.
