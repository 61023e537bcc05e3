Clock-network power: the released tree and the rebuilt one
===========================================================

The clock-tree ECO (``make clock_eco``) was built on the working checkout from the area-recovered database of the release 1.1 run r16, whose build folder was kept. Each attempt below ran ``eco/clock.tcl`` from a copy of the scripts in a scratch folder, at 8 threads. The tree was judged with estimated parasitics before routing, then through routing and extraction, and the first attempt also by the whole sign-off.

The released tree
-----------------

``scripts/clock_report.py`` on ``build/area/final.odb`` with sign-off's ``power/instances.tsv`` and typical-corner SPEF of the area configuration (run r16):

::

   clock     nets  buffers  dummy_loads  gates  registers  sram_pins  other_inputs
   core_clk  1179     1289          170     59       2944         12             0
   axil_clk    84      100           18      1        230          0             0

   buffer and inverter internal                               6.058
   dummy-load internal, in the line above                     0.410
   clock-gate internal                                        0.159
   switching, wire                                            1.397          29.650
   switching, buffer pins                                     1.103          21.589
   switching, gate pins                                       0.050           0.303
   switching, register pins                                   0.395           9.453
   switching, SRAM pins                                       0.008           0.046
   clock network                                              9.171          61.040
   core_clk ungated nets: 0.16590 to 0.16590 uW/fF over 221 nets

Both trees are 18 levels deep. Of the 1,389 buffers and inverters, 1,148 are ``sg13g2_buf_16``: 977 tree, 93 leaf, 58 balancing delay, 16 dummy loads, 2 split and 2 register-tree roots. The other 172 dummy loads are inverters and ``buf_8``, and 51 ``buf_8`` detour buffers, 9 macro buffers and 9 ``axil_delay`` stages make up the rest. The clock wire is 163,150 um (Metal2 36,246, Metal3 75,464, Metal4 25,398, Metal5 26,042). Levels 13 to 15 take 4.8 mW. The 60 gates stand at levels 7 to 13 and hold 10 to 143 registers each. The least tree at a fanout of 8 has 512 buffers (426 leaves, 78, 8), and the report estimates it at 2.85 mW with ``buf_4`` leaves and a ``buf_8`` trunk at the same activity and wire. The full report is written by ``make clock_report``.

Attempt 1: the plan's settings, SIGNOFF FAIL on fanout, the power target met
-------------------------------------------------------------------------------

The first settings were those of the specification, section Clock power, without the split of wide tree nets. Before the settings were fixed, four CTS runs that stopped after the tree were compared on the estimate:

.. list-table::
   :header-rows: 1

   * - Tree
     - Buffers
     - Register skew, estimate
     - What it showed
   * - ``buf_8`` root and trunk, ``buf_4`` leaves, before legalization
     - 899
     - 0.419 ns
     - The power estimate fell from 9.46 to 4.41 mW at default activity.
   * - ``buf_4`` trunk
     - 971
     - 0.714 ns
     - The ungated registers spread over 0.64 ns, so the trunk stays ``buf_8``.
   * - ``buf_8`` trunk, every sink across a macro behind a detour buffer
     - 967
     - 0.640 ns
     - 52 detour buffers on trunk nets delayed 63 registers by 0.28 ns on average.
   * - detours only for sinks, a moved driver or a sibling buffer instead
     - 1,019
     - 0.458 ns
     - With the branch balancing, the spread of the branches fell from 0.44 to 0.27 ns.

``scripts/tree_power.tcl`` (``make tree_power``) gives the released and the rebuilt tree the workload's activity, the new buffers that of their branch, and reports at the slow corner on the estimate. It gave 7.11 mW for the released tree and 3.58 mW for this one, half.

The stage then routed, extracted, and ran one round of repair, whose hold repair worked on the estimate. It inserted 474 hold buffers, and the extraction left the hold at +0.014 ns. The whole sign-off of that database (``signoff/fpr_engine_clock.toml`` pointed at a scratch copy):

::

   FAIL  electrical   13 of 19 items passed, 438 s
           fail fanout/func/slow_1p08V_125C: 6 pins over; worst clkbuf_0_u_register_file/config_clk_r/X 32 (at most 8), clkbuf_0_axil_clk_regs_r/X 16 (at most 8)
   PASS  slack        39 of 39 items passed, 438 s
   PASS  power        4 of 4 items passed, 583 s
   PASS  clocks       16 of 16 items passed, 633 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Area-recovered (r16)
     - Attempt 1
   * - ``clock_power_mw``
     - 9.171
     - 4.599 (-49.9%)
   * - ``power_mw``
     - 19.873
     - 15.305 (-4.57 mW)
   * - Setup at slow
     - +0.164 ns
     - +0.342 ns
   * - Hold at slow, typical, fast
     - +0.138, +0.082, +0.045 ns
     - +0.078, +0.049, +0.022 ns
   * - ``clock_skew_ns``, ``clock_latency_ns``, ``clock_slew_ps``
     - 0.733, 2.184, 81.3
     - 0.668, 2.215, 105.0

