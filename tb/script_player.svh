  // SCRIPT OPERATIONS
  localparam logic [3:0] OP_END = 4'd0;
  localparam logic [3:0] OP_LOOKUP = 4'd1;
  localparam logic [3:0] OP_LOOKUP_ASYNC = 4'd2;
  localparam logic [3:0] OP_WAIT_IDLE = 4'd3;
  localparam logic [3:0] OP_INVALIDATE = 4'd4;
  localparam logic [3:0] OP_INVALIDATE_ASYNC = 4'd5;
  localparam logic [3:0] OP_WAIT_INV_DONE = 4'd6;
  localparam logic [3:0] OP_WALKER = 4'd7;
  localparam logic [3:0] OP_REMAP = 4'd8;
  localparam logic [3:0] OP_REG_WRITE = 4'd9;
  localparam logic [3:0] OP_REG_READ = 4'd10;
  localparam logic [3:0] OP_WAIT_CYCLES = 4'd11;
  localparam logic [3:0] OP_CHECK_MISSES = 4'd12;
  localparam logic [3:0] OP_CORE_RESET = 4'd13;
  localparam logic [3:0] OP_STALE_FILL = 4'd14;
  localparam logic [3:0] OP_FILL_INJECT = 4'd15;

  logic [127:0] script_lines [SCRIPT_LINES];

  // WAITS
  task automatic wait_for(string what, longint limit);
    longint start;
    start = cycle;
    @(negedge clk);
    while (cycle - start <= limit) begin
      case (what)
        "idle": if (l2_idle()) return;
        "inv_done": if (!inv_open && !inv_valid && inv_queue.size() == 0) return;
        "inv_taken": if (inv_open || (!inv_valid && inv_queue.size() == 0)) return;
        "init": if (init_complete) return;
        default: begin
          fail($sformatf("bench waits for unknown event %s", what));
          return;
        end
      endcase
      @(negedge clk);
    end
    fail($sformatf("waited %0d cycles for %s", limit, what));
  endtask

  task automatic wait_answered(int port);
    longint start;
    start = cycle;
    @(negedge clk);
    while (port_queue[port].size() != 0 || lk_req_valid[port]) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("port %0d never took its request", port));
        return;
      end
    end
    while (outstanding.exists(last_key[port])) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("port %0d request never answered", port));
        return;
      end
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // CORE RESET PULSE
  task automatic core_reset_pulse(int edges);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // SCRIPT
  task automatic run_script(string file);
    for (int i = 0; i < SCRIPT_LINES; i++) begin
      script_lines[i] = '0;
    end
    $readmemh(file, script_lines);
    if (script_lines[0][3:0] == OP_END) begin
      fail($sformatf("%s holds no operations", file));
    end
    miss_count = 0;
    for (int i = 0; i < SCRIPT_LINES; i++) begin
      logic [127:0] line;
      logic [3:0] op;
      int port;
      logic [1:0] expect_kind;
      logic [7:0] ctx;
      logic [48:0] va;
      logic [1:0] inv_op;
      logic [7:0] address;
      logic [31:0] data;
      line = script_lines[i];
      op = line[3:0];
      port = int'(line[5:4]);
      expect_kind = line[7:6];
      ctx = line[15:8];
      va = line[64:16];
      inv_op = line[66:65];
      address = line[79:72];
      data = line[127:96];
      if (op == OP_END) begin
        break;
      end
      case (op)
        OP_LOOKUP: begin
          longint misses_before;
          longint misses;
          @(negedge clk);
          misses_before = miss_total;
          port_queue[port].push_back({ctx, va});
          wait_answered(port);
          misses = miss_total - misses_before;
          if (expect_kind == 2'd0 && misses != 0) begin
            fail($sformatf("script line %0d: ctx %h va %h missed, expected a hit", i + 2, ctx, va));
          end
          if (expect_kind == 2'd1 && (misses != 1 || last_miss_ctx != ctx || last_miss_vpn != va[48:12])) begin
            fail($sformatf("script line %0d: ctx %h va %h gave %0d misses, expected one", i + 2, ctx, va, misses));
          end
        end
        OP_LOOKUP_ASYNC: begin
          @(negedge clk);
          port_queue[port].push_back({ctx, va});
        end
        OP_WAIT_IDLE: wait_for("idle", 30000);
        OP_INVALIDATE: begin
          @(negedge clk);
          inv_queue.push_back({inv_op, ctx, va[48:12]});
          wait_for("inv_done", 30000);
        end
        OP_INVALIDATE_ASYNC: begin
          @(negedge clk);
          inv_queue.push_back({inv_op, ctx, va[48:12]});
          wait_for("inv_taken", 30000);
        end
        OP_WAIT_INV_DONE: wait_for("inv_done", 30000);
        OP_WALKER: begin
          @(negedge clk);
          case (data[1:0])
            2'd0: walker_hold = 1'b0;
            2'd1: walker_hold = 1'b1;
            2'd2: begin
              walker_delay_min = int'(data[31:8]);
              walker_delay_max = int'(data[31:8]);
            end
            default: begin
              bit found;
              found = 1'b0;
              foreach (walks[w]) begin
                if (walks[w].ctx == ctx && walks[w].vpn == va[48:12]) begin
                  walks[w].released = 1'b1;
                  found = 1'b1;
                end
              end
              if (!found) begin
                fail($sformatf("script line %0d releases a walk for ctx %h va %h that the walker does not hold", i + 2, ctx, va));
              end
            end
          endcase
        end
        OP_REMAP: begin
          int page;
          @(negedge clk);
          page = find_page(ctx, va[48:12]);
          if (page < 0) begin
            fail($sformatf("script line %0d remaps ctx %h va %h, which has no page", i + 2, ctx, va));
          end else begin
            remap_page(page, data[26:0], data[31]);
          end
        end
        OP_REG_WRITE: reg_write_check(address, data);
        OP_REG_READ: reg_read_check(address, data, va[31:0]);
        OP_WAIT_CYCLES: wait_cycles(int'(data));
        OP_CHECK_MISSES: begin
          @(negedge clk);
          if (data != 32'hFFFF_FFFF && miss_count != longint'(data)) begin
            fail($sformatf("script line %0d: %0d misses, expected %0d", i + 2, miss_count, data));
          end
          miss_count = 0;
        end
        OP_CORE_RESET: begin
          keep_stale = data[0];
          core_reset_pulse(16);
          wait_for("init", 1000);
        end
        OP_STALE_FILL: begin
          @(negedge clk);
          if (data[0] == 1'b0) begin
            stale_on_next_miss = 1'b1;
          end else if (stale_walks.size() != 0) begin
            walk_t walk;
            walk = stale_walks.pop_front();
            walk.real_walk = 1'b0;
            injections.push_back(walk);
          end else begin
            fail("no walk from before the reset is left to send");
          end
        end
        OP_FILL_INJECT: begin
          walk_t walk;
          @(negedge clk);
          walk.ctx = ctx;
          walk.vpn = va[48:12];
          walk.value = walk_now(ctx, va[48:12]);
          walk.due = cycle;
          walk.real_walk = 1'b0;
          walk.released = 1'b1;
          if (data[8]) begin
            if (walks.size() == 0) begin
              fail("no held walk lends its tag");
            end
            walk.tag = walks[0].tag;
          end else begin
            walk.tag = {slice_for(ctx, va[48:12]), data[4:0]};
          end
          injections.push_back(walk);
        end
        default: fail($sformatf("script line %0d has operation %0d", i + 2, op));
      endcase
    end
  endtask
