// =============================================================================
// pair_picker.sv    Issue of two queue entries to different banks
// =============================================================================

module pair_picker (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // Next unissued entry of each source
  input  logic [15:0]      candidate_valid,
  input  logic [15:0][1:0] candidate_slot,
  input  logic [15:0][8:0] candidate_dest,
  input  logic [15:0][2:0] candidate_class,
  input  logic [15:0]      candidate_ordered,

  // Bank left free for the acknowledge lane
  input  logic [3:0]       excluded_bank,
  output logic [3:0]       bank_requested,

  // Sources issued at the coming edge
  output logic [15:0]      issue,

  // Pick registers
  output logic [1:0]       pick_valid,
  output logic [1:0][3:0]  pick_source,
  output logic [1:0][1:0]  pick_slot,
  output logic [1:0][8:0]  pick_dest,
  output logic [1:0][2:0]  pick_class,
  output logic [1:0]       pick_ordered
);

  function automatic logic [15:0] lowest_one(input logic [15:0] vector);
    return vector & (~vector + 16'd1);
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++) begin
      if (onehot[i]) begin
        index = index | 4'(i);
      end
    end
    return index;
  endfunction

  // ---------------------------------------------------------------------------
  // Round-robin winner of each bank
  // ---------------------------------------------------------------------------

  logic [3:0][15:0] bank_request;
  logic [3:0][3:0]  bank_pointer;
  logic [3:0][15:0] bank_winner;
  logic [3:0][3:0]  bank_source;
  logic [3:0][1:0]  bank_slot;
  logic [3:0][8:0]  bank_dest;
  logic [3:0][2:0]  bank_class;
  logic [3:0]       bank_ordered;
  logic [3:0]       bank_available;

  for (genvar b = 0; b < 4; b++) begin : bank
    logic [15:0] upper;

    always_comb begin
      for (int s = 0; s < 16; s++) begin
        bank_request[b][s] = candidate_valid[s] && candidate_dest[s][1:0] == 2'(b);
      end
    end

    assign upper = bank_request[b] & (16'hFFFF << bank_pointer[b]);
    assign bank_winner[b] = (upper != '0) ? lowest_one(upper) : lowest_one(bank_request[b]);
    assign bank_source[b] = encode(bank_winner[b]);
    assign bank_requested[b] = bank_request[b] != '0;
    assign bank_available[b] = bank_requested[b] && !excluded_bank[b];

    // Winner's fields
    always_comb begin
      bank_slot[b] = '0;
      bank_dest[b] = '0;
      bank_class[b] = '0;
      bank_ordered[b] = 1'b0;
      for (int s = 0; s < 16; s++) begin
        if (bank_winner[b][s]) begin
          bank_slot[b] = bank_slot[b] | candidate_slot[s];
          bank_dest[b] = bank_dest[b] | candidate_dest[s];
          bank_class[b] = bank_class[b] | candidate_class[s];
          bank_ordered[b] = bank_ordered[b] | candidate_ordered[s];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Two banks in rotating order
  // ---------------------------------------------------------------------------

  logic [1:0] bank_turn;
  logic [1:0] lane_found;
  logic [1:0][1:0] lane_bank;
  logic [3:0] bank_chosen;

  always_comb begin
    lane_found = '0;
    lane_bank = '0;
    for (int k = 0; k < 4; k++) begin
      logic [1:0] b;
      b = bank_turn + 2'(k);
      if (bank_available[b]) begin
        if (!lane_found[0]) begin
          lane_found[0] = 1'b1;
          lane_bank[0] = b;
        end
        else if (!lane_found[1]) begin
          lane_found[1] = 1'b1;
          lane_bank[1] = b;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_chosen[b] = (lane_found[0] && lane_bank[0] == 2'(b)) || (lane_found[1] && lane_bank[1] == 2'(b));
    end
  end

  always_comb begin
    issue = '0;
    for (int b = 0; b < 4; b++) begin
      if (bank_chosen[b]) begin
        issue = issue | bank_winner[b];
      end
    end
  end

  // Pointers move past the sources and banks just served
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_pointer <= '0;
      bank_turn <= '0;
    end
    else begin
      for (int b = 0; b < 4; b++) begin
        if (bank_chosen[b]) begin
          bank_pointer[b] <= bank_source[b] + 4'd1;
        end
      end
      if (lane_found[1]) begin
        bank_turn <= lane_bank[1] + 2'd1;
      end
      else if (lane_found[0]) begin
        bank_turn <= lane_bank[0] + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pick registers
  // ---------------------------------------------------------------------------

  logic pick_clock;

  clock_gate pick_gate (
    .clk         (clk),
    .enable      (candidate_valid != '0),
    .test_enable (scan_en),
    .gated_clk   (pick_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= '0;
    end
    else begin
      pick_valid <= lane_found;
    end
  end

  always_ff @(posedge pick_clock) begin
    for (int l = 0; l < 2; l++) begin
      pick_source[l] <= bank_source[lane_bank[l]];
      pick_slot[l] <= bank_slot[lane_bank[l]];
      pick_dest[l] <= bank_dest[lane_bank[l]];
      pick_class[l] <= bank_class[lane_bank[l]];
      pick_ordered[l] <= bank_ordered[lane_bank[l]];
    end
  end

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------

  // Lanes are on different banks
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (pick_valid == 2'b11) |-> (pick_dest[0][1:0] != pick_dest[1][1:0]));

  // At most one entry per source and per bank, two in all
  assert property (@(posedge clk) disable iff (reset !== 1'b0) $countones(issue) == 32'($countones(lane_found)));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (issue & ~candidate_valid) == '0);

  // A bank left free is not picked
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (bank_chosen & excluded_bank) == '0);

endmodule
