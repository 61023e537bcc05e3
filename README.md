# Quirpon-FPR readout engine (`fpr_engine`)

`fpr_engine` is the TFT fingerprint-panel readout engine of a display-integrated sensor controller, in IHP SG13G2 at 115.2 MHz. It sequences the gate lines of a 512 x 768 active-matrix panel, starts the AFE's conversions and turns each row burst into a corrected row of 12-bit pixels at four samples a cycle: dark and per-column baseline subtraction, per-pixel gain and a causal leakage filter across neighbouring columns whose weights adapt by sign-error feedback against shielded reference columns. It holds eight SRAM macros and, in its rebuilt-tree database, about 33,700 placed cells in an L-shaped outline around the AFE's ADC bank.

**Status: release 1.2.1 (commit d2d8049, run record r22) is the latest release, signed off on four databases by one clean `make signoff`. Release 1.3 is not released.** It adds two databases: the spare-cell base, and the metal-only change of the register file's revision 1.3 on that base. Both were built in the working checkout's build folder on release 1.2.1's rebuilt-tree database (whose DEF equals run r22's), not by a clean `make signoff` of all six, which has not been run. In that build both have SIGNOFF PASS and pass every own check and every target of their specification sections: the spare base against the rebuilt tree (run record r23), the metal change against the spare base (run record r24). The figures of both new databases come from the stages of commit 0b68537 in that build.

Releases 1.0 (commit bd65375, run record r14) and 1.1 (commit 2e8ac18, run record r16) held the first two and the first three databases, and the release 1.2.1 run rebuilt them exactly: their final DEFs are byte for byte those of run r16. Release 1.2 (commit d90d8ac, run record r18) held the first rebuilt tree, whose own clock-tree check failed. A first build of release 1.2.1 (commit 67cfb7a, run record r20) passed sign-off but missed two of its targets, 521 hold buffers against 442 and +0.058 ns of fast-corner hold against +0.060 ns; commit d2d8049 mends both (run record r21) and supersedes it.

- The **frozen database** is the flow's final database (`build/flow/final.odb`), built with the installed kit. The kit-update ECO starts from it. The RTL has been frozen since commit b3cc6c5, and the outline is fixed at 2120.64 x 1413.72 um (2,997,986 um2).
- The **ECO database** (`build/eco/final.odb`) starts from the frozen final database and takes the foundry's late kit update by scripted ECO stages. The update is applied by script (`make kit`) to a copy of the installed kit in the build folder, and the installed kit is left untouched, so that the frozen database still builds. The outline, the pins, their order and the macros stay as frozen.
- The **area-recovered database** (`build/area/final.odb`) starts from the ECO database and shares tie cells: each kept tie holds up to 8 loads of the same constant within 50 um (specification, section Area recovery). It removes 4,545 of the 5,395 tie cells, adds 3 antenna diodes and changes no other cell, place or clock net. Only the tie nets that gained loads are routed again. It uses the updated kit.
- The **rebuilt-tree database** (`build/clock/final.odb`) starts from the area-recovered database and builds both clock trees again for power (specification, section Clock power): `sg13g2_buf_8` trunk buffers every 300 um and `sg13g2_buf_4` leaves of up to 8 sinks in place of the frozen flow's `sg13g2_buf_16` trees, no dummy loads, and the gated branches balanced by `sg13g2_buf_2` delays at their heads. The macros hang on taps that no wire must take round a macro, the leads are measured as the clock-tree check measures them, and each repair round strengthens the tree buffers that extraction finds slow. It removes the 1,389 tree buffers and dummy loads and the 124 released hold buffers that the new tree leaves spare, adds 1,029 tree buffers and 263 hold buffers, and moves no released cell. It checks hold at the fast and typical corners each alone, as sign-off times them. It uses the updated kit.
- The **spare-cell base** (`build/spare/final.odb`) adds 44 spare groups to the rebuilt-tree database, for functional fixes in the metal layers alone (specification, section Spare cells): 660 spare cells (two-input gates, inverters, a mux, an AOI and an OAI, drive-2 buffers, scan flops with reset and an antenna diode in every group) and 220 ties, in free row sites clear of other nets' routed Metal1 and Via1, with every input tied low and every output open. No released cell moves, and only the tie nets are new wiring.
- The **metal-change database** (`build/metal/final.odb`) carries revision 1.3 of the register file (interface, section Revision 1.3: STATUS.QUIET_WAIT and STATUS_IRQ.AFE_READY) on the spare base, mapped onto 31 spares and routed on Metal1 to Metal5 alone, with every cell, fill cell and TopMetal shape of the base kept. The RTL and testbench changes are patches in `eco/metal/` that make applies to copies.

