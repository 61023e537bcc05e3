SRAM inputs at antenna risk, and buffers beside slow SRAM inputs
=================================================================

Run record r28 left the frozen database with one SRAM input over the kit's antenna rule in the GDS and ten SRAM data inputs over their slew limit at sign-off. This record finds the cause of each, gives the frozen flow a step against each, and rebuilds the frozen database. All runs are in the working build at 8 threads, from the tree stage's database of run r28a (unchanged inputs).

Why ``check_antennas`` passed the net that the GDS fails
--------------------------------------------------------

``check_antennas -net u_map_cache/net10553 -verbose`` on run r28a's final database gives ``u_map_cache/u_ram_0.u_macro/A_DIN[28]`` a cumulative ratio of 193.31 on Metal3 against a required 200, and a required ratio of 54,444 from Metal4 on, where the diode joins. So it already counts a diode only from the layer that joins it, as the stricter copy of the kit's deck does. The GDS check reads 214.0 for that gate: Metal1 and Metal2 carry 30.1 in the GDS against 9.45 in ``check_antennas``, and the difference, 20.7, is about the pin's own wire inside the macro (its LEF gives 3.9091 um2 of partial Metal2, 19.5 of ratio), which ``check_antennas`` leaves out.

The flow therefore reads every SRAM input's ratios from ``check_antennas -net NET -verbose`` and counts an input as at risk when, on a layer that no diode or driver protects, its cumulative ratio comes within 90 of the required ratio (``macro_antenna_risks`` in ``flow/diodes.tcl``; specification, section Antennas). The scan of all 584 SRAM inputs of the database, one net at a time, took 8.4 s. On run r28a's final database, the bad input for this rule, it found exactly one input at risk, ``A_DIN[28]`` at 193.3, the one that the GDS check fails; the next highest ratio on an unprotected layer was 61.7 (``u_leakage/u_ram_1.u_macro/B_MEN``, Metal3).

``mend_macro_antennas`` gives each input at risk a further diode beside its pin, legalized with every other cell locked, destroys its net's wires and routes it again, for up to three rounds. On run r28a's final database (fill removed), one round added one diode and routed one net again in about 10 minutes on 3 threads; the next scan found no input at risk. The GDS of that database, streamed with ``flow/stream.py``, passed ``scripts/antenna_gds.sh`` (no item in 31 rules, 4 threads).

Why the SRAM data inputs were slow
----------------------------------

