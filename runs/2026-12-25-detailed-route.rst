Detailed route of the gate-copy tree
====================================

The routing script (``flow/fmc/route.tcl``) ran on the repaired database of the gate-copy tree (run record "Clock gate copies, latency balance and scan order by clock arrival"), 88,458 cells with 3,899 hold buffers, on seven threads, from a frozen copy of the scripts.

Global route and repair
-----------------------

Global routing with 0.15 on every layer had no overflow and took 1 minute 14 seconds. The first attempt at repair on the global routes stopped on the incremental router's first update after ``repair_design`` had inserted 529 buffers:

::

   [INFO RSZ-0038] Inserted 529 buffers in 302 nets.
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -58.379 |     -751.5 |    -5582.6 |    376 | u_drn.u_record_fifo.g_entry\[0\].entry_data\[2\]$_DFF_P_/D
   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (286, 13) usage=65535 limit=3400

It stopped at the same gcell with ``-skip_buffer_removal`` on the setup repair. Transition is now repaired only before routing, and setup and hold repair on the global routes ran through. The figures below are the flow's own, at SS for setup and FF for hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global routes, no repair
     - After setup repair
     - After hold repair and routing again
   * - setup clk
     - -71.2 ps
     - -3.7 ps, 2 endpoints
     - -8.4 ps
   * - hold clk at FF
     - -15.2 ps
     -
     - -6.8 ps
   * - setup and hold mgmt_clk
     - +453.8 ps, -2.7 ps
     -
     - +422.5 ps, +2.6 ps

Hold repair on the global routes found 1,191 endpoints and inserted 1,240 buffers. The first column is a second run that skipped the repair.

Detailed route
--------------

The first pass took 1 hour 4 minutes on seven threads (7 hours 16 minutes of CPU) and ended with 40,120 violations, at a peak of 42.7 GB:

::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    619      0    567      0     33      0      9      0
   EOL                  0      0   1677      0    595      0    260      0     36      0      5      0      0
   Metal Spacing      129      0    909      0   3922      0    843      0    565      0     27      0      4
   Recheck             12      0   4999      0   3535      0   1197      0    199      0     12      0      1
   Short                0      1   3556    168   1743     33    485     82    409      2     43      4     10
   eolKeepOut           0      0   9954      0   2037      0   1231      0    192      0     15      0      0

M2 and M3 held 562 of the 931 mm of routed wire. The first optimization round reached 10% in 18 minutes, so the run would not have finished within the working session, and it was stopped. The second run, without repair on the global routes, was stopped by the kernel's out-of-memory killer at 32 GB in its first pass, while both routers ran side by side. No routed database, GDS or extracted timing exists from either run.

Layer adjustment
----------------

We compared adjustments on the same database at global route, each without repair:

.. list-table::
   :header-rows: 1

   * - Adjustment
     - Demand M2, M3
     - Demand M4 to M7
     - Wire
     - Setup clk, hold clk at FF
   * - 0.15 on every layer
     - 321,640, 676,741
     - 592,232
     - 1,093,615 um
     - -71.2 ps, -15.2 ps
   * - M2 0.4, M3 0.3, others 0.15
     - 267,778, 608,897
     - 719,005
     - 1,099,483 um
     - -45.7 ps, -14.8 ps
   * - M2 0.5, M3 0.4, others 0.1
     - 241,031, 530,294
     - 805,218
     - 1,088,116 um
     - -27.8 ps, -17.1 ps

The last setting moves a quarter of the M2 and M3 demand to the upper layers with no overflow, shorter wire and 43 ps better setup, so the script now uses it.

A detailed route of the same database with that setting, on six threads and without repair on the global routes, ended its first pass in 1 hour 2 minutes with 30,770 violations, 23% fewer than before. M2 and M3 now held 445 of 905 mm of wire. End-of-line keep-outs on M2 still lead:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    383      0    646      0     27      0      0      0
   EOL                  0   1113      0    239      0    195      0     51      0      1      0      0
   Metal Spacing      116    598      0   2033      0    731      0    648      0     20      0      6
   Recheck             13   4916      0   3508      0   1252      0    356      0     39      0      3
   Short                0   1724     65    721     41    443     84    594      7     34      4      1
   eolKeepOut           0   8049      0    846      0    981      0    276      0      6      0      0

It peaked at 40.8 GB, so the router's memory follows the design more than the thread count. That run was stopped at the start of its first optimization round, at the end of the working session. The router is held to six threads so that it stays within the machine's 47 GB.

What the next run must show
---------------------------

A detailed route that converges, its violation count, and timing on the extracted wires. Most first-pass violations are end-of-line keep-outs and rechecks on M2, where the router reaches the cells' M1 pins, so pin access and the cell density near the lookup cluster are the next things to read in the violation report. The hold misses at FF after routing again (-6.8 ps) will need a closing round on the routed database.
