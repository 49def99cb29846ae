// Rollback controller with the per-job epoch, floor and oldest PSN. Requests from
// arrivals, job table writes, the scrubber and the retry timers enter a three-stage
// pipeline one a cycle, arrivals first. The first stage updates epoch and floor, the
// second turns floor and oldest PSN into slot bounds, and the slot banks clear that
// range at the third edge, when the NACK is queued.
module are_rollback
  import are_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic tick,
  input logic table_ready,

  // job table
  input job_entry_t job_table [JOBS],
  input logic jt_load,
  input logic [JOB_W-1:0] jt_load_index,
  input logic jt_new_enable,
  input logic [RANK_W-1:0] jt_new_rank_base,
  input logic [FAN_IN_W-1:0] jt_new_fan_in,
  input logic jt_old_enable,
  input logic [SLOT_INDEX_W-1:0] jt_old_base,
  input logic [3:0] jt_old_window,
  output logic jt_done,
  output logic [JOBS-1:0] job_busy,

  // job state
  output logic [EPOCH_W-1:0] job_epoch [JOBS],
  output logic [PSN_W-1:0] job_floor [JOBS],
  output logic [PSN_W-1:0] job_oldest [JOBS],
  output logic update_valid,
  output logic [JOB_W-1:0] update_job,
  output logic [EPOCH_W-1:0] update_epoch,
  output logic [PSN_W-1:0] update_floor,
  output logic update_floor_is_psn,
  output logic [PSN_W-1:0] update_psn,
  output logic [SLICE_TIME_W-1:0] time_now,
  output logic [JOBS-1:0] budget_left,

  // arrival commit
  input logic arrival_pending,
  input logic [JOB_W-1:0] arrival_job,
  input logic [RANK_W-1:0] arrival_rank,
  input logic oldest_advance,
  input logic [PSN_W-1:0] oldest_next,
  input logic retry_stop,
  input logic rollback_request,
  input logic [PSN_W-1:0] rollback_psn,
  input logic [1:0] rollback_cause,

  // scrubber
  input logic timeout_request,
  input logic [JOB_W-1:0] timeout_job,
  input logic [PSN_W-1:0] timeout_psn,
  output logic timeout_grant,
  output logic other_room,
  output logic rollback_activity,

  // rank walk
  input logic pass_start,
  input logic pass_end,
  output logic rank_init_start,
  output logic [RANK_W-1:0] rank_init_base,
  output logic [FAN_IN_W-1:0] rank_init_count,
  input logic rank_init_done,

  // range clear
  output logic clear_enable,
  output logic [SLOT_INDEX_W-1:0] clear_base,
  output logic [SLOT_INDEX_W-1:0] clear_mask,
  output logic [SLOT_INDEX_W-1:0] clear_low,
  output logic [SLOT_INDEX_W-1:0] clear_high,
  output logic clear_wrap,

  // NACK link
  output logic nack_room,
  input logic nack_credit,
  output logic nack_flit_valid,
  output logic [15:0] nack_flit
);

  localparam int NACK_DEPTH = 8;

  // timebase
  logic tick_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      tick_q <= 1'b0;
      time_now <= '0;
    end else begin
      tick_q <= tick;
      if (tick_q) begin
        time_now <= time_now + 1'b1;
      end
    end
  end

  // job table write sequence
  logic write_active;
  logic [JOB_W-1:0] write_job;
  logic [SLOT_INDEX_W-1:0] write_old_base;
  logic [3:0] write_old_window;
  logic write_new_enable;
  logic [RANK_W-1:0] write_new_rank_base;
  logic [FAN_IN_W-1:0] write_new_fan_in;
  logic write_old_pending;
  logic write_init_pending;
  logic write_init_cleared;
  logic write_ranks_done;
  logic write_old_grant;
  logic write_init_grant;
  logic write_finished;

  always_ff @(posedge clk) begin
    if (jt_load) begin
      write_job <= jt_load_index;
      write_old_base <= jt_old_base;
      write_old_window <= jt_old_window;
      write_new_enable <= jt_new_enable;
      write_new_rank_base <= jt_new_rank_base;
      write_new_fan_in <= jt_new_fan_in;
    end
  end

  assign rank_init_base = write_new_rank_base;
  assign rank_init_count = write_new_enable ? write_new_fan_in : '0;

  // request pipeline registers
  logic request_valid;
  logic [1:0] request_kind;
  logic [JOB_W-1:0] request_job;
  logic [PSN_W-1:0] request_psn;
  logic [1:0] request_cause;
  logic [RANK_W-1:0] request_rank;

  logic stage1_valid;
  logic [1:0] stage1_kind;
  logic stage1_nack;
  nack_t stage1_record;
  logic [PSN_W-1:0] stage1_floor;
  logic [PSN_W-1:0] stage1_oldest;
  logic [3:0] stage1_window;
  logic [SLOT_INDEX_W-1:0] stage1_base;
  logic [SLOT_INDEX_W-1:0] stage1_mask;
  logic stage1_whole;

  logic stage2_valid;
  logic [1:0] stage2_kind;
  logic stage2_nack;
  nack_t stage2_record;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_active <= 1'b0;
      write_old_pending <= 1'b0;
      write_init_pending <= 1'b0;
      write_init_cleared <= 1'b0;
      write_ranks_done <= 1'b0;
      rank_init_start <= 1'b0;
      jt_done <= 1'b0;
    end else begin
      rank_init_start <= jt_load;
      jt_done <= write_finished;
      if (jt_load) begin
        write_active <= 1'b1;
        write_old_pending <= jt_old_enable;
        write_init_pending <= 1'b1;
        write_init_cleared <= 1'b0;
        write_ranks_done <= 1'b0;
      end else begin
        if (write_old_grant) begin
          write_old_pending <= 1'b0;
        end
        if (write_init_grant) begin
          write_init_pending <= 1'b0;
        end
        if (stage2_valid && stage2_kind == REQUEST_JOB_INIT) begin
          write_init_cleared <= 1'b1;
        end
        if (rank_init_done) begin
          write_ranks_done <= 1'b1;
        end
        if (write_finished) begin
          write_active <= 1'b0;
        end
      end
    end
  end

  // The write finishes only once every NACK of the job queued before it has left the
  // top's FIFO, so that the top can hold the response until they have left its port too.
  logic write_nacks_left;

  assign write_finished = write_active && write_init_cleared && write_ranks_done && !jt_load && !write_nacks_left;

  always_comb begin
    job_busy = '0;
    if (write_active) begin
      job_busy[write_job] = 1'b1;
    end
  end

  // retry timers
  logic [JOBS-1:0] retry_running;
  logic [TIME_W-1:0] retry_ticks [JOBS];
  logic [JOB_W-1:0] retry_pointer;
  logic retry_due;
  logic retry_grant;
  logic retry_restart;
  logic retry_clear;
  logic rollback_now;

  // A job whose rollback is in its first stage restarts its timer at this edge, so its
  // expired count no longer stands.
  assign retry_due = retry_running[retry_pointer] && (retry_ticks[retry_pointer] >= job_table[retry_pointer].timeout)
                     && budget_left[retry_pointer] && !job_busy[retry_pointer]
                     && !(rollback_now && request_job == retry_pointer);

  always_ff @(posedge clk) begin
    if (reset) begin
      retry_pointer <= '0;
    end else if (!retry_due || retry_grant) begin
      retry_pointer <= retry_pointer + 1'b1;
    end
  end

  // request arbitration, arrivals first
  logic [$clog2(NACK_DEPTH):0] nack_count;
  logic [3:0] nack_used;
  logic other_request;

  assign nack_used = 4'(nack_count)
                     + 4'(request_valid && (request_kind == REQUEST_ROLLBACK || request_kind == REQUEST_RETRY))
                     + 4'(stage1_valid && stage1_nack)
                     + 4'(stage2_valid && stage2_nack)
                     + 4'(arrival_pending);
  assign nack_room = (nack_used <= 4'(NACK_DEPTH - 2));
  assign other_room = (nack_used <= 4'(NACK_DEPTH - 3));
  assign other_request = !rollback_request && !jt_load && other_room;

  assign write_old_grant = !rollback_request && write_old_pending && !jt_load;
  assign write_init_grant = !rollback_request && !write_old_pending && write_init_pending && !jt_load;
  assign timeout_grant = other_request && !write_old_pending && !write_init_pending && timeout_request;
  assign retry_grant = other_request && !write_old_pending && !write_init_pending && !timeout_request && retry_due;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= rollback_request || write_old_grant || write_init_grant || timeout_grant || retry_grant;
    end
  end

  // The scrubber keeps away from any request that can clear slots. Retries clear
  // nothing and are left out, which also keeps their grant out of this loop.
  assign rollback_activity = request_valid || stage1_valid || stage2_valid
                             || rollback_request || write_old_grant || write_init_grant;

  always_ff @(posedge clk) begin
    request_rank <= '0;
    if (rollback_request) begin
      request_kind <= REQUEST_ROLLBACK;
      request_job <= arrival_job;
      request_psn <= rollback_psn;
      request_cause <= rollback_cause;
      request_rank <= arrival_rank;
    end else if (write_old_grant) begin
      request_kind <= REQUEST_CLEAR_WINDOW;
      request_job <= write_job;
    end else if (write_init_grant) begin
      request_kind <= REQUEST_JOB_INIT;
      request_job <= write_job;
    end else if (timeout_grant) begin
      request_kind <= REQUEST_ROLLBACK;
      request_job <= timeout_job;
      request_psn <= timeout_psn;
      request_cause <= CAUSE_TIMEOUT;
    end else begin
      request_kind <= REQUEST_RETRY;
      request_job <= retry_pointer;
      request_cause <= CAUSE_RETRY;
    end
  end

  // stage 1: epoch and floor
  logic [EPOCH_W-1:0] epoch;
  logic [PSN_W-1:0] floor_psn;
  logic [PSN_W-1:0] oldest;
  logic [3:0] window;
  logic [SLOT_INDEX_W-1:0] slot_base;
  logic [JOBS-1:0] rebase_owed;
  logic [JOBS-1:0] pass_clean;
  logic [6:0] rollback_count [JOBS];
  logic all_rebased;
  logic [PSN_W-1:0] new_floor;
  logic init_now;

  assign epoch = job_epoch[request_job];
  assign floor_psn = job_floor[request_job];
  assign oldest = job_oldest[request_job];
  assign window = job_table[request_job].window;
  assign slot_base = job_table[request_job].slot_base[SLOT_INDEX_W-1:0];
  assign all_rebased = !rebase_owed[request_job] || (oldest > floor_psn);
  assign new_floor = update_floor_is_psn ? request_psn : floor_psn;
  assign rollback_now = request_valid && request_kind == REQUEST_ROLLBACK && budget_left[request_job];
  assign init_now = request_valid && request_kind == REQUEST_JOB_INIT;

  assign update_valid = rollback_now;
  assign update_job = request_job;
  assign update_epoch = epoch + 1'b1;
  assign update_floor = new_floor;
  assign update_floor_is_psn = all_rebased || request_psn < floor_psn;
  assign update_psn = request_psn;

  assign retry_restart = request_valid && request_kind == REQUEST_RETRY;
  assign retry_clear = init_now;

  for (genvar job = 0; job < JOBS; job++) begin : g_job
    logic selected;

    assign selected = (request_job == JOB_W'(job));
    assign budget_left[job] = (rollback_count[job] != 7'(ROLLBACK_BUDGET));

    // epoch, floor and oldest PSN are set by the job's initialization before use
    always_ff @(posedge clk) begin
      if (selected && rollback_now) begin
        job_epoch[job] <= update_epoch;
        job_floor[job] <= new_floor;
      end else if (selected && init_now) begin
        job_epoch[job] <= '0;
        job_floor[job] <= '0;
      end
      if (selected && init_now) begin
        job_oldest[job] <= '0;
      end else if (oldest_advance && arrival_job == JOB_W'(job)) begin
        job_oldest[job] <= oldest_next;
      end
    end

    // rebase tracking and rollback budget
    always_ff @(posedge clk) begin
      if (reset) begin
        rebase_owed[job] <= 1'b0;
        pass_clean[job] <= 1'b0;
        rollback_count[job] <= '0;
      end else begin
        if (selected && rollback_now) begin
          rebase_owed[job] <= 1'b1;
          pass_clean[job] <= 1'b0;
        end else if (selected && init_now) begin
          rebase_owed[job] <= 1'b0;
          pass_clean[job] <= 1'b0;
        end else begin
          if (pass_end && pass_clean[job]) begin
            rebase_owed[job] <= 1'b0;
          end
          if (pass_start) begin
            pass_clean[job] <= 1'b1;
          end
        end
        if (pass_start || (selected && init_now)) begin
          rollback_count[job] <= 7'(selected && rollback_now);
        end else if (selected && rollback_now) begin
          rollback_count[job] <= rollback_count[job] + 1'b1;
        end
      end
    end

    // retry timer
    always_ff @(posedge clk) begin
      if (reset) begin
        retry_running[job] <= 1'b0;
        retry_ticks[job] <= '0;
      end else if (selected && rollback_now) begin
        retry_running[job] <= 1'b1;
        retry_ticks[job] <= '0;
      end else if ((selected && retry_clear) || (retry_stop && arrival_job == JOB_W'(job))) begin
        retry_running[job] <= 1'b0;
      end else if (selected && retry_restart) begin
        // A retry only restarts a timer that still runs, because the floor PSN may have
        // been accepted while the retry waited for its turn.
        retry_ticks[job] <= '0;
      end else if (tick_q && retry_running[job] && retry_ticks[job] != '1) begin
        retry_ticks[job] <= retry_ticks[job] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= request_valid && (request_kind != REQUEST_ROLLBACK || budget_left[request_job]);
    end
  end

  always_ff @(posedge clk) begin
    stage1_kind <= request_kind;
    stage1_nack <= request_kind == REQUEST_ROLLBACK || request_kind == REQUEST_RETRY;
    stage1_record.job <= request_job;
    stage1_record.rank <= request_rank;
    stage1_record.cause <= request_cause;
    stage1_floor <= new_floor;
    stage1_oldest <= oldest;
    stage1_window <= window;
    if (request_kind == REQUEST_RETRY) begin
      stage1_record.epoch <= epoch;
      stage1_record.psn <= floor_psn;
    end else begin
      stage1_record.epoch <= update_epoch;
      stage1_record.psn <= new_floor;
    end
    if (request_kind == REQUEST_CLEAR_WINDOW) begin
      stage1_base <= write_old_base;
      stage1_mask <= window_mask(write_old_window);
    end else begin
      stage1_base <= slot_base;
      stage1_mask <= window_mask(window);
    end
    stage1_whole <= request_kind == REQUEST_CLEAR_WINDOW || request_kind == REQUEST_JOB_INIT;
  end

  // stage 2: slot bounds of PSNs floor to oldest + W - 1
  logic [PSN_W:0] floor_ahead;
  logic [PSN_W-1:0] window_psn_mask;
  logic whole_window;
  logic empty_range;
  logic [SLOT_INDEX_W-1:0] first_index;
  logic [SLOT_INDEX_W-1:0] last_index;
  logic [SLOT_INDEX_W-1:0] oldest_less_one;
  logic stage1_clears;

  assign oldest_less_one = stage1_oldest[SLOT_INDEX_W-1:0] - 1'b1;
  // The floor lies at most one window ahead of the oldest PSN: the range is empty when
  // it is a whole window ahead, and covers the window when it is not ahead at all.
  assign floor_ahead = {1'b0, stage1_floor} - {1'b0, stage1_oldest};
  assign window_psn_mask = PSN_W'(window_mask(stage1_window));
  assign whole_window = stage1_whole || floor_ahead[PSN_W] || floor_ahead == '0;
  assign empty_range = !whole_window && ((floor_ahead[PSN_W-1:0] & ~window_psn_mask) != '0);
  assign first_index = stage1_floor[SLOT_INDEX_W-1:0] & stage1_mask;
  assign last_index = oldest_less_one & stage1_mask;
  assign stage1_clears = (stage1_kind == REQUEST_ROLLBACK) || (stage1_kind == REQUEST_CLEAR_WINDOW)
                         || (stage1_kind == REQUEST_JOB_INIT && write_new_enable);

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
      clear_enable <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      clear_enable <= stage1_valid && stage1_clears && !empty_range;
    end
  end

  always_ff @(posedge clk) begin
    stage2_kind <= stage1_kind;
    stage2_nack <= stage1_nack;
    stage2_record <= stage1_record;
    clear_base <= stage1_base;
    clear_mask <= stage1_mask;
    if (whole_window) begin
      clear_low <= stage1_base;
      clear_high <= stage1_base | stage1_mask;
      clear_wrap <= 1'b0;
    end else begin
      clear_low <= stage1_base | first_index;
      clear_high <= stage1_base | last_index;
      clear_wrap <= first_index > last_index;
    end
  end

  // NACK queue, written as the range clear lands
  nack_t nack_head;
  logic nack_ready;
  logic nack_taken;

  logic [NACK_W-1:0] nack_queued [NACK_DEPTH];
  logic [NACK_DEPTH-1:0] nack_filled;
  logic written_job_sent;

  are_fifo #(
    .DEPTH(NACK_DEPTH),
    .WIDTH(NACK_W)
  ) u_nack_queue (
    .clk(clk),
    .reset(reset),
    .push(stage2_valid && stage2_nack),
    .push_data(stage2_record),
    .pop(nack_taken),
    .head(nack_head),
    .not_empty(nack_ready),
    .count(nack_count),
    .contents(nack_queued),
    .filled(nack_filled)
  );

  // NACKs of the job being written, in the queue (the job is a record's low bits) or
  // sent and not yet past the top's FIFO
  always_comb begin
    write_nacks_left = written_job_sent;
    for (int entry = 0; entry < NACK_DEPTH; entry++) begin
      if (nack_filled[entry] && nack_queued[entry][JOB_W-1:0] == write_job) begin
        write_nacks_left = 1'b1;
      end
    end
  end

  are_nack_link_tx u_nack_link (
    .clk(clk),
    .reset(reset),
    .link_enable(table_ready),
    .record_ready(nack_ready),
    .record(nack_head),
    .record_taken(nack_taken),
    .nack_credit(nack_credit),
    .nack_flit_valid(nack_flit_valid),
    .nack_flit(nack_flit),
    .written_job(write_job),
    .written_job_sent(written_job_sent)
  );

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

  single_write : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) jt_load |-> !write_active);

endmodule
