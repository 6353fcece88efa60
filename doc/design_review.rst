Rawhide-HIX design review
=========================

Each finding below is a concrete case, worked through the plan against the requirements before design work began, in which the plan fails. The plan was changed for each, and no requirement was eased. Three more cases (SR-1 to SR-3), found by a second reading of the changed plan, are settled in the same way.

Bench runs are named by their plusargs ("bench run test=...") and cases by what they do.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - A miss picks clean way 0 holding line V. An insert then hits V and dirties it, and the fill later overwrites way 0, so the insert is lost. A third miss to the set can aim a second fill at the same way.
     - Serious
     - The victim's tag is rewritten at the miss with the new line and the pending bit, a dirty victim is written back from the read made by the miss, the entry matches the victim line until B, pending ways are not chosen as victims, and the S5 bypass covers the victim line (Ordering, rule 2).
     - Bench run test=cache, case of a miss taking a victim, then an insert to the victim line and a third miss on the set. Message model (``make model``), run message.
   * - DR-02
     - An insert of key k is in S1 the cycle before the cursor passes its bucket. A lookup of k one cycle later routes to the new bucket, misses and answers NOT_FOUND before the insert lands.
     - Serious
     - A request routed with an older cursor allocates an entry on its destination line at S5 and replays, so younger requests park behind it (rule 6).
     - Bench run test=resize, insert then lookup of one key on each cycle offset around a cursor step. Pipeline model, run pipeline, and its counterexample pipeline-no-stale-route.
   * - DR-03
     - An insert on an old bucket ahead of the mover misses, the probe parks behind its fill, the cursor passes the bucket, and the replayed insert parks in the window behind the probe, so neither moves.
     - Serious
     - The window holds only buckets whose probe has resolved, and only requests younger than the probe park on it (rule 3).
     - Bench run test=resize, a miss just ahead of the mover whose probe waits behind the fill. Deadlock checks of both models.
   * - DR-04
     - With 8 entries, five admitted lookups that miss with dirty victims need 10 entries, and replays after a cursor step can need write-back entries when none is free.
     - Serious
     - A miss takes one entry that also carries its write-back. Non-replay operations are admitted only while the free entries cover all such operations in S1 to S5 plus one, and replays keep their entry.
     - Bench run test=resize, parked inserts filling the tracker in the mover window, then a cursor step with dirty victims. ``make bench-tracker8`` runs test=workload, test=cache and test=resize with eight entries.
   * - DR-05
     - ``rsp_ready`` is low with 3 free response slots and 10 lookups parked on one fill. The replays issue and 7 responses reach S6 with no slot.
     - Serious
     - An answering operation, replays included, is admitted only while the response queue has a slot for it and for all answering operations in S1 to S6.
     - Bench run test=cache, a burst of replays with ``rsp_ready`` held low, and back-to-back hits into a slowly drained response queue.
   * - DR-06
     - With both toggles of a two-phase APB handshake at 1, ``presetn`` alone makes the core see a request that nobody issued, and each later transfer completes one step early. ``rst_n`` alone repeats the last transfer.
     - Serious
     - Four-phase handshake idle low on both sides, each side's flops cleared by either reset through a synchronized copy of the other.
     - Bench run test=resets_apb, each reset alone and both together in each cycle of an APB write at the minimum length, and an APB access in the first cycle after each reset.
   * - DR-07
     - From an all-ones start every tag reads valid and dirty, and the first miss writes back 64 bytes of ones to an arbitrary line.
     - Serious
     - A walk writes zero tags to all 512 tag words after ``rst_n`` before ``req_ready`` can rise. The cursor is readable and can be restored.
     - Bench run test=resets_core, ``rst_n`` mid-resize with the cursor saved and restored. Gate simulation of ``signoff`` from random and all-ones starts (not run yet). Four-state reset check (``make check-four_state``).
   * - DR-08
     - ``req_ready`` is a synchronously reset flop, so at the first edge after ``rst_n`` falls it is still 1 and a request is accepted and lost. Closed clock gates also keep the synchronous reset from acting.
     - Serious
     - Handshake outputs are forced low by the asynchronously asserted reset, and the clock gates of a domain are forced open while its reset is asserted.
     - Bench run test=resets_core, ``rst_n`` in each cycle of a request, a fill burst and a write-back burst, with handshake outputs checked low from the first edge of reset in every run. Four-state reset check.
   * - DR-09
     - DECERR on all mover writes lets the cursor pass all buckets and the commit proceed. A DECERR fill installs garbage as a valid line.
     - Serious
     - Buckets pass only on OKAY, an error stops the mover at the bucket, a failed fill installs nothing and answers ERROR, write-back errors set a sticky status, and all errors are counted (rule 8).
     - Bench run test=errors, SLVERR and DECERR on a fill, a write-back, a mover read and a mover write.
   * - DR-10
     - Six entries are held for operations in flight and an entry lives about 312 cycles, so 16 entries carry one miss per about 31 cycles, not per 19.
     - Serious
     - The miss interval is derived from ``TRACKER_ENTRIES`` in the plan (23 entries give one per 19), and the parameter is set after the first synthesis.
     - Bench run test=workload, figure ``miss_interval_cycles`` against the 300-cycle memory model (20.8 cycles at 16 entries in run rel-9).
   * - DR-11
     - At 85% gating the idle estimate is 2.5 to 3.3 mW against about 15 mW at full load, 17 to 21%.
     - Serious
     - About 95% of flops gated, pin registers and AXI slices included. The register file's gate opens only for APB transfers and counted events.
     - Gated-share and idle-power checks (``make check-gated_share``, ``make check-idle_power``) with the windows of bench run test=workload. On the final layout of run rel-9, 99.19% of flops gated and idle power 5.90% of full load.
   * - DR-12
     - Canyons of 10 um hold 373 um2 of flops, 185 um2 of logic and about 195 um2 of hold buffers, 66 to 90% full, with 256-bit buses through the mouth and tags over it.
     - Serious
     - Canyons of about 14 um, mouths limited to about 200 signals with wide transfers serialized, tags beside the mouths, and early macro clocks in place of hold buffers.
     - Placement run records in runs/ (canyon fill 43.8% at 14 um) and the floorplan check in ``make ci``. On the final layout of run rel-9 the canyons are 42.3% and 45.8% full (``scripts/canyon_contents.tcl``), and global routing ended with no overflow.
   * - DR-13
     - With bump rows at y = 30 + 60j the third row falls outside a 145 um outline, the north band is fed by one VDD bump, and static drop reaches 3% at about 11.5 mW of cell power.
     - Serious
     - Bump grid centred on the outline, with the outermost sites at most 30 um from each edge.
     - Power-grid trial run pdn-1 and the grid track-share check. With the corrected macro power of the locked limits, the ``signoff`` IR check read 3.51% on VSS on release 1.1's grid (run ir-5); the M7 bundles were then weighted to the net of each column's middle-row bump (run ir-6), and release 1.2 reads 2.60% on VDD and 2.78% on VSS (run rel-16).
   * - DR-14
     - A deleted slot holds ``{0, 0}`` and matches a lookup whose remainder is 0, which returns HIT with pointer 0.
     - Minor
     - A lookup matches only non-empty slots.
     - Bench run test=ops, a lookup of remainder 0 after a delete.
   * - DR-15
     - N = 8 and B = 16 satisfy N - B <= 15, but h[8] is not in the stored remainder, so the split bit is lost.
     - Minor
     - B <= N always holds, and a resize starts only with N - B <= 15 and N <= 27, or is refused with an error status.
     - Bench run test=registers, geometry bounds, refused resize starts and starts accepted at the bounds. A start with B above N cannot be written, because the geometry write is refused first.
   * - DR-16
     - The set interlock holds a same-set update three cycles behind another, one update per four cycles.
     - Minor
     - The updated bucket is forwarded from S5 in place of the interlock.
     - Bench run test=workload, figure ``hit_updates_one_set_per_cycle`` (0.5).
   * - DR-17
     - Mover probes at top priority take two array slots every 16 cycles and cut lookups to 0.875 a cycle.
     - Minor
     - The mover takes free slots, and one in every ``MOVER_SLOT_GAP`` cycles when it has waited that long.
     - Bench run test=workload, figure ``hit_lookups_resize_per_cycle`` with the mover running (0.939, at least 15/16).
   * - DR-18
     - The die centre (86, 72.5) lies on way 1's MY macro or its halo, so the clock root cannot be placed there.
     - Minor
     - The root is placed at the centroid of the sinks above the macro row.
     - Insertion-delay check (``make check-insertion_delay``). On the extracted layout of run rel-9 (release 1.0) the latest register is clocked at 314.3 ps at SS, and on a second placement it was 354.2 ps (run rep-1). On run rel-14 (release 1.1) it is 261.8 ps, and 260.7 ps on the second placement (run rep-3): the figure repeats within 1.1 ps (run record tree-9).
   * - DR-19
     - Liberty areas of the macros (12,426 um2) were used in place of the LEF footprints (12,624 um2), and the write-data flops were given as 512 in one table and 1,024 in another.
     - Minor
     - LEF footprints and 1,024 write-data flops are used throughout.
     - Utilization check (``make check-utilization``) and the floorplan check in ``make ci``, on the LEF footprints (run synth-size).
   * - SR-1
     - After ``rst_n`` the tag walk ends and ``req_ready`` rises before software has restored the geometry and cursor. Requests are routed with the reset geometry to wrong lines, and the guarded writes are then refused because the engine is not drained.
     - Serious
     - ``CTRL.ENABLE``, cleared by ``rst_n``, holds ``req_ready`` low until software sets it after the restore.
     - Bench run test=resets_core, requests offered from the first cycle after ``rst_n`` with a resize restored first. Message model, counterexample message-no-enable.
   * - SR-2
     - A flush writes back dirty line L and invalidates it. A lookup of L misses, and its fill read overtakes the write in the fabric and returns the bucket from before the flush, so the updates written back are lost from the cache's view.
     - Serious
     - A flush write-back holds a tracker entry matching its line until its B response, under the admission rule. Requests on the line park and refill only after the write. ``FLUSH_BUSY`` stays 1 until the last response.
     - Bench run test=cache, a request on a dirty line in every cycle of its flush with the write answered late. Message model, counterexample message-no-flush-entry.
   * - SR-3
     - A dirty victim or a bucket copied by a probe must leave the canyon in several beats, but the next operation's array read overwrites the canyon read flops after the first beat. The write-back or move-queue copy then mixes two buckets.
     - Serious
     - A 512-bit transfer register in each way's canyon holds the bucket while it leaves, 128 bits a cycle. A miss or probe that needs a busy register parks, or is held, before any tag word changes. The register raises the canyon fill, which the plan derives.
     - Bench run test=cache, a dirty victim whose way still sends the previous one, and back-to-back dirty misses with W held low. Message model, counterexample message-no-transfer-park, covered by the test=cache case of a flush with W held while the mover probes lines of the flushed ways.

