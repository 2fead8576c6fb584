# Pointer-UCU

Pointer-UCU is the vector unique-and-count unit of an analytics vector processor. It counts the distinct 32-bit keys in four independent streams of eight-key vectors, one vector per slice per cycle at 850 MHz, and returns each stream's keys with their counts on a 128-bit result bus, with keys that don't fit their hashed table entry on a 64-bit spill-out port. It is built in ASAP7 as four hardened slices (`ucu_slice`), each with eight 128x64 table banks, and a top level (`ucu`) with input staging, a spill buffer of four 256x64 SRAMs, the drain arbiter and an AHB-Lite register port. The unit is delivered in two outline revisions, A and B, from one netlist: B's south edge lies 9.72 um further north. Release 1.2 adds a speed grade at 950 MHz on revision B's outline, with release 1.1's function and footprint. Release 1.3 gives both revisions the databases that the masks are made from: release 1.1's function and footprint, laid out again with spare cell groups for a metal-only ECO and decap cells in the fill. Release 1.4 is the next stepping of both tops: a metal-only ECO on those databases that wires six spare cells into the logic, so that the end marker carries a flag in `spill_data[63]` and ID reads 0x55430002. Release 1.5 gives each bank's spill queue a sixth entry, so that the key ports stay ready while the banks spill at the spill-out port's rate, and lays out both revisions and the grade again with it.

![Routed unit, release 1.5 on revision A](runs/img/ucu_15_route_small.png)

## Status

**Release 1.5: six-entry spill queues, laid out again at every delivered level.** With five entries a bank, the room check of a slice's router stopped the key port for one cycle in seven while one bank spilled every other cycle, and more often with two banks, although the spill-out port could carry every word. `eco/spill_room_rtl.patch` gives each bank's spill queue a sixth entry (doc/plan.rst, Router, hold and spill room), on top of release 1.4's patches for A and B and the grade's for the grade, and every delivered level is laid out again with the flow of the level that it replaces: `ucu_slice_15` and `ucu_15` (A) and `ucu_slice_b_15` and `ucu_b_15` (B) with release 1.3's tapeout flow and release 1.4's function, and `ucu_slice_b950_15` and `ucu_b950_15` with release 1.2's grade flow and release 1.1's function (doc/plan.rst, Release 1.5). Each slice keeps the outline of the slice that it replaces, and each level its footprint. The spill-rate bench (`tb/ucu_spill_rate_tb.sv`) counts the cycles with `key{s}_ready` at 0 in seven runs, one and two banks spilling at or below one word a cycle and the four slices together at one word a cycle; it fails all seven on five entries (497 to 1,757 stall cycles) and passes all seven on six, on both RTL copies. The interface states the spill rate under which the key ports stay ready. The shift mode now leaves `scan_en` free, so every gated register and every SE pin is timed in shift, and at the top `scan_en`'s setup is bounded by one core period from its pin (`constraints/ucu_shift_scan_en.sdc`). The hand-off views carry the corrected shift constraints and Liberty with `scan_en`'s arcs. CI early-checks the six delivered levels on their own placements or netlists. Five of the six levels give SIGNOFF PASS with their figures recorded (run r13), and B's netlists are held to A's at both levels. The grade's top gives SIGNOFF OPEN: every check passes but `scan_en`'s shift bound, which stands in `signoff/pending` (below). `make checks` passes on A and B, and on the grade but for its flat shift check, on the same cause. Every final netlist is proved equal to its RTL, CI passed on a clean clone, and releases 1.0 to 1.3 still build byte for byte. No clean-checkout release run was made for this release.

