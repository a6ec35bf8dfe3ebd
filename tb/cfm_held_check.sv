// Held data of the register crossings, checked where the receiver loads them
module cfm_held_check #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             request,
  input logic             load,
  input logic [WIDTH-1:0] data
);

  // The window opens when the request rises and closes at the receiver's load edge, or three of its
  // edges after the request has fallen without a load. The sender loads the data at the edge that
  // raises the request, so a change in that time step still belongs to the send.
  bit window = 0;
  realtime opened = 0;
  int edges_since_fall = -1;

  always @(posedge request) begin
    window = 1;
    opened = $realtime;
    edges_since_fall = -1;
  end

  always @(negedge request) begin
    if (window) edges_since_fall = 0;
  end

  always @(posedge clk) begin
    if (window && load === 1'b1) begin
      window = 0;
    end else if (window && edges_since_fall >= 0) begin
      edges_since_fall++;
      if (edges_since_fall == 3) window = 0;
    end
  end

  always @(data) begin
    assert (!window || $realtime == opened)
    else begin
      $display("BENCH FAIL at %0.3f ns: %m: held data changed to %h while the receiver may load them", $realtime,
               data);
      $finish(0);
    end
  end

endmodule

// The netlists have no such modules, so there the binds attach nothing
bind cfm_cfg_receiver cfm_held_check #(
  .WIDTH($bits({cfg_held_limit_x, cfg_held_limit_y, cfg_held_agree}))
) u_held_check (
  .clk(clk),
  .request(cfg_request),
  .load(take),
  .data({cfg_held_limit_x, cfg_held_limit_y, cfg_held_agree})
);

bind cfm_apb_regs cfm_held_check #(
  .WIDTH($bits({snap_held_frame, snap_held_signatures, snap_held_overflows, snap_held_matches, snap_held_conflicts,
                snap_held_no_matches, snap_held_rejects}))
) u_held_check (
  .clk(clk),
  .request(snap_request),
  .load(snap_take),
  .data({snap_held_frame, snap_held_signatures, snap_held_overflows, snap_held_matches, snap_held_conflicts,
         snap_held_no_matches, snap_held_rejects})
);
