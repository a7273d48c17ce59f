J12: the second detailed-routing stage on J11's first stage
==========================================================

``make gds`` started the second detailed-routing stage (``flow/droute.tcl``) on J11's ``route_start.odb``, on 14 threads with nothing else on the machine, in the same build folder and on the same machine as J11.
Every earlier stage was current by its key and did not run again.

The router read the wires of the first stage, ran pin access and track assignment again and began its rounds from round 0, as on the small example design.
Its round 0 was slower and larger than the first stage's round 0 at the same point:

.. list-table::
   :header-rows: 1

   * - Round 0, at 50% of its workers
     - J11 first stage (on global routes)
     - J12 second stage (on J11's wires)
   * - elapsed
     - 16.5 min
     - 17.6 min
   * - memory
     - 30.1 GB
     - 41.7 GB
   * - violations counted so far
     - 21,161
     - 12,461

At that rate the second stage would take about as long as a whole run from the global routes, about 9 hours on this machine (J10's 4 h 24 min at J11's measured factor of about 2.05), and the session could not hold it.
The run was stopped at 50% of round 0, 21 minutes after it started, and wrote no database.
J11's ``route_start.odb`` was left as it was.

Continuing instead of starting again
------------------------------------

Two more ways to continue a stopped run were tried on the platform's gcd example, on a database written after the router's rounds 0 and 1 with 11 violations in its report:

- ``drt::check_drc`` after ``detailed_route -single_step_dr`` found the 11 violations, but the steps that rip up only around violations (``drt::detailed_route_step_drt`` with ripup mode 0) still changed nothing, and the report after them held the same 11. The check does not give the router the violations that those steps work from.
- A step in the incremental ripup mode (3) ended in a segmentation fault.

Only a step that rips up every net works on a freshly read database, and it costs a round 0. A stopped run therefore cannot be continued at the round where it stopped.

Where the violations lie
------------------------

``scripts/drc_summary.py`` on J11's report after round 1 (27,883 entries) puts the densest 10 um bins at x 50 to 80 um and y 30 to 60 um, the writeback table's and tracker's compare logic, where J10's last rounds also lay.
The bins from x 60 to 80 um and y 40 to 60 um hold 2,882 entries.
Of the 1,230 signal and clock nets named in them, 373 are driven by scan flops, 219 by ``BUFx16f`` wire buffers of the broadcast compare inputs, 71 by ``XOR2x2`` and 62 by clock buffers.
The 20 um tile at x 60 to 80 um and y 40 to 60 um holds 299.8 um2 of cells in 400 um2, among them 250 scan flops, 247 ``XOR2x2`` and 209 buffers of ``BUFx12f`` and ``BUFx16f`` size.
Most of the ``BUFx12f`` there are the tree stage's buffers under the clock gate clones of writeback entries, about three ``BUFx12f`` for each clone net of 14 or 15 registers.

The placer cannot spread the logic further inside the outline: with its padding the movable cells fill 67.2% of the free core, so it raised the target density of 0.62 to 0.68 (GPL-0302), and the tiles below the macro rows reach 0.75 to 0.77 after global routing.

Not done
--------

No routed database of the frozen RTL exists on this machine, so nothing after detailed routing ran.
The gcd trials ran in a scratch folder outside the repository and are not part of the flow.
