// Table bank: crossbar register, table read and update
//
// The crossbar register at the bank takes the slot that the router picked. T0
// reads the entry and compares its index with the update in T1, so T1 selects
// the read data or the entry it wrote itself in the cycle before. T1 adds on a
// match, takes the key into an empty entry, and sends the update to the spill
// queue when a different key owns the entry. The table write is at the end of T1.
module ucu_bank
  import ucu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Router output
  input  logic [LANES-1:0]              select,
  input  logic [LANES-1:0][KEY_W-1:0]   slot_key,
  input  logic [UPDATE_W-1:0]           first_count,
  input  logic [SLOT_COUNTS_W-1:RUN_W]  slot_counts,
  input  logic [LANES-1:0][INDEX_W-1:0] slot_index,
  input  logic [7:0]                    stamp,
  input  logic [7:0]                    first_stamp,

  // Sequencer access
  input  logic                          sequencer_owns,
  input  logic                          sequencer_read,
  input  logic [INDEX_W-1:0]            sequencer_read_index,
  input  logic                          sequencer_write,
  input  logic [INDEX_W-1:0]            sequencer_write_index,
  output logic [ENTRY_W-1:0]            read_data,

  output logic                          crossbar_valid,
  output logic                          update_valid,
  output logic [7:0]                    update_stamp,
  output logic                          spill_push,
  output logic [KEY_W+UPDATE_W-1:0]     spill_data,
  output logic                          saturated
);

  // Crossbar
  logic [LANES-2:1][RUN_W-1:0] slot_count;

  for (genvar slot = 1; slot < LANES - 1; slot++) begin : g_count
    assign slot_count[slot] = RUN_W'(slot_counts[slot_count_offset(slot) +: slot_count_width(slot)]);
  end

  logic                  crossbar_valid_next;
  logic [KEY_W-1:0]      crossbar_key_next;
  logic [UPDATE_W-1:0]   crossbar_count_next;
  logic [INDEX_W-1:0]    crossbar_index_next;
  logic [7:0]            crossbar_stamp_next;

  logic [KEY_W-1:0]      crossbar_key;
  logic [UPDATE_W-1:0]   crossbar_count;
  logic [INDEX_W-1:0]    crossbar_index;
  logic [7:0]            crossbar_stamp;

  always_comb begin
    crossbar_valid_next = |select;
    crossbar_key_next = '0;
    crossbar_index_next = '0;
    crossbar_count_next = select[0] ? first_count : '0;
    crossbar_stamp_next = select[0] ? first_stamp : stamp;
    for (int slot = 0; slot < LANES; slot++) begin
      if (select[slot]) begin
        crossbar_key_next = crossbar_key_next | slot_key[slot];
        crossbar_index_next = crossbar_index_next | slot_index[slot];
      end
    end
    for (int slot = 1; slot < LANES - 1; slot++) begin
      if (select[slot]) begin
        crossbar_count_next = crossbar_count_next | UPDATE_W'(slot_count[slot]);
      end
    end
    if (select[LANES-1]) begin
      crossbar_count_next = crossbar_count_next | UPDATE_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crossbar_valid <= 1'b0;
    end else begin
      crossbar_valid <= crossbar_valid_next;
    end
    crossbar_key <= crossbar_key_next;
    crossbar_count <= crossbar_count_next;
    crossbar_index <= crossbar_index_next;
    crossbar_stamp <= crossbar_stamp_next;
  end

  // T0
  logic                  same_index;
  logic [KEY_W-1:0]      update_key;
  logic [UPDATE_W-1:0]   update_count;
  logic [INDEX_W-1:0]    update_index;
  logic [ENTRY_W-2:0]    forward_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= crossbar_valid;
    end
    same_index <= crossbar_valid && update_valid && crossbar_index == update_index;
    update_key <= crossbar_key;
    update_count <= crossbar_count;
    update_index <= crossbar_index;
    update_stamp <= crossbar_stamp;
  end

  // T1
  logic [ENTRY_W-1:0]    entry;
  logic [CNT_W-1:0]      entry_count;
  logic [KEY_W-1:0]      entry_key;
  logic                  collision;
  logic [CNT_W:0]        sum;
  logic [CNT_W-1:0]      new_count;
  logic [ENTRY_W-1:0]    new_entry;
  logic                  table_write;

  // An entry is only ever invalid after a clear, which leaves its count at zero, so
  // the sum needs no valid gate. The write data does not wait for the key compare,
  // because a collision only drops the write enable.
  assign entry = same_index ? {1'b1, forward_entry} : read_data;
  assign entry_count = entry[KEY_W +: CNT_W];
  assign entry_key = entry[KEY_W-1:0];

  assign collision = entry[ENTRY_W-1] && entry_key != update_key;
  assign sum = (CNT_W+1)'(entry_count) + (CNT_W+1)'(update_count);
  assign new_count = sum[CNT_W] ? {CNT_W{1'b1}} : sum[CNT_W-1:0];
  assign new_entry = {1'b1, new_count, update_key};
  assign table_write = update_valid && !collision;

  assign spill_push = update_valid && collision;
  assign spill_data = {update_count, update_key};
  assign saturated = table_write && sum[CNT_W];

  // The entry as it stands after this update, always valid
  always_ff @(posedge clk) begin
    forward_entry <= collision ? entry[ENTRY_W-2:0] : new_entry[ENTRY_W-2:0];
  end

  // Table
  ucu_table_ram u_table (
    .clk           (clk),
    .read_enable   (crossbar_valid || sequencer_read),
    .read_address  (sequencer_owns ? sequencer_read_index : crossbar_index),
    .read_data     (read_data),
    .write_enable  (sequencer_owns ? sequencer_write : table_write),
    .write_address (sequencer_owns ? sequencer_write_index : update_index),
    .write_data    (sequencer_owns ? '0 : new_entry)
  );

endmodule
