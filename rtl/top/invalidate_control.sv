// Invalidate broadcast to every slice, one outstanding, done after all slices finish.
module invalidate_control
  import tlb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              early_rst_n,
  input  logic              test_mode,
  input  logic              accept_enable,
  input  logic              inv_valid,
  output logic              inv_ready,
  input  logic [INV_W-1:0]  inv_data,
  output logic              inv_done,
  output logic              slice_inv_valid,
  output logic [SINV_W-1:0] slice_inv_data,
  input  logic [SLICES-1:0] slice_inv_done,
  output logic              wake,
  output logic              busy
);

  logic              ready_q;
  logic              done_q;
  logic              taken_q;
  logic              send_q;
  logic              outstanding_q;
  logic [SLICES-1:0] finished_q;
  logic [SINV_W-1:0] data_q;

  logic accept;
  logic finish;
  logic outstanding_next;
  logic data_clk;
  logic [INV_W-SINV_W-1:0] unused_reserved;

  assign accept = inv_valid & ready_q;
  assign finish = outstanding_q & ((finished_q | slice_inv_done) == '1);
  assign outstanding_next = accept | (outstanding_q & ~finish);
  assign unused_reserved = inv_data[INV_W-1:SINV_W];

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (!rst_n || !early_rst_n) begin
      ready_q <= 1'b0;
      done_q <= 1'b0;
      taken_q <= 1'b0;
      send_q <= 1'b0;
      outstanding_q <= 1'b0;
      finished_q <= '0;
    end else begin
      ready_q <= accept_enable & ~outstanding_next;
      done_q <= finish;
      taken_q <= accept;
      send_q <= taken_q;
      outstanding_q <= outstanding_next;
      if (accept) begin
        finished_q <= '0;
      end else if (outstanding_q) begin
        finished_q <= finished_q | slice_inv_done;
      end
    end
  end

  // BROADCAST
  // The input register holds the invalidate until done, so it is also the bus to the slices.
  // The broadcast and the slice wakes start one edge after the acceptance, from taken_q, because
  // inv_valid arrives late at the east end and the wake registers lie along the whole spine.
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= inv_data[SINV_W-1:0];
  end

  assign inv_ready = ready_q;
  assign inv_done = done_q;
  assign slice_inv_valid = send_q;
  assign slice_inv_data = data_q;
  assign wake = taken_q;
  assign busy = outstanding_q;

endmodule
