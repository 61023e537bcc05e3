Filter tap count from the placed cell count
===========================================

The specification sets FILTER_TAPS, between 2 and 6, to the value whose placed design comes nearest 32,000 cells. The same flow (synthesis with one module for each unit, the L floorplan at 53% starting utilization, scan replacement, grid, global and detailed placement with repair) was run with the parameter at 4, 2 and 3. Only the parameter's default differed.

.. list-table::
   :header-rows: 1

   * - FILTER_TAPS
     - Placed cells
     - Of them ties
     - Distance from 32,000
     - Setup WNS at placement
   * - 2
     - 29,819
     - 3,994
     - -2,181
     - +0.50 ns
   * - 3
     - 33,983
     - 4,050
     - +1,983
     - +0.51 ns
   * - 4
     - 37,867
     - 4,094
     - +5,867
     - +0.54 ns

Each tap adds about 4,000 placed cells (four 16 x 10 products and a wider tree in each lane). FILTER_TAPS is set to 3. The worst path is the same in every run, the map cache's read from its 512x32 macro into the prefetch queue (6.56 ns of access at the slow corner), so the tap count does not move the clock.

At FILTER_TAPS 2 the smaller outline's open channel between the map cache and the baselines could no longer hold the 265 top-edge pins at a 2.4 um pitch, and the floorplan stopped:

::

   Error: floorplan.tcl, 213 floorplan: the open channel holds no more than 265 pins

The pitch was reduced to 1.92 um (four Metal4 tracks), which every outline in this range holds.

About 4,000 of the placed cells are tie cells. Most hold the reset pin of a datapath register without a reset high, because every flip-flop of the kit has a reset pin. They are kept, since resetting the datapath registers would cost a reset tree of about 400 buffers instead.
