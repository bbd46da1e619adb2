First full pass: padded placement, the router's first iteration, GDS and the whole sign-off run
=============================================================================================

This pass took the frozen RTL (454ced6) through every stage to GDS with ``make final`` at six threads, from synthesis on, with the flow of commits 1d1e1f3 and 669f0af, and then ran ``make signoff SIGNOFF_FLAGS=--record``: the whole ``signoff run signoff/fmc.toml`` in ``func`` and ``shift`` at SS, TT and FF, then the project's own checks. Its figures are in ``runs/signoff.csv``. The layout is not clean: the detailed router ran one iteration only, so this is a first pass, not a sign-off. Every figure rests on the fakerams' typical-only views, derated by 10%, and is an estimate where a path or the power touches an SRAM.

What changed in the flow
------------------------

- Every cell keeps one free site on either side, at global placement (``-pad_left 1 -pad_right 1``), at detailed placement and at every later legalization (``set_placement_padding`` in ``load_stage``).
- Routing is four stages, each with its own database: ``groute`` (global route and repair on its routes), ``droute`` (the detailed router, up to the iteration set in ``flow/fmc/setup.tcl``, now 0, its first), ``fill`` (filler cells, final database, netlist, DEF, SPEF, timing and picture) and ``final`` (GDS).

Stage figures
-------------

