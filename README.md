# FMC: flow mirror and capture unit

The FMC sits beside the ingress pipeline of one four-port group of a 48-port 64GFC Fibre Channel switch, and the chip carries twelve of them. It watches every beat of the 256-bit frame tap without stalling it, looks each frame up in an exchange tracker, a 4-way exact-match table and a wildcard table, and returns a 16-bit verdict ten cycles after the frame's first beat. Frames that a rule selects are policed, cut to the rule's length and copied, behind a timestamp beat, into a 32 KB capture ring or onto a 256-bit mirror egress. Configuration arrives as packets on the management ring, and the capture ring drains through a 128-bit AXI4-Stream port. The block is hardened flat in ASAP7 at 1.06 GHz, with 17 SRAM macros.

![Routed FMC, clean route of the closure pass, north up: lookup cluster south-west, capture ring north-east, mirror buffer south-east](doc/images/fmc_routed.png)

## Status

The design is **not signed off**, but only timing and transition are open. The RTL is frozen at commit 454ced6 (run record "Clock gate copies, latency balance and scan order by clock arrival" gives the report lines behind its last change), with a die of 211.410 by 294.300 um (62,218 um2), fixed in the floorplan script. The closure pass (run record "Closure pass: bump columns, sparse rail vias, the router to its end and a closing round") built every stage from synthesis on with the flow of commit 7803420 (the stages' inputs hash equal to that commit's files) and ran `make signoff SIGNOFF_FLAGS=--record`: the detailed router now runs to its own end and leaves 0 violations, and the whole `signoff run signoff/fmc.toml` in `func` and `shift` at SS, TT and FF passes routing, DRC (nothing beyond a stock block's), the traced LVS, the scan chain ends' budget and every other class except slack and electrical. Its verdict is SIGNOFF FAIL on those two, with figures in `runs/signoff.csv`. Setup misses by 9.7 ps at SS on three endpoints, hold by up to 14.9 ps at FF (565 endpoints), and 77 pins exceed 150 ps of transition at SS. These were to be repaired by a closing round on the routed database, but that stage's detailed route raised over a million markers and was stopped, so fill and sign-off follow the router directly and the closing round is open. The next stepping's ECO has not started. The cell count is 35% above the plan's estimate at synthesis, because the state that the specification fixes (delay line, mirror staging, tracker ages, policers and the asynchronous FIFOs) is built from flops; the plan's "Planned size" section gives the corrected estimate.

The design is one flat level, so its flat timing is the sign-off command's own timing, and no separate flat timing run exists.

Figures are from the closure pass on the flow of commit 7803420 unless a row says otherwise. Timing is sign-off's, on extracted wires.

| Target (the specification's) | Bar | Measured | Run, commit |
|---|---|---|---|
| verdict latency | at most 11 cycles | 10 cycles | whole sign-off run, test=workload |
| sustained throughput | 1 beat per cycle, 1 lookup per 2 cycles | 1000 beats and 500 lookups per 1000 cycles | same run |
| cells | about 49,000 | 65,917 at synthesis, 77,324 placed, 96,150 in the final layout | same run |
| utilization at the floorplan | 52% | 52.0%, core 207.090 x 289.980 um (frozen) | `make place` |
| setup slack, clk and mgmt_clk, SS with OCV | no negative slack | clk -9.7 ps (3 endpoints, `tap_valid` to `u_tap.beat_count[6]`); mgmt_clk +289.3 ps on the flow's own extraction | whole sign-off run; `make fill` |
| hold slack, SS, TT and FF | no negative slack | -14.9 ps at FF (565 endpoints), -10.1 ps at TT (50), -5.0 ps at SS (5), in both modes | whole sign-off run |
| SLVT share | at most 28% of cells | 0.8% | `flow/check_cells.tcl` in `make signoff` |
| max transition | 150 ps data, 80 ps clock | data: 77 pins over at SS, worst 209.1 ps; clock: none of 33,545 pins over, worst 62.1 ps at SS | whole sign-off run; `flow/check_clock_slew.tcl` |
| port register skew | 47 ps of the mean | 24.8 ps at SS, 22.0 ps at FF (clk); 8.9 and 9.6 ps (mgmt_clk) | `flow/check_clock_offset.tcl` |
| SRAM clock offset | at least 40 ps at FF | at least 48.6 ps at FF, 71.9 ps at SS | `flow/check_clock_offset.tcl` |
| hold buffers | under 10% of cell area | 4.8% (10,940 buffers) | `flow/check_cells.tcl` |
| static IR drop | 2.5% per rail | VDD 1.64%, VSS 1.58% | whole sign-off run |
| DRC and LVS | clean (no class beyond a stock block's) | DRC: nothing beyond a stock block's on 132 of 660 windows; traced LVS: no short or open | same run |
| detailed route | no violations | 0 after seven iterations, 2 h 28 min on twelve threads, peak 32.4 GB | `make droute` |
| testbench mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | same run |
| RTL coverage | 90% lines and branches (from RTL freeze) | 99.4% lines, 98.7% branches (first full pass) | first full pass, 669f0af |
| next stepping (ECO) | 10 ps hold uncertainty, 100 ps data transition | not started | |

Every figure rests on the fakerams' typical-only timing views, derated by 10%, and is an estimate where a path or the power touches an SRAM. Open items are listed with their figures in `signoff/pending`.

## Tools

The project needs the machine's sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS counts. It also uses Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog and KLayout, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, read where it lies.

## Test command

    make ci

This runs the flow through placement with its own floorplan and scan-target check, `signoff run --early` on the placed database, and `signoff run signoff/fmc.toml --only lock,design,bench,coverage,mutants`. `.ci/run` installs what it needs and calls it. On a clean clone it took about 16 minutes at four threads.

`make signoff` builds the level from a clean checkout to GDS (synthesis, floorplan, power grid, placement, clock trees, scan chains, repair, global and detailed routing, fill, GDS), runs `signoff run signoff/fmc.toml` and then the project's own checks (`flow/own_checks.sh`: clock transition, port register skew and SRAM clock offset, SLVT share and hold-buffer area, the scan flush and the four-state reset run). A check of our own fails the target unless `signoff/pending` lists it. On the closure pass it took about 4 h 5 min: 51 minutes to the global routes (33 of them in the global route stage), 2 h 29 min of detailed routing on twelve threads at a peak of 32.4 GB, 3 minutes of fill and GDS, 27 minutes of sign-off on eight jobs, and about 13 minutes of own checks. `make handoff` writes the hand-off views (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, the SDC of each mode, pin order and scan chains), and `make check-handoff` compares each of them with the layout. On the closure-pass database they took 262 to 313 s and passed the check (run record "Hand-off views of the closure-pass database"). The integration notes in `doc/integration.rst` say what the chip must provide around the block.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top module `fmc` |
| `tb/` | reference model, testbench, macro and clock gate models |
| `tests/` | test inputs the project writes (`tests/cases/`), the arc-covering test generator, the scan flush (`tests/scan/`) and the four-state reset run (`tests/reset_x/`) |
| `flow/` | synthesis, floorplan, power grid, placement, scan, clock tree and routing scripts, the project's own checks, and the SDC of each mode |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | the plan, the interface specification, the integration notes and the review table |
| `runs/` | the table of runs and a record of each run that decided something |

The build goes to `build/`, and each target (`make place`, `make cts`, `make scan`, `make repair`, `make groute`, `make droute`, `make close`, `make fill`, `make final`) rebuilds every stage whose inputs changed. `groute` is global routing with transition, setup and hold repair on its routes, `droute` the detailed router run to its own end, `close` the closing round on the routed database (extraction, transition, hold and setup repair, incremental global and detailed routing), `fill` the filler cells and the final database, netlist, DEF and SPEF, and `final` the GDS. The flow runs on six threads unless `THREADS` says otherwise, and the detailed router on twelve (`droute_threads` in `flow/fmc/setup.tcl`). A stage's result can differ at another thread count.
