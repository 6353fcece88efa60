Protocol models
===============

The ordering and replay rules of the tracker, the cache and the mover are checked in two Murphi models before the tracker and mover RTL is written. The message model (``model/hix_message.m``) follows one cache set through the messages that pass between the cache, the tracker, the mover and DRAM, and treats any message that the state of its receiver does not expect as an error. The pipeline model (``model/hix_pipeline.m``) follows the same set through stages S0 to S5 one clock edge at a time, with the tables as registers: the tag array with its pending bit, the tracker entries with line, victim line, state and order, the mover window and the cursor, the S2 set compare that selects forwarding, the S4 match against registered entries, the S5 bypass against the entry written in the previous cycle, and the admission rule. Neither model contains a stall or bypass that the plan does not state.

``make model`` runs both (``make -C model``). It is not part of CI. Each run is generated with rumur, compiled with ``-O2 -mcx16`` and run on 4 threads, and must finish within 300 s. The times below were measured on a shared machine and vary with its load. The message runs include the liveness proof, which takes most of their time. Results are written to ``build/model/``.

Common abstraction
------------------

Both models hold one cache set of two ways and the lines that meet in it during a resize:

.. list-table::
   :header-rows: 1

   * - Line
     - Bucket
     - Keys
   * - ``OLD``
     - old bucket i, which the mover splits
     - 0 and 1
   * - ``LOW``
     - new bucket i
     - 0
   * - ``HIGH``
     - new bucket i + 2^N
     - 1
   * - ``OTHER``
     - a bucket of the same set that the mover has already passed
     - 2

Before the cursor passes bucket i, requests meet on ``OLD`` and ``OTHER``. After it passes, they meet on ``LOW``, ``HIGH`` and ``OTHER``, three lines in two ways, and misses evict. The lower bucket i-1 of the two-bucket mover window is kept abstract: it is probed, written and passed, and the cursor cannot pass bucket i before it, but no request reaches it.

A bucket is held as one presence bit per key, in DRAM, in each way, in each transfer register, in the move queue and in every transfer in flight. Every request records, when it is accepted, the presence of its key as the requests accepted before it left it. When the request takes effect in a bucket, the bucket's bit must equal that record. This single assertion checks data (no acknowledged update lost, a lookup sees the latest update of its bucket) and order (one bucket's requests take effect in acceptance order). The victim way is chosen freely among the ways that the rules allow, in place of the LRU bit. Tracker entries form a scalarset, so runs are reduced by their symmetry.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - ownership
     - No two ways hold one line. A clean valid line equals DRAM. At most one of a dirty way, a transfer register and a write in flight owns a line's data (message model). The new lines of bucket i are not cached before the cursor passes i, and the old line is not cached while bucket i is in the window.
   * - data and order
     - The acceptance-time record above, at each hit and each replay. A request answered with ERROR is taken out of the record, so the requests after it must see the bucket without it.
   * - answers
     - Every accepted request is answered exactly once, and the requests of one bucket are answered in acceptance order (message model). ERROR is answered only on a stopped bucket or on the line of a failed fill, and a request accepted on a stopped bucket is answered ERROR.
   * - messages
     - A fill, write response, mover read or mover copy, or an error response to one of them, that reaches a state that does not expect it is an error, as is a second read or write on one AXI ID.
   * - tracker
     - A pending way is always matched by an entry, a stale tag is not chosen as victim, the entry count is consistent, and each park finds an entry.
   * - deadlock
     - A drained state has an empty pipeline, no entry held, no pending way, idle transfer registers, and the mover idle, done or stopped. In the message model a drained state must be reachable from every reachable state (rumur ``liveness``). In the pipeline model new requests can stop in any state, and each state after that must have a successor until the engine has drained.

A full set (both ways pending or holding lines with entries, and a third request to park) needs three entries, and the message model is therefore also run with three entries. Each model carries cover points for the collisions that it is meant to reach (stale route, bypass on line and on victim line, forwarding, window park, parked entries moved at a cursor step, dirty victims, a full set, a busy transfer register). The error runs add covers for the cases around a stop: a fill in flight on the line of bucket i, a request in the pipeline and a parked probe at the stop, a probe accepted after the stop, a lower bucket or bucket i passing after the stop, a finished bucket that is held, and a reset with answers pending or with an update of the stopped bucket lost. A cover that is not hit fails the run. Covers that one configuration cannot reach are removed from that run only, as listed below.

Message model
-------------

