Pointer-UCU design plan
=======================

Pointer-UCU counts the distinct 32-bit keys in four independent vector streams. It is built as four copies of one hardened slice (``ucu_slice``) in a row along the south edge, and a top level (``ucu``) that holds input staging, the spill buffer, the drain arbiter and the AHB-Lite register port in a strip along the north. The process is ASAP7. The core clock ``clk`` runs at 850 MHz (1.176 ns) at the slow corner (SS, 0.63 V, 100 C), and every delay below is at that corner unless it says otherwise. What the ports and registers do is specified in the interface document (Pointer-UCU interface). This plan covers how it is built.

Both outline revisions use one netlist. Revision B moves the die's south edge, and every slice's south edge, north by the strip that takes a slice from 50% to 56% utilization.

Slice pipeline
--------------

Each lane travels as a 33-bit value whose top bit is set when the lane is masked, so masked lanes sort after every real key and never compare equal to one. The pipeline has one register stage a cycle. Cycle 1 is the top's staging buffer, so the slice's own stages start at cycle 2.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Cycle
     - Stage
     - Work
   * - 1
     - Staging (top)
     - Two-entry skid buffer under the slice's north pins, so ``key{s}_ready`` comes from a register
   * - 2
     - Slice input
     - Two-entry skid buffer at the slice's north edge
   * - 3 to 8
     - Sort
     - One level of the odd-even merge network a stage
   * - 9
     - Run heads, hash
     - Seven adjacent 33-bit compares, each lane's bank and index
   * - 10
     - Compaction
     - Prefix sum of the head flags, run lengths, keys counted for each bank
   * - 11
     - Merge
     - Carry register
   * - 12
     - Router
     - Lowest slot for each bank, registered hold and room check
   * - 13
     - Crossbar
     - One register a bank, placed at the bank
   * - 14
     - T0
     - Table read, same-index flag
   * - 15
     - T1
     - Forward, compare, add, table write at the end of the cycle

The latency from the slice's key port to the table write is 13 cycles, and 14 for a run whose count was carried, against the limit of 18. An assertion in the slice holds every update to that limit. The sort first had two levels a stage, but trial synthesis left only 7 ps of the 1.176 ns period in that form, so each level got a stage of its own. The three extra cycles stay well inside the limit.

Sort network
~~~~~~~~~~~~

The keys are sorted by Batcher's odd-even merge network for eight inputs, which has 19 compare-exchange units in six levels. A unit compares two 33-bit values and swaps them, so a level is a 33-bit magnitude compare and a 2:1 mux. One level a stage leaves room for placement and the clock tree, where two levels a stage did not.

Run heads, hash and compaction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lane i of the sorted vector starts a run when it differs from lane i-1 in any of the 33 bits. In the same cycle each lane's bank and index are hashed (the fold in the interface document), and the heads of real runs are counted for each bank. Compaction uses a prefix sum over the head flags to put each run's first key and its length in slot order, and drops runs whose top bit is set.

Merge and carry
~~~~~~~~~~~~~~~

A vector's last run is held back only when three things hold: the next vector is already in the stage behind it, that vector's first run has the same 33-bit key, and the held run does not itself carry a count from the vector before. The held count goes into the carry register and is added to the next vector's first run in the following cycle, and the held run is taken out of its vector's bank counts so it costs no router pass. Because a run that carries a count is never held again, a count crosses at most one vector boundary, and a long stream of one key adds one cycle of latency, not one a vector. The carry loop (carry count, adder, select) closes in one cycle as the requirements ask. The compare that decides the hold is made from two pipeline registers ahead of the loop.

Router, hold and spill room
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router takes, for every bank, the lowest slot that maps to it, and repeats until no slot remains. Because the hash stage counted the keys of each bank, the number of passes is known from a register: it is the largest per-bank count, and one for a vector with no real key. While a vector needs another pass, a registered hold stops cycles 3 to 12 through their clock-gate enables, and the slice's input skid buffer takes the one vector that was in flight. So every extra key on a bank costs exactly one cycle, and the input port stays ready through a single-cycle hold.

Each bank has a spill queue of six entries. An update can spill only in T1, so three updates can be in flight behind the router (cycles 13, 14 and 15) when the router issues a fourth. The hold is computed one cycle ahead and also stops the router when

.. code-block:: text

   queue_count + in_flight(13..15) + issued + 1  >  6

for any bank, as if every update in flight spilled and one more were issued in the next cycle. The queue can never overflow, because every update that reaches T1 had a free entry reserved for it when it was issued.

A spilled word waits at least one cycle in its queue before the spill merge takes it, and the count in that cycle still holds it. So a bank that is updated in every cycle and spills has one word in its queue in most cycles, and the rule must let 1 + 3 + 1 + 1 = 6 pass. With six entries the router stops only once two words wait in one bank's queue. Two words wait in one queue only when the slice makes spill words faster than the merge takes them, which is one a cycle. For example, two banks spill in the same cycle and the one served second spills again in the next. So the key ports stay ready while the unit makes at most n spill words and end markers in any n consecutive cycles, which is the spill-out port's rate. A burst above that rate costs a cycle now and then, and a sustained excess fills the spill buffer and stops the slice through ``spill_ready``.

