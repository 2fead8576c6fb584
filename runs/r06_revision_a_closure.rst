Revision A on the 50% outline: drop, hold padding and margins
=============================================================

Both levels of revision A were laid out again on the outline that the specification's utilization gives (doc/plan.rst, Floorplan): the slice die is 131.76 x 90.72 um (11,953 um2, 50.0% at the floorplan) and the unit die 568.51 x 135.72 um (77,159 um2). This record covers the fixes that took the unit to sign-off on that outline, each at its cause: the top's supply mesh, the hold padding at the key inputs, the flat unit's input hold, and the slice's scan inputs. The figures in this record are those of the development layouts that decided each fix. After them, revision B's first whole run showed that repair had rebuilt logic differently in the two revisions, so repair now keeps the synthesized logic at every level and both revisions were laid out again (r07). The final figures of both revisions, and the sign-off runs of record, are in r07.

Development sign-off
--------------------

Both levels were signed off on the development build with their figures recorded, the slice first:

.. code-block:: text

   PASS  ir           2 of 2 items passed
                      drop/VDD 0.21786 % (at most 0.5); drop/VSS 0.29929 % (at most 0.5)
   PASS  goals        die_area_um2 11953 (at least 11834, at most 12073)
   SIGNOFF PASS ucu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=70.712 setup_slack_ns=0.077444 hold_slack_ns=0.008877 ...

   PASS  ir           2 of 2 items passed
                      drop/VDD 1.986 % (at most 2.5), 13.9 mV at gen_slice[3].u_slice (497.448, 46.257)
                      drop/VSS 2.1181 % (at most 2.5), 14.8 mV at gen_slice[0].u_slice (71.064, 45.873)
   PASS  clocks       port_skew/func/SS/clk 0.032798 ns (at most 0.0588), gen_slice[3].u_staging.main_data[123]
                      at 0.4294, mean 0.4622; 0 of 2380 port registers over
   PASS  goals        die_area_um2 77158 (at least 75615, at most 78701)
   SIGNOFF PASS ucu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=309.27 setup_slack_ns=0.056854 hold_slack_ns=0.007776 ...

Drop at the top
---------------

The first whole run of the top (r05) read 11.0% on VDD and 9.6% on VSS against 2.5%. The mesh was derived again from the current it carries (doc/plan.rst, Power and IR drop) and each attempt was measured with the sign-off command's own drop, with each slice at the 70.7 mW of its own run (``[power] macro_mw.ucu_slice`` in a trial configuration for ``--only ir`` runs, since a run of ``ir`` alone counts a slice at its Liberty power, which is none).

.. list-table::
   :header-rows: 1

   * - Mesh
     - VDD
     - VSS
     - Where the drop builds up
   * - r05: M7 0.544 um at 10.8 um, M8 1.6 um at 27 um, M9 1.6 um at 50 um
     - 11.0%
     - 9.6%
     - Over the slices, in the M8 and M9 sheet between bumps and at the slices' feed nodes
   * - Attempt 1: M8 and M9 2.0 um at 6.25 um a net, M7 as before
     - 4.4%
     - 4.0%
     - Only at the slices' feed nodes: every node more than a few um from them stayed within 5.4 mV (0.8%)
   * - Attempt 2: attempt 1, and over the slices M7 0.544 um at 2.16 um a net with a V6 array at every crossing of the slices' M6 straps
     - 2.0%
     - 2.1%
     - At the feed nodes, now entering each M6 strap through several crossings
   * - Attempt 3: as attempt 2 with M7 0.288 um at 1.44 um over the slices (more crossings, 20% of the track in copper in place of 25%)
     - 2.29%
     - 2.21%
     - As attempt 2; the narrower straps cost more than the extra crossings gained

Attempt 1's analytic estimate of the spreading part, 0.19 J L2 R = 5.0 mV, matched the 5.4 mV seen away from the feed nodes. Attempt 2 is kept: it routes clean and meets timing. Attempt 3 also routed clean (0 violations; flow setup -17.9 ps on the flow-only ``hresetn`` path), and was measured from a trial folder (``--only ir``, 2.2871% on VDD at ``gen_slice[3].u_slice`` (497.448, 46.257)).

