// Constants and types shared by the slice units
package are_pkg;

  // sizes
  localparam int SLOTS_PER_SLICE = 768;
  localparam int JOBS = 16;
  localparam int JOB_W = 4;
  localparam int EPOCH_W = 8;
  localparam int RANK_W = 8;
  localparam int PSN_W = 24;
  localparam int SLOT_W = 11;
  localparam int SLOT_INDEX_W = 10;
  localparam int TIME_W = 10;
  localparam int SLICE_TIME_W = 27;
  localparam int FAN_IN_W = 9;
  localparam int BEAT_W = 512;
  localparam int VERDICT_W = 19;
  localparam int ENTRY_W = 43;
  localparam int BANKS = 8;
  localparam int BANK_ROW_W = 7;
  localparam int SLOT_WORD_W = 64;
  localparam int NACK_W = 46;

  // header beat fields
  localparam int HDR_JOB_LSB = 0;
  localparam int HDR_EPOCH_LSB = 8;
  localparam int HDR_RANK_LSB = 16;
  localparam int HDR_PSN_LSB = 32;
  localparam int HDR_SLOT_LSB = 64;

  // job table entry, bit 0 at the bottom
  typedef struct packed {
    logic [TIME_W-1:0] timeout;
    logic [3:0] window;
    logic [SLOT_W-1:0] slot_base;
    logic [RANK_W-1:0] rank_base;
    logic [FAN_IN_W-1:0] fan_in;
    logic enable;
  } job_entry_t;

  // rank table word
  typedef struct packed {
    logic valid;
    logic pending;
    logic [EPOCH_W-1:0] epoch;
    logic [PSN_W-1:0] expected;
  } rank_word_t;

  // Slot state word. The start time takes every bit that the other fields leave, so
  // that a slot's age stays at or above any timeout for 2^27 - 1,023 ticks.
  typedef struct packed {
    logic [JOB_W-1:0] job;
    logic [PSN_W-1:0] psn;
    logic [FAN_IN_W-1:0] count;
    logic [SLICE_TIME_W-1:0] start;
  } slot_word_t;

  // NACK record, bits 63:46 of the link record are zero
  typedef struct packed {
    logic [1:0] cause;
    logic [RANK_W-1:0] rank;
    logic [PSN_W-1:0] psn;
    logic [EPOCH_W-1:0] epoch;
    logic [JOB_W-1:0] job;
  } nack_t;

  // verdict codes
  localparam logic [3:0] VERDICT_ACCEPT_FIRST = 4'h0;
  localparam logic [3:0] VERDICT_ACCEPT_MERGE = 4'h1;
  localparam logic [3:0] VERDICT_ACCEPT_COMPLETE = 4'h2;
  localparam logic [3:0] VERDICT_ACCEPT_SINGLE = 4'h3;
  localparam logic [3:0] VERDICT_DROP_DUPLICATE = 4'h8;
  localparam logic [3:0] VERDICT_DROP_STALE = 4'h9;
  localparam logic [3:0] VERDICT_DROP_GAP = 4'hA;
  localparam logic [3:0] VERDICT_DROP_BUSY = 4'hB;
  localparam logic [3:0] VERDICT_DROP_ERROR = 4'hC;

  // NACK causes
  localparam logic [1:0] CAUSE_GAP = 2'd0;
  localparam logic [1:0] CAUSE_BUSY = 2'd1;
  localparam logic [1:0] CAUSE_TIMEOUT = 2'd2;
  localparam logic [1:0] CAUSE_RETRY = 2'd3;

  // rollback unit request kinds
  localparam logic [1:0] REQUEST_ROLLBACK = 2'd0;
  localparam logic [1:0] REQUEST_RETRY = 2'd1;
  localparam logic [1:0] REQUEST_CLEAR_WINDOW = 2'd2;
  localparam logic [1:0] REQUEST_JOB_INIT = 2'd3;

  // rollbacks of one job per walk pass, below half the epoch range
  localparam int ROLLBACK_BUDGET = 127;

  // window log2 to slot index mask
  function automatic logic [SLOT_INDEX_W-1:0] window_mask(input logic [3:0] window);
    logic [SLOT_INDEX_W-1:0] mask;
    for (int i = 0; i < SLOT_INDEX_W; i++) begin
      mask[i] = (4'(i) < window);
    end
    return mask;
  endfunction

endpackage
