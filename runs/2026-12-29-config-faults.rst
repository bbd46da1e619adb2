Configuration faults after the freeze: command FIFO, tracker write queue, tracker read way and reads across a management reset
==============================================================================================================================

Three faults in the configuration path lost or corrupted commands under legal input, and a fourth came up while the first three were mended. The RTL was laid out and signed off, so the mends change the layout: the base is built again from the mended RTL, and the next stepping follows on that base. This record holds the faults, their mends and tests, the floorplan check made as strict as its target, and the runs of the mended RTL's base so far.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
   * - A read taken while the command FIFO is full overwrites the oldest queued command. Its response overtakes a read taken before it, the writer's room count wraps from 16 - 17 to 31, and the writes that follow are taken into occupied entries.
     - ``read_fits`` in ``fmc_ring`` checked the read credits and never ``command_free``, and ``async_fifo`` does not guard a write when full.
     - A read is refused when the command FIFO has no free entry, as a write with more words than free entries already is. ``async_fifo`` asserts on any write into a full FIFO.
   * - The tracker's write queue overflows when configuration commands meet frames that insert or delete back to back, and the lookup overlay can take a slot that has been written over.
     - The queue pops only in cycles without a lookup start, one in two at full rate, and such frames push a change into each of them, so a command pushed between them stays in the count for the whole burst. Each further command raised the count, and the fourth entry reached the head.
     - A tracker command waits in its slot while the queue holds two or more entries, so the queue never holds more than three. The wait is bounded by the traffic and given under Configuration hazards in the interface specification.
   * - A tracker read returns the other way's word when a frame's change pops in the cycle after the read.
     - ``read_way`` was loaded on every pop, so the next pop replaced the read's way before its data returned.
     - ``read_way`` is loaded only when a configuration read pops.
   * - A read in the configuration decoder when a management reset comes is answered after the reset. Its response returns a credit that the reset already returned, the node's count of credits in use wraps from 0 to 7, and every read is refused until the next management reset.
     - ``fmc_cfg`` sent the response of a read whose table answered after the reset (a policer read waits up to 32 cycles, and a tracker read now waits for the traffic).
     - A read that a management reset meets in the decoder gets no response, as the specification already says of reads in flight.

The fourth fault was found by reading the configuration path for every queue and register that a mend could affect. A directed Verilator simulation of a policer read with a management reset while it waited showed the wrapped credit count on the RTL before the mends and with the first three mends alone. The same reading found no other queue that can be written without room: the ToD ring in ``fmc_vrd`` and the two-entry descriptor FIFO in ``fmc_fmt`` are safe under the specification's traffic, each with no spare entry. A bounded proof with SymbiYosys on ``fmc_xt`` (the queue's bound, the overlay's word and the read's way) passed on the mended module and failed at step 9 on the old one. It was a one-off run in a scratch folder and is not one of the project's checks.

Tests
-----

Each fault has a test in the project's testbench that drives and reads the ports only, added to a run that the bench already had, and an end-of-run check fails the run on any read that was taken and never answered:

.. list-table::
   :header-rows: 1

   * - Fault
     - Test (run)
     - What it checks
   * - read into a full command FIFO
     - ``command_fifo_full`` (``ring``)
     - Four slow policer reads, then 19 writes to distinct entries. After each refused write, a read of the entry last written while a credit is free. Every taken command executed in order, every read answered with the model's value, and a readback of every written entry.
   * - tracker write queue overflow
     - ``tracker_queue_burst`` (``config_hazard``)
     - 96 back-to-back command frames that insert into the tracker, four tracker reads sent during the burst, then a readback of both ways of every index that the burst can change.
   * - tracker read of the wrong way
     - ``tracker_read_way`` (``tracker``)
     - 32 tracker reads among frames four or five cycles apart that insert and delete, which leave the memory two free cycles in a row, and a readback.
   * - read answered after a management reset
     - ``slow_reads_at_reset`` (``reset_mgmt``)
     - For 25 reset delays (0 to 48 ``mgmt_clk`` cycles), four slow policer reads and a management reset while they wait. No response may come for them, and four reads after the reset must all be taken and answered.

