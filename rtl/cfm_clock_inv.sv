module cfm_clock_inv (
  input  logic clk,
  output logic clk_n
);

  sg13g2_inv_1 u_cell (
    .A(clk),
    .Y(clk_n)
  );

endmodule
