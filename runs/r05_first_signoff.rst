First whole sign-off run
========================

The first routed database (FILTER_TAPS 3, the flow of the physical stages as it stood at 22:00, with the clock tree, repair at both corners, global and detailed routing, antenna repair and fill) was judged by a whole ``signoff run`` in both modes and at all three corners. The run used the configuration of commit 0555f9f, without power feed points, and a synthesized netlist that was older than the routed one by the reset of the image row flags. The ``equiv`` miss below comes from that mismatch alone.

::

   PASS  drc          3 of 3 items passed, 2495 s
   PASS  lvs          12 of 12 items passed, 568 s
   PASS  gatesim      24 of 24 items passed, 568 s
   PASS  rtl          6 of 6 items passed, 677 s
   FAIL  slack        32 of 39 items passed, 267 s
           fail setup/func/slow_1p08V_125C: -1.5799 ns (at least 0), u_line_assembler/slots_used[1]$_DFF_PN0_/Q to u_line_assembler/u_ram_1.u_macro/A_MEN; 12 of 7046 endpoints miss, by 9.832 ns in all
           fail hold/func/slow_1p08V_125C: -0.0233 ns (at least 0), u_map_cache/store_data[0]$_DFF_P_/Q to u_map_cache/u_ram_0.u_macro/A_DIN[0]; 1 of 7044 endpoints miss
   FAIL  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 199.62 ps (at most 150), u_leakage/gen_queue[0].entry_data[61]$_DFF_P_/CLK; 8 of 3174 pins over
   FAIL  electrical   9 of 19 items passed
           fail slew/func/slow_1p08V_125C: 25 pins over; worst u_leakage/u_ram_1.u_macro/A_DIN[3] 0.7017 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 13 pins over; worst u_line_assembler/u_ram_2.u_macro/A_DOUT[21] 95.37 fF (at most 64)
   FAIL  structure    5 of 6 items passed
           fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output": s_axil_bresp[0], s_axil_bresp[1], s_axil_rresp[0], s_axil_rresp[1]
   SIGNOFF FAIL fpr_engine (not signed off): 24 passed; failed: equiv, structure, slack, clocks, electrical, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow / typical / fast (func)
     - -1.580 / +1.627 / +2.390 ns
   * - Hold slack, slow / typical / fast (func)
     - -0.023 / -0.003 / -0.002 ns
   * - Clock latency, skew
     - 2.05 ns, 0.60 ns
   * - Placed cells, cell area
     - 36,365, 539,606 um2
   * - Power on the workload
     - 18.9 mW
   * - Router violations, DRC markers
     - 0, 0 (main and extra rules; density not checked)

Diagnosis and what followed:

* Setup. The twelve failing endpoints are the line buffers' enables and addresses, driven from the line assembler's slot registers through long nets round the line-buffer macros. The flow's timing at global route had been 1 to 2 ns optimistic on these nets, because it had no repair on extracted parasitics. An extraction and repair stage after routing was added to the flow.
* Electrical. The macros' DOUT pins drive long wires to their read registers (up to 95 fF against 64 fF), and DIN slews reach 0.70 ns against 0.595 ns. The read registers are not yet placed near the macro pins, as the plan asks.
* Clock slew. Eight clock pins of the baseline prefetch queue see 200 ps at the typical corner, over the 150 ps limit.
* Structure. The AXI4-Lite responses are always OKAY by specification, so they are now listed as constant outputs with that reason.
* Record. No ``runs/signoff.csv`` existed yet.
