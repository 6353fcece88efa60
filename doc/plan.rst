Rawhide-HIX plan
================

Rawhide-HIX is the hash index engine of the key-value offload NIC, one engine for each 200G port. It maps a 64-bit key digest to a 48-bit object pointer through a bucketed table in card DRAM, keeps recently used buckets in a two-way cache of seven SRAM macros, and doubles the table in the background while traffic continues. The block is implemented flat in ASAP7 on a seven-layer stack (M1 to M7) with a 1.06 GHz core clock. The scope planned about 48,000 standard cells and 10,000 flops. The netlist at full size has 62,425 standard cells, 12,077 of them flops, beside the seven macros (run rel-9, see Sizes).

The ports, registers, table format and ordering seen from outside are specified in Rawhide-HIX interface. Figures without a run name are plan figures or estimates. A measured figure names the run that gave it, and the run table in runs/ and the table of the README collect them. The floorplan, clock tree, grid, timing and routing figures are those of run rel-9, the release run, which is ``make signoff`` from a clean checkout of commit 73003db.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work
     - Main state
   * - Request stage
     - ``hix_req``
     - Input skid buffer, arbitration, CRC-32C, remainder, old and new index, cursor compare, line address
     - About 400 flops
   * - Bucket cache
     - ``hix_cache``
     - Two ways of 256 sets, data in four ``fakeram7_256x256`` (way w, half k), tags in two ``fakeram7_256x34``, remainder compares, way and slot select, slot update, forwarding, LRU bit per set, tag walk, flush walk
     - 1,092 macro output flops, 1,024 write-data flops, 256 LRU flops, 1,024 transfer-register flops
   * - Tracker
     - ``hix_tracker``
     - ``TRACKER_ENTRIES`` entries with line, victim line, request, state (FILL or PARKED) and order, the one-cycle check, in-order replay
     - About 170 flops an entry
   * - Mover
     - ``hix_mover``
     - Probes old buckets through the pipeline, prefetches misses, stages up to 32 buckets in one ``fakeram_256x64`` (eight rows a bucket), splits them, writes both destinations, owns the cursor and the window
     - Move-queue macro, 32-bucket scoreboard
   * - Memory port
     - ``hix_axi``
     - AXI4 register slices at the east pins, arbitration between fills, write-backs and the mover, IDs
     - About 700 flops
   * - Register file
     - ``hix_regs``
     - APB4 slave on ``pclk``, four-phase handshake to ``clk``, configuration, commands, status, error bits, counters
     - About 600 flops

The tag word is ``{valid, dirty, pending, tag[21:0]}`` in bits 24:0 of the 34-bit tag macro word. Bits 33:25 are written as 0 and ignored on read. The cache set of a line is ``line[7:0]`` and its tag ``line[29:8]``. Each macro, clock gate and synchronizer is instantiated through a wrapper module.

Pipeline
--------

