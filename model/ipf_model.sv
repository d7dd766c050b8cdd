// ============================================================================
// ipf_model.sv : transaction-level reference model of the prefetcher
// ============================================================================

package ipf_model_pkg;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct {
    bit [1:0]  thread;
    bit [41:0] line;
    bit [1:0]  source;
  } request_t;

  typedef struct {
    bit       hit;
    bit [2:0] hit_way;
    bit [2:0] victim;
  } comp_ways_t;

  typedef struct {
    bit         valid;
    comp_ways_t comp [4];
  } ways_t;

  typedef struct {
    bit [15:0] element;
    bit [7:0]  sets [4];
    bit [17:0] tags [4];
    bit        looked;
    bit        waiting;
    longint    issued;
    ways_t     ways;
  } flight_t;

  typedef struct {
    bit [41:0] line;
    bit [1:0]  comp;
    bit [7:0]  set;
    bit [17:0] tag;
    bit [2:0]  way;
    bit [1:0]  useful;
    bit [6:0]  tset;
    bit [3:0]  tway;
    bit        used;
    bit        sig_stale;
    bit        tgt_stale;
    longint    inserted;
    longint    stale_since;
    bit        stale_by_update;
  } track_t;

  typedef struct {
    bit [1:0]  comp;
    bit [7:0]  set;
    bit [17:0] tag;
  } lengthen_t;

  typedef struct {
    bit [41:0] line;
    bit [15:0] vector;
    bit        has_index;
    bit [6:0]  tset;
    bit [3:0]  tway;
    bit        stale;
    bit [3:0]  position;
    bit [3:0]  serial;
  } stack_t;

  typedef struct {
    int        thread;
    bit [41:0] line;
    int        comp;
    bit [7:0]  set;
    bit [17:0] tag;
    bit [2:0]  way;
    bit [1:0]  useful;
    bit [3:0]  position;
    bit [3:0]  serial;
  } training_t;

  typedef struct {
    bit        found;
    bit        sig_hit;
    bit [41:0] line;
    bit [15:0] vector;
    bit        issued;
    bit        repeated;
  } lookup_t;

  // Counter numbers at 0x100 + 4 * n
  localparam int LOOKUPS           = 0;
  localparam int LOOKUP_DROPS      = 1;
  localparam int SIG_HITS          = 2;
  localparam int TARGET_HITS       = 3;
  localparam int REPEATS           = 4;
  localparam int EXPANSION_DROPS   = 5;
  localparam int TRAININGS         = 6;
  localparam int TRAIN_DROPS_QUEUE = 7;
  localparam int TRAIN_DROPS_WAYS  = 8;
  localparam int WRITES            = 9;
  localparam int USED              = 10;
  localparam int AGED_UNUSED       = 11;
  localparam int REPAIRS           = 12;
  localparam int LENGTHENED        = 13;
  localparam int CALL_REQUESTS     = 14;
  localparam int FDP_REQUESTS      = 15;

  // ==========================================================================
  // Hash and signature arithmetic
  // ==========================================================================

  function automatic bit [15:0] element_of(bit [47:0] pc, bit [47:0] target);
    return pc[17:2] ^ pc[33:18] ^ {2'b00, pc[47:34]}
         ^ target[21:6] ^ target[37:22] ^ {6'b000000, target[47:38]};
  endfunction

  function automatic bit [7:0] fold8(bit [15:0] e);
    return e[7:0] ^ e[15:8];
  endfunction

  function automatic bit [17:0] fold18(bit [15:0] e);
    return {e[15:14], e[15:0]};
  endfunction

  function automatic bit [7:0] rotl8(bit [7:0] x, int n);
    n = n % 8;
    return (n == 0) ? x : ((x << n) | (x >> (8 - n)));
  endfunction

  function automatic bit [17:0] rotl18(bit [17:0] x, int n);
    n = n % 18;
    return (n == 0) ? x : ((x << n) | (x >> (18 - n)));
  endfunction

  function automatic int length_of(int comp);
    return 4 << comp;
  endfunction

  // Full sums over the newest L elements, h[0] the newest
  function automatic void signature_of(const ref bit [15:0] h [$], input int offset,
                                       output bit [7:0] sets [4], output bit [17:0] tags [4]);
    for (int c = 0; c < 4; c++) begin
      bit [7:0]  index = 0;
      bit [17:0] tag   = 0;
      for (int i = 0; i < length_of(c); i++) begin
        index ^= rotl8(fold8(h[offset + i]), i % 8);
        tag   ^= rotl18(fold18(h[offset + i]), i % 18);
      end
      sets[c] = index;
      tags[c] = tag;
    end
  endfunction

  // ==========================================================================
  // Model
  // ==========================================================================

  class ipf_model;

    // Tables
    bit [31:0] sig_table [4][256][6];
    bit [63:0] tgt_table [128][16];
    bit [3:0]  epoch;

    // Registers as the clk domain sees them
    int        threads;
    bit        enable;
    bit        issue_off;
    bit [3:0]  thread_enable;
    bit [1:0]  useful_init;
    bit [7:0]  track_age;
    bit [7:0]  thread_context [4];

    // Per-thread state
    bit [15:0]  spec_history   [4][$];
    bit [15:0]  commit_history [4][$];
    bit [7:0]   spec_sets      [4][4];
    bit [17:0]  spec_tags      [4][4];
    flight_t    flight         [4][$];
    longint     replay_time    [4];
    int         replay_pointer;
    ways_t      retired        [4][2];
    track_t     tracker        [4][$];
    lengthen_t  lengthen       [4][$];
    stack_t     stack          [4][$];
    bit [3:0]   push_position  [4];
    bit [3:0]   push_serial    [4];

    // Trainings assembled but not yet decided
    bit         holding = 0;
    training_t  held [$];

    // Outputs
    longint    counter [16];
    int        useful_saturated;
    int        useful_stale;
    int        useful_uncertain;
    request_t  expected [$][$];
    longint    expected_time [$];
    int        errors  = 0;
    bit        in_walk = 0;
    longint    now     = 0;

    function new();
      threads       = 4;
      enable        = 1;
      issue_off     = 0;
      thread_enable = 4'hF;
      useful_init   = 1;
      track_age     = 8'h40;
      foreach (thread_context[t]) thread_context[t] = 0;
      clock_reset();
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    function void clock_reset();
      foreach (sig_table[c, s, w]) sig_table[c][s][w] = 0;
      foreach (tgt_table[s, w]) tgt_table[s][w] = 0;
      epoch = 0;
      for (int t = 0; t < 4; t++) begin
        spec_history[t].delete();
        commit_history[t].delete();
        for (int i = 0; i < 34; i++) begin
          spec_history[t].push_back(16'h0);
          commit_history[t].push_back(16'h0);
        end
        for (int c = 0; c < 4; c++) begin
          spec_sets[t][c] = 0;
          spec_tags[t][c] = 0;
        end
        flight[t].delete();
        replay_time[t]      = -1000;
        retired[t][0].valid = 0;
        retired[t][1].valid = 0;
        tracker[t].delete();
        lengthen[t].delete();
        stack[t].delete();
        push_position[t] = 0;
        push_serial[t]   = 0;
      end
      held.delete();
      holding = 0;
      replay_pointer = 0;
      foreach (counter[n]) counter[n] = 0;
      useful_saturated = 0;
      useful_stale     = 0;
      useful_uncertain = 0;
      expected.delete();
      expected_time.delete();
    endfunction

    function void register_reset();
      enable        = 1;
      thread_enable = 4'hF;
      useful_init   = 1;
      track_age     = 8'h40;
      foreach (thread_context[t]) thread_context[t] = 0;
      set_issue_off(0, now);
    endfunction

    // ------------------------------------------------------------------------
    // CTRL
    // ------------------------------------------------------------------------

    function bit [31:0] ctrl_value();
      return {24'd0, thread_enable, 2'd0, issue_off, enable};
    endfunction

    // Only byte lane 0 holds fields. The write's AW and W transfers complete
    // at the edge that ends cycle at.
    function void write_ctrl(bit [31:0] data, bit [3:0] strobe, longint at);
      if (!strobe[0]) return;
      enable        = data[0];
      thread_enable = data[7:4];
      set_issue_off(data[1], at);
    endfunction

    // Held expansions are offered again from the cycle after the clearing
    // edge, so their age for the drain check starts there
    function void set_issue_off(bit value, longint at);
      if (issue_off && !value) begin
        foreach (expected_time[i]) begin
          if (expected_time[i] < at + 1) expected_time[i] = at + 1;
        end
      end
      issue_off = value;
    endfunction

    // While ISSUE_OFF holds the expansions, a thread has a free one only when
    // fewer than two of its open expansions still have lines to send. The
    // count needs the bench's exact mode, and is right once the requests
    // loaded before the bit acted are taken.
    function bit expansion_available(int t);
      int open = 0;
      if (!issue_off) return 1;
      foreach (expected[i]) begin
        if (expected[i].size() > 0 && expected[i][0].thread == t) open++;
      end
      return open < 2;
    endfunction

    function void fail(string text);
      errors++;
      $display("ERROR model: %s", text);
    endfunction

    // ------------------------------------------------------------------------
    // Histories
    // ------------------------------------------------------------------------

    // Shift one element into the speculative history, incrementally, and
    // check the incremental signatures against the full sums
    function void spec_shift(int t, bit [15:0] e);
      bit [7:0]  sets [4];
      bit [17:0] tags [4];
      for (int c = 0; c < 4; c++) begin
        bit [15:0] leaving = spec_history[t][length_of(c) - 1];
        spec_sets[t][c] = rotl8(spec_sets[t][c], 1) ^ fold8(e) ^ rotl8(fold8(leaving), length_of(c) % 8);
        spec_tags[t][c] = rotl18(spec_tags[t][c], 1) ^ fold18(e) ^ rotl18(fold18(leaving), length_of(c) % 18);
      end
      spec_history[t].push_front(e);
      void'(spec_history[t].pop_back());
      signature_of(spec_history[t], 0, sets, tags);
      for (int c = 0; c < 4; c++) begin
        if (sets[c] != spec_sets[t][c] || tags[c] != spec_tags[t][c]) begin
          fail($sformatf("incremental signature of length %0d differs from the full sum", length_of(c)));
        end
      end
    endfunction

    function void spec_rebuild(int t);
      bit [7:0]  sets [4];
      bit [17:0] tags [4];
      spec_history[t] = commit_history[t];
      signature_of(spec_history[t], 0, sets, tags);
      spec_sets[t] = sets;
      spec_tags[t] = tags;
      foreach (flight[t][i]) begin
        spec_shift(t, flight[t][i].element);
        flight[t][i].sets = spec_sets[t];
        flight[t][i].tags = spec_tags[t];
      end
    endfunction

    function bit thread_on(int t);
      return t < threads && enable && thread_enable[t];
    endfunction

    // ------------------------------------------------------------------------
    // Staleness
    // ------------------------------------------------------------------------

    function void sig_written(int comp, bit [7:0] set, bit [2:0] way, bit by_update = 0);
      for (int t = 0; t < 4; t++) begin
        foreach (tracker[t][i]) begin
          if (tracker[t][i].comp == comp && tracker[t][i].set == set && tracker[t][i].way == way) begin
            tracker[t][i].sig_stale       = 1;
            tracker[t][i].stale_since     = now;
            tracker[t][i].stale_by_update = by_update;
          end
        end
      end
    endfunction

    function void target_placed(bit [6:0] tset, bit [3:0] tway);
      for (int t = 0; t < 4; t++) begin
        foreach (tracker[t][i]) begin
          if (tracker[t][i].tset == tset && tracker[t][i].tway == tway) tracker[t][i].tgt_stale = 1;
        end
        foreach (stack[t][i]) begin
          if (stack[t][i].has_index && stack[t][i].tset == tset && stack[t][i].tway == tway) stack[t][i].stale = 1;
        end
      end
    endfunction

    function void write_target(bit [6:0] tset, bit [3:0] tway, bit [63:0] word);
      tgt_table[tset][tway] = word;
      epoch++;
    endfunction

    // A set must never hold one tag twice
    function void check_sig_set(int comp, bit [7:0] set);
      for (int a = 0; a < 6; a++) begin
        for (int b = a + 1; b < 6; b++) begin
          if (sig_table[comp][set][a][31] && sig_table[comp][set][b][31]
              && sig_table[comp][set][a][30:13] == sig_table[comp][set][b][30:13]) begin
            fail($sformatf("component %0d set %0d holds tag %h in ways %0d and %0d",
                           comp, set, sig_table[comp][set][a][30:13], a, b));
          end
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Tracker age-out
    // ------------------------------------------------------------------------

    function void age_out_oldest(int t);
      track_t    entry = tracker[t].pop_front();
      bit [1:0]  useful = entry.useful;
      lengthen_t request;
      if (entry.used) begin
        if (useful != 3) useful++;
        else useful_saturated++;
      end else begin
        if (useful != 0) useful--;
        else useful_saturated++;
        counter[AGED_UNUSED]++;
        request.comp = entry.comp;
        request.set  = entry.set;
        request.tag  = entry.tag;
        lengthen[t].push_back(request);
        if (lengthen[t].size() > 4) void'(lengthen[t].pop_front());
      end
      if (!entry.sig_stale && !in_walk) begin
        sig_table[entry.comp][entry.set][entry.way] = {1'b1, entry.tag, entry.tset, entry.tway, useful};
        counter[WRITES]++;
        sig_written(entry.comp, entry.set, entry.way, 1);
      end else if (entry.sig_stale) begin
        useful_stale++;
        if (entry.stale_by_update && now - entry.stale_since < 16) useful_uncertain++;
      end
    endfunction

    // Entries older than the given number of cycles leave in order
    function void expire(int t, longint older_than);
      while (tracker[t].size() > 0 && now - tracker[t][0].inserted > older_than) age_out_oldest(t);
    endfunction

    function void expire_all(longint older_than);
      for (int t = 0; t < 4; t++) expire(t, older_than);
    endfunction

    // ------------------------------------------------------------------------
    // Predicted call
    // ------------------------------------------------------------------------

    // The lookup of one in-flight entry, made when it is issued
    function lookup_t lookup(int t, inout flight_t entry, input bit expansion_free = 1);
      lookup_t   result;
      int        winner;
      bit [31:0] word;
      bit [63:0] tword;
      result = '{default: 0};
      entry.looked = 1;
      entry.issued = now;
      counter[LOOKUPS]++;
      entry.ways.valid = 1;
      winner = -1;
      for (int c = 0; c < 4; c++) begin
        bit [7:0]  set = entry.sets[c];
        bit [17:0] tag = entry.tags[c];
        int        hit_way = -1;
        int        victim  = -1;
        for (int w = 0; w < 6; w++) begin
          word = sig_table[c][set][w];
          if (hit_way < 0 && word[31] && word[30:13] == tag) hit_way = w;
        end
        for (int w = 0; w < 6; w++) begin
          if (victim < 0 && !sig_table[c][set][w][31]) victim = w;
        end
        if (victim < 0) begin
          victim = 0;
          for (int w = 1; w < 6; w++) begin
            if (sig_table[c][set][w][1:0] < sig_table[c][set][victim][1:0]) victim = w;
          end
        end
        entry.ways.comp[c].hit     = (hit_way >= 0);
        entry.ways.comp[c].hit_way = (hit_way >= 0) ? hit_way : 0;
        entry.ways.comp[c].victim  = victim;
        if (hit_way >= 0) winner = c;
      end

      if (winner >= 0) begin
        bit [7:0] set = entry.sets[winner];
        int       way = entry.ways.comp[winner].hit_way;
        counter[SIG_HITS]++;
        result.sig_hit = 1;
        word  = sig_table[winner][set][way];
        tword = tgt_table[word[12:6]][word[5:2]];
        if (tword[63] && tword[27:20] == thread_context[t]) begin
          track_t slot;
          counter[TARGET_HITS]++;
          result.found  = 1;
          result.line   = {tword[62:28], word[12:6]};
          result.vector = tword[19:4];
          foreach (tracker[t][i]) begin
            if (tracker[t][i].line == result.line) result.repeated = 1;
          end
          if (result.repeated) begin
            counter[REPEATS]++;
          end else if (!expansion_free || !expansion_available(t)) begin
            counter[EXPANSION_DROPS]++;
          end else begin
            request_t expansion [$];
            request_t request;
            if (tracker[t].size() == 16) age_out_oldest(t);
            slot = '{line: result.line, comp: winner, set: set, tag: entry.tags[winner], way: way,
                     useful: word[1:0], tset: word[12:6], tway: word[5:2], used: 0,
                     sig_stale: 0, tgt_stale: 0, inserted: now, stale_since: 0, stale_by_update: 0};
            tracker[t].push_back(slot);
            result.issued = 1;
            request.thread = t;
            request.line   = result.line;
            request.source = 1;
            expansion.push_back(request);
            for (int k = 1; k <= 16; k++) begin
              if (result.vector[k - 1]) begin
                request.line   = result.line + k;
                request.source = 2;
                expansion.push_back(request);
              end
            end
            expected.push_back(expansion);
            expected_time.push_back(now);
          end
        end
      end
      return result;
    endfunction

    // A call of a thread under replay joins the replay and waits for its
    // lookup. A call in the cycle after a repair joins even an empty replay,
    // because the replay's first step comes two cycles after the commit.
    function lookup_t predict(int t, bit [47:0] pc, bit [47:0] target, bit expansion_free = 1);
      lookup_t result;
      flight_t entry;
      result = '{default: 0};
      if (!thread_on(t)) return result;

      entry.element    = element_of(pc, target);
      entry.looked     = 0;
      entry.waiting    = 0;
      entry.issued     = 0;
      entry.ways.valid = 0;
      spec_shift(t, entry.element);
      entry.sets = spec_sets[t];
      entry.tags = spec_tags[t];

      if (now < replay_time[t] + waiting_count(t)) entry.waiting = 1;
      else if (!in_walk) result = lookup(t, entry, expansion_free);

      if (flight[t].size() == 16) void'(flight[t].pop_front());
      flight[t].push_back(entry);
      return result;
    endfunction

    // ------------------------------------------------------------------------
    // History replay
    // ------------------------------------------------------------------------

    function int waiting_count(int t);
      int count = 0;
      foreach (flight[t][i]) count += flight[t][i].waiting;
      return count;
    endfunction

    function void start_replay(int t);
      foreach (flight[t][i]) flight[t][i].waiting = 1;
      replay_time[t] = now + 2;
    endfunction

    // One replay step a cycle for each thread. A step that needs a lookup
    // takes the replay grant, round-robin over the threads.
    function void replay_steps();
      bit granted = 0;
      for (int k = 0; k < 4; k++) begin
        int t = (replay_pointer + k) % 4;
        int next = -1;
        foreach (flight[t][i]) begin
          if (next < 0 && flight[t][i].waiting) next = i;
        end
        if (next < 0 || replay_time[t] > now) continue;
        if (!flight[t][next].looked && !in_walk) begin
          if (granted) begin
            replay_time[t] = now + 1;
            continue;
          end
          granted        = 1;
          replay_pointer = (t + 1) % 4;
          void'(lookup(t, flight[t][next]));
        end
        flight[t][next].waiting = 0;
        replay_time[t] = now + 1;
      end
    endfunction


    // ------------------------------------------------------------------------
    // Committed call
    // ------------------------------------------------------------------------

    function void commit_call(int t, bit [47:0] pc, bit [47:0] target);
      bit [15:0] e     = element_of(pc, target);
      bit [41:0] line  = target[47:6];
      ways_t     mine;
      ways_t     ways2;
      int        match = -1;
      int        track = -1;
      bit [7:0]  sets [4];
      bit [17:0] tags [4];
      stack_t    push;
      if (!thread_on(t)) return;
      mine.valid = 0;

      // In-flight queue and repair
      foreach (flight[t][i]) begin
        if (match < 0 && flight[t][i].element == e) match = i;
      end
      // A head that the replay has not reached retires with no lookup and
      // restarts the replay. Ways reach an entry three cycles after its
      // lookup is issued and a retiring head waits one cycle for them, so a
      // head committed within two cycles of its lookup retires without ways.
      if (match == 0) begin
        flight_t head;
        head = flight[t].pop_front();
        if (head.waiting) begin
          replay_time[t] = now + 2;
        end else if (head.ways.valid && now - head.issued >= 3) begin
          mine = head.ways;
        end
      end else begin
        if (match > 0) begin
          for (int i = 0; i <= match; i++) void'(flight[t].pop_front());
        end
        foreach (flight[t][i]) flight[t][i].ways.valid = 0;
        start_replay(t);
        counter[REPAIRS]++;
      end

      // Training signature, history as it stood after call n-2
      signature_of(commit_history[t], 1, sets, tags);
      ways2 = retired[t][1];
      retired[t][1] = retired[t][0];
      retired[t][0] = mine;
      commit_history[t].push_front(e);
      void'(commit_history[t].pop_back());
      if (match != 0) spec_rebuild(t);

      // Tracker compare
      foreach (tracker[t][i]) begin
        if (track < 0 && tracker[t][i].line == line) track = i;
      end
      push = '{line: line, vector: 16'h0, has_index: 0, tset: 0, tway: 0, stale: 0,
               position: push_position[t], serial: push_serial[t]};
      if (track >= 0) begin
        if (!tracker[t][track].used) counter[USED]++;
        tracker[t][track].used = 1;
        push.has_index = 1;
        push.tset      = tracker[t][track].tset;
        push.tway      = tracker[t][track].tway;
        push.stale     = tracker[t][track].tgt_stale;
      end

      // An overflow overwrites the oldest entry at the push position
      stack[t].push_back(push);
      if (stack[t].size() > 16) void'(stack[t].pop_front());
      push_position[t]++;
      push_serial[t]++;

      if (track < 0 && !in_walk) begin
        if (!ways2.valid) begin
          counter[TRAIN_DROPS_WAYS]++;
        end else begin
          train(t, line, sets, tags, ways2, push.position, push.serial);
        end
      end
    endfunction

    // Assembly: component, way and useful bits, as the training enters the
    // training queue
    function void train(int t, bit [41:0] line, bit [7:0] sets [4], bit [17:0] tags [4], ways_t ways,
                        bit [3:0] position, bit [3:0] serial);
      int        comp = 0;
      training_t training;

      counter[TRAININGS]++;

      // Lengthen from unused tracker entries and the lengthen list
      for (int c = 0; c < 4; c++) begin
        bit asks = 0;
        foreach (tracker[t][i]) begin
          if (!tracker[t][i].used && tracker[t][i].comp == c && tracker[t][i].set == sets[c]
              && tracker[t][i].tag == tags[c]) asks = 1;
        end
        foreach (lengthen[t][i]) begin
          if (lengthen[t][i].comp == c && lengthen[t][i].set == sets[c] && lengthen[t][i].tag == tags[c]) asks = 1;
        end
        if (asks) comp = (c == 3) ? 3 : c + 1;
      end
      if (comp > 0) counter[LENGTHENED]++;

      training.thread   = t;
      training.line     = line;
      training.comp     = comp;
      training.set      = sets[comp];
      training.tag      = tags[comp];
      training.way      = ways.comp[comp].hit ? ways.comp[comp].hit_way : ways.comp[comp].victim;
      training.useful   = useful_init;
      training.position = position;
      training.serial   = serial;
      if (holding) held.push_back(training);
      else decide(training);
    endfunction

    // The lowest invalid way, else the way written longest ago by the target
    // epoch, the lower way on a tie
    function int target_victim(bit [6:0] tset);
      int       tway   = -1;
      bit [3:0] oldest = 0;
      for (int w = 0; w < 16; w++) begin
        if (tway < 0 && !tgt_table[tset][w][63]) tway = w;
      end
      if (tway >= 0) return tway;
      for (int w = 0; w < 16; w++) begin
        bit [3:0] distance = epoch - tgt_table[tset][w][3:0];
        if (tway < 0 || distance > oldest) begin
          tway   = w;
          oldest = distance;
        end
      end
      return tway;
    endfunction

    // Decision and write slot: target search, table writes and the link to
    // the stack entry
    function void decide(training_t training);
      int        t    = training.thread;
      int        comp = training.comp;
      bit [6:0]  tset = training.line[6:0];
      bit [34:0] ltag = training.line[41:7];
      int        tway = -1;
      bit        place_new = 0;
      bit        write_target_part = 0;
      bit [63:0] tword;

      // Target search
      for (int w = 0; w < 16; w++) begin
        if (tway < 0 && tgt_table[tset][w][63] && tgt_table[tset][w][62:28] == ltag) tway = w;
      end
      if (tway >= 0) begin
        if (tgt_table[tset][tway][27:20] != thread_context[t]) begin
          tword = tgt_table[tset][tway];
          tword[27:20] = thread_context[t];
          tword[3:0]   = epoch;
          write_target_part = 1;
        end
      end else begin
        tway  = target_victim(tset);
        tword = {1'b1, ltag, thread_context[t], 16'h0, epoch};
        write_target_part = 1;
        place_new = 1;
      end

      // The write slot
      sig_table[comp][training.set][training.way] = {1'b1, training.tag, tset, tway[3:0], training.useful};
      counter[WRITES]++;
      sig_written(comp, training.set, training.way);
      check_sig_set(comp, training.set);
      if (write_target_part) begin
        if (place_new) target_placed(tset, tway);
        write_target(tset, tway, tword);
      end
      link(t, training.position, training.serial, training.line, tset, tway);
    endfunction

    // The push serial repeats after 16 pushes, so the link alone can name a
    // newer entry. Only an entry whose own line was trained takes the index.
    function void link(int t, bit [3:0] position, bit [3:0] serial, bit [41:0] line, bit [6:0] tset, bit [3:0] tway);
      foreach (stack[t][i]) begin
        if (stack[t][i].position == position && stack[t][i].serial == serial && stack[t][i].line == line) begin
          stack[t][i].has_index = 1;
          stack[t][i].tset      = tset;
          stack[t][i].tway      = tway;
          stack[t][i].stale     = 0;
        end
      end
    endfunction

    // Trainings wait for a target search while every table slot carries a
    // lookup with a signature hit. The bench holds them for as long as it
    // keeps the slot so busy, and releases them in queue order.
    function void hold_trainings();
      holding = 1;
    endfunction

    function int release_trainings();
      int count = held.size();
      holding = 0;
      while (held.size() > 0) decide(held.pop_front());
      return count;
    endfunction

    // ------------------------------------------------------------------------
    // Committed line and return
    // ------------------------------------------------------------------------

    function void commit_line(int t, bit [41:0] line);
      int        top;
      bit [41:0] distance;
      if (!thread_on(t) || stack[t].size() == 0) return;
      top      = stack[t].size() - 1;
      distance = line - stack[t][top].line;
      if (distance >= 1 && distance <= 16) stack[t][top].vector[distance - 1] = 1;
    endfunction

    function void commit_return(int t);
      stack_t entry;
      if (!thread_on(t) || stack[t].size() == 0) return;
      entry = stack[t].pop_back();
      push_position[t]--;
      if (entry.has_index && !entry.stale && !in_walk) begin
        write_target(entry.tset, entry.tway, {1'b1, entry.line[41:7], thread_context[t], entry.vector, epoch});
        counter[WRITES]++;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Queries
    // ------------------------------------------------------------------------

    function int target_way(bit [41:0] line);
      for (int w = 0; w < 16; w++) begin
        if (tgt_table[line[6:0]][w][63] && tgt_table[line[6:0]][w][62:28] == line[41:7]) return w;
      end
      return -1;
    endfunction

    function void train_signature(int t, output bit [7:0] sets [4], output bit [17:0] tags [4]);
      signature_of(commit_history[t], 0, sets, tags);
    endfunction

  endclass

endpackage
