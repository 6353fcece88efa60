eco1: mover-error ECO on release 1.2
====================================

The ECO answers requests on a bucket that a mover error stopped (Rawhide-HIX interface, Mover errors). ``make eco1`` applies it to release 1.2's final database (run rel-16) with eco/patch.tcl in two rounds: the answers on a stopped bucket (eco/mover_error.patch) and the register guard that the review of the change added (eco/register_guard.patch, finding EC-2 of Rawhide-HIX design review). The trials below ran on a build folder that holds rel-16's stages. Trial eco1-24's layout is signed off: ``signoff run signoff/hix_eco1.toml --record`` gave SIGNOFF PASS (section Sign-off). It was built in a build folder whose release 1.2 stages were rebuilt by ``make route`` from the committed files, and ``make eco1`` from the committed files of this record's commit; the one-go ``make signoff`` from a clean checkout has not yet been run on it.

Function
--------

Run eco1-func is ``signoff run signoff/hix_eco1.toml --only lock,design,bench,coverage,mutants`` on the patched sources of the last trial: 5 passed. All twelve bench runs pass, with ``mover_error_answer_cycles`` 95 (bound T(9) = 133) and ``mover_error_freed_entry_cycles`` 30. Coverage is 99.23% of lines and 99.18% of branches, and 26 of 30 mutants and 20 of 20 in control logic are caught. The survivors are 3, 9, 11 and 16, as in release 1.2. The protocol models on the patched copy (``make eco1-model``) pass their six checks, among them message-error (1.71 million states, 44 s) and message-error-reset (5.08 million states, 137 s), and each of the twelve counterexample models fails as it should.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - eco1-1
     - One round, incremental global route started before the edits
     - ``global_route -end_incremental`` stopped with signal 11 in ``GlobalRouter::updateDirtyRoutes`` after 8 minutes. Started after the edits, as in every later trial, it runs.
   * - eco1-2
     - One round against the sources with both patches
     - 301 changed registers and 2,376 cells copied, where the answers alone took 678. The synthesis of the changed register file moved the mapping of the tracker's offer logic, whose RTL is the same in both sources, so the planner kept 113 cones above a cut and gave 195 database nets a new function, against 276 and 1,562. Stopped before routing.
   * - eco1-3
     - Two rounds
     - Answers 678 cells added and 117 removed, guard 301 added and 276 removed, 1,876 nets rerouted. Detailed routing took 45 minutes and left 1,591 markers after its eighth pass (29,996 after the first), 1,121 of them in the 10 um bin at (80, 150) um, which the new cells filled to 83% against a mean of 48%. The worst setup slack before repair was -1,072.1 ps at SS and -433.4 ps after the flow's threshold-voltage swaps (below).
   * - eco1-4
     - As eco1-3, with the new and reconnected nets repaired on placement estimates before routing
     - 73 buffers in 20 nets, 1,584 markers. The flow's ECO stage on this layout started at -564.2 ps and reached -160.6 ps after its swaps, and its router was at 987 markers after its fifth pass when it was stopped.
   * - eco1-5
     - Pipelined scan (answers 1,190 cells and 13 registers), new cells moved out of bins fuller than 72%
     - The repair upsized a start buffer, which then overlapped its neighbour (DPL-0033), because the kit gives every drive strength of a function one footprint.
   * - eco1-6
     - As eco1-5, with start cells that the repair resized given their own masters back
     - Answers 1,203 cells added and 917 removed, guard 496 added and 357 removed, 819 and 222 new cells moved out of full bins, 207 repair buffers, 4,023 nets rerouted. The router went from 68,642 markers after its first pass to 6,074 after its eighth, 2,209 of them in the bin at (80, 120) um, 1,105 at (80, 140) um and 1,024 at (100, 150) um, next to the bins that the cells left.
   * - eco1-7
     - As eco1-6, keeping the wires of nets that only lost pins
     - 3,827 nets rerouted. Stopped in detailed routing to free the machine.
   * - eco1-8
     - As eco1-6 without the spreading, and with a setup repair of the new nets on placement estimates after their electrical repair
     - Setup on placement estimates -538.2 ps before the timing repair (eco1-rt, with the spreading: -1,192.2 ps) and -120.9 ps after it, when it stopped on a held net (ODB-0372). 48 start cells that it resized got their own masters back, and 3,988 nets were rerouted. The router started from 47,628 markers after its first pass (eco1-6: 68,642). It had 16,896 after its second pass and 13,769 after its third, where eco1-6 had 22,265 and 17,637, and it was stopped there, since it would not end clean.
   * - eco1-9
     - As eco1-8, with the planner's substitution: nets of the new netlist that equal a database net once the change is off (no error bit set, no answer pending) stand for it, so that the database's cones above them are kept. The patch is saved after its global route, and eco/route.tcl routes it
     - Answers 689 cells added and 138 removed (1,203 and 917 in eco1-6), with 83 pins rewired (1,044), because the 133-bit replay mux and its select buffers stay and only their roots take the new offer function. Guard 488 added and 342 removed. Setup on placement estimates -296.8 ps before the timing repair and -89.6 ps after it (ODB-0372), 2,267 nets rerouted. The router went from 27,341 markers after its first pass to 1,617 after its ninth, four fifths of them in the 10 um bins at (70 to 90, 140 to 160) um. The flow's ECO stage started at -299.2 ps (TNS -67.2 ns), on a path from the mover's stop flop through 11 copied cells of the register guard, and reached -39.9 ps after six threshold-voltage passes, when it was stopped.
   * - eco1-10
     - As eco1-9, with a guard that the mover's stop flop closes built as one AND or OR gate on the database net that it gates, shared by every cone that needs it
     - Guard 361 cells added and 192 removed, 53 functions built on a database net, 2,074 nets rerouted. The router went from 19,492 markers to 877 after its ninth pass, in the same bins.
   * - rr-1
     - On eco1-10's routed database, the wires of the 3,650 signal nets with a pin within 3 um of a marker taken out and routed again from their guides
     - 16,537 markers after the first pass and 1,000 after the sixth, no better than before, so eco/route.tcl does not do this.
   * - eco1-11
     - As eco1-10, with the error-first choice of the replay offer registered a cycle ahead (eco/mover_error.patch), so that the offer register's input is release 1.2's select behind one 2:1 mux, and the registered choice assumed empty for the substitution
     - Function checks on the patched sources (as eco1-func): 5 passed, with the same figures. Answers 995 cells added, 30 of them registers (17 hold the choice), and 181 removed, guard 438 added and 215 removed. Setup on placement estimates -206.2 ps before the timing repair and +1.8 ps after it, which ran to its end, and 2,815 nets rerouted. Stopped in routing for eco1-12.
   * - eco1-12
     - As eco1-11, with the specification's late case corrected (review EC-4)
     - The same patch. The router went from 33,466 markers after its first pass to 1,736 after its eighth, in the window of eco1-9, and was stopped there.
   * - eco1-13
     - As eco1-12, with the new cells spread: a bin of 10 um takes new cells up to 3% of its area, and a cell over that moves to the nearest bin within 30 um that stays under 3% of new cells and 85% in all, at its centre
     - 758 cells moved. Setup on placement estimates -535.2 ps before the timing repair and -38.7 ps after it (ODB-0372), 2,854 nets rerouted. The router went from 35,229 markers to 216 after its ninth pass, 136 of them in the bin at (80, 100) um. The flow's ECO stage started at -882.6 ps at SS (TNS -364.8 ns) and -192.5 ps at FF, and ended its threshold-voltage swaps at -563.9 ps, on nets of 50 to 80 fF that the moved cells drive or load.
   * - eco1-14
     - As eco1-13, with a share of 2%, a reach of 40 um, and the cells moved to a bin set apart over its area
     - 938 cells moved. Setup on placement estimates -541.6 ps before the timing repair and -42.8 ps after it (ODB-0372), 2,890 nets rerouted. Stopped at the start of routing for eco1-17, since it moved more cells than eco1-13.
   * - eco1-15
     - As eco1-12, with only the new gates that have more than 250 ps of setup slack after the timing repair spread (share 3%, reach 30 um, set apart in each bin), and their nets repaired again for slew and capacitance
     - 578 gates could move and 417 moved, and the estimate fell from +1.8 ps to -126.9 ps. Stopped before routing.
   * - eco1-16
     - As eco1-15, with gates over 400 ps of slack, and a second timing repair after the spreading
     - 225 gates could move and 135 moved. The second repair took the estimate from -128.0 ps to +0.1 ps, and it was -120.6 ps once 23 start cells that the repair had resized had their own masters back and the new cells were legalized, 2,820 nets rerouted. Stopped in routing for eco1-17, whose estimates were the same.
   * - eco1-17
     - As eco1-16, with start cells that the repair resizes within their width kept at the new size
     - 25 start cells resized in place and 2 restored in the first repair, 1 and 5 in the second, with the estimates of eco1-16 and 2,820 nets rerouted. The router went from 37,051 markers to 1,872 after its ninth pass, most of them now in the bins at (70 to 90, 110 to 130) um. The extracted database missed setup by 180.6 ps at SS (TNS -47.3 ns) and hold by 10.3 ps at FF before the flow's ECO stage, whose threshold-voltage swaps reached +5.0 ps at SS in three passes. The stage then inserted 572 hold buffers, rerouted 1,680 nets and left 810 markers.
   * - eco1-17-probe
     - eco1-17's layout after the flow's ECO stage, through the final stage, with ``signoff run signoff/hix_eco1.toml --only frozen,goals``
     - Frozen placement failed on 7 start cells that the flow's ECO stage had sized up as slew drivers and its legalizer had moved by a site or a row (for example ``_093702_``, moved 0.81 um down and flipped). nets_rerouted was 9,996. Since then the flow's ECO stage runs under eco/repair.tcl, which keeps every start cell in place.
   * - eco1-18
     - As eco1-17 with the spreading off, and one site of padding on each side of every new cell in the legalizations
     - Setup on placement estimates -206.0 ps before the timing repair and 0.0 ps after it, 2,817 nets rerouted. The router went from 29,378 markers after its first pass to 3,300 after its fifth, and was stopped once eco1-19 had routed.
   * - eco1-19
     - As eco1-18, with the new cells placed by the global placer among the locked start cells before legalization (``global_placement -skip_initial_place -timing_driven -routability_driven``, target density 0.2, one site of padding)
     - The placer moved the 1,433 new cells by a median of 7.9 um (90% under 18.5 um, at most 44.0 um). Setup on placement estimates -196.5 ps before the timing repair and +1.1 ps after it, 2,821 nets rerouted. The router went from 19,710 markers after its first pass to none after its eighth. The extracted layout missed setup by 457.9 ps at SS (TNS -165.8 ns) before the flow's ECO stage, on paths from the tracker register ``u_tracker.freed_last[11]``, which the repair had sized up and which got its own master back: it drove 11 new loads at 597 ps of slew. The stage's swaps reached -68.2 ps, it inserted 384 hold buffers, and its router ended with no marker. A full sign-off run on the final layout (run eco1-19-probe) passed frozen (cells_added 1,898, cells_removed 396, cells_moved 0, nets_rerouted 7,654), equiv, rtl, drc, bench, coverage and mutants, and failed on 179 open nets between new cells, which had no global-route guide, on 7 pins at 408 ps of slew, and on setup at SS (-14.9 ps, 25 endpoints).
   * - eco1-20
     - As eco1-19, with a start cell that the repair sizes wider kept in place where it overlaps no other start cell in its row (otherwise it gets its own master back, is held, and the repair runs again around it), the new cells parked at the core's corner while the incremental global route starts, and one-gcell nets of new cells given M1 and M2 guides, with the check that every net of a new cell has a guide (eco/guides.tcl)
     - Setup on placement estimates +1.9 ps after the repair, and the guide check passed. The router went from 20,818 markers after its first pass to none after its eighth. The extracted layout missed setup by 676.9 ps at SS (TNS -242.3 ns) before the flow's ECO stage, whose swaps reached -229.0 ps; it inserted 363 hold buffers. Its legalizer then stopped (DPL-0033): a start cell kept wider by eco/repair.tcl overlapped a new cell, so that script now checks a kept cell's row against every locked cell.
   * - eco1-21
     - As eco1-20, with a target density of 0.25
     - The placer moved the new cells by a median of 6.6 um (90% under 17.0 um, at most 43.5 um). Setup on placement estimates +0.2 ps after the repair. The router went from 19,790 markers to none after its eighth pass. The extracted layout missed setup by 579.8 ps at SS (TNS -330.3 ns) before the flow's ECO stage and by 167.5 ps after its swaps, with 26 pins over the slew aim; of 36 start cells that the stage grew, 16 kept their new size in place and 20 got their own masters back, and its router ended with no marker. The miss comes from the placement estimates: the net from ``u_tracker.freed_last[11]`` to its eleven new loads had 12.1 fF of wire on the estimates and about 31 fF once routed, and the path that missed had +13.1 ps on the estimates.
   * - eco1-22
     - As eco1-20 (target density 0.2), with the new nets repaired again for slew, capacitance and setup on their global routes after the incremental global route, and routed globally again with the new cells parked
     - Setup on placement estimates +1.9 ps after the first repair, and -578.8 ps on the global routes. The electrical repair on the global routes stopped at once (RSZ-0074: the global route of ``net4900``, a net of release 1.2 that a start buffer drives, reached 1 of its 12 pins), and the timing repair ended in signal 11 in a buffer removal's slew estimate on such a net, so the patch stage failed.
   * - eco1-23
     - As eco1-22, with a target density of 0.25
     - Setup on placement estimates +0.2 ps after the first repair and -514.6 ps on the global routes. The electrical repair stopped on RSZ-0074 as in eco1-22, and the timing repair stopped on held nets (ODB-0372, then ODB-0373) at -96.4 and -91.0 ps; on the new global routes setup was -6.5 ps. The router went from 18,502 markers after its first pass to none after its eighth. The extracted layout missed setup by 101.6 ps at SS (TNS -19.2 ns) before the flow's ECO stage, whose swaps reached +5.7 ps; it inserted 229 hold buffers, and its router ended with no marker. A sign-off run of the final layout (``signoff run signoff/hix_eco1.toml``) failed structure and equiv: the timing repair that stopped on ODB-0373 had taken input B of the start cell ``_094395_`` off its net and left it unconnected, so ``u_tracker.error[6]`` had another next state. Since then eco/connections.tcl checks the patched database's connections ahead of routing; it fails on eco1-23's patched database with that pin.
   * - eco1-24
     - As eco1-22 (target density 0.2), with no buffer removal in the timing repair on the global routes, and the connection check (eco/connections.tcl) ahead of routing
     - The placer moved the new cells by a median of 7.9 um (90% under 18.5 um, at most 44.0 um). Setup on placement estimates -196.5 ps before the first timing repair and +1.9 ps after its second pass, and -578.8 ps on the global routes. The electrical repair on the global routes stopped on RSZ-0074 at once, as in eco1-22; the timing repair ran to its end, at +3.5 ps and then +3.4 ps (44 start cells resized within their width, 6 sized wider in place, 6 given their own master back and held), and setup on the new global routes was +0.2 ps, with 2,824 nets rerouted. The connection check passed. The router went from 19,690 markers after its first pass to none after its eighth (35 minutes). The extracted layout missed setup by 103.4 ps at SS (TNS -49.2 ns) before the flow's ECO stage, with hold +4.3 ps at FF; the stage's swaps reached +5.7 ps, it inserted 2 slew buffers (4 pins over the aim on a wire load) and 226 hold buffers, 5 start cells that it grew kept their size in place and 2 got their own drive back, and its router ended with no marker. Signed off (section Sign-off).

