Rebuilt tree: why extraction disagrees with the estimate, and the fix
=====================================================================

Release 1.2 (run record r18) signs off the rebuilt-tree database, but the project's clock-tree check fails on it: two SRAM clock pins lead the registers by 0.861 ns against the bar of 0.85 ns. Its register skew is 0.676 ns at sign-off where the tree was balanced to 0.316 ns on the placement estimate. This record finds the causes on the stage's own databases, and records the attempts at the fix.

What was run
------------

- **Baseline.** The clock-tree ECO of release 1.2 (``eco/clock.tcl`` as in commit ac470ec) ran from a copy of the scripts in a scratch folder, at 8 threads, on the working checkout's area-recovered database. Its tree database (``1_tree.odb``) writes the same DEF, byte for byte, as run r18's. Its four repair-round databases then differ from r18's in the routes of a few nets (see Reproducibility), and its figures agree with r18's within 1 ps.
- **Tables.** ``scripts/clock_paths.tcl`` writes every clock net (driver, loads, routed length by layer, vias) and every clock pin (latest rising arrival and slew at the slow corner) of one database, on the placement estimate and on the stage's extraction. ``scripts/clock_paths.py`` traces the paths and compares rounds. ``make clock_paths`` runs both over the stage's databases. For the baseline they ran with ``CLOCK_WIRE=kit``, the estimate that the release 1.2 stage balanced on. The report is committed as ``runs/r19_clock_paths.txt`` (generated; the latest ten register clock pins and every macro clock pin stage by stage, then the rounds).
- **Checks of the tables.** ``clock_paths.py`` was run on a missing table and on a table cut to five columns, and stopped with status 1 on both (``clock_paths: FAIL, no table ...`` and ``... short row ...``).

The latest register clock pins and the macro pins
-------------------------------------------------

On the baseline's last database (``2_repair_4``), the ``core_clk`` registers arrive at 2.191 to 2.579 ns on the estimate (skew 0.389 ns) and at 2.200 to 2.910 ns on extraction (skew 0.710 ns). The latest ten are all in the branch behind ``u_line_assembler/gen_macro[3].u_read_gate``, at 2.909 to 2.910 ns on extraction against 2.557 to 2.558 ns on the estimate. Their path, stage by stage, at the slow corner (cell delay and wire delay, estimate / extraction, in ns):

.. list-table::
   :header-rows: 1

   * - Stage
     - Driver
     - Loads
     - Cell
     - Wire
     - Routed
   * - 0
     - port ``core_clk``
     - 2
     - 
     - 0.231 / 0.210
     - 811 um (Metal4 593)
   * - 1 to 4
     - ``clkbuf_0``, ``clkbuf_1_0_0``, ``clkbuf_2_0__f``, ``delaybuf_40`` (``buf_8``)
     - 1 to 2
     - 0.723 / 0.733 together
     - 0.053 / 0.037 together
     - 46 to 497 um, mostly Metal4 and Metal5
   * - 5
     - ``delaybuf_41_core_clk_r`` (``buf_8``)
     - 12, 7 of them antenna diodes
     - 0.186 / 0.247
     - 0.097 / 0.105
     - 1,503 um: Metal2 323, Metal3 739, Metal4 439
   * - 6
     - ``clkbuf_leaf_14_core_clk_r`` (``buf_4``)
     - 7, 4 of them antenna diodes
     - 0.308 / 0.480
     - 0.000 / 0.022
     - 867 um: Metal2 242, Metal3 603
   * - 7
     - ``clkbuf_balance_515120`` (``buf_4``)
     - 1
     - 0.184 / 0.279
     - 0.000 / 0.001
     - 20 um
   * - 8 to 12
     - a balance buffer, the gate, three gated tree buffers
     - 1 to 6
     - 0.761 / 0.780 together
     - 0.013 / 0.015 together
     - 11 to 323 um, Metal2 and Metal3

Over the ten paths extraction adds 0.357 ns of cell delay and -0.005 ns of wire delay against the estimate. The wire delay is estimated well; the cell delays behind two long nets are not. The slew at ``clkbuf_leaf_14_core_clk_r``'s output is 0.123 ns on the estimate and 0.336 ns on extraction: the estimate takes its net as the 40 um Steiner tree of its three real loads, at 46 fF of wire, and extraction finds 867 um of route at 190 fF, which runs 200 um down to the four antenna diodes. The earliest register (``gen_lane[0].u_lane/sum[11]``) arrives at 2.251 ns on the estimate and 2.200 ns on extraction: its path runs on Metal4 and Metal5 trunks, which carry less capacitance per um than the estimate takes.

