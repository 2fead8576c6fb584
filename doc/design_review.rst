Design review
=============

The plan was reviewed against the requirements before any RTL was written, and again for the cases below marked S1 to S3. The rows marked L1 to L6 are faults that the layout runs found. The rows marked E1 to E4 are the review of release 1.1, which adds the spill word count to the end marker as an ECO on the routed tops. Release 1.2, the 950 MHz grade, and release 1.3, the tapeout databases, have tables of their own at the end. Each row gives the failing case that the review worked through, the change that followed, and the test or run that covers it. Test names are the runs of the top-level testbench (``+test=NAME``). Layout runs are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With 32-bit run-head compares, masked lanes holding 0xFFFFFFFF joined a run of real 0xFFFFFFFF keys (mask 0x0F counted 8, not 4), and an all-masked last vector took over a held run.
     - serious
     - Run heads and the merge compare all 33 bits, and runs whose top bit is set are dropped.
     - ``masked``
   * - R2
     - Spill words of four slices and two streams could not be told apart once interleaved.
     - serious
     - ``spill_slice`` and ``spill_last`` travel with the data, and an end marker follows every stream's spill words.
     - ``spill``
   * - R3
     - A four-entry spill queue with three updates in flight could overflow, because the registered hold was decided a cycle early.
     - serious
     - Six entries a bank, and a room check that counts every update in flight as a spill, folded into the registered hold, so the router stops only once two words wait in one bank's queue. Releases 1.0 to 1.4 had five, which stopped the router whenever one word waited in a bank updated every cycle.
     - ``spill`` (every bank spilling with ``spill_ready`` low), ``workload`` (throughput with empty queues), RTL assertion on queue overflow, and the spill-rate bench (``tb/ucu_spill_rate_tb.sv``: one and two banks spilling at or below one word a cycle, and the four slices together at one word a cycle, with no cycle of ``key{s}_ready`` at 0), which fails on five entries
   * - R4
     - A toggle handshake replayed or invented a transfer when one clock domain was reset alone.
     - serious
     - Four-phase level handshake that acts only on a rising request. A reset drives request and acknowledge to their idle level, both halves are held idle while either domain is in reset, and core accesses get ERROR while the core is in reset or clearing.
     - ``reset_fabric``, ``reset_core``, ``reset_both``
   * - R5
     - An empty last vector had no router pass, so the drain never started and the port stayed not ready; an empty stream produced no ``res_last``.
     - serious
     - A vector with no real key takes one router cycle as its final pass, and every drain ends with a ``res_last`` beat.
     - ``masked``
   * - R6
     - A synchronizer on ``hresetn`` dropped the first AHB transfer after reset.
     - serious
     - ``hresetn`` is the fabric domain's synchronous reset, used directly and timed as an AHB input.
     - ``reset_fabric``
   * - R7
     - The top's 2.0% share of the IR-drop limit could not be met with one feed point a bump.
     - serious
     - Shares of 2.5% for the top and 0.5% for the slice, and each bump modelled as a 16 um pad on the M9 straps over the bank rows.
     - Sign-off ``ir`` at every level of both revisions (r06, r07); row L1 for the top's mesh
   * - R8
     - A stream of one key held its run in every vector, so latency grew without bound.
     - serious
     - A run that already carries a count is never held again.
     - ``same_entry`` (long single-key stream), RTL latency assertion
   * - R9
     - The 14 um bank-pair channel could not hold two spill queues besides the T0 and T1 logic.
     - serious
     - The spill queues sit north of the bank row beside the crossbar.
     - First slice placement and routing (r02, r03)
   * - R10
     - Nine or ten banks no longer fit the 137 um slice.
     - serious
     - The bank row and outline are derived again for the chosen ``BANKS``.
     - Trial synthesis record (r01)
   * - R11
     - Counters in the ``hclk`` domain could not count an event in every core cycle.
     - minor
     - Counters count in ``clk`` and are read through a snapshot handshake.
     - ``ahb``
   * - R12
     - With ``scan_en`` held at 1 the flow timed no shift path through the clock gates.
     - minor
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free. The functional mode holds both at 0, and the shift mode holds ``test_mode`` at 1 and, from release 1.5, leaves ``scan_en`` free (row N2).
     - Sign-off ``slack`` in mode ``shift`` at both levels, and flat shift timing (r05)
   * - R13
     - ``test_mode`` was free in ``func``, so the raw resets reached the registers in the crossing analysis.
     - minor
     - ``test_mode`` is 0 by case analysis in ``func``.
     - Sign-off ``crossings`` at the top (r05)
   * - R14
     - The top's staging buffer took two vectors while its slice cleared its tables.
     - minor
     - The staging buffer's ready follows the slice's state.
     - ``reset_core``
   * - R15
     - The hold also stopped the slice's input skid buffer, which was meant to absorb the cycle in flight.
     - minor
     - The hold stops cycles 3 to 9 only.
     - ``contention``
   * - R16
     - The drain's clear relied on the bank's read-during-write behaviour.
     - minor
     - The clear is written one cycle after the read.
     - ``drain_backpressure``, ``random`` (the bank model returns X on read-during-write)
   * - R17
     - A consumer that holds ``spill_ready`` low until ``res_last`` deadlocks.
     - minor
     - The specification forbids that dependency.
     - ``spill``
   * - R18
     - A plain register as a wire stage lengthens the ready loop.
     - minor
     - A wire stage is a full skid stage.
     - ``workload`` (throughput)
   * - R19
     - The rule that no valid output is asserted while the tables are cleared contradicted the drain.
     - minor
     - The rule applies to the clear after reset.
     - ``reset_core``
   * - R20
     - The pass count included a run that the merge then held, costing a cycle.
     - minor
     - The merge takes a held run out of the bank counts.
     - ``contention``, ``workload``
   * - S1
     - With ``spill_ready`` low, a word of stream 1 waits in a bank queue while the drain finishes and stream 2 starts. Stream 2's spill in another bank then leaves either before stream 1's end marker or after it, and is counted in the wrong stream.
     - serious
     - After a last vector the slice accepts nothing until its drain has finished and its end marker has left the slice behind every bank queue.
     - ``spill``, which sweeps a stream's spill count across the spill buffer's capacity with ``spill_ready`` low and then starts a stream that spills in another bank; a mutant that opens the input before the marker has left fails it
   * - S2
     - Port budgets counted from a port clock without latency leave about 21 ps for clock-to-output on ``res_*``. Given the unit's own latency instead, setup closes but a port register clocked early changes its output before the neighbour, whose tree is balanced to 600 ps, has sampled it.
     - serious
     - Budgets count from the mean clock arrival at the unit's own registers, and output hold is checked against that arrival, so an early port register gets hold repair. A virtual clock at 600 ps would have given the outputs more time than the limits allow. The chip's tree must clock the unit's port early by its mean insertion delay, which the integration notes ask for and the Liberty views state.
     - Sign-off ``slack`` and ``clocks`` (port registers within 5% of the mean) at both levels, flat timing (r05)
   * - S3
     - ``rst_n`` asserting asynchronously at a synchronizer drives registers with synchronous resets in the middle of a clock cycle, which can make ``hreadyout`` or a clock-gate enable metastable. Asserting through two flops instead let a cleared acknowledge toggle arrive before the reset.
     - serious
     - Each asynchronously cleared synchronizer is followed by two plain flops, so the reset asserts on clock edges too. The handshake is four-phase and acts only on a rising request, so a reset, which drives both lines to their idle level, can end a transfer early but never create one.
     - ``reset_core``, ``reset_both``, sign-off ``crossings`` at the top (r05), where the first run found the synchronizer's bypass built with a redundant term and the fix was checked
   * - L1
     - The top's first supply mesh (M7 at 10.8 um, M8 at 27 um, M9 at 50 um) dropped 11.0% on VDD against 2.5%, with each slice's 101 mA entering its M6 straps through one or two V6 arrays.
     - serious
     - M8 and M9 straps of 2.0 um at 6.25 um a net, and over the slices M7 straps at 2.16 um with a V6 array at every crossing of their M6 straps, derived in the plan (Power and IR drop).
     - Sign-off ``ir`` at the top, both revisions, with the attempts in r06
   * - L2
     - About 9,000 of the top's cells were hold padding on the key inputs, whose staging registers behind clock gates were clocked 30 to 40 ps after the mean.
     - serious
     - The key inputs' port buffers are the kit's largest delay cells, and each staging gate moves up its branch of the tree until its registers meet the slices' mean arrival at SS.
     - Cell counts by class and flat timing (r06); sign-off ``slack`` and ``clocks`` at the top
   * - L3
     - The flat unit counts the key inputs' budgets from a reference register that the fast corner clocks 20 ps earlier than the top's own, so input hold missed by 5.3 ps at FF while the top alone passed.
     - serious
     - The flow gives the 2,132 staging registers a hold uncertainty of 28 ps in place of the constraints' 8 ps, so that repair covers the flat unit's reference.
     - ``make checks`` flat timing, both revisions (r06, r07)
   * - L4
     - With the scan chains ending in the north, the slice's ``scan_in`` pins fed chain heads 90 um away through plain buffers and missed hold by 4.2 ps at sign-off.
     - minor
     - The slice's scan inputs get a delay cell as port buffer, as the top's key inputs do.
     - Sign-off ``slack`` at the slice, both revisions (r06, r07)
   * - L5
     - Revision B could move the unit's pins on its kept edges, which the chip's floorplan fixes.
     - serious
     - B is laid out in A's coordinate frame with A's pins copied; only the south edge moves, its pins keeping their order and spacing. Repair keeps the synthesized logic at every level, since the first whole run of B found 2,185 registers whose logic repair had rebuilt differently in the two revisions.
     - ``make check-pins`` and its self-test, and sign-off ``frozen`` at both levels of B (r07)
   * - L6
     - Mutants that no port or register can show cannot be killed by any test.
     - minor
     - Each is listed with its reason in the run record; none is put under the keep list, which would take whole modules out of the draw.
     - Sign-off ``mutants`` at both levels (r06)
   * - E1
     - The arbiter's clock leaf already drives its cluster of 30 sinks. Its 64 new counter flops, about 29 fF more, would delay every sink on that leaf by 10 to 46 ps at SS, enough to take the unit's skew past 100 ps in either revision.
     - serious
     - The new flops get three new leaf buffers of the leaf's own cell (BUFx8), 22, 22 and 20 sinks, on the parent net of the arbiter's leaf. The buffers stand beside the parent's driver: placed at their clusters' middles, up to 39 um away, their wire slowed the parent and its sibling leaves by 9 ps each at FF and took the arbiter's scan hold from 15 to 0.2 ps in the flow.
     - ``make checks`` flat timing, insertion and skew on both ECO layouts (r09)
   * - E2
     - Nothing would hold B's netlist to A's after the ECO. New flops legalized to other sites could be stitched in another order, which ``equiv`` (scan off) and ``[frozen]`` against B's own release 1.0 database both pass.
     - serious
     - The ECO stitches the new flops in one fixed order of their names after ``u_spill_arbiter.last_grant[0]`` in chain 8, the same in both revisions, and copies the same cones.
     - Sign-off ``frozen`` of ``ucu_b_eco1`` against ``ucu_eco1``'s final layout (logic, ports, pin order, pins), a second configuration run with ``--only frozen`` (r09)
   * - E3
     - The scan flush would read release 1.0's chain lengths and fail on the lengthened chain 8.
     - minor
     - The ECO stage writes its own chain report and scan order (chain 8: 5,375 flops), which the checks and hand-off of the ECO levels read.
     - ``make checks`` scan flush on both ECO layouts (r09)
   * - E4
     - The released rows are full of fill, so new cells have no free site, and the sign-off's frozen placement may count removed fill as removed start cells.
     - minor
     - Fill comes out only in one square above the centre channel that frees four times the new cells' area, and goes back after routing. Sign-off's frozen placement compares logic cells only, so its exceptions list the swept gates and no fill.
     - Sign-off ``frozen`` and ``placement`` of both ECO levels (r09)


