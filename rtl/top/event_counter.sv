// Saturating sixteen-bit count of per-slice event pulses.
module event_counter
  import tlb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              clear,
  input  logic [SLICES-1:0] events,
  output logic [15:0]       count
);

  logic        clear_q;
  logic [3:0]  added;
  logic [16:0] sum;
  logic [15:0] count_q;
  logic        count_clk;

  always_comb begin
    added = '0;
    for (int s = 0; s < SLICES; s++) begin
      added = added + 4'(events[s]);
    end
  end

  // The clearing write is registered, so the decode of the register access stays off the adder.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_q <= 1'b0;
    end else begin
      clear_q <= clear;
    end
  end

  assign sum = (clear_q ? 17'd0 : {1'b0, count_q}) + 17'(added);

  clock_gate u_gate (
    .clk         (clk),
    .enable      (~rst_n | clear_q | (events != '0)),
    .test_enable (test_mode),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else if (sum[16]) begin
      count_q <= '1;
    end else begin
      count_q <= sum[15:0];
    end
  end

  assign count = count_q;

endmodule
