Release 1.2: clean rebuild of the four databases and their sign-off
====================================================================

``make signoff`` was run once in a fresh clone of commit d90d8ac, with an empty build folder and the lock folder beside the clone, so that sign-off compared the limits with the lock. The run cleaned the build folder and rebuilt the frozen database from the RTL with the installed kit. It then applied the kit update to a copy of the kit, ran the kit-update ECO on the frozen final database, the area-recovery ECO on the ECO database and the clock-tree ECO on the area-recovered database, and wrote the hand-off views of all four. It ran the project's own checks on all four, the four-state reset check, and the whole sign-off of the four configurations with ``--record``, which wrote the four rows of ``runs/signoff.csv``. The run began at 22:02 and ended at 00:06, 124 minutes on 8 threads a tool (four make jobs side by side after the frozen flow). Make ended with status 2, because the project's clock-tree check failed on the rebuilt-tree database (below); every other check passed.

::

   route: done in 976 s
   repair: done in 628 s
   eco_ban: done in 748 s
   eco_repair: done in 454 s
   area_ties: done in 514 s
   clock_rebuild: done in 1807 s
   SIGNOFF PASS fpr_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS fpr_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS fpr_engine_area: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS fpr_engine_clock: 30 passed; not applicable: rebuilt, levels, faults, record
   make[1]: *** [Makefile:299: checks_clock] Error 1
   make: *** [Makefile:318: signoff] Error 2
   exit 2

Releases 1.0 and 1.1 unchanged
------------------------------

The frozen, the ECO and the area-recovered final DEFs of this run are byte for byte those of the release 1.1 run r16, and their sign-off rows of ``runs/signoff.csv`` came out unchanged. ``runs/layout_frozen.png``, ``runs/layout_eco.png`` and ``runs/layout_area.png`` are r16's pictures; the area picture drawn again from this run's GDS is byte for byte the same.

Rebuilt-tree database
---------------------

The clock-tree ECO ran in 1,807 s. The same scripts had been run once on the working checkout's area-recovered database, whose DEF equals this run's but whose database file does not, and that run came out a little different (setup +0.313 against +0.315 ns and register skew 0.712 against 0.710 ns on the stage's own extraction, 222 against 221 hold cells). So the stage's result depends on the order of objects in its start database, not only on its content. The stage's own lines:

::

   eco: released tree: 1201 cells, 1132 sg13g2_buf_16, 9 sg13g2_buf_4, 59 sg13g2_buf_8, 1 sg13g2_buf_2
   eco: 1201 tree buffers and 188 dummy loads removed
   eco: tree: 12 buffers split tree nets over the fanout limit
   eco: 30 tree buffers moved to their loads across a macro, 14 siblings added for loads across
   eco: tree: 5 early sink nets delayed
   eco: 89 buffers balance the gated branches
   eco: 10 buffers bring axil_clk registers to 2.254 ns on average
   eco: new tree: 1037 cells, 828 sg13g2_buf_8, 209 sg13g2_buf_4
   eco: new tree, placement estimate: core_clk registers 2944, arrival 2.191 to 2.507 ns, mean 2.331 ns, skew 0.316 ns
   eco: new tree, placement estimate: axil_clk registers 230, arrival 2.344 to 2.472 ns, mean 2.399 ns, skew 0.127 ns
   eco: round 2, before: setup 0.288 ns, hold -0.025 ns (slow -0.025 ns), core_clk skew 0.555 ns, macro leads 0.231 to 0.721 ns, 3 misses
   eco: round 3, before: setup 0.168 ns, hold -0.008 ns (slow 0.000 ns), core_clk skew 0.704 ns, macro leads 0.668 to 0.745 ns, 3 misses
   eco: round 4, before: setup 0.315 ns, hold 0.049 ns (slow 0.131 ns), core_clk skew 0.710 ns, macro leads 0.663 to 0.746 ns, 2 misses
   eco: after 4 rounds: setup 0.315 ns, hold 0.053 ns (slow 0.151 ns), core_clk skew 0.710 ns, macro leads 0.663 to 0.746 ns, 0 misses
   eco: new tree, extracted: core_clk registers 2944, arrival 2.201 to 2.911 ns, mean 2.413 ns, skew 0.710 ns
   eco: new tree, extracted: axil_clk registers 230, arrival 2.333 to 2.453 ns, mean 2.383 ns, skew 0.120 ns

The changed-instance report against the area-recovered database (``make clock_changes``):

::

   changes: by kind and reason
              ban       setup        hold  electrical     antenna         tie  clock_tree       total  kind
                0           0         221          23          17           0        1037        1298  added
                0           0           0           0           0           0        1389        1389  removed
                0           1           0           0           0           0           0           1  resized
                0           0           0           0           0           0           0           0  moved
   changes: 2206 nets routed anew or changed, 399 nets of the start removed

The project's own checks on the rebuilt-tree database (the database paths in ``pin_table``'s line shown relative to the checkout; the check then printed them in full):

