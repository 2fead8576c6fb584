Release 1.3: tapeout databases with spare cells and decap fill
===============================================================

Release 1.3 lays out release 1.1's function again at 1.176 ns in both outline revisions, with spare cell groups and decap fill, as ``ucu_slice_spare`` and ``ucu_spare`` (A) and ``ucu_slice_b_spare`` and ``ucu_b_spare`` (B). This record covers the checksums of release 1.2, the synthesis, the spare groups and the fill of each level, each fault that the first runs showed and its fix, the utilization of the slices by stage, the sign-off of all four levels, the project's own checks, the DRC coverage and what was not run. All layout runs used 14 threads.

The development build of this record was made from an empty folder on the machine of the sign-off runs: ``make -j3 spare check-releases THREADS=14`` built the four levels of this release and the eight of releases 1.0 to 1.2 in 10 min 0 s (peak 2.3 GB), and every figure of the spare report, the fill and the utilization below came out as in the earlier build of the same inputs. The same make's ``check-releases`` passed (``releases PASS: 18 of 18 files byte for byte as recorded`` and ``6 of 6``).

Release 1.2's checksums
-----------------------

Before any stage script changed, ``checks/release_sums.py`` wrote the SHA-256 of the final DEF, GDS and netlist of ``ucu_slice_b950`` and ``ucu_b950`` to ``runs/release_1_2.sha256``. The files were those of the clean-checkout release run of r10, which equal the development build's. ``make check-releases`` now compares all 24 files of releases 1.0 to 1.2, and its self-test alters one checksum in each of the two files and sees the comparison fail on each.

Synthesis
---------