One operation issues per cycle. The arbiter in S0 takes a replay first, then a mover probe, then a new request. The macros are single-port, so an operation that also writes the array takes a second array slot: an insert or delete (its slot write), a miss (the victim's tag write), a mover probe that hits (its tag invalidate) and a fill.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S0 accept
     - Request register at the west pins, arbitration
   * - S1 hash
     - CRC-32C of the digest, remainder, old index, compare with the cursor, line address
   * - S2 issue
     - Macro address and enables in registers at the canyon mouths, set compare against updates in S3 to S5
   * - S3 array
     - Macro read, 1,024 data outputs registered in the canyons and 68 tag outputs beside the tag macros, sixteen remainder and pointer compares and empty-slot detect on the captured bucket
   * - S4 compare
     - Two tag compares, tracker match against all registered entries, old index against the cursor and the probe head
   * - S5 resolve
     - Hit or miss, tracker decision (proceed, park, allocate, re-route), bypass compare against the entry allocated in the previous cycle, way select, pointer select by a tree of pairs, slot update
   * - S6 respond
     - Response register at the west pins

An operation whose set has an update in S3 to S5 takes the updated bucket forwarded from S5 in place of its array read. Because the slot compares are made in S3, a slot patched at S5 is compared by precomputed compares, and an install two operations ahead is taken from the way's transfer register. Same-set updates therefore run at one per two cycles, as updates on different sets do, and a lookup does not see a stale bucket.

Hit latency
~~~~~~~~~~~

The S2 registers drive the macro pins, and the macro registers its address on the following edge, so the array stage spans two edges. Counted from the accepting edge (edge 0), an uncontended hit is answered as follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
   * - 0
     - S0 request register (acceptance)
   * - 1
     - S1 hash results
   * - 2
     - S2 macro address and enables
   * - 3
     - Macro address and enable (inside the macro)
   * - 4
     - S3 read data in the canyons, tag words beside the tag macros
   * - 5
     - S4 compare results
   * - 6
     - S5 resolved response and slot update
   * - 7
     - S6 response register, ``rsp_valid`` high

The hit latency is 7 cycles against the 8 allowed, which leaves one cycle for a later register stage if a path needs it. Contention (a full skid buffer, ``rsp_ready`` low, a park) adds to this figure and is outside the bound.

Admission
~~~~~~~~~

An operation that is not a replay enters S1 only while the free tracker entries are at least one more than the non-replay operations already in S1 to S5. Each of those operations can need an entry at S5 (to park, to miss, or to re-route), and the rule guarantees that each finds one. A replay keeps its entry and needs none. A flush write-back takes its entry under the same rule. A mover probe takes no entry. A probe that meets an entry, a pending line or a busy transfer register is refused at S5 and issued again. A refused probe of the bucket at the cursor claims that bucket, so that later requests on it park in the mover window and the probe waits only for the entries older than its claim. The count of free entries is registered. It lags by one cycle when an entry is freed and is exact when one is allocated, which only makes the rule stricter.

An operation that will answer enters S1 only while the response queue has a free slot for it and for every answering operation already in S1 to S6, replays included. To sustain one lookup a cycle with ``rsp_ready`` high, the queue must therefore have at least seven free slots at each admission, one for the new operation and six for S1 to S6.

A miss takes one tracker entry. That entry also carries the write-back of a dirty victim, so no second entry is needed later.

Ordering
--------

The rules below give the orders specified in Rawhide-HIX interface. They are model-checked in Murphi, and the sizes of the models and what they found are given in Protocol models.

1. A request whose line matches a tracker entry parks behind it. Entries for one line replay in allocation order.
2. A miss allocates one FILL entry and takes its victim way in the same cycle. The tag word of the victim is rewritten at once with the new line and the pending bit set. From then on the victim line misses, and a pending way is not chosen as a victim. The bucket of a dirty victim, already read by the miss, is written back, and the entry also matches the victim line until the B response of the write-back. If both ways of the set are pending or hold lines with entries, the miss parks until one frees. Such a miss, and a replay that meets a pending line, is offered again at once, so waiting entries take turns in the replay offer from the entry after the last one offered, and none can keep back the entries that would free the set. When the fill returns, data and tag (pending cleared) are written and the line's entries replay in order. The S5 bypass compares both the line and the victim line of the entry allocated in the previous cycle.
3. The mover window is the set of old buckets whose probe has resolved at S5 and that the cursor has not yet passed, together with the bucket at the cursor once its probe has been refused and has claimed it. Inserts, deletes and misses to a bucket in the window park, and lookups that hit proceed. A request older than the probe of its bucket is not held by the window.
4. The probe of old bucket i passes the tracker like a request and is ordered behind earlier entries for ``old[i]``. A refused probe is issued again. At the bucket under the cursor, the first refusal of the probe fixes its place, and requests that reach S5 later park in the window behind it. A probe hit copies the bucket into the move queue and invalidates the line without a write-back. A probe miss reads DRAM. The mover takes an array slot only when no request waits, or once every ``MOVER_SLOT_GAP`` cycles after waiting that long.
5. The cursor passes bucket i only when both destination writes of i have been answered OKAY and all lower buckets have passed. In that cycle, entries parked on ``old[i]`` move to their destination line, and later requests to the new buckets park behind them.
6. A request routed with an older cursor is found at S5 by its old index being below the current cursor. The route and the epoch bit that dates it are taken in the same cycle (S2), so a commit between S0 and S2 gives a route of the committed geometry. It allocates an entry on its destination line and replays from there, so younger requests to that bucket park behind it.
7. Geometry, bases and cursor can be written only while the engine is drained, the mover is stopped and the cache is empty. A flush writes back all dirty lines and invalidates the cache, and is accepted only while the mover is stopped.
8. An AXI error on a fill installs nothing and answers the requests parked on the line with ERROR. An error on a mover read or write stops the mover at that bucket, which stays in the move queue. An error on a write-back sets a sticky status. All errors are counted.

Reset, flush and canyon transfers
---------------------------------

Three cases found in the second review of the plan (SR-1 to SR-3 of the design review) are settled as follows.

Enable after reset
   ``rst_n`` clears ``CTRL.ENABLE``, and ``req_ready`` stays low until software sets it. The tag walk alone does not open the request port. Software first restores ``GEOMETRY``, the bases and ``CURSOR`` (and writes ``RESIZE_START`` if a resize was active), because the guarded writes are refused once traffic is in the engine.

Flush write-backs
   A write-back issued by a flush holds a tracker entry that matches its line until the write's B response, under the admission rule above. A request on that line parks behind the entry and refills only after the write has completed. Its fill therefore cannot return the DRAM contents from before the write. ``STATUS.FLUSH_BUSY`` stays 1 until the last flush response.

Transfer registers
   A bucket leaves a canyon over several cycles, because a canyon mouth carries only about 200 signals. Each way has a 512-bit transfer register in its canyon that holds a dirty victim or a bucket copied by a mover probe while it leaves, 128 bits a cycle over four cycles. A miss or probe that needs a busy transfer register parks, or is held at S5, before any tag word changes. Without the register the next array read would overwrite the canyon read flops after the first beat.

Sizes
-----

Flops
~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Flops (plan estimate)
   * - Request stage
     - 400
   * - Cache macro outputs (1,024 data, 68 tag)
     - 1,092
   * - Cache write data (512 a way)
     - 1,024
   * - Transfer registers (512 a way)
     - 1,024
   * - LRU bits
     - 256
   * - Tracker, 16 entries at 170
     - 2,720
   * - Memory port
     - 700
   * - Register file
     - 600
   * - Subtotal
     - 7,816

The mover's scoreboard and window, the response queue and the control make up the remainder of the plan's 10,000 flops. At 23 tracker entries the tracker adds 1,190 flops.

The netlist of the released RTL at 16 entries has 12,077 flops, of which 12,073 are scan flops and four belong to the reset synchronizers (run rel-9). The table counts them by unit from the instance names of the netlist.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan estimate
     - Netlist (run rel-9)
   * - Request stage (``u_req``)
     - 400
     - 674
   * - Bucket cache (``u_cache``)
     - 4,396
     - 4,684
   * - Tracker (``u_tracker``)
     - 2,720
     - 3,702
   * - Memory port (``u_axi``)
     - 700
     - 973
   * - Register file (``u_regs``)
     - 600
     - 614
   * - Mover, response queue and control (``u_mover``, ``u_response``, reset synchronizers)
     - 2,184
     - 1,430
   * - Total
     - 10,000
     - 12,077

The tracker holds nearly half of the excess, at 231 flops an entry where 170 were planned. Each entry also keeps the 32-bit hash of its request, and the tracker has a 512-bit write-back buffer, neither of which the estimate counted.

Payload registers that are read only under a valid bit have no reset, which keeps about 8,000 reset gates out of the canyons. Every valid, state and handshake flop is reset.

Tracker entries and miss rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A FILL entry lives for about 312 cycles: the 300-cycle DRAM round trip, the register slices on both sides of the AXI port, the fill's array slot and the replay. The admission rule holds up to six entries for operations in S1 to S5 plus the one being admitted, so ``TRACKER_ENTRIES - 6`` entries carry misses at a time. By Little's law the sustained miss interval is

   interval = 312 / (TRACKER_ENTRIES - 6) cycles.

.. list-table::
   :header-rows: 1

   * - ``TRACKER_ENTRIES``
     - Cycles per miss
   * - 8
     - 156
   * - 12
     - 52
   * - 16 (default)
     - 31
   * - 20
     - 22
   * - 23
     - 18.4
   * - 24
     - 17.3
   * - 28
     - 14.2
   * - 32
     - 12

By this estimate the default of 16 sustains one miss per about 31 cycles, not the one per 19 cycles that the function description gives. One miss per 19 cycles needs at least 23 entries (6 + 312/19 = 22.4). Dirty victims do not lengthen the lifetime much, because the write-back starts at the miss and its B response returns at about the same time as the fill. Parked requests and flush write-backs take entries from the same pool and lower the rate further. AXI IDs have five bits for the entry number, which bounds the tracker at 32 entries.

The implemented admission rule counts only the operations in S1 to S5 that can still take an entry, and a lookup that hits leaves its count at S4. Fewer entries are therefore held in reserve than the estimate assumes. The testbench workload measures the interval against its 300-cycle memory (figure ``miss_interval_cycles``):

.. list-table::
   :header-rows: 1

   * - ``TRACKER_ENTRIES``
     - Synthesized cells
     - Measured cycles per miss
   * - 8
     - 61,555
     - 41.2
   * - 16 (chosen)
     - 70,774
     - 20.6
   * - 23
     - 77,449
     - 15.1
   * - 32
     - not synthesized
     - 13.3

Each entry costs about 1,150 cells, so no setting within 8 to 32 brings the block to the 48,000 cells of the scope. The excess lies outside the tracker, mainly in the 11,964 flops and the wide cache and forwarding paths. Eight entries would come nearest, at 61,555 cells, but would halve the miss rate to one per 41 cycles. ``TRACKER_ENTRIES`` stays at 16, the specified default. Of the three synthesized settings it comes nearest to the one miss per 19 cycles of the function description, at one per 20.6 cycles. The syntheses, of an earlier RTL, are recorded in run synth-size. On the released RTL the bench measures one miss per 20.8 cycles (run rel-9).

Netlist size
~~~~~~~~~~~~

The netlist of the released RTL at 16 entries has 62,425 standard cells beside the seven macros (run rel-9). Its area is 20,827 um2 with the Liberty area of the macros, and scan insertion brings the standard cells to 9,280.5 um2. Placement adds the port buffers and repair (67,288 cells), and the final layout has 70,274 standard cells with the clock tree, hold buffers and routing repair, taps and fill aside.

.. list-table::
   :header-rows: 1

   * - Cells
     - First estimate
     - Netlist (run rel-9)
   * - Flops
     - about 10,000
     - 12,077
   * - Buffers
     -
     - 6,088
   * - Inverters
     -
     - 6,121
   * - Clock gates
     -
     - 87
   * - Other logic and ties
     -
     - 38,052
   * - Total
     - about 48,000
     - 62,425

The first estimate counted about 10,000 flops and their logic, which leaves about 38,000 other cells. The netlist lies 14,425 cells above the 48,000. The flops account for 2,077 of them (see Flops) and the buffers that synthesis inserts for 6,088. The remaining 6,260 cells lie in the wide datapaths that the estimate took as wiring: the 1,024-bit read of four macros into sixteen remainder compares and a 16:1 pointer select, the forwarding muxes of the bypasses into S4 and S5, and the write-data and transfer registers with their byte merges, each 512 bits a way.

Technology set-up
-----------------

The block uses M1 to M7 of the nine metals of the kit. The technology set-up script (flow/kit.tcl) writes a run-time copy
of the kit views into the build folder and changes nothing else:

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - Technology LEF
     - The kit's technology LEF without the layers V7, M8, V8, M9, V9 and Pad and without the vias and via rules that draw on them (V9 and Pad would otherwise join M7 to the pad layer)
   * - Cell LEF and GDS
     - The R, L and SL cell libraries, unchanged
   * - Liberty
     - The AO, INVBUF, OA, SEQ and SIMPLE groups of each flavour at SS, TT and FF, unchanged
   * - Macros
     - LEF and Liberty of ``fakeram7_256x256``, ``fakeram7_256x34`` and ``fakeram_256x64``, unchanged
   * - Tracks and RC
     - The kit's track and RC scripts without the lines for M8, M9, Pad, V7 and V8
   * - Layer map
     - The KLayout technology without the removed layers, pointed at the copied technology LEF

Its log (``build/kit/kit.log``) lists each block, line and layer-map entry that it removed.

Floorplan
---------

Outline
~~~~~~~

Starting utilization is the standard-cell area of the scan netlist over the core area less the LEF footprints of the macros:

   U = A_cells / (W x H - A_macros), so H = (A_macros + A_cells / 0.52) / W.

.. list-table::
   :header-rows: 1

   * - Macro
     - LEF size (um)
     - Count
     - Area (um2)
   * - ``fakeram7_256x256``
     - 33.25 x 84.0
     - 4
     - 11,172
   * - ``fakeram7_256x34``
     - 8.93 x 42.0
     - 2
     - 750
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 1
     - 702
   * - Total
     -
     - 7
     - 12,624

With the plan's estimate of 6,500 um2 of standard cells, the core area would be 12,624 + 6,500 / 0.52 = 25,124 um2, and a width of 180 um would give a height of 139.6 um. The scan netlist of the frozen RTL has 9,318 um2 of standard cells instead (run freeze), so the core area is 12,624 + 9,318 / 0.52 = 30,543 um2. The data-macro row sets the width at 180 um (below), and the core height follows as 170.64 um inside a 0.54 um margin, which gives the outline below. The floorplan stage computes the outline from the scan netlist and widens it if the ratio would fall below 1.0.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 6e63230, with this outline (run freeze):

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die width
     - 180.00 um
   * - Die height
     - 171.72 um
   * - Die area
     - 30,910 um2
   * - Aspect ratio (width over height)
     - 1.048
   * - Starting utilization
     - 52.0% of the core less the macros (9,318 um2 of scan-netlist cells)

From the freeze on, an RTL change needs a reason from a report, a review finding or a failing test.

One change followed, for review finding RC-4, in which the resize stalled in bench run test=resize_hot. A refused mover probe now claims the bucket at the cursor (Rawhide-HIX design review, Changes after the review). It adds two flops and a few dozen gates, and the outline is unchanged. Synthesis of the changed RTL gave 62,432 cells and 20,827 um2 against 63,080 cells and 20,864 um2 of the frozen RTL, a difference within the tool's variation from run to run.

Macro row
~~~~~~~~~

The four data macros lie in one row along the south edge. Way 0 is an MY macro and an R0 macro facing a vertical canyon, and way 1 repeats the pair. The backs of the two pairs abut with their 2 um halos. With 14 um canyons the row is 2 + 33.25 + 14 + 33.25 + 2 + 2 + 33.25 + 14 + 33.25 + 2 = 169 um wide and 84 um high, which leaves an east channel of about 11 um at 180 um. Clock, address and enable pins of the data macros face the canyon mouths at the top of each canyon.

The two tag macros sit in the band above the row, beside and not over the canyon mouths. The move-queue macro sits in the north-east beside the memory port.

Canyon fill
~~~~~~~~~~~

Each canyon contains its way's 512 read flops, 512 write-data flops and 512 transfer-register flops, the eight ``{remainder, pointer}`` compares, the 8:1 slot select and the slot update. The fill of a canyon of width w beside 84 um macros is

   fill = (A_flops + A_logic + A_hold) / (w x 84 um).

A scan flop (``SDFHx1``) is 0.3645 um2, so 1,024 flops take 373 um2 and 1,536 take 560 um2. The compares, select and update take about 185 um2. Hold buffers on the 512 macro inputs of a way would add about 195 um2.

.. list-table::
   :header-rows: 1

   * - Canyon contents
     - 10 um
     - 14 um
     - 16 um
   * - Read and write-data flops, logic
     - 66%
     - 47%
     - 42%
   * - The same with hold buffers
     - 90%
     - 64%
     - 56%
   * - With transfer register, no hold buffers
     - 89%
     - 63%
     - 55%
   * - With transfer register and hold buffers
     - 112%
     - 80%
     - 70%

The canyons may be at most 60% full including hold fixes. Hold buffers are avoided by clocking the data macros early (see Clocking). With the transfer registers in the canyons, a 14 um canyon is over the limit by about 3%, and a 16 um canyon meets it with about 60 um2 left for hold fixes. A 16 um canyon widens the row to 173 um and narrows the east channel to 7 um at a width of 180 um. The halos on the canyon faces come off the placeable width and must be kept narrow.

The flow keeps 14 um canyons, and placement does not hold a way's flops in its canyon. On the final layout of run rel-9 about a third of each group of 512 stands inside, as ``scripts/canyon_contents.tcl`` counts them (``DESIGN=build/hix/final.odb openroad -no_init -exit scripts/canyon_contents.tcl``):

.. list-table::
   :header-rows: 1

   * - Canyon
     - Read flops inside
     - Write-data flops inside
     - Transfer-register flops inside
     - Fill
   * - Way 0 (x 35.79 to 49.79 um)
     - 177
     - 172
     - 172
     - 42.3%
   * - Way 1 (x 120.29 to 134.29 um)
     - 189
     - 191
     - 176
     - 45.8%

The fill counts the area of every standard cell inside the canyon below the top of the macros, hold and clock buffers included, with taps and fill cells aside. The canyons therefore meet the 60% limit with room to spare, but they do not contain the planned 1,536 flops each. Timing closes with this placement all the same in run rel-9 (see Timing results).

Canyon mouths
~~~~~~~~~~~~~

A canyon mouth is limited to about 200 signals, and wide transfers are serialized at 128 bits a cycle, a bucket in four cycles. The table counts the signals through one mouth by direction.

.. list-table::
   :header-rows: 1

   * - Into a canyon
     - Signals
     - Out of a canyon
     - Signals
   * - Fill data beat
     - 128
     - Transfer-register beat
     - 128
   * - Request remainder and pointer
     - 64
     - Selected pointer
     - 48
   * - Macro address, enables, clock
     - 12
     - Match, exact-match and empty bits
     - 24
   * - Update and beat control
     - about 10
     -
     -
   * - Total
     - about 214
     - Total
     - about 200

Each direction is at the limit, and the two together carry about twice the limit. The congestion map of the placement run at the mouths decides whether the 128-bit beats are kept or halved to 64 bits (eight cycles a bucket).

Logic regions and pins
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - North-west
     - Request stage and response queue
   * - North centre
     - Tracker, register file below the APB pins
   * - North-east
     - Mover, memory port, move-queue macro
   * - East edge
     - AXI register slices

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - West, above the macro row
     - ``req_*``, ``rsp_*`` (196 pins)
     - Set by the pin script
   * - East
     - ``m_axi_*`` (about 640 pins)
     - M4 and M6
   * - North
     - ``apb_*``, scan, clocks and resets, ``clk`` at the centre
     - Set by the pin script

Placement uses halos around the macros and soft blockages at the canyon mouths. Pins, macros and regions are placed by script from queries on port and master names.

Final floorplan
~~~~~~~~~~~~~~~

The layout of run rel-9 keeps the frozen outline of 180.00 x 171.72 um (30,909.6 um2) and a core of 30,527.8 um2. The 9,280.5 um2 of scan-netlist cells give a starting utilization of 51.84% of the core less the macros (12,624.4 um2), at an aspect ratio of 1.048. The macros stand as follows, with corners in um.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left
     - Upper right
   * - ``u_cache.g_way[0].g_half[0].u_data.u_ram``
     - MY
     - 2.540, 0.576
     - 35.790, 84.576
   * - ``u_cache.g_way[0].g_half[1].u_data.u_ram``
     - R0
     - 49.790, 0.576
     - 83.040, 84.576
   * - ``u_cache.g_way[1].g_half[0].u_data.u_ram``
     - MY
     - 87.040, 0.576
     - 120.290, 84.576
   * - ``u_cache.g_way[1].g_half[1].u_data.u_ram``
     - R0
     - 134.290, 0.576
     - 167.540, 84.576
   * - ``u_cache.g_way[0].u_tag.u_ram``
     - MY
     - 26.860, 88.608
     - 35.790, 130.608
   * - ``u_cache.g_way[1].u_tag.u_ram``
     - MY
     - 111.360, 88.608
     - 120.290, 130.608
   * - ``u_mover.u_queue.u_ram``
     - R0
     - 152.820, 127.200
     - 169.540, 169.200

The canyons are 14.00 um wide, at x = 35.79 to 49.79 um for way 0 and 120.29 to 134.29 um for way 1, and 12.46 um remain between the row and the east edge of the die. Each tag macro stands 4.03 um above the row with its east edge on the west edge of its way's canyon, so the mouth itself stays free.

Clocking
--------

``clk`` enters at the middle of the north edge and drives a root buffer at the centroid of the sinks, above the macro row. The die centre lies on way 1's MY macro or its halo, and the root is kept off the macros. The unit clock gates sit just below the root, one each for the request and cache pipeline, the tracker, the mover, the memory port and the register file. The register-bank gates that synthesis adds from flop enables sit below them. The SRAM clock pins hang on the register tree. ``pclk`` has its own small tree for the APB side.

About 95% of the flops are behind a gate, the pin registers and the AXI slices included. In idle (clocks running, no requests, mover stopped, nothing outstanding) all unit gates are closed. The register file's gate opens only for an APB transfer or a counted event. While a domain's synchronized reset is asserted, its clock gates are forced open so that the synchronous reset acts.

The data macros are clocked earlier than the flops that drive their inputs, by at least the 50 ps macro hold plus the 8 ps hold uncertainty less the fast-corner clock-to-output of those flops. No hold buffers are then needed on the macro inputs in the canyons. The early clock is taken from the setup slack of the paths into the macros, which start at flops placed beside the pins. The read path gains the same time, and its hold is covered by the macro's clock-to-output of about 200 ps.

Insertion delay
~~~~~~~~~~~~~~~

The insertion delay is at most 350 ps at SS, measured to all sinks including the SRAM clock pins. The farthest sinks are the AXI slices at the north-east corner, about 125 um from the root, and the west pin registers, about 105 um. The budget below is drawn from the kit's SS Liberty tables for LVT cells at about 40 ps input slew, and from the clock wire RC of the platform.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget (ps)
   * - Input buffer and 35 um from the pin to the root
     - 45
   * - Root buffer
     - 35
   * - Unit clock gate driving its trunk
     - 45
   * - Trunk to the bank gates, up to 90 um in two buffered segments
     - 100
   * - Register-bank gate
     - 40
   * - Leaf buffer and leaf wires, up to 35 um
     - 55
   * - Total
     - 320

The two gate levels take about a quarter of the budget before the tree spreads, and about 30 ps is left. A gate cell driving more than a few femtofarads is slow (``ICGx1`` at SS rises from about 31 ps at 3 fF to about 135 ps at 23 fF). Each gate therefore drives one buffer or a small leaf group. The measured figures follow the description of the tree as built.

The tree as built has a ``BUFx12f`` root, the unit gates in a row below it, two levels of ``BUFx16f`` branch buffers and a cluster driver for each group of at most 24 registers within 30 um (a copy of the bank gate, or a leaf buffer). The first branch level keeps each canyon between data macros apart from the area above the macros. Each branch buffer stands at the point of the bounding box of its loads that is nearest its driver, which keeps the clock path of a register close to its Manhattan distance from the root. Upper nets are repeated every 50 um. A cluster whose registers lie level with a macro on both sides of it is split at the macro, because the macro blocks M1 to M4 and a net across it is routed round it. Delay buffers in front of the early clusters balance them to the latest, wherever a cluster lies more than 10 ps below it. Hold buffers are inserted after the tree and again in the ECO on the extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Figure (``clk`` at SS unless stated)
     - Run rel-9 (release 1.0)
     - Run rel-14 (release 1.1)
   * - Root
     - ``BUFx12f`` at (88.6, 117.3) um
     - the same
   * - Sinks
     - 11,992, of which 7 are SRAM clock pins
     - the same
   * - Buffers and inverters of the tree in the final layout
     - 3,611
     - 2,324
   * - Delay buffers, tree stage and balance stage
     - 1,832 and 1,318
     - 1,832 and 31
   * - Hold buffers, after the tree and in the ECO
     - 934 and 691
     - 934 and 196
   * - Latest register on placement estimates
     - 267.5 ps
     - 267.5 ps
   * - Latest register on the balance stage's trial route
     - 310.1 ps, at clusters east of way 1's tag macro (mean 290.4 ps after the delay buffers)
     - 261.1 ps, on the clock-tree nets routed alone (mean 243.7 ps after the delay buffers)
   * - Port registers on the extracted parasitics before the ECO
     - -13.1 to +15.0 ps from the mean arrival of 269.1 ps
     - -13.2 to +14.5 ps from the mean arrival of 242.7 ps
   * - Insertion delay on the extracted parasitics
     - 314.3 ps to the latest register, 244.6 ps to the SRAM clock pins
     - 261.8 ps to the latest register, 245.6 ps to the SRAM clock pins; 260.7 ps on a second placement (run rep-3)
   * - Clock skew (``signoff``)
     - 61.0 ps
     - 30.5 ps
   * - Clock-pin slew at TT (``signoff``)
     - 55.95 ps, limit 60 ps
     - 44.52 ps

The clock nets that cross a tag macro remain the tree's weak point. Such a net is routed round the macro and arrives late, and the detours of the balance stage's trial route change from one tree to the next and differ from those of the final route (run record tree-6), so the balance cannot pad towards them. In run rel-9 the trial route put the latest clusters east of way 1's tag macro, but after detailed routing the port registers lay within 15.0 ps of the mean arrival and port skew passed (see Timing results). A tree whose final route takes the clock of the AXI slices round a tag macro can again miss port skew and the AXI budgets, as runs rel-6 and rel-7 did. Run rep-1 ran the release flow on a second placement (a density of 0.71 in place of 0.72): its trial route put the latest clusters 37 ps after 90% of the registers, the balance lifted the mean arrival to 317.3 ps, and on the extracted parasitics before the ECO the AXI slices lay 45.6 ps after the mean. Its routed layout had 354.2 ps of insertion delay and 47.2 ps of port skew, both just over their limits, so the tree's figures do not yet repeat from one placement to the next (run record rep-1).

Two changes after release 1.0 address this (run records tree-7 and tree-8). The global router's resistance-aware mode, which routes clock nets ahead of the other nets, is used on the balance stage's trial route and on the global-route stage's first route, and the trial route routes the clock-tree nets alone, so that the signal nets' congestion no longer sets the balance's target. On the two placements the balance then adds 31 and 27 delay buffers (rel-9 1,318, rep-1 2,395), the mean arrivals at global route lie 1.9 ps apart (246.7 and 248.6 ps), and the extracted insertion delays are 274.1 ps (run rel-11, before its ECO) and 262.3 ps (run rep-2), 11.8 ps apart against 39.9 ps. The rest of the spread comes from one clock net, ``clock_branch_850`` on the first placement, which the final route still takes round way 1's tag macro: it costs 21 ps more than on the trial route and carries 83 ps of slew at its far load (run record tree-8). Closure asks for 10 ps. A third change closes it (run record tree-9): the first route had kept that net over the macro, and a repair round's incremental route, made after detailed placement had moved the net's driver by 0.6 um, sent it round. The global-route stage now reads the clock-tree nets' guides of the balance stage's trial route when it starts and gives them back to those nets when it ends (a pin that moved by up to 2 um gets its guides stretched), so the detailed router routes the tree as the balance timed it. Release 1.1 (run rel-14) has 261.8 ps of insertion delay and the second placement (run rep-3) 260.7 ps, 1.1 ps apart, both with 0 router markers and passing sign-off's slack, clocks, routing and electrical checks.

Gated share and idle power
~~~~~~~~~~~~~~~~~~~~~~~~~~

Idle standard-cell power may be at most 15% of full-load power. With full load estimated at about 15 mW, idle must stay below about 2.25 mW. With 85% of the flops gated, the estimate is 2.5 to 3.3 mW idle (17 to 21%), made up of leakage at SS, the tree above the gates, the register file and about 1,350 ungated flops.

Idle power at a gated share g is

   P_idle = P_fixed + (1 - g) x N_flops x p_flop,

where P_fixed is the leakage and the tree above the unit gates, and p_flop is the clock power of one ungated flop with its share of leaf wire. A scan flop at SS takes about 0.42 fJ of internal energy on each clock edge and has 0.46 fF on its clock pin, which with leaf wire gives about 1.2 uW at 1.06 GHz. The 1,350 ungated flops at 85% then take about 1.6 mW. At 95% gated the ungated flops fall to a third (about 450), which saves about 1.1 mW and brings the idle estimate to about 1.4 to 2.2 mW (9 to 15%). The upper end of that range is close to the limit, and the gated share must therefore be at least about 95%.

The gated share is counted on the final netlist by the gated-share script, and the idle ratio is computed by the idle-power script from the workload's load and idle windows (figures ``load_start_ns`` to ``load_end_ns`` and ``idle_start_ns`` to ``idle_end_ns``). On the final layout of run rel-9, 11,979 of the 12,077 flops (99.19%) are behind a clock gate. The standard cells take 23.70 mW at load and 1.398 mW idle at SS on extracted parasitics, an idle ratio of 5.90% against the 15% limit.

Power grid
----------

M1 and M2 follow the standard-cell rails. M5 carries vertical straps and M6 horizontal straps, in VDD and VSS pairs, and M7 carries bundles of vertical VDD and VSS straps at the bump columns. Over the macros the M5 straps join the macros' M4 rails. The grid may take at most 25% of the tracks on each of M4 to M7, and the grid track-share script measures it on the routed design.

Grid as built
~~~~~~~~~~~~~

A track counts as taken wherever a minimum-width wire on it would break the spacing to a supply wire or via. The M5 straps are centred on M3 tracks, because the stacks from the rails up to M5 place one cut and one M3 pad on every other M3 track. The shares below are measured on the final layout of run rel-15 by the grid track-share check (``make check-track_share``), over every track pattern of a layer. M2 has one pattern for each of the seven tracks of a row, and only the track on the row edge meets a rail. M2 rails stop at the macros, so the share is about half of one track in seven.

.. list-table::
   :header-rows: 1

   * - Layer
     - Supply shapes
     - Track share (run rel-15)
   * - M1
     - Standard-cell rails, 0.018 um wide
     - 3.4% (no limit)
   * - M2
     - Standard-cell rails, 0.018 um wide
     - 7.2% (no limit)
   * - M3
     - Pads of the rail stacks on every other track
     - 0.3% (no limit)
   * - M4
     - Pads of the rail stacks and of the vias onto the macros' M4 rails
     - 2.5%
   * - M5 (vertical)
     - VDD and VSS pairs, 0.600 um wide and 0.120 um apart, every 6.048 um
     - 24.6%
   * - M6 (horizontal)
     - VDD and VSS pairs, 0.544 um wide and 0.072 um apart, every 5.504 um
     - 22.6%
   * - M7 (vertical)
     - Bundles of 18, 20 and 23 straps at the bump columns, 0.544 um wide, every 0.768, 0.768 and 0.704 um
     - 23.8%

The M5 and M6 pairs are sized to sit just under the limit, and M5 is the fullest layer at 0.4 points below it.

Bump sites and feed points
~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip's bumps land on the block's M7 straps on a 60 um grid centred on the outline. For an outline of W x H the grid has ceil(W / 60) columns and ceil(H / 60) rows, centred, so that the outermost sites are at most 30 um from the edges. For the 180 x 171.72 um outline the columns are at x = 30, 90 and 150 um and the rows at y = 25.86, 85.86 and 145.86 um. Note that a width just over 180 um needs a fourth column.

Columns and rows are numbered from 0 at the west and the south. A site is VDD where its column and row numbers add to an even number and VSS where they add to an odd one, which gives five VDD and four VSS sites on the 3 x 3 grid. At each site column M7 carries a bundle of 0.544 um straps under the 16 um pad. In each column one net has its site at the middle row and carries the column's current along M7 for up to 86 um to that one site, while the other net has a site at each end. The middle-row net therefore takes most of the bundle: 10 VSS of 18 straps in the west column, 12 VDD of 20 in the centre column and 17 VSS of 23 in the east column, where the move-queue macro and the AXI slices draw from the same straps (runs ir-5 and ir-6). Each site feeds every strap of its net under its pad at the height of the site, which gives 40 feed points on VDD and 43 on VSS. Release 1.1 had eight VDD and VSS pairs in every column, 72 feed points in all. They are written by flow/pdn.tcl and listed in the sign-off configuration. A single strap pair with one feed point a site was tried first, and the static analysis of OpenROAD with the kit resistances gave 7.0% on VDD and 11.5% on VSS on that grid (run pdn-1). The pad width of 16 um is an assumption of the block, to be confirmed by the chip's bump plan. Rows y = 25.86 and 85.86 um lie over the macro row, which carries most of the macro current.

IR drop
~~~~~~~

Static drop at full load and SS must be at most 3% of 0.63 V (18.9 mV) on each rail. The bumps land directly on the block's straps, and the block takes nearly the whole limit. The current at full load is the standard-cell estimate of 15 mW plus the macros at 4 x 4.0 + 2 x 1.0 + 1.2 = 19.2 mW, 34.2 mW in all, or 54 mA. That is about 10.9 mA for each VDD site and 13.6 mA for each VSS site.

A rough estimate treats each site as a point feed at the centre of a uniformly loaded disc of the same area (6,182 um2 for VDD and 7,728 um2 for VSS, a fifth and a quarter of the 30,910 um2 outline) on a sheet of resistance R:

   dV = I x R / (2 pi) x (ln(a / r0) - 1/2),

with a the disc radius and r0 the radius of the feed. If each net takes about a tenth of the width of M5, M6 and M7 (the most that the 25% track share allows for the pair), the sheet is about 2.1 ohm/sq vertically (M5 and M7) and 3.8 ohm/sq horizontally (M6), or 2.9 ohm/sq on average. With r0 = 2 um this gives about 13 mV (2.1%) on VDD and about 17 mV (2.7%) on VSS. Halving r0 raises VSS to about 3.4%. VSS is the tighter rail because it has four sites against five, and most of its drop is in the spreading close to the feed points. The M6 straps near the sites and the width of the M7 straps at the sites therefore matter more than the average strap density. The drop on the routed grid is computed by ``signoff`` with these feed points. The command adds the limits' ``macro_mw`` to the power that each macro's Liberty gives from the workload, and accepts only a figure above zero. The limits add 0.7 mW to each data macro, which brings its 3.3 to 3.5 mW to about the requirement's 4.0 mW. The tag and queue macros take no addition, since their Liberty already gives about 3.0 mW each against 1.0 and 1.2 mW, so the command analyses 25.2 mW of macro power where the requirement gives 19.2 mW. A drop that passes at that power passes at the requirement's power too, because the grid is a linear network.

On release 1.1's grid, with eight pairs in every bundle, the command gave VSS 22.1 mV (3.51%) in the strip between the move-queue macro and the east edge, and VDD 17.8 mV (run ir-5). The column's middle-row net carries the north half of its column's current along M7 to one site, and halving the resistance of one layer at a time showed M7 carrying the largest part of the drop, then M5 and M6 (run ir-6). M5 is at its limit and the M6 and M7 straps are at the widest width the rules allow, so the bundles now give most of their straps to that net and fill the pad. On the full layout of run rel-15 the command gives the figures below.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop (run rel-15)
     - Share of 0.63 V
     - Location (um)
   * - VDD
     - 16.4 mV
     - 2.60%
     - 108.97, 129.87
   * - VSS
     - 17.5 mV
     - 2.78%
     - 174.04, 139.86

Both rails meet the limit, with VSS the tighter as estimated. With each macro at the requirement's power (the project's check of release 1.1, removed once the command passed), the same layout gives 14.38 mV on VDD and 12.94 mV on VSS at the same places.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget
   * - Cycle
     - 943 ps less 28 ps setup uncertainty and 5% OCV
   * - Placed slack at SS
     - Within 47 ps of zero by the end of the trial netlist
   * - Macro read
     - 218 ps clock to output, 240 ps with the 10% derate on the typical-only model, into a flop in the canyon
   * - Macro hold
     - 50 ps on all macro inputs at all corners
   * - Tracker check
     - Match against all entries computed in S4 from registered entries, S5 holds only the bypass against the previous cycle's allocation, the cursor and window compare and the allocation
   * - Hold uncertainty
     - 8 ps, also at FF

