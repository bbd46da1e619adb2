# FMC: flow mirror and capture unit

The FMC sits beside the ingress pipeline of one four-port group of a 48-port 64GFC Fibre Channel switch, and the chip carries twelve of them. It watches every beat of the 256-bit frame tap without stalling it, looks each frame up in an exchange tracker, a 4-way exact-match table and a wildcard table, and returns a 16-bit verdict ten cycles after the frame's first beat. Frames that a rule selects are policed, cut to the rule's length and copied, behind a timestamp beat, into a 32 KB capture ring or onto a 256-bit mirror egress. Configuration arrives as packets on the management ring, and the capture ring drains through a 128-bit AXI4-Stream port. The block is hardened flat in ASAP7 at 1.06 GHz, with 17 SRAM macros.

![Routed FMC, the mended RTL's first base (SIGNOFF FAIL on one marker, not signed off), final layout, north up: lookup cluster south-west, capture ring north-east, mirror buffer south-east](doc/images/fmc_routed.png)

## Status

**No layout of the present RTL is signed off, in either revision.** The present RTL mends four faults in the configuration path that lost or corrupted commands under legal input: a read taken into a full command FIFO, an overflow of the tracker's write queue, a tracker read that returned the other way's word, and a read answered after a management reset had returned its credit. Each mend has a test of the project's testbench that fails on the RTL before it (run record "Configuration faults after the freeze: command FIFO, tracker write queue, tracker read way and reads across a management reset"), and the interface specification states the refusals and waits that they add.

**The last signed-off layouts are of the RTL frozen at commit 454ced6, which has all four faults.** Their views (the integration notes, section Hand-off views) are not the present design.

- Base: the release run's base (flow of commit 8c34469, run record "Release run: both revisions from a clean clone with an empty build folder") ended SIGNOFF PASS in a whole `signoff run signoff/fmc.toml --record` (28 classes passed in `func` and `shift` at SS, TT and FF; 48 min 36 s), and passed the own checks. Its worst paths are in `runs/paths/release-base.txt`.
- Next stepping: the sixth ECO run (flow of commit 0764f09, run record "Next stepping ECO, sixth run: repeaters on the slow wires of base drivers") on the earlier base of commit 51574e6's closing round ended SIGNOFF PASS in a whole `signoff run signoff/fmc_eco.toml --record`, with 2,054 cells added (1.94%) and 283 moved (0.27%) of 106,072, and passed the own checks and every hand-off view check. The ECO round and the recheck stage have changed since that run (commits ff6e47a, f997ea3 and f98a7c3), so the committed `eco/` flow is not the one that was signed off. No next stepping was signed off on the release run's base.

**The mended RTL's base: how far it got.** Its first build (flow of commit f61bca8) ended SIGNOFF FAIL in `signoff run signoff/fmc.toml -j 8 --record` on routing and DRC alone, both for one M2 corner-spacing marker on `net28443` at (78.83, 163.14) um that the detailed router had not reported; the 26 other classes and the own checks passed (setup +13.2 ps at SS, hold +9.4 ps at FF, worst data transition 125.9 ps, IR drop 1.69%; run record "Configuration faults after the freeze: command FIFO, tracker write queue, tracker read way and reads across a management reset"). `signoff/pending` lists that marker. Its databases were lost before it could be repaired, and the layout picture above is of that build. The flow now has a recheck stage in each revision (`make recheck`, `make eco-recheck`, after the swap and before fill) that runs the router's checker afresh on the whole die and routes again the nets at the markers that it finds away from its own tile edges (run record "Recheck stage: the router's checker afresh before fill, and the mended RTL's base built again"). It has cleared a bad input on the flow's small sample block and has not yet been seen to clear a marker at full size. The second build got into its second route before its working session ended; no later result of it was kept, and its build folder did not come back. The third and fourth builds began on empty build folders on slower machines, from the flow of commit 3b154a0 (run records "Mended RTL's base built a third time, from an empty build folder on a new machine" and "Mended RTL's base built a fourth time, from an empty build folder"). Both reached their first detailed route with no overflow at the global route (setup +5.1 and +5.3 ps at SS, hold +10.0 ps at FF), and both routes were stopped in their second iteration before their working sessions ended; the first iteration alone took 1 h 37 min and 1 h 29 min, against about 34 minutes on the release run's machine. No database after the global route exists from either.

**On this machine no build of the present RTL can be signed off within one working session.** At the pace measured in the fourth build, a base from an empty build folder takes about 1 h 15 min to the global route and 5 to 6 h for each of its two detailed routes, about 13 h to a sign-off in all, and the next stepping adds a third route; every run ends when a session ends, and the build folder has come back empty in each of the last three sessions. A build folder kept between sessions is needed to finish it: even at the stage times of the release run's faster machine (below, section Test command), the base's stages, its sign-off and its own checks add up to about 6 h 40 min, and both revisions to about 11 h.

**The mended RTL's next stepping has not been built.** Its repair round ran once, on the first base (2,156 cells added, 2.02%, and 259 moved, 0.24%, of 106,552); its route, sign-off and own checks did not run.

**Release 1.0 is not made.** It needs both revisions of one RTL built and signed off by one `make signoff` from a clean checkout (about 11 h here, longer than a working session, so made in parts on one build folder), and a run with the sign-off command's release bars (`--release`), which has not run.

The design is one flat level, so its flat timing is the sign-off command's own timing, and no separate flat timing run exists. The cell count is 35% above the plan's estimate at synthesis, because the state that the specification fixes (delay line, mirror staging, tracker ages, policers and the asynchronous FIFOs) is built from flops; the plan's "Planned size" section gives the corrected estimate.

The table gives the figures of the signed-off layouts, both of the RTL of commit 454ced6, from sign-off on extracted wires: the base's from the release run's base (flow of commit 8c34469), the next stepping's from the sixth ECO run (flow of commit 0764f09, on the earlier base of commit 51574e6), unless a row says otherwise. The runs that did not sign off are in `runs/table.rst` and their records.

| Target (the specification's) | Bar | Base (RTL of 454ced6) | Next stepping (RTL of 454ced6) | Run |
|---|---|---|---|---|
| verdict latency | at most 11 cycles | 10 cycles | 10 cycles | whole sign-off runs, test=workload |
| sustained throughput | 1 beat per cycle, 1 lookup per 2 cycles | 1000 beats and 500 lookups per 1000 cycles | the same | same runs |
| cells | about 49,000 | 65,917 at synthesis, 77,324 placed, 106,474 in the final layout | 108,109 in the final layout | same runs; placed count from `make place` |
| utilization at the floorplan | 52% | 52.0%, core 207.090 x 289.980 um (frozen) | the same outline (frozen) | `make place` |
| setup slack, clk and mgmt_clk, SS with OCV | no negative slack | clk +11.6 ps (`tap_valid` to `u_tap.beat_count[6]`); mgmt_clk +298.4 ps | clk +3.8 ps (`mir_ready` to `u_mir.u_out_gate.u_icg/ENA`); mgmt_clk +291.9 ps | whole sign-off runs |
| hold slack, SS, TT and FF | no negative slack at 5 ps (base) and 10 ps (next stepping) of uncertainty | +25.7 ps at SS, +16.2 ps at TT, +8.9 ps at FF, in both modes | +19.9 ps at SS, +13.2 ps at TT, +5.2 ps at FF, in both modes | whole sign-off runs |
| max transition | 150 ps (base) and 100 ps (next stepping) on data, 80 ps on clocks | data: no pin over, worst 138.1 ps at SS; clock: worst 62.9 ps at SS | data: no pin over at any corner; clock: worst 62.1 ps at SS | whole sign-off runs; `flow/check_clock_slew.tcl` |
| SLVT share | at most 28% of cells | 0.8% (849 of 106,474) | 4.2% (4,571 of 108,109) | `flow/check_cells.tcl` |
| port register skew | 47 ps of the mean | 27.7 ps at SS, 24.4 ps at FF (clk); 8.1 and 9.1 ps (mgmt_clk) | 25.2 and 22.2 ps (clk); 8.0 and 8.5 ps (mgmt_clk) | `flow/check_clock_offset.tcl` |
| SRAM clock offset | at least 40 ps at FF | at least 49.4 ps at FF, 71.6 ps at SS | at least 49.4 ps at FF, 72.3 ps at SS | `flow/check_clock_offset.tcl` |
| hold buffers | under 10% of cell area | 8.8% (21,162 buffers) | 8.6% (20,790) | `flow/check_cells.tcl` |
| ECO size | at most 3% added and 2% moved of the base's cells and macros (106,072 on the earlier base) | | 2,054 added (1.94%), 283 moved (0.27%), 0 removed, 3,441 resized with the 6 cells swapped to SLVT twins after the route | `eco/repair.tcl`; sign-off goals |
| static IR drop | 2.5% per rail | VDD 1.64%, VSS 1.61% | VDD 1.64%, VSS 1.61% | whole sign-off runs |
| DRC and LVS | clean (no class beyond a stock block's) | DRC: nothing beyond a stock block's; traced LVS: no short or open | DRC nothing beyond a stock block's; traced LVS: no short or open | same runs |
| detailed route | no violations | 0 after seven iterations on both routes: 2 h 14 min (peak 32.5 GB) and 2 h 28 min (peak 33.8 GB) on twelve threads | 0 after seven iterations, 2 h 27 min, peak 33.6 GB, and a wire on every net | `make droute`, `make reroute`, `make eco-route` |
| testbench mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | 30 of 30 and 20 of 20 | same runs |
| RTL coverage | 90% lines and branches (from RTL freeze) | 99.4% lines, 98.7% branches | 99.4% lines, 98.7% branches (the same RTL) | same runs |

Every figure rests on the fakerams' typical-only timing views, derated by 10%, and is an estimate where a path or the power touches an SRAM. Open, besides the sign-off of both revisions of the present RTL and release 1.0: the recheck stage's rerouting at full size, which no run has yet finished; the stage's rule that leaves out markers within 60 nm of the checker's tile edges, which also leaves out a real marker there (the sign-off's routing and DRC classes judge it); the cause of the marker blow-up when the closing round kept the untouched nets' wires (run record "Closing round: repair on the routed wires, useful skew at the beat counter, and a second route", section "Not run or open"), which is also why each ECO reroutes the whole design; and a flow result that differed between working sessions at the same thread counts (from the repair stage on), whose cause was not found.

## Tools

The project needs the machine's sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS counts. It also uses Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog and KLayout, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, read where it lies.

## Test command

    make ci

This runs the flow through placement with its own floorplan and scan-target check, `signoff run --early` on the placed database, and `signoff run signoff/fmc.toml --only lock,design,bench,coverage,mutants`. `.ci/run` installs what it needs and calls it. On clean clones it has taken 12 to 16 minutes on its own (11 min 50 s on the clone of commit 6b0d4c2), 20 min 33 s on the clone of commit 9d7df88 beside a detailed route, and, on a slower machine, 31 min 27 s on the clone of commit 789380c beside the placement, clock tree, scan and repair stages 23 min 46 s on the clone of commit dfb862d on its own, and 26 min 11 s on the clone of commit e34473c on its own.

`make signoff` builds and judges both revisions from a clean checkout. For the base it builds the level to GDS (synthesis, floorplan, power grid, placement, clock trees, scan chains, repair, global and detailed routing, the closing round, the second route, the swap, the recheck, fill, GDS), runs `signoff run signoff/fmc.toml` and then the project's own checks (`flow/own_checks.sh`: clock transition, port register skew and SRAM clock offset, SLVT share and hold-buffer area, the scan flush and the four-state reset run). It then builds the next stepping from the base's final database in `build/fmc_eco` (`make eco`: repair round, route, swap, recheck, fill, GDS), runs `signoff run signoff/fmc_eco.toml` on it and the same own checks on its layout (`flow/own_checks.sh eco`). Any failure fails the target, and the second revision is still built and judged after a failure of the first. A check of our own counts as open, not failed, while `signoff/pending` lists it. From a clean checkout this takes about 11 h, most of it in three detailed routes: on the release run's base, 37 minutes to the global routes, 2 h 14 min for the first route (twelve threads, peak 32.5 GB), 6 minutes for the closing round, 2 h 28 min for the second route (peak 33.8 GB), 3 minutes for the swap, about 3 minutes for a recheck that finds no marker to reroute (2 min 35 s on the mended RTL's first route, peak 30.5 GB, so it does not run beside a detailed route), 4 minutes of fill and GDS, 49 minutes of sign-off on eight jobs and about 13 minutes of own checks; for the next stepping, 10 minutes for the committed repair round (`make eco-repair` on six threads, on its own), and on the sixth ECO run 2 h 28 min for its route (peak 33.6 GB), 4 minutes for its swap, 5 minutes of fill and GDS, 49 minutes of sign-off and 11 minutes of own checks beside it. Only one detailed router fits the machine's memory at a time. The machines of 2026-12-30 and 2026-12-31 were slower: on the second, synthesis to the end of the global route took 4,373 s alone and the first route's first iteration 1 h 29 min (run records "Mended RTL's base built a third time, from an empty build folder on a new machine" and "Mended RTL's base built a fourth time, from an empty build folder"). The release run is `make signoff SIGNOFF_FLAGS=--record`, which writes the runs' figures to `runs/signoff.csv`. The sign-off command's release bars (`--release`, under which nothing may be open) compare a run's figures with that record, so they do not go together with `--record` (the command stops at once: "CI and releases compare figures with the record; write it in a run of your own") and apply in a run of their own after it, `make signoff SIGNOFF_FLAGS=--release`.

`make handoff` writes the base's hand-off views (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, the SDC of each mode, pin order and scan chains), and `make check-handoff` compares each of them with the layout. `make eco-handoff` and `make eco-check-handoff` do the same for the next stepping. On the release run's base `make check-handoff` (three threads, beside the next stepping's route) took 4 min 17 s and passed every check; on the earlier base's closing-round database the views took 309 s and passed the check, and on the next stepping's database of the second ECO run 329 s, and passed it too. On the third ECO run's database the check (6 min 23 s) failed on the SPEF of each corner, which lacked the 21 nets that the route left without a wire, and passed every other view; on the fourth, fifth and sixth ECO runs' databases it passed every check (5 min 59 s, 4 min 1 s and 4 min 11 s). The integration notes in `doc/integration.rst` say what the chip must provide around the block.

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
| `runs/` | the table of runs, a record of each run that decided something, and the worst paths of the signed-off runs (`runs/paths/`, written by `flow/worst_paths.py`) |

The build goes to `build/`, and each target (`make place`, `make cts`, `make scan`, `make repair`, `make groute`, `make droute`, `make close`, `make reroute`, `make tune`, `make fill`, `make final`) rebuilds every stage whose inputs changed. `groute` is global routing with transition, setup and hold repair on its routes, `droute` the detailed router run to its own end, `close` the closing round on the routed database (extraction, useful skew at the tap's beat counter, transition, setup and hold repair, repeaters on the long wires of the buffers that its repair added, a buffer halfway along each output port wire whose transition reads over 112.5 ps, setup and hold repair once more, legalization of the new and resized cells only, incremental global route, and removal of every signal wire), `reroute` the second detailed route to the router's own end, `tune` the swap to their SLVT twins, which share outline and pins, of the driver of each net with a pin over 140 ps of transition and of the cells on setup paths under 10 ps, `recheck` the router's checker afresh on the whole die and a reroute of the nets at its markers, leaving out the markers within 60 nm of the checker's tile edges, which it reports falsely (`flow/lib/recheck.tcl`, each check and each route in an OpenROAD process of its own, driven by `flow/lib/recheck.sh`; it fails if a marker still stands after three rounds), `fill` the filler cells and the final database, netlist, DEF and SPEF, and `final` the GDS. The next stepping's stages, in `build/fmc_eco`, are `make eco-repair` (repair round on the base's final database with its extracted wires, and placement estimates of the wires of the nets that it changes: wide nets split, transition, setup and hold repair, repeaters on the slow wires of base drivers and on the long wires of its new buffers, legalization of new and resized cells only and the long-wire rule again after it, with BUFx4 for a new BUFx2 or BUFx3 over 40 um, setup and hold once more, a second legalization and the same pass after it until it changes nothing, a stop on any net without a route guide, removal of every wire), `eco-route` (the detailed route, and a stop on any net left without a wire; both stops are `eco/open_nets.tcl`), `eco-tune` (SLVT swap for setup and transition, registers included where one drives a slow net or starts a setup path that the other swaps leave under 5 ps, with hold read again after each register's swap), `eco-recheck` (the base's recheck stage), `eco-fill` and `eco` (GDS); `make eco-signoff` judges that revision alone, and `make eco-images` draws its layout into `doc/images/fmc_eco_routed.png`. The flow runs on six threads unless `THREADS` says otherwise, and the detailed router on twelve (`droute_threads` in `flow/fmc/setup.tcl`). A stage's result can differ at another thread count, and from the repair stage on a rebuild here differed from the earlier base's run of an earlier session at the same thread counts, though the stage repeated its result within this one (run record "Release run: both revisions from a clean clone with an empty build folder", section "The repair stage's result differs from the recorded base's").
