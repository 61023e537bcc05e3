Design review
=============

The plan was reviewed twice by reading, against the requirements, by reviewers who had no part in it. Each finding was worked as a concrete failing case. The table gives the case, its severity, the fix now in the specification and the test or run that covers it. Runs named ``test=...`` are runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - N = 1 with OFF_SAMPLES = 2. An AFE told only to convert sends 128 beats where the gate-off line expects 256, so half the row never arrives and every gate-off line times out.
     - serious
     - ``afe_samples`` carries log2 of the sample count with ``afe_convert``.
     - ``test=samples``: N = 1 and N = 8 with OFF_SAMPLES = 2, the AFE model taking its count from ``afe_samples`` alone
   * - DR2
     - START issued, then a control reset alone. The control toggle clears, the core sees a change and runs a second START.
     - serious
     - The core-side copy of each toggle loads the control value while either domain is in reset.
     - ``test=axil_reset`` and ``test=min_resets``: control reset after an odd number of commands, in each cycle of a command transfer
   * - DR3
     - Frame 0 after reset subtracts the baseline macros' power-up contents, and the weights and ``gate_settle_ext`` go unknown.
     - serious
     - Both copies are cleared after a core reset, and adaptation and extension wait for the first refined copy.
     - ``test=adapt``: core reset with both copies refined, then a fresh frame on cleared baselines; the four-state reset simulation
   * - DR4
     - G = 4, core reset during line 100. Driver stages 400 to 403 keep their ones, and the next frame opens eight rows a line.
     - serious
     - The sequencer flushes the driver with 768 strobes after a core reset.
     - ``test=core_reset``: mid-frame reset at G = 4, gate-driver model checks every line's rows
   * - DR5
     - Dark panel, MU = 8, noise of 1 LSB. A truncating shift drifts the weights to -512 within three frames.
     - serious
     - The update rounds to nearest before the shift.
     - model self-test with the -1/+1 case; ``test=adapt`` dark-panel soak with the weights held within a bound
   * - DR6
     - A stalled burst times out, and its last beats arrive after the next ``afe_convert`` and fill the next row.
     - serious
     - After a timeout or a core reset, conversions wait until the AFE port has been quiet for AFE_QUIET cycles.
     - ``test=afe_errors``: stall and late resume; ``test=core_reset``: reset in mid-burst with a quick restart
   * - DR7
     - Hold on about 270 macro inputs built from delay cells is 3.5% of cell area frozen, and 10.5% once the kit update rebuilds it from drive-2 buffers.
     - serious
     - Macro clock pins are taken about 0.6 ns early, and frozen hold buffers stay under 2.5%.
     - the project's hold-area script on the frozen and ECO databases; sign-off hold at slow and fast
   * - DR8
     - GATE_OFF_INTERVAL = 16 and line 15 over threshold. The extension is spent on the gate-off line and line 17 settles short.
     - minor
     - A gate-off line neither makes nor uses a decision.
     - ``test=adapt``: over-threshold reference before a gate-off line
   * - DR9
     - N = 2 after an image-stream stall. Writer and reader clash every other cycle and the backlog drains at half rate.
     - minor
     - At N of 2 or more the reader wins and the write waits in a one-word register.
     - ``test=streams``: drain rate after a stall at N = 2
   * - DR10
     - Three extra beats on consecutive cycles are counted as two on the control side.
     - minor
     - Counts are kept in the core domain and read directly.
     - ``test=afe_errors``: consecutive extra beats against DROP_COUNT
   * - DR11
     - In shift mode a 0 reaching a reset synchronizer's last stage resets its domain and clears the chains.
     - minor
     - ``reset_sync`` passes the port's reset through while ``test_mode`` is high.
     - scan shift simulation through every chain
   * - DR12
     - ``afe_convert`` had no budget.
     - minor
     - The AFE budget of 3.5 ns applies in both directions.
     - sign-off timing, port items
   * - DR13
     - ``a22oi_1`` and the delay cells have no drive-2 form, so their replacements need 1 to 8 um of free row, not the 0.48 um of a drive-2 swap.
     - minor
     - They are counted at placement and the local density limit is set from their replacement widths.
     - the project's density script at placement
   * - DR14
     - The memory system is at beat 57 of map row 300 when the core alone is reset. The cache restarts at slot 0 and stores that beat as columns 0 to 3 of row 0, and every later pixel takes another pixel's dark and gain.
     - serious
     - ``s_map_tuser`` marks a frame's first map beat. After a core reset the cache discards beats until it arrives, checks the place of TUSER and TLAST in every row and realigns on a mismatch, and a frame starts only on a first row.
     - ``test=map`` and ``test=core_reset``: core reset in mid-row with the map source running on; framing errors
   * - DR15
     - A frame at G = 4 leaves ones in driver stages 764 to 767. With G = 1 in the next frame, its first three lines also open rows 765 to 767.
     - serious
     - After a frame's last line the sequencer gives G more strobes of that frame's G, with start and enables low. The enables also select only the classes of the rows opened.
     - ``test=groups``: G reduced from 4 to 1, 4 to 2 and 2 to 1, gate-driver model
   * - DR16
     - G = 4 and GATE_OFF_INTERVAL = 300 leave frames without a gate-off line, and a swap then applies a copy that was never refined.
     - serious
     - A swap needs a gate-off line completed since the last swap, and the first gate-off line after a swap refines from the applied copy.
     - ``test=adapt`` and the reference model: frames without a gate-off line
   * - DR17
     - Paths between ``core_clk`` and ``axil_clk`` were timed with both ports aligned. A 150 ps skew outside the block turns a 10 ps hold slack into a miss that no view handed to integration shows.
     - serious
     - The integration notes bound the skew between the two clock ports at 100 ps, and the constraints add it to the uncertainty of every path between the clocks.
     - sign-off timing of paths between the clocks

