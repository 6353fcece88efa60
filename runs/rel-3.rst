rel-3: make signoff from a clean checkout, run through
=====================================================

rel-3 was one ``make signoff`` from a clean clone of commit 2591f05 (frozen RTL, the flow of run rel-2 with its
fixes), with an empty build folder, started at 18:51:18 and ended at 21:01:56 (2 h 10 min 38 s) without a stop.
Every stage ran, ``signoff run signoff/hix.toml`` ran whole in both modes at SS, TT and FF on extracted
parasitics, and every own check ran. ``make signoff`` ended with ``signoff failed: own-checks``, since the
insertion-delay check failed; the sign-off verdict was:

.. code-block:: text

   SIGNOFF OPEN hix (not signed off): 23 passed; open: routing, ir, drc, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - synth, scan, floorplan, pdn
     - 83, 8, 5, 44
   * - place, stitch
     - 374, 20
   * - cts, hold, balance
     - 140, 137, 375
   * - grt
     - 1,258
   * - drt (eight threads)
     - 2,640
   * - extract-drt, eco
     - 35, 793
   * - final, stream, extract-final
     - 13, 8, 33

The ECO stage's router stopped on DRT-1231 at the same scan-enable pin as in rel-2, and the stage kept the
detailed-routed database. Every sign-off figure equals rel-2's (the flow repeats at a fixed thread count): setup
-61.2 ps at SS on 233 endpoints (TNS -3.197 ns), AXI outputs -33.8 ps on 71 ports, hold -14.6 ps (SS), -24.9 ps
(TT), -37.1 ps (FF, 990 endpoints), shift setup +5.16 ns, clock-pin slew 206.66 ps at TT on 1,528 of 12,075 pins,
port-register skew 45.6 ps, VSS drop 4.25%, 116 deck markers from the double-width clock rule, 225 router
markers, 94 slew misses at SS, 279 ports without buffers, power 61.4 mW, 63,073 synthesized and 69,551 placed
cells.

Own checks: four-state 0 unknown of 17,404 samples, SLVT 4.83%, utilization 52.04% (aspect 1.048), insertion
delay 400.7 ps (FAIL, limit 350; SRAM clock pins 264.3 ps), gated share 99.19%, idle power 4.88% (0.918 of
18.8 mW), no shape above M7, track share M4 2.5 / M5 23.8 / M6 22.6 / M7 18.8%, scan shift through 8 chains of
12,071 flops with 0 errors.
