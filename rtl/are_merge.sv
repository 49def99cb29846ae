// Arrival pipeline from the rank compare to the commit of a contribution. The rank
// word is compared in the cycle after its read and the slot word merged in the next,
// and no table is written before the beat with in_last. Only one contribution is ever
// between its reads and its commit, so neither table needs a bypass. A rollback of the
// job that lands after the compare cancels the contribution at or above its floor, and
// otherwise the rank and slot verdict stands, with the rank written in the new epoch and
// rebased to the lowest floor of those rollbacks.
module are_merge
  import are_pkg::*;
(
  input logic clk,
  input logic reset,

  // framing
  input logic start_now,
  input logic end_now,
  input logic bad_now,
  input logic [JOB_W-1:0] header_job,

  // checked header
  input logic [JOB_W-1:0] parsed_job,
  input logic [EPOCH_W-1:0] parsed_epoch,
  input logic [PSN_W-1:0] parsed_psn,
  input logic [PSN_W-1:0] parsed_psn_next,
  input logic [FAN_IN_W-1:0] parsed_fan_in,
  input logic parsed_single,
  input logic parsed_fields_ok,

  // job state
  input logic [EPOCH_W-1:0] job_epoch [JOBS],
  input logic [PSN_W-1:0] job_floor [JOBS],
  input logic [PSN_W-1:0] job_oldest [JOBS],
  input logic update_valid,
  input logic [JOB_W-1:0] update_job,
  input logic [EPOCH_W-1:0] update_epoch,
  input logic [PSN_W-1:0] update_floor,
  input logic update_floor_is_psn,
  input logic [PSN_W-1:0] update_psn,
  input logic jt_load,
  input logic [JOB_W-1:0] jt_load_index,
  input logic [SLICE_TIME_W-1:0] time_now,

  // table reads
  input rank_word_t rank_read,
  input slot_word_t slot_read,
  input logic slot_valid_read,

  output logic active,

  // commit
  output logic commit,
  output logic [3:0] verdict_code,
  output logic rank_write,
  output rank_word_t rank_write_word,
  output logic slot_write,
  output slot_word_t slot_write_word,
  output logic valid_write,
  output logic valid_value,
  output logic oldest_advance,
  output logic [PSN_W-1:0] oldest_next,
  output logic retry_stop,
  output logic rollback_request,
  output logic [PSN_W-1:0] rollback_psn,
  output logic [1:0] rollback_cause
);

  // arrival context
  logic compare_now;
  logic merge_now;
  logic [EPOCH_W-1:0] current_epoch;
  logic [PSN_W-1:0] current_floor;
  logic [PSN_W-1:0] oldest;
  logic rolled_back;
  logic cancelled;
  logic [PSN_W-1:0] lowest_floor;
  logic job_rewritten;
  logic update_hits;
  logic cancel_on_update;
  logic floor_drops;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      compare_now <= 1'b0;
      merge_now <= 1'b0;
    end else begin
      compare_now <= start_now;
      merge_now <= compare_now;
      if (start_now) begin
        active <= 1'b1;
      end else if (end_now || bad_now) begin
        active <= 1'b0;
      end
    end
  end

  // The stale rule under the new floor, worked out as the rollback updates it. The
  // header came before the NACK of the new epoch could leave, so its epoch is older
  // whatever its value, and comparing it with the new epoch would alias. The new floor
  // is the request's PSN or the old floor, so both compares run ahead of that choice
  // and the commit only reads a register.
  assign update_hits = active && update_valid && update_job == parsed_job;
  assign cancel_on_update = update_floor_is_psn ? parsed_psn >= update_psn : parsed_psn >= current_floor;

  // A rollback that keeps the old floor cannot lower the lowest floor, which is never
  // above the current one, so only the request's PSN is compared.
  assign floor_drops = update_floor_is_psn && (update_psn < lowest_floor);

  // epoch and floor follow every rollback of the job
  always_ff @(posedge clk) begin
    if (start_now) begin
      if (update_valid && update_job == header_job) begin
        current_epoch <= update_epoch;
        current_floor <= update_floor;
      end else begin
        current_epoch <= job_epoch[header_job];
        current_floor <= job_floor[header_job];
      end
      oldest <= job_oldest[header_job];
      rolled_back <= 1'b0;
      cancelled <= 1'b0;
      job_rewritten <= 1'b0;
    end else if (active) begin
      if (update_hits) begin
        current_epoch <= update_epoch;
        current_floor <= update_floor;
        rolled_back <= 1'b1;
        // a cancel stays through later rollbacks, whatever their floor
        cancelled <= cancelled || cancel_on_update;
      end
      if (update_hits && (!rolled_back || floor_drops)) begin
        lowest_floor <= update_floor;
      end
      if (jt_load && jt_load_index == parsed_job) begin
        job_rewritten <= 1'b1;
      end
    end
  end

  // rank compare
  logic rebase;
  logic expected_below_floor;
  logic use_floor;
  logic [PSN_W-1:0] expected_rebased;
  logic psn_below_expected;
  logic psn_equal_expected;
  logic psn_below_floor;
  logic psn_equal_floor;

  assign rebase = (rank_read.epoch != current_epoch);
  assign expected_below_floor = (rank_read.expected < current_floor);
  assign use_floor = rebase && !expected_below_floor;
  assign psn_below_expected = (parsed_psn < rank_read.expected);
  assign psn_equal_expected = (parsed_psn == rank_read.expected);
  assign psn_below_floor = (parsed_psn < current_floor);
  assign psn_equal_floor = (parsed_psn == current_floor);
  assign expected_rebased = use_floor ? current_floor : rank_read.expected;

  logic compared_rank_valid;
  logic compared_pending;
  logic [PSN_W-1:0] compared_expected;
  logic compared_below;
  logic compared_equal;
  logic compared_stale;
  logic compared_at_floor;

  // used by the merge in the next cycle only
  always_ff @(posedge clk) begin
    compared_rank_valid <= rank_read.valid;
    compared_pending <= rank_read.pending;
    compared_expected <= expected_rebased;
    compared_below <= use_floor ? psn_below_floor : psn_below_expected;
    compared_equal <= use_floor ? psn_equal_floor : psn_equal_expected;
    compared_stale <= (parsed_epoch != current_epoch) && !psn_below_floor;
    compared_at_floor <= psn_equal_floor;
  end

  // slot merge
  logic checks_ok;
  logic slot_busy;
  logic [FAN_IN_W-1:0] count_next;
  logic slot_full;
  logic [3:0] merged_code;
  logic merged_rank_write;
  logic merged_slot_write;
  slot_word_t merged_slot_word;
  logic merged_valid_write;
  logic merged_valid_value;
  logic merged_advance;
  logic merged_accept;
  logic merged_request;
  logic [PSN_W-1:0] merged_request_psn;
  logic [1:0] merged_request_cause;

  assign checks_ok = parsed_fields_ok && compared_rank_valid;
  assign slot_busy = slot_valid_read && (slot_read.psn != parsed_psn);
  assign count_next = slot_read.count + 1'b1;
  assign slot_full = (count_next == parsed_fan_in);

  always_comb begin
    merged_code = VERDICT_DROP_ERROR;
    merged_rank_write = checks_ok;
    merged_slot_write = 1'b0;
    merged_slot_word = slot_read;
    merged_valid_write = 1'b0;
    merged_valid_value = 1'b0;
    merged_advance = 1'b0;
    merged_accept = 1'b0;
    merged_request = 1'b0;
    merged_request_psn = compared_expected;
    merged_request_cause = CAUSE_GAP;

    if (!checks_ok) begin
      merged_code = VERDICT_DROP_ERROR;
    end else if (compared_below) begin
      merged_code = VERDICT_DROP_DUPLICATE;
    end else if (!compared_equal) begin
      merged_code = VERDICT_DROP_GAP;
      merged_request = !compared_pending;
    end else if (slot_busy) begin
      merged_code = VERDICT_DROP_BUSY;
      merged_request = 1'b1;
      merged_request_psn = parsed_psn;
      merged_request_cause = CAUSE_BUSY;
    end else begin
      merged_accept = 1'b1;
      if (slot_valid_read) begin
        merged_slot_word.count = count_next;
        if (slot_full) begin
          merged_code = VERDICT_ACCEPT_COMPLETE;
          merged_valid_write = 1'b1;
          merged_advance = 1'b1;
        end else begin
          merged_code = VERDICT_ACCEPT_MERGE;
          merged_slot_write = 1'b1;
        end
      end else begin
        merged_slot_word.job = parsed_job;
        merged_slot_word.psn = parsed_psn;
        merged_slot_word.count = FAN_IN_W'(1);
        merged_slot_word.start = time_now;
        if (parsed_single) begin
          merged_code = VERDICT_ACCEPT_SINGLE;
          merged_advance = 1'b1;
        end else begin
          merged_code = VERDICT_ACCEPT_FIRST;
          merged_slot_write = 1'b1;
          merged_valid_write = 1'b1;
          merged_valid_value = 1'b1;
        end
      end
    end
  end

  logic [3:0] result_code;
  logic result_stale;
  logic result_rank_write;
  logic result_pending;
  logic [PSN_W-1:0] result_expected;
  logic result_slot_write;
  logic result_valid_write;
  logic result_advance;
  logic result_accept;
  logic result_at_floor;
  logic result_request;

  always_ff @(posedge clk) begin
    if (merge_now) begin
      result_code <= merged_code;
      result_stale <= compared_stale;
      result_rank_write <= merged_rank_write;
      result_pending <= compared_pending;
      result_expected <= compared_expected;
      result_slot_write <= merged_slot_write;
      slot_write_word <= merged_slot_word;
      result_valid_write <= merged_valid_write;
      valid_value <= merged_valid_value;
      result_advance <= merged_advance;
      oldest_next <= oldest + 1'b1;
      result_accept <= merged_accept;
      result_at_floor <= compared_at_floor;
      result_request <= merged_request;
      rollback_psn <= merged_request_psn;
      rollback_cause <= merged_request_cause;
    end
  end

  // commit on the last beat
  logic cancelled_now;
  logic rolled_back_now;
  logic stale;
  logic writes_ok;
  logic rank_ok;

  // A rollback of the job whose first stage is the commit cycle itself counts as one
  // that landed before the commit, because its clear comes after the compare.
  assign cancelled_now = cancelled || (update_hits && cancel_on_update);
  assign rolled_back_now = rolled_back || update_hits;

  // The compare judged the stale rule against the epoch and floor of its own cycle. Once
  // a rollback has landed since, the header counts as older whatever its epoch, so the
  // cancel alone decides, and a contribution below every new floor keeps the verdict of
  // its rank and slot compares.
  assign stale = cancelled_now || (result_stale && !rolled_back_now);
  assign commit = end_now && active;
  assign writes_ok = commit && !job_rewritten && !stale;
  assign rank_ok = commit && !job_rewritten && !cancelled_now;

  always_comb begin
    if (job_rewritten) begin
      verdict_code = VERDICT_DROP_ERROR;
    end else if (stale && result_code != VERDICT_DROP_ERROR) begin
      verdict_code = VERDICT_DROP_STALE;
    end else begin
      verdict_code = result_code;
    end
  end

  // The rank fields stay as read and rebased at the compare until the stale rule is
  // known. Each rollback that lands before the commit rebases the expected PSN again, as
  // the walk would have. Whether its floor lies below that PSN is decided as it lands,
  // from compares against both candidate floors, so the commit only selects registers. A
  // rollback in the compare cycle is compared in the merge cycle, when its floor is the
  // current one.
  logic [PSN_W-1:0] held_expected;
  logic floor_below_held;
  logic psn_below_held;
  logic update_below_held;
  logic rank_behind;
  logic result_gap;

  assign held_expected = merge_now ? compared_expected : result_expected;
  assign floor_below_held = (current_floor < held_expected);
  assign psn_below_held = (update_psn < held_expected);
  assign update_below_held = update_floor_is_psn ? psn_below_held : floor_below_held;

  always_ff @(posedge clk) begin
    if (start_now) begin
      rank_behind <= 1'b0;
    end else if (active && !compare_now) begin
      if ((merge_now && rolled_back && floor_below_held) || (update_hits && update_below_held)) begin
        rank_behind <= 1'b1;
      end
    end
  end

  assign result_gap = (result_code == VERDICT_DROP_GAP);

  // a rollback in the commit cycle, as the registers would hold it after that edge
  logic [EPOCH_W-1:0] epoch_now;
  logic rank_behind_now;
  logic [PSN_W-1:0] lowest_floor_now;

  assign epoch_now = update_hits ? update_epoch : current_epoch;
  assign rank_behind_now = rank_behind || (update_hits && update_below_held);
  assign lowest_floor_now = (update_hits && (!rolled_back || floor_drops)) ? update_floor : lowest_floor;

  always_comb begin
    rank_write_word.valid = 1'b1;
    rank_write_word.pending = result_pending;
    rank_write_word.epoch = epoch_now;
    rank_write_word.expected = result_expected;
    if (rank_behind_now) begin
      rank_write_word.expected = lowest_floor_now;
    end
    if (!stale && result_accept) begin
      rank_write_word.pending = 1'b0;
      rank_write_word.expected = parsed_psn_next;
    end else if (!stale && result_gap) begin
      rank_write_word.pending = 1'b1;
    end
  end

  assign rank_write = rank_ok && result_rank_write;
  assign slot_write = writes_ok && result_slot_write;
  assign valid_write = writes_ok && result_valid_write;
  assign oldest_advance = writes_ok && result_advance;
  assign retry_stop = writes_ok && result_accept && result_at_floor && !rolled_back_now;
  assign rollback_request = writes_ok && result_request;

  // The assertions hold once a reset has lasted four edges. From a random start, as in a
  // gate-level run of the chip, whose reset pipeline starts random too, the reset register
  // can stand for one edge before the top's logic is reset, and the state before a full
  // reset means nothing. Nothing but the assertions reads these, so synthesis removes them.
  logic [1:0] reset_edges;
  logic reset_seen;
  initial begin
    reset_edges = 2'd0;
    reset_seen = 1'b0;
  end
  always @(posedge clk) begin
    // An unknown reset, as at the first edge of a four-state run, restarts the count. In a
    // conditional operator it would leave the count unknown for good.
    if (reset) begin
      reset_edges <= reset_edges + 2'(reset_edges != 2'd3);
    end else begin
      reset_edges <= 2'd0;
    end
    if (reset && reset_edges == 2'd3) begin
      reset_seen <= 1'b1;
    end
  end

  end_without_merge : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) end_now |-> !compare_now && !merge_now);

endmodule