A new request or mover probe is routed when it is accepted and resolved at a later step, so the cursor can move in between. Replays of the oldest entry of a line happen at any time, and an entry that cannot proceed parks again. Fills are answered by DRAM and delivered in two separate steps, so that a read can be answered before a write to the same line lands. A write is performed and answered in one step. Dirty victims and mover copies leave the canyon through a transfer register for each way. Flush write-backs take a tracker entry with only a victim line, and the flush walk steps over a way whose line has an entry or whose fill is in flight. A core reset clears everything but DRAM, drops the transfers in flight, and sets the reference record of each key to DRAM as the saved cursor routes it, since ``rst_n`` loses updates not yet in DRAM. Software then restores the cursor and sets ``ENABLE``.

In the error runs, memory may answer any fill, mover read or mover write with an error, and a mover error may also come from the lower bucket i-1 or from a bucket above i, which are kept abstract. A fill error installs nothing and answers its own request and every request parked on its line with ERROR, oldest first. A mover error stops the mover until ``rst_n``, and no split starts after it. The stop holds every bucket that the mover started and that the cursor can no longer pass. That is the failed bucket, and bucket i whenever the lower bucket is held, even after both of its destination writes were answered OKAY. Probes are accepted in bucket order, so an error on a bucket above i can arrive only once the probe of bucket i has been accepted. A probe of bucket i that is parked when an error on the lower bucket arrives is not issued again, and the bucket stays unstarted. A probe that is still in the pipeline at the stop can be accepted after it, and its bucket then stops in flight. A lower bucket that had finished still passes after the stop, and so does bucket i after an error on a higher bucket if its high write had already been sent. The tracker answers each request parked on a stopped bucket with ERROR, in acceptance order behind every older entry of the line, and a request accepted later parks and is answered in the same way. A failed mover write is taken as not landed, because the destination is written again before the cursor passes.

.. list-table:: Message model runs
   :header-rows: 1

   * - Run
     - Size
     - States
     - Rules fired
     - Time
     - Covers out of reach
   * - ``message``
     - 2 entries, one operation between acceptance and resolve, flush once, no reset, no AXI errors
     - 7,486,088
     - 33,343,641
     - 183 s
     - full set (needs a third entry), every cover of an error
   * - ``message-reset``
     - 2 entries, one core reset, no flush, no AXI errors
     - 1,795,477
     - 7,774,665
     - 42 s
     - full set, probe on a busy transfer register (needs the flush), every cover of an error
   * - ``message-entries3``
     - 3 entries, lookups and inserts only, no flush, no reset, no AXI errors
     - 1,090,818
     - 5,244,158
     - 41 s
     - probe on a busy transfer register, every cover of an error
   * - ``message-error``
     - 2 entries, fill and mover errors, no flush, no reset
     - 1,709,700
     - 7,296,195
     - 43 s
     - full set, probe on a busy transfer register, the two covers of a reset
   * - ``message-error-reset``
     - 2 entries, fill and mover errors, one core reset, no flush
     - 5,081,905
     - 24,192,064
     - 139 s
     - full set, probe on a busy transfer register

Pipeline model
--------------

One rule is one clock edge. In it, S4 takes its tracker match from the entries as registered at the start of the cycle, S3 reads the tag and data arrays, and S2 notes whether S3, S4 or S5 holds an operation of the set. S5 then resolves with, in order: the compare of a route to the old array against the current cursor (rule 6), the S4 match, the bypass against the line and victim line of the entry written at S5 in the previous cycle, the mover window, and hit or miss on the tags, which are the current ones if S2 found an operation ahead and the S3 read otherwise. Array updates made at S5 are seen by S3 reads from the next cycle. Arbitration into S1 gives fills and replays first, then the mover probe, then the request held in S0, and the admission rule holds new operations in S0 until enough entries are free. Requests are lookups and inserts only. An entry that parks in the mover window is not replayed again until the cursor step moves it to its destination line, so that after traffic stops every cycle makes progress and a deadlock shows as a state without a successor. The run starts with the resize under way and bucket i-1 already probed.

.. list-table:: Pipeline model runs
   :header-rows: 1

   * - Run
     - Size
     - States
     - Rules fired
     - Time
   * - ``pipeline``
     - 2 entries, window of two, S0 to S5, traffic may stop in any state
     - 21,872,060
     - 59,244,406
     - 99 s

What the models leave out
-------------------------

- Write-back errors, and every AXI error in the pipeline model. The message model resolves a replay in one step, so a replay that is between S1 and S5 when the tracker sees the stop is left to the testbench.
- Requests to a bucket above i. Such a bucket appears only as the source of a mover error.
- The response queue and ``rsp_ready``, and the admission term for response slots.
- Geometry writes, ``RESIZE_COMMIT`` and more than one resize step per bucket.
- ``MOVER_SLOT_GAP``. The probe may take any slot in which no replay is due.
- The array port schedule. The second slot that a write takes is not modelled, because the plan states no stall for it.
- Deletes in the pipeline model and in the three-entry message run, so bucket contents there only grow. Deletes, the flush and ``rst_n`` are checked in the two-entry message runs only.
- A miss whose dirty victim's transfer register is still busy. With three lines the only line not cached is the one being written back, and it parks on the victim match. The case needs a fourth line in the set. The park rule is in both models, but the case must be covered by the testbench.
- Requests to the lower window bucket, and more than one set. A held lower bucket is therefore checked only through bucket i, which the model stops in the same ways.

