// Invalidate broadcast monitor bound into the RTL top.
`timescale 1ns/1ps

// The slices take an invalidate only on edge A + 2 of its acceptance at the pins (edge A). A reset drops
// an invalidate taken late in the reset's first edges, so the check runs one way: every edge on which the
// slices' inv_valid is high must be such an A + 2, also while the core reset runs.
module broadcast_monitor (
  input logic clk,
  input logic rst_n,
  input logic inv_valid,
  input logic inv_ready,
  input logic slice_inv_valid,
  input logic check_enable
);

  logic [1:0] accepted_q = '0;          // acceptances on the last two edges
  bit armed = 1'b0;
  bit reset_seen = 1'b0;
  longint acceptances;
  longint broadcasts;
  longint resets;
  longint errors;

  // The bench starts from random states, so nothing is judged before the first reset has ended.
  always @(posedge clk) begin
    if (armed) begin
      if (inv_valid === 1'b1 && inv_ready === 1'b1) begin
        acceptances++;
      end
      if (slice_inv_valid === 1'b1) begin
        broadcasts++;
      end
      if (slice_inv_valid !== 1'b0 && !(slice_inv_valid === 1'b1 && accepted_q[1])) begin
        errors++;
        if (errors <= 5) begin
          $display("BROADCAST ERROR slice inv_valid %b at %0.3f ns without an acceptance two edges before%s",
                   slice_inv_valid, $realtime, rst_n ? "" : ", core reset low");
        end
      end
      if (rst_n === 1'b0 && !reset_seen) begin
        resets++;
      end
    end
    reset_seen = rst_n === 1'b0;
    accepted_q <= {accepted_q[0], inv_valid === 1'b1 && inv_ready === 1'b1};
    if (check_enable === 1'b1) begin
      armed = 1'b1;
    end
  end

  final begin
    $display("BROADCAST acceptances %0d broadcasts %0d resets %0d errors %0d", acceptances, broadcasts, resets, errors);
  end

endmodule

bind kindersley_tlb broadcast_monitor u_broadcast_monitor (
  .clk             (clk),
  .rst_n           (rst_n),
  .inv_valid       (inv_valid),
  .inv_ready       (inv_ready),
  .slice_inv_valid (slice_inv_valid),
  .check_enable    (check_enable)
);
