// Reset synchronizer
//
// The first two stages clear as soon as rst_n_in falls and release on clk edges.
// Two plain flops follow, so the output also asserts on a clk edge and every
// register it reaches can use it as a synchronous reset. In test mode the pin
// itself is the output.
module ucu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic released;
  logic delay;
  logic rst_n_sync;

  // Asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= 1'b1;
      released <= meta;
    end
  end

  // Synchronous assertion
  always_ff @(posedge clk) begin
    delay <= released;
    rst_n_sync <= delay;
  end

  // Test-mode bypass
  // It is built from kit cells, because synthesis wrote the mux as an OA222
  // with a redundant term, through which rst_n reached the core's registers
  // even with test_mode held at 0.
  logic functional;

  INVx1_ASAP7_75t_R u_functional (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (functional),
    .B2 (rst_n_sync),
    .Y  (rst_n_out)
  );

endmodule
