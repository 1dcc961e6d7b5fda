`timescale 1ns/1ps

package vault_ref_pkg;

  import vault_tb_pkg::*;

  // flip marks the bits that are wrong in the stored code word
  typedef struct {
    logic [63:0] value;
    bit          known;
    bit          suspect;
    logic [71:0] flip;
  } word_state_t;

  class sw_lock;
    logic [26:0] block;
    logic [7:0]  mask;
    vault_request owner;
  endclass

  // error summary of the words that a request reads
  class read_errors;
    bit must_uncorrectable;
    bit may_uncorrectable;
    bit must_corrected;
    bit may_corrected;
    bit compare_failed;
    bit compare_unknown;

    function bit [7:0] allowed();
      bit [7:0] set;
      set = '0;
      if (must_uncorrectable) return 8'(1 << ST_UNCORRECTABLE);
      if (compare_failed || compare_unknown) begin
        set[ST_COMPARE_FAILED] = 1'b1;
        if (must_corrected || may_corrected) set[ST_CORRECTED] = 1'b1;
      end
      if (!compare_failed) begin
        if (must_corrected) set[ST_CORRECTED] = 1'b1;
        else begin
          set[ST_OK] = 1'b1;
          if (may_corrected) set[ST_CORRECTED] = 1'b1;
        end
      end
      if (may_uncorrectable) set[ST_UNCORRECTABLE] = 1'b1;
      return set;
    endfunction
  endclass

  class vault_ref_model;
    density_t density = DEFAULT_DENSITY;
    bit late_reads;

    word_state_t memory[bit [31:0]];
    vault_request outstanding[int];
    vault_request pending[$];
    vault_request epoch_writes[$];
    sw_lock locks[$];
    int locks_held;
    int free_tags[$];
    bit retired_tags[int];

    int checked_responses;

    function new();
      for (int tag = 0; tag < 2048; tag++) free_tags.push_back(tag);
    endfunction

    // tags

    function bit register(vault_request request);
      if (free_tags.size() == 0) return 0;
      request.tag = 11'(free_tags.pop_front());
      outstanding[int'(request.tag)] = request;
      return 1;
    endfunction

    // READ_LOCKs held or still waiting for their grant
    function int lock_demand();
      int count;
      count = locks_held;
      foreach (pending[i]) if (pending[i].command == CMD_READ_LOCK) count++;
      return count;
    endfunction

    function int open_requests();
      return outstanding.size();
    endfunction

    // memory

    function word_state_t get_word(bit [31:0] key);
      word_state_t state;
      if (memory.exists(key)) return memory[key];
      state.value = initial_word(key);
      state.known = 1'b1;
      state.suspect = 1'b0;
      state.flip = '0;
      return state;
    endfunction

    function bit [31:0] granule_word_key(logic [33:0] granule_address, int word);
      dram_address_t mapped;
      mapped = map_address(granule_address, density);
      return word_key(mapped.bank, mapped.row, mapped.column, 2 * int'(granule_address[4]) + word);
    endfunction

    function void inject(logic [33:0] granule_address, int word, logic [71:0] flip);
      bit [31:0] key;
      word_state_t state;
      key = granule_word_key(granule_address, word);
      state = get_word(key);
      state.flip ^= flip;
      memory[key] = state;
    endfunction

    function void mark_unknown_key(bit [31:0] key);
      word_state_t state;
      state = get_word(key);
      state.known = 1'b0;
      memory[key] = state;
    endfunction

    function void mark_column_unknown(bit [31:0] column);
      for (int word = 0; word < 4; word++) mark_unknown_key(column + 32'(word));
    endfunction

    function void mark_request_unknown(vault_request request);
      logic [7:0] mask;
      logic [33:0] block_address;
      if (request.malformed) return;
      mask = granule_mask(request);
      block_address = {request.address[33:7], 7'd0};
      for (int granule = 0; granule < 8; granule++) begin
        if (!mask[granule]) continue;
        for (int word = 0; word < 2; word++)
          mark_unknown_key(granule_word_key(block_address + 34'(16 * granule), word));
      end
    endfunction

    // request shape

    function logic [7:0] granule_mask(vault_request request);
      int count;
      count = (request.command == CMD_READ || request.command == CMD_WRITE ||
               request.command == CMD_READ_LOCK || request.command == CMD_WRITE_UNLOCK)
              ? int'(request.length_field) + 1 : 1;
      return 8'(((1 << count) - 1) << request.address[6:4]);
    endfunction

    function bit overlaps(vault_request first, vault_request second);
      return first.address[33:7] == second.address[33:7] &&
             (granule_mask(first) & granule_mask(second)) != 8'd0;
    endfunction

    function bit locked(vault_request request);
      foreach (locks[i])
        if (locks[i].block == request.address[33:7] && (locks[i].mask & granule_mask(request)) != 8'd0)
          return 1;
      return 0;
    endfunction

    function bit is_malformed(vault_request request);
      bit unlock_command;
      if (request.command > CMD_BIT_WRITE) return 1;
      unlock_command = request.command == CMD_UNLOCK || request.command == CMD_WRITE_UNLOCK;
      if (unlock_command != request.unlock_channel) return 1;
      if (request.address[3:0] != 4'd0) return 1;
      if (int'(request.address[6:4]) + int'(request.length_field) > 7) return 1;
      if ((request.command == CMD_ADD || request.command == CMD_CAS ||
           request.command == CMD_BIT_WRITE || request.command == CMD_UNLOCK) &&
          request.length_field != 3'd0) return 1;
      if (!map_address(request.address, density).valid) return 1;
      return 0;
    endfunction

    function bit is_write_type(logic [3:0] command);
      return command == CMD_WRITE || command == CMD_WRITE_UNLOCK || command == CMD_ADD ||
             command == CMD_CAS || command == CMD_BIT_WRITE;
    endfunction

    // arrival of the last flit of a request
    function void arrive(vault_request request);
      request.malformed = is_malformed(request);
      request.write_type = !request.malformed && is_write_type(request.command);
      if (request.write_type) epoch_writes.push_back(request);
      if (request.malformed) begin
        finish_without_data(request, ST_BAD_REQUEST);
        return;
      end
      if (request.unlock_channel) begin
        unlock(request);
        return;
      end
      pending.push_back(request);
      run_pending();
    endfunction

    function void finish_without_data(vault_request request, int status);
      request.executed = 1'b1;
      request.allowed_status = 8'(1 << status);
      request.expected_flits = 0;
    endfunction

    // two READs never order each other
    function bit ordered(vault_request older, vault_request younger);
      return overlaps(older, younger) && !(older.command == CMD_READ && younger.command == CMD_READ);
    endfunction

    // run every waiting request that no older request or held lock holds back
    function void run_pending();
      vault_request waiting[$];
      vault_request request;
      bit held;
      while (pending.size() > 0) begin
        request = pending.pop_front();
        held = request.command == CMD_READ_LOCK || locked(request);
        foreach (waiting[i]) if (ordered(waiting[i], request)) held = 1;
        if (held) waiting.push_back(request);
        else execute(request);
      end
      pending = waiting;
    endfunction

    // A READ_LOCK is executed when its response shows the grant. The interface leaves the order of grants past
    // the quota open, and the lock is taken whatever the data status.
    function bit lock_can_grant(vault_request request);
      if (locked(request) || locks_held >= LOCK_QUOTA) return 0;
      foreach (pending[i]) begin
        if (pending[i] == request) return 1;
        if (ordered(pending[i], request)) return 0;
      end
      return 0;
    endfunction

    function void grant_lock(vault_request request);
      sw_lock entry;
      foreach (pending[i]) if (pending[i] == request) begin
        pending.delete(i);
        break;
      end
      execute(request);
      entry = new;
      entry.block = request.address[33:7];
      entry.mask = granule_mask(request);
      entry.owner = request;
      locks.push_back(entry);
      locks_held++;
      run_pending();
    endfunction

    function void unlock(vault_request request);
      int found;
      found = -1;
      foreach (locks[i])
        if (locks[i].block == request.address[33:7] && locks[i].mask == granule_mask(request)) found = i;
      if (found < 0) begin
        finish_without_data(request, ST_NOT_LOCKED);
        return;
      end
      locks.delete(found);
      locks_held--;
      if (request.command == CMD_WRITE_UNLOCK) execute(request);
      else finish_without_data(request, ST_OK);
      run_pending();
    endfunction

    // semantics

    function void execute(vault_request request);
      read_errors errors;
      errors = new;
      request.executed = 1'b1;
      request.expected_clean.delete();
      request.mask_clean.delete();
      request.expected_uncorrectable.delete();
      request.mask_uncorrectable.delete();
      case (request.command)
        CMD_READ, CMD_READ_LOCK: begin
          read_granules(request, errors);
          request.expected_flits = int'(request.length_field) + 1;
        end
        CMD_WRITE, CMD_WRITE_UNLOCK: begin
          write_granules(request, errors);
          request.expected_flits = 0;
        end
        CMD_ADD, CMD_CAS, CMD_BIT_WRITE: begin
          atomic(request, errors);
          request.expected_flits = request.command == CMD_BIT_WRITE ? 0 : 1;
        end
        default: ;
      endcase
      request.allowed_status = errors.allowed();
    endfunction

    // The other granule of the column is read too. The interface leaves open whether its errors count in the
    // status, so both outcomes are accepted.
    function void column_errors(logic [33:0] granule_address, logic [1:0] own_words, read_errors errors);
      logic [33:0] column_address;
      word_state_t state;
      int bits;
      column_address = {granule_address[33:5], 5'd0};
      for (int word = 0; word < 4; word++) begin
        state = get_word(granule_word_key(column_address + 34'(16 * (word / 2)), word % 2));
        bits = $countones(state.flip);
        if (late_reads) errors.must_uncorrectable = 1'b1;
        if (state.suspect) errors.may_uncorrectable = 1'b1;
        if (word / 2 == int'(granule_address[4]) && own_words[word % 2]) begin
          if (bits == 1) errors.must_corrected = 1'b1;
          if (bits > 1) errors.must_uncorrectable = 1'b1;
        end else begin
          if (bits == 1) errors.may_corrected = 1'b1;
          if (bits > 1) errors.may_uncorrectable = 1'b1;
        end
      end
    endfunction

    // A READ returns an uncorrectable word as read. The value that an atomic returns for it is not specified.
    function void expect_granule(vault_request request, logic [33:0] granule_address);
      logic [127:0] clean, clean_mask, raw, raw_mask;
      word_state_t state;
      int bits;
      for (int word = 0; word < 2; word++) begin
        state = get_word(granule_word_key(granule_address, word));
        bits = $countones(state.flip);
        clean[64*word +: 64] = state.value;
        clean_mask[64*word +: 64] = (state.known && !late_reads) ? '1 : '0;
        raw[64*word +: 64] = state.value ^ state.flip[63:0];
        raw_mask[64*word +: 64] = (state.known && !late_reads && !state.suspect && bits != 1 &&
                                   (bits == 0 || request.command == CMD_READ || request.command == CMD_READ_LOCK))
                                  ? '1 : '0;
      end
      request.expected_clean.push_back(clean);
      request.mask_clean.push_back(clean_mask);
      request.expected_uncorrectable.push_back(raw);
      request.mask_uncorrectable.push_back(raw_mask);
    endfunction

    function void read_granules(vault_request request, read_errors errors);
      logic [7:0] mask;
      logic [33:0] granule_address;
      mask = granule_mask(request);
      for (int granule = 0; granule < 8; granule++) begin
        if (!mask[granule]) continue;
        granule_address = {request.address[33:7], 3'(granule), 4'd0};
        column_errors(granule_address, 2'b11, errors);
        expect_granule(request, granule_address);
      end
    endfunction

    function bit column_has_uncorrectable(logic [33:0] column_address);
      word_state_t state;
      if (late_reads) return 1;
      for (int word = 0; word < 4; word++) begin
        state = get_word(granule_word_key(column_address + 34'(16 * (word / 2)), word % 2));
        if ($countones(state.flip) > 1) return 1;
      end
      return 0;
    endfunction

    function bit column_suspect(logic [33:0] column_address);
      for (int word = 0; word < 4; word++)
        if (get_word(granule_word_key(column_address + 34'(16 * (word / 2)), word % 2)).suspect) return 1;
      return 0;
    endfunction

    // the write-back of a read-modify-write re-encodes every word of its column
    function void scrub_column(logic [33:0] column_address);
      bit [31:0] key;
      word_state_t state;
      for (int word = 0; word < 4; word++) begin
        key = granule_word_key(column_address + 34'(16 * (word / 2)), word % 2);
        state = get_word(key);
        state.flip = '0;
        memory[key] = state;
      end
    endfunction

    // a column read with late data keeps its code words or holds uncorrectable ones
    function void suspect_column(logic [33:0] column_address);
      bit [31:0] key;
      word_state_t state;
      for (int word = 0; word < 4; word++) begin
        key = granule_word_key(column_address + 34'(16 * (word / 2)), word % 2);
        state = get_word(key);
        state.suspect = 1'b1;
        memory[key] = state;
      end
    endfunction

    function void store_word(bit [31:0] key, logic [63:0] value, bit known);
      word_state_t state;
      state.value = value;
      state.known = known;
      state.suspect = 1'b0;
      state.flip = '0;
      memory[key] = state;
    endfunction

    function void write_granules(vault_request request, read_errors errors);
      logic [7:0] mask;
      logic [33:0] column_address;
      logic [1:0] covered;
      bit partial;
      mask = granule_mask(request);
      for (int column = 0; column < 4; column++) begin
        covered = mask[2*column +: 2];
        if (covered == 2'b00) continue;
        column_address = {request.address[33:7], 2'(column), 5'd0};
        partial = covered != 2'b11;
        if (partial) begin
          if (column_suspect(column_address)) begin
            errors.may_uncorrectable = 1'b1;
            errors.may_corrected = 1'b1;
          end
          column_errors(column_address, 2'b00, errors);
          if (column_has_uncorrectable(column_address)) begin
            errors.must_uncorrectable = 1'b1;
            if (late_reads) suspect_column(column_address);
            continue;
          end
          scrub_column(column_address);
        end
        for (int granule = 0; granule < 2; granule++) begin
          if (!covered[granule]) continue;
          for (int word = 0; word < 2; word++)
            store_word(granule_word_key(column_address + 34'(16 * granule), word),
                       request.data[flit_of(request, 2 * column + granule)][64*word +: 64], 1'b1);
        end
      end
    endfunction

    function int flit_of(vault_request request, int granule);
      return granule - int'(request.address[6:4]);
    endfunction

    function void atomic(vault_request request, read_errors errors);
      logic [33:0] granule_address;
      logic [33:0] column_address;
      word_state_t low, high;
      logic [127:0] old_value, new_value, bit_mask;
      bit known_low, known_high;
      granule_address = {request.address[33:4], 4'd0};
      column_address = {request.address[33:5], 5'd0};
      column_errors(granule_address, 2'b11, errors);
      expect_granule(request, granule_address);
      if (column_suspect(column_address)) begin
        errors.may_uncorrectable = 1'b1;
        errors.may_corrected = 1'b1;
        errors.compare_unknown = request.command == CMD_CAS;
        for (int word = 0; word < 4; word++)
          mark_unknown_key(granule_word_key(column_address + 34'(16 * (word / 2)), word % 2));
        return;
      end
      if (column_has_uncorrectable(column_address)) begin
        errors.must_uncorrectable = 1'b1;
        if (late_reads) suspect_column(column_address);
        return;
      end
      low = get_word(granule_word_key(granule_address, 0));
      high = get_word(granule_word_key(granule_address, 1));
      old_value = {high.value, low.value};
      new_value = old_value;
      known_low = low.known;
      known_high = high.known;
      case (request.command)
        CMD_ADD: new_value[63:0] = old_value[63:0] + request.data[0][63:0];
        CMD_CAS: begin
          if (!low.known) errors.compare_unknown = 1'b1;
          else if (old_value[63:0] == request.data[0][63:0]) new_value[63:0] = request.data[0][127:64];
          else errors.compare_failed = 1'b1;
          if (errors.compare_unknown) known_low = 1'b0;
          if (errors.compare_failed) return;
        end
        default: begin
          bit_mask = request.data[1];
          new_value = (old_value & ~bit_mask) | (request.data[0] & bit_mask);
          if (bit_mask[63:0] == '1) known_low = 1'b1;
          if (bit_mask[127:64] == '1) known_high = 1'b1;
        end
      endcase
      scrub_column(column_address);
      store_word(granule_word_key(granule_address, 0), new_value[63:0], known_low);
      store_word(granule_word_key(granule_address, 1), new_value[127:64], known_high);
    endfunction

    // responses

    function void respond(vault_response response);
      vault_request request;
      logic [127:0] header;
      int tag, flits, status;
      header = response.header;
      tag = int'(header[18:8]);
      flits = int'(header[7:4]);
      status = int'(header[21:19]);
      if (!outstanding.exists(tag)) begin
        if (retired_tags.exists(tag))
          bench_fail($sformatf("response to tag %0d, whose request was lost in a core reset: header 0x%h", tag,
                               header));
        else
          bench_fail($sformatf("response to tag %0d, which has no request outstanding: header 0x%h", tag, header));
        return;
      end
      request = outstanding[tag];
      if (!request.accepted) begin
        bench_fail($sformatf("response before the request was taken: %s", request.describe()));
        return;
      end
      outstanding.delete(tag);
      free_tags.push_back(tag);
      request.answered = 1'b1;
      request.response_cycle = response.cycle;
      request.status = header[21:19];
      request.response_data = response.data;
      checked_responses++;
      if (!request.executed) begin
        if (request.command == CMD_READ_LOCK && !request.malformed && lock_can_grant(request))
          grant_lock(request);
        else begin
          bench_fail($sformatf("answered while it must still wait for a lock or an older request: %s",
                               request.describe()));
          return;
        end
      end
      if (header[127:22] != '0)
        bench_fail($sformatf("response header has reserved bits set: 0x%h for %s", header, request.describe()));
      if (header[3:0] != request.command)
        bench_fail($sformatf("response command %0d for %s", header[3:0], request.describe()));
      if (!request.allowed_status[status]) begin
        bench_fail($sformatf("status %s for %s, expected one of %s", status_name(status),
                             request.describe(), allowed_names(request.allowed_status)));
        return;
      end
      if (status == ST_BAD_REQUEST || status == ST_NOT_LOCKED) begin
        if (flits != 0 || response.data.size() != 0)
          bench_fail($sformatf("%0d data flits with status %s for %s", flits, status_name(status), request.describe()));
        return;
      end
      if (flits != request.expected_flits || response.data.size() != request.expected_flits) begin
        bench_fail($sformatf("%0d data flits (header says %0d) for %s, expected %0d", response.data.size(), flits,
                             request.describe(), request.expected_flits));
        return;
      end
      for (int k = 0; k < response.data.size(); k++) begin
        logic [127:0] expected, mask;
        if (status == ST_UNCORRECTABLE) begin
          expected = request.expected_uncorrectable[k];
          mask = request.mask_uncorrectable[k];
        end else begin
          expected = request.expected_clean[k];
          mask = request.mask_clean[k];
        end
        if (((response.data[k] ^ expected) & mask) != '0)
          bench_fail($sformatf("data flit %0d of %s (status %s): got 0x%h, expected 0x%h (mask 0x%h)", k,
                               request.describe(), status_name(status), response.data[k], expected, mask));
      end
    endfunction

    function string allowed_names(bit [7:0] set);
      string names;
      names = "";
      for (int status = 0; status < 8; status++)
        if (set[status]) names = {names, names == "" ? "" : "/", status_name(status)};
      return names;
    endfunction

    // a core reset loses every request taken and not answered, and every lock
    function void core_reset();
      int tags[$];
      foreach (outstanding[tag]) if (outstanding[tag].accepted || outstanding[tag].dropped) tags.push_back(tag);
      foreach (tags[i]) begin
        vault_request request;
        request = outstanding[tags[i]];
        request.lost = 1'b1;
        if (request.write_type) mark_request_unknown(request);
        outstanding.delete(tags[i]);
        retired_tags[tags[i]] = 1'b1;
      end
      foreach (epoch_writes[i]) mark_request_unknown(epoch_writes[i]);
      epoch_writes.delete();
      pending.delete();
      locks.delete();
      locks_held = 0;
    endfunction

    // writes before this point have completed and cannot be lost in a later reset
    function void mark_epoch();
      epoch_writes.delete();
    endfunction

    function bit word_known(logic [33:0] granule_address, int word);
      return get_word(granule_word_key(granule_address, word)).known;
    endfunction

    function logic [63:0] word_value(logic [33:0] granule_address, int word);
      return get_word(granule_word_key(granule_address, word)).value;
    endfunction
  endclass

endpackage
