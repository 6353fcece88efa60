Release notes
=============

Release 1.2
-----------

Release 1.2 of Rawhide-HIX is built from commit f64e7ed. Run rel-16 built it with one ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout, with the locked limits beside it, which ran every stage of the flow, ``signoff``, the project's own checks and ``make handoff`` in one go (17:53:04 to 20:14:02, 2 h 21 min). The commits after f64e7ed that belong to the release change documents and run records only, and no file that the flow reads. The git tag ``release-1.2`` marks the commit that completes them. The run records are runs/rel-15.rst and runs/rel-16.rst.

The block is signed off. ``signoff`` gave SIGNOFF PASS at the release bars with the pending list empty: 29 checks passed, among them the comparison with the locked limits, power, the static drop on both rails and the record of run rel-15, and frozen, antenna, rebuilt, levels and faults had nothing to judge.

Passed
~~~~~~

- Function: the testbench on RTL and on the final netlist, coverage, mutants (26 of 30 caught, and 20 of 20 in control logic, the four survivors argued in the plan), equivalence of RTL and netlist, and the clock-domain crossings.
- Timing on the extracted layout at SS, TT and FF in the functional and shift modes: setup +7.7 ps at SS, hold +9.95 ps at FF, port skew 12.7 ps against 47.15 ps, clock skew 28.5 ps, clock-pin slew 44.06 ps at TT against 60 ps, and the slew, capacitance and fan-out limits (worst slew 309.9 ps of 320 ps).
- Power and static drop: 47.51 mW at full load and SS; VDD 2.60% (16.4 mV) and VSS 2.78% (17.5 mV) against 3%, with the macros at their Liberty power and 0.7 mW more on each data macro.
- Layout: placement, macros, grid, routing with no router marker, LVS, DRC on the sampled windows, the die area of 30,909.6 um2 and the record of figures in runs/signoff.csv.
- The project's own checks: insertion delay 254.8 ps (limit 350 ps), SLVT share 5.59%, starting utilization 51.84%, gated flops 99.19%, idle power 5.64% of full load, the feed points of the sign-off configuration equal to the grid's, grid track share at most 24.6% (M5; M7 23.8%), no shape above M7, scan shift through every chain and the four-state reset.

Open
~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - ECO fallback after a pin without access point
     - 933 router markers when forced (trial eco-9c)
     - The seam scan ahead of the ECO lists the nets whose kept wires end on a router tile seam, and with it the ECO routed on its first attempt in rel-13 to rel-16. When the router still stops (DRT-1231), the retry takes out the wires of the nets around the pin and routes again; forced on rel-11's routed database it took out 236 nets and ended with 933 markers, so the stage keeps the detailed-routed database without the ECO's repairs, which sign-off then fails on slack and slew.
   * - Mover error recovery
     - requests parked on the failed bucket are dropped
     - Recovery is by ``rst_n``; a retry by ``MOVER_RUN`` is not implemented (Rawhide-HIX interface, AXI4 memory port). A change that answers them with ERROR is being prepared as an ECO and is not in this release.
   * - S5 bypass and surviving mutants
     - no failing bench case for the victim-line bypass; mutants 9 and 11 survive
     - The bypass cannot be reached at the ports. Mutants 3 and 16 are equivalent, and 9 and 11 hold a clock gate open with no effect at the ports (plan, Surviving mutants).
   * - Canyon contents
     - 172 to 191 of each way's 512 read, write-data and transfer flops inside the canyon
     - Placement does not hold them there. The canyons are 42.3% and 45.8% full and timing closes (plan, Floorplan). The placement of every cell is rel-9's.
   * - Replays of misses with no free way
     - not measured
     - Found while writing bench cases for the mover-error change: four parked misses whose set has no free way replay in every array slot until a way frees, and new requests wait meanwhile. Not analysed further.
   * - Reference model for requests behind a failed fill
     - no bench case
     - The testbench's reference model answers INVALID where the design answers ERROR for a request that it would answer INVALID when that request waits behind a failed fill.

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