Release 1.2: 950 MHz speed grade
--------------------------------

Release 1.2 lays out and signs off release 1.1's function again at a core clock of 1.052 ns (950.6 MHz), on revision B's outline, as the levels ``ucu_slice_b950`` and ``ucu_b950``. The rows G1 to G8 are the findings of the plan's review for the grade (the plan review, section "Release 1.2: 950 MHz speed grade", S1 to S8), with the run that covers each. Run r10 holds the figures.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - ``hresetn`` reaches ``u_fabric_reset_sync.meta`` after its 900 ps AHB budget and the fabric tree's arrival, against a bound of one core period. Revision A's final layout had +51.8 ps at 1.176 ns, so about -72 ps at 1.052 ns.
     - serious
     - The path was timed at the grade's first global route: -63.5 ps in the functional mode. ``eco/grade950_rtl.patch`` puts an ``hclk`` flop (``hresetn_edge``) ahead of the synchronizer; the core sees the fabric reset one ``hclk`` cycle later, inside the eight-cycle minimum of ``hresetn``. The top's configuration lists the new crossing.
     - The path classes at the first global route before and after the patch (r10); the locked bench's reset runs and the four-state reset check (``make checks``, REV=b950) on the patched RTL and netlist; sign-off ``crossings`` and ``slack`` on ``ucu_b950``
   * - G2
     - Port budgets given as a share of the period would cut the neighbours' side: key inputs at 40% (421 ps) would leave a register file that delivers at 470 ps 49 ps short.
     - serious
     - The budgets stay 470, 590, 530 and 900 ps in both modes; the unit's side of each core-clock port takes the whole 124 ps. The grade's file sets only the core period, and the port delays in ``constraints/ucu.sdc`` stay in ps.
     - Sign-off's port items (``clocks``, ``slack``, ``sdc``) on ``ucu_b950`` against its locked limits (r10)
   * - G3
     - A new netlist and tree move the mean insertion that the chip's tree balances to.
     - serious
     - The grade has release 1.1's footprint but its own insertion. The integration notes give the grade's mean insertion at SS, TT and FF beside release 1.1's, and say that the chip balances to the grade's views.
     - ``make checks`` on the grade (flat insertion, skew and port timing against the grade's own mean) and the hand-off Liberty views of ``make handoff-b950`` (r10)
   * - G4
     - The plan first asked the flat unit for 64 ps; it needed about 70, and its worst path at 850 MHz runs from the run heads to compaction's pass count, not the T1 loop.
     - minor
     - The run record times that class and the T1 loop at the slice's first placement, and gives the flat unit's figure.
     - Path classes of ``ucu_slice_b950`` (r10), flat timing in ``make checks``
   * - G5
     - The scan ports' paths to slice 0 needed revision B's scan-port stage at 850 MHz, and the window shrinks by 74 ps more.
     - minor
     - The grade's top keeps that stage (``flow/ucu_b950.eco.tcl`` takes revision B's settings).
     - The stage's before and after slacks, and sign-off ``slack`` on ``ucu_b950`` (r10)
   * - G6
     - The locked bench's files and period were not named.
     - minor
     - The grade runs release 1.0's ``tb/`` files through release 1.1's ``eco/tb.patch``, unchanged, and sign-off passes ``+period_ns`` from the design description's first clock (1.052 ns).
     - Sign-off ``lock`` and ``bench`` on both grade levels (r10)
   * - G7
     - B's slice was at about 66% of its core against the floorplan check's 68%, so its cells could grow only about 5% in area.
     - minor
     - The run record gives the slice's utilization after synthesis, placement, repair and fill.
     - Floorplan check on each stage's DEF (r10)
   * - G8
     - Budgets given as a share in both modes would ask 4 to 5 ns in scan shift.
     - minor
     - The budgets are in ps in both modes; only the scan ports keep 40% of the period, as the limits give them.
     - Sign-off's port items in the shift mode on ``ucu_b950`` (r10)
   * - G9
     - The flow's one view leaves the test pins free. At 1.052 ns it timed ``scan_en``'s setup across the die and the reset bypass behind ``test_mode``, paths that no mode has; they missed by up to 200 ps and took all of the tree stage's repair, which left functional paths missing.
     - serious
     - ``constraints/ucu_flow.sdc``, read by the grade tops' flow only, holds ``test_mode`` at 0 and leaves ``scan_en``'s setup untimed, and its hold stays timed. No mode timed that setup until release 1.5, whose shift mode bounds it by one core period from the pin, which the grade's top does not meet (row N3).
     - The tree stage's repair log and the path classes before and after (r10); sign-off ``slack`` in both modes on ``ucu_b950``
   * - G10
     - At 1.052 ns the tree stage's repair took ``res_ready``'s port buffer out to gain its delay, which left the port on logic; the grade top's first whole sign-off failed its electrical port-buffer item.
     - minor
     - The tree stage marks every port buffer do-not-touch where the level's settings ask (``keep_port_buffers``), and the grade top asks; releases 1.0 and 1.1 do not, so their stages run as before.
     - Sign-off ``electrical`` on ``ucu_b950`` (r10)
   * - G11
     - Release 1.0's crossing entry for ``hresetn`` straight into the core's synchronizer matches nothing once the grade registers ``hresetn`` first, and sign-off's ``crossings`` fails an entry that matches nothing.
     - minor
     - That entry moves into ``signoff/ucu_fabric_reset.toml``, which only the release 1.0 and 1.1 tops include; the grade lists the crossing from ``hresetn_edge``.
     - Sign-off ``crossings`` on ``ucu_b950`` (r10)