The macro figures rest on the kit's typical-only SRAM model and are estimates at SS.

Port budgets
~~~~~~~~~~~~

Each port that meets a budget is driven from, or captured in, a flop placed at its pin, with at most the reset gating of a handshake output between them. The external budgets are set against the clock at its mean arrival at the sinks. The insertion delay then cancels, and the share of the block is what remains of the cycle.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - External
     - Internal share, input
     - Internal share, output
   * - Packet pipeline
     - ``req_*``, ``rsp_*``
     - 380 ps
     - About 510 ps for pin to flop
     - About 535 ps for clock to output and wire
   * - Memory fabric
     - ``m_axi_*``
     - 470 ps
     - About 420 ps
     - About 445 ps
   * - APB
     - ``apb_*``
     - 4.5 ns of 10 ns
     - About 5.4 ns
     - About 5.5 ns

The input share is the cycle less the external delay, the setup uncertainty and a flop setup of about 25 ps. A flop at the pin uses a small part of it. Because the minimum external delay is 0, a pin register whose clock arrives later than the mean needs that difference as delay on its input for hold. The pin registers are therefore kept close to the mean arrival of the tree.

Timing results
~~~~~~~~~~~~~~

``signoff`` times the final layout of run rel-9 on its extracted parasitics with 5% OCV. The table gives the worst slack over all endpoints, output ports included, and the port skew of the ``clk`` registers on port paths.

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - Setup, functional mode
     - +5.0 ps
     - +98.4 ps
     - +148.4 ps
   * - Setup, shift mode
     - +5.17 ns
     - +5.27 ns
     - +5.32 ns
   * - Hold, both modes
     - +31.8 ps
     - +17.5 ps
     - +9.6 ps
   * - Port skew of ``clk`` (limit 47.15 ps)
     - 13.3 ps
     - 13.6 ps
     - 14.0 ps

