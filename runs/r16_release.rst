Release 1.1: clean rebuild of the three databases and their sign-off
=====================================================================

``make signoff`` was run once in a fresh clone of commit 2e8ac18, with an empty build folder and the lock folder beside the clone, so that sign-off compared the limits with the lock. The run cleaned the build folder and rebuilt the frozen database from the RTL with the installed kit. It then applied the kit update to a copy of the kit, ran the kit-update ECO on the frozen final database and the area-recovery ECO on the ECO database, and wrote the hand-off views of all three. It ran the project's own checks on all three, the four-state reset check, and the whole sign-off of the three configurations with ``--record``, which wrote the three rows of ``runs/signoff.csv``. The run began at 14:16 and ended at 15:43, 86 minutes on 8 threads a tool (four make jobs side by side after the frozen flow). Every check passed and make ended with status 0.

::

   route: done in 861 s
   repair: done in 580 s
   eco_ban: done in 686 s
   eco_repair: done in 457 s
   area_ties: done in 450 s
   SIGNOFF PASS fpr_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS fpr_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS fpr_engine_area: 30 passed; not applicable: rebuilt, levels, faults, record
   exit 0

Release 1.0 unchanged
---------------------

The frozen and the ECO final DEFs of this run are byte for byte those of the release 1.0 run r14, and the rows ``fpr_engine`` and ``fpr_engine_eco`` of ``runs/signoff.csv`` came out unchanged. The own checks of both gave the figures of r14 again (lane centres, macro clock leads 0.599 to 0.850 ns frozen and 0.589 to 0.751 ns ECO, hold area, scan flush), and their worst paths lead with +0.041 and +0.160 ns of setup. ``runs/layout_frozen.png`` and ``runs/layout_eco.png`` were drawn from this run's GDS files. The ECO picture is byte for byte r14's main picture.

Area-recovered database
-----------------------

The area-recovery ECO gave the groups, the changes and the final DEF of the second working run of run record r15, byte for byte. ``eco/removed_list.py`` on this run's ``changes_area.tsv`` wrote the committed exception list again, byte for byte. The stage's own lines:

::

   eco: 4 ties drive ports and 12 ties drive SRAM clock pins, and they stay as released
   tie_groups: sg13g2_tiehi: 2854 ties, 2854 loads, 444 kept, 2410 removed, largest group 8, farthest load 49975 dbu, 0 loads left on their own tie beyond the bound
   tie_groups: sg13g2_tielo: 2525 ties, 2525 loads, 390 kept, 2135 removed, largest group 8, farthest load 49969 dbu, 0 loads left on their own tie beyond the bound
   eco: 4545 ties removed

The project's own checks on the area-recovered database:

::

   banned_cells: PASS, no banned instance
   cell_count: PASS, 33778 placed cells against the ceiling of 64000
   tie_rule: sg13g2_tiehi    444 ties,  2854 loads,    3222.4 um2, largest fanout 8, farthest load 50.0 um
   tie_rule: sg13g2_tielo    406 ties,  2541 loads,    2946.6 um2, largest fanout 8, farthest load 50.0 um
   tie_rule: PASS
   hold_area: 269 hold buffers (0 delay cells), 2440 um2 of 543903 um2 of cells, 0.45%
   check_floorplan: all items passed   (frozen_macros: 8 macros where the frozen database has them; lanes 311, 299, 443, 599 um)
   clock_tree: 12 macro clock pins lead the core registers by 0.589 to 0.750 ns at the slow corner
   clock_tree: PASS
   scan_flush: PASS
   worst_paths:   +0.164 port    u_map_cache   setup   6   -       u_map_cache/u_store_gate.u_cell/GATE    s_map_tvalid, input budget
   worst_paths:   +0.045 u_leakage  u_leakage  hold    1   +0.214  u_leakage/gen_queue[3].entry_data[20]$_DFF_P_/SCD

Sign-off of the area configuration, the end of its report:

::

   signoff 1.6d: fpr_engine_area (block, ihp-sg13g2); logs in build/signoff/area
   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 235 s
   PASS  slack        39 of 39 items passed, 238 s
   PASS  corners      17 of 17 items passed, 261 s
   PASS  gatesim      24 of 24 items passed, 268 s
   PASS  frozen       8 of 8 items passed, 282 s
   PASS  lvs          12 of 12 items passed, 406 s
   PASS  drc          3 of 3 items passed, 1695 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fpr_engine_area: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check kept ports, pins, pin order, outline, clock tree, placement and logic against ``build/eco/final.odb``, with the 4,545 removed ties as its exceptions. The other passing checks are in the run's log folder, which is not committed. The figures of the three databases, before and after the area recovery, are those of run record r15 and the README. ``make views`` wrote 108 clock-to-output arcs for each database, none out of order from slow to fast.

Not checked
-----------

Density rules are not judged by sign-off's DRC. The glitch on the routed tie nets was not computed, since sign-off has no crosstalk analysis. The commits after 2e8ac18 change documents, run records, pictures and the two report scripts, which were run on the working checkout's build (``make buffer_origins``, ``make tie_wire``), whose three final DEFs equal this run's.