Cause of the setup miss
-----------------------

The first version of the change scanned one tracker entry a cycle in a single stage, from the ``scan_entry`` counter through the 16:1 entry select, the mover's slot lookup and back to the entry's error and wait bits. On the layout of eco1-3 that path had 14 logic levels:

.. code-block:: text

   u_tracker.scan_entry[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)   93 loads   slew 1321.8   delay 648.9
   ... NAND2, OA211, OR3, NAND3, AND2, AND5, OA33, NAND3, AO31, AOI22, AND5, OA21, INV, AOI21
   u_tracker.error[0]$_SDFF_PN0_/D                               arrival 2167.7   required 1095.6
   slack (VIOLATED)                                             -1072.1

Buffering the 93 loads saves about 600 ps, and no repair recovers the rest, so the scan was pipelined in three stages (registered slot and answer, 9 flops). The bound grew from TRACKER_ENTRIES + 7 + 12k to TRACKER_ENTRIES + 9 + 12k cycles.

The detailed-routed database of eco1-6, extracted and timed with the flow's corners before any repair, misses setup by 1,760.8 ps at SS and 460.9 ps at FF, with hold met (+37.7 ps at SS, +4.6 ps at FF). The worst path now runs through the offer logic, where the change gives an entry with its error bit set priority over the other replays. That logic lies on the tracker's replay select, whose paths had 7.7 ps of setup slack in release 1.2, and the patch copies it with single-drive cells that the spreading placed up to 40 um from their loads:

.. code-block:: text

   u_tracker.has_request[5]$_SDFF_PN0_/QN                        arrival  350.3
   eco1_answers_inverter_19/Y (INVx1_ASAP7_75t_R)   slew 233.2   arrival  776.7
   eco1_answers_061138/Y (NAND2x1_ASAP7_75t_R)      slew 376.2   arrival 1027.5
   eco1_answers_061237/Y (AND5x1_ASAP7_75t_L)       slew 341.7   arrival 1253.9
   ... 11 more stages and three slew buffers to u_tracker.replay[23]$_DFFE_PP_/D

The flow's ECO stage swaps threshold voltages and sizes slew drivers only, so it cannot recover this. In trial eco1-rt, ``repair_timing -setup`` on eco1-6's placement with every start cell and every net off the patch held, on placement estimates, took the worst slack from -1,192.2 to -596.4 ps before it stopped on a held object (ODB-0370). Sizing the patch's cells therefore recovers about half. In the synthesized netlists the deepest path into the replay, offer and replay-valid registers has 16 cells both in release 1.2 and with the patches, so the miss comes from the layout: cells of the smallest drive, placed up to 40 um from their loads by the spreading, on paths that had 7.7 ps of slack.

On the same database, ``signoff run`` of a copy of signoff/hix_eco1.toml pointed at the detailed-routed database (run eco1-probe) passed size, structure, equiv (the layout against the patched netlist), crossings and frozen, with 1,274 removed cells and 13 added registers allowed by the exception list. It gave cells_added 1,906, cells_removed 1,274, cells_moved 0 and nets_rerouted 13,120. The last lies over the goal of 9,228, because the router also moved the wires of neighbouring nets.

