// Static two-input clock select built from kit cells.
module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,   // 1 selects clk1
  output logic clk_out
);

  logic select_n;

  // The select changes only while reset is asserted, so an AND-OR cell is glitch-free here.
  // Kit cells are instantiated to keep synthesis from moving logic into the clock path.
  INVx1_ASAP7_75t_L u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_L u_select (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
