FMC integration notes
=====================

The chip carries twelve FMC units, one for each group of four ingress ports. Each unit is a hardened block named ``fmc``, 211.410 um wide and 294.300 um tall, with its own tap, verdict, mirror egress, ring and drain ports. This page says what the chip must provide around a unit and what software must do. The ports, packets and registers are defined in the FMC interface specification, and the floorplan, clocking and power grid in the FMC plan.

No layout of the present RTL is signed off. The views listed under Hand-off views, and every figure on this page that names a run, come from layouts of the RTL frozen at commit 454ced6, which has four faults in the configuration path that the present RTL mends: a read taken into a full command FIFO, an overflow of the tracker's write queue, a tracker read that returned the other way's word, and a read answered after a management reset (README, section Status). Views of those layouts are not to be integrated as the present design. The base's views come from the routed database of the closing-round run (run record "Closing round: repair on the routed wires, useful skew at the beat counter, and a second route"), which ended SIGNOFF PASS with setup +14.5 ps at SS, hold +7.0 ps at FF and no pin over the 150 ps transition limit. Figures below that name the closure pass come from the database before the closing round. The next stepping's views come from the sixth ECO run's database, of the same RTL, which ended SIGNOFF PASS (run record "Next stepping ECO, sixth run: repeaters on the slow wires of base drivers", setup +3.8 ps at SS, hold +5.2 ps at FF at 10 ps of uncertainty, no pin over 100 ps). The mends change no port; they add the refusals and waits that the interface specification states under Management ring, Configuration hazards and Management reset alone, which software must follow.

Pins
----

Every signal pin is a 24 nm by 84 nm shape at the die edge, on M4 on the west and east edges and on M5 on the north and south edges. Positions below are pin centres in um from the die's lower left corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span along the edge
   * - west
     - ``tap_*`` (62.220 to 232.140), ``vrd_*`` (111.468 to 190.956)
     - 284
     - M4
     - y = 62.220 to 232.140
   * - north
     - ``ring_in_*``, ``ring_out_*`` (2.316 to 20.172), ``drn_*`` (77.100 to 99.756), ``tod_ns`` (88.140 to 102.924), ``mgmt_rst_n``, ``rst_n``, ``mgmt_clk`` (101.772 to 101.964), ``clk`` (109.644)
     - 349
     - M5
     - x = 2.316 to 109.644
   * - east
     - ``mir_*``
     - 265
     - M4
     - y = 2.220 to 67.020
   * - south
     - ``scan_*``
     - 38
     - M5
     - x = 90.636 to 131.916

The pins of a bus are not in bit order along the edge, because the pin placer put each port beside its logic within its edge's region. The pin order file ``flow/fmc/fmc_pins.txt`` gives the edge, the position in order along the edge, the direction, the layer and the centre of each of the 936 signal pins. ``make handoff`` writes it from the routed database into the build folder, ``make pin-order`` copies it into the repository, and ``make check-handoff`` fails if either copy no longer matches the layout. The abstract obstructs M1 to M7 over the whole block and M8 where the block's own straps lie, so the top can cross the block only on M8 between those straps and on M9.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Source
     - Notes
   * - ``clk``
     - core clock, 1.06 GHz (943.4 ps)
     - shared with the ingress pipeline that drives the tap
   * - ``mgmt_clk``
     - management clock, 500 MHz
     - asynchronous to ``clk``
   * - ``rst_n``
     - core reset, active low
     - asynchronous at the pin, at least 264 ``clk`` cycles long
   * - ``mgmt_rst_n``
     - management reset, active low
     - asynchronous at the pin, at least 8 ``mgmt_clk`` cycles long

Both clocks must run while either reset is asserted, because the unit synchronizes each reset in both domains and sweeps the exact-match and tracker memories during the core reset. The minimum lengths (264 ``clk`` cycles, about 249 ns, and 8 ``mgmt_clk`` cycles, 16 ns) cover that sweep, both synchronizers and the handshake of the three clock-crossing FIFOs.

