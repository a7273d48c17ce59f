F7: outline sized for the current netlist
=========================================

The floorplan check failed on the netlist of commit aa5471c with the outline of the earlier runs:

.. code-block:: text

   FAIL utilization 58.8% (cells 15741 um2, macros 4213 um2, core 33917 um2), target 56 +- 2

The cells had grown from 14,887 um2 (run F1's estimate) to 15,741 um2 at global placement, with the scan flops, port buffers and taps.
At 56% with the 4,213 um2 of macros the core must hold 35,632 um2, which at 1.2 to 1 is 172.3 um wide and 206.8 um tall.
Rounded to 3,185 sites by 766 rows the core is 171.99 x 206.82 um, and the die with its 1.08 um margin is 174.15 x 208.98 um (36,394 um2), exactly 1.2 to 1.

Commit eeab392, ``make place check-floorplan`` on 4 threads:

.. code-block:: text

   PASS utilization 56.1% (cells 15743 um2, macros 4213 um2, core 35571 um2), target 56 +- 2
   PASS outline 174.15 x 208.98 um, height to width 1.200
   PASS 19394 of 19394 scan flops on a chain, longest chain 450
   check_floorplan: all passed

Global placement ended at -218.1 ps before repair (F6: -215.6 ps on the old outline), with 59.8% of the core taken once the placer's timing buffers are counted.
Repair and detailed placement were not run on this outline. The picture of this run is ``place_f7.png``.
