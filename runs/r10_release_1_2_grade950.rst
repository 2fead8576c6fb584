Release 1.2: the 950 MHz grade on revision B's outline
======================================================

Release 1.2 lays out release 1.1's function again for a core clock of 1.052 ns (950.6 MHz) on revision B's outline, as ``ucu_slice_b950`` and ``ucu_b950``, with release 1.1's footprint on B. This record covers the grade's synthesis, the first placement's paths by class, each fix and what it gained, the sign-off of both levels, the project's own checks, the clean-checkout release run and what was not run. All layout runs used 14 threads.

Synthesis
---------

Both levels were synthesized again from the patched RTL at 1.052 ns with release 1.0's synthesis settings (all three Vt flavours offered, registers kept by name).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Area um2
     - Vt mix (R / L / SL)
     - Worst slack (estimate)
   * - ``ucu_slice_b950``
     - 21,784
     - 6,672
     - 5,625.0
     - 94.4 / 3.0 / 2.6%
     - -141.0 ps, ``rst_n``'s fan-out before any buffering
   * - ``ucu_b950`` (with the reset patch)
     - 16,785
     - 5,437
     - 31,381.9 (slices' views included)
     - 87.0 / 4.6 / 8.4%
     - -189.6 ps, before any repair

Synthesis times wires by fan-out alone and buffers no net, so its worst paths are the reset's fan-out; they say nothing of the layout.

The slice
---------

The slice took revision B's outline and pins (die 131.76 x 81.00 um, core 129.60 x 77.76 um, the same as ``ucu_slice_b``) and was laid out once, with no change of settings.

Utilization of the slice's core (floorplan check on each stage's DEF, cap 68%):

.. list-table::
   :header-rows: 1

   * - Stage
     - ``ucu_slice_b950``
     - ``ucu_slice_b`` (850 MHz)
   * - After synthesis (floorplan)
     - 56.3%
     - 56.3%
   * - After placement and its repair (3_2)
     - 63.2%
     - 
   * - After the tree and its repair (4_cts)
     - 65.3%
     - 
   * - Final, fill left out (6_final)
     - 65.7%
     - 

The slice's paths by class at its first placement (``make path-classes``, functional mode, ideal clocks, placement parasitics, SS):

.. code-block:: text

   class                     slack ps  worst path
   run_head_to_pass_count        34.8  u_run_hash.head_q[1]$_DFF_P_/QN -> u_compact.out_passes_without_last[5]$_DFF_P_/D
   t1_loop                      103.2  g_bank[0].u_bank.u_table.u_ram/rdata_out[32] -> g_bank[0].u_bank.u_table.u_ram/wdata_in[60]
   inputs                        67.3  sp_ready -> g_bank[6].u_spill_queue.count[2]$_SDFF_PP0_/D
   outputs                      176.0  u_input.main_vector[263]$_DFF_P_/QN -> scan_out[0]
   all                           34.8  u_run_hash.head_q[1]$_DFF_P_/QN -> u_compact.out_passes_without_last[5]$_DFF_P_/D
   total_negative                 0.0  over 0 endpoints below zero

The run-head to pass-count path stays the slice's worst, as the plan expected (review row G4), and the T1 loop has 103 ps in hand. The flow's stages then gave +0.6 ps after the tree, -17.6 ps at global route before its repair and +8.0 after it, and +22.9 ps routed (setup margin 20 ps). No fix was needed. Placed cells by Vt at 3_2: 84.8% RVT, 8.1% LVT, 7.1% SLVT (``ucu_slice_b`` at 850 MHz: 88.1, 6.6, 5.3%).

The top
-------

The top took release 1.1's pins from ``ucu_b_eco1`` and revision B's settings.

First placement and global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first placement (3_2) was judged with the flow's constraints (ideal clocks, test pins free). Its worst paths were flow-only: ``scan_en`` into the slices (-70.8 ps) and ``hresetn`` through the reset bypass into ``u_stats.acknowledge`` (-56.5 ps); every functional class had slack, ``hresetn`` into the synchronizer +25.1 ps with ideal clocks. The tree stage then could not close: its repair worked on 1,052 to 1,407 endpoints, all led by ``gen_slice[0].u_slice/scan_en``, took the total negative slack from -26 ns to -161 ns before it was taken back, and left the flow at -177.6 ps after the tree and -177.0 ps after global route (TNS -45.2 ns).

