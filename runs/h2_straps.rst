H2: M5 and M6 straps at 10.8 um, judged at global routing
===========================================================

Run H1 left 3,387 tracks over at global routing, and nearly half of those in the lookup logic lay in the routing tiles on the M5 straps, where the grid's stacked vias from the M2 rails take M3 and M4 tracks.
Run H2 (commits 655cc18 and e442aba) doubled the pitch of the M5 and M6 straps to 10.8 um and changed nothing else that the stages up to the tree read.
The rails then carry their current at most 5.4 um to a strap, which by the rails' resistance is well under 1 mV of drop.

A first attempt also let the placer judge congestion by the global router (``-routability_use_grt``).
It stopped in global placement, in the timing-driven buffering, on a floating-point exception in the legalizer:

.. code-block:: text

   Signal 8 received
    2# dpl::Opendp::pointOffMacro(dpl::Node const&)
    3# dpl::Opendp::legalCellPos(odb::dbInst*)
    4# rsz::Resizer::insertBufferPostProcess(odb::dbInst*)
   21# gpl::TimingBase::executeTimingDriven(bool)

That option is left out, and the placer keeps its own estimate.

Global routing ran its 10 rounds with the trunk's rule kept and still had overflow, so it was stopped when the router began to drop the rule.
``scripts/groute_probe.tcl`` then routed the tree stage's database as for H1, with the rule taken off and three extra rounds:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              690682        421012           60.96%             3 /  0 / 629
   M3             1017151        707677           69.57%             1 /  3 / 233
   M4              775662        438497           56.53%             3 /  1 / 654
   M5              798612        434420           54.40%             1 /  3 / 132
   M6              569636        279727           49.11%             3 /  0 / 348
   M7              539808        155498           28.81%             0 /  2 / 64
   Total          4391551       2436831           55.49%            11 /  9 / 2060

.. list-table::
   :header-rows: 1

   * - Figure
     - H1
     - H2
   * - setup after repair, placement estimates with raised wires (ps)
     - -152.8
     - -96.1
   * - setup after the tree (ps)
     - -164.7
     - -132.9
   * - hold buffers after the tree
     - 3,468
     - 3,803
   * - routing resources on M3, M5 and M6
     - 994,551, 775,947, 534,821
     - 1,017,151, 798,612, 569,636
   * - tracks over after three extra rounds
     - 3,387
     - 2,060
   * - of those in the report, in the lookup logic west of the centre
     - 2,823
     - 1,759
   * - over the macro rows
     - 457
     - 235
   * - horizontal
     - 80%
     - 79%

``congestion_h2.png`` draws the overflow over H2's placement (``place_h2.png``).
The overflow is still in the western lobe of the writeback table where it meets the trackers, and 30% of it there still lies in the tiles on the M5 straps that are left, so the grid's via stacks from the rails remain the largest single cause.
Global routing does not clear at the platform's setting, so detailed routing was not started.

H3: the western lookup logic spread to 50%
-------------------------------------------

Run H3 (commit 3d21dff) added a partial placement blockage at 50% over the lookup logic west of the centre (60 x 86 um), where 84 to 88% of the overflow of H1 and H2 lay, to test whether the overflow came from the local cell density.
It made the overflow worse:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              690551        439578           63.66%             3 /  0 / 709
   M3             1017151        735593           72.32%             1 /  2 / 19
   M4              775662        461244           59.46%             5 /  0 / 954
   M5              798612        476852           59.71%             1 /  1 / 15
   M6              569636        305780           53.68%             3 /  0 / 652
   M7              539808        165880           30.73%             0 /  2 /  7
   Total          4391420       2584927           58.86%            13 /  5 / 2356

The wire demand rose from 55.5% to 58.9% of the resources, and of the 2,322 tracks over in the report, 1,187 lay over the central macros and 638 in a column along the blockage's eastern edge, 98% of them horizontal (``congestion_h3.png``).
The overflow therefore comes from the wiring that the lookup logic needs across the block, which spreading only lengthens, and not from its local density.
The blockage was taken out again (commit 0dd80c8), so the flow stands as in H2.