::

   banned_cells: PASS, no banned instance
   cell_count: PASS, 33687 placed cells against the ceiling of 64000
   tie_rule: sg13g2_tiehi    444 ties,  2854 loads,    3222.4 um2, largest fanout 8, farthest load 50.0 um
   tie_rule: sg13g2_tielo    406 ties,  2541 loads,    2946.6 um2, largest fanout 8, farthest load 50.0 um
   tie_rule: PASS
   hold_area: 442 hold buffers (0 delay cells), 4010 um2 of 514085 um2 of cells, 0.78%
   hold_area: PASS
   PASS lanes                  lane centres 311, 298, 443, 600 um from the notch corner, within 635.0 um
   check_floorplan: all items passed
   pin_table: 59 pins, build/clock/final.odb agrees with build/flow/final.odb
   clock_tree: core_clk slow  2944 registers, insertion delay 2.201 to 2.911 ns, mean 2.413 ns, skew 0.710 ns
   clock_tree: u_line_assembler/u_ram_0.u_macro/A_CLK leads the registers by 0.861 ns, outside 0.35 to 0.85 ns
   clock_tree: u_line_assembler/u_ram_1.u_macro/A_CLK leads the registers by 0.861 ns, outside 0.35 to 0.85 ns
   clock_tree: 12 macro clock pins lead the core registers by 0.778 to 0.861 ns at the slow corner
   clock_tree: 12 macro clock pins lead the core registers by 0.291 to 0.352 ns at the fast corner
   clock_tree: FAIL
   checks_clock: clock_tree failed
   scan_flush: PASS
   worst_paths: +0.413 port u_map_cache setup 6 - u_map_cache/u_store_gate.u_cell/GATE s_map_tvalid, input budget, logic depth 6
   worst_paths: +27.821 port u_register_file setup 13 - u_register_file/s_axil_rdata[9]$_DFFE_PP_/D s_axil_araddr[7], input budget, logic depth 13

Sign-off of the clock configuration, the end of its report:

::

   signoff 1.6d: fpr_engine_clock (block, ihp-sg13g2); logs in build/signoff/clock
   PASS  frozen       5 of 5 items passed, 91 s
   PASS  electrical   19 of 19 items passed, 156 s
   PASS  slack        39 of 39 items passed, 156 s
   PASS  clocks       16 of 16 items passed, 221 s
   PASS  gatesim      24 of 24 items passed, 248 s
   PASS  power        4 of 4 items passed, 265 s
   PASS  lvs          12 of 12 items passed, 384 s
   PASS  drc          3 of 3 items passed, 1766 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fpr_engine_clock: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check kept ports, pins, pin order, outline and logic against ``build/area/final.odb``. The clock network before and after, from ``make clock_report`` on this run's sign-off power and extraction, is in the README's section What the rebuilt tree saved. The clock network takes 4.707 mW against 9.171 mW (48.7% less) and the block 15.416 mW against 19.873 mW.

``make clock_report`` on this run's sign-off of the two configurations, the rebuilt-tree database:

::

     core_clk: deepest 14 buffers from the port to a register (0 gates on the way, register u_sequencer/strobe_start$_DFFE_PN0P_)
     buffer and inverter internal                               2.391
     switching, wire                                            1.312          24.019
     switching, buffer pins                                     0.389           7.996
     clock network                                              4.707          41.829
     all            143068  14328
     switching, buffer pins           0.123  (427 x 3.86 + 84 x 8.71 fF) x 0.05154 uW/fF
     switching, wire                  1.312  measured, kept

Not checked
-----------

Density rules are not judged by sign-off's DRC. No crosstalk analysis was run on the rebuilt clock nets. The commits after d90d8ac change documents, run records and pictures only.
