The project's own checks on bad inputs
======================================

Each check that the project writes was run once on an input made bad on purpose, in a scratch copy outside the repository, and failed as it should.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``scripts/check_floorplan.tcl``
     - A macro turned to R180 and moved into the notch
     - notch, macros and channels failed
   * -
     - A gate pin moved to the top edge
     - pins failed
   * -
     - A scan-in link cut, a supply pin disconnected
     - scan_chains and supplies failed
   * -
     - A row added beside a macro, a wrong recorded cell area, a rectangular die, TopMetal1 as the top routing layer
     - halo, utilization, outline and routing_layers failed
   * - ``scripts/density.tcl``
     - Neighbours pushed against an ``a22oi_1``
     - failed with 2.88 um of room against 5.76 um needed
   * - ``scripts/hold_area.tcl``
     - 5,000 delay cells added
     - failed at 13.75%
   * - ``scripts/cell_count.tcl``
     - 40,000 buffers added
     - failed with 78,013 cells against 64,000
   * - Flow stages
     - An SDC line naming a missing port; the scan outputs' delays removed
     - the floorplan stage stopped; global placement stopped on 7 unconstrained endpoints
   * - ``model/test_model.py``
     - The model's rounding replaced by a plain shift
     - five tests failed, the DR5 case among them