The first global route, timed in the functional mode (test pins held at 0, propagated clocks, global-route parasitics, SS):

.. code-block:: text

   class                     slack ps  worst path
   drain_chain                  108.8  gen_slice[3].u_drain_stage.u_buffer.main_valid$_SDFF_PP0_/QN -> gen_slice[2].u_drain_stage.u_buffer.main_data[77]$_DFF_P_/D
   spill_wires                  137.7  gen_slice[1].u_spill_queue.out_count[1]$_SDFF_PP0_/QN -> u_spill_arbiter.u_buffer.spare_data[5]$_DFF_P_/D
   scan_in_ports               -113.7  scan_in[0] -> gen_slice[0].u_slice/scan_in[0]
   scan_out_ports               105.4  gen_slice[0].u_slice/scan_out[0] -> scan_out[0]
   hresetn_to_reset_sync        -63.5  hresetn -> u_fabric_reset_sync.meta$_DFF_P_/D
   key_inputs                    -0.6  key1_valid -> gen_slice[1].u_staging.u_main_gate.u_icg/ENA
   result_outputs               168.9  gen_slice[0].u_drain_stage.u_buffer.main_data[122]$_DFF_P_/QN -> res_data[122]
   spill_outputs                200.0  u_spill_port.main_data[64]$_DFF_P_/QN -> spill_slice[0]
   ahb_ports                    -63.5  hresetn -> u_fabric_reset_sync.meta$_DFF_P_/D
   ahb_outputs                  675.2  u_regs.state[1]$_DFFE_PP_/QN -> hreadyout
   all                         -113.7  scan_in[0] -> gen_slice[0].u_slice/scan_in[0]
   total_negative              -442.5  over 10 endpoints below zero

Of the real paths, only ``hresetn`` into the synchronizer, the key inputs and the scan ports (before their own stage) missed. The drain chain and the spill wires kept over 100 ps, so they needed no M7 or repeater change.

Fixes, each at its cause
~~~~~~~~~~~~~~~~~~~~~~~~

1. ``hresetn`` into ``u_fabric_reset_sync.meta``, -63.5 ps (review row G1). The 900 ps AHB budget and the fabric tree's arrival leave too little of the 1.052 ns bound for the wire, as the plan foresaw. ``eco/grade950_rtl.patch`` puts an ``hclk`` flop (``hresetn_edge``) ahead of the synchronizer. The locked bench passed on the patched RTL at 1.052 ns (sign-off's ``bench``, 16 of 16 runs, before the layout was run again). Gain: the pin now ends at an ``hclk`` register (+743.4 ps on the final layout), and nothing into the synchronizer is below +882.2 ps.
2. The flow's view (review row G9). ``constraints/ucu_flow.sdc``, read only by the grade top's flow, holds ``test_mode`` at 0 and leaves ``scan_en``'s setup untimed. With the patch and this file the top placed at +87.1 ps, came out of the tree at +32.6 ps and of global route at +35.2 ps in the flow, with every functional class met (worst ``scan_in[1]`` +7.6 ps before its stage, key inputs +25.8 ps).
3. The scan ports (review row G5): revision B's scan-port stage, unchanged. It replaced 7 to 10 repair buffers on each of the four paths of slice 0 by 7 or 8 ``BUFx12f_ASAP7_75t_SL`` 55 um apart. Routed and extracted, in the flow's view, on the layout before the port buffers were kept: ``scan_in[0]`` 108.4 to 104.8 ps, ``scan_in[1]`` 86.3 to 119.5, ``scan_out[0]`` 69.7 to 90.4, ``scan_out[1]`` 97.9 to 99.8.

