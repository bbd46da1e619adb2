Clock trees, SRAM clock offset and post-tree repair
===================================================

The clock script (``flow/fmc/clock.tcl``) takes the 17 SRAM clock pins off ``clk``, builds both trees with LVT buffers and a clock wire model from M5 to M7, puts a BUFx24 beside each clock pin with repeaters toward the far roots, and then hangs each SRAM on the deepest tree net that still reaches it ahead of the registers that launch into its pins. It reads the functional SDC again with the tree in place, repairs transition with a 30% margin, setup at SS and hold at SS and FF with 5 ps beyond the uncertainty, and legalizes. All runs started from the same scan database (21,966 scan flops) and ran directly with ``openroad -no_init -exit -threads 4`` in a build folder of their own. Each took 7 to 9 minutes.

SRAM clock pins
---------------

With the pins on the tree, the builder puts the macros on a tree of their own. We take them off before the tree and give each one a BUFx6f beside its clock pin, fed from the tree above its registers. The script aims for 80 ps ahead at SS and moves a macro 25 ps further up whenever it ends under 40 ps at FF. It took four rounds. The smallest offsets of the kept run:

.. list-table::
   :header-rows: 1

   * - Macro
     - Ahead at SS
     - Ahead at FF
   * - ``u_act.u_ram``
     - 74.6 ps
     - 41.3 ps
   * - ``u_mir.u_bank0``, ``u_bank1``
     - 81.9, 83.8 ps
     - 42.5, 43.0 ps
   * - ``u_em`` ways 0 to 3
     - 75.6 to 87.1 ps
     - 43.5 to 52.9 ps
   * - ``u_cap`` banks
     - 80.4 to 120.2 ps
     - 41.4 to 62.4 ps

``check_clock_offset.tcl`` measures the same offsets in one session per corner with the late arrival at both ends. On the tree with repeaters in its upper segments (last column below) it reads 46.7 ps at FF for the worst macro (``u_em`` way 2), and it fails on the database before the tree, where the macros and registers share one net (down to -2,999 ps).

Runs
----

The first tree drove both of its roots straight from the ``clk`` pin, 190 um from the pin to the root of the gated tree, with 148 ps of transition there at SS. One round of hold repair also left 1,716 endpoints failing at FF (RSZ-0064). ``repair_clock_nets`` cured the pin transition but also buffered 56 wires inside the gated trees, and the register arrivals spread from 340 to 575 ps at SS. We therefore put our own repeaters on the pin nets only, and run hold repair twice. The second round cleared every endpoint but one.

::

   [INFO RSZ-0046] Found 2770 endpoints with hold violations.
       final |       2 |    6389 |            0 |    +1.4% |   5.000 |   0.000 | u_pol.burst[631]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 6389 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree
     - repair_clock_nets
     - Pin repeaters, two hold rounds
     - Same, upper segments every 60 um
   * - setup, clk, SS
     - -49.7 ps, 7 failing
     - -36.2 ps, 10 failing
     - -53.8 ps, 14 failing
     - -27.7 ps, 11 failing
   * - setup, mgmt_clk, SS
     - +505.6 ps
     - +484.1 ps
     - +451.8 ps
     - +452.3 ps
   * - hold, clk, SS
     - -56.4 ps, 721 failing
     - -113.1 ps, 990 failing
     - +5.9 ps
     - +10.7 ps
   * - hold, clk, FF
     - -75.9 ps, 1,716 failing
     - -76.3 ps, 1,737 failing
     - -0.5 ps, 1 failing
     - -0.4 ps, 1 failing
   * - hold, mgmt_clk, FF
     - 0.0 ps
     - +0.1 ps
     - +0.1 ps
     - +1.8 ps
   * - clk insertion, SS
     - 361 to 547 ps
     - 340 to 575 ps
     - 340 to 569 ps
     - 289 to 503 ps
   * - clk insertion, FF
     - 191 to 325 ps
     - 179 to 308 ps
     - 187 to 343 ps
     - 160 to 286 ps
   * - hold buffers (share of cell area)
     - 10,090 (4.9%)
     - 9,777 (4.7%)
     - 16,731 (7.9%)
     - 15,397 (7.3%)
   * - cells, area
     - 90,185, 15,021 um2
     - 89,969, 15,018 um2
     - 96,825, 15,508 um2
     - 95,363, 15,407 um2

The script now builds the last column, and a fresh run of it from the scan database gave the same figures. The routing run in the global route record started from the third column, because it was launched before the fourth had finished.

On the last tree the port registers are within 40.9 ps of their mean at SS and 33.6 ps at FF on ``clk``, and within 12.3 ps on ``mgmt_clk`` (``check_clock_offset.tcl``, against 47 ps). The setup misses are a clock gate enable fed from ``mir_ready`` (``u_mir.u_spare_gate``, whose clock arrives about 100 ps before the register mean), ``mirror_free_pairs`` and capture ring write data, each 20 to 50 ps short at the placement estimate.

Still open
----------

Clock transition fails. ``check_clock_slew.tcl`` finds 81 of 26,147 clock pins over 80 ps at SS and 64 at TT, the worst 207.6 ps at the input of a leaf buffer of ``u_cap.output_clk``. The ten that the check lists, and the worst, are leaf buffer inputs in gated trees whose registers are spread over much of the die (the capture ring output gate, the delay line stages and the formatter beat gate). The wire from the tree's lowest branch to those leaf buffers is too long, and the builder's distance setting does not reach it. The first tree read 91 pins over, worst 369.1 ps. A fix must buffer those wires without unbalancing the gated trees, or the gated registers must be kept closer together at placement.

Clock skew is large. Register arrivals on ``clk`` spread over about 200 ps at SS, mostly between the gated trees and the free tree, and that spread is what the hold buffers pay for. Of the 15,397 hold buffers, most sit on scan links between neighbouring flops of different gated trees. Restitching the chains after the tree by leaf buffer would remove most of them. The hold buffers are 7.3% of cell area, inside the 10% target, but they also raise routing demand.

For the next stepping we timed the last tree's database at 10 ps of hold uncertainty with the placement estimate. No endpoint fails at SS, but 954 fail at FF, although the repair was asked for 5 ps beyond the 5 ps uncertainty. The flow's own FF report already shows one endpoint at -0.4 ps at 5 ps, so the repair's margin does not carry over to the FF corner here. 191 nets have an input pin over 100 ps of transition, clock leaf inputs included. Both counts are estimates until they are read on the routed layout.
