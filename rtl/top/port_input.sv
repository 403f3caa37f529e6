// Lookup port input register with the slice select computed from the pins.
module port_input
  import tlb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              early_rst_n,
  input  logic              test_mode,
  input  logic              accept_enable,
  input  logic              req_valid,
  output logic              req_ready,
  input  logic [REQ_W-1:0]  req_data,
  output logic              head_valid,
  output logic [SLICES-1:0] head_slice,   // one-hot
  output logic [LANE_W-1:0] head_data,
  input  logic              head_pop
);

  logic [VPN_W-1:0]         vpn;
  logic [CTX_W-1:0]         ctx;
  logic [2:0]               slice;
  logic [SLICES-1:0]        slice_onehot;
  logic [SLICES+LANE_W-1:0] head_entry;
  logic [11:0]              unused_offset;

  // SLICE SELECT
  assign vpn = req_data[REQ_VA_LSB+12 +: VPN_W];
  assign ctx = req_data[REQ_CTX_LSB +: CTX_W];
  assign slice = slice_of(vpn, ctx);
  assign slice_onehot = SLICES'(1) << slice;
  assign unused_offset = req_data[REQ_VA_LSB +: 12];

  // INPUT REGISTER AND SKID
  // The lane format {id, ctx, vpn} is the request without its page offset.
  skid_buffer #(
    .WIDTH (SLICES + LANE_W)
  ) u_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .early_rst_n (early_rst_n),
    .test_mode   (test_mode),
    .enable      (accept_enable),
    .push_valid  (req_valid),
    .push_data   ({slice_onehot, req_data[REQ_W-1:12]}),
    .ready       (req_ready),
    .head_valid  (head_valid),
    .head_data   (head_entry),
    .pop         (head_pop)
  );

  assign head_slice = head_entry[LANE_W +: SLICES];
  assign head_data = head_entry[LANE_W-1:0];

endmodule
