Release 1.2.1, first build (superseded by r22): clean rebuild of the four databases and their sign-off
======================================================================================================

This build missed two of the release's targets (hold buffers and fast-corner hold, below). Run record r22, a clean build of commit d2d8049, superseded it as release 1.2.1.

``make signoff`` was run once in a fresh clone of commit 67cfb7a, with an empty build folder and the lock folder beside the clone, so that sign-off compared the limits with the lock. The run cleaned the build folder and rebuilt the frozen database from the RTL with the installed kit. It then applied the kit update to a copy of the kit, ran the kit-update ECO on the frozen final database, the area-recovery ECO on the ECO database and the clock-tree ECO on the area-recovered database, and wrote the hand-off views of all four. It ran the project's own checks on all four, the four-state reset check, and the whole sign-off of the four configurations with ``--record``, which wrote the four rows of ``runs/signoff.csv``. The run began at 05:12 and ended at 07:45, 153 minutes on 8 threads a tool (four make jobs side by side after the frozen flow; two scratch runs of the clock-tree ECO and a working-checkout sign-off shared the machine for part of it). Make ended with status 0.

::

   route: done in 1042 s
   repair: done in 665 s
   eco_ban: done in 973 s
   eco_repair: done in 456 s
   area_ties: done in 702 s
   clock_rebuild: done in 2769 s
   SIGNOFF PASS fpr_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS fpr_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS fpr_engine_area: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS fpr_engine_clock: 30 passed; not applicable: rebuilt, levels, faults, record
   exit 0

Releases 1.0 and 1.1 unchanged
------------------------------

The frozen, the ECO and the area-recovered final DEFs of this run are byte for byte those of the release 1.2 run r18, which were r16's, and their sign-off rows of ``runs/signoff.csv`` came out unchanged.

Rebuilt-tree database
---------------------

