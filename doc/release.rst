Release 1.0
===========

Release 1.0 of Rawhide-HIX is built from commit 73003db. Run rel-9 built it with one ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout, which ran every stage of the flow, ``signoff``, the project's own checks and ``make handoff`` in one go (17:36:47 to 20:11:44, 2 h 35 min). The commits after 73003db that belong to the release change documents, run records, the own track-share check (which now also reports M1 to M3) and a report script, and no file that the flow reads. The git tag ``release-1.0`` marks the commit that completes them, and its flow files equal those of 73003db. The run record is runs/rel-9.rst.

The block is not signed off. ``signoff`` gave SIGNOFF OPEN: 25 checks passed, power and IR are open as a tool item (below), and lock, frozen, antenna, rebuilt, levels, faults and record had nothing to judge in the run. Only SIGNOFF PASS is signed off.

Passed
------

- Function: the testbench on RTL and on the final netlist, coverage, mutants (26 of 30 caught, and 20 of 20 in control logic, the four survivors argued in the plan), equivalence of RTL and netlist, and the clock-domain crossings.
- Timing on the extracted layout at SS, TT and FF in the functional and shift modes: setup +5.0 ps at SS, hold +9.6 ps at FF, port skew 14.0 ps against 47.15 ps, clock-pin slew 55.95 ps at TT against 60 ps, and the slew, capacitance and fan-out limits.
- Layout: placement, macros, grid, routing with no router marker, LVS, DRC on the sampled windows, the die area of 30,909.6 um2 and the record of figures in runs/signoff.csv.
- The project's own checks: insertion delay 314.3 ps (limit 350 ps), SLVT share 7.82%, starting utilization 51.84%, gated flops 99.19%, idle power 5.90% of full load, static IR drop 2.60% on VDD and 2.70% on VSS with the macros at the required power, grid track share at most 24.6% (M5), no shape above M7, scan shift through every chain and the four-state reset.

Open
----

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
     - Clock nets that cross a tag macro are routed round it, and which of them the router takes round changes from one route to the next (run rep-1, records tree-6 and tree-7). The flow changes made on main after this release (below) bring the spread to 11.6 ps.
   * - Mover error recovery
     - requests parked on the failed bucket are dropped
     - Recovery is by ``rst_n``; a retry by ``MOVER_RUN`` is not implemented (Rawhide-HIX interface, AXI4 memory port).
   * - Canyon contents
     - 172 to 191 of each way's 512 read, write-data and transfer flops inside the canyon
     - Placement does not hold them there. The canyons are 42.3% and 45.8% full and timing closes (plan, Floorplan).

After release 1.0
-----------------

Main carries four flow changes after this release, which no whole ``make signoff`` has run with yet (README, Status): the resistance-aware global route (study tree-7), the balance stage's trial route on the clock-tree nets alone (study tree-8), the ECO's seam scan on every gcell line with a local retry after a pin without access point (run rel-11), and the ECO's slew repair aimed 10% below the limit (trial eco-6). Run rel-11, the whole run at the second of these commits, gave SIGNOFF FAIL because its ECO stopped and was refused; the last two changes are the fix, tried on its detailed-routed database (trials eco-6 and eco-8). The next release is made by a whole ``make signoff`` of main.

Hand-off files
--------------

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
