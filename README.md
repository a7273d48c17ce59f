# marilia-dsb

The downstream snoop bridge of the accelerator's host coherent port, one for each quadrant of eight clusters.
It takes back-invalidate and read snoops from the host directory, checks each against its 48 snoop trackers and 64 pending writebacks, broadcasts it to the eight clusters and merges their replies into one response, with any dirty bytes, at one snoop a cycle and one 64-byte line every two cycles (32 GB/s at 1.0 GHz).
The clusters' own writebacks share the upstream channels and are forwarded to the host or merged into a racing snoop's response.
The block is hand-written SystemVerilog, implemented flat on ASAP7 with 18 `fakeregfile_64x64` macros by the project's own Yosys and OpenROAD scripts.

The RTL is frozen at commit aa5471c, as *Specification of the downstream snoop bridge* states under RTL freeze. The design is not signed off.
Run G1 took the frozen RTL through every stage to a GDS. The whole sign-off run on it (SG1) fails on the items in `signoff/pending`, and it was stopped before ten of its groups had reported.
Its detailed routing stopped after the router's first two rounds with 194,658 violations, and its timing has not been repaired since the clock tree.

![Layout of run G1](runs/layout_g1.png)

The routed block of run G1 (die 174.15 x 208.98 um): snoop-data macros in the upper row, writeback macros below, host north, clusters west and east.

## Targets and results

