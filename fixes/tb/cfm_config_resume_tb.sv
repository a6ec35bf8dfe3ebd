// Directed testbench of the configuration after a core reset, with apb_pclk stopped and running
module cfm_config_resume_tb;

  localparam real APB_PERIOD = 20.0;
  localparam real TCK_PERIOD = 40.0;
  localparam int SWEEP_EDGES = 514;
  localparam int RESUME_APB_CYCLES = 10;
  localparam int RESUME_CORE_CYCLES = 10;
  localparam int BIST_CYCLES = 5640;
  localparam int FRAME_GAP = 60;
  localparam int GRID_CELLS = 512;

  localparam int LIMIT_X_DEFAULT = 32;
  localparam int LIMIT_Y_DEFAULT = 32;
  localparam int AGREE_DEFAULT = 8;
  localparam int LIMIT_X_PROGRAMMED = 6;
  localparam int LIMIT_Y_PROGRAMMED = 5;
  localparam int AGREE_PROGRAMMED = 3;

  localparam logic [11:0] STATUS_ADDR = 12'h000;
  localparam logic [11:0] LIMIT_X_ADDR = 12'h004;
  localparam logic [11:0] LIMIT_Y_ADDR = 12'h008;
  localparam logic [11:0] AGREE_ADDR = 12'h00C;
  localparam logic [11:0] FRAME_ADDR = 12'h010;
  localparam logic [11:0] SIGNATURES_ADDR = 12'h014;

  localparam logic [31:0] STATUS_IN_RESET = 32'h0;
  localparam logic [31:0] STATUS_RUNNING = 32'h1;

  localparam logic [3:0] IR_BIST_START = 4'b0100;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0101;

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

  //--------------------------------------------------------------------------
  // Clocks

  real core_period = 8.0;
  int ways = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #(2.1);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // apb_pclk stops low after a falling edge, and its first edge after a restart is a rising one
  // half a period later
  bit apb_running = 1;
  bit apb_parked = 0;

  initial begin
    #(6.7);
    forever begin
      if (!apb_running) begin
        apb_parked = 1;
        wait (apb_running);
        apb_parked = 0;
      end
      #(APB_PERIOD / 2.0);
      apb_pclk = 1'b1;
      #(APB_PERIOD / 2.0);
      apb_pclk = 1'b0;
    end
  end

  initial begin
    #(13.9);
    forever begin
      #(TCK_PERIOD / 2.0);
      tap_tck = ~tap_tck;
    end
  end

  int core_edges = 0;
  realtime core_edge_time = 0;
  int apb_edges = 0;

  // Edge number SWEEP_EDGES after the release of the last core reset
  int sweep_end_edge = -1;
  realtime sweep_end_time = 0;

  always @(posedge core_clk) begin
    core_edges++;
    core_edge_time = $realtime;
    if (core_edges == sweep_end_edge) sweep_end_time = $realtime;
  end

  always @(posedge apb_pclk) apb_edges++;

  //--------------------------------------------------------------------------
  // Checks and verdict

  typedef enum int {
    CHECK_RESTART, CHECK_CLOSED, CHECK_TRAFFIC, CHECK_LIMITS, CHECK_COUNTERS, CHECK_STATUS,
    CHECK_SECOND_RESET, CHECK_BIST_RESUME, CHECK_BENCH
  } check_t;

  localparam int CHECKS = 9;
  string check_names [CHECKS] = '{"restart", "intake closed", "traffic", "limits", "counters", "status",
                                  "second reset", "bist resume", "bench"};
  int failures [CHECKS];
  string case_name = "start-up";
  bit finished = 0;

  task automatic fail_check(input check_t check, input string message);
    failures[check]++;
    $error("%s: %s: %s", check_names[check], case_name, message);
  endtask

  task automatic stop(input string message);
    fail_check(CHECK_BENCH, message);
    finish_run();
  endtask

  task automatic finish_run();
    int total;
    string list;
    if (finished) return;
    finished = 1;
    total = 0;
    list = "";
    for (int check = 0; check < CHECKS; check++) begin
      if (failures[check] > 0) list = {list, (list == "") ? "" : ", ", $sformatf("%s %0d", check_names[check], failures[check])};
      total += failures[check];
    end
    $display("config resume: %0d ways, core_clk %0.2f ns, apb_pclk %0.1f ns, %0d core cycles, %0d failed checks%s",
             ways, core_period, APB_PERIOD, core_edges, total, (total > 0) ? {" (", list, ")"} : "");
    if (total == 0) $display("CONFIG RESUME PASS");
    else $display("CONFIG RESUME FAIL");
    $finish;
  endtask

  initial begin
    real limit_us;
    limit_us = 500.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    stop($sformatf("the run did not end within %0.0f us", limit_us));
  end

  //--------------------------------------------------------------------------
  // Reference of the probe, filter and counters at given limits

  typedef struct {
    logic [23:0] signature;
    int x;
    int y;
  } entry_t;

  typedef struct {
    int signatures;
    int overflows;
    int matched;
    int conflicts;
    int no_matches;
    int rejects;
  } counts_t;

  function automatic int magnitude(input int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic bit same_counts(input counts_t first, input counts_t second);
    return first.signatures == second.signatures && first.overflows == second.overflows
           && first.matched == second.matched && first.conflicts == second.conflicts
           && first.no_matches == second.no_matches && first.rejects == second.rejects;
  endfunction

  function automatic int bucket_of(input logic [23:0] signature);
    return int'(signature[8:0] ^ signature[17:9] ^ {3'b000, signature[23:18]});
  endfunction

  class limits_model;
    int limit_x;
    int limit_y;
    int agree;
    int ways;
    entry_t current_entries [$];
    entry_t previous_entries [$];
    bit current_valid [GRID_CELLS];
    bit previous_valid [GRID_CELLS];
    int current_dx [GRID_CELLS];
    int current_dy [GRID_CELLS];
    int previous_dx [GRID_CELLS];
    int previous_dy [GRID_CELLS];
    int frame_number;
    int previous_number;
    counts_t counts;
    counts_t closed [int];
    logic [63:0] vectors [$];

    function new(input int limit_x, input int limit_y, input int agree, input int ways);
      this.limit_x = limit_x;
      this.limit_y = limit_y;
      this.agree = agree;
      this.ways = ways;
      core_reset();
    endfunction

    // The sweep empties both table sets, both grids and the occupancy
    function void clear_tables();
      current_entries.delete();
      previous_entries.delete();
      foreach (current_valid[grid_cell]) begin
        current_valid[grid_cell] = 0;
        previous_valid[grid_cell] = 0;
      end
    endfunction

    function void core_reset();
      clear_tables();
      frame_number = 0;
      previous_number = 0;
      counts = '{default: 0};
      closed.delete();
      vectors.delete();
    endfunction

    function void take(input logic [63:0] beat);
      logic [23:0] signature;
      int x;
      int y;
      int grid_cell;
      int predicted_dx;
      int predicted_dy;
      int candidates;
      int dx;
      int dy;
      int filled;

      signature = beat[23:0];
      x = int'(beat[34:24]);
      y = int'(beat[45:35]);
      grid_cell = (y >> 7) * 32 + (x >> 6);

      if (beat[46]) begin
        closed[frame_number] = counts;
        counts = '{default: 0};
        previous_number = frame_number;
        frame_number = (frame_number == (1 << 18) - 1) ? 1 : frame_number + 1;
        previous_entries = current_entries;
        current_entries.delete();
        previous_valid = current_valid;
        previous_dx = current_dx;
        previous_dy = current_dy;
        foreach (current_valid[index]) current_valid[index] = 0;
      end
      counts.signatures++;

      predicted_dx = previous_valid[grid_cell] ? previous_dx[grid_cell] : 0;
      predicted_dy = previous_valid[grid_cell] ? previous_dy[grid_cell] : 0;
      candidates = 0;
      if (previous_number != 0) begin
        foreach (previous_entries[index]) begin
          if (previous_entries[index].signature == signature
              && magnitude(x - previous_entries[index].x - predicted_dx) <= limit_x
              && magnitude(y - previous_entries[index].y - predicted_dy) <= limit_y) begin
            candidates++;
            dx = x - previous_entries[index].x;
            dy = y - previous_entries[index].y;
          end
        end
      end

      if (candidates == 0) begin
        counts.no_matches++;
      end else if (candidates > 1) begin
        counts.conflicts++;
      end else begin
        counts.matched++;
        if (!previous_valid[grid_cell] || (magnitude(dx - predicted_dx) <= agree && magnitude(dy - predicted_dy) <= agree)) begin
          vectors.push_back({18'(frame_number), 12'(dy), 12'(dx), 11'(y), 11'(x)});
          current_valid[grid_cell] = 1;
          current_dx[grid_cell] = dx;
          current_dy[grid_cell] = dy;
        end else begin
          counts.rejects++;
        end
      end

      filled = 0;
      foreach (current_entries[index]) begin
        if (bucket_of(current_entries[index].signature) == bucket_of(signature)) filled++;
      end
      if (filled < ways) current_entries.push_back(entry_t'{signature, x, y});
      else counts.overflows++;
    endfunction
  endclass

  // The programmed limits hold from the first frame after every core reset. The defaults' model
  // runs beside it only to show that the stimulus tells the two apart.
  limits_model programmed;
  limits_model defaults;

  //--------------------------------------------------------------------------
  // Input stream, driven on falling edges

  typedef struct {
    logic [63:0] data;
    int gap;
  } item_t;

  item_t send_queue [$];
  item_t offer_item;
  bit offer_loaded = 0;
  bit offer_live = 0;
  bit offer_ready = 0;
  int offer_gap = 0;
  int accepted_total = 0;
  int unsigned noise = 32'h3C6E_F372;

  function automatic int unsigned next_noise();
    noise ^= noise << 13;
    noise ^= noise >> 17;
    noise ^= noise << 5;
    return noise;
  endfunction

  // A beat counts as taken when TVALID and TREADY were both high at the rising edge between two
  // falling edges
  always @(negedge core_clk) begin
    if (offer_live && offer_ready) begin
      programmed.take(offer_item.data);
      defaults.take(offer_item.data);
      accepted_total++;
      offer_live = 0;
      offer_loaded = 0;
    end

    if (!offer_loaded && send_queue.size() > 0) begin
      offer_item = send_queue.pop_front();
      offer_loaded = 1;
      offer_gap = offer_item.gap;
    end
    if (offer_loaded && !offer_live) begin
      if (offer_gap > 0) offer_gap--;
      else offer_live = 1;
    end

    s_axis_tvalid <= offer_live;
    s_axis_tdata <= offer_live ? offer_item.data : {next_noise(), next_noise()};
    offer_ready = (s_axis_tready === 1'b1);
  end

  task automatic send_beat(input logic [63:0] data, input int gap = 0);
    item_t item;
    item.data = data;
    item.gap = gap;
    send_queue.push_back(item);
  endtask

  task automatic flush_stream();
    send_queue.delete();
    offer_loaded = 0;
    offer_live = 0;
  endtask

  function automatic logic [63:0] beat_of(input logic [23:0] signature, input int x, input int y, input bit start);
    return {17'h0, start, 11'(y), 11'(x), signature};
  endfunction

  int salt = 17;

  function automatic logic [23:0] fresh_signature();
    salt++;
    return 24'(salt * 32'h00A3_C59B + 32'h0001_2345);
  endfunction

  // Traffic must flow once the intake has opened
  task automatic wait_sent(input int limit_cycles = 2000);
    int cycles;
    cycles = 0;
    while (send_queue.size() > 0 || offer_loaded) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > limit_cycles) begin
        fail_check(CHECK_TRAFFIC, $sformatf("%0d beats still waiting %0d core cycles after the intake opened",
                                            send_queue.size() + offer_loaded, limit_cycles));
        flush_stream();
        return;
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // Vector output, always ready

  logic [63:0] received [$];

  always @(negedge core_clk) begin
    if (m_axis_tvalid === 1'b1 && core_rst_n === 1'b1) received.push_back(m_axis_tdata);
  end

  //--------------------------------------------------------------------------
  // Ready watch

  bit rise_armed = 0;
  bit rose = 0;
  int rise_edge = 0;
  realtime rise_time = 0;
  bit fall_armed = 0;
  bit fell = 0;
  int fall_edge = 0;

  always @(negedge core_clk) begin
    if (rise_armed && s_axis_tready === 1'b1) begin
      rise_armed = 0;
      rose = 1;
      rise_edge = core_edges;
      rise_time = core_edge_time;
    end
    if (fall_armed && s_axis_tready !== 1'b1) begin
      fall_armed = 0;
      fell = 1;
      fall_edge = core_edges;
    end
  end

  task automatic arm_rise();
    rose = 0;
    rise_armed = 1;
  endtask

  task automatic wait_rise(input int limit_cycles);
    int cycles;
    cycles = 0;
    while (!rose && cycles < limit_cycles) begin
      @(negedge core_clk);
      cycles++;
    end
  endtask

  //--------------------------------------------------------------------------
  // Resets and apb_pclk

  int release_edge = 0;

  // Asserted after a falling edge and released after the falling edge that follows the given number of
  // rising edges
  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    #(1.9);
    core_rst_n = 1'b0;
    arm_rise();
    flush_stream();
    programmed.core_reset();
    defaults.core_reset();
    received.delete();
    repeat (cycles) @(negedge core_clk);
    #(2.3);
    core_rst_n = 1'b1;
    release_edge = core_edges;
    sweep_end_edge = core_edges + SWEEP_EDGES;
  endtask

  task automatic apb_stop();
    apb_running = 0;
    wait (apb_parked);
  endtask

  realtime restart_time = 0;

  task automatic apb_restart();
    apb_running = 1;
    @(posedge apb_pclk);
    restart_time = $realtime;
  endtask

  task automatic start_up();
    #(97.3);
    por_n = 1'b1;
    #(13.1);
    apb_presetn = 1'b1;
    #(21.7);
    core_rst_n = 1'b1;
    release_edge = core_edges;
    sweep_end_edge = core_edges + SWEEP_EDGES;
    arm_rise();
    wait_rise(4 * SWEEP_EDGES);
    if (!rose) stop("s_axis_tready did not rise after the start-up reset");
  endtask

  //--------------------------------------------------------------------------
  // APB master, on falling edges of apb_pclk

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    if (!apb_running) stop($sformatf("APB access to %03h with apb_pclk stopped", address));
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : next_noise();
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1) @(negedge apb_pclk);
    read_data = apb_prdata;
    if (apb_pslverr !== 1'b0) stop($sformatf("PSLVERR on an access to %03h", address));
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    apb_access(1'b1, address, data, ignored);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, '0, data);
  endtask

  function automatic string status_text(input logic [31:0] status);
    return $sformatf("%08h (core_ready %b, cfg_busy %b)", status, status[0], status[1]);
  endfunction

  task automatic expect_status(input logic [31:0] expected, input string moment);
    logic [31:0] status;
    apb_read(STATUS_ADDR, status);
    if (status !== expected) fail_check(CHECK_STATUS, $sformatf("STATUS reads %s %s, expected %s", status_text(status),
                                                                 moment, status_text(expected)));
  endtask

  // cfg_busy may still read 1 for a few apb_pclk cycles after the core has its limits, while the
  // configured level crosses
  task automatic wait_status_running(input string moment);
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      apb_read(STATUS_ADDR, status);
      reads++;
    end while (status !== STATUS_RUNNING && reads < 10);
    if (status !== STATUS_RUNNING) begin
      fail_check(CHECK_STATUS, $sformatf("STATUS reads %s after %0d reads %s, expected %s", status_text(status), reads,
                                         moment, status_text(STATUS_RUNNING)));
    end
  endtask

  task automatic program_limits();
    logic [31:0] status;
    int reads;
    apb_write(LIMIT_X_ADDR, {21'(next_noise()), 11'(LIMIT_X_PROGRAMMED)});
    apb_write(LIMIT_Y_ADDR, {21'(next_noise()), 11'(LIMIT_Y_PROGRAMMED)});
    apb_write(AGREE_ADDR, {21'(next_noise()), 11'(AGREE_PROGRAMMED)});
    reads = 0;
    do begin
      apb_read(STATUS_ADDR, status);
      reads++;
      if (reads > 20) stop($sformatf("STATUS reads %s long after the limits were written", status_text(status)));
    end while (status !== STATUS_RUNNING);
  endtask

  //--------------------------------------------------------------------------
  // TAP: TMS and TDI change on falling edges of TCK, TDO is read at rising edges

  task automatic tap_edge(input bit tms, input bit tdi, output bit tdo);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_steps(input bit tms, input int count);
    bit tdo;
    repeat (count) tap_edge(tms, 1'b0, tdo);
  endtask

  // From Run-Test/Idle through Update-IR back to Run-Test/Idle
  task automatic tap_instruction(input logic [3:0] code);
    bit tdo;
    tap_steps(1'b1, 2);
    tap_steps(1'b0, 2);
    for (int index = 0; index < 4; index++) tap_edge(index == 3, code[index], tdo);
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 1);
  endtask

  task automatic tap_status(output logic [31:0] status);
    bit tdo;
    int length;
    length = 2 * ways + 4;
    status = '0;
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 2);
    for (int index = 0; index < length; index++) begin
      tap_edge(index == length - 1, 1'b0, tdo);
      status[index] = tdo;
    end
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 1);
  endtask

  //--------------------------------------------------------------------------
  // Frames whose vectors and counters depend on every limit

  // Frame F holds the entries, F + 1 probes them from its first beats and F + 2 probes what F + 1
  // wrote in the cell of F + 1's vector (3, -2). With LIMIT_X 6, LIMIT_Y 5 and AGREE 3, the probe
  // at dx 20 and the one at dy 12 find nothing, the pair at dx 2 and -16 gives one match, and the
  // probe at (8, -2) is rejected. The defaults take both single probes, see a conflict in the pair
  // and pass the (8, -2). The first beat belongs to the frame in progress, which is frame 0 after
  // a core reset.
  task automatic queue_limit_frames();
    logic [23:0] far_x;
    logic [23:0] far_y;
    logic [23:0] pair;
    logic [23:0] near;
    logic [23:0] rejected;
    logic [23:0] passed;
    far_x = fresh_signature();
    far_y = fresh_signature();
    pair = fresh_signature();
    near = fresh_signature();
    rejected = fresh_signature();
    passed = fresh_signature();

    send_beat(beat_of(fresh_signature(), 1800, 1700, 0));

    // Frame F
    send_beat(beat_of(fresh_signature(), 1850, 1750, 1));
    send_beat(beat_of(far_x, 100, 100, 0));
    send_beat(beat_of(far_y, 300, 300, 0));
    send_beat(beat_of(pair, 500, 500, 0));
    send_beat(beat_of(pair, 518, 500, 0));
    send_beat(beat_of(near, 700, 700, 0));

    // Frame F + 1, long enough that its snapshot is not skipped
    send_beat(beat_of(fresh_signature(), 1900, 1800, 1));
    send_beat(beat_of(far_x, 120, 101, 0));
    send_beat(beat_of(far_y, 302, 312, 0));
    send_beat(beat_of(pair, 502, 501, 0));
    send_beat(beat_of(near, 703, 698, 0));
    send_beat(beat_of(rejected, 660, 680, 0));
    send_beat(beat_of(passed, 650, 700, 0));

    // Frame F + 2
    send_beat(beat_of(fresh_signature(), 1950, 1850, 1), FRAME_GAP);
    send_beat(beat_of(rejected, 668, 678, 0));
    send_beat(beat_of(passed, 654, 698, 0));
  endtask

  // The frame start that closes frame F + 2 for its snapshot
  task automatic close_limit_frames();
    send_beat(beat_of(fresh_signature(), 1990, 1900, 1), FRAME_GAP);
  endtask

  task automatic settle();
    wait_sent();
    repeat (40) @(negedge core_clk);
  endtask

  function automatic string vector_text(input logic [63:0] vector);
    if ($isunknown(vector)) return $sformatf("%016h", vector);
    return $sformatf("%016h (frame %0d, dx %0d, dy %0d at %0d, %0d)", vector, vector[63:46], $signed(vector[33:22]),
                     $signed(vector[45:34]), vector[10:0], vector[21:11]);
  endfunction

  function automatic bit same_vectors(input logic [63:0] first [$], input logic [63:0] second [$]);
    if (first.size() != second.size()) return 0;
    foreach (first[index]) if (first[index] !== second[index]) return 0;
    return 1;
  endfunction

  task automatic check_vectors();
    int differing;
    int first_index;
    int total;

    if (same_vectors(programmed.vectors, defaults.vectors)) stop("the stimulus gives the same vectors on the default limits");
    total = (received.size() > programmed.vectors.size()) ? received.size() : programmed.vectors.size();
    differing = 0;
    first_index = -1;
    for (int index = 0; index < total; index++) begin
      if (index >= received.size() || index >= programmed.vectors.size() || received[index] !== programmed.vectors[index]) begin
        differing++;
        if (first_index < 0) first_index = index;
      end
    end

    if (differing > 0) begin
      fail_check(CHECK_LIMITS, $sformatf("%0d vectors, %0d of them unlike the %0d expected on the programmed limits%s (first at %0d: %s, expected %s)",
                                         received.size(), differing, programmed.vectors.size(),
                                         same_vectors(received, defaults.vectors) ? ", all as on the defaults" : "", first_index,
                                         (first_index < received.size()) ? vector_text(received[first_index]) : "none",
                                         (first_index < programmed.vectors.size()) ? vector_text(programmed.vectors[first_index]) : "none"));
      foreach (received[index]) $display("note: %s: vector %0d %s", case_name, index, vector_text(received[index]));
    end else begin
      $display("config resume: %s: %0d vectors as on the programmed limits", case_name, received.size());
    end
    received.delete();
    programmed.vectors.delete();
    defaults.vectors.delete();
  endtask

  function automatic string counts_text(input counts_t counts);
    return $sformatf("%0d signatures, %0d overflows, %0d matches, %0d conflicts, %0d no-matches, %0d rejects",
                     counts.signatures, counts.overflows, counts.matched, counts.conflicts, counts.no_matches,
                     counts.rejects);
  endfunction

  // FRAME is read until it shows the frame, which freezes its counters
  task automatic check_counters(input int frame);
    logic [31:0] value;
    logic [31:0] words [6];
    counts_t seen;
    counts_t expected;
    int reads;

    if (!programmed.closed.exists(frame) || !defaults.closed.exists(frame)) stop($sformatf("frame %0d has not ended", frame));
    expected = programmed.closed[frame];
    if (same_counts(expected, defaults.closed[frame])) stop($sformatf("frame %0d counts the same on the default limits", frame));

    reads = 0;
    do begin
      apb_read(FRAME_ADDR, value);
      reads++;
    end while (value !== 32'(frame) && reads < 40);
    if (value !== 32'(frame)) begin
      fail_check(CHECK_COUNTERS, $sformatf("FRAME reads %0d after %0d reads, the snapshot of frame %0d did not arrive",
                                           value, reads, frame));
      return;
    end

    for (int index = 0; index < 6; index++) apb_read(SIGNATURES_ADDR + 12'(4 * index), words[index]);
    seen = '{int'(words[0]), int'(words[1]), int'(words[2]), int'(words[3]), int'(words[4]), int'(words[5])};
    if ($isunknown({words[0], words[1], words[2], words[3], words[4], words[5]}) || !same_counts(seen, expected)) begin
      fail_check(CHECK_COUNTERS, $sformatf("frame %0d counted %s, expected %s%s", frame, counts_text(seen),
                                           counts_text(expected), same_counts(seen, defaults.closed[frame]) ? ", as on the defaults" : ""));
    end else begin
      $display("config resume: %s: frame %0d counted %s", case_name, frame, counts_text(seen));
    end
  endtask

  // Vectors, then the counters of frames F + 1 and F + 2 when apb_pclk runs
  task automatic check_limit_frames();
    int last;
    settle();
    check_vectors();
    if (!apb_running) return;
    last = programmed.frame_number;
    check_counters(last - 1);
    close_limit_frames();
    settle();
    check_counters(last);
  endtask

  //--------------------------------------------------------------------------
  // Cases

  function automatic real later(input real first, input real second);
    return (first > second) ? first : second;
  endfunction

  function automatic real resume_bound();
    return RESUME_APB_CYCLES * APB_PERIOD + RESUME_CORE_CYCLES * core_period;
  endfunction

  // When the intake never opens, a core reset with apb_pclk running brings the core back for the
  // next case
  task automatic recover();
    $display("note: %s: the limits were not checked, a core reset with apb_pclk running follows", case_name);
    core_reset(6);
    wait_rise(4 * SWEEP_EDGES);
    if (!rose) stop("s_axis_tready did not rise after a core reset with apb_pclk running");
    wait_status_running("after the recovery reset");
  endtask

  // Cases 1 and 2: apb_pclk stopped from before the core reset until after its sweep
  task automatic run_stopped_reset(input int number, input int reset_cycles, input int restart_cycles);
    real reference;
    case_name = $sformatf("case %0d", number);
    expect_status(STATUS_RUNNING, "before apb_pclk stops");
    apb_stop();

    core_reset(reset_cycles);
    queue_limit_frames();
    repeat (restart_cycles) @(negedge core_clk);
    #(3.3);
    if (rose) fail_check(CHECK_CLOSED, $sformatf("s_axis_tready rose %0d core cycles after the release, with apb_pclk stopped",
                                                 rise_edge - release_edge));
    apb_restart();
    wait_rise(3000);

    if (!rose) begin
      fail_check(CHECK_RESTART, $sformatf("s_axis_tready stayed low for 3,000 core cycles after apb_pclk restarted %0d cycles after a %0d-cycle core reset",
                                          restart_cycles, reset_cycles));
      recover();
      return;
    end
    if (rise_edge - release_edge < SWEEP_EDGES) begin
      fail_check(CHECK_CLOSED, $sformatf("s_axis_tready rose %0d core cycles after the release, inside the sweep",
                                         rise_edge - release_edge));
    end
    reference = later(restart_time, sweep_end_time);
    if (rise_time > reference + resume_bound()) begin
      fail_check(CHECK_RESTART, $sformatf("s_axis_tready rose %0.1f ns after the first apb_pclk edge, bound %0.1f ns",
                                          rise_time - reference, resume_bound()));
    end else begin
      $display("config resume: %s: %0d-cycle reset, apb_pclk back %0d cycles after the release, s_axis_tready %0.1f ns after its first edge (bound %0.1f)",
               case_name, reset_cycles, restart_cycles, rise_time - reference, resume_bound());
    end

    check_limit_frames();
    wait_status_running("with the core running");
  endtask

  int resume_edges = 0;

  task automatic check_resume_after_sweep(input string which);
    wait_rise(SWEEP_EDGES + 2000);
    if (!rose) begin
      fail_check(CHECK_SECOND_RESET, $sformatf("s_axis_tready stayed low for 2,000 core cycles after the sweep of the %s", which));
      recover();
      return;
    end
    if (rise_edge - release_edge < SWEEP_EDGES) begin
      fail_check(CHECK_CLOSED, $sformatf("s_axis_tready rose %0d core cycles after the %s, inside the sweep",
                                         rise_edge - release_edge, which));
    end
    if (rise_time > sweep_end_time + resume_bound()) begin
      fail_check(CHECK_SECOND_RESET, $sformatf("s_axis_tready rose %0.1f ns after the sweep of the %s, bound %0.1f ns",
                                               rise_time - sweep_end_time, which, resume_bound()));
    end else begin
      $display("config resume: %s: s_axis_tready %0.1f ns after the sweep of the %s (bound %0.1f)", case_name,
               rise_time - sweep_end_time, which, resume_bound());
    end
    resume_edges = rise_edge - sweep_end_edge;
    check_limit_frames();
    wait_status_running("with the core running");
  endtask

  // Case 3: a second core reset during the sweep of the first, then resets just after a sweep, while
  // the configuration send may be on its way
  task automatic run_reset_in_sweep();
    int offsets [3];
    case_name = "case 3";
    expect_status(STATUS_RUNNING, "before the first reset");

    // STATUS is read once the reset has crossed to the APB side
    fork
      core_reset(40);
      begin
        repeat (5) @(posedge apb_pclk);
        expect_status(STATUS_IN_RESET, "while the core is held in reset");
      end
    join

    repeat (300) @(negedge core_clk);
    begin
      logic [31:0] status;
      apb_read(STATUS_ADDR, status);
      if (status[0] !== 1'b0) fail_check(CHECK_STATUS, $sformatf("STATUS reads %s during the sweep", status_text(status)));
      $display("config resume: %s: STATUS %s %0d core cycles into the sweep", case_name, status_text(status),
               core_edges - release_edge);
    end
    if (core_edges - release_edge > SWEEP_EDGES - 100) stop("the second reset would come after the sweep");
    if (rose) fail_check(CHECK_CLOSED, "s_axis_tready rose inside the sweep of the first reset");

    core_reset(6);
    queue_limit_frames();
    check_resume_after_sweep("second reset");

    // Resets at three points after a sweep, the last one just before the send that the sweep's end
    // allows has reached the core
    case_name = "case 3b";
    offsets[0] = 2;
    offsets[1] = (resume_edges > 4) ? resume_edges / 2 : 2;
    offsets[2] = (resume_edges > 4) ? resume_edges - 2 : 2;
    foreach (offsets[index]) begin
      core_reset(index + 1);
      while (core_edges < sweep_end_edge + offsets[index]) @(negedge core_clk);
      if (rose && rise_edge - release_edge < SWEEP_EDGES) begin
        fail_check(CHECK_CLOSED, $sformatf("s_axis_tready rose %0d core cycles after a release, inside the sweep",
                                           rise_edge - release_edge));
      end
    end
    core_reset(1);
    queue_limit_frames();
    check_resume_after_sweep($sformatf("last of four resets, after the sweeps before by %0d, %0d and %0d cycles",
                                       offsets[0], offsets[1], offsets[2]));
  endtask

  // Case 4: a BIST inside a stop of apb_pclk, and traffic before the clock runs again
  task automatic run_bist_in_stop();
    logic [31:0] status;
    int polls;
    int cycles;
    int stopped_edges;
    case_name = "case 4";
    expect_status(STATUS_RUNNING, "before apb_pclk stops");
    if (s_axis_tready !== 1'b1) stop("BIST with the intake closed");
    apb_stop();
    stopped_edges = apb_edges;

    fell = 0;
    fall_armed = 1;
    tap_steps(1'b1, 5);
    tap_steps(1'b0, 1);
    tap_instruction(IR_BIST_START);
    cycles = 0;
    while (!fell && cycles < 500) begin
      @(negedge core_clk);
      cycles++;
    end
    if (!fell) stop("s_axis_tready did not fall after BIST_START");
    programmed.clear_tables();
    defaults.clear_tables();
    arm_rise();
    queue_limit_frames();

    tap_instruction(IR_BIST_STATUS);
    polls = 0;
    do begin
      tap_steps(1'b0, 40);
      tap_status(status);
      polls++;
      if (polls > 80) stop($sformatf("BIST not done after %0d polls (BIST_STATUS %b)", polls, status));
    end while (status[0] !== 1'b1);
    if (status !== 32'h1) stop($sformatf("BIST_STATUS %b, expected done alone", status));

    wait_rise(2000);
    if (!rose) begin
      fail_check(CHECK_BIST_RESUME, "s_axis_tready stayed low for 2,000 core cycles after BIST_STATUS read done, with apb_pclk stopped");
      apb_restart();
      recover();
      return;
    end
    if (rise_edge - fall_edge > BIST_CYCLES + RESUME_CORE_CYCLES) begin
      fail_check(CHECK_BIST_RESUME, $sformatf("s_axis_tready was low for %0d core cycles across the BIST, bound %0d",
                                              rise_edge - fall_edge, BIST_CYCLES + RESUME_CORE_CYCLES));
    end else begin
      $display("config resume: %s: s_axis_tready low for %0d core cycles across the BIST with apb_pclk stopped (bound %0d)",
               case_name, rise_edge - fall_edge, BIST_CYCLES + RESUME_CORE_CYCLES);
    end
    check_limit_frames();
    if (apb_edges != stopped_edges) stop("apb_pclk ran during the BIST");

    // Nothing is sent after a BIST, so STATUS reads as before the stop from the first read
    apb_restart();
    repeat (3) expect_status(STATUS_RUNNING, "after apb_pclk restarts");
    close_limit_frames();
    settle();
    check_counters(programmed.frame_number - 1);
  endtask

  //--------------------------------------------------------------------------
  // Run

  initial begin
    if (!$value$plusargs("ways=%d", ways) || ways < 4 || ways > 6) begin
      $error("bench: give the copy's number of ways as +ways=N");
      $display("CONFIG RESUME FAIL");
      $finish;
    end
    programmed = new(LIMIT_X_PROGRAMMED, LIMIT_Y_PROGRAMMED, AGREE_PROGRAMMED, ways);
    defaults = new(LIMIT_X_DEFAULT, LIMIT_Y_DEFAULT, AGREE_DEFAULT, ways);

    start_up();
    wait_status_running("after the start-up reset");
    program_limits();

    // Both clocks running, the limits written before frame 1
    case_name = "baseline";
    queue_limit_frames();
    check_limit_frames();

    run_stopped_reset(1, 1, 700);
    run_stopped_reset(2, 20, 2400);
    run_reset_in_sweep();
    run_bist_in_stop();
    finish_run();
  end

endmodule
