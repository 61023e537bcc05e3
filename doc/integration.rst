Integration notes
=================

``fpr_engine`` is a hard block with an L-shaped outline. The AFE's ADC bank sits in the notch at the lower right, the gate-driver strobes leave on the left edge toward the panel driver, and the AXI4-Lite port, both streams, the clocks, the resets and the test ports are on the top edge toward the fabric.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Requirement
   * - ``core_clk``
     - 115.2 MHz (8.68 ns)
     - Runs whenever either reset is asserted or released
   * - ``axil_clk``
     - 57.6 MHz (17.36 ns)
     - ``core_clk`` divided by two, rising edges aligned with ``core_clk``
   * - both, shift mode
     - 25 MHz (40 ns)
     - In phase

The block times every path between ``core_clk`` and ``axil_clk`` as a single-cycle path of 8.68 ns. Those paths stay inside the block, so the timing views handed over do not contain them, and the chip must hold the skew between the two clock ports to 100 ps at every corner. The block's constraints add those 100 ps to the setup and hold uncertainty of the paths between the clocks, so the block's sign-off already covers any skew within that bound.

Resets
------

``core_rst_n`` and ``axil_rst_n`` are asserted asynchronously and each must stay low for at least 4 ``core_clk`` cycles, with the clocks running. Either may be asserted alone. The interface document, section Resets, gives what each does.

Test
----

Drive ``test_mode`` and ``scan_en`` low in functional operation. In the shift mode both are high, and ``scan_in[6:0]`` and ``scan_out[6:0]`` carry the ``core_clk`` chains and ``scan_in[7]`` and ``scan_out[7]`` the ``axil_clk`` chain.

Port budgets
------------

The block meets these external delays, counted from the mean clock arrival at its port registers. Every input is taken as driven by an ``sg13g2_buf_4`` and every output loaded with 20 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``afe_*``
     - ``core_clk``
     - 3.5 ns
     - 3.5 ns
   * - ``s_map_*``, ``m_img_*``
     - ``core_clk``
     - 4.7 ns
     - 4.7 ns
   * - ``gate_*``
     - ``core_clk``
     -
     - 3.9 ns
   * - ``s_axil_*``, ``irq``
     - ``axil_clk``
     - 7.8 ns
     - 7.8 ns

AFE and gate-driver pins
------------------------

The AFE pins stand at the notch corner. ``afe_valid``, ``afe_convert``, the sample count and lanes 1 and 0 run down the notch's left side on Metal3, and lanes 2 and 3 run along its top side on Metal4. The gate strobes leave on Metal3 down the left edge. The table gives each pin's centre in block coordinates, numbered from the top down a side and from the left along a top side. The interface document, section Ports, gives what each pin carries.

The table is generated from the frozen database by ``python3 scripts/pin_table.py write build/flow/final.odb``, so do not edit it by hand. ``python3 scripts/pin_table.py check DATABASE`` compares a database with the table, and ``check FIRST SECOND`` compares two databases with each other, for example the frozen and the ECO database. Either fails on any difference in edge, order, layer or position. ``flow/views.sh`` runs the first form on the database whose views it writes, so a set of views is never written for a database whose AFE or gate-driver pins have moved.

.. pin table begin, written by scripts/pin_table.py from build/flow/final.odb

