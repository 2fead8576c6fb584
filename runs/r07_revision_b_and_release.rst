Final layouts of both revisions: logic kept through repair, revision B, and what is open
=========================================================================================

Revision B lays out revision A's synthesized netlist and scan chain order on a die whose south edge lies 9.72 um further north: the slice die is 131.76 x 81.00 um (10,673 um2, 56.3% at the floorplan) and the unit die 568.51 x 126.00 um (71,633 um2), given in A's coordinate frame (y from 9.72 to 135.72 um). This record holds the final layouts of both revisions and their sign-off runs, and says what did not run.

Logic kept through repair
-------------------------

The first whole sign-off run of the revision B slice failed ``frozen``:

.. code-block:: text

   FAIL  frozen       2 of 3 items passed
         fail logic: 2185 changes: g_bank[0].u_bank.forward_entry[32] (its logic differs from remap4213.Y,
         remap4308.Y and 1 more on), ...

Repair had rebuilt cones of logic (the ``remap`` cells, 1,200 of them in the slice by detailed placement) one way in A and another in B, which the frozen logic does not allow: only sizes, buffers, inverter pairs, cloned gates and swaps of like pins may differ. Repair now keeps the synthesized logic at every level (``set_opt_config -keep_logic 1`` when each stage loads its design, flow/load.tcl), and all four levels were laid out again. The slice's flow setup fell from +64.4 to +46.4 ps and no ``remap`` cell is left; the slice B ``frozen`` check then passed with 0 changes in logic, ports and pin order.

Sign-off of the final layouts
-----------------------------

Each run was made on the development build with ``--record``, one at a time:

.. code-block:: text

   ucu_slice    SIGNOFF PASS ucu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
                figures: ... cell_area_um2=4310.2 power_mw=70.81 setup_slack_ns=0.060567 hold_slack_ns=0.008813
                ir: drop/VDD 0.19171 %, drop/VSS 0.20771 % (at most 0.5)
   ucu          SIGNOFF PASS ucu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
                figures: ... die_area_um2=77158 power_mw=309.67 setup_slack_ns=0.046705 hold_slack_ns=0.010069
                ir: drop/VDD 1.9874 % at gen_slice[3].u_slice (497.448, 46.257), drop/VSS 2.121 % (at most 2.5)
                mutants: 90 % (27 of 30), control 95 % (19 of 20)
   ucu_slice_b  SIGNOFF PASS ucu_slice_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
                figures: ... die_area_um2=10673 power_mw=70.909 setup_slack_ns=0.06034 hold_slack_ns=0.009474
                ir: drop/VDD 0.198 %, drop/VSS 0.25443 % (at most 0.5); frozen: 0 changes (logic, ports, pin_order)
   ucu_b        SIGNOFF FAIL ucu_b (not signed off): 28 passed; failed: ir, slack
                fail setup/func/SS: -0.075694 ns, scan_in[0] to gen_slice[0].u_slice/scan_in[0]; 2 of 12060 endpoints miss
                fail output_setup/func/SS: -0.025325 ns, gen_slice[0].u_slice/scan_out[0] to scan_out[0]; 2 of 247 miss
                fail drop/VSS: 2.5316 % (at most 2.5), 17.7 mV at gen_slice[0].u_slice (71.064, 50.193); VDD passed

The DRC deck drew 36 of the slice's 140 windows and 160 of the top's 798 in each whole run.

Flat timing
-----------

On revision A's final layouts every own check passed, each run on its own (``make check-floorplan check-vt check-flat check-scan check-xcheck REV=a`` and ``make check-pins``): the floorplan check with 0 misses, SLVT 4.8% of the unit, flat timing in both modes, all ten scan chains flushed (``SCAN PASS: 10 chains flushed``), and no control output unknown after the resets on the RTL and on the flat netlist (``XCHECK PASS``, key ports ready 132 cycles after reset). On revision B, ``check-flat`` fails as below; its other checks were not run on the final layouts.

