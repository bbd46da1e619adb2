Next stepping ECO, sixth run: repeaters on the slow wires of base drivers
========================================================================

The fifth ECO run (run record "Next stepping ECO, fifth run: the round's changed nets with estimated wires, and register twins in the swap") ended SIGNOFF OPEN on one pin over 100 ps at SS, ``place23436/A`` at 101.2 ps, the one load of a base net whose 77 um wire no swap reaches. This run took the same base (the closing-round run's final database; its stamps hash equal to the committed files) through every ECO stage with the flow of commit 0764f09, whose round gives such a base net a repeater halfway to its loads, in its own build folder:

::

   make eco ECO_BUILD=build/fmc_eco_r6          # the round was already built there by these files; eco-route, eco-tune, eco-fill and the GDS
   signoff run signoff/fmc_eco.toml -D build=build/fmc_eco_r6 -D base=build/fmc -j 8 --record --out build/signoff/fmc_eco_r6
   MAKE="make ECO_BUILD=build/fmc_eco_r6" flow/own_checks.sh eco
   make eco-check-handoff ECO_BUILD=build/fmc_eco_r6

Every command ran from a frozen copy of the files of commit 0764f09. The fifth run's databases stayed in ``build/fmc_eco`` for its record. Figures that touch an SRAM rest on the fakerams' typical-only views and are estimates.

Repair round
------------

The round's database is the one that ``make eco-repair ECO_BUILD=build/fmc_eco_r6`` wrote from these files (10 min 19 s on six threads, 7.8 GB; run record "Next stepping ECO, fifth run: the round's changed nets with estimated wires, and register twins in the swap", section "The next round"):

::

   slow wires of base drivers, a cell load over 95 ps at SS: 2 with a repeater (net29295 96.2, net29353 100.0); under 30 ps of setup slack, left: 0 ()
   cells added     2054  1.94% of 106072
   cells removed      0  0.00% of 106072
   cells resized   3438  3.24% of 106072
   cells moved      283  0.27% of 106072
   repaired func  ss  hold     0 endpoints, worst   none ps   setup   0 endpoints, worst   23.6 ps   transition    0 pins

Every signal net of two or more pins kept a route guide.

Route
-----

``eco/route.tcl`` routed the whole design again on twelve threads to the router's own end: no violation left, and ``eco/open_nets.tcl`` then found a wire on every signal net of two or more pins. The router ran 2 h 26 min 51 s (the stage 2 h 27 min 31 s) with a peak of 33.6 GB (34.4 GB for the whole ``make eco``, 2 h 36 min 30 s). The fifth run's CI check (about 12 minutes) ran beside it.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Wall time
     - Peak memory so far
   * - 0
     - 34,936
     - 34:09
     - 31.2 GB
   * - 1
     - 4,418
     - 51:35
     - 33.6 GB
   * - 2
     - 2,864
     - 34:59
     - 33.6 GB
   * - 3
     - 76
     - 19:38
     - 33.6 GB
   * - 4 and 5
     - 2, 2
     - 2:07 and 0:14
     - 33.6 GB
   * - 6, and the router's end
     - 0
     - 4:04
     - 33.6 GB

Swap on the route
-----------------

``eco/tune.tcl`` and ``eco/tune_apply.tcl`` (247 s) read the route on the flow's extraction and swapped 6 cells to their SLVT twins: 5 drivers of pins over 97 ps at SS (the delay-line register ``u_dly.g_stage[8].payload[197]`` again among them) and 1 cell on the 2 setup endpoints under 5 ps at SS. Their paths start at an input port, so no start register was swapped; no cell was kept for hold. Fill and the final database took 259 s, the GDS 29 s.

::

   routed  ss  setup clk       worst    -0.2 ps
   routed  ff  hold  clk       worst     5.2 ps
   routed  ss  pins over the transition limit 5
   transition at ss: 8 pins over 97 ps (limit 100 ps), 5 drivers swapped to SLVT
   setup pass 1: 2 endpoints under 5 ps at SS, 1 cells swapped to SLVT
   setup pass 2: 2 endpoints under 5 ps at SS, 0 cells swapped to SLVT
   setup pass 2: 0 start registers of these paths, 0 swapped to SLVT
   cells swapped to SLVT: 6; kept for hold (under 8 ps at their output): 0
   swapped ss  setup clk       worst     3.7 ps
   swapped ss  hold  clk       worst    19.7 ps
   swapped tt  hold  clk       worst    13.2 ps
   swapped ff  hold  clk       worst     5.2 ps
   swapped ss  setup mgmt_clk  worst   292.4 ps
   swapped ss  pins over the transition limit 0
   swapped tt  pins over the transition limit 0
   swapped ff  pins over the transition limit 0

With no pin over 100 ps left on the flow's extraction, whose figures matched the fifth run's sign-off to 0.1 ps on its last pin, the ``fmc_eco:electrical`` row was taken out of ``signoff/pending`` before the sign-off, since a row under which nothing fails must go. The first start of the sign-off, with the row still in the frozen copy, was stopped after 27 s and started again with the row removed; that file is the only one in which the frozen copy then differed from commit 0764f09.

Own checks and hand-off views
-----------------------------

The own checks on this layout (``flow/own_checks.sh eco`` with ``MAKE="make ECO_BUILD=build/fmc_eco_r6"``, beside the sign-off, 11 min 0 s) passed: clock transition worst 62.1 ps at SS over 33,549 clock pins (58.6 ps at FF); port register skew 25.2 ps at SS and 22.2 ps at FF on ``clk`` (8.0 and 8.5 ps on ``mgmt_clk``); SRAM clock offset at least 49.4 ps at FF and 72.3 ps at SS; SLVT 4,571 of 108,109 cells (4.2%); hold buffers 20,790 at 8.6% of the cell area; the scan flush through all 18 chains (21,966 flops, 177 s) and the four-state reset run.

``make eco-check-handoff ECO_BUILD=build/fmc_eco_r6`` (4 min 12 s, after the own checks) wrote the views of this database and passed every check: netlist, GDS, LEF, Liberty at SS, TT and FF, SPEF at each corner (936 ports and 110,516 nets, as in the netlist but for ``scan_mode``, which has no cell), the SDC of each mode, the scan chains and both pin orders.

Sign-off
--------

``signoff run signoff/fmc_eco.toml -D build=build/fmc_eco_r6 -D base=build/fmc -j 8 --record --out build/signoff/fmc_eco_r6`` ran in 48 min 42 s with a peak of 17.9 GB, and ended:

::

   PASS  parasitics   3 of 3 items passed, 1327 s
   PASS  electrical   13 of 13 items passed, 1327 s
   PASS  slack        36 of 36 items passed, 1330 s
   PASS  lvs          7 of 7 items passed, 1345 s
   PASS  drc          3 of 3 items passed, 1654 s
   PASS  ir           2 of 2 items passed, 2661 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS fmc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every class passed: lock, size, structure, bench, equiv (against the base's final netlist), placement, design, coverage, frozen (clock tree, logic, ports, pins, pin order and outline: no change), grid, mutants, gatesim, rtl, parasitics, electrical (no data pin over 100 ps at any corner, in both modes), slack, corners, lvs (traced: 0 shorts, 0 of 110,519 nets open), crossings, drc (nothing beyond a stock block's), clocks, constrained, exceptions, sdc, power (137.2 mW at TT), ir (VDD 1.64%, VSS 1.61%), macros, routing (0 violations, 0 of 110,517 signal nets open) and goals (2,054 added against at most 3,182, 283 moved against at most 2,121). The figures went to ``runs/signoff.csv`` under ``fmc_eco``.

.. list-table::
   :header-rows: 1

   * - Sign-off, func and shift
     - Fifth ECO run (flow of 431500f)
     - This run (flow of 0764f09)
   * - verdict
     - SIGNOFF OPEN (electrical), 28 passed
     - SIGNOFF PASS, 29 passed
   * - setup, clk, SS / TT / FF
     - +6.1 / +90.2 / +129.8 ps
     - +3.8 / +92.2 / +131.1 ps
   * - setup, mgmt_clk, SS
     - +286.6 ps
     - +291.9 ps
   * - hold, clk, SS / TT / FF, at 10 ps of uncertainty
     - +21.9 / +11.8 / +3.8 ps
     - +19.9 / +13.2 / +5.2 ps
   * - hold, mgmt_clk, SS / TT / FF
     - +30.3 / +16.2 / +9.0 ps
     - +30.1 / +16.1 / +8.8 ps
   * - pins over 100 ps, SS / TT / FF
     - 1 / 0 / 0
     - 0 / 0 / 0
   * - cells added / removed / resized / moved (goals)
     - 2,052 / 0 / 3,440 / 283
     - 2,054 / 0 / 3,441 / 283
   * - cell area, wire, power at TT
     - 17,736 um2, 998.7 mm, 137.2 mW
     - 17,736 um2, 998.7 mm, 137.2 mW

The worst setup path is again from the input port ``mir_ready`` to the enable of the mirror output clock gate ``u_mir.u_out_gate.u_icg`` (+3.8 ps at SS). The worst setup and hold path of each clock, mode and corner are in ``runs/paths/eco-sixth.txt`` (``flow/worst_paths.py``), and the picture of the final layout is ``doc/images/fmc_eco_routed.png`` (``eco/image.tcl`` on the final database, then ``convert`` as in ``make eco-images``).

Not run or open
---------------

- The next stepping is signed off by this run. Release 1.0 is not made: no single ``make signoff`` from a clean checkout has built and judged both revisions, which takes about 11 h 30 min here (three detailed routes).
- This run was built in ``build/fmc_eco_r6``; ``make eco`` with the default ``ECO_BUILD`` builds the same stages in ``build/fmc_eco``. The stage stamps hash their input paths as well as their contents, so the stamps of ``build/fmc_eco_r6`` do not count for ``build/fmc_eco``.
- Setup on ``clk`` at SS has 3.8 ps of margin, from an input port whose budget is the specification's; hold at FF has 5.2 ps beyond the 10 ps of uncertainty.