Cause of the routing miss
-------------------------

.. figure:: eco1-6_map.png
   :width: 450
   :alt: Cells of the patch and router markers on trial eco1-6's routed database

   Trial eco1-6: the patch's cells in red, the router's markers in blue, macros in green (``make eco1-map``, eco/patch_map.py).

The new cells connect to the registers of the tracker entries, which fill the north middle of the core to about 75% with release 1.2's cells alone. Placed at the centre of their connections, the new cells brought the densest bin to 83% (eco1-3), and the markers gathered there. Moved to bins with room (eco1-6), they lengthen their nets, which still end in the full region, and the router starts from more than twice the markers, so eco/patch.tcl no longer spreads them (eco1-8). Each trial's router lost about a tenth of its markers a pass from the fourth pass on. The patch is also larger than the change: 1,699 cells for a synthesized growth of 769, because the planner finds few cut points where the resynthesized tracker and register file differ in structure from the database.

A smaller patch
---------------

Most of eco1-6's cells rebuilt logic whose RTL did not change. The answers took 474 cells for the 133-bit replay mux, whose selects alone change, and the guard took about 470 cells to add one term to ``guard_open``. Two planner steps now keep that logic (plan, Engineering changes). A net of the new netlist whose function equals a database net once the change is off stands for that net. With no error bit set and no answer pending, the new offer selects are release 1.2's, so the mux and its select buffers stay and only their roots are driven anew. For the guard, a database net that only needs an AND or an OR with the mover's stop flop gets one gate. Registering the error-first choice (eco1-11) leaves release 1.2's select in place behind one 2:1 mux, which took the setup estimate before routing from -89.6 ps to +1.8 ps. The table gives the patch's size by round, as the planner reports it, before repair.

