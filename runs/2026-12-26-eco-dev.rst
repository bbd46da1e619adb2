Next stepping ECO: repair round on a copy of the routed base
=============================================================

The next stepping signs off at 10 ps of hold uncertainty and 100 ps of data transition, as an ECO on the routed base. This record covers the first runs of the ECO's repair round (``make eco-repair``, ``eco/repair.tcl``) on a copy of the closure pass's final database, on four threads:

::

   make eco-repair ECO_BASE=/var/cache/fmc-build/base_closure ECO_BUILD=/var/cache/fmc-build/eco_dev THREADS=4

The ECO's detailed route (``make eco-route``), fill, GDS and the whole ``signoff run signoff/fmc_eco.toml`` were not run, so every figure after the repair is the round's own estimate. Figures that touch an SRAM rest on the fakerams' typical-only views and are estimates.

The base under the new limits
-----------------------------

The round counts from the base's 96,167 cells and macros (105,506 instances without fill, of which 9,339 are taps), so the allowance is 2,885 added and 1,923 moved cells. At the ECO SDC, with the SDC read after the extracted parasitics, the base reads:

.. list-table::
   :header-rows: 1

   * - Corner
     - Hold endpoints under 0 (worst)
     - Setup worst
     - Pins over their transition limit
   * - SS
     - 26 (-10.0 ps)
     - -10.3 ps (3 endpoints)
     - 2,363
   * - TT
     - 162 (-15.1 ps)
     - +71.7 ps
     - 299
   * - FF
     - 1,227 (-19.9 ps)
     - +114.6 ps
     - 264

These are func mode figures. With scan enable and test mode held at 1 no hold endpoint fails, so the base's 10 ps margin before routing still covers the scan links.

``flow/report_next_stepping.tcl``, run again on the same copy, gives 27 hold endpoints at SS (-10.0 ps) and 1,249 at FF (-26.3 ps), 400 data nets over 100 ps at SS and 26 at FF, and -0.5 ps of setup at SS. It counts nets where the round counts pins, so the transition figures differ in kind. The script reads the SDC before the parasitics. The round did so too in its first tries, and then read the base's worst setup at SS as -0.5 ps, against -9.7 ps at sign-off. Read after them it gives -10.3 ps, so the port budgets' reference arrival had been taken from unannotated clock wires. The round's FF worst (-19.9 ps) is sign-off's base figure (-14.9 ps) with the extra 5 ps of uncertainty. We take the script's -26.3 ps to come from the same ordering, but did not trace it.

Tries
-----

The first try repaired transition with a 15% margin and hold with 7 ps:

::

   [INFO RSZ-0034] Found 2432 slew violations.
   [INFO RSZ-0038] Inserted 3941 buffers in 2236 nets.
   [INFO RSZ-0046] Found 6615 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4545 hold buffers.

That is 9,486 added cells (9.9%). Most slow pins lie between 100 and 110 ps at SS (1,841 of 2,363), because the base was repaired to 150 ps. The base also repaired hold to 10 ps beyond 5 ps of uncertainty, so thousands of endpoints sit near 5 ps of slack at 10 ps, and a 7 ps margin reaches all of them. The round now gives each driver of a net over 95 ps the SLVT cell of its own size, which adds no cell and keeps the footprint (a register takes the next drive strength instead), before ``repair_design`` at 5%. Hold is repaired with 3 ps of margin, with the kit's delay cells freed for that step alone. That brought the transition repair to 273 nets and the whole round to 1,245 added cells.

A try before that stopped with RSZ-3006: the clock gates had been set dont_touch with the tree, and ``repair_design`` could not buffer ``scan_en`` in front of their test enables. Now only clock nets, and cells whose inputs are all clocks, are dont_touch.

The setup repair (10 ps margin) stops at -5.4 ps at SS on ``tap_valid`` to ``u_tap.beat_count[6]``, with RSZ-0062. The capture register's clock arrives 93 ps before the mean that the budget counts from, and the port buffer ``input339`` stood 31 um from its pin, so the outside driver drove that wire. The round now moves the port buffer of an input path that still fails to its pin. On the base, a placement estimate gave 8.8 ps for that move, which the round's own figures cannot show, because the moved nets keep their extracted parasitics until the route. ``input339`` now sits 2.4 um from its pin. Last, ``vrd_data[15]`` (118.7 ps at SS) runs 120 um from its buffer to the pin, and gets a buffer halfway along.