Both levels were synthesized from release 1.1's patched RTL at 1.176 ns with release 1.0's settings. The slice's netlist is byte for byte ``ucu_slice``'s, since its RTL did not change. The top's differs from ``ucu_eco1``'s synthesis, because it reads the new slice's timing view.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Area um2
     - Vt mix (R / L / SL)
   * - ``ucu_slice_spare``
     - 21,866
     - 6,672
     - 5,628.3
     - 95.1 / 2.9 / 2.1%
   * - ``ucu_spare``
     - 16,653
     - 5,436
     - 31,347.0 (slices' views included)
     - 87.8 / 4.5 / 7.7%

Revision B's levels lay out A's netlists.

Spare groups
------------

Each database was laid out once more after the faults below were fixed. The spare stage placed the groups as follows, and the spare report judged the final DEFs (``reports/spares_final.txt`` of each level):

.. list-table::
   :header-rows: 1

   * - Level
     - Region groups
     - Reach groups
     - Spare cells
     - Logic cells judged
     - Worst distance to a group (limit)
   * - ``ucu_slice_spare``
     - 10
     - 12
     - 286 (1.1% of 26,007 placed)
     - 25,721
     - 19.75 um (25 um)
   * - ``ucu_slice_b_spare``
     - 10
     - 12
     - 286 (1.1% of 26,667)
     - 26,381
     - 18.88 um (25 um)
   * - ``ucu_spare``
     - 19
     - 13
     - 416 (1.1% of 36,678)
     - 36,262
     - 38.76 um (40 um)
   * - ``ucu_b_spare``
     - 19
     - 13
     - 416 (1.1% of 38,278)
     - 37,862
     - 38.05 um (40 um)

The report passed after every stage from ``3_3_spares`` to ``6_final`` on all four levels: every group complete, every flop's clock traced through buffers alone to its port (2 groups on ``hclk`` at each top), every gate input and the flop's data, scan-in and scan-enable on the group's ``TIELO`` net, and every output open. The widest group spread over 5.9 um after legalization. ``make spare-report-selftest`` took every other group out of ``ucu_slice_spare``'s final DEF and saw the report fail:

.. code-block:: text

   SPARES PASS: 22 of 22 groups complete, 0 groups missing, 0 broken, 0 unlisted; reach 25 um: worst 19.75 um, 0 cells beyond reach
   took out 11 of 22 spare groups (143 cells)
   SPARES FAIL: 11 of 22 groups complete, 11 groups missing, 0 broken, 0 unlisted; reach 25 um: worst 39.77 um, 2535 cells beyond reach
   the spare report rejected the layout without every other group, as it must

(On the slice's final layout of this record. The first time, on the layout before the last change of its regions below, it failed with 2,285 cells beyond reach, worst 52.93 um.)

Faults and fixes
~~~~~~~~~~~~~~~~

1. Reach at the slice's pins. The first slice placed its groups on the logic cells alone and passed at the spare stage (worst 18.96 um), but its final DEF failed: 2 cells beyond 25 um, the worst ``load_slew3080`` at 29.48 um in the north-east corner. The tree stage puts the port buffers at the pins, where no logic stood before. The port pins now count in the bins like logic cells. Gain: 19.70 um on the same slice.
2. A net named like a cell. The first slice sign-off could not run ``rtl``, ``structure`` and ``crossings``: the netlist reader of those checks refused the cell ``spare_00_lo``, since the tie net had the same name. The tie net is now ``spare_NN_tie``. The rerun of those checks and of ``frozen`` and ``equiv`` passed.
3. Cells named after registers. At the first top the groups on ``hclk`` landed 125 um west of the register file (target x = 380.7 um against registers at 497 to 515 um). The region's members had included tie cells and buffers that repair names after a register. The ``hclk`` tree then reached 146 to 170 ps at SS in A and 177 to 207 ps in B (release 1.1 on B: 107 to 125 ps), and in B ``hresetn`` into the fabric reset synchronizer missed its bound by 22.0 ps in the functional mode. Regions now place by their registers alone. In the slice that moved the four bank groups out of the channels (targets at x = 22, 55, 97 and 87 um), since the registers of ``u_bank`` lie mostly north of the banks, so each bank pair's forward registers, which sit in its channel, became a region of their own (targets at x = 20, 48, 82 and 110 um, one in each channel). Gain at the top: ``hclk`` groups at x = 503 and 512 um, flat ``hclk`` insertion 138.9 ps (A) and 123.5 ps (B), ``hresetn`` +45.2 ps (A) and +54.6 ps (B).
4. Scan ports on revision A. The first layout of ``ucu_spare`` missed the scan ports' paths to slice 0 in the functional mode (``scan_out[1]`` -35.0 ps, ``scan_in[0]`` -25.0 ps, ``scan_in[1]`` -5.4 ps, routed), as revision B's layout of release 1.0 had. Revision A's tapeout top now has B's scan-port stage (``flow/ucu_spare.eco.tcl``). On the final layouts, in the flow's view (test pins free), the stage took the four paths from 79.9, 133.1, 183.5 and 129.1 ps to 65.1, 144.0, 175.0 and 146.7 ps in A, and from 92.8, 130.0, 85.7 and 89.8 ps to 114.3, 173.0, 141.5 and 164.0 ps in B. In the functional mode A's final scan ports have +63.3 ps (in) and +131.9 ps (out).
5. Reach at the top. With a placement radius of 32 um the top's final DEF failed by 0.02 um (2 cells at 40.02 um, repair buffers). The radius is now 30 um: 32 groups, worst 38.76 um in A and 38.05 um in B.

Decap fill
----------

The first decap stage stopped on a gap of 199 sites (DPL-0002): every decap cell is an even number of sites wide, so no set of them fills an odd gap. The stage now fills with the decaps and the plain fillers, largest first, and takes the plain fillers out again, so that they go in after routing as the plan has it. On each top the scan-port stage cleared the decaps within 3 um of its 30 new buffers (94 in A, 95 in B). From the final DEFs (spare report):

.. list-table::
   :header-rows: 1

   * - Level
     - Decap cells
     - Decap area um2
     - Plain fillers
     - Filler area um2
     - Decap share of the fill
   * - ``ucu_slice_spare``
     - 19,378
     - 3,955.1
     - 13,809
     - 286.7
     - 93.2%
   * - ``ucu_slice_b_spare``
     - 15,031
     - 2,646.7
     - 13,827
     - 286.9
     - 90.2%
   * - ``ucu_spare``
     - 66,576
     - 18,564.1
     - 18,053
     - 390.9
     - 97.9%
   * - ``ucu_b_spare``
     - 64,992
     - 18,124.5
     - 17,499
     - 379.5
     - 97.9%

Detailed routing left no violation of the router's rules on any level with the decaps in place, and sign-off's ``routing``, ``drc`` and ``lvs`` passed on all four levels (below), so no check marks a decap cell and the fill stays as planned. The deck also leaves markers in rules that stock blocks break too, which sign-off does not judge; a one-off count of those markers by the cell under each, on the whole runs' draws of all four levels, found none on the cells' own layers (LIG, LISD, M1, V0) inside a decap cell. The markers over decaps are on M4 to M6 and their vias, from the wires above them, as over every other kind of cell and over empty rows. The decaps' leakage is not in the power figures, since the kit gives them no power view.

Utilization of the slices
-------------------------

Floorplan check on each stage's DEF (cap 62% in A, 68% in B), beside release 1.0's slices:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``ucu_slice_spare``
     - ``ucu_slice``
     - ``ucu_slice_b_spare``
     - ``ucu_slice_b``
   * - After synthesis (floorplan)
     - 50.0%
     - 50.0%
     - 56.3%
     - 56.3%
   * - Placed and repaired (3_2)
     - 56.0%
     - 56.0%
     - 63.0%
     - 63.0%
   * - With the spares (3_3)
     - 56.3%
     - 
     - 63.3%
     - 
   * - After the tree and its repair (4_cts)
     - 58.1%
     - 57.9%
     - 65.3%
     - 64.9%
   * - Final, fill left out (6_final)
     - 58.4%
     - 58.3%
     - 66.2%
     - 65.8%

The 22 groups take 0.3% of each slice's core, as planned; B's slice ends at 66.2% against its cap of 68%.

Sign-off
--------

All four levels were run whole with ``--record`` on the final layouts of the development build above, one at a time, each slice before its top (``signoff run signoff/LEVEL.toml -j 14 --record``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ucu_slice_spare``
     - ``ucu_spare``
     - ``ucu_slice_b_spare``
     - ``ucu_b_spare``
   * - Verdict
     - PASS, 29 passed
     - PASS, 30 passed
     - PASS, 29 passed
     - PASS, 30 passed
   * - Setup (SS), hold (FF)
     - +41.7, +9.4 ps
     - +45.6, +6.5 ps
     - +42.9, +8.1 ps
     - +47.2, +6.8 ps
   * - Scan shift setup (SS)
     - +3,200.3 ps
     - +852.6 ps
     - +3,176.2 ps
     - +854.3 ps
   * - Mean ``clk`` arrival at SS, TT, FF
     - 215.6, 151.9, 117.0 ps
     - 409.2, 299.1, 236.3 ps
     - 248.2, 175.6, 134.9 ps
     - 431.7, 314.4, 247.6 ps
   * - Mean ``hclk`` arrival at SS
     - (no ``hclk``)
     - 128.1 ps
     - (no ``hclk``)
     - 115.4 ps
   * - Drop, VDD and VSS
     - 0.22%, 0.30% (at most 0.5)
     - 1.47%, 1.59% (at most 2.5)
     - 0.19%, 0.23% (at most 0.5)
     - 1.72%, 1.92% (at most 2.5)
   * - Power at the workload (TT)
     - 70.9 mW
     - 310.4 mW (release 1.1: 309.8)
     - 71.0 mW
     - 311.3 mW (release 1.1: 310.7)
   * - Cell area (without macros)
     - 4,316 um2
     - 4,614 um2
     - 4,370 um2
     - 4,777 um2
   * - Placed cells, utilization
     - 26,007, 58.4%
     - 36,678
     - 26,667, 66.2%
     - 38,278
   * - Mutants (all, control)
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20
   * - DRC windows drawn
     - 36 of 140
     - 160 of 798
     - 36 of 126
     - 149 of 741

The tops' power is 0.2% above release 1.1's in both revisions; the spare flops and the tree's leaves to them are new clock load, and the decaps have no power view, so their leakage is not counted. The drop equals release 1.1's on both tops to two decimals.

From the runs' output:

.. code-block:: text

   ucu_slice_spare    PASS  slack    setup/func/SS 0.041749 ns, g_bank[2].u_bank.u_table.u_ram/rdata_out[32] to g_bank[2].u_bank.u_table.u_ram/wdata_in[60]
                      PASS  slack    hold/func/FF 0.009364 ns, u_sort.g_stage[3].lanes[95]$_DFF_P_/QN to u_sort.g_stage[2].lanes[161]$_DFF_P_/SI
                      PASS  frozen   pins 0 changes, outline 0 changes, ports 0 changes (against ucu_slice)
                      PASS  ir       drop/VDD 0.22414 %, drop/VSS 0.29943 % (at most 0.5)
                      SIGNOFF PASS ucu_slice_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   ucu_spare          PASS  slack    setup/func/SS 0.045606 ns, hresetn to u_fabric_reset_sync.meta$_DFF_P_/D
                      PASS  slack    hold/func/FF 0.006455 ns
                      PASS  frozen   pins 0 changes, outline 0 changes, ports 0 changes (against ucu_eco1)
                      PASS  ir       drop/VDD 1.4704 %, drop/VSS 1.5947 % (at most 2.5)
                      PASS  levels   build/signoff/ucu_slice_spare/report.json says PASS
                      SIGNOFF PASS ucu_spare: 30 passed; not applicable: antenna, rebuilt, faults, record
   ucu_slice_b_spare  PASS  slack    setup/func/SS 0.04287 ns, hold/func/FF 0.008104 ns
                      PASS  frozen   pins 0 changes, outline 0 changes, ports 0 changes (against ucu_slice_b)
                      PASS  ir       drop/VDD 0.19186 %, drop/VSS 0.22629 % (at most 0.5)
                      SIGNOFF PASS ucu_slice_b_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   ucu_b_spare        PASS  slack    setup/func/SS 0.047198 ns, u_core_reset/rst_n_sync$_DFF_P_/QN to gen_slice[0].u_slice/rst_n
                      PASS  slack    hold/func/FF 0.006789 ns
                      PASS  frozen   pins 0 changes, outline 0 changes, ports 0 changes (against ucu_b_eco1)
                      PASS  ir       drop/VDD 1.7204 %, drop/VSS 1.9191 % (at most 2.5)
                      SIGNOFF PASS ucu_b_spare: 30 passed; not applicable: antenna, rebuilt, faults, record

B's netlist against A's, by the second configurations (``--only frozen``):

.. code-block:: text

   ucu_slice_b_spare_logic  frozen logic 0 changes, ports 0 changes, pin_order 0 changes (against ucu_slice_spare)
   ucu_b_spare_logic        frozen logic 0 changes, ports 0 changes, pin_order 0 changes, pins 0 changes
                            (69 changes allowed by frozen.except, the spill pins; 0 except names match no change)

So B's netlists, spare groups included, equal A's, and B's top keeps A's pins but for the spill-out port on the moved south edge.

Survivors: at both slices mutants 3, 11, 99 and 102; at both tops 11, 19 and 92, as in releases 1.1 and 1.2. At the tops mutant 8 (the test enable of a slice's clock gate held at 0) was set aside by the sign-off command. The bench is locked for this release, so no test was added, and none is taken out of the draw.

While ``ucu_spare``'s run was in its checks, a make call for the pictures found the copy of release 1.1's patched sources out of date and copied it again, with the same content (23:09:32 UTC). The cause was make's target-specific settings: the source copy's stamp had taken the settings of the synthesis stamp that first asked for it, and read as changed when another target asked. Each stamp's settings are now private to its own rule, and the copy was made once more with the fix, before the next run. The run's ``rtl``, ``bench``, ``coverage`` and ``gatesim`` passed; release 1.2's record (r10) tells of a top run spoilt by such a copy of the grade's sources, whose stamp had no settings of its own either.

The pictures are ``runs/img/ucu_slice_spare_route.png``, ``runs/img/ucu_spare_route.png``, ``runs/img/ucu_slice_b_spare_route.png`` and ``runs/img/ucu_b_spare_route.png`` (routed, before fill; the tops after the scan-port stage).

Own checks
----------

``make checks REVISIONS="a_spare b_spare"`` with this release's six pin pairs passed every part (``checks: a_spare:check-floorplan PASS a_spare:check-vt PASS a_spare:check-flat PASS a_spare:check-scan PASS a_spare:check-xcheck PASS b_spare:check-floorplan PASS b_spare:check-vt PASS b_spare:check-flat PASS b_spare:check-scan PASS b_spare:check-xcheck PASS check-pins PASS``).

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - Flat timing, functional mode: setup SS, hold FF
     - +37.0, +7.4 ps
     - +36.6, +6.5 ps
   * - Flat timing, shift mode: setup SS, hold FF
     - +843.2, +7.4 ps
     - +850.6, +6.5 ps
   * - ``clk`` insertion at most, skew (SS, flat, spare flops among the sinks)
     - 478.2 ps, 74.5 ps
     - 497.3 ps, 67.8 ps
   * - ``hclk`` insertion at most, skew
     - 138.9 ps, 1.9 ps
     - 123.5 ps, 1.5 ps
   * - SLVT share: slice, top, unit
     - 4.5%, 6.4%, 5.0% of 140,706 cells
     - 2.6%, 5.5%, 3.3% of 144,946 cells
   * - Floorplan: slice and top utilization
     - 58.4% (47 to 62%), 72.7%
     - 66.2% (53 to 68%), 71.3%
   * - Scan flush
     - 10 chains
     - 10 chains
   * - Four-state reset (RTL and netlist)
     - 4,600 samples of 10 control outputs, 0 unknown; key ports ready 132 cycles after reset
     - the same

In A, the latest ``clk`` sink is a drain stage's register (``gen_slice[2].u_drain_stage.u_buffer.spare_data[61]``), and the earliest ``hclk`` sink is a spare flop (``spare_00_flop``). Pins: ``ucu_slice_b_spare`` against ``ucu_slice_spare``, ``ucu_b_spare`` against ``ucu_spare``, each slice against its release 1.0 slice and each top against its release 1.1 top, all pass.

Equivalence
~~~~~~~~~~~

``make ucu_slice_spare-equiv ucu_slice_b_spare-equiv ucu_spare-equiv ucu_b_spare-equiv`` proved each final netlist EQUIVALENT (exit 0) to the synthesis of release 1.1's patched RTL, with ``scan_en`` held at 0 and the scan outputs taken off; the spare cells, whose outputs are open, stood in nobody's way. Sign-off's ``equiv`` and ``structure`` passed on all four levels.

Hand-off
~~~~~~~~

``make handoff-a_spare handoff-b_spare`` built both revisions' views (exit 0), and ``make handoff-a_eco1 handoff-b_eco1`` release 1.1's again for the comparison; doc/integration.rst (Release 1.3) gives the insertion of both. From the views, at the top's own registers, the mean ``clk`` arrival is 382.3, 282.0 and 224.5 ps at SS, TT and FF in A (release 1.1: 377.7, 275.9, 217.9) and 404.6, 296.8 and 234.9 ps in B (411.3, 300.9, 238.2).

DRC coverage
------------

The deck judges a draw of a die's 10 um windows in each run, favouring those with more wires. Besides the whole runs' draws, ``make drc-seeds`` drew seeds 2 to 8 on both slices and seeds 2 to 7 on both tops (``--only drc``, 4 threads, beside the other runs), and every draw passed. ``make report-drc`` counts the windows that all draws covered together:

.. list-table::
   :header-rows: 1

   * - Level
     - Windows
     - Judged (whole run, then each seed's new windows)
     - Unjudged
   * - ``ucu_slice_spare``
     - 140
     - 95 (36, then 16, 11, 11, 6, 7, 5, 3)
     - 45
   * - ``ucu_slice_b_spare``
     - 126
     - 92 (36, then 17, 14, 7, 7, 7, 3, 1)
     - 34
   * - ``ucu_spare``
     - 798
     - 399 (160, then 63, 47, 37, 29, 35, 28)
     - 399
   * - ``ucu_b_spare``
     - 741
     - 356 (149, then 60, 39, 35, 25, 33, 15)
     - 385

The last slice seeds added 3 and 1 windows, so the slices were not drawn further; the windows left lie over the bank macros in the south half and along the west and east edges, where there are few wires (the maps of ``build/checks/drc_windows.txt``). The tops' seeds still added 15 to 35 windows each. A top draw took 25 to 50 minutes with 4 threads beside the other runs, so the tops were drawn no further than seed 7. That is half of each die, against 318 of 798 and 294 of 741 for release 1.1's tops (r09). The unjudged top windows lie mostly over the four slices, where the top has few wires of its own, and along the strip's north edge; the strip's two densest rows are judged whole (``build/checks/drc_windows.txt``).

Clean-checkout release run
--------------------------

The first attempt was a fresh clone of commit ``ee6d688`` (the four levels' records), in a folder beside the locked limits, with ``build/`` linked to an empty folder. From 2026-12-24T23:51:33Z it ran ``make -j3 signoff RELEASE=1.3 THREADS=14 SIGNOFF_FLAGS=--release``. It built every level in 8 min 12 s, and ``ucu_slice_spare`` (30 passed) and ``ucu_spare`` (31 passed) gave SIGNOFF PASS. Then ``ucu_slice_b_spare`` failed ``frozen`` (``frozen.start: there is no file build/flow/ucu_slice_b/6_final.def``), and ``ucu_b_spare``'s ``frozen`` stopped on the same error for ``build/flow/ucu_b_eco1/6_final.def``. The release's builds had not made the layouts that B's frozen checks start from, release 1.0's B slice and release 1.1's B top. Only ``make check-releases`` builds those, and it runs after the sign-off; the development build had them from its own ``check-releases``. The run was stopped at about 00:52 UTC and has no exit status. Since commit ``50b9ae1``, ``make signoff`` reads each level's frozen start from its configuration and builds it first.

The second attempt was a fresh clone of commit ``50b9ae1``, with ``build/`` linked to a new empty folder. It ran the same command from 2026-12-25T00:52:54Z to 02:24:09Z (1 h 31 min 14 s, peak 10.9 GB), and make exited 0. DRC draws of further seeds ran beside it with 4 threads each. Its summary:

.. code-block:: text

   SIGNOFF PASS ucu_slice_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ucu_spare: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS ucu_slice_b_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ucu_b_spare: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PARTIAL ucu_slice_b_spare_logic (not signed off): 1 passed (frozen)
   SIGNOFF PARTIAL ucu_b_spare_logic (not signed off): 1 passed (frozen)
   checks: a_spare:check-floorplan PASS a_spare:check-vt PASS a_spare:check-flat PASS a_spare:check-scan PASS
           a_spare:check-xcheck PASS b_spare:check-floorplan PASS b_spare:check-vt PASS b_spare:check-flat PASS
           b_spare:check-scan PASS b_spare:check-xcheck PASS check-pins PASS
   releases PASS: 18 of 18 files byte for byte as recorded
   releases PASS: 6 of 6 files byte for byte as recorded

- Every level's ``record`` compared its figures with ``runs/signoff.csv`` under the release bars and passed (15 or 16 items), and ``lock`` passed.
- The final DEF, GDS and netlist of all four levels equal the development build's byte for byte, and the development sign-off ran on those files.
- At the release bars the extra bench does not count, so mutant 22 survives at the tops as well (27 of 30 and 19 of 20; bars 85% and 70%), as in r09.
- The same command in this clone made release 1.0's and 1.1's B layouts before the sign-off, since ``make signoff`` now builds each level's frozen start first.

CI
--

``.ci/run`` on a fresh clone of ``e3dead7``, with an empty build folder and only ``PATH``, ``HOME`` (a new empty folder) and the kit's variables in the environment, ran ``make ci THREADS=8`` from 02:27:36 to 02:39:11 UTC and exited 0. All 16 lanes passed, ``spare-ci`` among them: it built release 1.3's slice database to its final spare report and ran the report's self-test. (The same on ``464756f``, before the last two fixes, had passed too, from 00:03:18 to 00:17:36.)

What failed
-----------

- The first clean-checkout release run (above): B's frozen checks found no starting layout. The fix is ``50b9ae1``, and the second run passed.
- The DRC coverage report counted the windows of a draw that was still running, since a draw writes its window files before the deck judges them. It now counts a draw only where the run's report says its ``drc`` check passed. It fails on a draw in progress (``seed3: the drc check of build/drc/ucu_b_spare_seed3 is unread ([Errno 2] No such file or directory: ...report.json), not pass``), and it did fail on the two draws running at that time.
- The source copy read as changed when the pictures were made (Sign-off, above).

What was not run
----------------

- Releases 1.0 to 1.2 were not signed off again. Their layouts build byte for byte (24 files, in the development build and in the release run).
- ``make handoff`` for all seven revisions. Only ``a_spare`` and ``b_spare`` were built, with ``a_eco1`` and ``b_eco1`` for the comparison.
- A metal-only ECO with the spares. This release places them and checks them as built; the next release is to wire them in.
- The decaps' leakage. The kit gives them no Liberty view, so the power figures leave it out.
- The slices' mutants 3, 11, 99 and 102 and the tops' 11, 19 and 92 survive the locked bench, as in releases 1.1 and 1.2. The bench is locked for this release.
- DRC windows outside the draws (DRC coverage, above).
