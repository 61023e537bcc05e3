Quirpon-FPR readout engine: specification
=========================================

The engine is one flat block, ``fpr_engine``, in IHP SG13G2. It sequences the gate lines of a 512 x 768 TFT fingerprint panel, starts the AFE's conversions and turns each row burst into a corrected row of 12-bit pixels at four samples a cycle. This document is the specification: function, arithmetic, pipeline, memories, clocking, floorplan and the sizes and margins derived from them. What is seen at the ports and in the registers is given in the interface document, which is part of it.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - Scan sequencer
     - ``scan_sequencer``
     - Frame and line counters, configuration copy, gate strobes, settle scheduler, interlocks, ``afe_convert``, command copies, initialization after reset
   * - AFE ingress
     - ``afe_ingress``
     - Input register, burst framing, beat and column counters, timeout, quiet wait, drop count, prefetch of map and baseline words
   * - Correction lanes
     - ``correction_lane`` (four)
     - Accumulator, dark and baseline subtraction, gain multiply
   * - Leakage estimator
     - ``leakage_estimator``
     - Baseline store and refine, column filter, reference decision, sign-error weight adaptation, per-lane weight copies
   * - Map cache
     - ``map_cache``
     - Map-stream slave, four-row ring, read port to the lanes
   * - Line assembler
     - ``line_assembler``
     - Line buffers, image-stream master
   * - Register file
     - ``register_file``
     - AXI4-Lite slave, configuration, status, interrupt, on ``axil_clk``
   * - Wrappers
     - ``sram_2p_512x32``, ``sram_2p_256x32``, ``sram_1p_256x48``, ``clock_gate``, ``reset_sync``
     - The only places where kit cells are instantiated

Arithmetic
----------

Every value below is an integer. ``>>>`` is an arithmetic right shift, sat16 clamps to -32768 to 32767 and round(v, s) is (v + 2^(s-1)) >>> s for s > 0 and v for s = 0.

For column c of an image line with N = 2^n samples s_0 to s_(N-1):

.. list-table::
   :header-rows: 1

   * - Step
     - Value
     - Range
   * - Sum
     - S = s_0 + ... + s_(N-1)
     - 0 to 32,760
   * - Scaled
     - A = S << (3 - n), in 1/8 LSB
     - 0 to 32,760
   * - Offset removed
     - x = sat16(A - 8 dark(c) - applied baseline(c))
     - 16-bit signed
   * - Gain
     - y = sat16(round(x gain(c), 7)), gain in Q1.7
     - 16-bit signed
   * - Filter
     - f = round(w_1 y(c-1) + ... + w_T y(c-T), 10), y of columns below 0 taken as 0
     - signed
   * - Corrected
     - o = sat16(y - f)
     - 16-bit signed
   * - Pixel
     - p = (o + 4) >>> 3, clamped to 0 to 4095
     - 12-bit unsigned

The weights w_1 to w_T are 10-bit signed, in units of 1/1024. T is FILTER_TAPS.

Reference decision
~~~~~~~~~~~~~~~~~~

For an image line that was not closed by a timeout, e_j = o(508 + j) for j = 0 to 3. The line is over threshold when ``abs(e_j) > REF_THRESHOLD`` for any j. The pulse on ``gate_settle_ext`` and the extension of the next image line both need EXT_EN and BASELINE_READY.

Weight adaptation
~~~~~~~~~~~~~~~~~

After such a line, with ADAPT_EN and BASELINE_READY set, every weight is updated before the next line's first beat:

   w_k = sat10(w_k + round(sign(e_0) y(508 - k) + sign(e_1) y(509 - k) + sign(e_2) y(510 - k) + sign(e_3) y(511 - k), MU))

sign is -1, 0 or +1, sat10 clamps to -512 to 511, and MU is taken from the register. The rounding keeps noise around zero from drifting the weights, where a plain shift turns -1 into -1 and +1 into 0. LOAD_WEIGHTS replaces the update of its line.

Baselines
~~~~~~~~~

Each column has two 16-bit signed baselines in 1/8 LSB, the applied copy and the refining copy, chosen by COPY_SELECT. A gate-off line with N = 2^n samples refines every column:

   L = S << (3 - n)

   b_new = sat16(b_src + round(L - b_src, BASE_SHIFT))

b_src is the refining copy, except on the first gate-off line after a swap, where it is the applied copy (the newest estimate). That line counts as the first even when a timeout closes it. At a frame start the copies are swapped if a gate-off line has completed since the last swap. The first swap sets BASELINE_READY. A gate-off line closed by a timeout does not write its missing columns and does not count as completed.

After a core reset both copies are cleared to 0 before the first line.

Pipeline and reference budget
-----------------------------

The map and baseline words of a column group are prefetched, since their addresses follow the column counter. Cycles count from the clock edge that samples the reference column's last sample at the pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - 1
     - Input register
   * - 2
     - Accumulator holds S
   * - 3
     - x
   * - 4
     - Gain partial products, compressed
   * - 5
     - y
   * - 6
     - Filter products of all taps, compressed
   * - 7
     - o, pixel and the reference results
   * - 8
     - Reference compare, any lane over threshold
   * - 9
     - Decision at the sequencer
   * - 10
     - ``gate_settle_ext`` output register

Ten edges leave two of the twelve allowed cycles for retiming. The weight update is not on this path.

Line sequence
-------------

The sequence of lines, strobes and conversions is given in the interface document, section Panel scan. Lines do not overlap: the next gate pulse waits for the previous line's ``line_done``, and SETTLE_CYCLES of at least 16 let the pipeline drain before the next burst's first beat. A row at N = 4 therefore takes 512 beat cycles plus about 13 cycles from the first beat to the last image beat, against the 544 allowed.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macros
     - Organization
   * - Map cache
     - 2 x RM_IHPSG13_2P_512x32_c2_bm_bist
     - Macro m holds columns 4b + 2m and 4b + 2m + 1 of four rows. The word holds both 16-bit entries, at address slot x 128 + b. Port A writes the stream and port B reads the group being prefetched.
   * - Baselines
     - 2 x RM_IHPSG13_2P_256x32_c2_bm_bist
     - Macro m holds the columns with c mod 4 in {2m, 2m + 1}, at address 2b + (c mod 2). The word holds both copies of one column, copy 0 in the low half. Image lines read on both ports, gate-off lines read and write on alternate cycles.
   * - Line buffers
     - 4 x RM_IHPSG13_1P_256x48_c2_bm_bist
     - Beat b of row slot s is in macro b mod 4 at address s x 32 + b div 4, eight slots. A write and a read meet only when they address the same macro in one cycle.

