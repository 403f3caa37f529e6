// Per-port round-robin choice among the slice responses into one response register.
module response_crossbar
  import tlb_pkg::*;
#(
  parameter int OUTPUT_DEPTH = 3
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic [SLICES-1:0] slice_rsp_valid,
  input  logic [1:0]        slice_rsp_port [SLICES],
  input  logic [RSP_W-1:0]  slice_rsp_data [SLICES],
  output logic [SLICES-1:0] slice_rsp_ready,
  output logic [PORTS-1:0]  push,
  output logic [RSP_W-1:0]  push_data [PORTS],
  input  logic [PORTS-1:0]  credit_return
);

  localparam int CREDIT_W = $clog2(OUTPUT_DEPTH + 1);

  logic [SLICES-1:0] request [PORTS];
  logic [SLICES-1:0] grant [PORTS];
  logic [PORTS-1:0]  can_load;
  logic [PORTS-1:0]  load;
  logic [PORTS-1:0]  move;
  logic [PORTS-1:0]  valid_q;
  logic [CREDIT_W-1:0] credit_q [PORTS];
  logic [RSP_W-1:0]  selected [PORTS];

  // REQUESTS
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SLICES; s++) begin
        request[p][s] = slice_rsp_valid[s] & (slice_rsp_port[s] == 2'(p));
      end
    end
  end

  // The register takes a new response when it is empty or hands its own to the port this cycle.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      move[p] = valid_q[p] & (credit_q[p] != '0);
      can_load[p] = rst_n & (~valid_q[p] | (credit_q[p] != '0));
      load[p] = can_load[p] & (request[p] != '0);
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic rsp_clk;
    logic [RSP_W-1:0] data_q;

    round_robin_arbiter #(
      .WIDTH (SLICES)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request[p]),
      .advance (can_load[p]),
      .grant   (grant[p])
    );

    always_comb begin
      selected[p] = '0;
      for (int s = 0; s < SLICES; s++) begin
        selected[p] = selected[p] | (grant[p][s] ? slice_rsp_data[s] : '0);
      end
    end

    // RESPONSE REGISTER
    clock_gate u_gate (
      .clk         (clk),
      .enable      (load[p]),
      .test_enable (test_mode),
      .gated_clk   (rsp_clk)
    );

    always_ff @(posedge rsp_clk) begin
      data_q <= selected[p];
    end

    assign push_data[p] = data_q;
  end

  // OUTPUT CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      for (int p = 0; p < PORTS; p++) begin
        credit_q[p] <= CREDIT_W'(OUTPUT_DEPTH);
      end
    end else begin
      valid_q <= load | (valid_q & ~move);
      for (int p = 0; p < PORTS; p++) begin
        credit_q[p] <= credit_q[p] - CREDIT_W'(move[p]) + CREDIT_W'(credit_return[p]);
      end
    end
  end

  always_comb begin
    slice_rsp_ready = '0;
    for (int p = 0; p < PORTS; p++) begin
      slice_rsp_ready = slice_rsp_ready | (grant[p] & {SLICES{can_load[p]}});
    end
  end

  assign push = move;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        assert (!(credit_return[p] && (credit_q[p] == CREDIT_W'(OUTPUT_DEPTH)))) else $error("port %0d returned an output credit it did not hold", p);
      end
    end
  end

endmodule
