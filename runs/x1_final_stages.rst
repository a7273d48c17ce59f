X1: final stages on an unrouted database
========================================

The final and GDS stages and the layout groups of the sign-off command had not run before the first routed pass.
To find their faults ahead of it, ``flow/finish.tcl`` and ``flow/gds.py`` ran on the global-routing database of F5 (commit b745a56), taken as if it were routed, and ``signoff run`` ran its layout, decks, timing, logic and gatesim groups on the result, on 3 cores.
A configuration that differs from ``signoff/dsb.toml`` only in its ``[files]`` pointed the command at these files.

Both stages ran through. The final stage timed the block on global-route estimates and said so, and the GDS stage found every cell's layout and wrote the GDS.
The sign-off command then showed that the GDS did not match the database:

.. code-block:: text

   fail gds/cells: 486382 cells differ between the GDS and the database: _100369_ (INVx2_ASAP7_75t_R)
     is not at its place in the GDS, ...

``flow/gds.py`` gave KLayout's DEF reader the technology LEF only, so the reader made an empty macro for every cell.
Without a cell's height it cannot place a flipped row, and every cell in an FS row landed one row height (0.27 um) too low.
For example, ``_171070_`` is placed FS at (132.570, 181.710) um, and the GDS had its mirrored origin at y = 181.71 where it belongs at 181.98.
The stage now reads the kit's cell LEFs and the macro's LEF as well (commit 71cc130). On the GDS streamed again, the cells' own items of ``lvs`` passed and only the opens of the unrouted nets failed.

.. list-table::
   :header-rows: 1

   * - Group
     - Result on the unrouted database
     - Time on 3 cores (s)
   * - size, crossings
     - pass
     - 57, 183
   * - structure, placement, grid, macros, equiv, gatesim
     - pass but for their pending rows
     - 74 to 1,374
   * - lvs
     - cells misplaced before the fix; after it, only the unrouted nets fail
     - 191, 106
   * - routing, parasitics, timing, power, ir
     - cannot run without detailed routes
     - 19 to 874
   * - rtl
     - differs, since the netlist of b745a56 was compared with the RTL of aa5471c
     - 2,212
   * - drc
     - 26 of 28 rules failed, mostly on the misplaced cells; not run again after the fix
     - 1,908

The DRC result on this GDS says nothing about the routed block, because every second row was misplaced and no signal was routed.
