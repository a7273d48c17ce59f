# marilia-dsb

The downstream snoop bridge of the accelerator's host coherent port, one for each quadrant of eight clusters.
It takes back-invalidate and read snoops from the host directory, checks each against its 32 snoop trackers and 64 pending writebacks, broadcasts it to the eight clusters and merges their replies into one response, with any dirty bytes, at one snoop a cycle and one 64-byte line every two cycles (32 GB/s at 1.0 GHz).
The clusters' own writebacks share the upstream channels and are forwarded to the host or merged into a racing snoop's response.
The block is hand-written SystemVerilog, implemented flat on ASAP7 with 18 `fakeregfile_64x64` macros by the project's own Yosys and OpenROAD scripts.

The RTL is frozen at commit 7c26195, which mends three defects of the freeze at 52a7930: the cluster enables seen differently by the reply check and the tracker's completion, the host credit counted one cycle early, and a request credit loop of four bridge registers. The outline was derived at a3f3951 from the placed scan netlist of run J9.

The design is not signed off. The last layout of the frozen RTL that was routed with no violation is J10's, built at commit a3f3951. It reached a GDS, and its final stage's own extraction gives setup -44.5 ps at SS and hold -36.4 ps at FF, but it has no sign-off run, and its database was lost with its machine.
One run of the router takes longer than a session on the machines used since (J10: 4 h 24 min to round 23), so the router is bounded with `ROUTE_ROUNDS` and resumed on its routed wires by later stages with `ROUTE_AGAIN`.
The newest layout is J19's, built from synthesis at commit dc2a471 in the flow's own folder. Its router was bounded at round 5 (1,501 violations) and resumed to round 9, which leaves 1,168 violations, and after the repair stage's 267 Vt swaps its final stage's own extraction gives setup -36.5 ps at SS and hold -25.6 ps at FF. It has a GDS. The sign-off command's slack and electrical groups have read it (SJ17), and no other group has.
The late change has run through incremental global routing on an earlier final database (L9) and has not been routed in detail.

![Routed block of run J19](runs/layout_j19.png)

The routed block of run J19 (die 168.75 x 202.50 um) with the supply and signal wiring hidden: snoop-data macros in the upper row, writeback macros below.

## Targets and results