The clock report of that database gives 2.341 mW of buffer internal power, 1.264 mW of wire switching (23.2 pF) and 0.381 mW of buffer-input switching. The power target was met. The builder had left two ``axil_clk`` nets with 32 and 16 loads, and the hold figures fell short of release 1.1's. The worst hold path at slow runs from ``scan_in[0]`` into a register behind ``u_line_assembler/gen_macro[3].u_read_gate``, a branch that extraction made 0.22 ns later than its estimate.

Changes: tree nets over 8 loads are split into groups, each behind a ``buf_8``, right after the builder, so that all their loads keep one level. The first repair round no longer repairs hold on the estimate. Later rounds repair hold on the extraction, and then give every endpoint whose slow-corner hold is under 0.15 ns, with at least 0.5 ns of setup slack, a ``buf_2`` in front of its pin.

Attempts 2 and 3: balancing again on the extraction, given up
---------------------------------------------------------------

Extraction made the register skew 0.54 to 0.56 ns, against 0.28 to 0.30 ns on the estimate, because branches whose wire runs round the macros arrive later than estimated. Two ways of balancing the branches again on each extraction were tried.

- Attempt 2 held each branch within 0.12 ns of the registers' mean arrival, and moved a late branch's head one level up the tree. It moved 23 heads in the second round and 20 in the third, and the skew went from 0.537 to 0.630 and then 0.624 ns, because a moved pin takes a trunk segment's wire.
- Attempt 3 took a late branch's balancing buffer out instead. It took out 23, and the skew went from 0.562 to 0.691 ns, since one buffer stage (0.15 to 0.3 ns at slow) is wider than the window. Taking buffers out of the database directly stopped the next repair (ORD-2018), and taking them out with ``remove_buffers`` stopped the incremental global route in the third round (GRT-0703).

The stage now balances on the estimate alone. On the extraction it only holds the macro leads within 0.40 to 0.80 ns, with a buffer in front of a macro's clock buffer or by moving that buffer one level up.

Attempt 4: repair on the extraction, one fanout miss
-----------------------------------------------------

Commit 800c638 split the wide tree nets after the builder, repaired hold only on the extraction, and mended short slow-corner hold at endpoints with 0.5 ns of setup slack. The stage ran in 1,452 s and its four rounds ended as follows (the stage's own extraction and timer):

::

   eco: round 2, before: setup 0.256 ns, hold -0.055 ns (slow -0.055 ns), core_clk skew 0.562 ns, macro leads 0.221 to 0.715 ns, 3 misses
   eco: 21 endpoints under 0.15 ns of slow hold delayed, 0 left for their setup
   eco: round 3, before: setup 0.135 ns, hold 0.012 ns (slow 0.012 ns), core_clk skew 0.705 ns, macro leads 0.668 to 0.739 ns, 3 misses
   eco: round 4, before: setup 0.254 ns, hold 0.057 ns (slow 0.124 ns), core_clk skew 0.706 ns, macro leads 0.666 to 0.739 ns, 1 misses
   eco: 5 endpoints under 0.15 ns of slow hold delayed, 4 left for their setup
   eco: after 4 rounds: setup 0.255 ns, hold 0.061 ns (slow 0.128 ns), core_clk skew 0.706 ns, macro leads 0.666 to 0.739 ns, 1 misses

The changed-instance report counted 1,389 cells removed and 1,313 added (1,037 tree, 237 hold, 23 electrical, 16 antenna), one resized, and no released cell moved. Sign-off failed on one fanout item:

::

   FAIL  electrical   13 of 19 items passed, 474 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_line_assembler/gen_macro[1].u_read_gate.gated_clk_r/X 11 (at most 8)

The sibling buffers for sinks across a macro had been hung on a parent net that was already full. Two rounds had also moved both clock pins of one macro up the tree, one level each, because both pins share one clock buffer.

Changes: a sibling goes behind the driver when the parent net is full, and the wide nets are split once more after the macros are hung. Each macro clock buffer is delayed or moved once a round. The slow-hold mending takes endpoints with 0.3 ns of setup slack, since a ``buf_2`` adds about 0.1 ns at the slow corner. A first version of the sibling fallback inserted the buffer with the resizer and stopped on the estimator after the moved drivers (EST-0104), so the fallback buffer is built in the database like the siblings.
