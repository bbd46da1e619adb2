Release run: both revisions from a clean clone with an empty build folder
=========================================================================

Release 1.0 needs both revisions built and signed off by one ``make signoff`` from a clean checkout. That takes longer than a working session here (about 11 h 30 min, three detailed routes), and any stop ends every run, so the release run is made in two parts on one build folder that began empty. The stages stamp the content of their inputs, so the second part, a ``make signoff SIGNOFF_FLAGS=--record`` from a new clean clone whose flow files are the same, takes the first part's databases as they stand and runs the rest. This record holds the first part, the sign-off runs on its bases that failed, the changes to the closing round and the swap stage that the failures called for, the base built again on the same folder and its recorded sign-off run, which passed; the next stepping on that base is still to run.

Part one
--------

A clean clone of main at commit 72021d5, with ``build`` a link to a new, empty folder, from 2026-12-27 23:32 UTC:

::

   make final          # the base: synthesis to GDS
   make eco-repair     # the next stepping's repair round on the base's final database

Every stage ran on the flow's pinned thread counts (six, and twelve for the detailed router). Times are the stages' own, from ``make``'s lines:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Against the base's recorded build
   * - synth, floorplan, pdn
     - 113 s, 9 s, 18 s
     - outputs identical (the next stage's input stamp is equal)
   * - place
     - 274 s
     - ``place.odb`` differs in its bytes; the clock tree stage's output is identical all the same
   * - cts, scan
     - 263 s, 30 s
     - outputs identical
   * - repair
     - 205 s
     - output differs (below)
   * - groute
     - 1,326 s
     - 509 buffers in 286 nets by its transition repair against 516 in 287; setup -7.1 ps at SS against -5.7 ps on the global routes
   * - droute
     - 8,070 s
     - 0 violations after seven iterations, as before
   * - close
     - 310 s
     - setup +16.9 ps at SS and hold +7.3 ps at FF after its repair, against +18.6 ps and +6.0 ps
   * - reroute
     - 8,948 s
     - 0 violations after eight iterations, against seven in 10,806 s
   * - tune
     - 175 s
     - 11 cells swapped to SLVT against 90; setup +10.1 ps at SS against +14.7 ps
   * - fill and GDS
     - 205 s, 29 s
     -

So the stages up to the global routes took 37 min 18 s, against the 51 minutes that the README gives from the closure pass.

The repair stage's result differs from the recorded base's
----------------------------------------------------------

The repair stage read the same inputs as the recorded base's (its input stamp is equal: the scan stage's database and every script) on the same thread count and OpenROAD version string, and its log first differs at its first ``optimize_mirroring``:

::

   recorded base   [INFO DPL-0020] Mirrored 35828 instances
   this run        [INFO DPL-0020] Mirrored 35825 instances

Every line of the log before it is the same, and the legalized HPWL before it too (844,262.8 um). From there the two layouts part: the global route's repair and the closing round's add different buffers, and the routes differ (962,443 um of wire against 962,615 um on the first route).

The stage repeats its result on this machine in this session. Two more runs of the stage's own steps (``flow/fmc/repair.tcl`` up to its mirroring, with an instance count, a sum of the locations and a count of mirrored cells printed after each repair, the legalization and the mirroring) on this run's scan-chain database, side by side on one thread each, both mirrored 35,825 instances, as this run did on six, and agreed with each other after every step. Six runs of ``detailed_placement`` and ``optimize_mirroring`` alone on that database, three on one thread and three on six, each mirrored the same 30,373 instances. So the stage gives one result here at either thread count, and the recorded base's run (2026-12-26, in an earlier session) gave another from the same files. What differed between them, the host or something else outside the committed files, was not found. A later OpenROAD has a change titled "dpl: make optimize_mirroring deterministic", which this build may lack; that was not checked.

A rebuild from the same files therefore gave the same databases up to the scan chains and a different layout from the repair stage on. The release's base is a layout of its own, which its own sign-off judges; it is not the closing-round run's layout, and the README's figures stay those of the recorded runs until the release's sign-off has run.

First route
-----------