Result
------

The last run:

::

   drivers sped up: 771
   transition repair: 199 cells added
   port buffers moved to their pins: 1 (input339)
   hold repair: 865 cells added
   port buffers: 1 cells added
   cells added     1065  1.11% of 96167
   cells resized    774  0.80% of 96167
   cells moved       48  0.05% of 96167

.. list-table::
   :header-rows: 1

   * - Corner (func)
     - Hold endpoints, base / ECO
     - Setup worst, base / ECO
     - Transition pins, base / ECO
   * - SS
     - 26 / 0
     - -10.3 / -5.4 ps
     - 2,363 / 3
   * - TT
     - 162 / 0
     - +71.7 / +75.7 ps
     - 299 / 0
   * - FF
     - 1,227 / 0
     - +114.6 / +117.5 ps
     - 264 / 0

No cell was removed, and the 865 hold cells are all HB4xp67. The three pins left at SS are at most 1.3 ps over. SLVT is 1,483 of 97,215 cells (1.5%). The new nets are timed with their pin loads only until they are routed (EST-0027), so these figures are estimates until the route. The round took 9 min 55 s of wall time with a peak of 7.06 GB.

Sign-off on what exists
-----------------------

- ``--only lock`` passes, with the note that the configuration includes no locked limits file, because the next stepping's limits are not in the lock.
- ``--only sdc,constrained,exceptions`` on the base layout with the ECO SDCs passes every item, 18 min on four jobs. The ECO SDCs source the base's, and sign-off reads the 10 ps hold uncertainty and the comments of the base's exceptions through them.
- ``--only frozen,goals`` on the repaired database (no wires) passes ``frozen`` (clock tree, logic, ports, pins, pin order and outline unchanged) and gives cells_added 1,065, cells_removed 0, cells_resized 774 and cells_moved 48, the round's own counts. The two ECO goals pass. The other goals fail in that run only because it measures no bench or die figures.

Not done
--------

- The ECO's detailed route, fill, GDS and the whole sign-off run were not run, so routed slack, transition, DRC, LVS and equivalence are unknown.
- Setup at SS is -5.4 ps by the round's estimate. The port buffer's move should gain about 9 ps, by placement estimate only.
- The hold margin is 3 ps. Routes of the same guides have moved hold by up to 7 ps on other blocks, so some endpoints may fail again after the route.
- ``make signoff`` does not yet build the ECO.

On the closing-round base
-------------------------

The round ran again, with the flow of the closing round and its ``tune`` stage as the base (run record "Closing round: repair on the routed wires, useful skew at the beat counter, and a second route"), through ``make eco-repair THREADS=4``. That base has 115,411 instances without fill, of which 9,339 are taps, so the shares count from 106,072 cells and macros (3,182 added and 2,121 moved), and the limits file now says so. Its 15 ps hold margin already covers the next stepping's 10 ps uncertainty: no endpoint misses hold at SS, TT or FF in either mode at the ECO SDC. What is left is transition, 2,149 pins over 100 ps at SS (154 at TT, 142 at FF).

.. list-table::
   :header-rows: 1

   * - ECO SDC, flow's extraction
     - Base
     - After the round
   * - hold misses, SS / TT / FF, func and shift
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - setup, clk, SS
     - +14.7 ps
     - +14.7 ps
   * - pins over 100 ps, SS / TT / FF
     - 2,149 / 154 / 142
     - 3 / 0 / 0
   * - cells added / removed / resized / moved
     -
     - 145 / 0 / 769 / 62 (0.14%, 0%, 0.72%, 0.06%)

The round took 7 min 49 s with a peak of 7.4 GB. Its route, fill, GDS and sign-off were not run in this session: the detailed route needs the machine's memory for about three hours (the base's second route peaked at 33.8 GB), and it could not start before the base's own sign-off had finished.
