Hand-off views of the closure-pass database
===========================================

We built the hand-off views from the routed database of the closure pass (run record "Closure pass: bump columns, sparse rail vias, the router to its end and a closing round") and checked each of them against that layout. The build folder held links to the pass's ``final.odb``, ``final.spef``, ``final.gds``, ``final.def``, ``final.v`` and ``scan_chains.txt``, and the views were made with ``make handoff HANDOFF_AFTER= THREADS=3`` and checked with ``make check-handoff``. The database is not signed off (setup -9.7 ps at SS, hold -14.9 ps at FF), so neither are these views.

Views
-----

Each corner's Liberty view was written in its own OpenROAD session, one session at a time, and the last session wrote the rest. The whole target took 262 s in one run and 313 s in a later run of the same script while the machine was busier, and no session used more than 2.3 GB.

.. list-table::
   :header-rows: 1

   * - Session
     - Writes
     - Time (two runs)
   * - SS
     - ``fmc_SS.lib`` (0.80 MB)
     - 81 s, 99 s
   * - TT
     - ``fmc_TT.lib`` (0.80 MB)
     - 81 s, 90 s
   * - FF
     - ``fmc_FF.lib`` (0.80 MB)
     - 82 s, 103 s
   * - views
     - ``fmc.lef`` (151 kB), ``fmc.v`` (13.3 MB), ``fmc_pins.txt`` (63 kB), ``fmc_scan_chains.txt`` (0.9 MB), ``fmc_func.sdc`` and ``fmc_shift.sdc``, ``fmc_SS.spef``, ``fmc_TT.spef`` and ``fmc_FF.spef`` (185.9 MB each), ``fmc.gds`` (186.5 MB)
     - 14 s, 20 s

The corner sessions print the mean clock arrival at the registers, from which the SDCs count the port budgets:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 404.8 ps
     - 316.2 ps
     - 266.0 ps
   * - ``mgmt_clk``
     - 223.9 ps
     - 173.1 ps
     - 144.5 ps

Faults found on the way
-----------------------

The first views failed the new check in two ways. ``write_timing_model`` wrote ``VDD`` and ``VSS`` as plain input pins with no arcs, which no netlist of the top connects:

::

   FAIL liberty fmc_SS.lib: 2 mismatches
        pin VDD of the view is not a port of the netlist
        pin VSS of the view is not a port of the netlist

They are now ``pg_pin`` groups with a ``voltage_map`` at the corner's voltage. The cell's ``area`` was the sum of its instances (35,313.734 um2) and had no semicolon. It is now the die's area, 62,217.963 um2. The SPEF has one net fewer than the netlist, ``scan_mode``, which reaches no cell and so has no wire to extract. The check now lets only such a net be absent. The earlier script also copied the build folder's links instead of their files.

The views leave out derates and uncertainty
-------------------------------------------

We wrote the TT view twice more into a scratch folder, once from a copy of ``fmc_func.sdc`` without its ``set_timing_derate`` lines and once without its ``set_clock_uncertainty`` lines. Both came out byte for byte the same as the delivered ``fmc_TT.lib``, so the views carry neither the 5% OCV derate, nor the SRAMs' 10%, nor any uncertainty. The integration notes say so.

Check
-----

On the delivered views:

::

   PASS abstract fmc.lef: 211.410 x 294.300 um, 938 pins, names, directions, layers and shapes as in the layout
   PASS scan chains fmc_scan_chains.txt: 18 chains holding all 21966 scan flops of the netlist
   PASS liberty fmc_SS.lib: area 62217.963 um2, 936 pins, names and directions as in the netlist, supply pins VDD at 0.63 V, VSS at 0.0 V
   PASS parasitics fmc_SS.spef: 936 ports and 98557 nets as in the netlist, which has 98558 nets, 1 of them without a cell (scan_mode)
   PASS pin order flow/fmc/fmc_pins.txt: 936 pins (east 265, north 349, south 38, west 284), edges, order, layers and positions as in the layout
   check_handoff: PASS, 0 checks failed

On a copy in which we had made the LEF 0.216 um taller, moved ``tap_valid`` one track north and turned ``mir_ready`` into an output, turned ``vrd_valid`` into an input in the SS view, exchanged two west pins and changed one pin's layer in the pin order, dropped a flop from chain 3, dropped one net from the TT SPEF and left out ``fmc_shift.sdc``:

::

   FAIL files: 1 mismatch
   FAIL abstract fmc.lef: 3 mismatches
   FAIL pin order fmc_pins.txt: 4 mismatches
   FAIL scan chains fmc_scan_chains.txt: 2 mismatches
   FAIL liberty fmc_SS.lib: 1 mismatch
   FAIL parasitics fmc_TT.spef: 2 mismatches
   check_handoff: FAIL, 6 checks failed

Every alteration was found, and the unaltered views passed. A second folder, linked to the same database and given the SDCs at other paths (``FUNC_SDC`` and ``SHIFT_SDC``, as the next stepping will pass its own), gave the same Liberty views and passed the check against those paths. OpenSTA also read the three delivered views and linked them under a top with all 936 ports connected.

Not done
--------

- The GDS was checked only for its top cell and extent, not shape by shape against the DEF.
- The views were not compared with flat timing of the block inside a top.
- The next stepping's views were not built, because its ECO database does not exist yet.
