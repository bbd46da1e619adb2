FMC plan
========

The flow mirror and capture unit (FMC) sits beside the ingress pipeline of one four-port group of the 48-port 64GFC switch, and the chip carries twelve of them. It watches all traffic on the 256-bit frame tap without stalling it, classifies each frame against its rule tables, and returns a 16-bit verdict to the ingress counters ten cycles after the frame's first beat. Frames that a rule selects are copied, behind a timestamp beat, into a 32 KB capture ring or onto the mirror egress. Configuration arrives as packets on the management ring, and the capture ring is drained through a 128-bit AXI4-Stream port to the ring's drain station.

We harden the unit flat, as one level named ``fmc``, in ASAP7 at 1.06 GHz. It has about 49,000 cells and 17 SRAM macros. A partition boundary inside the verdict loop would cost a register stage that the 11-cycle limit cannot spare, and a flat run of this size fits the machine, so we do not partition it. The next stepping is an ECO on the routed base database with its own sign-off configuration.

Everything seen at the ports and registers is specified in the FMC interface specification. This plan explains how the unit is built and where its sizes and margins come from.

Units and the lookup pipeline
-----------------------------

Every unit is a module ``fmc_<unit>`` instantiated as ``u_<unit>`` in the top module ``fmc``.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Instance
     - Unit
     - Contents
   * - ``u_tap``
     - tap landing
     - port registers for the tap and ``tod_ns``, frame counter, frame length
   * - ``u_hdr``
     - header extract and hash
     - R_CTL, D_ID, S_ID, TYPE, F_CTL, OX_ID and LUN, four way hashes of the flow key, tracker index
   * - ``u_em``
     - exact-match table
     - four ways of 256 entries, each entry a flow key, rule index and valid bit
   * - ``u_wc``
     - wildcard table
     - ``WC_ENTRIES`` entries in flops (32 planned, 20 to 32 allowed), byte-masked key, lowest index wins
   * - ``u_xt``
     - exchange tracker
     - two ways of 256 entries, ages in flops, in-flight command list
   * - ``u_act``
     - action table
     - 128 rules with LUN range, truncation, destination and policer index
   * - ``u_pol``
     - policers
     - 32 token buckets, refilled in turn, debited after the frame's last beat
   * - ``u_vrd``
     - verdict
     - assembles the verdict, drives ``vrd_*`` and the frame descriptor to the formatter
   * - ``u_dly``
     - delay line
     - carries every beat from the west edge to the formatter, matched to the verdict
   * - ``u_fmt``
     - formatter
     - admission, timestamp beat, truncation, staging FIFO for the mirror
   * - ``u_cap``
     - capture ring
     - 1,024 beats in four banks, stops when full, record reader for the drain
   * - ``u_mir``
     - mirror buffer
     - 128 beats in two banks, ``mir_*`` egress
   * - ``u_drn``
     - drain
     - capture record reader, response and event FIFO, AXI4-Stream master
   * - ``u_ring``
     - ring node
     - ring pass-through, packet decode, write assembly, command FIFO, read credits
   * - ``u_cfg``
     - configuration decoder
     - table and register accesses in the core domain, ``CONTROL``, ``AGE_PERIOD``, ``ID``, counters
   * - ``u_reset``
     - reset control
     - reset synchronizers for both domains and the per-side FIFO resets

Cycle 0 is the cycle in which ``tap_sof`` is at the port, and the tap registers load at its end. Beat 0 carries the whole FC header and the first level of the FCP_CMND LUN, so a single beat gives all the lookup fields and the pipeline never waits for a second beat.

.. list-table::
   :header-rows: 1
   :widths: 8 72 20

   * - Cycle
     - Work
     - Place
   * - 0
     - beat 0 lands in the tap registers
     - west strip
   * - 1
     - fields extracted, four exact-match hashes and the tracker index, registered at the macro address pins
     - lookup channel
   * - 2
     - exact-match and tracker macros read, wildcard compare (first half)
     - lookup channel
   * - 3
     - 4-way and 2-way tag compare on the read data, in-flight list check, wildcard priority
     - lookup channel
   * - 4
     - way select, source priority (tracker, exact match, wildcard), action address registered; a command reads its action word here
     - lookup channel
   * - 5
     - action macro read for every other frame; a command decides its tracker insert or delete
     - lookup channel
   * - 6
     - action entry registered
     - lookup channel
   * - 7
     - LUN range check, policer conformance of the selected bucket
     - lookup channel
   * - 8
     - verdict assembled
     - lookup channel
   * - 9
     - verdict registered at the west edge, valid at the port in cycle 10
     - west strip

Cycle budget
~~~~~~~~~~~~

The requirements allow at most 11 cycles from the first beat to the verdict at the port, and the work above fills 10 of them:

.. code-block:: text

   landing 1 + hash 1 + read and compare 2 + way select 1
     + action read and register 2 + LUN and policer 1 + assembly 1
     + output register 1 = 10 cycles, verdict at the port in cycle 10

