Rawhide-HIX interface
=====================

Rawhide-HIX maps 64-bit key digests to 48-bit object pointers through a bucketed hash table in card DRAM. Requests arrive on the west edge, responses leave on the west edge, table lines move over an AXI4 master on the east edge, and software controls the engine over APB4 on the north edge.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.06 GHz (943 ps). All ports except APB are synchronous to it.
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously, released through a two-flop synchronizer on ``clk``.
   * - ``pclk``
     - in
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - APB reset, active low, asserted asynchronously, released through a two-flop synchronizer on ``pclk``.
   * - ``scan_en``
     - in
     - Scan shift enable. Held at 0 in functional operation.
   * - ``test_mode``
     - in
     - Test mode. Held at 0 in functional operation. When 1, the reset synchronizers are bypassed.
   * - ``scan_in[7:0]``
     - in
     - Scan chain inputs. Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``pclk``.
   * - ``scan_out[7:0]``
     - out
     - Scan chain outputs. They are 0 in the RTL and are connected when the chains are stitched.

Both clocks must run while either reset is asserted. At other times ``pclk`` may stop between APB transfers. Each reset must stay asserted for at least 8 ``pclk`` cycles (80 ns), which also covers at least 8 ``clk`` cycles. That length covers the two-flop synchronizer of the domain, the forced opening of its clock gates, one synchronous reset edge behind them, and the two-flop synchronizer that carries the reset to the other domain's handshake flops.

``rst_n`` alone clears the request and response path, the tracker, the mover, the memory port, the event counters and all core registers (``CTRL``, ``GEOMETRY``, the bases, ``CURSOR``, ``ERROR``). After its release, the engine writes a zero tag word into each set of both ways (256 ``clk`` cycles). The cache is then empty, and any update that was not yet written to DRAM is lost. While ``rst_n`` is asserted, and for two ``pclk`` edges after the synchronized core reset ends, APB transfers complete with ``PSLVERR`` high, reads return 0, and writes have no effect. A transfer that a reset interrupts may or may not have taken effect, and is not repeated.

``presetn`` alone clears only the APB side, which is the APB slave and its half of the clock-crossing handshake. Core registers, counters, the cache and traffic are unaffected. A transfer in progress when either reset is asserted is abandoned. Neither reset repeats or invents a register access.

While a reset is asserted, the handshake outputs of its domain are held low from the asynchronous assertion on: ``req_ready``, ``rsp_valid``, ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_bready``, ``m_axi_arvalid`` and ``m_axi_rready`` for ``rst_n``, and ``apb_pready`` for ``presetn``. The AXI fabric must be reset with ``rst_n``.

Requests and responses
----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``req_valid``
     - in
     - Request valid.
   * - ``req_ready``
     - out
     - Request ready. A request is accepted on a rising edge of ``clk`` with both high.
   * - ``req_data[127:0]``
     - in
     - ``{op[2:0], id[12:0], ptr[47:0], digest[63:0]}``, with ``op`` in bits 127:125 and ``digest`` in bits 63:0.
   * - ``rsp_valid``
     - out
     - Response valid.
   * - ``rsp_ready``
     - in
     - Response ready. A response is taken on a rising edge of ``clk`` with both high.
   * - ``rsp_data[63:0]``
     - out
     - ``{status[2:0], id[12:0], ptr[47:0]}``, with ``status`` in bits 63:61.

The handshakes follow the usual valid and ready rules. Once ``rsp_valid`` is high, it stays high and ``rsp_data`` stays stable until the response is taken. ``req_ready`` may fall without a request being offered. Each accepted request is answered once, and the response is tagged with the ``id`` of the request. The engine does not interpret ``id`` and does not require ids to be unique.

``req_ready`` is low while ``CTRL.ENABLE`` is 0, while the tag walk after ``rst_n`` runs, and when the engine cannot take another operation (response queue or tracker reserve). ``ENABLE`` is 0 after ``rst_n``, which lets software restore the geometry, bases and cursor before the first request is accepted. A write of ``ENABLE`` takes effect on ``req_ready`` by the time the APB write completes (``apb_pready``), unless another condition above holds ``req_ready`` low. Clearing ``ENABLE`` during traffic stops acceptance from the next cycle on. Requests already accepted complete and are answered.