The worst setup path at SS runs from the forwarded tag of S4 (``u_cache.forward_tag4``) to the way match of S5 (``u_cache.match_ways5``), and the worst output, ``m_axi_bready``, has +6.7 ps. The worst hold path at FF is a scan connection between two transfer-register flops. On the extracted parasitics before the ECO, setup at SS stood at -20.7 ps and hold at FF at -36.3 ps. The ECO moved 259 cells one flavour faster and inserted 691 hold buffers. Slew and capacitance pass at every corner. The worst signal slew, 319.7 ps at SS, lies just under the 320 ps limit. SLVT cells make up 7.82% of the 70,281 instances, taps and fill aside.

Routing
-------

Global routing of run rel-9 leaves no overflow after its first route, and its timing repair ends at +23.4 ps of setup after the second round. Detailed routing ends without a marker, and so does the ECO, which reroutes 1,880 nets. ``signoff`` finds no routing violation, short or open among the 71,906 signal nets and no net above M7, and the GDS has no shape above M7. The signal wire is spread over the layers as follows.

.. list-table::
   :header-rows: 1

   * - Layer
     - Wire (um)
     - Share
   * - M2
     - 83,832
     - 11.0%
   * - M3
     - 218,924
     - 28.6%
   * - M4
     - 151,491
     - 19.8%
   * - M5
     - 137,485
     - 18.0%
   * - M6
     - 101,806
     - 13.3%
   * - M7
     - 70,852
     - 9.3%
   * - Total
     - 764,390
     - 100%

