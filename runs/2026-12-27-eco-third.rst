Next stepping ECO, third run: wide nets split, an 80 ps repair target and setup repair after the repeaters
=========================================================================================================

The second ECO run (run record "Next stepping ECO, second run: a 90 ps repair target and repeaters on the new buffers' long wires") ended SIGNOFF FAIL with slack failed (one endpoint at -24.1 ps at SS, through one of its repeaters) and electrical open (71 pins over 100 ps at SS). This run changed the repair round at the causes read from that run's routed database and took the same base (the closing-round run's final database; its stamps hash equal to the committed files) through every ECO stage again, with the flow of commit fe89485:

::

   make eco              # eco-repair, eco-route, eco-tune, eco-fill and the GDS, in build/fmc_eco
   signoff run signoff/fmc_eco.toml -D build=build/fmc_eco -D base=build/fmc -j 8 --record
   flow/own_checks.sh eco
   make eco-check-handoff

Figures that touch an SRAM rest on the fakerams' typical-only views and are estimates.

What the second run's route left, and the changes
-------------------------------------------------

The second run's 71 pins over 100 ps at SS were read again, on its routed database with its extracted wires and on the base's database with the base's extracted wires (the round's view), one OpenROAD session each at SS:

- ``net28177``, a scan enable net of 46 loads in a 9 by 8 um box driven by ``place28178`` (``BUFx10``; the round had swapped it to SLVT): its loads read 85.6 ps on the base's wires and 124.4 ps after the reroute, although the wire's capacitance rose only 12% (7.86 to 8.80 fF) and its summed resistance 1%. The driver's own slew fell from 80.8 to 71.9 ps. The reroute's tree put nearly all of the load behind 650 ohms (the driver's pi model: 5.3 fF, 650 ohms, 50.0 fF), and the driver does not repair that: with the driver swapped in the same session, a ``BUFx16f`` in SLVT gave 111.0 ps at the worst load, a ``BUFx12f`` in SLVT 117.7 ps and the base's ``BUFx10`` in LVT 131.6 ps. A net with that much load depends on the shape of its route, which a reroute does not keep.
- ``net52974``, the net of the second run's repeater ``wire_repeater53411``: 22 clock gate test enables over 62 um, up to 115.6 ps. One repeater halfway to the centre of a wide net leaves it wide.
- Eight nets of drivers from the base, 100.1 to 104.1 ps after the route: six whose drivers the round had swapped to SLVT for reading 93.2 to 106.3 ps on the base's wires (``net27949``, ``net27969``, ``net21997``, ``net43066``, ``net29353``, ``_029744_``; the round's last view had one pin of the design over 100 ps), and two register outputs that it had not touched, ``_019840_`` (``beat_data[21]``, 83.1 ps on the base's wires, 103.7 ps after) and ``_000158_`` (``u_dly.g_stage[0].payload[220]``, 86.4 ps, then 104.1 ps): the route raised them by 25% and 20%.
- The setup miss: ``wire_repeater53384`` sat on a path that the round read at +3.9 ps with the repeater's cell in it, and the path read -24.1 ps at SS after the route.

The round (``eco/repair.tcl``) now:

- splits wide nets first: every net with more than 32 loads whose worst load reads over 70 ps at SS on the base's wires, and whose driver has at least 40 ps of setup slack, gives the farther half of its loads (by distance from the driver) to a ``BUFx6f_ASAP7_75t_SL`` at their centre;
- repairs transition to 80 ps (20% margin, was 10%) and swaps to SLVT the drivers of pins over 80 ps (was 90 ps): 80 ps with the 25% that the route added to the register outputs is 100 ps;
- on a long net of a new buffer (over 45 um half-perimeter), gives a net of more than eight loads a repeater at the centre of its farther half instead of one halfway, and gives a new buffer with under 30 ps of setup slack the strongest buffer (``BUFx12f`` in SLVT) instead of a repeater;
- repairs setup again at its 10 ps margin after the repeaters, before the last hold repair.

Repair round
------------

The round took 10 min 32 s on six threads:

::

   drivers sped up: 3414
   wide nets split: 101 (_029152_, _042686_, _049875_, u_cap.u_bank0_hi.write, ...)
   wide nets left whole, under 40 ps of setup slack: 0 ()
   wide net splits: 101 cells added
   transition repair: 1782 cells added
   setup repair: 0 cells added
   port buffers moved to their pins: 0 ()
   hold repair: 53 cells added
   drivers sped up: 3
   transition repair: 0 cells added
   port buffers: 1 cells added
   long wires of new buffers: 106 with a repeater, 15 of them on their farther half (vrd_data[15], net54706, ...)
   long wires of new buffers under 30 ps of setup slack, driven by BUFx12f instead: 0 ()
   repeaters: 106 cells added
   setup repair: 0 cells added
   hold repair: 0 cells added
   cells added     2043  1.93% of 106072
   cells removed      0  0.00% of 106072
   cells resized   3414  3.22% of 106072
   cells moved      281  0.26% of 106072
   repaired func  ss  hold     0 endpoints, worst   none ps   setup   0 endpoints, worst   14.9 ps   transition    1 pins
   repaired func  ff  hold     0 endpoints, worst   none ps   setup   0 endpoints, worst  129.2 ps   transition    0 pins

``net28177`` is among the split nets. On the round's own view setup at SS is +14.9 ps (the base's +14.7 ps), where the second run's round ended at +3.9 ps. The round still times the nets that it makes without wires (``EST-0027``), 1,782 of its buffers among them.

