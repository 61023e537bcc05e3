Metal-only change: revision 1.3 on the spare base
=================================================

This record covers the metal-only change of the register file's revision 1.3 (``make metal_eco``, specification, section Metal-only change) on the working build's spare base (run record r23). Each trial ran ``eco/metal_sources.py`` with the RTL and testbench patches, the patched synthesis, ``eco/metal_map.py`` at 8 threads, ``eco/metal.tcl``, ``flow/final.tcl``, the stream and the views, and the whole sign-off of ``signoff/fpr_engine_metal.toml``.

The netlist patch
-----------------

The script finds the 5 new registers (``u_sequencer/quiet_ok_q``, ``events_q[5]``, ``irq_events[5]``, ``u_register_file/irq_enable[5]``, ``irq_status[5]``) and the 3 changed ones (``irq``, ``s_axil_rdata[4]``, ``s_axil_rdata[5]``), as the plan lists them. It maps the change onto 31 spares in six groups (specification, section Metal-only change), reconnects 110 pins and creates 30 nets. Five ties lose every load and stay in place with their outputs open (``eco/metal/emptied_ties.txt``). The stage's routing changes the routes of 205 nets and removes the 5 emptied tie nets, and ``eco/changes.py`` finds no cell added, removed, resized or moved.

Hold of the new flops
---------------------

The first mapping chose each flop's clock leaf by the load that it adds alone. Routed and extracted, its worst hold was -0.172 ns at ``irq_status[5]``'s data pin at the fast corner, from ``irq_events[5]``, with a clock skew of +0.373 ns between them (``worst_paths: -0.172 ... spare_g31_flop_1/D spare_g35_flop_1/Q, clock skew 0.37 ns``). The leaf search had accepted any net with a clock load, and ``irq_events[5]`` hung on the clock input of a clock gate, which arrives at 0.66 ns against the registers' mean of 0.91 ns. The chain stitching put the same flop before ``u_sequencer/frame_count[3]`` on another leaf, at -0.009 ns.

The mapper now takes only leaves that drive register clock pins, times each flop's paths on the base's extraction one corner at a time, and chooses the leaf by their hold and setup and by the cost to the leaf's other sinks. It chains spare ``buf_2`` in front of a data pin whose estimated hold is under +0.080 ns, and puts each flop into a chain between two flops of its clock by the hold of both new hops. ``irq_status[5]`` takes three buffers, as the frozen design's bit 4 does, and its data pin then reads +0.126 ns at the fast corner. The worst new flop pin is +0.105 ns.

Fanout of a reused net
----------------------

The next sign-off failed its electrical check: ``fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_register_file/_1292_/Y 10 (at most 8)``. The patch had hung two new gates on the write-data inverter's net ``u_register_file/_1023_``, which held 8 loads already, because no other copy of the signal existed. The mapper now never adds a load to a full net. There it takes a spare inverter (``spare_g22_inv_1``) driven from the inverter's own input ``w_data[5]``, and hangs the new gates on that.

The testbench
-------------

The patched testbench adds its checks to the frozen runs (verification document, section Revision 1.3 checks, with the faults that it was seen to catch). On the unpatched RTL every run of it fails, for example ``ERROR core reset: after the quiet wait that follows the power-up reset: STATUS_IRQ reads 0x00000000, AFE_READY expected 1``. Its first version passed on the RTL but failed ``test=afe_errors`` in the coverage build, in the mutant check's bench on the RTL as Yosys reads it, and in gate simulation (``ERROR afe errors: the quiet wait after a timeout: irq high from core cycle -1, expected 4916``). The version that make applies passes in all of them.

Against the spare base
----------------------

Sign-off's figures of the spare base (run record r23) and of the metal database, from ``make metal_targets`` (``scripts/base_compare.py``), which passed with the floors of +0.30 ns setup at the slow corner and +0.040 ns hold at every corner in both modes:

.. list-table::
   :header-rows: 1

   * - Figure
     - Spare base
     - Metal change
     - Cause
   * - Setup, slow, typical, fast
     - +0.5791, +1.8183, +2.5316 ns
     - +0.5795, +1.8186, +2.5317 ns
     - no path of the change is near the worst ones, which start at ``m_img_tready``
   * - Hold, slow, typical, fast (either mode)
     - +0.1647, +0.1029, +0.0616 ns
     - +0.1627, +0.1029, +0.0549 ns
     - the worst fast path (``u_leakage/gen_filter[1].u_filter.carry[6]`` to ``outcome_negative[1]/SCD``) is not the change's, but its launch clock's trunk ``clknet_0_u_leakage/gen_filter[1].u_filter.sum_clk`` was routed again, 4.9 um shorter, and its skew grew from 0.161 to 0.168 ns. The change's own pins have +0.105 ns or more at fast
   * - Shift mode setup, slow, typical, fast
     - +27.853, +29.494, +30.400 ns
     - +27.279, +29.208, +30.271 ns
     - the new read term of ``s_axil_rdata[5]``, from ``s_axil_araddr[0]`` through the spare gates of groups g31, g35 and g42
   * - Clock network, total power at the workload
     - 4.4480, 15.1674 mW
     - 4.4550, 15.1922 mW
     - the five new flops' clock pins and their wire on the leaves (+7.0 uW), and the rest (+17.8 uW) from the new logic and the nets that were routed again
   * - Hold buffers, placed cells, cell area
     - 408, 34,474, 525,071 um2
     - the same
     - no cell is added, removed, resized or moved
   * - Wire length
     - 2,003,039 um
     - 2,009,314 um
     - 30 new nets and 205 changed routes

Sign-off's frozen check passes on ``ports``, ``pins``, ``pin_order``, ``outline`` and ``base_layers``, with ``TopVia1`` and ``TopMetal1`` unchanged. Its figures count 5 cells removed and 209 nets rerouted, where ``eco/changes.py`` finds none removed and 205 routes changed besides the 5 emptied tie nets, which the stage removes. How sign-off counts the 5 was not looked into. The own checks (``make checks_metal``: banned cells, cell count, ``tie_rule`` with the 5 listed ties, ``spare_reach`` with 31 spares in use, hold area, floorplan, pin table, clock tree with the macro leads at 0.465 to 0.602 ns, scan flush through the metal database's own chains, worst paths) all passed.

Held layers
-----------

A scratch copy of the metal configuration whose ``layers`` names Metal2 as well fails the frozen check on the same database (``signoff run ... --only frozen``): ``fail layer/Metal2: 208 changes: axil_reset_n (Via2_YX new at 1044.48 1323), clknet_0_axil_clk_regs (Via1_YY new at 1154.88 1299.48), clknet_0_core_clk ...``. The change's wiring and the router's moves of neighbouring nets, clock trunks among them, lie on Metal1 to Metal5, so ``layers`` names only ``TopVia1`` and ``TopMetal1``.

Repeat
------

The mapper and the routing stage of commit 7d40674 were run a second time from a scratch folder, on the spare base of r23's repeat. Its connection changes, its changed-instance report and its final DEF are byte-identical to those of the signed-off run.

Not checked
-----------

No new net broke the antenna rule, so the stage's step that gives such a net a spare group's diode did not run, and its reading of the antenna report is untested.

The metal change was built on the working build's spare base, not in a clean run of ``make signoff``. The spare flops that the change uses are stitched into chains 4, 6 and 7, and the scan flush passes through the metal database's own chain description. No deliberate fault was planted in the mapped netlist to show that the equivalence check catches it.
