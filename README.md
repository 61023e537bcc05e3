# Quirpon-FPR readout engine (`fpr_engine`)

`fpr_engine` is the TFT fingerprint-panel readout engine of a display-integrated sensor controller, in IHP SG13G2 at 115.2 MHz. It sequences the gate lines of a 512 x 768 active-matrix panel, starts the AFE's conversions and turns each row burst into a corrected row of 12-bit pixels at four samples a cycle: dark and per-column baseline subtraction, per-pixel gain and a causal leakage filter across neighbouring columns whose weights adapt by sign-error feedback against shielded reference columns. It holds eight SRAM macros and about 37,000 placed cells in an L-shaped outline around the AFE's ADC bank.

**Status: SIGNOFF PASS** on the clean rebuild of commit 90b37e4, judged with the configuration of commit c781294, which differs only in its pending list, and again on the rebuild of commit 2288e87 with the limits compared against the lock (run record r11). The RTL is frozen at commit b3cc6c5, and the outline is fixed at 2120.64 x 1413.72 um (2,997,986 um2). `make signoff` rebuilt the design from a clean checkout of commit 90b37e4 to GDS and the hand-off views, and the whole sign-off of that build passes in both modes at every corner. The lane placement near the notch corner stays open as a floorplan item of the project's own.

![Final layout](runs/layout.png)

## Targets and results

Layout and sign-off figures come from the clean rebuild of commit 90b37e4 (run record r11, figures in `runs/signoff.csv`). Testbench, coverage and mutant figures come from the same sign-off run on the RTL of commit b3cc6c5, which has not changed since. Runs are recorded in [runs/](runs/index.rst).

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup at the slow corner (1.08 V, 125 C, 5% OCV, 0.26 ns uncertainty) | 8.68 ns, slack >= 0 | +0.041 ns (typical +1.498, fast +2.302) | r11 |
| Hold at slow, typical and fast, 50 ps uncertainty | slack >= 0 | +0.107, +0.065, +0.038 ns | r11 |
| Shift mode, 25 MHz | slack >= 0 | setup +27.5 ns, hold +0.038 ns | r11 |
| Row at four samples, first AFE beat to last image beat | <= 544 cycles | 524 cycles | r11, bench `test=workload` |
| Reference sample to `gate_settle_ext` | <= 12 cycles | 10 cycles | r11, bench `test=workload` |
| Starting utilization | 53% | 52.93% of the L core | r11, `check_floorplan` |
| Outline (bounding box) | fixed at RTL freeze | 2120.64 x 1413.72 um, 2,997,986 um2 | r11 |
| Placed cells | about 32,000, ceiling 64,000 | 37,187 (FILTER_TAPS 3) | r11 |
| Hold buffers | under 8% (2.5% in this design) | 1.60% (546 delay cells) | r11, `hold_area` |
| Macro clock lead over the registers | 0.35 to 0.85 ns at slow | 0.599 to 0.850 ns | r11, `clock_tree` |
| Clock skew and insertion delay, `core_clk` at slow | reported | 0.73 ns, 1.92 to 2.66 ns (sign-off: 0.70 ns, 2.17 ns) | r11, `clock_tree` |
| Room for the kit update's replacements | 5.76 um per `a22oi_1`, 12 um per delay cell | every cell has it | r11, `density` |
| Signal routing Metal1 to Metal5, grid on Metal5 and TopMetal1 | | 0 router violations, nothing above Metal5 | r11 |
| Slew, capacitance, fanout | Liberty limits | no miss | r11 |
| Static IR drop | 3% per rail | 0.13%, fed at the TopMetal1 strap ends | r11 |
| DRC (main and extra rules), LVS | clean | clean | r11 |
| Power, workload run | | 19.5 mW | r11 |
| Line and branch coverage | 90% each | 99.6% and 98.6% | r11 |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 29 of 30, 17 of 20 | r11 |

## What is closed and what is open

Closed: the specification, the interface document and the review table; the full-size RTL of every unit, frozen; the reference model and the self-checking testbench (twelve runs, all passing from any start state, with the throughput and reference-latency figures within their limits); constraints for the functional and shift modes; the flow from synthesis to GDS on the L floorplan, with macros and pins placed by script, eight scan chains, clock trees that clock each SRAM about 0.6 ns early, repair on extracted parasitics in rounds, room for the kit update's replacements, and the hand-off views (LEF, Liberty at three corners, netlist, SPEF, SDC); the project's checks, the four-state reset check and the scan flush through every chain of the final netlist, all run by `make signoff`.

Open:

- The lanes stand 300 to 600 um from the notch corner, not within about 350 um (signoff/pending, key lane_placement, run record r06). The AFE ports meet their 3.5 ns budgets.
- Four mutants survive, listed with their reasons in the verification document, section Coverage and mutants.
- Setup slack at the slow corner is 41 ps, and the map cache's clock lead is at the upper bar of 0.85 ns.
- The hand-off timing models carry no OCV derate, and the abstract has no antenna figures (integration notes, section Hand-off views).
- The kit-update ECO.

## Building and testing

Tools: `signoff` (the sign-off command installed on the machine, required; only its SIGNOFF PASS counts as signed off), OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`).

The test command, which CI runs (`.ci/run`):

    make ci

It runs the testbench, coverage and mutants through `signoff`, the flow through placement with the floorplan check, and the early sign-off of the placed database's constraints. `make final` builds the routed database and the GDS in `build/flow/`, `make views` the hand-off views in `build/flow/views/`, `make checks` runs the project's own placement checks, `make clock_tree` the clock-tree check on the final database, `make reset_xcheck` and `make scan_flush` the reset and scan simulations, and `make signoff` rebuilds everything from a clean build folder and runs every check, which takes about 90 minutes on 8 threads. Make `build/` a link to a folder outside the checkout if you want results to survive a new checkout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | top-level testbench and the model's vectors |
| `model/` | reference model and its self-test |
| `constraints/` | SDC by mode |
| `flow/`, `scripts/` | synthesis settings, flow stages, the project's own checks |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification (`plan.rst`), interface, integration notes, review table |
| `runs/` | run table and records |