.. list-table::
   :header-rows: 1

   * - Edge
     - Order
     - Pin
     - Layer
     - x (um)
     - y (um)
   * - Notch, left side
     - 1
     - ``afe_valid``
     - Metal3
     - 1059.82
     - 694.68
   * - Notch, left side
     - 2
     - ``afe_convert``
     - Metal3
     - 1059.82
     - 692.76
   * - Notch, left side
     - 3
     - ``afe_samples[0]``
     - Metal3
     - 1059.82
     - 690.84
   * - Notch, left side
     - 4
     - ``afe_samples[1]``
     - Metal3
     - 1059.82
     - 688.92
   * - Notch, left side
     - 5
     - ``afe_sample[23]``
     - Metal3
     - 1059.82
     - 687.00
   * - Notch, left side
     - 6
     - ``afe_sample[22]``
     - Metal3
     - 1059.82
     - 685.08
   * - Notch, left side
     - 7
     - ``afe_sample[21]``
     - Metal3
     - 1059.82
     - 683.16
   * - Notch, left side
     - 8
     - ``afe_sample[20]``
     - Metal3
     - 1059.82
     - 681.24
   * - Notch, left side
     - 9
     - ``afe_sample[19]``
     - Metal3
     - 1059.82
     - 679.32
   * - Notch, left side
     - 10
     - ``afe_sample[18]``
     - Metal3
     - 1059.82
     - 677.40
   * - Notch, left side
     - 11
     - ``afe_sample[17]``
     - Metal3
     - 1059.82
     - 675.48
   * - Notch, left side
     - 12
     - ``afe_sample[16]``
     - Metal3
     - 1059.82
     - 673.56
   * - Notch, left side
     - 13
     - ``afe_sample[15]``
     - Metal3
     - 1059.82
     - 671.64
   * - Notch, left side
     - 14
     - ``afe_sample[14]``
     - Metal3
     - 1059.82
     - 669.72
   * - Notch, left side
     - 15
     - ``afe_sample[13]``
     - Metal3
     - 1059.82
     - 667.80
   * - Notch, left side
     - 16
     - ``afe_sample[12]``
     - Metal3
     - 1059.82
     - 665.88
   * - Notch, left side
     - 17
     - ``afe_sample[11]``
     - Metal3
     - 1059.82
     - 663.96
   * - Notch, left side
     - 18
     - ``afe_sample[10]``
     - Metal3
     - 1059.82
     - 662.04
   * - Notch, left side
     - 19
     - ``afe_sample[9]``
     - Metal3
     - 1059.82
     - 660.12
   * - Notch, left side
     - 20
     - ``afe_sample[8]``
     - Metal3
     - 1059.82
     - 658.20
   * - Notch, left side
     - 21
     - ``afe_sample[7]``
     - Metal3
     - 1059.82
     - 656.28
   * - Notch, left side
     - 22
     - ``afe_sample[6]``
     - Metal3
     - 1059.82
     - 654.36
   * - Notch, left side
     - 23
     - ``afe_sample[5]``
     - Metal3
     - 1059.82
     - 652.44
   * - Notch, left side
     - 24
     - ``afe_sample[4]``
     - Metal3
     - 1059.82
     - 650.52
   * - Notch, left side
     - 25
     - ``afe_sample[3]``
     - Metal3
     - 1059.82
     - 648.60
   * - Notch, left side
     - 26
     - ``afe_sample[2]``
     - Metal3
     - 1059.82
     - 646.68
   * - Notch, left side
     - 27
     - ``afe_sample[1]``
     - Metal3
     - 1059.82
     - 644.76
   * - Notch, left side
     - 28
     - ``afe_sample[0]``
     - Metal3
     - 1059.82
     - 642.84
   * - Notch, top side
     - 1
     - ``afe_sample[24]``
     - Metal4
     - 1072.32
     - 707.36
   * - Notch, top side
     - 2
     - ``afe_sample[25]``
     - Metal4
     - 1074.24
     - 707.36
   * - Notch, top side
     - 3
     - ``afe_sample[26]``
     - Metal4
     - 1076.16
     - 707.36
   * - Notch, top side
     - 4
     - ``afe_sample[27]``
     - Metal4
     - 1078.08
     - 707.36
   * - Notch, top side
     - 5
     - ``afe_sample[28]``
     - Metal4
     - 1080.00
     - 707.36
   * - Notch, top side
     - 6
     - ``afe_sample[29]``
     - Metal4
     - 1081.92
     - 707.36
   * - Notch, top side
     - 7
     - ``afe_sample[30]``
     - Metal4
     - 1083.84
     - 707.36
   * - Notch, top side
     - 8
     - ``afe_sample[31]``
     - Metal4
     - 1085.76
     - 707.36
   * - Notch, top side
     - 9
     - ``afe_sample[32]``
     - Metal4
     - 1087.68
     - 707.36
   * - Notch, top side
     - 10
     - ``afe_sample[33]``
     - Metal4
     - 1089.60
     - 707.36
   * - Notch, top side
     - 11
     - ``afe_sample[34]``
     - Metal4
     - 1091.52
     - 707.36
   * - Notch, top side
     - 12
     - ``afe_sample[35]``
     - Metal4
     - 1093.44
     - 707.36
   * - Notch, top side
     - 13
     - ``afe_sample[36]``
     - Metal4
     - 1095.36
     - 707.36
   * - Notch, top side
     - 14
     - ``afe_sample[37]``
     - Metal4
     - 1097.28
     - 707.36
   * - Notch, top side
     - 15
     - ``afe_sample[38]``
     - Metal4
     - 1099.20
     - 707.36
   * - Notch, top side
     - 16
     - ``afe_sample[39]``
     - Metal4
     - 1101.12
     - 707.36
   * - Notch, top side
     - 17
     - ``afe_sample[40]``
     - Metal4
     - 1103.04
     - 707.36
   * - Notch, top side
     - 18
     - ``afe_sample[41]``
     - Metal4
     - 1104.96
     - 707.36
   * - Notch, top side
     - 19
     - ``afe_sample[42]``
     - Metal4
     - 1106.88
     - 707.36
   * - Notch, top side
     - 20
     - ``afe_sample[43]``
     - Metal4
     - 1108.80
     - 707.36
   * - Notch, top side
     - 21
     - ``afe_sample[44]``
     - Metal4
     - 1110.72
     - 707.36
   * - Notch, top side
     - 22
     - ``afe_sample[45]``
     - Metal4
     - 1112.64
     - 707.36
   * - Notch, top side
     - 23
     - ``afe_sample[46]``
     - Metal4
     - 1114.56
     - 707.36
   * - Notch, top side
     - 24
     - ``afe_sample[47]``
     - Metal4
     - 1116.48
     - 707.36
   * - Left edge
     - 1
     - ``gate_start``
     - Metal3
     - 0.50
     - 359.10
   * - Left edge
     - 2
     - ``gate_shift``
     - Metal3
     - 0.50
     - 357.18
   * - Left edge
     - 3
     - ``gate_group_en[0]``
     - Metal3
     - 0.50
     - 355.26
   * - Left edge
     - 4
     - ``gate_group_en[1]``
     - Metal3
     - 0.50
     - 353.34
   * - Left edge
     - 5
     - ``gate_group_en[2]``
     - Metal3
     - 0.50
     - 351.42
   * - Left edge
     - 6
     - ``gate_group_en[3]``
     - Metal3
     - 0.50
     - 349.50
   * - Left edge
     - 7
     - ``gate_settle_ext``
     - Metal3
     - 0.50
     - 347.58

