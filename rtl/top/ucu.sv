// Pointer-UCU unit top level
//
// Four slices count the keys of four streams. The top holds a staging buffer
// in front of each slice, the drain arbiter that merges the slices' drains onto
// the result bus, the spill buffer with its read arbiter and the spill-out path,
// and the AHB-Lite register port with its statistics in the core clock domain.
module ucu (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         key0_valid,
  output logic         key0_ready,
  input  logic [255:0] key0_data,
  input  logic [7:0]   key0_mask,
  input  logic         key0_last,

  input  logic         key1_valid,
  output logic         key1_ready,
  input  logic [255:0] key1_data,
  input  logic [7:0]   key1_mask,
  input  logic         key1_last,

  input  logic         key2_valid,
  output logic         key2_ready,
  input  logic [255:0] key2_data,
  input  logic [7:0]   key2_mask,
  input  logic         key2_last,

  input  logic         key3_valid,
  output logic         key3_ready,
  input  logic [255:0] key3_data,
  input  logic [7:0]   key3_mask,
  input  logic         key3_last,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,
  output logic [1:0]   res_slice,
  output logic         res_last,

  output logic         spill_valid,
  input  logic         spill_ready,
  output logic [63:0]  spill_data,
  output logic [1:0]   spill_slice,
  output logic         spill_last,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  input  logic         scan_en,
  input  logic         test_mode,
  // Chains 8 and 9 are stitched in layout
  // verilator lint_off UNUSEDSIGNAL
  input  logic [9:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [9:0]   scan_out
);

  // Resets
  logic core_rst_n;
  logic core_rst_n_fabric;
  logic fabric_rst_n_sync;
  logic fabric_rst_n;

  ucu_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  ucu_reset_sync u_core_reset_fabric (
    .clk       (hclk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_fabric)
  );

  ucu_sync u_fabric_reset_sync (
    .clk (clk),
    .d   (hresetn),
    .q   (fabric_rst_n_sync)
  );

  assign fabric_rst_n = test_mode ? hresetn : fabric_rst_n_sync;

  // Key ports as arrays
  logic [3:0]        key_valid;
  logic [3:0]        key_ready;
  logic [3:0][255:0] key_data;
  logic [3:0][7:0]   key_mask;
  logic [3:0]        key_last;

  assign key_valid = {key3_valid, key2_valid, key1_valid, key0_valid};
  assign key_data = {key3_data, key2_data, key1_data, key0_data};
  assign key_mask = {key3_mask, key2_mask, key1_mask, key0_mask};
  assign key_last = {key3_last, key2_last, key1_last, key0_last};
  assign key0_ready = key_ready[0];
  assign key1_ready = key_ready[1];
  assign key2_ready = key_ready[2];
  assign key3_ready = key_ready[3];

  // Slices with their staging buffers, spill queues and drain stages
  logic [3:0]         st_ready;
  logic [3:0]         st_saturated;
  logic [3:0]         head_valid;
  logic [3:0][63:0]   head_word;
  logic [3:0]         head_pop;
  logic [4:0]         chain_valid;
  // The east end of the chain has no source
  // verilator lint_off UNUSEDSIGNAL
  logic [4:0]         chain_ready;
  // verilator lint_on UNUSEDSIGNAL
  logic [4:0][130:0]  chain_beat;

  assign chain_valid[4] = 1'b0;
  assign chain_beat[4] = '0;

  for (genvar slice = 0; slice < 4; slice++) begin : gen_slice
    logic         in_valid;
    logic         in_ready;
    logic [264:0] in_vector;
    logic         sp_valid;
    logic         sp_ready;
    logic [63:0]  sp_data;
    logic         sp_last;
    logic         dr_valid;
    logic         dr_ready;
    logic [127:0] dr_data;
    logic         dr_last;

    // Nothing is staged while the slice is in reset or clearing its tables
    ucu_top_skid #(
      .WIDTH (265)
    ) u_staging (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .allow     (st_ready[slice]),
      .in_valid  (key_valid[slice]),
      .in_ready  (key_ready[slice]),
      .in_data   ({key_last[slice], key_mask[slice], key_data[slice]}),
      .out_valid (in_valid),
      .out_ready (in_ready),
      .out_data  (in_vector)
    );

    ucu_slice u_slice (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .in_valid     (in_valid),
      .in_ready     (in_ready),
      .in_data      (in_vector[255:0]),
      .in_mask      (in_vector[263:256]),
      .in_last      (in_vector[264]),
      .sp_valid     (sp_valid),
      .sp_ready     (sp_ready),
      .sp_data      (sp_data),
      .sp_last      (sp_last),
      .dr_valid     (dr_valid),
      .dr_ready     (dr_ready),
      .dr_data      (dr_data),
      .dr_last      (dr_last),
      .st_ready     (st_ready[slice]),
      .st_saturated (st_saturated[slice]),
      .scan_en      (scan_en),
      .scan_in      (scan_in[2*slice+1:2*slice]),
      .scan_out     (scan_out[2*slice+1:2*slice])
    );

    ucu_top_spill_queue u_spill_queue (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .sp_valid   (sp_valid),
      .sp_ready   (sp_ready),
      .sp_data    (sp_data),
      .sp_last    (sp_last),
      .head_valid (head_valid[slice]),
      .head_word  (head_word[slice]),
      .pop        (head_pop[slice])
    );

    ucu_top_drain_stage #(
      .SLICE (2'(slice))
    ) u_drain_stage (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .east_valid (chain_valid[slice+1]),
      .east_ready (chain_ready[slice+1]),
      .east_beat  (chain_beat[slice+1]),
      .own_valid  (dr_valid),
      .own_ready  (dr_ready),
      .own_data   (dr_data),
      .own_last   (dr_last),
      .out_valid  (chain_valid[slice]),
      .out_ready  (chain_ready[slice]),
      .out_beat   (chain_beat[slice])
    );
  end

  // Result bus from the west end of the drain chain
  assign res_valid = chain_valid[0];
  assign chain_ready[0] = res_ready;
  assign res_slice = chain_beat[0][130:129];
  assign res_last = chain_beat[0][128];
  assign res_data = chain_beat[0][127:0];

  // Spill read arbiter and spill-out path
  logic        spill_path_valid;
  logic        spill_path_ready;
  logic [65:0] spill_path_beat;
  logic [65:0] spill_beat;

  ucu_top_spill_arbiter u_spill_arbiter (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .head_valid (head_valid),
    .head_word  (head_word),
    .pop        (head_pop),
    .out_valid  (spill_path_valid),
    .out_ready  (spill_path_ready),
    .out_beat   (spill_path_beat)
  );

  ucu_top_skid #(
    .WIDTH (66)
  ) u_spill_port (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .allow     (1'b1),
    .in_valid  (spill_path_valid),
    .in_ready  (spill_path_ready),
    .in_data   (spill_path_beat),
    .out_valid (spill_valid),
    .out_ready (spill_ready),
    .out_data  (spill_beat)
  );

  // Spill words have bit 63 clear, the end marker is all zero
  assign spill_slice = spill_beat[65:64];
  assign spill_last = spill_beat[63];
  assign spill_data = {1'b0, spill_beat[62:0]};

  // Statistics and the register port
  logic        core_ready;
  logic        request;
  logic        request_write;
  logic [4:0]  request_index;
  logic [1:0]  request_command;
  logic        acknowledge;
  logic [31:0] snapshot;

  ucu_top_stats u_stats (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .fabric_rst_n    (fabric_rst_n),
    .scan_en         (scan_en),
    .vector_accept   (key_valid & key_ready),
    .vector_mask     (key_mask),
    .spill_valid     (spill_valid),
    .spill_ready     (spill_ready),
    .spill_last      (spill_last),
    .spill_slice     (spill_slice),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_last        (res_last),
    .res_slice       (res_slice),
    .st_ready        (st_ready),
    .st_saturated    (st_saturated),
    .core_ready      (core_ready),
    .request         (request),
    .request_write   (request_write),
    .request_index   (request_index),
    .request_command (request_command),
    .acknowledge     (acknowledge),
    .snapshot        (snapshot)
  );

  ucu_top_regs u_regs (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .core_rst_n      (core_rst_n_fabric),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .core_ready      (core_ready),
    .request         (request),
    .request_write   (request_write),
    .request_index   (request_index),
    .request_command (request_command),
    .acknowledge     (acknowledge),
    .snapshot        (snapshot)
  );

  // Own chains, tied off until stitching
  assign scan_out[9:8] = 2'b00;

endmodule
