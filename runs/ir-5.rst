ir-5 and ir-6: power and IR by signoff on the corrected macro power, and the M7 bundles
=======================================================================================

The locked limits now set ``macro_mw`` for ``fakeram7_256x256`` only (0.7 mW). ``signoff`` adds it to the power
that the macro's own Liberty gives from the workload; the 256x34 and 256x64 macros take no addition, since their
Liberty already gives about 3.0 mW each, above the requirement's 1.0 and 1.2 mW. A drop that passes at that power
passes at the requirement's power too, because the grid is a linear network.

ir-5: release 1.1's layout
--------------------------

``signoff run signoff/hix.toml --only power,ir`` with its own output folder, on the build of commit 46e3670 that
run rel-14 left (its final database, extracted parasitics and workload), with the limits file copied from the lock;
``signoff`` 1.6d, 15:01:18 to 15:07:15.

.. code-block:: text

   PASS  power        4 of 4 items passed, 234 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 20642.8 to 22574.1 ns of the run's 31787.2
   FAIL  ir           1 of 2 items passed, 354 s
           fail drop/VSS: 3.5119 % (at most 3), 22.1 mV at clock_branch_1013 (174.042, 139.86)
           note: static, with ideal supplies: VDD at the 40 points of power.sources; VSS at the 32 points of power.sources
   figures: power_mw=47.485 clock_power_mw=10.909 sequential_power_mw=6.5033 combinational_power_mw=4.8354 macro_power_mw=25.237

The VDD item passed at 2.8263% (17.8 mV at ``clock_leaf_241``, (108.972, 129.87)), as the command's IR log gives.

Macro power as analysed, from the command's power/instances.tsv (Liberty total) plus ``macro_mw``:

.. list-table::
   :header-rows: 1

   * - Macro
     - Master
     - Liberty (mW)
     - macro_mw (mW)
     - Analysed (mW)
     - Requirement (mW)
   * - way 0 half 0 data
     - fakeram7_256x256
     - 3.455
     - 0.7
     - 4.155
     - 4.0
   * - way 0 half 1 data
     - fakeram7_256x256
     - 3.311
     - 0.7
     - 4.011
     - 4.0
   * - way 1 half 0 data
     - fakeram7_256x256
     - 3.332
     - 0.7
     - 4.032
     - 4.0
   * - way 1 half 1 data
     - fakeram7_256x256
     - 3.298
     - 0.7
     - 3.998
     - 4.0
   * - way 0 tag
     - fakeram7_256x34
     - 3.013
     - none
     - 3.013
     - 1.0
   * - way 1 tag
     - fakeram7_256x34
     - 3.031
     - none
     - 3.031
     - 1.0
   * - move queue
     - fakeram_256x64
     - 2.997
     - none
     - 2.997
     - 1.2
   * - all seven
     -
     - 22.437
     -
     - 25.237
     - 19.2

Three data macros are analysed 0.01 to 0.16 mW above their 4.0 mW and one (way 1 half 1) 0.002 mW below it; the
seven together are 6.04 mW above the requirement's 19.2 mW, 5.84 mW of it on the tag and queue macros.

Power parts beside the own checks on the same layout (rel-14):

.. list-table::
   :header-rows: 1

   * - Part
     - ``signoff`` (mW)
     - Own check (mW)
   * - clock network
     - 10.909
     -
   * - sequential
     - 6.503
     -
   * - combinational
     - 4.835
     -
   * - standard cells (the three above)
     - 22.248
     - 21.300 at full load (``idle_power``); 21.306 (``ir_drop``, OpenSTA at SS on the same dump)
   * - macros
     - 25.237
     - 19.200 (``ir_drop``, the requirement's figures)
   * - total
     - 47.485
     - 40.506 (``ir_drop``)

Both count the same window of the workload run (20642.8 to 22574.1 ns), each from its own simulation of the final
netlist without cell delays (the command annotated 247,967 pins, ``idle_power`` 248,897). The 0.95 mW between the
two standard-cell figures was not analysed further.

Drops, with their places:

.. list-table::
   :header-rows: 1

   * - Rail
     - ``signoff`` (macros 25.237 mW)
     - Own check ``ir_drop`` (macros 19.2 mW)
   * - VDD
     - 17.8 mV, 2.83%, ``clock_leaf_241`` (108.972, 129.87)
     - 15.65 mV, 2.48%, ``clock_leaf_241`` (108.97, 129.87)
   * - VSS
     - 22.1 mV, 3.51%, ``clock_branch_1013`` (174.042, 139.86)
     - 16.29 mV, 2.59%, ``clock_branch_1013`` (174.04, 139.86)

Both checks find the worst point of each rail at the same cell. The VSS drop map from the command's voltage file
(worst M1 terminal in each 15 um square) is highest over the north-east quarter, 18 to 22 mV from x = 135 um to the
east edge and y = 120 um to the north edge, against 14 to 15 mV in the north-west quarter. The worst squares lie in
the 10 um strip between the move-queue macro (x = 152.8 to 169.5 um, y = 127.2 to 169.2 um) and the east edge. The
nearest VSS bumps are at (150, 85.86) and (90, 145.86); the corner bump at (150, 145.86) is VDD.

ir-6: which layer carries the drop, and the grid change
-------------------------------------------------------

Every trial below reads ir-5's final database, takes its grid out (``pdngen -ripup``), builds it again with the
flow's procedure and the trial's settings, and runs the command's own VSS and VDD scripts from ir-5 (the same
instance powers, layer resistances and solver) on it, with the feed points of the trial's grid. Signal wires are
not moved, so a trial judges the grid and not the routing. The rebuilt release 1.1 grid gives 22.1 mV and 17.8 mV,
as ir-5.