.. pin table end

Kit update
----------

The block is delivered twice, as the frozen database built with the installed kit and as the ECO database that takes the foundry's late release. The release bans ``sg13g2_buf_1``, ``sg13g2_inv_1``, the delay cells ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1`` and ``sg13g2_dlygate4sd3_1``, and ``sg13g2_a22oi_1``, and raises the wire capacitance per unit length by 12% on Metal2 to Metal5. ``make kit`` applies it by script (``eco/kit_update.py``) to a copy of the installed kit in ``build/kit``: the three standard-cell Liberty files with the banned cells marked ``dont_use``, the platform's don't-use list, the flow's layer RC and the extraction rules. Resistance, vias, the other layers, the LEFs, the GDS and the SRAM views are the installed kit's. Time and extract the ECO database with that copy, and the frozen database with the installed kit.

The ECO changes standard cells and their routes only. The outline, the pins and their order, the macros and the supply grid are those of the frozen database, so the LEF of either database serves the chip's floorplan. The ECO database holds no banned cell.

Area recovery
-------------

A third database, the area-recovered database (``make area_eco``, ``build/area/``), starts from the ECO database and lets one tie cell hold up to 8 loads of the same constant within 50 um (specification, section Area recovery). In release 1.2.2 it removes 4,538 tie cells and moves 3 ties next to loads that no tie with room reached within 50 um, one of them on an SRAM's BIST clock pin; it changes no other cell, place or clock net. Only the tie nets that gained loads or moved are routed again. It takes the updated kit like the ECO database, holds no banned cell, and keeps the outline, the pins, their order, the macros, the clock tree (but for the moved BIST clock tie) and the supply grid, so its LEF equals the others'. Time and extract it with the updated kit.

