Runs
====

Each row is one run of the flow on the full-size design at 943 ps, timed at SS with 5% OCV derates and 28 ps of
setup uncertainty. Slack figures at placement use ideal clocks. Hold, overflow and DRC are given once the run has
reached the stage that measures them. The record named in the last column gives the cause and fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Standard-cell area (um2)
     - Cells
     - Record
   * - place-1
     - global and detailed placement
     - -797.2
     - -2,047,465
     - not measured
     - not routed
     - not routed
     - 10,812
     - 81,312
     - :doc:`place-1`
   * - place-2
     - global and detailed placement
     - -391.9
     - -1,106,079
     - not measured
     - not routed
     - not routed
     - not kept
     - not kept
     - :doc:`place-1`
   * - place-3
     - global and detailed placement
     - -0.3
     - -0.5
     - not measured
     - not routed
     - not routed
     - 10,420
     - 75,362
     - :doc:`place-3`
   * - synth-size
     - synthesis at 8, 16 and 23 tracker entries
     - not timed
     - not timed
     - not measured
     - not routed
     - not routed
     - 9,917 at 16
     - 61,555 to 77,449
     - :doc:`synth-size`
   * - pdn-1
     - power grid trials on the placed design
     - not timed
     - not timed
     - not measured
     - not routed
     - not routed
     - 10,481
     - 75,440
     - :doc:`pdn-1`
   * - place-4
     - global and detailed placement
     - -1.0
     - -3.4
     - not measured
     - not routed
     - not routed
     - 10,481
     - 75,440
     - :doc:`place-4`
   * - place-5
     - global and detailed placement
     - +0.1
     - 0
     - not measured
     - not routed
     - not routed
     - 9,600
     - 66,586
     - :doc:`place-5`
   * - stitch-1
     - scan chains and scan-enable tree on place-4
     - not timed
     - not timed
     - not measured
     - not routed
     - not routed
     - not kept
     - not kept
     - :doc:`stitch-1`
   * - cts-1
     - stock tree builder on place-4
     - -2,073.5
     - not kept
     - -1,750.5
     - not routed
     - not routed
     - not kept
     - not kept
     - :doc:`cts-1`
   * - cts-5
     - scripted tree, setup and hold repair at both corners
     - -53.7
     - -1,270
     - +9.7 (FF)
     - not routed
     - not routed
     - 10,949
     - 76,934
     - :doc:`cts-1`
   * - grt-1
     - global routing of the cts-5 database, setup repair
     - -174.6
     - -45,434
     - -67.1 (SS)
     - 0
     - not routed
     - not kept
     - not kept
     - :doc:`grt-1`