Release 1.3: spare cells and decoupling fill
--------------------------------------------

Release 1.3 lays out release 1.1's function again at 850 MHz in both revisions, with spare cell groups for a later metal-only ECO and decap cells in the fill, as the levels ``ucu_slice_spare``, ``ucu_spare``, ``ucu_slice_b_spare`` and ``ucu_b_spare``. The rows P1 to P9 are the findings of the plan's review for this release (the plan review, section "Release 1.3: spare cells and decoupling fill", P1 to P9), with the run that covers each. Run r11 holds the figures.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Spare flops created before the chains are stitched would join them, since the stitcher takes every ``SDFH`` cell on a clock: the flop's scan input would leave the tie cell and its output would drive the next flop.
     - serious
     - The spare groups are created by a stage of their own (``3_3_spares``) after the first detailed placement, so after stitching and before the tree. Their names go to ``reports/spares.txt``, not to the chain report.
     - The spare check after every stage from ``3_3_spares`` to ``6_final`` (flop output open, inputs on the tie cell), and the scan flush of ``make checks`` on the final netlists (REV=a_spare, b_spare)
   * - P2
     - The top's spill-out stages and port buffers run down the centre channel to the south edge, about 70 um from any group in the strip, against a reach of 40 um.
     - serious
     - Groups follow every place that holds logic, the port pins included: after the region groups, reach groups go where they cover the most logic cells and pins still out of reach, until none is left.
     - The spare report on both revisions' final DEF (``reports/spares_final.txt``, r11)
   * - P3
     - Spares in revision B alone would break the rule that B keeps A's netlist, which sign-off's frozen logic check has held since release 1.0.
     - serious
     - Both revisions get one spare netlist: A's layout names the groups and stitches the chains, and B's takes both (``spare_names_from_reference``).
     - Sign-off ``frozen`` of ``ucu_slice_b_spare_logic`` and ``ucu_b_spare_logic`` against A's levels (r11)
   * - P4
     - Decap cells placed at the fill stage carry first-metal shapes that can break spacing to routed wires.
     - minor
     - Decaps go in by a stage of their own (``5_1_decap``) between global and detailed routing; plain fillers fill the rest at the end. A ``routing``, DRC or LVS fault on a decap would send the fill back to plain fillers.
     - Sign-off ``routing``, ``drc`` and ``lvs`` on all four levels (r11)
   * - P5
     - The kit gives decap cells no Liberty view, so a netlist reader that links them fails.
     - minor
     - Decaps are physical-only wherever the project reads a netlist: the flat timing check reads them as empty modules, the equivalence netlist leaves out every cell without signal pins, and the Vt and cell counts skip them.
     - ``make checks`` (flat timing, Vt mix) and the equivalence runs on all four levels (r11)
   * - P6
     - Spare flops in the chain report would stop the scan flush, which reads only chain lines.
     - minor
     - Spares have their own list and report (P1).
     - Scan flush of ``make checks`` (r11)
   * - P7
     - Release 1.2 had no checksums, so a change to a shared stage script could alter its layouts unseen.
     - minor
     - ``runs/release_1_2.sha256`` holds release 1.2's final DEF, GDS and netlist, written before any stage script changed, and ``make check-releases`` compares all 24 files of releases 1.0 to 1.2.
     - ``make check-releases`` and its self-test (r11)
   * - P8
     - A group is 5.508 um of row, about 1.49 um2, so 20 groups take 0.30% of B's slice core, not 0.24%.
     - minor
     - The plan states the corrected figure, and the run record gives each slice's utilization by stage.
     - Floorplan check on each stage's DEF (r11)
   * - P9
     - With every spare flop on ``clk``, a fix in the ``hclk`` register file would first have to move a clock pin.
     - minor
     - The register file's groups have their flop on ``hclk`` (region ``registers``).
     - The spare report's clock of each group, traced to its port (r11)

