FMC interface specification
===========================

The flow mirror and capture unit (FMC) watches every frame on the ingress tap of one four-port group, looks it up in its rule tables, returns a 16-bit verdict to the ingress counters, and copies the frames that a rule selects into the capture ring or onto the mirror egress. It is configured and read over the management ring, and the capture ring is drained over a 128-bit AXI4-Stream port. This document gives everything that is seen at the ports and registers. The floorplan, clocking and margins are in the FMC plan.

Conventions
-----------

Byte ``k`` of a 256-bit beat is ``data[8*k+7:8*k]``. Fields of the Fibre Channel header are big-endian across bytes, as on the wire, so D_ID is ``{byte 1, byte 2, byte 3}``. A cycle is a rising edge of ``clk`` unless ``mgmt_clk`` is named. Registers are 64 bits wide and word addressed. Reserved fields read as 0 and must be written as 0.

Ports
-----

Every output is driven from a register. Every input is sampled into a register before it is used, except the clocks, ``scan_*`` and the two ready inputs (``mir_ready`` and ``drn_tready``), which steer their output registers in the same cycle as a valid/ready handshake requires.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.06 GHz
   * - ``rst_n``
     - in
     - 1
     - clk
     - core domain reset, active low
   * - ``mgmt_clk``
     - in
     - 1
     -
     - management clock, 500 MHz, asynchronous to ``clk``
   * - ``mgmt_rst_n``
     - in
     - 1
     - mgmt_clk
     - management domain reset, active low
   * - ``tap_valid``
     - in
     - 1
     - clk
     - a beat is on the tap
   * - ``tap_sof``, ``tap_eof``
     - in
     - 1 each
     - clk
     - first and last beat of a frame
   * - ``tap_data``
     - in
     - 256
     - clk
     - frame beat
   * - ``tap_empty``
     - in
     - 5
     - clk
     - unused bytes at the top of the last beat, valid with ``tap_eof``
   * - ``tap_port``
     - in
     - 2
     - clk
     - ingress port within the group, valid with ``tap_sof``
   * - ``tap_error``
     - in
     - 1
     - clk
     - frame marked bad by ingress, valid with ``tap_eof``
   * - ``vrd_valid``
     - out
     - 1
     - clk
     - verdict strobe, one cycle per frame
   * - ``vrd_data``
     - out
     - 16
     - clk
     - verdict
   * - ``mir_valid``, ``mir_ready``
     - out, in
     - 1 each
     - clk
     - mirror egress handshake
   * - ``mir_sof``, ``mir_eof``
     - out
     - 1 each
     - clk
     - first and last beat of a mirrored frame
   * - ``mir_data``
     - out
     - 256
     - clk
     - mirrored beat
   * - ``mir_empty``
     - out
     - 5
     - clk
     - unused bytes at the top of the last beat, valid with ``mir_eof``
   * - ``tod_ns``
     - in
     - 64
     - clk
     - time of day in nanoseconds
   * - ``ring_in_valid``, ``ring_in_first``, ``ring_in_last``
     - in
     - 1 each
     - mgmt_clk
     - management ring input word, with first and last word of a packet
   * - ``ring_in_data``
     - in
     - 64
     - mgmt_clk
     - management ring input word
   * - ``ring_out_valid``, ``ring_out_first``, ``ring_out_last``
     - out
     - 1 each
     - mgmt_clk
     - management ring output word, with first and last word of a packet
   * - ``ring_out_data``
     - out
     - 64
     - mgmt_clk
     - management ring output word
   * - ``drn_tvalid``, ``drn_tready``
     - out, in
     - 1 each
     - mgmt_clk
     - drain AXI4-Stream handshake
   * - ``drn_tdata``
     - out
     - 128
     - mgmt_clk
     - drain transfer
   * - ``drn_tkeep``
     - out
     - 16
     - mgmt_clk
     - byte qualifiers, all ones except on an abort transfer
   * - ``drn_tlast``
     - out
     - 1
     - mgmt_clk
     - last transfer of a drain packet
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     -
     - scan shift enable and test mode, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 18 each
     -
     - scan chain ends, 16 chains on ``clk`` then 2 on ``mgmt_clk``