``signoff run signoff/fmc.toml --only bench`` (six jobs) on copies of the project that differ only in the RTL:

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
     - First failure of each failing run
   * - mended
     - PASS, 16 of 16 items, 54 s
     -
   * - before the mends (commit b21bf8e)
     - FAIL, 12 of 16
     - ``ring``: response for 0x50023 tag 217, expected low half ``000500230000d902``, seen ``000103f20000ed02``. ``config_hazard``: the RTL's assertion on the tracker queue (``fmc_xt.sv`` line 694). ``tracker``: read of 0x2019e (tag 185), expected ``84d4cb59f21e8563``, seen ``e53e123471e9d87f``. ``reset_mgmt``: response for 0x00000 tag 60, expected low half ``0000000000003c02``, seen ``0005002300003902``.
   * - before the mends, with that assertion deleted
     - FAIL, 12 of 16
     - ``config_hazard``: read of 0x20031 (tag 89), expected ``a4de7c2b80c8f1bd``, seen ``a40d7c2b80c8f1bd``, from the testbench's own readback; the other three as above
   * - mended, but ``fmc_cfg`` and ``fmc`` before the mends
     - FAIL, 15 of 16
     - ``reset_mgmt`` alone, as above

Over seeds 1 to 12, ``ring`` and ``tracker`` failed 12 times of 12 on the RTL before the mends, ``config_hazard`` 12 of 12 with the assertion deleted, and ``reset_mgmt`` 12 of 12 with the old ``fmc_cfg``; all four passed 12 of 12 on the mended RTL. On the old ``fmc_cfg`` 7 to 9 of the 25 reset delays gave the stale response in each of seeds 1 to 6. ``signoff run signoff/fmc.toml --only lock,design,bench,coverage,mutants`` on the mended RTL and final testbench passed design, bench, coverage (99.36% of lines, 1,241 of 1,249, and 98.74% of branches, 549 of 556) and mutants (30 of 30 and 20 of 20 on control logic); lock was not applicable in that copy, which has no lock folder beside it, and runs in CI. The ``reset_mgmt`` run grew from 4,929 to 11,601 core cycles.

Weaknesses of these tests: at the ports a read refused for room looks like one refused for credits, so on the mended RTL ``command_fifo_full`` does not show that a read met a full FIFO, only that nothing is lost (it is reached, since the old RTL fails it every time). On the mended RTL the bench cannot tell a read dropped in the decoder from one lost in the command FIFO. On the old RTL, if the entry that ``tracker_queue_burst`` overflows is the tracker read itself, the failure shows only at the testbench's time-out for a response (20,000 ``mgmt_clk`` cycles).

Floorplan check
---------------

The CI floorplan check failed only above 100 * ``target_utilization`` + 1.5, 53.5%. It now fails at 52.5% and over, since the target is given as a whole percent. On a bad input, the mended RTL's floorplan database with 976 ``DFFHQNx3_ASAP7_75t_R`` added (52.5%), the check printed ``FAIL utilization at the floorplan is 52.5 %, over 52 %`` and ``check_floorplan: 1 findings`` and exited 1, where the old check passed it. On the mended RTL's placed base it printed ``utilization at the floorplan 52.0 %`` and ``check_floorplan: all targets met``.

Base of the mended RTL
----------------------

