// Frame number, set parity and the per-frame counters with their snapshot offer.
// A beat is counted as it leaves S6. The frame swap can only happen when S1..S5 are empty, so the
// counters are offered in the cycle after the swap, with the last beat of the frame already in,
// and are cleared at the end of that cycle, before the next beat reaches S6.
module cfm_frame_counters
  import cfm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  frame_swap,

  input  logic                  s6_valid,
  input  logic                  s6_overflow,
  input  logic                  s6_match,
  input  logic                  s6_conflict,
  input  logic                  s6_no_match,
  input  logic                  s6_reject,

  output logic [FRAME_BITS-1:0] current_frame,
  output logic [FRAME_BITS-1:0] previous_frame,
  output logic                  parity,

  output logic                  snap_offer,
  output logic [FRAME_BITS-1:0] snap_frame,
  output logic [COUNT_BITS-1:0] snap_signatures,
  output logic [COUNT_BITS-1:0] snap_overflows,
  output logic [COUNT_BITS-1:0] snap_matches,
  output logic [COUNT_BITS-1:0] snap_conflicts,
  output logic [COUNT_BITS-1:0] snap_no_matches,
  output logic [COUNT_BITS-1:0] snap_rejects
);

  localparam int EVENTS = 6;

  logic                  frame_clk;
  logic [EVENTS-1:0]     event_hit;
  logic [COUNT_BITS-1:0] count [EVENTS];

  // Frame number skips 0 when it wraps
  cfm_clock_gate u_frame_gate (
    .clk(clk),
    .enable(frame_swap),
    .test_enable(scan_en),
    .gated_clk(frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_frame <= '0;
      previous_frame <= '0;
      parity <= 1'b0;
    end else begin
      current_frame <= (&current_frame) ? FRAME_BITS'(1) : current_frame + 1'b1;
      previous_frame <= current_frame;
      parity <= !parity;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_offer <= 1'b0;
    end else begin
      snap_offer <= frame_swap;
    end
  end

  // Counters
  assign event_hit = {s6_reject, s6_no_match, s6_conflict, s6_match, s6_overflow, s6_valid};

  for (genvar e = 0; e < EVENTS; e++) begin : g_count
    logic                  count_clk;
    logic [COUNT_BITS-1:0] value;

    assign count[e] = value;

    cfm_clock_gate u_gate (
      .clk(clk),
      .enable(snap_offer | event_hit[e]),
      .test_enable(scan_en),
      .gated_clk(count_clk)
    );

    // The gate carries the event, so every clock that reaches the counter counts
    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (snap_offer) begin
        value <= '0;
      end else begin
        value <= value + 1'b1;
      end
    end
  end

  // Snapshot of the frame that has just ended
  assign snap_frame = previous_frame;
  assign snap_signatures = count[0];
  assign snap_overflows = count[1];
  assign snap_matches = count[2];
  assign snap_conflicts = count[3];
  assign snap_no_matches = count[4];
  assign snap_rejects = count[5];

endmodule