The first detailed route ran to the router's own end on twelve threads and finished clean in 2 h 13 min 54 s of router time, with a peak of 32.5 GB:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Time
     - Peak memory
   * - 0
     - 30,376
     - 31 min 43 s
     - 29.5 GB
   * - 1
     - 3,494
     - 48 min 43 s
     - 32.4 GB
   * - 2
     - 1,910
     - 28 min 55 s
     - 32.5 GB
   * - 3
     - 41
     - 14 min 42 s
     - 32.5 GB
   * - 4 and 5
     - 6 and 6
     - 1 min 30 s, 35 s
     - 32.5 GB
   * - 6
     - 0
     - 7 min 42 s
     - 32.5 GB

1,053,598 vias. The closure pass's route of the recorded base took 2 h 27 min 57 s with a peak of 32.4 GB.

Closing round
-------------

On the flow's extraction of the first route, setup at SS was -11.9 ps on ``clk`` and hold -17.1 ps at FF (recorded base: -10.3 ps and -14.9 ps), with 79 pins over the transition limit in all corners (77). After the useful skew (two buffers on the beat counter's clock nets, as before) and the repair, setup was +16.9 ps at SS and hold +7.3 / +19.9 / +26.2 ps at FF / TT / SS on ``clk``, +15.0 ps at FF on ``mgmt_clk``; 10,161 cells were added (9,905 before) and 10,167 new or resized cells legalized, and the wires of 88,453 nets were removed for the second route.

Second route and swap
---------------------

The second route ran to the router's own end on twelve threads and finished clean in 2 h 28 min 29 s of router time, with a peak of 33.7 GB (the closing-round run's: 2 h 59 min, 33.8 GB): 32,760, 4,059, 2,516, 35, 3, 3, 7 and 0 violations after its eight iterations, the first four taking 34 min 20 s, 52 min 56 s, 35 min 54 s and 19 min 40 s. On the flow's extraction of it, setup was +6.6 ps at SS on ``clk`` and hold +8.8 / +16.1 / +26.0 ps at FF / TT / SS, with ``mgmt_clk`` at +295.4 ps setup and +13.9 ps hold at FF. The swap stage put 11 cells of the one endpoint under 10 ps on their SLVT twins, for +10.1 ps at SS with hold unchanged. These are the flow's own figures, not the sign-off's.

Next stepping's repair round on part one's base
-----------------------------------------------

``make eco-repair`` ended rc 0 after 10 min 46 s. On the base's 106,288 cells and macros it added 2,104 cells (1.98%), resized 3,446 (3.24%), moved 295 (0.28%) and removed none; its long-wire rule gave a repeater to 92 nets (7 of them on their farther half) and BUFx12f to the drivers of 2. On the round's own view setup at SS was +19.1 ps and 2 pins were over 100 ps at SS (``u_dly.g_stage[6].payload[235]$_DFF_P_/D`` 100.86 ps, ``hold55135/Y`` 100.80 ps). This round's database is superseded: the base changed (below), so the round runs again on the new base.

Sign-off run on part one's base: SIGNOFF FAIL, electrical
--------------------------------------------------------

``signoff run signoff/fmc.toml -j 8`` (not recorded, its own output folder) on part one's base, 2026-12-28 05:16 to 06:01 UTC, 45 min 14 s, peak 18.4 GB:

::

   SIGNOFF FAIL fmc (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults
   slew/func/SS  fail  7 pins over; worst place22003/A 0.1978 ns (at most 0.15), _067360_/A1 0.1978 ns (at most 0.15)
   slew/func/TT  fail  2 pins over; worst place22003/A 0.1575 ns (at most 0.15), _067360_/A1 0.1575 ns (at most 0.15)

The shift mode's items read the same. Every other check passed, slack among them (setup +9.9 ps at SS, hold +8.8 ps at FF, both in ``func``), with DRC and LVS clean and IR drop 1.64%.

All seven pins are loads of three nets driven by buffers that the closing round's transition repair inserted (they are not in the global route's database): ``net43039`` and ``net43040``, driven by ``wire43040`` and ``wire43041`` (BUFx2), and ``net43083`` driven by ``wire43084`` (BUFx4f), with 78.6, 93.1 and 95.2 um between their pins (half-perimeter). The round repairs on the first route's extracted wires, and a net that it creates has no wire there, so it timed these nets without their wires, as the first ECO runs timed theirs. The recorded base's closing round has the same weakness; its layout had no such net over the limit.