Every macro's read data is registered by the unit that uses it, and that register is placed near the macro pins. The BIST inputs are tied off, and A_DLY and B_DLY are tied to 1 as the macros' datasheets require.

The slow-corner Liberty views give these figures (input slew 0.05 ns):

.. list-table::
   :header-rows: 1

   * - Macro
     - Clock to DOUT
     - ADDR setup / hold
     - DIN setup / hold
     - MEN, WEN setup / hold
   * - 2P 512x32
     - 6.56 ns
     - -0.72 / 0.83 ns
     - -0.90 / 1.01 ns
     - 0.47 / 0.36 ns
   * - 2P 256x32
     - 5.26 ns
     - -0.72 / 0.83 ns
     - -0.90 / 1.01 ns
     - 0.47 / 0.36 ns
   * - 1P 256x48
     - 5.26 ns
     - -0.72 / 0.83 ns
     - -0.94 / 1.06 ns
     - 0.47 / 0.36 ns

The read path of the map cache is the tightest: 8.68 ns less 0.26 ns of uncertainty, 6.56 ns of access and about 0.15 ns of register setup leave 1.7 ns for the wire to the read register, before derates. The hold figures are the larger problem. With every clock pin on one balanced tree, about 270 macro input nets would need 0.6 to 0.75 ns of hold delay each. Each macro's clock pin is therefore taken from a point of the tree that arrives about 0.6 ns before the registers that drive it. The tree's levels are about 0.12 ns apart, so the lead over the mean arrival of the ``core_clk`` registers must lie between 0.35 and 0.85 ns at the slow corner. That gives the read path 0.6 ns more and costs the inputs' setup, which is negative on address and data and 0.47 ns on the enables, 0.6 ns of their 8.68 ns. Hold buffers must stay under 2.5% of the cell area in this design, because the kit update rebuilds each delay cell from drive-2 buffers at about three times the area, and the limit after it is 8%.

Clocks and resets
-----------------

``core_clk`` (8.68 ns) clocks every unit but the register file, which runs on ``axil_clk`` (17.36 ns). ``axil_clk`` is ``core_clk`` divided by two outside the block with rising edges aligned, and both are timed as one synchronous family, so paths between them are single-cycle paths of 8.68 ns and no synchronizer is needed. Because the two clocks are distributed outside the block, the skew between the two clock ports is bounded in the integration notes at 100 ps, and the constraints add it to the setup and hold uncertainty of every path between the clocks.

Configuration crosses as register values, which the core copies at each frame start and follows while idle. Commands cross as toggles. The core-side copy of each toggle has no reset and loads the control side's value at every edge, and a command issues only while the core sees both domains out of reset, so a reset of one domain alone never issues or repeats a command, and a command written during a core reset is dropped. Events cross to STATUS_IRQ held for two core cycles, which is one ``axil_clk`` edge. Counters and status are kept in the core domain and read directly, so back-to-back events are all counted.

Each reset is asserted asynchronously and released by a ``reset_sync`` (two stages) in its own domain. The minimum reset length of 4 ``core_clk`` cycles covers the two-stage synchronizer of the slower domain (two ``axil_clk`` edges). The core follows the control reset through two more stages on ``core_clk`` (``control_sync`` and ``control_run`` in the sequencer), so that its assertion reaches core logic at a clock edge. From the edge after ``control_run`` falls, an idle engine starts no frame and no command issues. The registers that the core reads (the configuration, WEIGHT_INIT and the command toggles) are cleared by a control-domain register that samples ``control_run``, so they clear at an ``axil_clk`` edge after the core has seen the reset, on paths that the constraints time. Every other register takes its domain's reset asynchronously, and every pipeline stage is qualified by a valid bit that the reset clears, so the longest pipeline is cleared at once and no length beyond that is needed. With ``test_mode`` high each ``reset_sync`` passes its port's reset straight through, so a shifted pattern never resets a domain.

Test
----

Full scan runs in the shift mode at 25 MHz (40 ns). Seven chains carry the ``core_clk`` registers and one the ``axil_clk`` registers, so no chain mixes the two domains, and no chain ends on a synchronizer's first stage. The RTL puts a ``clock_gate`` (``sg13g2_slgcp_1``) on every register bank with an enable, with ``scan_en`` on its test pin. The scan ports stand in the RTL with the outputs tied low, and the chains are stitched after placement.

Floorplan
---------

The outline is an L: a 1.5:1 box with a notch of half its width and half its height at the lower right, where the AFE's ADC bank sits. Its size was solved from the frozen netlist and is now fixed in the floorplan script. With a die height h and core margins m_x = 10.08 um and m_y = 11.34 um, the L core has the area (1.5h - 2m_x)(h - 2m_y) - 0.375h^2, and h is solved so that (standard cells + macros) / L core = 53%. The outline was solved from the RTL of commit b3cc6c5, frozen until the control-reset change of commit 9ef4c5a (section Clocks and resets), which adds three registers and keeps the outline. That netlist at FILTER_TAPS 3 has 372,554 um2 of synthesized cells, and the macros take 777,233 um2, which gives:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die, bounding box
     - 2120.64 x 1413.72 um (2,997,986 um2)
   * - Notch
     - 1060.32 x 706.86 um
   * - L core
     - 2,172,354 um2
   * - Starting utilization
     - 52.93%
   * - Depth of each arm
     - 706.86 um

The outline is fixed at these figures and does not grow. Later RTL changes need a reason from a report, a review finding or a failing test, given in their commit.

Every macro has its pins on Metal2 along its bottom edge and blocks Metal1 to Metal4, and Metal5 runs horizontally, so no signal crosses a macro vertically. The macros therefore stand in facing pairs, R0 over MX, with the pins of both facing a shared channel that holds the logic of that memory:

.. list-table::
   :header-rows: 1

   * - Pair
     - Place
     - Channel
   * - Map cache
     - Top left, under a 10 um halo to the core edge
     - 80 um
   * - Baselines
     - Top right, beside lanes 2 and 3
     - 70 um
   * - Line buffers (two pairs)
     - Left arm, 80 um in from the left edge, which leaves a strip for the sequencer
     - 70 um each

The top-edge pins (AXI4-Lite, both streams, clocks, resets and test) stand at a 1.92 um pitch over the open channel between the map cache and the baselines, so none stands above a macro. From left to right they are the map stream, nearest the map cache, the image stream, the clocks, resets and test ports, and AXI4-Lite. The AFE pins start 12 um from the notch corner: valid, convert, the sample count and lanes 1 and 0 down the notch's left edge on Metal3, and lanes 2 and 3 along its top edge on Metal4. The gate strobes leave on Metal3 at the middle of the left arm, beside the sequencer's strip. The pin order is written by the floorplan script for the integration notes.

Rows are cut 10 um around every macro, and the notch has no rows, grid or routing.

The four correction lanes belong at the notch corner, where the AFE pins enter. Each lane takes its AFE samples there, and its column filter in the leakage estimator takes the lane's output, so a lane and its filter are placed as one group. Together they hold about 190,000 um2 of cells, which at the placement density of 0.6 fill 317,000 um2, a quarter disc of 635 um radius round the corner. The centre of each lane's cells must therefore lie within 635 um of the notch corner, and the floorplan check holds the placed and the final database to that. Regions or fences are not used for the lanes, because the global placer diverges with regions on the L core, and lanes fenced without their filters lengthen every lane-to-filter net (run record Lane regions near the notch corner).

Power grid
----------

The grid has Metal1 rails, 4 um TopMetal1 straps at a 75.6 um pitch, which are the block's supply pins, and 2 um Metal5 straps at a 20 um pitch over each macro that cross its upright Metal4 supply pins (VDD!, VDDARRAY! and VSS!). TopMetal2 stays with the chip. Over the logic the rails are fed from TopMetal1 through via stacks, since Metal5 straps there stopped the grid generator on channels it could not repair. The static drop limit of 3% per rail, fed from the TopMetal1 pins, is judged at sign-off.

Antennas
--------

The kit's antenna rule is judged on the layout, where an SRAM's own wire from a pin to its gates adds to the metal over those gates; the limit is a cumulative ratio of 200. ``check_antennas`` judges a macro pin without that wire, so a route into an SRAM input that it passes can still break the rule in the GDS. Every SRAM input that logic drives therefore gets an ``sg13g2_antennanp`` on its net just outside the macro's 10 um halo, level with the pin (``flow/diodes.tcl``), unless a diode of the net already stands within 50 um of the pin or the net's driver within 25 um. Clock inputs are left to the tree, and inputs held by a tie cell are left out, since the tie's own diffusion stands beside them. The routing stage places the diodes after its repair on the global routes and legalizes them with the repair's cells, and each later routing of changed nets, in the frozen flow's repair and in every ECO stage, first gives a diode to each SRAM input that the change left without one, legalized with every other cell locked; a new diode that legalization puts beyond the reach and no nearer than the pin's diode is removed again.

``check_antennas`` counts, for each layer, the metal joined to a gate through that layer and those below, and counts a diode or driver only where those layers join it, as the kit's deck does in the stricter copy below; what it leaves out at an SRAM input is the macro's own wire, which takes up to 41% of the limit in the GDS. After each detailed routing, in the routing stage and in every later routing of changed nets, an SRAM input therefore counts as at risk when its cumulative ratio on a layer that no diode or driver protects comes within 90 of that layer's required ratio (``macro_antenna_risks`` in ``flow/diodes.tcl``). Such an input gets a further diode beside its pin, legalized with every other cell locked, and its net is routed again, for up to three rounds. On run r28a's frozen database that rule finds one input, the one that the GDS check fails (193.3 on Metal3 in ``check_antennas``, 214.0 in the GDS); the next highest is 61.7 (run record r29).

The own check ``scripts/antenna_gds.sh`` runs the kit's antenna deck on each database's GDS in a copy made at run time that counts a layer's metal against a gate unless a driver or diode of more than 0.16 um2 is joined to the gate by that layer or a lower one; the kit's deck counts such a diffusion at every layer once any metal joins it. The check fails on any item of the deck's rules.

Slow SRAM inputs
----------------

Each repair round on extraction, in the frozen flow and in every ECO stage, drives again each SRAM input over 0.45 ns of slew at the slow corner (three quarters of its 0.595 ns limit). The leakage estimator's data nets each drive two inputs of one SRAM about 413 um apart, from drivers on the far side of the macro; in run r28a such a net ran 2.4 mm round both macros of the pair. Where the driver stands more than 60 um from the net's SRAM inputs, a ``sg13g2_buf_8`` goes just outside the macro's halo at the middle of those inputs, takes them and their diodes as loads, and is legalized with every other cell locked; the long route then ends on the buffer's input, whose limit is the cell library's 2.5 ns. Otherwise a ``buf_16`` goes beside the driver. The channel between the estimator's SRAMs was 46% full of cells before routing and 56% with the diodes and repair buffers of run r28a (run record r29).

Size
----

FILTER_TAPS is 3. The placed design has 33,983 cells at that value, against 29,819 at 2 and 37,867 at 4, so 3 comes nearest the planned 32,000. About 4,000 of the placed cells are tie cells on the reset pins of datapath registers that have no reset.

Kit update
----------

The foundry's late release bans ``sg13g2_buf_1``, ``sg13g2_inv_1``, the delay cells ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1`` and ``sg13g2_dlygate4sd3_1``, and ``sg13g2_a22oi_1``. It also raises the wire capacitance per unit length by 12% on Metal2 to Metal5. ``eco/kit_update.py`` (``make kit``) applies it to a copy of the installed kit in ``build/kit``. It marks the banned cells ``dont_use`` in the slow, typical and fast Liberty and adds them to the platform's don't-use list. It scales the Metal2 to Metal5 capacitance of the flow's layer RC, with the signal and clock wire estimates that stand for those layers, and every coupling and fringe entry of Metal2 to Metal5 in the extraction rules. Resistance, vias and the other layers are unchanged. The script prints every figure that it changes, before and after, and stops when an entry that it expects is missing. The installed kit is only read, so the frozen database still builds from it.

