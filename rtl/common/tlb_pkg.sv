// Field positions, sizes and index folds shared by the top and the slices.
package tlb_pkg;

  // SIZES
  localparam int VA_W = 49;
  localparam int VPN_W = 37;
  localparam int CTX_W = 8;
  localparam int ID_W = 15;
  localparam int PPN_W = 36;
  localparam int SLOT_W = 5;
  localparam int SLICES = 8;
  localparam int PORTS = 4;
  localparam int ROW_W = 8;
  localparam int SPILL_ROW_W = 6;
  localparam int ENTRY_W = 128;
  localparam int SLICE_QUEUE_DEPTH = 16;  // accepted 8 to 24

  // PAGE SIZES
  localparam logic [1:0] SIZE_4K = 2'd0;
  localparam logic [1:0] SIZE_64K = 2'd1;
  localparam logic [1:0] SIZE_2M = 2'd2;

  // INVALIDATE OPERATIONS
  localparam logic [1:0] INV_ADDR = 2'd0;
  localparam logic [1:0] INV_CTX = 2'd1;
  localparam logic [1:0] INV_ALL = 2'd2;

  // LOOKUP REQUEST (pins)
  localparam int REQ_W = 72;
  localparam int REQ_VA_LSB = 0;
  localparam int REQ_CTX_LSB = 49;
  localparam int REQ_ID_LSB = 57;

  // LOOKUP RESPONSE (pins and slice)
  localparam int RSP_W = 56;
  localparam int RSP_ID_LSB = 0;
  localparam int RSP_PPN_LSB = 15;
  localparam int RSP_SIZE_LSB = 51;
  localparam int RSP_PERM_LSB = 53;
  localparam int RSP_FAULT_BIT = 55;

  // MISS (pins)
  localparam int MISS_W = 64;
  localparam int MISS_SLOT_LSB = 0;
  localparam int MISS_SLICE_LSB = 5;
  localparam int MISS_CTX_LSB = 8;
  localparam int MISS_VPN_LSB = 16;

  // FILL (pins)
  localparam int FILL_W = 96;
  localparam int FILL_SLOT_LSB = 0;
  localparam int FILL_SLICE_LSB = 5;
  localparam int FILL_CTX_LSB = 8;
  localparam int FILL_VPN_LSB = 16;
  localparam int FILL_SIZE_LSB = 53;
  localparam int FILL_PPN_LSB = 55;
  localparam int FILL_PERM_LSB = 91;
  localparam int FILL_FAULT_BIT = 93;

  // INVALIDATE (pins)
  localparam int INV_W = 64;
  localparam int INV_OP_LSB = 0;
  localparam int INV_CTX_LSB = 2;
  localparam int INV_VPN_LSB = 10;

  // SLICE BUSES
  localparam int LANE_W = 60;
  localparam int LANE_VPN_LSB = 0;
  localparam int LANE_CTX_LSB = 37;
  localparam int LANE_ID_LSB = 45;
  localparam int SMISS_W = 50;
  localparam int SMISS_SLOT_LSB = 0;
  localparam int SMISS_CTX_LSB = 5;
  localparam int SMISS_VPN_LSB = 13;
  localparam int SFILL_W = 91;
  localparam int SFILL_SLOT_LSB = 0;
  localparam int SFILL_CTX_LSB = 5;
  localparam int SFILL_VPN_LSB = 13;
  localparam int SFILL_SIZE_LSB = 50;
  localparam int SFILL_PPN_LSB = 52;
  localparam int SFILL_PERM_LSB = 88;
  localparam int SFILL_FAULT_BIT = 90;
  localparam int SINV_W = 47;
  localparam int SINV_OP_LSB = 0;
  localparam int SINV_CTX_LSB = 2;
  localparam int SINV_VPN_LSB = 10;

  // ARRAY ENTRY
  localparam int ENT_VALID_BIT = 0;
  localparam int ENT_SIZE_LSB = 1;
  localparam int ENT_CTX_LSB = 3;
  localparam int ENT_VPN_LSB = 11;
  localparam int ENT_PPN_LSB = 48;
  localparam int ENT_PERM_LSB = 84;
  localparam int ENT_PARITY_BIT = 127;

  // SLICE SELECT
  // Three-bit fold of {ctx, va[48:21]}; every page size of an address lands in the same slice.
  function automatic logic [2:0] slice_of(input logic [VPN_W-1:0] vpn, input logic [CTX_W-1:0] ctx);
    logic [35:0] source;
    logic [2:0] folded;
    source = {ctx, vpn[36:9]};
    folded = '0;
    for (int i = 0; i < 36; i++) begin
      folded[i % 3] = folded[i % 3] ^ source[i];
    end
    return folded;
  endfunction

  // BANK BASE
  // Size s lives in bank (bank_base + s) mod 4.
  // The source leaves out va[22:21]: with them, the slice and bank parities
  // summed to the context's parity, and one context reached only two bank bases per slice.
  function automatic logic [1:0] bank_base_of(input logic [VPN_W-1:0] vpn);
    logic [25:0] source;
    logic [1:0] folded;
    source = vpn[36:11];
    folded = '0;
    for (int i = 0; i < 26; i++) begin
      folded[i % 2] = folded[i % 2] ^ source[i];
    end
    return folded;
  endfunction

  function automatic logic [1:0] bank_of(input logic [VPN_W-1:0] vpn, input logic [1:0] size);
    return bank_base_of(vpn) + size;
  endfunction

  // MAIN ROW
  // Skewed eight-bit fold: source bit i goes to row bit (i + i/8) mod 8.
  // The 2 MB source leaves out va[21], which the slice fold already separates.
  function automatic logic [ROW_W-1:0] row_of(input logic [VPN_W-1:0] vpn, input logic [CTX_W-1:0] ctx, input logic [1:0] size);
    logic [44:0] source;
    int width;
    logic [ROW_W-1:0] folded;
    if (size == SIZE_4K) begin
      source = {ctx, vpn};
      width = 45;
    end else if (size == SIZE_64K) begin
      source = {4'b0, ctx, vpn[36:4]};
      width = 41;
    end else begin
      source = {10'b0, ctx, vpn[36:10]};
      width = 35;
    end
    folded = '0;
    for (int i = 0; i < 45; i++) begin
      if (i < width) begin
        folded[(i + i / 8) % 8] = folded[(i + i / 8) % 8] ^ source[i];
      end
    end
    return folded;
  endfunction

  // SPILL ROW
  // Skewed six-bit fold of {ctx, va[48:22]}; independent of the slice and bank folds.
  function automatic logic [SPILL_ROW_W-1:0] spill_row_of(input logic [VPN_W-1:0] vpn, input logic [CTX_W-1:0] ctx);
    logic [34:0] source;
    logic [SPILL_ROW_W-1:0] folded;
    source = {ctx, vpn[36:10]};
    folded = '0;
    for (int i = 0; i < 35; i++) begin
      folded[(i + i / 6) % 6] = folded[(i + i / 6) % 6] ^ source[i];
    end
    return folded;
  endfunction

  // PAGE MASK
  // Bits of a 4 KB page number that a page of this size ignores.
  function automatic logic [VPN_W-1:0] low_mask_of(input logic [1:0] size);
    if (size == SIZE_4K) begin
      return '0;
    end else if (size == SIZE_64K) begin
      return 37'h0_0000_000F;
    end else begin
      return 37'h0_0000_01FF;
    end
  endfunction

endpackage
