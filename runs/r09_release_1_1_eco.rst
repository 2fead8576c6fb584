Release 1.1: the end marker's word count as an ECO on both routed tops
======================================================================

Release 1.1 puts each slice's spill word count, modulo 65,536, into bits 15 to 0 of its end marker. The change lives in the spill read arbiter at the centre of the strip: four 16-bit counters, each incremented on the pop of a word of its slice and cleared on the pop of its marker, and a mux in front of the skid buffer's bits 15 to 0. It was made as an ECO on the routed tops of release 1.0, so release 1.0's RTL, testbench, scripts and databases are unchanged and still build byte for byte. This record covers the patch, the ECO stages, their trial runs, the sign-off of both ECO levels, the clean-checkout release run of all six levels and what was not run.

The patch
---------

``eco/rtl.patch`` changes only ``rtl/top/ucu_top_spill_arbiter.sv`` (24 changed lines). ``eco/tb.patch`` adds the count to the reference model, checks it on every end marker of every run and adds three runs (``marker_counts``, ``marker_wrap``, ``marker_clears``) for streams of 0 and 1 words, a count that passes 65,535 and wraps (65,539 words, the marker reads 3), two slices interleaved with ``spill_ready`` held low across a marker, a core reset in mid-stream and a COMMAND bit 0 clear in mid-stream. make applies both to copies under ``build/eco1/src``. The patched bench fails on release 1.0's RTL (``marker_counts``: "end marker of slice 2 stream 0 carries 0000000000000000, expected 0000000000000001 after 1 spill words") and passes on the patched RTL, in the simulator and in sign-off's ``bench`` and ``gatesim``.

The patched RTL synthesizes with release 1.0's settings to 16,296 cells and 5,436 registers (release 1.0: 15,973 and 5,372).

ECO stages
----------

The stages run on each revision's final database, ``ucu``'s for A and ``ucu_b``'s (after its scan-port ECO and fill) for B, with one set of scripts.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - What it does
   * - ``7_1_cones``
     - flow/eco_cones.py, flow/eco_cones.tcl
     - Copies the fan-in cones of the 64 new registers and of the skid buffer's ``main_data`` and ``spare_data`` bits 15 to 0 from the patched netlist (583 gates, 305 boundary signals). Each boundary signal is taken from the copy of it behind its driver's buffers that lies nearest the arbiter. The gates that drive nothing afterwards are swept back to the registers.
   * - ``7_2_place``
     - flow/eco_place.tcl
     - Takes fill out of one square above the centre channel that frees four times the new cells' area, spreads the new cells over it in the order of their rough places, and legalizes them with every release cell locked. Adds the clock leaves and the scan stitching, then repairs the new logic alone.
   * - ``7_3_route``
     - flow/eco_route.tcl
     - Routes the touched nets alone (incremental global route, then the detailed router on the routed database), and runs one more repair round on extracted wires if the new logic misses its margin.
   * - ``6_final``
     - flow/finish.tcl
     - Fill back in the freed rows, the final database, DEF, netlist and GDS, as for the other levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - A (``ucu_eco1``)
     - B (``ucu_b_eco1``)
   * - Gates and registers copied
     - 583 and 64
     - 583 and 64
   * - Gates and buffers swept
     - 126 and 8
     - 126 and 16
   * - Fill removed
     - 12,480 cells in a 30 um square at (294.9, 108.7) um, 353 um2 for 81.5 um2 of new cells
     - 11,868 cells in a 28 um square at (296.1, 107.7) um, 336 um2
   * - New leaf buffers
     - 3 BUFx8, 22, 22 and 20 flops
     - the same
   * - Router violations
     - 0
     - 0
   * - Setup and hold through the new cells (flow, SS and FF)
     - +61.7 ps, +17.9 ps
     - +72.8 ps, +22.6 ps
   * - Sign-off ``cells_added``, ``cells_removed``, ``cells_moved``, ``nets_rerouted``
     - 642, 134, 0, 1,523
     - 650, 142, 0, 1,450

The goals bound these at 1,000, 150, 0 and 2,000. They were set before the first sign-off run from the synthesized cones (583 gates and 64 flops, and 3 leaf buffers), the flow's touched nets (959 in A) and the 255 cells that the routed repair round had added in an earlier trial.

