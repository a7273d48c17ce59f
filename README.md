# marilia-dsb

The downstream snoop bridge of the accelerator's host coherent port, one for each quadrant of eight clusters.
It takes back-invalidate and read snoops from the host directory, checks each against its 48 snoop trackers and 64 pending writebacks, broadcasts it to the eight clusters and merges their replies into one response, with any dirty bytes, at one snoop a cycle and one 64-byte line every two cycles (32 GB/s at 1.0 GHz).
The clusters' own writebacks share the upstream channels and are forwarded to the host or merged into a racing snoop's response.
The block is hand-written SystemVerilog, implemented flat on ASAP7 with 18 `fakeregfile_64x64` macros by the project's own Yosys and OpenROAD scripts.

The design is not signed off. The flow reaches detailed placement, and the RTL is not frozen.

![Placement of run F2](runs/place_f2.png)

Detailed placement of run F2 (170.10 x 204.12 um): snoop-data macros in the upper row, writeback macros below, host north, clusters west and east.

## Targets and results

Runs are named as in the run table in `runs/`. Timing is at SS with ideal clocks, since no clock tree has been built yet.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | setup WNS -172.7 ps, TNS -303.0 ns, 3,946 endpoints, after detailed placement | F2, 3cc42a4 |
| Hold at FF | 10 ps uncertainty | not run | |
| Snoop to requests | at most 5 cycles | 4 | B2, bca87de |
| Last reply to first data beat | at most 6 cycles | 5 | B2, bca87de |
| Snoops accepted | 1.0 a cycle | 1.000 | B2, bca87de |
| Merged data | 32.0 GB/s | 32.0 | B2, bca87de |
| Cells | about 50,000 planned, 100,000 ceiling | 100,504 synthesized (18,945 flops), 118,608 placed | F2, 3cc42a4 |
| Utilization at global placement | 56% with the scan netlist | 56.5% (62.0% with the placer's buffers) | F2, 3cc42a4 |
| Outline | rectangle 1.2 tall to 1 wide | 170.10 x 204.12 um die | F2, 3cc42a4 |
| SLVT cells | at most 32% | 7.2% | F2, 3cc42a4 |
| Scan | chains of at most 500 flops | 44 chains, at most 439 flops, split by clock | F2, 3cc42a4 |
| Static IR drop | 3% per rail | not run | |
| Routing layers | signals M1-M7, M8-M9 power | set in the flow; not routed yet | |
| Bench | every run passes | 12 of 12 | B2, bca87de |
| Coverage | 90% of lines and branches | 99.466% lines, 98.889% branches | B2, bca87de |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 | B2, bca87de |
| Protocol models | no error, each rejected variant fails | pass | M1, 3cc42a4 |

Open items are listed with their figures in `signoff/pending`. The block is flat, so flat timing across a hierarchy does not apply.

## Status

Done: the specification, the interface, the review table, both protocol models, the full RTL at 48 trackers, the self-checking bench with its reference model, constraints for `func` and `shift`, and the flow through detailed placement with scan swap and stitching.

Open:
- Placed timing misses by 17% of the period. The broadcast queue, the response scheduler, the lookup's line fan-out and the write arbiters need RTL changes, as the record of run F2 in `runs/` shows.
- The cell count is twice the planned 50,000, and `TRACKER_DEPTH` is still 48.
- Clock tree, routing, GDS, the whole sign-off run, the scan shift and four-state reset simulations, the IR drop and the late change are not built yet.

## Building

| Command | What it does |
| --- | --- |
| `make ci` | the test command: bench, coverage and mutants by `signoff`, the flow through global placement, the floorplan and scan check with its planted-fault test, and the early sign-off run on the placed database |
| `make synth`, `floorplan`, `place`, `dplace` | the flow stages, each saved as `build/flow/<stage>.odb`; a stage reruns when the content of its inputs changes |
| `make reports` | timing by path group, utilization, the placement picture and the floorplan check |
| `make model` | both Murphi models and their rejected variants (about 11 minutes, outside CI) |

`make ci` took 20 min 39 s on a fresh clone (run C1). `build/` is a scratch folder. `NUM_CORES` (default 8) pins the OpenROAD thread count.

Tools that the project needs: the machine's `signoff` command, which is the project's sign-off; Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, ImageMagick for the picture, and rumur (Debian package) for `make model`.
