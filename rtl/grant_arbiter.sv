// =============================================================================
// grant_arbiter.sv    Two-grant round-robin pick and grant registers
// =============================================================================

module grant_arbiter (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  // Queue heads from the request intake
  input  logic [15:0]        head_valid,
  input  logic [15:0][4:0]   head_vc,
  input  logic [15:0][35:0]  head_word,
  output logic [15:0]        grant_pop,

  // Credit flags from the VC credit manager
  input  logic [31:0]        credit_one,
  input  logic [31:0]        credit_two,
  input  logic [31:0]        dedicated_one,
  input  logic [31:0]        dedicated_two,
  input  logic               shared_two,

  // Grants of this cycle to the VC credit manager
  output logic [31:0]        grant0_vc,
  output logic [31:0]        grant1_vc,
  output logic               grant1_dropped,
  output logic [1:0]         shared_draw,

  // Granted paths to the outstanding counters
  output logic [1:0]         granted_valid,
  output logic [1:0][3:0]    granted_path,

  // Grant buses at the notch
  output logic               grant0_valid,
  output logic [39:0]        grant0_data,
  output logic               grant1_valid,
  output logic [39:0]        grant1_data
);

  // ---------------------------------------------------------------------------
  // Prefix helpers
  // ---------------------------------------------------------------------------

  // Bit i is set when any bit below i is set, built as a log-depth prefix
  function automatic logic [15:0] any_below(input logic [15:0] bits);
    logic [15:0] prefix;
    prefix = bits << 1;
    prefix = prefix | (prefix << 1);
    prefix = prefix | (prefix << 2);
    prefix = prefix | (prefix << 4);
    prefix = prefix | (prefix << 8);
    return prefix;
  endfunction

  function automatic logic [15:0] any_above(input logic [15:0] bits);
    logic [15:0] prefix;
    prefix = bits >> 1;
    prefix = prefix | (prefix >> 1);
    prefix = prefix | (prefix >> 2);
    prefix = prefix | (prefix >> 4);
    prefix = prefix | (prefix >> 8);
    return prefix;
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++)
      if (onehot[i])
        index = index | 4'(i);
    return index;
  endfunction

  // ---------------------------------------------------------------------------
  // Head eligibility
  // ---------------------------------------------------------------------------

  logic [15:0] eligible;
  logic [15:0] head_credit_two;
  logic [15:0] head_dedicated_one;
  logic [15:0] head_dedicated_two;
  logic [15:0] passed_over;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      head_credit_two[i]    = credit_two[head_vc[i]];
      eligible[i]           = head_valid[i] & credit_one[head_vc[i]] & ~(passed_over[i] & ~head_credit_two[i]);
      head_dedicated_one[i] = dedicated_one[head_vc[i]];
      head_dedicated_two[i] = dedicated_two[head_vc[i]];
    end
  end

  // ---------------------------------------------------------------------------
  // Round-robin picks from both ends
  // ---------------------------------------------------------------------------

  // Sources above the one granted first in the last grant cycle
  logic [15:1] pointer_mask;
  logic [15:0] ahead;
  logic [15:0] behind;
  logic [15:0] first;
  logic [15:0] last;
  logic [15:0] second;
  logic        any_eligible;
  logic        two_eligible;

  assign ahead  = eligible & {pointer_mask, 1'b0};
  assign behind = eligible & ~{pointer_mask, 1'b0};

  always_comb begin
    if (|ahead)
      first = ahead & ~any_below(ahead);
    else
      first = eligible & ~any_below(eligible);

    if (|behind)
      last = behind & ~any_above(behind);
    else
      last = eligible & ~any_above(eligible);
  end

  // With two or more eligible heads the last one in round-robin order differs
  // from the first, so the second winner does not wait for the first
  assign any_eligible = |eligible;
  assign two_eligible = |(eligible & any_below(eligible));
  assign second       = last & {16{two_eligible}};

  // ---------------------------------------------------------------------------
  // Conflict check
  // ---------------------------------------------------------------------------

  logic [4:0] first_vc;
  logic [4:0] second_vc;
  logic       same_vc;
  logic       first_shared;
  logic       first_credit_two;
  logic       second_shared;
  logic       conflict;
  logic       second_granted;

  always_comb begin
    first_vc  = '0;
    second_vc = '0;
    for (int i = 0; i < 16; i++) begin
      first_vc  = first_vc | (head_vc[i] & {5{first[i]}});
      second_vc = second_vc | (head_vc[i] & {5{second[i]}});
    end
  end

  assign grant0_vc        = 32'(any_eligible) << first_vc;
  assign grant1_vc        = 32'(two_eligible) << second_vc;
  assign same_vc          = first_vc == second_vc;
  assign first_shared     = |(first & ~head_dedicated_one);
  assign first_credit_two = |(first & head_credit_two);

  // A second grant on the same VC takes the shared pool unless two dedicated credits are left
  always_comb begin
    if (same_vc)
      second_shared = |(second & ~head_dedicated_two);
    else
      second_shared = |(second & ~head_dedicated_one);
  end

  always_comb begin
    if (same_vc)
      conflict = ~first_credit_two;
    else
      conflict = first_shared & second_shared & ~shared_two;
  end

  // The credit manager takes the second grant as a candidate and drops it late
  assign second_granted = two_eligible & ~conflict;
  assign grant1_dropped = conflict;
  assign grant_pop      = first | (second & {16{~conflict}});
  assign shared_draw    = {second_shared, first_shared};

  // ---------------------------------------------------------------------------
  // Round-robin pointer
  // ---------------------------------------------------------------------------

  logic [15:1] pointer_next;
  logic        pointer_clk;

  always_comb begin
    for (int k = 1; k < 16; k++)
      pointer_next[k] = |(first & ((16'd1 << k) - 16'd1));
  end

  clock_gate pointer_gate (
    .clk         (clk),
    .enable      (any_eligible | reset),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  // The pointer moves to the source after the first winner
  always_ff @(posedge pointer_clk) begin
    if (reset)
      pointer_mask <= '0;
    else
      pointer_mask <= pointer_next;
  end

  // ---------------------------------------------------------------------------
  // Grant age order
  // ---------------------------------------------------------------------------

  // The pointer moves past every first winner, so two sources that wait on a
  // VC with one credit at a time would meet it where other grants left it,
  // and one of them could take every credit. While a VC has fewer than two
  // credits, a head on it is therefore passed over if a head on the same VC
  // waits whose source was granted less recently.
  // granted_before[i][j] (i < j) is set when source i was granted less
  // recently than source j. The order is read from registers only, in step
  // with the credit flags.
  logic [15:0][15:0] granted_before;
  logic [15:0][15:0] waits_longer;
  logic              order_clk;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        if (i < j)
          waits_longer[i][j] = ~granted_before[i][j];
        else if (i > j)
          waits_longer[i][j] = granted_before[j][i];
        else
          waits_longer[i][j] = 1'b0;
      end
    end
  end

  // waits_longer[i][j]: source j was granted less recently than source i
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      passed_over[i] = 1'b0;
      for (int j = 0; j < 16; j++) begin
        if (head_valid[j] && head_vc[j] == head_vc[i] && waits_longer[i][j])
          passed_over[i] = 1'b1;
      end
    end
  end

  clock_gate order_gate (
    .clk         (clk),
    .enable      (any_eligible | reset),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  // A granted source becomes the most recent. Of two grants in one cycle the
  // first counts as the earlier.
  always_ff @(posedge order_clk) begin
    for (int i = 0; i < 16; i++) begin
      for (int j = i + 1; j < 16; j++) begin
        if (reset)
          granted_before[i][j] <= 1'b0;
        else if (grant_pop[i] && grant_pop[j])
          granted_before[i][j] <= first[i];
        else if (grant_pop[i])
          granted_before[i][j] <= 1'b0;
        else if (grant_pop[j])
          granted_before[i][j] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Grant multiplexer and pick registers
  // ---------------------------------------------------------------------------

  logic [35:0]      first_word;
  logic [35:0]      second_word;
  logic [1:0]       pick_valid;
  logic [1:0][39:0] pick_word;
  logic             pick_clk;

  always_comb begin
    first_word  = '0;
    second_word = '0;
    for (int i = 0; i < 16; i++) begin
      first_word  = first_word  | (head_word[i] & {36{first[i]}});
      second_word = second_word | (head_word[i] & {36{second[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      pick_valid <= '0;
    else
      pick_valid <= {second_granted, any_eligible};
  end

  clock_gate pick_gate (
    .clk         (clk),
    .enable      (|head_valid),
    .test_enable (scan_en),
    .gated_clk   (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_word[0] <= {first_word, encode(first)};
    pick_word[1] <= {second_word, encode(second)};
  end

  assign granted_valid   = pick_valid;
  assign granted_path[0] = pick_word[0][16:13];
  assign granted_path[1] = pick_word[1][16:13];

  // ---------------------------------------------------------------------------
  // Notch output registers
  // ---------------------------------------------------------------------------

  logic notch0_clk;
  logic notch1_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      grant0_valid <= 1'b0;
      grant1_valid <= 1'b0;
    end else begin
      grant0_valid <= pick_valid[0];
      grant1_valid <= pick_valid[1];
    end
  end

  clock_gate notch0_gate (
    .clk         (clk),
    .enable      (pick_valid[0] | reset),
    .test_enable (scan_en),
    .gated_clk   (notch0_clk)
  );

  clock_gate notch1_gate (
    .clk         (clk),
    .enable      (pick_valid[1] | reset),
    .test_enable (scan_en),
    .gated_clk   (notch1_clk)
  );

  always_ff @(posedge notch0_clk) begin
    if (reset)
      grant0_data <= '0;
    else
      grant0_data <= pick_word[0];
  end

  always_ff @(posedge notch1_clk) begin
    if (reset)
      grant1_data <= '0;
    else
      grant1_data <= pick_word[1];
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  pop_count : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    $countones(grant_pop) <= 2);

  pops_differ : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    $onehot0(first) && $onehot0(second) && (first & second) == '0);

  pop_valid : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (grant_pop & ~eligible) == '0);

  for (genvar i = 0; i < 16; i++) begin : head
    vc_in_word : assert property (@(posedge clk) disable iff (reset !== 1'b0)
      head_valid[i] |-> head_vc[i] == head_word[i][17:13]);
  end

endmodule