The macro clock pins arrive within 0.08 ns of their estimate on this database, but the registers' mean arrival is 0.073 ns later on extraction (2.413 against 2.340 ns), so every lead grows: 0.697 to 0.809 ns on the estimate, 0.778 to 0.861 ns on extraction. ``u_line_assembler/u_ram_0`` and ``u_ram_1`` lead by 0.861 ns, the check's failure. Their clock buffers hang where the stage first put them, on the output of a balance buffer in ``u_line_assembler``: they led by 0.800 ns on the estimate at the hang and by 0.834 ns on round 1's extraction. The stage never acted on them, because against sign-off's budget mean (``mean_clock_arrival``), 0.115 ns earlier than the registers' mean late arrival that the check uses, they read about 0.72 ns.

Where the skew rose
-------------------

``clock_paths.py rounds`` compares the paths of the latest pins from one round's database to the next. From round 1 to round 2 the skew on extraction rose from 0.555 to 0.703 ns (the step that the stage prints before rounds 2 and 3; r18 printed 0.704 ns), and the latest pins came 0.150 ns later. The changes on their paths:

- **The tap across the macros.** The stage had hung the clock buffers of ``u_line_assembler/u_ram_2`` and ``u_ram_3`` (``macro_clkbuf_r4`` and ``r5``) on ``clknet_leaf_14_core_clk``, whose other loads lie 200 um away on the far side of the SRAM row. Round 1 routed that net round the macros' end (875 um, 618 of them on Metal3) and put 4 antenna diodes at the two buffers' inputs. The two SRAMs then led by 0.622 ns on the estimate and by 0.345 ns on extraction.
- **The lead fix.** Round 2's ``hold_macro_leads`` found them under 0.40 ns and moved both buffers up to the parent net ``delaynet_41_core_clk``, where they lead by 0.78 ns.
- **The parent net.** ``delaynet_41_core_clk`` gained the two buffers and then 7 antenna diodes, and was routed again: 899 um, mostly Metal4 and Metal5, became 1,503 um with 1,062 um on Metal2 and Metal3. ``delaybuf_41``'s delay rose from 0.198 to 0.246 ns and its wire from 0.046 to 0.103 ns.
- **The old net.** ``clknet_leaf_14_core_clk`` lost the two buffers but kept their 4 antenna diodes, 200 um away. It was routed again at 867 um, now with 242 um on Metal2 (71 before), and ``clkbuf_leaf_14``'s delay rose from 0.424 to 0.478 ns.

Neither a moved or resized tree buffer nor a hold buffer on a tree net stood on those paths. Rounds 3 and 4 rerouted ten stages by a few um and added 0.006 ns.

Round 1 already had the long leaf net, and its route alone made the latest branch 0.29 ns later on extraction than on the estimate (2.754 against 2.461 ns).

The estimate's clock wire against extraction
--------------------------------------------

The stage estimates every clock net with the kit's clock wire (``set_wire_rc -clock``): 2.49 ohm and 0.162 fF per um on any layer. A least-squares fit of each routed clock net's total extracted capacitance and resistance (the slow-corner SPEF of round 4) against its routed length by layer and its vias gives, over 1,099 nets and 143,068 um:

.. list-table::
   :header-rows: 1

   * - Layer
     - Clock wire routed there
     - Extracted C (fF/um)
     - Kit layer C (fF/um)
     - Extracted R (ohm/um)
     - Kit layer R (ohm/um)
   * - Metal2
     - 32,525 um (23%)
     - 0.241
     - 0.189
     - 0.43
     - 2.54
   * - Metal3
     - 71,614 um (50%)
     - 0.190
     - 0.205
     - 0.44
     - 1.54
   * - Metal4
     - 22,145 um (15%)
     - 0.166
     - 0.186
     - 0.44
     - 0.63
   * - Metal5
     - 16,783 um (12%)
     - 0.186
     - 0.096
     - 0.44
     - 0.68
   * - All clock nets (total over length)
     - 143,068 um
     - 0.189
     - 0.162 (the clock wire)
     - 2.45
     - 2.49 (the clock wire)

The fit puts 20 ohm on each via and -0.12 fF on each, so its resistance per layer is not to be read on its own; the totals are. The clock wire's resistance agrees with extraction (2.49 against 2.45 ohm per um). Its capacitance is 14% low overall, and Metal2 carries 0.241 fF per um, 49% above it.

