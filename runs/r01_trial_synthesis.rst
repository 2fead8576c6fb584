Trial synthesis and the bank count
==================================

The first synthesis of both levels at full size, at the slow corner (SS) with the RVT, LVT and SLVT libraries and the project's constraints, set the bank count and the slice outline.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Area with macros
     - Vt mix (RVT, LVT, SLVT)
   * - ``ucu_slice``
     - 21,866
     - 6,672
     - 5,628 um2 (banks 2,247)
     - 96%, 2%, 2%
   * - ``ucu`` (slices as black boxes)
     - 17,792
     - 5,556
     - 5,360 um2 (spill SRAMs 2,809)
     - 99.6% RVT

The slice was then taken through detailed placement with each bank count that the plan allows, so the count could be judged on placed cells (taps and macros not counted).

.. list-table::
   :header-rows: 1

   * - BANKS
     - 6
     - 7
     - 8
     - 9
     - 10
   * - Placed slice cells
     - 20,556
     - 22,047
     - 23,524
     - 25,663
     - 27,717
   * - Unit total with a 19,000-cell top
     - 101,000
     - 107,000
     - 113,100
     - 121,700
     - 129,900

Eight banks come nearest the planned 113,000 placed cells, so ``BANKS`` stays at its default of 8 and the unit has 36 macros. At ten banks the bank row is 159 um long, the slice grows to 164 x 104 um and the outline loses its 4:1 aspect (review finding R10).

Outline
-------

The slice outline is derived in ``flow/floorplan.tcl`` from the synthesized area at 50% utilization, with its height chosen so that four slices, three channels and the 45 um north strip give a die four times as wide as tall. For eight banks the bank row (four mirrored pairs of 31.84 um, including 15.12 um channels) sets the width, which is slightly more than the area alone asks for. The result is a slice die of 131.76 x 93.96 um (core 129.60 x 90.72 um), at 48.3% utilization before taps, and a unit die of 568.51 x 138.96 um (aspect 4.09).

What was not checked
--------------------

These counts come before scan, clock tree and hold repair, which add cells. The revision B outline is not derived yet.
