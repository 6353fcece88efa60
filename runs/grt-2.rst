grt-2 and grt-3: wide upper clock levels, reset tree, balance on routed lengths
================================================================================

grt-2 repeated grt-1 with two changes to the tree: the macro buffers hang on the nearest first-level branch
buffer instead of the unit net, and the trunk, unit nets and first-level branch nets have a rule of twice the
width and spacing on M4 to M7. The pipeline unit net fell from 102 to about 60 fF, and the worst setup path on
global-route parasitics improved from -174.6 to -118.9 ps.

After hold repair, grt-2's worst path was the synchronous core reset, which placement repair had buffered as a
chain of six buffers, each driving the next and 55 to 96 loads:

.. code-block:: text

     7   25.2  113.7   68.7  613.8 ^ place14501/Y (BUFx3_ASAP7_75t_L)
    55   38.5  107.4  107.8  721.6 ^ place14499/Y (BUFx5_ASAP7_75t_L)
    86   47.0  111.6   87.0  808.6 ^ place14498/Y (BUFx5_ASAP7_75t_SL)
    ...
                             -87.4   slack (VIOLATED)

The stitch stage now builds the scan enable's kind of tree for every net within four gates of a reset
synchronizer that has more than 500 loads behind its buffers (one net, 1,979 loads, 85 buffers in place of 35).
A first version that did this for every net over 500 loads rebuilt 21 data nets as well, including 1,024-load
selects in the canyons, and left setup at -89 ps after repair against -22 ps, so data nets keep the buffering
that repair sized for them.

The remaining skew on routed lengths is taken out in the global-route stage: delay buffers go in front of the
cluster drivers that the routed tree reaches early. On the grt-2 database this took hold from -32.1 to +2.1 ps
and setup from -118.9 to -97.2 ps before any further repair, with 763 delay buffers; the latest register is then
at 354 ps on global-route parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree stage, after setup repair (ps)
     - After hold repair (ps)
     - Global route, after setup repair (ps)
     - Hold at global route (ps)
   * - grt-1
     - -0.5
     - -53.7
     - -174.6 (TNS -45.4 ns)
     - -67.1
   * - grt-2
     - -21.6
     - -87.4
     - -118.9 (TNS -11.8 ns)
     - -32.1
   * - grt-2, balanced on routed lengths, no repair
     - not applicable
     - not applicable
     - -97.2
     - +2.1

Not checked in these runs: extracted parasitics, detailed routing.