Times are wall clock on six threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures (the flow's own; setup at SS, hold at FF)
   * - synthesis, floorplan, grid
     - 126 s, 10 s, 83 s
     -
   * - placement
     - 329 s
     - 77,486 cells, 13,473 um2, SLVT 0.3%; clk +11.1 ps, mgmt_clk +553.2 ps with ideal clocks; global route of the placed cells with no overflow, M2 22.6%, M3 33.8%
   * - clock trees
     - 279 s
     - SRAM clocks ahead of their registers by at least 42.1 ps at FF and 73.7 ps at SS
   * - scan chains
     - 33 s
     - 16 chains of 1,249 to 1,250 flops on ``clk``, 2 of 984 on ``mgmt_clk``; 69 links into a clock more than 10 ps later
   * - repair after the tree
     - 220 s
     - clk +1.3 ps, hold +3.2 ps; 90,338 cells, 16,340 um2, 5,139 hold buffers (2.3% of cell area)
   * - global route and repair
     - 1,004 s
     - no overflow (M2 37.3%, M3 49.8%, M4 to M7 6.0 to 24.6%); 47 setup buffers, 1,396 hold buffers; clk -15.5 ps, hold -12.2 ps
   * - detailed route, first iteration
     - 4,127 s
     - 30,742 violations, 974 mm of wire, 1,071,285 vias; 6 h 39 min of CPU, peak 39.5 GB
   * - fill, extraction, GDS
     - 131 s, 16 s
     - on the extracted wires: clk +4.5 ps, hold -10.0 ps; mgmt_clk +508.7 ps, hold +2.3 ps

Detailed route
--------------

The padding made pin access quicker (6 s and 466 unique instances, against 6 minutes and 729), but the first iteration ended with the same count as the unpadded run (30,742 against 30,770):

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    469      0    715      0     30      0     13      0
   EOL                  0   1061      0    198      0    200      0     43      0      4      0      0
   Metal Spacing      109    601      0   2047      0    915      0    642      0     24      0      6
   Recheck              9   5019      0   3372      0   1241      0    339      0     75      0      5
   Short                0   1758     66    674     32    553     88    618      8     58      4     21
   eolKeepOut           0   7674      0    805      0   1006      0    228      0     12      0      0

Binned on an 8 um grid, the violations are spread over every area of standard cells, with at most 218 in one bin; no hot spot stands out. 1,769 of them name VSS and 819 VDD (wires and vias against the rails and straps).

A second router run on the first iteration's routes, meant to repair from them without the two later rip-up-all iterations, was tried (``route.tcl`` at 1d1e1f3). It reported pins without an access point:

::

   [ERROR DRT-1231] Pin u_pol.length_queue\[1\]\[16\]$_DFFE_PP_/SI does not have access point
   [ERROR DRT-1231] Pin u_wc.entry_key\[370\]$_DFF_P_/D does not have access point
       Completing 10% with 0 violations.
       elapsed time = 00:09:06, memory = 21076.14 (MB).

Its first 10% took three times the first run's pace, so it was stopped and removed from the flow. The router's full run (three rip-up-all iterations, then repair) does not fit a working session on this block at six threads, and more threads do not fit the machine's 47 GB.

Sign-off
--------

The whole run took 43 minutes. Verdict: ``SIGNOFF FAIL``. It passed lock, size, design, bench, coverage, mutants, exceptions, constrained and goals. Gate simulation, equivalence, RTL match, structure, crossings, placement, macros, grid, antenna, power, IR drop, corners, parasitics, clocks and record found nothing in the design; each failed only because ``signoff/pending`` still listed it, and those rows are now removed. What stays open:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - routing
     - 18,179 router markers (7,560 M2 end-of-line keep-outs, 1,684 M2 shorts, 1,483 M3 spacing), 2,851 shorts in the trace, 0 of 94,177 signal nets open
   * - drc
     - 689 markers in 17 rules that a stock block does not break (most in M4 bends and spacing and V4 spacing), on 132 of the 660 windows; 105,864 more in 16 rules that stock blocks break too
   * - lvs
     - 1,840 shorts (traced metal and vias; the kit has no LVS deck)
   * - slack
     - hold -12.6 ps at FF (118 of 47,284 endpoints, -245.4 ps in all) and -2.2 ps at TT (3 endpoints), in both modes
   * - electrical
     - 115 pins over 150 ps at SS, 55 at TT and 54 at FF; worst 213.4 ps at ``clone32113/A``
   * - sdc
     - the scan chain ends have no port budget in ``func`` (the locked limits give none, and the SDC holds them at zero external delay). A later ``signoff run --only sdc`` with a zero budget for them in ``signoff/fmc.toml`` failed too, "[0, 0] ns against the mean clock arrival at SS (max above 0)", so that entry was taken out again; a real budget needs a new ``func`` SDC and every stage from placement on

Worst path of each clock, mode and corner, from sign-off's timing reports (setup slack is positive everywhere):

::

   func  SS setup clk       +7.7 ps  u_pol.select_rate[1] -> u_pol.sum_excess[22]
   func  SS setup mgmt_clk  +500.9 ps  drn_tready -> u_drn.record_head[64]
   func  SS hold  clk       +7.4 ps  u_drn.u_record_fifo.u_write_sync.d[2] -> u_dly.g_stage[9].payload[88]
   func  SS hold  mgmt_clk  +17.2 ps  u_ring.u_command_fifo.read_gray_sync[1] -> u_ring.u_command_fifo.g_entry[10].entry_data[78]
   func  FF setup clk       +127.6 ps  tap_valid -> u_tap.beat_count[6]
   func  FF setup mgmt_clk  +766.2 ps  drn_tready -> u_drn.record_head[64]
   func  FF hold  clk       -12.6 ps  scan_in[10] -> u_fmt.even_entry[657] (SI)
   func  FF hold  mgmt_clk  +2.3 ps  u_ring.u_command_fifo.read_gray_sync[1] -> u_ring.u_command_fifo.g_entry[10].entry_data[78]
   shift SS setup clk       +6568.2 ps  mir_ready -> mirror_free_pairs[6]
   shift SS setup mgmt_clk  +6263.5 ps  u_ring.u_command_fifo.g_entry[4].entry_data[33] -> scan_out[16]
   shift FF hold  clk       -12.6 ps  scan_in[10] -> u_fmt.even_entry[657] (SI)
   shift FF hold  mgmt_clk  +2.3 ps  (as in func)

The hold misses are the first links of the chains, from ``scan_in`` to the first flop: that flop's clock arrives 60 ps after the register that the port's delay counts from, and the hold buffers put in before routing no longer cover it. No closing round on the routed database has run yet.

Static IR drop at the typical corner, fed at the bump points on the M9 straps: VDD 10.2 mV (1.46%), VSS 16.0 mV (2.29%), against 2.5%. Power in the workload: 136.4 mW, of which 92.3 mW is the SRAMs' stated power (an estimate), 21.1 mW the clock network and 2.4 mW leakage.

Own checks
----------

On the final database, by ``flow/own_checks.sh``:

- clock transition: 2 of 34,047 clock pins over 80 ps in every corner and mode, worst 116.1 ps at FF at ``clkbuf_leaf_97_clk/A`` (``clkbuf_leaf_96_clk/A`` the other); open.
- port register skew: within 29.4 ps of the mean at SS and 23.5 ps at FF on ``clk``, 9.4 and 10.8 ps on ``mgmt_clk``; passes.
- SRAM clock offset: at least 50.4 ps ahead at FF (``u_cap.u_bank3_hi``) and 76.5 ps at SS; passes.
- SLVT share: 726 of 91,769 cells (0.8%); passes.
- hold buffers: 6,535, 476 of 16,446 um2 (2.9% of cell area); passes.
- scan shift simulation on the final netlist: all 18 chains (21,966 flops) returned the pattern in 1,378 shifts, 183 s; passes.
- four-state simulation on the final netlist: none of the 11 control outputs unknown after reset (501 ``clk`` and 353 ``mgmt_clk`` cycles; 404 bits stay unknown: data that the interface specification leaves undefined until its valid flag rises, and four scan outputs whose last flops hold such data); passes.

``make signoff`` failed, as it must while sign-off fails; it took 53 minutes 45 seconds after the layout stages (all unchanged).

Next stepping (review finding R12)
----------------------------------

``flow/report_next_stepping.tcl`` timed the final database at 10 ps of hold uncertainty and a 100 ps transition limit:

::

   RESULT func  SS  hold endpoints under 10 ps uncertainty 0 (worst none ps), data nets over 100 ps 611, setup worst 4.5 ps
   RESULT func  FF  hold endpoints under 10 ps uncertainty 793 (worst -15.0 ps), data nets over 100 ps 62, setup worst 124.8 ps
   RESULT shift SS  hold endpoints under 10 ps uncertainty 4 (worst -8.8 ps), data nets over 100 ps 611, setup worst 534.3 ps
   RESULT shift FF  hold endpoints under 10 ps uncertainty 346 (worst -20.3 ps), data nets over 100 ps 62, setup worst 708.5 ps

The ECO must fix 793 hold endpoints (func at FF; 346 in shift, worst -20.3 ps) and 611 data nets (at SS). These counts include the misses that the base already has at 5 ps.

Router memory and the rail vias
-------------------------------

The router's region query holds 4,368,126 V1 shapes, almost all of them the cuts of the 3,723 via arrays that join the M1 and M2 rails along their whole length. As a diagnosis only, a copy of the global-route database with those via arrays removed (not a valid layout: the rails are then unjoined) was routed with the same settings and stopped at 30%:

.. list-table::
   :header-rows: 1

   * - Progress of the first iteration
     - With the rail vias (the flow)
     - Without them (diagnosis)
   * - 10%
     - 3 min 1 s, 15.7 GB
     - 2 min 40 s, 10.0 GB
   * - 20%
     - 5 min 46 s, 26.3 GB
     - 4 min 54 s, 16.3 GB
   * - 30%
     - 7,606 violations, 10 min 20 s, 29.6 GB
     - 7,616 violations, 8 min 30 s, 18.1 GB

The rail vias cost about a third of the router's memory and a little of its time, and nothing in violations. Fewer cuts between the rails (a wider cut pitch for the M1 to M2 connection) would let the router run on more threads within the machine's memory; the grid's IR drop would have to be measured again.

A trial build with a wider rail-via pitch
-----------------------------------------

A second build, outside the committed flow, gave the M1 to M2 connection ``-cut_pitch {0.54 0.54}`` and ran the router on ten threads instead of six; every other script and setting was the flow's (build ``fmc_via``, from the same netlist). The rail vias fell from 4,032,184 cuts to 271,188, and the grid stage from 83 s to 21 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - The flow (six threads)
     - Wider rail-via pitch (ten threads)
   * - router's first iteration
     - 68 min 6 s, peak 39.5 GB, 30,742 violations
     - 42 min 22 s, peak 28.5 GB, 30,353 violations
   * - timing on the extracted wires (the flow's)
     - clk +4.5 ps, hold -10.0 ps at FF
     - clk +2.6 ps, hold -10.9 ps at FF
   * - IR drop (``signoff run --only grid,ir``)
     - VDD 1.46%, VSS 2.29%
     - VDD 1.45%, VSS 2.42%

The grid still passes, and the static drop stays under 2.5%, with 0.08% to spare on VSS. That run of sign-off covered the grid and IR drop only. A pitch between the two would leave more margin; the memory saved is what lets the router's later iterations run on more threads.

What the next run must show
---------------------------

A detailed route that converges. The first iteration's violations are spread evenly, so the cause is in the router's handling of this block's density and rules rather than in one region; the next things to read are the M2 end-of-line keep-out markers at the cell pins and the markers against the supply rails, and whether the three rip-up-all iterations can run within the machine's memory at more threads. After that, a closing round on the routed database for hold at FF and transition.
