// Memory BIST controller, running March C- on all twelve macros at once through their BIST ports.
// A start request from the TAP stops the core's intake, and once the pipeline has drained we
// raise A_BIST_EN between two idle cycles, run the 5,120 operations, and drop it the same way.
// The finished pulse then starts the core's sweep, and done is set when core_ready returns.
module cfm_bist_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // Start handshake with the TAP, and status back to it
  input  logic       start_request,
  output logic       start_acknowledge,
  output logic       done,
  output logic       running,

  // Core
  input  logic       core_ready,
  output logic       bist_request,
  input  logic       bist_drained,
  output logic       bist_en,
  output logic       bist_men,
  output logic       bist_wen,
  output logic       bist_ren,
  output logic [8:0] bist_addr,
  output logic       bist_data,
  output logic       bist_compare,
  output logic       bist_expect,
  output logic       bist_clear,
  output logic       bist_finished
);

  typedef enum logic [3:0] {
    IDLE,
    DRAIN,
    PAUSE_BEFORE,
    ENABLE,
    MARCH,
    PAUSE_AFTER,
    DISABLE,
    FINISH,
    SWEEP_START,
    SWEEP
  } bist_state_t;

  localparam logic [8:0] ADDRESS_TOP = 9'd511;

  bist_state_t state;
  bist_state_t state_next;

  logic        request_sync;
  logic        start;
  logic        engine_clk;

  logic [2:0]  element;
  logic        phase;
  logic        descending;
  logic        two_ops;
  logic        address_last;
  logic        element_done;
  logic        march_last;

  logic [2:0]  element_next;
  logic        phase_next;
  logic [8:0]  address_next;
  logic        two_ops_next;
  logic        write_next;
  logic        write_pattern_next;
  logic        read_pattern_next;
  logic        pattern_next;
  logic        access_next;

  logic        read_delay;
  logic        expect_delay;

  // Start handshake
  // The acknowledge and the request synchronizer both come out of reset high, so a request that
  // a core reset meets is dropped by the TAP instead of running twice.
  cfm_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_start_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(start_request),
    .q(request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_acknowledge <= 1'b1;
    end else begin
      start_acknowledge <= request_sync;
    end
  end

  assign start = request_sync & !start_acknowledge & (state == IDLE);

  // Engine clock gate
  // It opens during reset too, so the engine is reset even where a simulation shows no edge on
  // rst_n.
  cfm_clock_gate u_engine_gate (
    .clk(clk),
    .enable(start | (state != IDLE) | !rst_n),
    .test_enable(scan_en),
    .gated_clk(engine_clk)
  );

  // Sequence
  always_comb begin
    case (state)
      IDLE: state_next = start ? DRAIN : IDLE;
      DRAIN: state_next = bist_drained ? PAUSE_BEFORE : DRAIN;
      PAUSE_BEFORE: state_next = ENABLE;
      ENABLE: state_next = MARCH;
      MARCH: state_next = march_last ? PAUSE_AFTER : MARCH;
      PAUSE_AFTER: state_next = DISABLE;
      DISABLE: state_next = FINISH;
      FINISH: state_next = SWEEP_START;
      SWEEP_START: state_next = core_ready ? SWEEP_START : SWEEP;
      SWEEP: state_next = core_ready ? IDLE : SWEEP;
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // March position
  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign two_ops = (element != 3'd0) & (element != 3'd5);
  assign address_last = descending ? (bist_addr == 9'd0) : (bist_addr == ADDRESS_TOP);
  assign element_done = (!two_ops | phase) & address_last;
  assign march_last = element_done & (element == 3'd5);

  always_comb begin
    element_next = element;
    phase_next = phase;
    address_next = bist_addr;
    if (state_next != MARCH) begin
      element_next = 3'd0;
      phase_next = 1'b0;
      address_next = 9'd0;
    end else if (state == MARCH) begin
      if (element_done) begin
        element_next = element + 3'd1;
        phase_next = 1'b0;
        address_next = ((element == 3'd2) | (element == 3'd3)) ? ADDRESS_TOP : 9'd0;
      end else if (two_ops & !phase) begin
        phase_next = 1'b1;
      end else begin
        phase_next = 1'b0;
        address_next = descending ? bist_addr - 9'd1 : bist_addr + 9'd1;
      end
    end
  end

  // Next operation
  // bist_data carries the write pattern on a write and the expected value on a read.
  assign two_ops_next = (element_next != 3'd0) & (element_next != 3'd5);
  assign write_next = (element_next == 3'd0) | (two_ops_next & phase_next);
  assign write_pattern_next = (element_next == 3'd1) | (element_next == 3'd3);
  assign read_pattern_next = (element_next == 3'd2) | (element_next == 3'd4);
  assign pattern_next = write_next ? write_pattern_next : read_pattern_next;
  assign access_next = state_next == MARCH;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= 3'd0;
      phase <= 1'b0;
      bist_addr <= 9'd0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_data <= 1'b0;
    end else begin
      element <= element_next;
      phase <= phase_next;
      bist_addr <= address_next;
      bist_men <= access_next;
      bist_wen <= access_next & write_next;
      bist_ren <= access_next & !write_next;
      bist_data <= pattern_next;
    end
  end

  // Compare alignment
  // A read issued in cycle N is latched by the macro at the end of N and lands in the S4
  // register one edge later, so compare and expect trail bist_ren and bist_data by two cycles.
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= 1'b0;
      expect_delay <= 1'b0;
      bist_compare <= 1'b0;
      bist_expect <= 1'b0;
    end else begin
      read_delay <= bist_ren;
      expect_delay <= bist_data;
      bist_compare <= read_delay;
      bist_expect <= expect_delay;
    end
  end

  // Controls and status
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_request <= 1'b0;
      bist_en <= 1'b0;
      bist_clear <= 1'b0;
      bist_finished <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
    end else begin
      bist_request <= (state_next != IDLE) & (state_next != SWEEP_START) & (state_next != SWEEP);
      bist_en <= (state_next == ENABLE) | (state_next == MARCH) | (state_next == PAUSE_AFTER);
      bist_clear <= start;
      bist_finished <= state_next == FINISH;
      running <= state_next != IDLE;
      done <= ((state == SWEEP) & (state_next == IDLE)) | (done & !start);
    end
  end

endmodule
