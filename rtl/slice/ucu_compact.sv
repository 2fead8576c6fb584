// Run compaction
//
// A prefix sum of the run heads gives every real run its slot, so slot r holds
// the first key of run r and the run's length. Runs of masked lanes are dropped.
// We also keep the last run apart for the merge stage, and the largest number of
// runs that land on one bank, with and without the last run, as thermometer codes.
module ucu_compact
  import ucu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          stage_enable,

  input  logic                          in_valid,
  input  logic                          in_last,
  input  logic [7:0]                    in_stamp,
  input  logic [LANES-1:0][LANE_W-1:0]  in_lanes,
  input  logic [LANES-1:0]              in_head,
  input  logic [LANES-1:0][BANK_W-1:0]  in_bank,
  input  logic [LANES-1:0][INDEX_W-1:0] in_index,

  output logic                          out_valid,
  output logic                          out_last,
  output logic [7:0]                    out_stamp,
  output logic [LANES-1:0]              out_slot_valid,
  output logic [LANES-1:0][KEY_W-1:0]   out_slot_key,
  output logic [SLOT_COUNTS_W-1:0]      out_slot_counts,
  output logic [LANES-1:0][BANK_W-1:0]  out_slot_bank,
  output logic [LANES-1:0][INDEX_W-1:0] out_slot_index,
  output logic [KEY_W-1:0]              out_last_key,
  output logic [RUN_W-1:0]              out_last_count,
  output logic [LANES:2]                out_passes_all,
  output logic [LANES-1:2]              out_passes_without_last
);

  logic stage_clk;

  ucu_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  logic [LANES-1:0]              run_head;
  logic [LANES-1:0]              last_head;
  logic [LANES-1:0][SLOT_W:0]    rank;
  logic [SLOT_W:0]               runs;
  logic [LANES-1:0][RUN_W-1:0]   length;

  logic [LANES-1:0]              slot_valid;
  logic [LANES-1:0][KEY_W-1:0]   slot_key;
  logic [LANES-2:0][RUN_W-1:0]   slot_count;
  logic [LANES-1:0][BANK_W-1:0]  slot_bank;
  logic [LANES-1:0][INDEX_W-1:0] slot_index;
  logic [KEY_W-1:0]              last_key;
  logic [RUN_W-1:0]              last_count;

  logic [BANKS-1:0][RUN_W-1:0]   bank_runs;
  logic [BANKS-1:0][RUN_W-1:0]   bank_runs_without_last;
  logic [LANES:2]                passes_all;
  logic [LANES-1:2]              passes_without_last;

  // Real run heads and their ranks
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      run_head[lane] = in_head[lane] && !in_lanes[lane][KEY_W];
    end

    runs = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      rank[lane] = runs;
      runs = runs + (SLOT_W+1)'(run_head[lane]);
    end

    for (int lane = 0; lane < LANES; lane++) begin
      last_head[lane] = run_head[lane];
      for (int later = lane + 1; later < LANES; later++) begin
        last_head[lane] = last_head[lane] && !run_head[later];
      end
    end
  end

  // Run lengths up to the next head
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic open;
      length[lane] = RUN_W'(1);
      open = 1'b1;
      for (int later = lane + 1; later < LANES; later++) begin
        open = open && !in_head[later];
        length[lane] = length[lane] + RUN_W'(open);
      end
    end
  end

  // Slot selection
  always_comb begin
    for (int slot = 0; slot < LANES; slot++) begin
      slot_valid[slot] = runs > (SLOT_W+1)'(slot);
      slot_key[slot] = '0;
      slot_bank[slot] = '0;
      slot_index[slot] = '0;
      for (int lane = slot; lane < LANES; lane++) begin
        if (run_head[lane] && rank[lane] == (SLOT_W+1)'(slot)) begin
          slot_key[slot] = slot_key[slot] | in_lanes[lane][KEY_W-1:0];
          slot_bank[slot] = slot_bank[slot] | in_bank[lane];
          slot_index[slot] = slot_index[slot] | in_index[lane];
        end
      end
    end

    for (int slot = 0; slot < LANES - 1; slot++) begin
      slot_count[slot] = '0;
      for (int lane = slot; lane < LANES; lane++) begin
        if (run_head[lane] && rank[lane] == (SLOT_W+1)'(slot)) begin
          slot_count[slot] = slot_count[slot] | length[lane];
        end
      end
    end

    last_key = '0;
    last_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (last_head[lane]) begin
        last_key = last_key | in_lanes[lane][KEY_W-1:0];
        last_count = last_count | length[lane];
      end
    end
  end

  // Runs per bank, so the router knows its pass count a cycle early
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_runs[bank] = '0;
      bank_runs_without_last[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (in_bank[lane] == BANK_W'(bank)) begin
          bank_runs[bank] = bank_runs[bank] + RUN_W'(run_head[lane]);
          bank_runs_without_last[bank] = bank_runs_without_last[bank] + RUN_W'(run_head[lane] && !last_head[lane]);
        end
      end
    end

    for (int passes = 2; passes <= LANES; passes++) begin
      passes_all[passes] = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        passes_all[passes] = passes_all[passes] || bank_runs[bank] >= RUN_W'(passes);
      end
    end
    // Without the last run no bank can take all eight
    for (int passes = 2; passes < LANES; passes++) begin
      passes_without_last[passes] = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        passes_without_last[passes] = passes_without_last[passes] || bank_runs_without_last[bank] >= RUN_W'(passes);
      end
    end
  end

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
    out_last <= in_last;
    out_stamp <= in_stamp;
    out_slot_valid <= slot_valid;
    out_slot_key <= slot_key;
    out_slot_bank <= slot_bank;
    out_slot_index <= slot_index;
    out_last_key <= last_key;
    out_last_count <= last_count;
    out_passes_all <= passes_all;
    out_passes_without_last <= passes_without_last;
  end

  // Run lengths packed to the widths each slot can reach; the last slot always holds one key
  for (genvar slot = 0; slot < LANES - 1; slot++) begin : g_count
    always_ff @(posedge stage_clk) begin
      out_slot_counts[slot_count_offset(slot) +: slot_count_width(slot)] <= slot_count[slot][slot_count_width(slot)-1:0];
    end
  end

endmodule