The frozen design has 1,347 ``a22oi_1`` cells, 546 delay cells and 4,839 drive-1 buffers and inverters, most of them placed by the resizer. The ECO replaces each ``a22oi_1`` with an ``a221oi_1`` whose C1 input is tied low, which needs up to 5.76 um of row, and takes the delay cells out for hold repair with drive-2 and larger buffers. A drive-1 buffer or inverter becomes its drive-2 version, 0.48 um wider. Each ``a22oi_1`` and delay cell is padded on its right from placement to the last repair, so that the replacement can legalize beside the cell that it replaces. After routing, a cell that still lacks its room (at the end of a row, or beside an antenna diode) is padded on both sides and placed again. Fill then takes the room, and the ECO removes fill before it places. The frozen design keeps hold buffers under 2.5% of the cell area, because rebuilding each delay cell from drive-2 buffers costs about three times its area, and the ECO must stay under 8%.

The ECO then repairs in up to three rounds, each on an extraction with the updated rules. The resizer estimates every net that it changes from placement, and on a net that runs long or round a macro that estimate can be half the extracted load, so a round can take a path for mended that the next extraction still finds short. Before the resizer, each round therefore gives every combinational cell on a path under 0.05 ns of extracted setup slack, whose extracted output slew exceeds 0.3 ns, the next stronger cell of its kind that the updated kit allows (``eco/slow_drivers.tcl``).

The counts of this section and the next come from the layout of the RTL of commit b3cc6c5 (releases 1.0 to 1.2.1). Run record r25 gives those of the control-reset layout.

Area recovery
-------------

The released ECO database holds 5,395 tie cells, one for each load, which take 39,155 um2 (6.8% of the cell area) and 14% of the placed cells. Each is 7.26 um2.

.. list-table::
   :header-rows: 1

   * - Load
     - Tie
     - Loads
     - Placed by
   * - ``RESET_B`` of a datapath register without reset
     - ``sg13g2_tiehi``
     - 2,580
     - floorplan (``repair_tie_fanout``)
   * - ``D`` of a register held at 1
     - ``sg13g2_tiehi``
     - 4
     - floorplan
   * - SRAM inputs held high (bit masks, ``A_DLY``, ``B_DLY``)
     - ``sg13g2_tiehi``
     - 270
     - floorplan
   * - SRAM inputs held low (BIST inputs, unused address bits)
     - ``sg13g2_tielo``
     - 1,190
     - floorplan
   * - ``C1`` of an ``a221oi_1`` that replaced an ``a22oi_1``
     - ``sg13g2_tielo``
     - 1,347
     - kit-update ECO
   * - ``s_axil_bresp`` and ``s_axil_rresp``
     - ``sg13g2_tielo``
     - 4
     - floorplan

A tie and its load stand 5.8 um apart at the median. The largest distance is 139.5 um, on SRAM BIST inputs whose ties were legalized out of the full rows beside the pins. The area-recovery ECO (``make area_eco``) lets one tie hold several loads of the same constant and removes the others. It starts from the released ECO database with the updated kit, and the frozen flow and the kit-update ECO are not changed.

A shared tie must meet two bounds:

- It holds at most 8 loads, because the tie outputs have no limit of their own, so the Liberty's ``default_max_fanout`` of 8 applies and sign-off judges it.
- Every load pin lies within 50 um of the tie's output pin, measured in x plus y.

The distance bound keeps crosstalk on the tie net harmless. A tie net is static and held only by the tie's output resistance, and a glitch on a ``RESET_B`` net would clear registers. ``scripts/tie_noise.py`` simulates the kit's tie cells in ngspice with 8 loads at the far end of a Metal2 wire. A neighbour switches rail to rail in 50 ps along the whole wire, at minimum spacing. At the slow corner the holding resistance is 2,429 ohm for ``L_HI`` and 1,232 ohm for ``L_LO``, and the glitch grows with length as follows:

.. list-table::
   :header-rows: 1

   * - Wire
     - ``tiehi`` glitch
     - ``tielo`` glitch
   * - 40 um
     - 8.3% of VDD
     - 9.4% of VDD
   * - 50 um
     - 10.2% of VDD
     - 11.7% of VDD
   * - 60 um
     - 12.0% of VDD
     - 13.9% of VDD

50 um is the longest wire whose glitch stays under a quarter of the ``RESET_B`` switching threshold (VDD/2), so that it stays under half the threshold with a neighbour switching on each side. Loads of a kept tie are spread over one net, so its farthest load is the longest run in this model.

The ECO lists every tie load and groups the loads of each tie master greedily. The tie that reaches the most loads that still have no tie keeps the nearest of them, up to 8, and this repeats until every load has a tie. The kept ties stay where they were released, among their loads. A load that no tie reaches within 50 um, or that every tie within reach leaves because it is full, keeps its own tie, which holds no other load, and the grouping runs again without that tie. Such a tie is put on its load's pin and legalized with every other cell locked, so it takes the nearest free site and no other cell moves; the stage stops if it lands beyond 50 um. Ties that drive a port stay as released, because the port nets are frozen. The 12 ties on the SRAMs' BIST clock inputs (``A_BIST_CLK``, ``B_BIST_CLK``) stay as released too, because sign-off counts them into the macros' clock trees, which are kept, unless the pin lies beyond 50 um: such a tie moves as above. The frozen check of the area-recovered database lists every removed and every moved tie by name as an exception, with that reason. With the placement of release 1.2.1, the grouping keeps 444 ``tiehi`` and 390 ``tielo`` of the shared ties, removes 4,545 and moves none, which frees 32,986 um2 (5.7% of the cell area). Every load then lies within 50 um of its tie, the 57 released loads beyond that included (53 of them on SRAM inputs). The leakage saved is small, 0.26 uW of the 10.2 uW at the typical corner, since a tie cell leaks 58 pW there. Only the changed tie nets are routed again, then antennas are repaired, the freed rows are filled and the GDS is written. The own check ``scripts/tie_rule.tcl`` holds the database to both bounds.