Clock leaves
~~~~~~~~~~~~

The arbiter's leaf (the leaf of ``u_spill_arbiter.last_grant[0]``) drives a full cluster, so the 64 new flops get three new leaf buffers of that leaf's own cell on the leaf's parent net, which ``clkbuf_7_4__f_clk`` (BUFx4) drives. In the first trial the new leaves stood at their clusters' middles, up to 39 um from the parent's driver. The parent and every sibling leaf then slowed by 9 ps each at FF, and the arbiter's own scan hold fell from 15.4 to 0.2 ps in the flow:

.. code-block:: text

                       release 1.0   trial
   clkbuf_7_4__f_clk        29.46    38.69   (BUFx4, FF)
   clkbuf_leaf_39_clk       21.13    30.05   (sibling leaf, BUFx8)
   last_grant[1]/SI hold    15.39     0.22

The new leaves now stand beside the parent's driver, so the parent net gains their pins and little wire, and the flow's worst FF hold is back at release 1.0's 8.1 ps in A.

Scan
~~~~

The new flops go into chain 8 in the order of their names, ``u_spill_arbiter.word_count[0]`` to ``[63]``, after ``u_spill_arbiter.last_grant[0]`` and before the flop that followed it in release 1.0 (``gen_slice[1].u_spill_queue.gen_out[1].word[34]``), in both revisions. The stage writes the level's own scan order and chain report: chain 8 has 5,375 flops, 64 more than in release 1.0, and still inverts.

Trials that failed
------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - Cause and fix
   * - A, fill taken out within 4 um of the new cells, all legalized at the arbiter
     - 509 router violations, "more nets than tracks" at (299.5, 93.8) to (300.9, 95.0) um, setup -210.9 ps on the counters' carry chain
     - The new cells filled every free site near the arbiter. They are now spread over a square that frees four times their area.
   * - A, spread over a 40 um square
     - 0 violations, setup -87.0 ps from ``gen_slice[1].u_spill_queue.out_count[1]`` to ``main_data[2]``
     - The placement's estimate read these paths from the far spill queues well over 100 ps early, so the placement stage's repair saw nothing. A repair round on extracted wires followed (+21.7 ps after it), and the registers that the new logic feeds get extra setup uncertainty while repair runs, so that it works on them and not on release paths it may not touch.
   * - A, leaves at their clusters' middles
     - FF scan hold of the arbiter 0.2 ps
     - Leaves beside the parent's driver (above).
   * - B, square centred on the arbiter, over the mouth of the centre channel
     - 237 and then 390 router violations after the repair round, setup -3.8 ps
     - The channel's mouth is the strip's most crowded place. The square now stands at least 3 um above the slices' tops, and both revisions then routed with no violation and no repair round.

Repair may move release cells along late paths even when they are held; 143 moved in one B trial. The stages put every moved release cell back before legalizing (``flow/eco_common.tcl``), and sign-off's ``cells_moved`` is 0.

Sign-off
--------

Both ECO levels were run whole with ``--record`` on their final layouts, after the slices' own runs (``ucu_slice`` and ``ucu_slice_b``, SIGNOFF PASS, 29 passed each).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ucu`` (1.0)
     - ``ucu_eco1``
     - ``ucu_b`` (1.0)
     - ``ucu_b_eco1``
   * - Verdict
     - PASS
     - PASS, 30 passed
     - PASS
     - PASS, 30 passed
   * - Setup, hold
     - +46.7, +10.1 ps
     - +46.7, +10.1 ps
     - +60.8, +10.3 ps
     - +60.8, +10.0 ps
   * - Drop, VDD and VSS
     - 1.47%, 1.59%
     - 1.47%, 1.59%
     - 1.72%, 1.92%
     - 1.72%, 1.92%
   * - Power
     - 309.7 mW
     - 309.8 mW
     - 310.6 mW
     - 310.7 mW
   * - Cell area (without macros)
     - 4,265 um2
     - 4,331 um2
     - 4,523 um2
     - 4,588 um2

From the runs' output:

.. code-block:: text

   ucu_eco1    PASS  frozen  5 of 5 items passed     note: placement: frozen.except allows 134 changes
               PASS  ir      drop/VDD 1.4693 %, drop/VSS 1.5936 % (at most 2.5)
               PASS  drc     the deck ran on 160 of the die's 798 windows
               PASS  goals   7 of 7 items passed
               SIGNOFF PASS ucu_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   ucu_b_eco1  PASS  frozen  5 of 5 items passed     note: placement: frozen.except allows 142 changes
               PASS  ir      drop/VDD 1.7176 %, drop/VSS 1.9159 % (at most 2.5)
               PASS  drc     the deck ran on 149 of the die's 741 windows
               SIGNOFF PASS ucu_b_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The pictures are ``runs/img/ucu_eco1_route.png`` and ``runs/img/ucu_b_eco1_route.png`` (whole die, routed ECO database before fill), with ``ucu_eco1_detail.png`` and ``ucu_b_eco1_detail.png`` showing the rows above the centre channel where the fill came out.

``ucu_b_eco1_logic`` (``--only frozen``) holds B's final layout to A's: ``frozen``, 5 of 5 items passed, logic, ports, pin order and pins (69 spill pin changes excepted), SIGNOFF PARTIAL as an ``--only`` run gives.

The first whole run of ``ucu_eco1`` failed only ``levels`` ("no run of its own has judged this GDS" for ``ucu_slice``), because the slices' own sign-off had not been run on this machine; its power (26.5 mW) and drop (0.41%) had then left the slices out. The slices were signed off again (``ucu_slice`` SIGNOFF PASS, 29 passed) and both ECO levels were run whole after them.

Equivalence
~~~~~~~~~~~

``make ucu_eco1-equiv`` and ``make ucu_b_eco1-equiv`` prove each final netlist equal to the patched RTL, with the slices as boxes by their slow view and ``scan_en`` held at 0: "Verdict: EQUIVALENT (exit 0)" for both, 16 s each. The same job with release 1.0's RTL as the reference gives "Verdict: NOT-EQUIVALENT (exit 1)".

Own checks
~~~~~~~~~~

``make checks`` on both ECO layouts (``REV=a_eco1`` and ``REV=b_eco1``) passed: floorplan, Vt mix, flat timing in both modes, scan flush (10 chains), four-state reset, and the pin comparison of B's 1.1 top against A's.

.. list-table::
   :header-rows: 1

   * - Flat figure (SS, FF)
     - A 1.0
     - A 1.1
     - B 1.0
     - B 1.1
   * - ``func`` setup, hold
     - +46.5, +7.4 ps
     - +46.5, +7.4 ps
     - +54.6, +9.0 ps
     - +54.6, +9.0 ps
   * - ``clk`` insertion
     - 461.4 ps
     - 467.9 ps
     - 508.3 ps
     - 514.0 ps
   * - ``clk`` skew
     - 74.3 ps
     - 80.5 ps
     - 75.6 ps
     - 79.9 ps
   * - SLVT share of the unit
     - 4.8%
     - 4.8%
     - 4.7%
     - 4.7%

In A the latest sink is now a new counter flop (``u_spill_arbiter.word_count[33]``), which its new leaf reaches from the parent's driver over up to 30 um.

Mutants
~~~~~~~

