# FMC: flow mirror and capture unit

The FMC sits beside the ingress pipeline of one four-port group of a 48-port 64GFC Fibre Channel switch, and the chip carries twelve of them. It watches every beat of the 256-bit frame tap without stalling it, looks each frame up in an exchange tracker, a 4-way exact-match table and a wildcard table, and returns a 16-bit verdict ten cycles after the frame's first beat. Frames that a rule selects are policed, cut to the rule's length and copied, behind a timestamp beat, into a 32 KB capture ring or onto a 256-bit mirror egress. Configuration arrives as packets on the management ring, and the capture ring drains through a 128-bit AXI4-Stream port. The block is hardened flat in ASAP7 at 1.06 GHz, with 17 SRAM macros.

![Placed FMC, north up: lookup cluster south-west, capture ring north-east, mirror buffer south-east](doc/images/fmc_placed.png)

## Status

The design is **not signed off**, and it has not been routed in detail. The RTL is frozen at commit 454ced6 (run record "Clock gate copies, latency balance and scan order by clock arrival" gives the report lines behind its last change), with a die of 211.410 by 294.300 um. The block is placed, its clock trees are built from copies of the clock gates, its scan chains are stitched after the tree, and global routing has no overflow. Detailed routing has not converged within a working session: the first pass ended with 40,120 violations, mostly on M2 and M3, and with 30,770 once global routing moved a quarter of their load to the upper layers, and both runs were stopped (run record "Detailed route of the gate-copy tree"). So there is no GDS and no whole sign-off run yet. The next stepping's ECO has not started. The cell count is 35% above the plan's estimate, because the state that the specification fixes (delay line, mirror staging, tracker ages, policers and the asynchronous FIFOs) is built from flops. The run record "First synthesis of the FMC RTL" gives the breakdown.

On the stitched clock-tree database, signoff's logic checks pass: the bench on the synthesized and stitched netlists from three random starts and all ones, equivalence of the two netlists, their match with the RTL, structure and clock-domain crossings. They have not run on a routed netlist.

The design is one flat level, so its flat timing is the sign-off command's own timing, and no separate flat timing run exists.

| Target (the specification's) | Bar | Measured | Run, commit |
|---|---|---|---|
| verdict latency | at most 11 cycles | 10 cycles | `signoff --only lock,design,bench,coverage` on 454ced6, test=workload |
| sustained throughput | 1 beat per cycle, 1 lookup per 2 cycles | 1000 beats and 500 lookups per 1000 cycles | same run |
| cells | about 49,000 | 66,036 at synthesis, 76,989 placed, 88,458 after the clock tree and its repair | `make place` and `flow/fmc/repair.tcl` on 454ced6 |
| utilization at the floorplan | 52% | 52.0%, core 207.090 x 289.980 um | `make place` on 454ced6 |
| setup slack, clk and mgmt_clk, SS with OCV | no negative slack | after the clock tree: +2.2 ps and +478.4 ps; on the global routes after repair: -8.4 ps and +422.5 ps | run records "Clock gate copies ..." and "Detailed route of the gate-copy tree" |
| hold slack, SS and FF | no negative slack | after the clock tree: -0.9 ps at FF (3 endpoints); on the global routes: -6.8 ps at FF | same runs |
| SLVT share | at most 28% of cells | 0.7% after the clock tree | `flow/check_cells.tcl` on that database |
| max transition | 150 ps data, 80 ps clock | clock: worst 58.1 ps at SS and 50.7 ps at TT after the clock tree (placement estimate); data not yet measured on a routed design | `flow/check_clock_slew.tcl` on that database |
| port register skew | 47 ps of the mean | 23.0 ps at SS, 12.6 ps at FF after the clock tree | `flow/check_clock_offset.tcl` on that database |
| SRAM clock offset | at least 40 ps at FF | at least 53.7 ps at FF, 77.2 ps at SS after the clock tree | `flow/check_clock_offset.tcl` on that database |
| hold buffers | under 10% of cell area | 1.8% after the clock tree, 1,240 more buffers on the global routes | `flow/check_cells.tcl` |
| static IR drop | 2.5% per rail | not yet measured | |
| testbench mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 (two set aside by rule and redrawn) | `signoff --only mutants` on the mirror change, run record "Mutant draws on the bench" |
| RTL coverage | 90% lines and branches (from RTL freeze) | 99.4% lines, 98.7% branches | `signoff --only lock,design,bench,coverage` on the mirror change |
| next stepping (ECO) | 10 ps hold uncertainty, 100 ps data transition | not started | |

Figures before detailed routing are the tools' estimates, and every figure rests on the fakerams' typical-only timing views, derated by 10%. Open items are listed with their figures in `signoff/pending`.

## Tools

The project needs the machine's sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS counts. It also uses Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog and KLayout, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, read where it lies.

## Test command

    make ci

This runs the flow through placement with its own floorplan and scan-target check, `signoff run --early` on the placed database, and `signoff run signoff/fmc.toml --only lock,design,bench,coverage,mutants`. `.ci/run` installs what it needs and calls it. On a clean clone it took about 16 minutes at four threads.

`make signoff` builds the level from a clean checkout to GDS (synthesis, floorplan, power grid, placement, clock trees, scan chains, repair, routing, GDS), runs `signoff run signoff/fmc.toml` and then the project's own checks (`flow/own_checks.sh`: clock transition, port register skew and SRAM clock offset, SLVT share and hold-buffer area, the scan flush and the four-state reset run). A check of our own fails the target unless `signoff/pending` lists it. It takes hours, and the detailed router needs about 36 GB on its six threads. `make handoff` writes the hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, GDS).

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top module `fmc` |
| `tb/` | reference model, testbench, macro and clock gate models |
| `tests/` | test inputs the project writes (`tests/cases/`), the arc-covering test generator, the scan flush (`tests/scan/`) and the four-state reset run (`tests/reset_x/`) |
| `flow/` | synthesis, floorplan, power grid, placement, scan, clock tree and routing scripts, the project's own checks, and the SDC of each mode |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | the plan, the interface specification and the review table |
| `runs/` | the table of runs and a record of each run that decided something |

The build goes to `build/`, and each target (`make place`, `make cts`, `make scan`, `make repair`, `make groute`, `make droute`, `make route`, `make fill`, `make final`) rebuilds every stage whose inputs changed. `groute` is global routing with repair on its routes, `droute` the detailed router's first pass, `route` its repair pass from those routes, `fill` the filler cells and the final database, netlist, DEF and SPEF, and `final` the GDS. The flow runs on six threads unless `THREADS` says otherwise, and a stage's result can differ at another thread count.
