Mutant draws on the bench
=========================

The bench was run against signoff's mutants twice on this revision, with ``signoff run signoff/fmc.toml --only lock,design,bench,mutants``.

The first draw, with ``WC_ENTRIES`` at 32, caught 30 of 30 mutants over all modules and 20 of 20 in control logic. Two further mutants were set aside by rule (one changes only a RAM's idle pins, one an unused read) and redrawn.

After ``WC_ENTRIES`` moved to 20, a run of ``.ci/run`` on a clean clone drew differently and left two survivors, so 28 of 30 were caught:

::

   survivor 29 (all): rtl/fmc_wc.sv:130: u_hdr.hdr_flow_key[15] stuck at 1 in
     'entry_key[i][8*k +: 8] != hdr_flow_key[8*k +: 8]', in the logic of u_wc.entry_match
   survivor 30 (all): rtl/fmc_fmt.sv:167: u_fmt.mirror_room[5] inverted in
     'mirror_room >= mirror_need', in the logic of u_fmt.mirror_admit

Survivor 29 lived because the wildcard sweep still wrote 32 entries and hit each with one random key, so a stuck key bit showed only when the entry's bit happened to be 0. The sweep now covers ``WC_ENTRIES`` entries twice, the second time with every key complemented, so each compared bit hits once at 0 and once at 1.

Survivor 30 lived because the bench accepts any mirror drop whose room it cannot know exactly, and with traffic flowing the room depends on the egress timing. We added a phase to ``test=mirror_full`` in which the egress is held off and frames arrive 40 cycles apart, long enough for the staging FIFO to empty into the buffer. Nothing then leaves, so the room at every first beat is exact. A ten-beat frame without truncation needs 71 beats of room and takes 12 slots, so exactly seven of twelve are admitted from an empty buffer.

Both survivors were rebuilt by hand as copies of the RTL under ``build/`` and run against the new bench:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Old bench
     - New bench
   * - wildcard key bit 15 stuck at 1 (all entries)
     - not run by hand
     - ``test=ring`` fails: ``verdict of frame 0 ...: expected 0x0781, seen 0x0388``
   * - mirror room bit 5 inverted
     - ``test=mirror_full`` passes (546 frames mirrored instead of 555, both allowed)
     - ``test=mirror_full`` fails: ``egress held off: 4 of 12 ten-beat frames mirrored, expected 7``

The hand-made wildcard mutant sticks the bit for every entry, while signoff's may touch one entry only, so the sweep's two polarities are what covers signoff's form. All twelve runs pass on the design. The draw in CI is repeated on every landing and its result is in the CI log.

A second clean-clone run of ``.ci/run`` on the new bench (14 min 52 s in all, mutants 213 s) caught 29 of 30 and left one survivor:

::

   survivor 6 (all): rtl/fmc_wc.sv:130: 'entry_key[i][8*k +: 8] != hdr_flow_key[8*k +: 8]' stuck at 0,
     in the logic of u_wc.entry_match

The sweep gave entry ``i`` the rule ``1 + i % 12``, so the catch-all entry (19) had the same rule as entry 7, and a near miss of entry 7 that fell through to the catch-all gave the same verdict as a wrong hit. The sweep entries now take rules 1 to 11 and the catch-all rule 12, so no near miss can look like a hit. That alone did not catch it: a rerun of ``signoff run --only lock,design,bench,mutants`` (157 s of mutants) kept survivor 6, and the mutated netlist showed it on the byte 5 compare (S_ID[23:16]) of one entry. The entries with partial masks drew a new random mask in each pass, so a byte could stay masked in both. The second pass now complements the partial masks as well, so every byte of every entry is compared in one pass. The next rerun (163 s of mutants) caught every mutant of the draw, with two set aside by rule and redrawn.
