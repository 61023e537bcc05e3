# Quirpon-FPR readout engine (`fpr_engine`)

`fpr_engine` is the TFT fingerprint-panel readout engine of a display-integrated sensor controller, in IHP SG13G2 at 115.2 MHz. It sequences the gate lines of a 512 x 768 active-matrix panel, starts the AFE's conversions and turns each row burst into a corrected row of 12-bit pixels at four samples a cycle: dark and per-column baseline subtraction, per-pixel gain and a causal leakage filter across neighbouring columns whose weights adapt by sign-error feedback against shielded reference columns. It holds eight SRAM macros and about 38,000 placed cells in an L-shaped outline around the AFE's ADC bank.

**Status: release 1.0 is commit bd65375. SIGNOFF PASS on both databases** (run record r14). Later commits change only the documents, the run records and the layout pictures. One `make signoff` run from a clean clone of that commit rebuilt the frozen database from the RTL, took it through the kit-update ECO, wrote the hand-off views of both, ran the project's own checks on both and the whole sign-off of both configurations, with the limits compared against the lock.

- The **frozen database** is the flow's final database (`build/flow/final.odb`) of commit bd65375, built with the installed kit. The ECO starts from it. The RTL has been frozen since commit b3cc6c5, and the outline is fixed at 2120.64 x 1413.72 um (2,997,986 um2).
- The **ECO database** (`build/eco/final.odb`) starts from the frozen final database and takes the foundry's late kit update by scripted ECO stages. The update is applied by script (`make kit`) to a copy of the installed kit in the build folder, and the installed kit is left untouched, so that the frozen database still builds. The outline, the pins, their order and the macros stay as frozen.

