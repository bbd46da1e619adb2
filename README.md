# FMC: flow mirror and capture unit

The FMC sits beside the ingress pipeline of one four-port group of a 48-port 64GFC Fibre Channel switch, and the chip carries twelve of them. It watches every beat of the 256-bit frame tap without stalling it, looks each frame up in an exchange tracker, a 4-way exact-match table and a wildcard table, and returns a 16-bit verdict ten cycles after the frame's first beat. Frames that a rule selects are policed, cut to the rule's length and copied, behind a timestamp beat, into a 32 KB capture ring or onto a 256-bit mirror egress. Configuration arrives as packets on the management ring, and the capture ring drains through a 128-bit AXI4-Stream port. The block is hardened flat in ASAP7 at 1.06 GHz, with 17 SRAM macros.

![Routed FMC, the mended RTL's base (not signed off), final layout, north up: lookup cluster south-west, capture ring north-east, mirror buffer south-east](doc/images/fmc_routed.png)

## Status

Two revisions are delivered: the base, and the next stepping, an ECO on the routed base that signs off at 10 ps of hold uncertainty and 100 ps of data transition.

**The RTL changed after both revisions were signed off, and neither revision of the present RTL is signed off.** Four faults in the configuration path lost or corrupted commands under legal input: a read taken into a full command FIFO, an overflow of the tracker's write queue under back-to-back tracker changes, a tracker read that returned the other way's word, and a read answered after a management reset had returned its credit. They are mended in the RTL, each with a test of the project's testbench that fails on the RTL before the mends (run record "Configuration faults after the freeze: command FIFO, tracker write queue, tracker read way and reads across a management reset"). The layouts and figures below are of the RTL before the mends (commit 454ced6). The mended RTL's first base, built by the committed flow on a build folder that began empty, ended SIGNOFF FAIL in its whole `signoff run signoff/fmc.toml -j 8 --record` from a clean clone on routing and DRC alone, both for one M2 corner-spacing marker on one net (`net28443` at 78.83, 163.14 um), which the detailed router had not reported. Every other class passed in `func` and `shift` at SS, TT and FF: slack (setup +13.2 ps at SS on `clk`, +151.2 ps on `mgmt_clk`, hold +9.4 ps at FF), electrical (no pin over 150 ps, worst 125.9 ps at SS), the traced LVS, IR (VDD 1.69%, VSS 1.69%), equivalence, the bench, coverage and mutants; and every own check passed on its layout. The marker stands in `signoff/pending`. That layout's databases did not survive into the next working session, so they could not be repaired. The flow now has a recheck stage in each revision (`make recheck`, `make eco-recheck`, after the swap and before fill): the router's checker runs afresh on the whole die, the markers on the checker's own tile edges are left out, and the nets at the other markers are routed again with every other wire in place (run record "Recheck stage: the router's checker afresh before fill, and the mended RTL's base built again"). On the first route of the base built again it found 1,121 markers, all on its tile edges, and none to reroute; its rerouting has cleared a bad input on a small block, but at full size its only trial (a bad input with 7 markers) stopped twice on pins without access points on untouched nets and was stopped unfinished, so the stage is not yet shown to clear a real marker at this size. The base is being built again with it: at this commit the build had reached the closing round, and its second route, recheck, fill, GDS and sign-off had not run. The next stepping's repair round ran on the first base (2,156 cells added, 2.02%, and 259 moved, 0.24%, of 106,552), and it did not get as far as a sign-off. The layout picture above is the first base's. The next stepping's scripts in `eco/` are still those of the present flow, and as they ran on the earlier bases they are those of commit b21bf8e.

**Base of the RTL before the mends: signed off.** The release run's base, built by `make final` on a build folder that began empty, in parts from clean clones, where every stage either stood by its stamp or ran again, so that each stage's inputs equal the files of commit 8c34469 (run record "Release run: both revisions from a clean clone with an empty build folder"), ended SIGNOFF PASS in a whole `signoff run signoff/fmc.toml --record` from a clean clone of that commit (28 classes passed, none failed, 48 min 36 s), and the project's own checks passed on its layout. Its RTL is that frozen at commit 454ced6 (run record "Clock gate copies, latency balance and scan order by clock arrival" gives the report lines behind its last change), with a die of 211.410 by 294.300 um (62,218 um2), fixed in the floorplan script. The run passed every class in `func` and `shift` at SS, TT and FF: slack (setup +11.6 ps at SS, hold +8.9 ps at FF), electrical (no pin over 150 ps, worst 138.1 ps), routing, DRC (nothing beyond a stock block's), the traced LVS, IR, power and the rest. The worst setup and hold path of each clock, mode and corner of that run are in `runs/paths/release-base.txt`. An earlier base, built by the closing round of commit 51574e6, also ended SIGNOFF PASS (run record "Closing round: repair on the routed wires, useful skew at the beat counter, and a second route"; worst paths in `runs/paths/closing-round.txt`); the committed flow no longer builds that layout. The cell count is 35% above the plan's estimate at synthesis, because the state that the specification fixes (delay line, mirror staging, tracker ages, policers and the asynchronous FIFOs) is built from flops; the plan's "Planned size" section gives the corrected estimate.

