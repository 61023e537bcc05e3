Rebuilt tree: where the hold buffers come from, and the one-corner hold check
=============================================================================

The first build of release 1.2.1 (commit 67cfb7a, run record r20) misses two of its targets: 517 hold buffers as ``hold_area`` counted them, against release 1.2's 442, and +0.058 ns of hold at the fast corner, against +0.060 ns. This record finds where the buffers come from, tries four ways of removing the ones that the new tree leaves spare, and checks the fix on r20's own databases before the release run.

What was run
------------

- **Classification.** A scratch OpenROAD script read r20's rebuilt-tree database (the working checkout's ``build/clock``, whose DEFs equal run r20's up to the spread listed in r19) and listed, for each hold buffer that the stage's changes name as added for hold, its driver and loads; a second script read the same database with the stage's last extraction at both corners and gave, for every hold buffer, the worst hold and setup slack through its output at each corner.
- **Removal trials.** Four runs of the clock-tree ECO from scratch folders at 8 threads on the working checkout's area-recovered database, each removing spare released hold buffers in round 2 in a different way (below), and three short sessions on the stage's round-1 database to find why the trials stopped.
- **Split step.** ``eco/clock_spare.tcl`` ran at 6 threads on r20's last round database (``2_repair_4``, extracted again to give the typical corner's SPEF). The database it wrote was then taken through ``flow/final.tcl``, ``hold_area`` and sign-off's timing checks alone (``signoff run signoff/fpr_engine_clock.toml --only timing``).
- **Rounds with the one-corner check.** The clock-tree ECO of commit d2d8049 (``eco/clock.tcl`` then ``eco/clock_spare.tcl``) ran from a scratch folder at 8 threads on the working checkout's area-recovered database.

Where the hold buffers come from
--------------------------------

``hold_area`` counted 517 buffers named ``hold<N>``: the 269 of the area-recovered database and 248 that the stage's repair added. It did not count the stage's own 4 mends (``hold_slow_<N>``), so the database held 521. The check now counts them.

Of the 249 added buffers that the classification traced (two names did not resolve in the scratch script), 97 start a chain at an input port (72 on ``s_map_tdata``, 10 on ``s_axil_wdata``, 10 on ``s_axil_awaddr``, 5 on other control and scan ports), 43 continue a chain of released buffers, 69 follow a register output and 40 follow other cells. The input ports' budgets count from the registers' mean clock arrival, so every port path into a register that the new tree clocks after the mean needs that much more delay; this is the same need as in release 1.2, whose stage read the budgets on the estimate, 0.07 to 0.14 ns later.

On the stage's last extraction with both corners loaded, of the 271 hold buffers that the classification did not trace as added (the 269 released ones and the 2 unresolved names), 146 carry at least 0.15 ns of fast-corner hold slack through them, 70 carry 0.10 to 0.15 ns, and 55 less than 0.10 ns. A ``buf_2`` there delays a path by 0.04 to 0.06 ns at the fast corner and 0.10 to 0.17 ns at the slow one. The new tree clocks many of the released buffers' endpoints earlier against their startpoints than the released tree did, and the repair never removes a buffer, so those buffers stay.

The fast-corner miss
--------------------

Run record r20 found that with both corners loaded the input budgets at the fast corner count from a clock arrival 2.9 ps later than with the fast corner alone. ``eco/corner_hold.tcl`` times one corner alone on a round's database and extraction, as sign-off does. On r20's last round database it lists 3 endpoints under +0.062 ns at the fast corner (worst +0.0604 ns) and none under +0.103 ns at the typical one (worst +0.1034 ns); the stage's own last line read +0.060 ns with both corners.

Removal trials
--------------

Each trial removed, in round 2 and on round 1's extraction, every released hold buffer whose hold slack through it less its own delay stayed at least 0.085 ns at the fast corner and 0.20 ns at the slow one.

.. list-table::
   :header-rows: 1

   * - Trial
     - How the buffers went
     - Outcome
   * - x13
     - ``remove_buffers`` inside the router's incremental mode
     - stopped at the first removal: ``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position.``, from the router's handler of the net merge
   * - x14
     - ``remove_buffers`` just before the incremental mode, the cells beside each buffer then put back in place so that the router routes their nets again
     - 123 removed, then ``Signal 11 received`` after ``repair: 569 nets to route again``, in the round's incremental route
   * - x15
     - loads moved pin by pin onto the input net inside the incremental mode, buffer and output net deleted, input net renamed so that the round's reread extraction leaves it to the estimate
     - 120 removed, then signal 11 in ``RepairDesign::repairDriver``: the resizer's list of drivers still held a removed pin
   * - x16
     - as x15, with the resizer's list renewed (``remove_buffers`` on a macro, which removes nothing and renews the list)
     - got through the round's repairs (238 hold buffers added), then signal 11 after ``repair: 569 nets to route again``
   * - short sessions
     - x14's and x16's ways on the stage's round-1 database, each in a session of its own whose router had routed nothing yet
     - no stop and no crash: x14's way through the hold repair and the incremental global route, x16's through the electrical, setup and hold repairs and the incremental global route (no detailed route was run in either)

