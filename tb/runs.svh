  // BENCH START AND END
  task automatic init_state();
    cycle = 0;
    error_count = 0;
    bench_done = 1'b0;
    max_cycles = 150000;
    request_number = 0;
    accepted_count = 0;
    response_count = 0;
    order_all = 1'b0;
    latency_max = 0;
    latency_min = FOREVER;
    watch_ctx = 8'hFF;
    watch_latency = -1;
    rsp_waiting = '0;
    rsp_stall_permille = 0;
    miss_count = 0;
    miss_total = 0;
    last_miss_ctx = '0;
    last_miss_vpn = '0;
    miss_waiting = 1'b0;
    miss_waiting_data = '0;
    fill_busy = 1'b0;
    walker_hold = 1'b0;
    walker_shuffle = 1'b0;
    walker_corrupt = $test$plusargs("corrupt_fills");
    keep_stale = 1'b0;
    stale_on_next_miss = 1'b0;
    walker_delay_min = 16;
    walker_delay_max = 16;
    fill_total = 0;
    fill_wait = 0;
    fill_wait_limit = 0;
    miss_record = 1'b0;
    miss_slices.delete();
    inv_open = 1'b0;
    inv_accepted_at = 0;
    inv_done_total = 0;
    inv_late_reported = 1'b0;
    reset_edge = -1;
    release_edge = 0;
    outputs_trusted = 1'b0;
    edge_rst_n = 1'b0;
    edge_mbist = 1'b0;
    s_lk_req_ready = '0;
    s_lk_rsp_valid = '0;
    s_miss_valid = 1'b0;
    s_miss_data = '0;
    s_fill_ready = 1'b0;
    s_inv_ready = 1'b0;
    s_inv_done = 1'b0;
    reg_edge_rst_n = 1'b0;
    reg_edge_req = 1'b0;
    reset_total = 0;
    init_waiting = 1'b0;
    init_complete = 1'b0;
    reg_reset_edge = -1;
    reg_ack_before = 1'b0;
    reg_access_total = 0;
    for (int p = 0; p < 4; p++) begin
      port_queue[p].delete();
      port_gap[p] = 0;
      port_sequence[p] = '0;
      rsp_ready_percent[p] = 100;
      rsp_stall[p] = 0;
      port_wait_cycles[p] = 0;
      rsp_waiting_data[p] = '0;
      s_lk_rsp_data[p] = '0;
      last_key[p] = -1;
    end
    foreach (last_in_order[i]) begin
      last_in_order[i] = -1;
    end
    foreach (ready_rise[i]) begin
      ready_rise[i] = -1;
    end
    foreach (ready_at_reset_edge[i]) begin
      ready_at_reset_edge[i] = '0;
    end
    miss_ready_percent = 100;
    outstanding.delete();
    walks.delete();
    injections.delete();
    stale_walks.delete();
    walk_open.delete();
    region_misses.delete();
    region_activity.delete();
    inv_queue.delete();
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    mbist_mode = 1'b0;
    scan_in = '0;
    lk_req_valid <= '0;
    lk_rsp_ready <= '0;
    for (int p = 0; p < 4; p++) begin
      lk_req_data[p] <= '0;
    end
    miss_ready <= 1'b0;
    fill_valid <= 1'b0;
    fill_data <= '0;
    inv_valid <= 1'b0;
    inv_data <= '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    repeat (5) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait_for("init", 1000);
  endtask

  task automatic finish_bench();
    if (bench_done) begin
      return;
    end
    bench_done = 1'b1;
    note($sformatf("%0d requests, %0d responses, %0d misses, %0d fills, %0d invalidates, %0d register accesses, %0d core resets",
                   accepted_count, response_count, miss_total, fill_total, inv_done_total, reg_access_total, reset_total));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
    end
    $finish;
  endtask

  task automatic settle(string run);
    wait_for("idle", 40000);
    if (walker_hold) begin
      fail($sformatf("%s ends with the walker held", run));
    end
  endtask

  task automatic configure(int rsp_percent, int miss_percent, int delay_min, int delay_max, bit shuffle, int gap);
    @(negedge clk);
    for (int p = 0; p < 4; p++) begin
      rsp_ready_percent[p] = rsp_percent;
      port_gap[p] = gap;
    end
    miss_ready_percent = miss_percent;
    walker_delay_min = delay_min;
    walker_delay_max = delay_max;
    walker_shuffle = shuffle;
  endtask

  function automatic lookup_t working_lookup(int slice, int page);
    logic [31:0] offset;
    offset = random32();
    return {working_ctx[slice][page], working_vpn[slice][page], offset[11:0]};
  endfunction

  // Every working page once, spread over the ports; each must miss exactly once.
  task automatic warm_up(int pages);
    @(negedge clk);
    miss_count = 0;
    for (int s = 0; s < 8; s++) begin
      for (int j = 0; j < pages; j++) begin
        port_queue[(s + j) % 4].push_back(working_lookup(s, j));
      end
    end
    wait_for("idle", 20000);
    if (miss_count != 8 * pages) begin
      fail($sformatf("warm-up gave %0d misses for %0d new pages", miss_count, 8 * pages));
    end
    miss_count = 0;
  endtask

  // SUSTAINED
  localparam int WINDOW_STEPS = 1200;
  localparam int WINDOW_START = 100;

  task automatic measure_window(input bit fixed, output longint delivered);
    longint start;
    longint count_start;
    @(negedge clk);
    order_all = 1'b1;
    miss_count = 0;
    for (int k = 0; k < WINDOW_STEPS; k++) begin
      for (int p = 0; p < 4; p++) begin
        if (fixed) begin
          port_queue[p].push_back(working_lookup(2 * p, (k + 3 * p) % WORKING_PAGES));
        end else begin
          port_queue[p].push_back(working_lookup((p + k) % 8, (k / 8 + p) % WORKING_PAGES));
        end
      end
    end
    start = cycle;
    wait_cycles(WINDOW_START);
    count_start = response_count;
    wait_cycles(1000);
    delivered = response_count - count_start;
    wait_for("idle", 20000);
    order_all = 1'b0;
    if (miss_count != 0) begin
      fail($sformatf("%0d misses in a window of hits", miss_count));
    end
  endtask

  task automatic run_sustained();
    longint rotating;
    longint fixed;
    longint figure;
    configure(100, 100, 8, 8, 1'b0, 0);
    warm_up(WORKING_PAGES);
    measure_window(1'b0, rotating);
    measure_window(1'b1, fixed);
    note($sformatf("responses in 1000 cycles: %0d with the slices rotating, %0d with each port on one slice", rotating, fixed));
    figure = (rotating < fixed) ? rotating : fixed;
    $display("FIGURE lookups_per_kcycle %0d", figure);
    if (figure < 4000) begin
      fail($sformatf("%0d responses in 1000 cycles of four-port hits, at least 4000 required", figure));
    end
  endtask

  // ONE PORT
  task automatic run_one_port();
    longint count_start;
    configure(100, 100, 8, 8, 1'b0, 0);
    warm_up(WORKING_PAGES);
    @(negedge clk);
    order_all = 1'b1;
    for (int k = 0; k < 2400; k++) begin
      port_queue[0].push_back(working_lookup(k % 8, (k / 8) % WORKING_PAGES));
    end
    wait_cycles(WINDOW_START);
    count_start = response_count;
    wait_cycles(1000);
    note($sformatf("one port delivered %0d responses in 1000 cycles", response_count - count_start));
    if (response_count - count_start < 1000) begin
      fail($sformatf("one port at full rate delivered %0d responses in 1000 cycles", response_count - count_start));
    end
    wait_for("idle", 20000);
    order_all = 1'b0;
    if (miss_count != 0) begin
      fail($sformatf("%0d misses among hits on one port", miss_count));
    end
  endtask

  // IDLE
  task automatic run_idle();
    configure(100, 100, 8, 8, 1'b0, 0);
    for (int k = 0; k < 2500; k++) begin
      @(negedge clk);
      if (lk_rsp_valid != '0 || miss_valid || inv_done || readies() != '1) begin
        fail($sformatf("idle block shows rsp_valid %b miss_valid %b inv_done %b readies %b", lk_rsp_valid, miss_valid, inv_done, readies()));
        break;
      end
    end
    reg_read_check(REG_STATUS, 32'h0000_0001, 32'h0000_FF07);
  endtask

  // LATENCY
  task automatic run_latency();
    configure(100, 100, 8, 8, 1'b0, 0);
    warm_up(2);
    latency_max = 0;
    latency_min = FOREVER;
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < 4; p++) begin
        for (int s = 0; s < 8; s++) begin
          @(negedge clk);
          port_queue[p].push_back(working_lookup(s, (s + round) % 2));
          wait_answered(p);
          wait_cycles(4);
        end
      end
    end
    if (miss_count != 0) begin
      fail($sformatf("%0d misses among the latency hits", miss_count));
    end
    note($sformatf("hit latency %0d to %0d cycles", latency_min, latency_max));
    $display("FIGURE hit_latency_cycles %0d", latency_max);
    if (latency_max > 11) begin
      fail($sformatf("hit latency %0d cycles, at most 11 allowed", latency_max));
    end
    stream_to_one_slice();
    warm_pages(6);
    one_port_streams();
    credits_at_the_edge();
    bursts_to_each_slice();
  endtask

  // Looks up the first pages of every slice's working set, whether or not they are held already.
  task automatic warm_pages(int pages);
    @(negedge clk);
    for (int s = 0; s < 8; s++) begin
      for (int j = 0; j < pages; j++) begin
        port_queue[(s + j) % 4].push_back(working_lookup(s, j));
      end
    end
    wait_for("idle", 5000);
  endtask

  // Pages of one context that the page table does not hold, so their fills are faults and are never
  // written. Each lies in its own 2 MB region.
  task automatic strangers(logic [7:0] ctx, int count, output logic [36:0] vpn [8][$]);
    logic [36:0] candidate;
    candidate = 37'h0_5A5A_0000;
    foreach (vpn[s]) begin
      vpn[s].delete();
    end
    for (int found = 0; found < 8 * count; candidate = candidate + 37'h200) begin
      logic [2:0] s;
      s = slice_for(ctx, candidate);
      if (vpn[s].size() < count && find_page(ctx, candidate | 37'(found % 512)) < 0) begin
        vpn[s].push_back(candidate | 37'(found % 512));
        found++;
      end
    end
  endtask

  // One port sending hits to one slice every cycle needs five credits of the slice's queue, so the
  // port never waits and the stream is answered at one response a cycle.
  task automatic one_port_streams();
    for (int s = 0; s < 8; s++) begin
      int p;
      longint start;
      longint waits;
      p = (s + 1) % 4;
      @(negedge clk);
      start = cycle;
      waits = port_wait_cycles[p];
      for (int k = 0; k < 48; k++) begin
        port_queue[p].push_back(working_lookup(s, k % 4));
      end
      wait_answered(p);
      if (port_wait_cycles[p] != waits || cycle - start > 48 + 14) begin
        fail($sformatf("48 hits from port %0d to slice %0d waited %0d cycles at the port and took %0d cycles",
                       p, s, port_wait_cycles[p] - waits, cycle - start));
      end
    end
  endtask

  // Several ports send hits to one slice every cycle, or with random gaps, so requests from every
  // lane wait in every queue entry and issue from it. All are hits, and each port's hits keep their order.
  task automatic bursts_to_each_slice();
    configure(100, 100, 8, 8, 1'b0, 0);
    warm_pages(WORKING_PAGES);
    for (int form = 0; form < 4; form++) begin
      for (int s = 0; s < 8; s++) begin
        @(negedge clk);
        order_all = 1'b1;
        miss_count = 0;
        for (int p = 0; p < 4; p++) begin
          port_gap[p] = (form == 1) ? 40 : 0;
        end
        for (int k = 0; k < 40; k++) begin
          for (int p = form / 2; p < 4; p++) begin
            if (form != 3 || p != 2) begin
              port_queue[p].push_back(working_lookup(s, (k + 5 * p) % WORKING_PAGES));
            end
          end
        end
        wait_for("idle", 5000);
        order_all = 1'b0;
        if (miss_count != 0) begin
          fail($sformatf("%0d misses among hits from several ports to slice %0d", miss_count, s));
        end
      end
    end
    configure(100, 100, 8, 8, 1'b0, 0);
  endtask

  // With n free queue entries in a slice, n requests to it in one cycle are all passed on in that
  // cycle and leave one a cycle, so the last is answered n - 1 cycles after a lone hit would be.
  // In the second and third forms a hit taken 4 or 5 cycles ahead returns its credit as the n are
  // passed on, and one more request in the next cycle uses that credit at once.
  task automatic credits_at_the_edge();
    logic [36:0] held [8][$];
    strangers(8'h7B, SLICE_QUEUE_DEPTH, held);
    configure(100, 100, 8, 8, 1'b0, 0);
    for (int s = 0; s < 8; s++) begin
      for (int free = 1; free <= 4; free++) begin
        for (int lead = 3; lead <= 5; lead++) begin
          longint misses_before;
          longint start;
          int holding;
          holding = SLICE_QUEUE_DEPTH - free - (lead > 3 ? 1 : 0);
          @(negedge clk);
          walker_hold = 1'b1;
          misses_before = miss_total;
          for (int j = 0; j < holding; j++) begin
            port_queue[j % 4].push_back({8'h7B, held[s][j], 12'h0});
          end
          start = cycle;
          while (miss_total - misses_before < holding && cycle - start < 2000) begin
            @(negedge clk);
          end
          wait_cycles(8);
          latency_max = 0;
          latency_min = FOREVER;
          if (lead > 3) begin
            port_queue[3].push_back(working_lookup(s, 4));
            wait_cycles(lead);
          end
          for (int p = 0; p < free; p++) begin
            port_queue[p].push_back(working_lookup(s, p));
          end
          if (lead > 3) begin
            port_queue[0].push_back(working_lookup(s, 5));
          end
          for (int p = 0; p < 4; p++) begin
            if (p < free || (p == 3 && lead > 3)) begin
              wait_answered(p);
            end
          end
          if (latency_max > 8 + free) begin
            fail($sformatf("slice %0d with %0d free queue entries%s: hits took up to %0d cycles, at most %0d expected", s, free,
                           lead > 3 ? $sformatf(" and a credit returning %0d cycles on", lead) : "", latency_max, 8 + free));
          end
          walker_hold = 1'b0;
          wait_for("idle", 5000);
        end
      end
    end
  endtask

  // A stream of hits to one slice keeps neither an invalidate nor a fill of that slice waiting.
  task automatic stream_to_one_slice();
    logic [36:0] stranger;
    longint stream_end;
    stranger = 37'h0_1357_9000;
    while (slice_for(8'h3F, stranger) != 3'd0) begin
      stranger = stranger + 37'h200;
    end
    @(negedge clk);
    watch_ctx = 8'h3F;
    watch_latency = -1;
    for (int k = 0; k < 800; k++) begin
      for (int p = 0; p < 3; p++) begin
        port_queue[p].push_back(working_lookup(0, (k + 5 * p) % WORKING_PAGES));
      end
    end
    wait_cycles(300);
    inv_queue.push_back({INV_ADDR, 8'h3F, stranger ^ 37'h1});
    wait_cycles(200);
    port_queue[3].push_back({8'h3F, stranger, 12'h0});
    while (port_queue[0].size() != 0) begin
      @(negedge clk);
    end
    stream_end = cycle;
    wait_for("idle", 20000);
    if (watch_latency < 0 || watch_latency > 700) begin
      fail($sformatf("a miss in a slice fed a hit every cycle took %0d cycles", watch_latency));
    end
    note($sformatf("miss answered in %0d cycles while the stream ran until cycle %0d", watch_latency, stream_end));
  endtask

  // DIRECTED SCRIPTS
  task automatic run_directed(string name);
    configure(100, 100, 16, 16, 1'b0, 0);
    run_script({"tests/cases/script_", name, ".hex"});
    settle(name);
  endtask

  // Misses waiting in every slice while the walker holds miss_ready low leave in round robin, so
  // until the slices run dry no slice is more than one miss ahead of another.
  task automatic miss_port_rotation();
    logic [36:0] missing [8][$];
    int sent [8];
    int most;
    int least;
    strangers(8'h7C, 6, missing);
    configure(100, 0, 8, 8, 1'b0, 0);
    for (int j = 0; j < 6; j++) begin
      for (int s = 0; s < 8; s++) begin
        port_queue[(s + j) % 4].push_back({8'h7C, missing[s][j], 12'h0});
      end
    end
    wait_cycles(300);
    miss_slices.delete();
    miss_record = 1'b1;
    miss_ready_percent = 100;
    wait_for("idle", 5000);
    miss_record = 1'b0;
    if (miss_slices.size() != 48) begin
      fail($sformatf("%0d misses for 48 lookups of new pages", miss_slices.size()));
    end
    foreach (sent[s]) begin
      sent[s] = 0;
    end
    for (int i = 0; i < 40 && i < miss_slices.size(); i++) begin
      sent[miss_slices[i]]++;
      most = 0;
      least = 48;
      foreach (sent[s]) begin
        most = (sent[s] > most) ? sent[s] : most;
        least = (sent[s] < least) ? sent[s] : least;
      end
      if (most - least > 2) begin
        fail($sformatf("miss %0d: slices have sent %p misses, not in round robin", i, sent));
        break;
      end
    end
  endtask

  // RANDOM TRAFFIC
  int pool [$];
  bit traffic_on;

  function automatic lookup_t pool_lookup();
    int page;
    logic [36:0] vpn;
    logic [31:0] offset;
    page = pool[random_below(pool.size())];
    vpn = page_vpn[page];
    offset = random32();
    if (page_now[page].size == SIZE_64K) begin
      vpn[3:0] = offset[15:12];
    end else if (page_now[page].size == SIZE_2M) begin
      vpn[8:0] = {6'h0, offset[14:12]} ^ {offset[20:18], 6'h0};
    end
    return {page_ctx[page], vpn, offset[11:0]};
  endfunction

  task automatic traffic(int cycles, int depth);
    repeat (cycles) begin
      @(negedge clk);
      for (int p = 0; p < 4; p++) begin
        while (port_queue[p].size() < depth) begin
          port_queue[p].push_back(pool_lookup());
        end
      end
    end
  endtask

  task automatic random_invalidates();
    int kind_order [8];
    int kind_count;
    kind_order = '{0, 2, 0, 1, 3, 0, 2, 4};
    kind_count = random_below(8);
    while (traffic_on) begin
      int choice;
      int page;
      logic [36:0] vpn;
      logic [31:0] draw;
      logic [31:0] flip;
      wait_cycles(60 + random_below(300));
      if (!traffic_on) begin
        break;
      end
      wait_for("inv_done", 2000);
      @(negedge clk);

      // Every kind comes round within eight invalidates, whatever the seed.
      choice = kind_order[kind_count % 8];
      kind_count++;
      page = pool[random_below(pool.size())];

      // Half the time the page of a walk in flight, so that its miss is marked (review R2).
      if (walks.size() != 0 && random_percent(50)) begin
        int walked;
        int index;
        index = random_below(walks.size());
        walked = find_page(walks[index].ctx, walks[index].vpn);
        if (walked >= 0 && page_group[walked] == 2'd2) begin
          page = walked;
        end
      end
      draw = random32();
      flip = random32();
      vpn = page_vpn[page] | (37'(draw[8:0]) & low_mask(page_now[page].size));
      if (choice == 0) begin
        remap_page(page, flip[26:0], draw[31:29] == 3'd0);
        inv_queue.push_back({INV_ADDR, page_ctx[page], vpn});
      end else if (choice == 1) begin
        inv_queue.push_back({INV_ADDR, page_ctx[page], vpn});
      end else if (choice == 2) begin
        foreach (pool[i]) begin
          if (page_ctx[pool[i]] == page_ctx[page]) begin
            remap_page(pool[i], flip[26:0] ^ 27'(i), 1'b0);
          end
        end
        inv_queue.push_back({INV_CTX, page_ctx[page], draw[28:24] == 5'd0 ? vpn : vpn ^ 37'h1_2345_6789});
      end else if (choice == 3) begin
        foreach (pool[i]) begin
          remap_page(pool[i], flip[26:0] ^ 27'(i * 7), 1'b0);
        end
        inv_queue.push_back({draw[0] ? 2'd3 : INV_ALL, page_ctx[page], vpn});
      end else begin
        inv_queue.push_back({INV_ADDR, 8'hEE, vpn});
      end
    end
  endtask

  task automatic random_registers();
    logic [31:0] pattern;
    while (traffic_on) begin
      case (random_below(5))
        0: reg_read_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
        1: begin
          pattern = random32();
          reg_write_check(REG_SCRATCH, pattern);
          reg_read_check(REG_SCRATCH, pattern, 32'hFFFF_FFFF);
        end
        2: reg_read_check(REG_PARITY_COUNT, 32'h0, 32'hFFFF_FFFF);
        3: reg_read_check(REG_FILL_DROP_COUNT, 32'h0, 32'hFFFF_FFFF);
        default: reg_read_check(REG_STATUS, 32'h0000_0001, 32'h0000_0005);
      endcase
    end
  endtask

  task automatic run_random();
    pool.delete();
    for (int i = 0; i < page_count; i++) begin
      if (page_group[i] == 2'd2) begin
        pool.push_back(i);
      end
    end
    configure(75, 80, 4, 60, 1'b1, 30);
    rsp_stall_permille = 4;
    traffic_on = 1'b1;
    fork
      begin
        traffic(4000, 2);
        traffic_on = 1'b0;
      end
      random_invalidates();
      random_registers();
    join
    rsp_stall_permille = 0;

    // the fill port keeps taking fills while the miss port is held
    wait_for("inv_done", 2000);
    configure(100, 100, 80, 120, 1'b1, 30);
    traffic(100, 2);
    configure(100, 0, 80, 120, 1'b1, 30);
    fill_wait_limit = 200;
    traffic(300, 2);
    fill_wait_limit = 0;
    configure(100, 100, 4, 30, 1'b1, 0);
    settle("random");
    reg_read_check(REG_PARITY_COUNT, 32'h0, 32'hFFFF_FFFF);
    reg_read_check(REG_FILL_DROP_COUNT, 32'h0, 32'hFFFF_FFFF);
  endtask

  // RESETS
  task automatic check_reset_edges(string which);
    if (ready_at_reset_edge[0] != '1 || ready_at_reset_edge[1] != '1 || ready_at_reset_edge[2] != '1 || ready_at_reset_edge[3] != '0) begin
      fail($sformatf("%s: readies at reset edges 0 to 3 were %b %b %b %b, expected 111111 three times then 000000",
                     which, ready_at_reset_edge[0], ready_at_reset_edge[1], ready_at_reset_edge[2], ready_at_reset_edge[3]));
    end
  endtask

  task automatic one_request_per_slice();
    @(negedge clk);
    for (int s = 0; s < 8; s++) begin
      port_queue[s % 4].push_back(working_lookup(s, 0));
    end
    wait_for("idle", 5000);
  endtask

  task automatic reg_reset_pulse();
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  task automatic check_register_port(logic [31:0] pattern);
    reg_read_check(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
    reg_write_check(REG_SCRATCH, pattern);
    reg_read_check(REG_SCRATCH, pattern, 32'hFFFF_FFFF);
  endtask

  task automatic run_resets();
    longint resets_before;
    logic [31:0] data;
    bit completed;
    configure(90, 90, 5, 40, 1'b1, 20);
    pool.delete();
    for (int i = 0; i < page_count; i++) begin
      if (page_group[i] == 2'd2) begin
        pool.push_back(i);
      end
    end

    // idle ports: readies fall exactly after edge 2, then each slice idle across the release
    wait_cycles(50);
    reg_write_check(REG_ERR_INJECT, 32'h0000_0052);
    core_reset_pulse(16);
    check_reset_edges("idle reset");
    reg_read_check(REG_STATUS, 32'h0, 32'h0000_0007);
    reg_read_check(REG_ERR_INJECT, 32'h0, 32'hFFFF_FFFF);
    wait_for("init", 1000);
    wait_cycles(100);
    one_request_per_slice();
    wait_cycles(100);
    one_request_per_slice();

    // core reset alone in mid-traffic, with a register access and an invalidate open
    fork
      traffic(300, 3);
      begin
        wait_cycles(200);
        inv_queue.push_back({INV_CTX, 8'h21, 37'h0});
      end
      begin
        wait_cycles(150);
        reg_write_check(REG_SCRATCH, 32'h1234_5678);
        reg_access(1'b0, REG_SCRATCH, 32'h0, data, completed);
        if (!completed || (data !== 32'h1234_5678 && data !== 32'h0)) begin
          fail($sformatf("read racing a core reset returned %h", data));
        end
      end
      begin
        wait_cycles(215);
        core_reset_pulse(16);
      end
    join
    wait_for("init", 1000);
    traffic(300, 3);
    settle("core reset in traffic");
    check_register_port(32'h0F0F_0F0F);

    // register reset alone in mid-traffic
    resets_before = reset_total;
    fork
      traffic(400, 3);
      begin
        wait_cycles(60);
        reg_access(1'b0, REG_ID, 32'h0, data, completed);
        if (completed && data !== ID_VALUE) begin
          fail($sformatf("ID read %h", data));
        end
      end
      begin
        wait_cycles(64);
        reg_reset_pulse();
        check_register_port(32'hF0F0_F0F0);
      end
    join
    settle("register reset in traffic");
    if (reset_total != resets_before) begin
      fail("core saw a reset during the register port reset");
    end

    // both resets together at their minimum length
    fork
      traffic(300, 3);
      begin
        wait_cycles(120);
        fork
          core_reset_pulse(16);
          reg_reset_pulse();
        join
        check_register_port(32'h3C3C_3C3C);
      end
    join
    wait_for("init", 1000);
    traffic(200, 3);
    settle("both resets");

    // core reset in each cycle of a register read and of a write
    configure(100, 100, 8, 8, 1'b0, 0);
    for (int k = 0; k < 16; k++) begin
      for (int write = 0; write < 2; write++) begin
        logic [31:0] earlier;
        logic [31:0] value;
        earlier = 32'h5A5A_0000 | k;
        value = 32'hC3C3_0000 | k;
        reg_write_check(REG_SCRATCH, earlier);
        fork
          begin
            reg_access(write[0], REG_SCRATCH, value, data, completed);
            if (!completed) begin
              fail("register access racing a core reset was lost");
            end
            if (!write && data !== earlier && data !== 32'h0) begin
              fail($sformatf("read racing a core reset at reg edge %0d returned %h", k, data));
            end
          end
          begin
            @(negedge reg_clk);
            repeat (k * 11 + (k * 3) % 11) @(negedge clk);
            core_reset_pulse(16);
          end
        join
        wait_for("init", 1000);
        reg_read(REG_SCRATCH, data);
        if (data !== 32'h0 && (!write || data !== value)) begin
          fail($sformatf("SCRATCH reads %h after a core reset at reg edge %0d", data, k));
        end
        check_register_port(value ^ 32'hFFFF_0000);
      end
    end

    // register port reset in each cycle of a register read and of a write
    for (int k = 0; k < 16; k++) begin
      for (int write = 0; write < 2; write++) begin
        logic [31:0] kept;
        kept = 32'h9696_0000 | k;
        reg_write_check(REG_SCRATCH, kept);
        fork
          begin
            reg_access(write[0], write ? REG_SCRATCH : REG_ID, 32'h6969_0000 | k, data, completed);
            if (completed && !write && data !== ID_VALUE) begin
              fail($sformatf("ID read %h with a register reset at edge %0d", data, k));
            end
          end
          begin
            @(negedge reg_clk);
            repeat (k) @(negedge reg_clk);
            reg_reset_pulse();
          end
        join
        reg_read(REG_SCRATCH, data);
        if (data !== kept && (!write || data !== (32'h6969_0000 | k))) begin
          fail($sformatf("SCRATCH reads %h after a register port reset at reg edge %0d, expected %h", data, k, kept));
        end
        check_register_port(32'hA5A5_0000 | k);
      end
    end

    reset_near_invalidates();
    reset_near_held_responses();
    reset_in_bist();

    // each slice served after the last release
    wait_cycles(100);
    one_request_per_slice();
    if (reset_total == 0) begin
      fail("no core reset was applied");
    end
  endtask

  // A core reset on each of the cycles after an invalidate is taken ends it while it is broadcast,
  // marked and walked. No inv_done may follow for it.
  task automatic reset_near_invalidates();
    configure(100, 100, 8, 8, 1'b0, 0);
    for (int gap = 0; gap < 14; gap++) begin
      longint start;
      one_request_per_slice();
      @(negedge clk);
      inv_queue.push_back({gap[0] ? INV_CTX : INV_ADDR, working_ctx[gap % 8][0], working_vpn[gap % 8][0]});
      start = cycle;
      while (!inv_open && cycle - start < 100) begin
        @(negedge clk);
      end
      wait_cycles(gap);
      core_reset_pulse(16);
      wait_for("init", 1000);
      wait_cycles(20);
    end
    one_request_per_slice();
  endtask

  // Responses wait in the port output FIFOs while rsp_ready is low, and rsp_ready rises on each
  // cycle around a core reset. None may leave after the reset has ended them.
  task automatic reset_near_held_responses();
    configure(100, 100, 8, 8, 1'b0, 0);
    for (int offset = -4; offset < 8; offset++) begin
      @(negedge clk);
      for (int p = 0; p < 4; p++) begin
        rsp_ready_percent[p] = 0;
        for (int j = 0; j < 5; j++) begin
          port_queue[p].push_back(working_lookup((p + 2 * j) % 8, j));
        end
      end
      wait_cycles(150);
      fork
        core_reset_pulse(16);
        begin
          wait_cycles(offset + 4);
          for (int p = 0; p < 4; p++) begin
            rsp_ready_percent[p] = 100;
          end
        end
      join
      wait_for("init", 1000);
      one_request_per_slice();
    end
  endtask

  // A core reset ends a BIST run and clears its status, and a whole run follows.
  task automatic reset_in_bist();
    enter_mode(1'b1);
    wait_init_status();
    reg_write_check(REG_BIST_CTRL, 32'h1);
    wait_cycles(2500);
    reg_read_check(REG_STATUS, 32'h4, 32'h4);
    core_reset_pulse(16);
    wait_init_status();
    reg_read_check(REG_BIST_CTRL, 32'h0, 32'hFFFF_FFFF);
    reg_read_check(REG_BIST_STATUS, 32'h0, 32'hFFFF_FFFF);
    reg_read_check(REG_STATUS, 32'h0, 32'h4);
    bist_whole_run(faulted_slices(), 1'b0);
    enter_mode(1'b0);
    wait_for("init", 1000);
  endtask

  // BIST
  // Slices whose SRAM models were given a fault by +sram_fault, read as the models read it.
  function automatic logic [7:0] faulted_slices();
    string faults;
    logic [7:0] slices;
    slices = '0;
    if ($value$plusargs("sram_fault=%s", faults)) begin
      for (int start = 0; start < faults.len(); ) begin
        int stop;
        int fields [4];
        stop = start;
        while (stop < faults.len() && faults[stop] != ",") begin
          stop++;
        end
        if ($sscanf(faults.substr(start, stop - 1), "%d:%d:%d:%d", fields[0], fields[1], fields[2], fields[3]) != 4
            || fields[0] < 0 || fields[0] > 7 || fields[1] < 0 || fields[1] > 4 || fields[2] < 0
            || fields[2] >= (fields[1] == 4 ? 64 : 256) || fields[3] < 0 || fields[3] >= (fields[1] == 4 ? 256 : 128)) begin
          fail($sformatf("sram_fault entry %s is not SLICE:MACRO:ROW:BIT", faults.substr(start, stop - 1)));
        end else begin
          slices[fields[0]] = 1'b1;
        end
        start = stop + 1;
      end
    end
    return slices;
  endfunction

  task automatic enter_mode(bit bist);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(4);
    mbist_mode = bist;
    wait_cycles(20);
    rst_n = 1'b1;
  endtask

  task automatic wait_init_status();
    logic [31:0] status;
    longint start;
    start = cycle;
    do begin
      reg_read(REG_STATUS, status);
      if (cycle - start > 2000) begin
        fail("init_done never read 1 in BIST mode");
        break;
      end
    end while (!status[0]);
  endtask

  // One whole BIST run from a start, which must fail exactly the slices in failing.
  task automatic bist_whole_run(logic [7:0] failing, bit try_restart);
    logic [31:0] status;
    logic [31:0] control;
    longint start;
    bit south_only_seen;
    bit running_seen;
    reg_write_check(REG_BIST_CTRL, 32'h1);
    start = cycle;
    south_only_seen = 1'b0;
    running_seen = 1'b0;
    while (1) begin
      reg_read(REG_BIST_STATUS, status);
      if (status[7:4] != 4'h0 && status[3:0] != 4'hF) begin
        fail($sformatf("BIST_STATUS %h: the north row finished before the south row", status));
      end
      if (status[15:12] != 4'h0 && status[3:0] != 4'hF) begin
        fail($sformatf("BIST_STATUS %h: a north slice failed before the south row finished", status));
      end
      if (status[3:0] == 4'hF && status[7:4] == 4'h0 && !south_only_seen) begin
        south_only_seen = 1'b1;
        if (try_restart) begin
          reg_write_check(REG_BIST_CTRL, 32'h1);
          reg_read(REG_BIST_STATUS, status);
          if (status[3:0] != 4'hF) begin
            fail($sformatf("a start written during BIST changed BIST_STATUS to %h", status));
          end
        end
      end
      if ((status[15:8] & ~failing) != 8'h0) begin
        fail($sformatf("BIST_STATUS %h reports a failure of a slice whose SRAMs have no fault", status));
      end
      reg_read(REG_BIST_CTRL, control);
      if (!control[0]) begin
        break;
      end
      reg_read(REG_STATUS, status);
      running_seen = running_seen || status[2];
      if (cycle - start > 12500) begin
        fail("BIST did not end within 12,000 core cycles");
        break;
      end
    end
    note($sformatf("BIST ran for about %0d core cycles, fail bits %b expected", cycle - start, failing));
    reg_read_check(REG_BIST_STATUS, {16'h0, failing, 8'hFF}, 32'hFFFF_FFFF);
    reg_read_check(REG_STATUS, 32'h0, 32'h4);
    if (!running_seen) begin
      fail("STATUS bist_running never read 1 during BIST");
    end
    if (!south_only_seen) begin
      fail("BIST_STATUS never showed the south row done before the north row");
    end
  endtask

  task automatic run_bist();
    enter_mode(1'b1);
    wait_init_status();
    bist_whole_run(faulted_slices(), 1'b1);

    // a new start clears the status, and a core reset ends the run
    reg_write_check(REG_BIST_CTRL, 32'h1);
    reg_read_check(REG_BIST_STATUS, 32'h0, 32'hFFFF_FFFF);
    reg_read_check(REG_BIST_CTRL, 32'h1, 32'h1);

    // back to func through a core reset
    enter_mode(1'b0);
    wait_for("init", 1000);
    reg_read_check(REG_BIST_STATUS, 32'h0, 32'hFFFF_FFFF);
    configure(100, 100, 8, 8, 1'b0, 0);
    one_request_per_slice();
    one_request_per_slice();
  endtask

  // RUN SELECTION
  initial begin
    init_state();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'(seed), 32'(seed) * 32'h2545_F491};
    void'(random32());
    note($sformatf("run %s, seed %0d, core clock %0.3f ns", test_name, seed, period_ns));
    load_cases();
    power_on();
    case (test_name)
      "sustained": run_sustained();
      "one_port": run_one_port();
      "idle": run_idle();
      "latency": run_latency();
      "miss_fill": begin
        run_directed("miss_fill");
        miss_port_rotation();
      end
      "invalidate": run_directed("invalidate");
      "parity": run_directed("parity");
      "registers": run_directed("registers");
      "resets": run_resets();
      "bist": run_bist();
      "random": run_random();
      default: fail($sformatf("no run is called %s", test_name));
    endcase
    finish_bench();
  end
