// Two-entry skid buffer
//
// The main entry drives the output and the spare entry takes the word that
// arrives while the main entry waits, so in_ready can come from a register
// without losing throughput. in_ready stays low in reset and while allow is low.
module ucu_top_skid #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             allow,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic             spare_valid;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] spare_data;

  logic accept;
  logic pop;
  logic main_free;
  logic main_valid_next;
  logic spare_valid_next;
  logic main_load;
  logic spare_load;

  logic main_clk;
  logic spare_clk;

  // Occupancy
  assign accept = in_valid && in_ready;
  assign pop = main_valid && out_ready;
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
      in_ready <= allow && !spare_valid_next;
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
    main_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

  assign out_valid = main_valid;
  assign out_data = main_data;

endmodule
