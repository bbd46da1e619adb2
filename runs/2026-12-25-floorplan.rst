Outline and macro arrangement from the first netlist
====================================================

The floorplan script (``make floorplan``, ``flow/fmc/floorplan.tcl``) turns every flop into its scan flop and then sizes the core for 52% utilization from the cell and macro area of that netlist, with the long side north to south. We size after the scan swap, because the scan flops are part of the netlist that is placed and they add 1,602 um2 (15%) to the cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - This run
   * - cell area, synthesized
     - 9,000 um2
     - 10,698 um2
   * - cell area with scan flops
     -
     - 12,300 um2
   * - core
     - 195.8 x 274.2 um
     - 207.144 x 290.250 um (aspect 1.40)
   * - die (2.16 um margin)
     -
     - 211.464 x 294.570 um
   * - utilization (cells and macros over the core)
     - 52%
     - 51.9%
   * - rows, taps and end caps
     -
     - 3,723 rows, 1,899 taps, 7,446 end caps

Excerpt of ``build/fmc/floorplan.txt``::

   cell area 10698 um2 synthesized, 12300 um2 with 21966 scan flops
   core 207.144 x 290.250 um, die 211.464 x 294.570 um
   utilization 51.9 %
   capture ring channel 16.91 um, north strip 26.73 um

Arrangement
-----------

The outline does not hold the plan's regions side by side. The lookup cluster with its west strip spans 88.4 um from the west edge and 129.6 um up from the south edge, and a capture ring column pair is 168 um tall, so in a 292 um core the capture ring overlaps the cluster in height whatever its place in the north-east. Between them there must be either no row or a row channel of at least 14 um, and the four ring columns and their two pin channels need 67 um plus the channels. We therefore stack the mirror buffer's two macros in the south-east corner, west of a 20 um egress strip, and stand the capture ring on top of them against the east edge. An 18 um corridor between the cluster and the ring carries the middle band, and the ring's two pin channels take the remaining width (16.91 um here). The north strip above the ring is 26.73 um.

The action macro stands on the west column at the north end of the lookup channel, facing east like the column below it. We first turned it by 90 degrees into the channel's mouth, but its M4 supply stripes then run parallel to the M5 straps and the grid check failed:

::

   [WARNING PSM-0039] Unconnected instance u_act.u_ram.u_macro/VDD at location (56.376um, 122.840um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

Halos are 1 um. With 2 um halos the capture ring channels kept only 13.6 um of row, which the tap rule removes, and repair then put a buffer for ``capture_data[147]`` in the middle of a rowless channel, 90 um from the nearest row. The legalizer failed on it with its default reach and took 17 minutes with a 100 um reach.

Still open
----------

The outline and the channel widths follow the netlist until RTL freeze. The capture ring channels are 0.9 um above their floor: a netlist with less than about 11,600 um2 of cells (after scan) makes them narrower than 16 um, and the floorplan script then stops. The 18 um corridor can give up 2 um before its rows fall under 14 um.