.. list-table::
   :header-rows: 1

   * - Trial
     - Answers added
     - Answers removed
     - Guard added
     - Guard removed
     - Nets rerouted ahead of the router
   * - eco1-6
     - 1,203
     - 917
     - 496
     - 357
     - 4,023
   * - eco1-9
     - 689
     - 138
     - 488
     - 342
     - 2,267
   * - eco1-10
     - 689
     - 138
     - 361
     - 192
     - 2,074
   * - eco1-11 and eco1-12
     - 995
     - 181
     - 438
     - 215
     - 2,815

The guard round still copies 438 cells, because the synthesized register file has no net for the old ``guard_open``, and only 51 of its functions are built on a database net.

Placement of the patch
----------------------

.. figure:: eco1-13_map.png
   :width: 450
   :alt: Cells of the patch and router markers on trial eco1-13's routed database

   Trial eco1-13: the spread cells in red, the router's 216 markers in blue (``make eco1-map``).

With the smaller patch, the markers of eco1-9, eco1-10 and eco1-12 gathered in one window at (70 to 90, 140 to 160) um, where 148 of the 676 cells of eco1-10's answers were placed. Rerouting every net near the markers from its guides (rr-1) ended where it started, so the window lacks tracks for the new wires rather than the router passes. Spreading the new cells to bins under 3% of new cells (eco1-13) routed to 216 markers, 136 of them on one bin whose moved cells the legalizer had packed around its centre, but the moved cells drive long wires with the smallest drives. The repair on placement estimates stopped at -38.7 ps (ODB-0372), and after routing the flow's ECO stage started at -882.6 ps and ended its swaps at -563.9 ps. Moving only the gates with more than 400 ps of slack, set apart over each bin's area, and repairing timing again (eco1-16 and eco1-17) kept the layout within reach of the flow's ECO stage, which met setup at SS after its swaps in eco1-17, but 135 moved gates did not relieve the window: the router left 1,872 markers, and 810 stayed after the flow's ECO stage. The stage keeps the spreading off (``eco_spread_share`` 0 in eco/settings.tcl) until a placement both routes and times. With it off, the stage is that of eco1-12 with the resized start cells of eco1-17 kept, which has not been routed as such.

