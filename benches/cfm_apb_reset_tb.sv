// Directed testbench of the APB registers and counter snapshots across an APB reset
module cfm_apb_reset_tb;

  localparam real APB_PERIOD = 20.0;
  localparam real TCK_PERIOD = 40.0;
  localparam int SWEEP_CYCLES = 512;
  localparam int HOLD_CYCLES = 6;
  localparam int SNAPSHOT_CORE_CYCLES = 8;
  localparam int SNAPSHOT_APB_CYCLES = 8;
  localparam int SEND_CORE_CYCLES = 10;
  localparam int SEND_APB_CYCLES = 10;
  localparam int RESET_SYNC_APB_CYCLES = 4;
  localparam int MIN_FRAME_GAP = 60;
  localparam int STALL_LIMIT = 200;

  localparam logic [11:0] STATUS_ADDR = 12'h000;
  localparam logic [11:0] LIMIT_X_ADDR = 12'h004;
  localparam logic [11:0] LIMIT_Y_ADDR = 12'h008;
  localparam logic [11:0] AGREE_ADDR = 12'h00C;
  localparam logic [11:0] FRAME_ADDR = 12'h010;
  localparam logic [11:0] SIGNATURES_ADDR = 12'h014;

  localparam logic [31:0] LIMIT_X_DEFAULT = 32'd32;
  localparam logic [31:0] LIMIT_Y_DEFAULT = 32'd32;
  localparam logic [31:0] AGREE_DEFAULT = 32'd8;
  localparam logic [31:0] STATUS_RUNNING = 32'h1;

  localparam int COUNTERS = 6;
  localparam string COUNTER_NAMES [COUNTERS] = '{"SIGNATURES", "OVERFLOWS", "MATCHES", "CONFLICTS",
                                                 "NO_MATCHES", "REJECTS"};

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
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .tap_tck       (tap_tck),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .por_n         (por_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  //--------------------------------------------------------------------------
  // Clocks

  real core_period = 8.0;
  int ways = 0;
  int core_cycles = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #(1.3);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(4.9);
    forever begin
      #(APB_PERIOD / 2.0);
      apb_pclk = ~apb_pclk;
    end
  end

  initial begin
    #(11.7);
    forever begin
      #(TCK_PERIOD / 2.0);
      tap_tck = ~tap_tck;
    end
  end

  always @(posedge core_clk) core_cycles++;

  //--------------------------------------------------------------------------
  // Checks and verdict

  int failures [string];
  string failed_order [$];
  string case_name = "start-up";
  bit finished = 0;

  function automatic void fail_check(input string check, input string message);
    if (!failures.exists(check)) begin
      failures[check] = 0;
      failed_order.push_back(check);
    end
    failures[check]++;
    $error("%s: %s: %s", check, case_name, message);
  endfunction

  task automatic finish_run();
    int total;
    string list;
    if (finished) return;
    finished = 1;
    total = 0;
    list = "";
    foreach (failed_order[index]) begin
      list = {list, (index > 0) ? ", " : "", $sformatf("%s %0d", failed_order[index], failures[failed_order[index]])};
      total += failures[failed_order[index]];
    end
    $display("apb reset: %0d ways, core_clk %0.2f ns, apb_pclk %0.1f ns, tap_tck %0.1f ns, %0d core cycles, %0d failed checks%s",
             ways, core_period, APB_PERIOD, TCK_PERIOD, core_cycles, total, (total > 0) ? {" (", list, ")"} : "");
    if (total == 0) $display("APB RESET PASS");
    else $display("APB RESET FAIL");
    $finish;
  endtask

  task automatic stop(input string message);
    fail_check("bench", message);
    finish_run();
  endtask

  initial begin
    real limit_us;
    limit_us = 200.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    stop($sformatf("the run did not end within %0.0f us", limit_us));
  end

  //--------------------------------------------------------------------------
  // Case files

  logic [63:0] beats [$];
  logic [63:0] expected_vectors [$];
  logic [23:0] snapshots [int][COUNTERS];
  logic [31:0] sizes [4];

  // Hex words of every line that is not a comment, at most width of them a line
  function automatic int read_lines(input string path, input int width, ref logic [63:0] words [$][$]);
    int file;
    string line;
    logic [63:0] fields [7];
    int count;
    file = $fopen(path, "r");
    if (file == 0) return -1;
    while ($fgets(line, file) > 0) begin
      logic [63:0] row [$];
      if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
      fields = '{default: '0};
      count = $sscanf(line, "%h %h %h %h %h %h %h", fields[0], fields[1], fields[2], fields[3], fields[4],
                      fields[5], fields[6]);
      if (count <= 0) continue;
      if (count > width) count = width;
      for (int index = 0; index < count; index++) row.push_back(fields[index]);
      words.push_back(row);
    end
    $fclose(file);
    return words.size();
  endfunction

  task automatic load_case(input string folder);
    logic [63:0] rows [$][$];

    if (read_lines({folder, "/beats.hex"}, 1, rows) <= 0) stop({"no beats in ", folder, "/beats.hex"});
    foreach (rows[index]) beats.push_back(rows[index][0]);

    rows.delete();
    if (read_lines({folder, "/vectors.hex"}, 1, rows) < 0) stop({"no ", folder, "/vectors.hex"});
    foreach (rows[index]) expected_vectors.push_back(rows[index][0]);

    rows.delete();
    if (read_lines({folder, "/counters.hex"}, 7, rows) <= 0) stop({"no snapshots in ", folder, "/counters.hex"});
    foreach (rows[index]) begin
      if (rows[index].size() != 7) stop($sformatf("line %0d of counters.hex has %0d fields", index + 1, rows[index].size()));
      for (int counter = 0; counter < COUNTERS; counter++) snapshots[int'(rows[index][0])][counter] = rows[index][counter + 1][23:0];
    end

    // The expected counts hold for the default limits only
    rows.delete();
    if (read_lines({folder, "/config.hex"}, 3, rows) <= 0) stop({"no limits in ", folder, "/config.hex"});
    foreach (rows[index]) begin
      if (rows[index].size() != 3 || rows[index][0] != LIMIT_X_DEFAULT || rows[index][1] != LIMIT_Y_DEFAULT
          || rows[index][2] != AGREE_DEFAULT)
        stop($sformatf("line %0d of config.hex is not the default limits", index + 1));
    end

    rows.delete();
    if (read_lines({folder, "/sizes.hex"}, 4, rows) != 1 || rows[0].size() != 4) stop({"no sizes in ", folder, "/sizes.hex"});
    foreach (sizes[index]) sizes[index] = rows[0][index][31:0];
    if (sizes[0] != beats.size() || sizes[2] != expected_vectors.size() || sizes[3] != snapshots.size())
      stop($sformatf("sizes.hex gives %0d beats, %0d vectors and %0d snapshots, the files hold %0d, %0d and %0d",
                     sizes[0], sizes[2], sizes[3], beats.size(), expected_vectors.size(), snapshots.size()));
  endtask

  //--------------------------------------------------------------------------
  // Input stream, driven on falling edges of core_clk

  int frame_gap;
  int next_beat = 0;
  int unsigned noise = 32'h5A17_C3E9;

  function automatic logic [63:0] noise_word();
    logic [63:0] word;
    for (int half = 0; half < 2; half++) begin
      noise ^= noise << 13;
      noise ^= noise >> 17;
      noise ^= noise << 5;
      word = {word[31:0], noise};
    end
    return word;
  endfunction

  task automatic idle(input int cycles);
    repeat (cycles) begin
      s_axis_tvalid = 1'b0;
      s_axis_tdata = noise_word();
      @(negedge core_clk);
    end
  endtask

  // Called at a falling edge. s_axis_tready only changes at rising edges, so a high level here
  // means that the next rising edge takes the beat.
  task automatic offer(input logic [63:0] beat);
    int waited;
    s_axis_tvalid = 1'b1;
    s_axis_tdata = beat;
    waited = 0;
    while (s_axis_tready !== 1'b1) begin
      @(negedge core_clk);
      waited++;
      if (waited > STALL_LIMIT) stop($sformatf("beat %0d waited %0d core cycles for s_axis_tready", next_beat, waited));
    end
    @(negedge core_clk);
    s_axis_tvalid = 1'b0;
    s_axis_tdata = noise_word();
  endtask

  // Sends the beats up to and including the given one, with a gap before every frame-start beat
  task automatic send_through(input int last);
    @(negedge core_clk);
    while (next_beat <= last) begin
      if (beats[next_beat][46]) idle(frame_gap);
      offer(beats[next_beat]);
      next_beat++;
    end
  endtask

  // Index of the frame-start beat that closes the given frame, or -1
  function automatic int closing_beat(input int frame);
    int seen;
    seen = 0;
    foreach (beats[index]) begin
      if (beats[index][46]) begin
        if (seen == frame) return index;
        seen++;
      end
    end
    return -1;
  endfunction

  // Hold, the handshake's bound and as much again
  task automatic wait_snapshot();
    repeat (HOLD_CYCLES + 2 * SNAPSHOT_CORE_CYCLES) @(negedge core_clk);
    repeat (2 * SNAPSHOT_APB_CYCLES) @(posedge apb_pclk);
  endtask

  //--------------------------------------------------------------------------
  // Vector output, always ready

  logic [63:0] received [$];

  always @(negedge core_clk) begin
    if (m_axis_tvalid === 1'b1) received.push_back(m_axis_tdata);
  end

  //--------------------------------------------------------------------------
  // APB master, on falling edges of apb_pclk

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : noise_word();
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1) begin
      @(negedge apb_pclk);
      waited++;
      if (waited > 20) stop($sformatf("an access to %03h waited %0d apb_pclk cycles for apb_pready", address, waited));
    end
    read_data = apb_prdata;
    if (apb_pslverr !== 1'b0) fail_check("access", $sformatf("apb_pslverr is %b on an access to %03h", apb_pslverr, address));
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, '0, data);
  endtask

  //--------------------------------------------------------------------------
  // Register checks

  task automatic read_frame(output logic [31:0] frame);
    apb_read(FRAME_ADDR, frame);
  endtask

  task automatic expect_frame(input logic [31:0] expected, input string moment);
    logic [31:0] frame;
    read_frame(frame);
    if (frame !== expected) fail_check("frame", $sformatf("FRAME reads %08h %s, expected %08h", frame, moment, expected));
  endtask

  task automatic expect_counters(input logic [23:0] expected [COUNTERS], input string moment, output int differing);
    logic [31:0] value;
    differing = 0;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      apb_read(SIGNATURES_ADDR + 12'(4 * counter), value);
      if (value !== {8'h00, expected[counter]}) begin
        fail_check("counters", $sformatf("%s reads %08h %s, expected %08h", COUNTER_NAMES[counter], value, moment,
                                         {8'h00, expected[counter]}));
        differing++;
      end
    end
  endtask

  task automatic expect_cleared(input string what);
    logic [23:0] zeros [COUNTERS];
    int differing;
    zeros = '{default: '0};
    expect_counters(zeros, {"before FRAME is read ", what}, differing);
    expect_frame(0, what);
    expect_counters(zeros, {"after FRAME is read ", what}, differing);
  endtask

  task automatic expect_limits(input string moment);
    logic [31:0] value;
    apb_read(LIMIT_X_ADDR, value);
    if (value !== LIMIT_X_DEFAULT) fail_check("limits", $sformatf("LIMIT_X reads %08h %s, expected %08h", value, moment, LIMIT_X_DEFAULT));
    apb_read(LIMIT_Y_ADDR, value);
    if (value !== LIMIT_Y_DEFAULT) fail_check("limits", $sformatf("LIMIT_Y reads %08h %s, expected %08h", value, moment, LIMIT_Y_DEFAULT));
    apb_read(AGREE_ADDR, value);
    if (value !== AGREE_DEFAULT) fail_check("limits", $sformatf("AGREE reads %08h %s, expected %08h", value, moment, AGREE_DEFAULT));
  endtask

  function automatic real send_bound();
    return SEND_APB_CYCLES * APB_PERIOD + SEND_CORE_CYCLES * core_period;
  endfunction

  // STATUS may show cfg_busy until the bound after the reference time, and must then read
  // core_ready alone
  task automatic expect_running(input realtime reference, input real bound, input string moment);
    logic [31:0] status;
    realtime started;
    do begin
      started = $realtime;
      apb_read(STATUS_ADDR, status);
      if (status === STATUS_RUNNING) return;
    end while (started <= reference + bound);
    fail_check("status", $sformatf("STATUS reads %08h (core_ready %b, cfg_busy %b) %0.1f ns %s, expected %08h",
                                   status, status[0], status[1], started - reference, moment, STATUS_RUNNING));
  endtask

  // FRAME first, then the six counters of the frame it shows
  task automatic check_snapshot(input int expected_frame);
    logic [31:0] frame;
    int differing;
    read_frame(frame);
    if (frame !== 32'(expected_frame))
      fail_check("frame", $sformatf("FRAME reads %08h once frame %0d has closed, expected %08h", frame, expected_frame,
                                    32'(expected_frame)));
    if (!$isunknown(frame) && snapshots.exists(int'(frame))) begin
      expect_counters(snapshots[int'(frame)], $sformatf("for frame %0d", frame), differing);
      if (differing == 0)
        $display("apb reset: %s: frame %0d as in counters.hex, SIGNATURES %0d, OVERFLOWS %0d, MATCHES %0d, CONFLICTS %0d, NO_MATCHES %0d, REJECTS %0d",
                 case_name, frame, snapshots[int'(frame)][0], snapshots[int'(frame)][1], snapshots[int'(frame)][2],
                 snapshots[int'(frame)][3], snapshots[int'(frame)][4], snapshots[int'(frame)][5]);
    end else begin
      fail_check("frame", $sformatf("FRAME reads %08h, which counters.hex has no snapshot of", frame));
    end
  endtask

  // The APB outputs are held at 0 while apb_presetn is low
  bit watch_reset_outputs = 0;

  always @(negedge apb_pclk) begin
    if (watch_reset_outputs && apb_presetn === 1'b0 && (apb_pready !== 1'b0 || apb_prdata !== '0 || apb_pslverr !== 1'b0))
      fail_check("outputs", $sformatf("apb_pready %b, apb_prdata %08h, apb_pslverr %b during the APB reset", apb_pready,
                                      apb_prdata, apb_pslverr));
  end

  //--------------------------------------------------------------------------
  // Cases

  task automatic start_up();
    int waited;
    realtime ready_time;
    case_name = "start-up";
    #(83.1);
    por_n = 1'b1;
    #(17.6);
    apb_presetn = 1'b1;
    #(29.3);
    core_rst_n = 1'b1;

    waited = 0;
    while (s_axis_tready !== 1'b1) begin
      @(negedge core_clk);
      waited++;
      if (waited > 4 * SWEEP_CYCLES) stop($sformatf("s_axis_tready stayed low for %0d core cycles after the core reset", waited));
    end
    ready_time = $realtime;
    if (waited < SWEEP_CYCLES) fail_check("ready", $sformatf("s_axis_tready rose %0d core cycles after the core reset, inside the sweep", waited));

    expect_cleared("after the resets");
    expect_limits("after the resets");
    expect_running(ready_time, send_bound(), "after s_axis_tready rose");
  endtask

  task automatic run_frames();
    int last;
    logic [23:0] expected [COUNTERS];
    case_name = "frames";
    last = closing_beat(3);
    if (last < 0 || !snapshots.exists(3)) stop("the case does not close frame 3");
    expected = snapshots[3];
    foreach (expected[counter])
      if (expected[counter] == 0) stop($sformatf("counters.hex has %s 0 for frame 3, so the reset would go unseen", COUNTER_NAMES[counter]));

    send_through(last);
    wait_snapshot();
    check_snapshot(3);
  endtask

  task automatic run_apb_reset();
    int last;
    realtime release_time;
    logic [31:0] status;
    case_name = "APB reset";
    last = closing_beat(4);
    if (last < 0) stop("the case does not close frame 4");

    // Frame 4's snapshot arrives but FRAME is not read, so the frozen counters still hold frame 3
    send_through(last);
    wait_snapshot();
    if (s_axis_tready !== 1'b1) fail_check("bench", "s_axis_tready is low before the APB reset");

    @(negedge apb_pclk);
    #(3.7);
    apb_presetn = 1'b0;
    watch_reset_outputs = 1;
    repeat (4) @(posedge apb_pclk);
    @(negedge apb_pclk);
    #(2.9);
    watch_reset_outputs = 0;
    apb_presetn = 1'b1;
    release_time = $realtime;

    // The end of the reset sets the pending flag, and the send of the defaults takes at least four
    // apb_pclk cycles, so the first access after the release still sees cfg_busy
    apb_read(STATUS_ADDR, status);
    if (status[1] !== 1'b1)
      fail_check("status", $sformatf("STATUS reads %08h (core_ready %b, cfg_busy %b) in the first access after the APB reset, expected cfg_busy 1",
                                     status, status[0], status[1]));

    expect_cleared("after the APB reset");
    expect_limits("after the APB reset");
    expect_running(release_time, RESET_SYNC_APB_CYCLES * APB_PERIOD + send_bound(), "after the APB reset");
  endtask

  // The core kept running, so its frame numbers go on from frame 4
  task automatic run_after_reset();
    int last;
    int checked;
    case_name = "after reset";
    checked = 0;
    for (int frame = 5; closing_beat(frame) >= 0; frame++) begin
      last = closing_beat(frame);
      send_through(last);
      wait_snapshot();
      check_snapshot(frame);
      checked++;
    end
    if (checked == 0) stop("the case closes no frame after frame 4");
    send_through(beats.size() - 1);
    repeat (frame_gap) @(negedge core_clk);
  endtask

  function automatic string vector_text(input logic [63:0] vector);
    if ($isunknown(vector)) return $sformatf("%016h", vector);
    return $sformatf("%016h (frame %0d, x %0d, y %0d, dx %0d, dy %0d)", vector, vector[63:46], vector[10:0], vector[21:11],
                     $signed(vector[33:22]), $signed(vector[45:34]));
  endfunction

  task automatic check_vectors();
    int differing;
    int first;
    int total;
    total = (received.size() > expected_vectors.size()) ? received.size() : expected_vectors.size();
    differing = 0;
    first = -1;
    for (int index = 0; index < total; index++) begin
      if (index >= received.size() || index >= expected_vectors.size() || received[index] !== expected_vectors[index]) begin
        differing++;
        if (first < 0) first = index;
      end
    end
    if (differing > 0)
      fail_check("vectors", $sformatf("%0d vectors received, %0d expected, %0d positions differ (first at %0d: %s, expected %s)",
                                      received.size(), expected_vectors.size(), differing, first,
                                      (first < received.size()) ? vector_text(received[first]) : "none",
                                      (first < expected_vectors.size()) ? vector_text(expected_vectors[first]) : "none"));
    else
      $display("apb reset: %s: %0d vectors as in vectors.hex", case_name, received.size());
  endtask

  //--------------------------------------------------------------------------
  // Run

  initial begin
    string folder;
    int snapshot_cycles;
    if (!$value$plusargs("ways=%d", ways) || ways < 4 || ways > 6) stop("give the copy's number of ways as +ways=N");
    if (!$value$plusargs("cases=%s", folder)) stop("give the hazards case's folder as +cases=DIR");
    case_name = "case files";
    load_case(folder);

    // Frames at least twice the snapshot handshake long, so none is skipped
    snapshot_cycles = SNAPSHOT_CORE_CYCLES + int'($ceil(SNAPSHOT_APB_CYCLES * APB_PERIOD / core_period));
    frame_gap = (2 * snapshot_cycles > MIN_FRAME_GAP) ? 2 * snapshot_cycles : MIN_FRAME_GAP;

    start_up();
    run_frames();
    run_apb_reset();
    run_after_reset();
    check_vectors();
    finish_run();
  end

endmodule
