// =============================================================================
// request_intake.sv    Request port registers and source queues
// =============================================================================

module request_intake (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              core_ready,

  // Request ports
  input  logic [15:0]       req_valid,
  input  logic [415:0]      req_data,
  output logic [15:0]       req_ready,

  // Next unissued entry of each source
  output logic [15:0]       candidate_valid,
  output logic [15:0][1:0]  candidate_slot,
  output logic [15:0][8:0]  candidate_dest,
  output logic [15:0][2:0]  candidate_class,
  output logic [15:0]       candidate_ordered,
  input  logic [15:0]       issue,

  // Issue pointer returns to the entry that failed its end-to-end check
  input  logic [15:0]       rewind,

  // Scored entries from the write stage
  input  logic [1:0]        score_valid,
  input  logic [1:0][3:0]   score_source,
  input  logic [1:0][1:0]   score_slot,
  input  logic [1:0][3:0]   score_path,
  input  logic [1:0][4:0]   score_vc,
  input  logic [1:0]        score_nonmin,

  // Queue heads to the grant arbiter
  output logic [15:0]       head_valid,
  output logic [15:0][4:0]  head_vc,
  output logic [15:0][35:0] head_word,
  input  logic [15:0]       grant_pop
);

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic [15:0]       port_valid;
  logic [15:0]       port_ready;
  logic [15:0][25:0] port_request;
  logic [15:0]       transfer;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= '0;
      port_ready <= '0;
    end
    else begin
      port_valid <= req_valid;
      port_ready <= req_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_request <= req_data;
  end

  // A request is taken at the edge that samples it with req_ready high
  assign transfer = port_valid & port_ready;

  // ---------------------------------------------------------------------------
  // Source queues
  // ---------------------------------------------------------------------------

  logic [15:0][1:0] scored_slot;

  for (genvar s = 0; s < 16; s++) begin : source

    // Pointers with a wrap bit: head is the oldest entry, scored the first
    // entry without a path, issued the next to pick, tail the next to write.
    logic [2:0]       head;
    logic [2:0]       scored;
    logic [2:0]       issued;
    logic [2:0]       tail;
    logic [2:0]       occupancy;
    logic [2:0]       scored_count;

    logic [3:0][25:0] entry_request;
    logic [3:0][9:0]  entry_score;

    logic             score_hit;
    logic [9:0]       score_fields;
    logic             ready_next;

    // Scored entry of this source, at most one per cycle
    always_comb begin
      score_hit = 1'b0;
      score_fields = '0;
      for (int l = 0; l < 2; l++) begin
        if (score_valid[l] && score_source[l] == 4'(s)) begin
          score_hit = 1'b1;
          score_fields = score_fields | {score_nonmin[l], score_vc[l], score_path[l]};
        end
      end
    end

    assign occupancy = tail - head;
    assign scored_slot[s] = scored[1:0];
    assign scored_count = scored - head;

    // Entries
    for (genvar k = 0; k < 4; k++) begin : slot
      logic        request_clock;
      logic        score_clock;
      logic [25:0] stored_request;
      logic [9:0]  stored_score;
      logic        write_request;
      logic        write_score;

      assign write_request = transfer[s] && tail[1:0] == 2'(k);
      assign write_score = score_hit && scored[1:0] == 2'(k);

      clock_gate request_gate (
        .clk         (clk),
        .enable      (write_request),
        .test_enable (scan_en),
        .gated_clk   (request_clock)
      );

      clock_gate score_gate (
        .clk         (clk),
        .enable      (write_score),
        .test_enable (scan_en),
        .gated_clk   (score_clock)
      );

      always_ff @(posedge request_clock) begin
        stored_request <= port_request[s];
      end

      always_ff @(posedge score_clock) begin
        stored_score <= score_fields;
      end

      assign entry_request[k] = stored_request;
      assign entry_score[k] = stored_score;
    end

    // Pointers
    always_ff @(posedge clk) begin
      if (reset) begin
        head <= '0;
        scored <= '0;
        issued <= '0;
        tail <= '0;
      end
      else begin
        if (transfer[s]) begin
          tail <= tail + 3'd1;
        end
        if (grant_pop[s]) begin
          head <= head + 3'd1;
        end
        if (score_hit) begin
          scored <= scored + 3'd1;
        end
        if (rewind[s]) begin
          issued <= scored;
        end
        else if (issue[s]) begin
          issued <= issued + 3'd1;
        end
      end
    end

    // Next entry to issue, registered for the pair picker. The rewind and
    // the picker's issue bit arrive late, so every possible entry is
    // prepared and they only select among them.
    logic [2:0]  tail_next;
    logic [2:0]  step_position;
    logic [12:0] hold_request;
    logic [12:0] step_request;
    logic [12:0] rewind_request;
    logic        hold_valid_next;
    logic        step_valid_next;
    logic        rewind_valid_next;
    logic        candidate_stored_valid;
    logic [12:0] candidate_stored;
    logic        candidate_clock;

    assign tail_next = tail + 3'(transfer[s]);
    assign step_position = issued + 3'd1;
    assign hold_valid_next = issued != tail_next;
    assign step_valid_next = step_position != tail_next;
    assign rewind_valid_next = scored != tail_next;
    assign hold_request = (transfer[s] && issued == tail) ? port_request[s][12:0] : entry_request[issued[1:0]][12:0];
    assign step_request = (transfer[s] && step_position == tail) ? port_request[s][12:0] : entry_request[step_position[1:0]][12:0];
    assign rewind_request = entry_request[scored[1:0]][12:0];

    clock_gate candidate_gate (
      .clk         (clk),
      .enable      (transfer[s] || candidate_stored_valid || rewind[s]),
      .test_enable (scan_en),
      .gated_clk   (candidate_clock)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        candidate_stored_valid <= 1'b0;
      end
      else begin
        if (rewind[s]) begin
          candidate_stored_valid <= rewind_valid_next;
        end
        else if (issue[s]) begin
          candidate_stored_valid <= step_valid_next;
        end
        else begin
          candidate_stored_valid <= hold_valid_next;
        end
      end
    end

    always_ff @(posedge candidate_clock) begin
      if (rewind[s]) begin
        candidate_stored <= rewind_request;
      end
      else if (issue[s]) begin
        candidate_stored <= step_request;
      end
      else begin
        candidate_stored <= hold_request;
      end
    end

    assign candidate_valid[s] = candidate_stored_valid;
    assign candidate_slot[s] = issued[1:0];
    assign candidate_dest[s] = candidate_stored[8:0];
    assign candidate_class[s] = candidate_stored[11:9];
    assign candidate_ordered[s] = candidate_stored[12];

    // Ready counts the request in the port register and one that may be
    // taken at the coming edge, but not a grant at that edge.
    assign ready_next = core_ready && (occupancy + 3'(transfer[s]) + 3'(req_ready[s]) <= 3'd3);

    always_ff @(posedge clk) begin
      if (reset) begin
        req_ready[s] <= 1'b0;
      end
      else begin
        req_ready[s] <= ready_next;
      end
    end

    // -------------------------------------------------------------------------
    // Head registers
    // -------------------------------------------------------------------------

    // The next head is prepared from registers before the grant arbiter
    // decides. A pop only opens the head register's clock gate and selects
    // the valid bit, which keeps the response to grant_pop short.
    logic [1:0]  second_slot;
    logic [25:0] second_request;
    logic [9:0]  second_score;
    logic [25:0] first_request;
    logic        pop_valid;
    logic        load_valid;
    logic [35:0] head_next;
    logic        head_enable;
    logic        head_clock;
    logic [35:0] head_stored;

    assign second_slot = head[1:0] + 2'd1;
    assign second_request = entry_request[second_slot];
    assign second_score = (scored_count >= 3'd2) ? entry_score[second_slot] : score_fields;
    assign first_request = entry_request[head[1:0]];

    assign pop_valid = scored_count >= 3'd2 || (scored_count == 3'd1 && score_hit);
    assign load_valid = head_valid[s] || score_hit;

    // Behind a valid head the next entry waits, else the entry just scored
    always_comb begin
      if (head_valid[s]) begin
        head_next = {second_request[25:13], second_score[9], second_request[12:9], second_score[8:0], second_request[8:0]};
      end
      else begin
        head_next = {first_request[25:13], score_fields[9], first_request[12:9], score_fields[8:0], first_request[8:0]};
      end
    end

    assign head_enable = grant_pop[s] || (!head_valid[s] && score_hit);

    clock_gate head_gate (
      .clk         (clk),
      .enable      (head_enable),
      .test_enable (scan_en),
      .gated_clk   (head_clock)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        head_valid[s] <= 1'b0;
      end
      else begin
        head_valid[s] <= grant_pop[s] ? pop_valid : load_valid;
      end
    end

    always_ff @(posedge head_clock) begin
      head_stored <= head_next;
    end

    assign head_word[s] = head_stored;
    assign head_vc[s] = head_stored[17:13];

    // -------------------------------------------------------------------------
    // Invariants
    // -------------------------------------------------------------------------

    // Ready never lets the queue overflow
    assert property (@(posedge clk) disable iff (reset !== 1'b0) occupancy <= 3'd4);
    assert property (@(posedge clk) disable iff (reset !== 1'b0) !(transfer[s] && occupancy == 3'd4));

    // Entries are scored in queue order and only when issued
    assert property (@(posedge clk) disable iff (reset !== 1'b0) score_hit |-> (scored != issued));
    assert property (@(posedge clk) disable iff (reset !== 1'b0) score_hit |-> !rewind[s]);
    assert property (@(posedge clk) disable iff (reset !== 1'b0) rewind[s] |-> (scored != issued));

    // The candidate registers follow the issue pointer
    assert property (@(posedge clk) disable iff (reset !== 1'b0) candidate_stored_valid == (issued != tail));

    // The head register mirrors the oldest scored entry
    assert property (@(posedge clk) disable iff (reset !== 1'b0) head_valid[s] == (scored != head));
    assert property (@(posedge clk) disable iff (reset !== 1'b0) grant_pop[s] |-> head_valid[s]);
  end

  // Scored entries carry their own slot
  for (genvar l = 0; l < 2; l++) begin : score_check
    assert property (@(posedge clk) disable iff (reset !== 1'b0) score_valid[l] |-> (score_slot[l] == scored_slot[score_source[l]]));
  end

  // Two lanes never score one source in a cycle
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (score_valid == 2'b11) |-> (score_source[0] != score_source[1]));

endmodule
