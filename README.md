# marilia-dsb

The downstream snoop bridge of the accelerator's host coherent port, one for each quadrant of eight clusters.
It takes back-invalidate and read snoops from the host directory, checks each against its 32 snoop trackers and 64 pending writebacks, broadcasts it to the eight clusters and merges their replies into one response, with any dirty bytes, at one snoop a cycle and one 64-byte line every two cycles (32 GB/s at 1.0 GHz).
The clusters' own writebacks share the upstream channels and are forwarded to the host or merged into a racing snoop's response.
The block is hand-written SystemVerilog, implemented flat on ASAP7 with 18 `fakeregfile_64x64` macros by the project's own Yosys and OpenROAD scripts.

The RTL is frozen at commit 7c26195, which mends three defects of the freeze at 52a7930: the cluster enables seen differently by the reply check and the tracker's completion, the host credit counted one cycle early, and a request credit loop of four bridge registers. The outline was derived again at a3f3951 from the placed scan netlist of run J9.
Run J10 took the frozen RTL from synthesis to the GDS in the flow's own folder: detailed routing ended with no violation, and after the repair stage's Vt swaps the final stage's own extraction gives setup -44.5 ps at SS and hold -36.4 ps at FF.
The design is not signed off. The sign-off run started on J10's database ended with its machine before it finished, and the database was lost. On the present machine the router runs at about half J10's speed and one whole run takes about 9 hours, longer than a session, so run J14 routed the same global routes to round 5 (`make ROUTE_ROUNDS=5`) in 4 h 14 min and left 1,742 violations, half of them in the compare logic of the writeback table and tracker. J14 went on to the final stage (setup -44.6 ps at SS, hold -31.3 ps at FF, by the flow's own extraction) and a GDS. A second run of the router on J14's wires (J15) stopped in its round 2 on a pin without an access point and wrote nothing. The sign-off command judged J14's slack and slew (SJ14) and its power, IR drop, DRC, LVS and clocks (SJ15), each group alone: DRC and LVS find the router's leftover violations and shorts. No whole sign-off run of J14's database has been made.
The late change's stage ran on J14's final database through its patch, placement, repairs and incremental global routing (L9), with the worst new path at -91.6 ps on the global routes. Its detailed routing has not been run.

![Routed block of run J14](runs/layout_j14.png)

The routed block of run J14 (die 168.75 x 202.50 um) with the supply and signal wiring hidden: snoop-data macros in the upper row, writeback macros below.

## Targets and results

Runs are named as in the run table in `runs/`. Timing is at SS with 5% OCV and 30 ps setup uncertainty, and at FF for hold with 10 ps.
J10's routed timing figures are the flow's own, from its stage reports. The sign-off command timed J14's database in its slack and electrical groups alone (SJ14).

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Snoop to requests | at most 5 cycles | 4 | B13, d9d3d03 |
| Last reply to first data beat | at most 6 cycles | 5 | B13, d9d3d03 |
| Snoops accepted | 1.0 a cycle | 1.000 with every request credit returned 6 cycles after its request, the cluster's share of the credit loop | B13, d9d3d03 |
| Merged data | 32.0 GB/s | 32.0, with request credits as above | B13, d9d3d03 |
| Bench | every run passes | 16 of 16 items | B13, d9d3d03 |
| Coverage | 90% of lines and branches | 99.52% of lines, 98.74% of branches | B13, d9d3d03 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 and 20 of 20; survivor 6 changes no output, as the record of B1 says | B13, d9d3d03 |
| Protocol models | no error, each rejected variant fails | pass (the models keep their own small sizes) | M1, 3cc42a4 |
| Cells | about 50,000 planned, 100,000 ceiling | 95,447 synthesized (18,717 flops); 109,904 counted by the implementation check in the final database | J10, a3f3951 |
| Utilization at global placement | 56% with the scan netlist | 56.0%; 65.4% after global routing | J10, a3f3951 |
| Outline | rectangle 1.2 tall to 1 wide, die at most 36,394 um2 | 168.75 x 202.50 um, 34,172 um2 | J10, a3f3951 |
| Core clock, placed | no negative slack at SS | -159.8 ps after the repair stage (-469.9 ps before it), -166.8 ps after the tree with 3,462 hold buffers | J10, a3f3951 |
| Core clock, global routes | no negative slack at SS and FF | -60.0 ps at SS (total -0.68 ns) and -33.6 ps hold after repair with 553 hold buffers; -160.7 ps and -12.8 ps on the fresh routes | J10, a3f3951 |
| Core clock, routed | no negative slack at SS and FF | setup -44.6 ps (total -0.55 ns) after the repair stage's 306 Vt swaps, from -174.7 ps (total -7.94 ns); hold -31.3 ps (total -0.27 ns), by the final stage's own extraction of the database with 1,742 routing violations, and the same by the sign-off command's slack group (27 setup endpoints; hold 53 endpoints at FF, -11.0 ps at TT, -1.1 ps at SS); J10, routed clean: -44.5 ps and -36.4 ps | J14, c5dc75f; SJ14, 3718da9; J10, a3f3951 |
| Scan | chains of at most 500 flops | 44 chains of at most 435 flops, 18,717 in all, split by clock and stitched again after the tree; on the final netlist every chain shifts as traced, 563 cycles with no failure (`make check-scan`) | J14, c5dc75f, as J10 |
| Clock tree | one tree from `clk`, non-default rule on the trunk, 50 ps at the port registers | 3,526 clock buffers and 522 clock gates over 18,670 sinks; latency at SS 313.8 to 410.8 ps over the registers (skew 96.9 ps, J14; 98.2 ps in J10) and within 32.9 ps over the macros (`make check-implementation`); on J14's routed database the port registers lie within 41.2 ps of their mean arrival at SS, and 90 register clock pins are over the 60 ps clock slew limit at TT (SJ15) | J14, c5dc75f; SJ15, 7d0a10f |
| Global routing | signals M2-M7, M8-M9 power, no overflow | 0 tracks over, 50.24% of the capacity used, with 0.25 kept back on M2-M4 and 0.10 on M5-M7 and the trunk rule kept | J10, a3f3951 |
| Detailed routing | no violation | 1,742 after round 5, where J14 was bounded to end inside a session (4 h 14 min on 14 threads at a peak of 45.3 GB); 0 antenna violations by the router's check. A second run on J14's wires stopped in its round 2 on a pin without an access point (J15). J10 on a machine twice as fast: 0 after round 23 in 4 h 24 min | J14, c5dc75f; J15, 7d0a10f; J10, a3f3951 |
| DRC and LVS | clean | on J14's GDS, 44 DRC markers in 10 rules in the 72 of 357 windows that the deck ran on, all at x 60 to 72 um in the routing hot spot, and 206 shorts by LVS, where the router left 408 metal shorts | SJ15, 7d0a10f |
| Static IR drop | 3% per rail, with 1.2 mW a macro | 1.93% on `VSS`, 1.79% on `VDD` on J14's routed database, with a macro view that has neither internal power nor leakage, so that each macro counts at the 1.2 mW alone; 67.7 mW on the sustained workload | SJ15, 7d0a10f |
| SLVT cells | at most 32% | 7.0% of 109,904 cells (`make check-implementation`) | J14, c5dc75f, as J10 |
| Late change, function | the bench, coverage and mutants on the patched RTL | 16 of 16 items, 99.53% of lines, 98.75% of branches, mutants 28 of 30 and 20 of 20; survivors 6, as in the frozen design, and 17, a clock gate enable in the write stage that no port sequence was found to expose (`runs/b14_eco_mutants.rst`) | B14, 1173ccc |
| Late change, database | signs off at the same limits | through incremental global routing on J14's final database: 140 flops and 2,462 cells added, none moved, 3,344 nets routed again; worst path into a new flop -91.6 ps and from one +43.0 ps on the global routes, the block's worst -143.4 ps on frozen paths; not routed in detail | L9, 21b379e |
| Hand-off views | GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC for both designs | `make views` and `make eco-views` built on a routed database of the depth-48 design of the first freeze only | V1, af36fc3 |

Open items are listed with their figures in `signoff/pending`. The block is flat, so flat timing across a hierarchy does not apply.
Integration notes for the top are in `doc/integration.rst`.

The die area comes from J9's placed scan netlist: 14,516 um2 of cells, port buffers and taps and 4,213 um2 of macros need a core of 33,445 um2 at 56%, rounded to 3,085 sites by 742 rows (166.59 x 200.34 um) with a 1.08 um margin, which gives a die of 168.75 x 202.50 um, 34,172 um2; J10's own placement fills 56.0% of it.

## Status

Done: the specification, the interface, the review table, both protocol models, the full RTL at 32 trackers, frozen with the three mends, the self-checking bench with its reference model and a run for each mended defect, constraints for `func` and `shift`, every flow stage from synthesis to GDS with the scan swap, stitching and restitching after the tree, a repair stage on the extracted routed database, the own checks of floorplan, scan, reset and implementation with their planted faults, and J10, the frozen RTL routed in detail with no violation. The late change has its RTL and bench patches, which apply with `--fuzz=0` to the frozen RTL, and its sign-off configuration with a `[frozen]` table. The hand-off views are built by make for both designs, and the integration notes are written.

Open:
- Detailed routing of the mended layout holds 1,742 violations (J14). One whole run of the router takes about 9 hours on the present machine, longer than a session, and a stopped run cannot be continued, so J14 bounded it at round 5 (`ROUTE_ROUNDS`, default 35), with every count equal to J10's up to there (`runs/j14_bounded_route.rst`). `ROUTE_AGAIN` runs the router a second time on those wires, where its rounds 0 to 2 cost about 36 minutes each and lower nothing, so it gains from round 3 on. J15, the first such run on J14's wires, stopped in its round 2 on a scan input without an access point after 83 minutes (`runs/j15_second_run.rst`). Both routing stages now destroy such a net's wires and run again, which costs a new start of the router. Keeping more capacity back on M2 to M4 at global routing, to shorten the rounds, left overflow on M4 and M6 and slowed setup from -60.0 to -291.6 ps (P4), so it was not taken.
- No whole sign-off run of J10's or J14's database has been recorded. The one started on J10's (SJ10, on 10 cores) had passed the lock, size, structure, design, crossing, bench, placement, equivalence and coverage groups when the machine was shut down, and the rest, the timing, routing, DRC, LVS, IR, clock and electrical groups among them, had not reported. J10's database was lost with its machine. The rebuild on the present machine (J11) repeats J10 exactly up to global routing and through the router's first two rounds (85,607 and 35,576 violations), which took 50.4 and 73.8 minutes against J10's 24.6 and 35.6, so a whole run takes about 9 hours here and cannot end inside a session. Detailed routing was split into two stages to spread it over two sessions, but a second run of the router on the first two rounds' wires starts its rounds again from round 0: its rounds 0, 1 and 2 took 29.2, 32.8 and 29.2 minutes and each left the same 34,972 violations, and only its round 3 lowered it, to 6,917 after 40.8 minutes (J13, `runs/j12_second_stage.rst`). A stopped run cannot be continued at the round where it stopped, so detailed routing is one stage, with the second run of `ROUTE_AGAIN` as an option. The router also started its rounds over the whole block when it routed a repair's changed nets on a routed database (R4), so on this machine no stage that routes in detail, the timing ECO's and the late change's included, is expected to end inside a session unless its rounds are bounded as in J14.
- Setup misses by 44.6 ps at SS (total 0.55 ns) and hold by 31.3 ps at FF (total 0.27 ns) on J14's routed database after the repair stage, by the final stage's own extraction (J10: 44.5 ps and 36.4 ps). The worst setup endpoints are cluster 1's ingress registers (`done_valid`, `message_write`), the enables of writeback entry 40's clock gate clones and the writeback admission's `admitted_line`; the worst hold endpoints are a scan input in tracker entry 27, cluster 2's capture registers and the data pins of writeback macro 1. The repair stage swaps Vt only, which changes no wire; hold needs cells added. The timing ECO stage `make route-eco`, which adds hold buffers and sizes cells on the routed database and routes the changed nets again, is written and has not been run. On J11's database after the first routing stage, without the swaps, the sign-off command measured setup -161.1 ps at SS (302 endpoints) and hold -36.5 ps at FF (60 endpoints), and at SS -2.6 ps from the port `cl7_up_data[15]` (SJ11).
- Slew misses on J14's routed database: 1,554 pins over the 320 ps limit at SS, 363 at TT and 326 at FF, worst 660.7 ps at the SE pin of a writeback entry's clock gate clone, and no pin over its capacitance limit (SJ14). On J11's first-stage wires: 1,402 pins at SS and one flop output 0.28 fF over its capacitance limit at FF (SJ11). No stage repairs slew on the extracted wires; the timing ECO stage sizes cells for setup and adds hold buffers only.
- Clock slew at TT is over the 60 ps limit at 90 register clock pins on J14's routed database, worst 288.7 ps in tracker entry 27 (SJ15), where one leaf net under a clock gate clone carried 48.2 fF against about 16 fF on its neighbours on J11's first-stage wires (SJ11). The port registers lie within 41.2 ps of their mean arrival at SS, inside the 50 ps limit.
- DRC and LVS of J14's GDS fail on what the bounded router left (SJ15). The DRC deck ran on 72 of the die's 357 windows and found 44 markers in 10 spacing and bend rules, all between x 60 and 72 um, where the router's violations lie. LVS found 206 shorts between signal nets and with the supplies, from the router's 408 metal shorts. The kit has no antenna rules.
- The late change has not been routed in detail. On J14's final database its stage makes the patch (140 registers added, 3,390 renamed, 1,057 cells copied), places and repairs the new cells and routes them globally with no frozen cell moved (`runs/l6_eco_timing.rst`). The first run (L6) left the new paths 1.3 ns short on the global routes, since new gates lay at the mean of their neighbours and the repair saw only the placement estimate. With median placement, a second repair on the global routes and a buffer ahead of each frozen scan input, the worst new path is -91.6 ps (L9). The 2,462 cells added exceed the configuration's own goal of 2,000. The detailed routing of the stage reruns the router's rounds over the whole block, at about 36 minutes a round here.
- On the late change's RTL, mutant 17 (the reset term of cluster 7's beat-register clock gate enable in the write stage, inverted) survives beside mutant 6. No port sequence was found that exposes it, and a module-level proof outside the repository found the two copies equal after reset with the gates modelled as enables (B14), so no bench run was added.
- The hand-off views have been built only from the routed database of the depth-48 design of the first freeze (V1). The timing models leave out the port drivers and the derates, as `doc/integration.rst` states.
- The cell count is 95,447 after synthesis, against the planned 50,000; the size check's ceiling is 100,000.
- Release 1.0 has not been made: it needs one whole `make signoff` run from a clean checkout that passes.

