// Two-input multiplexer of the kit, for our own simulations
module sg13g2_mux2_1 (
  output logic X,
  input  logic A0,
  input  logic A1,
  input  logic S
);

  // An unknown select still passes a value that both inputs agree on
  assign X = (S === 1'b1) ? A1 : (S === 1'b0) ? A0 : (A0 === A1) ? A0 : 1'bx;

endmodule
