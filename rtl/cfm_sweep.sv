// Initialization sweep of all macros after a core reset and after each BIST run.
module cfm_sweep
  import cfm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   bist_request,
  input  logic                   bist_en,
  input  logic                   bist_finished,

  output logic                   sweeping,
  output logic [BUCKET_BITS-1:0] address,
  output logic                   core_ready
);

  logic swept;
  logic address_clk;

  // Held as its complement so that it resets to 0 like every other flop
  assign sweeping = !swept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swept <= 1'b0;
    end else if (bist_finished) begin
      swept <= 1'b0;
    end else if (&address) begin
      swept <= 1'b1;
    end
  end

  // The address wraps to 0 as the sweep ends
  cfm_clock_gate u_address_gate (
    .clk(clk),
    .enable(sweeping | bist_finished),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
    end else if (bist_finished) begin
      address <= '0;
    end else begin
      address <= address + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= swept & !bist_request & !bist_en;
    end
  end

endmodule
