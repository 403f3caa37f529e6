// Round-robin arbiter; the search starts after the last accepted grant.
module round_robin_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,      // the grant was taken this cycle
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] mask_q;             // ones above the last grant
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;

  assign masked = request & mask_q;
  assign masked_grant = masked & (~masked + 1'b1);
  assign plain_grant = request & (~request + 1'b1);
  assign grant = (masked != '0) ? masked_grant : plain_grant;

  logic mask_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (~rst_n | (advance & (request != '0))),
    .test_enable (test_mode),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (!rst_n) begin
      mask_q <= '1;
    end else begin
      for (int i = 0; i < WIDTH; i++) begin
        mask_q[i] <= ((grant & ((WIDTH'(1) << i) - WIDTH'(1))) != '0);
      end
    end
  end

endmodule