After the round, one figure in a comment of ``eco/repair.tcl`` was corrected (the base's ``BUFx10`` in LVT on ``net28177`` gives 131.6 ps, not 124 ps); the stage's stamp was written again for that comment-only change, so the database is the one that this run's round made. Commit fe89485 holds the round's code as it ran, with that comment.

Route
-----

``eco/route.tcl`` routed the whole design again on twelve threads to the router's own end: no violation left. The router ran 3 h 57 min 52 s (the stage 3 h 58 min 51 s, 47 min longer than the second run's) with a peak of 33.8 GB.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Wall time
     - Peak memory so far
   * - 0
     - 34,072
     - 49:12
     - 31.2 GB
   * - 1
     - 4,431
     - 1:22:05
     - 33.7 GB
   * - 2
     - 2,855
     - 53:19
     - 33.8 GB
   * - 3
     - 82
     - 28:32
     - 33.8 GB
   * - 4 and 5
     - 20, 20
     - 5:33
     - 33.8 GB
   * - 6, and the router's end
     - 0
     - 19:05
     - 33.8 GB

Swap on the route
-----------------

``eco/tune.tcl`` and ``eco/tune_apply.tcl`` (309 s) read the route on the flow's extraction and swapped 109 cells to their SLVT twins: 8 drivers of pins over 97 ps and 101 cells on setup paths under 5 ps. No cell was kept for hold.

::

   routed  ss  setup clk       worst   -22.8 ps
   routed  ff  hold  clk       worst     4.4 ps
   routed  ss  pins over the transition limit 11
   routed  tt  pins over the transition limit 0
   routed  ff  pins over the transition limit 0
   swapped ss  setup clk       worst   -17.8 ps
   swapped ss  hold  clk       worst    19.3 ps
   swapped tt  hold  clk       worst    12.5 ps
   swapped ff  hold  clk       worst     4.4 ps
   swapped ss  setup mgmt_clk  worst   289.4 ps
   swapped ss  pins over the transition limit 5
   swapped tt  pins over the transition limit 0
   swapped ff  pins over the transition limit 0

Against the second run after its swap: pins over 100 ps at SS fell from 71 to 5 (20 to 0 at TT and at FF), and setup at SS rose from -24.1 to -17.8 ps.

Nets left open
--------------

The hand-off check of this database (``make eco-check-handoff``, 6 min 23 s) failed on the SPEF of every corner and passed every other view: 22 mismatches each, 21 nets of the netlist with no parasitics (the first ``net52957``, ``net52958``, ``net52960``, ``net52976`` and ``net52982``) and the count line that sums them. Read from the database, those are nets that the wide-net splits made (``wide_split52958`` and the like driving 17 to 20 loads each) and that have no wire at all. The router reported no violation because it never routed them: they have no route guide. The round split the wide nets before ``global_route -start_incremental``, and its ``-end_incremental`` routed only the nets that changed after the start, so the split nets that nothing changed later got no guide. A net without a wire is an open, and neither the router's count nor timing on the extraction (which times such a net without wire) shows it.