Releases 1.0 to 1.4 had five entries a bank. The same rule then stopped the router whenever one word waited in a bank that was updated in every cycle, so a bank that spilled every other cycle cost the key port one cycle in seven. The sixth entries of eight banks are 296 flops more in each slice, 1.8% of its cell area after synthesis.

Table banks
~~~~~~~~~~~

Each bank is one ``fakeregfile_128x64`` with entries {valid, count[30:0], key[31:0]}. T0 reads the entry. In T1 the read data, or the write data of the cycle before when that write went to the same index, is compared with the key. A match adds the count, an empty entry takes the key, and a different resident key pushes {key, count} into the bank's spill queue. The same-index flag is computed in T0 from two registers, so the loop in T1 is a mux, a 32-bit compare, a 31-bit saturating add and the write data. Back-to-back updates of one entry therefore never stall. The read data arrives 218 ps after the clock in the typical view, or 240 ps with the 10% derate that sign-off applies to a typical-only view.

Sequencer
~~~~~~~~~

After reset the sequencer writes zero to all 128 entries of every bank in parallel, and the slice is not ready until that is done. The drain starts a fixed number of cycles after the router's final pass of a vector with the last flag, enough for that pass to leave T1. It reads every entry, sends the valid ones two to a beat, and clears each entry with a write one cycle after its read, so it never depends on the bank's read-during-write behaviour. The drain's last beat carries the last flag, with both entries invalid if nothing was left. The end marker enters the slice's spill output once every bank queue has emptied into it. The slice accepts no vector from the cycle after a last vector is accepted until both the drain and the end marker have left.

Top logic
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Place
   * - Input staging
     - One two-entry skid buffer per slice. Its ready comes from a register and is 0 while the core is in reset or the slice clears its tables.
     - Under that slice's north pins
   * - Drain arbiter
     - A chain of four registered stages from east to west, one above each slice. Each stage forwards the beat from the east or inserts its own slice's beat, taking turns when both wait.
     - Along the strip, ending at the west edge
   * - Spill buffer
     - One ``fakeram_256x64`` queue per slice with flop buffers on both sides and a bypass while the SRAM is empty. A round-robin read picks among the four queues and tags each word with its slice.
     - SRAM above its slice, read arbiter at the centre
   * - Spill-out path
     - Register stages from the read arbiter down the centre channel
     - South end of the centre channel
   * - Register port
     - AHB-Lite subordinate, ID and STATUS in ``hclk``, counters and SATURATED in ``clk`` behind a snapshot handshake
     - East end of the strip
   * - Synchronizers
     - Reset synchronizers and the handshake's two-flop synchronizers, each behind a wrapper
     - Next to the register port and each clock root

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

The register port reaches the core through one four-phase handshake. The ``hclk`` side raises a request with its command and address held stable, the ``clk`` side acts on the rising request while its acknowledge is low, loads the snapshot register and raises the acknowledge, and both then return to low. Request and acknowledge each pass a two-flop synchronizer, and the command and snapshot are qualified by them. Because an action needs a rising request, and a reset only drives both lines low, a reset of either side can end a transfer but never create or repeat one. Both halves are held idle while either domain is in reset, using each reset synchronized into the other domain. The snapshot register has no reset, so a core reset never changes it while ``hclk`` samples it.

Resets
~~~~~~

``rst_n`` enters each domain through a synchronizer with asynchronous assertion and synchronous release, followed by two plain flops, so every register that it resets sees it on a clock edge in both directions. ``hresetn`` is already synchronous to ``hclk`` and is used directly there, because a synchronizer would lose the master's first transfer after reset. Into ``clk`` it passes a two-flop synchronizer. Every other register has a synchronous reset or none, since no ASAP7 scan flop has an asynchronous one. A clock gate's enable is forced on while its domain is in reset, so gated registers see the reset. In test mode each synchronized reset is replaced by its pin.

The minimum reset lengths in the interface document follow from these chains. ``rst_n`` must reach the core (two stages after the asynchronous one, 3 ``clk`` edges), reach ``hclk`` (3 ``hclk`` edges), and keep the core in reset until the request line, dropped by the ``hclk`` side when it sees the core reset, has crossed back to ``clk`` (3 ``hclk`` and 3 ``clk`` edges more). That is about 15 ns. The interface document asks for 32 ``clk`` and 16 ``hclk`` cycles (37.6 ns and 32 ns), which leaves twice that for the pipelines and for the slowest of the synchronizer phases. ``hresetn`` must reach ``clk`` through its synchronizer (3 ``clk`` edges) and hold the ``clk`` half idle until the request has fallen (3 ``clk`` edges), which 8 cycles of each clock cover.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Uncertainty (setup, hold)
   * - ``clk``
     - 1.176 ns
     - 10 ns
     - 35 ps, 8 ps
   * - ``hclk``
     - 2.0 ns, asynchronous to ``clk``
     - 10 ns
     - 35 ps, 8 ps

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The ``clk`` pin is at the centre of the north edge. A balanced trunk of at most 200 ps reaches the four slice clock pins, each slice tree takes at most 330 ps, and 70 ps remain against the 600 ps limit from the unit's clock port to every flop and SRAM. The top's registers and the spill SRAMs are balanced to the slices' registers, so skew across the unit stays within 100 ps. The SRAMs' clock pins join the register tree, not a separate macro tree. The key inputs' staging registers sit behind clock gates, which the tree builder balances to, so each staging gate is moved up its branch until its registers meet the slices' mean arrival at SS; at FF the top's wire-bound trunk still clocks them later than the flat unit's reference register, and the flow gives them a larger hold uncertainty so that repair covers the difference (run r06). Insertion and skew are measured flat across the hierarchy by the project's own script, since the sign-off tool times the top against the slice's Liberty view.

