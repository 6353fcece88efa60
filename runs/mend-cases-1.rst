mend-cases-1: the mend cases before and after the mend
======================================================

Commit 710e0eb mended five faults of the RTL. Commit ddcbc93 added a testbench case for each, and e863728 a further
case on one set, which catches mutant 106 of the mended replay offer. This run checked which of those cases fail on the RTL before the mend and pass on the RTL after it. Every run was made in
a scratch clone of commit e863728, which was never committed, and ran the bench of the block alone, one clone after
the other:

.. code-block:: text

   signoff run signoff/hix.toml --only lock,design,bench

A bench run stops at its first failure, so a case that follows a failing case in the same run is not reached. On the
RTL of commit 1d13df4, the parent of 710e0eb, the cache run fails first on the PARKS case and the registers run on the
base alignment case. The later cases were reached by putting back one part of the mend at a time, and in the cache
run also by skipping earlier steps in a scratch edit of the testbench.

.. list-table::
   :header-rows: 1

   * - Clone
     - RTL
     - Testbench
     - Bench
   * - before
     - rtl/ of 1d13df4
     - e863728
     - 13 of 16 passed
   * - PARKS only
     - rtl/ of 1d13df4, hix_cache.sv of 710e0eb
     - e863728
     - 13 of 16 passed
   * - CURSOR only
     - as PARKS only, with the base checks of 710e0eb in hix_regs.sv by hand
     - e863728
     - 13 of 16 passed
   * - skip 20
     - as PARKS only
     - scratch edit A
     - 13 of 16 passed
   * - skip 20 and 300
     - as PARKS only
     - scratch edit B
     - 14 of 16 passed
   * - after, skip 20
     - rtl/ of e863728
     - scratch edit A
     - 16 of 16 passed
   * - after, skip 20 and 300
     - rtl/ of e863728
     - scratch edit B
     - 16 of 16 passed
   * - after
     - rtl/ of e863728
     - e863728
     - 16 of 16 passed

The one change of hix_cache.sv in 710e0eb is the PARKS count of an insert or delete that waits for its fill. In the
CURSOR only clone, hix_regs.sv of 1d13df4 was given the signal ``base_refused`` of 710e0eb with its OLD_BASE and
NEW_BASE terms and without its CURSOR term, and a write to a base or to CURSOR is refused when it is set, as in
710e0eb. That file then differs from the one of 710e0eb only by the CURSOR term. The request stage and the tracker
stay as in 1d13df4 in these clones.

Both scratch edits change only ``test_cache`` in tb/hix_tb.sv. Edit A encloses the step of the ten inserts with a
20-cycle memory in ``if (0)``, and edit B does the same to the step with a 300-cycle memory as well. Each
``crowded_set`` and ``parked_hits`` call starts with a core reset, so the later steps do not depend on the skipped
ones. Neither edit nor the hand-made hix_regs.sv is in the repository. Edit B reads:

.. code-block:: text

   +      if (0) begin
          step("ten inserts on six lines of one set, with a 20-cycle memory");
          crowded_set(20);
   +      end

   +      if (0) begin
          step("the same with a 300-cycle memory");
          crowded_set(300);
   +      end

The verdicts were:

.. code-block:: text

   before         SIGNOFF FAIL hix (not signed off): 2 passed; failed: bench; not run: coverage, mutants, ...
                  FAIL  bench        13 of 16 items passed, 32 s
   PARKS only     SIGNOFF FAIL hix (not signed off): 2 passed; failed: bench; not run: coverage, mutants, ...
                  FAIL  bench        13 of 16 items passed, 25 s
   CURSOR only    SIGNOFF FAIL hix (not signed off): 2 passed; failed: bench; not run: coverage, mutants, ...
                  FAIL  bench        13 of 16 items passed, 30 s
   skip 20        SIGNOFF FAIL hix (not signed off): 2 passed; failed: bench; not run: coverage, mutants, ...
                  FAIL  bench        13 of 16 items passed, 28 s
   skip 20, 300   SIGNOFF FAIL hix (not signed off): 2 passed; failed: bench; not run: coverage, mutants, ...
                  FAIL  bench        14 of 16 items passed, 32 s
   after, A       SIGNOFF PARTIAL hix (not signed off): 3 passed; not run: coverage, mutants, ...
                  PASS  bench        16 of 16 items passed, 30 s
   after, B       SIGNOFF PARTIAL hix (not signed off): 3 passed; not run: coverage, mutants, ...
                  PASS  bench        16 of 16 items passed, 32 s
   after          SIGNOFF PARTIAL hix (not signed off): 3 passed; not run: coverage, mutants, ...
                  PASS  bench        16 of 16 items passed, 28 s

