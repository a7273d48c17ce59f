J19: the router resumed on its own routed wires
===============================================

The machine was replaced again between sessions, and J18's databases with it.
One run of the router takes longer than a session here, and a second plain run on routed wires spends its rounds 0 to 2 coming back to the count it started from (J13, J15, J16), so a bounded route could never be carried on.
J19 rebuilt the flow at commit dc2a471, whose routing stages resume the router's own schedule at any round on routed wires.

Resuming the router
-------------------

The router runs its rounds from a fixed table of 65 rows (worker size, offset, maze iterations, costs, marker decay, rip-up mode, guide flag), which no command prints.
``scripts/router_schedule.py`` reads it from the router's memory under gdb, at the first call of its search-and-repair step, and the rows are kept in ``flow/route_resume.tcl``.
Rounds 0 to 2 rip up every net in every worker, round 3 is the first to rip up only at violations, and from round 17 on every eighth round rips up all nets again, in smaller workers from round 25.

A router started with ``-single_step_dr`` on a database takes one row at a time from ``drt::step_dr`` and writes its wires back at ``drt::step_end``.
Started on routed wires, it has no record of their violations, so a round that rips up only at violations changes nothing: on the platform's ``gcd`` routed to round 1 (11 violations by ``drt::check_drc_cmd``), four such rounds left the 11 as they were.
One round in mode 3 (incremental) keeps the wires, routes nets that have none and finds the violations, after which the rows of the schedule repair them.
On the same database the incremental round found 13 violations and the schedule's round 3 took them to none, as a plain second run did only after its rounds 0 to 2.
The incremental round must have no offset: started with round 2's offset of -5 the router failed an assertion in ``FlexDR::initDR_mergeBoundaryPin``.
With the wires of three nets destroyed first, the resumed run routed them in its incremental round and left no net without wires.

``ROUTE_AGAIN`` now lists end rounds, and each is a stage ``route_to<N>`` that reads the stage before it, so a bounded route can be carried on stage by stage and session by session while the build folder stands.
The timing ECO and the late change route their changed nets the same way, with the incremental round followed by rounds 3 to ``ROUTE_ROUNDS``.

Rebuild to global routing
-------------------------

``make groute`` rebuilt every stage from synthesis on 12 threads in 95.6 minutes (211 s for synthesis, 35 s and 87 s for the floorplan and grid, 656 s for placement, 1,084 s for the repair stage, 52 s for detailed placement, 734 s for the tree and 2,878 s for global routing), beside the CI run C28.
Every figure is J18's: 114,130 cells and -167.7 ps with hold +1.6 ps after the tree, and on the global routes setup -11.0 ps (total -22.0 ps), hold -11.5 ps, 116,935 cells at 66.0% and no overflow, with 50.33% of the capacity used.

Detailed routing to round 5
---------------------------

``make route ROUTE_ROUNDS=5`` followed on 14 threads, alone on the machine, and repeated J18's counts round by round, ending with 1,501 violations of the same types in the same bins (x 20 to 40 um, y 40 to 70 um, and x 60 to 80 um).
It took 7,740 s at a peak of 44.97 GB, against J18's 8,407 s.

.. list-table::
   :header-rows: 1

   * - Round
     - Violations after it
     - Time (min)
     - J18: time (min)
   * - 0
     - 84,281
     - 25.9
     - 31.1
   * - 1
     - 34,227
     - 35.2
     - 42.4
   * - 2
     - 35,995
     - 30.4
     - 31.6
   * - 3
     - 6,961
     - 20.3
     - 18.4
   * - 4
     - 2,958
     - 8.8
     - 8.7
   * - 5
     - 1,501
     - 6.5
     - 6.0

Resumed to round 9
------------------

``make gds ROUTE_ROUNDS=5 ROUTE_AGAIN=9`` then resumed the router on J19's routed wires at round 6, on 14 threads, and went on through the repair and final stages.
The incremental round stopped twice on a pin without an access point (DRT-1231), at 20% and then after 30% of its workers: the D pin of writeback entry 2's ``entry_line[18]`` (net ``u_lookup.wb_line[18]``) and the SE pin of entry 35's ``entry_line[10]`` (net ``net23359``).
Each time the stage destroyed the net's wires and started the run again, which cost about 15 minutes in all; J15 and J16 had stopped the same way in round 2 of a plain second run.
The third start went through:

.. list-table::
   :header-rows: 1

   * - Round
     - Violations after it
     - Time (min)
     - J10: violations
   * - incremental
     - 2,715
     - 21.0
     -
   * - 6
     - 1,681
     - 21.1
     - 1,130
   * - 7
     - 1,387
     - 4.3
     - 842
   * - 8
     - 1,249
     - 4.5
     - 694
   * - 9
     - 1,168
     - 4.5
     - 469

