// Spill queue of one bank, five entries of {count, key}
module ucu_spill_queue
  import ucu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          push,
  input  logic [KEY_W+UPDATE_W-1:0]     push_data,
  input  logic                          pop,
  output logic [KEY_W+UPDATE_W-1:0]     head_data,
  output logic [QUEUE_COUNT_W-1:0]      count
);

  localparam int POINTER_W = $clog2(SPILL_DEPTH);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [SPILL_DEPTH-1:0][KEY_W+UPDATE_W-1:0] entries;

  function automatic logic [POINTER_W-1:0] advance(input logic [POINTER_W-1:0] pointer);
    advance = (pointer == POINTER_W'(SPILL_DEPTH - 1)) ? '0 : pointer + POINTER_W'(1);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      count <= count + QUEUE_COUNT_W'(push) - QUEUE_COUNT_W'(pop);
    end
  end

  // Entry registers
  for (genvar slot = 0; slot < SPILL_DEPTH; slot++) begin : g_entry
    logic entry_clk;
    logic [KEY_W+UPDATE_W-1:0] entry;

    ucu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((push && write_pointer == POINTER_W'(slot)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign entries[slot] = entry;
  end

  always_comb begin
    head_data = '0;
    for (int slot = 0; slot < SPILL_DEPTH; slot++) begin
      if (read_pointer == POINTER_W'(slot)) begin
        head_data = head_data | entries[slot];
      end
    end
  end

  // Assertions hold once the reset has acted. The flag's start value only
  // matters in simulation, where registers may start at random.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The router's room check keeps a free entry for every update in flight
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) push |-> count < QUEUE_COUNT_W'(SPILL_DEPTH))
    else $error("spill queue overflow");

endmodule
