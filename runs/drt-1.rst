drt-1: detailed routing stopped by memory in the stubborn-tiles pass
=====================================================================

drt-1 routed the grt-1 database with four threads. The markers fell quickly over the first passes, and the
guides-tiles passes left 69:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 54048.
   [INFO DRT-0199]   Number of violations = 14480.
   [INFO DRT-0199]   Number of violations = 1656.
   ...
   [INFO DRT-0199]   Number of violations = 69.
   [INFO DRT-0195] Start 12th stubborn tiles iteration.
       elapsed time = 00:02:04, memory = 11209.50 (MB).
       elapsed time = 00:05:51, memory = 27023.55 (MB).
       elapsed time = 00:09:39, memory = 45381.38 (MB).

The memory had stayed at 10 to 12 GB for the first eleven passes. In the stubborn-tiles pass it grew by about
9 GB every two minutes, and the kernel killed the router at 47 GB, the whole of the machine, after 1 h 50 min;
no database was written.

The detailed-route stage now ends at pass 12, before the stubborn-tiles pass, so that it always writes its
database, and the markers left are counted in its report and taken up by the ECO stage's router run.

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers
     - Memory (GB)
   * - 0
     - 54,048
     - 7 to 11
   * - 1
     - 14,480
     - 11
   * - 2
     - 1,656
     - 11
   * - 11 (last guides-tiles pass)
     - 69
     - 10.7
   * - 12 (stubborn tiles)
     - not finished
     - 45.4 and rising

Not checked in this run: which nets or places the 69 markers were on (the report is written only at the end).
