// NACK merge: one FIFO per slice link and a round robin onto the NACK port.
// The port register loads whenever it is empty or being taken, from the next
// slice after the last one served that has a record waiting. That record
// leaves its FIFO in the same cycle, and its credit goes back to the slice.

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
  input  logic                    nack_ready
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
  logic                                load;
  logic                                take;

  // Slice links
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_link
    are_nack_fifo #(
      .RECORD_WIDTH (RECORD_WIDTH)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (slice_rst_n[slice]),
      .scan_en    (scan_en),
      .flit_valid (nack_flit_valid[slice]),
      .flit       (nack_flit[slice]),
      .credit     (nack_credit[slice]),
      .head_valid (head_valid[slice]),
      .head       (head[slice]),
      .pop        (pop[slice])
    );

    assign pop[slice] = take && grant[slice];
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

  assign load = !nack_valid || nack_ready;
  assign take = load && grant_found;

  // Port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nack_valid <= 1'b0;
      last_slice <= 3'(SLICES - 1);
    end else if (load) begin
      nack_valid <= grant_found;
      if (grant_found) begin
        last_slice <= grant_slice;
      end
    end
  end

  // The fields load with every load, zero when no record waits, so that
  // nack_ready only drives the enables. They also read zero after reset.
  always_ff @(posedge clk) begin
    if (load) begin
      nack_slice <= grant_found ? grant_slice : 3'd0;
      nack_job   <= grant_found ? grant_record.job : 4'd0;
      nack_epoch <= grant_found ? grant_record.epoch : 8'd0;
      nack_psn   <= grant_found ? grant_record.psn : 24'd0;
      nack_rank  <= grant_found ? grant_record.rank : 8'd0;
      nack_cause <= grant_found ? grant_record.cause : 2'd0;
    end
  end

endmodule
