// Spill buffer queue of one slice
//
// Spill words wait in a single-port 256-word SRAM between two flop buffers.
// While the SRAM is empty, a word goes straight from the input buffer to the
// output buffer, so one slice can spill every cycle without touching the SRAM.
// Once words are stored, reads take the port whenever the output buffer has
// room and writes take it otherwise, so the SRAM drains at one word a cycle.
// Bit 63 of a stored word is the end marker flag, since spill words have it clear.
module ucu_top_spill_queue
  import ucu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        sp_valid,
  output logic        sp_ready,
  // A spill word's count is one update's, so its bits above UPDATE_W are 0
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] sp_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        sp_last,

  output logic        head_valid,
  output logic [63:0] head_word,
  input  logic        pop
);

  // Room for the head, the read in flight and one more read started every cycle
  localparam int OUT_DEPTH = 3;

  // Input buffer
  // It holds only the bits that a spill word can set. The slice drives the
  // others from constants, so flops for them would have no timing path.
  localparam int SHORT_W = 1 + UPDATE_W + KEY_W;

  logic               incoming_valid;
  logic               incoming_ready;
  logic [SHORT_W-1:0] incoming_short;
  logic [63:0]        incoming_word;

  ucu_top_skid #(
    .WIDTH (SHORT_W)
  ) u_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .allow     (1'b1),
    .in_valid  (sp_valid),
    .in_ready  (sp_ready),
    .in_data   ({sp_last, sp_data[UPDATE_W+KEY_W-1:0]}),
    .out_valid (incoming_valid),
    .out_ready (incoming_ready),
    .out_data  (incoming_short)
  );

  assign incoming_word = {incoming_short[SHORT_W-1], (63 - UPDATE_W - KEY_W)'(0), incoming_short[SHORT_W-2:0]};

  // Port schedule
  logic [8:0] fill;
  logic [7:0] write_address;
  logic [7:0] read_address;
  logic       in_flight;
  logic [1:0] out_count;

  logic ram_empty;
  logic ram_full;
  logic room;
  logic do_read;
  logic do_write;
  logic do_bypass;

  assign ram_empty = fill == 9'd0;
  assign ram_full = fill[8];
  assign room = 3'(out_count) + 3'(in_flight) < 3'(OUT_DEPTH);
  assign do_read = !ram_empty && room;
  assign do_bypass = incoming_valid && ram_empty && !in_flight && room;
  assign do_write = incoming_valid && !ram_full && !room;
  assign incoming_ready = do_bypass || do_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 9'd0;
      write_address <= 8'd0;
      read_address <= 8'd0;
      in_flight <= 1'b0;
    end else begin
      in_flight <= do_read;
      if (do_write) begin
        fill <= fill + 9'd1;
        write_address <= write_address + 8'd1;
      end else if (do_read) begin
        fill <= fill - 9'd1;
        read_address <= read_address + 8'd1;
      end
    end
  end

  // Storage
  logic [63:0] ram_word;

  ucu_spill_ram u_ram (
    .clk        (clk),
    .enable     (rst_n && (do_read || do_write)),
    .write      (do_write),
    .address    (do_write ? write_address : read_address),
    .write_data (incoming_word),
    .read_data  (ram_word)
  );

  // Output buffer, a ring of three entries. A pop only moves the read pointer,
  // so the arbiter's grant reaches no data register.
  logic        arrive;
  logic [63:0] arrive_word;
  logic [1:0]  out_write;
  logic [1:0]  out_read;

  logic [OUT_DEPTH-1:0][63:0] out_word;

  assign arrive = in_flight || do_bypass;
  assign arrive_word = in_flight ? ram_word : incoming_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count <= 2'd0;
      out_write <= 2'd0;
      out_read <= 2'd0;
    end else begin
      out_count <= out_count + 2'(arrive) - 2'(pop);
      if (arrive) begin
        out_write <= out_write == 2'(OUT_DEPTH - 1) ? 2'd0 : out_write + 2'd1;
      end
      if (pop) begin
        out_read <= out_read == 2'(OUT_DEPTH - 1) ? 2'd0 : out_read + 2'd1;
      end
    end
  end

  for (genvar entry = 0; entry < OUT_DEPTH; entry++) begin : gen_out
    logic        entry_clk;
    logic [63:0] word;

    ucu_clock_gate u_gate (
      .clk         (clk),
      .enable      ((arrive && out_write == 2'(entry)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= arrive_word;
    end

    assign out_word[entry] = word;
  end

  assign head_valid = out_count != 2'd0;

  always_comb begin
    head_word = out_word[0];
    for (int entry = 1; entry < OUT_DEPTH; entry++) begin
      if (out_read == 2'(entry)) begin
        head_word = out_word[entry];
      end
    end
  end

endmodule
