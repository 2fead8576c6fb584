// Core-side statistics and the core half of the register handshake
//
// The per-slice counters and the SATURATED bits count in the core clock domain,
// and the register port reads them through a four-phase handshake. We act once
// on a rising request while the acknowledge is low, taking a snapshot of one
// register or clearing counters and SATURATED, and then raise the acknowledge.
// The fabric side holds the request's payload until it sees the acknowledge, and
// the snapshot only changes on the next request, so both cross as qualified data.
module ucu_top_stats (
  input  logic            clk,
  input  logic            core_rst_n,
  input  logic            fabric_rst_n,
  input  logic            scan_en,

  // Events at the unit's ports
  input  logic [3:0]      vector_accept,
  input  logic [3:0][7:0] vector_mask,
  input  logic            spill_valid,
  input  logic            spill_ready,
  input  logic            spill_last,
  input  logic [1:0]      spill_slice,
  input  logic            res_valid,
  input  logic            res_ready,
  input  logic            res_last,
  input  logic [1:0]      res_slice,

  // Slice status
  input  logic [3:0]      st_ready,
  input  logic [3:0]      st_saturated,
  output logic            core_ready,

  // Handshake with the register port
  input  logic            request,
  input  logic            request_write,
  input  logic [4:0]      request_index,
  input  logic [1:0]      request_command,
  output logic            acknowledge,
  output logic [31:0]     snapshot
);

  // Event registers
  logic [3:0]      vector_event;
  logic [3:0][7:0] key_lanes;
  logic [3:0]      spill_event;
  logic [3:0]      stream_event;
  logic [3:0]      saturated_event;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      vector_event <= 4'd0;
      key_lanes <= '0;
      spill_event <= 4'd0;
      stream_event <= 4'd0;
      saturated_event <= 4'd0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        vector_event[slice] <= vector_accept[slice];
        key_lanes[slice] <= vector_accept[slice] ? vector_mask[slice] : 8'd0;
        spill_event[slice] <= spill_valid && spill_ready && !spill_last && spill_slice == 2'(slice);
        stream_event[slice] <= res_valid && res_ready && res_last && res_slice == 2'(slice);
      end
      saturated_event <= st_saturated;
    end
  end

  // Tables cleared in every slice
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= &st_ready;
    end
  end

  // Handshake, idle while either domain is in reset. The payload is copied on
  // the rising request and used in the next cycle, so the crossing paths end at
  // the copy.
  logic       bridge_rst_n;
  logic       request_sync;
  logic       request_seen;
  logic       act;
  logic       pending;
  logic       complete;
  logic       pending_write;
  logic [4:0] pending_index;
  logic [1:0] pending_command;
  logic       clear_counters;
  logic       clear_saturated;

  assign bridge_rst_n = core_rst_n && fabric_rst_n;

  ucu_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  assign act = request_sync && !request_seen && !acknowledge;
  assign clear_counters = pending && pending_write && pending_command[0];
  assign clear_saturated = pending && pending_write && pending_command[1];

  always_ff @(posedge clk) begin
    if (!bridge_rst_n) begin
      request_seen <= 1'b0;
      pending <= 1'b0;
      complete <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_seen <= request_sync;
      pending <= act;
      complete <= pending;
      if (complete) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (act) begin
      pending_write <= request_write;
      pending_index <= request_index;
      pending_command <= request_command;
    end
  end

  // Counters of each slice as VECTORS, KEYS, SPILLS, STREAMS. Each one is kept
  // as two halves with the carry between them in a register, so no 32-bit add
  // lies in one cycle. The value is {high + carry, low}.
  logic [3:0][3:0][15:0] counter_low;
  logic [3:0][3:0][15:0] counter_high;
  logic [3:0][3:0]       counter_carry;

  for (genvar slice = 0; slice < 4; slice++) begin : gen_counters
    logic             count_enable;
    logic             count_clk;
    logic [3:0][3:0]  increment;
    logic [3:0][15:0] low;
    logic [3:0][15:0] high;
    logic [3:0]       carry;

    assign increment[0] = 4'(vector_event[slice]);
    assign increment[1] = 4'($countones(key_lanes[slice]));
    assign increment[2] = 4'(spill_event[slice]);
    assign increment[3] = 4'(stream_event[slice]);
    assign count_enable = vector_event[slice] || spill_event[slice] || stream_event[slice] || (|carry) || clear_counters || !core_rst_n;

    ucu_clock_gate u_gate (
      .clk         (clk),
      .enable      (count_enable),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!core_rst_n || clear_counters) begin
        low <= '0;
        high <= '0;
        carry <= 4'd0;
      end else begin
        for (int kind = 0; kind < 4; kind++) begin
          {carry[kind], low[kind]} <= 17'(low[kind]) + 17'(increment[kind]);
          high[kind] <= high[kind] + 16'(carry[kind]);
        end
      end
    end

    assign counter_low[slice] = low;
    assign counter_high[slice] = high;
    assign counter_carry[slice] = carry;
  end

  // SATURATED
  logic [3:0] saturated;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      saturated <= 4'd0;
    end else begin
      saturated <= (clear_saturated ? 4'd0 : saturated) | saturated_event;
    end
  end

  // Snapshot, loaded only on a request, so it needs no reset. The counter's
  // halves are copied first and the carry is added in the next cycle.
  logic [15:0] selected_low;
  logic [15:0] selected_high;
  logic        selected_carry;
  logic        snapshot_carry;

  assign selected_low = counter_low[pending_index[3:2]][pending_index[1:0]];
  assign selected_high = counter_high[pending_index[3:2]][pending_index[1:0]];
  assign selected_carry = counter_carry[pending_index[3:2]][pending_index[1:0]];

  always_ff @(posedge clk) begin
    if (pending && !pending_write) begin
      if (pending_index[4]) begin
        snapshot <= {28'd0, saturated};
        snapshot_carry <= 1'b0;
      end else begin
        snapshot <= {selected_high, selected_low};
        snapshot_carry <= selected_carry;
      end
    end else if (complete && !pending_write) begin
      snapshot[31:16] <= snapshot[31:16] + 16'(snapshot_carry);
    end
  end

endmodule