The RTL ties ``scan_out`` to 0. The chains are stitched after placement.

Frames on the tap
-----------------

A frame is a run of beats from ``tap_sof`` to ``tap_eof``, each with ``tap_valid`` high. Beats of one frame may have idle cycles between them, and no beat of another frame comes between them. A frame has 2 to 68 beats (64 to 2,176 bytes), so first beats are at least two cycles apart. Its length in bytes is ``32 * beats - tap_empty``.

Beat 0 holds the 24-byte header in bytes 0 to 23 and the first 8 payload bytes in bytes 24 to 31. The unit reads these fields:

.. list-table::
   :header-rows: 1

   * - Field
     - Bytes of beat 0
   * - R_CTL
     - 0
   * - D_ID
     - 1 to 3
   * - S_ID
     - 5 to 7
   * - TYPE
     - 8
   * - F_CTL
     - 9 to 11 (exchange context is F_CTL bit 23, the top bit of byte 9)
   * - OX_ID
     - 16 and 17
   * - LUN
     - 24 and 25 (the first level of the FCP_CMND LUN, 16 bits)

A frame is an FCP frame when TYPE is 0x08. Among FCP frames, R_CTL 0x06 is a command (FCP_CMND) and R_CTL 0x07 is a status frame (FCP_RSP). Every other FCP frame (data, transfer ready) is called a follower here.

Lookup
------

Keys
~~~~

The flow key is ``{S_ID, D_ID}`` (48 bits, S_ID on top). Its bytes are numbered from the bottom, so key byte 0 is D_ID[7:0] and key byte 5 is S_ID[23:16].

The exchange key is ``{OX_ID, responder, originator}`` (64 bits). When the exchange context bit is 0 the frame comes from the originator, so originator is S_ID and responder is D_ID. When it is 1 the two are swapped. Both directions of an exchange therefore have the same key.

Exact-match table
~~~~~~~~~~~~~~~~~

The exact-match table has four ways of 256 entries. Way ``w`` is indexed by the hash ``H_w``:

.. code-block:: text

   H_w(key) = XOR over k = 0..5 of rotl8(key byte k, (w * (k + 1)) mod 8)

``rotl8(x, n)`` rotates a byte left by ``n`` bits, so ``H_0`` is the plain XOR of the six key bytes.

.. list-table:: Exact-match entry
   :header-rows: 1

   * - Bits
     - Field
   * - 47:0
     - flow key
   * - 54:48
     - rule index
   * - 62:55
     - reserved
   * - 63
     - valid

An entry hits when it is valid and its key equals the frame's flow key. If more than one way hits, the lowest way wins.

Wildcard table
~~~~~~~~~~~~~~

The wildcard table has ``WC_ENTRIES`` entries (20 in this revision) held in flip-flops.

.. list-table:: Wildcard entry
   :header-rows: 1

   * - Bits
     - Field
   * - 47:0
     - key
   * - 53:48
     - byte mask, bit ``k`` set means key byte ``k`` is compared
   * - 60:54
     - rule index
   * - 62:61
     - reserved
   * - 63
     - valid

An entry hits when it is valid and every compared byte equals the frame's flow key byte. A mask of 0 hits every frame. The lowest hitting index wins.

Exchange tracker
~~~~~~~~~~~~~~~~

The tracker has two ways of 256 entries. Both ways use the index

.. code-block:: text

   IX = OX_ID[7:0] XOR (XOR of the seven bytes of {OX_ID[15:8], responder, originator})

so the 56 bits stored in an entry and its index give back the whole key.

.. list-table:: Tracker entry
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - originator
   * - 47:24
     - responder
   * - 55:48
     - OX_ID[15:8]
   * - 62:56
     - rule index
   * - 63
     - valid