The saturation and marker runs stand in an extra bench, since the main bench has twelve runs and may not reach into the design. With them, ``ucu_eco1`` catches 28 of 30 mutants and 19 of 20 in control logic. The design's own bench alone, which binds at a release, catches 27 of 30 (90%) and 19 of 20. In release 1.0's configuration, mutant 22 (a bank's ``saturated`` stuck at 0) is now caught by ``saturation``. The survivors are 11, 19 and 92, the same numbers and mutants as in release 1.0, with the reasons given in run r07.

Cell report
~~~~~~~~~~~

The cell report counted the repair buffers inside the two reset synchronizer modules as synthesized logic, since it matched names from their start (60 in A, 73 in B). It now reads the name after the module path, so release 1.0's top has 10,502 synthesized cells and 8,869 (A) and 10,812 (B) timing repair cells, where the README had 10,562 and 8,809. Release 1.1's tops have 39,685 (A) and 42,050 (B) placed cells, and the unit 151,249 and 153,818.

Clean-checkout release run
--------------------------

A fresh clone of commit ``78b48bb``, in a folder beside the locked limits and with ``build/`` linked to an empty folder, ran ``make -j2 signoff THREADS=14 SIGNOFF_FLAGS=--release``. It built all six levels, release 1.0's four and the two ECO levels, in 9 minutes. It then ran the sign-off command with ``--release`` on each level in turn, B's 1.1 frozen check against A's 1.1 (``--only frozen``) and ``make checks``. The whole run took 3 h 58 min 39 s of wall time (peak memory 12.6 GB), and make exited 0. DRC draws of further seeds ran beside it with 4 threads, which lengthened it. The final DEF, GDS and netlist of every level equal the development build's byte for byte.

.. code-block:: text

   signoff summary: ucu_slice SIGNOFF PASS ucu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
                    ucu SIGNOFF PASS ucu: 30 passed; not applicable: frozen, antenna, rebuilt, faults,
                    ucu_slice_b SIGNOFF PASS ucu_slice_b: 30 passed; not applicable: antenna, rebuilt, levels, faults,
                    ucu_b SIGNOFF PASS ucu_b: 31 passed; not applicable: antenna, rebuilt, faults,
                    ucu_eco1 SIGNOFF PASS ucu_eco1: 31 passed; not applicable: antenna, rebuilt, faults,
                    ucu_b_eco1 SIGNOFF PASS ucu_b_eco1: 31 passed; not applicable: antenna, rebuilt, faults,
                    ucu_b_eco1_logic SIGNOFF PARTIAL ucu_b_eco1_logic (not signed off): 1 passed; ..., checks PASS
   ucu_eco1    frozen   placement, pins, outline, ports: 0 changes     note: placement: frozen.except allows 134 changes
               ir       drop/VDD 1.4693 %, drop/VSS 1.5936 % (at most 2.5)
               mutants  all 90 %, 27 of 30 caught; control 95 %, 19 of 20 caught
               record   16 of 16 items passed (setup 0.046705, hold 0.010058 ns, power 309.78 mW as recorded)
   ucu_b_eco1  frozen   placement, pins, outline, ports: 0 changes     note: placement: frozen.except allows 142 changes
               ir       drop/VDD 1.7176 %, drop/VSS 1.9159 % (at most 2.5)
               mutants  all 90 %, 27 of 30 caught; control 95 %, 19 of 20 caught
               record   16 of 16 items passed (setup 0.060843, hold 0.009973 ns, power 310.67 mW as recorded)
   ucu_b_eco1_logic  frozen  5 of 5 items passed                  note: pins: frozen.except allows 69 changes

Each ``--release`` run compared the locked limits (``lock``) and its figures with ``runs/signoff.csv`` (``record``), and every figure of every level equals the record within its tolerance. At a release the extra bench does not count, so the mutant draw of the ECO levels has the survivors 11, 19 and 22 (of 30) and 92 (of 20 in control logic), as the design's own bench alone gives above; both rates pass their bars. The first ``ucu_b_eco1`` run with ``--release`` was this one.

What was not run
----------------

- DRC beyond the draws below. On this machine the draws judged 87 of ``ucu_slice``'s 140 windows (the whole run and seeds 2 to 6) and 90 of ``ucu_slice_b``'s 126 (the same seeds). They also judged 318 of ``ucu_eco1``'s 798 and 294 of ``ucu_b_eco1``'s 741 (the whole runs and seeds 2 to 4). No draw found a violation (``checks/drc_windows.py``, as ``make report-drc`` runs it). The draw favours windows with more wires, so each new seed adds fewer windows: 16, 11, 10, 7 and 7 for ``ucu_slice``, and 69, 47 and 42 for ``ucu_eco1``. A slice draw took 12 to 20 minutes and a top draw 36 to 72 minutes, with 8 to 4 threads beside other runs, so the rest were not drawn. Release 1.0's tops were not drawn again on this machine; their earlier coverage (228 of 798 and 213 of 741) is in run r08.
- A probe of finding E2: B stitched in another order and held to A by ``ucu_b_eco1_logic``. The order is fixed by name in the script, and the check ran on the layouts as built. Such a probe would test the sign-off command's own frozen check, which the project does not test.
