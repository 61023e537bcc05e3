# Quirpon-FPR readout engine (`fpr_engine`)

`fpr_engine` is the TFT fingerprint-panel readout engine of a display-integrated sensor controller, in IHP SG13G2 at 115.2 MHz. It sequences the gate lines of a 512 x 768 active-matrix panel, starts the AFE's conversions and turns each row burst into a corrected row of 12-bit pixels at four samples a cycle: dark and per-column baseline subtraction, per-pixel gain and a causal leakage filter across neighbouring columns whose weights adapt by sign-error feedback against shielded reference columns. It holds eight SRAM macros and, in its area-recovered database, about 34,000 placed cells in an L-shaped outline around the AFE's ADC bank.

**Status: release 1.1 is commit 2e8ac18. SIGNOFF PASS on all three databases** (run record r16). Later commits add a fourth database, the rebuilt-tree database of the clock-tree ECO (`make clock_eco`, specification, section Clock power), whose development runs are in run record r17. Its release run has not finished, so it is not signed off yet, and every figure below is release 1.1's. One `make signoff` run from a clean clone of that commit rebuilt the frozen database from the RTL, took it through the kit-update ECO and then through the area-recovery ECO, wrote the hand-off views of all three, ran the project's own checks on all three and the whole sign-off of the three configurations, with the limits compared against the lock. Release 1.0 (commit bd65375, run record r14) held the first two databases, and the release 1.1 run rebuilt both of them exactly: their final DEFs are byte for byte those of run r14.

- The **frozen database** is the flow's final database (`build/flow/final.odb`), built with the installed kit. The kit-update ECO starts from it. The RTL has been frozen since commit b3cc6c5, and the outline is fixed at 2120.64 x 1413.72 um (2,997,986 um2).
- The **ECO database** (`build/eco/final.odb`) starts from the frozen final database and takes the foundry's late kit update by scripted ECO stages. The update is applied by script (`make kit`) to a copy of the installed kit in the build folder, and the installed kit is left untouched, so that the frozen database still builds. The outline, the pins, their order and the macros stay as frozen.
- The **area-recovered database** (`build/area/final.odb`) starts from the ECO database and shares tie cells: each kept tie holds up to 8 loads of the same constant within 50 um (specification, section Area recovery). It removes 4,545 of the 5,395 tie cells, adds 3 antenna diodes and changes no other cell, place or clock net. Only the tie nets that gained loads are routed again. It uses the updated kit.

The layout of the area-recovered database (the other two are `runs/layout_eco.png` and `runs/layout_frozen.png`):

![Layout of the area-recovered database](runs/layout.png)

## Targets and results

All figures come from the release run r16, from commit 2e8ac18, in `runs/signoff.csv` (rows `fpr_engine`, `fpr_engine_eco` and `fpr_engine_area`), except where a row names another run. Testbench, coverage and mutant figures come from the same run; the RTL has not changed since commit b3cc6c5. Runs are recorded in [runs/](runs/index.rst).

