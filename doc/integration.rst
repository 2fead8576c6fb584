Pointer-UCU integration notes
=============================

Pointer-UCU is delivered as one hard macro in each of two outline revisions, A and B, with the same netlist and the same pins on the north, east and west edges. This note covers what the vector core around it must provide. The ports and registers are specified in the interface document (Pointer-UCU interface).

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Built by
   * - GDS, one for each revision
     - ``make top-final`` (revision A)
   * - LEF abstract
     - the top's views target
   * - Liberty, slow, typical and fast corners
     - the top's views target, each corner in a session of its own
   * - Gate netlist and SPEF
     - the final stage of each level
   * - SDC by mode (``func``, ``shift``)
     - ``constraints/``

Only revision A has been taken as far as placement so far. The hand-off views above are not built yet.

Clock
-----

``clk`` enters at the centre of the north edge and ``hclk`` on the east edge. The unit's own tree reaches every flop and SRAM within 600 ps of the ``clk`` port at the slow corner, with a skew of at most 100 ps.

The port budgets count from the mean clock arrival at the unit's own registers, not from the ``clk`` port. For the budgets to hold in silicon, the chip's tree must deliver ``clk`` to the unit's port early by the unit's mean insertion delay relative to the neighbouring registers, so that the unit's registers and the neighbours' are clocked together. The Liberty views give that insertion delay at each corner. A port register clocked ahead of the unit's mean is held to the mean by the sign-off clock check (within 5% of the period) and repaired for hold against it.

Resets
------

``rst_n`` may assert at any time and must stay low for 32 ``clk`` and 16 ``hclk`` cycles. ``hresetn`` is synchronous to ``hclk`` and must stay low for 8 cycles of each clock. Both clocks must run while either reset is low. After ``rst_n`` rises the unit clears its tables for 128 to 160 cycles, and the key ports stay not ready until that is done. STATUS.READY tells software when core registers can be read.

Scan
----

``scan_en`` and ``test_mode`` are 0 in functional operation. Chains 0 to 7 shift on ``clk`` through the slices, chain 8 on ``clk`` through the top and chain 9 on ``hclk``. ASAP7's scan flop has only an inverted output, so each stage inverts the bit it passes on. The chain lengths and the parity of each chain are written by the scan stitching step of the layout flow.

Power
-----

The unit takes its supply on M9 straps from bumps, one per rail every 50 um, each a 16 um pad, with bumps over every slice's bank row. The static drop within the unit is held to 2.5% of the supply at the top and 0.5% in each slice, which leaves the rest of the 3% rail budget to the chip. Every SRAM is counted at 3 mW.

Ordering rules for the consumer
-------------------------------

A stream is complete once both its ``res_last`` beat and its ``spill_last`` marker have been seen. The consumer must never make ``spill_ready`` wait for ``res_last``, or ``res_ready`` wait for ``spill_last``, because a slice can wait on one port while it sends on the other.
