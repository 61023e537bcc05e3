Release 1.2.2: one clean sign-off of the four databases
=======================================================

Run r25 left the rebuilt-tree database of the control-reset layout with two map-cache SRAM inputs over their slew limit. Commit 15d39ef mends the clock-tree ECO, and this run is one ``make signoff`` of that commit in a fresh clone, with an empty build folder and the lock folder beside the clone.

The cause in run r25
--------------------

The two pins, ``u_map_cache/u_ram_1.u_macro/A_DIN[29]`` and ``A_ADDR[1]``, were each driven by a ``buf_2`` that the one-corner hold mending had put in front of them (``hold_corner_24`` and ``hold_corner_23``). The mending placed each buffer at its endpoint's cell location, which for a macro is the macro's origin: the buffers stood at the lower-left corner of the SRAM, at (37, 858) and (10, 832) um, and drove pins on its upper edge at (648, 1092) and (370, 1092) um, round the macro. Each round then gave the slow pins of the round before a ``buf_16`` at their driver (rounds 3 and 5 fixed ``A_DIN[16]``, ``A_DIN[13]`` and ``A_ADDR[2]`` that way), while the same round's hold mending made new ones, so the last round always left some (read from the stage's log and a scratch OpenROAD session on the r25 database).

Commit 15d39ef places a hold buffer in front of a macro pin just outside the macro edge that holds the pin, level with it, gives each SRAM input that the round's hold buffers leave over 0.45 ns of slew on the estimate a ``buf_16`` beside its driver in the same round, and allows six rounds instead of five.

How the run went
----------------

