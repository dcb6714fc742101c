// =============================================================================
// reference_model.sv    Transaction-level model and scoreboard of the arbiter
// =============================================================================

package reference_model_pkg;

  // ===========================================================================
  // Sizes and windows
  // ===========================================================================

  localparam int PATHS        = 16;
  localparam int SOURCES      = 16;
  localparam int VCS          = 32;
  localparam int DESTINATIONS = 512;
  localparam int COUNTER_MAX  = 'hFFFF;

  // Each window is one cycle wider than the bound that it follows from, so
  // that the counting of edges cannot make an exact check fail.
  localparam int SCORE_EARLY      = 5;
  localparam int SCORE_LATE       = 5;
  localparam int ACK_LOCAL_DELAY  = 3;
  localparam int FEEDBACK_DELAY   = 4;
  localparam int STATE_WINDOW     = 22;
  localparam int STATE_DELAY      = 13;
  localparam int DROP_WINDOW      = 5;
  localparam int CONFIG_DELAY     = 5;
  localparam int READY_MARGIN     = 8;
  localparam int MESSAGE_LIMIT    = 40;

  // Exact bounds, not widened. A request presented to an idle block is
  // granted REQUEST_LATENCY cycles after the edge that samples it. An
  // acknowledge that takes its bank from the requests makes their grants
  // skip one cycle, at most ACK_TAKE cycles after the edge that samples it,
  // so only the acknowledges sampled from ACK_TAKE - REQUEST_LATENCY cycles
  // before a request on, for its bank, can delay it.
  localparam int REQUEST_LATENCY = 9;
  localparam int ACK_TAKE        = 13;

  // Pick slot of a request or an acknowledge whose bank is otherwise idle,
  // in cycles after the edge that samples it
  localparam int REQUEST_PICK = 2;
  localparam int ACK_PICK     = 2;

  // A credit return acts at the core edge two cycles after the edge that
  // samples it. The grant counted at that edge reaches the pins one cycle
  // later, so returns and grants are put in the core's order, not the pins'.
  localparam int RETURN_DELAY = 2;

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam bit [11:0] PARAMS_ADDRESS          = 12'h000;
  localparam bit [11:0] STATUS_ADDRESS          = 12'h004;
  localparam bit [11:0] WEIGHTS_ADDRESS         = 12'h010;
  localparam bit [11:0] NONMIN_MASK_ADDRESS     = 12'h014;
  localparam bit [11:0] ORDERED_MASK_ADDRESS    = 12'h018;
  localparam bit [11:0] UNORDERED_MASK_ADDRESS  = 12'h01C;
  localparam bit [11:0] E2E_LIMIT_ADDRESS       = 12'h020;
  localparam bit [11:0] SHARED_SIZE_ADDRESS     = 12'h024;
  localparam bit [11:0] SHARED_USED_ADDRESS     = 12'h028;
  localparam bit [11:0] VC_MAP_ADDRESS          = 12'h040;
  localparam bit [11:0] VC_CREDIT_ADDRESS       = 12'h100;
  localparam bit [11:0] VC_USED_ADDRESS         = 12'h180;
  localparam bit [11:0] FEEDBACK_DROPS_ADDRESS  = 12'h200;
  localparam bit [11:0] CREDIT_DISCARDS_ADDRESS = 12'h204;
  localparam bit [11:0] ACK_DISCARDS_ADDRESS    = 12'h208;
  localparam bit [11:0] E2E_RETRIES_ADDRESS     = 12'h20C;

  localparam bit [1:0] RESP_OKAY   = 2'd0;
  localparam bit [1:0] RESP_SLVERR = 2'd2;

  typedef enum int {
    REGISTER_NONE,
    REGISTER_RW,
    REGISTER_RO,
    REGISTER_COUNTER
  } register_kind_t;

  function automatic register_kind_t register_kind(bit [11:0] address);
    if (address[1:0] != 2'b00)
      return REGISTER_NONE;
    if (address == PARAMS_ADDRESS || address == STATUS_ADDRESS || address == SHARED_USED_ADDRESS)
      return REGISTER_RO;
    if (address >= WEIGHTS_ADDRESS && address <= SHARED_SIZE_ADDRESS)
      return REGISTER_RW;
    if (address >= VC_MAP_ADDRESS && address <= VC_MAP_ADDRESS + 12'h00C)
      return REGISTER_RW;
    if (address >= VC_CREDIT_ADDRESS && address < VC_CREDIT_ADDRESS + 12'h080)
      return REGISTER_RW;
    if (address >= VC_USED_ADDRESS && address < VC_USED_ADDRESS + 12'h080)
      return REGISTER_RO;
    if (address >= FEEDBACK_DROPS_ADDRESS && address <= E2E_RETRIES_ADDRESS)
      return REGISTER_COUNTER;
    return REGISTER_NONE;
  endfunction

  function automatic bit [31:0] register_reset(bit [11:0] address);
    if (address == PARAMS_ADDRESS)         return 32'h0000_0010;
    if (address == WEIGHTS_ADDRESS)        return 32'h0008_0102;
    if (address == NONMIN_MASK_ADDRESS)    return 32'h0000_FF00;
    if (address == ORDERED_MASK_ADDRESS)   return 32'h0000_FFFF;
    if (address == UNORDERED_MASK_ADDRESS) return 32'h0000_FFFF;
    if (address == SHARED_SIZE_ADDRESS)    return 32'h0000_0020;
    if (address == VC_MAP_ADDRESS)         return 32'h0302_0100;
    if (address == VC_MAP_ADDRESS + 4)     return 32'h0706_0504;
    if (address == VC_MAP_ADDRESS + 8)     return 32'h0B0A_0908;
    if (address == VC_MAP_ADDRESS + 12)    return 32'h0F0E_0D0C;
    if (address >= VC_CREDIT_ADDRESS && address < VC_CREDIT_ADDRESS + 12'h080)
      return 32'h0000_0802;
    return 32'h0;
  endfunction

  function automatic bit [31:0] register_writable(bit [11:0] address);
    if (address == WEIGHTS_ADDRESS)
      return 32'h003F_0707;
    if (address >= NONMIN_MASK_ADDRESS && address <= UNORDERED_MASK_ADDRESS)
      return 32'h0000_FFFF;
    if (address == E2E_LIMIT_ADDRESS || address == SHARED_SIZE_ADDRESS)
      return 32'h0000_00FF;
    if (address >= VC_MAP_ADDRESS && address <= VC_MAP_ADDRESS + 12'h00C)
      return 32'h1F1F_1F1F;
    if (address >= VC_CREDIT_ADDRESS && address < VC_CREDIT_ADDRESS + 12'h080)
      return 32'h0000_3F0F;
    return 32'h0;
  endfunction

  function automatic bit [31:0] strobe_mask(bit [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  // ===========================================================================
  // Words at the ports
  // ===========================================================================

  typedef struct packed {
    bit [6:0] tag;
    bit [5:0] length;
    bit       ordered;
    bit [2:0] traffic_class;
    bit [8:0] dest;
  } request_t;

  typedef struct packed {
    bit [6:0] tag;
    bit [5:0] length;
    bit       nonmin;
    bit       ordered;
    bit [2:0] traffic_class;
    bit [4:0] vc;
    bit [3:0] path;
    bit [8:0] dest;
    bit [3:0] source;
  } grant_t;

  typedef struct packed {
    bit [6:0] reserved;
    bit [3:0] load;
    bit [3:0] path;
    bit [8:0] dest;
  } feedback_t;

  typedef struct {
    request_t word;
    longint   accepted;
  } pending_t;

  typedef struct {
    longint cycle;
    int     dest;
    int     path;
    int     amount;
    int     count;
    bit     is_grant;
  } path_event_t;

  typedef struct {
    longint   cycle;
    int       dest;
    int       path;
    bit [3:0] prior_low;
    bit [3:0] prior_high;
  } load_event_t;

  typedef struct {
    longint cycle;
    int     dest;
    int     count;
  } ack_event_t;

  typedef struct {
    longint cycle;
    int     dest;
  } bank_message_t;

  typedef struct {
    longint cycle;
    int     vc;
  } credit_event_t;

  // ===========================================================================
  // Configuration registers
  // ===========================================================================

  class arbiter_config;
    bit [31:0] weights;
    bit [15:0] nonmin_mask;
    bit [15:0] ordered_mask;
    bit [15:0] unordered_mask;
    bit [7:0]  e2e_limit;
    bit [7:0]  shared_size;
    bit [31:0] vc_map [4];
    bit [31:0] vc_credit [VCS];

    function new();
      weights        = register_reset(WEIGHTS_ADDRESS);
      nonmin_mask    = 16'(register_reset(NONMIN_MASK_ADDRESS));
      ordered_mask   = 16'(register_reset(ORDERED_MASK_ADDRESS));
      unordered_mask = 16'(register_reset(UNORDERED_MASK_ADDRESS));
      e2e_limit      = 8'(register_reset(E2E_LIMIT_ADDRESS));
      shared_size    = 8'(register_reset(SHARED_SIZE_ADDRESS));
      for (int i = 0; i < 4; i++)
        vc_map[i] = register_reset(VC_MAP_ADDRESS + 12'(4 * i));
      for (int v = 0; v < VCS; v++)
        vc_credit[v] = register_reset(VC_CREDIT_ADDRESS + 12'(4 * v));
    endfunction

    function arbiter_config copy();
      arbiter_config other = new();
      other.weights        = weights;
      other.nonmin_mask    = nonmin_mask;
      other.ordered_mask   = ordered_mask;
      other.unordered_mask = unordered_mask;
      other.e2e_limit      = e2e_limit;
      other.shared_size    = shared_size;
      for (int i = 0; i < 4; i++)
        other.vc_map[i] = vc_map[i];
      for (int v = 0; v < VCS; v++)
        other.vc_credit[v] = vc_credit[v];
      return other;
    endfunction

    function bit [31:0] get_register(bit [11:0] address);
      if (address == WEIGHTS_ADDRESS)        return weights;
      if (address == NONMIN_MASK_ADDRESS)    return {16'h0, nonmin_mask};
      if (address == ORDERED_MASK_ADDRESS)   return {16'h0, ordered_mask};
      if (address == UNORDERED_MASK_ADDRESS) return {16'h0, unordered_mask};
      if (address == E2E_LIMIT_ADDRESS)      return {24'h0, e2e_limit};
      if (address == SHARED_SIZE_ADDRESS)    return {24'h0, shared_size};
      if (address >= VC_MAP_ADDRESS && address <= VC_MAP_ADDRESS + 12'h00C)
        return vc_map[(address - VC_MAP_ADDRESS) >> 2];
      if (address >= VC_CREDIT_ADDRESS && address < VC_CREDIT_ADDRESS + 12'h080)
        return vc_credit[(address - VC_CREDIT_ADDRESS) >> 2];
      return 32'h0;
    endfunction

    function void set_register(bit [11:0] address, bit [31:0] value);
      value = value & register_writable(address);
      if (address == WEIGHTS_ADDRESS)        weights        = value;
      if (address == NONMIN_MASK_ADDRESS)    nonmin_mask    = value[15:0];
      if (address == ORDERED_MASK_ADDRESS)   ordered_mask   = value[15:0];
      if (address == UNORDERED_MASK_ADDRESS) unordered_mask = value[15:0];
      if (address == E2E_LIMIT_ADDRESS)      e2e_limit      = value[7:0];
      if (address == SHARED_SIZE_ADDRESS)    shared_size    = value[7:0];
      if (address >= VC_MAP_ADDRESS && address <= VC_MAP_ADDRESS + 12'h00C)
        vc_map[(address - VC_MAP_ADDRESS) >> 2] = value;
      if (address >= VC_CREDIT_ADDRESS && address < VC_CREDIT_ADDRESS + 12'h080)
        vc_credit[(address - VC_CREDIT_ADDRESS) >> 2] = value;
    endfunction

    function int remote_weight();
      return int'(weights[2:0]);
    endfunction

    function int local_weight();
      return int'(weights[10:8]);
    endfunction

    function int nonmin_penalty();
      return int'(weights[21:16]);
    endfunction

    function int vc_of(int traffic_class, bit nonmin);
      int entry = 2 * traffic_class + int'(nonmin);
      return int'(vc_map[entry / 4][8 * (entry % 4) +: 5]);
    endfunction

    function int dedicated(int vc);
      return int'(vc_credit[vc][3:0]);
    endfunction

    function int threshold(int vc);
      return int'(vc_credit[vc][13:8]);
    endfunction

    function bit [15:0] candidates(bit ordered);
      return ordered ? ordered_mask : unordered_mask;
    endfunction

    function int score(int load, int outstanding, int path);
      int local_count = outstanding > 63 ? 63 : outstanding;
      int penalty = nonmin_mask[path] ? nonmin_penalty() : 0;
      return remote_weight() * load + local_weight() * local_count + penalty;
    endfunction
  endclass

  // ===========================================================================
  // Model of the block as seen at its ports
  // ===========================================================================

  class arbiter_model;

    // -------------------------------------------------------------------------
    // State
    // -------------------------------------------------------------------------

    longint now;
    bit     core_ready;
    int     errors;
    int     messages;

    arbiter_config epoch_config [$];
    longint        epoch_begin  [$];
    longint        epoch_settle [$];

    pending_t pending [SOURCES][$];
    int       pending_to_dest [DESTINATIONS];
    int       pending_total;

    int     e2e_used        [DESTINATIONS];
    int     ordered_count   [DESTINATIONS];
    int     pin             [DESTINATIONS];
    longint ordered_release [DESTINATIONS];
    int     outstanding     [PATHS];

    path_event_t   path_events   [$];
    load_event_t   load_events   [$];
    ack_event_t    ack_events    [$];
    bank_message_t bank_messages [4][$];

    bit [3:0] load_low  [DESTINATIONS][PATHS];
    bit [3:0] load_high [DESTINATIONS][PATHS];

    int dedicated_used [VCS];
    int shared_used    [VCS];

    credit_event_t credit_events [$];
    int            dedicated_back [VCS];
    int            shared_back    [VCS];

    int feedback_drops_possible;
    int credit_discards_sure;
    int credit_discards_possible;
    int ack_discards_sure;
    int ack_discards_possible;
    bit retries_possible;

    longint ignored_inputs [$];

    // The request that was accepted into an otherwise idle block and has
    // been eligible since, and the acknowledges that may take its bank
    int     lone_source;
    longint lone_accepted;
    int     lone_bank;
    int     lone_takes;
    longint bank_acks [4][$];
    int     lone_judged;

    int grants;
    int accepted;
    int last_latency [SOURCES];
    int last_path    [SOURCES];
    int exact_choices;

    // -------------------------------------------------------------------------
    // Construction and reset
    // -------------------------------------------------------------------------

    function new();
      now           = 0;
      lone_judged   = 0;
      errors        = 0;
      messages      = 0;
      grants        = 0;
      accepted      = 0;
      exact_choices = 0;
      for (int s = 0; s < SOURCES; s++) begin
        last_latency[s] = 0;
        last_path[s]    = 0;
      end
      reset_core();
    endfunction

    function void fail(string text);
      errors++;
      if (messages < MESSAGE_LIMIT)
        $display("ERROR cycle %0d: %s", now, text);
      else if (messages == MESSAGE_LIMIT)
        $display("ERROR cycle %0d: further errors are counted only", now);
      messages++;
    endfunction

    function void reset_core();
      arbiter_config initial_config = new();
      core_ready = 0;
      epoch_config.delete();
      epoch_begin.delete();
      epoch_settle.delete();
      epoch_config.push_back(initial_config);
      epoch_begin.push_back(now);
      epoch_settle.push_back(now);
      for (int s = 0; s < SOURCES; s++)
        pending[s].delete();
      lone_source = -1;
      for (int b = 0; b < 4; b++)
        bank_acks[b].delete();
      pending_total = 0;
      for (int d = 0; d < DESTINATIONS; d++) begin
        pending_to_dest[d] = 0;
        e2e_used[d]        = 0;
        ordered_count[d]   = 0;
        pin[d]             = 0;
        ordered_release[d] = -NEVER;
        for (int p = 0; p < PATHS; p++) begin
          load_low[d][p]  = 4'd0;
          load_high[d][p] = 4'd0;
        end
      end
      for (int p = 0; p < PATHS; p++)
        outstanding[p] = 0;
      for (int v = 0; v < VCS; v++) begin
        dedicated_used[v] = 0;
        shared_used[v]    = 0;
        dedicated_back[v] = 0;
        shared_back[v]    = 0;
      end
      credit_events.delete();
      path_events.delete();
      load_events.delete();
      ack_events.delete();
      for (int b = 0; b < 4; b++)
        bank_messages[b].delete();
      ignored_inputs.delete();
      feedback_drops_possible  = 0;
      credit_discards_sure     = 0;
      credit_discards_possible = 0;
      ack_discards_sure        = 0;
      ack_discards_possible    = 0;
      retries_possible         = 0;
    endfunction

    function void set_ready();
      core_ready = 1;
      foreach (ignored_inputs[i])
        if (ignored_inputs[i] > now - READY_MARGIN)
          fail($sformatf("testbench sent an input at cycle %0d, too close to the end of the sweep",
                         ignored_inputs[i]));
      ignored_inputs.delete();
    endfunction

    // -------------------------------------------------------------------------
    // Configuration epochs
    // -------------------------------------------------------------------------

    function arbiter_config current();
      return epoch_config[epoch_config.size() - 1];
    endfunction

    // Epoch i may have served a request accepted at cycle first and granted
    // at cycle last when it began before the grant and was not yet surely
    // replaced when the request was accepted.
    function bit epoch_possible(int i, longint first, longint last);
      if (epoch_begin[i] > last)
        return 0;
      if (i + 1 < epoch_config.size() && epoch_settle[i + 1] <= first)
        return 0;
      return 1;
    endfunction

    function bit config_settled();
      return epoch_config.size() == 1 ||
             epoch_settle[epoch_config.size() - 1] <= now;
    endfunction

    function void trim_epochs();
      while (epoch_config.size() > 1 && epoch_settle[1] <= now - 4 * STATE_WINDOW &&
             oldest_pending() > epoch_settle[1]) begin
        void'(epoch_config.pop_front());
        void'(epoch_begin.pop_front());
        void'(epoch_settle.pop_front());
      end
    endfunction

    function longint oldest_pending();
      longint oldest = NEVER;
      for (int s = 0; s < SOURCES; s++)
        if (pending[s].size() > 0 && pending[s][0].accepted < oldest)
          oldest = pending[s][0].accepted;
      return oldest;
    endfunction

    // A write whose address and data were accepted opens a new epoch. Its
    // settling time is set when the response arrives.
    function bit [1:0] write_register(bit [11:0] address, bit [31:0] data, bit [3:0] strobe,
                                      output bit opened);
      register_kind_t kind = register_kind(address);
      opened = 0;
      if (kind == REGISTER_NONE)
        return RESP_SLVERR;
      if (kind == REGISTER_COUNTER) begin
        clear_counter(address);
        return RESP_OKAY;
      end
      if (kind == REGISTER_RW) begin
        arbiter_config next = current().copy();
        bit [31:0] mask = strobe_mask(strobe);
        bit [31:0] value = (current().get_register(address) & ~mask) | (data & mask);
        next.set_register(address, value);
        if (next.get_register(address) != current().get_register(address)) begin
          epoch_config.push_back(next);
          epoch_begin.push_back(now);
          epoch_settle.push_back(NEVER);
          opened = 1;
        end
      end
      return RESP_OKAY;
    endfunction

    function void write_responded();
      epoch_settle[epoch_config.size() - 1] = now + CONFIG_DELAY;
    endfunction

    // A write aborted by the AXI reset after both halves were accepted may
    // or may not have taken effect, so the value read back decides.
    function void resolve_register(bit [11:0] address, bit [31:0] value);
      int last = epoch_config.size() - 1;
      if (epoch_settle[last] == NEVER)
        epoch_settle[last] = now;
      if (current().get_register(address) != (value & register_writable(address))) begin
        arbiter_config actual = current().copy();
        actual.set_register(address, value);
        epoch_config.push_back(actual);
        epoch_begin.push_back(now);
        epoch_settle.push_back(now);
      end
    endfunction

    // A write cut by the AXI reset may have been accepted at the edges before
    // the reset acts, so the register stays open until it is read back.
    function void write_uncertain(bit [11:0] address, bit [31:0] data);
      arbiter_config next;
      if (epoch_settle[epoch_config.size() - 1] == NEVER)
        return;
      next = current().copy();
      next.set_register(address, data);
      epoch_config.push_back(next);
      epoch_begin.push_back(now);
      epoch_settle.push_back(NEVER);
    endfunction

    function void clear_counter(bit [11:0] address);
      if (address == FEEDBACK_DROPS_ADDRESS)
        feedback_drops_possible = 0;
      if (address == CREDIT_DISCARDS_ADDRESS) begin
        credit_discards_sure     = 0;
        credit_discards_possible = 0;
      end
      if (address == ACK_DISCARDS_ADDRESS) begin
        ack_discards_sure     = 0;
        ack_discards_possible = 0;
      end
      if (address == E2E_RETRIES_ADDRESS)
        retries_possible = 0;
    endfunction

    // Expected read data of registers whose value does not depend on timing
    function bit read_expected(bit [11:0] address, output bit [31:0] data, output bit [1:0] resp);
      register_kind_t kind = register_kind(address);
      data = 32'h0;
      resp = RESP_OKAY;
      if (kind == REGISTER_NONE) begin
        resp = RESP_SLVERR;
        return 1;
      end
      if (kind == REGISTER_RW) begin
        data = current().get_register(address);
        return epoch_settle[epoch_config.size() - 1] != NEVER;
      end
      if (address == PARAMS_ADDRESS) begin
        data = 32'h10;
        return 1;
      end
      if (address == STATUS_ADDRESS) begin
        data = {31'h0, core_ready};
        return 1;
      end
      return 0;
    endfunction

    function int limit_bound(longint first, longint last, bit want_max, int which, int vc);
      int bound = want_max ? 0 : 1 << 30;
      for (int i = 0; i < epoch_config.size(); i++) begin
        int value;
        if (!epoch_possible(i, first, last))
          continue;
        case (which)
          0:       value = epoch_config[i].e2e_limit;
          1:       value = epoch_config[i].dedicated(vc);
          2:       value = epoch_config[i].threshold(vc);
          default: value = epoch_config[i].shared_size;
        endcase
        if (want_max ? value > bound : value < bound)
          bound = value;
      end
      return bound;
    endfunction

    // -------------------------------------------------------------------------
    // Requests
    // -------------------------------------------------------------------------

    function void request_accepted(int source, request_t word);
      pending_t entry;
      if (!core_ready) begin
        fail($sformatf("source %0d transferred a request while req_ready should be low", source));
        return;
      end
      entry.word     = word;
      entry.accepted = now;
      lone_start(source, word);
      pending[source].push_back(entry);
      pending_to_dest[word.dest]++;
      pending_total++;
      accepted++;
      // Queue, port register, and one entry picked but not yet on the pins
      if (pending[source].size() > 6)
        fail($sformatf("source %0d has %0d requests accepted and not granted, more than its queue and port register hold",
                       source, pending[source].size()));
    endfunction

    function bit other_ordered_pending(int dest, int source);
      for (int s = 0; s < SOURCES; s++) begin
        if (s == source)
          continue;
        for (int i = 0; i < pending[s].size(); i++)
          if (pending[s][i].word.dest == dest && pending[s][i].word.ordered)
            return 1;
      end
      return 0;
    endfunction

    // -------------------------------------------------------------------------
    // Grants
    // -------------------------------------------------------------------------

    function void grant_pair(bit valid0, grant_t word0, bit valid1, grant_t word1);
      if (valid0 && valid1 && word0.source == word1.source)
        fail($sformatf("both grants of one cycle come from source %0d", word0.source));
      if (valid0)
        grant(word0);
      if (valid1)
        grant(word1);
    endfunction

    function void grant(grant_t word);
      pending_t request;
      int source = int'(word.source);
      int dest;
      if (!core_ready) begin
        fail($sformatf("grant from source %0d while the core is in reset or sweeping", source));
        return;
      end
      if (pending[source].size() == 0) begin
        fail($sformatf("grant from source %0d, which has no request waiting (dest %0d tag %0d)",
                       source, word.dest, word.tag));
        return;
      end
      request = pending[source].pop_front();
      dest = int'(request.word.dest);
      pending_to_dest[dest]--;
      pending_total--;
      if (source == lone_source) begin
        lone_judged++;
        lone_source = -1;
      end
      last_latency[source] = int'(now - request.accepted);
      last_path[source]    = int'(word.path);
      grants++;

      if (word.dest != request.word.dest || word.traffic_class != request.word.traffic_class ||
          word.ordered != request.word.ordered || word.length != request.word.length ||
          word.tag != request.word.tag)
        fail($sformatf("source %0d granted dest %0d class %0d ord %0d len %0d tag %0d, its next request is dest %0d class %0d ord %0d len %0d tag %0d",
                       source, word.dest, word.traffic_class, word.ordered, word.length, word.tag,
                       request.word.dest, request.word.traffic_class, request.word.ordered,
                       request.word.length, request.word.tag));

      check_choice(word, request);
      record_grant(word, request);
    endfunction

    function void check_choice(grant_t word, pending_t request);
      int  dest    = int'(request.word.dest);
      int  path    = int'(word.path);
      bit  ordered = request.word.ordered;
      bit  pinned  = 0;
      bit  free    = 1;
      bit  mask_ok   = 0;
      bit  score_ok  = 0;
      bit  nonmin_ok = 0;
      bit  vc_ok     = 0;
      int  load_lo [PATHS];
      int  load_hi [PATHS];
      int  out_lo  [PATHS];
      int  out_hi  [PATHS];
      int  lowered [PATHS];
      int  window_first = int'(request.accepted) - SCORE_EARLY;
      int  window_last  = int'(now) - SCORE_LATE;
      int  worst_chosen;
      int  best_other;
      int  best_path;

      // Pin rule
      if (ordered) begin
        if (ordered_count[dest] > 0) begin
          pinned = 1;
          free   = 0;
          if (path != pin[dest])
            fail($sformatf("ordered packet of source %0d to dest %0d took path %0d while %0d ordered packets are outstanding on pinned path %0d",
                           word.source, dest, path, ordered_count[dest], pin[dest]));
        end else if (ordered_release[dest] >= request.accepted - STATE_DELAY ||
                     other_ordered_pending(dest, int'(word.source))) begin
          free = 0;
        end
      end

      // Score inputs as intervals over the sampling window
      for (int p = 0; p < PATHS; p++) begin
        out_lo[p]  = outstanding[p];
        out_hi[p]  = 0;
        lowered[p] = 0;
      end
      foreach (path_events[i]) begin
        int change_first = path_events[i].is_grant ? int'(path_events[i].cycle) - 1 : int'(path_events[i].cycle);
        int change_last  = path_events[i].is_grant ? int'(path_events[i].cycle) : int'(path_events[i].cycle) + ACK_LOCAL_DELAY;
        int p = path_events[i].path;
        if (change_last < window_first)
          continue;
        if (change_first > window_last) begin
          if (path_events[i].is_grant)
            out_lo[p] -= path_events[i].amount;
          else
            out_lo[p] += path_events[i].amount;
        end else if (path_events[i].is_grant)
          lowered[p] += path_events[i].amount;
        else
          out_hi[p] += path_events[i].amount;
      end
      for (int p = 0; p < PATHS; p++) begin
        out_hi[p] += out_lo[p];
        out_lo[p] -= lowered[p];
        if (out_lo[p] < 0)
          out_lo[p] = 0;
      end

      for (int p = 0; p < PATHS; p++) begin
        bit started = 0;
        load_lo[p] = int'(load_low[dest][p]);
        load_hi[p] = int'(load_high[dest][p]);
        foreach (load_events[i]) begin
          int next_low;
          int next_high;
          if (load_events[i].dest != dest || load_events[i].path != p)
            continue;
          if (int'(load_events[i].cycle) + FEEDBACK_DELAY < window_first)
            continue;
          if (!started) begin
            started = 1;
            load_lo[p] = int'(load_events[i].prior_low);
            load_hi[p] = int'(load_events[i].prior_high);
          end
          if (int'(load_events[i].cycle) > window_last)
            break;
          next_low  = int'(load_low[dest][p]);
          next_high = int'(load_high[dest][p]);
          for (int j = i + 1; j < load_events.size(); j++)
            if (load_events[j].dest == dest && load_events[j].path == p) begin
              next_low  = int'(load_events[j].prior_low);
              next_high = int'(load_events[j].prior_high);
              break;
            end
          if (next_low < load_lo[p])
            load_lo[p] = next_low;
          if (next_high > load_hi[p])
            load_hi[p] = next_high;
        end
      end

      worst_chosen = 0;
      best_other   = 0;
      best_path    = 0;
      for (int i = 0; i < epoch_config.size(); i++) begin
        arbiter_config config_i;
        bit [15:0] mask;
        if (!epoch_possible(i, request.accepted, now))
          continue;
        config_i = epoch_config[i];
        mask = config_i.candidates(ordered);
        if (word.nonmin == config_i.nonmin_mask[path])
          nonmin_ok = 1;
        if (int'(word.vc) == config_i.vc_of(int'(request.word.traffic_class), config_i.nonmin_mask[path]))
          vc_ok = 1;
        if (mask == 16'h0) begin
          if (path == 0) begin
            mask_ok  = 1;
            score_ok = 1;
          end
        end else if (mask[path]) begin
          int chosen_low = config_i.score(load_lo[path], out_lo[path], path);
          int least_high = 1 << 30;
          int least_path = path;
          mask_ok = 1;
          for (int p = 0; p < PATHS; p++) begin
            int high;
            if (!mask[p])
              continue;
            high = config_i.score(load_hi[p], out_hi[p], p);
            if (high < least_high) begin
              least_high = high;
              least_path = p;
            end
          end
          if (chosen_low <= least_high)
            score_ok = 1;
          else begin
            worst_chosen = chosen_low;
            best_other   = least_high;
            best_path    = least_path;
          end
        end
      end

      if (!nonmin_ok)
        fail($sformatf("grant of source %0d on path %0d has nonmin %0d, not the NONMIN_MASK bit",
                       word.source, path, word.nonmin));
      if (!vc_ok)
        fail($sformatf("grant of source %0d class %0d on path %0d has VC %0d, not the VC_MAP entry",
                       word.source, request.word.traffic_class, path, word.vc));
      if (pinned || !free)
        return;
      if (!mask_ok)
        fail($sformatf("grant of source %0d to dest %0d took path %0d, outside the %s mask",
                       word.source, dest, path, ordered ? "ordered" : "unordered"));
      else if (!score_ok)
        fail($sformatf("grant of source %0d to dest %0d (accepted at cycle %0d) took path %0d with score at least %0d, while path %0d scored at most %0d",
                       word.source, dest, request.accepted, path, worst_chosen, best_path, best_other));
      else
        exact_choices++;
    endfunction

    function void record_grant(grant_t word, pending_t request);
      int dest = int'(request.word.dest);
      int path = int'(word.path);
      int vc   = int'(word.vc);
      int limit;
      path_event_t path_event;

      // The packets counted here were all scored before the last of them,
      // which was scored after this request was accepted and at least six
      // cycles before this grant. A limit lowered since then takes no credit back.
      e2e_used[dest]++;
      limit = limit_bound(request.accepted, now - SCORE_LATE, 1, 0, 0);
      if (e2e_used[dest] > limit)
        fail($sformatf("dest %0d has %0d packets granted and not acknowledged, E2E_LIMIT is %0d",
                       dest, e2e_used[dest], limit));

      if (request.word.ordered) begin
        if (ordered_count[dest] == 0)
          pin[dest] = path;
        ordered_count[dest]++;
      end

      outstanding[path]++;
      path_event.cycle    = now;
      path_event.dest     = dest;
      path_event.path     = path;
      path_event.amount   = 1;
      path_event.count    = 1;
      path_event.is_grant = 1;
      path_events.push_back(path_event);

      take_credit(vc);
    endfunction

    // -------------------------------------------------------------------------
    // Link credits
    // -------------------------------------------------------------------------

    function int shared_total();
      int total = 0;
      for (int v = 0; v < VCS; v++)
        total += shared_used[v];
      return total;
    endfunction

    function int shared_back_total();
      int total = 0;
      for (int v = 0; v < VCS; v++)
        total += shared_back[v];
      return total;
    endfunction

    // A grant is judged on the credits in use at the start of its core
    // cycle, before the returns of that cycle
    function void take_credit(int vc);
      int dedicated = limit_bound(now - 1, now, 1, 1, vc);
      int threshold = limit_bound(now - 1, now, 1, 2, vc);
      int pool      = limit_bound(now - 1, now, 1, 3, 0);
      int dedicated_before = dedicated_used[vc] + dedicated_back[vc];
      int shared_before    = shared_used[vc] + shared_back[vc];
      int pool_before      = shared_total() + shared_back_total();
      if (dedicated_before < dedicated)
        dedicated_used[vc]++;
      else if (shared_before < threshold && pool_before < pool)
        shared_used[vc]++;
      else begin
        fail($sformatf("grant on VC %0d without a credit: dedicated %0d of %0d, shared %0d of threshold %0d, pool %0d of %0d in use",
                       vc, dedicated_before, dedicated, shared_before, threshold,
                       pool_before, pool));
        shared_used[vc]++;
      end
    endfunction

    function bit credit_available(int vc);
      arbiter_config config_now = current();
      if (dedicated_used[vc] < config_now.dedicated(vc))
        return 1;
      return shared_used[vc] < config_now.threshold(vc) && shared_total() < config_now.shared_size;
    endfunction

    function void credit_return(int vc);
      credit_event_t credit_event;
      if (!core_ready) begin
        ignored_inputs.push_back(now);
        return;
      end
      credit_event.cycle = now;
      credit_event.vc    = vc;
      credit_events.push_back(credit_event);
    endfunction

    // Returns acting at the core edge of the grants on the pins next cycle
    function void apply_returns();
      for (int v = 0; v < VCS; v++) begin
        dedicated_back[v] = 0;
        shared_back[v]    = 0;
      end
      while (credit_events.size() > 0 && credit_events[0].cycle <= now - RETURN_DELAY) begin
        int vc = credit_events[0].vc;
        void'(credit_events.pop_front());
        if (shared_used[vc] > 0) begin
          shared_used[vc]--;
          shared_back[vc]++;
        end else if (dedicated_used[vc] > 0) begin
          dedicated_used[vc]--;
          dedicated_back[vc]++;
        end else if (pending_total == 0)
          credit_discards_sure++;
        else
          credit_discards_possible++;
      end
    endfunction

    function bit [31:0] vc_used_expected(int vc);
      return {18'h0, 6'(shared_used[vc]), 4'h0, 4'(dedicated_used[vc])};
    endfunction

    function int credits_in_use(int vc);
      return dedicated_used[vc] + shared_used[vc];
    endfunction

    // -------------------------------------------------------------------------
    // Acknowledges
    // -------------------------------------------------------------------------

    function void acknowledge(int dest, int path, bit ordered, int count);
      bit too_small;
      int amount;
      path_event_t path_event;
      ack_event_t  ack_event;
      if (count == 0)
        return;
      if (!core_ready) begin
        ignored_inputs.push_back(now);
        return;
      end
      too_small = e2e_used[dest] < count || (ordered && ordered_count[dest] < count) ||
                  outstanding[path] < count;
      if (too_small) begin
        if (pending_total == 0)
          ack_discards_sure++;
        else
          ack_discards_possible++;
      end

      amount = outstanding[path] < count ? outstanding[path] : count;
      outstanding[path] -= amount;
      path_event.cycle    = now;
      path_event.dest     = dest;
      path_event.path     = path;
      path_event.amount   = amount;
      path_event.count    = count;
      path_event.is_grant = 0;
      path_events.push_back(path_event);
      ack_event.cycle = now;
      ack_event.dest  = dest;
      ack_event.count = count;
      ack_events.push_back(ack_event);
      bank_acks[dest % 4].push_back(now);
      if (lone_source >= 0 && dest % 4 == lone_bank)
        lone_takes++;

      e2e_used[dest] = e2e_used[dest] < count ? 0 : e2e_used[dest] - count;
      if (ordered && ordered_count[dest] > 0) begin
        ordered_count[dest] = ordered_count[dest] < count ? 0 : ordered_count[dest] - count;
        if (ordered_count[dest] == 0)
          ordered_release[dest] = now;
      end
    endfunction

    // Which of an acknowledge and a request to one destination reaches the
    // destination state first, with no other traffic on their bank: 1 for
    // the acknowledge, -1 for the request, and 0 where both want one pick
    // slot, whose order the interface leaves open.
    function int ack_order(longint ack_cycle, longint request_cycle);
      longint ack_slot     = ack_cycle + ACK_PICK;
      longint request_slot = request_cycle + REQUEST_PICK;
      if (ack_slot < request_slot)
        return 1;
      if (ack_slot > request_slot)
        return -1;
      return 0;
    endfunction

    function int recently_acknowledged(int dest);
      int total = 0;
      foreach (ack_events[i])
        if (ack_events[i].dest == dest && ack_events[i].cycle >= now - STATE_WINDOW)
          total += ack_events[i].count;
      return total;
    endfunction

    // -------------------------------------------------------------------------
    // Feedback
    // -------------------------------------------------------------------------

    function void feedback_cycle(bit [1:0] valid, feedback_t message [2]);
      if (valid == 2'b00)
        return;
      if (!core_ready) begin
        ignored_inputs.push_back(now);
        return;
      end
      for (int k = 0; k < 2; k++) begin
        bank_message_t entry;
        if (!valid[k])
          continue;
        entry.cycle = now;
        entry.dest  = int'(message[k].dest);
        bank_messages[message[k].dest[1:0]].push_back(entry);
      end
      for (int k = 0; k < 2; k++)
        if (valid[k])
          apply_feedback(message[k]);
    endfunction

    // A message can be dropped only when two other destinations of its bank
    // may be queued, which needs two of them seen within the drop window.
    function void apply_feedback(feedback_t message);
      int bank = int'(message.dest[1:0]);
      int dest = int'(message.dest);
      int path = int'(message.path);
      int others [$];
      load_event_t load_event;
      for (int i = 0; i < bank_messages[bank].size(); i++) begin
        int other = bank_messages[bank][i].dest;
        bit seen = 0;
        if (other == dest || bank_messages[bank][i].cycle < now - DROP_WINDOW)
          continue;
        foreach (others[j])
          if (others[j] == other)
            seen = 1;
        if (!seen)
          others.push_back(other);
      end

      load_event.cycle      = now;
      load_event.dest       = dest;
      load_event.path       = path;
      load_event.prior_low  = load_low[dest][path];
      load_event.prior_high = load_high[dest][path];
      load_events.push_back(load_event);

      if (others.size() >= 2) begin
        feedback_drops_possible++;
        if (message.load < load_low[dest][path])
          load_low[dest][path] = message.load;
        if (message.load > load_high[dest][path])
          load_high[dest][path] = message.load;
      end else begin
        load_low[dest][path]  = message.load;
        load_high[dest][path] = message.load;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Cycle bookkeeping
    // -------------------------------------------------------------------------

    function bit head_blocked(int source);
      pending_t head = pending[source][0];
      int dest = int'(head.word.dest);
      int limit;
      arbiter_config config_now;
      bit [15:0] mask;
      if (!config_settled())
        return 1;
      limit = limit_bound(now, now, 0, 0, 0);
      if (e2e_used[dest] + pending_to_dest[dest] - 1 + recently_acknowledged(dest) >= limit)
        return 1;
      config_now = current();
      if (head.word.ordered && ordered_count[dest] > 0)
        return !credit_available(config_now.vc_of(int'(head.word.traffic_class),
                                                   config_now.nonmin_mask[pin[dest]]));
      mask = config_now.candidates(head.word.ordered);
      if (mask == 16'h0)
        mask = 16'h1;
      if (head.word.ordered)
        mask = 16'hFFFF;
      for (int p = 0; p < PATHS; p++)
        if (mask[p] && !credit_available(config_now.vc_of(int'(head.word.traffic_class),
                                                           config_now.nonmin_mask[p])))
          return 1;
      return 0;
    endfunction

    // -------------------------------------------------------------------------
    // Wait of a request in an otherwise idle block
    // -------------------------------------------------------------------------

    // The interface bounds the wait of an eligible request in an idle block:
    // REQUEST_LATENCY cycles from its sampling edge, and one cycle more for
    // each acknowledge that takes its bank from it. An acknowledge takes its
    // bank for one cycle at most, and merging ones share that cycle, so each
    // acknowledge for the bank sampled from ACK_TAKE - REQUEST_LATENCY cycles
    // before the request on counts one cycle. Under a stream of
    // acknowledges that do not merge, which holds the bank until it pauses,
    // the bound is the grant cycle after the last acknowledge's latest take.
    // The request is judged only while it is the only one accepted and not
    // granted, and eligible in every cycle since it was sampled. While
    // requests of other sources are in the block, the interface leaves the
    // order between sources free and states no bound on the wait, so only
    // the drain at the end of each test judges it.
    function void lone_start(int source, request_t word);
      if (pending_total > 0) begin
        lone_source = -1;
        return;
      end
      lone_source   = source;
      lone_accepted = now;
      lone_bank     = int'(word.dest[1:0]);
      lone_takes    = 0;
      foreach (bank_acks[lone_bank][i])
        if (bank_acks[lone_bank][i] >= now - (ACK_TAKE - REQUEST_LATENCY))
          lone_takes++;
    endfunction

    function void lone_check();
      longint waited;
      if (lone_source < 0)
        return;
      if (pending[lone_source].size() != 1 || pending_total != 1 || head_blocked(lone_source)) begin
        lone_source = -1;
        return;
      end
      waited = now - lone_accepted + 1;
      if (waited > REQUEST_LATENCY + lone_takes) begin
        fail($sformatf("source %0d's request to dest %0d, accepted at cycle %0d into an idle block and eligible since, has waited %0d cycles, more than %0d with %0d acknowledges for bank %0d",
                       lone_source, pending[lone_source][0].word.dest, lone_accepted, waited,
                       REQUEST_LATENCY, lone_takes, lone_bank));
        lone_judged++;
        lone_source = -1;
      end
    endfunction

    function void end_cycle();
      longint keep_from;
      keep_from = oldest_pending() - SCORE_EARLY - FEEDBACK_DELAY - 1;
      if (keep_from > now - STATE_WINDOW)
        keep_from = now - STATE_WINDOW;
      while (path_events.size() > 0 && path_events[0].cycle < keep_from)
        void'(path_events.pop_front());
      while (load_events.size() > 0 && load_events[0].cycle < keep_from)
        void'(load_events.pop_front());
      while (ack_events.size() > 0 && ack_events[0].cycle < now - STATE_WINDOW)
        void'(ack_events.pop_front());
      for (int b = 0; b < 4; b++)
        while (bank_messages[b].size() > 0 && bank_messages[b][0].cycle < now - DROP_WINDOW)
          void'(bank_messages[b].pop_front());
      trim_epochs();
      apply_returns();
      if (!core_ready)
        return;

      for (int b = 0; b < 4; b++)
        while (bank_acks[b].size() > 0 && bank_acks[b][0] < now - (ACK_TAKE - REQUEST_LATENCY))
          void'(bank_acks[b].pop_front());
      lone_check();

      if (!retries_possible) begin
        int limit = limit_bound(now - STATE_WINDOW, now, 0, 0, 0);
        for (int s = 0; s < SOURCES; s++)
          for (int i = 0; i < pending[s].size(); i++) begin
            int dest = int'(pending[s][i].word.dest);
            if (e2e_used[dest] + pending_to_dest[dest] - 1 + recently_acknowledged(dest) >= limit)
              retries_possible = 1;
          end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Counters
    // -------------------------------------------------------------------------

    function void check_counter(bit [11:0] address, bit [31:0] value, string where);
      int low;
      int high;
      if (address == FEEDBACK_DROPS_ADDRESS) begin
        low  = 0;
        high = feedback_drops_possible;
      end else if (address == CREDIT_DISCARDS_ADDRESS) begin
        low  = credit_discards_sure;
        high = credit_discards_sure + credit_discards_possible;
      end else if (address == ACK_DISCARDS_ADDRESS) begin
        low  = ack_discards_sure;
        high = ack_discards_sure + ack_discards_possible;
      end else begin
        low  = 0;
        high = retries_possible ? COUNTER_MAX : 0;
      end
      if (low > COUNTER_MAX)
        low = COUNTER_MAX;
      if (high > COUNTER_MAX)
        high = COUNTER_MAX;
      if (value > high || value < low)
        fail($sformatf("%s: counter at 0x%03h reads %0d, expected %0d to %0d",
                       where, address, value, low, high));
    endfunction

    // -------------------------------------------------------------------------
    // End of run
    // -------------------------------------------------------------------------

    function void check_drained(string where);
      for (int s = 0; s < SOURCES; s++)
        if (pending[s].size() > 0)
          fail($sformatf("%s: source %0d has %0d accepted requests never granted (first to dest %0d)",
                         where, s, pending[s].size(), pending[s][0].word.dest));
    endfunction

  endclass

endpackage