Each entry also has a 2-bit age, held in flip-flops and not visible in the word. An insert or a hit sets the age to 0. Time is counted in units of 256 cycles from the first cycle after reset. At the end of the last cycle of a unit, once ``AGE_PERIOD`` units have passed since the last step (or since reset), all ages that are below 3 step up by one. With ``AGE_PERIOD`` unchanged since reset the steps therefore fall at the end of cycle ``256 * AGE_PERIOD * k - 1``. After a change, the next step comes at the first unit end at which the new number of units has passed since the last step. The step is decided in cycle 252 of the unit (counting its cycles from 0) from the value that ``AGE_PERIOD`` holds in that cycle, so a value that reaches the register in the last three cycles of a unit is used from the next unit. The units since the last step are counted in 16 bits, so while ``AGE_PERIOD`` is 0 the count wraps every 65,536 units. A frame's tracker lookup and its change take effect at the end of its cycle 6, after an age step in the same cycle. An entry whose age is 3 is expired: it never hits and is free for an insert. With ``AGE_PERIOD`` at 0 nothing ages.

Lookup order
~~~~~~~~~~~~

A follower or status frame first looks in the tracker. A hit on a valid, unexpired entry with the frame's exchange key selects the entry's rule (source tracker). Commands and non-FCP frames never take a tracker hit.

Without a tracker hit, an exact-match hit selects its rule (source exact), else a wildcard hit (source wildcard). Otherwise the frame misses and is neither copied nor policed.

Action table
~~~~~~~~~~~~

The selected rule indexes the 128-entry action table.

.. list-table:: Action entry
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - LUN low bound
   * - 31:16
     - LUN high bound
   * - 33:32
     - destination: 0 none, 1 capture, 2 mirror, 3 reserved (treated as none)
   * - 34
     - LUN check enable
   * - 39:35
     - policer index
   * - 40
     - policer enable
   * - 47:41
     - truncation length in beats, 0 for the whole frame
   * - 48
     - track exchanges
   * - 63:49
     - reserved

The LUN check applies to a command whose rule has the LUN check enabled. The command passes when ``low <= LUN <= high``. A frame with a tracker hit is not checked again, because its command passed.

A frame is copied when it hits, passes the LUN check, conforms to its policer (when enabled), and its rule's destination is capture or mirror. The destination then admits or drops it whole, as described under the formatter.

Tracker inserts and deletes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A command whose rule (from the exact-match or wildcard table) has track set, and that passes its LUN check, inserts its exchange key with its rule, when inserts are enabled in ``CONTROL``. The policer does not affect the insert.

A command whose exchange key is already in the tracker (valid and unexpired) replaces that entry when it inserts, and deletes it otherwise. A reused OX_ID therefore never inherits an older command's rule.

A status frame that hits deletes the entry after taking its rule.

An insert writes the way that holds the same key, unexpired. Otherwise it writes the first free or expired way (way 0 first). When both are live it replaces the way with the higher age, or way 0 on a tie. An insert made by an earlier frame and still on its way to the memory counts as a live entry here, and a pending delete leaves its way free. A delete writes an all-zero word. A key can therefore stand in way 0 and, expired, in way 1, and configuration writes can put one key in both ways. Where both ways hold the same key unexpired, way 0 is used.

Every lookup sees the tracker as left by every frame whose first beat came earlier, including inserts and deletes that have not yet reached the memory. In particular a follower whose first beat is two cycles behind its command's first beat finds the command's entry. Configuration writes to the tracker are ordered as described under configuration hazards.

Each insert and each delete (by a command or a status frame, not by aging or by a configuration write) sends a tracker event on the drain port when events are enabled in ``CONTROL``. A delete event carries the rule of the deleted entry.

Policers
~~~~~~~~

There are 32 token-bucket policers. Each has a burst size and a rate, in bytes, and a signed level.

Refill visits one bucket per cycle in turn, starting with bucket 0 in the first cycle after reset, so each bucket is refilled once every 32 cycles. A refill sets ``level = min(level + rate, burst)``.

