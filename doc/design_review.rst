FMC design review
=================

The FMC plan was reviewed before any design work by readers who had no part in it and were given only the requirements and the plan. Their job was to break it. They worked concrete cases through the plan step by step, recomputed its budgets, and reported only faults they could show with a failing case. The first round, on the requirements and the first plan, gave cases R1 to R12. A second round, on the revised plan and the FMC interface specification, gave six more cases, S1 to S6. The plan and the specification have been fixed for every case below.

The fix of S1 adds two ports, ``ring_in_first`` and ``ring_out_first``, to the plan's port list. That is a change of the architecture, and like any later change of the architecture it goes through the same review.

A case stays open until the test or run that covers it has passed. Bench runs are named by their plusarg. A bench case marked passes was seen to pass in ``signoff run signoff/fmc.toml --only lock,design,bench,mutants`` with ``WC_ENTRIES`` at 20, and R11 in the placement run recorded in the project's run records.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 31 22 8

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - R1
     - The timestamp beat was to carry the frame length, which is known only at the last beat. A 2,140-byte frame ends in cycle 66, but its timestamp beat is written about 11 cycles after the first beat, so holding it would need 67 delay stages (about 17,800 flops, 62% utilization).
     - high
     - The timestamp beat holds only what is known at the first beat. The mirror egress delimits frames by ``mir_eof`` and ``mir_empty``. A capture record starts with a header beat reserved at the first beat and written with length and status at the last, and the drain reads only closed records.
     - ``test=maxlen``
     - passes
   * - R2
     - The tracker sees only the frames of an exchange that enter this unit. With the initiator on port 0 (unit 0) and the target on port 20 (unit 5), the FCP_DATA and FCP_RSP enter unit 5, which has no entry, and unit 0's entry is never deleted.
     - high
     - The key is taken in exchange order (F_CTL exchange context), so both directions hit in this unit. Each insert and delete is sent as an event on the drain port, so that software can install the exchange in the responder's unit by a tracker write. Entries age out. The FMC integration notes describe this.
     - ``test=tracker``
     - passes
   * - R3
     - A global even and odd slot schedule collides with the lookups. Back-to-back two-beat frames put every action read into the odd slots meant for writes, and a three-beat frame puts the next exact-match read into an odd slot, which costs the reserve cycle.
     - high
     - Each macro is scheduled relative to each frame's own first beat. Writes queue per macro, take any cycle that no lookup owns, and forward their data to lookups of the same address.
     - ``test=config_hazard``, and the RTL assertion that no lookup and write share a macro cycle
     - passes
   * - R4
     - The mirror buffer's write port cannot take the extra timestamp beat. Back-to-back mirrored two-beat frames make 3 beats every 2 cycles against 1 beat per cycle of writes, so admission never drops and the backlog grows until a beat of an admitted frame is lost.
     - medium
     - A staging FIFO sits in front of the buffer, and admission counts it with the buffer against the frame's largest length after truncation. A frame that does not fit is dropped whole and counted.
     - ``test=mirror_full``
     - passes
   * - R5
     - A tracker entry does not fit a 64-bit word. The key (24 + 24 + 16 bits), a 7-bit rule, valid and age need 73 bits, or 65 with the index taken from key bits.
     - high
     - The index is OX_ID[7:0] XOR a hash of the other 56 key bits, so the index can be undone. The word stores those 56 bits, the rule index and valid, and ages are kept in flops.
     - ``test=tracker``
     - passes
   * - R6
     - A reset of one domain makes the other side of a FIFO replay old words. With the command FIFO at pointers 12 and 12, ``mgmt_rst_n`` alone sends the write pointer to 0, and the core sees 4 words waiting and replays commands 4 to 7 over newer values.
     - high
     - Each reset is synchronized into the other domain, and both sides of all three FIFOs stay in reset until both domains have seen it. An open drain packet is closed with an abort transfer.
     - ``test=reset_mgmt``, ``test=reset_core``, ``test=reset_both``
     - passes
   * - R7
     - The synchronous reset does not reach gated registers or the SRAM valid bits. From an all-ones start, wildcard entry 0 stays valid with a full mask, the last delay stage holds a phantom frame, and every tracker bucket reads full.
     - high
     - The synchronized reset is ORed into every clock gate enable. The core sweeps the exact-match and tracker macros while ``rst_n`` is asserted, and the minimum reset length covers the sweep.
     - signoff gate simulation from random and all-ones starts, and the four-state Icarus run
     - passes: on the final netlist of the first full pass, signoff's gate simulation (three random starts and all ones) and the four-state run (no control output unknown after reset) pass (run record "First full pass: padded placement, the router's first iteration, GDS and the whole sign-off run")
   * - R8
     - The ring node cannot refuse a packet, so it loses or misparses packets. With ``drn_tready`` held low the response FIFO fills, then the command FIFO, and the next packet for this unit is lost. After ``mgmt_rst_n`` in the middle of a packet, a data word is parsed as a header.
     - high
     - A packet the node cannot take is forwarded marked refused, and the ring master retries it. FIFO depths are stated as read credits. After a reset the node parses again only from a first word (see S1).
     - ``test=ring``, ``test=events``
     - passes
   * - R9
     - A tracker insert exists too late for the frames right behind its command. FCP_CMND A in cycle 0 and FCP_CMND B of another exchange in the same bucket in cycle 2 both see way 0 free, and B overwrites A. A first-burst FCP_DATA in cycle 2 misses A's entry.
     - medium
     - Every FCP_CMND stays in an in-flight list from its cycle 2 until its insert is queued. Later lookups check the list at their compare stage, and the way is chosen at write time from the bucket and the pending writes.
     - ``test=tracker``
     - passes
   * - R10
     - The policer cannot debit at the last beat of a short frame. A two-beat frame's last beat is in cycle 1, but its bucket index comes with the action entry in cycle 6.
     - medium
     - The debit is made at the later of cycle 7 and the cycle after the last beat, so a bucket can go below zero by up to one frame.
     - ``test=policer``
     - passes
   * - R11
     - The lookup channel is overfull. 35 by 126 um holds about 3,800 um2 of rows, and the wildcard table, policers, pipeline registers and compares need about 2,500 um2 at synthesis, 71 to 82% after growth, beside 834 macro pins.
     - medium
     - The wildcard table and policers are placed north of the cluster, and the channel is kept below 60% density.
     - placement run with the density map and congestion of the channel
     - passes (lookup channel 31.4% dense, no overflow)
   * - R12
     - The next stepping's hold fixes exceed the 3% limit. About 12,700 scan links repaired only to 5 ps reopen by about 2,000 at 10 ps. A 40 ps SRAM clock offset set at SS is 23 ps at FF, which gives about -3 ps of hold at 10 ps uncertainty.
     - medium
     - The base repairs ``shift`` hold to 10 ps of uncertainty, and the SRAM clock offset is at least 40 ps at FF.
     - CTS report of the SRAM clock offset at SS and FF, and a timing run of the base layout at 10 ps of hold uncertainty
     - open: on the closing-round base (run record "Closing round: repair on the routed wires, useful skew at the beat counter, and a second route"), at 10 ps of hold uncertainty no endpoint misses hold in ``func`` at SS or FF and 18 scan links miss in ``shift`` at FF (worst -3.4 ps), and 383 data nets exceed 100 ps at SS (16 at FF). On the ECO run (run record "Next stepping ECO: repair, route, swap and sign-off on the closing-round base"), the repair round added 175 cells (0.16%) and moved 62 (0.06%) of 106,072, against 3% and 2%, and the ECO's sign-off passed hold at 10 ps in both modes at every corner; the ECO stays open on transition (143 pins over 100 ps at SS), whose cause is in the repair round, not in the hold budget that this case is about. On the second ECO run (run record "Next stepping ECO, second run: a 90 ps repair target and repeaters on the new buffers' long wires") the round added 457 cells (0.43%) and moved 97 (0.09%), hold passed at 10 ps everywhere again (+5.5 ps at FF), and transition (71 pins at SS) and one setup endpoint (-24.1 ps at SS) stayed open. On the third ECO run (run record "Next stepping ECO, third run: wide nets split, an 80 ps repair target and setup repair after the repeaters") the round added 2,043 cells (1.93%) and moved 281 (0.26%), still inside 3% and 2%, hold passed at 10 ps everywhere (+4.4 ps at FF), and transition (5 pins at SS), four setup endpoints (-17.8 ps at SS) and 21 nets that its route left without a wire stayed open. On the fourth ECO run (run record "Next stepping ECO, fourth run: the round's incremental global route before the splits, and the open-net stops") the same round added 2,043 cells (1.93%) and moved 281 (0.26%), no net was left open, hold passed at 10 ps everywhere (+3.2 ps at FF), and transition (6 pins at SS) and the four setup endpoints (-16.2 ps at SS) stayed open. On the fifth ECO run (run record "Next stepping ECO, fifth run: the round's changed nets with estimated wires, and register twins in the swap") the round added 2,052 cells (1.93%) and moved 283 (0.27%), hold passed at 10 ps everywhere (+3.8 ps at FF), setup passed (+6.1 ps at SS), and one pin over 100 ps at SS stayed open. On the sixth ECO run (run record "Next stepping ECO, sixth run: repeaters on the slow wires of base drivers") the round added 2,054 cells (1.94%) and moved 283 (0.27%), and the next stepping's sign-off ended SIGNOFF PASS with hold +5.2 ps at FF at 10 ps of uncertainty in both modes. On the release run's base (run record "Release run: both revisions from a clean clone with an empty build folder", flow of commit 8c34469, signed off), the next stepping's repair round read no endpoint under 10 ps of hold uncertainty in either mode at SS, TT or FF on the base's extracted wires, and 2,049 pins over 100 ps at SS (126 at TT, 107 at FF); it added 2,086 cells (1.96%) and moved 299 (0.28%) of 106,491, and its route and sign-off had no result at this commit. The case stays open only in that no single clean ``make signoff`` has built both revisions
   * - S1
     - After one unit's management reset, the next packet can configure the wrong unit, because the node passes a whole packet unparsed. If unit 2 leaves reset between packets, the next write for unit 2 arrives with hop count 0, passes unparsed, and unit 3 takes it as its own.
     - high
     - First-word flags in both directions (``ring_in_first``, ``ring_out_first``). After a reset the node parses from the next first word, and drops a packet that a new first word cuts short. Write packets are held until their last word has arrived.
     - ``test=ring``, ``test=reset_mgmt``
     - passes
   * - S2
     - A reused exchange ID inherits the previous command's tracker entry. A command inserts exchange X with rule 5, and its status frame enters another unit, so the entry stays. A new command with the same key whose LUN check fails makes no insert, so its followers still hit the old entry and take rule 5.
     - medium
     - Every command ignores tracker hits. It replaces a same-key entry when it inserts, and deletes it otherwise.
     - ``test=tracker``
     - passes
   * - S3
     - Mirror admission lets the staging FIFO overflow while the buffer is empty. Back-to-back mirrored frames with ``mir_ready`` high keep the buffer nearly empty while the extra timestamp beats fill the staging FIFO. The next frame is admitted against 128 free buffer beats, and its timestamp beat finds the staging FIFO full.
     - medium
     - Admission also requires 3 free staging beats (the timestamp beat and the pair alignment), besides ``D + 3`` free beats in the staging FIFO and the buffer together.
     - ``test=mirror_full``
     - passes
   * - S4
     - A refused packet is taken by the neighbour. Unit 4 refuses a write because its command FIFO is full and forwards it with hop count 0, so unit 5 takes and executes it.
     - high
     - A unicast packet already marked taken or refused is forwarded unchanged. Later units still take a marked broadcast.
     - ``test=ring``
     - passes
   * - S5
     - Tracker events use the FIFO room promised to reads. With ``drn_tready`` low and four reads outstanding, events fill the 16-entry response and event FIFO, the four responses find no room, and their credits never return.
     - high
     - An event is written only while at least five of the 16 entries are free, which keeps room for the four credited responses. Otherwise the event is dropped and counted in ``EVENT_DROPS``.
     - ``test=events``
     - passes
   * - S6
     - A management reset during a drain record restarts the stream in the middle of the record. If the reset comes while a record is leaving, the drain FIFO is emptied and the core-side reader carries on from where it was, so software reads a data transfer as a packet header.
     - medium
     - The core-side reader returns to the header of its open record and sends it again. Records already wholly in the drain FIFO are lost. Each resend is counted in ``DRAIN_RESTARTS``.
     - ``test=reset_mgmt``
     - passes

The first round also checked the following and found them within budget: the macro area (18,923 um2) against the outline, the pins per edge, the tap and verdict port budgets, the SRAM reads in cycles 3 and 6, the IR drop (near 1.5% by scaling), and the clock-pin slew at TT.