Clock power
-----------

The clock network takes 9.17 mW of the 19.87 mW of the area-recovered database at the workload (sign-off, typical corner). The frozen flow built both trees from ``sg13g2_buf_16`` alone, because the tree builder picks the strongest buffer that its capacitance derate allows. A ``buf_16`` has 17.0 fF of input and 77.7 fJ of internal energy a cycle, against 2.98 fF for a register's clock pin. With a buffer every 100 um across a 2,120 um core the trees are 17 buffers deep. ``scripts/clock_report.py`` splits the network's power from sign-off's instance power and extraction:

.. list-table::
   :header-rows: 1

   * - Part
     - Power
   * - Buffer internal power (1,389 buffers and inverters, 188 of them dummy loads)
     - 6.06 mW
   * - Clock-gate internal power (60 gates)
     - 0.16 mW
   * - Switching of the tree's wire (163 mm, 29.7 pF)
     - 1.40 mW
   * - Switching of buffer and gate inputs (21.9 pF)
     - 1.15 mW
   * - Switching of register and SRAM clock pins (9.5 pF)
     - 0.40 mW

Most of the power is taken where the clock never stops. The gated branches switch at a median of 0.009 uW per fF against 0.166 uW per fF for the ungated nets, and levels 13 to 15 (the ungated registers' tree and the last levels above the gates) take 4.8 mW. The least tree that the fanout limit of 8 allows for these sinks has 512 buffers (426 leaves, 78, 8). With ``buf_4`` leaves and a ``buf_8`` trunk, at the same activity and wire, it would take about 2.85 mW.

The clock-tree ECO (``make clock_eco``) removes every tree buffer and dummy load of the area-recovered database and builds the trees again with these settings:

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - Leaf buffer
     - ``sg13g2_buf_4``
     - A cluster of 8 clock pins and about 120 um of wire is 43 fF, 4% of the cell's 1.2 pF limit. Its internal energy is a quarter of a ``buf_16``'s.
   * - Trunk and root buffer
     - ``sg13g2_buf_8``
     - A 300 um trunk segment is 49 fF and 0.75 kohm of clock wire (0.162 fF and 2.49 ohm per um). A ``buf_8`` keeps its slew under 0.1 ns with a quarter of the ``buf_16``'s input load on its parent. A ``buf_4`` trunk made the ungated registers spread over 0.64 ns.
   * - Cluster size and diameter
     - 8 sinks, 60 um
     - The fanout limit, and the diameter that the frozen tree used.
   * - Buffer distance
     - 300 um
     - About 6 trunk stages from the port to the farthest corner instead of 17.
   * - Dummy loads
     - none
     - They take 0.41 mW and only balance capacitance between branches.

The tree builder balances the clock gates' tree against the ungated registers' tree, and moves the gates toward their registers. The gates are put back where they were released, since their enable paths were closed there. A tree net left with more than 8 loads is split into groups, each behind a ``buf_8``, so that all its loads keep one level. Sinks that the builder hung on a trunk buffer arrive a stage early, and a sink net more than 0.12 ns before its branch's mean gets a ``buf_4`` in front of it. Each branch (the registers behind a gate, and the ungated registers' tree) that arrives more than 0.12 ns before the latest branch then gets a ``buf_4`` in front of its head, one at a time for up to four rounds, instead of delay chains in the other branches. A tree buffer left on the far side of a macro from all of its sinks is moved to them. Where only some of its sinks are across, they get a sibling buffer on the same parent net, so that they keep their level. The ``axil_clk`` tree is delayed at its root by ``buf_4`` stages until its registers' mean arrival is within 0.05 ns of the ``core_clk`` registers', and each macro hangs on its own ``buf_4`` from the tree point that gives it a lead of about 0.6 ns, as in the frozen flow.

On estimated parasitics these settings give 1,037 tree buffers (831 ``buf_8``, 206 ``buf_4``), a register skew of 0.30 ns (0.47 ns for the released tree) and a mean ``core_clk`` arrival of 2.33 ns at the slow corner. At the workload's activity the clock network takes half of the released tree's power on that estimate (``make tree_power``: 3.58 mW against 7.11 mW at the slow corner). Sign-off's figure is therefore expected at about 4.6 mW, 50% below the area-recovered database, with the total about 4.5 mW lower. Extraction makes the branches whose wire runs round the macros later than their estimate, so the register skew is expected at about 0.6 ns at sign-off, under the released 0.73 ns. The trees hold twice the buffers of the least tree, because the builder branches its trunk in two at each level, but most of those lie behind clock gates, where the clock seldom runs.

Setup and hold are then repaired on extracted parasitics in up to six rounds, as in the kit-update ECO. The first round repairs no hold, because the estimate shows hold misses that extraction does not. Later rounds repair hold with a margin of 0.06 ns, which the fast corner binds, and then give each endpoint with less than 0.16 ns of hold at the slow corner a ``buf_2`` in front of its pin, and each endpoint under sign-off's target at the fast or the typical corner, timed alone, another. A buffer in front of an SRAM pin goes just outside the macro edge that holds the pin, level with it, and each SRAM input that the hold buffers leave over 0.45 ns of slew on the estimate is driven again as at the round's start (section Slow SRAM inputs). They also hold each macro lead within 0.40 to 0.80 ns. After the rounds, a step of its own removes the released hold buffers that the new tree leaves spare (subsection Hold buffers of the rebuilt tree). Only new and resized cells move, the changed nets are routed again, antennas are repaired, the rows are filled and the GDS is written. The frozen flow, the kit-update ECO and the area recovery are not changed.

Estimate against extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first rebuilt tree (release 1.2) was balanced to a register skew of 0.32 ns on the placement estimate, and sign-off gave 0.68 ns. Two SRAMs led the registers by 0.861 ns, over the bar. The stage's own databases show three causes (run record r19):

