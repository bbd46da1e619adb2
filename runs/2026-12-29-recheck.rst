Recheck stage: the router's checker afresh before fill, and the mended RTL's base built again
=============================================================================================

The mended RTL's base ended SIGNOFF FAIL on routing and DRC alone, both for one M2 corner-spacing marker on ``net28443`` at (78.83, 163.14) um, which the detailed router had not reported (run record "Configuration faults after the freeze: command FIFO, tracker write queue, tracker read way and reads across a management reset", section "Sign-off run"). The plan was a scripted repair of that net on the routed database. The build folder that held that database did not come back in this working session, so the base is built again from an empty folder, and the repair is a stage of the flow that finds and reroutes such markers on whatever layout the route gives, in each revision.

The stage
---------

``flow/lib/recheck.tcl`` runs after the swap stage and before fill, as ``make recheck`` for the base and ``make eco-recheck`` for the next stepping; fill reads its database. It runs the router's checker (``drt::check_drc``) on the whole die, leaves out the markers on the checker's tile edges (below), destroys the wires of the signal nets at the markers that stand, and runs the detailed router on the database with every other wire in place, so that it routes those nets again on their guides. Where the router stops with DRT-1231 (a pin without an access point) on a net that the round did not touch, that net's wire is destroyed too and the route runs again, up to five times. It checks again after each round, stops with an error on a net that has no guide or that the router leaves without a wire, and fails after three rounds (``RECHECK_ROUNDS``) if a marker still stands. Its record is ``recheck.txt`` in the build folder.

The checker works in tiles of seven global-routing cells (3.99 um on this die) and reports false markers on their edges, as the sign-off command's documentation says. On the first route of this session's base (below), the whole-die check found 1,121 markers and every one lay within 52 nm of a tile edge (417 M2 and 241 M3 end-of-line keep-outs, 118 M2 metal spacings, 84 corner spacings and the rest), on a route that the router ended with 0 violations. The marker that the sign-off found on the earlier build of this base lay 0.97 um and 0.45 um from the nearest tile edges in x and y. The stage therefore leaves out a marker whose box comes within 60 nm of a tile edge, and counts such markers by type in its record. A first version checked each marker again in a 10 um window centred on it; the window's check uses the same tiles, so every edge marker stood again, and that version was dropped before it landed. A real marker within 60 nm of a tile edge is left out too; only the sign-off's own routing and DRC checks would show it.

