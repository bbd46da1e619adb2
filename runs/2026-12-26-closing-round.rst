Closing round: repair on the routed wires, useful skew at the beat counter, and a second route
==============================================================================================

This run took the clean route of the closure pass (run record "Closure pass: bump columns, sparse rail vias, the router to its end and a closing round") through the new ``close``, ``reroute`` and ``tune`` stages, then fill, GDS and ``make signoff SIGNOFF_FLAGS=--record``, with the flow of commit 51574e6 (its ``close`` and ``reroute`` files are those of eeccc2c, with which those two stages ran). The stages up to the detailed route were not run again: their inputs hash equal to the closure pass's, so their databases were reused. Every figure rests on the fakerams' typical-only views, derated by 10%, and is an estimate where a path or the power touches an SRAM.

The reference register
----------------------

On the closure pass the flow read -0.5 ps of setup at SS on the extracted route, and sign-off read -9.7 ps, on the same three endpoints (``tap_valid`` to ``u_tap.beat_count[4..6]``). Sign-off's report gives the cause:

::

    0.4458 ^ u_dly.g_stage[0].payload[60]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.6100    1.0558 ^ input external delay
    ...
    1.2963 ^ u_tap.beat_count[6]$_SDFFCE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
    -0.0097   slack (VIOLATED)

The port budgets count from the register whose clock arrival is nearest the mean, and ``at_mean_arrival`` chooses that register on the wires loaded when the SDC is read. The closing round and fill had read the SDC before the parasitics, so the flow took another register as its reference. Both now read the SDC after the parasitics. The flow then reads -10.3 ps where sign-off read -9.7 ps.

Useful skew at the beat counter
-------------------------------

The beat counter's seven registers see the clock at 0.353 ns at SS, about 90 ps ahead of the reference, and the carry from ``tap_valid`` runs through an input buffer, an inverter, three OR3 gates, an XOR2 and an AND2, all of them SLVT. The setup repair on the routed wires could not close it (``RSZ-0075 makeBufferedNet failed`` on each driver of the chain). The closing round therefore puts a BUFx4 on the counter's clock pins, one for each clock net that reaches them (two), before the repair. That took the worst setup at SS from -10.3 to +12.0 ps. The counter's own loop sees both ends delayed, and the hold repair covers the paths into it.

Repair on the routed wires
--------------------------

The round reads the clean route at SS, TT and FF on the flow's extraction, then repairs transition at a 25% margin, setup at 20 ps and hold at 15 ps (with 10 ps of setup kept), legalizes only the new and resized cells with every other cell locked, and routes the changed nets again in an incremental global route. It took 373 s.

.. list-table::
   :header-rows: 1

   * - Flow's extraction of the clean route
     - before
     - after useful skew
     - after repair
   * - setup, clk, SS
     - -10.3 ps
     - +12.0 ps
     - +18.6 ps
   * - hold, clk, SS / TT / FF
     - -5.0 / -10.1 / -14.9 ps
     - same
     - +29.9 / +18.4 / +6.0 ps
   * - setup, mgmt_clk, SS
     - +293.7 ps
     - same
     - +293.7 ps
   * - hold, mgmt_clk, FF
     - +6.6 ps
     - same
     - +15.0 ps
   * - transition violations (pins, all corners)
     - 77
     -
     -

The transition repair found 83 violations at its margin (89 buffers in 78 nets, 9 cells resized). The hold repair found 10,931 endpoints under 15 ps and added 9,814 buffers. It stopped at +6.0 ps at FF with ``RSZ-0064`` (unable to repair all hold checks within margin), and the endpoints it left were not examined. At 10 ps of margin the same repair had found 2,677 endpoints on the closure pass, so about 8,000 endpoints lie between 10 and 15 ps. The round added 9,905 cells to the 105,506 instances and legalized 9,917 new or resized cells, with a largest move of 18.3 um and 3% more wire length by HPWL. The hold buffers now take 8.7% of the cell area (20,792 buffers), against the limit of 10%.

A second route
--------------

On the closure pass, a detailed route that kept the wires of the untouched nets rose to 1.35 million markers within a third of its first iteration and was stopped, and the cause was not found. The round now removes every signal and clock wire (88,709 nets) and keeps the guides, and the ``reroute`` stage routes the whole design again, as the first route did. A route of an unchanged routed database had also assigned every net again and run at the speed of a first route, so keeping the wires would not have saved router time with this version of the router.

The second route ran to the router's own end on twelve threads and finished clean, in 2 h 59 min (the stage 10,806 s), against 2 h 28 min for the first:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Wall time
     - First route (closure pass)
   * - 0
     - 32,886
     - 41:59
     - 30,766, 36:38
   * - 1
     - 4,246
     - 1:01:45
     - 3,479, 54:04
   * - 2
     - 2,536
     - 44:04
     - 1,986, 32:48
   * - 3
     - 51
     - 22:17
     - 56, 16:32
   * - 4
     - 13
     - 1:31
     - 2, 2:17
   * - 5
     - 5
     - 0:19
     - 2, 0:45
   * - 6
     - 0
     - 7:19
     - 0, 4:49

The peak was 33.8 GB (32.4 GB on the first route), with 992.2 mm of wire (962.6) and 1,128,969 vias (1,054,192).

Setup after the second route
----------------------------

