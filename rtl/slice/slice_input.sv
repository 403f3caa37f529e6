// Four lane registers at the slice pin edge.
module slice_input
  import tlb_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_mode,
  input  logic [PORTS-1:0]        lane_valid,
  input  logic [PORTS*LANE_W-1:0] lane_data,
  output logic [PORTS-1:0]        lane_valid_q,
  output logic [PORTS*LANE_W-1:0] lane_data_q
);

  // VALID
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid_q <= '0;
    end else begin
      lane_valid_q <= lane_valid;
    end
  end

  // DATA
  for (genvar lane = 0; lane < PORTS; lane++) begin : g_lane
    logic lane_clk;
    logic [LANE_W-1:0] data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_valid[lane]),
      .test_enable (test_mode),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      data <= lane_data[lane*LANE_W +: LANE_W];
    end

    assign lane_data_q[lane*LANE_W +: LANE_W] = data;
  end

endmodule