A frame whose rule enables policer ``p`` conforms when ``level(p) >= 0`` in its cycle 7. The check and the debit apply whether or not the frame passes its LUN check and whatever its destination. A conforming frame's length in bytes is debited from the level in the later of its cycle 7 and the cycle after its last beat. A bucket can therefore go below zero by at most one frame, and the level reads from -2,176 upwards.

When refill, debit and a conformance check meet on one bucket in one cycle, the check reads the level at the start of the cycle, and the new level is ``min(level + rate, burst) - debit``. Two debits never meet, because the tap carries one frame at a time. A configuration write to the level replaces the result of that cycle, so a refill or debit of that cycle is lost. A write of burst or rate is used from the next cycle.

Verdict
-------

``vrd_valid`` is high for one cycle, exactly 10 cycles after the cycle in which the frame's ``tap_sof`` is at the port, and ``vrd_data`` is valid with it. Frames keep their order.

.. list-table:: Verdict
   :header-rows: 1

   * - Bits
     - Field
   * - 6:0
     - rule index, 0 on a miss
   * - 7
     - hit
   * - 9:8
     - source: 0 miss, 1 tracker, 2 exact match, 3 wildcard
   * - 11:10
     - destination after the LUN check and policer: 0 none, 1 capture, 2 mirror
   * - 12
     - policer non-conforming
   * - 13
     - LUN out of range
   * - 14
     - tracker insert
   * - 15
     - tracker delete

The verdict does not say whether the destination admitted the frame. The counters do.

Formatter, capture ring and mirror
-----------------------------------

The frame travels through the delay line to the formatter, which writes a timestamp beat ahead of it and cuts it at the rule's truncation length. The latency from the tap to the egress or the ring is not specified.

.. list-table:: Timestamp beat
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - ``tod_ns`` in the frame's cycle 0
   * - 79:64
     - verdict
   * - 81:80
     - ingress port
   * - 95:82
     - reserved
   * - 127:96
     - frame number (frames seen since reset, from 0, modulo 2^32)
   * - 255:128
     - reserved

Admission
~~~~~~~~~

A frame is stored with at most ``D`` data beats, where ``D`` is its beat count, cut to the truncation length when that is not 0. Admission is decided at the frame's first beat from the largest possible ``D``, which is 68 or the truncation length, whichever is smaller.

* Capture admits when capture is enabled in ``CONTROL`` and the ring has ``D + 2`` free beats.
* Mirror admits when mirror is enabled in ``CONTROL``, the staging FIFO (16 beats) has at least 3 free beats, and the staging FIFO and the mirror buffer (128 beats) together have ``D + 3`` free beats.

A frame that is not admitted is dropped whole and counted. Nothing of it appears at the destination.

The decision is made in one of the frame's cycles 10 to 13. The verdict is known in cycle 10, and the first beat reaches the formatter in cycle 13. Which of these cycles is used is not specified. The room at the decision is what the frames admitted before it still hold:

* A capture record holds its stored beats and two more (the header and the timestamp beat) from its admission until the drain has read its last beat. The drain reads up to 11 transfers ahead of the port (the 8-entry drain FIFO, the output register and the two halves of the beat being read). A record is therefore freed at the earliest when the transfer 11 places before its last one leaves the port, and at the latest when its last transfer leaves.
* A mirrored frame holds its stored beats and its timestamp beat, rounded up to a whole beat pair because the buffer stores pairs. A beat is freed when it leaves the buffer for the egress, which holds up to 3 beats (the output register and the pair being read). A beat is therefore freed at the earliest when the beat 3 places before it moves on the egress, and at the latest when it moves itself.
* An earlier frame counts with its largest ``D`` until its last beat has reached the formatter. A frame whose first beat comes at least 4 cycles after that last beat sees the stored length, and a frame that comes sooner may see either.
* Each beat of an admitted frame enters the staging FIFO 13 cycles after the tap beat that it comes with, the timestamp beat with the first data beat and the padding of the last pair with the last. The FIFO passes one beat per cycle to the buffer. (When the buffer is full, the rule for the staging FIFO and the buffer together is the tighter one.) The pair writes, the timestamp beat and the decision cycle can make the real fill differ from this count by up to 3 beats.

