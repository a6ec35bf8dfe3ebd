// Inverter of the kit, for our own simulations
module sg13g2_inv_1 (
  output logic Y,
  input  logic A
);

  assign Y = ~A;

endmodule
