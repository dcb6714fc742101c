// =============================================================================
// path_scorer.sv    Weighted path sums and minimum trees, two lanes
// =============================================================================

module path_scorer #(
  parameter int PATHS = 16
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // Configuration
  input  logic [2:0]            remote_weight,
  input  logic [PATHS-1:0]      ordered_mask,
  input  logic [PATHS-1:0]      unordered_mask,
  input  logic [PATHS-1:0][8:0] local_term,

  // Sources whose entry failed its end-to-end check
  input  logic [15:0]           cancel,

  // Pick registers
  input  logic [1:0]            pick_valid,
  input  logic [1:0][3:0]       pick_source,
  input  logic [1:0][1:0]       pick_slot,
  input  logic [1:0][8:0]       pick_dest,
  input  logic [1:0][2:0]       pick_class,
  input  logic [1:0]            pick_ordered,

  // Load table words of the four banks
  input  logic [3:0][63:0]      load_data,

  // Sum registers, for the destination state read
  output logic [1:0]            sum_valid,
  output logic [1:0][8:0]       sum_dest,

  // Group registers and the final minimum
  output logic [1:0]            tree_valid,
  output logic [1:0][3:0]       tree_source,
  output logic [1:0][1:0]       tree_slot,
  output logic [1:0][8:0]       tree_dest,
  output logic [1:0][2:0]       tree_class,
  output logic [1:0]            tree_ordered,
  output logic [1:0][3:0]       tree_path
);

  localparam int GROUPS = (PATHS + 3) / 4;

  // Candidate key: excluded flag above the 10-bit score
  localparam logic [10:0] NO_CANDIDATE = 11'h7FF;

  // Winner of four keys. Equal keys go to the first in the order that starts
  // at position `rotation`.
  function automatic logic [3:0] least_of_four(input logic [3:0][10:0] key, input logic [1:0] rotation);
    logic [3:0][3:0] beats;
    logic [3:0] winner;
    beats = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        logic earlier;
        earlier = (2'(i) - rotation) < (2'(j) - rotation);
        beats[i][j] = (key[i] < key[j]) || (key[i] == key[j] && earlier);
        beats[j][i] = !beats[i][j];
      end
    end
    for (int i = 0; i < 4; i++) begin
      winner[i] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j != i) begin
          winner[i] = winner[i] & beats[i][j];
        end
      end
    end
    return winner;
  endfunction

  logic [15:0] cancel_delayed;

  // A pick made while its source was cancelled is dropped one stage later
  always_ff @(posedge clk) begin
    if (reset) begin
      cancel_delayed <= '0;
    end
    else begin
      cancel_delayed <= cancel;
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration aligned with the local terms
  // ---------------------------------------------------------------------------

  // The local terms use the weights and the non-minimal penalty of two cycles
  // earlier, so the remote weight and the candidate masks are delayed by two
  // cycles too. Every request is then scored from one configuration value.
  logic [1:0][2:0]       remote_weight_delayed;
  logic [1:0][PATHS-1:0] ordered_mask_delayed;
  logic [1:0][PATHS-1:0] unordered_mask_delayed;

  always_ff @(posedge clk) begin
    remote_weight_delayed[0] <= remote_weight;
    remote_weight_delayed[1] <= remote_weight_delayed[0];
    ordered_mask_delayed[0] <= ordered_mask;
    ordered_mask_delayed[1] <= ordered_mask_delayed[0];
    unordered_mask_delayed[0] <= unordered_mask;
    unordered_mask_delayed[1] <= unordered_mask_delayed[0];
  end

  for (genvar l = 0; l < 2; l++) begin : lane

    // -------------------------------------------------------------------------
    // Tie-break generator
    // -------------------------------------------------------------------------

    localparam logic [15:0] SEED = (l == 0) ? 16'hACE1 : 16'h1D2B;

    logic [15:0] random;

    always_ff @(posedge clk) begin
      if (reset) begin
        random <= SEED;
      end
      else begin
        random <= {random[14:0], random[15] ^ random[14] ^ random[12] ^ random[3]};
      end
    end

    // -------------------------------------------------------------------------
    // Read stage
    // -------------------------------------------------------------------------

    logic       read_valid;
    logic [3:0] read_source;
    logic [1:0] read_slot;
    logic [8:0] read_dest;
    logic [2:0] read_class;
    logic       read_ordered;
    logic       read_clock;

    clock_gate read_gate (
      .clk         (clk),
      .enable      (pick_valid[l]),
      .test_enable (scan_en),
      .gated_clk   (read_clock)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        read_valid <= 1'b0;
      end
      else begin
        read_valid <= pick_valid[l] && !cancel[pick_source[l]] && !cancel_delayed[pick_source[l]];
      end
    end

    always_ff @(posedge read_clock) begin
      read_source <= pick_source[l];
      read_slot <= pick_slot[l];
      read_dest <= pick_dest[l];
      read_class <= pick_class[l];
      read_ordered <= pick_ordered[l];
    end

    // -------------------------------------------------------------------------
    // Sum stage
    // -------------------------------------------------------------------------

    logic [63:0]             load_word;
    logic [PATHS-1:0]        candidate;
    logic [PATHS-1:0][10:0]  key;

    assign load_word = load_data[read_dest[1:0]];
    assign candidate = read_ordered ? ordered_mask_delayed[1] : unordered_mask_delayed[1];

    always_comb begin
      for (int p = 0; p < PATHS; p++) begin
        logic [9:0] remote_term;
        remote_term = {7'd0, remote_weight_delayed[1]} * {6'd0, load_word[4*p +: 4]};
        key[p] = {!candidate[p], remote_term + {1'b0, local_term[p]}};
      end
    end

    logic                    sum_stage_valid;
    logic [3:0]              sum_source;
    logic [1:0]              sum_slot;
    logic [8:0]              sum_stage_dest;
    logic [2:0]              sum_class;
    logic                    sum_ordered;
    logic [PATHS-1:0][10:0]  sum_key;
    logic                    sum_clock;

    clock_gate sum_gate (
      .clk         (clk),
      .enable      (read_valid),
      .test_enable (scan_en),
      .gated_clk   (sum_clock)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        sum_stage_valid <= 1'b0;
      end
      else begin
        sum_stage_valid <= read_valid && !cancel[read_source];
      end
    end

    always_ff @(posedge sum_clock) begin
      sum_source <= read_source;
      sum_slot <= read_slot;
      sum_stage_dest <= read_dest;
      sum_class <= read_class;
      sum_ordered <= read_ordered;
      sum_key <= key;
    end

    assign sum_valid[l] = sum_stage_valid;
    assign sum_dest[l] = sum_stage_dest;

    // -------------------------------------------------------------------------
    // Tree 1: least key of each group of four
    // -------------------------------------------------------------------------

    logic [GROUPS-1:0][10:0] group_least;
    logic [GROUPS-1:0][1:0]  group_index;

    for (genvar g = 0; g < GROUPS; g++) begin : group
      logic [3:0][10:0] quad;
      logic [3:0]       winner;

      always_comb begin
        for (int i = 0; i < 4; i++) begin
          quad[i] = (4 * g + i < PATHS) ? sum_key[(4 * g + i) % PATHS] : NO_CANDIDATE;
        end
      end

      assign winner = least_of_four(quad, random[2*g +: 2]);

      always_comb begin
        group_least[g] = '0;
        group_index[g] = '0;
        for (int i = 0; i < 4; i++) begin
          if (winner[i]) begin
            group_least[g] = group_least[g] | quad[i];
            group_index[g] = group_index[g] | 2'(i);
          end
        end
      end
    end

    logic                    tree_stage_valid;
    logic [3:0]              tree_stage_source;
    logic [1:0]              tree_stage_slot;
    logic [8:0]              tree_stage_dest;
    logic [2:0]              tree_stage_class;
    logic                    tree_stage_ordered;
    logic [GROUPS-1:0][10:0] tree_least;
    logic [GROUPS-1:0][1:0]  tree_index;
    logic                    tree_clock;

    clock_gate tree_gate (
      .clk         (clk),
      .enable      (sum_stage_valid),
      .test_enable (scan_en),
      .gated_clk   (tree_clock)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        tree_stage_valid <= 1'b0;
      end
      else begin
        tree_stage_valid <= sum_stage_valid && !cancel[sum_source];
      end
    end

    always_ff @(posedge tree_clock) begin
      tree_stage_source <= sum_source;
      tree_stage_slot <= sum_slot;
      tree_stage_dest <= sum_stage_dest;
      tree_stage_class <= sum_class;
      tree_stage_ordered <= sum_ordered;
      tree_least <= group_least;
      tree_index <= group_index;
    end

    assign tree_valid[l] = tree_stage_valid;
    assign tree_source[l] = tree_stage_source;
    assign tree_slot[l] = tree_stage_slot;
    assign tree_dest[l] = tree_stage_dest;
    assign tree_class[l] = tree_stage_class;
    assign tree_ordered[l] = tree_stage_ordered;

    // -------------------------------------------------------------------------
    // Tree 2: least of the group winners
    // -------------------------------------------------------------------------

    logic [3:0][10:0] finalist;
    logic [3:0]       final_winner;
    logic [3:0]       final_path;
    logic             final_candidate;

    always_comb begin
      for (int g = 0; g < 4; g++) begin
        finalist[g] = (g < GROUPS) ? tree_least[g % GROUPS] : NO_CANDIDATE;
      end
    end

    assign final_winner = least_of_four(finalist, random[15:14]);

    always_comb begin
      final_path = '0;
      final_candidate = 1'b0;
      for (int g = 0; g < 4; g++) begin
        if (final_winner[g] && g < GROUPS) begin
          final_path = final_path | {2'(g), tree_index[g % GROUPS]};
          final_candidate = final_candidate | !tree_least[g % GROUPS][10];
        end
      end
    end

    // An empty candidate mask selects path 0
    assign tree_path[l] = final_candidate ? final_path : 4'd0;

    // Exactly one winner in each tree
    assert property (@(posedge clk) disable iff (reset !== 1'b0) $onehot(final_winner));
  end

endmodule