- The locked limits add ``macro_mw`` of 0.7 mW to the data macros only, so the command's power and IR checks run (run ir-5: 47.49 mW, VSS 3.51% on release 1.1's layout).
- The M7 bundles give most of their straps to the net whose bump sits at the column's middle row and fill the 16 um pad: 18 straps with 10 VSS in the west column, 20 with 12 VDD in the centre, 23 with 17 VSS in the east (run ir-6). The feed points become 40 on VDD and 43 on VSS, and the grid stage checks that every M7 strap is centred on a track.
- A new own check holds the sign-off configuration's feed points equal to the grid's. The own IR check, which loaded the macros at the specification's power, is removed, since the command checks the same drop at a higher power.

Hand-off files
~~~~~~~~~~~~~~

``make handoff`` wrote these views into build/hix/handoff/ from the final database of rel-16 and read each one back in a fresh tool session with the 930 ports of the netlist. The integration notes describe them.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Bytes
   * - ``hix.gds``
     - GDS of the final layout, filled, as signed off
     - 125,696,926
   * - ``hix.v``
     - Final netlist with scan and clock tree
     - 8,807,769
   * - ``hix_pg.v``
     - Final netlist with VDD and VSS pins
     - 10,959,333
   * - ``hix.lef``
     - Abstract: outline, pins, obstructions on M1 to M7, VDD and VSS on the M7 straps
     - 226,386
   * - ``hix_SS.lib``
     - Timing model at SS
     - 756,251
   * - ``hix_TT.lib``
     - Timing model at TT
     - 755,795
   * - ``hix_FF.lib``
     - Timing model at FF
     - 754,513
   * - ``hix_SS.spef``, ``hix_TT.spef``, ``hix_FF.spef``
     - Parasitics of the final layout, one file for each corner
     - 159,443,073 each
   * - ``hix_func.sdc``
     - Constraints of the functional mode
     - 401,050
   * - ``hix_shift.sdc``
     - Constraints of the shift mode
     - 414,286

Release 1.1
-----------

Release 1.1 of Rawhide-HIX is built from commit 46e3670. Run rel-14 built it with one ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout, which ran every stage of the flow, ``signoff``, the project's own checks and ``make handoff`` in one go (07:37:13 to 10:48:01, 3 h 11 min), side by side with release run rel-13 and two trials, so its stage times include waiting for cores. The commits after 46e3670 that belong to the release change documents and run records only, and no file that the flow reads. The git tag ``release-1.1`` marks the commit that completes them. The run record is runs/rel-14.rst.

The block is not signed off. ``signoff`` gave SIGNOFF OPEN: 26 checks passed, among them the comparison with the locked limits; power and IR are open as a tool item (below); frozen, antenna, rebuilt, levels, faults and record had nothing to judge in the run. Only SIGNOFF PASS is signed off.

Passed
~~~~~~

- Function: the testbench on RTL and on the final netlist, coverage, mutants (26 of 30 caught, and 20 of 20 in control logic, the four survivors argued in the plan), equivalence of RTL and netlist, and the clock-domain crossings.
- Timing on the extracted layout at SS, TT and FF in the functional and shift modes: setup +7.0 ps at SS, hold +9.9 ps at FF, port skew 16.1 ps against 47.15 ps, clock skew 30.5 ps, clock-pin slew 44.52 ps at TT against 60 ps, and the slew, capacitance and fan-out limits.
- Layout: placement, macros, grid, routing with no router marker, LVS, DRC on the sampled windows, the die area of 30,909.6 um2 and the record of figures in runs/signoff.csv.
- The project's own checks: insertion delay 261.8 ps (limit 350 ps; 260.7 ps on a second placement, run rep-3), SLVT share 5.47%, starting utilization 51.84%, gated flops 99.19%, idle power 5.67% of full load, static IR drop 2.48% on VDD and 2.59% on VSS with the macros at the required power, grid track share at most 24.6% (M5), no shape above M7, scan shift through every chain and the four-state reset.

