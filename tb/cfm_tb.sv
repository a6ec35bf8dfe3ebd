// Self-checking top-level testbench of the census flow matcher
module cfm_tb;

  // Register map
  localparam logic [11:0] STATUS_ADDR = 12'h000;
  localparam logic [11:0] LIMIT_X_ADDR = 12'h004;
  localparam logic [11:0] LIMIT_Y_ADDR = 12'h008;
  localparam logic [11:0] AGREE_ADDR = 12'h00C;
  localparam logic [11:0] FRAME_ADDR = 12'h010;
  localparam logic [11:0] SIGNATURES_ADDR = 12'h014;

  // TAP instructions
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_BIST_START = 4'b0100;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0101;

  // Sizes
  localparam int MAX_BEATS = 16384;
  localparam int MAX_FRAMES = 2048;
  localparam int FIFO_DEPTH = 16;
  localparam int WAYS = 5;
  localparam real TCK_PERIOD = 40.0;
  localparam int SWEEP_CYCLES = 512;
  localparam int RESET_TO_READY = SWEEP_CYCLES + 2;
  localparam int BIST_LIMIT_CYCLES = 50000;
  localparam logic [10:0] LIMIT_X_DEFAULT = 11'd32;
  localparam logic [10:0] LIMIT_Y_DEFAULT = 11'd32;
  localparam logic [10:0] AGREE_DEFAULT = 11'd8;

  // Ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        apb_pclk = 1'b0;
  logic        apb_presetn = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        tap_tck = 1'b0;
  logic        tap_tms = 1'b1;
  logic        tap_tdi = 1'b0;
  logic        tap_tdo;
  logic        por_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  cfm dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .tap_tck(tap_tck),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .por_n(por_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "";
  string case_root = "tests/cases";
  real core_period = 8.51;
  int unsigned seed = 1;
  int unsigned random_state = 32'h2545_F491;

  // Limits as the APB registers hold them
  logic [10:0] programmed_limit_x = LIMIT_X_DEFAULT;
  logic [10:0] programmed_limit_y = LIMIT_Y_DEFAULT;
  logic [10:0] programmed_agree = AGREE_DEFAULT;
  bit apb_reset_before [MAX_FRAMES];
  bit config_decoy = 0;

  // Counter snapshot reader
  bit poller_on = 0;
  bit poller_active = 0;
  int last_frame_read = 0;
  int snapshot_stale = -1;
  int snapshots_checked = 0;
  bit snapshot_compared [MAX_FRAMES];

  // Clocks with unrelated phases
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #(2.1);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(6.7);
    forever begin
      #(10.0);
      apb_pclk = ~apb_pclk;
    end
  end

  initial begin
    #(13.9);
    forever begin
      #(TCK_PERIOD / 2.0);
      tap_tck = ~tap_tck;
    end
  end

  int core_cycle = 0;
  realtime core_edge_time = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    core_edge_time = $realtime;
  end

  // Failure and randomness
  bit failed = 0;

  // The run ends with this time step, and no pass is printed after a failure
  task automatic fail(input string reason);
    if (!failed) $display("BENCH FAIL at %0.3f ns (test %s): %s", $realtime, test_name, reason);
    failed = 1;
    $finish(0);
  endtask

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Watchdog
  initial begin
    real limit_us;
    limit_us = 3000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: the run did not finish within %0.0f us", limit_us));
  end

  //--------------------------------------------------------------------------
  // Cases from the reference model

  logic [63:0] beats [MAX_BEATS];
  logic [63:0] vectors [MAX_BEATS];
  logic [31:0] configs [3 * MAX_FRAMES];
  logic [31:0] counters [7 * MAX_FRAMES];
  logic [31:0] bist_points [4];
  int beat_total;
  int frame_total;
  int vector_total;
  int counter_total;
  string case_name = "";
  bit makes_vector [MAX_BEATS];
  int frame_of_beat [MAX_BEATS];
  int frame_start_beat [MAX_FRAMES];

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s", path));
    end
    $fclose(handle);
  endtask

  task automatic load_case(input string name);
    string folder;
    logic [31:0] sizes [4];
    int frame;
    int beat;
    folder = {case_root, "/", name};
    case_name = name;
    foreach (sizes[index]) sizes[index] = '1;
    require_file({folder, "/sizes.hex"});
    require_file({folder, "/beats.hex"});
    require_file({folder, "/config.hex"});
    require_file({folder, "/vectors.hex"});
    require_file({folder, "/counters.hex"});
    $readmemh({folder, "/sizes.hex"}, sizes);
    if (sizes[3] == '1) begin
      fail($sformatf("%s/sizes.hex does not hold four numbers", folder));
    end
    beat_total = sizes[0];
    frame_total = sizes[1];
    vector_total = sizes[2];
    counter_total = sizes[3];
    if (beat_total > MAX_BEATS || vector_total > MAX_BEATS || frame_total > MAX_FRAMES || counter_total > MAX_FRAMES) begin
      fail($sformatf("case %s is larger than the bench holds", name));
    end
    if (beat_total > 0) $readmemh({folder, "/beats.hex"}, beats, 0, beat_total - 1);
    if (frame_total > 0) $readmemh({folder, "/config.hex"}, configs, 0, 3 * frame_total - 1);
    if (vector_total > 0) $readmemh({folder, "/vectors.hex"}, vectors, 0, vector_total - 1);
    if (counter_total > 0) $readmemh({folder, "/counters.hex"}, counters, 0, 7 * counter_total - 1);

    // Frame of every beat
    frame = 0;
    frame_start_beat[0] = -1;
    for (int index = 0; index < beat_total; index++) begin
      if ($isunknown(beats[index])) fail($sformatf("case %s: beat %0d is unreadable", name, index));
      if (beats[index][46]) begin
        frame++;
        frame_start_beat[frame] = index;
      end
      frame_of_beat[index] = frame;
      makes_vector[index] = 1'b0;
    end
    foreach (apb_reset_before[index]) apb_reset_before[index] = 1'b0;
    foreach (snapshot_compared[index]) snapshot_compared[index] = 1'b0;
    accepted_beat_index = -1;
    if (frame + 1 != frame_total) begin
      fail($sformatf("case %s: %0d frame starts but %0d configuration lines", name, frame, frame_total));
    end

    // Pair each vector with the latest beat of its position and frame, which
    // gives a lower bound on the vectors owed at any time
    beat = beat_total - 1;
    for (int index = vector_total - 1; index >= 0; index--) begin
      while (beat >= 0 && !(beats[beat][34:24] == vectors[index][10:0] && beats[beat][45:35] == vectors[index][21:11]
                            && frame_of_beat[beat] == int'(vectors[index][63:46]))) begin
        beat--;
      end
      if (beat < 0) fail($sformatf("case %s: vector %0d (%016h) has no beat", name, index, vectors[index]));
      makes_vector[beat] = 1'b1;
      beat--;
    end
    $display("note: case %s holds %0d beats, %0d frames, %0d vectors", name, beat_total, frame_total, vector_total);
  endtask

  // Beats before which the case runs a BIST
  task automatic load_bist_points(output int total);
    string path;
    path = {case_root, "/", case_name, "/bist.hex"};
    require_file(path);
    foreach (bist_points[index]) bist_points[index] = '1;
    $readmemh(path, bist_points);
    total = 0;
    while (total < 4 && bist_points[total] != '1) begin
      if (bist_points[total] >= beat_total || (total > 0 && bist_points[total] <= bist_points[total - 1])) begin
        fail($sformatf("%s: beat number %0d out of order or range", path, bist_points[total]));
      end
      total++;
    end
    if (total == 0) fail($sformatf("%s holds no beat number", path));
  endtask

  //--------------------------------------------------------------------------
  // Feature input driver, on falling edges

  typedef struct packed {
    logic [63:0] data;
    int gap;
    int index;
  } item_t;

  item_t send_queue [$];
  item_t offer_item;
  bit offer_loaded = 0;
  bit offer_live = 0;
  bit offer_ready = 0;
  int offer_gap = 0;
  int offer_epoch = 0;
  int core_reset_epoch = 0;
  int accepted_total = 0;
  int accepted_beat_index = -1;
  int last_accept_cycle = 0;
  int first_offer_cycle = 0;
  bit first_offer_seen = 0;
  int accept_cycle_of_beat [MAX_BEATS];
  int offer_cycle_of_beat [MAX_BEATS];
  int wait_cycles = 0;
  int longest_wait = 0;
  int owed = 0;
  int owed_peak = 0;

  always @(negedge core_clk) begin
    if (offer_live && offer_ready && offer_epoch == core_reset_epoch) begin
      accepted_total++;
      last_accept_cycle = core_cycle;
      if (offer_item.index >= 0) begin
        accepted_beat_index = offer_item.index;
        accept_cycle_of_beat[offer_item.index] = core_cycle;
        if (makes_vector[offer_item.index]) owed++;
      end
      offer_live = 0;
      offer_loaded = 0;
      wait_cycles = 0;
    end else if (offer_live) begin
      wait_cycles++;
      if (wait_cycles > longest_wait) longest_wait = wait_cycles;
    end

    if (!offer_loaded && send_queue.size() > 0) begin
      offer_item = send_queue.pop_front();
      offer_loaded = 1;
      offer_gap = offer_item.gap;
    end
    if (offer_loaded && !offer_live) begin
      if (offer_gap > 0) begin
        offer_gap--;
      end else begin
        offer_live = 1;
        if (offer_item.index >= 0) offer_cycle_of_beat[offer_item.index] = core_cycle + 1;
        if (!first_offer_seen) begin
          first_offer_seen = 1;
          first_offer_cycle = core_cycle + 1;
        end
      end
    end

    // Idle cycles carry random data, which the block must ignore
    s_axis_tvalid <= offer_live;
    s_axis_tdata <= offer_live ? offer_item.data : {next_random(), next_random()};
    offer_ready = (s_axis_tready === 1'b1);
    offer_epoch = core_reset_epoch;
  end

  task automatic flush_driver();
    send_queue.delete();
    offer_loaded = 0;
    offer_live = 0;
    accepted_beat_index = -1;
  endtask

  task automatic queue_beat(input int index, input int gap);
    item_t item;
    item.data = beats[index];
    item.gap = gap;
    item.index = index;
    send_queue.push_back(item);
  endtask

  //--------------------------------------------------------------------------
  // Vector output: ready pattern, scoreboard and checks

  logic [63:0] expected_queue [$];
  int vectors_received = 0;
  int vector_cycles [$];
  bit out_valid_sample = 0;
  logic [63:0] out_data_sample;
  int out_epoch = 0;
  int forbidden_frame = -1;
  int out_ready_percent = 100;
  int out_low_left = 0;

  always @(negedge core_clk) begin
    logic [63:0] expected;
    if (out_valid_sample && m_axis_tready && out_epoch == core_reset_epoch) begin
      if (expected_queue.size() == 0) begin
        fail($sformatf("vector %0d: none expected, got %016h", vectors_received, out_data_sample));
      end
      expected = expected_queue.pop_front();
      if (out_data_sample !== expected) begin
        fail($sformatf("vector %0d of case %s: expected %016h, got %016h", vectors_received, case_name, expected,
                       out_data_sample));
      end
      if (forbidden_frame >= 0 && int'(out_data_sample[63:46]) == forbidden_frame) begin
        fail($sformatf("vector %016h in frame %0d, the first frame after BIST", out_data_sample, forbidden_frame));
      end
      vectors_received++;
      vector_cycles.push_back(core_cycle);
      owed--;
    end

    // A vector on offer stays until it is taken
    if (out_valid_sample && !m_axis_tready && out_epoch == core_reset_epoch && core_rst_n === 1'b1) begin
      if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== out_data_sample) begin
        fail($sformatf("m_axis withdrew or changed vector %016h before it was taken", out_data_sample));
      end
    end

    // No more vectors outstanding than the output FIFO holds
    if (owed > FIFO_DEPTH) begin
      fail($sformatf("%0d vectors outstanding beyond those taken, the FIFO holds %0d", owed, FIFO_DEPTH));
    end
    if (owed > owed_peak) owed_peak = owed;

    out_valid_sample = (m_axis_tvalid === 1'b1);
    out_data_sample = m_axis_tdata;
    out_epoch = core_reset_epoch;

    if (out_low_left > 0) begin
      out_low_left--;
      m_axis_tready <= 1'b0;
    end else begin
      m_axis_tready <= (next_random() % 100) < out_ready_percent;
    end
  end

  task automatic expect_vectors(input int first, input int last);
    for (int index = first; index < last; index++) expected_queue.push_back(vectors[index]);
  endtask

  //--------------------------------------------------------------------------
  // Port checks that hold in every run

  bit checks_on = 0;
  bit sweep_watch = 0;
  int core_release_cycle = 0;
  int ready_floor = RESET_TO_READY;
  bit ready_before = 0;

  always @(negedge core_clk) begin
    if (checks_on) begin
      if (core_rst_n === 1'b1 && $isunknown({s_axis_tready, m_axis_tvalid})) begin
        fail("s_axis_tready or m_axis_tvalid is unknown");
      end
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) begin
        fail("m_axis_tdata is unknown on a valid vector");
      end

      // No transfer while the core is in reset
      if (core_rst_n === 1'b0 && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
        fail("s_axis_tready or m_axis_tvalid high during the core reset");
      end

      // The intake stays closed for the sweep after a core reset
      if (sweep_watch && s_axis_tready === 1'b1) begin
        sweep_watch = 0;
        if (core_cycle - core_release_cycle < ready_floor) begin
          fail($sformatf("s_axis_tready rose %0d cycles after the core reset, before the synchronizer and the %0d-cycle sweep",
                         core_cycle - core_release_cycle, SWEEP_CYCLES));
        end
      end
    end
  end

  always @(negedge apb_pclk) begin
    if (checks_on) begin
      if (apb_presetn === 1'b0 && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== '0)) begin
        fail("apb_pready, apb_pslverr or apb_prdata not 0 during the APB reset");
      end
      if (apb_presetn === 1'b1 && $isunknown(apb_pready)) begin
        fail("apb_pready is unknown");
      end
    end
  end

  // TDO changes only on a falling edge of TCK, or on a rising edge in scan_mode
  realtime tck_fall_time = 0;
  realtime tck_rise_time = 0;

  always @(negedge tap_tck) begin
    tck_fall_time = $realtime;
  end

  always @(posedge tap_tck) begin
    tck_rise_time = $realtime;
  end

  int tdo_changes = 0;
  int scan_tdo_changes = 0;

  always @(tap_tdo) begin
    if (checks_on && por_n === 1'b1) begin
      tdo_changes++;
      if (scan_mode === 1'b1) begin
        scan_tdo_changes++;
        if ($realtime - tck_rise_time > 0.001) begin
          fail($sformatf("tap_tdo changed to %b away from a rising edge of tap_tck in scan_mode", tap_tdo));
        end
      end else if ($realtime - tck_fall_time > 0.001) begin
        fail($sformatf("tap_tdo changed to %b away from a falling edge of tap_tck", tap_tdo));
      end
    end
  end

  // BIST window seen at the intake
  bit bist_watch = 0;
  bit bist_fell = 0;
  bit bist_rose = 0;
  int bist_fall_cycle = 0;
  int bist_rise_cycle = 0;
  realtime bist_fall_time = 0;
  realtime bist_rise_time = 0;
  int ready_falls = 0;

  always @(negedge core_clk) begin
    if (bist_watch) begin
      if (!bist_fell && ready_before && s_axis_tready === 1'b0) begin
        bist_fell = 1;
        bist_fall_cycle = core_cycle;
        bist_fall_time = core_edge_time;
      end else if (bist_fell && !bist_rose && s_axis_tready === 1'b1) begin
        bist_rose = 1;
        bist_rise_cycle = core_cycle;
        bist_rise_time = core_edge_time;
      end
    end
    if (ready_before && s_axis_tready === 1'b0) ready_falls++;
    ready_before = (s_axis_tready === 1'b1);
  end

  // TAP state as the bench drives it
  typedef enum logic [3:0] {
    TLR, RTI, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TLR;
  bit tap_known = 0;
  realtime por_release_time = 0;
  logic [3:0] tap_instruction = IR_BYPASS;
  realtime idle_entry_time = 0;
  int idle_entry_cycle = 0;

  //--------------------------------------------------------------------------
  // Resets, each asserted away from its clock edges

  task automatic core_reset_assert();
    @(negedge core_clk);
    #(1.9);
    core_rst_n = 1'b0;
    forget_traffic();
  endtask

  // Traffic that a core reset cuts off is lost
  task automatic forget_traffic();
    core_reset_epoch++;
    flush_driver();
    expected_queue.delete();
    owed = 0;
    forbidden_frame = -1;
    snapshot_stale = last_frame_read;
  endtask

  // scan_mode bypasses the synchronizer, so only the sweep keeps the intake closed
  task automatic watch_sweep();
    core_release_cycle = core_cycle;
    ready_floor = scan_mode ? SWEEP_CYCLES : RESET_TO_READY;
    sweep_watch = 1;
  endtask

  task automatic core_reset_release();
    @(negedge core_clk);
    #(2.3);
    core_rst_n = 1'b1;
    watch_sweep();
  endtask

  // A core reset pulse that starts and ends between two edges of core_clk
  task automatic core_reset_between_edges();
    @(negedge core_clk);
    #(1.9);
    core_rst_n = 1'b0;
    forget_traffic();
    #(1.5);
    core_rst_n = 1'b1;
    watch_sweep();
  endtask

  task automatic wait_intake_open();
    int cycles;
    cycles = 0;
    while (s_axis_tready !== 1'b1) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > 4 * SWEEP_CYCLES + 100) fail("s_axis_tready did not rise after the reset");
    end
  endtask

  task automatic core_reset_pulse(input int cycles);
    core_reset_assert();
    repeat (cycles) @(negedge core_clk);
    core_reset_release();
  endtask

  task automatic apb_reset_assert();
    @(negedge apb_pclk);
    #(3.1);
    apb_presetn = 1'b0;
    forget_registers();
  endtask

  task automatic forget_registers();
    programmed_limit_x = LIMIT_X_DEFAULT;
    programmed_limit_y = LIMIT_Y_DEFAULT;
    programmed_agree = AGREE_DEFAULT;
    last_frame_read = 0;
  endtask

  task automatic apb_reset_release();
    @(negedge apb_pclk);
    #(3.3);
    apb_presetn = 1'b1;
  endtask

  // The TAP stays in Test-Logic-Reset through the first two TCK edges after por_n
  task automatic por_assert();
    @(negedge tap_tck);
    #(7.0);
    por_n = 1'b0;
    tap_known = 0;
  endtask

  task automatic por_release();
    @(negedge tap_tck);
    #(7.0);
    por_n = 1'b1;
    tap_known = 1;
    tap_state = TLR;
    tap_instruction = IR_BYPASS;
    por_release_time = $realtime;
  endtask

  // TMS low, high, low from the first edges after por_n. A TAP that left
  // Test-Logic-Reset before the third edge ends up in Capture-DR instead of
  // Run-Test/Idle, and the scan that follows goes wrong.
  task automatic release_steps();
    tap_steps(1'b0, 1);
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 1);
    if (tap_state != RTI) fail("bench: TAP model not in Run-Test/Idle after por_n");
  endtask

  task automatic restart_core();
    core_reset_pulse(20);
    wait_intake_open();
    wait_core_ready();
  endtask

  // Every reset at once, then the sweep
  task automatic start_up();
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    por_n = 1'b0;
    tap_tms = 1'b1;
    #(97.3);
    por_n = 1'b1;
    tap_state = TLR;
    tap_known = 1;
    por_release_time = $realtime;
    #(13.1);
    apb_presetn = 1'b1;
    #(21.7);
    core_rst_n = 1'b1;
    watch_sweep();
    checks_on = 1;
    wait_intake_open();
    wait_core_ready();
  endtask

  //--------------------------------------------------------------------------
  // APB master, on falling edges of apb_pclk

  // One process makes every access, so each task that asks for one stays small
  bit apb_busy = 0;
  bit apb_go = 0;
  bit apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [31:0] apb_response_data;
  logic apb_response_error;

  initial begin
    forever begin
      @(negedge apb_pclk);
      if (apb_go) begin
        if (apb_presetn === 1'b1 && apb_pready !== 1'b0) fail("apb_pready high with no access");
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = apb_request_write;
        apb_paddr = apb_request_address;
        apb_pwdata = apb_request_write ? apb_request_data : next_random();
        @(negedge apb_pclk);
        apb_penable = 1'b1;
        while (apb_pready !== 1'b1) @(negedge apb_pclk);
        apb_response_data = apb_prdata;
        apb_response_error = apb_pslverr;
        @(negedge apb_pclk);
        if (apb_pready !== 1'b0) fail($sformatf("apb_pready still high after the access to %03h ended", apb_request_address));
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'(next_random());
        apb_paddr = 12'(next_random());
        apb_go = 0;
      end
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    while (apb_busy) @(negedge apb_pclk);
    apb_busy = 1;
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_go = 1;
    wait (!apb_go);
    read_data = apb_response_data;
    error = apb_response_error;
    apb_busy = 0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, '0, data, error);
    if (error !== 1'b0) fail($sformatf("PSLVERR on a read of %03h", address));
    if ($isunknown(data)) fail($sformatf("unknown read data from %03h", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    apb_access(1'b1, address, data, ignored, error);
    if (error !== 1'b0) fail($sformatf("PSLVERR on a write of %08h to %03h", data, address));
    case (address[11:2])
      LIMIT_X_ADDR[11:2]: programmed_limit_x = data[10:0];
      LIMIT_Y_ADDR[11:2]: programmed_limit_y = data[10:0];
      AGREE_ADDR[11:2]: programmed_agree = data[10:0];
      default: ;
    endcase
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) fail($sformatf("register %03h: expected %08h, got %08h", address, expected, data));
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address);
    logic [31:0] data;
    logic error;
    apb_access(write, address, next_random(), data, error);
    if (error !== 1'b1) fail($sformatf("no PSLVERR on a %s of %03h", write ? "write" : "read", address));
    if (data !== '0) fail($sformatf("read data %08h with PSLVERR at %03h", data, address));
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      apb_read(STATUS_ADDR, status);
      if (status[0] && !status[1]) break;
      polls++;
      if (polls > 2000) fail($sformatf("STATUS stayed at %08h", status));
    end
  endtask

  //--------------------------------------------------------------------------
  // Configuration, sent ahead of the frame that uses it

  task automatic wait_config_sent();
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      apb_read(STATUS_ADDR, status);
      if (!status[1]) break;
      polls++;
      if (polls > 200) fail("STATUS.cfg_busy stayed high");
    end
  endtask

  // The upper bits of each write are random and must be dropped. With the
  // decoy set, a wrong value goes first and the right one right behind it,
  // so the second send must carry the last values written.
  task automatic program_config(input logic [10:0] limit_x, input logic [10:0] limit_y, input logic [10:0] agree);
    bit change_x;
    bit change_y;
    bit change_agree;
    change_x = (limit_x != programmed_limit_x);
    change_y = (limit_y != programmed_limit_y);
    change_agree = (agree != programmed_agree);
    if (config_decoy) begin
      if (change_x) apb_write(LIMIT_X_ADDR, {21'(next_random()), ~limit_x});
      if (change_y) apb_write(LIMIT_Y_ADDR, {21'(next_random()), ~limit_y});
      if (change_agree) apb_write(AGREE_ADDR, {21'(next_random()), ~agree});
    end
    if (change_x) apb_write(LIMIT_X_ADDR, {21'(next_random()), limit_x});
    if (change_y) apb_write(LIMIT_Y_ADDR, {21'(next_random()), limit_y});
    if (change_agree) apb_write(AGREE_ADDR, {21'(next_random()), agree});
    wait_config_sent();
  endtask

  task automatic wait_beat_accepted(input int index);
    while (accepted_beat_index < index) @(negedge core_clk);
  endtask

  // A new setting may go out only once the previous frame start has taken
  // the last one. One process does this work for every caller.
  bit config_go = 0;
  int config_frame;

  initial begin
    int frame;
    forever begin
      wait (config_go);
      frame = config_frame;
      if (frame >= 2) begin
        wait_beat_accepted(frame_start_beat[frame - 1]);
        repeat (12) @(negedge core_clk);
      end
      if (apb_reset_before[frame]) begin
        apb_reset_before[frame] = 0;
        apb_reset_in_traffic();
      end
      program_config(configs[3 * frame][10:0], configs[3 * frame + 1][10:0], configs[3 * frame + 2][10:0]);
      config_go = 0;
    end
  end

  task automatic prepare_frame(input int frame);
    if (configs[3 * frame][10:0] == programmed_limit_x && configs[3 * frame + 1][10:0] == programmed_limit_y
        && configs[3 * frame + 2][10:0] == programmed_agree && !apb_reset_before[frame]) begin
      return;
    end
    config_frame = frame;
    config_go = 1;
    wait (!config_go);
  endtask

  // APB reset in mid-traffic, with one access caught by it. The access waits
  // for the reset to end and then reads the reset value.
  task automatic apb_reset_in_traffic();
    logic [31:0] data;
    bit polling;
    polling = poller_on;
    poller_stop();
    fork
      apb_read(LIMIT_X_ADDR, data);
      begin
        apb_reset_assert();
        repeat (5) @(negedge apb_pclk);
        apb_reset_release();
      end
    join
    if (data !== {21'h0, LIMIT_X_DEFAULT}) fail($sformatf("read across the APB reset gave %08h", data));
    poller_on = polling;
  endtask

  //--------------------------------------------------------------------------
  // Counter snapshots, read while traffic runs

  task automatic check_snapshot(output int frame);
    logic [31:0] data;
    logic [31:0] values [6];
    int line;
    apb_read(FRAME_ADDR, data);
    frame = data;
    if (data[31:18] != 0) fail($sformatf("FRAME reads %08h", data));
    for (int index = 0; index < 6; index++) begin
      apb_read(SIGNATURES_ADDR + 12'(4 * index), values[index]);
      if (values[index][31:24] != 0) fail($sformatf("counter %0d reads %08h", index, values[index]));
    end
    last_frame_read = frame;
    if (frame == snapshot_stale) return;
    snapshot_stale = -1;
    line = frame;
    if (line <= 0 || line >= counter_total) return;
    if (counters[7 * line] != line) fail($sformatf("case %s: counter line %0d is for frame %0d", case_name, line, counters[7 * line]));
    for (int index = 0; index < 6; index++) begin
      if (values[index] != counters[7 * line + 1 + index]) begin
        fail($sformatf("frame %0d counter %0d: expected %06h, got %06h", frame, index, counters[7 * line + 1 + index],
                       values[index]));
      end
    end
    snapshots_checked++;
    snapshot_compared[line] = 1'b1;
  endtask

  initial begin
    int frame;
    forever begin
      @(negedge apb_pclk);
      if (poller_on && apb_presetn === 1'b1) begin
        poller_active = 1;
        check_snapshot(frame);
        poller_active = 0;
        repeat (30) @(negedge apb_pclk);
      end
    end
  end

  task automatic poller_stop();
    poller_on = 0;
    while (poller_active) @(negedge apb_pclk);
  endtask

  //--------------------------------------------------------------------------
  // Traffic

  // The limits of the next frame go out right after this frame's start, and
  // the rest of this frame waits for them, so its beats run with a new value
  // pending. Where an APB reset is planned, traffic runs on through it instead.
  task automatic send_case(input int first, input int last, input int gap_max);
    int frame;
    for (int index = first; index < last; index++) begin
      frame = frame_of_beat[index];
      if (beats[index][46]) prepare_frame(frame);
      if (index == first && frame == 0 && frame_total > 1 && !apb_reset_before[1]) prepare_frame(1);
      queue_beat(index, gap_max == 0 ? 0 : int'(next_random() % (gap_max + 1)));
      if (beats[index][46] && frame + 1 < frame_total && !apb_reset_before[frame + 1]) prepare_frame(frame + 1);
    end
  endtask

  // All beats taken, then every expected vector out
  task automatic drain();
    int quiet;
    int seen;
    quiet = 0;
    seen = accepted_total;
    while (send_queue.size() > 0 || offer_loaded) begin
      @(negedge core_clk);
      if (accepted_total != seen) begin
        seen = accepted_total;
        quiet = 0;
      end else begin
        quiet++;
        if (quiet > 10000) fail($sformatf("s_axis_tready stayed low for %0d cycles with beat %0d waiting", quiet, offer_item.index));
      end
    end
    quiet = 0;
    seen = vectors_received;
    while (expected_queue.size() > 0) begin
      @(negedge core_clk);
      if (vectors_received != seen) begin
        seen = vectors_received;
        quiet = 0;
      end else begin
        quiet++;
        if (quiet > 2000) begin
          fail($sformatf("%0d vectors of case %s never came out, the next expected is %016h", expected_queue.size(),
                         case_name, expected_queue[0]));
        end
      end
    end
    repeat (40) @(negedge core_clk);
  endtask

  task automatic run_case(input int gap_max);
    expect_vectors(0, vector_total);
    send_case(0, beat_total, gap_max);
    drain();
  endtask

  // Frame 0 has the number that FRAME holds from reset, so its snapshot is read right after the
  // first frame start, before any later one
  task automatic check_frame_zero();
    logic [31:0] data;
    logic [31:0] value;
    repeat (60) @(negedge apb_pclk);
    apb_read(FRAME_ADDR, data);
    if (data !== 32'h0) fail($sformatf("FRAME reads %08h after the first frame start", data));
    if (counters[0] != 0) fail($sformatf("case %s: the first counter line is for frame %0d", case_name, counters[0]));
    for (int index = 0; index < 6; index++) begin
      apb_read(SIGNATURES_ADDR + 12'(4 * index), value);
      if (value !== {8'h0, counters[1 + index][23:0]}) begin
        fail($sformatf("frame 0 counter %0d: expected %06h, got %08h", index, counters[1 + index], value));
      end
    end
    snapshots_checked++;
    snapshot_compared[0] = 1'b1;
  endtask

  // Frames of more than about 30 cycles are never skipped, so after long
  // frames the last snapshot is that of the last closed frame
  task automatic check_last_snapshot(input bit long_frames);
    int frame;
    repeat (60) @(negedge apb_pclk);
    check_snapshot(frame);
    if (long_frames && frame != frame_total - 2) begin
      fail($sformatf("FRAME reads %0d after traffic, expected %0d", frame, frame_total - 2));
    end
    if (snapshots_checked == 0) fail("no counter snapshot was compared");
  endtask

  task automatic check_snapshots_compared(input int first);
    for (int frame = first; frame < frame_total - 1; frame++) begin
      if (!snapshot_compared[frame]) fail($sformatf("case %s: the counters of frame %0d were never compared", case_name, frame));
    end
  endtask

  //--------------------------------------------------------------------------
  // TAP master: TMS and TDI change on falling edges, TDO is read on rising edges

  function automatic tap_state_t tap_next(input tap_state_t state, input bit tms);
    case (state)
      TLR: return tms ? TLR : RTI;
      RTI: return tms ? SELECT_DR : RTI;
      SELECT_DR: return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return tms ? SELECT_DR : RTI;
      SELECT_IR: return tms ? TLR : CAPTURE_IR;
      CAPTURE_IR: return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return tms ? UPDATE_IR : SHIFT_IR;
      default: return tms ? SELECT_DR : RTI;
    endcase
  endfunction

  // One step of TCK
  task automatic tap_edge(input bit tms, input bit tdi, output bit tdo);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    // In scan_mode TDO leaves a rising-edge flop, so we read it once it has settled
    if (scan_mode) #(TCK_PERIOD / 4.0);
    tdo = tap_tdo;
    if (por_n === 1'b1 && checks_on) begin
      if ($isunknown(tap_tdo)) fail("tap_tdo is unknown");
      if (tap_known && tap_state != SHIFT_DR && tap_state != SHIFT_IR && tap_tdo !== 1'b0) begin
        fail($sformatf("tap_tdo is %b outside Shift-IR and Shift-DR (state %s)", tap_tdo, tap_state.name()));
      end
    end else if (por_n === 1'b0 && tap_tdo !== 1'b0) begin
      fail("tap_tdo high while por_n is asserted");
    end
    if (tap_known) begin
      if (tap_state == UPDATE_IR && !tms) begin
        idle_entry_time = $realtime;
        idle_entry_cycle = core_cycle;
      end
      if ($realtime - por_release_time < 2 * TCK_PERIOD) begin
        tap_state = TLR;
      end else begin
        tap_state = tap_next(tap_state, tms);
      end
      if (tap_state == TLR) tap_instruction = IR_BYPASS;
    end
  endtask

  // One process drives TCK steps and whole scans, so the tasks that ask for
  // them stay small. A scan starts and ends in Run-Test/Idle.
  typedef enum logic [1:0] {TAP_STEPS, TAP_IR, TAP_DR} tap_job_t;

  bit tap_go = 0;
  tap_job_t tap_job;
  bit tap_job_tms;
  int tap_job_length;
  logic [63:0] tap_job_in;
  logic [63:0] tap_job_out;

  initial begin
    bit tdo;
    forever begin
      wait (tap_go);
      case (tap_job)
        TAP_STEPS: begin
          repeat (tap_job_length) tap_edge(tap_job_tms, 1'(next_random()), tdo);
        end
        default: begin
          if (tap_state != RTI) fail($sformatf("bench: scan from %s", tap_state.name()));
          tap_edge(1'b1, 1'(next_random()), tdo);
          if (tap_job == TAP_IR) tap_edge(1'b1, 1'(next_random()), tdo);
          tap_edge(1'b0, 1'(next_random()), tdo);
          tap_edge(1'b0, 1'(next_random()), tdo);
          tap_job_out = '0;
          for (int index = 0; index < tap_job_length; index++) begin
            tap_edge(index == tap_job_length - 1, tap_job_in[index], tdo);
            tap_job_out[index] = tdo;
          end
          tap_edge(1'b1, 1'(next_random()), tdo);
          if (tap_job == TAP_IR) tap_instruction = tap_job_in[3:0];
          tap_edge(1'b0, 1'(next_random()), tdo);
        end
      endcase
      tap_go = 0;
    end
  end

  task automatic tap_run(input tap_job_t job, input bit tms, input int length, input logic [63:0] data_in,
                         output logic [63:0] data_out);
    tap_job = job;
    tap_job_tms = tms;
    tap_job_length = length;
    tap_job_in = data_in;
    tap_go = 1;
    wait (!tap_go);
    data_out = tap_job_out;
  endtask

  task automatic tap_steps(input bit tms, input int count);
    logic [63:0] ignored;
    tap_run(TAP_STEPS, tms, count, '0, ignored);
  endtask

  // scan_mode moves the TDO clock mux from inverted to true TCK. We switch it while TCK is at the
  // level that turns the switch into a falling edge of the TDO clock, so the flop sees no extra edge.
  task automatic set_scan_mode(input bit value);
    if (value) @(negedge tap_tck);
    else @(posedge tap_tck);
    #(TCK_PERIOD / 4.0);
    scan_mode = value;
  endtask

  // Five TMS-high edges reach Test-Logic-Reset from any state
  task automatic tap_reset();
    tap_steps(1'b1, 5);
    if (tap_known && tap_state != TLR) fail("bench: TAP model not in Test-Logic-Reset");
    tap_steps(1'b0, 1);
  endtask

  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [63:0] data_out;
    tap_run(TAP_IR, 1'b0, 4, {60'h0, code}, data_out);
    captured = data_out[3:0];
  endtask

  task automatic tap_load(input logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    if (captured !== 4'b0001) fail($sformatf("IR captured %b, expected 0001", captured));
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_run(TAP_DR, 1'b0, length, data_in, data_out);
  endtask

  task automatic read_bist_status(output logic [13:0] status);
    logic [63:0] captured;
    if (tap_instruction != IR_BIST_STATUS) tap_load(IR_BIST_STATUS);
    tap_dr(14, {next_random(), next_random()}, captured);
    status = captured[13:0];
    if ($isunknown(status)) fail("BIST_STATUS has unknown bits");
  endtask

  // A data register of one bit: zero captured, then TDI delayed by one TCK
  task automatic check_bypass(input string where);
    logic [63:0] data_in;
    logic [63:0] data_out;
    data_in = {next_random(), next_random()};
    tap_dr(12, data_in, data_out);
    if (data_out[11:0] !== {data_in[10:0], 1'b0}) begin
      fail($sformatf("%s: bypass shifted %03h out of %03h, expected %03h", where, data_out[11:0], data_in[11:0],
                     {data_in[10:0], 1'b0}));
    end
  endtask

  // BIST_STATUS is 14 bits long: TDI comes out after 14 shifts
  task automatic check_status_length(input string where, output logic [13:0] status);
    logic [63:0] data_in;
    logic [63:0] data_out;
    data_in = {next_random(), next_random()};
    tap_dr(22, data_in, data_out);
    status = data_out[13:0];
    if (data_out[21:14] !== data_in[7:0]) begin
      fail($sformatf("%s: BIST_STATUS is not 14 bits long (TDI %02h came out as %02h)", where, data_in[7:0],
                     data_out[21:14]));
    end
  endtask

  //--------------------------------------------------------------------------
  // BIST through the TAP

  // Starts a BIST and polls it to the end. With disturb set, Test-Logic-Reset
  // and a second start hit the running BIST, and neither may change it.
  task automatic run_bist(input logic [11:0] expected_fail, input bit disturb, output int cycles);
    logic [13:0] status;
    int polls;
    realtime requested;

    bist_fell = 0;
    bist_rose = 0;
    bist_watch = 1;
    if (s_axis_tready !== 1'b1) fail("bench: BIST started with the intake closed");
    tap_load(IR_BIST_START);
    requested = idle_entry_time;

    // Running, with the intake closed and the core not ready
    polls = 0;
    do begin
      read_bist_status(status);
      polls++;
      if (polls > 20) fail($sformatf("BIST_STATUS shows no running BIST (%b)", status));
    end while (!status[1]);
    if (status[0]) fail("BIST_STATUS shows done while running");
    apb_expect(STATUS_ADDR, 32'h0);
    if (!bist_fell) fail("s_axis_tready stayed high with a BIST running");

    if (disturb) begin
      tap_reset();
      tap_load(IR_BIST_START);
    end

    polls = 0;
    do begin
      read_bist_status(status);
      polls++;
      if (polls > 800) fail($sformatf("BIST not done after %0d polls (%b)", polls, status));
    end while (!status[0]);
    bist_watch = 0;
    if (!bist_rose) fail("BIST done but s_axis_tready still low");
    cycles = bist_rise_cycle - bist_fall_cycle;
    if (bist_fall_time < requested) fail("s_axis_tready fell before the BIST request");
    if (status !== {expected_fail, 2'b01}) begin
      fail($sformatf("BIST_STATUS %b, expected fail %b, running 0, done 1", status, expected_fail));
    end

    // One run only, and the core ready again
    for (int index = 0; index < 3; index++) begin
      read_bist_status(status);
      if (status !== {expected_fail, 2'b01}) fail($sformatf("BIST_STATUS changed to %b after the run", status));
    end
    if (s_axis_tready !== 1'b1) fail("s_axis_tready fell again after the BIST");
    wait_core_ready();
    $display("note: BIST took %0d core cycles, intake closed from %0.1f to %0.1f ns", cycles, bist_fall_time,
             bist_rise_time);
    $display("note: BIST_STATUS %b: done %b, running %b, fail bits of macros 11 to 0 %b", status, status[0],
             status[1], status[13:2]);
    for (int macro = 0; macro < 12; macro++) begin
      $display("note: macro %0d %s", macro, status[2 + macro] ? "fail" : "pass");
    end
  endtask

  //--------------------------------------------------------------------------
  // Runs

  // Full rate, then a few isolated beats for the latency
  task automatic run_workload();
    localparam int TAIL = 24;
    localparam int TAIL_GAP = 30;
    int full;
    int cycles;
    int rate;
    int latency;
    int measured;
    int count;
    int vector;

    start_up();
    load_case("workload");
    if (beat_total <= TAIL) fail("workload case too short");
    poller_on = 1;
    full = beat_total - TAIL;
    expect_vectors(0, vector_total);
    first_offer_seen = 0;
    longest_wait = 0;
    send_case(0, full, 0);
    wait_beat_accepted(full - 1);
    cycles = accept_cycle_of_beat[full - 1] - first_offer_cycle + 1;
    rate = (full * 1000) / cycles;
    if (longest_wait > 6) fail($sformatf("a beat waited %0d cycles at full rate, the frame-start hold allows 6", longest_wait));

    for (int index = full; index < beat_total; index++) begin
      if (beats[index][46]) prepare_frame(frame_of_beat[index]);
      queue_beat(index, TAIL_GAP);
    end
    drain();

    // Each isolated beat has the pipeline to itself
    latency = 0;
    measured = 0;
    for (int index = full; index < beat_total; index++) begin
      count = 0;
      foreach (vector_cycles[position]) begin
        if (vector_cycles[position] > accept_cycle_of_beat[index] && vector_cycles[position] <= accept_cycle_of_beat[index] + TAIL_GAP) begin
          count++;
          vector = vector_cycles[position];
        end
      end
      if (accept_cycle_of_beat[index] != offer_cycle_of_beat[index]) fail($sformatf("isolated beat %0d had to wait", index));
      if (count == 1) begin
        measured++;
        if (vector - accept_cycle_of_beat[index] - 1 != 7) begin
          fail($sformatf("isolated beat %0d gave its vector after %0d cycles, expected 7", index,
                         vector - accept_cycle_of_beat[index] - 1));
        end
        if (vector - accept_cycle_of_beat[index] - 1 > latency) latency = vector - accept_cycle_of_beat[index] - 1;
      end
    end
    if (measured == 0) fail("no isolated beat gave a vector, so the latency is not measured");
    if (rate < 997) fail($sformatf("%0d signatures per 1,000 cycles at full rate, expected at least 997", rate));

    check_last_snapshot(1'b1);
    poller_stop();
    $display("note: %0d beats at full rate in %0d cycles, latency from %0d isolated beats, %0d snapshots compared", full,
             cycles, measured, snapshots_checked);
    $display("FIGURE signatures_per_kcycle %0d", rate);
    $display("FIGURE latency_cycles %0d", latency);
  endtask

  // BIST on an idle core for the figures, then the case with its own BIST
  task automatic run_bist_test();
    int cycles;
    int points;
    int point;
    int made;
    int expected;

    start_up();
    tap_reset();
    // Counted from s_axis_tready falling at the request to its rise after the sweep
    run_bist(12'h000, 1'b0, cycles);
    if (cycles > BIST_LIMIT_CYCLES) fail($sformatf("BIST took %0d cycles", cycles));
    $display("FIGURE bist_cycles %0d", cycles);
    $display("FIGURE bist_start_ns %0d", int'(bist_fall_time));
    $display("FIGURE bist_end_ns %0d", int'(bist_rise_time));

    load_case("bist");
    load_bist_points(points);
    poller_on = 1;
    point = 0;
    made = 0;
    for (int index = 0; index < points; index++) begin
      expected = made;
      for (int beat = point; beat < bist_points[index]; beat++) expected += makes_vector[beat];
      expect_vectors(made, expected);
      made = expected;
      send_case(point, bist_points[index], 0);
      drain();
      run_bist(12'h000, 1'b1, cycles);
      point = bist_points[index];
      forbidden_frame = frame_of_beat[point];
    end
    expect_vectors(made, vector_total);
    send_case(point, beat_total, 0);
    drain();
    check_last_snapshot(1'b0);
    poller_stop();
  endtask

  // A BIST after half of a frame, which then goes on without a frame start, and the same traffic
  // with a core reset in place of the BIST
  task automatic run_resume();
    int cycles;
    int points;
    int split;
    int made;

    start_up();
    tap_reset();
    load_case("resume");
    load_bist_points(points);
    if (points != 1) fail("case resume needs one BIST");
    split = bist_points[0];
    made = 0;
    for (int beat = 0; beat < split; beat++) made += makes_vector[beat];
    poller_on = 1;
    expect_vectors(0, made);
    send_case(0, split, 0);
    drain();
    run_bist(12'h000, 1'b0, cycles);
    forbidden_frame = frame_of_beat[split];
    expect_vectors(made, vector_total);
    send_case(split, beat_total, 0);
    drain();
    check_last_snapshot(1'b1);
    check_snapshots_compared(1);

    restart_core();
    load_case("resume");
    expect_vectors(0, made);
    send_case(0, split, 0);
    drain();
    core_reset_assert();

    // Frame 0 is the rest of the cut frame, read as soon as the next frame start has closed it
    load_case("resume_reset");
    split = frame_start_beat[1] + 1;
    made = 0;
    for (int beat = 0; beat < split; beat++) made += makes_vector[beat];
    expect_vectors(0, made);
    send_case(0, split, 0);
    repeat (20) @(negedge core_clk);
    core_reset_release();
    drain();
    check_frame_zero();
    expect_vectors(made, vector_total);
    send_case(split, beat_total, 0);
    drain();
    check_last_snapshot(1'b1);
    check_snapshots_compared(0);
    poller_stop();
  endtask

  function automatic bit name_holds(input string name, input string part);
    for (int start = 0; start + part.len() <= name.len(); start++) begin
      if (name.substr(start, start + part.len() - 1) == part) return 1;
    end
    return 0;
  endfunction

  // Fail bit of the macro that the fault model was told to break
  task automatic faulty_macro(output int macro);
    string name;
    macro = -1;
    if (!$value$plusargs("sram_fault=%s", name)) fail("bist_fault needs +sram_fault=INSTANCE");
    if (name_holds(name, "u_grid_sram0")) macro = 2 * WAYS;
    if (name_holds(name, "u_grid_sram1")) macro = 2 * WAYS + 1;
    for (int way = 0; way < WAYS; way++) begin
      if (name_holds(name, $sformatf("g_way[%0d].u_way.u_sram_a", way))) macro = way;
      if (name_holds(name, $sformatf("g_way[%0d].u_way.u_sram_b", way))) macro = WAYS + way;
    end
    if (macro < 0) fail($sformatf("bench: no macro number for the fault in %s", name));
  endtask

  task automatic run_bist_fault();
    int cycles;
    int macro;
    faulty_macro(macro);
    start_up();
    tap_reset();
    run_bist(12'(1) << macro, 1'b0, cycles);
  endtask

  // Random output stalls, and 100 cycles with m_axis_tready low under full
  // input, once just before a frame start and once across one
  task automatic run_backpressure();
    start_up();
    load_case("workload");
    if (frame_total < 5) fail("workload case has fewer than four frames");
    poller_on = 1;
    out_ready_percent = 60;
    fork
      run_case(0);
      begin
        wait_beat_accepted(frame_start_beat[3] - 24);
        out_low_left = 100;
        wait_beat_accepted(frame_start_beat[4] - 3);
        out_low_left = 100;
      end
    join
    out_ready_percent = 100;
    check_last_snapshot(1'b1);
    poller_stop();
    $display("note: at most %0d vectors were outstanding", owed_peak);
    if (owed_peak < FIFO_DEPTH - 4) fail($sformatf("the output FIFO never came near full (%0d vectors)", owed_peak));
  endtask

  // Waits until the intake has refused a waiting beat for a while
  task automatic wait_intake_stalled(input int cycles);
    int quiet;
    int seen;
    quiet = 0;
    seen = accepted_total;
    while (quiet < cycles) begin
      @(negedge core_clk);
      if (!offer_loaded && send_queue.size() == 0) fail("all beats were taken, so the intake never stalled");
      if (accepted_total != seen || !offer_live) begin
        seen = accepted_total;
        quiet = 0;
      end else begin
        quiet++;
      end
    end
  endtask

  // Short frames and back-to-back frame starts: at full rate, with the output
  // stalled until the intake stops, and with random gaps and stalls
  task automatic run_frames();
    start_up();
    load_case("frames");
    poller_on = 1;
    run_case(0);

    restart_core();
    out_low_left = 1 << 30;
    expect_vectors(0, vector_total);
    send_case(0, beat_total, 0);
    wait_intake_stalled(40);
    out_low_left = 0;
    drain();

    restart_core();
    out_ready_percent = 50;
    run_case(3);
    out_ready_percent = 100;
    check_last_snapshot(1'b0);
    poller_stop();
  endtask

  task automatic run_hazards();
    start_up();
    load_case("hazards");
    poller_on = 1;
    run_case(0);

    restart_core();
    out_ready_percent = 70;
    run_case(2);
    out_ready_percent = 100;
    check_last_snapshot(1'b0);
    poller_stop();
  endtask

  // Limits written during the frame before the one that uses them, then
  // again with a wrong value written just ahead of each right one
  task automatic run_config();
    logic [31:0] data;

    start_up();
    load_case("config");
    poller_on = 1;
    run_case(0);

    restart_core();
    config_decoy = 1;
    run_case(0);
    config_decoy = 0;
    check_last_snapshot(1'b0);

    // Limits programmed before a core reset hold from the first frame after it, for a reset of one
    // cycle and for one between two edges. The beats wait at the intake and go in as soon as ready
    // rises.
    load_case("reconfig");
    if (configs[0][10:0] == LIMIT_X_DEFAULT && configs[1][10:0] == LIMIT_Y_DEFAULT && configs[2][10:0] == AGREE_DEFAULT) begin
      fail("case reconfig runs on the default limits");
    end
    program_config(configs[0][10:0], configs[1][10:0], configs[2][10:0]);
    for (int variant = 0; variant < 2; variant++) begin
      apb_expect(STATUS_ADDR, 32'h1);
      if (variant == 0) begin
        core_reset_assert();
        core_reset_release();
      end else begin
        core_reset_between_edges();
      end
      expect_vectors(0, vector_total);
      send_case(0, beat_total, 0);
      repeat (3) @(negedge apb_pclk);
      apb_read(STATUS_ADDR, data);
      if (data[0] !== 1'b0) fail($sformatf("STATUS reads %08h after the core reset, core_ready did not fall", data));
      wait_core_ready();
      drain();
      check_last_snapshot(1'b0);
    end
    poller_stop();
  endtask

  task automatic run_apb();
    logic [31:0] data;
    logic [31:0] frozen [6];
    int first;
    int second;
    int split;

    start_up();

    // Reset values, with the core ready
    apb_expect(STATUS_ADDR, 32'h1);
    apb_expect(LIMIT_X_ADDR, 32'h20);
    apb_expect(LIMIT_Y_ADDR, 32'h20);
    apb_expect(AGREE_ADDR, 32'h8);
    apb_expect(FRAME_ADDR, 32'h0);
    for (int index = 0; index < 6; index++) apb_expect(SIGNATURES_ADDR + 12'(4 * index), 32'h0);

    // STATUS reads 0 while the core is in reset
    core_reset_assert();
    repeat (20) @(negedge core_clk);
    apb_expect(STATUS_ADDR, 32'h0);
    core_reset_release();
    wait_intake_open();
    wait_core_ready();

    // Read and write, only bits 10:0 kept, paddr[1:0] ignored
    apb_write(LIMIT_X_ADDR, 32'hFFFF_FFFF);
    apb_expect(LIMIT_X_ADDR, 32'h7FF);
    apb_write(LIMIT_Y_ADDR | 12'h3, 32'h1234_5555);
    apb_expect(LIMIT_Y_ADDR, 32'h555);
    apb_write(AGREE_ADDR | 12'h2, 32'h0000_02AA);
    apb_expect(AGREE_ADDR | 12'h1, 32'h2AA);
    apb_expect(LIMIT_X_ADDR, 32'h7FF);
    wait_config_sent();

    // Unmapped addresses and read-only registers
    apb_expect_error(1'b0, 12'h02C);
    apb_expect_error(1'b0, 12'h030);
    apb_expect_error(1'b0, 12'h404);
    apb_expect_error(1'b0, 12'hFFC);
    apb_expect_error(1'b1, 12'h02C);
    apb_expect_error(1'b1, 12'h404);
    apb_expect_error(1'b1, 12'h804);
    apb_expect_error(1'b1, STATUS_ADDR);
    apb_expect_error(1'b1, FRAME_ADDR);
    for (int index = 0; index < 6; index++) apb_expect_error(1'b1, SIGNATURES_ADDR + 12'(4 * index));
    apb_expect(LIMIT_X_ADDR, 32'h7FF);
    apb_expect(LIMIT_Y_ADDR, 32'h555);
    apb_expect(AGREE_ADDR, 32'h2AA);
    apb_expect(STATUS_ADDR, 32'h1);
    apb_expect(FRAME_ADDR, 32'h0);
    program_config(LIMIT_X_DEFAULT, LIMIT_Y_DEFAULT, AGREE_DEFAULT);

    // Snapshots of short frames: FRAME freezes the counters until its next read
    load_case("frames");
    split = frame_start_beat[frame_total / 2];
    expect_vectors(0, vector_total);
    send_case(0, split, 0);
    while (send_queue.size() > 0 || offer_loaded) @(negedge core_clk);
    repeat (30) @(negedge apb_pclk);
    check_snapshot(first);
    if (first == 0) fail("no snapshot arrived from the first half of the frames case");
    for (int index = 0; index < 6; index++) frozen[index] = counters[7 * first + 1 + index];
    send_case(split, beat_total, 0);
    drain();
    repeat (30) @(negedge apb_pclk);
    for (int index = 0; index < 6; index++) apb_expect(SIGNATURES_ADDR + 12'(4 * index), {8'h0, frozen[index][23:0]});
    check_snapshot(second);
    if (second <= first) fail($sformatf("FRAME still reads %0d after more frames", second));
    if (snapshots_checked < 2) fail("the frozen counters were not compared twice");

    // An access caught by the APB reset waits and completes on the defaults
    fork
      apb_read(LIMIT_X_ADDR, data);
      begin
        apb_reset_assert();
        repeat (6) @(negedge apb_pclk);
        apb_reset_release();
      end
    join
    if (data !== 32'h20) fail($sformatf("read across the APB reset gave %08h", data));

    // A write caught by the reset takes effect after it
    apb_write(LIMIT_Y_ADDR, 32'h0CD);
    fork
      apb_write(AGREE_ADDR, 32'h0B7);
      begin
        apb_reset_assert();
        repeat (6) @(negedge apb_pclk);
        apb_reset_release();
      end
    join
    apb_expect(AGREE_ADDR, 32'h0B7);
    apb_expect(LIMIT_Y_ADDR, 32'h20);

    // A write in the first cycle after the reset ends
    apb_reset_assert();
    repeat (4) @(negedge apb_pclk);
    apb_reset_release();
    apb_write(LIMIT_X_ADDR, 32'h0EE);
    apb_expect(LIMIT_X_ADDR, 32'h0EE);
    apb_expect(LIMIT_Y_ADDR, 32'h20);
    apb_expect(AGREE_ADDR, 32'h8);
    apb_expect(FRAME_ADDR, 32'h0);
    for (int index = 0; index < 6; index++) apb_expect(SIGNATURES_ADDR + 12'(4 * index), 32'h0);
    wait_core_ready();

    // APB reset in the core cycle that loads a send. The request rises at the second APB edge of
    // the write, and the core loads at its third edge after that.
    wait_config_sent();
    repeat (8) @(negedge apb_pclk);
    fork
      apb_write(LIMIT_Y_ADDR, 32'h5A3);
      begin
        wait (apb_psel === 1'b1);
        repeat (2) @(posedge apb_pclk);
        repeat (2) @(posedge core_clk);
        #(core_period / 4.0);
        apb_presetn = 1'b0;
      end
    join
    forget_registers();
    repeat (4) @(negedge apb_pclk);
    apb_reset_release();
    apb_expect(LIMIT_Y_ADDR, 32'h20);
    wait_config_sent();
    wait_core_ready();
  endtask

  // Moves the TAP from Run-Test/Idle to a state in the middle of a scan
  task automatic tap_walk(input tap_state_t target);
    case (target)
      SHIFT_DR: begin tap_steps(1'b1, 1); tap_steps(1'b0, 2); end
      PAUSE_DR: begin tap_steps(1'b1, 1); tap_steps(1'b0, 1); tap_steps(1'b1, 1); tap_steps(1'b0, 1); end
      UPDATE_DR: begin tap_steps(1'b1, 1); tap_steps(1'b0, 1); tap_steps(1'b1, 2); end
      SHIFT_IR: begin tap_steps(1'b1, 2); tap_steps(1'b0, 2); end
      PAUSE_IR: begin tap_steps(1'b1, 2); tap_steps(1'b0, 1); tap_steps(1'b1, 1); tap_steps(1'b0, 1); end
      default: fail("bench: no walk to that state");
    endcase
    if (tap_state != target) fail("bench: TAP walk went astray");
  endtask

  task automatic run_tap();
    logic [13:0] status;
    logic [63:0] scratch;
    logic [3:0] codes [6];
    tap_state_t starts [5];
    int falls;

    start_up();
    tap_reset();
    check_bypass("BYPASS after Test-Logic-Reset");
    tap_load(IR_BYPASS);
    check_bypass("BYPASS");
    codes = '{4'b0000, 4'b0001, 4'b0011, 4'b0110, 4'b1010, 4'b1110};
    foreach (codes[index]) begin
      tap_load(codes[index]);
      check_bypass($sformatf("unlisted code %b", codes[index]));
    end

    tap_load(IR_BIST_STATUS);
    check_status_length("BIST_STATUS before any BIST", status);
    if (status !== '0) fail($sformatf("BIST_STATUS %b before any BIST", status));

    // Test-Logic-Reset by five TMS-high edges from states inside scans
    starts = '{SHIFT_DR, PAUSE_DR, UPDATE_DR, SHIFT_IR, PAUSE_IR};
    foreach (starts[index]) begin
      tap_load(IR_BIST_STATUS);
      tap_walk(starts[index]);
      tap_reset();
      check_bypass($sformatf("BYPASS after Test-Logic-Reset from %s", starts[index].name()));
    end

    // A core reset leaves the instruction alone
    tap_load(IR_BIST_STATUS);
    core_reset_pulse(20);
    check_status_length("BIST_STATUS across a core reset", status);
    wait_intake_open();
    wait_core_ready();

    // por_n resets the TAP and TDO stays low meanwhile
    tap_load(IR_BIST_STATUS);
    tap_walk(SHIFT_DR);
    por_assert();
    tap_steps(1'b0, 8);
    por_release();
    release_steps();
    check_bypass("BYPASS after por_n in mid-scan");

    // BIST_START takes effect on entering Run-Test/Idle from Update-DR too
    tap_load(IR_BIST_START);
    falls = ready_falls;
    repeat (400) @(negedge core_clk);
    if (ready_falls != falls + 1) fail("BIST_START did not start exactly one BIST from Update-IR");
    wait_core_ready();
    falls = ready_falls;
    tap_dr(1, '0, scratch);
    repeat (400) @(negedge core_clk);
    if (ready_falls != falls + 1) fail("BIST_START did not start a BIST from Update-DR");
    read_bist_status(status);
    while (!status[0]) read_bist_status(status);
    if (status !== 14'b01) fail($sformatf("BIST_STATUS %b after a BIST from Update-DR", status));

    // scan_mode with scan_en low: the resets come straight from the pins, which stay high, and the
    // TDO flop runs on the rising edge of TCK
    set_scan_mode(1'b1);
    tap_load(IR_BYPASS);
    check_bypass("BYPASS in scan_mode");
    tap_load(IR_BIST_STATUS);
    check_status_length("BIST_STATUS in scan_mode", status);
    if (status !== 14'b01) fail($sformatf("BIST_STATUS %b in scan_mode", status));
    set_scan_mode(1'b0);
    check_status_length("BIST_STATUS after scan_mode", status);
    if (status !== 14'b01) fail($sformatf("BIST_STATUS %b after scan_mode", status));

    if (tdo_changes < 20) fail("tap_tdo hardly changed, so its edges were not checked");
    if (scan_tdo_changes < 4) fail("tap_tdo hardly changed in scan_mode, so its edges there were not checked");
    wait_core_ready();
  endtask

  // Frames of the config case where an APB reset shows: one whose new limits
  // are written in the first cycles after the reset, and one back to the
  // defaults, which only the send after the reset gives the core
  task automatic plan_apb_resets();
    int write_frame;
    int resend_frame;
    logic [32:0] previous;
    logic [32:0] current;
    logic [32:0] defaults;
    write_frame = -1;
    resend_frame = -1;
    defaults = {LIMIT_X_DEFAULT, LIMIT_Y_DEFAULT, AGREE_DEFAULT};
    for (int frame = 2; frame < frame_total; frame++) begin
      previous = {configs[3 * frame - 3][10:0], configs[3 * frame - 2][10:0], configs[3 * frame - 1][10:0]};
      current = {configs[3 * frame][10:0], configs[3 * frame + 1][10:0], configs[3 * frame + 2][10:0]};
      if (write_frame < 0 && current != previous && current != defaults) write_frame = frame;
      if (resend_frame < 0 && current != previous && current == defaults) resend_frame = frame;
    end
    if (write_frame < 0 || resend_frame < 0) fail("config case has no frame that shows an APB reset");
    apb_reset_before[write_frame] = 1;
    apb_reset_before[resend_frame] = 1;
    $display("note: APB resets before the limits of frames %0d and %0d", write_frame, resend_frame);
  endtask

  task automatic run_resets();
    logic [13:0] status;
    logic [31:0] data;
    int falls;
    int polls;
    int split;
    int made;

    start_up();
    load_case("resets");
    poller_on = 1;
    tap_reset();
    tap_load(IR_BIST_STATUS);

    // Core reset alone in mid-traffic, the case's first beat offered through it
    expect_vectors(0, vector_total);
    send_case(0, beat_total, 3);
    wait_beat_accepted(beat_total / 2);
    core_reset_assert();
    expect_vectors(0, vector_total);
    send_case(0, beat_total, 0);
    repeat (12) @(negedge core_clk);
    apb_read(STATUS_ADDR, data);
    if (data[0] !== 1'b0) fail($sformatf("STATUS %08h during the core reset", data));
    check_status_length("BIST_STATUS during a core reset", status);
    core_reset_release();
    drain();
    wait_core_ready();

    // Core reset in scan_mode, straight from the pin, as a pulse that no clock edge sees in the
    // middle of full-rate traffic. It comes three beats after a frame start, clear of the hold, so
    // that S1 and S2 hold beats. Frame 0 after it counts only its own beats.
    restart_core();
    set_scan_mode(1'b1);
    load_case("resets");
    expect_vectors(0, vector_total);
    send_case(0, beat_total, 0);
    wait_beat_accepted(frame_start_beat[2] + 3);
    core_reset_between_edges();

    // The pulse also cleared the synchronizer, which must be out of reset before scan_mode drops,
    // or the core would see a second reset
    repeat (4) @(negedge core_clk);
    set_scan_mode(1'b0);

    split = frame_start_beat[1] + 1;
    made = 0;
    for (int beat = 0; beat < split; beat++) made += makes_vector[beat];
    expect_vectors(0, made);
    send_case(0, split, 0);
    drain();
    check_frame_zero();
    expect_vectors(made, vector_total);
    send_case(split, beat_total, 0);
    drain();
    check_last_snapshot(1'b0);
    wait_core_ready();

    // APB reset alone in mid-traffic: the core runs on and gets the limits again
    restart_core();
    load_case("config");
    plan_apb_resets();
    run_case(4);

    // por_n alone in mid-traffic
    restart_core();
    load_case("resets");
    expect_vectors(0, vector_total);
    send_case(0, beat_total, 4);
    wait_beat_accepted(3);
    por_assert();
    tap_steps(1'b0, 6);
    por_release();
    release_steps();
    check_bypass("BYPASS after por_n in traffic");
    drain();
    apb_expect(LIMIT_X_ADDR, 32'h20);

    // BIST_START during a core reset runs once, after that reset's sweep
    core_reset_assert();
    tap_load(IR_BIST_START);
    tap_load(IR_BIST_STATUS);
    repeat (20) @(negedge core_clk);
    falls = ready_falls;
    core_reset_release();
    polls = 0;
    do begin
      read_bist_status(status);
      polls++;
      if (polls > 800) fail($sformatf("BIST requested during the core reset never finished (%b)", status));
    end while (!status[0]);
    if (status !== 14'b01) fail($sformatf("BIST_STATUS %b after the BIST requested in the core reset", status));
    wait_core_ready();
    falls = ready_falls;
    repeat (7000) @(negedge core_clk);
    if (ready_falls != falls) fail("a BIST requested during a core reset ran twice");

    // A core reset stops a running BIST, and its request is not run again
    tap_load(IR_BIST_START);
    polls = 0;
    do begin
      read_bist_status(status);
      polls++;
      if (polls > 20) fail("BIST did not start");
    end while (!status[1]);
    core_reset_pulse(20);
    wait_intake_open();
    falls = ready_falls;
    for (int index = 0; index < 3; index++) begin
      read_bist_status(status);
      if (status !== '0) fail($sformatf("BIST_STATUS %b after a core reset stopped the BIST", status));
    end
    repeat (7000) @(negedge core_clk);
    if (ready_falls != falls) fail("a BIST stopped by a core reset ran again");
    wait_core_ready();
    check_last_snapshot(1'b0);
    poller_stop();

    // Core reset in the APB cycle that loads a snapshot. A frame-start beat alone on an idle core
    // offers the snapshot two edges after it is taken, the APB side sees the request two of its
    // own edges later, and loads at the third. FRAME then shows the snapshot whole or not at all.
    restart_core();
    load_case("resets");
    split = frame_start_beat[2];
    made = 0;
    for (int beat = 0; beat < split; beat++) made += makes_vector[beat];
    expect_vectors(0, made);
    send_case(0, split, 0);
    drain();
    repeat (60) @(negedge apb_pclk);
    apb_expect(FRAME_ADDR, 32'h0);
    queue_beat(split, 0);
    wait_beat_accepted(split);
    wait (core_cycle == accept_cycle_of_beat[split] + 2);
    repeat (2) @(posedge apb_pclk);
    #(5.0);
    core_rst_n = 1'b0;
    forget_traffic();
    repeat (20) @(negedge core_clk);
    core_reset_release();
    wait_intake_open();
    wait_core_ready();
    apb_read(FRAME_ADDR, data);
    if (data !== 32'h0 && data !== 32'h1) fail($sformatf("FRAME reads %08h after a core reset cut its snapshot", data));
    $display("note: the snapshot cut by the core reset was %s", data == 32'h1 ? "received" : "dropped");
    for (int index = 0; index < 6; index++) begin
      apb_expect(SIGNATURES_ADDR + 12'(4 * index), {8'h0, counters[7 * data + 1 + index][23:0]});
    end
  endtask

  //--------------------------------------------------------------------------

  // Each run is a process of its own, which keeps the simulator's code for each small
  bit test_chosen = 0;

  task automatic pass();
    if (!failed) $display("BENCH PASS");
    $finish(0);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) fail("no +test=NAME given");
    void'($value$plusargs("cases=%s", case_root));
    if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;
    if (!(test_name inside {"workload", "bist", "bist_fault", "backpressure", "frames", "hazards", "config", "apb", "tap",
                            "resets", "resume"})) begin
      fail($sformatf("unknown test %s", test_name));
    end
    test_chosen = 1;
  end

  initial begin
    wait (test_chosen);
    if (test_name == "workload") begin
      run_workload();
      pass();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "bist") begin
      run_bist_test();
      pass();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "bist_fault") begin
      run_bist_fault();
      pass();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "backpressure") begin
      run_backpressure();
      pass();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "frames") begin
      run_frames();
      pass();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "hazards") begin
      run_hazards();
      pass();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "config") begin
      run_config();
      pass();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "apb") begin
      run_apb();
      pass();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "tap") begin
      run_tap();
      pass();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "resets") begin
      run_resets();
      pass();
    end
  end

  initial begin
    wait (test_chosen);
    if (test_name == "resume") begin
      run_resume();
      pass();
    end
  end

endmodule