The outcome is fixed wherever all of these readings give it, and free otherwise. A free outcome needs a destination within a few beats of full while beats are leaving it or waiting in the drain or the egress stage, or a staging FIFO within 3 beats of its limit, as under a full-rate mirror of short frames. For example, with the drain held off from an empty ring and frames 4 cycles apart, 44 untruncated frames of 20 beats leave 56 free beats, so a 45th, which asks for 70, is dropped, and 11 frames truncated to 3 beats then leave exactly one.

Capture ring
~~~~~~~~~~~~

The ring holds 1,024 beats and stops when full. A record is a header beat, the timestamp beat and the data beats, in consecutive ring addresses (modulo 1,024). The header's address is reserved at the first beat, and the header is written after the last beat, which closes the record. The drain reads closed records in order and frees each one once it has been read.

.. list-table:: Capture record header
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - 0x01
   * - 15:8
     - beats in the record, header and timestamp included
   * - 27:16
     - frame length in bytes, before truncation
   * - 28
     - truncated
   * - 29
     - ``tap_error`` of the last beat
   * - 31:30
     - ingress port
   * - 63:32
     - frame number
   * - 255:64
     - reserved

A data beat is stored as it came from the tap. Bytes beyond the frame in the last beat are not defined.

Mirror egress
~~~~~~~~~~~~~

A mirrored frame leaves as the timestamp beat (``mir_sof``) followed by its data beats, with ``mir_eof`` on the last. ``mir_empty`` is the frame's ``tap_empty`` when the frame is whole, and 0 when it was truncated. A beat moves when ``mir_valid`` and ``mir_ready`` are both high. The output holds its beat while ``mir_ready`` is low. Frames leave in tap order. Bytes beyond the frame in the last beat are not defined.

Management ring
---------------

The ring carries packets of 64-bit words in one direction through the twelve units. A packet starts with a header word (``first``) and ends with ``last``. A one-word packet has both. The words of one packet may have idle cycles between them. Every word that enters a unit leaves it exactly two ``mgmt_clk`` cycles later, so the ring never stalls. The unit changes only header words.

.. list-table:: Ring header word
   :header-rows: 1

   * - Bits
     - Field
   * - 19:0
     - register address
   * - 31:20
     - reserved
   * - 39:32
     - tag, returned in a read response
   * - 42:40
     - data words that follow, 1 to 4 for a write, 0 for a read
   * - 43
     - reserved
   * - 47:44
     - command: 1 write, 2 read
   * - 52:48
     - reserved
   * - 53
     - refused
   * - 54
     - taken
   * - 55
     - broadcast
   * - 63:56
     - hop count

A write packet writes its data words to consecutive addresses from the header's address. A read packet reads one register, and the response leaves on the drain port.

Each unit handles a header word as follows:

* A unicast packet with a hop count above 0 is forwarded with the count one lower.
* A unicast packet with a count of 0, neither taken nor refused, is addressed to this unit. The unit takes it and sets taken, or refuses it and sets refused.
* A unicast packet with a count of 0 that is already taken or refused is forwarded unchanged. So a refused packet returns to the master untouched, and the master retries it.
* A broadcast packet is taken by every unit that can take it, and each of them sets taken. A unit that cannot sets refused. Later units still take a broadcast that is marked refused. The count of a broadcast is not changed.

A unit refuses a packet while its core domain is in reset, when a write has more data words than the command FIFO has free entries, when a read finds all four read credits in use or no free entry in the command FIFO, and when the packet is malformed. A packet is malformed when its command is not 1 or 2, when a write's count is 0 or above 4 or its header is also its last word, and when a read has a nonzero count or its header is not its last word. A taken write whose number of data words differs from its count is dropped whole.

