// =============================================================================
// destination_state.sv    Pin, ordered count and end-to-end credits
// =============================================================================

module destination_state #(
  parameter int PATHS = 16
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // Initialization sweep
  output logic                 core_ready,
  output logic                 sweep_active,
  output logic [6:0]           sweep_row,

  // Acknowledge ports
  input  logic                 ack_valid,
  input  logic [8:0]           ack_dest,
  input  logic [3:0]           ack_path,
  input  logic                 ack_ordered,
  input  logic [3:0]           ack_count,

  // Acknowledge arrival, for the local outstanding counts
  output logic                 arrival_valid,
  output logic [3:0]           arrival_path,
  output logic [3:0]           arrival_count,
  input  logic                 arrival_underflow,

  // Configuration
  input  logic [7:0]           e2e_limit,
  input  logic [PATHS-1:0]     nonmin_mask,
  input  logic [15:0][4:0]     vc_map,

  // Pick registers, for the acknowledge lane's bank
  input  logic [1:0]           pick_valid,
  input  logic [1:0][8:0]      pick_dest,
  input  logic [3:0]           bank_requested,
  output logic [3:0]           excluded_bank,

  // Sum registers, for the read address
  input  logic [1:0]           sum_valid,
  input  logic [1:0][8:0]      sum_dest,

  // Group registers and the final minimum
  input  logic [1:0]           tree_valid,
  input  logic [1:0][3:0]      tree_source,
  input  logic [1:0][1:0]      tree_slot,
  input  logic [1:0][8:0]      tree_dest,
  input  logic [1:0][2:0]      tree_class,
  input  logic [1:0]           tree_ordered,
  input  logic [1:0][3:0]      tree_path,

  // Result registers
  output logic [1:0]           score_valid,
  output logic [1:0][3:0]      score_source,
  output logic [1:0][1:0]      score_slot,
  output logic [1:0][3:0]      score_path,
  output logic [1:0][4:0]      score_vc,
  output logic [1:0]           score_nonmin,
  output logic [15:0]          cancel,

  // Status events
  output logic [1:0]           e2e_retry_events,
  output logic                 ack_discard_event
);

  // Lane 2 is the acknowledge lane in every three-lane array below.
  localparam int ACK = 2;

  function automatic logic three_of_four(input logic [3:0] vector);
    return (vector[0] && vector[1] && vector[2]) || (vector[0] && vector[1] && vector[3]) || (vector[0] && vector[2] && vector[3]) || (vector[1] && vector[2] && vector[3]);
  endfunction

  // State word: credits in use [19:12], ordered count [11:4], pin [3:0]
  localparam int STATE_BITS = 20;

  // ---------------------------------------------------------------------------
  // Initialization sweep
  // ---------------------------------------------------------------------------

  logic sweeping;
  logic [6:0] sweep_counter;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweeping <= 1'b1;
      sweep_counter <= '0;
    end
    else if (sweeping) begin
      sweep_counter <= sweep_counter + 7'd1;
      if (sweep_counter == 7'd127) begin
        sweeping <= 1'b0;
      end
    end
  end

  assign sweep_active = sweeping;
  assign sweep_row = sweep_counter;
  assign core_ready = !sweeping;

  // ---------------------------------------------------------------------------
  // Acknowledge registers at the notch and on the way west
  // ---------------------------------------------------------------------------

  logic       notch_valid;
  logic [8:0] notch_dest;
  logic [3:0] notch_path;
  logic       notch_ordered;
  logic [3:0] notch_count;
  logic       west_valid;
  logic [8:0] west_dest;
  logic [3:0] west_path;
  logic       west_ordered;
  logic [3:0] west_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      notch_valid <= 1'b0;
      west_valid <= 1'b0;
    end
    else begin
      notch_valid <= ack_valid;
      west_valid <= notch_valid;
    end
  end

  always_ff @(posedge clk) begin
    notch_dest <= ack_dest;
    notch_path <= ack_path;
    notch_ordered <= ack_ordered;
    notch_count <= ack_count;
    west_dest <= notch_dest;
    west_path <= notch_path;
    west_ordered <= notch_ordered;
    west_count <= notch_count;
  end

  // Acknowledges in reset or the sweep, and those of no packet, are ignored
  assign arrival_valid = west_valid && core_ready && west_count != 4'd0;
  assign arrival_path = west_path;
  assign arrival_count = west_count;

  // ---------------------------------------------------------------------------
  // Acknowledge queue
  // ---------------------------------------------------------------------------

  // Entry 0 is the oldest. Acknowledges of one destination, path and
  // ordered flag merge.
  logic [3:0]       queue_valid;
  logic [3:0][8:0]  queue_dest;
  logic [3:0][3:0]  queue_path;
  logic [3:0]       queue_ordered;
  logic [3:0][7:0]  queue_count;
  logic [3:0]       queue_underflow;
  logic [3:0][1:0]  queue_age;

  // The oldest entry whose bank neither pick register holds
  logic [3:0] bank_busy;
  logic [3:0] eligible;
  logic [3:0] chosen;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_busy[b] = (pick_valid[0] && pick_dest[0][1:0] == 2'(b)) || (pick_valid[1] && pick_dest[1][1:0] == 2'(b));
    end
    for (int k = 0; k < 4; k++) begin
      eligible[k] = queue_valid[k] && !bank_busy[queue_dest[k][1:0]];
    end
  end

  assign chosen = eligible & (~eligible + 4'd1);

  // An entry three cycles old, or three entries that stay past this cycle,
  // make the picker leave the bank of the oldest staying entry free. This
  // is needed only where the lanes could otherwise cover that bank, or the
  // banks of all three: lanes use at most two banks, and only banks that
  // have a candidate. Either way an entry leaves the queue two edges later,
  // which keeps the queue from overflowing and bounds each entry's wait.
  logic [3:0] staying;
  logic [3:0] staying_banks;
  logic       staying_three;
  logic       staying_spread;
  logic       staying_unrequested;
  logic       oldest_old;
  logic [1:0] oldest_bank;
  logic       protect;

  assign staying = queue_valid & ~chosen;

  always_comb begin
    staying_banks = 4'b0000;
    for (int k = 0; k < 4; k++) begin
      if (staying[k]) begin
        staying_banks[queue_dest[k][1:0]] = 1'b1;
      end
    end
  end

  assign staying_three = three_of_four(staying);
  assign staying_spread = three_of_four(staying_banks);
  assign staying_unrequested = (staying_banks & ~bank_requested) != 4'b0000;
  assign oldest_old = eligible[0] ? (queue_valid[1] && queue_age[1] == 2'd3) : (queue_valid[0] && queue_age[0] == 2'd3);
  assign oldest_bank = eligible[0] ? queue_dest[1][1:0] : queue_dest[0][1:0];
  assign protect = (oldest_old && bank_requested[oldest_bank]) || (staying_three && !staying_spread && !staying_unrequested);
  assign excluded_bank = protect ? (4'b0001 << oldest_bank) : 4'b0000;

  // Next queue contents. The arrival is merged or appended on the stored
  // positions, then the chosen entry is removed, so that the late choice
  // only steers the final shift.
  logic [3:0]       next_valid;
  logic [3:0][8:0]  next_dest;
  logic [3:0][3:0]  next_path;
  logic [3:0]       next_ordered;
  logic [3:0][7:0]  next_count;
  logic [3:0]       next_underflow;
  logic [3:0][1:0]  next_age;
  logic [4:0]       joined_valid;
  logic [4:0][8:0]  joined_dest;
  logic [4:0][3:0]  joined_path;
  logic [4:0]       joined_ordered;
  logic [4:0][7:0]  joined_count;
  logic [4:0]       joined_underflow;
  logic [4:0][1:0]  joined_age;
  logic [3:0]       merge_match;
  logic [3:0]       merge_into;
  logic             overflow;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic fits;
      fits = {1'b0, queue_count[k]} + {5'd0, arrival_count} <= 9'd255;
      merge_match[k] = queue_valid[k] && !chosen[k] && queue_dest[k] == west_dest && queue_path[k] == west_path && queue_ordered[k] == west_ordered && fits;
    end
    merge_into = merge_match & (~merge_match + 4'd1);

    for (int k = 0; k < 5; k++) begin
      logic stored;
      logic append;
      stored = k < 4 && queue_valid[k % 4];
      append = arrival_valid && merge_match == 4'b0000 && !stored && (k == 0 || queue_valid[(k + 3) % 4]);
      joined_valid[k] = stored || append;
      joined_dest[k] = stored ? queue_dest[k % 4] : west_dest;
      joined_path[k] = stored ? queue_path[k % 4] : west_path;
      joined_ordered[k] = stored ? queue_ordered[k % 4] : west_ordered;
      joined_count[k] = stored ? queue_count[k % 4] : {4'd0, arrival_count};
      joined_underflow[k] = stored ? queue_underflow[k % 4] : arrival_underflow;
      joined_age[k] = (stored && queue_age[k % 4] != 2'd3) ? queue_age[k % 4] + 2'd1 : (stored ? 2'd3 : 2'd0);
      if (k < 4 && arrival_valid && merge_into[k % 4]) begin
        joined_count[k] = queue_count[k % 4] + {4'd0, arrival_count};
        joined_underflow[k] = queue_underflow[k % 4] || arrival_underflow;
      end
    end

    for (int i = 0; i < 4; i++) begin
      logic taken_below;
      taken_below = (chosen & (4'b1111 >> (3 - i))) != 4'b0000;
      next_valid[i] = taken_below ? joined_valid[i + 1] : joined_valid[i];
      next_dest[i] = taken_below ? joined_dest[i + 1] : joined_dest[i];
      next_path[i] = taken_below ? joined_path[i + 1] : joined_path[i];
      next_ordered[i] = taken_below ? joined_ordered[i + 1] : joined_ordered[i];
      next_count[i] = taken_below ? joined_count[i + 1] : joined_count[i];
      next_underflow[i] = taken_below ? joined_underflow[i + 1] : joined_underflow[i];
      next_age[i] = taken_below ? joined_age[i + 1] : joined_age[i];
    end

    // An arrival that finds four entries and none leaving is lost
    overflow = joined_valid[4] && chosen == 4'b0000;
  end

  logic queue_clock;

  clock_gate queue_gate (
    .clk         (clk),
    .enable      (queue_valid != 4'b0000 || arrival_valid),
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
    queue_dest <= next_dest;
    queue_path <= next_path;
    queue_ordered <= next_ordered;
    queue_count <= next_count;
    queue_underflow <= next_underflow;
    queue_age <= next_age;
  end

  // ---------------------------------------------------------------------------
  // Acknowledge lane, read and sum stages
  // ---------------------------------------------------------------------------

  // The acknowledge lane is chosen from the pick registers and joins the
  // read stage, in step with the lanes whose banks it avoided.
  // Stage 0 is the read stage, 1 the sum stage and 2 the tree stage.
  logic [2:0]      ack_valid_stage;
  logic [2:0][8:0] ack_dest_stage;
  logic [2:0]      ack_ordered_stage;
  logic [2:0][7:0] ack_count_stage;
  logic [2:0]      ack_underflow_stage;
  logic [2:0]      ack_stage_enable;
  logic [2:0]      ack_stage_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      ack_valid_stage <= '0;
    end
    else begin
      ack_valid_stage <= {ack_valid_stage[1:0], chosen != 4'b0000};
    end
  end

  assign ack_stage_enable = {ack_valid_stage[1:0], queue_valid != 4'b0000};

  for (genvar n = 0; n < 3; n++) begin : ack_stage
    logic [8:0] dest_stored;
    logic       ordered_stored;
    logic [7:0] count_stored;
    logic       underflow_stored;
    logic [8:0] dest_in;
    logic       ordered_in;
    logic [7:0] count_in;
    logic       underflow_in;

    if (n == 0) begin : from_queue
      always_comb begin
        dest_in = '0;
        ordered_in = 1'b0;
        count_in = '0;
        underflow_in = 1'b0;
        for (int k = 0; k < 4; k++) begin
          if (chosen[k]) begin
            dest_in = dest_in | queue_dest[k];
            ordered_in = ordered_in | queue_ordered[k];
            count_in = count_in | queue_count[k];
            underflow_in = underflow_in | queue_underflow[k];
          end
        end
      end
    end
    else begin : from_stage
      assign dest_in = ack_dest_stage[n - 1];
      assign ordered_in = ack_ordered_stage[n - 1];
      assign count_in = ack_count_stage[n - 1];
      assign underflow_in = ack_underflow_stage[n - 1];
    end

    clock_gate stage_gate (
      .clk         (clk),
      .enable      (ack_stage_enable[n]),
      .test_enable (scan_en),
      .gated_clk   (ack_stage_clock[n])
    );

    always_ff @(posedge ack_stage_clock[n]) begin
      dest_stored <= dest_in;
      ordered_stored <= ordered_in;
      count_stored <= count_in;
      underflow_stored <= underflow_in;
    end

    assign ack_dest_stage[n] = dest_stored;
    assign ack_ordered_stage[n] = ordered_stored;
    assign ack_count_stage[n] = count_stored;
    assign ack_underflow_stage[n] = underflow_stored;
  end

  // ---------------------------------------------------------------------------
  // Three lanes at each stage
  // ---------------------------------------------------------------------------

  logic [2:0]       reader_valid;
  logic [2:0][8:0]  reader_dest;
  logic [2:0][8:0]  tree_stage_dest;

  assign reader_valid = {ack_valid_stage[1], sum_valid};
  assign reader_dest = {ack_dest_stage[1], sum_dest};
  assign tree_stage_dest = {ack_dest_stage[2], tree_dest};

  // Result registers of all three lanes, and their copies one edge later
  logic [2:0]                  result_writes;
  logic [2:0][8:0]             result_dest;
  logic [2:0][STATE_BITS-1:0]  result_state;
  logic [2:0]                  delayed_writes;
  logic [2:0][STATE_BITS-1:0]  delayed_state;

  // ---------------------------------------------------------------------------
  // State banks
  // ---------------------------------------------------------------------------

  logic [3:0][63:0] state_data;

  for (genvar b = 0; b < 4; b++) begin : state_bank
    logic [2:0]   reader_hit;
    logic [2:0]   writer_hit;
    logic         read_enable;
    logic [6:0]   read_address;
    logic         write_enable;
    logic [6:0]   write_address;
    logic [63:0]  write_data;

    always_comb begin
      read_address = '0;
      write_address = '0;
      write_data = '0;
      for (int i = 0; i < 3; i++) begin
        reader_hit[i] = reader_valid[i] && reader_dest[i][1:0] == 2'(b);
        writer_hit[i] = result_writes[i] && result_dest[i][1:0] == 2'(b);
        if (reader_hit[i]) begin
          read_address = read_address | reader_dest[i][8:2];
        end
        if (writer_hit[i]) begin
          write_address = write_address | result_dest[i][8:2];
          write_data[STATE_BITS-1:0] = write_data[STATE_BITS-1:0] | result_state[i];
        end
      end
      // No lane writes during the sweep, so the data is already zero
      if (sweeping) begin
        write_address = sweep_counter;
      end
    end

    assign read_enable = reader_hit != 3'b000;
    assign write_enable = sweeping || writer_hit != 3'b000;

    sram_two_port sram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (state_data[b]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    ({64{1'b1}})
    );

    // One reader and one writer per bank
    assert property (@(posedge clk) disable iff (reset !== 1'b0) $onehot0(reader_hit));
    assert property (@(posedge clk) disable iff (reset !== 1'b0) $onehot0(writer_hit));
    assert property (@(posedge clk) disable iff (reset !== 1'b0) sweeping |-> (reader_hit == 3'b000 && writer_hit == 3'b000));
  end

  // ---------------------------------------------------------------------------
  // Forwarding matches, found one stage ahead
  // ---------------------------------------------------------------------------

  // A state read at edge 5 misses the writes of the entries one and two
  // cycles ahead. They sit in the result and delayed registers when the
  // read data arrives, so their destinations are compared a cycle early.
  logic [2:0][2:0] near_match;
  logic [2:0][2:0] far_match;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      for (int k = 0; k < 3; k++) begin
        near_match[i][k] <= reader_dest[i] == tree_stage_dest[k];
        far_match[i][k] <= reader_dest[i] == result_dest[k];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tree 2: forwarded state of each lane
  // ---------------------------------------------------------------------------

  logic [2:0][STATE_BITS-1:0] current_state;
  logic [2:0][2:0]            near_hit;
  logic [2:0][2:0]            far_hit;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic [STATE_BITS-1:0] memory_state;
      logic [STATE_BITS-1:0] near_state;
      logic [STATE_BITS-1:0] far_state;
      memory_state = state_data[tree_stage_dest[i][1:0]][STATE_BITS-1:0];
      near_state = '0;
      far_state = '0;
      for (int k = 0; k < 3; k++) begin
        near_hit[i][k] = near_match[i][k] && result_writes[k];
        far_hit[i][k] = far_match[i][k] && delayed_writes[k];
        if (near_hit[i][k]) begin
          near_state = near_state | result_state[k];
        end
        if (far_hit[i][k]) begin
          far_state = far_state | delayed_state[k];
        end
      end
      if (near_hit[i] != 3'b000) begin
        current_state[i] = near_state;
      end
      else if (far_hit[i] != 3'b000) begin
        current_state[i] = far_state;
      end
      else begin
        current_state[i] = memory_state;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tree 2: request lanes
  // ---------------------------------------------------------------------------

  logic [1:0]                  lane_valid_next;
  logic [1:0]                  lane_fail_next;
  logic [1:0][3:0]             lane_path_next;
  logic [1:0][STATE_BITS-1:0]  lane_state_next;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      logic [3:0] pin;
      logic [7:0] count;
      logic [7:0] in_use;
      logic [7:0] count_next;
      logic [3:0] pin_next;
      logic [7:0] in_use_next;

      pin = current_state[l][3:0];
      count = current_state[l][11:4];
      in_use = current_state[l][19:12];

      // Ordered traffic keeps its pin while packets are outstanding
      lane_path_next[l] = (tree_ordered[l] && count != 8'd0) ? pin : tree_path[l];

      lane_fail_next[l] = in_use >= e2e_limit;
      lane_valid_next[l] = tree_valid[l] && !cancel[tree_source[l]];

      pin_next = tree_ordered[l] ? lane_path_next[l] : pin;
      count_next = (tree_ordered[l] && count != 8'd255) ? count + 8'd1 : count;
      in_use_next = in_use + 8'd1;
      lane_state_next[l] = {in_use_next, count_next, pin_next};
    end
  end

  // ---------------------------------------------------------------------------
  // Tree 2: acknowledge lane
  // ---------------------------------------------------------------------------

  logic [STATE_BITS-1:0] ack_state_next;
  logic                  ack_discard_next;

  always_comb begin
    logic [3:0] pin;
    logic [7:0] count;
    logic [7:0] in_use;
    logic [7:0] acknowledged;
    logic       in_use_short;
    logic       count_short;
    logic [7:0] count_next;
    logic [7:0] in_use_next;

    pin = current_state[ACK][3:0];
    count = current_state[ACK][11:4];
    in_use = current_state[ACK][19:12];
    acknowledged = ack_count_stage[2];

    // Counts stop at zero, and a shortfall is reported once
    in_use_short = in_use < acknowledged;
    count_short = ack_ordered_stage[2] && count < acknowledged;
    in_use_next = in_use_short ? 8'd0 : in_use - acknowledged;
    if (!ack_ordered_stage[2]) begin
      count_next = count;
    end
    else if (count_short) begin
      count_next = 8'd0;
    end
    else begin
      count_next = count - acknowledged;
    end
    ack_state_next = {in_use_next, count_next, pin};
    ack_discard_next = ack_underflow_stage[2] || in_use_short || count_short;
  end

  // ---------------------------------------------------------------------------
  // Result registers
  // ---------------------------------------------------------------------------

  logic [1:0]       result_valid;
  logic [1:0]       result_fail;
  logic [1:0][3:0]  result_source;
  logic [1:0][1:0]  result_slot;
  logic [1:0][3:0]  result_path;
  logic [1:0][2:0]  result_class;
  logic             ack_result_valid;
  logic             ack_result_discard;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= '0;
      ack_result_valid <= 1'b0;
      delayed_writes <= '0;
    end
    else begin
      result_valid <= lane_valid_next;
      ack_result_valid <= ack_valid_stage[2];
      delayed_writes <= result_writes;
    end
  end

  logic [2:0] result_clock;

  for (genvar l = 0; l < 2; l++) begin : lane_result
    clock_gate result_gate (
      .clk         (clk),
      .enable      (tree_valid[l]),
      .test_enable (scan_en),
      .gated_clk   (result_clock[l])
    );

    logic [3:0]            source_stored;
    logic [1:0]            slot_stored;
    logic [8:0]            dest_stored;
    logic                  fail_stored;
    logic [3:0]            path_stored;
    logic [2:0]            class_stored;
    logic [STATE_BITS-1:0] state_stored;

    always_ff @(posedge result_clock[l]) begin
      source_stored <= tree_source[l];
      slot_stored <= tree_slot[l];
      dest_stored <= tree_dest[l];
      fail_stored <= lane_fail_next[l];
      path_stored <= lane_path_next[l];
      class_stored <= tree_class[l];
      state_stored <= lane_state_next[l];
    end

    assign result_source[l] = source_stored;
    assign result_slot[l] = slot_stored;
    assign result_dest[l] = dest_stored;
    assign result_fail[l] = fail_stored;
    assign result_path[l] = path_stored;
    assign result_class[l] = class_stored;
    assign result_state[l] = state_stored;
    assign result_writes[l] = result_valid[l] && !fail_stored;
  end

  clock_gate ack_result_gate (
    .clk         (clk),
    .enable      (ack_valid_stage[2]),
    .test_enable (scan_en),
    .gated_clk   (result_clock[ACK])
  );

  logic [8:0]            ack_result_dest;
  logic [STATE_BITS-1:0] ack_result_state;

  always_ff @(posedge result_clock[ACK]) begin
    ack_result_dest <= ack_dest_stage[2];
    ack_result_state <= ack_state_next;
    ack_result_discard <= ack_discard_next;
  end

  assign result_dest[ACK] = ack_result_dest;
  assign result_state[ACK] = ack_result_state;
  assign result_writes[ACK] = ack_result_valid;

  // Delayed copies, for forwarding only
  logic delayed_clock;

  clock_gate delayed_gate (
    .clk         (clk),
    .enable      (result_writes != 3'b000),
    .test_enable (scan_en),
    .gated_clk   (delayed_clock)
  );

  always_ff @(posedge delayed_clock) begin
    delayed_state <= result_state;
  end

  // ---------------------------------------------------------------------------
  // Outputs of the result stage
  // ---------------------------------------------------------------------------

  logic [1:0] failed;

  assign failed = result_valid & result_fail;
  assign score_valid = result_valid & ~result_fail;
  assign score_source = result_source;
  assign score_slot = result_slot;
  assign score_path = result_path;

  // VC of the chosen path, looked up after Tree 2
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      score_nonmin[l] = 1'b0;
      for (int p = 0; p < PATHS; p++) begin
        if (result_path[l] == 4'(p)) begin
          score_nonmin[l] = nonmin_mask[p];
        end
      end
      score_vc[l] = vc_map[{result_class[l], score_nonmin[l]}];
    end
  end

  always_comb begin
    cancel = '0;
    for (int l = 0; l < 2; l++) begin
      if (failed[l]) begin
        cancel[result_source[l]] = 1'b1;
      end
    end
  end

  assign e2e_retry_events = {failed[0] && failed[1], failed[0] ^ failed[1]};
  assign ack_discard_event = ack_result_valid && ack_result_discard;

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------

  // At most one lane of a stage holds a destination
  for (genvar i = 0; i < 3; i++) begin : forward_check
    assert property (@(posedge clk) disable iff (reset !== 1'b0) $onehot0(near_hit[i]));
    assert property (@(posedge clk) disable iff (reset !== 1'b0) $onehot0(far_hit[i]));
  end

  // The acknowledge queue never overflows
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !overflow);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (queue_valid & (queue_valid + 4'd1)) == 4'b0000);

  // No traffic before the sweep ends
  assert property (@(posedge clk) disable iff (reset !== 1'b0) sweeping |-> (queue_valid == 4'b0000 && tree_valid == 2'b00 && pick_valid == 2'b00));

  // The two lanes never hold one source
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (failed == 2'b11) |-> (result_source[0] != result_source[1]));

endmodule