Release 1.4: metal-only ECO on the tapeout tops
-----------------------------------------------

Release 1.4 puts two changes of function into the next stepping of both revisions' tops, the end marker's flag in ``spill_data[63]`` and ID 0x55430002, by rewiring release 1.3's spare cells in the metal and via layers alone, as the levels ``ucu_eco2`` and ``ucu_b_eco2``. The rows M1 to M9 are the findings of the plan's review for this release (the plan review, section "Release 1.4: metal-only ECO on the tapeout tops", Q1 to Q9), with the run that covers each. Run r12 holds the figures.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The marker bit's register is a scan flop with only an inverted output (``QN``). A spare buffer alone would send bit 63 as 1 on every spill word and as 0 on every marker.
     - serious
     - The change list takes ``QN`` through a spare ``INVx2`` and then a spare ``BUFx4`` of the same group to the port, since sign-off rejects a switching port driven by an inverter.
     - ``equiv`` on both ECO levels and the bench's bit 63 check in every ``clk`` cycle (r12)
   * - M2
     - The tops' shared sign-off file allows a constant ``spill_data[63]``. In release 1.4 that allowance matches nothing, which fails ``structure``, and taking it out of the shared file fails the earlier tops.
     - serious
     - The allowance moves to a file of its own that only the release 1.0 to 1.3 tops include.
     - ``structure`` on both ECO levels, and on ``ucu``, ``ucu_spare`` and ``ucu_b_spare`` with the moved file (r12)
   * - M3
     - Without release 1.3's checksums, a rebuilt start that moved one cell would move the ``frozen`` reference with it, and ``base_layers`` would still pass while the new masks no longer fit the base layers that were made.
     - serious
     - Release 1.3's final DEF, GDS and netlist of all four levels have checksums, and ``make check-releases`` covers releases 1.0 to 1.3. The edit stage writes the DEF of the database that it loads and compares it, and the GDS and netlist beside it, with release 1.3's sums.
     - ``make check-releases`` (36 files) and its self-test, and ``make eco2-start-selftest``, in which the stage refused a start with B's database and one with an altered netlist (r12)
   * - M4
     - Release 1.3 marked every spare gate, tie cell and tie net do-not-touch, and the database refuses to connect or disconnect their pins, so the first edit would stop. The route stage's rejoin of one pin per touched net stops the same way on a tie net.
     - serious
     - The edit stage lifts the marks from the listed spares and their groups' ties and tie nets alone, makes the change and marks every free spare again. The route stage lifts a mark only around the rejoin and checks that every mark stands as the edit stage left it.
     - The spare report with the change list and the marks on both final layouts (``reports/spares_final.txt``, r12)
   * - M5
     - A consumer without the sideband signals cannot tell from the flag whose stream ended, because words of different slices interleave on the port.
     - serious
     - The specification states the flag's use: a consumer that sorts the beats by ``spill_slice`` into one queue of 64-bit words per slice keeps each stream's end in the data. ``spill_slice`` stays necessary.
     - The interface specification's end marker section and the bench's per-slice marker checks (r12)
   * - M6
     - The south pins sit on M5 or M7 and the top routes from M2, so the marker's net changes M2 up to its pin's layer; a change held to M1 to M4 could not connect.
     - minor
     - The route stage keeps the flow's layers, and the record gives each touched net's layers before and after. The mask list comes from the layer-by-layer comparison of the two GDS files, and sign-off's ``frozen`` ``layers`` holds M8, V7, M9 and V8, which no touched net reaches.
     - ``reports/eco2_wires.txt``, the mask list and sign-off ``frozen`` on both ECO levels (r12)
   * - M7
     - The read data register's input paths have about 470 ps of slack on the 2 ns ``hclk``, not about 1 ns.
     - minor
     - The plan gives the measured figure. Two spare gates in each bit's path cost little against it.
     - The flat timing check's marker and read data report in both modes (r12)
   * - M8
     - A draw's windows depend mostly on the design's name and the seed, so seeds 1 to 7 on release 1.4's GDS redraw about release 1.3's windows.
     - minor
     - The tops are drawn from seed 8 on. A window whose shapes, and those of the windows around it, are the same in both GDS files keeps release 1.3's result, and the record says which windows rest on that.
     - The DRC coverage report of the ECO levels (r12)
   * - M9
     - A check of bit 63 on transfer beats alone would leave idle and reset cycles to the equivalence check, while the specification says every cycle.
     - minor
     - The bench checks ``spill_data[63]`` against ``spill_last`` in every ``clk`` cycle, reset cycles included.
     - The bench on the patched RTL and in sign-off's gate-level run on both ECO levels (r12)