Scan
~~~~

Scan is full scan on ``SDFHx*`` flops, with chains kept inside one clock domain and inside one slice or the top and balanced in length. Each slice has two chains and the top two more, one in each domain. ``scan_en`` drives every clock gate's test enable, and ``test_mode`` replaces each synchronized reset with its pin. In ``func`` both are 0 by case analysis. In ``shift`` ``test_mode`` is 1 with both resets inactive, and ``scan_en`` is free, so every clock gate passes the clock and every gated register is timed at the test clock. The slice times ``scan_en`` on ``clk`` with 65% of the period. At the top its loads lie in both clock domains, and a delay on one clock would make its loads in the other crossings, so its setup is bounded by one core period from the pin to every SE pin, leaving out the trees, as the core reset's is, and its hold is timed in each domain from that domain's clock (``constraints/ucu_shift_scan_en.sdc``). The layout flow's own constraints leave both pins free, so shift paths through the clock gates are timed and repaired. A chain never ends on a synchronizer's first stage.

Floorplan
---------

The slice's cells and banks take 5,674 um2 at the floorplan of the frozen netlist (3,427 um2 of cells and 2,247 um2 of banks, run r05). The bank row fixes the slice core at 129.60 um wide, so the core height follows from the utilization, on the 1.08 um outline grid. The core margins are 2.16 um at the south and 1.08 um elsewhere. Revision B moves the south edge north by the strip between the two heights, 9.72 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A, 50%
     - Revision B, 56%
   * - Slice core
     - 129.60 x 87.48 um (50.0%)
     - 129.60 x 77.76 um (56.3%)
   * - Slice die
     - 131.76 x 90.72 um
     - 131.76 x 81.00 um
   * - Channel between slices
     - 10.37 um
     - 10.37 um
   * - North strip (top logic and spill SRAMs)
     - 45 um
     - 45 um
   * - Unit die
     - 568.51 x 135.72 um (4.19:1)
     - 568.51 x 126.00 um (4.51:1)

Both revisions are laid out on these outlines (runs r06 and r07). Revision B is laid out from revision A's synthesized netlist and scan chain order, keeps A's coordinate frame for the north, east and west edges (the die runs from y = 9.72 um to 135.72 um), and copies A's pins on those edges exactly. Its south pins keep their order and spacing. At every level, repair keeps the synthesized logic: it sizes cells, adds buffers and clones gates, but rebuilds no cone of logic and swaps no pin, so that the two revisions' final netlists differ only by sizes and buffers.

In the slice the bank row sets the width. Each pair is two 8.36 um banks with a 15.102 um channel between their pin edges, 31.82 um in all, and four pairs with their backs abutted need 127.3 um of the 129.6 um core. The area alone would give a slightly narrower slice. The channel width is the one at which the mirrored banks' M4 pins line up with M3 tracks. At 15.12 um they did not, and the router left 1,699 violations at the pin edges.

Slices are numbered 0 (west) to 3 (east), so the drain chain runs toward the result bus on the west edge. In a slice, the eight banks stand in a row along the south edge as four pairs whose pin edges face each other across a channel. Mirrored copies give the facing pins. The channel holds the T0 and T1 logic and the forward register. The spill queues sit just north of the bank row beside the crossbar, and the front of the pipeline (input, sort, runs, merge) is in the northern half. Every slice pin is on the north edge, with the clock pin at the centre.

Layers: the slices route on M1 to M6 with supply straps on M5 and M6 and their supply pins on the M6 straps. The top routes signals up to M7 and carries its supply mesh on M7, M8 and M9, which reaches the slices' M6 pins through via arrays at every crossing.

Power and IR drop
~~~~~~~~~~~~~~~~~

The 3% static drop limit for each rail is shared as 2.5% for the top and 0.5% for the slice, because the two drops add. Every SRAM is counted at 3 mW, the worst case while the tables are updated or drained. The slice is fed from above over its M6 straps, so its own drop is small. For analysis the top is fed from the processor's bumps, one per rail every 50 um in both directions, each a 16 um pad that covers three M9 straps of its net, with a row of bumps over every slice's bank row (``signoff/bumps_a.toml``, written by ``flow/bumps.py``). The analysis feeds each of those straps at three points 8 um apart along it.