Two changes were tried on a copy of part one's first route, in a build folder of their own:

- The ECO round's placement estimate of the new nets' wires after each repair, with further transition repair on that view. On that view the three nets read well under the limit (``place22003/A`` about 50 ps, against 197.8 ps at sign-off), and the same three buffers were made; one port pin at 150.7 ps was the only pin over. So the estimate would not have found them, and it was not adopted.
- The ECO round's rule for long wires of new buffers (a BUFx4 repeater on every net over 45 um that a new buffer drives), after the round's repair, then setup and hold repair once more at the round's margins. It gave a repeater to 21 nets, the three among them, with setup +18.5 ps at SS and hold +15.0 ps at FF on ``clk`` (the single hold repair had left +7.3 ps, under its own 15 ps margin), and 10,363 cells added; 5 min 34 s.

The closing round now has the second change (commit 799dd09), and the rule is shared by both rounds in one file. The ECO round with the shared file, run again on part one's base in a folder of its own (10 min 16 s, 7.8 GB), wrote the same report as before, line for line, and a database with the same instances, masters, places, orientations and connections (its file differs in bytes, as saved databases do).

Part one again from the closing round
-------------------------------------

A clean clone of main at 799dd09 on the same build folder ran ``make final`` from 2026-12-28 06:39 UTC. The stages up to the first route took their databases as they stood by their input stamps (``inputs unchanged`` for each). Part two follows it on the same folder (below).

The closing round took 331 s. On the first route's extraction it read what it read before (setup -11.9 ps at SS, hold -17.1 ps at FF, 79 transition pins), and after its first repair the same figures as in part one (setup +16.9 ps at SS, hold +7.3 ps at FF on ``clk``). The new rule then gave a repeater to 21 nets, one of them on its farther half, and strengthened no driver; ``net43039``, ``net43040`` and ``net43083`` are among the 21. After setup and hold repair once more:

::

   repeated  ss  setup clk       worst    18.5 ps
   repeated  ss  hold  clk       worst    26.2 ps
   repeated  tt  hold  clk       worst    19.9 ps
   repeated  ff  hold  clk       worst    15.0 ps
   repeated  ss  setup mgmt_clk  worst   292.8 ps
   repeated  ff  hold  mgmt_clk  worst    15.0 ps
   closing round: 105466 instances before, 10363 added, 10380 new or resized cells legalized
   closing round: wires removed from 88436 nets

These are the same figures as the trial on the copy of the first route.

The second route ran to the router's own end on twelve threads and finished clean in 2 h 26 min 5 s of router time (stage 8,801 s), with a peak of 33.9 GB: 33,190, 4,046, 2,366, 66, 5, 5 and 0 violations after its seven iterations, the first four taking 33 min 48 s, 51 min 19 s, 33 min 50 s and 18 min 14 s; 1,131,665 vias. On the flow's extraction of it, setup was +13.6 ps at SS on ``clk`` and hold +8.9 / +16.2 / +25.3 ps at FF / TT / SS, with ``mgmt_clk`` at +298.4 ps setup and +14.3 ps hold at FF, so the swap stage swapped no cell (it swaps on setup paths under 10 ps). Swap 163 s, fill 185 s, GDS 28 s; ``make final`` ended rc 0 at 09:18 UTC, 2 h 38 min 29 s after its start.

Part two
--------

