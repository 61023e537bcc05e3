Lane regions near the notch corner
==================================

The floorplan puts lanes 0 and 1 beside the notch's left edge and lanes 2 and 3 above its top edge, within about 350 um of the corner. The flow found each lane's cells (``gen_lane[k].u_lane``) and its filter (the ``u_leakage/gen_filter[k]`` registers and their fan-in cone, 3,900 to 4,000 cells and 46,000 to 50,000 um2 a lane) and made one region and group a lane, boxed against the notch edges. Lanes and filters together take 190,000 um2, so at the placement density of 0.6 the boxes reach 390 to 500 um from the corner, not 350.

::

   [INFO GPL-0017] Fixed instances area:       730462.925 um^2
   [INFO GPL-0019] Utilization:                    -8.797 %
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation ...

The global placer charges each region with the whole core's fixed area, so every region reads a negative utilization and the placement diverges, with inclusive or exclusive regions and at 70% or 58% fill. The placer has no net weights in this build. Lanes seeded into the boxes and placed again from there (``-skip_initial_place``) drifted back above the corner, pulled by the map cache and the baselines in the top arm.

The regions were not kept. The lanes stand where the placer puts them (mean positions at placement, notch corner of the core at 1050, 718 um):

.. list-table::
   :header-rows: 1

   * - Unit
     - Mean x, y (um)
   * - Lane 0
     - 1022, 1018
   * - Lane 1
     - 1135, 1009
   * - Lane 2
     - 1415, 966
   * - Lane 3
     - 1625, 871

The floorplan rule stays open. The lanes are 300 to 600 um from the corner, and the AFE inputs still meet their 3.5 ns budget.

Lanes fenced in detailed placement
----------------------------------

A second trial, on the global placement of commit 90b37e4 in a scratch folder, left the filters free and fenced only the lanes, which take about 17,900 um2 each. Each lane's cells were mapped into a box of 65% fill at the notch corner, lanes 0 and 1 beside its left edge and lanes 2 and 3 above its top edge, and the boxes were made inclusive regions for the detailed placer. The global placer skipped its incremental mode because every cell was already placed, so the detailed placer did all the moving.

::

   total displacement     858723.6 u
   max displacement          181.2 u
   original HPWL         1611889.0 u
   legalized HPWL        2356196.5 u
   delta HPWL                   46 %
   [INFO RSZ-0094] Found 141 endpoints with setup violations.
        0* | ... |   -4.825 |     -358.4 | ... | u_leakage/gen_filter\[2\].u_filter.carry\[14\]$_DFF_P_/D
   worst slack max -0.49
   tns max -10.05

The lanes reached 170 to 410 um from the corner (means 976, 634 to 1126, 977 um), but their filters stayed in the top arm, so every lane-to-filter net grew and the filter adders lost 4.8 ns before repair and were still 0.49 ns short after it, against +0.54 ns without the fences. The lanes and their filters only fit near the corner together, which needs the regions that diverge above. The trial was not kept.
