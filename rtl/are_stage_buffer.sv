// Payload staging and egress. Payload beats are written at a running index into the
// 512-bit bank that the egress read leaves free, and the bank of each index is kept in
// flops. A beat is read only when its place in a three-entry egress queue is sure to be
// free as it lands, counted from the queue's registered fill level and the read in flight,
// and out_ready moves nothing but the queue's read select and fill level, so beats flow at
// one a cycle with any out_ready pattern.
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
  logic issued_bank;
  logic issued_first;
  logic issued_last;
  logic [INDEX_W-1:0] store_index;
  logic [1:0] store_beat;
  logic [5:0] available;
  logic [1:0] fill;
  logic room;
  logic read_now;
  logic read_bank;

  // A beat read now lands after the next edge, and an entry freed at that edge by out_ready
  // is not counted, so out_ready stays off the read. Three entries then give a beat a cycle.
  assign room = 3'(fill) + 3'(issued) <= 3'd2;
  assign read_now = available != 6'd0 && room;
  assign read_bank = bank_of[store_index];
  assign write_bank = read_now ? !read_bank : 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      issued <= 1'b0;
      store_index <= '0;
      store_beat <= '0;
      available <= '0;
    end else begin
      issued <= read_now;
      if (read_now) begin
        store_index <= store_index + 1'b1;
        store_beat <= (store_beat == 2'd2) ? 2'd0 : store_beat + 1'b1;
      end
      available <= available + (commit ? 6'd3 : 6'd0) - 6'(read_now);
    end
  end

  always_ff @(posedge clk) begin
    issued_bank <= read_bank;
    issued_first <= store_beat == 2'd0;
    issued_last <= store_beat == 2'd2;
  end

  // banks
  logic [BEAT_W-1:0] bank_data [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic read_here;
    logic write_here;
    logic [INDEX_W-1:0] address;

    assign read_here = read_now && read_bank == 1'(bank);
    assign write_here = payload_now && write_bank == 1'(bank);
    assign address = write_here ? write_index : store_index;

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

  are_fifo #(
    .DEPTH(16),
    .WIDTH(VERDICT_W)
  ) u_verdict_queue (
    .clk(clk),
    .reset(reset),
    .push(commit),
    .push_data(verdict),
    .pop(issued && issued_last),
    .head(head_verdict),
    .not_empty(head_valid),
    .count(queue_count),
    .contents(),
    .filled()
  );

  // egress queue entries
  localparam int ENTRIES = 3;

  logic [BEAT_W-1:0] land_data;
  logic [ENTRIES-1:0] write_select;
  logic [BEAT_W-1:0] entry_data [ENTRIES];
  logic [VERDICT_W-1:0] entry_verdict [ENTRIES];
  logic [ENTRIES-1:0] entry_first;
  logic [ENTRIES-1:0] entry_last;

  assign land_data = issued_bank ? bank_data[1] : bank_data[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= 3'b001;
    end else if (issued) begin
      write_select <= {write_select[ENTRIES-2:0], write_select[ENTRIES-1]};
    end
  end

  // The first and last flags are reset, since they reach out_first and out_last through
  // the mux while out_valid is low; data and verdict are read only with out_valid high.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (issued && write_select[entry]) begin
        entry_data[entry] <= land_data;
        entry_verdict[entry] <= head_verdict;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_first[entry] <= 1'b0;
        entry_last[entry] <= 1'b0;
      end else if (issued && write_select[entry]) begin
        entry_first[entry] <= issued_first;
        entry_last[entry] <= issued_last;
      end
    end
  end

  // egress queue read select and fill level
  // The one-hot read select has a copy for each quarter of the bus, which keeps each
  // copy's fan-out near 130 mux inputs. Both next values of these registers are formed
  // from registered state, reset included, and take only picks one, which keeps out_ready
  // a few gates from these 15 flops and away from every other register.
  localparam int COPIES = 4;
  localparam int QUARTER_W = BEAT_W / COPIES;

  logic take;
  logic [1:0] fill_held;
  logic [1:0] fill_taken;
  logic [ENTRIES-1:0] read_select [COPIES];
  logic [ENTRIES-1:0] select_held [COPIES];
  logic [ENTRIES-1:0] select_taken [COPIES];

  assign take = out_valid && out_ready;
  assign fill_held = reset ? 2'd0 : fill + 2'(issued);
  assign fill_taken = reset ? 2'd0 : fill + 2'(issued) - 2'd1;

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_select
    assign select_held[copy] = reset ? 3'b001 : read_select[copy];
    assign select_taken[copy] = reset ? 3'b001 :
                                {read_select[copy][ENTRIES-2:0], read_select[copy][ENTRIES-1]};

    always_ff @(posedge clk) begin
      read_select[copy] <= take ? select_taken[copy] : select_held[copy];
    end
  end

  always_ff @(posedge clk) begin
    fill <= take ? fill_taken : fill_held;
    out_valid <= take ? fill_taken != 2'd0 : fill_held != 2'd0;
  end

  // output mux
  always_comb begin
    out_data = '0;
    out_verdict = '0;
    out_first = 1'b0;
    out_last = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int copy = 0; copy < COPIES; copy++) begin
        out_data[copy*QUARTER_W +: QUARTER_W] |=
          entry_data[entry][copy*QUARTER_W +: QUARTER_W] & {QUARTER_W{read_select[copy][entry]}};
      end
      out_verdict |= entry_verdict[entry] & {VERDICT_W{read_select[0][entry]}};
      out_first |= entry_first[entry] & read_select[0][entry];
      out_last |= entry_last[entry] & read_select[0][entry];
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

  stored_without_verdict : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) issued |-> head_valid);
  landed_on_full_queue : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) issued |-> fill != 2'd3);

endmodule
