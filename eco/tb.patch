Release 1.4 testbench: invalidate op 3 as all other contexts, and PORT_FENCE at 0x20.

New runs
  test=invalidate_other  Op 3 in four-port traffic with three contexts held in the main and spill
                         arrays of every slice and the walker held from edge A to inv_done. Own entries
                         must hit with no miss, no other entry may be found, and the remapped pages of
                         the other contexts return only their new translation. Then misses outstanding
                         at op 3 (other contexts marked, so a later lookup sends a new miss and a page
                         whose only fill was marked misses again; own misses merge and are written),
                         op 3 at 16 offsets from a burst of five fills into one slice, and op 3 and
                         op 2 back to back in both orders, the second taken on the edge of the first
                         inv_done. The bench's inv_done bound of 1,200 cycles holds on every invalidate.
  test=port_fence        PORT_FENCE reset value, bits [31:4], 0x24 to 0x3C and three aliases of 0x20,
                         a fence write with the block idle, set and clear on each port and on several
                         ports at once in sustained hits on all four ports, a core reset in mid-fence,
                         a fence write performed as the first access after a core reset, a register
                         port reset alone with two ports fenced, and bist mode.

Edge W comes from tb/register_probe.sv, bound into the register file (its write strobe, access_index
and access_wdata). The bench then holds every port's ready to the fence at every cycle of every run:
0 from W + 2 of a setting write and through W + 1 of a clearing one, and in the port_fence run's
sustained traffic exactly 1 otherwise. The probe names the bench, so only the sim and sim-alt builds
take it, and their runs pass +write_probe, which fails a run whose build lacks the probe. A build
without it (sign-off's bench) checks the fence against the register accesses alone, and says so.

Bench changes that apply to every run
  - A run name may list runs separated by commas. They follow each other in one simulation, each from
    a new power-on and a reloaded page table, and a failure names its run.
  - +cases=DIR reads the test inputs from DIR instead of tests/cases. The ECO sign-off configurations
    run the bench from the repository root, so they pass the patched copy's folder.
  - The readies expected after a core reset leave out the ports that PORT_FENCE was written to fence.
  - Per-context miss counts, per-port transfer counts and an early invalidate valid for back-to-back
    invalidates are kept. None changes what an existing run checks.

Existing runs that change
  - random:1 and random:2. Op 3 now removes only other contexts, so its random invalidate remaps only
    the pool pages of other contexts (op 2 still remaps every page). With the old remap the bench would
    reject the unchanged translations of ctx that release 1.4 still returns.
  - registers. It wrote 0xFFFFFFFF to every address from 0x20 and read 0 back. Release 1.4 would fence
    all four ports and stop the rest of the script, so 0x20 is now written 0xFFFFFFF0 (bits [31:4]
    only) and still reads 0. gen_cases.py and tests/cases/script_registers.hex change together.
  - TB_RUNS in tb/tb.mk runs idle, one_port and latency as one simulation (idle,one_port,latency) as
    sign-off's bench does, and adds the two new runs.

Runs that keep their checks unchanged: the invalidate run's op 3 uses ctx 0x55, which holds no page,
so every page it expects to miss belongs to another context and still misses. The bench's reference
state (page table, script player) has no other place that reads the op.

--- a/tb/bench_state.svh
+++ b/tb/bench_state.svh
@@ -11,6 +11,7 @@
   localparam int INIT_MAX = 601;
   localparam int REG_EDGE_LIMIT = 7;         // six edges after the block samples the change, seen at the next falling edge
   localparam int MAX_ERRORS = 20;
+  localparam logic [1:0] INV_OTHERS = 2'd3;  // all other contexts, release 1.4
 
   // TYPES
   typedef struct packed {
@@ -64,6 +65,7 @@
 
   // RUN CONTROL
   string test_name;
+  string part_name;                          // the run of a sequence that is running
   int seed;
   longint cycle;
   int error_count;
@@ -92,7 +94,7 @@
   function automatic void fail(string message);
     error_count++;
     if (error_count <= MAX_ERRORS) begin
-      $display("BENCH FAIL cycle %0d: %s", cycle, message);
+      $display("BENCH FAIL cycle %0d: %s%s", cycle, part_name == test_name ? "" : {part_name, ": "}, message);
     end
   endfunction
 
--- a/tb/l2_agents.svh
+++ b/tb/l2_agents.svh
@@ -19,6 +19,8 @@
   int rsp_stall [4];
   int rsp_stall_permille;                    // chance per cycle that a port starts a long stall
   longint port_wait_cycles [4];              // cycles a presented request was not taken
+  longint port_taken [4];
+  longint first_taken [4];                   // first request taken after the last reset, -1 before it
 
   // MISSES AND FILLS
   longint miss_count;
@@ -48,6 +50,7 @@
   int fill_wait_limit;                       // 0 leaves the wait unchecked
   bit miss_record;
   int miss_slices [$];                       // slice of each miss taken while miss_record is set
+  longint ctx_misses [256];
 
   // INVALIDATES
   invalidate_t inv_queue [$];
@@ -55,6 +58,24 @@
   longint inv_accepted_at;
   longint inv_done_total;
   bit inv_late_reported;
+  bit inv_eager;                             // raise the next invalidate while one is open
+  longint inv_taken_at [$];
+  longint inv_done_at [$];
+
+  // PORT FENCE
+  // fence_written is what the bench last wrote, which sets the readies expected after a core reset.
+  // The probe gives edge W of each write, and the ready of every port is then held to its edges.
+  logic [3:0] fence_written;
+  bit probe_bound = 1'b0;
+  logic probe_fence_write = 1'b0;
+  logic [3:0] probe_fence_data = '0;
+  logic s_probe_fence_write;
+  logic [3:0] s_probe_fence_data;
+  logic [3:0] fence_bits;
+  logic [3:0] fence_before;
+  longint fence_edge;                        // edge W of the last write seen by the probe
+  longint fence_writes;
+  bit fence_exact;                           // every port has room and a request, so its ready is known
 
   // RESET OBSERVATION
   int reset_edge;                            // edges since the first that sampled rst_n low, -1 out of reset
@@ -178,6 +199,9 @@
       if (reset_edge == 0) begin
         reset_total++;
       end
+      fence_written = '0;
+      fence_bits = '0;
+      fence_before = '0;
     end else if (reset_edge >= 0) begin
       reset_edge = -1;
       release_edge = cycle;
@@ -185,6 +209,9 @@
       foreach (ready_rise[i]) begin
         ready_rise[i] = -1;
       end
+      foreach (first_taken[i]) begin
+        first_taken[i] = -1;
+      end
     end
     if (reset_edge >= 3) begin
       outputs_trusted = 1'b1;
@@ -199,10 +226,15 @@
 
     // array clear after the release
     if (init_waiting) begin
+      logic [5:0] ready_expected;
+      ready_expected = {2'b11, ~fence_written};
       if (ready_now == '0 && (s_lk_rsp_valid != '0 || s_miss_valid || s_inv_done)) begin
         fail("a valid output rose before the readies after reset");
       end
       for (int i = 0; i < 6; i++) begin
+        if (ready_now[i] && !ready_expected[i]) begin
+          fail($sformatf("ready %0d rose after reset although PORT_FENCE was written %b", i, fence_written));
+        end
         if (ready_now[i] && ready_rise[i] < 0) begin
           ready_rise[i] = cycle;
           if (cycle - release_edge < INIT_MIN || cycle - release_edge > INIT_MAX) begin
@@ -210,8 +242,8 @@
           end
         end
       end
-      if (ready_now == '1 || cycle - release_edge > INIT_MAX) begin
-        if (ready_now != '1) begin
+      if (ready_now == ready_expected || cycle - release_edge > INIT_MAX) begin
+        if (ready_now != ready_expected) begin
           fail($sformatf("readies %b at release + %0d", ready_now, cycle - release_edge));
         end
         init_waiting = 1'b0;
@@ -233,6 +265,26 @@
       s_inv_done = 1'b0;
     end
 
+    // port fence against edge W
+    if (s_probe_fence_write && edge_rst_n) begin
+      fence_before = fence_bits;
+      fence_bits = s_probe_fence_data;
+      fence_edge = cycle;
+      fence_writes++;
+    end
+    if (probe_bound && outputs_trusted && reset_edge < 0) begin
+      for (int p = 0; p < 4; p++) begin
+        bit fenced;
+        fenced = (cycle >= fence_edge + 2) ? fence_bits[p] : fence_before[p];
+        if (fenced && s_lk_req_ready[p]) begin
+          fail($sformatf("port %0d ready at W + %0d of a PORT_FENCE write %b to %b", p, cycle - fence_edge, fence_before, fence_bits));
+        end else if (fence_exact && !fenced && !s_lk_req_ready[p]) begin
+          fail($sformatf("port %0d not ready at W + %0d of a PORT_FENCE write %b to %b, with room and a request", p, cycle - fence_edge,
+                         fence_before, fence_bits));
+        end
+      end
+    end
+
     // lookup requests taken
     for (int p = 0; p < 4; p++) begin
       bit taken;
@@ -240,6 +292,10 @@
       if (taken) begin
         request_t request;
         int key;
+        port_taken[p]++;
+        if (first_taken[p] < 0) begin
+          first_taken[p] = cycle;
+        end
         request.port = p;
         request.id = lk_req_data[p][71:57];
         request.ctx = lk_req_data[p][56:49];
@@ -347,6 +403,7 @@
       vpn = s_miss_data[52:16];
       miss_total++;
       miss_count++;
+      ctx_misses[ctx]++;
       if (miss_record) begin
         miss_slices.push_back(int'(s_miss_data[7:5]));
       end
@@ -472,6 +529,7 @@
         inv_open = 1'b0;
         retire(1'b1);
         inv_done_total++;
+        inv_done_at.push_back(cycle);
       end
     end
     if (inv_open && s_inv_ready) begin
@@ -484,10 +542,11 @@
     if (inv_valid && s_inv_ready) begin
       inv_open = 1'b1;
       inv_accepted_at = cycle;
+      inv_taken_at.push_back(cycle);
       inv_late_reported = 1'b0;
       arm_retiring();
       inv_valid <= 1'b0;
-    end else if (!inv_valid && !inv_open && inv_queue.size() != 0) begin
+    end else if (!inv_valid && (!inv_open || inv_eager) && inv_queue.size() != 0) begin
       invalidate_t next;
       logic [31:0] reserved;
       next = inv_queue.pop_front();
@@ -526,4 +585,6 @@
     s_fill_ready = fill_ready;
     s_inv_ready = inv_ready;
     s_inv_done = inv_done;
+    s_probe_fence_write = probe_fence_write;
+    s_probe_fence_data = probe_fence_data;
   end
--- a/tb/page_table.svh
+++ b/tb/page_table.svh
@@ -19,6 +19,7 @@
   logic [7:0] working_ctx [8][WORKING_PAGES];
   logic [36:0] working_vpn [8][WORKING_PAGES];
   logic [79:0] fold_lines [FOLD_LINES];
+  string cases_dir;
 
   function automatic logic [36:0] low_mask(logic [1:0] size);
     case (size)
@@ -43,9 +44,13 @@
     for (int i = 0; i < FOLD_LINES; i++) begin
       fold_lines[i] = '0;
     end
-    $readmemh("tests/cases/page_table.hex", page_lines);
-    $readmemh("tests/cases/working_set.hex", working_lines);
-    $readmemh("tests/cases/folds.hex", fold_lines);
+    // +cases names another folder of test inputs, relative to where the simulator runs
+    if (!$value$plusargs("cases=%s", cases_dir)) begin
+      cases_dir = "tests/cases";
+    end
+    $readmemh({cases_dir, "/page_table.hex"}, page_lines);
+    $readmemh({cases_dir, "/working_set.hex"}, working_lines);
+    $readmemh({cases_dir, "/folds.hex"}, fold_lines);
 
     // pages
     page_index.delete();
@@ -72,7 +77,7 @@
       page_count = i + 1;
     end
     if (page_count == 0) begin
-      fail("tests/cases/page_table.hex holds no pages");
+      fail($sformatf("%s/page_table.hex holds no pages", cases_dir));
     end
     retiring_page.delete();
     retiring_position.delete();
--- a/tb/register_master.svh
+++ b/tb/register_master.svh
@@ -7,6 +7,7 @@
   localparam logic [7:0] REG_PARITY_COUNT = 8'h14;
   localparam logic [7:0] REG_ERR_INJECT = 8'h18;
   localparam logic [7:0] REG_FILL_DROP_COUNT = 8'h1C;
+  localparam logic [7:0] REG_PORT_FENCE = 8'h20;
   localparam logic [31:0] ID_VALUE = 32'h4B54_4C42;
 
   // REGISTER PORT OBSERVATION
--- a/tb/runs.svh
+++ b/tb/runs.svh
@@ -37,6 +37,20 @@
     inv_accepted_at = 0;
     inv_done_total = 0;
     inv_late_reported = 1'b0;
+    inv_eager = 1'b0;
+    inv_taken_at.delete();
+    inv_done_at.delete();
+    fence_written = '0;
+    fence_bits = '0;
+    fence_before = '0;
+    fence_edge = -10;
+    fence_writes = 0;
+    fence_exact = 1'b0;
+    s_probe_fence_write = 1'b0;
+    s_probe_fence_data = '0;
+    foreach (ctx_misses[i]) begin
+      ctx_misses[i] = 0;
+    end
     reset_edge = -1;
     release_edge = 0;
     outputs_trusted = 1'b0;
@@ -64,6 +78,8 @@
       rsp_ready_percent[p] = 100;
       rsp_stall[p] = 0;
       port_wait_cycles[p] = 0;
+      port_taken[p] = 0;
+      first_taken[p] = -1;
       rsp_waiting_data[p] = '0;
       s_lk_rsp_data[p] = '0;
       last_key[p] = -1;
@@ -458,7 +474,7 @@
   // DIRECTED SCRIPTS
   task automatic run_directed(string name);
     configure(100, 100, 16, 16, 1'b0, 0);
-    run_script({"tests/cases/script_", name, ".hex"});
+    run_script({cases_dir, "/script_", name, ".hex"});
     settle(name);
   endtask
 
@@ -582,10 +598,13 @@
         end
         inv_queue.push_back({INV_CTX, page_ctx[page], draw[28:24] == 5'd0 ? vpn : vpn ^ 37'h1_2345_6789});
       end else if (choice == 3) begin
+        // Op 3 keeps the pages of its own context, so only the others are remapped.
         foreach (pool[i]) begin
-          remap_page(pool[i], flip[26:0] ^ 27'(i * 7), 1'b0);
+          if (!draw[0] || page_ctx[pool[i]] != page_ctx[page]) begin
+            remap_page(pool[i], flip[26:0] ^ 27'(i * 7), 1'b0);
+          end
         end
-        inv_queue.push_back({draw[0] ? 2'd3 : INV_ALL, page_ctx[page], vpn});
+        inv_queue.push_back({draw[0] ? INV_OTHERS : INV_ALL, page_ctx[page], vpn});
       end else begin
         inv_queue.push_back({INV_ADDR, 8'hEE, vpn});
       end
@@ -1021,21 +1040,591 @@
     one_request_per_slice();
   endtask
 
-  // RUN SELECTION
-  initial begin
-    init_state();
-    if (!$value$plusargs("test=%s", test_name)) begin
-      test_name = "random";
+  // PLACED PAGES
+  // Pages of contexts that the page table does not use, added to the walker's table where a run needs
+  // their entries. Every page has a main location and a spill row of its own, unless placed on another.
+  bit main_used [int];
+  bit spill_used [int];
+  bit region_used [logic [35:0]];
+
+  function automatic int main_location(logic [7:0] ctx, logic [36:0] vpn, logic [1:0] size);
+    return (int'(slice_for(ctx, vpn)) * 4 + int'(bank_of(vpn, size))) * 256 + int'(row_of(vpn, ctx, size));
+  endfunction
+
+  function automatic int spill_location(logic [7:0] ctx, logic [36:0] vpn);
+    return int'(slice_for(ctx, vpn)) * 64 + int'(spill_row_of(vpn, ctx));
+  endfunction
+
+  function automatic int add_page(logic [7:0] ctx, logic [36:0] vpn, logic [1:0] size);
+    translation_t value;
+    logic [31:0] draw;
+    int page;
+    page = page_count;
+    if (page >= PAGE_LINES) begin
+      fail("the page table has no room for another page");
+      return 0;
+    end
+    draw = random32();
+    value = '0;
+    value.size = size;
+    value.perm = draw[1:0];
+    value.ppn = {random32(), draw[7:4]};
+    page_group[page] = 2'd3;
+    page_ctx[page] = ctx;
+    page_vpn[page] = vpn & ~low_mask(size);
+    page_now[page] = value;
+    page_walked[page] = value;
+    page_old[page].delete();
+    page_old_dead[page].delete();
+    page_index[page_key(ctx, vpn, size)] = page;
+    page_count = page + 1;
+    main_used[main_location(ctx, vpn, size)] = 1'b1;
+    spill_used[spill_location(ctx, vpn)] = 1'b1;
+    region_used[region_key(ctx, vpn)] = 1'b1;
+    return page;
+  endfunction
+
+  function automatic bit place_free(logic [7:0] ctx, logic [36:0] vpn, logic [1:0] size, bit shared_main);
+    return !region_used.exists(region_key(ctx, vpn)) && !spill_used.exists(spill_location(ctx, vpn))
+           && (shared_main || !main_used.exists(main_location(ctx, vpn, size)));
+  endfunction
+
+  // A page of ctx in slice, in a 2 MB region of its own.
+  function automatic int placed_page(logic [7:0] ctx, int slice, logic [1:0] size);
+    for (int tries = 0; tries < 100000; tries++) begin
+      logic [36:0] vpn;
+      vpn = {random32(), random32()};
+      vpn = vpn & ~low_mask(size);
+      if (slice_for(ctx, vpn) == 3'(slice) && place_free(ctx, vpn, size, 1'b0)) begin
+        return add_page(ctx, vpn, size);
+      end
     end
-    if (!$value$plusargs("seed=%d", seed)) begin
-      seed = 1;
+    fail($sformatf("no free place for a page of ctx %h in slice %0d", ctx, slice));
+    return 0;
+  endfunction
+
+  // A 4 KB page of ctx on the main location of the 4 KB page victim, which it moves to the spill array.
+  // Row bits [7:0] of the index are vpn[7:0] folded with the rest, so they are solved for.
+  function automatic int evictor_page(logic [7:0] ctx, int victim);
+    logic [2:0] slice;
+    logic [1:0] bank;
+    logic [7:0] row;
+    slice = slice_for(page_ctx[victim], page_vpn[victim]);
+    bank = bank_base_of(page_vpn[victim]);
+    row = row_of(page_vpn[victim], page_ctx[victim], SIZE_4K);
+    for (int tries = 0; tries < 100000; tries++) begin
+      logic [36:0] vpn;
+      vpn = {random32(), random32()};
+      vpn[7:0] = 8'h0;
+      vpn[7:0] = row_of(vpn, ctx, SIZE_4K) ^ row;
+      if (slice_for(ctx, vpn) == slice && bank_base_of(vpn) == bank && row_of(vpn, ctx, SIZE_4K) == row
+          && place_free(ctx, vpn, SIZE_4K, 1'b1)) begin
+        return add_page(ctx, vpn, SIZE_4K);
+      end
     end
-    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'(seed), 32'(seed) * 32'h2545_F491};
-    void'(random32());
-    note($sformatf("run %s, seed %0d, core clock %0.3f ns", test_name, seed, period_ns));
+    fail($sformatf("no evictor of ctx %h for page %0d", ctx, victim));
+    return 0;
+  endfunction
+
+  function automatic lookup_t page_lookup(int page);
+    logic [31:0] offset;
+    offset = random32();
+    return {page_ctx[page], page_vpn[page] | (37'(offset[31:12]) & low_mask(page_now[page].size)), offset[11:0]};
+  endfunction
+
+  // Looks up every page once, spread over the ports, and expects exactly misses of them to miss.
+  task automatic look_up_pages(int pages [$], int misses, string what);
+    @(negedge clk);
+    miss_count = 0;
+    foreach (pages[i]) begin
+      port_queue[i % 4].push_back(page_lookup(pages[i]));
+    end
+    wait_for("idle", 20000);
+    if (misses >= 0 && miss_count != misses) begin
+      fail($sformatf("%s: %0d misses for %0d lookups, expected %0d", what, miss_count, pages.size(), misses));
+    end
+    miss_count = 0;
+  endtask
+
+  task automatic wait_misses(longint target, string what);
+    longint start;
+    start = cycle;
+    while (miss_total < target && cycle - start < 3000) begin
+      @(negedge clk);
+    end
+    if (miss_total != target) begin
+      fail($sformatf("%s: the miss count reached %0d, expected %0d", what, miss_total, target));
+    end
+  endtask
+
+  task automatic wait_ports_empty();
+    @(negedge clk);
+    while (port_queue[0].size() + port_queue[1].size() + port_queue[2].size() + port_queue[3].size() != 0 || lk_req_valid != '0) begin
+      @(negedge clk);
+    end
+  endtask
+
+  // INVALIDATE OTHER CONTEXTS
+  localparam logic [7:0] OWN_CTX = 8'hA1;    // ctx of every op 3 of the run
+  localparam logic [7:0] SECOND_CTX = 8'hA2;
+  localparam logic [7:0] THIRD_CTX = 8'hA3;
+
+  function automatic invalidate_t others_of(logic [7:0] ctx);
+    logic [36:0] vpn;
+    vpn = {random32(), random32()};
+    return {INV_OTHERS, ctx, vpn};
+  endfunction
+
+  task automatic run_invalidate_other();
+    int own [$];
+    int others [$];
+    int plain [$];
+    int evictors [$];
+    int every [$];
+    longint misses_before;
+    longint done_at;
+    bit traffic_stop;
+    int waiting_own;
+    int waiting_others;
+    configure(100, 100, 8, 8, 1'b0, 0);
+    main_used.delete();
+    spill_used.delete();
+    region_used.delete();
+
+    // own and other contexts in the main array and the spill array of every slice
+    for (int s = 0; s < 8; s++) begin
+      int page;
+      int victim;
+      for (int j = 0; j < 2; j++) begin
+        page = placed_page(OWN_CTX, s, SIZE_4K);
+        own.push_back(page);
+        plain.push_back(page);
+      end
+      page = placed_page(OWN_CTX, s, SIZE_64K);
+      own.push_back(page);
+      plain.push_back(page);
+      page = placed_page(SECOND_CTX, s, SIZE_4K);
+      others.push_back(page);
+      plain.push_back(page);
+      page = placed_page(SECOND_CTX, s, SIZE_2M);
+      others.push_back(page);
+      plain.push_back(page);
+      page = placed_page(THIRD_CTX, s, SIZE_4K);
+      others.push_back(page);
+      plain.push_back(page);
+
+      // own victim under a third-context page, second under own, third under second
+      victim = placed_page(OWN_CTX, s, SIZE_4K);
+      own.push_back(victim);
+      plain.push_back(victim);
+      page = evictor_page(THIRD_CTX, victim);
+      others.push_back(page);
+      evictors.push_back(page);
+      victim = placed_page(SECOND_CTX, s, SIZE_4K);
+      others.push_back(victim);
+      plain.push_back(victim);
+      page = evictor_page(OWN_CTX, victim);
+      own.push_back(page);
+      evictors.push_back(page);
+      victim = placed_page(THIRD_CTX, s, SIZE_4K);
+      others.push_back(victim);
+      plain.push_back(victim);
+      page = evictor_page(SECOND_CTX, victim);
+      others.push_back(page);
+      evictors.push_back(page);
+    end
+    every = {own, others};
+    look_up_pages(plain, plain.size(), "placing the main entries");
+    look_up_pages(evictors, evictors.size(), "moving the victims to the spill array");
+    look_up_pages(every, 0, "every placed page before op 3");
+
+    // op 3 in four-port traffic of own hits, with each page of another context looked up once, and the
+    // walker held so that no fill runs in a slice until inv_done
+    foreach (others[i]) begin
+      logic [31:0] flip;
+      flip = random32();
+      remap_page(others[i], flip[26:0] | 27'h1, 1'b0);
+    end
+    misses_before = ctx_misses[OWN_CTX];
+    walker_hold = 1'b1;
+    traffic_stop = 1'b0;
+    fork
+      begin
+        int next_other;
+        next_other = 0;
+        for (int k = 0; !traffic_stop; k++) begin
+          @(negedge clk);
+          for (int p = 0; p < 4; p++) begin
+            while (port_queue[p].size() < 2) begin
+              port_queue[p].push_back(page_lookup(own[random_below(own.size())]));
+            end
+          end
+          if (k >= 60 && k % 40 == 0 && next_other < others.size()) begin
+            port_queue[k % 4].push_back(page_lookup(others[next_other]));
+            next_other += 2;
+          end
+        end
+      end
+      begin
+        wait_cycles(100);
+        inv_queue.push_back(others_of(OWN_CTX));
+        wait_for("inv_done", 2000);
+        wait_cycles(20);
+        traffic_stop = 1'b1;
+      end
+    join
+    wait_ports_empty();
+    wait_cycles(40);
+
+    // after inv_done and with the walker still held, own pages hit and no other page is answered
+    done_at = cycle;
+    foreach (every[i]) begin
+      port_queue[i % 4].push_back(page_lookup(every[i]));
+    end
+    wait_ports_empty();
+    wait_cycles(60);
+    waiting_own = 0;
+    waiting_others = 0;
+    foreach (outstanding[key]) begin
+      if (outstanding[key].accepted > done_at) begin
+        if (outstanding[key].ctx == OWN_CTX) begin
+          waiting_own++;
+        end else begin
+          waiting_others++;
+        end
+      end
+    end
+    if (waiting_own != 0 || waiting_others != others.size()) begin
+      fail($sformatf("after op 3 with the walker held: %0d of %0d own lookups and %0d of %0d other lookups wait, expected none and all",
+                     waiting_own, own.size(), waiting_others, others.size()));
+    end
+    if (ctx_misses[OWN_CTX] != misses_before) begin
+      fail($sformatf("op 3 of ctx %h in a quiet block: %0d misses of that context", OWN_CTX, ctx_misses[OWN_CTX] - misses_before));
+    end
+    walker_hold = 1'b0;
+    wait_for("idle", 20000);
+    look_up_pages(every, 0, "every placed page after the refills");
+
+    invalidate_marks();
+    invalidate_fills_in_flight();
+    invalidate_back_to_back(every);
+    settle("invalidate_other");
+  endtask
+
+  // Misses outstanding at op 3: those of other contexts are marked and their fills not written, those of
+  // ctx stay unmarked and later lookups merge with them.
+  task automatic invalidate_marks();
+    int own_first [$];
+    int own_second [$];
+    int looked_again [$];
+    int left_alone [$];
+    int every [$];
+    longint misses_before;
+    longint own_before;
+    walker_hold = 1'b1;
+    for (int s = 0; s < 8; s++) begin
+      own_first.push_back(placed_page(OWN_CTX, s, SIZE_4K));
+      own_second.push_back(placed_page(OWN_CTX, s, SIZE_4K));
+      looked_again.push_back(placed_page(SECOND_CTX, s, SIZE_4K));
+      looked_again.push_back(placed_page(THIRD_CTX, s, SIZE_4K));
+      left_alone.push_back(placed_page(SECOND_CTX, s, SIZE_4K));
+    end
+    every = {own_first, own_second, looked_again, left_alone};
+    misses_before = miss_total;
+    @(negedge clk);
+    foreach (every[i]) begin
+      port_queue[i % 4].push_back(page_lookup(every[i]));
+    end
+    wait_misses(misses_before + every.size(), "misses before op 3");
+    inv_queue.push_back(others_of(OWN_CTX));
+    wait_for("inv_done", 2000);
+
+    // a new lookup merges with an unmarked miss and not with a marked one
+    misses_before = miss_total;
+    own_before = ctx_misses[OWN_CTX];
+    @(negedge clk);
+    foreach (own_first[i]) begin
+      port_queue[i % 4].push_back(page_lookup(own_first[i]));
+    end
+    foreach (looked_again[i]) begin
+      port_queue[i % 4].push_back(page_lookup(looked_again[i]));
+    end
+    wait_ports_empty();
+    wait_misses(misses_before + looked_again.size(), "lookups after op 3 of pages with misses outstanding");
+    wait_cycles(30);
+    if (miss_total != misses_before + looked_again.size() || ctx_misses[OWN_CTX] != own_before) begin
+      fail($sformatf("after op 3: %0d new misses (%0d of ctx %h), expected %0d and none of that context",
+                     miss_total - misses_before, ctx_misses[OWN_CTX] - own_before, OWN_CTX, looked_again.size()));
+    end
+    walker_hold = 1'b0;
+    wait_for("idle", 20000);
+
+    // the marked fills answered and were not written, the unmarked ones were
+    look_up_pages(left_alone, left_alone.size(), "pages whose only miss was marked by op 3");
+    look_up_pages({own_first, own_second, looked_again}, 0, "pages with an unmarked fill");
+  endtask
+
+  // Op 3 taken while fills of both kinds are at the fill port, waiting in the slice's fill buffer or being
+  // written, for every offset between the fills' release and the invalidate. Other contexts' pages must be
+  // gone after inv_done. Own pages are checked for their translation only, since a fill runs in the slice.
+  task automatic invalidate_fills_in_flight();
+    configure(100, 100, 0, 0, 1'b0, 0);
+    for (int offset = 0; offset < 16; offset++) begin
+      int own_pages [$];
+      int other_pages [$];
+      longint misses_before;
+      int s;
+      s = offset % 8;
+      own_pages.delete();
+      other_pages.delete();
+      own_pages.push_back(placed_page(OWN_CTX, s, SIZE_4K));
+      other_pages.push_back(placed_page(SECOND_CTX, s, SIZE_4K));
+      own_pages.push_back(placed_page(OWN_CTX, s, SIZE_4K));
+      other_pages.push_back(placed_page(THIRD_CTX, s, SIZE_4K));
+      other_pages.push_back(evictor_page(SECOND_CTX, own_pages[0]));
+      walker_hold = 1'b1;
+      misses_before = miss_total;
+      @(negedge clk);
+      for (int j = 0; j < 2; j++) begin
+        port_queue[j].push_back(page_lookup(own_pages[j]));
+      end
+      for (int j = 0; j < 3; j++) begin
+        port_queue[2 + j % 2].push_back(page_lookup(other_pages[j]));
+      end
+      wait_misses(misses_before + 5, "misses of one slice");
+      wait_cycles(10);
+      walker_hold = 1'b0;
+      wait_cycles(offset);
+      inv_queue.push_back(others_of(OWN_CTX));
+      wait_for("inv_done", 2000);
+      wait_for("idle", 5000);
+      look_up_pages(other_pages, other_pages.size(), $sformatf("other contexts after op 3 at offset %0d from their fills", offset));
+      look_up_pages(own_pages, -1, "own pages after op 3");
+    end
+    configure(100, 100, 8, 8, 1'b0, 0);
+  endtask
+
+  // Op 3 and op 2 back to back, each way, the second raised while the first is open so that it is taken
+  // on the edge that samples the first's inv_done.
+  task automatic invalidate_back_to_back(int every [$]);
+    invalidate_t pair [2][2];
+    pair[0] = '{{INV_ALL, OWN_CTX, 37'h0}, others_of(OWN_CTX)};
+    pair[1] = '{others_of(OWN_CTX), {INV_ALL, SECOND_CTX, 37'h0}};
+    foreach (pair[i]) begin
+      int count;
+      look_up_pages(every, -1, "refilling before two invalidates");
+      @(negedge clk);
+      inv_eager = 1'b1;
+      inv_queue.push_back(pair[i][0]);
+      inv_queue.push_back(pair[i][1]);
+      wait_for("inv_done", 4000);
+      inv_eager = 1'b0;
+      count = inv_done_at.size();
+      if (count < 2 || inv_taken_at[inv_taken_at.size() - 1] != inv_done_at[count - 2]) begin
+        fail($sformatf("op %0d after op %0d was taken at %0d, not on the edge of the first inv_done at %0d", pair[i][1].op,
+                       pair[i][0].op, inv_taken_at[inv_taken_at.size() - 1], count < 2 ? -1 : inv_done_at[count - 2]));
+      end
+      look_up_pages(every, every.size(), $sformatf("every page after op %0d and op %0d", pair[i][0].op, pair[i][1].op));
+    end
+  endtask
+
+  // PORT FENCE
+  task automatic write_fence(logic [31:0] value);
+    fence_written = value[3:0];
+    reg_write_check(REG_PORT_FENCE, value);
+  endtask
+
+  // Sustained hits with port p on slices 2p and 2p + 1 only, so a port that stops or restarts never
+  // meets another in a slice, and every port not fenced takes a request in every cycle.
+  bit fence_traffic_on;
+
+  task automatic fence_traffic();
+    int sent [4];
+    foreach (sent[p]) begin
+      sent[p] = 0;
+    end
+    while (fence_traffic_on) begin
+      @(negedge clk);
+      for (int p = 0; p < 4; p++) begin
+        while (port_queue[p].size() < 4) begin
+          port_queue[p].push_back(working_lookup(2 * p + sent[p] % 2, (sent[p] / 2 + 3 * p) % WORKING_PAGES));
+          sent[p]++;
+        end
+      end
+    end
+  endtask
+
+  // After a write has completed its edge W + 2 has passed, so the fenced ports take nothing and the
+  // others take a request every cycle.
+  task automatic hold_fence(int cycles, bit others_flow);
+    longint taken [4];
+    longint waits [4];
+    @(negedge clk);
+    foreach (taken[p]) begin
+      taken[p] = port_taken[p];
+      waits[p] = port_wait_cycles[p];
+    end
+    for (int k = 0; k < cycles; k++) begin
+      @(negedge clk);
+      for (int p = 0; p < 4; p++) begin
+        if (fence_written[p] && s_lk_req_ready[p]) begin
+          fail($sformatf("port %0d ready with PORT_FENCE %b written", p, fence_written));
+        end
+      end
+    end
+    for (int p = 0; p < 4; p++) begin
+      if (fence_written[p] && port_taken[p] != taken[p]) begin
+        fail($sformatf("port %0d took %0d requests with PORT_FENCE %b written", p, port_taken[p] - taken[p], fence_written));
+      end
+      if (others_flow && !fence_written[p] && port_wait_cycles[p] != waits[p]) begin
+        fail($sformatf("port %0d, not fenced, waited %0d cycles with PORT_FENCE %b", p, port_wait_cycles[p] - waits[p], fence_written));
+      end
+    end
+  endtask
+
+  task automatic run_port_fence();
+    logic [3:0] sequence_values [$];
+    logic [7:0] aliases [3];
+    longint writes_before;
+    configure(100, 100, 8, 8, 1'b0, 0);
+    warm_up(WORKING_PAGES);
+    aliases = '{8'h60, 8'hA0, 8'hE0};
+
+    // the register and its neighbours with the block idle
+    reg_read_check(REG_PORT_FENCE, 32'h0, 32'hFFFF_FFFF);
+    for (int address = 8'h24; address <= 8'h3C; address += 4) begin
+      reg_write_check(8'(address), 32'hFFFF_FFFF);
+      reg_read_check(8'(address), 32'h0, 32'hFFFF_FFFF);
+    end
+    foreach (aliases[i]) begin
+      reg_write_check(aliases[i], 32'hFFFF_FFFF);
+      reg_read_check(aliases[i], 32'h0, 32'hFFFF_FFFF);
+    end
+    reg_read_check(REG_PORT_FENCE, 32'h0, 32'hFFFF_FFFF);
+    reg_read_check(REG_STATUS, 32'h0000_0001, 32'h0000_FF07);
+    write_fence(32'hFFFF_FFFF);
+    reg_read_check(REG_PORT_FENCE, 32'h0000_000F, 32'hFFFF_FFFF);
+    @(negedge clk);
+    for (int p = 0; p < 4; p++) begin
+      port_queue[p].push_back(working_lookup(2 * p, 0));
+    end
+    hold_fence(60, 1'b0);
+    write_fence(32'h0000_0000);
+    reg_read_check(REG_PORT_FENCE, 32'h0, 32'hFFFF_FFFF);
+    wait_for("idle", 2000);
+
+    // set and clear on each port in sustained four-port hits
+    fence_traffic_on = 1'b1;
+    fork
+      fence_traffic();
+    join_none
+    wait_cycles(40);
+    fence_exact = 1'b1;
+    writes_before = fence_writes;
+    sequence_values = '{4'h1, 4'h0, 4'h2, 4'h0, 4'h4, 4'h0, 4'h8, 4'h0, 4'h5, 4'hA, 4'hA, 4'hF, 4'h0, 4'h3, 4'hC, 4'h0};
+    foreach (sequence_values[i]) begin
+      logic [31:0] upper;
+      upper = random32();
+      write_fence({upper[31:4], sequence_values[i]});
+      hold_fence(20 + random_below(30), 1'b1);
+      if (i % 3 == 0) begin
+        reg_read_check(REG_PORT_FENCE, {28'h0, sequence_values[i]}, 32'hFFFF_FFFF);
+      end
+    end
+    fence_exact = 1'b0;
+    if (probe_bound && fence_writes - writes_before != sequence_values.size()) begin
+      fail($sformatf("the write strobe probe saw %0d PORT_FENCE writes, the bench made %0d", fence_writes - writes_before,
+                     sequence_values.size()));
+    end
+    if (!probe_bound) begin
+      note("no write strobe probe is bound, so the ready edges are held to the register accesses only");
+    end
+
+    // a core reset in mid-fence clears it, and requests waiting at the pins are taken in the first ready cycle
+    write_fence(32'h3);
+    hold_fence(20, 1'b1);
+    core_reset_pulse(16);
+    wait_for("init", 1000);
+    for (int p = 0; p < 4; p++) begin
+      if (first_taken[p] != ready_rise[p]) begin
+        fail($sformatf("port %0d first ready at %0d after the reset, first request taken at %0d", p, ready_rise[p], first_taken[p]));
+      end
+    end
+    reg_read_check(REG_PORT_FENCE, 32'h0, 32'hFFFF_FFFF);
+    hold_fence(40, 1'b0);
+
+    // a fence written in the first access after a core reset keeps its port from rising with the others
+    fork
+      core_reset_pulse(16);
+      begin
+        wait_cycles(6);
+        fork
+          reg_write_check(REG_PORT_FENCE, 32'h1);
+          begin
+            while (reset_edge >= 0 || rst_n !== 1'b1) begin
+              @(negedge clk);
+            end
+            fence_written = 4'h1;
+          end
+        join
+      end
+    join
+    wait_for("init", 1000);
+    wait_cycles(40);
+    reg_read_check(REG_PORT_FENCE, 32'h1, 32'hFFFF_FFFF);
+    hold_fence(30, 1'b0);
+    write_fence(32'h0);
+    hold_fence(30, 1'b0);
+
+    // a register port reset alone keeps it, and the first access after it reads it
+    write_fence(32'h6);
+    reg_reset_pulse();
+    reg_read_check(REG_PORT_FENCE, 32'h6, 32'hFFFF_FFFF);
+    hold_fence(40, 1'b0);
+    write_fence(32'h0);
+    hold_fence(40, 1'b0);
+    fence_traffic_on = 1'b0;
+    wait_for("idle", 5000);
+
+    // bist mode keeps every ready low whatever the fence holds, and the way back clears it
+    enter_mode(1'b1);
+    wait_init_status();
+    write_fence(32'h5);
+    reg_read_check(REG_PORT_FENCE, 32'h5, 32'hFFFF_FFFF);
+    wait_cycles(50);
+    write_fence(32'h0);
+    reg_read_check(REG_PORT_FENCE, 32'h0, 32'hFFFF_FFFF);
+    write_fence(32'hA);
+    enter_mode(1'b0);
+    wait_for("init", 1000);
+    reg_read_check(REG_PORT_FENCE, 32'h0, 32'hFFFF_FFFF);
+    one_request_per_slice();
+  endtask
+
+  // RUN SELECTION
+  // A run name may list several runs, separated by commas, which follow each other in one simulation.
+  // Each later run starts from a power-on of the block and of the bench, with the page table reloaded.
+  task automatic restart_bench();
+    longint cycle_kept;
+    int errors_kept;
+    longint requests_kept;
+    wait_for("idle", 40000);
+    cycle_kept = cycle;
+    errors_kept = error_count;
+    requests_kept = request_number;
+    init_state();
+    edge_rst_n = rst_n;
+    reg_edge_rst_n = reg_rst_n;
+    cycle = cycle_kept;
+    error_count = errors_kept;
+    request_number = requests_kept;
+    max_cycles = cycle + 150000;
     load_cases();
     power_on();
-    case (test_name)
+  endtask
+
+  task automatic run_part(string name);
+    case (name)
       "sustained": run_sustained();
       "one_port": run_one_port();
       "idle": run_idle();
@@ -1050,7 +1639,46 @@
       "resets": run_resets();
       "bist": run_bist();
       "random": run_random();
-      default: fail($sformatf("no run is called %s", test_name));
+      "invalidate_other": run_invalidate_other();
+      "port_fence": run_port_fence();
+      default: fail($sformatf("no run is called %s", name));
     endcase
+  endtask
+
+  initial begin
+    string parts [$];
+    init_state();
+    if (!$value$plusargs("test=%s", test_name)) begin
+      test_name = "random";
+    end
+    if (!$value$plusargs("seed=%d", seed)) begin
+      seed = 1;
+    end
+    for (int start = 0, stop = 0; stop <= test_name.len(); stop++) begin
+      if (stop == test_name.len() || test_name[stop] == ",") begin
+        parts.push_back(test_name.substr(start, stop - 1));
+        start = stop + 1;
+      end
+    end
+    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'(seed), 32'(seed) * 32'h2545_F491};
+    void'(random32());
+    note($sformatf("run %s, seed %0d, core clock %0.3f ns", test_name, seed, period_ns));
+    part_name = test_name;
+    load_cases();
+    power_on();
+
+    // checked once time has passed, since the probe sets its flag in an initial block of its own
+    if ($test$plusargs("write_probe") && !probe_bound) begin
+      fail("+write_probe is given, but no write strobe probe is bound into the register file");
+    end
+    foreach (parts[i]) begin
+      part_name = (parts.size() > 1) ? parts[i] : test_name;
+      if (i > 0) begin
+        restart_bench();
+      end
+      note($sformatf("run %s starts", parts[i]));
+      run_part(parts[i]);
+    end
+    part_name = test_name;
     finish_bench();
   end
--- /dev/null
+++ b/tb/register_probe.sv
@@ -0,0 +1,27 @@
+`timescale 1ns/1ps
+
+// WRITE STROBE PROBE
+// Bound into the register file, so that the bench can place edge W of a PORT_FENCE write. Edge W is
+// not visible at the pins. Built only with the bench's own register-level runs, since it names the bench.
+module register_probe (
+  input logic        write,
+  input logic [5:0]  index,
+  input logic [31:0] wdata
+);
+
+  initial begin
+    kindersley_tb.probe_bound = 1'b1;
+  end
+
+  always @* begin
+    kindersley_tb.probe_fence_write = (write === 1'b1) && (index === 6'h08);
+    kindersley_tb.probe_fence_data = wdata[3:0];
+  end
+
+endmodule
+
+bind register_block register_probe u_register_probe (
+  .write (write),
+  .index (access_index),
+  .wdata (access_wdata)
+);
--- a/tb/tb.mk
+++ b/tb/tb.mk
@@ -6,8 +6,11 @@
 TB_RTL = rtl/common/tlb_pkg.sv $(filter-out rtl/common/tlb_pkg.sv,$(wildcard rtl/common/*.sv)) \
          $(wildcard rtl/slice/*.sv) $(wildcard rtl/top/*.sv) $(wildcard tb/models/*.sv) $(TB_MONITORS)
 TB_SOURCES := tb/kit_cells.sv tb/kindersley_tb.sv
-TB_DEPENDS = $(TB_RTL) $(TB_SOURCES) $(wildcard tb/*.svh) $(wildcard tests/cases/*.hex)
-TB_RUNS := sustained one_port idle latency miss_fill invalidate parity registers resets bist random:1 random:2
+# The write strobe probe names the bench, so only the bench's own register-level builds take it.
+TB_PROBES := tb/register_probe.sv
+TB_DEPENDS = $(TB_RTL) $(TB_SOURCES) $(TB_PROBES) $(wildcard tb/*.svh) $(wildcard tests/cases/*.hex)
+TB_RUNS := sustained idle,one_port,latency miss_fill invalidate parity registers resets bist invalidate_other port_fence \
+           random:1 random:2
 TB_PERIOD_NS := 0.909
 TB_DEPTHS := 8 16 24
 # Read bits held at 0 in the BIST run, all in the zero field of an entry, so lookups never see them.
@@ -23,7 +26,7 @@
 define tb_runs
 	@mkdir -p $(2); status=0; \
 	for run in $(3); do \
-	  args="+test=$${run%%:*}"; \
+	  args="+test=$${run%%:*} +write_probe"; \
 	  case $$run in *:*) args="$$args +seed=$${run#*:}";; bist) args="$$args +sram_fault=$(TB_SRAM_FAULTS)";; esac; \
 	  start=$$(date +%s%N); \
 	  timeout 300 $(1) $$args +period_ns=$(TB_PERIOD_NS) > $(2)/$$run.log 2>&1; \
@@ -42,7 +45,7 @@
 $(TB_OUT)/verilator/Vkindersley_tb: $(TB_DEPENDS)
 	@mkdir -p $(TB_OUT)
 	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(TB_OUT)/verilator -Itb --top-module kindersley_tb \
-	  $(TB_RTL) $(TB_SOURCES) > $(TB_OUT)/verilator.log 2>&1 || (grep -E '%Error' $(TB_OUT)/verilator.log | head -20; exit 1)
+	  $(TB_RTL) $(TB_SOURCES) $(TB_PROBES) > $(TB_OUT)/verilator.log 2>&1 || (grep -E '%Error' $(TB_OUT)/verilator.log | head -20; exit 1)
 
 sim: $(TB_OUT)/verilator/Vkindersley_tb
 	$(call tb_runs,$<,$(TB_OUT)/logs,$(TB_RUNS))
@@ -50,7 +53,7 @@
 # SECOND SIMULATOR
 $(TB_OUT)/files.f: $(TB_DEPENDS)
 	@mkdir -p $(TB_OUT)
-	@printf '%s\n' $(TB_RTL) $(TB_SOURCES) > $@
+	@printf '%s\n' $(TB_RTL) $(TB_SOURCES) $(TB_PROBES) > $@
 
 sim-alt: $(TB_OUT)/files.f
 	$(call tb_runs,$(call sim_run,$(TB_OUT)/alt_cache,$<,kindersley_tb,),$(TB_OUT)/alt_logs,$(TB_RUNS))
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -931,7 +931,11 @@
     s.read(m.REG_ID)
     s.read(m.REG_STATUS, expected=0x1, mask=0xFF07)
     s.read(m.REG_BIST_STATUS)
-    for address in range(0x20, 0x100, 4):
+    # PORT_FENCE at 0x20 (release 1.4) takes only bits [3:0], so its bits [31:4] are written without
+    # fencing a port, and read as 0 in both releases.
+    s.write(0x20, 0xFFFFFFF0)
+    s.read(0x20)
+    for address in range(0x24, 0x100, 4):
         s.write(address, 0xFFFFFFFF)
         s.read(address)
 
--- a/tests/cases/script_registers.hex
+++ b/tests/cases/script_registers.hex
@@ -14,7 +14,7 @@
 4b544c42000000000000ffffffff008a
 000000010000080000000000ff07008a
 00000000000010000000ffffffff008a
-ffffffff000020000000000000000089
+fffffff0000020000000000000000089
 00000000000020000000ffffffff008a
 ffffffff000024000000000000000089
 00000000000024000000ffffffff008a
