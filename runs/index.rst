Runs
====

Each row is one run of the flow that decided something. Slack is at the slow corner (1.08 V, 125 C) with 5% derates and 0.26 ns of setup uncertainty. Until the clock trees are built the clocks are ideal, so hold figures before the tree are not meaningful and are left out. Cell area counts standard cells without the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Placed cells
   * - :doc:`r01_hierarchical_synthesis`
     - 1b17b78
     - synthesis
     -
     -
     -
     -
     -
     - 588,187
     - 51,367 synthesized
   * - :doc:`r02_filter_taps` (FILTER_TAPS 4)
     - 0f84328
     - detailed placement
     - +0.54
     - 0
     -
     -
     -
     - 
     - 37,867
   * - :doc:`r02_filter_taps` (FILTER_TAPS 2)
     - 0f84328, parameter changed
     - detailed placement
     - +0.50
     - 0
     -
     -
     -
     -
     - 29,819
   * - :doc:`r02_filter_taps` (FILTER_TAPS 3)
     - 0f84328, parameter changed
     - detailed placement
     - +0.51
     - 0
     -
     -
     -
     -
     - 33,983
   * - :doc:`r03_placement`
     - c12655b
     - detailed placement
     - +0.51
     - 0
     -
     -
     -
     - 472,305
     - 33,983
   * - :doc:`r06_lane_regions`
     - 39f98ee, scratch
     - global placement (diverged)
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`r07_clock_trees` (root delayed)
     - 39f98ee, scratch
     - clock tree
     - +0.18 (flow)
     - 0
     - +0.05 (flow)
     -
     -
     - 527,317
     -
   * - :doc:`r08_routing` (closed channel)
     - 39f98ee, scratch
     - global route (stopped)
     - -0.07 (flow)
     - -0.10
     - -0.15
     - about 750
     -
     -
     -
   * - :doc:`r08_routing` (first route)
     - 39f98ee, earlier stages
     - final
     - -0.735
     - -2.75
     - -0.070
     - 0
     - 0 router, 9 antenna nets
     - 532,031
     -
   * - :doc:`r05_first_signoff`
     - 0555f9f configuration
     - whole sign-off
     - -1.580
     - -9.83
     - -0.023
     - 0
     - 0 (KLayout, main and extra rules)
     - 539,606
     - 36,365
   * - :doc:`r08_routing` (final database)
     - 39f98ee, tree stage before its last change
     - final
     - +0.112
     - 0
     - +0.058 (fast)
     - 0
     - 0 router, 0 antenna
     - 557,576
     - 37,264
   * - :doc:`r09_signoff_final`
     - 39f98ee
     - whole sign-off
     - +0.112
     - 0
     - +0.058
     - 0
     - 0
     - 557,576
     - 37,264
   * - :doc:`r10_macro_slew` (three rounds, placement estimates)
     - 0890742 repair stage, routes of 35c6a5d
     - repair
     - +0.096 (flow)
     - 0
     - +0.051 (flow)
     - 0
     - 0 router, 0 antenna
     -
     -
   * - :doc:`r10_macro_slew` (driver buffers)
     - 90b37e4 repair stage, routes of 35c6a5d
     - repair
     - +0.095 (flow)
     - 0
     - +0.038 (flow)
     - 0
     - 0 router, 0 antenna
     - 558,676
     - 37,187
   * - :doc:`r11_clean_signoff`
     - 90b37e4, clean clone
     - whole sign-off
     - +0.041
     - 0
     - +0.038
     - 0
     - 0
     - 558,676
     - 37,187
   * - :doc:`r12_worst_paths_and_kit_cost` (kit update on the frozen database)
     - 449a1fa, final database read only
     - final, timing only
     - -0.130 (+0.041 before)
     - -0.136
     - +0.043 (fast)
     -
     -
     - 558,676
     - 37,187
   * - :doc:`r13_eco` (ECO with the updated kit, working checkout)
     - 50bbb2e, on the frozen database of 90b37e4's flow
     - ECO final database, GDS and sign-off
     - +0.160
     - 0
     - +0.044 (fast)
     - 0
     - 0
     - 576,872
     - 38,320
   * - :doc:`r14_release` (release 1.0, both databases)
     - bd65375, clean clone (aed5e0e the same)
     - whole sign-off of the frozen and the ECO database
     - +0.041 frozen, +0.160 ECO
     - 0
     - +0.038 frozen, +0.044 ECO
     - 0
     - 0
     - 558,676 frozen, 576,872 ECO
     - 37,187 frozen, 38,320 ECO
   * - :doc:`r15_area_recovery` (area recovery, first configuration)
     - 0dde73d, working checkout, on the ECO database of r14
     - area-recovered final database and GDS, sign-off FAIL on ``frozen`` only
     - +0.164
     - 0
     - +0.045 (fast)
     - 0
     - 0
     - 543,823
     - 33,767
   * - :doc:`r15_area_recovery` (area recovery)
     - 2e8ac18, working checkout, on the ECO database of r14
     - area-recovered final database, GDS and sign-off
     - +0.164
     - 0
     - +0.045 (fast)
     - 0
     - 0
     - 543,903
     - 33,778
   * - :doc:`r16_release` (release 1.1, three databases)
     - 2e8ac18, clean clone
     - whole sign-off of the frozen, the ECO and the area-recovered database
     - +0.041 frozen, +0.160 ECO, +0.164 area
     - 0
     - +0.038 frozen, +0.044 ECO, +0.045 area
     - 0
     - 0
     - 558,676 frozen, 576,872 ECO, 543,903 area
     - 37,187 frozen, 38,320 ECO, 33,778 area
   * - :doc:`r17_clock_tree` (clock-tree ECO, attempts 1 and 4 signed off)
     - 800c638 and earlier, working checkout, on the area-recovered database of r16
     - rebuilt-tree final database and sign-off, FAIL on fanout each time
     - +0.342 attempt 1, +0.381 attempt 4
     - 0
     - +0.022 attempt 1, +0.061 attempt 4 (fast)
     - 0
     - 0
     - 515,916 attempt 1, 514,252 attempt 4
     - 33,913 attempt 1, 33,702 attempt 4
   * - :doc:`r18_release` (release 1.2, four databases)
     - d90d8ac, clean clone
     - whole sign-off of the four databases
     - +0.041 frozen, +0.160 ECO, +0.164 area, +0.413 tree
     - 0
     - +0.038 frozen, +0.044 ECO, +0.045 area, +0.060 tree
     - 0
     - 0
     - 558,676 frozen, 576,872 ECO, 543,903 area, 514,085 tree
     - 37,187 frozen, 38,320 ECO, 33,778 area, 33,687 tree
   * - :doc:`r19_clock_cause` (rebuilt tree: cause of the skew and the lead miss, attempts 1 to 6)
     - ac470ec stage and later, working checkout, on its area-recovered database
     - clock-tree ECO to its last extraction, no sign-off
     - +0.295 to +0.576 on the stage's own lines
     - 0
     - +0.050 to +0.065 on the stage's own lines (fast)
     - 0
     -
     -
     -
   * - :doc:`r20_release` (first build of release 1.2.1, four databases; superseded by r22)
     - 67cfb7a, clean clone
     - whole sign-off of the four databases, make status 0
     - +0.041 frozen, +0.160 ECO, +0.164 area, +0.578 tree
     - 0
     - +0.038 frozen, +0.044 ECO, +0.045 area, +0.058 tree
     - 0
     - 0
     - 558,676 frozen, 576,872 ECO, 543,903 area, 513,956 tree
     - 37,187 frozen, 38,320 ECO, 33,778 area, 33,706 tree
   * - :doc:`r21_hold_buffers` (rebuilt tree: hold-buffer origins, removal trials, one-corner hold check)
     - 67cfb7a and d2d8049, scratch folders
     - clock-tree ECO on the area-recovered database; sign-off's timing checks alone on one database
     - +0.577 tree (sign-off timing)
     - 0
     - +0.062 tree (sign-off timing)
     -
     -
     - 512,895 tree
     -
   * - :doc:`r22_release` (release 1.2.1, four databases)
     - d2d8049, clean clone
     - whole sign-off of the four databases, make status 0
     - +0.041 frozen, +0.160 ECO, +0.164 area, +0.575 tree
     - 0
     - +0.038 frozen, +0.044 ECO, +0.045 area, +0.062 tree
     - 0
     - 0
     - 558,676 frozen, 576,872 ECO, 543,903 area, 512,936 tree
     - 37,187 frozen, 38,320 ECO, 33,778 area, 33,594 tree
   * - :doc:`r23_spare_base` (spare-cell base: tie sharing, wiring that the spares disturb)
     - 7e1cc26 to 0b68537, working build
     - whole sign-off of the spare base
     - +0.561 packing alone, +0.579 with the keep-out
     - 0
     - +0.055 packing alone, +0.062 with the keep-out
     - 0
     - 0
     - 525,071 spare
     - 34,474 spare
   * - :doc:`r24_metal_change` (metal-only change of revision 1.3 on the spare base)
     - 9da94be to 0b68537, working build
     - whole sign-off of the metal change
     - +0.580 metal
     - 0
     - -0.172 first mapping (stage's worst paths), +0.055 metal
     - 0
     - 0
     - 525,071 metal
     - 34,474 metal
   * - :doc:`r26_timeout_checks` (revision 1.3 testbench: exact burst timeout, quiet-wait and AFE_READY checks)
     - 310e94f, scratch copies of the patched RTL
     - testbench and design description only, no layout
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`r25_release` (release 1.2.2, control-reset layout; rebuilt tree fails slew)
     - 45dbe84, then 506b634 from the kit-update repair, clean clone
     - whole sign-off of the four databases, make status 2
     - +0.043 frozen, +0.282 ECO, +0.285 area, +0.555 tree
     - 0
     - +0.052 frozen, +0.020 ECO, +0.020 area, +0.063 tree
     - 0
     - 0
     - 558,950 frozen, 576,119 ECO, 543,184 area, 517,216 tree
     - 37,359 frozen, 38,410 ECO, 33,872 area, 33,964 tree
   * - :doc:`r27_release` (release 1.2.2, one clean sign-off; hold buffers beside SRAM pins)
     - 15d39ef, clean clone
     - whole sign-off of the four databases, SIGNOFF PASS on each
     - +0.043 frozen, +0.282 ECO, +0.285 area, +0.616 tree
     - 0
     - +0.052 frozen, +0.020 ECO, +0.020 area, +0.063 tree
     - 0
     - 0
     - 558,950 frozen, 576,119 ECO, 543,184 area, 516,620 tree
     - 37,359 frozen, 38,410 ECO, 33,872 area, 33,944 tree
   * - :doc:`r28_sram_diodes` (SRAM input diodes, GDS antenna check; r28a and r28b)
     - b410724 (r28a), 7d05e19 (r28b, reverted), working build
     - frozen database (r28a; its sign-off stopped in DRC after timing, 10 SRAM input slew misses at slow, GDS antenna check FAIL on one net at 214.0); frozen repair rounds (r28b, stopped in round 4)
     - +0.126 (repair stage's last extraction, r28a)
     -
     - +0.053 (same)
     -
     -
     -
     - 37,932 frozen (r28a)
   * - :doc:`r29_antenna_risk` (SRAM inputs at antenna risk, buffers beside slow SRAM inputs; r29a)
     - uncommitted first version (r29a), working build
     - frozen database (r29a; GDS antenna check PASS; its sign-off stopped in DRC after LVS, 3 SRAM input slew misses at slow, 3 at typical, 6 at fast)
     - +0.147 (repair stage's last extraction, r29a)
     -
     - +0.053 (same)
     -
     -
     -
     - 37,369 frozen (r29a)
   * - :doc:`r29_antenna_risk` (r29b: buffers beside SRAM input groups)
     - 272ac07, working build
     - frozen database, SIGNOFF PASS, GDS antenna check PASS; ECO database SIGNOFF PASS, GDS antenna check PASS; area recovery stopped by its tie bound (51.185 um)
     - +0.149 (sign-off, frozen)
     -
     - +0.055 (sign-off, frozen)
     -
     - 0
     - 564,694
     - 37,452 frozen