The incremental round counts 2,715 violations on wires that the first run's round 5 had left with 1,501, since it checks every worker afresh and routes the two destroyed nets again; on ``gcd`` it likewise counted 13 where the router had reported 9.
Round 6 then takes most of the time of a normal round 3, and from round 7 on each round takes about 4.5 minutes and lowers the count by 6 to 18%, more slowly than J10's uninterrupted rounds, which kept the history of their markers.
The stage took 4,392 s (73 min) at a peak of 46.7 GB, close to the machine's 47 GB, and the router's antenna check found no violation.

``scripts/drc_summary.py`` on the report of round 9:

::

   type                       M1     M2     M3     M4     M5     M6     M7     V2     V3     V4     V5     V6
   Cut Short                   0      0      0      0      0      0      0      6      1      1      0      0
   Lef58CutSpacingTable        0      0      0      0      0      0      0      0     55     22      2      2
   Lef58EolKeepOut             0    183     90    134     24      3      3      0      0      0      0      0
   Lef58SpacingEndOfLine       0     38     28     25      3      1      1      0      0      0      0      0
   Metal Spacing               5    192     80     29     12      1      1      0      0      0      0      0
   Short                       0     81     79     48     15      3      0      0      0      0      0      0
   densest 10 um bins (x, y of the lower left corner in um):
     ( 60,  50) 343
     ( 20,  40) 165
     ( 60,  30) 85

The compare logic at x 60 to 80 um, y 30 to 70 um holds 562 of the 1,168, and the cluster at x 20 to 40 um, y 40 to 70 um 262.
Clock nets are still among those named most often (``delaynet_71_clk`` 32, ``delaynet_106_clk`` 26).

Repair and final stages
-----------------------

The repair stage read the extracted routed database at setup -135.0 ps (total -4.61 ns) and hold -25.6 ps (total -0.13 ns), where J18's had read -129.2 ps and -25.9 ps at round 5, and swapped 267 cells for another Vt after undoing 4 swaps to cells of another layout (319 s).
The final stage's own extraction gives the same setup as J18's and a little better hold, in 455 s, and ``flow/gds.py`` wrote the GDS with no error:

::

   setup wns    -36.5 ps, tns     -398.0 ps
   hold  wns    -25.6 ps, tns     -130.9 ps

``make check-implementation`` on the final database and its SPEF passed its checks: 6.7% SLVT of 111,444 cells, 3,852 clock buffers and 522 clock gates over 18,670 sinks, and every register and macro clock pin with an arrival.
The register clock latency at SS runs from 320.3 to 500.8 ps (skew 180.6 ps), against 313.8 to 410.8 ps on J14's database (96.9 ps), while the macros lie within 29.7 ps.
The late arrivals are the gated registers behind the sibling leaf buffers of the tree stage, whose spread J18 had already shown on its global routes; neither the specification nor the plan sets a limit on it, and hold at FF reads -25.6 ps against J14's -31.3 ps.
``make check-scan`` on J19's final netlist traced 44 chains of 18,717 flops, the longest of 434, and shifted 562 cycles through them with no failure.

Sign-off command on the final database
--------------------------------------

``signoff run signoff/dsb.toml --only slack,electrical --out build/signoff-sj17 -j 8`` (run SJ17, 12 minutes) gives the final stage's worst figures:

::

   fail setup/func/SS: -0.036472 ns, g_cluster[1].u_cluster_in.control_second to g_cluster[1].u_cluster_in.message_write; 32 of 40512 endpoints miss, by 0.4712 ns in all
   fail hold/func/FF: -0.025649 ns, u_tracker.g_entry[10].entry_opcode[1] to u_tracker.g_entry[26].entry_line[40]/SI; 18 of 40506 endpoints miss, by 0.1281 ns in all
   fail hold/func/SS: -0.001669 ns, u_host_in.snoop_line[34] to u_tracker.g_entry[25].entry_line[13]/SI; 1 of 40506 endpoints miss
   fail slew/func/SS: 1336 pins over; worst _119735_/A 0.6515 ns (at most 0.32)
   fail slew/func/TT: 396 pins over
   fail slew/func/FF: 358 pins over

The shift mode gives the same lines. No capacitance item failed. J14's database had given -44.6 ps, -31.3 ps and 1,554 slew pins at SS (SJ14).

What is left
------------

The layout still has 1,168 routing violations, and the rounds from 7 on lowered the count by 6 to 18% each. J10, routed without a break, had 469 after its round 9 and needed 14 more rounds (109 minutes on its machine); J19's count at the same round is 2.5 times that.
Each resumed stage meets pins without an access point anew. With ``-no_pin_access`` the router takes the access points stored in the database by the first run, which the wires were routed to: on ``gcd`` a resumed run so made went from 13 violations to none, but it has not been tried on this block, and a stage that adds cells (the timing ECO, the late change) needs the access of its new pins computed.
The sign-off command has read J19's database only in its slack and electrical groups, and a stage resumed on it needs the build folder, which a replaced machine loses.



