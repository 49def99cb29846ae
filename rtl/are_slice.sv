// Aggregation reliability engine slice.
// A contribution's header is parsed and checked while the rank table and its slot
// bank are read, the rank compare and the slot merge follow in the next two cycles,
// and both tables are written when the beat with in_last has been accepted. The
// payload waits in the staging buffer and leaves with its verdict from a three-beat
// egress queue. Gaps, busy slots and timeouts roll the job back through the rollback
// unit, which clears the slot range and sends the NACK over the slice link.
module are_slice
  import are_pkg::*;
#(
  parameter int SLOTS = SLOTS_PER_SLICE
) (
  input logic clk,
  input logic rst_n,

  // ingress
  input logic in_valid,
  input logic [BEAT_W-1:0] in_data,
  input logic in_last,
  output logic in_ready,

  // egress
  output logic out_valid,
  output logic [BEAT_W-1:0] out_data,
  output logic out_first,
  output logic out_last,
  output logic [VERDICT_W-1:0] out_verdict,
  input logic out_ready,

  // slice link
  input logic jt_valid,
  input logic [JOB_W-1:0] jt_index,
  input logic [ENTRY_W-1:0] jt_entry,
  output logic jt_done,
  input logic tick,
  output logic nack_flit_valid,
  output logic [15:0] nack_flit,
  input logic nack_credit,

  // scan
  input logic scan_en,
  input logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // reset capture
  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // chains are stitched after placement
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = '0;

  // parser
  logic ready_allowed;
  logic jt_load;
  logic [JOB_W-1:0] jt_load_index;
  job_entry_t jt_load_entry;
  job_entry_t jt_old_entry;
  logic unused_entry_fields;
  job_entry_t job_table [JOBS];
  logic [JOBS-1:0] job_busy;
  logic [BEAT_W-1:0] beat_data;
  logic header_now;
  logic start_now;
  logic payload_now;
  logic end_now;
  logic bad_now;
  logic [JOB_W-1:0] header_job;
  logic [RANK_W-1:0] header_rank;
  logic [SLOT_INDEX_W-1:0] header_slot;
  logic [JOB_W-1:0] parsed_job;
  logic [EPOCH_W-1:0] parsed_epoch;
  logic [RANK_W-1:0] parsed_rank;
  logic [PSN_W-1:0] parsed_psn;
  logic [PSN_W-1:0] parsed_psn_next;
  logic [SLOT_W-1:0] parsed_slot;
  logic [FAN_IN_W-1:0] parsed_fan_in;
  logic parsed_single;
  logic parsed_fields_ok;

  are_parser #(
    .SLOTS(SLOTS)
  ) u_parser (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_last(in_last),
    .in_ready(in_ready),
    .ready_allowed(ready_allowed),
    .jt_valid(jt_valid),
    .jt_index(jt_index),
    .jt_entry(jt_entry),
    .jt_load(jt_load),
    .jt_load_index(jt_load_index),
    .jt_load_entry(jt_load_entry),
    .jt_old_entry(jt_old_entry),
    .job_table(job_table),
    .job_busy(job_busy),
    .beat_data(beat_data),
    .header_now(header_now),
    .start_now(start_now),
    .payload_now(payload_now),
    .end_now(end_now),
    .bad_now(bad_now),
    .header_job(header_job),
    .header_rank(header_rank),
    .header_slot(header_slot),
    .parsed_job(parsed_job),
    .parsed_epoch(parsed_epoch),
    .parsed_rank(parsed_rank),
    .parsed_psn(parsed_psn),
    .parsed_psn_next(parsed_psn_next),
    .parsed_slot(parsed_slot),
    .parsed_fan_in(parsed_fan_in),
    .parsed_single(parsed_single),
    .parsed_fields_ok(parsed_fields_ok)
  );

  // rank table
  logic active;
  logic rank_write;
  rank_word_t rank_write_word;
  rank_word_t rank_read;
  logic [EPOCH_W-1:0] job_epoch [JOBS];
  logic [PSN_W-1:0] job_floor [JOBS];
  logic [PSN_W-1:0] job_oldest [JOBS];
  logic rank_init_start;
  logic [RANK_W-1:0] rank_init_base;
  logic [FAN_IN_W-1:0] rank_init_count;
  logic rank_init_done;
  logic table_ready;
  logic pass_start;
  logic pass_end;

  are_rank_table u_rank_table (
    .clk(clk),
    .reset(reset),
    .start_now(start_now),
    .header_rank(header_rank),
    .end_now(end_now),
    .active_rank(parsed_rank),
    .rank_write(rank_write),
    .rank_write_word(rank_write_word),
    .rank_read(rank_read),
    .job_table(job_table),
    .job_busy(job_busy),
    .job_epoch(job_epoch),
    .job_floor(job_floor),
    .jt_load(jt_load),
    .jt_load_index(jt_load_index),
    .init_start(rank_init_start),
    .init_base(rank_init_base),
    .init_count(rank_init_count),
    .init_done(rank_init_done),
    .table_ready(table_ready),
    .pass_start(pass_start),
    .pass_end(pass_end)
  );

  // slot banks
  logic slot_write;
  slot_word_t slot_write_word;
  logic valid_write;
  logic valid_value;
  slot_word_t slot_read;
  logic slot_valid_read;
  logic clear_enable;
  logic [SLOT_INDEX_W-1:0] clear_base;
  logic [SLOT_INDEX_W-1:0] clear_mask;
  logic [SLOT_INDEX_W-1:0] clear_low;
  logic [SLOT_INDEX_W-1:0] clear_high;
  logic clear_wrap;
  logic scrub_allowed;
  logic scrub_rewind;
  logic [BANK_ROW_W-1:0] scrub_rewind_row;
  logic scrub_read;
  logic [BANK_ROW_W-1:0] scrub_read_row;
  logic [BANKS-1:0] scrub_read_valid;
  slot_word_t bank_read [BANKS];

  are_slot_banks #(
    .SLOTS(SLOTS)
  ) u_slot_banks (
    .clk(clk),
    .reset(reset),
    .start_now(start_now),
    .header_slot(header_slot),
    .end_now(end_now),
    .arrival_slot(parsed_slot[SLOT_INDEX_W-1:0]),
    .slot_write(slot_write),
    .slot_write_word(slot_write_word),
    .valid_write(valid_write),
    .valid_value(valid_value),
    .slot_read(slot_read),
    .slot_valid_read(slot_valid_read),
    .clear_enable(clear_enable),
    .clear_base(clear_base),
    .clear_mask(clear_mask),
    .clear_low(clear_low),
    .clear_high(clear_high),
    .clear_wrap(clear_wrap),
    .scrub_allowed(scrub_allowed),
    .scrub_rewind(scrub_rewind),
    .scrub_rewind_row(scrub_rewind_row),
    .scrub_read(scrub_read),
    .scrub_read_row(scrub_read_row),
    .scrub_read_valid(scrub_read_valid),
    .bank_read(bank_read)
  );

  // merge and commit
  logic update_valid;
  logic [JOB_W-1:0] update_job;
  logic [EPOCH_W-1:0] update_epoch;
  logic [PSN_W-1:0] update_floor;
  logic update_floor_is_psn;
  logic [PSN_W-1:0] update_psn;
  logic [SLICE_TIME_W-1:0] time_now;
  logic commit;
  logic [3:0] verdict_code;
  logic oldest_advance;
  logic [PSN_W-1:0] oldest_next;
  logic retry_stop;
  logic rollback_request;
  logic [PSN_W-1:0] rollback_psn;
  logic [1:0] rollback_cause;

  are_merge u_merge (
    .clk(clk),
    .reset(reset),
    .start_now(start_now),
    .end_now(end_now),
    .bad_now(bad_now),
    .header_job(header_job),
    .parsed_job(parsed_job),
    .parsed_epoch(parsed_epoch),
    .parsed_psn(parsed_psn),
    .parsed_psn_next(parsed_psn_next),
    .parsed_fan_in(parsed_fan_in),
    .parsed_single(parsed_single),
    .parsed_fields_ok(parsed_fields_ok),
    .job_epoch(job_epoch),
    .job_floor(job_floor),
    .job_oldest(job_oldest),
    .update_valid(update_valid),
    .update_job(update_job),
    .update_epoch(update_epoch),
    .update_floor(update_floor),
    .update_floor_is_psn(update_floor_is_psn),
    .update_psn(update_psn),
    .jt_load(jt_load),
    .jt_load_index(jt_load_index),
    .time_now(time_now),
    .rank_read(rank_read),
    .slot_read(slot_read),
    .slot_valid_read(slot_valid_read),
    .active(active),
    .commit(commit),
    .verdict_code(verdict_code),
    .rank_write(rank_write),
    .rank_write_word(rank_write_word),
    .slot_write(slot_write),
    .slot_write_word(slot_write_word),
    .valid_write(valid_write),
    .valid_value(valid_value),
    .oldest_advance(oldest_advance),
    .oldest_next(oldest_next),
    .retry_stop(retry_stop),
    .rollback_request(rollback_request),
    .rollback_psn(rollback_psn),
    .rollback_cause(rollback_cause)
  );

  // rollback controller
  logic arrival_pending;
  logic [JOBS-1:0] budget_left;
  logic timeout_request;
  logic [JOB_W-1:0] timeout_job;
  logic [PSN_W-1:0] timeout_psn;
  logic timeout_grant;
  logic other_room;
  logic rollback_activity;
  logic nack_room;

  assign arrival_pending = active || header_now;
  assign unused_entry_fields = ^{jt_load_entry.timeout, jt_load_entry.window, jt_load_entry.slot_base,
                                 jt_old_entry.timeout, jt_old_entry.slot_base[SLOT_W-1], jt_old_entry.rank_base,
                                 jt_old_entry.fan_in};

  are_rollback u_rollback (
    .clk(clk),
    .reset(reset),
    .tick(tick),
    .table_ready(table_ready),
    .job_table(job_table),
    .jt_load(jt_load),
    .jt_load_index(jt_load_index),
    .jt_new_enable(jt_load_entry.enable),
    .jt_new_rank_base(jt_load_entry.rank_base),
    .jt_new_fan_in(jt_load_entry.fan_in),
    .jt_old_enable(jt_old_entry.enable),
    .jt_old_base(jt_old_entry.slot_base[SLOT_INDEX_W-1:0]),
    .jt_old_window(jt_old_entry.window),
    .jt_done(jt_done),
    .job_busy(job_busy),
    .job_epoch(job_epoch),
    .job_floor(job_floor),
    .job_oldest(job_oldest),
    .update_valid(update_valid),
    .update_job(update_job),
    .update_epoch(update_epoch),
    .update_floor(update_floor),
    .update_floor_is_psn(update_floor_is_psn),
    .update_psn(update_psn),
    .time_now(time_now),
    .budget_left(budget_left),
    .arrival_pending(arrival_pending),
    .arrival_job(parsed_job),
    .arrival_rank(parsed_rank),
    .oldest_advance(oldest_advance),
    .oldest_next(oldest_next),
    .retry_stop(retry_stop),
    .rollback_request(rollback_request),
    .rollback_psn(rollback_psn),
    .rollback_cause(rollback_cause),
    .timeout_request(timeout_request),
    .timeout_job(timeout_job),
    .timeout_psn(timeout_psn),
    .timeout_grant(timeout_grant),
    .other_room(other_room),
    .rollback_activity(rollback_activity),
    .pass_start(pass_start),
    .pass_end(pass_end),
    .rank_init_start(rank_init_start),
    .rank_init_base(rank_init_base),
    .rank_init_count(rank_init_count),
    .rank_init_done(rank_init_done),
    .clear_enable(clear_enable),
    .clear_base(clear_base),
    .clear_mask(clear_mask),
    .clear_low(clear_low),
    .clear_high(clear_high),
    .clear_wrap(clear_wrap),
    .nack_room(nack_room),
    .nack_credit(nack_credit),
    .nack_flit_valid(nack_flit_valid),
    .nack_flit(nack_flit)
  );

  // timeout scrubber
  are_scrubber u_scrubber (
    .clk(clk),
    .reset(reset),
    .table_ready(table_ready),
    .scrub_read(scrub_read),
    .scrub_read_row(scrub_read_row),
    .scrub_read_valid(scrub_read_valid),
    .bank_read(bank_read),
    .scrub_allowed(scrub_allowed),
    .scrub_rewind(scrub_rewind),
    .scrub_rewind_row(scrub_rewind_row),
    .time_now(time_now),
    .job_table(job_table),
    .job_busy(job_busy),
    .budget_left(budget_left),
    .start_now(start_now),
    .header_slot(header_slot),
    .active(active),
    .arrival_slot(parsed_slot[SLOT_INDEX_W-1:0]),
    .rollback_activity(rollback_activity),
    .other_room(other_room),
    .timeout_request(timeout_request),
    .timeout_job(timeout_job),
    .timeout_psn(timeout_psn),
    .timeout_grant(timeout_grant)
  );

  // staging and egress
  logic [4:0] queue_count;

  are_stage_buffer u_stage_buffer (
    .clk(clk),
    .reset(reset),
    .header_now(header_now),
    .payload_now(payload_now),
    .bad_now(bad_now),
    .beat_data(beat_data),
    .commit(commit),
    .verdict({parsed_slot, parsed_job, verdict_code}),
    .queue_count(queue_count),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_first(out_first),
    .out_last(out_last),
    .out_verdict(out_verdict),
    .out_ready(out_ready)
  );

  // Ingress flow control. in_ready is a register, so a beat can still be accepted at
  // the edge that lowers it: leave room for that contribution and the next.
  logic [4:0] contributions_held;

  assign contributions_held = queue_count + 5'(arrival_pending);
  assign ready_allowed = !reset && table_ready && nack_room && (contributions_held <= 5'd14);

endmodule
