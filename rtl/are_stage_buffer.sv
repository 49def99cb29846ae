// Payload staging and egress. Payload beats are written at a running index into the
// 512-bit bank that the egress read leaves free, and the bank of each index is kept in
// flops. The egress reads a beat a cycle ahead of out_ready, assuming that the beat
// before it is taken, and simply reads a beat again when it finds the egress and skid
// registers full, so beats flow at one a cycle with any out_ready pattern.
module are_stage_buffer
  import are_pkg::*;
(
  input logic clk,
  input logic reset,

  // ingress beats
  input logic header_now,
  input logic payload_now,
  input logic bad_now,
  input logic [BEAT_W-1:0] beat_data,

  // verdict at commit
  input logic commit,
  input logic [VERDICT_W-1:0] verdict,
  output logic [4:0] queue_count,

  // egress pins
  output logic out_valid,
  output logic [BEAT_W-1:0] out_data,
  output logic out_first,
  output logic out_last,
  output logic [VERDICT_W-1:0] out_verdict,
  input logic out_ready
);

  localparam int INDEX_W = 6;
  localparam int HALF_W = BEAT_W / 2;

  // write side
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] contribution_base;
  logic [63:0] bank_of;
  logic write_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
      contribution_base <= '0;
    end else begin
      if (header_now) begin
        contribution_base <= write_index;
      end
      if (bad_now && !header_now) begin
        write_index <= contribution_base;
      end else if (payload_now) begin
        write_index <= write_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (payload_now) begin
      bank_of[write_index] <= write_bank;
    end
  end

  // read side
  logic issued;
  logic [INDEX_W-1:0] issued_index;
  logic issued_bank;
  logic [INDEX_W-1:0] store_index;
  logic [1:0] store_beat;
  logic [5:0] available;
  logic speculate;
  logic [INDEX_W-1:0] read_index;
  logic read_now;
  logic read_bank;

  assign speculate = issued && issued_index == store_index;
  assign read_index = speculate ? store_index + 1'b1 : store_index;
  assign read_now = speculate ? (available >= 6'd2) : (available != 6'd0);
  assign read_bank = bank_of[read_index];
  assign write_bank = read_now ? !read_bank : 1'b0;

  // banks
  logic [BEAT_W-1:0] bank_data [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic read_here;
    logic write_here;
    logic [INDEX_W-1:0] address;

    assign read_here = read_now && read_bank == 1'(bank);
    assign write_here = payload_now && write_bank == 1'(bank);
    assign address = write_here ? write_index : read_index;

    for (genvar half = 0; half < 2; half++) begin : g_half
      are_sram_64x256 u_sram (
        .clk(clk),
        .enable(read_here || write_here),
        .write(write_here),
        .address(address),
        .write_data(beat_data[half*HALF_W +: HALF_W]),
        .read_data(bank_data[bank][half*HALF_W +: HALF_W])
      );
    end
  end

  // verdict queue
  logic [VERDICT_W-1:0] head_verdict;
  logic head_valid;
  logic land;
  logic land_stored;
  logic take_egress;
  logic skid_valid;

  are_fifo #(
    .DEPTH(16),
    .WIDTH(VERDICT_W)
  ) u_verdict_queue (
    .clk(clk),
    .reset(reset),
    .push(commit),
    .push_data(verdict),
    .pop(land_stored && store_beat == 2'd2),
    .head(head_verdict),
    .not_empty(head_valid),
    .count(queue_count)
  );

  // landing beat
  assign land = issued && issued_index == store_index;
  assign take_egress = out_ready || !out_valid;
  assign land_stored = land && (take_egress || !skid_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      issued <= 1'b0;
      store_index <= '0;
      store_beat <= '0;
      available <= '0;
    end else begin
      issued <= read_now;
      if (land_stored) begin
        store_index <= store_index + 1'b1;
        store_beat <= (store_beat == 2'd2) ? 2'd0 : store_beat + 1'b1;
      end
      available <= available + (commit ? 6'd3 : 6'd0) - 6'(land_stored);
    end
  end

  always_ff @(posedge clk) begin
    issued_index <= read_index;
    issued_bank <= read_bank;
  end

  // egress and skid registers
  logic [BEAT_W-1:0] land_data;
  logic [BEAT_W-1:0] skid_data;
  logic [VERDICT_W-1:0] skid_verdict;
  logic skid_first;
  logic skid_last;
  logic skid_load;

  assign land_data = issued_bank ? bank_data[1] : bank_data[0];
  assign skid_load = (take_egress == skid_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (take_egress) begin
        out_valid <= skid_valid || land_stored;
        out_first <= skid_valid ? skid_first : store_beat == 2'd0;
        out_last <= skid_valid ? skid_last : store_beat == 2'd2;
        skid_valid <= skid_valid && land_stored;
      end else begin
        skid_valid <= skid_valid || land_stored;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_egress) begin
      out_data <= skid_valid ? skid_data : land_data;
      out_verdict <= skid_valid ? skid_verdict : head_verdict;
    end
    if (skid_load) begin
      skid_data <= land_data;
      skid_verdict <= head_verdict;
      skid_first <= store_beat == 2'd0;
      skid_last <= store_beat == 2'd2;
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
    reset_edges <= reset ? reset_edges + 2'(reset_edges != 2'd3) : 2'd0;
    if (reset && reset_edges == 2'd3) begin
      reset_seen <= 1'b1;
    end
  end

  stored_without_verdict : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) land_stored |-> head_valid);

endmodule
