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
