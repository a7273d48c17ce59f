P4: more capacity kept back on M2 to M4 at global routing
=========================================================

Detailed routing of the mended layout takes about 9 hours on the present machine (J11, J13).
Most of its violations lie on the lower layers: after round 0 of J11, 45,900 of the 85,607 were on M2, 20,000 on M3 and 11,600 on M4, while M5 to M7 held 4,600.
The global routes that guide it used M2 at 62.2% and M3 at 69.0% of their capacity, and M7 at 22.4%.
Keeping more capacity back on the lower layers should move wires up and leave M2 and M3 to the pin access, which would shorten the router's rounds.

The trial read J11's global-routing database, whose netlist and placement are J10's, and routed it again from scratch as the stage's last route does (30 rounds, 10% critical nets), with three settings in place of 0.25 on M2 to M4 and 0.10 on M5 to M7.
Each ran in a scratch folder, on 14 threads (P4a) and 4 threads (P4b, P4c), beside one another.

.. list-table::
   :header-rows: 1

   * - Run
     - Kept back on M2, M3, M4, M5 to M7
     - Result after 30 rounds
   * - J10, J11
     - 0.25, 0.25, 0.25, 0.10
     - no overflow after 11 rounds; 1,716,684 um of wire; setup -60.0 ps (total -0.68 ns), hold -33.6 ps
   * - P4a
     - 0.45, 0.40, 0.30, 0.10
     - overflow left; the router then took the trunk rule off a clock net (GRT-0273) and started its rounds again, and it was stopped
   * - P4b
     - 0.35, 0.30, 0.25, 0.10
     - 17 tracks over on M4 and M6; 1,787,758 um of wire (+4.1%); setup -291.6 ps (total -133.4 ns), hold -74.3 ps
   * - P4c
     - 0.40, 0.35, 0.25, 0.05
     - as P4a, stopped

P4b's table, against the stage's last route in J10:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              594521        372356           62.63%             0 /  0 /  0
   M3              971324        697428           71.80%             0 /  0 /  0
   M4              805536        465884           57.84%             1 /  0 / 10
   M5              932754        531963           57.03%             0 /  0 /  0
   M6              770955        337343           43.76%             1 /  0 /  7
   M7              725089        205045           28.28%             0 /  0 /  0

M2's demand fell by only 16% (442,620 to 372,356) and M3's by 4%, since most of it is the pins' own access, which no other layer can take.
The rest moved to M4 and M6 rather than up, and detours made the wires longer and the critical paths slower.
The setting is not taken: global routing keeps 0.25 on M2 to M4 and 0.10 above.
None of the three was given to the detailed router.