On the final layout the drop was read from ``ir/VDD.voltage.csv`` and ``ir/VDD.current.csv`` of the top's development run. The worst node is the feed node of slice 3's M6 strap at (497.448, 46.257), 13.9 mV. Beyond 2 um from it the worst node reads 11.1 mV (1.58%), the 99th percentile of the 704,801 nodes 3.3 mV and the median 0.8 mV; three nodes exceed 1%. Within 6 um of the worst node the largest currents are 2.5 to 2.9 mA through the V6 arrays into the M7 straps at y = 40.857, 46.257 and 51.657 (the crossings above and below the node), and 3.0 to 3.2 mA along the M8 straps at y = 43.5 and 49.8 toward the M9 straps. So the drop builds up in the last few um: M8 to V7 to the M7 straps, and the V6 arrays where one strap's current enters the slice. No ``tool:`` row was needed, since the figure passes.

Hold padding at the key inputs
------------------------------

In r03 about 9,000 of the top's cells were hold buffers on the 2,120 staging registers, which sit behind clock gates and were clocked 30 to 40 ps after the mean arrival that the port budgets count from. Three changes took that apart, each at its cause:

* The key inputs' port buffers are the kit's largest delay cell, ``HB4xp67``, held with dont-touch, so one cell gives the 40 ps that took four plain buffers.
* Each staging gate moves up its branch of the tree, a buffer at a time, until its registers meet the slices' mean arrival at SS (the slice's clock pin and its own layout's mean insertion, written to ``reports/clock_mean.txt`` by its final stage), and back down a level if they lead it by more than 25 ps. Slice 3's gates went up one level (18 ps ahead), the others stayed (-4.2 to +4.6 ps). Moving the other gates as well loaded the trunk and made the drain stages' registers later still, and a lead target of 10 ps put the unit's skew at 98 ps.
* The flat unit counts the key inputs' budgets from its reference register, the register nearest the mean over all the unit's registers, the slices' included. At FF that register is clocked 20 ps earlier than the top's own reference (225.4 against 245.1 ps, at ``key0_data[94]``), because the top's trunk is wire-bound and scales less between corners than the slices' trees. With the constraints' 8 ps of hold uncertainty and a repair margin of 18 ps on every path, the flat unit still missed input hold by 5.3 ps (TNS -805 ps). The flow now gives the 2,132 staging registers a hold uncertainty of 28 ps, so that repair covers the flat unit's reference, and the repair margin is back at 10 ps; sign-off reads the constraints as they are. ``hold_buffer_percent`` stays at 20: the repair needs 16% of the top's cells.

.. list-table::
   :header-rows: 1

   * - Top, revision A
     - r03
     - Gates aligned, margin 18 ps everywhere
     - Gates aligned, margin 10 ps, 28 ps uncertainty at staging (kept)
   * - Hold cells at the top
     - 9,061
     - 3,025
     - 6,062
   * - Flat ``func`` hold at FF
     - +2.8 ps (r05)
     - -5.3 ps
     - +3.7 ps
   * - Flat ``clk`` skew at SS
     - 95.4 ps (r05)
     - 84.4 ps
     - 68.1 ps

The kept setting has 3,037 more hold cells than the wider margin everywhere, most of them one delay cell on a key input bit, and the flat hold it buys is real: the flat unit, not the top against the slice's view, is how the unit meets its neighbours.

Placed cells
------------

By instance name and master in the final DEFs (``make report-cells``):

.. list-table::
   :header-rows: 1

   * - Class
     - ``ucu_slice`` (each)
     - ``ucu``
   * - Synthesized logic
     - 14,866
     - 9,555
   * - Scan flops
     - 6,672
     - 5,368
   * - Clock tree
     - 371
     - 376
   * - Timing repair
     - 1,318
     - 9,562
   * - Port buffers
     - 446
     - 1,331
   * - Hold repair
     - 1,486
     - 6,062
   * - Taps and ties
     - 2,454
     - 6,369
   * - Total
     - 27,613
     - 38,623

