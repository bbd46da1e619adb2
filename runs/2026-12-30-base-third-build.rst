Mended RTL's base built a third time, from an empty build folder on a new machine
=================================================================================

The build folder of the previous working session, which held the mended RTL's base up to its second route, did not come back: the machine was a new one, with an empty ``/var/cache``. So the base is built a third time by ``make final`` from the committed flow (commit 3b154a0, with the stepped recheck stage; the stages up to the closing round are those of the two earlier builds), on a build folder that began empty, from 22:25 UTC. The stage times are ``make``'s own, on six threads and twelve for the detailed router.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synth, floorplan, pdn
     - 333 s, 29 s, 60 s
     - 65,734 cells at synthesis; core 207.090 x 289.980 um, 52.0%
   * - place
     - 866 s (beside the CI run below)
     - 77,078 cells; setup +9.3 ps on ``clk`` with ideal clocks
   * - cts, scan
     - 704 s (beside the CI run), 83 s
     - SRAM clock offset at least 38.6 ps at FF after the tree (the bar, 40 ps, is judged on the final layout)
   * - repair
     - 546 s
     - 94,554 cells, hold buffers 4.4% of cell area; setup -5.9 ps at SS on one ``clk`` endpoint, hold +7.5 ps at FF (the same figures as the build of the previous working session)
   * - groute
     - 2,780 s
     - no overflow, 1,136,868 um of global route; setup +5.1 ps at SS on ``clk``, +100.8 ps on ``mgmt_clk``; hold +10.0 ps at FF (the previous build: +5.1, +100.5 and +10.0 ps)
   * - droute
     - not finished (from 23:55 UTC)
     - iteration 0: 31,079 violations after 1 h 37 min (18 h 30 min of processor time, peak 29.9 GB; the previous build: 30,697); iteration 1 stood at 30% with 22,941 violations 44 min in (02:37 UTC), 2 h 42 min into the stage, and its peak had reached 30.8 GB; the route was stopped at 02:38 UTC, since it could not end within the working session, so that the CI run below had the machine

The stages up to repair shared the machine with the CI run below, so their times do not compare with the previous build's. The global route ran alone and took 2,780 s, against 2,082 s beside a CI run in the previous build, and the first route's first iteration alone took 1 h 37 min, against 2 h 24 min for the whole of the previous build's first route, so this machine is slower; why was not looked into.

Not run or open
---------------

- The first route did not end in this working session: at the pace above it needed several hours more than the session had left, and it was stopped (above). A stopped route leaves no database, so the route starts again from the global route's database, which is in the build folder under a stamp that matches the committed files, if that folder comes back.
- The closing round, the second route, the swap, the recheck stage, fill, GDS, the sign-off and the own checks of this build did not run, so no layout of the mended RTL is signed off, and the recheck stage has still not run on a second route.
- The next stepping of the mended RTL: not built.
- On this machine the whole flow of both revisions would take well over the 11 h measured before, in sessions that each end every run; only a build folder that comes back between sessions lets a build get past one detailed route a session.

CI
--

``.ci/run`` on a clean clone of commit 789380c, with an empty HOME, beside this build's placement, tree, scan and repair stages: passed in 31 min 27 s (1,887 s). On a clean clone of commit dfb862d, with an empty HOME, on the machine alone: passed in 23 min 46 s (1,426 s).