In a fresh session the router holds no routes of earlier rounds, and every way ran; in the stage's session, after round 1's routes, none did. A search through a pin (``find_timing_paths -through``) also leaves the pin constrained, and the resizer then refuses to remove a buffer there (``RSZ-0097``), so the slack through each buffer is read from the pin's own paths once its required times are updated.

The split step
--------------

The stage now ends its rounds by writing ``3_rounds.odb`` with its extraction and changes, and ``eco/clock_spare.tcl`` removes the spare buffers in a session of its own with ``remove_buffers``, before the router starts, then marks the merged nets, routes, extracts and checks as the rounds do. On r20's last round database:

::

   eco: corner_hold: fast: 3 endpoints under 0.062 ns of hold, worst 0.0604 ns
   eco: corner_hold: typ: 0 endpoints under 0.103 ns of hold, worst 0.1034 ns
   eco: 124 of 269 released hold buffers spare and removed
   eco: the nets of 163 cells beside removed hold buffers marked for the router
   repair: 87 nets to route again
   eco: corner_hold: fast: 6 endpoints under 0.062 ns of hold, worst 0.0538 ns
   eco: corner_hold: typ: 1 endpoints under 0.103 ns of hold, worst 0.0976 ns
   eco: spare hold buffers, after 4_spare_1: setup 0.574 ns, hold 0.054 ns (slow 0.165 ns), core_clk skew 0.406 ns, macro leads 0.465 to 0.603 ns, 7 one-corner hold ends, 8 misses
   eco: 3 endpoints under their one-corner hold floor delayed, 0 left for their setup or the repair
   eco: hold: 8 added, 0 removed, 0 resized, 0 moved
   eco: corner_hold: fast: 0 endpoints under 0.062 ns of hold, worst 0.0623 ns
   eco: corner_hold: typ: 0 endpoints under 0.103 ns of hold, worst 0.1039 ns
   eco: spare hold buffers, after 4_spare_2: setup 0.577 ns, hold 0.062 ns (slow 0.165 ns), core_clk skew 0.406 ns, macro leads 0.465 to 0.603 ns, 0 one-corner hold ends, 0 misses

Sign-off's timing checks on that database, after ``flow/final.tcl``: setup +0.577 ns; hold +0.165, +0.104 and +0.062 ns at slow, typical and fast; all eight timing checks passed. ``hold_area``: 404 hold buffers, 3,665 um2, 0.71% of the cell area. The other checks of sign-off were not run on it.

Rounds with the one-corner check
--------------------------------

With commit d2d8049 the rounds time the fast and typical corners alone after each extraction from round 2 on and mend what they find. From the working checkout's area-recovered database:

::

   eco: hold: 238 added, 0 removed, 0 resized, 0 moved
   eco: corner_hold: fast: 15 endpoints under 0.062 ns of hold, worst 0.0519 ns
   eco: corner_hold: typ: 0 endpoints under 0.103 ns of hold, worst 0.1030 ns
   eco: round 3, before: setup 0.582 ns, hold 0.055 ns (slow 0.157 ns), core_clk skew 0.421 ns, macro leads 0.465 to 0.603 ns, 15 one-corner hold ends, 17 misses
   eco: 6 endpoints under their one-corner hold floor delayed, 0 left for their setup or the repair
   eco: hold: 17 added, 0 removed, 0 resized, 0 moved
   eco: corner_hold: fast: 1 endpoints under 0.062 ns of hold, worst 0.0606 ns
   eco: hold: 1 added, 0 removed, 0 resized, 0 moved
   eco: corner_hold: fast: 0 endpoints under 0.062 ns of hold, worst 0.0621 ns
   eco: corner_hold: typ: 0 endpoints under 0.103 ns of hold, worst 0.1035 ns
   eco: round 5, before: setup 0.582 ns, hold 0.060 ns (slow 0.163 ns), core_clk skew 0.401 ns, macro leads 0.465 to 0.602 ns, 0 one-corner hold ends, 0 misses

The rounds end after four routes, as in r20. The split step then removes 124 of the 269 released buffers, finds 2 fast-corner endpoints under the floor (worst +0.0577 ns), mends them with 4 buffers and ends with setup 0.575 ns, hold 0.062 ns at both corners (slow 0.165 ns), +0.0621 ns at the fast corner alone, +0.1040 ns at the typical corner alone, register skew 0.405 ns and macro leads 0.465 to 0.603 ns. Its changes hold 260 hold buffers added and 124 removed, 405 in all with the 269 released ones. The release run (run record r22) ran this commit from a clean clone.

Checks of the step
------------------

The one-corner check was called, in a scratch session, on a stage that has no database: its sessions failed and the call stopped with an error (``child process exited abnormally``), as a stage run would. Its guard against a cut-short endpoint list (the list's last line must give the count) was tried in another scratch session, in which a stand-in for the two sessions wrote each corner's log and a list of two endpoints without its last line: the call stopped with ``eco: cut: the fast-corner hold list is cut short``.
