Pointer-UCU integration notes
=============================

Pointer-UCU is delivered as one hard macro in each of two outline revisions, A and B, with the same netlist and the same pins on the north, east and west edges. This note covers what the vector core around it must provide. The ports and registers are specified in the interface document (Pointer-UCU interface).

Views
-----

``make handoff`` builds the views of both levels of both revisions from the final layouts, one folder a revision and release: ``build/handoff/a`` and ``build/handoff/b`` for release 1.0, ``build/handoff/a_eco1`` and ``build/handoff/b_eco1`` for release 1.1 (see Release 1.1 below), ``build/handoff/b950`` for release 1.2, and ``build/handoff/a_spare`` and ``build/handoff/b_spare`` for release 1.3. Each folder has a ``MANIFEST.txt`` of files, sizes and checksums. ``make handoff-a``, ``make handoff-b``, ``make handoff-a_eco1``, ``make handoff-b_eco1``, ``make handoff-b950``, ``make handoff-a_spare`` or ``make handoff-b_spare`` builds one. The targets read the final layouts and never rebuild them, so the layouts come first (``make signoff`` builds every level). Release 1.1 changes only the top, so its slice views are those of release 1.0.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``LEVEL/``
     - Made from
   * - GDS
     - ``LEVEL.gds``
     - The final layout, streamed with the kit's layer map; the SRAMs stay empty cells with their LEF pins
   * - LEF abstract
     - ``LEVEL.lef``
     - The final database
   * - Liberty at SS, TT and FF
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - The final database and its parasitics in mode ``func``, one corner a session, from constraints without driving cells; each clock pin carries the unit's insertion delay (``max_clock_tree_path`` and ``min_clock_tree_path``)
   * - Gate netlist
     - ``LEVEL.v``
     - The final database
   * - SPEF for each corner
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - One extraction; the kit has a single rules file, so the three files are the same
   * - SDC by mode
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - The mode's file followed by the level's constraints

