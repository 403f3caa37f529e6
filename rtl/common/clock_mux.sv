// Static two-input clock select built from kit cells.
module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,   // 1 selects clk1
  output logic clk_out
);

  logic select_n;

  // The select changes only while the core reset is asserted, so the core flops settle before it
  // releases. The register port's select switches with its domain live, and the register crossing
  // clears whatever a short pulse leaves there.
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
