Next stepping ECO: repair, route, swap and sign-off on the closing-round base
============================================================================

The next stepping signs off at 10 ps of hold uncertainty and 100 ps of data transition, as an ECO on the routed base. This run took the base's final database of the closing-round run (run record "Closing round: repair on the routed wires, useful skew at the beat counter, and a second route"; SIGNOFF PASS) through the ECO's stages in their own build folder, with the flow of commit f35822f:

::

   make eco              # eco-repair, eco-route, eco-tune, eco-fill and the GDS, in build/fmc_eco
   signoff run signoff/fmc_eco.toml -D build=build/fmc_eco -D base=build/fmc -j 8 --record
   flow/own_checks.sh eco
   make eco-check-handoff

The base's stages were not run again: their stamps hash equal to the committed files. Figures that touch an SRAM rest on the fakerams' typical-only views and are estimates.

Repair round
------------

``eco/repair.tcl`` read the base's final database and its extracted wires, and ran with an 8 ps hold margin, up from 3 ps: the closing round's second route took the base's worst hold at FF from the 15 ps that its repair had left to 7.0 ps, so a route of the same guides can move hold by about 8 ps. On this base the 8 ps margin took 35 hold cells where 3 ps had taken 5. The round took 490 s on six threads (7.4 GB peak in a trial run of the same script on eight threads).

::

   base: 115411 instances without fill, 9339 of them taps, 106072 cells and macros
   base     func  ss  hold     0 endpoints, worst   none ps   setup   0 endpoints, worst   14.7 ps   transition 2149 pins
   base     func  ff  hold     0 endpoints, worst   none ps   setup   0 endpoints, worst  129.2 ps   transition  142 pins
   drivers sped up: 769
   transition repair: 139 cells added
   hold repair: 35 cells added
   port buffers: 1 cells added
   cells added      175  0.16% of 106072
   cells removed      0  0.00% of 106072
   cells resized    769  0.72% of 106072
   cells moved       62  0.06% of 106072
   repaired func  ss  hold     0 endpoints, worst   none ps   setup   0 endpoints, worst   14.7 ps   transition    3 pins
   repaired func  ff  hold     0 endpoints, worst   none ps   setup   0 endpoints, worst  129.2 ps   transition    0 pins

Route
-----

Every signal and clock wire was removed and the guides kept, and ``eco/route.tcl`` routed the whole design again on twelve threads, to the router's own end: no violation left, in 2 h 42 min, with a peak of 33.8 GB.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Wall time
     - Peak memory so far
   * - 0
     - 33,204
     - 40:39
     - 31.1 GB
   * - 1
     - 3,942
     - 58:12
     - 33.8 GB
   * - 2
     - 2,350
     - 38:23
     - 33.8 GB
   * - 3
     - 56
     - 20:29
     - 33.8 GB
   * - 4 to 6
     - 7, 2, 2
     - 2:55
     - 33.8 GB
   * - 7
     - 0
     - 1:33
     - 33.8 GB

Swap on the route, and what the route left
------------------------------------------

On the flow's extraction of the route (``eco/tune.tcl``, SDC read on the extracted wires), setup at SS had fallen from the round's +14.7 ps to -8.6 ps, and 269 pins were over 100 ps at SS (82 at TT, 58 at FF), where the round had estimated 3, 0 and 0. Hold held: +23.6, +14.6 and +5.0 ps at SS, TT and FF on ``clk`` (+30.3, +16.3 and +9.7 ps on ``mgmt_clk``), at 10 ps of uncertainty.

The new stage ``eco-tune`` swaps cells to their SLVT twins, which share outline and pins, so the wiring stays: the drivers of pins over 97 ps, and the cells on setup paths under 5 ps at SS. Registers, clock gates, clock tree cells and any cell with under 8 ps of hold slack at its output keep their masters. It swapped 80 cells (69 drivers of slow nets, 11 cells on setup paths; none was kept for hold) in 264 s, and the swaps were applied to the routed database in a session of their own:

::

   routed  ss  setup clk       worst    -8.6 ps
   routed  ff  hold  clk       worst     5.0 ps
   routed  ss  pins over the transition limit 269
   routed  tt  pins over the transition limit 82
   routed  ff  pins over the transition limit 58
   transition at ss: 568 pins over 97 ps (limit 100 ps), 69 drivers swapped to SLVT
   setup pass 1: 10 endpoints under 5 ps at SS, 11 cells swapped to SLVT
   cells swapped to SLVT: 80; kept for hold (under 8 ps at their output): 0
   swapped ss  setup clk       worst     0.5 ps
   swapped ff  hold  clk       worst     5.0 ps
   swapped ss  pins over the transition limit 143
   swapped tt  pins over the transition limit 53
   swapped ff  pins over the transition limit 52

Of the 143 pins left at SS, 89 are test enables (``SE``) of clock gate copies and policer registers on the scan enable tree, and 70 are over 110 ps (worst 156.9 ps at ``place22003/A``). The cause is in the repair round: ``repair_design`` split long nets with new buffers (``wire53004`` and ``wire53058``, each a ``BUFx2_ASAP7_75t_SL``, now drive 82 um and 89 um of wire), and the round timed every new net without wires (``EST-0027``), so it could not see their transition. The swap cannot help there, since those drivers are SLVT already and a larger buffer has another outline. The same cause had cost setup in the closing round (run record "Closing round: repair on the routed wires, useful skew at the beat counter, and a second route", section "Second route and swap").

