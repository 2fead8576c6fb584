// Spill read arbiter
//
// Placed at the centre of the strip, it takes one word a cycle from the four
// spill queues in round-robin order and tags it with its slice and end marker
// flag. The skid buffer behind it starts the spill-out path.
module ucu_top_spill_arbiter (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [3:0]          head_valid,
  input  logic [3:0][63:0]    head_word,
  output logic [3:0]          pop,

  output logic                out_valid,
  input  logic                out_ready,
  output logic [65:0]         out_beat
);

  logic       space;
  logic       found;
  logic [1:0] chosen;
  logic [1:0] candidate;
  logic [1:0] last_grant;

  // Round robin, starting after the slice served last
  always_comb begin
    found = 1'b0;
    chosen = last_grant;
    for (int step = 1; step <= 4; step++) begin
      candidate = last_grant + 2'(step);
      if (!found && head_valid[candidate]) begin
        found = 1'b1;
        chosen = candidate;
      end
    end
  end

  always_comb begin
    pop = 4'd0;
    pop[chosen] = found && space;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 2'd3;
    end else if (found && space) begin
      last_grant <= chosen;
    end
  end

  // Beat as {slice, last, data[62:0]}, with bit 63 of the stored word as the flag
  logic [65:0] beat;

  assign beat = {chosen, head_word[chosen]};

  ucu_top_skid #(
    .WIDTH (66)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .allow     (1'b1),
    .in_valid  (found),
    .in_ready  (space),
    .in_data   (beat),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_beat)
  );

endmodule
