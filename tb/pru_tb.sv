// Gumweed-PRU top-level testbench

`timescale 1ns/1ps

module pru_tb;

  import pru_pkg::*;
  import pru_tb_pkg::*;

  localparam real BUS_PERIOD = 1.25;
  localparam real RING_PERIOD = 10.014;
  localparam real RESET_MINIMUM = 40.0;

  // clocks and resets
  logic core_clk = 1'b0;
  logic bus_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic bus_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  // ports
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [39:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic [3:0] axi_arid;
  logic axi_arvalid;
  logic axi_arready;
  logic [511:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic [3:0] axi_rid;
  logic axi_rlast;
  logic axi_rvalid;
  logic axi_rready;
  logic pt_valid;
  logic [511:0] pt_data;
  logic [3:0] pt_count;
  logic pt_last;
  logic pt_ready;
  logic [599:0] pass_in;
  logic [599:0] pass_out;
  logic [33:0] ring_in;
  logic [33:0] ring_out;

  string test;
  longint core_cycles = 0;

  pru_top dut (
    .core_clk(core_clk),
    .bus_clk(bus_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .bus_rst_n(bus_rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arid(axi_arid),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rid(axi_rid),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .pt_valid(pt_valid),
    .pt_data(pt_data),
    .pt_count(pt_count),
    .pt_last(pt_last),
    .pt_ready(pt_ready),
    .pass_in(pass_in),
    .pass_out(pass_out),
    .ring_in(ring_in),
    .ring_out(ring_out)
  );

  pru_axi_slave u_axi (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .araddr(axi_araddr),
    .arlen(axi_arlen),
    .arsize(axi_arsize),
    .arburst(axi_arburst),
    .arid(axi_arid),
    .arvalid(axi_arvalid),
    .arready(axi_arready),
    .rdata(axi_rdata),
    .rresp(axi_rresp),
    .rid(axi_rid),
    .rlast(axi_rlast),
    .rvalid(axi_rvalid),
    .rready(axi_rready)
  );

  pru_point_sink u_sink (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .pt_valid(pt_valid),
    .pt_data(pt_data),
    .pt_count(pt_count),
    .pt_last(pt_last),
    .pt_ready(pt_ready)
  );

  pru_ring_master u_ring (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_out(ring_out)
  );

  pru_pass_channel u_pass (
    .clk(bus_clk),
    .rst_n(bus_rst_n),
    .pass_in(pass_in),
    .pass_out(pass_out)
  );

  // clocks, each from a random phase
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    fork
      begin
        #($urandom_range(999) * core_period / 1000.0);
        forever #(core_period / 2.0) core_clk = ~core_clk;
      end
      begin
        #($urandom_range(999) * BUS_PERIOD / 1000.0);
        forever #(BUS_PERIOD / 2.0) bus_clk = ~bus_clk;
      end
      begin
        #($urandom_range(999) * RING_PERIOD / 1000.0);
        forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
      end
    join_none
  end

  always @(posedge core_clk)
    core_cycles++;

  // core ports stay quiet from the moment core_rst_n falls
  always @(posedge core_clk)
    if (!core_rst_n && core_cycles > 1 && (axi_arvalid || axi_rready || pt_valid))
      fail($sformatf("core_rst_n low but axi_arvalid %0d axi_rready %0d pt_valid %0d", axi_arvalid, axi_rready,
                     pt_valid));

  // and up to and including the fourth edge after it rises
  int release_edges = 4;

  always @(posedge core_rst_n)
    release_edges = 0;

  always @(posedge core_clk)
    if (core_rst_n && release_edges < 4) begin
      release_edges++;
      if (axi_arvalid || axi_rready || pt_valid)
        fail($sformatf("edge %0d after core_rst_n rose: axi_arvalid %0d axi_rready %0d pt_valid %0d", release_edges,
                       axi_arvalid, axi_rready, pt_valid));
    end

  always @(negedge core_rst_n)
    core_reset();

  // reset helpers
  task automatic at_phase(ref logic clock, input real period, input real phase);
    @(posedge clock);
    #(phase * period);
  endtask

  task automatic pulse_core_reset(real length);
    progress($sformatf("core_rst_n low for %0.2f ns", length));
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(real length);
    progress($sformatf("ring_rst_n low for %0.2f ns", length));
    ring_rst_n = 1'b0;
    #(length);
    ring_rst_n = 1'b1;
  endtask

  task automatic pulse_all_resets(real length);
    progress($sformatf("all resets low for %0.2f ns", length));
    core_rst_n = 1'b0;
    bus_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
    bus_rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // waiting
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_frames(int count, int limit_cycles);
    longint last_points = points_out;
    longint last_beats = u_axi.beats;
    int quiet = 0;
    while (frames_done < count) begin
      @(posedge core_clk);
      if (points_out != last_points || u_axi.beats != last_beats) begin
        quiet = 0;
        last_points = points_out;
        last_beats = u_axi.beats;
      end else begin
        quiet++;
      end
      if (quiet > limit_cycles) begin
        fail($sformatf("no progress for %0d core cycles waiting for frame %0d: %0d frames done, output frame %0d, read frame %0d owes %0d reads, %0d reads outstanding, %0d stripe rows partly out",
                       limit_cycles, count, frames_done, output_frame, axi_frame, axi_owed_total,
                       u_axi.pending_address.size(), open_rows));
        finish_run();
      end
    end
  endtask

  // set up a frame and apply it with START
  task automatic run_frame(int f);
    u_ring.write_frame(f);
    u_ring.apply(1'b1, f);
    u_ring.wait_apply();
  endtask

  // check the STATUS register once the crossings have settled
  task automatic check_status(int frames, bit busy);
    bit [19:0] value;
    repeat (4) @(posedge ring_clk);
    u_ring.read_register(REG_STATUS, value);
    if (value[7:0] != 8'(frames) || value[8] != busy || value[19:9] != 0)
      fail($sformatf("STATUS reads 0x%05h, expected %0d frames completed and busy %0d", value, frames, busy));
  endtask

  // read STATUS in the first two words after a ring reset, with no wait
  task automatic check_status_at_once(int frames, bit busy);
    int ids [2];
    bit [19:0] value;
    bit lost;
    foreach (ids[k])
      ids[k] = u_ring.post(1'b0, REG_STATUS, 20'd0);
    foreach (ids[k]) begin
      u_ring.collect(ids[k], value, lost);
      if (lost)
        fail("STATUS read after the ring reset was dropped");
      else if (value[7:0] != 8'(frames) || value[8] != busy || value[19:9] != 0)
        fail($sformatf("STATUS read %0d after the ring reset reads 0x%05h, expected %0d frames completed and busy %0d",
                       k + 1, value, frames, busy));
    end
  endtask

  // check that every register reads its reset value
  task automatic check_reset_values();
    bit [19:0] value;
    for (int a = 0; a <= int'(REG_LAST); a++)
      if (a != int'(REG_STATUS))
        u_ring.read_register(7'(a), value);
  endtask

  // runs
  task automatic test_workload();
    real rate;
    load_case("workload");
    measure_frame = 0;
    run_frame(0);
    wait_frames(1, 5000);

    // hold the steady rate to the bound
    if (measure_end <= measure_start) begin
      fail("workload: the steady window was not measured");
    end else begin
      rate = real'(measure_window_points) / ((measure_end - measure_start) / core_period);
      progress($sformatf("workload: %0.3f points per cycle in the steady window, bound %0.3f", rate,
                         RATE_BOUND * LANES));
      if (rate < RATE_BOUND * LANES)
        fail($sformatf("workload: %0.3f points per cycle, below %0.2f per lane", rate, RATE_BOUND));
    end
  endtask

  task automatic test_stalls();
    load_case("mixed");
    u_sink.stall_percent = 40;
    u_sink.long_stall_percent = 2;
    run_frame(0);
    run_frame(1);
    wait_frames(1, 5000);
    run_frame(2);
    wait_frames(3, 5000);
    check_status(3, 1'b0);
  endtask

  task automatic test_gaps();
    load_case("workload");
    measure_frame = 0;
    u_axi.gap_percent = 10;
    u_axi.long_gap_permille = 3;
    u_axi.arready_gap_percent = 10;
    run_frame(0);
    wait_frames(1, 5000);
  endtask

  // core reset in mid-traffic at several phases, with an apply waiting across it
  task automatic test_reset_core();
    real phases [5] = '{0.05, 0.3, 0.5, 0.75, 0.97};
    longint points_before;
    int span;
    load_case("resets");
    u_sink.stall_percent = 10;
    foreach (phases[i]) begin
      int f = i % 4;
      int next = (i + 1) % 4;
      int done_before = frames_done;
      run_frame(f);

      // hold the frame at the output while the next settings are written
      points_before = points_out;
      while (points_out < points_before + 40 && frames_done == done_before)
        @(posedge core_clk);
      u_sink.hold = 1'b1;
      u_ring.write_frame(next, 1'b0);
      u_sink.hold = 1'b0;
      wait_core(20 + $urandom_range(40));
      if (frames_done != done_before)
        fail($sformatf("frame %0d finished before the reset could hit it", f));
      at_phase(core_clk, core_period, phases[i]);
      fork
        pulse_core_reset(RESET_MINIMUM);
        begin
          #5;
          u_ring.apply(1'b1, next);
        end
      join
      u_ring.wait_apply();
      wait_frames(1, 5000);
      check_status(1, 1'b0);
    end

    // core reset alone across an apply
    u_sink.stall_percent = 0;
    u_ring.clear_settings();
    measure_apply(4, span);
    wait_frames(2, 5000);
    sweep_apply("core", span);
    run_frame(0);
    wait_frames(1, 5000);
  endtask

  // bus reset in mid-traffic at several phases, with a frame running beside it
  task automatic test_reset_bus();
    real phases [5] = '{0.05, 0.3, 0.5, 0.75, 0.97};
    load_case("resets");
    u_pass.busy_percent = 70;
    run_frame(0);
    foreach (phases[i]) begin
      wait_core(150 + $urandom_range(100));
      at_phase(bus_clk, BUS_PERIOD, phases[i]);
      progress($sformatf("bus_rst_n low at phase %0.2f", phases[i]));
      bus_rst_n = 1'b0;
      #(RESET_MINIMUM);
      bus_rst_n = 1'b1;
    end
    wait_frames(1, 5000);
    run_frame(1);
    wait_frames(2, 5000);
  endtask

  // ring reset with a frame running and the next one armed in the core
  task automatic test_reset_ring();
    real phases [3] = '{0.02, 0.5, 0.98};
    int span;
    load_case("resets");
    u_ring.other_percent = 40;
    foreach (phases[i]) begin
      int f = (2 * i) % 4;
      int next = (2 * i + 1) % 4;
      bit [19:0] value;
      u_sink.hold = 1'b1;
      run_frame(f);
      run_frame(next);
      check_status(2 * i, 1'b1);
      at_phase(ring_clk, RING_PERIOD, phases[i]);
      progress($sformatf("ring_rst_n low at phase %0.2f", phases[i]));
      pulse_ring_reset(RESET_MINIMUM);

      // read back at once: STATUS as the core holds it in the first two
      // words, settings at reset values, the core still busy
      check_status_at_once(2 * i, 1'b1);
      u_ring.read_register(REG_FRAME_ROWS, value);
      check_reset_values();
      check_status(2 * i, 1'b1);
      u_sink.hold = 1'b0;
      wait_frames(2 * i + 2, 5000);
      check_status(2 * i + 2, 1'b0);
    end

    // ring reset alone across an apply
    u_ring.other_percent = 25;
    u_ring.clear_settings();
    measure_apply(4, span);
    wait_frames(7, 5000);
    sweep_apply("ring", span);
    check_reset_values();
  endtask

  // all resets together at the minimum length, from random states and across an apply
  task automatic test_reset_all();
    int span;
    load_case("resets");

    // random start states
    for (int i = 0; i < 3; i++) begin
      u_sink.stall_percent = 20;
      run_frame($urandom_range(3));
      #($urandom_range(900, 100));
      pulse_all_resets(RESET_MINIMUM);
      check_reset_values();
      check_status(0, 1'b0);
      check_quiet(300);
    end

    // measure the apply transfer in ring cycles
    u_sink.stall_percent = 0;
    measure_apply(4, span);
    progress($sformatf("apply transfer: CTRL.pending reads 1 for %0d ring cycles after the write", span));
    wait_frames(1, 5000);

    sweep_apply("all", span);
    u_ring.other_percent = 25;
    check_reset_values();
    check_status(0, 1'b0);
    run_frame(0);
    wait_frames(1, 5000);
  endtask

  // apply with START and read CTRL back to back until pending clears
  task automatic measure_apply(int f, output int span);
    int ids [12];
    bit [19:0] value;
    bit lost;
    u_ring.other_percent = 0;
    u_ring.write_frame(f, 1'b0);
    arm_frame(f);
    ids[0] = u_ring.post(1'b1, REG_CTRL, 20'h3);
    for (int k = 1; k < 12; k++)
      ids[k] = u_ring.post(1'b0, REG_CTRL, 20'h0);
    u_ring.collect(ids[0], value, lost);
    span = 0;
    for (int k = 1; k < 12; k++) begin
      u_ring.collect(ids[k], value, lost);
      u_ring.check_read(ids[k], REG_CTRL, value);
      if (value[0])
        span = k;
    end
    if (span == 0 || span > 8)
      fail($sformatf("CTRL.pending read 1 for %0d ring cycles after the apply, at most 8 allowed", span));
    u_ring.other_percent = 25;
  endtask

  // Put a reset on each core cycle of an apply transfer, from just before the CTRL write is
  // taken to two ring cycles after pending clears. The apply carries START for the sweep frame,
  // so a surviving apply shows as that frame's reads; a frame that starts is then abandoned
  // with a core reset.
  task automatic sweep_apply(string which, int span);
    int before_capture = 0;
    int after_capture = 0;
    int started_before = 0;
    int started_after = 0;
    real capture;
    bit [19:0] value;
    u_ring.other_percent = 0;
    for (int offset = -3; offset < int'((span + 2) * RING_PERIOD / core_period); offset++) begin
      bit started;
      if (which != "core" || offset == -3)
        u_ring.write_frame(4, 1'b0);
      @(posedge ring_clk);
      #0.1;
      capture = $realtime - 0.1 + 2.0 * RING_PERIOD;
      u_ring.apply_capture_time = -1.0;
      u_ring.apply_now(1'b1, 4);
      #(capture + offset * core_period + $urandom_range(999) * core_period / 1000.0 - $realtime);
      started = axi_frame == 4;
      if (started)
        started_before++;
      case (which)
        "core": pulse_core_reset(RESET_MINIMUM);
        "ring": pulse_ring_reset(RESET_MINIMUM);
        default: pulse_all_resets(RESET_MINIMUM);
      endcase

      // where the reset fell
      if (u_ring.apply_capture_time >= 0.0 || which == "core") begin
        if (which != "core" && (u_ring.apply_capture_time - capture > 0.01 || capture - u_ring.apply_capture_time > 0.01))
          fail($sformatf("apply taken at %0.3f ns, the sweep assumed %0.3f ns", u_ring.apply_capture_time, capture));
        after_capture++;
      end else begin
        before_capture++;
      end

      // what survived
      case (which)
        "all": begin
          u_ring.read_register(REG_CTRL, value);
          u_ring.read_register(REG_FRAME_ROWS, value);
          check_quiet(150);
        end
        "core": begin
          started = 1'b0;
          arm_frame(4);
          u_ring.wait_apply();
          wait_start(4, 150, started);
        end
        default: begin
          u_ring.read_register(REG_CTRL, value);
          u_ring.read_register(REG_FRAME_ROWS, value);
          wait_start(4, 150, started);
        end
      endcase
      if (which != "all" && started) begin
        started_after++;
        #(0.4 * core_period);
        pulse_core_reset(RESET_MINIMUM);
      end
      check_quiet(20);
    end
    u_ring.other_percent = 25;
    progress($sformatf("%s reset sweep: %0d resets before the apply was taken, %0d after, %0d with the frame reading, %0d with the frame running afterwards",
                       which, before_capture, after_capture, started_before, started_after));
  endtask

  // wait for a frame's reads to begin, or drop its armed settings
  task automatic wait_start(int f, int cycles, inout bit started);
    for (int i = 0; i < cycles && !started; i++) begin
      @(posedge core_clk);
      started = axi_frame == f;
    end
    if (!started && armed_frame == f)
      arm_frame(-1);
  endtask

  task automatic check_quiet(int cycles);
    longint reads = u_axi.reads;
    longint words = words_out;
    wait_core(cycles);
    if (u_axi.reads != reads || words_out != words)
      fail($sformatf("%0d reads and %0d output words after a reset with nothing applied", u_axi.reads - reads,
                     words_out - words));
  endtask

  // settings changes between and during frames
  task automatic test_config();
    bit [19:0] value;
    bit lost;
    int ids [4];
    bit [6:0] unmapped [4] = '{7'h1C, 7'h1F, 7'h40, 7'h7F};
    load_case("config");
    u_ring.other_percent = 30;

    // reset values, unmapped and read-only addresses
    check_reset_values();
    check_status(0, 1'b0);
    u_ring.write_register(REG_STATUS, 20'hFFFFF);
    u_ring.write_register(7'h55, 20'h12345);
    foreach (unmapped[i])
      u_ring.read_register(unmapped[i], value);
    u_ring.read_register(7'h55, value);
    check_status(0, 1'b0);

    // field widths
    for (int a = int'(REG_FRAME_STRIPES); a <= int'(REG_LAST); a++) begin
      u_ring.write_register(7'(a), 20'hFFFFF);
      u_ring.read_register(7'(a), value);
    end

    // frame A held at the output while B is written and applied
    u_sink.hold = 1'b1;
    run_frame(0);
    while (axi_frame != 0)
      @(posedge core_clk);
    check_status(0, 1'b1);
    u_ring.write_frame(1);

    // a setting written in the ring cycle after the apply is dropped
    u_ring.other_percent = 0;
    arm_frame(1);
    ids[0] = u_ring.post(1'b1, REG_CTRL, 20'h3);
    ids[1] = u_ring.post(1'b1, REG_FRAME_ROWS, 20'h7);
    ids[2] = u_ring.post(1'b0, REG_FRAME_ROWS, 20'h0);
    for (int k = 0; k < 3; k++)
      u_ring.collect(ids[k], value, lost);
    u_ring.check_read(ids[2], REG_FRAME_ROWS, value);
    u_ring.other_percent = 30;
    u_ring.wait_apply();
    u_ring.read_register(REG_FRAME_ROWS, value);

    // A finishes with its own settings, then B runs
    wait_core(200);
    u_sink.hold = 1'b0;
    wait_frames(1, 5000);

    // with B running, C is applied and then overwritten by A; a CTRL write right after A's apply is dropped
    u_sink.hold = 1'b1;
    while (axi_frame != 1)
      @(posedge core_clk);
    run_frame(2);
    u_ring.write_frame(0);
    u_ring.other_percent = 0;
    arm_frame(0);
    ids[0] = u_ring.post(1'b1, REG_CTRL, 20'h3);
    ids[1] = u_ring.post(1'b1, REG_CTRL, 20'h1);
    for (int k = 0; k < 2; k++)
      u_ring.collect(ids[k], value, lost);
    u_ring.other_percent = 30;
    u_ring.wait_apply();
    u_sink.hold = 1'b0;
    wait_frames(3, 5000);
    check_status(3, 1'b0);

    // a CTRL write without APPLY does nothing, and an apply without START starts nothing
    u_ring.write_register(REG_CTRL, 20'h2);
    u_ring.read_register(REG_CTRL, value);
    u_ring.write_frame(3);
    u_ring.apply(1'b0, 3);
    u_ring.wait_apply();
    check_quiet(500);
    check_status(3, 1'b0);

    // with D running, C is armed and then cancelled by an apply without START
    u_sink.hold = 1'b1;
    u_ring.apply(1'b1, 3);
    u_ring.wait_apply();
    while (axi_frame != 3)
      @(posedge core_clk);
    check_status(3, 1'b1);
    run_frame(2);
    u_ring.apply(1'b0, 2);
    u_ring.wait_apply();
    u_sink.hold = 1'b0;
    wait_frames(4, 5000);
    check_quiet(500);
    check_status(4, 1'b0);
  endtask

  task automatic test_shapes();
    load_case("shapes");
    for (int f = 0; f < frame_count; f++) begin
      run_frame(f);
      wait_frames(f, 5000);
    end
    wait_frames(frame_count, 5000);
  endtask

  // sizes outside the supported ranges, frames without stripe rows, and a
  // frame that ends with one lane still filling
  task automatic test_limits();
    int late = 3;
    load_case("limits");
    for (int f = 0; f < late; f++) begin
      run_frame(f);
      wait_frames(f, 5000);
    end
    wait_frames(late, 5000);
    check_status(late, 1'b0);

    // The seventh stripe row of frame late waits for a free fill job, so its
    // lane is still filling when every other lane is idle. A core reset and
    // a frame of k stripe rows first put that row on lane k.
    for (int k = 0; k < LANES && late + k < frame_count; k++) begin
      at_phase(core_clk, core_period, 0.5);
      pulse_core_reset(RESET_MINIMUM);
      if (k > 0)
        run_frame(late + k);
      run_frame(late);
      wait_frames(k > 0 ? 2 : 1, 5000);
      check_status(k > 0 ? 2 : 1, 1'b0);
    end
  endtask

  // report and finish
  task automatic finish_run();
    real cycles;
    string figure;
    u_pass.enable = 1'b0;
    u_ring.other_percent = 0;
    repeat (6) @(posedge bus_clk);
    repeat (3) @(posedge ring_clk);
    progress($sformatf("points %0d, words %0d, end words %0d, frames done %0d, abandoned %0d", points_out,
                       words_out, end_words, frames_done, abandoned_frames));
    progress($sformatf("reads %0d, beats %0d, most outstanding %0d, dropped by reset %0d", u_axi.reads,
                       u_axi.beats, u_axi.outstanding_max, u_axi.dropped_by_reset));
    progress($sformatf("ring words %0d sent, %0d back, %0d for other units sent, %0d back, %0d lost in reset",
                       u_ring.sent_words, u_ring.returned_words, u_ring.other_sent, u_ring.other_returned,
                       u_ring.dropped_words));
    progress($sformatf("pass words %0d sent, %0d received, %0d lost in reset, %0d after one idle cycle, %0d after a long gap",
                       u_pass.sent_words, u_pass.received_words, u_pass.dropped_words, u_pass.single_gap_words,
                       u_pass.long_gap_words));
    if (u_pass.sent_words != u_pass.received_words + u_pass.dropped_words)
      fail("pass words sent and received do not add up");
    if (u_ring.sent_words != u_ring.returned_words + u_ring.dropped_words)
      fail("ring words sent and returned do not add up");
    progress($sformatf("most stripe rows partly out at once %0d, worst first-point delay %0d cycles",
                       max_open_rows, latency_worst));
    progress($sformatf("most fill jobs open %0d, closest attribute requests %0d cycles apart, geometry %0d",
                       most_jobs_open, closest_attribute, closest_geometry));
    if (measure_frame >= 0 && measure_end > measure_start) begin
      cycles = (measure_end - measure_start) / core_period;
      figure = test == "workload" ? "points_per_cycle" : "gap_points_per_cycle";
      $display("FIGURE %s %0.3f", figure, real'(measure_window_points) / cycles);
      $display("FIGURE steady_window_cycles %0d", int'(cycles));
    end
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE cycles %0d", core_cycles);
    $display("FIGURE latency_bound_checks %0d", latency_checks);
    if (latency_checks > 0)
      $display("FIGURE first_point_worst_cycles %0d", latency_worst);

    // set only where the latency probe is compiled in
    if (near_latency_points > 0) begin
      $display("FIGURE latency_points %0d", near_latency_points);
      $display("FIGURE latency_worst_cycles %0d", near_latency_worst);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // watchdog
  initial begin
    #400000;
    fail("watchdog: run did not finish in 400 us");
    finish_run();
  end

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    progress($sformatf("run %s, seed %0d, core period %0.3f ns", test, seed, core_period));

    // power-up reset, every pin low for longer than the minimum
    // The lanes' own assertions read registers that hold random values
    // until the reset has reached them, so they start after this reset.
    $assertoff;
    #0.1;
    core_rst_n = 1'b0;
    bus_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_MINIMUM + 20.0);
    core_rst_n = 1'b1;
    #1.3;
    bus_rst_n = 1'b1;
    #2.7;
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    $asserton;

    case (test)
      "workload": test_workload();
      "stalls": test_stalls();
      "gaps": test_gaps();
      "reset_core": test_reset_core();
      "reset_bus": test_reset_bus();
      "reset_ring": test_reset_ring();
      "reset_all": test_reset_all();
      "config": test_config();
      "shapes": test_shapes();
      "limits": test_limits();
      default: fail($sformatf("unknown test %s", test));
    endcase

    // nothing more may be read or sent once the last frame is done
    check_quiet(200);
    finish_run();
  end

endmodule