A clean clone of main at 75fa6e7 (its flow files equal 799dd09's) on the same build folder started ``make signoff SIGNOFF_FLAGS="--record --release"`` at 09:18 UTC, when ``make final`` ended. Every stage of the base stood by its stamp. The base's sign-off run stopped at once:

::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So the release bars compare a run with the record, and the record is written by a run of its own. The target went on as written: the base's own checks all passed on this layout (clock transition, worst 61.0 ps at SS; port register skew and SRAM clock offset; SLVT share and hold-buffer area; the scan flush; the four-state reset run), and it started the next stepping's repair round. The rest of part two was then run as the target's two halves, from the same clone:

::

   signoff run signoff/fmc.toml -j 8 --record        # the base, from 09:29 UTC
   make eco-signoff SIGNOFF_FLAGS=--record           # the next stepping: its stages by their stamps, sign-off, own checks

The next stepping's repair round (665 s in the target) read the base's 106,490 cells and macros with setup +13.6 ps at SS and 1,971 pins over 100 ps at SS, and added 2,074 cells (1.95%), resized 3,430 (3.22%), moved 302 (0.28%) and removed none: 94 wide-net splits, 1,821 and 45 transition repair buffers, 21 and 1 hold buffers, 2 repeaters on slow base wires, 89 repeaters on long wires of its new buffers (9 on their farther half) and BUFx12f on 2. On its own view setup was +20.2 ps at SS and no pin over 100 ps at any corner.

The target itself was stopped when its repair round had ended and before its route, which ``make eco-signoff`` runs after the base's sign-off (one detailed router and a sign-off run do not fit the machine's memory together). A run with ``--release`` on the same layouts, after the record, has not run.

The base's recorded sign-off run
--------------------------------

``signoff run signoff/fmc.toml -j 8 --record`` from the clone of 75fa6e7, 09:29 to 10:20 UTC (50 min 51 s, peak 18.5 GB), on the base built with the long-wire rule:

