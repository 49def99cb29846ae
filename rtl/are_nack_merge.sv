// NACK merge: one FIFO per slice link and a round robin into a two-entry port
// queue. Whenever the queue's registered fill level shows a free entry, the next
// slice after the last one served that has a record waiting is granted, its record
// is written into the queue and leaves its FIFO, and its credit goes back to the
// slice. The port is driven through a mux on a registered one-hot read select, and
// nack_ready moves nothing but that select and the fill level.

module are_nack_merge #(
  parameter int SLICES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [SLICES-1:0]       slice_rst_n,
  input  logic                    scan_en,
  input  logic [SLICES-1:0]       nack_flit_valid,
  input  logic [SLICES-1:0][15:0] nack_flit,
  output logic [SLICES-1:0]       nack_credit,
  output logic                    nack_valid,
  output logic [2:0]              nack_slice,
  output logic [3:0]              nack_job,
  output logic [7:0]              nack_epoch,
  output logic [23:0]             nack_psn,
  output logic [7:0]              nack_rank,
  output logic [1:0]              nack_cause,
  input  logic                    nack_ready,
  input  logic [3:0]              written_job,
  output logic                    written_job_queued
);

  localparam int RECORD_WIDTH = are_pkg::NACK_W;

  logic [SLICES-1:0]                   head_valid;
  logic [SLICES-1:0][RECORD_WIDTH-1:0] head;
  logic [SLICES-1:0]                   pop;
  logic [2:0]                          last_slice;
  logic [SLICES-1:0]                   after_last;
  logic [SLICES-1:0]                   first_after;
  logic [SLICES-1:0]                   first_any;
  logic [SLICES-1:0]                   grant;
  logic [2:0]                          grant_slice;
  logic                                grant_found;
  are_pkg::nack_t                      grant_record;
  logic                                push;

  // Slice links
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_link
    are_nack_fifo #(
      .RECORD_WIDTH (RECORD_WIDTH)
    ) u_fifo (
      .clk         (clk),
      .rst_n       (slice_rst_n[slice]),
      .store_rst_n (rst_n),
      .scan_en     (scan_en),
      .flit_valid  (nack_flit_valid[slice]),
      .flit        (nack_flit[slice]),
      .credit      (nack_credit[slice]),
      .head_valid  (head_valid[slice]),
      .head        (head[slice]),
      .pop         (pop[slice])
    );

    assign pop[slice] = push && grant[slice];
  end

  // Round robin
  // The grant is one-hot, the lowest waiting slice above the last one served
  // or else the lowest waiting slice, so the record select is a plain AND-OR.
  assign after_last = {SLICES{1'b1}} << (4'(last_slice) + 4'd1);

  always_comb begin
    logic seen_after;
    logic seen_any;
    seen_after = 1'b0;
    seen_any   = 1'b0;
    for (int slice = 0; slice < SLICES; slice++) begin
      first_after[slice] = head_valid[slice] && after_last[slice] && !seen_after;
      first_any[slice]   = head_valid[slice] && !seen_any;
      seen_after         = seen_after || (head_valid[slice] && after_last[slice]);
      seen_any           = seen_any || head_valid[slice];
    end
  end

  assign grant       = |first_after ? first_after : first_any;
  assign grant_found = |head_valid;

  always_comb begin
    grant_slice  = '0;
    grant_record = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      grant_slice  = grant_slice | (grant[slice] ? 3'(slice) : 3'd0);
      grant_record = grant_record | (grant[slice] ? head[slice] : '0);
    end
  end

  // Port queue entries
  // A record is written only into an entry that is free by the registered fill
  // level, not counting one that nack_ready frees at the same edge. With no read
  // in flight, two entries still give a record every cycle.
  localparam int ENTRIES    = 2;
  localparam int PORT_WIDTH = 3 + RECORD_WIDTH;

  logic [ENTRIES-1:0]    write_select;
  logic [PORT_WIDTH-1:0] entry_record [ENTRIES];
  logic                  full;

  assign push = grant_found && !full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_slice   <= 3'(SLICES - 1);
      write_select <= 2'b01;
    end else if (push) begin
      last_slice   <= grant_slice;
      write_select <= {write_select[0], write_select[1]};
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (push && write_select[entry]) begin
        entry_record[entry] <= {grant_slice, grant_record};
      end
    end
  end

  // Port queue read select and fill level
  // The fill level is kept as nack_valid (one entry or more) and full (two), so
  // that a take moves each of them through one mux. Both next values of these
  // registers are formed from registered state, reset included, and take only
  // picks one, which keeps nack_ready a gate or two from these four flops and away
  // from every other register.
  logic               take;
  logic               valid_held;
  logic               valid_taken;
  logic               full_held;
  logic [ENTRIES-1:0] read_select;
  logic [ENTRIES-1:0] select_held;
  logic [ENTRIES-1:0] select_taken;

  assign take         = nack_valid && nack_ready;
  assign valid_held   = rst_n && (nack_valid || push);
  assign valid_taken  = rst_n && (full || push);
  assign full_held    = rst_n && (full || (nack_valid && push));
  assign select_held  = !rst_n ? 2'b01 : read_select;
  assign select_taken = !rst_n ? 2'b01 : {read_select[0], read_select[1]};

  always_ff @(posedge clk) begin
    nack_valid  <= take ? valid_taken : valid_held;
    full        <= take ? 1'b0 : full_held;
    read_select <= take ? select_taken : select_held;
  end

  // Records of the job being written in the port queue. The job table answers the
  // write only once none is left, and a slice returns jt_done only once the credits of
  // its records of the job are back, when those records have left their FIFO.
  logic [ENTRIES-1:0] entry_written_job;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_written
    assign entry_written_job[entry] = entry_record[entry][3:0] == written_job
                                      && (full || (nack_valid && read_select[entry]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_job_queued <= 1'b0;
    end else begin
      written_job_queued <= |entry_written_job;
    end
  end

  // Port mux
  // The fields read zero while nack_valid is low, after reset included, as they
  // did when the port was a register.
  logic [PORT_WIDTH-1:0] port_record;
  are_pkg::nack_t        port_nack;

  always_comb begin
    port_record = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      port_record |= entry_record[entry] & {PORT_WIDTH{read_select[entry] && nack_valid}};
    end
  end

  assign nack_slice = port_record[PORT_WIDTH-1 -: 3];
  assign port_nack  = port_record[RECORD_WIDTH-1:0];
  assign nack_job   = port_nack.job;
  assign nack_epoch = port_nack.epoch;
  assign nack_psn   = port_nack.psn;
  assign nack_rank  = port_nack.rank;
  assign nack_cause = port_nack.cause;

endmodule
