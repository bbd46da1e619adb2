Closure pass: bump columns, sparse rail vias, the router to its end and a closing round
=====================================================================================

This pass took the frozen RTL (454ced6) from synthesis to GDS again, on six threads and twelve for the detailed router, and then ran ``make signoff SIGNOFF_FLAGS=--record``. The stages up to the detailed route ran with the flow of commit 0a36eb2 and fill, GDS and sign-off with that of 7803420, whose files for the earlier stages are the same. A first try with the global route stage of commit 507ec18 was stopped at the router's first iteration, and a closing round on the routed database was stopped in its detailed route (both below). It follows the first full pass (run record "First full pass: padded placement, the router's first iteration, GDS and the whole sign-off run"), whose open classes were routing, DRC, LVS, slack, transition, the scan chain ends' budget and two clock pins. Every figure rests on the fakerams' typical-only views, derated by 10%, and is an estimate where a path or the power touches an SRAM.

What changed
------------

- The locked limits now give ``scan_in`` and ``scan_out`` a ``func`` budget of half the chain's clock period. The func SDC times them from the mean arrival of the chain's own clock at 471.7 ps (``clk``) and 1000 ps (``mgmt_clk``) each way, with a minimum of 0.
- The floorplan takes the frozen core (207.090 by 289.980 um) as fixed numbers instead of sizing it from the netlist. The CI floorplan check holds the die and core to them.
- The bumps stand in eight columns, and the M1 to M2 rail vias one every 0.54 um (see below).
- The clock tree script repeats any clock load farther than 60 um from its driver, with repeaters set clear of the macros.
- Hold is repaired with 10 ps of margin at every stage, and the global route stage repairs transition on the live global routes and checks setup and hold again after legalization.
- The detailed router runs to its own end on twelve threads. A new ``close`` stage, meant to repair the routed database on extracted wires, stays outside the chain to fill (below).

Bumps and rail vias
-------------------

In the first pass VSS dropped 2.29% against VDD's 1.46%. The drop map showed the worst VSS point at the south-west corner (20, 26 um), under the lookup cluster, whose nearest VSS pad stood 37 um away, while a VDD pad sat on the corner. VSS had 40 feed points against 48 and none within 44 um of the north and south edges. A trial database of the first pass's netlist, routed with rail vias every 0.54 um (first pass run record, section "A trial build with a wider rail-via pitch"), served to compare bump layouts with ``signoff run --only ir``:

.. list-table::
   :header-rows: 1

   * - Bump layout (44 pads)
     - VDD drop
     - VSS drop
   * - rows by rail: VDD at 25 to 275 um, VSS at 50 to 250 um (first pass)
     - 1.45%
     - 2.42%
   * - rows by rail, rails exchanged east of the middle
     - 1.75%
     - 2.31%
   * - rails alternating within staggered rows
     - 1.69%
     - 2.06%
   * - both rails in every row, 24 um apart (48 pads)
     - 1.45%
     - 2.26%
   * - columns by rail, VDD long, VSS short, VSS long, VDD short, and again
     - 1.65%
     - 1.71%

The columns give each rail 22 pads, two columns that reach both the north and south edges, and a column near each side edge, with pads at least 32 um apart as before. They leave 0.85% and 0.79% of the 2.5% limit. The rail vias stay at 0.54 um, since that pitch leaves this margin and the kit's default of 0.054 um gave 4.0 million cuts that held about a third of the router's memory. A pitch between the two was not tried.

Clock gates from synthesis (not adopted)
----------------------------------------

Yosys's ``clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 4`` ahead of flop mapping, with each new gate's SE joined to ``scan_en`` at the floorplan, was built in a trial folder through repair and compared with the present netlist:

.. list-table::
   :header-rows: 1

   * - Figure
     - Present netlist
     - With clockgate
   * - gates added / flops behind them
     - none
     - 130 / 3,417
   * - cells at synthesis (AO21 among them)
     - 65,917 (13,332)
     - 60,942 (10,775)
   * - cells and area after placement
     - 77,486, 13,473 um2
     - 71,592, 12,953 um2
   * - global route demand of the placed cells
     - 14.95%
     - 13.81%
   * - clock buffers from the tree builder
     - 4,363
     - 4,821
   * - SRAM clock offset at FF after the tree (least)
     - 42.1 ps
     - 39.0 ps
   * - cells, area and hold buffers after repair
     - 90,338, 16,340 um2, 5,139
     - 84,285, 15,962 um2, 4,740
   * - clk insertion at SS after repair
     - 246 to 473 ps
     - 260 to 447 ps
   * - clk setup at SS after repair
     - +1.3 ps
     - +5.9 ps
   * - worst clock pin at SS after repair
     - 58.7 ps
     - 81.2 ps (``clock_split_7/A``)
   * - power at SS, default activity (clock group)
     - 201 mW (45.4 mW)
     - 166 mW (43.3 mW)

The pass converted 3,417 registers. The AO21 count fell by 2,557 only, so most of the 13,332 AO21 cells are not the hold multiplexers of gateable registers. The registers with both a synchronous reset and an enable (about 2,000) stayed ungated, and turning them into plain enable registers first (``dfflegalize`` and ``opt_merge``) did not change the count; the cause was not found. Ten of the 130 gates came out with their enable tied high after optimization and had to be removed at the floorplan, since OpenSTA passes no clock through such a gate. The change would cut the cells by about 7% and the power estimate by about a sixth, but it left one SRAM's clock offset under the 40 ps target and one clock pin over 80 ps at the tree, and the equivalence, gate-level bench and scan flush had not run on a gated netlist. It was not adopted for this pass, which needed its route to start within the session. These figures come from a trial folder with the flow of commit 5dbf9b5, that is, before this pass's grid, tree and repair changes.

Clock tree
----------

In the first pass, ``clkbuf_leaf_96_clk/A`` and ``clkbuf_leaf_97_clk/A`` read 113 to 116 ps at every corner. Both hung on one net of the gate-copy tree, driven by a BUFx24 that the builder had placed 2.9 um west of the mirror banks, 86 and 92 um from the two leaves beyond them. The router took the net round the banks on 149 um of wire (25.9 fF), while the placement estimate had given 47 to 48 ps, under the 55 ps at which the tree script splits a net. The builder's 60 um buffer spacing covers its H-tree segments but not the last run to a leaf buffer. The tree script now gives every clock load farther than 60 um from its driver a BUFx24 repeater about every 60 um, each pushed out of any macro to its nearest free side. On the first pass's placement this repeated two nets and brought the two pins to 22.6 and 23.4 ps at SS on the placement estimate, with no clock pin over 60 ps. In this pass's tree it repeated four.

Global route and repair
-----------------------

The first pass could not repair transition on the global routes: ``repair_design`` inside an incremental session stopped the router with GRT-0229 (an edge usage of 65535). Three attempts on copies of the first pass's databases, on four threads, did not reproduce it, so its cause was not found; the failing run had used seven threads. The stage now runs each repair on the live global routes, then legalizes and routes the changed nets in an incremental session, as the stock flow does.

