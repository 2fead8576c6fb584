// Run merge with the carry register
//
// A vector's last run is held back when the next vector, already in the stage
// behind, starts with the same 33-bit key and the run carries no count from the
// vector before. The held count waits in the carry register and is added to the
// next vector's first run one cycle later, so a count crosses one vector boundary
// at most. The held run also leaves the vector's pass count.
module ucu_merge
  import ucu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          stage_enable,

  input  logic                          in_valid,
  input  logic                          in_last,
  input  logic [7:0]                    in_stamp,
  input  logic [LANES-1:0]              in_slot_valid,
  input  logic [LANES-1:0][KEY_W-1:0]   in_slot_key,
  input  logic [SLOT_COUNTS_W-1:0]      in_slot_counts,
  input  logic [LANES-1:0][BANK_W-1:0]  in_slot_bank,
  input  logic [LANES-1:0][INDEX_W-1:0] in_slot_index,
  input  logic [KEY_W-1:0]              in_last_key,
  input  logic [RUN_W-1:0]              in_last_count,
  input  logic [LANES:2]                in_passes_all,
  input  logic [LANES-1:2]              in_passes_without_last,

  // First lane of the vector in the stage behind
  input  logic                          behind_valid,
  input  logic [LANE_W-1:0]             behind_first_lane,

  // Next state of the router's inputs
  output logic                          next_valid,
  output logic [LANES-1:0]              next_slot_valid,
  output logic [LANES:2]                next_passes,

  output logic                          out_valid,
  output logic                          out_last,
  output logic [7:0]                    out_stamp,
  output logic [7:0]                    out_first_stamp,
  output logic [LANES-1:0][KEY_W-1:0]   out_slot_key,
  output logic [UPDATE_W-1:0]           out_first_count,
  output logic [SLOT_COUNTS_W-1:RUN_W]  out_slot_counts,
  output logic [LANES-1:0][BANK_W-1:0]  out_slot_bank,
  output logic [LANES-1:0][INDEX_W-1:0] out_slot_index
);

  logic stage_clk;

  ucu_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  logic                 carry_valid;
  logic [RUN_W-1:0]     carry_count;
  logic [7:0]           carry_stamp;
  logic                 hold_run;
  logic [LANES-1:0]     last_slot;
  logic                 has_run;
  logic                 single_run;
  logic [UPDATE_W-1:0]  first_count;

  assign last_slot = in_slot_valid & ~(in_slot_valid >> 1);
  assign has_run = in_slot_valid[0];
  assign single_run = last_slot[0];

  assign hold_run = in_valid && has_run && behind_valid
                 && behind_first_lane == {1'b0, in_last_key}
                 && !(carry_valid && single_run);

  assign next_valid = in_valid;
  assign next_slot_valid = in_slot_valid & ~(last_slot & {LANES{hold_run}});
  assign next_passes = hold_run ? {1'b0, in_passes_without_last} : in_passes_all;

  // The carry only ever meets a vector whose first run has its key
  assign first_count = UPDATE_W'(in_slot_counts[RUN_W-1:0]) + (carry_valid ? UPDATE_W'(carry_count) : '0);

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      carry_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      carry_valid <= hold_run;
      out_valid <= in_valid;
    end
    carry_count <= in_last_count;
    carry_stamp <= in_stamp;
    out_last <= in_last;
    out_stamp <= in_stamp;
    out_first_stamp <= carry_valid ? carry_stamp : in_stamp;
    out_slot_key <= in_slot_key;
    out_slot_bank <= in_slot_bank;
    out_slot_index <= in_slot_index;
    out_first_count <= first_count;
    out_slot_counts <= in_slot_counts[SLOT_COUNTS_W-1:RUN_W];
  end

endmodule
