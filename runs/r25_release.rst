Release 1.2.2: the control-reset layout
=======================================

The control reset's mend (commit 9ef4c5a) changes the RTL of the sequencer and the register file, so the frozen database was laid out again from the RTL, and the kit-update, area-recovery and clock-tree ECOs were run again on it. The outline, the pins and their order, the macros' places and every flow setting stayed as in release 1.2.1.

How the run went
----------------

``make signoff`` was started in a fresh clone of commit 45dbe84, with an empty build folder and the lock folder beside the clone, at 03:19. It built the frozen database (synthesis 38 s, global placement 93 s, routing 1320 s, repair 1271 s, final 65 s) and signed it off, and ran the kit-update ECO and the area recovery. Two stages failed on the new layout:

- The kit-update repair ended at -0.286 ns of setup at the slow corner after its three rounds, and the ECO database's sign-off recorded -0.285 ns.
- The area-recovered database failed its own tie rule on two loads, and its sign-off failed the frozen check, because the committed list of removed ties named the ties of release 1.2.1's layout. It also inherited the ECO database's setup miss (-0.383 ns).

The clock-tree ECO and the area-recovered sign-off were stopped there. Commits 0f62d2d, b18c28d and 506b634 mend both stages, and eb8cf94 writes the new list of removed and moved ties (``make area_except``). The same clone was brought to each commit, and make ran again from the kit-update repair. Make kept the frozen flow, the kit update and the ban step (``inputs unchanged``), whose inputs these commits do not touch, so their results are those of the first part of the run. The frozen database's sign-off and own checks are those of the first part too.

Frozen database
---------------

Sign-off of the frozen configuration, in the first part of the run:

::

   PASS  slack        39 of 39 items passed, 363 s
   PASS  drc          3 of 3 items passed, 2745 s
   SIGNOFF PASS fpr_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.043, +1.507 and +2.318 ns at the slow, typical and fast corners (release 1.2.1: +0.041, +1.498, +2.302); hold +0.088, +0.078 and +0.052 ns (+0.107, +0.065, +0.038); shift mode +27.71 ns setup and +0.052 ns hold. 37,359 placed cells and 558,950 um2 of cells (37,187 and 558,676), 28,560 synthesized cells (28,467), 19.378 mW at the workload (19.451), IR drop 0.104%, register skew 0.769 ns, clock slew 88 ps. Line and branch coverage 99.6% and 98.7%, mutants 29 of 30 and 18 of 20 in control logic, 524 cycles a row and 10 cycles to ``gate_settle_ext`` (bench ``test=workload``).

The project's own checks on the frozen database:

::

   PASS lanes                  lane centres 313, 319, 438, 605 um from the notch corner, within 635.0 um
   check_floorplan: all items passed
   cell_count: PASS, 37359 placed cells against the ceiling of 64000
   hold_area: 562 hold buffers (560 delay cells), 9192 um2 of 558950 um2 of cells, 1.64%
   clock_tree: core_clk slow  2946 registers, insertion delay 1.878 to 2.685 ns, mean 2.146 ns, skew 0.807 ns
   clock_tree: 12 macro clock pins lead the core registers by 0.530 to 0.791 ns at the slow corner
   clock_tree: PASS
   scan_flush: PASS
   pin_table: 59 pins, build/flow/final.odb agrees with doc/integration.rst
   clear_paths: +2.813 ns worst setup slack over 236 core_clk endpoints, at u_sequencer/gen_count_gate[0].u_gate.u_cell/GATE
   clear_paths: +0.586 ns worst hold slack over 236 core_clk endpoints, at u_sequencer/cfg_ext_cycles[1]$_DFF_P_/D
   worst_paths:   +0.043 u_leakage          u_leakage          setup         32 +0.516  u_leakage/outcome_zero[1]$_DFF_P_/D                  u_leakage/gen_filter[1].u_filter.sum[4]$_DFF_P_/Q, clock skew 0.52 ns
   worst_paths:   +0.052 u_map_cache        u_map_cache        hold           1 -0.178  u_map_cache/u_ram_0.u_macro/A_DIN[19]                u_map_cache/store_data[19]$_DFF_P_/Q, SRAM hold

