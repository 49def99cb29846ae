// NACK link transmitter: four 16-bit flits a record, spending one credit each
module are_nack_link_tx
  import are_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic link_enable,
  input logic record_ready,
  input nack_t record,
  output logic record_taken,
  input logic nack_credit,
  output logic nack_flit_valid,
  output logic [15:0] nack_flit,
  input logic [JOB_W-1:0] written_job,
  output logic written_job_sent
);

  localparam int CREDITS = 4;

  logic credit_return;
  logic [2:0] credits;
  logic [1:0] flits_left;
  logic [NACK_W-17:0] rest;

  // credit pulse from the top, captured at the pin
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= nack_credit;
    end
  end

  assign record_taken = link_enable && record_ready && (credits != 3'd0) && (!nack_flit_valid || flits_left == 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 3'(CREDITS);
      nack_flit_valid <= 1'b0;
      flits_left <= 2'd0;
    end else begin
      credits <= credits - 3'(record_taken) + 3'(credit_return);
      if (record_taken) begin
        nack_flit_valid <= 1'b1;
        flits_left <= 2'd3;
      end else if (flits_left != 2'd0) begin
        flits_left <= flits_left - 1'b1;
      end else begin
        nack_flit_valid <= 1'b0;
      end
    end
  end

  // flits, low bits first
  always_ff @(posedge clk) begin
    if (record_taken) begin
      nack_flit <= record[15:0];
      rest <= record[NACK_W-1:16];
    end else begin
      nack_flit <= rest[15:0];
      rest <= {16'd0, rest[NACK_W-17:16]};
    end
  end

  // Jobs of the records whose credits are still out. The top returns a record's credit
  // when the record leaves its FIFO for the port queue, in the order sent.
  logic [JOB_W-1:0] sent_job [CREDITS];
  logic [1:0] sent_first;
  logic [2:0] credits_out;

  assign credits_out = 3'(CREDITS) - credits;

  always_ff @(posedge clk) begin
    if (reset) begin
      sent_first <= '0;
    end else if (credit_return) begin
      sent_first <= sent_first + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (record_taken) begin
      sent_job[sent_first + credits_out[1:0]] <= record.job;
    end
  end

  logic [1:0] behind_first [CREDITS];

  always_comb begin
    written_job_sent = 1'b0;
    for (int entry = 0; entry < CREDITS; entry++) begin
      behind_first[entry] = 2'(entry) - sent_first;
      if ({1'b0, behind_first[entry]} < credits_out && sent_job[entry] == written_job) begin
        written_job_sent = 1'b1;
      end
    end
  end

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

  credit_overflow : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) credits <= 3'(CREDITS));

endmodule
