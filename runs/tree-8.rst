tree-8: the balance stage's trial route on the clock-tree nets alone
====================================================================

Study tree-7 took the clock-net detours round way 1's tag macro away with the global router's resistance-aware
mode (T2), and T2's routed layouts of the two placements gave insertion delays of 273.9 and 296.1 ps, 22.2 ps
apart where closure asks for 10 ps. This study finds where the rest of the spread comes from and tries one fix.

Where the spread came from
--------------------------

With T2, the balance stage's trial route of the second placement (rep-1's, density 0.71) still ended with 71
gcells of overflow, along the top of the data-macro row (y = 82 to 85 um) and along the edges of way 1's tag macro
(x = 110 to 112 and 118 to 121 um). The clusters just above that band, the cache's write-data clusters at x = 130
to 154 um and y = 99 to 104 um, came out late, and the balance padded the other clusters up to them. The first
placement's trial route had no overflow and needed few delay buffers. The balance logs of tree-7's T2 trials:

.. code-block:: text

   T2 on rel-9's placement  clock: registers before the delay buffers (11985): mean 243.9, median 243.5, 90th percentile 252.0, latest 262.4 ps
   T2 on rel-9's placement  clock: latest register 262.4 ps on routed parasitics, 52 delay buffers
   T2 on rep-1's placement  clock: registers before the delay buffers (11985): mean 259.3, median 255.9, 90th percentile 279.6, latest 308.8 ps
   T2 on rep-1's placement  clock: latest register 308.8 ps on routed parasitics, 1507 delay buffers
   T2 on rep-1's placement  clock: late cluster _107304__copy_618 at (144.2, 99.6), latest register 308.8 ps

The final route of the second placement did not keep those clusters late: its mean arrival at global route was
277.1 ps, of which the 1,507 delay buffers account for about 31 ps (the balance's own figure, mean 259.3 before and
290.2 ps after them), while the first placement's was 247.1 ps with 52 buffers. The trial route exists only to give
the balance the tree's routed parasitics, and the signal nets' congestion in it sets the target of the whole tree.

Trial D: route the tree's nets alone
------------------------------------

