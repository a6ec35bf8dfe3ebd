// Directed testbench of the six-way derivative's reads of the previous table set
module cfm_prev_reads_tb;

  localparam int WAYS = 6;
  localparam int BUCKETS = 512;
  localparam int MIN_WAYS = 3;
  localparam int STATUS_BITS = 2 * WAYS + 4;
  localparam real TCK_PERIOD = 40.0;
  localparam int ERRORS_SHOWN = 12;

  localparam logic [11:0] FRAME_ADDR = 12'h010;
  localparam logic [11:0] SIGNATURES_ADDR = 12'h014;
  localparam logic [11:0] MATCHES_ADDR = 12'h01C;
  localparam logic [11:0] CONFLICTS_ADDR = 12'h020;
  localparam logic [11:0] NO_MATCHES_ADDR = 12'h024;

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

  // Clocks with unrelated phases, core_clk at the derivative's 8.0 ns
  real core_period = 8.0;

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

  //--------------------------------------------------------------------------
  // Misses and verdict

  int read_count_misses = 0;
  int read_way_misses = 0;
  int write_way_misses = 0;
  int latch_misses = 0;
  int bench_misses = 0;
  int errors_shown = 0;

  typedef enum {MISS_READ_COUNT, MISS_READ_WAYS, MISS_WRITE_WAY, MISS_LATCH, MISS_BENCH} miss_t;

  // Every miss counts toward the verdict and the first few are printed as an $error, which also
  // makes the simulator exit non-zero. A block that reads every way misses on nearly every beat.
  task automatic miss(input miss_t kind, input string message);
    case (kind)
      MISS_READ_COUNT: read_count_misses++;
      MISS_READ_WAYS: read_way_misses++;
      MISS_WRITE_WAY: write_way_misses++;
      MISS_LATCH: latch_misses++;
      default: bench_misses++;
    endcase
    if (errors_shown < ERRORS_SHOWN || kind == MISS_LATCH || kind == MISS_BENCH) begin
      errors_shown++;
      $error("%s", message);
    end
  endtask

  function automatic int total_misses();
    return read_count_misses + read_way_misses + write_way_misses + latch_misses + bench_misses;
  endfunction

  task automatic stop(input string reason);
    miss(MISS_BENCH, reason);
    finish_run();
  endtask

  initial begin
    real limit_us;
    limit_us = 600.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    stop($sformatf("watchdog: the run did not end within %0.0f us", limit_us));
  end

  int unsigned random_state = 32'h6C07_8965;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  //--------------------------------------------------------------------------
  // Beats

  function automatic logic [8:0] bucket_of(input logic [23:0] signature);
    return signature[8:0] ^ signature[17:9] ^ {3'b000, signature[23:18]};
  endfunction

  // The upper 15 bits come from the salt and the lower 9 make the bucket
  function automatic logic [23:0] signature_for(input int bucket, input int salt);
    logic [14:0] upper;
    upper = 15'(salt * 32'h2F1B + 32'h1357);
    return {upper, 9'(bucket) ^ upper[8:0] ^ {3'b000, upper[14:9]}};
  endfunction

  function automatic logic [63:0] beat_of(input logic [23:0] signature, input int x, input int y, input bit start);
    return {17'h0, start, 11'(y), 11'(x), signature};
  endfunction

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
  int salt = 1;

  task automatic send_beat(input logic [63:0] data, input int gap = 0);
    item_t item;
    item.data = data;
    item.gap = gap;
    send_queue.push_back(item);
  endtask

  // A fresh signature into the bucket at a random position
  task automatic send(input int bucket, input bit start = 0, input int gap = 0);
    send_beat(beat_of(signature_for(bucket, salt), 11'(next_random()), 11'(next_random()), start), gap);
    salt++;
  endtask

  task automatic send_random(input int count);
    repeat (count) send(9'(next_random()));
  endtask

  task automatic send_many(input int bucket, input int count);
    repeat (count) send(bucket);
  endtask

  // TVALID and TDATA change on falling edges, and a beat counts as taken when TREADY was high at the
  // rising edge between
  always @(negedge core_clk) begin
    if (offer_live && offer_ready) begin
      accept(offer_item.data);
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
    s_axis_tdata <= offer_live ? offer_item.data : {next_random(), next_random()};
    offer_ready = (s_axis_tready === 1'b1);
  end

  task automatic wait_sent();
    int cycles;
    cycles = 0;
    while (send_queue.size() > 0 || offer_loaded) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > 20000) stop("s_axis_tready stayed low with beats to send");
    end
  endtask

  //--------------------------------------------------------------------------
  // Model of the occupancy, per bucket and frame

  // Counts saturate at WAYS as the occupancy array does, and raw counts do not
  int count_today [BUCKETS];
  int count_before [BUCKETS];
  int raw_today [BUCKETS];
  int raw_before [BUCKETS];
  bit parity = 0;
  int frame = 0;
  int frame_serial = 0;
  bit last_was_start = 0;
  int last_bucket = -1;

  // The same counts as they would be if a core reset (0) or a BIST (1) cleared nothing, to show
  // that the stimulus has beats whose expectation depends on each clear
  int shadow_today [2][BUCKETS];
  int shadow_before [2][BUCKETS];
  int clear_serial [2] = '{-10, -10};

  function automatic int ways_for(input int count);
    return (count <= MIN_WAYS) ? MIN_WAYS : count;
  endfunction

  function automatic int saturated(input int count);
    return (count > WAYS) ? WAYS : count;
  endfunction

  typedef struct {
    int number;
    int bucket;
    int frame;
    int previous_count;
    int ways;
    bit read_set_a;
    int write_way;
    bit start;
  } drive_t;

  drive_t drive_queue [$];

  // Coverage of the stimulus
  int seen_before [WAYS + 2];
  int seen_ways [WAYS + 1];
  int seen_start_high = 0;
  int seen_back_to_back = 0;
  int seen_behind_start = 0;
  int seen_cleared [2][2];
  int beats_checked = 0;
  int beats_lost = 0;

  task automatic clear_counts(input int kind);
    foreach (count_today[bucket]) begin
      count_today[bucket] = 0;
      count_before[bucket] = 0;
      raw_today[bucket] = 0;
      raw_before[bucket] = 0;
      shadow_today[1 - kind][bucket] = 0;
      shadow_before[1 - kind][bucket] = 0;
    end
    clear_serial[kind] = frame_serial;
  endtask

  task automatic accept(input logic [63:0] data);
    drive_t drive;
    int bucket;
    bit start;
    bucket = bucket_of(data[23:0]);
    start = data[46];
    accepted_total++;

    if (start) begin
      foreach (count_today[index]) begin
        count_before[index] = count_today[index];
        raw_before[index] = raw_today[index];
        count_today[index] = 0;
        raw_today[index] = 0;
        for (int kind = 0; kind < 2; kind++) begin
          shadow_before[kind][index] = shadow_today[kind][index];
          shadow_today[kind][index] = 0;
        end
      end
      parity = !parity;
      frame++;
      frame_serial++;
    end

    drive.number = accepted_total - 1;
    drive.bucket = bucket;
    drive.frame = frame;
    drive.previous_count = count_before[bucket];
    drive.ways = ways_for(count_before[bucket]);
    drive.read_set_a = parity;
    drive.write_way = (count_today[bucket] < WAYS) ? count_today[bucket] : -1;
    drive.start = start;
    drive_queue.push_back(drive);

    seen_before[(raw_before[bucket] > WAYS) ? WAYS + 1 : raw_before[bucket]]++;
    seen_ways[drive.ways]++;
    if (start && drive.ways > MIN_WAYS) seen_start_high++;
    if (start && last_was_start) seen_back_to_back++;
    if (!start && last_was_start && bucket == last_bucket) seen_behind_start++;
    for (int kind = 0; kind < 2; kind++) begin
      if (ways_for(shadow_before[kind][bucket]) != drive.ways) begin
        seen_cleared[kind][(frame_serial == clear_serial[kind]) ? 0 : 1]++;
      end
    end

    count_today[bucket] = saturated(count_today[bucket] + 1);
    raw_today[bucket]++;
    for (int kind = 0; kind < 2; kind++) begin
      shadow_today[kind][bucket] = saturated(shadow_today[kind][bucket] + 1);
    end
    last_was_start = start;
    last_bucket = bucket;
  endtask

  //--------------------------------------------------------------------------
  // Previous-set reads at the macro pins

  logic [WAYS-1:0] men_a;
  logic [WAYS-1:0] wen_a;
  logic [WAYS-1:0] men_b;
  logic [WAYS-1:0] wen_b;

  for (genvar w = 0; w < WAYS; w++) begin : g_pins
    assign men_a[w] = dut.u_core.g_way[w].u_way.u_sram_a.men;
    assign wen_a[w] = dut.u_core.g_way[w].u_way.u_sram_a.wen;
    assign men_b[w] = dut.u_core.g_way[w].u_way.u_sram_b.men;
    assign wen_b[w] = dut.u_core.g_way[w].u_way.u_sram_b.wen;
  end

  function automatic int ones(input logic [WAYS-1:0] bits);
    int total;
    total = 0;
    for (int w = 0; w < WAYS; w++) total += bits[w];
    return total;
  endfunction

  function automatic string set_name(input bit set_a);
    return set_a ? "A" : "B";
  endfunction

  bit monitor_on = 0;

  // The S2 registers drive the macros in the cycle before the edge that latches them, so a falling
  // edge sees a beat's drive. Only a beat reads, since the sweep and the retire write enable their
  // macros with the write enable high.
  always @(negedge core_clk) begin
    logic [WAYS-1:0] reads_a;
    logic [WAYS-1:0] reads_b;
    logic [WAYS-1:0] reads_previous;
    logic [WAYS-1:0] reads_current;
    logic [WAYS-1:0] writes_previous;
    logic [WAYS-1:0] writes_current;
    logic [WAYS-1:0] low_ways;
    logic [WAYS-1:0] write_expected;
    drive_t drive;
    string beat;

    if (monitor_on && core_rst_n === 1'b1) begin
      if ($isunknown({men_a, wen_a, men_b, wen_b})) begin
        miss(MISS_READ_COUNT, $sformatf("read count: macro enables unknown (men_a %b wen_a %b men_b %b wen_b %b)",
                                        men_a, wen_a, men_b, wen_b));
      end else begin
        reads_a = men_a & ~wen_a;
        reads_b = men_b & ~wen_b;
        if (reads_a != '0 || reads_b != '0) begin
          if (drive_queue.size() == 0) begin
            miss(MISS_READ_COUNT, $sformatf("read count: reads of set A %b and set B %b with no beat due",
                                            reads_a, reads_b));
          end else begin
            drive = drive_queue.pop_front();
            beats_checked++;
            reads_previous = drive.read_set_a ? reads_a : reads_b;
            reads_current = drive.read_set_a ? reads_b : reads_a;
            writes_previous = drive.read_set_a ? (men_a & wen_a) : (men_b & wen_b);
            writes_current = drive.read_set_a ? (men_b & wen_b) : (men_a & wen_a);
            low_ways = WAYS'((1 << drive.ways) - 1);
            write_expected = (drive.write_way < 0) ? '0 : WAYS'(1 << drive.write_way);
            beat = $sformatf("beat %0d (frame %0d, bucket %03h%s, previous count %0d)", drive.number, drive.frame,
                             drive.bucket, drive.start ? ", frame start" : "", drive.previous_count);

            if (ones(reads_previous) != drive.ways) begin
              miss(MISS_READ_COUNT, $sformatf("read count: %s read %0d ways of set %s (%b), expected %0d",
                                              beat, ones(reads_previous), set_name(drive.read_set_a),
                                              reads_previous, drive.ways));
            end else if (reads_previous != low_ways) begin
              miss(MISS_READ_WAYS, $sformatf("read ways: %s read ways %b of set %s, expected %b", beat,
                                             reads_previous, set_name(drive.read_set_a), low_ways));
            end
            if (reads_current != '0) begin
              miss(MISS_READ_WAYS, $sformatf("read ways: %s read ways %b of the current set %s", beat,
                                             reads_current, set_name(!drive.read_set_a)));
            end
            if (writes_current != write_expected || writes_previous != '0) begin
              miss(MISS_WRITE_WAY, $sformatf("write way: %s wrote ways %b of set %s and %b of set %s, expected %b",
                                             beat, writes_current, set_name(!drive.read_set_a), writes_previous,
                                             set_name(drive.read_set_a), write_expected));
            end
          end
        end
      end
    end
  end

  // Every beat taken must have had its drive once the input has been idle for a while
  task automatic settle();
    wait_sent();
    repeat (16) @(negedge core_clk);
    if (drive_queue.size() > 0) begin
      miss(MISS_READ_COUNT, $sformatf("read count: beat %0d (bucket %03h) never read the previous set",
                                      drive_queue[0].number, drive_queue[0].bucket));
      drive_queue.delete();
    end
  endtask

  //--------------------------------------------------------------------------
  // Vector output, always ready

  logic [63:0] vectors [$];
  int vectors_total = 0;

  always @(negedge core_clk) begin
    if (m_axis_tvalid === 1'b1 && core_rst_n === 1'b1) begin
      vectors.push_back(m_axis_tdata);
      vectors_total++;
    end
  end

  //--------------------------------------------------------------------------
  // Resets

  task automatic wait_intake_open();
    int cycles;
    cycles = 0;
    while (s_axis_tready !== 1'b1) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > 3000) stop("s_axis_tready did not rise after the sweep");
    end
  endtask

  // Traffic that the reset cuts off is lost, and the occupancy starts afresh
  task automatic core_reset(input int cycles = 6);
    @(negedge core_clk);
    #(1.9);
    core_rst_n = 1'b0;
    beats_lost += drive_queue.size() + send_queue.size() + offer_loaded;
    send_queue.delete();
    offer_loaded = 0;
    offer_live = 0;
    drive_queue.delete();
    clear_counts(0);
    parity = 0;
    frame = 0;
    last_was_start = 0;
    repeat (cycles) @(negedge core_clk);
    #(2.3);
    core_rst_n = 1'b1;
    wait_intake_open();
  endtask

  task automatic start_up();
    #(97.3);
    por_n = 1'b1;
    #(13.1);
    apb_presetn = 1'b1;
    #(21.7);
    core_rst_n = 1'b1;
    wait_intake_open();
    monitor_on = 1;
  endtask

  //--------------------------------------------------------------------------
  // APB reads, on falling edges of apb_pclk

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1) @(negedge apb_pclk);
    data = apb_prdata;
    if (apb_pslverr !== 1'b0) stop($sformatf("bench: PSLVERR on a read of %03h", address));
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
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

  // From Run-Test/Idle to Run-Test/Idle through Update-IR
  task automatic tap_instruction(input logic [3:0] code);
    bit tdo;
    tap_steps(1'b1, 2);
    tap_steps(1'b0, 2);
    for (int index = 0; index < 4; index++) tap_edge(index == 3, code[index], tdo);
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 1);
  endtask

  task automatic tap_status(output logic [STATUS_BITS-1:0] status);
    bit tdo;
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 2);
    for (int index = 0; index < STATUS_BITS; index++) begin
      tap_edge(index == STATUS_BITS - 1, 1'b0, tdo);
      status[index] = tdo;
    end
    tap_steps(1'b1, 1);
    tap_steps(1'b0, 1);
  endtask

  // The BIST's sweep clears the occupancy and the previous-frame counts as a core reset does
  task automatic run_bist();
    logic [STATUS_BITS-1:0] status;
    int polls;
    settle();
    if (s_axis_tready !== 1'b1) stop("bench: BIST with the intake closed");
    clear_counts(1);
    last_was_start = 0;
    tap_steps(1'b1, 5);
    tap_steps(1'b0, 1);
    tap_instruction(IR_BIST_START);
    tap_instruction(IR_BIST_STATUS);
    polls = 0;
    do begin
      tap_steps(1'b0, 40);
      tap_status(status);
      polls++;
      if (polls > 80) stop($sformatf("bench: BIST not done after %0d polls (status %b)", polls, status));
    end while (status[0] !== 1'b1);
    if (status !== STATUS_BITS'(1)) stop($sformatf("bench: BIST_STATUS %b, expected done alone", status));
    wait_intake_open();
    $display("note: BIST done at %0.1f ns, BIST_STATUS %b", $realtime, status);
  endtask

  //--------------------------------------------------------------------------
  // Read counts over many frames

  // Buckets of the read-count frames, named by their use
  localparam int START_FULL = 'h0A1;
  localparam int START_FOUR = 'h0B2;
  localparam int SHORT_FRAMES = 'h1A6;
  localparam int START_FIVE = 'h1B5;
  localparam int RESET_FULL = 'h0C6;
  localparam int RESET_FOUR = 'h0D4;
  localparam int RESET_TODAY = 'h0E4;
  localparam int BIST_FULL = 'h146;
  localparam int BIST_FIVE = 'h15C;
  localparam int BIST_TODAY = 'h164;

  function automatic int fill_bucket(input int count);
    return 'h100 + count * 'h11;
  endfunction

  task automatic run_read_counts(input bit with_bist);
    int reset_at;

    // Frame 0 after the start-up reset
    send_many(START_FULL, 7);
    for (int index = 0; index < 4; index++) begin
      send(START_FOUR);
      send_random(1);
    end

    // Frame 1: every count from 0 to 8 in its own bucket, round robin, then two more back to back
    send(START_FULL, 1);
    send(START_FULL);
    send(START_FOUR);
    for (int round = 0; round < 8; round++) begin
      for (int count = 1; count <= 8; count++) begin
        if (round < count) send(fill_bucket(count));
      end
    end
    send_many(fill_bucket(8), 2);
    send_random(10);

    // Frame 2 probes each of them
    send(fill_bucket(5), 1);
    send(fill_bucket(5));
    for (int count = 0; count <= 8; count++) send(fill_bucket(count));
    send_many(SHORT_FRAMES, 6);
    send_random(5);

    // Frames 3 to 5 of one beat each, back to back
    send(SHORT_FRAMES, 1);
    send(SHORT_FRAMES, 1);
    send(fill_bucket(4), 1);

    // Frames 6 and 7
    send(START_FIVE, 1);
    send_many(START_FIVE, 4);
    send_random(3);
    send(START_FIVE, 1);
    send_many(RESET_FULL, 6);
    send_many(RESET_FOUR, 4);
    send_random(4);

    // Frame 8, cut by a core reset with beats in flight
    send(RESET_FULL, 1);
    send(RESET_FOUR);
    send_many(RESET_TODAY, 4);
    reset_at = accepted_total + send_queue.size() + offer_loaded + 6;
    for (int index = 0; index < 12; index++) begin
      if (index % 3 == 0) send(RESET_FULL);
      else send_random(1);
    end
    wait (accepted_total >= reset_at);
    core_reset();

    // Frame 0 after the reset, with the previous-frame counts cleared
    send_many(RESET_FULL, 6);
    send(RESET_FOUR);
    send_random(3);

    // Frame 1 reads frame 0's counts
    send(9'(next_random()), 1);
    send(RESET_FULL);
    send(RESET_TODAY);
    send(RESET_FOUR);
    send_random(4);

    // Frame 2 fills, and a BIST cuts frame 3
    send(9'(next_random()), 1);
    send_many(BIST_FULL, 6);
    send_many(BIST_FIVE, 5);
    send_random(3);
    send(BIST_FULL, 1);
    send(BIST_FIVE);
    send_many(BIST_TODAY, 4);
    send_random(2);
    if (with_bist) run_bist();
    send(BIST_FULL);
    send(BIST_FIVE);
    send(BIST_TODAY);
    send_random(2);

    // Frame 4 reads only what came after the BIST
    send(BIST_TODAY, 1);
    send(BIST_FULL);
    send(BIST_FIVE);
    send(9'(next_random()), 1);
    settle();
  endtask

  //--------------------------------------------------------------------------
  // Stale output latch across a core reset

  // A way that a beat does not read keeps its macro's output latch, and the sweep after a core reset
  // only writes. An entry of frame 1 left in way 3 or 5 of set B before the reset therefore carries
  // the previous frame number again in frame 2 after it, and only the gate at S5 keeps it out.

  localparam int LATCH_BUCKET_3 = 'h0E1;
  localparam int LATCH_BUCKET_5 = 'h1E2;
  localparam int FRAME_GAP = 60;

  logic [63:0] latch_expected [2];

  task automatic run_latch_case();
    logic [23:0] signature_3;
    logic [23:0] signature_5;
    logic [31:0] value;
    logic [31:0] signature_count;
    logic [31:0] match_count;
    logic [31:0] conflict_count;
    logic [31:0] no_match_count;
    int polls;
    int found;

    signature_3 = signature_for(LATCH_BUCKET_3, 'h4A11);
    signature_5 = signature_for(LATCH_BUCKET_5, 'h4A55);

    // Frame 1 puts the signatures into set B, way 3 of one bucket and way 5 of the other
    core_reset();
    send('h011, 1);
    send_many(LATCH_BUCKET_3, 3);
    send_beat(beat_of(signature_3, 500, 300, 0));
    send_many(LATCH_BUCKET_5, 5);
    send_beat(beat_of(signature_5, 1200, 900, 0));

    // Frame 2 reads both buckets of set B, way 5 last, and the reset leaves the macros' latches
    send('h022, 1, FRAME_GAP);
    send(LATCH_BUCKET_5);
    send(LATCH_BUCKET_3);
    settle();
    core_reset();
    vectors.delete();

    // Frame 1 after the reset writes the signatures again into way 0, a few pixels away
    send('h033, 1, FRAME_GAP);
    send_beat(beat_of(signature_3, 505, 302, 0));
    send_beat(beat_of(signature_5, 1196, 907, 0));

    // Frame 2 probes with a previous count of 1, so ways 3 to 5 are not read
    send('h044, 1, FRAME_GAP);
    send_beat(beat_of(signature_3, 510, 306, 0));
    send_beat(beat_of(signature_5, 1190, 911, 0));
    latch_expected[0] = {18'd2, 12'(306 - 302), 12'(510 - 505), 11'd306, 11'd510};
    latch_expected[1] = {18'd2, 12'(911 - 907), 12'(1190 - 1196), 11'd911, 11'd1190};

    // Frame 3 closes frame 2 for its counters
    send('h055, 1, FRAME_GAP);
    settle();
    repeat (20) @(negedge core_clk);

    found = 0;
    for (int index = 0; index < 2; index++) begin
      if (index < vectors.size() && vectors[index] === latch_expected[index]) begin
        found++;
      end else begin
        miss(MISS_LATCH, $sformatf("latch case: probe %0d of frame 2 after the reset gave %s, expected vector %016h",
                                   index, (index < vectors.size()) ? $sformatf("%016h", vectors[index]) : "no vector",
                                   latch_expected[index]));
      end
    end
    if (vectors.size() > 2) begin
      miss(MISS_LATCH, $sformatf("latch case: %0d vectors after the reset, expected 2", vectors.size()));
    end

    polls = 0;
    do begin
      apb_read(FRAME_ADDR, value);
      polls++;
      if (polls > 50) stop($sformatf("bench: FRAME stayed at %0d, the snapshot of frame 2 did not arrive", value));
    end while (value != 2);
    apb_read(SIGNATURES_ADDR, signature_count);
    apb_read(MATCHES_ADDR, match_count);
    apb_read(CONFLICTS_ADDR, conflict_count);
    apb_read(NO_MATCHES_ADDR, no_match_count);
    if (signature_count != 3) stop($sformatf("bench: frame 2 counted %0d signatures, expected 3", signature_count));
    if (conflict_count != 0 || match_count != 2) begin
      miss(MISS_LATCH, $sformatf("latch case: frame 2 counted %0d matches and %0d conflicts, expected 2 and 0",
                                 match_count, conflict_count));
    end
    $display("note: latch case: %0d of 2 vectors, frame 2 counted %0d matches, %0d conflicts, %0d no-matches",
             found, match_count, conflict_count, no_match_count);
  endtask

  //--------------------------------------------------------------------------
  // Run and summary

  bit finished = 0;

  task automatic finish_run();
    if (finished) return;
    finished = 1;
    $display("prev reads: %0d beats checked (%0d lost to resets), ways read 3/4/5/6 by %0d/%0d/%0d/%0d beats, %0d vectors",
             beats_checked, beats_lost, seen_ways[3], seen_ways[4], seen_ways[5], seen_ways[6], vectors_total);
    $display("prev reads: previous counts 0..6 and overflowed seen by %0d %0d %0d %0d %0d %0d %0d %0d beats",
             seen_before[0], seen_before[1], seen_before[2], seen_before[3], seen_before[4], seen_before[5],
             seen_before[6], seen_before[7]);
    $display("prev reads: frame starts reading more than 3 ways %0d, back to back %0d, beats behind a start %0d",
             seen_start_high, seen_back_to_back, seen_behind_start);
    $display("prev reads: beats that a clear changed, core reset %0d in its frame and %0d after, BIST %0d and %0d",
             seen_cleared[0][0], seen_cleared[0][1], seen_cleared[1][0], seen_cleared[1][1]);
    if (total_misses() == 0) begin
      $display("PREV READS PASS");
    end else begin
      $display("PREV READS FAIL: read count %0d, read ways %0d, write way %0d, latch case %0d, bench %0d",
               read_count_misses, read_way_misses, write_way_misses, latch_misses, bench_misses);
`ifdef VERILATOR
      // Its $error and $stop leave the exit status at 0 once +verilator+error+limit is raised
      $fatal(1, "prev reads failed");
`endif
    end
    $finish;
  endtask

  task automatic check_coverage(input bit with_bist);
    for (int count = 0; count <= WAYS + 1; count++) begin
      if (seen_before[count] == 0) stop($sformatf("coverage: no beat with a previous count of %0d", count));
    end
    for (int ways = MIN_WAYS; ways <= WAYS; ways++) begin
      if (seen_ways[ways] == 0) stop($sformatf("coverage: no beat to read %0d ways", ways));
    end
    if (seen_start_high == 0 || seen_back_to_back < 2 || seen_behind_start == 0) begin
      stop("coverage: frame starts not covered");
    end
    if (seen_cleared[0][0] == 0 || seen_cleared[0][1] == 0) stop("coverage: no beat depends on the core reset's clear");
    if (with_bist && (seen_cleared[1][0] == 0 || seen_cleared[1][1] == 0)) begin
      stop("coverage: no beat depends on the BIST's clear");
    end
  endtask

  initial begin
    bit with_bist;
    with_bist = !$test$plusargs("no_bist");
    start_up();
    run_read_counts(with_bist);
    run_latch_case();
    check_coverage(with_bist);
    finish_run();
  end

endmodule
