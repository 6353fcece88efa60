rel-17: main after the mover-error change and the five mends
============================================================

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit e863728, with the locked limits beside it, in
one go (14:31 to 18:29, 3 h 57 min, beside bench runs of one to a few minutes and, during placement, one run of
``make ci``). The commit carries the mover-error change and its register guard in the RTL, and the mends of the
replay offer, of the route at ``RESIZE_COMMIT``, of the base and cursor writes and of the ``PARKS`` count. Every stage
was built new from this RTL, on release 1.2's floorplan, pins and grid.

.. code-block:: text

   SIGNOFF PASS hix: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks passed
   CHECK handoff_readback PASS 12 views read back
   CHECK handoff_bad PASS the read-back failed on every spoiled view

With ``--record`` the record check had nothing to compare and wrote the 27 figures into runs/signoff.csv. Those
figures were committed (commit 9c21594, which changes no file that the flow reads), and ``signoff run
signoff/hix.toml --release`` then ran on the same build from that commit (18:40 to 19:00):

.. code-block:: text

   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS hix: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Lines of the sign-off report:

.. code-block:: text

   slack | setup/func/SS | 0.001957 ns (at least 0), u_cache.install3[1]$_DFFE_PP_/QN to u_cache.pointer_equal4[15]$_DFFE_PP_/D
   slack | output_setup/func/SS | 0.017573 ns (at least 0), u_axi.u_read_address.read_pointer$_SDFFE_PN0P_/QN to m_axi_araddr[28]
   slack | hold/func/FF | 0.009277 ns (at least 0), u_tracker.replay[15]$_DFFE_PP_/QN to u_tracker.replay[6]$_DFFE_PP_/SI
   clocks | port_skew/func/SS/clk | 0.01205 ns (at most 0.04715)
   clocks | slew/func/TT | 43.361 ps (at most 60), u_cache.write_data[679]$_DFFE_PP_/CLK; 0 of 12122 pins over
   ir | drop/VDD | 2.9441 % (at most 3), 18.5 mV at clock_branch_950 (38.502, 117.45)
   ir | drop/VSS | 2.7614 % (at most 3), 17.4 mV at clock_pad_3050 (172.287, 125.28)
   power | total | 49.12 mW on the run test=workload, mode func, corner SS
   mutants | all | 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 2 set aside)
   goals | bench_mover_error_answer_cycles | 95 (at most 133)

Stage times: synthesis 155 s, placement 13.5 min, clock tree 6.2 min, hold 2.8 min, balance 1.7 min, global routing
75.3 min, detailed routing 63.9 min, ECO 25.7 min, final stage, stream and extraction 1.2 min, ``signoff`` about
17 min, the own checks and the hand-off views about 22 min. The first global route needed 48 extra iterations
against rel-16's 40, and ended with no overflow. Its two repair rounds took setup on the new routes from -3.3 ps to
+25.0 ps. Detailed routing went from 59,801 violations to 9 in twelve passes. The ECO stage started from -16.7 ps of
setup at SS and -4.5 ps of hold at FF, swapped 169 cells to faster flavours (+6.3 ps), inserted 16 slew buffers and
195 hold buffers, rerouted 994 nets and left 0 routing markers. Placement counted 68,636 cells, 12,122 flops and
12,118 scan flops at a utilization of 54.86%.

.. list-table::
   :header-rows: 1

   * - Figure
     - rel-16 (release 1.2)
     - rel-17
   * - Synthesized cells
     - 62,425
     - 63,296
   * - Cell area (sign-off)
     - 10,206.0 um2
     - 10,506.4 um2
   * - Setup at SS, hold at FF
     - +7.7 ps, +9.95 ps
     - +1.96 ps, +9.28 ps
   * - Insertion delay, port skew
     - 254.8 ps, 12.7 ps
     - 282.2 ps, 12.0 ps
   * - Power, IR VDD, IR VSS
     - 47.51 mW, 2.60%, 2.78%
     - 49.12 mW, 2.94%, 2.76%
   * - Hold buffers of the ECO stage
     - 127
     - 195
   * - Extra iterations of the first global route
     - 40
     - 48
   * - Wire length
     - 752,975 um
     - 784,718 um

The larger RTL (the error scan of the tracker, the register guard and the replay rotation) adds 871 cells, and the
insertion delay is 27.4 ps longer. Setup at SS stays met, with 1.96 ps to spare.

The hand-off views took 131 MB (GDS), 170 MB (each SPEF), 9.1 MB (netlist) and 0.75 MB (each timing model).
``scripts/canyon_contents.tcl`` on the final database counts 172, 181 and 172 of way 0's 512 read, write-data and
transfer flops inside its canyon (fill 42.7%), and 190, 192 and 191 of way 1's (fill 46.6%).

Not checked: a second run of this commit at another thread count. The run is not a release, since no release note
or tag was made.
