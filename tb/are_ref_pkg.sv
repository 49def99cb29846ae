// Reference model of one slice's verdicts, rollbacks and NACKs
package are_ref_pkg;

  localparam int SLOTS = 768;
  localparam int RANKS = 256;
  localparam int JOBS = 16;
  localparam int ROLLBACK_BUDGET = 127;
  localparam int WALK_PASS_CYCLES = 2048;
  localparam int SCRUB_CYCLES = 512;

  // verdict codes
  localparam bit [3:0] ACCEPT_FIRST = 4'h0;
  localparam bit [3:0] ACCEPT_MERGE = 4'h1;
  localparam bit [3:0] ACCEPT_COMPLETE = 4'h2;
  localparam bit [3:0] ACCEPT_SINGLE = 4'h3;
  localparam bit [3:0] DROP_DUPLICATE = 4'h8;
  localparam bit [3:0] DROP_STALE = 4'h9;
  localparam bit [3:0] DROP_GAP = 4'hA;
  localparam bit [3:0] DROP_BUSY = 4'hB;
  localparam bit [3:0] DROP_ERROR = 4'hC;

  // NACK causes
  localparam int CAUSE_GAP = 0;
  localparam int CAUSE_BUSY = 1;
  localparam int CAUSE_TIMEOUT = 2;
  localparam int CAUSE_RETRY = 3;

  function automatic string verdict_name(bit [3:0] code);
    case (code)
      ACCEPT_FIRST: return "accept-first";
      ACCEPT_MERGE: return "accept-merge";
      ACCEPT_COMPLETE: return "accept-complete";
      ACCEPT_SINGLE: return "accept-single";
      DROP_DUPLICATE: return "drop-duplicate";
      DROP_STALE: return "drop-stale";
      DROP_GAP: return "drop-gap";
      DROP_BUSY: return "drop-busy";
      DROP_ERROR: return "drop-error";
      default: return $sformatf("code-%0h", code);
    endcase
  endfunction

  function automatic string cause_name(int cause);
    case (cause)
      CAUSE_GAP: return "gap";
      CAUSE_BUSY: return "busy";
      CAUSE_TIMEOUT: return "timeout";
      default: return "retry";
    endcase
  endfunction

  function automatic int min_int(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic bit [511:0] random_beat();
    bit [511:0] beat;
    for (int i = 0; i < 16; i++) beat[i*32 +: 32] = $urandom;
    return beat;
  endfunction

  // Job table entry
  class are_job_config;
    bit enable;
    int fanin = 1;
    int rank_base;
    int slot_base;
    int log2w;
    int timeout = 1;

    function new(bit enable = 0, int fanin = 1, int rank_base = 0, int slot_base = 0,
                 int log2w = 0, int timeout = 1);
      this.enable = enable;
      this.fanin = fanin;
      this.rank_base = rank_base;
      this.slot_base = slot_base;
      this.log2w = log2w;
      this.timeout = timeout;
    endfunction

    function int window();
      return 1 << log2w;
    endfunction

    function bit [42:0] encode();
      bit [42:0] entry;
      entry[0] = enable;
      entry[9:1] = fanin[8:0];
      entry[17:10] = rank_base[7:0];
      entry[28:18] = slot_base[10:0];
      entry[32:29] = log2w[3:0];
      entry[42:33] = timeout[9:0];
      return entry;
    endfunction

    function void decode(bit [42:0] entry);
      enable = entry[0];
      fanin = int'(entry[9:1]);
      rank_base = int'(entry[17:10]);
      slot_base = int'(entry[28:18]);
      log2w = int'(entry[32:29]);
      timeout = int'(entry[42:33]);
    endfunction

    function bit legal(int slots = SLOTS);
      if (fanin < 1 || fanin > 256) return 0;
      if (rank_base + fanin > 256) return 0;
      if (log2w > 9) return 0;
      if (slot_base % window() != 0) return 0;
      if (slot_base + window() > slots) return 0;
      if (timeout < 1 || timeout > 1023) return 0;
      return 1;
    endfunction

    function are_job_config copy();
      are_job_config other = new(enable, fanin, rank_base, slot_base, log2w, timeout);
      return other;
    endfunction
  endclass

  // One contribution as sent on the ingress
  class are_contribution;
    bit [3:0] job;
    bit [7:0] epoch;
    bit [7:0] rank;
    bit [23:0] psn;
    bit [10:0] slot;
    int length = 4;
    bit [511:0] beats[];
    longint t_header = -1;
    int expect_code = -1;
    int other_code = -1;

    function new(int job = 0, int epoch = 0, int rank = 0, int psn = 0, int slot = 0,
                 int length = 4);
      this.job = job[3:0];
      this.epoch = epoch[7:0];
      this.rank = rank[7:0];
      this.psn = psn[23:0];
      this.slot = slot[10:0];
      this.length = length;
      beats = new[length];
      foreach (beats[i]) beats[i] = random_beat();
      beats[0][3:0] = this.job;
      beats[0][15:8] = this.epoch;
      beats[0][23:16] = this.rank;
      beats[0][55:32] = this.psn;
      beats[0][74:64] = this.slot;
    endfunction

    function are_contribution replay();
      are_contribution other = new(job, epoch, rank, psn, slot, 4);
      return other;
    endfunction

    function string show();
      return $sformatf("job %0d epoch %0d rank %0d psn %0d slot %0d", job, epoch, rank, psn, slot);
    endfunction
  endclass

  // Expected egress of one good contribution
  class are_expect;
    are_contribution c;
    bit deferred;
    bit [3:0] code;
    int other_code = -1;
    longint t_header;
    longint t_last;
    bit back_to_back;
    int seq;
  endclass

  // NACK record, predicted or seen
  class are_nack;
    int job;
    int epoch;
    int psn;
    int rank;
    int cause;
    longint t_cause;
    longint t_seen;
    int seq;
    int alt_psn = -1;

    function new(int job = 0, int epoch = 0, int psn = 0, int rank = 0, int cause = 0,
                 longint t_cause = 0, int seq = -1);
      this.job = job;
      this.epoch = epoch;
      this.psn = psn;
      this.rank = rank;
      this.cause = cause;
      this.t_cause = t_cause;
      this.seq = seq;
    endfunction

    function string show();
      return $sformatf("job %0d epoch %0d psn %0d rank %0d cause %s", job, epoch, psn, rank,
                       cause_name(cause));
    endfunction

    function bit same(are_nack other);
      return job == other.job && epoch == other.epoch && psn == other.psn &&
             rank == other.rank && cause == other.cause;
    endfunction

    function bit same_but_floor(are_nack other);
      return job == other.job && epoch == other.epoch && rank == other.rank &&
             cause == other.cause;
    endfunction
  endclass

  // Retry timer of one rollback
  class are_retry;
    int epoch;
    int floor;
    longint t_low;
    longint t_high;
    longint t_disarm = -1;
    bit seen;

    function are_retry copy();
      are_retry other = new();
      other.epoch = epoch;
      other.floor = floor;
      other.t_low = t_low;
      other.t_high = t_high;
      other.t_disarm = t_disarm;
      other.seen = seen;
      return other;
    endfunction
  endclass

  // Slot cleared by a rollback after it may have reached its timeout
  class are_ghost;
    int psn;
    longint expiry;
  endclass

  // Tick times as the slice sees them. Each time may be off by tolerance
  // cycles, and the slice counts a tick up to lag cycles after it.
  class are_timebase;
    longint ticks[$];
    int period = 16;
    int tolerance;
    int lag = 4;
    bit running;
    longint now;

    function void add(longint t);
      ticks.push_back(t);
    endfunction

    function int known_upto(longint t);
      int low = 0;
      int high = ticks.size();
      while (low < high) begin
        int middle = (low + high) / 2;
        if (ticks[middle] <= t) low = middle + 1;
        else high = middle;
      end
      return low;
    endfunction

    // most ticks the slice can have counted by cycle t
    function int count_high(longint t);
      longint reach = t + tolerance;
      int count = known_upto(reach);
      if (running && reach > now) begin
        longint next = (ticks.size() > 0) ? ticks[$] + period : now + 1;
        if (next <= now) next = now + 1;
        while (next <= reach) begin
          count++;
          next += period;
        end
      end
      return count;
    endfunction

    // fewest ticks the slice has counted by cycle t
    function int count_low(longint t);
      return known_upto(t - tolerance - lag);
    endfunction

    // cycle by which the slice has surely counted n ticks, or -1
    function longint time_of_count(int n);
      if (n <= 0) return 0;
      if (n > ticks.size()) return -1;
      return ticks[n-1] + tolerance + lag;
    endfunction
  endclass

  // Saved state of one job, for trying both orders of a race
  class are_job_snapshot;
    int epoch;
    int floor;
    int oldest;
    bit rolled;
    int completions;
    longint last_rollback;
    int valid_slots[int];
    are_retry retries[$];
    are_ghost ghosts[$];
    are_nack expected[$];
    longint rollback_times[$];
    int rank_x[];
    int rank_r[];
    bit rank_p[];
    bit slot_valid[];
    int slot_psn[];
    int slot_count[];
    int slot_job[];
    int slot_start_low[];
    int slot_start_high[];
    longint slot_touch[];
  endclass

  // State of one job
  class are_job_state;
    are_job_config config_now;
    are_job_config config_next;
    bit initializing;
    int epoch;
    int floor;
    int oldest;
    bit rolled;
    int valid_slots[int];
    are_retry retries[$];
    are_ghost ghosts[$];
    are_nack expected[$];
    longint rollback_times[$];
    bit unresolved;
    are_expect pending;
    are_nack buffered[$];
    int completions;
    longint last_rollback = -1000000;

    // A directed job is checked by its test: verdicts come with the contribution
    // and NACKs go to a queue that the test reads.
    bit directed;

    // A rollback whose floor the slice may take either way waits for its NACK.
    bit floor_open;
    are_job_snapshot open_snapshot;
    int open_g;
    int open_cause;
    int open_rank;
    longint open_t;
    int open_seq;

    function new();
      config_now = new();
      config_next = new();
    endfunction
  endclass

  // The slice
  class are_slice_model;
    string name;
    int slots = SLOTS;
    are_timebase timebase;
    int latency_tolerance = 64;
    int seq;
    longint last_sweep;
    string stimulus_errors[$];
    are_nack directed_nacks[$];

    are_job_state jobs[JOBS];

    int rank_x[RANKS];
    int rank_r[RANKS];
    bit rank_p[RANKS];

    bit slot_valid[SLOTS];
    int slot_psn[SLOTS];
    int slot_count[SLOTS];
    int slot_job[SLOTS];
    int slot_start_low[SLOTS];
    int slot_start_high[SLOTS];
    longint slot_touch[SLOTS];

    function new(string name, are_timebase timebase);
      this.name = name;
      this.timebase = timebase;
      reset();
    endfunction

    function void reset();
      foreach (jobs[j]) jobs[j] = new();
      foreach (rank_x[r]) begin
        rank_x[r] = 0;
        rank_r[r] = 0;
        rank_p[r] = 0;
      end
      foreach (slot_valid[s]) begin
        slot_valid[s] = 0;
        slot_count[s] = 0;
      end
    endfunction

    function void stimulus_error(string text);
      stimulus_errors.push_back(text);
    endfunction

    // job table write and its completion
    function void job_write_begin(int job, bit [42:0] entry);
      jobs[job].config_next.decode(entry);
      jobs[job].initializing = 1;
    endfunction

    function void job_write_done(int job, longint t = 0);
      are_job_state state = jobs[job];
      are_job_config old_config = state.config_now;
      are_job_config new_config = state.config_next.copy();
      if (old_config.enable)
        for (int s = old_config.slot_base;
             s < old_config.slot_base + old_config.window() && s < slots; s++)
          clear_slot(s);
      for (int s = new_config.slot_base;
           s < new_config.slot_base + new_config.window() && s < slots; s++)
        clear_slot(s);
      for (int r = new_config.rank_base; r < new_config.rank_base + new_config.fanin && r < RANKS;
           r++) begin
        rank_x[r] = 0;
        rank_r[r] = 0;
        rank_p[r] = 0;
      end
      state.config_now = new_config;
      state.initializing = 0;
      state.epoch = 0;
      state.floor = 0;
      state.oldest = 0;
      state.rolled = 0;
      state.retries.delete();
      state.ghosts.delete();
      state.rollback_times.delete();
      state.completions = 0;
      foreach (state.valid_slots[s]) state.valid_slots.delete(s);
    endfunction

    function void clear_slot(int s);
      if (slot_valid[s]) begin
        if (jobs[slot_job[s]].valid_slots.exists(s)) jobs[slot_job[s]].valid_slots.delete(s);
      end
      slot_valid[s] = 0;
      slot_count[s] = 0;
    endfunction

    // whether a slot of the job may have reached its timeout by cycle t
    function bit may_time_out(int s, longint t);
      are_job_config config_now = jobs[slot_job[s]].config_now;
      return timebase.count_high(t) - slot_start_low[s] >= config_now.timeout;
    endfunction

    function bit job_hazard(int job, longint t);
      are_job_state state = jobs[job];
      foreach (state.valid_slots[s])
        if (may_time_out(s, t)) return 1;
      foreach (state.ghosts[i])
        if (state.ghosts[i].expiry >= t) return 1;
      return 0;
    endfunction

    // the stimulus keeps away from a job that is in a race it cannot order
    function bit job_busy(int job, longint t, int margin);
      are_job_state state = jobs[job];
      return state.unresolved || state.initializing || state.floor_open ||
             job_hazard(job, t + margin);
    endfunction

    function int outstanding_nacks();
      int count = 0;
      foreach (jobs[j]) count += jobs[j].expected.size() + jobs[j].buffered.size();
      return count;
    endfunction

    function bit any_unresolved();
      foreach (jobs[j])
        if (jobs[j].unresolved) return 1;
      return 0;
    endfunction

    // The floor is g once every rank has been rebased since the last rollback,
    // else min(g, F). Besides the two cases that the rule names, the walk may
    // have rebased every rank at any time, so both floors are accepted there.
    // A floor that rises rebases the lagging ranks at the old floor, so a slice
    // that raised it without rebasing a rank differs at that rank's next arrival.
    function void floor_options(int job, int g, longint t, output int low, output int high);
      are_job_state state = jobs[job];
      low = g;
      high = g;
      if (!state.rolled || state.oldest > state.floor || g <= state.floor) return;
      low = state.floor;
    endfunction

    // rollback at PSN g
    function void rollback(int job, int g, int cause, int rank, longint t, int order,
                           bit predict);
      are_job_state state = jobs[job];
      int low;
      int high;
      floor_options(job, g, t, low, high);
      if (predict && low != high) begin
        state.open_snapshot = save(job);
        state.floor_open = 1;
        state.open_g = g;
        state.open_cause = cause;
        state.open_rank = rank;
        state.open_t = t;
        state.open_seq = order;
        rollback_to(job, low, cause, rank, t, order, predict, g);
        state.expected[$].alt_psn = high;
      end else begin
        rollback_to(job, low, cause, rank, t, order, predict, g);
      end
    endfunction

    function void rollback_to(int job, int new_floor, int cause, int rank, longint t, int order,
                              bit predict, int timed_out = -1);
      are_job_state state = jobs[job];
      are_job_config config_now = state.config_now;
      int window = config_now.window();
      int last = state.oldest + window - 1;
      are_retry timer = new();

      while (state.rollback_times.size() > 0 &&
             state.rollback_times[0] < t - WALK_PASS_CYCLES - 64)
        void'(state.rollback_times.pop_front());
      // A budget that may be spent would make a gap or busy raise no rollback.
      // A timeout would only wait, which the model does not need to know.
      if (predict && state.rollback_times.size() >= ROLLBACK_BUDGET)
        stimulus_error($sformatf("%s job %0d: rollback budget of %0d per walk pass reached at cycle %0d",
                                 name, job, ROLLBACK_BUDGET, t));
      state.rollback_times.push_back(t);
      state.last_rollback = t;

      // A floor that rises presumes every rank rebased, each at the old floor.
      if (new_floor > state.floor)
        for (int r = config_now.rank_base; r < config_now.rank_base + config_now.fanin; r++)
          if (rank_r[r] != state.epoch) begin
            rank_x[r] = min_int(rank_x[r], state.floor);
            rank_r[r] = state.epoch;
          end

      state.epoch++;
      state.floor = new_floor;
      state.rolled = 1;

      for (int q = new_floor; q <= last && q < new_floor + window; q++) begin
        int s = config_now.slot_base + (q & (window - 1));
        if (slot_valid[s]) begin
          if (may_time_out(s, t + 8) && !(cause == CAUSE_TIMEOUT && slot_psn[s] == timed_out)) begin
            are_ghost ghost = new();
            ghost.psn = slot_psn[s];
            ghost.expiry = t + latency_tolerance + 64;
            state.ghosts.push_back(ghost);
          end
          clear_slot(s);
        end
      end

      if (predict) begin
        are_nack nack = new(job, state.epoch & 255, new_floor, rank, cause, t, order);
        state.expected.push_back(nack);
      end

      timer.epoch = state.epoch & 255;
      timer.floor = new_floor;
      timer.t_low = predict ? t : t - latency_tolerance;
      timer.t_high = predict ? t + 8 : t;
      timer.seen = !predict;
      state.retries.push_back(timer);
      if (!predict) retire_retries(job);
    endfunction

    // the NACK took the other floor: redo the rollback with it
    function void take_high_floor(int job, int high);
      are_job_state state = jobs[job];
      are_nack later[$] = state.expected;
      int epoch_before = state.open_snapshot.epoch;
      restore(job, state.open_snapshot);
      state.floor_open = 0;
      rollback_to(job, high, state.open_cause, state.open_rank, state.open_t, state.open_seq, 1);
      void'(state.expected.pop_back());
      state.expected = later;
      if (state.open_cause == CAUSE_GAP) begin
        rank_x[state.open_rank] = state.open_g;
        rank_r[state.open_rank] = epoch_before;
        rank_p[state.open_rank] = 1;
      end
    endfunction

    // drop-error for reasons that no race can change
    function bit fails_field_checks(are_contribution c);
      are_job_state state = jobs[c.job];
      are_job_config config_now = state.config_now;
      if (!config_now.enable || state.initializing) return 1;
      if (c.rank < config_now.rank_base || c.rank >= config_now.rank_base + config_now.fanin)
        return 1;
      return c.slot != config_now.slot_base + (c.psn & (config_now.window() - 1));
    endfunction

    // verdict of one four-beat contribution, with its state changes
    function bit [3:0] apply(are_contribution c, longint t, int order);
      are_job_state state = jobs[c.job];
      are_job_config config_now = state.config_now;
      int r = c.rank;
      int p = c.psn;
      int s = c.slot;
      int expected_psn;
      bit [3:0] code;

      if (fails_field_checks(c)) return DROP_ERROR;

      expected_psn = (rank_r[r] != state.epoch) ? min_int(rank_x[r], state.floor) : rank_x[r];

      if (c.epoch != state.epoch[7:0] && p >= state.floor) return DROP_STALE;

      if (p < expected_psn) return DROP_DUPLICATE;

      if (p > expected_psn) begin
        int epoch_before = state.epoch;
        if (!rank_p[r]) rollback(c.job, expected_psn, CAUSE_GAP, r, t, order, 1);
        rank_x[r] = expected_psn;
        rank_r[r] = epoch_before;
        rank_p[r] = 1;
        return DROP_GAP;
      end

      if (slot_valid[s] && slot_psn[s] != p) begin
        rollback(c.job, p, CAUSE_BUSY, r, t, order, 1);
        return DROP_BUSY;
      end

      if (!slot_valid[s]) begin
        if (config_now.fanin == 1) begin
          code = ACCEPT_SINGLE;
          state.oldest++;
          state.completions++;
        end else begin
          slot_valid[s] = 1;
          slot_psn[s] = p;
          slot_count[s] = 1;
          slot_job[s] = c.job;
          slot_start_low[s] = timebase.count_low((c.t_header >= 0) ? c.t_header : t);
          slot_start_high[s] = timebase.count_high(t + 8);
          slot_touch[s] = t;
          state.valid_slots[s] = 1;
          code = ACCEPT_FIRST;
        end
      end else begin
        slot_count[s]++;
        slot_touch[s] = t;
        if (slot_count[s] >= config_now.fanin) begin
          clear_slot(s);
          state.oldest++;
          state.completions++;
          code = ACCEPT_COMPLETE;
        end else begin
          code = ACCEPT_MERGE;
        end
      end

      rank_x[r] = p + 1;
      rank_r[r] = state.epoch;
      rank_p[r] = 0;

      if (p == state.floor && state.retries.size() > 0 && state.retries[$].t_disarm < 0)
        state.retries[$].t_disarm = t;
      return code;
    endfunction

    // a good contribution whose last beat was accepted at cycle t_last
    function are_expect ingest(are_contribution c, longint t_header, longint t_last,
                               bit back_to_back);
      are_expect x = new();
      are_job_state state = jobs[c.job];
      x.c = c;
      x.t_header = t_header;
      x.t_last = t_last;
      x.back_to_back = back_to_back;
      x.seq = seq++;
      if (state.directed) begin
        if (c.expect_code < 0)
          stimulus_error($sformatf("%s job %0d: directed contribution %s without a verdict", name,
                                   c.job, c.show()));
        x.code = c.expect_code[3:0];
        x.other_code = c.other_code;
        return x;
      end
      if (fails_field_checks(c)) begin
        x.code = DROP_ERROR;
        return x;
      end
      if (state.unresolved || state.floor_open) begin
        stimulus_error($sformatf("%s job %0d: contribution at cycle %0d while the job waits for %s",
                                 name, c.job, t_last, state.unresolved ?
                                 "an earlier verdict" : "the NACK that gives its floor"));
      end
      if (state.config_now.enable && !state.initializing && job_hazard(c.job, t_last + 8)) begin
        x.deferred = 1;
        state.unresolved = 1;
        state.pending = x;
        return x;
      end
      x.code = apply(c, t_last, x.seq);
      return x;
    endfunction

    function are_job_snapshot save(int job);
      are_job_state state = jobs[job];
      are_job_config config_now = state.config_now;
      are_job_snapshot snap = new();
      int ranks = config_now.fanin;
      int window = config_now.window();
      snap.epoch = state.epoch;
      snap.floor = state.floor;
      snap.oldest = state.oldest;
      snap.rolled = state.rolled;
      snap.completions = state.completions;
      snap.last_rollback = state.last_rollback;
      foreach (state.valid_slots[s]) snap.valid_slots[s] = state.valid_slots[s];
      foreach (state.retries[i]) snap.retries.push_back(state.retries[i].copy());
      foreach (state.ghosts[i]) snap.ghosts.push_back(state.ghosts[i]);
      foreach (state.expected[i]) snap.expected.push_back(state.expected[i]);
      foreach (state.rollback_times[i]) snap.rollback_times.push_back(state.rollback_times[i]);
      snap.rank_x = new[ranks];
      snap.rank_r = new[ranks];
      snap.rank_p = new[ranks];
      for (int i = 0; i < ranks; i++) begin
        snap.rank_x[i] = rank_x[config_now.rank_base + i];
        snap.rank_r[i] = rank_r[config_now.rank_base + i];
        snap.rank_p[i] = rank_p[config_now.rank_base + i];
      end
      snap.slot_valid = new[window];
      snap.slot_psn = new[window];
      snap.slot_count = new[window];
      snap.slot_job = new[window];
      snap.slot_start_low = new[window];
      snap.slot_start_high = new[window];
      snap.slot_touch = new[window];
      for (int i = 0; i < window; i++) begin
        int s = config_now.slot_base + i;
        snap.slot_valid[i] = slot_valid[s];
        snap.slot_psn[i] = slot_psn[s];
        snap.slot_count[i] = slot_count[s];
        snap.slot_job[i] = slot_job[s];
        snap.slot_start_low[i] = slot_start_low[s];
        snap.slot_start_high[i] = slot_start_high[s];
        snap.slot_touch[i] = slot_touch[s];
      end
      return snap;
    endfunction

    function void restore(int job, are_job_snapshot snap);
      are_job_state state = jobs[job];
      are_job_config config_now = state.config_now;
      state.epoch = snap.epoch;
      state.floor = snap.floor;
      state.oldest = snap.oldest;
      state.rolled = snap.rolled;
      state.completions = snap.completions;
      state.last_rollback = snap.last_rollback;
      state.floor_open = 0;
      state.valid_slots.delete();
      foreach (snap.valid_slots[s]) state.valid_slots[s] = snap.valid_slots[s];
      state.retries.delete();
      foreach (snap.retries[i]) state.retries.push_back(snap.retries[i].copy());
      state.ghosts = snap.ghosts;
      state.expected = snap.expected;
      state.rollback_times = snap.rollback_times;
      for (int i = 0; i < config_now.fanin; i++) begin
        rank_x[config_now.rank_base + i] = snap.rank_x[i];
        rank_r[config_now.rank_base + i] = snap.rank_r[i];
        rank_p[config_now.rank_base + i] = snap.rank_p[i];
      end
      for (int i = 0; i < config_now.window(); i++) begin
        int s = config_now.slot_base + i;
        slot_valid[s] = snap.slot_valid[i];
        slot_psn[s] = snap.slot_psn[i];
        slot_count[s] = snap.slot_count[i];
        slot_job[s] = snap.slot_job[i];
        slot_start_low[s] = snap.slot_start_low[i];
        slot_start_high[s] = snap.slot_start_high[i];
        slot_touch[s] = snap.slot_touch[i];
      end
    endfunction

    // PSNs of slots that may have timed out by cycle t
    function void timeout_candidates(int job, longint t, ref int candidates[$]);
      are_job_state state = jobs[job];
      candidates.delete();
      foreach (state.valid_slots[s])
        if (may_time_out(s, t)) candidates.push_back(slot_psn[s]);
      foreach (state.ghosts[i])
        if (state.ghosts[i].expiry >= t) candidates.push_back(state.ghosts[i].psn);
    endfunction

    // A contribution that raced a timeout is ordered by the verdict seen.
    function string resolve(are_expect x, bit [3:0] seen_code, longint t);
      int job = x.c.job;
      are_job_state state = jobs[job];
      are_job_snapshot snap = save(job);
      int candidates[$];
      bit [3:0] first_code;
      string errors = "";

      first_code = apply(x.c, x.t_last, x.seq);
      if (first_code != seen_code) begin
        bit found = 0;
        restore(job, snap);
        timeout_candidates(job, x.t_last + 8, candidates);
        foreach (candidates[i]) begin
          if (!found) begin
            bit [3:0] code;
            restore(job, snap);
            rollback(job, candidates[i], CAUSE_TIMEOUT, 0, x.t_last, x.seq, 1);
            code = apply(x.c, x.t_last, x.seq);
            if (code == seen_code) begin
              found = 1;
              if (seen_code == DROP_STALE) other_timeout(job, snap, candidates, i, x);
            end
          end
        end
        if (!found) begin
          restore(job, snap);
          void'(apply(x.c, x.t_last, x.seq));
          errors = $sformatf("%s verdict %s for %s, expected %s (or one after a timeout)",
                             name, verdict_name(seen_code), x.c.show(), verdict_name(first_code));
        end
      end
      x.code = seen_code;
      state.unresolved = 0;
      state.pending = null;
      while (state.buffered.size() > 0) begin
        are_nack nack = state.buffered.pop_front();
        string text = process_nack(nack, 0);
        if (text != "") errors = {errors, (errors == "") ? "" : "; ", text};
      end
      return errors;
    endfunction

    // Another slot that had timed out as well may have been the one: its floor
    // is kept as the alternative until the NACK shows which it was. The
    // contribution is stale either way, so only the rollback is redone.
    function void other_timeout(int job, are_job_snapshot snap, int candidates[$], int chosen,
                                are_expect x);
      are_job_state state = jobs[job];
      int chosen_floor = state.floor;
      int low;
      int high;
      if (state.floor_open) return;
      foreach (candidates[i]) begin
        if (i != chosen) begin
          are_job_snapshot now = save(job);
          restore(job, snap);
          floor_options(job, candidates[i], x.t_last, low, high);
          restore(job, now);
          if (low != chosen_floor && state.expected.size() > 0) begin
            state.open_snapshot = snap;
            state.floor_open = 1;
            state.open_g = low;
            state.open_cause = CAUSE_TIMEOUT;
            state.open_rank = 0;
            state.open_t = x.t_last;
            state.open_seq = x.seq;
            foreach (state.expected[k])
              if (state.expected[k].cause == CAUSE_TIMEOUT && state.expected[k].seq == x.seq)
                state.expected[k].alt_psn = low;
            return;
          end
        end
      end
    endfunction

    // drop retry timers older than the one whose NACK was seen last
    function void retire_retries(int job);
      are_job_state state = jobs[job];
      int last_seen = -1;
      foreach (state.retries[i])
        if (state.retries[i].seen) last_seen = i;
      for (int i = 0; i < last_seen; i++) void'(state.retries.pop_front());
    endfunction

    // a NACK as it left the slice (first flit at cycle t)
    function string nack_seen(int job, int epoch, int psn, int rank, int cause, longint t);
      are_nack nack = new(job, epoch, psn, rank, cause);
      nack.t_seen = t;
      last_sweep = -1;
      if (job < 0 || job >= JOBS) return $sformatf("%s NACK for job %0d", name, job);
      if (jobs[job].directed) begin
        directed_nacks.push_back(nack);
        return "";
      end
      if (jobs[job].unresolved) begin
        jobs[job].buffered.push_back(nack);
        return "";
      end
      return process_nack(nack, 1);
    endfunction

    function string process_nack(are_nack nack, bit live);
      are_job_state state = jobs[nack.job];
      are_job_config config_now = state.config_now;
      longint t = nack.t_seen;

      if (state.expected.size() > 0 && nack.cause != CAUSE_RETRY) begin
        are_nack head = state.expected[0];
        if (head.alt_psn >= 0 && head.same_but_floor(nack) && nack.psn == head.alt_psn) begin
          void'(state.expected.pop_front());
          take_high_floor(nack.job, head.alt_psn);
          head.psn = head.alt_psn;
        end else if (!head.same(nack)) begin
          return $sformatf("%s NACK %s at cycle %0d, expected %s%s", name, nack.show(), t,
                           head.show(), head.alt_psn >= 0 ?
                           $sformatf(" or psn %0d", head.alt_psn) : "");
        end else begin
          void'(state.expected.pop_front());
        end
        if (head.alt_psn >= 0) state.floor_open = 0;
        if (live) begin
          foreach (jobs[k])
            if (k != nack.job && !jobs[k].unresolved && jobs[k].expected.size() > 0 &&
                jobs[k].expected[0].seq < head.seq)
              return $sformatf("%s NACK %s at cycle %0d overtook %s", name, nack.show(), t,
                               jobs[k].expected[0].show());
        end
        if (head.cause != CAUSE_TIMEOUT) last_sweep = t - head.t_cause;
        foreach (state.retries[i])
          if (!state.retries[i].seen && state.retries[i].epoch == head.epoch &&
              state.retries[i].floor == head.psn) begin
            state.retries[i].seen = 1;
            break;
          end
        retire_retries(nack.job);
        return "";
      end

      if (nack.cause == CAUSE_GAP || nack.cause == CAUSE_BUSY)
        return $sformatf("%s unexpected NACK %s at cycle %0d", name, nack.show(), t);

      if (nack.rank != 0)
        return $sformatf("%s NACK %s at cycle %0d carries a rank", name, nack.show(), t);

      if (nack.cause == CAUSE_TIMEOUT) begin
        int candidates[$];
        if (!config_now.enable || state.initializing)
          return $sformatf("%s timeout NACK %s at cycle %0d for a job being written or disabled",
                           name, nack.show(), t);
        timeout_candidates(nack.job, t, candidates);
        foreach (candidates[i]) begin
          int low;
          int high;
          floor_options(nack.job, candidates[i], t, low, high);
          if ((nack.psn == low || nack.psn == high) &&
              ((state.epoch + 1) & 255) == nack.epoch) begin
            rollback_to(nack.job, nack.psn, CAUSE_TIMEOUT, 0, t, -1, 0, candidates[i]);
            return "";
          end
        end
        begin
          string slots_text = "";
          foreach (state.valid_slots[s])
            slots_text = {slots_text, $sformatf(" [slot %0d psn %0d started at tick %0d..%0d, cycle %0d]",
                                                s, slot_psn[s], slot_start_low[s],
                                                slot_start_high[s], slot_touch[s])};
          return $sformatf("%s timeout NACK %s at cycle %0d: no slot of the job can have timed out to give it (E %0d, F %0d, L %0d, timeout %0d ticks, tick count now %0d..%0d, %0d candidates)%s",
                           name, nack.show(), t, state.epoch & 255, state.floor, state.oldest,
                           config_now.timeout, timebase.count_low(t), timebase.count_high(t),
                           candidates.size(), slots_text);
        end
      end

      // retry
      begin
        are_retry timer = null;
        int timer_index = -1;
        foreach (state.retries[i])
          if (state.retries[i].seen) begin
            timer = state.retries[i];
            timer_index = i;
          end
        if (timer == null)
          return $sformatf("%s retry NACK %s at cycle %0d with no rollback before it", name,
                           nack.show(), t);
        if (timer.epoch != nack.epoch || timer.floor != nack.psn)
          return $sformatf("%s retry NACK %s at cycle %0d, expected epoch %0d psn %0d", name,
                           nack.show(), t, timer.epoch, timer.floor);
        if (timer.t_disarm >= 0 && t - timer.t_disarm > latency_tolerance + 16)
          return $sformatf("%s retry NACK %s at cycle %0d after PSN %0d was accepted at cycle %0d",
                           name, nack.show(), t, timer.floor, timer.t_disarm);
        if (timer_index + 1 < state.retries.size() &&
            t - state.retries[timer_index + 1].t_low > latency_tolerance + 16)
          return $sformatf("%s retry NACK %s at cycle %0d after a later rollback at cycle %0d",
                           name, nack.show(), t, state.retries[timer_index + 1].t_low);
        if (timebase.count_high(t) - timebase.count_low(timer.t_low) < config_now.timeout)
          return $sformatf("%s retry NACK %s at cycle %0d is early: at most %0d ticks since cycle %0d, timeout %0d",
                           name, nack.show(), t,
                           timebase.count_high(t) - timebase.count_low(timer.t_low),
                           timer.t_low, config_now.timeout);
        timer.t_low = t - latency_tolerance;
        timer.t_high = t;
        return "";
      end
    endfunction

    // timeouts and retries that should have come by cycle t
    // A timeout found while a rollback of any job is in flight is dropped for
    // that pass, so the bound allows four passes: a drop needs a rollback at
    // the very cycle of the re-check, which four passes running do not meet.
    function string check_overdue(longint t, bit strict);
      int slack = 4 * (2 * timebase.period + SCRUB_CYCLES) + latency_tolerance + 64;
      if (!timebase.running) return "";
      foreach (jobs[j]) begin
        are_job_state state = jobs[j];
        are_job_config config_now = state.config_now;
        if (!config_now.enable || state.initializing || state.unresolved || state.directed) continue;
        if (state.rollback_times.size() > ROLLBACK_BUDGET / 2) continue;
        foreach (state.valid_slots[s]) begin
          longint due = timebase.time_of_count(slot_start_high[s] + config_now.timeout);
          if (due >= 0) begin
            if (slot_touch[s] > due) due = slot_touch[s];
            if (t > due + slack)
              return $sformatf("%s job %0d: slot %0d (psn %0d) reached its timeout by cycle %0d and gave no timeout NACK by cycle %0d",
                               name, j, s, slot_psn[s], due, t);
          end
        end
        if (strict && state.retries.size() > 0) begin
          are_retry timer = state.retries[$];
          if (timer.t_disarm < 0 && timer.seen) begin
            int counted = timebase.count_high(timer.t_high);
            longint due = timebase.time_of_count(counted + config_now.timeout + 1);
            if (due >= 0 && t > due + latency_tolerance + 64)
              return $sformatf("%s job %0d: no retry NACK for epoch %0d psn %0d by cycle %0d (timer from cycle %0d)",
                               name, j, timer.epoch, timer.floor, t, timer.t_high);
          end
        end
      end
      return "";
    endfunction
  endclass

  // Senders, ingress driver and egress scoreboard of one slice
  class are_slice_agent;
    string name;
    are_slice_model model;
    are_timebase timebase;

    // traffic knobs, per mille of contributions
    bit random_traffic;
    bit trace;
    int loss_permille;
    int replay_permille;
    int error_permille;
    int overrun_permille;
    int pause_permille;
    int wrong_length_permille;
    int bubble_permille;
    int idle_permille;
    int bubble_max = 3;
    int pause_min = 600;
    int pause_max = 1500;
    int freeze_margin = 48;
    int filler_job = -1;
    int out_ready_permille = 1000;
    int ready_burst_max = 1;

    // senders
    bit job_active[JOBS];
    longint pause_until[JOBS];
    bit react[JOBS];
    int send_next[RANKS];
    int send_epoch[RANKS];
    are_contribution history[JOBS][$];
    are_contribution plan[$];
    int nack_epoch[JOBS];
    int nack_psn[JOBS];
    int nacks_seen[JOBS];
    int causes_seen[4];

    // ingress driver
    bit [511:0] beat_data[$];
    bit beat_last[$];
    int beat_gap[$];
    are_contribution beat_owner[$];
    int beat_index[$];
    int gap_left;
    bit drive_valid;
    bit [511:0] drive_data;
    bit drive_last;
    bit ready_before;
    are_contribution current;
    longint t_header;
    longint t_previous;
    bit back_to_back;
    are_contribution hold_owner;
    int hold_from = 1;

    // egress scoreboard
    are_expect expect_queue[$];
    int egress_beat;
    bit [3:0] egress_code;
    bit sample_valid;
    bit sample_first;
    bit sample_last;
    bit [511:0] sample_data;
    bit [18:0] sample_verdict;
    bit out_ready_drive;
    int ready_run;
    longint last_ready_low = -1;

    // results
    longint window_start = -1;
    longint window_end = -1;
    longint window_beats;
    longint first_accept = -1;
    int latency_max = -1;
    int latency_count;
    bit latency_exact;
    longint sweep_max = -1;
    int good_count;
    int wrong_length_count;
    int verdicts_seen[16];
    int job_verdicts[JOBS][16];
    string errors[$];

    function new(string name, are_slice_model model, are_timebase timebase);
      this.name = name;
      this.model = model;
      this.timebase = timebase;
      foreach (react[j]) react[j] = 1;
    endfunction

    function void error(string text);
      errors.push_back(text);
    endfunction

    // the slice was reset: all in flight is lost
    function void reset_all();
      model.reset();
      beat_data.delete();
      beat_last.delete();
      beat_gap.delete();
      beat_owner.delete();
      beat_index.delete();
      gap_left = 0;
      drive_valid = 0;
      current = null;
      expect_queue.delete();
      egress_beat = 0;
      sample_valid = 0;
      first_accept = -1;
      ready_before = 0;
      foreach (job_active[j]) begin
        job_active[j] = 0;
        pause_until[j] = 0;
        history[j].delete();
        nack_epoch[j] = 0;
        nack_psn[j] = 0;
      end
      foreach (send_next[r]) begin
        send_next[r] = 0;
        send_epoch[r] = 0;
      end
    endfunction

    // senders of a job after its entry was written
    function void start_job(int job, bit active);
      are_job_config config_now = model.jobs[job].config_now;
      for (int r = config_now.rank_base; r < config_now.rank_base + config_now.fanin && r < RANKS;
           r++) begin
        send_next[r] = 0;
        send_epoch[r] = 0;
      end
      history[job].delete();
      nack_epoch[job] = 0;
      nack_psn[job] = 0;
      job_active[job] = active;
      pause_until[job] = 0;
    endfunction

    function int slot_of(int job, int psn);
      are_job_config config_now = model.jobs[job].config_now;
      return config_now.slot_base + (psn & (config_now.window() - 1));
    endfunction

    function are_contribution make(int job, int epoch, int rank, int psn, int length = 4);
      are_contribution c = new(job, epoch, rank, psn, slot_of(job, psn), length);
      return c;
    endfunction

    // directed contribution with the sender's own epoch
    function void send(int job, int rank, int psn);
      plan.push_back(make(job, send_epoch[rank], rank, psn));
    endfunction

    function void send_epoch_of(int job, int epoch, int rank, int psn);
      plan.push_back(make(job, epoch, rank, psn));
    endfunction

    // drop-error traffic: a disabled job, or a rank outside the job's range
    function are_contribution filler();
      are_contribution c;
      are_job_config config_now;
      int rank = $urandom_range(0, 255);
      if (filler_job < 0) return null;
      config_now = model.jobs[filler_job].config_now;
      if (config_now.enable)
        while (rank >= config_now.rank_base && rank < config_now.rank_base + config_now.fanin)
          rank = $urandom_range(0, 255);
      c = new(filler_job, $urandom_range(0, 255), rank, $urandom_range(0, 4095),
              $urandom_range(0, 1023));
      return c;
    endfunction

    function bit job_ready(int job, longint t);
      are_job_state state = model.jobs[job];
      if (!job_active[job] || !state.config_now.enable) return 0;
      if (t < pause_until[job]) return 0;
      return !model.job_busy(job, t, freeze_margin);
    endfunction

    function are_contribution generate_random(longint t);
      int jobs_ready[$];
      int job;
      int dice;
      are_job_config config_now;
      int limit;
      int ranks_ready[$];
      int r;
      int p;
      are_contribution c;

      for (int j = 0; j < JOBS; j++)
        if (job_ready(j, t)) jobs_ready.push_back(j);
      if (jobs_ready.size() == 0) return filler();
      job = jobs_ready[$urandom_range(0, jobs_ready.size() - 1)];
      config_now = model.jobs[job].config_now;

      dice = $urandom_range(0, 999);
      if (dice < error_permille) begin
        if ($urandom_range(0, 1) == 0 && config_now.rank_base + config_now.fanin < RANKS)
          c = new(job, send_epoch[config_now.rank_base], config_now.rank_base + config_now.fanin,
                  0, slot_of(job, 0));
        else
          c = new(job, send_epoch[config_now.rank_base], config_now.rank_base, 1,
                  slot_of(job, 1) ^ 11'h400);
        return c;
      end
      dice -= error_permille;
      if (dice < replay_permille && history[job].size() > 0)
        return history[job][$urandom_range(0, history[job].size() - 1)].replay();

      limit = model.jobs[job].oldest + config_now.window();
      if ($urandom_range(0, 999) < overrun_permille) limit += $urandom_range(1, config_now.window());
      for (int i = 0; i < config_now.fanin; i++)
        if (send_next[config_now.rank_base + i] < limit)
          ranks_ready.push_back(config_now.rank_base + i);
      if (ranks_ready.size() == 0) return filler();
      r = ranks_ready[$urandom_range(0, ranks_ready.size() - 1)];

      if ($urandom_range(0, 999) < loss_permille) begin
        send_next[r]++;
        if (send_next[r] >= limit) return filler();
      end
      p = send_next[r];
      c = make(job, send_epoch[r], r, p);

      if ($urandom_range(0, 999) < wrong_length_permille) begin
        int lengths[5] = '{1, 2, 3, 5, 6};
        are_contribution wrong = make(job, send_epoch[r], r, p, lengths[$urandom_range(0, 4)]);
        return wrong;
      end

      send_next[r]++;
      history[job].push_back(c);
      if (history[job].size() > 8) void'(history[job].pop_front());
      if ($urandom_range(0, 999) < pause_permille)
        pause_until[job] = t + $urandom_range(pause_min, pause_max);
      return c;
    endfunction

    function void queue_beats(are_contribution c);
      for (int i = 0; i < c.length; i++) begin
        int gap = 0;
        if (i == 0 && $urandom_range(0, 999) < idle_permille) gap = $urandom_range(1, bubble_max);
        if (i > 0 && $urandom_range(0, 999) < bubble_permille) gap = $urandom_range(1, bubble_max);
        beat_data.push_back(c.beats[i]);
        beat_last.push_back(i == c.length - 1);
        beat_gap.push_back(gap);
        beat_owner.push_back(c);
        beat_index.push_back(i);
      end
    endfunction

    // the contribution whose last beat was accepted last
    are_expect last_expect;

    function bit ingress_idle();
      return beat_data.size() == 0 && !drive_valid && plan.size() == 0;
    endfunction

    // Call once a cycle after the edge at cycle t, with in_ready as it is now.
    // A beat moved at that edge when valid and ready were both high before it.
    function void ingress_cycle(longint t, bit ready_now, bit reset_edge);
      if (reset_edge) begin
        ready_before = 0;
        return;
      end
      if (drive_valid && ready_before) accept_beat(t);
      ready_before = ready_now;
      if (drive_valid) return;
      if (gap_left > 0) begin
        gap_left--;
        return;
      end
      // a planned contribution waits while its job waits for a verdict or a NACK
      if (beat_data.size() == 0) begin
        are_contribution c = null;
        if (plan.size() > 0 && !model.jobs[plan[0].job].unresolved &&
            !model.jobs[plan[0].job].floor_open)
          c = plan.pop_front();
        else if (random_traffic)
          c = generate_random(t);
        if (c != null) queue_beats(c);
      end
      if (beat_data.size() == 0) return;
      if (hold_owner != null && beat_owner[0] == hold_owner && beat_index[0] >= hold_from) return;
      if (beat_gap[0] > 0) begin
        gap_left = beat_gap[0] - 1;
        beat_gap[0] = 0;
        return;
      end
      drive_valid = 1;
      drive_data = beat_data[0];
      drive_last = beat_last[0];
    endfunction

    function void accept_beat(longint t);
      are_contribution owner = beat_owner[0];
      int index = beat_index[0];
      bit last = beat_last[0];
      void'(beat_data.pop_front());
      void'(beat_last.pop_front());
      void'(beat_gap.pop_front());
      void'(beat_owner.pop_front());
      void'(beat_index.pop_front());
      drive_valid = 0;
      if (first_accept < 0) first_accept = t;
      if (t >= window_start && t < window_end) window_beats++;
      if (index == 0) begin
        current = owner;
        t_header = t;
        owner.t_header = t;
        back_to_back = 1;
      end else if (t != t_previous + 1) begin
        back_to_back = 0;
      end
      t_previous = t;
      if (last) begin
        if (owner.length == 4) begin
          are_expect x = model.ingest(owner, t_header, t, back_to_back);
          expect_queue.push_back(x);
          last_expect = x;
          if (trace)
            $display("%0d %s in  %s -> %s%s (E %0d F %0d L %0d)", t, name, owner.show(),
                     x.deferred ? "deferred" : verdict_name(x.code), "",
                     model.jobs[owner.job].epoch, model.jobs[owner.job].floor,
                     model.jobs[owner.job].oldest);
          good_count++;
        end else begin
          wrong_length_count++;
        end
        current = null;
      end
    endfunction

    function bit choose_out_ready(longint t);
      if (ready_run > 0) begin
        ready_run--;
      end else begin
        out_ready_drive = ($urandom_range(0, 999) < out_ready_permille);
        ready_run = $urandom_range(0, ready_burst_max - 1);
      end
      if (!out_ready_drive) last_ready_low = t + 1;
      return out_ready_drive;
    endfunction

    // Call once a cycle after the edge at cycle t with the egress outputs as
    // they are now and the out_ready that was applied at that edge.
    function void egress_cycle(longint t, bit valid, bit first, bit last, bit [511:0] data,
                               bit [18:0] verdict, bit ready_at_edge, bit reset_edge);
      if (reset_edge) begin
        sample_valid = 0;
        return;
      end
      if (sample_valid && ready_at_edge) begin
        take_beat(t);
      end else if (sample_valid) begin
        if (!valid || first != sample_first || last != sample_last || data != sample_data ||
            verdict != sample_verdict)
          error($sformatf("%s egress beat changed at cycle %0d while out_ready was low", name, t));
      end
      sample_valid = valid;
      sample_first = first;
      sample_last = last;
      sample_data = data;
      sample_verdict = verdict;
    endfunction

    function void take_beat(longint t);
      are_expect x;
      bit [3:0] code = sample_verdict[3:0];
      if (expect_queue.size() == 0) begin
        error($sformatf("%s unexpected egress beat at cycle %0d (verdict %s job %0d slot %0d)",
                        name, t, verdict_name(code), sample_verdict[7:4], sample_verdict[18:8]));
        return;
      end
      x = expect_queue[0];
      if (sample_first != (egress_beat == 0) || sample_last != (egress_beat == 2))
        error($sformatf("%s egress beat %0d of %s at cycle %0d has first %0d last %0d", name,
                        egress_beat + 1, x.c.show(), t, sample_first, sample_last));
      if (sample_verdict[7:4] != x.c.job || sample_verdict[18:8] != x.c.slot)
        error($sformatf("%s egress beat %0d at cycle %0d carries job %0d slot %0d, expected %s",
                        name, egress_beat + 1, t, sample_verdict[7:4], sample_verdict[18:8],
                        x.c.show()));
      if (sample_data != x.c.beats[egress_beat + 1])
        error($sformatf("%s egress beat %0d of %s at cycle %0d carries the wrong payload (%h, expected %h)",
                        name, egress_beat + 1, x.c.show(), t, sample_data[63:0],
                        x.c.beats[egress_beat + 1][63:0]));
      if (egress_beat == 0) begin
        int latency = t - x.t_header;
        if (x.deferred) begin
          string text = model.resolve(x, code, t);
          if (text != "") error($sformatf("cycle %0d: %s", t, text));
        end else if (code != x.code && code != x.other_code) begin
          error($sformatf("%s verdict %s at cycle %0d for %s (header at cycle %0d), expected %s%s",
                          name, verdict_name(code), t, x.c.show(), x.t_header,
                          verdict_name(x.code), (x.other_code >= 0) ?
                          {" or ", verdict_name(x.other_code[3:0])} : ""));
        end
        egress_code = code;
        verdicts_seen[code]++;
        job_verdicts[x.c.job][code]++;
        if (x.back_to_back && last_ready_low < x.t_header) begin
          latency_count++;
          if (latency > latency_max) latency_max = latency;
          if (latency_exact && latency != 7)
            error($sformatf("%s latency %0d cycles for %s (header at cycle %0d), expected 7", name,
                            latency, x.c.show(), x.t_header));
        end
      end else if (code != egress_code) begin
        error($sformatf("%s verdict changed on egress beat %0d of %s at cycle %0d", name,
                        egress_beat + 1, x.c.show(), t));
      end
      egress_beat++;
      if (egress_beat == 3) begin
        egress_beat = 0;
        void'(expect_queue.pop_front());
      end
    endfunction

    // a NACK at the port; senders go back unless this job's NACKs are lost
    function void nack(int job, int epoch, int psn, int rank, int cause, longint t);
      string text;
      if (trace)
        $display("%0d %s NACK job %0d epoch %0d psn %0d rank %0d %s", t, name, job, epoch, psn,
                 rank, cause_name(cause));
      text = model.nack_seen(job, epoch, psn, rank, cause, t);
      if (text != "") error(text);
      if (model.last_sweep > sweep_max) sweep_max = model.last_sweep;
      if (job < 0 || job >= JOBS) return;
      nacks_seen[job]++;
      causes_seen[cause & 3]++;
      nack_epoch[job] = epoch;
      nack_psn[job] = psn;
      if (react[job] && !model.jobs[job].initializing) begin
        are_job_config config_now = model.jobs[job].config_now;
        for (int r = config_now.rank_base; r < config_now.rank_base + config_now.fanin && r < RANKS;
             r++) begin
          if (send_next[r] > psn) send_next[r] = psn;
          send_epoch[r] = epoch;
        end
      end
    endfunction

    // nothing but filler left in flight
    function bit settled();
      if (plan.size() > 0 || model.outstanding_nacks() > 0 || model.any_unresolved()) return 0;
      if (current != null && current.job != filler_job) return 0;
      foreach (beat_owner[i])
        if (beat_owner[i].job != filler_job) return 0;
      foreach (expect_queue[i])
        if (expect_queue[i].c.job != filler_job) return 0;
      return 1;
    endfunction

    // nothing of one job left in flight
    function bit job_settled(int job);
      are_job_state state = model.jobs[job];
      if (state.expected.size() > 0 || state.buffered.size() > 0 || state.unresolved ||
          state.floor_open)
        return 0;
      if (current != null && current.job == job) return 0;
      foreach (plan[i])
        if (plan[i].job == job) return 0;
      foreach (beat_owner[i])
        if (beat_owner[i].job == job) return 0;
      foreach (expect_queue[i])
        if (expect_queue[i].c.job == job) return 0;
      return 1;
    endfunction

    function bit drained();
      return ingress_idle() && expect_queue.size() == 0 && current == null &&
             model.outstanding_nacks() == 0 && !model.any_unresolved();
    endfunction

    function void collect_errors(ref string sink[$]);
      foreach (model.stimulus_errors[i])
        sink.push_back({"stimulus: ", model.stimulus_errors[i]});
      model.stimulus_errors.delete();
      foreach (errors[i]) sink.push_back(errors[i]);
      errors.delete();
    endfunction

    function real ingress_gbps(real period_ns);
      if (window_end <= window_start) return 0.0;
      return real'(window_beats) * 512.0 / (real'(window_end - window_start) * period_ns);
    endfunction

    function string summary();
      return $sformatf("%s: %0d good, %0d wrong length, first %0d merge %0d complete %0d single %0d duplicate %0d stale %0d gap %0d busy %0d error %0d, NACKs gap %0d busy %0d timeout %0d retry %0d",
                       name, good_count, wrong_length_count, verdicts_seen[0], verdicts_seen[1],
                       verdicts_seen[2], verdicts_seen[3], verdicts_seen[8], verdicts_seen[9],
                       verdicts_seen[10], verdicts_seen[11], verdicts_seen[12], causes_seen[0],
                       causes_seen[1], causes_seen[2], causes_seen[3]);
    endfunction
  endclass

endpackage
