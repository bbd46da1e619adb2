Release run: both revisions from a clean clone with an empty build folder
=========================================================================

Release 1.0 needs both revisions built and signed off by one ``make signoff`` from a clean checkout. That takes longer than a working session here (about 11 h 30 min, three detailed routes), and any stop ends every run, so the release run is made in two parts on one build folder that began empty. The stages stamp the content of their inputs, so the second part, a ``make signoff SIGNOFF_FLAGS=--record`` from a new clean clone whose flow files are the same, takes the first part's databases as they stand and runs the rest. This record holds the first part, as far as it had gone at this landing; the second part and the verdicts are still to run.

Part one
--------

A clean clone of main at commit 72021d5, with ``build`` a link to a new, empty folder, from 2026-12-27 23:32 UTC:

::

   make final          # the base: synthesis to GDS
   make eco-repair     # the next stepping's repair round on the base's final database

Every stage ran on the flow's pinned thread counts (six, and twelve for the detailed router). Times are the stages' own, from ``make``'s lines:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Against the base's recorded build
   * - synth, floorplan, pdn
     - 113 s, 9 s, 18 s
     - outputs identical (the next stage's input stamp is equal)
   * - place
     - 274 s
     - ``place.odb`` differs in its bytes; the clock tree stage's output is identical all the same
   * - cts, scan
     - 263 s, 30 s
     - outputs identical
   * - repair
     - 205 s
     - output differs (below)
   * - groute
     - 1,326 s
     - 509 buffers in 286 nets by its transition repair against 516 in 287; setup -7.1 ps at SS against -5.7 ps on the global routes
   * - droute
     - 8,070 s
     - 0 violations after seven iterations, as before
   * - close
     - 310 s
     - setup +16.9 ps at SS and hold +7.3 ps at FF after its repair, against +18.6 ps and +6.0 ps
   * - reroute
     - 8,948 s
     - 0 violations after eight iterations, against seven in 10,806 s
   * - tune
     - 175 s
     - 11 cells swapped to SLVT against 90; setup +10.1 ps at SS against +14.7 ps
   * - fill and GDS
     - running at this landing
     -

So the stages up to the global routes took 37 min 18 s, against the 51 minutes that the README gives from the closure pass.

The repair stage's result differs from the recorded base's
----------------------------------------------------------

The repair stage read the same inputs as the recorded base's (its input stamp is equal: the scan stage's database and every script) on the same thread count and OpenROAD version string, and its log first differs at its first ``optimize_mirroring``:

::

   recorded base   [INFO DPL-0020] Mirrored 35828 instances
   this run        [INFO DPL-0020] Mirrored 35825 instances

Every line of the log before it is the same, and the legalized HPWL before it too (844,262.8 um). From there the two layouts part: the global route's repair and the closing round's add different buffers, and the routes differ (962,443 um of wire against 962,615 um on the first route).

The stage repeats its result on this machine in this session. Two more runs of the stage's own steps (``flow/fmc/repair.tcl`` up to its mirroring, with an instance count, a sum of the locations and a count of mirrored cells printed after each repair, the legalization and the mirroring) on this run's scan-chain database, side by side on one thread each, both mirrored 35,825 instances, as this run did on six, and agreed with each other after every step. Six runs of ``detailed_placement`` and ``optimize_mirroring`` alone on that database, three on one thread and three on six, each mirrored the same 30,373 instances. So the stage gives one result here at either thread count, and the recorded base's run (2026-12-26, in an earlier session) gave another from the same files. What differed between them, the host or something else outside the committed files, was not found. A later OpenROAD has a change titled "dpl: make optimize_mirroring deterministic", which this build may lack; that was not checked.

A rebuild from the same files therefore gave the same databases up to the scan chains and a different layout from the repair stage on. The release's base is a layout of its own, which its own sign-off judges; it is not the closing-round run's layout, and the README's figures stay those of the recorded runs until the release's sign-off has run.

First route
-----------

The first detailed route ran to the router's own end on twelve threads and finished clean in 2 h 13 min 54 s of router time, with a peak of 32.5 GB:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Time
     - Peak memory
   * - 0
     - 30,376
     - 31 min 43 s
     - 29.5 GB
   * - 1
     - 3,494
     - 48 min 43 s
     - 32.4 GB
   * - 2
     - 1,910
     - 28 min 55 s
     - 32.5 GB
   * - 3
     - 41
     - 14 min 42 s
     - 32.5 GB
   * - 4 and 5
     - 6 and 6
     - 1 min 30 s, 35 s
     - 32.5 GB
   * - 6
     - 0
     - 7 min 42 s
     - 32.5 GB

1,053,598 vias. The closure pass's route of the recorded base took 2 h 27 min 57 s with a peak of 32.4 GB.

Closing round
-------------

On the flow's extraction of the first route, setup at SS was -11.9 ps on ``clk`` and hold -17.1 ps at FF (recorded base: -10.3 ps and -14.9 ps), with 79 pins over the transition limit in all corners (77). After the useful skew (two buffers on the beat counter's clock nets, as before) and the repair, setup was +16.9 ps at SS and hold +7.3 / +19.9 / +26.2 ps at FF / TT / SS on ``clk``, +15.0 ps at FF on ``mgmt_clk``; 10,161 cells were added (9,905 before) and 10,167 new or resized cells legalized, and the wires of 88,453 nets were removed for the second route.

Second route and swap
---------------------

The second route ran to the router's own end on twelve threads and finished clean in 2 h 28 min 29 s of router time, with a peak of 33.7 GB (the closing-round run's: 2 h 59 min, 33.8 GB): 32,760, 4,059, 2,516, 35, 3, 3, 7 and 0 violations after its eight iterations, the first four taking 34 min 20 s, 52 min 56 s, 35 min 54 s and 19 min 40 s. On the flow's extraction of it, setup was +6.6 ps at SS on ``clk`` and hold +8.8 / +16.1 / +26.0 ps at FF / TT / SS, with ``mgmt_clk`` at +295.4 ps setup and +13.9 ps hold at FF. The swap stage put 11 cells of the one endpoint under 10 ps on their SLVT twins, for +10.1 ps at SS with hold unchanged. These are the flow's own figures, not the sign-off's.

Not run yet
-----------

At this landing fill and the GDS were running. The next stepping's repair round and part two (``make signoff SIGNOFF_FLAGS=--record``: both sign-off runs, both sets of own checks and the next stepping's route, swap, fill and GDS) had not run, so neither revision of the release has a verdict.
