L2: the late change's stage on a tree-stage database
=====================================================

The frozen design has no final database yet, so the late change's stage (``flow/eco.tcl``, ``make eco-groute``) was run on the tree stage's database of the depth-32 netlist from run H1, which has the same netlist, clock tree, cloned gates and scan chains but no routing.
The stage ran on 2 threads in 448 s and 3.4 GB.

The patch is computed from the synthesized netlist of the patched RTL by ``scripts/eco_patch.py`` and ``scripts/eco_netlist.py``.
Registers are matched by function before name, because the patch inserts bit 66 into the capture and skid registers and so renames 3,388 frozen registers, which are renamed in place.
The input cones of the new flops and of ``host_rsp_hdr[124]`` are copied gate by gate, reusing a frozen net only where its function is proved equal and it is more than 50 ps from failing setup.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - registers
     - 17,479 matched, 3,388 renamed, 132 added (96 line bits, 24 capture and skid bits, 8 message bits, 4 header bits)
   * - cells added
     - 2,777: 1,726 copied logic cells, 132 scan flops, 493 buffers that keep new loads off frozen nets, 9 port buffers, the rest repair buffers
   * - cells removed or moved
     - 0 and 0
   * - nets routed again
     - 3,631
   * - cell area
     - 16,369 to 16,705 um2
   * - setup into the new flops, global-route estimates
     - -104.9 ps at ``entry_poison[59]``
   * - setup of frozen registers, placement estimates
     - worst -146.9 ps before and after, total -168.26 to -171.56 ns
   * - hold
     - -6.2 ps at ``capture_entry[66]``

The 96 line bits are placed in the headroom above the snoop-data mask macro, whose blockage the stage removes; 88 lie inside it and 8 just past its western edge.
The new flops joined the nearest chains, the longest then holding 418 flops, and ``scripts/check_scan.sh`` shifted 546 cycles through all 44 chains of the netlist of the stage's previous run, whose scan linking is the same, without a failure.
An equivalence run with ABC outside the project, between the stage's netlist and the synthesized netlist of the patched RTL, reported them equivalent. It is not part of the repository, since sign-off's own check judges this once the stage reaches a final database.

The new poison paths of the writeback entries start from the frozen free-entry search, which arrives at about 920 ps, and then cross to the headroom, so they miss setup.
Detailed routing, fill and the GDS of the stage (``flow/eco_finish.tcl``, ``make eco``) have not run, and the stage has not been run on a routed database.