The control reset's own checks ran in the same make call and passed: ``make control_reset`` (seven cases, ``CONTROL RESET PASS``), ``make reset_paths`` (15 endpoints, all allowed) and ``make reset_xcheck`` (``XCHECK PASS``).

Kit-update repair: the slow drivers
-----------------------------------

At commit 45dbe84 the repair's first round started at -0.556 ns of setup at the slow corner, on the leakage estimator's path from ``gen_filter[1].u_filter`` to ``outcome_zero[1]`` (+0.043 ns in the frozen database, where the capture clock runs 0.52 ns early). The resizer resized one cell and reported +0.327 ns; the next extraction read -0.286 ns, and the resizer's later rounds reported no setup miss. On the second round's database, with the repair's own settings, OpenSTA gave the worst slack as follows (a scratch session, not a stage of the run):

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Worst setup slack
   * - Extraction with the updated rules
     - -0.286 ns
   * - Placement estimate (``estimate_parasitics -placement``)
     - +0.337 ns
   * - Extraction, then the resizer's setup repair, which estimates the nets that it changes
     - +0.228 ns

The extracted path carried 137 fF on an ``a21o_1`` (0.87 ns of slew, 0.82 ns of delay) and 56 fF on a ``nand3_1`` (1.06 ns), where the estimate gave 68 and 42 fF. The resizer estimates each net that it changes from placement, so it took the path for mended. Each round now first gives every combinational cell on a path under 0.05 ns of extracted slack, whose extracted output slew exceeds 0.3 ns, the next stronger cell of its kind (``eco/slow_drivers.tcl``). In the scratch session that took the worst slack from -0.286 to +0.328 ns before any new extraction. In the stage:

::

   repair: round 1, before: setup -0.556 ns, hold -0.304 ns, 0 slew and 0 capacitance misses
   eco: slow drivers: u_leakage/_23133_ sg13g2_nor2_1 to sg13g2_nor2_2 (output slew 0.841 ns)
   eco: slow drivers: u_leakage/_26350_ sg13g2_a21o_1 to sg13g2_a21o_2 (output slew 0.865 ns)
   eco: slow drivers: u_leakage/_26268_ sg13g2_nand2_1 to sg13g2_nand2_2 (output slew 0.459 ns)
   eco: slow drivers: u_leakage/_26131_ sg13g2_nor2_1 to sg13g2_nor2_2 (output slew 0.408 ns)
   eco: slow drivers: 4 cells made stronger on 1 paths under 0.05 ns
   repair: round 2, before: setup 0.328 ns, hold 0.020 ns, 0 slew and 0 capacitance misses

The first fix swapped the cells with odb while the estimator held its state, and the next repair stopped with EST-0104 (commit b18c28d reads the parasitics again after a swap, as the clock-tree ECO does). The second recorded a swap and the move of its legalization as one change, and the changed-instance report failed on two moves without a reason (commit 506b634 records them apart, as the ban step does). Neither changed the database.

Area recovery: loads beyond 50 um
---------------------------------

At commit 45dbe84 the grouping left two loads beyond the bound, and the tie check failed on the area-recovered database:

::

   tie_rule: FAIL, u_map_cache/u_ram_1.u_macro_3854 reaches u_map_cache/u_ram_1.u_macro/A_BM[24] over 66.5 um
   tie_rule: FAIL, u_leakage/u_ram_0.u_macro_126 reaches u_leakage/u_ram_0.u_macro/B_BIST_CLK over 92.0 um

The BIST clock tie stayed as released by rule, and the frozen flow had legalized it 92 um from its pin. ``A_BM[24]`` had ties within reach, but the greedy grouping had filled each of them first. The grouping now reserves the own tie of a load that no tie reaches, or that the grouping leaves, and groups again, and the stage moves each reserved tie onto its load's pin and legalizes it with every other cell locked. A BIST clock tie beyond the bound moves the same way. The moved ties join the removed ones in the area configuration's frozen exceptions. On the ECO database of commit 506b634:

::

   tie_groups: sg13g2_tiehi: 2855 ties, 2855 loads, 443 kept, 2412 removed, largest group 8, farthest load 49887 dbu on a tie that stays, 2 loads on 2 ties to move (0 that no tie reaches, the others left by full ties)
   tie_groups: sg13g2_tielo: 2514 ties, 2514 loads, 388 kept, 2126 removed, largest group 8, farthest load 49918 dbu on a tie that stays, 0 loads on 0 ties to move (0 that no tie reaches, the others left by full ties)
   eco: 3 loads that no tie with room reaches within the bound, on 3 ties to move (1 on SRAM clock pins)
   eco: u_map_cache/u_ram_1.u_macro_3853 moved to 40.31 um from u_map_cache/u_ram_1.u_macro/A_BM[23]
   eco: u_map_cache/u_ram_1.u_macro_3854 moved to 49.745 um from u_map_cache/u_ram_1.u_macro/A_BM[24]
   eco: u_leakage/u_ram_0.u_macro_126 moved to 16.039 um from u_leakage/u_ram_0.u_macro/B_BIST_CLK
   eco: tie: 0 added, 4538 removed, 0 resized, 3 moved
   repair: after sharing: setup 0.327 ns, hold 0.020 ns, 0 slew and 0 capacitance misses

The tie of ``A_BM[24]`` found its nearest free site 49.7 um from the pin, within the bound by 0.3 um, because the rows beside the map cache's pins are full.

ECO and area-recovered sign-off
-------------------------------

In the second part of the run (``make -k -j4 -Otarget signoff_eco checks_eco signoff_area checks_area signoff_clock checks_clock`` at commit 506b634):

::

   PASS  slack        39 of 39 items passed, 453 s
   PASS  frozen       4 of 4 items passed, 366 s
   PASS  drc          3 of 3 items passed, 3755 s
   SIGNOFF PASS fpr_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  slack        39 of 39 items passed, 290 s
   PASS  frozen       8 of 8 items passed, 745 s
           note: placement: frozen.except allows 4541 changes
   PASS  drc          3 of 3 items passed, 3721 s
   SIGNOFF PASS fpr_engine_area: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check of the area-recovered configuration kept ports, pins, pin order, outline, clock tree, placement and logic against the ECO database, with the 4,538 removed and the 3 moved ties excepted by name; the moved BIST clock tie is among them.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO (release 1.2.1, r22)
     - Area-recovered (release 1.2.1, r22)
   * - Setup at slow, typical, fast
     - +0.282, +1.624, +2.366 ns (+0.160, +1.578, +2.329)
     - +0.285, +1.626, +2.367 ns (+0.164, +1.582, +2.330)
   * - Hold at slow, typical, fast
     - +0.115, +0.081, +0.020 ns (+0.141, +0.084, +0.044)
     - +0.104, +0.072, +0.020 ns (+0.138, +0.082, +0.045)
   * - Shift mode, setup and hold
     - +27.56, +0.020 ns
     - +27.55, +0.020 ns
   * - Placed cells, cell area
     - 38,410, 576,119 um2 (38,320, 576,872)
     - 33,872, 543,184 um2 (33,778, 543,903)
   * - Power at the workload, clock network, leakage
     - 19.794 mW, 9.012 mW, 10.14 uW (19.864, 9.165, 10.19)
     - 19.805 mW, 9.018 mW, 9.88 uW (19.873, 9.171, 9.92)
   * - Register skew, insertion delay, clock slew
     - 0.82 ns, 2.09 ns, 94 ps
     - 0.82 ns, 2.09 ns, 95 ps
   * - Hold buffers
     - 232, 0.37% (269, 0.42%)
     - 232, 0.39% (269, 0.45%)

The worst hold at the fast corner, +0.020 ns in both, is a scan-data input in the leakage estimator (``gen_queue[2].entry_data[34]`` from ``stage_group[17]``, no logic between, capture clock 0.22 ns late), against +0.044 ns in release 1.2.1. The kit-update repair's hold margin is 0.05 ns on its own estimate, and the extraction after its last round read +0.020 ns, with no miss left to repair.

Changed instances (``make eco_changes``, ``make area_changes``):