``u_leakage/net9426`` of run r28a drives ``A_DIN[10]`` and ``A_DIN[26]`` of ``u_leakage/u_ram_1.u_macro``, 413 um apart on its top edge, from a ``buf_16`` at (1811, 1026) below the macro. In the final DEF its route is 2,371 um (Metal2 237, Metal3 976, Metal4 441, Metal5 718): west below the macro past its end, up and across to ``A_DIN[10]``, then up past the upper macro, east along its top, down past its east end and back west along the channel to ``A_DIN[26]``. After the routing stage, the estimator's data nets to that macro were 1,000 to 1,420 um long. The channel between the pair (x 1368 to 2071 um, rows from 1195.4 to 1245.4 um) holds 919 cells, 45.8% of its area, before routing and 1,284 cells (254 of them diodes), 56.3%, in run r28a's final database (instance counts from ``7_cts.odb`` and ``final.odb``). Its rows are not full; its routing is. A global route of the routed database's nets from scratch (wires removed), once with the stage's layer adjustments and once with an adjustment of 0.05 on Metal2 to Metal5 over the channel, shortened some of those nets and lengthened others (guide lengths of the 89 nets of the estimator's data and masks: 61,959 against 60,868 um in all), so a lower adjustment there was not taken up.

Run r29a: a buffer at the middle of a net's SRAM inputs
-------------------------------------------------------

The flow of this record's first version: ``mend_macro_antennas`` after the antenna repairs of the routing stage and of every routing of changed nets, and in each repair round, for each SRAM input over 0.45 ns of slew at the slow corner whose driver stands more than 60 um from the middle of its net's SRAM inputs, a ``buf_8`` at that middle, just outside the halo, with the inputs and their diodes as loads. It was not committed; its figures are kept here because they led to the second version.

- Routing stage: 2,258 s. ``mend_macro_antennas`` found 4 SRAM inputs at risk after the detailed route (``u_leakage/u_ram_1`` ``A_DIN[5]`` 132.8 on Metal3 and ``A_DIN[22]`` 167.7 on Metal4, ``u_map_cache/u_ram_0`` ``A_DIN[24]`` 161.5 and ``A_DIN[28]`` 193.3 on Metal3), added 4 diodes, routed 4 nets again and then found none. The repair's routings found none at risk.
- Repair rounds (slew and capacitance misses on extraction, every corner): 31 and 9, then 18 and 0, then 7 and 0, and 6 and 0 after the third round. The rounds put 78, 8 and 0 buffers at the middle of SRAM inputs, and 36, 19 and 1 beside drivers and macro outputs. In round 2 the worst input, ``u_leakage/u_ram_1.u_macro/A_DIN[21]`` (1.40 ns), was on a net that round 1 had not treated and had routed again, 2,350 um long; and ``B_DIN[5]`` and ``B_DIN[21]`` took 1,796 um of route from a middle buffer in the channel at (1675, 1221), 400 um from them: the router took the buffer's own net round the pair as well.
- Final database: 37,369 cells, 8 macros, 578 diodes.
- GDS antenna check of the frozen database (``make checks_frozen``): PASS, no item in 31 rules; the deck ran 1,371 s on 4 threads.
- Sign-off of the frozen database (stopped in DRC, after LVS): every section up to LVS passed except ``electrical``: 3 SRAM data inputs over the slew limit at slow and at typical, 6 at fast, the worst ``u_leakage/u_ram_1.u_macro/A_DIN[10]`` at 0.6975 ns against 0.5952 (slow), 0.5939 against 0.476 (typical) and 0.5006 against 0.38 (fast). The repair's own last extraction had listed the same pins only at fast, since the repair does not time the typical corner, and its slow-corner slews read lower than sign-off's.
- The ECO stages that followed were stopped in the kit-update repair, for the second version.

The second version, in this record's commit
-------------------------------------------

- Each group of a slow net's SRAM inputs (inputs whose points outside the halo lie within 60 um of one another) that stands more than 60 um from the driver gets its own ``buf_8`` beside the group, so that no buffer's net to its SRAM inputs crosses the channel (specification, section Slow SRAM inputs).
- An SRAM input is driven again when its slew exceeds 0.35 ns at any corner that the repair loads, in place of 0.45 ns at slow, since the fast corner's limit on these pins is 0.38 ns.
- The frozen repair runs up to four rounds instead of three.

Run r29b: the second version
----------------------------

The frozen repair of commit 272ac07 from run r29a's routed database (``8_route.odb``, whose inputs this commit does not change), then the final database, its sign-off and the project's checks (``make signoff_frozen checks_frozen``), and the ECO stages after it.

- Repair rounds (slew and capacitance misses on extraction, every corner the repair loads):

  ::

     repair: round 1, before: setup 0.141 ns, hold 0.053 ns, 31 slew and 9 capacitance misses
     repair: 63 buffers added beside drivers and macro outputs, 155 near SRAM inputs
     repair: round 2, before: setup 0.148 ns, hold 0.044 ns, 14 slew and 1 capacitance misses
     repair: 22 buffers added beside drivers and macro outputs, 22 near SRAM inputs
     repair: round 3, before: setup 0.149 ns, hold 0.055 ns, 0 slew and 0 capacitance misses
     repair: after making room, pass 1: setup 0.149 ns, hold 0.055 ns, 0 slew and 0 capacitance misses

  Round 2's misses were on inputs that round 1 had not treated and had routed again (``u_leakage/u_ram_0`` data, ``u_leakage/u_ram_1`` ``A_ADDR[2]``, ``B_ADDR[2]``, the enables); round 2 treated them and round 3 began with none, so the fourth round was not used. The 177 buffers beside SRAM input groups were legalized 17.2 to 83.5 um from their nearest input (median 30.9 um). The rounds routed 915, 425 and 4 nets again; ``mend_macro_antennas`` found no SRAM input at risk after any of them.
- Final database: 37,452 cells, 8 macros, 553 diodes (``final`` stage's count).
- GDS antenna check of the frozen database: PASS, no item in 31 rules; the deck ran 950 s on 4 threads.
- Sign-off of the frozen database (``make signoff_frozen``): SIGNOFF PASS, 29 sections passed (``electrical`` 19 of 19, with no slew, capacitance or fanout miss), DRC 4,417 s. Setup slack +0.149 ns and hold slack +0.055 ns (sign-off's figures in ``runs/signoff.csv``, row ``fpr_engine``), 564,694 um2 of cells, 19.395 mW at the workload.
- Kit-update ECO on this frozen database (``make eco``): the ban step replaced every banned instance (1,336 added, 556 removed, 6,212 resized); the repair's first round began with 1 slew miss, put 9 buffers beside SRAM input groups and 8 beside drivers, found no SRAM input at risk after its routing, and its second round began with no miss (setup +0.240 ns, hold +0.023 ns on extraction). Final ECO database: 38,499 cells, 599 diodes. GDS antenna check of the ECO database: PASS, no item in 31 rules. Its sign-off (``make signoff_eco``): SIGNOFF PASS, 30 sections passed, setup +0.209 ns and hold +0.023 ns, 581,970 um2 of cells, 19.831 mW (``runs/signoff.csv``, row ``fpr_engine_eco``).
- Area recovery on this ECO database (``make area_ties``): stopped with an error of its own placement check, ``u_map_cache/u_ram_1.u_macro_3854 lands 51.185 um from u_map_cache/u_ram_1.u_macro/A_BM[24], beyond the bound`` (the tie rule's 50 um). The area-recovered and rebuilt-tree databases were therefore not built on this layout, and no fix was tried.
- Layout pictures: ``runs/layout_frozen.png`` and ``runs/layout_eco.png`` are this run's frozen and ECO databases.

What this leaves
----------------

- The frozen and ECO databases of this commit pass sign-off and the GDS antenna check; the reported net ``u_leakage/u_ram_0.u_macro/A_DIN[18]`` has no item on either.
- The area recovery stops on one tie 1.185 um beyond its bound on this layout, so the area-recovered and rebuilt-tree databases, and ``make signoff`` as a whole, do not pass at this commit.
- The allowance of 90 for an SRAM's own wire is taken from the statement that such wire takes up to 41% of the limit (82); it was compared with the GDS on one net only (20.7 there).
