Next stepping ECO, fourth run: the round's incremental global route before the splits, and the open-net stops
=============================================================================================================

The third ECO run (run record "Next stepping ECO, third run: wide nets split, an 80 ps repair target and setup repair after the repeaters") left 21 split nets without a route guide and so without a wire. This run took the same base (the closing-round run's final database; its stamps hash equal to the committed files) through every ECO stage with the flow of commit df2a377, whose round starts its incremental global route before the wide-net splits and stops on a net without a guide, and whose route stage fails on a net without a wire (``eco/open_nets.tcl``):

::

   make eco              # the round's database was already built by this flow (see below); eco-route, eco-tune, eco-fill and the GDS, in build/fmc_eco
   signoff run signoff/fmc_eco.toml -D build=build/fmc_eco -D base=build/fmc -j 8 --record
   flow/own_checks.sh eco
   make eco-check-handoff

Every command ran from a frozen copy of the files of commit df2a377. Figures that touch an SRAM rest on the fakerams' typical-only views and are estimates. The round of commit d430efd, which estimates the wires of its changed nets, came after this run and is not in it (run record "Next stepping ECO round: the changed nets' wires estimated, a 25 ps setup margin and a setup pass after legalization").

Repair round
------------

The round's database is the one that commit df2a377's round made when it ran on its own after the third run's sign-off had begun (``make eco-repair``, 10 min 21 s on six threads; run record "Next stepping ECO, third run: wide nets split, an 80 ps repair target and setup repair after the repeaters", section "Nets left open"). Its stamp hashes equal to commit df2a377's files (it was written again by hand after two comment-only edits, as that record says), so ``make eco`` began at the route. It made the same changes as the third run's round and ended with every signal net of two or more pins holding a route guide:

::

   cells added     2043  1.93% of 106072
   cells removed      0  0.00% of 106072
   cells resized   3414  3.22% of 106072
   cells moved      281  0.26% of 106072
   repaired func  ss  hold     0 endpoints, worst   none ps   setup   0 endpoints, worst   14.9 ps   transition    1 pins
   every signal net of two or more pins has a route guide

Route
-----

``eco/route.tcl`` routed the whole design again on twelve threads to the router's own end: no violation left, and ``eco/open_nets.tcl`` then found a wire on every signal net of two or more pins. The router ran 3 h 39 min 59 s (the stage 3 h 41 min 8 s) with a peak of 33.4 GB. During the route, trials of the next round ran beside it on three threads (run record "Next stepping ECO round: the changed nets' wires estimated, a 25 ps setup margin and a setup pass after legalization"), and a CI run for one commit (about 15 minutes), so the times are not those of a quiet machine.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Wall time
     - Peak memory so far
   * - 0
     - 34,564
     - 52:31
     - 31.2 GB
   * - 1
     - 4,486
     - 1:15:52
     - 33.4 GB
   * - 2
     - 2,840
     - 52:42
     - 33.4 GB
   * - 3
     - 44
     - 32:16
     - 33.4 GB
   * - 4 and 5
     - 2, 2
     - 1:41 and under a minute
     - 33.4 GB
   * - 6, and the router's end
     - 0
     - 4:52
     - 33.4 GB

Swap on the route
-----------------

``eco/tune.tcl`` and ``eco/tune_apply.tcl`` (347 s) read the route on the flow's extraction and swapped 118 cells to their SLVT twins: 8 drivers of pins over 97 ps at SS and 110 cells on the 43 setup endpoints under 5 ps at SS (a second pass found 6 endpoints under 5 ps and no cell left to swap). No cell was kept for hold.

::

   routed  ss  setup clk       worst   -23.9 ps
   routed  ff  hold  clk       worst     3.2 ps
   routed  ss  pins over the transition limit 13
   routed  tt  pins over the transition limit 0
   routed  ff  pins over the transition limit 0
   swapped ss  setup clk       worst   -16.2 ps
   swapped ss  hold  clk       worst    19.2 ps
   swapped tt  hold  clk       worst    11.1 ps
   swapped ff  hold  clk       worst     3.2 ps
   swapped ss  setup mgmt_clk  worst   295.2 ps
   swapped ss  pins over the transition limit 6
   swapped tt  pins over the transition limit 0
   swapped ff  pins over the transition limit 0

Own checks and hand-off views
-----------------------------

The own checks on this layout (``flow/own_checks.sh eco``, beside the sign-off run, 15 min 46 s) passed: clock transition worst 61.7 ps at SS over 33,549 clock pins (58.1 ps at FF); port register skew 24.6 ps at SS and 21.7 ps at FF on ``clk`` (8.6 and 9.0 ps on ``mgmt_clk``); SRAM clock offset at least 49.4 ps at FF and 72.0 ps at SS; SLVT 4,607 of 108,098 cells (4.3%); hold buffers 20,807 at 8.6% of the cell area; the scan flush through all 18 chains (21,966 flops, 262 s) and the four-state reset run.

``make eco-check-handoff`` (5 min 59 s, after the own checks) wrote the views of this database and passed every check: netlist, GDS, LEF, Liberty at SS, TT and FF, SPEF at each corner (936 ports and 110,505 nets, as in the netlist but for ``scan_mode``, which has no cell), the SDC of each mode, the scan chains and both pin orders. The third run's SPEF failure (21 nets without parasitics) is gone.

Sign-off
--------

``signoff run signoff/fmc_eco.toml -D build=build/fmc_eco -D base=build/fmc -j 8 --record`` ran in 57 min 47 s with a peak of 20.6 GB, and ended:

::

   PASS  lvs          7 of 7 items passed, 786 s
   PASS  drc          3 of 3 items passed, 1422 s
   PASS  parasitics   3 of 3 items passed, 1901 s
   OPEN  electrical   11 of 13 items passed, 1902 s
           fail slew/func/SS: 6 pins over; worst u_dly.g_stage[9].payload[197]$_DFF_P_/D 0.1144 ns (at most 0.1), u_dly.g_stage[9].payload[193]$_DFF_P_/SI 0.1142 ns (at most 0.1) [open: ...]
   FAIL  slack        35 of 36 items passed, 1904 s
           fail setup/func/SS: -0.016158 ns (at least 0), u_fmt.desc_read_pointer$_SDFFE_PN0P_/QN to u_cap.u_bank0_lo.u_macro/wd_in[5]; 4 of 47256 endpoints miss, by 0.05559 ns in all
   PASS  ir           2 of 2 items passed, 1963 s
   PASS  routing      6 of 6 items passed, 3424 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF FAIL fmc_eco (not signed off): 27 passed; failed: slack; open: electrical; not applicable: antenna, rebuilt, levels, faults, record

Routing, traced LVS (0 shorts, 0 of 110,508 nets open) and parasitics, which failed on the third run's 21 open nets, pass. Every other class passed too: lock, size, structure, bench (16 of 16), design, equiv (against the base's final netlist), placement, coverage, frozen (clock tree, logic, ports, pins, pin order and outline: no change), crossings, mutants, gatesim, rtl, grid, drc, corners, power (137.2 mW at TT), macros, exceptions, constrained, clocks, sdc, ir (VDD 1.64%, VSS 1.61%) and goals. Electrical counts as open because ``signoff/pending`` listed it (with the third run's figures; the row now has this run's); the shift mode's transition items read the same as func's, and TT and FF have no pin over. The figures went to ``runs/signoff.csv`` under ``fmc_eco``.

