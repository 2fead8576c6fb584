// Table sequencer: clear after reset, drain at the end of a stream
//
// After reset we write zero to every entry of every bank before the input opens.
// A drain starts four cycles after the router's final pass of a last vector,
// reads one index of all banks at a time and packs the valid entries two to a
// beat. The index is read again while it has entries left, and the table ports
// are driven from registers only, so one spare read follows and the clear is
// written one cycle after it. The input stays closed from a last vector until
// the drain and the stream's end marker have both left.
module ucu_sequencer
  import ucu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          accept_last,
  input  logic                          final_last,
  output logic                          input_open,
  output logic                          st_ready,

  // Table access
  output logic                          sequencer_owns,
  output logic                          sequencer_read,
  output logic [INDEX_W-1:0]            sequencer_read_index,
  output logic                          sequencer_write,
  output logic [INDEX_W-1:0]            sequencer_write_index,
  input  logic [BANKS-1:0][ENTRY_W-1:0] read_data,

  output logic                          marker_request,
  input  logic                          marker_sent,

  output logic                          dr_valid,
  input  logic                          dr_ready,
  output logic [2*ENTRY_W-1:0]          dr_data,
  output logic                          dr_last
);

  logic                 clearing;
  logic [INDEX_W-1:0]   index;
  logic [1:0]           start_delay;
  logic                 draining;
  logic [INDEX_W-1:0]   read_index;
  logic                 data_valid;
  logic                 clear_pending;
  logic [INDEX_W-1:0]   clear_index;
  logic [BANKS-1:0]     taken;
  logic                 partial;
  logic                 wait_drain;
  logic                 wait_marker;

  logic                 drain_start;
  logic                 clear_done;
  logic                 beat_free;
  logic [BANKS-1:0]     candidates;
  logic [BANKS-1:0]     first;
  logic [BANKS-1:0]     second;
  logic [BANKS-1:0]     take;
  logic [1:0]           filled;
  logic                 index_done;
  logic                 final_index;
  logic [ENTRY_W-1:0]   first_entry;
  logic [ENTRY_W-1:0]   second_entry;
  logic                 drain_ended;
  logic                 st_ready_next;
  logic                 wait_drain_next;
  logic                 wait_marker_next;

  // The first read is at the edge after the last table write of the stream
  assign drain_start = start_delay[1];
  assign clear_done = clearing && index == INDEX_W'(ENTRIES - 1);

  // Pick up to two entries of the index
  assign beat_free = !dr_valid || dr_ready;

  always_comb begin
    logic found;

    for (int bank = 0; bank < BANKS; bank++) begin
      candidates[bank] = data_valid && read_data[bank][ENTRY_W-1] && !taken[bank];
    end

    first = '0;
    found = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (candidates[bank] && !found) begin
        first[bank] = 1'b1;
        found = 1'b1;
      end
    end

    second = '0;
    found = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (candidates[bank] && !first[bank] && !found) begin
        second[bank] = 1'b1;
        found = 1'b1;
      end
    end

    first_entry = '0;
    second_entry = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (first[bank]) begin
        first_entry = first_entry | read_data[bank];
      end
      if (second[bank]) begin
        second_entry = second_entry | read_data[bank];
      end
    end
  end

  // A beat that holds one entry takes only one more
  assign take = beat_free ? (partial ? first : first | second) : '0;
  assign filled = 2'(partial) + 2'(|first) + 2'(!partial && |second);
  assign index_done = data_valid && beat_free && (candidates & ~take) == '0;
  assign final_index = index_done && index == INDEX_W'(ENTRIES - 1);

  // Table access
  assign sequencer_owns = clearing || draining || clear_pending;
  assign sequencer_read = draining;
  assign sequencer_read_index = read_index;
  assign sequencer_write = clearing || clear_pending;
  assign sequencer_write_index = clearing ? index : clear_index;
  assign marker_request = drain_start;

  // Stream state
  assign drain_ended = dr_valid && dr_ready && dr_last;
  assign st_ready = !clearing;
  assign st_ready_next = !clearing || clear_done;
  assign wait_drain_next = accept_last || (wait_drain && !drain_ended);
  assign wait_marker_next = accept_last || (wait_marker && !marker_sent);
  assign input_open = st_ready_next && !wait_drain_next && !wait_marker_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      index <= '0;
      start_delay <= '0;
      draining <= 1'b0;
      data_valid <= 1'b0;
      clear_pending <= 1'b0;
      taken <= '0;
      partial <= 1'b0;
      dr_valid <= 1'b0;
      dr_last <= 1'b0;
      wait_drain <= 1'b0;
      wait_marker <= 1'b0;
    end else begin
      wait_drain <= wait_drain_next;
      wait_marker <= wait_marker_next;
      start_delay <= {start_delay[0], final_last};

      if (clear_done) begin
        clearing <= 1'b0;
      end
      if (clearing || index_done) begin
        index <= index + INDEX_W'(1);
      end

      // The read at the edge that ends an index is a spare one and its data is dropped
      if (drain_start) begin
        draining <= 1'b1;
      end else if (final_index) begin
        draining <= 1'b0;
      end
      data_valid <= draining && !index_done;
      clear_pending <= index_done;

      if (index_done) begin
        taken <= '0;
      end else begin
        taken <= taken | take;
      end

      if (beat_free && data_valid) begin
        dr_valid <= filled == 2'd2 || final_index;
        dr_last <= final_index;
        partial <= filled == 2'd1 && !final_index;
      end else if (beat_free) begin
        dr_valid <= 1'b0;
        dr_last <= 1'b0;
      end
    end
  end

  // Table addresses
  always_ff @(posedge clk) begin
    if (drain_start || index_done) begin
      read_index <= index_done ? index + INDEX_W'(1) : '0;
    end
    if (index_done) begin
      clear_index <= index;
    end
  end

  // Beat register
  logic low_clk;
  logic high_clk;

  ucu_clock_gate u_low_gate (
    .clk         (clk),
    .enable      ((beat_free && data_valid && !partial) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  ucu_clock_gate u_high_gate (
    .clk         (clk),
    .enable      ((beat_free && data_valid) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  logic [ENTRY_W-1:0] beat_low;
  logic [ENTRY_W-1:0] beat_high;

  always_ff @(posedge low_clk) begin
    beat_low <= first_entry;
  end

  always_ff @(posedge high_clk) begin
    beat_high <= partial ? first_entry : second_entry;
  end

  assign dr_data = {beat_high, beat_low};

endmodule
