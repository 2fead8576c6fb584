Revision B closed: scan-port ECO, bump feed, hand-off views and the release run
==============================================================================

Run r07 left revision B's top failing sign-off on two counts: setup on the scan ports' paths to and from slice 0, and the VSS drop at slice 0's feed node. This record covers the fix of both, B's sign-off on its final layout, the project's checks and hand-off views of both revisions, further DRC draws, and the clean-checkout release run.

Scan-port paths
---------------

The scan ports stand on the east edge (``^(h|scan_|test_mode)`` pins go right), and the chains of slice 0 begin and end 435 to 457 um to the west. In A, global-route repair left eight evenly spaced buffers on each of these paths, 55 um apart, and they met timing with +114 to +191 ps. In B, repair inserted 6,844 buffers over the whole top at global route, and the one pass of repair that rebuffers long paths was taken back as a whole because it left the design worse. The four paths kept 19 to 23 buffers each, some a few um apart (``load_slew17163`` at x = 398.20 um, ``load_slew17044`` at 393.23 um), about 21 ps a stage:

.. code-block:: text

   scan_in[0]                 0.9583 (input external delay 0.4704 after the reference register)
   rebuffer22  BUFx6f_SL  511.92, 92.34  ...  20 buffers ...  load_slew12081 BUFx12f_SL 140.94, 92.61
   gen_slice[0].u_slice/scan_in[0]   1.3968 arrival, 1.3211 required, -0.0757 slack (VIOLATED)

A new stage, ``5_3_eco`` (flow/eco.tcl), runs between routing and the final stage for every level that has an ECO file (flow/ucu_b.eco.tcl). It traces each listed port's path through its buffers, takes them out, and inserts equal buffers (``BUFx12f_ASAP7_75t_SL``) at equal steps of at most 55 um on the straight line between the port and the slice pin. Only the new buffers are legalized, and only their nets are routed again (incremental global route, then the detailed router on the routed database). From the stage's log:

.. code-block:: text

   eco: scan_in[0]: 20 buffers out, 7 BUFx12f_ASAP7_75t_SL in over 435 um
   eco: scan_in[1]: 21 buffers out, 7 BUFx12f_ASAP7_75t_SL in over 435 um
   eco: scan_out[0]: 23 buffers out, 8 BUFx12f_ASAP7_75t_SL in over 457 um
   eco: scan_out[1]: 19 buffers out, 8 BUFx12f_ASAP7_75t_SL in over 457 um
   eco: 30 buffers on 34 nets
   eco: 0 violations of the router's rules

.. list-table::
   :header-rows: 1

   * - Path (``func``, SS)
     - Flow before
     - Flow after
     - Sign-off before (r07)
   * - ``scan_in[0]`` to slice 0
     - -79.5 ps
     - +109.9 ps
     - -75.7 ps
   * - ``scan_in[1]`` to slice 0
     - -43.5 ps
     - +177.3 ps
     - -40.1 ps
   * - slice 0 to ``scan_out[0]``
     - -48.3 ps
     - +176.0 ps
     - -25.3 ps
   * - slice 0 to ``scan_out[1]``
     - -46.0 ps
     - +175.3 ps
     - -18.4 ps

The flow's remaining miss after the stage, -43.9 ps from ``scan_en`` to slice 0, is a path that the flow times in the functional mode and sign-off holds at 0 there by case analysis; it was there before the ECO, under the larger miss. The ECO removed 83 buffers and added 30, so B's top has 41,542 placed cells (``make report-cells REV=b``: 10,575 synthesized, 10,740 timing repair, 1,324 port buffers, 7,177 hold repair). The frozen check found 0 changes in logic, ports, pin order and pins.

Bump feed in the drop analysis
------------------------------

The drop analysis fed each 16 um bump pad through three points on the one M9 strap under its centre. A pad of that size lies over three straps of its net, 6.25 um apart, so ``flow/bumps.py`` now feeds all three, at three points along each (306 points on VDD and 315 on VSS, against 108 each), and centres the VDD bumps on their straps (75 nm to the west). Both revisions' tables were written again, and the design plan (Power and IR drop) and the integration notes (Power) say so. Drop-only runs (``signoff run ... --only ir``, slices at their recorded 70.81 and 70.91 mW) on the final layouts:

.. list-table::
   :header-rows: 1

   * - Layout
     - One strap a pad (r07)
     - Three straps a pad
   * - ``ucu`` VDD
     - 1.99%
     - 1.47%
   * - ``ucu`` VSS
     - 2.12%
     - 1.59%
   * - ``ucu_b`` VDD
     - 2.32%
     - 1.72%
   * - ``ucu_b`` VSS
     - 2.53%
     - 1.92%

Every worst node is a slice's feed node. B drops more than A because its slices have two fewer M6 straps for each net (15 in 81 um against 17), so each strap's single entry node carries more current.

Sign-off of revision B
----------------------

``signoff run signoff/ucu_b.toml -j 10 --record`` on the final layout of commit ``87c5d54``:

.. code-block:: text

   SIGNOFF PASS ucu_b: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: ... die_area_um2=71633 cell_area_um2=4522.8 wire_length_um=3.0989e+05 power_mw=310.56
            period_ns=1.176 setup_slack_ns=0.060843 hold_slack_ns=0.010274 timed_endpoints=24611
   ir: drop/VDD 1.7176 %, 12 mV at gen_slice[3].u_slice (497.448, 50.577)
       drop/VSS 1.9159 %, 13.4 mV at gen_slice[3].u_slice (497.448, 50.193) (at most 2.5)
   frozen: 0 changes (logic, ports, pin_order, pins); mutants 90 % (27 of 30), control 95 % (19 of 20)
   drc: the deck ran on 149 of the die's 741 windows

The mutant survivors are the four of r07, with the same reasons.

Own checks of both revisions
----------------------------

``make checks`` on the final layouts passed in full:

.. code-block:: text

   checks: a:check-floorplan PASS a:check-vt PASS a:check-flat PASS a:check-scan PASS a:check-xcheck PASS
           b:check-floorplan PASS b:check-vt PASS b:check-flat PASS b:check-scan PASS b:check-xcheck PASS check-pins PASS

.. list-table::
   :header-rows: 1

   * - Figure (flat unit)
     - Revision A
     - Revision B
   * - ``func`` setup at SS
     - +46.5 ps
     - +54.6 ps
   * - ``func`` hold at FF
     - +7.4 ps
     - +9.0 ps
   * - ``shift`` setup at SS
     - +880.5 ps
     - +874.6 ps
   * - ``shift`` hold at FF
     - +7.4 ps
     - +9.0 ps
   * - ``clk`` insertion at SS
     - 461.4 ps
     - 508.3 ps
   * - ``clk`` skew at SS
     - 74.3 ps
     - 75.6 ps
   * - ``hclk`` insertion, skew
     - 132.5 ps, 1.2 ps
     - 125.4 ps, 1.2 ps
   * - SLVT share of the unit
     - 4.8%
     - 4.7%
   * - Scan flush
     - 10 chains
     - 10 chains

Hand-off views
--------------

``make handoff-a`` and ``make handoff-b`` built every view of both levels from the final layouts (``build/handoff/a`` and ``build/handoff/b``, each with a manifest of sizes and checksums), and each timing view carries its clocks' insertion. The insertion from each view's session is in the integration notes (Clock).

.. code-block:: text

   ucu, slow corner:  clk 326.2 to 446.2 ps (A), 355.8 to 482.6 ps (B); hclk 99.6 to 116.4 ps (A), 67.8 to 80.3 ps (B)

DRC draws
---------

Further draws (``signoff run ... --only drc --seed N``, into ``build/drc``) on the final GDS of each level all passed: ``ucu_slice`` seeds 2 and 3, ``ucu_slice_b`` seed 2, ``ucu`` seed 2 and ``ucu_b`` seed 2. ``make report-drc`` counts the windows that these and each whole run's draw covered together:

.. code-block:: text

   ucu_slice     whole 36, seed2 +16, seed3 +11: 63 of 140 windows (45.0%)
   ucu           whole 160, seed2 +68:          228 of 798 (28.6%)
   ucu_slice_b   whole 36, seed2 +17:            53 of 126 (42.1%)
   ucu_b         whole 149, seed2 +64:          213 of 741 (28.7%)

The other windows were not checked. Seed 3 of ``ucu_slice_b`` and further seeds of the tops were not run for lack of time.

Clean-checkout release run
--------------------------

A fresh clone of commit ``5587458``, with ``build/`` linked to an empty folder, ran ``make -j2 signoff THREADS=14 SIGNOFF_FLAGS=--release``. It laid out all four levels in 8 minutes, ran the sign-off command with ``--release`` on each level in turn, then ``make checks``, in 2 h 15 min 41 s of wall time (peak memory 12.8 GB). The final DEF, GDS and netlist of every level equal the development build's byte for byte, so every figure in this record and in the README is reproduced from the repository.

.. code-block:: text

   signoff summary: ucu_slice SIGNOFF PASS ucu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
                    ucu SIGNOFF PASS ucu: 30 passed; not applicable: frozen, antenna, rebuilt, faults,
                    ucu_slice_b SIGNOFF PASS ucu_slice_b: 30 passed; not applicable: antenna, rebuilt, levels, faults,
                    ucu_b SIGNOFF PASS ucu_b: 31 passed; not applicable: antenna, rebuilt, faults, checks PASS
   ucu      ir: drop/VDD 1.4693 %, 10.3 mV; drop/VSS 1.5936 %, 11.2 mV, both at gen_slice[3].u_slice (at most 2.5)
   ucu_b    ir: drop/VDD 1.7176 %, 12 mV; drop/VSS 1.9159 %, 13.4 mV, both at gen_slice[3].u_slice
   record:  every figure of every level equal to runs/signoff.csv within its tolerance

Each ``--release`` run compared the locked limits (``lock``, 2 of 2) and its figures with the record (``record``, PASS). The run still ended with make's exit status 2: its summary compared each verdict line with ``SIGNOFF PASS`` whole, while the command writes ``SIGNOFF PASS LEVEL: N passed; ...``. The summary now reads the verdict by its start (commit ``55601fd``), which passes the release run's four logs and fails a copy with one verdict changed to ``SIGNOFF FAIL`` or one log removed. The whole run was not repeated after that fix. An earlier clean run, started from a folder with no locked limits beside it, was stopped after the slice's sign-off, so that ``lock`` would be compared.

What was not run
----------------

- The development sign-off run of revision A was not repeated with the new bump tables; A's drop under them comes from the drop-only run and the release run, which agree.
