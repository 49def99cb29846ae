// Fill of the slice's verdict and NACK queues under its ingress flow control,
// with the arrival in flight counted as in the slice (MUTANT = 0) or left out
// (MUTANT = 1). The parser, the queue and the rollback unit are the RTL's own.
// What the harness leaves free covers what the rest of the slice can drive:
// any pop of a non-empty verdict queue, a rollback request at any commit, and
// any timeout request, tick, credit, table_ready and job table write.
module room_harness
  import are_pkg::*;
#(
  parameter bit MUTANT = 1,
  parameter int VERDICT_LIMIT = 16,
  parameter int NACK_LIMIT = 8,
  parameter bit NACK_ROOM_USED = 1
) (
  input logic clk,
  input logic rst_n,
  input logic in_valid,
  input logic [BEAT_W-1:0] in_data,
  input logic in_last,
  input logic jt_valid,
  input logic [JOB_W-1:0] jt_index,
  input logic [ENTRY_W-1:0] jt_entry,
  input logic table_ready,
  input logic tick,
  input logic verdict_pop,
  input logic rollback_pick,
  input logic [PSN_W-1:0] rollback_psn,
  input logic [1:0] rollback_cause,
  input logic oldest_advance,
  input logic [PSN_W-1:0] oldest_next,
  input logic retry_stop,
  input logic timeout_request,
  input logic [JOB_W-1:0] timeout_job,
  input logic [PSN_W-1:0] timeout_psn,
  input logic pass_start,
  input logic pass_end,
  input logic rank_init_done,
  input logic nack_credit
);

  logic reset;
  always_ff @(posedge clk) reset <= !rst_n;

  logic in_ready, ready_allowed, jt_load;
  logic [JOB_W-1:0] jt_load_index;
  job_entry_t jt_load_entry, jt_old_entry;
  job_entry_t job_table [JOBS];
  logic [JOBS-1:0] job_busy;
  logic [BEAT_W-1:0] beat_data;
  logic header_now, start_now, payload_now, end_now, bad_now;
  logic [JOB_W-1:0] header_job, parsed_job;
  logic [RANK_W-1:0] header_rank, parsed_rank;
  logic [SLOT_INDEX_W-1:0] header_slot;
  logic [EPOCH_W-1:0] parsed_epoch;
  logic [PSN_W-1:0] parsed_psn, parsed_psn_next;
  logic [SLOT_W-1:0] parsed_slot;
  logic [FAN_IN_W-1:0] parsed_fan_in;
  logic parsed_single, parsed_fields_ok;

  are_parser u_parser (
    .clk, .reset, .scan_en(1'b0), .in_valid, .in_data, .in_last, .in_ready, .ready_allowed,
    .jt_valid, .jt_index, .jt_entry, .jt_load, .jt_load_index, .jt_load_entry, .jt_old_entry,
    .job_table, .job_busy, .beat_data, .header_now, .start_now, .payload_now, .end_now, .bad_now,
    .header_job, .header_rank, .header_slot, .parsed_job, .parsed_epoch, .parsed_rank, .parsed_psn,
    .parsed_psn_next, .parsed_slot, .parsed_fan_in, .parsed_single, .parsed_fields_ok
  );

  // the merge's active flag and commit
  logic active;
  always_ff @(posedge clk) begin
    if (reset) active <= 1'b0;
    else if (start_now) active <= 1'b1;
    else if (end_now || bad_now) active <= 1'b0;
  end
  logic commit;
  assign commit = end_now && active;

  // verdict queue count
  logic [4:0] queue_count;
  logic verdict_not_empty;
  logic [0:0] verdict_head;
  are_fifo #(.DEPTH(16), .WIDTH(1)) u_verdict_queue (
    .clk, .reset, .push(commit), .push_data(1'b0), .pop(verdict_pop && verdict_not_empty),
    .head(verdict_head), .not_empty(verdict_not_empty), .count(queue_count)
  );

  logic arrival_pending;
  assign arrival_pending = MUTANT ? 1'b0 : (active || header_now);

  logic nack_room, other_room, timeout_grant, rollback_activity, jt_done;
  logic [EPOCH_W-1:0] job_epoch [JOBS];
  logic [PSN_W-1:0] job_floor [JOBS];
  logic [PSN_W-1:0] job_oldest [JOBS];
  logic update_valid, update_floor_is_psn;
  logic [JOB_W-1:0] update_job;
  logic [EPOCH_W-1:0] update_epoch;
  logic [PSN_W-1:0] update_floor, update_psn;
  logic [SLICE_TIME_W-1:0] time_now;
  logic [JOBS-1:0] budget_left;
  logic rank_init_start;
  logic [RANK_W-1:0] rank_init_base;
  logic [FAN_IN_W-1:0] rank_init_count;
  logic clear_enable, clear_wrap;
  logic [SLOT_INDEX_W-1:0] clear_base, clear_mask, clear_low, clear_high;
  logic nack_flit_valid;
  logic [15:0] nack_flit;

  are_rollback u_rollback (
    .clk, .reset, .tick, .table_ready, .job_table, .jt_load, .jt_load_index,
    .jt_new_enable(jt_load_entry.enable), .jt_new_rank_base(jt_load_entry.rank_base),
    .jt_new_fan_in(jt_load_entry.fan_in), .jt_old_enable(jt_old_entry.enable),
    .jt_old_base(jt_old_entry.slot_base[SLOT_INDEX_W-1:0]), .jt_old_window(jt_old_entry.window),
    .jt_done, .job_busy, .job_epoch, .job_floor, .job_oldest, .update_valid, .update_job,
    .update_epoch, .update_floor, .update_floor_is_psn, .update_psn, .time_now, .budget_left,
    .arrival_pending, .arrival_job(parsed_job), .arrival_rank(parsed_rank),
    .oldest_advance, .oldest_next, .retry_stop, .rollback_request(commit && rollback_pick),
    .rollback_psn, .rollback_cause, .timeout_request, .timeout_job, .timeout_psn, .timeout_grant,
    .other_room, .rollback_activity, .pass_start, .pass_end, .rank_init_start, .rank_init_base,
    .rank_init_count, .rank_init_done, .clear_enable, .clear_base, .clear_mask, .clear_low,
    .clear_high, .clear_wrap, .nack_room, .nack_credit, .nack_flit_valid, .nack_flit
  );

  // the slice's ingress flow control
  logic [4:0] contributions_held;
  assign contributions_held = queue_count + 5'(arrival_pending);
  assign ready_allowed = !reset && table_ready && (nack_room || !NACK_ROOM_USED) && (contributions_held <= 5'd14);

  // Checks, once a reset has acted. The script attaches them, because the RTL's
  // own assertions are read with the assertions switched off.
  logic [1:0] age = 2'd0;
  always_ff @(posedge clk) if (age != 2'd3) age <= age + 2'd1;

  (* keep *) logic reset_first;
  (* keep *) logic checking;
  (* keep *) logic verdict_ok;
  (* keep *) logic nack_ok;
  logic nack_push;
  logic [3:0] nack_count;
  assign nack_push = u_rollback.stage2_valid && u_rollback.stage2_nack;
  assign nack_count = u_rollback.nack_count;
  assign reset_first = (age != 2'd0) || !rst_n;
  assign checking = (age != 2'd0) && !reset;
  assign verdict_ok = !(commit && !(verdict_pop && verdict_not_empty) && queue_count == 5'(VERDICT_LIMIT));
  assign nack_ok = !(nack_push && !u_rollback.nack_taken && nack_count == 4'(NACK_LIMIT));

endmodule
