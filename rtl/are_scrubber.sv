// Timeout scrubber for the slot banks, which read one row of eight slots in a free
// cycle. Ages and timeouts are registered from the SRAM outputs and compared in the
// next cycle, and one expired slot becomes the candidate for a timeout rollback. A
// candidate is dropped when an arrival holds its slot or a rollback is in flight
// before its grant, because the valid bits it saw may be cleared by then. The next
// pass finds it again.
module are_scrubber
  import are_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic table_ready,

  // row read by the slot banks
  input logic scrub_read,
  input logic [BANK_ROW_W-1:0] scrub_read_row,
  input logic [BANKS-1:0] scrub_read_valid,
  input slot_word_t bank_read [BANKS],
  output logic scrub_allowed,
  output logic scrub_rewind,
  output logic [BANK_ROW_W-1:0] scrub_rewind_row,

  // job state
  input logic [SLICE_TIME_W-1:0] time_now,
  input job_entry_t job_table [JOBS],
  input logic [JOBS-1:0] job_busy,
  input logic [JOBS-1:0] budget_left,

  // arrivals holding a slot
  input logic start_now,
  input logic [SLOT_INDEX_W-1:0] header_slot,
  input logic active,
  input logic [SLOT_INDEX_W-1:0] arrival_slot,

  // rollback unit
  input logic rollback_activity,
  input logic other_room,
  output logic timeout_request,
  output logic [JOB_W-1:0] timeout_job,
  output logic [PSN_W-1:0] timeout_psn,
  input logic timeout_grant
);

  assign scrub_allowed = table_ready && !rollback_activity;

  // slots of a row that an arrival holds
  function automatic logic [BANKS-1:0] held_in_row(input logic [BANK_ROW_W-1:0] row, input logic header,
                                                   input logic [SLOT_INDEX_W-1:0] header_index, input logic arrival,
                                                   input logic [SLOT_INDEX_W-1:0] arrival_index);
    logic [BANKS-1:0] held;
    for (int bank = 0; bank < BANKS; bank++) begin
      held[bank] = (header && header_index == {row, 3'(bank)}) || (arrival && arrival_index == {row, 3'(bank)});
    end
    return held;
  endfunction

  // row read in flight
  logic scrub_valid;
  logic [BANK_ROW_W-1:0] scrub_row;
  logic [BANKS-1:0] scrub_slot_valid;
  logic [BANKS-1:0] held_after_read;
  logic tainted_after_read;
  logic [JOB_W-1:0] scrub_job [BANKS];
  logic [PSN_W-1:0] scrub_psn [BANKS];
  logic [SLICE_TIME_W-TIME_W-1:0] time_high;
  logic [SLICE_TIME_W-TIME_W-1:0] time_high_before;
  logic [BANKS-1:0] age_near;
  logic [BANKS-1:0] scrub_age_far;
  logic [TIME_W-1:0] scrub_age [BANKS];
  logic [TIME_W-1:0] scrub_timeout [BANKS];
  logic [BANKS-1:0] scrub_job_ok;

  always_ff @(posedge clk) begin
    if (reset) begin
      scrub_valid <= 1'b0;
    end else begin
      scrub_valid <= scrub_read;
    end
  end

  // Ages of 1,024 ticks or more are past any timeout. The high bits are compared for
  // equality rather than subtracted, since a 27-bit borrow chain after the SRAM's read
  // misses the cycle: the age is below 1,024 when the start's high part equals the
  // time's, or the time's less one where the low part borrows.
  assign time_high = time_now[SLICE_TIME_W-1:TIME_W];
  assign time_high_before = time_high - 1'b1;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (time_now[TIME_W-1:0] < bank_read[bank].start[TIME_W-1:0]) begin
        age_near[bank] = bank_read[bank].start[SLICE_TIME_W-1:TIME_W] == time_high_before;
      end else begin
        age_near[bank] = bank_read[bank].start[SLICE_TIME_W-1:TIME_W] == time_high;
      end
    end
  end

  always_ff @(posedge clk) begin
    scrub_row <= scrub_read_row;
    scrub_slot_valid <= scrub_read_valid;
    held_after_read <= held_in_row(scrub_read_row, start_now, header_slot, active, arrival_slot);
    tainted_after_read <= rollback_activity;
    for (int bank = 0; bank < BANKS; bank++) begin
      scrub_job[bank] <= bank_read[bank].job;
      scrub_psn[bank] <= bank_read[bank].psn;
      scrub_age_far[bank] <= !age_near[bank];
      scrub_age[bank] <= time_now[TIME_W-1:0] - bank_read[bank].start[TIME_W-1:0];
      scrub_timeout[bank] <= job_table[bank_read[bank].job].timeout;
      scrub_job_ok[bank] <= job_table[bank_read[bank].job].enable && !job_busy[bank_read[bank].job];
    end
  end

  // expiry check
  logic [BANKS-1:0] held;
  logic [BANKS-1:0] expired;
  logic tainted;
  logic any_expired;
  logic more_expired;
  logic [2:0] chosen;
  logic candidate_valid;
  logic [SLOT_INDEX_W-1:0] candidate_slot;
  logic take;

  assign held = held_after_read | held_in_row(scrub_row, start_now, header_slot, active, arrival_slot);
  assign tainted = tainted_after_read || rollback_activity;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      expired[bank] = scrub_slot_valid[bank] && !held[bank] && scrub_job_ok[bank] && budget_left[scrub_job[bank]]
                      && (scrub_age_far[bank] || scrub_age[bank] >= scrub_timeout[bank]);
    end
  end

  always_comb begin
    chosen = 3'd0;
    for (int bank = BANKS - 1; bank >= 0; bank--) begin
      if (expired[bank]) begin
        chosen = 3'(bank);
      end
    end
  end

  assign any_expired = scrub_valid && (expired != '0);
  assign more_expired = (expired & (expired - 1'b1)) != '0;
  assign take = any_expired && !tainted && !candidate_valid && other_room;
  assign scrub_rewind = any_expired && (!take || more_expired);
  assign scrub_rewind_row = scrub_row;

  // candidate until granted
  logic candidate_drop;

  assign candidate_drop = rollback_activity
                          || (start_now && header_slot == candidate_slot)
                          || (active && arrival_slot == candidate_slot);

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
    end else if (take) begin
      candidate_valid <= 1'b1;
    end else if (timeout_grant || candidate_drop) begin
      candidate_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      candidate_slot <= {scrub_row, chosen};
      timeout_job <= scrub_job[chosen];
      timeout_psn <= scrub_psn[chosen];
    end
  end

  assign timeout_request = candidate_valid && !candidate_drop;

endmodule
