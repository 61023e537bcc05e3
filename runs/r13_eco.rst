ECO for the kit update
======================

The kit update was applied to a copy of the installed kit (``make kit``) and the ECO was run by hand, stage by stage, in the working checkout, on the frozen final database (``build/flow/final.odb``, the flow of commit 90b37e4, unchanged since). The ban stage ran with the scripts of commit 1a3d554 and the repair stage with those of commit 50bbb2e. The two differ only in how the repair stage measures the macro clock leads, described below. The final database, the GDS and the own checks followed, and the ECO configuration's whole sign-off was run on the result (``signoff run signoff/fpr_engine_eco.toml``, folder ``build/signoff/eco_dev``).

Start
-----

On the frozen database the update costs 171 ps of setup at slow, leaves 6,732 banned instances and pushes the map cache's macro clock lead 7 ps past its bar (run record r12). The ECO starts from that database with fill removed.

Ban stage
---------

``eco/ban.tcl`` swaps the 2,403 ``buf_1`` and 2,436 ``inv_1`` for their drive-2 versions, which have the same pins. It replaces each of the 1,347 ``a22oi_1`` with an ``a221oi_1`` of the same name and place, whose C1 input is tied low by a new ``tielo`` in the room kept on its right. It takes out the 546 ``dlygate4sd3_1``, moving their loads to the net that drives them. None drove a port.

::

   eco: banned instances at the start: 2403 sg13g2_buf_1, 2436 sg13g2_inv_1, 0 sg13g2_dlygate4sd1_1, 0 sg13g2_dlygate4sd2_1, 546 sg13g2_dlygate4sd3_1, 1347 sg13g2_a22oi_1
   eco: ban: 1347 added, 546 removed, 6186 resized, 0 moved
   eco: ban: 0 added, 0 removed, 0 resized, 2240 moved
   repair: 5700 nets to route again
   [INFO GRT-0015] Inserted 28 diodes.

Legalization kept every unchanged cell locked, so that only the 7,533 new and resized cells could move. 2,240 of them moved, mostly the drive-2 cells, which are 0.48 um wider. Every tie cell found its room. Global and detailed routing of the 5,700 changed nets ended with no router violation after one antenna round (18 violations, 28 diodes). The stage took 19 minutes on 8 threads.

Repair stage
------------

``eco/repair.tcl`` extracts with the updated rules and repairs in rounds, as the frozen repair does. Before its first round, the resized drive-1 cells had already taken back the update's setup loss.

::

   repair: round 1, before: setup 0.218 ns, hold -0.249 ns, 0 slew and 0 capacitance misses
   eco: core_clk registers at 2.227 ns on average over 2944 clock pins
   eco: u_map_cache/u_ram_0.u_macro/B_CLK leads the registers by 0.860 ns
   eco: 1 macro clock branches delayed by one stage
   repair: 24 buffers added for macro pins
   [INFO RSZ-0038] Inserted 6 buffers in 19 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 162 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 269 hold buffers.
   repair: 487 nets to route again
   repair: round 2, before: setup 0.218 ns, hold 0.044 ns, 0 slew and 0 capacitance misses

The map cache's ``u_ram_0`` lead was 0.860 ns against the bar of 0.85 ns. The stage gives each macro whose lead is over 0.80 ns a ``buf_2`` in series on its own clock branch, and this one buffer brought the lead to 0.737 ns. A first try measured the register arrival with the sign-off SDC procedure ``mean_clock_arrival``, which read 2.073 ns on the frozen database against the clock-tree check's 2.177 ns, so it found no lead over 0.80 ns and was stopped. The stage now takes the mean over the same register clock pins as the clock-tree check. The 546 delay cells came back as 269 hold buffers (``buf_2`` and larger), since the update's capacitance had already moved many hold paths. One round converged, and the stage took about 14 minutes.

Worst paths
-----------

