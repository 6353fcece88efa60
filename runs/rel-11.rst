rel-11: release run with the tree's trial route alone; the ECO stopped on a pin without access point
=====================================================================================================

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 36df129, in one go, 23:48:15 to 02:59:26 (exit 2, on the sign-off verdict). The flow
is rel-9's with the two tree changes of studies tree-7 and tree-8: the global router's resistance-aware mode on the
balance stage's trial route and the global-route stage's first route, and the trial route on the clock-tree nets
alone. Its databases up to global routing equal trial D's on the first placement (tree-8) byte for byte at the
tree and balance stages.

Result
------

.. code-block:: text

   SIGNOFF FAIL hix (not signed off): 23 passed; failed: slack, electrical; open: power, ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The ECO's router stopped on a pin without access point, its retry took out 8,890 nets and ended with 937 markers,
and the stage kept the detailed-routed database without its repairs:

.. code-block:: text

   eco_before: tns max -29.82, worst slack max -25.69, worst slack min -7.39, setup SS -25.7, hold SS 9.2, setup FF 177.9, hold FF -7.4
   eco: 985 nets rerouted
   [ERROR DRT-1231] Pin u_tracker.replay\[92\]$_DFFE_PP_/D does not have access point
   eco: routing attempt 1 failed: DRT-1231
   eco: u_tracker.replay\[92\]$_DFFE_PP_/D has no access point; wires of 8890 nets on D of SDFHx1_ASAP7_75t_R taken out
   eco: 937 routing markers after the ECO, 0 after detailed routing
   eco: the ECO's routing leaves more markers than allowed; the detailed-routed database is kept without the ECO's repairs

