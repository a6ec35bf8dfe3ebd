// IEEE 1149.1 test access port with a 4-bit instruction register, used to start BIST and read
// its result. Entering Run-Test/Idle with BIST_START raises a request to the core, held until
// the core's synchronized acknowledge rises. BIST_STATUS captures done, running and the fail
// bits through synchronizers. TDO is loaded on the falling edge of TCK and is 0 outside the
// shift states.
module cfm_tap
  import cfm_pkg::*;
(
  input  logic              tck,
  input  logic              rst_n,
  input  logic              scan_mode,
  input  logic              tms,
  input  logic              tdi,
  output logic              tdo,

  // BIST start handshake and status, core domain
  output logic              bist_start_request,
  input  logic              bist_start_acknowledge,
  input  logic              bist_done,
  input  logic              bist_running,
  input  logic [MACROS-1:0] bist_fail
);

  localparam int STATUS_BITS = MACROS + 2;

  // Instructions
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [3:0] IR_BIST_START = 4'b0100;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t             state;
  tap_state_t             state_next;

  logic [3:0]             ir_shift;
  logic [3:0]             instruction;
  logic                   bypass_bit;
  logic [STATUS_BITS-1:0] status_shift;
  logic [STATUS_BITS-1:0] status_sync;
  logic                   status_selected;

  logic                   acknowledge_sync;
  logic                   start_from_ir;
  logic                   start_from_dr;
  logic                   start_trigger;
  logic                   start_pending;
  logic                   start_raise;

  logic                   tck_n;
  logic                   tdo_clk;
  logic                   tdo_next;

  // Controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN: state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default: state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  // We load the new instruction on the rising edge that leaves Update-IR rather than on the
  // falling edge inside it. None of our instructions can tell the difference.
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      ir_shift <= IR_CAPTURE;
      instruction <= IR_BYPASS;
    end else begin
      if (state == CAPTURE_IR) begin
        ir_shift <= IR_CAPTURE;
      end else if (state == SHIFT_IR) begin
        ir_shift <= {tdi, ir_shift[3:1]};
      end
      if (state == TEST_LOGIC_RESET) begin
        instruction <= IR_BYPASS;
      end else if (state == UPDATE_IR) begin
        instruction <= ir_shift;
      end
    end
  end

  // Data registers
  assign status_selected = instruction == IR_BIST_STATUS;

  cfm_sync #(
    .WIDTH(STATUS_BITS)
  ) u_status_sync (
    .clk(tck),
    .rst_n(rst_n),
    .d({bist_fail, bist_running, bist_done}),
    .q(status_sync)
  );

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      bypass_bit <= 1'b0;
      status_shift <= '0;
    end else begin
      if (state == CAPTURE_DR) begin
        bypass_bit <= 1'b0;
      end else if (state == SHIFT_DR) begin
        bypass_bit <= tdi;
      end
      if (status_selected && state == CAPTURE_DR) begin
        status_shift <= status_sync;
      end else if (status_selected && state == SHIFT_DR) begin
        status_shift <= {tdi, status_shift[STATUS_BITS-1:1]};
      end
    end
  end

  // BIST start request
  // Out of reset at 1 so that an acknowledge the core still holds is seen to fall first
  cfm_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk(tck),
    .rst_n(rst_n),
    .d(bist_start_acknowledge),
    .q(acknowledge_sync)
  );

  assign start_from_ir = (state == UPDATE_IR) & (ir_shift == IR_BIST_START);
  assign start_from_dr = (state == UPDATE_DR) & (instruction == IR_BIST_START);
  assign start_trigger = !tms & (start_from_ir | start_from_dr);
  assign start_raise = (start_trigger | start_pending) & !bist_start_request & !acknowledge_sync;

  // Test-Logic-Reset leaves the handshake alone, so a BIST already asked for still runs
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      bist_start_request <= 1'b0;
    end else begin
      start_pending <= (start_trigger | start_pending) & !start_raise;
      bist_start_request <= start_raise | (bist_start_request & !acknowledge_sync);
    end
  end

  // TDO on the falling edge
  // In scan_mode the mux hands the flip-flop the true TCK, so it shifts as a rising-edge scan cell.
  cfm_clock_inv u_tck_inv (
    .clk(tck),
    .clk_n(tck_n)
  );

  cfm_clock_mux u_tdo_clock_mux (
    .clk0(tck_n),
    .clk1(tck),
    .select(scan_mode),
    .clk_out(tdo_clk)
  );

  always_comb begin
    tdo_next = 1'b0;
    if (state == SHIFT_IR) begin
      tdo_next = ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo_next = status_selected ? status_shift[0] : bypass_bit;
    end
  end

  always_ff @(posedge tdo_clk or negedge rst_n) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= tdo_next;
    end
  end

endmodule