Changes after the review
------------------------

The implementation changed the plan in the points below. A review of these changes followed (next section).

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Test or run
   * - M7 carries a bundle of eight VDD and VSS strap pairs at each bump column, fed at 72 points.
     - One strap pair a site dropped 7.0% and 11.5% in the first grid trial.
     - Run pdn-1, grid track-share check.
   * - The outline is 180 x 171.72 um, not about 180 x 140 um.
     - The scan netlist of the frozen RTL has 9,318 um2 of standard cells (run freeze) against the estimate of 6,500 um2.
     - Utilization check, run synth-size.
   * - A mover probe that meets a tracker entry, a pending line or a busy transfer register is refused at S5 and issued again, and takes no tracker entry.
     - A probe then does not wait in the tracker and is not counted by the admission rule.
     - Pipeline model, bench run test=resize.
   * - A lookup that misses parks first and takes its miss when it replays. Inserts and deletes take the miss at once.
     - Order within a line then follows the wait mask that each entry records at allocation.
     - Bench runs test=cache and test=random.
   * - A request whose own line is pending in its set (its tag written with the pending bit by a miss) parks, even when the S5 bypass would let it proceed. Other lines of the set go on.
     - This is simpler than the bypass on the victim line, which it makes unreachable.
     - The counterexample pipeline-no-bypass-victim cannot fail at the ports of this RTL, which is a listed weakness of the bench.
   * - Tracker entries have a third state for a write-back that is still unanswered after its request is done, which flush write-backs also use.
     - Found by the message model.
     - Message model, bench run test=cache.
   * - The AXI register slices are two-entry queues, whose data registers load on the write side only.
     - A ready pin reached the 257 load enables of the write-data slice and missed setup by 33 ps after the clock tree.
     - A random comparison with the previous slice (400,000 cycles, equal at the ports), bench run test=cache.
   * - The AXI read-data register loads whenever it holds no beat, and responses no longer wake the AXI clock gate.
     - m_axi_rvalid reached 256 load enables (-29.5 ps) and the clock-gate enable (-26.7 ps) in run rel-1. A response arrives only while a read or write is open, which keeps the unit awake.
     - Bench runs test=workload, test=errors and test=resize, four-state check.
   * - A refused probe of the bucket at the cursor claims it. Later requests on the bucket park in the mover window, the probe no longer waits for them, and a claimed bucket is probed again, and counted in ``MOVER_BUSY``, after ``MOVER_RUN`` is cleared.
     - A refused probe had no place in its line's order. With the line looked up in every cycle an entry was always present when the probe returned, and the cursor stayed at the bucket (finding RC-4).
     - Bench run test=resize_hot (failed before the change), test=resize, ``make bench-tracker8``.

