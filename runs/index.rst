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
   * - grt-2
     - wide upper clock levels, reset trees, balance on routed lengths (place-4)
     - -97.2
     - not kept
     - +2.1 (SS)
     - 0
     - not routed
     - not kept
     - not kept
     - :doc:`grt-2`
   * - drt-1
     - detailed routing of grt-1, killed in the stubborn-tiles pass
     - not timed
     - not timed
     - not timed
     - 0
     - 69 router markers after pass 11
     - not kept
     - not kept
     - :doc:`drt-1`
   * - freeze
     - floorplan of the frozen RTL
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 9,318 (scan netlist)
     - 63,080 (synthesis)
     - :doc:`freeze`
   * - rel-1
     - make signoff at 7abcbfa, stopped after global routing
     - -41.3 (global route)
     - -513
     - -70.0 (SS)
     - 0
     - not routed
     - not kept
     - not kept
     - :doc:`rel-1`
   * - rel-2
     - make signoff on the frozen RTL, through GDS and sign-off
     - -61.2 (sign-off, extracted)
     - -3,197
     - -37.1 (FF)
     - 0
     - 225 router markers, 116 deck markers in sampled windows
     - 10,083
     - 69,551 placed
     - :doc:`rel-2`
   * - tree-1
     - clock tree and balance on the rel-2 placement
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not kept
     - not kept
     - :doc:`tree-1`
   * - tree-2
     - clock tree and balance on the rel-2 placement
     - -14.0 (tree stage, after setup repair)
     - -16
     - +8.3 (FF, tree stage)
     - not routed
     - not routed
     - not kept
     - not kept
     - :doc:`tree-1`
   * - eco-1
     - ECO stage on the rel-2 routed database
     - not timed after the ECO
     - not timed after the ECO
     - -53.4 (FF) before the ECO
     - not measured
     - 6,191 router markers
     - not kept
     - not kept
     - :doc:`eco-1`
   * - hold-1
     - hold repair on the rel-3 global-route database, stopped
     - -203.9 (fresh global route)
     - -9,331
     - -36.4 (FF), -25.0 when stopped
     - 0
     - not routed
     - not kept
     - not kept
     - :doc:`eco-1`
   * - rel-3
     - make signoff at 2591f05 from a clean checkout, run through
     - -61.2 (sign-off, extracted)
     - -3,197
     - -37.1 (FF)
     - 0
     - 225 router markers, 116 deck markers in sampled windows
     - 10,083
     - 69,551 placed
     - :doc:`rel-3`
   * - rel-4
     - make signoff at cb8f725 from a clean checkout, run through
     - -78.0 (sign-off, extracted)
     - -8,558
     - -39.1 (FF)
     - 0
     - 72 router markers, 0 deck markers in sampled windows
     - 10,602
     - 73,157 placed
     - :doc:`rel-4`
   * - tree-3
     - balance stage on the rel-4 tree database, tree stage's delay buffers taken out
     - not timed
     - not timed
     - not measured
     - not measured
     - not routed
     - not kept
     - not kept
     - :doc:`tree-3`
   * - tree-4
     - balance stage on the rel-4 tree database with the clock on M5 to M7, stopped in global routing
     - not timed
     - not timed
     - not measured
     - not measured
     - not routed
     - not kept
     - not kept
     - :doc:`tree-3`
   * - eco-2b
     - ECO stage on the rel-4 routed database with its nets renamed, setup and hold repaired
     - -106.9 (extracted, after the ECO)
     - -2,279
     - +5.6 (FF)
     - not measured
     - 69 router markers
     - not kept
     - not kept
     - :doc:`eco-2`
   * - eco-2d
     - ECO stage on the rel-4 routed database, setup by sizing, router ending with pass 11
     - -57.9 (sign-off, extracted)
     - -1,863
     - +9.7 (sign-off)
     - not measured
     - 63 router markers
     - not kept
     - not kept
     - :doc:`eco-2`
   * - rel-5
     - make signoff at 6a97b00 from a clean checkout, stopped in the ECO, resumed there at 4cc42bb
     - -79.8 (sign-off, extracted)
     - -4,101
     - +2.7 (FF)
     - 0
     - 83 router markers, 0 deck markers in sampled windows
     - 10,757
     - 75,271 placed
     - :doc:`rel-5`
   * - stitch-2
     - scan stitching, tree and hold on rel-5's placed database, chains ordered by clock cluster
     - -6.7 (after hold, placement estimates)
     - -6.84
     - +10.0 (FF)
     - not routed
     - not routed
     - not kept
     - not kept
     - :doc:`stitch-2`
   * - grid-2
     - study on rel-5's routed databases and crops: markers at the rail stacks, DRT-1231 at tile seams, global-route time
     - not timed
     - not timed
     - not timed
     - not measured
     - 37 markers in a crop with rel-5's grid, 0 with split stacks
     - not kept
     - not kept
     - :doc:`grid-2`
   * - eco-3
     - study of where rel-5's ECO lost setup, three views timed at SS
     - -79.8 (sign-off, extracted)
     - -4,101
     - not timed
     - not measured
     - not measured
     - not kept
     - not kept
     - :doc:`eco-3`
   * - eco-4
     - ECO with threshold-voltage swaps on rel-5's detailed-routed database
     - -25.7 (extracted, after the ECO, one endpoint)
     - -26
     - +3.7 (FF)
     - not measured
     - 86 router markers
     - not kept
     - not kept
     - :doc:`eco-4`
   * - tree-5
     - clock tree trials on rel-5's stitched database, tree alone, placement estimates
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not kept
     - not kept
     - :doc:`tree-5`
   * - pre-6
     - flow through global routing on rel-5's RTL, new tree, scan order and setup margins
     - -32.6 (global route)
     - -89
     - -7.8 (global route)
     - 0
     - not routed
     - 9,695.6 (placement)
     - not kept
     - :doc:`pre-6`
   * - rel-6
     - make signoff at 624d3db from a clean checkout, killed by the system in detailed routing; stages from detailed routing resumed at e6a8eaf
     - -6.8 (extracted, after the ECO, own timing; -3.1 at global route)
     - -7
     - +8.2 (FF, own timing)
     - 0
     - 74 router markers
     - 9,670.7 (placement)
     - 67,189 placed
     - :doc:`rel-6`
   * - tree-6
     - study of rel-6's late east registers, and tree and balance trials on rel-7's stitched database
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not kept
     - not kept
     - :doc:`tree-6`
   * - rel-7
     - make signoff at 924909f from a clean checkout, in one go
     - -3.0 (sign-off at SS, three AXI outputs; met inside the block)
     - -7
     - -17.3 (FF, sign-off, AXI inputs)
     - 0
     - 0 router markers
     - 9,677.8 (placement)
     - 67,288 placed
     - :doc:`rel-7`
   * - rel-8
     - make signoff at 78e63e4 (7f2f8ba from placement on), stopped by hand in global routing
     - not timed
     - not timed
     - not timed
     - 162 gcells (first route)
     - not routed
     - not kept
     - not kept
     - :doc:`rel-8`
   * - eco-5
     - ECO with the port reference read on extracted parasitics, on rel-7's detailed-routed database
     - +6.5 (ECO's own reading before routing)
     - not timed
     - not timed
     - 0
     - 466 router markers after the ECO's last pass
     - not kept
     - not kept
     - :doc:`eco-5`
   * - pre-9
     - make grt, then make route and signoff run, at fd0a8a1 from a clean checkout
     - +5.0 (sign-off; +23.4 at global route)
     - 0
     - +9.6 (sign-off)
     - 0
     - 0 router markers
     - not kept
     - not kept
     - :doc:`pre-9`
   * - rel-9
     - make signoff SIGNOFF_ARGS=--record at 73003db from a clean checkout, in one go (release 1.0)
     - +5.0 (sign-off; +23.4 at global route)
     - 0
     - +9.6 (sign-off, FF)
     - 0
     - 0 router markers
     - 9,677.8 (placement)
     - 67,288 placed
     - :doc:`rel-9`
   * - rep-1
     - make route at 74d533a with a placement density of 0.71 (second placement), detailed routing on six threads
     - +3.3 at global route; -25.3 extracted before the ECO
     - -99.4 (extracted before the ECO)
     - -56.8 (FF, extracted before the ECO)
     - 71 gcells (first route)
     - 0 router markers after detailed routing
     - 9,682.0 (placement)
     - 67,347 placed
     - :doc:`rep-1`
   * - tree-7
     - study of rep-1's late AXI slices; trials T1 (AXI gate beside its loads) and T2 (clock nets first in the global
       route) from the trees of rep-1 and rel-9; T2 routed through the ECO on both placements
     - T2: +16.2 (rep-1's placement) and +24.2 (rel-9's) at global route; -25.4 and -4.0 extracted before the ECO
     - T2: -327.9 and -7.9 (extracted before the ECO)
     - T2: -6.4 and -9.3 (FF, extracted before the ECO)
     - T2: 71 gcells (rep-1's placement), 0 (rel-9's)
     - T2: 0 router markers after detailed routing and the ECO on both
     - not kept
     - not kept
     - :doc:`tree-7`
   * - rel-10
     - make signoff SIGNOFF_ARGS=--record at aea8b25 (T2 in the flow) from a clean checkout, stopped during global
       routing when trial D of tree-8 had reached global route on both placements; its balance stage wrote the
       same figures as tree-7's T2 on rel-9's placement (52 delay buffers, latest 262.4 ps)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not kept
     - not kept
     - :doc:`tree-8`
   * - tree-8
     - study of the second placement's late trial route; trial D (the balance stage's trial route on the clock-tree
       nets alone) from the trees of rel-9 and rep-1 through global route
     - D: +21.5 (rel-9's placement) and +23.6 (rep-1's) at global route
     - not measured
     - not measured
     - D: 0 gcells on both
     - not routed
     - not kept
     - not kept
     - :doc:`tree-8`
   * - rel-11
     - make signoff SIGNOFF_ARGS=--record at 36df129 (trial route alone) from a clean checkout, in one go; the ECO
       stopped on DRT-1231 and was refused, so sign-off read the layout before the ECO (SIGNOFF FAIL: slack,
       electrical)
     - -25.7 (sign-off, no ECO; +21.5 at global route)
     - -29.8 (extracted before the ECO)
     - -7.4 (FF, no ECO)
     - 0
     - 0 router markers after detailed routing; 937 after the ECO's retry
     - not kept
     - 67,948 placed
     - :doc:`rel-11`
   * - rep-2
     - second placement (rep-1's tree) through the flow of 36df129: trial D's global route, then detailed routing
       on eight threads, the ECO, the final stage and ``signoff --only slack,clocks,routing`` and ``electrical``
     - +4.9 (slack check); -52.1 extracted before the ECO
     - -143.4 (extracted before the ECO)
     - +6.2 (FF, slack check)
     - 0
     - 0 router markers after detailed routing and the ECO
     - not kept
     - not kept
     - :doc:`tree-8`
   * - eco-6
     - the seam scan and ECO stage of eadc3e2 on a copy of rel-11's detailed-routed database, then the final stage
       and ``signoff`` slack, clocks, routing and electrical (failed: 2 pins at 325.2 and 323.5 ps over the slew limit)
     - +5.7 (slack check)
     - not measured
     - +9.9 (FF, slack check)
     - not routed again
     - 0 router markers after the ECO (218 hold buffers, 986 nets rerouted)
     - not kept
     - not kept
     - :doc:`rel-11`
   * - eco-7
     - rel-11's seam scan with eadc3e2's local retry on the same copy; stopped during its second attempt
     - not timed
     - not timed
     - not timed
     - not routed again
     - stopped on DRT-1231 at the same pin; the retry took out 236 nets
     - not kept
     - not kept
     - :doc:`rel-11`
   * - rel-12
     - make signoff SIGNOFF_ARGS=--record at eadc3e2 from a clean checkout, stopped during detailed routing once
       eco-6 had shown its slew miss; stage logs through global routing equal rel-11's
     - +21.5 at global route
     - not reached
     - not reached
     - 0
     - not reached
     - not kept
     - not kept
     - :doc:`rel-11`
   * - eco-8
     - seam scan, ECO, final stage and whole ``signoff`` of c12287f on a copy of rel-11's stage databases
     - +5.1 (sign-off)
     - 0
     - +9.8 (sign-off, FF)
     - not routed again
     - 0 router markers after the ECO (218 hold buffers)
     - not kept
     - 68,183 placed
     - :doc:`rel-11`
   * - eco-8b
     - the same on rep-2's detailed-routed database (second placement), ``signoff`` slack, clocks, routing and
       electrical
     - +4.9 (slack check)
     - 0
     - +7.2 (FF, slack check)
     - not routed again
     - 0 router markers after the ECO (79 hold buffers)
     - not kept
     - not kept
     - :doc:`rel-11`
   * - eco-9
     - c12287f's ECO on a copy of rel-11's detailed-routed database with rel-11's first-pass seam list, to force
       the retry
     - not timed
     - not timed
     - not timed
     - not routed again
     - stopped on DRT-1231; the retry failed on a Tcl error (fixed in c1f6f36)
     - not kept
     - not kept
     - :doc:`rel-11`
   * - eco-9b
     - the same with c1f6f36's ECO
     - not timed
     - not timed
     - not timed
     - not routed again
     - not finished: stopped with the session in its first attempt
     - not kept
     - not kept
     - :doc:`rel-11`
   * - tree-9
     - global-route stage of rel-11 again from its balance database, the guides of one clock net printed after
       each route (the detour is made by the incremental route after ``repair_design``); trial K (46e3670's
       procedures: the clock-tree nets get their trial routes back) on rel-11's and rep-2's global-routed
       databases, then detailed routing, extraction and the insertion-delay check (261.7 and 260.7 ps)
     - +21.5 at global route (rel-11's figure repeated)
     - not measured
     - not measured
     - 0
     - K: 0 router markers after detailed routing on both placements
     - not kept
     - not kept
     - :doc:`tree-9`
   * - rep-3
     - trial K's detailed-routed database of the second placement through extraction, the seam census, the ECO,
       the final stage and ``signoff --only slack,clocks,routing,electrical`` (all four passed; insertion delay
       260.7 ps, port skew 12.9 ps, clock-pin slew 44.7 ps)
     - +6.8 (slack check); -56.5 extracted before the ECO
     - -144.3 (extracted before the ECO)
     - +9.5 (FF, slack check)
     - not routed again
     - 0 router markers after the ECO (58 hold buffers, 700 nets rerouted)
     - not kept
     - not kept
     - :doc:`tree-9`
   * - rel-13
     - make signoff SIGNOFF_ARGS=--record at 7fe2444 from a clean checkout, in one go (SIGNOFF OPEN, 26 passed;
       power and IR open as the tool item); insertion delay 273.9 ps; not released
     - +5.1 (sign-off; +21.5 at global route)
     - 0
     - +9.8 (sign-off, FF)
     - 0
     - 0 router markers after detailed routing and the ECO (218 hold buffers)
     - 10,187.0 (sign-off)
     - 68,183 placed
     - :doc:`rel-14`
   * - rel-14
     - make signoff SIGNOFF_ARGS=--record at 46e3670 from a clean checkout, in one go (release 1.1; SIGNOFF OPEN,
       26 passed; power and IR open as the tool item); insertion delay 261.8 ps, 1.1 ps from rep-3's
     - +7.0 (sign-off; +21.5 at global route)
     - 0
     - +9.9 (sign-off, FF)
     - 0
     - 0 router markers after detailed routing and the ECO (196 hold buffers)
     - 10,185.6 (sign-off)
     - 68,160 placed
     - :doc:`rel-14`
   * - eco-9c
     - c1f6f36's ECO on a copy of rel-11's detailed-routed database with rel-11's first seam list, to force the
       retry (eco-9b again, to the end)
     - not timed
     - not timed
     - not timed
     - not routed again
     - stopped on DRT-1231; the retry took out 236 nets and ended with 933 markers, so the stage kept the
       detailed-routed database
     - not kept
     - not kept
     - :doc:`rel-14`
   * - rel-15
     - make signoff SIGNOFF_ARGS=--record at e3319d4 from a clean checkout, in one go (M7 bundles of run ir-6;
       27 passed, IR failed only on its no longer needed pending row; IR VDD 2.60%, VSS 2.78%)
     - +7.7 (sign-off; +19.2 at global route)
     - 0
     - +9.95 (sign-off, FF)
     - 0
     - 0 router markers after detailed routing and the ECO (127 hold buffers)
     - 10,206.0 (sign-off)
     - 68,248 placed
     - :doc:`rel-15`
   * - rel-16
     - make signoff SIGNOFF_ARGS=--release at f64e7ed from a clean checkout, in one go (release 1.2; SIGNOFF PASS,
       29 passed, nothing pending); layout equal to rel-15's byte for byte
     - +7.7 (sign-off; +19.2 at global route)
     - 0
     - +9.95 (sign-off, FF)
     - 0
     - 0 router markers after detailed routing and the ECO (127 hold buffers)
     - 10,206.0 (sign-off)
     - 68,248 placed
     - :doc:`rel-16`
   * - rel-17
     - make signoff SIGNOFF_ARGS=--record at e863728 from a clean checkout, in one go (mover-error change and the
       five mends in the RTL; SIGNOFF PASS, 28 passed), then signoff --release on the same build at 9c21594
       (SIGNOFF PASS, 29 passed)
     - +1.96 (sign-off; +25.0 at global route)
     - 0
     - +9.28 (sign-off, FF)
     - 0
     - 0 router markers after the ECO, 9 after detailed routing (195 hold buffers)
     - 10,506.4 (sign-off)
     - 68,636 placed
     - :doc:`rel-17`

ECO trials
----------

These runs apply the mover-error ECO to rel-16's final database (make eco1). Slack is at SS before the ECO's repair, on the extracted detailed-routed database.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells added / removed
     - Nets rerouted
     - WNS (ps)
     - DRC
     - Record
   * - eco1-1
     - one round, incremental route started before the edits
     - not kept
     - not routed
     - not timed
     - global route stopped with signal 11
     - :doc:`eco1`
   * - eco1-2
     - one round against both patches
     - 2,376 planned
     - not routed
     - not timed
     - not routed
     - :doc:`eco1`
   * - eco1-3
     - two rounds, single-stage scan
     - 979 / 393
     - 1,876
     - -1,072.1
     - 1,591 router markers
     - :doc:`eco1`
   * - eco1-4
     - as eco1-3, new nets repaired before routing
     - 1,052 / 393
     - 1,949
     - -564.2
     - 1,584 router markers
     - :doc:`eco1`
   * - eco1-5
     - pipelined scan, new cells spread out of full bins
     - not kept
     - not routed
     - not timed
     - stopped on an overlap (DPL-0033)
     - :doc:`eco1`
   * - eco1-6
     - as eco1-5, resized start cells restored
     - 1,906 / 1,274
     - 13,120 (sign-off figure)
     - -1,760.8
     - 6,074 router markers
     - :doc:`eco1`
   * - eco1-rt
     - repair_timing of the patch's cells on eco1-6's placement, start cells and nets held
     - not kept
     - not routed
     - -1,192.2 to -596.4 (placement estimates)
     - not routed
     - :doc:`eco1`
   * - eco1-7
     - as eco1-6, wires of nets that only lost pins kept
     - not kept
     - 3,827 taken out
     - not timed
     - stopped in detailed routing
     - :doc:`eco1`
   * - eco1-8
     - as eco1-6 without spreading, setup repair of the new nets before routing
     - not kept
     - 3,988 taken out
     - -538.2 to -120.9 (placement estimates)
     - 13,769 router markers after the third pass, stopped
     - :doc:`eco1`
   * - eco1-9
     - planner keeps cones above nets that equal new ones with the change off
     - 1,177 / 480 planned
     - 2,267 taken out
     - -299.2
     - 1,617 router markers
     - :doc:`eco1`
   * - eco1-10
     - as eco1-9, guard term as one gate on the net it gates
     - 1,050 / 330 planned
     - 2,074 taken out
     - not timed
     - 877 router markers
     - :doc:`eco1`
   * - rr-1
     - eco1-10's routed database, nets near the markers routed again
     - as eco1-10
     - 3,650 more taken out
     - not timed
     - 1,000 router markers after six passes
     - :doc:`eco1`
   * - eco1-11
     - as eco1-10, error-first choice of the offer registered
     - 1,433 / 396 planned
     - 2,815 taken out
     - -206.2 to +1.8 (placement estimates)
     - stopped in routing
     - :doc:`eco1`
   * - eco1-12
     - as eco1-11, specification text corrected
     - 1,433 / 396 planned
     - 2,815 taken out
     - not timed
     - 1,736 router markers after the eighth pass, stopped
     - :doc:`eco1`
   * - eco1-13
     - as eco1-12, new cells spread to bins under 3% of new cells
     - 1,433 / 396 planned
     - 2,854 taken out
     - -882.6
     - 216 router markers
     - :doc:`eco1`
   * - eco1-14
     - as eco1-13, share 2%, cells set apart in each bin
     - 1,433 / 396 planned
     - 2,890 taken out
     - -541.6 to -42.8 (placement estimates)
     - stopped before routing
     - :doc:`eco1`
   * - eco1-15
     - as eco1-12, gates over 250 ps of slack spread
     - 1,433 / 396 planned
     - not routed
     - +1.8 to -126.9 (placement estimates)
     - stopped before routing
     - :doc:`eco1`
   * - eco1-16
     - gates over 400 ps of slack spread, timing repaired again
     - 1,433 / 396 planned
     - 2,820 taken out
     - -120.6 (placement estimates)
     - stopped in routing
     - :doc:`eco1`
   * - eco1-17
     - as eco1-16, resized start cells of the same width kept
     - 1,433 / 396 planned
     - 2,820 taken out
     - -180.6 (+5.0 after the flow's swaps)
     - 1,872 router markers, 810 after the flow's ECO stage
     - :doc:`eco1`
   * - eco1-17-probe
     - eco1-17 through the final stage, frozen and goals checks
     - as eco1-17
     - 9,996 (sign-off figure)
     - not timed
     - 7 start cells moved by the flow's ECO stage (frozen placement)
     - :doc:`eco1`
   * - eco1-18
     - as eco1-17 without spreading, one site of padding
     - 1,433 / 396 planned
     - 2,817 taken out
     - -206.0 to 0.0 (placement estimates)
     - 3,300 router markers after the fifth pass, stopped
     - :doc:`eco1`
   * - eco1-19
     - new cells placed by the global placer, density 0.2
     - 1,898 / 396 (sign-off figures)
     - 7,654 (sign-off figure)
     - -457.9 (-68.2 after the flow's swaps, -14.9 at sign-off)
     - 0 router markers; 179 nets of new cells without a guide, open
     - :doc:`eco1`
   * - eco1-20
     - as eco1-19, wider start cells kept where they fit, new cells parked during the incremental route, guide check
     - 1,433 / 396 planned
     - not counted
     - -676.9 (-229.0 after the flow's swaps)
     - 0 router markers; flow's ECO stage stopped on an overlap (DPL-0033)
     - :doc:`eco1`
   * - eco1-21
     - as eco1-20, density 0.25
     - 1,433 / 396 planned
     - not counted
     - -579.8 (-167.5 after the flow's swaps)
     - 0 router markers
     - :doc:`eco1`
   * - eco1-22
     - as eco1-20, new nets repaired again on their global routes
     - not kept
     - not routed
     - -578.8 (global routes)
     - patch stage stopped with signal 11 in a buffer removal
     - :doc:`eco1`
   * - eco1-23
     - as eco1-22, density 0.25
     - 1,433 / 396 planned
     - not counted
     - -101.6 (+5.7 after the flow's swaps)
     - 0 router markers; one start cell's input left unconnected by the repair (structure, equiv)
     - :doc:`eco1`
   * - eco1-24
     - as eco1-22, timing repair on global routes without buffer removal, connection check
     - 1,725 / 396 (sign-off figures)
     - 7,662 (sign-off figure)
     - -103.4 (+5.7 after the flow's swaps, +7.6 at sign-off)
     - 0 router markers; SIGNOFF PASS (run eco1-24-signoff)
     - :doc:`eco1`

Sign-off trials
---------------

These runs read an existing layout again, with other settings or limits, and change no database.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Result
     - Record
   * - ir-1
     - rel-4
     - own check ``ir_drop``, macros at the requirement's power: VDD 2.60%, VSS 2.70%; ``signoff`` 3.31%, 4.39% with
       the macro figures added to Liberty power
     - :doc:`ir-1`
   * - ir-2
     - rel-5
     - ``signoff`` with the revised macro setting stops its power and IR checks on a negative figure, so
       ``ir_drop`` keeps standing in
     - :doc:`ir-2`
   * - ir-3
     - rel-6
     - ``signoff`` 1.6d, power and IR checks alone: both stop with the same message as in ir-2 (276 s), so both
       stay pending as tool items
     - :doc:`ir-2`
   * - ir-4
     - pre-9
     - ``signoff`` 1.6d, power and IR checks alone, tried again: both stop with the same message (245 s), so both
       stay pending as tool items
     - :doc:`ir-2`
   * - ir-5
     - rel-14
     - ``signoff`` 1.6d, power and IR checks alone with the corrected macro setting: power passes (47.485 mW), VDD
       2.83% (17.8 mV), VSS 3.51% (22.1 mV at the east edge of the move-queue macro, over the 3% limit)
     - :doc:`ir-5`
   * - ir-6
     - rel-14, grid rebuilt per trial
     - the command's IR scripts on rebuilt grids: M7 bundles with most straps on each column's middle-row net
       (18/10, 20/12, 23/17) give VSS 17.5 mV and VDD 16.8 mV at M7 share 23.9%; taken into the flow
     - :doc:`ir-5`

Bench studies
-------------

These runs simulate the RTL with a scratch copy of the testbench to measure a figure that the specification gives.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Result
     - Record
   * - fill-bound-1
     - commit 710e0eb
     - a lookup accepted up to 2 cycles after a failed fill's last beat is answered ERROR, one accepted later reads
       the line again (idle engine, ``rsp_ready`` high, memory latency 7, 30 and 100 cycles)
     - :doc:`fill-bound-1`
   * - set-stress-1
     - commits 1d13df4 and 710e0eb
     - more missing lines than ways in one set: before the mend of the replay offer 4 of 18 latencies of the ten
       inserts and 3 of 72 random cases hang, after it none
     - :doc:`set-stress-1`
   * - mend-cases-1
     - rtl/ of commits 1d13df4 and e863728, and 1d13df4 with the PARKS change of 710e0eb and by hand its base checks
     - the cases of the five mends. With the committed testbench of e863728, before the mend the PARKS,
       RESIZE_COMMIT route and base alignment cases fail, with the PARKS change alone the ten inserts at 20 cycles
       hang, and with the base checks added by hand the CURSOR limit fails. With a scratch edit of that testbench
       that skips the earlier ten-insert steps, the ten inserts at 300 cycles hang with the PARKS change alone, and
       the eight requests on one set pass without their mend. After the mend every case passes with both
     - :doc:`mend-cases-1`
   * - tracker32-1
     - commit 8b57733, ``TRACKER_ENTRIES`` = 32
     - the workload run fails in its full-load step (request batch used up inside the window) after measuring one
       miss per 13.3 cycles; the cache and resize runs pass
     - :doc:`tracker32-1`
