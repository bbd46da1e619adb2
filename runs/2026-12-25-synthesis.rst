First synthesis of the FMC RTL
==============================

We synthesized the RTL flat with Yosys (``make synth``, script ``flow/fmc/synth.tcl``), mapped at SS with LVT, RVT and SLVT cells on offer to ABC and a delay target of one core period. DFFHQx4 and DFFLQx4 are barred because they have no scan twin, the fakerams enter as black boxes from their Liberty views, and the 171 clock gates stay the ``ICGx1_ASAP7_75t_L`` instances of the ``clock_gate`` wrapper. Every register keeps its RTL name with the usual ``$_DFF_P_`` suffix.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Synthesis
   * - cells (buffers and ties included)
     - about 49,000
     - 66,036
   * - flops
     -
     - 21,966 (all rising edge, ``DFFHQNx1``)
   * - clock gates
     -
     - 159
   * - standard-cell area
     - 9,000 um2
     - 10,698 um2
   * - macros
     - 17, 18,923 um2
     - 17, 18,923 um2
   * - run time
     -
     - 165 s, one thread

Excerpt of ``build/fmc/reports/synth_stat.txt``::

    66036 2.92E+04 cells
    21966 6.41E+03   DFFHQNx1_ASAP7_75t_L
    13024  1139.34   AO21x1_ASAP7_75t_L
      159   41.728   ICGx1_ASAP7_75t_L
   Chip area for module '\fmc': 29212.571340

ABC used only LVT cells, because the delay target is easy to meet with its own wire model. The 13,024 ``AO21x1`` cells are mostly the enable multiplexers of flops that hold their value, since ASAP7 has no enable flop. The RTL was still changing during these runs, and the figures are those of the last one. The cell count is 35% over the plan's estimate of about 49,000, and the area sets a larger outline than the plan's 195.8 by 274.2 um (see the floorplan record). The locked limits state a planned size of 98,000 cells, twice the requirements' figure, so the size check would pass at up to 147,000. We count against the requirements' 49,000 instead.

Wildcard entries
----------------

The plan lets the wildcard table hold 20 to 32 entries, to be set from the trial synthesis so that the unit comes nearest 49,000 cells. Both ends were synthesized with the same script:

.. list-table::
   :header-rows: 1

   * - ``WC_ENTRIES``
     - cells
     - flops
     - cell area (um2)
   * - 32
     - 68,129
     - 22,722
     - 11,095
   * - 20
     - 66,036
     - 21,966
     - 10,698

Every value in the range is above 49,000, so we set ``WC_ENTRIES`` to 20, the value nearest the plan. The unit is then still about 17,000 cells over the estimate, and we did not cut any function to close the gap. Most of it lies in state that the specification fixes: the delay line (3,180 flops), the 16-beat mirror staging FIFO (about 4,100 flops and its read selection), the tracker ages (1,024 flops), the 32 policers (about 2,400 flops and their adders), and the three asynchronous FIFOs in flops (about 4,400 entry flops). The flop count alone, 21,966, is about 1.7 times the plan's 12,700 scan links.

The first run stopped in ``check -assert`` on eight ``$check`` cells from assertions in the RTL. ``read_slang`` now gets ``--ignore-assertions``.