.. figure:: eco1-17_map.png
   :width: 450
   :alt: Cells of the patch and router markers on trial eco1-17's routed database

   Trial eco1-17: the patch's cells in red and the router's 1,872 markers in blue, which lie on the two clusters of new cells in the tracker (``make eco1-map``).

Placed by the global placer among the locked start cells instead (eco1-19 to eco1-24), the new cells spread over the tracker by a median of 6.6 to 7.9 um, and the router ended clean after its eighth pass in every trial. Until eco1-20, though, the incremental global route left without a guide every net whose pins it found in the same global-route cells as at its start, and the detailed router leaves such a net unrouted without a marker: eco1-19 had 179 open nets between new cells at sign-off. The marker counts of eco1-3 to eco1-19 above leave those nets out. Since eco1-20 the new cells wait at the core's corner while the incremental route starts, and the patch stage stops if a net of a new cell has no guide.

The layouts of eco1-19 to eco1-21 then missed setup by 457.9 to 676.9 ps before the flow's ECO stage, after a repair that met setup on the placement estimates, because those estimates miss much of the wire in the crowded tracker (eco1-21: 12.1 fF against about 31 fF routed on one net). The global routes saw the miss (-514.6 to -578.8 ps before their repair), and a timing repair on them (eco1-23 and eco1-24) brought the miss before the flow's ECO stage to about 100 ps, which its threshold-voltage swaps recover.