The layout of the rebuilt-tree database (the others are `runs/layout_area.png`, `runs/layout_eco.png`, `runs/layout_frozen.png` and, for the metal change in the working build, `runs/layout_metal.png`, in which the spare cells are too small to see):

![Layout of the rebuilt-tree database](runs/layout.png)

## Targets and results

The first four databases' figures come from the release run r22, from commit d2d8049, in `runs/signoff.csv` (rows `fpr_engine`, `fpr_engine_eco`, `fpr_engine_area` and `fpr_engine_clock`), except where a row names another run. The spare base's and the metal change's come from their sign-offs in the working build, with the stages of commit 0b68537 (run records r23 and r24, rows `fpr_engine_spare` and `fpr_engine_metal`). The rebuilt-tree figures move from one clean rebuild to the next, because OpenROAD's router depends on the order in which the database stores its cells (run record r19). A scratch rebuild of the same code from a DEF-equal area-recovered database ended within 1 ps of this run's setup, 0.4 ps of its fast-corner and 0.8 ps of its typical-corner hold, and 12 ps of its register skew, on the stage's own extraction (run record r22). Each rebuild times its own final extraction at each corner alone and mends what misses the hold targets there, so read the hold and setup figures' last digit as good to about 3 ps, and the skew to about 0.02 ns. Testbench, coverage and mutant figures come from the same run; the RTL has not changed since commit b3cc6c5. Runs are recorded in [runs/](runs/index.rst).