.. list-table::
   :header-rows: 1

   * - Sign-off, func and shift
     - Third ECO run (flow of fe89485)
     - This run (flow of df2a377)
   * - setup, clk, SS
     - -17.8 ps (4 endpoints, 60.3 ps in all)
     - -16.2 ps (4 endpoints, 55.6 ps in all)
   * - setup, mgmt_clk, SS
     - +288.6 ps
     - +294.6 ps
   * - hold, SS / TT / FF, at 10 ps of uncertainty
     - +21.1 / +12.5 / +4.4 ps
     - +19.5 / +11.1 / +3.2 ps
   * - pins over 100 ps, SS / TT / FF
     - 5 / 0 / 0
     - 6 / 0 / 0
   * - open signal nets
     - 21 (386 loads)
     - 0
   * - cells added / removed / resized / moved (goals)
     - 2,043 / 0 / 3,414 / 281, then 109 swapped to SLVT
     - 2,043 / 0 / 3,414 / 281, then 118 swapped to SLVT
   * - cell area, wire
     - 17,735 um2, 998.3 mm
     - 17,735 um2, 998.8 mm

The worst setup and hold path of each clock, mode and corner are in ``runs/paths/eco-fourth.txt`` (``flow/worst_paths.py``).

What this run leaves, and why
-----------------------------

- Setup: four endpoints at SS, the capture write data of the low banks 0 and 2 (``u_cap.u_bank0_lo.u_macro/wd_in[5]`` -16.2 ps, ``u_cap.u_bank2_lo.u_macro/wd_in[6]`` -15.5 ps, ``u_cap.u_bank2_lo.u_macro/wd_in[5]`` -14.4 ps, ``u_cap.u_bank0_lo.u_macro/wd_in[6]`` -9.5 ps), the same four as on the third run. The worst path runs from ``u_fmt.desc_read_pointer`` through five cells of the round: the three of the third run's worst path (``wire54422``, ``wire54300``, ``wire_repeater54933``) and, after the AND-OR gate that selects bank 0, ``wire53594`` (``BUFx2``) and ``wire_repeater54984`` (``BUFx4``). With every net routed, the miss stands, so the 21 open nets of the third run were not its cause. Its cause is the one read in run record "Next stepping ECO round: the changed nets' wires estimated, a 25 ps setup margin and a setup pass after legalization": this round timed its changed nets without any wire. The committed round (commit d430efd) estimates them and repairs to 25 ps; it has not been routed.
- Transition: six pins at SS on the same three nets as on the third run, one pin more than there: ``u_dly.g_stage[8].payload[197]``'s output net (a register of the base; its own pin and two loads at 114.2 to 114.4 ps), ``net54077`` between two of the round's buffers (102.7 ps at ``wire54078/Y`` and 110.6 ps at ``wire54077/A``, which read 107.0 ps on the third run) and ``place23436/A`` (101.3 ps, the net of ``wire29354``, which read 101.2 ps on the second and third runs). None at TT or FF.
- Hold held at 10 ps of uncertainty everywhere, with +3.2 ps at FF, 1.2 ps less than on the third run.

Not run or open
---------------

- The next stepping is not signed off: slack fails and electrical is open.
- The round of commit d430efd, which estimates the changed nets' wires, has run on its own only; its route, swap and sign-off have not run (about 5 h 10 min with this run's route and sign-off).
- No single ``make signoff`` from a clean checkout has built and judged both revisions: it would take about 12 h 30 min with this run's route.