- **The leads were measured on another mean.** The stage held each macro lead against sign-off's budget mean (``mean_clock_arrival``), which lies 0.115 ns before the registers' mean late arrival that the clock-tree check uses.
- **Taps across a macro.** A macro buffer hung on a tree net whose other loads lie across an SRAM row makes the router take that net round the row's end on Metal2 and Metal3, several times its Steiner length. The antenna diodes put at the buffer's input stay on the net when the buffer moves. The latest branch arrived 0.35 ns later on extraction than on the estimate, all of it as cell delay behind two such nets, and the SRAMs behind the tap 0.33 ns late.
- **The clock wire.** The estimate takes every clock net at the kit's 0.162 fF per um. Extraction gives the routed clock nets 0.189 fF per um in all, 0.241 on Metal2 and 0.166 on Metal4, where the long trunks run. Resistance agrees (2.49 against 2.45 ohm per um in all).

A global route was tried as the estimate instead. On the clock nets over 20 fF it gave 21% more capacitance than extraction in all, with an RMS error of 25% a net, against 5% less and 19% for the placement estimate at the extracted figure; it did find the nets round the macros, which the placement estimate takes 30 to 80% short. So the tree is balanced on the placement estimate at the extracted figure, kept clear of the nets that it gets wrong, and then balanced again on each round's extraction:

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - From
   * - Macro lead measure
     - the registers' mean late arrival at the slow corner, clock gates and macros left out
     - the clock-tree check, through one procedure that both use (``scripts/clock_arrivals.tcl``)
   * - Macro tap
     - the nearest buffer output within 0.10 ns (then 0.20, 0.40) of a 0.6 ns lead, with fewer than 8 loads, that an L-shaped wire reaches without crossing a macro
     - the 0.35 ns that a tap across the SRAM row cost, and the fanout limit of 8
   * - Macro lead window
     - 0.40 to 0.80 ns on each round's extraction; a late macro buffer moves to such a tap with the antenna diodes within 30 um of it, an early one gets a buffer in front
     - the check's bar of 0.35 to 0.85 ns, with 0.05 ns for a rebuild's noise
   * - Estimate's clock wire
     - 0.189 fF and 2.49 ohm per um
     - the routed clock nets' total extracted capacitance over their routed length (r19)
   * - Slow tree buffer
     - next drive strength (``buf_4`` to ``buf_8`` to ``buf_16``) where its delay on extraction exceeds its estimate by more than 0.05 ns
     - the cell delays behind the long nets, 0.05 to 0.17 ns over their estimate (r19)
   * - Early branch or sink net
     - a buffer in front of it where its registers arrive within 0.10 ns of the earliest and its latest register at least 0.15 ns before the latest
     - a buffer stage with its wire takes 0.13 to 0.15 ns at the slow corner, so no delay makes a new latest register
   * - When to balance on extraction
     - stronger buffers while the skew exceeds 0.40 ns; delays only where it still exceeds 0.45 ns after them
     - each buffer in front of a gate switches at the full clock rate, and each delayed branch needs hold buffers on the paths into it (r19)
   * - Port budgets during the repair
     - read again after each extraction
     - the budgets count from the registers' mean arrival, which extraction puts 0.07 to 0.14 ns before the estimate
   * - Repair margins after the first round
     - setup 0.42 ns, hold 0.060 ns, and a ``buf_2`` at each endpoint under 0.16 ns of slow-corner hold
     - release 1.2's rebuilt tree at sign-off: +0.413 ns setup, +0.060 ns fast and +0.151 ns slow hold
   * - Buffer in front of one pin
     - ``sg13g2_buf_2``
     - 0.0077 pJ a transition against 0.0141 for a ``buf_4``; the kit update bans ``buf_1``

The stage takes its nets, cells and pins in name order in every loop that chooses, so that its choices follow the database's content. The router's do not: two area-recovered databases with equal DEFs, guides and pin access, whose cells stand under a few different object ids, give routes that differ on some nets and figures that differ by a few ps (r19, r20). The README gives its rebuilt-tree figures with that spread.

With these settings the rebuilt tree of release 1.2.1 (run record r22) has a register skew of 0.40 ns at sign-off, and the stage's last estimate (0.360 ns) and its last extraction (0.417 ns) agree within 0.06 ns. Every macro lead lies within 0.465 to 0.602 ns, and the clock network takes 4.45 mW at the workload, under the expected 4.6 mW. Reading the port budgets as sign-off does made the hold repair take 248 hold buffers where release 1.2's took 173; the next subsection gives what that cost and how it was won back.

Hold buffers of the rebuilt tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first build of release 1.2.1 (commit 67cfb7a, run record r20) held 521 hold buffers, against release 1.2's 442, and one input-port path ended 2 ps under release 1.2's fast-corner hold. Its stage's databases show two causes (run record r21):

- **Spare hold buffers.** The area-recovered database carries 269 hold buffers that the frozen flow and the kit-update ECO put in for the released tree. The rebuilt tree clocks many of their endpoints earlier against their startpoints, and the repair adds buffers but never removes one. On the last round's extraction, 124 of the 269 had more hold slack than their own delay plus 25 ps at the fast corner and 40 ps at the slow one, while the rounds added 248 buffers for the endpoints that the new tree clocks later (97 of them on input-port paths, 72 on the map stream's data).
- **Two corners in one session.** The stage times the slow and fast corners in one session, and there the fast corner's input budgets count from a clock arrival 2.9 ps later than with the fast corner alone, as sign-off times it. The repair therefore read input-port hold 2.9 ps better than sign-off did, and the typical corner, whose target is release 1.2's +0.101 ns, was not timed at all.

