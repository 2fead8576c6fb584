Release 1.4: metal-only ECO on the tapeout tops
===============================================

Release 1.4 wires release 1.3's spare cells into both revisions' tops in the metal and via layers alone, for the end marker's flag in ``spill_data[63]`` and ID 0x55430002, as ``ucu_eco2`` (A, on ``ucu_spare``) and ``ucu_b_eco2`` (B, on ``ucu_b_spare``). The slices are release 1.3's. This record covers release 1.3's checksums, the patches, the change list as made in each revision, the routing and its layers, the mask list, the timing of the changed paths, the sign-off, the project's own checks, the DRC coverage, power, the hand-off views, the clean-checkout release run, what failed and what was not run. The ECO stages ran with 7 or 8 threads.

Release 1.3's checksums
-----------------------

Before any script changed, ``checks/release_sums.py`` wrote the SHA-256 of the final DEF, GDS and netlist of ``ucu_slice_spare``, ``ucu_spare``, ``ucu_slice_b_spare`` and ``ucu_b_spare`` to ``runs/release_1_3.sha256``, from the build folder of r11's clean-checkout release run, whose twelve files equal the development build's. ``make check-releases`` then passed on the development build with all 36 files of releases 1.0 to 1.3 (``18 of 18``, ``6 of 6`` and ``12 of 12 files byte for byte as recorded``), and its self-test rejected an altered checksum in each of the three files.

Patches and the reference netlist
---------------------------------

