# Quirpon-FPR readout engine (`fpr_engine`)

`fpr_engine` is the TFT fingerprint-panel readout engine of a display-integrated sensor controller, in IHP SG13G2 at 115.2 MHz. It sequences the gate lines of a 512 x 768 active-matrix panel, starts the AFE's conversions and turns each row burst into a corrected row of 12-bit pixels at four samples a cycle: dark and per-column baseline subtraction, per-pixel gain and a causal leakage filter across neighbouring columns whose weights adapt by sign-error feedback against shielded reference columns. It holds eight SRAM macros and, in its rebuilt-tree database, about 33,700 placed cells in an L-shaped outline around the AFE's ADC bank.

**Status: the current commit is not signed off as a whole. Its frozen database has SIGNOFF PASS and passes the GDS antenna check with the macros' own metal and gates, and so does its ECO database (run record r29, run r29b, commit 272ac07 with this commit's documents). Its area recovery stops on one tie 51.185 um from its load against the bound of 50 um, so the area-recovered and rebuilt-tree databases are not built on this layout and `make signoff` fails. Release 1.2.2 (commit 15d39ef, run record r27) has SIGNOFF PASS on its frozen, ECO, area-recovered and rebuilt-tree databases, but its GDS breaks the kit's cumulative antenna rule on one SRAM input once the macro's own metal and gates are counted (`u_leakage/u_ram_0.u_macro/A_DIN[18]`, 222 on Metal4 against 200), which neither sign-off nor `check_antennas` sees. The current flow puts a diode beside each SRAM input that logic drives, gives each input that its routes leave within 90 of the rule (the macro's own wire) a further diode and routes it again, and drives each slow SRAM input from a buffer beside it (specification, sections Antennas and Slow SRAM inputs). Release 1.3 is not released.** Release 1.2.2 mends the control reset (specification, section Clocks and resets; interface, section Resets): its assertion reaches the core through a two-stage `core_clk` synchronizer, and the registers that the core reads clear at an `axil_clk` edge after it. The RTL changed at commit 9ef4c5a for the first time since its freeze, so the frozen database was laid out again with the same flow, outline, pins and pin order, and the ECO, area-recovered and rebuilt-tree databases were rebuilt on it. On the new layout three stages needed a fix, made before any of their databases was released: the kit-update repair now strengthens the slow drivers of paths that miss on extraction, the area recovery moves a tie whose load no tie with room reaches within 50 um next to that load (run record r25), and the clock-tree ECO puts a hold buffer in front of an SRAM pin beside that pin, not at the macro's origin, from where it drove round the macro (run record r27). Run r27 is one `make signoff` of commit 15d39ef in a fresh clone; its frozen, ECO and area-recovered DEFs are byte for byte those of run r25.

Release 1.3 adds two databases, the spare-cell base and the metal-only change of the register file's revision 1.3 on that base. Both were built at commit 7071f40 on release 1.2.1's rebuilt-tree database, before the control-reset change, where both had SIGNOFF PASS and met every target of their specification sections (run records r23 and r24, with the stages of commit 0b68537). Their stages and the metal change's RTL and testbench patches stay in the tree, outside `make signoff` and CI, and have not been run on release 1.2.2. `make metal_function` runs the patched testbench on the patched current RTL (the RTL patch is rebased onto the control-reset change).

Releases 1.0 (commit bd65375, run record r14), 1.1 (commit 2e8ac18, r16), 1.2 (commit d90d8ac, r18) and 1.2.1 (commit d2d8049, r22) held the RTL of commit b3cc6c5, and a clean `make signoff` of commit d2d8049 still rebuilds release 1.2.1.

- The **frozen database** is the flow's final database (`build/flow/final.odb`), built with the installed kit. The kit-update ECO starts from it. The RTL was frozen at commit b3cc6c5 and has changed once since, at commit 9ef4c5a, for the control reset; the outline is fixed at 2120.64 x 1413.72 um (2,997,986 um2).
- The **ECO database** (`build/eco/final.odb`) starts from the frozen final database and takes the foundry's late kit update by scripted ECO stages. The update is applied by script (`make kit`) to a copy of the installed kit in the build folder, and the installed kit is left untouched, so that the frozen database still builds. The outline, the pins, their order and the macros stay as frozen.
- The **area-recovered database** (`build/area/final.odb`) starts from the ECO database and shares tie cells: each kept tie holds up to 8 loads of the same constant within 50 um (specification, section Area recovery). It removes 4,538 of the 5,385 tie cells and moves 3 ties, whose loads no tie with room reached within 50 um, next to those loads (one of them on an SRAM's BIST clock pin); it changes no other cell, place or clock net. Only the tie nets that gained loads or moved are routed again. It uses the updated kit.
- The **rebuilt-tree database** (`build/clock/final.odb`) starts from the area-recovered database and builds both clock trees again for power (specification, section Clock power): `sg13g2_buf_8` trunk buffers every 300 um and `sg13g2_buf_4` leaves of up to 8 sinks in place of the frozen flow's `sg13g2_buf_16` trees, no dummy loads, and the gated branches balanced by `sg13g2_buf_2` delays at their heads. The macros hang on taps that no wire must take round a macro, the leads are measured as the clock-tree check measures them, and each repair round strengthens the tree buffers that extraction finds slow. In run r27 it removes the 1,346 tree buffers and dummy loads and the 127 released hold buffers that the new tree leaves spare, adds 1,050 tree buffers and 457 hold buffers, and moves no released cell. It checks hold at the fast and typical corners each alone, as sign-off times them. It uses the updated kit.
- The **spare-cell base** (`build/spare/final.odb`, release 1.3, built at commit 7071f40 on release 1.2.1's rebuilt tree) adds 44 spare groups to the rebuilt-tree database, for functional fixes in the metal layers alone (specification, section Spare cells): 660 spare cells (two-input gates, inverters, a mux, an AOI and an OAI, drive-2 buffers, scan flops with reset and an antenna diode in every group) and 220 ties, in free row sites clear of other nets' routed Metal1 and Via1, with every input tied low and every output open. No released cell moves, and only the tie nets are new wiring.
- The **metal-change database** (`build/metal/final.odb`, release 1.3, built at commit 7071f40) carries revision 1.3 of the register file (interface, section Revision 1.3: STATUS.QUIET_WAIT and STATUS_IRQ.AFE_READY) on the spare base, mapped onto 31 spares and routed on Metal1 to Metal5 alone, with every cell, fill cell and TopMetal shape of the base kept. The RTL and testbench changes are patches in `eco/metal/` that make applies to copies.

The layout of release 1.2.2's rebuilt-tree database (the others are `runs/layout_area.png`, `runs/layout_eco.png` and `runs/layout_frozen.png`, the last two the current commit's, from run r29b, and, for the metal change in the working build, `runs/layout_metal.png`, in which the spare cells are too small to see):

![Layout of the rebuilt-tree database](runs/layout.png)

## Targets and results

The first four databases' figures in the table come from run r27 (release 1.2.2, commit 15d39ef, one clean `make signoff`; the frozen, ECO and area-recovered databases are byte for byte those of run r25), not from the current commit, except where a row names another run. `runs/signoff.csv` holds the current commit's frozen and ECO sign-offs in its `fpr_engine` and `fpr_engine_eco` rows (run r29b: setup +0.149 and +0.209 ns, hold +0.055 and +0.023 ns, 564,694 and 581,970 um2 of cells, 19.395 and 19.831 mW), and run r27's figures in the other rows. The spare base's and the metal change's columns are release 1.3's, built on release 1.2.1's layout, before the control-reset change, with the stages of commit 0b68537 (run records r23 and r24, rows `fpr_engine_spare` and `fpr_engine_metal`); they were not rebuilt on release 1.2.2 and are not comparable with the other columns cell for cell. The rebuilt-tree figures move from one clean rebuild to the next, because OpenROAD's router depends on the order in which the database stores its cells (run record r19): on release 1.2.1, two rebuilds from DEF-equal area-recovered databases ended within 1 ps of setup, 0.4 ps of fast-corner and 0.8 ps of typical-corner hold, and 12 ps of register skew of each other (run record r22). Each rebuild times its own final extraction at each corner alone and mends what misses the hold targets there, so read the hold and setup figures' last digit as good to about 3 ps, and the skew to about 0.02 ns. Testbench, coverage and mutant figures come from run r27's frozen sign-off; the RTL last changed at commit 9ef4c5a. Runs are recorded in [runs/](runs/index.rst).

| Target | Limit | Frozen database | ECO database (updated kit) | Area-recovered database (updated kit) | Rebuilt-tree database (updated kit) | Spare base (updated kit; release 1.3, run r23 on release 1.2.1's layout) | Metal change (updated kit; release 1.3, run r24 on release 1.2.1's layout) |
|---|---|---|---|---|---|---|---|
| Core clock, setup at the slow corner (1.08 V, 125 C, 5% OCV, 0.26 ns uncertainty) | 8.68 ns, slack >= 0 | +0.043 ns (typical +1.507, fast +2.318) | +0.282 ns (typical +1.624, fast +2.366) | +0.285 ns (typical +1.626, fast +2.367) | +0.616 ns (typical +1.840, fast +2.519) | +0.579 ns (typical +1.818, fast +2.532) | +0.579 ns (typical +1.819, fast +2.532); at least +0.30 ns (metal change) |
| Hold at slow, typical and fast, 50 ps uncertainty | slack >= 0 | +0.088, +0.078, +0.052 ns | +0.115, +0.081, +0.020 ns | +0.104, +0.072, +0.020 ns | +0.164, +0.108, +0.063 ns | +0.165, +0.103, +0.062 ns | +0.163, +0.103, +0.055 ns; at least +0.040 ns (metal change) |
| Shift mode, 25 MHz, setup and hold | slack >= 0 | +27.71 ns, +0.052 ns | +27.56 ns, +0.020 ns | +27.55 ns, +0.020 ns | +27.65 ns, +0.063 ns | +27.85 ns, +0.062 ns | +27.28 ns, +0.055 ns |
| Row at four samples, first AFE beat to last image beat | <= 544 cycles | 524 cycles (bench `test=workload`) | 524 cycles (same RTL); `equiv` and `gatesim` pass on the ECO netlist | 524 cycles (same RTL); `equiv` and `gatesim` pass | 524 cycles (same RTL); `equiv` and `gatesim` pass | 524 cycles (same RTL); `equiv` and `gatesim` pass | 524 cycles (patched bench `test=workload`); `equiv` with the patched synthesis and `gatesim` pass |
| Reference sample to `gate_settle_ext` | <= 12 cycles | 10 cycles (bench `test=workload`) | 10 cycles (same RTL) | 10 cycles (same RTL) | 10 cycles (same RTL) | 10 cycles (same RTL) | 10 cycles (patched bench) |
| Starting utilization | 53% | 52.94% of the L core | outline kept | outline kept | outline kept | outline kept | outline kept |
| Outline (bounding box) | at most 2,998,000 um2, fixed at RTL freeze | 2120.64 x 1413.72 um, 2,997,986 um2 | kept exactly (`frozen` check) | kept exactly (`frozen` check) | kept exactly (`frozen` check) | kept exactly (`frozen` check) | kept exactly (`frozen` check) |
| Ports, pins, pin order | as frozen | AFE and gate-driver order in the integration notes | kept exactly (`frozen` check, `pin_table`) | kept exactly (`frozen` check, `pin_table`) | kept exactly (`frozen` check, `pin_table`) | kept exactly (`frozen` check, `pin_table`) | kept exactly (`frozen` check, `pin_table`) |
| Clock tree, placement, logic | as released (area recovery); logic (tree rebuild) |  |  | kept against the ECO database (`frozen` check), the 4,538 removed and 3 moved ties listed | logic kept against the area-recovered database (`frozen` check); tree rebuilt, no released cell moved | clock tree, placement and logic kept against the rebuilt tree (`frozen` check), the 88 spare flops excepted | every cell, fill cell and TopMetal shape kept against the spare base (`base_layers`, `layers` TopVia1 and TopMetal1) |
| Placed cells | about 32,000, ceiling 64,000 | 37,359, 558,950 um2 of cells | 38,410, 576,119 um2 of cells | 33,872, 543,184 um2 of cells | 33,944, 516,620 um2 of cells | 34,474, 525,071 um2 of cells, 660 of them spares and 220 spare ties | 34,474, 525,071 um2 of cells, 31 spares in use (`spare_reach`) |
| Tie cells, largest fanout, farthest load | at most 8 loads within 50 um (area recovery) | 4,049, one load each | 5,385 (39,082 um2), 1, 104.9 um | 847 (6,147 um2), 8, 49.9 um (`tie_rule`) | 847, 8, 49.9 um (`tie_rule`) | 1,070 (850 and 220 spare ties), 8, 50.0 um (`tie_rule`) | 1,070, 8, 50.0 um, 5 emptied ties accepted by name (`tie_rule`) |
| Banned instances of the kit update | zero after the ECO | 6,753 counted against the updated kit (the ECO's 1,336 replaced `a22oi_1`, 560 delay cells and 4,857 drive-1 buffers and inverters); the installed kit allows them | 0 (`banned_cells`) | 0 | 0 | 0 | 0 |
| Hold buffers | under 8% of cell area (2.5% before the update) | 1.64% (562 hold cells, 560 of them delay cells, `hold_area`) | 0.37% (232 buffers, no delay cell) | 0.39% (the same 232 buffers) | 0.99% (562 buffers, no delay cell: 127 of the 232 removed, 457 added) | the same 408 (`base_compare`) | the same 408, and 3 spare `buf_2` as hold delay |
| Macro clock lead over the registers | 0.35 to 0.85 ns at slow | 0.530 to 0.791 ns | 0.514 to 0.794 ns (`clock_tree`) | 0.515 to 0.793 ns | 0.483 to 0.670 ns (`clock_tree` PASS) | 0.465 to 0.602 ns (`clock_tree` PASS) | 0.465 to 0.602 ns (`clock_tree` PASS) |
| Clock skew, insertion delay, clock slew, `core_clk` (sign-off's) | skew at most 0.50 ns (tree rebuild), clock-pin slew at most 150 ps | 0.77 ns, 2.04 ns, 88 ps | 0.82 ns, 2.09 ns, 94 ps | 0.82 ns, 2.09 ns, 95 ps | 0.39 ns, 2.27 ns, 96 ps | 0.40 ns, 2.26 ns (`clock_tree` mean), 126 ps | 0.40 ns, 2.26 ns (`clock_tree` mean), 126 ps |
| Lane centres from the notch corner | within 635 um | 313, 319, 438, 605 um (`check_floorplan`) | 314, 319, 437, 607 um | 315, 320, 440, 607 um | 315, 320, 439, 606 um | 311, 299, 443, 600 um | 311, 299, 443, 600 um |
| Signal routing Metal1 to Metal5, grid on Metal5 and TopMetal1 | | 0 router violations, nothing above Metal5 | same | same | same | same | same |
| Slew, capacitance, fanout | Liberty limits | no miss | no miss | no miss | no miss | no miss | no miss |
| Static IR drop | 3% per rail | 0.10%, fed at the TopMetal1 strap ends | 0.10% | 0.10% | 0.08% | 0.095% | 0.095% |
| DRC (main and extra rules), LVS | clean | clean | clean | clean | clean | clean | clean |
| Power, workload run | reported; at least 3.0 mW below the area-recovered database (tree rebuild) | 19.38 mW | 19.79 mW (leakage 10.1 uW) | 19.81 mW (leakage 9.9 uW) | 15.52 mW (leakage 8.92 uW) | 15.17 mW (leakage 8.99 uW) | 15.19 mW (leakage 8.99 uW) |
| Clock-network power at the workload (sign-off's `clock_power_mw`) | at least 40% below the area-recovered database (tree rebuild) |  | 9.012 mW | 9.018 mW | 4.730 mW (-47.5%) | 4.448 mW | 4.455 mW |
| Clock-tree buffers and dummy loads |  |  |  | 1,346 | 1,050 | 1,029 | 1,029 |
| Line and branch coverage | 90% each | 99.6% and 98.7% | same RTL | same RTL | same RTL | same RTL | 99.6% and 98.6% on the patched RTL |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 29 of 30, 18 of 20 | same RTL | same RTL | same RTL | same RTL | 29 of 30, 18 of 20 on the patched RTL |

### What the area recovery saved

Against the ECO database, the area-recovered database of run r25 has 4,538 fewer placed cells (4,538 ties removed, 3 moved, no antenna diode added) and 32,935 um2 less cell area (5.7%). Leakage at the typical corner falls by 0.26 uW (2.6%). The total power at the workload rises by 11 uW (0.06%), because the shared tie nets take 2,199 um more wire than the single ones did (`make tie_wire`: 58,370 um on 5,385 nets before, 60,569 um on 847 nets after), and their neighbours, clock nets among them, carry that much more coupling. Setup slack changes by +3 ps at slow, and hold slack by -11, -9 and 0 ps at slow, typical and fast. Release 1.2.1's area recovery (run record r22) gave the same picture: 4,545 ties removed, 32,969 um2 (5.7%), +10 uW. The power by group and the buffers and inverters by origin of release 1.2.1's ECO database are in run record r15.

### What the rebuilt tree saved

This section gives release 1.2.1's tree (run records r18 to r22); `make clock_report` has not been run on release 1.2.2. Release 1.2.2's tree (run r27) takes 4.730 mW against the area-recovered database's 9.018 mW (47.5% less) and 15.52 mW against 19.81 mW in all (4.28 mW less), so the 40% and 3.0 mW targets are met on it too.

Against the area-recovered database, the clock network takes 4.448 mW instead of 9.17 mW at the workload (51.5% less), and the block 15.17 mW instead of 19.87 mW (4.71 mW less). The 40% and 3.0 mW targets are met, and so is the specification's expectation of about 4.6 mW. Release 1.2's first rebuilt tree took 4.71 mW and 15.42 mW (run record r18); release 1.2.1's tree puts a `buf_2` instead of a `buf_4` wherever a branch is delayed in front of one pin. Before and after, from sign-off's instance power and extraction (`make clock_report`) and sign-off's figures:

| Figure | Area-recovered | Rebuilt tree |
|---|---|---|
| Clock buffers and inverters | 1,148 buf_16, 142 inv_2, 71 buf_8, 16 inv_4, 9 buf_4, 1 buf_2, 1 inv_16, 1 inv_8 | 830 buf_8, 116 buf_4, 81 buf_2, 2 buf_16 |
| Buffers from the `core_clk` port to the deepest register | 17 | 14 |
| Clock wire | 163,150 um | 141,806 um |
| Clock-network power | 9.171 mW | 4.448 mW |
| Register power | 5.448 mW | 5.428 mW |
| Combinational power | 3.193 mW | 3.230 mW |
| Macro power | 2.061 mW | 2.060 mW |
| Total power at the workload | 19.873 mW | 15.166 mW |
| Leakage | 9.92 uW | 8.85 uW |
| Placed cells, cell area | 33,778, 543,903 um2 | 33,594, 512,936 um2 |
| Register skew and insertion delay at slow (sign-off's) | 0.733 ns, 2.184 ns | 0.40 ns, 2.27 ns |
| Setup slack at slow, typical, fast | +0.164, +1.582, +2.330 ns | +0.575, +1.816, +2.531 ns |
| Hold slack at slow, typical, fast | +0.138, +0.082, +0.045 ns | +0.165, +0.103, +0.062 ns |
| Hold buffers | 269 (0.45% of cell area) | 408 (0.72%): 124 of the 269 removed, 263 added |

The clock gates, the registers and the macros stay where they were released, and every other cell too: only new and resized cells were legalized. The tree holds about twice the buffers of the least tree that the fanout limit allows (512), because the tree builder branches its trunk in two at each level, but most of them lie behind clock gates, where the clock seldom runs. Run records r20 and r22 give the tree by origin (the same tree in both), r19 the clock paths stage by stage, and r21 the hold buffers by origin.

### Changed instances of the ECOs

`make eco_changes`, `make area_changes` and `make clock_changes` compare the final DEFs of each ECO with its start and give each change the reason recorded by the stage that made it (`build/eco/reports/changed_instances.tsv`, `build/area/reports/changed_instances.tsv`, `build/clock/reports/changed_instances.tsv`, fill left out; moves with their distance). Release 1.2.1, run r22 (run records r25 and r27 give release 1.2.2's):

| Change | Ban | Setup | Hold | Electrical | Antenna | Tie | Clock tree | Total |
|---|---|---|---|---|---|---|---|---|
| Kit update, added | 1,347 | 1 | 269 | 30 | 32 | 0 | 0 | 1,679 |
| Kit update, removed | 546 | 0 | 0 | 0 | 0 | 0 | 0 | 546 |
| Kit update, resized | 6,186 | 0 | 0 | 0 | 0 | 0 | 0 | 6,186 |
| Kit update, moved | 2,184 | 0 | 0 | 0 | 0 | 0 | 0 | 2,184 |
| Area recovery, added | 0 | 0 | 0 | 0 | 3 | 0 | 0 | 3 |
| Area recovery, removed | 0 | 0 | 0 | 0 | 0 | 4,545 | 0 | 4,545 |
| Tree rebuild, added | 0 | 0 | 263 | 25 | 12 | 0 | 1,029 | 1,329 |
| Tree rebuild, removed | 0 | 0 | 124 | 0 | 0 | 0 | 1,389 | 1,513 |
| Tree rebuild, resized | 0 | 1 | 0 | 0 | 0 | 0 | 0 | 1 |

The kit update leaves 12,977 nets with other routes than in the frozen database, and 546 nets went with the delay cells. Sign-off's own comparison counts 1,647 cells added, 546 removed, 6,186 resized and 2,184 moved, and 13,466 nets rerouted; the difference in added cells equals the 32 antenna diodes that the ECO added. The area recovery changes the routes of 879 nets and removes 4,545, and the stage lists every kept tie with its loads in `build/area/tie_groups.tsv` (834 shared ties). Sign-off counts 0 cells added, 4,545 removed, none resized or moved, and 5,419 nets rerouted, for the area recovery. The tree rebuild changes the routes of 2,610 nets and removes 522, and moves no released cell. Sign-off counts 1,317 cells added, 1,513 removed, 1 resized, 0 moved and 3,119 nets rerouted for it; the 12 added cells fewer are its antenna diodes.

## What is closed and what is open

Closed:

- The specification, the interface document and the review table; the full-size RTL of every unit, frozen at commit b3cc6c5 and changed once since, for the control reset (commit 9ef4c5a); the reference model and the self-checking testbench (twelve runs, all passing, with the throughput and reference-latency figures within their limits). The testbench, the design description and the model vectors match the locked copies (`signoff lock`).
- Constraints for the functional and shift modes, and the flow from synthesis to GDS on the L floorplan: macros and pins placed by script, eight scan chains, clock trees that clock each SRAM about 0.6 ns early, repair on extracted parasitics in rounds, and room kept for the kit update's replacements.
- The kit update (`make kit`) and the ECO (`make eco`): every banned instance replaced, timing and electrical repair on extraction with the updated rules, the slow drivers of paths that miss on extraction made stronger before the resizer runs (`eco/slow_drivers.tcl`, run record r25), incremental routing, antenna repair, fill and GDS, with the outline, pins, pin order and macros kept.
- The area-recovery ECO (`make area_eco`): the tie sharing rule derived in the specification, section Area recovery (8 loads from the Liberty fanout limit, 50 um from a simulated glitch bound), 4,538 tie cells removed and 3 moved next to loads that no tie with room reached (release 1.2.1: 4,545 removed, none moved), incremental routing of the changed tie nets, antenna repair, fill and GDS, with the outline, pins, pin order, macros, clock tree, placement and logic kept against the released ECO database.
- The clock-tree ECO (`make clock_eco`): the released tree measured and split by power, level and origin (`scripts/clock_report.py`), the plan in the specification, section Clock power, the tree rebuilt with `buf_8` trunks, `buf_4` leaves and `buf_2` delays, balanced on an estimate whose clock wire takes the extracted 0.189 fF per um, the macros hung on taps that need no wire round a macro and held at their lead by the clock-tree check's own measure, slow tree buffers strengthened on each extraction, setup and hold repaired on extraction in up to six rounds with the port budgets read as sign-off reads them and hold timed at the fast and typical corners each alone after each extraction (`eco/corner_hold.tcl`), hold buffers in front of SRAM pins placed beside the pin, the released hold buffers that the new tree leaves spare removed in a session of its own (`eco/clock_spare.tcl`, run record r21), incremental routing, antenna repair, fill and GDS, with the outline, pins, pin order, macros and logic kept against the area-recovered database. `make clock_paths` traces the tree's paths on the estimate and on extraction through the stage's databases (run record r19 on release 1.2's stage: the leads were measured against sign-off's budget mean, and taps across the SRAM rows and a clock wire 14% light made extraction 0.35 ns later than the estimate).
- Release 1.2.2's targets for the rebuilt-tree database, from one clean `make signoff` of commit 15d39ef (run record r27), all four databases with SIGNOFF PASS: every macro lead within 0.40 to 0.80 ns (0.483 to 0.670 ns); register skew 0.39 ns, at most 0.50 ns; clock network 4.730 mW, 47.5% below the area-recovered database's 9.018 mW, and 15.52 mW in all, 4.28 mW below; setup +0.616 ns; hold +0.164, +0.108 and +0.063 ns; shift mode met; no slew, capacitance or fanout miss; 562 hold buffers (0.99%); the tie rule, zero banned cells, IR drop, DRC and LVS, and the [frozen] keep list `ports, pins, pin_order, outline, logic`.
- Release 1.2.1 (commit d2d8049, RTL before the control-reset change), from one clean `make signoff` (run record r22, status 0): every macro lead within 0.40 to 0.80 ns (0.465 to 0.602 ns); register skew 0.40 ns, at most 0.50 ns, with the stage's last estimate and extraction 0.06 ns apart; clock network 4.448 mW and 15.166 mW in all, under release 1.2's 4.707 and 15.416 mW; setup +0.575 ns, over +0.413 ns; hold +0.165, +0.103 and +0.062 ns, over +0.151, +0.101 and +0.060 ns; shift mode met; 408 hold buffers, under 442; the tie rule, zero banned cells, IR drop, DRC and LVS as in release 1.2, and the [frozen] keep list `ports, pins, pin_order, outline, logic`.
- Release 1.3's spare-cell base (`make spare_eco`), built at commit 7071f40 on release 1.2.1's rebuilt tree in the working build and not rebuilt on release 1.2.2: the plan in the specification, section Spare cells (mix, count, places and the allowances derived from the area recovery's cost per pF of wire), reviewed before the change was mapped (review table, DR18 to DR31), 44 groups of 15 spares and 5 ties packed into free sites clear of other nets' routed Metal1 and Via1, every input tied within the tie rule, SIGNOFF PASS with the [frozen] keep list `ports, pins, pin_order, outline, clock_tree, placement, logic` (the 88 spare flops excepted, with the reason), every slack within 5.1 ps of the rebuilt tree's, +0.4 uW of clock and +1.5 uW of total power, the same 408 hold buffers, and every own check, the largest distance from a logic cell to a group 236.2 um against the stated 240 um (run record r23).
- Release 1.3's metal-only change of revision 1.3 (`make metal_eco`), built at commit 7071f40 in the working build and not rebuilt on release 1.2.2: the interface revision, the RTL and testbench patches applied by make to copies with a design description of their own, the netlist patch onto 31 spares by query with clock leaves, hold buffers and scan neighbours chosen by timing, routing on Metal1 to Metal5 only, the emptied ties accepted by name, and the metal database's own scan chains. SIGNOFF PASS, with equivalence against the patched RTL's synthesis, the patched testbench on the RTL and both netlists, coverage and mutants on the patched RTL, and the [frozen] keep list `ports, pins, pin_order, outline, base_layers` with `layers` TopVia1 and TopMetal1. Setup +0.580 ns at the slow corner and hold +0.163, +0.103 and +0.055 ns in both modes, against floors of +0.30 and +0.040 ns; every own check passed (run record r24).
- The hand-off views of all four databases (`make views`): GDS, LEF with clock ports USE CLOCK and antenna areas, Liberty at three corners each written in a session of its own, netlist, SPEF, and SDC for the netlist and for the timing models; the pin table in the integration notes.
- The project's own checks on all four databases (floorplan and frozen macros, lanes, cell count, hold area, clock tree with the macro leads, banned cells, pin table, tie rule, scan flush through every chain, the control reset's clear paths, worst paths) and on the RTL (four-state reset check, control-reset bench, control-reset paths), all run by `make signoff` and passing on release 1.2.2 (run record r27). The GDS antenna check came later and was not run on release 1.2.2.
- The GDS antenna check (`scripts/antenna_gds.sh`, specification, section Antennas): the kit's antenna deck, in a copy written at run time, counts a layer's metal against a gate unless a driver or diode is joined to it by that layer or a lower one, on the GDS with the macros' own metal and gates. `make checks_frozen` and the changed databases' checks run it, and it passes on the current commit's frozen and ECO databases (run r29b); and `make antenna_selftest` (in `make ci`) sees it pass on the kit's SRAM alone and fail on the SRAM with a 200 um Metal2 wire and no driver on one input (run record r28).
- The control reset's assertion (specification, section Clocks and resets; interface, section Resets): the sequencer follows `axil_rst_n` through a two-stage `core_clk` synchronizer, from whose output it starts no frame, discards no row and issues no command, and the registers that the core reads clear from a control-domain register that samples that output, so they change only at an `axil_clk` edge after the core has stopped following them. A LOAD_WEIGHTS that waits when the reset comes still loads, from WEIGHT_INIT as it stands. Three checks of it, each seen to fail on the RTL before the mend: `make control_reset` (a directed bench that asserts the reset in each cycle from h to h + 6 around a frame start), `make reset_paths` (every `core_clk` register input that the assertion reaches with no `core_clk` register between) and `scripts/clear_paths.tcl` (the clear's paths through the cleared registers' clear arcs, timed at the slow and fast corners on each database). All three pass on the release (run record r25).
- The interface document brought to the design: `afe_samples` changes in the cycle before a line's first strobe, a burst closes BURST_TIMEOUT + 1 cycles after `afe_convert`, and LOAD_WEIGHTS loads at the next `afe_convert` with WEIGHT_INIT as it stands then. Nine gaps closed: the gate-off count over a change of GATE_OFF_INTERVAL, a map error inside a frame and the STOP that waits for its end, the rows discarded at a frame start and at an abort, read-back of RW fields, the cycle from which the quiet wait counts, the cycle that raises the enables, a beat in the cycle of `afe_convert`, and START with STOP in one write.
- The revision 1.3 testbench patch judges the burst timeout, the end of the quiet wait and AFE_READY's `irq` in one cycle, with a directed case of the 128th beat at the timeout's last cycle and the one after (run record r26).

Open:

- The SRAM input antennas (specification, sections Antennas and Slow SRAM inputs). Release 1.2.2's GDS breaks the rule on `u_leakage/u_ram_0.u_macro/A_DIN[18]` (222 on Metal4 against 200, on all four databases); this figure was not measured by the project's check, since release 1.2.2 was not rebuilt. The current flow mends it on the frozen and ECO databases (run r29b: GDS antenna check PASS and SIGNOFF PASS on both), but:
  - The area recovery stops on this layout: `u_map_cache/u_ram_1.u_macro_3854` lands 51.185 um from `u_map_cache/u_ram_1.u_macro/A_BM[24]`, beyond the tie rule's 50 um. No fix was tried; the area-recovered and rebuilt-tree databases are not built, and `make signoff` of the current commit fails.
  - The at-risk rule's allowance of 90 for an SRAM's own wire was compared with the GDS on one net only (20.7 there).

- Release 1.3 has not been released. Its spare base and metal change were built on release 1.2.1's rebuilt tree, before the control-reset change, and have not been built on release 1.2.2; their stages and patches stay in the tree outside `make signoff` and CI. The patched testbench passes on the patched current RTL (`make metal_function`).
- The control reset's directed bench (`make control_reset`) drives constant map and AFE data and asserts the reset 1 ns after a core edge only, so it covers one phase of the asynchronous assertion. It is a bench of its own, not a thirteenth run of the locked testbench, which holds twelve runs. At d = 1 it requires a frame, as the interface states (the reset reaches the core after the start); a design that started no frame there would fail it.
- `make reset_paths` is structural and reads the RTL, not the netlist: it cannot see whether a path is masked, and it does not check the layout's netlist.
- Sign-off does not time paths through a register's clear arc. `scripts/clear_paths.tcl` times the clear of the registers that the core reads through those arcs, on each database's last extraction; it is the project's own check, not sign-off's.
- The revision 1.3 testbench's exact `irq` check does not fail on a copy of the RTL that closes a burst one cycle early; the QUIET_WAIT check catches that copy (run record r26).
- The kit-update repair's slow-driver step uses a fixed bound of 0.3 ns of output slew and met one path on this layout (run record r25). The frozen flow's repair has no such step, and its setup margin is +43 ps.
- A tie moved by the area recovery stands 49.7 um from its load, 0.3 um inside the bound, because the rows beside the map cache's pins are full.
- A later clean rebuild of release 1.2.1's code (commit 9dd4922) gave 410 hold buffers, 33,598 placed cells and 512,965 um2 of cells for the rebuilt tree, against run r22's 408, 33,594 and 512,936, with setup +0.5745 ns and fast-corner hold +0.0621 ns. So the rebuilt tree's counts spread by a few cells between rebuilds too, like its slacks.
- The spare base moves 337 other nets' routes, because the router must reach the spares' pins. Holding every other net as fixed shapes did not route (run record r23). The paths near the worst slacks kept theirs, but a later change on this base may see a few ps of such noise.
- The metal change's placement of new loads relies on the mapper's own estimate of timing and fanout; a reused net that holds the fanout limit is relieved only when its driver is a buffer or an inverter, and the mapper fails otherwise.

- The removal of spare hold buffers runs in a session of its own after the repair rounds, because in the rounds' session OpenROAD's router, which holds the routes of the rounds before, stopped on the merged nets (GRT-0703) in one trial run and crashed (signal 11) in three others, twice on its next incremental route and once in the electrical repair; the resizer's own buffer removal also refuses a buffer on a pin that a timing search went through (RSZ-0097). The merged nets are marked for the router by putting the cells beside each removed buffer back where they stand (run record r21). The cause inside OpenROAD was not looked into.
- Hold buffers that the rounds add are not removed again when a later round leaves them spare; only the released ones are judged.
- The clock-tree ECO's rounds ended at the sixth of six in run r27 (the trial of the same commit on run r25's area-recovered database ended at the fourth). A rebuild that still missed after the sixth would go on to sign-off with the miss, which sign-off then fails.
- The drive given to an SRAM input after the hold buffers judges the placement estimate, which reads nets that run round a macro short. A hold buffer in front of an SRAM pin goes beside the pin, but the legalizer may move it away where the rows there are full. In run r27 no round began with a slew miss.
- The stage does not give the same routes from two databases whose DEFs are equal. OpenROAD's router visits cells by object id, and two clean rebuilds store a few cells under other ids, so their routes differ on some nets and their figures by a few ps (run record r19). Reading the database back from its DEF would fix the ids but drops the design hierarchy that the ECO's repair relies on. The README gives the rebuilt-tree figures with the spread seen between two such rebuilds. Run twice from one database file, the stage gave byte-identical DEFs (run record r20); release 1.2's stage differed there only in the order in which the router listed a few nets' segments (r19).
- The placement estimate still differs from extraction net by net (an RMS error of 19% in wire capacitance on the clock nets over 20 fF, and up to 80% short on nets that run round a macro). The stage therefore strengthens slow tree buffers on each extraction, and a global route was no better as the estimate (run record r19).
- In run r27 the `axil_clk` registers of the rebuilt tree arrive 0.046 ns after the `core_clk` registers on average at the slow corner (frozen database: 0.007 ns before; release 1.2.1's rebuilt tree: 0.118 ns after). The stage delays the `axil_clk` tree on the estimate, which reads `core_clk` later than extraction does. The paths between the two clocks pass sign-off; the offset is not mended.
- The rebuilt trees hold about twice the buffers of the least tree at a fanout of 8, because the tree builder branches its trunk in two at each level; no own tree builder was written.
- Short hold is mended at endpoints, not by the tree itself (release 1.2.1, run r22: 4 drive-2 buffers for the slow corner and 11 for the fast and typical corners timed alone; run r25: 433 hold buffers in the first repair round after an extraction that read 0.81 ns of register skew, and 23 more in the later rounds).
- Three mutants survive, each argued in the verification document, section Coverage and mutants, to change no port in any cycle.
- The hand-off timing models carry no OCV derate; the model SDC carries the block's derates, and flat timing stays the reference check (integration notes, section Hand-off views).
- Sign-off's DRC does not judge the density rules, so metal and active density is left to the chip's fill.
- The IR-drop figure assumes that the chip feeds every TopMetal1 strap at both ends.
- Margins are thin on release 1.2.2 (run r27): setup at the slow corner is +43 ps on the frozen database, and hold at the fast corner +52 ps (frozen), +20 ps (ECO and area-recovered, a scan-data input in the leakage estimator) and +63 ps (rebuilt tree). The map cache's clock lead on the frozen database is at the bar of 0.85 ns.
- The tie distance bound rests on a single-aggressor glitch model (`scripts/tie_noise.py`); sign-off has no crosstalk analysis, so no glitch on the routed tie nets was computed.
- The area recovery does not lower the total power at the workload (+11 uW in run r25, from the longer tie wiring); only leakage falls. The tree rebuild does.
- The tie grouping is greedy: on release 1.2.1's layout it kept 834 shared ties where 673 would be the least for 8 loads a tie, and on release 1.2.2's it left two loads whose reachable ties were full, whose ties it then moved.
- Sign-off's counts of added cells and rerouted nets differ from the changed-instance reports': it leaves out the antenna diodes (32 in the kit update, 3 in the area recovery, 12 in the tree rebuild), and counts 13,466, 5,419 and 3,119 rerouted nets against the reports' 12,977, 879 and 2,610 changed routes. How sign-off compares the wiring was not looked into.

## Building and testing

Tools: `signoff` (the sign-off command installed on the machine, required; only its SIGNOFF PASS counts as signed off), OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`).

The test command, which CI runs (`.ci/run`):

    make ci

It runs the testbench, coverage and mutants through `signoff`, the control reset's directed bench and its path check on the RTL, the GDS antenna check's self-test on the kit's SRAM, the flow through placement with the floorplan check, and the early sign-off of the placed database's constraints.

| Command | What it does |
|---|---|
| `make final` | the frozen database and its GDS in `build/flow/` |
| `make views` | the hand-off views of the four databases that `make signoff` builds, in `build/flow/views/`, `build/eco/views/`, `build/area/views/` and `build/clock/views/` (`make frozen_views`, `make eco_views`, `make area_views` and `make clock_views` for one; `make spare_views` and `make metal_views` for release 1.3's two) |
| `make kit` | the kit update, applied to a copy of the installed kit in `build/kit/` |
| `make eco` | the kit-update ECO on the frozen final database (rebuilt first when missing), and its changed-instance report, in `build/eco/` |
| `make area_eco` | the area-recovery ECO on the ECO database, and its changed-instance report, in `build/area/` |
| `make area_except` | writes the removed and moved ties into `signoff/fpr_engine_area.removed.toml`, the area configuration's frozen exceptions (commit the file after the grouping or the layout changes) |
| `make clock_eco` | the clock-tree ECO on the area-recovered database, and its changed-instance report, in `build/clock/` |
| `make spare_eco` | the spare-cell base on the rebuilt-tree database, and its changed-instance report, in `build/spare/` |
| `make metal_eco` | the metal-only change of revision 1.3 on the spare base (patched sources, synthesis, netlist patch, routing, GDS), and its changed-instance report, in `build/metal/` |
| `make metal_ties` | writes the ties that the metal change empties into `eco/metal/emptied_ties.txt`, which the tie check accepts by name (commit the file after the mapping changes) |
| `make metal_function` | the patched testbench on the patched RTL, through `signoff` (not part of `make ci`, since release 1.2.2 does not carry the metal change) |
| `make control_reset` | the control reset's directed bench (`tb/tb_control_reset.sv`, Icarus): the reset asserted in each cycle from h to h + 6 around a frame start |
| `make reset_paths` | every `core_clk` register input that the control reset's assertion reaches with no `core_clk` register between (Yosys, structural, on the RTL) |
| `make reset_xcheck` | the four-state reset check (Icarus) |
| `make checks_frozen`, `make checks_eco`, `make checks_area`, `make checks_clock`, `make checks_spare`, `make checks_metal` | the project's own checks on each final database, the control reset's clear paths (`scripts/clear_paths.tcl`) and the GDS antenna check (`scripts/antenna_gds.sh`) among them |
| `make antenna_frozen`, `make antenna_eco`, `make antenna_area`, `make antenna_clock` | the GDS antenna check alone on one database, in `build/checks/antenna_*/` (1,127 s on 4 threads for the frozen database in run r28a) |
| `make antenna_selftest` | the GDS antenna check on the kit's SRAM alone, which must pass, and with a 200 um Metal2 wire and no driver on one input, which must fail |
| `make spare_targets`, `make metal_targets` | the spare base's and the metal change's sign-off figures against the database that each starts from (after their sign-offs) |
| `make buffer_origins`, `make tie_wire` | buffers and inverters of the frozen, ECO and area-recovered databases by origin, and the routed wire of the tie nets |
| `make clock_paths` | the rebuilt tree's clock nets and pins on the placement estimate and on extraction, for each of the stage's databases, with the latest register paths stage by stage and what changed between the repair rounds, in `build/clock/reports/clock_paths/` |
| `make tree_power`, `make clock_report` | the clock power of the released and the rebuilt tree before routing, at the workload's activity, and the clock network report of the area-recovered and the rebuilt-tree database from their sign-off power (after `make signoff`) |
| `make signoff` | everything from a clean build folder: the frozen, ECO, area-recovered and rebuilt-tree databases, their four sign-offs, every own check on them and the checks of the RTL (release 1.2.1's took 134 minutes on 8 threads a tool, run record r22; run r27 took 3 hours 37 minutes, beside another run of 8 threads for its first two hours, run record r27). The spare base and the metal change are not built here (`make spare_eco`, `make metal_eco`, `make signoff_spare`, `make signoff_metal`) |
| `make layout_image` | the layout pictures in `runs/` |

Make `build/` a link to a folder outside the checkout if you want results to survive a new checkout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | top-level testbench and the model's vectors |
| `model/` | reference model and its self-test |
| `constraints/` | SDC by mode |
| `flow/`, `scripts/` | synthesis settings, flow stages, the project's own checks |
| `eco/` | the kit-update script, the stages of the three ECOs, the spare base and the metal change, and the metal change's RTL and testbench patches (`eco/metal/`) |
| `signoff/` | sign-off configurations of the six databases and the specification's limits |
| `doc/` | specification (`plan.rst`), interface, integration notes, verification, review table |
| `runs/` | run table and records |
