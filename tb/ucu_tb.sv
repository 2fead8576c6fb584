`timescale 1ns/1ps

// Writes one entry of its bank's table when the bench asks. It is bound into the
// register file by module name, because the netlists flatten the instance paths
// of the banks into escaped names that no single hierarchical path reaches. The
// main bench may not reach into the design, so the loader is built only into a
// second bench, with TABLE_PRELOAD defined, for the runs that preload a count.
`ifdef TABLE_PRELOAD
module ucu_table_loader;
  import ucu_ref_pkg::*;

  int slice;
  int bank;

  function automatic int number_after(string path, string label);
    for (int i = 0; i + label.len() < path.len(); i++)
      if (path.substr(i, i + label.len() - 1) == label)
        return path.substr(i + label.len(), path.len() - 1).atoi();
    return -1;
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    slice = number_after(path, "gen_slice[");
    bank = number_after(path, "g_bank[");
  end

  always @(preload_request) begin
    if (slice == preload_slice && bank == preload_bank) begin
      fakeregfile_128x64.memory[preload_index] = preload_word;
      preload_taken++;
    end
  end
endmodule
`endif

// Self-checking top-level testbench of Pointer-UCU
module ucu_tb;
  import ucu_ref_pkg::*;

  // Limits of the bench. The table clear after rst_n takes about 140 clk cycles, so the key
  // ports must stay not ready for 100 cycles after rst_n rises and be ready again within 400.
  localparam int MAX_ERRORS = 20;
  localparam int CLEAR_MIN_CYCLES = 100;
  localparam int CLEAR_MAX_CYCLES = 400;
  localparam int AHB_WAIT_LIMIT = 200;
  localparam int CORE_RESET_HCLK = 4;

  // Core state at an AHB address phase
  localparam int CORE_UNKNOWN = 0;
  localparam int CORE_DOWN = 1;
  localparam int CORE_UP = 2;

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real clk_period = 1.176;
  real hclk_period = 2.0;
  real hclk_offset = 0.0;
  real watchdog_ns = 200000.0;
  traffic_maker traffic = new(1);
  prng noise = new(2);

  // Clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  longint clk_edges = 0;
  longint hclk_edges = 0;

  // Key ports
  logic key_valid [SLICES];
  wire key_ready [SLICES];
  logic [255:0] key_data [SLICES];
  logic [7:0] key_mask [SLICES];
  logic key_last [SLICES];

  // Result and spill-out ports
  wire res_valid;
  logic res_ready = 1'b0;
  wire [127:0] res_data;
  wire [1:0] res_slice;
  wire res_last;
  wire spill_valid;
  logic spill_ready = 1'b0;
  wire [63:0] spill_data;
  wire [1:0] spill_slice;
  wire spill_last;

  // AHB-Lite
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire hready;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;

  // Another subordinate on the same bus, so that hready can be low while the unit is addressed
  logic other_data_phase = 1'b0;
  logic other_ready = 1'b1;
  assign hready = other_data_phase ? other_ready : hreadyout;

  // Test ports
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
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

`ifdef TABLE_PRELOAD
  bind fakeregfile_128x64 ucu_table_loader u_loader ();
