Verification
============

The block is verified by one self-checking top-level testbench. It was written from the specification apart from the RTL and is checked against the reference model. The ``signoff`` command runs it on the RTL and counts coverage and mutants. The project's own scripts add a four-state reset check and a scan shift simulation.

Reference model
---------------

``model/fpr_model.py`` implements the specification's arithmetic and line sequence bit for bit. ``python3 model/test_model.py`` runs 24 hand-worked cases, the DR5 rounding case among them. ``python3 model/fpr_model.py generate --taps 3`` writes the scenario of the run ``test=model_vectors`` (three frames at G = 4, N = 1) to ``tests/cases/model_vectors/``. Run it again whenever FILTER_TAPS or the arithmetic changes.

Testbench runs
--------------

Each run starts from reset, checks every image pixel, row flag, gate strobe and opened row, conversion, settle length, extension pulse, register read, counter and ``irq`` against the scoreboard, and ends with BENCH PASS.

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives and checks
   * - ``test=workload``
     - Sustained scan at N = 4, G = 4 with the image stream always ready. Prints ``FIGURE row_cycles`` and ``FIGURE settle_ext_cycles`` and gives the activity for power.
   * - ``test=model_vectors``
     - Every beat and the final registers against the reference model's scenario.
   * - ``test=samples``
     - N = 1 and N = 8 with OFF_SAMPLES = 2 (DR1), G = 2 and 4, a frame abort, large weights and saturation.
   * - ``test=groups``
     - G reduced from 4 to 1, 4 to 2 and 2 to 1 between frames (DR15), and no gate-off lines.
   * - ``test=streams``
     - Back-pressure on both streams, eight rows held, and the drain rate after a stall at N = 2 (DR9).
   * - ``test=afe_errors``
     - Extra, early, missing and late beats, a timeout with a stall and a late resume (DR6), consecutive extra beats (DR10), the quiet wait and DROP_COUNT saturation.
   * - ``test=core_reset``
     - Core reset alone in mid-traffic and in mid-row (DR4, DR14), and START written in each cycle of a core reset.
   * - ``test=axil_reset``
     - Control reset alone: the frame ends from the copy and the engine stops, commands after an odd count (DR2), writes in each cycle of the reset.
   * - ``test=min_resets``
     - Resets of 4 core cycles from power-up, alone and together, in each cycle of a command transfer, and the reset pass-through in test mode.
   * - ``test=config``
     - Reset values, field widths, byte strobes, unmapped and read-only addresses, AW and W order, a read beside a write, mid-frame configuration, LOAD_WEIGHTS, CLEAR_COUNTERS and ``irq``. Then the latency of the configuration copy in four frames that start after a misplaced map row during a quiet wait: SETTLE written from two cycles before a frame start to one cycle after it, and AFE_QUIET lowered from two cycles before the row discard to one cycle after it, with a stray beat in the second cycle after each response.
   * - ``test=adapt``
     - Baseline swap guard without gate-off lines in a frame (DR16), an extension carried over a gate-off line (DR8), a dark-panel soak at MU = 8 (DR5) and a core reset with both copies refined (DR3).
   * - ``test=map``
     - Early and missing TLAST, TUSER inside a row, rows without TUSER and a core reset in the middle of a map row (DR14).

All twelve runs take about 10 seconds together in Verilator in the bench run of ``signoff run --only bench``. Sign-off's gate-level simulation runs all twelve on the synthesized and on the final netlist of each of the four databases, from three random register starts and from all ones, and they passed in the release run (run record r20), ``test=config`` with its configuration-copy checks among them.

Coverage and mutants
--------------------

``make function`` runs the testbench, coverage and mutants through ``signoff``. Two saturation branches are excluded because no input reaches them: the baselines start at 0 and each refine lands between its source and L, so they stay within 0 to 32,760, x never exceeds 32,767 and a refined baseline never saturates.