The current that the mesh carries comes from the slices' own runs: each slice draws 70.8 mW, 101 mA at 0.7 V, over 11,953 um2 (8.5 uA/um2, about 5.9 W/mm2), 3.4 times the plan's first estimate, which counted its SRAMs alone. The four spill SRAMs add 3 mW each and the top's own logic about 15 mW, so the unit draws about 440 mA, and 2.5% of the supply is 17.5 mV.

The mesh follows from two parts of the drop.

* Spreading from the bumps. Over a square lattice of bumps at a pitch L, with a load of J per unit area and a mesh of sheet resistance R, the worst drop lies midway between bumps and is about 0.19 J L2 R. A set of straps of width w at a pitch p has an effective sheet resistance of Rsq p / w along the straps, with Rsq = 0.401 ohm/sq on M7 to M9 in the sign-off extraction. The first mesh (M8 straps at 27 um and M9 straps at 50 um) gave about 7 and 13 ohm/sq, 35 mV or more over a slice. M8 and M9 straps of 2.0 um, 1.125 um apart (the rules ask for 1.0 um beside a strap of 1.0 um or wider), at a pitch of 6.25 um for each net, give 1.25 ohm/sq, and 0.19 x 8.5 uA/um2 x (50 um)2 x 1.25 ohm/sq = 5.0 mV, 0.7%.
* Entry into each slice. The slice takes its current through its 17 M6 supply straps for each net. The analysis places each slice's current on one node of each strap, at the slice's centre, so about 6 mA enters each strap at one point. A V6 cut has 8.2 ohm and a V7 cut 8.2 ohm (V8 6.3 ohm), so the array at a single M6 to M7 crossing costs a few ohms, and 6 mA through it is over 10 mV. With M7 straps at 10.8 um only one or two crossings lie near each node. Over the slices, M7 carries almost no top signal, so there it is a dense supply layer: 0.544 um straps at a pitch of 2.16 um for each net, with a V6 array at every crossing of a slice's M6 straps. The current then enters each M6 strap through several crossings within a few um of the node.

The attempts, each measured by the sign-off command's own drop with the slices at the power of their own runs, are in run r06: the first mesh 11.0% on VDD; M8 and M9 widened to 2.0 um at 6.25 um, 4.4%, with every node beyond 0.8% lying at a slice's feed nodes; with the dense M7 over the slices added, 2.0% on VDD and 2.1% on VSS, which is kept. A still denser M7 (1.44 um) is also recorded there. Those runs fed each pad through the one strap under its centre. Revision B's top then dropped 2.53% on VSS, so the feed was modelled as the pad lies, over its three straps (run r08): the final layouts drop 1.47% and 1.59% in A and 1.72% and 1.92% in B on VDD and VSS, in drop-only runs.

Placed cells
------------

The specification estimates the unit at about 113,000 placed cells, about 25,000 for each slice and 13,000 for the top. The final layouts place 150,741 cells in revision A and 153,310 in B, and the plan below takes their figures in place of the estimate. A placed cell here is a standard cell of a final layout other than fill. The slice's banks, the spill SRAMs and the slices themselves at the top are blocks and are not counted.

.. list-table::
   :header-rows: 1

   * - Level
     - Specification's estimate
     - Synthesis
     - Plan, revision A
     - Plan, revision B
   * - ``ucu_slice`` (each)
     - 25,000
     - 21,858
     - 27,891
     - 27,942
   * - ``ucu``
     - 13,000
     - 15,965
     - 39,177
     - 41,542
   * - Unit (4 slices and the top)
     - 113,000
     - 103,397
     - 150,741
     - 153,310

The synthesis figures are the standard cells of each level's synthesis report, as the sign-off runs of the final layouts record them (the run record of the final layouts, Sign-off of the final layouts). Both revisions lay out this one netlist. The slice's netlist has the size of the trial synthesis, 21,866 cells with its eight banks and 6,672 registers (the trial synthesis record). The top's trial synthesis counted 17,792 cells and 5,556 registers, and its synthesis report now gives 15,973 cells, the four slices and four SRAMs included, and 5,372 registers. The layout figures are those of the placed-cell report (``make report-cells``, and ``REV=b`` for revision B) on the final layouts. The run record of the final layouts gives them in its section Placed cells, and the run record of revision B's closure gives B's top after the scan-port ECO (Scan-port paths).

Cells by class
~~~~~~~~~~~~~~

The report sorts the cells of each level by instance name and master.

.. list-table::
   :header-rows: 1

   * - Class
     - ``ucu_slice``, A
     - ``ucu_slice``, B
     - ``ucu``, A
     - ``ucu``, B
   * - Synthesized logic
     - 15,156
     - 15,156
     - 10,502
     - 10,502
   * - Scan flops
     - 6,672
     - 6,672
     - 5,368
     - 5,368
   * - Clock tree
     - 396
     - 426
     - 303
     - 349
   * - Timing repair
     - 1,258
     - 1,649
     - 8,869
     - 10,812
   * - Port buffers
     - 444
     - 444
     - 1,331
     - 1,324
   * - Hold repair
     - 1,511
     - 1,303
     - 6,435
     - 7,178
   * - Taps and ties
     - 2,454
     - 2,292
     - 6,369
     - 6,009
   * - Total
     - 27,891
     - 27,942
     - 39,177
     - 41,542