.. figure:: eco1-24_map.png
   :width: 450
   :alt: Cells of the patch on trial eco1-24's routed database, with no router marker

   Trial eco1-24: the patch's cells in red, placed by the global placer; the router left no marker (``make eco1-map``).

Sign-off
--------

Run eco1-24-signoff is ``signoff run signoff/hix_eco1.toml --record`` on trial eco1-24's final layout: SIGNOFF PASS, 29 checks passed, and antenna, rebuilt, levels, faults and record not applicable (the record's 27 figures were written to runs/signoff.csv as the ECO's first record). Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Goal or limit
   * - cells_added
     - 1,725
     - 4,143
   * - cells_removed
     - 396
     - 2,762
   * - cells_moved
     - 0
     - 0
   * - cells_resized (start cells given another master of the same footprint)
     - 3,958
     - none
   * - nets_rerouted
     - 7,662
     - 16,572
   * - mover_error_answer_cycles (bench, errors run)
     - 95
     - 133
   * - setup slack, SS, func
     - +7.6 ps (TT +114.6, FF +167.2)
     - 0
   * - hold slack, FF, func
     - +9.6 ps (SS +26.2, TT +14.7)
     - 0
   * - clock skew, port skew, clock-pin slew
     - 37.7 ps, 12.8 ps, 52.3 ps
     - locked limits
   * - static IR drop
     - VDD 2.66% (16.7 mV), VSS 2.80% (17.6 mV)
     - 3%
   * - power
     - 47.96 mW
     - locked limits

Before the flow's ECO stage the extracted layout missed setup by 103.4 ps at SS (TNS -49.2 ns), with hold at FF +4.3 ps; release 1.2's final layout has +7.7 ps of setup at SS and +9.95 ps of hold at FF (run rel-16). frozen passed with 0 changes to ports, pins, pin order, outline, placement and clock tree beyond the listed exceptions (396 removed cells and 30 new registers). equiv compares the layout with the patched netlist and rtl with the patched RTL, both passing; bench (twelve runs), coverage (99.24% of lines, 99.18% of branches) and mutants (26 of 30, 20 of 20 in control logic, and the same survivors 3, 9, 11 and 16 as release 1.2) pass on the patched sources.

.. figure:: eco1_final.png
   :width: 450
   :alt: Final layout of the mover-error ECO

   Trial eco1-24's final layout (build/eco1/final.png, written by the flow's final stage).

On the same layout, ``make eco1-own-checks eco1-frozen eco1-handoff`` passed every own check (four-state reset on the RTL and on the netlist, SLVT share, utilization, insertion delay, gated share, idle power, feed points, no shape above M7, track share and scan shift), the check of the frozen exceptions against the patch's report, and the read-back of all twelve hand-off views, and the six spoiled views failed their read-back as they should (30 minutes). ``make eco1-guides-bad`` and ``make eco1-connections-bad`` failed on eco1-24's patched database, with one net's guides and one new cell's input taken out, as they should. ``make ci`` from a clean clone of commit b180f3e passed (21.5 minutes).

Still to do: the one-go ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout, which rebuilds release 1.2, builds the ECO and signs off both, and then release 1.3.
