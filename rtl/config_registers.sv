// =============================================================================
// config_registers.sv    Configuration and status registers on clk
// =============================================================================

module config_registers #(
  parameter int PATHS = 16
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // Register access from the AXI4-Lite slave
  input  logic                 config_request,
  input  logic                 config_write,
  input  logic [11:0]          config_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]          config_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]           config_write_strobe,
  output logic                 config_acknowledge,
  output logic [31:0]          config_read_data,
  output logic                 config_error,

  // Configuration to the core
  output logic [2:0]           remote_weight,
  output logic [2:0]           local_weight,
  output logic [5:0]           nonmin_penalty,
  output logic [PATHS-1:0]     nonmin_mask,
  output logic [PATHS-1:0]     ordered_mask,
  output logic [PATHS-1:0]     unordered_mask,
  output logic [7:0]           e2e_limit,
  output logic [7:0]           shared_size,
  output logic [15:0][4:0]     vc_map,
  output logic [31:0][3:0]     dedicated_size,
  output logic [31:0][5:0]     shared_threshold,

  // Status from the core
  input  logic                 core_ready,
  input  logic [7:0]           shared_used,
  input  logic [31:0][3:0]     dedicated_used,
  input  logic [31:0][5:0]     shared_held,
  input  logic [1:0]           feedback_drop_events,
  input  logic [1:0]           credit_discard_events,
  input  logic                 ack_discard_event,
  input  logic [1:0]           e2e_retry_events
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  // Word addresses, byte address divided by four
  localparam logic [9:0]  PARAMS_WORD         = 10'h000;
  localparam logic [9:0]  STATUS_WORD         = 10'h001;
  localparam logic [9:0]  WEIGHTS_WORD        = 10'h004;
  localparam logic [9:0]  NONMIN_MASK_WORD    = 10'h005;
  localparam logic [9:0]  ORDERED_MASK_WORD   = 10'h006;
  localparam logic [9:0]  UNORDERED_MASK_WORD = 10'h007;
  localparam logic [9:0]  E2E_LIMIT_WORD      = 10'h008;
  localparam logic [9:0]  SHARED_SIZE_WORD    = 10'h009;
  localparam logic [9:0]  SHARED_USED_WORD    = 10'h00A;
  localparam logic [9:0]  VC_MAP_WORD         = 10'h010;
  localparam logic [9:0]  VC_CREDIT_WORD      = 10'h040;
  localparam logic [9:0]  VC_USED_WORD        = 10'h060;
  localparam logic [9:0]  COUNTER_WORD        = 10'h080;

  // Reset values
  localparam logic [2:0]   REMOTE_WEIGHT_RESET  = 3'd2;
  localparam logic [2:0]   LOCAL_WEIGHT_RESET   = 3'd1;
  localparam logic [5:0]   NONMIN_PENALTY_RESET = 6'd8;
  localparam logic [15:0]  NONMIN_MASK_RESET    = 16'hFF00;
  localparam logic [7:0]   E2E_LIMIT_RESET      = 8'h00;
  localparam logic [7:0]   SHARED_SIZE_RESET    = 8'h20;
  localparam logic [3:0]   DEDICATED_RESET      = 4'd2;
  localparam logic [5:0]   THRESHOLD_RESET      = 6'd8;

  // Register kinds, one select bit each
  localparam int  PARAMS         = 0;
  localparam int  STATUS         = 1;
  localparam int  WEIGHTS        = 2;
  localparam int  NONMIN_MASK    = 3;
  localparam int  ORDERED_MASK   = 4;
  localparam int  UNORDERED_MASK = 5;
  localparam int  E2E_LIMIT      = 6;
  localparam int  SHARED_SIZE    = 7;
  localparam int  SHARED_USED    = 8;
  localparam int  VC_MAP         = 9;
  localparam int  VC_CREDIT      = 10;
  localparam int  VC_USED        = 11;
  localparam int  COUNTER        = 12;
  localparam int  KINDS          = 13;

  localparam int  COUNTERS       = 4;
  localparam int  MASK_BYTES     = (PATHS + 7) / 8;

  // ---------------------------------------------------------------------------
  // Access decode
  // ---------------------------------------------------------------------------

  logic [9:0]        word;
  logic [KINDS-1:0]  address_select;
  logic [KINDS-1:0]  select;
  logic [4:0]        index;
  logic              decode_clk;
  logic              access;
  logic              write_access;

  assign word = config_address[11:2];

  always_comb begin
    address_select                 = '0;
    address_select[PARAMS]         = word == PARAMS_WORD;
    address_select[STATUS]         = word == STATUS_WORD;
    address_select[WEIGHTS]        = word == WEIGHTS_WORD;
    address_select[NONMIN_MASK]    = word == NONMIN_MASK_WORD;
    address_select[ORDERED_MASK]   = word == ORDERED_MASK_WORD;
    address_select[UNORDERED_MASK] = word == UNORDERED_MASK_WORD;
    address_select[E2E_LIMIT]      = word == E2E_LIMIT_WORD;
    address_select[SHARED_SIZE]    = word == SHARED_SIZE_WORD;
    address_select[SHARED_USED]    = word == SHARED_USED_WORD;
    address_select[VC_MAP]         = word[9:2] == VC_MAP_WORD[9:2];
    address_select[VC_CREDIT]      = word[9:5] == VC_CREDIT_WORD[9:5];
    address_select[VC_USED]        = word[9:5] == VC_USED_WORD[9:5];
    address_select[COUNTER]        = word[9:2] == COUNTER_WORD[9:2];
    if (config_address[1:0] != 2'b00) begin
      address_select = '0;
    end
  end

  // The slave sets the address at least one clk edge before it raises the
  // request and holds it until the acknowledge, so the decode is registered
  // while no request is pending and the access itself sees only a one-hot
  // select.
  clock_gate decode_gate (
    .clk         (clk),
    .enable      (!config_request),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    select <= address_select;
    index  <= word[4:0];
  end

  // Four-phase handshake with the slave. The acknowledge follows the request
  // one clk edge later, and the access is made at the edge that raises it.
  // While the core is not ready no request is acknowledged, and the slave
  // answers it with SLVERR.
  assign access       = config_request && core_ready && !config_acknowledge;
  assign write_access = access && config_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      config_acknowledge <= 1'b0;
    end else begin
      config_acknowledge <= config_request && core_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // Weights
  // ---------------------------------------------------------------------------

  logic  weights_write;
  logic  remote_weight_clk;
  logic  local_weight_clk;
  logic  nonmin_penalty_clk;

  assign weights_write = write_access && select[WEIGHTS];

  clock_gate remote_weight_gate (
    .clk         (clk),
    .enable      (reset || (weights_write && config_write_strobe[0])),
    .test_enable (scan_en),
    .gated_clk   (remote_weight_clk)
  );

  always_ff @(posedge remote_weight_clk) begin
    if (reset) begin
      remote_weight <= REMOTE_WEIGHT_RESET;
    end else begin
      remote_weight <= config_write_data[2:0];
    end
  end

  clock_gate local_weight_gate (
    .clk         (clk),
    .enable      (reset || (weights_write && config_write_strobe[1])),
    .test_enable (scan_en),
    .gated_clk   (local_weight_clk)
  );

  always_ff @(posedge local_weight_clk) begin
    if (reset) begin
      local_weight <= LOCAL_WEIGHT_RESET;
    end else begin
      local_weight <= config_write_data[10:8];
    end
  end

  clock_gate nonmin_penalty_gate (
    .clk         (clk),
    .enable      (reset || (weights_write && config_write_strobe[2])),
    .test_enable (scan_en),
    .gated_clk   (nonmin_penalty_clk)
  );

  always_ff @(posedge nonmin_penalty_clk) begin
    if (reset) begin
      nonmin_penalty <= NONMIN_PENALTY_RESET;
    end else begin
      nonmin_penalty <= config_write_data[21:16];
    end
  end

  // ---------------------------------------------------------------------------
  // Path masks
  // ---------------------------------------------------------------------------

  // Masks 0 to 2 are NONMIN_MASK, ORDERED_MASK and UNORDERED_MASK
  logic [2:0][PATHS-1:0]  masks;

  assign nonmin_mask    = masks[0];
  assign ordered_mask   = masks[1];
  assign unordered_mask = masks[2];

  for (genvar m = 0; m < 3; m++) begin : mask
    localparam logic [PATHS-1:0]  RESET_VALUE = (m == 0) ? NONMIN_MASK_RESET[PATHS-1:0] : '1;

    logic  register_write;

    assign register_write = write_access && select[NONMIN_MASK + m];

    for (genvar b = 0; b < MASK_BYTES; b++) begin : lane
      localparam int  LOW  = 8 * b;
      localparam int  HIGH = (8 * b + 7 < PATHS) ? 8 * b + 7 : PATHS - 1;

      logic             lane_clk;
      logic [HIGH:LOW]  bits;

      clock_gate gate (
        .clk         (clk),
        .enable      (reset || (register_write && config_write_strobe[b])),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        if (reset) begin
          bits <= RESET_VALUE[HIGH:LOW];
        end else begin
          bits <= config_write_data[HIGH:LOW];
        end
      end

      assign masks[m][HIGH:LOW] = bits;
    end
  end

  // ---------------------------------------------------------------------------
  // End-to-end limit and shared pool size
  // ---------------------------------------------------------------------------

  logic  e2e_limit_clk;
  logic  shared_size_clk;

  clock_gate e2e_limit_gate (
    .clk         (clk),
    .enable      (reset || (write_access && select[E2E_LIMIT] && config_write_strobe[0])),
    .test_enable (scan_en),
    .gated_clk   (e2e_limit_clk)
  );

  always_ff @(posedge e2e_limit_clk) begin
    if (reset) begin
      e2e_limit <= E2E_LIMIT_RESET;
    end else begin
      e2e_limit <= config_write_data[7:0];
    end
  end

  clock_gate shared_size_gate (
    .clk         (clk),
    .enable      (reset || (write_access && select[SHARED_SIZE] && config_write_strobe[0])),
    .test_enable (scan_en),
    .gated_clk   (shared_size_clk)
  );

  always_ff @(posedge shared_size_clk) begin
    if (reset) begin
      shared_size <= SHARED_SIZE_RESET;
    end else begin
      shared_size <= config_write_data[7:0];
    end
  end

  // ---------------------------------------------------------------------------
  // VC map
  // ---------------------------------------------------------------------------

  // Entry n is byte n % 4 of VC_MAP(n / 4)
  for (genvar n = 0; n < 16; n++) begin : map_entry
    localparam int  LANE = n % 4;

    logic        entry_clk;
    logic [4:0]  entry;

    clock_gate gate (
      .clk         (clk),
      .enable      (reset || (write_access && select[VC_MAP] && index[1:0] == 2'(n / 4) && config_write_strobe[LANE])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        entry <= 5'(n);
      end else begin
        entry <= config_write_data[8 * LANE +: 5];
      end
    end

    assign vc_map[n] = entry;
  end

  // ---------------------------------------------------------------------------
  // VC credit pools
  // ---------------------------------------------------------------------------

  for (genvar v = 0; v < 32; v++) begin : vc_credit
    logic        register_write;
    logic        dedicated_clk;
    logic        threshold_clk;
    logic [3:0]  dedicated;
    logic [5:0]  threshold;

    assign register_write = write_access && select[VC_CREDIT] && index == 5'(v);

    clock_gate dedicated_gate (
      .clk         (clk),
      .enable      (reset || (register_write && config_write_strobe[0])),
      .test_enable (scan_en),
      .gated_clk   (dedicated_clk)
    );

    always_ff @(posedge dedicated_clk) begin
      if (reset) begin
        dedicated <= DEDICATED_RESET;
      end else begin
        dedicated <= config_write_data[3:0];
      end
    end

    clock_gate threshold_gate (
      .clk         (clk),
      .enable      (reset || (register_write && config_write_strobe[1])),
      .test_enable (scan_en),
      .gated_clk   (threshold_clk)
    );

    always_ff @(posedge threshold_clk) begin
      if (reset) begin
        threshold <= THRESHOLD_RESET;
      end else begin
        threshold <= config_write_data[13:8];
      end
    end

    assign dedicated_size[v]   = dedicated;
    assign shared_threshold[v] = threshold;
  end

  // ---------------------------------------------------------------------------
  // Status counters
  // ---------------------------------------------------------------------------

  // Counters 0 to 3 are FEEDBACK_DROPS, CREDIT_DISCARDS, ACK_DISCARDS and
  // E2E_RETRIES
  logic [COUNTERS-1:0][1:0]   counter_events;
  logic [COUNTERS-1:0][15:0]  counters;

  // Events are registered first, so that the saturating adders get a whole
  // cycle wherever the units that raise them are placed.
  always_ff @(posedge clk) begin
    counter_events[0] <= feedback_drop_events;
    counter_events[1] <= credit_discard_events;
    counter_events[2] <= {1'b0, ack_discard_event};
    counter_events[3] <= e2e_retry_events;
  end

  for (genvar k = 0; k < COUNTERS; k++) begin : counter
    logic         clear;
    logic         counter_clk;
    logic [16:0]  sum;
    logic [15:0]  value;

    // A write of any value and strobes clears the counter. Events of the
    // clearing cycle are counted after the clear.
    assign clear = write_access && select[COUNTER] && index[1:0] == 2'(k);
    assign sum   = {1'b0, value} + 17'(counter_events[k]);

    clock_gate gate (
      .clk         (clk),
      .enable      (reset || clear || counter_events[k] != 2'd0),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (reset) begin
        value <= '0;
      end else if (clear) begin
        value <= 16'(counter_events[k]);
      end else if (sum[16]) begin
        value <= 16'hFFFF;
      end else begin
        value <= sum[15:0];
      end
    end

    assign counters[k] = value;
  end

  // ---------------------------------------------------------------------------
  // Read data and response
  // ---------------------------------------------------------------------------

  logic [KINDS-1:0][31:0]  kind_value;
  logic [31:0]             read_value;
  logic                    response_clk;

  assign kind_value[PARAMS]         = 32'(PATHS);
  assign kind_value[STATUS]         = 32'(core_ready);
  assign kind_value[WEIGHTS]        = {10'b0, nonmin_penalty, 5'b0, local_weight, 5'b0, remote_weight};
  assign kind_value[NONMIN_MASK]    = 32'(nonmin_mask);
  assign kind_value[ORDERED_MASK]   = 32'(ordered_mask);
  assign kind_value[UNORDERED_MASK] = 32'(unordered_mask);
  assign kind_value[E2E_LIMIT]      = 32'(e2e_limit);
  assign kind_value[SHARED_SIZE]    = 32'(shared_size);
  assign kind_value[SHARED_USED]    = 32'(shared_used);
  assign kind_value[VC_CREDIT]      = {18'b0, shared_threshold[index], 4'b0, dedicated_size[index]};
  assign kind_value[VC_USED]        = {18'b0, shared_held[index], 4'b0, dedicated_used[index]};
  assign kind_value[COUNTER]        = 32'(counters[index[1:0]]);

  for (genvar lane = 0; lane < 4; lane++) begin : map_lane
    assign kind_value[VC_MAP][8 * lane +: 8] = 8'(vc_map[{index[1:0], 2'(lane)}]);
  end

  // The select is one-hot or empty, so the read is an AND-OR of the kinds
  always_comb begin
    read_value = '0;
    for (int kind = 0; kind < KINDS; kind++) begin
      read_value = read_value | (select[kind] ? kind_value[kind] : '0);
    end
  end

  clock_gate response_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    config_read_data <= read_value;
    config_error     <= select == '0;
  end

endmodule