Synthesized logic and scan flops are the synthesized netlist as it is laid out. All of the slice's registers and 5,368 of the top's 5,372 become scan flops, and the other four are the asynchronous stages of the two reset synchronizers. The netlist's tie cells are counted with the taps. Clock tree covers the tree's buffers, including those that drive the SRAMs' clock pins at the top. Timing repair covers the buffers that repair adds for slew, load and setup, and in B the buffers of the scan-port ECO. Port buffers are the buffers between the switching ports and their logic. At the top, 1,064 of them are the kit's delay cell that the top's layout settings ask for on the key inputs, one for each input bit (256 data bits, 8 mask bits, valid and last for each slice). Hold repair covers the delay cells and buffers of hold repair, and taps and ties the well taps and tie cells.

The report tells repair cells by their instance names. The repair buffers inside the two reset synchronizers' wrappers carry the wrapper's path in front of that name, and the report reads the name after the path, so they count as repair (60 in A, 73 in B). The run table counts cells without the tap cells, so it gives 25,976 for A's slice and 32,917 for A's top, against the report's 27,891 and 39,177.

The slice's synthesized netlist stays below the 25,000 of its estimate. Layout adds 6,063 cells to it in A, 2,454 of them taps and ties and 2,769 repair, so the slice ends 2,891 cells over the estimate. At the top, synthesized logic and scan flops alone come to 15,870 cells in A, more than the 13,000 estimated for the whole top. Layout adds 23,307 cells to them, most of them timing repair, hold repair, and taps and ties. The unit is therefore 33% over the estimate in A and 36% in B.

Timing repair at the top
~~~~~~~~~~~~~~~~~~~~~~~~

Repair runs after the clock tree and again on the global routes, with a setup margin of 20 ps (the top's layout settings). At the top most of it is buffering on the long wires of the 568 um strip, between the staging buffers, the drain chain and the spill buffer (the run record of revision A's closure, Placed cells). The drain chain hands each beat from the stage above one slice to the next stage west, one slice pitch (142.13 um) away, and the last stage drives the result bus on the west edge. Each spill queue sends its words from above its slice to the read arbiter at the centre. Each staging buffer feeds its slice's north pins.