.. list-table:: Operations
   :header-rows: 1

   * - ``op``
     - Name
     - Effect
     - Statuses
   * - 0
     - LOOKUP
     - Returns the pointer of the lowest non-empty slot whose remainder matches.
     - HIT, HIT_MULTI, NOT_FOUND
   * - 1
     - INSERT
     - Writes ``{r, ptr}`` into the lowest empty slot, unless a slot already holds exactly ``{r, ptr}``.
     - OK, EXISTS, FULL, INVALID
   * - 2
     - DELETE
     - Clears the lowest slot holding exactly ``{r, ptr}``.
     - OK, NOT_FOUND, INVALID
   * - 3 to 7
     - none
     - No effect.
     - INVALID

.. list-table:: Statuses
   :header-rows: 1

   * - ``status``
     - Name
     - Meaning
   * - 0
     - OK
     - The insert or delete was made.
   * - 1
     - HIT
     - Exactly one non-empty slot matched the remainder.
   * - 2
     - HIT_MULTI
     - More than one non-empty slot matched. The pointer is that of the lowest.
   * - 3
     - NOT_FOUND
     - No slot matched.
   * - 4
     - EXISTS
     - The bucket already holds exactly ``{r, ptr}``. Nothing was written.
   * - 5
     - FULL
     - The bucket has no empty slot. Nothing was written.
   * - 6
     - INVALID
     - Unknown opcode, or an insert or delete with ``ptr`` equal to 0. Nothing was written. Nothing is read from DRAM for it, and ``HITS`` and ``MISSES`` do not count it.
   * - 7
     - ERROR
     - The bucket could not be read from DRAM (an AXI error on its fill), or a mover error stopped the bucket (see Mover errors). Nothing was written.

The ``ptr`` of a response is the stored pointer for HIT and HIT_MULTI, and the ``ptr`` of the request for all other statuses.

A lookup that hits in the cache, with no contention, is answered with ``rsp_valid`` high after the seventh rising edge of ``clk`` that follows the accepting edge. On cache hits the engine accepts one lookup per cycle, or one insert or delete per two cycles, whether or not they share a set.

Table format
------------

A bucket is 512 bits and holds eight 64-bit slots. Slot k occupies bits 64k+63 to 64k, with the pointer in bits 47:0 and the remainder in bits 63:48. A slot whose pointer is 0 is empty. In DRAM a bucket is one 64-byte line, slot 0 at the lowest address, little-endian.

The hash h is CRC-32C (reflected polynomial 0x82F63B78, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF) over the eight digest bytes, least significant byte first. The check value of the ASCII string ``123456789`` under this CRC is 0xE3069283. The remainder is ``r = h[B+15:B]``. The current array has 2^N buckets and bucket index ``h[N-1:0]``. During a resize, the new array has 2^(N+1) buckets and bucket index ``h[N:0]``.

A line address is 30 bits in units of 64 bytes. The line of bucket i in an array is ``base | i``, and each base must therefore be aligned to the size of its array, ``OLD_BASE`` to 2^N lines and ``NEW_BASE`` to 2^(N+1) lines. A request whose old index ``h[N-1:0]`` is below ``CURSOR`` uses the new array, and any other request the old array.

The mover splits old bucket i into new buckets i and i + 2^N. Each non-empty slot keeps its slot number and goes to new bucket i when ``h[N]`` of its key is 0, and to new bucket i + 2^N when it is 1. ``h[N]`` is remainder bit ``N - B`` of the slot. The slot's other destination position is empty.

Ordering
--------

Requests on one bucket take effect, and are answered, in acceptance order. Responses to requests on different buckets may be returned in any order. During a resize, an insert or delete on a bucket that the mover has not yet passed can take effect either in the old bucket before it is split or in its destination after the split. The two orders give the same set of stored ``{r, ptr}`` pairs, but can give a different slot number, and so a different FULL outcome and a different HIT_MULTI pointer. Which of the two applies is free.

.. list-table:: Requests that meet
   :header-rows: 1

   * - Where requests meet
     - Outcome
   * - One bucket, any operations
     - Acceptance order, as if each completed before the next was accepted.
   * - One cache set or way, different buckets
     - Free order. Each request sees its bucket as last written.
   * - One bucket, request and mover
     - A request that the mover has passed uses the new array. A request accepted before the mover read the bucket takes effect before the split.
   * - One tracker entry
     - Requests parked on one line replay in acceptance order.
   * - One AXI ID
     - At most one read and one write burst are outstanding on each ID, and the per-ID ordering of the fabric is not relied on between different lines.
   * - One bucket, requests and a mover error
     - Requests held in the mover window on a stopped bucket are answered ERROR in acceptance order, after the older requests on the bucket that complete as usual.
   * - One register, APB and hardware
     - A software write and a hardware update of ``ERROR`` in the same cycle both take effect, and the set wins over the clear.
   * - Flush and traffic
     - A request on a line being written back by a flush waits until the write's response, then reads the line again.

