`timescale 1ns/1ps

// Key-port stalls of Pointer-UCU under spill traffic that the spill-out port can carry
module ucu_spill_rate_tb;

  localparam int SLICES = 4;
  localparam int LANES = 8;
  localparam int BANKS = 8;
  localparam int ENTRIES = 128;
  localparam int TABLE_SIZE = BANKS * ENTRIES;
  localparam int MAX_ERRORS = 20;
  localparam int AHB_WAIT_LIMIT = 200;
  localparam int READY_POLLS = 500;

  // Shortest stretch of one spill word or end marker a cycle that a sustained run must reach
  localparam int SUSTAINED_CYCLES = 6000;

  // Register map
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_COUNTERS = 12'h100;

  // Stream state of a slice
  localparam int IDLE = 0;
  localparam int OPEN = 1;
  localparam int CLOSED = 2;

  typedef struct packed {
    logic [LANES-1:0][31:0] key;
    logic [LANES-1:0] mask;
    logic last;
  } vector_t;

  typedef logic [31:0] key_list_t [$];
  key_list_t no_keys;

  // Run settings
  string test_name = "one_bank_half";
  int unsigned seed = 1;
  real clk_period = 1.176;
  real hclk_period = 2.0;
  real hclk_offset = 0.437;
  real watchdog_ns = 300000.0;

  // Clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  int clk_edges = 0;
  int hclk_edges = 0;

  // Key ports
  logic key_valid [SLICES];
  wire key_ready [SLICES];
  logic [255:0] key_data [SLICES];
  logic [7:0] key_mask [SLICES];
  logic key_last [SLICES];

  // Result and spill-out ports, ready in every cycle
  wire res_valid;
  logic res_ready = 1'b1;
  wire [127:0] res_data;
  wire [1:0] res_slice;
  wire res_last;
  wire spill_valid;
  logic spill_ready = 1'b1;
  wire [63:0] spill_data;
  wire [1:0] spill_slice;
  wire spill_last;

  // AHB-Lite, with the unit alone on the bus
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [9:0] scan_in = '0;
  wire [9:0] scan_out;

  initial begin
    for (int s = 0; s < SLICES; s++) begin
      key_valid[s] = 1'b0;
      key_data[s] = '0;
      key_mask[s] = '0;
      key_last[s] = 1'b0;
    end
  end

  ucu dut (
    .clk(clk),
    .rst_n(rst_n),
    .key0_valid(key_valid[0]),
    .key0_ready(key_ready[0]),
    .key0_data(key_data[0]),
    .key0_mask(key_mask[0]),
    .key0_last(key_last[0]),
    .key1_valid(key_valid[1]),
    .key1_ready(key_ready[1]),
    .key1_data(key_data[1]),
    .key1_mask(key_mask[1]),
    .key1_last(key_last[1]),
    .key2_valid(key_valid[2]),
    .key2_ready(key_ready[2]),
    .key2_data(key_data[2]),
    .key2_mask(key_mask[2]),
    .key2_last(key_last[2]),
    .key3_valid(key_valid[3]),
    .key3_ready(key_ready[3]),
    .key3_data(key_data[3]),
    .key3_mask(key_mask[3]),
    .key3_last(key_last[3]),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_slice(res_slice),
    .res_last(res_last),
    .spill_valid(spill_valid),
    .spill_ready(spill_ready),
    .spill_data(spill_data),
    .spill_slice(spill_slice),
    .spill_last(spill_last),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ---------------------------------------------------------------------------
  // Errors and the end of a run

  int error_count = 0;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("BENCH ERROR at %0.3f ns (clk edge %0d): %s", $realtime, clk_edges, text);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
      $error("test %s failed with %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  initial begin
    wait (error_count >= MAX_ERRORS);
    $display("BENCH FAIL: stopped after %0d errors in test %s", error_count, test_name);
    $error("test %s stopped after %0d errors", test_name, error_count);
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Clocks. The edge counters step just before the rising edge, so that every
  // process woken by the edge sees the new number.

  task automatic run_clk();
    forever begin
      #(clk_period / 2.0);
      clk_edges++;
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  endtask

  task automatic run_hclk();
    #(hclk_offset);
    forever begin
      hclk_edges++;
      hclk = 1'b1;
      #(hclk_period / 2.0);
      hclk = 1'b0;
      #(hclk_period / 2.0);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Pseudo-random numbers, the same in every simulator

  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int below(int limit);
    return int'(next_random() % limit);
  endfunction

  // ---------------------------------------------------------------------------
  // Key hash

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

  function automatic void expect_place(logic [31:0] key, int bank, int index);
    if (bank_of(key) != bank || index_of(key) != index)
      fail($sformatf("bench: key %08h has fold %04h, bank %0d and index %0d, not bank %0d and index %0d", key, fold(key),
                     bank_of(key), index_of(key), bank, index));
  endfunction

  // The key of a given entry whose upper half is upper
  function automatic logic [31:0] key_at(int bank, int index, logic [15:0] upper);
    logic [15:0] h;
    logic [31:0] key;
    h = 16'((index << 3) | bank);
    key = {upper, upper ^ h};
    expect_place(key, bank, index);
    return key;
  endfunction

  // ---------------------------------------------------------------------------
  // Bench state

  vector_t source [SLICES][$];
  int start_edge [SLICES];

  int state [SLICES];
  bit res_done [SLICES];
  bit marker_done [SLICES];

  // Expected table contents and spill words of each slice's current stream
  bit entry_used [SLICES][TABLE_SIZE];
  logic [31:0] entry_key [SLICES][TABLE_SIZE];
  int entry_count [SLICES][TABLE_SIZE];
  int spill_expected [logic [65:0]];
  int spill_owed [SLICES];
  key_list_t previous_keys [SLICES];

  // Counts of the run
  int accepted [SLICES];
  int real_lanes [SLICES];
  int stalls [SLICES];
  int first_stall [SLICES];
  int spills_made [SLICES];
  int spill_words [SLICES];
  int markers [SLICES];
  int drains [SLICES];
  int streams_done [SLICES];

  // Vectors of the measured part of a run
  int measure_from [SLICES];
  int measured [SLICES];
  int last_accept [SLICES];

  // Spill words and end markers made by the vectors accepted in each cycle. The heaviest
  // window is the most by which any run of consecutive cycles made more words than it had cycles.
  int heaviest_ending_here = 0;
  int heaviest_window = 0;
  int one_word_run = 0;
  int one_word_longest = 0;

  initial begin
    for (int s = 0; s < SLICES; s++) begin
      start_edge[s] = 0;
      state[s] = IDLE;
      res_done[s] = 1'b0;
      marker_done[s] = 1'b0;
      spill_owed[s] = 0;
      accepted[s] = 0;
      real_lanes[s] = 0;
      stalls[s] = 0;
      first_stall[s] = -1;
      spills_made[s] = 0;
      spill_words[s] = 0;
      markers[s] = 0;
      drains[s] = 0;
      streams_done[s] = 0;
      measure_from[s] = 0;
      measured[s] = 0;
      last_accept[s] = -1;
      for (int e = 0; e < TABLE_SIZE; e++) begin
        entry_used[s][e] = 1'b0;
        entry_key[s][e] = '0;
        entry_count[s][e] = 0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reference model, updated at every transfer

  // Applies an accepted vector to the slice's table and returns the words it makes
  function automatic int accept_vector(int s, vector_t vector);
    logic [31:0] keys [$];
    int counts [$];
    int made;

    if (state[s] == CLOSED)
      fail($sformatf("slice %0d took a vector before its drain and end marker were seen", s));
    if (state[s] == IDLE) begin
      state[s] = OPEN;
      res_done[s] = 1'b0;
      marker_done[s] = 1'b0;
    end
    accepted[s]++;
    real_lanes[s] += $countones(vector.mask);
    if (clk_edges >= measure_from[s]) begin
      measured[s]++;
      last_accept[s] = clk_edges;
    end

    // Runs of equal keys
    for (int lane = 0; lane < LANES; lane++) begin
      bit found;
      if (!vector.mask[lane])
        continue;
      found = 1'b0;
      foreach (keys[i]) begin
        if (keys[i] == vector.key[lane]) begin
          counts[i]++;
          found = 1'b1;
        end
      end
      if (!found) begin
        keys.push_back(vector.key[lane]);
        counts.push_back(1);
      end
    end

    made = 0;
    foreach (keys[i]) begin
      int e;
      e = entry_of(keys[i]);
      if (!entry_used[s][e]) begin
        entry_used[s][e] = 1'b1;
        entry_key[s][e] = keys[i];
        entry_count[s][e] = counts[i];
      end else if (entry_key[s][e] == keys[i]) begin
        entry_count[s][e] += counts[i];
      end else begin
        // A rival in the vector before would share its update with this one
        for (int j = 0; j < previous_keys[s].size(); j++)
          if (previous_keys[s][j] == keys[i])
            fail($sformatf("bench: rival key %08h of slice %0d in two vectors in a row", keys[i], s));
        spill_expected[{2'(s), 1'b0, 31'(counts[i]), keys[i]}]++;
        spill_owed[s]++;
        spills_made[s]++;
        made++;
      end
    end
    previous_keys[s] = keys;

    if (vector.last) begin
      state[s] = CLOSED;
      previous_keys[s].delete();
      made++;
    end
    return made;
  endfunction

  function automatic void stream_complete(int s);
    if (res_done[s] && marker_done[s]) begin
      state[s] = IDLE;
      streams_done[s]++;
    end
  endfunction

  function automatic void check_entry(int s, logic [63:0] entry);
    int e;
    e = entry_of(entry[31:0]);
    if (!entry_used[s][e] || entry_key[s][e] !== entry[31:0])
      fail($sformatf("slice %0d drained entry %016h (key %08h, count %0d), which its table does not hold", s, entry,
                     entry[31:0], entry[62:32]));
    else if (int'(entry[62:32]) != entry_count[s][e])
      fail($sformatf("slice %0d drained key %08h with count %0d, expected %0d", s, entry[31:0], entry[62:32],
                     entry_count[s][e]));
    entry_used[s][e] = 1'b0;
  endfunction

  function automatic void take_beat(int s, logic [127:0] data, logic last);
    if (state[s] != CLOSED || res_done[s]) begin
      fail($sformatf("result beat %032h from slice %0d, which has no stream waiting for its drain", data, s));
      return;
    end
    if (data[127] && !data[63])
      fail($sformatf("slice %0d result beat %032h has entry 1 valid and entry 0 not", s, data));
    if (!last && !data[127] && !data[63])
      fail($sformatf("slice %0d result beat with no valid entry before its last beat", s));
    if (data[63])
      check_entry(s, data[63:0]);
    if (data[127])
      check_entry(s, data[127:64]);
    if (last) begin
      int missing;
      missing = 0;
      for (int e = 0; e < TABLE_SIZE; e++) begin
        if (entry_used[s][e]) begin
          if (missing == 0)
            fail($sformatf("slice %0d drain ended without key %08h (count %0d)", s, entry_key[s][e], entry_count[s][e]));
          missing++;
          entry_used[s][e] = 1'b0;
        end
      end
      if (missing > 1)
        fail($sformatf("slice %0d drain ended without %0d entries of its table", s, missing));
      res_done[s] = 1'b1;
      drains[s]++;
      stream_complete(s);
    end
  endfunction

  function automatic void take_word(int s, logic [63:0] data, logic last);
    logic [65:0] word_key;
    if (state[s] == IDLE) begin
      fail($sformatf("spill word %016h (last %0b) from slice %0d, which has no stream", data, last, s));
      return;
    end
    if (last) begin
      if (state[s] != CLOSED)
        fail($sformatf("end marker of slice %0d before its last vector", s));
      else if (marker_done[s])
        fail($sformatf("second end marker of slice %0d's stream", s));
      if (spill_owed[s] != 0)
        fail($sformatf("end marker of slice %0d with %0d spill words of its stream still to come", s, spill_owed[s]));
      markers[s]++;
      marker_done[s] = 1'b1;
      stream_complete(s);
      return;
    end
    spill_words[s]++;
    word_key = {2'(s), data};
    if (!spill_expected.exists(word_key)) begin
      fail($sformatf("slice %0d sent spill word %016h (key %08h, count %0d), which no update made", s, data, data[31:0],
                     data[62:32]));
    end else begin
      spill_expected[word_key]--;
      if (spill_expected[word_key] == 0)
        spill_expected.delete(word_key);
      spill_owed[s]--;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Core side. Everything is sampled at the rising edge of clk and driven with
  // nonblocking assignments, so the sampled values are those before the edge.

  always @(posedge clk) begin : core_side
    bit taken [SLICES];
    int made;

    // Key ports
    made = 0;
    for (int s = 0; s < SLICES; s++) begin
      taken[s] = 1'b0;
      if (key_valid[s]) begin
        if (key_ready[s] === 1'b1) begin
          taken[s] = 1'b1;
          made += accept_vector(s, source[s].pop_front());
        end else begin
          if (stalls[s] == 0)
            first_stall[s] = clk_edges;
          stalls[s]++;
        end
      end
    end

    // Words made in this cycle
    heaviest_ending_here = (heaviest_ending_here > 0 ? heaviest_ending_here : 0) + made - 1;
    if (heaviest_ending_here > heaviest_window)
      heaviest_window = heaviest_ending_here;
    one_word_run = made == 1 ? one_word_run + 1 : 0;
    if (one_word_run > one_word_longest)
      one_word_longest = one_word_run;

    // Result bus and spill-out port, past the first edges of the power-up reset
    if (clk_edges > 4) begin
      if (rst_n && res_valid !== 1'b0 && res_valid !== 1'b1)
        fail("res_valid is unknown");
      if (rst_n && spill_valid !== 1'b0 && spill_valid !== 1'b1)
        fail("spill_valid is unknown");
      if (res_valid === 1'b1 && res_ready)
        take_beat(int'(res_slice), res_data, res_last);
      if (spill_valid === 1'b1 && spill_ready)
        take_word(int'(spill_slice), spill_data, spill_last);
    end

    // Sources hold a vector until it is taken
    for (int s = 0; s < SLICES; s++) begin
      if (!key_valid[s] || taken[s]) begin
        if (source[s].size() > 0 && clk_edges + 1 >= start_edge[s]) begin
          key_valid[s] <= 1'b1;
          key_data[s] <= source[s][0].key;
          key_mask[s] <= source[s][0].mask;
          key_last[s] <= source[s][0].last;
        end else begin
          key_valid[s] <= 1'b0;
          key_data[s] <= {8{next_random()}};
          key_mask[s] <= 8'(next_random());
          key_last[s] <= next_random() % 2 == 0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite manager, one read at a time. It is a static process, so that it samples
  // the unit's outputs before the edge's updates in every simulator. It also ends
  // hresetn after its minimum of 8 hclk edges, which covers 8 clk cycles too.

  bit bus_request = 1'b0;
  bit bus_done = 1'b0;
  int bus_phase = 0;
  int bus_waits = 0;
  logic [11:0] bus_address = '0;
  logic [31:0] bus_data = '0;
  logic bus_response = 1'b0;

  always @(posedge hclk) begin : bus_manager
    if (hclk_edges == 8)
      hresetn <= 1'b1;

    case (bus_phase)
      1: begin
        if (hreadyout !== 1'b1)
          fail($sformatf("hreadyout is %b in the address phase of a read of %03h", hreadyout, bus_address));
        hsel <= 1'b0;
        htrans <= 2'b00;
        haddr <= 12'(next_random());
        bus_phase = 2;
        bus_waits = 0;
      end
      2: begin
        bus_waits++;
        if (hreadyout === 1'b1 || bus_waits >= AHB_WAIT_LIMIT) begin
          if (hreadyout !== 1'b1)
            fail($sformatf("read of %03h still waiting after %0d hclk cycles", bus_address, bus_waits));
          bus_data = hrdata;
          bus_response = hresp;
          bus_phase = 0;
          bus_done = 1'b1;
        end
      end
      default: ;
    endcase

    if (bus_phase == 0 && bus_request) begin
      bus_request = 1'b0;
      hsel <= 1'b1;
      haddr <= bus_address;
      htrans <= 2'b10;
      hwrite <= 1'b0;
      hsize <= 3'd2;
      bus_phase = 1;
    end
  end

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data, output logic response);
    bus_address = address;
    bus_done = 1'b0;
    bus_request = 1'b1;
    while (!bus_done)
      @(negedge hclk);
    data = bus_data;
    response = bus_response;
  endtask

  // ---------------------------------------------------------------------------
  // Power-up: both resets at their minimum length, then STATUS.READY

  task automatic power_up();
    logic [31:0] status;
    logic response;
    int polls;

    // rst_n rises off the clock edges, after 32 clk and 16 hclk edges
    while (clk_edges < 32 || hclk_edges < 16)
      @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b1;

    polls = 0;
    forever begin
      ahb_read(ADDR_STATUS, status, response);
      polls++;
      if (response === 1'b0 && status[0] === 1'b1)
        break;
      if (polls >= READY_POLLS) begin
        fail($sformatf("STATUS did not show READY within %0d reads (last %08h, response %b)", polls, status, response));
        break;
      end
    end
    $display("STATUS.READY after %0d reads, at clk edge %0d", polls, clk_edges);
  endtask

  // ---------------------------------------------------------------------------
  // Traffic helpers. Test processes step on the falling edge of clk, where the
  // core side has finished with the rising edge before.

  task automatic clk_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Real keys in random lanes, the other lanes masked and holding random data
  function automatic vector_t compose(key_list_t keys, bit last);
    vector_t vector;
    int lanes [$];
    if (keys.size() > LANES)
      fail($sformatf("bench: %0d keys for a vector of %0d lanes", keys.size(), LANES));
    for (int lane = 0; lane < LANES; lane++)
      lanes.push_back(lane);
    for (int i = LANES - 1; i > 0; i--) begin
      int j;
      int swap;
      j = below(i + 1);
      swap = lanes[i];
      lanes[i] = lanes[j];
      lanes[j] = swap;
    end
    vector.mask = '0;
    vector.last = last;
    for (int lane = 0; lane < LANES; lane++)
      vector.key[lane] = next_random();
    foreach (keys[i]) begin
      vector.key[lanes[i]] = keys[i];
      vector.mask[lanes[i]] = 1'b1;
    end
    return vector;
  endfunction

  // Keys in lanes 0 upwards
  function automatic vector_t in_order(key_list_t keys, bit last);
    vector_t vector;
    vector.mask = '0;
    vector.last = last;
    for (int lane = 0; lane < LANES; lane++)
      vector.key[lane] = next_random();
    foreach (keys[i]) begin
      vector.key[i] = keys[i];
      vector.mask[i] = 1'b1;
    end
    return vector;
  endfunction

  function automatic void shuffle_banks(ref int order [$]);
    for (int i = order.size() - 1; i > 0; i--) begin
      int j;
      int swap;
      j = below(i + 1);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
  endfunction

  // Banks in a shuffled turn, a new turn once every bank has had one
  function automatic int next_bank(ref int order [$]);
    if (order.size() == 0) begin
      for (int b = 0; b < BANKS; b++)
        order.push_back(b);
      shuffle_banks(order);
    end
    return order.pop_front();
  endfunction

  // First edge at or after earliest whose number is phase modulo 4
  function automatic int aligned_edge(int earliest, int phase);
    int edge_number;
    edge_number = earliest;
    while (edge_number % 4 != phase % 4)
      edge_number++;
    return edge_number;
  endfunction

  // Offers a queue of vectors back to back from the given edge on
  task automatic offer(int s, vector_t vectors [$], int first_edge);
    if (first_edge < clk_edges + 2)
      fail($sformatf("bench: slice %0d stream offered at edge %0d, too close to edge %0d", s, first_edge, clk_edges));
    start_edge[s] = first_edge;
    foreach (vectors[i])
      source[s].push_back(vectors[i]);
  endtask

  task automatic wait_stream(int s, int limit, string what);
    int cycles;
    cycles = 0;
    while (source[s].size() > 0 || key_valid[s] || state[s] != IDLE) begin
      @(negedge clk);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("%s: slice %0d not done after %0d clk cycles (%0d vectors queued, state %0d, drain %0b, marker %0b)",
                       what, s, limit, source[s].size(), state[s], res_done[s], marker_done[s]));
        return;
      end
    end
  endtask

  function automatic void start_measure(int s, int from_edge);
    measure_from[s] = from_edge;
    measured[s] = 0;
    last_accept[s] = -1;
  endfunction

  function automatic string stall_text();
    string text;
    text = "";
    for (int s = 0; s < SLICES; s++) begin
      if (s > 0)
        text = {text, "/"};
      text = {text, $sformatf("%0d", stalls[s])};
    end
    return text;
  endfunction

  // Every slice's key port must have been ready whenever it was offered a vector
  function automatic void check_stalls(int from_edge);
    for (int s = 0; s < SLICES; s++)
      if (stalls[s] != 0)
        fail($sformatf("key%0d_ready was low in %0d cycles with key%0d_valid high, first at cycle %0d of the run (clk edge %0d)",
                       s, stalls[s], s, first_stall[s] - from_edge, first_stall[s]));
  endfunction

  // ---------------------------------------------------------------------------
  // New keys on one or two banks of slice 0. The resident of bank A is 0x11111109
  // (fold 0x0018, bank 0, index 3), and its new keys are (h << 16) | (h ^ 0x0018).

  localparam int CASE_VECTORS = 3000;
  localparam int RESIDENT_GAP = 16;

  // Bank B of the two-bank cases: bank 5, index 9
  localparam int BANK_B = 5;
  localparam int INDEX_B = 9;

  task automatic run_case(string name, vector_t vectors [$], int words);
    int first;
    int cycles;
    first = aligned_edge(clk_edges + RESIDENT_GAP, 0);
    start_measure(0, first);
    offer(0, vectors, first);
    wait_stream(0, 50 * vectors.size() + 20000, name);
    cycles = last_accept[0] - first + 1;
    $display("case %s: %0d vectors in %0d cycles, key0_ready low %0d cycles (slices 0 to 3: %s), spill words %0d, end markers %0d",
             name, measured[0], cycles, stalls[0], stall_text(), spill_words[0], markers[0]);
    $display("case %s: %0d words beyond one a cycle in the heaviest stretch, one word a cycle for %0d cycles in a row", name,
             heaviest_window, one_word_longest);
    check_stalls(first);
    if (measured[0] != vectors.size())
      fail($sformatf("%s: slice 0 took %0d vectors, expected %0d", name, measured[0], vectors.size()));
    if (cycles != vectors.size())
      fail($sformatf("%s: %0d vectors took %0d cycles, expected one a cycle", name, vectors.size(), cycles));
    if (spills_made[0] != words || spill_words[0] != words)
      fail($sformatf("%s: %0d spill words made and %0d received, expected %0d", name, spills_made[0], spill_words[0], words));
    if (markers[0] != 1 || drains[0] != 1)
      fail($sformatf("%s: %0d end markers and %0d drains, expected one each", name, markers[0], drains[0]));
  endtask

  task automatic place_residents(key_list_t keys);
    vector_t setup [$];
    setup.push_back(in_order(keys, 1'b0));
    offer(0, setup, clk_edges + 2);
    clk_cycles(4);
    if (accepted[0] != 1)
      fail($sformatf("slice 0 took %0d vectors of residents, expected 1", accepted[0]));
  endtask

  // One bank, a new key every other cycle or every cycle
  task automatic test_one_bank(string name, bit every_cycle);
    logic [31:0] resident;
    logic [15:0] upper;
    vector_t vectors [$];
    int words;

    resident = 32'h1111_1109;
    expect_place(resident, 0, 3);
    expect_place(32'h2001_2019, 0, 3);
    expect_place(32'h2003_201b, 0, 3);
    place_residents('{resident});

    upper = 16'h2001;
    words = 0;
    for (int t = 0; t < CASE_VECTORS; t++) begin
      if (every_cycle || t % 2 == 1) begin
        vectors.push_back(in_order('{key_at(0, 3, upper)}, 1'b0));
        upper += 16'd2;
        words++;
      end else begin
        vectors.push_back(in_order('{resident}, 1'b0));
      end
    end
    vectors.push_back(in_order(no_keys, 1'b1));
    run_case(name, vectors, words);
  endtask

  // Vectors {key of bank A, key of bank B}. The patterns give, for each cycle modulo
  // their length, whether A and B get a new key.
  task automatic test_two_banks(string name, bit new_a [$], bit new_b [$]);
    logic [31:0] resident_a;
    logic [31:0] resident_b;
    logic [15:0] upper_a;
    logic [15:0] upper_b;
    vector_t vectors [$];
    int words;

    resident_a = 32'h1111_1109;
    expect_place(resident_a, 0, 3);
    resident_b = key_at(BANK_B, INDEX_B, 16'h3333);
    place_residents('{resident_a, resident_b});

    upper_a = 16'h2001;
    upper_b = 16'h6001;
    words = 0;
    for (int t = 0; t < CASE_VECTORS; t++) begin
      logic [31:0] key_a;
      logic [31:0] key_b;
      key_a = resident_a;
      key_b = resident_b;
      if (new_a[t % new_a.size()]) begin
        key_a = key_at(0, 3, upper_a);
        upper_a += 16'd2;
        words++;
      end
      if (new_b[t % new_b.size()]) begin
        key_b = key_at(BANK_B, INDEX_B, upper_b);
        upper_b += 16'd2;
        words++;
      end
      vectors.push_back(in_order('{key_a, key_b}, 1'b0));
    end
    vectors.push_back(in_order(no_keys, 1'b1));
    run_case(name, vectors, words);
  endtask

  // ---------------------------------------------------------------------------
  // Traffic that keeps to the throughput rule: in any stretch of cycles, the unit's
  // vectors make at most one spill word or end marker a cycle, and the keys of each
  // vector are on distinct banks. New keys take fresh upper halves from 0x2001 on.

  logic [15:0] next_upper = 16'h2001;

  function automatic logic [31:0] new_key(int bank, int index);
    logic [31:0] key;
    key = key_at(bank, index, next_upper);
    next_upper++;
    return key;
  endfunction

  // Residents of a stream: choices per bank, each on its own index
  logic [31:0] residents [SLICES][BANKS][2];
  int resident_index [SLICES][BANKS][2];

  function automatic void choose_residents(int s, int stream, int choices);
    for (int b = 0; b < BANKS; b++) begin
      int first_index;
      first_index = below(ENTRIES);
      for (int c = 0; c < choices; c++) begin
        resident_index[s][b][c] = (first_index + 37 * c) % ENTRIES;
        residents[s][b][c] = key_at(b, resident_index[s][b][c], 16'(16'he000 + 256 * s + 16 * stream + 2 * b + c));
      end
    end
  endfunction

  // Resident keys of most banks other than skip, one per bank, now and then one of them
  // twice, in at most lanes lanes
  function automatic key_list_t resident_hits(int s, int skip, int choices, int lanes);
    key_list_t keys;
    for (int b = 0; b < BANKS; b++)
      if (b != skip && below(8) != 0 && keys.size() < lanes)
        keys.push_back(residents[s][b][below(choices)]);
    if (keys.size() > 0 && keys.size() < lanes && below(4) == 0)
      keys.push_back(keys[below(keys.size())]);
    return keys;
  endfunction

  // A stream of slice s whose first vector is offered at an edge of phase s + 1 modulo 4.
  // Its new keys then land at edges of phase s, one in every fourth vector, and the last
  // vector, at phase s too, carries none, so that its end marker takes that cycle's place.
  function automatic void staggered_stream(int s, int stream, int length, ref vector_t vectors [$], ref int words);
    int order [$];
    key_list_t everyone;
    choose_residents(s, stream, 1);
    for (int b = 0; b < BANKS; b++)
      everyone.push_back(residents[s][b][0]);
    vectors.push_back(compose(everyone, 1'b0));
    for (int i = 1; i < length; i++) begin
      if (i % 4 == 3 && i != length - 1) begin
        key_list_t keys;
        int bank;
        bank = next_bank(order);
        keys = resident_hits(s, bank, 1, LANES - 1);
        keys.push_front(new_key(bank, resident_index[s][bank][0]));
        vectors.push_back(compose(keys, 1'b0));
        words++;
      end else if (below(16) == 0) begin
        vectors.push_back(compose(no_keys, i == length - 1));
      end else begin
        vectors.push_back(compose(resident_hits(s, -1, 1, LANES), i == length - 1));
      end
    end
  endfunction

  int stream_lengths [SLICES][3] = '{'{8000, 1200, 2400}, '{8400, 2400, 800}, '{8800, 1600, 1600}, '{8200, 2000, 1800}};
  int expected_words [SLICES];
  int expected_vectors [SLICES];

  task automatic staggered_slice(int s);
    for (int k = 0; k < 3; k++) begin
      vector_t vectors [$];
      int words;
      int first;
      words = 0;
      staggered_stream(s, k, stream_lengths[s][k], vectors, words);
      expected_words[s] += words;
      expected_vectors[s] += vectors.size();
      first = aligned_edge(clk_edges + 2 + below(8), s + 1);
      offer(s, vectors, first);
      wait_stream(s, 20 * stream_lengths[s][k] + 20000, $sformatf("four_slices stream %0d", k));
    end
  endtask

  task automatic test_four_slices();
    int first;
    int last;
    int vectors;
    int made;
    first = clk_edges + 2;
    for (int s = 0; s < SLICES; s++) begin
      expected_words[s] = 0;
      expected_vectors[s] = 0;
      start_measure(s, first);
    end
    heaviest_window = 0;
    heaviest_ending_here = 0;
    one_word_longest = 0;
    fork
      staggered_slice(0);
      staggered_slice(1);
      staggered_slice(2);
      staggered_slice(3);
    join

    last = 0;
    vectors = 0;
    made = 0;
    for (int s = 0; s < SLICES; s++) begin
      if (last_accept[s] > last)
        last = last_accept[s];
      vectors += measured[s];
      made += spills_made[s] + markers[s];
      $display("case four_slices: slice %0d took %0d vectors in %0d streams, key%0d_ready low %0d cycles, %0d spill words, %0d end markers",
               s, measured[s], streams_done[s], s, stalls[s], spill_words[s], markers[s]);
    end
    $display("case four_slices: %0d vectors in %0d cycles, key ready low %s cycles (slices 0 to 3), %0d spill words and end markers, one word a cycle for %0d cycles in a row, %0d words beyond one a cycle in the heaviest stretch",
             vectors, last - first + 1, stall_text(), made, one_word_longest, heaviest_window);
    check_stalls(first);
    for (int s = 0; s < SLICES; s++) begin
      if (measured[s] != expected_vectors[s])
        fail($sformatf("four_slices: slice %0d took %0d vectors, expected %0d", s, measured[s], expected_vectors[s]));
      if (spills_made[s] != expected_words[s] || spill_words[s] != expected_words[s])
        fail($sformatf("four_slices: slice %0d made %0d spill words and sent %0d, expected %0d", s, spills_made[s],
                       spill_words[s], expected_words[s]));
      if (markers[s] != 3 || drains[s] != 3)
        fail($sformatf("four_slices: slice %0d sent %0d end markers and %0d drains, expected 3 each", s, markers[s], drains[s]));
    end
    check_sustained("four_slices");
  endtask

  // One slice, a new key in every vector, on the eight banks in turn, each bank's
  // new key on one of its two residents' entries, with residents of other banks beside it
  task automatic rotating_stream(int s, int stream, int length, ref int words);
    vector_t vectors [$];
    int order [$];
    key_list_t everyone [2];
    choose_residents(s, stream, 2);
    for (int c = 0; c < 2; c++) begin
      for (int b = 0; b < BANKS; b++)
        everyone[c].push_back(residents[s][b][c]);
      vectors.push_back(compose(everyone[c], 1'b0));
    end
    for (int i = 2; i < length - 1; i++) begin
      key_list_t keys;
      int bank;
      bank = next_bank(order);
      keys = resident_hits(s, bank, 2, LANES - 1);
      keys.push_front(new_key(bank, resident_index[s][bank][below(2)]));
      vectors.push_back(compose(keys, 1'b0));
      words++;
    end
    vectors.push_back(compose(resident_hits(s, -1, 2, LANES), 1'b1));
    offer(s, vectors, clk_edges + 2 + below(8));
    wait_stream(s, 20 * length + 20000, $sformatf("rotating_banks stream %0d", stream));
  endtask

  localparam int ROTATING_SLICE = 1;

  task automatic test_rotating_banks();
    int s;
    int first;
    int words;
    s = ROTATING_SLICE;
    first = clk_edges + 2;
    start_measure(s, first);
    heaviest_window = 0;
    heaviest_ending_here = 0;
    one_word_longest = 0;
    words = 0;
    rotating_stream(s, 0, 8000, words);
    rotating_stream(s, 1, 2000, words);
    $display("case rotating_banks: slice %0d took %0d vectors in %0d streams over %0d cycles, key%0d_ready low %0d cycles (slices 0 to 3: %s), %0d spill words, %0d end markers, one word a cycle for %0d cycles in a row, %0d words beyond one a cycle in the heaviest stretch",
             s, measured[s], streams_done[s], last_accept[s] - first + 1, s, stalls[s], stall_text(), spill_words[s],
             markers[s], one_word_longest, heaviest_window);
    check_stalls(first);
    if (measured[s] != 10000)
      fail($sformatf("rotating_banks: slice %0d took %0d vectors, expected 10000", s, measured[s]));
    if (spills_made[s] != words || spill_words[s] != words)
      fail($sformatf("rotating_banks: %0d spill words made and %0d sent, expected %0d", spills_made[s], spill_words[s], words));
    if (markers[s] != 2 || drains[s] != 2)
      fail($sformatf("rotating_banks: %0d end markers and %0d drains, expected 2 each", markers[s], drains[s]));
    check_sustained("rotating_banks");
  endtask

  // Such a run must have kept to the rule, and kept the spill-out port busy for long
  function automatic void check_sustained(string name);
    bit stalled;
    stalled = 1'b0;
    for (int s = 0; s < SLICES; s++)
      if (stalls[s] != 0)
        stalled = 1'b1;
    if (heaviest_window > 0 && !stalled)
      fail($sformatf("bench: %s made %0d words more than cycles in some stretch of cycles", name, heaviest_window));
    if (one_word_longest < SUSTAINED_CYCLES && !stalled)
      fail($sformatf("bench: %s made one word a cycle for at most %0d cycles in a row, expected %0d", name,
                     one_word_longest, SUSTAINED_CYCLES));
  endfunction

  // ---------------------------------------------------------------------------
  // End of a run: nothing left over, and the counters agree with the bench

  task automatic check_counters();
    for (int s = 0; s < SLICES; s++) begin
      logic [31:0] want [4];
      want[0] = 32'(accepted[s]);
      want[1] = 32'(real_lanes[s]);
      want[2] = 32'(spill_words[s]);
      want[3] = 32'(drains[s]);
      for (int w = 0; w < 4; w++) begin
        logic [31:0] data;
        logic response;
        logic [11:0] address;
        address = 12'(int'(ADDR_COUNTERS) + 16 * s + 4 * w);
        ahb_read(address, data, response);
        if (response !== 1'b0)
          fail($sformatf("counter read at %03h got ERROR", address));
        else if (data !== want[w])
          fail($sformatf("counter at %03h reads %0d, expected %0d", address, data, want[w]));
      end
    end
  endtask

  task automatic finish_checks();
    clk_cycles(50);
    for (int s = 0; s < SLICES; s++) begin
      if (state[s] != IDLE || source[s].size() != 0)
        fail($sformatf("slice %0d has a stream in progress at the end (state %0d, %0d vectors queued)", s, state[s],
                       source[s].size()));
      if (spill_owed[s] != 0)
        fail($sformatf("slice %0d still owes %0d spill words", s, spill_owed[s]));
    end
    if (spill_expected.size() != 0)
      fail($sformatf("%0d expected spill words never arrived", spill_expected.size()));
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Run

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    if (random_state == 0)
      random_state = 1;
    $display("test %s seed %0d: clk %0.3f ns, hclk %0.3f ns from %0.3f ns", test_name, seed, clk_period, hclk_period,
             hclk_offset);
    fork
      run_clk();
      run_hclk();
      begin
        #(watchdog_ns);
        $display("BENCH FAIL: watchdog at %0.0f ns in test %s", watchdog_ns, test_name);
        $error("watchdog expired");
        $finish;
      end
    join_none

    power_up();
    case (test_name)
      "one_bank_half": test_one_bank("one_bank_half", 1'b0);
      "one_bank_full": test_one_bank("one_bank_full", 1'b1);
      "two_bank_turns": test_two_banks("two_bank_turns", '{1'b1, 1'b0}, '{1'b0, 1'b1});
      "two_bank_pairs": test_two_banks("two_bank_pairs", '{1'b1, 1'b0}, '{1'b1, 1'b0});
      "two_bank_quarter": test_two_banks("two_bank_quarter", '{1'b1, 1'b0, 1'b0, 1'b0}, '{1'b1, 1'b0, 1'b0, 1'b0});
      "four_slices": test_four_slices();
      "rotating_banks": test_rotating_banks();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_checks();
    $display("%0d clk cycles, %0d streams checked", clk_edges, streams_done[0] + streams_done[1] + streams_done[2] +
             streams_done[3]);
    finish_run();
  end

endmodule
