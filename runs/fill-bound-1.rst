fill-bound-1: requests accepted after a failed fill
===================================================

The interface specification gives the bound up to which a request accepted after a failed fill on its line may
still be answered ERROR. This run measured it on the RTL of commit 710e0eb, with a scratch copy of the testbench
that is not part of the bench runs. For each offset k from 0 to 69 cycles, an insert on a new bucket misses, its
fill read fails with SLVERR on the second beat, and a lookup on the same bucket is offered k cycles after the
insert. The engine is otherwise idle, ``rsp_ready`` is high, GEOMETRY has N = 10 and B = 8, and the memory answers
each read a fixed number of cycles after its address handshake. The copy's reference model accepts NOT_FOUND as
well as ERROR for a lookup on a failed line, so that the run goes on past the bound.

.. code-block:: text

   static task test_fillbound();
     ...
     start_core(10, 8, 30'h000, 30'h800);
     memory.latency = lat;
     watching = 1'b1;
     for (int k = 0; k < 70; k++) begin
       key = key_in(29'(10 + k));
       memory.inject_read_error(line_of(key), 1'b0, SLVERR, 1'b1);
       table_model::error_line[line_of(key)] = 1'b1;
       void'(send(OP_INSERT, key, 48'h1111));
       cycles(k);
       id = send(OP_LOOKUP, key, 48'h2000 + 48'(k));
       wait_quiet();
       ...

Acceptance of the lookup, in cycles after the handshake of the failed read's last beat, and its answer:

.. list-table::
   :header-rows: 1

   * - Memory latency (cycles)
     - Answered ERROR
     - Line read again
   * - 7
     - accepted from -17 to +2
     - accepted at +3 or later (k = 21 to 69)
   * - 30
     - accepted from -40 to +2
     - accepted at +3 or later (k = 44 to 69)
   * - 100
     - every lookup (k up to 69, accepted at -42 at the latest)
     - none in range

A lookup accepted 2 cycles after the last beat still reaches the tracker check while the fill's entry holds the
line, so the failed install marks it for ERROR. One cycle later it reaches the check after the entry has left,
misses on the cleared tag and reads the line again. The specification states the bound of 2 cycles with the
conditions of this run: ``rsp_ready`` high, no other fill completing, no request on another line ready to replay,
and no flush or mover work, each of which can delay the failed install in S0. Loaded cases were not measured.
