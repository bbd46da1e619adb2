# FMC: flow mirror and capture unit

The FMC sits beside the ingress pipeline of one four-port group of a 48-port 64GFC Fibre Channel switch, and the chip carries twelve of them. It watches every beat of the 256-bit frame tap without stalling it, looks each frame up in an exchange tracker, a 4-way exact-match table and a wildcard table, and returns a 16-bit verdict ten cycles after the frame's first beat. Frames that a rule selects are policed, cut to the rule's length and copied, behind a timestamp beat, into a 32 KB capture ring or onto a 256-bit mirror egress. Configuration arrives as packets on the management ring, and the capture ring drains through a 128-bit AXI4-Stream port. The block is hardened flat in ASAP7 at 1.06 GHz, with 17 SRAM macros.

![Routed FMC after the router's first iteration, north up: lookup cluster south-west, capture ring north-east, mirror buffer south-east](doc/images/fmc_routed.png)

## Status

The design is **not signed off**. The RTL is frozen at commit 454ced6 (run record "Clock gate copies, latency balance and scan order by clock arrival" gives the report lines behind its last change), with a die of 211.410 by 294.300 um (62,218 um2), now fixed in the floorplan script. The first full pass ended SIGNOFF FAIL with an unfinished detailed route (run record "First full pass: padded placement, the router's first iteration, GDS and the whole sign-off run"; figures in `runs/signoff.csv`), and the table below still gives its figures. A second pass on the flow of commit 0a36eb2 (run record "Closure pass: bump columns, sparse rail vias, the router to its end and a closing round") gives both rails' bumps alike, spaces the M1 to M2 rail vias at 0.54 um, repairs hold with 10 ps of margin, and routes to the router's own end: 0 violations after seven iterations, in 2 h 28 min on twelve threads at a peak of 32.4 GB. Its closing round, fill, GDS and the whole sign-off run had not finished when this was written, so none of its sign-off figures is given here yet. The cell count is 35% above the plan's estimate at synthesis, because the state that the specification fixes (delay line, mirror staging, tracker ages, policers and the asynchronous FIFOs) is built from flops; the plan's "Planned size" section gives the corrected estimate.

Everything else that sign-off judges passed on the first pass's layout: the bench on the RTL and on both netlists, coverage, mutants, equivalence, the RTL match, structure, crossings, placement, macros, the grid, power, IR drop, parasitics, clocks, exceptions and the goals.

The design is one flat level, so its flat timing is the sign-off command's own timing, and no separate flat timing run exists.

Figures are from the first full pass on the flow of commit 669f0af unless a row says otherwise. Timing is sign-off's, on extracted wires.

| Target (the specification's) | Bar | Measured | Run, commit |
|---|---|---|---|
| verdict latency | at most 11 cycles | 10 cycles | whole sign-off run, test=workload |
| sustained throughput | 1 beat per cycle, 1 lookup per 2 cycles | 1000 beats and 500 lookups per 1000 cycles | same run |
| cells | about 49,000 | 65,917 at synthesis, 77,486 placed, 91,769 in the final layout | same run and `make place` |
| utilization at the floorplan | 52% | 52.0%, core 207.090 x 289.980 um | `make place` on 454ced6 |
| setup slack, clk and mgmt_clk, SS with OCV | no negative slack | +7.7 ps and +500.9 ps | whole sign-off run |
| hold slack, SS, TT and FF | no negative slack | clk -12.6 ps at FF (118 endpoints) and -2.2 ps at TT (3); +7.4 ps at SS; mgmt_clk +2.3 ps at FF | same run |
| SLVT share | at most 28% of cells | 0.8% | `flow/check_cells.tcl` in `make signoff` |
| max transition | 150 ps data, 80 ps clock | data: 115 pins over at SS, worst 213.4 ps; clock: 2 of 34,047 pins over, worst 116.1 ps at FF | whole sign-off run; `flow/check_clock_slew.tcl` |
| port register skew | 47 ps of the mean | 29.4 ps at SS, 23.5 ps at FF | `flow/check_clock_offset.tcl` |
| SRAM clock offset | at least 40 ps at FF | at least 50.4 ps at FF, 76.5 ps at SS | `flow/check_clock_offset.tcl` |
| hold buffers | under 10% of cell area | 2.9% (6,535 buffers) | `flow/check_cells.tcl` |
| static IR drop | 2.5% per rail | VDD 1.46%, VSS 2.29% | whole sign-off run |
| DRC and LVS | clean (no class beyond a stock block's) | 689 DRC markers, 1,840 shorts | same run |
| testbench mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | same run |
| RTL coverage | 90% lines and branches (from RTL freeze) | 99.4% lines, 98.7% branches | same run |
| next stepping (ECO) | 10 ps hold uncertainty, 100 ps data transition | not started; on the first full pass, 793 endpoints miss at 10 ps at FF and 611 data nets exceed 100 ps at SS | `flow/report_next_stepping.tcl` |

Every figure rests on the fakerams' typical-only timing views, derated by 10%, and is an estimate where a path or the power touches an SRAM. Open items are listed with their figures in `signoff/pending`.

## Tools

The project needs the machine's sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS counts. It also uses Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog and KLayout, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, read where it lies.

## Test command

    make ci

This runs the flow through placement with its own floorplan and scan-target check, `signoff run --early` on the placed database, and `signoff run signoff/fmc.toml --only lock,design,bench,coverage,mutants`. `.ci/run` installs what it needs and calls it. On a clean clone it took about 16 minutes at four threads.

`make signoff` builds the level from a clean checkout to GDS (synthesis, floorplan, power grid, placement, clock trees, scan chains, repair, global and detailed routing, fill, GDS), runs `signoff run signoff/fmc.toml` and then the project's own checks (`flow/own_checks.sh`: clock transition, port register skew and SRAM clock offset, SLVT share and hold-buffer area, the scan flush and the four-state reset run). A check of our own fails the target unless `signoff/pending` lists it. It takes about three hours: the detailed router's first iteration alone took 68 minutes and 39.5 GB on its six threads, and the sign-off run and own checks 54 minutes. `make handoff` writes the hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, GDS).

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

The build goes to `build/`, and each target (`make place`, `make cts`, `make scan`, `make repair`, `make groute`, `make droute`, `make close`, `make fill`, `make final`) rebuilds every stage whose inputs changed. `groute` is global routing with transition, setup and hold repair on its routes, `droute` the detailed router run to its own end, `close` the closing round on the routed database (extraction, transition, hold and setup repair, incremental global and detailed routing), `fill` the filler cells and the final database, netlist, DEF and SPEF, and `final` the GDS. The flow runs on six threads unless `THREADS` says otherwise, and the detailed router on twelve (`droute_threads` in `flow/fmc/setup.tcl`). A stage's result can differ at another thread count.
