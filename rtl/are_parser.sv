// Header parser with the ingress register, beat framing and the local job table.
// Every beat is captured next to the pins and numbered within its contribution, and a
// header is checked against the job table in the cycle after its capture, while the
// tables that its fields address are read. The job table copy changes only on a job
// table write, so its entries sit behind clock gates.
module are_parser
  import are_pkg::*;
#(
  parameter int SLOTS = 1024
) (
  input logic clk,
  input logic reset,
  input logic scan_en,

  // ingress pins
  input logic in_valid,
  input logic [BEAT_W-1:0] in_data,
  input logic in_last,
  output logic in_ready,
  input logic ready_allowed,

  // job table write pins
  input logic jt_valid,
  input logic [JOB_W-1:0] jt_index,
  input logic [ENTRY_W-1:0] jt_entry,

  // captured job table write
  output logic jt_load,
  output logic [JOB_W-1:0] jt_load_index,
  output job_entry_t jt_load_entry,
  output job_entry_t jt_old_entry,
  output job_entry_t job_table [JOBS],
  input logic [JOBS-1:0] job_busy,

  // beat in the ingress register
  output logic [BEAT_W-1:0] beat_data,
  output logic header_now,
  output logic start_now,
  output logic payload_now,
  output logic end_now,
  output logic bad_now,
  output logic [JOB_W-1:0] header_job,
  output logic [RANK_W-1:0] header_rank,
  output logic [SLOT_INDEX_W-1:0] header_slot,

  // checked header, held until the next header
  output logic [JOB_W-1:0] parsed_job,
  output logic [EPOCH_W-1:0] parsed_epoch,
  output logic [RANK_W-1:0] parsed_rank,
  output logic [PSN_W-1:0] parsed_psn,
  output logic [PSN_W-1:0] parsed_psn_next,
  output logic [SLOT_W-1:0] parsed_slot,
  output logic [FAN_IN_W-1:0] parsed_fan_in,
  output logic parsed_single,
  output logic parsed_fields_ok
);

  logic in_ready_q;
  logic beat_valid;
  logic beat_last;
  logic [2:0] previous_position;
  logic previous_last;
  logic [2:0] position;

  // ingress register
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      in_ready_q <= 1'b0;
    end else begin
      beat_valid <= in_valid && in_ready_q;
      in_ready_q <= ready_allowed;
    end
  end

  always_ff @(posedge clk) begin
    beat_last <= in_last;
    beat_data <= in_data;
  end

  assign in_ready = in_ready_q;

  // beat numbering, 4 marks beats past a long contribution
  always_ff @(posedge clk) begin
    if (reset) begin
      previous_position <= 3'd0;
      previous_last <= 1'b1;
    end else if (beat_valid) begin
      previous_position <= position;
      previous_last <= beat_last;
    end
  end

  always_comb begin
    if (previous_last) begin
      position = 3'd0;
    end else if (previous_position == 3'd4) begin
      position = 3'd4;
    end else begin
      position = previous_position + 3'd1;
    end
  end

  assign header_now = beat_valid && (position == 3'd0);
  assign start_now = header_now && !beat_last;
  assign payload_now = beat_valid && (position != 3'd0) && (position != 3'd4);
  assign end_now = beat_valid && (position == 3'd3) && beat_last;
  assign bad_now = beat_valid && ((beat_last && position < 3'd3) || (!beat_last && position == 3'd3));

  assign header_rank = beat_data[HDR_RANK_LSB +: RANK_W];
  assign header_slot = beat_data[HDR_SLOT_LSB +: SLOT_INDEX_W];

  // job table write capture
  logic jt_valid_q;
  logic [JOB_W-1:0] jt_index_q;
  logic [ENTRY_W-1:0] jt_entry_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      jt_valid_q <= 1'b0;
    end else begin
      jt_valid_q <= jt_valid;
    end
  end

  always_ff @(posedge clk) begin
    jt_index_q <= jt_index;
    jt_entry_q <= jt_entry;
  end

  assign jt_load = jt_valid_q;
  assign jt_load_index = jt_index_q;
  assign jt_load_entry = job_entry_t'(jt_entry_q);
  assign jt_old_entry = job_table[jt_index_q];

  // job table copy
  for (genvar job = 0; job < JOBS; job++) begin : g_entry
    logic entry_clk;
    logic entry_load;
    job_entry_t entry_q;

    assign entry_load = reset || (jt_valid_q && jt_index_q == JOB_W'(job));

    are_clock_gate u_gate (
      .clk(clk),
      .enable(entry_load),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        entry_q <= '0;
      end else begin
        entry_q <= job_entry_t'(jt_entry_q);
      end
    end

    assign job_table[job] = entry_q;
  end

  // field checks
  logic [PSN_W-1:0] header_psn;
  logic [SLOT_W-1:0] header_slot_field;
  logic entry_enable;
  logic [FAN_IN_W-1:0] entry_fan_in;
  logic [RANK_W-1:0] entry_rank_base;
  logic [SLOT_W-1:0] entry_slot_base;
  logic [3:0] entry_window;
  logic [RANK_W:0] rank_offset;
  logic rank_ok;
  logic [SLOT_INDEX_W-1:0] mask;
  logic [SLOT_W-1:0] expected_slot;
  logic slot_ok;
  logic job_ok;

  assign header_job = beat_data[HDR_JOB_LSB +: JOB_W];
  assign header_psn = beat_data[HDR_PSN_LSB +: PSN_W];
  assign header_slot_field = beat_data[HDR_SLOT_LSB +: SLOT_W];
  assign entry_enable = job_table[header_job].enable;
  assign entry_fan_in = job_table[header_job].fan_in;
  assign entry_rank_base = job_table[header_job].rank_base;
  assign entry_slot_base = job_table[header_job].slot_base;
  assign entry_window = job_table[header_job].window;

  assign rank_offset = {1'b0, header_rank} - {1'b0, entry_rank_base};
  assign rank_ok = !rank_offset[RANK_W] && ({1'b0, rank_offset[RANK_W-1:0]} < entry_fan_in);

  assign mask = window_mask(entry_window);
  assign expected_slot = entry_slot_base | {1'b0, header_psn[SLOT_INDEX_W-1:0] & mask};
  assign slot_ok = (header_slot_field == expected_slot) && (header_slot_field < SLOT_W'(SLOTS));

  assign job_ok = entry_enable && !job_busy[header_job] && !(jt_valid_q && jt_index_q == header_job);

  always_ff @(posedge clk) begin
    if (header_now) begin
      parsed_job <= header_job;
      parsed_epoch <= beat_data[HDR_EPOCH_LSB +: EPOCH_W];
      parsed_rank <= header_rank;
      parsed_psn <= header_psn;
      parsed_psn_next <= header_psn + 1'b1;
      parsed_slot <= header_slot_field;
      parsed_fan_in <= entry_fan_in;
      parsed_single <= (entry_fan_in == FAN_IN_W'(1));
      parsed_fields_ok <= job_ok && rank_ok && slot_ok;
    end
  end

endmodule
