// Hamburgo-FSC chip testbench

`include "tb/fsc_tb_pkg.sv"

module fsc_tb;

  import fsc_model_pkg::*;
  import fsc_check_pkg::*;

  // pads
  logic        clk_core = 0;
  logic        rst_n = 1;
  logic        ring_rst_n = 1;
  logic        enc_a = 0;
  logic        enc_b = 0;
  logic        img_clk = 0;
  logic        img_valid = 0;
  logic        img_sol = 0;
  logic [15:0] img_data = 0;
  wire         img_ready;
  wire         head_clk;
  wire  [31:0] head_data;
  logic        ring_clk = 0;
  logic        ring_fin = 0;
  logic        ring_sin = 0;
  wire         ring_fout;
  wire         ring_sout;
  logic        tck = 0;
  logic        tms = 1;
  logic        tdi = 0;
  logic        trst_n = 1;
  wire         tdo;
  logic        test_mode = 0;
  logic        scan_en = 0;

  fsc_chip dut (.*);

  // TAP instructions
  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] BIST_CTRL = 4'b1000;
  localparam logic [3:0] BIST_STATUS = 4'b1001;
  localparam logic [3:0] BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h1F5C_0001;

  localparam int TOP_RATE_EDGE = 576;
  localparam int BIN_UNITS = 65536 / NUM_BINS;
  localparam int FINE_UNITS = BIN_UNITS / 32;
  localparam logic [31:0] BIN_PHASE = 32'(64'h1_0000_0000 / NUM_BINS);

  typedef logic [95:0] queue_frames_t[$];

  real core_period = 8.51;
  real image_period = 10.0;
  real ring_period = 20.0;
  real tap_period = 50.0;
  real short_pulse_ns[] = '{2.0, 12.0, 25.0, 40.0};
  real short_pulse_phase_ns[] = '{5.0, 30.0, 47.0};
  real short_pulse_width = 0.0;
  event short_pulse_start;

  // an rst_n pulse of short_pulse_width, started by short_pulse_start
  initial begin : short_pulse_driver
    forever begin
      @(short_pulse_start);
      rst_n = 0;
      #(short_pulse_width);
      rst_n = 1;
    end
  end
  bit core_paused = 0;
  bit image_clock_stopped = 0;

  // Reset pads start high and fall at 1 ns, so that every asynchronous
  // reset sees an edge even where its clock is stopped during reset.
  initial begin
    #(1.0);
    rst_n = 0;
    ring_rst_n = 0;
    trst_n = 0;
  end

  // clocks
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.51;
    if (test_name == "workload") ring_period = 50.0;
    fork
      // a pause lets the high phase end and holds clk_core low
      forever begin
        #(core_period / 2.0);
        if (!core_paused || clk_core) clk_core = ~clk_core;
      end
      forever begin
        #(image_period / 2.0);
        if (!image_clock_stopped || img_clk) img_clk = ~img_clk;
      end
      forever #(ring_period / 2.0) ring_clk = ~ring_clk;
      forever #(tap_period / 2.0) tck = ~tck;
    join_none
  end

  task automatic finish_run();
    if (release_judged > 0) $display("FIGURE release_latency_cycles %0d", release_worst);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed in %s", failures, test_name);
    $finish;
  endtask

  // watchdog in simulated time
  initial begin
    real limit_us;
    limit_us = 1500.0;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: %s did not finish within %0.0f us", test_name, limit_us));
    finish_run();
  end

  // Core cycles and the web model

  longint cycle = 0;
  bit edge_pending = 0;
  bit edge_pending_forward = 0;
  longint head_rises = 0;

  always @(posedge clk_core) begin
    cycle = cycle + 1;
    if (edge_pending) begin
      web_edge(edge_pending_forward, cycle);
      edge_pending = 0;
    end
    web_cycle(cycle);
  end

  // Head link monitor. A word is launched at the core edge that raises
  // head_clk and taken by the head two core edges later, so the slot index
  // (launch cycle plus slot) resolves each release to its core cycle.

  bit head_previous = 0;
  int cycles_out_of_reset = 0;
  int quiet = 0;
  string quiet_reason = "";
  bit reset_low_check = 0;

  // Outputs are judged only once the power-up reset has acted, because a
  // gate-level run starts from random flip-flop values.
  bit monitors_on = 0;

  function automatic void take_slot(logic [15:0] slot, int position_in_word);
    observation_t item;
    if (!slot[15]) begin
      if (slot != 0) fail($sformatf("empty head slot is %h, not zero", slot));
      if (quiet == 0) empty_slots.push_back(cycle + position_in_word);
      return;
    end
    if (slot[3:2] == 0) fail($sformatf("command %h has drop size 0", slot));
    if (quiet != 0) begin
      fail($sformatf("command %h on head_data while %s", slot, quiet_reason));
      return;
    end
    item.cycle = cycle + 2;
    item.index = cycle + position_in_word;
    item.command = slot;
    observations.push_back(item);
  endfunction

  bit rst_n_fell = 0;
  always @(negedge rst_n) rst_n_fell = 1;

  always @(negedge clk_core) begin
    if (monitors_on && head_clk && !head_previous) begin
      head_rises++;
      if (quiet == 2 && head_data != 0) fail($sformatf("head_data is %h while %s", head_data, quiet_reason));
      take_slot(head_data[31:16], 0);
      take_slot(head_data[15:0], 1);
    end
    if (reset_low_check && (head_clk !== 0 || head_data !== 0))
      fail($sformatf("head_clk %b head_data %h while rst_n is low", head_clk, head_data));

    // head_clk is clk_core divided by 2 from a few cycles after rst_n rises,
    // also after a pulse that falls and rises between two of these samples
    cycles_out_of_reset = (rst_n && !rst_n_fell) ? cycles_out_of_reset + 1 : 0;
    rst_n_fell = 0;
    if (monitors_on && !test_mode && cycles_out_of_reset > 8 && head_clk === head_previous)
      fail($sformatf("head_clk stayed %b for two core cycles", head_clk));
    head_previous = head_clk;
  end

  // Every head_clk level lasts at least one core period. Levels cut by rst_n,
  // which stops the clock at once, and test mode, where head_clk is clk_core,
  // are not judged.
  realtime head_level_start = 0;
  bit head_level_judged = 0;

  always @(head_clk) begin
    if (monitors_on && head_level_judged && rst_n && !test_mode && $realtime - head_level_start < core_period - 0.001)
      fail($sformatf("head_clk was %b for %0.3f ns, under one core period", !head_clk, $realtime - head_level_start));
    head_level_start = $realtime;
    head_level_judged = rst_n && !test_mode;
  end

  always @(negedge rst_n or test_mode) head_level_judged = 0;

  // head_data may change only in the time step of a rising edge of head_clk.
  // rst_n clears it at once, and in test mode the pads carry scan-out.
  realtime head_rise_time = -1.0;
  int head_data_faults = 0;

  always @(posedge head_clk) head_rise_time = $realtime;

  always @(head_data) begin
    if (monitors_on && rst_n && !test_mode && $realtime != head_rise_time) begin
      head_data_faults++;
      fail($sformatf("head_data changed to %h at %0.3f ns, %0.3f ns after the last rising edge of head_clk",
                     head_data, $realtime, $realtime - head_rise_time));
    end
  end

  // Ring driver and monitor. The bench is the previous and the next
  // controller: it drives on the falling edge and samples on the rising edge.

  int reply_total = 0;
  longint ring_cycle = 0;
  bit receive_active = 0;
  int receive_count = 0;
  logic [95:0] receive_frame;
  longint receive_start;
  longint receive_status_cycle;
  int cut_frames = 0;

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    if (monitors_on && ring_fout) begin
      if (!receive_active) begin
        receive_active = 1;
        receive_count = 0;
        receive_start = ring_cycle;
      end
      receive_frame = {receive_frame[94:0], ring_sout};
      receive_count++;
      if (receive_count == 16) receive_status_cycle = cycle;
      if (receive_count == 96) begin
        receive_active = 0;
        if (transfers.exists(reply_total)) begin
          transfers[reply_total].reply = receive_frame;
          transfers[reply_total].reply_ring = receive_start;
          transfers[reply_total].status_cycle = receive_status_cycle;
          transfers[reply_total].complete = 1;
        end
        else begin
          fail($sformatf("ring frame %h came back with none sent", receive_frame));
        end
        reply_total++;
      end
    end
    else if (receive_active) begin
      receive_active = 0;
      cut_frames++;
      note($sformatf("cut frame of %0d bits on ring_sout", receive_count));
    end
  end

  // Frames wait in a queue for the one sender process, so that the frame
  // timing code exists once; a frame starts at the next falling edge.
  logic [95:0] ring_queue[$];
  int ring_queue_serial[$];
  int ring_requests = 0;

  initial begin : ring_sender
    forever begin
      logic [95:0] frame;
      int serial;
      transfer_t item;
      wait (ring_queue.size() > 0);
      frame = ring_queue.pop_front();
      serial = ring_queue_serial.pop_front();
      item.sent = frame;
      item.complete = 0;
      for (int i = 95; i >= 0; i--) begin
        @(negedge ring_clk);
        if (i == 95) begin
          item.start_ring = ring_cycle + 1;
          transfers[serial] = item;
        end
        ring_fin = 1;
        ring_sin = frame[i];
      end
      @(posedge ring_clk);
      transfers[serial].last_cycle = cycle;
      @(negedge ring_clk);
      ring_fin = 0;
      ring_sin = 0;
    end
  end

  function automatic int ring_post(logic [95:0] frame);
    ring_queue.push_back(frame);
    ring_queue_serial.push_back(ring_requests);
    ring_requests++;
    return ring_requests - 1;
  endfunction

  // allow each frame still ahead of this one its 97 cycles, and the latency
  task automatic ring_wait(int serial);
    int waited;
    int limit;
    waited = 0;
    limit = 400 + 100 * (serial - reply_total);
    while (!(transfers.exists(serial) && transfers[serial].complete) && waited < limit) begin
      @(posedge ring_clk);
      waited++;
    end
    if (!transfers[serial].complete) fail($sformatf("ring frame %h never came back", transfers[serial].sent));
  endtask

  // Batches go through one job process as well, which repeats refused
  // table writes when asked to.
  logic [95:0] job_frames[$];
  bit job_apply;
  string job_label;
  int job_serials[$];
  int jobs_requested = 0;
  int jobs_done = 0;

  initial begin : ring_jobs
    forever begin
      logic [95:0] pending[$];
      wait (jobs_done < jobs_requested);
      pending = job_frames;
      job_serials = {};
      for (int attempt = 0; attempt < 8 && pending.size() > 0; attempt++) begin
        int serials[$];
        logic [95:0] again[$];
        serials = {};
        foreach (pending[i]) serials.push_back(ring_post(pending[i]));
        ring_wait(serials[serials.size() - 1]);
        again = {};
        foreach (serials[i]) begin
          if (!transfers[serials[i]].complete) begin
            fail($sformatf("ring frame %h never came back", transfers[serials[i]].sent));
          end
          else if (job_apply && repeat_refused(serials[i])) begin
            again.push_back(transfers[serials[i]].sent);
          end
          else begin
            job_serials.push_back(serials[i]);
            if (job_apply && reply_ok(serials[i], DONE, HOP_CYCLES)) record_write(serials[i]);
          end
        end
        if (job_apply) pending = again;
        else pending = {};
      end
      if (pending.size() > 0) fail($sformatf("%s: table writes still refused after 8 attempts", job_label));
      jobs_done++;
    end
  end

  // send frames back to back and return every reply
  task automatic ring_batch(logic [95:0] frames[$], output int serials[$]);
    wait (jobs_done == jobs_requested);
    job_frames = frames;
    job_apply = 0;
    jobs_requested++;
    wait (jobs_done == jobs_requested);
    serials = job_serials;
  endtask

  // run frames that must all be done, repeating refused table writes
  task automatic ring_apply(logic [95:0] frames[$], string label);
    wait (jobs_done == jobs_requested);
    job_frames = frames;
    job_apply = 1;
    job_label = label;
    jobs_requested++;
    wait (jobs_done == jobs_requested);
  endtask

  task automatic ring_write(int address, logic [63:0] data);
    logic [95:0] frames[$];
    frames = {make_frame(0, WRITE, address, data)};
    ring_apply(frames, "register write");
  endtask

  // read registers in one batch; every read must be done
  task automatic ring_read_list(int addresses[$], output logic [63:0] values[$]);
    logic [95:0] frames[$];
    int serials[$];
    frames = {};
    foreach (addresses[i]) frames.push_back(make_frame(0, READ, addresses[i], 0));
    ring_batch(frames, serials);
    values = {};
    foreach (serials[i]) begin
      void'(reply_ok(serials[i], DONE, HOP_CYCLES));
      values.push_back(reply_data(serials[i]));
    end
  endtask

  task automatic ring_read(int address, output logic [63:0] value);
    logic [63:0] values[$];
    ring_read_list({address}, values);
    value = values[0];
  endtask

  task automatic expect_register(int address, logic [63:0] expected, string label);
    logic [63:0] value;
    ring_read(address, value);
    if (value != expected) fail($sformatf("%s: register %h reads %h, expected %h", label, address, value, expected));
  endtask

  // TAP driver and monitor

  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TEST_LOGIC_RESET;
  longint capture_cycle = 0;
  longint tck_rises = 0;
  longint capture_tck = 0;

  function automatic tap_state_t tap_next(tap_state_t state, bit mode);
    case (state)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: return mode ? SELECT_DR : RUN_TEST_IDLE;
      default: return TEST_LOGIC_RESET;
    endcase
  endfunction

  // tdo must be low outside the shift states
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TEST_LOGIC_RESET;
    end
    else begin
      tck_rises++;
      if (monitors_on && tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo !== 1'b0)
        fail($sformatf("tdo is %b in TAP state %s", tdo, tap_state.name()));
      if (tap_state == CAPTURE_DR) begin
        capture_cycle = cycle;
        capture_tck = tck_rises;
      end
      tap_state <= tap_next(tap_state, tms);
    end
  end

  task automatic tap_clock(bit mode, bit data_in, output bit data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  // Leave Test-Logic-Reset with tms at 0 for four cycles, which holds
  // whether trst_n is released directly or through a synchronizer.
  task automatic tap_idle();
    bit unused;
    repeat (4) tap_clock(0, 0, unused);
  endtask

  task automatic tap_reset();
    bit unused;
    repeat (5) tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
  endtask

  // Scans wait in a queue for the one TAP process. Each starts and ends in
  // Run-Test/Idle.
  typedef struct {
    bit instruction;
    int length;
    logic [63:0] data_in;
  } scan_t;

  scan_t scan_queue[$];
  logic [63:0] scan_result;
  int scans_requested = 0;
  int scans_done = 0;

  initial begin : tap_scanner
    forever begin
      scan_t scan;
      bit unused;
      bit bit_out;
      wait (scan_queue.size() > 0);
      scan = scan_queue.pop_front();
      scan_result = 0;
      tap_clock(1, 0, unused);
      if (scan.instruction) tap_clock(1, 0, unused);
      tap_clock(0, 0, unused);
      tap_clock(0, 0, unused);
      for (int i = 0; i < scan.length; i++) begin
        tap_clock(i == scan.length - 1, scan.data_in[i], bit_out);
        scan_result[i] = bit_out;
      end
      tap_clock(1, 0, unused);
      tap_clock(0, 0, unused);
      scans_done++;
    end
  end

  task automatic tap_scan(bit instruction, int length, logic [63:0] data_in, output logic [63:0] data_out);
    scan_t scan;
    int ticket;
    scan.instruction = instruction;
    scan.length = length;
    scan.data_in = data_in;
    scans_requested++;
    ticket = scans_requested;
    scan_queue.push_back(scan);
    wait (scans_done >= ticket);
    data_out = scan_result;
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic [63:0] captured;
    tap_scan(1, 4, 64'(code), captured);
    if (captured[3:0] != 4'b0001) fail($sformatf("instruction register captured %b, expected 0001", captured[3:0]));
  endtask

  task automatic tap_check_idcode(string label);
    logic [63:0] value;
    tap_scan(0, 32, 0, value);
    if (value[31:0] != IDCODE_VALUE) fail($sformatf("%s: IDCODE reads %h", label, value[31:0]));
  endtask

  // a one-bit register that captures 0 and delays tdi by one shift
  task automatic tap_check_bypass(string label);
    logic [63:0] value;
    tap_scan(0, 9, 64'h0B5, value);
    if (value[8:0] != 9'h16A) fail($sformatf("%s: BYPASS shifted %h, expected 16a", label, value[8:0]));
  endtask

  task automatic bist_request();
    logic [63:0] unused;
    tap_instruction(BIST_CTRL);
    tap_scan(0, 1, 1, unused);
  endtask

  task automatic bist_status(output logic [31:0] value);
    logic [63:0] captured;
    tap_instruction(BIST_STATUS);
    tap_scan(0, 32, 0, captured);
    value = captured[31:0];
  endtask

  // Hold clk_core low from before trst_n falls until four tck after it rises.
  // The sequencer then sees the TAP's request to publish its status again
  // only once the clock runs, so the request must wait for it.
  task automatic trst_with_core_paused(logic [31:0] expected, string label);
    logic [31:0] value;
    @(negedge clk_core);
    core_paused = 1;
    trst_n = 0;
    repeat (2) @(posedge tck);
    #(5.0);
    trst_n = 1;
    tap_idle();
    repeat (4) @(posedge tck);
    core_paused = 0;
    wait_cycles(300);
    bist_status(value);
    note($sformatf("%s: BIST_STATUS %h after trst_n with clk_core paused", label, value));
    if (value != expected) fail($sformatf("%s: BIST_STATUS %h after trst_n with clk_core paused, expected %h", label, value, expected));
  endtask

  // Image feeder: offers queued words, one per cycle, while the host has them

  bit ready_seen = 0;
  int image_gap_percent = 0;
  bit image_paused = 0;
  longint image_words_accepted = 0;
  longint image_edge = 0;
  longint transfer_edges[$];
  bit transfer_log = 0;
  bit image_ready_check = 0;
  bit ready_watch = 0;
  longint first_ready_cycle = -1;
  int image_random = 12345;

  always @(negedge img_clk) begin
    ready_seen = img_ready;
    if (ready_watch && img_ready === 1'b1 && first_ready_cycle < 0) first_ready_cycle = cycle;
    if (image_ready_check && img_ready !== 1'b0) fail("img_ready is high while the image path is in reset");
  end

  initial begin : image_feeder
    forever begin
      @(posedge img_clk);
      image_edge++;
      if (img_valid && ready_seen && image_stream.size() > 0) begin
        void'(image_stream.pop_front());
        image_words_accepted++;
        if (transfer_log) transfer_edges.push_back(image_edge);
      end
      #(1.5);
      image_random = image_random * 1103515245 + 12345;
      if (image_stream.size() > 0 && !image_paused && ((image_random >>> 8) & 127) >= image_gap_percent) begin
        img_valid = 1;
        {img_sol, img_data} = image_stream[0];
      end
      else begin
        img_valid = 0;
        img_sol = 0;
        img_data = 16'(image_random >>> 12);
      end
    end
  end

  // Encoder driver: one change of one input per edge, at the falling core edge

  task automatic encoder_step(bit forward);
    @(negedge clk_core);
    case ({enc_a, enc_b})
      2'b00: if (forward) enc_a = 1; else enc_b = 1;
      2'b10: if (forward) enc_b = 1; else enc_a = 0;
      2'b11: if (forward) enc_a = 0; else enc_b = 0;
      default: if (forward) enc_b = 0; else enc_a = 1;
    endcase
    edge_pending = 1;
    edge_pending_forward = forward;
  endtask

  // each edge comes a full period after the previous action
  task automatic web_move(int edges, int period, bit forward);
    repeat (edges) begin
      repeat (period - 1) @(negedge clk_core);
      encoder_step(forward);
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_tick(int line, int extra);
    while (fsc_model_pkg::tick_line < line) @(negedge clk_core);
    wait_cycles(extra);
  endtask

  // Common sequences

  function automatic void start_session(bit keep_tables);
    clear_checks(keep_tables);
    run_on_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
    next_image_line = 0;
  endfunction

  task automatic power_up();
    tms = 1;
    wait_cycles(20);
    #(1.3);
    rst_n = 1;
    ring_rst_n = 1;
    trst_n = 1;
    tap_idle();
    wait_cycles(20);
    repeat (4) @(posedge ring_clk);
    monitors_on = 1;
  endtask

  task automatic configure(int rows [4], logic [63:0] offset_fill, logic [31:0] stretch_fill, int repeat_value, logic [31:0] scale);
    logic [95:0] frames[$];
    frames = {};
    frames.push_back(make_frame(0, OFFSET_FILL, 0, offset_fill));
    for (int r = 0; r < 4; r++) frames.push_back(make_frame(0, WRITE, ROW_CONFIG + r, 64'(rows[r])));
    frames.push_back(make_frame(0, WRITE, REPEAT_LENGTH, 64'(repeat_value)));
    frames.push_back(make_frame(0, WRITE, EDGE_SCALE, 64'(scale)));
    frames.push_back(make_frame(0, STRETCH_FILL, 0, 64'(stretch_fill)));
    ring_apply(frames, "configuration");
  endtask

  task automatic start_run();
    ring_write(CONTROL, 1);
    wait_cycles(40);
  endtask

  // read the session counters and compare with what the check found
  task automatic check_counters(int underruns, int late_drops, int clamps_low, int clamps_high, int image_errors, int lines, string label);
    logic [63:0] values[$];
    ring_read_list({UNDERRUN_COUNT, CLAMP_COUNT, LATE_DROPS, IMAGE_ERRORS, LINES_RECEIVED, ENCODER_ERRORS}, values);
    if (underruns >= 0 && values[0] != 64'(underruns)) fail($sformatf("%s: UNDERRUN_COUNT is %0d, expected %0d", label, values[0], underruns));
    if (values[1] < 64'(clamps_low) || values[1] > 64'(clamps_high))
      fail($sformatf("%s: CLAMP_COUNT is %0d, expected %0d to %0d", label, values[1], clamps_low, clamps_high));
    if (late_drops >= 0 && values[2] != 64'(late_drops)) fail($sformatf("%s: LATE_DROPS is %0d, expected %0d", label, values[2], late_drops));
    if (image_errors >= 0 && values[3] != 64'(image_errors)) fail($sformatf("%s: IMAGE_ERRORS is %0d, expected %0d", label, values[3], image_errors));
    if (lines >= 0 && values[4] != 64'(lines)) fail($sformatf("%s: LINES_RECEIVED is %0d, expected %0d", label, values[4], lines));
    if (values[5] != 0) fail($sformatf("%s: ENCODER_ERRORS is %0d, expected 0", label, values[5]));
    note($sformatf("%s: counters underrun %0d clamp %0d late %0d image errors %0d lines %0d", label, values[0], values[1], values[2], values[3], values[4]));
  endtask

  function automatic logic [63:0] position_value(longint value);
    return {16'h0, 16'(value >>> 32), 32'(value)};
  endfunction

  // TAP identification, bypass and tdo outside the shift states
  task automatic check_tap(string label);
    tap_reset();
    tap_check_idcode({label, " after Test-Logic-Reset"});
    tap_instruction(BYPASS);
    tap_check_bypass({label, " 1111"});
    tap_instruction(4'b0101);
    tap_check_bypass({label, " unlisted 0101"});
    tap_instruction(IDCODE);
    tap_check_idcode({label, " 0001"});
    check_tap_pauses(label);
  endtask

  // Walk the TAP by a string of tms values from Run-Test/Idle, shifting
  // data_in out on tdi in the shift states and collecting tdo.
  task automatic tap_walk(string modes, logic [63:0] data_in, output logic [63:0] data_out);
    int shifted;
    shifted = 0;
    data_out = 0;
    foreach (modes[i]) begin
      bit shifting;
      @(negedge tck);
      shifting = (tap_state == SHIFT_DR) || (tap_state == SHIFT_IR);
      tms = (modes[i] == "1");
      tdi = shifting ? data_in[shifted] : 1'b0;
      @(posedge tck);
      if (shifting) begin
        data_out[shifted] = tdo;
        shifted++;
      end
    end
  endtask

  function automatic string repeat_mode(string mode, int count);
    string result;
    result = "";
    repeat (count) result = {result, mode};
    return result;
  endfunction

  // pause in the middle of shifts, leave Capture at once, reset from Select-IR
  task automatic check_tap_pauses(string label);
    logic [63:0] value;
    string instruction_paused;

    // Select-IR, Shift-IR, two bits, Pause-IR, Exit2-IR, two bits, Update-IR
    instruction_paused = {"1100", "01", "001", "0", "01", "10"};

    // select BYPASS with a pause after two instruction bits
    tap_walk(instruction_paused, 64'hF, value);
    if (value[3:0] != 4'b0001) fail($sformatf("%s: instruction register captured %b through Pause-IR", label, value[3:0]));
    tap_walk({"100", "0001", "001", "0", "00001", "10"}, 64'h0B5, value);
    if (value[8:0] != 9'h16A) fail($sformatf("%s: BYPASS shifted %h through Pause-DR, expected 16a", label, value[8:0]));

    // select IDCODE the same way and read it with a pause after 16 bits
    tap_walk(instruction_paused, 64'h1, value);
    tap_walk({"100", repeat_mode("0", 15), "1", "001", "0", repeat_mode("0", 15), "1", "10"}, 0, value);
    if (value[31:0] != IDCODE_VALUE) fail($sformatf("%s: IDCODE reads %h through Pause-DR", label, value[31:0]));

    // Capture-IR straight to Update-IR loads the captured 0001, and
    // Capture-DR straight to Exit1-DR keeps the captured IDCODE
    tap_instruction(BYPASS);
    tap_walk({"110", "1", "1", "0"}, 0, value);
    tap_walk({"10", "1", "0", "1", "0", repeat_mode("0", 31), "1", "10"}, 0, value);
    if (value[31:0] != IDCODE_VALUE) fail($sformatf("%s: IDCODE reads %h after Capture-IR to Update-IR", label, value[31:0]));

    // tms high in Select-IR resets the TAP, which selects IDCODE
    tap_instruction(BYPASS);
    tap_walk("1110", 0, value);
    tap_check_idcode({label, " after Select-IR to Test-Logic-Reset"});
  endtask

  // frame handling of the ring: identification, errors, hop count, latency
  task automatic check_ring_protocol();
    logic [95:0] frames[$];
    int serials[$];
    frames = {make_frame(0, READ, RING_ID, 64'hFFFF_FFFF_FFFF_FFFF),
              make_frame(0, READ, 16'h0050, 64'h1234),
              make_frame(0, WRITE, STATUS, 64'h5),
              make_frame(3, WRITE, CONTROL, 64'h1),
              make_frame(0, 7, CONTROL, 64'h1),
              make_frame(0, WRITE, PMON_CONTROL, 64'h1),
              make_frame(0, READ, PMON_CONTROL, 0),
              make_frame(0, READ, PMON_COUNT, 0),
              make_frame(0, WRITE, PMON_CONTROL, 64'h0),
              make_frame(0, READ, PMON_COUNT, 0),
              make_frame(0, READ, PMON_COUNT, 0),
              make_frame(0, READ, EDGE_SCALE, 0),
              make_frame(0, READ, POSITION, 0),
              make_frame(0, READ, TICK_LINE, 0),
              make_frame(0, READ, CONTROL, 0)};
    ring_batch(frames, serials);
    if (reply_ok(serials[0], DONE, HOP_CYCLES) && reply_data(serials[0]) != 64'h0000_F5C1)
      fail($sformatf("RING_ID reads %h", reply_data(serials[0])));
    void'(reply_ok(serials[1], ERROR, HOP_CYCLES));
    void'(reply_ok(serials[2], ERROR, HOP_CYCLES));
    if (reply_ok(serials[3], 0, HOP_CYCLES) && transfers[serials[3]].reply[63:0] != 64'h1)
      fail("a frame for another chip changed its data");
    void'(reply_ok(serials[4], ERROR, HOP_CYCLES));
    void'(reply_ok(serials[5], DONE, HOP_CYCLES));
    if (reply_ok(serials[6], DONE, HOP_CYCLES) && reply_data(serials[6]) != 1) fail($sformatf("PMON_CONTROL reads %h", reply_data(serials[6])));
    void'(reply_ok(serials[7], DONE, HOP_CYCLES));
    void'(reply_ok(serials[8], DONE, HOP_CYCLES));
    void'(reply_ok(serials[9], DONE, HOP_CYCLES));
    void'(reply_ok(serials[10], DONE, HOP_CYCLES));
    if (reply_data(serials[7]) == 0 || reply_data(serials[7]) > 64'hFFFF) fail($sformatf("PMON_COUNT reads %h while enabled", reply_data(serials[7])));
    if (reply_data(serials[9]) != reply_data(serials[10]) || reply_data(serials[9]) <= reply_data(serials[7]))
      fail($sformatf("PMON_COUNT reads %0d, %0d and %0d: it must count while enabled and hold while off",
                     reply_data(serials[7]), reply_data(serials[9]), reply_data(serials[10])));
    serials = serials[3:$];
    if (reply_ok(serials[8], DONE, HOP_CYCLES) && reply_data(serials[8]) != 64'h4000_0000) fail($sformatf("EDGE_SCALE resets to %h", reply_data(serials[8])));
    if (reply_ok(serials[9], DONE, HOP_CYCLES) && reply_data(serials[9]) != 64'h0000_FFFF_0000_0000) fail($sformatf("POSITION resets to %h", reply_data(serials[9])));
    if (reply_ok(serials[10], DONE, HOP_CYCLES) && reply_data(serials[10]) != 64'hFFFF) fail($sformatf("TICK_LINE resets to %h", reply_data(serials[10])));
    if (reply_ok(serials[11], DONE, HOP_CYCLES) && reply_data(serials[11]) != 0) fail($sformatf("CONTROL is %h after the unknown command", reply_data(serials[11])));
  endtask

  // Runs

  // full coverage at the top line rate, rows staggered by a quarter line
  task automatic run_workload();
    int rows [4];
    int last_line;
    logic [95:0] frames[$];
    last_line = 13;
    power_up();
    note("TAP identification and bypass");
    check_tap("workload");
    note("ring protocol");
    check_ring_protocol();
    start_session(0);
    rows = '{32'h0_0000, 32'h3_4000, 32'h6_8000, 32'hF_C000};
    note("configuration; row 3 delay written as 15");
    configure(rows, 64'h0060_0040_0020_0000, 32'h02FE_0400, 3, 32'h4000_0000);
    frames = {make_frame(0, STRETCH_WORD, 1, 64'h04FC_0200),
              make_frame(0, OFFSET_WORD, 0, 64'h0460_0440_0420_0400),
              make_frame(0, OFFSET_WORD, 200, 64'h0460_0440_0420_0400),
              make_frame(0, OFFSET_WORD, 511, 64'h0860_0840_0820_0800)};
    ring_apply(frames, "table words");
    image_kind = FULL;
    queue_image_lines(last_line + 1);
    start_run();
    strict_deadline = 1;
    note("printing lines 0 to 13 at 2,304 cycles a line");
    web_move(4 * (last_line + 1) + 3, TOP_RATE_EDGE, 1);
    wait_cycles(2400);
    check_session(cycle, "workload");
    $display("FIGURE line_cycles %0d", figure_line_cycles);
    $display("FIGURE full_coverage_start_ns %0d", longint'(real'(tick_cycle[10]) * core_period));
    $display("FIGURE full_coverage_end_ns %0d", longint'(real'(tick_cycle[last_line] + 2304) * core_period));
    if (figure_line_cycles < 0) fail("no full-coverage line was measured");
    check_counters(0, 0, 0, 0, 0, last_line + 1, "workload");
    begin
      logic [63:0] values[$];
      longint expected_increment;
      ring_read_list({POSITION, TICK_LINE, STATUS, PERIOD, INCREMENT}, values);
      if (values[0] != position_value(settled_position())) fail($sformatf("POSITION is %h, expected %h", values[0], position_value(settled_position())));
      if (values[1] != 64'(last_line)) fail($sformatf("TICK_LINE is %0d, expected %0d", values[1], last_line));
      if (values[2][3:0] != 4'b1000) fail($sformatf("STATUS is %b, expected run only", values[2][3:0]));
      if (values[3] != TOP_RATE_EDGE) fail($sformatf("PERIOD is %0d, expected %0d", values[3], TOP_RATE_EDGE));
      expected_increment = 64'h4000_0000 / TOP_RATE_EDGE;
      if (values[4] + 2 < 64'(expected_increment) || values[4] > 64'(expected_increment) + 2)
        fail($sformatf("INCREMENT is %0d, expected %0d", values[4], expected_increment));
    end
  endtask

  // every row in the last bin: 2,048 events from it at one a cycle
  task automatic run_late_bases();
    int rows [4];
    int underruns_before;
    logic [63:0] values[$];
    int burst_first;
    power_up();
    start_session(0);
    rows = '{32'h0_FC00, 32'h0_FC00, 32'h0_FC00, 32'h0_FC00};
    configure(rows, 0, 0, 0, 32'h4000_0000);
    image_kind = FULL;
    queue_image_lines(12);
    start_run();
    contiguous_lines = 1;
    idle_check = 0;
    backlog_check = 1;
    note($sformatf("lines 0 to 6 at the top line rate, every event in bin %0d", NUM_BINS - 1));
    web_move(28, TOP_RATE_EDGE, 1);
    burst_first = 5;
    for (int line = burst_first; line < 14; line++) line_mode[line] = EITHER;
    note("lines 7 to 11 at 1,000 cycles a line: sorts fall behind and old events are dropped");
    web_move(20, 250, 1);
    web_move(3, TOP_RATE_EDGE, 1);
    wait_cycles(4600);
    check_session(cycle, "late_bases");
    ring_read_list({UNDERRUN_COUNT, LATE_DROPS}, values);
    note($sformatf("UNDERRUN_COUNT %0d LATE_DROPS %0d, %0d events missing and %0d lines blank", values[0], values[1], session_dropped, session_blank));
    // a line that is skipped and a line whose 2,048 events are all dropped look alike at the head
    if (values[1] + 2048 * values[0] != 64'(session_dropped + 2048 * session_blank))
      fail($sformatf("LATE_DROPS %0d and UNDERRUN_COUNT %0d do not account for %0d lost events and %0d blank lines",
                     values[1], values[0], session_dropped, session_blank));
    if (values[1] == 0) fail("the fast lines dropped no event; the late-drop rule was not exercised");
  endtask

  // register checkpoint of the web position with the web still
  task automatic web_checkpoint(string label, int period, bit reverse, bit overspeed, int encoder_errors);
    logic [63:0] values[$];
    logic [63:0] expected;
    ring_read_list({POSITION, TICK_LINE, UNDERRUN_COUNT, STATUS, PERIOD, ENCODER_ERRORS, INCREMENT}, values);
    expected = position_value(settled_position());
    note($sformatf("%s: POSITION %h TICK_LINE %0d ticks counted %0d", label, values[0], $signed(values[1][15:0]), values[2]));
    if (values[0] != expected) fail($sformatf("%s: POSITION is %h, expected %h", label, values[0], expected));
    if (values[1] != {48'h0, 16'(fsc_model_pkg::tick_line)}) fail($sformatf("%s: TICK_LINE is %h, expected %0d", label, values[1], fsc_model_pkg::tick_line));
    if (values[2] != 64'(fsc_model_pkg::tick_line + 1)) fail($sformatf("%s: %0d lines skipped, expected one per tick, %0d", label, values[2], fsc_model_pkg::tick_line + 1));
    if (values[3][3:0] != {1'b1, overspeed, reverse, 1'b0}) fail($sformatf("%s: STATUS is %b, expected %b", label, values[3][3:0], {1'b1, overspeed, reverse, 1'b0}));
    if (period >= 0 && values[4] != 64'(period)) fail($sformatf("%s: PERIOD is %0d, expected %0d", label, values[4], period));
    if (values[5] != 64'(encoder_errors)) fail($sformatf("%s: ENCODER_ERRORS is %0d, expected %0d", label, values[5], encoder_errors));
    check_increment(values[6], label);
  endtask

  // INCREMENT is EDGE_SCALE / PERIOD after two forward edges, else 0; the
  // reciprocal is allowed an error of 2**-20 and one unit
  function automatic void check_increment(logic [63:0] value, string label);
    longint expected;
    longint margin;
    expected = (increment_new > 0) ? edge_scale / last_period : 0;
    margin = expected / 1048576 + 1;
    if (longint'(value) < expected - margin || longint'(value) > expected + margin)
      fail($sformatf("%s: INCREMENT is %0d, expected %0d", label, value, expected));
  endfunction

  // ramp, stop, reverse, rocking, glitches, errors, overspeed, long run
  task automatic run_web();
    int rows [4];
    int ramp [9];
    logic [63:0] value;
    power_up();
    start_session(0);
    rows = '{0, 0, 0, 0};
    configure(rows, 0, 0, 0, 32'h3000_0000);
    default_mode = BLANK;
    start_run();
    note("first edge: the position moves by one edge and does not count");
    web_move(1, 100, 1);
    wait_cycles(2000);
    web_checkpoint("first edge", -1, 0, 0, 0);
    note("speed ramp to 300 cycles an edge and 24 edges at constant speed");
    ramp = '{1600, 1200, 900, 700, 550, 450, 380, 330, 300};
    foreach (ramp[i]) begin
      repeat (ramp[i] - 1) @(negedge clk_core);
      encoder_step(1);
      if (i == 2) begin
        wait_cycles(1000);
        web_checkpoint("ramp at 900 cycles an edge", 900, 0, 0, 0);
      end
    end
    web_move(24, 300, 1);
    wait_cycles(1000);
    web_checkpoint("stop after ramp", 300, 0, 0, 0);
    note("three reverse edges");
    web_move(3, 400, 0);
    wait_cycles(600);
    web_checkpoint("reverse", 400, 1, 0, 0);
    note("forward onto line 8 and rocking across its boundary");
    web_move(17, 300, 1);
    web_move(1, 500, 0);
    web_move(1, 500, 1);
    web_move(1, 500, 0);
    web_move(1, 500, 1);
    wait_cycles(1500);
    web_checkpoint("rocking", 500, 0, 0, 0);
    note("glitches of 1 and 2 cycles, and both inputs changing at once");
    @(negedge clk_core);
    enc_a = ~enc_a;
    @(negedge clk_core);
    enc_a = ~enc_a;
    wait_cycles(20);
    enc_b = ~enc_b;
    wait_cycles(2);
    enc_b = ~enc_b;
    wait_cycles(20);
    enc_a = ~enc_a;
    enc_b = ~enc_b;
    wait_cycles(20);
    enc_a = ~enc_a;
    enc_b = ~enc_b;
    wait_cycles(200);
    web_checkpoint("glitches and errors", 500, 0, 0, 2);
    note("three edges 40 cycles apart");
    web_move(3, 40, 1);
    wait_cycles(300);
    web_checkpoint("overspeed", 40, 0, 1, 2);
    note("60 edges at 150 cycles an edge");
    web_move(60, 150, 1);
    wait_cycles(400);
    web_checkpoint("constant speed", 150, 0, 1, 2);

    // Edges of a quarter line every 576 cycles set the phase to 0xC0000000.
    // At 570 cycles an edge the next edge finds the phase near 0xFF555556 and
    // carries it to the next line. Every line must still give exactly one tick.
    note("112th edge: the position is on a line boundary, and the scale is set to a quarter line");
    web_move(1, 150, 1);
    wait_cycles(400);
    ring_write(EDGE_SCALE, 64'h4000_0000);
    note("three edges at 576 cycles, then nine at 570 that jump over the line ends");
    web_move(3, TOP_RATE_EDGE, 1);
    repeat (TOP_RATE_EDGE - 7) @(negedge clk_core);
    note($sformatf("phase %h just before the first edge at 570 cycles", phase_of(fsc_model_pkg::position)));
    encoder_step(1);
    web_move(8, TOP_RATE_EDGE - 6, 1);
    wait_cycles(1500);
    web_checkpoint("edges over line ends", TOP_RATE_EDGE - 6, 0, 1, 2);
    note("rocking back over the boundary edge and forward again, twice");
    web_move(1, 700, 0);
    web_move(1, 700, 1);
    web_move(1, 700, 0);
    web_move(1, 700, 1);
    wait_cycles(400);
    web_checkpoint("rocking over a boundary edge", 700, 0, 1, 2);
    note("one line forward at 576 cycles an edge");
    web_move(5, TOP_RATE_EDGE, 1);
    wait_cycles(700);
    web_checkpoint("forward after rocking", TOP_RATE_EDGE, 0, 1, 2);
    check_session(cycle, "web");
  endtask

  // table and row writes while printing, refusals and fills
  task automatic run_writes();
    int rows [4];
    int burst_bases [4];
    logic [95:0] frames[$];
    int serials[$];
    power_up();
    start_session(0);
    rows = '{32'h0_0000, 32'h1_4000, 32'h2_8000, 32'h3_C000};
    configure(rows, 64'h0000_0000_0000_0000, 32'h0000_0000, 3, 32'h4000_0000);
    burst_bases = '{32'h0000, 32'h4800, 32'h8000, 32'hC000};
    note("offsets of every eighth column spread each row over its bins");
    ring_apply(spread_offsets(rows), "spread offsets");
    image_kind = RANDOM;
    image_seed = 7;
    queue_image_lines(11);
    start_run();
    strict_deadline = 1;
    fork
      web_move(4 * 11 + 3, TOP_RATE_EDGE, 1);
      begin
        note("offset word during the sort of line 3, and a second one while it waits");
        wait_tick(2, 150);
        frames = {make_frame(0, OFFSET_WORD, 100, 64'h2000_2000_2000_2000), make_frame(0, OFFSET_WORD, 101, 64'h1000_1000_1000_1000)};
        ring_batch(frames, serials);
        if (reply_ok(serials[0], DONE, HOP_CYCLES)) record_write(serials[0]);
        void'(reply_ok(serials[1], REFUSED, HOP_CYCLES));
        wait_tick(3, 1300);
        ring_apply({make_frame(0, OFFSET_WORD, 101, 64'h1000_1000_1000_1000)}, "repeated offset word");
        note("stretch word and row base during printing");
        wait_tick(4, 300);
        ring_apply({make_frame(0, STRETCH_WORD, 2, 64'h10F0_0810),
                    make_frame(0, WRITE, ROW_CONFIG + 1, 64'h1_4800)}, "stretch word and row base");
        note("offset fill during a sort, and a word while it waits");
        wait_tick(5, 100);
        frames = {make_frame(0, OFFSET_FILL, 0, 64'h0100_0080_FFC0_0040), make_frame(0, OFFSET_WORD, 7, 64'h1000_1000_1000_1000)};
        ring_batch(frames, serials);
        if (reply_ok(serials[0], DONE, HOP_CYCLES)) record_write(serials[0]);
        void'(reply_ok(serials[1], REFUSED, HOP_CYCLES));
        note("stretch fill between sorts, and a word while it fills");
        wait_tick(6, 1500);
        frames = {make_frame(0, STRETCH_FILL, 0, 64'hFE02_04FC), make_frame(0, STRETCH_WORD, 3, 64'h0)};
        ring_batch(frames, serials);
        if (reply_ok(serials[0], DONE, HOP_CYCLES)) record_write(serials[0]);
        void'(reply_ok(serials[1], REFUSED, HOP_CYCLES));
        note("six offset words back to back across the sort of line 8, each moving its column to bin 28");
        wait_tick(7, 100);
        frames = {};
        for (int k = 0; k < 6; k++) begin
          logic [63:0] word;
          for (int r = 0; r < 4; r++) word[16 * r +: 16] = 16'(28 * BIN_UNITS + k * FINE_UNITS - burst_bases[r]);
          frames.push_back(make_frame(0, OFFSET_WORD, 10 * k + 9, word));
        end
        ring_batch(frames, serials);
        begin
          string statuses;
          int refused;
          int done_after_refused;
          statuses = "";
          refused = 0;
          done_after_refused = 0;
          foreach (serials[i]) begin
            int status;
            status = status_of(transfers[serials[i]].reply);
            statuses = {statuses, status == DONE ? "D" : status == REFUSED ? "R" : "?"};
            if (status == DONE) begin
              if (reply_ok(serials[i], DONE, HOP_CYCLES)) record_write(serials[i]);
              if (refused > 0) done_after_refused++;
            end
            else if (reply_ok(serials[i], REFUSED, HOP_CYCLES)) begin
              refused++;
            end
          end
          note($sformatf("burst statuses %s", statuses));
          if (statuses[0] != "D" || refused == 0 || done_after_refused == 0)
            fail($sformatf("burst statuses %s: expected done, then refused while it waits, then done after the sort", statuses));
        end
        note("row delay and base of row 2 between lines");
        wait_tick(8, 200);
        ring_apply({make_frame(0, WRITE, ROW_CONFIG + 2, 64'h2_9000)}, "row base");
      end
    join
    wait_cycles(2400);
    check_session(cycle, "writes");
    check_counters(0, 0, session_clamp_low, session_clamp_high, 0, 11, "writes");
  endtask

  // BIST refused while printing, then run twice under core soft reset
  task automatic run_bist();
    int rows [4];
    longint bist_started;
    logic [31:0] value;
    logic [63:0] data;
    logic [95:0] frames[$];
    int serials[$];
    power_up();
    start_session(0);
    rows = '{32'h0_0800, 32'h0_2800, 32'h1_5000, 32'h1_9000};
    configure(rows, 64'h0010_0020_0030_0040, 32'h0102_0304, 1, 32'h4000_0000);
    image_kind = SPARSE;
    image_seed = 3;
    queue_image_lines(5);
    start_run();
    fork
      web_move(4 * 5, TOP_RATE_EDGE, 1);
      begin
        wait_tick(1, 300);
        note("BIST request while printing");
        bist_request();
        bist_status(value);
        if (value[2:0] != 3'b100) fail($sformatf("BIST_STATUS %h after a request while printing, expected refused", value));
      end
    join
    wait_cycles(2400);
    check_session(cycle, "bist printing");

    note("core soft reset, then trst_n after one start request");
    ring_write(SOFT_RESET, 1);
    wait_cycles(20);
    quiet = 2;
    quiet_reason = "the core is in soft reset";
    image_ready_check = 1;
    trst_n = 0;
    repeat (2) @(posedge tck);
    #(5.0);
    trst_n = 1;
    tap_idle();
    wait_cycles(300);
    bist_status(value);
    if (value != 32'h0000_0004) fail($sformatf("BIST_STATUS %h after trst_n alone, expected 00000004: no new start", value));
    begin
      longint rises;
      rises = head_rises;
      wait_cycles(40);
      if (head_rises < rises + 15) fail("head_clk stopped during the core soft reset");
    end
    quiet = 1;
    quiet_reason = "the memory BIST runs";
    bist_request();
    bist_started = cycle;
    bist_status(value);
    if (value[1] != 1'b1 || value[2] != 1'b0) fail($sformatf("BIST_STATUS %h after a start under core soft reset, expected running", value));
    note("SOFT_RESET cleared during BIST, with three image lines offered; the core must stay held");
    ring_write(SOFT_RESET, 0);
    start_session(0);
    image_kind = SPARSE;
    image_seed = 5;
    queue_image_lines(3);
    first_ready_cycle = -1;
    ready_watch = 1;
    frames = {make_frame(0, READ, CONTROL, 64'h77), make_frame(0, WRITE, CONTROL, 64'h1)};
    ring_batch(frames, serials);
    void'(reply_ok(serials[0], REFUSED, HOP_CYCLES));
    void'(reply_ok(serials[1], REFUSED, HOP_CYCLES));
    note("trst_n during BIST");
    trst_n = 0;
    repeat (3) @(posedge tck);
    #(7.0);
    trst_n = 1;
    tap_idle();
    tap_check_idcode("first scan after trst_n");

    // The run ends near 5,200 cycles, so the image path is watched for 4,000.
    // After that every BIST_STATUS that is not yet done must find img_ready
    // still low. The status crosses two synchronizers on its way to the TAP,
    // so it may lag its capture by up to 64 core cycles.
    while (cycle < bist_started + 4000) @(negedge clk_core);
    image_ready_check = 0;
    begin
      int polls;
      polls = 0;
      bist_status(value);
      while (!value[0] && polls < 40) begin
        if (first_ready_cycle >= 0 && first_ready_cycle < capture_cycle - 64)
          fail($sformatf("img_ready rose in cycle %0d, but BIST_STATUS %h captured in cycle %0d shows the run unfinished",
                         first_ready_cycle, value, capture_cycle));
        bist_status(value);
        polls++;
      end
      note($sformatf("BIST_STATUS %h captured %0d cycles after the start, after %0d unfinished; img_ready high from %0d cycles after it",
                     value, capture_cycle - bist_started, polls + 1, first_ready_cycle - bist_started));
    end
    ready_watch = 0;
    if (value != 32'h0000_0001) fail($sformatf("BIST_STATUS is %h after a clean run, expected 00000001 (done, no fails)", value));
    trst_with_core_paused(32'h0000_0001, "clean run");
    quiet = 0;
    expect_register(CONTROL, 0, "core after BIST");

    note("printing the lines that were offered during BIST");
    configure(rows, 64'h0010_0020_0030_0040, 32'h0102_0304, 1, 32'h4000_0000);
    start_run();
    web_move(4 * 3 + 3, TOP_RATE_EDGE, 1);
    wait_cycles(2400);
    check_session(cycle, "bist release");
    check_counters(0, 0, 0, 0, 0, 3, "bist release");

    note("BIST with a stuck cell at address 0a5 bit 17 of the stretch macro");
    fsc_tb_pkg::stretch_fault_address = 'h0A5;
    fsc_tb_pkg::stretch_fault_bit = 17;
    fsc_tb_pkg::stretch_fault_value = 1;
    fsc_tb_pkg::stretch_fault = 1;
    ring_write(SOFT_RESET, 1);
    wait_cycles(20);
    quiet = 1;
    bist_request();
    wait_cycles(5200);
    begin
      int polls;
      polls = 0;
      bist_status(value);
      while (value[1] && polls < 20) begin
        wait_cycles(500);
        bist_status(value);
        polls++;
      end
    end
    note($sformatf("BIST_STATUS %h", value));
    if (value != {3'b000, 1'b1, 9'h0A5, 4'd3, 12'h008, 3'b001})
      fail($sformatf("BIST_STATUS is %h with a stuck cell in macro 3 at 0a5, expected %h", value, {3'b000, 1'b1, 9'h0A5, 4'd3, 12'h008, 3'b001}));
    trst_with_core_paused(value, "stuck cell");

    note("rst_n alone after three start requests, then rst_n during a run");
    @(negedge clk_core);
    rst_n = 0;
    wait_cycles(30);
    rst_n = 1;
    wait_cycles(300);
    bist_status(value);
    if (value != 0) fail($sformatf("BIST_STATUS %h after rst_n alone, expected 0: cleared and no new start", value));
    for (int polls = 0; polls < 16 && value[1]; polls++) begin
      wait_cycles(500);
      bist_status(value);
    end
    bist_request();
    wait_cycles(1000);
    bist_status(value);
    if (value[2:0] != 3'b010) fail($sformatf("BIST_STATUS %h after a fourth start, expected running", value));
    @(negedge clk_core);
    rst_n = 0;
    wait_cycles(30);
    rst_n = 1;
    wait_cycles(300);
    bist_status(value);
    if (value != 0) fail($sformatf("BIST_STATUS %h after rst_n during a run, expected 0", value));
    fsc_tb_pkg::stretch_fault = 0;
    ring_write(SOFT_RESET, 0);
    wait_cycles(100);

    // The interface: BIST_STATUS reads 0 when it is captured from the fourth
    // rising edge of tck after rst_n falls. Each pulse follows a refused
    // start, so the TAP holds 00000004. A trst_n pulse before every second
    // pulse makes the sequencer publish once more, so that both values of the
    // status toggle meet the rst_n pulse.
    note("short rst_n pulses after a refused start, captured at the fourth tck edge");
    for (int w = 0; w < $size(short_pulse_ns); w++) begin
      for (int p = 0; p < $size(short_pulse_phase_ns); p++) begin
        for (int extra = 0; extra < 2; extra++) begin
          logic [63:0] captured;
          longint fall_tck;
          bist_request();
          wait_cycles(100);
          if (extra) begin
            trst_n = 0;
            repeat (2) @(posedge tck);
            #(5.0);
            trst_n = 1;
            tap_idle();
            wait_cycles(100);
          end
          expect_bist_status(32'h0000_0004, "refused start before a short rst_n pulse");
          @(posedge tck);
          #(short_pulse_phase_ns[p]);
          short_pulse_width = short_pulse_ns[w];
          -> short_pulse_start;
          fall_tck = tck_rises;
          @(posedge tck);
          tap_scan(0, 32, 0, captured);
          if (capture_tck != fall_tck + 4)
            fail($sformatf("BIST_STATUS captured at tck edge %0d after the rst_n fall, expected the fourth", capture_tck - fall_tck));
          if (captured[31:0] != 0)
            fail($sformatf("BIST_STATUS %h captured at the fourth tck edge after a %0.1f ns rst_n pulse %0.1f ns after a tck edge (extra publication %0d), expected 0",
                           captured[31:0], short_pulse_ns[w], short_pulse_phase_ns[p], extra));
          wait_cycles(300);
          expect_bist_status(32'h0000_0000, "after a short rst_n pulse");
        end
      end
    end
    quiet = 0;

    note("printing again with tables written after BIST");
    start_session(0);
    configure(rows, 64'h0010_0020_0030_0040, 32'h0102_0304, 1, 32'h4000_0000);
    image_seed = 4;
    queue_image_lines(2);
    start_run();
    web_move(4 * 2 + 3, TOP_RATE_EDGE, 1);
    wait_cycles(2400);
    check_session(cycle, "bist after");

    note("refused start, then rst_n under trst_n with clk_core paused at the TAP release");
    quiet = 1;
    quiet_reason = "the core is held in reset";
    bist_request();
    expect_bist_status(32'h0000_0004, "start while printing");

    // Pulse trst_n first, so that the status handshake settles with its
    // toggle high before rst_n and the old word stays in the sequencer.
    trst_n = 0;
    repeat (2) @(posedge tck);
    #(5.0);
    trst_n = 1;
    tap_idle();
    wait_cycles(300);
    expect_bist_status(32'h0000_0004, "after trst_n alone");

    // reset the core under trst_n, then release the TAP with no core clock
    trst_n = 0;
    @(negedge clk_core);
    rst_n = 0;
    wait_cycles(30);
    rst_n = 1;
    wait_cycles(40);
    core_paused = 1;
    repeat (2) @(posedge tck);
    #(5.0);
    trst_n = 1;
    tap_idle();
    expect_bist_status(32'h0000_0000, "rst_n under trst_n, clk_core paused");
    core_paused = 0;
    wait_cycles(300);
    expect_bist_status(32'h0000_0000, "rst_n under trst_n, clk_core running");
    quiet = 0;
  endtask

  // offset words of every eighth column that spread each row over its bins
  function automatic queue_frames_t spread_offsets(int rows [4]);
    queue_frames_t frames;
    frames = {};
    for (int k = 0; k < 64; k++) begin
      logic [63:0] word;
      for (int r = 0; r < 4; r++) begin
        int low_bin;
        int bin_count;
        int fine;
        low_bin = (r == 3) ? NUM_BINS / 4 : 0;
        bin_count = (r == 0) ? NUM_BINS / 2 : (r == 1) ? 3 * NUM_BINS / 4 : 5 * NUM_BINS / 8;
        fine = (low_bin + (k * 5 + r * 17) % bin_count) * BIN_UNITS + r * FINE_UNITS;
        word[16 * r +: 16] = 16'(fine - (rows[r] & 16'hFFFF));
      end
      frames.push_back(make_frame(0, OFFSET_WORD, 8 * k, word));
    end
    return frames;
  endfunction

  // start printing a session of random lines at the top line rate
  task automatic start_printing(int seed, int lines);
    int rows [4];
    start_session(0);
    rows = '{32'h0_0400, 32'h1_4400, 32'h1_8800, 32'h2_CC00};
    configure(rows, 64'h0020_0040_0060_0080, 32'h0204_0608, 1, 32'h4000_0000);
    image_kind = RANDOM;
    image_seed = seed;
    queue_image_lines(lines);
    start_run();
  endtask

  // restart the host's stream at a line, with the feeder idle meanwhile
  task automatic restart_image(int first_line, int last_line);
    image_paused = 1;
    repeat (2) @(posedge img_clk);
    image_stream = {};
    next_image_line = first_line;
    if (last_line >= first_line) queue_image_lines(last_line - first_line + 1);
    image_paused = 0;
  endtask

  // trst_n, image soft reset and ring_rst_n alone while printing
  task automatic run_resets_side();
    logic [63:0] values[$];
    logic [95:0] frames[$];
    int serials[$];
    int received;
    bit unused;
    power_up();
    start_printing(11, 14);
    strict_deadline = 1;
    fork
      web_move(4 * 12 + 3, TOP_RATE_EDGE, 1);
      begin
        wait_tick(1, 500);
        note("trst_n in the middle of an instruction scan");
        tap_reset();
        tap_clock(1, 0, unused);
        tap_clock(1, 0, unused);
        tap_clock(0, 0, unused);
        tap_clock(0, 0, unused);
        tap_clock(0, 1, unused);
        tap_clock(0, 1, unused);
        @(negedge tck);
        trst_n = 0;
        repeat (2) @(posedge tck);
        #(3.0);
        trst_n = 1;
        tap_idle();
        tap_check_idcode("first scan after trst_n");
        expect_register(CONTROL, 1, "core after trst_n");

        note("image soft reset while the host is in the middle of a line");
        wait_tick(3, 200);
        while (image_stream.size() > 0 && (image_stream.size() % 256 < 60 || image_stream.size() % 256 > 200)) @(posedge img_clk);
        ring_write(SOFT_RESET, 2);
        repeat (4) @(posedge img_clk);
        image_ready_check = 1;

        // No line completes while the image path is held, so the count read
        // now is the line that the host must start again.
        ring_read_list({CONTROL, LINES_RECEIVED}, values);
        if (values[0] != 1) fail($sformatf("CONTROL is %h during the image soft reset", values[0]));
        received = int'(values[1]);
        note($sformatf("%0d lines kept; the host offers line %0d from the first cycle after release", received, received));
        restart_image(received, 13);
        image_ready_check = 0;
        ring_write(SOFT_RESET, 0);

        note("ring_rst_n with the image soft reset and the process monitor on");
        wait_tick(5, 100);
        ring_write(PMON_CONTROL, 1);
        ring_write(SOFT_RESET, 2);
        repeat (4) @(posedge img_clk);
        ring_read(LINES_RECEIVED, values[0]);
        received = int'(values[0]);
        restart_image(received, 13);
        repeat (10) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 0;
        repeat (3) @(posedge ring_clk);
        begin
          int serial;
          serial = ring_post(make_frame(0, READ, CONTROL, 64'h55));
          ring_wait(serial);
          void'(reply_ok(serial, 0, BYPASS_CYCLES));
          note("frame in the first ring cycle after ring_rst_n rises passes unchanged");
          fork
            serial = ring_post(make_frame(0, READ, RING_ID, 64'h66));
            begin
              #(ring_period / 2.0 - 2.0);
              ring_rst_n = 1;
            end
          join
          ring_wait(serial);
          void'(reply_ok(serial, 0, BYPASS_CYCLES));
        end
        ring_read_list({SOFT_RESET, CONTROL, PMON_CONTROL, PMON_COUNT, PMON_COUNT}, values);
        if (values[0] != 0) fail($sformatf("SOFT_RESET is %h after ring_rst_n", values[0]));
        if (values[1] != 1) fail($sformatf("CONTROL is %h after ring_rst_n, the core must keep running", values[1]));
        if (values[2] != 0) fail($sformatf("PMON_CONTROL is %h after ring_rst_n", values[2]));
        if (values[3] != values[4] || values[3] == 0)
          fail($sformatf("PMON_COUNT reads %0d then %0d after ring_rst_n, expected a held count", values[3], values[4]));
      end
    join
    wait_cycles(2400);
    check_session(cycle, "resets_side");
    expect_register(IMAGE_ERRORS, 0, "lines cut by the image soft reset are no image errors");
  endtask

  // core soft reset and rst_n alone while printing
  task automatic run_resets_core();
    logic [63:0] value;
    logic [95:0] frames[$];
    int serials[$];
    longint end_cycle;
    int rows [4];
    power_up();
    start_session(0);
    rows = '{32'h0_0400, 32'h1_4400, 32'h1_8800, 32'h2_CC00};
    configure(rows, 64'h0020_0040_0060_0080, 32'h0204_0608, 1, 32'h4000_0000);
    note("spread offsets and a second stretch word, which must come through the core soft reset");
    frames = spread_offsets(rows);
    frames.push_back(make_frame(0, STRETCH_WORD, 1, 64'hFC03_0502));
    ring_apply(frames, "tables");
    image_kind = RANDOM;
    image_seed = 21;
    queue_image_lines(6);
    start_run();
    web_move(4 * 3, TOP_RATE_EDGE, 1);

    // The sort of line 3 reads the offset table for about 1,100 cycles from
    // tick 2. The soft reset frame executes about 460 cycles after the batch
    // starts, so it lands in the second pass.
    wait_cycles(250);
    note("core soft reset while line 2 prints, line 3 sorts and images arrive; an offset word waits for the sort end");
    end_cycle = cycle;
    ring_batch({make_frame(0, OFFSET_WORD, 3, 64'h6000_6000_6000_6000), make_frame(0, WRITE, SOFT_RESET, 1)}, serials);
    if (reply_ok(serials[0], DONE, HOP_CYCLES)) record_write(serials[0]);
    void'(reply_ok(serials[1], DONE, HOP_CYCLES));
    wait_cycles(16);
    check_session(end_cycle, "before core soft reset");
    quiet = 2;
    quiet_reason = "the core is in soft reset";
    repeat (3) @(posedge img_clk);
    image_ready_check = 1;
    image_paused = 1;
    frames = {make_frame(0, READ, CONTROL, 64'h99), make_frame(0, OFFSET_WORD, 5, 64'h1)};
    ring_batch(frames, serials);
    void'(reply_ok(serials[0], REFUSED, HOP_CYCLES));
    void'(reply_ok(serials[1], REFUSED, HOP_CYCLES));
    begin
      longint rises;
      rises = head_rises;
      wait_cycles(40);
      if (head_rises < rises + 15) fail("head_clk stopped during the core soft reset");
    end
    note("release, with a row write in the next frame and line 0 offered");
    start_session(1);
    image_kind = RANDOM;
    image_seed = 22;
    image_stream = {};
    queue_image_lines(4);
    image_paused = 0;
    image_ready_check = 0;
    frames = {make_frame(0, WRITE, SOFT_RESET, 0), make_frame(0, WRITE, ROW_CONFIG, 64'h0_1234)};
    ring_batch(frames, serials);
    void'(reply_ok(serials[0], DONE, HOP_CYCLES));
    begin
      int status;
      status = status_of(transfers[serials[1]].reply);
      if (status != DONE && status != REFUSED) fail($sformatf("row write after release has status %b", status));
      expect_register(ROW_CONFIG, status == DONE ? 64'h0_1234 : 64'h0, "row write in the first frame after release");
    end
    quiet = 0;
    note("printing again from the kept tables, every row at delay 0");
    rows = '{32'h0_0400, 32'h0_4400, 32'h0_8800, 32'h0_CC00};
    ring_apply({make_frame(0, WRITE, ROW_CONFIG, 64'(rows[0])), make_frame(0, WRITE, ROW_CONFIG + 1, 64'(rows[1])),
                make_frame(0, WRITE, ROW_CONFIG + 2, 64'(rows[2])), make_frame(0, WRITE, ROW_CONFIG + 3, 64'(rows[3])),
                make_frame(0, WRITE, REPEAT_LENGTH, 1)}, "configuration");
    start_run();
    web_move(4 * 3, TOP_RATE_EDGE, 1);
    wait_cycles(900);
    note("rst_n while line 2 prints, with a ring frame and a TAP state in flight");
    tap_instruction(BYPASS);
    end_cycle = cycle;
    fork
      begin
        int serial;
        serial = ring_post(make_frame(0, READ, RING_ID, 0));
        ring_wait(serial);
        if (reply_ok(serial, DONE, HOP_CYCLES) && reply_data(serial) != 64'hF5C1) fail("RING_ID frame lost during rst_n");
        serial = ring_post(make_frame(0, READ, CONTROL, 64'hAB));
        ring_wait(serial);
        void'(reply_ok(serial, REFUSED, HOP_CYCLES));
      end
      begin
        wait_cycles(30);
        #(2.2);
        rst_n = 0;
        end_cycle = cycle;
        wait_cycles(1);
        reset_low_check = 1;
        repeat (2) @(posedge img_clk);
        image_ready_check = 1;
        image_paused = 1;
      end
    join
    check_session(end_cycle, "before rst_n");
    wait_cycles(100);
    note("rst_n rises; image word, ring frame and TAP scan at once");
    image_stream = {};
    image_ready_check = 0;
    reset_low_check = 0;
    @(negedge img_clk);
    #(2.0);
    rst_n = 1;
    start_session(0);
    image_kind = RANDOM;
    image_seed = 23;
    queue_image_lines(3);
    image_paused = 0;
    @(negedge img_clk);
    if (img_ready !== 1'b0) fail("img_ready is high in the first image cycle after rst_n");
    fork
      tap_check_bypass("TAP state kept through rst_n");
      begin
        int serial;
        serial = ring_post(make_frame(0, WRITE, ROW_CONFIG + 3, 64'h0_4321));
        ring_wait(serial);
        value = (status_of(transfers[serial].reply) == DONE) ? 64'h0_4321 : 64'h0;
        if (status_of(transfers[serial].reply) != DONE && status_of(transfers[serial].reply) != REFUSED)
          fail("row write in the first frame after rst_n has neither done nor refused");
      end
    join
    expect_register(ROW_CONFIG + 3, value, "row write in the first frame after rst_n");
    expect_register(TICK_LINE, 64'hFFFF, "after rst_n");
    expect_register(EDGE_SCALE, 64'h4000_0000, "after rst_n");
    rows = '{32'h0_0400, 32'h1_4400, 32'h1_8800, 32'h2_CC00};
    configure(rows, 64'h0020_0040_0060_0080, 32'h0204_0608, 1, 32'h4000_0000);
    start_run();
    web_move(4 * 3 + 3, TOP_RATE_EDGE, 1);
    wait_cycles(2400);
    check_session(cycle, "after rst_n");
    check_counters(0, 0, 0, 0, 0, 3, "after rst_n");

    note("test_mode at 1: head clock from the test clock mux, soft resets bypassed");
    @(negedge clk_core);
    rst_n = 0;
    test_mode = 1;
    wait_cycles(4);
    rst_n = 1;
    wait_cycles(20);
    repeat (8) begin
      @(posedge clk_core);
      #(1.0);
      if (head_clk !== 1'b1) fail("head_clk does not follow clk_core with test_mode at 1");
      @(negedge clk_core);
      #(1.0);
      if (head_clk !== 1'b0) fail("head_clk does not follow clk_core with test_mode at 1");
    end
    ring_write(SOFT_RESET, 1);
    frames = {make_frame(0, WRITE, CONTROL, 64'h1), make_frame(0, READ, CONTROL, 0)};
    ring_batch(frames, serials);
    void'(reply_ok(serials[0], DONE, HOP_CYCLES));
    if (reply_ok(serials[1], DONE, HOP_CYCLES) && reply_data(serials[1]) != 1)
      fail($sformatf("CONTROL reads %h with SOFT_RESET.core at 1 in test mode", reply_data(serials[1])));
  endtask

  // image flow control, start-of-line errors and a late line
  task automatic run_image();
    int rows [4];
    logic [63:0] value;
    power_up();
    start_session(0);
    rows = '{32'h1_0000, 32'h1_1000, 32'h0_2000, 32'h1_3000};
    configure(rows, 0, 0, 0, 32'h4000_0000);
    image_kind = RANDOM;
    image_seed = 31;
    image_gap_percent = 20;
    queue_image_lines(5);
    note("a partial line cut by img_sol, then stray words after a complete line");
    for (int k = 0; k < 100; k++) image_stream.push_back({k == 0, 16'hFFFF});
    queue_image_lines(1);
    repeat (3) image_stream.push_back({1'b0, 16'hAAAA});
    queue_image_lines(5);
    note("flow control with CONTROL.run at 0");
    wait_cycles(6000);
    if (img_ready !== 1'b0) fail("img_ready is high with six lines waiting and run at 0");
    ring_read(LINES_RECEIVED, value);
    if (value != 6) fail($sformatf("LINES_RECEIVED is %0d with run at 0, expected 6", value));
    if (image_words_accepted > 8 * 256) fail($sformatf("%0d image words taken with run at 0", image_words_accepted));
    start_run();
    strict_deadline = 1;
    line_mode[11] = BLANK;
    fork
      web_move(4 * 13 + 3, TOP_RATE_EDGE, 1);
      begin
        wait_tick(11, 100);
        note("image line 11, read by row 2 alone, arrives after its tick");
        queue_image_lines(2);
      end
    join
    wait_cycles(2400);
    check_session(cycle, "image");
    check_counters(1, 0, 0, 0, 2, 13, "image");
  endtask

  // clamped strobe times and release latency with one bin per edge
  task automatic run_clamp_latency();
    int rows [4];
    power_up();
    start_session(0);
    // Row 3's 512 events in bin 0 take 512 cycles to leave, so row 0's
    // event is put in bin 9, which opens 720 cycles after the tick.
    rows = '{9 * BIN_UNITS + 32'h100, 32'h0_5080, 32'h0_FF00, 32'h0_0040};
    configure(rows, 64'h0000_0200_0000_0000, 32'hF800_0000, 0, BIN_PHASE);
    image_kind = LATENCY;
    queue_image_lines(3);
    start_run();
    latency_check = 1;
    // The last bin of each line gets 700 cycles, so that row 2's 512 clamped
    // events have left before the next tick opens row 3's bin 0.
    note("one bin an edge, 80 cycles an edge; up to line 0");
    web_move(NUM_BINS, 80, 1);
    note("line 0");
    web_move(NUM_BINS - 1, 80, 1);
    web_move(1, 700, 1);
    note("line 1: the web rocks back three bins before row 1's bin");
    web_move(NUM_BINS / 4 - 1, 80, 1);
    web_move(3, 80, 0);
    web_move(3, 80, 1);
    web_move(NUM_BINS - NUM_BINS / 4, 80, 1);
    web_move(1, 700, 1);
    note("line 2");
    web_move(NUM_BINS - 1, 80, 1);
    wait_cycles(2000);
    check_session(cycle, "clamp_latency");
    note($sformatf("worst span from the encoder pad change to the head's sample %0d core cycles", latency_worst + 1));
    if (release_judged == 0) fail("clamp_latency: no command was judged for release latency");
    check_counters(0, 0, session_clamp_low, session_clamp_high, 0, 3, "clamp_latency");
  endtask

  // send whole lines and part of one more, then let the FIFO drain
  task automatic feed_partial_line(int lines, int words);
    longint target;
    image_kind = RANDOM;
    image_stream = {};
    queue_image_lines(lines + 1);
    target = image_words_accepted + 256 * lines + words;
    while (image_words_accepted < target) @(posedge img_clk);
    image_paused = 1;
    repeat (20) @(posedge img_clk);
    image_stream = {};
  endtask

  // offer one new line from a restarted clock and check the image counters
  task automatic offer_line_after(int lines, int errors, string label);
    longint target;
    restart_image(next_image_line, next_image_line);
    target = image_words_accepted + 256;
    while (image_words_accepted < target) @(posedge img_clk);
    wait_cycles(200);
    check_counters(-1, -1, 0, 0, errors, lines, label);
  endtask

  // A core read that ends just after clk_core restarts must find the ring
  // handshake idle. The read itself is one core access, so two calls in a
  // row cover both parities of the accesses before them.
  task automatic ring_reset_with_core_paused(string label);
    int serial;
    @(negedge clk_core);
    core_paused = 1;
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (3) @(posedge ring_clk);
    ring_rst_n = 1;
    repeat (6) @(posedge ring_clk);
    fork
      begin
        serial = ring_post(make_frame(0, READ, CONTROL, 64'h5A));
        ring_wait(serial);
      end
      begin
        @(posedge ring_fin);
        repeat (95) @(posedge ring_clk);
        core_paused = 0;
      end
    join
    if (reply_ok(serial, DONE, HOP_CYCLES) && reply_data(serial) != 0)
      fail($sformatf("%s: CONTROL reads %h", label, reply_data(serial)));
  endtask

  // Each img_sol word after the first cuts a line of one word, so each is an
  // image error. An image soft reset lands in the middle of the burst, and
  // its cut is the first img_clk edge with img_ready low.
  localparam int CUT_DROPPED_EDGES = 4;
  localparam int CUT_COUNTED_EDGES = 6;

  task automatic image_errors_at_cut(int start, int burst, string label);
    logic [63:0] errors_before;
    logic [63:0] errors_after;
    longint cut_edge;
    string offsets;
    int allowed;
    ring_read(IMAGE_ERRORS, errors_before);
    image_paused = 1;
    image_stream = {};
    for (int k = 0; k < burst; k++) image_stream.push_back({1'b1, 16'(k)});
    transfer_edges = {};
    cut_edge = -1;
    fork
      begin
        int serial;
        serial = ring_post(make_frame(0, WRITE, SOFT_RESET, 2));
        ring_wait(serial);
      end
      begin
        @(posedge ring_fin);
        repeat (90) @(posedge ring_clk);
        repeat (start) @(posedge img_clk);
        transfer_log = 1;
        image_paused = 0;
        while (cut_edge < 0) begin
          @(negedge img_clk);
          if (img_ready === 1'b0) cut_edge = image_edge + 1;
        end
        transfer_log = 0;
        image_paused = 1;
      end
    join
    image_stream = {};
    ring_write(SOFT_RESET, 0);
    wait_cycles(200);
    ring_read(IMAGE_ERRORS, errors_after);
    offsets = "";
    allowed = 0;
    for (int i = 1; i < transfer_edges.size(); i++) begin
      offsets = {offsets, $sformatf(" %0d", cut_edge - transfer_edges[i])};
      if (cut_edge - transfer_edges[i] > CUT_DROPPED_EDGES) allowed++;
    end
    note($sformatf("%s: %0d errors counted, transferred this many img_clk edges before the cut:%s", label, errors_after - errors_before, offsets));
    if (errors_after - errors_before > 64'(allowed))
      fail($sformatf("%s: %0d errors counted, but only %0d were transferred more than %0d edges before the cut", label, errors_after - errors_before, allowed, CUT_DROPPED_EDGES));
    if (transfer_edges.size() == 2 && cut_edge - transfer_edges[1] >= CUT_COUNTED_EDGES && errors_after - errors_before != 1)
      fail($sformatf("%s: a lone error %0d edges before the cut was not counted", label, cut_edge - transfer_edges[1]));
  endtask

  task automatic expect_bist_status(logic [31:0] expected, string label);
    logic [31:0] value;
    bist_status(value);
    note($sformatf("%s: BIST_STATUS %h", label, value));
    if (value != expected) fail($sformatf("%s: BIST_STATUS %h, expected %h", label, value, expected));
  endtask

  // resets while another domain's clock is stopped
  task automatic run_clock_stops();
    int rows [4];
    power_up();
    start_session(0);
    rows = '{0, 0, 0, 0};
    configure(rows, 0, 0, 0, 32'h4000_0000);

    note("core soft reset with img_clk stopped after a line and 40 words");
    feed_partial_line(1, 40);
    @(negedge img_clk);
    image_clock_stopped = 1;
    ring_write(SOFT_RESET, 1);
    wait_cycles(50);
    ring_write(SOFT_RESET, 0);
    wait_cycles(400);
    check_counters(-1, -1, 0, 0, 0, 0, "released with img_clk stopped");
    image_clock_stopped = 0;
    repeat (4) @(posedge img_clk);
    offer_line_after(1, 0, "first line after img_clk restarts");

    note("image soft reset with clk_core paused after a line and 40 words");
    feed_partial_line(1, 40);
    @(negedge clk_core);
    core_paused = 1;
    ring_write(SOFT_RESET, 2);
    repeat (10) @(posedge img_clk);
    ring_write(SOFT_RESET, 0);
    fork
      offer_line_after(3, 0, "first line after clk_core resumes");
      begin
        repeat (100) @(posedge img_clk);
        core_paused = 0;
      end
    join

    note("ring_rst_n with clk_core paused, after an odd and an even number of core accesses");
    ring_reset_with_core_paused("first ring_rst_n");
    ring_reset_with_core_paused("second ring_rst_n");

    note("image errors at the cut of an image soft reset, in bursts and alone");
    for (int wait_edges = 0; wait_edges < 12; wait_edges++) begin
      image_errors_at_cut(wait_edges, 16, $sformatf("burst %0d", wait_edges));
    end
    for (int wait_edges = 4; wait_edges < 18; wait_edges++) begin
      image_errors_at_cut(wait_edges, 2, $sformatf("alone %0d", wait_edges));
    end

    note("BIST_STATUS while rst_n is low, after a refused start");
    repeat (2) begin
      bist_request();
      expect_bist_status(32'h0000_0004, "refused start");
      @(negedge clk_core);
      rst_n = 0;
      repeat (4) @(posedge tck);
      expect_bist_status(32'h0000_0000, "rst_n low");
      rst_n = 1;
      wait_cycles(300);
      expect_bist_status(32'h0000_0000, "after rst_n");
    end
  endtask

  // Core soft reset at random moments while full lines leave at the top line
  // rate. The head_data monitor judges every change at the pads.
  task automatic run_head_soft_reset();
    int rows [4];
    int moment_random;
    logic [31:0] value;
    if (!$value$plusargs("seed=%d", moment_random)) moment_random = 1;
    power_up();
    rows = '{32'h0_0400, 32'h0_4400, 32'h0_8800, 32'h0_CC00};
    for (int round = 0; round < 6; round++) begin
      int delay;
      int serial;
      longint end_cycle;
      longint rises;
      int faults_before;
      bit reset_sent;
      start_session(0);
      configure(rows, 64'h0020_0040_0060_0080, 32'h0204_0608, 1, 32'h4000_0000);
      image_kind = FULL;
      image_stream = {};
      queue_image_lines(4);
      image_paused = 0;
      start_run();
      moment_random = moment_random * 1103515245 + 12345;
      delay = ((moment_random >>> 8) & 32'h7FFF) % 2000;
      faults_before = head_data_faults;
      reset_sent = 0;
      fork
        web_move(4 * 4, TOP_RATE_EDGE, 1);
        begin
          wait (observations.size() > 0);
          if (round == 1) begin
            note("BIST request while commands leave");
            bist_request();
            bist_status(value);
            if (value[2:0] != 3'b100) fail($sformatf("BIST_STATUS %h after a request while printing, expected refused", value));
          end
          wait_cycles(delay);
          note($sformatf("round %0d: SOFT_RESET.core set %0d cycles after the first command, head_data %h",
                         round, delay, head_data));
          end_cycle = cycle;
          serial = ring_post(make_frame(0, WRITE, SOFT_RESET, 1));
          ring_wait(serial);
          void'(reply_ok(serial, DONE, HOP_CYCLES));
          reset_sent = 1;
        end
      join_any
      disable fork;
      if (!reset_sent) fail($sformatf("round %0d: the web stopped before the core soft reset was sent", round));
      wait_cycles(16);
      check_session(end_cycle, $sformatf("round %0d before the core soft reset", round));
      if (observations.size() == 0) fail($sformatf("round %0d: no command left before the core soft reset", round));
      quiet = 2;
      quiet_reason = "the core is in soft reset";
      image_paused = 1;
      rises = head_rises;
      wait_cycles(40);
      if (head_rises < rises + 15) fail("head_clk stopped during the core soft reset");
      note($sformatf("round %0d: %0d head_data changes off a rising edge of head_clk", round, head_data_faults - faults_before));

      // run the memory BIST under the last soft reset
      if (round == 5) begin
        longint bist_started;
        note("memory BIST under the core soft reset");
        bist_request();
        bist_started = cycle;
        rises = head_rises;
        while (cycle < bist_started + 5200) @(negedge clk_core);
        if (head_rises < rises + 2500) fail("head_clk stopped during the memory BIST");
        bist_status(value);
        for (int polls = 0; polls < 20 && !value[0]; polls++) bist_status(value);
        if (value != 32'h0000_0001) fail($sformatf("BIST_STATUS %h after the BIST under the core soft reset, expected 00000001", value));
      end
      ring_write(SOFT_RESET, 0);
      quiet = 0;
    end
    if (head_data_faults > 0) fail($sformatf("%0d head_data changes off a rising edge of head_clk", head_data_faults));
  endtask

  // trst_n released 12.5 ns before a rising edge of tck with tms at 1, and
  // an IDCODE read that starts at that edge
  task automatic run_tap_reset();
    logic [63:0] value;
    power_up();
    for (int low_periods = 1; low_periods <= 3; low_periods++) begin
      tap_instruction(BYPASS);
      @(negedge tck);
      tms = 1;
      #(12.5);
      trst_n = 0;
      repeat (low_periods) @(negedge tck);
      #(12.5);
      trst_n = 1;
      tap_walk({"0100", repeat_mode("0", 31), "1", "10"}, 0, value);
      note($sformatf("trst_n low for %0d tck periods: IDCODE reads %h", low_periods, value[31:0]));
      if (value[31:0] != IDCODE_VALUE)
        fail($sformatf("trst_n low for %0d tck periods: IDCODE reads %h in the first scan, expected %h", low_periods, value[31:0], IDCODE_VALUE));
    end
  endtask

  // send queued words, then stop img_clk low after the edge that transfers
  // the last of them, or after a few more edges
  task automatic send_and_stop(longint words, int extra_edges);
    longint target;
    target = image_words_accepted + words;
    image_paused = 0;
    while (image_words_accepted < target) begin
      @(posedge img_clk);
      #(0.5);
    end
    image_paused = 1;
    repeat (extra_edges) begin
      @(posedge img_clk);
      #(0.5);
    end
    image_clock_stopped = 1;
    note($sformatf("img_clk stopped %0d edges after the transfer of word %0d", extra_edges, image_words_accepted));
  endtask

  task automatic restart_image_clock();
    image_clock_stopped = 0;
    repeat (4) @(posedge img_clk);
  endtask

  // lines, a stray word and a cut, each followed by a stop of img_clk
  task automatic run_image_clock_stop();
    int rows [4];
    power_up();
    start_session(0);
    rows = '{32'h0_0400, 32'h0_4400, 32'h0_8800, 32'h0_CC00};
    configure(rows, 64'h0020_0040_0060_0080, 32'h0204_0608, 1, 32'h4000_0000);
    image_kind = RANDOM;
    image_seed = 23;
    image_paused = 1;

    note("line 0, then img_clk stopped at the edge of its last word");
    queue_image_lines(1);
    send_and_stop(256, 0);
    wait_cycles(300);
    check_counters(0, 0, 0, 0, 0, 1, "stopped after line 0");

    note("a stray word after line 0, then img_clk stopped at its edge");
    restart_image_clock();
    image_stream.push_back({1'b0, 16'h5555});
    send_and_stop(1, 0);
    wait_cycles(300);
    check_counters(0, 0, 0, 0, 1, 1, "stopped after a stray word");

    note("100 words of a line, cut by the first word of line 1, then img_clk stopped at the cut");
    restart_image_clock();
    for (int k = 0; k < 100; k++) image_stream.push_back({k == 0, 16'hFFFF});
    queue_image_lines(1);
    send_and_stop(101, 0);
    wait_cycles(300);
    check_counters(0, 0, 0, 0, 2, 1, "stopped at a cut");

    note("the rest of line 1, then img_clk stopped one edge after its last word");
    restart_image_clock();
    send_and_stop(255, 1);
    wait_cycles(300);
    check_counters(0, 0, 0, 0, 2, 2, "stopped one edge after line 1");

    note("lines 2 and 3, then img_clk stopped at the edge of the last word");
    restart_image_clock();
    queue_image_lines(2);
    send_and_stop(512, 0);
    wait_cycles(300);
    check_counters(0, 0, 0, 0, 2, 4, "stopped after line 3");

    // The 283 entries so far leave the write pointer at row 11. Three more
    // entries and a mark put the last entry of line 4 in row 14, and a cut
    // two edges after it writes the next row while row 14 is still unread.
    note("12 words cut by line 4, then a line of one word cut by line 5 right after line 4");
    restart_image_clock();
    for (int k = 0; k < 12; k++) image_stream.push_back({k == 0, 16'hFFFF});
    queue_image_lines(1);
    image_stream.push_back({1'b1, 16'h0F0F});
    queue_image_lines(1);
    send_and_stop(12 + 256 + 1 + 256, 0);
    wait_cycles(300);
    check_counters(0, 0, 0, 0, 4, 6, "stopped after line 5");

    note("printing lines 0 to 5 with img_clk stopped");
    start_run();
    web_move(4 * 6 + 3, TOP_RATE_EDGE, 1);
    // Wait until the checker requires every event of line 5.
    wait_cycles(5200);
    check_session(cycle, "image_clock_stop");
    check_counters(0, 0, session_clamp_low, session_clamp_high, 4, 6, "image_clock_stop");
  endtask

  // Ring resets against traffic. These sections drive the ring and collect
  // what leaves it on their own, because frames cut by a reset never come
  // back and would stall the shared sender and monitor.

  bit piece_collect = 0;
  bit piece_active = 0;
  int piece_length = 0;
  logic [127:0] piece_bits;
  logic [127:0] pieces[$];
  int piece_lengths[$];

  always @(posedge ring_clk) begin
    if (piece_collect && ring_fout) begin
      if (!piece_active) begin
        piece_active = 1;
        piece_length = 0;
        piece_bits = 0;
      end
      piece_bits = {piece_bits[126:0], ring_sout};
      piece_length++;
    end
    else if (piece_active) begin
      piece_active = 0;
      pieces.push_back(piece_bits);
      piece_lengths.push_back(piece_length);
    end
  end

  // send one frame from the next falling edge, then idle cycles
  task automatic drive_frame(logic [95:0] frame, int idle);
    for (int i = 95; i >= 0; i--) begin
      @(negedge ring_clk);
      ring_fin = 1;
      ring_sin = frame[i];
    end
    repeat (idle) begin
      @(negedge ring_clk);
      ring_fin = 0;
      ring_sin = 0;
    end
  endtask

  // A piece must be one sent frame, passed on with its hop count decreased
  // or passed unchanged in the bypass, or the first bits of one. Return 1
  // for a whole frame.
  function automatic bit judge_piece(logic [127:0] bits, int length, logic [95:0] sent[$], string label);
    logic [95:0] forms[$];
    foreach (sent[i]) begin
      forms.push_back({sent[i][95:88] - 8'd1, sent[i][87:0]});
      forms.push_back(sent[i]);
    end
    if (length > 96) begin
      fail($sformatf("%s: a piece of %0d bits left on ring_sout, longer than a frame", label, length));
      return 0;
    end
    foreach (forms[i]) begin
      if ((bits & ((128'd1 << length) - 1)) == 128'(forms[i] >> (96 - length))) return length == 96;
    end
    fail($sformatf("%s: a piece of %0d bits (%h) left on ring_sout that no sent frame starts with",
                   label, length, bits[95:0]));
    return 0;
  endfunction

  task automatic run_ring_resets();
    logic [95:0] sent[$];
    int whole;
    int cut;
    int done_count;
    int refused_count;
    monitors_on = 0;
    piece_collect = 1;

    // The tracker case: frames for the next chip start 103 cycles apart, and
    // ring_rst_n falls while the first leaves and the second arrives.
    note("ring_rst_n while a frame leaves and the next arrives");
    whole = 0;
    cut = 0;
    for (int k = 0; k <= 22; k++) begin
      int delay;
      int low;
      bit found;
      delay = (k == 22) ? 91 : 4 + 4 * k + k % 4;
      low = 20 + (k * 37) % 101;
      sent = {};
      for (int f = 0; f < 3; f++) sent.push_back(make_frame(1, WRITE, (f == 1) ? 16'h0104 : 16'h0101, {$urandom, $urandom}));
      pieces = {};
      piece_lengths = {};
      fork
        begin
          drive_frame(sent[0], 7);
          drive_frame(sent[1], 7);
          drive_frame(sent[2], 1);
        end
        begin
          @(posedge ring_fin);
          @(posedge ring_clk);
          repeat (104 + delay) @(posedge ring_clk);
          #(ring_period / 4.0);
          ring_rst_n = 0;
          repeat (low) @(posedge ring_clk);
          #(ring_period / 4.0);
          ring_rst_n = 1;
        end
      join
      repeat (130) @(posedge ring_clk);
      found = 0;
      foreach (pieces[i]) begin
        bit complete;
        complete = judge_piece(pieces[i], piece_lengths[i], sent, $sformatf("reset %0d cycles into the leaving frame", delay));
        if (complete) whole++;
        else cut++;
        if (complete && (pieces[i][95:0] == sent[2] || pieces[i][95:0] == {8'd0, sent[2][87:0]})) found = 1;
      end
      if (!found) fail($sformatf("reset %0d cycles into the leaving frame: the third frame, sent after the reset, never left", delay));
    end
    note($sformatf("%0d whole frames and %0d cut frames left the chip", whole, cut));

    // A core access whose status patch comes while rst_n is low, or just
    // after it, must come back done or refused as the interface lists.
    note("rst_n from the last bit of a core frame to its status patch");
    done_count = 0;
    refused_count = 0;
    pieces = {};
    piece_lengths = {};
    sent = {};
    for (int step = 0; step < 38; step++) begin
      for (int access = 0; access < 2; access++) begin
        logic [95:0] frame;
        real offset;
        int low;
        offset = 2.5 + 10.0 * step;
        low = 2 + (step * 7) % 20;
        if (access == 0) frame = make_frame(0, READ, EDGE_SCALE, 64'hA500_0000_0000_0000 | 64'(step));
        else frame = make_frame(0, WRITE, REPEAT_LENGTH, 64'h1B0);
        sent.push_back(frame);
        fork
          drive_frame(frame, 1);
          begin
            @(negedge ring_clk);
            repeat (96) @(posedge ring_clk);
            #(offset);
            rst_n = 0;
            repeat (low) @(posedge ring_clk);
            rst_n = 1;
          end
        join
      end
    end
    repeat (240) @(posedge ring_clk);
    if (pieces.size() != sent.size()) fail($sformatf("%0d core frames sent into rst_n, %0d came back", sent.size(), pieces.size()));
    foreach (pieces[i]) begin
      logic [95:0] reply;
      if (i >= sent.size()) break;
      reply = pieces[i][95:0];
      if (piece_lengths[i] != 96 || reply[95:88] != 8'hFF || reply[87:84] != sent[i][87:84] || reply[79:64] != sent[i][79:64]) begin
        fail($sformatf("core frame %h came back as %0d bits %h", sent[i], piece_lengths[i], reply));
      end
      else if (status_of(reply) == DONE && sent[i][87:84] == 4'(READ) && reply[63:0] != 64'h4000_0000) begin
        fail($sformatf("read of EDGE_SCALE done with %h, expected 4000_0000", reply[63:0]));
      end
      else if (status_of(reply) == DONE && sent[i][87:84] == 4'(WRITE) && reply[63:0] != sent[i][63:0]) begin
        fail($sformatf("write of REPEAT_LENGTH done with data %h, expected the data sent", reply[63:0]));
      end
      else if (status_of(reply) == REFUSED && reply[63:0] != sent[i][63:0]) begin
        fail($sformatf("refused frame %h changed its data to %h", sent[i], reply[63:0]));
      end
      else if (status_of(reply) != DONE && status_of(reply) != REFUSED) begin
        fail($sformatf("core frame %h came back with status %b and data %h", sent[i], reply[83:80], reply[63:0]));
      end
      if (status_of(reply) == DONE) done_count++;
      if (status_of(reply) == REFUSED) refused_count++;
    end
    note($sformatf("%0d core frames done and %0d refused around rst_n", done_count, refused_count));

    // The request words must hold while the core can copy them. The check
    // is the assertion on them in the register file.
    note("ring_rst_n while the core takes a request");
    for (int step = 0; step < 15; step++) begin
      fork
        drive_frame(make_frame(0, OFFSET_WORD, 16'h0105, {$urandom, $urandom}), 1);
        begin
          @(negedge ring_clk);
          repeat (98) @(posedge ring_clk);
          #(1.0 + 4.0 * step);
          ring_rst_n = 0;
          repeat (5) @(posedge ring_clk);
          ring_rst_n = 1;
        end
      join
      repeat (110) @(posedge ring_clk);
    end

    // the ring and the core still answer
    note("a read after the resets");
    pieces = {};
    piece_lengths = {};
    drive_frame(make_frame(0, READ, RING_ID, 0), 1);
    repeat (120) @(posedge ring_clk);
    if (pieces.size() != 1 || piece_lengths[0] != 96 || status_of(pieces[0][95:0]) != DONE || pieces[0][15:0] != 16'hF5C1)
      fail($sformatf("RING_ID read after the resets came back as %0d pieces", pieces.size()));
    piece_collect = 0;
  endtask

  // main
  initial begin
    wait_cycles(1);
    note("start");
    case (test_name)
      "workload": run_workload();
      "late_bases": run_late_bases();
      "web": run_web();
      "writes": run_writes();
      "bist": run_bist();
      "resets_side": begin
        run_resets_side();
        run_ring_resets();
      end
      "resets_core": run_resets_core();
      "image": run_image();
      "clamp_latency": run_clamp_latency();
      "clock_stops": run_clock_stops();
      "head_soft_reset": run_head_soft_reset();
      "tap_reset": run_tap_reset();
      "reset_edges": begin
        run_head_soft_reset();
        run_tap_reset();
      end
      "image_clock_stop": run_image_clock_stop();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (cut_frames > 0) fail($sformatf("%0d ring frames were cut", cut_frames));
    note("done");
    finish_run();
  end

endmodule