The 11th cycle is kept for the floorplan. If the distance between the lookup channel and the west strip turns out to need a transport stage, that is where it goes. Note that the FMC interface specification (section Verdict) fixes the verdict at exactly cycle 10 and the testbench checks that cycle, so spending the reserve is an interface change and gets the same review as any other change of the architecture. The reserve cannot absorb anything else, because the hash read, the 4-way compare, the way select, the action read and the policer are already one stage each.

Macro scheduling
~~~~~~~~~~~~~~~~

Each macro is scheduled relative to each frame's own first beat, not by a global slot pattern. A lookup owns the four exact-match ways and both tracker ways in its cycle 2 and the action macro in its cycle 5. Frames are at least two beats long, so first beats are at least two cycles apart and each macro has a free cycle in any two. Tracker inserts and deletes and configuration writes wait in a short queue in front of each macro and take the next cycle that no lookup owns. While a write waits, a lookup of the same address takes the queued data.

For example, with back-to-back two-beat frames A, B, C and D starting in cycles 0, 2, 4 and 6:

.. list-table::
   :header-rows: 1

   * - Cycle
     - First beat at the port
     - Exact-match and tracker macros
     - Action macro
   * - 2
     - B
     - read for A
     - free
   * - 3
     -
     - free, a queued write goes here
     - free
   * - 4
     - C
     - read for B
     - free
   * - 5
     -
     - free
     - read for A
   * - 6
     - D
     - read for C
     - free
   * - 7
     -
     - free
     - read for B

A three-beat frame only spreads the reads further apart and leaves more free cycles.

The tracker needs one more rule to stay correct at this rate. A command's insert reaches its macro several cycles after its lookup, so a follower two cycles behind it would miss the entry. The first plan kept every FCP_CMND in an in-flight list, but a follower must choose its action address in its cycle 4, before the command ahead of it knows whether it inserts. We therefore read a command's action word a cycle early, in its cycle 4, because a command's rule comes straight from the exact-match or wildcard result and never from the tracker. The command then decides its insert or delete in cycle 5. A command and another frame never read the action macro in the same cycle, because that would need their first beats one cycle apart, and first beats are at least two cycles apart.

In place of the list, each frame in the pipeline carries its own copy of its tracker bucket, and every later tracker change to that bucket updates the copy. Each frame's change lands at the end of its cycle 6, in frame order. A follower's cycle-4 decision also takes in the pending change of the frame two cycles ahead, and age steps are announced three cycles early so that the copies agree with the flops. The result is what the list was meant to give: every lookup sees the tracker as left by every earlier frame, and a second insert into the same bucket goes to the other way. How ways are chosen, when an entry expires and what a lookup sees of pending writes are given in the FMC interface specification (sections Exchange tracker and Configuration hazards).

The policer needs the bucket index from the action entry, which arrives in cycle 6, while a two-beat frame's last beat is already gone in cycle 1. The debit is therefore made at the later of cycle 7 and the cycle after the last beat, and a bucket can go below zero by up to one frame. The order of refill, debit and conformance on one bucket is given in the FMC interface specification (section Policers).

Delay line and destinations
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The delay line is a shift register of the registered tap beat (256 data bits and its valid, sof, eof, empty and error bits), ``DLY_STAGES`` = 12 stages long, about 3,200 flops. Beat 0 leaves the tap registers in cycle 1 and reaches the formatter in cycle 13, three cycles after its descriptor, which gives the formatter time to decide admission before the data arrives. The stages are placed along the west-to-east path, so the line itself carries the bus across the die. Each stage sits behind a clock gate enabled by the previous stage's valid, so an idle tap costs little power.

The formatter writes a timestamp beat with what is known at the first beat (``tod_ns``, port, verdict, frame number), then the frame cut at the rule's truncation length. Admission is decided at the first beat from the largest length the frame can have after truncation, as given in the FMC interface specification (section Admission).

The capture ring stores a beat as two 128-bit halves in a ``lo`` and ``hi`` macro pair, and its four bank pairs are interleaved by beat address. A record takes two more beats than its data (the header and the timestamp beat), so back-to-back two-beat frames produce four writes in two cycles. Interleaving lets the timestamp beat and the next data beat go to two banks in one cycle, so the ring keeps up with the tap. The header address is reserved at the first beat and written at the last, when the length is known. A header write-back that meets a data write in its bank waits one cycle, and the drain reads in the cycles that writes leave free.

The mirror buffer holds a beat pair per address across its two macros and alternates pair writes with pair reads, which gives one beat per cycle each way. Mirroring adds a timestamp beat per frame, so a 16-beat staging FIFO in front of the buffer takes the excess and the pair alignment.

Unit interfaces
---------------

Every core-domain module takes ``clk`` and ``rst``, the active-high synchronous core reset from ``u_reset``, already synchronized. Management modules take ``mgmt_clk`` and ``mgmt_rst``. A module takes ``scan_en`` only if it instantiates ``clock_gate``, whose test enable it drives. The synchronized reset is ORed into the enable of every clock gate.

The registered beat leaves ``u_tap`` in cycle 1 and feeds both the delay line and the header extraction. The lookup path ends at ``u_vrd``, which drives the verdict port and, in the same cycle 10, a one-cycle frame descriptor to the formatter. The formatter keeps descriptors in a small FIFO until their beats come out of the delay line.