::

              ban       setup        hold  electrical     antenna         tie  clock_tree       spare       total  kind
             1336           0         230          27          18           0           0           0        1611  added
              560           0           0           0           0           0           0           0         560  removed
             6193           4           0           0           0           0           0           0        6197  resized
             2272           2           0           0           0           0           0           0        2274  moved
   changes: 12980 nets routed anew or changed, 560 nets of the start removed

                0           0           0           0           0        4538           0           0        4538  removed
                0           0           0           0           0           3           0           0           3  moved
   changes: 3 tie cells moved, median 24.18 um, largest 73.62 um
   changes: 896 nets routed anew or changed, 4538 nets of the start removed

Sign-off counts 1,593 cells added, 560 removed, 6,197 resized, 2,274 moved and 13,482 nets rerouted for the ECO (the 18 antenna diodes left out), and 0 added, 4,538 removed, 3 moved and 5,431 nets rerouted for the area recovery. The own checks (``checks_eco``, ``checks_area``) passed: banned cells 0, tie rule (847 ties, largest fanout 8, farthest load 49.9 um), hold area, floorplan and lanes, clock tree (macro leads 0.514 to 0.794 ns), scan flush, pin table, and the clear paths:

::

   clear_paths: +3.053 ns worst setup slack over 236 core_clk endpoints, at u_sequencer/gen_count_gate[0].u_gate.u_cell/GATE
   clear_paths: +0.355 ns worst hold slack over 236 core_clk endpoints, at u_sequencer/cfg_ext_cycles[1]$_DFF_P_/D
   clear_paths: +3.054 ns worst setup slack over 236 core_clk endpoints, at u_sequencer/gen_count_gate[0].u_gate.u_cell/GATE
   clear_paths: +0.354 ns worst hold slack over 236 core_clk endpoints, at u_sequencer/cfg_ext_cycles[1]$_DFF_P_/D

Rebuilt-tree database
---------------------

The clock-tree ECO ran 5443 s. Its first extraction read 0.811 ns of register skew and -0.227 ns of hold; 32 slow tree buffers were made stronger and 433 hold buffers added in that round, and the rounds after it ended at setup +0.555 ns, hold +0.061 ns and skew 0.421 ns with macro leads of 0.483 to 0.675 ns. Round 5 began with one slew miss. The removal step took 128 of the 232 released hold buffers out. Changes against the area-recovered database: 1,052 tree cells, 456 hold, 23 electrical and 35 antenna cells added; 1,346 tree cells and 128 hold buffers removed; 3,433 nets routed anew. Every own check passed (``checks_clock``: tie rule, hold area 0.99%, clock tree with leads 0.482 to 0.675 ns, lanes, scan flush, pin table, clear paths +2.955 ns setup and +0.461 ns hold).

Sign-off of the clock configuration failed one check:

::

   FAIL  electrical   15 of 19 items passed, 248 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_map_cache/u_ram_1.u_macro/A_DIN[29] 0.9763 ns (at most 0.5952), u_map_cache/u_ram_1.u_macro/A_ADDR[1] 0.6781 ns (at most 0.5952)
           fail slew/func/typ_1p20V_25C: 1 pins over; worst u_map_cache/u_ram_1.u_macro/A_DIN[29] 0.5843 ns (at most 0.476)
   SIGNOFF FAIL fpr_engine_clock (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record

The same pins fail in shift mode. Make ended with status 2. Sign-off's other figures: setup +0.555, +1.815 and +2.502 ns; hold +0.161, +0.106 and +0.063 ns; shift mode +27.65 ns and +0.063 ns; register skew 0.401 ns, insertion delay 2.267 ns, clock slew 96 ps; clock network 4.738 mW and 15.575 mW in all (area-recovered: 9.018 and 19.805 mW); 33,964 placed cells, 517,216 um2; IR drop 0.083%. The slew miss is not mended in this run, and release 1.2.2 is not signed off on this database.

Not run
-------

A single clean ``make signoff`` of commit 506b634; ``make clock_report``, ``make clock_paths`` and ``make tree_power`` on this run; the spare base and the metal change.