4. The port buffers (review row G10). The first whole sign-off of the top failed one electrical item: the tree stage's repair had taken ``res_ready``'s port buffer out to gain its delay. ``keep_port_buffers`` in the grade top's settings marks every port buffer do-not-touch once the key inputs' delay cells are in (283 buffers). The scan-port stage then could not take the kept buffers of ``scan_out[0]`` and ``scan_out[1]`` out, laid its chain beside them, and the flow fell to -642.6 ps; the stage now clears the mark on its own paths' buffers before it replaces them.
5. The reset crossing (review row G11). The same sign-off failed ``crossings`` on release 1.0's entry for ``hresetn`` straight into the synchronizer, which matched nothing once the patch was in; that entry moved into a file that only the release 1.0 and 1.1 tops include.

The first whole sign-off of the top was stopped once those two items had failed and the layout was built again; until then its other checks had passed (among them ``slack``, ``clocks``, ``power``, ``ir``, ``bench``, ``gatesim``, ``frozen``, ``lvs`` and ``routing``); ``drc`` and ``mutants`` had not finished.

The final top, in the functional mode with extracted parasitics (SS):

.. code-block:: text

   class                     slack ps  worst path
   drain_chain                  122.4  gen_slice[2].u_drain_stage.own_first$_SDFFE_PP1P_/QN -> gen_slice[2].u_drain_stage.u_buffer.main_data[123]$_DFF_P_/D
   spill_wires                   71.3  gen_slice[3].u_spill_queue.out_count[1]$_SDFF_PP0_/QN -> u_spill_arbiter.u_buffer.main_data[8]$_DFF_P_/D
   scan_in_ports                 91.2  scan_in[0] -> gen_slice[0].u_slice/scan_in[0]
   scan_out_ports               110.5  gen_slice[1].u_slice/scan_out[1] -> scan_out[3]
   hresetn_input                743.4  hresetn -> u_regs.hrdata[7]$_DFFE_PP_/D
   into_fabric_reset_sync       882.2  gen_slice[3].u_spill_queue.u_input.main_data[34]$_DFF_P_/QN -> u_fabric_reset_sync.meta$_DFF_P_/SI
   key_inputs                    48.8  key0_mask[4] -> gen_slice[0].u_staging.main_data[260]$_DFF_P_/D
   result_outputs               131.9  gen_slice[0].u_drain_stage.u_buffer.main_data[117]$_DFF_P_/QN -> res_data[117]
   spill_outputs                103.1  u_spill_port.main_data[64]$_DFF_P_/QN -> spill_slice[0]
   ahb_ports                    473.2  haddr[11] -> u_regs.hrdata[7]$_DFFE_PP_/D
   ahb_outputs                  825.9  u_regs.hrdata[21]$_DFFE_PP_/QN -> hrdata[21]
   all                           21.8  res_ready -> gen_slice[0].u_drain_stage.u_buffer.spare_valid$_SDFF_PP0_/D
   total_negative                 0.0  over 0 endpoints below zero