All table accesses go over one internal configuration bus driven by ``u_cfg``, one command at a time. Each table unit decodes its own region from ``cfg_address[19:16]`` (``u_em`` 1, ``u_xt`` 2, ``u_act`` 3, ``u_wc`` 4, ``u_pol`` 5) and answers each command in its region, write or read, with exactly one done pulse, which may come any number of cycles later. Read data is valid with the done pulse. ``u_cfg`` itself answers the registers it holds and every unmapped address.

.. list-table::
   :header-rows: 1
   :widths: 36 14 14 36

   * - Signals
     - From
     - To
     - Meaning
   * - ``beat_valid``, ``beat_sof``, ``beat_eof``, ``beat_data[255:0]``, ``beat_empty[4:0]``, ``beat_error``
     - ``u_tap``
     - ``u_dly``, ``u_hdr``
     - registered tap beat in cycle 1, valid forced low while ``rst`` is high
   * - ``beat_port[1:0]``, sampled ``tod_ns``
     - ``u_tap``
     - lookup path
     - ingress port and time of day, both from cycle 0
   * - ``frame_seen``
     - ``u_tap``
     - ``u_cfg``
     - one pulse per accepted first beat
   * - ``frame_end``, ``frame_bytes[11:0]``
     - ``u_tap``
     - ``u_pol``
     - pulse in the cycle after the last beat, with the frame length
   * - delayed beat (same fields)
     - ``u_dly``
     - ``u_fmt``
     - ``DLY_STAGES`` (12) cycles after ``u_tap``, beat 0 in cycle 13
   * - ``desc_valid``, ``desc_verdict[15:0]``, ``desc_dest[1:0]``, ``desc_trunc[6:0]``, ``desc_port[1:0]``, ``desc_tod[63:0]``, ``desc_frame_number[31:0]``
     - ``u_vrd``
     - ``u_fmt``
     - frame descriptor, one-cycle strobe in cycle 10, destination 0 none, 1 capture, 2 mirror
   * - ``event_valid``, ``event_data[127:0]``
     - ``u_xt``
     - ``u_drn``
     - tracker event in the drain transfer format
   * - ``cfg_valid``, ``cfg_write``, ``cfg_address[19:0]``, ``cfg_write_data[63:0]``
     - ``u_cfg``
     - table units
     - one command, ``cfg_valid`` a one-cycle pulse
   * - ``<unit>_cfg_done``, ``<unit>_cfg_read_data[63:0]``
     - table units
     - ``u_cfg``
     - exactly one done per command in the unit's region
   * - ``control_capture``, ``control_mirror``, ``control_insert``, ``control_events``, ``age_period[15:0]``
     - ``u_cfg``
     - lookup path, ``u_fmt``, ``u_drn``
     - ``CONTROL`` bits and ``AGE_PERIOD``
   * - ``captured``, ``capture_drop``, ``mirrored``, ``mirror_drop``
     - ``u_fmt``
     - ``u_cfg``
     - counter pulses
   * - ``policed``
     - ``u_pol`` or ``u_vrd``
     - ``u_cfg``
     - counter pulse for a non-conforming frame
   * - ``event_drop``, ``drain_restart``
     - ``u_drn``
     - ``u_cfg``
     - counter pulses
   * - ``capture_write_pointer[9:0]``, ``capture_read_pointer[9:0]``, ``capture_free[10:0]``
     - ``u_cap``
     - ``u_cfg``
     - fields of ``CAPTURE_STATUS``
   * - record reader (record available, beat request, 256-bit beat with first and last marker, ``rewind``, ``record_done``)
     - ``u_cap``
     - ``u_drn``
     - closed records only, documented in the header of ``u_cap``
   * - ``rsp_valid``, ``rsp_data[127:0]``
     - ``u_cfg``
     - ``u_drn``
     - read response into the response and event FIFO
   * - command FIFO
     - ``u_ring``
     - ``u_cfg``
     - asynchronous FIFO, 16 entries
   * - credit return
     - ``u_drn``
     - ``u_ring``
     - one pulse per read response sent on the drain port
   * - ``rst``, ``mgmt_rst``, FIFO side resets
     - ``u_reset``
     - every unit
     - synchronized resets

The ``rewind`` input returns the capture reader to the header of the record it is sending. ``u_drn`` uses it after a management reset, so the record is sent again from its header.

The SRAMs, clock gates and synchronizers sit behind shared wrappers, so no unit names a library cell directly:

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Ports
     - Notes
   * - ``sram_256x64``, ``sram_128x64``, ``sram_256x128``, ``sram_64x256``
     - ``clk``, ``enable``, ``write``, ``address``, ``write_data``, ``read_data``
     - macro instance ``u_macro``, read data valid in the cycle after ``enable`` and undefined after a cycle without it
   * - ``clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
     - ICG, ``test_enable`` tied to ``scan_en``
   * - ``sync_2ff #(WIDTH)``
     - ``clk``, ``d``, ``q``
     - two-stage synchronizer without reset
   * - ``async_fifo #(WIDTH, DEPTH)``
     - write side and read side, each with its own clock and reset
     - Gray-coded pointers through ``sync_2ff``

