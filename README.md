# FMC: flow mirror and capture unit

The FMC sits beside the ingress pipeline of one four-port group of a 48-port 64GFC Fibre Channel switch, and the chip carries twelve of them. It watches every beat of the 256-bit frame tap without stalling it, looks each frame up in an exchange tracker, a 4-way exact-match table and a wildcard table, and returns a 16-bit verdict ten cycles after the frame's first beat. Frames that a rule selects are policed, cut to the rule's length and copied, behind a timestamp beat, into a 32 KB capture ring or onto a 256-bit mirror egress. Configuration arrives as packets on the management ring, and the capture ring drains through a 128-bit AXI4-Stream port. The block is hardened flat in ASAP7 at 1.06 GHz, with 17 SRAM macros.

![Placed FMC, north up: lookup cluster south-west, capture ring north-east, mirror buffer south-east](doc/images/fmc_placed.png)

## Status

The design is **not signed off**. The RTL, the reference model and the testbench are complete, and the block is placed on its floorplan with timing met under ideal clocks. The scan chains are stitched and a first clock tree is built (setup on `clk` -27.7 ps at SS, hold -0.4 ps at FF, 81 clock pins over the 80 ps transition limit), and global routing has no overflow, but detailed routing, the GDS and the full sign-off run have not been completed. The next stepping's ECO has not started. The cell count is 35% above the plan's estimate, because the state that the specification fixes (delay line, mirror staging, tracker ages, policers and the asynchronous FIFOs) is built from flops. The run record "First synthesis of the FMC RTL" gives the breakdown.

| Target (the specification's) | Bar | Measured | Run, commit |
|---|---|---|---|
| verdict latency | at most 11 cycles | 10 cycles | `make ci` on a clean clone of 77c7352, test=workload |
| sustained throughput | 1 beat per cycle, 1 lookup per 2 cycles | 1000 beats and 500 lookups per 1000 cycles | same run |
| cells | about 49,000 | 66,036 at synthesis with WC_ENTRIES = 20 (68,129 at 32), 77,008 placed | `make ci` on 77c7352 |
| utilization at the floorplan | 52% | 51.9%, core 207.1 x 290.3 um | `make ci` on 77c7352 |
| setup slack, clk and mgmt_clk, SS with OCV | no negative slack | +10.6 ps and +521.3 ps placed, ideal clocks, TNS 0 | `make ci` on 77c7352 |
| hold slack, SS and FF | no negative slack | -0.4 ps at FF (1 endpoint) after the first clock tree, before routing | `make cts` trial, run record "Clock trees, SRAM clock offset and post-tree repair" |
| SLVT share | at most 28% of cells | 0.2% placed | `make ci` on 77c7352 |
| max transition | 150 ps data, 80 ps clock | clock: 81 pins over 80 ps (worst 207.6 ps) after the first clock tree; data not yet measured on a routed design | `flow/check_clock_slew.tcl` on the trial tree |
| hold buffers | under 10% of cell area | 7.3% after the first clock tree, before routing | run record "Clock trees, SRAM clock offset and post-tree repair" |
| static IR drop | 2.5% per rail | not yet measured | |
| testbench mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 (two set aside by rule and redrawn); earlier draws left wildcard and mirror-admission survivors, each since caught by a new test | `signoff --only mutants` in `make ci`, run record "Mutant draws on the bench" |
| RTL coverage | 90% lines and branches (from RTL freeze) | 99.4% lines, 98.7% branches | `signoff --only lock,design,bench,coverage` at 7f4b7d1 |
| next stepping (ECO) | 10 ps hold uncertainty, 100 ps data transition | not started | |

Figures from the placed design rest on the fakerams' typical-only timing views, derated by 10%, so they are estimates. Open items are listed with their figures in `signoff/pending`.

## Tools

The project needs the machine's sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS counts. It also uses Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog and KLayout, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, read where it lies.

## Test command

    make ci

This runs the flow through placement with its own floorplan and scan-target check, `signoff run --early` on the placed database, and `signoff run signoff/fmc.toml --only lock,design,bench,mutants`. `.ci/run` installs what it needs and calls it. On a clean clone it took 16 minutes at four threads.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top module `fmc` |
| `tb/` | reference model, testbench, macro and clock gate models |
| `tests/` | test inputs the project writes (`tests/cases/`) and the arc-covering test generator |
| `flow/` | synthesis, floorplan, power grid, placement, scan, clock tree and routing scripts, the project's own checks, and the SDC of each mode |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | the plan, the interface specification and the review table |
| `runs/` | the table of runs and a record of each run that decided something |

The build goes to `build/`, and each target (`make place`, `make route`, `make final`) rebuilds every stage whose inputs changed.
