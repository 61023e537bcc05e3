Release 1.0: clean rebuild of both databases and their sign-off
===============================================================

``make signoff`` was run once in a fresh clone of commit bd65375, with an empty build folder and the lock folder beside the clone, so that sign-off compared the limits with the lock. The run cleaned the build folder, rebuilt the frozen database from the RTL with the installed kit, applied the kit update to a copy of the kit, ran the ECO on the frozen final database, wrote the hand-off views of both databases, ran the project's own checks on both and the four-state reset check, and ran the whole sign-off of both configurations with ``--record``, which wrote both rows of ``runs/signoff.csv``. The run began at 09:35 and ended at 10:55, 80 minutes on 8 threads a tool: about 28 minutes for the frozen flow to the GDS (the routing stage 14, the repair stage 10), then three make jobs side by side: the frozen sign-off (29 minutes of DRC among them), the ECO (ban stage 12 minutes, repair stage 8, final database and views 1 each) followed by its sign-off (30 minutes of DRC), and the own checks of both databases. Every check passed and make ended with status 0.

The same run on commit aed5e0e, which differs only in that its ``make views`` wrote the frozen database's views alone, began at 08:11, ended at 09:30 (79 minutes) and also gave SIGNOFF PASS on both databases, with the figures below. ``make layout_image`` drew ``runs/layout.png`` and ``runs/layout_frozen.png`` from its GDS files. Both runs wrote the same ``runs/signoff.csv``, and both pictures were drawn again from the GDS files of commit bd65375's run, byte for byte the same. Their logs differ only in run times, the tools' timing summaries and the order of notes.

Frozen database
---------------

The flow gave the same database as the rebuilds of run record r11: 37,187 placed cells and 558,676 um2 of cells, 546 hold buffers (1.60%), 93 antenna diodes. The hand-off views were written with the installed kit, 108 clock-to-output arcs in order from slow to fast.

The project's own checks on the frozen final database:

::

   reset_xcheck: PASS
   check_floorplan: all items passed   (lane centres 310, 297, 442, 599 um from the notch corner, within 635.0 um)
   cell_count: PASS, 37187 placed cells against the ceiling of 64000
   density: PASS, every replaced cell has the room for its replacement
   hold_area: 546 hold buffers (546 delay cells), 8916 um2 of 558676 um2 of cells, 1.60%
   clock_tree: 12 macro clock pins lead the core registers by 0.599 to 0.850 ns at the slow corner
   clock_tree: PASS
   scan_flush: PASS   (every chain of the final netlist)

Sign-off of the frozen configuration (``signoff run signoff/fpr_engine.toml -j 8 --record``), the end of its report:

::

   signoff 1.6d: fpr_engine (block, ihp-sg13g2); logs in build/signoff/full
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  electrical   19 of 19 items passed, 162 s
   PASS  slack        39 of 39 items passed, 169 s
   PASS  corners      12 of 12 items passed, 182 s
   PASS  gatesim      24 of 24 items passed, 286 s
   PASS  lvs          12 of 12 items passed, 416 s
   PASS  drc          3 of 3 items passed, 1754 s
           note: density was not checked
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fpr_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The passing checks left out above are in the run's log folder, ``build/signoff/full`` of the clone, which is not committed. The configuration freezes nothing, so ``frozen`` does not apply.

ECO database
------------

The ECO stages gave the counts of changes and cells and the slack figures of run record r13 again.

::

   eco: banned instances at the start: 2403 sg13g2_buf_1, 2436 sg13g2_inv_1, 0 sg13g2_dlygate4sd1_1, 0 sg13g2_dlygate4sd2_1, 546 sg13g2_dlygate4sd3_1, 1347 sg13g2_a22oi_1
   eco: ban: 1347 added, 546 removed, 6186 resized, 0 moved
   eco: ban: 0 added, 0 removed, 0 resized, 2240 moved
   repair: 5700 nets to route again
   eco_ban: done in 733 s
   repair: round 1, before: setup 0.218 ns, hold -0.249 ns, 0 slew and 0 capacitance misses
   eco: u_map_cache/u_ram_0.u_macro/B_CLK leads the registers by 0.860 ns
   eco: 1 macro clock branches delayed by one stage
   eco: hold: 269 added, 0 removed, 0 resized, 0 moved
   repair: round 2, before: setup 0.218 ns, hold 0.044 ns, 0 slew and 0 capacitance misses
   eco_repair: done in 450 s
   final: 38195 cells, 8 macros, 190990 fills, 125 diodes