**Next stepping of the RTL before the mends: signed off on the earlier base.** A whole `signoff run signoff/fmc_eco.toml --record` on the sixth ECO run's layout ended SIGNOFF PASS (run record "Next stepping ECO, sixth run: repeaters on the slow wires of base drivers", flow of commit 0764f09, in 48 min 42 s). It took the final database of the earlier base (commit 51574e6's closing round) through the ECO's stages (repair round, a whole detailed route to the router's own end, SLVT swap, fill and GDS) and passed every class in `func` and `shift` at SS, TT and FF against 10 ps of hold uncertainty and 100 ps of data transition: slack (setup +3.8 ps at SS on `clk`, from `mir_ready` to the mirror output clock gate's enable; +291.9 ps on `mgmt_clk`; hold +19.9 / +13.2 / +5.2 ps at SS / TT / FF), electrical (no data pin over 100 ps), routing, DRC, the traced LVS, IR, power, equivalence with the base's final netlist, the frozen clock tree, logic, pins and outline, and the goals: 2,054 cells added and 283 moved of the base's 106,072 cells and macros, against 3,182 and 2,121. The own checks and every hand-off view passed on its layout. The five runs before it, each recorded in `runs/`, did not sign off: the first four ended SIGNOFF FAIL (transition from buffers that their rounds timed without wires, 21 nets left without a wire on the third, setup at SS on the second to fourth), and the fifth (flow of commit 431500f) ended SIGNOFF OPEN on one pin at 101.2 ps at SS, the load of a base net whose 77 um wire the round left to the route; the sixth run's round gives such a net a repeater. The worst paths of each run's sign-off are in `runs/paths/` (`eco.txt` to `eco-sixth.txt`), and the sixth run's layout is pictured in `doc/images/fmc_eco_routed.png`.

**Release 1.0 is not made.** Release 1.0 needs both revisions built and signed off by one `make signoff` from a clean checkout. That run takes about 11 h on this machine (three detailed routes), longer than a working session here, in which any stop ends every run, so it is made in parts on one build folder that began empty, each part from a clean clone whose flow files are the same, taking the earlier parts' databases by their stamps (run record "Release run: both revisions from a clean clone with an empty build folder"). Two bases of that run failed their sign-off on transition alone and led to changes in the committed flow: the closing round now gives a repeater to the long wires of its own new buffers (commit 799dd09) and a buffer halfway along each slow output port wire (commit e5531fd), and the swap stage gives the driver of each net with a pin over 140 ps its SLVT twin (commit 8c34469). The base built with all three is signed off (above). The next stepping on that base, `make eco-signoff SIGNOFF_FLAGS=--record` from the same clone, was routed in a later working session whose databases and logs did not survive it. Its notes give 17 pins over 100 ps at SS after the route (up to 138.4 ps), the loads of four nets that new buffers of the repair round drove after legalization had moved them, and no sign-off result of it was kept. The ECO round now applies its long-wire rule again after each legalization (run record "Configuration faults after the freeze: command FIFO, tracker write queue, tracker read way and reads across a management reset", section "Next stepping's repair round"). A run with the sign-off command's release bars (`--release`) has not run. The repair stage's result on the same files differed between the earlier base's run (2026-12-26) and the release run, and what differed between those runs was not found.

The design is one flat level, so its flat timing is the sign-off command's own timing, and no separate flat timing run exists.

Figures are from sign-off on extracted wires. The base's come from the release run's base (flow of commit 8c34469), the next stepping's from the sixth ECO run (flow of commit 0764f09, on the earlier base of commit 51574e6), unless a row says otherwise.

| Target (the specification's) | Bar | Base: measured | Next stepping: measured | Run |
|---|---|---|---|---|
| verdict latency | at most 11 cycles | 10 cycles | 10 cycles | whole sign-off runs, test=workload |
| sustained throughput | 1 beat per cycle, 1 lookup per 2 cycles | 1000 beats and 500 lookups per 1000 cycles | the same | same runs |
| cells | about 49,000 | 65,917 at synthesis, 77,324 placed, 106,474 in the final layout | 108,109 in the final layout | same runs; placed count from `make place` |
| utilization at the floorplan | 52% | 52.0%, core 207.090 x 289.980 um (frozen) | the same outline (frozen) | `make place` |
| setup slack, clk and mgmt_clk, SS with OCV | no negative slack | clk +11.6 ps (`tap_valid` to `u_tap.beat_count[6]`); mgmt_clk +298.4 ps | clk +3.8 ps (`mir_ready` to `u_mir.u_out_gate.u_icg/ENA`; +6.1 ps on the fifth ECO run, -16.2 ps on the fourth, -17.8 ps on the third, -24.1 ps on the second, +0.5 ps on the first); mgmt_clk +291.9 ps | whole sign-off runs |
| hold slack, SS, TT and FF | no negative slack at 5 ps (base) and 10 ps (next stepping) of uncertainty | +25.7 ps at SS, +16.2 ps at TT, +8.9 ps at FF, in both modes | +19.9 ps at SS, +13.2 ps at TT, +5.2 ps at FF, in both modes | whole sign-off runs |
| max transition | 150 ps (base) and 100 ps (next stepping) on data, 80 ps on clocks | data: no pin over, worst 138.1 ps at SS; clock: worst 62.9 ps at SS | data: no pin over at any corner (1, 0 and 0 on the fifth ECO run; 6, 0 and 0 on the fourth; 5, 0 and 0 on the third; 71, 20 and 20 on the second; 143, 53 and 52 on the first); clock: worst 62.1 ps at SS | whole sign-off runs; `flow/check_clock_slew.tcl` |
| SLVT share | at most 28% of cells | 0.8% (849 of 106,474) | 4.2% (4,571 of 108,109) | `flow/check_cells.tcl` |
| port register skew | 47 ps of the mean | 27.7 ps at SS, 24.4 ps at FF (clk); 8.1 and 9.1 ps (mgmt_clk) | 25.2 and 22.2 ps (clk); 8.0 and 8.5 ps (mgmt_clk) | `flow/check_clock_offset.tcl` |
| SRAM clock offset | at least 40 ps at FF | at least 49.4 ps at FF, 71.6 ps at SS | at least 49.4 ps at FF, 72.3 ps at SS | `flow/check_clock_offset.tcl` |
| hold buffers | under 10% of cell area | 8.8% (21,162 buffers) | 8.6% (20,790) | `flow/check_cells.tcl` |
| ECO size | at most 3% added and 2% moved of the base's cells and macros (106,072 on the earlier base) | | 2,054 added (1.94%), 283 moved (0.27%), 0 removed, 3,441 resized with the 6 cells swapped to SLVT twins after the route (fifth ECO run: 2,052, 283, 0, 3,440 with 6 swapped; fourth: 2,043, 281, 0, 3,414 and 118 swapped; second: 457, 97, 0, 1,481 and 54; first: 175, 62, 0, 769 and 80) | `eco/repair.tcl`; sign-off goals |
| static IR drop | 2.5% per rail | VDD 1.64%, VSS 1.61% | VDD 1.64%, VSS 1.61% | whole sign-off runs |
| DRC and LVS | clean (no class beyond a stock block's) | DRC: nothing beyond a stock block's; traced LVS: no short or open | DRC nothing beyond a stock block's; traced LVS: no short or open (21 open nets on the third ECO run, none on the others) | same runs |
| detailed route | no violations | 0 after seven iterations on both routes: 2 h 14 min (peak 32.5 GB) and 2 h 28 min (peak 33.8 GB) on twelve threads | 0 after seven iterations, 2 h 27 min, peak 33.6 GB, and a wire on every net (fifth ECO run: 2 h 32 min, 34.1 GB; fourth: 3 h 40 min, 33.4 GB, with trials and a CI run beside it; third: 3 h 58 min, 33.8 GB, but 21 nets without a guide left unrouted; second: 3 h 11 min, 34.3 GB; first: 2 h 42 min, 33.8 GB) | `make droute`, `make reroute`, `make eco-route` |
| testbench mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | 30 of 30 and 20 of 20 | same runs |
| RTL coverage | 90% lines and branches (from RTL freeze) | 99.4% lines, 98.7% branches | 99.4% lines, 98.7% branches (the same RTL) | same runs |

Every figure rests on the fakerams' typical-only timing views, derated by 10%, and is an estimate where a path or the power touches an SRAM. `signoff/pending` lists the mended RTL's first base's one M2 corner-spacing marker under routing and DRC; the layouts of the RTL before the mends had no open item. What is still open: the sign-off of both revisions of the mended RTL (the base, being built again with the recheck stage, and the next stepping on it); release 1.0, because the next stepping has not yet been built and judged on the release run's base (its figures above are from the earlier base), and no run with the release bars has run; the cause of the marker blow-up when the closing round kept the untouched nets' wires (run record "Closing round: repair on the routed wires, useful skew at the beat counter, and a second route", section "Not run or open"), which is also why each ECO reroutes the whole design. The repair stage's result on the same files differed between the earlier base's run and the release run, and what differed between those runs was not found.

## Tools

The project needs the machine's sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS counts. It also uses Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog and KLayout, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, read where it lies.

## Test command

    make ci

This runs the flow through placement with its own floorplan and scan-target check, `signoff run --early` on the placed database, and `signoff run signoff/fmc.toml --only lock,design,bench,coverage,mutants`. `.ci/run` installs what it needs and calls it. On clean clones it has taken 12 to 16 minutes on its own (11 min 50 s on the clone of commit 6b0d4c2), and 20 min 33 s on the clone of commit 9d7df88 beside a detailed route.

`make signoff` builds and judges both revisions from a clean checkout. For the base it builds the level to GDS (synthesis, floorplan, power grid, placement, clock trees, scan chains, repair, global and detailed routing, the closing round, the second route, the swap, the recheck, fill, GDS), runs `signoff run signoff/fmc.toml` and then the project's own checks (`flow/own_checks.sh`: clock transition, port register skew and SRAM clock offset, SLVT share and hold-buffer area, the scan flush and the four-state reset run). It then builds the next stepping from the base's final database in `build/fmc_eco` (`make eco`: repair round, route, swap, recheck, fill, GDS), runs `signoff run signoff/fmc_eco.toml` on it and the same own checks on its layout (`flow/own_checks.sh eco`). Any failure fails the target, and the second revision is still built and judged after a failure of the first. A check of our own counts as open, not failed, while `signoff/pending` lists it. From a clean checkout this takes about 11 h, most of it in three detailed routes: on the release run's base, 37 minutes to the global routes, 2 h 14 min for the first route (twelve threads, peak 32.5 GB), 6 minutes for the closing round, 2 h 28 min for the second route (peak 33.8 GB), 3 minutes for the swap, about 3 minutes for a recheck that finds no marker to reroute (2 min 35 s on the mended RTL's first route, peak 30.5 GB, so it does not run beside a detailed route), 4 minutes of fill and GDS, 49 minutes of sign-off on eight jobs and about 13 minutes of own checks; for the next stepping, 10 minutes for the committed repair round (`make eco-repair` on six threads, on its own), and on the sixth ECO run 2 h 28 min for its route (peak 33.6 GB), 4 minutes for its swap, 5 minutes of fill and GDS, 49 minutes of sign-off and 11 minutes of own checks beside it. Only one detailed router fits the machine's memory at a time. The release run is `make signoff SIGNOFF_FLAGS=--record`, which writes the runs' figures to `runs/signoff.csv`. The sign-off command's release bars (`--release`, under which nothing may be open) compare a run's figures with that record, so they do not go together with `--record` (the command stops at once: "CI and releases compare figures with the record; write it in a run of your own") and apply in a run of their own after it, `make signoff SIGNOFF_FLAGS=--release`.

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