Review of the changes
---------------------

The requirements, the plan, the interface specification and the table above were read by one reviewer new to the
design, starting with the commonest cases. Each finding below was turned into a bench case that drives its failing
sequence at the ports and checks the outcome that the requirements call for. Three findings rest on a reading of
the row on pending sets in the table above that did not match the RTL, which parks only a request whose own line is
pending. The row is corrected above. The fourth showed a fault in a variant of its case.

.. list-table::
   :header-rows: 1

   * - Finding
     - Description
     - Severity
     - Resolution
     - Test or run
   * - RC-1
     - A lookup that hits is held behind an unrelated fill of its set, breaking the hit latency and the hit rate.
     - Serious
     - Not a fault of the RTL. Only a request on the pending line itself parks.
     - Bench run test=cache, 64 lookups of a cached line beside a held fill of another line of its set, answered at one a cycle within 8 cycles, in both ways.
   * - RC-2
     - A hit that parks at S5 after leaving the admission count at S4 takes an entry that was not reserved, so a later miss finds none.
     - Serious
     - Not a fault of the RTL, for the same reason as RC-1.
     - Bench run test=cache, the tracker filled to two free entries, then an insert miss, a lookup of a cached line of the same set and an insert miss of another set, all answered.
   * - RC-3
     - After a fill error the victim way stays pending and its set locks up.
     - Serious
     - Not a fault of the RTL. The case passes, and the set stays usable after the failed fill.
     - Bench run test=errors, a victim way's fill answered SLVERR and then DECERR, followed by lookups of the set's cached line and a new read of the failed line.
   * - RC-4
     - A refused mover probe holds no place in its line's order, so traffic on the line can starve the resize.
     - Serious
     - Fixed. The refused probe claims the bucket at the cursor (table above).
     - Bench run test=resize (line cached at the start, passed before the fix) and test=resize_hot (line uncached at the start, failed before the fix with the cursor held at its bucket for 20 us).