A clean clone whose RTL, flow and build files equal those of the commit that lands the mends, with ``build`` a link to an empty folder, ran ``make final`` from 2026-12-29 08:25 UTC. The working session ended during the closing round, and ``make final`` from the same clone went on from it at 14:35 UTC, every earlier stage standing by its stamp. Stage times are ``make``'s own (six threads, twelve for the detailed router):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synth, floorplan, pdn
     - 143 s, 11 s, 26 s
     - 65,734 cells at synthesis; utilization 52.0% at the floorplan
   * - place
     - 348 s
     - 77,078 cells; setup +9.3 ps on ``clk`` with ideal clocks
   * - cts, scan
     - 288 s, 34 s
     - 21,967 scan flops
   * - repair
     - 277 s
     - 94,554 cells, hold buffers 4.4% of cell area; setup -5.9 ps at SS on one endpoint, hold +7.5 ps at FF
   * - groute
     - 2,114 s
     - no overflow; setup +5.2 ps at SS on ``clk``, +101.2 ps on ``mgmt_clk``; hold +10.0 ps at FF
   * - droute
     - 9,482 s
     - 0 violations after seven iterations (30,703, 3,447, 1,844, 46, 2, 2, 0), router time 2 h 37 min, peak 33.0 GB; 960,556 um of wire, 1,058,071 vias
   * - close
     - 446 s
     - routed setup +4.5 ps at SS, hold -9.6 ps at FF and 56 pins over the transition limit; after the round setup +20.9 ps, hold +15.0 ps at FF; 9,638 cells added, 23 repeaters on long wires of new buffers, 8 output ports buffered halfway (``vrd_data`` bits)

The rest of the chain:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - reroute
     - 11,219 s
     - 0 violations after seven iterations (32,658, 4,174, 2,373, 54, 7, 7, 0), router time 3 h 6 min, peak 34.8 GB; 994,174 um of wire, 1,133,761 vias. On the flow's extraction setup +0.4 ps at SS on ``clk``, hold +9.4 ps at FF, no pin over 140 ps
   * - tune
     - 212 s
     - 29 cells of 4 endpoints under 10 ps swapped to SLVT, setup +13.2 ps at SS; no transition swap needed
   * - fill, final
     - about 3 min, 30 s
     - ``make final`` ended rc 0 at 17:56 UTC

Sign-off run
------------