Open
~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Power and IR drop by ``signoff``
     - no figure
     - With the locked limits' macro figures of 0.7, -2.0 and -1.8 mW the command (version 1.6d) stops both checks ("fakeram7_256x34 must be a macro of the layout, with a power above zero"), in runs ir-2 to ir-4, rel-9, rel-13 and rel-14. The own IR and idle-power checks stand in.
   * - ECO fallback after a pin without access point
     - 933 router markers when forced (trial eco-9c)
     - The seam scan ahead of the ECO lists the nets whose kept wires end on a router tile seam, and with it the ECO routed on its first attempt in rel-13 and rel-14. When the router still stops (DRT-1231), the retry takes out the wires of the nets around the pin and routes again; forced on rel-11's routed database it took out 236 nets and ended with 933 markers, so the stage keeps the detailed-routed database without the ECO's repairs, which sign-off then fails on slack and slew.
   * - Mover error recovery
     - requests parked on the failed bucket are dropped
     - Recovery is by ``rst_n``; a retry by ``MOVER_RUN`` is not implemented (Rawhide-HIX interface, AXI4 memory port).
   * - Canyon contents
     - 172 to 191 of each way's 512 read, write-data and transfer flops inside the canyon
     - Placement does not hold them there. The canyons are 42.3% and 45.8% full and timing closes (plan, Floorplan). The placement database is rel-9's, byte for byte.

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

- The global router's resistance-aware mode on the balance stage's trial route and the global-route stage's first route (study tree-7).
- The balance stage's trial route on the clock-tree nets alone (study tree-8): 31 delay buffers in place of 1,318.
- The ECO's seam scan on every gcell line and a local retry after a pin without access point (run rel-11), with the retry's row height fixed (trial eco-9).
- The ECO's slew repair aimed 10% below the 320 ps limit (trial eco-6).
- The global-route stage gives the clock-tree nets the trial routes that the balance stage timed (study tree-9). With it the insertion delay repeats on a second placement within 1.1 ps (261.8 ps in rel-14, 260.7 ps in rep-3), against 39.9 ps for release 1.0.

Run rel-13, the whole run of commit 7fe2444 (the first four changes), gave SIGNOFF OPEN with the same 26 checks passed and insertion delay 273.9 ps, 11.6 ps from the second placement's; it is recorded with rel-14 and is not released.

Hand-off files
~~~~~~~~~~~~~~

``make handoff`` wrote these views into build/hix/handoff/ from the final database of rel-14 and read each one back in a fresh tool session with the 930 ports of the netlist. The integration notes describe them.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Bytes
   * - ``hix.gds``
     - GDS of the final layout, filled, as signed off
     - 124,168,244
   * - ``hix.v``
     - Final netlist with scan and clock tree
     - 8,799,731
   * - ``hix_pg.v``
     - Final netlist with VDD and VSS pins
     - 10,948,655
   * - ``hix.lef``
     - Abstract: outline, pins, obstructions on M1 to M7, VDD and VSS on the M7 straps
     - 225,240
   * - ``hix_SS.lib``
     - Timing model at SS
     - 756,402
   * - ``hix_TT.lib``
     - Timing model at TT
     - 755,981
   * - ``hix_FF.lib``
     - Timing model at FF
     - 754,697
   * - ``hix_SS.spef``, ``hix_TT.spef``, ``hix_FF.spef``
     - Parasitics of the final layout, one file for each corner
     - 156,513,984 each
   * - ``hix_func.sdc``
     - Constraints of the functional mode
     - 399,382
   * - ``hix_shift.sdc``
     - Constraints of the shift mode
     - 419,290

Release 1.0
-----------

Release 1.0 of Rawhide-HIX is built from commit 73003db. Run rel-9 built it with one ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout, which ran every stage of the flow, ``signoff``, the project's own checks and ``make handoff`` in one go (17:36:47 to 20:11:44, 2 h 35 min). The commits after 73003db that belong to the release change documents, run records, the own track-share check (which now also reports M1 to M3) and a report script, and no file that the flow reads. The git tag ``release-1.0`` marks the commit that completes them, and its flow files equal those of 73003db. The run record is runs/rel-9.rst.

