rel-1: first pass through the clock tree and global routing, RTL before the freeze
===================================================================================

rel-1 was ``make signoff`` from a clean checkout of commit 7abcbfa, the RTL before the last two RTL changes. It
decided two of them and two flow fixes, and was stopped once rel-2, on the frozen RTL, had caught up with it.

After the tree and its repair, setup missed by 29.5 ps at SS, and 155 of the 160 failing endpoints were the AXI
read-data register, whose 256 load enables hung on ``m_axi_rvalid`` from the pin. Of the rest, the AXI clock-gate
enable missed by 26.7 ps on a path from ``m_axi_bvalid``:

.. code-block:: text

   u_axi.read_data_q[1]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_R) 1143.52 1173.00  -29.48 (VIOLATED)
   u_axi_gate.u_cell/ENA (ICGx8DC_ASAP7_75t_SL)  952.26  978.92  -26.66 (VIOLATED)

   155 u_axi.read_data_q
     1 u_tracker_gate.u_cell/ENA
     1 u_tracker.replay
     1 u_pipe_gate.u_cell/ENA
     1 u_cache.forward_tag4
     1 u_axi_gate.u_cell/ENA

The read-data register now loads whenever it holds no beat, and responses no longer wake the AXI clock gate
(commit 6e63230). On rel-2, with that RTL, the tree stage ended at -0.6 ps.

The global-route stage first failed twice on the clock balance: delay buffers created by odb ahead of an
incremental route crashed the router (signal 11 in ``addDirtyNet``), and created inside one left the estimator
inconsistent (EST-0104). The balance now runs in a stage of its own ahead of global routing. With it, the
incremental route after ``repair_design`` (356 slew buffers) stopped on GRT-0116, although the full route before it
had no overflow, so the incremental routes after repair may now leave overflow, which their congestion files
report.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Tree, after setup and hold repair
     - setup -29.5 ps (TNS -2.0 ns), hold +9.1 ps (FF)
   * - Balance on routed lengths
     - latest register 353.5 ps, 977 delay buffers
   * - Global route
     - no overflow (M3 65%, M7 25%), then GRT-0116 after repair
   * - Global route, incremental overflow allowed
     - setup -41.3 ps (TNS -0.51 ns), hold -70.0 ps at SS, no overflow reported

Not checked in this run: detailed routing (stopped after three passes when rel-2 caught up), extraction, sign-off.