Counterexamples
---------------

Each fix below is a constant in its model, and ``make model`` also runs every model with one fix turned off and requires a counterexample. The traces are kept as testbench cases.

.. list-table::
   :header-rows: 1

   * - Case
     - Trace and testbench case
     - Rule that fixes it
   * - ``message-no-enable``
     - Bucket i is moved and passed. ``rst_n`` is asserted, and an insert of key 0 is accepted before software writes ``CURSOR`` and goes to old bucket i. After the cursor is restored, a lookup of key 0 goes to new bucket i and answers NOT_FOUND. Testbench case: reset after a resize step, then a request in the first cycle after the tag walk.
     - ``ENABLE`` is 0 after ``rst_n`` and ``req_ready`` stays low until software sets it, after restoring geometry, bases and cursor.
   * - ``message-no-flush-entry``
     - A delete of key 1 misses on ``OLD`` and dirties the line after its fill, while an insert of key 0 waits in the pipeline. A flush writes the line back with no entry and invalidates it. The insert then misses, its fill is answered before the flush write lands, and it dirties the line again, so the line has two owners and the flush write can overwrite the insert. Testbench case: flush with a dirty line, a request on that line in each cycle of the write-back, and memory that answers the fill before the write.
     - A flush write-back takes a tracker entry that matches the line until its B response, so a request on that line parks and refills after the write.
   * - ``message-no-transfer-park``
     - An insert dirties ``OTHER`` in way 0. The flush captures way 0 in its transfer register. Software sets ``MOVER_RUN`` during the flush, a lookup refills ``OLD`` into way 0, and the mover probe hits way 0 while the register still holds the write-back. The copy overwrites it, the write-back is not sent, its entry is not freed, and a later lookup of ``OTHER`` parks forever (deadlock). Testbench case: flush with a slow write channel while the mover starts and probes a bucket of the same way.
     - A miss with a dirty victim, or a probe hit, whose way's transfer register is busy parks at S5 before any tag changes.
   * - ``message-no-stop-answer``
     - An insert of key 0 dirties ``OLD``. The probe of bucket i hits and copies it, and a delete of key 0 parks in the window. While the low destination write is in flight, an error on a higher bucket stops the mover, so the high write is never sent. Without the answer the delete waits until ``rst_n`` and the engine never drains. Testbench case: a mover read error on a later bucket while a bucket's low destination write is in flight and requests are parked on it.
     - Every request parked on a stopped bucket is answered ERROR.
   * - ``message-no-stop-order``
     - A lookup misses on ``OLD``. The mover probes bucket i while bucket i-1 is in flight, and an error on bucket i-1 stops the mover with that probe in the pipeline. The lookup's fill fails and is answered ERROR, and the probe is then accepted and reads bucket i, which stops in flight. Two more lookups park in the window, and the younger is answered ERROR first. Testbench case: requests held on a stopped bucket, checked for acceptance order, and a probe accepted after the error.
     - An ERROR answer waits, like a replay, for every older entry of its line.
   * - ``message-no-stop-finished``
     - Requests fill ``OLD`` and ``OTHER``, and an insert dirties ``OLD``. The probe of bucket i hits and copies ``OLD``, and a delete of key 1 parks in the window. The low write is answered, and while the high write is in flight an error on bucket i-1 holds the cursor below bucket i. The high write is then answered OKAY, so bucket i has finished its move but will never be passed, and the delete waits until ``rst_n`` unless the finished bucket counts as stopped. Testbench case: a mover error on the cursor's bucket while the next bucket's last destination write is in flight, with a request parked on the next bucket.
     - A bucket that has finished its move above a held bucket is stopped too.
   * - ``message-no-probe-order``
     - A lookup misses on ``OLD``, and the probe of bucket i parks behind it after the cursor passes bucket i-1. The lookup completes and leaves ``OLD`` cached. An error on a higher bucket then stops the mover while the probe waits, so bucket i stays claimed with its line in the cache. A second lookup, accepted after the error, hits and is answered without ERROR. The run leaves out the invariant that a stop meets no claim, which would end it first. Testbench case: a claimed bucket whose probe is then accepted before an error on the bucket above, and a probe refused at an error, whose bucket stays unstarted.
     - Probes are accepted in bucket order, so no bucket above the probe head has a transfer out while a claim holds.
   * - ``pipeline-no-forward``
     - Lookups of key 0 (``OLD``) and key 2 (``OTHER``) issue in consecutive cycles and both miss. The second uses the tags read at S3, before the first set way 0 pending, and chooses way 0 as its victim too. Testbench case: two misses to one set, back to back, with the set empty.
     - An operation whose set has an operation in S3 to S5 takes the tags and bucket from S5, not from its own array read.
   * - ``pipeline-no-bypass``
     - A lookup of key 1 and an insert of key 0, both on ``OLD``, issue in consecutive cycles and both miss. The S4 match of the insert ran before the entry of the lookup was registered, and at S5 the insert finds the line pending with no match. Testbench case: two requests to one missing bucket in consecutive cycles.
     - S5 compares the line against the line of the entry written in the previous cycle.
   * - ``pipeline-no-bypass-victim``
     - After the cursor passes, ``LOW``, ``HIGH`` and ``OTHER`` are in use and ``HIGH`` is dirty. A miss evicts ``HIGH`` and, in the next cycle, a lookup of key 1 (``HIGH``) finds no tag and no match, misses, and its fill is answered before the write-back lands. The cache then holds a stale clean line. Testbench case: a miss that evicts a dirty line followed in the next cycle by a lookup of that line, with memory that answers reads before writes.
     - The S5 bypass also compares the victim line of the entry written in the previous cycle.
   * - ``pipeline-no-admit``
     - Two lookups of key 0 and the mover probe issue in three consecutive cycles with two entries. The first misses, the second parks behind it, and the probe finds no entry to park in. Testbench case: ``TRACKER_ENTRIES`` back-to-back misses and parks on one bucket, with the mover probing it.
     - A new operation (request, probe or flush step) enters S1 only while the free entries are at least the new operations in S1 to S5 plus one.
   * - ``pipeline-no-stale-route``
     - A lookup of key 0 misses on ``OLD`` and the probe parks behind it. An insert and a second lookup of key 0 follow and are routed to ``OLD``. The mover finishes bucket i and the cursor passes while they are parked or in the pipeline, which makes their route stale at S5. Without the re-route they resolve on the old line, which the mover has already split, and the lookup does not see the insert. Testbench case: requests and replays on a bucket in every cycle around its cursor step.
     - S5 compares the old index of every request and replay against the current cursor, and a stale one takes an entry on its destination line (rule 6).