| Target | Limit | Frozen database | ECO database (updated kit) | Area-recovered database (updated kit) |
|---|---|---|---|---|
| Core clock, setup at the slow corner (1.08 V, 125 C, 5% OCV, 0.26 ns uncertainty) | 8.68 ns, slack >= 0 | +0.041 ns (typical +1.498, fast +2.302) | +0.160 ns (typical +1.578, fast +2.329) | +0.164 ns (typical +1.582, fast +2.330) |
| Hold at slow, typical and fast, 50 ps uncertainty | slack >= 0 | +0.107, +0.065, +0.038 ns | +0.141, +0.084, +0.044 ns | +0.138, +0.082, +0.045 ns |
| Shift mode, 25 MHz, setup and hold | slack >= 0 | +27.49 ns, +0.038 ns | +27.75 ns, +0.044 ns | +27.75 ns, +0.045 ns |
| Row at four samples, first AFE beat to last image beat | <= 544 cycles | 524 cycles (bench `test=workload`) | 524 cycles (same RTL); `equiv` and `gatesim` pass on the ECO netlist | 524 cycles (same RTL); `equiv` and `gatesim` pass |
| Reference sample to `gate_settle_ext` | <= 12 cycles | 10 cycles (bench `test=workload`) | 10 cycles (same RTL) | 10 cycles (same RTL) |
| Starting utilization | 53% | 52.93% of the L core | outline kept | outline kept |
| Outline (bounding box) | at most 2,998,000 um2, fixed at RTL freeze | 2120.64 x 1413.72 um, 2,997,986 um2 | kept exactly (`frozen` check) | kept exactly (`frozen` check) |
| Ports, pins, pin order | as frozen | AFE and gate-driver order in the integration notes | kept exactly (`frozen` check, `pin_table`) | kept exactly (`frozen` check, `pin_table`) |
| Clock tree, placement, logic | as released (area recovery only) | | | kept against the ECO database (`frozen` check), the 4,545 removed ties listed |
| Placed cells | about 32,000, ceiling 64,000 | 37,187, 558,676 um2 of cells | 38,320, 576,872 um2 of cells | 33,778, 543,903 um2 of cells |
| Tie cells, largest fanout, farthest load | at most 8 loads within 50 um (area recovery) | 4,048, one load each | 5,395 (39,155 um2), 1, 139.5 um | 850 (6,169 um2), 8, 50.0 um (`tie_rule`) |
| Banned instances of the kit update | zero after the ECO | 6,732 counted against the updated kit (run record r12); the installed kit allows them | 0 (`banned_cells`) | 0 |
| Hold buffers | under 8% of cell area (2.5% before the update) | 1.60% (546 delay cells, `hold_area`) | 0.42% (269 buffers, no delay cell) | 0.45% (the same 269 buffers) |
| Macro clock lead over the registers | 0.35 to 0.85 ns at slow | 0.599 to 0.850 ns | 0.589 to 0.751 ns (`clock_tree`) | 0.589 to 0.750 ns |
| Clock skew, insertion delay, clock slew, `core_clk` (sign-off's) | reported | 0.70 ns, 2.17 ns, 79 ps | 0.74 ns, 2.18 ns, 81 ps | 0.73 ns, 2.18 ns, 81 ps |
| Lane centres from the notch corner | within 635 um | 310, 297, 442, 599 um (`check_floorplan`) | 310, 297, 442, 601 um | 311, 299, 443, 599 um |
| Signal routing Metal1 to Metal5, grid on Metal5 and TopMetal1 | | 0 router violations, nothing above Metal5 | same | same |
| Slew, capacitance, fanout | Liberty limits | no miss | no miss | no miss |
| Static IR drop | 3% per rail | 0.13%, fed at the TopMetal1 strap ends | 0.14% | 0.14% |
| DRC (main and extra rules), LVS | clean | clean | clean | clean |
| Power, workload run | reported | 19.45 mW | 19.86 mW (leakage 10.2 uW) | 19.87 mW (leakage 9.9 uW) |
| Line and branch coverage | 90% each | 99.6% and 98.6% | same RTL | same RTL |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 29 of 30, 18 of 20 | same RTL | same RTL |

### What the area recovery saved

Against the released ECO database, the area-recovered database has 4,542 fewer placed cells (4,545 ties removed, 3 antenna diodes added) and 32,969 um2 less cell area (5.7%). Leakage at the typical corner falls by 0.26 uW (2.6%). The total power at the workload rises by 10 uW (0.05%), because the shared tie nets take 1,572 um more wire than the single ones did (`make tie_wire`: 59,292 um on 5,395 nets before, 60,864 um on 850 nets after), and their neighbours, clock nets among them, carry that much more coupling. Setup slack changes by +4 ps at slow and hold slack by -3 to +1 ps. The power by group and the buffers and inverters by origin are in run record r15.

### Changed instances of the ECOs

`make eco_changes` and `make area_changes` compare the final DEFs of each ECO with its start and give each change the reason recorded by the stage that made it (`build/eco/reports/changed_instances.tsv`, `build/area/reports/changed_instances.tsv`, fill left out). Release run r16:

| Change | Ban | Setup | Hold | Electrical | Antenna | Tie | Total |
|---|---|---|---|---|---|---|---|
| Kit update, added | 1,347 | 1 | 269 | 30 | 32 | 0 | 1,679 |
| Kit update, removed | 546 | 0 | 0 | 0 | 0 | 0 | 546 |
| Kit update, resized | 6,186 | 0 | 0 | 0 | 0 | 0 | 6,186 |
| Kit update, moved | 2,184 | 0 | 0 | 0 | 0 | 0 | 2,184 |
| Area recovery, added | 0 | 0 | 0 | 0 | 3 | 0 | 3 |
| Area recovery, removed | 0 | 0 | 0 | 0 | 0 | 4,545 | 4,545 |

The kit update leaves 12,977 nets with other routes than in the frozen database, and 546 nets went with the delay cells. Sign-off's own comparison counts 1,647 cells added, 546 removed, 6,186 resized and 2,184 moved, and 13,466 nets rerouted; the difference in added cells equals the 32 antenna diodes that the ECO added. The area recovery changes the routes of 879 nets and removes 4,545, and the stage lists every kept tie with its loads in `build/area/tie_groups.tsv` (834 shared ties). Sign-off counts 0 cells added, 4,545 removed, none resized or moved, and 5,419 nets rerouted, for the area recovery.

## What is closed and what is open

Closed:

- The specification, the interface document and the review table; the full-size RTL of every unit, frozen; the reference model and the self-checking testbench (twelve runs, all passing, with the throughput and reference-latency figures within their limits). The testbench, the design description and the model vectors match the locked copies (`signoff lock`).
- Constraints for the functional and shift modes, and the flow from synthesis to GDS on the L floorplan: macros and pins placed by script, eight scan chains, clock trees that clock each SRAM about 0.6 ns early, repair on extracted parasitics in rounds, and room kept for the kit update's replacements.
- The kit update (`make kit`) and the ECO (`make eco`): every banned instance replaced, timing and electrical repair on extraction with the updated rules, incremental routing, antenna repair, fill and GDS, with the outline, pins, pin order and macros kept.
- The area-recovery ECO (`make area_eco`): the tie sharing rule derived in the specification, section Area recovery (8 loads from the Liberty fanout limit, 50 um from a simulated glitch bound), 4,545 tie cells removed, incremental routing of the changed tie nets, antenna repair, fill and GDS, with the outline, pins, pin order, macros, clock tree, placement and logic kept against the released ECO database.
- The hand-off views of all three databases (`make views`): GDS, LEF with clock ports USE CLOCK and antenna areas, Liberty at three corners each written in a session of its own, netlist, SPEF, and SDC for the netlist and for the timing models; the pin table in the integration notes.
- The project's own checks on all three databases (floorplan and frozen macros, lanes, cell count, hold area, clock tree, banned cells, pin table, tie rule, scan flush through every chain, four-state reset check, worst paths), all run by `make signoff`.

Open:

- Three mutants survive, each argued in the verification document, section Coverage and mutants, to change no port in any cycle.
- The hand-off timing models carry no OCV derate; the model SDC carries the block's derates, and flat timing stays the reference check (integration notes, section Hand-off views).
- Sign-off's DRC does not judge the density rules, so metal and active density is left to the chip's fill.
- The IR-drop figure assumes that the chip feeds every TopMetal1 strap at both ends.
- Margins are thin: setup at the slow corner is +41 ps on the frozen database, and hold at the fast corner +38 ps (frozen), +44 ps (ECO) and +45 ps (area-recovered). The map cache's clock lead on the frozen database is at the bar of 0.85 ns.
- The tie distance bound rests on a single-aggressor glitch model (`scripts/tie_noise.py`); sign-off has no crosstalk analysis, so no glitch on the routed tie nets was computed.
- The area recovery does not lower the total power at the workload (+10 uW, from the longer tie wiring); only leakage falls.
- The tie grouping is greedy and keeps 834 shared ties where 673 would be the least for 8 loads a tie.
- Sign-off's counts of added cells and rerouted nets differ from the changed-instance reports': it leaves out the antenna diodes (32 in the kit update, 3 in the area recovery), and counts 13,466 and 5,419 rerouted nets against the reports' 12,977 and 879 changed routes. How sign-off compares the wiring was not looked into.

## Building and testing

Tools: `signoff` (the sign-off command installed on the machine, required; only its SIGNOFF PASS counts as signed off), OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`).

The test command, which CI runs (`.ci/run`):

    make ci

It runs the testbench, coverage and mutants through `signoff`, the flow through placement with the floorplan check, and the early sign-off of the placed database's constraints.

| Command | What it does |
|---|---|
| `make final` | the frozen database and its GDS in `build/flow/` |
| `make views` | the hand-off views of all three databases, in `build/flow/views/`, `build/eco/views/` and `build/area/views/` (`make frozen_views`, `make eco_views` and `make area_views` for one) |
| `make kit` | the kit update, applied to a copy of the installed kit in `build/kit/` |
| `make eco` | the kit-update ECO on the frozen final database (rebuilt first when missing), and its changed-instance report, in `build/eco/` |
| `make area_eco` | the area-recovery ECO on the ECO database, and its changed-instance report, in `build/area/` |
| `make area_except` | writes the removed ties into `signoff/fpr_engine_area.removed.toml`, the area configuration's frozen exceptions (commit the file after the grouping changes) |
| `make checks_frozen`, `make checks_eco`, `make checks_area` | the project's own checks on each final database |
| `make buffer_origins`, `make tie_wire` | buffers and inverters of every database by origin, and the routed wire of the tie nets |
| `make signoff` | everything from a clean build folder, the three sign-offs and every own check (86 minutes on 8 threads a tool, run record r16) |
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
| `eco/` | the kit-update script and the stages of both ECOs |
| `signoff/` | sign-off configurations of the three databases and the specification's limits |
| `doc/` | specification (`plan.rst`), interface, integration notes, verification, review table |
| `runs/` | run table and records |
