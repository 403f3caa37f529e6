// Two-entry buffer with a registered ready; the head register feeds the consumer directly.
module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             early_rst_n,
  input  logic             test_mode,
  input  logic             check_enable, // checks only
  input  logic             enable,       // upstream may be accepted
  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,
  output logic             ready,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  logic             ready_q;
  logic             head_valid_q;
  logic             skid_valid_q;
  logic [WIDTH-1:0] head_data_q;
  logic [WIDTH-1:0] skid_data_q;

  logic push;
  logic head_from_skid;
  logic head_from_push;
  logic skid_from_push;
  logic head_valid_next;
  logic skid_valid_next;
  logic head_clk;
  logic skid_clk;

  // MOVES
  // The skid entry is only occupied while the head is, so a pop always refills the head from it first.
  assign push = push_valid & ready_q;
  assign head_from_skid = skid_valid_q & pop;
  assign head_from_push = push & ~skid_valid_q & (~head_valid_q | pop);
  assign skid_from_push = push & ~head_from_push;

  assign head_valid_next = skid_valid_q | (head_valid_q & ~pop) | push;
  assign skid_valid_next = (skid_valid_q & ~pop) | skid_from_push;

  // CONTROL
  // The early reset clears the head and the ready one edge before the logic behind them resets.
  always_ff @(posedge clk) begin
    if (!rst_n || !early_rst_n) begin
      ready_q <= 1'b0;
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      ready_q <= enable & ~(head_valid_next & skid_valid_next);
      head_valid_q <= head_valid_next;
      skid_valid_q <= skid_valid_next;
    end
  end

  // DATA
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_from_skid | head_from_push),
    .test_enable (test_mode),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data_q <= head_from_skid ? skid_data_q : push_data;
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_from_push),
    .test_enable (test_mode),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data_q <= push_data;
  end

  assign ready = ready_q;
  assign head_valid = head_valid_q;
  assign head_data = head_data_q;

  // CHECKS
  always_ff @(posedge clk) begin
    if (check_enable && early_rst_n) begin
      assert (!(push && skid_valid_q && !pop)) else $error("skid_buffer overflow");
      assert (!(pop && !head_valid_q)) else $error("skid_buffer pop while empty");
    end
  end

endmodule
