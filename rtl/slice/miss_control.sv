// Outstanding misses by slot: merging, invalidate marks and the miss port.
module miss_control
  import tlb_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_mode,
  input  logic                   check_enable,      // checks only

  // QUEUE CONTENTS
  input  logic [DEPTH*VPN_W-1:0] entry_vpn,
  input  logic [DEPTH*CTX_W-1:0] entry_ctx,

  // MERGE CHECK
  input  logic [VPN_W-1:0]       issue_vpn,
  input  logic [CTX_W-1:0]       issue_ctx,
  output logic                   merge_valid,
  output logic [SLOT_W-1:0]      merge_slot,

  // NEW MISS
  input  logic                   result_new_miss,
  input  logic [SLOT_W-1:0]      result_entry,

  // INVALIDATE
  input  logic                   inv_valid,
  input  logic [SINV_W-1:0]      inv_data,

  // FILL
  input  logic                   clear_valid,
  input  logic [SLOT_W-1:0]      clear_slot,
  output logic [DEPTH-1:0]       miss_outstanding,
  output logic [DEPTH-1:0]       miss_marked,

  // MISS PORT
  output logic                   miss_valid,
  output logic [SMISS_W-1:0]     miss_data,
  input  logic                   miss_ready,
  output logic                   miss_busy
);

  localparam int POINTER_W = $clog2(DEPTH);

  // MERGE AND MARK COMPARES
  // A miss created by the hit result register is forwarded, because its record
  // only appears one edge later.
  logic [DEPTH-1:0] merge_candidate;
  logic [DEPTH-1:0] inv_cover;
  logic [DEPTH-1:0] create;
  logic [DEPTH-1:0] clear;
  logic [1:0] mark_op;
  logic [CTX_W-1:0] mark_ctx;
  logic [27:0] mark_region;

  // An invalidate marks in the cycle it is taken. A miss created later goes out after it,
  // so the walker reads the changed tables for it.
  assign mark_op = inv_data[SINV_OP_LSB +: 2];
  assign mark_ctx = inv_data[SINV_CTX_LSB +: CTX_W];
  assign mark_region = inv_data[SINV_VPN_LSB + 9 +: 28];

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic [VPN_W-1:0] vpn;
    logic [CTX_W-1:0] ctx;
    logic ctx_equal;

    assign vpn = entry_vpn[slot*VPN_W +: VPN_W];
    assign ctx = entry_ctx[slot*CTX_W +: CTX_W];
    assign create[slot] = result_new_miss & (result_entry == SLOT_W'(slot));
    assign clear[slot] = clear_valid & (clear_slot == SLOT_W'(slot));
    assign merge_candidate[slot] = (ctx == issue_ctx) & (vpn == issue_vpn) & ((miss_outstanding[slot] & ~miss_marked[slot]) | create[slot]);

    assign ctx_equal = ctx == mark_ctx;

    always_comb begin
      case (mark_op)
        INV_ADDR: inv_cover[slot] = ctx_equal & (vpn[36:9] == mark_region);
        INV_CTX: inv_cover[slot] = ctx_equal;
        default: inv_cover[slot] = 1'b1;
      endcase
    end
  end

  always_comb begin
    merge_slot = '0;
    for (int slot = DEPTH - 1; slot >= 0; slot--) begin
      if (merge_candidate[slot]) begin
        merge_slot = SLOT_W'(slot);
      end
    end
  end

  assign merge_valid = |merge_candidate;

  // MISS RECORDS
  logic [DEPTH-1:0] outstanding_next;
  logic [DEPTH-1:0] marked_next;

  assign outstanding_next = (miss_outstanding | create) & ~clear;
  assign marked_next = outstanding_next & (miss_marked | (inv_valid ? inv_cover : '0));

  logic record_clk;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (reset | result_new_miss | clear_valid | inv_valid),
    .test_enable (test_mode),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (reset) begin
      miss_outstanding <= '0;
      miss_marked <= '0;
    end else begin
      miss_outstanding <= outstanding_next;
      miss_marked <= marked_next;
    end
  end

  // SEND FIFO
  logic [SLOT_W-1:0] fifo_slot [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0] fifo_count;
  logic fifo_clk;
  logic push;
  logic pop;

  assign push = result_new_miss;
  assign pop = (fifo_count != '0) & (~miss_valid | miss_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      fifo_count <= fifo_count + (POINTER_W+1)'(push) - (POINTER_W+1)'(pop);
    end
  end

  clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (test_mode),
    .gated_clk   (fifo_clk)
  );

  always_ff @(posedge fifo_clk) begin
    fifo_slot[write_pointer] <= result_entry;
  end

  // MISS OUTPUT REGISTER
  logic [SLOT_W-1:0] send_slot;
  logic [VPN_W-1:0] send_vpn;
  logic [CTX_W-1:0] send_ctx;
  logic miss_clk;

  assign send_slot = fifo_slot[read_pointer];

  always_comb begin
    send_vpn = '0;
    send_ctx = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (send_slot == SLOT_W'(slot)) begin
        send_vpn = entry_vpn[slot*VPN_W +: VPN_W];
        send_ctx = entry_ctx[slot*CTX_W +: CTX_W];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      miss_valid <= 1'b0;
    end else if (pop) begin
      miss_valid <= 1'b1;
    end else if (miss_ready) begin
      miss_valid <= 1'b0;
    end
  end

  clock_gate u_miss_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (test_mode),
    .gated_clk   (miss_clk)
  );

  always_ff @(posedge miss_clk) begin
    miss_data[SMISS_SLOT_LSB +: SLOT_W] <= send_slot;
    miss_data[SMISS_CTX_LSB +: CTX_W] <= send_ctx;
    miss_data[SMISS_VPN_LSB +: VPN_W] <= send_vpn;
  end

  assign miss_busy = miss_valid | (fifo_count != '0) | (|miss_outstanding);

  // CHECKS
  always_ff @(posedge clk) begin
    if (check_enable && push) begin
      assert (~miss_outstanding[POINTER_W'(result_entry)]) else $error("second miss for slot %0d", result_entry);
    end
  end

  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (fifo_count <= (POINTER_W+1)'(DEPTH)) else $error("miss FIFO overflow");
    end
  end

endmodule
