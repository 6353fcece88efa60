package hix_model;

  localparam bit [2:0] OP_LOOKUP = 3'd0;
  localparam bit [2:0] OP_INSERT = 3'd1;
  localparam bit [2:0] OP_DELETE = 3'd2;

  localparam bit [2:0] ST_OK = 3'd0;
  localparam bit [2:0] ST_HIT = 3'd1;
  localparam bit [2:0] ST_HIT_MULTI = 3'd2;
  localparam bit [2:0] ST_NOT_FOUND = 3'd3;
  localparam bit [2:0] ST_EXISTS = 3'd4;
  localparam bit [2:0] ST_FULL = 3'd5;
  localparam bit [2:0] ST_INVALID = 3'd6;
  localparam bit [2:0] ST_ERROR = 3'd7;

  typedef bit [511:0] bucket_t;

  typedef struct packed {
    bit [2:0] op;
    bit [12:0] id;
    bit [47:0] ptr;
    bit [63:0] digest;
  } request_t;

  typedef struct packed {
    bit [2:0] status;
    bit [12:0] id;
    bit [47:0] ptr;
  } response_t;

  // expected outcome of one accepted request
  typedef struct packed {
    bit [2:0] op;
    bit [2:0] status;
    bit [2:0] status_also;
    bit [47:0] ptr;
    bit any_match;
    bit [7:0][47:0] match_pointers;
    bit [3:0] match_count;
    bit [29:0] line;
    bit [29:0] order_key;
    longint accept_cycle;
  } expect_t;

  class table_model;

    // geometry as software last wrote it
    static int unsigned n_bits = 8;
    static int unsigned b_bits = 8;
    static bit [29:0] old_base = 30'd0;
    static bit [29:0] new_base = 30'd0;
    static bit resize_active = 1'b0;
    static int unsigned split_count = 0;

    // logical table by line, and lines whose slot numbers are not known exactly
    static bucket_t table_data [bit [29:0]];
    static bit inexact [bit [29:0]];
    static bit split_done [bit [29:0]];
    static bit error_line [bit [29:0]];
    static bit stopped_line [bit [29:0]];

    // outstanding responses and per-bucket answer order
    static expect_t outstanding [bit [12:0]];
    static bit [12:0] order_queue [bit [29:0]][$];

    // accepted requests since the last core reset
    static longint unsigned accepted_lookups = 0;
    static longint unsigned accepted_inserts = 0;
    static longint unsigned accepted_deletes = 0;

    // hash

    static function bit [31:0] crc32c_bytes(input bit [7:0] data [], input int length);
      bit [31:0] crc;
      crc = 32'hffff_ffff;
      for (int k = 0; k < length; k++) begin
        crc = crc ^ {24'd0, data[k]};
        for (int i = 0; i < 8; i++)
          crc = crc[0] ? ((crc >> 1) ^ 32'h82f6_3b78) : (crc >> 1);
      end
      return ~crc;
    endfunction

    static function bit [31:0] hash(input bit [63:0] digest);
      bit [31:0] crc;
      crc = 32'hffff_ffff;
      for (int i = 0; i < 64; i++)
        crc = (crc[0] ^ digest[i]) ? ((crc >> 1) ^ 32'h82f6_3b78) : (crc >> 1);
      return ~crc;
    endfunction

    static function bit crc_check_value_ok();
      bit [7:0] text [];
      text = new[9];
      for (int k = 0; k < 9; k++)
        text[k] = 8'h31 + k[7:0];
      return crc32c_bytes(text, 9) == 32'he306_9283;
    endfunction

    // The CRC is affine in the digest, and the upper 32 digest bits map onto the 32 hash bits
    // one to one, so a digest for any wanted hash is found by solving that 32x32 system.
    static bit [31:0] inverse_columns [32];
    static bit inverse_ready = 1'b0;

    static function void build_inverse();
      bit [63:0] rows [32];
      bit [31:0] column [32];
      bit [31:0] zero_hash;
      zero_hash = hash(64'd0);
      for (int j = 0; j < 32; j++)
        column[j] = hash(64'd1 << (32 + j)) ^ zero_hash;
      for (int r = 0; r < 32; r++) begin
        rows[r] = 64'd0;
        for (int j = 0; j < 32; j++)
          rows[r][j] = column[j][r];
        rows[r][32 + r] = 1'b1;
      end
      for (int c = 0; c < 32; c++) begin
        int pivot;
        bit [63:0] swap;
        pivot = -1;
        for (int r = c; r < 32; r++)
          if (pivot < 0 && rows[r][c])
            pivot = r;
        if (pivot < 0)
          $fatal(1, "CRC-32C system is singular");
        swap = rows[c];
        rows[c] = rows[pivot];
        rows[pivot] = swap;
        for (int r = 0; r < 32; r++)
          if (r != c && rows[r][c])
            rows[r] = rows[r] ^ rows[c];
      end
      for (int j = 0; j < 32; j++)
        for (int r = 0; r < 32; r++)
          inverse_columns[j][r] = rows[r][32 + j];
      inverse_ready = 1'b1;
    endfunction

    static function bit [63:0] digest_for_hash(input bit [31:0] wanted, input bit [31:0] low_word);
      bit [31:0] delta;
      bit [31:0] upper;
      if (!inverse_ready)
        build_inverse();
      delta = wanted ^ hash({32'd0, low_word});
      upper = 32'd0;
      for (int j = 0; j < 32; j++)
        if (delta[j])
          upper = upper ^ inverse_columns[j];
      return {upper, low_word};
    endfunction

    // geometry helpers

    static function bit [15:0] remainder_of(input bit [63:0] digest);
      return 16'(hash(digest) >> b_bits);
    endfunction

    static function bit [28:0] old_index(input bit [63:0] digest);
      return 29'(hash(digest) & ((32'd1 << n_bits) - 1));
    endfunction

    static function bit [29:0] new_index(input bit [63:0] digest);
      return 30'(hash(digest) & ((32'd1 << (n_bits + 1)) - 1));
    endfunction

    static function bit [29:0] old_line(input bit [28:0] index);
      return old_base | 30'(index);
    endfunction

    static function bit [29:0] new_line(input bit [29:0] index);
      return new_base | index;
    endfunction

    static function bit [15:0] slot_remainder(input bucket_t bucket, input int slot);
      return bucket[64 * slot + 48 +: 16];
    endfunction

    static function bit [47:0] slot_pointer(input bucket_t bucket, input int slot);
      return bucket[64 * slot +: 48];
    endfunction

    static function bucket_t bucket_at(input bit [29:0] line);
      if (table_data.exists(line))
        return table_data[line];
      return '0;
    endfunction

    static function bit line_inexact(input bit [29:0] line);
      return inexact.exists(line) && inexact[line];
    endfunction

    static function int occupied(input bucket_t bucket);
      int count;
      count = 0;
      for (int k = 0; k < 8; k++)
        if (slot_pointer(bucket, k) != 48'd0)
          count++;
      return count;
    endfunction

    // Which destination a slot of an old bucket goes to: remainder bit N-B, which is h[N].
    static function bit slot_upper(input bucket_t bucket, input int slot);
      return bucket[64 * slot + 48 + (n_bits - b_bits)];
    endfunction

    // configuration

    static function void configure(input int unsigned n, input int unsigned b, input bit [29:0] old_array,
                                      input bit [29:0] new_array);
      n_bits = n;
      b_bits = b;
      old_base = old_array;
      new_base = new_array;
    endfunction

    static function void start_resize(input bit [28:0] cursor);
      resize_active = 1'b1;
      split_done.delete();
      split_count = 0;
      for (int unsigned i = 0; i < cursor; i++) begin
        split_done[30'(i)] = 1'b1;
        split_count++;
      end
    endfunction

    static function bit is_split(input bit [28:0] index);
      return split_done.exists(30'(index));
    endfunction

    static function void split(input bit [28:0] index);
      bucket_t source;
      bucket_t lower;
      bucket_t upper;
      bit [29:0] lower_line;
      bit [29:0] upper_line;
      bit [29:0] source_line;
      if (is_split(index))
        return;
      source_line = old_line(index);
      source = bucket_at(source_line);
      lower = '0;
      upper = '0;
      for (int k = 0; k < 8; k++)
        if (slot_pointer(source, k) != 48'd0) begin
          if (slot_upper(source, k))
            upper[64 * k +: 64] = source[64 * k +: 64];
          else
            lower[64 * k +: 64] = source[64 * k +: 64];
        end
      lower_line = new_line(30'(index));
      upper_line = new_line(30'(index) | (30'd1 << n_bits));
      table_data[lower_line] = lower;
      table_data[upper_line] = upper;
      inexact[lower_line] = line_inexact(source_line);
      inexact[upper_line] = line_inexact(source_line);
      split_done[30'(index)] = 1'b1;
      split_count++;
    endfunction

    static function bit commit(output string message);
      if (!resize_active) begin
        message = "commit without an active resize";
        return 1'b0;
      end
      if (split_count != (32'd1 << n_bits)) begin
        $sformat(message, "commit with %0d of %0d buckets seen moved", split_count, 32'd1 << n_bits);
        return 1'b0;
      end
      n_bits = n_bits + 1;
      old_base = new_base;
      resize_active = 1'b0;
      split_done.delete();
      split_count = 0;
      return 1'b1;
    endfunction

    // After rst_n the engine's table is what DRAM holds, with the cursor software restores.
    static function void resync(input bucket_t storage [bit [29:0]]);
      table_data = storage;
      inexact.delete();
      error_line.delete();
      stopped_line.delete();
    endfunction

    static function void reload_line(input bit [29:0] line, input bucket_t data);
      table_data[line] = data;
      inexact[line] = 1'b0;
    endfunction

    static function void core_reset();
      outstanding.delete();
      order_queue.delete();
      error_line.delete();
      stopped_line.delete();
      accepted_lookups = 0;
      accepted_inserts = 0;
      accepted_deletes = 0;
    endfunction

    static function bit is_outstanding(input bit [12:0] id);
      return outstanding.exists(id);
    endfunction

    static function int outstanding_count();
      return outstanding.size();
    endfunction

    static function bit waits_on_line(input bit [29:0] line);
      foreach (outstanding[id])
        if (outstanding[id].line == line)
          return 1'b1;
      return 1'b0;
    endfunction

    // operations

    // Returns the line a request works on in the model, and whether the engine may equally
    // apply it to the split destination (a bucket the model has not seen moved).
    static function bit [29:0] route(input bit [63:0] digest, output bit before_split, output bit [29:0] order_key);
      bit [28:0] index;
      index = old_index(digest);
      before_split = 1'b0;
      if (!resize_active) begin
        order_key = old_line(index);
        return old_line(index);
      end
      order_key = new_line(new_index(digest));
      if (is_split(index))
        return new_line(new_index(digest));
      before_split = 1'b1;
      return old_line(index);
    endfunction

    static function bit accept(input request_t request, input longint cycle, output string message);
      expect_t expected;
      bucket_t bucket;
      bit [29:0] line;
      bit before_split;
      bit [15:0] remainder;
      bit upper_half;
      int lowest_empty;
      int lowest_empty_split;
      int found;
      int count;
      message = "";
      if (outstanding.exists(request.id)) begin
        $sformat(message, "id %0d reused while its response is outstanding", request.id);
        return 1'b0;
      end
      case (request.op)
        OP_LOOKUP: accepted_lookups++;
        OP_INSERT: accepted_inserts++;
        OP_DELETE: accepted_deletes++;
        default: ;
      endcase
      remainder = remainder_of(request.digest);
      line = route(request.digest, before_split, expected.order_key);
      upper_half = hash(request.digest)[n_bits];
      bucket = bucket_at(line);
      expected.op = request.op;
      expected.line = line;
      expected.ptr = request.ptr;
      expected.any_match = 1'b0;
      expected.match_pointers = '0;
      expected.match_count = 0;
      expected.accept_cycle = cycle;

      if (request.op > OP_DELETE || (request.op != OP_LOOKUP && request.ptr == 48'd0))
        expected.status = ST_INVALID;
      else if (error_line.exists(line) || stopped_line.exists(line))
        expected.status = ST_ERROR;
      else if (request.op == OP_LOOKUP) begin
        count = 0;
        for (int k = 0; k < 8; k++)
          if (slot_pointer(bucket, k) != 48'd0 && slot_remainder(bucket, k) == remainder) begin
            if (count == 0)
              expected.ptr = slot_pointer(bucket, k);
            expected.match_pointers[count] = slot_pointer(bucket, k);
            count++;
          end
        expected.match_count = 4'(count);
        expected.status = (count == 0) ? ST_NOT_FOUND : (count == 1) ? ST_HIT : ST_HIT_MULTI;
        expected.any_match = (count > 1) && line_inexact(line);
      end
      else if (request.op == OP_INSERT) begin
        found = -1;
        lowest_empty = -1;
        lowest_empty_split = -1;
        for (int k = 0; k < 8; k++) begin
          if (slot_pointer(bucket, k) == request.ptr && slot_remainder(bucket, k) == remainder)
            found = k;
          if (slot_pointer(bucket, k) == 48'd0 && lowest_empty < 0)
            lowest_empty = k;
          if (before_split && lowest_empty_split < 0 &&
              (slot_pointer(bucket, k) == 48'd0 || slot_upper(bucket, k) != upper_half))
            lowest_empty_split = k;
        end
        if (found >= 0)
          expected.status = ST_EXISTS;
        else begin
          if (before_split && ((lowest_empty < 0) != (lowest_empty_split < 0))) begin
            $sformat(message, "insert on line %h is FULL in one legal order and not in the other", line);
            return 1'b0;
          end
          if (lowest_empty < 0)
            expected.status = ST_FULL;
          else begin
            expected.status = ST_OK;
            bucket[64 * lowest_empty +: 64] = {remainder, request.ptr};
            table_data[line] = bucket;
            if (before_split && lowest_empty != lowest_empty_split)
              inexact[line] = 1'b1;
          end
        end
      end
      else begin
        found = -1;
        for (int k = 0; k < 8; k++)
          if (found < 0 && slot_pointer(bucket, k) == request.ptr && slot_remainder(bucket, k) == remainder)
            found = k;
        if (found < 0)
          expected.status = ST_NOT_FOUND;
        else begin
          expected.status = ST_OK;
          bucket[64 * found +: 64] = 64'd0;
          table_data[line] = bucket;
          if (occupied(bucket) == 0)
            inexact[line] = 1'b0;
        end
      end

      // An unusable request behind an unanswered one on a stopped bucket parks, because the tracker check comes
      // ahead of the opcode check, and then replays as ERROR. It is answered INVALID instead if the request
      // ahead has left the tracker by the time it is checked, which the model cannot see.
      expected.status_also = expected.status;
      if (expected.status == ST_INVALID && stopped_line.exists(line) && waits_on_line(line))
        expected.status_also = ST_ERROR;

      outstanding[request.id] = expected;
      order_queue[expected.order_key].push_back(request.id);
      return 1'b1;
    endfunction

    // Checks one response against its request. Returns the latency bookkeeping through accept_cycle.
    static function bit respond(input response_t response, output longint accept_cycle, output string message);
      expect_t expected;
      bit pointer_ok;
      message = "";
      accept_cycle = 0;
      if (!outstanding.exists(response.id)) begin
        $sformat(message, "response for id %0d that has no outstanding request", response.id);
        return 1'b0;
      end
      expected = outstanding[response.id];
      accept_cycle = expected.accept_cycle;
      if (order_queue[expected.order_key].size() == 0 || order_queue[expected.order_key][0] != response.id) begin
        $sformat(message, "id %0d answered ahead of id %0d on bucket line %h", response.id,
                 order_queue[expected.order_key][0], expected.order_key);
        return 1'b0;
      end
      void'(order_queue[expected.order_key].pop_front());
      if (order_queue[expected.order_key].size() == 0)
        order_queue.delete(expected.order_key);
      outstanding.delete(response.id);
      if (response.status != expected.status && response.status != expected.status_also) begin
        $sformat(message, "id %0d op %0d on bucket line %h: status %0d, expected %0d", response.id, expected.op,
                 expected.order_key, response.status, expected.status);
        return 1'b0;
      end
      pointer_ok = (response.ptr == expected.ptr);
      if (!pointer_ok && expected.any_match)
        for (int k = 0; k < 8; k++)
          if (k < expected.match_count && response.ptr == expected.match_pointers[k])
            pointer_ok = 1'b1;
      if (!pointer_ok) begin
        $sformat(message, "id %0d op %0d on bucket line %h: status %0d pointer %h, expected %h", response.id,
                 expected.op, expected.order_key, response.status, response.ptr, expected.ptr);
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // comparison with DRAM

    static function bit buckets_agree(input bucket_t actual, input bucket_t expected, input bit as_set);
      int used [8];
      if (!as_set) begin
        for (int k = 0; k < 8; k++) begin
          if (slot_pointer(actual, k) != slot_pointer(expected, k))
            return 1'b0;
          if (slot_pointer(actual, k) != 48'd0 && slot_remainder(actual, k) != slot_remainder(expected, k))
            return 1'b0;
        end
        return 1'b1;
      end
      if (occupied(actual) != occupied(expected))
        return 1'b0;
      for (int k = 0; k < 8; k++)
        used[k] = 0;
      for (int k = 0; k < 8; k++)
        if (slot_pointer(expected, k) != 48'd0) begin
          bit matched;
          matched = 1'b0;
          for (int j = 0; j < 8; j++)
            if (!matched && used[j] == 0 && actual[64 * j +: 64] == expected[64 * k +: 64]) begin
              used[j] = 1;
              matched = 1'b1;
            end
          if (!matched)
            return 1'b0;
        end
      return 1'b1;
    endfunction

    // Compares every live line of the table with DRAM: the old array above the cursor and the
    // new array below it during a resize.
    static function bit check_storage(input bucket_t storage [bit [29:0]], output string message);
      bucket_t actual;
      bit [29:0] line;
      int unsigned buckets;
      int mismatches;
      message = "";
      mismatches = 0;
      buckets = 32'd1 << n_bits;
      for (int unsigned i = 0; i < buckets; i++) begin
        bit [29:0] lines [2];
        int count;
        if (resize_active && is_split(29'(i))) begin
          lines[0] = new_line(30'(i));
          lines[1] = new_line(30'(i) | (30'd1 << n_bits));
          count = 2;
        end
        else begin
          lines[0] = old_line(29'(i));
          count = 1;
        end
        for (int c = 0; c < count; c++) begin
          line = lines[c];
          actual = storage.exists(line) ? storage[line] : '0;
          if (!buckets_agree(actual, bucket_at(line), line_inexact(line))) begin
            if (mismatches == 0)
              $sformat(message, "DRAM line %h holds %h, model %h", line, actual, bucket_at(line));
            mismatches++;
          end
        end
      end
      if (mismatches > 1)
        $sformat(message, "%s (%0d lines differ)", message, mismatches);
      return mismatches == 0;
    endfunction

  endclass

endpackage
