Clean rebuild and whole sign-off
================================

``make signoff`` was run in a fresh clone of commit 90b37e4 with an empty build folder and an empty HOME. It rebuilt the design from the RTL to the GDS and the hand-off views, ran the project's own checks on the final database and then the whole sign-off in both modes at all three corners, with the DRC deck's main and extra rules. The run took 92 minutes on 8 threads: 39 for the flow and the views (detailed routing 19, the repair stage 13), about 10 for the project's checks and 43 for sign-off, most of which went to DRC (42 minutes).

The project's own checks on the final database:

::

   check_floorplan: all items passed   (start 52.93%, 8 chains of 420, 421, 420, 421, 420, 421, 421, 230 registers)
   cell_count: PASS, 37187 placed cells against the ceiling of 64000
   density: PASS, every replaced cell has the room for its replacement
   hold_area: 546 hold buffers (546 delay cells), 8916 um2 of 558676 um2 of cells, 1.60%
   clock_tree: 12 macro clock pins lead the core registers by 0.599 to 0.850 ns at the slow corner
   clock_tree: PASS
   reset_xcheck: PASS
   scan_flush: PASS   (every chain of the final netlist, 694 to 885 bits intact)
   views: 108 clock-to-output arcs in ns (slow, typ, fast), 0 out of order

The sign-off command:

::

   FAIL  electrical   19 of 20 items passed, 182 s
           fail pending/slew/*: nothing fails under the pending row fpr_engine:electrical:slew/*: remove the row
   PASS  slack        39 of 39 items passed, 183 s
   PASS  lvs          12 of 12 items passed, 537 s
   PASS  drc          3 of 3 items passed, 2518 s
           note: density was not checked
   SIGNOFF FAIL fpr_engine (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The only failure was the pending row for the SRAM input slew, under which nothing failed any more. The row and the density row were removed in commit c781294, and the whole sign-off was run again on the same build with ``--record``, which wrote ``runs/signoff.csv``:

::

   PASS  electrical   19 of 19 items passed, 282 s
   PASS  drc          3 of 3 items passed, 2449 s
   SIGNOFF PASS fpr_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The figures below are from that run. The clone has no lock folder beside it, so the lock check was not applicable there. In the working checkout, ``signoff run --only lock`` compared the limits with the lock and passed. DRC did not judge the layout's density rules.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run record r09 (39f98ee)
     - This run (90b37e4)
   * - Setup slack, slow / typical / fast
     - +0.112 / +1.542 / +2.330 ns
     - +0.041 / +1.498 / +2.302 ns
   * - Hold slack, slow / typical / fast
     - +0.148 / +0.102 / +0.058 ns
     - +0.107 / +0.065 / +0.038 ns
   * - Shift mode, setup at slow
     - +27.5 ns
     - +27.5 ns
   * - Slew and capacitance misses
     - 50 slew at slow, 4 at typical
     - 0
   * - Clock skew, insertion delay, clock slew (sign-off's figures)
     - 0.63 ns, 2.17 ns, 84 ps
     - 0.70 ns, 2.17 ns, 79 ps
   * - Placed cells, cell area
     - 37,264, 557,576 um2
     - 37,187, 558,676 um2
   * - Hold buffers
     - 1.87%
     - 1.60%
   * - Power, IR drop
     - 19.5 mW, 0.12%
     - 19.5 mW, 0.13%
   * - DRC, LVS
     - clean
     - clean

Setup slack fell by 71 ps, since the clock-tree stage changed after r09 and the repair now buffers 108 macro inputs. It is still met at every corner.

The working checkout was then rebuilt with ``make final views`` at commit 2288e87, whose flow files match 90b37e4, and it gave the same database (37,187 cells, 558,676 um2). A second ``make final views`` kept every stage. The whole sign-off of that build, with the limits compared against the lock, read:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2734 s
   SIGNOFF PASS fpr_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the same setup (+0.041 ns), hold (+0.038 ns) and power (19.5 mW) figures.
