Release 1.4 RTL: invalidate op 3 as all other contexts, and the PORT_FENCE register.

Op 3 was folded into all (op 2) in release 1.3. The slice now keeps the op as it
arrives. The walker takes op 3 from the lock into the by-context walk with the
context compare inverted, so the walk clears every valid entry of another
context in the banks and the spill array. The miss slots mark on op 3 where the
slot's context differs from the invalidate's. Ops 0 to 2 behave as before.

At the top, PORT_FENCE (0x20) is four flops on the ungated core clock, reset by
the core reset and read back in bits [3:0]. Each lookup port's ready register
loads 0 while its bit is 1, so ready falls one edge after the write, and the
push term is unchanged.

The change is kept to the terms that differ, so that it maps onto spare cells
as a metal-only ECO on release 1.3's layout.

--- a/rtl/common/tlb_pkg.sv
+++ b/rtl/common/tlb_pkg.sv
@@ -24,6 +24,7 @@
   localparam logic [1:0] INV_ADDR = 2'd0;
   localparam logic [1:0] INV_CTX = 2'd1;
   localparam logic [1:0] INV_ALL = 2'd2;
+  localparam logic [1:0] INV_OTHER = 2'd3;
 
   // LOOKUP REQUEST (pins)
   localparam int REQ_W = 72;
--- a/rtl/slice/invalidate_walker.sv
+++ b/rtl/slice/invalidate_walker.sv
@@ -86,7 +86,7 @@
   );
 
   always_ff @(posedge inv_clk) begin
-    inv_op <= (inv_data[SINV_OP_LSB +: 2] == INV_ADDR || inv_data[SINV_OP_LSB +: 2] == INV_CTX) ? inv_data[SINV_OP_LSB +: 2] : INV_ALL;
+    inv_op <= inv_data[SINV_OP_LSB +: 2];
     inv_ctx <= inv_data[SINV_CTX_LSB +: CTX_W];
     inv_vpn <= inv_data[SINV_VPN_LSB +: VPN_W];
   end
@@ -135,12 +135,16 @@
   assign probe_spill_row = spill_row_of(probe_vpn, probe_ctx);
 
   // ENTRY MATCHES
+  // Op 3 walks like by context with the context compare inverted.
+  logic other;
   logic [3:0] bank_page_match;
   logic [3:0] bank_ctx_match;
   logic [1:0] way_page_match;
   logic [1:0] way_ctx_match;
   logic [1:0] way_bad;
 
+  assign other = inv_op == INV_OTHER;
+
   for (genvar bank = 0; bank < 4; bank++) begin : g_bank_check
     logic valid;
     logic [1:0] size;
@@ -160,7 +164,7 @@
     );
 
     assign bank_page_match[bank] = page_match;
-    assign bank_ctx_match[bank] = valid & ctx_match;
+    assign bank_ctx_match[bank] = valid & (ctx_match ^ other);
   end
 
   for (genvar way = 0; way < 2; way++) begin : g_way_check
@@ -182,7 +186,7 @@
     );
 
     assign way_page_match[way] = page_match;
-    assign way_ctx_match[way] = valid & ctx_match;
+    assign way_ctx_match[way] = valid & (ctx_match ^ other);
     assign way_bad[way] = bad;
   end
 
@@ -234,7 +238,7 @@
         if (inv_grant) begin
           case (inv_op)
             INV_ADDR: state_next = PROBE_READ;
-            INV_CTX: state_next = WALK_READ;
+            INV_CTX, INV_OTHER: state_next = WALK_READ;
             default: state_next = ALL_MAIN;
           endcase
         end
--- a/rtl/slice/miss_control.sv
+++ b/rtl/slice/miss_control.sv
@@ -76,6 +76,7 @@
       case (mark_op)
         INV_ADDR: inv_cover[slot] = ctx_equal & (vpn[36:9] == mark_region);
         INV_CTX: inv_cover[slot] = ctx_equal;
+        INV_OTHER: inv_cover[slot] = ~ctx_equal;
         default: inv_cover[slot] = 1'b1;
       endcase
     end
--- a/rtl/top/kindersley_tlb.sv
+++ b/rtl/top/kindersley_tlb.sv
@@ -124,6 +124,7 @@
   logic [5:0]  access_index;
   logic [31:0] access_wdata;
   logic [31:0] read_data;
+  logic [3:0]  port_fence;
 
   logic [1:0] unused_scan_in;
 
