// Sort network, Batcher odd-even merge of eight lanes
//
// The 19 compare-exchange units sit in six levels, one level to a pipeline stage,
// because two 33-bit compares in series leave no room in the clock period. Lanes
// are 33 bits with the mask flag on top, so masked lanes end up after every real
// key. All six stages stop together while the pipeline is held.
module ucu_sort
  import ucu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         stage_enable,

  input  logic                         in_valid,
  input  logic                         in_last,
  input  logic [7:0]                   in_stamp,
  input  logic [LANES-1:0][LANE_W-1:0] in_lanes,

  output logic                         out_valid,
  output logic                         out_last,
  output logic [7:0]                   out_stamp,
  output logic [LANES-1:0][LANE_W-1:0] out_lanes
);

  localparam int LEVELS = 6;

  logic [LEVELS-1:0]                         stage_valid;
  logic [LEVELS-1:0]                         stage_last;
  logic [LEVELS-1:0][7:0]                    stage_stamp;
  logic [LEVELS-1:0][LANES-1:0][LANE_W-1:0]  stage_lanes;
  logic [LEVELS-1:0][LANES-1:0][LANE_W-1:0]  level;

  // Level 1
  ucu_compare_exchange u_l1_01 (.first(in_lanes[0]), .second(in_lanes[1]), .low(level[0][0]), .high(level[0][1]));
  ucu_compare_exchange u_l1_23 (.first(in_lanes[2]), .second(in_lanes[3]), .low(level[0][2]), .high(level[0][3]));
  ucu_compare_exchange u_l1_45 (.first(in_lanes[4]), .second(in_lanes[5]), .low(level[0][4]), .high(level[0][5]));
  ucu_compare_exchange u_l1_67 (.first(in_lanes[6]), .second(in_lanes[7]), .low(level[0][6]), .high(level[0][7]));

  // Level 2
  ucu_compare_exchange u_l2_02 (.first(stage_lanes[0][0]), .second(stage_lanes[0][2]), .low(level[1][0]), .high(level[1][2]));
  ucu_compare_exchange u_l2_13 (.first(stage_lanes[0][1]), .second(stage_lanes[0][3]), .low(level[1][1]), .high(level[1][3]));
  ucu_compare_exchange u_l2_46 (.first(stage_lanes[0][4]), .second(stage_lanes[0][6]), .low(level[1][4]), .high(level[1][6]));
  ucu_compare_exchange u_l2_57 (.first(stage_lanes[0][5]), .second(stage_lanes[0][7]), .low(level[1][5]), .high(level[1][7]));

  // Level 3
  assign level[2][0] = stage_lanes[1][0];
  assign level[2][3] = stage_lanes[1][3];
  assign level[2][4] = stage_lanes[1][4];
  assign level[2][7] = stage_lanes[1][7];
  ucu_compare_exchange u_l3_12 (.first(stage_lanes[1][1]), .second(stage_lanes[1][2]), .low(level[2][1]), .high(level[2][2]));
  ucu_compare_exchange u_l3_56 (.first(stage_lanes[1][5]), .second(stage_lanes[1][6]), .low(level[2][5]), .high(level[2][6]));

  // Level 4
  ucu_compare_exchange u_l4_04 (.first(stage_lanes[2][0]), .second(stage_lanes[2][4]), .low(level[3][0]), .high(level[3][4]));
  ucu_compare_exchange u_l4_15 (.first(stage_lanes[2][1]), .second(stage_lanes[2][5]), .low(level[3][1]), .high(level[3][5]));
  ucu_compare_exchange u_l4_26 (.first(stage_lanes[2][2]), .second(stage_lanes[2][6]), .low(level[3][2]), .high(level[3][6]));
  ucu_compare_exchange u_l4_37 (.first(stage_lanes[2][3]), .second(stage_lanes[2][7]), .low(level[3][3]), .high(level[3][7]));

  // Level 5
  assign level[4][0] = stage_lanes[3][0];
  assign level[4][1] = stage_lanes[3][1];
  assign level[4][6] = stage_lanes[3][6];
  assign level[4][7] = stage_lanes[3][7];
  ucu_compare_exchange u_l5_24 (.first(stage_lanes[3][2]), .second(stage_lanes[3][4]), .low(level[4][2]), .high(level[4][4]));
  ucu_compare_exchange u_l5_35 (.first(stage_lanes[3][3]), .second(stage_lanes[3][5]), .low(level[4][3]), .high(level[4][5]));

  // Level 6
  assign level[5][0] = stage_lanes[4][0];
  assign level[5][7] = stage_lanes[4][7];
  ucu_compare_exchange u_l6_12 (.first(stage_lanes[4][1]), .second(stage_lanes[4][2]), .low(level[5][1]), .high(level[5][2]));
  ucu_compare_exchange u_l6_34 (.first(stage_lanes[4][3]), .second(stage_lanes[4][4]), .low(level[5][3]), .high(level[5][4]));
  ucu_compare_exchange u_l6_56 (.first(stage_lanes[4][5]), .second(stage_lanes[4][6]), .low(level[5][5]), .high(level[5][6]));

  // Stage registers, one clock gate each
  logic [LEVELS-1:0]      feed_valid;
  logic [LEVELS-1:0]      feed_last;
  logic [LEVELS-1:0][7:0] feed_stamp;

  assign feed_valid = {stage_valid[LEVELS-2:0], in_valid};
  assign feed_last = {stage_last[LEVELS-2:0], in_last};
  assign feed_stamp = {stage_stamp[LEVELS-2:0], in_stamp};

  for (genvar stage = 0; stage < LEVELS; stage++) begin : g_stage
    logic                         stage_clk;
    logic                         valid;
    logic                         last;
    logic [7:0]                   stamp;
    logic [LANES-1:0][LANE_W-1:0] lanes;

    ucu_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= feed_valid[stage];
      end
      last <= feed_last[stage];
      stamp <= feed_stamp[stage];
      lanes <= level[stage];
    end

    assign stage_valid[stage] = valid;
    assign stage_last[stage] = last;
    assign stage_stamp[stage] = stamp;
    assign stage_lanes[stage] = lanes;
  end

  assign out_valid = stage_valid[LEVELS-1];
  assign out_last = stage_last[LEVELS-1];
  assign out_stamp = stage_stamp[LEVELS-1];
  assign out_lanes = stage_lanes[LEVELS-1];

endmodule
