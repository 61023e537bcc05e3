Quirpon-FPR readout engine: specification
=========================================

The engine is one flat block, ``fpr_engine``, in IHP SG13G2. It sequences the gate lines of a 512 x 768 TFT fingerprint panel, starts the AFE's conversions and turns each row burst into a corrected row of 12-bit pixels at four samples a cycle. This document is the specification: function, arithmetic, pipeline, memories, clocking, floorplan and the sizes and margins derived from them. What is seen at the ports and in the registers is given in the interface document, which is part of it.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - Scan sequencer
     - ``scan_sequencer``
     - Frame and line counters, configuration copy, gate strobes, settle scheduler, interlocks, ``afe_convert``, command copies, initialization after reset
   * - AFE ingress
     - ``afe_ingress``
     - Input register, burst framing, beat and column counters, timeout, quiet wait, drop count, prefetch of map and baseline words
   * - Correction lanes
     - ``correction_lane`` (four)
     - Accumulator, dark and baseline subtraction, gain multiply
   * - Leakage estimator
     - ``leakage_estimator``
     - Baseline store and refine, column filter, reference decision, sign-error weight adaptation, per-lane weight copies
   * - Map cache
     - ``map_cache``
     - Map-stream slave, four-row ring, read port to the lanes
   * - Line assembler
     - ``line_assembler``
     - Line buffers, image-stream master
   * - Register file
     - ``register_file``
     - AXI4-Lite slave, configuration, status, interrupt, on ``axil_clk``
   * - Wrappers
     - ``sram_2p_512x32``, ``sram_2p_256x32``, ``sram_1p_256x48``, ``clock_gate``, ``reset_sync``
     - The only places where kit cells are instantiated

Arithmetic
----------

Every value below is an integer. ``>>>`` is an arithmetic right shift, sat16 clamps to -32768 to 32767 and round(v, s) is (v + 2^(s-1)) >>> s for s > 0 and v for s = 0.

For column c of an image line with N = 2^n samples s_0 to s_(N-1):

.. list-table::
   :header-rows: 1

   * - Step
     - Value
     - Range
   * - Sum
     - S = s_0 + ... + s_(N-1)
     - 0 to 32,760
   * - Scaled
     - A = S << (3 - n), in 1/8 LSB
     - 0 to 32,760
   * - Offset removed
     - x = sat16(A - 8 dark(c) - applied baseline(c))
     - 16-bit signed
   * - Gain
     - y = sat16(round(x gain(c), 7)), gain in Q1.7
     - 16-bit signed
   * - Filter
     - f = round(w_1 y(c-1) + ... + w_T y(c-T), 10), y of columns below 0 taken as 0
     - signed
   * - Corrected
     - o = sat16(y - f)
     - 16-bit signed
   * - Pixel
     - p = (o + 4) >>> 3, clamped to 0 to 4095
     - 12-bit unsigned

The weights w_1 to w_T are 10-bit signed, in units of 1/1024. T is FILTER_TAPS.

Reference decision
~~~~~~~~~~~~~~~~~~

For an image line that was not closed by a timeout, e_j = o(508 + j) for j = 0 to 3. The line is over threshold when |e_j| > REF_THRESHOLD for any j. The pulse on ``gate_settle_ext`` and the extension of the next image line both need EXT_EN and BASELINE_READY.

Weight adaptation
~~~~~~~~~~~~~~~~~

After such a line, with ADAPT_EN and BASELINE_READY set, every weight is updated before the next line's first beat:

   w_k = sat10(w_k + round(sign(e_0) y(508 - k) + sign(e_1) y(509 - k) + sign(e_2) y(510 - k) + sign(e_3) y(511 - k), MU))

sign is -1, 0 or +1, sat10 clamps to -512 to 511, and MU is taken from the register. The rounding keeps noise around zero from drifting the weights, where a plain shift turns -1 into -1 and +1 into 0. LOAD_WEIGHTS replaces the update of its line.

Baselines
~~~~~~~~~

Each column has two 16-bit signed baselines in 1/8 LSB, the applied copy and the refining copy, chosen by COPY_SELECT. A gate-off line with N = 2^n samples refines every column:

   L = S << (3 - n)

   b_new = sat16(b_src + round(L - b_src, BASE_SHIFT))

b_src is the refining copy, except on the first gate-off line after a swap, where it is the applied copy (the newest estimate). At a frame start the copies are swapped if a gate-off line has completed since the last swap. The first swap sets BASELINE_READY. A gate-off line closed by a timeout does not write its missing columns and does not count as completed.

After a core reset both copies are cleared to 0 before the first line.

Pipeline and reference budget
-----------------------------

The map and baseline words of a column group are prefetched, since their addresses follow the column counter. Cycles count from the clock edge that samples the reference column's last sample at the pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - 1
     - Input register
   * - 2
     - Accumulator holds S
   * - 3
     - x
   * - 4
     - Gain partial products, compressed
   * - 5
     - y
   * - 6
     - Filter products of all taps, compressed
   * - 7
     - o, pixel and the reference results
   * - 8
     - Reference compare, any lane over threshold
   * - 9
     - Decision at the sequencer
   * - 10
     - ``gate_settle_ext`` output register

Ten edges leave two of the twelve allowed cycles for retiming. The weight update is not on this path.