Memories
--------

The ASAP7 fakerams are single ported and read synchronously with one cycle of latency. They come with one timing view, typical only, so we derate them by 10% and figures that rest on them are estimates. In that view the access time is 218 ps, and setup and hold are 50 ps at all pins. fakeram7_128x64 and fakeram7_64x256 ship without a simulation model, so the project writes its own.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Wrapper
     - Use
   * - ``u_em/u_way0/u_macro``
     - fakeram_256x64
     - ``sram_256x64``
     - exact-match way 0
   * - ``u_em/u_way1/u_macro``
     - fakeram_256x64
     - ``sram_256x64``
     - exact-match way 1
   * - ``u_em/u_way2/u_macro``
     - fakeram_256x64
     - ``sram_256x64``
     - exact-match way 2
   * - ``u_em/u_way3/u_macro``
     - fakeram_256x64
     - ``sram_256x64``
     - exact-match way 3
   * - ``u_xt/u_way0/u_macro``
     - fakeram_256x64
     - ``sram_256x64``
     - tracker way 0
   * - ``u_xt/u_way1/u_macro``
     - fakeram_256x64
     - ``sram_256x64``
     - tracker way 1
   * - ``u_act/u_ram/u_macro``
     - fakeram7_128x64
     - ``sram_128x64``
     - action table, one rule per word
   * - ``u_cap/u_bank0_lo/u_macro``
     - fakeram_256x128
     - ``sram_256x128``
     - capture bank 0, bits 127:0
   * - ``u_cap/u_bank0_hi/u_macro``
     - fakeram_256x128
     - ``sram_256x128``
     - capture bank 0, bits 255:128
   * - ``u_cap/u_bank1_lo/u_macro``
     - fakeram_256x128
     - ``sram_256x128``
     - capture bank 1, bits 127:0
   * - ``u_cap/u_bank1_hi/u_macro``
     - fakeram_256x128
     - ``sram_256x128``
     - capture bank 1, bits 255:128
   * - ``u_cap/u_bank2_lo/u_macro``
     - fakeram_256x128
     - ``sram_256x128``
     - capture bank 2, bits 127:0
   * - ``u_cap/u_bank2_hi/u_macro``
     - fakeram_256x128
     - ``sram_256x128``
     - capture bank 2, bits 255:128
   * - ``u_cap/u_bank3_lo/u_macro``
     - fakeram_256x128
     - ``sram_256x128``
     - capture bank 3, bits 127:0
   * - ``u_cap/u_bank3_hi/u_macro``
     - fakeram_256x128
     - ``sram_256x128``
     - capture bank 3, bits 255:128
   * - ``u_mir/u_bank0/u_macro``
     - fakeram7_64x256
     - ``sram_64x256``
     - mirror buffer, even beat of each pair
   * - ``u_mir/u_bank1/u_macro``
     - fakeram7_64x256
     - ``sram_64x256``
     - mirror buffer, odd beat of each pair

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 943 ps (1.06 GHz)
     - 10 ns
     - 30 ps
     - 5 ps
   * - ``mgmt_clk``
     - 2 ns (500 MHz), asynchronous to ``clk``
     - 10 ns
     - 60 ps
     - 5 ps

``clk`` enters at the middle of the north edge and feeds a tree whose trunk runs down the centre of the die to the lookup cluster and the capture ring, the two largest groups of sinks. The port registers on the west, east and north edges must see the clock within 47 ps (5% of the period) of their mean arrival, because the port budgets count from that mean. Clock nets are held to 80 ps of transition at every corner, and we build the tree to meet that at SS with strong buffers on M5 to M7 and a wire model taken from those layers. signoff reads clock-pin slew only at TT, against 60 ps, where a tree built to 80 ps at SS reads about 55 ps. We measure the slew at each pin of the tree in each corner and mode with a script of our own.

The SRAM clock pins are taken off the register tree and driven ahead of the registers that feed them, by at least 40 ps at FF and about 70 ps at SS. An early macro clock meets the 50 ps fakeram hold time at the address and data pins without a chain of hold buffers, and the read path gains the same time. The offset is derived under Targets and margins.

The gated groups are the hard part of the tree. A clock gate's registers follow their data, so the 264 registers of a delay line stage lie along the 190 um of the tap bus and the capture read register is spread over the whole ring. Grown from a single gate, such a subtree has long, slow wires and ends up to 200 ps later than the free tree. We therefore copy each gate once for every cluster of at most 32 registers within 40 um (width plus height), place each copy at the centre of its cluster, and let the main tree reach the copies as it reaches registers. The copies share the gate's enable and test enable. After the tree, a driver copy relieves the few lower tree nets that still load about ten leaf buffers over 30 to 50 um, and short chains of delay buffers high in the tree bring the free tree up to the gated registers, so that the port registers sit near the mean arrival.

``mgmt_clk`` enters beside ``clk`` and has a small tree of its own over the north strip.

