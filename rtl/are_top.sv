// Chip top: shared configuration, job table, timebase, reset and NACK merge
// around the eight slices. The ingress and egress buses run straight to their
// slice with no register in the top, and every other signal to or from a
// slice is registered on the top side.

module are_top (
  input  logic          clk,
  input  logic          ref_clk,
  input  logic          rst_n,
  input  logic          ref_rst_n,
  input  logic          s0_in_valid,
  input  logic [511:0]  s0_in_data,
  input  logic          s0_in_last,
  output logic          s0_in_ready,
  output logic          s0_out_valid,
  output logic [511:0]  s0_out_data,
  output logic          s0_out_first,
  output logic          s0_out_last,
  output logic [18:0]   s0_out_verdict,
  input  logic          s0_out_ready,
  input  logic [7:0]    s0_scan_in,
  output logic [7:0]    s0_scan_out,
  input  logic          s1_in_valid,
  input  logic [511:0]  s1_in_data,
  input  logic          s1_in_last,
  output logic          s1_in_ready,
  output logic          s1_out_valid,
  output logic [511:0]  s1_out_data,
  output logic          s1_out_first,
  output logic          s1_out_last,
  output logic [18:0]   s1_out_verdict,
  input  logic          s1_out_ready,
  input  logic [7:0]    s1_scan_in,
  output logic [7:0]    s1_scan_out,
  input  logic          s2_in_valid,
  input  logic [511:0]  s2_in_data,
  input  logic          s2_in_last,
  output logic          s2_in_ready,
  output logic          s2_out_valid,
  output logic [511:0]  s2_out_data,
  output logic          s2_out_first,
  output logic          s2_out_last,
  output logic [18:0]   s2_out_verdict,
  input  logic          s2_out_ready,
  input  logic [7:0]    s2_scan_in,
  output logic [7:0]    s2_scan_out,
  input  logic          s3_in_valid,
  input  logic [511:0]  s3_in_data,
  input  logic          s3_in_last,
  output logic          s3_in_ready,
  output logic          s3_out_valid,
  output logic [511:0]  s3_out_data,
  output logic          s3_out_first,
  output logic          s3_out_last,
  output logic [18:0]   s3_out_verdict,
  input  logic          s3_out_ready,
  input  logic [7:0]    s3_scan_in,
  output logic [7:0]    s3_scan_out,
  input  logic          s4_in_valid,
  input  logic [511:0]  s4_in_data,
  input  logic          s4_in_last,
  output logic          s4_in_ready,
  output logic          s4_out_valid,
  output logic [511:0]  s4_out_data,
  output logic          s4_out_first,
  output logic          s4_out_last,
  output logic [18:0]   s4_out_verdict,
  input  logic          s4_out_ready,
  input  logic [7:0]    s4_scan_in,
  output logic [7:0]    s4_scan_out,
  input  logic          s5_in_valid,
  input  logic [511:0]  s5_in_data,
  input  logic          s5_in_last,
  output logic          s5_in_ready,
  output logic          s5_out_valid,
  output logic [511:0]  s5_out_data,
  output logic          s5_out_first,
  output logic          s5_out_last,
  output logic [18:0]   s5_out_verdict,
  input  logic          s5_out_ready,
  input  logic [7:0]    s5_scan_in,
  output logic [7:0]    s5_scan_out,
  input  logic          s6_in_valid,
  input  logic [511:0]  s6_in_data,
  input  logic          s6_in_last,
  output logic          s6_in_ready,
  output logic          s6_out_valid,
  output logic [511:0]  s6_out_data,
  output logic          s6_out_first,
  output logic          s6_out_last,
  output logic [18:0]   s6_out_verdict,
  input  logic          s6_out_ready,
  input  logic [7:0]    s6_scan_in,
  output logic [7:0]    s6_scan_out,
  input  logic          s7_in_valid,
  input  logic [511:0]  s7_in_data,
  input  logic          s7_in_last,
  output logic          s7_in_ready,
  output logic          s7_out_valid,
  output logic [511:0]  s7_out_data,
  output logic          s7_out_first,
  output logic          s7_out_last,
  output logic [18:0]   s7_out_verdict,
  input  logic          s7_out_ready,
  input  logic [7:0]    s7_scan_in,
  output logic [7:0]    s7_scan_out,
  input  logic          cfg_valid,
  input  logic [63:0]   cfg_data,
  input  logic          cfg_last,
  output logic          cfg_ready,
  output logic          cfg_rsp_valid,
  output logic [63:0]   cfg_rsp_data,
  output logic          cfg_rsp_last,
  input  logic          cfg_rsp_ready,
  output logic          nack_valid,
  output logic [2:0]    nack_slice,
  output logic [3:0]    nack_job,
  output logic [7:0]    nack_epoch,
  output logic [23:0]   nack_psn,
  output logic [7:0]    nack_rank,
  output logic [1:0]    nack_cause,
  input  logic          nack_ready,
  input  logic          scan_en,
  input  logic [2:0]    scan_in,
  output logic [2:0]    scan_out
);

  localparam int SLICES = 8;

  // job entry check uses the slices' slot count
  localparam int SLOTS = are_pkg::SLOTS_PER_SLICE;

  logic                    top_rst_n;
  logic [SLICES-1:0]       slice_rst_n;
  logic                    slices_ready;
  logic                    divider_rst_n;
  logic                    tick_rst_n;
  logic [SLICES-1:0]       tick;
  logic                    job_write;
  logic [3:0]              job_index;
  logic [42:0]             job_entry;
  logic [42:0]             job_read_entry;
  logic                    job_write_done;
  logic                    divisor_write;
  logic [15:0]             divisor_data;
  logic [15:0]             divisor;
  logic [SLICES-1:0]       jt_valid;
  logic [SLICES-1:0]       jt_done;
  logic [SLICES-1:0]       nack_flit_valid;
  logic [SLICES-1:0][15:0] nack_flit;
  logic [SLICES-1:0]       nack_credit;
  logic                    written_job_queued;

  // Resets
  are_reset #(
    .SLICES (SLICES)
  ) u_reset (
    .clk           (clk),
    .ref_clk       (ref_clk),
    .rst_n         (rst_n),
    .ref_rst_n     (ref_rst_n),
    .top_rst_n     (top_rst_n),
    .slice_rst_n   (slice_rst_n),
    .slices_ready  (slices_ready),
    .divider_rst_n (divider_rst_n),
    .tick_rst_n    (tick_rst_n)
  );

  // Timebase
  are_timebase #(
    .SLICES (SLICES)
  ) u_timebase (
    .clk           (clk),
    .ref_clk       (ref_clk),
    .rst_n         (top_rst_n),
    .divider_rst_n (divider_rst_n),
    .tick_rst_n    (tick_rst_n),
    .divisor_write (divisor_write),
    .divisor_data  (divisor_data),
    .divisor       (divisor),
    .tick          (tick)
  );

  // Configuration
  are_cfg #(
    .SLOTS (SLOTS)
  ) u_cfg (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .slices_ready   (slices_ready),
    .cfg_valid      (cfg_valid),
    .cfg_data       (cfg_data),
    .cfg_last       (cfg_last),
    .cfg_ready      (cfg_ready),
    .cfg_rsp_valid  (cfg_rsp_valid),
    .cfg_rsp_data   (cfg_rsp_data),
    .cfg_rsp_last   (cfg_rsp_last),
    .cfg_rsp_ready  (cfg_rsp_ready),
    .job_write      (job_write),
    .job_index      (job_index),
    .job_entry      (job_entry),
    .job_read_entry (job_read_entry),
    .job_write_done (job_write_done),
    .divisor_write  (divisor_write),
    .divisor_data   (divisor_data),
    .divisor        (divisor)
  );

  are_job_table #(
    .SLICES (SLICES)
  ) u_job_table (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .scan_en     (scan_en),
    .write       (job_write),
    .index       (job_index),
    .entry       (job_entry),
    .read_entry  (job_read_entry),
    .write_done  (job_write_done),
    .slice_rst_n (slice_rst_n),
    .jt_valid    (jt_valid),
    .jt_done     (jt_done),
    .nacks_queued (written_job_queued)
  );

  // NACK merge
  are_nack_merge #(
    .SLICES (SLICES)
  ) u_nack_merge (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .slice_rst_n     (slice_rst_n),
    .scan_en         (scan_en),
    .nack_flit_valid (nack_flit_valid),
    .nack_flit       (nack_flit),
    .nack_credit     (nack_credit),
    .nack_valid      (nack_valid),
    .nack_slice      (nack_slice),
    .nack_job        (nack_job),
    .nack_epoch      (nack_epoch),
    .nack_psn        (nack_psn),
    .nack_rank       (nack_rank),
    .nack_cause      (nack_cause),
    .nack_ready      (nack_ready),
    .written_job        (job_index),
    .written_job_queued (written_job_queued)
  );

  // Slices
  are_slice u_slice0 (
    .clk             (clk),
    .rst_n           (slice_rst_n[0]),
    .in_valid        (s0_in_valid),
    .in_data         (s0_in_data),
    .in_last         (s0_in_last),
    .in_ready        (s0_in_ready),
    .out_valid       (s0_out_valid),
    .out_data        (s0_out_data),
    .out_first       (s0_out_first),
    .out_last        (s0_out_last),
    .out_verdict     (s0_out_verdict),
    .out_ready       (s0_out_ready),
    .jt_valid        (jt_valid[0]),
    .jt_index        (job_index),
    .jt_entry        (job_entry),
    .jt_done         (jt_done[0]),
    .tick            (tick[0]),
    .nack_flit_valid (nack_flit_valid[0]),
    .nack_flit       (nack_flit[0]),
    .nack_credit     (nack_credit[0]),
    .scan_en         (scan_en),
    .scan_in         (s0_scan_in),
    .scan_out        (s0_scan_out)
  );

  are_slice u_slice1 (
    .clk             (clk),
    .rst_n           (slice_rst_n[1]),
    .in_valid        (s1_in_valid),
    .in_data         (s1_in_data),
    .in_last         (s1_in_last),
    .in_ready        (s1_in_ready),
    .out_valid       (s1_out_valid),
    .out_data        (s1_out_data),
    .out_first       (s1_out_first),
    .out_last        (s1_out_last),
    .out_verdict     (s1_out_verdict),
    .out_ready       (s1_out_ready),
    .jt_valid        (jt_valid[1]),
    .jt_index        (job_index),
    .jt_entry        (job_entry),
    .jt_done         (jt_done[1]),
    .tick            (tick[1]),
    .nack_flit_valid (nack_flit_valid[1]),
    .nack_flit       (nack_flit[1]),
    .nack_credit     (nack_credit[1]),
    .scan_en         (scan_en),
    .scan_in         (s1_scan_in),
    .scan_out        (s1_scan_out)
  );

  are_slice u_slice2 (
    .clk             (clk),
    .rst_n           (slice_rst_n[2]),
    .in_valid        (s2_in_valid),
    .in_data         (s2_in_data),
    .in_last         (s2_in_last),
    .in_ready        (s2_in_ready),
    .out_valid       (s2_out_valid),
    .out_data        (s2_out_data),
    .out_first       (s2_out_first),
    .out_last        (s2_out_last),
    .out_verdict     (s2_out_verdict),
    .out_ready       (s2_out_ready),
    .jt_valid        (jt_valid[2]),
    .jt_index        (job_index),
    .jt_entry        (job_entry),
    .jt_done         (jt_done[2]),
    .tick            (tick[2]),
    .nack_flit_valid (nack_flit_valid[2]),
    .nack_flit       (nack_flit[2]),
    .nack_credit     (nack_credit[2]),
    .scan_en         (scan_en),
    .scan_in         (s2_scan_in),
    .scan_out        (s2_scan_out)
  );

  are_slice u_slice3 (
    .clk             (clk),
    .rst_n           (slice_rst_n[3]),
    .in_valid        (s3_in_valid),
    .in_data         (s3_in_data),
    .in_last         (s3_in_last),
    .in_ready        (s3_in_ready),
    .out_valid       (s3_out_valid),
    .out_data        (s3_out_data),
    .out_first       (s3_out_first),
    .out_last        (s3_out_last),
    .out_verdict     (s3_out_verdict),
    .out_ready       (s3_out_ready),
    .jt_valid        (jt_valid[3]),
    .jt_index        (job_index),
    .jt_entry        (job_entry),
    .jt_done         (jt_done[3]),
    .tick            (tick[3]),
    .nack_flit_valid (nack_flit_valid[3]),
    .nack_flit       (nack_flit[3]),
    .nack_credit     (nack_credit[3]),
    .scan_en         (scan_en),
    .scan_in         (s3_scan_in),
    .scan_out        (s3_scan_out)
  );

  are_slice u_slice4 (
    .clk             (clk),
    .rst_n           (slice_rst_n[4]),
    .in_valid        (s4_in_valid),
    .in_data         (s4_in_data),
    .in_last         (s4_in_last),
    .in_ready        (s4_in_ready),
    .out_valid       (s4_out_valid),
    .out_data        (s4_out_data),
    .out_first       (s4_out_first),
    .out_last        (s4_out_last),
    .out_verdict     (s4_out_verdict),
    .out_ready       (s4_out_ready),
    .jt_valid        (jt_valid[4]),
    .jt_index        (job_index),
    .jt_entry        (job_entry),
    .jt_done         (jt_done[4]),
    .tick            (tick[4]),
    .nack_flit_valid (nack_flit_valid[4]),
    .nack_flit       (nack_flit[4]),
    .nack_credit     (nack_credit[4]),
    .scan_en         (scan_en),
    .scan_in         (s4_scan_in),
    .scan_out        (s4_scan_out)
  );

  are_slice u_slice5 (
    .clk             (clk),
    .rst_n           (slice_rst_n[5]),
    .in_valid        (s5_in_valid),
    .in_data         (s5_in_data),
    .in_last         (s5_in_last),
    .in_ready        (s5_in_ready),
    .out_valid       (s5_out_valid),
    .out_data        (s5_out_data),
    .out_first       (s5_out_first),
    .out_last        (s5_out_last),
    .out_verdict     (s5_out_verdict),
    .out_ready       (s5_out_ready),
    .jt_valid        (jt_valid[5]),
    .jt_index        (job_index),
    .jt_entry        (job_entry),
    .jt_done         (jt_done[5]),
    .tick            (tick[5]),
    .nack_flit_valid (nack_flit_valid[5]),
    .nack_flit       (nack_flit[5]),
    .nack_credit     (nack_credit[5]),
    .scan_en         (scan_en),
    .scan_in         (s5_scan_in),
    .scan_out        (s5_scan_out)
  );

  are_slice u_slice6 (
    .clk             (clk),
    .rst_n           (slice_rst_n[6]),
    .in_valid        (s6_in_valid),
    .in_data         (s6_in_data),
    .in_last         (s6_in_last),
    .in_ready        (s6_in_ready),
    .out_valid       (s6_out_valid),
    .out_data        (s6_out_data),
    .out_first       (s6_out_first),
    .out_last        (s6_out_last),
    .out_verdict     (s6_out_verdict),
    .out_ready       (s6_out_ready),
    .jt_valid        (jt_valid[6]),
    .jt_index        (job_index),
    .jt_entry        (job_entry),
    .jt_done         (jt_done[6]),
    .tick            (tick[6]),
    .nack_flit_valid (nack_flit_valid[6]),
    .nack_flit       (nack_flit[6]),
    .nack_credit     (nack_credit[6]),
    .scan_en         (scan_en),
    .scan_in         (s6_scan_in),
    .scan_out        (s6_scan_out)
  );

  are_slice u_slice7 (
    .clk             (clk),
    .rst_n           (slice_rst_n[7]),
    .in_valid        (s7_in_valid),
    .in_data         (s7_in_data),
    .in_last         (s7_in_last),
    .in_ready        (s7_in_ready),
    .out_valid       (s7_out_valid),
    .out_data        (s7_out_data),
    .out_first       (s7_out_first),
    .out_last        (s7_out_last),
    .out_verdict     (s7_out_verdict),
    .out_ready       (s7_out_ready),
    .jt_valid        (jt_valid[7]),
    .jt_index        (job_index),
    .jt_entry        (job_entry),
    .jt_done         (jt_done[7]),
    .tick            (tick[7]),
    .nack_flit_valid (nack_flit_valid[7]),
    .nack_flit       (nack_flit[7]),
    .nack_credit     (nack_credit[7]),
    .scan_en         (scan_en),
    .scan_in         (s7_scan_in),
    .scan_out        (s7_scan_out)
  );

  // Scan
  assign scan_out = 3'b000;

endmodule