Runs are named as in the run table in `runs/`. Timing is at SS with 5% OCV and 30 ps setup uncertainty.
Figures marked G1 come from the stage reports of run G1, and those marked SG1 from the whole sign-off run on it.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock, placed | within about 5% of 1.0 ns at SS, ideal clocks | setup WNS -8.2 ps, TNS -80.6 ps, after detailed placement | G1, a37c66f |
| Core clock, routed | no negative slack at SS and FF | setup -225.9 ps at SS in `func` (2,868 endpoints, TNS -206 ns), met at TT and FF and in `shift`; no repair after the tree | SG1, a37c66f |
| Hold at FF | 10 ps uncertainty | -51.1 ps at FF in both modes (1,228 endpoints), worst on scan shift paths | SG1, a37c66f |
| Snoop to requests | at most 5 cycles | 4 | B4, c89b9ce |
| Last reply to first data beat | at most 6 cycles | 5 | B4, c89b9ce |
| Snoops accepted | 1.0 a cycle | 1.000 | B4, c89b9ce |
| Merged data | 32.0 GB/s | 32.0 | B4, c89b9ce |
| Cells | about 50,000 planned, 100,000 ceiling | 105,915 synthesized (19,394 flops), size check passes; 127,686 routed | SG1, G1, a37c66f |
| Utilization at global placement | 56% with the scan netlist | 56.1% (59.8% with the placer's buffers), 64.1% routed | G1, a37c66f |
| Outline | rectangle 1.2 tall to 1 wide | die 174.15 x 208.98 um, 36,394 um2 | F7, G1 |
| SLVT cells | at most 32% | 5.0% at global placement, 6.1% routed | G1, a37c66f |
| Scan | chains of at most 500 flops | 44 chains, at most 450 flops, split by clock; every chain shifts in the final netlist (578 cycles, no failure) | G1, a37c66f |
| Clock tree | one tree from `clk`, non-default rule on the trunk | 3,490 buffers; registers at 344.5 to 507.0 ps (SS, extracted), macros at 271.8 to 360.7 ps; the rule is taken off before global routing | G1, a37c66f |
| Routing | signals M2-M7, M8-M9 power, no overflow | 83 global overflows; 194,658 violations after two rounds of detailed routing | G1, a37c66f |
| DRC and LVS | clean | routing check fails on the unfinished routes; DRC breaks 16 rules in the 76 windows checked; LVS finds 1,190 shorts | SG1, a37c66f |
| Static IR drop | 3% per rail | not judged: SG1 was stopped before the ir group reported | SG1, a37c66f |
| Bench | every run passes | 16 of 16 items | SG1, a37c66f |
| Coverage | 90% of lines and branches | passes (99.51% lines, 99.03% branches in B4) | SG1, a37c66f |
| Mutants | 85% of 30, 70% of 20 in control | passes, survivors 6 and 107 as in B4 (29 of 30, 19 of 20) | SG1, a37c66f |
| Protocol models | no error, each rejected variant fails | pass | M1, 3cc42a4 |

Open items are listed with their figures in `signoff/pending`. The block is flat, so flat timing across a hierarchy does not apply.

The die area comes from the scan netlist at global placement: 15,741 um2 of cells, port buffers and taps and 4,213 um2 of macros fill 56% of a 35,632 um2 core, rounded to 3,185 sites by 766 rows (171.99 x 206.82 um) with a 1.08 um margin, which gives a die of 174.15 x 208.98 um, 36,394 um2 (run F7, confirmed on G1's placement).

## Status

Done: the specification, the interface, the review table, both protocol models, the full RTL at 48 trackers, frozen, the self-checking bench with its reference model, constraints for `func` and `shift`, every flow stage to GDS with the scan swap and stitching, and the own checks of floorplan, scan, reset and implementation with their planted faults. One pass (G1) reached a GDS and a whole sign-off run.

Open:
- Detailed routing. G1's router was stopped after two rounds, with 194,658 violations left. DRC and LVS fail on them.
- The rest of the sign-off run. SG1 was stopped after 50 minutes, before sdc, constrained, exceptions, routing, ir, clocks, goals, faults, levels and record had reported, so `runs/signoff.csv` does not exist yet.
- Timing after the tree. Global routing had 83 overflows and read setup -163.7 ps and hold -54.8 ps on propagated clocks. Repair on global-route parasitics reroutes at every buffer and did not finish a pass, so setup and hold are left to a repair on the extracted routed database, which has not been written yet.
- The trunk's non-default rule is taken off before global routing, because the router could not keep it (run F5).
- The cell count is about twice the planned 50,000. The size check passes with 95,354 logic cells against the limits' 100,000 (run S1).
- The late change.

## Building

| Command | What it does |
| --- | --- |
| `make ci` | the test command: bench, coverage and mutants by `signoff`, the flow through global placement, the floorplan and scan check with its planted-fault test, the reset check with its fault, and the early sign-off run on the placed database |
| `make synth`, `floorplan`, `place`, `dplace` | the flow stages, each saved as `build/flow/<stage>.odb`; a stage reruns when the content of its inputs changes |
| `make cts`, `groute`, `route`, `final`, `gds` | the stages from the clock tree to the GDS, saved the same way |
| `make reports`, `layout` | timing by path group, utilization, the placement picture and the floorplan check; the picture of the routed block |
| `make check-scan`, `check-reset`, `check-implementation` | the own checks: shift through every chain of the final netlist, four-state reset simulation in Icarus, and utilization, Vt mix, skew and insertion delay on the final database with its SPEF (`IMPL_DB=build/flow/place.odb IMPL_STAGE=place` for the placed one); each has a `-fault` target that must see it fail |
| `make signoff` | every stage to GDS, `signoff run signoff/dsb.toml` and the own checks (hours, outside CI); only SIGNOFF PASS counts |
| `make model` | both Murphi models and their rejected variants (about 11 minutes, outside CI) |

`make ci` took 18 min 47 s on a fresh clone beside a clock-tree run (run C4). `build/` is a scratch folder. `NUM_CORES` (default 8) pins the OpenROAD thread count. Run G1 used 12 threads up to the clock tree and 14 from global routing on, and its detailed routing needed 47 GB, so it needs the machine to itself.

Tools that the project needs: the machine's `signoff` command, which is the project's sign-off; Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, KLayout's Python module (`$PYTHON_EXE`) for the GDS, ImageMagick for the picture, and rumur (Debian package) for `make model`.