The node sees the core reset through a two-flop synchronizer on ``mgmt_clk``. Counted from the first rising edge of ``mgmt_clk`` after the core domain leaves reset, a header for this unit that is sampled at that edge is refused, one sampled at the second edge may be taken or refused, and from the third edge on the core reset no longer refuses. The start lags in the same way, so after the core domain enters reset a header sampled at the first ``mgmt_clk`` edge can still be taken, one at the second may be, and one at the third or later is refused. A packet taken in that time is lost with the command FIFO.

The command FIFO holds 16 entries, one for each data word of a write and one for each read. An entry is freed when its command moves to the FIFO's output register in the core domain, which holds one more command while the sequencer executes another, and the node sees this through a synchronizer. A write or a read that arrives while earlier commands wait can therefore be refused for room, and whether one that meets exactly enough room is taken is free.

After ``mgmt_rst_n`` the unit forwards words without parsing them until it sees a word with ``ring_in_first``. If a new first word arrives before the last word of a packet that it is taking, the cut packet is dropped whole, and none of its writes is made. A write packet's words are held until its last word has arrived, and only then passed to the core domain.

Read credits
~~~~~~~~~~~~

A unit accepts at most four reads whose responses have not yet left the drain port. A credit is used when a read is taken and returned when its response transfer completes on the drain port. A reset of either domain returns the credits of the reads whose responses it drops.

Drain port
----------

The drain port carries three kinds of packet. Each single-transfer packet has ``drn_tlast`` high. Packets of different kinds are never interleaved, and read responses and tracker events go ahead of capture records at packet boundaries. Within each kind the order is kept. ``drn_tkeep`` is all ones except on an abort transfer.

.. list-table:: Read response (one transfer)
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - 0x02
   * - 15:8
     - tag
   * - 16
     - address not mapped (data is 0)
   * - 31:17
     - reserved
   * - 51:32
     - register address
   * - 63:52
     - reserved
   * - 127:64
     - register data

.. list-table:: Tracker event (one transfer)
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - 0x03
   * - 8
     - 1 insert, 0 delete
   * - 9
     - way
   * - 15:10
     - reserved
   * - 23:16
     - index
   * - 30:24
     - rule index
   * - 63:31
     - reserved
   * - 127:64
     - exchange key ``{OX_ID, responder, originator}``

A capture record is sent beat by beat, the low 128 bits of each beat first, so a record of ``n`` beats is a packet of ``2n`` transfers, starting with the record header.

An abort transfer has ``drn_tlast`` high, ``drn_tkeep`` at 0 and 0xFF in bits 7:0. It closes a capture packet that a core domain reset has cut.

Read responses and tracker events share one 16-entry FIFO from the core domain. Two more transfers wait between it and the port, in the FIFO's read stage and the output register, so with the drain held off a unit holds up to 18, at most 14 of them events. An event is written only while at least five entries are free, so the four credited responses always find room. An event that finds no room is dropped and counted in ``EVENT_DROPS``. The writer sees the reader's progress through a synchronizer, so whether an event that meets exactly five free entries is kept is free. Capture records pass through an 8-entry drain FIFO of 128-bit transfers.

Registers
---------

The address map is reached by ring writes and reads. A write to a read-only register or an unmapped address is ignored. A read of an unmapped address returns 0 with the not-mapped bit set.

