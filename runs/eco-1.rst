eco-1 and hold-1: ECO routing and hold repair on global-route parasitics
========================================================================

eco-1 ran the ECO stage on the detailed-routed database of run rel-2 with its extracted parasitics, eight router
threads. Hold repair at both corners added 3,540 ``BUFx2`` buffers (the repair's own summary line reads 89) for
2,821 endpoints, and 6,641 nets were rerouted. The router stopped on DRT-1231 at the scan-enable pin of
``u_req.s2[10]``, a register with a new hold buffer 1.0 um away in the row below. With the wires of every net on
the scan-enable pin of every ``SDFHx1`` taken out (519 nets), the second attempt ran all its passes in 19 min 23 s
but left 6,191 markers, against 225 after detailed routing:

.. code-block:: text

   2297 Short                   1051 Corner Spacing        257 Lef58SpacingEndOfLine
   1630 Lef58EolKeepOut          677 Metal Spacing          170 Lef58CutSpacingTable

The ECO stage now takes out those wires itself when the router stops on a pin without access point (up to four
attempts), and keeps the detailed-routed database when the ECO's routing leaves more than 50 markers over that of
detailed routing. An ECO of this size is not a way to close hold.

hold-1 repaired hold at both corners on the global-route database of run rel-3, after a fresh global route (no
overflow). That route read setup at -203.9 ps at SS, against -21.7 ps at the end of the global-route stage on the
same database, and hold at -13.7 ps (SS) and -36.4 ps (FF) on 6,474 endpoints. The repair stayed at -25.0 ps on a
scan input of the mover (``u_mover.cursor[27]``) through 2,240 iterations and 1,304 buffers, and the run was
stopped there. The stage was not put into the flow.

Not checked in these runs: sign-off.