The two domains meet only in three asynchronous FIFOs with Gray-coded pointers and two-stage synchronizers:

.. list-table::
   :header-rows: 1

   * - FIFO
     - Direction
     - Entries
     - Writer
     - Reader
   * - command
     - management to core
     - 16
     - ``u_ring``
     - ``u_cfg``
   * - response and event
     - core to management
     - 16, 128 bits each
     - ``u_cfg`` (responses), ``u_xt`` (events)
     - ``u_drn``
   * - drain
     - core to management
     - 128 bits and a last flag each
     - ``u_drn`` capture reader
     - ``u_drn`` stream master

Each reset is synchronized in its own domain and then used synchronously, because no ASAP7 scan flop has an asynchronous reset. Each is also synchronized into the other domain, and both sides of all three FIFOs stay in reset until both domains have seen it. Without that, a reset of one side alone can replay old words. For example, with the command FIFO at pointers 12 and 12, a management reset alone sends the write pointer to 0, and the core side would see four words waiting and execute commands 4 to 7 again over newer values.

While ``rst_n`` is asserted, ``u_em`` and ``u_xt`` write 0 at a counter address that advances each cycle, which clears the valid bit of all 256 entries in each way. The minimum reset lengths in the FMC interface specification (section Resets) cover this sweep, both synchronizers and the FIFO handshake. What each reset does on its own is also given there.

Clock gates are ICGs behind ``clock_gate``. They gate the delay line stages, the wildcard entries, the policer settings and the formatter staging. We OR the synchronized reset into every gate enable, because a synchronous reset cannot reach a register whose clock is stopped. From an all-ones start a gated wildcard entry would otherwise stay valid with a full mask.

Every flop is a scan flop (SDFH, or SDFL where a falling edge is used). There are 16 chains in the ``clk`` domain (``scan_in[15:0]``) and 2 in the ``mgmt_clk`` domain (``scan_in[17:16]``). The plan estimated about 12,700 scan flops. Synthesis gave 21,966, so a core chain holds about 1,250 flops and a management chain 984. The chains are stitched after the clock tree and stay within one domain. Each chain takes a vertical strip of its domain and passes through it once for each 20 ps step of clock arrival at FF, latest first, so that almost every scan link runs toward an earlier or equal clock and needs no hold buffer. The RTL ties ``scan_out`` to 0 until then. In ``shift`` mode ``scan_en`` and ``scan_mode`` are 1, both clocks run at 10 ns, and the clock gates are held open through their test enable.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle of about 1.4 to 1, long side north to south, sized for 52% utilization, where utilization is the standard-cell and macro area of the synthesized netlist over the core area. From the macro sizes in the kit's LEF:

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Area (um2)
     - Count
     - Total (um2)
   * - fakeram_256x64
     - 16.72 x 42.0
     - 702.2
     - 6
     - 4,213.4
   * - fakeram_256x128
     - 16.72 x 84.0
     - 1,404.5
     - 8
     - 11,235.8
   * - fakeram7_128x64
     - 16.72 x 21.6
     - 361.2
     - 1
     - 361.2
   * - fakeram7_64x256
     - 33.25 x 46.8
     - 1,556.1
     - 2
     - 3,112.2
   * - all macros
     -
     -
     - 17
     - 18,922.6

.. code-block:: text

   core area = (A_macro + A_cells) / 0.52
             = (18,923 + 9,000) / 0.52 = 53,697 um2
   width     = sqrt(53,697 / 1.4) = 195.8 um
   height    = 1.4 x 195.8        = 274.2 um

The standard-cell area ``A_cells`` of 9,000 um2 was the plan's estimate for about 49,000 cells, until trial synthesis gave the real figure. The trial synthesis with ``WC_ENTRIES`` at 20 gave 10,698 um2 of cells, 12,300 um2 once every flop is a scan flop, and a core of 207.1 by 290.3 um at 51.9%.

The RTL was frozen at commit 454ced6, after the mirror's ``mir_ready`` paths were taken off the spare clock gate and the free-pair adder. The outline was frozen with it, from that synthesis:

.. code-block:: text

   A_cells   = 12,289 um2 (65,917 cells, scan flops included)
   core area = (18,923 + 12,289) / 0.52 = 60,023 um2
   width     = sqrt(60,023 / 1.4) = 207.06 um, up to whole 0.054 um sites = 207.090 um
   height    = 1.4 x 207.090 = 289.93 um, up to whole 0.270 um rows = 289.980 um
   die       = core + 2 x 2.16 um margin = 211.410 x 294.300 um (62,218 um2)

The mends of four configuration faults (commit 530f141; README, section Status) changed the RTL after the freeze; they change no port, and the mended RTL synthesizes to 65,734 cells in the same outline. The floorplan script takes the core as these fixed numbers (``core_width`` and ``core_height`` in ``flow/fmc/setup.tcl``), so a change of synthesis or repair cannot move the outline, and the CI floorplan check holds the die and core to them. A netlist may fill the frozen core less than 52%, but not more. After the freeze an RTL change needs a reason from a report, a review or a failing test. In the frozen core the macros take 32% and the standard cells 20%, so the cells fill about 30% of the area left between the macros. That leaves room for the halos, the pin channels and the lower density we keep in the lookup channel.