@@ -169,6 +170,7 @@
     .test_mode     (test_mode),
     .check_enable  (check_enable),
     .accept_enable (accept_enable),
+    .fence         (port_fence[0]),
     .req_valid     (lk0_req_valid),
     .req_ready     (lk0_req_ready),
     .req_data      (lk0_req_data),
@@ -185,6 +187,7 @@
     .test_mode     (test_mode),
     .check_enable  (check_enable),
     .accept_enable (accept_enable),
+    .fence         (port_fence[1]),
     .req_valid     (lk1_req_valid),
     .req_ready     (lk1_req_ready),
     .req_data      (lk1_req_data),
@@ -201,6 +204,7 @@
     .test_mode     (test_mode),
     .check_enable  (check_enable),
     .accept_enable (accept_enable),
+    .fence         (port_fence[2]),
     .req_valid     (lk2_req_valid),
     .req_ready     (lk2_req_ready),
     .req_data      (lk2_req_data),
@@ -217,6 +221,7 @@
     .test_mode     (test_mode),
     .check_enable  (check_enable),
     .accept_enable (accept_enable),
+    .fence         (port_fence[3]),
     .req_valid     (lk3_req_valid),
     .req_ready     (lk3_req_ready),
     .req_data      (lk3_req_data),
@@ -435,6 +440,7 @@
     .err_inject_used (slice_err_inject_used),
     .bist_done       (slice_bist_done),
     .bist_fail       (slice_bist_fail),
+    .port_fence      (port_fence),
     .err_inject      (slice_err_inject),
     .bist_start      (slice_bist_start)
   );
--- a/rtl/top/port_input.sv
+++ b/rtl/top/port_input.sv
@@ -8,6 +8,7 @@
   input  logic              test_mode,
   input  logic              check_enable,  // checks only
   input  logic              accept_enable,
+  input  logic              fence,
   input  logic              req_valid,
   output logic              req_ready,
   input  logic [REQ_W-1:0]  req_data,
@@ -64,7 +65,7 @@
       write_index_q <= 1'b0;
       head_select_q <= '0;
     end else begin
-      ready_q <= accept_enable & (valid_next != 2'b11);
+      ready_q <= accept_enable & ~fence & (valid_next != 2'b11);
       valid_q <= valid_next;
       read_index_q <= read_index_q ^ head_pop;
       head_select_q[0] <= valid_next[0] & ~(read_index_q ^ head_pop);
--- a/rtl/top/register_block.sv
+++ b/rtl/top/register_block.sv
@@ -19,6 +19,7 @@
   input  logic [SLICES-1:0] err_inject_used,
   input  logic [SLICES-1:0] bist_done,
   input  logic [SLICES-1:0] bist_fail,
+  output logic [3:0]        port_fence,
   output logic [1:0]        err_inject [SLICES],
   output logic [SLICES-1:0] bist_start
 );
@@ -32,6 +33,7 @@
   localparam logic [5:0] PARITY_COUNT_INDEX = 6'h05;
   localparam logic [5:0] ERR_INJECT_INDEX = 6'h06;
   localparam logic [5:0] FILL_DROP_COUNT_INDEX = 6'h07;
+  localparam logic [5:0] PORT_FENCE_INDEX = 6'h08;
   localparam logic [31:0] ID_VALUE = 32'h4B54_4C42;
 
   // BIST ROWS
@@ -231,6 +233,21 @@
     end
   end
 
+  // PORT FENCE
+  // These flops stay on the ungated clock, because no clock gate of the register file opens on
+  // every write and on every reset edge.
+  logic [3:0] fence_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      fence_q <= '0;
+    end else if (write && access_index == PORT_FENCE_INDEX) begin
+      fence_q <= access_wdata[3:0];
+    end
+  end
+
+  assign port_fence = fence_q;
+
   // READ
   always_comb begin
     case (access_index)
@@ -242,6 +259,7 @@
       PARITY_COUNT_INDEX: read_data = {16'b0, parity_count_q};
       ERR_INJECT_INDEX: read_data = {25'b0, inject_slice_q, 2'b0, inject_target_q, inject_arm_q};
       FILL_DROP_COUNT_INDEX: read_data = {16'b0, fill_drop_count_q};
+      PORT_FENCE_INDEX: read_data = {28'b0, fence_q};
       default: read_data = '0;
     endcase
   end
