SJ11: power, IR drop, slew and slack of the mended layout before its routing ends
=================================================================================

No routed database of the mended RTL exists on this machine, so the sign-off command judged J11's database after the first detailed-routing stage, in part:

::

   signoff run signoff/dsb.toml --only power,ir,clocks,electrical,slack -D stage=route_start -j 8

That database holds the mended RTL's placement, tree and power grid, which detailed routing does not change, and wires on every net after the router's rounds 0 and 1, with 35,576 violations left.
The repair stage's Vt swaps and the final stage's fillers are not in it.
The power analysis read the macro view that carries neither internal power nor leakage, so that each macro counts at the locked 1.2 mW alone.
An earlier run of the power and IR groups alone, with the database path written into a copy of the configuration, gave the same power and drop figures.

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - SJ11
   * - power on the sustained workload, TT
     - 67.65 mW (internal 27.50, switching 18.35, leakage 0.20, macros 21.61)
   * - pins annotated with activity
     - 100% of 416,958
   * - static drop on VSS
     - 2.12% (14.8 mV) at ``clkbuf_macro_14`` (138.73, 187.38)
   * - static drop on VDD
     - 1.91% (13.3 mV) at ``clkbuf_macro_14`` (138.73, 187.65)
   * - largest branch current
     - 0.83 mA on VSS, 0.75 mA on VDD

The macros' 21.61 mW is 18 times 1.2 mW plus 9 uW of switching on the nets that they drive.
The worst drop lies in the north band, at the end of a row that stops at the halo of a snoop-data macro.
Run J6, judged with each macro at 6.7 mW, had given 3.77% on VSS and 3.67% on VDD, with every branch over 1 mA above the two macro rows.
Both drops are within the 3% limit, and the command reported that nothing failed under the pending row for the IR group, so the row was removed.

Slew and capacitance
--------------------

1,402 pins are over the 320 ps slew limit at SS, 371 at TT and 352 at FF.
The worst is the SE pin of a clock gate clone of writeback entry 12 (``clone_1_u_wb_table.g_entry[12].u_gate.u_icg``), at 646 ps, and the rest are mostly data pins of the compare and select logic (A1, A2, B and B2 pins make up 827 of the 1,403 lines at SS).
At FF one flop output in tracker entry 16 drives 46.36 fF against its limit of 46.08.
The global-routing stage repairs slew with 20% in hand on its own estimate of the wires; no stage repairs slew on the extracted wires.

Clocks
------

The port registers lie within 40.6 ps of their mean arrival at SS (limit 50 ps), 35.8 ps at TT and FF.
Clock slew at TT is over the 60 ps limit at 88 of 18,717 register clock pins, worst 297.5 ps at tracker entry 27's ``entry_line[22]``.
Its leaf net, below the clock gate clone ``u_tracker.g_entry[27].u_gate.u_icg_clone3``, drives nine pins with 48.2 fF, where the same net of entry 19 carries 16.4 fF, and its wire adds 99 ps to that pin's arrival.
J6's finished routes had shown 311.6 ps at 81 pins, so the first stage's unfinished wires are unlikely to be the whole cause.

::

   OPEN  clocks       14 of 16 items passed, 5204 s
           fail slew/func/TT: 297.46 ps (at most 60), u_tracker.g_entry[27].entry_line[22]$_DFF_P_/CLK; 88 of 18717 pins over

Slack
-----

Without the repair stage's swaps, setup misses by 161.1 ps at SS, with 302 endpoints missing by 7.78 ns in all, worst from the writeback admission's ``admitted_line`` to the lookup's ``wb_tracker_match``.
Hold misses by 36.5 ps at FF (60 endpoints, 0.31 ns in all), worst at a scan input in tracker entry 27, by 16.3 ps at TT, and by 2.6 ps at SS from the port ``cl7_up_data[15]`` to cluster 7's capture register.

::

   PASS  power        4 of 4 items passed, 738 s
   OPEN  electrical   5 of 13 items passed, 872 s
           fail slew/func/SS: 1402 pins over; worst clone_1_u_wb_table.g_entry[12].u_gate.u_icg/SE 0.6464 ns (at most 0.32), _158908_/B1 0.6053 ns (at most 0.32)
   OPEN  slack        29 of 36 items passed, 874 s
           fail setup/func/SS: -0.16105 ns (at least 0), u_wb_admit.admitted_line[41]$_DFF_P_/QN to u_lookup.wb_tracker_match[16]$_DFF_P_/D; 302 of 40512 endpoints miss, by 7.778 ns in all
           fail hold/func/FF: -0.0365 ns (at least 0), u_tracker.g_entry[19].entry_line[41]$_DFF_P_/QN to u_tracker.g_entry[27].entry_line[22]$_DFF_P_/SI; 60 of 40506 endpoints miss, by 0.3097 ns in all
   FAIL  ir           2 of 3 items passed, 1050 s
           fail pending/*: nothing fails under the pending row dsb:ir: remove the row

Not judged
----------

The figures above belong to a database whose wires still break the routing rules, so they stand for the mended layout only until a routed database is judged.
The run judged no other group: routing, DRC, LVS, antennas and the rest were left out, since this database is not routed to the end.
The clock group took 87 minutes, most of it in the constraint audits of both modes.
