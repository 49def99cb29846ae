// Timeout requests inside each slice of the top, checked against the start time of their
// slot. The benches never reach into the design, so that they also run on netlists, and
// only the bench make file binds this probe into the top bench's slices.
module are_slice_timeout_probe
  import are_pkg::*;
(
  input logic clk,
  input logic update_valid,
  input logic [JOB_W-1:0] update_job,
  input logic [PSN_W-1:0] update_floor,
  input logic [TIME_W-1:0] time_now,
  input logic slot_write,
  input logic valid_write,
  input logic valid_value,
  input slot_word_t slot_write_word,
  input logic [1:0] request_cause,
  input logic [PSN_W-1:0] request_psn,
  input logic rank_enable,
  input logic rank_write,
  input logic [RANK_W-1:0] rank_address
);

  string name;
  int job = -1;
  int start_of[int];
  longint reached_at[int];
  bit gap_seen;
  longint gap_cycle;
  int gap_floor;
  bit rank_rewritten;

  initial begin
    name = $sformatf("%m");
    are_top_tb.slice_probe_bound = 1;
  end

  always @(negedge clk) begin
    longint cycle;
    int psn;
    int age;
    int kept;
    cycle = are_top_tb.cycle;

    // a new job to watch
    if (are_top_tb.probe_job != job) begin
      job = are_top_tb.probe_job;
      start_of.delete();
      reached_at.delete();
      gap_seen = 0;
      rank_rewritten = 0;
    end

    // slot opened by an accept-first
    if (job >= 0 && slot_write && valid_write && valid_value && slot_write_word.job == JOB_W'(job))
      start_of[int'(slot_write_word.psn)] = int'(slot_write_word.start);

    // first cycle at which each open slot's age has reached the timeout
    foreach (start_of[psn])
      if (!reached_at.exists(psn) && int'(TIME_W'(time_now - TIME_W'(start_of[psn]))) >= are_top_tb.probe_timeout)
        reached_at[psn] = cycle;

    // The rank's own write at the gap's commit comes a cycle before the rollback, so only
    // later writes count as a rebase.
    if (gap_seen && cycle > gap_cycle && rank_enable && rank_write && int'(rank_address) == are_top_tb.probe_rank)
      rank_rewritten = 1;

    if (job >= 0 && update_valid && update_job == JOB_W'(job) && request_cause != CAUSE_TIMEOUT) begin
      gap_seen = 1;
      gap_cycle = cycle;
      gap_floor = int'(update_floor);
      rank_rewritten = 0;
    end

    if (job >= 0 && update_valid && update_job == JOB_W'(job) && request_cause == CAUSE_TIMEOUT) begin
      psn = int'(request_psn);
      are_top_tb.probe_timeouts++;
      if (!start_of.exists(psn)) begin
        are_top_tb.fail($sformatf("%s: timeout of job %0d at PSN %0d, whose slot was not opened since the job was written",
                                  name, job, psn));
      end else begin
        age = int'(TIME_W'(time_now - TIME_W'(start_of[psn])));
        if (age < are_top_tb.probe_timeout)
          are_top_tb.fail($sformatf("%s: timeout of job %0d at PSN %0d raised at age %0d ticks, below its timeout of %0d",
                                    name, job, psn, age, are_top_tb.probe_timeout));
        else if (cycle - reached_at[psn] > are_top_tb.probe_late_cycles)
          are_top_tb.fail($sformatf("%s: timeout of job %0d at PSN %0d raised %0d cycles after its age reached the timeout, beyond %0d",
                                    name, job, psn, cycle - reached_at[psn], are_top_tb.probe_late_cycles));
        else
          $display("%s: timeout of job %0d at PSN %0d raised at age %0d ticks, %0d cycles after the age reached %0d",
                   name, job, psn, age, cycle - reached_at[psn], are_top_tb.probe_timeout);
      end

      // With a rank not rebased since the gap rollback, the floor is the lower of the two.
      if (gap_seen && are_top_tb.probe_rank >= 0 && !rank_rewritten) begin
        kept = (psn < gap_floor) ? psn : gap_floor;
        are_top_tb.probe_floors_judged++;
        if (int'(update_floor) != kept)
          are_top_tb.fail($sformatf("%s: timeout of job %0d at PSN %0d set floor %0d %0d cycles after the gap rollback, with rank %0d not rebased; expected floor %0d",
                                    name, job, psn, update_floor, cycle - gap_cycle, are_top_tb.probe_rank, kept));
        else
          $display("%s: timeout of job %0d kept floor %0d, %0d cycles after the gap rollback, rank %0d not rebased",
                   name, job, kept, cycle - gap_cycle, are_top_tb.probe_rank);
      end
    end
  end

endmodule

bind are_slice are_slice_timeout_probe u_timeout_probe (
  .*,
  .request_cause(u_rollback.request_cause),
  .request_psn(u_rollback.request_psn),
  .rank_enable(u_rank_table.sram_enable),
  .rank_write(u_rank_table.sram_write),
  .rank_address(u_rank_table.sram_address)
);
