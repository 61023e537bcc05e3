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