## Building

| Command | What it does |
| --- | --- |
| `make ci` | the test command: the macro view's power check, which must fail on the kit's own view, bench, coverage and mutants by `signoff`, the flow through global placement, the floorplan and scan check with its planted-fault test, the reset check with its fault, the early sign-off run on the placed database, and the late change's bench and early sign-off run on its synthesized netlist |
| `make synth`, `floorplan`, `place`, `dplace` | the flow stages, each saved as `build/flow/<stage>.odb`; a stage reruns when the content of its inputs changes |
| `make cts`, `groute`, `route`, `route-repair`, `final`, `gds` | the stages from the clock tree to the GDS, saved the same way; detailed routing starts only from a global route without overflow and runs in one piece, about 4.5 hours on J10's machine and about 9 hours on the present one; `ROUTE_ROUNDS=N` stops the router after round N (counted from 0, default 35) here and in every stage that routes changed nets, leaving any violations in the database; `ROUTE_AGAIN=N` (default 0, none) adds `route-again`, a second run of the router on the routed wires to its round N, whose database the repair stage then reads, and `ROUTE_CLEAR="NET ..."` has that run destroy the named nets' wires first, for a net on which an earlier second run of the same database stopped without an access point; `route-repair` repairs setup by Vt swaps on the extracted routed database, changing no wire |
| `make route-eco` | the timing ECO on the repair stage's database: hold buffers and cell sizing on the extracted parasitics, the new and resized cells legalized with every other cell held, and the nets at them routed again, to `build/flow/route_eco.odb`. Written and not yet run; the final stage still reads the repair stage's database |
| `make reports`, `layout` | timing by path group, utilization, the placement picture and the floorplan check; the picture of the routed block. `flow/unit_image.tcl` draws the placement with registers coloured by unit, and `scripts/congestion_image.py` the global router's overflow from its congestion report. `scripts/tile_density.tcl`, `tile_growth.tcl` and `spot_cells.tcl` give a database's cell density by 20 um tile, the cells that a stage added to each tile, and the cells of one box |
| `make check-scan`, `check-reset`, `check-implementation` | the own checks: shift through every chain of the final netlist, four-state reset simulation in Icarus, and utilization, Vt mix, skew and insertion delay on the final database with its SPEF (`IMPL_DB=build/flow/place.odb IMPL_STAGE=place` for the placed one); each has a `-fault` target that must see it fail |
| `make signoff` | every stage to GDS, `signoff run signoff/dsb.toml`, the late change to its GDS with `signoff run signoff/dsb_eco.toml`, both designs' views and the own checks (hours, outside CI); only SIGNOFF PASS counts. `signoff run signoff/dsb.toml --only GROUPS -D stage=NAME --out DIR` judges some groups on the database of an earlier stage, such as `route` |
| `make views`, `eco-views` | the hand-off views of the frozen design in `build/views/dsb/` and of the late change in `build/views/dsb_eco/`: GDS, LEF abstract, netlists, SPEF, the written SDC of each mode and Liberty at SS, TT and FF, each corner in a session of its own (`VIEWS_DB` and `ECO_VIEWS_DB` name other databases) |
| `make model` | both Murphi models and their rejected variants (about 11 minutes, outside CI) |
| `make eco-rtl`, `eco-synth` | the late change: the patches in `eco/` applied to copies of the frozen RTL and bench under `build/eco`, with the design file `build/eco/design.json` that `signoff/dsb_eco.toml` reads, and the synthesis of the patched RTL to `build/eco/synth.v` |
| `make eco-groute`, `eco-final`, `eco` | the late change on the frozen database (`ECO_DB`, by default `build/flow/final.odb`): the patch made from the synthesized netlist with placement, repair and incremental global routing, then detailed routing and fill, and the GDS, in `build/eco`. `reports/eco_changes.txt` lists the cells added, removed and moved and the nets routed again. Run to incremental global routing on J14's final database (L9); detailed routing, fill and the GDS not yet run |

`make ci` took 23 min 12 s on a fresh clone with an empty HOME, beside a sign-off run of the bench, coverage and mutants (run C17), and 36 min 9 s beside the flow's global routing stage (C18). `build/` is a scratch folder. `NUM_CORES` (default 12) pins the OpenROAD thread count of every stage but detailed routing, which takes `ROUTE_CORES` (default 14). J10 took 77 minutes from synthesis to global routing on 12 threads and 4 h 24 min in detailed routing on 14, which peaked at 44.5 GB, so the router needs the machine to itself. On the machine of J11 the router's first two rounds took 126 minutes against J10's 60, at a peak of 45.7 GB. The whole sign-off run SG2 took 1 h 58 min on 14 cores, most of it in the constraint audits of the two modes and then the routing check.

Tools that the project needs: the machine's `signoff` command, which is the project's sign-off; Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, KLayout's Python module (`$PYTHON_EXE`) for the GDS, ImageMagick for the picture, and rumur (Debian package) for `make model`.
