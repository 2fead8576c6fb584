// Bank router and pipeline hold
//
// Every pass picks, for each bank, the lowest pending slot that maps to it, and
// repeats while slots remain. The hold register stops the sort-to-router stages
// one cycle ahead, from the pass count that the merge stage hands over and from
// the room left in the spill queues, counting every operation in flight as a
// spill. A vector with no real key still takes one pass.
module ucu_router
  import ucu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // Vector in the router
  input  logic                                 in_valid,
  input  logic                                 in_last,
  input  logic [7:0]                           in_stamp,
  input  logic [7:0]                           in_first_stamp,
  input  logic [LANES-1:0][KEY_W-1:0]          in_slot_key,
  input  logic [UPDATE_W-1:0]                  in_first_count,
  input  logic [SLOT_COUNTS_W-1:RUN_W]         in_slot_counts,
  input  logic [LANES-1:0][BANK_W-1:0]         in_slot_bank,
  input  logic [LANES-1:0][INDEX_W-1:0]        in_slot_index,

  // Vector in the merge stage
  input  logic                                 next_valid,
  input  logic [LANES-1:0]                     next_slot_valid,
  input  logic [LANES:2]                       next_passes,

  // Operations in flight and spill queue fill
  input  logic [BANKS-1:0]                     crossbar_valid,
  input  logic [BANKS-1:0]                     update_valid,
  input  logic [BANKS-1:0][QUEUE_COUNT_W-1:0]  queue_count,
  input  logic [7:0]                           held_cycles,

  output logic                                 hold,
  output logic                                 final_last,

  output logic [BANKS-1:0][LANES-1:0]          out_select,
  output logic [LANES-1:0][KEY_W-1:0]          out_slot_key,
  output logic [UPDATE_W-1:0]                  out_first_count,
  output logic [SLOT_COUNTS_W-1:RUN_W]         out_slot_counts,
  output logic [LANES-1:0][INDEX_W-1:0]        out_slot_index,
  output logic [7:0]                           out_stamp,
  output logic [7:0]                           out_first_stamp
);

  logic                      stall;
  logic [LANES-1:0]          pending;
  logic [LANES:2]            passes;

  logic                      issue;
  logic [LANES-1:0]          pick;
  logic [BANKS-1:0][LANES-1:0] select;
  logic [BANKS-1:0]          bank_issue;
  logic [BANKS-1:0]          bank_full;
  logic                      stall_next;
  logic                      hold_next;
  logic                      leave;

  logic copy_clk;

  // Picks of this pass
  assign issue = in_valid && !stall;

  always_comb begin
    for (int slot = 0; slot < LANES; slot++) begin
      logic taken;
      taken = 1'b0;
      for (int lower = 0; lower < slot; lower++) begin
        taken = taken || (pending[lower] && in_slot_bank[lower] == in_slot_bank[slot]);
      end
      pick[slot] = issue && pending[slot] && !taken;
    end

    for (int bank = 0; bank < BANKS; bank++) begin
      for (int slot = 0; slot < LANES; slot++) begin
        select[bank][slot] = pick[slot] && in_slot_bank[slot] == BANK_W'(bank);
      end
      bank_issue[bank] = |select[bank];
    end
  end

  // Room check, as if every operation in flight and this one spilled
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [QUEUE_COUNT_W:0] worst;
      worst = (QUEUE_COUNT_W+1)'(queue_count[bank])
            + (QUEUE_COUNT_W+1)'(|out_select[bank])
            + (QUEUE_COUNT_W+1)'(crossbar_valid[bank])
            + (QUEUE_COUNT_W+1)'(update_valid[bank])
            + (QUEUE_COUNT_W+1)'(bank_issue[bank]);
      bank_full[bank] = worst >= (QUEUE_COUNT_W+1)'(SPILL_DEPTH);
    end
  end

  assign stall_next = |bank_full;

  // Hold for the next cycle
  assign leave = in_valid && !hold;

  always_comb begin
    if (!hold) begin
      hold_next = stall_next || (next_valid && next_passes[2]);
    end else if (issue) begin
      hold_next = stall_next || passes[3];
    end else begin
      hold_next = stall_next || (in_valid && passes[2]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
      stall <= 1'b0;
      pending <= '0;
      passes <= '0;
      out_select <= '0;
      final_last <= 1'b0;
    end else begin
      hold <= hold_next;
      stall <= stall_next;
      if (!hold) begin
        pending <= next_slot_valid;
        passes <= next_passes;
      end else if (issue) begin
        pending <= pending & ~pick;
        passes <= {1'b0, passes[LANES:3]};
      end
      out_select <= select;
      final_last <= leave && in_last;
    end
  end

  // Slot data for the crossbar
  ucu_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (issue || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    out_slot_key <= in_slot_key;
    out_first_count <= in_first_count;
    out_slot_counts <= in_slot_counts;
    out_slot_index <= in_slot_index;
    out_stamp <= in_stamp + held_cycles;
    out_first_stamp <= in_first_stamp + held_cycles;
  end

  // Assertions hold once the reset has acted. The flag's start value only
  // matters in simulation, where registers may start at random.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A vector leaves only after its last pass
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) leave |-> (pending & ~pick) == '0)
    else $error("router: vector left with pending slots");

endmodule
