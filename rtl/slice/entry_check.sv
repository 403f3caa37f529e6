// Field decode, parity and page match of one stored array entry.
module entry_check
  import tlb_pkg::*;
(
  input  logic [ENTRY_W-1:0] entry,
  input  logic [CTX_W-1:0]   ctx,
  input  logic [VPN_W-1:0]   vpn,
  output logic               valid,
  output logic [1:0]         size,
  output logic               parity_error,
  output logic               ctx_match,
  output logic               page_match
);

  logic [VPN_W-1:0] entry_vpn;
  logic high_equal;
  logic middle_equal;
  logic low_equal;
  logic vpn_match;

  assign valid = entry[ENT_VALID_BIT];
  assign size = entry[ENT_SIZE_LSB +: 2];
  assign entry_vpn = entry[ENT_VPN_LSB +: VPN_W];
  assign parity_error = ^entry;
  assign ctx_match = entry[ENT_CTX_LSB +: CTX_W] == ctx;

  // Split compare so the stored size only picks which parts count
  assign high_equal = entry_vpn[36:9] == vpn[36:9];
  assign middle_equal = entry_vpn[8:4] == vpn[8:4];
  assign low_equal = entry_vpn[3:0] == vpn[3:0];
  assign vpn_match = high_equal & ((size == SIZE_2M) | (middle_equal & ((size == SIZE_64K) | (low_equal & (size == SIZE_4K)))));

  assign page_match = valid & ctx_match & vpn_match;

endmodule