Planned size
~~~~~~~~~~~~

The plan's estimate of about 49,000 cells counted the state the specification fixes as SRAM or as a few registers per lane. Synthesis of the frozen RTL gives 65,917 standard cells (an earlier RTL gave 66,036, with the breakdown in run record "First synthesis of the FMC RTL"), because the delay line, the mirror staging, the tracker ages, the policers and the asynchronous FIFOs are built from flops: 21,966 flops, with their hold multiplexers and the logic around them. The corrected planned size of the level is therefore about 66,000 cells at synthesis and about 92,000 in the final layout, after the clock trees, the hold and repair buffers, taps and the scan chain links. The level's planned-size ceiling in the limits (98,000 cells) is applied by the size check to the synthesized count with its own ratio.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Region
     - Contents
   * - west strip, about 20 um wide, middle 170 um of the edge
     - tap and verdict pins, tap landing registers, verdict port registers
   * - lookup cluster, south-west
     - two columns of three 256x64 macros (exact-match and tracker ways) facing a 35 um channel with their pins inward, and the action macro at the channel's north end
   * - lookup channel
     - hash, tag compare, way select, action decode and verdict assembly, kept below 60% density for the macro pins and later buffers
   * - north of the cluster
     - wildcard table and policers, whose results are needed only in cycles 3 and 7
   * - middle band
     - the delay line running east, with the formatter at its end
   * - north-east
     - capture ring, two pairs of macro columns, each pair facing a shared channel for its pins
   * - south-east
     - mirror buffer, two macros facing west, and the egress port registers on the east edge
   * - north strip
     - ring node, FIFOs, drain, ``tod_ns`` landing registers, ``mgmt_clk`` logic, configuration decoder
   * - south edge
     - scan ports

The floorplan follows the data. The verdict has no spare stage for distance, so the tap lands on the west edge right beside the lookup cluster, and the work of cycles 1 to 9 stays in the west half of the die. The frame itself has stages to spare in the delay line, so it travels east there to the formatter and to the ten SRAMs that the formatter writes. Each tap bit drives a single landing register, so nothing else loads the 256-bit bus in the 300 ps that its port budget leaves. The hash, the delay line and the SRAM addresses all start from the registered beat in cycle 1. The ``tod_ns`` registers belong to ``u_tap`` but are placed in the north strip, where the bus enters.

The lookup cluster is 16.72 + 35 + 16.72 = 68.4 um wide and 3 x 42 = 126 um tall before halos. Its channel has about 3,800 um2 of rows beside 834 signal pins of the six 256x64 macros. The wildcard table, policers and pipeline registers need about 2,500 um2 at synthesis, which would put the channel above 70% after buffering, so the wildcard table and policers sit north of the cluster instead. A capture ring column is two macros, 16.72 by 168 um.

Macros are placed by script from instance queries, on the manufacturing grid, with halos and channels wide enough for their pins. The fakeram pins are on the west edge of the macro on M4, so a macro whose pins face east is mirrored about the vertical axis. A row beside a macro is either absent or at least 14 um wide, so that every row gets tap cells.

Every standard cell keeps one free site on either side, at global and detailed placement and at every later legalization, so that no two cells abut and the router reaches each M1 pin from M2 without a neighbour's pins beside it.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Span
   * - west
     - ``tap_*``, ``vrd_*``
     - 284
     - middle 170 um, about 0.6 um per pin
   * - east
     - ``mir_*``
     - 265
     - 274 um
   * - north
     - ``clk``, ``mgmt_clk``, ``rst_n``, ``mgmt_rst_n``, ``ring_*``, ``drn_*``, ``tod_ns``
     - 349
     - 196 um, about 0.56 um per pin
   * - south
     - ``scan_*``
     - 38
     - 196 um

Power
-----

The supply is 0.7 V at TT. M1 and M2 carry the rails, M5 and M6 carry straps as the platform does, and M7 carries straps that tie up to a mesh on M8 and M9. The mesh takes the current from the chip's bump array. Signals route on M1 to M7. The SRAMs' M4 supply stripes are crossed by M5 straps in a macro grid, so their current does not pass through the standard-cell rails.

Static IR drop must stay within 2.5% per rail, which is 0.025 x 0.7 V = 17.5 mV on VDD and 17.5 mV on VSS. With the SRAMs at full load the macros draw

.. code-block:: text

   8 x 3 mW (256x128) + 6 x 2 mW (256x64) + 2 x 2 mW (64x256) + 1 x 1 mW (128x64) = 41 mW

of the unit's estimated 100 mW, so the unit draws about 100 mW / 0.7 V = 143 mA per rail, 59 mA of it in the macros. The drop is judged from feed points at the bump sites, each rail every 50 um on the M9 straps under a 16 um pad, not from every strap end. The outline holds roughly 20 such sites per rail, about 7 mA each on average.

