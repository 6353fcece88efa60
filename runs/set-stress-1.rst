set-stress-1: misses beyond the ways of one set
================================================

This run checked the mend of the replay offer before the layout run, with a scratch copy of the testbench that is
not part of the bench runs. It ran the RTL of commit 1d13df4 (before the mend) and of commit 710e0eb (after it) on
the same cases. GEOMETRY has N = 12 and B = 4, OLD_BASE is 0x1000 and NEW_BASE 0x2000, and every bucket used lies
in cache set 0x10. The memory answers each transfer a fixed number of cycles after its address handshake, and
``rsp_ready`` is high. A case passes when every request is answered within 3,000 cycles (the ten inserts) or
20,000 cycles (the random cases), as the reference model expects.

.. list-table::
   :header-rows: 1

   * - Case
     - Before the mend
     - After the mend
   * - Ten inserts on buckets 16, 272, 528, 784, 1040, 1296, 16, 272, 528 and 784, latencies 15 to 25, 30, 40,
       50, 100 and 299 to 301
     - 6 answers missing at latencies 21, 22, 30 and 301, every other latency passes
     - every latency passes (last answer between cycles 1,063 and 2,217)
   * - 40 random lookups, inserts and deletes on 3, 4, 6 or 8 buckets of the set, seeds 1 to 3, latencies 10,
       21, 30, 47, 90 and 301 (72 cases)
     - 3 cases hang
     - every case passes

Latencies are as the testbench's memory model counts them. TRACKER_ENTRIES was 16 in every case.