``make signoff`` began at 10:18 and its log ends at 13:55 (3 h 37 min, 8 threads, beside another OpenROAD run of 8 threads for part of it). The log holds no make error line; the exit status itself was not captured. Every item below comes from that log and from ``build/signoff/*/report.json`` of the clone.

::

   SIGNOFF PASS fpr_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS fpr_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS fpr_engine_area: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS fpr_engine_clock: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen, ECO and area-recovered final DEFs are byte for byte those of run r25 (``cmp``), and so are their model SDC headers and every sign-off figure of those three databases: run record r25 gives them, with their own checks and changed instances.

Rebuilt-tree database
---------------------

The clock-tree ECO used all six rounds. No round began with a slew or capacitance miss; round 6 began with none of the repair's misses and ended the rounds:

::

   repair: round 3, before: setup 0.628 ns, hold 0.048 ns, 0 slew and 0 capacitance misses
   repair: round 4, before: setup 0.611 ns, hold 0.033 ns, 0 slew and 0 capacitance misses
   repair: round 5, before: setup 0.611 ns, hold 0.064 ns, 0 slew and 0 capacitance misses
   repair: round 6, before: setup 0.611 ns, hold 0.064 ns, 0 slew and 0 capacitance misses
   eco: round 6, before: setup 0.611 ns, hold 0.064 ns (slow 0.161 ns), core_clk skew 0.413 ns, macro leads 0.483 to 0.669 ns, 0 one-corner hold ends, 0 misses
   eco: 127 of 232 released hold buffers spare and removed
   eco: spare hold buffers, after 4_spare_2: setup 0.616 ns, hold 0.063 ns (slow 0.164 ns), core_clk skew 0.413 ns, macro leads 0.483 to 0.670 ns, 0 one-corner hold ends, 0 misses

Sign-off of the clock configuration:

::

   PASS  electrical   19 of 19 items passed, 138 s
   PASS  slack        39 of 39 items passed, 139 s
   PASS  frozen       5 of 5 items passed, 152 s
   SIGNOFF PASS fpr_engine_clock: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Rebuilt tree, r27
     - Rebuilt tree, r25 (failed slew)
     - Area-recovered, r27
   * - Setup at slow, typical, fast
     - +0.616, +1.840, +2.519 ns
     - +0.555, +1.815, +2.502 ns
     - +0.285, +1.626, +2.367 ns
   * - Hold at slow, typical, fast
     - +0.164, +0.108, +0.063 ns
     - +0.161, +0.106, +0.063 ns
     - +0.104, +0.072, +0.020 ns
   * - Shift mode, setup and hold
     - +27.65, +0.063 ns
     - +27.65, +0.063 ns
     - +27.55, +0.020 ns
   * - Slew, capacitance, fanout
     - no miss
     - 2 SRAM inputs over at slow, 1 at typical
     - no miss
   * - Register skew, insertion delay, clock slew (sign-off's)
     - 0.394 ns, 2.267 ns, 96 ps
     - 0.401 ns, 2.267 ns, 96 ps
     - 0.821 ns, 2.087 ns, 95 ps
   * - Clock network, total power at the workload, leakage
     - 4.730 mW, 15.523 mW, 8.92 uW
     - 4.738 mW, 15.575 mW, 8.9 uW
     - 9.018 mW, 19.805 mW, 9.88 uW
   * - Placed cells, cell area
     - 33,944, 516,620 um2
     - 33,964, 517,216 um2
     - 33,872, 543,184 um2
   * - Hold buffers (``hold_area``)
     - 562, 0.99%
     - 560, 0.99%
     - 232, 0.39%

The clock network takes 47.5% less power than the area-recovered database's, and the block 4.28 mW less in all. Changed instances against the area-recovered database (``make clock_changes`` in ``checks_clock``):

::

              ban       setup        hold  electrical     antenna         tie  clock_tree       spare       total  kind
                0           0         457          10          28           0        1050           0        1545  added
                0           0         127           0           0           0        1346           0        1473  removed
                0           0           0           0           0           0           0           0           0  resized
                0           0           0           0           0           0           0           0           0  moved
   changes: 3430 nets routed anew or changed, 534 nets of the start removed

Sign-off counts 1,517 cells added (the 28 antenna diodes left out), 1,473 removed, none resized or moved, and 3,918 nets rerouted. The own checks (``checks_clock``) passed:

::

   banned_cells: PASS, no banned instance
   cell_count: PASS, 33944 placed cells against the ceiling of 64000
   tie_rule: sg13g2_tiehi    443 ties,  2855 loads,    3215.1 um2, largest fanout 8, farthest load 49.9 um, 0 emptied
   tie_rule: sg13g2_tielo    404 ties,  2530 loads,    2932.1 um2, largest fanout 8, farthest load 49.9 um, 0 emptied
   hold_area: 562 hold buffers (0 delay cells), 5113 um2 of 516620 um2 of cells, 0.99%
   clock_tree: core_clk slow  2946 registers, insertion delay 2.234 to 2.648 ns, mean 2.334 ns, skew 0.413 ns
   clock_tree: 12 macro clock pins lead the core registers by 0.483 to 0.670 ns at the slow corner
   clock_tree: PASS
   scan_flush: PASS
   clear_paths: +2.955 ns worst setup slack over 236 core_clk endpoints, at u_sequencer/gen_count_gate[0].u_gate.u_cell/GATE
   clear_paths: +0.461 ns worst hold slack over 236 core_clk endpoints, at u_sequencer/cfg_ext_cycles[1]$_DFF_P_/D

The RTL checks of the same make call passed: ``make control_reset`` (seven cases), ``make reset_paths`` and ``make reset_xcheck``.

The model SDC headers of the rebuilt tree's views give ``core_clk`` 2.223, 1.369 and 0.888 ns and ``axil_clk`` 2.267, 1.409 and 0.948 ns of insertion delay at the slow, typical and fast corners.

A first trial of the same commit
--------------------------------

Before this run, the clone of run r25 was brought to commit 15d39ef and ``make -k -j4 -Otarget signoff_clock checks_clock`` ran the clock-tree ECO again on r25's area-recovered database, whose DEF equals this run's. It ended its rounds after round 4 and had SIGNOFF PASS, with setup +0.605 ns, hold +0.164, +0.107 and +0.062 ns, register skew 0.396 ns, 4.730 mW of clock network and 560 hold buffers. The two rebuilds differ as run record r19 says they can, since OpenROAD's router depends on the order in which the database stores its cells; the figures of this record come from the clean run alone.

Not run
-------

``make clock_report``, ``make clock_paths`` and ``make tree_power`` on this run; the spare base and the metal change on release 1.2.2's layout.
