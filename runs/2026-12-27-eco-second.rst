Next stepping ECO, second run: a 90 ps repair target and repeaters on the new buffers' long wires
=================================================================================================

The first ECO run (run record "Next stepping ECO: repair, route, swap and sign-off on the closing-round base") ended SIGNOFF FAIL on transition: 143 pins over 100 ps at SS after its route and swap. This run changed the repair round at the causes read from that route and took the same base (the closing-round run's final database; its stamps hash equal to the committed files) through every ECO stage again, with the flow of commit 49c71b8:

::

   make eco              # eco-repair, eco-route, eco-tune, eco-fill and the GDS, in build/fmc_eco
   signoff run signoff/fmc_eco.toml -D build=build/fmc_eco -D base=build/fmc -j 8 --record
   flow/own_checks.sh eco

Figures that touch an SRAM rest on the fakerams' typical-only views and are estimates.

What the first run's route left, and the changes
------------------------------------------------

The 143 pins over 100 ps at SS on the first run's swapped route sat on 22 nets (read from its routed database and the flow's extraction):

- 77 pins on twelve nets driven by buffers that its repair round had added (``BUFx2`` to ``BUFx4f``, ``wire52961`` to ``wire53081`` and ``load_slew52962``, most on the scan enable tree), with 52 to 91 um between their pins. The round timed every net that it made without wires (``EST-0027``), so it never saw those wires.
- 66 pins on ten nets of drivers that the round had not added, which it had timed on their extracted wires under its 95 ps target (100.3 to 120.6 ps after the route; 33 of the pins on ``place27861``, a ``BUFx10`` of the scan enable tree with 45 loads).

The round (``eco/repair.tcl``) now:

- repairs transition to 90 ps (10% margin, was 5%) and swaps to SLVT the drivers of pins over 90 ps (was 95 ps), for the second group;
- gives every net that a new buffer drives over more than 45 um (half-perimeter of its pins, under the 52 um of the shortest net of the first group) a ``BUFx4_ASAP7_75t_SL`` repeater halfway from the driver to the centre of its loads, for the first group. It runs after the second transition repair and before the last hold repair.

Three other tries were made first and are not in the flow (trial scripts kept outside the repository):

- A second transition round on global-route parasitics after the first, with the base's global route settings: ``repair_design`` stopped with ``RSZ-0074`` ("Failed to build tree from global routes for pin 'place28501/Y' and net 'net28500' ... found route to 1 pins, expected 26"), on the routes of the incremental session and on those of a fresh global route alike, while the routed wires were still in the database. (The ``EST-0104`` stop of the first run's try came from swapping drivers between the estimate and the repair.)
- The same round with every wire removed first: ``repair_design`` started, but the global routes then put 4,881 pins over 100 ps at SS (20 at TT, 26 at FF) and setup at -36.2 ps, where the first run's route had 269 pins and -8.6 ps. On the pins of both lists the routed slew was 0.74 to 1.45 times the global-route slew, too loose a guide for a margin; the run was stopped before its repair ended.
- Placement parasitics, read on the first run's routed database: the routed slew of its 269 pins over 100 ps was 0.98 to 2.03 times the placement estimate (median 1.25), looser still. Not run as a repair.

Repair round
------------

The round took 7 min 33 s on six threads:

::

   drivers sped up: 1481
   transition repair: 365 cells added
   setup repair: 0 cells added
   hold repair: 44 cells added
   drivers sped up: 1
   transition repair: 1 cells added
   port buffers: 1 cells added
   long wires of new buffers: 46 (vrd_data[15], net53292, net53287, ...)
   repeaters: 46 cells added
   hold repair: 0 cells added
   cells added      457  0.43% of 106072
   cells removed      0  0.00% of 106072
   cells resized   1481  1.40% of 106072
   cells moved       97  0.09% of 106072
   repaired func  ss  hold     0 endpoints, worst   none ps   setup   0 endpoints, worst    3.9 ps   transition    1 pins
   repaired func  ff  hold     0 endpoints, worst   none ps   setup   0 endpoints, worst  129.2 ps   transition    0 pins

