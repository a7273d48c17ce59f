# marilia-dsb

The downstream snoop bridge of the accelerator's host coherent port, one for each quadrant of eight clusters.
It takes back-invalidate and read snoops from the host directory, checks each against its 48 snoop trackers and 64 pending writebacks, broadcasts it to the eight clusters and merges their replies into one response, with any dirty bytes, at one snoop a cycle and one 64-byte line every two cycles (32 GB/s at 1.0 GHz).
The clusters' own writebacks share the upstream channels and are forwarded to the host or merged into a racing snoop's response.
The block is hand-written SystemVerilog, implemented flat on ASAP7 with 18 `fakeregfile_64x64` macros by the project's own Yosys and OpenROAD scripts.

The design is not signed off and the RTL is not frozen. The flow has a make stage for every step to GDS, but its one pass beyond placement (run F5) stopped during detailed routing, so no routed database, GDS or whole sign-off run exists yet.

![Global placement of run F7](runs/place_f7.png)

Global placement of run F7 (die 174.15 x 208.98 um): snoop-data macros in the upper row, writeback macros below, host north, clusters west and east.

## Targets and results

Runs are named as in the run table in `runs/`. Timing is at SS with 5% OCV and 30 ps setup uncertainty.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock, placed | within about 5% of 1.0 ns at SS, ideal clocks | setup WNS -6.5 ps, TNS -14.1 ps, 7 endpoints, after detailed placement | F6, aa5471c |
| Core clock, routed | no negative slack at SS and FF | -194.6 ps on global routes after slew repair, setup repair at global routing not yet run through | F5, b745a56 |
| Hold at FF | 10 ps uncertainty | +1.2 ps on global routes after hold repair | F5, b745a56 |
| Snoop to requests | at most 5 cycles | 4 | B4, c89b9ce |
| Last reply to first data beat | at most 6 cycles | 5 | B4, c89b9ce |
| Snoops accepted | 1.0 a cycle | 1.000 | B4, c89b9ce |
| Merged data | 32.0 GB/s | 32.0 | B4, c89b9ce |
| Cells | about 50,000 planned, 100,000 ceiling | 105,915 synthesized (19,394 flops), 117,132 placed | F6, aa5471c |
| Utilization at global placement | 56% with the scan netlist | 56.1% (59.8% with the placer's buffers) | F7, eeab392 |
| Outline | rectangle 1.2 tall to 1 wide | die 174.15 x 208.98 um, 36,394 um2 | F7, eeab392 |
| SLVT cells | at most 32% | 5.9% at global placement | F3, 9c575dc |
| Scan | chains of at most 500 flops | 44 chains, at most 450 flops, split by clock | F7, eeab392 |
| Clock tree | one tree from `clk`, non-default rule on the trunk | 2,254 buffers, registers at 341 to 399 ps, macros at 291 to 308 ps (SS); the rule was dropped, since the router could not keep it | F5, b745a56 |
| Routing | signals M2-M7, M8-M9 power, no overflow | 113 global overflows left to detailed routing | F5, b745a56 |
| Static IR drop | 3% per rail | not run | |
| Bench | every run passes | 12 of 12 | B4, c89b9ce |
| Coverage | 90% of lines and branches | 99.51% lines, 99.03% branches | B4, c89b9ce |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | B4, c89b9ce |
| Protocol models | no error, each rejected variant fails | pass | M1, 3cc42a4 |

Open items are listed with their figures in `signoff/pending`. The block is flat, so flat timing across a hierarchy does not apply.

The die area comes from the scan netlist at global placement: 15,741 um2 of cells, port buffers and taps and 4,213 um2 of macros fill 56% of a 35,632 um2 core, rounded to 3,185 sites by 766 rows (171.99 x 206.82 um) with a 1.08 um margin, which gives a die of 174.15 x 208.98 um, 36,394 um2 (run F7).

## Status

Done: the specification, the interface, the review table, both protocol models, the full RTL at 48 trackers, the self-checking bench with its reference model, constraints for `func` and `shift`, the flow through detailed placement with scan swap and stitching, placed timing within 1% of the period (F6), and the stage scripts from the clock tree to GDS with the own checks of scan, reset and implementation.

Open:
- The routed pass. Setup on the global routes misses by about 190 ps in the buffer-write data registers, detailed routing, fill and GDS have not run on this design, and neither has the whole sign-off run.
- The cell count is about twice the planned 50,000. The size check passes with 95,354 logic cells (105,897 with buffers and ties) against the limits' 100,000 (run S1), and `TRACKER_DEPTH` stays at 48.
- RTL freeze, the IR drop and the late change.

## Building

| Command | What it does |
| --- | --- |
| `make ci` | the test command: bench, coverage and mutants by `signoff`, the flow through global placement, the floorplan and scan check with its planted-fault test, the reset check with its fault, and the early sign-off run on the placed database |
| `make synth`, `floorplan`, `place`, `dplace` | the flow stages, each saved as `build/flow/<stage>.odb`; a stage reruns when the content of its inputs changes |
| `make cts`, `groute`, `route`, `final`, `gds` | the stages from the clock tree to the GDS, saved the same way |
| `make reports`, `layout` | timing by path group, utilization, the placement picture and the floorplan check; the picture of the routed block |
| `make check-scan`, `check-reset`, `check-implementation` | the own checks: shift through every chain of the final netlist, four-state reset simulation in Icarus, and utilization, Vt mix, skew and insertion delay; each has a `-fault` target that must see it fail |
| `make signoff` | every stage to GDS, `signoff run signoff/dsb.toml` and the own checks (hours, outside CI); only SIGNOFF PASS counts |
| `make model` | both Murphi models and their rejected variants (about 11 minutes, outside CI) |

`make ci` took 21 min 59 s on a fresh clone while a routing run shared the machine (run C2). `build/` is a scratch folder. `NUM_CORES` (default 8) pins the OpenROAD thread count.

Tools that the project needs: the machine's `signoff` command, which is the project's sign-off; Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, ImageMagick for the picture, and rumur (Debian package) for `make model`.
