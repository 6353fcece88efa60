rel-2: first full pass on the frozen RTL
========================================

rel-2 was ``make signoff`` from a clean checkout of commit fbf7f7c, whose RTL is the frozen one (commit 6e63230).
It stopped twice on flow errors. Each was fixed in the stage script, the checkout was moved to the fixed commit,
and ``make route`` went on from the databases of the stages before, whose digests were unchanged, followed by the
sign-off run and the own checks as ``make signoff`` runs them. Before the run reached those stages, the checkout was
also moved to commit 8c16c36 (incremental routes after repair may leave overflow, found in run rel-1) and a2b834b
(nets renamed apart from instances in the final stage). The layout comes from commit b6c7bd6.

- The ECO stage's router stopped after 3.5 minutes on a scan-enable pin that had lost its access point:

  .. code-block:: text

     [ERROR DRT-1231] Pin u_req.s2\[10\]$_DFFE_PP_/SE does not have access point

  The stage now keeps the detailed-routed database when its router fails, and says so in its log (commit
  5f4e222). The layout therefore has none of the ECO's hold buffers (the repair's summary line reads 89; run
  eco-1 counted 3,540 new buffers from the same repair).
- Filler placement stopped on ``[ERROR DPL-0050] No fillers found for LVTN``, as only R fillers were named. Every
  flavor's fillers are now named (commit b6c7bd6).

A trial of the ECO stage on the rel-2 routed database, with the router run again in the same session after each
DRT-1231 and the wires of every net on the named instance taken out first, ran without a crash, but each attempt
stopped on another scan-enable pin (``u_cache.c4\[2\]$_DFFE_PP_/SE`` on the second) after about six minutes, and
the trial was stopped after two. Both pins hang on leaf nets of the scan-enable tree that the stitch stage builds
(``fanout_721_net``, ``fanout_725_net``). The trial is not part of the stage.

Timing fell from global routing to extraction. The ECO stage read the extracted parasitics of the routed database:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - TNS (ns)
     - Hold (ps)
   * - Clock tree, after repair
     - -0.6
     - -0.0006
     - +14.5 (SS), +8.3 (FF)
   * - Global route, after repair (estimated RC)
     - -21.7
     - -0.10
     - -14.9 (SS)
   * - Detailed route, extracted (ECO stage, before repair)
     - -71.1
     - -3.47
     - -37.6 (SS), -53.4 (FF), 2,821 endpoints
   * - Sign-off, extracted
     - -61.2 (233 endpoints)
     - -3.20
     - -14.6 (SS), -24.9 (TT), -37.1 (FF, 990 endpoints)

The clock balance on routed lengths put the latest register at 385.3 ps with 1,560 delay buffers, against 304.5 ps
by the tree stage's M5 estimate. On the final parasitics the own check measures 400.7 ps. The upper clock levels run
at twice the minimum width on M4 to M7, which ASAP7's rules forbid: the router left 165 Rect Only markers on
them (225 markers in all after 13 passes), and the deck finds bends and even-multiple widths on M4 to M7. Clock-pin
slew at typical reached 206.7 ps on 1,528 pins.

Sign-off (``signoff run signoff/hix.toml``, 17 minutes) gave SIGNOFF FAIL with 20 checks passed. Failed: crossings
(no entries yet), routing, ir (VSS 4.25%), drc, slack, clocks (slew), electrical (slew on 94 pins, no port buffers),
sdc (no budget for the scan ports) and record (no recorded figures yet). The crossing and scan-port entries were
added afterwards, and the misses listed in signoff/pending. On the same layout, ``signoff run signoff/hix.toml --record``
then gave:

.. code-block:: text

   SIGNOFF OPEN hix (not signed off): 22 passed; open: routing, ir, drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote runs/signoff.csv. The own checks passed except insertion
delay:

.. code-block:: text

   CHECK insertion_delay FAIL insertion delay 400.7 ps at u_axi.read_data_q\[1\]$_SDFFE_PN0P_/CLK, limit 350 ps
   FIGURE slvt_share_pct 4.83
   FIGURE gated_share_pct 99.19
   FIGURE idle_power_pct 4.88
   FIGURE shapes_above_m7 0
   FIGURE track_share_M5_pct 23.8
   FIGURE scan_chain_flops 12071
   FIGURE scan_shift_errors 0

The ECO stage's file copy kept the routed database's date, so make ran the stage a second time on the resume; the
stage now dates its copy (commit 74e9312, not in this run).

Stage times: synthesis 108 s, placement 454 s, clock tree and hold 346 s, balance 467 s, global route 1,501 s,
detailed route 3,025 s (eight threads), ECO 867 s, final and GDS 59 s.

.. image:: hix_final.png
   :width: 360

Not done in this run: an ECO in the layout, and one ``make signoff`` without a stop. The five worst hold paths at FF end on
scan inputs (SI), from one chain flop to the next. Not analysed
yet: the share of such paths among the 990, the cause of the clock-pin slew, the AXI output paths through the slices'
output select, and the VSS drop near the north-east corner. The DRC and Rect Only markers follow from the
double-width clock rule, whose width is an even multiple of the minimum.
