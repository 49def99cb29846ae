// Slot-state banks: eight 128x64 SRAMs, slot s in bank s[2:0] at row s >> 3.
// An arrival longer than one beat reads its bank at the edge after its header is captured
// and writes it at its commit, and every other edge lets the scrubber read one row of all
// eight banks.
// The valid bits are flops, so a rollback clears its range in one cycle from the bounds
// that the rollback unit registers, without any SRAM write.
module are_slot_banks
  import are_pkg::*;
#(
  parameter int SLOTS = 1024
) (
  input logic clk,
  input logic reset,

  // arrival
  input logic start_now,
  input logic [SLOT_INDEX_W-1:0] header_slot,
  input logic end_now,
  input logic [SLOT_INDEX_W-1:0] arrival_slot,
  input logic slot_write,
  input slot_word_t slot_write_word,
  input logic valid_write,
  input logic valid_value,
  output slot_word_t slot_read,
  output logic slot_valid_read,

  // range clear
  input logic clear_enable,
  input logic [SLOT_INDEX_W-1:0] clear_base,
  input logic [SLOT_INDEX_W-1:0] clear_mask,
  input logic [SLOT_INDEX_W-1:0] clear_low,
  input logic [SLOT_INDEX_W-1:0] clear_high,
  input logic clear_wrap,

  // scrubber
  input logic scrub_allowed,
  input logic scrub_rewind,
  input logic [BANK_ROW_W-1:0] scrub_rewind_row,
  output logic scrub_read,
  output logic [BANK_ROW_W-1:0] scrub_read_row,
  output logic [BANKS-1:0] scrub_read_valid,
  output slot_word_t bank_read [BANKS]
);

  localparam int ROWS = SLOTS / BANKS;

  logic scrub_go;
  logic [BANK_ROW_W-1:0] scrub_pointer;

  assign scrub_go = scrub_allowed && !start_now && !end_now;

  // banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic bank_read_now;
    logic bank_write_now;
    logic [BANK_ROW_W-1:0] address;
    logic [SLOT_WORD_W-1:0] read_data;

    assign bank_read_now = start_now && header_slot[2:0] == 3'(bank);
    assign bank_write_now = slot_write && arrival_slot[2:0] == 3'(bank);

    always_comb begin
      if (start_now) begin
        address = header_slot[SLOT_INDEX_W-1:3];
      end else if (end_now) begin
        address = arrival_slot[SLOT_INDEX_W-1:3];
      end else begin
        address = scrub_pointer;
      end
    end

    are_sram_128x64 u_sram (
      .clk(clk),
      .enable(bank_read_now || bank_write_now || scrub_go),
      .write(bank_write_now),
      .address(address),
      .write_data(slot_write_word),
      .read_data(read_data)
    );

    assign bank_read[bank] = slot_word_t'(read_data);
  end

  // Arrival read, registered after the bank mux. The word is used in the next cycle
  // only, so it loads every cycle.
  logic [2:0] arrival_bank;

  always_ff @(posedge clk) begin
    if (start_now) begin
      arrival_bank <= header_slot[2:0];
    end
    slot_read <= bank_read[arrival_bank];
  end

  // clear decode
  logic [4:0] low_high_part;
  logic [4:0] high_high_part;
  logic [31:0] above_low_upper;
  logic [31:0] at_low_upper;
  logic [31:0] from_low_lower;
  logic [31:0] below_high_upper;
  logic [31:0] at_high_upper;
  logic [31:0] to_high_lower;
  logic [31:0] window_upper;
  logic [31:0] window_lower;

  assign low_high_part = clear_low[9:5];
  assign high_high_part = clear_high[9:5];

  always_comb begin
    for (int part = 0; part < 32; part++) begin
      above_low_upper[part] = 5'(part) > low_high_part;
      at_low_upper[part] = 5'(part) == low_high_part;
      from_low_lower[part] = 5'(part) >= clear_low[4:0];
      below_high_upper[part] = 5'(part) < high_high_part;
      at_high_upper[part] = 5'(part) == high_high_part;
      to_high_lower[part] = 5'(part) <= clear_high[4:0];
      window_upper[part] = reset || (clear_enable && ((5'(part) ^ clear_base[9:5]) & ~clear_mask[9:5]) == 5'd0);
      window_lower[part] = reset || (((5'(part) ^ clear_base[4:0]) & ~clear_mask[4:0]) == 5'd0);
    end
  end

  // arrival valid update decode
  logic [31:0] write_upper;
  logic [31:0] write_lower;

  always_comb begin
    for (int part = 0; part < 32; part++) begin
      write_upper[part] = valid_write && arrival_slot[9:5] == 5'(part);
      write_lower[part] = arrival_slot[4:0] == 5'(part);
    end
  end

  // valid bits
  logic [SLOTS-1:0] valid;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_valid
    localparam int UPPER = slot / 32;
    localparam int LOWER = slot % 32;
    logic from_low;
    logic to_high;
    logic in_range;
    logic clear;
    logic write;

    assign from_low = above_low_upper[UPPER] || (at_low_upper[UPPER] && from_low_lower[LOWER]);
    assign to_high = below_high_upper[UPPER] || (at_high_upper[UPPER] && to_high_lower[LOWER]);
    assign in_range = reset || (from_low && to_high) || (clear_wrap && (from_low || to_high));
    assign clear = window_upper[UPPER] && window_lower[LOWER] && in_range;
    assign write = write_upper[UPPER] && write_lower[LOWER];

    always_ff @(posedge clk) begin
      valid[slot] <= !clear && (write ? valid_value : valid[slot]);
    end
  end

  // valid bits of one row, for the arrival or the scrubber
  logic [BANK_ROW_W-1:0] row_select;
  logic [BANKS-1:0] row_bits;

  assign row_select = start_now ? header_slot[SLOT_INDEX_W-1:3] : scrub_pointer;

  always_comb begin
    row_bits = '0;
    for (int row = 0; row < ROWS; row++) begin
      if (row_select == BANK_ROW_W'(row)) begin
        row_bits = valid[row*BANKS +: BANKS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      slot_valid_read <= row_bits[header_slot[2:0]];
    end
  end

  // scrubber reads
  always_ff @(posedge clk) begin
    if (reset) begin
      scrub_pointer <= '0;
      scrub_read <= 1'b0;
    end else begin
      scrub_read <= scrub_go;
      if (scrub_rewind) begin
        scrub_pointer <= scrub_rewind_row;
      end else if (scrub_go) begin
        scrub_pointer <= (scrub_pointer == BANK_ROW_W'(ROWS - 1)) ? '0 : scrub_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    scrub_read_row <= scrub_pointer;
    scrub_read_valid <= row_bits;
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

  reads_apart : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen) !(start_now && slot_write));

endmodule
