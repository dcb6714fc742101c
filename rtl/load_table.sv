// =============================================================================
// load_table.sv    Remote load banks and feedback write queues
// =============================================================================

module load_table #(
  parameter int PATHS = 16
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             core_ready,

  // Initialization sweep
  input  logic             sweep_active,
  input  logic [6:0]       sweep_row,

  // Feedback ports
  input  logic [1:0]       feedback_valid,
  input  logic [47:0]      feedback_data,

  // Pick registers, for the read address
  input  logic [1:0]       pick_valid,
  input  logic [1:0][8:0]  pick_dest,

  // Words read for the lanes, one per bank
  output logic [3:0][63:0] load_data,

  // Messages dropped this cycle
  output logic [1:0]       feedback_drop_events
);

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic [1:0]       port_valid;
  logic [1:0][23:0] port_message;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= '0;
    end
    else begin
      port_valid <= feedback_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_message <= feedback_data;
  end

  // Messages taken after the sweep, for paths that exist
  logic [1:0]       message_valid;
  logic [1:0][8:0]  message_dest;
  logic [1:0][3:0]  message_path;
  logic [1:0][3:0]  message_load;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      message_dest[m] = port_message[m][8:0];
      message_path[m] = port_message[m][12:9];
      message_load[m] = port_message[m][16:13];
      message_valid[m] = port_valid[m] && core_ready && 32'(message_path[m]) < PATHS;
    end
  end

  // Message merged into an entry
  function automatic logic [PATHS-1:0][3:0] merge_load(input logic [PATHS-1:0][3:0] load, input logic [3:0] path, input logic [3:0] value);
    logic [PATHS-1:0][3:0] merged;
    merged = load;
    for (int p = 0; p < PATHS; p++) begin
      if (path == 4'(p)) begin
        merged[p] = value;
      end
    end
    return merged;
  endfunction

  function automatic logic [PATHS-1:0] merge_mask(input logic [PATHS-1:0] mask, input logic [3:0] path);
    logic [PATHS-1:0] merged;
    merged = mask;
    for (int p = 0; p < PATHS; p++) begin
      if (path == 4'(p)) begin
        merged[p] = 1'b1;
      end
    end
    return merged;
  endfunction

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  logic [3:0] bank_drop;

  for (genvar b = 0; b < 4; b++) begin : load_bank

    // Write queue: entry 0 is written in this cycle, entry 1 waits behind it
    logic [1:0]                  queue_valid;
    logic [1:0][6:0]             queue_row;
    logic [1:0][PATHS-1:0][3:0]  queue_load;
    logic [1:0][PATHS-1:0]       queue_mask;

    logic [1:0]                  hit;
    logic [1:0]                  join_waiting;
    logic                        second_joins_first;
    logic                        first_new;
    logic                        second_new;
    logic [6:0]                  waiting_row;

    assign waiting_row = queue_row[1];

    always_comb begin
      for (int m = 0; m < 2; m++) begin
        hit[m] = message_valid[m] && message_dest[m][1:0] == 2'(b);
        join_waiting[m] = hit[m] && queue_valid[1] && message_dest[m][8:2] == waiting_row;
      end
    end

    assign first_new = hit[0] && !join_waiting[0];
    assign second_joins_first = hit[1] && first_new && message_dest[1][8:2] == message_dest[0][8:2];
    assign second_new = hit[1] && !join_waiting[1] && !second_joins_first;

    // The second message is dropped when both entries hold other rows
    assign bank_drop[b] = queue_valid[1] && first_new && second_new;

    // New entries made from the messages of this cycle
    logic [PATHS-1:0][3:0] first_load;
    logic [PATHS-1:0]      first_mask;
    logic [PATHS-1:0][3:0] second_load;
    logic [PATHS-1:0]      second_mask;

    always_comb begin
      first_load = merge_load('0, message_path[0], message_load[0]);
      first_mask = merge_mask('0, message_path[0]);
      if (second_joins_first) begin
        first_load = merge_load(first_load, message_path[1], message_load[1]);
        first_mask = merge_mask(first_mask, message_path[1]);
      end
      second_load = merge_load('0, message_path[1], message_load[1]);
      second_mask = merge_mask('0, message_path[1]);
    end

    // Waiting entry with the messages that join it, message 1 last
    logic [PATHS-1:0][3:0] waiting_load;
    logic [PATHS-1:0]      waiting_mask;

    always_comb begin
      waiting_load = queue_load[1];
      waiting_mask = queue_mask[1];
      for (int m = 0; m < 2; m++) begin
        if (join_waiting[m]) begin
          waiting_load = merge_load(waiting_load, message_path[m], message_load[m]);
          waiting_mask = merge_mask(waiting_mask, message_path[m]);
        end
      end
    end

    // Next queue contents
    logic [1:0]                  next_valid;
    logic [1:0][6:0]             next_row;
    logic [1:0][PATHS-1:0][3:0]  next_load;
    logic [1:0][PATHS-1:0]       next_mask;

    always_comb begin
      next_valid = '0;
      next_row = '0;
      next_load = '0;
      next_mask = '0;
      if (queue_valid[1]) begin
        next_valid[0] = 1'b1;
        next_row[0] = waiting_row;
        next_load[0] = waiting_load;
        next_mask[0] = waiting_mask;
        if (first_new) begin
          next_valid[1] = 1'b1;
          next_row[1] = message_dest[0][8:2];
          next_load[1] = first_load;
          next_mask[1] = first_mask;
        end
        else if (second_new) begin
          next_valid[1] = 1'b1;
          next_row[1] = message_dest[1][8:2];
          next_load[1] = second_load;
          next_mask[1] = second_mask;
        end
      end
      else begin
        if (first_new) begin
          next_valid[0] = 1'b1;
          next_row[0] = message_dest[0][8:2];
          next_load[0] = first_load;
          next_mask[0] = first_mask;
          if (second_new) begin
            next_valid[1] = 1'b1;
            next_row[1] = message_dest[1][8:2];
            next_load[1] = second_load;
            next_mask[1] = second_mask;
          end
        end
        else if (second_new) begin
          next_valid[0] = 1'b1;
          next_row[0] = message_dest[1][8:2];
          next_load[0] = second_load;
          next_mask[0] = second_mask;
        end
      end
    end

    logic queue_clock;

    clock_gate queue_gate (
      .clk         (clk),
      .enable      (queue_valid != '0 || hit != '0),
      .test_enable (scan_en),
      .gated_clk   (queue_clock)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        queue_valid <= '0;
      end
      else begin
        queue_valid <= next_valid;
      end
    end

    always_ff @(posedge queue_clock) begin
      queue_row <= next_row;
      queue_load <= next_load;
      queue_mask <= next_mask;
    end

    // Memory ports
    logic        read_enable;
    logic [6:0]  read_address;
    logic        write_enable;
    logic [6:0]  write_address;
    logic [63:0] write_data;
    logic [63:0] write_mask;
    logic        first_lane;

    assign first_lane = pick_valid[0] && pick_dest[0][1:0] == 2'(b);
    assign read_enable = first_lane || (pick_valid[1] && pick_dest[1][1:0] == 2'(b));
    assign read_address = first_lane ? pick_dest[0][8:2] : pick_dest[1][8:2];

    // The queue is empty during the sweep, which writes zero to every bit
    always_comb begin
      write_enable = sweep_active || queue_valid[0];
      write_address = sweep_active ? sweep_row : queue_row[0];
      write_data = '0;
      write_mask = '0;
      for (int p = 0; p < PATHS; p++) begin
        write_data[4*p +: 4] = queue_valid[0] ? queue_load[0][p] : 4'd0;
      end
      for (int p = 0; p < 16; p++) begin
        write_mask[4*p +: 4] = (p < PATHS) ? {4{queue_mask[0][p % PATHS] || sweep_active}} : {4{sweep_active}};
      end
    end

    sram_two_port sram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (load_data[b]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );

    // Entries fill from the front, and the sweep owns the write port
    assert property (@(posedge clk) disable iff (reset !== 1'b0) queue_valid[1] |-> queue_valid[0]);
    assert property (@(posedge clk) disable iff (reset !== 1'b0) sweep_active |-> !queue_valid[0]);
  end

  // At most the second message of a cycle is dropped
  assign feedback_drop_events = {1'b0, bank_drop != '0};

  assert property (@(posedge clk) disable iff (reset !== 1'b0) $onehot0(bank_drop));

endmodule
