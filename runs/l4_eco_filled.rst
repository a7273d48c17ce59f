L4 and L5: the late change's stage on a database with fillers
=============================================================

L4
--

``make eco`` ran the late change's stage (``flow/eco.tcl``) on J10's final database, at commit a3f3951 with the patches applied to the mended RTL with ``--fuzz=0``.
The patch itself was made as in L2:

::

   eco_patch: database 109922 cells, 18717 flops; netlist 96748 cells, 18857 flops
   eco_patch: registers matched 18717, renamed 3390, changed 0, added 140, removed 0
   eco_patch: cells copied 1058

The stage then stopped where it places the new line bits in the headroom above the snoop-data mask macro:

::

   Error: eco.tcl, 341 Empty command name ""

It had found no new line bit among the cells that it took for added ones.
The stage lists the frozen cells by database id before the patch, and removes the fillers only after the patch has made its new cells.
The database hands the ids of the removed fillers to the new cells, so every new cell with such an id passed for a frozen one.
The tree-stage database of L2 had no fillers, which is why the fault did not show there.
The stage now removes the fillers before it lists the frozen cells.

L5
--

To see the fault and the fix on a database with fillers before a routed database is available again, the detailed-placement database of the J10 rebuild was filled with ``filler_placement`` as in the final stage (430,839 fillers) and given to both versions of the stage, each in a scratch folder on 3 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - ``flow/eco.tcl`` of a3f3951
     - stops with ``Error: eco.tcl, 341 Empty command name ""``, as in L4
   * - ``flow/eco.tcl`` with the fillers removed first
     - runs to incremental global routing in 896 s and 3.0 GB: 140 registers added and 3,390 renamed, 1,930 cells added (140 scan flops and 416 isolation buffers among them), none removed, no frozen cell moved, 2,684 nets routed again

The database has no clock tree, so the stage's slack figures on it are not quoted.
Detailed routing, fill and the GDS of the stage (``make eco``) have not run on a routed database.
