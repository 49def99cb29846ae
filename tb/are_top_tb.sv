// Top testbench: configuration, ingress, egress and NACK ports of the chip
module are_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import are_ref_pkg::*;

  localparam int SLICES = 8;
  localparam real REF_PERIOD_NS = 6.4;

  logic clk = 1'b0;
  logic ref_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ref_rst_n = 1'b0;
  logic in_valid [SLICES];
  logic [511:0] in_data [SLICES];
  logic in_last [SLICES];
  wire in_ready [SLICES];
  wire out_valid [SLICES];
  wire [511:0] out_data [SLICES];
  wire out_first [SLICES];
  wire out_last [SLICES];
  wire [18:0] out_verdict [SLICES];
  logic out_ready [SLICES];
  logic [7:0] slice_scan_in [SLICES];
  wire [7:0] slice_scan_out [SLICES];
  logic cfg_valid = 1'b0;
  logic [63:0] cfg_data = '0;
  logic cfg_last = 1'b0;
  wire cfg_ready;
  wire cfg_rsp_valid;
  wire [63:0] cfg_rsp_data;
  wire cfg_rsp_last;
  logic cfg_rsp_ready = 1'b0;
  wire nack_valid;
  wire [2:0] nack_slice;
  wire [3:0] nack_job;
  wire [7:0] nack_epoch;
  wire [23:0] nack_psn;
  wire [7:0] nack_rank;
  wire [1:0] nack_cause;
  logic nack_ready = 1'b0;
  logic scan_en = 1'b0;
  logic [2:0] scan_in = '0;
  wire [2:0] scan_out;

  are_top dut (
    .clk(clk),
    .ref_clk(ref_clk),
    .rst_n(rst_n),
    .ref_rst_n(ref_rst_n),
    .s0_in_valid(in_valid[0]),
    .s0_in_data(in_data[0]),
    .s0_in_last(in_last[0]),
    .s0_in_ready(in_ready[0]),
    .s0_out_valid(out_valid[0]),
    .s0_out_data(out_data[0]),
    .s0_out_first(out_first[0]),
    .s0_out_last(out_last[0]),
    .s0_out_verdict(out_verdict[0]),
    .s0_out_ready(out_ready[0]),
    .s0_scan_in(slice_scan_in[0]),
    .s0_scan_out(slice_scan_out[0]),
    .s1_in_valid(in_valid[1]),
    .s1_in_data(in_data[1]),
    .s1_in_last(in_last[1]),
    .s1_in_ready(in_ready[1]),
    .s1_out_valid(out_valid[1]),
    .s1_out_data(out_data[1]),
    .s1_out_first(out_first[1]),
    .s1_out_last(out_last[1]),
    .s1_out_verdict(out_verdict[1]),
    .s1_out_ready(out_ready[1]),
    .s1_scan_in(slice_scan_in[1]),
    .s1_scan_out(slice_scan_out[1]),
    .s2_in_valid(in_valid[2]),
    .s2_in_data(in_data[2]),
    .s2_in_last(in_last[2]),
    .s2_in_ready(in_ready[2]),
    .s2_out_valid(out_valid[2]),
    .s2_out_data(out_data[2]),
    .s2_out_first(out_first[2]),
    .s2_out_last(out_last[2]),
    .s2_out_verdict(out_verdict[2]),
    .s2_out_ready(out_ready[2]),
    .s2_scan_in(slice_scan_in[2]),
    .s2_scan_out(slice_scan_out[2]),
    .s3_in_valid(in_valid[3]),
    .s3_in_data(in_data[3]),
    .s3_in_last(in_last[3]),
    .s3_in_ready(in_ready[3]),
    .s3_out_valid(out_valid[3]),
    .s3_out_data(out_data[3]),
    .s3_out_first(out_first[3]),
    .s3_out_last(out_last[3]),
    .s3_out_verdict(out_verdict[3]),
    .s3_out_ready(out_ready[3]),
    .s3_scan_in(slice_scan_in[3]),
    .s3_scan_out(slice_scan_out[3]),
    .s4_in_valid(in_valid[4]),
    .s4_in_data(in_data[4]),
    .s4_in_last(in_last[4]),
    .s4_in_ready(in_ready[4]),
    .s4_out_valid(out_valid[4]),
    .s4_out_data(out_data[4]),
    .s4_out_first(out_first[4]),
    .s4_out_last(out_last[4]),
    .s4_out_verdict(out_verdict[4]),
    .s4_out_ready(out_ready[4]),
    .s4_scan_in(slice_scan_in[4]),
    .s4_scan_out(slice_scan_out[4]),
    .s5_in_valid(in_valid[5]),
    .s5_in_data(in_data[5]),
    .s5_in_last(in_last[5]),
    .s5_in_ready(in_ready[5]),
    .s5_out_valid(out_valid[5]),
    .s5_out_data(out_data[5]),
    .s5_out_first(out_first[5]),
    .s5_out_last(out_last[5]),
    .s5_out_verdict(out_verdict[5]),
    .s5_out_ready(out_ready[5]),
    .s5_scan_in(slice_scan_in[5]),
    .s5_scan_out(slice_scan_out[5]),
    .s6_in_valid(in_valid[6]),
    .s6_in_data(in_data[6]),
    .s6_in_last(in_last[6]),
    .s6_in_ready(in_ready[6]),
    .s6_out_valid(out_valid[6]),
    .s6_out_data(out_data[6]),
    .s6_out_first(out_first[6]),
    .s6_out_last(out_last[6]),
    .s6_out_verdict(out_verdict[6]),
    .s6_out_ready(out_ready[6]),
    .s6_scan_in(slice_scan_in[6]),
    .s6_scan_out(slice_scan_out[6]),
    .s7_in_valid(in_valid[7]),
    .s7_in_data(in_data[7]),
    .s7_in_last(in_last[7]),
    .s7_in_ready(in_ready[7]),
    .s7_out_valid(out_valid[7]),
    .s7_out_data(out_data[7]),
    .s7_out_first(out_first[7]),
    .s7_out_last(out_last[7]),
    .s7_out_verdict(out_verdict[7]),
    .s7_out_ready(out_ready[7]),
    .s7_scan_in(slice_scan_in[7]),
    .s7_scan_out(slice_scan_out[7]),
    .cfg_valid(cfg_valid),
    .cfg_data(cfg_data),
    .cfg_last(cfg_last),
    .cfg_ready(cfg_ready),
    .cfg_rsp_valid(cfg_rsp_valid),
    .cfg_rsp_data(cfg_rsp_data),
    .cfg_rsp_last(cfg_rsp_last),
    .cfg_rsp_ready(cfg_rsp_ready),
    .nack_valid(nack_valid),
    .nack_slice(nack_slice),
    .nack_job(nack_job),
    .nack_epoch(nack_epoch),
    .nack_psn(nack_psn),
    .nack_rank(nack_rank),
    .nack_cause(nack_cause),
    .nack_ready(nack_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.37;
    forever #(REF_PERIOD_NS / 2.0) ref_clk = ~ref_clk;
  end

  longint cycle;

  always @(posedge clk) cycle <= cycle + 1;

  // bench state
  are_timebase timebase;
  are_slice_model models[SLICES];
  are_slice_agent agents[SLICES];
  string test_name = "workload";
  int failure_count;
  longint watchdog = 100000;
  bit trace;

  // core reset as the ports see it
  bit core_reset;
  longint reset_assert_cycle = -1;
  int reset_allowance = 6;
  bit outputs_judged;
  bit slice_ready_seen [SLICES];
  longint slice_ready_cycle [SLICES];
  bit slice_fell [SLICES];
  longint slice_fall_cycle [SLICES];
  bit cfg_ready_seen;
  longint cfg_ready_cycle;
  bit measuring_reset;
  bit ready_held;

  bit out_ready_before [SLICES];

  // Set by the slice probe that the bench make file binds in: the job, its lagging rank
  // and its timeout as the probe watches them, and what the probe saw.
  bit slice_probe_bound;
  int probe_job = -1;
  int probe_rank = -1;
  int probe_timeout;
  longint probe_late_cycles;
  int probe_timeouts;
  int probe_floors_judged;

  function automatic void fail(string text);
    failure_count++;
    if (failure_count <= 20) $display("MISMATCH cycle %0d: %s", cycle, text);
  endfunction

  function automatic void collect();
    for (int k = 0; k < SLICES; k++) begin
      string found[$];
      agents[k].collect_errors(found);
      foreach (found[i]) fail(found[i]);
    end
  endfunction

  function automatic void finish_run();
    collect();
    for (int k = 0; k < SLICES; k++) $display("%s", agents[k].summary());
    if (failure_count > 0) begin
      $display("%0d mismatches", failure_count);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  // Tick estimate. The prescaler starts after the stretched reset and the tick
  // is pipelined to the slices; neither depth is specified, so the estimate sits
  // in the middle of 16 to 64 cycles and the timebase tolerance covers the rest.
  localparam int TICK_DELAY = 24;
  localparam int TICK_TOLERANCE = 40;
  int prescale_count;
  int prescale_divisor = 156;
  bit prescale_run;

  always @(posedge ref_clk) begin
    if (prescale_run && timebase != null) begin
      prescale_count++;
      if (prescale_count >= prescale_divisor) begin
        prescale_count = 0;
        timebase.add(cycle + TICK_DELAY);
      end
    end
  end

  function automatic void prescaler_start(int offset);
    prescale_count = offset;
    prescale_run = 1;
    timebase.running = 1;
    timebase.period = int'(real'(prescale_divisor) * REF_PERIOD_NS / period_ns);
  endfunction

  function automatic void prescaler_stop();
    prescale_run = 0;
    timebase.running = 0;
  endfunction

  // Job write against the NACKs of the job's earlier incarnation. From the write's
  // response until the test raises the new job's first rollback, no NACK of the job
  // may leave the port.
  localparam int REWRITE_JOB = 2;
  localparam int REWRITE_RANK = 40;
  localparam int REWRITE_SLOT_BASE = 64;
  localparam int REWRITE_LOG2W = 3;

  bit rewrite_waiting;
  bit rewrite_open;
  longint rewrite_response;
  longint rewrite_last_nack = -1;
  int rewrite_late;
  int rewrite_takes;

  function automatic void rewrite_answered();
    rewrite_waiting = 0;
    rewrite_open = 1;
    rewrite_response = cycle;
  endfunction

  function automatic void rewrite_nack_left(int k, bit [48:0] f);
    rewrite_takes++;
    if (int'(f[45:42]) != REWRITE_JOB) return;
    if (!rewrite_open) begin
      rewrite_last_nack = cycle;
      return;
    end
    rewrite_late++;
    fail($sformatf("slice %0d: NACK job %0d epoch %0d psn %0d rank %0d cause %s left at cycle %0d, %0d cycles after the response to the job write (cycle %0d) and before the new job's first rollback",
                   k, f[45:42], f[41:34], f[33:10], f[9:2], cause_name(int'(f[1:0])), cycle,
                   cycle - rewrite_response, rewrite_response));
  endfunction

  // configuration port
  typedef struct {
    int opcode;
    int index;
    int status;
    bit [42:0] mask;
    bit [42:0] value;
    int action;
    bit [42:0] entry;
    bit active;
  } response_t;

  localparam int ACTION_NONE = 0;
  localparam int ACTION_JOB = 1;
  localparam int ACTION_DIVISOR = 2;

  bit [63:0] command_beats[$];
  bit command_lasts[$];
  response_t command_after[$];
  response_t responses[$];
  bit cfg_valid_drive;
  bit cfg_ready_before;
  bit cfg_rsp_valid_before;
  bit cfg_rsp_ready_before;
  bit [63:0] cfg_rsp_data_before;
  bit cfg_rsp_last_before;
  bit serving;
  int cfg_rsp_ready_permille = 1000;
  longint cfg_first_accept = -1;

  // Bits 42:0 of a response carry what a read returns and are zero otherwise.
  localparam bit [42:0] ALL = '1;

  function automatic void cfg_command(int opcode, int index, bit [42:0] payload, int beats,
                                      int status, int action = ACTION_NONE,
                                      bit [42:0] mask = ALL, bit [42:0] value = '0,
                                      bit active = 1);
    response_t response;
    response.opcode = opcode;
    response.index = index;
    response.status = status;
    response.mask = mask;
    response.value = value;
    response.action = action;
    response.entry = payload;
    response.active = active;
    for (int i = 0; i < beats; i++) begin
      bit [63:0] beat;
      beat = {$urandom, $urandom};
      if (i == 0) beat = {opcode[3:0], index[3:0], beat[55:43], payload};
      command_beats.push_back(beat);
      command_lasts.push_back(i == beats - 1);
      if (i == beats - 1) command_after.push_back(response);
    end
  endfunction

  function automatic void cfg_cycle(bit reset_edge);
    if (reset_edge) begin
      cfg_valid_drive = 0;
      cfg_ready_before = 0;
      cfg_rsp_valid_before = 0;
      return;
    end

    // command beat moved at the last edge
    if (cfg_valid_drive && cfg_ready_before) begin
      bit last = command_lasts[0];
      if (cfg_first_accept < 0) cfg_first_accept = cycle;
      void'(command_beats.pop_front());
      void'(command_lasts.pop_front());
      cfg_valid_drive = 0;
      if (last) begin
        response_t response = command_after.pop_front();
        responses.push_back(response);
        serving = 1;
        if (response.action == ACTION_JOB && response.status == 0)
          for (int k = 0; k < SLICES; k++) models[k].job_write_begin(response.index, response.entry);
      end
    end

    // response beat moved at the last edge
    if (cfg_rsp_valid_before && cfg_rsp_ready_before) take_response();
    else if (cfg_rsp_valid_before && (cfg_rsp_valid !== 1'b1 || cfg_rsp_data !== cfg_rsp_data_before))
      fail("cfg_rsp_data changed while cfg_rsp_ready was low");
    if (cfg_rsp_valid === 1'b1) serving = 0;
    if (serving && cfg_ready === 1'b1 && !cfg_valid_drive)
      fail("cfg_ready high while a command is being served");

    cfg_ready_before = (cfg_ready === 1'b1);
    cfg_rsp_valid_before = (cfg_rsp_valid === 1'b1);
    cfg_rsp_data_before = cfg_rsp_data;
    cfg_rsp_last_before = cfg_rsp_last;
    if (!cfg_valid_drive && command_beats.size() > 0) cfg_valid_drive = cfg_port_offer();
  endfunction

  function automatic void take_response();
    response_t expected;
    bit [63:0] data = cfg_rsp_data_before;
    if (responses.size() == 0) begin
      fail($sformatf("response %h without a command", data));
      return;
    end
    expected = responses.pop_front();
    if (trace)
      $display("%0d cfg response %h (opcode %0d index %0d status %0d expected)", cycle, data,
               expected.opcode, expected.index, expected.status);
    if (!cfg_rsp_last_before) fail("response beat without cfg_rsp_last");
    if (data[63:60] != expected.opcode[3:0] || data[59:56] != expected.index[3:0] ||
        data[55:52] != expected.status[3:0])
      fail($sformatf("response opcode %0d index %0d status %0d, expected opcode %0d index %0d status %0d",
                     data[63:60], data[59:56], data[55:52], expected.opcode, expected.index,
                     expected.status));
    else if (data[51:43] != 0 || (data[42:0] & expected.mask) != (expected.value & expected.mask))
      fail($sformatf("response to opcode %0d index %0d carries %h, expected %h (mask %h)",
                     expected.opcode, expected.index, data[51:0], expected.value, expected.mask));
    if (expected.action == ACTION_JOB && expected.status == 0) begin
      for (int k = 0; k < SLICES; k++) begin
        models[k].job_write_done(expected.index, cycle);
        agents[k].start_job(expected.index, expected.active);
      end
      if (rewrite_waiting && expected.index == REWRITE_JOB) rewrite_answered();
    end
    if (expected.action == ACTION_DIVISOR && expected.status == 0) begin
      prescale_divisor = int'(expected.entry[15:0]);
      timebase.period = int'(real'(prescale_divisor) * REF_PERIOD_NS / period_ns);
    end
  endfunction

  // NACK port
  bit nack_valid_before;
  bit nack_ready_before;
  bit [48:0] nack_fields_before;
  longint nack_present;
  int nack_ready_permille = 1000;
  int skipped [SLICES];

  function automatic bit [48:0] nack_fields();
    return {nack_slice, nack_job, nack_epoch, nack_psn, nack_rank, nack_cause};
  endfunction

  function automatic void nack_cycle(bit reset_edge);
    if (reset_edge) begin
      nack_valid_before = 0;
      return;
    end
    if (nack_valid_before && nack_ready_before) begin
      bit [48:0] f = nack_fields_before;
      int k = f[48:46];
      agents[k].nack(int'(f[45:42]), int'(f[41:34]), int'(f[33:10]), int'(f[9:2]), int'(f[1:0]),
                     nack_present);
      rewrite_nack_left(k, f);
      round_robin(k);
    end else if (nack_valid_before) begin
      if (nack_valid !== 1'b1 || nack_fields() !== nack_fields_before)
        fail("NACK port changed while nack_ready was low");
    end
    if (nack_valid === 1'b1 && (!nack_valid_before || nack_ready_before)) nack_present = cycle;
    nack_valid_before = (nack_valid === 1'b1);
    nack_fields_before = nack_fields();
  endfunction

  // No slice with a NACK waiting at the top may be passed over for a whole round.
  function automatic void round_robin(int served);
    skipped[served] = 0;
    for (int k = 0; k < SLICES; k++) begin
      if (k != served && waiting_at_top(k)) begin
        skipped[k]++;
        if (skipped[k] >= SLICES)
          fail($sformatf("NACK merge served %0d NACKs of other slices while slice %0d had one waiting",
                         skipped[k], k));
      end else if (k != served) begin
        skipped[k] = 0;
      end
    end
  endfunction

  function automatic bit waiting_at_top(int k);
    foreach (models[k].jobs[j])
      if (models[k].jobs[j].expected.size() > 0 &&
          models[k].jobs[j].expected[0].t_cause < cycle - 64)
        return 1;
    return 0;
  endfunction

  // one clock cycle
  event cycle_done;
  bit bench_started;

  always @(negedge clk) begin
    if (bench_started) cycle_work();
    ->cycle_done;
  end

  task automatic step();
    @(cycle_done);
  endtask

  task automatic run(longint cycles);
    repeat (cycles) step();
  endtask

  function automatic void cycle_work();
    bit reset_edge = core_reset;
    timebase.now = cycle;

    if (cycle > watchdog) begin
      fail($sformatf("watchdog: test %s still running at cycle %0d", test_name, cycle));
      finish_run();
    end

    check_outputs();

    for (int k = 0; k < SLICES; k++) begin
      agents[k].ingress_cycle(cycle, in_ready[k] === 1'b1, reset_edge);
      agents[k].egress_cycle(cycle, out_valid[k] === 1'b1, out_first[k], out_last[k],
                             out_data[k], out_verdict[k], out_ready_before[k], reset_edge);
    end
    nack_cycle(reset_edge);
    cfg_port_watch(reset_edge);
    cfg_cycle(reset_edge);

    // next drives
    for (int k = 0; k < SLICES; k++) begin
      in_valid[k] = agents[k].drive_valid;
      in_data[k] = agents[k].drive_valid ? agents[k].drive_data : 512'b0;
      in_last[k] = agents[k].drive_valid && agents[k].drive_last;
      out_ready[k] = reset_edge ? 1'b1 : agents[k].choose_out_ready(cycle);
      out_ready_before[k] = out_ready[k];
    end
    nack_ready = nack_port_ready();
    nack_ready_before = nack_ready;
    cfg_valid = cfg_valid_drive;
    cfg_data = cfg_valid_drive ? command_beats[0] : 64'b0;
    cfg_last = cfg_valid_drive && command_lasts[0];
    cfg_rsp_ready = cfg_port_rsp_drive ? cfg_port_rsp_ready() :
                    ($urandom_range(0, 999) < cfg_rsp_ready_permille);
    cfg_rsp_ready_before = cfg_rsp_ready;

    if (cycle % 64 == 0 && outputs_judged && !core_reset)
      for (int k = 0; k < SLICES; k++) begin
        string overdue = models[k].check_overdue(cycle, 1);
        if (overdue != "") fail({overdue, $sformatf(" (slice %0d)", k)});
      end

    collect();
    if (failure_count >= 20) finish_run();
  endfunction

  // Outputs are judged once a reset has acted. rst_n is asynchronous and is
  // synchronized and pipelined to the slices, so the ports fall within six
  // cycles of its assertion: they are judged from the sixth edge after it.
  function automatic void check_outputs();
    bit all_low = 1;
    if (reset_assert_cycle >= 0 && cycle >= reset_assert_cycle + reset_allowance - 1) outputs_judged = 1;
    if (!outputs_judged) return;

    for (int k = 0; k < SLICES; k++) begin
      if ($isunknown({in_ready[k], out_valid[k]}))
        fail($sformatf("slice %0d in_ready %b out_valid %b unknown", k, in_ready[k], out_valid[k]));
      if (out_valid[k] === 1'b1 && $isunknown({out_first[k], out_last[k], out_verdict[k]}))
        fail($sformatf("slice %0d egress control unknown with out_valid high", k));
    end
    if ($isunknown({cfg_ready, cfg_rsp_valid, nack_valid}))
      fail($sformatf("cfg_ready %b cfg_rsp_valid %b nack_valid %b unknown", cfg_ready, cfg_rsp_valid,
                     nack_valid));
    if (nack_valid === 1'b1 && $isunknown(nack_fields())) fail("NACK fields unknown with nack_valid high");
    if (cfg_rsp_valid === 1'b1 && $isunknown({cfg_rsp_data, cfg_rsp_last}))
      fail("response unknown with cfg_rsp_valid high");

    // with out_ready high and no NACK waiting, nothing may hold back the ingress
    if (ready_held)
      for (int k = 0; k < SLICES; k++)
        if (in_ready[k] !== 1'b1) fail($sformatf("slice %0d: in_ready low with out_ready high and no NACK waiting", k));

    if (!measuring_reset) return;
    // an in_ready that dips and rises again before the reset acts is traffic
    for (int k = 0; k < SLICES; k++) begin
      if (in_ready[k] === 1'b1 && cycle < reset_assert_cycle + reset_allowance) slice_fell[k] = 0;
      if (!slice_fell[k] && in_ready[k] === 1'b0) begin
        slice_fell[k] = 1;
        slice_fall_cycle[k] = cycle;
      end
      if (in_ready[k] !== 1'b0 || out_valid[k] !== 1'b0) all_low = 0;
      if (slice_fell[k] && !slice_ready_seen[k] && in_ready[k] === 1'b1 &&
          cycle >= reset_assert_cycle + reset_allowance) begin
        slice_ready_seen[k] = 1;
        slice_ready_cycle[k] = cycle;
      end
    end
    if (!cfg_ready_seen && cfg_ready === 1'b1 && cycle > reset_assert_cycle + reset_allowance) begin
      cfg_ready_seen = 1;
      cfg_ready_cycle = cycle;
    end
    // the stretched reset lasts at least 16 cycles from the first that it acts in
    if (cycle >= reset_assert_cycle + reset_allowance - 1 &&
        cycle < reset_assert_cycle + reset_allowance + 15) begin
      if (!all_low || cfg_ready !== 1'b0 || cfg_rsp_valid !== 1'b0 || nack_valid !== 1'b0)
        fail($sformatf("%0d cycles after rst_n fell: an in_ready, out_valid, cfg_ready, cfg_rsp_valid or nack_valid is high",
                       cycle - reset_assert_cycle));
    end
  endfunction

  // An asynchronous pulse on rst_n, placed off the clock edges.
  task automatic pulse_core_reset(real width_ns);
    step();
    #(period_ns * 0.3);
    rst_n = 1'b0;
    reset_assert_cycle = cycle + 1;
    measuring_reset = 1;
    foreach (slice_fell[k]) begin
      slice_fell[k] = 0;
      slice_ready_seen[k] = 0;
    end
    cfg_ready_seen = 0;
    core_reset = 1;
    prescaler_stop();
    #(width_ns);
    rst_n = 1'b1;
    prescale_divisor = 156;
    prescaler_start(-4);
  endtask

  // after the outputs fell: nothing from before the reset is expected any more
  function automatic void forget_all();
    core_reset = 0;
    for (int k = 0; k < SLICES; k++) agents[k].reset_all();
    command_beats.delete();
    command_lasts.delete();
    command_after.delete();
    responses.delete();
    serving = 0;
    cfg_valid_drive = 0;
    cfg_first_accept = -1;
  endfunction

  task automatic wait_all_ready(longint limit = 600);
    longint start = cycle;
    bit all;
    do begin
      step();
      all = cfg_ready_seen;
      foreach (slice_ready_seen[k]) all &= slice_ready_seen[k];
      if (cycle - start > limit) begin
        fail($sformatf("ports not ready %0d cycles after reset", limit));
        finish_run();
      end
    end while (!all);
    measuring_reset = 0;
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    ref_rst_n = 1'b0;
    core_reset = 1;
    reset_assert_cycle = cycle + 1;
    measuring_reset = 1;
    prescaler_stop();
    run(20);
    ref_rst_n = 1'b1;
    rst_n = 1'b1;
    prescaler_start(-4);
    core_reset = 0;
    wait_all_ready();
  endtask

  task automatic wait_responses(longint limit = 4000);
    longint start = cycle;
    while (command_beats.size() > 0 || responses.size() > 0) begin
      step();
      if (cycle - start > limit) begin
        fail($sformatf("%0d commands unanswered after %0d cycles", responses.size(), limit));
        finish_run();
      end
    end
  endtask

  function automatic bit [42:0] entry_of(int enable, int fanin, int rank_base, int slot_base,
                                         int log2w, int timeout);
    are_job_config entry = new(enable, fanin, rank_base, slot_base, log2w, timeout);
    return entry.encode();
  endfunction

  task automatic job_write(int job, int fanin, int rank_base, int slot_base, int log2w, int timeout,
                           bit active = 1, bit enable = 1);
    bit [42:0] entry = entry_of(enable, fanin, rank_base, slot_base, log2w, timeout);
    cfg_command(1, job, entry, 1, 0, ACTION_JOB, ALL, '0, active);
    wait_responses();
  endtask

  task automatic divisor_write(int divisor);
    cfg_command(3, 0, 43'(divisor), 1, divisor == 0 ? 3 : 0, ACTION_DIVISOR);
    wait_responses();
  endtask

  task automatic setup_mixed_jobs(int timeout_low, int timeout_high);
    int fanins[16] = '{1, 2, 3, 4, 8, 16, 64, 2, 5, 32, 6, 12, 3, 7, 4, 2};
    int log2ws[16] = '{4, 5, 4, 6, 5, 6, 4, 2, 7, 5, 3, 8, 5, 5, 4, 4};
    int order[16] = '{11, 8, 3, 5, 1, 4, 9, 12, 13, 0, 2, 6, 14, 15, 10, 7};
    int bases[16];
    int rank_base = 0;
    int slot_base = 0;
    foreach (order[i]) begin
      int j = order[i];
      int window = 1 << log2ws[j];
      slot_base = (slot_base + window - 1) / window * window;
      bases[j] = slot_base;
      slot_base += window;
    end
    for (int j = 0; j < 16; j++) begin
      job_write(j, fanins[j], rank_base, bases[j], log2ws[j], $urandom_range(timeout_low, timeout_high));
      rank_base += fanins[j];
    end
    for (int k = 0; k < SLICES; k++) agents[k].filler_job = 15;
  endtask

  function automatic void traffic(int loss, int replay, int errors, int overrun, int pause);
    for (int k = 0; k < SLICES; k++) begin
      agents[k].loss_permille = loss;
      agents[k].replay_permille = replay;
      agents[k].error_permille = errors;
      agents[k].overrun_permille = overrun;
      agents[k].pause_permille = pause;
      agents[k].random_traffic = 1;
    end
  endfunction

  function automatic bit all_drained();
    for (int k = 0; k < SLICES; k++)
      if (!agents[k].drained()) return 0;
    return command_beats.size() == 0 && responses.size() == 0;
  endfunction

  task automatic drain(longint limit = 4000);
    longint start = cycle;
    for (int k = 0; k < SLICES; k++) begin
      agents[k].random_traffic = 0;
      agents[k].out_ready_permille = 1000;
    end
    nack_ready_permille = 1000;
    cfg_rsp_ready_permille = 1000;
    while (!all_drained()) begin
      step();
      if (cycle - start > limit) begin
        for (int k = 0; k < SLICES; k++)
          if (!agents[k].drained())
            fail($sformatf("slice %0d not drained: %0d verdicts, %0d NACKs outstanding", k,
                           agents[k].expect_queue.size(), models[k].outstanding_nacks()));
        return;
      end
    end
    run(40);
  endtask

  function automatic void print_figures(bit ingress);
    real gbps = 0.0;
    int latency = -1;
    longint sweep = -1;
    for (int k = 0; k < SLICES; k++) begin
      gbps += agents[k].ingress_gbps(period_ns);
      if (agents[k].latency_count > 0 && agents[k].latency_max > latency) latency = agents[k].latency_max;
      if (agents[k].sweep_max > sweep) sweep = agents[k].sweep_max;
    end
    if (ingress) $display("FIGURE ingress_gbps %0.1f", gbps);
    if (latency >= 0) $display("FIGURE verdict_latency_cycles %0d", latency);
    if (ingress) begin
      $display("FIGURE sweep_cycles %0d", sweep);
      $display("FIGURE slots %0d", SLOTS);
    end
  endfunction

  // every slice at one beat a cycle
  task automatic test_workload();
    longint steady = 5000;
    divisor_write(64);
    setup_mixed_jobs(2, 4);
    traffic(10, 30, 8, 2, 2);
    for (int k = 0; k < SLICES; k++) begin
      agents[k].latency_exact = 1;
      agents[k].pause_min = 1500;
      agents[k].pause_max = 3000;
      agents[k].freeze_margin = 96;
    end
    run(300);
    for (int k = 0; k < SLICES; k++) begin
      agents[k].window_start = cycle + 1;
      agents[k].window_end = cycle + 1 + steady;
    end
    run(steady);
    drain();
    print_figures(1);
  endtask

  // every opcode and status, read-back, multi-beat packets
  task automatic test_config();
    bit [42:0] legal;
    cfg_rsp_ready_permille = 500;

    // after reset: default divisor, every entry zero
    cfg_command(4, 0, '0, 1, 0, ACTION_NONE, ALL, 43'd156);
    for (int j = 0; j < JOBS; j++) cfg_command(2, j, '0, 1, 0, ACTION_NONE, ALL, '0);
    wait_responses();

    // legal entries, edges of the legal ranges included
    legal = entry_of(1, 4, 8, 64, 4, 100);
    cfg_command(1, 9, entry_of(1, 1, 255, 512, 8, 1023), 1, 0, ACTION_JOB, ALL, '0, 0);
    cfg_command(1, 10, entry_of(1, 256, 0, 0, 9, 1), 1, 0, ACTION_JOB, ALL, '0, 0);
    cfg_command(1, 10, entry_of(0, 256, 0, 0, 9, 1), 1, 0, ACTION_JOB, ALL, '0, 0);
    cfg_command(2, 9, '0, 1, 0, ACTION_NONE, ALL, entry_of(1, 1, 255, 512, 8, 1023));
    cfg_command(2, 10, '0, 1, 0, ACTION_NONE, ALL, entry_of(0, 256, 0, 0, 9, 1));
    wait_responses();

    // background traffic on two jobs while the table is written
    job_write(5, 4, 100, 128, 4, 1023);
    job_write(6, 2, 110, 144, 3, 1023);
    traffic(10, 30, 0, 0, 0);
    for (int k = 0; k < SLICES; k++) agents[k].filler_job = 15;
    job_write(2, 4, 8, 64, 4, 100, 0);
    cfg_command(2, 2, '0, 1, 0, ACTION_NONE, ALL, legal);
    wait_responses();

    // illegal fields: status 3 and nothing changes
    cfg_command(1, 2, entry_of(1, 0, 8, 64, 4, 100), 1, 3);
    cfg_command(1, 2, entry_of(1, 257, 0, 64, 4, 100), 1, 3);
    cfg_command(1, 2, entry_of(1, 8, 250, 64, 4, 100), 1, 3);
    cfg_command(1, 2, entry_of(1, 4, 8, 72, 4, 100), 1, 3);
    cfg_command(1, 2, entry_of(1, 4, 8, 512, 9, 100), 1, 3);
    cfg_command(1, 2, entry_of(1, 4, 8, 0, 10, 100), 1, 3);
    cfg_command(1, 2, entry_of(1, 4, 8, 64, 4, 0), 1, 3);
    cfg_command(1, 2, entry_of(0, 0, 8, 64, 4, 100), 1, 3);
    cfg_command(1, 2, entry_of(0, 4, 8, 64, 4, 0), 1, 3);
    cfg_command(2, 2, '0, 1, 0, ACTION_NONE, ALL, legal);
    wait_responses();

    // divisor
    cfg_command(3, 0, 43'd0, 1, 3, ACTION_DIVISOR);
    cfg_command(4, 0, '0, 1, 0, ACTION_NONE, ALL, 43'd156);
    cfg_command(3, 0, 43'd200, 1, 0, ACTION_DIVISOR);
    cfg_command(4, 7, '0, 1, 0, ACTION_NONE, ALL, 43'd200);
    wait_responses();

    // unknown opcodes and packets of more than one beat
    cfg_command(0, 3, '0, 1, 1);
    cfg_command(5, 4, '0, 1, 1);
    cfg_command(15, 5, '0, 1, 1);
    cfg_command(1, 4, entry_of(1, 4, 20, 128, 4, 100), 2, 2);
    cfg_command(3, 0, 43'd9, 3, 2);
    cfg_command(2, 4, '0, 1, 0, ACTION_NONE, ALL, '0);
    cfg_command(4, 0, '0, 1, 0, ACTION_NONE, ALL, 43'd200);
    wait_responses();

    // the written job carries traffic on every slice
    for (int k = 0; k < SLICES; k++)
      for (int p = 0; p < 3; p++)
        for (int r = 8; r < 12; r++) agents[k].send(2, r, p);
    wait_settled(2);

    // disabled, then reused with new ranks and window: its contributions
    // are dropped with drop-error while the write is in progress
    cfg_command(1, 2, entry_of(0, 4, 8, 64, 4, 100), 1, 0, ACTION_JOB, ALL, '0, 0);
    wait_responses();
    for (int k = 0; k < SLICES; k++) agents[k].send(2, 8, 3);
    wait_settled(2);
    cfg_command(1, 2, entry_of(1, 64, 150, 256, 3, 1023), 1, 0, ACTION_JOB, ALL, '0, 0);
    run(12);
    for (int k = 0; k < SLICES; k++) agents[k].send_epoch_of(2, 0, 150, 0);
    wait_responses();
    for (int k = 0; k < SLICES; k++) begin
      for (int r = 150; r < 214; r++) agents[k].send(2, r, 0);
      agents[k].send(2, 8, 0);
    end
    wait_settled(2);
    for (int k = 0; k < SLICES; k++)
      if (models[k].jobs[2].oldest != 1 || agents[k].job_verdicts[2][DROP_ERROR] != 3)
        fail($sformatf("slice %0d: reused job did not start clean", k));
    drain();
  endtask

  task automatic wait_settled(int job, longint limit = 4000);
    longint start = cycle;
    bit all;
    do begin
      step();
      all = 1;
      for (int k = 0; k < SLICES; k++) all &= agents[k].job_settled(job);
      if (cycle - start > limit) begin
        fail("directed traffic did not settle");
        finish_run();
      end
    end while (!all);
  endtask

  // a short rst_n pulse with NACKs in flight
  task automatic test_reset_core();
    divisor_write(64);
    setup_mixed_jobs(2, 4);
    traffic(40, 30, 5, 0, 0);
    run(800);
    nack_ready_permille = 0;
    run(600);
    nack_ready_permille = 1000;
    run(3);
    $display("reset pulse at cycle %0d", cycle);
    pulse_core_reset(2.3 * period_ns);
    run(reset_allowance + 1);
    forget_all();

    // an access waits at every port for the first cycle it can be taken
    for (int k = 0; k < SLICES; k++) agents[k].send_epoch_of(3, 0, 20, 0);
    cfg_command(4, 0, '0, 1, 0, ACTION_NONE, ALL, 43'd156);
    cfg_command(2, 3, '0, 1, 0, ACTION_NONE, ALL, '0);
    wait_all_ready();
    for (int k = 0; k < SLICES; k++) begin
      $display("slice %0d: in_ready fell %0d cycles after rst_n, rose %0d cycles after",
               k, slice_fall_cycle[k] - reset_assert_cycle, slice_ready_cycle[k] - reset_assert_cycle);
      if (slice_ready_cycle[k] - slice_fall_cycle[k] < 256)
        fail($sformatf("slice %0d: in_ready low for only %0d cycles", k,
                       slice_ready_cycle[k] - slice_fall_cycle[k]));
    end
    $display("cfg_ready rose %0d cycles after rst_n", cfg_ready_cycle - reset_assert_cycle);
    if (cfg_ready_cycle - reset_assert_cycle < 2 + 16 + 384)
      fail("cfg_ready rose before 384 cycles after the stretched reset could have ended");
    run(3);
    if (cfg_first_accept != cfg_ready_cycle + 1)
      fail("command offered when cfg_ready rose was not taken at the next edge");
    for (int k = 0; k < SLICES; k++)
      if (agents[k].first_accept != slice_ready_cycle[k] + 1)
        fail($sformatf("slice %0d: beat offered when in_ready rose was not taken at the next edge", k));
    wait_responses();

    // everything works as new
    divisor_write(64);
    setup_mixed_jobs(2, 4);
    traffic(20, 30, 5, 0, 0);
    nack_ready_permille = 700;
    run(2500);
    drain();
  endtask

  // ref_rst_n alone: no tick, timeout or retry from it
  task automatic test_reset_ref();
    longint start;
    longint held = 6000;
    int earlier;
    divisor_write(64);
    job_write(0, 2, 0, 0, 2, 6, 0);
    job_write(1, 2, 2, 4, 2, 6, 0);
    job_write(5, 4, 100, 64, 4, 1023);
    job_write(6, 2, 110, 80, 3, 1023);
    traffic(0, 20, 0, 0, 0);
    for (int k = 0; k < SLICES; k++) begin
      agents[k].filler_job = 15;
      agents[k].react[1] = 0;
      agents[k].send(0, 0, 0);
      agents[k].send(1, 2, 0);
      agents[k].send(1, 3, 0);
      agents[k].send(1, 2, 2);
    end
    run(2 * 410);

    // held for many tick periods while traffic and configuration go on
    @(negedge clk);
    #(period_ns * 0.4);
    ref_rst_n = 1'b0;
    prescaler_stop();
    start = cycle;
    earlier = 0;
    for (int k = 0; k < SLICES; k++) earlier += agents[k].causes_seen[CAUSE_TIMEOUT] + agents[k].causes_seen[CAUSE_RETRY];
    while (cycle - start < held) begin
      if ((cycle - start) % 1500 == 700) cfg_command(4, 0, '0, 1, 0, ACTION_NONE, ALL, 43'd64);
      step();
    end
    begin
      int counted = 0;
      for (int k = 0; k < SLICES; k++) counted += agents[k].causes_seen[CAUSE_TIMEOUT] + agents[k].causes_seen[CAUSE_RETRY];
      $display("timeout and retry NACKs during the reset: %0d", counted - earlier);
    end
    ref_rst_n = 1'b1;
    prescaler_start(-3);
    cfg_command(4, 0, '0, 1, 0, ACTION_NONE, ALL, 43'd64);
    for (int k = 0; k < SLICES; k++) agents[k].send(5, 100, agents[k].send_next[100]);

    // the timeouts and retries come once ticks resume
    start = cycle;
    while (cycle - start < 8000) begin
      bit all = 1;
      for (int k = 0; k < SLICES; k++)
        all &= agents[k].causes_seen[CAUSE_TIMEOUT] > 0 && agents[k].causes_seen[CAUSE_RETRY] > 0;
      if (all) break;
      step();
    end
    for (int k = 0; k < SLICES; k++)
      if (agents[k].causes_seen[CAUSE_TIMEOUT] == 0 || agents[k].causes_seen[CAUSE_RETRY] == 0)
        fail($sformatf("slice %0d: no timeout or no retry after ref_rst_n was released", k));
    for (int k = 0; k < SLICES; k++) agents[k].react[1] = 1;
    drain();
  endtask

  // random out_ready on every slice and random nack_ready, with wrong-length
  // contributions, bubbles and a tick fast enough for the slice time to pass 256
  task automatic test_backpressure();
    divisor_write(2);
    ref_reset_pulse(20);
    for (int k = 0; k < SLICES; k++) begin
      models[k].latency_tolerance = 3000;
      agents[k].freeze_margin = 600;
      agents[k].out_ready_permille = 550;
      agents[k].ready_burst_max = 10;
      agents[k].idle_permille = 30;
      agents[k].bubble_permille = 60;
      agents[k].wrong_length_permille = 15;
    end
    setup_mixed_jobs(60, 120);
    traffic(20, 40, 8, 2, 2);
    nack_ready_permille = 400;
    run(5000);
    drain(8000);
  endtask

  // The prescaler counts from zero after ref_rst_n, which gives a divisor
  // written while it runs a clean start.
  task automatic ref_reset_pulse(int ref_cycles);
    @(negedge clk);
    #(period_ns * 0.4);
    ref_rst_n = 1'b0;
    prescaler_stop();
    #(REF_PERIOD_NS * ref_cycles);
    ref_rst_n = 1'b1;
    prescaler_start(-3);
  endtask

  // exactly 7 cycles from header to first egress beat on every slice
  task automatic test_latency();
    divisor_write(64);
    ready_held = 1;
    setup_mixed_jobs(20, 40);
    traffic(0, 10, 5, 0, 0);
    for (int k = 0; k < SLICES; k++) agents[k].latency_exact = 1;
    run(2000);
    drain();
    ready_held = 0;
    print_figures(0);
  endtask

  // Rollback rules on directed jobs, the same on every slice: which slots a
  // clear leaves valid, the floor and rebase after a quiet walk pass, the retry
  // timer, and a full rollback budget taken in one burst.
  localparam int BURST_SPACING = 700;

  function automatic void expect_count(int job, bit [3:0] code, int count);
    for (int k = 0; k < SLICES; k++)
      if (agents[k].job_verdicts[job][code] != count)
        fail($sformatf("slice %0d job %0d: %0d verdicts %s, expected %0d", k, job,
                       agents[k].job_verdicts[job][code], verdict_name(code), count));
  endfunction

  task automatic test_rollback();
    divisor_write(16);
    job_write(1, 2, 0, 150, 1, 1023, 0);
    job_write(2, 2, 2, 384, 3, 1023, 0);
    job_write(3, 2, 4, 632, 3, 1023, 0);
    job_write(5, 2, 6, 16, 3, 1023, 0);
    job_write(4, 240, 8, 0, 0, 1023, 0);
    job_write(0, 2, 252, 72, 2, 3, 0);
    job_write(15, 2, 250, 64, 2, 3, 0);
    job_write(7, 2, 248, 400, 3, 1023, 0);

    // Slots of PSNs from the oldest up to the new floor keep their state, and
    // the slots from the floor to the end of the window are cleared. Jobs 3 and 7
    // roll back to a floor at the first slot of their window, and job 7's window
    // starts at slot 400, in the middle of a 32-slot group of the valid bits.
    for (int k = 0; k < SLICES; k++) begin
      agents[k].send_epoch_of(1, 0, 0, 0);
      agents[k].send_epoch_of(1, 0, 1, 0);
      agents[k].send_epoch_of(1, 0, 0, 1);
      agents[k].send_epoch_of(1, 0, 0, 3);
      agents[k].send_epoch_of(2, 0, 2, 0);
      agents[k].send_epoch_of(2, 0, 2, 2);
      agents[k].send_epoch_of(3, 0, 4, 0);
      agents[k].send_epoch_of(3, 0, 5, 1);
      agents[k].send_epoch_of(7, 0, 248, 0);
      agents[k].send_epoch_of(7, 0, 249, 1);
    end
    for (int j = 1; j <= 3; j++) wait_settled(j);
    wait_settled(7);
    for (int k = 0; k < SLICES; k++) begin
      agents[k].send_epoch_of(1, 0, 1, 1);
      agents[k].send_epoch_of(2, 0, 3, 0);
      agents[k].send_epoch_of(3, 1, 4, 0);
      agents[k].send_epoch_of(7, 1, 248, 0);
    end
    for (int j = 1; j <= 3; j++) wait_settled(j);
    wait_settled(7);
    expect_count(1, ACCEPT_COMPLETE, 2);
    expect_count(2, ACCEPT_COMPLETE, 1);
    expect_count(3, ACCEPT_FIRST, 2);
    expect_count(7, ACCEPT_FIRST, 2);

    // A gap whose floor PSN never comes: the retry timer sends the NACK again
    // after every timeout, and restarts each time.
    for (int k = 0; k < SLICES; k++) begin
      agents[k].react[0] = 0;
      agents[k].react[15] = 0;
      agents[k].send_epoch_of(0, 0, 252, 1);
      agents[k].send_epoch_of(15, 0, 250, 1);
    end
    wait_settled(0);
    wait_settled(15);

    // Rank 7, the job's last, falls behind at the first rollback and stays
    // silent. After two walk passes every rank of the job has been rebased, so
    // the second rollback takes its own PSN as the floor, and rank 7 is then
    // expected at the first floor.
    for (int k = 0; k < SLICES; k++) begin
      for (int p = 0; p < 3; p++) agents[k].send_epoch_of(5, 0, 7, p);
      agents[k].send_epoch_of(5, 0, 6, 0);
      agents[k].send_epoch_of(5, 0, 6, 2);
    end
    wait_settled(5);
    run(2 * WALK_PASS_CYCLES + 64);
    for (int k = 0; k < SLICES; k++) begin
      agents[k].send_epoch_of(5, 1, 6, 1);
      agents[k].send_epoch_of(5, 1, 6, 2);
      agents[k].send_epoch_of(5, 1, 6, 4);
    end
    wait_settled(5);
    for (int k = 0; k < SLICES; k++)
      if (models[k].jobs[5].floor != 3)
        fail($sformatf("slice %0d: second rollback of job 5 set floor %0d, expected 3 after a quiet walk pass",
                       k, models[k].jobs[5].floor));
    for (int k = 0; k < SLICES; k++) begin
      agents[k].send_epoch_of(5, 2, 7, 1);
      agents[k].send_epoch_of(5, 2, 7, 2);
    end
    wait_settled(5);
    expect_count(5, ACCEPT_COMPLETE, 3);

    for (int k = 0; k < SLICES; k++)
      if (agents[k].causes_seen[CAUSE_RETRY] < 8)
        fail($sformatf("slice %0d: only %0d retry NACKs while jobs 0 and 15 waited for their floor PSN",
                       k, agents[k].causes_seen[CAUSE_RETRY]));

    // The slot of PSN 0 stays busy, so each resend of PSN 1 in the newest epoch
    // is a busy rollback. A burst of exactly the budget, one slice after the
    // other, must raise every rollback. One idle cycle before each header
    // spreads the rollbacks over every phase of the walk.
    for (int k = 0; k < SLICES; k++) agents[k].send_epoch_of(4, 0, 8, 0);
    wait_settled(4);
    for (int k = 0; k < SLICES; k++) begin
      agents[k].idle_permille = 1000;
      agents[k].bubble_max = 1;
    end
    for (int k = 0; k < SLICES; k++) begin
      for (int e = 0; e < ROLLBACK_BUDGET; e++) agents[k].send_epoch_of(4, e, 8, 1);
      run(BURST_SPACING);
    end
    wait_settled(4);
    expect_count(4, DROP_BUSY, ROLLBACK_BUDGET);
    for (int k = 0; k < SLICES; k++)
      if (agents[k].nacks_seen[4] != ROLLBACK_BUDGET)
        fail($sformatf("slice %0d: %0d NACKs for a burst of %0d busy rollbacks", k,
                       agents[k].nacks_seen[4], ROLLBACK_BUDGET));
    drain();
  endtask

  // The probe checks each timeout request of the job against its slot's start time,
  // and the floor against the rank's own rebase when a rank is given.
  function automatic void probe_watch(int job, int rank, int timeout);
    probe_job = job;
    probe_rank = rank;
    probe_timeout = timeout;
    probe_late_cycles = 2 * (timebase.period + 1) + 512;
    probe_timeouts = 0;
    probe_floors_judged = 0;
  endfunction

  function automatic void probe_expect(int timeouts, int floors, string what);
    if (!slice_probe_bound) begin
      $display("%s: no slice probe in this build, so the timeout requests inside the slices were not checked",
               what);
      return;
    end
    if (probe_timeouts != timeouts)
      fail($sformatf("%s: the probe saw %0d timeout requests of job %0d in the slices, expected %0d", what,
                     probe_timeouts, probe_job, timeouts));
    if (probe_floors_judged != floors)
      fail($sformatf("%s: the floor was judged with rank %0d not rebased in %0d slices, expected %0d",
                     what, probe_rank, probe_floors_judged, floors));
    probe_job = -1;
  endfunction

  // The last contribution that a slice sees leaves its slot waiting, and the
  // slot must still time out with no further traffic. A tick is 102 cycles at
  // divisor 16, so the NACK is due within six ticks and 512 cycles of the verdict.
  localparam int QUIET_TIMEOUT_LIMIT = 1200;

  task automatic test_quiet_timeout();
    longint start;
    bit all;
    divisor_write(16);
    job_write(6, 2, 40, 96, 3, 3, 0);
    probe_watch(6, -1, 3);
    for (int k = 0; k < SLICES; k++) agents[k].send_epoch_of(6, 0, 40, 0);
    wait_settled(6);
    start = cycle;
    do begin
      step();
      all = 1;
      for (int k = 0; k < SLICES; k++) all &= agents[k].causes_seen[CAUSE_TIMEOUT] > 0;
    end while (!all && cycle - start < QUIET_TIMEOUT_LIMIT);
    if (all) $display("timeout NACK on every slice within %0d cycles of the verdict", cycle - start);
    for (int k = 0; k < SLICES; k++)
      if (agents[k].causes_seen[CAUSE_TIMEOUT] == 0)
        fail($sformatf("slice %0d: no timeout NACK for the slot of its last contribution", k));
    probe_expect(SLICES, 0, "quiet timeout");
    for (int k = 0; k < SLICES; k++) begin
      agents[k].send_epoch_of(6, 1, 40, 0);
      agents[k].send_epoch_of(6, 1, 41, 0);
    end
    wait_settled(6);
    expect_count(6, ACCEPT_COMPLETE, 1);
    test_timeout_keeps_floor();
  endtask

  // A timeout that keeps the old floor cancels a contribution of its job that has
  // passed its rank compare and waits for its beats. Rank 61's gap rolls job 8 back
  // to PSN 0, rank 60 then opens slots 0 and 1 in epoch 1, and rank 61's PSN 0
  // stops after its header, which holds slot 0. Slot 1 times out at PSN 1. Rank 61
  // has not been rebased, so the floor stays 0 until a walk pass could have ended,
  // and the held contribution must end as drop-stale. Jobs 9 to 11 take up every
  // other rank, so that a pass reads all 256 ranks and cannot end within 256 cycles.
  // Inside each slice the probe checks the timeout request against slot 1's start
  // time, and the floor against what the walk has written to rank 61 since the gap
  // rollback, so that neither rests on the time that the walk takes.
  localparam int KEEP_FLOOR_LIMIT = 256;

  task automatic test_timeout_keeps_floor();
    are_contribution held[SLICES];
    longint gap_seen[SLICES];
    longint timeout_seen[SLICES];
    int timeouts_before[SLICES];
    longint start;
    bit all;
    job_write(8, 2, 60, 200, 2, 1, 0);
    job_write(9, 40, 0, 300, 0, 1023, 0);
    job_write(10, 18, 42, 301, 0, 1023, 0);
    job_write(11, 194, 62, 302, 0, 1023, 0);
    probe_watch(8, 61, 1);
    for (int k = 0; k < SLICES; k++) begin
      agents[k].react[8] = 0;
      gap_seen[k] = -1;
      timeout_seen[k] = -1;
      timeouts_before[k] = agents[k].causes_seen[CAUSE_TIMEOUT];
      agents[k].send_epoch_of(8, 0, 61, 1);
      agents[k].send_epoch_of(8, 1, 60, 0);
      agents[k].send_epoch_of(8, 1, 60, 1);
      held[k] = agents[k].make(8, 1, 61, 0);
      agents[k].plan.push_back(held[k]);
      agents[k].hold_owner = held[k];
      agents[k].hold_from = 1;
    end

    // hold until every slice has sent its timeout NACK
    start = cycle;
    do begin
      step();
      all = 1;
      for (int k = 0; k < SLICES; k++) begin
        if (gap_seen[k] < 0 && agents[k].nacks_seen[8] > 0) gap_seen[k] = cycle;
        if (timeout_seen[k] < 0 && agents[k].causes_seen[CAUSE_TIMEOUT] > timeouts_before[k]) begin
          timeout_seen[k] = cycle;
          if (agents[k].nack_psn[8] != 0 && cycle - gap_seen[k] < KEEP_FLOOR_LIMIT)
            fail($sformatf("slice %0d: timeout of job 8 at floor %0d, %0d cycles after the gap rollback, expected floor 0",
                           k, agents[k].nack_psn[8], cycle - gap_seen[k]));
        end
        all &= timeout_seen[k] >= 0;
      end
    end while (!all && cycle - start < QUIET_TIMEOUT_LIMIT);
    for (int k = 0; k < SLICES; k++) begin
      agents[k].hold_owner = null;
      if (timeout_seen[k] < 0)
        fail($sformatf("slice %0d: no timeout NACK of job 8 while rank 61's PSN 0 was held", k));
      else if (timeout_seen[k] - gap_seen[k] >= KEEP_FLOOR_LIMIT)
        fail($sformatf("slice %0d: timeout of job 8 came %0d cycles after the gap rollback, too late to keep the floor",
                       k, timeout_seen[k] - gap_seen[k]));
    end
    wait_settled(8);
    expect_count(8, DROP_STALE, 1);
    expect_count(8, ACCEPT_COMPLETE, 0);
    probe_expect(SLICES, SLICES, "timeout that keeps the floor");
  endtask

  // The first job write after a core reset, placed one cycle later on each
  // pass over a span around 505 cycles after in_ready rises, where the rank
  // table's own work after reset could still end. Contributions of the job
  // while it is written must all be dropped with drop-error.
  localparam int FIRST_WRITE_DELAY = 501;
  localparam int FIRST_WRITE_PASSES = 9;

  task automatic test_first_write();
    bit [42:0] entry = entry_of(1, 256, 0, 0, 2, 1023);
    job_write(1, 256, 0, 0, 2, 1023, 0);
    for (int pass = 0; pass < FIRST_WRITE_PASSES; pass++) begin
      longint opened;
      pulse_core_reset(2.3 * period_ns);
      run(reset_allowance + 1);
      forget_all();
      wait_all_ready();
      opened = slice_ready_cycle[0];
      for (int k = 1; k < SLICES; k++)
        if (slice_ready_cycle[k] != opened) fail($sformatf("slice %0d: in_ready rose %0d cycles after slice 0",
                                                            k, slice_ready_cycle[k] - opened));
      while (cycle < opened + FIRST_WRITE_DELAY + pass) step();
      cfg_command(1, 1, entry, 1, 0, ACTION_JOB, ALL, '0, 0);
      run(40);
      for (int k = 0; k < SLICES; k++)
        for (int r = 0; r < 4; r++) agents[k].send_epoch_of(1, 0, r, 0);
      wait_responses();
      wait_settled(1);
      for (int k = 0; k < SLICES; k++)
        if (agents[k].job_verdicts[1][DROP_ERROR] != 4 * (pass + 1)) begin
          fail($sformatf("slice %0d: %0d drop-error verdicts after pass %0d with the first write at %0d cycles",
                         k, agents[k].job_verdicts[1][DROP_ERROR], pass, FIRST_WRITE_DELAY + pass));
          finish_run();
        end
    end
    for (int k = 0; k < SLICES; k++)
      for (int r = 0; r < 4; r++) agents[k].send_epoch_of(1, 0, r, 0);
    wait_settled(1);
    expect_count(1, ACCEPT_MERGE, 3);
  endtask

  // Job 2 takes a gap on one slice and retries every tick. After its second retry has
  // left, the job is written again with the same entry, while nack_ready is held low
  // on the first pass and while six other jobs retry on every slice on the later ones,
  // the write placed a little later in the retry period on each pass. Each pass then
  // gives the new job traffic and a gap of its own, which the model judges with E = 0.
  // The gap moves between PSNs 1 and 2 from pass to pass, so that a retry of the
  // earlier incarnation would also differ from the new job's own.
  // The new job stays quiet for longer than a NACK takes through the slice queue, the
  // link and the port queue of a busy merge, so that a late NACK falls in the window.
  localparam int REWRITE_PASSES = 9;
  localparam int REWRITE_STEP = 7;
  localparam int REWRITE_HOLD = 300;
  localparam int REWRITE_QUIET = 256;
  localparam int REWRITE_OTHERS = 6;

  task automatic rewrite_wait_nacks(int k, int count, longint limit = 2000);
    longint start = cycle;
    while (agents[k].nacks_seen[REWRITE_JOB] < count) begin
      step();
      if (cycle - start > limit) begin
        fail($sformatf("slice %0d: job %0d gave %0d NACKs in %0d cycles, expected %0d", k, REWRITE_JOB,
                       agents[k].nacks_seen[REWRITE_JOB], limit, count));
        finish_run();
      end
    end
  endtask

  task automatic test_rewrite_nack();
    bit [42:0] entry = entry_of(1, 2, REWRITE_RANK, REWRITE_SLOT_BASE, REWRITE_LOG2W, 1);
    int k;
    int earlier;
    int firsts;
    int gap;
    divisor_write(1);
    job_write(REWRITE_JOB, 2, REWRITE_RANK, REWRITE_SLOT_BASE, REWRITE_LOG2W, 1, 0);
    for (int i = 0; i < REWRITE_OTHERS; i++) job_write(8 + i, 2, 2 * i, 128 + 4 * i, 2, 1, 0);
    rewrite_late = 0;

    for (int pass = 0; pass <= REWRITE_PASSES; pass++) begin
      int offset = (pass == 0) ? 0 : REWRITE_STEP * (pass - 1);
      longint offered;
      longint retried;
      int takes;
      k = pass % SLICES;

      // PSNs below the gap complete, then the gap and two retries
      gap = 1 + pass % 2;
      for (int p = 0; p < gap; p++) begin
        agents[k].send_epoch_of(REWRITE_JOB, 0, REWRITE_RANK, p);
        agents[k].send_epoch_of(REWRITE_JOB, 0, REWRITE_RANK + 1, p);
      end
      wait_settled(REWRITE_JOB);
      rewrite_open = 0;
      earlier = agents[k].nacks_seen[REWRITE_JOB];
      firsts = agents[k].job_verdicts[REWRITE_JOB][ACCEPT_FIRST];
      agents[k].send_epoch_of(REWRITE_JOB, 0, REWRITE_RANK, gap + 1);
      rewrite_wait_nacks(k, earlier + 3);
      retried = rewrite_last_nack;
      if (pass == REWRITE_PASSES) break;

      // The same entry again, with nack_ready held low across it on the first pass.
      // nack_ready rises after a fixed time and not on the response, since a response
      // that waits for the job's NACKs to leave would otherwise never come.
      run(offset);
      if (pass == 0) nack_port_mode = NACK_PORT_HOLD;
      offered = cycle;
      takes = rewrite_takes;
      rewrite_waiting = 1;
      cfg_command(1, REWRITE_JOB, entry, 1, 0, ACTION_JOB, ALL, '0, 0);
      if (pass == 0) begin
        run(REWRITE_HOLD);
        nack_port_mode = NACK_PORT_RANDOM;
      end
      wait_responses();
      $display("rewrite pass %0d on slice %0d: second retry left at cycle %0d, write offered at %0d, response at %0d, last NACK of job %0d before the response at %0d, %0d of %0d cycles with a NACK taken",
               pass, k, retried, offered, rewrite_response, REWRITE_JOB, rewrite_last_nack,
               rewrite_takes - takes, rewrite_response - offered);
      run(REWRITE_QUIET);

      // other jobs' gaps on every slice, retried at every tick from now on
      if (pass == 0) begin
        for (int s = 0; s < SLICES; s++)
          for (int i = 0; i < REWRITE_OTHERS; i++) agents[s].send_epoch_of(8 + i, 0, 2 * i, 1);
        for (int i = 0; i < REWRITE_OTHERS; i++) wait_settled(8 + i);
      end
    end

    // the last incarnation resends from its floor in epoch 1
    agents[k].send_epoch_of(REWRITE_JOB, 1, REWRITE_RANK, gap);
    agents[k].send_epoch_of(REWRITE_JOB, 1, REWRITE_RANK + 1, gap);
    wait_settled(REWRITE_JOB);
    if (agents[k].nack_epoch[REWRITE_JOB] != 1 || agents[k].nack_psn[REWRITE_JOB] != gap)
      fail($sformatf("slice %0d: last NACK of job %0d carries epoch %0d psn %0d, expected epoch 1 psn %0d", k,
                     REWRITE_JOB, agents[k].nack_epoch[REWRITE_JOB], agents[k].nack_psn[REWRITE_JOB], gap));
    if (agents[k].job_verdicts[REWRITE_JOB][ACCEPT_FIRST] != firsts + 1)
      fail($sformatf("slice %0d: PSN %0d of job %0d in epoch 1 was not accepted after the gap", k, gap,
                     REWRITE_JOB));
    $display("rewrite_nack: %0d NACKs of the earlier incarnation left after a write's response", rewrite_late);
  endtask

  // NACK port driver for the nack_port_ runs
  localparam int NACK_PORT_RANDOM = 0;
  localparam int NACK_PORT_EDGES = 1;
  localparam int NACK_PORT_TOGGLE = 2;
  localparam int NACK_PORT_HOLD = 3;

  int nack_port_mode = NACK_PORT_RANDOM;
  bit nack_port_checking;
  bit nack_port_valid_last;
  bit [2:0] nack_port_slice_last;
  bit nack_port_level;
  int nack_port_low_left;
  int nack_port_rises;
  int nack_port_refusals;
  int nack_port_crowded;
  int nack_port_takes;
  int nack_port_recent[$];

  // A NACK whose cause is this old has reached the top, because its clear
  // takes at most a quarter of the slots in cycles and the link a few more.
  localparam int NACK_PORT_SETTLE = 300;

  function automatic bit nack_port_waiting(int k);
    foreach (models[k].jobs[j])
      if (models[k].jobs[j].expected.size() > 0 &&
          models[k].jobs[j].expected[0].t_cause < cycle - NACK_PORT_SETTLE)
        return 1;
    return 0;
  endfunction

  // While every slice has a NACK waiting, a turn serves each slice once, so
  // no slice comes twice in eight takes.
  function automatic void nack_port_take(int served);
    int waiting = 0;
    nack_port_takes++;
    for (int k = 0; k < SLICES; k++) waiting += nack_port_waiting(k);
    if (waiting < SLICES) begin
      nack_port_recent.delete();
      return;
    end
    foreach (nack_port_recent[i])
      if (nack_port_recent[i] == served)
        fail($sformatf("slice %0d served twice within one round while every slice had a NACK waiting",
                       served));
    nack_port_recent.push_back(served);
    if (nack_port_recent.size() >= SLICES) void'(nack_port_recent.pop_front());
  endfunction

  function automatic bit nack_port_ready();
    bit valid_now = (nack_valid === 1'b1);
    bit taken = nack_port_valid_last && nack_ready_before;
    bit rose = valid_now && !nack_port_valid_last;
    bit level = 1;

    if (taken && nack_port_checking) nack_port_take(nack_port_slice_last);
    nack_port_valid_last = valid_now;
    nack_port_slice_last = nack_slice;

    case (nack_port_mode)
      NACK_PORT_TOGGLE: begin
        nack_port_level = !nack_port_level;
        level = nack_port_level;
      end
      NACK_PORT_HOLD: level = 0;
      NACK_PORT_EDGES: begin
        if (nack_port_low_left > 0) begin
          nack_port_low_left--;
          level = 0;
        end else if (rose) begin
          nack_port_rises++;
          nack_port_low_left = $urandom_range(0, 2);
          level = 0;
        end else if (taken && valid_now) begin
          int waiting = 0;
          for (int k = 0; k < SLICES; k++) waiting += waiting_at_top(k);
          if (waiting >= 2) nack_port_crowded++;
          nack_port_refusals++;
          nack_port_low_left = $urandom_range(0, 1);
          level = 0;
        end
      end
      default: level = ($urandom_range(0, 999) < nack_ready_permille);
    endcase
    return level;
  endfunction

  // Jobs 0 to 7 take directed gaps: two ranks, a window of four slots and a
  // timeout far beyond the run, so each gap gives exactly one NACK. Jobs 8 to
  // 14 carry random traffic and job 15 the drop-error filler.
  function automatic void nack_port_clear();
    nack_port_checking = 1;
    nack_port_rises = 0;
    nack_port_refusals = 0;
    nack_port_crowded = 0;
    nack_port_takes = 0;
    nack_port_low_left = 0;
    nack_port_recent.delete();
  endfunction

  task automatic nack_port_jobs();
    int fanins[7] = '{3, 4, 8, 2, 5, 6, 2};
    int log2ws[7] = '{4, 5, 4, 5, 3, 6, 4};
    int rank_base = 16;
    int slot_base = 64;
    divisor_write(64);
    for (int j = 0; j < 8; j++) job_write(j, 2, 2 * j, 4 * j, 2, 1023, 0);
    for (int i = 0; i < 7; i++) begin
      int window = 1 << log2ws[i];
      slot_base = (slot_base + window - 1) / window * window;
      job_write(8 + i, fanins[i], rank_base, slot_base, log2ws[i], $urandom_range(2, 4));
      rank_base += fanins[i];
      slot_base += window;
    end
    for (int k = 0; k < SLICES; k++) agents[k].filler_job = 15;
  endtask

  // One gap on every directed job of every slice. The second round uses the
  // other rank in the epoch that the first round's NACKs gave out.
  function automatic void nack_port_gaps(int round);
    for (int k = 0; k < SLICES; k++)
      for (int j = 0; j < 8; j++) agents[k].send_epoch_of(j, round, 2 * j + round, 1);
  endfunction

  function automatic void nack_port_expect_gaps(int count);
    for (int k = 0; k < SLICES; k++)
      if (agents[k].causes_seen[CAUSE_GAP] < count)
        fail($sformatf("slice %0d: %0d gap NACKs, expected at least %0d", k,
                       agents[k].causes_seen[CAUSE_GAP], count));
  endfunction

  task automatic nack_port_settle_gaps();
    for (int j = 0; j < 8; j++) wait_settled(j);
  endtask

  // nack_ready falls on the cycle a NACK appears, and on the cycle after a
  // take that leaves more NACKs queued
  task automatic test_nack_port_edges();
    nack_port_clear();
    nack_port_jobs();
    nack_port_mode = NACK_PORT_EDGES;
    nack_port_gaps(0);
    nack_port_settle_gaps();
    traffic(60, 30, 5, 0, 0);
    nack_port_gaps(1);
    run(2000);
    drain();
    nack_port_mode = NACK_PORT_RANDOM;
    nack_port_expect_gaps(16);
    $display("nack_port_edges: %0d refusals as a NACK appeared, %0d after a take, %0d of them with NACKs of several slices waiting",
             nack_port_rises, nack_port_refusals, nack_port_crowded);
    if (nack_port_rises < 50 || nack_port_crowded < 50)
      fail("nack_port_edges: too few refusals on a NACK's first cycle or with several slices waiting");
  endtask

  // nack_ready toggles every cycle while every slice raises rollbacks
  task automatic test_nack_port_toggle();
    nack_port_clear();
    nack_port_jobs();
    nack_port_mode = NACK_PORT_TOGGLE;
    traffic(80, 30, 5, 0, 0);
    nack_port_gaps(0);
    run(600);
    nack_port_gaps(1);
    run(1800);
    drain();
    nack_port_mode = NACK_PORT_RANDOM;
    nack_port_expect_gaps(16);
  endtask

  // nack_ready low for 500 cycles while NACKs pile up on every slice, then high
  task automatic test_nack_port_hold();
    longint rose;
    int taken_before;
    nack_port_clear();
    nack_port_jobs();
    nack_port_mode = NACK_PORT_HOLD;
    traffic(60, 30, 5, 0, 0);
    nack_port_gaps(0);
    taken_before = nack_port_takes;
    run(500);
    for (int k = 0; k < SLICES; k++) agents[k].random_traffic = 0;
    for (int k = 0; k < SLICES; k++)
      if (!nack_port_waiting(k)) fail($sformatf("nack_port_hold: slice %0d has no NACK waiting", k));
    if (nack_port_takes != taken_before)
      fail($sformatf("%0d NACKs taken with nack_ready low", nack_port_takes - taken_before));
    nack_port_mode = NACK_PORT_RANDOM;
    nack_ready_permille = 1000;
    rose = cycle;
    taken_before = nack_port_takes;
    while (nack_port_takes - taken_before < 8 * SLICES && cycle - rose < 4000) step();
    $display("nack_port_hold: %0d NACKs taken in the %0d cycles after nack_ready rose",
             nack_port_takes - taken_before, cycle - rose);
    drain();
    nack_port_expect_gaps(8);
  endtask

  // configuration port: the bench keeps its own job table and divisor
  localparam int CFG_PORT_BACK_TO_BACK = 0;
  localparam int CFG_PORT_GAPS = 1;
  localparam int CFG_PORT_RISE = 2;

  int cfg_port_mode = CFG_PORT_BACK_TO_BACK;
  bit cfg_port_rsp_drive;
  int cfg_port_rsp_permille = 1000;
  bit cfg_port_rsp_toggle;
  bit cfg_port_rsp_level;
  int cfg_port_gap_left = -1;
  longint cfg_port_last_call = -2;
  bit cfg_port_ready_last;
  int cfg_port_high_run;
  int cfg_port_rises;
  int cfg_port_gap_count[4];
  bit [42:0] cfg_port_table[JOBS];
  int cfg_port_divisor = 156;
  bit cfg_port_serving;
  longint cfg_port_served_from;
  int cfg_port_commands;

  function automatic bit cfg_port_offer();
    bit ready_now = (cfg_ready === 1'b1);
    bit rose = ready_now && cfg_port_last_call == cycle - 1 && !cfg_port_ready_last;
    if (ready_now && cfg_port_last_call == cycle - 1) cfg_port_high_run++;
    else cfg_port_high_run = ready_now;
    cfg_port_last_call = cycle;
    cfg_port_ready_last = ready_now;
    case (cfg_port_mode)
      CFG_PORT_GAPS: begin
        if (cfg_port_gap_left < 0) begin
          cfg_port_gap_left = $urandom_range(0, 3);
          cfg_port_gap_count[cfg_port_gap_left]++;
        end
        if (cfg_port_gap_left > 0) begin
          cfg_port_gap_left--;
          return 0;
        end
        cfg_port_gap_left = -1;
        return 1;
      end
      CFG_PORT_RISE: begin
        if (rose) cfg_port_rises++;
        return rose || cfg_port_high_run > 4;
      end
      default: return 1;
    endcase
  endfunction

  function automatic bit cfg_port_rsp_ready();
    if (cfg_port_rsp_toggle) begin
      cfg_port_rsp_level = !cfg_port_rsp_level;
      return cfg_port_rsp_level;
    end
    return $urandom_range(0, 999) < cfg_port_rsp_permille;
  endfunction

  // A command is served from the edge that takes its last beat until its
  // response shows, and no beat may be taken in that time.
  function automatic void cfg_port_watch(bit reset_edge);
    bit taken = cfg_valid_drive && cfg_ready_before;
    if (reset_edge) begin
      cfg_port_serving = 0;
      return;
    end
    if (cfg_port_serving && cfg_ready_before)
      fail($sformatf("cfg_ready high %0d cycles after a command was taken, before its response",
                     cycle - 1 - cfg_port_served_from));
    if (cfg_port_serving && cfg_rsp_valid === 1'b1) cfg_port_serving = 0;
    if (taken && command_lasts.size() > 0 && command_lasts[0]) begin
      cfg_port_serving = 1;
      cfg_port_served_from = cycle;
    end
  endfunction

  function automatic bit [42:0] cfg_port_entry();
    int log2w = $urandom_range(0, 3);
    int window = 1 << log2w;
    int fanin = $urandom_range(1, 4);
    int slot_base = $urandom_range(0, SLOTS / window - 1) * window;
    return entry_of($urandom_range(0, 1), fanin, $urandom_range(0, 256 - fanin), slot_base, log2w,
                    $urandom_range(1, 1023));
  endfunction

  // one field out of its legal range
  function automatic bit [42:0] cfg_port_illegal();
    bit [42:0] entry = cfg_port_entry();
    case ($urandom_range(0, 5))
      0: entry[9:1] = 0;
      1: entry[9:1] = 257;
      2: begin
        entry[9:1] = 8;
        entry[17:10] = 250;
      end
      3: begin
        entry[32:29] = 4;
        entry[28:18] = $urandom_range(0, 1) ? 11'd8 : 11'd768;
      end
      4: entry[32:29] = $urandom_range(10, 15);
      default: entry[42:33] = 0;
    endcase
    return entry;
  endfunction

  // Queue one command or packet with the response that the bench's own
  // table predicts.
  function automatic void cfg_port_command(int opcode, int index, bit [42:0] payload, int beats);
    are_job_config entry = new();
    cfg_port_commands++;
    if (beats > 1) begin
      cfg_command(opcode, index, payload, beats, 2);
      return;
    end
    case (opcode)
      1: begin
        entry.decode(payload);
        if (entry.legal()) begin
          cfg_command(1, index, payload, 1, 0, ACTION_JOB, ALL, '0, 0);
          cfg_port_table[index] = payload;
        end else begin
          cfg_command(1, index, payload, 1, 3);
        end
      end
      2: cfg_command(2, index, payload, 1, 0, ACTION_NONE, ALL, cfg_port_table[index]);
      3: begin
        if (payload[15:0] == 0) begin
          cfg_command(3, index, payload, 1, 3);
        end else begin
          cfg_command(3, index, payload, 1, 0, ACTION_DIVISOR);
          cfg_port_divisor = int'(payload[15:0]);
        end
      end
      4: cfg_command(4, index, payload, 1, 0, ACTION_NONE, ALL, 43'(cfg_port_divisor));
      default: cfg_command(opcode, index, payload, 1, 1);
    endcase
  endfunction

  function automatic void cfg_port_random();
    int dice = $urandom_range(0, 99);
    int index = $urandom_range(0, JOBS - 1);
    bit [42:0] payload = {$urandom, $urandom};
    if (dice < 25) cfg_port_command(2, index, payload, 1);
    else if (dice < 37) cfg_port_command(4, index, payload, 1);
    else if (dice < 47)
      cfg_port_command(3, index, {payload[42:16], $urandom_range(0, 9) == 0 ? 16'd0 : 16'($urandom_range(16, 400))}, 1);
    else if (dice < 60) cfg_port_command(1, index, cfg_port_entry(), 1);
    else if (dice < 67) cfg_port_command(1, index, cfg_port_illegal(), 1);
    else if (dice < 77) cfg_port_command($urandom_range(0, 1) ? 0 : $urandom_range(5, 15), index, payload, 1);
    else cfg_port_command($urandom_range(1, 4), index,
                          $urandom_range(0, 1) ? cfg_port_entry() : payload, $urandom_range(2, 4));
  endfunction

  // every entry read back once the queue is through
  function automatic void cfg_port_read_all();
    for (int j = 0; j < JOBS; j++) cfg_port_command(2, j, '0, 1);
    cfg_port_command(4, 0, '0, 1);
  endfunction

  function automatic void cfg_port_clear();
    foreach (cfg_port_table[j]) cfg_port_table[j] = '0;
    cfg_port_divisor = 156;
  endfunction

  task automatic cfg_port_batch(int count);
    for (int i = 0; i < count; i++) cfg_port_random();
    cfg_port_read_all();
    wait_responses(20000);
  endtask

  // commands back to back with cfg_valid held high, under every cfg_rsp_ready pattern
  task automatic test_cfg_port_stream();
    cfg_port_clear();
    cfg_port_rsp_drive = 1;
    cfg_port_mode = CFG_PORT_BACK_TO_BACK;
    cfg_port_batch(40);

    // responses held back while commands keep coming
    cfg_port_rsp_permille = 0;
    for (int i = 0; i < 12; i++) cfg_port_random();
    run(400);
    cfg_port_rsp_permille = 1000;
    cfg_port_read_all();
    wait_responses(20000);

    cfg_port_rsp_toggle = 1;
    cfg_port_batch(40);
    cfg_port_rsp_toggle = 0;
    cfg_port_rsp_permille = 300;
    cfg_port_batch(40);
    cfg_port_rsp_drive = 0;
  endtask

  // cfg_valid gaps of 0 to 3 cycles, then cfg_valid rising in the first cycle
  // that cfg_ready is high again
  task automatic test_cfg_port_gaps();
    cfg_port_clear();
    cfg_port_rsp_drive = 1;
    cfg_port_mode = CFG_PORT_GAPS;
    cfg_port_rsp_permille = 700;
    cfg_port_batch(60);
    cfg_port_mode = CFG_PORT_RISE;
    cfg_port_rsp_permille = 1000;
    cfg_port_batch(40);
    cfg_port_rsp_toggle = 1;
    cfg_port_batch(30);
    cfg_port_rsp_toggle = 0;
    cfg_port_mode = CFG_PORT_BACK_TO_BACK;
    cfg_port_rsp_drive = 0;
    $display("cfg_port_gaps: gaps of 0 to 3 cycles %0d %0d %0d %0d times, %0d commands offered as cfg_ready rose",
             cfg_port_gap_count[0], cfg_port_gap_count[1], cfg_port_gap_count[2],
             cfg_port_gap_count[3], cfg_port_rises);
    if (cfg_port_rises < 40) fail("cfg_port_gaps: too few commands offered as cfg_ready rose");
  endtask


  // A run takes one test or a list (+test=config,cfg_port_gaps), each from its own reset.
  string tests[$];

  function automatic void split_tests(string list);
    int from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > from) tests.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end
  endfunction

  // watchdog of each test in cycles
  function automatic longint test_cycles(string name);
    case (name)
      "workload": return 20000;
      "config": return 20000;
      "reset_core": return 20000;
      "reset_ref": return 30000;
      "backpressure": return 20000;
      "latency": return 10000;
      "rollback": return 30000;
      "nack_port_edges": return 20000;
      "nack_port_toggle": return 20000;
      "nack_port_hold": return 20000;
      "cfg_port_stream": return 40000;
      "cfg_port_gaps": return 40000;
      "quiet_timeout": return 10000;
      "first_write": return 20000;
      "rewrite_nack": return 20000;
      default: return 1000;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "config": test_config();
      "reset_core": test_reset_core();
      "reset_ref": test_reset_ref();
      "backpressure": test_backpressure();
      "latency": test_latency();
      "rollback": test_rollback();
      "nack_port_edges": test_nack_port_edges();
      "nack_port_toggle": test_nack_port_toggle();
      "nack_port_hold": test_nack_port_hold();
      "cfg_port_stream": test_cfg_port_stream();
      "cfg_port_gaps": test_cfg_port_gaps();
      "quiet_timeout": test_quiet_timeout();
      "first_write": test_first_write();
      "rewrite_nack": test_rewrite_nack();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  function automatic void new_bench();
    timebase = new();
    timebase.tolerance = TICK_TOLERANCE;
    for (int k = 0; k < SLICES; k++) begin
      models[k] = new($sformatf("slice %0d", k), timebase);
      agents[k] = new($sformatf("slice %0d", k), models[k], timebase);
      agents[k].trace = trace;
    end
    forget_all();
    prescale_divisor = 156;
    nack_ready_permille = 1000;
    cfg_rsp_ready_permille = 1000;
    ready_held = 0;
    rewrite_waiting = 0;
    rewrite_open = 0;
    foreach (skipped[k]) skipped[k] = 0;
    foreach (slice_fell[k]) begin
      slice_fell[k] = 0;
      slice_ready_seen[k] = 0;
    end
    cfg_ready_seen = 0;
  endfunction

  initial begin
    int seed;
    string list = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", list));
    split_tests(list);
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    else void'($urandom(1));
    trace = $test$plusargs("trace");
    for (int k = 0; k < SLICES; k++) begin
      in_valid[k] = 1'b0;
      in_data[k] = '0;
      in_last[k] = 1'b0;
      out_ready[k] = 1'b1;
      slice_scan_in[k] = '0;
    end
    if (tests.size() == 0) fail($sformatf("no test in +test=%s", list));

    foreach (tests[i]) begin
      test_name = tests[i];
      new_bench();
      $display("test %s seed %0d", test_name, seed);
      watchdog = cycle + test_cycles(test_name);
      bench_started = 1;
      power_up();
      run_test(test_name);
      drain();
      if (i + 1 < tests.size()) begin
        collect();
        for (int k = 0; k < SLICES; k++) $display("%s", agents[k].summary());
      end
    end
    finish_run();
  end

endmodule
