Scan chains stitched on the placed netlist
==========================================

The scan script (``flow/fmc/scan.tcl``) reads the placed database, sorts every scan flop into its clock domain by walking each clock port's net through the clock gates, and cuts each domain into vertical strips of equal flop count, one chain a strip. A chain starts at the south edge, climbs the west half of its strip and comes back down the east half, so both of its ends lie near the scan ports. Each synchronizer's first stage is followed directly by its own second stage, so no chain ends on a first stage and a first stage feeds nothing but its second stage. The strips and the port pairs are both taken from west to east. The chain order is written to ``scan_chains.txt`` beside the database for the shift simulation.

The run was made on the netlist with 20 wildcard entries, directly with ``openroad -no_init -exit -threads 4 flow/fmc/scan.tcl`` in a build folder of its own. It took 15 s.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops each
     - Flop-to-flop wire
   * - 0 to 15
     - ``clk``
     - 1,249 or 1,250
     - 1,596 to 3,308 um
   * - 16 and 17
     - ``mgmt_clk``
     - 984
     - 1,189 and 2,466 um

There are 21,966 scan flops, 19,998 on ``clk`` and 1,968 on ``mgmt_clk``. The plan expected about 12,700, so each ``clk`` chain is about 1,250 flops long rather than 700, and a shift of the whole chain takes 12.5 us at 100 MHz. The 18 tie cells and output buffers that held ``scan_out`` low were removed, and each ``scan_in`` got an input buffer. Legalization moved cells by 2.5 um at most.

The first version took each half strip in bands of four rows. In the strips over the capture ring, where flops are sparse and the half strip is wide, the path then crossed the whole half strip in every band:

.. list-table::
   :header-rows: 1

   * - Band height
     - Longest ``clk`` chain
     - Longest ``mgmt_clk`` chain
     - All chains
   * - 1.08 um
     - 5,455 um (chain 14)
     - 4,030 um (chain 16)
     - 38.4 mm
   * - sqrt(2 x area / flops) of each half strip
     - 3,308 um (chain 14)
     - 2,466 um (chain 16)
     - 34.2 mm

The chains invert at every flop, because SDFH has only QN. The shift simulation has not been run on these chains yet, and chain 14 is still the longest because its strip spans the capture ring and the north strip.
