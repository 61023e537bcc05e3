# Quirpon-FPR readout engine (`fpr_engine`)

`fpr_engine` is the TFT fingerprint-panel readout engine of a display-integrated sensor controller, in IHP SG13G2 at 115.2 MHz. It sequences the gate lines of a 512 x 768 active-matrix panel, starts the AFE's conversions and turns each row burst into a corrected row of 12-bit pixels at four samples a cycle: dark and per-column baseline subtraction, per-pixel gain and a causal leakage filter across neighbouring columns whose weights adapt by sign-error feedback against shielded reference columns. It holds eight SRAM macros and about 34,000 placed cells in an L-shaped outline around the AFE's ADC bank.

**Status: not signed off.** The design is placed. Clock trees, routing, the GDS and the whole sign-off run are open.

![Placed layout](runs/layout.png)

## Targets and results

Figures come from commit c12655b. Runs are recorded in [runs/](runs/index.rst).

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C, 5% OCV, 0.26 ns uncertainty | 8.68 ns, slack >= 0 | +0.51 ns setup slack at placement, ideal clocks | r03 placement |
| Hold at slow and fast, 50 ps uncertainty | >= 0 | not measured (no clock tree yet) | |
| Row at four samples, first AFE beat to last image beat | <= 544 cycles | 524 cycles | bench `test=workload` |
| Reference sample to `gate_settle_ext` | <= 12 cycles | 10 cycles | bench `test=workload` |
| Starting utilization | 53% | 52.93% | r03 placement |
| Outline (bounding box) | fixed at RTL freeze | 2120.64 x 1413.72 um, 2,997,986 um2 | r03 placement |
| Placed cells | about 32,000, ceiling 64,000 | 33,983 (FILTER_TAPS 3) | r02, r03 |
| Hold buffers | under 8% (2.5% in this design) | not measured (no hold repair yet) | |
| Signal routing Metal1 to Metal5, grid on Metal5 and TopMetal1 | | held by the flow settings and the floorplan check; not routed yet | r03 placement |
| Static IR drop | 3% per rail | not measured | |
| Line and branch coverage | 90% each | 98.9% and 97.6% | `make function` |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 29 of 30, 16 of 20 | `make function` |

## What is closed and what is open

Closed: the specification, the interface document and the review table; the full-size RTL of every unit; the reference model and the self-checking testbench (twelve runs, all passing, with the throughput and reference-latency figures within their limits); constraints for the functional and shift modes; the flow through detailed placement on the L floorplan, with the outline sized at 53%, macros and pins placed by script, eight scan chains stitched and placed setup slack positive at the slow corner.

Open:

- Clock trees with the macros' early clock, timing repair at both corners, routing, fill, the GDS and the whole sign-off run.
- RTL freeze, which waits for that first whole run.
- Static IR drop and the power figure.
- The lanes do not yet gather within 350 um of the notch corner as the floorplan asks.
- Five mutants survive the bench.
- The kit-update ECO.

Items that sign-off reports as not met stand in `signoff/pending`.

## Building and testing

Tools: `signoff` (the sign-off command installed on the machine, required; only its SIGNOFF PASS counts as signed off), OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`).

The test command, which CI runs (`.ci/run`):

    make ci

It runs the testbench, coverage and mutants through `signoff`, the flow through global placement with the floorplan check, and the early sign-off of the placed database's constraints. `make place` builds the placed database in `build/flow/`, and `make checks` adds the project's own placement checks. Make `build/` a link to a folder outside the checkout if you want results to survive a new checkout.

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