On the round's own view setup at SS fell from +14.7 to +3.9 ps, on the capture write data path from ``u_fmt.desc_read_pointer`` through the new ``wire53198`` and the new repeater ``wire_repeater53384``: the round times a repeater's delay but not the wire that it shortens, and no setup repair follows the repeaters.

Route
-----

``eco/route.tcl`` routed the whole design again on twelve threads to the router's own end: no violation left. The router ran 3 h 10 min 51 s (the stage 3 h 11 min 44 s) with a peak of 34.3 GB.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Wall time
     - Peak memory so far
   * - 0
     - 33,792
     - 40:57
     - 31.2 GB
   * - 1
     - 4,332
     - 1:04:59
     - 34.3 GB
   * - 2
     - 2,458
     - 46:26
     - 34.3 GB
   * - 3
     - 85
     - 24:03
     - 34.3 GB
   * - 4 and 5
     - 6, 6
     - 3:28
     - 34.3 GB
   * - 6, and the router's end
     - 0
     - 10:58
     - 34.3 GB

Swap on the route
-----------------

``eco/tune.tcl`` and ``eco/tune_apply.tcl`` (274 s) read the route on the flow's extraction and swapped 54 cells to their SLVT twins: 15 drivers of pins over 97 ps and 39 cells on setup paths under 5 ps. No cell was kept for hold.

::

   routed  ss  setup clk       worst   -34.8 ps
   routed  ff  hold  clk       worst     5.5 ps
   routed  ss  pins over the transition limit 95
   routed  tt  pins over the transition limit 31
   routed  ff  pins over the transition limit 20
   swapped ss  setup clk       worst   -24.1 ps
   swapped ss  hold  clk       worst    19.8 ps
   swapped tt  hold  clk       worst    13.5 ps
   swapped ff  hold  clk       worst     5.5 ps
   swapped ss  setup mgmt_clk  worst   289.8 ps
   swapped ss  pins over the transition limit 71
   swapped tt  pins over the transition limit 20
   swapped ff  pins over the transition limit 20

Against the first run after its swap: pins over 100 ps at SS fell from 143 to 71 (53 to 20 at TT, 52 to 20 at FF), and setup at SS fell from +0.5 to -24.1 ps.

Sign-off
--------

``signoff run signoff/fmc_eco.toml -D build=build/fmc_eco -D base=build/fmc -j 8 --record`` ran from a frozen copy of the files of commit 49c71b8, in 58 min 6 s with a peak of 19.8 GB, and ended:

::

   OPEN  electrical   7 of 13 items passed, 1727 s
           fail slew/func/SS: 71 pins over; worst u_dly.g_stage[2].payload[153]$_DFF_P_/SE 0.1244 ns (at most 0.1), ...
           fail slew/func/TT: 20 pins over; worst u_dly.g_stage[2].payload[153]$_DFF_P_/SE 0.1164 ns (at most 0.1), ...
           fail slew/func/FF: 20 pins over; worst u_dly.g_stage[2].payload[153]$_DFF_P_/SE 0.1175 ns (at most 0.1), ...
   FAIL  slack        35 of 36 items passed, 1730 s
           fail setup/func/SS: -0.024059 ns (at least 0), u_fmt.desc_read_pointer$_SDFFE_PN0P_/QN to u_cap.u_bank0_lo.u_macro/wd_in[6]; 1 of 47256 endpoints miss, by 0.02406 ns in all
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF FAIL fmc_eco (not signed off): 27 passed; failed: slack; open: electrical; not applicable: antenna, rebuilt, levels, faults, record

