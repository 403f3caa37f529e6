// Two-flop reset synchronizer, assertion and release both synchronous.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;
  logic test_mode_n;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // In scan shift the pin drives the reset directly, so the tester holds it inactive.
  // The select is built from kit cells: a synthesized multiplexer can gain a consensus term
  // that lets the raw pin past the synchronizer with test_mode low.
  INVx1_ASAP7_75t_L u_test_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (rst_n_in),
    .A2 (test_mode),
    .B1 (stage2),
    .B2 (test_mode_n),
    .Y  (rst_n_out)
  );

endmodule
