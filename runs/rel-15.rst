rel-15: the M7 bundles on a full layout
=======================================

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit e3319d4, with the lock beside it, in one go
(15:27:06 to about 18:10). The commit changes the M7 bundles of the grid (run ir-6, :doc:`ir-5`) and nothing else
that the flow reads, so synthesis, placement and the clock tree repeat release 1.1's run rel-14 (the placed netlist
and the clock-tree log are the same) and the layouts part at global routing.

``signoff`` passed 27 checks and failed one item: both drops passed, and the IR check then failed on the pending
row that the drop no longer needed.

.. code-block:: text

   ir drop/VDD          pass 2.6044 % (at most 3), 16.4 mV at clock_leaf_241 (108.972, 129.87)
   ir drop/VSS          pass 2.7825 % (at most 3), 17.5 mV at clock_branch_1013 (174.042, 139.86)
   ir pending/drop/VSS  fail nothing fails under the pending row hix:ir:drop/VSS: remove the row
   power total          pass 47.51 mW on the run test=workload, mode func, corner SS
   SIGNOFF FAIL hix (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Commit f64e7ed empties the pending list and takes the run's record into runs/signoff.csv (power 47.51 mW, setup
+7.7 ps, hold +9.95 ps, wire 752,975 um, cell area 10,206 um2; the IR figures are not among the recorded ones). Every
own check passed, among them the IR check at the requirement's macro power, which that commit then removes, and the
hand-off views were written and read back.

.. list-table::
   :header-rows: 1

   * - Figure
     - rel-14 (release 1.1)
     - rel-15
   * - M7 track share, feed points VDD / VSS
     - 18.8%, 40 / 32
     - 23.8%, 40 / 43
   * - ``signoff`` IR drop VDD (macros 25.24 mW)
     - 2.83%, 17.8 mV (run ir-5)
     - 2.60%, 16.4 mV
   * - ``signoff`` IR drop VSS
     - 3.51%, 22.1 mV (run ir-5)
     - 2.78%, 17.5 mV
   * - Own IR check VDD / VSS (macros 19.2 mW)
     - 15.65 / 16.29 mV
     - 14.38 / 12.94 mV
   * - ``signoff`` power
     - 47.49 mW (run ir-5)
     - 47.51 mW
   * - Global routing: extra iterations of the first route, its time, setup after repair round 1
     - 18, 11.5 min, +21.5 ps
     - 40, 25.1 min, +19.2 ps
   * - Detailed routing, ECO markers
     - 0, 0
     - 0, 0
   * - ECO hold buffers
     - 196
     - 127
   * - Setup at SS, TT, FF
     - +7.0, +126.5, +179.9 ps
     - +7.7, +108.6, +162.5 ps
   * - Hold at SS, TT, FF
     - +34.0, +22.0, +9.9 ps
     - +34.7, +20.0, +9.95 ps
   * - Port skew, clock skew, clock-pin slew at TT
     - 16.1, 30.5, 44.52 ps
     - 12.7, 28.5, 44.06 ps
   * - Insertion delay to the latest register and to the SRAM clock pins (own check)
     - 261.8, 245.6 ps
     - 254.8, 236.6 ps
   * - Worst slew, worst capacitance
     - 290.3 ps, 14.44 fF
     - 309.9 ps, 18.79 fF (limits 320 ps, 23.04 fF)
   * - Wire length
     - 747,155 um
     - 752,975 um

The bundles take the M7 tracks under the pads solid, where release 1.1 left tracks in the gaps between its pairs,
so the first global route needed 40 extra iterations to remove overflow, against 18, and ended with none. The
other own checks on rel-15: SLVT share 5.59%, utilization 51.84%, gated flops 99.19%, idle power 5.64% of full
load (1.208 of 21.400 mW), track share M4 2.5%, M5 24.6%, M6 22.6%, M7 23.8%, no shape above M7, the feed points of
the sign-off configuration equal to the grid's, scan shift without error on the 8 chains, and no unknown control
output after reset. Stage times: global routing 42.8 min, detailed routing 45.7 min, ECO 20 min.

The worst slew came 10 ps nearer its limit (``place6488/A``, 309.9 ps of 320 ps at SS). It was not traced further.
