`timescale 1ns/1ps

// No control output of the unit is unknown after its resets, with idle ports and unknown data
module xcheck_tb;

  localparam real CLK_PERIOD = 1.176;
  localparam real HCLK_PERIOD = 2.0;
  localparam real HCLK_OFFSET = 0.37;

  // Minimum reset lengths of the interface specification
  localparam int CORE_RESET_CLK = 32;
  localparam int CORE_RESET_HCLK = 16;
  localparam int FABRIC_RESET_CLK = 8;
  localparam int FABRIC_RESET_HCLK = 8;

  // Cycles checked after both resets have ended
  localparam int CLK_CYCLES = 500;
  localparam int HCLK_CYCLES = 300;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // Valid and ready lines idle, every data input unknown
  wire [3:0] key_ready;
  wire res_valid;
  wire res_last;
  wire spill_valid;
  wire spill_last;
  wire hreadyout;
  wire hresp;

  ucu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .key0_valid  (1'b0), .key0_ready (key_ready[0]), .key0_data ('x), .key0_mask ('x), .key0_last (1'bx),
    .key1_valid  (1'b0), .key1_ready (key_ready[1]), .key1_data ('x), .key1_mask ('x), .key1_last (1'bx),
    .key2_valid  (1'b0), .key2_ready (key_ready[2]), .key2_data ('x), .key2_mask ('x), .key2_last (1'bx),
    .key3_valid  (1'b0), .key3_ready (key_ready[3]), .key3_data ('x), .key3_mask ('x), .key3_last (1'bx),
    .res_valid   (res_valid), .res_ready (1'b1), .res_data (), .res_slice (), .res_last (res_last),
    .spill_valid (spill_valid), .spill_ready (1'b1), .spill_data (), .spill_slice (), .spill_last (spill_last),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (1'b0),
    .haddr       ('x),
    .htrans      (2'b00),
    .hwrite      (1'bx),
    .hsize       ('x),
    .hwdata      ('x),
    .hready      (1'b1),
    .hrdata      (),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('x),
    .scan_out    ()
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  initial begin
    #(HCLK_OFFSET);
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  int clk_edges = 0;
  int hclk_edges = 0;
  always @(posedge clk) clk_edges++;
  always @(posedge hclk) hclk_edges++;

  // Both resets from time 0. rst_n is released between clock edges, since it
  // is synchronized; hresetn is synchronous to hclk and changes after its edge.
  initial begin
    wait (clk_edges >= CORE_RESET_CLK && hclk_edges >= CORE_RESET_HCLK);
    @(negedge clk);
    rst_n = 1'b1;
    $display("rst_n released at %0.3f ns, after %0d clk and %0d hclk edges", $realtime, clk_edges, hclk_edges);
  end

  initial begin
    wait (clk_edges >= FABRIC_RESET_CLK && hclk_edges >= FABRIC_RESET_HCLK);
    @(negedge hclk);
    hresetn = 1'b1;
    $display("hresetn released at %0.3f ns, after %0d clk and %0d hclk edges", $realtime, clk_edges, hclk_edges);
  end

  // Control outputs, sampled ahead of each rising edge of their clock
  int unknown = 0;
  int samples = 0;
  int ready_cycle = -1;
  bit core_done = 1'b0;
  bit fabric_done = 1'b0;

  task automatic note(string name, logic value, int cycle);
    samples++;
    if ($isunknown(value)) begin
      if (unknown < 10) begin
        $display("%s is %b in cycle %0d after reset (%0.3f ns)", name, value, cycle, $realtime);
      end
      unknown++;
    end
  endtask

  initial begin
    wait (rst_n && hresetn);
    for (int cycle = 0; cycle < CLK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int slice = 0; slice < 4; slice++) begin
        note($sformatf("key%0d_ready", slice), key_ready[slice], cycle);
      end
      note("res_valid", res_valid, cycle);
      note("res_last", res_last, cycle);
      note("spill_valid", spill_valid, cycle);
      note("spill_last", spill_last, cycle);
      if (ready_cycle < 0 && key_ready === 4'b1111) begin
        ready_cycle = cycle;
      end
    end
    core_done = 1'b1;
  end

  initial begin
    wait (rst_n && hresetn);
    for (int cycle = 0; cycle < HCLK_CYCLES; cycle++) begin
      @(negedge hclk);
      note("hreadyout", hreadyout, cycle);
      note("hresp", hresp, cycle);
    end
    fabric_done = 1'b1;
  end

  initial begin
    wait (core_done && fabric_done);
    $display("%0d samples of 10 control outputs, %0d unknown; key ports ready %0d clk cycles after reset",
             samples, unknown, ready_cycle);
    if (unknown || samples != 8 * CLK_CYCLES + 2 * HCLK_CYCLES) begin
      $error("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
