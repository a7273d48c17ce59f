# marilia-dsb

The downstream snoop bridge of the accelerator's host coherent port, one for each quadrant of eight clusters.
It takes back-invalidate and read snoops from the host directory, checks each against its 32 snoop trackers and 64 pending writebacks, broadcasts it to the eight clusters and merges their replies into one response, with any dirty bytes, at one snoop a cycle and one 64-byte line every two cycles (32 GB/s at 1.0 GHz).
The clusters' own writebacks share the upstream channels and are forwarded to the host or merged into a racing snoop's response.
The block is hand-written SystemVerilog, implemented flat on ASAP7 with 18 `fakeregfile_64x64` macros by the project's own Yosys and OpenROAD scripts.

The RTL is frozen at commit 7c26195, which mends three defects of the freeze at 52a7930 (the cluster enables seen differently by the reply check and the tracker's completion, the host credit counted one cycle early, and a request credit loop of four bridge registers), and the outline was derived again from its placed scan netlist at a3f3951. Earlier freezes were 52a7930, which added the register stage on the buffer write path (SR8), and 94674d5, with `TRACKER_DEPTH` at 32. The design is not signed off, and neither is the late change.
The mended RTL has been taken to global routing on its new outline (J10: no overflow, setup -60.0 ps with a total of -0.68 ns, hold -33.6 ps after repair) and has not been routed in detail, so every routed figure below is still J6's, on the netlist without the write register stage.
The depth-32 netlist has been placed on its own outline, taken through the clock tree, routed globally without overflow (runs H4, J3 and J5) and routed in detail to one violation, whose database the router wrote after its 35 rounds (J6, 2 h 54 min). The final stage, the GDS and most of the sign-off command's groups then ran on that database in a side folder, before any repair after detailed routing: LVS, the grid, antennas, structure, crossings, equivalence, gate-level simulation and power pass; setup (-290.4 ps at SS), hold (-11.3 ps at FF), clock slew, pin slew, IR drop (3.77%), one router violation and two DRC markers on the trunk's wires remain. Repair that routes again after detailed routing does not fit the machine (R4: the router grew to 38.5 GB at 20% of its first round and was killed out of memory), so the repair stage now repairs setup by Vt swaps alone, which change no wire: on J6's routed database it took setup from -290.4 to -178.3 ps by the final stage's own extraction (R8). The flow's own folder has been rerun to global routing with the grid of J6 and the tree and global-routing fixes of this round (J8) and has no final database yet.
The figures below that carry the run names G2 and SG2 were measured on the depth-48 design of the first freeze.

![Routed block of run J6](runs/layout_j6.png)

The routed depth-32 block of run J6 (die 166.05 x 199.26 um) with the supply and signal wiring hidden: snoop-data macros in the upper row, writeback macros below.

![Placement of run H2](runs/place_h2.png)

The depth-32 netlist after detailed placement in run H2 (die 166.05 x 199.26 um): snoop-data macros in the upper row, writeback macros below, registers coloured by unit (tracker green, writeback table yellow, cluster ingress cyan, write registers magenta, host output red).

## Targets and results

Runs are named as in the run table in `runs/`. Timing is at SS with 5% OCV and 30 ps setup uncertainty.
Figures of H1 to H4 come from their stage reports, on placement estimates with the signal wires raised to the ratio extracted in G2, or on global routes where the table says so.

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
| Cells | about 50,000 planned, 100,000 ceiling | 95,447 synthesized (18,717 flops) from the mended RTL (J10, a3f3951); 96,329 (18,711 flops) at 52a7930 with the write register stage, 93,242 (17,479 flops) without it; 111,056 after the tree, without it | S4, 52a7930; S2, 94674d5; H1, db05991 |
| Utilization at global placement | 56% with the scan netlist | 56.0%; 64.7% after the tree | J10, a3f3951 |
| Outline | rectangle 1.2 tall to 1 wide, die at most 36,394 um2 | 168.75 x 202.50 um, 34,172 um2 | J10, a3f3951 |
| Core clock, placed | no negative slack at SS | -96.1 ps after repair, -132.9 ps after the tree; in H1 the worst was a clock-gate enable behind the free-entry search | H2, e442aba |
| Core clock, global routes | no negative slack at SS and FF | -60.0 ps at SS (total -0.68 ns) and -33.6 ps hold after repair; -160.7 ps and -12.8 ps on the fresh routes | J10, a3f3951 |
| Core clock, routed | no negative slack at SS and FF | -178.3 ps at SS (total -59.7 ns) after the repair stage's 3,317 Vt swaps, from -290.4 ps; hold -11.3 ps at FF on 6 endpoints (final stage's extraction; the sign-off command reads -178.28 ps on 1,525 endpoints, SR8) | R8, 4fcdb16 on J6's routed database |
| Hold after the tree | 10 ps uncertainty | +0.1 ps after repair, with 865 hold buffers (3,803 in H4, 8,126 in F5) | J3, dc6d54f with its placement |
| Scan | chains of at most 500 flops | 44 chains of at most 405 flops, split by clock, stitched again after the tree; on the routed netlist every chain shifts as traced, 533 cycles with no failure (`make check-scan`) | J6, 15d5e0d |
| Clock tree | one tree from `clk`, non-default rule on the trunk, 50 ps at the port registers | port registers within 35.7 ps of the mean arrival at SS; clock slew 311.6 ps at TT on 81 register clock pins against 60 ps; trunk drawn 64 nm wide on M6 and M7, which the deck forbids; now drawn at the minimum width with double spacing and kept through global routing on its 70 nets (J8), not yet routed in detail | J6, 15d5e0d; J8, 53a0c93 |
| Global routing | signals M2-M7, M8-M9 power, no overflow | 0 tracks over, 50.24% of the capacity used, with 0.25 kept back on M2-M4 and 0.10 on M5-M7 and the trunk rule kept | J10, a3f3951 |
| Detailed routing | no violation | on the netlist without the write register stage, 1 after 35 rounds (85,496 after the first), a signal wire too close to the M3 landing of a rail-to-strap via stack, standing from round 32 as in J5; no open and no short among 109,947 signal nets. With the stage, 2,731 after round 10 (J6: 462 after round 9) and 1,690 after round 12, stopped in round 13 without a database | J6, 15d5e0d; J9, 52a7930 |
| DRC and LVS | clean | LVS: no short and no open among 109,949 nets, traced from the GDS since the kit has no LVS deck; DRC: 2 markers of M6.W.3 on a trunk wire in the 68 of 340 windows run | J6, 15d5e0d |
| Static IR drop | 3% per rail, with 1.2 mW a macro | not judged on the basis of the specification yet; 3.77% on VSS and 3.67% on VDD at the writeback row's macros with each macro at 6.7 mW, its view's own internal power on top of the 1.2 mW | J6, 15d5e0d |
| SLVT cells | at most 32% | 8.9% of 107,841 cells (`make check-implementation`) | J6, 15d5e0d |
| Late change, function | the bench, coverage and mutants on the patched RTL | 16 of 16 items, 99.54% of lines, 98.75% of branches, mutants 29 of 30 and 20 of 20 | L3, 123ca51 |
| Late change, database | signs off at the same limits | not applied, since the frozen design has no final database | |
| Hand-off views | GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC for both designs | `make views` and `make eco-views` built on a routed depth-48 database of G2 only | V1, af36fc3 |

