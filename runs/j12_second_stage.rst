J12 and J13: the second detailed-routing stage on J11's first stage
==================================================================

``make gds`` (J12) and later ``make route`` (J13) ran the second detailed-routing stage (``flow/droute.tcl``) on J11's ``route_start.odb``, on 14 threads, in the same build folder and on the same machine as J11.
Every earlier stage was current by its key and did not run again.
Neither run was let finish, since neither could end inside the session, and neither wrote a database. J11's ``route_start.odb`` was left as it was.

The router read the first stage's wires, ran pin access and track assignment again and began its rounds from round 0, as on the small example design.
J12 was stopped at 50% of its round 0, after 17.6 minutes, with small trials on the example design running beside it.
J13 ran alone on the machine and was stopped 5 minutes into its round 4, 137 minutes after the router started, so that the session could end:

.. list-table::
   :header-rows: 1

   * - Round
     - J11 first stage (J10 from round 2), violations after it
     - first-run time (min)
     - J13 second stage, violations after it
     - J13 time (min)
   * - 0
     - 85,607
     - 50.4
     - 34,972
     - 29.2
   * - 1
     - 35,576
     - 73.8
     - 34,972
     - 32.8
   * - 2
     - 37,855 in J10
     - 58 (J10's 28.4 at J11's factor)
     - 34,972
     - 29.2
   * - 3
     - 7,964 in J10
     - 40 (J10's 19.3 at J11's factor)
     - 6,917
     - 40.8

The second stage's round 0 took 58% of the first stage's and left about as many violations as the first stage had left after round 1. Its rounds 1 and 2, which in a whole run still reroute every net as round 0 does, left exactly the same count, and only round 3, the first that works around the violations, lowered it, to about where J10 stood after its round 3.
Its memory peaked at 45.6 GB, against 44.7 GB in the first stage, on a machine of 47 GB.
The second stage thus spent about 91 minutes coming back to where the first stage had stopped, and then went on much as a whole run does.
From J10's later rounds at J11's factor, the rest would have taken about five more hours, so the two stages together take longer than one run, and neither the second stage nor one whole run (about 9 hours) fits in a session here.
Detailed routing is therefore one stage again, as J10 ran it (``flow/droute.tcl`` reads the global routes).

Continuing instead of starting again
------------------------------------

Two more ways to continue a stopped run were tried on the platform's gcd example, on a database written after the router's rounds 0 and 1 with 11 violations in its report:

- ``drt::check_drc`` after ``detailed_route -single_step_dr`` found the 11 violations, but the steps that rip up only around violations (``drt::detailed_route_step_drt`` with ripup mode 0) still changed nothing, and the report after them held the same 11. The check does not give the router the violations that those steps work from.
- A step in the incremental ripup mode (3) ended in a segmentation fault.

Only a step that rips up every net works on a freshly read database, so a stopped run cannot be continued at the round where it stopped.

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
