grt-1: global route without overflow, clock skew from long branch wires
========================================================================

Global routing of the repaired tree (cts-5 with setup and hold repair) on M2 to M7, with the capacity of M2
reduced by 40% and of M3 to M7 by 25%, ended without overflow after about 15 extra iterations. The canyon mouths
held:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              369169        209695           56.80%             0 /  0 /  0
   M3              579106        364483           62.94%             0 /  0 /  0
   M4              519809        243020           46.75%             0 /  0 /  0
   M5              523665        249526           47.65%             0 /  0 /  0
   M6              461171        175848           38.13%             0 /  0 /  0
   M7              496080        116695           23.52%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 960535 um

Timing on global-route parasitics was far worse than after the tree. The worst setup path, from a cache stage
register to the pointer select of S5, launched 173 ps after its capture register:

.. code-block:: text

    12  102.2  145.6   48.7  107.5 ^ u_pipe_gate.u_cell/GCLK (ICGx8DC_ASAP7_75t_SL)
     6   33.6   43.3  119.5  226.9 ^ clock_branch_339/Y (BUFx16f_ASAP7_75t_SL)
    ...
                            -174.6   slack (VIOLATED)

The pipeline's unit net carried 102 fF (six branch buffers and six macro buffers spread over the die), and the
routed branch nets were about 1.4 times as long as their estimate, so a first-level branch took 60 to 150 ps
where the balance on placement parasitics had allowed 30 to 70. The same skew gave a hold miss of 67 ps between
two canyon registers, which the hold repair after the tree had closed.

The fix under trial: the macro buffers hang on the nearest first-level branch buffer instead of the unit net, and
the trunk, unit nets and first-level branch nets get a rule of twice the width and spacing on M4 to M7. On
placement parasitics that took the latest register from 325 to 311 ps and kept the macros 70 to 90 ps ahead.

.. list-table::
   :header-rows: 1

   * - Stage of cts-5
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
   * - after setup repair, placement parasitics
     - -0.5
     - 0.0
     - not repaired
     - not routed
   * - after hold repair (3,979 buffers), both corners
     - -53.7
     - -1.3
     - 9.7 (FF)
     - not routed
   * - after global route and setup repair, SS
     - -174.6
     - -45.4
     - -67.1 (SS)
     - 0

The -53.7 ps after hold repair is one scan input behind a string of 40 buffers left by the setup repair, timed at
the core period because the SI check of SDFH does not depend on SE. The flow now removes such strings after
setup repair and in the ECO.

Not checked in this run: extracted parasitics, the fast corner after global route, DRC.