The clock-tree ECO ran in 2769 s. Its own lines, the tree and the repair rounds (macro leads and skew measured as the clock-tree check measures them, on the stage's extraction):

::

   eco: 1201 tree buffers and 188 dummy loads removed
   eco: tree: 12 buffers split tree nets over the fanout limit
   eco: 28 tree buffers moved to their loads across a macro, 13 siblings added for loads across
   eco: tree: 5 early sink nets delayed
   eco: 80 buffers balance the gated branches
   eco: 10 buffers bring axil_clk registers to 2.283 ns on average
   eco: core_clk registers at 2.386 ns on average, late arrival
   eco: new tree: 1029 cells, 829 sg13g2_buf_8, 119 sg13g2_buf_4, 81 sg13g2_buf_2
   eco: new tree, placement estimate: core_clk registers 2944, arrival 2.267 to 2.627 ns, mean 2.405 ns, skew 0.360 ns
   eco: round 2, before: setup 0.370 ns, hold -0.038 ns (slow 0.002 ns), core_clk skew 0.468 ns, macro leads 0.468 to 0.602 ns, 4 misses
   eco: round 2: 2 slow tree buffers given the next drive strength
   eco: hold: 238 added, 0 removed, 0 resized, 0 moved
   eco: round 3, before: setup 0.582 ns, hold 0.054 ns (slow 0.159 ns), core_clk skew 0.422 ns, macro leads 0.464 to 0.603 ns, 2 misses
   eco: round 3: 2 slow tree buffers given the next drive strength
   eco: round 4, before: setup 0.581 ns, hold 0.051 ns (slow 0.163 ns), core_clk skew 0.413 ns, macro leads 0.465 to 0.603 ns, 1 misses
   eco: round 4: 1 slow tree buffers given the next drive strength
   eco: after 4 rounds: setup 0.581 ns, hold 0.061 ns (slow 0.163 ns), core_clk skew 0.401 ns, macro leads 0.465 to 0.603 ns, 0 misses
   eco: new tree, last placement estimate: core_clk registers 2944, arrival 2.267 to 2.627 ns, mean 2.405 ns, skew 0.360 ns
   eco: new tree, extracted: core_clk registers 2944, arrival 2.077 to 2.477 ns, mean 2.262 ns, skew 0.401 ns

No branch was delayed on extraction: after the stronger buffers the skew never exceeded 0.45 ns. Five steps made four buffers stronger: the detour buffers ``clkbuf_detour_r0``, ``r1`` and ``r2`` (``buf_4`` to ``buf_8``, and ``r2`` on to ``buf_16``), whose input wires run round a macro, and one gated tree buffer of the ``u_line_assembler`` read-gate branch ``gen_macro[1]`` (``buf_8`` to ``buf_16``); each took 0.05 to 0.09 ns longer on extraction than on the estimate. The last estimate and the extraction agree on the skew within 0.041 ns. ``make clock_paths`` on this run's databases: the latest ten register clock pins arrive at 2.461 to 2.477 ns on extraction, within 0.15 ns of their estimate, their cell delays agree with the estimate (+0.001 ns over their paths) and their wire delays come 0.087 ns under it, since the estimate takes the long Metal4 and Metal5 trunks at the clock nets' mean capacitance.

The changed-instance report against the area-recovered database (``make clock_changes``):

::

   changes: by kind and reason
              ban       setup        hold  electrical     antenna         tie  clock_tree       total  kind
                0           0         252          25          11           0        1029        1317  added
                0           0           0           0           0           0        1389        1389  removed
                0           1           0           0           0           0           0           1  resized
                0           0           0           0           0           0           0           0  moved
   changes: 2269 nets routed anew or changed, 398 nets of the start removed

The project's own checks on the rebuilt-tree database:

::

   banned_cells: PASS, no banned instance
   cell_count: PASS, 33706 placed cells against the ceiling of 64000
   tie_rule: sg13g2_tiehi    444 ties,  2854 loads,    3222.4 um2, largest fanout 8, farthest load 50.0 um
   tie_rule: sg13g2_tielo    406 ties,  2541 loads,    2946.6 um2, largest fanout 8, farthest load 50.0 um
   tie_rule: PASS
   hold_area: 517 hold buffers (0 delay cells), 4690 um2 of 513956 um2 of cells, 0.91%
   hold_area: PASS
   PASS lanes                  lane centres 311, 299, 443, 600 um from the notch corner, within 635.0 um
   check_floorplan: all items passed
   pin_table: 59 pins, build/clock/final.odb agrees with build/flow/final.odb
   clock_tree: core_clk slow  2944 registers, insertion delay 2.077 to 2.477 ns, mean 2.262 ns, skew 0.401 ns
   clock_tree: core_clk fast  2944 registers, insertion delay 0.833 to 1.025 ns, mean 0.909 ns, skew 0.192 ns
   clock_tree: 12 macro clock pins lead the core registers by 0.465 to 0.603 ns at the slow corner
   clock_tree: 12 macro clock pins lead the core registers by 0.203 to 0.259 ns at the fast corner
   clock_tree: PASS
   scan_flush: PASS
   worst_paths:   +0.578 port               u_line_assembler   setup         12      -  u_line_assembler/fifo_count[2]$_DFF_PN0_/D           m_img_tready, input budget, logic depth 12
   worst_paths:   +0.058 port               u_map_cache        hold           3      -  u_map_cache/store_data[25]$_DFF_P_/D                 s_map_tdata[25], input budget, logic depth 3

Sign-off of the clock configuration, the end of its report:

::

   signoff 1.6d: fpr_engine_clock (block, ihp-sg13g2); logs in build/signoff/clock
   PASS  frozen       5 of 5 items passed, 114 s
   PASS  electrical   19 of 19 items passed, 191 s
   PASS  slack        39 of 39 items passed, 198 s
   PASS  clocks       16 of 16 items passed, 262 s
   PASS  gatesim      24 of 24 items passed, 271 s
   PASS  power        4 of 4 items passed, 281 s
   PASS  lvs          12 of 12 items passed, 392 s
   PASS  drc          3 of 3 items passed, 1882 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fpr_engine_clock: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check kept ports, pins, pin order, outline and logic against ``build/area/final.odb``. Sign-off's figures of the clock configuration: clock-network power 4.448 mW (release 1.2: 4.707) and 15.168 mW in all (15.416); setup +0.578, +1.818 and +2.532 ns at slow, typical and fast (+0.413, +1.731, +2.463); hold +0.163, +0.103 and +0.058 ns (+0.151, +0.101, +0.060); shift mode +27.85 ns setup and +0.058 ns hold; register skew 0.382 ns (0.676), insertion delay 2.271 ns, clock slew 126 ps, port skew 0.192 ns; 33,706 placed cells and 513,956 um2 of cells; IR drop 0.10%. Sign-off counts 1,306 cells added, 1,389 removed, 1 resized, 0 moved and 2,651 nets rerouted. The fast-corner hold is 2 ps under release 1.2's, on the input-port path ``s_map_tdata[25]`` to ``u_map_cache/store_data[25]`` (the project's worst-path report reads the same +0.058 ns; the stage's last line read +0.061 ns), and ``hold_area`` counts 517 hold buffers against 442: the two targets of the release that are missed.

``make clock_report`` on this run's sign-off of the two configurations, the rebuilt-tree database:

::

     core_clk: deepest 14 buffers from the port to a register (0 gates on the way, register u_sequencer/strobe_start$_DFFE_PN0P_)
     axil_clk: deepest 18 buffers from the port to a register (0 gates on the way, register u_register_file/w_strobe[3]$_DFFE_PP_)
     buffer and inverter internal                               2.215
     switching, wire                                            1.251          23.744
     switching, buffer pins                                     0.370           7.905
     clock network                                              4.448          41.451
     switching, buffer pins           0.119  (426 x 3.86 + 84 x 8.71 fF) x 0.05004 uW/fF
     switching, wire                  1.251  measured, kept

Repeating the stage
-------------------

- **Twice from one database.** The same commit's clock-tree ECO ran a second time, in a scratch folder at 8 threads, from this run's own area-recovered database file, while this run's stage ran. Its tree database, its first three round databases and its final database write DEFs byte for byte equal to this run's (round 4's was not compared).
- **From another database with the same DEF.** It ran once more from the working checkout's area-recovered database, whose DEF equals this run's but whose database file does not (run record r19, attempt 6). Its tree database writes the same DEF as this run's; round 1's routes differ (415 sorted DEF lines), and the final DEFs differ in 2,824 sorted lines. Its sign-off figures (r19) lie within 0.4 ps of this run's for setup, 2.3 ps for fast-corner hold (+0.060 against +0.058 ns), 1.2 ps for skew and 0.002 mW for power. The README gives the rebuilt-tree figures with that spread.

The fast-corner hold miss
-------------------------

After the run, the one path under release 1.2's +0.060 ns was timed on this run's final database and extraction in two ways. With the fast corner alone and the constraints read after the parasitics, as sign-off and the project's worst-path report time it, the input budget of ``s_map_tdata[25]`` counts from a clock arrival of 0.8222 ns and the hold slack is +0.0581 ns, with the functional and with the flow constraints alike. With both corners loaded, as the stage times it, the budget counts from 0.8251 ns and the slack is +0.0610 ns. So the stage reads input-port hold 2.9 ps better than sign-off, and its repair to 0.060 ns left this path 2 ps short. Repairing the port paths in a session with the fast corner alone, or with 3 ps more margin, would close it; the release was not run again.

Not checked
-----------

Density rules are not judged by sign-off's DRC. No crosstalk analysis was run on the rebuilt clock nets. The commits after 67cfb7a change documents, run records and pictures only.