Release 1.5: six-entry spill queues and the shift mode
------------------------------------------------------

Release 1.5 lays out every delivered level again with a sixth entry in each bank's spill queue, and corrects the shift mode's constraints and CI's early sign-off. The rows N1 to N4 are the faults found after release 1.4, with the change and the run that covers each. Run r13 holds the figures.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - One bank of a slice spilling a new key every other cycle, well below the spill-out port's rate, stopped the key port for one cycle in seven (497 cycles in 3,497), and one or two banks at one word a cycle for one in six or five. The room check counted the word that waits one cycle in its queue before the merge takes it.
     - serious
     - Six entries a bank (row R3). Every delivered level is laid out again.
     - The spill-rate bench, which fails every run on five entries and passes on six, on release 1.5's RTL and the grade's (r13)
   * - N2
     - The shift mode held ``scan_en`` at 1 at the port, so no clock edge passed a clock gate, and every gated register was untimed in shift at every level and in the hand-off views.
     - serious
     - The shift mode leaves ``scan_en`` free, so every clock gate passes the clock and every gated register is timed at the test clock.
     - Sign-off ``slack`` in shift on every release 1.5 level, and the flat check's count of timed SE pins (r13)
   * - N3
     - ``scan_en``'s own timing was checked in no mode, and the grade's flow removed its setup, so nothing bounded when it settles at the scan flops across the strip.
     - serious
     - In shift, the slices time ``scan_en`` against ``clk`` with 65% of the period. The top bounds it by one core period from the pin to every SE pin, leaving out the trees, as the core reset is bounded, since its loads lie in both clock domains and a delay on one clock would make the others crossings. Hold is timed in each domain from its own clock. The grade's top misses that bound by 0.83 ns at SS, and a layout with the bound in its flow left 421 ps of it and took functional paths 66 ps short, so the item stands open for ``ucu_b950_15`` (``signoff/pending``).
     - Sign-off ``slack``, ``sdc``, ``constrained`` and ``exceptions`` in shift on every release 1.5 level, and the flat check's setup and hold count at every SE pin (r13)
   * - N4
     - CI's early sign-off covered release 1.0's levels only, and the two B runs read revision A's DEFs.
     - minor
     - CI runs the early checks of release 1.5's six levels, the slices on their own placed DEFs and the tops on their own netlists with their slices' views.
     - ``make r15-early`` in CI (r13)
