Next stepping ECO, fifth run: the round's changed nets with estimated wires, and register twins in the swap
==========================================================================================================

The fourth ECO run (run record "Next stepping ECO, fourth run: the round's incremental global route before the splits, and the open-net stops") missed setup at four capture write-data endpoints because its round timed the nets that it changed without any wire. This run took the same base (the closing-round run's final database; its stamps hash equal to the committed files) through every ECO stage with the flow of commit 431500f: the round of commit d430efd, which gives every net that it changes the placement estimate of its wire and repairs setup to 25 ps (run record "Next stepping ECO round: the changed nets' wires estimated, a 25 ps setup margin and a setup pass after legalization"), and the swap stage of commit 431500f, in which a register may take its SLVT twin (section "Register twins in the swap" below).

::

   make eco              # the round's database was already built by these files (see below); eco-route, eco-tune, eco-fill and the GDS, in build/fmc_eco
   signoff run signoff/fmc_eco.toml -D build=build/fmc_eco -D base=build/fmc -j 8 --record
   flow/own_checks.sh eco
   make eco-check-handoff

Every command ran from a frozen copy of the files of commit 431500f. The route began from a copy of commit 267ef0e, whose files differ from 431500f's only in ``eco/tune.tcl``; that file was replaced in the copy while the route ran, before the swap stage read it, and no stage before the swap reads it. Figures that touch an SRAM rest on the fakerams' typical-only views and are estimates.

Repair round
------------

The round's database is the one that ``make eco-repair`` wrote from the files of commit 7c5256f (11 min 56 s on six threads; its stamp hashes equal to the files of this run). Its record (``eco.txt``):

::

   cells added     2052  1.93% of 106072
   cells removed      0  0.00% of 106072
   cells resized   3438  3.24% of 106072
   cells moved      283  0.27% of 106072
   repaired func  ss  hold     0 endpoints, worst   none ps   setup   0 endpoints, worst   23.6 ps   transition    1 pins
   func setup endpoints at SS under 25 ps: 1, under 10 ps: 0

Register twins in the swap
--------------------------

On the fourth run's routed layout, after the swap stage had given every other cell on the missed paths its SLVT twin, the four endpoints still missed by up to 16.2 ps, all from one start register, ``u_fmt.desc_read_pointer`` (``SDFHx1_ASAP7_75t_L``, 71.2 ps from clock to ``QN`` at SS on that run's worst path). Three trials on copies of that run's databases, with its extraction read back (not run again), beside this run's route on two threads:

