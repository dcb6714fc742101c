// =============================================================================
// vc_credit_manager.sv    Link credit pools and credit flags of 32 VCs
// =============================================================================

module vc_credit_manager (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               core_ready,

  // Credit returns at the notch pins
  input  logic [1:0]         credit_valid,
  input  logic [9:0]         credit_vc,

  // Pool sizes
  input  logic [31:0][3:0]   dedicated_size,
  input  logic [31:0][5:0]   shared_threshold,
  input  logic [7:0]         shared_size,

  // Grants of this cycle from the grant arbiter
  input  logic [31:0]        grant0_vc,
  input  logic [31:0]        grant1_vc,
  input  logic               grant1_dropped,
  input  logic [1:0]         shared_draw,

  // Credit flags
  output logic [31:0]        credit_one,
  output logic [31:0]        credit_two,
  output logic [31:0]        dedicated_one,
  output logic [31:0]        dedicated_two,
  output logic               shared_two,

  // Credits in use and discards
  output logic [31:0][3:0]   dedicated_used,
  output logic [31:0][5:0]   shared_held,
  output logic [7:0]         shared_used,
  output logic [1:0]         credit_discard_events
);

  // ---------------------------------------------------------------------------
  // Return registers
  // ---------------------------------------------------------------------------

  logic [1:0]      notch_valid;
  logic [1:0][4:0] notch_vc;
  logic [1:0]      return_valid;
  logic [1:0][4:0] return_vc;
  logic            return_clk;

  // Returns that arrive during reset or the sweep are dropped without a discard count
  always_ff @(posedge clk) begin
    if (reset)
      notch_valid <= '0;
    else
      notch_valid <= credit_valid & {2{core_ready}};
  end

  always_ff @(posedge clk) begin
    notch_vc <= credit_vc;
  end

  always_ff @(posedge clk) begin
    if (reset)
      return_valid <= '0;
    else
      return_valid <= notch_valid;
  end

  clock_gate return_gate (
    .clk         (clk),
    .enable      (|notch_valid),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_vc <= notch_vc;
  end

  // ---------------------------------------------------------------------------
  // Returns applied to each VC
  // ---------------------------------------------------------------------------

  // Return 0 is applied first, and each return gives back a shared credit before a dedicated one
  logic [31:0][1:0] return_count;
  logic [31:0][1:0] held_back;
  logic [31:0][1:0] dedicated_back;

  always_comb begin
    for (int v = 0; v < 32; v++) begin
      return_count[v]   = 2'(return_valid[0] && return_vc[0] == 5'(v))
                        + 2'(return_valid[1] && return_vc[1] == 5'(v));
      held_back[v]      = (6'(return_count[v]) > shared_held[v]) ? shared_held[v][1:0] : return_count[v];
      dedicated_back[v] = (4'(return_count[v] - held_back[v]) > dedicated_used[v])
                        ? dedicated_used[v][1:0] : (return_count[v] - held_back[v]);
    end
  end

  // Pool returns and discards come from per-VC status bits picked by the return VC,
  // which keeps the per-VC arithmetic off the path to the pool flags
  logic [31:0] held_one;
  logic [31:0] held_two;
  logic [31:0] in_use_one;
  logic [31:0] in_use_two;
  logic        return_same_vc;
  logic        return1_shared;
  logic        return1_discarded;
  logic [1:0]  pool_back;
  logic [1:0]  discard_total;

  always_comb begin
    for (int v = 0; v < 32; v++) begin
      held_one[v]   = shared_held[v] != '0;
      held_two[v]   = shared_held[v] > 6'd1;
      in_use_one[v] = held_one[v] || dedicated_used[v] != '0;
      in_use_two[v] = held_two[v] || dedicated_used[v] > 4'd1 || (held_one[v] && dedicated_used[v] != '0);
    end
  end

  assign return_same_vc    = return_valid[0] && return_vc[0] == return_vc[1];
  assign return1_shared    = return_same_vc ? held_two[return_vc[1]] : held_one[return_vc[1]];
  assign return1_discarded = return_same_vc ? !in_use_two[return_vc[1]] : !in_use_one[return_vc[1]];

  assign pool_back     = 2'(return_valid[0] && held_one[return_vc[0]])
                       + 2'(return_valid[1] && return1_shared);
  assign discard_total = 2'(return_valid[0] && !in_use_one[return_vc[0]])
                       + 2'(return_valid[1] && return1_discarded);

  always_ff @(posedge clk) begin
    if (reset)
      credit_discard_events <= '0;
    else
      credit_discard_events <= discard_total;
  end

  // ---------------------------------------------------------------------------
  // Shared pool
  // ---------------------------------------------------------------------------

  // Room is the pool size less the credits in use. Every flag of the next cycle is
  // a compare of it with a small constant, selected early by the return count and
  // late by the draw count, which keeps adders out of the grant loop.
  logic signed [9:0] pool_room;
  logic        [5:0] pool_over;
  logic        [3:0] pool_above;
  logic        [1:0] pool_draws;
  logic              pool_one;
  logic              pool_two;

  assign pool_room = signed'(10'(shared_size)) - signed'(10'(shared_used));

  always_comb begin
    for (int j = 0; j < 6; j++)
      pool_over[j] = pool_room > signed'(10'(j - 2));
  end

  assign pool_above = 4'(pool_over >> (2'd2 - pool_back));

  // A dropped second grant draws nothing
  always_comb begin
    if (grant1_dropped)
      pool_draws = 2'(shared_draw[0]);
    else
      pool_draws = 2'(shared_draw[0]) + 2'(shared_draw[1]);
  end

  assign pool_one = pool_above[pool_draws];
  assign pool_two = pool_above[pool_draws + 2'd1];

  always_ff @(posedge clk) begin
    if (reset) begin
      shared_used <= '0;
      shared_two  <= 1'b0;
    end else begin
      shared_used <= shared_used - 8'(pool_back) + 8'(pool_draws);
      shared_two  <= pool_two;
    end
  end

  // ---------------------------------------------------------------------------
  // Per-VC counters and flags
  // ---------------------------------------------------------------------------

  logic [31:0][1:0] dedicated_draws;
  logic [31:0][1:0] held_draws;

  for (genvar v = 0; v < 32; v++) begin : vc
    logic        [3:0]      dedicated_register;
    logic        [5:0]      held_register;
    logic        [3:0]      dedicated_base;
    logic        [5:0]      held_base;
    logic signed [5:0]      dedicated_room;
    logic signed [7:0]      held_room;
    logic        [5:0]      dedicated_over;
    logic        [5:0]      held_over;
    logic        [3:0]      dedicated_above;
    logic        [3:0]      held_above;
    logic        [2:0][1:0] dedicated_draw_candidate;
    logic        [2:0][1:0] held_draw_candidate;
    logic        [2:0]      dedicated_one_candidate;
    logic        [2:0]      dedicated_two_candidate;
    logic        [2:0]      room_one_candidate;
    logic        [2:0]      room_two_candidate;
    logic        [2:0][3:0] dedicated_count_candidate;
    logic        [2:0][5:0] held_count_candidate;
    logic        [1:0]      grant_count;
    logic                   dedicated_one_next;
    logic                   dedicated_two_next;
    logic                   room_one;
    logic                   room_two;
    logic                   counter_clk;

    assign dedicated_base = dedicated_register - 4'(dedicated_back[v]);
    assign held_base      = held_register - 6'(held_back[v]);
    assign dedicated_room = signed'(6'(dedicated_size[v])) - signed'(6'(dedicated_register));
    assign held_room      = signed'(8'(shared_threshold[v])) - signed'(8'(held_register));

    // Candidates for no grant, one grant and two grants on this VC
    always_comb begin
      for (int j = 0; j < 6; j++) begin
        dedicated_over[j] = dedicated_room > signed'(6'(j - 2));
        held_over[j]      = held_room > signed'(8'(j - 2));
      end
      dedicated_above = 4'(dedicated_over >> (2'd2 - dedicated_back[v]));
      held_above      = 4'(held_over >> (2'd2 - held_back[v]));

      dedicated_draw_candidate[0] = 2'd0;
      dedicated_draw_candidate[1] = 2'(dedicated_one[v]);
      dedicated_draw_candidate[2] = dedicated_two[v] ? 2'd2 : 2'(dedicated_one[v]);

      for (int n = 0; n < 3; n++) begin
        held_draw_candidate[n]       = 2'(n) - dedicated_draw_candidate[n];
        dedicated_one_candidate[n]   = dedicated_above[dedicated_draw_candidate[n]];
        dedicated_two_candidate[n]   = dedicated_above[dedicated_draw_candidate[n] + 2'd1];
        room_one_candidate[n]        = held_above[held_draw_candidate[n]];
        room_two_candidate[n]        = held_above[held_draw_candidate[n] + 2'd1];
        dedicated_count_candidate[n] = dedicated_base + 4'(dedicated_draw_candidate[n]);
        held_count_candidate[n]      = held_base + 6'(held_draw_candidate[n]);
      end
    end

    always_comb begin
      if (grant1_dropped)
        grant_count = 2'(grant0_vc[v]);
      else
        grant_count = 2'(grant0_vc[v]) + 2'(grant1_vc[v]);
    end

    assign dedicated_draws[v] = dedicated_draw_candidate[grant_count];
    assign held_draws[v]      = held_draw_candidate[grant_count];
    assign dedicated_one_next = dedicated_one_candidate[grant_count];
    assign dedicated_two_next = dedicated_two_candidate[grant_count];
    assign room_one           = room_one_candidate[grant_count];
    assign room_two           = room_two_candidate[grant_count];

    // Counters

    clock_gate counter_gate (
      .clk         (clk),
      .enable      (grant0_vc[v] | grant1_vc[v] | (return_count[v] != 2'd0) | reset),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (reset) begin
        dedicated_register <= '0;
        held_register      <= '0;
      end else begin
        dedicated_register <= dedicated_count_candidate[grant_count];
        held_register      <= held_count_candidate[grant_count];
      end
    end

    assign dedicated_used[v] = dedicated_register;
    assign shared_held[v]    = held_register;

    // Flags

    always_ff @(posedge clk) begin
      if (reset) begin
        credit_one[v]    <= 1'b0;
        credit_two[v]    <= 1'b0;
        dedicated_one[v] <= 1'b0;
        dedicated_two[v] <= 1'b0;
      end else begin
        credit_one[v]    <= dedicated_one_next | (room_one & pool_one);
        credit_two[v]    <= dedicated_two_next
                          | (dedicated_one_next & room_one & pool_one)
                          | (room_two & pool_two);
        dedicated_one[v] <= dedicated_one_next;
        dedicated_two[v] <= dedicated_two_next;
      end
    end

    // Assertions

    grant_has_credit : assert property (@(posedge clk) disable iff (reset !== 1'b0)
      grant_count != 2'd0 |-> credit_one[v]);

    grants_have_two_credits : assert property (@(posedge clk) disable iff (reset !== 1'b0)
      grant_count == 2'd2 |-> credit_two[v]);

    dedicated_within_pool : assert property (@(posedge clk) disable iff (reset !== 1'b0)
      dedicated_draws[v] != 2'd0 |-> 5'(dedicated_used[v]) + 5'(dedicated_draws[v]) <= 5'($past(dedicated_size[v])));

    held_within_threshold : assert property (@(posedge clk) disable iff (reset !== 1'b0)
      held_draws[v] != 2'd0 |-> 7'(shared_held[v]) + 7'(held_draws[v]) <= 7'($past(shared_threshold[v])));

    returns_within_use : assert property (@(posedge clk) disable iff (reset !== 1'b0)
      4'(dedicated_back[v]) <= dedicated_used[v] && 6'(held_back[v]) <= shared_held[v]);
  end

  // ---------------------------------------------------------------------------
  // Pool assertions
  // ---------------------------------------------------------------------------

  logic [2:0] held_draw_total;
  logic [2:0] held_back_total;
  logic [8:0] held_total;

  always_comb begin
    held_draw_total = '0;
    held_back_total = '0;
    held_total      = '0;
    for (int v = 0; v < 32; v++) begin
      held_draw_total = held_draw_total + 3'(held_draws[v]);
      held_back_total = held_back_total + 3'(held_back[v]);
      held_total      = held_total + 9'(shared_held[v]);
    end
  end

  shared_within_pool : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    pool_draws != 2'd0 |-> 9'(shared_used) + 9'(pool_draws) <= 9'($past(shared_size)));

  shared_draws_agree : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    held_draw_total == 3'(pool_draws));

  shared_returns_agree : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    held_back_total == 3'(pool_back));

  shared_used_total : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    held_total == 9'(shared_used));

endmodule