A fourth database, the rebuilt-tree database (``make clock_eco``, ``build/clock/``), starts from the area-recovered database and builds both clock trees again for power (specification, section Clock power). It removes every clock-tree buffer and dummy load, builds trees of ``sg13g2_buf_8`` and ``sg13g2_buf_4`` with ``sg13g2_buf_2`` delays in front of single clock pins and a few ``sg13g2_buf_16`` where extraction found a tree buffer slow, hangs the macros at their lead again, adds hold buffers where the new tree needs them and removes the released ones that it leaves spare, and routes the changed nets again. The clock gates, the registers, the macros and every other cell stay where they were. It takes the updated kit, holds no banned cell, and keeps the outline, the pins, their order, the macros and the supply grid, so its LEF equals the others'. Its insertion delays differ from the other databases', so take them from its own model SDC headers: for release 1.2.2 (run record r27), ``core_clk`` 2.223, 1.369 and 0.888 ns and ``axil_clk`` 2.267, 1.409 and 0.948 ns at the slow, typical and fast corners. Its macro clock pins lead the registers by 0.483 to 0.670 ns at the slow corner (the clock-tree check), and its register skew there is 0.39 ns (sign-off). Time and extract it with the updated kit.

Spare cells and metal-only changes
----------------------------------

The two databases of this section are not part of the current release. ``make signoff`` does not build them, and they were last built at commit 7071f40, on the RTL before the control-reset change (interface, section Resets). Build both again from the current rebuilt-tree database before you take a metal-only change, and write ``eco/metal/emptied_ties.txt`` again for that base.

A fifth database, the spare-cell base (``make spare_eco``, ``build/spare/``), is the rebuilt-tree database with spare groups in free row sites (specification, section Spare cells). Each group holds two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, two ``sg13g2_inv_2``, one ``sg13g2_mux2_1``, one ``sg13g2_a21oi_1``, one ``sg13g2_o21ai_1``, three ``sg13g2_buf_2``, two ``sg13g2_sdfrbpq_1`` and one ``sg13g2_antennanp``, with every input tied low by the group's own ``sg13g2_tielo`` cells and every output open. No released cell moves, and only the tie nets are new wiring, so its LEF and pins equal the rebuilt-tree database's. The spares are named ``spare_gNN_KIND_K`` and their ties ``spare_gNN_tie_K``, and ``build/spare/spare_groups.tsv`` gives each group's centre. Its timing and power stay within a few ps and uW of the rebuilt-tree database, so its views replace that database's views one for one.

A sixth database, the metal-change database (``make metal_eco``, ``build/metal/``), carries revision 1.3 of the register file (interface, section Revision 1.3) on that base. It changes only the wiring on Metal1 to Metal5 and the vias between them: every cell, fill cell and TopMetal shape is the base's, so a chip that has taped out with the spare base can take it as a metal-only mask change. Take a later change the same way:

#. Write the RTL change as a patch in ``eco/metal/`` and the testbench change beside it, and list both in the Makefile's ``METAL_PATCHES``. ``make metal_sources`` applies them to copies in ``build/metal/src`` and writes the patched design description.
#. ``make metal_eco`` synthesizes the patched RTL, maps the changed registers' cones onto the nearest spares (``eco/metal_map.py``, report ``build/metal/reports/metal_patch.tsv``), routes the changed nets and writes the GDS. ``make metal_ties`` writes the ties that the change empties to ``eco/metal/emptied_ties.txt``, which the tie check accepts by name.
#. ``make spare_views metal_views`` writes both databases' views with the updated kit (``build/spare/views/`` and ``build/metal/views/``). The metal database has its own scan chain description, ``build/metal/scan_chains.txt``, because each used flop joins a chain.
#. ``make signoff_metal checks_metal metal_targets`` judge it against the spare base.

On the metal database, AFE_READY is set by the quiet wait that follows every power-up and core reset, about AFE_QUIET + 3 core cycles after the reset ends. Software that enables IRQ_ENABLE bit 5 at boot therefore sees an interrupt then. Clear AFE_READY before you enable it.

Hand-off views
--------------

