// Timebase: ref_clk toggle, prescaler in clk and the tick to every slice.
// The ref_clk domain only toggles a register. Its synchronized edges are
// counted in clk, and a tick leaves every DIVISOR edges, through one register
// per slice so that all slices count the same ticks. A reset of ref_rst_n
// holds the prescaler at zero, so ticks start afresh after it.

module are_timebase #(
  parameter int          SLICES           = 8,
  parameter logic [15:0] DIVISOR_RESET    = 16'd156,
  parameter int          TICK_HOLD_CYCLES = 32
) (
  input  logic              clk,
  input  logic              ref_clk,
  input  logic              rst_n,
  input  logic              divider_rst_n,
  input  logic              tick_rst_n,
  input  logic              divisor_write,
  input  logic [15:0]       divisor_data,
  output logic [15:0]       divisor,
  output logic [SLICES-1:0] tick
);

  localparam int HOLD_WIDTH = $clog2(TICK_HOLD_CYCLES);

  logic                  ref_toggle;
  logic                  toggle_sync;
  logic                  toggle_seen;
  logic                  ref_edge;
  logic [HOLD_WIDTH-1:0] hold_count;
  logic                  ticks_enabled;
  logic [15:0]           prescale;
  logic [16:0]           prescale_next;
  logic                  prescale_wrap;
  logic                  tick_source;

  // ref_clk divider
  always_ff @(posedge ref_clk) begin
    if (!divider_rst_n) begin
      ref_toggle <= 1'b0;
    end else begin
      ref_toggle <= !ref_toggle;
    end
  end

  // Toggle edges in clk
  are_sync u_toggle_sync (
    .clk      (clk),
    .async_in (ref_toggle),
    .sync_out (toggle_sync)
  );

  always_ff @(posedge clk) begin
    toggle_seen <= toggle_sync;
  end

  assign ref_edge = toggle_sync ^ toggle_seen;

  // Tick mask
  // The divider's own reset can clear the toggle up to three ref_clk cycles
  // after ref_rst_n falls, which a short pulse lets arrive after tick_rst_n
  // has risen again. Ticks stay masked for TICK_HOLD_CYCLES more to hide
  // that edge.
  always_ff @(posedge clk) begin
    if (!rst_n || !tick_rst_n) begin
      hold_count    <= '0;
      ticks_enabled <= 1'b0;
    end else if (!ticks_enabled) begin
      hold_count <= hold_count + 1'b1;
      if (hold_count == HOLD_WIDTH'(TICK_HOLD_CYCLES - 1)) begin
        ticks_enabled <= 1'b1;
      end
    end
  end

  // Divisor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divisor <= DIVISOR_RESET;
    end else if (divisor_write) begin
      divisor <= divisor_data;
    end
  end

  // Prescaler
  assign prescale_next = {1'b0, prescale} + 17'd1;
  assign prescale_wrap = prescale_next >= {1'b0, divisor};

  always_ff @(posedge clk) begin
    if (!rst_n || !ticks_enabled) begin
      prescale    <= '0;
      tick_source <= 1'b0;
    end else begin
      tick_source <= ref_edge && prescale_wrap;
      if (ref_edge) begin
        prescale <= prescale_wrap ? 16'd0 : prescale_next[15:0];
      end
    end
  end

  // Tick to the slices
  always_ff @(posedge clk) begin
    tick <= {SLICES{tick_source}};
  end

endmodule
