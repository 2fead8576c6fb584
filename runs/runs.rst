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
   * - r03
     - ``ucu_slice``
     - GDS
     - +52.7
     - 0
     - +5.9
     - 3 gcell edges, free tracks
     - 0 (router)
     - 25,942
     - 4,325
   * - r03
     - ``ucu``
     - GDS
     - -7.8 (flow only)
     - -13.8
     - +10.5
     - 58 gcell edges, free tracks
     - 0 (router)
     - 33,285
     - 4,442
   * - r04
     - ``ucu_slice``
     - sign-off, PASS
     - +111.4
     - 0
     - +8.1
     - -
     - 0 judged
     - 25,935
     - 4,284
   * - r05, first
     - ``ucu``
     - sign-off, FAIL
     - +38.9
     - 0
     - +10.0
     - -
     - 1,342 M4.W.3
     - -
     - 4,318
   * - r05, final
     - ``ucu``
     - sign-off, FAIL (ir)
     - +16.9
     - 0
     - +9.6
     - -
     - 0 judged
     - 30,961
     - 4,167
   * - r06
     - ``ucu_slice``
     - sign-off, PASS
     - +77.4
     - 0
     - +8.9
     - -
     - 0 judged
     - 25,698
     - 4,271
   * - r06
     - ``ucu``
     - sign-off, PASS
     - +56.9
     - 0
     - +7.8
     - -
     - 0 judged
     - 32,363
     - 4,266
   * - r07
     - ``ucu_slice``
     - sign-off, PASS
     - +60.6
     - 0
     - +8.8
     - -
     - 0 judged
     - 25,976
     - 4,310
   * - r07
     - ``ucu``
     - sign-off, PASS
     - +46.7
     - 0
     - +10.1
     - -
     - 0 judged
     - 32,917
     - 4,265
   * - r07
     - ``ucu_slice_b``
     - sign-off, PASS
     - +60.3
     - 0
     - +9.5
     - -
     - 0 judged
     - 26,189
     - 4,329
   * - r07
     - ``ucu_b``
     - sign-off, FAIL (slack, ir)
     - -75.7
     - -
     - +9.0 (flat)
     - -
     - -
     - -
     - -
   * - r08
     - ``ucu_b``
     - ECO, sign-off, PASS
     - +60.8
     - 0
     - +10.3
     - -
     - 0 judged
     - 35,642
     - 4,523
   * - r09
     - ``ucu_eco1``
     - ECO, sign-off, PASS
     - +46.7
     - 0
     - +10.1
     - -
     - 0 judged
     - 33,425
     - 4,331
   * - r09
     - ``ucu_b_eco1``
     - ECO, sign-off, PASS
     - +60.8
     - 0
     - +10.0
     - -
     - 0 judged
     - 36,150
     - 4,588
   * - r10
     - ``ucu_slice_b950``
     - sign-off, PASS (1.052 ns)
     - +75.1
     - 0
     - +9.0
     - -
     - 0 judged
     - 26,395
     - 4,326
   * - r10
     - ``ucu_b950``
     - sign-off, PASS (1.052 ns)
     - +28.7
     - 0
     - +10.1
     - -
     - 0 judged
     - 37,004
     - 4,589
   * - r11
     - ``ucu_slice_spare``
     - sign-off, PASS
     - +41.7
     - 0
     - +9.4
     - -
     - 0 judged
     - 26,007
     - 4,316
   * - r11
     - ``ucu_spare``
     - sign-off, PASS
     - +45.6
     - 0
     - +6.5
     - -
     - 0 judged
     - 36,678
     - 4,614
   * - r11
     - ``ucu_slice_b_spare``
     - sign-off, PASS
     - +42.9
     - 0
     - +8.1
     - -
     - 0 judged
     - 26,667
     - 4,370
   * - r11
     - ``ucu_b_spare``
     - sign-off, PASS
     - +47.2
     - 0
     - +6.8
     - -
     - 0 judged
     - 38,278
     - 4,777
   * - r12
     - ``ucu_eco2``
     - sign-off, PASS
     - +45.5
     - 0
     - +6.4
     - -
     - 0 judged
     - 36,678
     - 4,614
   * - r12
     - ``ucu_b_eco2``
     - sign-off, PASS
     - +47.2
     - 0
     - +6.8
     - -
     - 0 judged
     - 38,278
     - 4,777
   * - r13
     - ``ucu_slice_15``
     - sign-off, PASS
     - +102.7
     - 0
     - +9.0
     - -
     - 0 judged
     - 27,193
     - 4,473
   * - r13
     - ``ucu_15``
     - sign-off, PASS
     - +83.7
     - 0
     - +10.6
     - -
     - 0 judged
     - 36,017
     - 4,577
   * - r13
     - ``ucu_slice_b_15``
     - sign-off, PASS
     - +41.4
     - 0
     - +9.1
     - -
     - 0 judged
     - 27,219
     - 4,521
   * - r13
     - ``ucu_b_15``
     - sign-off, PASS
     - +67.5
     - 0
     - +10.6
     - -
     - 0 judged
     - 38,349
     - 4,753
   * - r13
     - ``ucu_slice_b950_15``
     - sign-off, PASS
     - +46.7
     - 0
     - +8.4
     - -
     - 0 judged
     - 27,244
     - 4,478
   * - r13
     - ``ucu_b950_15``
     - sign-off, OPEN (shift)
     - +48.9
     - 0
     - +9.9
     - -
     - 0 judged
     - 36,701
     - 4,557

Run r10 is release 1.2, the 950 MHz grade, at a core period of 1.052 ns; every other run is at 1.176 ns. Run r11 is release 1.3, the tapeout databases with spare cells and decap fill; its cell counts leave the fill out. Run r12 is release 1.4, a metal-only ECO on r11's tops, whose cells it keeps. Run r13 is release 1.5, every delivered level laid out again with six-entry spill queues; its cell counts are the sign-off command's placed cells, its slack the functional mode's, and the grade's top is open on ``scan_en``'s shift bound alone. Run r09 also records the clean-checkout ``--release`` run of all six levels at commit ``78b48bb``, which rebuilt every level byte for byte and gave the figures above on each.

Sign-off slack (r04 to r13) is the sign-off command's, on its own extraction, in every mode and corner. Flow slack (r03) is the flow's, with ``scan_en`` and ``test_mode`` free, which times paths that the sign-off modes hold off.