- Its final database with that register alone on its SLVT twin: the worst endpoint went from -16.16 to -1.56 ps at SS (14.6 ps), and the register's output kept 30.4 ps of hold slack at SS (43.0 before).
- ``signoff run signoff/fmc_eco.toml --only frozen`` on that database: frozen passed (clock tree, logic, ports, pins, pin order and outline without change); the twin counts as a resize.
- The swap stage of commit 431500f on its routed database (3 min 58 s, 5.7 GB): 120 cells swapped against 118, two of them registers: ``u_dly.g_stage[8].payload[197]`` as the driver of a slow net and ``u_fmt.desc_read_pointer`` as a start register. Setup at SS went from -23.9 ps routed to -1.6 ps (-16.2 ps with the fourth run's stage), pins over 100 ps at SS from 13 to 3 (6), and hold stayed at +19.2 / +11.1 / +3.2 ps at SS / TT / FF. The three pins left are on nets whose drivers are already SLVT: ``wire54077/A`` (110.6 ps), ``wire54078/Y`` (102.7 ps) and ``place23436/A`` (101.3 ps).

A register's twin has its own setup and hold times, so the stage reads the hold slack of each of its pins but the clock again with the twin in place and sets the register back to its master where one reads under the 8 ps guard.

Route
-----

``eco/route.tcl`` routed the whole design again on twelve threads to the router's own end: no violation left, and ``eco/open_nets.tcl`` then found a wire on every signal net of two or more pins. The router ran 2 h 32 min 24 s (the stage 2 h 33 min 11 s) with a peak of 34.1 GB (34.9 GB for the whole ``make eco``). Beside it ran only the two-thread trials of section "Register twins in the swap" in its first half hour, so it ran about 1 h 8 min faster than the fourth run's, which shared the machine with trials and a CI run.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Wall time
     - Peak memory so far
   * - 0
     - 34,471
     - 37:36
     - 31.2 GB
   * - 1
     - 4,484
     - 54:21
     - 34.1 GB
   * - 2
     - 2,967
     - 36:13
     - 34.1 GB
   * - 3
     - 97
     - 19:58
     - 34.1 GB
   * - 4 and 5
     - 1, 1
     - 2:40 and 0:26
     - 34.1 GB
   * - 6, and the router's end
     - 0
     - 1:05
     - 34.1 GB

Swap on the route
-----------------

``eco/tune.tcl`` and ``eco/tune_apply.tcl`` (235 s) read the route on the flow's extraction and swapped 6 cells to their SLVT twins: 5 drivers of pins over 97 ps at SS (one of them the delay-line register ``u_dly.g_stage[8].payload[197]``, the first register that this stage has swapped) and 1 cell on the 2 setup endpoints under 5 ps at SS. No start register was needed and no cell was kept for hold. Fill and the final database took 260 s, the GDS 29 s.

::

   routed  ss  setup clk       worst     2.4 ps
   routed  ff  hold  clk       worst     3.8 ps
   routed  ss  pins over the transition limit 6
   transition at ss: 11 pins over 97 ps (limit 100 ps), 5 drivers swapped to SLVT
   setup pass 1: 2 endpoints under 5 ps at SS, 1 cells swapped to SLVT
   start registers swapped to SLVT: 0
   cells swapped to SLVT: 6; kept for hold (under 8 ps at their output): 0
   swapped ss  setup clk       worst     6.3 ps
   swapped ss  hold  clk       worst    21.9 ps
   swapped tt  hold  clk       worst    11.8 ps
   swapped ff  hold  clk       worst     3.8 ps
   swapped ss  setup mgmt_clk  worst   287.0 ps
   swapped ss  pins over the transition limit 1
   swapped tt  pins over the transition limit 0
   swapped ff  pins over the transition limit 0

The pin left is ``place23436/A`` (101.19 ps at SS), the load of ``net29353``: a base net from ``wire29354`` (``BUFx12f_ASAP7_75t_SL``, 14.0 ps at its output) over 77 um and 17.1 fF of wire to its one load, a ``BUFx3``, on a path with 226.8 ps of setup slack (read on this run's final database and SPEF in a probe). The wire's resistance makes the slew, so no swap reaches it.

Own checks and hand-off views
-----------------------------

The own checks on this layout (``flow/own_checks.sh eco``, beside the sign-off run, 10 min 42 s) passed: clock transition worst 61.4 ps at SS over 33,549 clock pins (58.5 ps at FF); port register skew 26.3 ps at SS and 23.0 ps at FF on ``clk`` (8.4 and 9.0 ps on ``mgmt_clk``); SRAM clock offset at least 49.2 ps at FF and 72.7 ps at SS; SLVT 4,569 of 108,107 cells (4.2%); hold buffers 20,790 at 8.6% of the cell area; the scan flush through all 18 chains (21,966 flops, 160 s) and the four-state reset run.

``make eco-check-handoff`` (4 min 1 s, after the own checks) wrote the views of this database and passed every check: netlist, GDS, LEF, Liberty at SS, TT and FF, SPEF at each corner (936 ports and 110,514 nets, as in the netlist but for ``scan_mode``, which has no cell), the SDC of each mode, the scan chains and both pin orders.

Sign-off
--------

``signoff run signoff/fmc_eco.toml -D build=build/fmc_eco -D base=build/fmc -j 8 --record`` ran in 48 min 50 s with a peak of 19.9 GB, and ended:

::

   PASS  lvs          7 of 7 items passed, 521 s
   PASS  drc          3 of 3 items passed, 1065 s
   PASS  parasitics   3 of 3 items passed, 1424 s
   OPEN  electrical   11 of 13 items passed, 1424 s
           fail slew/func/SS: 1 pins over; worst place23436/A 0.1012 ns (at most 0.1) [open: ...]
           fail slew/shift/SS: 1 pins over; worst place23436/A 0.1012 ns (at most 0.1) [open: ...]
   PASS  slack        36 of 36 items passed, 1426 s
   PASS  ir           2 of 2 items passed, 2781 s
   PASS  routing      6 of 6 items passed, 2893 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF OPEN fmc_eco (not signed off): 28 passed; open: electrical; not applicable: antenna, rebuilt, levels, faults, record

Slack passes for the first time on the next stepping: setup +6.1 ps at SS on ``clk`` (from the input port ``mir_ready`` to the enable of the mirror output clock gate ``u_mir.u_out_gate.u_icg``) and +286.6 ps on ``mgmt_clk``; the four write-data endpoints that missed on the fourth run read +12.8 ps (``u_cap.u_bank2_lo.u_macro/wd_in[5]``), +13.4 ps (bank 0 low, bit 5), +37.5 ps and +40.3 ps (bits 6) at SS. Hold at 10 ps of uncertainty: +21.9 / +11.8 / +3.8 ps at SS / TT / FF on ``clk`` in both modes (+30.3 / +16.2 / +9.0 ps on ``mgmt_clk``). Every other class passed: lock, size, structure, bench (16 of 16), equiv (against the base's final netlist), placement, design, coverage, frozen (clock tree, logic, ports, pins, pin order and outline: no change), lvs (traced: 0 shorts, 0 of 110,517 nets open), grid, mutants, gatesim, drc (nothing beyond a stock block's), rtl, parasitics, corners, crossings, power (137.2 mW at TT), clocks, constrained, exceptions, sdc, ir (VDD 1.64%, VSS 1.61%), macros, routing (0 violations, 0 of 110,515 signal nets open) and goals (2,052 added against at most 3,182, 283 moved against at most 2,121). Electrical counts as open, not failed, because ``signoff/pending`` listed it (with the fourth run's figures; the row now has this run's). The figures went to ``runs/signoff.csv`` under ``fmc_eco``.

.. list-table::
   :header-rows: 1

   * - Sign-off, func and shift
     - Fourth ECO run (flow of df2a377)
     - This run (flow of 431500f)
   * - verdict
     - SIGNOFF FAIL (slack; electrical open), 27 passed
     - SIGNOFF OPEN (electrical), 28 passed
   * - setup, clk, SS
     - -16.2 ps (4 endpoints, 55.6 ps in all)
     - +6.1 ps
   * - setup, mgmt_clk, SS
     - +294.6 ps
     - +286.6 ps
   * - hold, SS / TT / FF, at 10 ps of uncertainty
     - +19.5 / +11.1 / +3.2 ps
     - +21.9 / +11.8 / +3.8 ps
   * - pins over 100 ps, SS / TT / FF
     - 6 / 0 / 0
     - 1 / 0 / 0 (``place23436/A``, 101.2 ps)
   * - cells added / removed / resized / moved (goals)
     - 2,043 / 0 / 3,414 / 281, then 118 swapped to SLVT
     - 2,052 / 0 / 3,440 / 283, with 6 swapped to SLVT after the route
   * - cell area, wire
     - 17,735 um2, 998.8 mm
     - 17,736 um2, 998.7 mm
   * - power at TT
     - 137.2 mW
     - 137.2 mW

The worst setup and hold path of each clock, mode and corner are in ``runs/paths/eco-fifth.txt`` (``flow/worst_paths.py``). The picture of this run's final layout was committed with this record as ``doc/images/fmc_eco_routed.png`` (``eco/image.tcl`` on its final database, then ``convert`` as in ``make eco-images``), and later replaced by the sixth run's (run record "Next stepping ECO, sixth run: repeaters on the slow wires of base drivers").

What this run leaves, and why
-----------------------------

- Transition: one pin at SS, ``place23436/A`` at 101.2 ps (limit 100 ps), in both modes; none at TT or FF. It is the load of the base net ``net29353``, whose driver ``wire29354`` is already the strongest SLVT buffer and reads 14.0 ps at its output, 77 um and 17.1 fF of wire away: the wire's resistance makes the slew. It read 101.2 to 101.3 ps after every ECO route and 101.2 ps on this run's round's own view, where the transition repair, which buffers by its own estimate of the wire, left it. The round of commit 0764f09, written after this run's swap stage, gives such a base net a repeater halfway to its loads (section "The next round" below).
- Setup is met with +6.1 ps at SS. The round's wire estimates and 25 ps margin left the route +2.4 ps at SS before the swap (the fourth run's round: -23.9 ps), so the register twins of the swap stage were not needed on this layout. Hold at FF is +3.8 ps at 10 ps of uncertainty.

The next round
--------------

The round of commit 0764f09 adds one step after the repair's second pass: every net of a base driver with a cell load over 95 ps on the round's view, whose driver has at least 30 ps of setup slack at its output, gets a BUFx4 repeater halfway from its driver to the centre of its loads (at the centre of the farther half with more than eight loads). ``make eco-repair`` with the files of that commit ran on its own in ``build/fmc_eco_r6`` after this run's swap (10 min 19 s on six threads, 7.8 GB):

::

   slow wires of base drivers, a cell load over 95 ps at SS: 2 with a repeater (net29295 96.2, net29353 100.0); under 30 ps of setup slack, left: 0 ()
   cells added     2054  1.94% of 106072
   cells moved      283  0.27% of 106072
   repaired func  ss  hold     0 endpoints, worst   none ps   setup   0 endpoints, worst   23.6 ps   transition    0 pins
   repaired shift ss  hold     0 endpoints, worst   none ps   transition    0 pins

Every net kept a route guide. Its route, swap and sign-off are not part of this record.

Not run or open
---------------

- The next stepping is not signed off: electrical is open on one pin.
- The round of commit 0764f09 had run on its own only when this record was written; its whole run is run record "Next stepping ECO, sixth run: repeaters on the slow wires of base drivers".
- No single ``make signoff`` from a clean checkout has built and judged both revisions: it would take about 11 h 30 min with this run's route in place of the fourth run's (three detailed routes).
