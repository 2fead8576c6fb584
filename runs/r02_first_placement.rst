First placement of both levels
==============================

Both levels of revision A were taken through detailed placement at full size with the project's constraints, at the slow corner with ideal clocks and estimated wires. The slice met its clock at once. The top missed by 268 ps with a total negative slack of 264 ns, and three changes brought it to one path 33 ps short.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed cells
     - Vt mix (RVT, LVT, SLVT)
     - WNS
     - TNS
   * - ``ucu_slice``
     - 23,396
     - 88.2%, 6.6%, 5.3%
     - +104.4 ps
     - 0
   * - ``ucu``, first
     - 19,673
     - 92.7%, 3.5%, 3.8%
     - -267.6 ps
     - -264.1 ns
   * - ``ucu``, after the fixes
     - 18,832
     - 94.0%, 3.1%, 2.9%
     - -32.6 ps
     - -32.6 ps

Causes and fixes
----------------

Nearly all of the top's misses ended at scan flops. ``scan_en`` had an input delay on ``hclk`` as well as on ``clk``, so every path from it into the core domain counted as a crossing from ``hclk`` and fell under the one-period bound that the crossings have. ``scan_en`` and ``test_mode`` are now timed on ``clk`` alone.

The next worst path ran from ``rst_n`` to ``hresp``, 47 ps short. ``hresp`` had a combinational term that ended a core access as soon as the core reset was seen, and the core reset comes from the ``rst_n`` pin itself through the test-mode mux of its synchronizer. Synthesis had also merged that mux into the logic around it with a redundant term, so holding ``test_mode`` at 0 did not block the path. ``hresp`` now comes from the state register, which ends an aborted access one ``hclk`` cycle later, and the reset synchronizer keeps its module border in synthesis.

The top's spill queues had 104 unconstrained endpoints: flops for bits 62 to 37 of the slice's spill word, which the slice drives from constants because a spill count never exceeds 16. The queue's input buffer now holds only the bits that a spill word can set.

The remaining path runs from slice 0's last scan flop to ``scan_out[1]`` on the east edge, 560 um of buffered wire that takes 490 ps of the 706 ps allowed. The slice's scan pins were then moved to the east end of its north edge, which shortens that wire by about 120 um; its effect is measured after the clock tree.

.. code-block:: text

   Startpoint: gen_slice[0].u_slice (rising edge-triggered flip-flop clocked by clk)
   Endpoint: scan_out[1] (output port clocked by clk)
     214.00  214.00 v gen_slice[0].u_slice/scan_out[1] (ucu_slice)
      57.77  271.77 v rebuffer3069/Y (BUFx6f_ASAP7_75t_SL)
     ... 18 more buffers ...
       0.50  703.21 v scan_out[1] (out)
    -470.40  670.60   output external delay
             -32.61   slack (VIOLATED)

The layout picture of the placed top is ``img/ucu_place.png`` and of the placed slice ``img/ucu_slice_place.png``.