Runs are named as in the run table in `runs/`. Timing is at SS with 5% OCV and 30 ps setup uncertainty, and at FF for hold with 10 ps.
J10's, J14's and J19's routed timing figures are the flow's own, from their stage reports. The sign-off command's slack and electrical groups read J19's database (SJ17) and gave the same worst slack as the final stage.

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
| Cells | about 50,000 planned, 100,000 ceiling | 95,447 synthesized (18,717 flops); 111,444 counted by the implementation check in the final database | J10, a3f3951; J19, dc2a471 |
| Utilization at global placement | 56% with the scan netlist | 56.0%; 65.4% after global routing | J10, a3f3951 |
| Outline | rectangle 1.2 tall to 1 wide, die at most 36,394 um2 | 168.75 x 202.50 um, 34,172 um2 | J10, a3f3951 |
| Core clock, placed | no negative slack at SS | -159.8 ps after the repair stage (-469.9 ps before it), -166.8 ps after the tree with 3,462 hold buffers | J10, a3f3951 |
| Core clock, global routes | no negative slack at SS and FF | -11.0 ps at SS (total -22.0 ps) and -11.5 ps hold at FF, after a second repair on the fresh routes with 910 hold buffers in all | J19, dc2a471, as J18 |
| Core clock, routed | no negative slack at SS and FF | setup -36.5 ps at SS on 32 endpoints (0.47 ns in all) after the repair stage's 267 Vt swaps, from -135.0 ps by the flow's extraction; hold -25.6 ps at FF on 18 endpoints (0.13 ns) and -1.7 ps at SS on one, on a database with 1,168 routing violations; the final stage's own extraction gives the same worst figures | SJ17, 4597e27; J19, dc2a471 |
| Scan | chains of at most 500 flops | 44 chains of at most 434 flops, 18,717 in all, split by clock and stitched again after the tree; on the final netlist every chain shifts as traced, 562 cycles with no failure (`make check-scan`) | J19, dc2a471 |
| Clock tree | one tree from `clk`, non-default rule on the trunk, 50 ps at the port registers | 3,852 clock buffers and 522 clock gates over 18,670 sinks; latency at SS 320.3 to 500.8 ps over the registers (skew 180.6 ps) and within 29.7 ps over the macros (`make check-implementation`); on J14's routed database the port registers lie within 41.2 ps of their mean arrival at SS, and 90 register clock pins are over the 60 ps clock slew limit at TT (SJ15) | J19, dc2a471; SJ15, 7d0a10f |
| Global routing | signals M2-M7, M8-M9 power, no overflow | 0 tracks over, 50.33% of the capacity used, with 0.25 kept back on M2-M4 and 0.10 on M5-M7 and the trunk rule kept, and no congestion left by the incremental route after the second repair | J19, dc2a471, as J18 |
| Detailed routing | no violation | 1,168 after round 9: the router bounded at round 5 (1,501 violations, 2 h 9 min on 14 threads) and resumed to round 9 in a second stage (73 min, peak 46.7 GB); 0 antenna violations by the router's check. J10: 0 after round 23 in 4 h 24 min | J19, dc2a471; J10, a3f3951 |
| DRC and LVS | clean | on J14's GDS, 44 DRC markers in 10 rules in the 72 of 357 windows that the deck ran on, all at x 60 to 72 um in the routing hot spot, and 206 shorts by LVS, where the router left 408 metal shorts | SJ15, 7d0a10f |
| Static IR drop | 3% per rail, with 1.2 mW a macro | 1.93% on `VSS`, 1.79% on `VDD` on J14's routed database, with a macro view that has neither internal power nor leakage, so that each macro counts at the 1.2 mW alone; 67.7 mW on the sustained workload | SJ15, 7d0a10f |
| SLVT cells | at most 32% | 6.7% of 111,444 cells (`make check-implementation`) | J19, dc2a471 |
| Late change, function | the bench, coverage and mutants on the patched RTL | 16 of 16 items, 99.53% of lines, 98.75% of branches, mutants 28 of 30 and 20 of 20; survivors 6, as in the frozen design, and 17, a clock gate enable in the write stage that no port sequence was found to expose (`runs/b14_eco_mutants.rst`) | B14, 1173ccc |
| Late change, database | signs off at the same limits | through incremental global routing on J14's final database: 140 flops and 2,462 cells added, none moved, 3,344 nets routed again; worst path into a new flop -91.6 ps and from one +43.0 ps on the global routes, the block's worst -143.4 ps on frozen paths; not routed in detail | L9, 21b379e |
| Hand-off views | GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC for both designs | `make views` and `make eco-views` built on a routed database of the depth-48 design of the first freeze only | V1, af36fc3 |

Open items are listed with their figures in `signoff/pending`. The block is flat, so flat timing across a hierarchy does not apply.
Integration notes for the top are in `doc/integration.rst`.

The die area comes from J9's placed scan netlist: 14,516 um2 of cells, port buffers and taps and 4,213 um2 of macros need a core of 33,445 um2 at 56%, rounded to 3,085 sites by 742 rows (166.59 x 200.34 um) with a 1.08 um margin, which gives a die of 168.75 x 202.50 um, 34,172 um2; J10's own placement fills 56.0% of it.

## Status

Done: the specification, the interface, the review table, both protocol models, the full RTL at 32 trackers, frozen with the three mends, the self-checking bench with its reference model and a run for each mended defect, constraints for `func` and `shift`, every flow stage from synthesis to GDS with the scan swap, stitching and restitching after the tree, a repair stage on the extracted routed database, the own checks of floorplan, scan, reset and implementation with their planted faults, and J10, the frozen RTL routed in detail with no violation. The late change has its RTL and bench patches, which apply with `--fuzz=0` to the frozen RTL, and its sign-off configuration with a `[frozen]` table. The hand-off views are built by make for both designs, and the integration notes are written.