``make checks`` flat timing on the final layouts (both netlists with their parasitics, the four slices by instance):

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - ``func`` setup at SS
     - +46.5 ps
     - -63.7 ps (FAIL, scan ports)
   * - ``func`` hold at FF
     - +7.4 ps
     - +9.0 ps
   * - ``shift`` setup, hold
     - +880.5 ps, +7.4 ps
     - not finished
   * - ``clk`` insertion, skew at SS
     - 461.4 ps, 74.3 ps
     - 507.7 ps, 75.7 ps
   * - ``hclk`` insertion, skew at SS
     - 132.5 ps, 1.2 ps
     - 126.5 ps, 1.2 ps
   * - SLVT share of the unit
     - 4.8%
     - 4.7%

The worst flat paths:

.. list-table::
   :header-rows: 1

   * - Revision, check
     - Start
     - End
     - Slack
     - Where
   * - A, setup SS
     - ``gen_slice[2].u_slice/u_run_hash.head_q[6]``
     - ``u_compact.out_passes_without_last[2]``
     - +46.5 ps
     - Inside each slice, its northern half
   * - A, setup SS
     - ``hresetn``
     - ``u_fabric_reset_sync.meta``
     - +51.8 ps
     - East edge to the north strip above slice 3
   * - A, hold FF
     - ``gen_slice[1].u_slice/g_bank[6].u_bank.forward_entry[31]``
     - ``g_bank[7].u_bank.update_index[5]``
     - +7.4 ps
     - A bank pair's channel in each slice
   * - B, setup SS
     - ``scan_in[0]``
     - ``gen_slice[0].u_slice/g_bank[1].u_bank.forward_entry[1]``
     - -63.7 ps
     - East edge to slice 0 at the west end, about 560 um
   * - B, setup SS
     - ``gen_slice[0].u_slice/u_input.spare_vector[77]``
     - ``scan_out[0]``
     - -22.3 ps
     - Slice 0 back to the east edge
   * - B, hold FF
     - ``gen_slice[2].u_drain_stage.u_buffer.main_data[81]``
     - ``spare_data[10]``
     - +8.7 ps
     - North strip above slice 2

In A the latest ``clk`` sink is ``gen_slice[2].u_drain_stage.u_buffer.spare_data[12]`` at 461.4 ps and the earliest ``gen_slice[1].u_slice/g_bank[2].u_bank.update_count[1]`` at 387.2 ps (late arrivals at SS). In B's first layout with the logic kept, the drain stage above slice 2 was the outlier: its spare gate's leaf buffers drive long wires, and its registers were clocked up to 538.0 ps, 50 ps after the other drain stages, for a skew of 113.4 ps, although the placement estimate at the tree stage put them within 7 ps of the slices' mean. B's configuration now moves that stage's gates up a level (flow/ucu_b.cfg.tcl); the skew is 75.7 ps, with the latest sink the same register at 507.7 ps.

B's setup miss is on the scan ports, which sit on the east edge while slice 0's chains start and end at the west end. The functional constraints time them at the core clock, and in A the same paths meet it. It is open, with no repair tried yet.

Placed cells
------------

.. list-table::
   :header-rows: 1

   * - Class
     - ``ucu_slice`` A
     - ``ucu`` A
     - ``ucu_slice_b``
     - ``ucu_b``
   * - Synthesized logic
     - 15,156
     - 10,562
     - 15,156
     - 10,575
   * - Scan flops
     - 6,672
     - 5,368
     - 6,672
     - 5,368
   * - Clock tree
     - 396
     - 303
     - 426
     - 349
   * - Timing repair
     - 1,258
     - 8,809
     - 1,649
     - 10,791
   * - Port buffers
     - 444
     - 1,331
     - 444
     - 1,326
   * - Hold repair
     - 1,511
     - 6,435
     - 1,303
     - 7,177
   * - Taps and ties
     - 2,454
     - 6,369
     - 2,292
     - 6,009
   * - Total
     - 27,891
     - 39,177
     - 27,942
     - 41,595