Changed instances against the frozen database (``build/eco/reports/changed_instances.tsv``, fill left out):

::

   changes: 37195 frozen and 38328 ECO instances, fill left out
              ban       setup        hold  electrical     antenna       total  kind
             1347           1         269          30          32        1679  added
              546           0           0           0           0         546  removed
             6186           0           0           0           0        6186  resized
             2184           0           0           0           0        2184  moved
   changes: 12977 nets routed anew or changed, 546 frozen nets removed

The project's own checks on the ECO database:

::

   banned_cells: PASS, no banned instance
   cell_count: PASS, 38320 placed cells against the ceiling of 64000
   hold_area: 269 hold buffers (0 delay cells), 2440 um2 of 576872 um2 of cells, 0.42%
   check_floorplan: all items passed   (frozen_macros: 8 macros where the frozen database has them; lanes 310, 297, 442, 601 um)
   pin_table: 59 pins, build/eco/final.odb agrees with build/flow/final.odb
   clock_tree: core_clk slow  2944 registers, insertion delay 1.959 to 2.731 ns, mean 2.228 ns, skew 0.772 ns
   clock_tree: 12 macro clock pins lead the core registers by 0.589 to 0.751 ns at the slow corner
   clock_tree: PASS
   scan_flush: PASS   (every chain of the ECO netlist, 694 to 885 bits intact)
   views: 108 clock-to-output arcs in ns (slow, typ, fast), 0 out of order

Sign-off of the ECO configuration (``signoff run signoff/fpr_engine_eco.toml -j 8 --record``), the end of its report:

::

   signoff 1.6d: fpr_engine_eco (block, ihp-sg13g2); logs in build/signoff/eco
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 95 s
   PASS  electrical   19 of 19 items passed, 221 s
   PASS  slack        39 of 39 items passed, 222 s
   PASS  corners      17 of 17 items passed, 226 s
   PASS  gatesim      24 of 24 items passed, 306 s
   PASS  lvs          12 of 12 items passed, 424 s
   PASS  drc          3 of 3 items passed, 1799 s
           note: density was not checked
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fpr_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The lock check compared the locked limits file with the one in the checkout. Its second item, that a configuration includes the locked limits of its own name, applies to ``fpr_engine`` only; ``signoff/fpr_engine_eco.toml`` includes the same ``signoff/fpr_engine.limits.toml``. The frozen check kept ports, pins, pin order and outline against ``build/flow/final.odb``.

Worst paths before and after the ECO
------------------------------------

``scripts/worst_paths.tcl`` on each final database with its own kit and its last repair extraction (``build/flow/reports/worst_*.rpt`` and ``build/eco/reports/worst_*.rpt``), one corner loaded at a time. The first five of each list of ten:

Frozen database, installed kit, setup at the slow corner, func mode:

::

   slack    start unit         end unit           check      depth   skew  endpoint                                             startpoint, limited by
     +0.041 port               u_map_cache        setup          5      -  u_map_cache/u_store_gate.u_cell/GATE                 s_map_tuser, input budget, logic depth 5
     +0.364 u_map_cache        gen_lane[0].u_lane setup         28 +0.197  gen_lane[0].u_lane/difference[16]$_DFF_P_/D          u_map_cache/queue_read[0]$_DFFE_PN0P_/Q, logic depth 28 cells
     +0.366 u_map_cache        gen_lane[0].u_lane setup         28 +0.197  gen_lane[0].u_lane/difference[15]$_DFF_P_/D          u_map_cache/queue_read[0]$_DFFE_PN0P_/Q, logic depth 28 cells
     +0.377 u_map_cache        gen_lane[0].u_lane setup         27 +0.197  gen_lane[0].u_lane/difference[14]$_DFF_P_/D          u_map_cache/queue_read[0]$_DFFE_PN0P_/Q, logic depth 27 cells
     +0.398 port               u_line_assembler   setup         12      -  u_line_assembler/fifo_count[2]$_DFF_PN0_/D           m_img_tready, input budget, logic depth 12