`endif

  // ---------------------------------------------------------------------------
  // Errors and the end of a run

  int error_count = 0;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("BENCH ERROR at %0.3f ns: %s", $realtime, text);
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
    $display("BENCH FAIL: stopped after %0d errors", error_count);
    $error("test %s stopped after %0d errors", test_name, error_count);
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Clock generators. Edge counters step just before the rising edge, so that every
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

  // Moves a reset edge off any clock edge by a few picoseconds
  function automatic realtime off_edge(realtime when);
    longint when_ps;
    longint clk_half_ps;
    longint hclk_half_ps;
    longint hclk_offset_ps;
    when_ps = longint'(when * 1000.0);
    clk_half_ps = longint'(clk_period * 500.0);
    hclk_half_ps = longint'(hclk_period * 500.0);
    hclk_offset_ps = longint'(hclk_offset * 1000.0);
    for (int tries = 0; tries < 8; tries++) begin
      if ((when_ps % clk_half_ps) > 5 && (when_ps % clk_half_ps) < clk_half_ps - 5 &&
          ((when_ps - hclk_offset_ps) % hclk_half_ps) > 5 && ((when_ps - hclk_offset_ps) % hclk_half_ps) < hclk_half_ps - 5)
        break;
      when_ps += 7;
    end
    return realtime'(when_ps) / 1000.0;
  endfunction

  // ---------------------------------------------------------------------------
  // Bench state of the core side

  vector_t source [SLICES][$];
  int source_wait [SLICES];

  int res_ready_percent = 100;
  int spill_ready_percent = 100;
  int res_stretch = 0;
  int spill_stretch = 0;
  int res_stretch_left = 0;
  int spill_stretch_left = 0;
  bit res_level = 1'b1;
  bit spill_level = 1'b1;

  stream_model streams [SLICES][$];
  stream_model current [SLICES];
  int stream_number [SLICES];
  int streams_checked = 0;

  logic [31:0] count_vectors [SLICES];
  logic [31:0] count_keys [SLICES];
  logic [31:0] count_spills [SLICES];
  logic [31:0] count_streams [SLICES];
  logic [31:0] count_at_fall [SLICES][4];

  // SATURATED bits that must be set, and those that may be
  logic [3:0] saturated_set = '0;
  logic [3:0] saturated_maybe = '0;
  logic [63:0] preloads [SLICES][$];

  // Reset tracking
  longint core_fall_clk = 0;
  longint core_rise_clk = 0;
  longint core_fall_hclk = 0;
  longint core_rise_hclk = 0;
  realtime core_fall_time = 0.0;
  realtime core_rise_time = 0.0;
  bit core_reset_seen = 1'b1;
  bit outputs_quiet = 1'b1;
  bit core_up = 1'b0;
  bit ready_since_rise [SLICES];
  bit clear_end_checked [SLICES];

  // Measurements
  bit recording = 1'b0;
  longint accept_edges [SLICES][$];
  longint first_accept [SLICES];
  longint last_accept [SLICES];
  int accepted [SLICES];
  int stalled_offers [SLICES];
  int fair_limit = 0;
  int passed_over [SLICES];
  bit draining [SLICES];
  int most_passed_over = 0;
  // With full tables a slice has beats to send from the start of its drain, so
  // it counts as draining from this many cycles after its last vector (0: off)
  int fair_from_close = 0;
  bit drain_pending [SLICES];
  longint close_edge [SLICES];

  // Output holding
  bit res_pending = 1'b0;
  logic [130:0] res_held = '0;
  bit spill_pending = 1'b0;
  logic [66:0] spill_held = '0;

  initial begin
    for (int s = 0; s < SLICES; s++) begin
      source_wait[s] = 0;
      current[s] = null;
      stream_number[s] = 0;
      count_vectors[s] = '0;
      count_keys[s] = '0;
      count_spills[s] = '0;
      count_streams[s] = '0;
      for (int w = 0; w < 4; w++)
        count_at_fall[s][w] = '0;
      ready_since_rise[s] = 1'b0;
      clear_end_checked[s] = 1'b1;
      first_accept[s] = -1;
      last_accept[s] = -1;
      accepted[s] = 0;
      stalled_offers[s] = 0;
      passed_over[s] = 0;
      draining[s] = 1'b0;
      drain_pending[s] = 1'b0;
    end
  end

  // Strings of different lengths stay unpadded when picked by a function
  function automatic string choose(bit condition, string when_true, string when_false);
    if (condition)
      return when_true;
    return when_false;
  endfunction

  function automatic void flush_errors(stream_model stream);
    while (stream.errors.size() > 0)
      fail(stream.errors.pop_front());
  endfunction

  function automatic logic [31:0] bench_counter(logic [11:0] addr);
    int slice;
    int which;
    slice = (int'(addr) - int'(ADDR_COUNTERS)) / 16;
    which = ((int'(addr) - int'(ADDR_COUNTERS)) % 16) / 4;
    case (which)
      0: return count_vectors[slice];
      1: return count_keys[slice];
      2: return count_spills[slice];
      default: return count_streams[slice];
    endcase
  endfunction

  function automatic logic [31:0] bench_counter_at_fall(logic [11:0] addr);
    int slice;
    int which;
    slice = (int'(addr) - int'(ADDR_COUNTERS)) / 16;
    which = ((int'(addr) - int'(ADDR_COUNTERS)) % 16) / 4;
    return count_at_fall[slice][which];
  endfunction

  function automatic void clear_bench_counters();
    for (int s = 0; s < SLICES; s++) begin
      count_vectors[s] = '0;
      count_keys[s] = '0;
      count_spills[s] = '0;
      count_streams[s] = '0;
    end
  endfunction

  // A saturating update still in flight may land on either side of a clear
  function automatic void clear_saturated(bit surely);
    for (int s = 0; s < SLICES; s++) begin
      bit in_flight;
      in_flight = 1'b0;
      for (int i = 0; i < streams[s].size(); i++) begin
        if (streams[s][i].saturates) begin
          in_flight = 1'b1;
          streams[s][i].saturation_certain = 1'b0;
        end
      end
      saturated_set[s] = 1'b0;
      if (surely && !in_flight)
        saturated_maybe[s] = 1'b0;
    end
  endfunction

  // Core reset: every stream in progress is lost
  always @(negedge rst_n) begin
    core_fall_clk = clk_edges;
    core_fall_hclk = hclk_edges;
    core_fall_time = $realtime;
    core_reset_seen = 1'b1;
    outputs_quiet = 1'b1;
    core_up = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      count_at_fall[s][0] = count_vectors[s];
      count_at_fall[s][1] = count_keys[s];
      count_at_fall[s][2] = count_spills[s];
      count_at_fall[s][3] = count_streams[s];
      streams[s].delete();
      preloads[s].delete();
      current[s] = null;
      draining[s] = 1'b0;
      drain_pending[s] = 1'b0;
      passed_over[s] = 0;
    end
    clear_bench_counters();
    saturated_set = '0;
    saturated_maybe = '0;
  end

  always @(posedge rst_n) begin
    core_rise_clk = clk_edges;
    core_rise_hclk = hclk_edges;
    core_rise_time = $realtime;
    for (int s = 0; s < SLICES; s++) begin
      ready_since_rise[s] = 1'b0;
      clear_end_checked[s] = 1'b0;
    end
  end

  function automatic stream_model stream_for_result(int slice);
    for (int i = 0; i < streams[slice].size(); i++)
      if (!streams[slice][i].res_done)
        return streams[slice][i];
    return null;
  endfunction

  function automatic stream_model stream_for_spill(int slice);
    for (int i = 0; i < streams[slice].size(); i++)
      if (!streams[slice][i].spill_done)
        return streams[slice][i];
    return null;
  endfunction

  function automatic bit next_ready(ref int percent, ref int stretch, ref int left, ref bit level);
    if (stretch == 0)
      return noise.chance(percent);
    if (left == 0) begin
      level = noise.chance(percent);
      left = 1 + noise.below(stretch);
    end
    left--;
    return level;
  endfunction

  // ---------------------------------------------------------------------------
  // Core-side driver and monitor. Everything is sampled at the rising edge of clk and
  // driven with nonblocking assignments, so the sampled values are those before the edge.

  always @(posedge clk) begin : core_side
    longint since_fall;
    longint since_rise;
    bit lost;
    bit quiet;
    bit keys_blocked;
    bit res_transfer;
    bit spill_transfer;
    bit taken [SLICES];

    since_fall = clk_edges - core_fall_clk;
    since_rise = clk_edges - core_rise_clk;
    lost = since_fall <= 4;
    quiet = !lost && (rst_n == 1'b0 || outputs_quiet);
    keys_blocked = !lost && (rst_n == 1'b0 || since_rise <= CLEAR_MIN_CYCLES);

    // Key ports
    for (int s = 0; s < SLICES; s++) begin
      taken[s] = key_valid[s] && key_ready[s] === 1'b1;
      if (!lost && key_ready[s] !== 1'b0 && key_ready[s] !== 1'b1)
        fail($sformatf("key%0d_ready is unknown", s));
      if (keys_blocked && key_ready[s] !== 1'b0)
        fail($sformatf("key%0d_ready is 1 %0d clk edges after rst_n %s", s,
                       rst_n ? since_rise : since_fall, choose(rst_n, "rose, during the table clear", "fell")));
      if (!lost && rst_n && key_ready[s] === 1'b1)
        ready_since_rise[s] = 1'b1;
      if (!lost && rst_n && !clear_end_checked[s] && since_rise > CLEAR_MAX_CYCLES) begin
        clear_end_checked[s] = 1'b1;
        if (!ready_since_rise[s])
          fail($sformatf("key%0d_ready did not return within %0d clk cycles after rst_n rose", s, CLEAR_MAX_CYCLES));
      end
      if (recording && key_valid[s] && !taken[s] && first_accept[s] >= 0)
        stalled_offers[s]++;

      if (taken[s]) begin
        vector_t vector;
        vector = source[s].pop_front();
        source_wait[s] = 0;
        if (!lost && rst_n) begin
          if (outputs_quiet)
            outputs_quiet = 1'b0;
          if (current[s] == null) begin
            current[s] = new(s, stream_number[s]);
            stream_number[s]++;
            streams[s].push_back(current[s]);
            while (preloads[s].size() > 0) begin
              logic [63:0] entry;
              entry = preloads[s].pop_front();
              current[s].preload(entry[31:0], longint'(entry[62:32]));
            end
          end
          current[s].add_vector(vector);
          if (current[s].saturates)
            saturated_maybe[s] = 1'b1;
          count_vectors[s]++;
          count_keys[s] += 32'($countones(vector.mask));
          if (recording) begin
            accept_edges[s].push_back(clk_edges);
            if (first_accept[s] < 0)
              first_accept[s] = clk_edges;
            last_accept[s] = clk_edges;
            accepted[s]++;
          end
          if (vector.last) begin
            current[s].closed = 1'b1;
            current[s] = null;
            drain_pending[s] = 1'b1;
            close_edge[s] = clk_edges;
          end
        end
      end
    end

    // Result bus
    res_transfer = res_valid === 1'b1 && res_ready;
    if (!lost && res_valid !== 1'b0 && res_valid !== 1'b1)
      fail("res_valid is unknown");
    if (quiet && res_valid !== 1'b0)
      fail($sformatf("res_valid is 1 while the core is in reset or has had no vector since (%0d clk edges after rst_n fell)", since_fall));
    if (!lost && rst_n && res_pending && (res_valid !== 1'b1 || {res_data, res_slice, res_last} !== res_held))
      fail("result beat changed or withdrew before res_ready took it");
    if (res_transfer && !lost && rst_n) begin
      int s;
      stream_model stream;
      s = int'(res_slice);
      stream = stream_for_result(s);
      if (stream == null) begin
        fail($sformatf("result beat from slice %0d, which has no stream waiting for its drain", s));
      end else begin
        if (!stream.closed)
          fail($sformatf("result beat of %s before its last vector was accepted", stream.name()));
        stream.add_beat(res_data, res_last);
        flush_errors(stream);
        if (fair_limit > 0) begin
          for (int t = 0; t < SLICES; t++) begin
            if (t != s && (draining[t] || (fair_from_close > 0 && drain_pending[t] &&
                                           clk_edges - close_edge[t] >= fair_from_close))) begin
              passed_over[t]++;
              if (passed_over[t] > most_passed_over)
                most_passed_over = passed_over[t];
              if (passed_over[t] == fair_limit + 1)
                fail($sformatf("slice %0d, draining, was passed over by %0d beats of other slices", t, passed_over[t]));
            end
          end
          passed_over[s] = 0;
          draining[s] = !res_last;
        end
        if (res_last) begin
          count_streams[s]++;
          drain_pending[s] = 1'b0;
        end
      end
    end
    res_pending = !lost && rst_n && res_valid === 1'b1 && !res_ready;
    res_held = {res_data, res_slice, res_last};

    // Spill-out port
    spill_transfer = spill_valid === 1'b1 && spill_ready;
    if (!lost && spill_valid !== 1'b0 && spill_valid !== 1'b1)
      fail("spill_valid is unknown");
    if (quiet && spill_valid !== 1'b0)
      fail($sformatf("spill_valid is 1 while the core is in reset or has had no vector since (%0d clk edges after rst_n fell)", since_fall));
    if (!lost && rst_n && spill_pending && (spill_valid !== 1'b1 || {spill_data, spill_slice, spill_last} !== spill_held))
      fail("spill word changed or withdrew before spill_ready took it");
    if (spill_transfer && !lost && rst_n) begin
      int s;
      stream_model stream;
      s = int'(spill_slice);
      stream = stream_for_spill(s);
      if (stream == null) begin
        fail($sformatf("spill word %016h (last %0b) from slice %0d, which has no stream in progress", spill_data, spill_last, s));
      end else if (spill_last) begin
        if (spill_data !== 64'h0)
          fail($sformatf("end marker of %s carries %016h", stream.name(), spill_data));
        if (!stream.closed)
          fail($sformatf("end marker of %s before its last vector was accepted", stream.name()));
        stream.spill_done = 1'b1;
      end else begin
        stream.add_spill(spill_data);
        flush_errors(stream);
        count_spills[s]++;
      end
    end
    spill_pending = !lost && rst_n && spill_valid === 1'b1 && !spill_ready;
    spill_held = {spill_data, spill_slice, spill_last};

    // Streams complete on both ports
    for (int s = 0; s < SLICES; s++) begin
      while (streams[s].size() > 0 && streams[s][0].res_done && streams[s][0].spill_done) begin
        stream_model stream;
        stream = streams[s].pop_front();
        stream.check();
        flush_errors(stream);
        streams_checked++;
        if (stream.saturates && stream.saturation_certain)
          saturated_set[s] = 1'b1;
      end
    end

    // Sources hold a vector until it is taken
    for (int s = 0; s < SLICES; s++) begin
      bit holding;
      holding = key_valid[s] && !taken[s];
      if (!holding) begin
        if (source[s].size() > 0 && source_wait[s] >= int'(source[s][0].gap)) begin
          key_valid[s] <= 1'b1;
          key_data[s] <= source[s][0].key;
          key_mask[s] <= source[s][0].mask;
          key_last[s] <= source[s][0].last;
        end else begin
          if (source[s].size() > 0)
            source_wait[s]++;
          key_valid[s] <= 1'b0;
          key_data[s] <= {8{noise.next()}};
          key_mask[s] <= 8'(noise.next());
          key_last[s] <= noise.chance(50);
        end
      end
    end

    // Sinks
    res_ready <= next_ready(res_ready_percent, res_stretch, res_stretch_left, res_level);
    spill_ready <= next_ready(spill_ready_percent, spill_stretch, spill_stretch_left, spill_level);
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite manager, protocol monitor and response checks

  bit fabric_reset_prev = 1'b0;
  bit fabric_started = 1'b0;
  bit dut_data_phase = 1'b0;
  bit error_first = 1'b0;
  int data_phase_waits = 0;

  always @(posedge hclk) begin : fabric_monitor
    if (fabric_reset_prev) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("hreadyout %b hresp %b after an edge with hresetn low, expected 1 and 0", hreadyout, hresp));
      dut_data_phase = 1'b0;
      error_first = 1'b0;
    end else if (fabric_started && dut_data_phase) begin
      if (hreadyout === 1'b0 && hresp === 1'b1) begin
        if (error_first)
          fail("ERROR response held its first cycle twice");
        error_first = 1'b1;
      end else if (hreadyout === 1'b1 && hresp === 1'b1) begin
        if (!error_first)
          fail("ERROR response without its first cycle with hreadyout low");
        error_first = 1'b0;
        dut_data_phase = 1'b0;
      end else if (hreadyout === 1'b1 && hresp === 1'b0) begin
        if (error_first)
          fail("ERROR response finished as OKAY");
        dut_data_phase = 1'b0;
      end else if (hreadyout === 1'b0 && hresp === 1'b0) begin
        if (error_first)
          fail("ERROR response interrupted by a wait state");
        data_phase_waits++;
        if (data_phase_waits == AHB_WAIT_LIMIT)
          fail($sformatf("AHB transfer still waiting after %0d hclk cycles", AHB_WAIT_LIMIT));
      end else begin
        fail($sformatf("hreadyout %b hresp %b unknown", hreadyout, hresp));
      end
    end else if (fabric_started) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("hreadyout %b hresp %b with no transfer in its data phase", hreadyout, hresp));
    end
    if (hresetn === 1'b1 && hsel && htrans[1] && hready === 1'b1) begin
      dut_data_phase = 1'b1;
      data_phase_waits = 0;
    end
    fabric_reset_prev = hresetn !== 1'b1;
    if (hresetn !== 1'b1)
      fabric_started = 1'b1;
  end

  function automatic int core_state_now();
    if (rst_n == 1'b0 && hclk_edges - core_fall_hclk >= CORE_RESET_HCLK)
      return CORE_DOWN;
    if (rst_n == 1'b1 && core_reset_seen && (hclk_edges == core_rise_hclk + 1 || clk_edges - core_rise_clk <= CLEAR_MIN_CYCLES))
      return CORE_DOWN;
    if (rst_n == 1'b1 && core_up)
      return CORE_UP;
    return CORE_UNKNOWN;
  endfunction

  function automatic ahb_op read_op(logic [11:0] addr);
    ahb_op op;
    op = new();
    op.addr = addr;
    op.write = 1'b0;
    return op;
  endfunction

  function automatic ahb_op write_op(logic [11:0] addr, logic [31:0] data);
    ahb_op op;
    op = new();
    op.addr = addr;
    op.write = 1'b1;
    op.wdata = data;
    return op;
  endfunction

  function automatic void check_op(ahb_op op);
    access_t kind;
    bit fell_during;
    if (!op.to_dut || op.aborted)
      return;
    kind = access_kind(op.addr, op.write, op.size);
    fell_during = core_reset_seen && core_fall_time > op.addr_time - hclk_period * CORE_RESET_HCLK && core_fall_time < op.end_time;
    case (kind)
      ACCESS_ERROR: begin
        if (op.resp !== 1'b1)
          fail($sformatf("%s got OKAY, expected ERROR", op.describe()));
      end
      ACCESS_LOCAL: begin
        if (op.resp !== 1'b0)
          fail($sformatf("%s got ERROR, expected OKAY", op.describe()));
        else if (!op.write && op.addr == ADDR_ID && op.rdata !== ID_VALUE)
          fail($sformatf("ID reads %08h, expected %08h", op.rdata, ID_VALUE));
        else if (!op.write && op.addr == ADDR_COMMAND && op.rdata !== 32'h0)
          fail($sformatf("COMMAND reads %08h, expected 0", op.rdata));
        else if (!op.write && op.addr == ADDR_STATUS)
          check_status(op);
      end
      default: begin
        if (op.core_state == CORE_DOWN && op.resp !== 1'b1)
          fail($sformatf("%s got OKAY while the core was in reset or clearing", op.describe()));
        if (op.core_state == CORE_UP && !fell_during && op.resp !== 1'b0)
          fail($sformatf("%s got ERROR while the core was ready", op.describe()));
        if (fell_during && op.end_edge > core_fall_hclk + CORE_RESET_HCLK + 1 && op.end_edge > op.addr_edge + 2)
          fail($sformatf("%s ended %0d hclk edges after rst_n fell, more than %0d", op.describe(),
                         op.end_edge - core_fall_hclk, CORE_RESET_HCLK));
        if (fell_during && op.resp === 1'b0 && op.end_edge > core_fall_hclk + CORE_RESET_HCLK)
          fail($sformatf("%s ended OKAY %0d hclk edges after rst_n fell", op.describe(), op.end_edge - core_fall_hclk));
        if (op.resp === 1'b0 && !op.write) begin
          if (op.addr == ADDR_SATURATED) begin
            if ((op.rdata & op.low) !== op.low || (op.rdata & ~op.high) !== 32'h0)
              fail($sformatf("SATURATED reads %08h, expected bits %08h set and none outside %08h", op.rdata, op.low, op.high));
          end else if (fell_during) begin
            if (op.rdata > bench_counter_at_fall(op.addr) && op.rdata > op.high)
              fail($sformatf("%s read %0d across a core reset, above both %0d and %0d", op.describe(), op.rdata,
                             bench_counter_at_fall(op.addr), op.high));
          end else if (op.value_known && (op.rdata < op.low || op.rdata > op.high)) begin
            fail($sformatf("%s read %0d, expected %0d to %0d", op.describe(), op.rdata, op.low, op.high));
          end
        end
      end
    endcase
  endfunction

  function automatic void check_status(ahb_op op);
    logic [2:0] bits;
    bits = op.rdata[2:0];
    if (op.rdata[31:3] !== '0)
      fail($sformatf("STATUS reads %08h, with bits above 2 set", op.rdata));
    if (bits[0] !== !(bits[1] || bits[2]))
      fail($sformatf("STATUS reads %08h: READY must be 1 exactly when IN_RESET and CLEARING are 0", op.rdata));
    if (op.core_state == CORE_DOWN && rst_n == 1'b0 && op.rdata !== 32'h2 && hclk_edges - core_fall_hclk >= CORE_RESET_HCLK + 2)
      fail($sformatf("STATUS reads %08h during a core reset, expected IN_RESET alone", op.rdata));
    if (op.core_state == CORE_DOWN && bits[0] === 1'b1)
      fail($sformatf("STATUS reads READY while the core is in reset or clearing"));
    if (op.core_state == CORE_UP && op.rdata !== 32'h1)
      fail($sformatf("STATUS reads %08h after READY was seen and no reset since", op.rdata));
    if (bits[0] === 1'b1 && rst_n == 1'b1 && core_fall_time < op.addr_time) begin
      for (int s = 0; s < SLICES; s++)
        if (core_reset_seen && !ready_since_rise[s])
          fail($sformatf("STATUS reads READY before key%0d_ready returned after the table clear", s));
      core_up = 1'b1;
    end
  endfunction

  // Bus manager. It runs one batch of operations at a time, each address phase in the data
  // phase of the one before, and drives hresetn when a test asks for a fabric reset. It is a
  // static process so that the unit samples its outputs at the next edge in every simulator.
  ahb_batch bus_requests [$];
  ahb_batch bus_batch = null;
  ahb_op bus_address_op = null;
  ahb_op bus_data_op = null;
  int bus_issue = 0;
  int bus_idle_left = 0;
  int bus_other_left = 0;
  int fabric_reset_left = 0;
  longint fabric_first_edge = 0;
  event bus_done;

  always @(posedge hclk) begin : bus_manager
    bit ready_now;
    bit fabric_held;
    logic other_next;

    ready_now = hready === 1'b1;
    other_next = other_data_phase;
    if (hresetn !== 1'b1) begin
      // The port is in reset at this edge, so whatever was in flight is dropped
      if (bus_batch != null) begin
        if (bus_data_op != null) begin
          bus_data_op.aborted = 1'b1;
          if (bus_data_op.to_dut && bus_data_op.write && bus_data_op.addr == ADDR_COMMAND &&
              bus_data_op.size == 3'd2 && bus_data_op.wdata[1])
            clear_saturated(1'b0);
        end
        if (bus_address_op != null)
          bus_address_op.aborted = 1'b1;
        for (int i = bus_issue; i < bus_batch.ops.size(); i++)
          bus_batch.ops[i].aborted = 1'b1;
        bus_issue = bus_batch.ops.size();
        bus_address_op = null;
        bus_data_op = null;
      end
      other_next = 1'b0;
      other_ready <= 1'b1;
    end else begin
      if (bus_data_op != null) begin
        if (ready_now) begin
          bus_data_op.rdata = hrdata;
          bus_data_op.resp = bus_data_op.to_dut ? hresp : 1'b0;
          bus_data_op.end_edge = hclk_edges;
          bus_data_op.end_time = $realtime;
          bus_data_op.done = 1'b1;
          bus_data_op.slice0_at_end = count_vectors[0];
          if (bus_data_op.to_dut && access_kind(bus_data_op.addr, bus_data_op.write, bus_data_op.size) == ACCESS_CORE &&
              !bus_data_op.write) begin
            if (bus_data_op.addr != ADDR_SATURATED) begin
              bus_data_op.high = bench_counter(bus_data_op.addr);
            end else begin
              bus_data_op.low &= 32'(saturated_set);
              bus_data_op.high |= 32'(saturated_maybe);
            end
          end
          check_op(bus_data_op);
          if (bus_data_op.to_dut && bus_data_op.write && bus_data_op.addr == ADDR_COMMAND &&
              bus_data_op.size == 3'd2 && bus_data_op.resp === 1'b0 && bus_data_op.wdata[1])
            clear_saturated(1'b1);
          bus_data_op = null;
          other_next = 1'b0;
        end else begin
          bus_data_op.waits++;
          if (!bus_data_op.to_dut) begin
            bus_other_left--;
            other_ready <= (bus_other_left <= 0);
          end
        end
      end
      if (bus_address_op != null && ready_now && (bus_address_op.trans[1] || !bus_address_op.to_dut)) begin
        bus_data_op = bus_address_op;
        bus_address_op = null;
        bus_data_op.addr_edge = hclk_edges;
        bus_data_op.addr_time = $realtime;
        bus_data_op.core_state = core_state_now();
        bus_data_op.slice0_at_addr = count_vectors[0];
        if (bus_data_op.to_dut && access_kind(bus_data_op.addr, bus_data_op.write, bus_data_op.size) == ACCESS_CORE &&
            !bus_data_op.write) begin
          if (bus_data_op.addr != ADDR_SATURATED) begin
            bus_data_op.low = bench_counter(bus_data_op.addr);
          end else begin
            bus_data_op.low = 32'(saturated_set);
            bus_data_op.high = 32'(saturated_maybe);
          end
        end
        hwdata <= bus_data_op.write ? bus_data_op.wdata : noise.next();
        if (!bus_data_op.to_dut) begin
          other_next = 1'b1;
          bus_other_left = bus_data_op.other_waits;
          other_ready <= bus_data_op.other_waits == 0;
        end
      end else if (bus_address_op != null && ready_now) begin
        // IDLE or BUSY to the unit has no data phase
        bus_address_op.done = 1'b1;
        bus_address_op = null;
      end
    end

    // Fabric reset on request
    if (fabric_reset_left > 0) begin
      hresetn <= 1'b0;
      fabric_reset_left--;
      fabric_held = 1'b1;
    end else begin
      if (hresetn !== 1'b1)
        fabric_first_edge = hclk_edges + 1;
      hresetn <= 1'b1;
      fabric_held = 1'b0;
    end

    if (bus_batch != null && bus_address_op == null && bus_data_op == null && bus_issue >= bus_batch.ops.size()) begin
      bus_batch.done = 1'b1;
      bus_batch = null;
      ->bus_done;
    end
    if (bus_batch == null && bus_requests.size() > 0 && !fabric_held) begin
      bus_batch = bus_requests.pop_front();
      bus_issue = 0;
      bus_idle_left = bus_batch.ops.size() > 0 ? bus_batch.ops[0].idle_before : 0;
    end

    // Next address phase
    if (bus_batch != null && bus_address_op == null && bus_issue < bus_batch.ops.size()) begin
      if (bus_idle_left > 0) begin
        bus_idle_left--;
      end else begin
        bus_address_op = bus_batch.ops[bus_issue];
        bus_issue++;
        bus_idle_left = bus_issue < bus_batch.ops.size() ? bus_batch.ops[bus_issue].idle_before : 0;
      end
    end
    if (bus_address_op != null) begin
      hsel <= bus_address_op.to_dut;
      haddr <= bus_address_op.addr;
      htrans <= bus_address_op.trans;
      hwrite <= bus_address_op.write;
      hsize <= bus_address_op.size;
    end else begin
      // Idle cycles carry IDLE or BUSY with random address and select
      hsel <= noise.chance(50);
      haddr <= 12'(noise.next());
      htrans <= noise.chance(30) ? 2'b01 : 2'b00;
      hwrite <= noise.chance(50);
      hsize <= 3'(noise.below(8));
    end
    other_data_phase <= other_next;
  end

  task automatic ahb_run(ahb_op ops [$]);
    ahb_batch batch;
    batch = new();
    batch.ops = ops;
    bus_requests.push_back(batch);
    while (!batch.done)
      @(bus_done);
    #(0.01);
  endtask

  task automatic ahb_one(ahb_op op);
    ahb_op ops [$];
    ops.push_back(op);
    ahb_run(ops);
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data, output logic resp);
    ahb_op op;
    op = read_op(addr);
    ahb_one(op);
    data = op.rdata;
    resp = op.resp;
  endtask

  // A read whose value the caller checks, because the bench cannot know it in advance
  task automatic unknown_read(logic [11:0] addr, output logic [31:0] data, output logic resp);
    ahb_op op;
    op = read_op(addr);
    op.value_known = 1'b0;
    ahb_one(op);
    data = op.rdata;
    resp = op.resp;
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data, output logic resp);
    ahb_op op;
    op = write_op(addr, data);
    ahb_one(op);
    resp = op.resp;
  endtask

  // Reads STATUS until READY. Each STATUS read carries a counter read behind it, whose address
  // phase is the cycle in which READY comes back.
  task automatic wait_ready(output bit clearing_seen, input int limit = 600);
    ahb_op ops [$];
    int polls;
    clearing_seen = 1'b0;
    polls = 0;
    forever begin
      ops.delete();
      ops.push_back(read_op(ADDR_STATUS));
      ops.push_back(read_op(counter_addr(polls % SLICES, 0)));
      ahb_run(ops);
      if (ops[0].rdata[2] === 1'b1)
        clearing_seen = 1'b1;
      if (ops[0].resp === 1'b0 && ops[0].rdata[0] === 1'b1) begin
        if (ops[1].resp !== 1'b0)
          fail("counter read in the first cycle after STATUS showed READY got ERROR");
        break;
      end
      polls++;
      if (polls > limit) begin
        fail($sformatf("STATUS did not show READY within %0d reads (last %08h)", limit, ops[0].rdata));
        return;
      end
    end
  endtask

  task automatic wait_until(realtime when);
    if (when > $realtime)
      #(when - $realtime);
  endtask

  // rst_n is asynchronous: it falls now and rises off any clock edge
  task automatic core_reset(realtime length);
    realtime rise;
    rst_n = 1'b0;
    rise = off_edge($realtime + length);
    wait_until(rise);
    rst_n = 1'b1;
  endtask

  // hresetn is synchronous to hclk and is driven by the bus manager. A batch submitted right
  // after this request starts in the first hclk cycle after hresetn rises.
  function automatic void fabric_reset_request(int cycles);
    fabric_reset_left = cycles;
  endfunction

  // A transfer whose address phase is the first hclk cycle with hresetn high again
  task automatic after_fabric_reset(ahb_op op, int cycles);
    fabric_reset_request(cycles);
    ahb_one(op);
    if (op.addr_edge != fabric_first_edge)
      fail($sformatf("bench: %s came %0d edges after hresetn rose, not in the first cycle", op.describe(),
                     op.addr_edge - fabric_first_edge + 1));
  endtask

  task automatic fabric_reset(int cycles);
    fabric_reset_request(cycles);
    while (fabric_reset_left > 0 || hresetn !== 1'b1)
      @(posedge hclk);
    #(0.01);
  endtask

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
    #(0.01);
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(posedge hclk);
    #(0.01);
  endtask

  function automatic realtime core_reset_min();
    realtime by_clk;
    realtime by_hclk;
    by_clk = 32 * clk_period;
    by_hclk = 16 * hclk_period;
    return by_clk > by_hclk ? by_clk : by_hclk;
  endfunction

  function automatic int fabric_reset_min();
    int by_clk;
    by_clk = int'($ceil(8.0 * clk_period / hclk_period));
    return by_clk > 8 ? by_clk : 8;
  endfunction

  // ---------------------------------------------------------------------------
  // Traffic helpers

  function automatic bit all_idle();
    for (int s = 0; s < SLICES; s++) begin
      if (source[s].size() > 0 || key_valid[s] || current[s] != null || streams[s].size() > 0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_idle(int limit, string what);
    int cycles;
    cycles = 0;
    while (!all_idle()) begin
      @(posedge clk);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("%s: traffic not complete after %0d clk cycles", what, limit));
        for (int s = 0; s < SLICES; s++) begin
          $display("  slice %0d: %0d vectors queued, valid %0b, ready %0b, stream open %0b, %0d streams waiting",
                   s, source[s].size(), key_valid[s], key_ready[s], current[s] != null, streams[s].size());
          for (int i = 0; i < streams[s].size(); i++)
            $display("    %s: closed %0b, %0d beats, res_last %0b, %0d spill words, spill_last %0b",
                     streams[s][i].name(), streams[s][i].closed, streams[s][i].beats, streams[s][i].res_done,
                     streams[s][i].spill_words, streams[s][i].spill_done);
        end
        return;
      end
    end
    #(0.01);
  endtask

  function automatic void start_recording();
    recording = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      accept_edges[s].delete();
      first_accept[s] = -1;
      last_accept[s] = -1;
      accepted[s] = 0;
      stalled_offers[s] = 0;
    end
  endfunction

  function automatic void sinks_ready();
    res_ready_percent = 100;
    spill_ready_percent = 100;
    res_stretch = 0;
    spill_stretch = 0;
  endfunction

  // Reads every counter when no traffic is moving and compares with the bench's counts
  task automatic check_counters(string when);
    ahb_op ops [$];
    for (int s = 0; s < SLICES; s++)
      for (int w = 0; w < 4; w++)
        ops.push_back(read_op(counter_addr(s, w)));
    ops.push_back(read_op(ADDR_SATURATED));
    ahb_run(ops);
    foreach (ops[i])
      if (ops[i].resp !== 1'b0 && !ops[i].aborted)
        fail($sformatf("%s: %s got ERROR", when, ops[i].describe()));
  endtask

  // ---------------------------------------------------------------------------
  // Start of every run: both resets together at their minimum length

  task automatic initial_reset();
    bit clearing_seen;
    wait_until(off_edge(core_reset_min() + 0.05));
    rst_n = 1'b1;
    wait_ready(clearing_seen);
    if (!clearing_seen)
      fail("STATUS never showed CLEARING after the first reset");
    sinks_ready();
  endtask

  // ---------------------------------------------------------------------------
  // 1. Sustained workload: one vector a cycle on every slice

  task automatic test_workload();
    int vectors;
    real total;
    vectors = 3000;
    void'($value$plusargs("vectors=%d", vectors));
    sinks_ready();
    for (int s = 0; s < SLICES; s++)
      for (int v = 0; v < vectors; v++)
        source[s].push_back(traffic.spread_vector(v == vectors - 1));
    start_recording();
    wait_idle(vectors + 20000, "workload");
    recording = 1'b0;
    total = 0.0;
    for (int s = 0; s < SLICES; s++) begin
      real rate;
      rate = real'(accepted[s]) / real'(last_accept[s] - first_accept[s] + 1);
      total += rate;
      $display("slice %0d: %0d vectors in %0d cycles", s, accepted[s], last_accept[s] - first_accept[s] + 1);
      if (accepted[s] != vectors)
        fail($sformatf("slice %0d accepted %0d vectors, expected %0d", s, accepted[s], vectors));
      if (stalled_offers[s] != 0)
        fail($sformatf("key%0d_ready was low in %0d cycles of sustained traffic with distinct banks", s, stalled_offers[s]));
    end
    $display("FIGURE vectors_per_cycle %0.6f", total / SLICES);
    check_counters("after the workload");
  endtask

  // ---------------------------------------------------------------------------
  // 2. Bank contention: m keys on one bank take m cycles

  task automatic test_contention();
    shape_t forms [$];
    int block;
    int checked;
    // The key port runs several vectors ahead of the router, so the first fourteen intervals
    // of a block can still show the cost of the block before
    block = 28;
    forms.push_back(traffic.shape(1, 1, 1, 1, 1, 1, 1, 1, 1));
    forms.push_back(traffic.shape(2, 2, 1, 1, 1, 1, 1, 1));
    forms.push_back(traffic.shape(3, 3, 1, 1, 1, 1, 1));
    forms.push_back(traffic.shape(4, 4, 1, 1, 1, 1));
    forms.push_back(traffic.shape(5, 5, 1, 1, 1));
    forms.push_back(traffic.shape(6, 6, 1, 1));
    forms.push_back(traffic.shape(7, 7, 1));
    forms.push_back(traffic.shape(8, 8));
    forms.push_back(traffic.shape(1, 0));
    forms.push_back(traffic.shape(2, 2, 2, 2, 2));
    forms.push_back(traffic.shape(3, 3, 2, 2, 1));
    forms.push_back(traffic.shape(4, 4, 0, 0, 0, 0, 0, 0, 0, 4));
    forms.push_back(traffic.shape(1, 1));
    forms.push_back(traffic.shape(4, 4));
    forms.push_back(traffic.shape(1, 0, 1, 0, 1, 0, 1, 0, 1, 3));
    sinks_ready();
    for (int s = 0; s < SLICES; s++)
      foreach (forms[f])
        for (int v = 0; v < block; v++)
          source[s].push_back(traffic.shaped_vector(forms[f], v % 2, f == forms.size() - 1 && v == block - 1));
    start_recording();
    wait_idle(20000, "contention");
    recording = 1'b0;
    checked = 0;
    for (int s = 0; s < SLICES; s++) begin
      if (accept_edges[s].size() != forms.size() * block) begin
        fail($sformatf("slice %0d accepted %0d vectors, expected %0d", s, accept_edges[s].size(), forms.size() * block));
        continue;
      end
      foreach (forms[f]) begin
        for (int v = 14; v < block; v++) begin
          int at;
          longint interval;
          at = f * block + v;
          interval = accept_edges[s][at] - accept_edges[s][at - 1];
          checked++;
          if (interval != forms[f].cost) begin
            fail($sformatf("slice %0d: vector %0d of a block costing %0d cycles was taken %0d cycles after the one before",
                           s, v, forms[f].cost, interval));
            break;
          end
        end
      end
    end
    $display("contention: %0d intervals checked", checked);

    // A run carried into the next vector leaves its own vector's bank counts,
    // so it costs no pass. Each vector's largest key is the next one's
    // smallest: first with 2 to 8 keys in distinct banks (one cycle a vector),
    // then with five keys on one bank (four passes a vector), each bank in turn.
    begin
      int costs [$];
      int first;
      costs.delete();
      for (int s = 0; s < SLICES; s++) begin
        first = 0;
        for (int m = 2; m <= LANES; m++) begin
          for (int v = 0; v < block; v++) begin
            logic [31:0] keys [LANES];
            for (int lane = 0; lane < LANES; lane++)
              keys[lane] = 32'(first + (lane < m ? lane : 0));
            source[s].push_back(traffic.make_vector(keys, 8'((1 << m) - 1), 1'b0));
            first += m - 1;
          end
          if (s == 0)
            costs.push_back(1);
        end
        for (int bank = 0; bank < BANKS; bank++) begin
          for (int v = 0; v < block; v++) begin
            logic [31:0] keys [LANES];
            for (int lane = 0; lane < LANES; lane++)
              keys[lane] = key_at(bank, 4 * v + (lane < 5 ? lane : 0), 16'h0);
            source[s].push_back(traffic.make_vector(keys, 8'h1f, bank == BANKS - 1 && v == block - 1));
          end
          if (s == 0)
            costs.push_back(4);
        end
      end
      start_recording();
      wait_idle(20000, "carried runs");
      recording = 1'b0;
      checked = 0;
      for (int s = 0; s < SLICES; s++) begin
        if (accept_edges[s].size() != costs.size() * block) begin
          fail($sformatf("slice %0d accepted %0d vectors with carried runs, expected %0d",
                         s, accept_edges[s].size(), costs.size() * block));
          continue;
        end
        foreach (costs[f]) begin
          for (int v = 14; v < block; v++) begin
            int at;
            longint interval;
            at = f * block + v;
            interval = accept_edges[s][at] - accept_edges[s][at - 1];
            checked++;
            if (interval != costs[f]) begin
              fail($sformatf("slice %0d: vector %0d of a carried block costing %0d cycles was taken %0d cycles after the one before",
                             s, v, costs[f], interval));
              break;
            end
          end
        end
      end
      $display("contention: %0d intervals with carried runs checked", checked);
    end
    check_counters("after contention");
  endtask

  // ---------------------------------------------------------------------------
  // 3. Back-to-back updates of one entry, and a long single-key stream

  task automatic test_same_entry();
    int vectors;
    sinks_ready();
    for (int s = 0; s < SLICES; s++) begin
      logic [31:0] hot;
      hot = traffic.next();
      for (int v = 0; v < 240; v++) begin
        logic [31:0] keys [LANES];
        logic [7:0] mask;
        int form;
        form = (v / 2) % 6;
        mask = 8'hff;
        for (int lane = 0; lane < LANES; lane++) begin
          int bank;
          bank = (bank_of(hot) + 1 + lane % (BANKS - 1)) % BANKS;
          case (form)
            0: keys[lane] = hot;
            1: keys[lane] = lane < 4 ? hot : key_at(bank, traffic.below(128), 16'h0);
            2: keys[lane] = lane >= 4 ? hot : 32'hffff_0000 | 32'(key_at(bank, traffic.below(128), 16'h0));
            3: keys[lane] = lane == v % LANES ? hot : key_at(bank, traffic.below(128), 16'(traffic.below(2)));
            4: begin
              keys[lane] = hot;
              mask[lane] = traffic.chance(60);
            end
            default: keys[lane] = lane % 2 != 0 ? hot : 32'(key_at(bank, traffic.below(128), 16'h0));
          endcase
        end
        source[s].push_back(traffic.make_vector(keys, mask, v == 239, v >= 120 && traffic.chance(30) ? traffic.below(3) : 0));
      end
    end
    wait_idle(20000, "same entry");

    // A long stream of one key, one vector a cycle
    vectors = 400;
    for (int s = 0; s < SLICES; s++) begin
      logic [31:0] keys [LANES];
      logic [31:0] hot;
      hot = s == 0 ? 32'hffff_ffff : traffic.next();
      for (int lane = 0; lane < LANES; lane++)
        keys[lane] = hot;
      for (int v = 0; v < vectors; v++)
        source[s].push_back(traffic.make_vector(keys, 8'hff, v == vectors - 1));
    end
    start_recording();
    wait_idle(20000, "single-key stream");
    recording = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      if (last_accept[s] - first_accept[s] + 1 != vectors || stalled_offers[s] != 0)
        fail($sformatf("slice %0d took %0d cycles for %0d single-key vectors, expected one a cycle",
                       s, last_accept[s] - first_accept[s] + 1, vectors));
    end
    check_counters("after same-entry streams");
  endtask

  // ---------------------------------------------------------------------------
  // 4. Spills

  function automatic bit oldest_drained(int slice);
    stream_model stream;
    if (streams[slice].size() == 0)
      return 1'b0;
    stream = streams[slice][0];
    return stream.res_done;
  endfunction

  task automatic test_spill();
    int index_of_bank [BANKS];
    int cycles;
    int stall_cycles;
    longint stall_start;
    bit stopped [SLICES];

    // Collisions held back across a stream boundary, the same keys on every slice
    sinks_ready();
    spill_ready_percent = 0;
    for (int b = 0; b < BANKS; b++)
      index_of_bank[b] = traffic.below(ENTRIES);
    for (int s = 0; s < SLICES; s++) begin
      for (int v = 0; v < 12; v++)
        source[s].push_back(traffic.collide_vector(index_of_bank, 16'(v), v == 11, v % 3));
      for (int v = 0; v < 12; v++)
        source[s].push_back(traffic.collide_vector(index_of_bank, 16'(11 - v), v == 11, (v + 1) % 3));
    end
    cycles = 0;
    while (cycles < 3000) begin
      bit done;
      @(posedge clk);
      cycles++;
      done = 1'b1;
      for (int s = 0; s < SLICES; s++)
        if (source[s].size() > 0 || key_valid[s] || stream_number[s] < 2 || !oldest_drained(s))
          done = 1'b0;
      if (done)
        break;
    end
    for (int s = 0; s < SLICES; s++) begin
      if (stream_number[s] < 2 || !oldest_drained(s))
        fail($sformatf("slice %0d: with spill_ready low, the first stream did not drain and the second did not start", s));
    end
    clk_cycles(100);
    spill_ready_percent = 100;
    wait_idle(20000, "spills across a stream boundary");

    // The spill buffer is full and spill_ready low, so a word of the first
    // stream still waits in a bank queue when that stream's drain ends. The
    // next stream's spill must not pass the first stream's end marker. The
    // number of spills is swept across the buffer's capacity.
    for (int spills = 250; spills <= 290; spills += 2) begin
      logic [31:0] keys [LANES];
      spill_ready_percent = 0;
      for (int v = 0; v <= spills; v++) begin
        for (int lane = 0; lane < LANES; lane++)
          keys[lane] = key_at(0, 5, 16'(v));
        source[0].push_back(traffic.make_vector(keys, 8'h01, 1'b0));
      end
      source[0].push_back(traffic.empty_vector(1'b1));
      for (int v = 0; v < 2; v++) begin
        for (int lane = 0; lane < LANES; lane++)
          keys[lane] = key_at(1, 7, 16'(v));
        source[0].push_back(traffic.make_vector(keys, 8'h01, 1'b0));
      end
      source[0].push_back(traffic.empty_vector(1'b1));
      clk_cycles(spills + 1500);
      spill_ready_percent = 100;
      wait_idle(20000, "a stream behind a full spill buffer");
    end

    // Every bank spills in every cycle while spill_ready is low
    for (int b = 0; b < BANKS; b++)
      index_of_bank[b] = traffic.below(ENTRIES);
    spill_ready_percent = 0;
    for (int s = 0; s < SLICES; s++)
      for (int v = 0; v < 80; v++)
        source[s].push_back(traffic.collide_vector(index_of_bank, 16'(v * 3 + s), v == 79));
    start_recording();
    stall_cycles = 900;
    stall_start = clk_edges;
    clk_cycles(stall_cycles);
    for (int s = 0; s < SLICES; s++) begin
      stopped[s] = last_accept[s] >= 0 && last_accept[s] < stall_start + stall_cycles - 300;
      $display("slice %0d: %0d vectors taken while spill_ready was low, the last %0d cycles after it went low",
               s, accepted[s], last_accept[s] - stall_start);
      if (!stopped[s])
        fail($sformatf("slice %0d kept taking vectors while spill_ready was low and every bank spilled", s));
    end
    spill_ready_percent = 100;
    wait_idle(20000, "spill stall");
    recording = 1'b0;

    // Random collisions with random spill back-pressure
    spill_ready_percent = 40;
    spill_stretch = 30;
    begin
      logic [31:0] pool [$];
      traffic.make_pool(pool, 24);
      for (int s = 0; s < SLICES; s++)
        for (int stream = 0; stream < 3; stream++) begin
          int length;
          length = 5 + traffic.below(30);
          for (int v = 0; v < length; v++)
            source[s].push_back(traffic.pool_vector(v == length - 1, traffic.chance(20) ? traffic.below(4) : 0, pool, 80));
        end
    end
    wait_idle(30000, "random spills");
    sinks_ready();
    check_counters("after spills");
  endtask

  // ---------------------------------------------------------------------------
  // 5. Drains under result back-pressure

  task automatic test_drain_backpressure();
    res_ready_percent = 50;
    res_stretch = 120;
    spill_ready_percent = 100;
    // The result bus takes turns between draining slices, so none may wait for more than
    // 64 beats of the others while its own drain is under way
    fair_limit = 64;
    for (int s = 0; s < SLICES; s++) begin
      for (int v = 0; v < 160; v++) begin
        vector_t vector;
        vector = traffic.spread_vector(v == 159);
        // A few keys above 1023 collide with residents and spill
        if (v % 16 == 5)
          vector.key[3] = key_with_fold(fold(vector.key[3]), 16'h00a5);
        source[s].push_back(vector);
      end
    end
    wait_idle(40000, "four drains at once");
    $display("drain: a draining slice waited for at most %0d beats of other slices", most_passed_over);

    // Four full tables, 512 beats each, drained at once. Every slice has beats
    // from the start of its drain, so it must get turns from then on.
    fair_from_close = 64;
    fair_limit = 16;
    most_passed_over = 0;
    for (int s = 0; s < SLICES; s++) begin
      for (int v = 0; v < ENTRIES; v++) begin
        logic [31:0] keys [LANES];
        for (int lane = 0; lane < LANES; lane++)
          keys[lane] = 32'(v * LANES + lane);
        source[s].push_back(traffic.make_vector(keys, 8'hff, v == ENTRIES - 1));
      end
    end
    wait_idle(40000, "four full drains at once");
    $display("drain: with full tables a draining slice waited for at most %0d beats of other slices", most_passed_over);
    fair_from_close = 0;

    // Streams back to back, with result ready toggling every cycle
    fair_limit = 0;
    res_stretch = 0;
    res_ready_percent = 50;
    spill_ready_percent = 70;
    for (int s = 0; s < SLICES; s++)
      for (int stream = 0; stream < 2; stream++)
        for (int v = 0; v < 40; v++)
          source[s].push_back(traffic.spread_vector(v == 39, 0, 0, 48));
    wait_idle(40000, "drains with random res_ready");
    sinks_ready();
    check_counters("after drains");
  endtask

  // ---------------------------------------------------------------------------
  // 6. Masked lanes and empty vectors

  task automatic test_masked();
    logic [31:0] keys [LANES];
    logic [31:0] ones [LANES];
    logic [31:0] hot;
    sinks_ready();
    for (int lane = 0; lane < LANES; lane++)
      ones[lane] = 32'hffff_ffff;

    // Real all-ones keys in lanes 0 to 3, masked lanes holding the same value
    source[0].push_back(traffic.make_vector(ones, 8'h0f, 1'b1));
    source[1].push_back(traffic.make_vector(ones, 8'hf0, 1'b0));
    source[1].push_back(traffic.make_vector(ones, 8'h81, 1'b0));
    source[1].push_back(traffic.make_vector(ones, 8'h00, 1'b1));

    // A held run followed by an all-masked last vector whose lanes hold the same key
    hot = traffic.next();
    for (int lane = 0; lane < LANES; lane++)
      keys[lane] = hot;
    source[2].push_back(traffic.make_vector(keys, 8'hff, 1'b0));
    source[2].push_back(traffic.make_vector(keys, 8'hff, 1'b0));
    source[2].push_back(traffic.make_vector(keys, 8'h00, 1'b1));

    // A held run, an all-masked vector, and the run again
    source[3].push_back(traffic.make_vector(keys, 8'hff, 1'b0));
    source[3].push_back(traffic.make_vector(keys, 8'h00, 1'b0));
    source[3].push_back(traffic.make_vector(keys, 8'hff, 1'b0));
    source[3].push_back(traffic.make_vector(keys, 8'h3c, 1'b1));
    wait_idle(5000, "masked lanes");

    // Empty streams
    for (int s = 0; s < SLICES; s++)
      for (int e = 0; e <= s; e++)
        source[s].push_back(traffic.empty_vector(e == s));
    wait_idle(5000, "empty streams");

    // Keys 0 and all-ones share bank 0 index 0, masked lanes holding zeros and copies
    for (int lane = 0; lane < LANES; lane++)
      keys[lane] = lane < 4 ? 32'hffff_ffff : 32'h0;
    source[0].push_back(traffic.make_vector(keys, 8'h0f, 1'b0));
    source[0].push_back(traffic.make_vector(keys, 8'hf0, 1'b0));
    source[0].push_back(traffic.make_vector(keys, 8'h00, 1'b0));
    source[0].push_back(traffic.make_vector(keys, 8'h11, 1'b0));
    source[0].push_back(traffic.empty_vector(1'b1));
    for (int lane = 0; lane < LANES; lane++)
      keys[lane] = lane < 4 ? 32'h0 : 32'hffff_ffff;
    source[1].push_back(traffic.make_vector(keys, 8'h0f, 1'b0));
    source[1].push_back(traffic.make_vector(keys, 8'hff, 1'b1));

    // Random masks with masked lanes copying the real keys beside them
    for (int s = 2; s < SLICES; s++) begin
      for (int v = 0; v < 60; v++) begin
        logic [7:0] mask;
        for (int lane = 0; lane < LANES; lane++)
          keys[lane] = traffic.chance(50) ? hot : key_at(lane, traffic.below(4), 16'h0);
        mask = 8'(traffic.next());
        for (int lane = 1; lane < LANES; lane++)
          if (!mask[lane])
            keys[lane] = traffic.chance(50) ? keys[lane - 1] : 32'hffff_ffff;
        source[s].push_back(traffic.make_vector(keys, mask, v == 59));
      end
    end

    // An empty last vector ends a stream
    for (int v = 0; v < 10; v++)
      source[0].push_back(traffic.spread_vector(1'b0));
    source[0].push_back(traffic.empty_vector(1'b1));
    wait_idle(10000, "random masks");
    check_counters("after masked lanes");
  endtask

  // ---------------------------------------------------------------------------
  // 7. Register port

  task automatic test_ahb();
    ahb_op ops [$];
    ahb_op op;
    logic [31:0] data;
    logic resp;
    logic [11:0] bad [$];
    bit clearing_seen;

    // Every register, back to back, and with IDLE, BUSY and other subordinates between
    ops.push_back(read_op(ADDR_ID));
    ops.push_back(read_op(ADDR_STATUS));
    ops.push_back(read_op(ADDR_COMMAND));
    ops.push_back(read_op(ADDR_SATURATED));
    for (int s = 0; s < SLICES; s++)
      for (int w = 0; w < 4; w++)
        ops.push_back(read_op(counter_addr(s, w)));
    ops.push_back(read_op(ADDR_ID));
    ahb_run(ops);
    foreach (ops[i])
      if (!ops[i].done || ops[i].resp !== 1'b0)
        fail($sformatf("%s did not complete with OKAY", ops[i].describe()));

    ops.delete();
    for (int i = 0; i < 24; i++) begin
      case (traffic.below(5))
        0: op = read_op(ADDR_ID);
        1: op = read_op(ADDR_STATUS);
        2: op = read_op(counter_addr(traffic.below(SLICES), traffic.below(4)));
        3: begin
          op = read_op(12'(traffic.next()));
          op.to_dut = 1'b0;
          op.other_waits = traffic.below(4);
        end
        default: begin
          op = read_op(ADDR_COMMAND);
          op.trans = traffic.chance(50) ? 2'b00 : 2'b01;
        end
      endcase
      op.idle_before = traffic.chance(30) ? traffic.below(3) : 0;
      ops.push_back(op);
    end
    ahb_run(ops);

    // ERROR: unmapped, wrong size, misaligned, writes to read-only registers
    bad = {12'h010, 12'h014, 12'h0fc, 12'h080, 12'h0f0, 12'h140, 12'h144, 12'h1fc, 12'h200, 12'h500, 12'h800, 12'hffc, 12'h904};
    ops.delete();
    foreach (bad[i]) begin
      ops.push_back(read_op(bad[i]));
      ops.push_back(write_op(bad[i], 32'h1));
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      op = read_op(ADDR_ID);
      op.size = 3'(size);
      ops.push_back(op);
      op = read_op(counter_addr(1, 2));
      op.size = 3'(size);
      ops.push_back(op);
      op = write_op(ADDR_COMMAND, 32'h3);
      op.size = 3'(size);
      ops.push_back(op);
    end
    for (int offset = 1; offset < 4; offset++) begin
      ops.push_back(read_op(12'(ADDR_ID + offset)));
      ops.push_back(read_op(12'(ADDR_COUNTERS + offset)));
      ops.push_back(write_op(12'(ADDR_COMMAND + offset), 32'h1));
      op = write_op(12'(ADDR_COMMAND + offset), 32'h1);
      op.size = 3'd0;
      ops.push_back(op);
    end
    ops.push_back(write_op(ADDR_ID, 32'h0));
    ops.push_back(write_op(ADDR_STATUS, 32'h7));
    ops.push_back(write_op(ADDR_SATURATED, 32'hf));
    for (int s = 0; s < SLICES; s++)
      for (int w = 0; w < 4; w++)
        ops.push_back(write_op(counter_addr(s, w), 32'h0));
    ahb_run(ops);
    foreach (ops[i])
      if (!ops[i].done || ops[i].resp !== 1'b1)
        fail($sformatf("%s did not complete with ERROR", ops[i].describe()));

    // Counters after known traffic, with reads while the traffic runs
    res_ready_percent = 70;
    spill_ready_percent = 60;
    begin
      logic [31:0] pool [$];
      traffic.make_pool(pool, 20);
      for (int s = 0; s < SLICES; s++)
        for (int stream = 0; stream < 2 + s; stream++) begin
          int length;
          length = 3 + traffic.below(20);
          for (int v = 0; v < length; v++)
            source[s].push_back(traffic.pool_vector(v == length - 1, traffic.below(3), pool, 70));
        end
    end
    while (!all_idle()) begin
      ahb_one(read_op(counter_addr(traffic.below(SLICES), traffic.below(4))));
    end
    wait_idle(20000, "traffic for counters");
    sinks_ready();
    check_counters("after traffic");

    // Writes that must not clear: wrong size, misaligned, and zero data
    ops.delete();
    op = write_op(ADDR_COMMAND, 32'h1);
    op.size = 3'd0;
    ops.push_back(op);
    op = write_op(ADDR_COMMAND, 32'h1);
    op.size = 3'd1;
    ops.push_back(op);
    ops.push_back(write_op(12'(ADDR_COMMAND + 1), 32'h1));
    ops.push_back(write_op(ADDR_COMMAND, 32'h0));
    ops.push_back(write_op(ADDR_COMMAND, 32'hffff_fffc));
    ops.push_back(write_op(ADDR_COMMAND, 32'h2));
    ahb_run(ops);
    hclk_cycles(20);
    check_counters("after COMMAND writes that do not clear counters");

    // COMMAND bit 0 clears every counter
    ahb_write(ADDR_COMMAND, 32'h1, resp);
    if (resp !== 1'b0)
      fail("COMMAND clear got ERROR");
    clear_bench_counters();
    check_counters("after COMMAND clear");
    for (int s = 0; s < SLICES; s++)
      for (int v = 0; v < 5; v++)
        source[s].push_back(traffic.spread_vector(v == 4));
    wait_idle(5000, "traffic after clear");
    check_counters("after traffic following COMMAND clear");
    ahb_write(ADDR_COMMAND, 32'h3, resp);
    if (resp !== 1'b0)
      fail("COMMAND clear of both got ERROR");
    clear_bench_counters();
    check_counters("after COMMAND clear of both");

    // A clear during traffic: the counters restart somewhere inside the write
    for (int s = 0; s < SLICES; s++)
      for (int v = 0; v < 400; v++)
        source[s].push_back(traffic.spread_vector(v == 399, traffic.chance(30) ? 1 : 0));
    hclk_cycles(60);
    op = write_op(ADDR_COMMAND, 32'h1);
    begin
      logic [31:0] count_before [SLICES];
      logic [31:0] count_after [SLICES];
      logic [31:0] finals [SLICES];
      for (int s = 0; s < SLICES; s++)
        count_before[s] = count_vectors[s];
      ahb_one(op);
      for (int s = 0; s < SLICES; s++)
        count_after[s] = count_vectors[s];
      wait_idle(20000, "traffic around a COMMAND clear");
      for (int s = 0; s < SLICES; s++) begin
        finals[s] = count_vectors[s];
        unknown_read(counter_addr(s, 0), data, resp);
        if (resp !== 1'b0 || data > finals[s] - count_before[s] || data < finals[s] - count_after[s])
          fail($sformatf("VECTORS%0d reads %0d after a clear during traffic, expected %0d to %0d",
                         s, data, finals[s] - count_after[s], finals[s] - count_before[s]));
      end
      ahb_write(ADDR_COMMAND, 32'h1, resp);
      clear_bench_counters();
    end

    // Core accesses during the reset and the table clear
    begin
      realtime fall;
      realtime length;
      fall = off_edge($realtime + 9.3);
      length = 3 * core_reset_min();
      fork
        begin
          wait_until(fall);
          core_reset(length);
        end
      join_none
      while ($realtime < fall + length) begin
        ops.delete();
        ops.push_back(write_op(ADDR_COMMAND, 32'h1));
        ops.push_back(read_op(ADDR_COMMAND));
        ops.push_back(read_op(ADDR_STATUS));
        ops.push_back(read_op(counter_addr(2, 1)));
        ops.push_back(read_op(ADDR_SATURATED));
        ops.push_back(read_op(ADDR_ID));
        ahb_run(ops);
      end
    end
    ops.delete();
    ops.push_back(write_op(ADDR_COMMAND, 32'h1));
    ops.push_back(read_op(ADDR_COMMAND));
    ops.push_back(read_op(counter_addr(3, 3)));
    ops.push_back(read_op(ADDR_STATUS));
    ahb_run(ops);
    if (ops[0].core_state != CORE_DOWN || ops[2].core_state != CORE_DOWN)
      fail("bench: the accesses after rst_n rose came too late to fall in the table clear");
    if (ops[0].resp !== 1'b1 || ops[1].resp !== 1'b0 || ops[2].resp !== 1'b1)
      fail("COMMAND write and counter read during the table clear must get ERROR, COMMAND read OKAY");
    if (ops[3].rdata[2] !== 1'b1 && ops[3].rdata[1] !== 1'b1)
      fail($sformatf("STATUS reads %08h during the table clear", ops[3].rdata));
    wait_ready(clearing_seen);
    if (!clearing_seen)
      fail("STATUS never showed CLEARING after the core reset");

    // SATURATED after the reset, and its clear with no bit set
    ahb_read(ADDR_SATURATED, data, resp);
    ahb_write(ADDR_COMMAND, 32'h2, resp);
    if (resp !== 1'b0)
      fail("COMMAND clear of SATURATED got ERROR");
    ahb_read(ADDR_SATURATED, data, resp);
    check_counters("after the core reset");
  endtask

  // ---------------------------------------------------------------------------
  // Traffic that keeps all slices busy for a while, with spills

  function automatic void queue_traffic(int streams_per_slice, int max_length, int pool_size);
    logic [31:0] pool [$];
    traffic.make_pool(pool, pool_size);
    for (int s = 0; s < SLICES; s++)
      for (int stream = 0; stream < streams_per_slice; stream++) begin
        int length;
        length = 1 + traffic.below(max_length);
        for (int v = 0; v < length; v++)
          source[s].push_back(traffic.chance(50) ? traffic.spread_vector(v == length - 1, traffic.below(2))
                                                : traffic.pool_vector(v == length - 1, traffic.below(2), pool, 75));
      end
  endfunction

  // ---------------------------------------------------------------------------
  // 8. Core reset alone

  task automatic test_reset_core();
    ahb_op op;
    ahb_op ops [$];
    bit clearing_seen;
    logic [31:0] data;
    logic resp;

    for (int round = 0; round < 3; round++) begin
      realtime fall;
      realtime rise;
      res_ready_percent = round == 1 ? 20 : 80;
      spill_ready_percent = round == 2 ? 10 : 80;
      queue_traffic(4, 60, 24);
      clk_cycles(300 + 150 * round);

      // A counter read waits for its handshake when rst_n falls
      hclk_cycles(1);
      fall = off_edge($realtime + (2 + round) * hclk_period + 0.3 + 0.4 * round);
      rise = off_edge(fall + core_reset_min() * (2 + round));
      fork
        begin
          wait_until(fall);
          rst_n = 1'b0;
          wait_until(rise);
          rst_n = 1'b1;
        end
      join_none
      op = read_op(counter_addr(round, round));
      ahb_one(op);
      if (op.end_time < fall)
        $display("note: counter read finished after %0d wait states, before rst_n fell", op.waits);

      // Accesses while the core is in reset
      while ($realtime + 40.0 < rise) begin
        ops.delete();
        ops.push_back(read_op(ADDR_STATUS));
        ops.push_back(read_op(counter_addr(1, 0)));
        ops.push_back(read_op(ADDR_COMMAND));
        ops.push_back(write_op(ADDR_COMMAND, 32'h1));
        ahb_run(ops);
      end

      // An access whose address phase ends at the first hclk edge after rst_n rises gets ERROR.
      // The bus manager takes a batch at the next edge and drives its address phase for the one after.
      while ($realtime - 0.01 + 2 * hclk_period < rise)
        hclk_cycles(1);
      op = round == 1 ? write_op(ADDR_COMMAND, 32'h1) : read_op(counter_addr(3, 0));
      ahb_one(op);
      if (op.addr_edge != core_rise_hclk + 1)
        fail("bench: the access after rst_n rose missed the first hclk edge");
      if (op.resp !== 1'b1)
        fail($sformatf("%s in the first hclk cycle after rst_n rose got OKAY", op.describe()));
      wait_ready(clearing_seen);
      if (!clearing_seen)
        fail("STATUS never showed CLEARING after rst_n rose");
      sinks_ready();
      wait_idle(30000, "streams after a core reset");
      check_counters("after a core reset in mid-traffic");
    end

    // A core reset while the drains and spills wait on back-pressure
    res_ready_percent = 0;
    spill_ready_percent = 0;
    for (int s = 0; s < SLICES; s++)
      for (int v = 0; v < 30; v++)
        source[s].push_back(traffic.spread_vector(v == 29));
    clk_cycles(400);
    wait_until(off_edge($realtime + 0.21));
    core_reset(core_reset_min() + 3.3);
    hclk_cycles(1);
    wait_ready(clearing_seen);
    sinks_ready();
    for (int s = 0; s < SLICES; s++)
      for (int v = 0; v < 6; v++)
        source[s].push_back(traffic.spread_vector(v == 5));
    wait_idle(20000, "streams after a reset under back-pressure");
    check_counters("after a reset under back-pressure");

    // rst_n in each cycle after a last vector is taken, while that vector is on
    // its way through the slice. Nothing of the stream may come out afterwards,
    // and the stream after the reset must count from empty tables.
    for (int delay = 0; delay < 24; delay++) begin
      source[0].push_back(traffic.spread_vector(1'b0));
      source[0].push_back(traffic.spread_vector(1'b1));
      while (source[0].size() > 0 || current[0] != null)
        clk_cycles(1);
      clk_cycles(delay);
      wait_until(off_edge($realtime + 0.21));
      core_reset(core_reset_min());
      hclk_cycles(1);
      wait_ready(clearing_seen);
    end
    source[0].push_back(traffic.spread_vector(1'b1));
    wait_idle(20000, "a stream after resets behind a last vector");
    check_counters("after resets behind a last vector");

    // In test mode the rst_n pin takes the place of both synchronized core
    // resets, so the register port shows IN_RESET from the first hclk edge after
    // rst_n falls and the key ports close at the first clk edge. STATUS is read
    // in every hclk cycle across the reset.
    begin
      ahb_op status [$];
      realtime fall;
      realtime rise;
      int during;
      int after;
      test_mode = 1'b1;
      hclk_cycles(4);
      for (int i = 0; i < 40; i++)
        status.push_back(read_op(ADDR_STATUS));
      fall = off_edge($realtime + 8.3 * hclk_period);
      rise = off_edge(fall + core_reset_min());
      fork
        ahb_run(status);
        begin
          wait_until(fall);
          rst_n = 1'b0;
          @(posedge clk);
          #(0.01);
          for (int s = 0; s < SLICES; s++)
            if (key_ready[s] !== 1'b0)
              fail($sformatf("key%0d_ready is %b after the first clk edge with rst_n low in test mode", s, key_ready[s]));
          wait_until(rise);
          rst_n = 1'b1;
        end
      join
      during = 0;
      after = 0;
      foreach (status[i]) begin
        if (status[i].addr_time > fall && status[i].addr_time < rise) begin
          during++;
          if (status[i].rdata !== 32'h2)
            fail($sformatf("STATUS reads %08h %0.2f ns after rst_n fell in test mode, expected IN_RESET alone",
                           status[i].rdata, status[i].addr_time - fall));
        end else if (status[i].addr_time > rise) begin
          after++;
          if (status[i].rdata[1] !== 1'b0)
            fail($sformatf("STATUS reads %08h %0.2f ns after rst_n rose in test mode, expected IN_RESET clear",
                           status[i].rdata, status[i].addr_time - rise));
        end
      end
      if (during == 0 || after == 0)
        fail($sformatf("bench: %0d STATUS reads fell in the test-mode reset and %0d after it", during, after));
      wait_ready(clearing_seen);
      test_mode = 1'b0;
      hclk_cycles(4);
    end
    for (int s = 0; s < SLICES; s++)
      for (int v = 0; v < 6; v++)
        source[s].push_back(traffic.spread_vector(v == 5));
    wait_idle(20000, "streams after a reset in test mode");
    check_counters("after a reset in test mode");
  endtask

  // ---------------------------------------------------------------------------
  // 9. Fabric reset alone

  // Counter snapshot of one slice, read with no traffic moving
  task automatic expect_counter(int slice, int which, logic [31:0] want, string when);
    logic [31:0] data;
    logic resp;
    ahb_read(counter_addr(slice, which), data, resp);
    if (resp !== 1'b0 || data !== want)
      fail($sformatf("%s: counter %0d of slice %0d reads %0d (resp %b), expected %0d", when, which, slice, data, resp, want));
  endtask

  // A short stream on slice 0, so that its counters move
  task automatic nudge_slice0();
    source[0].push_back(traffic.spread_vector(1'b1));
    wait_idle(3000, "short stream");
  endtask

  typedef enum int {RESET_CORE, RESET_FABRIC, RESET_BOTH} reset_kind_t;

  // Starts a snapshot read or a COMMAND clear and resets in a given cycle of it, while slice 0
  // takes a vector in every cycle. A replayed or invented COMMAND would then clear counts
  // that came in after the transfer, which the range checks below catch.
  // A toggle handshake misbehaves only with one of its two phases, so the caller can put one
  // more core access (a SATURATED read) ahead of the transfer to flip the phase.
  task automatic reset_during(reset_kind_t kind, bit command, realtime start, int fabric_cycles, bit flip = 1'b0);
    ahb_op op;
    ahb_op check;
    bit clearing_seen;
    bit cleared;
    string what;

    case (kind)
      RESET_CORE: what = "rst_n";
      RESET_FABRIC: what = "hresetn";
      default: what = "both resets";
    endcase
    what = $sformatf("%s %0.2f ns into a %s", what, start, choose(command, "COMMAND write", "counter read"));
    for (int v = 0; v < 160; v++)
      source[0].push_back(traffic.spread_vector(v == 159));
    clk_cycles(30);
    if (flip)
      ahb_one(read_op(ADDR_SATURATED));
    op = command ? write_op(ADDR_COMMAND, 32'h1) : read_op(counter_addr(0, 0));
    fork
      ahb_one(op);
      begin
        wait_until(off_edge($realtime + start));
        if (kind == RESET_FABRIC) begin
          fabric_reset(fabric_cycles);
        end else if (kind == RESET_CORE) begin
          core_reset(core_reset_min());
        end else begin
          fork
            core_reset(core_reset_min());
            begin
              hclk_cycles(1);
              fabric_reset(fabric_cycles);
            end
          join
        end
      end
    join

    cleared = 1'b0;
    if (kind == RESET_FABRIC) begin
      hclk_cycles(16);
      check = read_op(counter_addr(0, 0));
      check.value_known = 1'b0;
      ahb_one(check);
      if (check.resp !== 1'b0) begin
        fail($sformatf("VECTORS0 read after %s got ERROR", what));
      end else if (check.rdata >= check.low && check.rdata <= check.high) begin
        // No clear took effect
      end else if (command && op.done && check.rdata >= check.low - op.slice0_at_end &&
                   check.rdata <= check.high - op.slice0_at_addr) begin
        cleared = 1'b1;
      end else if (command && !op.done && op.addr_edge > 0 && check.rdata <= check.high - op.slice0_at_addr) begin
        cleared = 1'b1;
      end else begin
        fail($sformatf("VECTORS0 reads %0d after %s, expected %0d to %0d%s", check.rdata, what, check.low, check.high,
                       choose(command, " or the count since the COMMAND", "")));
      end
    end else begin
      wait_ready(clearing_seen);
    end
    wait_idle(3000, what);

    // After a COMMAND that did take effect, the bench clears once more to know the counts again
    if (cleared) begin
      ahb_one(write_op(ADDR_COMMAND, 32'h1));
      clear_bench_counters();
    end
    nudge_slice0();
    hclk_cycles(24);
    expect_counter(0, 0, count_vectors[0], $sformatf("after %s", what));
    expect_counter(0, 1, count_keys[0], $sformatf("keys after %s", what));
  endtask

  task automatic test_reset_fabric();
    ahb_op op;
    ahb_op ops [$];
    logic [31:0] data;
    logic resp;
    int waits;

    // hresetn alone in mid-traffic, while a snapshot read waits
    res_ready_percent = 70;
    spill_ready_percent = 70;
    queue_traffic(3, 50, 24);
    hclk_cycles(200);
    op = read_op(counter_addr(2, 1));
    fork
      ahb_one(op);
      begin
        hclk_cycles(3);
        fabric_reset(fabric_reset_min());
      end
    join
    hclk_cycles(100);
    after_fabric_reset(read_op(counter_addr(1, 0)), fabric_reset_min() + 5);
    wait_idle(30000, "streams across hresetn");
    sinks_ready();
    check_counters("after hresetn in mid-traffic");

    // A write in the first hclk cycle after hresetn rises
    op = write_op(ADDR_COMMAND, 32'h1);
    after_fabric_reset(op, fabric_reset_min());
    if (op.resp !== 1'b0)
      fail("COMMAND write in the first cycle after hresetn got ERROR");
    clear_bench_counters();
    hclk_cycles(10);
    check_counters("after a COMMAND clear in the first cycle after hresetn");

    // Reads in the first hclk cycle after hresetn rises
    nudge_slice0();
    op = read_op(ADDR_ID);
    after_fabric_reset(op, fabric_reset_min());
    if (op.resp !== 1'b0 || op.rdata !== ID_VALUE)
      fail($sformatf("ID read in the first cycle after hresetn: %08h resp %b", op.rdata, op.resp));
    op = read_op(counter_addr(0, 0));
    after_fabric_reset(op, fabric_reset_min());
    if (op.resp !== 1'b0 || op.rdata !== count_vectors[0])
      fail($sformatf("VECTORS0 read in the first cycle after hresetn: %0d resp %b, expected %0d", op.rdata, op.resp, count_vectors[0]));
    fabric_reset_request(fabric_reset_min());
    ops.delete();
    ops.push_back(read_op(counter_addr(0, 1)));
    ops.push_back(read_op(ADDR_STATUS));
    ops.push_back(read_op(counter_addr(0, 3)));
    ahb_run(ops);

    // hresetn in each cycle of a snapshot handshake, for reads and COMMAND clears, and in the
    // cycles after it has completed
    op = read_op(counter_addr(0, 0));
    ahb_one(op);
    waits = op.waits;
    $display("a counter read takes %0d wait states", waits);
    for (int delay = 0; delay <= waits + 10; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        reset_during(RESET_FABRIC, 1'b0, delay * hclk_period, fabric_reset_min() + 2, flip[0]);
        reset_during(RESET_FABRIC, 1'b1, delay * hclk_period, fabric_reset_min() + 2, flip[0]);
      end
    end
    check_counters("after the hresetn sweep");
  endtask

  // ---------------------------------------------------------------------------
  // 10. Both resets at their minimum length, swept across a crossing transfer

  task automatic test_reset_both();
    ahb_op op;
    int waits;
    realtime span;
    realtime step;
    int rounds;

    op = read_op(counter_addr(0, 0));
    hclk_cycles(1);
    ahb_one(op);
    waits = op.waits;
    span = (waits + 4) * hclk_period;
    step = clk_period / 2.0;
    $display("sweep: a counter read takes %0d wait states, swept over %0.2f ns in steps of %0.3f ns", waits, span, step);
    rounds = 0;
    for (realtime start = 0.0; start < span; start += step) begin
      reset_during(RESET_CORE, rounds % 2 == 1, start, fabric_reset_min(), rounds % 4 >= 2);
      reset_during(RESET_BOTH, rounds % 2 == 0, start, fabric_reset_min(), rounds % 4 < 2);
      rounds++;
    end
    for (realtime start = 0.0; start < span; start += hclk_period) begin
      reset_during(RESET_FABRIC, 1'b0, start, fabric_reset_min(), 1'b0);
      reset_during(RESET_FABRIC, 1'b1, start, fabric_reset_min(), 1'b0);
      reset_during(RESET_FABRIC, 1'b1, start, fabric_reset_min(), 1'b1);
    end
    $display("sweep: %0d core and combined resets", 2 * rounds);

    // Both together in mid-traffic
    res_ready_percent = 60;
    spill_ready_percent = 60;
    queue_traffic(2, 40, 24);
    clk_cycles(150);
    wait_until(off_edge($realtime + 0.37));
    fork
      core_reset(core_reset_min());
      begin
        hclk_cycles(1);
        fabric_reset(fabric_reset_min());
      end
    join
    hclk_cycles(1);
    begin
      bit clearing_seen;
      wait_ready(clearing_seen);
    end
    sinks_ready();
    wait_idle(30000, "streams after both resets");
    check_counters("after both resets");
  endtask

  // ---------------------------------------------------------------------------
  // 11. Constrained random traffic

  bit background_stop = 1'b0;

  task automatic background_reads();
    while (!background_stop) begin
      ahb_op op;
      case (traffic.below(6))
        0: op = read_op(ADDR_STATUS);
        1: op = read_op(ADDR_SATURATED);
        default: op = read_op(counter_addr(traffic.below(SLICES), traffic.below(4)));
      endcase
      op.idle_before = traffic.below(4);
      ahb_one(op);
    end
  endtask

  task automatic test_random();
    logic [31:0] pool [$];
    int rounds;
    rounds = 3;
    background_stop = 1'b0;
    fork
      background_reads();
    join_none
    for (int round = 0; round < rounds; round++) begin
      res_ready_percent = 30 + traffic.below(71);
      spill_ready_percent = 30 + traffic.below(71);
      res_stretch = traffic.chance(50) ? 1 + traffic.below(60) : 0;
      spill_stretch = traffic.chance(50) ? 1 + traffic.below(60) : 0;
      traffic.make_pool(pool, 8 + traffic.below(120));
      for (int s = 0; s < SLICES; s++) begin
        int count;
        count = 2 + traffic.below(4);
        for (int stream = 0; stream < count; stream++) begin
          int length;
          int gap_percent;
          length = traffic.chance(10) ? 1 : 1 + traffic.below(80);
          gap_percent = traffic.below(60);
          for (int v = 0; v < length; v++) begin
            int gap;
            gap = traffic.chance(gap_percent) ? traffic.below(5) : 0;
            case (traffic.below(4))
              0: source[s].push_back(traffic.spread_vector(v == length - 1, gap));
              1: source[s].push_back(traffic.chance(20) ? traffic.empty_vector(v == length - 1, gap)
                                                       : traffic.pool_vector(v == length - 1, gap, pool, 50));
              default: source[s].push_back(traffic.pool_vector(v == length - 1, gap, pool, 85));
            endcase
          end
        end
      end
      wait_idle(60000, $sformatf("random round %0d", round));
    end
    background_stop = 1'b1;
    sinks_ready();
    check_counters("after random traffic");
  endtask

  // ---------------------------------------------------------------------------
  // 12. Many short streams back to back

  task automatic test_streams();
    logic [31:0] pool [$];
    traffic.make_pool(pool, 16);
    sinks_ready();
    for (int s = 0; s < SLICES; s++)
      for (int stream = 0; stream < 10; stream++) begin
        int length;
        length = 1 + stream % 3;
        for (int v = 0; v < length; v++)
          source[s].push_back(stream % 4 == 3 ? traffic.empty_vector(v == length - 1) : traffic.pool_vector(v == length - 1, 0, pool, 90));
      end
    wait_idle(40000, "short streams with ready sinks");
    res_ready_percent = 60;
    spill_ready_percent = 50;
    res_stretch = 8;
    spill_stretch = 8;
    for (int s = 0; s < SLICES; s++)
      for (int stream = 0; stream < 8; stream++)
        source[s].push_back(traffic.chance(25) ? traffic.empty_vector(1'b1) : traffic.pool_vector(1'b1, traffic.below(3), pool, 90));
    wait_idle(40000, "short streams with back-pressure");
    sinks_ready();
    check_counters("after short streams");
  endtask

  // ---------------------------------------------------------------------------
  // 13. Counts at 2^31 - 1

  // Writes one valid entry straight into its bank, for the slice's next stream
  task automatic preload_entry(int slice, logic [31:0] key, longint count);
    int taken_before;
    taken_before = preload_taken;
    preload_slice = slice;
    preload_bank = bank_of(key);
    preload_index = index_of(key);
    preload_word = {1'b1, 31'(count), key};
    ->preload_request;
    #(0.01);
    if (preload_taken != taken_before + 1)
      fail($sformatf("bench: %0d register files took the preload of slice %0d bank %0d index %0d, expected one",
                     preload_taken - taken_before, slice, bank_of(key), index_of(key)));
    else
      preloads[slice].push_back(preload_word);
  endtask

  // One stream whose vectors carry the given numbers of copies of a hot key, the other
  // lanes holding keys of the other banks. A rival key of the hot key's entry can take
  // the last lane, so that it spills against the preloaded resident.
  function automatic void queue_hot_stream(int slice, logic [31:0] hot, int copies [$], bit rival = 1'b0, int gap = 0);
    foreach (copies[v]) begin
      logic [31:0] keys [LANES];
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane < copies[v])
          keys[lane] = hot;
        else
          keys[lane] = key_at((bank_of(hot) + 1 + lane - copies[v]) % BANKS, traffic.below(ENTRIES), 16'h0);
      end
      if (rival && copies[v] < LANES)
        keys[LANES - 1] = key_with_fold(fold(hot), hot[31:16] ^ 16'h0100);
      source[slice].push_back(traffic.make_vector(keys, 8'hff, v == copies.size() - 1, v == 0 ? 0 : gap));
    end
  endfunction

  task automatic expect_saturated(logic [31:0] want, string when);
    logic [31:0] data;
    logic resp;
    ahb_read(ADDR_SATURATED, data, resp);
    if (resp !== 1'b0 || data !== want)
      fail($sformatf("%s: SATURATED reads %08h (resp %b), expected %08h", when, data, resp, want));
  endtask

  typedef int copies_t [$];

  // Copies of the hot key in each vector of a stream. Exact forms add up to the distance
  // below 2^31 - 1, and passing forms go past it, some in their last update only.
  function automatic copies_t hot_copies(int form, bit passes);
    if (!passes) begin
      case (form)
        0: return '{8, 8, 4};
        1: return '{1};
        2: return '{8, 8};
        3: return '{4, 5};
        4: return '{5};
        5: return '{8, 3, 1};
        6: return '{1, 1};
        default: return '{8};
      endcase
    end
    case (form)
      0: return '{8, 3, 8, 1};
      1: return '{1};
      2: return '{2, 2};
      3: return '{8};
      4: return '{5};
      5: return '{1, 1};
      6: return '{8, 8};
      default: return '{8};
    endcase
  endfunction

  function automatic longint hot_below(int form, bit passes);
    copies_t copies;
    longint total;
    int beyond [8] = '{8, 1, 1, 1, 1, 1, 6, 8};
    copies = hot_copies(form, passes);
    total = 0;
    foreach (copies[v])
      total += copies[v];
    return passes ? total - beyond[form] : total;
  endfunction

  // Every slice preloads one entry of a bank and sends its hot key, which passes 2^31 - 1
  // where the mask has the slice's bit and reaches it exactly elsewhere
  task automatic saturation_phase(int round, logic [3:0] passing, string when);
    for (int s = 0; s < SLICES; s++) begin
      int form;
      logic [31:0] hot;
      form = (round + s) % 8;
      hot = key_at((round + 3 * s) % BANKS, (17 * round + 29 * s + 40 * passing[s]) % ENTRIES,
                   16'h5a00 + 16'(16 * round + 4 * s + passing[s]));
      preload_entry(s, hot, COUNT_MAX - hot_below(form, passing[s]));
      queue_hot_stream(s, hot, hot_copies(form, passing[s]), round % 2 == 1, round % 3);
    end
    wait_idle(5000, when);
    expect_saturated(32'(passing), when);
  endtask

  task automatic test_saturation();
    logic resp;
    sinks_ready();

    // Each round takes every slice through every bank in turn: first one slice passes
    // 2^31 - 1 while the others reach it exactly, then all of them pass it
    for (int round = 0; round < BANKS; round++) begin
      saturation_phase(round, 4'(1 << (round % SLICES)), $sformatf("round %0d, slice %0d passing", round, round % SLICES));
      if (round == 3) begin
        // COMMAND bit 0 leaves SATURATED alone
        ahb_write(ADDR_COMMAND, 32'h1, resp);
        if (resp !== 1'b0)
          fail("COMMAND clear of the counters got ERROR");
        clear_bench_counters();
        expect_saturated(32'(1 << (round % SLICES)), "after a COMMAND clear of the counters");
        check_counters("after a COMMAND clear of the counters");
      end
      ahb_write(ADDR_COMMAND, 32'h2, resp);
      if (resp !== 1'b0)
        fail("COMMAND clear of SATURATED got ERROR");
      expect_saturated(32'h0, $sformatf("round %0d, after a COMMAND clear of SATURATED", round));
      clk_cycles(20);

      saturation_phase(round, 4'hf, $sformatf("round %0d, all slices passing", round));
      check_counters($sformatf("after saturation round %0d", round));

      // Bit 1 leaves the counters alone, and bits 0 and 1 together clear both
      ahb_write(ADDR_COMMAND, round % 2 == 0 ? 32'h2 : 32'h3, resp);
      if (resp !== 1'b0)
        fail("COMMAND clear got ERROR");
      if (round % 2 == 1)
        clear_bench_counters();
      expect_saturated(32'h0, $sformatf("round %0d, after the last COMMAND clear", round));
      check_counters($sformatf("after the clears of saturation round %0d", round));
      clk_cycles(20);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run

  function automatic int name_hash(string text);
    int hash;
    hash = 7;
    for (int i = 0; i < text.len(); i++)
      hash = (hash * 31 + int'(text[i])) % 1000003;
    return hash;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    traffic = new(longint'(seed) * 1000003 + name_hash(test_name));
    noise = new(longint'(seed) * 7919 + name_hash(test_name));
    // Both resets start low at time 0; hresetn is held for its minimum
    fabric_reset_left = fabric_reset_min() - 1;
    // The fabric clock starts at an odd offset that changes with the test and the seed
    hclk_offset = 0.137 + 0.001 * real'((name_hash(test_name) + 389 * seed) % 1700);
    case (test_name)
      "workload": watchdog_ns = 60000.0;
      "reset_both": watchdog_ns = 350000.0;
      "reset_fabric": watchdog_ns = 250000.0;
      "random": watchdog_ns = 150000.0;
      "spill": watchdog_ns = 150000.0;
      default: watchdog_ns = 80000.0;
    endcase
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    $display("test %s seed %0d: clk %0.3f ns, hclk %0.3f ns from %0.3f ns", test_name, seed, clk_period, hclk_period, hclk_offset);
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

    initial_reset();
    case (test_name)
      "workload": test_workload();
      "contention": test_contention();
      "same_entry": test_same_entry();
      "spill": test_spill();
      "drain_backpressure": test_drain_backpressure();
      "masked": test_masked();
      "ahb": test_ahb();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_both": test_reset_both();
      "random": test_random();
      "streams": test_streams();
      "saturation": test_saturation();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle(20000, "end of test");
    clk_cycles(20);
    $display("%0d streams checked, %0d clk cycles, sort order %0d", streams_checked, clk_edges, stream_model::sort_order);
    finish_run();
  end

endmodule
