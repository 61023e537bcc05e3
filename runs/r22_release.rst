Release 1.2.1: clean rebuild with the one-corner hold check and the spare hold buffers removed
==============================================================================================

``make signoff`` was run once in a fresh clone of commit d2d8049, with an empty build folder and the lock folder beside the clone, so that sign-off compared the limits with the lock. The run cleaned the build folder and rebuilt the frozen database from the RTL with the installed kit. It then applied the kit update to a copy of the kit, ran the kit-update ECO on the frozen final database, the area-recovery ECO on the ECO database and the clock-tree ECO on the area-recovered database (its repair rounds, then the removal of spare hold buffers in a session of its own), and wrote the hand-off views of all four. It ran the project's own checks on all four, the four-state reset check, and the whole sign-off of the four configurations with ``--record``, which wrote the four rows of ``runs/signoff.csv``. The run began at 09:29 and ended at 11:43, 134 minutes on 8 threads a tool (four make jobs side by side after the frozen flow; a CI dry run and scratch runs of the clock-tree ECO shared the machine for part of it). Make ended with status 0.

::

   route: done in 899 s
   repair: done in 558 s
   eco_ban: done in 717 s
   eco_repair: done in 465 s
   area_ties: done in 442 s
   clock_rebuild: done in 2537 s
   SIGNOFF PASS fpr_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS fpr_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS fpr_engine_area: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS fpr_engine_clock: 30 passed; not applicable: rebuilt, levels, faults, record
   exit 0

This run supersedes run r20 (commit 67cfb7a) as release 1.2.1: r20 missed two of the release's targets (521 hold buffers against 442, and +0.058 ns of fast-corner hold against +0.060 ns), and this run meets them.

Releases 1.0 and 1.1 unchanged
------------------------------

The frozen, the ECO and the area-recovered final DEFs of this run are byte for byte those of run r20, which were r18's and r16's, and their sign-off rows of ``runs/signoff.csv`` came out unchanged.

Rebuilt-tree database
---------------------