The block is not signed off. ``signoff`` gave SIGNOFF OPEN: 25 checks passed, power and IR are open as a tool item (below), and lock, frozen, antenna, rebuilt, levels, faults and record had nothing to judge in the run. Only SIGNOFF PASS is signed off.

Passed
~~~~~~

- Function: the testbench on RTL and on the final netlist, coverage, mutants (26 of 30 caught, and 20 of 20 in control logic, the four survivors argued in the plan), equivalence of RTL and netlist, and the clock-domain crossings.
- Timing on the extracted layout at SS, TT and FF in the functional and shift modes: setup +5.0 ps at SS, hold +9.6 ps at FF, port skew 14.0 ps against 47.15 ps, clock-pin slew 55.95 ps at TT against 60 ps, and the slew, capacitance and fan-out limits.
- Layout: placement, macros, grid, routing with no router marker, LVS, DRC on the sampled windows, the die area of 30,909.6 um2 and the record of figures in runs/signoff.csv.
- The project's own checks: insertion delay 314.3 ps (limit 350 ps), SLVT share 7.82%, starting utilization 51.84%, gated flops 99.19%, idle power 5.90% of full load, static IR drop 2.60% on VDD and 2.70% on VSS with the macros at the required power, grid track share at most 24.6% (M5), no shape above M7, scan shift through every chain and the four-state reset.

Open
~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Power and IR drop by ``signoff``
     - no figure
     - With the locked limits' macro figures of 0.7, -2.0 and -1.8 mW the command stops both checks ("fakeram7_256x34 must be a macro of the layout, with a power above zero"), in runs ir-2 to ir-4 and rel-9. The own IR and idle-power checks stand in.
   * - Repeatability of the clock tree
     - On a second placement, insertion delay 354.2 ps (limit 350 ps) and port skew 47.2 ps (limit 47.15 ps), against 314.3 and 14.0 ps in rel-9
     - Clock nets that cross a tag macro are routed round it, and which of them the router takes round changes from one route to the next (run rep-1, records tree-6 and tree-7). The flow changes made after this release bring the spread to 1.1 ps in release 1.1 (above).
   * - Mover error recovery
     - requests parked on the failed bucket are dropped
     - Recovery is by ``rst_n``; a retry by ``MOVER_RUN`` is not implemented (Rawhide-HIX interface, AXI4 memory port).
   * - Canyon contents
     - 172 to 191 of each way's 512 read, write-data and transfer flops inside the canyon
     - Placement does not hold them there. The canyons are 42.3% and 45.8% full and timing closes (plan, Floorplan).

After release 1.0
~~~~~~~~~~~~~~~~~

Release 1.1 (above) carries five flow changes made after this release, and its run rel-14 is the whole ``make signoff`` that this release note asked for.

Hand-off files
~~~~~~~~~~~~~~

``make handoff`` wrote these views into build/hix/handoff/ from the final database of rel-9 and read each one back in a fresh tool session with the 930 ports of the netlist. The integration notes describe them.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Bytes
   * - ``hix.gds``
     - GDS of the final layout, filled, as signed off
     - 124,243,806
   * - ``hix.v``
     - Final netlist with scan and clock tree
     - 9,044,667
   * - ``hix_pg.v``
     - Final netlist with VDD and VSS pins
     - 11,257,011
   * - ``hix.lef``
     - Abstract: outline, pins, obstructions on M1 to M7, VDD and VSS on the M7 straps
     - 225,240
   * - ``hix_SS.lib``
     - Timing model at SS
     - 756,652
   * - ``hix_TT.lib``
     - Timing model at TT
     - 755,994
   * - ``hix_FF.lib``
     - Timing model at FF
     - 754,681
   * - ``hix_SS.spef``, ``hix_TT.spef``, ``hix_FF.spef``
     - Parasitics of the final layout, one file for each corner
     - 159,322,652 each
   * - ``hix_func.sdc``
     - Constraints of the functional mode
     - 395,998
   * - ``hix_shift.sdc``
     - Constraints of the shift mode
     - 420,910
