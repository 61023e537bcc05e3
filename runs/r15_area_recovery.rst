Area recovery by shared tie cells
=================================

The area-recovery ECO (``make area_eco``) was built on the working checkout, from the released ECO database, and judged with ``signoff/fpr_engine_area.toml``. The first configuration failed its frozen check on two items. The stage and the configuration were changed, and the second run gave SIGNOFF PASS. Both runs used the build folder of the release 1.0 run r14, whose frozen and ECO databases were rebuilt here from the same inputs. The ECO's final DEF came out byte for byte the same as in r14.

Tie cells of the released database
----------------------------------

``eco/area.tcl`` lists every tie load of ``build/eco/final.odb``. ``scripts/tie_rule.tcl`` on that database:

::

   tie_rule: FAIL, u_leakage/u_ram_0.u_macro_23 reaches u_leakage/u_ram_0.u_macro/A_BIST_BM[15] over 51.5 um
   tie_rule: sg13g2_tiehi   2854 ties,  2854 loads,   20713.6 um2, largest fanout 1, farthest load 91.4 um
   tie_rule: sg13g2_tielo   2541 ties,  2541 loads,   18441.6 um2, largest fanout 1, farthest load 139.5 um
   tie_rule: FAIL, 57 misses

Every tie holds one load. 57 loads lie more than 50 um from their tie, 53 of them on SRAM inputs. The loads by kind are tabulated in the specification, section Area recovery. ``scripts/tie_noise.py`` gave the glitch figures that set the 50 um bound, in 4.5 s for both corners.

First run: 4,556 ties removed, frozen check failed
--------------------------------------------------

The stage grouped every tie load except the four port ties and removed 4,556 ties in 399 s. Routing the 769 changed nets added 3 antenna diodes and ended with no router violation. The whole sign-off then failed on ``frozen`` alone, with 29 checks passed:

::

   FAIL  frozen       4 of 6 items passed, 128 s
           fail clock_tree: 7 changes: u_leakage.u_ram_0.u_macro (was on u_leakage.u_ram_0.u_macro_49.L_LO macro_clkbuf_0.X u_leakage.u_ram_0.u_macro_126.L_LO macro_clkbuf_0.X, is on u_leakage.u_ram_0.u_macro_49.L_LO macro_clkbuf_0.X u_leakage.u_ram_0.u_macro_160.L_LO macro_clkbuf_0.X), ...
           fail placement: 4556 changes: gen_lane[0].u_lane._1304__tie (removed), gen_lane[0].u_lane._1479__tie (removed), ... and 4551 more
   SIGNOFF FAIL fpr_engine_area (not signed off): 29 passed; failed: frozen

Sign-off counts the tie on an SRAM's BIST clock input into that macro's clock tree, so moving ``B_BIST_CLK`` to a shared tie changed seven macro clock trees. The removed ties fail ``placement`` as removed start cells.

Changes: the stage now leaves the 12 ties on ``A_BIST_CLK`` and ``B_BIST_CLK`` as released. ``eco/removed_list.py`` (``make area_except``) writes the removed ties to ``signoff/fpr_engine_area.removed.toml`` as the frozen check's exceptions, named as sign-off prints them, with a reason. A scratch configuration showed that the exceptions match names exactly and that a pattern with brackets matches nothing (``fail listed: 2 frozen.except names that match no change``), so every name is listed. The same scratch run showed that ``logic`` also holds, and it was added to ``keep``.

Second run: 4,545 ties removed, SIGNOFF PASS
--------------------------------------------

::

   eco: 4 ties drive ports and 12 ties drive SRAM clock pins, and they stay as released
   tie_groups: sg13g2_tiehi: 2854 ties, 2854 loads, 444 kept, 2410 removed, largest group 8, farthest load 49975 dbu, 0 loads left on their own tie beyond the bound
   tie_groups: sg13g2_tielo: 2525 ties, 2525 loads, 390 kept, 2135 removed, largest group 8, farthest load 49969 dbu, 0 loads left on their own tie beyond the bound
   eco: 4654 loads moved to a shared tie
   eco: 4545 ties removed
   repair: 767 nets to route again
   eco: antenna: 3 added, 0 removed, 0 resized, 0 moved
   repair: after sharing: setup 0.222 ns, hold 0.045 ns, 0 slew and 0 capacitance misses
   area_ties: done in 428 s

The changed-instance report against the released ECO database (``make area_changes``, ``build/area/reports/changed_instances.tsv``):

::

              ban       setup        hold  electrical     antenna         tie       total  kind
                0           0           0           0           3           0           3  added
                0           0           0           0           0        4545        4545  removed
                0           0           0           0           0           0           0  resized
                0           0           0           0           0           0           0  moved
   changes: 879 nets routed anew or changed, 4545 nets of the start removed

The project's own checks (``make checks_area``) all passed: no banned instance, 33,778 placed cells, the tie rule (largest fanout 8, farthest load 50.0 um), hold buffers 0.45%, the floorplan with the frozen macros (lane centres 311, 299, 443, 599 um from the notch corner), the pin table against the frozen database, the clock tree (macro leads 0.589 to 0.750 ns at slow), the scan flush through every chain and the worst paths. The sign-off of the second run passed every check, 30 in all, with the frozen check on ports, pins, pin order, outline, clock tree and placement. ``logic`` was added to ``keep`` after it started, and ``signoff run signoff/fpr_engine_area.toml --only frozen`` with the final configuration gave ``PASS frozen 8 of 8 items passed``, with ``placement: frozen.except allows 4545 changes``.

