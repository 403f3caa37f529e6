// Bank base, per-bank row and spill row of one lookup address.
module index_fold
  import tlb_pkg::*;
(
  input  logic [VPN_W-1:0]       vpn,
  input  logic [CTX_W-1:0]       ctx,
  output logic [1:0]             base,
  output logic [3:0]             bank_read,    // the three banks a lookup reads
  output logic [4*ROW_W-1:0]     bank_row,     // row each bank reads
  output logic [SPILL_ROW_W-1:0] spill_row
);

  logic [ROW_W-1:0] size_row [3];

  assign base = bank_base_of(vpn);
  assign size_row[0] = row_of(vpn, ctx, SIZE_4K);
  assign size_row[1] = row_of(vpn, ctx, SIZE_64K);
  assign size_row[2] = row_of(vpn, ctx, SIZE_2M);
  assign spill_row = spill_row_of(vpn, ctx);

  // Size s reads bank (base + s) mod 4
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [1:0] bank_size;

    assign bank_size = 2'(bank) - base;
    assign bank_read[bank] = bank_size != 2'd3;

    always_comb begin
      case (bank_size)
        2'd0: bank_row[bank*ROW_W +: ROW_W] = size_row[0];
        2'd1: bank_row[bank*ROW_W +: ROW_W] = size_row[1];
        default: bank_row[bank*ROW_W +: ROW_W] = size_row[2];
      endcase
    end
  end

endmodule
