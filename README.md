# marilia-dsb

The downstream snoop bridge of the accelerator's host coherent port, one for each quadrant of eight clusters.
It takes back-invalidate and read snoops from the host directory, checks each against its 32 snoop trackers and 64 pending writebacks, broadcasts it to the eight clusters and merges their replies into one response, with any dirty bytes, at one snoop a cycle and one 64-byte line every two cycles (32 GB/s at 1.0 GHz).
The clusters' own writebacks share the upstream channels and are forwarded to the host or merged into a racing snoop's response.
The block is hand-written SystemVerilog, implemented flat on ASAP7 with 18 `fakeregfile_64x64` macros by the project's own Yosys and OpenROAD scripts.

The RTL is frozen at commit 7c26195, which mends three defects of the freeze at 52a7930: the cluster enables seen differently by the reply check and the tracker's completion, the host credit counted one cycle early, and a request credit loop of four bridge registers. The outline was derived again at a3f3951 from the placed scan netlist of run J9.
Run J10 took the frozen RTL from synthesis to the GDS in the flow's own folder: detailed routing ended with no violation, and after the repair stage's Vt swaps the final stage's own extraction gives setup -44.5 ps at SS and hold -36.4 ps at FF.
The design is not signed off. J10's and J14's databases were lost with their machines. J14 had routed the frozen RTL to the router's round 5 (`make ROUTE_ROUNDS=5`) with 1,742 violations left, half of them in the compare logic of the writeback table and tracker, since on its machine one whole run of the router took about 9 hours, longer than a session, and had reached the final stage (setup -44.6 ps at SS, hold -31.3 ps at FF, by the flow's own extraction) and a GDS. A whole sign-off run of J14's database (SJ16) passed every group that reported besides DRC, LVS, slack, slew and clock slew, which failed on what the bounded route left, and was cut off with its machine before its routing, goals and record groups reported. The present machine rebuilt the flow to global routing in J10's time and with J10's figures (J17). J18 then splits clock leaves whose registers spread over 40 um and repairs setup and hold a second time on the fresh global routes, which took the global routes from -60.0 ps setup and -33.6 ps hold to -11.0 ps and -11.5 ps. J18 went on to detailed routing bounded at round 5 in 2 h 18 min on the present machine, with 1,501 violations left against J14's 1,742, and to the final stage, whose own extraction gives setup -36.5 ps at SS and hold -25.9 ps at FF after 263 Vt swaps. The sign-off command has not read J18's database.
The late change's stage ran on J14's final database through its patch, placement, repairs and incremental global routing (L9), with the worst new path at -91.6 ps on the global routes. Its detailed routing has not been run.

![Routed block of run J14](runs/layout_j14.png)

The routed block of run J14 (die 168.75 x 202.50 um) with the supply and signal wiring hidden: snoop-data macros in the upper row, writeback macros below.

## Targets and results