A global route was tried as the estimate instead, on a database of the fixed stage (round 1 of attempt 1 below): every net routed globally, each layer at the extracted capacitance of the table. Over the 440 clock nets above 20 fF it gives 21% more capacitance than extraction in all, with an RMS error of 25% a net. The placement estimate at 0.189 fF per um gives 5% less in all and an RMS error of 19%, but takes 24 nets more than 30% short, all of them nets that run round a macro or reach an antenna diode far off; the global route finds those. So neither estimate alone gets the late branches right, and the global route is wrong on the ordinary nets.

Cause and fix
-------------

The figures that the stage judged the tree on were not the ones the check and sign-off measure:

1. The stage measured the macro leads against ``mean_clock_arrival``, sign-off's budget mean, 0.115 ns before the registers' mean late arrival that the check uses. So it left two SRAMs at 0.834 ns, which the registers' later arrival after round 2 took to 0.861 ns.
2. The stage hung macros on tree nets whose other loads lie across a macro, and then moved their buffers up the tree. Such a net is routed round the macro's end on Metal2 and Metal3, several times its Steiner length, and keeps the antenna diodes of pins that have left it. The SRAMs behind it arrived 0.33 ns late, and after the move the branch that kept the net arrived 0.35 ns late on extraction.
3. The estimate's clock wire is 14% light overall and 49% light on Metal2, and heavy on the trunks' Metal4 and Metal5; the skew on the estimate was 0.32 ns where extraction gave 0.56 ns before any fix, and the stage balanced only on the estimate.

The fix, in the clock-tree ECO (specification, section Clock power): one procedure for the leads, which the check and the stage both use (``scripts/clock_arrivals.tcl``); macro taps that no wire needs to run round a macro to reach, with room under the fanout limit, and a late macro buffer moved to such a tap with its antenna diodes; the estimate's clock wire at the extracted 0.189 fF per um; and, on each round's extraction, the tree buffers whose delay extraction makes more than 0.05 ns longer than the estimate given the next drive strength, and the earliest branches delayed where no delay can make a new latest register.

Reproducibility
---------------

- **Twice from one database.** The release 1.2 stage ran again from run r18's own area-recovered database file. Its tree database and its first three repair rounds write DEFs byte for byte equal to r18's. Round 4 and the final database list the same DEF lines, sorted, but the router lists the segments of two nets in another order (18 lines), and extraction adds in that order: the figures then differ by about 0.05 ps, as between the two clean runs of commit ac470ec.
- **From another database with the same DEF.** The working checkout's area-recovered database writes the same DEF as r18's, with the same route guides and the same pin access points. It gives the same tree database, but round 1 already routes a few nets differently (120 DEF lines), and the final DEFs differ in 1,129 sorted lines. The two databases store 3 antenna diodes and 3 filler cells under swapped object ids (for example ``ANTENNA_127`` at id 29466 in one and 30039 in the other). The stage removes the fillers first and adds about 1,300 cells, which take the freed ids in another order, and the router visits cells in id order.
- **What the stage now fixes.** Every loop that makes a choice in ``eco/clock.tcl`` takes its nets, cells and pins in name order, and every OpenROAD step runs at the fixed thread count. Reading the database back from its DEF, which would number the objects in name order, was tried and dropped: the DEF drops the design hierarchy, and the ECO's repair procedures then found no net by its hierarchical name (``STA-0143``, then ``RSZ-3001``). The router's dependence on object ids is OpenROAD's and stays: the README rounds the figures that it moves.

Attempts at the fix
-------------------

Each attempt ran ``eco/clock.tcl`` from a copy of the scripts in a scratch folder, at 8 threads, on the working checkout's area-recovered database, and was judged on the stage's own lines, ``make clock_paths``'s tables and ``scripts/tree_power.tcl`` (clock power on the estimate at the workload's activity, slow corner; release 1.2's final database reads 3.64 mW there).