The wire has 913,083 vias and no wire on M1.

Scan and test
-------------

All flops except those of the reset synchronizers are scan flops. Chains 0 to 6 hold ``clk`` registers and chain 7 the ``pclk`` registers, so no chain crosses clock domains. In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz. The clock gates are then open, the reset synchronizers are bypassed and the SRAM enables are held low.

In run rel-9 chains 0 to 6 hold 1,711 or 1,712 flops each and chain 7 holds 90, which makes 12,073 scan flops. The scan shift check shifts patterns through every chain of the final netlist without an error.

Verification
------------

``signoff`` checks the testbench on RTL and netlists, coverage, mutants, equivalence, crossings, timing in both modes at the slow and fast corners, slew, capacitance and fanout, placement, routing, antennas, the grid, IR drop, DRC and LVS. The project's scripts measure utilization, insertion delay, the SLVT share, the idle power ratio, the gated-flop share, the grid track share, the feed points of the sign-off configuration against the grid's, the absence of shapes above M7, scan shift through all chains and the four-state behaviour after reset. The testbench workload measures lookups and updates per cycle on hits, the hit latency and the miss interval.

Run rel-16 is the release run of release 1.2. ``signoff`` gave SIGNOFF PASS at the release bars with nothing pending, 29 checks passed, and every one of the project's checks passed. Run rel-17 lays out the RTL with the mover-error change and the five mends of the replay offer, the route at ``RESIZE_COMMIT``, the base and cursor writes and the ``PARKS`` count. ``signoff`` gave SIGNOFF PASS with nothing pending, 28 checks passed, and again at the release bars on the same build with its record committed, 29 checks passed. Every one of the project's checks passed. Releases 1.0 and 1.1 (runs rel-9 and rel-14) stopped at SIGNOFF OPEN, because the power and IR checks refused the negative macro power of the limits then locked.