The layout of the ECO database (the frozen database's layout is `runs/layout_frozen.png`):

![Layout of the ECO database](runs/layout.png)

## Targets and results

All figures come from the release run r14, from commit bd65375, in `runs/signoff.csv` (rows `fpr_engine` and `fpr_engine_eco`), except where a row names another run. Testbench, coverage and mutant figures come from the same run; the RTL has not changed since commit b3cc6c5. Runs are recorded in [runs/](runs/index.rst).

| Target | Limit | Frozen database | ECO database (updated kit) |
|---|---|---|---|
| Core clock, setup at the slow corner (1.08 V, 125 C, 5% OCV, 0.26 ns uncertainty) | 8.68 ns, slack >= 0 | +0.041 ns (typical +1.498, fast +2.302) | +0.160 ns (typical +1.578, fast +2.329) |
| Hold at slow, typical and fast, 50 ps uncertainty | slack >= 0 | +0.107, +0.065, +0.038 ns | +0.141, +0.084, +0.044 ns |
| Shift mode, 25 MHz, setup and hold | slack >= 0 | +27.49 ns, +0.038 ns | +27.75 ns, +0.044 ns |
| Row at four samples, first AFE beat to last image beat | <= 544 cycles | 524 cycles (bench `test=workload`) | 524 cycles (same RTL); `equiv` and `gatesim` pass on the ECO netlist |
| Reference sample to `gate_settle_ext` | <= 12 cycles | 10 cycles (bench `test=workload`) | 10 cycles (same RTL) |
| Starting utilization | 53% | 52.93% of the L core | outline kept |
| Outline (bounding box) | at most 2,998,000 um2, fixed at RTL freeze | 2120.64 x 1413.72 um, 2,997,986 um2 | kept exactly (`frozen` check) |
| Ports, pins, pin order | as frozen | AFE and gate-driver order in the integration notes | kept exactly (`frozen` check, `pin_table`) |
| Placed cells | about 32,000, ceiling 64,000 | 37,187, 558,676 um2 of cells | 38,320, 576,872 um2 of cells |
| Banned instances of the kit update | zero after the ECO | 6,732 counted against the updated kit (run record r12); the installed kit allows them | 0 (`banned_cells`) |
| Hold buffers | under 8% of cell area (2.5% before the update) | 1.60% (546 delay cells, `hold_area`) | 0.42% (269 buffers, no delay cell) |
| Macro clock lead over the registers | 0.35 to 0.85 ns at slow | 0.599 to 0.850 ns | 0.589 to 0.751 ns (`clock_tree`) |
| Clock skew, insertion delay, clock slew, `core_clk` (sign-off's) | reported | 0.70 ns, 2.17 ns, 79 ps | 0.74 ns, 2.18 ns, 81 ps |
| Lane centres from the notch corner | within 635 um | 310, 297, 442, 599 um (`check_floorplan`) | 310, 297, 442, 601 um |
| Signal routing Metal1 to Metal5, grid on Metal5 and TopMetal1 | | 0 router violations, nothing above Metal5 | same |
| Slew, capacitance, fanout | Liberty limits | no miss | no miss |
| Static IR drop | 3% per rail | 0.13%, fed at the TopMetal1 strap ends | 0.14% |
| DRC (main and extra rules), LVS | clean | clean | clean |
| Power, workload run | reported | 19.45 mW | 19.86 mW |
| Line and branch coverage | 90% each | 99.6% and 98.6% | same RTL |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 29 of 30, 18 of 20 | same RTL |

### Changed instances of the ECO

`make eco_changes` compares the final DEFs of the two databases and gives each change the reason recorded by the stage that made it (`build/eco/reports/changed_instances.tsv`, fill left out). Release run r14:

| Change | Ban | Setup | Hold | Electrical | Antenna | Total |
|---|---|---|---|---|---|---|
| Added | 1,347 | 1 | 269 | 30 | 32 | 1,679 |
| Removed | 546 | 0 | 0 | 0 | 0 | 546 |
| Resized | 6,186 | 0 | 0 | 0 | 0 | 6,186 |
| Moved | 2,184 | 0 | 0 | 0 | 0 | 2,184 |

12,977 nets carry other routes than in the frozen database, and 546 nets went with the delay cells. Sign-off's own comparison with the frozen database counts 1,647 cells added, 546 removed, 6,186 resized and 2,184 moved, and 13,466 nets rerouted; the difference in added cells equals the 32 antenna diodes that the ECO added.

## What is closed and what is open

Closed:

- The specification, the interface document and the review table; the full-size RTL of every unit, frozen; the reference model and the self-checking testbench (twelve runs, all passing, with the throughput and reference-latency figures within their limits).
- Constraints for the functional and shift modes, and the flow from synthesis to GDS on the L floorplan: macros and pins placed by script, eight scan chains, clock trees that clock each SRAM about 0.6 ns early, repair on extracted parasitics in rounds, and room kept for the kit update's replacements.
- The kit update (`make kit`) and the ECO (`make eco`): every banned instance replaced, timing and electrical repair on extraction with the updated rules, incremental routing, antenna repair, fill and GDS, with the outline, pins, pin order and macros kept.
- The hand-off views of both databases (`make views`): GDS, LEF with clock ports USE CLOCK and antenna areas, Liberty at three corners each written in a session of its own, netlist, SPEF, and SDC for the netlist and for the timing models; the pin table in the integration notes.
- The project's own checks on both databases (floorplan and frozen macros, lanes, cell count, hold area, clock tree, banned cells, pin table, scan flush through every chain, four-state reset check, worst paths), all run by `make signoff`.

Open:

- Three mutants survive, each argued in the verification document, section Coverage and mutants, to change no port in any cycle.
- The hand-off timing models carry no OCV derate; the model SDC carries the block's derates, and flat timing stays the reference check (integration notes, section Hand-off views).
- Sign-off's DRC does not judge the density rules, so metal and active density is left to the chip's fill.
- The IR-drop figure assumes that the chip feeds every TopMetal1 strap at both ends.
- Margins are thin: setup at the slow corner is +41 ps on the frozen database, and hold at the fast corner +38 ps (frozen) and +44 ps (ECO). The map cache's clock lead on the frozen database is at the bar of 0.85 ns.
- Sign-off's count of added cells (1,647) is 32 below the changed-instance report's (1,679), the number of antenna diodes that the ECO added, and its count of rerouted nets (13,466) is above the report's 12,977; how sign-off compares the wiring was not looked into.

## Building and testing

Tools: `signoff` (the sign-off command installed on the machine, required; only its SIGNOFF PASS counts as signed off), OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`).

The test command, which CI runs (`.ci/run`):

    make ci

It runs the testbench, coverage and mutants through `signoff`, the flow through placement with the floorplan check, and the early sign-off of the placed database's constraints.

| Command | What it does |
|---|---|
| `make final` | the frozen database and its GDS in `build/flow/` |
| `make views` | the hand-off views of both databases, in `build/flow/views/` and `build/eco/views/` (`make frozen_views` and `make eco_views` for one) |
| `make kit` | the kit update, applied to a copy of the installed kit in `build/kit/` |
| `make eco` | the ECO on the frozen final database (rebuilt first when missing), and the changed-instance report, in `build/eco/` |
| `make checks_frozen`, `make checks_eco` | the project's own checks on each final database |
| `make signoff` | everything from a clean build folder, both sign-offs and every own check (about 80 minutes on 8 threads a tool, run record r14) |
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
| `eco/` | the kit-update script and the ECO stages |
| `signoff/` | sign-off configurations of both databases and the specification's limits |
| `doc/` | specification (`plan.rst`), interface, integration notes, verification, review table |
| `runs/` | run table and records |