Open:
- Detailed routing of J19's layout holds 1,168 violations after round 9, 562 of them in the compare logic of the writeback table and tracker (x 60 to 80 um, y 30 to 70 um) and 262 at x 20 to 40 um, y 40 to 70 um (`runs/j19_resumed_route.rst`). J10 needed 23 rounds, 4 h 24 min on its machine, longer than a session here. Each resumed stage spends one incremental round (21 minutes in J19) finding the violations again, and starts over for each pin without an access point that the router meets (twice in J19, about 15 minutes).
- No whole sign-off run of a routed database of the frozen RTL has been recorded. The last, SJ16 on J14's database and GDS, passed every group that reported besides DRC, LVS, slack, slew and clock slew, and was cut off with its machine before its routing, levels, goals, faults and record groups reported (`runs/sj16_whole_run.rst`).
- Setup misses by 36.5 ps at SS on 32 endpoints (0.47 ns in all), worst into cluster 1's `message_write`, and hold by 25.6 ps at FF on 18 endpoints, worst at scan inputs of the tracker, on J19's routed database after the repair stage's 267 Vt swaps (SJ17; -135.0 ps before the swaps by the flow's extraction). The repair stage swaps Vt only and adds no cell, and the timing ECO stage `make route-eco`, which adds hold buffers and sizes cells on the routed database, is written and has not been run.
- Slew on J19's routed database: 1,336 pins over the 320 ps limit at SS, 396 at TT and 358 at FF, worst 651.5 ps at SS, and no capacitance item failed (SJ17). No stage repairs slew on the extracted wires.
- Clock slew at TT was last judged by the sign-off command on J14's routed database: 90 register clock pins over the 60 ps limit, worst 288.7 ps in tracker entry 27, on a clock leaf whose registers spread over 134 um (SJ15). The tree stage now splits such leaves, and on J18's extracted wires a probe with the kit's TT Liberty, outside the sign-off command, found no register clock pin over 60 ps (worst 55.1 ps). The port registers lay within 41.2 ps of their mean arrival at SS on J14's database, inside the 50 ps limit.
- DRC and LVS were last run on J14's GDS, whose router had been stopped at round 5 (SJ15): 44 DRC markers in 10 spacing and bend rules in the 72 of 357 windows that the deck ran on, all between x 60 and 72 um where the router's violations lay, and 206 shorts by LVS from the router's 408 metal shorts. The kit has no antenna rules.
- The late change has not been routed in detail. On J14's final database its stage made the patch (140 registers added, 3,390 renamed, 1,057 cells copied), placed and repaired the new cells and routed them globally with no frozen cell moved, with the worst new path at -91.6 ps (L9, `runs/l6_eco_timing.rst`). Its 2,462 added cells exceed the configuration's own goal of 2,000.
- On the late change's RTL, mutant 17 (the reset term of cluster 7's beat-register clock gate enable in the write stage, inverted) survives beside mutant 6. No port sequence was found that exposes it, and a module-level proof outside the repository found the two copies equal after reset with the gates modelled as enables (B14), so no bench run was added.
- The hand-off views have been built only from the routed database of the depth-48 design of the first freeze (V1). The timing models leave out the port drivers and the derates, as `doc/integration.rst` states.
- The cell count is 95,447 after synthesis, against the planned 50,000; the size check's ceiling is 100,000.
- Release 1.0 has not been made: it needs one whole `make signoff` run from a clean checkout that passes.

## Building

