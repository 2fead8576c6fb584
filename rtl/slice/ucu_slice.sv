// Pointer-UCU slice
//
// The slice sorts each vector of eight keys, counts the runs of equal keys and
// adds every unique key's count into its hashed entry of one of the table banks.
// A key that meets a different resident key leaves through the spill port, and
// the tables are drained to the drain port at the end of every stream.
module ucu_slice
  import ucu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [LANES*KEY_W-1:0]  in_data,
  input  logic [LANES-1:0]        in_mask,
  input  logic                    in_last,

  output logic                    sp_valid,
  input  logic                    sp_ready,
  output logic [63:0]             sp_data,
  output logic                    sp_last,

  output logic                    dr_valid,
  input  logic                    dr_ready,
  output logic [127:0]            dr_data,
  output logic                    dr_last,

  output logic                    st_ready,
  output logic                    st_saturated,

  input  logic                    scan_en,
  input  logic [1:0]              scan_in,
  output logic [1:0]              scan_out
);

  // Longest time from the input handshake to the table write without contention
  localparam int LATENCY_LIMIT = 18;

  logic hold;
  logic stage_enable;

  assign stage_enable = !hold || !rst_n;

  // Assertions hold once the reset has acted. The flag's start value only
  // matters in simulation, where registers may start at random.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Cycle counts for the latency check, one of them frozen while the pipeline is held
  logic [7:0] cycle_count;
  logic [7:0] free_count;
  logic [7:0] held_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= '0;
      free_count <= '0;
    end else begin
      cycle_count <= cycle_count + 8'd1;
      if (!hold) begin
        free_count <= free_count + 8'd1;
      end
    end
  end

  assign held_cycles = cycle_count - free_count;

  // Input skid buffer
  logic                         input_open;
  logic                         accept_last;
  logic                         input_valid;
  logic                         input_last;
  logic [7:0]                   input_stamp;
  logic [LANES-1:0][LANE_W-1:0] input_lanes;

  ucu_slice_input u_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .in_mask     (in_mask),
    .in_last     (in_last),
    .in_stamp    (free_count),
    .input_open  (input_open),
    .hold        (hold),
    .accept_last (accept_last),
    .out_valid   (input_valid),
    .out_last    (input_last),
    .out_stamp   (input_stamp),
    .out_lanes   (input_lanes)
  );

  // Sort
  logic                         sorted_valid;
  logic                         sorted_last;
  logic [7:0]                   sorted_stamp;
  logic [LANES-1:0][LANE_W-1:0] sorted_lanes;

  ucu_sort u_sort (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .stage_enable (stage_enable),
    .in_valid     (input_valid),
    .in_last      (input_last),
    .in_stamp     (input_stamp),
    .in_lanes     (input_lanes),
    .out_valid    (sorted_valid),
    .out_last     (sorted_last),
    .out_stamp    (sorted_stamp),
    .out_lanes    (sorted_lanes)
  );

  // Run heads and hash
  logic                          hashed_valid;
  logic                          hashed_last;
  logic [7:0]                    hashed_stamp;
  logic [LANES-1:0][LANE_W-1:0]  hashed_lanes;
  logic [LANES-1:0]              hashed_head;
  logic [LANES-1:0][BANK_W-1:0]  hashed_bank;
  logic [LANES-1:0][INDEX_W-1:0] hashed_index;

  ucu_run_hash u_run_hash (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .stage_enable (stage_enable),
    .in_valid     (sorted_valid),
    .in_last      (sorted_last),
    .in_stamp     (sorted_stamp),
    .in_lanes     (sorted_lanes),
    .out_valid    (hashed_valid),
    .out_last     (hashed_last),
    .out_stamp    (hashed_stamp),
    .out_lanes    (hashed_lanes),
    .out_head     (hashed_head),
    .out_bank     (hashed_bank),
    .out_index    (hashed_index)
  );

  // Compaction
  logic                          compact_valid;
  logic                          compact_last;
  logic [7:0]                    compact_stamp;
  logic [LANES-1:0]              compact_slot_valid;
  logic [LANES-1:0][KEY_W-1:0]   compact_slot_key;
  logic [SLOT_COUNTS_W-1:0]      compact_slot_counts;
  logic [LANES-1:0][BANK_W-1:0]  compact_slot_bank;
  logic [LANES-1:0][INDEX_W-1:0] compact_slot_index;
  logic [KEY_W-1:0]              compact_last_key;
  logic [RUN_W-1:0]              compact_last_count;
  logic [LANES:2]                compact_passes_all;
  logic [LANES-1:2]              compact_passes_without_last;

  ucu_compact u_compact (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .stage_enable            (stage_enable),
    .in_valid                (hashed_valid),
    .in_last                 (hashed_last),
    .in_stamp                (hashed_stamp),
    .in_lanes                (hashed_lanes),
    .in_head                 (hashed_head),
    .in_bank                 (hashed_bank),
    .in_index                (hashed_index),
    .out_valid               (compact_valid),
    .out_last                (compact_last),
    .out_stamp               (compact_stamp),
    .out_slot_valid          (compact_slot_valid),
    .out_slot_key            (compact_slot_key),
    .out_slot_counts         (compact_slot_counts),
    .out_slot_bank           (compact_slot_bank),
    .out_slot_index          (compact_slot_index),
    .out_last_key            (compact_last_key),
    .out_last_count          (compact_last_count),
    .out_passes_all          (compact_passes_all),
    .out_passes_without_last (compact_passes_without_last)
  );

  // Merge
  logic                          next_valid;
  logic [LANES-1:0]              next_slot_valid;
  logic [LANES:2]                next_passes;
  logic                          merged_valid;
  logic                          merged_last;
  logic [7:0]                    merged_stamp;
  logic [7:0]                    merged_first_stamp;
  logic [LANES-1:0][KEY_W-1:0]   merged_slot_key;
  logic [UPDATE_W-1:0]           merged_first_count;
  logic [SLOT_COUNTS_W-1:RUN_W]  merged_slot_counts;
  logic [LANES-1:0][BANK_W-1:0]  merged_slot_bank;
  logic [LANES-1:0][INDEX_W-1:0] merged_slot_index;

  ucu_merge u_merge (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .stage_enable           (stage_enable),
    .in_valid               (compact_valid),
    .in_last                (compact_last),
    .in_stamp               (compact_stamp),
    .in_slot_valid          (compact_slot_valid),
    .in_slot_key            (compact_slot_key),
    .in_slot_counts         (compact_slot_counts),
    .in_slot_bank           (compact_slot_bank),
    .in_slot_index          (compact_slot_index),
    .in_last_key            (compact_last_key),
    .in_last_count          (compact_last_count),
    .in_passes_all          (compact_passes_all),
    .in_passes_without_last (compact_passes_without_last),
    .behind_valid           (hashed_valid),
    .behind_first_lane      (hashed_lanes[0]),
    .next_valid             (next_valid),
    .next_slot_valid        (next_slot_valid),
    .next_passes            (next_passes),
    .out_valid              (merged_valid),
    .out_last               (merged_last),
    .out_stamp              (merged_stamp),
    .out_first_stamp        (merged_first_stamp),
    .out_slot_key           (merged_slot_key),
    .out_first_count        (merged_first_count),
    .out_slot_counts        (merged_slot_counts),
    .out_slot_bank          (merged_slot_bank),
    .out_slot_index         (merged_slot_index)
  );

  // Router
  logic                                final_last;
  logic [BANKS-1:0][LANES-1:0]         route_select;
  logic [LANES-1:0][KEY_W-1:0]         route_slot_key;
  logic [UPDATE_W-1:0]                 route_first_count;
  logic [SLOT_COUNTS_W-1:RUN_W]        route_slot_counts;
  logic [LANES-1:0][INDEX_W-1:0]       route_slot_index;
  logic [7:0]                          route_stamp;
  logic [7:0]                          route_first_stamp;
  logic [BANKS-1:0]                    crossbar_valid;
  logic [BANKS-1:0]                    update_valid;
  logic [BANKS-1:0][7:0]               update_stamp;
  logic [BANKS-1:0][QUEUE_COUNT_W-1:0] queue_count;

  ucu_router u_router (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .in_valid        (merged_valid),
    .in_last         (merged_last),
    .in_stamp        (merged_stamp),
    .in_first_stamp  (merged_first_stamp),
    .in_slot_key     (merged_slot_key),
    .in_first_count  (merged_first_count),
    .in_slot_counts  (merged_slot_counts),
    .in_slot_bank    (merged_slot_bank),
    .in_slot_index   (merged_slot_index),
    .next_valid      (next_valid),
    .next_slot_valid (next_slot_valid),
    .next_passes     (next_passes),
    .crossbar_valid  (crossbar_valid),
    .update_valid    (update_valid),
    .queue_count     (queue_count),
    .held_cycles     (held_cycles),
    .hold            (hold),
    .final_last      (final_last),
    .out_select      (route_select),
    .out_slot_key    (route_slot_key),
    .out_first_count (route_first_count),
    .out_slot_counts (route_slot_counts),
    .out_slot_index  (route_slot_index),
    .out_stamp       (route_stamp),
    .out_first_stamp (route_first_stamp)
  );

  // Sequencer
  logic                          sequencer_owns;
  logic                          sequencer_read;
  logic [INDEX_W-1:0]            sequencer_read_index;
  logic                          sequencer_write;
  logic [INDEX_W-1:0]            sequencer_write_index;
  logic [BANKS-1:0][ENTRY_W-1:0] bank_read_data;
  logic                          marker_request;
  logic                          marker_sent;

  ucu_sequencer u_sequencer (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .accept_last           (accept_last),
    .final_last            (final_last),
    .input_open            (input_open),
    .st_ready              (st_ready),
    .sequencer_owns        (sequencer_owns),
    .sequencer_read        (sequencer_read),
    .sequencer_read_index  (sequencer_read_index),
    .sequencer_write       (sequencer_write),
    .sequencer_write_index (sequencer_write_index),
    .read_data             (bank_read_data),
    .marker_request        (marker_request),
    .marker_sent           (marker_sent),
    .dr_valid              (dr_valid),
    .dr_ready              (dr_ready),
    .dr_data               (dr_data),
    .dr_last               (dr_last)
  );

  // Banks and spill queues
  logic [BANKS-1:0]                      spill_push;
  logic [BANKS-1:0][KEY_W+UPDATE_W-1:0]  spill_data;
  logic [BANKS-1:0][KEY_W+UPDATE_W-1:0]  queue_head;
  logic [BANKS-1:0]                      queue_pop;
  logic [BANKS-1:0]                      saturated;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    ucu_bank u_bank (
      .clk                   (clk),
      .rst_n                 (rst_n),
      .select                (route_select[bank]),
      .slot_key              (route_slot_key),
      .first_count           (route_first_count),
      .slot_counts           (route_slot_counts),
      .slot_index            (route_slot_index),
      .stamp                 (route_stamp),
      .first_stamp           (route_first_stamp),
      .sequencer_owns        (sequencer_owns),
      .sequencer_read        (sequencer_read),
      .sequencer_read_index  (sequencer_read_index),
      .sequencer_write       (sequencer_write),
      .sequencer_write_index (sequencer_write_index),
      .read_data             (bank_read_data[bank]),
      .crossbar_valid        (crossbar_valid[bank]),
      .update_valid          (update_valid[bank]),
      .update_stamp          (update_stamp[bank]),
      .spill_push            (spill_push[bank]),
      .spill_data            (spill_data[bank]),
      .saturated             (saturated[bank])
    );

    ucu_spill_queue u_spill_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (spill_push[bank]),
      .push_data (spill_data[bank]),
      .pop       (queue_pop[bank]),
      .head_data (queue_head[bank]),
      .count     (queue_count[bank])
    );

    // Latency of every update that reaches T1
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      update_valid[bank] |-> 8'(cycle_count - update_stamp[bank]) <= 8'(LATENCY_LIMIT))
      else $error("update latency above %0d cycles", LATENCY_LIMIT);
  end

  // Spill output
  ucu_spill_merge u_spill_merge (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .queue_count    (queue_count),
    .queue_head     (queue_head),
    .queue_pop      (queue_pop),
    .marker_request (marker_request),
    .marker_sent    (marker_sent),
    .sp_valid       (sp_valid),
    .sp_ready       (sp_ready),
    .sp_data        (sp_data),
    .sp_last        (sp_last)
  );

  // Status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_saturated <= 1'b0;
    end else begin
      st_saturated <= |saturated;
    end
  end

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
