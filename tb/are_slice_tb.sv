// Slice testbench: plays the top's side of the slice link and checks every port
module are_slice_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import are_ref_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [511:0] in_data = '0;
  logic in_last = 1'b0;
  wire in_ready;
  wire out_valid;
  wire [511:0] out_data;
  wire out_first;
  wire out_last;
  wire [18:0] out_verdict;
  logic out_ready = 1'b0;
  logic jt_valid = 1'b0;
  logic [3:0] jt_index = '0;
  logic [42:0] jt_entry = '0;
  wire jt_done;
  logic tick = 1'b0;
  wire nack_flit_valid;
  wire [15:0] nack_flit;
  logic nack_credit = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  are_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_last(in_last),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_first(out_first),
    .out_last(out_last),
    .out_verdict(out_verdict),
    .out_ready(out_ready),
    .jt_valid(jt_valid),
    .jt_index(jt_index),
    .jt_entry(jt_entry),
    .jt_done(jt_done),
    .tick(tick),
    .nack_flit_valid(nack_flit_valid),
    .nack_flit(nack_flit),
    .nack_credit(nack_credit),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock
  real period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  longint cycle;

  always @(posedge clk) cycle <= cycle + 1;

  // bench state
  are_timebase timebase;
  are_slice_model model;
  are_slice_agent agent;
  string test_name = "workload";
  string failures[$];
  int failure_count;
  longint watchdog = 100000;

  bit rst_driven_before;
  bit reset_acted;
  int reset_edges;
  bit in_reset;
  bit in_init;
  longint release_cycle = -1;
  longint init_cycles = -1;
  longint first_ready_cycle = -1;

  int tick_period;
  int tick_phase;

  int credits;
  longint credit_due[$];
  int credit_delay_min = 1;
  int credit_delay_max = 3;
  int flit_count;
  bit [63:0] flit_record;
  longint flit_first;

  bit jt_pending;

  bit out_ready_before;

  // edges of single ticks, in order
  longint tick_edges[$];

  function automatic void fail(string text);
    failure_count++;
    if (failure_count <= 20) $display("MISMATCH cycle %0d: %s", cycle, text);
  endfunction

  function automatic void collect();
    string found[$];
    agent.collect_errors(found);
    foreach (found[i]) fail(found[i]);
  endfunction

  function automatic void finish_run();
    collect();
    $display("%s", agent.summary());
    if (failure_count > 0) begin
      $display("%0d mismatches", failure_count);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  // one clock cycle: account for the edge just past, then drive the next
  event cycle_done;
  bit bench_started;

  always @(negedge clk) begin
    if (bench_started) cycle_work();
    ->cycle_done;
  end

  task automatic step();
    @(cycle_done);
  endtask

  function automatic void cycle_work();
    bit reset_edge;
    timebase.now = cycle;
    reset_edge = !rst_driven_before;

    if (cycle > watchdog) begin
      fail($sformatf("watchdog: test %s still running at cycle %0d", test_name, cycle));
      finish_run();
    end

    if (reset_edge && reset_edges >= 1) reset_acted = 1;
    if (reset_acted) check_outputs(reset_edge);
    else if (reset_edge) reset_edges++;

    agent.ingress_cycle(cycle, in_ready === 1'b1, reset_edge);
    agent.egress_cycle(cycle, out_valid === 1'b1, out_first, out_last, out_data, out_verdict,
                       out_ready_before, reset_edge);
    if (!reset_edge) begin
      monitor_nack();
      monitor_jt_done();
    end

    // next drives
    in_valid = agent.drive_valid;
    in_data = agent.drive_valid ? agent.drive_data : 512'b0;
    in_last = agent.drive_valid && agent.drive_last;
    out_ready = reset_edge ? 1'b0 : agent.choose_out_ready(cycle);
    out_ready_before = out_ready;
    drive_tick();
    drive_credit();
    drive_jt();

    if (cycle % 64 == 0 && reset_acted && rst_driven_before) begin
      string overdue = model.check_overdue(cycle, 1);
      if (overdue != "") fail(overdue);
    end

    collect();
    if (failure_count >= 20) finish_run();
  endfunction

  task automatic run(longint cycles);
    repeat (cycles) step();
  endtask

  function automatic void check_outputs(bit reset_edge);
    if ($isunknown({in_ready, out_valid, nack_flit_valid, jt_done}))
      fail($sformatf("control output unknown: in_ready %b out_valid %b nack_flit_valid %b jt_done %b",
                     in_ready, out_valid, nack_flit_valid, jt_done));
    if (out_valid === 1'b1 && $isunknown({out_first, out_last, out_verdict}))
      fail("out_first, out_last or out_verdict unknown with out_valid high");
    if (nack_flit_valid === 1'b1 && $isunknown(nack_flit))
      fail("nack_flit unknown with nack_flit_valid high");
    // The slice registers rst_n at its pin, so it is in reset from the second
    // edge that samples rst_n low.
    if (reset_edge) begin
      reset_edges++;
      if (reset_edges >= 2) begin
        if (in_ready !== 1'b0 || out_valid !== 1'b0 || nack_flit_valid !== 1'b0 || jt_done !== 1'b0)
          fail($sformatf("in reset: in_ready %b out_valid %b nack_flit_valid %b jt_done %b", in_ready,
                         out_valid, nack_flit_valid, jt_done));
      end
      in_reset = 1;
      in_init = 0;
      return;
    end
    reset_edges = 0;
    if (in_reset) begin
      in_reset = 0;
      in_init = 1;
      release_cycle = cycle;
    end
    if (in_init) begin
      if (nack_flit_valid !== 1'b0 || out_valid !== 1'b0 || jt_done !== 1'b0)
        fail($sformatf("during rank table initialization: out_valid %b nack_flit_valid %b jt_done %b",
                       out_valid, nack_flit_valid, jt_done));
      if (in_ready === 1'b1) begin
        in_init = 0;
        init_cycles = cycle - release_cycle + 1;
        first_ready_cycle = cycle;
        if (init_cycles < 256 || init_cycles > 272)
          fail($sformatf("in_ready rose %0d cycles after reset was released, expected 256",
                         init_cycles));
      end
    end
  endfunction

  // NACK link: four flits on consecutive cycles, one credit each NACK
  function automatic void monitor_nack();
    if (nack_flit_valid === 1'b1) begin
      if (flit_count == 0) begin
        flit_first = cycle;
        credits--;
        if (credits < 0) fail("NACK sent without a credit");
      end
      flit_record[flit_count*16 +: 16] = nack_flit;
      flit_count++;
      if (flit_count == 4) begin
        flit_count = 0;
        if (flit_record[63:46] != 0)
          fail($sformatf("NACK record %h has bits above 45 set", flit_record));
        agent.nack(int'(flit_record[3:0]), int'(flit_record[11:4]), int'(flit_record[35:12]),
                   int'(flit_record[43:36]), int'(flit_record[45:44]), flit_first);
        credit_due.push_back(cycle + $urandom_range(credit_delay_min, credit_delay_max));
      end
    end else if (flit_count != 0) begin
      fail($sformatf("NACK flit %0d missing after flit %0d", flit_count + 1, flit_count));
      flit_count = 0;
    end
  endfunction

  function automatic void drive_credit();
    nack_credit = 1'b0;
    if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      nack_credit = 1'b1;
      credits++;
    end
  endfunction

  function automatic void drive_tick();
    tick = 1'b0;
    if ((tick_period > 0 && ((cycle + 1) % tick_period) == tick_phase) ||
        (tick_edges.size() > 0 && tick_edges[0] == cycle + 1)) begin
      tick = 1'b1;
      timebase.add(cycle + 1);
    end
    while (tick_edges.size() > 0 && tick_edges[0] <= cycle + 1) void'(tick_edges.pop_front());
  endfunction

  function automatic void monitor_jt_done();
    if (jt_done === 1'b1) begin
      if (!jt_pending) fail("jt_done without a job table write");
      jt_pending = 0;
    end
  endfunction

  function automatic void ticks_on(int period);
    tick_period = period;
    tick_phase = $urandom_range(0, period - 1);
    timebase.period = period;
    timebase.running = 1;
  endfunction

  function automatic void ticks_off();
    tick_period = 0;
    timebase.running = 0;
  endfunction

  // synchronous reset held for some cycles, then the rank table initialization
  task automatic reset_slice(int cycles, bit wait_ready = 1);
    rst_n = 1'b0;
    rst_driven_before = 0;
    step();
    agent.reset_all();
    credit_due.delete();
    credits = 4;
    flit_count = 0;
    jt_pending = 0;
    repeat (cycles - 1) step();
    rst_n = 1'b1;
    rst_driven_before = 1;
    if (wait_ready) wait_ready_after_reset();
  endtask

  task automatic wait_ready_after_reset();
    longint start = cycle;
    first_ready_cycle = -1;
    while (first_ready_cycle < 0) begin
      step();
      if (cycle - start > 400) begin
        fail("in_ready did not rise within 400 cycles after reset");
        finish_run();
      end
    end
  endtask

  // job table write, then wait for jt_done
  bit jt_request;
  int jt_request_job;
  bit [42:0] jt_request_entry;
  longint jt_valid_cycle;

  task automatic jt_write(int job, are_job_config entry, bit wait_done = 1);
    if (jt_pending) fail("bench: job table write while another is pending");
    jt_request = 1;
    jt_request_job = job;
    jt_request_entry = entry.encode();
    step();
    if (wait_done) wait_jt_done(job);
  endtask

  function automatic void drive_jt();
    jt_valid = 1'b0;
    if (jt_request) begin
      jt_valid = 1'b1;
      jt_index = jt_request_job[3:0];
      jt_entry = jt_request_entry;
      jt_request = 0;
      jt_pending = 1;
      jt_valid_cycle = cycle + 1;
      model.job_write_begin(jt_request_job, jt_request_entry);
    end
  endfunction

  task automatic wait_jt_done(int job);
    longint start = cycle;
    while (jt_pending) begin
      step();
      if (cycle - start > 5000) begin
        fail($sformatf("no jt_done within 5000 cycles of the write to job %0d", job));
        finish_run();
      end
    end
    model.job_write_done(job, cycle);
  endtask

  task automatic setup_job(int job, int fanin, int rank_base, int slot_base, int log2w,
                           int timeout, bit active = 1, bit enable = 1);
    are_job_config entry = new(enable, fanin, rank_base, slot_base, log2w, timeout);
    jt_write(job, entry);
    agent.start_job(job, active);
  endtask

  // every contribution and NACK accounted for
  task automatic drain(longint limit = 3000);
    longint start = cycle;
    agent.random_traffic = 0;
    while (!agent.drained()) begin
      step();
      if (cycle - start > limit) begin
        fail($sformatf("not drained %0d cycles after traffic stopped: %0d verdicts, %0d NACKs outstanding, ingress %s",
                       limit, agent.expect_queue.size(), model.outstanding_nacks(),
                       agent.ingress_idle() ? "idle" : "busy"));
        return;
      end
    end
    run(40);
  endtask

  task automatic wait_idle(longint limit = 2000);
    longint start = cycle;
    while (!agent.settled()) begin
      step();
      if (cycle - start > limit) begin
        fail($sformatf("directed sequence did not settle within %0d cycles", limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_nacks(int job, int count, longint limit = 3000);
    longint start = cycle;
    while (agent.nacks_seen[job] < count) begin
      step();
      if (cycle - start > limit) begin
        fail($sformatf("job %0d: NACK %0d not seen within %0d cycles", job, count, limit));
        finish_run();
      end
    end
  endtask

  function automatic void expect_model(bit condition, string text);
    if (!condition) fail({"bench self-check: ", text});
  endfunction

  function automatic void print_sweep();
    $display("FIGURE sweep_cycles %0d", agent.sweep_max);
  endfunction

  function automatic void print_latency();
    if (agent.latency_count > 0) $display("FIGURE verdict_latency_cycles %0d", agent.latency_max);
  endfunction

  // Job layout used by the random runs: every job, disjoint ranks and windows.
  // The filler traffic goes to job 15 with ranks outside its range.
  task automatic setup_mixed_jobs(int timeout_low, int timeout_high);
    int fanins[16] = '{1, 2, 3, 4, 8, 16, 64, 2, 5, 32, 6, 12, 3, 7, 4, 2};
    int log2ws[16] = '{4, 5, 4, 6, 5, 6, 4, 2, 7, 5, 3, 8, 5, 5, 4, 4};
    int rank_base = 0;
    int slot_base = 0;
    int order[16] = '{11, 8, 3, 5, 1, 4, 9, 12, 13, 0, 2, 6, 14, 15, 10, 7};
    int bases[16];
    foreach (order[i]) begin
      int j = order[i];
      int window = 1 << log2ws[j];
      slot_base = (slot_base + window - 1) / window * window;
      bases[j] = slot_base;
      slot_base += window;
    end
    for (int j = 0; j < 16; j++) begin
      setup_job(j, fanins[j], rank_base, bases[j], log2ws[j],
                $urandom_range(timeout_low, timeout_high));
      rank_base += fanins[j];
    end
    agent.filler_job = 15;
  endtask

  function automatic void traffic_mix(int loss, int replay, int errors, int overrun, int pause);
    agent.loss_permille = loss;
    agent.replay_permille = replay;
    agent.error_permille = errors;
    agent.overrun_permille = overrun;
    agent.pause_permille = pause;
  endfunction

  // one beat a cycle, many jobs, every kind of verdict
  task automatic test_workload();
    longint steady = 24000;
    ticks_on(16);
    setup_mixed_jobs(24, 48);
    traffic_mix(12, 30, 8, 3, 3);
    agent.wrong_length_permille = 2;
    agent.latency_exact = 1;
    agent.random_traffic = 1;
    run(500);
    agent.window_start = cycle + 1;
    agent.window_end = cycle + 1 + steady;
    run(steady);
    drain();
    $display("FIGURE ingress_gbps %0.1f", agent.ingress_gbps(period_ns));
    print_latency();
    print_sweep();
    $display("FIGURE slots %0d", SLOTS);
    expect_model(agent.causes_seen[CAUSE_GAP] > 0 && agent.causes_seen[CAUSE_TIMEOUT] > 0,
                 "the workload raised no gap or no timeout NACK");
  endtask

  // random out_ready and slow credits
  task automatic test_backpressure();
    ticks_on(16);
    model.latency_tolerance = 2500;
    agent.freeze_margin = 400;
    setup_mixed_jobs(60, 120);
    traffic_mix(20, 40, 10, 3, 2);
    agent.idle_permille = 50;
    agent.out_ready_permille = 550;
    agent.ready_burst_max = 12;
    credit_delay_min = 0;
    credit_delay_max = 60;
    agent.random_traffic = 1;
    run(9000);

    agent.out_ready_permille = 1000;
    credit_delay_max = 4;
    drain(6000);

    // Credits held back while every job rolls back twice and then retries:
    // in_ready falls once contributions in flight could overfill the NACK queue,
    // the retries fill it, and every NACK comes out once credits return.
    setup_mixed_jobs(60, 100);
    model.latency_tolerance = 6000;
    credit_delay_min = 2800;
    credit_delay_max = 2800;
    for (int j = 0; j < 16; j++) begin
      int a = model.jobs[j].config_now.rank_base;
      agent.send(j, a, 1);
      if (model.jobs[j].config_now.fanin > 1) agent.send(j, a + 1, 1);
    end
    run(1400);
    expect_model(model.outstanding_nacks() >= 6 && in_ready === 1'b0,
                 $sformatf("NACK queue not filled (%0d NACKs outstanding, in_ready %b)",
                           model.outstanding_nacks(), in_ready));
    run(1500);
    credit_delay_min = 0;
    credit_delay_max = 4;
    drain(8000);
  endtask

  // bubbles inside contributions, short and long contributions
  task automatic test_framing();
    ticks_on(16);
    setup_mixed_jobs(40, 80);
    agent.freeze_margin = 96;
    traffic_mix(10, 20, 5, 0, 1);
    agent.wrong_length_permille = 120;
    agent.bubble_permille = 250;
    agent.idle_permille = 100;
    agent.bubble_max = 4;

    // each wrong-length contribution carries a header that would change state
    for (int length = 1; length <= 7; length++) begin
      if (length != 4) begin
        int a = model.jobs[1].config_now.rank_base;
        int b = a + 1;
        int p = agent.send_next[a];
        agent.plan.push_back(agent.make(1, agent.send_epoch[a], a, p, length));
        agent.send(1, a, p);
        agent.send(1, b, p);
        agent.plan.push_back(agent.make(1, agent.send_epoch[a], a, p + 3, length));
        agent.send_next[a] = p + 1;
        agent.send_next[b] = p + 1;
        wait_idle();
      end
    end
    expect_model(agent.wrong_length_count == 12, "directed wrong-length contributions not all sent");

    agent.random_traffic = 1;
    run(7000);
    drain();
  endtask

  // rst_n alone in mid-traffic with NACKs queued in the slice
  task automatic test_reset();
    longint start;
    ticks_on(16);
    setup_mixed_jobs(40, 80);
    traffic_mix(40, 30, 10, 0, 0);
    agent.random_traffic = 1;
    agent.latency_exact = 1;
    credit_delay_min = 150;
    credit_delay_max = 250;
    run(1500);

    // reset in the middle of a contribution while NACKs wait for credits
    start = cycle;
    while (!(agent.current != null && agent.beat_data.size() > 0 && model.outstanding_nacks() > 0)) begin
      step();
      if (cycle - start > 4000) begin
        fail("bench: no point with a contribution half sent and NACKs queued");
        finish_run();
      end
    end
    $display("reset at cycle %0d with %0d NACKs queued and %0d verdicts in flight", cycle,
             model.outstanding_nacks(), agent.expect_queue.size());
    reset_slice(5, 0);
    agent.random_traffic = 0;
    credit_delay_min = 1;
    credit_delay_max = 3;
    agent.send_epoch_of(3, 0, 10, 0);
    wait_ready_after_reset();
    $display("in_ready rose %0d cycles after reset was released", init_cycles);
    run(2);
    if (agent.first_accept != first_ready_cycle + 1)
      fail($sformatf("beat offered when in_ready rose at cycle %0d was not accepted at the next edge (header at %0d)",
                     first_ready_cycle, agent.first_accept));
    wait_idle();

    // resets a few cycles after a gap, while its rollback is in progress
    for (int delay = 0; delay < 10; delay++) begin
      setup_job(4, 2, 0, 32, 4, 1023, 0);
      agent.send(4, 0, 0);
      agent.send(4, 1, 0);
      agent.send(4, 0, 2);
      while (model.outstanding_nacks() == 0) step();
      run(delay);
      reset_slice(3);
      run(40);
    end

    // the slice works as new after the reset
    setup_mixed_jobs(40, 80);
    agent.random_traffic = 1;
    run(2000);
    drain();
    print_latency();
  endtask

  // full-window rollback at line rate, then the window resent
  task automatic test_window();
    int a = 0;
    int b = 1;
    int window = 512;
    ticks_off();
    agent.latency_exact = 1;
    agent.filler_job = 15;
    setup_job(0, 2, 0, 0, 9, 1023, 0);
    agent.random_traffic = 1;

    for (int p = 0; p < window; p++) agent.send(0, a, p);
    wait_idle(4 * window + 1000);
    expect_model(model.jobs[0].valid_slots.size() == window, "window not full before the rollback");

    // gap at PSN 0 rolls back every slot while stale traffic goes on
    agent.send(0, b, 1);
    for (int i = 0; i < 100; i++) agent.send_epoch_of(0, 0, a, 24 + i);
    wait_nacks(0, 1);
    expect_model(model.jobs[0].valid_slots.size() == 0 && agent.nack_psn[0] == 0,
                 "full-window rollback did not clear the window");
    wait_idle();

    for (int p = 0; p < window; p++) agent.send(0, a, p);
    for (int p = 0; p < window; p++) agent.send(0, b, p);
    wait_idle(8 * window + 1000);
    expect_model(model.jobs[0].oldest == window && agent.verdicts_seen[ACCEPT_COMPLETE] == window,
                 "window not completed after the resend");

    // a rank a window ahead finds its slot busy; the floor lies past the window, so nothing clears
    for (int p = window; p < 2 * window; p++) agent.send(0, a, p);
    wait_idle(4 * window + 1000);
    agent.send(0, a, 2 * window);
    for (int i = 0; i < 50; i++) agent.send_epoch_of(0, 1, b, 2 * window + 8 + i);
    wait_nacks(0, 2);
    wait_idle();
    expect_model(model.jobs[0].valid_slots.size() == window && agent.nack_psn[0] == 2 * window,
                 "busy rollback past the window not as expected");

    // the lagging rank then gaps at L and the lower floor clears the whole window again
    agent.send(0, b, window + 1);
    for (int i = 0; i < 100; i++) agent.send_epoch_of(0, 2, b, window + 8 + i);
    wait_nacks(0, 3);
    expect_model(model.jobs[0].valid_slots.size() == 0 && agent.nack_psn[0] == window,
                 "second full-window rollback did not clear the window");
    wait_idle();
    for (int p = window; p < 2 * window; p++) agent.send(0, a, p);
    for (int p = window; p < 2 * window; p++) agent.send(0, b, p);
    wait_idle(8 * window + 1000);
    expect_model(model.jobs[0].oldest == 2 * window, "window not completed after the second resend");

    // Two rollbacks whose range wraps past the end of the window: the first
    // keeps the lower half valid and clears the rest, the second keeps the
    // upper half and clears the rest, so nearly every slot is kept by one
    // wrapping clear and cleared by the other. Both windows cover all 768 slots.
    setup_job(1, 3, 10, 0, 9, 1023, 0);
    fill_to(1, $urandom_range(1, 16));
    wrap_rollback(1, window, window / 2);
    fill_to(1, model.jobs[1].oldest + window / 2 - 1);
    wrap_rollback(1, window, window - 1 - (model.jobs[1].oldest % window));
    setup_job(2, 3, 20, 512, 8, 1023, 0);
    fill_to(2, $urandom_range(1, 16));
    wrap_rollback(2, 256, 128);
    fill_to(2, model.jobs[2].oldest + 127);
    wrap_rollback(2, 256, 255 - (model.jobs[2].oldest % 256));
    print_latency();
    print_sweep();
  endtask

  // ranks a, b and c complete every PSN below the given one
  task automatic fill_to(int job, int psn);
    int a = model.jobs[job].config_now.rank_base;
    for (int p = model.jobs[job].oldest; p < psn; p++) begin
      agent.send(job, a, p);
      agent.send(job, a + 1, p);
      agent.send(job, a + 2, p);
    end
    wait_idle(12 * psn + 1000);
  endtask

  // From L, rank a fills the whole window and b the part below a gap at the
  // given offset. The rollback clears from the gap to the end of the window,
  // which wraps, and must leave b's part valid until c completes it.
  task automatic wrap_rollback(int job, int window, int offset);
    int a = model.jobs[job].config_now.rank_base;
    int b = a + 1;
    int c = a + 2;
    int start = model.jobs[job].oldest;
    int gap = start + offset;
    int nacks = agent.nacks_seen[job];
    for (int p = start; p < start + window; p++) agent.send(job, a, p);
    for (int p = start; p < gap; p++) agent.send(job, b, p);
    agent.send(job, b, gap + 1);
    wait_nacks(job, nacks + 1, 4 * (2 * window) + 1000);
    expect_model(agent.nack_psn[job] == gap, "wrapping rollback not at its gap");
    wait_idle();
    for (int p = start; p < gap; p++) agent.send(job, c, p);
    for (int p = gap; p < start + window; p++) begin
      agent.send(job, a, p);
      agent.send(job, b, p);
      agent.send(job, c, p);
    end
    wait_idle(4 * (4 * window) + 1000);
    expect_model(model.jobs[job].oldest == start + window, "window not completed after the wrapping rollback");
  endtask

  // the last contribution of a slot meets the scrubber at its timeout
  task automatic test_scrub();
    int rounds[16];
    longint due[16];
    int phase[16];
    int psn[16];
    int completes;
    int timeouts;
    int timeout = 4;
    longint start = cycle;
    ticks_on(32);
    agent.filler_job = 0;
    for (int j = 1; j < 16; j++) setup_job(j, 2, 2 * j, 48 * j, 2, timeout, 0);
    agent.random_traffic = 1;
    agent.bubble_permille = 400;
    agent.bubble_max = 3;

    // The jobs' windows are spread over the scrubber's rows. Rank a opens a
    // slot; rank b closes it from the tick at which the slot reaches its
    // timeout to 300 cycles later, where the scrubber finds it. A contribution
    // from a rank outside the job goes just ahead of b's and must stay
    // drop-error whatever the timeout does.
    while (cycle - start < 24000) begin
      for (int j = 1; j < 16; j++) begin
        int a = 2 * j;
        int b = 2 * j + 1;
        if (agent_job_quiet(j)) begin
          if (phase[j] == 0 && cycle >= due[j]) begin
            psn[j] = agent.send_next[a];
            agent.send(j, a, psn[j]);
            agent.send_next[a] = psn[j] + 1;
            phase[j] = 1;
          end else if (phase[j] == 1) begin
            int s = agent.slot_of(j, psn[j]);
            due[j] = cycle;
            if (model.slot_valid[s])
              due[j] = tick_time(model.slot_start_low[s] + timeout) + $urandom_range(0, 300);
            phase[j] = 2;
          end else if (phase[j] == 2 && cycle >= due[j]) begin
            agent.plan.push_back(agent.make(j, agent.send_epoch[b], 200, psn[j]));
            agent.send(j, b, psn[j]);
            agent.send_next[b] = psn[j] + 1;
            phase[j] = 3;
          end else if (phase[j] == 3) begin
            rounds[j]++;
            due[j] = cycle + $urandom_range(0, 40);
            phase[j] = 0;
          end
        end
      end
      step();
    end
    drain(3000);
    for (int j = 1; j < 16; j++) completes += model.jobs[j].completions;
    timeouts = agent.causes_seen[CAUSE_TIMEOUT];
    $display("scrub races: %0d completions, %0d timeouts", completes, timeouts);
    expect_model(completes > 0 && timeouts > 0, "races did not give both outcomes");
  endtask

  // cycle of the n-th tick, past or to come
  function automatic longint tick_time(int n);
    if (n <= timebase.ticks.size()) return timebase.ticks[n - 1];
    return timebase.ticks[$] + longint'(n - timebase.ticks.size()) * tick_period;
  endfunction

  function automatic bit agent_job_quiet(int job);
    if (model.jobs[job].unresolved || model.jobs[job].expected.size() > 0) return 0;
    foreach (agent.plan[i])
      if (agent.plan[i].job == job) return 0;
    foreach (agent.beat_owner[i])
      if (agent.beat_owner[i].job == job) return 0;
    foreach (agent.expect_queue[i])
      if (agent.expect_queue[i].c.job == job) return 0;
    return 1;
  endfunction

  // a rank silent through 256 rollbacks, then walk against arrivals
  task automatic test_silent();
    int a = 0;
    int b = 1;
    int nacks;
    ticks_off();
    agent.filler_job = 15;
    setup_job(0, 2, 0, 0, 4, 1023, 0);
    agent.random_traffic = 1;

    for (int p = 0; p < 6; p++) begin
      agent.send(0, a, p);
      agent.send(0, b, p);
    end
    for (int p = 6; p <= 8; p++) agent.send(0, b, p);
    agent.send(0, a, 6);
    agent.send(0, a, 8);
    wait_nacks(0, 1);
    nacks = 1;

    // rank b stays silent while the epoch goes round to its own value again
    while (model.jobs[0].epoch < 256) begin
      agent.send_epoch_of(0, agent.nack_epoch[0], a, agent.nack_psn[0]);
      agent.send_epoch_of(0, agent.nack_epoch[0], a, agent.nack_psn[0] + 2);
      nacks = agent.nacks_seen[0] + 1;
      wait_nacks(0, nacks);
      wait_idle();
      run(12);
    end
    expect_model(model.jobs[0].epoch == 256, "epoch went past 256 in one step");

    // both ranks resend as go-back-N senders and the job moves on
    agent.job_active[0] = 1;
    traffic_mix(0, 0, 0, 0, 0);
    begin
      longint start = cycle;
      while (model.jobs[0].oldest < 40 && cycle - start < 6000) step();
    end
    expect_model(model.jobs[0].oldest >= 40,
                 $sformatf("job stuck at L %0d after the silent rank resumed", model.jobs[0].oldest));
    agent.job_active[0] = 0;
    wait_idle();

    // lagging ranks receive arrivals while the walk rebases them
    ticks_on(16);
    setup_job(1, 64, 64, 64, 3, 60);
    traffic_mix(30, 250, 0, 0, 0);
    run(5000);
    drain();
  endtask

  // a second rollback while a rank is not yet rebased keeps the lower floor
  task automatic test_floor();
    int a = 0;
    int b = 1;
    ticks_off();
    agent.filler_job = 15;
    setup_job(0, 2, 0, 0, 4, 1023, 0);
    agent.random_traffic = 1;

    for (int p = 0; p < 4; p++) begin
      agent.send(0, a, p);
      agent.send(0, b, p);
    end
    for (int p = 4; p <= 8; p++) agent.send(0, a, p);
    agent.send(0, b, 4);
    agent.send(0, b, 5);
    agent.send(0, b, 7);
    wait_nacks(0, 1);
    expect_model(agent.nack_psn[0] == 6 && agent.nack_epoch[0] == 1, "first rollback not at 6");

    // rank a has not been heard from, so the floor stays at 6 unless the walk
    // has already rebased it; its resends below are right for either
    agent.send_epoch_of(0, 1, b, 6);
    agent.send_epoch_of(0, 1, b, 8);
    wait_nacks(0, 2);
    expect_model((agent.nack_psn[0] == 6 || agent.nack_psn[0] == 7) && agent.nack_epoch[0] == 2,
                 "second rollback not at 6 or 7");
    if (agent.nack_psn[0] == 7) $display("note: the second rollback found rank a rebased by the walk");

    for (int p = 6; p < 13; p++) begin
      agent.send_epoch_of(0, 2, a, p);
      agent.send_epoch_of(0, 2, b, p);
    end
    wait_idle();
    expect_model(model.jobs[0].oldest == 13, "job did not complete after the second rollback");

    // once slot F has completed the next rollback sets the floor at its own PSN
    for (int p = 13; p <= 16; p++) agent.send_epoch_of(0, 2, a, p);
    agent.send_epoch_of(0, 2, b, 13);
    agent.send_epoch_of(0, 2, b, 15);
    wait_nacks(0, 3);
    expect_model(agent.nack_psn[0] == 14, "rollback after completion of F did not use its own PSN");
    for (int p = 14; p < 20; p++) begin
      agent.send_epoch_of(0, 3, a, p);
      agent.send_epoch_of(0, 3, b, p);
    end
    wait_idle();
    expect_model(model.jobs[0].oldest == 20, "job did not complete after the third rollback");
  endtask

  // job table entry reused with new ranks and window
  task automatic test_reuse();
    are_job_config entry;
    ticks_off();
    agent.filler_job = 14;
    setup_job(15, 4, 10, 64, 4, 1023, 0);
    agent.random_traffic = 1;

    for (int p = 0; p < 4; p++)
      for (int r = 10; r < 14; r++) agent.send(15, r, p);
    agent.send(15, 10, 4);
    agent.send(15, 11, 4);
    agent.send(15, 10, 5);
    wait_idle();
    expect_model(model.jobs[15].oldest == 4 && model.jobs[15].valid_slots.size() == 2,
                 "partly filled slots not set up");

    // writes while traffic of the job arrives: dropped with drop-error until jt_done
    entry = new(1, 64, 100, 64, 3, 1023);
    jt_write(15, entry, 0);
    agent.send_epoch_of(15, 0, 10, 6);
    agent.send_epoch_of(15, 0, 100, 0);
    while (jt_pending) step();
    if (cycle - jt_valid_cycle < 16)
      $display("note: jt_done came %0d cycles after the write", cycle - jt_valid_cycle);
    model.job_write_done(15, cycle);
    agent.start_job(15, 0);
    wait_idle();
    expect_model(agent.job_verdicts[15][DROP_ERROR] == 2, "contributions during initialization not dropped");

    // clean start at PSN 0 in the new window, old ranks rejected
    for (int r = 100; r < 164; r++) agent.send(15, r, 0);
    agent.send(15, 10, 0);
    for (int p = 1; p < 6; p++)
      for (int r = 100; r < 164; r++) agent.send(15, r, p);
    agent.send_epoch_of(15, 5, 100, 6);
    wait_idle(4000);
    expect_model(model.jobs[15].oldest == 6, "reused job did not complete PSNs 0 to 5");

    // a write that reaches the slice while a contribution of the job is in
    // flight may take effect before or after it
    begin
      are_contribution last = agent.make(15, 0, 101, 6);
      agent.plan.push_back(last);
      while (agent.last_expect == null || agent.last_expect.c != last) step();
      agent.last_expect.other_code = DROP_ERROR;
      setup_job(15, 64, 100, 64, 3, 1023, 0);
      wait_idle();
      for (int p = 0; p < 6; p++)
        for (int r = 100; r < 164; r++) agent.send(15, r, p);
      wait_idle(4000);
      expect_model(model.jobs[15].oldest == 6, "job did not complete after the write in flight");
    end

    // the same entry written again after a rollback starts the job over at E = F = 0
    agent.send(15, 100, 8);
    wait_nacks(15, 1);
    wait_idle();
    setup_job(15, 64, 100, 64, 3, 1023, 0);
    agent.send_epoch_of(15, 1, 100, 2);
    agent.send(15, 100, 6);
    wait_nacks(15, 2);
    expect_model(agent.nack_psn[15] == 0 && agent.nack_epoch[15] == 1,
                 "rewritten job did not start from PSN 0 in epoch 0");
    for (int r = 100; r < 164; r++) agent.send_epoch_of(15, 1, r, 0);
    wait_idle(4000);
    expect_model(model.jobs[15].oldest == 1, "rewritten job did not complete PSN 0");
  endtask

  // the NACK is lost and the retry timer sends it again, on four jobs at once
  task automatic test_retry();
    int jobs[4] = '{0, 12, 13, 14};
    int seen[4];
    int timeout = 8;
    ticks_on(16);
    agent.filler_job = 15;
    foreach (jobs[i]) begin
      setup_job(jobs[i], 2, 2 * i, 16 * i, 4, timeout, 0);
      agent.react[jobs[i]] = 0;
    end
    agent.random_traffic = 1;

    foreach (jobs[i]) begin
      for (int p = 0; p < 4; p++) begin
        agent.send(jobs[i], 2 * i, p);
        agent.send(jobs[i], 2 * i + 1, p);
      end
      agent.send(jobs[i], 2 * i, 5);
    end
    foreach (jobs[i]) wait_nacks(jobs[i], 2, 2000);

    // neither an old epoch nor a later PSN stops the timer
    foreach (jobs[i]) begin
      agent.send_epoch_of(jobs[i], 0, 2 * i, 4);
      agent.send_epoch_of(jobs[i], 1, 2 * i, 6);
    end
    foreach (jobs[i]) wait_nacks(jobs[i], 4, 4000);

    // PSN F in epoch E stops it
    foreach (jobs[i]) begin
      agent.send_epoch_of(jobs[i], 1, 2 * i, 4);
      agent.send_epoch_of(jobs[i], 1, 2 * i + 1, 4);
    end
    wait_idle();
    run(64);
    foreach (jobs[i]) seen[i] = agent.nacks_seen[jobs[i]];
    run(timeout * 16 * 4);
    foreach (jobs[i])
      expect_model(agent.nacks_seen[jobs[i]] == seen[i],
                   $sformatf("job %0d: retry after PSN F was accepted", jobs[i]));

    // a job write stops it too; each job is written just after a retry, so
    // that no retry of the old job can still be on its way
    foreach (jobs[i]) agent.send_epoch_of(jobs[i], 1, 2 * i, 6);
    foreach (jobs[i]) begin
      wait_nacks(jobs[i], seen[i] + 2, 2000);
      wait_nacks(jobs[i], agent.nacks_seen[jobs[i]] + 1, 2000);
      setup_job(jobs[i], 2, 2 * i, 16 * i, 4, timeout, 0);
      agent.react[jobs[i]] = 0;
    end
    run(64);
    foreach (jobs[i]) seen[i] = agent.nacks_seen[jobs[i]];
    run(timeout * 16 * 4);
    foreach (jobs[i])
      expect_model(agent.nacks_seen[jobs[i]] == seen[i],
                   $sformatf("job %0d: retry after the job was written", jobs[i]));
    wait_idle();
  endtask

  // fan-in 1 and the busy rule
  task automatic test_single();
    ticks_off();
    agent.filler_job = 15;
    setup_job(3, 1, 20, 128, 2, 1023, 0);
    setup_job(4, 2, 30, 132, 2, 1023, 0);
    setup_job(5, 2, 40, 136, 2, 1023, 0);
    agent.random_traffic = 1;

    for (int p = 0; p < 10; p++) agent.send(3, 20, p);
    wait_idle();
    expect_model(agent.verdicts_seen[ACCEPT_SINGLE] == 10, "fan-in 1 not accept-single");

    // a partly filled slot is gone once the job is rewritten with fan-in 1
    agent.send(4, 30, 0);
    agent.send(4, 30, 1);
    wait_idle();
    setup_job(4, 1, 30, 132, 2, 1023, 0);
    agent.send(4, 30, 0);
    agent.send(4, 30, 1);
    wait_idle();
    expect_model(agent.verdicts_seen[ACCEPT_SINGLE] == 12, "reused slot not accept-single");

    // a rank that runs a window ahead finds its slot busy
    for (int p = 0; p < 5; p++) agent.send(5, 40, p);
    wait_nacks(5, 1);
    expect_model(agent.causes_seen[CAUSE_BUSY] == 1 && agent.nack_psn[5] == 4,
                 "busy slot did not roll back at PSN 4");
    for (int p = 0; p < 4; p++) agent.send_epoch_of(5, 0, 41, p);
    for (int p = 4; p < 8; p++) begin
      agent.send_epoch_of(5, 1, 40, p);
      agent.send_epoch_of(5, 1, 41, p);
    end
    wait_idle();
    expect_model(model.jobs[5].oldest == 8, "job did not complete after the busy rollback");
  endtask

  // message-order corner cases
  task automatic test_model();
    int a = 50;
    int b = 51;
    int c = 52;
    ticks_off();
    agent.filler_job = 15;
    setup_job(6, 3, 50, 256, 3, 1023, 0);
    agent.random_traffic = 1;

    for (int p = 0; p < 2; p++) begin
      agent.send(6, a, p);
      agent.send(6, b, p);
      agent.send(6, c, p);
    end
    agent.send(6, c, 2);
    agent.send(6, a, 2);
    agent.send(6, b, 2);

    // rank c lags while a gap rolls back to 6; its old-epoch contributions
    // below the new floor count as current, those at or above it are stale
    for (int p = 3; p <= 6; p++) agent.send(6, a, p);
    for (int p = 3; p <= 5; p++) agent.send(6, b, p);
    agent.send(6, b, 7);
    for (int p = 3; p <= 6; p++) agent.send_epoch_of(6, 0, c, p);
    agent.send_epoch_of(6, 0, a, 7);
    wait_nacks(6, 1);
    expect_model(agent.nack_psn[6] == 6 && agent.nack_epoch[6] == 1, "gap rollback not at 6");
    wait_idle();
    expect_model(model.jobs[6].oldest == 6, "old-epoch contributions below the floor not merged");

    // the rank whose NACK is pending gaps again and raises no rollback
    agent.send_epoch_of(6, 1, b, 8);
    agent.send_epoch_of(6, 1, a, 6);
    agent.send_epoch_of(6, 1, b, 6);
    agent.send_epoch_of(6, 1, c, 6);
    wait_idle();
    expect_model(agent.nacks_seen[6] == 1 && model.jobs[6].oldest == 7,
                 "pending NACK did not hold back a second rollback");

    // once accepted, the rank's next gap rolls back again
    agent.send_epoch_of(6, 1, b, 8);
    wait_nacks(6, 2);
    expect_model(agent.nack_psn[6] == 7 && agent.nack_epoch[6] == 2, "second gap rollback not at 7");

    // two contributions of one slot back to back, each followed by its duplicate
    agent.send_epoch_of(6, 2, a, 7);
    agent.send_epoch_of(6, 2, b, 7);
    agent.send_epoch_of(6, 2, b, 7);
    agent.send_epoch_of(6, 2, c, 7);
    agent.send_epoch_of(6, 2, c, 7);
    wait_idle();
    expect_model(model.jobs[6].oldest == 8 && agent.verdicts_seen[DROP_DUPLICATE] == 2,
                 "corner-case sequence did not complete PSN 7");

    // Contributions that fail a field check stay drop-error when they follow a
    // rollback of their job closely, whatever their slot: a rank outside the
    // job, then a slot that does not match the PSN.
    // The second pair comes with bubbles, so that the rollback reaches them
    // while their beats still arrive.
    for (int p = 8; p < 12; p++) agent.send_epoch_of(6, 2, a, p);
    agent.send_epoch_of(6, 2, b, 9);
    agent.plan.push_back(agent.make(6, 2, c + 1, 10));
    begin
      are_contribution wrong_slot = new(6, 2, c, 10, agent.slot_of(6, 11));
      agent.plan.push_back(wrong_slot);
    end
    wait_nacks(6, 3);
    wait_idle();
    agent.send_epoch_of(6, 3, b, 8);
    agent.send_epoch_of(6, 3, b, 10);
    agent.bubble_permille = 1000;
    agent.bubble_max = 2;
    agent.plan.push_back(agent.make(6, 3, c + 1, 12));
    begin
      are_contribution wrong_slot = new(6, 3, c, 12, 976);
      agent.plan.push_back(wrong_slot);
    end
    wait_nacks(6, 4);
    wait_idle();
    agent.bubble_permille = 0;
    expect_model(agent.job_verdicts[6][DROP_ERROR] == 4, "field-check drops behind a rollback not seen");

    // Counterexamples of the protocol models, tests/cases/model_*.txt. With a
    // timeout of one tick every job whose floor is not resent retries each
    // tick, so the tick is long enough for fifteen jobs' retries to fit the
    // NACK link.
    ticks_on(128);
    agent.filler_job = 0;
    case_floor_split();
    case_floor_gap();
    case_walk_interlock();
    for (int kind = 0; kind < 4; kind++) race_sweep(kind);
    case_silent_rank_epoch();
  endtask

  // model_floor_split: a rank not yet rebased keeps the floor, the clear and the NACK at 0
  task automatic case_floor_split();
    int a = 2;
    int b = 3;
    setup_job(1, 2, a, 4, 2, 1023, 0);
    agent.send_epoch_of(1, 0, a, 1);
    wait_nacks(1, agent.nacks_seen[1] + 1);
    agent.send_epoch_of(1, 1, a, 0);
    agent.send_epoch_of(1, 1, a, 1);
    agent.send_epoch_of(1, 1, a, 3);
    wait_nacks(1, agent.nacks_seen[1] + 1);
    agent.send_epoch_of(1, agent.nack_epoch[1], b, 0);
    agent.send_epoch_of(1, agent.nack_epoch[1], a, 0);
    wait_idle();
    setup_job(1, 2, a, 4, 2, 1023, 0, 0);
  endtask

  // model_floor_gap: after a timeout that only rank a hears, a's gap keeps the
  // floor at 0, so b's held-back PSN 1 of epoch 0 is stale
  task automatic case_floor_gap();
    int a = 4;
    int b = 5;
    setup_job(2, 2, a, 8, 2, 1, 0);
    agent.send_epoch_of(2, 0, b, 0);
    wait_nacks(2, agent.nacks_seen[2] + 1, 3000);
    agent.send_epoch_of(2, 1, a, 0);
    agent.send_epoch_of(2, 1, a, 1);
    agent.send_epoch_of(2, 1, a, 3);
    while (model.jobs[2].epoch < 2) step();
    wait_idle();
    agent.send_epoch_of(2, 0, b, 1);
    wait_idle();
    setup_job(2, 2, a, 8, 2, 1, 0, 0);
  endtask

  // model_walk_interlock: rank b's first arrival after a rollback lands at
  // sampled times over two walk periods; its repeat must stay a duplicate
  task automatic case_walk_interlock();
    longint due[16];
    bit sent[16];
    int seen[16];
    for (int round = 0; round < 3; round++) begin
      for (int j = 1; j < 16; j++) begin
        setup_job(j, 2, 2 * j, 4 * j, 2, 1023, 0);
        seen[j] = agent.nacks_seen[j];
        agent.send_epoch_of(j, 0, 2 * j, 0);
        agent.send_epoch_of(j, 0, 2 * j, 2);
      end
      for (int j = 1; j < 16; j++) wait_nacks(j, seen[j] + 1);
      for (int j = 1; j < 16; j++) begin
        due[j] = cycle + $urandom_range(0, 2047);
        sent[j] = 0;
      end
      for (int pending = 15; pending > 0;) begin
        for (int j = 1; j < 16; j++)
          if (!sent[j] && cycle >= due[j]) begin
            agent.send_epoch_of(j, 0, 2 * j + 1, 0);
            agent.send_epoch_of(j, 1, 2 * j + 1, 0);
            sent[j] = 1;
            pending--;
          end
        step();
      end
      wait_idle();
    end
    for (int j = 1; j < 16; j++) setup_job(j, 2, 2 * j, 4 * j, 2, 1023, 0, 0);
  endtask

  // Timeout races of model_cancel_by_psn (kinds 0 and 1), model_timeout_completion
  // (2) and model_timeout_recheck (3). Each round rewrites jobs 1 to 15, opens
  // their slots, and sends the racing contribution at its own offset from the
  // tick at which the slot reaches its timeout, from -20 to +294 cycles.
  task automatic race_sweep(int kind);
    int phase[16];
    longint due[16];
    for (int round = 0; round < 21; round++) begin
      for (int j = 1; j < 16; j++) begin
        int a = 2 * j;
        int b = 2 * j + 1;
        setup_job(j, 2, a, 4 * j, 2, 1, 0);
        agent.send_epoch_of(j, 0, a, 0);
        if (kind == 1) agent.send_epoch_of(j, 0, b, 0);
        if (kind <= 1) agent.send_epoch_of(j, 0, a, 1);
        phase[j] = 0;
      end
      for (int done = 0; done < 15;) begin
        for (int j = 1; j < 16; j++) begin
          int a = 2 * j;
          int b = 2 * j + 1;
          if (phase[j] == 0 && agent_job_quiet(j)) begin
            int s = agent.slot_of(j, (kind == 1) ? 1 : 0);
            due[j] = cycle;
            if (model.slot_valid[s])
              due[j] = tick_time(model.slot_start_low[s] + 1) - 20 + round * 15 + j - 1;
            phase[j] = 1;
          end else if (phase[j] == 1 && cycle >= due[j]) begin
            case (kind)
              0: agent.send_epoch_of(j, 0, a, 4);
              1: agent.send_epoch_of(j, 0, a, 0);
              2: agent.send_epoch_of(j, 0, b, 0);
              default: agent.send_epoch_of(j, 0, a, 4);
            endcase
            phase[j] = 2;
          end else if (phase[j] == 2 && agent_job_quiet(j) && model.jobs[j].valid_slots.size() == 0 &&
                       !model.job_hazard(j, cycle)) begin
            phase[j] = 3;
            done++;
          end
        end
        if (cycle > watchdog - 100) break;
        step();
      end
    end
    for (int j = 1; j < 16; j++) setup_job(j, 2, 2 * j, 4 * j, 2, 1, 0, 0);
  endtask

  // model_silent_rank_epoch: rank a hears none of 256 timeouts; after the walk
  // it must still be rebased, so its PSN 1 in epoch 0 is a gap
  task automatic case_silent_rank_epoch();
    int a = 6;
    int b = 7;
    setup_job(3, 2, a, 12, 2, 1, 0);
    agent.send_epoch_of(3, 0, a, 0);
    for (int n = 1; n <= 256; n++) begin
      longint start = cycle;
      while (model.jobs[3].epoch < n) begin
        step();
        if (cycle - start > 3000) begin
          fail($sformatf("silent-rank case: no timeout %0d within 3000 cycles", n));
          finish_run();
        end
      end
      if (n < 256) agent.send_epoch_of(3, n % 256, b, 0);
    end
    run(4096);
    agent.send_epoch_of(3, 0, a, 1);
    wait_nacks(3, agent.nacks_seen[3] + 1);
    wait_idle();
    agent.send_epoch_of(3, agent.nack_epoch[3], a, 0);
    agent.send_epoch_of(3, agent.nack_epoch[3], b, 0);
    wait_idle();
    expect_model(model.jobs[3].oldest == 1, "silent-rank case did not complete PSN 0");
    setup_job(3, 2, a, 12, 2, 1, 0, 0);
  endtask

  // Directed jobs: each contribution carries its verdict by the rules, and the
  // test reads the job's NACKs itself.
  function automatic are_contribution directed(int job, int epoch, int rank, int psn, int code);
    are_contribution c = agent.make(job, epoch, rank, psn);
    c.expect_code = code;
    agent.plan.push_back(c);
    return c;
  endfunction

  task automatic wait_directed(longint limit = 2000);
    longint start = cycle;
    while (agent.plan.size() > 0 || agent.beat_data.size() > 0 || agent.current != null ||
           agent.expect_queue.size() > 0) begin
      step();
      if (cycle - start > limit) begin
        fail($sformatf("directed traffic not done within %0d cycles", limit));
        finish_run();
      end
    end
  endtask

  // next NACK of a directed job other than a retry of its last rollback
  int retry_epoch[16];
  int retry_floor[16];

  task automatic next_nack(int job, longint limit, output are_nack found);
    longint start = cycle;
    found = null;
    while (found == null) begin
      while (model.directed_nacks.size() > 0 && found == null) begin
        are_nack nack = model.directed_nacks.pop_front();
        if (nack.job != job)
          fail($sformatf("unexpected NACK %s at cycle %0d", nack.show(), nack.t_seen));
        else if (nack.cause == CAUSE_RETRY) begin
          if (nack.epoch != retry_epoch[job] || nack.psn != retry_floor[job] || nack.rank != 0)
            fail($sformatf("retry NACK %s at cycle %0d, expected epoch %0d psn %0d", nack.show(),
                           nack.t_seen, retry_epoch[job], retry_floor[job]));
        end else begin
          found = nack;
        end
      end
      if (found != null || cycle - start > limit) break;
      step();
    end
    if (found != null) begin
      retry_epoch[job] = found.epoch;
      retry_floor[job] = found.psn;
    end
  endtask

  // first flit of the NACK that expect_nack found last
  longint expected_nack_cycle;

  task automatic expect_nack(int job, int cause, int epoch, int psn, int rank, longint limit);
    are_nack nack;
    next_nack(job, limit, nack);
    if (nack != null) expected_nack_cycle = nack.t_seen;
    if (nack == null)
      fail($sformatf("job %0d: no NACK within %0d cycles, expected epoch %0d psn %0d cause %s", job,
                     limit, epoch, psn, cause_name(cause)));
    else if (nack.cause != cause || nack.epoch != epoch || nack.psn != psn || nack.rank != rank)
      fail($sformatf("NACK %s at cycle %0d, expected epoch %0d psn %0d rank %0d cause %s",
                     nack.show(), nack.t_seen, epoch, psn, rank, cause_name(cause)));
  endtask

  // no NACK but retries for some cycles
  task automatic expect_quiet(int job, longint cycles);
    are_nack nack;
    next_nack(job, cycles, nack);
    if (nack != null)
      fail($sformatf("unexpected NACK %s at cycle %0d", nack.show(), nack.t_seen));
  endtask

  // A contribution stalls after its slot read while two timeouts roll its job
  // back. Fan-in 3 with rank c silent: rank a opens PSNs 12 to 19 in one tick,
  // rank b adds 12 to 14 and then holds its PSN 15 after the first payload beat.
  // PSNs 16 to 19 sit in scrubber row 0 and 12 to 15 in row 1, so the scrubber
  // usually finds 16 first (floor 16, PSN 15 not cancelled) and then 12
  // (floor 12). PSN 15 must then be stale, and the resent PSN 15 starts an empty slot.
  //
  // With aliased set, a gap at PSN 20 first raises the floor above 15 and the held
  // contribution carries epoch 3. It passes the rank compare as a current one
  // (older epoch below the floor), and after the second timeout its epoch field
  // equals the job's again. It was read before both rollbacks, so it stays stale.
  task automatic stall_case(bit aliased);
    int a = 0;
    int b = 1;
    int c = 2;
    int doubles = 0;
    int attempts = 0;
    int base = aliased ? 1 : 0;
    string label = aliased ? "stall with an aliased epoch" : "stall";
    string figure = aliased ? "stall_alias" : "stall";
    ticks_on(256);
    agent.filler_job = 15;
    while (doubles == 0 && attempts < 4) begin
      are_contribution held;
      are_nack first;
      int epoch;
      longint stall_start;
      attempts++;
      setup_job(0, 3, 0, 0, 4, 2, 0);
      model.jobs[0].directed = 1;
      for (int p = 0; p < 12; p++) begin
        void'(directed(0, 0, a, p, ACCEPT_FIRST));
        void'(directed(0, 0, b, p, ACCEPT_MERGE));
        void'(directed(0, 0, c, p, ACCEPT_COMPLETE));
      end
      wait_directed();

      // open the slots just after a tick
      begin
        int ticks = timebase.ticks.size();
        while (timebase.ticks.size() == ticks) step();
      end
      for (int p = 12; p < 20; p++) void'(directed(0, 0, a, p, ACCEPT_FIRST));
      for (int p = 12; p < 15; p++) void'(directed(0, 0, b, p, ACCEPT_MERGE));
      if (aliased) begin
        void'(directed(0, 0, a, 21, DROP_GAP));
        expect_nack(0, CAUSE_GAP, 1, 20, a, 400);
      end
      held = directed(0, aliased ? 3 : 0, b, 15, DROP_STALE);
      agent.hold_owner = held;
      agent.hold_from = 2;
      while (held.t_header < 0) step();
      stall_start = cycle;
      agent.out_ready_permille = 0;

      next_nack(0, 4000, first);
      if (first == null) begin
        fail($sformatf("%s: no timeout NACK within 4000 cycles of the stall at cycle %0d", label,
                       stall_start));
        finish_run();
      end
      if (first.cause != CAUSE_TIMEOUT || first.epoch != base + 1 || first.rank != 0 ||
          (first.psn != 16 && first.psn != 12))
        fail($sformatf("%s: NACK %s at cycle %0d, expected a timeout at psn 16 or 12 in epoch %0d",
                       label, first.show(), first.t_seen, base + 1));
      epoch = base + 1;
      if (first.psn == 16) begin
        expect_nack(0, CAUSE_TIMEOUT, base + 2, 12, 0, 4000);
        epoch = base + 2;
        doubles++;
      end
      expect_quiet(0, 300);
      $display("%s attempt %0d: header at cycle %0d, %0d timeout rollbacks, beats released at cycle %0d",
               label, attempts, stall_start, epoch - base, cycle);

      agent.hold_owner = null;
      agent.out_ready_permille = 1000;
      wait_directed();

      // the senders resend from PSN 12
      for (int p = 12; p < 20; p++) begin
        void'(directed(0, epoch, a, p, ACCEPT_FIRST));
        void'(directed(0, epoch, b, p, ACCEPT_MERGE));
        void'(directed(0, epoch, c, p, ACCEPT_COMPLETE));
      end
      wait_directed();
      expect_quiet(0, 1200);
    end
    expect_model(doubles > 0, $sformatf("%s: no stall met two timeouts in %0d attempts", label,
                                        attempts));
    $display("FIGURE %s_attempts %0d", figure, attempts);
    setup_job(0, 3, 0, 0, 4, 2, 0, 0);
  endtask

  // One timeout meets a held contribution whose epoch field is the one that the
  // timeout brings. Ranks a and b open PSN 8 and rank c stays behind at 8. Rank a
  // sends 9 and leaves a gap at 10 (floor 10, epoch 1), and rank b sends PSN 9
  // with epoch 2, which the rank compare takes as a current one. The held
  // contribution keeps the scrubber off slot 9, so slot 8 times out alone and its
  // rollback clears slot 9 as well.
  task automatic stall_single_alias();
    int a = 0;
    int b = 1;
    int c = 2;
    are_contribution held;
    longint stall_start;
    ticks_on(256);
    agent.filler_job = 15;
    setup_job(0, 3, 0, 0, 4, 2, 0);
    model.jobs[0].directed = 1;
    for (int p = 0; p < 8; p++) begin
      void'(directed(0, 0, a, p, ACCEPT_FIRST));
      void'(directed(0, 0, b, p, ACCEPT_MERGE));
      void'(directed(0, 0, c, p, ACCEPT_COMPLETE));
    end
    wait_directed();

    begin
      int ticks = timebase.ticks.size();
      while (timebase.ticks.size() == ticks) step();
    end
    void'(directed(0, 0, a, 8, ACCEPT_FIRST));
    void'(directed(0, 0, b, 8, ACCEPT_MERGE));
    void'(directed(0, 0, a, 9, ACCEPT_FIRST));
    void'(directed(0, 0, a, 11, DROP_GAP));
    expect_nack(0, CAUSE_GAP, 1, 10, a, 400);
    held = directed(0, 2, b, 9, DROP_STALE);
    agent.hold_owner = held;
    agent.hold_from = 2;
    while (held.t_header < 0) step();
    stall_start = cycle;
    agent.out_ready_permille = 0;

    expect_nack(0, CAUSE_TIMEOUT, 2, 8, 0, 4000);
    expect_quiet(0, 300);
    $display("stall with the next epoch: header at cycle %0d, beats released at cycle %0d",
             stall_start, cycle);
    agent.hold_owner = null;
    agent.out_ready_permille = 1000;
    wait_directed();

    // the senders resend from PSN 8
    for (int p = 8; p < 12; p++) begin
      void'(directed(0, 2, a, p, ACCEPT_FIRST));
      void'(directed(0, 2, b, p, ACCEPT_MERGE));
      void'(directed(0, 2, c, p, ACCEPT_COMPLETE));
    end
    wait_directed();
    expect_quiet(0, 1200);
    setup_job(0, 3, 0, 0, 4, 2, 0, 0);
  endtask

  task automatic test_stall();
    stall_case(0);
    stall_single_alias();
    stall_case(1);
  endtask

  // Rank d of job 0 lags after a gap rollback at PSN 4. Once the walk has had
  // the time for two passes, d has been rebased and the next gap sets the floor
  // at its own PSN 7. The traffic meanwhile:
  //   drop-error traffic at line rate on other ranks,
  //   stale and duplicate contributions on the lagging rank b of job 1,
  //   drop-error contributions on d itself (slot field wrong),
  //   duplicates on d,
  //   one-beat contributions on d, one each cycle.
  // The last three keep d held in every cycle, and none writes it.
  typedef enum int {
    WALK_FILLER,
    WALK_OTHER_RANK,
    WALK_ERROR,
    WALK_DUPLICATE,
    WALK_SHORT
  } walk_traffic_t;

  task automatic test_walk();
    int a = 30;
    int span = 4400;
    ticks_off();
    agent.filler_job = 15;
    setup_job(2, 224, 32, 32, 4, 1023, 0);
    setup_job(3, 20, 0, 48, 4, 1023, 0);
    setup_job(4, 8, 22, 64, 4, 1023, 0);
    walk_floor_probe(WALK_FILLER, span);

    setup_job(1, 2, a, 16, 4, 1023, 0);
    model.jobs[1].directed = 1;
    walk_floor_probe(WALK_OTHER_RANK, span);
    walk_floor_probe(WALK_ERROR, span);
    walk_floor_probe(WALK_DUPLICATE, span);
    walk_floor_probe(WALK_SHORT, span);
    $display("FIGURE walk_probe_cycles %0d", span);
  endtask

  task automatic walk_floor_probe(walk_traffic_t kind, int span);
    int c = 20;
    int d = 21;
    int a = 30;
    int b = 31;
    longint start;
    are_nack nack;
    string traffic;
    setup_job(0, 2, c, 0, 4, 1023, 0);
    model.jobs[0].directed = 1;
    for (int p = 0; p < 4; p++) begin
      void'(directed(0, 0, c, p, ACCEPT_FIRST));
      void'(directed(0, 0, d, p, ACCEPT_COMPLETE));
    end
    void'(directed(0, 0, c, 5, DROP_GAP));
    expect_nack(0, CAUSE_GAP, 1, 4, c, 400);
    for (int p = 4; p < 7; p++) void'(directed(0, 1, c, p, ACCEPT_FIRST));
    wait_directed();

    if (kind == WALK_OTHER_RANK) begin
      for (int p = 0; p < 4; p++) begin
        void'(directed(1, 0, a, p, ACCEPT_FIRST));
        void'(directed(1, 0, b, p, ACCEPT_COMPLETE));
      end
      void'(directed(1, 0, a, 5, DROP_GAP));
      expect_nack(1, CAUSE_GAP, 1, 4, a, 400);
    end

    // traffic that commits nothing
    start = cycle;
    if (kind == WALK_FILLER) begin
      agent.random_traffic = 1;
      run(span);
      agent.random_traffic = 0;
    end else begin
      for (int i = 0; cycle - start < span; ) begin
        if (agent.plan.size() < 4) begin
          case (kind)
            WALK_OTHER_RANK:
              if (i % 2 == 0) void'(directed(1, 0, b, 4 + (i / 2) % 4, DROP_STALE));
              else void'(directed(1, 1, b, (i / 2) % 4, DROP_DUPLICATE));
            WALK_ERROR: begin
              are_contribution wrong = directed(0, 1, d, i % 4, DROP_ERROR);
              wrong.slot = wrong.slot ^ 11'h400;
              wrong.beats[0][74:64] = wrong.slot;
            end
            WALK_DUPLICATE: void'(directed(0, 1, d, i % 4, DROP_DUPLICATE));
            default: agent.plan.push_back(agent.make(0, 1, d, i % 4, 1));
          endcase
          i++;
        end
        step();
      end
    end
    wait_directed();
    expect_quiet(0, 0);
    case (kind)
      WALK_FILLER: traffic = "drop-error traffic";
      WALK_OTHER_RANK: traffic = "contributions that commit nothing to a lagging rank of another job";
      WALK_ERROR: traffic = "drop-error contributions on the lagging rank";
      WALK_DUPLICATE: traffic = "duplicates on the lagging rank";
      default: traffic = "one-beat contributions on the lagging rank";
    endcase

    void'(directed(0, 1, c, 8, DROP_GAP));
    next_nack(0, 400, nack);
    if (nack == null)
      fail("walk: no NACK for the gap at PSN 7");
    else if (nack.cause != CAUSE_GAP || nack.epoch != 2 || nack.rank != c || nack.psn != 7)
      fail($sformatf("walk: NACK %s at cycle %0d after %0d cycles of %s, expected floor 7: rank %0d not rebased since the rollback",
                     nack.show(), nack.t_seen, cycle - start, traffic, d));
    wait_directed();
    $display("walk with %s: gap floor %0d after %0d cycles", traffic, (nack != null) ? nack.psn : -1,
             cycle - start);
  endtask

  // A slot times out while one-beat contributions arrive in every cycle. They
  // change nothing, and the scrubber must still find the slot within two ticks
  // plus 512 cycles of the tick at which its age reaches the timeout. The NACK
  // may take the clear-time bound of 192 cycles on top.
  task automatic test_starve();
    int a = 0;
    int period = 256;
    int span = 3000;
    int ticks;
    longint start;
    longint due = -1;
    longint bound = -1;
    are_nack nack;
    ticks_on(period);
    agent.filler_job = 15;
    setup_job(0, 2, 0, 0, 2, 1, 0);
    model.jobs[0].directed = 1;

    // open slot 0 just after a tick
    ticks = timebase.ticks.size();
    while (timebase.ticks.size() == ticks) step();
    ticks = timebase.ticks.size();
    void'(directed(0, 0, a, 0, ACCEPT_FIRST));
    wait_directed();

    // one-beat contributions of a disabled job, one each cycle
    start = cycle;
    while (cycle - start < span && nack == null) begin
      while (agent.plan.size() < 4) agent.plan.push_back(agent.make(15, 0, 200, 0, 1));
      step();
      if (due < 0 && timebase.ticks.size() > ticks) begin
        due = timebase.ticks[ticks];
        bound = due + 2 * period + 512 + 192;
      end
      if (model.directed_nacks.size() > 0) nack = model.directed_nacks.pop_front();
    end
    agent.plan.delete();
    wait_directed();

    if (nack == null) begin
      fail($sformatf("starve: no timeout NACK in %0d cycles of one-beat contributions from cycle %0d, slot 0 due at cycle %0d, bound cycle %0d",
                     span, start, due, bound));
      next_nack(0, 2000, nack);
      if (nack != null)
        $display("starve: timeout NACK at cycle %0d, %0d cycles after the one-beat contributions stopped",
                 nack.t_seen, nack.t_seen - (start + span));
    end else if (nack.cause != CAUSE_TIMEOUT || nack.epoch != 1 || nack.psn != 0 || nack.rank != 0) begin
      fail($sformatf("starve: NACK %s at cycle %0d, expected a timeout at psn 0 in epoch 1",
                     nack.show(), nack.t_seen));
    end else if (nack.t_seen > bound) begin
      fail($sformatf("starve: timeout NACK at cycle %0d, slot 0 due at cycle %0d, bound cycle %0d",
                     nack.t_seen, due, bound));
    end else begin
      $display("starve: timeout NACK at cycle %0d, %0d cycles after the slot was due", nack.t_seen,
               nack.t_seen - due);
    end
    setup_job(0, 2, 0, 0, 2, 1, 0, 0);
  endtask

  // A slot of row 0 times out while four-beat contributions of a disabled job arrive
  // back to back, each header naming the slot of the same bank two rows on. Only an
  // arrival on the due slot itself may hold the timeout back, so the NACK must come
  // within two ticks plus 512 cycles of the due tick, plus 192 cycles of clear time.
  // At line rate the scrubber checks a given row either at a header or at a last beat
  // in every pass, depending on where its pointer stood when the stream began. We run
  // each case twice from reset, the second time one cycle later, so the check meets
  // the headers in one of them. Banks 0 and 7 are both run, because the scrubber's
  // hold compare is built once per bank.
  localparam int CROWDED_BANKS[2] = '{0, 7};

  task automatic test_crowded_timeout();
    int a = 0;
    int period = 128;
    int timeout = 1;
    ticks_on(period);
    agent.filler_job = 15;
    foreach (CROWDED_BANKS[index]) for (int delay = 0; delay < 2; delay++) begin
      int bank;
      int crowd_slot;
      longint start;
      longint stop;
      longint due;
      longint bound;
      are_nack nack;
      int opened;
      bank = CROWDED_BANKS[index];
      crowd_slot = 16 + bank;
      due = -1;
      bound = -1;
      nack = null;
      if (index > 0 || delay > 0) begin
        reset_slice(8);
        model.directed_nacks.delete();
      end
      setup_job(0, 2, 0, bank, 0, timeout, 0);
      model.jobs[0].directed = 1;
      void'(directed(0, 0, a, 0, ACCEPT_FIRST));
      wait_directed();
      opened = timebase.count_high(cycle);
      run(delay);

      // headers two rows on until the NACK or the bound
      start = cycle;
      while (nack == null && (bound < 0 || cycle <= bound) && cycle - start < 4000) begin
        while (agent.plan.size() < 4) begin
          are_contribution c = new(15, 0, 200, 0, crowd_slot, 4);
          agent.plan.push_back(c);
        end
        step();
        if (due < 0) begin
          due = timebase.time_of_count(opened + timeout);
          if (due >= 0) bound = due + 2 * period + 512 + 192;
        end
        if (model.directed_nacks.size() > 0) nack = model.directed_nacks.pop_front();
      end
      stop = cycle;
      agent.plan.delete();
      wait_directed();

      if (nack == null) begin
        fail($sformatf("crowded_timeout: no timeout NACK while headers on slot %0d arrived from cycle %0d, slot %0d due at cycle %0d, bound cycle %0d",
                       crowd_slot, start, bank, due, bound));
        next_nack(0, 2000, nack);
        if (nack != null)
          $display("crowded_timeout: timeout NACK at cycle %0d, %0d cycles after the headers stopped",
                   nack.t_seen, nack.t_seen - stop);
      end else if (nack.cause != CAUSE_TIMEOUT || nack.epoch != 1 || nack.psn != 0 || nack.rank != 0) begin
        fail($sformatf("crowded_timeout: NACK %s at cycle %0d, expected a timeout at psn 0 in epoch 1",
                       nack.show(), nack.t_seen));
      end else begin
        $display("crowded_timeout: slot %0d, delay %0d, timeout NACK at cycle %0d, %0d cycles after the slot was due",
                 bank, delay, nack.t_seen, nack.t_seen - due);
      end
    end
    setup_job(0, 2, 0, 0, 2, 1, 0, 0);
  endtask

  // Egress runs. After each cycle's work the bench can take out_ready over from
  // the agent and drop it at chosen points of the beat stream. The scoreboard
  // checks every beat as in the other runs, and a rate check fails any cycle in
  // which a due beat is missing from the port.
  typedef enum int {
    EGRESS_NOW,
    EGRESS_LAST_IN,
    EGRESS_RISE,
    EGRESS_FIRST,
    EGRESS_LAST
  } egress_trigger_t;

  bit egress_drive;
  bit egress_rate_check;
  bit egress_armed;
  bit egress_stalling;
  bit egress_toggle;
  egress_trigger_t egress_trigger;
  int egress_delay;
  int egress_wait;
  int egress_low_left;
  are_expect egress_last_in;
  bit egress_valid_before;
  bit egress_ready_now = 1'b1;
  longint egress_beats;
  longint egress_bubbles;
  longint egress_in_ready_low;
  longint egress_run_from = -1;
  longint egress_run;
  longint egress_backlog;
  bit egress_run_open;

  // A quarter period after the bench's own work, which has by then chosen the
  // agent's out_ready. The order of the two never depends on the simulator.
  always @(negedge clk) begin
    #(period_ns / 4.0);
    if (bench_started && egress_drive && rst_driven_before) egress_cycle();
  end

  // beats on their way whose contribution has been in for at least three edges
  function automatic longint egress_due_beats();
    longint count = 0;
    foreach (agent.expect_queue[i])
      if (agent.expect_queue[i].t_last + 3 <= cycle) count += 3;
    if (count > 0) count -= agent.egress_beat;
    return count;
  endfunction

  function automatic void egress_cycle();
    bit valid = (out_valid === 1'b1);
    bit taken = egress_valid_before && egress_ready_now;
    bit fresh = valid && (!egress_valid_before || egress_ready_now);
    bit ready = 1'b1;

    if (taken) egress_beats++;

    // With the egress idle, a contribution's first beat is on the port three
    // edges after its last ingress beat, and each later beat no later than the
    // edge after the one before it was taken.
    if (egress_rate_check && !valid && agent.expect_queue.size() > 0 &&
        agent.expect_queue[0].t_last + 3 + agent.egress_beat <= cycle) begin
      egress_bubbles++;
      fail($sformatf("egress bubble: beat %0d of %s due since cycle %0d but out_valid low",
                     agent.egress_beat + 1, agent.expect_queue[0].c.show(),
                     agent.expect_queue[0].t_last + 3 + agent.egress_beat));
    end

    // beats in a row after a stall
    if (egress_run_open && cycle >= egress_run_from) begin
      if (taken) egress_run++;
      else egress_run_open = 0;
    end

    if (egress_armed) begin
      bit fire;
      case (egress_trigger)
        EGRESS_NOW: fire = 1;
        EGRESS_LAST_IN: fire = agent.last_expect != null && agent.last_expect != egress_last_in;
        EGRESS_RISE: fire = valid && !egress_valid_before;
        EGRESS_FIRST: fire = fresh && out_first === 1'b1;
        default: fire = fresh && out_last === 1'b1;
      endcase
      if (fire) begin
        egress_armed = 0;
        egress_stalling = 1;
        egress_wait = egress_delay;
      end
    end

    if (egress_stalling) begin
      if (in_ready !== 1'b1) egress_in_ready_low++;
      if (egress_wait > 0) begin
        egress_wait--;
      end else begin
        ready = 1'b0;
        egress_low_left--;
        if (egress_low_left <= 0) begin
          egress_stalling = 0;
          egress_backlog = egress_due_beats();
          egress_run = 0;
          egress_run_from = cycle + 2;
          egress_run_open = 1;
        end
      end
    end
    if (egress_toggle) ready = !egress_ready_now;

    egress_ready_now = ready;
    out_ready = ready;
    out_ready_before = ready;
    if (!ready) agent.last_ready_low = cycle + 1;
    egress_valid_before = valid;
  endfunction

  task automatic egress_start(bit streaming);
    ticks_off();
    agent.filler_job = 15;
    egress_armed = 0;
    egress_stalling = 0;
    egress_toggle = 0;
    egress_ready_now = 1'b1;
    egress_valid_before = 0;
    egress_beats = 0;
    egress_bubbles = 0;
    egress_run_open = 0;
    egress_rate_check = 1;
    egress_drive = 1;
    if (streaming) begin
      setup_mixed_jobs(24, 48);
      traffic_mix(12, 30, 8, 0, 0);
      agent.random_traffic = 1;
      run(300);
    end
  endtask

  task automatic egress_finish();
    drain();
    egress_toggle = 0;
    egress_armed = 0;
    egress_stalling = 0;
    egress_rate_check = 0;
    egress_drive = 0;
  endtask

  // out_ready low for some edges, counted from the edge after a trigger and a delay
  task automatic egress_stall(egress_trigger_t trigger, int delay, int length, int settle);
    longint start = cycle;
    egress_trigger = trigger;
    egress_delay = delay;
    egress_low_left = length;
    egress_last_in = agent.last_expect;
    egress_armed = 1;
    while (egress_armed || egress_stalling) begin
      step();
      if (cycle - start > length + 400) begin
        fail($sformatf("egress: stall on trigger %s, delay %0d, length %0d not done in %0d cycles",
                       trigger.name(), delay, length, cycle - start));
        egress_armed = 0;
        egress_stalling = 0;
      end
    end
    run(settle);
  endtask

  // A lone contribution with the egress idle: out_ready falls from before its
  // first beat lands to after its last beat, for one to three edges. The next
  // one sees out_ready high and must again take exactly 7 cycles.
  task automatic test_egress_land();
    int a = 0;
    int b = 1;
    int psn = 0;
    egress_start(0);
    setup_job(0, 2, a, 0, 4, 1023, 0);
    agent.latency_exact = 1;
    for (int length = 1; length <= 3; length++) begin
      for (int delay = -1; delay <= 6; delay++) begin
        agent.send(0, a, psn);
        if (delay < 0) egress_stall(EGRESS_RISE, 0, length, 0);
        else egress_stall(EGRESS_LAST_IN, delay, length, 0);
        wait_directed();
        run(3);
        agent.send(0, b, psn);
        wait_directed();
        run(3);
        psn++;
      end
    end
    print_latency();
    expect_model(agent.latency_count >= 24,
                 $sformatf("egress_land: latency measured for only %0d contributions", agent.latency_count));
    egress_finish();
  endtask

  // Ingress at line rate, so a further beat is always on its way: out_ready
  // falls at every phase of the beat stream, for one to three edges.
  task automatic test_egress_skid();
    egress_start(1);
    for (int length = 1; length <= 3; length++) begin
      for (int delay = 0; delay <= 7; delay++) egress_stall(EGRESS_LAST_IN, delay, length, 24);
      for (int delay = 0; delay <= 3; delay++) egress_stall(EGRESS_RISE, delay, length, 24);
    end
    egress_finish();
  endtask

  // out_ready falls as a first or a last beat is shown, with the egress
  // keeping pace and with beats queued behind it after a stall
  task automatic test_egress_edges();
    int backlogs[3] = '{0, 3, 7};
    egress_start(1);
    foreach (backlogs[i])
      for (int length = 1; length <= 3; length++)
        for (int delay = 0; delay <= 1; delay++) begin
          if (backlogs[i] > 0) egress_stall(EGRESS_NOW, 0, backlogs[i], 0);
          egress_stall(EGRESS_FIRST, delay, length, 0);
          if (backlogs[i] > 0) egress_stall(EGRESS_NOW, 0, backlogs[i], 0);
          egress_stall(EGRESS_LAST, delay, length, 40);
        end
    egress_finish();
  endtask

  // out_ready toggles every cycle for 10,000 cycles with ingress at line rate,
  // so the egress has a beat for every edge with out_ready high
  task automatic test_egress_toggle();
    longint beats;
    longint span = 10000;
    egress_start(1);
    beats = egress_beats;
    egress_toggle = 1;
    run(span);
    egress_toggle = 0;
    beats = egress_beats - beats;
    $display("egress_toggle: %0d beats in %0d cycles", beats, span);
    expect_model(beats >= span / 2 - 2, $sformatf("egress_toggle: %0d beats in %0d cycles", beats, span));
    egress_finish();
  endtask

  // out_ready low for 1,000 cycles with ingress at line rate: in_ready must
  // hold the ingress back, and once out_ready rises the queued beats must
  // leave at one a cycle
  task automatic test_egress_hold();
    int span = 1000;
    int accepted;
    egress_start(1);
    accepted = agent.good_count + agent.wrong_length_count;
    egress_in_ready_low = 0;
    egress_stall(EGRESS_NOW, 0, span, 0);
    accepted = agent.good_count + agent.wrong_length_count - accepted;
    $display("egress_hold: %0d contributions accepted and in_ready low for %0d cycles while out_ready was low for %0d",
             accepted, egress_in_ready_low, span);
    $display("FIGURE egress_hold_accepted %0d", accepted);
    if (egress_in_ready_low < span - 100)
      fail($sformatf("egress_hold: in_ready low for only %0d of %0d cycles with out_ready low",
                     egress_in_ready_low, span));
    while (egress_run_open) step();
    $display("egress_hold: %0d beats in a row after out_ready rose, %0d were queued", egress_run,
             egress_backlog);
    $display("FIGURE egress_drain_beats %0d", egress_run);
    if (egress_backlog == 0 || egress_run < egress_backlog)
      fail($sformatf("egress_hold: %0d beats in a row after out_ready rose, %0d were queued",
                     egress_run, egress_backlog));
    run(2000);
    egress_finish();
  endtask

  // Rank a has accepted PSNs 0 to 5 and rank b 0 and 1, so slots 2 to 5 wait
  // for b and time out. Rank a repeats PSNs 0 and 1 meanwhile. A duplicate
  // leaves the rank alone, so once the timeout has rolled the job back to g,
  // a is rebased to g and its PSN g in the new epoch is accepted, whatever
  // stage the duplicate in flight had reached when the timeout landed.
  task automatic test_late_duplicate();
    int a = 0;
    int b = 1;
    int rounds = 12;
    ticks_on(32);
    agent.filler_job = 15;
    for (int round = 0; round < rounds; round++) begin
      are_nack nack = null;
      int g;
      setup_job(0, 2, a, 0, 3, 4, 0);
      model.jobs[0].directed = 1;
      retry_epoch[0] = 0;
      retry_floor[0] = 0;
      for (int p = 0; p < 6; p++) void'(directed(0, 0, a, p, ACCEPT_FIRST));
      for (int p = 0; p < 2; p++) void'(directed(0, 0, b, p, ACCEPT_COMPLETE));
      wait_directed();

      // duplicates until the timeout NACK, with idle cycles that move their phase
      agent.idle_permille = 250 * (round % 4);
      agent.bubble_max = 1 + round / 4;
      for (int i = 0; nack == null && i < 2000; i++) begin
        if (agent.plan.size() < 2) void'(directed(0, 0, a, i % 2, DROP_DUPLICATE));
        if (model.directed_nacks.size() > 0) nack = model.directed_nacks.pop_front();
        step();
      end
      agent.idle_permille = 0;
      wait_directed();
      if (nack == null || nack.cause != CAUSE_TIMEOUT || nack.epoch != 1 || nack.psn < 2 ||
          nack.psn > 5) begin
        fail($sformatf("late duplicate: round %0d: %s, expected a timeout at PSN 2 to 5 in epoch 1",
                       round, (nack == null) ? "no NACK" : nack.show()));
        break;
      end
      g = nack.psn;
      retry_epoch[0] = 1;
      retry_floor[0] = g;
      void'(directed(0, 1, a, g, ACCEPT_FIRST));
      void'(directed(0, 1, b, g, ACCEPT_COMPLETE));
      wait_directed();
      expect_quiet(0, 0);
    end
    setup_job(0, 2, a, 0, 3, 4, 0, 0);
  endtask

  // Directed contribution with the verdict that the reference model gives, applied to
  // the model in ingress order
  function automatic are_contribution predicted(int job, int epoch, int rank, int psn);
    are_contribution c = agent.make(job, epoch, rank, psn);
    c.expect_code = model.apply(c, cycle, model.seq++);
    agent.plan.push_back(c);
    return c;
  endfunction

  // the next NACK of a directed job against the first that the model queued
  task automatic expect_predicted_nack(int job, longint limit);
    are_nack nack;
    if (model.jobs[job].expected.size() == 0) begin
      fail($sformatf("bench self-check: job %0d has no NACK from the model to wait for", job));
      return;
    end
    nack = model.jobs[job].expected.pop_front();
    expect_nack(job, nack.cause, nack.epoch, nack.psn, nack.rank, limit);
  endtask

  // Directed cases that place one contribution against a timeout or a retry. Each try
  // starts from a reset with the ticks in the same phase, so the slice repeats the case
  // to the cycle, and edges are counted from the first cycle with in_ready high.
  int origin_phase;
  are_nack gathered[$];
  are_nack rollbacks[$];

  task automatic reset_in_phase(output longint origin);
    int period = (tick_period > 0) ? tick_period : 1;
    while ((cycle + 1) % period != 0) step();
    reset_slice(16);
    model.directed_nacks.delete();
    gathered.delete();
    tick_edges.delete();
    foreach (retry_epoch[j]) begin
      retry_epoch[j] = 0;
      retry_floor[j] = 0;
    end
    origin = first_ready_cycle;
    if (origin_phase < 0) origin_phase = origin % period;
    expect_model(origin % period == origin_phase,
                 $sformatf("reset ended at phase %0d of the ticks, the first try's at %0d",
                           origin % period, origin_phase));
  endtask

  // four beats back to back, the last accepted at the given edge
  task automatic send_last_at(are_contribution c, longint last_edge);
    if (cycle > last_edge - 5)
      fail($sformatf("bench: cycle %0d is too late for a last beat at %0d", cycle, last_edge));
    while (cycle < last_edge - 5) step();
    agent.plan.push_back(c);
  endtask

  function automatic void check_placed(are_contribution c, longint last_edge);
    if (agent.last_expect == null || agent.last_expect.c != c)
      fail($sformatf("bench: %s gave no verdict", c.show()));
    else if (agent.last_expect.t_last != last_edge || !agent.last_expect.back_to_back)
      fail($sformatf("bench: last beat of %s at cycle %0d, planned for %0d back to back", c.show(),
                     agent.last_expect.t_last, last_edge));
  endfunction

  // NACKs of the directed jobs as they come
  task automatic gather_nacks(longint cycles);
    for (longint i = 0; i <= cycles; i++) begin
      while (model.directed_nacks.size() > 0) gathered.push_back(model.directed_nacks.pop_front());
      if (i < cycles) step();
    end
  endtask

  task automatic wait_gathered(int count, longint limit);
    longint start = cycle;
    while (gathered.size() < count && cycle - start < limit) gather_nacks(1);
  endtask

  // every retry repeats the rollback NACK before it
  function automatic void find_rollbacks(string label);
    rollbacks.delete();
    foreach (gathered[i]) begin
      if (gathered[i].cause != CAUSE_RETRY) rollbacks.push_back(gathered[i]);
      else if (rollbacks.size() == 0)
        fail($sformatf("%s: retry NACK %s at cycle %0d before any rollback", label, gathered[i].show(),
                       gathered[i].t_seen));
      else if (gathered[i].epoch != rollbacks[$].epoch || gathered[i].psn != rollbacks[$].psn ||
               gathered[i].rank != 0)
        fail($sformatf("%s: retry NACK %s at cycle %0d after %s", label, gathered[i].show(),
                       gathered[i].t_seen, rollbacks[$].show()));
    end
  endfunction

  function automatic bit nack_is(are_nack nack, int cause, int epoch, int psn, int rank);
    if (nack == null) return 0;
    return nack.cause == cause && nack.epoch == epoch && nack.psn == psn && nack.rank == rank;
  endfunction

  function automatic string nacks_text(are_nack list[$], longint from);
    string text = "";
    foreach (list[i]) begin
      longint offset = list[i].t_seen - from;
      text = {text, (i > 0) ? ", " : "", $sformatf("%s at %s%0d", list[i].show(), (offset >= 0) ? "+" : "", offset)};
    end
    return (text == "") ? "no NACK" : text;
  endfunction

  // Slots of jobs with a timeout of 1,023 ticks, at a tick every 6 cycles. An age kept
  // modulo 1,024 would stand at 1,023 for a single tick and then wrap, which is shorter
  // than a scrubber round, and every slot must still time out. Each of the 16 jobs opens
  // one slot, 17 ticks after the job before, so that the ticks at which the ages reach
  // 1,023 fall at every phase of a scrubber round. A job's NACK comes no earlier than
  // the tick that can first bring its age to 1,023, and no later than two ticks plus
  // 512 cycles after the tick that surely has, plus 192 cycles of clear time.
  localparam int WRAP_JOBS = 16;

  task automatic test_timeout_near_wrap();
    int period = 6;
    int timeout = 1023;
    int start_low[WRAP_JOBS];
    int start_high[WRAP_JOBS];
    longint opened[WRAP_JOBS];
    longint earliest[WRAP_JOBS];
    longint due[WRAP_JOBS];
    longint bound[WRAP_JOBS];
    are_nack found[WRAP_JOBS];
    longint last_bound;
    int missed = 0;
    ticks_on(period);
    for (int job = 0; job < WRAP_JOBS; job++) begin
      setup_job(job, 2, 2 * job, 8 * job, 3, timeout, 0);
      model.jobs[job].directed = 1;
      found[job] = null;
      earliest[job] = -1;
      due[job] = -1;
      bound[job] = -1;
    end
    gathered.delete();

    // one slot a job, 17 ticks apart
    for (int job = 0; job < WRAP_JOBS; job++) begin
      are_contribution opener;
      int ticks = timebase.ticks.size();
      while (timebase.ticks.size() < ticks + ((job == 0) ? 1 : 17)) gather_nacks(1);
      opener = directed(job, 0, 2 * job, 0, ACCEPT_FIRST);
      wait_directed();
      check_placed(opener, opener.t_header + 3);
      opened[job] = agent.last_expect.t_last;
      start_low[job] = timebase.count_low(opener.t_header);
      start_high[job] = timebase.count_high(opened[job]);
    end

    last_bound = -1;
    while (last_bound < 0 || cycle <= last_bound) begin
      gather_nacks(1);
      last_bound = 0;
      for (int job = 0; job < WRAP_JOBS; job++) begin
        if (earliest[job] < 0 && timebase.ticks.size() >= start_low[job] + timeout)
          earliest[job] = timebase.ticks[start_low[job] + timeout - 1];
        if (due[job] < 0) begin
          due[job] = timebase.time_of_count(start_high[job] + timeout);
          if (due[job] >= 0) bound[job] = due[job] + 2 * period + 512 + 192;
        end
        if (bound[job] < 0) last_bound = -1;
        else if (last_bound >= 0 && bound[job] > last_bound) last_bound = bound[job];
      end
    end

    foreach (gathered[i]) begin
      are_nack nack = gathered[i];
      if (nack.job >= WRAP_JOBS || found[nack.job] != null || nack.t_seen > bound[nack.job])
        fail($sformatf("timeout near wrap: NACK %s at cycle %0d%s", nack.show(), nack.t_seen,
                       (nack.job < WRAP_JOBS && found[nack.job] == null) ?
                       $sformatf(", after the bound at cycle %0d", bound[nack.job]) : ""));
      else if (!nack_is(nack, CAUSE_TIMEOUT, 1, 0, 0))
        fail($sformatf("timeout near wrap: NACK %s at cycle %0d, expected a timeout at psn 0 in epoch 1",
                       nack.show(), nack.t_seen));
      else if (earliest[nack.job] < 0 || nack.t_seen < earliest[nack.job])
        fail($sformatf("timeout near wrap: timeout NACK %s at cycle %0d, before the age of its slot could reach %0d at cycle %0d",
                       nack.show(), nack.t_seen, timeout, earliest[nack.job]));
      if (nack.job < WRAP_JOBS && found[nack.job] == null) found[nack.job] = nack;
    end
    for (int job = 0; job < WRAP_JOBS; job++) begin
      if (found[job] == null || found[job].t_seen > bound[job]) begin
        missed++;
        fail($sformatf("timeout near wrap: job %0d has no timeout NACK by cycle %0d, its slot opened at cycle %0d reached an age of %0d by cycle %0d",
                       job, bound[job], opened[job], timeout, due[job]));
      end
    end
    $display("timeout near wrap: %0d of %0d slots timed out within the bound", WRAP_JOBS - missed, WRAP_JOBS);
    for (int job = 0; job < WRAP_JOBS; job++) setup_job(job, 2, 2 * job, 8 * job, 3, timeout, 0, 0);
  endtask

  // A timeout rollback against a gap's commit. Job 0 has fan-in 3 (ranks a, b and c),
  // eight slots and a timeout of four ticks. PSN 0 completes, a and b leave PSN 1 in
  // slot 1, and slot 1 times out. A try without a gap gives the cycle of the timeout
  // NACK's first flit. Each later try sends a gap of rank c at PSN 3 in epoch 0 with its
  // last beat one cycle later than the try before, from 20 cycles before that flit to 4
  // after it, so that some try puts the rollback's first stage in the gap's commit
  // cycle. By the rules either the timeout comes first and the gap is stale, with no
  // rank write and no rollback of its own, or the gap comes first and rolls the job
  // into epoch 1, and the timeout follows in epoch 2 if it had been raised.
  localparam int COMMIT_SWEEP_FROM = -20;
  localparam int COMMIT_SWEEP_TO = 4;

  task automatic commit_case_open(output longint origin);
    reset_in_phase(origin);
    setup_job(0, 3, 0, 0, 3, 4, 0);
    model.jobs[0].directed = 1;
    void'(directed(0, 0, 0, 0, ACCEPT_FIRST));
    void'(directed(0, 0, 1, 0, ACCEPT_MERGE));
    void'(directed(0, 0, 2, 0, ACCEPT_COMPLETE));
    void'(directed(0, 0, 0, 1, ACCEPT_FIRST));
    void'(directed(0, 0, 1, 1, ACCEPT_MERGE));
    wait_directed();
  endtask

  task automatic test_timeout_at_commit();
    int a = 0;
    int b = 1;
    int c = 2;
    longint origin;
    longint flit;
    string outcomes = "";
    int stale_tries = 0;
    int gap_tries = 0;
    ticks_on(16);
    agent.filler_job = 15;
    credit_delay_min = 1;
    credit_delay_max = 1;
    origin_phase = -1;

    // the timeout alone
    commit_case_open(origin);
    wait_gathered(1, 2000);
    if (gathered.size() == 0) begin
      fail("timeout at commit: no timeout NACK within 2000 cycles");
      finish_run();
    end
    if (!nack_is(gathered[0], CAUSE_TIMEOUT, 1, 1, 0))
      fail($sformatf("timeout at commit: NACK %s at cycle %0d, expected a timeout at psn 1 in epoch 1",
                     gathered[0].show(), gathered[0].t_seen));
    flit = gathered[0].t_seen - origin;

    for (int offset = COMMIT_SWEEP_FROM; offset <= COMMIT_SWEEP_TO; offset++) begin
      are_contribution gap = agent.make(0, 0, c, 3);
      longint last;
      int stale_before;
      bit stale;
      int epoch;
      int count;
      commit_case_open(origin);
      last = origin + flit + offset;
      gap.expect_code = DROP_GAP;
      gap.other_code = DROP_STALE;
      stale_before = agent.job_verdicts[0][DROP_STALE];
      send_last_at(gap, last);
      wait_directed();
      check_placed(gap, last);
      stale = agent.job_verdicts[0][DROP_STALE] > stale_before;
      gather_nacks(150);
      find_rollbacks("timeout at commit");

      if (stale) begin
        stale_tries++;
        if (rollbacks.size() != 1 || !nack_is(rollbacks[0], CAUSE_TIMEOUT, 1, 1, 0))
          fail($sformatf("timeout at commit: gap's last beat %0d cycles from the timeout NACK's flit: drop-stale with %s, expected the timeout at psn 1 in epoch 1 alone",
                         offset, nacks_text(rollbacks, last)));

        // the cancelled gap left rank c alone, so c's next gap rolls back
        void'(directed(0, 1, c, 2, DROP_GAP));
        wait_directed();
        gather_nacks(100);
        find_rollbacks("timeout at commit");
        if (rollbacks.size() != 2 || !nack_is(rollbacks[1], CAUSE_GAP, 2, 1, c))
          fail($sformatf("timeout at commit: gap's last beat %0d cycles from the timeout NACK's flit: after the stale gap, rank %0d's gap at psn 2 gave %s, expected a gap at psn 1 in epoch 2",
                         offset, c, nacks_text(rollbacks, last)));
      end else begin
        gap_tries++;
        if (rollbacks.size() < 1 || rollbacks.size() > 2 || !nack_is(rollbacks[0], CAUSE_GAP, 1, 1, c) ||
            (rollbacks.size() == 2 && !nack_is(rollbacks[1], CAUSE_TIMEOUT, 2, 1, 0)))
          fail($sformatf("timeout at commit: gap's last beat %0d cycles from the timeout NACK's flit: drop-gap with %s, expected the gap at psn 1 in epoch 1, then at most the timeout in epoch 2",
                         offset, nacks_text(rollbacks, last)));
      end
      outcomes = {outcomes, stale ? "s" : "g"};

      // the senders resend from PSN 1
      epoch = (rollbacks.size() > 0) ? rollbacks[$].epoch : 1;
      count = rollbacks.size();
      for (int p = 1; p < 4; p++) begin
        void'(directed(0, epoch, a, p, ACCEPT_FIRST));
        void'(directed(0, epoch, b, p, ACCEPT_MERGE));
        void'(directed(0, epoch, c, p, ACCEPT_COMPLETE));
      end
      wait_directed();
      gather_nacks(100);
      find_rollbacks("timeout at commit");
      if (rollbacks.size() != count)
        fail($sformatf("timeout at commit: gap's last beat %0d cycles from the timeout NACK's flit: %s after the resend from psn 1",
                       offset, nacks_text(rollbacks, last)));
    end
    $display("timeout at commit: gap's last beat from %0d to %0d cycles from the timeout NACK's flit at %0d: %s (s drop-stale, g drop-gap)",
             COMMIT_SWEEP_FROM, COMMIT_SWEEP_TO, flit, outcomes);
    expect_model(stale_tries > 0 && gap_tries > 0, "timeout at commit: the sweep did not cross the timeout");
    setup_job(0, 3, a, 0, 3, 4, 0, 0);
  endtask

  // A retry timer that expires as a gap of the same job rolls it back. Job 0 has fan-in
  // 3 (ranks a, b and c), eight slots and a timeout of three ticks, with the ticks given
  // one at a time. PSN 0 completes, and rank a's PSN 2 rolls the job back to PSN 1 in
  // epoch 1. Three ticks 40 cycles apart complete the retry timer, the last at edge t,
  // and no tick follows. A try without a gap gives the retry NACK's first flit. Each
  // later try sends a gap of rank c at PSN 3 in epoch 1 with its last beat one cycle
  // later than the try before, from edge t to two cycles past that flit. The gap rolls
  // the job into epoch 2 and restarts the timer, so no retry may follow it. A retry of
  // epoch 1 queued before the gap's rollback is also correct, and once the retry's first
  // flit has left before the gap's last beat it must be there.
  task automatic retry_case_open(longint first_tick, output longint origin, output longint third_tick);
    reset_in_phase(origin);
    setup_job(0, 3, 0, 0, 3, 3, 0);
    model.jobs[0].directed = 1;
    void'(directed(0, 0, 0, 0, ACCEPT_FIRST));
    void'(directed(0, 0, 1, 0, ACCEPT_MERGE));
    void'(directed(0, 0, 2, 0, ACCEPT_COMPLETE));
    void'(directed(0, 0, 0, 2, DROP_GAP));
    wait_directed();
    wait_gathered(1, 400);
    if (gathered.size() == 0 || !nack_is(gathered[0], CAUSE_GAP, 1, 1, 0)) begin
      fail($sformatf("retry at rollback: %s, expected a gap at psn 1 in epoch 1",
                     nacks_text(gathered, origin)));
      finish_run();
    end
    if (first_tick >= 0 && gathered[0].t_seen - origin + 40 != first_tick)
      fail($sformatf("retry at rollback: gap NACK at %0d cycles from the reset, the first try's at %0d",
                     gathered[0].t_seen - origin, first_tick - 40));
    if (first_tick < 0) first_tick = gathered[0].t_seen - origin + 40;
    for (int n = 0; n < 3; n++) tick_edges.push_back(origin + first_tick + 40 * n);
    third_tick = origin + first_tick + 80;
  endtask

  task automatic test_retry_at_rollback();
    int c = 2;
    longint origin;
    longint first_tick = -1;
    longint third_tick;
    longint flit;
    string outcomes = "";
    ticks_off();
    agent.filler_job = 15;
    credit_delay_min = 1;
    credit_delay_max = 1;
    origin_phase = -1;

    // the retry alone
    retry_case_open(first_tick, origin, third_tick);
    first_tick = gathered[0].t_seen - origin + 40;
    while (cycle < third_tick + 200) gather_nacks(1);
    if (gathered.size() != 2 || !nack_is(gathered[1], CAUSE_RETRY, 1, 1, 0) || gathered[1].t_seen <= third_tick ||
        gathered[1].t_seen > third_tick + 21) begin
      fail($sformatf("retry at rollback: after the third tick %s, expected one retry at psn 1 in epoch 1 within 21 cycles",
                     nacks_text(gathered, third_tick)));
      finish_run();
    end
    flit = gathered[1].t_seen - third_tick;

    for (int offset = 0; offset <= flit + 2; offset++) begin
      are_contribution gap = agent.make(0, 1, c, 3);
      are_nack after[$];
      bit retried;
      retry_case_open(first_tick, origin, third_tick);
      gap.expect_code = DROP_GAP;
      send_last_at(gap, third_tick + offset);
      wait_directed();
      check_placed(gap, third_tick + offset);
      gather_nacks(300);
      after = gathered[1:$];
      retried = after.size() == 2 && nack_is(after[0], CAUSE_RETRY, 1, 1, 0) && after[0].t_seen > third_tick &&
                nack_is(after[1], CAUSE_GAP, 2, 1, c);
      if (!retried && !(after.size() == 1 && nack_is(after[0], CAUSE_GAP, 2, 1, c)))
        fail($sformatf("retry at rollback: gap's last beat %0d cycles after the third tick: %s, expected the gap at psn 1 in epoch 2, after at most a retry of epoch 1",
                       offset, nacks_text(after, third_tick)));
      else if (!retried && offset > flit)
        fail($sformatf("retry at rollback: gap's last beat %0d cycles after the third tick: no retry, though the try without the gap sent it %0d cycles after that tick",
                       offset, flit));
      outcomes = {outcomes, retried ? "r" : "-"};
    end
    $display("retry at rollback: gap's last beat from 0 to %0d cycles after the third tick, retry flit at %0d without the gap: %s (r retry first, - no retry)",
             flit + 2, flit, outcomes);
    setup_job(0, 3, 0, 0, 3, 3, 0, 0);
  endtask

  // A timeout rollback between a contribution's rank compare and its commit. In job 0
  // (fan-in 2, eight slots) a gap of rank a sets epoch 1 with floor 1, both ranks
  // complete PSNs 1 to 6, and a opens PSNs 7 and 8 in one tick. Slots 7 and 0 then
  // expire together in row 0 of the scrubber, which takes the lower bank, so PSN 8
  // times out. L = 7 lies above the floor, so the floor rises to 8 in epoch 2, and slot
  // 7 times out next (floor 7, epoch 3) unless it has completed.
  //
  // Rank b's PSN 7 of epoch 0 is stale when it commits before the rollback. When the
  // rollback comes first, even between b's rank compare and its commit, the rules take
  // the rollback first: PSN 7 lies below the new floor, is handled like a current one
  // and completes slot 7. The two are told apart only by the cycle at which the rollback
  // takes effect, and the ports show that cycle through a marker, rank a's PSN 9 of epoch
  // 1, which is accepted before the rollback and stale after it. A try without either
  // gives the timeout NACK's first flit. A first sweep moves the marker's last beat one
  // cycle a try and finds the offset from that try's timeout flit at which the marker
  // turns stale. A second sweep moves b's last beat across the same offset, so that some
  // tries put the rollback between b's rank compare and its commit, and b must give
  // accept-complete exactly from that offset on. This rests on the rollback's NACK
  // leaving a fixed number of cycles after the rollback takes effect.
  localparam int MARKER_SWEEP_FROM = -16;
  localparam int MARKER_SWEEP_TO = 4;
  localparam int HELD_SWEEP_BEFORE = 8;
  localparam int HELD_SWEEP_AFTER = 4;

  task automatic compare_case_open(output longint origin);
    int a = 0;
    int b = 1;
    reset_in_phase(origin);
    setup_job(0, 2, a, 0, 3, 2, 0);
    model.jobs[0].directed = 1;

    // epoch 1 with floor 1
    void'(predicted(0, 0, a, 0));
    void'(predicted(0, 0, b, 0));
    void'(predicted(0, 0, a, 2));
    expect_predicted_nack(0, 400);
    for (int p = 1; p < 7; p++) begin
      void'(predicted(0, 1, a, p));
      void'(predicted(0, 1, b, p));
    end
    wait_directed();

    // slots 7 and 0 opened in one tick
    begin
      int ticks = timebase.ticks.size();
      while (timebase.ticks.size() == ticks) step();
    end
    run(4);
    void'(predicted(0, 1, a, 7));
    void'(predicted(0, 1, a, 8));
    wait_directed();
  endtask

  // the timeout NACK that the model queued next, and its first flit
  task automatic compare_case_nack(output longint flit);
    expected_nack_cycle = -1;
    expect_predicted_nack(0, 1000);
    if (expected_nack_cycle < 0) finish_run();
    flit = expected_nack_cycle;
  endtask

  // the senders resend from the floor of the last timeout
  task automatic compare_case_resend(int epoch);
    int a = 0;
    int b = 1;
    if (epoch == 2) begin
      void'(predicted(0, 2, a, 8));
      void'(predicted(0, 2, b, 7));
      void'(predicted(0, 2, b, 8));
    end else begin
      for (int p = 7; p < 9; p++) begin
        void'(predicted(0, epoch, a, p));
        void'(predicted(0, epoch, b, p));
      end
    end
    wait_directed();
    expect_quiet(0, 600);
  endtask

  function automatic void expect_code(bit [3:0] code, bit [3:0] rule, string text);
    expect_model(code == rule, $sformatf("model gives %s for %s, the rules %s", verdict_name(code), text,
                                         verdict_name(rule)));
  endfunction

  task automatic test_timeout_at_compare();
    int a = 0;
    int b = 1;
    longint origin;
    longint flit;
    longint second_flit;
    longint first_flit;
    longint before_high = -1000;
    longint after_low = 1000;
    longint boundary;
    string marks = "";
    string outcomes = "";
    int stale_tries = 0;
    int complete_tries = 0;
    int edge_tries = 0;
    ticks_on(64);
    agent.filler_job = 15;
    credit_delay_min = 1;
    credit_delay_max = 1;
    origin_phase = -1;

    // the timeouts alone
    compare_case_open(origin);
    model.rollback(0, 8, CAUSE_TIMEOUT, 0, cycle, model.seq++, 1);
    model.rollback(0, 7, CAUSE_TIMEOUT, 0, cycle, model.seq++, 1);
    compare_case_nack(flit);
    flit -= origin;
    compare_case_nack(second_flit);
    compare_case_resend(3);

    // the marker's verdict turns at the cycle of the rollback
    for (int offset = MARKER_SWEEP_FROM; offset <= MARKER_SWEEP_TO; offset++) begin
      are_contribution marker = agent.make(0, 1, a, 9);
      longint last;
      int first_before;
      bit after;
      compare_case_open(origin);
      last = origin + flit + offset;
      marker.expect_code = ACCEPT_FIRST;
      marker.other_code = DROP_STALE;
      first_before = agent.job_verdicts[0][ACCEPT_FIRST];
      send_last_at(marker, last);
      wait_directed();
      check_placed(marker, last);
      after = agent.job_verdicts[0][ACCEPT_FIRST] == first_before;
      if (after) begin
        model.rollback(0, 8, CAUSE_TIMEOUT, 0, cycle, model.seq++, 1);
        expect_code(model.apply(marker, cycle, model.seq++), DROP_STALE, "PSN 9 of epoch 1 after the timeout");
      end else begin
        expect_code(model.apply(marker, cycle, model.seq++), ACCEPT_FIRST, "PSN 9 of epoch 1 before the timeout");
        model.rollback(0, 8, CAUSE_TIMEOUT, 0, cycle, model.seq++, 1);
      end
      model.rollback(0, 7, CAUSE_TIMEOUT, 0, cycle, model.seq++, 1);
      compare_case_nack(first_flit);
      if (after && last - first_flit < after_low) after_low = last - first_flit;
      if (!after && last - first_flit > before_high) before_high = last - first_flit;
      compare_case_nack(second_flit);
      compare_case_resend(3);
      marks = {marks, after ? "s" : "a"};
    end
    $display("timeout at compare: marker's last beat from %0d to %0d cycles from the timeout NACK's flit at %0d: %s (a accept-first, s drop-stale)",
             MARKER_SWEEP_FROM, MARKER_SWEEP_TO, flit, marks);
    if (after_low == 1000 || before_high == -1000 || before_high >= after_low) begin
      fail($sformatf("timeout at compare: marker accepted up to %0d and stale from %0d cycles from the timeout NACK's flit, so the rollback's cycle is unknown",
                     before_high, after_low));
      finish_run();
    end
    boundary = after_low;
    $display("timeout at compare: the rollback takes effect before a last beat from %0d cycles from its NACK's flit",
             boundary);

    // rank b's PSN 7 of epoch 0 across the same cycle
    for (longint offset = boundary - HELD_SWEEP_BEFORE; offset <= boundary + HELD_SWEEP_AFTER; offset++) begin
      are_contribution held = agent.make(0, 0, b, 7);
      longint last;
      int complete_before;
      compare_case_open(origin);
      last = origin + flit + offset;
      held.expect_code = ACCEPT_COMPLETE;
      held.other_code = DROP_STALE;
      complete_before = agent.job_verdicts[0][ACCEPT_COMPLETE];
      send_last_at(held, last);
      wait_directed();
      check_placed(held, last);

      if (agent.job_verdicts[0][ACCEPT_COMPLETE] > complete_before) begin
        complete_tries++;
        model.rollback(0, 8, CAUSE_TIMEOUT, 0, cycle, model.seq++, 1);
        expect_code(model.apply(held, cycle, model.seq++), ACCEPT_COMPLETE, "PSN 7 of epoch 0 after the timeout");
        compare_case_nack(first_flit);
        outcomes = {outcomes, $sformatf(" %0d:c", last - first_flit)};
        if (last - first_flit >= boundary && last - first_flit <= boundary + 2) edge_tries++;
        if (last - first_flit < boundary)
          fail($sformatf("timeout at compare: accept-complete for PSN 7 of epoch 0 with its last beat %0d cycles from the timeout NACK's flit, before the rollback, where the rules give drop-stale",
                         last - first_flit));
        compare_case_resend(2);
      end else begin
        stale_tries++;
        expect_code(model.apply(held, cycle, model.seq++), DROP_STALE, "PSN 7 of epoch 0 before the timeout");
        model.rollback(0, 8, CAUSE_TIMEOUT, 0, cycle, model.seq++, 1);
        model.rollback(0, 7, CAUSE_TIMEOUT, 0, cycle, model.seq++, 1);
        compare_case_nack(first_flit);
        compare_case_nack(second_flit);
        outcomes = {outcomes, $sformatf(" %0d:s", last - first_flit)};
        if (last - first_flit >= boundary && last - first_flit <= boundary + 2) edge_tries++;
        if (last - first_flit >= boundary && last - second_flit < boundary)
          fail($sformatf("timeout at compare: drop-stale for PSN 7 of epoch 0 with its last beat %0d cycles from the timeout NACK's flit, after the rollback, where the rules give accept-complete",
                         last - first_flit));
        compare_case_resend(3);
      end
    end
    $display("timeout at compare: PSN 7's last beat, cycles from the timeout NACK's flit, and verdict:%s (c accept-complete, s drop-stale)",
             outcomes);
    expect_model(stale_tries > 0 && complete_tries > 0, "timeout at compare: the sweep did not cross the timeout");
    expect_model(edge_tries > 0, "timeout at compare: no try put the rollback between PSN 7's rank compare and its commit");
    setup_job(0, 2, a, 0, 3, 2, 0, 0);
  endtask

  // A job rewritten after a rollback starts again at E = F = 0, so a late
  // contribution of the old epoch 1 is stale even at PSN 0, below the old floor.
  // Every job has its own epoch and floor, so each is tried.
  task automatic test_rewrite_floor();
    ticks_off();
    agent.filler_job = 15;
    for (int job = 0; job < 16; job++) begin
      int a = 2 * job;
      int b = 2 * job + 1;
      int base = 8 * job;
      setup_job(job, 2, a, base, 3, 1023, 0);
      model.jobs[job].directed = 1;
      for (int p = 0; p < 4; p++) void'(directed(job, 0, a, p, ACCEPT_FIRST));
      for (int p = 0; p < 3; p++) void'(directed(job, 0, b, p, ACCEPT_COMPLETE));
      void'(directed(job, 0, b, 4, DROP_GAP));
      expect_nack(job, CAUSE_GAP, 1, 3, b, 400);
      wait_directed();

      setup_job(job, 2, a, base, 3, 1023, 0);
      model.jobs[job].directed = 1;
      for (int p = 0; p < 3; p++) void'(directed(job, 1, a, p, DROP_STALE));
      void'(directed(job, 0, a, 0, ACCEPT_FIRST));
      void'(directed(job, 1, b, 0, DROP_STALE));
      void'(directed(job, 0, b, 0, ACCEPT_COMPLETE));
      wait_directed();
      expect_quiet(job, 40);
      setup_job(job, 2, a, base, 3, 1023, 0, 0);
    end
  endtask

  // Rank a holds a duplicate at PSN 1 after its header while a timeout at PSN 4
  // rolls job 0 back, and the walk rebases a to the new floor during the hold.
  // The duplicate's commit must write a in the new epoch at that floor, so after
  // b's gap raises the floor to 5, a's PSN 4 of epoch 1 completes its slot. Had
  // the commit written a in the old epoch with expected PSN 5, that PSN 4 would
  // be a duplicate. Jobs 1 to 15 only lengthen the walk's pass, so that it seldom
  // reaches a between the commit and the gap, and each round holds a little longer.
  task automatic test_held_duplicate_rebase();
    int a = 0;
    int b = 1;
    for (int job = 1; job < 16; job++) setup_job(job, 16, 2 + 16 * (job - 1), 8 * job, 3, 1023, 0);
    for (int round = 0; round < 4; round++) begin
      are_contribution held;
      ticks_on(32);
      setup_job(0, 2, a, 0, 3, 8, 0);
      model.jobs[0].directed = 1;
      retry_epoch[0] = 0;
      retry_floor[0] = 0;
      for (int p = 0; p < 5; p++) void'(directed(0, 0, a, p, ACCEPT_FIRST));
      for (int p = 0; p < 4; p++) void'(directed(0, 0, b, p, ACCEPT_COMPLETE));
      wait_directed();

      // hold past the timeout and two of the specification's walk passes
      held = directed(0, 0, a, 1, DROP_DUPLICATE);
      agent.hold_owner = held;
      agent.hold_from = 1;
      while (agent.current != held) step();
      expect_nack(0, CAUSE_TIMEOUT, 1, 4, 0, 3000);
      retry_epoch[0] = 1;
      retry_floor[0] = 4;
      ticks_off();
      run(4200 + 97 * round);
      agent.hold_owner = null;

      void'(directed(0, 1, b, 4, ACCEPT_FIRST));
      void'(directed(0, 1, b, 6, DROP_GAP));
      void'(directed(0, 1, a, 4, ACCEPT_COMPLETE));
      wait_directed();
      expect_nack(0, CAUSE_GAP, 2, 5, b, 400);
    end
    for (int job = 0; job < 16; job++) setup_job(job, 2, 2 * job, 8 * job, 3, 1023, 0, 0);
  endtask

  // Rank a of job 0 holds a duplicate at PSN 1 after its header while a timeout at PSN 4
  // rolls job 0 back and a timeout at PSN 0 then rolls job 1 back. The duplicate's commit
  // rebases a to the lowest floor of its own job's rollbacks, so a's PSN 4 of epoch 1
  // is accepted. Had it taken job 1's floor, that PSN would be a gap. The timeouts are
  // spaced so that job 1's comes after job 0's and before job 0's first retry.
  task automatic test_held_duplicate_two_jobs();
    int a = 0;
    int b = 1;
    int c = 2;
    int d = 3;
    are_contribution held;
    ticks_on(32);
    agent.filler_job = 15;
    credit_delay_min = 1;
    credit_delay_max = 1;
    setup_job(0, 2, a, 0, 3, 48, 0);
    setup_job(1, 2, c, 8, 3, 72, 0);
    model.jobs[0].directed = 1;
    model.jobs[1].directed = 1;
    retry_epoch[0] = 0;
    retry_floor[0] = 0;
    for (int p = 0; p < 5; p++) void'(predicted(0, 0, a, p));
    for (int p = 0; p < 4; p++) void'(predicted(0, 0, b, p));
    void'(predicted(1, 0, c, 0));
    wait_directed();

    // both timeouts land before the duplicate's last beat
    model.rollback(0, 4, CAUSE_TIMEOUT, 0, cycle, model.seq++, 1);
    model.rollback(1, 0, CAUSE_TIMEOUT, 0, cycle, model.seq++, 1);
    held = predicted(0, 0, a, 1);
    expect_model(held.expect_code == DROP_DUPLICATE,
                 $sformatf("model gives %s for PSN 1 of epoch 0 after the timeouts, the rules drop-duplicate",
                           verdict_name(held.expect_code[3:0])));
    agent.hold_owner = held;
    agent.hold_from = 1;
    while (agent.current != held) step();
    expect_predicted_nack(0, 3000);
    expect_predicted_nack(1, 1500);
    agent.hold_owner = null;

    // the senders resend from the new floors
    void'(predicted(0, 1, a, 4));
    void'(predicted(0, 1, b, 4));
    void'(predicted(1, 1, c, 0));
    void'(predicted(1, 1, d, 0));
    wait_directed();
    expect_quiet(0, 600);
    setup_job(0, 2, a, 0, 3, 48, 0, 0);
    setup_job(1, 2, c, 8, 3, 72, 0, 0);
  endtask

  // Jobs that only shape the walk's pass: they share ranks 32 to 255 and slot 8 and see
  // no traffic. A write of one with 224 ranks keeps the walk off the rank table for at
  // least 224 cycles while it initializes them.
  int walk_holder = -1;
  int holder_writing = -1;

  task automatic setup_walk_job(int job, int ranks, bit enable);
    setup_job(job, ranks, 32, 8, 0, 1023, 0, enable);
  endtask

  // one cycle, with the holder's next write issued as soon as the last one is done
  task automatic step_walk_held();
    if (holder_writing >= 0 && !jt_pending) begin
      model.job_write_done(holder_writing, cycle);
      holder_writing = -1;
    end
    if (walk_holder >= 0 && holder_writing < 0) begin
      are_job_config entry = new(1, 224, 32, 8, 0, 1023);
      jt_request = 1;
      jt_request_job = walk_holder;
      jt_request_entry = entry.encode();
      holder_writing = walk_holder;
    end
    step();
  endtask

  task automatic release_walk();
    walk_holder = -1;
    while (holder_writing >= 0) step_walk_held();
  endtask

  task automatic wait_directed_walk_held(longint limit = 2000);
    longint start = cycle;
    while (agent.plan.size() > 0 || agent.beat_data.size() > 0 || agent.current != null ||
           agent.expect_queue.size() > 0) begin
      step_walk_held();
      if (cycle - start > limit) begin
        fail($sformatf("directed traffic not done within %0d cycles", limit));
        finish_run();
      end
    end
  endtask

  // The gap NACK of a rank at floor 5 once the verdicts are out, or none within 32 cycles
  // when the job has spent its rollback budget.
  task automatic wait_gap_nack(int job, int epoch, int rank, output bit rolled);
    longint start;
    wait_directed_walk_held();
    start = cycle;
    rolled = 0;
    while (!rolled && cycle - start < 32) begin
      while (model.directed_nacks.size() > 0) begin
        are_nack nack = model.directed_nacks.pop_front();
        if (nack.job != job || nack.cause != CAUSE_GAP || nack.epoch != epoch || nack.psn != 5 ||
            nack.rank != rank)
          fail($sformatf("epoch wrap: NACK %s at cycle %0d, expected a gap of rank %0d at PSN 5 in epoch %0d",
                         nack.show(), nack.t_seen, rank, epoch));
        rolled = 1;
      end
      if (!rolled) step_walk_held();
    end
  endtask

  // Rank a of job 1 (fan-in 32, eight slots) holds a duplicate of PSN 5 from epoch 0
  // after its header while timeouts at PSNs 8 and 6 roll the job into epoch 2. The
  // commit must write a in epoch 2 with expected PSN 6. Slot 5 times out once the hold
  // ends (floor 5, epoch 3). Rank b then accepts PSN 5 and gaps at 6 again and again,
  // and the floor stays at 5 because a is never rebased, until the job has taken 256
  // rollbacks since the header and is back in epoch 0. The rules rebase a to 5, so its
  // PSN 5 in epoch 0 is accepted. Had the commit written a in epoch 0, a would read as
  // current with expected PSN 6, and PSN 5 would be a duplicate.
  //
  // Only the walk can rebase a meanwhile, and then both cases agree, so the run keeps
  // the walk away from a. The budget allows 127 rollbacks a pass, so the 254 after the
  // commit need the commit in a pass that has had none of the job's rollbacks and that
  // the walk has already taken past a, and then exactly one new pass before the walk
  // reaches a again. The hold therefore lasts over a pass, and jobs 2 to 12 make the
  // part of the pass after a long. While the rollbacks run, writes of job 13 hold the
  // walk. When the budget is spent, jobs 2 to 13 are disabled so that the walk ends its
  // pass quickly, ranks 0 to 29 each try one gap until a rollback shows the new pass,
  // and the writes resume while the walk is still in job 0 or below a in job 1. The
  // walk cannot be seen from the ports, so each round holds a different time, and each
  // must give accept-first whatever the walk did.
  task automatic test_held_duplicate_epoch_wrap();
    int job = 1;
    int a = 31;
    int b = 30;
    ticks_off();
    agent.filler_job = 15;
    credit_delay_min = 1;
    credit_delay_max = 1;
    setup_walk_job(0, 96, 1);
    for (int other = 2; other <= 12; other++) setup_walk_job(other, 224, 1);
    for (int round = 0; round < 3; round++) begin
      are_contribution held;
      int epoch;
      int next_b;
      int next_trier = 0;
      int rollbacks;
      int spent_at = -1;
      bit rolled;

      // PSNs 0 to 4 complete, a opens 5 to 8 in one tick
      ticks_on(64);
      setup_job(job, 32, 0, 0, 3, 2, 0);
      model.jobs[job].directed = 1;
      retry_epoch[job] = 0;
      retry_floor[job] = 0;
      for (int p = 0; p < 5; p++)
        for (int r = 0; r < 32; r++) begin
          while (agent.plan.size() >= 8) step();
          void'(directed(job, 0, r, p, (r == 0) ? ACCEPT_FIRST : (r == 31) ? ACCEPT_COMPLETE : ACCEPT_MERGE));
        end
      wait_directed();
      begin
        int ticks = timebase.ticks.size();
        while (timebase.ticks.size() == ticks) step();
      end
      run(4);
      for (int p = 5; p < 9; p++) void'(directed(job, 0, a, p, ACCEPT_FIRST));
      wait_directed();

      // The scrubber takes the lower bank of row 0 first, so PSN 8 times out before 6.
      // The held duplicate keeps slot 5 from timing out.
      held = directed(job, 0, a, 5, DROP_DUPLICATE);
      agent.hold_owner = held;
      agent.hold_from = 1;
      while (agent.current != held) step();
      expect_nack(job, CAUSE_TIMEOUT, 1, 8, 0, 1000);
      expect_nack(job, CAUSE_TIMEOUT, 2, 6, 0, 1000);
      ticks_off();
      run(5600 + 1000 * round);
      agent.hold_owner = null;
      walk_holder = 13;
      wait_directed_walk_held();
      expect_nack(job, CAUSE_TIMEOUT, 3, 5, 0, 1000);
      epoch = 3;
      rollbacks = 1;

      // rank b accepts at the floor and gaps above it
      next_b = 5;
      while (rollbacks < 254) begin
        void'(directed(job, epoch, b, next_b, ACCEPT_FIRST));
        void'(directed(job, epoch, b, next_b + 2, DROP_GAP));
        wait_gap_nack(job, (epoch + 1) % 256, b, rolled);
        if (!rolled) begin
          if (spent_at < 0) spent_at = rollbacks;
          next_b++;
          release_walk();
          for (int other = 2; other <= 13; other++) setup_walk_job(other, 224, 0);
          while (!rolled) begin
            if (next_trier >= 30) begin
              fail("epoch wrap: no rollback from 30 ranks after the budget was spent");
              finish_run();
            end
            void'(directed(job, epoch, next_trier, 6, DROP_GAP));
            wait_gap_nack(job, (epoch + 1) % 256, next_trier, rolled);
            next_trier++;
            if (!rolled) run(16);
          end
          walk_holder = 13;
        end
        epoch = (epoch + 1) % 256;
        rollbacks++;
        next_b = 5;
      end
      release_walk();
      expect_model(epoch == 0, $sformatf("epoch wrap: epoch %0d after 256 rollbacks", epoch));
      $display("held duplicate epoch wrap: round %0d, budget spent after %0d of the commit's rollbacks",
               round, spent_at);

      void'(directed(job, epoch, a, 5, ACCEPT_FIRST));
      wait_directed();
      setup_walk_job(13, 224, 0);
      for (int other = 2; other <= 12; other++) setup_walk_job(other, 224, 1);
    end
    setup_job(job, 32, 0, 0, 3, 2, 0, 0);
    setup_walk_job(0, 96, 0);
    for (int other = 2; other <= 12; other++) setup_walk_job(other, 224, 0);
  endtask

  // A reset of one edge, from one to twelve cycles after a gap, lands while
  // the rollback is in its pipeline. Nothing of it may come out afterwards:
  // the slice comes up with no NACK queued and takes the job as new.
  task automatic test_short_reset();
    int a = 0;
    int b = 1;
    ticks_off();
    agent.filler_job = 15;
    for (int delay = 0; delay < 12; delay++) begin
      setup_job(0, 2, a, 0, 3, 1023, 0);
      model.jobs[0].directed = 1;
      void'(directed(0, 0, a, 0, ACCEPT_FIRST));
      void'(directed(0, 0, b, 0, ACCEPT_COMPLETE));
      void'(directed(0, 0, a, 2, DROP_GAP));
      while (agent.plan.size() > 0 || agent.beat_data.size() > 0 || agent.current != null) step();
      run(delay);
      reset_slice(1);
      model.directed_nacks.delete();
      setup_job(0, 2, a, 0, 3, 1023, 0);
      model.jobs[0].directed = 1;
      void'(directed(0, 0, a, 0, ACCEPT_FIRST));
      void'(directed(0, 0, b, 0, ACCEPT_COMPLETE));
      wait_directed();
      expect_quiet(0, 60);
    end
    setup_job(0, 2, a, 0, 3, 1023, 0, 0);
  endtask

  // Rollback budget. Rank k of a job with all 256 ranks accepts PSNs 0 to
  // 2k - 1 in epoch 0, so each rank expects two PSNs more than the one below.
  // Rank 255 then gaps in epoch 0 (floor 510), and ranks 254 down to 1 each
  // gap just below the floor that the one before set, with the same epoch 0,
  // which a sender may use without a NACK. These 255 gaps raise rollbacks
  // one a contribution. A walk pass starts at most twice among them and a
  // full pass spans more than 128 of them, so some pass sees 128 and its
  // 128th gap must raise no rollback.
  task automatic test_budget(int job);
    int ranks = 256;
    int nacks = 0;
    int last_floor = -1;
    int ready_low = 0;
    ticks_off();
    agent.filler_job = 15;
    credit_delay_min = 1;
    credit_delay_max = 1;
    setup_job(job, ranks, 0, 0, 9, 1023, 0);
    model.jobs[job].directed = 1;
    for (int k = ranks - 1; k >= 1; k--)
      for (int p = 0; p < 2 * k; p++) begin
        while (agent.plan.size() >= 8) step();
        void'(directed(job, 0, k, p, (k == ranks - 1) ? ACCEPT_FIRST : ACCEPT_MERGE));
      end
    wait_directed(4000);

    // The credits come back at once, so the NACK link keeps up with one
    // rollback a contribution and in_ready stays high.
    for (int k = ranks - 1; k >= 1; k--) void'(directed(job, 0, k, 2 * k + 1, DROP_GAP));
    while (agent.plan.size() > 0) begin
      step();
      if (in_ready !== 1'b1) ready_low++;
    end
    wait_directed(4000);
    if (ready_low > 0)
      fail($sformatf("budget: in_ready low in %0d cycles of the gaps with every credit returned",
                     ready_low));
    run(100);
    while (model.directed_nacks.size() > 0) begin
      are_nack nack = model.directed_nacks.pop_front();
      if (nack.job != job || nack.cause != CAUSE_GAP || nack.psn != 2 * nack.rank ||
          nack.epoch != (nacks + 1) % 256 || (last_floor >= 0 && nack.psn >= last_floor))
        fail($sformatf("budget: NACK %s at cycle %0d after %0d rollbacks", nack.show(),
                       nack.t_seen, nacks));
      last_floor = nack.psn;
      nacks++;
    end
    $display("budget: %0d of %0d gaps raised a rollback", nacks, ranks - 1);
    if (nacks >= ranks - 1 || nacks < ROLLBACK_BUDGET)
      fail($sformatf("budget: %0d rollbacks from %0d gaps, the budget of %0d a walk pass was never spent",
                     nacks, ranks - 1, ROLLBACK_BUDGET));
    setup_job(job, ranks, 0, 0, 9, 1023, 0, 0);
  endtask

  // Rollback budget of one job, spent by busy rollbacks, which need no rank setup. The
  // job takes all 256 ranks, so that a walk pass at line rate spans more than 128
  // contributions, and a window of one slot. Rank 0 opens PSN 0 and then sends PSN 1
  // again and again, first in epoch 0 and then each time in the epoch that the rollback
  // before brings, without waiting for its NACK as a sender would, because waiting
  // would fit too few rollbacks into one pass. Each is a busy rollback at PSN 1 with
  // floor 1 until the job has had 127 in one pass. The next is busy and raises none,
  // and every later one carries an epoch ahead of the job's and is stale. The burst
  // stops at the first stale verdict, before its epochs could come round to the job's.
  localparam int BUDGET_BURST_LIMIT = 2048 / 4 + 2 * ROLLBACK_BUDGET;

  task automatic test_budget_busy(int job);
    int sent = 0;
    int nacks = 0;
    int busy;
    int stale;
    int busy_before = agent.job_verdicts[job][DROP_BUSY];
    int stale_before = agent.job_verdicts[job][DROP_STALE];
    int busy_at_stale = -1;
    ticks_off();
    credit_delay_min = 1;
    credit_delay_max = 1;
    setup_job(job, 256, 0, 0, 0, 1023, 0);
    model.jobs[job].directed = 1;
    void'(directed(job, 0, 0, 0, ACCEPT_FIRST));
    wait_directed();

    while (agent.job_verdicts[job][DROP_STALE] == stale_before && sent < BUDGET_BURST_LIMIT) begin
      if (agent.plan.size() < 2) begin
        are_contribution c = directed(job, sent % 256, 0, 1, DROP_BUSY);
        c.other_code = DROP_STALE;
        sent++;
      end
      step();
    end
    while (agent.plan.size() > 0 || agent.beat_data.size() > 0 || agent.current != null ||
           agent.expect_queue.size() > 0) begin
      if (busy_at_stale < 0 && agent.job_verdicts[job][DROP_STALE] > stale_before)
        busy_at_stale = agent.job_verdicts[job][DROP_BUSY];
      step();
    end
    if (busy_at_stale < 0 && agent.job_verdicts[job][DROP_STALE] > stale_before)
      busy_at_stale = agent.job_verdicts[job][DROP_BUSY];
    run(100);

    while (model.directed_nacks.size() > 0) begin
      are_nack nack = model.directed_nacks.pop_front();
      if (nack.job != job || nack.cause != CAUSE_BUSY || nack.psn != 1 || nack.rank != 0 ||
          nack.epoch != (nacks + 1) % 256)
        fail($sformatf("busy budget: NACK %s at cycle %0d after %0d rollbacks of job %0d", nack.show(),
                       nack.t_seen, nacks, job));
      nacks++;
    end
    busy = agent.job_verdicts[job][DROP_BUSY] - busy_before;
    stale = agent.job_verdicts[job][DROP_STALE] - stale_before;
    $display("busy budget: job %0d, %0d contributions, %0d busy, %0d rollbacks, %0d stale", job, sent,
             busy, nacks, stale);
    if (stale == 0)
      fail($sformatf("busy budget: job %0d raised a rollback for each of %0d busy contributions, the budget of %0d a walk pass was never spent",
                     job, busy, ROLLBACK_BUDGET));
    else if (nacks != busy - 1 || nacks < ROLLBACK_BUDGET || busy_at_stale != busy + busy_before)
      fail($sformatf("busy budget: job %0d gave %0d busy verdicts, then stale ones, and %0d rollbacks; expected at least %0d rollbacks and one busy without",
                     job, busy, nacks, ROLLBACK_BUDGET));
    setup_job(job, 256, 0, 0, 0, 1023, 0, 0);
  endtask

  // A run takes one test or a list (+test=scrub,starve), each from its own reset.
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
      "workload": return 40000;
      "backpressure": return 30000;
      "framing": return 20000;
      "reset": return 20000;
      "window": return 80000;
      "scrub": return 30000;
      "starve": return 20000;
      "crowded_timeout": return 40000;
      "silent": return 40000;
      "floor": return 10000;
      "walk": return 60000;
      "reuse": return 20000;
      "retry": return 20000;
      "stall": return 60000;
      "single": return 10000;
      "model": return 250000;
      "egress_land": return 10000;
      "egress_skid": return 20000;
      "egress_edges": return 20000;
      "egress_toggle": return 30000;
      "egress_hold": return 20000;
      "late_duplicate": return 20000;
      "timeout_at_compare": return 60000;
      "timeout_at_commit": return 30000;
      "timeout_near_wrap": return 12000;
      "retry_at_rollback": return 20000;
      "held_duplicate_rebase": return 40000;
      "held_duplicate_two_jobs": return 8000;
      "held_duplicate_epoch_wrap": return 90000;
      "rewrite_floor": return 5000;
      "short_reset": return 10000;
      "budget": return 900000;
      default: return 1000;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "framing": test_framing();
      "reset": test_reset();
      "window": test_window();
      "scrub": test_scrub();
      "starve": test_starve();
      "crowded_timeout": test_crowded_timeout();
      "silent": test_silent();
      "floor": test_floor();
      "walk": test_walk();
      "reuse": test_reuse();
      "retry": test_retry();
      "stall": test_stall();
      "single": test_single();
      "model": test_model();
      "egress_land": test_egress_land();
      "egress_skid": test_egress_skid();
      "egress_edges": test_egress_edges();
      "egress_toggle": test_egress_toggle();
      "egress_hold": test_egress_hold();
      "late_duplicate": test_late_duplicate();
      "timeout_at_compare": test_timeout_at_compare();
      "timeout_at_commit": test_timeout_at_commit();
      "timeout_near_wrap": test_timeout_near_wrap();
      "retry_at_rollback": test_retry_at_rollback();
      "held_duplicate_rebase": test_held_duplicate_rebase();
      "held_duplicate_two_jobs": test_held_duplicate_two_jobs();
      "held_duplicate_epoch_wrap": test_held_duplicate_epoch_wrap();
      "rewrite_floor": test_rewrite_floor();
      "short_reset": test_short_reset();
      "budget": begin
        // The budget is counted for each job, so jobs from both halves of the table spend it.
        test_budget(3);
        test_budget(8);
        test_budget(12);
        for (int job = 0; job < 16; job++) test_budget_busy(job);
      end
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    int seed;
    string list = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", list));
    split_tests(list);
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    else void'($urandom(1));
    if (tests.size() == 0) fail($sformatf("no test in +test=%s", list));

    foreach (tests[i]) begin
      string overdue;
      test_name = tests[i];
      timebase = new();
      model = new("slice", timebase);
      agent = new("slice", model, timebase);
      agent.trace = $test$plusargs("trace");
      ticks_off();
      credit_delay_min = 1;
      credit_delay_max = 3;
      foreach (retry_epoch[j]) begin
        retry_epoch[j] = 0;
        retry_floor[j] = 0;
      end
      $display("test %s seed %0d", test_name, seed);

      watchdog = cycle + test_cycles(test_name);
      bench_started = 1;
      reset_slice(8);
      run_test(test_name);

      drain();
      overdue = model.check_overdue(cycle, 1);
      if (overdue != "") fail(overdue);
      if (agent.expect_queue.size() > 0)
        fail($sformatf("%0d contributions gave no egress", agent.expect_queue.size()));
      if (i + 1 < tests.size()) begin
        collect();
        $display("%s", agent.summary());
      end
    end
    finish_run();
  end

endmodule
