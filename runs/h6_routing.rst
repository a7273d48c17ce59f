H5 and H6: the timing-driven placer's buffers, and detailed routing of H4 to its end
====================================================================================

H5: the placer's buffers left virtual (trial, not taken)
--------------------------------------------------------

The placement log of H4 shows that the timing-driven rounds of global placement keep the buffers that they insert.
The first round ran at an overflow of 0.635, while the cells were still bunched, and kept 10,019 buffers in 2,376 nets.
The placer then raised its target density from 0.62 to 0.736, and to 0.759 after the second round (GPL-0110), so the dense logic was packed tighter than the target that ``flow/place.tcl`` sets.

H5 ran ``flow/place.tcl`` with ``-keep_resize_below_overflow 0``, so that both rounds buffered virtually and the buffers were inserted by the repair stage on the spread cells.
It started from H4's power grid (same synthesis and floorplan), on 8 threads, and a second copy with C2's tree stage ran beside it on 6 threads.
Both were stopped at the tree stage, because the repair stage had already made the block fuller than H4's:

.. list-table::
   :header-rows: 1

   * - Stage
     - H4 (buffers kept by the placer)
     - H5 (buffers left virtual)
   * - global placement
     - 103,157 cells, 59.4%, target density raised to 0.759
     - 91,956 cells, 56.2%, target density kept at 0.62
   * - repair: ``repair_design``
     - 116 buffers in 81 nets (2,365 slew and 1,115 capacitance violations had been repaired by the placer, at its own wire estimate)
     - 15,972 buffers in 2,931 nets (2,931 slew and 1,552 capacitance violations)
   * - repair: cells, utilization
     - 103,542, 59.7%
     - 108,412, 64.5%
   * - repair: setup WNS, TNS
     - -96.1 ps, -43.5 ns
     - -119.9 ps, -84.3 ns
   * - detailed placement: setup WNS, TNS
     - -38.0 ps, -0.44 ns
     - -83.1 ps, -15.7 ns

The placer's buffering ran on short, bunched wires and with the platform's wire estimate.
The repair stage buffers for wires 1.3 times that capacitance and 1.4 times that resistance (G2's extraction), on the spread cells, and the stage ended with 4,870 more cells than H4's, 4.8 points of utilization.
So fewer inserted cells cannot come from this setting. The buffers follow the wide, high-fanout enables of the storage (40 drivers with 13 to 46 buffers each in H4's detailed placement), which the RTL's flop arrays set.
The trial is not taken, and ``flow/place.tcl`` is unchanged.

H6: detailed routing of H4's global route, cut off
--------------------------------------------------

H6 ran ``flow/droute.tcl`` on H4's global-route database again, on 14 threads and with nothing else large beside it, to let the router reach its last round.
Its first five rounds repeated H4's exactly (95,307, 46,323, 49,275, 18,186 and 11,218 violations after rounds 0 to 4, 1 h 47 min), as a pinned thread count should give.
The machine was then shut down while the router was still running, and its folder under ``build/`` was lost with it, so H6 left no routed database, no later round and no report of its violations.
The stages before it are built again from the committed files, and the router's remaining time at that rate is still the estimate of H4's record, about 3 to 4 hours after round 9.

``scripts/drc_summary.py`` reads a router violation report (the ``-drc_report_iter_step`` files or the last one) and prints the violations by type and layer, the densest 10 um bins and the most frequent sources.
It exits with an error on any entry that it cannot parse, and was seen to do so on a report with one line altered.
On G2's last report it gave 54,144 violations, most of them in the bins from x 30 to 60 um and y 30 to 80 um.