| Target | Limit | Frozen database | ECO database (updated kit) | Area-recovered database (updated kit) | Rebuilt-tree database (updated kit) | Spare base (updated kit) | Metal change (updated kit) |
|---|---|---|---|---|---|---|---|
| Core clock, setup at the slow corner (1.08 V, 125 C, 5% OCV, 0.26 ns uncertainty) | 8.68 ns, slack >= 0 | +0.041 ns (typical +1.498, fast +2.302) | +0.160 ns (typical +1.578, fast +2.329) | +0.164 ns (typical +1.582, fast +2.330) | +0.575 ns (typical +1.816, fast +2.531) | +0.579 ns (typical +1.818, fast +2.532) | +0.579 ns (typical +1.819, fast +2.532); at least +0.30 ns (metal change) |
| Hold at slow, typical and fast, 50 ps uncertainty | slack >= 0 | +0.107, +0.065, +0.038 ns | +0.141, +0.084, +0.044 ns | +0.138, +0.082, +0.045 ns | +0.165, +0.103, +0.062 ns (release 1.2: +0.151, +0.101, +0.060) | +0.165, +0.103, +0.062 ns | +0.163, +0.103, +0.055 ns; at least +0.040 ns (metal change) |
| Shift mode, 25 MHz, setup and hold | slack >= 0 | +27.49 ns, +0.038 ns | +27.75 ns, +0.044 ns | +27.75 ns, +0.045 ns | +27.86 ns, +0.062 ns | +27.85 ns, +0.062 ns | +27.28 ns, +0.055 ns |
| Row at four samples, first AFE beat to last image beat | <= 544 cycles | 524 cycles (bench `test=workload`) | 524 cycles (same RTL); `equiv` and `gatesim` pass on the ECO netlist | 524 cycles (same RTL); `equiv` and `gatesim` pass | 524 cycles (same RTL); `equiv` and `gatesim` pass | 524 cycles (same RTL); `equiv` and `gatesim` pass | 524 cycles (patched bench `test=workload`); `equiv` with the patched synthesis and `gatesim` pass |
| Reference sample to `gate_settle_ext` | <= 12 cycles | 10 cycles (bench `test=workload`) | 10 cycles (same RTL) | 10 cycles (same RTL) | 10 cycles (same RTL) | 10 cycles (same RTL) | 10 cycles (patched bench) |
| Starting utilization | 53% | 52.93% of the L core | outline kept | outline kept | outline kept | outline kept | outline kept |
| Outline (bounding box) | at most 2,998,000 um2, fixed at RTL freeze | 2120.64 x 1413.72 um, 2,997,986 um2 | kept exactly (`frozen` check) | kept exactly (`frozen` check) | kept exactly (`frozen` check) | kept exactly (`frozen` check) | kept exactly (`frozen` check) |
| Ports, pins, pin order | as frozen | AFE and gate-driver order in the integration notes | kept exactly (`frozen` check, `pin_table`) | kept exactly (`frozen` check, `pin_table`) | kept exactly (`frozen` check, `pin_table`) | kept exactly (`frozen` check, `pin_table`) | kept exactly (`frozen` check, `pin_table`) |
| Clock tree, placement, logic | as released (area recovery); logic (tree rebuild) | | | kept against the ECO database (`frozen` check), the 4,545 removed ties listed | logic kept against the area-recovered database (`frozen` check); tree rebuilt, no released cell moved | clock tree, placement and logic kept against the rebuilt tree (`frozen` check), the 88 spare flops excepted | every cell, fill cell and TopMetal shape kept against the spare base (`base_layers`, `layers` TopVia1 and TopMetal1) |
| Placed cells | about 32,000, ceiling 64,000 | 37,187, 558,676 um2 of cells | 38,320, 576,872 um2 of cells | 33,778, 543,903 um2 of cells | 33,594, 512,936 um2 of cells | 34,474, 525,071 um2 of cells, 660 of them spares and 220 spare ties | 34,474, 525,071 um2 of cells, 31 spares in use (`spare_reach`) |
| Tie cells, largest fanout, farthest load | at most 8 loads within 50 um (area recovery) | 4,048, one load each | 5,395 (39,155 um2), 1, 139.5 um | 850 (6,169 um2), 8, 50.0 um (`tie_rule`) | 850, 8, 50.0 um (`tie_rule`) | 1,070 (850 and 220 spare ties), 8, 50.0 um (`tie_rule`) | 1,070, 8, 50.0 um, 5 emptied ties accepted by name (`tie_rule`) |
| Banned instances of the kit update | zero after the ECO | 6,732 counted against the updated kit (run record r12); the installed kit allows them | 0 (`banned_cells`) | 0 | 0 | 0 | 0 |
| Hold buffers | under 8% of cell area (2.5% before the update) | 1.60% (546 delay cells, `hold_area`) | 0.42% (269 buffers, no delay cell) | 0.45% (the same 269 buffers) | 0.72% (408 buffers, no delay cell); release 1.2 held 442 | the same 408 (`base_compare`) | the same 408, and 3 spare `buf_2` as hold delay |
| Macro clock lead over the registers | 0.35 to 0.85 ns at slow | 0.599 to 0.850 ns | 0.589 to 0.751 ns (`clock_tree`) | 0.589 to 0.750 ns | 0.465 to 0.602 ns (`clock_tree` PASS); the stage holds 0.40 to 0.80 ns | 0.465 to 0.602 ns (`clock_tree` PASS) | 0.465 to 0.602 ns (`clock_tree` PASS) |
| Clock skew, insertion delay, clock slew, `core_clk` (sign-off's) | skew at most 0.50 ns (tree rebuild), clock-pin slew at most 150 ps | 0.70 ns, 2.17 ns, 79 ps | 0.74 ns, 2.18 ns, 81 ps | 0.73 ns, 2.18 ns, 81 ps | 0.40 ns, 2.27 ns, 126 ps; the stage's last estimate 0.360 ns against 0.417 ns on its extraction | 0.40 ns, 2.26 ns (`clock_tree` mean), 126 ps | 0.40 ns, 2.26 ns (`clock_tree` mean), 126 ps |
| Lane centres from the notch corner | within 635 um | 310, 297, 442, 599 um (`check_floorplan`) | 310, 297, 442, 601 um | 311, 299, 443, 599 um | 311, 299, 443, 600 um | 311, 299, 443, 600 um | 311, 299, 443, 600 um |
| Signal routing Metal1 to Metal5, grid on Metal5 and TopMetal1 | | 0 router violations, nothing above Metal5 | same | same | same | same | same |
| Slew, capacitance, fanout | Liberty limits | no miss | no miss | no miss | no miss | no miss | no miss |
| Static IR drop | 3% per rail | 0.13%, fed at the TopMetal1 strap ends | 0.14% | 0.14% | 0.10% | 0.095% | 0.095% |
| DRC (main and extra rules), LVS | clean | clean | clean | clean | clean | clean | clean |
| Power, workload run | reported; at least 3.0 mW below the area-recovered database (tree rebuild) | 19.45 mW | 19.86 mW (leakage 10.2 uW) | 19.87 mW (leakage 9.9 uW) | 15.17 mW (leakage 8.85 uW) | 15.17 mW (leakage 8.99 uW) | 15.19 mW (leakage 8.99 uW) |
| Clock-network power at the workload (sign-off's `clock_power_mw`) | at least 40% below the area-recovered database (tree rebuild) | | 9.165 mW (run record r15) | 9.171 mW | 4.448 mW (-51.5%) | 4.448 mW | 4.455 mW |
| Clock-tree buffers and dummy loads | | | | 1,389 | 1,029 | 1,029 | 1,029 |
| Line and branch coverage | 90% each | 99.6% and 98.6% | same RTL | same RTL | same RTL | same RTL | 99.6% and 98.6% on the patched RTL |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 29 of 30, 18 of 20 | same RTL | same RTL | same RTL | same RTL | 29 of 30, 18 of 20 on the patched RTL |

### What the area recovery saved

Against the released ECO database, the area-recovered database has 4,542 fewer placed cells (4,545 ties removed, 3 antenna diodes added) and 32,969 um2 less cell area (5.7%). Leakage at the typical corner falls by 0.26 uW (2.6%). The total power at the workload rises by 10 uW (0.05%), because the shared tie nets take 1,572 um more wire than the single ones did (`make tie_wire`: 59,292 um on 5,395 nets before, 60,864 um on 850 nets after), and their neighbours, clock nets among them, carry that much more coupling. Setup slack changes by +4 ps at slow and hold slack by -3 to +1 ps. The power by group and the buffers and inverters by origin are in run record r15.

### What the rebuilt tree saved

Against the area-recovered database, the clock network takes 4.448 mW instead of 9.17 mW at the workload (51.5% less), and the block 15.17 mW instead of 19.87 mW (4.71 mW less). The 40% and 3.0 mW targets are met, and so is the specification's expectation of about 4.6 mW. Release 1.2's first rebuilt tree took 4.71 mW and 15.42 mW (run record r18); release 1.2.1's tree puts a `buf_2` instead of a `buf_4` wherever a branch is delayed in front of one pin. Before and after, from sign-off's instance power and extraction (`make clock_report`) and sign-off's figures:

| Figure | Area-recovered | Rebuilt tree |
|---|---|---|
| Clock buffers and inverters | 1,148 buf_16, 142 inv_2, 71 buf_8, 16 inv_4, 9 buf_4, 1 buf_2, 1 inv_16, 1 inv_8 | 830 buf_8, 116 buf_4, 81 buf_2, 2 buf_16 |
| Buffers from the `core_clk` port to the deepest register | 17 | 14 |
| Clock wire | 163,150 um | 141,806 um |
| Clock-network power | 9.171 mW | 4.448 mW | 4.448 mW | 4.455 mW |
| Register power | 5.448 mW | 5.428 mW |
| Combinational power | 3.193 mW | 3.230 mW |
| Macro power | 2.061 mW | 2.060 mW |
| Total power at the workload | 19.873 mW | 15.166 mW |
| Leakage | 9.92 uW | 8.85 uW |
| Placed cells, cell area | 33,778, 543,903 um2 | 33,594, 512,936 um2 | 34,474, 525,071 um2 of cells, 660 of them spares and 220 spare ties | 34,474, 525,071 um2 of cells, 31 spares in use (`spare_reach`) |
| Register skew and insertion delay at slow (sign-off's) | 0.733 ns, 2.184 ns | 0.40 ns, 2.27 ns |
| Setup slack at slow, typical, fast | +0.164, +1.582, +2.330 ns | +0.575, +1.816, +2.531 ns |
| Hold slack at slow, typical, fast | +0.138, +0.082, +0.045 ns | +0.165, +0.103, +0.062 ns |
| Hold buffers | 269 (0.45% of cell area) | 408 (0.72%): 124 of the 269 removed, 263 added | the same 408 (`base_compare`) | the same 408, and 3 spare `buf_2` as hold delay |

The clock gates, the registers and the macros stay where they were released, and every other cell too: only new and resized cells were legalized. The tree holds about twice the buffers of the least tree that the fanout limit allows (512), because the tree builder branches its trunk in two at each level, but most of them lie behind clock gates, where the clock seldom runs. Run records r20 and r22 give the tree by origin (the same tree in both), r19 the clock paths stage by stage, and r21 the hold buffers by origin.

### Changed instances of the ECOs

`make eco_changes`, `make area_changes` and `make clock_changes` compare the final DEFs of each ECO with its start and give each change the reason recorded by the stage that made it (`build/eco/reports/changed_instances.tsv`, `build/area/reports/changed_instances.tsv`, `build/clock/reports/changed_instances.tsv`, fill left out; moves with their distance). Release run r22:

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

- The specification, the interface document and the review table; the full-size RTL of every unit, frozen; the reference model and the self-checking testbench (twelve runs, all passing, with the throughput and reference-latency figures within their limits). The testbench, the design description and the model vectors match the locked copies (`signoff lock`).
- Constraints for the functional and shift modes, and the flow from synthesis to GDS on the L floorplan: macros and pins placed by script, eight scan chains, clock trees that clock each SRAM about 0.6 ns early, repair on extracted parasitics in rounds, and room kept for the kit update's replacements.
- The kit update (`make kit`) and the ECO (`make eco`): every banned instance replaced, timing and electrical repair on extraction with the updated rules, incremental routing, antenna repair, fill and GDS, with the outline, pins, pin order and macros kept.
- The area-recovery ECO (`make area_eco`): the tie sharing rule derived in the specification, section Area recovery (8 loads from the Liberty fanout limit, 50 um from a simulated glitch bound), 4,545 tie cells removed, incremental routing of the changed tie nets, antenna repair, fill and GDS, with the outline, pins, pin order, macros, clock tree, placement and logic kept against the released ECO database.
- The clock-tree ECO (`make clock_eco`): the released tree measured and split by power, level and origin (`scripts/clock_report.py`), the plan in the specification, section Clock power, the tree rebuilt with `buf_8` trunks, `buf_4` leaves and `buf_2` delays, balanced on an estimate whose clock wire takes the extracted 0.189 fF per um, the macros hung on taps that need no wire round a macro and held at their lead by the clock-tree check's own measure, slow tree buffers strengthened on each extraction, setup and hold repaired on extraction in up to five rounds with the port budgets read as sign-off reads them and hold timed at the fast and typical corners each alone after each extraction (`eco/corner_hold.tcl`), the released hold buffers that the new tree leaves spare removed in a session of its own (`eco/clock_spare.tcl`, run record r21), incremental routing, antenna repair, fill and GDS, with the outline, pins, pin order, macros and logic kept against the area-recovered database. `make clock_paths` traces the tree's paths on the estimate and on extraction through the stage's databases (run record r19 on release 1.2's stage: the leads were measured against sign-off's budget mean, and taps across the SRAM rows and a clock wire 14% light made extraction 0.35 ns later than the estimate).
- Release 1.2.1's targets for the rebuilt-tree database, from one clean `make signoff` (run record r22, status 0): every macro lead within 0.40 to 0.80 ns (0.465 to 0.602 ns); register skew 0.40 ns, at most 0.50 ns, with the stage's last estimate and extraction 0.06 ns apart; clock network 4.448 mW and 15.166 mW in all, under release 1.2's 4.707 and 15.416 mW; setup +0.575 ns, over +0.413 ns; hold +0.165, +0.103 and +0.062 ns, over +0.151, +0.101 and +0.060 ns; shift mode met; 408 hold buffers, under 442; the tie rule, zero banned cells, IR drop, DRC and LVS as in release 1.2, and the [frozen] keep list `ports, pins, pin_order, outline, logic`.
- The spare-cell base (`make spare_eco`), in the working build: the plan in the specification, section Spare cells (mix, count, places and the allowances derived from the area recovery's cost per pF of wire), reviewed before the change was mapped (review table, DR18 to DR31), 44 groups of 15 spares and 5 ties packed into free sites clear of other nets' routed Metal1 and Via1, every input tied within the tie rule, SIGNOFF PASS with the [frozen] keep list `ports, pins, pin_order, outline, clock_tree, placement, logic` (the 88 spare flops excepted, with the reason), every slack within 5.1 ps of the rebuilt tree's, +0.4 uW of clock and +1.5 uW of total power, the same 408 hold buffers, and every own check, the largest distance from a logic cell to a group 236.2 um against the stated 240 um (run record r23).
- The metal-only change of revision 1.3 (`make metal_eco`), in the working build: the interface revision, the RTL and testbench patches applied by make to copies with a design description of their own, the netlist patch onto 31 spares by query with clock leaves, hold buffers and scan neighbours chosen by timing, routing on Metal1 to Metal5 only, the emptied ties accepted by name, and the metal database's own scan chains. SIGNOFF PASS, with equivalence against the patched RTL's synthesis, the patched testbench on the RTL and both netlists, coverage and mutants on the patched RTL, and the [frozen] keep list `ports, pins, pin_order, outline, base_layers` with `layers` TopVia1 and TopMetal1. Setup +0.580 ns at the slow corner and hold +0.163, +0.103 and +0.055 ns in both modes, against floors of +0.30 and +0.040 ns; every own check passed (run record r24).
- The hand-off views of all four databases (`make views`): GDS, LEF with clock ports USE CLOCK and antenna areas, Liberty at three corners each written in a session of its own, netlist, SPEF, and SDC for the netlist and for the timing models; the pin table in the integration notes.
- The project's own checks on all four databases (floorplan and frozen macros, lanes, cell count, hold area, clock tree with the macro leads, banned cells, pin table, tie rule, scan flush through every chain, four-state reset check, worst paths), all run by `make signoff`.

Open:

- Release 1.3 has not been released: one clean `make signoff` of all six databases has not been run. The spare base and the metal change were built on the working build's rebuilt-tree database, whose DEF equals run r22's, and the frozen, ECO, area-recovered and rebuilt-tree databases were not rebuilt with this commit.
- A later clean rebuild of release 1.2.1's code (commit 9dd4922) gave 410 hold buffers, 33,598 placed cells and 512,965 um2 of cells for the rebuilt tree, against run r22's 408, 33,594 and 512,936, with setup +0.5745 ns and fast-corner hold +0.0621 ns. So the rebuilt tree's counts spread by a few cells between rebuilds too, like its slacks, and the spare base and the metal change are held to the same run's rebuilt tree, not to r22's figures.
- The spare base moves 337 other nets' routes, because the router must reach the spares' pins. Holding every other net as fixed shapes did not route (run record r23). The paths near the worst slacks kept theirs, but a later change on this base may see a few ps of such noise.
- The metal change's placement of new loads relies on the mapper's own estimate of timing and fanout; a reused net that holds the fanout limit is relieved only when its driver is a buffer or an inverter, and the mapper fails otherwise.

- The removal of spare hold buffers runs in a session of its own after the repair rounds, because in the rounds' session OpenROAD's router, which holds the routes of the rounds before, stopped on the merged nets (GRT-0703) in one trial run and crashed (signal 11) in three others, twice on its next incremental route and once in the electrical repair; the resizer's own buffer removal also refuses a buffer on a pin that a timing search went through (RSZ-0097). The merged nets are marked for the router by putting the cells beside each removed buffer back where they stand (run record r21). The cause inside OpenROAD was not looked into.
- Hold buffers that the rounds add are not removed again when a later round leaves them spare; only the released ones are judged.
- The stage does not give the same routes from two databases whose DEFs are equal. OpenROAD's router visits cells by object id, and two clean rebuilds store a few cells under other ids, so their routes differ on some nets and their figures by a few ps (run record r19). Reading the database back from its DEF would fix the ids but drops the design hierarchy that the ECO's repair relies on. The README gives the rebuilt-tree figures with the spread seen between two such rebuilds. Run twice from one database file, the stage gave byte-identical DEFs (run record r20); release 1.2's stage differed there only in the order in which the router listed a few nets' segments (r19).
- The placement estimate still differs from extraction net by net (an RMS error of 19% in wire capacitance on the clock nets over 20 fF, and up to 80% short on nets that run round a macro). The stage therefore strengthens slow tree buffers on each extraction, and a global route was no better as the estimate (run record r19).
- The `axil_clk` registers arrive 0.118 ns after the `core_clk` registers on average at the slow corner, about as in the frozen database (+0.101 ns) and unlike release 1.2's tree (0.030 ns before). The stage delays the `axil_clk` tree on the estimate, which reads `core_clk` later than extraction does. The paths between the two clocks pass sign-off; the offset is not mended.
- The rebuilt trees hold about twice the buffers of the least tree at a fanout of 8, because the tree builder branches its trunk in two at each level; no own tree builder was written.
- Short hold is mended at endpoints, not by the tree itself: 4 drive-2 buffers for the slow corner and 11 for the fast and typical corners timed alone.
- Three mutants survive, each argued in the verification document, section Coverage and mutants, to change no port in any cycle.
- The hand-off timing models carry no OCV derate; the model SDC carries the block's derates, and flat timing stays the reference check (integration notes, section Hand-off views).
- Sign-off's DRC does not judge the density rules, so metal and active density is left to the chip's fill.
- The IR-drop figure assumes that the chip feeds every TopMetal1 strap at both ends.
- Margins are thin: setup at the slow corner is +41 ps on the frozen database, and hold at the fast corner +38 ps (frozen), +44 ps (ECO), +45 ps (area-recovered) and +62 ps (rebuilt tree). The map cache's clock lead on the frozen database is at the bar of 0.85 ns.
- The tie distance bound rests on a single-aggressor glitch model (`scripts/tie_noise.py`); sign-off has no crosstalk analysis, so no glitch on the routed tie nets was computed.
- The area recovery does not lower the total power at the workload (+10 uW, from the longer tie wiring); only leakage falls. The tree rebuild does.
- The tie grouping is greedy and keeps 834 shared ties where 673 would be the least for 8 loads a tie.
- Sign-off's counts of added cells and rerouted nets differ from the changed-instance reports': it leaves out the antenna diodes (32 in the kit update, 3 in the area recovery, 12 in the tree rebuild), and counts 13,466, 5,419 and 3,119 rerouted nets against the reports' 12,977, 879 and 2,610 changed routes. How sign-off compares the wiring was not looked into.

## Building and testing

Tools: `signoff` (the sign-off command installed on the machine, required; only its SIGNOFF PASS counts as signed off), OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`).

The test command, which CI runs (`.ci/run`):

    make ci

It runs the testbench, coverage and mutants through `signoff`, the patched testbench of the metal change on its patched RTL, the flow through placement with the floorplan check, and the early sign-off of the placed database's constraints.

| Command | What it does |
|---|---|
| `make final` | the frozen database and its GDS in `build/flow/` |
| `make views` | the hand-off views of all six databases, in `build/flow/views/`, `build/eco/views/`, `build/area/views/`, `build/clock/views/`, `build/spare/views/` and `build/metal/views/` (`make frozen_views`, `make eco_views`, `make area_views`, `make clock_views`, `make spare_views` and `make metal_views` for one) |
| `make kit` | the kit update, applied to a copy of the installed kit in `build/kit/` |
| `make eco` | the kit-update ECO on the frozen final database (rebuilt first when missing), and its changed-instance report, in `build/eco/` |
| `make area_eco` | the area-recovery ECO on the ECO database, and its changed-instance report, in `build/area/` |
| `make area_except` | writes the removed ties into `signoff/fpr_engine_area.removed.toml`, the area configuration's frozen exceptions (commit the file after the grouping changes) |
| `make clock_eco` | the clock-tree ECO on the area-recovered database, and its changed-instance report, in `build/clock/` |
| `make spare_eco` | the spare-cell base on the rebuilt-tree database, and its changed-instance report, in `build/spare/` |
| `make metal_eco` | the metal-only change of revision 1.3 on the spare base (patched sources, synthesis, netlist patch, routing, GDS), and its changed-instance report, in `build/metal/` |
| `make metal_ties` | writes the ties that the metal change empties into `eco/metal/emptied_ties.txt`, which the tie check accepts by name (commit the file after the mapping changes) |
| `make metal_function` | the patched testbench on the patched RTL, through `signoff` (part of `make ci`) |
| `make checks_frozen`, `make checks_eco`, `make checks_area`, `make checks_clock`, `make checks_spare`, `make checks_metal` | the project's own checks on each final database |
| `make spare_targets`, `make metal_targets` | the spare base's and the metal change's sign-off figures against the database that each starts from (after their sign-offs) |
| `make buffer_origins`, `make tie_wire` | buffers and inverters of the frozen, ECO and area-recovered databases by origin, and the routed wire of the tie nets |
| `make clock_paths` | the rebuilt tree's clock nets and pins on the placement estimate and on extraction, for each of the stage's databases, with the latest register paths stage by stage and what changed between the repair rounds, in `build/clock/reports/clock_paths/` |
| `make tree_power`, `make clock_report` | the clock power of the released and the rebuilt tree before routing, at the workload's activity, and the clock network report of the area-recovered and the rebuilt-tree database from their sign-off power (after `make signoff`) |
| `make signoff` | everything from a clean build folder, the six sign-offs, every own check and the spare base's and the metal change's targets (release 1.2.1's four databases took 134 minutes on 8 threads a tool, run record r22; all six have not yet been run together) |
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
