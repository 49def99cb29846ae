// Top end of one slice's NACK link: flit receive, four-record FIFO and credit
// return. Flits are captured at the pin and written straight into the record
// at the write pointer, one clock-gated segment per flit, and the fourth flit
// makes the record visible. A credit goes back to the slice two cycles after
// each record leaves, through a register at the pin.

module are_nack_fifo #(
  parameter int RECORD_WIDTH = 46
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    store_rst_n,
  input  logic                    scan_en,
  input  logic                    flit_valid,
  input  logic [15:0]             flit,
  output logic                    credit,
  output logic                    head_valid,
  output logic [RECORD_WIDTH-1:0] head,
  input  logic                    pop
);

  localparam int DEPTH      = 4;
  localparam int SEGMENTS   = 3;
  localparam int HIGH_WIDTH = RECORD_WIDTH - 32;

  logic                               flit_valid_link;
  logic [15:0]                        flit_link;
  logic [1:0]                         flit_count;
  logic [2:0]                         write_pointer;
  logic [2:0]                         read_pointer;
  logic                               credit_pending;
  logic [DEPTH-1:0][RECORD_WIDTH-1:0] records;

  // Link capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_valid_link <= 1'b0;
    end else begin
      flit_valid_link <= flit_valid;
    end
  end

  always_ff @(posedge clk) begin
    flit_link <= flit;
  end

  // Record store
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [SEGMENTS-1:0]   segment_clk;
    logic [15:0]           low;
    logic [15:0]           mid;
    logic [HIGH_WIDTH-1:0] high;

    for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
      logic segment_enable;

      assign segment_enable = flit_valid_link
                           && flit_count == 2'(segment)
                           && write_pointer[1:0] == 2'(entry);

      are_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (segment_enable),
        .test_enable (scan_en),
        .gated_clk   (segment_clk[segment])
      );
    end

    always_ff @(posedge segment_clk[0]) begin
      low <= flit_link;
    end

    always_ff @(posedge segment_clk[1]) begin
      mid <= flit_link;
    end

    always_ff @(posedge segment_clk[2]) begin
      high <= flit_link[HIGH_WIDTH-1:0];
    end

    assign records[entry] = {high, mid, low};
  end

  assign head_valid = write_pointer != read_pointer;
  assign head       = records[read_pointer[1:0]];

  // Pointers
  // They stand with the merge in the west strip and take its reset, while the
  // pin registers take the slice's. Both resets leave the same register stage
  // on the same edge. From the slice's reset register by the slice, the wire
  // to the pointers crossed the die and missed setup by 129 ps at placement.
  always_ff @(posedge clk) begin
    if (!store_rst_n) begin
      flit_count     <= '0;
      write_pointer  <= '0;
      read_pointer   <= '0;
      credit_pending <= 1'b0;
    end else begin
      if (flit_valid_link) begin
        flit_count <= flit_count + 1'b1;
        if (flit_count == 2'd3) begin
          write_pointer <= write_pointer + 1'b1;
        end
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      credit_pending <= pop;
    end
  end

  // Credit at the pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= credit_pending;
    end
  end

endmodule
