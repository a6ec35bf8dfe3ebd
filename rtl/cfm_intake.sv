// Intake of the feature stream: S0, the frame-start hold queue and s_axis_tready.
// S0 loads from the pins every cycle and hands its beat on at once, so a beat never waits there. A
// frame-start beat that finds an older beat in S1..S5 waits in a two-entry queue, together with the
// beat that the registered ready has already let in behind it, until those older beats have made
// their grid writes. Ready is a flop that also drops for credit, for the sweep and for BIST, and
// stays low after a core reset until the first configuration has become active.
module cfm_intake
  import cfm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [63:0]         s_axis_tdata,
  input  logic                s_axis_tvalid,
  output logic                s_axis_tready,

  input  logic [6:1]          stage_valid,
  input  logic [4:0]          fifo_used,
  input  logic                sweeping,
  input  logic                configured,
  input  logic                bist_request,
  input  logic                bist_en,
  output logic                bist_drained,

  output logic                next_valid,
  output logic                next_frame_start,
  output logic [SIG_BITS-1:0] next_sig,
  output logic [POS_BITS-1:0] next_x,
  output logic [POS_BITS-1:0] next_y
);

  // Frame start, y, x and signature, as they stand in the beat
  localparam int BEAT_BITS = 1 + 2 * POS_BITS + SIG_BITS;
  localparam int START_BIT = BEAT_BITS - 1;

  logic                 s0_valid;
  logic [BEAT_BITS-1:0] s0_beat;
  logic [1:0]           hold_valid;
  logic [BEAT_BITS-1:0] hold_first;
  logic [BEAT_BITS-1:0] hold_second;

  logic                 head_valid;
  logic [BEAT_BITS-1:0] head_beat;
  logic                 older_in_flight;
  logic                 advance;
  logic [1:0]           hold_valid_next;
  logic                 hold_first_load;
  logic                 hold_second_load;
  logic                 hold_first_start_next;
  logic                 hold_clear;
  logic [3:0]           in_flight;
  logic                 credit;
  logic                 ready_next;
  logic                 hold_first_clk;
  logic                 hold_second_clk;

  // S0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= s_axis_tvalid & s_axis_tready;
    end
  end

  always_ff @(posedge clk) begin
    s0_beat <= s_axis_tdata[BEAT_BITS-1:0];
  end

  // Head of the queue, or S0 when the queue is empty
  assign head_valid = hold_valid[0] | s0_valid;
  assign head_beat = hold_valid[0] ? hold_first : s0_beat;
  assign older_in_flight = |stage_valid[5:1];
  assign advance = head_valid & (!head_beat[START_BIT] | !older_in_flight);

  assign next_valid = advance;
  assign next_frame_start = head_beat[START_BIT];
  assign next_y = head_beat[START_BIT-1 -: POS_BITS];
  assign next_x = head_beat[SIG_BITS +: POS_BITS];
  assign next_sig = head_beat[SIG_BITS-1:0];

  // Hold queue
  always_comb begin
    if (!hold_valid[0]) begin
      hold_valid_next = {1'b0, s0_valid & !advance};
    end else if (advance) begin
      hold_valid_next = hold_valid[1] ? {s0_valid, 1'b1} : {1'b0, s0_valid};
    end else begin
      hold_valid_next = hold_valid[1] ? 2'b11 : {s0_valid, 1'b1};
    end
  end

  assign hold_first_load = !hold_valid[0] | advance;
  assign hold_second_load = hold_valid[0] & (advance | !hold_valid[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 2'b00;
    end else begin
      hold_valid <= hold_valid_next;
    end
  end

  cfm_clock_gate u_hold_first_gate (
    .clk(clk),
    .enable(hold_first_load),
    .test_enable(scan_en),
    .gated_clk(hold_first_clk)
  );

  cfm_clock_gate u_hold_second_gate (
    .clk(clk),
    .enable(hold_second_load),
    .test_enable(scan_en),
    .gated_clk(hold_second_clk)
  );

  always_ff @(posedge hold_first_clk) begin
    hold_first <= hold_valid[1] ? hold_second : s0_beat;
  end

  always_ff @(posedge hold_second_clk) begin
    hold_second <= s0_beat;
  end

  // Ready comes back only when the queue will be empty, or will hold one ordinary beat that
  // leaves at the next edge with no beat arriving behind it. Otherwise the first beat let in
  // would have to queue as well, and the queue would never drain under a full stream.
  always_comb begin
    if (hold_first_load) begin
      hold_first_start_next = hold_valid[1] ? hold_second[START_BIT] : s0_beat[START_BIT];
    end else begin
      hold_first_start_next = hold_first[START_BIT];
    end
  end

  assign hold_clear = !hold_valid_next[0]
                    | (!hold_valid_next[1] & !hold_first_start_next & !s_axis_tready);

  // Credit counts the beat that the present ready can still let in
  assign in_flight = 4'(s0_valid) + 4'(hold_valid[0]) + 4'(hold_valid[1])
                   + 4'(stage_valid[1]) + 4'(stage_valid[2]) + 4'(stage_valid[3])
                   + 4'(stage_valid[4]) + 4'(stage_valid[5]) + 4'(stage_valid[6]);
  assign credit = 6'(fifo_used) + 6'(in_flight) <= 6'(FIFO_DEPTH - 2);

  assign ready_next = credit & hold_clear & configured & !sweeping & !bist_request & !bist_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready_next;
    end
  end

  // BIST drain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_drained <= 1'b0;
    end else begin
      bist_drained <= bist_request & !s_axis_tready & !s0_valid & !(|hold_valid)
                    & !(|stage_valid) & !sweeping;
    end
  end

endmodule