Runs of the stage (scratch folders, not the flow's build; the first route's database of this session's base is the one in the table below):

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - The flow's sample design ``gcd`` routed by the stock flow on this platform (the router reported 0 violations)
     - 5 markers, all within 30 nm of a tile edge: left out, 0 standing, rc 0 (with the first version, which rerouted their 3 nets in one round in 26 s)
   * - The same database with one BUFx3 moved two sites after routing (bad input)
     - 10 markers, 5 on tile edges and 5 standing (M1 shorts, spacing and minimum area on ``net100`` and ``net101``). With ``RECHECK_ROUNDS=0``: rc 1, "5 markers stand after 0 rounds". With three rounds: the 2 nets rerouted in one round, 0 standing, rc 0
   * - The base's first route (``droute.odb``), ``RECHECK_ROUNDS=0``
     - 1,121 markers, all on tile edges, 0 standing, rc 0; 2 min 35 s on twelve threads, peak 30.5 GB
   * - The base's first route with one OA21x2 moved two sites after routing (bad input)
     - 1,128 markers, 1,121 on tile edges and 7 standing (M1 shorts, spacing and minimum area on four nets). The first run stopped with "marker names net u_cap.low_word[174], which the database does not hold": the checker writes bus bits without the database's escapes, and the stage now looks the name up with its brackets escaped as well. The second run destroyed the 4 nets' wires, and its detailed route stopped 14 minutes into the stage with DRT-1231 (pin ``u_drn.u_record_fifo.g_entry[7].entry_data[62]$_DFF_P_/SE`` has no access point), on a net that the round had not touched. The stage now destroys the wire of such a pin's net too and runs the route again, up to five times. In the third run (from 02:00 UTC) the route stopped once on the same pin, destroyed ``net41489``'s wire, and ran again past that point; its first iteration then stood at 2,817 violations at 30% and 4,529 at 60% (02:46 UTC), from 5 nets without a wire. The route then stopped again with DRT-1231 on another scan-enable pin of an untouched net (``u_ring.u_command_fifo.g_entry[7].entry_data[29]$_DFF_P_/SE``, about 40 minutes after the first retry), the stage destroyed ``net27836``'s wire and ran the route a third time in the same session, whose first iteration stood at 6,136 violations at 10% and 8,953 at 30% (03:13 UTC). That run was stopped at 03:14 UTC, before the end of the working session, so no round of rerouting at full size has ended, and the stage, as committed, is not shown to clear a real marker on this base: it would either fail or take hours. The retry inside one session carries the interrupted route's violations into the next try; taking all pins without access at once, or retrying in a new session from a saved database, has not been tried.

The checker alone takes about 30 GB at this size, so the stage does not run beside a detailed route.

Base of the mended RTL, built again
-----------------------------------

``make droute`` ran from this working copy (the flow of commit dd135d2; the stages up to the first route are unchanged since) on an empty build folder from 22:01 UTC, then ``make close``. Stage times are ``make``'s own (six threads, twelve for the detailed router):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synth, floorplan, pdn
     - 131 s, 14 s, 29 s
     - 65,734 cells at synthesis
   * - place
     - 363 s
     - 77,078 cells; setup +9.3 ps on ``clk`` with ideal clocks
   * - cts, scan
     - 324 s, 33 s
     -
   * - repair
     - 262 s
     - 94,554 cells, hold buffers 4.4% of cell area; hold +7.5 ps at FF; the legalization mirrored 37,016 instances
   * - groute
     - 2,082 s (beside a CI run)
     - setup +5.1 ps at SS on ``clk``, +100.5 ps on ``mgmt_clk``; hold +10.0 ps at FF (the earlier build: +5.2 ps and +101.2 ps)
   * - droute
     - 8,642 s
     - 0 violations after seven iterations (30,697, 3,533, 2,137, 66, 2, 2, 0), router time 2 h 23 min, peak 33.5 GB; 960,901 um of wire, 1,058,080 vias (the earlier build: 30,703, 3,447, 1,844, 46, 2, 2, 0; 960,556 um)
   * - close
     - 353 s
     - routed setup +10.6 ps at SS, hold -3.8 ps at FF, 5 pins over the transition limit; after the round setup +21.7 ps at SS, hold +15.0 ps at FF on ``clk`` (+155.5 ps and +15.0 ps on ``mgmt_clk``); 9,165 cells added, 24 repeaters on long wires of new buffers, 8 output ports buffered halfway (``vrd_data`` bits)

Up to the repair stage the figures equal the earlier build's; from the global route on they differ slightly, so this is a layout of its own, and whether it has a marker like ``net28443``'s is for its own recheck and sign-off to show.

Not run or open
---------------

- The second route of this base (about 2 h 30 min to 3 h), its swap, recheck, fill and GDS, and its sign-off and own checks did not run: they do not fit in what was left of this working session. Its databases up to the closing round are in the build folder, under stamps that match the committed files.
- The next stepping on the mended RTL's base: its repair round, route, swap, recheck, fill, GDS, sign-off and own checks.
- The stage's tile-edge rule leaves out real markers within 60 nm of a tile edge.
- The stage has not run on a second route: its rounds of rerouting ran only on the bad inputs above, and at full size no round has been seen to end.
- The detailed router, run on a routed database with a few nets' wires destroyed, raises thousands of violations in its first iteration (2,817 at 30% here; an earlier record found 2,991 at 30% with no change at all), so a round of the stage at this size costs about as much as the later iterations of a whole route, and its cause was not found.

CI
--

``.ci/run`` on a clean clone of commit f98a7c3 (the first version of the stage), with an empty HOME, beside the base's global route: passed in 12 min 44 s.
