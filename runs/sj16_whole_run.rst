SJ16: a whole sign-off run of J14's layout, cut off with its machine
=====================================================================

``signoff run signoff/dsb.toml -j 12 --record --out build/signoff-sj16`` read J14's final database and GDS, with the sign-off configuration of commit b8989cd and the macro view without power of its own (``make macro-lib``), beside the router run J16 and the CI run C26.
It was the first run of every group on the mended layout.
The machine was shut down while the routing group was still checking strips of the die, more than 3 hours after the start, and the run's folder, its log and J14's databases went with the machine.
The figures below are those that the run had printed by then; the groups levels, goals, faults, routing and record had not reported, so the run wrote no ``runs/signoff.csv`` and is not a sign-off.

Groups that had reported
------------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Outcome
     - What it printed
   * - lock, design, placement, grid, crossings, macros, parasitics, corners, rtl, constrained, exceptions, sdc
     - pass
     -
   * - size
     - pass
     - in 74 s
   * - structure
     - pass
     - with its notes: 156 constant outputs and 111 unread inputs listed
   * - bench
     - pass
     - 16 of 16 items
   * - equiv, coverage
     - pass
     -
   * - mutants
     - pass
     - survivor 6, the one known since run B1
   * - gatesim
     - pass
     - 24 of 24
   * - power, ir
     - pass
     - as in SJ15
   * - frozen, rebuilt, antenna
     - not applicable
     - as the command printed them; the kit has no antenna rules
   * - lvs
     - open
     - 206 shorts, as in SJ15
   * - electrical
     - open
     - 1,554, 363 and 326 pins over the slew limit at SS, TT and FF, worst 660.7 ps, as in SJ14
   * - slack
     - open
     - setup -44.6 ps at SS (27 endpoints); hold -31.3 ps at FF (53 endpoints), -11.0 ps at TT (8), -1.1 ps at SS (1), as in SJ14
   * - drc
     - open
     - 44 markers in 10 rules in 72 of the 357 windows, as in SJ15
   * - clocks
     - open
     - 14 of 16 items; clock slew at TT over 60 ps at 90 of the 18,717 register clock pins, worst 288.7 ps, as in SJ15; 5,612 s

Every figure that the groups printed equals the one that the same group gave in SJ14 or SJ15 on the same database, so this run adds the groups that SJ14 and SJ15 had not run on the mended layout, and each of those that reported passed.
