// Matcher core: the pipeline from the intake register to the output FIFO, in the core clock.
// A beat is hashed in S1, takes its table way from the occupancy array in S2, writes the current set
// and reads the previous set through the macros' own latch (S3, S4), is compared way by way in S5
// and selected and filtered in S6, and its vector reaches the output register at the seventh edge.
// Frame state changes only when a frame-start beat enters S1 with no older beat in S1..S5.
module cfm_core
  import cfm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Feature input and vector output
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  // Configuration, a one-cycle load from the APB side
  input  logic        cfg_load,
  input  logic [10:0] cfg_limit_x,
  input  logic [10:0] cfg_limit_y,
  input  logic [10:0] cfg_agree,

  // Status and per-frame counters
  output logic        core_ready,
  output logic        snap_offer,
  output logic [17:0] snap_frame,
  output logic [23:0] snap_signatures,
  output logic [23:0] snap_overflows,
  output logic [23:0] snap_matches,
  output logic [23:0] snap_conflicts,
  output logic [23:0] snap_no_matches,
  output logic [23:0] snap_rejects,

  // BIST controller
  input  logic        bist_request,
  output logic        bist_drained,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [11:0] bist_fail,
  input  logic        bist_finished
);

  localparam int BOUND_BITS = POS_BITS + 3;

  // Intake and S1
  logic                   next_valid;
  logic                   next_frame_start;
  logic [SIG_BITS-1:0]    next_sig;
  logic [POS_BITS-1:0]    next_x;
  logic [POS_BITS-1:0]    next_y;
  logic                   frame_swap;
  logic                   s1_valid;
  logic                   s1_frame_start;
  logic [SIG_BITS-1:0]    s1_sig;
  logic [POS_BITS-1:0]    s1_x;
  logic [POS_BITS-1:0]    s1_y;
  logic                   s1_clk;

  // S2 and the table drive
  logic                   s2_valid;
  logic [BUCKET_BITS-1:0] table_address;
  logic [ENTRY_BITS-1:0]  table_entry;
  logic                   table_clk;
  logic [WAYS-1:0]        men_a;
  logic [WAYS-1:0]        wen_a;
  logic                   ren_a;
  logic [WAYS-1:0]        men_b;
  logic [WAYS-1:0]        wen_b;
  logic                   ren_b;
  logic                   s2_overflow;

  // S3 to S5
  logic                   s3_valid;
  logic [SIG_BITS-1:0]    s3_sig;
  logic [POS_BITS-1:0]    s3_x;
  logic [POS_BITS-1:0]    s3_y;
  logic                   s3_overflow;
  logic                   s3_grid_valid;
  logic [VEC_BITS-1:0]    predicted_dx;
  logic [VEC_BITS-1:0]    predicted_dy;
  logic                   s3_clk;
  logic                   s4_valid;
  logic [SIG_BITS-1:0]    s4_sig;
  logic [POS_BITS-1:0]    s4_x;
  logic [POS_BITS-1:0]    s4_y;
  logic [BOUND_BITS-1:0]  motion_x;
  logic [BOUND_BITS-1:0]  motion_y;
  logic [BOUND_BITS-1:0]  s4_window_low_x;
  logic [BOUND_BITS-1:0]  s4_window_high_x;
  logic [BOUND_BITS-1:0]  s4_window_low_y;
  logic [BOUND_BITS-1:0]  s4_window_high_y;
  logic [BOUND_BITS-1:0]  s4_agree_low_x;
  logic [BOUND_BITS-1:0]  s4_agree_high_x;
  logic [BOUND_BITS-1:0]  s4_agree_low_y;
  logic [BOUND_BITS-1:0]  s4_agree_high_y;
  logic                   s4_grid_valid;
  logic                   s4_overflow;
  logic                   s4_clk;
  logic                   s5_valid;
  logic [POS_BITS-1:0]    s5_x;
  logic [POS_BITS-1:0]    s5_y;
  logic                   s5_grid_valid;
  logic                   s5_overflow;
  logic                   s5_clk;
  logic [WAYS-1:0]        candidate;
  logic [WAYS-1:0]        agreeing;
  logic [WAYS-1:0][VEC_BITS-1:0] way_dx;
  logic [WAYS-1:0][VEC_BITS-1:0] way_dy;

  // S6 and output
  logic                   s6_valid;
  logic                   s6_overflow;
  logic                   s6_match;
  logic                   s6_conflict;
  logic                   s6_no_match;
  logic                   s6_reject;
  logic                   s6_pass;
  logic [VEC_BITS-1:0]    s6_dx;
  logic [VEC_BITS-1:0]    s6_dy;
  logic [POS_BITS-1:0]    s6_x;
  logic [POS_BITS-1:0]    s6_y;
  logic [4:0]             fifo_used;

  // Frame state, configuration and sweep
  logic [FRAME_BITS-1:0]  current_frame;
  logic [FRAME_BITS-1:0]  previous_frame;
  logic                   parity;
  logic                   pending;
  logic                   configuring;
  logic                   configured;
  logic [LIMIT_BITS-1:0]  pending_limit_x;
  logic [LIMIT_BITS-1:0]  pending_limit_y;
  logic [LIMIT_BITS-1:0]  pending_agree;
  logic [LIMIT_BITS-1:0]  limit_x_held;
  logic [LIMIT_BITS-1:0]  limit_y_held;
  logic [LIMIT_BITS-1:0]  agree_held;
  logic [LIMIT_BITS-1:0]  limit_x;
  logic [LIMIT_BITS-1:0]  limit_y;
  logic [LIMIT_BITS-1:0]  agree;
  logic                   pending_clk;
  logic                   active_clk;
  logic                   sweeping;
  logic [BUCKET_BITS-1:0] sweep_address;
  logic [2*WAYS-1:0]      table_fail;
  logic [1:0]             grid_fail;

  // Intake
  cfm_intake u_intake (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .stage_valid({s6_valid, s5_valid, s4_valid, s3_valid, s2_valid, s1_valid}),
    .fifo_used(fifo_used),
    .sweeping(sweeping),
    .configured(configured),
    .bist_request(bist_request),
    .bist_en(bist_en),
    .bist_drained(bist_drained),
    .next_valid(next_valid),
    .next_frame_start(next_frame_start),
    .next_sig(next_sig),
    .next_x(next_x),
    .next_y(next_y)
  );

  assign frame_swap = next_valid & next_frame_start;

  // S1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_frame_start <= 1'b0;
    end else begin
      s1_valid <= next_valid;
      s1_frame_start <= frame_swap;
    end
  end

  cfm_clock_gate u_s1_gate (
    .clk(clk),
    .enable(next_valid),
    .test_enable(scan_en),
    .gated_clk(s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_sig <= next_sig;
    s1_x <= next_x;
    s1_y <= next_y;
  end

  // S2 occupancy
  cfm_occupancy u_occupancy (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .next_valid(next_valid),
    .next_bucket(bucket_of(next_sig)),
    .s1_valid(s1_valid),
    .s1_frame_start(s1_frame_start),
    .parity(parity),
    .sweeping(sweeping),
    .men_a(men_a),
    .wen_a(wen_a),
    .ren_a(ren_a),
    .men_b(men_b),
    .wen_b(wen_b),
    .ren_b(ren_b),
    .overflow(s2_overflow)
  );

  // S2 table address and entry, which also carry the beat's fields on to S3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  cfm_clock_gate u_table_gate (
    .clk(clk),
    .enable(s1_valid | sweeping),
    .test_enable(scan_en),
    .gated_clk(table_clk)
  );

  always_ff @(posedge table_clk) begin
    table_address <= sweeping ? sweep_address : bucket_of(s1_sig);
    table_entry <= sweeping ? '0 : {current_frame, s1_y, s1_x, s1_sig};
  end

  // S3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  cfm_clock_gate u_s3_gate (
    .clk(clk),
    .enable(s2_valid),
    .test_enable(scan_en),
    .gated_clk(s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_sig <= table_entry[SIG_BITS-1:0];
    s3_x <= table_entry[SIG_BITS +: POS_BITS];
    s3_y <= table_entry[SIG_BITS+POS_BITS +: POS_BITS];
    s3_overflow <= s2_overflow;
  end

  // S4 probe key
  // The window and agreement tests become bounds on the stored position, which S5 only compares.
  // The grid vector arrives late in the cycle, so it is taken off last.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  assign motion_x = BOUND_BITS'($signed(predicted_dx));
  assign motion_y = BOUND_BITS'($signed(predicted_dy));

  cfm_clock_gate u_s4_gate (
    .clk(clk),
    .enable(s3_valid),
    .test_enable(scan_en),
    .gated_clk(s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_sig <= s3_sig;
    s4_x <= s3_x;
    s4_y <= s3_y;
    s4_window_low_x <= (BOUND_BITS'(s3_x) - BOUND_BITS'(limit_x)) - motion_x;
    s4_window_high_x <= (BOUND_BITS'(s3_x) + BOUND_BITS'(limit_x)) - motion_x;
    s4_window_low_y <= (BOUND_BITS'(s3_y) - BOUND_BITS'(limit_y)) - motion_y;
    s4_window_high_y <= (BOUND_BITS'(s3_y) + BOUND_BITS'(limit_y)) - motion_y;
    s4_agree_low_x <= (BOUND_BITS'(s3_x) - BOUND_BITS'(agree)) - motion_x;
    s4_agree_high_x <= (BOUND_BITS'(s3_x) + BOUND_BITS'(agree)) - motion_x;
    s4_agree_low_y <= (BOUND_BITS'(s3_y) - BOUND_BITS'(agree)) - motion_y;
    s4_agree_high_y <= (BOUND_BITS'(s3_y) + BOUND_BITS'(agree)) - motion_y;
    s4_grid_valid <= s3_grid_valid;
    s4_overflow <= s3_overflow;
  end

  // S5
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  cfm_clock_gate u_s5_gate (
    .clk(clk),
    .enable(s4_valid),
    .test_enable(scan_en),
    .gated_clk(s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_x <= s4_x;
    s5_y <= s4_y;
    s5_grid_valid <= s4_grid_valid;
    s5_overflow <= s4_overflow;
  end

  // Table ways
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    cfm_table_way u_way (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .men_a(men_a[w]),
      .wen_a(wen_a[w]),
      .ren_a(ren_a),
      .men_b(men_b[w]),
      .wen_b(wen_b[w]),
      .ren_b(ren_b),
      .address(table_address),
      .entry(table_entry),
      .load_a(bist_en | (s3_valid & parity)),
      .load_b(bist_en | (s3_valid & !parity)),
      .probe_valid(s4_valid),
      .parity(parity),
      .previous_frame(previous_frame),
      .previous_known(|previous_frame),
      .sig(s4_sig),
      .x(s4_x),
      .y(s4_y),
      .window_low_x(s4_window_low_x),
      .window_high_x(s4_window_high_x),
      .window_low_y(s4_window_low_y),
      .window_high_y(s4_window_high_y),
      .agree_low_x(s4_agree_low_x),
      .agree_high_x(s4_agree_high_x),
      .agree_low_y(s4_agree_low_y),
      .agree_high_y(s4_agree_high_y),
      .candidate(candidate[w]),
      .agreeing(agreeing[w]),
      .dx(way_dx[w]),
      .dy(way_dy[w]),
      .bist_en(bist_en),
      .bist_men(bist_men),
      .bist_wen(bist_wen),
      .bist_ren(bist_ren),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_compare(bist_compare),
      .bist_expect(bist_expect),
      .bist_clear(bist_clear),
      .bist_fail({table_fail[WAYS+w], table_fail[w]})
    );
  end

  // Grid
  cfm_grid u_grid (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .parity(parity),
    .frame_swap(frame_swap),
    .sweeping(sweeping),
    .sweep_address(sweep_address),
    .s1_valid(s1_valid),
    .s1_cell(cell_of(s1_x, s1_y)),
    .s2_valid(s2_valid),
    .s3_grid_valid(s3_grid_valid),
    .predicted_dx(predicted_dx),
    .predicted_dy(predicted_dy),
    .write(s6_pass),
    .write_cell(cell_of(s6_x, s6_y)),
    .write_dx(s6_dx),
    .write_dy(s6_dy),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(grid_fail)
  );

  assign bist_fail = {grid_fail, table_fail};

  // S6
  cfm_select u_select (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .s5_valid(s5_valid),
    .s5_grid_valid(s5_grid_valid),
    .s5_overflow(s5_overflow),
    .s5_x(s5_x),
    .s5_y(s5_y),
    .candidate(candidate),
    .agreeing(agreeing),
    .way_dx(way_dx),
    .way_dy(way_dy),
    .valid(s6_valid),
    .overflow(s6_overflow),
    .match(s6_match),
    .conflict(s6_conflict),
    .no_match(s6_no_match),
    .reject(s6_reject),
    .pass(s6_pass),
    .dx(s6_dx),
    .dy(s6_dy),
    .x(s6_x),
    .y(s6_y)
  );

  // Output FIFO
  cfm_out_fifo u_out_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(s6_pass),
    .push_data({current_frame, s6_dy, s6_dx, s6_y, s6_x}),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .used(fifo_used)
  );

  // Frame state and counters
  cfm_frame_counters u_frame_counters (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .frame_swap(frame_swap),
    .s6_valid(s6_valid),
    .s6_overflow(s6_overflow),
    .s6_match(s6_match),
    .s6_conflict(s6_conflict),
    .s6_no_match(s6_no_match),
    .s6_reject(s6_reject),
    .current_frame(current_frame),
    .previous_frame(previous_frame),
    .parity(parity),
    .snap_offer(snap_offer),
    .snap_frame(snap_frame),
    .snap_signatures(snap_signatures),
    .snap_overflows(snap_overflows),
    .snap_matches(snap_matches),
    .snap_conflicts(snap_conflicts),
    .snap_no_matches(snap_no_matches),
    .snap_rejects(snap_rejects)
  );

  // Configuration, pending until the next frame start
  // The first value to arrive after a core reset becomes active one cycle later instead, and the
  // intake takes no beat until then. Otherwise the frames after a core reset would run on the
  // defaults until the next frame start, although the APB side holds programmed values.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      configuring <= 1'b0;
      configured <= 1'b0;
    end else begin
      pending <= cfg_load | (pending & !frame_swap & !configuring);
      configuring <= cfg_load & !configuring & !configured;
      configured <= configured | configuring;
    end
  end

  cfm_clock_gate u_pending_gate (
    .clk(clk),
    .enable(cfg_load),
    .test_enable(scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_limit_x <= cfg_limit_x;
    pending_limit_y <= cfg_limit_y;
    pending_agree <= cfg_agree;
  end

  // Active values are held XORed with their defaults, so that every flop resets to 0
  cfm_clock_gate u_active_gate (
    .clk(clk),
    .enable((frame_swap & pending) | configuring),
    .test_enable(scan_en),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      limit_x_held <= '0;
      limit_y_held <= '0;
      agree_held <= '0;
    end else begin
      limit_x_held <= pending_limit_x ^ LIMIT_X_DEFAULT;
      limit_y_held <= pending_limit_y ^ LIMIT_Y_DEFAULT;
      agree_held <= pending_agree ^ AGREE_DEFAULT;
    end
  end

  assign limit_x = limit_x_held ^ LIMIT_X_DEFAULT;
  assign limit_y = limit_y_held ^ LIMIT_Y_DEFAULT;
  assign agree = agree_held ^ AGREE_DEFAULT;

  // Sweep
  cfm_sweep u_sweep (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .bist_request(bist_request),
    .bist_en(bist_en),
    .bist_finished(bist_finished),
    .sweeping(sweeping),
    .address(sweep_address),
    .core_ready(core_ready)
  );

endmodule
