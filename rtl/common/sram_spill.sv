// Spill array, two 128-bit victim entries per row.
module sram_spill (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // CLOCK GATE
  // The macro sees only the edges of its own accesses, so its read data holds from a read until its
  // next access and the hit, fill, invalidate and BIST logic behind it stays still in between. The
  // gate's own clock pin still sees every edge of the slice clock.
  logic macro_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (macro_clk)
  );

  // MACRO
  fakeram7_64x256 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (macro_clk),
    .ce_in   (enable)
  );

endmodule
