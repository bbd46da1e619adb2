Runs
====

Each run that decided something, in order. Slacks are setup at SS with ideal clocks until the clock tree exists, and rest on the fakerams' typical-only views (estimates).

.. list-table::
   :header-rows: 1

   * - Date
     - Run
     - Stage reached
     - WNS clk / mgmt_clk (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 2026-12-25
     - first synthesis
     - synthesis
     -
     -
     -
     -
     -
     - 10,698
     - 2026-12-25-synthesis
   * - 2026-12-25
     - outline from the netlist
     - floorplan
     -
     -
     -
     -
     -
     - 12,300 with scan
     - 2026-12-25-floorplan
   * - 2026-12-25
     - 2 um halos, density blockage kept
     - detailed placement, not finished
     - +10.4 / not recorded
     - 0
     -
     -
     -
     -
     - 2026-12-25-placement
   * - 2026-12-25
     - 1 um halos, ties split, scan enable free
     - placement and global route
     - +10.6 / +521.3
     - 0
     - not yet
     - 0
     - not yet
     - 13,426
     - 2026-12-25-placement
