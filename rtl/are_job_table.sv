// Job table: sixteen entries, their broadcast to the slices and the wait for
// every slice to apply a write. Each entry is a register bank behind its own
// clock gate, opened by a write of that entry and throughout reset. A write
// pulses jt_valid through one link register per slice, while the slices read
// index and entry from the decoder's command register, which holds them from
// two cycles before the pulse until the response. write_done pulses once every
// slice has returned jt_done and no NACK of the job that was queued before the write
// is left in the NACK merge.

module are_job_table #(
  parameter int SLICES = 8,
  parameter int JOBS   = 16,
  parameter int WIDTH  = are_pkg::ENTRY_W
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         write,
  input  logic [3:0]                   index,
  input  logic [WIDTH-1:0]             entry,
  output logic [WIDTH-1:0]             read_entry,
  output logic                         write_done,
  input  logic [SLICES-1:0]            slice_rst_n,
  output logic [SLICES-1:0]            jt_valid,
  input  logic [SLICES-1:0]            jt_done,
  input  logic                         nacks_queued
);

  logic [JOBS-1:0][WIDTH-1:0] entries;
  logic [WIDTH-1:0]            write_data;
  logic [SLICES-1:0]           done_link;
  logic [SLICES-1:0]           done_seen;
  logic                        pending;

  // Entries
  assign write_data = rst_n ? entry : '0;

  for (genvar job = 0; job < JOBS; job++) begin : g_entry
    logic             entry_enable;
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    assign entry_enable = !rst_n || (write && index == 4'(job));

    are_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_data;
    end

    assign entries[job] = stored;
  end

  assign read_entry = entries[index];

  // Slice links
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_link
    always_ff @(posedge clk) begin
      if (!slice_rst_n[slice]) begin
        jt_valid[slice]  <= 1'b0;
        done_link[slice] <= 1'b0;
      end else begin
        jt_valid[slice]  <= write;
        done_link[slice] <= jt_done[slice];
      end
    end
  end

  // Completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending    <= 1'b0;
      done_seen  <= '0;
      write_done <= 1'b0;
    end else begin
      write_done <= 1'b0;
      if (write) begin
        pending   <= 1'b1;
        done_seen <= '0;
      end else begin
        done_seen <= done_seen | done_link;
        if (pending && &done_seen && !nacks_queued) begin
          pending    <= 1'b0;
          write_done <= 1'b1;
        end
      end
    end
  end

endmodule