Decisions
---------

These choices were made while writing the models and are part of the specification.

- An entry parked in the mover window waits for the cursor step that moves it, rather than replaying again.
- An entry is freed only when its request has taken effect and its write-back has been answered. An entry whose request is done but whose write-back is outstanding keeps only the victim line, and a flush write-back entry is of the same kind. The tracker therefore needs a third state beside FILL and PARKED (write-back only).
- A flush write-back goes through the way's transfer register and takes a tracker entry under the admission rule. The flush walk waits at a way whose line has a tracker entry or a fill in flight.
- The two destination writes of one move-queue slot are issued one after the other, because each AXI ID carries at most one write.
- The S5 bypass holds the entry written at S5 in the previous cycle. That covers a new entry, a replay that keeps its entry but changes its line (stale route) and a replay that turns its entry into a fill with a new victim.
- A fill passes through the pipeline as an operation beside the replays and writes the tag and data at S5, so that forwarding covers it like any other update.
- A pending tag that is not matched by an entry or by the bypass is an error, not a miss.
- The exception of rule 3 for requests older than the probe does not act. Because the window holds only buckets whose probe has resolved, and the probe resolves after all older requests of its bucket, both models assert that an older request never meets the window. The RTL may keep the age compare, but the testbench cannot reach it.
- Software may set ``MOVER_RUN`` during a flush. The probe then meets the flush's transfer register, which the park rule handles.
- After ``rst_n``, the content that the engine must return is DRAM as routed by the restored cursor. A write in flight at the reset may or may not have landed.
- A mover error stops every bucket that the mover started and that the cursor can no longer pass, until ``rst_n``. This includes a bucket whose two destination writes were answered OKAY above a held bucket. A lower bucket whose writes were all answered still passes, and a bucket whose probe is refused at the stop stays unstarted.
- Every request parked on a stopped bucket is answered ERROR, and nothing is written. The answers follow acceptance order, and each waits behind every older entry of its line. A request accepted later parks and is answered in the same way. A lookup accepted later misses, because the probe of the bucket has taken its line or found it uncached, so lookups that hit still pass the window.
- A claim of the probe head forms only while no mover transfer at or above the cursor is outstanding, and never after a stop, as in the RTL, which asserts it. A stop therefore never meets a claim, no fill of a stopped bucket's line is outstanding, and the model checks both as an invariant.
- A stopped bucket is never below the cursor, because the cursor passes a bucket only after both of its writes are answered OKAY. The message model asserts this at every cursor step.
