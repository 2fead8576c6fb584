// AHB-Lite register port
//
// ID, STATUS and COMMAND reads answer with no wait state. SATURATED, the
// counters and COMMAND writes need the core: the port raises a request to the
// core clock domain, inserts wait states until the acknowledge comes back and
// then drops the request, so every core access is one four-phase handshake.
// hresetn is used directly as the synchronous reset, so a transfer in the
// first cycle after it rises is taken.
module ucu_top_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_rst_n,

  input  logic        hsel,
  input  logic [11:0] haddr,
  // Only htrans[1] and hwdata[1:0] are read
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  input  logic        core_ready,
  output logic        request,
  output logic        request_write,
  output logic [4:0]  request_index,
  output logic [1:0]  request_command,
  input  logic        acknowledge,
  input  logic [31:0] snapshot
);

  localparam logic [31:0] ID_VALUE = 32'h5543_0001;

  // Core state as seen in hclk
  logic ready_sync;
  logic acknowledge_sync;
  logic in_reset;
  logic clearing;
  logic ready;

  ucu_sync u_ready_sync (
    .clk (hclk),
    .d   (core_ready),
    .q   (ready_sync)
  );

  ucu_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  assign in_reset = !core_rst_n;
  assign clearing = !in_reset && !ready_sync;
  assign ready = !in_reset && ready_sync;

  // Address phase decode
  logic       take;
  logic       is_id;
  logic       is_status;
  logic       is_command;
  logic       is_saturated;
  logic       is_counter;
  logic       mapped;
  logic       core_access;
  logic       refused;
  logic [4:0] index;

  assign take = hsel && htrans[1] && hready;
  assign is_id = haddr[11:2] == 10'h000;
  assign is_status = haddr[11:2] == 10'h001;
  assign is_command = haddr[11:2] == 10'h002;
  assign is_saturated = haddr[11:2] == 10'h003;
  assign is_counter = haddr[11:6] == 6'b000100;
  assign mapped = is_id || is_status || is_command || is_saturated || is_counter;
  assign core_access = is_saturated || is_counter || (is_command && hwrite);
  assign refused = haddr[1:0] != 2'd0 || hsize != 3'b010 || !mapped || (hwrite && !is_command) || (core_access && !ready);
  assign index = is_saturated ? 5'h10 : {1'b0, haddr[5:2]};

  // Transfer state. Bit 3 marks a wait for the core, bit 2 is hresp and bit 1
  // is hreadyout, so the bus outputs come straight from the state register.
  typedef enum logic [3:0] {
    IDLE        = 4'b0010,
    ERROR_FIRST = 4'b0100,
    ERROR_LAST  = 4'b0110,
    CORE_START  = 4'b1000,
    CORE_WAIT   = 4'b1001
  } state_t;

  state_t state;
  state_t state_next;
  logic   start;
  logic   finish;

  assign start = state == CORE_START && !acknowledge_sync && !in_reset;
  assign finish = state == CORE_WAIT && acknowledge_sync && !in_reset;

  always_comb begin
    state_next = state;
    case (state)
      IDLE, ERROR_LAST: begin
        if (take && refused) begin
          state_next = ERROR_FIRST;
        end else if (take && core_access) begin
          state_next = CORE_START;
        end else begin
          state_next = IDLE;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_LAST;
      end
      CORE_START: begin
        if (in_reset) begin
          state_next = ERROR_FIRST;
        end else if (!acknowledge_sync) begin
          state_next = CORE_WAIT;
        end
      end
      CORE_WAIT: begin
        if (in_reset) begin
          state_next = ERROR_FIRST;
        end else if (acknowledge_sync) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  assign hreadyout = state[1];
  assign hresp = state[2];

  // Read data
  logic [31:0] local_data;
  logic        access_write;
  logic [4:0]  access_index;

  assign local_data = is_id ? ID_VALUE : is_status ? {29'd0, clearing, in_reset, ready} : 32'd0;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hrdata <= 32'd0;
    end else if (hreadyout && take && !refused && !core_access) begin
      hrdata <= local_data;
    end else if (finish) begin
      hrdata <= snapshot;
    end
  end

  always_ff @(posedge hclk) begin
    if (hreadyout && take) begin
      access_write <= hwrite;
      access_index <= index;
    end
  end

  // Request, idle while either domain is in reset
  always_ff @(posedge hclk) begin
    if (!hresetn || in_reset) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (finish) begin
      request <= 1'b0;
    end
  end

  // Payload, held from the request's rise until the acknowledge is seen
  always_ff @(posedge hclk) begin
    if (start) begin
      request_write <= access_write;
      request_index <= access_index;
      request_command <= hwdata[1:0];
    end
  end

endmodule
