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

Hand-off views
--------------

``make views`` writes the views of the final layout to ``build/flow/views/``, next to the GDS (``build/flow/final.gds``).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``fpr_engine.lef``
     - Abstract with the die's bounding box, signal pins on Metal2 to Metal5 and the supply pins on TopMetal1. The L is obstructed from Metal1 to TopMetal1, and OVERLAP shapes give its outline. The notch and TopMetal2 are left to the chip.
   * - ``fpr_engine_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing models at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C, each written in a session with one corner loaded.
   * - ``fpr_engine.v``
     - Final netlist without fill cells and without supply pins. The antenna diodes are kept.
   * - ``fpr_engine_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - OpenRCX extraction with the kit's nominal rules, scaled by 1.12 and 0.88 for the slow and fast corners.
   * - ``fpr_engine.sdc``
     - Functional constraints as timed with the clock trees built.

The timing models are written with ideal input drive, because a driving cell would add its delay to every arc and the chip times its own drivers. They carry no OCV derate. Their clock-to-output at the slow corner falls between flat timing without derates and with them, so flat timing of the netlist, SDC and SPEF is the safer check at the chip level. The written SDC ties the port budgets to an internal register pin (``-reference_pin``), so it applies to the netlist view and not to the timing models. The abstract marks the clock pins as signal pins and carries no antenna figures.
