// Fill input register and the spine fill register, routed by the slice in the miss tag.
module fill_router
  import tlb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               early_rst_n,
  input  logic               test_mode,
  input  logic               check_enable,  // checks only
  input  logic               accept_enable,
  input  logic               fill_valid,
  output logic               fill_ready,
  input  logic [FILL_W-1:0]  fill_data,
  input  logic [SLICES-1:0]  slice_fill_credit,
  output logic [SLICES-1:0]  slice_fill_valid,
  output logic [SFILL_W-1:0] slice_fill_data,
  output logic [SLICES-1:0]  wake
);

  localparam int QUEUED_W = SLICES + SFILL_W;
  localparam int BUFFER_DEPTH = 2;

  logic [2:0]         pin_slice;
  logic [SFILL_W-1:0] pin_fill;
  logic [1:0]         unused_reserved;
  logic               head_valid;
  logic [QUEUED_W-1:0] head_entry;
  logic [SLICES-1:0]  head_slice;
  logic [SLICES-1:0]  has_credit;
  logic               send;
  logic [SLICES-1:0]  send_slice;
  logic [1:0]         credit_q [SLICES];
  logic [SLICES-1:0]  valid_q;
  logic               data_clk;
  logic [SFILL_W-1:0] data_q;

  // INPUT REGISTER
  // The slice fill bus is the pin fill without its slice field and the reserved bits.
  assign pin_slice = fill_data[FILL_SLICE_LSB +: 3];
  assign pin_fill = {fill_data[FILL_FAULT_BIT:FILL_CTX_LSB], fill_data[FILL_SLOT_LSB +: SLOT_W]};
  assign unused_reserved = fill_data[FILL_W-1:FILL_FAULT_BIT+1];

  skid_buffer #(
    .WIDTH (QUEUED_W)
  ) u_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .early_rst_n  (early_rst_n),
    .test_mode    (test_mode),
    .check_enable (check_enable),
    .enable       (accept_enable),
    .push_valid   (fill_valid),
    .push_data    ({SLICES'(1) << pin_slice, pin_fill}),
    .ready        (fill_ready),
    .head_valid   (head_valid),
    .head_data    (head_entry),
    .pop          (send)
  );

  assign head_slice = head_entry[SFILL_W +: SLICES];

  // ROUTE
  // Each slice holds two fill buffer entries; a fill leaves only with a credit for its slice.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      has_credit[s] = (credit_q[s] != 2'd0);
    end
  end

  assign send = head_valid & ((head_slice & has_credit) != '0);
  assign send_slice = send ? head_slice : '0;

  logic route_clk;

  clock_gate u_route_gate (
    .clk         (clk),
    .enable      (~rst_n | send | (valid_q != '0) | (slice_fill_credit != '0)),
    .test_enable (test_mode),
    .gated_clk   (route_clk)
  );

  always_ff @(posedge route_clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      for (int s = 0; s < SLICES; s++) begin
        credit_q[s] <= 2'(BUFFER_DEPTH);
      end
    end else begin
      valid_q <= send_slice;
      for (int s = 0; s < SLICES; s++) begin
        credit_q[s] <= credit_q[s] - 2'(send_slice[s]) + 2'(slice_fill_credit[s]);
      end
    end
  end

  // SPINE FILL REGISTER
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (head_valid),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= head_entry[SFILL_W-1:0];
  end

  assign slice_fill_valid = valid_q;
  assign slice_fill_data = data_q;
  assign wake = send_slice;

  // CHECKS
  always_ff @(posedge clk) begin
    if (check_enable) begin
      for (int s = 0; s < SLICES; s++) begin
        assert (credit_q[s] <= 2'(BUFFER_DEPTH)) else $error("slice %0d fill credits above the buffer depth", s);
      end
    end
  end

endmodule
