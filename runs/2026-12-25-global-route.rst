Global route of the clocked database
====================================

The routing script (``flow/fmc/route.tcl``) routes signals on M2 to M7 and the clock trees on M4 to M7, repairs timing on the global routes, saves ``groute.odb``, and then routes in detail, fills the rows, connects the supplies and writes the final database, DEF, netlist and SPEF. Both runs below ran directly with ``openroad -no_init -exit -threads 4 flow/fmc/route.tcl``.

The first run took the platform's usual layer adjustment of 0.25 on every layer, on the database of the first clock tree (10,090 hold buffers). It needed 41 extra rounds to clear the overflow, and global routing alone took 16 minutes 45 seconds. It then ended with 0 overflow. The timing on the global routes was far from met, because long nets came out on M2 and M3 with up to 300 ps more delay than the placement estimate gave them:

::

   core register to register             -255.4 ps  u_drn.high_half$_SDFFE_PP0P_/QN -> u_drn.u_record_fifo.g_entry[1].entry_data[6]$_DFF_P_/D
   SRAM address and data                 -128.9 ps  u_fmt.desc_read_pointer$_SDFFE_PN0P_/QN -> u_cap.u_bank2_lo.u_macro/wd_in[46]
   mirror ready to register               -91.3 ps  mir_ready -> u_mir.u_out_gate.u_icg/ENA
        2   11.6   48.8  316.9  993.4 v wire28432/Y (BUFx12f_ASAP7_75t_SL)

That run stopped at the detailed router, which no longer takes ``-bottom_routing_layer`` (DRT-0509). We then lowered the adjustment to 0.15 and added a repair on the global routes (transition, setup, then hold, legalization and an incremental global route), as the stock flow does.

.. list-table::
   :header-rows: 1

   * - Figure
     - Adjustment 0.25, first tree
     - Adjustment 0.15, pin repeaters
   * - extra rounds, global route time
     - 41, 16 min 45 s
     - 7, 1 min 47 s
   * - overflow
     - 0
     - 0
   * - usage (M2, M3, all)
     - 28.9%, 44.8%, 23.7%
     - 25.7%, 40.9%, 19.6%
   * - wire length
     - 1,147,284 um
     - 1,077,629 um
   * - worst setup on the global routes, clk, SS
     - -255.4 ps
     - -89.6 ps before repair, -47.5 ps after setup repair (11 endpoints)
   * - hold endpoints inside the 5 ps margin before repair
     -
     - 3,846, worst -33.2 ps (``u_fmt`` staging scan input)
   * - hold buffers added on the global routes
     -
     - 2,774 (about 30 minutes with incremental rerouting)
   * - after repair, setup clk SS, hold clk SS, hold clk FF
     -
     - -56.7 ps, +10.3 ps, -12.4 ps
   * - after repair, setup mgmt_clk SS, hold mgmt_clk FF
     -
     - +431.6 ps, +0.2 ps

Still open
----------

After the repair the worst setup paths on the global routes are ``mir_ready`` into ``mirror_free_pairs`` (-56.7 ps), ``u_drn.high_half`` into the record FIFO entries (-24.0 ps) and ``tap_valid`` into the tap beat counter (-23.0 ps). The first and last are port paths, so they also depend on the clock arrival at their registers. Hold at FF is 12.4 ps short after a single round on the global routes, where the clock tree stage needed two.

Detailed routing of the second run started at 14:00 with 101,322 cells and its first pass was at 10% after 5 minutes (0 violations so far) when this record was written, so no violation count, routed timing, fill, final database or GDS exists yet. Hold repair with incremental rerouting took about half an hour for 2,774 buffers, which is most of this stage's time, and would be cheaper done once at the clock tree stage with more margin. M3 carries 41% of its capacity over the whole die, so the detailed router may still find hot spots in the capture ring's pin channels. The layout picture of the routed design has not been looked at.