So sign-off read the layout before the ECO: setup -25.7 ps at SS on 3 endpoints (u_cache.forward4[10] to
u_cache.match_ptr5[68]), hold -7.4 ps at FF on 7 (scan paths in the cache's read data), and 55 pins over the slew
limit at SS (worst 652 ps at ``_070210_/A1``), which the ECO repairs. Every other check that ran passed, the own
checks among them (insertion delay 274.1 ps, SLVT 5.43%: no ECO swaps).

.. list-table::
   :header-rows: 1

   * - Figure
     - rel-9
     - rel-11
   * - Balance stage: delay buffers, time
     - 1,318, 413 s
     - 31, 55 s
   * - Global route: setup after repair
     - +23.4 ps
     - +21.5 ps (trial D)
   * - Extracted before the ECO: setup SS, hold FF
     - -20.7, -36.3 ps
     - -25.7, -7.4 ps
   * - Mean clock arrival before the ECO
     - 269.1 ps
     - 241.2 ps
   * - Insertion delay (own check)
     - 314.3 ps
     - 274.1 ps (no ECO)
   * - Clock skew, port skew, clock-pin slew at TT (``signoff``)
     - 61.0, 14.0, 55.95 ps
     - 47.0, 15.1, 45.0 ps (no ECO)

Cause of the stop
-----------------

The pin's net, ``u_tracker.offer_payload[92]``, was kept by the ECO. Its M2 wire ends at x = 21.09 um inside the
D pin (x = 21.074 to 21.226 um), and the router stopped in its third pass (the log's 2nd optimization iteration).
A first-pass tile seam lies every seven gcells (3.99 um), at 19.95 and 23.94 um, so the seam scan of flow/seams.py,
which looked at those seams only, passed the net. 21.09 um is five gcells of 0.57 um west of 23.94 um: the wire
ends on a seam of a pass whose tiles are shifted by whole gcells. The scan now takes every gcell line as a seam
(commit eadc3e2); on rel-11's detailed-routed database it flags three nets, this one among them:

.. code-block:: text

   seams: 18581 M2 pins straddle a gcell line, 3 of them with a wire end on it
   seams: u_tracker.request\[945\]$_DFFE_PP_/SE on fanout_233_net
   seams: u_tracker.wb_buffer\[333\]$_DFFE_PP_/SE on fanout_615_net
   seams: u_tracker.replay\[92\]$_DFFE_PP_/D on u_tracker.offer_payload\[92\]

The retry after a stop took out the wires of the failing pin's net on every cell of its master, which left the
ECO's router 8,890 more nets than its eight passes could clear. It now takes out the nets of the cells within
5 um and four rows of the failing pin (flow/settings/eco.tcl), and the stage still keeps the detailed-routed
database when the last attempt fails.

Trials on rel-11's detailed-routed database
--------------------------------------------

Trial eco-6 ran the seam scan and the ECO stage of commit eadc3e2 (the gcell-line seam scan and the local retry)
on a copy of rel-11's detailed-routed database and parasitics, on the flow's eight threads. The router passed its
third pass and every later one without a stop, and the ECO's routing was kept (2,062 s, side by side with other
runs):

.. code-block:: text

   eco-6  eco: 5 slew buffers inserted, 0 pins over the limit on a wire load
   eco-6  [INFO RSZ-0032] Inserted 218 hold buffers.
   eco-6  eco: 986 nets rerouted
   eco-6  router violations after each pass: 11103 1688 1153 91 41 40 40 0
   eco-6  eco: 0 routing markers after the ECO, 0 after detailed routing

The last pass is the router's stubborn-tiles pass; it grew the process from 13.8 to 22.4 GB within about three
minutes and then ended with 0 violations.

Trial eco-7 ran the earlier seam scan with the local retry on the same copy, to see the retry path taken. The
router stopped on the same pin in the same pass, and the retry took out 236 nets:

.. code-block:: text

   eco-7  [ERROR DRT-1231] Pin u_tracker.replay\[92\]$_DFFE_PP_/D does not have access point
   eco-7  eco: routing attempt 1 failed: DRT-1231
   eco-7  eco: u_tracker.replay\[92\]$_DFFE_PP_/D has no access point; wires of 236 nets on the cells within 5 um taken out

eco-7 was stopped during its second attempt's first pass, to leave memory to eco-6's last pass, so whether the
local retry routes clean was not seen.

Trial eco-9 ran the ECO of commit c12287f on the same copy with rel-11's first-pass seam list, to force the stop
and take the committed retry. The retry itself failed, so a stop would have failed the ECO stage and the run:

.. code-block:: text

   eco-9  [ERROR DRT-1231] Pin u_tracker.replay\[92\]$_DFFE_PP_/D does not have access point
   eco-9  eco: routing attempt 1 failed: DRT-1231
   eco-9  Error: eco.tcl, 265 Invalid method. Must be one of: configure cget -acquire -disown -delete xMin yMin xMax yMax ...

eco-7's script had the row height as a number; the committed one asked the cell's box for ``dy``, which an odb box
does not have. Commit c1f6f36 asks for ``getDY``. The retry block of that commit, run alone on rel-11's
detailed-routed database for the same pin, took out 245 nets and ended without error. Trial eco-9b, the ECO of c1f6f36
run the same way, was still in its first attempt's second pass when this record was written and stops with the
session, so the retried route has not been seen to end.

The seam scan cleared the stop, but ``signoff run --only slack,clocks,routing,electrical`` on eco-6's final layout
(the final stage, the GDS and the extraction of the flow, own output folder) failed electrical on two loads of one
driver, ``place9102`` (``BUFx3``), which the ECO had sized up from ``BUFx2`` and whose net it routed again:

.. code-block:: text

   eco-6  FAIL  electrical   11 of 13 items passed, 238 s
   eco-6          fail slew/func/SS: 2 pins over; worst _105412_/A 0.3252 ns (at most 0.32), _105812_/A 0.3235 ns (at most 0.32)
   eco-6  PASS  slack        39 of 39 items passed, 239 s
   eco-6  PASS  routing      6 of 6 items passed, 570 s
   eco-6  PASS  clocks       16 of 16 items passed, 828 s

Before the ECO both loads read 367 ps; the sizing brought them under the limit on the ECO's own reading, and the
new route of the net took them back over it. The ECO's sizing and slew buffers now aim at 288 ps, 10% under the
320 ps limit, and the limit is set back before the hold repair (commit c12287f).

Trial eco-8: the fix on both placements
---------------------------------------

Trial eco-8 ran the seam scan, the ECO, the final stage, the GDS and the final extraction of commit c12287f on a
copy of rel-11's stage databases, and then the whole ``signoff`` run in its own output folder.
Trial eco-8b did the same on rep-2's detailed-routed database (the second placement), with ``signoff run --only
slack,clocks,routing,electrical``. The two ran side by side on eight threads each. The commits after 36df129
change only the ECO stage, so a whole run of c12287f should reach the same detailed-routed database: run rel-12, a
whole ``make signoff`` of eadc3e2 started at 02:36, wrote the same stage logs as rel-11 through global routing
(the same 31 delay buffers, +21.5 ps after the repair, the same mean arrival of 246.7 ps), though its global-route
database differs from rel-11's in its bytes; it was stopped during detailed routing once eco-6 had shown the slew
miss.

.. code-block:: text

   eco-8   eco: slew pass 1, 19 drivers sized up, 53 pins over the aim
   eco-8   eco: slew pass 2, 11 drivers sized up, 49 pins over the aim
   eco-8   eco: 11 slew buffers inserted, 0 pins over the aim on a wire load
   eco-8   [INFO RSZ-0032] Inserted 218 hold buffers.
   eco-8   eco: 1013 nets rerouted
   eco-8   eco: 0 routing markers after the ECO, 0 after detailed routing
   eco-8   insertion_delay: build/e3/final.odb, 11992 clk sinks (7 macro clock pins) behind 2324 tree buffers and inverters, worst 273.9 ps at u_cache.read_data\[632\]$_DFFE_PP_/CLK, worst macro 242.3 ps at u_mover.u_queue.u_ram/clk
   eco-8   FAIL  record       25 of 26 items passed, 0 s
   eco-8           fail wire_length_um: 7.4713e+05, recorded as 7.6439e+05 (within 1.53e+04)
   eco-8   SIGNOFF FAIL hix (not signed off): 25 passed; failed: record; open: power, ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   eco-8b  eco: 11 slew buffers inserted, 9 pins over the aim on a wire load
   eco-8b  [INFO RSZ-0032] Inserted 79 hold buffers.
   eco-8b  eco: 0 routing markers after the ECO, 0 after detailed routing
   eco-8b  insertion_delay: build/e3b/final.odb, 11992 clk sinks (7 macro clock pins) behind 1942 tree buffers and inverters, worst 262.3 ps at u_tracker.wb_line\[23\]$_SDFFE_PN0P_/CLK, worst macro 243.3 ps at u_mover.u_queue.u_ram/clk
   eco-8b  PASS  electrical, slack, routing, clocks; setup_slack_ns=0.004919 hold_slack_ns=0.007183

.. list-table::
   :header-rows: 1

   * - Figure (``signoff`` unless stated)
     - rel-9 (release 1.0)
     - eco-8 (first placement)
     - eco-8b (second placement)
   * - Setup at SS, hold at FF
     - +5.0, +9.6 ps
     - +5.1, +9.8 ps
     - +4.9, +7.2 ps
   * - Port skew, clock skew
     - 14.0, 61.0 ps
     - 15.1, 46.8 ps
     - 12.7, 32.6 ps
   * - Clock-pin slew at TT
     - 55.95 ps
     - 45.1 ps
     - 56.2 ps
   * - Insertion delay (own check)
     - 314.3 ps
     - 273.9 ps
     - 262.3 ps
   * - ECO hold buffers
     - 691
     - 218
     - 79
   * - Wire length
     - 764,390 um
     - 747,126 um
     - 766,714 um

The record check compares the run's figures with runs/signoff.csv, which holds rel-9's, and fails on the wire
length, 17,264 um (2.3%) under the recorded one; the release run of these changes records its own figures. Every
other check of ``signoff`` passed on eco-8's layout but power and IR, which stop on the tool item. ``make
own-checks`` on eco-8's layout passed every own check:

.. code-block:: text

   eco-8  FIGURE slvt_share_pct 5.44
   eco-8  FIGURE utilization_pct 51.84
   eco-8  FIGURE insertion_delay_ps 273.9
   eco-8  FIGURE gated_share_pct 99.19
   eco-8  FIGURE load_cell_power_mw 21.300
   eco-8  FIGURE idle_cell_power_mw 1.198
   eco-8  FIGURE idle_power_pct 5.62
   eco-8  FIGURE ir_drop_VDD_pct 2.48
   eco-8  FIGURE ir_drop_VSS_pct 2.58
   eco-8  FIGURE shapes_above_m7 0
   eco-8  FIGURE track_share_M5_pct 24.6
   eco-8  FIGURE scan_shift_errors 0
   eco-8  own checks passed

They were not run on eco-8b's layout, and neither trial is a whole ``make signoff`` from a clean checkout.

.. image:: eco-8_final.png
   :width: 360
   :alt: Routed layout of trial eco-8