Before and after
----------------

Sign-off's figures of the released ECO database (run r14) and of the area-recovered database (second run here). The tie figures are those of ``scripts/tie_rule.tcl`` and ``scripts/tie_wire.py``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Released ECO database
     - Area-recovered database
   * - Tie cells
     - 5,395 (39,155 um2)
     - 850 (6,169 um2)
   * - Largest tie fanout, farthest load
     - 1, 139.5 um
     - 8, 50.0 um
   * - Tie nets, routed wire
     - 5,395, 59,292 um
     - 850, 60,864 um
   * - Placed cells, cell area
     - 38,320, 576,872 um2
     - 33,778, 543,903 um2
   * - Wire length, vias
     - 2,011,242 um, 240,882
     - 2,012,739 um, 238,072
   * - Leakage at the typical corner
     - 10.19 uW
     - 9.92 uW
   * - Power at the workload
     - 19.864 mW
     - 19.873 mW
   * - Setup slack, slow / typical / fast
     - +0.160 / +1.578 / +2.329 ns
     - +0.164 / +1.582 / +2.330 ns
   * - Hold slack, slow / typical / fast
     - +0.141 / +0.084 / +0.044 ns
     - +0.138 / +0.082 / +0.045 ns
   * - Clock skew, insertion delay, clock slew
     - 0.735 ns, 2.184 ns, 81.1 ps
     - 0.733 ns, 2.184 ns, 81.3 ps
   * - IR drop
     - 0.1375%
     - 0.1374%

The ECO recovers 32,969 um2 of cells (5.7%), 4,542 placed cells net of the 3 new diodes, and 0.26 uW of leakage (2.6%). The total power at the workload did not fall, but rose by 10 uW (0.05%). Switching power rose by 10 uW, and by group 6 uW of the rise is on the clock network. The shared tie nets take 1,572 um more wire than the single ones did, and the slow corner's wire capacitance rose by 1.7 pF (0.4%), so nets beside them, clock nets among them, carry more coupling. The power check simulates the same workload on the new netlist, so the change comes from the wiring and not from the activity. A later power job can win back more than the ties' leakage only by working on the clock network and the registers (below).

Power and buffers of the released ECO database
----------------------------------------------

Sign-off's power by group at the workload (run r14): clock network 9.165 mW, registers 5.446 mW, combinational logic 3.191 mW, macros 2.061 mW, 19.864 mW in all, of which 14.313 mW is internal, 5.540 mW switching and 0.010 mW leakage.

``make buffer_origins`` counts every buffer and inverter by the origin that its name gives. The frozen database holds the 6,045 buffers and 2,635 inverters that ``cell_count`` counts. The area-recovered database has the ECO database's counts, since the area recovery changes no buffer.

.. list-table::
   :header-rows: 1

   * - Origin
     - Frozen, buffers
     - Frozen, inverters
     - ECO, buffers
     - ECO, inverters
   * - Clock tree (``clkbuf_*``, ``clkload*``, ``delaybuf_*``, the flow's detour, split, ``axil_delay`` and macro clock buffers)
     - 1,228
     - 160
     - 1,228
     - 160
   * - Macro-pin drivers (``macro_driver_*``, ``macro_output_*``, ``macro_clk_delay_*``)
     - 108
     - 0
     - 133
     - 0
   * - Hold repair (``hold*``)
     - 546
     - 0
     - 269
     - 0
   * - Repair in timing-driven global placement (``place*``)
     - 2,585
     - 0
     - 2,585
     - 0
   * - Electrical repair (``wire*``, ``load_slew*``, ``fanout*``, ``max_cap*``)
     - 1,278
     - 0
     - 1,284
     - 0
   * - Setup repair (``rebuffer*``, ``split*``, ``clone*``)
     - 0
     - 0
     - 0
     - 0
   * - Port buffers (``input*``, ``output*``)
     - 300
     - 0
     - 300
     - 0
   * - Synthesis
     - 0
     - 2,475
     - 0
     - 2,475

The frozen hold buffers are all ``dlygate4sd3_1`` delay cells, which the kit-update ECO replaced with 269 drive-2 buffers. Every setup repair of the flow and the ECO was made by resizing, so no setup buffer exists. Placement repair and electrical repair both come from ``repair_design``. The 160 clock-tree inverters are dummy loads of the tree builder. Every inverter outside the clock tree comes from synthesis, since no repair step inserted one.

Not checked
-----------

The glitch bound rests on the single-aggressor model of ``scripts/tie_noise.py``. Sign-off has no crosstalk analysis, so no glitch on the routed tie nets was computed. The greedy grouping is not proved to give the fewest ties. With 8 loads a tie, 673 ties would be the least for the 5,379 shared loads (357 ``tiehi`` and 316 ``tielo``), against 834 kept. Why sign-off counts 5,419 rerouted nets where ``eco/changes.py`` finds 879 changed routes and 4,545 removed nets was not looked into.