A first try of the new stage also repaired transition after the setup and hold repair. It ended at -51.4 ps of setup on the global routes, at the enables of the delay line's clock gate copies. The path runs from the synchronized reset ``u_reset.core_ready`` through its fanout tree and then seven small buffers in series on one long wire, while the gate copies' clock arrives early. The setup repair before it had left -7.2 ps. The route was stopped before its first iteration ended, and the stage now repairs setup and hold twice (after the first legalization too) with no transition repair after them. It took 1,971 s, most of it in single-threaded hold repair:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - global route
     - no overflow; M2 37.4%, M3 49.6%, M4 to M7 5.1 to 25.0%; 1,146,718 um
   * - transition repair
     - 305 slew violations, 516 buffers in 287 nets
   * - setup and hold repair
     - 207 setup endpoints (-110.9 ps at a gate copy's enable) to 3 left at -7.2 ps; 1,759 hold endpoints, 1,819 buffers
   * - after legalization
     - 7 setup endpoints (2 buffers), 2 hold endpoints (2 buffers)
   * - on the final global routes
     - clk setup -5.7 ps (SS), hold +28.1 ps (SS) and +10.0 ps (FF); mgmt_clk +254.7 ps, hold +10.0 ps (FF); 68 pins over 150 ps

The 68 pins over the transition limit are left to the closing round, which repairs on extracted wires.

Detailed route
--------------

The router's first iteration on twelve threads, on the stopped try's global routes (the same placement and tree), took 35 min 1 s with a peak of 29.2 GB and ended with 30,703 violations, the same count as in the first pass with dense rail vias (30,742, 68 minutes, 39.5 GB on six threads). So the rail vias set the memory and, through it, the thread count, but not the violations:

::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    467      0    786      0     37      0      6      0
   EOL                  0      0   1074      0    182      0    201      0     38      0      5      0      0
   Metal Spacing      126      0    595      0   1998      0    922      0    743      0     25      0      7
   Recheck             19      0   4903      0   3386      0   1215      0    296      0     36      0      2
   Short                0      1   1675     59    701     31    557     79    702     10     58      2      9
   eolKeepOut           0      0   7710      0    780      0   1008      0    237      0     15      0      0

We read the markers against the grid. Of the M2 markers, 15% lie within 45 nm of a row edge, where the M2 rails run and about a third of the M2 tracks lie, so the rails draw no more than their share. The M2 end-of-line keep-outs gather at 0.11 to 0.16 um into the row, where the cells' M1 pins are. Of the M3 and M4 markers, 3,537 of 10,950 (32%) lie within 0.5 um of an M5 strap pair, which covers 11% of the width, so the M2 to M5 via stacks under the straps, one at every rail crossing, draw about three times their share. 2,587 markers name VDD or VSS, 1,687 of them on M3. The grid under the M5 straps was not changed in this pass: each variant needs a first router iteration (35 minutes) to judge it, and the full route had to start within the session.

The full route of this pass, on the stage's final global routes, ran to the router's own end on twelve threads and finished clean:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Kind
     - Violations after it
     - Time
     - Peak memory
   * - 0
     - first route
     - 30,766
     - 36 min 38 s
     - 29.5 GB
   * - 1
     - rip-up of every net
     - 3,479
     - 54 min 4 s
     - 32.4 GB
   * - 2
     - rip-up of every net
     - 1,986
     - 32 min 48 s
     - 32.4 GB
   * - 3
     - repair of marked tiles
     - 56
     - 16 min 32 s
     - 32.4 GB
   * - 4 and 5
     - guide tiles
     - 2 and 2
     - 2 min 17 s, 45 s
     - 32.4 GB
   * - 6
     - stubborn tiles
     - 0
     - 4 min 49 s
     - 32.4 GB

In all 2 h 27 min 57 s of wall time and 26 h 52 min of CPU (the stage 8,914 s with reading and saving), 962.6 mm of wire and 1,054,192 vias. The peak of 32.4 GB on twelve threads leaves about 15 GB of the machine. The first-iteration count did not change with the grid, and the router cleared it in its own iterations, so the first pass's route was unfinished for lack of time and memory, not for a cause in the layout.

Closing round
-------------

On the flow's own extraction of the clean route, setup was -0.5 ps at SS and hold -5.0 ps at SS and -14.9 ps at FF on ``clk`` (``mgmt_clk`` +289.3 ps, hold +6.6 ps at FF), so routing took about 25 ps of hold at FF from the global-route estimate. The ``close`` stage repaired on those wires: 39 transition violations (42 buffers in 36 nets), 2,677 hold endpoints at 10 ps of margin (2,123 buffers) and one setup endpoint (a pin swap), and legalized the 2,170 new or resized cells with every other cell locked. Its detailed route of the changed nets then went wrong: 1,354,833 markers at 30% of the first iteration, against none at 20%, and 39 GB of memory, where the whole route had peaked at 32.4 GB. It was stopped before the machine ran out of memory, and the cause was not found in this session. The route had read 1,073,448 guides and assigned tracks to every net, as a first route does. A check after the sign-off run read the clean route, ran an empty incremental global route and the detailed route on four threads with no change at all: it also assigned tracks to every net, but stood at 2,991 markers at 30% of its first iteration (it was stopped there, at 28 GB). So the million markers come from the round's edits (new and resized cells, destroyed wires or the locking around legalization), not from routing a routed database as such; which edit was not found. Fill, GDS and sign-off therefore follow the clean route directly, and ``make close`` is a target of its own, outside the chain.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on the clean route gave SIGNOFF FAIL, with only slack and electrical open. Routing, DRC, LVS and sdc failed solely because ``signoff/pending`` still listed them ("nothing fails under the pending row"); those rows are now removed. The run took 1,593 s on eight jobs. Lock read N/A there, because the run was made from a copy of the checkout outside the repository's folder; CI compares it.

.. list-table::
   :header-rows: 1

   * - Check
     - First full pass
     - Closure pass
   * - routing
     - 18,179 markers, 2,851 shorts
     - passes
   * - drc (beyond a stock block's)
     - 689 markers on 132 of 660 windows
     - passes (104,904 markers in 15 rules that stock blocks also break, not judged)
   * - lvs (traced)
     - 1,840 shorts
     - passes
   * - sdc
     - scan chain ends without a func budget
     - passes
   * - setup, clk, SS
     - +7.7 ps
     - -9.7 ps, 3 endpoints (``tap_valid`` to ``u_tap.beat_count[6]``)
   * - hold, FF / TT / SS
     - -12.6 ps (118) / -2.2 ps (3) / +7.4 ps
     - -14.9 ps (565) / -10.1 ps (50) / -5.0 ps (5)
   * - transition over 150 ps, SS
     - 115 pins, worst 213.4 ps
     - 77 pins, worst 209.1 ps (``_069758_/A1``)
   * - static IR drop, VDD / VSS
     - 1.46% / 2.29%
     - 1.64% / 1.58%
   * - power (stated SRAM power, an estimate)
     - 136.4 mW
     - 136.0 mW
   * - cell area, wire
     - 16,446 um2, 974 mm
     - 16,772 um2, 963 mm

The worst hold paths run from ``rsp_data`` registers to the drain FIFO's entries, within ``clk``, and the same figures appear in ``func`` and ``shift``. Routing took about 25 ps of hold at FF from the global-route estimate (+10.0 ps there), more than the 10 ps margin given before routing. Without a working closing round these misses stand.

The project's own checks all passed on this layout: clock transition (33,545 pins, worst 62.1 ps at SS at ``clkbuf_leaf_128_clk_regs/A``), port register skew (24.8 ps at SS and 22.0 ps at FF on ``clk``, 8.9 and 9.6 ps on ``mgmt_clk``), SRAM clock offset (at least 48.6 ps at FF and 71.9 ps at SS), SLVT (779 of 96,150 cells, 0.8%), hold buffers (10,940, 4.8% of cell area), the scan flush (18 chains, 21,966 flops, 239 s) and the four-state reset run.

Not done
--------

- The closing round on the routed database does not work yet (see above), so hold, setup and transition remain open, and ``make close`` is outside the chain.
- GRT-0229 was not reproduced, so its cause is unknown.
- The grid under the M5 straps was not changed; the router cleared its markers on its own.
- The clock gate trial stopped at repair. Its equivalence, gate-level bench, scan flush and routed figures were not run.
- The stage before detailed routing takes 33 minutes, most of it single-threaded hold repair on the global routes.

Next stepping (review finding R12)
----------------------------------

``flow/report_next_stepping.tcl`` on the final layout, with 10 ps of hold uncertainty and a 100 ps transition limit:

::

   RESULT func  SS  hold endpoints under 10 ps uncertainty 27 (worst -10.0 ps), data nets over 100 ps 400, setup worst -0.5 ps
   RESULT func  FF  hold endpoints under 10 ps uncertainty 1249 (worst -26.3 ps), data nets over 100 ps 26, setup worst 132.0 ps
   RESULT shift SS  hold endpoints under 10 ps uncertainty 0 (worst none ps), data nets over 100 ps 400, setup worst 597.5 ps
   RESULT shift FF  hold endpoints under 10 ps uncertainty 0 (worst none ps), data nets over 100 ps 26, setup worst 722.4 ps

The 10 ps margin before routing cleared the scan links in ``shift`` (346 endpoints on the first pass). The ``func`` count at FF includes the base's own 565 misses at 5 ps.