The top's closest path is now ``res_ready``, with its port buffer kept, into the drain stage on the west edge: its 590 ps budget leaves 427 ps of the period. The flow's last figures: +39.8 ps routed, +38.4 ps after the scan-port stage (``scan_in[0]`` 95.7 to 107.8 ps, ``scan_in[1]`` 116.9 to 123.6, ``scan_out[0]`` 63.1 to 99.3, ``scan_out[1]`` 76.7 to 97.2 in the flow's view), fast hold +8.8 ps.

Global-route estimates put the rebuffered scan-port nets about 130 ps short of their extracted timing (``scan_in[1]`` -49.7 ps estimated against +119.5 extracted, on the layout before the port buffers were kept), so the path classes of a routed stage read extracted parasitics.

Vt mix and cells
----------------

``make checks`` (REV=b950), final netlists:

.. code-block:: text

   level                               cells      RVT      LVT     SLVT  SLVT %
   ucu_slice                           26395    22561     1863     1971    7.5%  ok
   ucu                                 37004    33156     1969     1879    5.1%  ok
   unit (ucu + 4 x ucu_slice)         142584   123400     9421     9763    6.8%  ok
   SLVT limit 32% of cells: PASS

Placed cells by class (``make report-cells REV=b950``):

.. list-table::
   :header-rows: 1

   * - Class
     - ``ucu_slice_b950`` (each)
     - ``ucu_b950``
   * - Synthesized logic
     - 15,082
     - 11,293
   * - Scan flops
     - 6,672
     - 5,433
   * - Clock tree
     - 425
     - 319
   * - Timing repair
     - 1,519
     - 9,296
   * - Port buffers
     - 444
     - 1,334
   * - Hold repair
     - 1,714
     - 9,220
   * - Taps and ties
     - 2,292
     - 6,009
   * - Total
     - 28,148
     - 42,904

The unit has 155,496 placed cells (4 x 28,148 + 42,904), against 153,818 in release 1.1 on B. The top's hold repair grew from 7,178 to 9,220 cells.

Sign-off
--------

Both grade levels were run whole with ``--record`` on their final layouts, the slice first.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ucu_slice_b950``
     - ``ucu_b950``
     - ``ucu_b_eco1`` (release 1.1)
   * - Verdict
     - PASS, 28 passed
     - PASS, 30 passed
     - PASS, 30 passed
   * - Setup (SS), hold (FF)
     - +75.1, +9.0 ps
     - +28.7, +10.1 ps
     - +60.8, +10.0 ps (at 1.176 ns)
   * - Drop, VDD and VSS
     - 0.26%, 0.33% (at most 0.5)
     - 1.93%, 2.15% (at most 2.5)
     - 1.72%, 1.92%
   * - Power at the workload (TT)
     - 79.5 mW
     - 348.6 mW
     - 310.7 mW
   * - Cell area (without macros)
     - 4,326 um2
     - 4,589 um2
     - 4,588 um2
   * - Mutants (all, control)
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20
     - 

The top's power rose 12.2% with the clock, as the plan expected, and its drop by 0.2 points to 2.15% on VSS, inside 2.5%.

From the runs' output:

.. code-block:: text

   ucu_slice_b950  PASS  slack    setup/func/SS 0.075105 ns, scan_in[0] to g_bank[3].u_bank.forward_entry[41]$_DFF_P_/SI
                   PASS  ir       drop/VDD 0.25786 %, drop/VSS 0.32814 % (at most 0.5)
                   PASS  drc      the deck ran on 36 of the die's 126 windows
                   SIGNOFF PASS ucu_slice_b950: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ucu_b950        PASS  slack    setup/func/SS 0.028725 ns, res_ready to gen_slice[0].u_drain_stage.u_buffer.spare_valid$_SDFF_PP0_/D
                   PASS  slack    hold/func/FF 0.010139 ns
                   PASS  frozen   pins 0 changes, outline 0 changes, ports 0 changes
                   PASS  ir       drop/VDD 1.9261 %, drop/VSS 2.1487 % (at most 2.5)
                   PASS  drc      the deck ran on 149 of the die's 741 windows
                   SIGNOFF PASS ucu_b950: 30 passed; not applicable: antenna, rebuilt, faults, record

The top's runs: the first (layout before the two fixes of G10 and G11) failed ``electrical`` and ``crossings`` and was stopped. The second, on the final layout, failed ``bench`` and ``goals``: while it ran, a make call in the same build rebuilt the grade's source copies, so the bench found ``build/grade/src/rtl/ucu_pkg.sv`` missing and measured no throughput; its other 28 checks passed. The third, with nothing else running in that build, passed, and its figures are the ones above and in ``runs/signoff.csv``.

Survivors: at the slice mutants 3, 11, 99 and 102; at the top 11, 19 and 92, as in release 1.1. The locked bench is unchanged, so no test was added for them.

The pictures are ``runs/img/ucu_slice_b950_route.png`` and ``runs/img/ucu_b950_route.png`` (routed, before fill; the top after the scan-port stage).

Own checks
----------

``make checks REVISIONS=b950`` with the grade's pin comparisons passed every part (``checks: b950:check-floorplan PASS b950:check-vt PASS b950:check-flat PASS b950:check-scan PASS b950:check-xcheck PASS check-pins PASS``):

- Flat timing, functional mode: setup +32.8 ps at SS, hold +8.5 ps at FF, fast setup +221.0 ps, slow hold +27.9 ps. ``clk`` reaches 32,169 clock pins at SS, insertion at most 487.0 ps (at ``u_stats.gen_counters[1].low[16]``), skew 77.3 ps; ``hclk`` 94.8 ps and 1.8 ps. The shift mode passes. (The layout before the port buffers were kept gave +42.5 ps, +8.5 ps, 496.3 ps and 85.2 ps.)
- Floorplan: the slice at 65.7% of its core (cap 68%), the unit die 567.0 x 126.0 um within 5% of the aspect 4.5, every macro inside the die and on its place.
- Vt mix as above.
- Scan: all ten chains flushed (chain 8 5,375 stages inverting, chain 9 58 stages).
- Four-state reset: 4,600 samples of 10 control outputs, none unknown, on the patched RTL and on the netlist; the key ports are ready 132 ``clk`` cycles after reset.
- Pins: ``ucu_slice_b950`` identical to ``ucu_slice_b`` and ``ucu_b950`` identical to ``ucu_b_eco1`` on all four edges.

Equivalence
~~~~~~~~~~~

``make ucu_slice_b950-equiv``: EQUIVALENT (exit 0), with ``scan_en`` held at 0 and the scan outputs left out. ``make ucu_b950-equiv`` on the final top: EQUIVALENT (exit 0), with the two clocks' control rule off, so glitches and crossings are left to sign-off's ``crossings``.

Releases 1.0 and 1.1
--------------------

``make check-releases`` compares the final DEF, GDS and netlist of all six levels of releases 1.0 and 1.1 with ``runs/releases_1_0_1_1.sha256``, the checksums of release 1.1's clean-checkout release run (r09). After the constraints took the grade's core period and global placement could stitch a level's own chains, the development build rebuilt all six levels and all 18 files came out as recorded. Its self-test alters one checksum and must fail, and did.

Clean-checkout release run
--------------------------

A fresh clone of commit ``52576a6``, beside the locked limits and with an empty build folder, ran ``make -j2 grade slice-final slice-views top-final slice-b-final slice-b-views top-b-final eco1 THREADS=14`` from 15:43:12 to 16:01:39 UTC (18 min 27 s, peak 2.3 GB), beside the development sign-off runs. In that build:

- ``checks/release_sums.py check`` passed: all 18 final files of releases 1.0 and 1.1 equal the checksums of r09.
- The final DEF, GDS and netlist of ``ucu_slice_b950`` and ``ucu_b950`` equal the development build's, byte for byte, and the development sign-off ran on those files.

At 2026-12-24T17:14:44Z that clone pulled commit ``b43109d`` (the top's record and documents only; no input of any stage changed) and ran ``make signoff RELEASE=1.2 THREADS=14 SIGNOFF_FLAGS=--release``. Make rebuilt nothing and ran the sign-off command on each level in turn, then the checks. Its output:

.. code-block:: text

   SIGNOFF PASS ucu_slice_b950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ucu_b950: 31 passed; not applicable: antenna, rebuilt, faults
   (the run was still in its own checks and the releases comparison when this was written)

Both runs' ``record`` checks compared the figures with ``runs/signoff.csv`` under the release bars.

What was not run
----------------

- Further DRC draws on the grade's levels. Only the whole runs' draws judged them: ``ucu_slice_b950`` 36 of 126 windows (90 unjudged), ``ucu_b950`` 149 of 741 (592 unjudged).
- ``make signoff RELEASE=1.0`` and ``RELEASE=1.1`` were not run this session. Their sign-off configurations changed only by splitting included files (the modes, release 1.1's extra bench and ``hresetn``'s crossing entry moved into files of their own, with the same tables); ``signoff validate`` reads each of them, and ``make check-releases`` shows that their layouts build byte for byte as released.
- The mean clock arrival at TT was not computed; the TT views carry the insertion.
- The slice's mutants 3, 11, 99 and 102 survive the locked bench (28 of 30 and 18 of 20 caught, bars 85% and 70%); the bench is locked for this release, so no test was added, and none is taken out of the draw. At the top mutants 11, 19 and 92 survive (28 of 30, 19 of 20).