A new check, ``eco/open_nets.tcl``, lists the signal nets of two or more pins without a route guide or without a wire. Run on this run's databases it failed as it should: 21 nets without a guide in the round's database and the same 21 without a wire in the final database (``net52957`` to ``net53039``, all driven by ``wide_split`` buffers, 386 loads in all). On the base's final database it passed. The round now stops on any net without a guide after its incremental global route, and the route stage fails on any net without a wire after it saves its database; the round's incremental global route now starts before the wide-net splits. The round of the committed flow, with its incremental global route started before the splits, was run once more on its own after this run's sign-off had begun (``make eco-repair``, 10 min 21 s on six threads): it made the same changes (2,043 cells added, 3,414 resized, 281 moved, setup +14.9 ps at SS on its view) and ended with ``every signal net of two or more pins has a route guide``. Its database is the ECO build's round; no route, swap or sign-off has run on it. One comment of the round was reworded after that run (the six nets' drivers), and the stage's stamp was written again for that comment-only change.

Every figure of this run after the route was read on a layout with those 21 nets open, so their 386 loads were timed without those nets' wires: the setup and transition figures of the swap and the sign-off below do not count those wires.

What the swap leaves was read from the swapped database and the route's extraction at SS (one OpenROAD session, ``report_checks`` and ``report_check_types``):

- Setup: four endpoints, all on the capture write data of the low banks 0 and 2 (``u_cap.u_bank2_lo.u_macro/wd_in[6]`` -17.8 ps, ``wd_in[5]`` -15.0 ps, ``u_cap.u_bank0_lo.u_macro/wd_in[6]`` -13.9 ps, ``wd_in[5]`` -13.7 ps); the next endpoint passes at +10.8 ps. The worst path is the second run's path from ``u_fmt.desc_read_pointer``, now through three of this round's cells (``wire54422`` and ``wire54300``, ``BUFx2`` from the transition repair, and ``wire_repeater54933``, ``BUFx4``) and ``wire53416`` (``BUFx2``), besides the base's buffers. The round read every path at +14.9 ps or better at SS with those cells' delays in it but not their nets' wires (``EST-0027``); the route then took 32 ps from the path.
- Transition: five pins at SS, on three nets: ``u_dly.g_stage[8].payload[197]``'s output (a register of the base, three pins at 114.8 to 115.0 ps), ``wire54077/A`` (107.0 ps) and ``place23436/A`` (101.2 ps, the net of ``wire29354``, a ``BUFx12f`` of the base with one load, which also read 101.2 ps on the second run).

Sign-off
--------

``signoff run signoff/fmc_eco.toml -D build=build/fmc_eco -D base=build/fmc -j 8 --record`` ran from a frozen copy of the files of commit fe89485, in 1 h 6 min 48 s with a peak of 18.7 GB, and ended:

::

   FAIL  lvs          6 of 7 items passed, 1095 s
           fail opens: 21 of 110508 nets open: net53030 (_072478_/A on M1 at 108.135 92.690 um does not reach _072448_/A), ... and 16 more
   FAIL  parasitics   0 of 3 items passed, 1959 s
           fail SS: 21 of 110505 loaded nets have no or partial parasitics (unrouted or open?): net52957, net52958, net52960, net52976, net52982 and 16 more
   OPEN  electrical   11 of 13 items passed, 1960 s
           fail slew/func/SS: 5 pins over; worst u_dly.g_stage[9].payload[197]$_DFF_P_/D 0.115 ns (at most 0.1), ...
   FAIL  slack        35 of 36 items passed, 1962 s
           fail setup/func/SS: -0.017785 ns (at least 0), u_fmt.desc_read_pointer$_SDFFE_PN0P_/QN to u_cap.u_bank2_lo.u_macro/wd_in[6]; 4 of 47256 endpoints miss, by 0.0603 ns in all
   FAIL  routing      5 of 6 items passed, 3968 s
           fail opens: 21 of 110506 signal nets open: net53030 ..., net53019 ..., ...
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF FAIL fmc_eco (not signed off): 24 passed; failed: routing, lvs, parasitics, slack; open: electrical; not applicable: antenna, rebuilt, levels, faults, record

The sign-off command found the 21 open nets in three classes (routing, lvs and parasitics). Electrical counts as open because ``signoff/pending`` listed it (with the second run's figures; the row now has this run's); the shift mode's transition items read the same as func's, and TT and FF have no pin over. Every other class passed: lock, size, structure, bench (16 of 16), design, equiv (against the base's final netlist), placement, coverage, frozen (clock tree, logic, ports, pins, pin order and outline: no change), crossings, mutants, gatesim, rtl, grid, drc, corners, power (137.2 mW at TT), macros, exceptions, constrained, clocks, sdc, ir (VDD 1.64%, VSS 1.61%) and goals. The figures went to ``runs/signoff.csv`` under ``fmc_eco``.

.. list-table::
   :header-rows: 1

   * - Sign-off, func and shift
     - Second ECO run (flow of 49c71b8)
     - This run (flow of fe89485)
   * - setup, clk, SS
     - -24.1 ps (1 endpoint)
     - -17.8 ps (4 endpoints, 60.3 ps in all)
   * - setup, mgmt_clk, SS
     - +289.2 ps
     - +288.6 ps
   * - hold, SS / TT / FF, at 10 ps of uncertainty
     - +19.8 / +13.3 / +5.5 ps
     - +21.1 / +12.5 / +4.4 ps
   * - pins over 100 ps, SS / TT / FF
     - 71 / 20 / 20
     - 5 / 0 / 0
   * - open signal nets
     - 0
     - 21 (386 loads)
   * - cells added / removed / resized / moved (goals)
     - 457 / 0 / 1,481 / 97, then 54 swapped to SLVT
     - 2,043 / 0 / 3,414 / 281, then 109 swapped to SLVT
   * - cell area, wire
     - 17,550 um2, 994.2 mm
     - 17,735 um2, 998.3 mm

The worst setup and hold path of each clock, mode and corner are in ``runs/paths/eco-third.txt`` (``flow/worst_paths.py``).

The own checks on this layout (``flow/own_checks.sh eco``, beside the sign-off run, 16 min 54 s) passed: clock transition worst 61.2 ps at SS over 33,549 clock pins; port register skew 24.6 ps at SS and 21.8 ps at FF on ``clk`` (8.6 and 9.0 ps on ``mgmt_clk``); SRAM clock offset at least 49.3 ps at FF and 72.4 ps at SS; SLVT 4,598 of 108,098 cells (4.3%); hold buffers 20,807 at 8.6% of the cell area; the scan flush through all 18 chains (21,966 flops, 299 s) and the four-state reset run. The open nets do not reach these checks, which read the netlist, the clock network and the cells.

What this run leaves, and why
-----------------------------

- Open nets: 21, from the round's order (see "Nets left open"); the committed round and route stage now stop on them.
- Setup: four endpoints at SS on the capture write data of banks 0 and 2, through buffers that the round added and timed without their wires; the round's own view read +14.9 ps. On a layout without the opens these paths keep the same cells, so the miss is expected to stay until the round sees the wires of its new nets or a scripted closing stage on the ECO's routed database repairs them.
- Transition: five pins at SS on three nets (a register output of the delay line at 115.0 ps, ``wire54077`` at 107.0 ps, ``place23436`` at 101.2 ps); none at TT or FF.

What the next run needs, read from these: the committed flow's route, swap and sign-off (about 5 h 30 min with this run's route), then a scripted closing stage on the ECO's routed database for what is left: setup repair on the extracted wires on the four write-data paths, and the three nets over 100 ps, with an incremental route of the changed nets. None of these has run.

Not run or open
---------------

- The next stepping is not signed off: see the sign-off section for the classes that fail.
- The committed ECO flow (the round with its incremental global route started before the splits, and the open-net stops) has run its round only; no route, swap or sign-off of it has run.
- No single ``make signoff`` from a clean checkout has built and judged both revisions: it would take about 12 h 40 min with this run's route.
