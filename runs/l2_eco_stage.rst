L2: the late change's stage on a tree-stage database
=====================================================

The frozen design has no final database yet, so the late change's stage (``flow/eco.tcl``, ``make eco-groute``) was run on the tree stage's database of the depth-32 netlist from run H1, which has the same netlist, clock tree, cloned gates and scan chains but no routing.
``make eco-groute NUM_CORES=8 ECO_DB=...`` ran the stage in 474 s and 3.4 GB, after the synthesis of the patched RTL.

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
     - 2,722, among them 132 scan flops and 544 buffers that keep new loads off frozen nets
   * - cells removed or moved
     - 0 and 0
   * - nets routed again
     - 3,785
   * - setup of frozen registers, placement estimates
     - worst -146.9 ps before and after, total -168.26 to -182.77 ns
   * - setup into the new line bits during repair
     - -810.8 ps before, -239.9 ps after, at ``tracker_poison[0]``
   * - slack at the end of the stage, global-route estimates
     - setup -114.5 ps, hold -48.7 ps

The 96 line bits are placed in the headroom above the snoop-data mask macro, whose blockage the stage removes.
The new flops join the nearest chains, at most 450 flops a chain.
On an earlier run of the stage on the same database, while the scripts were written, 88 line bits lay inside the headroom and 8 just past its western edge, the longest chain held 418 flops, ``scripts/check_scan.sh`` shifted 546 cycles through all 44 chains without a failure, and an equivalence run with ABC outside the project found the stage's netlist equal to the synthesized netlist of the patched RTL.
That equivalence script is not part of the repository, since sign-off's own check judges this once the stage reaches a final database. None of these three was repeated on the run in the table.

The new poison paths of the writeback entries start from the frozen free-entry search, which arrives at about 920 ps, and then cross to the headroom, so they miss setup.
Detailed routing, fill and the GDS of the stage (``flow/eco_finish.tcl``, ``make eco``) have not run, and the stage has not been run on a routed database.