``LEVEL`` is ``ucu`` (the unit) or ``ucu_slice`` (the slice, which the unit's views already contain). The chip integrates ``ucu``.

Clock
-----

``clk`` enters at the centre of the north edge and ``hclk`` on the east edge. The unit's own tree reaches every flop and SRAM within 600 ps of the ``clk`` port at the slow corner, with a skew of at most 100 ps.

Either clock may run slower than its rating. ``hclk`` may stop while no transfer is in progress, and ``clk`` while every stream is complete and no core access waits. Both must run while either reset is low.

The unit's clock insertion, as the Liberty views of the final layouts carry it (``report_clock_latency`` in each view's session of ``make handoff``, rising edge, earliest to latest, from the port to the top's registers and, through the slices' own views, to the slices' registers; run r08). The Liberty views carry the insertion as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on each clock pin.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, revision A
     - ``clk``, revision B
     - ``hclk``, A
     - ``hclk``, B
   * - SS
     - 326.2 to 446.2 ps
     - 355.8 to 482.6 ps
     - 99.6 to 116.4 ps
     - 67.8 to 80.3 ps
   * - TT
     - 237.1 to 333.3 ps
     - 257.4 to 362.8 ps
     - 74.8 to 87.7 ps
     - 52.6 to 62.6 ps
   * - FF
     - 185.2 to 268.3 ps
     - 199.4 to 296.2 ps
     - 60.1 to 70.9 ps
     - 43.3 to 51.9 ps

The port budgets count from the mean clock arrival at the unit's own registers, not from the ``clk`` port. For the budgets to hold in silicon, the chip's tree must deliver ``clk`` to the unit's port early by the unit's mean insertion delay relative to the neighbouring registers, so that the unit's registers and the neighbours' are clocked together. The Liberty views give that insertion delay at each corner. A port register clocked ahead of the unit's mean is held to the mean by the sign-off clock check (within 5% of the period) and repaired for hold against it.

Resets
------

``rst_n`` may assert at any time and must stay low for 32 ``clk`` and 16 ``hclk`` cycles. ``hresetn`` is synchronous to ``hclk`` and must stay low for 8 cycles of each clock. Both clocks must run while either reset is low. The two resets are independent: either may be asserted or released first, or alone, since each handshake between the clocks is held idle while either domain is in reset (testbench runs ``reset_fabric``, ``reset_core`` and ``reset_both``). After ``rst_n`` rises the unit clears its tables for 128 to 160 cycles, and the key ports stay not ready until that is done. STATUS.READY tells software when core registers can be read.

Scan
----

``scan_en`` and ``test_mode`` are 0 in functional operation. In the shift mode ``test_mode`` is 1, with ``rst_n`` and ``hresetn`` held high (inactive), and ``scan_en`` is free, so that its paths and every gated register are timed. At the top, ``scan_en`` must settle at every SE pin within one core period of its pin, trees left out, and its hold is timed against each clock. ``test_mode`` at 1 replaces each synchronized reset with its pin. Chains 0 to 7 shift on ``clk`` through the slices, chain 8 on ``clk`` through the top and chain 9 on ``hclk``. ASAP7's scan flop has only an inverted output, so each stage inverts the bit it passes on. The chain lengths and the parity of each chain are written by the scan stitching step of the layout flow.

Power
-----

The unit takes its supply on M9 straps from the processor's bumps, one per rail every 50 um in both directions, each a 16 um pad over three M9 straps of its net, with a row of bumps over every slice's bank row. The drop analysis assumed exactly these bumps, and the chip must provide them:

* VDD bumps at x = 12.205 um + 50 um n and VSS bumps at x = 9.08 um + 50 um n, n = 0 to 11, both at y = 17, 67 and 117 um, measured from the south-west corner of revision A's die (``signoff/bumps_a.toml``, written by ``flow/bumps.py``). Each pad is centred on an M9 strap of its net and also covers the straps 6.25 um to either side, and the analysis feeds each of the three at three points 8 um apart along it.
* Revision B keeps A's coordinate frame: its die runs from y = 9.72 um to 135.72 um, the bumps stand at the same places, and a pad that overhangs B's south edge feeds the straps where it lies over them (``signoff/bumps_b.toml``).

The static drop within the unit is held to 2.5% of the supply at the top and 0.5% in each slice, which leaves the rest of the 3% rail budget to the chip. Every SRAM is counted at 3 mW. At those bumps the final layouts drop 1.47% on VDD and 1.59% on VSS in revision A, and 1.72% and 1.92% in revision B (run r08), in each case at a slice's feed node.

Ordering rules for the consumer
-------------------------------

A stream is complete once both its ``res_last`` beat and its ``spill_last`` marker have been seen. The consumer must never make ``spill_ready`` wait for ``res_last``, or ``res_ready`` wait for ``spill_last``, because a slice can wait on one port while it sends on the other.

Revision B outline
------------------

Revision B is revision A's netlist on a die whose south edge lies 9.72 um further north (568.51 x 126.00 um against 568.51 x 135.72 um), for the memory slice south of the unit that grows in the next stepping. Both are given in A's coordinate frame, B's die running from y = 9.72 um to 135.72 um. The north, east and west edges are kept: every pin there has the same position, layer and size in both revisions, and the spill-out port's pins on the south edge keep their order and spacing and move north with the edge. ``make check-pins`` compares the final layouts and fails on any other change.

Release 1.1
-----------

Release 1.1 puts each slice's spill word count into its end marker: on a beat with ``spill_last`` = 1, ``spill_data[15:0]`` holds the number of that slice's spill words that left the port since its previous marker or the core reset, modulo 65,536 (Pointer-UCU interface, Streams and the drain). A consumer that ignores the field sees no change, since release 1.0 sent 0 there and no other beat, register or timing changes. The change is an ECO on each revision's routed top, so the slices and every pin of release 1.0 stay as they were.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - End marker's ``spill_data``
     - 0
     - bits 15 to 0 the word count, bits 63 to 16 0
   * - Pins, outline, port budgets
     - as above
     - unchanged, in both revisions (``make check-pins``, sign-off ``frozen``)
   * - Scan chain 8
     - 5,311 flops, inverting
     - 5,375 flops, inverting (64 counter flops after ``u_spill_arbiter.last_grant[0]``)
   * - ``clk`` insertion at SS, A
     - 326.2 to 446.2 ps
     - 326.4 to 452.4 ps
   * - ``clk`` insertion at SS, B
     - 355.8 to 482.6 ps
     - 356.3 to 487.5 ps

The insertion at TT and FF of release 1.1 is 237.3 to 335.4 ps and 185.3 to 269.9 ps in A, and 257.8 to 366.1 ps and 199.8 to 298.9 ps in B. ``hclk`` is unchanged. The latest sinks of release 1.1 are the new counter flops (run r09). The chip's tree and the integration of the views otherwise follow the sections above.


Release 1.2: 950 MHz grade on revision B
----------------------------------------

Release 1.2 is release 1.1's function laid out again for a core clock of 1.052 ns (950.6 MHz), on revision B's outline (the plan, section "Release 1.2"). It has release 1.1's footprint on B: the outline, every pin and every port are those of ``ucu_b_eco1`` (``make check-pins`` and sign-off ``frozen``), so the chip's floorplan and routing stay as they are. Its netlist and clock tree are new, so its insertion is its own, and the chip's tree balances to the grade's timing views, not to release 1.1's. ``make handoff-b950`` builds its views in ``build/handoff/b950/``: GDS, LEF, the netlist, Liberty at SS, TT and FF with the insertion on each clock pin, SPEF, and the constraints of each mode, which begin with ``constraints/grade_950.sdc``.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1, B (``ucu_b_eco1``)
     - Release 1.2 (``ucu_b950``)
   * - ``clk`` period
     - 1.176 ns (850 MHz)
     - 1.052 ns (950.6 MHz); ``hclk`` 2.0 ns and scan shift 10 ns as before
   * - Port budgets
     - 470 / 590 / 530 / 900 ps, scan ports 40% of the period
     - unchanged in ps, in both modes; scan ports 40% of 1.052 ns
   * - ``hresetn`` to the core
     - two ``clk`` flops
     - an ``hclk`` flop at the east edge, then two ``clk`` flops: the core leaves the fabric reset one ``hclk`` cycle later, inside the eight-cycle minimum
   * - ``clk`` insertion at SS (views)
     - 356.3 to 487.5 ps
     - 338.4 to 459.2 ps
   * - ``clk`` insertion at TT (views)
     - 257.8 to 366.1 ps
     - 248.1 to 333.5 ps
   * - ``clk`` insertion at FF (views)
     - 199.8 to 298.9 ps
     - 195.1 to 261.1 ps
   * - Mean ``clk`` arrival at the top's registers, SS and FF
     - 435.9 and 248.1 ps
     - 422.1 and 238.3 ps
   * - ``hclk`` insertion at SS (views)
     - 67.8 to 80.3 ps
     - 58.9 to 70.7 ps
   * - Power at the workload, drop
     - 310.7 mW, drop 1.72% VDD / 1.92% VSS
     - 348.6 mW (+12.2%), drop 1.93% VDD / 2.15% VSS, against 2.5%

The insertion ranges are ``report_clock_latency`` in each view's session of ``make handoff`` (earliest to latest, rising edge), and the mean arrivals are the final stage's report ``clock_mean.txt`` of the top (run r10). The mean at TT was not computed; the TT view carries the grade's insertion for the chip's balancing at that corner.


Release 1.3: tapeout databases with spare cells and decap fill
--------------------------------------------------------------

Release 1.3 is release 1.1's function laid out again at 850 MHz in both revisions, as the databases that the masks are made from (the plan, section "Release 1.3"): ``ucu_spare`` with slice ``ucu_slice_spare`` on revision A, and ``ucu_b_spare`` with slice ``ucu_slice_b_spare`` on revision B. Each holds spare cell groups for a later metal-only ECO, and decap cells in its fill. ``make handoff-a_spare`` and ``make handoff-b_spare`` build the views in ``build/handoff/a_spare/`` and ``build/handoff/b_spare/``, with the same files as the other releases (Views, above).

What changes for the chip:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1 (``ucu_eco1``, ``ucu_b_eco1``)
     - Release 1.3 (``ucu_spare``, ``ucu_b_spare``)
   * - Outline, pins, ports, port budgets
     - as above
     - unchanged in each revision: sign-off ``frozen`` holds each top to its release 1.1 footprint, and ``make check-pins`` compares all four edges with release 1.1's
   * - Function, registers, resets
     - release 1.1
     - unchanged: the same patched RTL, proved equal to each final netlist
   * - Netlist
     - release 1.1's ECO netlist
     - synthesized and laid out again; one netlist for both revisions, spares included (B differs from A only by sizes and buffers, held by sign-off ``frozen`` logic)
   * - Scan
     - 10 chains, chain 8 with 5,375 flops
     - 10 chains of the same lengths, in a new order set by revision A's placement and taken by B; no spare flop is in a chain. The test program takes the new order from the views' netlist
   * - Clock insertion
     - as in Release 1.1 above
     - new, in the release 1.3 views (table below); the chip's tree balances to them
   * - Spare cells
     - none
     - 120 groups in the unit (22 in each slice and 32 in the top), listed below
   * - Fill
     - plain fillers
     - decap cells first, plain fillers in the rest. The GDS and the views' netlist hold them; the netlist lists the ``DECAPx*`` cells like the taps and fillers, as physical cells that the kit gives no Liberty view, so a netlist reader treats them as it treats the fillers

The unit's clock insertion in the views of each release, from ``make handoff`` (``report_clock_latency`` in each view's session, rising edge, earliest to latest, from the port to the top's registers and, through the slices' views, to the slices' registers), and the mean ``clk`` arrival at the top's own registers, which the same session prints (``views: mean clk arrival at the registers``). The chip's tree delivers ``clk`` early by that mean (Clock, above).

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, A, release 1.1
     - ``clk``, A, release 1.3
     - ``clk``, B, release 1.1
     - ``clk``, B, release 1.3
   * - SS insertion
     - 326.4 to 452.4 ps
     - 332.0 to 449.7 ps
     - 356.3 to 487.5 ps
     - 349.9 to 470.4 ps
   * - SS mean at the top's registers
     - 377.7 ps
     - 382.3 ps
     - 411.3 ps
     - 404.6 ps
   * - TT insertion
     - 237.3 to 335.4 ps
     - 242.3 to 334.8 ps
     - 257.8 to 366.1 ps
     - 255.2 to 345.8 ps
   * - TT mean at the top's registers
     - 275.9 ps
     - 282.0 ps
     - 300.9 ps
     - 296.8 ps
   * - FF insertion
     - 185.3 to 269.9 ps
     - 190.1 to 269.7 ps
     - 199.8 to 298.9 ps
     - 200.6 to 274.3 ps
   * - FF mean at the top's registers
     - 217.9 ps
     - 224.5 ps
     - 238.2 ps
     - 234.9 ps

``hclk`` reaches the register file in 107.1 to 124.8 ps at SS, 81.0 to 95.0 ps at TT and 65.4 to 77.0 ps at FF in A (release 1.1: 99.6 to 116.4 ps at SS), and in 67.6 to 80.1, 52.1 to 61.9 and 42.7 to 51.0 ps in B (release 1.1: 67.8 to 80.3 ps at SS); two spare flops on ``hclk`` are among its sinks. The release 1.1 figures come from the same command on release 1.1's final layouts, which build byte for byte as released. All figures are from run r11.

Spare groups
~~~~~~~~~~~~

Each group has 13 cells, named ``spare_NN_ROLE``: two ``INVx2``, two ``NAND2x1``, two ``NOR2x1``, an ``AOI22x1``, an ``OAI22x1``, an ``XOR2x1``, a ``BUFx4``, an ``SDFHx1`` flop, a ``TIELOx1`` and a ``TIEHIx1``. Every gate input and the flop's data, scan-in and scan-enable are on the group's ``TIELO`` net (``spare_NN_tie``), the ``TIEHI`` output is open for the ECO to use, and every output is open. The flop's clock is on the ungated tree of its region's clock. The groups have the same names and clocks in both revisions, so that the netlists are equal, but each revision places them from its own logic: the region groups lie near the same registers in both, and a reach group of one name may lie elsewhere in B than in A.

.. list-table::
   :header-rows: 1

   * - Level
     - Region (groups)
     - Reach groups
     - Total
   * - Slice (each of four)
     - sequencer and spill merge (2), carry merge (1), compaction (1), bank router (2), the T1 loop's forward registers of each bank pair, ``forward01``, ``forward23``, ``forward45`` and ``forward67`` (1 each)
     - 12
     - 22
   * - Top
     - AHB-Lite register file and its synchronizers, on ``hclk`` (2), staging (4), drain stages (4), spill queues (4), read arbiter (1), statistics counters (2), spill-out stages (2)
     - 13, in every channel that holds logic, the centre channel down to the south edge included
     - 32

Every logic cell of a slice lies within 25 um of a complete group, and every logic cell of the top within 40 um (worst 19.75 and 38.76 um in A, 18.88 and 38.05 um in B). The spare report of each level lists every group with its cells, places, clock net and ties: ``build/flow/LEVEL/reports/spares_final.txt``, made by ``checks/spare_report.py`` from the final DEF (``make spare``). A metal-only ECO takes its cells from there.

Release 1.4: metal-only ECO on the tapeout tops
-----------------------------------------------

Release 1.4 is the next stepping of both revisions' tops, ``ucu_eco2`` on revision A and ``ucu_b_eco2`` on revision B, on release 1.3's slices (the plan, section "Release 1.4"). Only metal and via layers change. ``make handoff-a_eco2`` and ``make handoff-b_eco2`` build the views in ``build/handoff/a_eco2/`` and ``build/handoff/b_eco2/``, with the same files as the other releases (Views, above); the slices' views are release 1.3's.

What changes for the chip:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3 (``ucu_spare``, ``ucu_b_spare``)
     - Release 1.4 (``ucu_eco2``, ``ucu_b_eco2``)
   * - Function
     - ``spill_data[63]`` is 0; ID reads 0x55430001
     - ``spill_data[63]`` is the end marker flag and equals ``spill_last`` in every ``clk`` cycle; ID reads 0x55430002 (doc/interface.rst). Every other register, port and reset is unchanged
   * - Timing views
     - ``spill_data[63]`` is a constant, with no arc
     - ``spill_data[63]`` has a ``rising_edge`` arc from ``clk``, like ``spill_last``, and meets the spill-out port's 530 ps budget in both modes
   * - Outline, pins, ports, LEF
     - as in Release 1.3
     - unchanged: sign-off ``frozen`` holds each top's pins, outline and ports to release 1.3's, and ``make check-pins`` compares all four edges
   * - Base layers, cells, fill, scan chains
     - as in Release 1.3
     - unchanged: no cell is added, moved or resized (sign-off ``frozen`` ``base_layers``); the port's tie cell stays in place with its output open
   * - Clock tree and insertion
     - as in Release 1.3
     - unchanged in A; in B three clock leaf nets were rerouted around the new wires, and the views' insertion and mean arrival moved by at most 0.1 ps
   * - Masks
     - -
     - new masks for M1 to M7 and V1 to V6 (``make mask-list``, ``build/checks/masks/LEVEL/masks.txt``, with the 10 um windows that each layer's changes touch); V0 and the layers below M1, V7 to V9, M8, M9 and the pad layers are release 1.3's

Spares used and left
~~~~~~~~~~~~~~~~~~~~

The change uses six spare cells in each revision, the same instances in both (``eco/eco2_changes.txt``, and ``build/flow/LEVEL/reports/eco2_changes.txt`` as made):

.. list-table::
   :header-rows: 1

   * - Group (region)
     - Cells used
     - For
     - Left
   * - ``spare_18`` (``spill_out``)
     - ``inv0``, ``buf``
     - the marker register's ``QN`` inverted and buffered to ``spill_data[63]``
     - 11 cells: ``inv1``, both NANDs and NORs, AOI, OAI, XOR, the flop and both ties
   * - ``spare_01`` (``registers``, on ``hclk``)
     - ``inv0``, ``inv1``, ``nor0``, ``nor1``
     - the read data register's bits 0 and 1 with the ID read's load term taken out of bit 0 and put into bit 1
     - 9 cells: both NANDs, AOI, OAI, XOR, ``buf``, the flop and both ties

The other 30 groups of each top are complete and free, inputs tied, outputs open and marked do-not-touch as in release 1.3, and every logic cell of each top still lies within 40 um of one (worst 38.76 um in A, 38.05 um in B). The used cells are not marked, so a later change may rewire them. ``build/flow/LEVEL/reports/spares_final.txt`` lists every group with its state, and ``reports/spare_marks.txt`` the marks.

Release 1.5: six-entry spill queues
-----------------------------------

Release 1.5 replaces the delivered levels with new layouts in the same footprints (the plan, section "Release 1.5"): ``ucu_15`` with slice ``ucu_slice_15`` on revision A and ``ucu_b_15`` with slice ``ucu_slice_b_15`` on revision B, with release 1.4's function, and ``ucu_b950_15`` with slice ``ucu_slice_b950_15`` for the 950 MHz grade, with release 1.1's function. ``make handoff-a_15``, ``make handoff-b_15`` and ``make handoff-b950_15`` build the views in ``build/handoff/a_15/``, ``build/handoff/b_15/`` and ``build/handoff/b950_15/``, with the same files as the other releases (Views, above).

What changes for the chip:

.. list-table::
   :header-rows: 1

   * - Item
     - Releases 1.2 and 1.4
     - Release 1.5
   * - Function
     - Each bank's spill queue has five entries, and a slice's key port can stop for a cycle while one or two of its banks spill at or below the spill-out port's rate
     - Six entries; the key ports stay ready while the unit makes at most n spill words and end markers in any n consecutive cycles (doc/interface.rst, Throughput). Registers, ports, ID and the end marker are those of the release replaced
   * - Outline, pins, ports, LEF
     - -
     - The footprint of the level replaced: sign-off ``frozen`` holds each level's pins, outline and ports to it, and ``make check-pins`` compares all four edges
   * - Netlist, clock tree, scan chains, spares, masks
     - -
     - New at every level, so the chip's tree balances to release 1.5's timing views and every mask is new. The scan chains keep their ports and their domains, and their lengths are in ``build/flow/LEVEL/reports/scan_chains.txt``
   * - Shift mode constraints
     - ``scan_en`` held at 1 at the port
     - ``scan_en`` free, so every gated register is timed in shift; at the top its setup is bounded by one core period from the pin to every SE pin, leaving out the trees, and its hold is timed in each clock domain (``constraints/ucu_shift_scan_en.sdc``, last in the hand-off's ``ucu_shift.sdc``)
