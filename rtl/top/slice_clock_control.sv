// Root clock gate of each slice.
module slice_clock_control
  import tlb_pkg::*;
(
  input  logic              clk,
  input  logic              test_mode,
  input  logic              check_enable, // checks only
  input  logic              mbist_mode,
  input  logic [SLICES-1:0] wake,
  input  logic [SLICES-1:0] busy,
  input  logic [SLICES-1:0] reset_hold,
  input  logic [SLICES-1:0] delivery,     // a lane, fill or invalidate valid at a slice input
  input  logic [SLICES-1:0] collection,   // a response or miss taken from a slice
  input  logic [SLICES-1:0] waiting,      // a response or miss held at a slice output
  output logic [SLICES-1:0] enable,
  output logic [SLICES-1:0] slice_clk
);

  assign enable = wake | busy | reset_hold | {SLICES{mbist_mode}};

  for (genvar s = 0; s < SLICES; s++) begin : g_root
    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable[s]),
      .test_enable (test_mode),
      .gated_clk   (slice_clk[s])
    );
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (check_enable) begin
      for (int s = 0; s < SLICES; s++) begin
        assert (!delivery[s] || enable[s]) else $error("slice %0d receives a transfer with its clock stopped", s);
        assert (!collection[s] || enable[s]) else $error("slice %0d hands over a response or miss with its clock stopped", s);
        assert (!waiting[s] || enable[s]) else $error("slice %0d holds a response or miss with its clock stopped", s);
      end
    end
  end

endmodule