Spare cells and the metal-only change
-------------------------------------

The spare plan, the register file's revision 1.3 and the metal-change flow (specification, sections Spare cells and Metal-only change, and the interface, section Revision 1.3) were reviewed in the same way before the change was mapped, by a reviewer who had no part in them, with the placed spare base at hand. The first five rows are cases that the release names. The rest are the review's findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR18
     - ``layers`` in the metal configuration's [frozen] table names a layer that the change routes, such as Metal2. The change's first new wire then fails the frozen check.
     - serious
     - ``layers`` names only ``TopVia1`` and ``TopMetal1``. Signals route on Metal2 to Metal5 with pin access on Metal1.
     - sign-off of the metal database (frozen, ``base_layers`` and ``layers``), and a copy that names Metal2 seen to fail it with 208 changes (run record r24)
   * - DR19
     - ``design`` is set in the shared settings file, which every configuration includes, so the metal configuration cannot name the patched design description.
     - serious
     - ``design`` moved into each configuration. The metal configuration names ``build/metal/design.json``, which ``eco/metal_sources.py`` writes with the patched RTL, testbench and model.
     - sign-off of the metal database (design, bench, gatesim, equiv, mutants, coverage)
   * - DR20
     - A long new net of the metal change breaks the antenna rule, and a metal-only change can add no diode.
     - serious
     - Every group holds an ``sg13g2_antennanp`` with its pin open, and every logic cell lies within 230 um of one. The metal stage gives a net that ``check_antennas`` flags the nearest unused spare diode and routes again, up to three times.
     - the metal stage's antenna check and sign-off's antenna check, both clean on the metal database; no new net broke the rule, so the diode step has not run
   * - DR21
     - A tie whose every load the change took holds no load, and ``tie_rule`` fails it.
     - moderate
     - The tie stays in place with its output open. ``tie_rule`` accepts exactly the ties that ``eco/metal/emptied_ties.txt`` lists, and fails on a listed tie that still holds a load and on an emptied tie that is not listed.
     - ``make checks_metal`` (``tie_rule``), and ``tie_rule`` seen to fail on an emptied tie left out of the list
   * - DR22
     - The spare tie wire adds coupling beside clock and signal nets, and the router moves neighbouring nets round the new cells, so the base's slack and power can fall.
     - moderate
     - The specification derives the allowances (6 ps a slack, 0.02 mW clock, 0.03 mW total) from the area recovery's cost per pF of wire capacitance. The packing keeps spares off other nets' routed Metal1 and Via1.
     - ``make spare_targets`` (``scripts/base_compare.py``)
   * - DR23
     - Legalizing each group from one point moved its cells up to 88 um, and groups spread over up to 88 x 57 um. On the placed base, 63 loads on 16 ties lay beyond 50 um of their tie, the worst 99.1 um.
     - serious
     - Each group is packed into free sites nearest its centre, and moves to a ring point where its cells stay within 30 um. Five ties a group leave spare places, and each pin takes the nearest tie with room.
     - ``tie_rule`` on the spare base
   * - DR24
     - The spare base had no sign-off configuration, so its level and both target checks could not run.
     - serious
     - ``signoff/fpr_engine_spare.toml`` starts from the rebuilt-tree database and keeps ports, pins, pin order, outline, clock tree, placement and logic.
     - sign-off of the spare base
   * - DR25
     - The power allowance took the area recovery's 10 uW as a cost per um of added tie wire. That change also moved 4,654 loads and rerouted 767 nets, so the figure is no cost of tie wire alone.
     - moderate
     - The allowance is derived per pF of added wire capacitance instead, from the spare ties' spanning trees on the placed base.
     - ``make spare_targets``
   * - DR26
     - The change needs more hold delay than one group holds. The frozen design's ``irq_events[4]`` to ``irq_status[4]`` path needs three ``buf_2`` across the two clocks, and bit 5 takes the same path.
     - moderate
     - A group holds three ``buf_2``. The netlist patch chooses clock leaves by the new flops' own paths and puts spare buffers on a new flop's data where its hold is short.
     - sign-off timing of the metal database, ``make metal_targets``
   * - DR27
     - ``spare_reach`` built its group list from the spares present, so a missing group failed only through the 240 um reach. Any one of 11 groups could be removed unnoticed.
     - moderate
     - ``spare_reach`` reads the stage's group list and fails on a listed group that is missing or stands more than 30 um from its recorded centre.
     - ``spare_reach`` seen to fail on a database without spares
   * - DR28
     - On the metal database a used spare with an input taken off its tie and left open passed every check. Its tie could be accepted as emptied, and equivalence reads an undriven pin as 0.
     - moderate
     - ``spare_reach`` fails on any spare input without a net, and ``tie_rule`` accepts only the listed ties.
     - ``make checks_metal``
   * - DR29
     - Revision 1.3 did not say what a core reset asserted after a wait has ended, but before the ``axil_clk`` edge that sets AFE_READY, does.
     - minor
     - The interface says that such a reset drops the event, as it drops the other events in transfer.
     - not covered by a testbench case
   * - DR30
     - A new testbench run would never run, because the patched description keeps the frozen runs.
     - minor
     - The new checks go into the existing runs of the patched testbench.
     - the patched testbench on RTL and netlists
   * - DR31
     - The plan did not say how a used flop's scan enable is connected, nor which chain neighbour it takes.
     - minor
     - The netlist patch takes the scan enable from a ``scan_en`` buffer with room, and stitches each used flop into a chain next to a flop of its own clock.
     - ``scan_flush`` with the metal database's own chain description, shift-mode hold in sign-off