Electrical counts as open because ``signoff/pending`` listed it (with the first run's figures; the row now has this run's). The shift mode's transition items read the same as func's. Every other class passed: lock, size, structure, bench (16 of 16), equiv (against the base's final netlist), design, coverage, frozen (clock tree, logic, ports, pins, pin order and outline: no change), lvs, power (136.9 mW at TT), placement, gatesim, mutants, grid, drc, rtl, parasitics, corners, ir (VDD 1.64%, VSS 1.61%), crossings, exceptions, clocks, constrained, sdc, macros, routing and goals. The figures went to ``runs/signoff.csv`` under ``fmc_eco``.

.. list-table::
   :header-rows: 1

   * - Sign-off, func and shift
     - First ECO run (flow of f35822f)
     - This run (flow of 49c71b8)
   * - setup, clk, SS
     - +0.5 ps
     - -24.1 ps (1 endpoint)
   * - setup, mgmt_clk, SS
     - +293.7 ps
     - +289.2 ps
   * - hold, SS / TT / FF, at 10 ps of uncertainty
     - +23.8 / +14.6 / +5.0 ps
     - +19.8 / +13.3 / +5.5 ps
   * - pins over 100 ps, SS / TT / FF
     - 143 / 53 / 52
     - 71 / 20 / 20
   * - cells added / removed / resized / moved (goals)
     - 175 / 0 / 769 / 62, then 80 swapped to SLVT
     - 457 / 0 / 1,481 / 97, then 54 swapped to SLVT
   * - cell area, wire
     - 17,516 um2, 993.3 mm
     - 17,550 um2, 994.2 mm

The worst setup and hold path of each clock, mode and corner are in ``runs/paths/eco-second.txt`` (``flow/worst_paths.py``).

The own checks on this layout (``flow/own_checks.sh eco``, beside the sign-off run, 13 min 53 s) passed: clock transition worst 63.9 ps at SS over 33,549 clock pins; port register skew 24.5 ps at SS and 21.7 ps at FF on ``clk`` (8.1 and 8.9 ps on ``mgmt_clk``); SRAM clock offset at least 49.3 ps at FF and 71.2 ps at SS; SLVT 2,382 of 106,512 cells (2.2%); hold buffers 20,798 at 8.6% of the cell area; the scan flush through all 18 chains (21,966 flops, 241 s) and the four-state reset run. The hand-off views of this database (``make eco-check-handoff``, run after the sign-off) took 5 min 29 s and passed every check against the layout, the committed pin order included.

What this run leaves, and why
-----------------------------

Setup: one endpoint fails at SS, ``u_cap.u_bank0_lo.u_macro/wd_in[6]`` at -24.1 ps (the next, ``u_cap.u_bank2_lo.u_macro/wd_in[6]``, passes at +1.7 ps). Its path from ``u_fmt.desc_read_pointer`` runs through the round's new ``wire53198`` (``BUFx2``), the new repeater ``wire_repeater53384`` (40.0 ps on its own) and the round's new ``wire52999`` and ``wire52998``. The same endpoint was the first run's worst at +0.5 ps. The repeaters went in after the round's setup repair, which saw them as delay only.

Transition: the 71 pins at SS are on ten nets (read from the swapped route):

- 34 pins on ``net28177``, a scan enable net of 46 loads and 17 um half-perimeter driven by ``place28178`` (``BUFx10``, SLVT), up to 124.4 ps at SS and 117.5 ps at FF. The slew hardly changes with the corner, so the net's wire sets it: the tree through 46 pins, not the driver.
- 12 pins on ``net52974``, driven by one of the new repeaters (``wire_repeater53411``, ``BUFx4``) over 22 clock gate test enables and 62 um, up to 115.6 ps: one repeater at the centre of a wide net does not make each half short.
- 25 pins on eight other nets, whose drivers come from the base, 100.1 to 104.1 ps (two of them driven by registers, ``u_dly.g_stage[0].payload[220]`` and ``beat_data[21]``). The round timed them on the base's extracted wires, on which its last view left one pin of the whole design over 100 ps at SS; the route moved them over.

What the next run needs, read from these: a setup repair after the repeaters (or no repeater on a path under the setup margin), repeaters placed by the loads' spread rather than their centre, and a fanout limit on the scan enable tree's nets in the round. None of these has run.

Not run or open
---------------

- The next stepping is not signed off: see the sign-off section for the classes that fail.
- No single ``make signoff`` from a clean checkout has built and judged both revisions: it would take about 11 h 50 min with this run's route.