ECO database, updated kit, setup at the slow corner, func mode:

::

   slack    start unit         end unit           check      depth   skew  endpoint                                             startpoint, limited by
     +0.160 port               u_map_cache        setup          6      -  u_map_cache/u_store_gate.u_cell/GATE                 s_map_tvalid, input budget, logic depth 6
     +0.416 port               u_line_assembler   setup         12      -  u_line_assembler/fifo_count[2]$_DFF_PN0_/D           m_img_tready, input budget, logic depth 12
     +0.495 port               u_map_cache        setup          8      -  u_map_cache/s_map_tready$_DFF_PN0_/D                 s_map_tvalid, input budget, logic depth 8
     +0.578 port               u_line_assembler   setup          9      -  u_line_assembler/m_img_tvalid$_DFFE_PN0P_/D          m_img_tready, input budget, logic depth 9
     +0.594 port               u_map_cache        setup          8      -  u_map_cache/write_beat[5]$_DFFE_PN0P_/D              s_map_tvalid, input budget, logic depth 8

Frozen database, installed kit, hold at the fast corner, func mode:

::

   slack    start unit         end unit           check      depth   skew  endpoint                                             startpoint, limited by
     +0.038 u_leakage          u_line_assembler   hold           2 -0.182  u_line_assembler/u_ram_1.u_macro/A_DIN[13]           u_leakage/pixel_data[13]$_SDFF_PP0_/Q, SRAM hold
     +0.049 u_leakage          u_line_assembler   hold           2 -0.181  u_line_assembler/u_ram_1.u_macro/A_DIN[18]           u_leakage/pixel_data[18]$_SDFF_PP0_/Q, SRAM hold
     +0.052 u_leakage          u_line_assembler   hold           2 -0.173  u_line_assembler/u_ram_0.u_macro/A_DIN[13]           u_leakage/pixel_data[13]$_SDFF_PP0_/Q, SRAM hold
     +0.053 u_leakage          u_line_assembler   hold           2 -0.182  u_line_assembler/u_ram_1.u_macro/A_DIN[12]           u_leakage/pixel_data[12]$_SDFF_PP0_/Q, SRAM hold
     +0.055 u_leakage          u_line_assembler   hold           2 -0.179  u_line_assembler/u_ram_0.u_macro/A_DIN[41]           u_leakage/pixel_data[41]$_SDFF_PP0_/Q, SRAM hold

ECO database, updated kit, hold at the fast corner, func mode:

::

   slack    start unit         end unit           check      depth   skew  endpoint                                             startpoint, limited by
     +0.044 u_leakage          u_leakage          hold           1 +0.215  u_leakage/gen_queue[3].entry_data[20]$_DFF_P_/SCD    u_leakage/push$_DFF_PN0_/Q, logic depth 1 cells
     +0.046 u_leakage          u_leakage          hold           1 +0.225  u_leakage/gen_filter[0].taps[30]$_SDFF_PP0_/SCD      u_leakage/gen_filter[2].u_filter.weights[23]$_DFF_P_/Q, logic depth 1 cells
     +0.047 u_line_assembler   u_line_assembler   hold           1 +0.177  u_line_assembler/write_count[2]$_DFF_PN0_/SCD        u_line_assembler/gen_macro[3].word[30]$_DFF_P_/Q, logic depth 1 cells
     +0.047 u_leakage          u_leakage          hold           1 +0.201  u_leakage/gen_queue[3].entry_data[22]$_DFF_P_/SCD    u_leakage/gen_queue[1].entry_data[22]$_DFF_P_/Q, logic depth 1 cells
     +0.047 u_line_assembler   u_line_assembler   hold           1 +0.180  u_line_assembler/hold_valid$_DFF_PN0_/SCD            u_line_assembler/gen_macro[3].word[34]$_DFF_P_/Q, logic depth 1 cells

