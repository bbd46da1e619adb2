Clock gate copies, latency balance and scan order by clock arrival
==================================================================

The first clock tree (run record "Clock trees, SRAM clock offset and post-tree repair") left 81 clock pins over 80 ps at SS, a register spread of about 200 ps on ``clk`` and 15,397 hold buffers, most of them on scan links between different gated trees. This record covers the runs that replaced it. Unless a line says otherwise, figures are the placement estimate, at SS for setup and transition and at FF for hold, and every run started from one placed database.

Cause
-----

The slow pins sat in gated subtrees. A clock gate's registers follow their data, so a delay line stage spreads its 264 registers along the 190 um of the tap bus and the capture read register covers most of the die. The builder grows such a subtree from the single gate, and the wires from its upper branches to the leaf buffers run 50 to 190 um unbuffered. A script of ours reads each clock net's worst load and the box of its loads:

::

   NET clknet_1_0_0_u_cap.output_clk   over 7 of 9   worst 205.8  bbox 92.3 x 189.7  driver BUFx16f
   NET clknet_1_1__leaf_u_fmt.beat_clk over 8 of 9   worst  85.0  bbox 75.8 x 48.2   driver BUFx24

Builder options
---------------

We first tried the tree builder's own options, building the tree only and reading every clock input pin.

.. list-table::
   :header-rows: 1

   * - Tree
     - Pins over 60 ps at TT
     - Pins over 80 ps at SS
     - Worst at SS
     - ``clk`` registers at SS
   * - as in the first tree
     - 128
     - 79
     - 212.1 ps
     - 361 to 506 ps
   * - ``-branching_point_buffers_distance 30``
     - 132
     - 66
     - 216.4 ps
     - 459 to 627 ps
   * - clusters of 12 within 25 um, same
     - 344
     - 236
     - 199.9 ps
     - 482 to 610 ps
   * - ``-repair_clock_nets``
     - 112
     - 63
     - 212.1 ps
     - 371 to 496 ps
   * - ``-num_static_layers 3``
     - 249
     - 135
     - 291.2 ps
     - 356 to 561 ps
   * - ``repair_clock_nets -max_wire_length 40`` after the tree
     - 0
     - 0
     - 53.3 ps
     - 421 to 764 ps
   * - same, 80 um
     - 33
     -
     - 90.0 ps at TT
     - 280 to 396 ps at TT

Only the wire repair after the tree cured the transition, and it made the gated registers up to 200 ps later than the free tree. Port budgets count from the mean register arrival, so the port registers on the free tree fell 130 ps early and ``tap_valid`` into the tap beat counter missed by 34 ps. Delay chains high in the tree, balancing every branch to the 90th percentile, put the registers within 20 ps of each other but at about 600 ps of insertion. The 5% derates then cost about 55 ps on every path between branches, and 909 endpoints missed setup before repair (worst -222 ps, the reset into the delay line gates).

Gate copies
-----------

We now copy every clock gate once for each cluster of at most 32 registers within 40 um (width plus height), place each copy at its cluster's centre, and let the main tree reach the copies as it reaches registers. The copies share the gate's enable and test enable. 159 gates became 1,114 on the current placement. After the tree, a copy of the driver relieves each lower tree net with a load over 55 ps at SS, and delay buffers high in the tree bring the free tree up to the 75th percentile of the register arrivals (85 buffers).

.. list-table::
   :header-rows: 1

   * - Tree
     - Pins over 60 ps at TT
     - Pins over 80 ps at SS
     - ``clk`` registers at SS
     - Free tree mean, gated groups
   * - copies of at most 32 registers
     - 45
     - 30
     - 295 to 483 ps
     - 389 ps, 380 to 480 ps
   * - and within 40 um
     - 7
     - 0
     - 248 to 442 ps
     - 347 ps, 390 to 440 ps
   * - and balanced
     - 7
     - 0
     - 271 to 441 ps
     - 396 ps, 390 to 440 ps

Scan order
----------

With the chains stitched before the tree, by location only, neighbouring flops of different gated trees were linked and 15,397 hold buffers followed. The chains are now stitched after the tree. A chain keeps its vertical strip and passes through it once for each 20 ps step of clock arrival at FF, latest first, so that a link runs toward an earlier clock or inside one step. Grouping by leaf net instead linked far fewer clocks, but tripled the wire.

.. list-table::
   :header-rows: 1

   * - Order
     - Flop to flop wire
     - Links into a clock over 10 ps later
   * - location only (first tree)
     - 34.2 mm
     - not counted
   * - by leaf net, whole groups
     - 105.1 mm
     - 1,550 links between leaf nets
   * - by clock arrival, on the wire-repaired tree
     - 45.7 mm
     - 950
   * - by clock arrival, on the gate copies
     - 37.8 mm
     - 557

After repair
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree
     - Wire repair, arrival order
     - Gate copies, balanced
   * - setup clk at SS
     - -27.7 ps, 11 endpoints
     - -36.6 ps, 7 endpoints
     - -2.9 ps, 1 endpoint
   * - hold clk at FF
     - -0.4 ps
     - +1.3 ps
     - +3.4 ps
   * - clk insertion at SS
     - 289 to 503 ps
     - 392 to 679 ps
     - 268 to 441 ps
   * - hold buffers, share of cell area
     - 15,397, 7.3%
     - 12,860, 6.1%
     - 4,746, 2.1%
   * - cells, area
     - 95,363, 15,407 um2
     - 93,930, 15,339 um2
     - 89,392, 16,228 um2

The last column is ``make repair`` on the RTL of the mirror fix (run record excerpt below). Before that fix, the same tree left 24 endpoints, all from ``mir_ready``: into the spare register's gate copies (-47.9 ps), ``mirror_free_pairs`` (-21.6 ps) and the egress gate (-17.2 ps). The spare register now loads whenever it is empty, and ``mir_ready`` only selects between two free counts.

::

   ss  setup clk       worst    -2.9 ps  total      -2.9 ps  failing 1
   ff  hold  clk       worst     3.4 ps  total       0.0 ps  failing 0
   clk       insertion SS 268 to 441 ps, FF 147 to 246 ps
   cells 89392, area 16228 um2, hold buffers 4746 (2.1 % of cell area)

Still open
----------

``flow/check_clock_slew.tcl`` on the repaired database (placement estimate) reads 66.2 ps at SS and 62.2 ps at TT at the input of one leaf buffer of the gate copies' tree. That meets our 80 ps, but sign-off reads TT against 60 ps. The SRAM taps, hung after the split, load that net. The clock script now splits slow nets again in each SRAM round, and a run of it was started beside the routing run of the database above. The wire repair and delay-chain runs are not kept in the script. None of these figures is from a routed layout.