A second transition round on global-route parasitics was tried in a trial folder after this run: after the first round, ``estimate_parasitics -global_routing`` showed 85 pins over 100 ps at SS (14 at TT, 4 at FF), far nearer the route's 269 than the round's 3. The ``repair_design`` that followed stopped with ``EST-0104`` (inconsistent parasitics state), both inside and outside an incremental global route session, so that round is not in the flow. Neither try reached a route.

Sign-off
--------

``signoff run signoff/fmc_eco.toml -D build=build/fmc_eco -D base=build/fmc -j 8 --record`` ran from a frozen copy of the files of commit f35822f, in 51 min 48 s with a peak of 20.1 GB, and ended:

::

   FAIL  electrical   7 of 13 items passed, 1662 s
           fail slew/func/SS: 143 pins over; worst place22003/A 0.1569 ns (at most 0.1), _067360_/A1 0.1569 ns (at most 0.1)
           fail slew/func/TT: 53 pins over; worst _067360_/A1 0.1262 ns (at most 0.1), place22003/A 0.1262 ns (at most 0.1)
           fail slew/func/FF: 52 pins over; worst u_dly.g_stage[2].u_gate.u_icg_clone_19/SE 0.1177 ns (at most 0.1), ...
   PASS  slack        36 of 36 items passed, 1666 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF FAIL fmc_eco (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

The shift mode's transition items read the same as func's. Every other class passed: lock, size, structure, bench (16 of 16), equiv (against the base's final netlist), design, coverage (99.4% lines, 98.7% branches), frozen (clock tree, logic, ports, pins, pin order and outline: no change), lvs, power (136.9 mW at TT), placement, gatesim, mutants (30 of 30 and 20 of 20), grid, drc, rtl, parasitics, slack, corners, ir (VDD 1.64%, VSS 1.60%), crossings, sdc, constrained, exceptions, clocks, macros, routing and goals. The figures went to ``runs/signoff.csv`` under ``fmc_eco``.

.. list-table::
   :header-rows: 1

   * - Sign-off, func and shift
     - Base (closing-round run, 5 ps hold uncertainty, 150 ps)
     - Next stepping (this run, 10 ps, 100 ps)
   * - setup, clk, SS
     - +14.5 ps
     - +0.5 ps (``u_fmt.desc_read_pointer`` to ``u_cap.u_bank0_lo.u_macro/wd_in[6]``)
   * - setup, mgmt_clk, SS
     - +290.5 ps
     - +293.7 ps
   * - hold, SS / TT / FF
     - +27.4 / +14.5 / +7.0 ps
     - +23.8 / +14.6 / +5.0 ps
   * - pins over the data transition limit, SS / TT / FF
     - 0 / 0 / 0 (at 150 ps); 2,149 / 154 / 142 at 100 ps (flow)
     - 143 / 53 / 52 (at 100 ps)
   * - cells added / removed / resized / moved (goals)
     -
     - 175 / 0 / 769 / 62 of 106,072; 80 more swapped to SLVT after the route
   * - cell area, wire
     - 17,496 um2, 992.2 mm
     - 17,516 um2, 993.3 mm

The worst setup and hold path of each clock, mode and corner are in ``runs/paths/eco.txt`` (``flow/worst_paths.py``).

The own checks on the ECO's layout (``flow/own_checks.sh eco``, beside the sign-off run, 11 min 52 s) passed: clock transition worst 63.9 ps at SS over 33,549 clock pins; port register skew 25.6 ps at SS and 22.5 ps at FF on ``clk`` (8.4 and 9.1 ps on ``mgmt_clk``); SRAM clock offset at least 49.1 ps at FF and 71.1 ps at SS; SLVT 1,672 of 106,230 cells (1.6%); hold buffers 20,789 at 8.7% of the cell area; the scan flush through all 18 chains (21,966 flops, 201 s) and the four-state reset run.

The hand-off views of the ECO's database (``make eco-check-handoff``) took 259 s and passed every check against the layout, the committed pin order included.

At sign-off the scan links pass hold at 10 ps in ``shift`` at FF (+5.0 ps). ``flow/report_next_stepping.tcl`` on the base had counted 18 misses there (worst -3.4 ps), all 18 from input ports (``tap_valid``, ``tap_sof``, ``tap_data``, ``tod_ns`` and ``scan_in[7]``). Read again in a session of our own at FF with the ECO's shift SDC on the base, the port budgets counted from ``u_pol.sum_value[13]``, while the base's sign-off run, in its shift FF session, counted them from ``u_dly.g_stage[6].payload[26]`` (its effective SDC). The two sessions pick the register nearest the mean differently; why was not traced, and the script's shift figures are not sign-off's.

Not run or open
---------------

- Transition at 100 ps is open (``signoff/pending``: ``fmc_eco:electrical``). A repair round that times its new nets on routes, then another ECO route (about 2 h 42 min), has not run; the one try at a global-route round stopped with ``EST-0104``.
- Setup at SS is +0.5 ps on the capture write data path, thin.
- No single ``make signoff`` from a clean checkout has built and judged both revisions: it would take about 11 h 20 min.
