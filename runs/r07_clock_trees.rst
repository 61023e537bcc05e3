Clock trees and the macros' early clock
=======================================

The trees use sink clusters of 8 (the kit's fanout limit), a 60 um cluster diameter, a buffer distance of 100 um and ``buf_4``, ``buf_8`` and ``buf_16``. The core tree is deep because of the gated branches: its registers arrive at 2.07 ns on average at the slow corner, from 1.95 to 2.32 ns.

The first tree left the small ``axil_clk`` tree at 1.07 ns, so every path from the register file to the core needed about 1 ns of hold delay: 466 delay cells, 1.43% of the cell area. The tree stage now adds ``buf_4`` stages at the ``axil_clk`` root until the two mean arrivals agree within 50 ps (8 or 9 stages), which left 241 hold buffers. At the fast corner the two trees then differ by 0.09 ns.

Each SRAM's clock pins are taken off the net before the tree is built and hung afterwards on a ``buf_8`` beside the pins, fed from the nearest tree net that switches early enough for a lead of about 0.6 ns. The final database has leads of 0.68 ns at the baselines, 0.41 to 0.47 ns at the line buffers and 0.70 ns at the map cache, and no hold buffer sits on a macro input. A second pass that moved each macro to another net from the measured delay did not converge, because tree levels are about 0.12 ns apart and farther nets add wire, so it was dropped.

The hold-area script first counted only 56 of the 466 hold buffers, because the resizer names them inside their unit (``u_leakage/hold12``). It now matches the last part of the name and counts every delay cell.
