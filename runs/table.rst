Runs
====

Each run that decided something, in order. Slacks are setup at SS with ideal clocks until the clock tree exists, and rest on the fakerams' typical-only views (estimates).

.. list-table::
   :header-rows: 1

   * - Date
     - Run
     - Stage reached
     - WNS clk / mgmt_clk (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 2026-12-25
     - first synthesis
     - synthesis
     -
     -
     -
     -
     -
     - 10,698
     - 2026-12-25-synthesis
   * - 2026-12-25
     - outline from the netlist
     - floorplan
     -
     -
     -
     -
     -
     - 12,300 with scan
     - 2026-12-25-floorplan
   * - 2026-12-25
     - 2 um halos, density blockage kept
     - detailed placement, not finished
     - +10.4 / not recorded
     - 0
     -
     -
     -
     -
     - 2026-12-25-placement
   * - 2026-12-25
     - 1 um halos, ties split, scan enable free
     - placement and global route
     - +10.6 / +521.3
     - 0
     - not yet
     - 0
     - not yet
     - 13,426
     - 2026-12-25-placement
   * - 2026-12-25
     - scan chains by location, 16 + 2
     - scan
     -
     -
     -
     -
     -
     -
     - 2026-12-25-scan-chains
   * - 2026-12-25
     - first clock tree, SRAM clocks on their own
     - clock tree
     - -49.7 / not recorded
     - not recorded
     - -75.9 ps at FF (1,716 failing)
     -
     -
     - 10,090 hold buffers
     - 2026-12-25-clock-tree
   * - 2026-12-25
     - upper tree segments buffered every 60 um, two hold rounds
     - clock tree
     - -27.7 (11 failing) / +452
     - not recorded
     - -0.4 ps at FF (1 failing)
     -
     -
     - 15,397 hold buffers (7.3%)
     - 2026-12-25-clock-tree
   * - 2026-12-25
     - layer adjustment 0.25
     - global route
     - -255.4 / not recorded
     - not recorded
     -
     - 0 (41 extra rounds)
     -
     -
     - 2026-12-25-global-route
   * - 2026-12-25
     - layer adjustment 0.15, repair on the global routes
     - detailed route, stopped in its first pass
     - -56.7 / not recorded
     - not recorded
     - -12.4 ps at FF
     - 0 (7 extra rounds)
     - not reached
     -
     - 2026-12-25-global-route
   * - 2026-12-25
     - clock wires repaired to 40 um, chains stitched after the tree by clock arrival
     - post-tree repair
     - -36.6 (7 failing) / +403.8
     - -118.5 / 0
     - +1.3 ps at FF
     -
     -
     - 12,860 hold buffers (6.1%)
     - 2026-12-25-clock-gate-copies
   * - 2026-12-25
     - clock gate copies, driver copies, latency balance, mirror fix
     - post-tree repair
     - -2.9 (1 failing) / +478.4
     - -2.9 / 0
     - +3.4 ps at FF
     -
     -
     - 16,228 (4,746 hold buffers, 2.1%)
     - 2026-12-25-clock-gate-copies
   * - 2026-12-25
     - gate-copy tree, layer adjustment 0.15, repair on the global routes
     - detailed route, stopped after its first pass
     - -8.4 / +422.5 on the global routes
     - not recorded
     - -6.8 ps at FF on the global routes
     - 0
     - 40,120 after the first pass
     - 16,159 before routing (3,899 hold buffers, 1.8%), 1,240 more hold buffers
     - 2026-12-25-detailed-route
   * - 2026-12-25
     - same database, adjustment 0.5 on M2, 0.4 on M3, 0.1 above, no repair on the global routes
     - detailed route, stopped after its first pass
     - -27.8 / +454.0 on the global routes
     - not recorded
     - -17.1 ps at FF on the global routes
     - 0
     - 30,770 after the first pass
     - 16,159
     - 2026-12-25-detailed-route
   * - 2026-12-25
     - first full pass: one free site beside each cell, the router's first iteration, fill, GDS, whole sign-off run
     - GDS and sign-off (SIGNOFF FAIL)
     - +7.7 / +500.9 (sign-off, extracted)
     - 0 / 0
     - -12.6 ps at FF (118 endpoints), -2.2 ps at TT
     - 0
     - 30,742 router violations; sign-off: 18,179 router markers, 689 DRC markers, 1,840 shorts
     - 16,446 (6,535 hold buffers, 2.9%)
     - 2026-12-25-first-full-pass
   * - 2026-12-26
     - bump columns, rail vias every 0.54 um, 10 ps hold margin, global route stage with a transition repair after the timing repair
     - detailed route, stopped in its first iteration
     - -51.4 / +254.7 on the global routes
     - not recorded
     - +10.0 ps at FF on the global routes
     - 0
     - not recorded
     - not recorded
     - 2026-12-26-closure-pass
   * - 2026-12-26
     - closure pass: same, global route stage without the late transition repair, router to its own end on twelve threads, fill from the route (7803420)
     - GDS and sign-off (SIGNOFF FAIL on slack and electrical)
     - -9.7 / +289.3 (sign-off; mgmt_clk from the flow's extraction)
     - -19.4 / 0
     - -14.9 ps at FF (565 endpoints), -10.1 ps at TT, -5.0 ps at SS
     - 0
     - 0 router violations after seven iterations (30,766 after the first); sign-off routing, DRC and traced LVS pass
     - 16,772 (10,940 hold buffers, 4.8%)
     - 2026-12-26-closure-pass
   * - 2026-12-26
     - hand-off views of the closure-pass database
     - hand-off views, checked against the layout
     - as the closure pass
     - as the closure pass
     - as the closure pass
     -
     -
     - 16,772 (block 62,218)
     - 2026-12-26-handoff
   * - 2026-12-26
     - closing round on the first route (useful skew at the beat counter, repair at 25% transition, 20 ps setup and 15 ps hold margin), second route, SLVT swap on 21 paths, fill, GDS, whole sign-off run
     - GDS and sign-off: SIGNOFF PASS (after the two stale pending rows were removed)
     - +14.5 / +290.5 (sign-off)
     - 0 / 0
     - +7.0 ps at FF, +14.5 ps at TT, +27.4 ps at SS
     - 0
     - 0 router violations after seven iterations (32,886 after the first); sign-off routing, DRC and traced LVS pass
     - 17,496 (20,792 hold buffers, 8.7%)
     - 2026-12-26-closing-round
   * - 2026-12-26
     - next stepping ECO repair round on the closing-round base
     - repair round and legalization, no route
     - +14.7 (flow)
     - 0 / 0
     - no miss at 10 ps of uncertainty (flow)
     -
     -
     - 145 cells added, 62 moved
     - 2026-12-26-eco-dev
   * - 2026-12-26
     - next stepping ECO: repair (8 ps hold margin), whole route, SLVT swap, sign-off
     - sign-off (SIGNOFF FAIL: electrical)
     - +0.5 / +293.7
     - 0
     - +5.0 ps at FF at 10 ps of uncertainty
     - 0
     - 0 router violations after seven iterations; sign-off routing, DRC and traced LVS pass
     - 17,516 (175 cells added, 62 moved)
     - 2026-12-26-eco
   * - 2026-12-27
     - next stepping ECO, second run: repair to 90 ps, repeaters on the new buffers' long wires, whole route, SLVT swap, sign-off
     - sign-off (SIGNOFF FAIL: slack; electrical open)
     - -24.1 / +289.2
     - -24.1
     - +5.5 ps at FF at 10 ps of uncertainty
     - 0
     - 0 router violations after seven iterations; sign-off routing, DRC and traced LVS pass
     - 17,550 (457 cells added, 97 moved)
     - 2026-12-27-eco-second
   * - 2026-12-27
     - next stepping ECO, third run: wide nets split, repair to 80 ps, repeaters by their loads' spread, setup repair after them, whole route, SLVT swap, sign-off
     - sign-off (SIGNOFF FAIL: routing, lvs, parasitics, slack; electrical open)
     - -17.8 / +288.6
     - -60.3
     - +4.4 ps at FF at 10 ps of uncertainty
     - 0
     - 0 router violations after seven iterations, but 21 nets without a guide left without a wire (open in sign-off routing and traced LVS); DRC passes
     - 17,735 (2,043 cells added, 281 moved)
     - 2026-12-27-eco-third
   * - 2026-12-27
     - next stepping ECO, fourth run: the round's incremental global route before the wide-net splits, open-net stops, whole route, SLVT swap, sign-off
     - sign-off (SIGNOFF FAIL: slack; electrical open)
     - -16.2 / +294.6
     - -55.6
     - +3.2 ps at FF at 10 ps of uncertainty
     - 0
     - 0 router violations after seven iterations and a wire on every net; sign-off routing, DRC and traced LVS pass
     - 17,735 (2,043 cells added, 281 moved)
     - 2026-12-27-eco-fourth
   * - 2026-12-27
     - next stepping ECO round alone: the changed nets' wires estimated, setup repaired to 25 ps and again after legalization
     - repair round (not routed)
     - +23.6 (worst of both clocks, round's view at SS)
     - 0
     - no endpoint misses at 10 ps of uncertainty on the round's view
     - not reported by the incremental global route; every net has a guide
     -
     - not read (2,052 cells added, 283 moved)
     - 2026-12-27-eco-round-estimate
   * - 2026-12-27
     - swap stage with register twins, on the fourth ECO run's routed layout and extraction (trial): 3 pins over 100 ps at SS left, against 6 with the fourth run's stage
     - swap on a copy of a routed database (not signed off)
     - -1.6 (flow's extraction at SS; -16.2 with the fourth run's stage)
     - not read
     - +3.2 ps at FF, unchanged
     -
     - not run
     - not read (120 cells swapped, 2 of them registers)
     - 2026-12-27-eco-fifth
   * - 2026-12-27
     - next stepping ECO, fifth run: the round's changed nets with estimated wires and a 25 ps setup margin, whole route, swap with register twins, sign-off
     - sign-off (SIGNOFF OPEN: electrical, 1 pin)
     - +6.1 / +286.6
     - 0
     - +3.8 ps at FF at 10 ps of uncertainty
     - 0
     - 0 router violations after seven iterations and a wire on every net; sign-off routing, DRC and traced LVS pass
     - 17,736 (2,052 cells added, 283 moved)
     - 2026-12-27-eco-fifth
   * - 2026-12-27
     - next stepping ECO round alone: repeaters on the slow wires of base drivers
     - repair round (not routed)
     - +23.6 (worst of both clocks, round's view at SS)
     - 0
     - no endpoint misses at 10 ps of uncertainty on the round's view
     - not reported by the incremental global route; every net has a guide
     - no pin over 100 ps on the round's view
     - not read (2,054 cells added, 283 moved)
     - 2026-12-27-eco-fifth
   * - 2026-12-27
     - next stepping ECO, sixth run: repeaters on the slow wires of base drivers, whole route, swap, sign-off
     - sign-off (SIGNOFF PASS, 29 passed)
     - +3.8 / +291.9
     - 0
     - +5.2 ps at FF at 10 ps of uncertainty
     - 0
     - 0 router violations after seven iterations and a wire on every net; sign-off routing, DRC and traced LVS pass
     - 17,736 (2,054 cells added, 283 moved)
     - 2026-12-27-eco-sixth
   * - 2026-12-28
     - release run, part one: the base from a clean clone with an empty build folder (flow of 72021d5)
     - GDS, and a sign-off run (not recorded): SIGNOFF FAIL, electrical only (7 pins over 150 ps at SS, worst 197.8 ps)
     - +9.9 (sign-off, worst of both clocks)
     - not read
     - +8.8 ps at FF (sign-off)
     - 0 on the global routes
     - 0 router violations on both routes, after seven and eight iterations; sign-off DRC and traced LVS pass
     - 17,511
     - 2026-12-28-release
   * - 2026-12-28
     - release run: the base again from the closing round with the rule for long wires of its new buffers (flow of 799dd09)
     - recorded sign-off run: SIGNOFF FAIL, electrical only (1 pin over 150 ps at SS, vrd_data[15] at 152.0 ps)
     - +13.1 / +298.4 (sign-off; the flow's view for mgmt_clk)
     - not read
     - +8.9 ps at FF (sign-off)
     - 0 on the global routes
     - 0 router violations on both routes; sign-off DRC and traced LVS pass
     - 17,526.5
     - 2026-12-28-release
   * - 2026-12-28
     - release run: the base with the port-wire rule and the swap stage's transition swaps (flow of 8c34469)
     - recorded sign-off run: SIGNOFF PASS (28 passed)
     - +11.6 / +298.4
     - 0
     - +8.9 ps at FF (sign-off)
     - 0 on the global routes
     - 0 router violations on both routes, after seven iterations each; sign-off routing, DRC and traced LVS pass
     - 17,527
     - 2026-12-28-release
   * - 2026-12-29
     - the mended RTL's base (configuration faults), from an empty build folder
     - recorded sign-off run: SIGNOFF FAIL on routing and DRC alone (one M2 corner-spacing marker on net28443)
     - +13.2 / +151.2
     - 0
     - +9.4 ps at FF (sign-off)
     - 0 on the global routes
     - 0 router violations on both routes, after seven iterations each; sign-off routing and DRC: 1 marker; traced LVS passes
     - 17,531
     - 2026-12-29-config-faults
   * - 2026-12-29
     - the next stepping's repair round on the mended RTL's base, with the long-wire pass after each legalization (flow of f997ea3)
     - repair round; route running (the pass of ff6e47a, which took every net again, stopped the round after four legalizations)
     - +25.2 at SS (the round's view)
     - 0
     - no endpoint under 10 ps of uncertainty (the round's view)
     -
     - 2 pins over 100 ps at SS on the round's view
     -
     - 2026-12-29-config-faults
   * - 2026-12-29
     - the mended RTL's base built again from an empty build folder (flow of dd135d2 to the closing round), and the recheck stage tried on its first route
     - closing round; second route not run
     - +21.7 / +155.5 (the round's view)
     - 0
     - +15.0 ps at FF (the round's view)
     - 0 on the global routes
     - 0 router violations on the first route; the checker afresh: 1,121 markers, all on its tile edges, none standing
     - not read
     - 2026-12-29-recheck
   * - 2026-12-30
     - the mended RTL's base built a third time from an empty build folder, on a new machine (flow of 3b154a0)
     - first route, not finished
     - +5.1 / +100.8 (global route)
     - 0
     - +10.0 ps at FF (global route)
     - 0 on the global route
     - first route not finished: 31,079 violations after its first iteration
     - 16,584 after repair
     - 2026-12-30-base-third-build
   * - 2026-12-31
     - the mended RTL's base built a fourth time from an empty build folder (flow of 3b154a0)
     - first route, not finished
     - +5.3 / +101.2 (global route)
     - 0
     - +10.0 ps at FF (global route)
     - 0 on the global route
     - first route not finished: 31,258 violations after its first iteration
     - 16,584 after repair
     - 2026-12-31-base-fourth-build
