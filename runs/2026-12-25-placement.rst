First timing-driven placement
=============================

``make place`` buffers the ports, gives each tie load its own tie cell, places once without pins, places the pins in their edge regions, and then runs timing-driven global placement at SS against ``fmc_func.sdc``. Repair (``repair_design`` with 10 ps of slew margin, ``repair_timing -setup`` with 10 ps of margin) and detailed placement follow. Clocks are still ideal, so the figures below include OCV derates and setup uncertainty but no clock skew. The SRAM paths rest on the fakerams' typical-only views with 10% derate, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Result
   * - WNS / TNS on ``clk`` at SS
     - at least -47 ps
     - +10.6 ps / 0
   * - WNS / TNS on ``mgmt_clk`` at SS
     - at least -100 ps
     - +521.3 ps / 0
   * - cells (taps and end caps aside)
     -
     - 77,008
   * - cell area
     -
     - 13,426 um2
   * - SLVT share
     - at most 28%
     - 0.2%
   * - lookup channel density
     - below 60%
     - 31.4%
   * - global route overflow
     - 0
     - 0 (14.1% of the M2 to M7 resources used)
   * - slew violations against 150 ps
     - 0
     - 1 (165 ps, on a buffer that detailed placement moved)
   * - run time of the stage
     -
     - 360 s at 4 threads

Excerpts of ``build/fmc/place.txt`` and ``build/fmc/reports/place_paths.txt``::

   clk       WNS    10.6 ps  TNS       0.0 ps  failing endpoints 0
   mgmt_clk  WNS   521.3 ps  TNS       0.0 ps  failing endpoints 0
   cells 77008, area 13426 um2, SLVT 0.2 %
   Total          9824110       1385555           14.10%             0 /  0 /  0

   tap to register                        25.1 ps  tap_valid -> u_tap.beat_count[5]$_SDFFCE_PP0P_/D
   mirror ready to register               11.5 ps  mir_ready -> mirror_free_pairs[5]$_SDFF_PN0_/D
   SRAM read                              12.9 ps  u_act.u_ram.u_macro/rd_out[1] -> u_xt.record_rule[3]$_DFFE_PP_/D
   SRAM address and data                  72.8 ps  u_fmt.desc_read_pointer$_SDFFE_PN0P_/QN -> u_cap.u_bank0_lo.u_macro/wd_in[5]
   core register to register              10.6 ps  u_pol.sum_debits[0]$_SDFF_PN0_/QN -> u_pol.g_bucket[22].stored_level[23]$_SDFF_PN0_/D

Before repair the worst core path was the policer sum (``u_pol.sum_excess[23]``, -157 ps, with 110 endpoints failing), then the SRAM reads into the action address and the tracker rule. ``repair_timing`` closed them with 126 resizes, 111 of them to a faster Vt, and 13 buffers. ``mir_ready`` (11.5 ps left) and the tap input (25.1 ps) are the tightest port paths.

Problems met on the way
-----------------------

* ``check_setup`` stopped the first run on 20 inputs without an input delay (the scan inputs and both resets) and on the two reset synchronizers' first stages. The resets now have a zero input delay on their own clock and keep their ``set_max_delay``, and the scan ends get a zero budget in functional mode.
* With ``scan_en`` held by case analysis, ``repair_design`` left its 22,894-pin net unbuffered, and a global route of it had not ended after 12 minutes. The flow now leaves ``scan_en`` and ``scan_mode`` free, as the sign-off modes hold them anyway.
* Synthesis gives one tie cell per value. The net of the low tie reached 65 loads across the die, with 1,016 ps of slew at the action macro's ``wd_in`` pins, which ``repair_design`` does not treat. ``repair_tie_fanout`` now gives each load its own tie cell.
* The detailed placer did not finish while the partial (density) blockage of the lookup channel was in the block, and took 17 minutes with a 100 um reach. The channel blockages are removed after global placement, and with 1 um halos every channel has rows, so the default reach suffices (11 s).

The whole CI part (``make check``: synthesis, floorplan, grid, placement, the floorplan check and ``signoff run --early``) took 13 min 3 s (synthesis 173 s, floorplan 13 s, grid 99 s, placement 360 s, the rest in the two checks). The early run passed lock, taps, constrained, exceptions and sdc in both modes.

Checks seen to fail
-------------------

Each stop that CI relies on has failed once on a bad input:

* An unconstrained endpoint stopped the first placement run above in ``check_setup``.
* A name that matches nothing stops the SDC read, as with ``mir_ready`` misspelt (``port 'mir_readyy' not found``).
* An illegal macro stops the floorplan. Two stacked ways placed on a rounded pitch overlapped, and ``place_macro`` stopped with ``MPL-0041 ... Found overlap with other macros``.
* An unconnected supply stops the grid stage, as with the turned action macro of the floorplan record (``PSM-0069``).
* ``flow/check_floorplan.tcl`` fails on a copy of the placed database with the lower mirror macro mirrored (MY), one scan flop swapped back to ``DFFHQNx1`` and ``tap_data[107]`` moved to the north edge::

     FAIL the pins of u_mir.u_bank0.u_macro face the core edge
     FAIL port tap_data\[107\] is on the north edge, not the west
     FAIL 1 registers are not scan flops
     check_floorplan: 3 findings

Not checked yet
---------------

Hold, clock skew and port-register skew wait for the clock tree. The mean clock arrival is still the ideal one, so the port budgets are not yet measured against it.