The fix follows from each cause:

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - From
   * - One-corner hold check
     - after each extraction from round 2 on, the fast and the typical corner each timed alone in a session of its own (``eco/corner_hold.tcl``); every endpoint under +0.062 ns at fast or +0.103 ns at typical gets a ``buf_2`` in front of its pin in the next round, and counts as a miss until then
     - sign-off's way of timing one corner at a time, and release 1.2's +0.060 and +0.101 ns with 2 ps to spare
   * - Spare hold buffer
     - a released hold buffer whose hold slack through it, less its own delay, stays at least 0.085 ns at fast and 0.20 ns at slow, read on the last round's extraction after the removals before it, in name order; the buffers that the rounds added are kept
     - the repair's margin of 0.060 ns with 25 ps for the 2.9 ps above and the merged net's wire, and the slow-corner floor of 0.16 ns with 40 ps
   * - Where the removal runs
     - a session of its own after the rounds (``eco/clock_spare.tcl``): remove, route the merged nets, extract, and check as the rounds do, mending what the checks find up to two more times
     - in the rounds' session the router holds its earlier routes, and it stopped on the merged nets (GRT-0703) in one trial run and crashed in three others, twice on its next incremental route and once in the electrical repair (r21)

With both fixes, release 1.2.1 (run record r22) removes 124 of the 269 released hold buffers and adds 263, and holds 408 hold buffers (0.72% of the cell area) against release 1.2's 442. Sign-off gives +0.165, +0.103 and +0.062 ns of hold at slow, typical and fast, against release 1.2's +0.151, +0.101 and +0.060 ns, and +0.575 ns of setup at slow. The stage's one-corner figures on its last extraction (+0.0625 ns fast, +0.1032 ns typical) agree with sign-off's to 0.1 ps.

Spare cells
-----------

The released databases hold no spare cells, so a functional fix after tape-out would need a new base. The spare-cell base (``make spare_eco``, ``build/spare/final.odb``) adds spare groups to the rebuilt-tree database, so that such a fix can be made in the metal layers alone. It starts from the rebuilt-tree database with the updated kit, and the stages before it are not changed. The figures of this section and the next come from the spare base and metal change built at commit 7071f40, on the RTL before the control-reset change (section Clocks and resets). ``make signoff`` does not build them.

A group holds the cells that a fix of control logic needs: gates to decode and combine, an inverter and a buffer for polarity and drive, a mux for a load enable, and a flop for a new state bit. None is a cell that the kit update bans.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In a group
     - Use
   * - Two-input gates
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - decodes, enables, AND and OR with an inverter
   * - Inverter
     - ``sg13g2_inv_2``
     - 2
     - polarity
   * - Mux
     - ``sg13g2_mux2_1``
     - 1
     - a register's load enable, a read-data select
   * - Three-input AOI and OAI
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - set-clear terms such as a sticky status bit
   * - Buffer
     - ``sg13g2_buf_2``
     - 3
     - drive, a clock branch for a new flop, and hold delay on a path between the two clocks, where a bit of the event transfer needs about three ``buf_2`` (``irq_events[4]`` to ``irq_status[4]`` carries three)
   * - Scan flop with reset
     - ``sg13g2_sdfrbpq_1``
     - 2
     - a new register bit, stitched into a chain
   * - Antenna diode
     - ``sg13g2_antennanp``
     - 1
     - a long new net, since a metal-only change can add no diode

A group is 15 spare cells with 32 inputs, and 5 ``sg13g2_tielo``. Every spare input is tied low, each pin to the nearest tie of its group that still holds fewer than 8 loads, so that every tie meets the tie rule (8 loads within 50 um). Five ties leave 8 places free, so that no pin has to take a far tie. The diode's pin is left open. A spare flop has its clock, reset, scan enable, scan input and data tied low. It is held in reset and is no clock sink, so the clock trees, their sinks and their power do not change. Outputs are open, and every spare cell, tie and tie net is marked dont_touch.

The groups follow the logic's density, and are denser where the control logic sits. ``eco/spare_groups.py`` places 28 groups by k-means over the placed logic cells, with the cells of the register file, the sequencer, the AFE port and the line assembler weighted 3 against 1 for the datapath. Each centre is then moved onto its nearest logic cell, so that none falls on a macro or the notch. The datapath's groups leave the edges of the logic thin, so groups are added where a cell is farther than 200 um from every centre (x plus y). On the rebuilt-tree placement this gives 44 groups, with 16 added for reach.

The stage removes the fill and packs each group's cells, one at a time and nearest first, into the free row sites round its centre, with the ties spread among them. Where the rows round the centre are nearly full, the free sites are gaps of one or two sites and a group would spread over 80 um, which puts pins beyond a tie's 50 um. The group then moves to the first point on a ring of trial points up to 100 um away in x and y where its cells stay within 30 um of the point, or to the most compact one. The detailed placer then checks the new cells with every released cell locked, and the stage stops if a released cell has moved. Only the new tie nets are routed, antennas are repaired, the fill is put back and the GDS is written.

On the rebuilt-tree database of release 1.2.1 this gives 660 spare cells (1.96% of the 33,594 placed cells) and 220 ties. 1,408 pins are tied, the farthest 48.4 um from its tie. Every logic cell lies within 236.2 um of a group's placed centre, and half of them within 94 um. The own check ``scripts/spare_reach.tcl`` measures, on the final database, the distance from every placed logic cell to the centre of the nearest group's placed cells, and fails above 240 um. It also fails on a group of the stage's list (``build/spare/spare_groups.tsv``) that is missing or stands more than 30 um from its recorded centre, on a group that lacks a kind of the mix, on a spare without dont_touch, on a spare input that floats or is not tied low, and on a spare output with a net. On the metal database, a used spare's inputs may take logic, but none may float.

The spare base is held to the same run's rebuilt-tree database, with allowances for the tie wire that it adds beside the clock and signal nets. The area recovery measured that cost (run record r15). Its changed tie nets raised the extracted wire capacitance at the slow corner by 1.7 pF, and the total power at the workload by 10 uW, of which 6 uW on the clock network, while setup and hold moved by -3 to +4 ps. That is 5.9 uW of total and 3.5 uW of clock power for each pF of added wire. The tie nets do not switch, so the power comes from their neighbours' coupling and from the nets that the router moved. The spare ties' spanning trees on the placed base are 5,754 um long. Routed at about 1.2 times that and at the block's 0.205 fF per um at the slow corner, they add about 1.4 pF, which gives about 8 uW of total and 5 uW of clock power. The allowances are about four times that, 0.03 mW for the total and 0.02 mW for the clock network, because the ratio comes from another change and the router also moves neighbouring nets round the new cells. Both are tighter than the 0.10 and 0.06 mW that the release allows. The spares' leakage (about 3 nW a group at the typical corner) is negligible. Each of sign-off's slacks may fall by at most 6 ps, the area recovery's 3 ps for a like capacitance plus the few ps by which rebuilds from equal databases differ, and the hold buffers must be exactly those of the rebuilt-tree database.