``signoff run signoff/fmc.toml -j 8 --record`` from a clean clone of commit f61bca8 (its flow files equal those of the clone that built the base, and every stage stood by its stamp), 17:56 to 19:00 UTC (1 h 4 min beside the next stepping's repair round and the own checks, peak 18.7 GB):

::

   FAIL  drc          3 of 4 items passed, 984 s
           fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (78.83, 163.14) in fmc; stock blocks have none
           note: the deck ran on 132 of the die's 660 windows; --seed draws others
   FAIL  routing      5 of 6 items passed, 3807 s
           fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: net28443 at 78.831 163.143 um
   SIGNOFF FAIL fmc (not signed off): 26 passed; failed: routing, drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both failures are one spot. In the final DEF ``net28443`` has M2 segments and VIA23 cuts at x = 78.849 um, y = 163.161 and 163.269 um, beside a VIA23 of ``_021996_`` at (78.849, 162.963) and an M2 segment of ``_009413_`` at y = 163.305 um. The detailed router reported 0 violations at the end of the second route, so the marker comes from a rule that it did not hold there; which shapes make the corner was not read further. Every other class passed, at SS, TT and FF in ``func`` and ``shift``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Mended RTL's base
     - Release run's base (RTL before the mends)
   * - setup, SS, ``clk`` / ``mgmt_clk``
     - +13.2 / +151.2 ps
     - +11.6 / +298.4 ps
   * - hold, FF / TT / SS
     - +9.4 / +18.4 / +29.2 ps
     - +8.9 / +16.2 / +25.7 ps
   * - worst data transition, SS
     - 125.9 ps (``place21775/A``)
     - 138.1 ps
   * - static IR drop, VDD / VSS
     - 1.69% / 1.69%
     - 1.64% / 1.61%
   * - cell area
     - 17,531 um2
     - 17,527 um2
   * - power estimate
     - 136.8 mW
     -

The worst path of each mode, corner, check and clock is in ``runs/paths/mended-base.txt``. The figures that the run wrote to the clone's ``runs/signoff.csv`` are not committed, since the run failed. ``signoff/pending`` lists the marker under ``fmc:routing`` and ``fmc:drc``.

The own checks (``flow/own_checks.sh`` from the same clone, 18:10 UTC, beside the sign-off) all passed: clock transition worst 67.4 ps at SS over 33,520 clock pins; port register skew, farthest -40.7 ps at SS and -30.4 ps at FF on ``clk`` (-11.4 and -12.3 ps on ``mgmt_clk``); SRAM clock offset at least 47.7 ps at FF; SLVT 824 of 106,535 cells (0.8%); hold buffers 21,334 at 8.9% of the cell area; the scan flush and the four-state reset run.

Next stepping's repair round
----------------------------

On the release run's base (flow of commit 8c34469) the next stepping was routed in a later working session, whose databases and logs did not survive it. Its notes give 17 pins over 100 ps at SS after the route (up to 138.4 ps), all loads of four nets: one that the round's first legalization had moved 24.5 um from the long-wire rule's repeater (``wire54779``, then driving 59.5 um to two loads), and three driven by new BUFx2 and BUFx3 in SLVT over 42.3 to 44.4 um, under the rule's 45 um. The swap stage has no faster twin for those cells. The round (``eco/repair.tcl``) now runs the long-wire rule again after each legalization, gives a new BUFx2 or BUFx3 that drives more than 40 um a BUFx4, and repeats the pass after its last legalization until it changes nothing, stopping with an error after four passes. ``make eco-repair`` on this base (clone of f61bca8, 17:56 UTC) stopped with ``Error: repair.tcl, 531 long wires of new buffers still changing after four legalizations``. Its first pass after the first legalization gave 32 nets a repeater and sized 84 BUFx2 and BUFx3 to BUFx4, and the passes after it kept finding nets: a net whose loads alone spread over 45 um stays long whatever repeater it gets. The round now takes again only the nets that a legalization made longer than 45 um, and stops after four passes (commit f997ea3). From a clean clone of that commit (18:13 to 18:29 UTC, 967 s, beside the sign-off) the round read the base's 106,552 cells and macros (setup +13.2 ps at SS, no hold endpoint under 10 ps of uncertainty, 1,819 pins over 100 ps at SS) and wrote:

::

   long wires of new buffers after the first legalization: 18 with a repeater (...); driven by BUFx12f instead: 1; 103 cells added or changed; BUFx2 or BUFx3 over 40 um sized to BUFx4: 84 (...)
   long wires of new buffers after legalization 1: 8 with a repeater
   long wires of new buffers after legalization 2: 3 with a repeater (net53999, net55591, net55593); driven by BUFx12f instead: 2
   long wires of new buffers after legalization 3: 3 with a repeater (net55593, net53999, net55596)
   long wires of new buffers after legalization 4: 3 with a repeater (net53999, net55598, net55600)
   long wires of new buffers: still changing after four passes, left as the last legalization placed them
   cells added     2156  2.02% of 106552
   cells moved      259  0.24% of 106552
   repaired func  ss  hold     0 endpoints, worst   none ps   setup   0 endpoints, worst   25.2 ps   transition    2 pins

So ``net53999`` took a repeater in each of the last three passes, a chain that legalization keeps pulling long, and two pins read over 100 ps at SS on the round's view. The route (``make eco-route``) started at 19:05 UTC and had no result when this record was written.

Not run or open
---------------

- The base's M2 corner-spacing marker on ``net28443``: a scripted repair on the routed database, then the base's sign-off again.
- The next stepping on that base: its route (running), swap, fill, GDS, sign-off and own checks; the repeater chain on ``net53999`` and the two pins over 100 ps on the round's view.
- Release 1.0 and a run with the release bars.
- The bounded proof on ``fmc_xt`` and the directed simulations that found the fourth fault are not part of the project's checks.
