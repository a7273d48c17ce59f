SJ15: power, IR drop, DRC, LVS and clocks of J14's layout
=========================================================

``signoff run signoff/dsb.toml --only clocks,power,ir,drc,lvs --out build/signoff-sj15 -j 8`` read J14's final database and GDS, with the sign-off configuration of commit 7d0a10f and the macro view without power of its own (``make macro-lib``), beside the late change's runs L9 and the CI run C25.

Power and IR drop
-----------------

Both groups passed.
The block draws 67.7 mW on the sustained workload, about what SJ11 gave on J11's placement and first-stage wires (67.65 mW).
The static drop is 1.93% on ``VSS`` (13.5 mV) and 1.79% on ``VDD`` (12.5 mV), against 2.12% and 1.91% in SJ11, worst at (138.7, 187.4) um beside the macro clock buffer ``clkbuf_macro_14`` in the north band.
No supply branch carries more than 0.83 mA.

DRC
---

The deck ran on 72 of the die's 357 windows, as the command draws them, and left 64,186 markers in 15 rules that stock blocks break too unjudged.
It found 44 markers in 10 other rules:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
   * - M4.S.2, horizontal spacing between M4
     - 18
   * - V4.S.1-2-3
     - 6
   * - M4.AUX.3, M4 may not bend
     - 4
   * - M4.S.1
     - 4
   * - M5.S.2
     - 4
   * - M6.S.2, M7.S.2, V6.S.1-2-3
     - 2 each
   * - M2.S.6, V5.S.1-2-3
     - 1 each

Every marker lies between x 59 and 72 um and y 27 and 89 um, the bins where J14's router, stopped after round 5, left most of its 1,742 violations.

LVS
---

The group failed with 206 shorts, such as ``VSS`` to ``net20741`` to ``net20941`` and ``VDD`` to ``_014991_`` to ``_016763_`` to ``_061137_``.
The router's own report lists 408 metal shorts and 19 cut shorts among J14's violations, so the shorts are the bounded route's, and the kit has no LVS deck of its own: the command traced the GDS's metal and vias to the cells' pins.
The other six LVS items passed.

Clocks
------

The group ran for 5,150 s, most of it in the constraint audits of the two modes, and 14 of its 16 items passed.
Clock slew at TT is over the 60 ps limit at 90 of the 18,717 register clock pins in both modes, worst 288.7 ps at tracker entry 27's ``entry_line[22]``, the same pin as in SJ11 (88 pins, 297.5 ps).
The port registers lie within 41.2 ps of their mean arrival at SS (limit 50 ps), the register skew is 95.3 ps, and the mean latency of ``clk`` at SS is 350.9 ps.
