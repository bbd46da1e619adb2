Mended RTL's base built a fourth time, from an empty build folder
=================================================================

The build folder of the previous working session, which held the mended RTL's base up to its global route, did not come back: ``/var/cache`` was empty again, on a machine of the same kind (Xeon at 2.0 GHz, 15 cores, 47 GB). So ``make groute`` and then ``make droute`` ran from the committed flow (the stages are those of commit 3b154a0; the commits since changed only documentation) on an empty build folder, on the machine alone, from 06:23 UTC. Stage times are ``make``'s own, on six threads and twelve for the detailed router.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synth, floorplan, pdn
     - 293 s, 21 s, 45 s
     - 65,734 cells at synthesis; core 207.090 x 289.980 um, 52.0%
   * - place
     - 553 s
     - 77,078 cells; setup +9.3 ps on ``clk`` with ideal clocks
   * - cts, scan
     - 502 s, 53 s
     -
   * - repair
     - 444 s
     - 94,554 cells, hold buffers 4.4% of cell area; setup -5.9 ps at SS on one ``clk`` endpoint, hold +7.5 ps at FF (the same figures as the two builds before)
   * - groute
     - 2,462 s (of which the global router itself 2 min 3 s)
     - no overflow, 1,137,109 um of global route, M2 37.5% and M3 49.6% of their reduced capacity; setup +5.3 ps at SS on ``clk``, +101.2 ps on ``mgmt_clk``; hold +10.0 ps at FF (the previous build: +5.1, +100.8 and +10.0 ps)
   * - droute
     - not finished (from 07:51 UTC)
     - iteration 0: 31,258 violations after 1 h 29 min (17 h 13 min of processor time, peak 29.6 GB; the two builds before: 31,079 and 30,697), most of them M2 end-of-line keep-outs (7,797), M2 and M3 recheck markers (4,905 and 3,348), M3 metal spacing (2,087) and M2 shorts (1,697); iteration 1 stood at 60% with 16,154 violations 1 h 26 min in (10:48 UTC), 2 h 57 min into the stage, its memory at 30.8 GB

Synthesis to the end of the global route took 4,373 s (1 h 13 min) on the machine alone, against about 37 minutes on the machine of the release run, the first route's first iteration 1 h 29 min, against about 34 minutes there, and 60% of its second iteration 1 h 26 min, against about 52 minutes for the whole of it there. On that machine the first route took 2 h 14 to 2 h 37 min and its first iteration a quarter of that, so at the pace measured here one detailed route of this design takes about 5 to 6 hours.

What a build from an empty folder needs on this machine
-------------------------------------------------------

The committed flow routes the design three times in full: the base's first route, its second route after the closing round, and the next stepping's route. At the pace above, a base from an empty build folder needs about 1 h 15 min to the global route, 5 to 6 h for each of its two routes, and then the swap, recheck, fill, GDS, a sign-off run of about 49 minutes (eight jobs, measured on the faster machine) and the own checks: about 13 h in all; the next stepping adds its repair round, a third route of 5 to 6 h and its own sign-off, about 7 h more. Every run ends when a working session ends, and the build folder has come back empty in the last three sessions, so no session here can build the base to a routed layout, let alone sign it off. No shorter route is at hand: a detailed route of a routed database, even one with no change, assigned every net again and ran at the speed of a first route with this router, so keeping the untouched nets' wires through the closing round would not save a route's time (run record "Closing round: repair on the routed wires, useful skew at the beat counter, and a second route"), and when it was tried it raised 1.35 million markers within a third of the route's first iteration (run record "Closure pass: bump columns, sparse rail vias, the router to its end and a closing round"), for a cause not found.

Not run or open
---------------

- The first route was stopped at 10:51 UTC, so that the working session could end with its work landed; a stopped route leaves no database. The databases up to the global route lie in the build folder under stamps that match the committed files, and are not part of the repository.
- The closing round, the second route, the swap, the recheck stage, fill, GDS, the sign-off and the own checks of this build did not run, so no layout of the mended RTL is signed off, and neither revision of it can be built here within one working session.
- The next stepping of the mended RTL: not built.

CI
--

``.ci/run`` on a clean clone of commit e34473c, with an empty HOME, on the machine alone after the route was stopped: passed in 26 min 11 s (1,571 s).
