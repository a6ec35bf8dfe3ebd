// Core end of the configuration crossing
module cfm_cfg_receiver
  import cfm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // From the APB side
  input  logic                  cfg_request,
  input  logic [LIMIT_BITS-1:0] cfg_held_limit_x,
  input  logic [LIMIT_BITS-1:0] cfg_held_limit_y,
  input  logic [LIMIT_BITS-1:0] cfg_held_agree,
  output logic                  cfg_acknowledge,

  // To the core
  output logic                  cfg_load,
  output logic [LIMIT_BITS-1:0] cfg_limit_x,
  output logic [LIMIT_BITS-1:0] cfg_limit_y,
  output logic [LIMIT_BITS-1:0] cfg_agree
);

  logic request_sync;
  logic take;
  logic capture_clk;

  cfm_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(cfg_request),
    .q(request_sync)
  );

  assign take = request_sync & !cfg_acknowledge;

  // The held data must stay still from before the synchronized request rises until they are loaded,
  // also when the APB side is reset meanwhile
  held_stable: assert property (@(posedge clk) disable iff (!rst_n)
    take |-> $stable({cfg_held_limit_x, cfg_held_limit_y, cfg_held_agree})
          && $past($stable({cfg_held_limit_x, cfg_held_limit_y, cfg_held_agree})));

  // Handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_acknowledge <= 1'b0;
      cfg_load <= 1'b0;
    end else begin
      cfg_acknowledge <= request_sync;
      cfg_load <= take;
    end
  end

  // Held data capture
  // The gate opens during reset too, so the register is reset even where a simulation shows no
  // edge on rst_n.
  cfm_clock_gate u_capture_gate (
    .clk(clk),
    .enable(take | !rst_n),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_limit_x <= '0;
      cfg_limit_y <= '0;
      cfg_agree <= '0;
    end else begin
      cfg_limit_x <= cfg_held_limit_x;
      cfg_limit_y <= cfg_held_limit_y;
      cfg_agree <= cfg_held_agree;
    end
  end

endmodule
