// Spine lane registers with a per-slice valid vector, and the slice wake registers.
module request_spine
  import tlb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic [PORTS-1:0]         head_valid,
  input  logic [SLICES-1:0]        head_request [PORTS],
  input  logic [LANE_W-1:0]        head_data [PORTS],
  input  logic [PORTS-1:0]         grant,
  input  logic [SLICES-1:0]        fill_wake,
  input  logic                     inv_wake,
  output logic [PORTS-1:0]         lane_valid [SLICES],
  output logic [PORTS*LANE_W-1:0]  lane_data,
  output logic [SLICES-1:0]        wake
);

  logic [SLICES-1:0] lane_valid_q [PORTS];
  logic [SLICES-1:0] lane_valid_next [PORTS];
  logic [SLICES-1:0] wake_q;
  logic [SLICES-1:0] lane_wake;
  logic              valid_clk;
  logic              any_head;
  logic              any_set;

  // LANE VALIDS
  always_comb begin
    lane_wake = '0;
    for (int p = 0; p < PORTS; p++) begin
      lane_valid_next[p] = grant[p] ? head_request[p] : '0;
      lane_wake = lane_wake | lane_valid_next[p];
    end
  end

  // The valids and wakes clock only while a port holds a request or one of them is set.
  always_comb begin
    any_head = 1'b0;
    any_set = (wake_q != '0) | (fill_wake != '0) | inv_wake;
    for (int p = 0; p < PORTS; p++) begin
      any_head = any_head | (head_request[p] != '0);
      any_set = any_set | (lane_valid_q[p] != '0);
    end
  end

  clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (~rst_n | any_head | any_set),
    .test_enable (test_mode),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        lane_valid_q[p] <= '0;
      end
      wake_q <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        lane_valid_q[p] <= lane_valid_next[p];
      end
      wake_q <= lane_wake | fill_wake | {SLICES{inv_wake}};
    end
  end

  // LANE DATA
  // A lane loads whenever its port holds a request, granted or not, so the gate enable comes
  // straight from a register instead of the allocator. The slices look at the data only with a valid.
  for (genvar p = 0; p < PORTS; p++) begin : g_lane
    logic lane_clk;
    logic [LANE_W-1:0] lane_data_q;

    clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (head_valid[p]),
      .test_enable (test_mode),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_data_q <= head_data[p];
    end

    assign lane_data[p*LANE_W +: LANE_W] = lane_data_q;
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < PORTS; p++) begin
        lane_valid[s][p] = lane_valid_q[p][s];
      end
    end
  end

  assign wake = wake_q;

endmodule