Open items are listed with their figures in `signoff/pending`. The block is flat, so flat timing across a hierarchy does not apply.
No whole sign-off run has been made on the depth-32 design, because `make signoff` stops where the flow stops, in detailed routing. The frozen RTL (52a7930) has not been routed in detail, so the routed figures above are those of J6's netlist without the write register stage. Integration notes for the top are in `doc/integration.rst`.

The die area comes from the scan netlist at global placement: 13,958 um2 of cells, port buffers and taps and 4,213 um2 of macros fill 56% of a 32,448 um2 core, rounded to 3,035 sites by 730 rows (163.89 x 197.10 um) with a 1.08 um margin, which gives a die of 166.05 x 199.26 um, 33,087 um2 (run F8, 56.2% on H1's placement).

## Status

Done: the specification, the interface, the review table, both protocol models, the full RTL at 32 trackers, frozen, the self-checking bench with its reference model, constraints for `func` and `shift`, every flow stage from synthesis to GDS with the scan swap, stitching and restitching after the tree, a repair stage on the extracted routed database, and the own checks of floorplan, scan, reset and implementation with their planted faults. The late change has its RTL and bench patches, its sign-off configuration with a `[frozen]` table, and passes its bench, coverage and mutants (L1). The hand-off views are built by make for both designs, and the integration notes are written.

Open:
- Detailed routing leaves one violation after its 35 rounds (J6, as in J5 from round 32): M3 spacing between a signal wire and the M3 landing of a via stack from a VSS rail to an M5 strap. Global routing clears since the capacity kept back is set by layer (H4, after 3,387, 2,060 and 2,356 tracks over at 0.25 on every layer in H1 to H3), placement judged by the global router gives the lookup logic's western corner more room (J3), and the trunk rule no longer draws double width on M2 to M5 (J4). The repair stage no longer routes, since the router's rounds on a routed database do not fit the machine (R4); the via stacks' M3 landings beside the signal tracks are the next fix.
- Setup on the routed database is -178.3 ps at SS (total -59.7 ns) after the repair stage's Vt swaps, from -290.4 ps before them (R8 on J6's database, by the final stage's own extraction; TT and FF met setup before the swaps), worst from the writeback admission register to the lookup's match registers, and hold is -11.3 ps at FF on 6 endpoints. Repair that adds or moves cells after detailed routing needs the router again, and its first round on the 16,153 changed nets grew to 38.5 GB at 20% and was killed out of memory (R4, 8 threads; 49 GB at 14 threads in J6), so the stage swaps Vt only, which changes no wire, and stops if any other change remains: the resizer's last phase sized cells up (R5) and it swapped hold buffers for BUFx4 cells of another layout (R6), both now left out or undone; and the resizer destroys the wires of the nets at each cell that it swaps (8,158 nets in R7), so the stage applies its swaps to a fresh copy of the routed database and stops if any signal net lacks wires. Setup must therefore close before detailed routing, with margin for the 120 ps that J6 lost between its global routes and its extraction.
- The register stage on the buffer write path (S4) takes the write arbitration and the 8-way data select apart, which held 863 of SR8's 1,525 failing endpoints. Through the flow (J9) it takes setup on the global routes after repair from -192.2 ps (total -168.9 ns, J8) to -79.9 ps (total -3.9 ns), with no overflow, 116,632 cells and 68.1%; the placement stage's calibrated wire estimate reads -208.0 ps on the same database, worst now on the writeback admission select from cluster 3 and on the cluster data pins behind hold buffers at the pins. It adds 1,232 flops, and the utilization at global placement is 58.0%, at the edge of the floorplan check's 56 +- 2% on the fixed outline (the check passes). The tree stage inserted 4,211 hold buffers (J8: 1,255). Its detailed routing converged far more slowly than J6's (2,731 violations after round 10, against 462 after round 9) and was stopped in round 13 after 3 h 43 min with 1,690 left, without a database, so nothing after it has run on the frozen RTL. The router's worst bins lie in the writeback table's and tracker's address compare logic, which detailed placement left at 0.62 to 0.74 of the free area in 20 um tiles and into which the tree stage put 17 to 38 um2 of clock buffers a tile, mostly the BUFx12f root and first-level buffers of the sub-trees under the entries' clock gates and their clones, raising them to 0.73 to 0.83 (D2). Those buffers are the tree builder's root buffer: with a BUFx4f there, the stage adds 507 um2 of clock buffers instead of 779 and lowers the hot tiles by 0.02 to 0.04, but it also weakens the main tree's root and spreads the gated registers' arrivals from 86 to 157 ps (T4), so it was not adopted. Making only the buffers below the gates BUFx4f once the tree is built keeps the arrivals and lowers the tiles as much, with setup after the tree at -189.4 ps (total -25.0 ns, from -200.3 ps and -60.0 ns), but hold on its fresh global routes is -66.2 ps against J9's -27.4 ps and its repair there inserted 2,530 hold buffers against 341 (T5), so it was not adopted either. The next run sizes the tree's leaf buffers for their load and clones the entries' clock gates ahead of global placement, and is judged by these tiles at global routing before the router starts (`runs/j9_routing.rst`).
- Setup on the global routes is -192.2 ps after repair in J8 (total -168.9 ns, hold -61.0 ps), with the scan-enable repair after the gates' cloning and 20% of slew kept in hand, against -168.2 ps in J5 (total -78.1 ns, hold -41.3 ps); -107.6 ps in H4, and -166.1 ps on J3's fresh global route, 25 ps worse than H4's, since its placement had one timing-driven round. The worst classes after the tree are the cluster ingress to write-data paths, `host_dat_ready` to the host data registers behind a hold buffer, and the clock-gate enables, whose gates see their clock 150 to 170 ps before their registers because each gated net gets a subtree of its own (review row P-3). A tighter ABC target does not rebuild the free-entry search (S3). Gates driving their registers directly gained 12 ps of setup, 2,777 cells and 873 hold buffers but broke the clock slew limit at 24 registers a gate (C1).
- The clock tree meets the port registers' skew bar (35.7 ps at SS against 50 ps, J6), but clock slew at TT is 311.6 ps on 81 register clock pins against 60 ps. They hang on clock gate clones whose 16 to 18 registers spread over up to 64 by 82 um, since the tree stage splits a gate's registers by count alone; at the worst, one leaf buffer drives 52.3 fF. Bounding the clones at 40 um took them from 350 to 904 and cost 4,064 cells and 22 ps of setup after the tree without narrowing the arrivals (T1), so it was not adopted. The trunk was drawn 64 nm wide on M6 and M7, which the deck forbids (M6.W.3 and M7.W.3: no even multiple of the minimum width; the LEF's width table allows 32 and 160 nm), and J6's GDS shows two such markers; the tree stage now draws the trunk at the minimum width with double spacing, which has not been run.
- Static IR drop has not been judged on the specification's basis. The sign-off configuration now names a copy of the macro's typical view without its internal power (`make macro-lib`), so that each macro counts at the specification's 1.2 mW alone, and that needs the final database of the mended RTL. The last figure, 3.77% on VSS and 3.67% on VDD (J6), was judged with each macro at 6.7 mW: the writeback row's macros, where the drop peaks, and the snoop-data row's drew 0.121 W of the block's 0.169 W in the sign-off's power run; every supply branch over 1 mA lies above the two macro rows, nearly all of them on the M5-to-M6 vias, the M6 and M7 straps and the vias between those two. M7 straps above the macros lowered the own probe's drop by 6 to 12% but cost 110 to 150 ps of setup after the repair stage in each of three sizes (J7, Q2), since they take M7 tracks across the macro rows; the grid is back to J6's. The own probe puts its worst in the short rows between the macros, not at the macros, so it does not stand in for the sign-off figure.
- Pin slew is over its limit on 4,306 pins at SS on the unrepaired routed database (J6) and on 4,142 after the Vt swaps (sign-off run SR8 on R8), worst 0.83 ns at the SE pins of cloned clock gates, which the tree stage had cloned and moved after repairing the scan-enable tree; it now clones them first, and the global-routing stage keeps 20% of slew in hand (J8, not yet routed in detail).
- The late change has not been applied to the frozen database, since the frozen design has no final one yet. Its stage was run up to incremental global routing on a tree-stage database of the same netlist (run L2): 2,722 cells added, none moved, 3,785 nets routed again, and the new line bits' paths still miss setup after the stage's repair. Detailed routing, fill and the GDS of that stage have not run.
- The hand-off views have been built only from G2's routed depth-48 database. The timing models leave out the port drivers and the derates, as `doc/integration.rst` states.
- The cell count is 96,329 at the frozen depth with the write register stage (S4), against the planned 50,000; the size check's ceiling is 100,000.
- Release 1.0 has not been made: it needs one whole `make signoff` run from a clean checkout, and the flow has not yet reached its own final database.

## Building

| Command | What it does |
| --- | --- |
| `make ci` | the test command: bench, coverage and mutants by `signoff`, the flow through global placement, the floorplan and scan check with its planted-fault test, the reset check with its fault, the early sign-off run on the placed database, and the late change's bench and early sign-off run on its synthesized netlist |
| `make synth`, `floorplan`, `place`, `dplace` | the flow stages, each saved as `build/flow/<stage>.odb`; a stage reruns when the content of its inputs changes |
| `make cts`, `groute`, `route`, `route-repair`, `final`, `gds` | the stages from the clock tree to the GDS, saved the same way; detailed routing starts only from a global route without overflow, and `route-repair` repairs setup by Vt swaps on the extracted routed database, changing no wire |
| `make reports`, `layout` | timing by path group, utilization, the placement picture and the floorplan check; the picture of the routed block. `flow/unit_image.tcl` draws the placement with registers coloured by unit, and `scripts/congestion_image.py` the global router's overflow from its congestion report. `scripts/tile_density.tcl`, `tile_growth.tcl` and `spot_cells.tcl` give a database's cell density by 20 um tile, the cells that a stage added to each tile, and the cells of one box |
| `make check-scan`, `check-reset`, `check-implementation` | the own checks: shift through every chain of the final netlist, four-state reset simulation in Icarus, and utilization, Vt mix, skew and insertion delay on the final database with its SPEF (`IMPL_DB=build/flow/place.odb IMPL_STAGE=place` for the placed one); each has a `-fault` target that must see it fail |
| `make signoff` | every stage to GDS, `signoff run signoff/dsb.toml`, the late change to its GDS with `signoff run signoff/dsb_eco.toml`, both designs' views and the own checks (hours, outside CI); only SIGNOFF PASS counts |
| `make views`, `eco-views` | the hand-off views of the frozen design in `build/views/dsb/` and of the late change in `build/views/dsb_eco/`: GDS, LEF abstract, netlists, SPEF, the written SDC of each mode and Liberty at SS, TT and FF, each corner in a session of its own (`VIEWS_DB` and `ECO_VIEWS_DB` name other databases) |
| `make model` | both Murphi models and their rejected variants (about 11 minutes, outside CI) |
| `make eco-rtl`, `eco-synth` | the late change: the patches in `eco/` applied to copies of the frozen RTL and bench under `build/eco`, with the design file `build/eco/design.json` that `signoff/dsb_eco.toml` reads, and the synthesis of the patched RTL to `build/eco/synth.v` |
| `make eco-groute`, `eco-final`, `eco` | the late change on the frozen database (`ECO_DB`, by default `build/flow/final.odb`): the patch made from the synthesized netlist with placement, repair and incremental global routing, then detailed routing and fill, and the GDS, in `build/eco`. `reports/eco_changes.txt` lists the cells added, removed and moved and the nets routed again. Run so far up to incremental global routing, on a tree-stage database in place of the frozen final one |

`make ci` took 23 min 12 s on a fresh clone with an empty HOME, beside a sign-off run of the bench, coverage and mutants (run C17). `build/` is a scratch folder. `NUM_CORES` (default 12) pins the OpenROAD thread count of every stage but detailed routing, which takes `ROUTE_CORES` (default 14). Run H4 used 12 threads through global routing and 14 in detailed routing, which peaked at 43.1 GB (44.5 GB in J3, 47.6 GB in G2), so the router needs the machine to itself. The whole sign-off run SG2 took 1 h 58 min on 14 cores, most of it in the constraint audits of the two modes and then the routing check.

Tools that the project needs: the machine's `signoff` command, which is the project's sign-off; Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, KLayout's Python module (`$PYTHON_EXE`) for the GDS, ImageMagick for the picture, and rumur (Debian package) for `make model`.