Trial D routes only the nets of the ``clk`` and ``pclk`` trees (from the ports through the tree's buffers and clock
gates) in the trial route, with the resistance-aware mode, and balances on those routes. Everything else is the
flow of commit aea8b25 (T2 in the flow). It ran from the tree-stage databases of rel-9 (density 0.72, "first
placement") and of rep-1 (density 0.71, "second placement"), with the flow's four threads, the two side by side.
The flow's balance stage with the change (commit 36df129) was then run on the first placement's tree again and wrote
a database equal byte for byte to the trial's.

First the trees were only routed and timed, without delay buffers:

.. code-block:: text

   first placement   trial: 3015 clock nets routed alone
   first placement   trial: route 35 s
   first placement   trial: 904 clusters, latest-register quantiles 10% 235.5 50% 243.1 90% 251.1 95% 254.4 99% 258.8 max 261.1
   second placement  trial: 2606 clock nets routed alone
   second placement  trial: route 35 s
   second placement  trial: 859 clusters, latest-register quantiles 10% 238.3 50% 246.1 90% 256.8 95% 258.9 99% 261.1 max 263.3

The route left no overflow on either placement (no congestion report was written). Routed alone, the two trees
come out within 3.2 ps of each other in mean arrival and within 2.2 ps in latest register.

.. list-table::
   :header-rows: 1

   * - Balance stage
     - T2, first placement
     - T2, second placement
     - D, first placement
     - D, second placement
   * - Mean arrival before the delay buffers (ps)
     - 243.9
     - 259.3
     - 243.1
     - 246.3
   * - Latest register (ps)
     - 262.4
     - 308.8
     - 261.1
     - 263.3
   * - Delay buffers
     - 52
     - 1,507
     - 31
     - 27
   * - Mean arrival after the delay buffers (ps)
     - 245.0
     - 290.2
     - 243.7
     - 246.9
   * - Stage time (s)
     - 461 (tree-7), 582 (rel-10)
     - 589
     - 52
     - 54

Global route
------------

.. code-block:: text

   D, first placement   grt: 0 gcells with overflow after the first route
   D, first placement   grt: repair round 1, worst setup slack 21.5 ps on the new routes
   D, first placement   clock: clk mean arrival 246.7 ps over 11985 registers; 1225 registers on port paths from 236.8 ps (u_response.rsp_data_q[26]$_SDFFE_PN0P_/CLK) to 263.3 ps (u_req.pin_data[49]$_DFFE_PP_/CLK): -10.0 and +16.6 ps from the mean
   D, second placement  grt: 0 gcells with overflow after the first route
   D, second placement  grt: repair round 1, worst setup slack 23.6 ps on the new routes
   D, second placement  clock: clk mean arrival 248.6 ps over 11985 registers; 1225 registers on port paths from 233.7 ps (u_axi.read_data_q[12]$_SDFFE_PN0P_/CLK) to 258.7 ps (u_axi.u_write_data.entry0[113]$_SDFFE_PN0P_/CLK): -14.9 and +10.1 ps from the mean

.. list-table::
   :header-rows: 1

   * - Global route
     - T2, first placement
     - T2, second placement
     - D, first placement
     - D, second placement
   * - Overflow after the first route
     - 0
     - 71 gcells
     - 0
     - 0
   * - First route, repair ended (s)
     - 942, 1,427
     - 3,442, 3,985
     - 1,167, 1,600
     - 2,382, 2,902
   * - Setup after the repair rounds (ps)
     - -54.7, +24.2
     - +16.2
     - +21.5
     - +23.6
   * - Mean arrival (ps)
     - 247.1
     - 277.1
     - 246.7
     - 248.6
   * - Port registers from the mean (ps)
     - -11.1, +13.3
     - -24.2, +7.0
     - -10.0, +16.6
     - -14.9, +10.1

The two placements' mean arrivals at global route are 1.9 ps apart with D, against 30.0 ps with T2, and both
placements start detailed routing above the +20 ps of setup that closure asks for. The second placement's first
route no longer leaves overflow. Why it does not was not found: the delay buffers stand at their cluster drivers,
and only 29 of T2's 1,507 lie in the band of x = 110 to 170 um and y = 75 to 110 um where its overflow was
(counted on T2's balance database), so the buffers alone do not explain it. The D trials ran side by side with the release runs rel-10 and rel-11, so
their stage times include waiting for cores; the first route of the second placement still takes twice the first
placement's.

Run rep-2: the second placement through the flow
------------------------------------------------

The second placement's global-routed database of trial D was taken on through the flow's scripts at commit aea8b25,
which differ from 36df129's only in the balance stage's trial route and in a procedure that only that stage calls: detailed routing on the flow's eight threads, extraction, the seam census, the
ECO, the final stage, the GDS and the final extraction, then the insertion-delay check and ``signoff run --only
slack,clocks,routing`` and ``--only electrical`` on the final layout (own output folders). Its stages up to the tree are
those of rep-1 (placement density 0.71), whose inputs the later commits did not change, and its balance database is
the one that the flow of 36df129 writes. This is run rep-2. Detailed routing ran side by side with rel-11's, so its
time includes waiting for cores.

.. code-block:: text

   rep-2  drt violations after each pass: 49004 13193 12299 1140 109 42 7 7 0 (2,935 s)
   rep-2  eco_before: tns max -143.44, worst slack max -52.07, worst slack min 0.00, setup SS -52.1, hold SS 28.7, setup FF 170.4, hold FF 0.0
   rep-2  clock: clk mean arrival 244.9 ps over 11985 registers; 1225 registers on port paths from 232.1 ps (u_response.rsp_data_q[11]$_SDFFE_PN0P_/CLK) to 255.7 ps (u_response.write_pointer[2]$_SDFFE_PN0P_/CLK): -12.8 and +10.8 ps from the mean
   rep-2  eco: flavour pass 1, 23 endpoints within 5.0 ps, 169 cells swapped, worst slack 5.0 ps
   rep-2  [INFO RSZ-0032] Inserted 79 hold buffers.
   rep-2  eco: 0 routing markers after the ECO, 0 after detailed routing
   rep-2  insertion_delay: build/pB/final.odb, 11992 clk sinks (7 macro clock pins) behind 1942 tree buffers and inverters, worst 262.3 ps at u_tracker.wb_line\[23\]$_SDFFE_PN0P_/CLK, worst macro 243.3 ps at u_mover.u_queue.u_ram/clk
   rep-2  PASS  slack        39 of 39 items passed, 235 s
   rep-2  PASS  routing      6 of 6 items passed, 553 s
   rep-2  PASS  clocks       16 of 16 items passed, 772 s
   rep-2  figures: wire_length_um=7.6688e+05 period_ns=0.943 setup_slack_ns=0.004944 hold_slack_ns=0.006237
   rep-2  port_skew/func/SS/clk 0.01254 ns (at most 0.04715), u_axi.u_read_address.entry0[24]$_SDFFE_PN0P_/CLK at 0.2372, mean 0.2247; 0 of 1162 port registers over
   rep-2  slew/func/TT 56.229 ps (at most 60), u_tracker.request[922]$_DFFE_PP_/CLK; 0 of 12077 pins over
   rep-2  setup/func/SS 0.004944 ns (at least 0), u_tracker.valid[2]$_SDFF_PN0_/QN to u_axi.u_read_address.entry0[15]$_SDFFE_PN0P_/D
   rep-2  hold/func/FF 0.006237 ns (at least 0), m_axi_rdata[77] to u_axi.read_data_q[77]$_SDFFE_PN0P_/D

Remaining spread
----------------

On the extracted final layouts the insertion delay is 262.3 ps on the second placement (rep-2) and 274.1 ps on the
first (rel-11's layout, which has no ECO; the ECO changes no clock net). That is 11.8 ps apart, against 22.2 ps for
T2 alone and 39.9 ps for rel-9's flow, and still over the 10 ps that closure asks for. Both latest registers were
walked stage by stage at SS on the balance stage's trial route (the tree's nets routed alone, as the stage does) and
on the final extracted parasitics (arrival at each stage's input, ps, with slew):

.. list-table::
   :header-rows: 1

   * - Stage input, first placement, ``u_cache.read_data[632]``
     - Trial route
     - Final, extracted
   * - ``u_pipe_gate.u_cell`` at (88.4, 116.8) um
     - 53.8, 25.5
     - 57.2, 23.7
   * - ``clock_branch_856`` at (100.2, 117.0) um
     - 95.6, 67.0
     - 95.6, 60.7
   * - ``clock_branch_850`` at (108.6, 117.0) um
     - 134.5, 38.3
     - 131.0, 35.8
   * - tree-stage delay buffer ``clock_pad_2025`` at (128.8, 116.2) um, the first load beyond way 1's tag macro
     - 164.5, 22.9
     - 182.4, 83.4
   * - cluster driver (bank gate copy) at (128.6, 115.7) um
     - 221.0, 17.2
     - 244.7, 15.9
   * - register CLK
     - 251.0, 27.5
     - 274.1, 26.5

The whole difference arises on one net, ``clock_branch_850``, from the branch buffer west of way 1's tag macro
to its seven loads east of it: 30 ps and 23 ps of slew on the trial route, 51 ps and 83 ps of slew on the final
route, and the slow edge costs the next stage 6 ps more. Study tree-7 had already found this net the one crossing
net that T2's final route on this placement still took round the macro (2.76 times its half-perimeter). On the
second placement the same connection (``clock_branch_818``) reads 163.3 ps on the trial route and 165.1 ps on the
final one, and its latest register, ``u_tracker.wb_line[23]``, reads 258.9 ps on the trial route and 262.3 ps on
the final one. So the trial route now predicts the final tree within a few picoseconds except where the final
route still sends a clock net round a tag macro, and which net that is still depends on the placement. Keeping the
clock nets' trial routes through the final route (routing the signal nets around them) would remove it; tree-7
found that the router crashed when the other nets were routed incrementally around kept clock routes, and no other
way was tried in this study.
