Slice sign-off
==============

The routed slice of revision A was taken through a whole sign-off run, first with the figures recorded (``--record``), then again with the pending list cleared. The second run gave ``SIGNOFF PASS ucu_slice: 28 passed``, with antenna, rebuilt, frozen, levels, goals and faults not applicable. The top's ``levels`` check reads this run.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 36 of the die's 140 windows; --seed draws others
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_vectors_per_cycle=1 synth_cells=21858 cell_area_um2=4284.3 power_mw=70.749
            setup_slack_ns=0.11268 hold_slack_ns=0.008019 timed_endpoints=28426
   SIGNOFF PASS ucu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The first whole run failed two checks. ``structure`` found the 27 constant outputs ``sp_data[63:37]``: a spill word carries the count of one update, at most 16, so those bits are always 0. They are now listed with that reason. ``ir`` read 0.773% on VDD and 0.943% on VSS, both at banks in the south-west, against the slice's 0.5% share. Each bank draws 3 mW through its M4 supply bars, and only one or two 0.12 um M5 straps at a 5.4 um pitch crossed it. The power grid now adds 0.216 um M5 straps at a 1.92 um pitch over every macro, joined to the M6 straps, which brought the drop to 0.31% (2.16 mV) with no change in timing or routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - After the fix
   * - Static drop
     - 0.94% (VSS)
     - 0.31%
   * - Setup slack at SS
     - +113.1 ps
     - +112.7 ps
   * - Hold slack at FF
     - +7.8 ps
     - +8.0 ps
   * - Constant outputs not listed
     - 27
     - 0

The DRC deck ran on 36 of 140 windows, as the sign-off command chooses, and the bank macros have no layout, so their insides are unchecked. SRAM timing and power rest on a typical-only model and are estimates. Mutant survivors are listed in the run's report; three of them change only what no port can see (the slice's ready during the table clear, which the top's staging hides, a valid bit that a reset of two or more cycles clears anyway, and arbitration order between banks, which the specification leaves free).
