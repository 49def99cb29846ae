// Reset synchronizers and the reset pipeline to the slices.
// The core reset is synchronized into clk, stretched to at least STRETCH_CYCLES
// and then handed to the top logic and to every slice through one register
// each, so all of them leave reset on the same edge. Every register after the
// synchronizers resets synchronously. The time reference reset is synchronized
// into both clocks for the timebase.

module are_reset #(
  parameter int SLICES         = 8,
  parameter int STRETCH_CYCLES = 16,
  parameter int READY_CYCLES   = 384
) (
  input  logic              clk,
  input  logic              ref_clk,
  input  logic              rst_n,
  input  logic              ref_rst_n,
  output logic              top_rst_n,
  output logic [SLICES-1:0] slice_rst_n,
  output logic              slices_ready,
  output logic              divider_rst_n,
  output logic              tick_rst_n
);

  localparam int STRETCH_WIDTH = $clog2(STRETCH_CYCLES);
  localparam int READY_WIDTH   = $clog2(READY_CYCLES);

  logic                     core_rst_n;
  logic [STRETCH_WIDTH-1:0] stretch_count;
  logic                     stretched_rst_n;
  logic [READY_WIDTH-1:0]   ready_count;

  // Synchronizers
  are_sync u_core_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (core_rst_n)
  );

  are_sync u_divider_sync (
    .clk      (ref_clk),
    .async_in (ref_rst_n),
    .sync_out (divider_rst_n)
  );

  are_sync u_tick_sync (
    .clk      (clk),
    .async_in (ref_rst_n),
    .sync_out (tick_rst_n)
  );

  // Stretch
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stretch_count   <= '0;
      stretched_rst_n <= 1'b0;
    end else if (!stretched_rst_n) begin
      stretch_count <= stretch_count + 1'b1;
      if (stretch_count == STRETCH_WIDTH'(STRETCH_CYCLES - 1)) begin
        stretched_rst_n <= 1'b1;
      end
    end
  end

  // Pipeline to the top logic and the slices
  always_ff @(posedge clk) begin
    top_rst_n   <= stretched_rst_n;
    slice_rst_n <= {SLICES{stretched_rst_n}};
  end

  // Rank table initialization
  // A slice leaves reset one edge after stretched_rst_n rises and walks its
  // 256 ranks after its own input register. READY_CYCLES adds 128 cycles of
  // margin over the walk for those registers and the walk's own pipeline.
  always_ff @(posedge clk) begin
    if (!stretched_rst_n) begin
      ready_count  <= '0;
      slices_ready <= 1'b0;
    end else if (!slices_ready) begin
      ready_count <= ready_count + 1'b1;
      if (ready_count == READY_WIDTH'(READY_CYCLES - 1)) begin
        slices_ready <= 1'b1;
      end
    end
  end

endmodule
