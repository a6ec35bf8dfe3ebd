// Core end of the counter snapshot crossing
module cfm_snapshot_sender
  import cfm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // From the core
  input  logic                  snap_offer,
  input  logic [FRAME_BITS-1:0] snap_frame,
  input  logic [COUNT_BITS-1:0] snap_signatures,
  input  logic [COUNT_BITS-1:0] snap_overflows,
  input  logic [COUNT_BITS-1:0] snap_matches,
  input  logic [COUNT_BITS-1:0] snap_conflicts,
  input  logic [COUNT_BITS-1:0] snap_no_matches,
  input  logic [COUNT_BITS-1:0] snap_rejects,

  // To the APB side
  output logic                  snap_request,
  output logic [FRAME_BITS-1:0] snap_held_frame,
  output logic [COUNT_BITS-1:0] snap_held_signatures,
  output logic [COUNT_BITS-1:0] snap_held_overflows,
  output logic [COUNT_BITS-1:0] snap_held_matches,
  output logic [COUNT_BITS-1:0] snap_held_conflicts,
  output logic [COUNT_BITS-1:0] snap_held_no_matches,
  output logic [COUNT_BITS-1:0] snap_held_rejects,
  input  logic                  snap_acknowledge
);

  logic acknowledge_sync;
  logic idle;
  logic load;
  logic snapshot_clk;

  // Out of reset at 1 so that an acknowledge left high by the APB side is seen to fall first
  cfm_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(snap_acknowledge),
    .q(acknowledge_sync)
  );

  assign idle = !snap_request & !acknowledge_sync;
  assign load = snap_offer & idle;

  // Handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_request <= 1'b0;
    end else begin
      snap_request <= load | (snap_request & !acknowledge_sync);
    end
  end

  // Snapshot register
  // No reset: a core reset may come while the APB side is loading the held data, so it drops only
  // the request. After a core reset the sweep runs before any frame can end, which gives the APB
  // side far longer than it needs to finish loading.
  cfm_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snap_held_frame <= snap_frame;
    snap_held_signatures <= snap_signatures;
    snap_held_overflows <= snap_overflows;
    snap_held_matches <= snap_matches;
    snap_held_conflicts <= snap_conflicts;
    snap_held_no_matches <= snap_no_matches;
    snap_held_rejects <= snap_rejects;
  end

endmodule
