Slew at the SRAM data inputs and room for the kit update
========================================================

The whole sign-off of the final database (run record r09) failed only on slew at the SRAM data inputs, and the project's density check failed on two delay cells. This record covers the repair-stage changes of commits 0890742 and 90b37e4. They were run by hand on the routes of the current clock-tree and routing stages, which are the same in both commits and in 35c6a5d.

Cause of the slew misses
------------------------

::

   u_leakage/u_ram_0.u_macro/B_DIN[21]     0.60    0.87   -0.27 (VIOLATED)
       wire14827/X (sg13g2_buf_1)  fanout 2  0.102 pF  slew 0.650 ns at the driver, 0.869 ns at the pin
   [WARNING EST-0027] no estimated parasitics. Using wire load models.

The repair stage read the extracted parasitics and found 86 slew misses, but the resizer estimated every net that it changed with no wire at all, so each net counted as repaired after its first buffer. Reading the extraction after ``estimate_parasitics -placement`` gives changed nets a placement estimate, and three rounds of routing, extraction and repair then left 21 misses, all at macro data inputs. A repaired net counts as fixed by its estimate, while its extracted value stays over, so later rounds repaired nothing. The drivers sit on the far side of the baseline and line-buffer macros, and the wire runs round the macro's end (about 730 um for 300 um of placement distance). A buffer placed beside the macro pin did not help, because the rows there are full and the placer moved such buffers up to 400 um away.

Fix
---

The repair now runs in rounds of at most three. Each round reads the last extraction, puts a ``buf_16`` beside the driver of every macro input over 0.45 ns at the slow corner and a ``buf_4`` outside the macro edge for every macro output with more than 0.048 pF of load, then repairs design, setup and hold, routes the changed nets, repairs antennas and extracts again. The loop ends when the extraction shows no slew, capacitance, setup or hold miss.

After the rounds, the cells that the kit update replaces are given their room (``flow/room.tcl``). The placer lets padding hang past the end of a row, so a padded cell can sit flush against a row end with its room outside the row. Antenna repair also places a diode by looking at the outlines of the cells near it, not at their padding. Such cells get padding on both sides, and a detailed placement moves them and the diodes out. The changed nets are routed again until nothing moves.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure, extracted, flow corners
     - Before the repair stage
     - Three rounds, placement estimates
     - Driver buffers (90b37e4)
   * - Setup WNS at slow
     - +0.098 ns
     - +0.096 ns
     - +0.095 ns
   * - Hold WNS at fast
     - +0.037 ns
     - +0.051 ns
     - +0.038 ns
   * - Slew misses at slow
     - 22
     - 21
     - 0
   * - Capacitance misses
     - 12
     - 1 (``u_line_assembler/u_ram_1`` A_DOUT[7])
     - 0
   * - Rounds needed
     -
     - 3, not converged
     - 1

The first round added 108 driver buffers and routed 949 nets again. Making room moved two tie cells and three diodes by up to 10.08 um, and four nets were routed again with no router violation. The stage took about 15 minutes.

The project's checks on this repair database:

::

   density: narrowest run 12.00 um for 12.00 um at hold13263
   density: PASS, every replaced cell has the room for its replacement
   hold_area: 546 hold buffers (546 delay cells), 8916 um2 of 558676 um2 of cells, 1.60%
   cell_count: PASS, 37187 placed cells against the ceiling of 64000
   clock_tree: core_clk slow  2944 registers, insertion delay 1.923 to 2.657 ns, mean 2.177 ns, skew 0.734 ns
   clock_tree: 12 macro clock pins lead the core registers by 0.599 to 0.850 ns at the slow corner
   clock_tree: PASS

The lead of the map cache's clock pins is at the upper bar of 0.85 ns. On the final database of commit 39f98ee's flow it was 0.857 ns, and the clock-tree check failed there. Sign-off timing met on both databases. These slack figures come from the flow's own extraction at the slow and fast corners, not from sign-off.
