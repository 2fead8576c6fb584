// Drain arbiter stage
//
// One stage of the drain chain, placed above its slice. It forwards the beat
// that comes from the stage to the east or inserts its own slice's beat, and
// when both wait it takes them in turn. The skid buffer at its output keeps
// every ready in the chain one register long.
module ucu_top_drain_stage #(
  parameter logic [1:0] SLICE = 2'd0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         east_valid,
  output logic         east_ready,
  input  logic [130:0] east_beat,

  input  logic         own_valid,
  output logic         own_ready,
  input  logic [127:0] own_data,
  input  logic         own_last,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [130:0] out_beat
);

  logic         space;
  logic         own_first;
  logic         take_own;
  logic         take_east;
  logic [130:0] beat;

  // Turns
  assign own_ready = space && (own_first || !east_valid);
  assign east_ready = space && (!own_first || !own_valid);
  assign take_own = own_valid && own_ready;
  assign take_east = east_valid && east_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_first <= 1'b1;
    end else if (take_own && east_valid) begin
      own_first <= 1'b0;
    end else if (take_east && own_valid) begin
      own_first <= 1'b1;
    end
  end

  // Beat as {slice, last, data}
  assign beat = take_own ? {SLICE, own_last, own_data} : east_beat;

  ucu_top_skid #(
    .WIDTH (131)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .allow     (1'b1),
    .in_valid  (take_own || take_east),
    .in_ready  (space),
    .in_data   (beat),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_beat)
  );

endmodule