::

   SIGNOFF FAIL fmc (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slew/func/SS   fail  1 pins over; worst vrd_data[15] 0.152 ns (at most 0.15)
   slew/shift/SS  fail  1 pins over; worst vrd_data[15] 0.152 ns (at most 0.15)

TT and FF passed (worst 133.8 ps and 132.0 ps). Slack passed: setup +13.1 ps at SS, hold +8.9 ps at FF. The seven pins of part one's failure are gone. The one pin left is the output port ``vrd_data[15]``: its port buffer ``place14386`` (BUFx4) sits about 93 um into the core, and the net spans 122 um of pin half-perimeter to the pin on the west edge. The closing round's transition repair leaves such a port, as the ECO round's notes on long port wires already said. The runs' figures that this run wrote to the clone's ``runs/signoff.csv`` are not committed, since the run failed.

The next stepping's route, started after this run, was stopped, since its base changes. The closing round now also gives an output port whose slew reads over 112.5 ps on its view a buffer halfway along its wire (commit e5531fd). ``make final`` from a clean clone of e5531fd on the same folder started at 14:25 UTC, minutes before the working session ended; it has no result in this record.

The base with the port-wire rule
--------------------------------

``make final`` from the clone of e5531fd on the same folder (2026-12-28 14:25 UTC) ran the closing round again from the first route, which stood by its stamp (360 s, rc 0). Its figures up to the long-wire rule are those above; then:

::

   long wires of new buffers: 21 with a repeater, 1 of them on their farther half
   long port wires, over 112.5 ps at the port: 1 with a buffer halfway (vrd_data[15] 150.7)
   repeated  ss  setup clk       worst    18.5 ps
   repeated  ff  hold  clk       worst    15.0 ps
   closing round: 105466 instances before, 10364 added, 10381 new or resized cells legalized
   closing round: wires removed from 88435 nets

So the rule buffered one port, the one that failed, and no other. The working session ended during the second route, which stopped with it. A clean clone of 81424c2 (the same flow files) started ``make final`` again at 14:54 UTC; the closing round stood by its stamp and the second route started over.

The swap stage's transition swaps
---------------------------------

The failed sign-off run above showed the next pin after ``vrd_data[15]`` at 141.6 ps at SS (``_064310_/A``; 133.8 ps at TT), on a net of the second route that no stage after it looks at for transition, while the swap stage already reads the second route's extraction. That extraction gave the same figure as the sign-off run for ``vrd_data[15]`` (152.0 ps at SS). The swap stage now also gives the driver of each net with a pin over 140 ps at any corner its SLVT twin, with the next stepping's swap rules and its 8 ps hold guard, before its setup swaps (commit 8c34469). Run on that failed base's routed database in a folder of its own (about 4 min), it swapped two drivers, the port buffer ``place14386`` (BUFx4) and ``wire29539`` (BUFx12f), kept none for hold, and left:

::

   swapped ss  setup clk       worst    13.6 ps
   swapped ff  hold  clk       worst     8.9 ps
   swapped ss  transition: 0 pins over 140 ps, 0 over 150 ps, least slack at u_drn.u_message_fifo.g_entry[3].entry_data[73]$_DFF_P_/D (133.5 ps against 140 ps)
   swapped tt  transition: 0 pins over 140 ps, 0 over 150 ps, least slack at _064310_/A (129.6 ps against 140 ps)

Setup and hold read as before the swaps. The sign-off command has not run on that database. The run from the clone of 81424c2 then ran its swap stage as it was before this change, and a clean clone of 8c34469 on the same folder ran ``make final`` after it, which ran the swap stage again, then fill and GDS.

The base with both changes
--------------------------

The second route from the clone of 81424c2 (the closing round by its stamp) ran to the router's own end on twelve threads and finished clean in 2 h 28 min 0 s of router time (stage 8,920 s), with a peak of 33.8 GB: 32,986, 3,863, 2,593, 64, 4, 4 and 0 violations after its seven iterations, the first four taking 34 min 41 s, 51 min 29 s, 33 min 57 s and 18 min 44 s; 994,589 um of wire and 1,132,451 vias. That clone's swap stage (the one before commit 8c34469), fill and GDS ran after it; then the clone of 8c34469 ran ``make final`` on the same folder from 17:29 UTC, in which every stage up to the second route stood by its stamp and the swap stage ran again (178 s):

::

   routed  ss  setup clk       worst    -2.5 ps
   routed  ff  hold  clk       worst     8.9 ps
   routed  ss  transition: 1 pins over 140 ps, 0 over 150 ps, least slack at _064310_/A (140.3 ps against 140 ps)
   transition at ss: 1 pins over 140 ps (limit 150 ps), 1 drivers swapped to SLVT
   pass 1: 1 endpoints under 10 ps at SS, 5 cells swapped to SLVT
   cells swapped to SLVT: 6; drivers of slow nets kept for hold (under 8 ps at their output): 0
   swapped ss  setup clk       worst    12.0 ps
   swapped ss  hold  clk       worst    25.7 ps
   swapped tt  hold  clk       worst    16.2 ps
   swapped ff  hold  clk       worst     8.9 ps
   swapped ss  setup mgmt_clk  worst   299.0 ps
   swapped ff  hold  mgmt_clk  worst    14.5 ps
   swapped ss  transition: 0 pins over 140 ps, 0 over 150 ps, least slack at u_drn.u_message_fifo.g_entry[3].entry_data[73]$_DFF_P_/D (138.1 ps against 140 ps)

This route left setup at -2.5 ps at SS on one endpoint (the route before it left +13.6 ps), which the setup swaps closed, and ``vrd_data[15]`` no longer among the slowest pins.

The base's recorded sign-off run, again
---------------------------------------

``signoff run signoff/fmc.toml -j 8 --record`` from the clone of 8c34469, 17:36 to 18:24 UTC (48 min 36 s, peak 18.7 GB), on that base:

::

   SIGNOFF PASS fmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every class passed in ``func`` and ``shift`` at SS, TT and FF. From its items and timing reports (worst paths in ``runs/paths/release-base.txt``):

- slack: setup +11.6 ps at SS on ``clk`` (``tap_valid`` to ``u_tap.beat_count[6]``), +298.4 ps on ``mgmt_clk``; hold +25.7 / +16.2 / +8.9 ps at SS / TT / FF on ``clk`` and +34.8 / +21.2 / +14.5 ps on ``mgmt_clk``, the same in both modes;
- electrical: no pin over 150 ps; worst 138.1 ps at SS (``u_drn.u_message_fifo.g_entry[3].entry_data[73]`` D pin) and 128.3 ps at TT and FF (``_064310_/A``);
- routing: no violation, open or short, 994,589 um of wire; DRC: nothing beyond a stock block's rules (106,735 markers in 15 rules that stock blocks break too, on 132 of 660 windows); traced LVS: no short, no open net of 108,884;
- IR drop: VDD 1.64% (11.5 mV), VSS 1.61% (11.3 mV); power 136.9 mW at TT on the workload (92.3 mW of it the SRAMs' stated power, an estimate);
- bench, coverage (99.4% lines, 98.7% branches), mutants (30 of 30 and 20 of 20) and equivalence passed as before.

The run wrote the base's figures to the clone's ``runs/signoff.csv``, which is committed with this record; its ``fmc_eco`` rows are those of the sixth ECO run's record, since the next stepping on this base has not been signed off.

The base's own checks (``flow/own_checks.sh``) on this layout:

- clock transition: no clock pin over 80 ps, worst 62.9 ps at SS (``clkbuf_leaf_85_clk/A``);
- port register skew: 27.7 ps at SS and 24.4 ps at FF on ``clk``, 8.1 and 9.1 ps on ``mgmt_clk`` (at most 47 ps of the mean); SRAM clock offset at least 49.4 ps at FF and 71.6 ps at SS (at least 40 ps);
- SLVT share 0.8% (849 of 106,474 cells); hold buffers 21,162, 8.8% of cell area (under 10%);
- scan flush: 18 chains, 21,966 flops, every chain returned its pattern (1,378 shifts); four-state reset run: no control output unknown after reset.

All passed (10 min 48 s, beside the next stepping's repair round). So the release's base is signed off: built by the committed flow of 8c34469 from a clean clone on a folder that began empty (in parts, each stage rebuilt where its inputs' content changed), judged by a recorded sign-off run and the own checks.

The base's hand-off views
-------------------------

``make check-handoff THREADS=3`` from the same clone, 18:50 to 18:54 UTC (4 min 17 s, beside the next stepping's route), wrote the base's views and passed every check: all 13 views present; the LEF abstract (211.410 x 294.300 um, 938 pins), the netlist's 936 port bits, the GDS's top cell and extent, the pin order (936 pins: east 265, north 349, south 38, west 284) against the layout and against the committed ``flow/fmc/fmc_pins.txt``, the 18 scan chains with all 21,966 scan flops, the Liberty at SS, TT and FF (area 62,217.963 um2, supply voltages 0.63, 0.7 and 0.77 V), the SPEF of each corner (108,881 nets as in the netlist, whose one other net, ``scan_mode``, has no cell) and the SDC of each mode.

The next stepping on this base
------------------------------

``make eco-signoff SIGNOFF_FLAGS=--record`` started from the same clone at 18:24 UTC, when the base's sign-off ended: its repair round, route, swap, fill and GDS, its recorded sign-off run and own checks. Its repair round (652 s) read the base's 106,491 cells and macros (setup +12.0 ps at SS, no hold endpoint under 10 ps of uncertainty, 2,049 pins over 100 ps at SS, 126 at TT, 107 at FF) and wrote:

::

   cells added     2086  1.96% of 106491
   cells removed      0  0.00% of 106491
   cells resized   3449  3.24% of 106491
   cells moved      299  0.28% of 106491
   repaired func  ss  hold     0 endpoints, worst   none ps   setup   0 endpoints, worst   16.5 ps   transition    0 pins

Of the added cells, 95 split wide nets, 1,828 and 50 are transition repair buffers, 23 hold buffers, 2 repeaters on slow base wires (``net23601`` 95.8 ps, ``net29667`` 100.0 ps), 87 repeaters on long wires of its new buffers (9 on their farther half) and one setup repair buffer; one long wire under 30 ps of setup slack got a BUFx12f driver. On the round's own view no pin is over 100 ps at any corner and setup is +16.5 ps at SS. Its route started at 18:37 UTC; the route, the swap, fill, GDS, the sign-off run and the own checks had no result when this record was written.

Not run yet
-----------

The next stepping on the release's base (running, above), and a run with ``--release`` after the record. The release's base is signed off; its next stepping is not yet.