.. list-table:: Address map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x00000
     - ``ID``
     - RO
     - 0x0000_0000_464D_4301
   * - 0x00001
     - ``CONTROL``
     - RW
     - bit 0 capture enable, bit 1 mirror enable, bit 2 tracker insert enable, bit 3 event enable
   * - 0x00002
     - ``AGE_PERIOD``
     - RW
     - bits 15:0, tracker age step in units of 256 cycles, 0 for none
   * - 0x00003
     - ``CAPTURE_STATUS``
     - RO
     - bits 9:0 write pointer, bits 25:16 read pointer, bits 42:32 free beats
   * - 0x00010
     - ``FRAMES``
     - RC
     - frames seen
   * - 0x00011
     - ``CAPTURED``
     - RC
     - frames admitted to capture
   * - 0x00012
     - ``CAPTURE_DROPS``
     - RC
     - frames for capture not admitted
   * - 0x00013
     - ``MIRRORED``
     - RC
     - frames admitted to mirror
   * - 0x00014
     - ``MIRROR_DROPS``
     - RC
     - frames for mirror not admitted
   * - 0x00015
     - ``POLICED``
     - RC
     - non-conforming frames
   * - 0x00016
     - ``EVENT_DROPS``
     - RC
     - tracker events dropped for lack of room
   * - 0x00017
     - ``DRAIN_RESTARTS``
     - RC
     - capture records resent after a management reset
   * - 0x10000 + 256 * way + index
     - exact-match entry
     - RW
     - way 0 to 3
   * - 0x20000 + 256 * way + index
     - tracker entry
     - RW
     - way 0 or 1; a write sets the age to 0
   * - 0x30000 + rule
     - action entry
     - RW
     - rule 0 to 127
   * - 0x40000 + entry
     - wildcard entry
     - RW
     - entry 0 to ``WC_ENTRIES - 1``
   * - 0x50000 + 2 * bucket
     - policer settings
     - RW
     - bits 23:0 burst, bits 39:24 rate
   * - 0x50001 + 2 * bucket
     - policer level
     - RW
     - signed level, sign-extended to 64 bits

Counters are 32 bits, wrap, and read as the low half of the word. RC means read, and cleared by any write. A clearing write in the same cycle as a counted event leaves the counter at 1. Every register and table resets to 0 with the core domain, except the action table, which is not cleared. Its entries are reached only through table entries written afterwards.

Configuration hazards
---------------------

Configuration commands are executed in the order they were taken, one at a time, and each data word of a write is a command of its own. A command is executed when the configuration sequencer has finished it. By then a write's register or table entry holds the new value, and a read's response has entered the response and event FIFO. Each command is counted from its cycle 0, in which the sequencer starts it. Cycle 0 ends at the fourth or fifth rising edge of ``clk`` after the ``mgmt_clk`` edge that follows the sampling of the last word of the command's packet, or it is the cycle after the one in which the command before it was executed, whichever is later. The command is then executed at the end of the cycle given below.