``make worst_paths`` on the frozen database with the updated kit (run record r12) and the same script on the ECO database (``KIT_DIR=build/kit``, the repair stage's last extraction), each with one corner loaded:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen, updated kit
     - ECO
   * - Setup WNS, slow, functional
     - -0.130 ns (``s_map_tuser`` to the map cache's store gate)
     - +0.160 ns (``s_map_tvalid`` to the same gate)
   * - Lane difference paths, slow
     - -0.003 ns
     - above +0.72 ns, outside the ten worst
   * - Setup WNS, slow, shift
     - +27.264 ns
     - +27.749 ns
   * - Hold WNS, fast, both modes
     - +0.043 ns
     - +0.044 ns (``u_leakage`` scan input)
   * - Macro clock leads at slow
     - 0.599 to 0.857 ns
     - 0.589 to 0.751 ns

The store-gate endpoint stays the worst, as the record of the frozen paths found, but it gained 290 ps. Its two ``inv_1`` became ``inv_2`` in the ban stage, and the repair stage changed nothing on it. The path was not traced further. All ten worst setup endpoints of the ECO are now port paths limited by their input budgets.

Changed instances
-----------------

``eco/changes.py`` compares the final DEFs of the two databases and gives each change the reason recorded by the stage that made it (``build/eco/reports/changed_instances.tsv``). Fill is left out.

.. list-table::
   :header-rows: 1

   * - Change
     - Ban
     - Setup
     - Hold
     - Electrical
     - Antenna
     - Total
   * - Added
     - 1,347
     - 1
     - 269
     - 30
     - 32
     - 1,679
   * - Removed
     - 546
     - 0
     - 0
     - 0
     - 0
     - 546
   * - Resized
     - 6,186
     - 0
     - 0
     - 0
     - 0
     - 6,186
   * - Moved
     - 2,184
     - 0
     - 0
     - 0
     - 0
     - 2,184

12,977 nets carry other routes than in the frozen database and 546 nets are gone with the delay cells. The router changes the routes of neighbouring nets too, so the first figure is larger than the 6,187 nets that the two stages routed again. With only the ban stage's record given, the script failed on 10,291 changes without a reason, such as the repair stage's antenna diodes.

Own checks on the ECO database
------------------------------

The database paths in ``pin_table``'s line are shown relative to the checkout; the check then printed them in full.

::

   banned_cells: PASS, no banned instance
   cell_count: PASS, 38320 placed cells against the ceiling of 64000
   hold_area: 269 hold buffers (0 delay cells), 2440 um2 of 576872 um2 of cells, 0.42%
   PASS frozen_macros          8 macros where the frozen database has them
   PASS lanes                  lane centres 310, 297, 442, 601 um from the notch corner, within 635.0 um
   check_floorplan: all items passed
   pin_table: 59 pins, build/eco/final.odb agrees with build/flow/final.odb
   clock_tree: 12 macro clock pins lead the core registers by 0.589 to 0.751 ns at the slow corner
   clock_tree: PASS
   scan_flush: PASS

The views of the ECO database were written with the updated kit (``build/eco/views``), with 108 clock-to-output arcs in order from slow to fast. The density check was not run on the ECO database, because the room that it measures is what the ECO used.

Sign-off of the ECO database
----------------------------

The whole sign-off of the ECO configuration on this build (``signoff run signoff/fpr_engine_eco.toml -j 8 --out build/signoff/eco_dev``, without ``--record``) passed 30 checks, DRC with the main and extra rules and LVS among them. It failed only the record check, since ``runs/signoff.csv`` had no row for ``fpr_engine_eco`` yet:

::

   PASS  frozen       4 of 4 items passed, 156 s
   PASS  slack        39 of 39 items passed, 317 s
   PASS  electrical   19 of 19 items passed, 315 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for fpr_engine_eco: run once with --record, and commit it
   SIGNOFF FAIL fpr_engine_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's)
     - Frozen database (run record r11)
     - ECO database
   * - Setup slack, slow / typical / fast
     - +0.041 / +1.498 / +2.302 ns
     - +0.160 / +1.578 / +2.329 ns
   * - Hold slack, slow / typical / fast
     - +0.107 / +0.065 / +0.038 ns
     - +0.141 / +0.084 / +0.044 ns
   * - Shift mode, setup at slow
     - +27.5 ns
     - +27.7 ns
   * - Clock skew, insertion delay, clock slew
     - 0.70 ns, 2.17 ns, 79 ps
     - 0.74 ns, 2.18 ns, 81 ps
   * - Placed cells, cell area
     - 37,187, 558,676 um2
     - 38,320, 576,872 um2
   * - Power, IR drop
     - 19.5 mW, 0.13%
     - 19.9 mW, 0.14%
   * - Cells added, removed, resized, moved; nets rerouted
     -
     - 1,647, 546, 6,186, 2,184; 13,466
   * - DRC, LVS
     - clean
     - clean

Sign-off counts 1,647 added cells against the 1,679 of ``eco/changes.py``. The difference equals the 32 new antenna diodes, which sign-off seems to leave out. It also counts 13,466 rerouted nets against the 12,977 changed routes that the script finds in the DEF. How sign-off compares the wiring was not looked into. The frozen check kept ports, pins, pin order and outline.
