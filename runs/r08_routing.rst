Routing, the baseline channel and repair on extracted parasitics
================================================================

Overflow over the lower baseline macro
--------------------------------------

::

   violation type: Vertical congestion  ... comment: capacity:0 usage:1 overflow:1  (x 1560-2073, y 1040-1180)
   srcs: net:u_leakage/read_entry\[62\] net:clknet_4_12_0_u_leakage\/gen_queue\[1\].entry_clk ...

About 37 nets, half of them clock nets of the baseline prefetch queue, with pins both in the channel between the baseline macros and below the lower macro, were routed straight across it, where Metal2 to Metal4 have no capacity. The channel was closed at its right end (macros 1 um from the core edge), so the only way round was the left mouth, up to 700 um away. Global routing with the recommended adjustments (0.65, 0.5, 0.15, 0.15) stood at about 750 overflows after 80 iterations, a flat 0.3 at about 650, and a zero adjustment at the mouth did not remove them. The floorplan now leaves 40 um between the baselines and the core's right edge. Global routing then had no overflow (Metal2 43%, Metal3 44%, Metal4 17%, Metal5 18% used), for a placement slack that fell from +0.51 to +0.11 ns.

First routed runs
-----------------

Detailed routing was clean after four iterations (8,677, 2,153, 1,859, 73, 0 violations) in 10 minutes. The first sign-off of timing and layout on it:

::

   fail setup/func/slow_1p08V_125C: -0.73547 ns, u_line_assembler/slots_used[0]$_DFF_PN0_/Q to u_line_assembler/u_ram_1.u_macro/A_MEN; 7 of 7046 endpoints miss
   fail hold/func/slow_1p08V_125C: -0.069623 ns, u_map_cache/store_data[32]$_DFF_P_/Q to u_map_cache/u_ram_1.u_macro/A_DIN[0]
   fail slew/func/typ_1p20V_25C: 222.86 ps (at most 150), u_leakage/gen_queue[1].entry_data[60]$_DFF_P_/CLK; 8 of 3174 pins over

Nets of the line assembler with pins on both sides of a line-buffer macro run round its end, and extraction gave them two to three times the global-route estimate (24 fF at placement, 58 fF at global route, 119 fF extracted on one DOUT net), so weak gates reached 1.9 to 3 ns of slew that the repair never saw. A queue clock buffer had been legalized into the baseline channel with its sinks below the macro, antenna repair did not run after detailed routing, and the map cache's lead met a hold margin of only 0.05 ns. The next run added antenna repair after detailed routing, a hold margin of 0.1 ns, slew and capacitance margins in the repair at global route, and a local buffer for clock nets whose sinks lie past a macro. Its setup got worse (-1.58 ns on the same path, see the first whole sign-off run), because the repair still worked on estimated wires.

Repair on extracted parasitics
------------------------------

A repair stage now follows detailed routing. It extracts the routed design with OpenRCX and the kit's rules in a session of its own, scales the capacitance by 1.12 and 0.88 for the slow and fast corners as sign-off does (370.34 pF at slow in both), removes fill, repairs design, setup and hold in an incremental global route, removes the wires of every net whose pins changed or moved, routes again, repeats antenna repair and fills again. Before it, the routing repair holds every net to 0.6 ns of slew (set in the routing stage only, not in the sign-off constraints). Clock nets over a fanout of 8 are split there too.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS slow
     - Hold WNS slow / fast
     - Electrical misses at slow
     - Cell area (um2)
   * - First route
     - -0.735 ns
     - -0.070 / n.a. ns
     - 71 slew, 56 capacitance
     - 532,031
   * - Margins, antenna loop
     - -1.580 ns
     - -0.023 / -0.002 ns
     - 25 slew, 13 capacitance
     - 539,606
   * - Extracted repair
     - +0.114 ns
     - +0.141 / +0.056 ns
     - 35 slew, 9 capacitance, 1 fanout
     - 557,090
   * - Extracted repair, clock fanout split (final database)
     - +0.112 ns
     - +0.148 / +0.058 ns
     - 50 slew (SRAM DIN)
     - 557,576

Figures are from ``signoff run --only timing,layout`` on each final database. On the last one every timing and layout check passes except the SRAM data inputs' slew: 50 pins over the macros' 0.595 ns at slow (worst 0.869 ns, ``u_leakage/u_ram_0`` B_DIN[21]) and 4 at typical. A second extraction-and-repair round, or a tighter slew goal on macro inputs, is the next step.

The final database was made before a last change of the tree stage, which now takes macro taps only from buffers that the clock reaches through buffers alone, and skips the tree builder's dummy loads. That version ran once through the tree stage (leads 0.56 to 0.72 ns, setup +0.02 and hold +0.10 ns there) but not through routing.
