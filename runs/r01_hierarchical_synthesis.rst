Hierarchical synthesis of the first full RTL
============================================

The first synthesis of the whole RTL (FILTER_TAPS 4) kept every module, down to each Booth row and each carry-save tree, as its own level.

::

      51367 1.37E+06 fpr_engine
       4841 4.28E+04     carry_save_tree$fpr_engine.u_leakage.gen_filter[0].u_filter.u_tree
   Chip area for top module '\fpr_engine': 1365419.775600

The floorplan of that netlist then added 4,870 ``sg13g2_tielo`` and 3,123 ``sg13g2_tiehi`` cells. Constants at the ports of the multiplier rows and trees could not fold across module boundaries, so they became tie cells and unsimplified adder cells.

The synthesis settings were changed to keep one module for each unit (sequencer, ingress, each lane, leakage estimator, map cache, line assembler, register file) and to flatten the multiplier parts and the wrappers into their unit. Flat synthesis of the whole design was not taken, because it merges equal registers across the lanes. The next run (FILTER_TAPS 4) synthesized 32,328 cells, of which 30,450 are not buffers or ties.