Runs are named as in the run table in `runs/`. Timing is at SS with 5% OCV and 30 ps setup uncertainty, and at FF for hold with 10 ps.
J10's, J14's and J18's routed timing figures are the flow's own, from their stage reports. The sign-off command timed J14's database in its slack and electrical groups (SJ14, SJ16) and has not read J18's.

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
| Core clock, global routes | no negative slack at SS and FF | -11.0 ps at SS (total -22.0 ps) and -11.5 ps hold at FF, after a second repair on the fresh routes with 910 hold buffers in all; -121.8 ps and -94.8 ps on the first routes. J10 and J17, without the second repair and the split leaves: -60.0 ps (total -0.68 ns) and -33.6 ps | J18, aa877e5; J17, 89bcb3c |
| Core clock, routed | no negative slack at SS and FF | setup -36.5 ps (total -0.40 ns) after the repair stage's 263 Vt swaps, from -129.2 ps (total -4.62 ns); hold -25.9 ps (total -0.14 ns), by the final stage's own extraction of J18's database with 1,501 routing violations. J14: -44.6 ps and -31.3 ps, and the same by the sign-off command's slack group (27 setup endpoints; hold 53 endpoints at FF, -11.0 ps at TT, -1.1 ps at SS); J10, routed clean: -44.5 ps and -36.4 ps | J18, aa877e5; J14, c5dc75f; SJ14, 3718da9 |
| Scan | chains of at most 500 flops | 44 chains of at most 434 flops, 18,717 in all, split by clock and stitched again after the tree; on the final netlist every chain shifts as traced, 562 cycles with no failure (`make check-scan`) | J18, aa877e5 |
| Clock tree | one tree from `clk`, non-default rule on the trunk, 50 ps at the port registers | 3,526 clock buffers and 522 clock gates over 18,670 sinks; latency at SS 313.8 to 410.8 ps over the registers (skew 96.9 ps, J14; 98.2 ps in J10) and within 32.9 ps over the macros (`make check-implementation`); on J14's routed database the port registers lie within 41.2 ps of their mean arrival at SS, and 90 register clock pins are over the 60 ps clock slew limit at TT (SJ15) | J14, c5dc75f; SJ15, 7d0a10f |
| Global routing | signals M2-M7, M8-M9 power, no overflow | 0 tracks over, 50.33% of the capacity used, with 0.25 kept back on M2-M4 and 0.10 on M5-M7 and the trunk rule kept, and no congestion left by the incremental route after the second repair | J18, aa877e5 |
| Detailed routing | no violation | 1,501 after round 5, where J18 was bounded to end inside a session (2 h 18 min on 14 threads at a peak of 45.5 GB); 0 antenna violations by the router's check. J14 on a slower machine: 1,742 after round 5 in 4 h 14 min; a second run on J14's wires stopped in its round 2 on a pin without an access point (J15, J16). J10: 0 after round 23 in 4 h 24 min | J18, aa877e5; J14, c5dc75f; J15, 7d0a10f; J10, a3f3951 |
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
- Detailed routing of the mended layout holds 1,501 violations (J18), a third of them in the compare logic of the writeback table and tracker (x 60 to 80 um) and another cluster at x 20 to 40 um, y 40 to 70 um (`runs/j18_leaves_repair.rst`). A whole run of the router is longer than a session on the machines used since J10 (J10: 4 h 24 min to round 23; here round 0 took 31.1 minutes against J10's 24.6), and a stopped run cannot be continued, so J14 and J18 bounded it at round 5 (`ROUTE_ROUNDS`, default 35). `ROUTE_AGAIN` runs the router a second time on those wires, where its rounds 0 to 2 cost about 36 minutes each on J14's machine and lowered nothing, and J15 and J16 stopped in their round 2 on scan inputs without an access point (`runs/j15_second_run.rst`, `runs/j16_second_run.rst`); `ROUTE_CLEAR` destroys named nets' wires before such a run. Keeping more capacity back on M2 to M4 at global routing, to shorten the rounds, left overflow on M4 and M6 and slowed setup from -60.0 to -291.6 ps (P4), so it was not taken.
- No whole sign-off run of a routed database of the frozen RTL has been recorded. SJ10, on J10's database, had passed the lock, size, structure, design, crossing, bench, placement, equivalence and coverage groups when its machine was shut down. SJ16, on J14's database and GDS, passed every group that reported besides DRC, LVS, slack, slew and clock slew, with the bench's 16 items and the gate-level simulation's 24 among them, and was cut off with its machine before its routing, levels, goals, faults and record groups reported (`runs/sj16_whole_run.rst`). A second run of the router on routed wires starts its rounds again from round 0, and its rounds 0 to 2 lower nothing (J13, J15, J16), so detailed routing is one stage, with the second run of `ROUTE_AGAIN` as an option. The router also started its rounds over the whole block when it routed a repair's changed nets on a routed database (R4), so a stage that routes in detail, the timing ECO's and the late change's included, costs most of a whole run unless its rounds are bounded as in J14.
- Setup missed by 44.6 ps at SS (total 0.55 ns) and hold by 31.3 ps at FF (total 0.27 ns) on J14's routed database after the repair stage, by the final stage's own extraction and by the sign-off command (SJ14, SJ16); J10's gave 44.5 ps and 36.4 ps. The worst setup endpoints were cluster 1's ingress registers (`done_valid`, `message_write`), the enables of writeback entry 40's clock gate clones and the writeback admission's `admitted_line`; the worst hold endpoints a scan input in tracker entry 27, cluster 2's capture registers and the data pins of writeback macro 1. J17 showed that the global-routing stage's last fresh route undid its repair, from -16.0 ps setup and +5.0 ps hold to -60.0 ps and -33.6 ps, with the worst hold miss on a clock leaf that spread over 134 um. J18 repairs again on the fresh routes and keeps those guides, and ends the stage at -11.0 ps and -11.5 ps (`runs/j18_leaves_repair.rst`). The repair stage after detailed routing swaps Vt only and adds no cell, and the timing ECO stage `make route-eco`, which adds hold buffers and sizes cells on the routed database and routes the changed nets again, is written and has not been run.
- Slew misses on J14's routed database: 1,554 pins over the 320 ps limit at SS, 363 at TT and 326 at FF, worst 660.7 ps at the SE pin of a writeback entry's clock gate clone, and no pin over its capacitance limit (SJ14). On J11's first-stage wires: 1,402 pins at SS and one flop output 0.28 fF over its capacitance limit at FF (SJ11). No stage repairs slew on the extracted wires; the timing ECO stage sizes cells for setup and adds hold buffers only.
- Clock slew at TT was over the 60 ps limit at 90 register clock pins on J14's routed database, worst 288.7 ps in tracker entry 27 (SJ15, SJ16), where one leaf net under a clock gate clone carried 48.2 fF against about 16 fF on its neighbours (SJ11). The tree builder had split the registers of such a clone into leaves up to 134 um wide. The tree stage now gives each group of a leaf's registers that spreads over 40 um a sibling buffer (J18), which took the worst register clock slew at TT on the tree's own estimate from 92.8 to 47.5 ps. On J18's extracted wires a probe with the kit's TT Liberty, outside the sign-off command, found no register clock pin over 60 ps (worst 55.1 ps); the command's clock group has not read that database. On J18's global routes the gated registers' clock latency at SS spreads from 356.0 to 509.3 ps, against J17's 350.5 to 451.8 ps. The port registers lay within 41.2 ps of their mean arrival at SS on J14's database, inside the 50 ps limit.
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
| `make cts`, `groute`, `route`, `route-repair`, `final`, `gds` | the stages from the clock tree to the GDS, saved the same way; detailed routing starts only from a global route without overflow or congestion left by the stage's last incremental route, and runs in one piece, about 4.5 hours on J10's machine and about 9 hours on J14's; `ROUTE_ROUNDS=N` stops the router after round N (counted from 0, default 35) here and in every stage that routes changed nets, leaving any violations in the database; `ROUTE_AGAIN=N` (default 0, none) adds `route-again`, a second run of the router on the routed wires to its round N, whose database the repair stage then reads, and `ROUTE_CLEAR="NET ..."` has that run destroy the named nets' wires first, for a net on which an earlier second run of the same database stopped without an access point; `route-repair` repairs setup by Vt swaps on the extracted routed database, changing no wire |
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