.. list-table::
   :header-rows: 1

   * - Target, against the rebuilt-tree database of the same run
     - Bound
   * - Setup and hold at each corner, and shift mode
     - at most 6 ps below
   * - Hold buffers
     - the same cells
   * - Clock-network power at the workload
     - at most 0.02 mW above
   * - Total power at the workload
     - at most 0.03 mW above
   * - Sign-off, IR drop, DRC, LVS, own checks
     - pass

Metal-only change
-----------------

Revision 1.3 of the register file (interface, section Revision 1.3) is made on the spare-cell base as a metal-only change (``make metal_eco``, ``build/metal/final.odb``), as a fix after tape-out would be. The frozen RTL, testbench and design description stay as they are. The RTL change (``eco/metal/rtl.patch``) and the testbench change (``eco/metal/tb.patch``) are applied by ``eco/metal_sources.py`` to copies in ``build/metal/src``, with a design description of their own, ``build/metal/design.json``, which the metal configuration names.

The change touches three units:

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Registers
   * - Sequencer
     - STATUS bit 4 is the inverted ``quiet_ok`` of the AFE port, gated by the core reset. A new event AFE_READY is ``quiet_ok`` rising, held two cycles for the control clock like the other events.
     - ``quiet_ok_q``, ``events_q[5]``, ``irq_events[5]`` (new)
   * - Register file
     - IRQ_ENABLE and STATUS_IRQ get bit 5, the interrupt takes it in, and the read multiplexer gives STATUS bit 4 and both bit 5s.
     - ``irq_enable[5]``, ``irq_status[5]`` (new); ``irq``, ``s_axil_rdata[4]``, ``s_axil_rdata[5]`` (changed)
   * - Top
     - wider status and event buses
     - none

The netlist patch (``eco/metal_map.py``) synthesizes the patched RTL with the frozen flow's synthesis. That netlist is the equivalence check's reference. The script compares its registers with the spare base's by name, and by random-vector simulation of their next-state functions over 524,288 patterns, and finds 5 new registers and 3 changed ones (``irq``, ``s_axil_rdata[4]`` and ``[5]``). It simulates both netlists with the same values on register outputs and ports and matches their nets by signature, in either polarity. A new register's fan-in cone is cut at the nets that already exist in the base. The patched synthesis rebuilds the whole read multiplexer, so a changed register's next state is written instead as its base data net OR a small term over nearby base nets and the new registers, checked on patterns left out of the search. The matches rest on simulation, and sign-off's equivalence check proves the result. Yosys and ABC map the new logic onto the spare kinds alone, and each gate and flop goes to the unused spare of its kind nearest its loads.

A used flop takes its clock from a leaf of its own clock (``core_clk``, ``axil_clk`` or the configuration bank's gated clock) that drives register clock pins and has room under the fanout limit. The leaf is chosen by the hold and setup of the flop's own paths, timed on the base's extraction one corner at a time as sign-off times them, and the added load's cost to the leaf's other sinks (about 11 ps at fast and 27 ps at slow for 21 fF) must leave them at the base's worst hold or better. A flop whose estimated hold is under +0.080 ns gets spare ``buf_2`` in front of its data pin. A new load never goes on a net that holds the fanout limit already. Where every copy of the signal is full and its driver is a buffer or an inverter, a spare of that kind takes the driver's input and drives the new loads. The reset comes from a leaf of its domain's reset tree, and the scan enable from a ``scan_en`` buffer with room. Each used flop is stitched into a scan chain between two flops of its own clock, chosen by the hold of both new hops in either mode. The metal database has its own chain description (``build/metal/scan_chains.txt``) for the scan flush. No cell is added, removed, resized or moved.

On the working build's spare base the change takes 31 spares in six groups:

.. list-table::
   :header-rows: 1

   * - Group
     - Spares used
     - For
   * - g22
     - 1 ``inv``
     - a copy of the write-data inverter ``u_register_file/_1023_``, whose net holds the fanout limit of 8 already, taken from its input ``w_data[5]``
   * - g25
     - 1 flop, 1 ``o21ai``
     - ``quiet_ok_q``, a gate of ``irq_status[5]``'s next state
   * - g31
     - 2 flops, 3 ``buf_2``, 2 ``inv``, 2 ``nand2``, 2 ``nor2``, 1 ``a21oi``, 1 ``o21ai``
     - ``irq_enable[5]`` with its load logic, ``irq_status[5]`` with three buffers of hold delay and a gate of its next state, part of the read term of bit 4, a gate of the event
   * - g35
     - 2 flops, 2 ``inv``, 2 ``nand2``, 1 ``o21ai``
     - ``events_q[5]``, ``irq_events[5]`` with its gates, a gate of ``irq_status[5]``'s next state, parts of both read terms
   * - g42
     - 1 ``a21oi``, 2 ``inv``, 2 ``nand2``, 1 ``o21ai``
     - the rest of both read terms
   * - g43
     - 1 ``a21oi``, 1 ``inv``
     - the interrupt's term for bit 5

Only the changed nets are routed, on Metal1 to Metal5, and a long new net that breaks the antenna rule takes a spare diode. Timing is repaired with spare cells and wiring only. A tie whose every load the change took stays in the base with no load, and the tie check accepts exactly those ties in the metal database, listed by name in ``eco/metal/emptied_ties.txt``.

The metal configuration keeps ``ports``, ``pins``, ``pin_order``, ``outline`` and ``base_layers`` against the spare base, and names ``TopVia1`` and ``TopMetal1`` as the layers that must not change. Its targets are sign-off's pass with equivalence against the patched synthesis and the patched testbench on RTL and netlists, setup of at least +0.30 ns at the slow corner, and hold of at least +0.040 ns at every corner in both modes.
