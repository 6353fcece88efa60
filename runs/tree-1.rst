tree-1 and tree-2: compact clusters and repeaters in the clock tree
===================================================================

Both runs rebuilt the clock tree from the stitch database of run rel-2 (frozen RTL, same placement) and went on
through the balance stage. Clock-pin slew and arrivals were then read on the balance database after a global route
of its own, at typical for the slew (the clock-pin limit is 60 ps at typical) and at SS for the arrivals. The same
reading was made on the balance database of run rel-3, whose tree is that of run rel-2.

Changes to the tree:

* tree-1: a cluster driver for every 16 registers instead of 32; repeaters (``BUFx16f``) on the unit nets and
  the first branch level, one every 45 um of Manhattan distance between a driver and a farther load; the upper
  levels' rule of twice the width and spacing reduced to twice the spacing, since the ASAP7 rules forbid a width
  of an even multiple of the minimum and bends in wide wires (116 deck markers in run rel-2).
* tree-2: clusters halved until each has at most 24 registers and a bounding box of at most 30 um half-perimeter;
  repeaters every 35 um, on the lower branch level as well.

In tree-1 the balance stage put the latest register at 488.5 ps. Its path ran through a lower branch net in the
channel between two data macros whose loads included a cluster 71 um away above the macro; the net had 59.8 fF of
wire, and one of its near loads, 10 um from the driver, saw 514.6 ps of slew and 171.7 ps of wire delay:

.. code-block:: text

   clock_branch_676   BUFx16f_ASAP7_75t_SL  at (122.4, 73.7)  out arr 212.5
   clock_pad_1978     BUFx2_ASAP7_75t_SL    at (123.0, 83.4)  in arr 384.2 slew 514.6

tree-2 added repeaters on that level (2 there, 82 on the upper levels).

.. list-table::
   :header-rows: 1

   * - Tree
     - Tree cells
     - Latest register after balance, SS (ps)
     - Delay buffers
     - Clock pins over 60 ps at TT
     - Worst clock-pin slew at TT (ps)
     - Clock-pin arrivals at TT (ps)
   * - rel-2 (read on rel-3's balance database)
     - 432
     - 385.3
     - 1,560
     - 1,664 of 12,368
     - 172.0
     - 43.1 to 331.1
   * - tree-1
     - 907
     - 488.5
     - 6,638
     - not read
     - not read
     - not read
   * - tree-2
     - 1,260
     - 409.6
     - 3,867
     - 2 of 12,918
     - 71.8
     - 43.4 to 329.5

The clock-pin count includes the clock pins of the bank-gate copies, of which tree-2 has more. The reading at SS
after the extra global route put tree-2's latest register at 451.2 ps (rel-2's tree: 402.8 ps). Its path runs
through three delay buffers that the tree stage, on placement estimates, put in front of the AXI unit gate
(58.0 to 125.1 ps), three repeaters, and five delay buffers in front of its leaf buffer, four of them from the
balance stage: delay that was added for an arrival on one route is over the target on the next. The tree-2 settings went into the flow (commit cb8f725); the insertion delay stays over the 350 ps
target on these figures.

Not checked in these runs: global-route repair, detailed routing, extracted parasitics.
