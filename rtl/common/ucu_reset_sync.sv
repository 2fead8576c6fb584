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

  assign rst_n_out = test_mode ? rst_n_in : rst_n_sync;

endmodule
