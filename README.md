# Pointer-UCU

Pointer-UCU is the vector unique-and-count unit of an analytics vector processor. It counts the distinct 32-bit keys in four independent streams of eight-key vectors, one vector per slice per cycle at 850 MHz, and returns each stream's keys with their counts on a 128-bit result bus, with keys that don't fit their hashed table entry on a 64-bit spill-out port. It is built in ASAP7 as four hardened slices (`ucu_slice`), each with eight 128x64 table banks, and a top level (`ucu`) with input staging, a spill buffer of four 256x64 SRAMs, the drain arbiter and an AHB-Lite register port. The unit is delivered in two outline revisions, A and B, from one netlist.

![Routed top level, revision A](runs/img/ucu_route.png)

## Status

The design is **not signed off**. Revision A is built from RTL to GDS at both levels. The slice passes every sign-off check at its level (`SIGNOFF PASS`, runs r04 and r05). The top passes every other check but fails its static IR drop (11.0% against 2.5%, run r05). Revision B is not laid out yet. The RTL is frozen at commit `828fd06`: from there on an RTL change needs a reason from a report, a review or a failing test. Open items stand in `signoff/pending`, and the runs behind every figure are in `runs/` (table in `runs/runs.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 35 ps setup uncertainty | 1.176 ns | sign-off: slice setup +111.4 ps, hold +8.1 ps; top setup +16.9 ps, hold +9.6 ps. Flat unit setup +4.4 ps at SS, hold +2.8 ps at FF | r04, r05 |
| Insertion delay, clk port to every flop and SRAM | at most 600 ps | 517.7 ps at SS, flat | r05 |
| Clock skew across the unit | at most 100 ps | 95.4 ps at SS, flat | r05 |
| Throughput | 1 vector per slice per cycle | 1.000 (`FIGURE vectors_per_cycle`) | r04 |
| SLVT share of cells | at most 32% | 4.5% of the unit | r05 |
| Slice utilization | 50% at floorplan (A), 56% (B) | A: 48.3% at floorplan, 56.0% routed; B not built | r01, r05 |
| Outline | about 4:1 | 568.51 x 138.96 um (4.09) | r01 |
| Channel between slices | at most 12 um | 10.37 um | r05 |
| Static IR drop | 0.5% slice, 2.5% top | slice 0.31%; top 11.0% (open) | r04, r05 |
| Placed cells | about 113,000 | 134,701 (4 x 25,935 + 30,961), the top's largely hold padding at the key inputs | r03, r05 |
| SRAM macros | 36 | 36 (32 table banks, 4 spill SRAMs) | r01 |

## Using it

The required tools are the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD and KLayout for pictures, Python 3 and GNU make. `build/` may be a link to a scratch folder; everything in it is rebuilt from the repository.

| Command | What it does |
|---|---|
| `make ci` | The test command: the testbench, its coverage and its mutants on the RTL, the slice's flow with its equivalence proof, early sign-off of every level, and the floorplan check |
| `make slice-final`, `make top-final` | Synthesis and layout of one level to its final database and GDS |
| `make checks` | The project's own checks on the final layouts: flat timing, insertion and skew, Vt mix, floorplan, scan flush, four-state reset |
| `make signoff` | Rebuilds every level, runs the sign-off command on the slice and the top, then `make checks` |
| `make sim` | Every testbench run in the simulator |
| `signoff run signoff/ucu_slice.toml` | Sign-off of one level |

The sign-off command `signoff` is the project's sign-off, and only its verdict SIGNOFF PASS counts. The tools behind each step, with their versions, are listed in `tools/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the slice, the top and the shared wrappers |
| `macros/` | Behavioural models of the two SRAM macros |
| `tb/` | The top-level testbench and the reference model |
| `constraints/` | SDC by level and mode |
| `flow/` | Layout scripts, one a stage |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `designs/` | Design descriptions for sign-off |
| `checks/` | The project's own short checks |
| `tests/` | Benches of the own checks (scan shift, four-state reset) |
| `doc/` | The plan, the interface specification, the review table and integration notes |
| `runs/` | Run table and run records |
