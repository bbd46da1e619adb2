FMC integration notes
=====================

The chip carries twelve FMC units, one for each group of four ingress ports. Each unit is a hardened block named ``fmc`` with its own tap, verdict, mirror egress, ring and drain ports. This page says what the chip must provide around a unit and what software must do. The ports, packets and registers are defined in the FMC interface specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Source
     - Notes
   * - ``clk``
     - core clock, 1.06 GHz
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

Both clocks must run while their reset is asserted, because the unit synchronizes each reset and sweeps the exact-match and tracker memories during the core reset. Each domain may be reset alone. The FMC interface specification (section Resets) lists what each reset clears.

In scan shift both clocks run at 100 MHz with ``scan_en`` and ``scan_mode`` at 1. In functional operation both must be tied to 0. The 18 chains are 16 on ``clk`` (``scan_in[0]`` to ``scan_in[15]``) and 2 on ``mgmt_clk`` (``scan_in[16]`` and ``scan_in[17]``).

Port timing
-----------

The budgets below are the specification's and count from the mean clock arrival at the unit's port registers.

.. list-table::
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

Every port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load. ``mir_ready`` and ``drn_tready`` reach their output registers in the same cycle, as a valid/ready handshake needs, so their budget leaves the least margin inside the unit.

Management ring
---------------

The units are chained in a ring: ``ring_out_*`` of one unit drives ``ring_in_*`` of the next, and the ring master sits between the last unit and the first. A unit delays every word by exactly two ``mgmt_clk`` cycles and never stalls the ring, so twelve units add 24 cycles to a round trip. The master addresses unit ``n`` (counted from the master) with hop count ``n``. It must retry a packet that comes back marked refused, and treat a packet that comes back neither taken nor refused as addressed to no unit. A broadcast comes back marked taken if any unit took it and refused if any unit refused it, so the master retries a refused broadcast, which must therefore be idempotent.

After a unit's management reset, the unit parses the ring again from the next word with ``ring_in_first``. A packet that was cut by the reset of an upstream unit is dropped whole by the units behind it, so the master must retry any packet that does not come back whole.

Drain port and events
---------------------

Each unit's ``drn_*`` port is an AXI4-Stream master into the ring's drain station. A unit holds at most four reads whose responses have not left the port, and refuses further reads. Responses and tracker events go ahead of capture records at packet boundaries.

A unit sees only the frames that enter its own four ports, so the responder's frames of an exchange often enter another unit. Each tracker insert and delete is therefore sent as an event, and software must install the exchange in the unit that owns the responder's port by an ordinary tracker write over the ring, and remove it when the delete event arrives. An event can be dropped when the drain is held off (counted in ``EVENT_DROPS``). Software should then read the tracker of that unit again. Entries that are never deleted age out after three age steps (``AGE_PERIOD``).

Capture records are freed as they are drained. A management reset resends the record that was being sent, but records that had already passed whole into the drain FIFO are lost, and ``DRAIN_RESTARTS`` counts the resends.

Mirror egress
-------------

The egress follows a valid/ready handshake and holds its beat while ``mir_ready`` is low. A mirrored frame starts with its timestamp beat. After a core reset, a frame that was leaving the egress ends without ``mir_eof``, and the receiver must take the next ``mir_sof`` as the start of a new frame.

Hand-off views
--------------

The hand-off consists of the GDS, the LEF abstract, the Liberty views at SS, TT and FF, the netlist, the SPEF and the SDC of both modes, with the pin order of the placed block. They are made by the flow once the block is routed. This revision has been placed but not yet routed, so the views are not built yet, and the pin order is the one the floorplan script gives by edge (west: tap and verdict, east: mirror egress, north: ring, drain, time of day, clocks and resets, south: scan).
