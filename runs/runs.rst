Runs
====

Every run that decided something, at the slow corner (SS) unless noted. Slack is in ps, area is the cell area without macros. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold (FF)
     - Overflow
     - DRC
     - Cells
     - Area um2
   * - r01
     - ``ucu_slice``
     - synthesis
     - +7 (estimate)
     - 0
     - -
     - -
     - -
     - 21,866
     - 3,381
   * - r01
     - ``ucu``
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 17,792
     - 2,551
   * - r02
     - ``ucu_slice``
     - detailed placement
     - +104.4
     - 0
     - -
     - -
     - -
     - 23,396
     - -
   * - r02
     - ``ucu``
     - detailed placement
     - -267.6
     - -264,100
     - -
     - -
     - -
     - 19,673
     - -
   * - r02
     - ``ucu``
     - detailed placement, after the fixes
     - -32.6
     - -32.6
     - -
     - -
     - -
     - 18,832
     - -