Surviving mutants
~~~~~~~~~~~~~~~~~

``signoff`` leaves four mutants alive. Two are equivalent and two change only clock activity.

Mutant 3 holds ``read_write`` at 1 in ``read_burst_end`` of the mover. The mover steps ``read_row`` only in cycles
where ``read_write`` is set, and takes a beat only at row 3. The memory port's read-data register keeps a beat and
its ID until the beat is taken, because ``rready`` is the complement of a full register. In every reachable state a
``read_row`` other than 0 therefore means that the register holds a mover beat, so ``read_write`` is 1. Row 3 implies
``read_write``, and dropping the term changes nothing. Both units leave reset together. A bounded proof with the
clock gates turned into enables held this implication, but a deliberately false version was not refuted within 15
minutes, so the proof harness has not been seen to fail.

Mutant 16 holds ``c3_valid && !install3[w]`` at 1 in ``forward4`` of the cache. ``forward4`` is read only by the S4
compares, whose results reach S5 only with ``c4_valid``, which is ``c3_valid`` a cycle later, so ``c3_valid`` matters
nowhere. ``!install3[w]`` matters only if an install into way w of a set is at S3 while S5 patches way w of the same
set. A patch comes from a hit or an install. A hit needs a valid tag that is not pending, and every install follows
the miss that wrote that way's tag with the pending bit, which only that install clears. Flushes skip pending ways,
victims are not pending, and probes and updates need a hit. A second install into the same way needs that way's
transfer register, which stays full until the first install passes S5 and then takes four beats to refill, so two
installs into one way are never two stages apart. The argument rests on ordering rule 2 and on one transfer register
a way. It has no formal proof, since it depends on the tag SRAM's contents. A monitor in a scratch copy of the RTL
saw the condition arise 1,250 times for the same way of another set, and not once for the same set, over 78 bench runs.