In the mutant run of ``signoff run --only mutants`` the testbench catches 29 of the 30 mutants drawn over all modules and 18 of the 20 in control logic. The mutant that holds ``state == DISCARD`` at 0 in the sequencer's copy enable is caught by ``test=config``, because the interface fixes the latency of the configuration copy in the cycle of a row discard. The three survivors change no port in any cycle, by the reasoning below.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test catches it
   * - ``scan_sequencer.sv``: the match for ``gate_off_pending`` inverted in the logic of ``line_first_row``
     - The register is recomputed in the gate-pulse states, where its inputs are fixed, so it takes the same value. The line assembler reads it only in the conversion cycle.
   * - ``correction_lane.sv``: lane 3's ``product_valid`` stuck at 1
     - The corrected register then loads every cycle, but the product registers that it reads change only with a valid product, so it holds the same value in every cycle that the filter reads it.
   * - ``leakage_estimator.sv``: ``push`` without reset
     - The clocks run through the reset, so the first edge loads 0. A shorter pulse can only move a queue pointer or write an entry, and both pointers are cleared at the next conversion and every entry is written before it is read.

Revision 1.3 checks
-------------------

The metal change's testbench (``eco/metal/tb.patch``, applied by make to a copy) keeps the twelve runs and adds its checks where they belong. The scoreboard follows the AFE port's quiet wait cycle by cycle, as one count. A burst that times out is closed BURST_TIMEOUT + 1 cycles after its ``afe_convert`` cycle, and the wait counts from the cycle after that, or after a core reset from the second cycle after the one in which ``core_rst_n`` rises. Every STATUS read in every run is judged for QUIET_WAIT in the cycle of its address handshake, and a read answered too late to be judged fails. Every STATUS_IRQ read expects AFE_READY from the waits that have ended, and ``irq`` must rise exactly one control cycle after the edge that sets the bit.

.. list-table::
   :header-rows: 1

   * - Run
     - Revision 1.3 checks
   * - ``test=afe_errors``
     - AFE_READY set by the power-up wait, and ``irq`` with only bit 5 enabled; the write-1 clear; after the timeout at line 6, QUIET_WAIT 1 and AFE_READY 0 during the wait, ``irq`` rising exactly one control cycle after the edge that sets the bit, then QUIET_WAIT 0 and AFE_READY 1; the same after the late beats that follow the line-10 timeout. Then a frame at N = 1 with BURST_TIMEOUT 1024 and AFE_QUIET 41, where c is a line's ``afe_convert`` cycle. Beat 128 of line 2 comes in cycle c + 1024 and is taken and completes the row, with no flag, drop or timeout. Beat 128 of line 5 comes in c + 1025 and is dropped and counted, the last group comes out as zeros, the row is flagged on beat 127, TIMEOUT_COUNT is incremented and STATUS_IRQ.TIMEOUT is set, and ``irq`` follows the wait as above. QUIET_WAIT is read at the control edge of cycle c + 1025 or the one after it, and for line 5 again at the end of the wait
   * - ``test=core_reset``
     - a core reset in mid-traffic with AFE_READY set and enabled, ``irq`` staying high through it; the first STATUS read after it (INIT_BUSY and QUIET_WAIT), AFE_READY still 1 and IRQ_ENABLE still 0x20; STATUS exactly 0 during the 16-cycle resets; a wait that a second core reset cuts short setting nothing; a write of 1 to AFE_READY taking effect from two control cycles before its event to two after, each of the five cases seen, the event winning in its own cycle
   * - ``test=axil_reset``
     - IRQ_ENABLE 0x3F and AFE_READY set before a control reset in mid-traffic, both 0 right after it and ``irq`` low
   * - ``test=min_resets``
     - QUIET_WAIT after a 4-cycle core reset and after a core reset in test mode; STATUS_IRQ as the first access after a 4-cycle control reset (AFE_READY 0) and IRQ_ENABLE 0; twelve STATUS reads from the assertion of a 4-cycle core reset to after its release, in both phases of the control clock, with 0 during the reset and at the two synchronizer edges and 1 from the first cycle after, each case seen
   * - ``test=config``
     - STATUS_IRQ 0 and QUIET_WAIT 1 as the first reads, during the power-up wait, and STATUS_IRQ 0x20 after it; the IRQ_ENABLE field mask 0x3F; a write of 0x1F leaving AFE_READY set; ``irq`` high with bit 5 enabled and low with it disabled; a write of 1 to AFE_READY clearing it and dropping ``irq``
   * - ``test=model_vectors``
     - AFE_READY from the bench's own quiet-wait model, since the model's scenario holds only the bits before revision 1.3
   * - every run
     - QUIET_WAIT in every STATUS read, against the scoreboard's quiet wait in the cycle of the read address handshake, and AFE_READY in every expected STATUS_IRQ value

