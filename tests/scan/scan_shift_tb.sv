`timescale 1ns/1ps

// Scan shift through every chain of the unit's netlist
module scan_shift_tb;

  localparam int CHAINS = 10;
  localparam int FABRIC_CHAIN = 9;

  // Shift clocks. hclk runs at a period of its own, so a flop of the wrong
  // domain in a chain shifts out of step and is caught.
  localparam real CLK_PERIOD = 10.0;
  localparam real HCLK_PERIOD = 12.0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [9:0] scan_in = '0;
  wire [9:0] scan_out;

  ucu dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .key0_valid  (1'b0), .key0_ready (), .key0_data ('0), .key0_mask ('0), .key0_last (1'b0),
    .key1_valid  (1'b0), .key1_ready (), .key1_data ('0), .key1_mask ('0), .key1_last (1'b0),
    .key2_valid  (1'b0), .key2_ready (), .key2_data ('0), .key2_mask ('0), .key2_last (1'b0),
    .key3_valid  (1'b0), .key3_ready (), .key3_data ('0), .key3_mask ('0), .key3_last (1'b0),
    .res_valid   (), .res_ready (1'b1), .res_data (), .res_slice (), .res_last (),
    .spill_valid (), .spill_ready (1'b1), .spill_data (), .spill_slice (), .spill_last (),
    .hclk        (hclk),
    .hresetn     (1'b1),
    .hsel        (1'b0),
    .haddr       ('0),
    .htrans      (2'b00),
    .hwrite      (1'b0),
    .hsize       (3'b010),
    .hwdata      ('0),
    .hready      (1'b1),
    .hrdata      (),
    .hreadyout   (),
    .hresp       (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  // Chain lengths from each level's scan stitching report. Chains 0 to 7
  // are the slices' two chains, passed straight through the top.
  int length [CHAINS];
  int errors [CHAINS];
  int checked [CHAINS];
  bit done [CHAINS];

  task automatic read_report(string plusarg, int first, int last, output int found [CHAINS]);
    string path;
    string line;
    int file;
    int chain;
    int flops;
    string clock;
    if (!$value$plusargs({plusarg, "=%s"}, path)) begin
      $fatal(1, "SCAN FAIL: +%s=FILE missing", plusarg);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN FAIL: cannot read %s", path);
    end
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d on %s %d flops", chain, clock, flops) != 3 || chain < first || chain > last) begin
        $fatal(1, "SCAN FAIL: %s: line not understood: %s", path, line);
      end
      if (clock != (chain == FABRIC_CHAIN ? "hclk:" : "clk:")) begin
        $fatal(1, "SCAN FAIL: %s: chain %0d on the wrong clock: %s", path, chain, line);
      end
      found[chain] = flops;
    end
    $fclose(file);
  endtask

  initial begin
    int slice_length [CHAINS];
    read_report("slice_chains", 0, 1, slice_length);
    read_report("top_chains", 8, 9, length);
    for (int chain = 0; chain < 8; chain++) begin
      length[chain] = slice_length[chain % 2];
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 2) begin
        $fatal(1, "SCAN FAIL: chain %0d has length %0d", chain, length[chain]);
      end
    end
  end

  // Each chain is loaded with a pattern of its own length and then unloaded
  // while the next bits go in, so every bit crosses every stage. A stage's
  // QN inverts, so an odd chain returns the complement.
  task automatic shift_chain(int chain);
    bit sent [$];
    bit [15:0] lfsr = 16'hACE1 + 16'(chain);
    bit inverted = length[chain][0];
    int total = 2 * length[chain] + 32;
    for (int cycle = 0; cycle < total; cycle++) begin
      if (chain == FABRIC_CHAIN) begin
        @(negedge hclk);
      end else begin
        @(negedge clk);
      end
      if (cycle >= length[chain]) begin
        logic expected = sent[cycle - length[chain]] ^ inverted;
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < 5) begin
            $display("chain %0d shift %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
          errors[chain]++;
        end
        checked[chain]++;
      end

      // The first bits are a flush pattern (0011), the rest pseudo-random
      if (cycle < 32) begin
        scan_in[chain] = cycle[1];
      end else begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        scan_in[chain] = lfsr[0];
      end
      sent.push_back(scan_in[chain]);
    end
    done[chain] = 1'b1;
  endtask

  initial begin
    int failed;
    failed = 0;
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int index = chain;
        shift_chain(index);
      join_none
    end
    wait fork;

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d on %s: %0d stages, %s, %0d bits checked, %0d errors", chain,
               chain == FABRIC_CHAIN ? "hclk" : "clk", length[chain],
               length[chain][0] ? "inverting" : "not inverting", checked[chain], errors[chain]);
      if (!done[chain] || checked[chain] != length[chain] + 32 || errors[chain]) begin
        failed++;
      end
    end
    if (failed) begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains flushed", CHAINS);
    end
    $finish;
  end

endmodule
