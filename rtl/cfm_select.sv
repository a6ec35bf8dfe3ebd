// S6: exactly-one selection over the ways, conflict and no-match, and the temporal filter.
module cfm_select
  import cfm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           s5_valid,
  input  logic                           s5_grid_valid,
  input  logic                           s5_overflow,
  input  logic [POS_BITS-1:0]            s5_x,
  input  logic [POS_BITS-1:0]            s5_y,
  input  logic [WAYS-1:0]                candidate,
  input  logic [WAYS-1:0]                agreeing,
  input  logic [WAYS-1:0][VEC_BITS-1:0]  way_dx,
  input  logic [WAYS-1:0][VEC_BITS-1:0]  way_dy,

  output logic                           valid,
  output logic                           overflow,
  output logic                           match,
  output logic                           conflict,
  output logic                           no_match,
  output logic                           reject,
  output logic                           pass,
  output logic [VEC_BITS-1:0]            dx,
  output logic [VEC_BITS-1:0]            dy,
  output logic [POS_BITS-1:0]            x,
  output logic [POS_BITS-1:0]            y
);

  logic                any;
  logic                several;
  logic                single;
  logic                agreed;
  logic [VEC_BITS-1:0] chosen_dx;
  logic [VEC_BITS-1:0] chosen_dy;
  logic                data_clk;

  // Candidate count
  always_comb begin
    any = 1'b0;
    several = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      several = several | (any & candidate[w]);
      any = any | candidate[w];
    end
  end

  assign single = any & !several;
  assign agreed = |(candidate & agreeing);

  // Vector of the one candidate
  always_comb begin
    chosen_dx = '0;
    chosen_dy = '0;
    for (int w = 0; w < WAYS; w++) begin
      chosen_dx = chosen_dx | (way_dx[w] & {VEC_BITS{candidate[w]}});
      chosen_dy = chosen_dy | (way_dy[w] & {VEC_BITS{candidate[w]}});
    end
  end

  // S6 registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      overflow <= 1'b0;
      match <= 1'b0;
      conflict <= 1'b0;
      no_match <= 1'b0;
      reject <= 1'b0;
      pass <= 1'b0;
    end else begin
      valid <= s5_valid;
      overflow <= s5_valid & s5_overflow;
      match <= s5_valid & single;
      conflict <= s5_valid & several;
      no_match <= s5_valid & !any;
      reject <= s5_valid & single & s5_grid_valid & !agreed;
      pass <= s5_valid & single & (!s5_grid_valid | agreed);
    end
  end

  cfm_clock_gate u_data_gate (
    .clk(clk),
    .enable(s5_valid),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    dx <= chosen_dx;
    dy <= chosen_dy;
    x <= s5_x;
    y <= s5_y;
  end

endmodule