In every clone the runs workload, ops, resize_hot, errors, resets_core, resets_apb and random with seeds 1 to 3
passed. Before the mend, the resize run failed in every clone on the route at RESIZE_COMMIT, and the registers run on
base alignment except in the CURSOR only clone.

.. list-table::
   :header-rows: 1

   * - Case (run, step)
     - Without its mend
     - After the mend
   * - PARKS of fills (cache, "an insert, a delete and a lookup alone on lines not cached each miss and wait once")
     - fails (before): ``op 1 alone on line 00000005, not cached: MISSES +1 and PARKS +0, expected +1 and +1``
     - passes
   * - Livelock, ten inserts with a 20-cycle memory (cache, "ten inserts on six lines of one set")
     - fails (PARKS only): ``6 of them unanswered 800 cycles after they were offered`` (answered at 46 50 90 84 and
       six times none)
     - passes, last answer at cycle 187 after the first acceptance
   * - Livelock, ten inserts with a 300-cycle memory (cache, "the same with a 300-cycle memory")
     - fails (skip 20): ``6 of them unanswered 6400 cycles after they were offered`` (answered at 326 330 650 644
       and six times none)
     - passes, last answer at cycle 1,307 with the committed testbench and with edit A
   * - Eight requests on six lines of one set, memories of 15 to 25 cycles (cache)
     - passes (skip 20 and 300) at all eleven latencies, so the case does not fail without the mend of the replay
       offer
     - passes with the committed testbench and with edit B
   * - Route at RESIZE_COMMIT (resize, "commits while requests flow in every cycle, with a 30-cycle memory")
     - fails (before): ``fill of line 00020277 on ID 13 outside the table (N 8, old array at 00010000, new array at
       00020000)``
     - passes
   * - Base alignment (registers, "bases aligned to their arrays and the cursor at most 2^N")
     - fails (before): ``write of 00000001 with strobes 1111 to register 018 completed with PSLVERR 0, expected 1``
       (OLD_BASE at N = 9, the first refused write of the step)
     - passes
   * - CURSOR limit (registers, same step, after the base writes)
     - fails (CURSOR only): ``write of 00000101 with strobes 1111 to register 020 completed with PSLVERR 0,
       expected 1`` (CURSOR at N = 8, the first write above 2^N), after every base write of the step passed
     - passes

The ten inserts hang before the mend as in set-stress-1, which saw hangs at memory latencies 21 and 301. The memory
model of that time answered a read L - 1 cycles after its address handshake for a latency of L, so those are the read
answer times of this case's 20 and 300 cycles. The scratch testbench of set-stress-1 is not in the repository, so its
count was not compared further.

The eight requests on one set are answered in time on the RTL without the replay offer's mend. That case therefore
does not show the livelock at its latencies of 15 to 25 cycles, and only the two ten-insert steps fail on it.

Not checked
-----------

The ten inserts with a 300-cycle memory and the eight requests were reached before the mend only with a scratch
edit of the testbench, and the CURSOR limit only with a hand-made hix_regs.sv that no commit holds. With the
committed testbench and committed RTL these three cases are still not reached before the mend. The eight requests
were run without the replay offer's mend only with the PARKS change in place, and at no latency outside 15 to 25
cycles. Each run used the simulator's seed 1 only, and coverage, mutants and gate-level runs were not part of this
check.