Review of the mover-error change
--------------------------------

The change that answers requests on a bucket stopped by a mover error, first built as an ECO on release 1.2 (eco/mover_error.patch) and now part of the RTL, was read against the requirements, the plan, the interface specification and its ordering rules in a review separate from its design. The cases below were worked through the patched RTL, and each finding was shown in a simulation of the patched testbench. Each finding then became a case of bench run test=errors on the patched sources, which fails on the input named in the last column.

.. list-table::
   :header-rows: 1

   * - Finding
     - Description
     - Severity
     - Resolution
     - Test or run
   * - EC-1
     - With flush write-backs holding all 16 tracker entries until their write responses, a lookup and an insert accepted on the stopped bucket wait in the request stage for a free entry and are answered 1,021 cycles after acceptance, against T(1) = 35 of the change as then written.
     - Serious
     - The bound was wrong. A request accepted while every entry is held counts T(k) from 8 cycles after the entry that it takes is freed (interface specification, Mover errors). The engine does not bound that wait, because the memory decides when the write responses come.
     - Bench run test=errors, case of requests without an entry: answered 30 cycles after the freed entry (figure ``mover_error_freed_entry_cycles``, with the pipelined scan of run record eco1). Counted from acceptance, as the old text did, the case fails with 239 cycles against 37.
   * - EC-2
     - After the stop, a flush empties the cache and every held request has been answered, so ``DRAINED`` and ``CACHE_EMPTY`` read 1 and a ``CURSOR`` write is accepted. It empties the mover window, and an insert on the stopped bucket is then answered OK and written.
     - Serious
     - Fixed in the RTL. The mover's stop flop joins the register guard, so writes of ``GEOMETRY``, the bases and ``CURSOR`` are refused with ``PSLVERR`` until ``rst_n``.
     - Bench run test=errors, case of guarded writes after the stop: the writes and ``RESIZE_START`` are refused, and requests on the bucket still answer ERROR. Without the guard term it fails with "write of 00000000 to register 020 accepted, expected PSLVERR".
   * - EC-3
     - A dirty line that the mover's probe took for a bucket above the failed one is lost at the recovery reset, where the text named only the failed bucket. After the restore the key answers NOT_FOUND, and the mover splits the stale DRAM line again.
     - Minor
     - The specification names every bucket at or above the saved cursor, and says that a flush before ``rst_n`` saves only the lines still in the cache. The behaviour is that of release 1.2.
     - Bench run test=errors, case of a dirty line at recovery: the insert on bucket 21 answers NOT_FOUND after the restore and after the second split, and a flushed insert on bucket 100 still hits.
   * - EC-4
     - After the error-first choice of the replay offer was registered a cycle ahead (trial eco1-11), the specification gave a request behind the answer of a failed fill as the case that takes the priority a cycle late. Such a request becomes eligible when the fill's entry leaves its wait mask, which the registered terms already cover, so it takes the priority at once.
     - Minor
     - The specification names the case that can be late: a request that the last pipeline stage leaves waiting with its error bit set and nothing to wait for. No bench input reaches it, and the bound holds either way.
     - Bench runs with a monitor for an entry that becomes error-eligible without the registered choice naming it: no such cycle in ten runs, the errors run among them, which keeps the choice set for 445 cycles. With the combinational choice, the errors run gives the same answer lines and figures (95 and 30 cycles).

The other cases asked for in the review held. An ERROR answer cannot race a replay of its own line, because an entry held in the window is never offered and the wait masks keep the order on the line; this was worked by reading, and the closest bench case replays lookups and fills of other sets while the answers go out. A request accepted in the error response's own cycle, a bucket below the cursor that stopped in flight, a fill error and a mover error on one line, and ``rst_n`` while the answers go out are cases of bench run test=errors that pass on the patched sources. The assertions that a stop never meets a claim of the probe head held in those runs with assertions enabled.

The registered choice itself was read and simulated in the same way. Every term that can take a waiting entry out of the error-eligible state before the next cycle is among the choice's inputs, or changes only entries that are not waiting, so the choice never names an entry that has been taken, freed, reparked or reset. The entry loaded into the offer register in the same cycle can still be named, and the offer register's guard against a second take drops it, as it did before. The two new assertions fire on small mutants of the logic that they guard: the term for the offered entry left out, the freed-entry term a cycle early, and the second-take guard removed. The timing of the new paths, the scan and clock gating of its 17 flops and an 8-entry build were not part of this review.