On the flow's extraction of the second route, hold held (+27.5, +14.5 and +7.0 ps at SS, TT and FF on ``clk``, +14.3 ps at FF on ``mgmt_clk``), but setup at SS fell from the round's +18.6 ps to -35.6 ps on 21 endpoints. The worst paths run from ``u_fmt.desc_read_pointer`` to the capture banks' write data (-35.6 ps at ``u_cap.u_bank2_lo.u_macro/wd_in[6]``) and from ``u_reset.core_ready`` to the enables of the delay line's clock gate copies (-19.4 ps). Both pass through buffers that the round's transition repair had added (``load_slew43095`` to ``load_slew43098``, ``wire43058``). The setup repair after it timed their new nets without wires (``EST-0027``), so it could not see their cost. The closure pass's global route stage had met the same reset fanout for the same reason (run record "Closure pass: bump columns, sparse rail vias, the router to its end and a closing round", section "Global route and repair").

The kit's LVT, RVT and SLVT cells have the same outline and pin shapes (their LEFs differ only in the threshold-voltage layers), so a new ``tune`` stage swaps cells on the failing paths to their SLVT twins on the routed database, with no change to placement or wiring. Registers, clock gates and clock tree cells keep their masters. One pass swapped 90 cells on the 21 endpoints under 10 ps and took setup at SS to +14.7 ps, with hold unchanged at every corner. The stage took 194 s.

The first version of the stage saved the database from the session in which it had extracted the wires, and extraction drops the router's patches from the database in memory (the fill stage had noted this, and writes its views before it extracts). That database had none of the route's 171,365 patches, and a first sign-off run on it failed DRC (30,975 ``V1.M2.EN.2`` markers, 2,259 ``M3.S.6``, 294 ``M2.S.6`` and three smaller classes, none of them a stock block's) and LVS (26 M2 shapes of the database missing from the GDS, where the DEF writer had chained the segments that extraction left behind into wires with zero end extension). It was stopped. The stage now writes only the list of swaps, and a second session applies them to the routed database with ``swapMaster``. The GDS of the run below was streamed through a DEF copy in which such chained points start wires of their own (``flow/split_def_wires.py``), but with the patches kept the copy changed no wire.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` rebuilt ``tune``, fill and the GDS and ran the whole ``signoff run signoff/fmc.toml`` (3,250 s on eight jobs). Every class passed, slack and electrical included. The verdict line still reads SIGNOFF FAIL, because ``signoff/pending`` listed ``fmc:slack`` and ``fmc:electrical`` from the closure pass, and a pending row under which nothing fails is itself a failure ("nothing fails under the pending row fmc:slack: remove the row"). Both rows are removed. A second whole run on the same layout with the empty list (``signoff run signoff/fmc.toml -j 8 --record``, from the files of commit 51574e6) ended ``SIGNOFF PASS fmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`` in 3,042 s, with the same figures. The run used the testbench whose reference model predicts every capture and mirror drop (merge 0573b46).

.. list-table::
   :header-rows: 1

   * - Sign-off, func and shift
     - Closure pass (first route)
     - This run (second route, swap)
   * - setup, clk, SS
     - -9.7 ps (3 endpoints)
     - +14.5 ps (``tap_valid`` to ``u_tap.beat_count[6]``)
   * - setup, mgmt_clk, SS
     - +289.3 ps (flow)
     - +290.5 ps
   * - hold, SS / TT / FF
     - -5.0 / -10.1 / -14.9 ps
     - +27.4 / +14.5 / +7.0 ps
   * - pins over 150 ps, SS / TT / FF
     - 77 / 46 / 43 (worst 209.1 ps)
     - 0 / 0 / 0 (worst 144.2 ps at SS)
   * - DRC, LVS, routing
     - pass
     - pass
   * - IR drop, VDD / VSS
     - 1.64% / 1.58%
     - 1.64% / 1.61%
   * - power (TT, workload activity)
     - 136.0 mW
     - 136.8 mW
   * - cells placed, cell area
     - 96,150, 16,772 um2
     - 106,055, 17,496 um2
   * - wire, vias
     - 962.6 mm, 1,054,192
     - 992.2 mm, 1,128,969

The project's own checks on the same layout pass: clock transition worst 64.0 ps at SS over 33,549 clock pins (the two useful-skew buffers included), port register skew 25.7 ps at SS and 22.6 ps at FF on ``clk`` (9.1 and 10.1 ps on ``mgmt_clk``), SRAM clock offset at least 49.0 ps at FF and 71.3 ps at SS, SLVT 895 of 106,055 cells (0.8%), hold buffers 20,754 at 8.6% of the cell area (limit 10%), the scan flush (18 chains, 21,966 flops, 1,378 shifts, 280 s) and the four-state reset run (no control output unknown after reset).

At the next stepping's limits (10 ps of hold uncertainty, 100 ps of data transition), ``flow/report_next_stepping.tcl`` now reads the SDC after the parasitics too. On this base it finds no hold endpoint under 10 ps in ``func`` at SS or FF, 18 in ``shift`` at FF (worst -3.4 ps), and 383 data nets over 100 ps at SS (16 at FF).

Not run or open
---------------

- The cause of the 1.35 million markers with the untouched nets' wires kept was not looked for again.
- With the second route, ``make signoff`` from a clean checkout now runs the detailed router twice, so its wall time grows by the second route's (see above) to about 7 h 15 min. This run reused the databases up to the first route. A first route stopped after its first iteration would serve the closing round's extraction as well and save about two hours, but that was not tried.
- The next stepping's route, fill, GDS and sign-off (run record "Next stepping ECO: repair round on a copy of the routed base").