The reference model needs no change. It has no quiet wait, and its vectors are shared with the databases where bit 5 reads 0.

AFE_QUIET is odd in the N = 1 frame, so the two reads of line 5 fall either on the first and last cycles of the wait or on the cycles just before and just after it, and a burst closed one cycle early or late changes one of them. ``irq`` alone catches such a shift only in one phase, where it moves the event to another control edge. The case of a core reset asserted after a wait has ended, but before the control edge that sets AFE_READY, has no check.

The new checks were seen to fail on the unpatched RTL, where every one of the twelve runs fails (for example ``ERROR core reset: after the quiet wait that follows the power-up reset: STATUS_IRQ reads 0x00000000, AFE_READY expected 1``), and on deliberate faults in scratch copies of the patched RTL:

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs that fail
     - First message
   * - A write of 1 does not clear bit 5
     - afe_errors, core_reset, config
     - ``AFE_READY written 1: STATUS_IRQ reads 0x00000020, AFE_READY expected 0``
   * - QUIET_WAIT not gated by the core reset
     - core_reset, min_resets
     - ``register STATUS reads 0x00000010 ..., QUIET_WAIT expected 0``
   * - The clear wins over an event in its cycle
     - core_reset
     - ``AFE_READY write 0 control cycles from its event: ... AFE_READY expected 1``
   * - IRQ_ENABLE bit 5 left out of ``irq``
     - afe_errors, core_reset, config
     - ``irq is 0 with STATUS_IRQ 0x20 and IRQ_ENABLE 0x20``
   * - The event held one cycle, one cycle late
     - 9 runs
     - ``STATUS_IRQ reads 0x11, expected 0x31``
   * - An event on both edges of the wait
     - afe_errors
     - ``in the quiet wait after a timeout: ... AFE_READY expected 0``
   * - The event one core cycle late
     - afe_errors, core_reset
     - ``irq still low in core cycle 82661, expected high from core cycle 82660``
   * - The burst closed BURST_TIMEOUT cycles after ``afe_convert``, one cycle early
     - afe_errors
     - ``register STATUS reads 0x00000011 in core cycle 82691, QUIET_WAIT expected 0``
   * - The burst closed BURST_TIMEOUT + 2 cycles after ``afe_convert``, one cycle late
     - afe_errors
     - ``irq still low in core cycle 4901, expected high from core cycle 4900``

