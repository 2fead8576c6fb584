Clock trees and routing of both levels
======================================

Both levels of revision A were taken from placement through the clock tree, routing, fill and GDS. The slice routes first, and the top reads its routed abstract and its timing views for each corner. Slack below is the flow's own, on extracted parasitics, with ``scan_en`` and ``test_mode`` free.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS
     - Hold FF
     - Router violations
     - Cells
     - Hold buffers
     - Insertion at SS
   * - ``ucu_slice``
     - +52.7 ps
     - +5.9 ps
     - 0
     - 25,942
     - 1,566
     - 200 to 236 ps, flops and bank clock pins
   * - ``ucu``
     - -7.8 ps
     - +10.5 ps
     - 0
     - 33,285
     - 9,061
     - trunk 190 to 204 ps to the slice clock pins

The top's setup miss is a path that only the flow times: ``rst_n`` into the ``hclk`` reset synchronizer, whose one-period bound ignores clock latency while the flow's input delay carries the tree's mean arrival. The sign-off modes time the same path without that latency and pass it.

Bank channel
------------

At the planned 15.12 um channel the mirrored banks' M4 pins had no M3 track through them, and the router left 1,699 violations at the bank edges. A channel of 15.096 um left 27 and 15.09 um about 1,800. At 15.102 um every pin lines up with a track and the slice routes clean.

Hold at the top
---------------

The key inputs have a minimum delay of 0 from the mean clock arrival, while the 2,120 staging registers that capture them sit behind clock gates and are clocked 30 to 40 ps after the mean. Those registers made 2,120 of the 2,298 hold misses before repair. With buffers alone the repair took 10,345 cells. The kit's delay cells, which the platform bars, are now allowed during hold repair, which brought a first trial to 6,017, but the rebuilt top with the final slice views needs 9,061. The placed total is therefore 4 x 25,942 + 33,285 = 137,053 cells, well above the planned 113,000, and about a quarter of the top is hold padding. Clocking the staging registers ahead of the mean, by taking them off the clock gates or giving their gated branch an earlier tap, is the fix to try next. It is open.

The pictures are ``img/ucu_slice_route.png`` and ``img/ucu_route.png``.
