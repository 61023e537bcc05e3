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