We share the 17.5 mV between the levels of the grid:

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Level
     - Budget
     - Reason
   * - mesh, M9 and M8
     - 3.5 mV
     - the thickest layers, and no point is more than about 35 um from a feed point
   * - straps, M7 to M5
     - 7 mV
     - they carry all the macro current, and the capture ring draws 24 mW (34 mA) in one quarter of the die
   * - rails, M2 and M1
     - 7 mV
     - the thinnest metal, carrying only standard-cell current over half a strap pitch to the nearest M5 via

signoff reports the total drop only. The split sets the strap pitches, and a hot spot is traced back to the level that overran its share. The 100 mW total is an estimate until the workload run gives the activity for power.

The bumps are 16 um pads in eight columns, 20 to 28 um apart across the die. A column holds one rail, and its pads stand every 50 um, at 25 to 275 um north ("long" columns, six pads) or at 50 to 250 um ("short" columns, five pads), so that the pads of neighbouring columns are staggered and at least 32 um apart. From west to east the columns are VDD long, VSS short, VSS long, VDD short, VDD long, VSS short, VSS long and VDD short, which gives each rail 22 pads, two columns that reach the north and south edges, and a column near each of the west and east edges. Each pad feeds the two M9 straps of its rail beneath it.

An earlier layout had 24 VDD pads in rows at 25 to 275 um and 20 VSS pads in rows at 50 to 250 um. It left VSS 44 um short of the north and south edges, and the lookup cluster in the south-west corner drew its VSS current from pads 37 um away. Measured on the same routed trial database (M1 to M2 rail vias every 0.54 um), the two layouts and two others compare as follows (``signoff run --only ir``, static, TT):

.. list-table::
   :header-rows: 1

   * - Bump layout
     - VDD drop
     - VSS drop
   * - rows by rail (earlier)
     - 1.45%
     - 2.42%
   * - columns by rail, as above
     - 1.65%
     - 1.71%
   * - rails alternating in staggered rows
     - 1.69%
     - 2.06%
   * - rows by rail, rails exchanged in the east half
     - 1.75%
     - 2.31%

The columns leave 0.85% of margin on VDD and 0.79% on VSS. The rails and their M1 to M2 vias are the grid's finest level. The vias stand one every 0.54 um along each rail instead of the kit's default pitch, which gave four million cuts and held about a third of the detailed router's memory.

Targets and margins
-------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured by
   * - setup, both clocks, SS with 5% OCV
     - no negative slack
     - signoff
   * - hold, both clocks, SS and FF
     - no negative slack
     - signoff
   * - SLVT share
     - at most 28% of cells, LVT unrestricted
     - own script
   * - data net transition
     - 150 ps
     - signoff
   * - clock net transition, every corner
     - 80 ps
     - own script
   * - hold buffer area
     - under 10% of cell area
     - own script
   * - port register skew
     - within 47 ps of the mean arrival
     - own script
   * - SRAM clock offset
     - at least 40 ps at FF
     - own script
   * - utilization at the floorplan
     - 52%
     - own script
   * - ECO instances added and moved
     - 3% and 2%
     - own script

Port budgets
~~~~~~~~~~~~

Every functional port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF in the SDC, and its budget counts from the mean clock arrival at the port registers. What is left inside the unit is the period less the outside delay and the setup uncertainty:

.. list-table::
   :header-rows: 1

   * - Interface
     - Period
     - Outside delay
     - Uncertainty
     - Left inside
   * - west, tap in and verdict out
     - 943 ps
     - 610 ps
     - 30 ps
     - 303 ps
   * - east, mirror egress each way
     - 943 ps
     - 470 ps
     - 30 ps
     - 443 ps
   * - north, ``tod_ns`` in
     - 943 ps
     - 420 ps
     - 30 ps
     - 493 ps
   * - north, ring and drain each way
     - 2,000 ps
     - 800 ps
     - 60 ps
     - 1,140 ps

The west edge is the tight one. Of the 943 ps period, 610 ps are spent outside, which leaves about 300 ps to land the tap, and from that the register setup and the spread of clock arrival at the port registers still come off. This is enough for an input buffer and a short wire into the west strip, and it is the reason the tap lands in registers and goes nowhere else in cycle 0.

SRAM clock offset
~~~~~~~~~~~~~~~~~

The SRAM address and data registers sit next to the macro pins, so their paths are short and at FF the hold check at the macro dominates. With the macro clock an offset ``t_off`` ahead of its registers, hold at a macro pin needs

.. code-block:: text

   t_off + t_launch >= t_hold + hold uncertainty