Mutants 9 and 11 hold the pipeline gate and the tracker gate open. Every output port keeps the same trace in all
bench runs, and only idle power changes. A monitor on the gated clocks failed on both in the workload's idle window
(2,651 gated edges of the pipeline gate), but a bench may not reach inside the design, and the check therefore cannot stand
in the testbench. The idle-power check on the netlist measures the gates' effect instead. These two survivors are
listed as a weakness of the bench.

Engineering changes
-------------------

The mover-error change and its register guard were first built as an ECO on the routed database of release 1.2, which keeps every unchanged cell in its place and wires. The RTL now carries both, and the block is laid out by a new run, so make and CI no longer build the ECO. Its files (eco/ and signoff/hix_eco1.toml) run at commit a82b24f, where the method below is ``make eco1`` (run record eco1). The change to the RTL, the testbench, the reference model and the specification is a patch in eco/, which ``make`` applies to a copy of the sources under build/eco1/src. The copy is synthesized with the flow's own synthesis settings, and eco/patch.tcl then rectifies the routed database against that netlist:

1. The fill is removed from release 1.2's final database.
2. eco/netlist_patch.py compares the next state of every register, every macro input and every output port of the database with the new netlist on one and-inverter graph, proved by ABC's SAT sweeping and CaDiCaL. Registers keep their names, so they pair by name.
3. For each register whose next state differs, the database's own cone is kept down to the first nets that still carry, or can be made to carry, a function of the new netlist, and only the logic above those cut points is copied from the new netlist. A point that the prover leaves undecided is patched as if it differed.
4. Each round names the register values under which its change is off (eco/settings.tcl). A net of the new netlist whose function, with those values, is that of a database net can stand for that net, and a database cone above such nets is kept whole. This keeps the tracker's 133-bit replay mux and its select buffers, whose selects only take the new offer function. Where one register switches the change, as the mover's stop flop does for the register guard, a database net that only needs an AND or an OR with that register gets one gate, shared by every cone that needs it.
5. Cells that then drive nothing are removed. New registers take their clock and scan enable from a neighbour on the same clock gate and are spliced into its scan chain.
6. The new cells are placed by the global placer with every start cell locked, at a target density of 0.2 and with one site of padding on each side, weighted for timing and routing demand (eco/settings.tcl), and then legalized with every other cell locked. Placed at the centres of their nets instead, they gathered in the tracker, where the router could not end clean (run record eco1). The new and reconnected nets are repaired for slew, capacitance and setup on placement estimates, as placement does in the flow, with every other net held. A start cell that the repair sizes within its width keeps the new size; one sized wider keeps it where it is if it overlaps no other start cell, and otherwise gets its own master back and is held while the repair runs again. The new cells wait at the core's corner while the incremental global route starts, so that it routes every net that they touch, and the stage stops if a net of a new cell is left without a guide (eco/guides.tcl). Placement estimates miss much of the wire that the router lays for the new nets in the crowded tracker, so the new nets are then repaired again for setup on their global routes, as the flow repairs after its global route, without removing buffers, and routed globally again in the same way. The nets that changed are routed by the detailed router (eco/route.tcl). The flow's own ECO stage (flow/eco.tcl) then repairs setup, hold and slew on the extracted parasitics, run by eco/repair.tcl, which keeps every start cell in place through its legalization in the same way. The flow's final stage fills and extracts the layout.

A change made of several parts can be applied in rounds, each with its own patch and synthesis, and each round is planned against the database as the round before left it. This keeps the cut points of a round from being lost when the synthesis of a later part moves the logic of an unrelated unit. The netlist after the last round is the one that sign-off compares the ECO's layout with (``files.synth`` of signoff/hix_eco1.toml), and the configuration's ``rtl`` check compares that layout with the patched RTL.

The ECO has its own sign-off configuration with the same locked limits. Its ``[frozen]`` table keeps the ports, pins, pin order, outline, placement and clock tree of release 1.2. Each exception is a cell that the patch removes or a register that it adds, and ``make eco1-frozen`` holds the list to the patch's report. Its goals bound the answer time of the change, as the patched testbench measures it, and the cells added, removed and moved and the nets rerouted, from the synthesized size of the change.
