Next stepping ECO round: the changed nets' wires estimated, a 25 ps setup margin and a setup pass after legalization
====================================================================================================================

The third ECO run (run record "Next stepping ECO, third run: wide nets split, an 80 ps repair target and setup repair after the repeaters") missed setup at SS on four capture write-data endpoints (-17.8 to -13.7 ps) that its round had read at +14.9 ps or better. This record reads the cause on that run's routed database and changes the repair round (``eco/repair.tcl``). The changed round has run on its own only: no route, swap or sign-off of it has run, so nothing below says what its route will give.

Figures that touch an SRAM rest on the fakerams' typical-only views and are estimates.

The cause, read on the third run's routed layout
------------------------------------------------

One OpenROAD session per reading, at SS, on the third run's final database with the func SDC of the next stepping. The nets that the ECO changed are the 3,295 signal nets with a pin on a cell that the base's final database does not hold.

.. list-table:: Setup slack at SS of the four endpoints, ps
   :header-rows: 1

   * - Wires in the timing
     - bank 2 ``wd_in[6]``
     - bank 2 ``wd_in[5]``
     - bank 0 ``wd_in[6]``
     - bank 0 ``wd_in[5]``
   * - extraction of the route (as at sign-off)
     - -17.8
     - -15.0
     - -13.9
     - -13.7
   * - extraction, with a lumped capacitance on the changed nets (0.185 fF per um of half-perimeter and 0.07 fF per pin)
     - +16.3
     - +22.0
     - +21.2
     - +23.2
   * - placement estimate (Steiner tree, the platform's layer RC) on the changed nets, extraction on the rest
     - -0.8
     - -2.9
     - +3.9
     - -1.2

The lumped capacitance was fitted on the same route: the median extracted capacitance per um of half-perimeter is 0.178 fF on nets of two pins, 0.183 fF on four or five, 0.233 fF on 10 to 17 and 0.301 fF on 18 to 33 (nets over 5 um). Stage by stage on the worst path it gives nearly the extracted loads but not the delays: the stage of ``wire54300`` drives 4.1 fF in both readings and takes 38.8 ps on the extraction against 28.5 ps on the lumped load, the difference coming in on its input wire. The wires' resistance, which a lumped load leaves out, is what the route added. The placement estimate, which has the resistance, finds about half of what the route took from these paths and leaves 12.5 to 17.8 ps. (For the third reading, 3,247 of the changed nets were removed from the extraction file; the other 48, whose names did not match, kept their extracted wires.)

The round therefore timed every net that it made, and every net that gained a new cell, without any wire (``EST-0027``), because it reads the base's extraction and never estimates. Its margin of 10 ps could not cover that.

The change
----------

- After each step that changes nets (the transition repairs, the setup and hold repairs, the repeaters, each legalization), every net with a pin on a new cell gets the placement estimate of its wire, and every delay is found again. The nets that the round leaves as they are keep the base's extraction.
- Setup is repaired to a 25 ps margin (was 10 ps), for the 12.5 to 17.8 ps that the estimate left on the third run's worst paths.
- After legalization, setup (25 ps) and hold (8 ps) are repaired once more, and the new and resized cells are legalized again.

Trials of the round
-------------------

Each trial ran the whole round alone on three threads, in a trial folder, while the fourth ECO run's detailed route ran; their databases were not routed.

.. list-table::
   :header-rows: 1

   * - Trial
     - Round's view: worst setup at SS
     - Added / moved / resized
     - Outcome
   * - setup margin 45 ps, no estimate
     - +23.6 ps
     - 2,043 / 293 / 3,506
     - not taken: its view still has no wire on the changed nets
   * - lumped capacitance on the changed nets, 20 ps
     - +22.1 ps
     - 2,039 / 284 / 3,421
     - not taken: the lumped load does not find the route's loss (above)
   * - placement estimate, 25 ps, delays not found again after the estimate
     - +8.1 ps
     - 2,053 / 283 / 3,437
     - not taken: the timer kept the delays from before each estimate until the round's last report set case analysis, so the repairs worked on old delays (the bank 0 ``wd_in[5]`` path read +26.5 ps before that report and +8.1 ps after it)
   * - the same, with a swap of the start registers of paths under 25 ps to their SLVT twins
     - (a crash, then +8.1 ps)
     - 2,053 / 283 / 3,437
     - not taken: it first crashed reading paths found before a swap; fixed, it swapped no register
   * - placement estimate with delays found again, 25 ps, setup and hold again after legalization
     - +23.6 ps
     - 2,052 / 283 / 3,438
     - taken

In the last trial the four paths read +38.4, +24.2, +48.4 and +21.9 ps after the first legalization, and +46.0, +30.7, +56.0 and +28.4 ps after the second pass (bank 2 ``wd_in[6]``, bank 2 ``wd_in[5]``, bank 0 ``wd_in[6]``, bank 0 ``wd_in[5]``).

The committed round
-------------------

``FMC_BUILD=build/probe_r5 FMC_BASE=build/fmc FLOW_THREADS=3 openroad -no_init -exit eco/repair.tcl`` with this commit's files ran 17 min 46 s with a peak of 7.8 GB and recorded:

::

   wide net splits: 101 cells added
   transition repair: 1782 cells added
   setup repair: 0 cells added
   hold repair: 36 cells added
   drivers sped up: 43
   transition repair: 50 cells added
   port buffers: 1 cells added
   long wires of new buffers under 30 ps of setup slack, driven by BUFx12f instead: 1 (net54299)
   repeaters: 82 cells added
   setup repair: 0 cells added
   hold repair: 0 cells added
   setup repair: 0 cells added
   hold repair: 0 cells added
   cells added     2052  1.93% of 106072
   cells removed      0  0.00% of 106072
   cells resized   3438  3.24% of 106072
   cells moved      283  0.27% of 106072
   repaired func  ss  hold     0 endpoints, worst   none ps   setup   0 endpoints, worst   23.6 ps   transition    1 pins
   repaired func  ff  hold     0 endpoints, worst   none ps   setup   0 endpoints, worst  134.1 ps   transition    0 pins
   func setup endpoints at SS under 25 ps: 1, under 10 ps: 0
   every signal net of two or more pins has a route guide

After the fourth ECO run's sign-off, ``make eco-repair`` ran the same round from a frozen copy of the files of commit 7c5256f on six threads, in 11 min 56 s, with the same figures (2,052 added, 283 moved, +23.6 ps at SS, every net with a guide); its database is the ECO build folder's round, with a stamp that hashes equal to those files.

Each step estimated the wires of 3,082 to 3,290 nets. The setup repairs added no cell; they resized. Against the round of the third run (2,043 added, 281 moved, 3,414 resized, +14.9 ps on a view without the changed nets' wires), this round adds 9 cells more, moves 2 more and resizes 24 more, and reads +23.6 ps with those wires estimated. The worst path on its view is the base's ``tap_valid`` to ``u_tap.beat_count[6]``.

Not run or open
---------------

- No route, swap or sign-off of this round has run. The expectation that the four write-data paths stay positive after the route rests on the third run's reading above (the estimate left 12.5 to 17.8 ps, the margin is 25 ps) and is not a measurement.
- The estimate covers only nets with a pin on a new cell. A net of the base whose cell was resized or moved keeps the base's extraction in the round's view, and the route reroutes every net, which the third and second runs showed can move untouched nets too (run record "Next stepping ECO, third run: wide nets split, an 80 ps repair target and setup repair after the repeaters").
- The round takes 12 minutes on six threads (18 minutes on three), against about 10 minutes for the third run's on six.
