Release 1.5: six-entry spill queues and the shift mode
======================================================

Release 1.5 gives each bank's spill queue a sixth entry, so that a slice's key port stays ready while its banks spill at the spill-out port's rate, and lays out every delivered level again: ``ucu_slice_15`` and ``ucu_15`` (A), ``ucu_slice_b_15`` and ``ucu_b_15`` (B) with release 1.4's function, and ``ucu_slice_b950_15`` and ``ucu_b950_15`` (the 950 MHz grade) with release 1.1's. The same release frees ``scan_en`` in the shift mode and bounds it, and moves CI's early sign-off to the delivered levels. This record covers the fault and its test, the layouts, the shift mode, the sign-off, the project's own checks, CI, and what failed or was not run. Layout stages ran with 14 threads, three at a time; sign-off with 8 or 14.

The fault and its test
----------------------

With five entries, the room check stopped the router whenever one word waited in the queue of a bank that was updated in every cycle, because a spilled word spends at least one cycle in its queue before the merge takes it. The spill-rate bench (``tb/ucu_spill_rate_tb.sv``) was written from the interface specification. It powers up, waits for STATUS.READY and drives seven runs, counting the cycles with ``key{s}_ready`` at 0 while ``key{s}_valid`` is 1 on every slice, and checking every spill word, end marker, drained entry and counter. ``make spill-rate-bench`` on the four RTL copies:

.. list-table::
   :header-rows: 1

   * - Run
     - Five entries (release 1.4's RTL, and the grade's): stall cycles
     - Six entries (release 1.5's, and the grade's)
   * - ``one_bank_half``: one bank, a new key every other cycle
     - 497 (3,001 vectors in 3,498 cycles)
     - 0 (3,001 in 3,001)
   * - ``one_bank_full``: one bank, a new key every cycle
     - 597
     - 0
   * - ``two_bank_turns``: two banks, new keys in turn
     - 597
     - 0
   * - ``two_bank_pairs``: two banks, new keys together every other cycle
     - 746
     - 0
   * - ``two_bank_quarter``: two banks together every fourth cycle
     - 746
     - 0
   * - ``four_slices``: the four slices together at one spill word a cycle, 47,200 vectors with stream ends
     - 953, 924, 975 and 961 on slices 0 to 3
     - 0 (12,571 cycles, one word a cycle for 7,998 cycles in a row)
   * - ``rotating_banks``: one slice, a new key every cycle over all eight banks
     - 1,757
     - 0

The first five counts are the fault report's. Seeds 2 to 7 pass every run on six entries. Three copies of the bench with a wrong expected spill count, drain count or counter value each failed with the expected message. ``make spill-rate-selftest`` runs the bench on the grade's five-entry RTL and passes only when all seven runs fail (``the spill-rate bench failed every run on five-entry spill queues, as it must``). In sign-off the bench is an extra bench of the three tops, so it counts for coverage and mutants.

Layouts
-------

``eco/spill_room_rtl.patch`` sets ``SPILL_DEPTH`` to 6. Synthesis of the slice at 1.176 ns gave 22,205 cells and 5,728.8 um2 (release 1.3: 21,866 and 5,628.3, +1.8%), and at 1.052 ns 22,183 and 5,724.4 um2. The slice's outline follows from its area at the starting utilization, and the first floorplans came out 2.16 um taller (131.76 x 92.88 um), which would have raised the top's die too. Each slice now keeps the outline of the slice that it replaces (``slice_die_height`` in its settings, 90.72 um in A and 81.00 um in B and the grade), and the top's footprint stays. Utilization of the slices (``checks/floorplan_check.py`` on the final DEF):

.. list-table::
   :header-rows: 1

   * - Level
     - Floorplan
     - Final
     - Cap
   * - ``ucu_slice_15``
     - 50.9%
     - 59.8%
     - 62%
   * - ``ucu_slice_b_15``
     - 57.3%
     - 67.7%
     - 68%
   * - ``ucu_slice_b950_15``
     - 57.3%
     - 67.2%
     - 68%