| Target (release 1.5) | Limit | Revision A (`ucu_slice_15` / `ucu_15`) | Revision B (`ucu_slice_b_15` / `ucu_b_15`) | Grade (`ucu_slice_b950_15` / `ucu_b950_15`) | Run |
|---|---|---|---|---|---|
| Key port under spill traffic (spill-rate bench) | no cycle with `key{s}_ready` at 0 | 0 in all 7 runs (five entries: 497 to 1,757) | the same RTL | 0 in all 7 runs (five entries: the same counts) | r13 |
| Core clock at SS, setup and hold, func | met | slice +102.7 / +9.0 ps, top +83.7 / +10.6 ps (sign-off); flat +83.7 ps SS, +7.4 ps FF | slice +41.4 / +9.1 ps, top +67.5 / +10.6 ps (sign-off); flat +37.4 ps SS, +8.5 ps FF | 1.052 ns: slice +46.7 / +8.4 ps, top +48.9 / +9.9 ps (sign-off); flat +50.6 ps SS, +7.6 ps FF | r13 |
| Shift mode at 10 ns, every gated register and SE pin timed | met | slice +3,149.0 / +9.0 ps, top +644.0 / +10.6 ps (sign-off); flat `scan_en` at all 33,600 SE pins, +549.1 / +12.8 ps | slice +3,141.6 / +9.1 ps, top +651.1 / +10.6 ps; flat +630.7 / +17.0 ps | slice +3,176.6 / +8.4 ps; top open (`scan_en`'s bound -828.6 ps at SS, -226.1 ps at TT; hold +9.9 ps); flat -866.4 / +38.1 ps | r13 |
| Insertion delay and skew, clk | 600 ps, 100 ps | 573.5 ps, 84.8 ps (flat, SS) | 511.1 ps, 79.3 ps | 504.2 ps, 87.0 ps | r13 |
| Static IR drop | 0.5% slice, 2.5% top | slice 0.20% VDD / 0.30% VSS, top 1.47% / 1.60% | slice 0.31%, top 1.72% / 1.92% | slice 0.37%, top 1.93% / 2.15% | r13 |
| Power at the workload | - | slice 71.0 mW, top 311.0 mW | slice 71.2 mW, top 312.2 mW | slice 79.6 mW, top 348.7 mW | r13 |
| SLVT share of cells | at most 32% | 5.6% of the unit | 3.3% | 6.8% | r13 |
| Slice utilization, floorplan and final | at most 62% (A), 68% (B) | 50.9%, 59.8% | 57.3%, 67.7% | 57.3%, 67.2% | r13 |
| Footprint | the level replaced | sign-off `frozen` pins, outline, ports: 0 changes at both levels; pins identical on all four edges | the same; B's netlists held to A's (`_logic`) | the same, against release 1.2's grade | r13 |
| Mutants (all, control) | 85%, 70% | slice 93.3%, 95.0%; top 93.3%, 95.0% | the same RTL | slice 93.3%, 95.0%; top 93.3%, 95.0% | r13 |
| Placed cells (sign-off) | - | 144,789 (4 x 27,193 + 36,017) | 147,225 (4 x 27,219 + 38,349) | 145,677 (4 x 27,244 + 36,701) | r13 |

**Release 1.4: a metal-only ECO on both revisions' tapeout tops, signed off at every level.** Release 1.5 replaces it, and the tree builds it at commit `03efb23` (`make eco2`, `make signoff RELEASE=1.4` there). Release 1.4 changes only the metal and via layers of release 1.3's tops, as `ucu_eco2` (A) and `ucu_b_eco2` (B), on release 1.3's slices (doc/plan.rst, Release 1.4). The RTL and bench changes are patches on top of release 1.1's (`eco/eco2_rtl.patch`, `eco/eco2_tb.patch`); the patched RTL's synthesis is only the reference of the equivalence check. A change list in netlist terms (`eco/eco2_changes.txt`) takes the marker register's inverted output through a spare inverter and a spare buffer of group `spare_18` to `spill_data[63]`, and moves the ID read's load term from the read data register's bit 0 to bit 1 through four spare gates of `spare_01`: 17 pin changes on 12 nets, the same spare instances in both revisions. The edit stage refuses any start but release 1.3's database (its DEF, GDS and netlist against `runs/release_1_3.sha256`, seen to refuse two altered starts), lifts the do-not-touch marks from the used spares and their ties alone and marks the free spares again; the route stage reroutes the touched nets. No cell is added, moved or resized and the fill stays (sign-off `frozen` `base_layers`: 0 changes); the router moved 1 neighbour net in A and 61 in B. The stepping's masks are M1 to M7 and V1 to V6, with no change below M1 (`make mask-list`). Both levels give SIGNOFF PASS with their figures recorded, each final netlist is proved equal to the patched RTL, the bench passes on the patched RTL and on the final netlists and fails on release 1.1's RTL, `make checks` and the pin comparisons pass, and releases 1.0 to 1.3 build byte for byte (36 files). From a clean checkout of commit `7fbd595` with an empty build folder, `make signoff RELEASE=1.4` with `--release` rebuilt every level byte for byte as the development build, gave SIGNOFF PASS on release 1.3's two slices (30 checks each) and both ECO tops (31 each, every recorded figure matched), passed B's frozen check against A, `make checks`, the pin comparisons, the mask list and `make check-releases`, and make exited 0, in 1 h 03 min (r12, Clean-checkout release run). Two earlier attempts were stopped: one lacked the ECO levels' reference synthesis in its builds, and the other ran out of disk. Every window that a changed shape touches was judged by DRC on release 1.4's GDS, and every draw passed. 561 of 798 windows of A and 505 of 741 of B are judged, against a target of three quarters (599 and 556) that the draws of this release did not reach.

| Target (release 1.4) | Limit | Revision A (`ucu_eco2`) | Revision B (`ucu_b_eco2`) | Run |
|---|---|---|---|---|
| Core clock 850 MHz at SS (1.176 ns), setup and hold | met | top +45.5 / +6.4 ps (sign-off); flat +37.0 ps SS, +7.4 ps FF | top +47.2 / +6.8 ps (sign-off); flat +36.6 ps SS, +6.5 ps FF | r12 |
| `spill_data[63]` against the 530 ps budget, setup / hold, func | met | +378.3 / +192.6 ps SS, +500.5 / +86.6 ps FF (flat) | +361.8 / +213.1 ps SS, +481.8 / +109.9 ps FF (flat) | r12 |
| Read data register bits 0 and 1, setup at SS | met | +763.0 and +829.3 ps (release 1.3: +843.2 and +893.0) | +797.0 and +784.2 ps (+865.5 and +850.6) | r12 |
| Insertion delay and skew, clk | 600 ps, 100 ps | 478.2 ps, 74.5 ps (flat, SS), as release 1.3 | 497.3 ps, 67.8 ps, as release 1.3 | r12 |
| Static IR drop, top | 2.5% | 1.47% VDD / 1.59% VSS | 1.72% / 1.92% | r12 |
| Power at the workload | - | 310.39 mW (release 1.3: 310.4 mW) | 311.31 mW (311.3 mW) | r12 |
| Size of the change | the goals in signoff/ | 0 cells added, 1 removed (the port's tie cell, left in place), 0 moved, 0 resized; 13 nets rerouted | 0, 1, 0, 0; 73 nets rerouted | r12 |
| Masks | metal and vias only | M1 to M7, V1 to V6 in 11 windows; M8, M9, V7, V8 held by sign-off `frozen` | the same layers in 15 windows | r12 |
| DRC coverage of the top's windows | every changed window; three quarters of all | 11 of 11; 561 of 798 (70.3%) | 15 of 15; 505 of 741 (68.2%) | r12 |
| Spares | - | 6 used in 2 groups; 30 complete groups left, worst reach 38.76 um | the same cells; worst reach 38.05 um | r12 |
| Footprint | release 1.3's | sign-off `frozen` pins, outline, ports: 0 changes; pins identical on all four edges | the same; B's netlist held to A's by `ucu_b_eco2_logic` | r12 |
| SLVT share of cells | at most 32% | 5.0% | 3.3% | r12 |

**Release 1.3: both revisions' tapeout databases, with spare cells and decap fill, signed off at every level.** Release 1.3 lays out release 1.1's patched RTL again at 1.176 ns in both revisions, as `ucu_slice_spare` and `ucu_spare` (A) and `ucu_slice_b_spare` and `ucu_b_spare` (B), with release 1.0's targets (doc/plan.rst, Release 1.3). One netlist serves both revisions, spares included: A's layout sets the scan order and the spare names, and B takes both, so that B differs from A only by sizes and buffers (sign-off's `frozen` logic check of B against A passes at both levels). Each slice has 22 spare groups and each top 32, placed from the logic (the control that late fixes touch most, the T1 loop's forward registers, the register file on `hclk`, and reach groups in every channel that holds logic); each group is an inverter pair, NAND, NOR, AOI, OAI, XOR, buffer and a scan flop on the ungated tree, with its inputs on its own `TIELO`. The spare report (`checks/spare_report.py`, run by make on each final DEF) passes on all four levels, every logic cell within 25 um of a group in a slice and 40 um at a top, and rejects a layout with every other group taken out. Decap cells take 90 to 98% of the fill; no check marks them. All four levels give SIGNOFF PASS with `--record` (29, 30, 29 and 30 checks; run r11), each top holds its release 1.1 footprint (`frozen` pins, outline and ports), `make checks` and the pin comparisons pass on both revisions, each final netlist is proved equal to the patched RTL, and releases 1.0 to 1.2 still build byte for byte (`make check-releases`, 24 files). From a clean checkout of commit `50b9ae1` with an empty build folder, `make signoff RELEASE=1.3` with `--release` rebuilt every level byte for byte as the development build, gave SIGNOFF PASS on all four (30, 31, 30 and 31 checks passed, every recorded figure matched), passed B's frozen checks against A's, `make checks`, the pin comparisons and `make check-releases`, and make exited 0, in 1 h 31 min (r11, Clean-checkout release run). A first attempt at `ee6d688` failed B's frozen checks, because the release's builds had not made the layouts that those checks start from; `make signoff` now builds them first.

| Target (release 1.3) | Limit | Revision A (`ucu_slice_spare` / `ucu_spare`) | Revision B (`ucu_slice_b_spare` / `ucu_b_spare`) | Run |
|---|---|---|---|---|
| Core clock 850 MHz at SS (1.176 ns), setup and hold | met | slice +41.7 / +9.4 ps, top +45.6 / +6.5 ps (sign-off); flat +37.0 ps SS, +7.4 ps FF | slice +42.9 / +8.1 ps, top +47.2 / +6.8 ps (sign-off); flat +36.6 ps SS, +6.5 ps FF | r11 |
| Port budgets | 470 / 590 / 530 / 900 ps, scan 40% | sign-off port items pass in both modes | the same | r11 |
| Insertion delay, clk, spare flops among the sinks | at most 600 ps | 478.2 ps (flat, SS) | 497.3 ps (flat, SS) | r11 |
| Clock skew | at most 100 ps | 74.5 ps (flat, SS) | 67.8 ps (flat, SS) | r11 |
| Static IR drop | 0.5% slice, 2.5% top | slice 0.22% VDD / 0.30% VSS, top 1.47% / 1.59% | slice 0.19% / 0.23%, top 1.72% / 1.92% | r11 |
| Power at the workload | - | slice 70.9 mW, top 310.4 mW (release 1.1: 309.8 mW) | slice 71.0 mW, top 311.3 mW (release 1.1: 310.7 mW) | r11 |
| SLVT share of cells | at most 32% | 5.0% of the unit | 3.3% | r11 |
| Slice utilization: synthesis, placed with spares, tree, final | at most 62% (A), 68% (B) | 50.0%, 56.3%, 58.1%, 58.4% | 56.3%, 63.3%, 65.3%, 66.2% | r11 |
| Spare groups, worst distance of a logic cell to one | 25 um slice, 40 um top | 22 per slice, 32 at the top (120 in the unit); 19.75 / 38.76 um | the same groups; 18.88 / 38.05 um | r11 |
| Decap fill: cells, area, share of the fill | - | slice 19,378, 3,955 um2, 93.2%; top 66,576, 18,564 um2, 97.9% | slice 15,031, 2,647 um2, 90.2%; top 64,992, 18,124 um2, 97.9% | r11 |
| Footprint | release 1.1's (`ucu_eco1`, `ucu_b_eco1`); slices release 1.0's | sign-off `frozen` pins, outline, ports: 0 changes; `make check-pins` | the same | r11 |
| B's netlist | A's | - | sign-off `frozen` logic, ports, pin order: 0 changes at both levels | r11 |
| Throughput, latency | 1 vector per slice per cycle, 18 cycles | 1.000 (`bench_vectors_per_cycle`); the locked bench passes | the same | r11 |
| Placed cells (fill left out) | - | 140,706 (4 x 26,007 + 36,678) | 144,946 (4 x 26,667 + 38,278) | r11 |

**Release 1.2: a 950 MHz speed grade on revision B's outline, signed off at both levels.** Release 1.2 is release 1.1's function laid out again for a core clock of 1.052 ns (950.6 MHz), with release 1.1's footprint on B, as `ucu_slice_b950` and `ucu_b950` (doc/plan.rst, Release 1.2). Both levels are synthesized again from the patched RTL at 1.052 ns and laid out with B's flow, the scan-port stage included. One RTL change, `eco/grade950_rtl.patch`, registers `hresetn` on `hclk` before the core's reset synchronizer, since that path missed the core-period bound by 63.5 ps at the first global route; the locked testbench passes on it unchanged. The top's flow reads one file of its own, `constraints/ucu_flow.sdc`, so that its repair is not spent on `scan_en` and reset-bypass paths that no mode has. Both give SIGNOFF PASS with `--record` (28 checks at the slice, 30 at the top; run r10), the flat unit meets 1.052 ns in both modes, and `make checks` and the pin comparisons pass on the grade. Releases 1.0 and 1.1 still build byte for byte (`make check-releases`, against the checksums of r09). A fresh clone with an empty build folder rebuilt every level byte for byte as the development build, and there `make signoff RELEASE=1.2` with `--release` gave SIGNOFF PASS on both levels (29 and 31 checks passed, every recorded figure matched) at commit `b43109d` (r10, Clean-checkout release run).

| Target (release 1.2) | Limit | `ucu_slice_b950` / `ucu_b950` | Run |
|---|---|---|---|
| Core clock 950 MHz at SS (1.052 ns), setup and hold | met | slice +75.1 / +9.0 ps, top +28.7 / +10.1 ps (sign-off); flat +32.8 ps SS, +8.5 ps FF | r10 |
| Port budgets | 470 / 590 / 530 / 900 ps, scan 40% | sign-off port items pass in both modes | r10 |
| Reset and crossings | within 1.052 ns | sign-off `slack` and `crossings` pass; `hresetn` now ends at an `hclk` flop (+743.4 ps) | r10 |
| Insertion delay, clk | at most 600 ps | 487.0 ps (flat, SS) | r10 |
| Clock skew | at most 100 ps | 77.3 ps (flat, SS) | r10 |
| Static IR drop | 0.5% slice, 2.5% top | slice 0.26% VDD / 0.33% VSS, top 1.93% / 2.15% | r10 |
| Power at the workload | - | slice 79.5 mW, top 348.6 mW (release 1.1 on B: 310.7 mW) | r10 |
| SLVT share of cells | at most 32% | slice 7.5%, top 5.1%, unit 6.8% | r10 |
| Slice utilization | at most 68% | 56.3% after synthesis, 63.2% placed, 65.3% after the tree, 65.7% final | r10 |
| Footprint | `ucu_b_eco1`'s | pins identical on all four edges (`make check-pins`), sign-off `frozen` (pins, outline, ports) | r10 |
| Throughput, latency | 1 vector per slice per cycle, 18 cycles | 1.000 (`bench_vectors_per_cycle`); the locked bench passes at 1.052 ns | r10 |
| Placed cells | - | 155,496 (4 x 28,148 + 42,904) | r10 |

**Release 1.0: both revisions are signed off at both levels.** Every level gives SIGNOFF PASS on its final layout with its figures recorded (runs r07 and r08), and the project's own checks pass on both revisions: flat timing in both modes, insertion and skew, Vt mix, floorplan, scan flush, four-state reset and the pin comparison of B against A. Revision B's top reached that after an ECO on its routed database that buffers the scan ports' paths to slice 0 again, and after the drop analysis was given each bump pad's three M9 straps (r08). From a clean checkout of commit `5587458`, `make signoff` with `--release` rebuilt all four levels byte for byte as the development build, gave SIGNOFF PASS on each (29, 30, 30 and 31 checks passed), matched every recorded figure and passed `make checks`, in 2 h 16 min (r08). The run's own summary step still exited with an error, because it compared each verdict line whole; that is fixed, and release 1.1's clean-checkout run, which signed off release 1.0's four levels again, exited 0 (r09). The RTL is frozen at commit `828fd06`. The runs behind every figure are in `runs/` (table in `runs/runs.rst`); the full-size layout pictures are in `runs/img/`.

**Release 1.1: both revisions' tops are signed off as an ECO.** Release 1.1 puts each slice's spill word count into bits 15 to 0 of its end marker (doc/interface.rst). The RTL and testbench changes are patches under `eco/`, and release 1.0 still builds as it was. A scripted ECO copies the changed cones of the patched RTL's synthesis (583 gates and 64 counter flops) into each revision's routed top, sweeps the 134 (A) or 142 (B) gates and buffers that they replace, and routes only the touched nets, with every release cell locked. `ucu_eco1` and `ucu_b_eco1` give SIGNOFF PASS with `--record` (30 checks each), equivalence with the patched RTL is proved, B's netlist is held to A's by sign-off's frozen check, and `make checks` passes on both ECO layouts (r09). From a clean checkout of commit `78b48bb`, `make signoff` with `--release` rebuilt all six levels byte for byte as the development build, gave SIGNOFF PASS on each (29, 30, 30, 31, 31 and 31 checks passed), passed B's 1.1 frozen check against A's 1.1, matched every recorded figure and passed `make checks`, and make exited 0, in 3 h 59 min (r09).

| Target (release 1.1) | Limit | Revision A (`ucu_eco1`) | Revision B (`ucu_b_eco1`) | Run |
|---|---|---|---|---|
| Core clock at SS, setup and hold | met | top +46.7 / +10.1 ps (sign-off); flat +46.5 ps SS, +7.4 ps FF | top +60.8 / +10.0 ps (sign-off); flat +54.6 ps SS, +9.0 ps FF | r09 |
| Insertion delay, clk | at most 600 ps | 467.9 ps (flat, SS) | 514.0 ps (flat, SS) | r09 |
| Clock skew | at most 100 ps | 80.5 ps (flat, SS) | 79.9 ps (flat, SS) | r09 |
| Static IR drop, top | 2.5% | 1.47% VDD / 1.59% VSS | 1.72% / 1.92% | r09 |
| SLVT share of cells | at most 32% | 4.8% | 4.7% | r09 |
| Size of the change | the goals in signoff/ | 642 cells added, 134 removed, 0 moved, 1,523 nets rerouted | 650, 142, 0, 1,450 | r09 |
| Pins on the kept edges | unchanged in B | - | identical to A's 1.1 (`make check-pins`) | r09 |
| Placed cells | - | 151,249 (4 x 27,891 + 39,685) | 153,818 (4 x 27,942 + 42,050) | r09 |

One item is open in `signoff/pending`: `scan_en`'s shift bound on the grade's top of release 1.5 (above). What the checks leave out is listed under "What was and wasn't checked" below.

| Target | Limit | Revision A | Revision B | Run |
|---|---|---|---|---|
| Core clock, 850 MHz at SS (1.176 ns) | setup and hold met | slice +60.6 / +8.8 ps, top +46.7 / +10.1 ps (sign-off); flat +46.5 ps SS, +7.4 ps FF | slice +60.3 / +9.5 ps, top +60.8 / +10.3 ps (sign-off); flat +54.6 ps SS, +9.0 ps FF | r07, r08 |
| Insertion delay, clk to every flop and SRAM | at most 600 ps | 461.4 ps (flat, SS) | 508.3 ps (flat, SS) | r08 |
| Clock skew across the unit | at most 100 ps | 74.3 ps (flat, SS) | 75.6 ps (flat, SS) | r08 |
| Static IR drop | 0.5% slice, 2.5% top | slice 0.19% VDD / 0.21% VSS, top 1.47% / 1.59% | slice 0.20% / 0.25%, top 1.72% / 1.92% | r07, r08 |
| SLVT share of cells | at most 32% | 4.8% of the unit | 4.7% | r08 |
| Slice utilization at floorplan | 50% (A), 56% (B) | 50.0% (die 131.76 x 90.72 um) | 56.3% (131.76 x 81.00 um) | r07 |
| Unit die | goal windows | 568.51 x 135.72 um, 77,158 um2 | 568.51 x 126.00 um, 71,633 um2 | r07 |
| Pins on the kept edges | unchanged in B | - | identical (`make check-pins`) | r08 |
| Throughput | 1 vector per slice per cycle | 1.000 | same netlist, 1.000 | r07, r08 |
| Placed cells | about 113,000 | 150,741 (4 x 27,891 + 39,177) | 153,310 (4 x 27,942 + 41,542) | r07, r08 |
| SRAM macros | 36 | 36 | 36 | r01 |

Figures marked "flat" come from the project's own flat timing of the whole unit (`make checks`), which reads both levels' netlists and parasitics with the four slices by instance; the sign-off command times the top against the slice's timing views. Every figure comes from the layouts that the flow builds at the release commit.

Placed cells by class (`make report-cells`, revision A; B in r07 and r08):

| Class | `ucu_slice` (each) | `ucu` |
|---|---|---|
| Synthesized logic | 15,156 | 10,502 |
| Scan flops | 6,672 | 5,368 |
| Clock tree | 396 | 303 |
| Timing repair | 1,258 | 8,869 |
| Port buffers | 444 | 1,331 |
| Hold repair | 1,511 | 6,435 |
| Taps and ties | 2,454 | 6,369 |
| Total | 27,891 | 39,177 |

The unit has 150,741 placed cells against the planned 113,000. The excess is the top's timing repair on the 568 um strip's long wires, hold cells on the 2,120 key-input staging registers, which the flat unit's input budgets need at FF (run r06), and taps and ties on all five levels.

## What was and wasn't checked

- Release 1.5: every level ran every sign-off check with `--record` on the development build, one whole run at a time, and B's netlists were held to A's by `--only frozen` (r13). No clean-checkout release run was made for this release. After the last change to the constraints that the flow reads, `make` rebuilt every top with final DEFs equal to those signed off, and `make check-releases` passed all 36 files of releases 1.0 to 1.3. DRC covers the whole runs' draws only. The grade's top misses `scan_en`'s shift bound (`signoff/pending`), so its flat shift check fails as well. The spill-rate bench's statement is a sufficient condition: runs with two words in one cycle also keep the ports ready, and stalls during a drain are not counted.
- Release 1.4: both ECO levels ran every sign-off check with `--record` on the development build; B's first whole run failed `size`, `equiv` and `gatesim` only for want of its reference synthesis, which `make eco2` now builds, and those checks passed when run again (r12). DRC: every changed window (11 in A, 15 in B) was judged on release 1.4's GDS, by the whole runs and seeds 8 to 17. 561 of 798 windows of `ucu_eco2` and 505 of 741 of `ucu_b_eco2` are judged, some of them resting on release 1.3's draws where neither a window nor its neighbours changed. The three-quarter target was not met, and the last draws still added 9 to 15 windows each. The router moved neighbour nets to make way for the marker's wire (1 in A, 61 in B, three clock leaf nets among them); their layers are among the stepping's masks anyway, and timing, insertion and skew came out as release 1.3's. The register file's short ECO nets reach M5 to M7 in places; three attempts to hold them below M5 did not. Releases 1.0 to 1.3 were not signed off again, apart from release 1.3's slices in the release run; their layouts build byte for byte.
- Release 1.3: all four levels ran every sign-off check with `--record` on the development build, and again with `--release` from a clean checkout, on the same files byte for byte (r11). B's netlists are held to A's by the second configurations' `frozen` checks. The spare report runs on every final DEF, and its self-test fails on a layout with every other group taken out. Decap cells are in no project check's timing or power, since the kit gives them no Liberty view; sign-off's `routing`, `drc` and `lvs` pass with them in place. DRC draws (seeds 2 to 8 on the slices, seeds 2 to 7 on the tops) passed; still unjudged: 45 of 140 windows of `ucu_slice_spare`, 34 of 126 of `ucu_slice_b_spare`, 399 of 798 of `ucu_spare` and 385 of 741 of `ucu_b_spare`; the tops' last seeds still added 15 to 35 windows each. No metal-only ECO with the spares was tried; that is the next release's work. Mutant survivors are as in release 1.1: 3, 11, 99 and 102 at the slices and 11, 19 and 92 at the tops, with 22 as well at the release bars.
- Release 1.2: both grade levels ran every sign-off check with `--record` (r10). The top's first whole run failed two items (fixed) and its second was spoilt by a rebuild of the grade's sources while it ran; the third passed. A fresh clone built every level byte for byte and passed both levels with `--release` (r10). The grade's DRC was judged only by the whole runs' draws: 90 of 126 windows of `ucu_slice_b950` and 592 of 741 of `ucu_b950` are unjudged. The mean clock arrival at TT was not computed. Releases 1.0 and 1.1 were not signed off again; their configurations changed only by splitting included files, and their layouts build byte for byte.
- Release 1.2's flow reads `constraints/ucu_flow.sdc` at the top only, which holds `test_mode` at 0 and leaves `scan_en`'s setup untimed in the flow; no sign-off mode or hand-off view reads it. Until release 1.5 the shift mode held `scan_en` at 1, so no mode timed it. Release 1.5's shift mode bounds it by one core period from the pin. Release 1.5's grade top, laid out with this file, misses that bound by 0.83 ns at SS, and a layout with the bound in its flow left 421 ps of it and took functional paths 66 ps short, so the bound stands open for the grade's top (signoff/pending). Release 1.2's grade top was not timed against it.
- Every sign-off check ran in full on all four levels of release 1.0, in the development runs with `--record` (r07, r08) and again with `--release` from a clean checkout (r08), and on both ECO levels of release 1.1 with `--record` (r09). All six levels ran again with `--release` from a clean checkout of release 1.1 (r09).
- The DRC deck judges about a fifth of a die's 10 um windows in one draw, favouring those with more wires. Further draws (`make drc-seeds`) passed on every level they ran on, and `make report-drc` counts the windows that all draws covered together. Still unjudged: 53 of 140 windows of `ucu_slice` and 36 of 126 of `ucu_slice_b` (whole run and seeds 2 to 6, r09), 480 of 798 of `ucu_eco1` and 447 of 741 of `ucu_b_eco1` (whole run and seeds 2 to 4, r09), and 570 of 798 of `ucu` and 528 of 741 of `ucu_b` (r08). A slice draw takes 12 to 20 minutes and a top draw 36 to 72 minutes, with 8 to 4 threads beside other runs. Each new seed adds fewer new windows (7 or 8 for a slice and about 40 for a top by the last seeds), so the rest were not drawn.
- Release 1.0's testbench reaches a count of 2^31 - 1 by preloading one table entry through the register file's model, in an extra bench (`[[extra_bench]]`), since the main bench has its twelve runs and may not reach into the design. The extra bench counts for coverage and mutants but not at a release; release 1.1's marker runs stand there too.
- ASAP7 has no LVS deck here: sign-off traces the GDS's metal and vias to the cells' pins and extracts no device. The flow's `make lvs` fails as installed and is not used.
- The SRAMs are the kit's fakeram and fakeregfile models: typical timing only (derated by sign-off), no layout and no power model, each counted at 3 mW. Their timing, the power and the drop are estimates.
- The drop assumes the processor's bumps as `signoff/bumps_a.toml` and `signoff/bumps_b.toml` give them (doc/integration.rst, Power).
- Mutants that no port can show are listed with their reason in r06 and r07; with the saturation run, three survive (11, 19 and 92) in release 1.0 and 1.1 (r09). At a release, where the extra bench does not count, mutant 22 survives too, and the rates (90% of all, 95% of control) still pass their bars (r09). None is taken out of the draw.

## Using it

The required tools are the sign-off command `signoff`, which is the project's sign-off and whose verdict SIGNOFF PASS alone counts; the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`; OpenROAD and KLayout for pictures and GDS; ImageMagick for the README's small picture; Python 3 with the `klayout` module (`$PYTHON_EXE`); and GNU make. `build/` may be a link to a scratch folder; everything in it is rebuilt from the repository.

| Command | What it does |
|---|---|
| `make ci` | The test command: the testbench, its coverage and its mutants on the RTL, release 1.1's testbench on its patched RTL and on the grade's RTL at 1.052 ns, release 1.4's on its patched RTL, release 1.0's slice and top placed with the slice's equivalence proof and the floorplan check of both with its self-test, early sign-off of release 1.5's six levels (`make r15-early`, or `make LEVEL-early` for one) with the slices on their own placed DEFs and the tops on their own netlists and their slices' views, each of which must end SIGNOFF PARTIAL, and release 1.5's A slice database to its spare report with the report's self-test |
| `make signoff RELEASE=1.5` | Signs off one release: rebuilds its levels to GDS, runs the sign-off command on each, then `make checks` on its revisions; `RELEASE=1.0` (four levels), `1.1` (release 1.0's slices again, both ECO tops and B's 1.1 frozen check against A's), `1.2` (the 950 MHz grade, then `make check-releases`), `1.3` (the four tapeout databases, B's frozen checks against A's at both levels, the pin comparisons, then `make check-releases`), `1.5` (the six levels of release 1.5, B's frozen checks against A's at both levels, the pin comparisons, then `make check-releases`) or `all`; the default is 1.5. Release 1.4's metal-only ECO is built and signed off at commit `03efb23` (`make signoff RELEASE=1.4` there). `SIGNOFF_FLAGS=--record` records the figures, `--release` applies the release bars |
| `make checks` | The project's own checks on the final layouts of every revision and release (`REV=a`, `b`, `a_eco1`, `b_eco1`, `b950`, `a_spare`, `b_spare`, `a_15`, `b_15` or `b950_15` for one): flat timing in both modes with insertion and skew, the count of SE pins at which `scan_en`'s setup and hold are timed in shift, and the slack at the end marker's ports and the read data register's bits 0 and 1, Vt mix, floorplan and channels, scan flush, four-state reset; then the pin comparisons (B against A, the grade against B, each release against the footprint it keeps) |
| `make check-releases` | Rebuilds releases 1.0 to 1.3 and compares their final DEF, GDS and netlist with the checksums of the release runs of releases 1.1, 1.2 and 1.3 (`runs/releases_1_0_1_1.sha256`, `runs/release_1_2.sha256`, `runs/release_1_3.sha256`); `make check-releases-selftest` alters one checksum in each and must see it fail |
| `make spare`, `make spare-a`, `make spare-b`, `make ucu_spare-equiv` (and `ucu_slice_spare`, `ucu_slice_b_spare`, `ucu_b_spare`), `make spare-report-selftest` | Release 1.3's four levels to GDS with the slices' views and each final spare report (`build/flow/LEVEL/reports/spares_final.txt`), the proof of each final netlist against the patched RTL, and the spare report's self-test, which takes every other group out of the slice's final DEF and must see the report fail |
| `make r15`, `make r15-a`, `make r15-b`, `make r15-grade`, `make ucu_15-equiv` (and `ucu_slice_15`, `ucu_slice_b_15`, `ucu_b_15`, `ucu_slice_b950_15`, `ucu_b950_15`) | Release 1.5's six levels to GDS with the slices' views and the spare reports of A and B, and the proof of each final netlist against its patched RTL |
| `make spill-rate-r15`, `make spill-rate-grade15`, `make spill-rate-selftest` | The spill-rate bench on release 1.5's RTL and on the grade's, each run failing on any cycle with `key{s}_ready` at 0, and on the grade's RTL with five-entry queues, where every run must fail |
| `make grade`, `make ucu_slice_b950-equiv`, `make ucu_b950-equiv` | Release 1.2's two levels to GDS, with the slice's views, and the proof of each final netlist against the grade's RTL |
| `make path-classes CLASS_LEVEL=ucu_b950 CLASS_STAGE=3_2_detail_place CLASS_MODE=func` | The worst setup path of each class that the grade's plan names, at one stage |
| `make slice-final`, `make top-final`, `make slice-b-final`, `make top-b-final` | Synthesis and layout of one level to its final database and GDS |
| `make handoff` | The hand-off views of both revisions and every release that the tree builds (doc/integration.rst, Views; `make handoff-b950` for the grade, `make handoff-a_spare` and `make handoff-b_spare` for release 1.3, `make handoff-a_15`, `make handoff-b_15` and `make handoff-b950_15` for release 1.5) |
| `make eco1`, `make ucu_eco1-equiv`, `make ucu_b_eco1-equiv` | Release 1.1's ECO on both routed tops, and the proof of each against the patched RTL |
| `make drc-seeds`, `make report-drc` | Further DRC draws on every final GDS, and the windows that all draws covered |
| `make report-cells` | Placed cells of each level by class |
| `make sim` | Every testbench run in the simulator |
| `signoff run signoff/ucu_slice.toml` | Sign-off of one level (`ucu_slice`, `ucu`, `ucu_slice_b`, `ucu_b`, `ucu_eco1`, `ucu_b_eco1`, `ucu_slice_b950`, `ucu_b950`, `ucu_slice_spare`, `ucu_spare`, `ucu_slice_b_spare`, `ucu_b_spare`, `ucu_slice_15`, `ucu_15`, `ucu_slice_b_15`, `ucu_b_15`, `ucu_slice_b950_15`, `ucu_b950_15`; `ucu_slice_b_spare_logic`, `ucu_b_spare_logic`, `ucu_slice_b_15_logic` and `ucu_b_15_logic` with `--only frozen`) |

The tools behind each step, with their versions, are listed in `tools/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the slice, the top and the shared wrappers |
| `macros/` | Behavioural models of the two SRAM macros |
| `tb/` | The top-level testbench and the reference model |
| `constraints/` | SDC by level and mode |
| `flow/` | Layout scripts, one a stage, and the hand-off views |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configurations, the locked limits, the bump tables and the pending list |
| `designs/` | Design descriptions for sign-off |
| `checks/` | The project's own short checks and reports |
| `tests/` | Benches of the own checks (scan shift, four-state reset) |
| `doc/` | The plan, the interface specification, the review table and integration notes |
| `runs/` | Run table, run records, sign-off excerpts and layout pictures |
| `eco/` | Release 1.1's RTL and testbench patches and the make rules of its ECO, release 1.2's RTL patch, release 1.4's patches, change list and make rules (built at commit `03efb23`), and release 1.5's RTL patch |
