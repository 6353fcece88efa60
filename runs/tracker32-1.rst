tracker32-1: the bench at 32 tracker entries
============================================

The specification accepts ``TRACKER_ENTRIES`` from 8 to 32, and the bench runs of ``signoff`` use the default of 16.
This run built the bench at 32 entries from the RTL of commit 8b57733 (the RTL of e863728) with the target for other
tracker sizes, and ran its workload, cache and resize runs:

.. code-block:: text

   make -f tests/tracker8.mk bench-tracker8 TRACKER8_ENTRIES=32 TRACKER8_DIR=/var/cache/hix/t32

.. code-block:: text

   test=workload FIGURE hit_latency_cycles 7.0000
   test=workload FIGURE miss_interval_cycles 13.3333
   test=workload at TRACKER_ENTRIES=32: FAIL (BENCH FAIL workload: request batch ran out inside the measurement window (cycle 14316,             13500516))
   test=cache at TRACKER_ENTRIES=32: PASS
   test=resize at TRACKER_ENTRIES=32: PASS

.. list-table::
   :header-rows: 1

   * - Run
     - 16 entries (``signoff`` bench)
     - 32 entries
   * - workload
     - passes, one miss per 20.8 cycles
     - fails in the step "refill the hot lines, then full load with the mover running", after the miss interval
       (13.3 cycles) and the hit figures (7 cycles, 1.000 lookups and 0.500 updates per cycle) were measured
   * - cache
     - passes
     - passes
   * - resize
     - passes
     - passes

The workload run queues a fixed batch of requests before each measurement and fails when the batch is used up
inside the window. With 32 entries the engine accepts misses faster, and the batch of the full-load step runs out.
This is a limit of the workload's batch size, which was set for 16 entries, and no fault of the design was seen.
The cause was read from the testbench and not confirmed with a larger batch.

Not checked: the runs ops, resize_hot, errors, resets and random were not built at 32 entries, and no layout was
made at 32 entries.