On the patched RTL, the twelve runs simulate 14.21 ms together against 13.80 ms for the unpatched testbench on the unpatched RTL, most of the difference in the N = 1 frame of ``test=afe_errors`` (1,075 us against 703 us). The mutants check catches 29 of 30 and 18 of 20 in control logic, with the three survivors of the section above, and line and branch coverage are 99.6% and 98.7%.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Script
     - Check
     - Seen to fail on
   * - ``scripts/reset_xcheck.sh`` (``make reset_xcheck``)
     - Icarus, every register and memory at X, both resets for 4 core cycles, then about 3,600 cycles of initialization, START and nine image rows. No control output may be X or Z, and ``m_img_tdata`` must be known while ``m_img_tvalid`` is high.
     - The RTL before the image row flags got their reset (``m_img_tlast`` and ``m_img_tuser`` unknown for 1,592 cycles), and a copy without the ``gate_group_en`` reset.
   * - ``scripts/control_reset.sh`` (``make control_reset``, ``tb/tb_control_reset.sv``)
     - Icarus, seven cases. After power-up and SCAN_CFG 0x102 (G = 4, N = 1), SETTLE 20, GATE_OFF_INTERVAL 0, AFE_QUIET 1 and START, ``axil_rst_n`` is asserted for 4 core cycles from cycle h + d (d = 0 to 6), where h is the cycle of the first map row's last handshake. At d = 0 no frame may start, and from d = 1 a frame must start with 4 strobes, ``gate_group_en`` 0xF for 20 cycles and ``afe_samples`` 0 on every line, end within 57,600 cycles with 192 image rows, FRAME_DONE and FRAME_COUNT 1, and be followed by no frame for 3,000 cycles with STATUS.RUNNING 0. The map and AFE data are constant, and the reset always comes 1 ns after a core edge.
     - The RTL of commit 7071f40: at d = 2 a frame with G = 1, N = 4 and S = 64 that waits for 768 rows (``MISS line 0: 1 strobes (1 with gate_start), gate_group_en 0x1 for 64 cycles, afe_samples 2``), and at d = 1 no frame although the reset reaches the core after the start.
   * - ``scripts/reset_paths.py`` (``make reset_paths``)
     - Yosys on the RTL in functional mode (``test_mode`` and ``scan_en`` tied low), flattened to generic cells. The control reset's assertion is traced from ``axil_rst_n`` through logic and through registers' asynchronous clears to every register input, clock-gate enable and macro input that it reaches. A ``core_clk`` endpoint fails unless it is a declared synchronizer first stage (``u_sequencer.control_sync``), and so does a declared stage that matches nothing. It is structural, so it cannot see whether a path is masked.
     - The RTL of commit 7071f40 (31 ``core_clk`` endpoints: ``run_request``, the command copies, ``load_pending``, the six counters and their clock gates, the 13 configuration copies and the three weight registers), and the current RTL with the allow list emptied.
   * - ``scripts/clear_paths.tcl`` (in ``make checks_frozen`` and the checks of each ECO database)
     - Sign-off times no path through a register's clear arc. This script enables those arcs in OpenSTA and times every path from the clear register ``config_hold_n`` through the cleared registers to a ``core_clk`` register, setup at the slow corner and hold at the fast corner, each alone on the repair stage's last extraction. It fails on a negative slack, or when no such path is found.
     - A required slack of 9 ns (``CLEAR_MARGIN``), and a missing SPEF.
   * - ``scripts/scan_flush.sh`` (``make scan_flush``)
     - Verilator on the placed netlist with cell models from the kit's Liberty, ``test_mode`` and ``scan_en`` high, 40 ns shift clocks. Each chain must have the length that the stitching recorded and pass a marker and 256 random bits intact.
     - A copy of the placed database with one scan input of chain 3 disconnected.
   * - ``scripts/check_floorplan.tcl``
     - Outline, starting utilization of the L core (53% within 0.5 points), notch, macro halos, orientations and channels, pin sides, the centre of each lane within 635 um of the notch corner, supplies, routing layers and the scan chains of a placed or final database. With ``FROZEN_DEF`` set, every macro's place and orientation against the frozen database.
     - Macros turned and moved into the notch, pins moved, a cut scan link, a rectangular die and others (run record r04). The lanes of the unplaced scan database, and a frozen DEF with one macro moved.
   * - ``scripts/cell_count.tcl``
     - Placed cells against the ceiling of 64,000.
     - 40,000 buffers added (run record r04).
   * - ``scripts/hold_area.tcl``
     - Hold-buffer area against 2.5% of the cell area frozen and 8% after the kit update.
     - 5,000 delay cells added (run record r04).
   * - ``scripts/density.tcl``
     - Free row beside every cell that the kit update replaces, against the width of its replacement.
     - Neighbours pushed against an ``a22oi_1`` (run record r04), and the final database of commit 39f98ee's flow, where two delay cells were short.
   * - ``scripts/clock_tree.tcl`` (``make clock_tree``)
     - Insertion delay and skew of the ``core_clk`` and ``axil_clk`` registers at the slow and fast corners on the repair stage's last extraction, and the lead of every macro clock pin over the mean register arrival, which must be 0.35 to 0.85 ns at the slow corner.
     - The final database of commit 39f98ee's flow, where the map cache's four clock pins led by 0.857 ns.
   * - ``flow/views.sh`` (``make views``, for each database)
     - Every hand-off view is written and not empty, the abstract's pins, layers and obstructions match the layout, and the clock-to-output of every output arc falls from slow to typical to fast.
     - A missing final database, an abstract written with the whole box obstructed, a database with ``afe_sample[5]`` disconnected, whose pin then lacks its antenna area, and an abstract written by a scratch copy of ``flow/views.tcl`` that leaves the clock ports unmarked, whose ``axil_clk`` pin then reads USE SIGNAL.
   * - ``scripts/antenna_gds.sh`` (``make antenna_frozen`` and the other databases; ``make antenna_selftest``)
     - The kit's antenna deck on a database's GDS, with the macros' own metal and gates, in a copy made at run time that counts a layer's metal against a gate unless a driver or diode is joined to it by that layer or a lower one (specification, section Antennas). Any item fails, and so do a deck that the copy no longer matches, a tool error, a time-out and a report that cannot be read.
     - ``make antenna_selftest`` (in ``make ci``): the kit's SRAM with a 0.26 x 200 um Metal2 wire and no driver on ``A_DIN[18]``, which fails on Metal2 at a ratio of 269.1, while the SRAM alone passes. A report path that klayout could not write failed the check with an unreadable report. The frozen GDS of commit b410724 fails on one net at 214.0 (run record r28).
   * - ``scripts/pin_table.py``
     - The AFE and gate-driver pins of a database (edge, order, layer, position) against the table in the integration notes, or two databases against each other.
     - A pin order with ``gate_start`` and ``gate_shift`` swapped.
   * - ``scripts/worst_paths.tcl`` (``make worst_paths``)
     - The ten worst setup endpoints at the slow corner or hold endpoints at the fast corner of one mode, with their units and what limits them, and the macro clock leads. It fails when an input is missing or no path is found.
     - A missing SPEF, and a kit folder without Liberty.
   * - ``eco/kit_update.py`` (``make kit``)
     - Every entry that the kit update changes is found in the installed kit and printed before and after.
     - A Liberty file without ``sg13g2_a22oi_1``.
   * - ``scripts/banned_cells.tcl``
     - No instance of a cell that the kit update bans.
     - The frozen final database, with 6,732 banned instances.
   * - ``eco/changes.py`` (``make eco``, ``make area_eco``)
     - Every instance that an ECO added, removed, resized or moved has a recorded reason.
     - See the ECO's run record.
   * - ``scripts/tie_rule.tcl``
     - Every tie holds 1 to 8 loads, each within 50 um of its output pin in x plus y (specification, section Area recovery).
     - The released ECO database, with 57 loads beyond 50 um (the farthest at 139.5 um), and a scratch copy of the rule with a fanout bound of 7, which fails 556 ties of the area-recovered database.
   * - ``scripts/tie_rule.tcl`` with ``TIE_EMPTIED``
     - On the metal database, a tie listed in ``eco/metal/emptied_ties.txt`` may hold no load, and must hold none. Every other tie is held to the rule.
     - The metal database with one emptied tie left out of the list (``tie_rule: FAIL, spare_g42_tie_2 drives no net``), and a list that names a tie missing from the rebuilt-tree database.
   * - ``scripts/spare_reach.tcl``
     - Every group of the stage's list stands within 30 um of its recorded centre and holds the whole mix, every spare is dont_touch, an unused spare has every input tied low and every output open, no spare input floats, and every logic cell lies within 240 um of a group (specification, section Spare cells).
     - The rebuilt-tree database, which holds no spare (``spare_reach: FAIL, no spare group``).
   * - ``scripts/base_compare.py`` (``make spare_targets``, ``make metal_targets``)
     - Every sign-off slack, the clock and total power and the hold buffers of a database against the database that it starts from, with the specification's allowances, and the metal change's setup and hold floors.
     - The area-recovered database taken as the spare base, against the rebuilt tree (15 misses: slow setup 410.3 ps down, clock power 4,724 uW up, the hold buffers 124 new and 263 gone), and a report that does not exist.
   * - ``scripts/buffer_origins.tcl`` (``make buffer_origins``)
     - Every buffer and inverter has an origin by its name, and its input is on a clock net exactly when the origin is the clock tree or a macro clock branch.
     - A scratch copy without the hold-repair row (546 cells of the frozen database of no known origin), and one that expects ``macro_clk_delay`` cells on a signal net.
   * - ``scripts/tie_wire.py`` (``make tie_wire``)
     - Every tie net is routed, and the routed length of all tie nets.
     - The placed database, whose 4,048 tie nets have no route.
   * - ``scripts/tie_noise.py``
     - ngspice runs on the kit's tie cells and every measurement is found and read.
     - A model file that does not exist.

The scan flush is two-state and does not check the order of registers within a chain. The SDC sets no slew limit on clock paths, so no clock-pin slew script is needed.
