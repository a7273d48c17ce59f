# marilia-dsb

The downstream snoop bridge of the accelerator's host coherent port, one for each quadrant of eight clusters.
It takes back-invalidate and read snoops from the host directory, checks each against its 48 snoop trackers and 64 pending writebacks, broadcasts it to the eight clusters and merges their replies into one response, with any dirty bytes, at one snoop a cycle and one 64-byte line every two cycles (32 GB/s at 1.0 GHz).
The clusters' own writebacks share the upstream channels and are forwarded to the host or merged into a racing snoop's response.
The block is hand-written SystemVerilog, implemented flat on ASAP7 with 18 `fakeregfile_64x64` macros by the project's own Yosys and OpenROAD scripts.

The RTL is frozen at commit aa5471c, as *Specification of the downstream snoop bridge* states under RTL freeze. The design is not signed off.
Run G2 took the frozen RTL through every stage to a GDS, and the whole sign-off run on it (SG2) reported every group. Seven groups fail on the items in `signoff/pending`, and two more failed only on pending rows left from an earlier run, which are now removed.
Its detailed routing stopped after the router's first two rounds with 190,592 violations, and its timing has not been repaired since the clock tree.

![Layout of run G2](runs/layout_g2.png)

The routed block of run G2 (die 174.15 x 208.98 um): snoop-data macros in the upper row, writeback macros below, host north, clusters west and east.

## Targets and results