The unit has 150,741 placed cells in A and 153,363 in B, against the planned 113,000: 33% and 36% over. The excess lies in the top's timing repair along the 568 um strip, its hold cells on the key inputs (r06), and taps and ties on all five levels.

Pin comparison
--------------

``make check-pins`` on the final layouts:

.. code-block:: text

   ucu_slice: build/flow/ucu_slice/6_final.def against build/flow/ucu_slice_b/6_final.def
   pins of A by edge: north 474, supply 2
   pins: PASS
   ucu: build/flow/ucu/6_final.def against build/flow/ucu_b/6_final.def
   die A: (0 0) (568512 135720)
   die B: (0 9720) (568512 135720)
   pin             edge A  layer A  size A         x A     y A     edge B  layer B  size B         x B     y B
   spill_data[0]   S       M5       24x84          285120  135636  S       M5       24x84          285120  125916
   pins of A by edge: east 110, north 1070, south 69, supply 2, west 133
   pins: PASS

Every west and east pin of the top lies within 43.92 um of the north edge, well above B's south edge. The self-test (``make check-pins-selftest``, on the layouts before the logic was kept) rejected each of three bad copies of B's DEF with its own fault:

.. code-block:: text

   FAULT pin key0_data[2]: north pin at (10752, 0) in A, (10800, 0) in B
   FAULT south edge: order differs at place 1, spill_data[63] in A, spill_data[20] in B
   FAULT south edge: spacing spill_data[34] to spill_data[28] 32 in A, 96 in B

Hand-off views and DRC draws on the earlier layouts
---------------------------------------------------

On the layouts before the logic was kept, ``make handoff`` built both revisions' views (22 files a revision, each folder with a manifest) and the clock insertion that doc/integration.rst quotes. Further DRC draws on those layouts all passed: slice A seeds 2 and 3, slice B seed 2 (36 windows each); with the whole run's draw, seed 2 brought slice A's coverage to 53 of 140 windows (``make report-drc``). None of this was repeated on the final layouts.

Mutant survivors at the top
---------------------------

.. list-table::
   :header-rows: 1

   * - Number
     - Mutant
     - Why no port can show it
   * - 11
     - A constant bit inverted in one bank's ``BANK_W'(bank) >= turn`` in a slice's spill merge
     - It changes which waiting bank queue the round robin serves first; every queue is still served, in an order that the specification leaves to the order in which the words leave the banks.
   * - 19
     - The spill arbiter's ``last_grant`` reset to 2 in place of 3
     - The first grant after reset goes to slice 3 in place of slice 0. The order of words of different slices on the spill port is free (Pointer-UCU interface, Ordering).
   * - 22
     - One bank's ``saturated`` stuck at 0 in a slice's SATURATED flag
     - A count saturates after 2^31 - 1 updates of one entry, about 2.5 s at 850 MHz, which no simulation of this bench's length reaches.
   * - 92
     - A counter's clock-gate enable stuck on
     - The counters add their increments, all 0 without an event, so the registers keep their values either way; only the clock power changes.

What was not run
----------------

- ``ucu_b`` fails sign-off on the final layout: the scan ports' setup to and from slice 0 (the same paths as the flat miss) and the drop on VSS, 2.53% at slice 0's feed node, where B's shorter die leaves the southern row of bumps overhanging its edge (``signoff/bumps_b.toml``). Neither has been worked on yet. B's flat ``shift`` timing had not finished.
- ``make signoff`` from a clean checkout: a first run showed that ``--release`` refuses ``--record`` ("SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own"); a second was stopped when B's ``frozen`` failure above meant laying every level out again. Its final layouts equalled the development build's byte for byte (DEF, GDS and netlist of all four levels), before that change.
- ``signoff run --release`` on any level, and release 1.0.
- The hand-off views and further DRC draws on the final layouts.
