Whole sign-off of the final database
====================================

``signoff run signoff/fpr_engine.toml --record`` judged the final database of the routing record (repair on extracted parasitics, clock fanout split) with the configuration of commit 39f98ee and its synthesized netlist, in both modes and at all three corners, with the DRC deck's main and extra rules. It wrote the figures to ``runs/signoff.csv``.

::

   PASS  equiv        6 of 6 items passed, 33 s
   FAIL  electrical   15 of 19 items passed, 111 s
           fail slew/func/slow_1p08V_125C: 50 pins over; worst u_leakage/u_ram_0.u_macro/B_DIN[21] 0.869 ns (at most 0.5952), u_leakage/u_ram_0.u_macro/A_DIN[13] 0.8316 ns (at most 0.5952)
           fail slew/func/typ_1p20V_25C: 4 pins over; worst u_leakage/u_ram_0.u_macro/B_DIN[21] 0.5087 ns (at most 0.476), u_leakage/u_ram_1.u_macro/A_DIN[26] 0.4936 ns (at most 0.476)
   PASS  slack        39 of 39 items passed, 112 s
   PASS  clocks       16 of 16 items passed, 175 s
   PASS  gatesim      24 of 24 items passed, 224 s
   PASS  ir           2 of 2 items passed, 409 s
   PASS  lvs          12 of 12 items passed, 487 s
   PASS  drc          3 of 3 items passed, 2097 s
   figures: ... cell_area_um2=5.5758e+05 wire_length_um=2.04e+06 power_mw=19.522 period_ns=8.68 setup_slack_ns=0.11155 hold_slack_ns=0.058371
   SIGNOFF FAIL fpr_engine (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Every check but electrical passed. The electrical miss is the slew at the baseline and line-buffer macros' data inputs, which the repair on extracted parasitics did not reach. It now stands in the pending list, which did not yet exist when this run started, so the run's verdict was FAIL and not OPEN. The run did not judge the layout's density rules (a note of the DRC check), and the project's own density check fails on two delay cells (see the pending list).

Before and after the repair on extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - First whole run
     - This run
   * - Setup slack, slow
     - -1.580 ns
     - +0.112 ns
   * - Hold slack, worst corner
     - -0.023 ns
     - +0.058 ns
   * - Clock slew, typical
     - 199.6 ps
     - 84.2 ps
   * - Electrical misses at slow
     - 25 slew, 13 capacitance
     - 50 slew
   * - Cell area
     - 539,606 um2
     - 557,576 um2
   * - Power
     - 18.9 mW
     - 19.5 mW