| Command | What it does |
| --- | --- |
| `make ci` | the test command: the macro view's power check, which must fail on the kit's own view, bench, coverage and mutants by `signoff`, the flow through global placement, the floorplan and scan check with its planted-fault test, the reset check with its fault, the early sign-off run on the placed database, and the late change's bench and early sign-off run on its synthesized netlist |
| `make synth`, `floorplan`, `place`, `dplace` | the flow stages, each saved as `build/flow/<stage>.odb`; a stage reruns when the content of its inputs changes |
| `make cts`, `groute`, `route`, `route-again`, `route-repair`, `final`, `gds` | the stages from the clock tree to the GDS, saved the same way; detailed routing starts only from a global route without overflow or congestion left by the stage's last incremental route; `ROUTE_ROUNDS=N` stops the router after round N (counted from 0, default 35) and leaves any violations in the database; `ROUTE_AGAIN="N ..."` (default none) adds a stage `route_to<N>` for each end round, which resumes the router's schedule on the wires of the stage before it after one incremental round that finds their violations, and the repair stage reads the last of them; `ROUTE_CLEAR="NET ..."` has the first resumed stage destroy the named nets' wires first; `route-repair` repairs setup by Vt swaps on the extracted routed database, changing no wire. The router's schedule is kept in `flow/route_resume.tcl`, read from the router by `scripts/router_schedule.py` |
| `make route-eco` | the timing ECO on the repair stage's database: hold buffers and cell sizing on the extracted parasitics, the new and resized cells legalized with every other cell held, and the nets at them routed again from the router's round 3 to `ROUTE_ROUNDS`, to `build/flow/route_eco.odb`. Written and not yet run; the final stage still reads the repair stage's database |
| `make reports`, `layout` | timing by path group, utilization, the placement picture and the floorplan check; the picture of the routed block. `flow/unit_image.tcl` draws the placement with registers coloured by unit, and `scripts/congestion_image.py` the global router's overflow from its congestion report. `scripts/tile_density.tcl`, `tile_growth.tcl` and `spot_cells.tcl` give a database's cell density by 20 um tile, the cells that a stage added to each tile, and the cells of one box |
| `make check-scan`, `check-reset`, `check-implementation` | the own checks: shift through every chain of the final netlist, four-state reset simulation in Icarus, and utilization, Vt mix, skew and insertion delay on the final database with its SPEF (`IMPL_DB=build/flow/place.odb IMPL_STAGE=place` for the placed one); each has a `-fault` target that must see it fail |
| `make signoff` | every stage to GDS, `signoff run signoff/dsb.toml`, the late change to its GDS with `signoff run signoff/dsb_eco.toml`, both designs' views and the own checks (hours, outside CI); only SIGNOFF PASS counts. `signoff run signoff/dsb.toml --only GROUPS -D stage=NAME --out DIR` judges some groups on the database of an earlier stage, such as `route` |
| `make views`, `eco-views` | the hand-off views of the frozen design in `build/views/dsb/` and of the late change in `build/views/dsb_eco/`: GDS, LEF abstract, netlists, SPEF, the written SDC of each mode and Liberty at SS, TT and FF, each corner in a session of its own (`VIEWS_DB` and `ECO_VIEWS_DB` name other databases) |
| `make model` | both Murphi models and their rejected variants (about 11 minutes, outside CI) |
| `make eco-rtl`, `eco-synth` | the late change: the patches in `eco/` applied to copies of the frozen RTL and bench under `build/eco`, with the design file `build/eco/design.json` that `signoff/dsb_eco.toml` reads, and the synthesis of the patched RTL to `build/eco/synth.v` |
| `make eco-groute`, `eco-final`, `eco` | the late change on the frozen database (`ECO_DB`, by default `build/flow/final.odb`): the patch made from the synthesized netlist with placement, repair and incremental global routing, then detailed routing of the changed nets from the router's round 3 to `ROUTE_ROUNDS`, fill, and the GDS, in `build/eco`. `reports/eco_changes.txt` lists the cells added, removed and moved and the nets routed again. Run to incremental global routing on J14's final database (L9); detailed routing, fill and the GDS not yet run |

`make ci` took 23 min 12 s on a fresh clone with an empty HOME, beside a sign-off run of the bench, coverage and mutants (run C17), and 36 min 9 s beside the flow's global routing stage (C18). `build/` is a scratch folder. `NUM_CORES` (default 12) pins the OpenROAD thread count of every stage but detailed routing, which takes `ROUTE_CORES` (default 14). J10 took 77 minutes from synthesis to global routing on 12 threads and 4 h 24 min in detailed routing on 14, which peaked at 44.5 GB, so the router needs the machine to itself. On the machine of J11 the router's first two rounds took 126 minutes against J10's 60, at a peak of 45.7 GB. The whole sign-off run SG2 took 1 h 58 min on 14 cores, most of it in the constraint audits of the two modes and then the routing check.

Tools that the project needs: the machine's `signoff` command, which is the project's sign-off; Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, KLayout's Python module (`$PYTHON_EXE`) for the GDS, ImageMagick for the picture, rumur (Debian package) for `make model`, and gdb, only to read the router's schedule again after a change of OpenROAD.
