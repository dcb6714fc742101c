// =============================================================================
// injection_arbiter_tb.sv    Self-checking testbench of the injection arbiter
// =============================================================================

`timescale 1ns/1ps

module injection_arbiter_tb;

  import reference_model_pkg::*;

  // ===========================================================================
  // Clocks, resets and ports
  // ===========================================================================

  logic          clk  = 1'b0;
  logic          aclk = 1'b0;
  logic          rst_n;
  logic          aresetn;

  logic [15:0]   req_valid;
  logic [415:0]  req_data;
  logic [15:0]   req_ready;

  logic          grant0_valid;
  logic [39:0]   grant0_data;
  logic          grant1_valid;
  logic [39:0]   grant1_data;

  logic [1:0]    credit_valid;
  logic [9:0]    credit_vc;

  logic          ack_valid;
  logic [8:0]    ack_dest;
  logic [3:0]    ack_path;
  logic          ack_ordered;
  logic [3:0]    ack_count;

  logic [1:0]    feedback_valid;
  logic [47:0]   feedback_data;

  logic          s_axi_awvalid;
  logic          s_axi_awready;
  logic [11:0]   s_axi_awaddr;
  logic          s_axi_wvalid;
  logic          s_axi_wready;
  logic [31:0]   s_axi_wdata;
  logic [3:0]    s_axi_wstrb;
  logic          s_axi_bvalid;
  logic          s_axi_bready;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arvalid;
  logic          s_axi_arready;
  logic [11:0]   s_axi_araddr;
  logic          s_axi_rvalid;
  logic          s_axi_rready;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;

  logic          scan_en;
  logic          test_mode;
  logic [11:0]   scan_in;
  logic [11:0]   scan_out;

  injection_arbiter dut (
    .clk            (clk),
    .aclk           (aclk),
    .rst_n          (rst_n),
    .aresetn        (aresetn),
    .req_valid      (req_valid),
    .req_data       (req_data),
    .req_ready      (req_ready),
    .grant0_valid   (grant0_valid),
    .grant0_data    (grant0_data),
    .grant1_valid   (grant1_valid),
    .grant1_data    (grant1_data),
    .credit_valid   (credit_valid),
    .credit_vc      (credit_vc),
    .ack_valid      (ack_valid),
    .ack_dest       (ack_dest),
    .ack_path       (ack_path),
    .ack_ordered    (ack_ordered),
    .ack_count      (ack_count),
    .feedback_valid (feedback_valid),
    .feedback_data  (feedback_data),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks change in one statement, so that every aclk edge falls in
  // the same time step as a clk rising edge. They start low in their
  // declarations, because an assignment at time zero would be a falling
  // edge in a four-state simulator.
  real period_ns;

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      {clk, aclk} = {1'b1, ~aclk};
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // ===========================================================================
  // Run state
  // ===========================================================================

  arbiter_model model;
  string        run_tests [$];
  string        test_name;
  int unsigned  seed;
  int unsigned  random_state;
  longint       cycle;
  event         cycle_done;
  int           grant_count;
  int           minimum_grants;
  longint       test_start;
  longint       test_deadline;
  int           grants_at_start;
  int           choices_at_start;
  int           lone_at_start;
  int           errors_at_start;

  typedef enum int {CORE_RESET, CORE_SWEEP, CORE_READY} core_state_t;

  localparam int CORE_RESET_EDGES = 4;
  localparam int AXI_RESET_EDGES  = 3;
  localparam int OPEN_LIMIT       = 'h10;
  localparam int FREED_GRANT      = 24;
  localparam int FAIR_SETTLE      = 16;

  core_state_t  core_state;
  bit           judging;
  bit           flushed;
  longint       reset_fall_cycle;
  longint       reset_rise_cycle;
  longint       ready_cycle;
  longint       axi_ready_in_sweep;
  int           aclk_edges_in_reset;

  logic [15:0]  seen_req_ready;
  bit           room_before [SOURCES];
  longint       accepted_cycle [SOURCES];

  longint       last_grant_cycle [DESTINATIONS];
  int           vc_grants [VCS];
  int           bank_grants [4];

  int           fair_vc;
  int           fair_sources [$];
  bit           fair_started [SOURCES];
  bit           fair_granted_since [SOURCES][SOURCES];
  bit           fair_idle_since [SOURCES][SOURCES];
  int           fair_checked;
  longint       fair_waiting_from;
  int           fair_rotation [$];
  int           fair_windows;
  bit           fair_window_reported;

  longint       last_ack_cycle;

  int           watch_dest;
  int           watch_limit;
  longint       watch_from;
  int           watch_grants;
  bit           watch_reported;

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic request_t random_request(int dest, bit ordered);
    request_t word;
    word.dest          = 9'(dest);
    word.traffic_class = 3'(random_range(0, 7));
    word.ordered       = ordered;
    word.length        = 6'(random_word());
    word.tag           = 7'(random_word());
    return word;
  endfunction

  // ===========================================================================
  // Stimulus queues and the link layer
  // ===========================================================================

  typedef struct {
    request_t word;
    longint   not_before;
  } request_stimulus_t;

  typedef struct {
    int     dest;
    int     path;
    bit     ordered;
    int     count;
    longint not_before;
  } ack_stimulus_t;

  typedef struct {
    bit [1:0] valid;
    int       vc [2];
    longint   not_before;
  } credit_stimulus_t;

  typedef struct {
    bit [1:0]  valid;
    feedback_t message [2];
    longint    not_before;
  } feedback_stimulus_t;

  request_stimulus_t  request_queue  [SOURCES][$];
  ack_stimulus_t      ack_queue      [$];
  credit_stimulus_t   credit_queue   [$];
  feedback_stimulus_t feedback_queue [$];

  // Granted packets not yet acknowledged, keyed {ordered, path, dest}
  longint link_packets [int][$];
  int     link_total;

  bit     auto_ack;
  int     ack_delay;
  int     ack_percent;
  int     ack_stream_key;
  bit     ack_hold_dest [DESTINATIONS];

  typedef struct {
    int     vc;
    longint due;
  } credit_due_t;

  credit_due_t credit_returns [$];
  bit          credit_manual [VCS];
  bit          auto_credit;
  int          credit_delay;
  bit          credit_hold [VCS];

  function automatic int link_key(int dest, int path, bit ordered);
    return {ordered, 4'(path), 9'(dest)};
  endfunction

  function automatic void link_record(grant_t word);
    int key = link_key(int'(word.dest), int'(word.path), word.ordered);
    link_packets[key].push_back(cycle);
    link_total++;
  endfunction

  function automatic void link_remove(int dest, int path, bit ordered, int count);
    int key = link_key(dest, path, ordered);
    if (!link_packets.exists(key))
      return;
    while (count > 0 && link_packets[key].size() > 0) begin
      void'(link_packets[key].pop_front());
      link_total--;
      count--;
    end
    if (link_packets[key].size() == 0)
      link_packets.delete(key);
  endfunction

  function automatic void link_clear();
    link_packets.delete();
    link_total = 0;
  endfunction

  // ===========================================================================
  // Core reset bookkeeping and per-cycle checks
  // ===========================================================================

  function automatic void flush_after_reset();
    flushed = 1;
    model.reset_core();
    link_clear();
    credit_returns.delete();
    for (int s = 0; s < SOURCES; s++)
      accepted_cycle[s] = -1;
  endfunction

  function automatic bit unknown(logic [39:0] value);
    return $isunknown(value);
  endfunction

  function automatic void observe();
    grant_t    word0;
    grant_t    word1;
    feedback_t messages [2];
    bit        in_reset_window;
    bit        transfer_window;

    // The synchronized reset acts at the second clk edge after rst_n falls,
    // and the pin registers are low from the fourth
    model.now = cycle;
    if (core_state != CORE_READY && aclk)
      aclk_edges_in_reset++;
    if (core_state == CORE_RESET && !flushed && cycle >= reset_fall_cycle + CORE_RESET_EDGES)
      flush_after_reset();
    in_reset_window = judging && core_state != CORE_READY && cycle >= reset_fall_cycle + CORE_RESET_EDGES;
    transfer_window = judging && core_state != CORE_READY && cycle > reset_fall_cycle + CORE_RESET_EDGES;

    // Grants on the pins after this edge
    if (judging) begin
      if (unknown({grant0_valid, grant1_valid}))
        model.fail("grant valid is unknown");
      if (in_reset_window) begin
        if (grant0_valid === 1'b1 || grant1_valid === 1'b1)
          model.fail("grant valid is high during reset or sweep");
      end else begin
        word0 = grant_t'(grant0_data);
        word1 = grant_t'(grant1_data);
        if (grant0_valid === 1'b1 && unknown(grant0_data))
          model.fail("grant word 0 is unknown");
        if (grant1_valid === 1'b1 && unknown(grant1_data))
          model.fail("grant word 1 is unknown");
        model.grant_pair(grant0_valid === 1'b1, word0, grant1_valid === 1'b1, word1);
        if (grant0_valid === 1'b1)
          granted(word0);
        if (grant1_valid === 1'b1)
          granted(word1);
      end
    end

    // Request transfers at this edge
    for (int s = 0; s < SOURCES; s++) begin
      if (!(req_valid[s] === 1'b1 && seen_req_ready[s] === 1'b1))
        continue;
      if (request_queue[s].size() == 0)
        continue;
      if (core_state == CORE_READY) begin
        model.request_accepted(s, request_queue[s][0].word);
        accepted_cycle[s] = cycle;
      end else if (transfer_window) begin
        model.fail($sformatf("source %0d transferred a request during reset or sweep", s));
      end
      void'(request_queue[s].pop_front());
    end

    // Returns, acknowledges and feedback sampled at this edge
    if (credit_valid[0])
      model.credit_return(int'(credit_vc[4:0]));
    if (credit_valid[1])
      model.credit_return(int'(credit_vc[9:5]));
    if (ack_valid) begin
      model.acknowledge(int'(ack_dest), int'(ack_path), ack_ordered, int'(ack_count));
      last_ack_cycle = cycle;
    end
    messages[0] = feedback_t'(feedback_data[23:0]);
    messages[1] = feedback_t'(feedback_data[47:24]);
    model.feedback_cycle(feedback_valid, messages);

    // Ready after this edge
    if (in_reset_window) begin
      if (core_state == CORE_RESET && req_ready !== 16'h0)
        model.fail($sformatf("req_ready is %04h while rst_n is low", req_ready));
      if (core_state == CORE_SWEEP && req_ready !== 16'h0) begin
        if (req_ready !== 16'hFFFF)
          model.fail($sformatf("req_ready rose as %04h, not for every source", req_ready));
        if (cycle - reset_rise_cycle > 136)
          model.fail($sformatf("core ready %0d cycles after rst_n rose", cycle - reset_rise_cycle));
        if (axi_ready_in_sweep >= 0 && axi_ready_in_sweep < cycle - 2)
          model.fail($sformatf("AXI address ready high at cycle %0d during reset or sweep",
                               axi_ready_in_sweep));
        ready_cycle = cycle;
        core_state  = CORE_READY;
        model.set_ready();
      end
    end
    if (judging && core_state != CORE_READY && aclk_edges_in_reset >= AXI_RESET_EDGES &&
        axi_ready_in_sweep < 0 && (s_axi_awready === 1'b1 || s_axi_arready === 1'b1))
      axi_ready_in_sweep = cycle;
    seen_req_ready = req_ready;

    // A source with room in its queue and port register sees req_ready high
    if (core_state == CORE_READY && cycle > ready_cycle + 2)
      for (int s = 0; s < SOURCES; s++) begin
        if (req_ready[s] !== 1'b1 && model.pending[s].size() <= 2 && room_before[s])
          model.fail($sformatf("req_ready[%0d] is low with %0d requests held", s,
                               model.pending[s].size()));
        room_before[s] = model.pending[s].size() <= 2;
      end

    model.end_cycle();
  endfunction

  function automatic void granted(grant_t word);
    grant_count++;
    link_record(word);
    last_grant_cycle[word.dest] = cycle;
    vc_grants[word.vc]++;
    bank_grants[word.dest[1:0]]++;
    if (fair_vc >= 0 && int'(word.vc) == fair_vc)
      fair_grant(int'(word.source));
    if (auto_credit && !credit_manual[word.vc]) begin
      credit_due_t entry;
      entry.vc  = int'(word.vc);
      entry.due = cycle + credit_delay;
      credit_returns.push_back(entry);
    end
  endfunction

  // ===========================================================================
  // Turns on a scarce VC
  // ===========================================================================

  // Entry [s][o] records whether source o was granted, or had no request
  // waiting, since the last grant of source s on the watched VC.
  function automatic void fair_start(int vc, int sources [$]);
    fair_vc              = vc;
    fair_sources         = sources;
    fair_checked         = 0;
    fair_waiting_from    = -1;
    fair_windows         = 0;
    fair_window_reported = 1'b0;
    fair_rotation.delete();
    for (int s = 0; s < SOURCES; s++) begin
      fair_started[s] = 1'b0;
      for (int o = 0; o < SOURCES; o++) begin
        fair_granted_since[s][o] = 1'b0;
        fair_idle_since[s][o]    = 1'b0;
      end
    end
  endfunction

  function automatic void fair_grant(int source);
    bit member = 1'b0;
    foreach (fair_sources[i])
      if (fair_sources[i] == source)
        member = 1'b1;
    if (!member) begin
      model.fail($sformatf("source %0d granted on VC %0d, which carries no request of it", source, fair_vc));
      return;
    end
    if (fair_started[source]) begin
      foreach (fair_sources[i]) begin
        int other = fair_sources[i];
        if (other != source && !fair_granted_since[source][other] && !fair_idle_since[source][other])
          model.fail($sformatf("source %0d granted twice in a row on VC %0d while source %0d waited on it",
                               source, fair_vc, other));
      end
      fair_checked++;
    end
    fair_started[source] = 1'b1;
    if (fair_waiting_from >= 0 && cycle - fair_waiting_from >= FAIR_SETTLE)
      fair_turn(source);
    foreach (fair_sources[i]) begin
      int other = fair_sources[i];
      fair_granted_since[source][other] = 1'b0;
      fair_idle_since[source][other]    = 1'b0;
      fair_granted_since[other][source] = 1'b1;
    end
  endfunction

  // While every watched source waits, each window of n consecutive grants on
  // the VC holds each of the n sources exactly once.
  function automatic void fair_turn(int source);
    int n = fair_sources.size();
    int times [SOURCES];
    fair_rotation.push_back(source);
    if (fair_rotation.size() > n)
      void'(fair_rotation.pop_front());
    if (fair_rotation.size() < n)
      return;
    fair_windows++;
    foreach (times[s])
      times[s] = 0;
    foreach (fair_rotation[i])
      times[fair_rotation[i]]++;
    foreach (fair_sources[i])
      if (times[fair_sources[i]] != 1 && !fair_window_reported) begin
        string order = "";
        foreach (fair_rotation[k])
          order = {order, $sformatf(" %0d", fair_rotation[k])};
        fair_window_reported = 1'b1;
        model.fail($sformatf("source %0d granted %0d times in %0d consecutive grants on VC %0d with all %0d sources waiting (sources%s)",
                             fair_sources[i], times[fair_sources[i]], n, fair_vc, n, order));
      end
  endfunction

  function automatic void fair_cycle();
    bit all_waiting = 1'b1;
    if (fair_vc < 0)
      return;
    foreach (fair_sources[i])
      if (model.pending[fair_sources[i]].size() == 0) begin
        all_waiting = 1'b0;
        for (int s = 0; s < SOURCES; s++)
          fair_idle_since[s][fair_sources[i]] = 1'b1;
      end

    // The rotation is judged only while no watched source is idle, and from
    // FAIR_SETTLE cycles on, so that the last source's head has been scored
    if (!all_waiting) begin
      fair_waiting_from = -1;
      fair_rotation.delete();
    end else if (fair_waiting_from < 0) begin
      fair_waiting_from = cycle;
    end
  endfunction

  // ===========================================================================
  // Grant after a freed end-to-end credit
  // ===========================================================================

  // A grant to the watched destination is due within FREED_GRANT cycles of
  // the acknowledge that freed a credit, and of each grant after it, while
  // credit is free and requests to it wait.
  function automatic void watch_start(int dest, int limit);
    watch_dest     = dest;
    watch_limit    = limit;
    watch_from     = -1;
    watch_grants   = 0;
    watch_reported = 1'b0;
  endfunction

  function automatic void watch_cycle();
    int dest = watch_dest;
    if (dest < 0)
      return;
    if (last_grant_cycle[dest] == cycle && watch_from >= 0)
      watch_grants++;
    if (!(model.e2e_used[dest] < watch_limit && model.pending_to_dest[dest] > 0)) begin
      watch_from = -1;
      return;
    end
    if (last_grant_cycle[dest] == cycle || watch_from < 0) begin
      watch_from = cycle;
    end else if (cycle - watch_from > FREED_GRANT && !watch_reported) begin
      watch_reported = 1'b1;
      model.fail($sformatf("no grant to dest %0d for %0d cycles since cycle %0d, with %0d of %0d credits in use and %0d requests waiting",
                           dest, cycle - watch_from, watch_from, model.e2e_used[dest], watch_limit,
                           model.pending_to_dest[dest]));
    end
  endfunction

  // ===========================================================================
  // Drivers
  // ===========================================================================

  function automatic void drive_requests();
    for (int s = 0; s < SOURCES; s++) begin
      if (request_queue[s].size() > 0 && request_queue[s][0].not_before <= cycle + 1) begin
        req_valid[s] = 1'b1;
        req_data[26 * s +: 26] = request_queue[s][0].word;
      end else begin
        req_valid[s] = 1'b0;
        req_data[26 * s +: 26] = 26'(random_word());
      end
    end
  endfunction

  function automatic void drive_credits();
    int slot = 0;
    credit_valid = 2'b00;
    credit_vc    = 10'(random_word());
    if (credit_queue.size() > 0 && credit_queue[0].not_before <= cycle + 1) begin
      for (int k = 0; k < 2; k++)
        if (credit_queue[0].valid[k]) begin
          credit_valid[k] = 1'b1;
          credit_vc[5 * k +: 5] = 5'(credit_queue[0].vc[k]);
        end
      void'(credit_queue.pop_front());
      return;
    end
    for (int i = 0; i < credit_returns.size() && slot < 2; i++) begin
      if (credit_returns[i].due > cycle + 1 || credit_hold[credit_returns[i].vc])
        continue;
      credit_valid[slot] = 1'b1;
      credit_vc[5 * slot +: 5] = 5'(credit_returns[i].vc);
      credit_returns.delete(i);
      i--;
      slot++;
    end
  endfunction

  function automatic void drive_ack(int dest, int path, bit ordered, int count);
    ack_valid   = 1'b1;
    ack_dest    = 9'(dest);
    ack_path    = 4'(path);
    ack_ordered = ordered;
    ack_count   = 4'(count);
    link_remove(dest, path, ordered, count);
  endfunction

  // The link layer acknowledges the group with the most packets old enough,
  // or one packet of the stream group in every cycle.
  function automatic void drive_acks();
    int     best_key;
    int     best_ready;
    longint best_first;
    ack_valid   = 1'b0;
    ack_dest    = 9'(random_word());
    ack_path    = 4'(random_word());
    ack_ordered = 1'(random_word());
    ack_count   = 4'(random_word());
    if (ack_queue.size() > 0 && ack_queue[0].not_before <= cycle + 1) begin
      drive_ack(ack_queue[0].dest, ack_queue[0].path, ack_queue[0].ordered, ack_queue[0].count);
      void'(ack_queue.pop_front());
      return;
    end
    if (ack_stream_key >= 0 && link_packets.exists(ack_stream_key)) begin
      drive_ack(ack_stream_key & 'h1FF, (ack_stream_key >> 9) & 'hF, ack_stream_key[13], 1);
      return;
    end
    if (!auto_ack || random_range(0, 99) >= ack_percent)
      return;
    best_key   = -1;
    best_ready = 0;
    best_first = NEVER;
    foreach (link_packets[key]) begin
      int dest = key & 'h1FF;
      int ready = 0;
      if (ack_hold_dest[dest])
        continue;
      while (ready < link_packets[key].size() && link_packets[key][ready] <= cycle + 1 - ack_delay)
        ready++;
      if (ready == 0)
        continue;
      if (ready > best_ready || (ready == best_ready && link_packets[key][0] < best_first)) begin
        best_key   = key;
        best_ready = ready;
        best_first = link_packets[key][0];
      end
    end
    if (best_key >= 0)
      drive_ack(best_key & 'h1FF, (best_key >> 9) & 'hF, best_key[13], best_ready > 15 ? 15 : best_ready);
  endfunction

  function automatic void drive_feedback();
    feedback_valid = 2'b00;
    feedback_data[31:0]  = random_word();
    feedback_data[47:32] = 16'(random_word());
    if (feedback_queue.size() > 0 && feedback_queue[0].not_before <= cycle + 1) begin
      feedback_valid = feedback_queue[0].valid;
      for (int k = 0; k < 2; k++)
        if (feedback_queue[0].valid[k])
          feedback_data[24 * k +: 24] = feedback_queue[0].message[k];
      void'(feedback_queue.pop_front());
    end
  endfunction

  // ===========================================================================
  // AXI4-Lite master
  // ===========================================================================

  typedef struct {
    bit        write;
    bit        read;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0]  strobe;
    int        address_delay;
    int        data_delay;
    bit        hold_response;
  } axi_op_t;

  axi_op_t   axi_op;
  bit        axi_start;
  bit        axi_busy;
  bit        axi_done;
  int        axi_steps;
  int        axi_start_step;
  bit        axi_aw_done;
  bit        axi_w_done;
  bit        axi_ar_done;
  bit        axi_b_done;
  bit        axi_r_done;
  bit        axi_write_begun;
  bit        axi_write_opened;
  bit [1:0]  axi_expected_bresp;
  int        axi_later_step;
  int        axi_b_step;
  int        axi_r_step;
  bit        axi_b_seen;
  bit        axi_core_reset_hit;
  bit        axi_response_before_reset;
  bit [1:0]  axi_bresp_result;
  bit [1:0]  axi_rresp_result;
  bit [31:0] axi_rdata_result;
  int        axi_reset_steps;
  int        axi_release_steps;

  logic      seen_awready;
  logic      seen_wready;
  logic      seen_arready;
  logic      seen_bvalid;
  logic      seen_rvalid;
  logic [1:0]  seen_bresp;
  logic [1:0]  seen_rresp;
  logic [31:0] seen_rdata;

  function automatic void axi_finish();
    bit [31:0] expected_data;
    bit [1:0]  expected_resp;
    axi_busy = 1'b0;
    axi_done = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    if (axi_op.write) begin
      if (axi_core_reset_hit) begin
        if (!axi_response_before_reset && axi_bresp_result != RESP_SLVERR)
          model.fail($sformatf("write to 0x%03h accepted before the core reset answered %0d, not SLVERR",
                               axi_op.address, axi_bresp_result));
      end else begin
        if (axi_bresp_result != axi_expected_bresp)
          model.fail($sformatf("write to 0x%03h answered %0d, expected %0d", axi_op.address,
                               axi_bresp_result, axi_expected_bresp));
        if (axi_write_opened)
          model.write_responded();
      end
    end
    if (axi_op.read) begin
      if (axi_core_reset_hit) begin
        if (!axi_response_before_reset && axi_rresp_result != RESP_SLVERR)
          model.fail($sformatf("read of 0x%03h accepted before the core reset answered %0d, not SLVERR",
                               axi_op.address, axi_rresp_result));
      end else if (model.read_expected(axi_op.address, expected_data, expected_resp)) begin
        if (axi_rresp_result != expected_resp || axi_rdata_result != expected_data)
          model.fail($sformatf("read of 0x%03h gave %08h resp %0d, expected %08h resp %0d",
                               axi_op.address, axi_rdata_result, axi_rresp_result, expected_data,
                               expected_resp));
      end else if (axi_rresp_result != expected_resp) begin
        model.fail($sformatf("read of 0x%03h answered %0d, expected %0d", axi_op.address,
                             axi_rresp_result, expected_resp));
      end
    end
    if (axi_op.write && axi_op.read && !axi_core_reset_hit && axi_b_step > axi_r_step)
      model.fail("a read presented with a write was answered before the write");
  endfunction

  function automatic void axi_begin();
    axi_start          = 1'b0;
    axi_busy           = 1'b1;
    axi_done           = 1'b0;
    axi_start_step     = axi_steps;
    axi_aw_done        = 1'b0;
    axi_w_done         = 1'b0;
    axi_ar_done        = 1'b0;
    axi_b_done         = 1'b0;
    axi_r_done         = 1'b0;
    axi_b_seen         = 1'b0;
    axi_write_begun    = 1'b0;
    axi_write_opened   = 1'b0;
    axi_core_reset_hit = 1'b0;
    axi_response_before_reset = 1'b0;
    axi_later_step     = axi_steps;
    axi_b_step         = 0;
    axi_r_step         = 0;
  endfunction

  function automatic void axi_drive();
    if (axi_busy) begin
      s_axi_awvalid = axi_op.write && !axi_aw_done && axi_steps - axi_start_step >= axi_op.address_delay;
      s_axi_wvalid  = axi_op.write && !axi_w_done  && axi_steps - axi_start_step >= axi_op.data_delay;
      s_axi_arvalid = axi_op.read  && !axi_ar_done && axi_steps - axi_start_step >= axi_op.address_delay;
      s_axi_awaddr  = axi_op.address;
      s_axi_araddr  = axi_op.address;
      s_axi_wdata   = axi_op.data;
      s_axi_wstrb   = axi_op.strobe;
      s_axi_bready  = !axi_op.hold_response;
      s_axi_rready  = !axi_op.hold_response;
    end else begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid  = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready  = 1'b1;
      s_axi_rready  = 1'b1;
    end
  endfunction

  function automatic void axi_step();
    bit aw_handshake;
    bit w_handshake;
    bit ar_handshake;
    bit b_handshake;
    bit r_handshake;
    axi_steps++;

    aw_handshake = s_axi_awvalid && seen_awready === 1'b1;
    w_handshake  = s_axi_wvalid  && seen_wready  === 1'b1;
    ar_handshake = s_axi_arvalid && seen_arready === 1'b1;
    b_handshake  = seen_bvalid === 1'b1 && s_axi_bready;
    r_handshake  = seen_rvalid === 1'b1 && s_axi_rready;

    // Outputs low from the third aclk edge of the AXI reset
    if (!aresetn) begin
      axi_reset_steps++;
      if (axi_reset_steps >= AXI_RESET_EDGES &&
          {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0)
        model.fail("an AXI ready or valid output is high while aresetn is low");
      s_axi_awvalid = 1'b0;
      s_axi_wvalid  = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready  = 1'b1;
      s_axi_rready  = 1'b1;
      seen_awready  = 1'b0;
      seen_wready   = 1'b0;
      seen_arready  = 1'b0;
      seen_bvalid   = 1'b0;
      seen_rvalid   = 1'b0;
      return;
    end

    // Reset released after two aclk edges, outputs low until then
    if (axi_release_steps < 2) begin
      axi_release_steps++;
      if ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0)
        model.fail($sformatf("an AXI ready or valid output is high at aclk edge %0d after aresetn rose",
                             axi_release_steps));
    end

    if (axi_busy) begin
      if (aw_handshake)
        axi_aw_done = 1'b1;
      if (w_handshake)
        axi_w_done = 1'b1;
      if (ar_handshake) begin
        axi_ar_done    = 1'b1;
        axi_later_step = axi_steps;
      end
      if (ar_handshake && core_state == CORE_RESET)
        axi_core_reset_hit = 1'b1;
      if (axi_op.write && axi_aw_done && axi_w_done && !axi_write_begun) begin
        axi_write_begun = 1'b1;
        axi_later_step  = axi_steps;
        if (core_state == CORE_RESET)
          axi_core_reset_hit = 1'b1;
        else
          axi_expected_bresp = model.write_register(axi_op.address, axi_op.data, axi_op.strobe,
                                                    axi_write_opened);
      end
      if (b_handshake) begin
        axi_b_done       = 1'b1;
        axi_b_step       = axi_steps;
        axi_bresp_result = seen_bresp;
      end
      if (r_handshake) begin
        axi_r_done       = 1'b1;
        axi_r_step       = axi_steps;
        axi_rresp_result = seen_rresp;
        axi_rdata_result = seen_rdata;
      end
    end

    // An access answered by the clk edge at which the core reset acts keeps its answer
    if ((s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1) &&
        (core_state == CORE_READY || cycle <= reset_fall_cycle + 2))
      axi_response_before_reset = 1'b1;

    // Response checks after this edge
    if (s_axi_bvalid === 1'b1) begin
      if (!(axi_busy && axi_op.write && axi_write_begun && !axi_b_done))
        model.fail("s_axi_bvalid is high with no write waiting for its response");
      else if (!axi_b_seen) begin
        axi_b_seen = 1'b1;
        if (!axi_core_reset_hit && axi_steps - axi_later_step > 8)
          model.fail($sformatf("write response %0d aclk cycles after address and data",
                               axi_steps - axi_later_step));
      end
    end
    if (s_axi_rvalid === 1'b1 && !(axi_busy && axi_op.read && axi_ar_done && !axi_r_done))
      model.fail("s_axi_rvalid is high with no read waiting for its data");
    if (axi_busy && axi_op.write && axi_write_begun && !axi_b_seen && !axi_core_reset_hit &&
        axi_steps - axi_later_step == 9)
      model.fail($sformatf("no write response within 8 aclk cycles (address 0x%03h)", axi_op.address));

    if (axi_busy && (!axi_op.write || axi_b_done) && (!axi_op.read || axi_r_done))
      axi_finish();
    if (axi_busy && axi_steps - axi_start_step > 200) begin
      model.fail($sformatf("AXI access to 0x%03h not completed", axi_op.address));
      axi_busy = 1'b0;
      axi_done = 1'b1;
    end

    // Next access
    if (axi_start && !axi_busy)
      axi_begin();

    axi_drive();

    seen_awready = s_axi_awready;
    seen_wready  = s_axi_wready;
    seen_arready = s_axi_arready;
    seen_bvalid  = s_axi_bvalid;
    seen_rvalid  = s_axi_rvalid;
    seen_bresp   = s_axi_bresp;
    seen_rresp   = s_axi_rresp;
    seen_rdata   = s_axi_rdata;
  endfunction

  // ===========================================================================
  // Cycle loop
  // ===========================================================================

  always @(negedge clk) begin
    cycle++;
    observe();
    drive_requests();
    drive_credits();
    drive_acks();
    drive_feedback();
    if (aclk)
      axi_step();
    generate_traffic();
    fair_cycle();
    watch_cycle();
    -> cycle_done;
  end

  // ===========================================================================
  // Test helpers
  // ===========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic axi_run(axi_op_t op);
    while (axi_busy || axi_start)
      @(cycle_done);
    axi_op    = op;
    axi_done  = 1'b0;
    axi_start = 1'b1;
    while (!axi_done)
      @(cycle_done);
  endtask

  function automatic axi_op_t axi_plain(bit write, bit [11:0] address, bit [31:0] data,
                                        bit [3:0] strobe);
    axi_op_t op;
    op.write         = write;
    op.read          = !write;
    op.address       = address;
    op.data          = data;
    op.strobe        = strobe;
    op.address_delay = 0;
    op.data_delay    = 0;
    op.hold_response = 1'b0;
    return op;
  endfunction

  task automatic write_register(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    axi_run(axi_plain(1'b1, address, data, strobe));
  endtask

  task automatic read_register(bit [11:0] address, output bit [31:0] data);
    axi_run(axi_plain(1'b0, address, 32'h0, 4'h0));
    data = axi_rdata_result;
  endtask

  // Waits for a configuration write to reach the core
  task automatic write_settled(bit [11:0] address, bit [31:0] data);
    write_register(address, data);
    wait_cycles(CONFIG_DELAY + 2);
  endtask

  task automatic check_counters(string where);
    bit [31:0] value;
    for (int i = 0; i < 4; i++) begin
      bit [11:0] address = FEEDBACK_DROPS_ADDRESS + 12'(4 * i);
      read_register(address, value);
      model.check_counter(address, value, where);
    end
  endtask

  task automatic check_credit_registers(string where, int first_vc = 0, int last_vc = VCS - 1);
    bit [31:0] value;
    int        total = 0;
    read_register(SHARED_USED_ADDRESS, value);
    for (int v = 0; v < VCS; v++)
      total += model.shared_used[v];
    if (value != 32'(total))
      model.fail($sformatf("%s: SHARED_USED reads %0d, expected %0d", where, value, total));
    for (int v = first_vc; v <= last_vc; v++) begin
      read_register(VC_USED_ADDRESS + 12'(4 * v), value);
      if (value != model.vc_used_expected(v))
        model.fail($sformatf("%s: VC_USED[%0d] reads %08h, expected %08h", where, v, value,
                             model.vc_used_expected(v)));
    end
  endtask

  function automatic void send_request(int source, request_t word, longint not_before = 0);
    request_stimulus_t entry;
    entry.word       = word;
    entry.not_before = not_before;
    request_queue[source].push_back(entry);
  endfunction

  function automatic void send_ack(int dest, int path, bit ordered, int count, longint not_before = 0);
    ack_stimulus_t entry;
    entry.dest       = dest;
    entry.path       = path;
    entry.ordered    = ordered;
    entry.count      = count;
    entry.not_before = not_before;
    ack_queue.push_back(entry);
  endfunction

  function automatic void send_returns(int vc0, int vc1 = -1, longint not_before = 0);
    credit_stimulus_t entry;
    entry.valid      = {vc1 >= 0, vc0 >= 0};
    entry.vc[0]      = vc0 < 0 ? 0 : vc0;
    entry.vc[1]      = vc1 < 0 ? 0 : vc1;
    entry.not_before = not_before;
    credit_queue.push_back(entry);
  endfunction

  function automatic feedback_t feedback_word(int dest, int path, int load);
    feedback_t message;
    message.reserved = 7'(random_word());
    message.load     = 4'(load);
    message.path     = 4'(path);
    message.dest     = 9'(dest);
    return message;
  endfunction

  function automatic void send_feedback(int dest0, int path0, int load0, int dest1 = -1, int path1 = 0,
                               int load1 = 0, longint not_before = 0);
    feedback_stimulus_t entry;
    entry.valid      = {dest1 >= 0, 1'b1};
    entry.message[0] = feedback_word(dest0, path0, load0);
    entry.message[1] = feedback_word(dest1 < 0 ? 0 : dest1, path1, load1);
    entry.not_before = not_before;
    feedback_queue.push_back(entry);
  endfunction

  // All 16 loads of one destination in eight cycles, two messages a cycle
  function automatic void send_loads(int dest, int loads [PATHS]);
    for (int p = 0; p < PATHS; p += 2)
      send_feedback(dest, p, loads[p], dest, p + 1, loads[p + 1]);
  endfunction

  function automatic bit requests_idle();
    for (int s = 0; s < SOURCES; s++)
      if (request_queue[s].size() > 0 || model.pending[s].size() > 0)
        return 0;
    return 1;
  endfunction

  function automatic bit source_idle(int source);
    return request_queue[source].size() == 0 && model.pending[source].size() == 0;
  endfunction

  task automatic wait_source(int source, int timeout, string what);
    int waited = 0;
    while (!source_idle(source) && waited < timeout) begin
      @(cycle_done);
      waited++;
    end
    if (!source_idle(source))
      model.fail($sformatf("%s: source %0d not granted within %0d cycles", what, source, timeout));
  endtask

  task automatic wait_requests(int timeout, string what);
    int waited = 0;
    while (!requests_idle() && waited < timeout) begin
      @(cycle_done);
      waited++;
    end
    if (!requests_idle())
      model.fail($sformatf("%s: requests still waiting after %0d cycles", what, timeout));
  endtask

  // Every request granted, acknowledged and its credit returned
  task automatic drain(int timeout, string what);
    int waited = 0;
    auto_ack       = 1'b1;
    ack_percent    = 100;
    ack_stream_key = -1;
    for (int d = 0; d < DESTINATIONS; d++)
      ack_hold_dest[d] = 1'b0;
    for (int v = 0; v < VCS; v++)
      credit_hold[v] = 1'b0;
    while (waited < timeout && !(requests_idle() && link_total == 0 && credit_returns.size() == 0 &&
                                 ack_queue.size() == 0 && credit_queue.size() == 0 &&
                                 feedback_queue.size() == 0)) begin
      @(cycle_done);
      waited++;
    end
    if (waited >= timeout)
      model.fail($sformatf("%s: traffic not drained within %0d cycles (%0d packets unacknowledged)",
                           what, timeout, link_total));
    wait_cycles(40);
  endtask

  task automatic core_reset_assert();
    rst_n = 1'b0;
    reset_fall_cycle = cycle;
    core_state = CORE_RESET;
    flushed = 1'b0;
    axi_ready_in_sweep = -1;
    aclk_edges_in_reset = 0;
    if (axi_busy && (axi_write_begun || axi_ar_done) && !axi_done)
      axi_core_reset_hit = 1'b1;
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    reset_rise_cycle = cycle;
    core_state = CORE_SWEEP;
  endtask

  task automatic wait_ready(string what);
    int waited = 0;
    while (core_state != CORE_READY && waited < 200) begin
      @(cycle_done);
      waited++;
    end
    if (core_state != CORE_READY)
      model.fail($sformatf("%s: req_ready never rose after the core reset", what));
  endtask

  task automatic core_reset(int hold);
    core_reset_assert();
    wait_cycles(hold);
    core_reset_release();
    wait_ready("core reset");
  endtask

  task automatic axi_reset_assert();
    aresetn = 1'b0;
    axi_reset_steps = 0;
    axi_release_steps = 0;
    if (axi_busy) begin
      axi_busy    = 1'b0;
      axi_done    = 1'b1;
    end
    axi_start = 1'b0;
  endtask

  // An access already started is presented in the first aclk cycle
  task automatic axi_reset_release();
    aresetn = 1'b1;
    if (axi_start) begin
      axi_begin();
      axi_drive();
    end
  endtask

  // ===========================================================================
  // Traffic generators
  // ===========================================================================

  int  dest_pool [$];
  bit  generator_on;
  int  generator_sources [$];
  int  generator_percent;
  int  ordered_percent;
  int  class_limit;
  int  feedback_percent;

  function automatic void fill_dest_pool(int size);
    bit used [DESTINATIONS];
    dest_pool.delete();
    for (int d = 0; d < DESTINATIONS; d++)
      used[d] = 1'b0;
    while (dest_pool.size() < size) begin
      int d = random_range(0, DESTINATIONS - 1);
      if (!used[d]) begin
        used[d] = 1'b1;
        dest_pool.push_back(d);
      end
    end
  endfunction

  function automatic int pool_dest();
    return dest_pool[random_range(0, dest_pool.size() - 1)];
  endfunction

  // Keeps each generator source's queue two deep, so that it is backlogged
  function automatic void generate_traffic();
    if (generator_on) begin
      foreach (generator_sources[i]) begin
        int s = generator_sources[i];
        while (request_queue[s].size() < 2 && random_range(0, 99) < generator_percent) begin
          int       dest    = pool_dest();
          bit       ordered = random_range(0, 99) < ordered_percent;
          request_t word    = random_request(dest, ordered);
          word.traffic_class = 3'(random_range(0, class_limit - 1));
          send_request(s, word);
        end
      end
      if (random_range(0, 99) < feedback_percent) begin
        int dest = pool_dest();
        int path = random_range(0, PATHS - 1);
        send_feedback(dest, path, random_range(0, 15));
      end
    end
  endfunction

  function automatic void choose_sources(int count);
    bit used [SOURCES];
    generator_sources.delete();
    for (int s = 0; s < SOURCES; s++)
      used[s] = 1'b0;
    while (generator_sources.size() < count) begin
      int s = random_range(0, SOURCES - 1);
      if (!used[s]) begin
        used[s] = 1'b1;
        generator_sources.push_back(s);
      end
    end
  endfunction

  // ===========================================================================
  // Run: workload
  // ===========================================================================

  task automatic test_workload();
    int first;
    int last;
    real rate;
    fill_dest_pool(DESTINATIONS);
    choose_sources(8);
    auto_credit       = 1'b1;
    credit_delay      = 3;
    auto_ack          = 1'b1;
    ack_delay         = 16;
    ack_percent       = 100;
    generator_percent = 100;
    ordered_percent   = 50;
    class_limit       = 8;
    feedback_percent  = 25;
    generator_on      = 1'b1;

    wait_cycles(300);
    first = grant_count;
    $display("FIGURE steady_start_ns %0.1f", $realtime);
    wait_cycles(2400);
    last = grant_count;
    $display("FIGURE steady_end_ns %0.1f", $realtime);
    generator_on = 1'b0;
    rate = real'(last - first) / 2400.0;
    $display("FIGURE grants_per_cycle %0.3f", rate);
    minimum_grants = 2000;
    drain(2000, "workload");
  endtask

  // ===========================================================================
  // Run: uncontended latency
  // ===========================================================================

  task automatic test_latency();
    int worst = 0;
    int paths_seen [PATHS];
    int distinct = 0;
    int bank;
    int prefill [$];
    bit used [DESTINATIONS];
    auto_credit  = 1'b1;
    credit_delay = 3;
    auto_ack     = 1'b0;
    for (int p = 0; p < PATHS; p++)
      paths_seen[p] = 0;

    // Idle block, nine cycles exactly
    for (int i = 0; i < 16; i++) begin
      int s = random_range(0, SOURCES - 1);
      int d = random_range(0, DESTINATIONS - 1);
      request_t word = random_request(d, 1'(random_range(0, 1)));
      send_request(s, word, cycle + 2);
      wait_source(s, 400, "idle latency");
      if (!source_idle(s))
        worst = 400;
      else if (model.last_latency[s] != 9)
        model.fail($sformatf("request of source %0d to an idle block granted after %0d cycles, not 9",
                             s, model.last_latency[s]));
      if (model.last_latency[s] > worst)
        worst = model.last_latency[s];
      paths_seen[model.last_path[s]]++;
      send_ack(int'(word.dest), model.last_path[s], word.ordered, 1);
      wait_cycles(30);
    end
    for (int p = 0; p < PATHS; p++)
      if (paths_seen[p] > 0)
        distinct++;
    if (distinct < 3)
      model.fail($sformatf("16 requests with equal scores took only %0d distinct paths", distinct));

    // Merging acknowledges on the request's bank in every cycle
    bank = random_range(0, 3);
    for (int d = 0; d < DESTINATIONS; d++)
      used[d] = 1'b0;
    while (prefill.size() < 12) begin
      int d = 4 * random_range(0, 127) + bank;
      if (!used[d]) begin
        used[d] = 1'b1;
        prefill.push_back(d);
      end
    end
    foreach (prefill[i])
      for (int k = 0; k < 16; k++)
        send_request(i, random_request(prefill[i], 1'b1));
    wait_requests(1500, "latency prefill");
    wait_cycles(20);

    foreach (prefill[i]) begin
      int s = random_range(0, SOURCES - 1);
      int d;
      do
        d = 4 * random_range(0, 127) + bank;
      while (used[d]);
      used[d] = 1'b1;
      ack_stream_key = link_key(prefill[i], model.pin[prefill[i]], 1'b1);
      wait_cycles(3);
      send_request(s, random_request(d, 1'(random_range(0, 1))), cycle + 2);
      wait_source(s, 400, "latency with acknowledges");
      if (!source_idle(s))
        worst = 400;
      else if (model.last_latency[s] > 10)
        model.fail($sformatf("request to bank %0d granted after %0d cycles with a merging acknowledge on its bank every cycle",
                             bank, model.last_latency[s]));
      if (model.last_latency[s] > worst)
        worst = model.last_latency[s];
      ack_stream_key = -1;
      wait_cycles(4);
    end
    $display("FIGURE request_to_grant_cycles %0d", worst);
    minimum_grants = 200;
    drain(2000, "latency");
  endtask

  // ===========================================================================
  // Run: ordered packets back to back
  // ===========================================================================

  task automatic expect_granted(int dest, int count, string what);
    if (model.e2e_used[dest] != count)
      model.fail($sformatf("%s: %0d packets to dest %0d granted and not acknowledged, expected %0d",
                           what, model.e2e_used[dest], dest, count));
  endtask

  task automatic test_ordered();
    int loads [PATHS];
    auto_credit  = 1'b1;
    credit_delay = 2;
    auto_ack     = 1'b0;
    for (int gap = 1; gap <= 4; gap++) begin
      for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
        int     s = 2 + gap;
        int     d = (37 + 129 * gap + 258 * repeat_index) % DESTINATIONS;
        int     pinned;
        longint start;
        string  what = $sformatf("gap %0d", gap);

        // Five ordered packets at the gap, on one path
        write_settled(WEIGHTS_ADDRESS, 32'h0);
        start = cycle + 3;
        for (int k = 0; k < 5; k++)
          send_request(s, random_request(d, 1'b1), start + gap * k);
        wait_source(s, 100, what);
        pinned = model.pin[d];
        if (model.ordered_count[d] != 5)
          model.fail($sformatf("%s: %0d ordered packets to dest %0d, expected 5", what,
                               model.ordered_count[d], d));

        // One packet left: a new ordered packet still takes the pin
        send_ack(d, pinned, 1'b1, 4);
        write_register(WEIGHTS_ADDRESS, 32'h1);
        for (int p = 0; p < PATHS; p++)
          loads[p] = p == pinned ? 15 : random_range(0, 3);
        send_loads(d, loads);
        wait_cycles(40);
        send_request(s, random_request(d, 1'b1), cycle + 2);
        wait_source(s, 60, what);
        if (model.last_path[s] != pinned)
          model.fail($sformatf("%s: ordered packet with one outstanding took path %0d, pin %0d", what,
                               model.last_path[s], pinned));

        // None left: the next ordered packet takes its own choice
        send_ack(d, pinned, 1'b1, 2);
        wait_cycles(40);
        send_request(s, random_request(d, 1'b1), cycle + 2);
        wait_source(s, 60, what);
        if (model.last_path[s] == pinned)
          model.fail($sformatf("%s: ordered packet with none outstanding kept old pin %0d", what, pinned));
        send_ack(d, model.last_path[s], 1'b1, 1);

        // End-to-end limit of 3 with five ordered packets at the gap
        write_settled(WEIGHTS_ADDRESS, 32'h0);
        write_settled(E2E_LIMIT_ADDRESS, 32'h3);
        wait_cycles(30);
        start = cycle + 3;
        for (int k = 0; k < 5; k++)
          send_request(s, random_request(d, 1'b1), start + gap * k);
        wait_cycles(80);
        expect_granted(d, 3, what);
        pinned = model.pin[d];
        send_ack(d, pinned, 1'b1, 1);
        wait_cycles(60);
        expect_granted(d, 3, what);
        send_ack(d, pinned, 1'b1, 1);
        wait_cycles(60);
        expect_granted(d, 3, what);
        if (!source_idle(s))
          model.fail($sformatf("%s: ordered packets still waiting with the limit free", what));
        send_ack(d, pinned, 1'b1, 3);
        write_settled(E2E_LIMIT_ADDRESS, 32'h10);
        for (int p = 0; p < PATHS; p++)
          loads[p] = 0;
        send_loads(d, loads);
        wait_cycles(40);
      end
    end

    // Two sources interleaved to one destination, one cycle apart
    for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
      int     d = random_range(0, DESTINATIONS - 1);
      longint start = cycle + 3;
      for (int k = 0; k < 8; k++)
        send_request(k % 2 == 0 ? 9 : 10, random_request(d, 1'b1), start + k);
      wait_source(9, 100, "two sources");
      wait_source(10, 100, "two sources");
      if (model.ordered_count[d] != 8)
        model.fail($sformatf("two sources: %0d ordered packets to dest %0d, expected 8",
                             model.ordered_count[d], d));
      send_ack(d, model.pin[d], 1'b1, 8);
      wait_cycles(30);
    end

    // Ordered and unordered packets of one source mixed, one cycle apart
    for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
      int     d = random_range(0, DESTINATIONS - 1);
      longint start = cycle + 3;
      for (int k = 0; k < 8; k++)
        send_request(11, random_request(d, 1'(random_range(0, 1))), start + k);
      wait_source(11, 100, "mixed");
      auto_ack  = 1'b1;
      ack_delay = 4;
      ack_percent = 100;
      wait_cycles(60);
      auto_ack  = 1'b0;
    end
    minimum_grants = 100;
    drain(1000, "ordered");
  endtask

  // ===========================================================================
  // Run: link credit exhaustion
  // ===========================================================================

  task automatic expect_vc_grants(int vc_a, int vc_b, int expected, string what);
    int total = model.credits_in_use(vc_a) + (vc_b >= 0 ? model.credits_in_use(vc_b) : 0);
    if (total != expected)
      model.fail($sformatf("%s: %0d credits in use on VC %0d and %0d, expected %0d", what, total,
                           vc_a, vc_b, expected));
  endtask

  task automatic test_credits();
    int granted_vc;
    auto_credit  = 1'b0;
    credit_delay = 2;
    auto_ack     = 1'b1;
    ack_delay    = 8;
    ack_percent  = 100;

    // Class c maps to VC_MAP entry 2c alone
    write_settled(NONMIN_MASK_ADDRESS, 32'h0);
    write_settled(VC_MAP_ADDRESS,      32'h0307_0103);
    write_settled(VC_MAP_ADDRESS + 4,  32'h0709_0505);
    write_settled(VC_MAP_ADDRESS + 8,  32'h0B0D_090C);
    write_settled(SHARED_SIZE_ADDRESS, 32'h1);
    write_settled(VC_CREDIT_ADDRESS + 4 * 3,  32'h0800);
    write_settled(VC_CREDIT_ADDRESS + 4 * 7,  32'h0800);
    write_settled(VC_CREDIT_ADDRESS + 4 * 5,  32'h0001);
    write_settled(VC_CREDIT_ADDRESS + 4 * 12, 32'h0200);
    write_settled(VC_CREDIT_ADDRESS + 4 * 13, 32'h0101);

    // Shared pool of one, two VCs without dedicated credits
    for (int k = 0; k < 3; k++) begin
      request_t word0 = random_request(random_range(0, DESTINATIONS - 1), 1'b0);
      request_t word1 = random_request(random_range(0, DESTINATIONS - 1), 1'b0);
      word0.traffic_class = 3'd0;
      word1.traffic_class = 3'd1;
      send_request(0, word0, cycle + 3);
      send_request(1, word1, cycle + 3);
    end
    wait_cycles(60);
    expect_vc_grants(3, 7, 1, "pool of one");
    check_credit_registers("pool of one", 3, 7);
    for (int step = 2; step <= 6; step++) begin
      granted_vc = model.shared_used[3] > 0 ? 3 : 7;
      send_returns(granted_vc);
      wait_cycles(50);
      expect_vc_grants(3, 7, 1, $sformatf("pool of one, step %0d", step));
    end
    send_returns(model.shared_used[3] > 0 ? 3 : 7);
    wait_cycles(30);
    if (!source_idle(0) || !source_idle(1))
      model.fail("pool of one: requests left");

    // Last dedicated credit, two heads on one VC
    for (int k = 0; k < 2; k++)
      for (int s = 2; s <= 3; s++) begin
        request_t word = random_request(random_range(0, DESTINATIONS - 1), 1'b0);
        word.traffic_class = 3'd2;
        send_request(s, word, cycle + 3);
      end
    wait_cycles(50);
    expect_vc_grants(5, -1, 1, "last dedicated credit");
    for (int step = 0; step < 3; step++) begin
      send_returns(5);
      wait_cycles(50);
      expect_vc_grants(5, -1, 1, "last dedicated credit");
    end
    send_returns(5);

    // Two dedicated and one shared credit, three heads, two returns at once
    for (int k = 0; k < 3; k++)
      for (int s = 4; s <= 6; s++) begin
        request_t word = random_request(random_range(0, DESTINATIONS - 1), 1'b0);
        word.traffic_class = 3'd3;
        send_request(s, word, cycle + 3);
      end
    wait_cycles(60);
    expect_vc_grants(9, -1, 3, "three heads");
    check_credit_registers("three heads", 9, 9);
    send_returns(9, 9);
    wait_cycles(60);
    expect_vc_grants(9, -1, 3, "three heads after two returns");
    send_returns(9, 9);
    wait_cycles(60);
    expect_vc_grants(9, -1, 3, "three heads after four returns");
    send_returns(9, 9);
    wait_cycles(60);
    expect_vc_grants(9, -1, 3, "three heads after six returns");
    for (int s = 4; s <= 6; s++)
      if (!source_idle(s))
        model.fail("three heads: requests left");
    send_returns(9, 9);
    send_returns(9);

    // One dedicated credit on VC 13 and one shared credit for VC 12 or 13
    wait_cycles(20);
    for (int k = 0; k < 2; k++) begin
      request_t word0 = random_request(random_range(0, DESTINATIONS - 1), 1'b0);
      request_t word1 = random_request(random_range(0, DESTINATIONS - 1), 1'b0);
      word0.traffic_class = 3'd5;
      word1.traffic_class = 3'd4;
      send_request(7, word0, cycle + 3);
      send_request(8, word1, cycle + 3);
    end
    wait_cycles(60);
    expect_vc_grants(12, 13, 2, "dedicated and shared together");
    for (int v = 12; v <= 13; v++)
      while (model.credits_in_use(v) > 0) begin
        send_returns(v);
        wait_cycles(40);
      end
    wait_cycles(40);
    while (model.credits_in_use(12) + model.credits_in_use(13) > 0) begin
      send_returns(model.credits_in_use(12) > 0 ? 12 : 13);
      wait_cycles(40);
    end

    // Pool written below the credits in use
    write_settled(SHARED_SIZE_ADDRESS, 32'h4);
    for (int k = 0; k < 6; k++) begin
      request_t word = random_request(random_range(0, DESTINATIONS - 1), 1'b0);
      word.traffic_class = 3'd0;
      send_request(0, word);
    end
    wait_cycles(60);
    expect_vc_grants(3, -1, 4, "pool of four");
    write_settled(SHARED_SIZE_ADDRESS, 32'h2);
    send_returns(3);
    wait_cycles(40);
    expect_vc_grants(3, -1, 3, "pool cut to two, three in use");
    send_returns(3);
    wait_cycles(40);
    expect_vc_grants(3, -1, 2, "pool cut to two, two in use");
    send_returns(3);
    wait_cycles(40);
    expect_vc_grants(3, -1, 2, "pool cut to two, one returned");
    check_credit_registers("pool cut to two", 3, 3);
    while (model.credits_in_use(3) > 0 || !source_idle(0)) begin
      send_returns(3);
      wait_cycles(40);
    end

    // Discarded returns, two on one VC in one cycle
    wait_cycles(40);
    send_returns(20, 20);
    send_returns(21);
    wait_cycles(20);
    check_counters("discarded returns");

    // Upper VCs, thresholds at and below the dedicated pool
    write_settled(SHARED_SIZE_ADDRESS, 32'h20);
    write_settled(VC_MAP_ADDRESS,     32'h1313_0F0F);
    write_settled(VC_MAP_ADDRESS + 4, 32'h1D1D_1919);
    write_settled(VC_CREDIT_ADDRESS + 4 * 15, 32'h080C);
    write_settled(VC_CREDIT_ADDRESS + 4 * 19, 32'h0802);
    write_settled(VC_CREDIT_ADDRESS + 4 * 25, 32'h0301);
    write_settled(VC_CREDIT_ADDRESS + 4 * 29, 32'h0200);
    for (int c = 0; c < 4; c++) begin
      int vc       = c == 0 ? 15 : c == 1 ? 19 : c == 2 ? 25 : 29;
      int credits  = model.current().dedicated(vc) + model.current().threshold(vc);
      int requests = credits > 8 ? 8 : credits + 3;
      string what  = $sformatf("VC %0d with %0d dedicated and threshold %0d", vc,
                               model.current().dedicated(vc), model.current().threshold(vc));
      for (int k = 0; k < requests; k++) begin
        request_t word = random_request(random_range(0, DESTINATIONS - 1), 1'b0);
        word.traffic_class = 3'(c);
        send_request(4 * c + k % 4, word, cycle + 3);
      end
      wait_cycles(60);
      expect_vc_grants(vc, -1, requests > credits ? credits : requests, what);
      check_credit_registers(what, vc, vc);
    end
    while (model.credits_in_use(15) + model.credits_in_use(19) + model.credits_in_use(25) +
           model.credits_in_use(29) > 0 || !requests_idle()) begin
      for (int c = 0; c < 4; c++) begin
        int vc = c == 0 ? 15 : c == 1 ? 19 : c == 2 ? 25 : 29;
        if (model.credits_in_use(vc) > 0)
          send_returns(vc);
      end
      wait_cycles(20);
    end
    check_credit_registers("upper VCs returned", 15, 31);

    // Full queues of scored entries behind a VC without credits, at each head slot
    write_settled(VC_CREDIT_ADDRESS + 4 * 19, 32'h0);
    auto_credit = 1'b1;
    for (int round = 0; round < 4; round++) begin
      for (int s = 0; s < SOURCES; s++) begin
        request_t word = random_request(random_range(0, DESTINATIONS - 1), 1'b0);
        word.traffic_class = 3'd0;
        send_request(s, word, cycle + 2);
        for (int k = 0; k < 4; k++) begin
          word = random_request(random_range(0, DESTINATIONS - 1), 1'b0);
          word.traffic_class = 3'd1;
          send_request(s, word, cycle + 2);
        end
      end
      wait_cycles(80);
      write_register(VC_CREDIT_ADDRESS + 4 * 19, 32'h3F0F);
      wait_requests(600, $sformatf("full scored queues, round %0d", round));
      write_settled(VC_CREDIT_ADDRESS + 4 * 19, 32'h0);
    end
    write_settled(VC_CREDIT_ADDRESS + 4 * 19, 32'h0802);
    write_settled(VC_MAP_ADDRESS,     32'h0307_0103);
    write_settled(VC_MAP_ADDRESS + 4, 32'h0709_0505);
    auto_credit = 1'b0;

    // Mixed traffic on starved VCs with prompt returns
    write_settled(VC_CREDIT_ADDRESS + 4 * 9, 32'h0100);
    write_settled(VC_CREDIT_ADDRESS + 4 * 5, 32'h0101);
    auto_credit = 1'b1;
    fill_dest_pool(32);
    choose_sources(12);
    generator_percent = 60;
    ordered_percent   = 30;
    class_limit       = 6;
    feedback_percent  = 0;
    generator_on      = 1'b1;
    wait_cycles(800);
    generator_on = 1'b0;
    minimum_grants = 400;
    drain(1500, "credits");
    check_credit_registers("credits end", 0, 15);
  endtask

  // ===========================================================================
  // Run: end-to-end limit of one
  // ===========================================================================

  task automatic test_e2e();
    int        d = 37;
    bit [31:0] value;
    auto_credit  = 1'b1;
    credit_delay = 2;
    auto_ack     = 1'b1;
    ack_delay    = 6;
    ack_percent  = 100;
    ack_hold_dest[d] = 1'b1;
    write_settled(E2E_LIMIT_ADDRESS, 32'h1);

    // Other traffic goes on from source 4
    dest_pool.delete();
    for (int i = 0; i < 24; i++)
      dest_pool.push_back(100 + 3 * i);
    generator_sources.delete();
    generator_sources.push_back(4);
    generator_percent = 50;
    ordered_percent   = 50;
    class_limit       = 8;
    feedback_percent  = 0;
    generator_on      = 1'b1;

    // An acknowledge with a count of zero frees nothing
    send_request(5, random_request(d, 1'b0), cycle + 2);
    wait_source(5, 60, "count of zero");
    send_ack(d, model.last_path[5], 1'b0, 0);
    send_request(3, random_request(d, 1'b0), cycle + 6);
    wait_cycles(50);
    if (model.pending[3].size() != 1)
      model.fail("an acknowledge with a count of zero freed an end-to-end credit");
    send_ack(d, model.last_path[5], 1'b0, 1);
    wait_source(3, 60, "count of zero");
    send_ack(d, model.last_path[3], 1'b0, 1);
    wait_cycles(30);

    for (int offset = 0; offset < 16; offset++) begin
      longint first;
      bit     ordered = 1'(offset % 2);
      string  what = $sformatf("limit of one, offset %0d", offset);

      // P0 holds the one credit
      send_request(5, random_request(d, ordered), cycle + 2);
      wait_source(5, 60, what);

      // E1 and E2 back to back, acknowledge of P0 between them
      first = cycle + 3;
      send_request(3, random_request(d, ordered), first);
      send_request(3, random_request(d, ordered), first + 1);
      send_ack(d, model.last_path[5], ordered, 1, first + offset);
      wait_cycles(offset + 40);
      if (model.e2e_used[d] != 1 || model.pending[3].size() != 1 || request_queue[3].size() != 0)
        model.fail($sformatf("%s: %0d granted to dest %0d and %0d waiting, expected E1 granted and E2 waiting",
                             what, model.e2e_used[d], d, model.pending[3].size()));

      // E2 follows the acknowledge of E1
      send_ack(d, model.last_path[3], ordered, 1);
      wait_source(3, 80, what);
      send_ack(d, model.last_path[3], ordered, 1);
      wait_cycles(30);
    end
    generator_on = 1'b0;
    wait_requests(200, "limit of one");
    ack_hold_dest[d] = 1'b0;
    drain(1000, "limit of one");
    read_register(E2E_RETRIES_ADDRESS, value);
    if (value == 0)
      model.fail("E2E_RETRIES is zero after requests waited at an end-to-end limit of one");
    write_register(E2E_RETRIES_ADDRESS, 32'h0);
    read_register(E2E_RETRIES_ADDRESS, value);
    if (value != 0)
      model.fail($sformatf("E2E_RETRIES reads %0d after it was cleared", value));
    minimum_grants = 60;
  endtask

  // ===========================================================================
  // Run: each reset alone in mid-traffic
  // ===========================================================================

  task automatic test_resets();
    int        x = 165;
    int        loads [PATHS];
    bit [31:0] value;
    bit [31:0] weights;
    axi_op_t   op;
    int        grants_before;
    int        stale_path;

    // VC 5 drained and dest x pinned before the core reset
    auto_credit  = 1'b1;
    credit_delay = 3;
    auto_ack     = 1'b1;
    ack_delay    = 10;
    ack_percent  = 100;
    ack_hold_dest[x] = 1'b1;
    credit_hold[5] = 1'b1;
    write_settled(VC_MAP_ADDRESS + 4, 32'h0706_0505);
    for (int p = 0; p < PATHS; p++)
      loads[p] = p == 6 ? 0 : 15;
    send_loads(x, loads);
    wait_cycles(20);
    for (int k = 0; k < 12; k++) begin
      request_t word = random_request(x, 1'b1);
      word.traffic_class = 3'd2;
      send_request(2, word);
    end
    fill_dest_pool(40);
    generator_sources.delete();
    for (int s = 8; s < 14; s++)
      generator_sources.push_back(s);
    generator_percent = 70;
    ordered_percent   = 40;
    class_limit       = 8;
    feedback_percent  = 20;
    generator_on      = 1'b1;
    wait_cycles(150);
    stale_path = model.pin[x];
    if (model.ordered_count[x] == 0 || model.credits_in_use(5) != 10)
      model.fail($sformatf("before reset: %0d ordered packets to dest %0d and %0d credits on VC 5, expected some and 10",
                           model.ordered_count[x], x, model.credits_in_use(5)));

    // Core reset with a write accepted just before it
    op = axi_plain(1'b1, WEIGHTS_ADDRESS, 32'h0003_0201, 4'hF);
    axi_op    = op;
    axi_done  = 1'b0;
    axi_start = 1'b1;
    while (!axi_write_begun || axi_busy == 1'b0)
      @(cycle_done);
    generator_on = 1'b0;
    auto_ack     = 1'b0;
    auto_credit  = 1'b0;
    core_reset_assert();
    for (int s = 0; s < SOURCES; s++)
      request_queue[s].delete();
    feedback_queue.delete();
    ack_queue.delete();
    credit_queue.delete();
    wait_cycles(3);

    // Requests of eight sources wait through reset and sweep
    grants_before = model.grants;
    for (int s = 0; s < 8; s++)
      send_request(s, random_request(s == 0 ? x : 11 + 37 * s, 1'(s % 2)));
    send_returns(5, 5);
    send_ack(x, stale_path, 1'b1, 3);
    wait_cycles(4);
    core_reset_release();
    wait_cycles(10);
    for (int k = 0; k < 5; k++) begin
      send_returns(5, 5, cycle + 3 * k);
      send_ack(x, stale_path, 1'b1, 2, cycle + 3 * k);
    end
    send_feedback(x, 0, 15, x, 7, 15, cycle + 20);
    wait_ready("core reset in traffic");
    wait_cycles(1);
    for (int s = 0; s < 8; s++)
      if (accepted_cycle[s] != ready_cycle + 1)
        model.fail($sformatf("source %0d request waiting at the end of the sweep accepted at cycle %0d, first ready cycle %0d",
                             s, accepted_cycle[s], ready_cycle + 1));
    if (!axi_done)
      model.fail("write accepted before the core reset got no response");
    wait_cycles(20);
    if (model.grants != grants_before)
      model.fail("a request was granted after the core reset with E2E_LIMIT at zero");
    write_register(E2E_LIMIT_ADDRESS, OPEN_LIMIT);
    wait_requests(100, "first packets after the sweep");

    // Reset values, and inputs during reset and sweep ignored
    for (int v = 0; v < VCS; v++)
      credit_hold[v] = 1'b0;
    auto_credit = 1'b1;
    auto_ack    = 1'b1;
    ack_hold_dest[x] = 1'b0;
    drain(400, "after the sweep");
    for (int a = 'h010; a <= 'h024; a += 4)
      read_register(12'(a), value);
    for (int a = 'h040; a <= 'h04C; a += 4)
      read_register(12'(a), value);
    for (int v = 0; v < VCS; v += 5)
      read_register(VC_CREDIT_ADDRESS + 12'(4 * v), value);
    check_counters("after the sweep");
    check_credit_registers("after the sweep", 0, 7);

    // Stale return and acknowledge at a count of zero
    send_returns(5);
    send_returns(31);
    send_ack(x, stale_path, 1'b1, 5);
    wait_cycles(30);
    check_counters("stale return and acknowledge");

    // Dest x unpinned and VC 5 limited to ten credits
    for (int p = 0; p < PATHS; p++)
      loads[p] = p == 0 ? 0 : 5;
    send_loads(x, loads);
    wait_cycles(30);
    send_request(2, random_request(x, 1'b1), cycle + 2);
    wait_source(2, 40, "dest after reset");
    if (model.last_path[2] != 0)
      model.fail($sformatf("ordered packet to dest %0d after the reset took path %0d, not the path of least load",
                           x, model.last_path[2]));
    write_settled(VC_MAP_ADDRESS + 4, 32'h0706_0505);
    credit_hold[5] = 1'b1;
    for (int k = 0; k < 12; k++) begin
      request_t word = random_request(11 + 4 * k, 1'b0);
      word.traffic_class = 3'd2;
      send_request(k % 2 == 0 ? 3 : 4, word);
    end
    wait_cycles(100);
    if (model.credits_in_use(5) != 10)
      model.fail($sformatf("VC 5 holds %0d credits after the reset, expected 10", model.credits_in_use(5)));
    credit_hold[5] = 1'b0;
    drain(400, "VC 5 after reset");

    // AXI reset alone in mid-access, core traffic going on
    weights = 32'h0002_0301;
    write_settled(WEIGHTS_ADDRESS, weights);
    write_settled(E2E_LIMIT_ADDRESS, 32'h0C);
    generator_on = 1'b1;
    wait_cycles(40);

    // Read waiting for its data
    op = axi_plain(1'b0, WEIGHTS_ADDRESS, 32'h0, 4'h0);
    op.hold_response = 1'b1;
    axi_op    = op;
    axi_done  = 1'b0;
    axi_start = 1'b1;
    while (!axi_ar_done)
      @(cycle_done);
    wait_cycles(6);
    grants_before = grant_count;
    axi_reset_assert();
    wait_cycles(12);
    axi_op    = axi_plain(1'b1, E2E_LIMIT_ADDRESS, 32'h0D, 4'hF);
    axi_done  = 1'b0;
    axi_start = 1'b1;
    axi_reset_release();
    if (grant_count == grants_before)
      model.fail("no grant while aresetn was low");
    while (!axi_done)
      @(cycle_done);
    read_register(WEIGHTS_ADDRESS, value);
    read_register(E2E_LIMIT_ADDRESS, value);

    // Write with its address presented and its data held back
    op = axi_plain(1'b1, NONMIN_MASK_ADDRESS, 32'h00FF, 4'hF);
    op.data_delay = 100;
    axi_op    = op;
    axi_done  = 1'b0;
    axi_start = 1'b1;
    wait_cycles(12);
    axi_reset_assert();
    wait_cycles(10);
    axi_reset_release();
    read_register(NONMIN_MASK_ADDRESS, value);

    // Write with both halves accepted and its response held back
    op = axi_plain(1'b1, E2E_LIMIT_ADDRESS, 32'h0E, 4'hF);
    op.hold_response = 1'b1;
    axi_op    = op;
    axi_done  = 1'b0;
    axi_start = 1'b1;
    while (!axi_write_begun)
      @(cycle_done);
    wait_cycles(4);
    axi_reset_assert();
    wait_cycles(8);
    axi_reset_release();
    op = axi_plain(1'b0, E2E_LIMIT_ADDRESS, 32'h0, 4'h0);
    axi_run(op);
    value = axi_rdata_result;
    if (value != 32'h0D && value != 32'h0E)
      model.fail($sformatf("E2E_LIMIT reads %0d after an aborted write of 14 over 13", value));
    model.resolve_register(E2E_LIMIT_ADDRESS, value);
    wait_cycles(CONFIG_DELAY + 2);
    read_register(E2E_LIMIT_ADDRESS, value);
    read_register(WEIGHTS_ADDRESS, value);

    generator_on = 1'b0;
    minimum_grants = 150;
    drain(1000, "resets");
  endtask

  // ===========================================================================
  // Run: feedback burst for one destination
  // ===========================================================================

  // Loads of one destination, every path at 15 but one
  function automatic void send_flat_loads(int dest, int path, int load);
    int loads [PATHS];
    for (int p = 0; p < PATHS; p++)
      loads[p] = p == path ? load : 15;
    send_loads(dest, loads);
  endfunction

  task automatic wait_feedback(int extra);
    while (feedback_queue.size() > 0)
      @(cycle_done);
    wait_cycles(extra);
  endtask

  task automatic expect_path(int dest, int expected, string what);
    send_request(6, random_request(dest, 1'b0), cycle + 2);
    wait_source(6, 60, what);
    if (model.last_path[6] != expected)
      model.fail($sformatf("%s: request to dest %0d took path %0d, expected path %0d", what, dest,
                           model.last_path[6], expected));
  endtask

  task automatic read_drops(string what, output bit [31:0] value);
    read_register(FEEDBACK_DROPS_ADDRESS, value);
    model.check_counter(FEEDBACK_DROPS_ADDRESS, value, what);
    write_register(FEEDBACK_DROPS_ADDRESS, 32'h0);
  endtask

  // Path p at load 4 scores 8 at a remote weight of 2, and the non-minimal
  // path q at load 4 with a penalty of 1 scores 9. Path p is then chosen only
  // if its load was written with every bit.
  task automatic feedback_queue_cases(int bank);
    int        dests [3];
    bit [31:0] drops;
    string     what;
    dests[0] = 4 * random_range(0, 127) + bank;
    do
      dests[1] = 4 * random_range(0, 127) + bank;
    while (dests[1] == dests[0]);
    do
      dests[2] = 4 * random_range(0, 127) + bank;
    while (dests[2] == dests[0] || dests[2] == dests[1]);
    write_settled(WEIGHTS_ADDRESS, 32'h0001_0002);

    // Two new rows in one cycle, then none
    what = $sformatf("bank %0d, two new rows", bank);
    write_settled(NONMIN_MASK_ADDRESS, 32'h0000_0002);
    send_flat_loads(dests[1], 1, 4);
    wait_feedback(8);
    send_feedback(dests[0], 0, 9, dests[1], 0, 4);
    wait_feedback(8);
    read_drops(what, drops);
    expect_path(dests[1], 0, what);

    // Message 0 joins the waiting row, message 1 takes the second entry
    for (int p = 0; p < PATHS; p++) begin
      int q = p ^ 1;
      int r = (p + 8) % PATHS;
      what = $sformatf("bank %0d, path %0d behind a waiting row", bank, p);
      write_settled(NONMIN_MASK_ADDRESS, 32'(1) << q);
      send_flat_loads(dests[1], q, 4);
      send_flat_loads(dests[2], q, 4);
      wait_feedback(8);
      send_feedback(dests[0], p, 9, dests[1], p, 4);
      send_feedback(dests[1], r, 15, dests[2], p, 4);
      wait_feedback(8);
      read_drops(what, drops);
      expect_path(dests[1], p, what);
      if (drops == 0)
        expect_path(dests[2], p, what);
    end

    // Two messages for one row in one cycle leave its other paths alone
    write_settled(NONMIN_MASK_ADDRESS, 32'h0);
    for (int c = 0; c < PATHS; c++) begin
      int loads [PATHS];
      int least = (c + 9) % PATHS;
      for (int p = 0; p < PATHS; p++)
        loads[p] = 15;
      loads[c ^ 1] = 6;
      loads[least] = 2;
      what = $sformatf("bank %0d, paths %0d and %0d in one cycle", bank, (c + 5) % PATHS, c);
      send_loads(dests[0], loads);
      wait_feedback(8);
      send_feedback(dests[0], (c + 5) % PATHS, 15, dests[0], c, 15);
      wait_feedback(8);
      expect_path(dests[0], least, what);
    end
  endtask

  task automatic test_feedback();
    int        d = 4 * random_range(0, 127) + 1;
    int        loads [PATHS];
    int        by_load [PATHS];
    bit [15:0] remaining;
    bit [31:0] value;
    auto_credit  = 1'b1;
    credit_delay = 2;
    auto_ack     = 1'b1;
    ack_delay    = 4;
    ack_percent  = 100;
    write_settled(WEIGHTS_ADDRESS, 32'h7);

    // Every path at 15, one message a cycle
    for (int p = 0; p < PATHS; p++)
      send_feedback(d, p, 15);
    wait_cycles(30);

    // Sixteen messages in eight cycles, loads a permutation of 0 to 15
    for (int p = 0; p < PATHS; p++)
      loads[p] = p;
    for (int p = PATHS - 1; p > 0; p--) begin
      int other = random_range(0, p);
      int held = loads[p];
      loads[p] = loads[other];
      loads[other] = held;
    end
    for (int p = 0; p < PATHS; p++)
      by_load[loads[p]] = p;
    send_loads(d, loads);
    wait_cycles(30);
    check_counters("feedback burst");

    // Paths revealed in load order by narrowing the mask
    remaining = 16'hFFFF;
    for (int k = 0; k < PATHS; k++) begin
      write_settled(UNORDERED_MASK_ADDRESS, {16'h0, remaining});
      send_request(6, random_request(d, 1'b0), cycle + 2);
      wait_source(6, 60, "feedback reveal");
      if (model.last_path[6] != by_load[k])
        model.fail($sformatf("feedback burst: path %0d chosen where path %0d has the least load %0d",
                             model.last_path[6], by_load[k], k));
      remaining[by_load[k]] = 1'b0;
    end

    // Two messages for one path in one cycle, message 1 kept
    write_settled(UNORDERED_MASK_ADDRESS, 32'h0000_0003);
    send_feedback(d, 1, 6);
    send_feedback(d, 0, 3, d, 0, 9);
    wait_cycles(30);
    send_request(6, random_request(d, 1'b0), cycle + 2);
    wait_source(6, 60, "message 1 wins");
    if (model.last_path[6] != 1)
      model.fail("two messages for one path in one cycle: message 0 was kept");
    send_feedback(d, 0, 9, d, 0, 3);
    wait_cycles(30);
    send_request(6, random_request(d, 1'b0), cycle + 2);
    wait_source(6, 60, "message 1 wins");
    if (model.last_path[6] != 0)
      model.fail("two messages for one path in one cycle: message 0 was kept");

    // Two rows of one bank alternating can never be dropped
    write_settled(UNORDERED_MASK_ADDRESS, 32'h0000_FFFF);
    for (int k = 0; k < 16; k++)
      send_feedback(d, k, 15 - k, (d + 4) % DESTINATIONS, k, k);
    wait_cycles(30);
    check_counters("two rows of one bank");

    // Write queue cases in every bank
    for (int b = 0; b < 4; b++)
      feedback_queue_cases(b);
    write_settled(NONMIN_MASK_ADDRESS, register_reset(NONMIN_MASK_ADDRESS));

    // Many rows of one bank, drops possible
    for (int k = 0; k < 12; k++) begin
      int dests [2];
      int paths [2];
      int loads_now [2];
      for (int m = 0; m < 2; m++) begin
        dests[m]     = 4 * random_range(0, 127) + 2;
        paths[m]     = random_range(0, 15);
        loads_now[m] = random_range(0, 15);
      end
      send_feedback(dests[0], paths[0], loads_now[0], dests[1], paths[1], loads_now[1]);
    end
    wait_cycles(30);
    check_counters("many rows of one bank");
    write_register(FEEDBACK_DROPS_ADDRESS, 32'hFFFF_FFFF);
    read_register(FEEDBACK_DROPS_ADDRESS, value);
    if (value != 0)
      model.fail($sformatf("FEEDBACK_DROPS reads %0d after it was cleared", value));

    // Scored traffic over the destinations just written
    write_settled(WEIGHTS_ADDRESS, 32'h0004_0105);
    fill_dest_pool(16);
    choose_sources(6);
    generator_percent = 50;
    ordered_percent   = 30;
    class_limit       = 8;
    feedback_percent  = 60;
    generator_on      = 1'b1;
    wait_cycles(400);
    generator_on = 1'b0;
    minimum_grants = 100;
    drain(1000, "feedback");
  endtask

  // ===========================================================================
  // Run: AXI register access
  // ===========================================================================

  task automatic test_registers();
    bit [11:0] addresses [$];
    bit [31:0] value;
    axi_op_t   op;
    int        d;

    // Reset value of every register
    for (int a = 0; a < 'h210; a += 4)
      if (register_kind(12'(a)) != REGISTER_NONE)
        addresses.push_back(12'(a));
    foreach (addresses[i])
      read_register(addresses[i], value);
    check_counters("reset values");
    check_credit_registers("reset values", 0, VCS - 1);

    // Writable bits
    foreach (addresses[i]) begin
      if (register_kind(addresses[i]) == REGISTER_COUNTER)
        continue;
      write_register(addresses[i], 32'hFFFF_FFFF);
      read_register(addresses[i], value);
      write_register(addresses[i], 32'h0);
      read_register(addresses[i], value);
      write_register(addresses[i], 32'hA5C3_5A3C ^ {20'h0, addresses[i]});
      read_register(addresses[i], value);
    end

    // Writes to read-only registers leave the VC_CREDIT registers
    for (int v = 0; v < VCS; v++)
      write_register(VC_CREDIT_ADDRESS + 12'(4 * v), {18'h0, 6'(v), 4'h0, 4'(v + 3)});
    foreach (addresses[i])
      if (register_kind(addresses[i]) == REGISTER_RO)
        write_register(addresses[i], 32'hFFFF_FFFF);
    for (int v = 0; v < VCS; v++)
      read_register(VC_CREDIT_ADDRESS + 12'(4 * v), value);

    // Byte strobes
    foreach (addresses[i]) begin
      if (register_kind(addresses[i]) != REGISTER_RW)
        continue;
      for (int strobe = 0; strobe < 16; strobe += 5) begin
        write_register(addresses[i], random_word(), 4'(strobe));
        read_register(addresses[i], value);
      end
    end

    // Unmapped addresses and aliases of mapped ones
    for (int i = 0; i < 24; i++) begin
      bit [11:0] address;
      if (i < 8)
        address = addresses[random_range(0, addresses.size() - 1)] | (12'h400 << (i % 2));
      else if (i < 12)
        address = 12'(12'h008 + 4 * (i - 8));
      else
        address = 12'(random_range(0, 1023) * 4);
      if (register_kind(address) != REGISTER_NONE)
        continue;
      write_register(address, random_word());
      read_register(address, value);
    end
    foreach (addresses[i])
      if (register_kind(addresses[i]) == REGISTER_RW)
        read_register(addresses[i], value);

    // Address and data in either order
    op = axi_plain(1'b1, WEIGHTS_ADDRESS, 32'h0001_0203, 4'hF);
    op.address_delay = 3;
    axi_run(op);
    read_register(WEIGHTS_ADDRESS, value);
    op = axi_plain(1'b1, WEIGHTS_ADDRESS, 32'h0002_0304, 4'hF);
    op.data_delay = 3;
    axi_run(op);
    read_register(WEIGHTS_ADDRESS, value);

    // Read and write presented together, write served first
    op = axi_plain(1'b1, E2E_LIMIT_ADDRESS, 32'h0000_0021, 4'hF);
    op.read = 1'b1;
    axi_run(op);
    op = axi_plain(1'b1, ORDERED_MASK_ADDRESS, 32'h0000_5AA5, 4'hF);
    op.read = 1'b1;
    axi_run(op);

    // Back to reset values
    foreach (addresses[i])
      if (register_kind(addresses[i]) == REGISTER_RW)
        write_register(addresses[i], register_reset(addresses[i]));
    wait_cycles(10);

    // Counter events and clears
    auto_credit  = 1'b1;
    credit_delay = 2;
    auto_ack     = 1'b0;
    send_returns(25, 25);
    send_returns(26);
    d = random_range(0, DESTINATIONS - 1);
    send_ack(d, 3, 1'b0, 2);
    send_ack(d + 1 - 2 * (d % 2), 4, 1'b1, 1);
    wait_cycles(20);
    check_counters("discards");
    write_settled(E2E_LIMIT_ADDRESS, 32'h1);
    send_request(1, random_request(d, 1'b0), cycle + 2);
    send_request(1, random_request(d, 1'b0), cycle + 2);
    wait_cycles(60);
    read_register(E2E_RETRIES_ADDRESS, value);
    if (value == 0)
      model.fail("E2E_RETRIES is zero while a request waits at the end-to-end limit");
    auto_ack  = 1'b1;
    ack_delay = 2;
    ack_percent = 100;
    wait_source(1, 100, "end-to-end retries");
    wait_cycles(30);
    for (int i = 0; i < 4; i++) begin
      write_register(FEEDBACK_DROPS_ADDRESS + 12'(4 * i), random_word());
      read_register(FEEDBACK_DROPS_ADDRESS + 12'(4 * i), value);
      if (value != 0)
        model.fail($sformatf("counter at 0x%03h reads %0d after a clear", FEEDBACK_DROPS_ADDRESS + 4 * i, value));
    end
    write_settled(E2E_LIMIT_ADDRESS, 32'h10);

    // Status after the sweep
    read_register(STATUS_ADDRESS, value);
    read_register(PARAMS_ADDRESS, value);

    // Register traffic while packets flow
    fill_dest_pool(32);
    choose_sources(8);
    generator_percent = 60;
    ordered_percent   = 40;
    class_limit       = 8;
    feedback_percent  = 20;
    generator_on      = 1'b1;
    for (int i = 0; i < 12; i++) begin
      read_register(addresses[random_range(0, addresses.size() - 1)], value);
      write_register(WEIGHTS_ADDRESS, random_word());
    end
    generator_on = 1'b0;
    minimum_grants = 40;
    drain(1000, "registers");
  endtask

  // ===========================================================================
  // Run: random mixed traffic
  // ===========================================================================

  task automatic random_configuration_write();
    int        pick   = random_range(0, 7);
    int        index  = random_range(0, VCS - 1);
    bit [31:0] data   = random_word();
    int        low    = random_range(0, 3);
    int        high   = random_range(1, 10);
    case (pick)
      0: write_register(WEIGHTS_ADDRESS, random_word());
      1: write_register(NONMIN_MASK_ADDRESS, random_word());
      2: write_register(ORDERED_MASK_ADDRESS, random_range(0, 9) == 0 ? 32'h0 : random_word());
      3: write_register(UNORDERED_MASK_ADDRESS, random_range(0, 9) == 0 ? 32'h0 : random_word());
      4: write_register(E2E_LIMIT_ADDRESS, random_range(2, 16));
      5: write_register(VC_MAP_ADDRESS + 12'(4 * low), data);
      6: write_register(VC_CREDIT_ADDRESS + 12'(4 * index), {18'h0, 6'(high), 4'h0, 4'(low)});
      default: write_register(SHARED_SIZE_ADDRESS, random_range(4, 40));
    endcase
  endtask

  task automatic test_random();
    int phases = 8;
    auto_credit  = 1'b1;
    auto_ack     = 1'b1;
    for (int phase = 0; phase < phases; phase++) begin
      credit_delay      = random_range(1, 12);
      ack_delay         = random_range(2, 40);
      ack_percent       = random_range(50, 100);
      generator_percent = random_range(20, 100);
      ordered_percent   = random_range(0, 100);
      class_limit       = random_range(1, 8);
      feedback_percent  = random_range(0, 100);
      fill_dest_pool(random_range(4, 48));
      choose_sources(random_range(3, 16));
      for (int i = 0; i < 3; i++)
        random_configuration_write();
      if (random_range(0, 2) == 0) begin
        int dest = pool_dest();
        int loads [PATHS];
        for (int p = 0; p < PATHS; p++)
          loads[p] = random_range(0, 15);
        send_loads(dest, loads);
      end
      generator_on = 1'b1;
      for (int i = 0; i < 4; i++) begin
        wait_cycles(random_range(40, 120));
        if (random_range(0, 1) == 0)
          random_configuration_write();
      end
      generator_on = 1'b0;
      if (random_range(0, 1) == 0)
        drain(1500, $sformatf("random phase %0d", phase));
    end
    minimum_grants = 500;
    drain(2000, "random");
  endtask

  // ===========================================================================
  // Run: ordered packets of two and three sources to one destination
  // ===========================================================================

  task automatic expect_waiting(int source, int count, string what);
    if (model.pending[source].size() != count || request_queue[source].size() != 0)
      model.fail($sformatf("%s: source %0d has %0d requests accepted and waiting, expected %0d",
                           what, source, model.pending[source].size(), count));
  endtask

  task automatic expect_counts(int dest, int count, string what);
    if (model.ordered_count[dest] != count || model.e2e_used[dest] != count)
      model.fail($sformatf("%s: dest %0d has ordered count %0d and %0d credits in use, expected %0d",
                           what, dest, model.ordered_count[dest], model.e2e_used[dest], count));
  endtask

  // Sources in order, each gap cycles after the one before, then one more
  // ordered packet that must wait at the limit and take the pin after an
  // acknowledge of one
  task automatic ordered_group(int sources [$], int late, int dest, int gap, string what);
    longint start = cycle + 3;
    int     count = sources.size();
    int     pinned;
    foreach (sources[i])
      send_request(sources[i], random_request(dest, 1'b1), start + gap * i);
    foreach (sources[i])
      wait_source(sources[i], 80, what);
    pinned = model.pin[dest];
    foreach (sources[i])
      if (model.last_path[sources[i]] != pinned)
        model.fail($sformatf("%s: ordered packet of source %0d to dest %0d took path %0d, source %0d took path %0d",
                             what, sources[i], dest, model.last_path[sources[i]], sources[0],
                             model.last_path[sources[0]]));
    expect_counts(dest, count, what);

    send_request(late, random_request(dest, 1'b1), cycle + 2);
    wait_cycles(40);
    expect_waiting(late, 1, $sformatf("%s, limit %0d in use", what, count));
    send_ack(dest, pinned, 1'b1, 1);
    wait_source(late, 60, what);
    if (model.last_path[late] != pinned)
      model.fail($sformatf("%s: ordered packet after an acknowledge of one took path %0d, pin %0d",
                           what, model.last_path[late], pinned));
    send_ack(dest, pinned, 1'b1, count);
    wait_cycles(30);
    expect_counts(dest, 0, what);
  endtask

  task automatic test_two_source_gaps();
    auto_credit  = 1'b1;
    credit_delay = 2;
    auto_ack     = 1'b0;

    // Remote loads and penalty out of the score, so that every path ties
    // until a grant adds 7 to its own path. A packet that read a stale count
    // of zero would pick another path with a chance of 15 in 16 or more.
    write_settled(WEIGHTS_ADDRESS, 32'h0000_0700);
    write_settled(E2E_LIMIT_ADDRESS, 32'h2);

    // Two sources at gaps of 0 to 6 cycles
    for (int gap = 0; gap <= 6; gap++)
      for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
        int first  = (3 * gap + 7 * repeat_index) % SOURCES;
        int second = (first + 5 + gap) % SOURCES;
        int late   = (first + 2) % SOURCES;
        int dest   = 4 * random_range(0, 127) + (gap + repeat_index) % 4;
        int pair [$];
        pair.push_back(first);
        pair.push_back(second);
        ordered_group(pair, late, dest, gap, $sformatf("gap %0d, sources %0d and %0d", gap, first, second));
      end

    // Three sources on consecutive cycles
    write_settled(E2E_LIMIT_ADDRESS, 32'h3);
    for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
      int trio [$];
      int dest = 4 * random_range(0, 127) + repeat_index;
      for (int k = 0; k < 3; k++)
        trio.push_back(4 * repeat_index + k);
      ordered_group(trio, 4 * repeat_index + 3, dest, 1, $sformatf("three sources from %0d", trio[0]));
    end

    write_settled(E2E_LIMIT_ADDRESS, OPEN_LIMIT);
    minimum_grants = 58;
    drain(1000, "two sources");
  endtask

  // ===========================================================================
  // Run: every source to one destination at its end-to-end limit
  // ===========================================================================

  task automatic wait_in_use(int dest, int count, int timeout, string what);
    int waited = 0;
    while (model.e2e_used[dest] != count && waited < timeout) begin
      @(cycle_done);
      waited++;
    end
    if (model.e2e_used[dest] != count)
      model.fail($sformatf("%s: %0d credits of dest %0d in use after %0d cycles, expected %0d", what,
                           model.e2e_used[dest], dest, timeout, count));
  endtask

  task automatic test_incast();
    int        dest = 4 * random_range(0, 127) + 1;
    int        limit = 8;
    bit [31:0] retries_first;
    bit [31:0] retries_second;
    longint    start;
    auto_credit  = 1'b1;
    credit_delay = 2;
    auto_ack     = 1'b0;
    write_settled(E2E_LIMIT_ADDRESS, 32'(limit));

    // Every source backlogged, the limit reached, the rest retrying
    for (int s = 0; s < SOURCES; s++)
      for (int k = 0; k < 4; k++)
        send_request(s, random_request(dest, 1'b1), cycle + 3);
    wait_in_use(dest, limit, 200, "incast fill");
    wait_cycles(40);
    expect_counts(dest, limit, "incast fill");
    read_register(E2E_RETRIES_ADDRESS, retries_first);
    wait_cycles(50);
    read_register(E2E_RETRIES_ADDRESS, retries_second);
    if (retries_second <= retries_first)
      model.fail($sformatf("incast: E2E_RETRIES went from %0d to %0d with 56 requests at the limit",
                           retries_first, retries_second));
    watch_start(dest, limit);

    // One merged acknowledge of the whole limit
    send_ack(dest, model.pin[dest], 1'b1, limit);
    wait_cycles(5);
    wait_in_use(dest, limit, 300, "incast after a merged acknowledge");
    wait_cycles(40);

    // Acknowledges of one, first far apart, then three cycles apart
    start = cycle + 2;
    for (int k = 0; k < 8; k++)
      send_ack(dest, model.pin[dest], 1'b1, 1, k < 4 ? start + 40 * k : start + 160 + 3 * (k - 4));
    while (ack_queue.size() > 0)
      @(cycle_done);
    wait_in_use(dest, limit, 300, "incast after acknowledges of one");
    wait_cycles(40);

    // Acknowledges of one on consecutive cycles, which merge in the block
    start = cycle + 2;
    for (int k = 0; k < 4; k++)
      send_ack(dest, model.pin[dest], 1'b1, 1, start + k);
    while (ack_queue.size() > 0)
      @(cycle_done);
    wait_in_use(dest, limit, 300, "incast after consecutive acknowledges");
    wait_cycles(40);
    if (watch_grants < 20)
      model.fail($sformatf("incast: %0d grants followed a freed credit, expected 20", watch_grants));
    watch_dest = -1;

    write_settled(E2E_LIMIT_ADDRESS, OPEN_LIMIT);
    minimum_grants = 64;
    drain(3000, "incast");
  endtask

  // ===========================================================================
  // Run: sources in turns on a VC with one credit
  // ===========================================================================

  task automatic fairness_case(int sources [$], int credits, string what);
    int scarce_vc = 7;
    int dests [$];
    int waited = 0;
    int rounds = 4;
    bit background = 1'b1;
    for (int i = 0; i < 64; i++)
      dests.push_back(random_range(0, DESTINATIONS - 1));
    foreach (sources[i])
      if (sources[i] == generator_sources[0])
        background = 1'b0;
    fair_start(scarce_vc, sources);
    vc_grants[1] = 0;
    generator_on = background;
    while ((fair_checked < credits || fair_windows < rounds * sources.size()) && waited < 40 * credits) begin
      foreach (sources[i])
        while (request_queue[sources[i]].size() < 2) begin
          request_t word = random_request(dests[random_range(0, 63)], 1'b0);
          word.traffic_class = 3'd3;
          send_request(sources[i], word);
        end
      if (waited % 16 == 0 && model.credits_in_use(scarce_vc) > 0)
        send_returns(scarce_vc);
      @(cycle_done);
      waited++;
    end
    if (fair_checked < credits)
      model.fail($sformatf("%s: %0d turns on VC %0d checked in %0d cycles, expected %0d", what,
                           fair_checked, scarce_vc, waited, credits));
    if (fair_windows < rounds * sources.size())
      model.fail($sformatf("%s: %0d windows of %0d grants on VC %0d judged in %0d cycles, expected %0d", what,
                           fair_windows, sources.size(), scarce_vc, waited, rounds * sources.size()));
    if (background && vc_grants[1] < waited / 4)
      model.fail($sformatf("%s: source %0d granted %0d times on VC 1 in %0d cycles", what,
                           generator_sources[0], vc_grants[1], waited));
    generator_on = 1'b0;

    // Remaining requests drain with every credit returned
    waited = 0;
    while ((!requests_idle() || model.credits_in_use(scarce_vc) > 0) && waited < 200 * sources.size()) begin
      if (model.credits_in_use(scarce_vc) > 0)
        send_returns(scarce_vc);
      wait_cycles(16);
      waited += 16;
    end
    if (!requests_idle())
      model.fail($sformatf("%s: requests still waiting on VC %0d after %0d cycles of returns", what,
                           scarce_vc, waited));
    fair_vc = -1;
    wait_cycles(40);
  endtask

  task automatic test_vc_fairness();
    int two [$]   = '{5, 6};
    int three [$] = '{5, 6, 9};
    int pair [$]  = '{9, 14};
    int four [$]  = '{3, 9, 12, 14};
    int every [$];
    auto_credit  = 1'b1;
    credit_delay = 2;
    auto_ack     = 1'b1;
    ack_delay    = 8;
    ack_percent  = 100;

    // Class 0 on VC 1 with a full dedicated pool, class 3 on VC 7 with one
    // dedicated credit and no shared credit
    write_settled(NONMIN_MASK_ADDRESS, 32'h0);
    write_settled(VC_MAP_ADDRESS,     32'h0302_0101);
    write_settled(VC_MAP_ADDRESS + 4, 32'h0707_0504);
    write_settled(VC_CREDIT_ADDRESS + 4 * 1, 32'h000F);
    write_settled(VC_CREDIT_ADDRESS + 4 * 7, 32'h0001);
    credit_manual[7] = 1'b1;

    // Source 0 granted on VC 1 in every cycle that it can be, unless it
    // waits on VC 7 itself
    fill_dest_pool(64);
    generator_sources.delete();
    generator_sources.push_back(0);
    generator_percent = 100;
    ordered_percent   = 0;
    class_limit       = 1;
    feedback_percent  = 0;

    fairness_case(two, 34, "two sources");
    fairness_case(three, 36, "three sources");
    fairness_case(pair, 34, "sources 9 and 14");
    fairness_case(four, 40, "sources 3, 9, 12 and 14");
    for (int s = 0; s < SOURCES; s++)
      every.push_back(s);
    fairness_case(every, 96, "all sources");

    credit_manual[7] = 1'b0;
    minimum_grants = 500;
    drain(1000, "vc fairness");
  endtask

  // ===========================================================================
  // Run: acknowledges of packets granted before a core reset
  // ===========================================================================

  task automatic read_ack_discards(int expected, string what);
    bit [31:0] value;
    read_register(ACK_DISCARDS_ADDRESS, value);
    if (value != 32'(expected))
      model.fail($sformatf("%s: ACK_DISCARDS reads %0d, expected %0d", what, value, expected));
  endtask

  task automatic test_late_ack();
    int        dests [3] = '{37, 294, 451};
    int        paths [3];
    int        counts [3];
    int        late_total = 0;
    int        grants_before;
    bit [31:0] value;
    auto_credit  = 1'b1;
    credit_delay = 2;
    auto_ack     = 1'b1;
    ack_delay    = 8;
    ack_percent  = 100;
    write_settled(WEIGHTS_ADDRESS, 32'h0000_0700);

    // Ordered packets held unacknowledged at three destinations, other traffic going on
    foreach (dests[i]) begin
      ack_hold_dest[dests[i]] = 1'b1;
      for (int k = 0; k < 2 + i; k++)
        send_request(1 + i, random_request(dests[i], 1'b1), cycle + 3);
    end
    dest_pool.delete();
    for (int i = 0; i < 24; i++)
      dest_pool.push_back(100 + 3 * i);
    generator_sources.delete();
    for (int s = 8; s < 14; s++)
      generator_sources.push_back(s);
    generator_percent = 60;
    ordered_percent   = 40;
    class_limit       = 8;
    feedback_percent  = 0;
    generator_on      = 1'b1;
    wait_cycles(80);
    foreach (dests[i]) begin
      paths[i]  = model.pin[dests[i]];
      counts[i] = model.ordered_count[dests[i]];
      expect_counts(dests[i], 2 + i, "before the reset");
    end

    // Core reset in traffic, with the link layer
    generator_on = 1'b0;
    auto_ack     = 1'b0;
    auto_credit  = 1'b0;
    core_reset_assert();
    for (int s = 0; s < SOURCES; s++)
      request_queue[s].delete();
    feedback_queue.delete();
    ack_queue.delete();
    credit_queue.delete();
    wait_cycles(8);
    core_reset_release();
    wait_ready("late acknowledges");
    foreach (dests[i])
      ack_hold_dest[dests[i]] = 1'b0;
    auto_credit = 1'b1;

    // Limit at zero: requests are accepted and wait
    read_register(E2E_LIMIT_ADDRESS, value);
    if (value != 0)
      model.fail($sformatf("E2E_LIMIT reads %0d after the core reset, not 0", value));
    grants_before = model.grants;
    foreach (dests[i])
      send_request(1 + i, random_request(dests[i], 1'b1), cycle + 2);
    for (int s = 4; s < 8; s++)
      send_request(s, random_request(100 + 3 * s, 1'(s % 2)), cycle + 2);
    wait_cycles(60);
    for (int s = 1; s < 8; s++)
      expect_waiting(s, 1, "limit of zero");

    // Late acknowledges find counts of zero, and each is discarded once
    foreach (dests[i]) begin
      send_ack(dests[i], paths[i], 1'b1, counts[i], cycle + 2 + 6 * i);
      late_total++;
    end
    send_ack(dests[0], paths[0], 1'b1, 1, cycle + 30);
    send_ack(dests[1], (paths[1] + 1) % PATHS, 1'b0, 2, cycle + 36);
    late_total += 2;
    wait_cycles(80);
    read_ack_discards(late_total, "late acknowledges");
    if (model.grants != grants_before)
      model.fail($sformatf("%0d grants with E2E_LIMIT at zero", model.grants - grants_before));
    for (int s = 1; s < 8; s++)
      expect_waiting(s, 1, "limit of zero after late acknowledges");

    // Limit of two: pins and counts start from zero
    write_register(E2E_LIMIT_ADDRESS, 32'h2);
    for (int s = 1; s < 8; s++)
      wait_source(s, 60, "limit written");
    foreach (dests[i]) begin
      int first_path = model.last_path[1 + i];
      send_request(9 + i, random_request(dests[i], 1'b1), cycle + 2);
      wait_source(9 + i, 60, "second ordered packet");
      if (model.last_path[9 + i] != first_path)
        model.fail($sformatf("second ordered packet to dest %0d after the reset took path %0d, the first took %0d",
                             dests[i], model.last_path[9 + i], first_path));
      expect_counts(dests[i], 2, "two ordered packets after the reset");
    end
    send_request(12, random_request(dests[0], 1'b1), cycle + 2);
    wait_cycles(40);
    expect_waiting(12, 1, "third ordered packet at a limit of two");
    send_ack(dests[0], model.pin[dests[0]], 1'b1, 1);
    wait_source(12, 60, "third ordered packet");
    if (model.last_path[12] != model.last_path[1])
      model.fail($sformatf("third ordered packet to dest %0d took path %0d, pin %0d", dests[0],
                           model.last_path[12], model.last_path[1]));
    foreach (dests[i])
      send_ack(dests[i], model.pin[dests[i]], 1'b1, 2);
    wait_cycles(40);
    read_ack_discards(late_total, "acknowledges after the reset");

    write_settled(E2E_LIMIT_ADDRESS, OPEN_LIMIT);
    minimum_grants = 40;
    drain(1000, "late acknowledges");
  endtask

  // ===========================================================================
  // Run: pool sizes written with credits in use
  // ===========================================================================

  task automatic scarce_requests(int count);
    for (int k = 0; k < count; k++) begin
      request_t word = random_request(random_range(0, DESTINATIONS - 1), 1'b0);
      word.traffic_class = 3'd1;
      send_request(2 + k % 2, word, cycle + 2);
    end
  endtask

  task automatic expect_in_use(int vc, int count, string what);
    if (model.credits_in_use(vc) != count)
      model.fail($sformatf("%s: %0d credits in use on VC %0d, expected %0d", what,
                           model.credits_in_use(vc), vc, count));
  endtask

  // The pool is set to 8 with 6 in use, raised to 10 and cut to 4 while
  // requests wait, through the register at address with the field at shift
  task automatic resize_case(bit [11:0] address, bit [31:0] base, int shift, string what);
    int        vc = 3;
    bit [31:0] value;
    write_settled(address, base | (32'd8 << shift));
    scarce_requests(6);
    wait_cycles(60);
    expect_in_use(vc, 6, $sformatf("%s of 8", what));

    // Raised to 10 during traffic, 4 more grants
    write_register(address, base | (32'd10 << shift));
    scarce_requests(8);
    wait_cycles(80);
    expect_in_use(vc, 10, $sformatf("%s raised to 10", what));
    check_credit_registers($sformatf("%s raised to 10", what), vc, vc);
    read_register(address == SHARED_SIZE_ADDRESS ? SHARED_USED_ADDRESS : VC_USED_ADDRESS + 12'(4 * vc), value);
    if ((address == SHARED_SIZE_ADDRESS ? value : value[3:0] + value[13:8]) != 10)
      model.fail($sformatf("%s raised to 10: credits in use read %08h", what, value));

    // Cut to 4, no grant until fewer than 4 are in use
    write_settled(address, base | (32'd4 << shift));
    for (int returned = 1; returned <= 7; returned++) begin
      send_returns(vc);
      wait_cycles(30);
      expect_in_use(vc, returned < 7 ? 10 - returned : 4, $sformatf("%s cut to 4, %0d returned", what, returned));
    end
    check_credit_registers($sformatf("%s cut to 4", what), vc, vc);
    while (!source_idle(2) || !source_idle(3) || model.credits_in_use(vc) > 0) begin
      if (model.credits_in_use(vc) > 0)
        send_returns(vc);
      wait_cycles(20);
    end
    wait_cycles(20);
  endtask

  // Dedicated pool cut below its credits in use while the VC holds shared
  // credits. Returns give back shared credits first, so the dedicated
  // credits stay above the new size and only the threshold admits grants.
  task automatic mixed_resize_case();
    int    vc = 3;
    string what = "dedicated pool cut with shared credits held";
    write_settled(VC_CREDIT_ADDRESS + 4 * vc, 32'h0802);
    scarce_requests(6);
    wait_cycles(60);
    expect_in_use(vc, 6, what);
    check_credit_registers(what, vc, vc);

    write_settled(VC_CREDIT_ADDRESS + 4 * vc, 32'h0601);
    scarce_requests(8);
    wait_cycles(80);
    expect_in_use(vc, 8, $sformatf("%s, dedicated 1 and threshold 6", what));
    check_credit_registers(what, vc, vc);
    for (int returned = 1; returned <= 3; returned++) begin
      send_returns(vc);
      wait_cycles(30);
      expect_in_use(vc, 8, $sformatf("%s, %0d returned", what, returned));
    end
    check_credit_registers(what, vc, vc);
    while (!source_idle(2) || !source_idle(3) || model.credits_in_use(vc) > 0) begin
      if (model.credits_in_use(vc) > 0)
        send_returns(vc);
      wait_cycles(20);
    end
    wait_cycles(20);
  endtask

  task automatic test_pool_resize();
    auto_credit  = 1'b1;
    credit_delay = 2;
    auto_ack     = 1'b1;
    ack_delay    = 8;
    ack_percent  = 100;

    // Class 0 on VC 0 with a full dedicated pool and no shared credit, so
    // that only class 1 on VC 3 draws on the shared pool
    write_settled(NONMIN_MASK_ADDRESS, 32'h0);
    write_settled(VC_MAP_ADDRESS, 32'h0303_0000);
    write_settled(VC_CREDIT_ADDRESS, 32'h000F);
    credit_manual[3] = 1'b1;
    fill_dest_pool(64);
    generator_sources.delete();
    generator_sources.push_back(0);
    generator_percent = 50;
    ordered_percent   = 0;
    class_limit       = 1;
    feedback_percent  = 0;
    generator_on      = 1'b1;

    write_settled(SHARED_SIZE_ADDRESS, 32'h20);
    resize_case(VC_CREDIT_ADDRESS + 4 * 3, 32'h0, 0, "dedicated pool");
    write_settled(VC_CREDIT_ADDRESS + 4 * 3, 32'h3F00);
    resize_case(SHARED_SIZE_ADDRESS, 32'h0, 0, "shared pool");
    write_settled(SHARED_SIZE_ADDRESS, 32'h20);
    resize_case(VC_CREDIT_ADDRESS + 4 * 3, 32'h0, 8, "threshold");
    mixed_resize_case();

    generator_on = 1'b0;
    credit_manual[3] = 1'b0;
    minimum_grants = 200;
    drain(1000, "pool resize");
  endtask

  // ===========================================================================
  // Run: reset pins falling between clock edges
  // ===========================================================================

  // Drives a reset pin low in the clk low phase that ends at the next aclk
  // rising edge: after the bench's step at the falling clk edge, before the
  // aclk edge. early is the fall's distance to the aclk edge at the release
  // period, and at any period the fall keeps its share of the low phase
  // (the specification, section Verification). A fall less than a time step
  // from either end of the phase cannot be placed, and ends the run.
  localparam real RESET_EDGE_PERIOD_NS = 1.176;

  task automatic fall_before_aclk_edge(bit core, real early);
    real lead = early * (period_ns / RESET_EDGE_PERIOD_NS);
    @(cycle_done);
    while (aclk)
      @(cycle_done);
    if (lead < 0.001 || period_ns / 2.0 - lead < 0.001) begin
      model.fail({$sformatf("reset fall %0.3f ns before the aclk edge (at %0.3f ns) cannot be placed at a clk period of %0.3f ns: ",
                            early, RESET_EDGE_PERIOD_NS, period_ns),
                  $sformatf("%0.4f ns before the edge is under 1 ps from an end of the clk low phase of %0.4f ns",
                            lead, period_ns / 2.0)});
      finish_run();
    end
    #(period_ns / 2.0 - lead);
    if (core)
      core_reset_assert();
    else
      axi_reset_assert();
  endtask

  task automatic start_limit_write(bit [31:0] data, int data_delay, bit hold_response);
    axi_op_t op = axi_plain(1'b1, E2E_LIMIT_ADDRESS, data, 4'hF);
    op.data_delay    = data_delay;
    op.hold_response = hold_response;
    while (axi_busy || axi_start)
      @(cycle_done);
    axi_op    = op;
    axi_done  = 1'b0;
    axi_start = 1'b1;
  endtask

  task automatic test_reset_edges();
    real       offsets [3] = '{0.3, 0.05, 0.55};
    bit [31:0] value;
    auto_credit  = 1'b1;
    credit_delay = 3;
    auto_ack     = 1'b1;
    ack_delay    = 10;
    ack_percent  = 100;
    fill_dest_pool(40);
    choose_sources(8);
    generator_percent = 70;
    ordered_percent   = 40;
    class_limit       = 8;
    feedback_percent  = 20;
    generator_on      = 1'b1;
    wait_cycles(60);

    // AXI reset with a write of E2E_LIMIT at each stage
    for (int trial = 0; trial < 9; trial++) begin
      bit [31:0] old_value = {24'h0, model.current().e2e_limit};
      bit [31:0] new_value = 32'(8'h5A ^ (8'h11 * trial));
      string     what = $sformatf("AXI reset, trial %0d", trial);
      int        grants_before;
      start_limit_write(new_value, trial % 3 == 1 ? 2 + trial / 3 : 0, trial % 3 == 2);
      if (trial % 3 == 2)
        while (!axi_write_begun)
          @(cycle_done);
      wait_cycles(trial / 3);
      grants_before = grant_count;
      fall_before_aclk_edge(1'b0, offsets[trial % 3]);
      model.write_uncertain(E2E_LIMIT_ADDRESS, new_value);
      wait_cycles(12);
      if (grant_count == grants_before)
        model.fail($sformatf("%s: no grant while aresetn was low", what));
      axi_reset_release();
      wait_cycles(2);
      axi_run(axi_plain(1'b0, E2E_LIMIT_ADDRESS, 32'h0, 4'h0));
      value = axi_rdata_result;
      if (value != old_value && value != new_value)
        model.fail($sformatf("%s: E2E_LIMIT reads %02h after a write of %02h over %02h was cut",
                             what, value, new_value, old_value));
      model.resolve_register(E2E_LIMIT_ADDRESS, value);
      write_settled(E2E_LIMIT_ADDRESS, OPEN_LIMIT);
    end

    // Core reset with a write of E2E_LIMIT in flight
    for (int trial = 0; trial < 6; trial++) begin
      string what = $sformatf("core reset, trial %0d", trial);
      bit    cut;
      start_limit_write(32'(8'hA5 ^ trial), 0, 1'b0);
      if (trial % 2 == 0)
        while (!axi_write_begun)
          @(cycle_done);
      fall_before_aclk_edge(1'b1, offsets[trial % 3]);
      generator_on = 1'b0;
      auto_ack     = 1'b0;
      auto_credit  = 1'b0;
      for (int s = 0; s < SOURCES; s++)
        request_queue[s].delete();
      feedback_queue.delete();
      ack_queue.delete();
      credit_queue.delete();
      wait_cycles(6);
      core_reset_release();
      wait_ready(what);
      while (axi_busy || axi_start)
        @(cycle_done);
      cut = axi_core_reset_hit;
      read_register(E2E_LIMIT_ADDRESS, value);
      if (cut && value != 0)
        model.fail($sformatf("%s: E2E_LIMIT reads %02h after the core reset cut its write, not 0", what, value));
      write_settled(E2E_LIMIT_ADDRESS, OPEN_LIMIT);
      auto_ack     = 1'b1;
      auto_credit  = 1'b1;
      generator_on = 1'b1;
      wait_cycles(60);
    end

    generator_on = 1'b0;
    minimum_grants = 150;
    drain(1000, "reset edges");
  endtask

  // ===========================================================================
  // Run: acknowledges taking a bank from its requests
  // ===========================================================================

  // ACK_TAKE, the cycles from an acknowledge's sampling edge to the grant
  // cycle that it takes, comes from the reference model's package.

  // Cycles from first to last in which the bank had no grant
  task automatic bank_skips(int bank, longint first, longint last, output longint skips [$]);
    int counted;
    skips.delete();
    while (cycle < first - 1)
      @(cycle_done);
    counted = bank_grants[bank];
    while (cycle < last) begin
      @(cycle_done);
      if (bank_grants[bank] == counted)
        skips.push_back(cycle);
      counted = bank_grants[bank];
    end
  endtask

  function automatic string cycle_list(longint cycles [$], longint origin);
    string text = "";
    foreach (cycles[i])
      text = {text, $sformatf(" %0d", cycles[i] - origin)};
    return text.len() > 0 ? text : " none";
  endfunction

  // Acknowledges of one packet each, for distinct destinations of the bank,
  // sampled offsets[i] cycles after the first. With exact set, the bank must
  // skip the grant ACK_TAKE cycles after each of them and in no other cycle,
  // otherwise each must take the bank within ACK_TAKE cycles.
  task automatic ack_take_case(int bank, int offsets [$], bit exact, string what);
    int     keys [$];
    bit     used [DESTINATIONS];
    longint start;
    longint expected [$];
    longint skips [$];
    bit     wrong;
    string  bound;

    foreach (used[d])
      used[d] = 1'b0;
    foreach (link_packets[key]) begin
      int dest = key & 'h1FF;
      if (dest % 4 == bank && !used[dest] && keys.size() < offsets.size()) begin
        used[dest] = 1'b1;
        keys.push_back(key);
      end
    end
    if (keys.size() < offsets.size()) begin
      model.fail($sformatf("%s: only %0d destinations of bank %0d hold packets", what, keys.size(), bank));
      return;
    end

    start = cycle + 4;
    foreach (offsets[i]) begin
      send_ack(keys[i] & 'h1FF, (keys[i] >> 9) & 'hF, keys[i][13], 1, start + offsets[i]);
      expected.push_back(start + offsets[i] + ACK_TAKE);
    end
    bank_skips(bank, cycle + 1, expected[$] + 8, skips);
    $display("%s: acknowledges at%s, bank %0d skipped at%s", what, cycle_list(expected, start + ACK_TAKE),
             bank, cycle_list(skips, start));

    wrong = skips.size() < expected.size() || (exact && skips.size() != expected.size());
    foreach (expected[i])
      if (i < skips.size() && (exact ? skips[i] != expected[i] : skips[i] > expected[i]))
        wrong = 1'b1;
    bound = exact ? "exactly" : "no later than";
    if (wrong)
      model.fail($sformatf("%s: bank %0d skipped at%s after the first acknowledge, expected %s%s", what,
                           bank, cycle_list(skips, start), bound, cycle_list(expected, start)));
  endtask

  task automatic test_ack_bank_take();
    int     bank = 0;
    longint skips [$];
    write_settled(E2E_LIMIT_ADDRESS, 32'hFF);
    auto_credit  = 1'b1;
    credit_delay = 2;
    auto_ack     = 1'b0;

    // Six sources backlogged to the bank's 128 destinations
    dest_pool.delete();
    for (int d = bank; d < DESTINATIONS; d += 4)
      dest_pool.push_back(d);
    generator_sources.delete();
    for (int s = 2; s < 8; s++)
      generator_sources.push_back(s);
    generator_percent = 100;
    ordered_percent   = 30;
    class_limit       = 2;
    feedback_percent  = 0;
    generator_on      = 1'b1;
    wait_cycles(60);
    bank_skips(bank, cycle + 1, cycle + 40, skips);
    if (skips.size() > 0)
      model.fail($sformatf("bank %0d had no grant in%s of 40 cycles with no acknowledge", bank,
                           cycle_list(skips, skips[0])));

    // Fewer than three waiting
    ack_take_case(bank, '{0}, 1'b1, "lone");
    ack_take_case(bank, '{0, 1}, 1'b1, "pair");
    ack_take_case(bank, '{0, 3}, 1'b1, "pair three apart");
    ack_take_case(bank, '{0, 1, 3}, 1'b1, "spaced 0 1 3");
    ack_take_case(bank, '{0, 2, 5}, 1'b1, "spaced 0 2 5");
    ack_take_case(bank, '{0, 5, 10, 15}, 1'b1, "spaced by five");
    ack_take_case(bank, '{0}, 1'b1, "lone again");

    // Three waiting
    ack_take_case(bank, '{0, 1, 2}, 1'b0, "three");
    ack_take_case(bank, '{0, 1, 2, 4}, 1'b0, "three and one");

    // Requests are granted before the link layer acknowledges every packet,
    // because a stream of acknowledges to distinct destinations of the bank
    // would hold it from them.
    generator_on = 1'b0;
    wait_requests(400, "acknowledge take");
    minimum_grants = 200;
    drain(3000, "acknowledge take");
  endtask

  // ===========================================================================
  // Run: a stream of acknowledges that do not merge, one per cycle for one bank
  // ===========================================================================

  // Longer than the 200 cycles that the reference model once allowed any
  // eligible request to wait
  localparam int STREAM_ACKS   = 260;
  localparam int STREAM_LONE   = 40;
  localparam int STREAM_BURST  = 3;
  localparam int SPARSE_ACKS   = 30;
  localparam int SPARSE_GAP    = 3;
  localparam int STREAM_SOURCE = 0;

  // Acknowledges of one packet each, taken in turns from every group held on
  // the bank. A group is used again only after STREAM_APART others, more
  // than the acknowledge queue holds, so that none of them merges.
  localparam int STREAM_APART = 4;

  function automatic void stream_keys(int bank, int count, output int keys [$]);
    int held [int];
    bit added = 1'b1;
    keys.delete();
    foreach (link_packets[key])
      if ((key & 'h1FF) % 4 == bank)
        held[key] = link_packets[key].size();
    while (keys.size() < count && added) begin
      added = 1'b0;
      foreach (held[key]) begin
        bit recent = 1'b0;
        for (int i = keys.size() - STREAM_APART; i < keys.size(); i++)
          if (i >= 0 && keys[i] == key)
            recent = 1'b1;
        if (keys.size() < count && held[key] > 0 && !recent) begin
          keys.push_back(key);
          held[key]--;
          added = 1'b1;
        end
      end
    end
  endfunction

  // count acknowledges for the bank, sampled gap cycles apart from first on
  function automatic void send_stream(int bank, int count, int gap, longint first, string what);
    int keys [$];
    stream_keys(bank, count, keys);
    if (keys.size() < count) begin
      model.fail($sformatf("%s: only %0d packets of bank %0d held for a stream of %0d", what,
                           keys.size(), bank, count));
      return;
    end
    foreach (keys[i])
      send_ack(keys[i] & 'h1FF, (keys[i] >> 9) & 'hF, keys[i][13], 1, first + gap * i);
  endfunction

  // A request of STREAM_SOURCE sampled at the given cycle, which must find the
  // block otherwise idle, so that the reference model judges its wait
  task automatic lone_request(int dest, longint sampled, int timeout, string what,
                              output longint granted_at);
    int judged = model.lone_judged;
    send_request(STREAM_SOURCE, random_request(dest, 1'b0), sampled);
    wait_source(STREAM_SOURCE, timeout, what);
    granted_at = accepted_cycle[STREAM_SOURCE] + model.last_latency[STREAM_SOURCE];
    if (accepted_cycle[STREAM_SOURCE] != sampled)
      model.fail($sformatf("%s: the request was sampled at cycle %0d, expected %0d", what,
                           accepted_cycle[STREAM_SOURCE], sampled));
    else if (model.lone_judged != judged + 1)
      model.fail($sformatf("%s: the request did not find the block otherwise idle, so its wait was not judged", what));
  endtask

  task automatic test_ack_stream();
    int     bank = 2;
    longint first;
    longint last;
    longint lone;
    longint granted_at;
    longint skips [$];
    int     held_cycles;
    write_settled(E2E_LIMIT_ADDRESS, 32'hFF);
    auto_credit  = 1'b1;
    credit_delay = 2;
    auto_ack     = 1'b0;

    // Six sources backlogged to the bank's 128 destinations until the
    // packets of every stream below are held
    dest_pool.delete();
    for (int d = bank; d < DESTINATIONS; d += 4)
      dest_pool.push_back(d);
    generator_sources.delete();
    for (int s = 2; s < 8; s++)
      generator_sources.push_back(s);
    generator_percent = 100;
    ordered_percent   = 30;
    class_limit       = 2;
    feedback_percent  = 0;
    generator_on      = 1'b1;
    while (link_total < 2 * STREAM_ACKS + SPARSE_ACKS + 20 && cycle < test_start + 2000)
      @(cycle_done);

    // With requests to the bank in every cycle, the stream leaves it no
    // cycle for them from the first acknowledge's take, no later than
    // ACK_TAKE cycles after it is sampled, to the last one's. Each
    // acknowledge takes exactly one grant cycle of the bank.
    first = cycle + 4;
    last  = first + STREAM_ACKS - 1;
    send_stream(bank, STREAM_ACKS, 1, first, "stream with requests waiting");
    bank_skips(bank, first, last + 2 * ACK_TAKE, skips);
    held_cycles = 0;
    foreach (skips[i])
      if (skips[i] >= first + ACK_TAKE && skips[i] <= last)
        held_cycles++;
    $display("stream with requests waiting: %0d acknowledges sampled at 0 to %0d, bank %0d skipped %0d grant cycles from %0d to %0d",
             STREAM_ACKS, last - first, bank, skips.size(),
             skips.size() > 0 ? skips[0] - first : -1, skips.size() > 0 ? skips[$] - first : -1);
    if (held_cycles != last - first - ACK_TAKE + 1)
      model.fail($sformatf("stream with requests waiting: bank %0d had %0d grants from cycle %0d to %0d, which the stream held",
                           bank, last - first - ACK_TAKE + 1 - held_cycles, ACK_TAKE, last - first));
    if (skips.size() != STREAM_ACKS || (skips.size() > 0 && skips[$] > last + ACK_TAKE))
      model.fail($sformatf("stream with requests waiting: bank %0d skipped %0d grant cycles, the last at %0d, expected %0d, the last by %0d",
                           bank, skips.size(), skips.size() > 0 ? skips[$] - first : -1, STREAM_ACKS,
                           last + ACK_TAKE - first));
    generator_on = 1'b0;
    wait_requests(400, "stream with requests waiting");
    wait_acks();
    wait_cycles(20);

    // Three requests picked as the stream starts keep three acknowledges
    // waiting, which then take the bank in every cycle. They are granted,
    // and a lone request sampled later waits until the stream pauses. The
    // reference model holds it to REQUEST_LATENCY cycles plus one for each
    // acknowledge that could take its bank, which lets it be granted no later
    // than the grant cycle after the last acknowledge's take.
    first = cycle + 4;
    last  = first + STREAM_ACKS - 1;
    lone  = first + STREAM_LONE;
    send_stream(bank, STREAM_ACKS, 1, first, "lone request in a stream");
    for (int k = 0; k < STREAM_BURST; k++)
      send_request(8 + k, random_request(4 * (10 + k) + bank, 1'b0), first);
    fork
      lone_request(4 * 101 + bank, lone, STREAM_ACKS + 100, "lone request in a stream", granted_at);
      begin
        wait_until(lone - 1);
        for (int k = 0; k < STREAM_BURST; k++)
          if (!source_idle(8 + k))
            model.fail($sformatf("lone request in a stream: source %0d, picked as the stream started, was not granted by cycle %0d",
                                 8 + k, STREAM_LONE - 1));
      end
    join
    $display("lone request in a stream: sampled at %0d, granted at %0d after %0d cycles, acknowledges sampled at 0 to %0d",
             lone - first, granted_at - first, granted_at - lone, last - first);
    if (granted_at <= last || granted_at > last + ACK_TAKE + 1)
      model.fail($sformatf("lone request in a stream: granted at %0d, expected after the stream and by %0d",
                           granted_at - first, last + ACK_TAKE + 1 - first));
    wait_requests(100, "lone request in a stream");
    wait_acks();
    wait_cycles(20);

    // Acknowledges SPARSE_GAP cycles apart find the bank free, so none waits
    // and none may take the bank from a lone request.
    first = cycle + 4;
    last  = first + SPARSE_GAP * (SPARSE_ACKS - 1);
    lone  = first + 10;
    send_stream(bank, SPARSE_ACKS, SPARSE_GAP, first, "lone request in a sparse stream");
    lone_request(4 * 102 + bank, lone, SPARSE_GAP * SPARSE_ACKS + 100, "lone request in a sparse stream",
                 granted_at);
    $display("lone request in a sparse stream: sampled at %0d, granted at %0d after %0d cycles, acknowledges every %0d cycles at 0 to %0d",
             lone - first, granted_at - first, granted_at - lone, SPARSE_GAP, last - first);
    wait_acks();

    minimum_grants = 2 * STREAM_ACKS;
    drain(3000, "acknowledge stream");
  endtask

  // ===========================================================================
  // Run: an acknowledge and a request to one destination close together
  // ===========================================================================

  localparam int FORWARD_FIRST = -6;
  localparam int FORWARD_LAST  = 10;

  task automatic wait_until(longint target);
    while (cycle < target)
      @(cycle_done);
  endtask

  task automatic wait_acks();
    while (ack_queue.size() > 0)
      @(cycle_done);
  endtask

  // One acknowledge for each path and ordered flag of the packets held at dest
  task automatic ack_all(int dest);
    foreach (link_packets[key])
      if ((key & 'h1FF) == dest)
        send_ack(dest, (key >> 9) & 'hF, key[13], link_packets[key].size(), cycle + 2);
    wait_acks();
  endtask

  // Exactly the limit of two is granted from three requests of one source,
  // and the third follows once both are acknowledged
  task automatic expect_limit_free(int source, int dest, string what);
    for (int n = 0; n < 3; n++)
      send_request(source, random_request(dest, 1'b0), cycle + 2);
    wait_cycles(40);
    expect_waiting(source, 1, $sformatf("%s, three requests at a limit of two", what));
    expect_granted(dest, 2, what);
    ack_all(dest);
    wait_source(source, 60, what);
    ack_all(dest);
    wait_cycles(20);
  endtask

  // X1 holds one credit of two. X2 and the acknowledge of X1 meet, and
  // either order leaves exactly X2 in use, so one of X3 and X4 is granted.
  task automatic forward_credit_case(int offset, int dest, int index);
    int     first  = index % SOURCES;
    int     second = (index + 5) % SOURCES;
    int     third  = (index + 9) % SOURCES;
    longint start;
    string  what = $sformatf("credits, offset %0d, dest %0d", offset, dest);

    send_request(first, random_request(dest, 1'b0), cycle + 2);
    wait_source(first, 60, what);
    expect_granted(dest, 1, what);

    start = cycle + 10;
    send_request(second, random_request(dest, 1'b0), start);
    send_ack(dest, model.last_path[first], 1'b0, 1, start + offset);
    wait_source(second, 80, what);
    wait_acks();
    wait_until(start + offset + STATE_DELAY + 2);
    if (accepted_cycle[second] != start || last_ack_cycle != start + offset)
      model.fail($sformatf("%s: request sampled at cycle %0d and acknowledge at %0d, expected %0d apart",
                           what, accepted_cycle[second], last_ack_cycle, offset));
    expect_granted(dest, 1, $sformatf("%s, after the meeting", what));

    send_request(third, random_request(dest, 1'b0), cycle + 2);
    send_request(third, random_request(dest, 1'b0), cycle + 3);
    wait_cycles(40);
    expect_waiting(third, 1, $sformatf("%s, two requests with one credit free", what));
    expect_granted(dest, 2, $sformatf("%s, two requests with one credit free", what));

    ack_all(dest);
    wait_source(third, 60, what);
    ack_all(dest);
    wait_cycles(20);
    expect_limit_free(first, dest, $sformatf("%s, counts back at zero", what));
    read_ack_discards(0, what);
  endtask

  // P is outstanding on path p. Q would choose path q, and takes q if the
  // acknowledge of P is served first, or p if Q is. R then has its own
  // choice on path r and must still take Q's path, and T after both are
  // acknowledged takes r.
  task automatic forward_pin_case(int offset, int dest, int index);
    int     first  = index % SOURCES;
    int     second = (index + 5) % SOURCES;
    int     third  = (index + 9) % SOURCES;
    int     p = index % 8;
    int     q = (index + 3) % 8;
    int     r = (index + 5) % 8;
    int     q_path;
    int     order;
    longint start;
    string  what = $sformatf("pin, offset %0d, dest %0d", offset, dest);

    send_flat_loads(dest, p, 0);
    wait_feedback(6);
    send_request(first, random_request(dest, 1'b1), cycle + 2);
    wait_source(first, 60, what);
    if (source_idle(first) && model.last_path[first] != p)
      model.fail($sformatf("%s: P took path %0d, expected path %0d of load zero", what,
                           model.last_path[first], p));
    expect_counts(dest, 1, $sformatf("%s, P outstanding", what));

    // Q's own choice is q
    send_flat_loads(dest, q, 0);
    wait_feedback(6);
    start = cycle + 10;
    send_request(second, random_request(dest, 1'b1), start);
    send_ack(dest, model.last_path[first], 1'b1, 1, start + offset);
    wait_source(second, 80, what);
    wait_acks();
    wait_until(start + offset + STATE_DELAY + 2);
    if (accepted_cycle[second] != start || last_ack_cycle != start + offset)
      model.fail($sformatf("%s: request sampled at cycle %0d and acknowledge at %0d, expected %0d apart",
                           what, accepted_cycle[second], last_ack_cycle, offset));
    if (!source_idle(second))
      return;
    q_path = model.last_path[second];
    order  = model.ack_order(last_ack_cycle, accepted_cycle[second]);
    $display("%s: Q took path %0d (pin %0d, own choice %0d), %s", what, q_path, p, q,
             order > 0 ? "acknowledge first" : order < 0 ? "request first" : "order open");
    if (order > 0 && q_path != q)
      model.fail($sformatf("%s: Q after the acknowledge of P took path %0d, expected its own choice %0d",
                           what, q_path, q));
    else if (order < 0 && q_path != p)
      model.fail($sformatf("%s: Q ahead of the acknowledge of P took path %0d, expected pinned path %0d",
                           what, q_path, p));
    else if (q_path != p && q_path != q)
      model.fail($sformatf("%s: Q took path %0d, expected pinned path %0d or its own choice %0d",
                           what, q_path, p, q));
    expect_counts(dest, 1, $sformatf("%s, Q outstanding", what));

    // R is pinned to Q's path
    send_flat_loads(dest, r, 0);
    wait_feedback(6);
    send_request(third, random_request(dest, 1'b1), cycle + 2);
    wait_source(third, 60, what);
    if (source_idle(third) && model.last_path[third] != q_path)
      model.fail($sformatf("%s: R took path %0d with Q outstanding on path %0d", what,
                           model.last_path[third], q_path));
    expect_counts(dest, 2, $sformatf("%s, Q and R outstanding", what));

    // T after both are acknowledged takes its own choice
    ack_all(dest);
    wait_cycles(20);
    send_request(first, random_request(dest, 1'b1), cycle + 2);
    wait_source(first, 60, what);
    if (source_idle(first) && model.last_path[first] != r)
      model.fail($sformatf("%s: T took path %0d after Q and R were acknowledged, expected its own choice %0d",
                           what, model.last_path[first], r));
    ack_all(dest);
    wait_cycles(20);
    read_ack_discards(0, what);
  endtask

  task automatic test_ack_forwarding();
    int index = 0;
    auto_credit  = 1'b1;
    credit_delay = 2;
    auto_ack     = 1'b0;
    write_settled(E2E_LIMIT_ADDRESS, 32'h2);

    // A fresh destination for every case, banks in turn
    for (int offset = FORWARD_FIRST; offset <= FORWARD_LAST; offset++) begin
      forward_credit_case(offset, 4 * (8 + index) + index % 4, index);
      index++;
    end

    // Core reset between the parts, so that requests left waiting by a
    // failed credit case cannot delay the pin cases
    core_reset_assert();
    for (int s = 0; s < SOURCES; s++)
      request_queue[s].delete();
    ack_queue.delete();
    wait_cycles(8);
    core_reset_release();
    wait_ready("acknowledge forwarding");
    write_settled(E2E_LIMIT_ADDRESS, 32'h2);

    index = 0;
    for (int offset = FORWARD_FIRST; offset <= FORWARD_LAST; offset++) begin
      forward_pin_case(offset, 4 * (40 + index) + (index + 1) % 4, index);
      index++;
    end

    write_settled(E2E_LIMIT_ADDRESS, OPEN_LIMIT);
    minimum_grants = 180;
    drain(1000, "acknowledge forwarding");
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  function automatic void idle_inputs();
    req_valid      = '0;
    req_data       = '0;
    credit_valid   = '0;
    credit_vc      = '0;
    ack_valid      = 1'b0;
    ack_dest       = '0;
    ack_path       = '0;
    ack_ordered    = 1'b0;
    ack_count      = '0;
    feedback_valid = '0;
    feedback_data  = '0;
    s_axi_awvalid  = 1'b0;
    s_axi_awaddr   = '0;
    s_axi_wvalid   = 1'b0;
    s_axi_wdata    = '0;
    s_axi_wstrb    = '0;
    s_axi_bready   = 1'b1;
    s_axi_arvalid  = 1'b0;
    s_axi_araddr   = '0;
    s_axi_rready   = 1'b1;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = '0;
  endfunction

  function automatic void clear_stimulus();
    minimum_grants = 1;
    seen_req_ready = '0;
    for (int s = 0; s < SOURCES; s++) begin
      request_queue[s].delete();
      accepted_cycle[s] = -1;
      room_before[s] = 1'b0;
    end
    ack_queue.delete();
    credit_queue.delete();
    feedback_queue.delete();
    credit_returns.delete();
    link_clear();
    auto_ack       = 1'b0;
    ack_delay      = 8;
    ack_percent    = 100;
    ack_stream_key = -1;
    auto_credit    = 1'b0;
    credit_delay   = 2;
    for (int d = 0; d < DESTINATIONS; d++)
      ack_hold_dest[d] = 1'b0;
    for (int v = 0; v < VCS; v++) begin
      credit_hold[v]   = 1'b0;
      credit_manual[v] = 1'b0;
      vc_grants[v]     = 0;
    end
    for (int d = 0; d < DESTINATIONS; d++)
      last_grant_cycle[d] = -1;
    for (int b = 0; b < 4; b++)
      bank_grants[b] = 0;
    fair_vc           = -1;
    watch_dest        = -1;
    generator_on      = 1'b0;
    generator_percent = 100;
    ordered_percent   = 0;
    class_limit       = 8;
    feedback_percent  = 0;
    dest_pool.delete();
    generator_sources.delete();
  endfunction

  task automatic initial_state();
    rst_n   = 1'b0;
    aresetn = 1'b0;
    idle_inputs();
    clear_stimulus();

    cycle              = 0;
    grant_count        = 0;
    judging            = 1'b0;
    flushed            = 1'b1;
    core_state         = CORE_RESET;
    reset_fall_cycle   = 0;
    reset_rise_cycle   = 0;
    ready_cycle        = 0;
    axi_ready_in_sweep = -1;

    axi_start          = 1'b0;
    axi_busy           = 1'b0;
    axi_done           = 1'b0;
    axi_steps          = 0;
    axi_start_step     = 0;
    axi_aw_done        = 1'b0;
    axi_w_done         = 1'b0;
    axi_ar_done        = 1'b0;
    axi_b_done         = 1'b0;
    axi_r_done         = 1'b0;
    axi_b_seen         = 1'b0;
    axi_write_begun    = 1'b0;
    axi_write_opened   = 1'b0;
    axi_core_reset_hit = 1'b0;
    axi_response_before_reset = 1'b0;
    axi_reset_steps    = 0;
    axi_release_steps  = 2;
    aclk_edges_in_reset = 0;
    seen_awready       = 1'b0;
    seen_wready        = 1'b0;
    seen_arready       = 1'b0;
    seen_bvalid        = 1'b0;
    seen_rvalid        = 1'b0;
  endtask

  function automatic int test_limit(string name);
    if (name == "workload")       return 8000;
    if (name == "random")         return 25000;
    if (name == "feedback_burst") return 40000;
    return 15000;
  endfunction

  // Tests of one run, separated by commas in +test
  function automatic void split_run(string list);
    int first = 0;
    run_tests.delete();
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list.getc(i) == ",") begin
        run_tests.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  function automatic void start_test(string name);
    test_name        = name;
    test_start       = cycle;
    test_deadline    = cycle + test_limit(name);
    grants_at_start  = model.grants;
    choices_at_start = model.exact_choices;
    lone_at_start    = model.lone_judged;
    errors_at_start  = model.errors;
    random_state     = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0)
      random_state = 1;
    $display("test %s seed %0d", name, seed);
  endfunction

  // Both pins fall on the aclk phase of time zero and the stimulus restarts
  // from the seed, so that a later test of a run drives what it drives alone.
  // The reset is judged at the ports, unlike the one at time zero.
  task automatic reset_both(string name);
    do
      @(cycle_done);
    while (cycle % 2 != 0);
    start_test(name);
    idle_inputs();
    clear_stimulus();
    core_reset_assert();
    axi_reset_assert();
    wait_cycles(8);
    axi_reset_release();
    core_reset_release();
    wait_ready("reset between tests");
  endtask

  task automatic run_test(string name);
    case (name)
      "workload":          test_workload();
      "latency":           test_latency();
      "ordered_gaps":      test_ordered();
      "credit_exhaustion": test_credits();
      "e2e_limit":         test_e2e();
      "resets":            test_resets();
      "feedback_burst":    test_feedback();
      "registers":         test_registers();
      "random":            test_random();
      "two_source_gaps":   test_two_source_gaps();
      "incast":            test_incast();
      "vc_fairness":       test_vc_fairness();
      "late_ack":          test_late_ack();
      "pool_resize":       test_pool_resize();
      "reset_edges":       test_reset_edges();
      "ack_bank_take":     test_ack_bank_take();
      "ack_stream":        test_ack_stream();
      "ack_forwarding":    test_ack_forwarding();
      default:             model.fail($sformatf("unknown test %s", name));
    endcase
  endtask

  task automatic end_test();
    int grants = model.grants - grants_at_start;
    int errors;
    model.check_drained(test_name);
    check_counters("end of test");
    if (grants < minimum_grants)
      model.fail($sformatf("only %0d grants in the test, at least %0d expected", grants, minimum_grants));
    $display("grants %0d, exact path checks %0d, lone waits judged %0d, cycles %0d", grants,
             model.exact_choices - choices_at_start, model.lone_judged - lone_at_start,
             cycle - test_start);
    errors = model.errors - errors_at_start;
    if (errors == 0)
      $display("test %s passed", test_name);
    else
      $display("test %s failed (%0d errors)", test_name, errors);
  endtask

  initial begin
    string list;
    model = new();
    initial_state();
    if (!$value$plusargs("test=%s", list))
      list = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    split_run(list);
    start_test(run_tests[0]);

    // Both resets from time zero, outputs judged once the core reset has acted
    wait_cycles(8);
    aresetn = 1'b1;
    judging = 1'b1;
    reset_fall_cycle = 0;
    flushed = 1'b0;
    core_reset_release();
    wait_ready("first reset");

    foreach (run_tests[i]) begin
      if (i > 0)
        reset_both(run_tests[i]);

      // E2E_LIMIT resets to zero, and the register test reads the reset value first
      if (test_name != "registers")
        write_settled(E2E_LIMIT_ADDRESS, OPEN_LIMIT);

      run_test(test_name);
      end_test();
    end

    finish_run();
  end

  task automatic finish_run();
    if (model.errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", model.errors);
      $fatal(1, "testbench checks failed");
    end
  endtask

  // Watchdog of each test
  initial begin
    wait_cycles(20);
    while (cycle < test_deadline)
      @(cycle_done);
    $display("ERROR cycle %0d: watchdog, test %s did not finish", cycle, test_name);
    $display("BENCH FAIL (watchdog)");
    $fatal(1, "watchdog");
  end

endmodule