At power-up the chip should start both clocks, assert both resets and hold each for at least its minimum length, then release them in either order. Each release is synchronized inside the unit, and the FMC interface specification (section Resets) gives the first cycle in which each domain takes a frame or a ring word again. The ring node refuses packets addressed to the unit while the core domain is in reset and for a few ``mgmt_clk`` cycles after, so the ring master's first configuration packets may come back refused and must be retried. Software then loads the tables and sets ``CONTROL``.

Each domain may be reset alone, also in mid-traffic. The same section lists what each reset clears. The reset pins need no timing relation to either clock. The SDC bounds only the wire from each pin to its synchronizer, and the chip should likewise bound the path from its reset source to the block's pin and not check it for hold.

Port budgets
------------

In functional operation the budgets below are the specification's. They count from the mean clock arrival at the unit's port registers, which stay within 47 ps of that mean at every corner (25.7 ps at SS and 22.6 ps at FF on ``clk``, 9.1 and 10.1 ps on ``mgmt_clk``, closing-round run).

.. list-table:: Mode ``func``
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input delay
     - Output delay
   * - ``tap_*``, ``vrd_*``
     - west
     - clk
     - 610 ps
     - 610 ps
   * - ``mir_*``
     - east
     - clk
     - 470 ps
     - 470 ps
   * - ``tod_ns``
     - north
     - clk
     - 420 ps
     -
   * - ``ring_*``, ``drn_*``
     - north
     - mgmt_clk
     - 800 ps
     - 800 ps
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - south
     - clk
     - 471.7 ps
     - 471.7 ps
   * - ``scan_in[17:16]``, ``scan_out[17:16]``
     - south
     - mgmt_clk
     - 1000 ps
     - 1000 ps

Every port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load, and every minimum delay is 0. ``mir_ready`` and ``drn_tready`` reach their output registers in the same cycle, as a valid/ready handshake needs, so their budget leaves the least margin inside the unit.

.. list-table:: Mode ``shift``
   :header-rows: 1

   * - Ports
     - Clock
     - Period
     - Input and output delay
   * - ``tap_*``, ``vrd_*``, ``mir_*``, ``tod_ns``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - clk
     - 10 ns
     - 3.0 ns
   * - ``ring_*``, ``drn_*``, ``scan_in[17:16]``, ``scan_out[17:16]``
     - mgmt_clk
     - 10 ns
     - 3.0 ns

Scan and test mode
------------------

.. list-table::
   :header-rows: 1

   * - Setting
     - Functional operation
     - Scan shift
   * - ``scan_en``
     - 0
     - 1
   * - ``scan_mode``
     - 0
     - 1
   * - ``clk``, ``mgmt_clk``
     - 1.06 GHz, 500 MHz
     - 100 MHz each

``scan_en`` also opens every clock gate through its test enable. ``scan_mode`` is read by no cell in this revision, because the clock gates open on ``scan_en`` and every reset is synchronous, but it should still be tied as in the table. Only the ``func`` and ``shift`` modes are signed off. A capture cycle with ``scan_en`` at 0 is timed as ``func``.

Every flop is on a chain, and no chain crosses a clock domain:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - 0 to 4, 6 to 8, 10 to 15
     - clk
     - 1,250
   * - 5 and 9
     - clk
     - 1,249
   * - 16 and 17
     - mgmt_clk
     - 984

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. The scan flops have only an inverted output, so the data is inverted at every flop. Chains 5 and 9, with an odd number of flops, return the pattern inverted, and the others return it as it was shifted in. The order of the flops in each chain, from ``scan_in`` to ``scan_out``, is delivered as ``fmc_scan_chains.txt``. The scan flush simulation of the closing-round run shifted a pattern through all 18 chains (21,966 flops) of the final netlist.

Power and IR drop
-----------------

The block has one supply, 0.7 V at TT (0.63 V at SS, 0.77 V at FF). Its supply pins are the M9 straps of its grid, 1.6 um wide from y = 2.151 to 292.149 um, with VDD and VSS alternating every 4 um, so each rail has a strap every 8 um.

The block's share of the static IR drop is the specification's 2.5% per rail (17.5 mV at 0.7 V), measured from feed points at 44 bump sites, 22 per rail. The chip's own drop from its supply to the bumps adds to the block's, so the chip's budget must leave the block these 2.5%. The closing-round run's sign-off read 1.64% on VDD and 1.61% on VSS. The bumps are 16 um pads in eight columns, each pad over two M9 straps of its rail:

.. list-table::
   :header-rows: 1

   * - Rail
     - Pad centres x (um)
     - Pad centres y (um)
   * - VDD
     - 20.16, 116.16
     - 25 to 275, every 50
   * - VDD
     - 92.16, 188.16
     - 50 to 250, every 50
   * - VSS
     - 64.16, 160.16
     - 25 to 275, every 50
   * - VSS
     - 40.16, 136.16
     - 50 to 250, every 50

The chip must put its bumps on these sites, or the drop must be measured again. The closing-round run's sign-off gives 136.8 mW for the block at TT, the sign-off command's default corner. That figure and the drop are estimates, because the SRAM models carry no power. The SRAMs are counted at the specification's full-load figures:

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Power each (estimate)
   * - fakeram_256x128 (capture ring)
     - 8
     - 3 mW
   * - fakeram_256x64 (exact match, tracker)
     - 6
     - 2 mW
   * - fakeram7_64x256 (mirror buffer)
     - 2
     - 2 mW
   * - fakeram7_128x64 (action table)
     - 1
     - 1 mW

Together they draw 41 mW.

Management ring
---------------

The units are chained in a ring: ``ring_out_*`` of one unit drives ``ring_in_*`` of the next, and the ring master sits between the last unit and the first. A unit delays every word by exactly two ``mgmt_clk`` cycles and never stalls the ring, so twelve units add 24 cycles to a round trip. The master addresses unit ``n`` (counted from the master) with hop count ``n``. It must retry a packet that comes back marked refused, and treat a packet that comes back neither taken nor refused as addressed to no unit. A broadcast comes back marked taken if any unit took it and refused if any unit refused it, so the master retries a refused broadcast, which must therefore be idempotent.

After a unit's management reset, the unit parses the ring again from the next word with ``ring_in_first``. A packet that was cut by the reset of an upstream unit is dropped whole by the units behind it, so the master must retry any packet that does not come back whole.

Drain port
----------

Each unit's ``drn_*`` port is an AXI4-Stream master into the ring's drain station. A unit holds at most four reads whose responses have not left the port, and refuses further reads. Responses and tracker events go ahead of capture records at packet boundaries.

Capture records are freed as they are drained. A management reset resends the record that was being sent, but records that had already passed whole into the drain FIFO are lost, and ``DRAIN_RESTARTS`` counts the resends.

Tracker events
--------------

A unit sees only the frames that enter its own four ports. The responder's frames of an exchange (data, transfer ready and status) often enter another unit, the one that owns the responder's port, and that unit can follow the exchange only if software installs it there. Each unit therefore sends every tracker insert and delete that a frame causes as a tracker event on its drain port, when ``CONTROL`` bit 3 is set. A configuration write sends no event. The event and the tracker entry are laid out in the FMC interface specification (sections Drain port and Exchange tracker).

Software must do the following for every event:

* On an insert from unit A, find the unit B that owns the responder's port. If that is A itself, nothing needs doing. Otherwise read both tracker ways of B at the event's index, and write the entry (valid, the event's rule, OX_ID[15:8], responder and originator) into the way that holds the same key, or else into a free way. The index is the same in every unit, because it is a hash of the key. The way in the event is A's and need not be used in B. Never write one key into both ways.
* On a delete from either unit, write an all-zero word to the entry of the same key in the other unit.
* When ``EVENT_DROPS`` of a unit is not 0, events were lost because the drain was held off. Read that unit's tracker again and bring the other units into line with it.
* After a management reset of a unit, read that unit's tracker again and bring the other units into line with it, because the events that the reset empties from the response and event FIFO, or that arrive while it lasts, are neither sent nor counted.

Where both ways of a unit hold one key, way 0's entry is the one in use unless it has expired. A unit's own inserts can leave a key in way 0 beside an expired copy in way 1.

An entry that software installed ages like any other. A write or a hit sets its age to 0, and with ``AGE_PERIOD`` not 0 it expires after three age steps without a hit. An exchange whose status frame is never seen therefore leaves both units without software's help.

Mirror egress
-------------

The egress follows a valid/ready handshake and holds its beat while ``mir_ready`` is low. A mirrored frame starts with its timestamp beat. After a core reset, a frame that was leaving the egress ends without ``mir_eof``, and the receiver must take the next ``mir_sof`` as the start of a new frame.

Hand-off views
--------------

``make handoff`` writes the views into ``handoff/`` of a build folder, and ``make check-handoff`` then compares each of them with the layout that it came from (LEF size and pins, netlist ports, Liberty area, pins and supply pins, SPEF ports and nets, pin order, scan chains against the netlist's scan flops, GDS top cell and extent, SDC copies) and fails on any mismatch. The next stepping's ECO revision is built the same way from its own folder and constraints (``BUILD=build/fmc_eco ECO_BASE=build/fmc FUNC_SDC=eco/fmc_eco_func.sdc SHIFT_SDC=eco/fmc_eco_shift.sdc HANDOFF_AFTER=eco``).

The views of the closing-round database were written in 255 s and passed ``make check-handoff`` (the pin order is the committed one). Their sizes are those of the closure-pass views below (run record "Hand-off views of the closure-pass database"), except the GDS (193.0 MB), the netlist (14.0 MB) and each SPEF (198.6 MB):

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Size
   * - ``fmc.gds``
     - layout, top cell ``fmc``
     - 186.5 MB
   * - ``fmc.lef``
     - abstract, ``CLASS BLOCK``, 938 pins
     - 151 kB
   * - ``fmc_SS.lib``, ``fmc_TT.lib``, ``fmc_FF.lib``
     - timing view of each corner, library ``fmc_SS`` and so on
     - 0.8 MB each
   * - ``fmc.v``
     - netlist without fill and tap cells
     - 13.3 MB
   * - ``fmc_SS.spef``, ``fmc_TT.spef``, ``fmc_FF.spef``
     - parasitics of each corner
     - 185.9 MB each
   * - ``fmc_func.sdc``, ``fmc_shift.sdc``
     - constraints of each mode
     - 5.0 kB, 3.7 kB
   * - ``fmc_pins.txt``
     - pin order
     - 63 kB
   * - ``fmc_scan_chains.txt``
     - flops of each scan chain in shift order
     - 0.9 MB

The kit has one set of extraction rules, and sign-off reads the same extraction at every corner, so the three SPEF files are the same. The SDCs are the block's own. They take the reference register of each port budget from the procedure ``at_mean_arrival`` that the sign-off command supplies, so they can be read as they stand only where that command is installed.

Each timing view is written in an OpenROAD session with its corner alone, because with several corners loaded every view got the slow corner's clock-to-output. The arcs count from the clock pins and include the block's clock tree. The views give its insertion delay as the minimum and maximum clock tree path, while the port budgets count from the mean arrival at the registers. At the top, a port's budget from the specification therefore corresponds to the view's arc less that mean. For example, in the closing-round views the slowest ``vrd_*`` output (``vrd_data[9]``, rising) leaves 657.1 ps after the ``clk`` pin at SS into 4 fF, which is 250.9 ps after the mean arrival of 406.2 ps.

.. list-table:: Clock insertion (rising edge, views of the closing-round database; the mean arrival is the one that ``make handoff`` prints in its log)
   :header-rows: 1

   * - Clock
     - Corner
     - Shortest and longest clock tree path in the view
     - Mean arrival at the registers
   * - ``clk``
     - SS
     - 253 to 452 ps
     - 406.2 ps
   * - ``clk``
     - TT
     - 195 to 352 ps
     - 317.3 ps
   * - ``clk``
     - FF
     - 162 to 296 ps
     - 267.0 ps
   * - ``mgmt_clk``
     - SS
     - 208 to 238 ps
     - 224.8 ps
   * - ``mgmt_clk``
     - TT
     - 160 to 184 ps
     - 173.9 ps
   * - ``mgmt_clk``
     - FF
     - 132 to 156 ps
     - 145.2 ps

Views of the next stepping
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-handoff`` writes the same set of views from the next stepping's final database. On the first ECO run's database (run record "Next stepping ECO: repair, route, swap and sign-off on the closing-round base"), whose figures this section gives, ``make eco-check-handoff`` passed every check, the committed pin order included: the ECO keeps the outline, the pins and the scan chains. The views took 259 s. On the second run's database it passed every check too; on the third run's it failed on the SPEF of every corner, which lacked the 21 nets that its route left without a wire, and passed every other view; on the fourth run's (run record "Next stepping ECO, fourth run: the round's incremental global route before the splits, and the open-net stops") the fifth run's (run record "Next stepping ECO, fifth run: the round's changed nets with estimated wires, and register twins in the swap", 4 min 1 s, SPEF of 110,514 nets) and the sixth run's (run record "Next stepping ECO, sixth run: repeaters on the slow wires of base drivers", 4 min 11 s, SPEF of 110,516 nets) it passed every check. The delivered SDCs are the next stepping's, with the base's SDC that they source written in, so that they hold every command (5.4 kB and 4.1 kB). The GDS is 193.4 MB, the netlist 14.1 MB and each SPEF 199.2 MB. That revision is signed off by the sixth ECO run's sign-off (see the README); release 1.0, which would name the views' commit, is not made.

.. list-table:: Clock insertion of the next stepping's views (rising edge; mean arrival from the ``make eco-handoff`` log)
   :header-rows: 1

   * - Clock
     - Corner
     - Shortest and longest clock tree path in the view
     - Mean arrival at the registers
   * - ``clk``
     - SS
     - 252 to 450 ps
     - 405.4 ps
   * - ``clk``
     - TT
     - 194 to 352 ps
     - 316.6 ps
   * - ``clk``
     - FF
     - 162 to 297 ps
     - 266.3 ps
   * - ``mgmt_clk``
     - SS
     - 209 to 238 ps
     - 225.1 ps
   * - ``mgmt_clk``
     - TT
     - 161 to 184 ps
     - 174.2 ps
   * - ``mgmt_clk``
     - FF
     - 134 to 157 ps
     - 145.4 ps

The slowest ``vrd_*`` output of the next stepping's SS view (``vrd_data[15]``, rising) leaves 670.7 ps after the ``clk`` pin into 4 fF, 265.3 ps after the mean arrival: the ECO put a buffer halfway along that port's 120 um wire, for its transition.

What the timing views leave out
-------------------------------

* Derates and clock uncertainty. The views carry neither the 5% OCV derate, nor the 10% derate of the SRAMs, nor the clock uncertainty of the SDC. A TT view written from the functional SDC without ``set_timing_derate``, and another without ``set_clock_uncertainty``, came out the same byte for byte as the delivered one. The top must derate the block's arcs itself, as it derates its own cells.
* The port drivers. The views are written without ``set_driving_cell``, because ``write_timing_model`` would otherwise add the driver's delay to every arc. Their input constraints are single values that do not depend on the input transition. The block was signed off with a ``BUFx4_ASAP7_75t_R`` behind every input, so the top should drive each input at least as strongly.
* Pin limits. The views give no maximum transition or capacitance. Inputs should stay within the block's own limits of 150 ps on data and 80 ps on ``clk`` and ``mgmt_clk``. The output tables span 1.44 to 92.16 fF of load.
* Scan. The views are of mode ``func`` only. ``scan_en`` and ``scan_mode`` have no arcs, because ``func`` holds them at 0, and the ``shift`` mode must be timed on the block's netlist and SPEF with ``fmc_shift.sdc``.
* Resets. ``rst_n`` and ``mgmt_rst_n`` have a setup arc from the bound on their wire and no hold arc, since they are asynchronous at the pins.
* The inside of the block. Register-to-register paths, the clock domain crossings and the misses listed at the top of this page are not in the views. Power, leakage and noise are not in them either.

Estimates
---------

The ASAP7 fakerams have one timing view, typical only, which the SDC derates by 10%, and no power model. Every figure that rests on them is an estimate: the block's internal setup and hold slack wherever a path starts or ends at an SRAM, the SRAM clock offset (at least 49.0 ps at FF and 71.3 ps at SS, closing-round run), the power (136.8 mW) and the IR drop (1.64% and 1.61%). The port arcs in the Liberty views and the port budgets above do not pass through an SRAM, because every port is registered inside the block.
