Placement at three filter taps
==============================

The run at commit c12655b took the RTL through synthesis, the L floorplan, scan replacement, the grid, global placement with chain stitching and detailed placement with repair (``make checks``, 8 threads).

::

   floorplan: standard cells 372571 um2, macros 777233 um2
   floorplan: die 2120.64 x 1413.72 um, notch 1060.32 x 706.86 um, L core 2172354 um2, utilization 52.93%
   worst slack max 0.51
   tns max 0.00
   u_map_cache -> u_map_cache                   worst   0.512 ns, 256 endpoints
   port -> u_line_assembler                     worst   0.703 ns,  10 endpoints
   port -> u_map_cache                          worst   0.754 ns,  22 endpoints
   cell_count: synthesized, 28477 cells, 388481 um2 (26856 logic cells without buffers and ties)
   cell_count: placed, 33983 cells, 472305 um2 (26856 logic cells without buffers and ties)
   density: sg13g2_a22oi_1           1348 cells, each needs  5.76 um of row
   hold_area: 0 hold buffers (0 delay cells), 0 um2 of 472305 um2 of cells, 0.00%

The floorplan check passed every item: the outline (1.5:1 with the notch at the lower right), the starting utilization of 52.93% (57.52% after placement), the empty notch, the macro halos, orientations and facing channels, the pin sides, the supplies on TopMetal1, the routing layers and eight chains (seven of 420 or 421 registers on ``core_clk``, one of 230 on ``axil_clk``).

The die's bounding box is 2120.64 x 1413.72 um (2,997,986 um2), and the L-shaped core 2,172,354 um2.

What this run did not show:

* The clocks are ideal. Hold, clock skew and the early clock of the macros come with the tree.
* The lanes did not gather at the notch corner. Their cells lie 340 to 640 um from it, where the floorplan asks for about 350 um, because the placer follows the leakage estimator, which holds most of the datapath cells.
* Metal5 straps lie only over the macros. Straps over the logic made the grid generator stop on unrepairable channels, so the logic is fed from TopMetal1 straps through via stacks. Static IR drop has not been computed.
* The 1,348 ``a22oi_1`` cells are each padded by six sites, so that the kit update's three-gate replacement can legalize beside each one.