.. list-table:: Execution of configuration commands
   :header-rows: 1

   * - Command
     - Executed at the end of cycle
     - Waits for
   * - register write, or a write to an unmapped address
     - 0
     -
   * - register read, or a read of an unmapped address
     - 1 or 2
     - a cycle without a tracker event, kept or dropped
   * - exact-match write
     - 4 or 5
     - a memory cycle that no lookup owns (a lookup owns its frame's cycle 2)
   * - exact-match read
     - 6 or 7
     - as an exact-match write, then as a register read
   * - action write
     - 4 to 6
     - a memory cycle without a frame's read (a command reads in its cycle 4, another frame in its cycle 5)
   * - action read
     - 6 to 8
     - as an action write, then as a register read
   * - wildcard write
     - 3 or 4
     - the end of a cycle that is not a frame's cycle 2
   * - wildcard read
     - 4 or 5
     - as a register read
   * - policer write
     - 3 to 5
     - a cycle other than the two before its bucket's refill
   * - policer read
     - 4 to 36
     - the cycle before its bucket's refill, then as a register read
   * - tracker write
     - ``q + 3`` to ``q + 5``
     - room in the tracker's write queue, which it enters in cycle ``q``
   * - tracker read
     - ``q + 5`` to ``q + 7``
     - as a tracker write, then as a register read

A tracker command is issued when it enters the tracker's write queue. It enters in its own cycle 2 or later, in the first cycle that is not cycle 6 of a frame that inserts, deletes or hits in the tracker and in which at most one entry waits in the queue. The queue takes each insert and delete in its frame's cycle 6 and passes one entry to the memory in every cycle that no lookup owns. While frames that insert or delete come back to back (first beats every second cycle), the queue therefore drains no faster than it fills. One tracker command can enter at once, and the next waits until the run leaves a lookup slot without an insert or delete (a frame that neither inserts nor deletes, or a gap in the first beats). Without traffic ``q`` is 2.

Where a command meets the traffic on one entry, the outcome is as follows.

* A write to an exact-match, tracker or action entry is seen by a lookup that reads that memory after the write was issued, and not by one that read it earlier. Writes wait in a short queue in front of each memory for a cycle that no lookup owns, and a lookup of the same address takes the queued data. A lookup therefore sees either the whole old entry or the whole new one, never a mix. Which one, for a write issued while the frame is in the pipeline, is free.
* A write to a wildcard entry or to policer settings is likewise seen whole or not at all by each frame.
* A tracker write and a tracker insert or delete of the same entry are applied in the order they reach the memory's queue. A configuration write does not send an event.
* A configuration read of a table returns the entry as it was when the read was issued, including queued writes.
* A ``CONTROL`` write is used by every frame decided after the write has been executed. A read taken after the write answers only once the write has been executed, so a frame whose cycle 10 comes after that response uses the new value. A frame decided while the write is on its way may see either value.
* Refill, debit, conformance and a level write on one bucket are ordered as described under policers.
* In one capture ring bank in one cycle, a data write goes first, then a header write-back, then a drain read. A header write-back that meets a data write waits one cycle, and a drain read waits until its bank is free. None of them changes what is stored or drained.
* The mirror staging FIFO and the buffer never lose a beat of an admitted frame, because admission counts the staging room and the buffer room as given above.

Resets
------

Each domain has its own reset, synchronized inside the unit, and is used synchronously. The command FIFO, the response and event FIFO and the drain FIFO cross the two domains, and both sides of each are held in reset while either domain is in reset.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Reason
   * - ``rst_n``
     - 264 ``clk`` cycles (about 125 ``mgmt_clk`` cycles)
     - the sweep of 256 exact-match and tracker addresses, the synchronizers and the FIFO handshake
   * - ``mgmt_rst_n``
     - 8 ``mgmt_clk`` cycles (about 17 ``clk`` cycles)
     - the synchronizers in both domains and the FIFO handshake

Core reset alone
~~~~~~~~~~~~~~~~

While ``rst_n`` is low, the tap is ignored, ``vrd_valid`` and ``mir_valid`` are low, and the exact-match and tracker memories are swept so that every entry is invalid. All core control registers, the wildcard table, the policers, the counters, the capture ring and the mirror buffer are cleared. Data registers that a valid flag qualifies (beat data in the pipeline, ``vrd_data``, ``mir_data`` and ``drn_tdata``) are not reset, so those outputs are undefined until their flag first rises. A frame in the pipeline is lost without a verdict. A mirrored frame that was leaving the egress ends without ``mir_eof``, and the receiver must take the next ``mir_sof`` as the start of a new frame. The ring node refuses packets addressed to this unit, commands waiting in the command FIFO are lost, and an open capture packet on the drain port is closed with an abort transfer.

The core domain enters reset at the second rising edge of ``clk`` at which ``rst_n`` is low. It leaves reset at the second rising edge of ``clk`` at which ``rst_n`` is high, and the first frame that is accepted is one whose ``tap_sof`` is sampled at the third such edge or later.

Management reset alone
~~~~~~~~~~~~~~~~~~~~~~

While ``mgmt_rst_n`` is low, ``ring_out_valid`` and ``drn_tvalid`` are low, and words on the ring are lost. The command FIFO and the response and event FIFO are emptied, so reads in flight get no response and events in them are lost. The core domain keeps running. The capture reader returns to the header of the record that it was sending and sends it again from the start, so the first drain transfer after the reset is always a packet header. Records that had already been passed whole to the drain FIFO are lost. A resend is counted in ``DRAIN_RESTARTS`` when part of the record had already entered the drain FIFO.

The management domain leaves reset at the second rising edge of ``mgmt_clk`` at which ``mgmt_rst_n`` is high. From the third such edge the node parses again, starting at the next word with ``ring_in_first``, and ``drn_tvalid`` may rise.
