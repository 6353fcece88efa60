rel-16: release 1.2
===================

``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit f64e7ed, with the lock beside it, in one
go (17:53:04 to 20:14:02, 2 h 21 min, beside three other runs of simulation and synthesis). The commit is rel-15's flow with the record of rel-15 in runs/signoff.csv, the pending
list emptied and the own IR check removed, so the flow built the same layout: the detailed-routed, ECO and final
databases and the final netlist equal rel-15's byte for byte, and the extracted parasitics differ only in their
date line.

.. code-block:: text

   power total          pass 47.51 mW on the run test=workload, mode func, corner SS
   ir drop/VDD          pass 2.6044 % (at most 3), 16.4 mV at clock_leaf_241 (108.972, 129.87)
   ir drop/VSS          pass 2.7825 % (at most 3), 17.5 mV at clock_branch_1013 (174.042, 139.86)
   record listed        pass 0 figures are not in runs/signoff.csv (--record writes them)
   record measured      pass 0 recorded figures were not measured
   SIGNOFF PASS hix: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of ``signoff`` passed at the release bars with nothing pending, among them the comparison with the
locked limits, power (47.51 mW), the static drop on both rails (VDD 2.60%, 16.4 mV; VSS 2.78%, 17.5 mV) and the
record, whose figures lie within 2% of rel-15's. Every own check passed (the figures equal rel-15's, :doc:`rel-15`),
and ``make handoff`` wrote the twelve views and read each one back.

Stage times: synthesis 82 s, placement 6.6 min, clock tree 2.1 min, global routing 36.5 min (its first route 40 extra iterations, as in rel-15), detailed routing 38.7 min, ECO 19.2 min (127 hold buffers, 0 markers), ``signoff`` about 13 min, the own checks and the hand-off views about 19 min.
