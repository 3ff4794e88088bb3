// Static clock select through one kit multiplexer cell.
module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  // The select is a mode pin that never changes while either clock is in use, so no glitch-free switch is needed.
  sg13g2_mux2_1 u_cell (
    .A0(clk0),
    .A1(clk1),
    .S (select),
    .X (clk_out)
  );

endmodule