The scan ports and the AHB pins of the register port are on the east edge (the top's layout settings). The slices' scan chains cross the strip to them unregistered, and the chains of slice 0 begin and end 435 to 457 um to the west. In A, repair left eight evenly spaced buffers, 55 um apart, on each of these four paths (the run record of revision B's closure, Scan-port paths). The top's layout settings raise the repair effort for the whole top, because at the default effort these paths were left 90 ps short at routing. ``scan_en`` also enters at the east edge and reaches registers and clock gates along the whole strip. The layout flow leaves it free (Scan), so its paths are repaired as well.

Revision B's top takes 1,943 more timing repair cells than A's. In B, repair at global route inserted 6,844 buffers over the whole top, and the pass that rebuffers long paths was taken back as a whole because it left the design worse. The scan-port ECO then replaced the 83 buffers of the four scan-port paths by 30 (the run record of revision B's closure, Scan-port paths).

Hold repair at the top
~~~~~~~~~~~~~~~~~~~~~~

Most of the top's hold cells lie on paths into the 2,132 staging registers. Of these, 2,120 hold the two entries of 265 bits (256 key bits, 8 mask bits and the last flag) for each slice, and the other 12 are valid and ready flags. The flat unit counts the key inputs' budgets from its reference register, the register nearest the mean over all the unit's registers. At FF that register is clocked 20 ps earlier than the reference register of the top alone (225.4 against 245.1 ps), because the top's trunk is wire-bound and scales less between corners than the slices' trees. With the constraints' 8 ps of hold uncertainty and a repair margin of 18 ps on all paths, the flat unit missed input hold at FF by 5.3 ps. The top's layout settings therefore give the staging registers a hold uncertainty of 28 ps in the flow, which is the constraints' 8 ps and 20 ps more. The hold margin is 10 ps, and hold repair may use the kit's delay cells. The uncertainty applies to all paths that end at a staging register, from the key inputs and from the skid buffers' registers alike. On the development layout this setting gave 6,062 hold cells, 3,037 more than a margin of 18 ps everywhere, and a flat hold of +3.7 ps at FF (the run record of revision A's closure, Hold padding at the key inputs).

The final layouts have 6,435 hold cells at the top in A and 7,178 in B, and the flat unit meets hold at FF by +7.4 ps in A and +9.0 ps in B (the run record of revision B's closure, Own checks of both revisions).

Release 1.2: 950 MHz grade
--------------------------

Release 1.2 is release 1.1's function laid out and signed off again for a core clock of 1.052 ns (950.6 MHz), on revision B's outline, as the levels ``ucu_slice_b950`` and ``ucu_b950``. Its targets are the requirements' with the grade's clock (the implementation plan, section "Release 1.2"): setup at SS, 0.63 V, 100 C with 5% OCV and hold at FF, uncertainty 35 and 8 ps; ``hclk`` 2.0 ns and scan shift 10 ns; port budgets of 470, 590, 530 and 900 ps in both modes and 40% of the period on the scan ports; the asynchronous reset and the crossings bounded by 1.052 ns; flat insertion at most 600 ps with a skew within 100 ps; SLVT at most 32% of cells; drop within 0.5% in the slice and 2.5% at the top with each SRAM at 3.4 mW; one vector per slice per cycle, and at most 18 cycles of latency.

Settings. The grade's file ``constraints/grade_950.sdc`` sets the core period, which the level and mode constraints read before their own lines; it also bounds the reset and the crossings. The layout settings are revision B's, with each level's chains stitched by its own placement (``flow/ucu_slice_b950.cfg.tcl``, ``flow/ucu_b950.cfg.tcl``), and the top keeps revision B's scan-port stage. Both levels are synthesized again from the patched RTL at 1.052 ns with release 1.0's synthesis settings, which mix all three Vt flavours; repair may use all three within the cap.

Where the time came from (run r10):

- The slice needed no change. Synthesized at 1.052 ns it placed at +34.8 ps, its worst path from the run heads to compaction's pass count, and its T1 loop at +103.2 ps. The new synthesis and repair took its LVT and SLVT share at placement from 6.6% and 5.3% to 8.1% and 7.1%, and its utilization rose by less than one point (see r10).
- At the top, the first placement and global route met every path class in the functional mode but two: ``hresetn`` into the core's reset synchronizer (-63.5 ps), which the plan had foreseen, and the scan ports before the scan-port stage. The first got the planned ``hclk`` flop at the east edge as an RTL patch (``eco/grade950_rtl.patch``).
- The flow's one view, with the test pins free, timed ``scan_en``'s setup at the core period and the reset bypass behind ``test_mode``. Those paths exist in no mode, missed by up to 200 ps, and took all of the tree stage's repair. A file of the flow's own (``constraints/ucu_flow.sdc``) holds ``test_mode`` at 0 and leaves ``scan_en``'s setup untimed. No mode timed that setup until release 1.5's shift mode bounded it by one core period from the pin. Release 1.5's grade top, laid out with this file, misses that bound by 0.83 ns at SS on the paths to slice 0. A layout with the bound in its flow left 421 ps of it and took functional paths 66 ps short, so the grade's top keeps this file and the bound stands open for it (run r13). The top then came out of global route at +35.2 ps in the flow.
- The top's first whole sign-off then failed two items. The tree stage's repair had taken ``res_ready``'s port buffer out to gain its delay; the grade top's settings now keep every port buffer through repair (``keep_port_buffers``), which costs ``res_ready`` its buffer's delay and leaves it the top's closest path. The crossing entry for ``hresetn`` straight into the synchronizer matched nothing once the patch was in, and only the release 1.0 and 1.1 tops keep it.

Release 1.3: tapeout databases
------------------------------

Release 1.3 is release 1.1's function laid out again at 850 MHz in both revisions, as the databases that the masks are made from: ``ucu_slice_spare`` and ``ucu_spare`` on revision A, ``ucu_slice_b_spare`` and ``ucu_b_spare`` on revision B. Each database holds spare cell groups, which a later metal-only ECO can wire in without touching the base layers, and decap cells in its fill. The targets are release 1.0's in each revision (the implementation plan, section "Release 1.3"), with the spare flops among the clock's sinks. Each top keeps its release 1.1 footprint (outline, pins and ports of ``ucu_eco1`` and ``ucu_b_eco1``), and each slice keeps ``ucu_slice``'s or ``ucu_slice_b``'s outline and pins.

The patched RTL of release 1.1 is synthesized again at 1.176 ns with release 1.0's settings; the slice's netlist comes out the same as release 1.0's, since its RTL did not change. Revision A's layouts stitch the chains by their own placement and name the spare groups. Revision B's layouts take both from A's, so that B differs from A only by sizes and buffers, and sign-off's frozen logic check holds B's netlist, spares included, to A's. The top of revision B keeps its scan-port stage.

Spare groups
~~~~~~~~~~~~

A group is 13 cells side by side in one row, 5.508 um long and 1.49 um2: two ``INVx2``, two ``NAND2x1``, two ``NOR2x1``, an ``AOI22x1``, an ``OAI22x1``, an ``XOR2x1``, a ``BUFx4`` and an ``SDFHx1``, all RVT, with a ``TIELOx1`` and a ``TIEHIx1``. Every gate input, and the flop's ``D``, ``SI`` and ``SE``, is on the group's ``TIELO`` net, so a metal change can lift any input to a signal or to the ``TIEHI``. The outputs are open. The gates and ties are marked do-not-touch, so that repair neither sizes nor removes them; the flop is left free, because the tree builder stops on a do-not-touch sink.

The groups are made by a stage of their own, ``3_3_spares`` (``flow/spares.tcl``), after the first detailed placement. The chains are stitched by then, so no spare flop joins one, and the tree is still to come, so it balances the spare flops with the other sinks. Each flop's clock pin goes on the clock port's net: ``hclk`` for the groups at the AHB-Lite register file and ``clk`` elsewhere. The stage lists the groups in ``reports/spares.txt`` (name, region, clock and target), apart from the chain report.

The groups follow the logic. Each region of the level's settings (``flow/slice_spares.cfg.tcl``, ``flow/top_spares.cfg.tcl``) names its registers by pattern and asks for a number of groups; its registers are split into that many clusters, and each group goes to the register nearest its cluster's mean. The regions are the control logic that late fixes touch most:

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Level
     - Groups
     - Regions
   * - Slice
     - 10
     - Sequencer and drain control (2), carry merge (1), compaction (1), bank router (2), and the T1 loop's forward registers of each bank pair, in the channel between the pair (4)
   * - Top
     - 19
     - AHB-Lite register file and its synchronizers on ``hclk`` (2), staging (4), drain stages (4), spill queues (4), read arbiter (1), statistics counters (2), spill-out stages (2)

Reach groups then cover the rest. The stage counts the logic cells and the port pins in bins of 3 um (slice) or 6 um (top), and places each further group where it covers the most of them that are still farther than the placement radius from every group. It stops when none is left. The radius is 19 um in the slice and 30 um at the top, 6 and 10 um inside the reach that the spare report judges (25 and 40 um), to allow for the bins, for legalization and for the cells that repair adds later, most of them at the port pins. Revision B places as many reach groups as A has, by the same rule on its own placement.

The spare report (``checks/spare_report.py``) runs after every stage from ``3_3_spares`` on, and its report is an input of the next stage, so a broken group stops the flow. It checks that every listed group is there with its 13 cells, their masters and their wiring, and that its flop's clock traces back to the listed port through buffers and inverters only. On the final DEF it also checks the reach: every logic cell of the slice must lie within 25 um, and every logic cell of the top within 40 um, of the centre of a complete group. Its report (``reports/spares_final.txt``) lists every group with its cells and places for the chip's ECO engineers.

Decap fill
~~~~~~~~~~

The kit's ``DECAP`` cells, largest first and in every flavour for the rows' implant, fill the row gaps in a stage of their own, ``5_1_decap`` (``flow/decap.tcl``), between global and detailed routing, so that the router lays its wires around their first-metal shapes. Every decap is an even number of sites wide, so gaps of one to three sites stay for the plain fillers, which the final stage places after routing. On revision B's top, the scan-port stage clears the decaps within 3 um of each new buffer before it legalizes them, and the final stage fills what stays free. The kit gives decap cells no timing or power view, so they are physical-only in every netlist reader of the project, like taps and fillers: their leakage is not in the power figure, and no dynamic drop is analysed.

Release 1.4: a metal-only ECO
-----------------------------

Release 1.4 is the next stepping of both revisions' tops. It changes only the metal and via layers of release 1.3's tapeout databases, wiring spare cells into the logic, and gives two changes of function (the implementation plan, section "Release 1.4"). The end marker carries a flag in ``spill_data[63]``, which equals ``spill_last`` in every ``clk`` cycle, and ID reads 0x55430002, whose bits 15 to 0 give the stepping (doc/interface.rst). The levels are ``ucu_eco2`` on revision A and ``ucu_b_eco2`` on revision B, each on its revision's ``ucu_spare`` top. The slices are release 1.3's and do not change. The targets are release 1.3's, and the new masks must fit the base layers that were made, so no cell is added, removed, moved or resized and the fill stays as it is.

The RTL change is ``eco/eco2_rtl.patch`` on top of release 1.1's patch: the port's bit 63 takes the skid buffer's marker bit in place of the constant, and the ID value changes. The patched RTL is synthesized at 1.176 ns as the reference of the equivalence check only. The bench change is ``eco/eco2_tb.patch`` on top of the locked bench, and the locked files stay as they are.

Change list
~~~~~~~~~~~

No tool computes a metal-only patch, so the change is worked out from release 1.3's netlist and written as a list in netlist terms (``eco/eco2_changes.txt``). Each line names a spare gate by group, region and cell, with the net that one of its pins joins, or an existing pin with the net that it moves to. A net is named by a pin that is on it in release 1.3, by a port, or as a new net, so the stage finds every object by query and both revisions make the same change on the same spare instances. Both changes use region groups, whose names lie in the same region in both revisions:

- Marker flag. The marker register ``u_spill_port.main_data[63]`` is a kit scan flop with only an inverted output, so its ``QN`` net goes through ``spare_18_inv0`` and then ``spare_18_buf``, of the ``spill_out`` region, to the port. The buffer drives the port, since sign-off rejects a switching port driven by an inverter, and the port's ``TIELO`` is left open in its place.
- ID stepping. The net on ``_25907_/Y`` is 1 exactly when an ID read loads the read data register (``hresetn``, ``hreadyout`` and a taken 32-bit read of address 0x000). Bit 0's register now takes its old D and not that term (``spare_01_inv0`` and ``spare_01_nor0``), and bit 1's its old D or that term (``spare_01_nor1`` and ``spare_01_inv1``). Group ``spare_01`` of the ``registers`` region lies beside both registers.

``spare_17``, the other group of the ``spill_out`` region, was tried first. With it used, B's spare report found 22 logic cells just beyond the 40 um reach of a complete group (worst 40.69 um), so the change takes ``spare_18``, which keeps the reach in both revisions.

Stages
~~~~~~

Two stages of their own run on each revision's final release 1.3 database, and the final stage writes the outputs as for the other levels:

- ``8_1_edit`` (``flow/eco2_edit.tcl``) first checks its start. It writes the DEF of the database that it loads and compares that, and the GDS and netlist beside it, with release 1.3's checksums (``runs/release_1_3.sha256``), and refuses any other start. It resolves every net and pin of the list, checks that each listed spare is marked do-not-touch and wired as the spares stage left it, lifts the mark from the listed spares and their groups' ties and tie nets alone, makes the changes and marks every free spare again. It compares every cell's master, place and orientation before and after, and writes the change list as made (``reports/eco2_changes.txt``), the marks (``reports/spare_marks.txt``) and the touched nets.
- ``8_2_route`` (``flow/eco2_route.tcl``) removes the touched nets' wires and routes them again, as an incremental global route and then detailed routing, on the flow's layers. A tie net's rejoin needs its mark lifted for a moment, and the stage then checks that every mark stands as the edit stage left it.
- ``6_final`` keeps the fill, which already fills every gap, and writes the database, DEF, netlist and GDS.

The router moves neighbours to make way for the new wires. The project's own comparison of the two DEFs (``checks/eco_wires.py``, ``reports/eco2_wires.txt``) lists every net whose wiring changed, with its layers before and after.

Masks and sign-off
~~~~~~~~~~~~~~~~~~

The marker's net runs from the centre channel to its pin on M7, so the change redraws M1 to M7 and the vias between. The mask list of the stepping comes from a layer-by-layer comparison of release 1.3's and release 1.4's GDS (``checks/mask_list.py``), which also lists the 10 um windows that each changed layer touches and fails on any change below M1 or to a cell. Sign-off's ``frozen`` table of each ECO level holds release 1.3's final layout to its base layers, pins, outline and ports, and holds M8, V7, M9 and V8 unchanged. The goals are no cell added, moved or resized, one cell removed (the port's tie cell, which stays in place but drives nothing, so the netlist no longer holds it) and the nets rerouted. ``equiv`` proves each final netlist equal to the patched RTL's synthesis, and ``ucu_b_eco2_logic`` holds B's netlist to A's. The spare report, given the change list as made and the marks, accounts for every spare as free or used as listed, checks the marks and gives the reach of the groups that are still complete.

The DRC deck judges a draw of 10 um windows, and seeds 1 to 7 on the new GDS draw about the windows that they drew on release 1.3's. The tops are therefore drawn from seed 8 on, until three quarters of each top's windows are judged (599 of 798 in A, 556 of 741 in B) or three draws in a row each add fewer than 10 windows, and every window that a changed shape touches must be judged on the new GDS. A window whose shapes, and those of the windows around it, are the same in both GDS files keeps release 1.3's result.

Release 1.5: six-entry spill queues
-----------------------------------

Release 1.5 gives each bank's spill queue a sixth entry (section "Router, hold and spill room"), so that a slice's key port stays ready while its banks spill at the spill-out port's rate. The change adds flops to every slice, so every delivered level is laid out again: ``ucu_slice_15`` and ``ucu_15`` on revision A and ``ucu_slice_b_15`` and ``ucu_b_15`` on revision B, with release 1.4's function, and ``ucu_slice_b950_15`` and ``ucu_b950_15``, the 950 MHz grade, with release 1.1's function. The RTL change is ``eco/spill_room_rtl.patch``, applied on top of release 1.4's patches for A and B and on top of the grade's patch for the grade. The targets are those of the releases replaced: release 1.3's for A and B and release 1.2's for the grade.

Each level is built with the flow and settings of the level that it replaces: release 1.3's tapeout flow with spare groups and decap fill for A and B, B taking A's netlist, chains and spare names, and release 1.2's flow for the grade. The larger cell area would raise a slice's height by two steps of the outline grid at its starting utilization, and the top's die with it, so each slice keeps the outline of the slice that it replaces (``slice_die_height``). The slices then start at 50.9% (A) and 57.3% (B and the grade) in place of 50% and 56.3%. B's top has no scan-port stage: its repair met the scan ports' paths to slice 0 (+49.8 to +106.9 ps in the flow), and the stage, which lays one chain of equal buffers 55 um apart, took ``scan_in[0]`` to -5.8 ps at sign-off and left the slew at slice 0's ``scan_out[1]`` pin at 0.38 ns against 0.32. Each level keeps the footprint of the level that it replaces, which sign-off's ``frozen`` pins, outline and ports check, and the pin comparison checks on all four edges. Release 1.4's metal-only ECO is no longer built by the tree, since release 1.5's tops carry its function in their netlists. It is built and signed off at commit ``03efb23``.