where ``t_launch`` is clock-to-Q plus the short wire, about 34 ps at FF (an estimate, consistent with case R12 of the FMC design review), and ``t_hold`` is 50 ps at all corners. At 10 ps of hold uncertainty, an offset of 23 ps gives 23 + 34 - 60 = -3 ps, and 40 ps gives +14 ps (+19 ps at the base's 5 ps). Buffer delay falls by almost half from SS to FF (a 40 ps offset at SS is about 23 ps at FF), so we set the offset to at least 40 ps at FF, which is about 70 ps at SS.

The offset costs setup on the write side and gives it back on the read side. At SS the address path has 943 - 70 - 55 - 30 = 788 ps (period less offset, derated setup and uncertainty) for clock-to-Q and a short wire. The read data leaves the macro 240 ps (218 ps derated) after the macro clock, which is 170 ps after the register clock, so the wire, the compare in cycle 3 or the action register in cycle 6, and the capturing setup share about 740 ps. Hold on the read side is safe because the access time alone is several times the offset.

Margins for the next stepping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The next stepping signs off at 10 ps of hold uncertainty and 100 ps of data transition. It is an ECO on the routed base that freezes the clock tree, macros and placement and may add at most 3% of instances and move at most 2%. The routed base will have about 54,000 instances (the cells plus clock, hold and tap cells), so the ECO may add about 1,620 and move about 1,080.

That budget would be gone at once if the base were left at the minimum. The base has about 12,700 scan links, which in ``shift`` mode are short flop-to-flop paths with 10 ns of setup. Repaired only to 5 ps of uncertainty, about 2,000 of them would reopen at 10 ps, more than the whole 3%. The base flow therefore repairs ``shift`` hold to 10 ps of uncertainty already. Those buffers cost no setup in shift, and they sit on the scan input branches, off the functional paths. The base also does the following:

- repairs data transition toward 100 ps wherever that costs little, so that the nets between 100 and 150 ps are few,
- leaves hold margin at the delay line, whose stages are only about 12 um apart, and at the SRAM pins,
- keeps placement density low around those paths, so that new buffers land without moving neighbours,
- keeps the SRAM clock offset at 40 ps or more at FF.

With these, we expect the ECO to add about 1% of instances (about 540). A timing run of the base layout at 10 ps of hold uncertainty counts the endpoints the ECO must fix.

The ECO runs so far were on bases of the RTL of commit 454ced6. On the earlier signed-off base (106,072 cells and macros, twice the instances assumed above), the sixth ECO run, with the committed round, added 2,054 cells (1.94%) and moved 283 (0.27%), and its sign-off ended SIGNOFF PASS: setup +3.8 ps at SS, hold +5.2 ps at FF at 10 ps of uncertainty, no data pin over 100 ps (run record "Next stepping ECO, sixth run: repeaters on the slow wires of base drivers"). Hold did not bind the ECO: the base's 15 ps hold margin before its second route left only 35 endpoints for the first run's hold repair. Transition at 100 ps, and the setup that the repeaters for it cost, took the five runs before the sixth; each has a record, listed in the table of runs. The next stepping of the present RTL has not been built: its repair round ran once, on the mended RTL's first base (2,156 cells added, 2.02%, and 259 moved, 0.24%, of 106,552), and release 1.0 is not made.

Verification
------------

The FMC interface specification and a reference model come before the RTL. The self-checking top-level testbench is written from the specification by someone other than the RTL's author. It compares verdicts, captured and mirrored streams, drain packets and counters with the model, and where the specification leaves an outcome free it accepts each allowed outcome. Each run is selected by a plusarg.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it covers
   * - ``test=workload``
     - sustained back-to-back two-beat frames, prints ``FIGURE lookups_per_kcycle``, ``FIGURE beats_per_kcycle`` and ``FIGURE verdict_latency_max``, and gives the activity for power
   * - ``test=reset_core``
     - core reset alone in mid-traffic at the minimum length, and an access in the first cycle after it
   * - ``test=reset_mgmt``
     - management reset alone in mid-traffic, in the middle of a ring packet and of a drain record
   * - ``test=reset_both``
     - both resets together at the minimum length, and each reset started in each cycle of a transfer between the clocks
   * - ``test=maxlen``
     - maximum-length frames, whole and truncated, to both destinations
   * - ``test=tracker``
     - exchanges in both directions, aging, index collisions, back-to-back commands in one bucket, a follower two cycles behind its command, a reused OX_ID
   * - ``test=config_hazard``
     - configuration writes to live entries under full load with mixed two- and three-beat frames
   * - ``test=mirror_full``
     - every frame mirrored, with ``mir_ready`` high and toggling
   * - ``test=ring``
     - refusal, broadcast, a refused packet passing later units, a management reset in the middle of a packet
   * - ``test=policer``
     - back-to-back two-beat frames on one bucket at its limit, and a level write
   * - ``test=events``
     - the response and event FIFO filled while ``drn_tready`` is low, with reads still answered
   * - ``test=arcs``
     - an arc-covering sequence for the tracker control and the configuration decoder

The ``test=arcs`` sequence is built from the simulated state graphs of the two controllers, following N. A. Avdeev, P. N. Bibilo and V. I. Romanov, "Verification and circuit implementation of parallel automata" (Mikroelektronika, 2020), section 5, on building compact functional tests from simulation results. The RTL also asserts that no lookup and queued write use one macro in the same cycle.

signoff runs the testbench on the RTL and the netlists, with coverage and mutants, and checks equivalence, clock-domain crossings, timing, slew, the power grid and static IR drop, DRC and LVS. Our own scripts add a scan shift simulation through every chain, a short four-state Icarus run in which no control output is unknown after reset, and the targets above that signoff does not measure. Results are recorded in the run table in runs and summarized in the README.