The unit has 4 x 27,613 + 38,623 = 149,075 placed cells against the planned 113,000, 32% over. The slices' synthesized logic and scan flops come to 21,538 a slice; most of the excess is the top's timing repair (9,562 cells, mostly buffers on the 568 um strip's long wires between the staging, the drain chain and the spill buffer), its hold repair (6,062), and taps and ties on all five levels (16,185).

Margins
-------

Flat timing of the unit (``make checks``, both netlists with their parasitics, the four slices by instance):

.. list-table::
   :header-rows: 1

   * - Figure
     - r05 (48.3% outline)
     - Revision A, 50%
   * - ``func`` setup at SS
     - +4.4 ps
     - +59.9 ps
   * - ``func`` hold at FF
     - +2.8 ps
     - +3.7 ps
   * - ``shift`` setup, hold
     - +852.1 ps, +3.2 ps
     - +857.5 ps, +4.8 ps
   * - ``clk`` insertion, skew at SS
     - 517.7 ps, 95.4 ps
     - 525.5 ps, 68.1 ps
   * - ``hclk`` insertion, skew at SS
     - 81.8 ps, 3.8 ps
     - 124.5 ps, 1.1 ps

The worst flat paths:

.. list-table::
   :header-rows: 1

   * - Check
     - Start
     - End
     - Slack
     - Where
   * - Setup, SS
     - ``hresetn``
     - ``u_fabric_reset_sync.meta``
     - +59.9 ps
     - East edge to the north strip above slice 3 (496.2, 94.2)
   * - Setup, SS
     - ``gen_slice[1].u_slice/u_run_hash.head_q[6]``
     - ``u_compact.out_passes_without_last[3]``
     - +64.5 ps
     - Inside each slice, its northern half
   * - Hold, FF
     - ``spill_ready``
     - ``u_spill_port.main_valid``
     - +3.7 ps
     - South end of the centre channel (285.1, 80.2)
   * - Hold, FF
     - ``gen_slice[2].u_slice/u_compact.out_slot_key[9]``
     - ``u_run_hash.out_lanes[240]``
     - +7.7 ps
     - Inside each slice
   * - Hold, FF
     - ``scan_in[9]``
     - ``u_regs.access_index[3]``
     - +8.8 ps
     - East edge, register port

The latest ``clk`` sink is ``gen_slice[3].u_drain_stage.u_buffer.spare_data[115]`` at 525.5 ps and the earliest ``gen_slice[1].u_slice/u_merge.out_slot_key[189]`` at 457.3 ps (late arrivals at SS).

Slice scan inputs
-----------------

With the scan chains ending in the north (r05's fix for the top's chains), each slice chain starts in the bank row, 90 um from its ``scan_in`` pin, and the slice's sign-off run missed hold by 4.2 ps at ``scan_in[1]`` with a plain port buffer. The slice's scan inputs now get the same delay cell as the top's key inputs. The slice's run then gave hold +8.9 ps and setup +77.4 ps.

Mutant survivors
----------------

Each level draws 30 mutants over all modules and 20 in control logic. The killed ones include the two that the previous records left: the top's test-mode reset bypass (a STATUS test in ``reset_core``) and the slice's per-bank carried runs (``contention``). The survivors that remain, and why no port can show them:

.. list-table::
   :header-rows: 1

   * - Level, number
     - Mutant
     - Why no port can show it
   * - ``ucu_slice`` 3
     - ``clear_done`` inverted in ``st_ready_next = !clearing || clear_done``
     - It opens the slice's input during the table clear and closes it in the clear's last cycle. The top's staging buffer keeps the key port not ready until its slice has finished clearing (R14), so no vector reaches the slice then; the first vector enters the slice one cycle later, which no specified output timing fixes.
   * - ``ucu_slice`` 11
     - The reset of one sort stage's ``valid`` lost
     - During the 32 cycles of the shortest reset the stage's clock gate is forced on and the stage takes the previous stage's reset ``valid``, so it is 0 when reset ends either way.
   * - ``ucu_slice`` 99
     - Bit 0 of the spill merge's next ``turn`` inverted
     - It changes only which waiting bank queue is served next. Every queue is still served, and the specification leaves the order of one slice's spill words across banks to the order in which they leave the banks (Pointer-UCU interface, Ordering).
   * - ``ucu_slice`` 102
     - Bit 2 of a spill queue's read pointer stuck at 0 in ``pointer + 1``
     - The five-entry queue's pointer has bit 2 set only at entry 4, where ``advance`` returns 0 without the sum, so no reachable state changes. The command's proof did not settle within its minute because it needs the invariant that the pointer stays below 5.
   * - ``ucu`` (see the top's run)
     - listed in r07 with the run of record
     -

None of them is put under ``[[mutants.keep]]``: that key takes a whole module out of the draw, and the draw is not changed to remove a survivor.

What was not run
----------------

The SRAMs have typical timing and no power model, so their timing and the drop are estimates. The DRC deck judges a fifth of the windows in one draw; the further draws are in r07. Attempt 1's figure is from a trial layout of that session, whose databases are not kept; attempts 2 and 3 were measured again on the current flow.
