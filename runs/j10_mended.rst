J10: the mended RTL on an outline derived again at 56%
======================================================

Three defects of the frozen RTL were mended at commit 7c26195: the cluster enables seen differently by the reply check and the completion, the host credit counted one cycle early, and a request credit loop of four bridge registers.
The bench's new runs show each fault on the old RTL and pass on the mended one (run B12).
The changes add no state worth counting. Synthesis gives 95,447 cells and 18,717 flops, against 96,329 and 18,711 (S4).

Outline
-------

The write register stage had raised the utilization at global placement to 58.0% on the outline of the first depth-32 freeze (J9, C16).
That is inside the floorplan check's band but not the specification's 56%, and the router's worst bins in J9 lay in the densest tiles (D2).
The outline was therefore derived again from J9's placed scan netlist, 14,516 um2 of cells, port buffers and taps and 4,213 um2 of macros.
At 56% the core needs 33,445 um2. The nearest size at which the die with its 1.08 um margin is exactly 1.2 to 1 is 3,085 sites by 742 rows, a core of 166.59 x 200.34 um and a die of 168.75 x 202.50 um (34,172 um2, below the 36,394 um2 ceiling).

::

   PASS utilization 56.0% (cells 14489 um2, macros 4213 um2, core 33375 um2), target 56 +- 2
   PASS outline 168.75 x 202.50 um, height to width 1.200

Results
-------

``make groute`` ran from synthesis in the flow's own folder on 12 threads, in 77 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - J9 (52a7930)
     - J10 (a3f3951)
   * - utilization at global placement
     - 58.0%
     - 56.0%
   * - setup after the tree
     - -200.3 ps, 4,211 hold buffers
     - -166.8 ps, 3,462 hold buffers
   * - setup on the fresh global routes
     - -161.3 ps (total -37.3 ns)
     - -160.7 ps (total -55.6 ns)
   * - setup on the global routes after repair
     - -79.9 ps (total -3.9 ns)
     - -60.0 ps (total -0.68 ns)
   * - hold on the global routes after repair
     - -34.0 ps, 341 hold buffers
     - -33.6 ps, 553 hold buffers
   * - routing capacity used, overflow
     - 53.50%, 0
     - 50.24%, 0
   * - densest 20 um tile after detailed placement, after the tree (D3)
     - 0.74, 0.83
     - 0.69, 0.76
   * - cells, utilization after global routing
     - 116,632, 68.1%
     - 115,395, 65.4%

The densest tiles are still in the writeback table's and tracker's compare logic, and the tree stage still adds its sub-tree buffers there, but 0.07 less full than in J9.

Not run
-------

Detailed routing did not start in this session, because it takes three to four hours on 14 threads with nothing else on the machine and could not end before the work had to land.
Nothing after global routing has run on the mended RTL, so the routed figures in the README are still J6's, on a netlist without the write register stage.
The static IR drop has not been judged with the new macro view, which counts each macro at the specification's 1.2 mW alone, because that needs the final database.
