`timescale 1ns/1ps

// Reference model of Pointer-UCU streams, result entries and spill words

package ucu_ref_pkg;

  localparam int SLICES = 4;
  localparam int LANES = 8;
  localparam int BANKS = 8;
  localparam int ENTRIES = 128;
  localparam longint COUNT_MAX = 64'h7fff_ffff;
  localparam int SPILL_COUNT_MAX = 16;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_COMMAND = 12'h008;
  localparam logic [11:0] ADDR_SATURATED = 12'h00c;
  localparam logic [11:0] ADDR_COUNTERS = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h5543_0001;

  // Table preload, taken by the loader bound into every bank's register file
  int preload_slice;
  int preload_bank;
  int preload_index;
  logic [63:0] preload_word;
  int preload_taken;
  event preload_request;

  typedef struct packed {
    logic [LANES-1:0][31:0] key;
    logic [LANES-1:0] mask;
    logic last;
    logic [15:0] gap;
  } vector_t;

  // Hashing
  function automatic logic [15:0] fold(logic [31:0] key);
    return key[15:0] ^ key[31:16];
  endfunction

  function automatic int bank_of(logic [31:0] key);
    logic [15:0] h;
    h = fold(key);
    return int'(h[9:0]) % BANKS;
  endfunction

  function automatic int index_of(logic [31:0] key);
    logic [15:0] h;
    h = fold(key);
    return int'(h[9:3]);
  endfunction

  function automatic int entry_of(logic [31:0] key);
    return bank_of(key) * ENTRIES + index_of(key);
  endfunction

  // One of the 65536 keys whose fold is h
  function automatic logic [31:0] key_with_fold(logic [15:0] h, logic [15:0] upper);
    return {upper, h ^ upper};
  endfunction

  // Key with fold h[9:0] = {index, bank}, for the default of eight banks
  function automatic logic [31:0] key_at(int bank, int index, logic [15:0] upper);
    logic [15:0] h;
    h = 16'((index << 3) | bank);
    return key_with_fold(h, upper);
  endfunction

  // Register decode
  typedef enum int {ACCESS_ERROR, ACCESS_LOCAL, ACCESS_CORE} access_t;

  function automatic access_t access_kind(logic [11:0] addr, logic write, logic [2:0] size);
    if (size != 3'd2 || addr[1:0] != 2'b00)
      return ACCESS_ERROR;
    if (addr == ADDR_ID || addr == ADDR_STATUS)
      return write ? ACCESS_ERROR : ACCESS_LOCAL;
    if (addr == ADDR_COMMAND)
      return write ? ACCESS_CORE : ACCESS_LOCAL;
    if (addr == ADDR_SATURATED)
      return write ? ACCESS_ERROR : ACCESS_CORE;
    if (addr >= ADDR_COUNTERS && addr < ADDR_COUNTERS + 12'h040)
      return write ? ACCESS_ERROR : ACCESS_CORE;
    return ACCESS_ERROR;
  endfunction

  function automatic logic [11:0] counter_addr(int slice, int which);
    return 12'(ADDR_COUNTERS + 16 * slice + 4 * which);
  endfunction

  // One AHB-Lite transfer and what came back
  class ahb_op;
    logic [11:0] addr;
    logic write;
    logic [2:0] size = 3'd2;
    logic [1:0] trans = 2'b10;
    logic [31:0] wdata;
    bit to_dut = 1'b1;
    int other_waits = 0;
    int idle_before = 0;
    bit value_known = 1'b1;

    logic [31:0] rdata;
    logic resp;
    int waits = 0;
    bit done = 1'b0;
    bit aborted = 1'b0;
    longint addr_edge = 0;
    longint end_edge = 0;
    realtime addr_time = 0.0;
    realtime end_time = 0.0;
    int core_state = 0;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] slice0_at_addr;
    logic [31:0] slice0_at_end;

    function string describe();
      string text;
      if (write)
        text = "write";
      else
        text = "read";
      text = $sformatf("%s of %03h (size %0d)", text, addr, size);
      if (!to_dut)
        text = {text, " to the other subordinate"};
      return text;
    endfunction
  endclass

  class ahb_batch;
    ahb_op ops [$];
    bit done = 1'b0;
  endclass

  // Small deterministic generator, so that a seed gives the same run in every simulator
  class prng;
    logic [63:0] state;

    function new(longint seed);
      state = 64'(seed) ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 64'h1;
      void'(next());
      void'(next());
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32] ^ state[31:0];
    endfunction

    function int below(int n);
      if (n <= 1)
        return 0;
      return int'(next() % 32'(n));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  typedef struct {
    int cost;
    int on_bank [BANKS];
    int duplicates;
  } shape_t;

  // Vector builders on top of the generator
  class traffic_maker extends prng;

    function new(longint seed);
      super.new(seed);
    endfunction

    function vector_t make_vector(logic [31:0] keys [LANES], logic [7:0] mask, bit last, int gap = 0);
      vector_t vector;
      for (int lane = 0; lane < LANES; lane++)
        vector.key[lane] = keys[lane];
      vector.mask = mask;
      vector.last = last;
      vector.gap = 16'(gap);
      return vector;
    endfunction

    // Eight keys below 1024 in eight different banks, in a random lane order
    function vector_t spread_vector(bit last, int gap = 0, int index_base = 0, int index_span = 128);
      logic [31:0] keys [LANES];
      int banks [LANES];
      for (int i = 0; i < LANES; i++)
        banks[i] = i;
      for (int i = LANES - 1; i > 0; i--) begin
        int j;
        int t;
        j = below(i + 1);
        t = banks[i];
        banks[i] = banks[j];
        banks[j] = t;
      end
      for (int lane = 0; lane < LANES; lane++)
        keys[lane] = key_at(banks[lane], index_base + below(index_span), 16'h0);
      return make_vector(keys, 8'hff, last, gap);
    endfunction

    function vector_t empty_vector(bit last, int gap = 0);
      logic [31:0] keys [LANES];
      for (int lane = 0; lane < LANES; lane++)
        keys[lane] = next();
      return make_vector(keys, 8'h00, last, gap);
    endfunction

    // Random keys from a small pool, so that runs, carries and collisions are frequent
    function vector_t pool_vector(bit last, int gap, ref logic [31:0] pool [$], input int mask_percent);
      logic [31:0] keys [LANES];
      logic [7:0] mask;
      for (int lane = 0; lane < LANES; lane++) begin
        keys[lane] = pool[below(pool.size())];
        mask[lane] = chance(mask_percent);
      end
      if (chance(10))
        mask = 8'h00;
      if (chance(20))
        mask = 8'hff;
      return make_vector(keys, mask, last, gap);
    endfunction

    function void make_pool(ref logic [31:0] pool [$], input int size);
      pool.delete();
      for (int i = 0; i < size; i++) begin
        logic [31:0] key;
        case (below(6))
          0: key = key_at(below(BANKS), below(4), 16'(below(3)));
          1: key = 32'hffff_ffff - 32'(below(4));
          2: key = 32'(below(4));
          default: key = next();
        endcase
        pool.push_back(key);
      end
    endfunction

    function shape_t shape(int cost, int b0, int b1 = 0, int b2 = 0, int b3 = 0, int b4 = 0,
                                     int b5 = 0, int b6 = 0, int b7 = 0, int duplicates = 0);
      shape_t result;
      result.cost = cost;
      result.on_bank[0] = b0;
      result.on_bank[1] = b1;
      result.on_bank[2] = b2;
      result.on_bank[3] = b3;
      result.on_bank[4] = b4;
      result.on_bank[5] = b5;
      result.on_bank[6] = b6;
      result.on_bank[7] = b7;
      result.duplicates = duplicates;
      return result;
    endfunction

    // Builds a vector with the given number of unique keys on each bank. Adjacent vectors take
    // their indices from different halves of the bank, so that no run carries across them.
    function vector_t shaped_vector(shape_t form, int parity, bit last);
      logic [31:0] keys [LANES];
      logic [7:0] mask;
      logic [31:0] unique_keys [$];
      int lanes [LANES];
      int lane;
      for (int b = 0; b < BANKS; b++) begin
        int used [int];
        for (int k = 0; k < form.on_bank[b]; k++) begin
          int index;
          do
            index = parity * 64 + below(64);
          while (used.exists(index));
          used[index] = 1;
          unique_keys.push_back(key_at(b, index, 16'h0));
        end
      end
      for (int i = 0; i < LANES; i++)
        lanes[i] = i;
      for (int i = LANES - 1; i > 0; i--) begin
        int j;
        int t;
        j = below(i + 1);
        t = lanes[i];
        lanes[i] = lanes[j];
        lanes[j] = t;
      end
      mask = 8'h00;
      lane = 0;
      foreach (unique_keys[k]) begin
        keys[lanes[lane]] = unique_keys[k];
        mask[lanes[lane]] = 1'b1;
        lane++;
      end
      for (int d = 0; d < form.duplicates && lane < LANES; d++) begin
        keys[lanes[lane]] = unique_keys[d % unique_keys.size()];
        mask[lanes[lane]] = 1'b1;
        lane++;
      end
      // Masked lanes hold keys of bank 0 from the same half, which must not cost a cycle
      while (lane < LANES) begin
        keys[lanes[lane]] = key_at(0, parity * 64 + below(64), 16'h0);
        lane++;
      end
      return make_vector(keys, mask, last);
    endfunction

    // Vector whose lane b carries a key of bank b at the given index, with the given upper half
    function vector_t collide_vector(int index_of_bank [BANKS], logic [15:0] upper, bit last, int doubled = 0);
      logic [31:0] keys [LANES];
      for (int b = 0; b < BANKS; b++)
        keys[b] = key_at(b, index_of_bank[b], upper);
      // Doubled lanes repeat the key of the lane before, so the update carries a count of 2
      for (int d = 0; d < doubled; d++)
        keys[2 * d + 1] = key_at(2 * d, index_of_bank[2 * d], upper);
      return make_vector(keys, 8'hff, last);
    endfunction
  endclass

  // Model of one stream of one slice. The stream starts with empty tables, so the first key
  // to reach an entry stays in it and every later different key of that entry spills.
  class stream_model;
    int slice;
    int number;
    int vectors = 0;
    int real_keys = 0;
    bit closed = 1'b0;
    bit exact = 1'b1;
    bit saturates = 1'b0;
    bit saturation_certain = 1'b1;

    // Expected
    longint total [logic [31:0]];
    int first_vector [logic [31:0]];
    int first_touch [int];
    logic [31:0] resident [int];
    logic [63:0] predicted_spills [$];
    bit previous_keys [logic [31:0]];

    // Received
    longint table_count [logic [31:0]];
    int table_entries [int];
    longint spill_total [logic [31:0]];
    logic [63:0] received_spills [$];
    int beats = 0;
    int spill_words = 0;
    bit res_done = 1'b0;
    bit spill_done = 1'b0;

    string errors [$];

    // Several keys of one vector on one entry: the lowest sorted slot goes first. The sort
    // direction is not given, so the first such case fixes it for the rest of the run
    // (1 for the smallest key first, 2 for the largest).
    static int sort_order = 0;

    function new(int slice_number, int stream_number);
      slice = slice_number;
      number = stream_number;
    endfunction

    function string name();
      return $sformatf("slice %0d stream %0d", slice, number);
    endfunction

    function void error(string text);
      errors.push_back($sformatf("%s: %s", name(), text));
    endfunction

    // An entry written into the table before the stream's first vector
    function void preload(logic [31:0] key, longint count);
      total[key] = count;
      first_vector[key] = 0;
      first_touch[entry_of(key)] = 0;
      resident[entry_of(key)] = key;
    endfunction

    function void add_vector(vector_t v);
      int run [logic [31:0]];
      int per_bank [int];
      int per_entry [int];
      bit keys [logic [31:0]];

      vectors++;
      for (int lane = 0; lane < LANES; lane++) begin
        if (v.mask[lane]) begin
          real_keys++;
          if (run.exists(v.key[lane]))
            run[v.key[lane]]++;
          else
            run[v.key[lane]] = 1;
        end
      end

      // Spill order and residents are exact only with one key a bank and no carried run
      foreach (run[key]) begin
        if (per_bank.exists(bank_of(key)))
          per_bank[bank_of(key)]++;
        else
          per_bank[bank_of(key)] = 1;
        if (per_entry.exists(entry_of(key)))
          per_entry[entry_of(key)]++;
        else
          per_entry[entry_of(key)] = 1;
        if (previous_keys.exists(key))
          exact = 0;
      end
      foreach (per_bank[bank])
        if (per_bank[bank] > 1)
          exact = 0;

      foreach (run[key]) begin
        int entry;
        entry = entry_of(key);
        if (total.exists(key))
          total[key] += run[key];
        else
          total[key] = run[key];
        if (resident.exists(entry) && resident[entry] == key && total[key] > COUNT_MAX &&
            total[key] - run[key] <= COUNT_MAX)
          saturates = 1'b1;
        if (!first_vector.exists(key))
          first_vector[key] = vectors;
        if (!first_touch.exists(entry)) begin
          first_touch[entry] = vectors;
          if (per_entry[entry] == 1)
            resident[entry] = key;
        end
        if (resident.exists(entry) && resident[entry] != key)
          predicted_spills.push_back({1'b0, 31'(run[key]), key});
        keys[key] = 1;
      end
      previous_keys = keys;
    endfunction

    function void add_beat(logic [127:0] data, logic last);
      logic [63:0] entry [2];

      beats++;
      entry[0] = data[63:0];
      entry[1] = data[127:64];
      if (entry[1][63] && !entry[0][63])
        error($sformatf("beat %0d has entry 1 valid and entry 0 invalid", beats));
      if (!last && !entry[0][63])
        error($sformatf("beat %0d is not the last and carries no valid entry", beats));
      for (int i = 0; i < 2; i++) begin
        logic [31:0] key;
        if (entry[i][63]) begin
          key = entry[i][31:0];
          if (table_count.exists(key))
            error($sformatf("key %08h appears twice among result entries", key));
          else
            table_count[key] = longint'(entry[i][62:32]);
          if (table_entries.exists(entry_of(key)))
            table_entries[entry_of(key)]++;
          else
            table_entries[entry_of(key)] = 1;
        end
      end
      if (last)
        res_done = 1;
    endfunction

    function void add_spill(logic [63:0] word);
      logic [31:0] key;
      longint count;

      spill_words++;
      key = word[31:0];
      count = longint'(word[62:32]);
      if (word[63])
        error($sformatf("spill word %016h has bit 63 set", word));
      if (count < 1 || count > SPILL_COUNT_MAX)
        error($sformatf("spill word for key %08h has count %0d, outside 1 to %0d", key, count, SPILL_COUNT_MAX));
      if (spill_total.exists(key))
        spill_total[key] += count;
      else
        spill_total[key] = count;
      received_spills.push_back(word);
    endfunction

    function void check_sort_order(logic [31:0] winner);
      logic [31:0] smallest;
      logic [31:0] largest;
      int order;
      smallest = winner;
      largest = winner;
      foreach (first_vector[key]) begin
        if (entry_of(key) == entry_of(winner) && first_vector[key] == first_vector[winner]) begin
          if (key < smallest)
            smallest = key;
          if (key > largest)
            largest = key;
        end
      end
      if (smallest == largest)
        return;
      order = winner == smallest ? 1 : winner == largest ? 2 : 0;
      if (order == 0)
        error($sformatf("key %08h resides in bank %0d index %0d, though it was neither the smallest (%08h) nor the largest (%08h) key of its vector there",
                        winner, bank_of(winner), index_of(winner), smallest, largest));
      else if (sort_order != 0 && order != sort_order)
        error($sformatf("key %08h resides in bank %0d index %0d against the sort order seen before (%0d)",
                        winner, bank_of(winner), index_of(winner), sort_order));
      else
        sort_order = order;
    endfunction

    // Called once both last flags of the stream have been seen
    function void check();
      foreach (table_count[key])
        if (!total.exists(key))
          error($sformatf("result entry with key %08h, which the stream did not have", key));
      foreach (spill_total[key])
        if (!total.exists(key))
          error($sformatf("spill word with key %08h, which the stream did not have", key));

      // Consumer view: table count plus spill counts
      foreach (total[key]) begin
        longint in_table;
        longint in_spill;
        longint expected;
        in_table = table_count.exists(key) ? table_count[key] : 0;
        in_spill = spill_total.exists(key) ? spill_total[key] : 0;
        expected = total[key];
        if (table_count.exists(key) && in_spill != 0)
          error($sformatf("key %08h is both in the table (%0d) and in spill words (%0d)", key, in_table, in_spill));
        else if (table_count.exists(key) && expected > COUNT_MAX && in_table != COUNT_MAX)
          error($sformatf("key %08h count %0d, expected saturation at %0d", key, in_table, COUNT_MAX));
        else if (table_count.exists(key) && expected <= COUNT_MAX && in_table != expected)
          error($sformatf("key %08h count %0d in the table, expected %0d", key, in_table, expected));
        else if (!table_count.exists(key) && in_spill != expected)
          error($sformatf("key %08h counted %0d in spill words and not in the table, expected %0d", key, in_spill, expected));
      end

      // Residents: every entry reached in the stream holds one key of the first vector that reached it
      foreach (first_touch[entry]) begin
        int held;
        held = table_entries.exists(entry) ? table_entries[entry] : 0;
        if (held != 1)
          error($sformatf("bank %0d index %0d was reached in vector %0d but the drain gave %0d entries for it",
                          entry / ENTRIES, entry % ENTRIES, first_touch[entry], held));
      end
      foreach (table_count[key]) begin
        if (total.exists(key)) begin
          int entry;
          entry = entry_of(key);
          if (first_vector[key] != first_touch[entry])
            error($sformatf("key %08h resides in bank %0d index %0d, which vector %0d reached before the key came in vector %0d",
                            key, bank_of(key), index_of(key), first_touch[entry], first_vector[key]));
          else if (resident.exists(entry) && resident[entry] != key)
            error($sformatf("key %08h resides in bank %0d index %0d instead of %08h",
                            key, bank_of(key), index_of(key), resident[entry]));
          else if (!resident.exists(entry))
            check_sort_order(key);
        end
      end

      // Spill order within a bank
      if (exact) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          logic [63:0] want [$];
          logic [63:0] got [$];
          foreach (predicted_spills[i])
            if (bank_of(predicted_spills[i][31:0]) == bank)
              want.push_back(predicted_spills[i]);
          foreach (received_spills[i])
            if (bank_of(received_spills[i][31:0]) == bank)
              got.push_back(received_spills[i]);
          if (want.size() != got.size()) begin
            error($sformatf("bank %0d sent %0d spill words, expected %0d", bank, got.size(), want.size()));
          end else begin
            foreach (want[i]) begin
              if (want[i] != got[i]) begin
                error($sformatf("bank %0d spill word %0d is %016h, expected %016h", bank, i, got[i], want[i]));
                break;
              end
            end
          end
        end
      end
    endfunction
  endclass

endpackage