Each database is handed over as GDS, LEF, Liberty, netlist, SPEF and SDC. ``make views`` writes the views of the four databases that ``make signoff`` builds. ``make frozen_views`` alone writes those of the frozen database to ``build/flow/views/``, ``make eco_views`` alone those of the ECO database to ``build/eco/views/``, ``make area_views`` alone those of the area-recovered database to ``build/area/views/``, and ``make clock_views`` alone those of the rebuilt-tree database to ``build/clock/views/``. The last three are written with the updated kit, whose standard-cell Liberty and extraction rules replace the installed kit's (``flow/views.sh`` with ``BUILD_DIR``, ``KIT_DIR`` and ``VIEWS_DIR`` set). Every set takes the LEFs and the SRAM views from the installed kit.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Used for
   * - ``fpr_engine.gds``
     - Copy of the database's layout. Release 1.2.2's layout breaks the kit's cumulative antenna rule on one SRAM input once the macro's own metal and gates are counted (``u_leakage/u_ram_0.u_macro/A_DIN[18]``, 222 on Metal4 against 200); the chip's antenna check with the macros' contents shows it. The current flow's frozen and ECO layouts pass that check and sign-off (run record r29), but no release holds them yet (specification, section Antennas).
     - DRC and LVS of the chip
   * - ``fpr_engine.lef``
     - Abstract with the die's bounding box, signal pins on Metal2 to Metal5 and the supply pins on TopMetal1. The L is obstructed from Metal1 to TopMetal1, and OVERLAP shapes give its outline. The notch and TopMetal2 are left to the chip. ``core_clk`` and ``axil_clk`` are ``USE CLOCK``. Every input carries the gate area and every output the diffusion area of the cell pins on its net, from the kit's cell LEF.
     - Placement, routing and antenna checks
   * - ``fpr_engine_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing models at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C, each written in a session with one corner loaded.
     - Top-level timing
   * - ``fpr_engine_model_slow.sdc``, ``_typ.sdc``, ``_fast.sdc``
     - Constraints for the timing model of the same corner, with the port budgets against the clock ports.
     - Top-level timing
   * - ``fpr_engine.v``
     - Final netlist without fill cells and without supply pins. The antenna diodes are kept.
     - Flat timing, LVS
   * - ``fpr_engine_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - OpenRCX extraction with the kit's nominal rules (the updated rules for the ECO database), scaled by 1.12 and 0.88 for the slow and fast corners.
     - Flat timing
   * - ``fpr_engine.sdc``
     - Functional constraints as timed with the clock trees built. The port budgets are tied to an internal register clock pin (``-reference_pin``).
     - Flat timing

Place and route the chip with the LEF, time it with the Liberty models and the model SDC of each corner, time it flat with the netlist, the SPEF and the netlist SDC, and run DRC and LVS with the GDS. Check the ECO, area-recovered and rebuilt-tree sets in the same way as the frozen one. Their LEF pins and the pin table above must not change.

The netlist SDC serves the netlist alone, because its reference pins do not exist in the models. The models' arcs start at the clock ports, so they contain the clock tree's insertion delay. Each model SDC therefore gives the budgets with a plain ``-clock`` and moves them by the mean clock arrival at the registers at its corner, with the port driving cells in place. An input delay grows and an output delay shrinks by that amount, and the reset bounds are shortened by it because the models' recovery arcs contain it too. Each model SDC states its insertion delays in its header. For the frozen and the ECO database of release 1.2.2 (``flow/views.sh`` on ``build/flow/final.odb`` and on ``build/eco/final.odb``, run records r25 and r27, whose databases are byte for byte the same) they are as follows, and the area-recovered database's views give the ECO database's figures within a picosecond:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk``, frozen
     - ``axil_clk``, frozen
     - ``core_clk``, ECO
     - ``axil_clk``, ECO
   * - slow
     - 2.044 ns
     - 2.037 ns
     - 2.086 ns
     - 2.051 ns
   * - typ
     - 1.306 ns
     - 1.281 ns
     - 1.331 ns
     - 1.289 ns
   * - fast
     - 0.893 ns
     - 0.872 ns
     - 0.909 ns
     - 0.876 ns

The timing models are written with ideal input drive, because a driving cell would add its delay to every arc and the chip times its own drivers. They carry no OCV derate, since the models are written without the session's derates. The model SDC keeps the block's derates (0.95 early and 1.05 late on cell and net delays), and your timer applies them to each model arc as a whole, insertion delay included. Flat timing of the netlist, SPEF and netlist SDC derates the clock and data paths separately, so it remains the reference check at the chip level.
