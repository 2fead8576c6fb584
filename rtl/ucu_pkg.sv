// Pointer-UCU sizes, entry formats and key hash
package ucu_pkg;

  parameter int BANKS = 8;
  parameter int ENTRIES = 128;
  parameter int LANES = 8;
  parameter int KEY_W = 32;
  parameter int CNT_W = 31;
  parameter int SPILL_DEPTH = 5;

  // Derived widths
  parameter int BANK_W = $clog2(BANKS);
  parameter int INDEX_W = $clog2(ENTRIES);
  parameter int LANE_W = KEY_W + 1;
  parameter int SLOT_W = $clog2(LANES);
  parameter int ENTRY_W = 1 + CNT_W + KEY_W;

  // One update counts a run of at most LANES keys plus a carried run of at most LANES keys
  parameter int RUN_W = $clog2(LANES + 1);
  parameter int UPDATE_W = $clog2(2 * LANES + 1);
  parameter int QUEUE_COUNT_W = $clog2(SPILL_DEPTH + 1);

  // Slot s holds a run of at most LANES - s keys, and the last slot's run is one key
  function automatic int slot_count_width(input int slot);
    slot_count_width = $clog2(LANES - slot + 1);
  endfunction

  function automatic int slot_count_offset(input int slot);
    slot_count_offset = 0;
    for (int lower = 0; lower < slot; lower++) begin
      slot_count_offset += slot_count_width(lower);
    end
  endfunction

  parameter int SLOT_COUNTS_W = slot_count_offset(LANES - 1);

  function automatic logic [15:0] key_hash(input logic [KEY_W-1:0] key);
    key_hash = key[15:0] ^ key[31:16];
  endfunction

  function automatic logic [BANK_W-1:0] key_bank(input logic [KEY_W-1:0] key);
    key_bank = BANK_W'(10'(key_hash(key)) % 10'(BANKS));
  endfunction

  function automatic logic [INDEX_W-1:0] key_index(input logic [KEY_W-1:0] key);
    key_index = INDEX_W'(key_hash(key) >> 3);
  endfunction

endpackage
