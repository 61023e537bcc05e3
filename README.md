# Quirpon-FPR readout engine (`fpr_engine`)

`fpr_engine` is the TFT fingerprint-panel readout engine of a display-integrated sensor controller, in IHP SG13G2 at 115.2 MHz. It sequences the gate lines of a 512 x 768 active-matrix panel, starts the AFE's conversions and turns each row burst into a corrected row of 12-bit pixels at four samples a cycle: dark and per-column baseline subtraction, per-pixel gain and a causal leakage filter across neighbouring columns whose weights adapt by sign-error feedback against shielded reference columns. It holds eight SRAM macros and about 37,000 placed cells in an L-shaped outline around the AFE's ADC bank.

**Status: not signed off.** The design is routed and streamed to GDS. The whole sign-off run (run record r09) fails only on the slew at 50 SRAM data inputs, and the RTL is not yet frozen.

![Final layout](runs/layout.png)

## Targets and results

Layout figures come from the final database made by the flow of commit 39f98ee (run record r08) and from the whole sign-off run on it (run record r09, figures in `runs/signoff.csv`). Testbench, coverage and mutant figures come from commit b3cc6c5. Runs are recorded in [runs/](runs/index.rst).

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup at the slow corner (1.08 V, 125 C, 5% OCV, 0.26 ns uncertainty) | 8.68 ns, slack >= 0 | +0.112 ns (typical +1.542, fast +2.330) | r09 |
| Hold at slow, typical and fast, 50 ps uncertainty | slack >= 0 | +0.148, +0.102, +0.058 ns | r09 |
| Shift mode, 25 MHz | slack >= 0 | setup +27.5 ns, hold as above | r09 |
| Row at four samples, first AFE beat to last image beat | <= 544 cycles | 524 cycles | bench `test=workload` |
| Reference sample to `gate_settle_ext` | <= 12 cycles | 10 cycles | bench `test=workload` |
| Starting utilization | 53% | 52.93% (61.45% final) | r03, r08 |
| Outline (bounding box) | fixed, does not grow | 2120.64 x 1413.72 um, 2,997,986 um2 | r03 |
| Placed cells | about 32,000, ceiling 64,000 | 37,264 final (33,983 at placement), FILTER_TAPS 3 | r02, r08 |
| Hold buffers | under 8% (2.5% in this design) | 1.87% (653 cells) | r08 final |
| Signal routing Metal1 to Metal5, grid on Metal5 and TopMetal1 | | 0 router violations, nothing above Metal5 | r09 |
| Static IR drop | 3% per rail | 0.12% VDD, 0.11% VSS, fed at the TopMetal1 strap ends | r09 |
| Slew, capacitance, fanout | Liberty and SDC limits | 50 SRAM data inputs over at slow, 4 at typical | r09 |
| Line and branch coverage | 90% each | 99.6% and 98.6% | `make function` |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 29 of 30, 17 of 20 | `make function` |

## What is closed and what is open

Closed: the specification, the interface document and the review table; the full-size RTL of every unit; the reference model and the self-checking testbench (twelve runs, all passing from any start state, with the throughput and reference-latency figures within their limits); constraints for the functional and shift modes; the flow from synthesis to GDS on the L floorplan, with macros and pins placed by script, eight scan chains, clock trees that clock each SRAM about 0.6 ns early, repair on extracted parasitics, and setup and hold met at every corner in both modes; the four-state reset check and the scan shift simulation.

Open:

- Slew at 50 SRAM data inputs (signoff/pending).
- Two delay cells lack the room for their kit-update replacement (signoff/pending, key density).
- The lanes stand 300 to 600 um from the notch corner, not within about 350 um (signoff/pending, key lane_placement).
- The flow's last change to the clock-tree stage has not been run through routing, and `make signoff` has not yet been run end to end from a clean checkout.
- RTL freeze, and an own script for clock skew and insertion delay.
- Four mutants survive, listed with their reasons in the verification document, section Coverage and mutants.
- The kit-update ECO.

## Building and testing

Tools: `signoff` (the sign-off command installed on the machine, required; only its SIGNOFF PASS counts as signed off), OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`).

The test command, which CI runs (`.ci/run`):

    make ci

It runs the testbench, coverage and mutants through `signoff`, the flow through placement with the floorplan check, and the early sign-off of the placed database's constraints. `make final` builds the routed database and the GDS in `build/flow/`, `make checks` runs the project's own placement checks, `make reset_xcheck` and `make scan_flush` the reset and scan simulations, and `make signoff` rebuilds everything from a clean build folder and runs every check, which takes about two hours. Make `build/` a link to a folder outside the checkout if you want results to survive a new checkout.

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