AXI4 memory port
----------------

The engine is an AXI4 master with 256-bit data. Each transfer moves one bucket as a burst of two 32-byte beats at a 64-byte aligned address, with bits 255:0 of the bucket in beat 0. The burst length (1), size (5, 32 bytes), burst type (INCR), full write strobes, and zero cache, protection, lock and QoS attributes are fixed by the fabric and are not ports.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``m_axi_awvalid``, ``m_axi_awready``
     - out, in
     - Write address handshake.
   * - ``m_axi_awid[5:0]``
     - out
     - Write ID.
   * - ``m_axi_awaddr[35:0]``
     - out
     - Byte address, ``{line, 6'b0}``. Bits 5:0 are always 0.
   * - ``m_axi_wvalid``, ``m_axi_wready``
     - out, in
     - Write data handshake.
   * - ``m_axi_wdata[255:0]``
     - out
     - Write data.
   * - ``m_axi_wlast``
     - out
     - High on the second beat.
   * - ``m_axi_bvalid``, ``m_axi_bready``
     - in, out
     - Write response handshake.
   * - ``m_axi_bid[5:0]``, ``m_axi_bresp[1:0]``
     - in
     - Write response ID and status.
   * - ``m_axi_arvalid``, ``m_axi_arready``
     - out, in
     - Read address handshake.
   * - ``m_axi_arid[5:0]``
     - out
     - Read ID.
   * - ``m_axi_araddr[35:0]``
     - out
     - Byte address, ``{line, 6'b0}``. Bits 5:0 are always 0.
   * - ``m_axi_rvalid``, ``m_axi_rready``
     - in, out
     - Read data handshake.
   * - ``m_axi_rid[5:0]``, ``m_axi_rdata[255:0]``, ``m_axi_rresp[1:0]``, ``m_axi_rlast``
     - in
     - Read ID, data, status and last beat.

.. list-table:: AXI IDs
   :header-rows: 1

   * - ID
     - Use
   * - ``{1'b0, e}``
     - Fill read, dirty-victim write-back or flush write-back of tracker entry e.
   * - ``{1'b1, q}``
     - Mover read of move-queue slot q, or one of the two destination writes of that slot.

Reads of different IDs may complete in any order, and write responses likewise. The fabric must not interleave the beats of different read bursts. A response other than OKAY (SLVERR, DECERR, or EXOKAY, which the engine does not request) is an error. The engine keeps ``m_axi_bready`` high outside reset. A fill error installs nothing, answers every request waiting on that line with ERROR, whatever its ``op`` and ``ptr``, and sets ``ERROR.FILL``. A request on that line that is accepted up to 2 cycles after the handshake of the failed read's last beat may still be answered ERROR, while ``rsp_ready`` is high, no other fill completes, no request on another line is ready to replay, and neither a flush nor the mover is working. A request accepted later reads the line again. A write-back error sets ``ERROR.WRITEBACK``. Each error response is counted in ``AXI_ERRORS``.

The engine writes a line only from the cache (write-back of a dirty line) or from the mover (destination buckets). A resize does not read or write a line of the new array that a request may already have cached.

Mover errors
~~~~~~~~~~~~

A mover read or write error stops the mover at that bucket, which is neither split again nor passed, and sets ``ERROR.MOVER_READ`` or ``ERROR.MOVER_WRITE``. The mover issues no further probe, but a probe already in the pipeline at the error can still be accepted, and its bucket is then read from DRAM, or copied from the cache, after the error. Buckets in flight at the error and buckets accepted in this way finish their transfers, and those not yet split stop too, so the cursor stops at or below the failed bucket. ``MOVER_BUSY`` falls once every read, write and copy that the mover started has ended. From then until ``rst_n``, every bucket left in the mover window is stopped. These are the failed bucket and each bucket that stopped in flight. A bucket whose probe was refused is not among them. The mover accepts probes in bucket order, so while the probe of the cursor's bucket waits, no mover transfer is outstanding that could fail.

A request that waits in the mover window on a stopped bucket is answered ERROR with its own ``ptr`` and changes nothing. This holds for the requests parked there before the error and for every request accepted later. A lookup accepted later misses in the cache, because the mover's probe of the bucket has taken its line or found it uncached, so it parks and is answered ERROR like an insert or delete. The answers on one bucket follow acceptance order, behind any older request on the bucket that was accepted before the mover's probe and completes as usual. An unknown opcode, or an insert or delete with ``ptr`` equal to 0, parks like any other request if an earlier request on the bucket still holds a tracker entry when it reaches the tracker check, because that check comes before the opcode check, and it is then answered ERROR. Otherwise it is answered INVALID. It is therefore answered INVALID if no earlier request on the bucket is unanswered at its acceptance, and ERROR if the earlier requests are still held for the error. When an earlier request is answered while it passes through the pipeline, either status may be given. Requests on buckets that the cursor has passed or that the mover has not reached are not affected.

With ``rsp_ready`` held high, a request held on a stopped bucket is answered within T(k) = TRACKER_ENTRIES + 9 + 12k cycles of the later of the error response and its own acceptance, where k is the number of ERROR answers that the engine gives in that time, its own included. The error response is the handshake of the last beat of the failed read burst, or of the failed write response. For a bucket that stopped in flight, T(k) counts instead from the handshake of the last mover response of any transfer that the mover issued, including the read of a probe accepted after the error, plus one cycle for each bucket that the cursor passes after it. The memory decides when that response comes, so the engine does not bound the time from the error to it. A probe accepted shortly before or after the error that hits in the cache copies the bucket into the move queue instead of reading it. That copy has no response on the memory port, and if it ends after the last mover response, the count starts when it ends. With one stopped bucket and no other ERROR answers, k is the number of requests on the bucket that are unanswered at that time, itself included, and when all 16 tracker entries of the default size hold requests on the bucket, the last of them is answered within T(16) = 217 cycles. An older request on the bucket that completes as usual delays the answers behind it by its own time, which T(k) does not include. For a request accepted after the error response, T(k) also assumes that no install or other replay is taken while it waits to enter the pipeline, because every replay goes ahead of a new request there.

The request stage admits a request only while a tracker entry is free for it. A request that is accepted while every entry is held therefore waits there, and its T(k) counts from 8 cycles after the entry that it takes is freed, in place of its acceptance. An entry is free at the latest once the request that it holds has been answered and its write-back, if it has one, has had its write response on ID ``{1'b0, e}``. Waiting requests take the freed entries in acceptance order. A flush step that has waited ``MOVER_SLOT_GAP`` cycles goes ahead of a waiting request, and if it writes back a dirty line, it takes the freed entry. The write-back's address on that entry's ID then comes before the request is answered, and the request takes the next entry that is freed. The 8 cycles are 2 for the registered count of free entries and 6 for one flush step that is taken first and writes nothing back. The memory decides when the write responses come, so while every entry is held the engine does not bound the time from acceptance to the answer.

.. list-table:: Answer time after a mover error
   :header-rows: 1

   * - Step
     - Cycles
   * - The last read beat is written to the move queue in four rows before the slot is marked failed (one cycle for a write response)
     - 4
   * - The tracker examines one entry a cycle
     - up to TRACKER_ENTRIES
   * - The entry's slot and the mover's answer for it are registered, and the held entry is released with its error bit set
     - 2
   * - The oldest request is offered, arbitrated, passes S1 to S6 and reaches the response register
     - 9
   * - The offer already registered when the entry becomes eligible goes first, and array slots reserved by held operations delay the replay
     - up to 4
   * - Each later request replays once the one ahead of it has freed its entry and left its wait mask, and waits as in the step above
     - 8 + 4

An entry with its error bit set is offered ahead of installs and of other replays, lowest entry first. Installs and other replays therefore wait only while ERROR answers are offered, and they delay an answer only as in the fifth step. A request that the last pipeline stage leaves waiting with its error bit set and nothing to wait for takes this priority one cycle after it becomes eligible, so one install or replay can be offered ahead of it. The terms add up to TRACKER_ENTRIES + 7 + 12k cycles from the error response for the k-th answer. A request accepted later takes 6 cycles from acceptance to its tracker entry in place of the first term, which accounts for the other 2 cycles of T(k). An ERROR answer on another bucket, including one behind a failed fill, is offered first if its entry is lower and delays the request by at most 4 cycles, which is why k counts every ERROR answer. Replays have the first priority in arbitration, so new requests do not delay them, and with ``rsp_ready`` high the response queue always has room.

The stop lasts until ``rst_n``. ``RESIZE_START`` is refused while the resize is active, ``RESIZE_COMMIT`` needs a cursor that can no longer be reached, and writes of ``GEOMETRY``, the bases and ``CURSOR`` are refused with ``PSLVERR`` even after a flush has set ``DRAINED`` and ``CACHE_EMPTY``. No register write can therefore open a stopped bucket to requests again.

Recovery is by ``rst_n``: software saves ``CURSOR``, pulses ``rst_n``, and restores the resize as below, and the mover then starts again from the saved cursor. A request that is not yet answered when ``rst_n`` is asserted is lost without a response.

When the probe of a bucket hits in the cache, the mover takes the line and invalidates it without a write-back, because the split writes its content to the destination lines. For every bucket at or above the saved cursor, the failed bucket included, the updates that such a line held and DRAM did not are lost at the reset. The mover may already have written the split of the bucket, but after the restore the bucket is served from its old line in DRAM, and the mover later splits that line again over the destination lines. Buckets below the saved cursor were passed, and their destination lines hold every update. Before the reset, software can clear ``MOVER_RUN`` and write ``FLUSH`` once ``MOVER_BUSY`` has fallen, which writes back the dirty lines still in the cache. Nothing recovers the lines that the probes took, and their updates come back only if software repeats the inserts and deletes on those buckets after the restore.

APB4 register file
------------------

The APB4 slave runs on ``pclk``. ``apb_paddr`` is a byte address and the low two bits are ignored. Each transfer takes at least the handshake to ``clk`` and back, and ``apb_pready`` is therefore low in the first cycles of each access phase. ``apb_pstrb`` selects the bytes that a write changes. ``apb_pprot`` is not used. A write to a read-only register, an access to an unmapped address, and a write that the table below refuses complete with ``apb_pslverr`` high and no effect. A read with ``PSLVERR`` returns 0. Bits outside a register's fields are ignored on write and read as 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x48495801
     - Block identifier and version.
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``ENABLE``: requests are accepted. [1] ``MOVER_RUN``: the mover may start new buckets.
   * - 0x008
     - ``COMMAND``
     - WO, reads 0
     - none
     - [0] ``FLUSH``. [1] ``RESIZE_START``. [2] ``RESIZE_COMMIT``. A write must set exactly one of these bits, or it is refused.
   * - 0x00C
     - ``STATUS``
     - RO
     - 0x00000001
     - [0] ``WALK_BUSY``. [1] ``DRAINED``. [2] ``CACHE_EMPTY``. [3] ``FLUSH_BUSY``. [4] ``RESIZE_ACTIVE``. [5] ``MOVER_BUSY``. [6] ``RESIZE_DONE``.
   * - 0x010
     - ``ERROR``
     - RW1C
     - 0
     - [0] ``RESIZE_REFUSED``. [1] ``FILL``. [2] ``WRITEBACK``. [3] ``MOVER_READ``. [4] ``MOVER_WRITE``.
   * - 0x014
     - ``GEOMETRY``
     - RW, guarded
     - 0x00000808
     - [4:0] ``N``, 8 to 28. [12:8] ``B``, 0 to 16, at most ``N``.
   * - 0x018
     - ``OLD_BASE``
     - RW, guarded
     - 0
     - [29:0] line address of the current array.
   * - 0x01C
     - ``NEW_BASE``
     - RW, guarded
     - 0
     - [29:0] line address of the new array.
   * - 0x020
     - ``CURSOR``
     - RW, guarded
     - 0
     - [28:0] first old bucket that the mover has not passed.
   * - 0x024
     - ``MOVER_SLOT_GAP``
     - RW
     - 16
     - [7:0] cycles that a waiting mover probe or flush step lets requests go first, 1 to 255. A write of 0 is refused.
   * - 0x100
     - ``LOOKUPS``
     - RO
     - 0
     - Accepted lookups.
   * - 0x104
     - ``INSERTS``
     - RO
     - 0
     - Accepted inserts.
   * - 0x108
     - ``DELETES``
     - RO
     - 0
     - Accepted deletes.
   * - 0x10C
     - ``HITS``
     - RO
     - 0
     - Requests whose first probe hit in the cache. Replays are not counted.
   * - 0x110
     - ``MISSES``
     - RO
     - 0
     - Cache misses that allocated a fill.
   * - 0x114
     - ``WRITEBACKS``
     - RO
     - 0
     - Dirty lines written to DRAM, by victims and flushes, each counted when its write is issued, whatever the response.
   * - 0x118
     - ``PARKS``
     - RO
     - 0
     - Requests placed in the tracker to wait, behind another entry, in the mover window or for their fill. A request can be counted more than once.
   * - 0x11C
     - ``MOVED``
     - RO
     - 0
     - Old buckets passed by the cursor.
   * - 0x120
     - ``AXI_ERRORS``
     - RO
     - 0
     - Error responses, counted once for each read or write burst.

The counters are 32 bits, wrap at 2^32 and are cleared by ``rst_n``.

After ``rst_n``, ``STATUS`` reads only ``WALK_BUSY`` as 1 until the tag walk ends. ``WALK_BUSY`` then falls and ``DRAINED`` and ``CACHE_EMPTY`` rise.

``GEOMETRY``, ``OLD_BASE``, ``NEW_BASE`` and ``CURSOR`` are guarded. A write to one of them is accepted only while ``STATUS.DRAINED`` and ``STATUS.CACHE_EMPTY`` are 1, ``CTRL.MOVER_RUN`` is 0 and ``STATUS.MOVER_BUSY`` is 0, and no mover error has stopped the mover since ``rst_n``. A ``GEOMETRY`` write with ``N`` outside 8 to 28, ``B`` above 16 or ``B`` above ``N`` is refused. A ``CURSOR`` write above 2^N is refused. An ``OLD_BASE`` whose bits below N are not 0, or a ``NEW_BASE`` whose bits below N+1 are not 0, is refused, where N is the value that ``GEOMETRY`` holds at the write. Software must therefore write ``GEOMETRY`` before the bases. ``DRAINED`` means that no request is in the engine, no tracker entry is held and no AXI transfer is outstanding. ``CACHE_EMPTY`` is set when the tag walk or a flush ends and cleared when a line is installed.

``FLUSH`` is accepted only while the mover is stopped (``MOVER_RUN`` and ``MOVER_BUSY`` both 0). It writes all dirty lines back to DRAM and invalidates all lines. ``FLUSH_BUSY`` is 1 from the accepted write until the last write-back's response. Traffic may continue during a flush, and lines that it brings in stay valid. ``CACHE_EMPTY`` is therefore set at the end only if no line was installed during the flush. A ``FLUSH`` written while ``FLUSH_BUSY`` is 1 is accepted and starts the flush again from the first set.

``RESIZE_START`` is accepted when no resize is active, ``B`` is at most ``N``, ``N - B`` is at most 15 and ``N`` is at most 27. Otherwise it is refused with ``PSLVERR`` high, and ``ERROR.RESIZE_REFUSED`` is set. An accepted start sets ``RESIZE_ACTIVE``. The mover then works from ``CURSOR`` upwards while ``MOVER_RUN`` is 1. ``MOVER_BUSY`` is 1 while any bucket that the mover started is not yet passed or stopped by an error. A bucket whose probe was refused counts as started, and the mover finishes it even after ``MOVER_RUN`` is cleared. ``RESIZE_DONE`` is 1 when ``RESIZE_ACTIVE`` is 1 and ``CURSOR`` equals 2^N.

``RESIZE_COMMIT`` is accepted only while ``RESIZE_DONE`` is 1. In the cycle that it takes effect, ``N`` becomes N+1, ``OLD_BASE`` takes the value of ``NEW_BASE``, ``CURSOR`` becomes 0 and ``RESIZE_ACTIVE`` falls. No line address changes, so cached lines and waiting requests stay valid.

``CURSOR`` can be read at any time, which lets software save a resize and restore it after ``rst_n``. A saved value is valid once ``MOVER_RUN`` is 0 and ``MOVER_BUSY`` has fallen, or once a mover error has stopped the mover, because buckets in flight may still pass before that. To restore, software writes ``GEOMETRY``, the bases and ``CURSOR``, writes ``RESIZE_START`` if a resize was active, and then sets ``ENABLE`` and ``MOVER_RUN``.
