# FMC: flow mirror and capture unit

The FMC sits beside the ingress pipeline of one four-port group of a 48-port 64GFC Fibre Channel switch, and the chip carries twelve of them. It watches every beat of the 256-bit frame tap without stalling it, looks each frame up in an exchange tracker, a 4-way exact-match table and a wildcard table, and returns a 16-bit verdict ten cycles after the frame's first beat. Frames that a rule selects are policed, cut to the rule's length and copied, behind a timestamp beat, into a 32 KB capture ring or onto a 256-bit mirror egress. Configuration arrives as packets on the management ring, and the capture ring drains through a 128-bit AXI4-Stream port. The block is hardened flat in ASAP7 at 1.06 GHz, with 17 SRAM macros.

![Routed FMC, second route of the closing-round run, north up: lookup cluster south-west, capture ring north-east, mirror buffer south-east](doc/images/fmc_routed.png)

## Status

The base revision is **signed off**: a whole `signoff run signoff/fmc.toml --record` on the closing-round layout ended SIGNOFF PASS (28 classes passed, none failed). The RTL is frozen at commit 454ced6 (run record "Clock gate copies, latency balance and scan order by clock arrival" gives the report lines behind its last change), with a die of 211.410 by 294.300 um (62,218 um2), fixed in the floorplan script. The closing-round run (run record "Closing round: repair on the routed wires, useful skew at the beat counter, and a second route") took the closure pass's clean route through the closing round, a second detailed route and a threshold-voltage swap, with the flow of commit 51574e6, and ran `make signoff SIGNOFF_FLAGS=--record`. The stages up to the first detailed route are the closure pass's (run record "Closure pass: bump columns, sparse rail vias, the router to its end and a closing round"), whose inputs hash equal to this commit's files. That run passed every class in `func` and `shift` at SS, TT and FF: slack (setup +14.5 ps at SS, hold +7.0 ps at FF), electrical (no pin over 150 ps), routing, DRC (nothing beyond a stock block's), the traced LVS, IR, power and the rest. Its verdict line read SIGNOFF FAIL, only because `signoff/pending` still listed slack and electrical from the closure pass, and the command fails a pending row under which nothing fails. With the two rows removed (`signoff/pending` is now empty), a second whole run on the same layout, from the files of commit 51574e6, ended SIGNOFF PASS in 3,042 s and wrote the same figures to `runs/signoff.csv`. The cell count is 35% above the plan's estimate at synthesis, because the state that the specification fixes (delay line, mirror staging, tracker ages, policers and the asynchronous FIFOs) is built from flops; the plan's "Planned size" section gives the corrected estimate.

The next stepping's ECO (`make eco-repair`, `eco-route`, `eco-fill`, `eco`, `eco-signoff`, configuration `signoff/fmc_eco.toml`) has run its repair round on this base only: 145 cells added (0.14%) and 62 moved (0.06%) of 106,072, with no hold miss at 10 ps of uncertainty before or after and 2,149 pins over 100 ps at SS brought to 3 by the flow's estimate (run record "Next stepping ECO: repair round on a copy of the routed base", last section). Its route, fill, GDS and sign-off have not run, so the next stepping is not signed off, and release 1.0 has not been made.

The design is one flat level, so its flat timing is the sign-off command's own timing, and no separate flat timing run exists.

Figures are from the closing-round run on the flow of commit 51574e6 unless a row says otherwise. Timing is sign-off's, on extracted wires.

