// Slice input skid buffer
//
// Two entries hold vectors at the slice's edge, so in_ready can come from a
// register. The main entry feeds the sort and waits while the pipeline is held,
// the spare entry takes the vector that was already in flight. The hold never
// stops this stage.
module ucu_slice_input
  import ucu_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            in_valid,
  output logic                            in_ready,
  input  logic [LANES*KEY_W-1:0]          in_data,
  input  logic [LANES-1:0]                in_mask,
  input  logic                            in_last,
  input  logic [7:0]                      in_stamp,

  input  logic                            input_open,
  input  logic                            hold,
  output logic                            accept_last,

  output logic                            out_valid,
  output logic                            out_last,
  output logic [7:0]                      out_stamp,
  output logic [LANES-1:0][LANE_W-1:0]    out_lanes
);

  localparam int VECTOR_W = LANES * KEY_W + LANES + 1 + 8;

  logic                main_valid;
  logic                spare_valid;
  logic [VECTOR_W-1:0] main_vector;
  logic [VECTOR_W-1:0] spare_vector;
  logic [VECTOR_W-1:0] in_vector;

  logic accept;
  logic pop;
  logic main_free;
  logic main_valid_next;
  logic spare_valid_next;
  logic main_load;
  logic spare_load;

  logic main_clk;
  logic spare_clk;

  assign in_vector = {in_stamp, in_last, in_mask, in_data};
  assign accept = in_valid && in_ready;
  assign accept_last = accept && in_last;

  // Occupancy
  assign pop = main_valid && !hold;
  assign main_free = pop || !main_valid;
  assign main_valid_next = main_free ? (spare_valid || accept) : 1'b1;
  assign spare_valid_next = spare_valid ? !pop : (accept && !main_free);
  assign main_load = main_free && (spare_valid || accept);
  assign spare_load = accept && !main_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      spare_valid <= spare_valid_next;
      in_ready <= input_open && !(main_valid_next && spare_valid_next);
    end
  end

  // Entries
  ucu_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  ucu_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge main_clk) begin
    main_vector <= spare_valid ? spare_vector : in_vector;
  end

  always_ff @(posedge spare_clk) begin
    spare_vector <= in_vector;
  end

  // Assertions hold once the reset has acted. The flag's start value only
  // matters in simulation, where registers may start at random.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // in_ready is low whenever the spare entry is taken
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) accept |-> !spare_valid)
    else $error("input accepted with both entries full");

  // Lanes as {masked, key}
  assign out_valid = main_valid;
  assign out_last = main_vector[LANES*KEY_W+LANES];
  assign out_stamp = main_vector[VECTOR_W-1 -: 8];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      out_lanes[lane] = {!main_vector[LANES*KEY_W+lane], main_vector[lane*KEY_W +: KEY_W]};
    end
  end

endmodule