Frozen database, installed kit, setup at the slow corner, shift mode:

::

   slack    start unit         end unit           check      depth   skew  endpoint                                             startpoint, limited by
    +27.492 port               u_register_file    setup         13      -  u_register_file/s_axil_rdata[9]$_DFFE_PP_/D          s_axil_araddr[5], input budget, logic depth 13
    +27.543 port               u_register_file    setup         13      -  u_register_file/s_axil_rdata[13]$_DFFE_PP_/D         s_axil_araddr[5], input budget, logic depth 13
    +27.578 port               u_register_file    setup         13      -  u_register_file/s_axil_rdata[0]$_DFFE_PP_/D          s_axil_araddr[5], input budget, logic depth 13
    +27.578 port               u_register_file    setup         13      -  u_register_file/s_axil_rdata[8]$_DFFE_PP_/D          s_axil_araddr[7], input budget, logic depth 13
    +27.583 port               u_register_file    setup         13      -  u_register_file/s_axil_rdata[15]$_DFFE_PP_/D         s_axil_araddr[5], input budget, logic depth 13

ECO database, updated kit, setup at the slow corner, shift mode:

::

   slack    start unit         end unit           check      depth   skew  endpoint                                             startpoint, limited by
    +27.749 port               u_register_file    setup         13      -  u_register_file/s_axil_rdata[9]$_DFFE_PP_/D          s_axil_araddr[7], input budget, logic depth 13
    +27.882 port               u_register_file    setup         13      -  u_register_file/s_axil_rdata[8]$_DFFE_PP_/D          s_axil_araddr[7], input budget, logic depth 13
    +27.885 port               u_register_file    setup         13      -  u_register_file/s_axil_rdata[0]$_DFFE_PP_/D          s_axil_araddr[7], input budget, logic depth 13
    +27.927 port               u_register_file    setup         14      -  u_register_file/s_axil_rdata[21]$_DFFE_PP_/D         s_axil_araddr[0], input budget, logic depth 14
    +27.938 port               u_register_file    setup         13      -  u_register_file/s_axil_rdata[2]$_DFFE_PP_/D          s_axil_araddr[7], input budget, logic depth 13

Frozen database, installed kit, hold at the fast corner, shift mode:

::

   slack    start unit         end unit           check      depth   skew  endpoint                                             startpoint, limited by
     +0.038 u_leakage          u_line_assembler   hold           2 -0.182  u_line_assembler/u_ram_1.u_macro/A_DIN[13]           u_leakage/pixel_data[13]$_SDFF_PP0_/Q, SRAM hold
     +0.049 u_leakage          u_line_assembler   hold           2 -0.181  u_line_assembler/u_ram_1.u_macro/A_DIN[18]           u_leakage/pixel_data[18]$_SDFF_PP0_/Q, SRAM hold
     +0.052 u_leakage          u_line_assembler   hold           2 -0.173  u_line_assembler/u_ram_0.u_macro/A_DIN[13]           u_leakage/pixel_data[13]$_SDFF_PP0_/Q, SRAM hold
     +0.053 u_leakage          u_line_assembler   hold           2 -0.182  u_line_assembler/u_ram_1.u_macro/A_DIN[12]           u_leakage/pixel_data[12]$_SDFF_PP0_/Q, SRAM hold
     +0.055 u_leakage          u_line_assembler   hold           2 -0.179  u_line_assembler/u_ram_0.u_macro/A_DIN[41]           u_leakage/pixel_data[41]$_SDFF_PP0_/Q, SRAM hold

ECO database, updated kit, hold at the fast corner, shift mode:

::

   slack    start unit         end unit           check      depth   skew  endpoint                                             startpoint, limited by
     +0.044 u_leakage          u_leakage          hold           1 +0.215  u_leakage/gen_queue[3].entry_data[20]$_DFF_P_/SCD    u_leakage/push$_DFF_PN0_/Q, logic depth 1 cells
     +0.046 u_leakage          u_leakage          hold           1 +0.225  u_leakage/gen_filter[0].taps[30]$_SDFF_PP0_/SCD      u_leakage/gen_filter[2].u_filter.weights[23]$_DFF_P_/Q, logic depth 1 cells
     +0.047 u_line_assembler   u_line_assembler   hold           1 +0.177  u_line_assembler/write_count[2]$_DFF_PN0_/SCD        u_line_assembler/gen_macro[3].word[30]$_DFF_P_/Q, logic depth 1 cells
     +0.047 u_leakage          u_leakage          hold           1 +0.201  u_leakage/gen_queue[3].entry_data[22]$_DFF_P_/SCD    u_leakage/gen_queue[1].entry_data[22]$_DFF_P_/Q, logic depth 1 cells
     +0.047 u_line_assembler   u_line_assembler   hold           1 +0.180  u_line_assembler/hold_valid$_DFF_PN0_/SCD            u_line_assembler/gen_macro[3].word[34]$_DFF_P_/Q, logic depth 1 cells

Before the ECO, the slow corner's setup list holds the map cache's store gate, fed from ``s_map_tuser`` within its input budget, and the lane difference registers, 26 to 28 cells deep from the map cache's queue. After it, all ten are port paths limited by their input budgets, and the store gate gained 119 ps. The fast corner's hold list before the ECO is the line assembler's SRAM data inputs. Their macro clock arrives about 0.18 ns before the launching register's, so the SRAM's own hold time limits them. After the ECO, the worst are scan data inputs inside the leakage estimator and the line assembler, whose capture clock arrives about 0.2 ns after the launching register's, and the SRAM input that was worst before stands at +0.048 ns. Shift mode keeps its AXI4-Lite read paths, limited by the input budget.

Both reports say that 252 drivers have no parasitics in the repair stage's SPEF. On the frozen database, ``report_parasitic_annotation -report_unannotated`` lists them: the outputs of the 188 dummy loads that the clock-tree builder placed (``clkload*``), which have no net, and the 64 port-A read-data outputs of the map cache's two SRAMs, which the RTL leaves unused (``unused_read_data``) and which drive no load. The ECO database has the same count; its list was not printed. Sign-off's parasitics check, which extracts on its own, passed on both.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's)
     - Frozen database
     - ECO database
   * - Setup slack, slow / typical / fast
     - +0.041 / +1.498 / +2.302 ns
     - +0.160 / +1.578 / +2.329 ns
   * - Hold slack, slow / typical / fast
     - +0.107 / +0.065 / +0.038 ns
     - +0.141 / +0.084 / +0.044 ns
   * - Shift mode, setup / hold (worst corner)
     - +27.49 / +0.038 ns
     - +27.75 / +0.044 ns
   * - Clock skew, insertion delay, clock slew
     - 0.70 ns, 2.17 ns, 79 ps
     - 0.74 ns, 2.18 ns, 81 ps
   * - Placed cells, cell area
     - 37,187, 558,676 um2
     - 38,320, 576,872 um2
   * - Power, IR drop
     - 19.45 mW, 0.13%
     - 19.86 mW, 0.14%
   * - Cells added, removed, resized, moved; nets rerouted
     -
     - 1,647, 546, 6,186, 2,184; 13,466
   * - DRC, LVS
     - clean (density rules not checked)
     - clean (density rules not checked)

Sign-off counts 1,647 added cells where ``eco/changes.py`` counts 1,679, and 13,466 rerouted nets where the script finds 12,977 changed routes, the same differences as in run record r13. The first equals the 32 antenna diodes that the ECO added. How sign-off compares the wiring was not looked into.

Not checked
-----------

DRC did not judge the layout's density rules. The lock folder beside the clone holds only the limits file, which ``signoff`` compared.
