// Spill output: round robin over the bank queues, and the end marker
//
// The queues take turns into one output register. The end marker of a stream is
// sent only when every queue is empty, so it follows the stream's last spill word.
module ucu_spill_merge
  import ucu_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  input  logic [BANKS-1:0][QUEUE_COUNT_W-1:0]     queue_count,
  input  logic [BANKS-1:0][KEY_W+UPDATE_W-1:0]    queue_head,
  output logic [BANKS-1:0]                        queue_pop,

  input  logic                                    marker_request,
  output logic                                    marker_sent,

  output logic                                    sp_valid,
  input  logic                                    sp_ready,
  output logic [63:0]                             sp_data,
  output logic                                    sp_last
);

  logic [BANKS-1:0]        waiting;
  logic [BANKS-1:0]        upper;
  logic [BANKS-1:0]        pick;
  logic [BANK_W-1:0]       turn;
  logic                    marker_pending;
  logic                    load;
  logic                    send_marker;
  logic [KEY_W-1:0]        word_key;
  logic [UPDATE_W-1:0]     word_count;
  logic [KEY_W+UPDATE_W-1:0] picked_word;
  logic                    data_clk;

  assign load = !sp_valid || sp_ready;

  // Round robin from the bank after the last one served
  always_comb begin
    logic found_upper;
    logic found_any;

    for (int bank = 0; bank < BANKS; bank++) begin
      waiting[bank] = queue_count[bank] != '0;
      upper[bank] = waiting[bank] && BANK_W'(bank) >= turn;
    end

    pick = '0;
    found_upper = 1'b0;
    found_any = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (upper[bank] && !found_upper) begin
        pick[bank] = 1'b1;
        found_upper = 1'b1;
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (waiting[bank] && !found_upper && !found_any) begin
        pick[bank] = 1'b1;
        found_any = 1'b1;
      end
    end

    picked_word = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (pick[bank]) begin
        picked_word = picked_word | queue_head[bank];
      end
    end
  end

  assign queue_pop = pick & {BANKS{load}};
  assign send_marker = load && marker_pending && waiting == '0;
  assign marker_sent = sp_valid && sp_ready && sp_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
      marker_pending <= 1'b0;
      sp_valid <= 1'b0;
      sp_last <= 1'b0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (queue_pop[bank]) begin
          turn <= (bank == BANKS - 1) ? '0 : BANK_W'(bank + 1);
        end
      end
      if (marker_request) begin
        marker_pending <= 1'b1;
      end else if (send_marker) begin
        marker_pending <= 1'b0;
      end
      if (load) begin
        sp_valid <= waiting != '0 || send_marker;
        sp_last <= send_marker;
      end
    end
  end

  // Output word, zero for the end marker
  ucu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    {word_count, word_key} <= picked_word;
  end

  assign sp_data = {1'b0, CNT_W'(word_count), word_key};

endmodule
