// Static clock select between two clocks.
module beq_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk
);

  logic select_n;

  assign select_n = ~select;

  // The kit has no mux cell in any threshold flavour. An AO22 forms a true
  // mux with one cell on each clock path, and the select inverter sits on
  // the static select net only.
  AO22x2_ASAP7_75t_R u_cell (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk)
  );

endmodule
