Top sign-off and the unit's own checks
======================================

The first whole sign-off run of the top (revision A) passed 24 checks and failed five: structure, crossings, ir, drc and levels. Four of them had causes that were fixed and checked the same day. The drop at the top is open.

.. code-block:: text

   FAIL  structure    fail constant_output: 1 constant outputs not listed ...: spill_data[63]
   FAIL  crossings    fail reset/rst_n: rst_n reaches gen_slice[0].u_drain_stage.u_buffer.u_main_gate.u_icg.ENA,
                      which is no flip-flop ... and 849 more
                      fail synchroniser/hresetn: hresetn to u_regs.hrdata[0]: stage 1 of 2 (u_regs.hrdata[0]) must
                      feed one flip-flop of its own clock and nothing else ...
   FAIL  ir           fail drop/VDD: 11.005 % (at most 2.5), 77 mV at gen_slice[3].u_slice (497.448, 46.257)
                      fail drop/VSS: 9.5771 % (at most 2.5), 67 mV at gen_slice[0].u_slice (71.064, 45.873)
   FAIL  drc          fail rule/M4.W.3: 1342 of 'M4 vertical width may not be an even integer multiple of its
                      minimum width' ... stock blocks have none
   FAIL  levels       fail ucu_slice: build/signoff/ucu_slice/report.json says PASS, but changed since:
                      rtl/common/ucu_reset_sync.sv
   figures: power_mw=310.2 setup_slack_ns=0.038938 hold_slack_ns=0.010026 exceptions=12 excepted_endpoints=1900
   SIGNOFF FAIL ucu (not signed off): 24 passed; failed: structure, crossings, ir, drc, levels

Causes and fixes
----------------

``spill_data[63]`` is 0 by the spill word's format and is now listed as a constant output.

The reset check found ``rst_n`` reaching the core's registers in ``func`` although ``test_mode`` is held at 0 there. Synthesis had written the reset synchronizer's test-mode mux as an OA222 whose redundant third term joins ``rst_n_in`` and the synchronized reset, and case analysis can't block that term. The bypass is now an INV and an AO22 from the kit, instantiated in the wrapper. The ``hresetn`` crossing entry had taken every register that ``hresetn`` resets in the ``hclk`` domain for a synchronizer. It now names only the core domain's synchronizer. A top rebuilt with both changes passes ``structure`` and ``crossings`` (``--only structure,crossings``).

The M4.W.3 markers lay over the slices' banks. The slice's first fix for its own drop (r04) used 0.216 um M5 straps over the macros, whose M4 via enclosures have a width that the deck forbids. The slice's own run had drawn no window there. The straps now keep the core's 0.12 um width at a 0.96 um pitch, the slice's drop stays at 0.31%, and the deck passes on another draw of windows (``--seed 2``). ``levels`` failed only because the reset synchronizer, which the slice's file list also names, changed after the slice's run. The slice was run again on the final RTL and layout and gave ``SIGNOFF PASS ucu_slice: 28 passed``.

Final run
---------

With the fixes in, the slice was run again (``SIGNOFF PASS ucu_slice: 28 passed``) and then the top, with its figures recorded:

.. code-block:: text

   PASS  crossings    9 of 9 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 160 of the die's 798 windows; --seed draws others
   PASS  levels       1 of 1 items passed
   PASS  goals        1 of 1 items passed
   FAIL  ir           fail drop/VDD: 11.007 % (at most 2.5), 77 mV at gen_slice[3].u_slice (497.448, 46.257)
                      fail drop/VSS: 9.5747 % (at most 2.5), 67 mV at gen_slice[0].u_slice (71.064, 45.873)
   figures: bench_vectors_per_cycle=1 synth_cells=15525 cell_area_um2=4167.4 power_mw=309.52
            setup_slack_ns=0.016888 hold_slack_ns=0.009627 exceptions=12 excepted_endpoints=186
   SIGNOFF FAIL ucu (not signed off): 28 passed; failed: ir

The run read the pending list before the drop's row was added to it, so the drop shows as FAIL rather than OPEN.

Drop at the top
---------------

The drop is 11.0% on VDD and 9.6% on VSS, against the top's 2.5%. Power is 310 mW, of which each slice counts with the 70.75 mW of its own run. The analysis hangs each slice's 101 mA on a single node of one of its M6 straps, at the slice's centre, so the current reaches it through the few V6 and V7 arrays around that point. A slice also draws 5.7 W/mm2, where the plan estimated 1.7 W/mm2 for its SRAMs alone. A denser top mesh (M7 at a 5.4 um pitch, M8 at 13.5 um and M9 straps of 3.2 um) routed clean with no loss of timing, but a trial of its drop counted the slices at their Liberty power only, so it proved nothing, and it was not kept. The next step is to run the drop with the slices' full power on that mesh, and to judge how much of the figure comes from the single feed node.

The project's own checks
------------------------

``make checks`` passed on the layout of the final run: flat ``func`` setup +4.4 ps at SS and hold +2.8 ps at FF, ``shift`` setup +852.1 ps and hold +3.2 ps, with both levels' netlists and parasitics and the four slices by instance; ``clk`` insertion 517.7 ps and skew 95.4 ps at SS over every flop and SRAM clock pin, ``hclk`` 81.8 ps and 3.8 ps; SLVT 4.5% of the unit's 134,701 cells; the floorplan check clean; all ten scan chains flushed; and no control output unknown after the minimum resets, on the RTL and on the flat netlist.

What was not run
----------------

Revision B is not laid out, so none of its checks ran beyond the early ones on revision A's placed databases. The DRC deck judges 160 of the top's 798 windows per run. The SRAMs have typical timing and no power model, so their timing and the drop are estimates.
