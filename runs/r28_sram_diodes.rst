SRAM input diodes and the GDS antenna check
===========================================

Release 1.2.2's GDS breaks the kit's cumulative antenna rule on one SRAM input when the macro's own metal and gates are counted: ``u_leakage/u_ram_0.u_macro/A_DIN[18]`` (net ``u_leakage/net9448``) at a ratio of 222 on Metal4 against 200, on all four databases. ``check_antennas`` passes it, because it judges the pin from the macro's LEF. That figure was not measured here, since the release 1.2.2 layout was not rebuilt in this run; the project's own GDS check (below) was run only on the layouts of this record.

Commit b410724 puts an ``sg13g2_antennanp`` beside each SRAM input that logic drives (specification, section Antennas) and adds the GDS check ``scripts/antenna_gds.sh``. Commit 7d05e19 let the frozen repair run six rounds instead of three and kept a diode up to 75 um from its pin after the routing stage; commit 193be56 reverts it. This record gives what each did to the frozen database. Neither has been carried through the ECO, area-recovery and clock-tree stages to sign-off, and no full sign-off of either frozen database ran to its end.

The GDS check on bad inputs
---------------------------

``make antenna_selftest``: the kit's ``RM_IHPSG13_1P_256x48_c2_bm_bist`` alone passes (19 s); the same macro with a 0.26 x 200 um Metal2 wire on ``A_DIN[18]`` and no driver fails with 12 items, two gates at each of Ant.b Metal2 to TopMetal2, at a ratio of 269.1. A first version of the script passed klayout a relative report path, which klayout did not write, and the check failed on the missing report.

Run r28a: commit b410724
------------------------

The stages up to the tree (synthesis to ``7_cts.odb``) were built in the working build from inputs that these commits do not change; routing, repair and the final database were built by commit b410724. The run of the ECO stages that followed was stopped in the kit-update repair's second round, and the frozen sign-off was stopped during DRC, after its timing had been written.

- Diodes: the routing stage found 640 SRAM inputs driven by logic and gave 470 of them a diode (the others had a diode or their driver near enough); after legalization with the repair's cells, 18 inputs had neither a diode within 50 um nor their driver within 25 um, and a second diode legalized with every other cell locked left 7, with their nearest diodes 50 to 70 um away. The repair rounds added 10 to 20 diodes each. The final database holds 530 SRAM input diodes and 42 more from ``repair_antennas``, and 37,932 placed cells.
- GDS antenna check (``make checks_frozen``, 1,127 s on 4 threads): FAIL, one net. ``u_map_cache/u_ram_0.u_macro/A_DIN[28]`` (net ``u_map_cache/net10553``) reaches 214.0 from Metal3 on (Metal1 0.9, Metal2 29.2, Metal3 183.9). Its route comes down from the driver on Metal4 and runs 184 um along the channel on Metal3 to the pin; the diode, 21 um from the pin, joins that Metal3 run only through a 7 um Metal4 jog (from the final DEF), so at the Metal3 step neither it nor the driver joins the gate. The net of the reported fault, ``u_leakage/u_ram_0.u_macro/A_DIN[18]``, has no item.
- Slew: the repair's rounds began with 35, 30 and 20 SRAM input slew and capacitance misses on extraction and ended with 11, all on ``u_leakage/u_ram_1.u_macro`` data inputs. Sign-off's timing of the database found 10 at the slow corner, the worst ``A_DIN[26]`` at 1.107 ns against 0.595 ns, 10 at typical and 11 at fast. That net (``u_leakage/net9426``) drives ``A_DIN[26]`` and ``A_DIN[10]``, 413 um apart, from a ``buf_16`` below the macro, so it runs round the macro's end; its extracted capacitance was 0.271 pF after routing and 0.514 pF after the repair rounds had routed it again (slow-corner SPEF of ``8_route`` and ``9_repair_4``). The diodes stand in the channel between the leakage estimator's two SRAMs; run record r29 measured that channel's cells at 46% of its area before routing and 56% in this run's final database, so its rows were not full, and the net's length comes from its route, which ran round both macros of the pair.
- Setup and hold on the repair's last extraction: +0.126 ns and +0.053 ns.
- The kit-update repair of the ECO began its rounds with 13 slew misses on the same SRAM's inputs and had 13 at the start of its second round, when it was stopped.

Run r28b: commit 7d05e19
------------------------

The frozen repair of commit 7d05e19 from run r28a's routed database (``8_route.odb``, unchanged), with up to six rounds and the 75 um reach. The rounds began with these misses on extraction (slew and capacitance; the repair reports slew at every corner, and the fast corner's limit on these pins is 0.38 ns):

::

   repair: round 1, before: setup 0.141 ns, hold 0.053 ns, 35 slew and 9 capacitance misses
   repair: round 2, before: setup 0.126 ns, hold 0.053 ns, 34 slew and 1 capacitance misses
   repair: round 3, before: setup 0.126 ns, hold 0.053 ns, 29 slew and 0 capacitance misses
   repair: round 4, before: setup 0.126 ns, hold 0.053 ns, 29 slew and 0 capacitance misses

The misses of rounds 3 and 4 were all on ``u_leakage/u_ram_1.u_macro``. Run r28a, with three rounds and the 50 um reach, had begun its rounds with 35, 30 and 20 and ended with 11. The run was stopped in its fourth round as not converging, and commit 193be56 reverts commit 7d05e19. The rounds added 9, 7 and 6 diodes, against 20, 20 and 10 in run r28a.

What this leaves
----------------

- The diodes as placed do not meet their aim on the frozen database: one net still breaks the antenna rule, and the SRAM pair of the leakage estimator loses its slew. Neither more repair rounds nor fewer added diodes mended the slew.
- Two causes are seen, not mended here (run record r29 takes both up): the router may join a diode through a higher metal than the net's long run, and the data nets of the lower SRAM of the pair run round the macros. Why ``check_antennas`` passes ``A_DIN[28]`` was not looked into here (run record r29 does); the macro's LEF gives that pin a gate area of 0.20085 um2 and a partial Metal2 area of 3.9091 um2 (19.5 of ratio), and the GDS check reads 29.2 of Metal2 ratio on its gate. Diodes only on the nets that this check reports, mended stage by stage, were not tried.
