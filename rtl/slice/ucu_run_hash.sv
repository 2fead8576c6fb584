// Run heads and key hash
//
// Each sorted lane is compared with the lane below it on all 33 bits to mark run
// heads, so a masked lane never joins a real run. The bank and entry index of
// every lane are hashed in the same cycle.
module ucu_run_hash
  import ucu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          stage_enable,

  input  logic                          in_valid,
  input  logic                          in_last,
  input  logic [7:0]                    in_stamp,
  input  logic [LANES-1:0][LANE_W-1:0]  in_lanes,

  output logic                          out_valid,
  output logic                          out_last,
  output logic [7:0]                    out_stamp,
  output logic [LANES-1:0][LANE_W-1:0]  out_lanes,
  output logic [LANES-1:0]              out_head,
  output logic [LANES-1:0][BANK_W-1:0]  out_bank,
  output logic [LANES-1:0][INDEX_W-1:0] out_index
);

  logic stage_clk;

  logic [LANES-1:1]              head;
  logic [LANES-1:1]              head_q;
  logic [LANES-1:0][BANK_W-1:0]  bank;
  logic [LANES-1:0][INDEX_W-1:0] index;

  ucu_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_comb begin
    for (int lane = 1; lane < LANES; lane++) begin
      head[lane] = in_lanes[lane] != in_lanes[lane-1];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      bank[lane] = key_bank(in_lanes[lane][KEY_W-1:0]);
      index[lane] = key_index(in_lanes[lane][KEY_W-1:0]);
    end
  end

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
    out_last <= in_last;
    out_stamp <= in_stamp;
    out_lanes <= in_lanes;
    head_q <= head;
    out_bank <= bank;
    out_index <= index;
  end

  assign out_head = {head_q, 1'b1};

endmodule
