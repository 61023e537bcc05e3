Spare-cell base: placement, tie sharing and the wiring it disturbs
===================================================================

This record covers the development of the spare-cell base (``make spare_eco``, specification, section Spare cells) on the rebuilt-tree database of release 1.2.1, as it stands in the working checkout's build folder (its DEF equals run r22's). Each trial ran ``eco/spare.tcl`` at 8 threads from a scratch build folder, then ``flow/final.tcl``, the stream, the views and the whole sign-off of ``signoff/fpr_engine_spare.toml``.

Tie sharing
-----------

The first placement put every cell of a group at its centre and let the detailed placer legalize them, with every released cell locked. The placer moved spares up to 88 um, and groups spread over up to 88 x 57 um. With each tie taking the 8 nearest free pins in turn, 63 loads on 16 ties lay beyond the tie rule's 50 um, the worst 99.1 um (``spare_g11_tie_3`` to ``spare_g11_flop_1/CLK``).

The stage now packs each group itself. It takes the cells one at a time, nearest first, into free sites round the centre, with the ties spread among them, and moves a group whose cells would spread beyond 30 um to a point on a ring up to 100 um away (``eco/spare_place.py``). Each pin takes the nearest tie of its group that has room, after every tie has taken its single nearest pin. With four ties a group (32 places for 32 pins) the farthest pin was 51.7 um from its tie, so a group has five. A later trial without the first pass left 4 ties with no load, which ``tie_rule`` failed (``spare_g34_tie_3 holds no load``).

The tie nets first took their tie's name. OpenSTA then read a SPEF node of such a net as a pin of the tie (``[WARNING STA-1652] ... pin spare_g16_tie_2:18 not found``) and dropped its parasitics, so the nets are named ``spare_gNN_low_K``.

Wiring that the spares disturb
------------------------------

The router must reach every spare pin. Where a pin lies under another net's Metal1 or Via1 shapes, it rips up and reroutes that net, and the first detailed-route iteration reported about 1,400 violations, mostly Metal2 shorts of the new tie routes and Metal1 spacing at the new cells. With the packing alone, 335 other nets changed length and sign-off read the spare base as follows:

.. list-table::
   :header-rows: 1

   * - Figure
     - Rebuilt tree (r22)
     - Packing alone
     - Packing clear of routed Metal1 and Via1
   * - Setup, slow
     - +0.5746 ns
     - +0.5607 ns (-13.9 ps)
     - +0.5791 ns (+4.5 ps)
   * - Hold, fast
     - +0.0625 ns
     - +0.0553 ns (-7.1 ps)
     - +0.0617 ns (-0.8 ps)
   * - Setup, shift, slow
     - +27.8566 ns
     - +27.8520 ns (-4.6 ps)
     - +27.8516 ns (-5.1 ps)
   * - Clock network, total power
     - 4.4476, 15.1659 mW
     - 4.4483, 15.1677 mW
     - 4.4482, 15.1675 mW

The setup loss came from the map stream's ready path (``s_map_tvalid`` to ``u_map_cache/s_map_tready``). Its net ``u_map_cache/net11143`` kept its route, but its load grew from 0.1808 to 0.1883 pF, from new wiring beside it, and the path arrived 27 ps later.

Two fixes were tried:

- **Held wiring.** Every routed net but the tie nets was turned into fixed special shapes (34,034 nets, 522,288 shapes, read from the DEF because OpenROAD's Python API cannot decode a wire's patches), so that the router could route only the tie nets. The router stalled at about 530 violations (473 Metal2 shorts) for twelve iterations and was stopped: many spare pins lie under other nets' Metal2, and no route reaches them without moving that net. This was dropped.
- **Keep-out.** The packing leaves out every site under another net's routed Metal1 or Via1 shapes, widened by the layer's spacing (``eco/spare_place.py``, 406,849 of 689,555 sites free). The router still moves 337 nets, but the paths near the worst slacks kept theirs. Every slack stayed within 6 ps of the rebuilt tree's, and this is the stage's way.

Sign-off asked for one exception. Its frozen check counted the 88 spare flops as added registers of the clock tree and the logic (``fail clock_tree: 88 changes: spare_g00_flop_0 (added)``), so ``spare_g*_flop_*`` is listed under ``except`` with the reason that they are held in reset with every input tied and the output open.

Repeat
------

The stage of commit 7d40674 was run a second time from a scratch folder on the same rebuilt-tree database, at 8 threads. Its final DEF, and its list of spare places, are byte-identical to those of the signed-off run.

Not checked
-----------

The trial runs share the working build folder's rebuilt-tree database, not a clean rebuild. The glitch on the spare tie nets was not simulated; they are held to the same tie rule as the released ties.