.. list-table::
   :header-rows: 1

   * - Attempt
     - What changed
     - Skew, estimate / extraction (ns)
     - What it showed
   * - 1
     - One lead procedure with the check; taps within 0.10 ns of a 0.6 ns lead, under 8 loads and reachable without crossing a macro; clock wire at 0.189 fF/um; every loop in name order
     - 0.319 / 0.511 after round 1
     - Leads 0.481 to 0.670 ns on extraction. The latest branch now sat behind a detour buffer whose 743 um input wire ran round a macro (0.095 ns of wire delay, 0.006 estimated). Round 2 stopped: the lead procedure read arrivals before the timing was brought up to date, which it now does first.
   * - 1b
     - Attempt 1's tree balanced again on global-route parasitics, each layer at the extracted capacitance
     - 0.626 on the global route before, 0.434 after
     - The global route read the tree 0.16 ns later than extraction on the mean and needed 78 more buffers; its per-net error is larger than the placement estimate's (section above). Dropped.
   * - 2
     - On each round's extraction, slow tree buffers given the next drive strength and the earliest branches and sink nets delayed, in every round
     - 0.511, 0.362, 0.273, 0.220 on extraction after rounds 1 to 4
     - 1,220 tree cells, 183 more than release 1.2, and 4.16 mW on the power estimate: the delays in front of the gates switch at the full clock rate. 249 hold buffers.
   * - 3
     - Attempt 2, but balancing only while the skew exceeds 0.40 ns
     - 0.511, then 0.352 from round 2 on
     - Leads 0.526 to 0.714 ns, 185 hold buffers, setup 0.295 ns and fast hold 0.060 ns on the stage's lines, 3.65 mW on the power estimate. The stage's setup figure counted the port budgets from the estimate's mean, 0.1 ns later than extraction's.
   * - 4
     - Attempt 3, with a ``buf_2`` for every delay in front of one pin; port budgets read again after each extraction; repair margins of 0.42 ns for setup and 0.065 ns for hold after round 1
     - 0.360 / 0.468 after round 1, 0.316 from round 2 on
     - The tree took 3.49 mW on the power estimate before the repair, 0.11 mW under attempt 3's, and 3.58 mW at the end. Setup 0.570 ns and fast hold 0.065 ns on the stage's lines, leads 0.476 to 0.615 ns. But round 2 delayed 7 branches and 20 sink nets and then needed 250 hold buffers, and the stage 255 in all (release 1.2: 173), so the database would hold 524 against 442.
   * - 5
     - Attempt 4 with a hold margin of 0.062 ns, and delays only where the skew still exceeds 0.45 ns after the stronger buffers (4 buffers over rounds 2 and 3, no delays)
     - 0.360 / 0.468 after round 1, 0.436 at the end
     - Setup 0.576 ns, fast hold 0.062 ns and slow hold 0.165 ns on the stage's lines, leads 0.465 to 0.603 ns. The last estimate and extraction agree on the skew within 0.08 ns. Still 262 hold buffers, 245 of them in round 2 with no delay made: the hold need follows the new tree, not the delays.
   * - 6
     - Attempt 5 with release 1.2's hold margin of 0.060 ns (commit 67cfb7a, the release's stage)
     - 0.360 / 0.468 after round 1, 0.402 at the end
     - Setup 0.582 ns, fast hold 0.060 ns, slow hold 0.163 ns, leads 0.465 to 0.602 ns on the stage's lines; 3.49 mW on the power estimate; 251 hold buffers, 238 of them in round 2. This database was also signed off in the working checkout (below).

Attempt 6 signed off
--------------------

Attempt 6's database was put in the working checkout's ``build/clock`` with the stage's stamp, and ``make signoff_clock`` and ``make checks_clock`` ran on it (views, then the whole sign-off of the clock configuration with the lock beside the checkout; the working ``runs/signoff.csv`` that this wrote was not kept). ``SIGNOFF PASS fpr_engine_clock: 30 passed``. Sign-off's figures: clock-network power 4.448 mW and 15.167 mW in all; setup +0.579 ns at slow; hold +0.163, +0.103 and +0.060 ns at slow, typical and fast; register skew 0.383 ns, insertion delay 2.271 ns, clock slew 126 ps, port skew 0.194 ns. The project's checks all passed, the clock-tree check with the 12 macro clock pins leading by 0.465 to 0.602 ns at slow, and ``hold_area`` counted 516 hold buffers (0.91% of the cell area) against release 1.2's 442: the one target that this attempt misses.

The hold buffers follow the tree. On attempt 5's first extraction, before any balancing on extraction, 190 endpoints lay under 0.065 ns of hold at the fast corner with the port budgets read on extraction, and 184 with them read on the estimate. On attempt 3's tree (``buf_4`` delays) the same counts were 195 and 171. So reading the budgets as sign-off does costs hold buffers on the old tree, and the ``buf_2`` tree costs them under either reading. Margins of 0.062 and 0.065 ns, and delays on extraction, each needed more (attempts 4 and 5).

The ``axil_clk`` registers arrive 0.123 ns after the ``core_clk`` registers on average at the slow corner, about as in the frozen database (0.101 ns after; release 1.2's rebuilt tree: 0.030 ns before). The stage delays the ``axil_clk`` tree on the estimate until the two means agree, and the estimate now reads ``core_clk``'s mean 0.14 ns later than extraction does, while the small ``axil_clk`` tree reads about right. The paths between the two clocks are timed by sign-off as single-cycle paths and pass; the offset is listed as open, not mended.