The clock-tree ECO ran in 2537 s. The tree came out as in r20; its repair rounds and the removal step, with the one-corner hold checks (macro leads and skew measured as the clock-tree check measures them, on the stage's extraction):

::

   eco: 1201 tree buffers and 188 dummy loads removed
   eco: new tree: 1029 cells, 829 sg13g2_buf_8, 119 sg13g2_buf_4, 81 sg13g2_buf_2
   eco: new tree, placement estimate: core_clk registers 2944, arrival 2.267 to 2.627 ns, mean 2.405 ns, skew 0.360 ns
   eco: round 2, before: setup 0.369 ns, hold -0.038 ns (slow 0.001 ns), core_clk skew 0.468 ns, macro leads 0.468 to 0.602 ns, 0 one-corner hold ends, 4 misses
   eco: hold: 237 added, 0 removed, 0 resized, 0 moved
   eco: corner_hold: fast: 18 endpoints under 0.062 ns of hold, worst 0.0516 ns
   eco: corner_hold: typ: 1 endpoints under 0.103 ns of hold, worst 0.1026 ns
   eco: round 3, before: setup 0.582 ns, hold 0.055 ns (slow 0.159 ns), core_clk skew 0.422 ns, macro leads 0.465 to 0.603 ns, 19 one-corner hold ends, 21 misses
   eco: 10 endpoints under their one-corner hold floor delayed, 0 left for their setup or the repair
   eco: hold: 19 added, 0 removed, 0 resized, 0 moved
   eco: corner_hold: fast: 5 endpoints under 0.062 ns of hold, worst 0.0433 ns
   eco: round 4, before: setup 0.582 ns, hold 0.043 ns (slow 0.163 ns), core_clk skew 0.461 ns, macro leads 0.465 to 0.602 ns, 5 one-corner hold ends, 7 misses
   eco: hold: 4 added, 0 removed, 0 resized, 0 moved
   eco: corner_hold: fast: 0 endpoints under 0.062 ns of hold, worst 0.0622 ns
   eco: corner_hold: typ: 0 endpoints under 0.103 ns of hold, worst 0.1032 ns
   eco: round 5, before: setup 0.582 ns, hold 0.062 ns (slow 0.163 ns), core_clk skew 0.420 ns, macro leads 0.465 to 0.602 ns, 0 one-corner hold ends, 0 misses
   eco: new tree, last placement estimate: core_clk registers 2944, arrival 2.267 to 2.627 ns, mean 2.405 ns, skew 0.360 ns
   eco: new tree, extracted: core_clk registers 2944, arrival 2.076 to 2.496 ns, mean 2.262 ns, skew 0.420 ns
   eco: spare hold buffers: start from 3_rounds.odb
   eco: 124 of 269 released hold buffers spare and removed
   eco: corner_hold: fast: 2 endpoints under 0.062 ns of hold, worst 0.0582 ns
   eco: spare hold buffers, after 4_spare_1: setup 0.574 ns, hold 0.058 ns (slow 0.165 ns), core_clk skew 0.417 ns, macro leads 0.465 to 0.602 ns, 2 one-corner hold ends, 3 misses
   eco: hold: 3 added, 0 removed, 0 resized, 0 moved
   eco: corner_hold: fast: 0 endpoints under 0.062 ns of hold, worst 0.0625 ns
   eco: corner_hold: typ: 0 endpoints under 0.103 ns of hold, worst 0.1032 ns
   eco: spare hold buffers, after 4_spare_2: setup 0.574 ns, hold 0.062 ns (slow 0.165 ns), core_clk skew 0.417 ns, macro leads 0.465 to 0.602 ns, 0 one-corner hold ends, 0 misses

Round 3's repair lowered two-corner hold to +0.043 ns and raised the skew to 0.461 ns on round 4's extraction; round 4 repaired both, and no branch was delayed on extraction. As in r20, five steps made four tree buffers stronger: ``clkbuf_detour_r0``, ``r1`` and ``r2`` (``buf_4`` to ``buf_8``, ``r2`` on to ``buf_16``) and one gated tree buffer of the ``u_line_assembler`` read-gate branch ``gen_macro[1]`` (``buf_8`` to ``buf_16``). The stage's last estimate (0.360 ns) and its last extraction (0.417 ns) agree on the register skew within 0.06 ns.

The changed-instance report against the area-recovered database (``make clock_changes``):

::

   changes: by kind and reason
              ban       setup        hold  electrical     antenna         tie  clock_tree       total  kind
                0           0         263          25          12           0        1029        1329  added
                0           0         124           0           0           0        1389        1513  removed
                0           1           0           0           0           0           0           1  resized
                0           0           0           0           0           0           0           0  moved
   changes: 2610 nets routed anew or changed, 522 nets of the start removed

The project's own checks on the rebuilt-tree database:

::

   banned_cells: PASS, no banned instance
   cell_count: PASS, 33594 placed cells against the ceiling of 64000
   tie_rule: sg13g2_tiehi    444 ties,  2854 loads,    3222.4 um2, largest fanout 8, farthest load 50.0 um
   tie_rule: sg13g2_tielo    406 ties,  2541 loads,    2946.6 um2, largest fanout 8, farthest load 50.0 um
   tie_rule: PASS
   hold_area: 408 hold buffers (0 delay cells), 3701 um2 of 512936 um2 of cells, 0.72%
   hold_area: PASS
   PASS lanes                  lane centres 311, 299, 443, 600 um from the notch corner, within 635.0 um
   check_floorplan: all items passed
   pin_table: 59 pins, build/clock/final.odb agrees with build/flow/final.odb
   clock_tree: core_clk slow  2944 registers, insertion delay 2.078 to 2.495 ns, mean 2.262 ns, skew 0.417 ns
   clock_tree: core_clk fast  2944 registers, insertion delay 0.833 to 1.028 ns, mean 0.908 ns, skew 0.195 ns
   clock_tree: axil_clk mean arrival +0.118 ns from core_clk's at the slow corner
   clock_tree: 12 macro clock pins lead the core registers by 0.465 to 0.602 ns at the slow corner
   clock_tree: 12 macro clock pins lead the core registers by 0.202 to 0.259 ns at the fast corner
   clock_tree: PASS
   scan_flush: PASS
   worst_paths:   +0.575 port               u_line_assembler   setup         12      -  u_line_assembler/fifo_count[2]$_DFF_PN0_/D           m_img_tready, input budget, logic depth 12
   worst_paths:  +27.857 port               u_register_file    setup         13      -  u_register_file/s_axil_rdata[9]$_DFFE_PP_/D          s_axil_araddr[7], input budget, logic depth 13
   worst_paths:   +0.062 port               u_map_cache        hold           3      -  u_map_cache/store_data[23]$_DFF_P_/D                 s_map_tdata[23], input budget, logic depth 3

The 408 hold buffers are the 269 released ones less the 124 removed, and the 263 that the stage added: 248 from the resizer's hold repair, 4 slow-corner mends and 11 one-corner mends (10 in round 3 and 1 in the removal step).

Sign-off of the clock configuration, the end of its report:

::

   signoff 1.6d: fpr_engine_clock (block, ihp-sg13g2); logs in build/signoff/clock
   PASS  slack        39 of 39 items passed, 146 s
   PASS  clocks       16 of 16 items passed, 203 s
   PASS  frozen       5 of 5 items passed, 236 s
   PASS  gatesim      24 of 24 items passed, 247 s
   PASS  power        4 of 4 items passed, 254 s
   PASS  ir           2 of 2 items passed, 371 s
   PASS  lvs          12 of 12 items passed, 389 s
   PASS  drc          3 of 3 items passed, 1890 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fpr_engine_clock: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check kept ports, pins, pin order, outline and logic against ``build/area/final.odb``. Sign-off's figures of the clock configuration, with release 1.2's (r18) in brackets: clock-network power 4.448 mW (4.707) and 15.166 mW in all (15.416); setup +0.575, +1.816 and +2.531 ns at slow, typical and fast (+0.413, +1.731, +2.463); hold +0.165, +0.103 and +0.062 ns (+0.151, +0.101, +0.060); shift mode +27.86 ns setup and +0.062 ns hold; register skew 0.398 ns (0.676), insertion delay 2.266 ns, clock slew 126 ps, port skew 0.199 ns; 33,594 placed cells and 512,936 um2 of cells; IR drop 0.10%. Sign-off counts 1,317 cells added, 1,513 removed, 1 resized, 0 moved and 3,119 nets rerouted.

``make clock_report`` on this run's sign-off, the rebuilt-tree database: 830 ``buf_8``, 116 ``buf_4``, 81 ``buf_2`` and 2 ``buf_16`` in the tree, 141,806 um of clock wire, 14 buffers from the ``core_clk`` port to the deepest register, 4.448 mW in the clock network.

Repeating the stage
-------------------

The same code ran once before the release, in a scratch folder at 8 threads, from the working checkout's area-recovered database, whose DEF equals this run's but whose database file does not (run record r21). Its rounds and removal step took other turns (15 fast-corner endpoints under the floor after round 2 against this run's 18, and 4 buffers in the removal step's mend against 3) and ended at setup 0.575 ns, +0.0621 ns at the fast corner alone, +0.1040 ns at the typical corner alone and a register skew of 0.405 ns on the stage's extraction, against this run's 0.574 ns, +0.0625, +0.1032 and 0.417 ns; it was not signed off. Each run checks its own final extraction at each corner alone, so the fast and typical targets hold for each rebuild as the stage measures them; run r21 found sign-off's timing checks within 0.1 ps of the stage's one-corner figure on the same database.

Not checked
-----------

Density rules are not judged by sign-off's DRC. No crosstalk analysis was run on the rebuilt clock nets. The commits after d2d8049 change documents, run records and pictures only.