The flow's own final reports (slow setup / fast hold): ``ucu_slice_15`` +57.8 / +8.0 ps, ``ucu_slice_b_15`` +36.6 / +9.9 ps, ``ucu_slice_b950_15`` +44.1 / +8.6 ps, ``ucu_b950_15`` +50.1 / +9.6 ps. The tops' flow figures include paths that no mode has (``ucu_15`` -56.9 ps, against -80.5 ps for release 1.3's ``ucu_spare``, which signed off at +45.6 ps). Every final netlist was proved equal to its patched RTL (``make LEVEL-equiv``: ``Verdict: EQUIVALENT`` on all six).

The shift mode and scan_en
--------------------------

The shift mode held ``scan_en`` at 1 at the port. The sign-off command times a clock gate held open as passing the clock, but the plain timer does not, so the hand-off views and the flat check left every gated register untimed in shift, and no mode timed ``scan_en`` itself. On release 1.3's layouts, with the kit's own Liberty, the old shift files left 8,461 unconstrained endpoints in the slice and 6,507 at the top, and none with ``scan_en`` free. In sign-off, freeing ``scan_en`` added the SE pins as endpoints (slice 14,213 to 20,940 in shift, top 12,428 to 17,908), with the slices' worst shift slack 3,139.5 ps setup and 30.5 ps hold at SS on ``ucu_slice_spare``.

At the top, ``scan_en`` reaches scan flops on ``hclk`` too (the register port and the fabric reset's synchronizer). Timed on ``clk`` with 40% of the test period outside, those 57 loads became crossings under the one-core-period bound, and the first shift run of ``ucu_15`` failed them by 3.59 ns at SS. Three forms were tried on ``ucu_15`` with ``--only slack,sdc,constrained,exceptions``:

- A 10 ns ``set_max_delay`` from the pin: ``sdc`` failed on the locked ``max_delay_ns`` (``set_max_delay: 10 (at most 1.176)``).
- A second delay on ``hclk`` and setup false paths from each clock through ``scan_en`` to the other: ``constrained`` failed (``clk to hclk: no bound on the paths to u_core_reset_fabric/delay$_DFF_P_/SE ... and 55 more``), and ``exceptions`` found that both false paths match no path.
- A bound of one core period from the pin to every SE pin, leaving out the trees, as the core reset's, with hold timed in each domain from that domain's clock (``constraints/ucu_shift_scan_en.sdc``, read after ``ucu.sdc``, which leaves out its own ``scan_en`` delays when the shift file asks). All four checks passed, with shift setup and hold at +83.7 and +10.6 ps.

The grade's top, laid out with the flow file that leaves ``scan_en``'s setup untimed (``constraints/ucu_flow.sdc``), missed that bound by 0.83 ns at SS (2,318 endpoints, the worst at ``gen_slice[0].u_staging.spare_data[57]``) and by 0.23 ns at TT. A layout with the bound in its flow in place of that file came out of detailed routing at -421.1 ps on ``scan_en``'s paths to slice 3's drain stage and took functional paths short (-66.3 ps from the core reset's synchronizer to slice 0, -19.3 ps in the spill arbiter). The grade's top therefore keeps the file, and the item stands in ``signoff/pending``.

The flat check (``checks/flat_timing.tcl``) now leaves ``scan_en`` free in shift and fails unless every SE pin that is not tied has a setup and a hold path from ``scan_en``. On release 1.3's A, before the top's bound, it failed (``scan_en hold untimed at 57 SE pins``, slow setup -3,433.5 ps). On release 1.5's A: ``shift: 33600 of 33725 SE pins are not tied``, setup timed at 33,600 with worst slack 5,272.9 ps, hold at 33,600 with worst 12.8 ps. The hand-off shift SDC ends with the new file, and the hand-off Liberty is now written from the level's own constraints, in which the test pins are free, so that it carries ``scan_en``'s arcs.

Sign-off
--------

Each level ran every check with ``--record`` on the development build, one whole run at a time, and B's two ``_logic`` configurations ran ``--only frozen``. Figures in ps unless noted (setup at SS, hold at FF):

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Func setup / hold
     - Shift setup / hold
     - Drop VDD / VSS
     - Power
     - Placed cells
   * - ``ucu_slice_15``
     - PASS, 29 checks
     - +102.7 / +9.0
     - +3,149.0 / +9.0
     - 0.20% / 0.30%
     - 71.0 mW
     - 27,193
   * - ``ucu_15``
     - PASS, 30 checks
     - +83.7 / +10.6
     - +644.0 / +10.6
     - 1.47% / 1.60%
     - 311.0 mW
     - 36,017
   * - ``ucu_slice_b_15``
     - PASS, 29 checks
     - +41.4 / +9.1
     - +3,141.6 / +9.1
     - 0.31% (worst)
     - 71.2 mW
     - 27,219
   * - ``ucu_b_15``
     - PASS, 30 checks
     - +67.5 / +10.6
     - +651.1 / +10.6
     - 1.72% / 1.92%
     - 312.2 mW
     - 38,349
   * - ``ucu_slice_b950_15`` (1.052 ns)
     - PASS, 29 checks
     - +46.7 / +8.4
     - +3,176.6 / +8.4
     - 0.37% (worst)
     - 79.6 mW
     - 27,244
   * - ``ucu_b950_15`` (1.052 ns)
     - OPEN, 29 checks passed, ``slack`` open
     - +48.9 / +9.9
     - -828.6 (SS), -226.1 (TT) / +9.9
     - 1.93% / 2.15%
     - 348.7 mW
     - 36,701

The slices' mutants are 28 of 30 caught (93.3%, control 95.0%), with survivors 3, 11 and 99 as in earlier releases, and the tops' likewise, with survivors 11, 19 and 92. Lines are 100% covered at every level. ``frozen`` shows 0 changes to pins, outline and ports against the level replaced at every level. ``equiv`` passed at every level, and ``make LEVEL-equiv`` proved each final netlist equal to its patched RTL.

B's top first failed two checks: ``slack`` (``setup/func/SS: -0.005765 ns, scan_in[0] to gen_slice[0].u_slice/scan_in[0]``) and ``electrical`` (``slew/func/SS: 3 pins over; worst eco_scan_out_124556/A 0.4347 ns (at most 0.32), gen_slice[0].u_slice/scan_out[1] 0.3803 ns``). Both came from the scan-port stage that B's tops have had since release 1.0, which takes the repair's buffers off the scan ports' paths to slice 0 and lays one chain of equal buffers 55 um apart. On this layout the repair had met those paths already (+87.7, +106.9, +61.1 and +49.8 ps in the flow), and the stage took ``scan_in[0]`` to +18.4 ps in the flow. ``ucu_b_15`` now has no such stage. Without it the flow's final slack is +23.4 ps, ``--only slack,electrical`` passed (+67.5 / +10.6 ps, 13 of 13 electrical items), and the whole run above is of that layout.

Own checks
----------

``make checks REVISIONS="a_15 b_15 b950_15"`` (flat timing, Vt mix, floorplan, scan flush, four-state reset and the pin comparisons):

.. list-table::
   :header-rows: 1

   * - Revision
     - Flat func setup SS / hold FF
     - Flat shift: ``scan_en`` setup / hold at every SE pin
     - Insertion, skew (clk, SS)
     - SLVT
     - Result
   * - ``a_15``
     - +83.7 / +7.4
     - 33,600 pins, +549.1 / +12.8
     - 573.5, 84.8
     - 5.6%
     - every check PASS
   * - ``b_15``
     - +37.4 / +8.5
     - 33,600 pins, +630.7 / +17.0
     - 511.1, 79.3
     - 3.3%
     - every check PASS
   * - ``b950_15``
     - +50.6 / +7.6
     - 33,601 pins, -866.4 / +38.1
     - 504.2, 87.0
     - 6.8%
     - flat shift FAIL (the open item), the rest PASS

The scan flush passed all ten chains and the four-state check found no unknown control output on each revision. The pin comparisons passed: B against A at both levels, and each level against the level that it replaces on all four edges. The hand-off views of the three revisions were built (``make handoff-a_15 handoff-b_15 handoff-b950_15``), and their Liberty carries ``setup_rising`` and ``hold_rising`` on ``scan_en``.

CI
--

``make r15-early`` runs the early checks of the six levels: the slices on their own placed DEFs and the tops on their own netlists with their slices' views, B on B's own files. In a copy of the tree with an empty build folder and 4 threads, it took 6 min 18 s with the shift files of release 1.4 and ended ``SIGNOFF PARTIAL`` on all six. With the first free form of ``scan_en`` the three tops failed ``sdc``, which is how the port budget and the bound above were found. ``.ci/run`` on a clean clone of commit ``5b364d1``, with an empty build folder and an empty ``HOME``, and with its ``THREADS`` set to 4 in place of 8 because sign-off runs were using the other cores, passed 18 steps and failed none in 15 min 37 s, among them ``r15-early`` (467 s, all six levels ``SIGNOFF PARTIAL``), ``r15-bench`` and ``grade15-bench``, ``spill-rate-r15``, ``spill-rate-grade15`` and ``spill-rate-selftest``.

What failed or was not run
--------------------------

- ``ucu_b950_15``: ``scan_en``'s shift bound, as above (``signoff/pending``).
- No clean-checkout release run of release 1.5 was made. The levels were signed off on the development build, each whole run on files that ``make`` rebuilds byte for byte: after ``constraints/ucu.sdc`` changed, the rebuilt tops' final DEFs equal those signed off, and ``make check-releases`` passed all 36 files of releases 1.0 to 1.3.
- DRC covers the draws of the whole runs only.
- Release 1.4's metal-only ECO is no longer built by the tree; it builds at commit ``03efb23``.