Sensitivity: ir-5's VSS script with one layer's resistance halved.

.. code-block:: text

   none 22.1 mV   M1 21.4   M2 21.1   M1+M2 20.6   V1 21.4   V2 22.1   V3 22.1   V4 22.1   V5 22.0   V6 22.1
   all vias 21.0   M5 18.5   M6 18.5   M7 17.4

M7 carries the largest part, then M5 and M6. The M6 and M7 width tables stop at 0.544 um, the width that the
straps already have, and M5 is at 24.6% of its tracks, so only more M7 straps (18.8% of the tracks) or more M6
straps (22.6%) can lower it. Halving the M6 pitch is far over the 25% share; an M6 pitch of 5.12 um (M6 at 24.8%),
with as many M7 straps as before, gave 21.3 mV (first series, below).

In each bump column one net has its bump at the middle row and carries the column's current along M7 for up to
86 um, while the other has a bump at each end: VSS in the west and east columns, VDD in the centre column. The
trials give that net most of the column's straps and add straps up to the 16 um pad (at least 0.704 um pitch; at
0.66 um pdngen drops straps and leaves feed points unconnected). Bundles as straps : straps of the middle-row net :
pitch (um), west, centre, east:

.. list-table::
   :header-rows: 1

   * - Trial
     - Bundles
     - M7 share
     - VSS (mV)
     - VDD (mV)
   * - release 1.1
     - eight pairs each
     - 18.8%
     - 22.1
     - 17.8
   * - v7b
     - 18:10:0.768, 18:10:0.768, 23:16:0.704
     - 23.1%
     - 18.0
     - 17.3
   * - v6b
     - 20:12:0.768, 20:12:0.768, 22:16:0.704
     - 24.2%
     - 17.9
     - 16.8
   * - v14b
     - 18:10:0.768, 20:12:0.768, 23:17:0.704
     - 23.9%
     - 17.5
     - 16.8
   * - v15b
     - 18:10:0.768, 20:12:0.768, 23:18:0.704
     - 23.9%
     - 17.2
     - 17.1

A first series of the same trials placed every new strap 0.272 um west of its track, so that each feed box lay on
its strap's edge; it gave drops within 0.4 mV of the table's and is not used. The flow's grid now checks that every
M7 strap is centred on an M7 track, and the first series' offset fails that check ("pdn: VDD M7 strap at x =
157.232 um is centred 48 nm off the M7 tracks").

v14b is taken (commit e3319d4, flow/settings/pdn.tcl): 18 straps with 10 VSS in the west column, 20 with 12 VDD in
the centre column and 23 with 17 VSS in the east column. On ir-5's placement and routing the command's VSS drop falls
from 22.1 to 17.5 mV (2.78%) and VDD from 17.8 to 16.8 mV (2.67%), with the worst points at the same cells; the
VSS map keeps its peak in the strip east of the move-queue macro (16.6 to 17.5 mV) and falls to 12 to 15 mV over
the rest of the north-east quarter. M4 to M7 take 2.5%, 24.6%, 22.6% and 23.9% of their tracks. The feed points
become 40 for VDD and 43 for VSS, and signoff/hix.toml carries the new list; the own check ``feed_points`` fails
if the two lists differ. Whether the change holds on a full layout, with the placement and routing that the new
grid gives, is run rel-15's result (:doc:`rel-15`).