``eco/eco2_rtl.patch`` changes two lines of release 1.1's patched RTL: the port's bit 63 takes the skid buffer's marker bit, and the ID value is 0x55430002. Its synthesis at 1.176 ns with release 1.3's settings, the equivalence reference only, has 16,679 cells and 5,436 registers (release 1.3's top: 16,653).

``eco/eco2_tb.patch`` applies on top of the locked bench. The reference model sets bit 63 on an end marker and reads ID 0x55430002. A check compares ``spill_data[63]`` with ``spill_last`` at every ``clk`` edge from time 0, through reset and idle cycles. A consumer model sorts the transferred words by ``spill_slice`` into per-slice queues, finds each stream's end by bit 63 alone and compares the word count in each end word with the stream's words. The ID is read in the first ``hclk`` cycle after ``hresetn`` rises, after the table clear of every ``reset_core`` round and in ``reset_both`` and ``marker_clears``. On the patched RTL ``signoff run signoff/ucu_eco2.toml --only lock,design,bench`` passed (bench 16 of 16 items). With release 1.1's RTL under the same bench, all 12 main runs failed, each at its cap of 20 errors, with messages such as these:

.. code-block:: text

   spill_data[63] is 0 and spill_last 1, with spill_valid 1 and rst_n 1
   end marker of slice 0 stream 0 carries 0000000000000000, expected 8000000000000000 after 0 spill words
   ID reads 55430001, expected 55430002

Runs of the bench with the cap lifted showed the queue and ID checks failing on that RTL too (``bit 63 ended 0 streams in slice 0's queue (words:), expected 2 (words: 5 3)``, ``round 0, after the table clear: ID reads 55430001``). ``--only lock,design,bench,coverage,mutants`` on the patched RTL gave lines and branches 100% and mutants 28 of 30 (95% of control, 19 of 20). The survivors are 11, 19 and 92 of the earlier releases, none on the new logic. Mutant 11 changes only which waiting bank queue a slice's spill merge serves first, and 19 which slice the read arbiter grants first after reset; the specification leaves both orders free. Mutant 92 holds one counter's clock gate open while the counter adds zero, which changes only power. At the release bars mutant 22 survives as well, which only the extra bench's saturation run catches.

Change list as made
-------------------

The edit stage wrote the list as made (``reports/eco2_changes.txt``). It is the same, line for line, in both revisions:

.. code-block:: text

   spare spare_18_inv0 A spare_18_tie _03232_
   spare spare_18_inv0 Y - eco2_marker
   spare spare_18_buf A spare_18_tie eco2_marker
   pin _28621_ L spill_data[63] -
   spare spare_18_buf Y - spill_data[63]
   spare spare_01_inv0 A spare_01_tie _14711_
   spare spare_01_inv0 Y - eco2_hrdata0_n
   spare spare_01_nor0 A spare_01_tie eco2_hrdata0_n
   spare spare_01_nor0 B spare_01_tie _14753_
   spare spare_01_nor0 Y - eco2_hrdata0
   pin u_regs.hrdata[0]$_DFFE_PP_ D _14711_ eco2_hrdata0
   spare spare_01_nor1 A spare_01_tie _14715_
   spare spare_01_nor1 B spare_01_tie _14753_
   spare spare_01_nor1 Y - eco2_hrdata1_n
   spare spare_01_inv1 A spare_01_tie eco2_hrdata1_n
   spare spare_01_inv1 Y - eco2_hrdata1
   pin u_regs.hrdata[1]$_DFFE_PP_ D _14715_ eco2_hrdata1

``_03232_`` is the marker register's ``QN`` net, ``_14711_`` and ``_14715_`` are the old D nets of the read data register's bits 0 and 1, and ``_14753_`` (on ``_25907_/Y``) is the ID read's load term. That net was found by a one-off script, not kept in the repository, that simulated every net of release 1.3's top from the kit's cell functions on 16,384 random vectors biased towards an ID read, against the term written out from the RTL (``hresetn``, ``hreadyout``, ``hsel``, ``htrans[1]``, ``hready``, ``haddr`` = 0, ``hsize`` = 2 and a read). Only it and its buffered copy matched, and the equivalence check then proved the change.

Six spare cells are used, two of ``spare_18`` (``spill_out``) and four of ``spare_01`` (``registers``). Each top keeps 410 of its 416 spare cells free, in 30 complete groups and the two used groups' remaining 11 and 9 cells. The stage lifted the do-not-touch mark from 12 objects (the six cells and both groups' ``TIELO``, ``TIEHI`` and tie nets), made 17 pin changes on 12 nets, marked every free spare again and found every cell's master, place and orientation unchanged. It took 25 s. ``make eco2-start-selftest`` ran the stage on two altered starts, and it refused both:

.. code-block:: text

   eco: refused the start: its DEF has checksum 8726be11...8500d, release 1.3's ucu_spare has 8aa7b9f4...32eb
   eco: refused the start: its V has checksum 2818e8e0...498a, release 1.3's ucu_spare has e919370f...cb31

The first start held B's database in A's folder. Its DEF checksum is B's recorded one, which also shows that writing a DEF from the loaded database gives release 1.3's file byte for byte.

The first list took ``spare_17``, the other ``spill_out`` group. In A it lies beside the marker register, but in B it is 30 um from it, since B's region groups cluster on B's own placement. With ``spare_17`` used, B's spare report found 22 logic cells just beyond the 40 um reach of a complete group (worst 40.69 um). ``spare_18`` keeps the reach in both revisions, so the list takes it. The router moved more neighbours in B with ``spare_18`` (61, against 33 with ``spare_17``), because the buffer then drives the whole 85 um down the channel from the skid buffer; in A both choices moved one.

Routing and layers
------------------

The route stage reroutes the 12 touched nets incrementally (about 18 s) and the router reports no violation. ``checks/eco_wires.py`` compares the routed DEF with release 1.3's (``reports/eco2_wires.txt``):

.. list-table::
   :header-rows: 1

   * - Net
     - Before
     - After, A
     - After, B
   * - ``spill_data[63]``
     - M1 to M7 (the tie cell's stub at the pin)
     - M1 to M7
     - M1 to M7
   * - ``_03232_`` (marker ``QN``)
     - M1 to M3 (A), M1 to M2 (B)
     - M1 to M5
     - M1 to M4
   * - ``eco2_marker``
     - new
     - M1 to M3
     - M1 to M3
   * - ``_14711_``, ``_14715_`` (old D nets)
     - M1 to M3
     - M1 to M7, M1 to M3
     - M1 to M4, M1 to M4
   * - ``eco2_hrdata0``, ``eco2_hrdata0_n``, ``eco2_hrdata1``, ``eco2_hrdata1_n``
     - new
     - M1 to M6, M3, M4, M3
     - M1 to M4, M2, M4, M3
   * - ``_14753_`` (ID load term)
     - M1 to M3 (A), M1 to M4 (B)
     - M1 to M4
     - M1 to M4
   * - ``spare_18_tie``, ``spare_01_tie``
     - M1 to M4 (A), M1 to M3 and M1 to M4 (B)
     - M1 to M4
     - M1 to M4

Layers are listed from the metal of a wire's ends and vias, so a via of the first layer puts M1 in every net. Nets rerouted: 13 in A (the 12 touched and one neighbour, ``net18365``, on M1 to M3) and 73 in B (the 12 and 61 neighbours on M1 to M7, three clock leaf nets among them: ``clknet_leaf_1__06505_``, ``_06511_`` and ``_06512_``). The marker's net runs about 70 um (A) and 85 um (B) down the centre channel to its pin, on M5 in A and on M7 in B.

Three further runs, on A with the first change list, tried to keep the register file's short nets below M5, and none did. Setting the global route's layers to M2 to M4 for a round of those nets alone, and setting the capacity of M5 to M7 to nothing for that round, left the same layers, because the incremental global route kept the flow's layer range. The router's option to route named nets first and keep to their guides' layers left them too. It moved no neighbour in A, but 47 when it was tried on B with this list. The stage keeps the plain incremental route. The mask list is the same in every case, because the marker's net must reach its pin on M7.

Mask list
---------

``make mask-list`` compares each ECO top's GDS with release 1.3's (``checks/mask_list.py``, 20 to 25 s a top):

.. code-block:: text

   ucu_eco2:   MASKS PASS: 13 layers changed (M1, M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7) in 11 windows, all of them metal or via
   ucu_b_eco2: MASKS PASS: 13 layers changed (M1, M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7) in 15 windows, all of them metal or via

The stepping's masks are M1 to M7 and V1 to V6 in both revisions. V0 and every layer below M1 are unchanged, and so are V7, M8, V8, M9 and the pad layers, which sign-off's ``frozen`` ``layers`` also holds. The changed windows (10 um columns and rows from the die's south-west corner) are column 28 from row 0 up to the skid buffer (rows 0 to 8 in A, 0 to 9 in B) and, at the register file, (47, 9) and (48, 9) in A and (49, 8), (50, 8) and (50, 9) in B, with (29, 8) and (30, 8) in B beside the skid buffer. ``make mask-list-selftest`` passed the 1.3 GDS against itself and a copy with one M2 shape (``1 layer changed (M2) in 1 window``), and failed a shape on Active (``Active (11/0) changed below M1``), a moved decap, a changed cell, an unknown layer and a missing file.

Timing of the changed paths
---------------------------

The flat timing check (``make checks``) now reports the slack at the two marker ports and the read data register's bits 0 and 1 (``build/checks/REV/flat/MODE_marker.txt``), at SS and FF in both modes. Setup / hold slack in ps:

.. list-table::
   :header-rows: 1

   * - Endpoint, mode, corner
     - A, release 1.3
     - A, release 1.4
     - B, release 1.3
     - B, release 1.4
   * - ``spill_data[63]``, func, SS
     - no path (tie)
     - 378.3 / 192.6
     - no path (tie)
     - 361.8 / 213.1
   * - ``spill_data[63]``, func, FF
     - no path
     - 500.5 / 86.6
     - no path
     - 481.8 / 109.9
   * - ``spill_last``, func, SS
     - 260.6 / 294.7
     - 219.8 / 328.9
     - 257.9 / 302.3
     - 227.5 / 326.0
   * - ``spill_last``, func, FF
     - 446.2 / 134.4
     - 428.4 / 148.2
     - 435.3 / 150.0
     - 422.0 / 159.6
   * - ``spill_data[63]``, shift, SS / FF hold
     - no path
     - 9202.0 / 88.3
     - no path
     - 9182.8 / 108.5
   * - ``hrdata[0]`` D, both modes, SS
     - 843.2 / 122.4
     - 763.0 / 181.3
     - 865.5 / 130.9
     - 797.0 / 181.5
   * - ``hrdata[1]`` D, both modes, SS
     - 893.0 / 102.3
     - 829.3 / 145.1
     - 850.6 / 117.6
     - 784.2 / 163.3
   * - ``hrdata[0]`` / ``[1]`` D, FF hold
     - 53.2 / 44.4
     - 80.9 / 62.9
     - 56.4 / 49.8
     - 80.3 / 69.8

The marker register's ``QN`` now drives the spare inverter too, about 13 um away in A, and ``spill_last`` loses 30 to 41 ps of setup slack at SS and gains some hold. Both marker ports keep more than 190 ps of setup and 85 ps of hold slack at every corner. The read data register's bits pay 64 to 80 ps of setup for their two spare gates and gain 19 to 59 ps of hold. In shift mode the read data register is now the worst setup endpoint of the unit at SS (bit 0 at 763.0 ps in A, bit 1 at 784.2 ps in B).

Sign-off
--------

Both ECO levels ran every check with ``--record`` on the development build:

.. code-block:: text

   SIGNOFF PASS ucu_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF FAIL ucu_b_eco2 (not signed off): 27 passed; failed: gatesim, size, equiv; not applicable: antenna, rebuilt, faults, record

B's three failures had one cause: ``error run: files.synth: there is no file build/flow/ucu_b_eco2/1_synth.v``. The copy of A's reference synthesis that B's configuration reads was not a target of ``make eco2``, and A's had been built by hand, so a clean checkout would have failed both levels. ``make eco2`` now builds both (commit ``5621c83``). With the copy in place, ``--only size --record`` added B's ``synth_cells`` (16,671) to the record, and ``--only equiv,gatesim`` passed both (equiv 6 of 6 items; gatesim 24 of 24, the 12 main runs on the synthesized and on the final netlist, each from three random starts and from all ones). The clean-checkout release run below signs off both levels whole.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ucu_eco2``
     - ``ucu_b_eco2``
     - Release 1.3 (A / B)
   * - Setup / hold slack (sign-off)
     - +45.5 / +6.4 ps
     - +47.2 / +6.8 ps
     - +45.6 / +6.5, +47.2 / +6.8 ps
   * - Power at the workload
     - 310.39 mW
     - 311.31 mW
     - 310.4 / 311.3 mW
   * - Static drop, VDD / VSS
     - 1.47 / 1.59%
     - 1.72 / 1.92%
     - 1.47 / 1.59%, 1.72 / 1.92%
   * - ``frozen``: base layers, pins, outline, ports, M8, V7, M9, V8
     - 0 changes each
     - 0 changes each
     - -
   * - Cells added, removed, moved, resized
     - 0, 1, 0, 0
     - 0, 1, 0, 0
     - -
   * - Nets rerouted
     - 13
     - 73
     - -
   * - ``gatesim`` (the bench on the synthesized and final netlists)
     - 24 of 24 items
     - 24 of 24 items (in the rerun)
     - -

The one removed cell is the port's tie cell ``_28621_``. It stays in place in the base layers (``base_layers``: 0 changes) but drives nothing, so the netlist no longer holds it; the goal allows it. ``structure`` passes without the constant-output allowance of ``spill_data[63]``, which now stands in a file that only the release 1.0 to 1.3 tops include; with it, ``structure`` passed on ``ucu``, ``ucu_spare`` and ``ucu_b_spare``. ``equiv`` proved each final netlist equal to the patched RTL's synthesis (``make ucu_eco2-equiv``, ``make ucu_b_eco2-equiv``: ``Verdict: EQUIVALENT``). ``signoff run signoff/ucu_b_eco2_logic.toml --only frozen``, which holds B's netlist to A's, passed (5 of 5 items: logic, ports, pin order and pins, with the 69 spill pins excepted).

Power is release 1.3's to within 0.1 mW in both revisions: the two spare gates of the register file switch only on ID reads and loads, and the flag only on end markers.

Own checks
----------

``make checks`` passes on ``a_eco2`` and ``b_eco2``:

.. list-table::
   :header-rows: 1

   * - Check
     - ``a_eco2``
     - ``b_eco2``
   * - Flat timing, func: setup SS / hold FF
     - +37.0 / +7.4 ps
     - +36.6 / +6.5 ps
   * - Flat timing, shift: setup SS / hold FF
     - +763.0 / +7.4 ps
     - +784.2 / +6.5 ps
   * - ``clk`` insertion and skew (flat, SS)
     - 478.2 ps, 74.5 ps
     - 497.3 ps, 67.8 ps
   * - SLVT share of the unit
     - 5.0%
     - 3.3%
   * - Floorplan, scan flush (ten chains), four-state reset
     - pass
     - pass

Insertion and skew are release 1.3's in both revisions: B's three rerouted clock leaf nets moved no figure by 0.1 ps. ``make check-pins`` passes the three pairs of this release: ``ucu_eco2`` against ``ucu_b_eco2`` on the kept edges, and each ECO top against its release 1.3 top on all four edges (a new option of the comparison, which failed B against A with 69 faults, since B's south pins move with its edge).

The spare report with the change list and the marks (``reports/spares_final.txt``):

.. code-block:: text

   ucu_eco2:   SPARES PASS: 30 of 32 groups complete, 0 groups missing, 0 broken, 0 unlisted; reach 40 um: worst 38.76 um, 0 cells beyond reach; 6 used cells in 2 groups; change list: 0 of 17 lines not as listed; marks: 0 faults
   ucu_b_eco2: SPARES PASS: 30 of 32 groups complete, 0 groups missing, 0 broken, 0 unlisted; reach 40 um: worst 38.05 um, 0 cells beyond reach; 6 used cells in 2 groups; change list: 0 of 17 lines not as listed; marks: 0 faults

The worst reach is release 1.3's, because the used groups' neighbours cover the same cells. ``make spare-eco-report-selftest`` passed an edited copy of release 1.3's top and failed five faulty copies, each with its message (a change that the layout lacks, a free gate unmarked, a spare flop marked, a marks entry missing, no change list).

DRC coverage
------------

Every window that a changed shape touches was judged on release 1.4's GDS: 11 of 11 in A and 15 of 15 in B, by the whole sign-off run and seeds 8 to 17 (``make report-drc-eco``, ``build/checks/drc_eco_LEVEL.txt``, which passes). Every draw passed. The tops were drawn further than release 1.3's half, but neither reached three quarters:

.. list-table::
   :header-rows: 1

   * - Top
     - Judged on release 1.4
     - Resting on release 1.3
     - Judged
     - Target
     - Last three draws
   * - ``ucu_eco2``
     - 465
     - 96
     - 561 of 798 (70.3%)
     - 599
     - +14, +15, +14 windows
   * - ``ucu_b_eco2``
     - 434
     - 71
     - 505 of 741 (68.2%)
     - 556
     - +11, +10, +9 windows

A window rests on release 1.3's draws when a passing draw judged it on release 1.3's GDS and no changed shape touches it or any of its eight neighbours. The report lists those windows. Seeds 8 to 17 on release 1.4 added 32, 19, 25, 18, 22, 20, 14, 15 and 14 windows in A (seed 12's draw was lost when the disk filled), and 31, 19, 20, 18, 11, 20, 14, 11, 10 and 9 in B. The unjudged windows (237 in A, 236 in B) lie in every row. Most are over the four slices' blocks (rows 0 to 8, 20 to 31 windows a row), and the rest are in the north strip's rows 11 to 13 (7 to 16 a row). A draw took 35 to 50 minutes with 2 or 3 threads beside other runs, and the draws were stopped for the session's time.

Hand-off
--------

``make handoff-a_eco2 handoff-b_eco2`` built both revisions' views in ``build/handoff/a_eco2/`` and ``build/handoff/b_eco2/``. The LEF's footprint is release 1.3's. The Liberty views give ``spill_data[63]`` a ``rising_edge`` arc from ``clk`` (558 ps at SS into the smallest load), where release 1.3's held it at a constant. The clock insertion and the mean ``clk`` arrival at the top's registers are release 1.3's at every corner (A: 382.3, 282.0 and 224.5 ps at SS, TT and FF; B: 404.7, 296.8 and 234.9 ps, against 404.6 ps at SS in release 1.3).

Clean-checkout release run
--------------------------

Three clean-checkout runs of ``make -j3 signoff RELEASE=1.4 THREADS=14 SIGNOFF_FLAGS=--release`` were started, each in a fresh clone in a folder beside the locked limits, with ``build/`` linked to an empty folder:

- At commit ``40a2931``, from 2026-12-25T06:26:05Z. It was stopped at about 07:00 UTC, with no exit status, when ``ucu_b_eco2``'s development run showed that neither ECO level's reference synthesis was a target of the release's builds (Sign-off, above). ``ucu_slice_spare`` had given SIGNOFF PASS.
- At commit ``5621c83``, from 07:00:00Z. ``ucu_slice_spare`` gave SIGNOFF PASS, and then the disk filled: the development build's DRC draws (53 GB), three build folders of earlier release and CI runs and this run together reached the machine's limit. ``ucu_eco2``'s ``drc`` stopped with ``No space left on device`` while it cut its windows, as did the draws running then. The run was stopped with no exit status. The earlier build folders and the draws' copies of the layout were deleted, and the unfinished draws with them.
- At commit ``7fbd595`` (the same scripts as ``5621c83``, with documents added), from 08:06:28Z to 09:09:20Z (1 h 02 min 52 s, peak 9.8 GB). Two DRC draws ran beside it with 2 threads each. make exited 0. Its summary:

.. code-block:: text

   SIGNOFF PASS ucu_slice_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ucu_slice_b_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ucu_eco2: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS ucu_b_eco2: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PARTIAL ucu_b_eco2_logic (not signed off): 1 passed; ...
   checks PASS mask-list PASS check-releases PASS

``record`` compared every recorded figure of the four levels and passed. ``make checks`` passed on ``a_eco2`` and ``b_eco2`` with the three pin pairs, the mask list passed on both tops, and ``make check-releases`` rebuilt releases 1.0 to 1.3 and found all 36 files as recorded (``18 of 18``, ``6 of 6``, ``12 of 12``). The final DEF, GDS and netlist of the four levels are byte for byte those of the development build.

CI (``.ci/run``) passed on a fresh clone of ``7fbd595`` with an empty ``HOME``: its 17 steps passed, release 1.4's bench among them, and it exited 0 in about 7 minutes.

What failed
-----------

- The first two clean-checkout release runs (Clean-checkout release run, above): the missing reference synthesis, and the full disk.
- The first change list used ``spare_17``, which left B's reach 0.69 um short at 22 cells (Change list as made, above).
- The attempts to keep the register file's nets below M5 (Routing and layers, above).

What was not run
----------------

- Releases 1.0 to 1.3 were not signed off again, apart from release 1.3's slices in the release run and the ``structure`` check of three earlier tops with the moved allowance. Their layouts build byte for byte (36 files).
- ``make handoff`` for the earlier revisions on this machine; only ``a_eco2`` and ``b_eco2`` were built, and ``a_spare`` and ``b_spare`` for the comparison.
- The bench's gate-level runs from random starts cover the flag check from time 0 on the final netlists (``gatesim``); no own netlist simulation was added.
- The decaps' leakage, which has no Liberty view, as in release 1.3.
- DRC draws beyond seed 17. A quarter of A's windows (237) and 32% of B's (236) are unjudged; the last draws still added 9 to 15 windows each.