| Target (the specification's) | Bar | Measured | Run, commit |
|---|---|---|---|
| verdict latency | at most 11 cycles | 10 cycles | whole sign-off run, test=workload |
| sustained throughput | 1 beat per cycle, 1 lookup per 2 cycles | 1000 beats and 500 lookups per 1000 cycles | same run |
| cells | about 49,000 | 65,917 at synthesis, 77,324 placed, 106,055 in the final layout | same run; placed count from the closure pass |
| utilization at the floorplan | 52% | 52.0%, core 207.090 x 289.980 um (frozen) | `make place` |
| setup slack, clk and mgmt_clk, SS with OCV | no negative slack | clk +14.5 ps (`tap_valid` to `u_tap.beat_count[6]`, after a delay buffer on the counter's clock); mgmt_clk +290.5 ps | whole sign-off run; `make fill` |
| hold slack, SS, TT and FF | no negative slack | +27.4 ps at SS, +14.5 ps at TT, +7.0 ps at FF, in both modes | whole sign-off run; `make fill` |
| SLVT share | at most 28% of cells | 0.8% (895 of 106,055) | `flow/check_cells.tcl` in `make signoff` |
| max transition | 150 ps data, 80 ps clock | data: no pin over at any corner, worst 144.2 ps at SS; clock: none of 33,549 pins over, worst 64.0 ps at SS | whole sign-off run; `flow/check_clock_slew.tcl` |
| port register skew | 47 ps of the mean | 25.7 ps at SS, 22.6 ps at FF (clk); 9.1 and 10.1 ps (mgmt_clk) | `flow/check_clock_offset.tcl` |
| SRAM clock offset | at least 40 ps at FF | at least 49.0 ps at FF, 71.3 ps at SS | `flow/check_clock_offset.tcl` |
| hold buffers | under 10% of cell area | 8.6% (20,754 buffers) | `flow/check_cells.tcl` |
| static IR drop | 2.5% per rail | VDD 1.64%, VSS 1.61% | whole sign-off run |
| DRC and LVS | clean (no class beyond a stock block's) | DRC: nothing beyond a stock block's on 132 of 660 windows; traced LVS: no short or open | same run |
| detailed route | no violations | 0 after seven iterations on both routes: the first 2 h 28 min, the second 2 h 59 min on twelve threads, peak 33.8 GB | `make droute`, `make reroute` |
| testbench mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | same run |
| RTL coverage | 90% lines and branches (from RTL freeze) | 99.4% lines, 98.7% branches | same run |
| next stepping (ECO) | 10 ps hold uncertainty, 100 ps data transition, at most 3% added and 2% moved | repair round only: 0 hold misses, 3 pins over 100 ps at SS (estimate), 145 added and 62 moved; route and sign-off not run | `make eco-repair` |

Every figure rests on the fakerams' typical-only timing views, derated by 10%, and is an estimate where a path or the power touches an SRAM. `signoff/pending` is empty. What is still open: the next stepping's route and sign-off (so release 1.0 is not made), a clean build's length (two detailed routes, about 7 h 15 min), and the cause of the marker blow-up when the closing round kept the untouched nets' wires (run record "Closing round: repair on the routed wires, useful skew at the beat counter, and a second route", section "Not run or open").

## Tools

The project needs the machine's sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS counts. It also uses Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog and KLayout, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, read where it lies.

## Test command

    make ci

This runs the flow through placement with its own floorplan and scan-target check, `signoff run --early` on the placed database, and `signoff run signoff/fmc.toml --only lock,design,bench,coverage,mutants`. `.ci/run` installs what it needs and calls it. On a clean clone it took about 16 minutes at four threads.

`make signoff` builds the level from a clean checkout to GDS (synthesis, floorplan, power grid, placement, clock trees, scan chains, repair, global and detailed routing, fill, GDS), runs `signoff run signoff/fmc.toml` and then the project's own checks (`flow/own_checks.sh`: clock transition, port register skew and SRAM clock offset, SLVT share and hold-buffer area, the scan flush and the four-state reset run). A check of our own fails the target unless `signoff/pending` lists it. From a clean checkout it now runs the detailed router twice and takes about 7 h 15 min: on the closure pass, 51 minutes to the global routes and 2 h 29 min for the first route (twelve threads, peak 32.4 GB); on the closing-round run, 6 minutes for the closing round, 3 h 0 min for the second route (peak 33.8 GB), 3 minutes for the swap, 4 minutes of fill and GDS, 54 minutes of sign-off on eight jobs on a machine shared with other runs (27 minutes alone on the closure pass), and about 13 minutes of own checks. `make handoff` writes the hand-off views (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, the SDC of each mode, pin order and scan chains), and `make check-handoff` compares each of them with the layout. On the closure-pass database they took 262 to 313 s and passed the check (run record "Hand-off views of the closure-pass database"), and on the closing-round database 255 s, and passed it too. The integration notes in `doc/integration.rst` say what the chip must provide around the block.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top module `fmc` |
| `tb/` | reference model, testbench, macro and clock gate models |
| `tests/` | test inputs the project writes (`tests/cases/`), the arc-covering test generator, the scan flush (`tests/scan/`) and the four-state reset run (`tests/reset_x/`) |
| `flow/` | synthesis, floorplan, power grid, placement, scan, clock tree and routing scripts, the project's own checks, and the SDC of each mode |
| `signoff/` | sign-off configuration and the locked limits, for the base (`fmc`) and the next stepping (`fmc_eco`) |
| `eco/` | the next stepping's ECO: its SDCs and the repair, route and fill scripts on the routed base |
| `doc/` | the plan, the interface specification, the integration notes and the review table |
| `runs/` | the table of runs and a record of each run that decided something |

The build goes to `build/`, and each target (`make place`, `make cts`, `make scan`, `make repair`, `make groute`, `make droute`, `make close`, `make reroute`, `make tune`, `make fill`, `make final`) rebuilds every stage whose inputs changed. `groute` is global routing with transition, setup and hold repair on its routes, `droute` the detailed router run to its own end, `close` the closing round on the routed database (extraction, useful skew at the tap's beat counter, transition, setup and hold repair, legalization of the new and resized cells only, incremental global route, and removal of every signal wire), `reroute` the second detailed route to the router's own end, `tune` the swap of cells on setup paths under 10 ps to their SLVT twins, which share outline and pins, `fill` the filler cells and the final database, netlist, DEF and SPEF, and `final` the GDS. The flow runs on six threads unless `THREADS` says otherwise, and the detailed router on twelve (`droute_threads` in `flow/fmc/setup.tcl`). A stage's result can differ at another thread count.
