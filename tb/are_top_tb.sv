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
    if (!cfg_valid_drive && command_beats.size() > 0) cfg_valid_drive = 1;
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
    cfg_cycle(reset_edge);

    // next drives
    for (int k = 0; k < SLICES; k++) begin
      in_valid[k] = agents[k].drive_valid;
      in_data[k] = agents[k].drive_valid ? agents[k].drive_data : 512'b0;
      in_last[k] = agents[k].drive_valid && agents[k].drive_last;
      out_ready[k] = reset_edge ? 1'b1 : agents[k].choose_out_ready(cycle);
      out_ready_before[k] = out_ready[k];
    end
    nack_ready = ($urandom_range(0, 999) < nack_ready_permille);
    nack_ready_before = nack_ready;
    cfg_valid = cfg_valid_drive;
    cfg_data = cfg_valid_drive ? command_beats[0] : 64'b0;
    cfg_last = cfg_valid_drive && command_lasts[0];
    cfg_rsp_ready = ($urandom_range(0, 999) < cfg_rsp_ready_permille);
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
    reset_assert_cycle = 1;
    measuring_reset = 1;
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

    // Slots of PSNs from the oldest up to the new floor keep their state, and
    // the slots from the floor to the end of the window are cleared.
    for (int k = 0; k < SLICES; k++) begin
      agents[k].send_epoch_of(1, 0, 0, 0);
      agents[k].send_epoch_of(1, 0, 1, 0);
      agents[k].send_epoch_of(1, 0, 0, 1);
      agents[k].send_epoch_of(1, 0, 0, 3);
      agents[k].send_epoch_of(2, 0, 2, 0);
      agents[k].send_epoch_of(2, 0, 2, 2);
      agents[k].send_epoch_of(3, 0, 4, 0);
      agents[k].send_epoch_of(3, 0, 5, 1);
    end
    for (int j = 1; j <= 3; j++) wait_settled(j);
    for (int k = 0; k < SLICES; k++) begin
      agents[k].send_epoch_of(1, 0, 1, 1);
      agents[k].send_epoch_of(2, 0, 3, 0);
      agents[k].send_epoch_of(3, 1, 4, 0);
    end
    for (int j = 1; j <= 3; j++) wait_settled(j);
    expect_count(1, ACCEPT_COMPLETE, 2);
    expect_count(2, ACCEPT_COMPLETE, 1);
    expect_count(3, ACCEPT_FIRST, 2);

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

  // The last contribution that a slice sees leaves its slot waiting, and the
  // slot must still time out with no further traffic. A tick is 102 cycles at
  // divisor 16, so the NACK is due within six ticks and 512 cycles of the verdict.
  localparam int QUIET_TIMEOUT_LIMIT = 1200;

  task automatic test_quiet_timeout();
    longint start;
    bit all;
    divisor_write(16);
    job_write(6, 2, 40, 96, 3, 3, 0);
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
    for (int k = 0; k < SLICES; k++) begin
      agents[k].send_epoch_of(6, 1, 40, 0);
      agents[k].send_epoch_of(6, 1, 41, 0);
    end
    wait_settled(6);
    expect_count(6, ACCEPT_COMPLETE, 1);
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

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    else void'($urandom(1));
    trace = $test$plusargs("trace");
    timebase = new();
    timebase.tolerance = TICK_TOLERANCE;
    for (int k = 0; k < SLICES; k++) begin
      models[k] = new($sformatf("slice %0d", k), timebase);
      agents[k] = new($sformatf("slice %0d", k), models[k], timebase);
      agents[k].trace = trace;
      in_valid[k] = 1'b0;
      in_data[k] = '0;
      in_last[k] = 1'b0;
      out_ready[k] = 1'b1;
      slice_scan_in[k] = '0;
    end
    $display("test %s seed %0d", test_name, seed);
    bench_started = 1;
    power_up();

    case (test_name)
      "workload": begin
        watchdog = 20000;
        test_workload();
      end
      "config": begin
        watchdog = 20000;
        test_config();
      end
      "reset_core": begin
        watchdog = 20000;
        test_reset_core();
      end
      "reset_ref": begin
        watchdog = 30000;
        test_reset_ref();
      end
      "backpressure": begin
        watchdog = 20000;
        test_backpressure();
      end
      "latency": begin
        watchdog = 10000;
        test_latency();
      end
      "rollback": begin
        watchdog = 30000;
        test_rollback();
      end
      "quiet_timeout": begin
        watchdog = 10000;
        test_quiet_timeout();
      end
      "first_write": begin
        watchdog = 20000;
        test_first_write();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    finish_run();
  end

endmodule