Runs are named as in the run table in `runs/`. Timing is at SS with 5% OCV and 30 ps setup uncertainty.
Figures marked G2 come from the stage reports and the own checks of run G2, and those marked SG2 from the whole sign-off run on it.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock, placed | within about 5% of 1.0 ns at SS, ideal clocks | setup WNS -8.2 ps, TNS -80.6 ps, after detailed placement | G2, c21e693 |
| Core clock, routed | no negative slack at SS and FF | setup -353.4 ps at SS in `func` (2,366 endpoints, TNS -127.4 ns) and -118.5 ps at TT (4 endpoints), met at FF and in `shift`; no repair after the tree | SG2, 683aee0 |
| Hold at FF | 10 ps uncertainty | -50.8 ps at FF in both modes (1,233 endpoints), worst on scan shift paths; -45.8 ps at TT (406) and -38.1 ps at SS (117) | SG2, 683aee0 |
| Snoop to requests | at most 5 cycles | 4 | SG2, 683aee0 |
| Last reply to first data beat | at most 6 cycles | 5 | SG2, 683aee0 |
| Snoops accepted | 1.0 a cycle | 1.000 | SG2, 683aee0 |
| Merged data | 32.0 GB/s | 32.0 | SG2, 683aee0 |
| Cells | about 50,000 planned, 100,000 ceiling | 105,915 synthesized (19,394 flops), size check passes; 127,708 routed | SG2, G2 |
| Utilization at global placement | 56% with the scan netlist | 56.1% (59.8% with the placer's buffers), 64.1% routed | G2, c21e693 |
| Outline | rectangle 1.2 tall to 1 wide | die 174.15 x 208.98 um, 36,394 um2 | F7, G2 |
| SLVT cells | at most 32% | 6.5% of 122,118 cells, routed | G2, c21e693 |
| Scan | chains of at most 500 flops | 44 chains, at most 450 flops, split by clock; every chain shifts in the final netlist (578 cycles, no failure) | G2, c21e693 |
| Clock tree | one tree from `clk`, non-default rule on the trunk | 3,490 buffers; registers at 336.8 to 466.9 ps (SS, extracted, skew 130.0 ps), macros at 271.2 to 368.1 ps; the rule is taken off before global routing; sign-off's clock check fails on port skew (52.9 ps against 50) and clock slew at TT | G2, SG2 |
| Routing | signals M2-M7, M8-M9 power, no overflow | 67 global overflows; 190,592 violations after two rounds of detailed routing | G2, c21e693 |
| DRC and LVS | clean | routing check finds 46,735 shorts and 96,259 rule markers, no open; DRC breaks 16 rules in the 76 windows checked; LVS finds 1,164 shorts | SG2, 683aee0 |
| Static IR drop | 3% per rail | 3.60% on VDD and 3.59% on VSS, worst at the writeback buffer's macros | SG2, 683aee0 |
| Port buffers | a buffer at every digital port | passes, with the scan outputs' buffers | SG2, 683aee0 |
| Bench | every run passes | 16 of 16 items, and 24 of 24 on the synthesized and final netlists | SG2, 683aee0 |
| Coverage | 90% of lines and branches | 99.51% of lines, 99.03% of branches | SG2, 683aee0 |
| Mutants | 85% of 30, 70% of 20 in control | passes, 29 of 30 and 20 of 20; survivor 6 changes no output, as the record of B1 says | SG2, 683aee0 |
| Protocol models | no error, each rejected variant fails | pass | M1, 3cc42a4 |

Open items are listed with their figures in `signoff/pending`. The block is flat, so flat timing across a hierarchy does not apply.

The die area comes from the scan netlist at global placement: 15,741 um2 of cells, port buffers and taps and 4,213 um2 of macros fill 56% of a 35,632 um2 core, rounded to 3,185 sites by 766 rows (171.99 x 206.82 um) with a 1.08 um margin, which gives a die of 174.15 x 208.98 um, 36,394 um2 (run F7, confirmed on G2's placement).

## Status

Done: the specification, the interface, the review table, both protocol models, the full RTL at 48 trackers, frozen, the self-checking bench with its reference model, constraints for `func` and `shift`, every flow stage to GDS with the scan swap and stitching, and the own checks of floorplan, scan, reset and implementation with their planted faults. Run G2 reached a GDS, and the whole sign-off run SG2 on it reported every group and wrote `runs/signoff.csv`.

Open:
- Detailed routing. G2's router was stopped after two rounds, with 190,592 violations left, since each round takes 40 to 45 minutes and 47 GB. Routing, DRC and LVS fail on them.
- Timing after the tree. Repair on global-route parasitics reroutes at every buffer and did not finish a pass, so setup, hold and slew are left to a repair on the extracted routed database, which has not been written yet. The worst setup path and the worst slew both lie on one repair buffer's net that spans about 150 um.
- Static IR drop is 0.6 points over the limit at the writeback buffer's macros.
- Clock port skew and clock slew at TT, and the trunk's non-default rule, which is taken off before global routing because the router could not keep it (run F5).
- The cell count is about twice the planned 50,000. The size check passes with 95,354 logic cells against the limits' 100,000 (run S1).
- The late change.

## Building

| Command | What it does |
| --- | --- |
| `make ci` | the test command: bench, coverage and mutants by `signoff`, the flow through global placement, the floorplan and scan check with its planted-fault test, the reset check with its fault, the early sign-off run on the placed database, and the late change's bench and early sign-off run on its synthesized netlist |
| `make synth`, `floorplan`, `place`, `dplace` | the flow stages, each saved as `build/flow/<stage>.odb`; a stage reruns when the content of its inputs changes |
| `make cts`, `groute`, `route`, `final`, `gds` | the stages from the clock tree to the GDS, saved the same way |
| `make reports`, `layout` | timing by path group, utilization, the placement picture and the floorplan check; the picture of the routed block |
| `make check-scan`, `check-reset`, `check-implementation` | the own checks: shift through every chain of the final netlist, four-state reset simulation in Icarus, and utilization, Vt mix, skew and insertion delay on the final database with its SPEF (`IMPL_DB=build/flow/place.odb IMPL_STAGE=place` for the placed one); each has a `-fault` target that must see it fail |
| `make signoff` | every stage to GDS, `signoff run signoff/dsb.toml` and the own checks (hours, outside CI); only SIGNOFF PASS counts |
| `make model` | both Murphi models and their rejected variants (about 11 minutes, outside CI) |
| `make eco-rtl`, `eco-synth` | the late change: the patches in `eco/` applied to copies of the frozen RTL and bench under `build/eco`, with the design file `build/eco/design.json` that `signoff/dsb_eco.toml` reads, and the synthesis of the patched RTL to `build/eco/synth.v` |

`make ci` took 19 min 54 s on a fresh clone beside the clock-tree stage of G2 (run C6). `build/` is a scratch folder. `NUM_CORES` (default 8) pins the OpenROAD thread count. Run G2 used 12 threads up to the clock tree and 14 from global routing on, and its detailed routing peaked at 47.6 GB, so it needs the machine to itself. The whole sign-off run SG2 took 1 h 58 min on 14 cores, most of it in the constraint audits of the two modes and then the routing check.

Tools that the project needs: the machine's `signoff` command, which is the project's sign-off; Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, KLayout's Python module (`$PYTHON_EXE`) for the GDS, ImageMagick for the picture, and rumur (Debian package) for `make model`.
