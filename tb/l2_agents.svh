  // LOOKUP PORTS
  lookup_t port_queue [4][$];
  int port_gap [4];                          // percent of cycles a port leaves idle between requests
  logic [12:0] port_sequence [4];
  request_t outstanding [int];
  int last_key [4];
  longint request_number;
  longint accepted_count;
  longint response_count;
  longint last_in_order [32];                // per port and slice, the newest in-order response
  bit order_all;                             // requests taken now are hits and keep their order
  longint latency_max;
  longint latency_min;
  logic [7:0] watch_ctx;                     // responses of this context are timed on their own
  longint watch_latency;
  logic [3:0] rsp_waiting;
  logic [55:0] rsp_waiting_data [4];
  int rsp_ready_percent [4];
  int rsp_stall [4];
  int rsp_stall_permille;                    // chance per cycle that a port starts a long stall
  longint port_wait_cycles [4];              // cycles a presented request was not taken

  // MISSES AND FILLS
  longint miss_count;
  longint miss_total;
  logic [7:0] last_miss_ctx;
  logic [36:0] last_miss_vpn;
  int miss_ready_percent;
  bit miss_waiting;
  logic [63:0] miss_waiting_data;
  walk_t walks [$];
  walk_t injections [$];
  walk_t stale_walks [$];
  walk_t fill_walk;
  bit fill_busy;
  bit walker_hold;
  bit walker_shuffle;
  bit keep_stale;
  bit stale_on_next_miss;
  bit walker_corrupt;                        // deliberately wrong fills, to see the bench fail
  int walker_delay_min;
  int walker_delay_max;
  bit walk_open [int];
  int region_misses [logic [35:0]];
  longint region_activity [logic [35:0]];
  longint fill_total;
  int fill_wait;                             // cycles the presented fill has waited for fill_ready
  int fill_wait_limit;                       // 0 leaves the wait unchecked
  bit miss_record;
  int miss_slices [$];                       // slice of each miss taken while miss_record is set

  // INVALIDATES
  invalidate_t inv_queue [$];
  bit inv_open;
  longint inv_accepted_at;
  longint inv_done_total;
  bit inv_late_reported;

  // RESET OBSERVATION
  int reset_edge;                            // edges since the first that sampled rst_n low, -1 out of reset
  longint release_edge;
  longint reset_total;
  bit init_waiting;
  bit init_complete;
  longint ready_rise [6];
  logic [5:0] ready_at_reset_edge [4];
  longint max_cycles;
  bit outputs_trusted;                       // a reset has acted, so the outputs mean something

  // PIN SAMPLES
  // Inputs are taken at the rising edge and outputs at the falling edge, where neither side is changing.
  logic edge_rst_n;
  logic edge_mbist;
  logic [3:0] s_lk_req_ready;
  logic [3:0] s_lk_rsp_valid;
  logic [55:0] s_lk_rsp_data [4];
  logic s_miss_valid;
  logic [63:0] s_miss_data;
  logic s_fill_ready;
  logic s_inv_ready;
  logic s_inv_done;

  bit clk_started = 1'b0;

  always @(posedge clk) begin
    edge_rst_n = rst_n;
    edge_mbist = mbist_mode;
    clk_started = 1'b1;
  end

  function automatic logic [5:0] readies();
    return {s_inv_ready, s_fill_ready, s_lk_req_ready};
  endfunction

  function automatic logic [95:0] fill_word(walk_t walk);
    logic [95:0] word;
    logic [1:0] size;
    logic [35:0] ppn;
    logic [1:0] perm;
    logic [63:0] junk;
    logic [36:0] mask;
    logic [31:0] reserved;
    junk = {random32(), random32()};
    reserved = random32();
    size = walk.value.bad_size ? 2'd3 : walk.value.size;
    mask = low_mask(size);
    ppn = walk.value.ppn | (junk[35:0] & mask[35:0]);
    perm = walk.value.perm;
    if (walk.value.fault) begin
      size = junk[63:62];
      ppn = junk[35:0];
      perm = junk[61:60];
    end
    if (walker_corrupt) begin
      ppn = ppn ^ 36'h100;
    end
    word = '0;
    word[7:0] = walk.tag;
    word[15:8] = walk.ctx;
    word[52:16] = walk.vpn;
    word[54:53] = size;
    word[90:55] = ppn;
    word[92:91] = perm;
    word[93] = walk.value.fault;
    word[95:94] = reserved[1:0];
    return word;
  endfunction

  function automatic bit region_quiet(request_t request);
    if (request.ordered) begin
      return 1'b1;
    end
    if (region_misses.exists(request.region) && region_misses[request.region] != 0) begin
      return 1'b0;
    end
    return !region_activity.exists(request.region) || region_activity[request.region] + QUIET_CYCLES < request.accepted;
  endfunction

  function automatic bit l2_idle();
    for (int p = 0; p < 4; p++) begin
      if (port_queue[p].size() != 0) begin
        return 1'b0;
      end
    end
    return outstanding.size() == 0 && lk_req_valid == 4'h0 && walks.size() == 0 && injections.size() == 0 && !fill_busy
           && inv_queue.size() == 0 && !inv_open && !inv_valid;
  endfunction

  function automatic void end_open_work();
    outstanding.delete();
    foreach (last_in_order[i]) begin
      last_in_order[i] = -1;
    end
    inv_open = 1'b0;
    retire(1'b0);
    walk_open.delete();
    region_misses.delete();
    rsp_waiting = '0;
    miss_waiting = 1'b0;
  endfunction

  // L2 SIDE
  // At each falling edge the transfers of the rising edge before it are settled, with the outputs
  // sampled at the previous falling edge, and the inputs for the next rising edge are driven.
  always @(negedge clk) if (clk_started) begin
    logic [5:0] ready_now;
    cycle = cycle + 1;
    ready_now = readies();

    // core reset
    if (!edge_rst_n) begin
      reset_edge = (reset_edge < 0) ? 0 : reset_edge + 1;
      init_waiting = 1'b0;
      init_complete = 1'b0;
      if (reset_edge <= 3) begin
        ready_at_reset_edge[reset_edge] = ready_now;
      end
      if (reset_edge == 0) begin
        reset_total++;
      end
    end else if (reset_edge >= 0) begin
      reset_edge = -1;
      release_edge = cycle;
      init_waiting = !edge_mbist;
      foreach (ready_rise[i]) begin
        ready_rise[i] = -1;
      end
    end
    if (reset_edge >= 3) begin
      outputs_trusted = 1'b1;
      if (ready_now != '0 || s_lk_rsp_valid != '0 || s_miss_valid || s_inv_done) begin
        fail($sformatf("reset edge %0d: readies %b rsp_valid %b miss_valid %b inv_done %b, expected all 0",
                       reset_edge, ready_now, s_lk_rsp_valid, s_miss_valid, s_inv_done));
      end
      if (reset_edge == 3) begin
        end_open_work();
      end
    end

    // array clear after the release
    if (init_waiting) begin
      if (ready_now == '0 && (s_lk_rsp_valid != '0 || s_miss_valid || s_inv_done)) begin
        fail("a valid output rose before the readies after reset");
      end
      for (int i = 0; i < 6; i++) begin
        if (ready_now[i] && ready_rise[i] < 0) begin
          ready_rise[i] = cycle;
          if (cycle - release_edge < INIT_MIN || cycle - release_edge > INIT_MAX) begin
            fail($sformatf("ready %0d first high at release + %0d, expected release + %0d to %0d", i, cycle - release_edge, INIT_MIN, INIT_MAX));
          end
        end
      end
      if (ready_now == '1 || cycle - release_edge > INIT_MAX) begin
        if (ready_now != '1) begin
          fail($sformatf("readies %b at release + %0d", ready_now, cycle - release_edge));
        end
        init_waiting = 1'b0;
        init_complete = 1'b1;
        note($sformatf("init done %0d edges after the release", cycle - release_edge));
      end
    end
    if (edge_mbist && (reset_edge < 0 || reset_edge >= 3) && ready_now != '0) begin
      fail($sformatf("readies %b in BIST mode", ready_now));
    end

    if (!outputs_trusted) begin
      ready_now = '0;
      s_lk_req_ready = '0;
      s_lk_rsp_valid = '0;
      s_miss_valid = 1'b0;
      s_fill_ready = 1'b0;
      s_inv_ready = 1'b0;
      s_inv_done = 1'b0;
    end

    // lookup requests taken
    for (int p = 0; p < 4; p++) begin
      bit taken;
      taken = lk_req_valid[p] && s_lk_req_ready[p];
      if (taken) begin
        request_t request;
        int key;
        request.port = p;
        request.id = lk_req_data[p][71:57];
        request.ctx = lk_req_data[p][56:49];
        request.va = lk_req_data[p][48:0];
        request.accepted = cycle;
        request.number = request_number++;
        request.page = find_page(request.ctx, request.va[48:12]);
        request.slice = int'(slice_for(request.ctx, request.va[48:12]));
        request.region = region_key(request.ctx, request.va[48:12]);
        request.ordered = order_all;
        key = p * 32768 + int'(request.id);
        if (outstanding.exists(key)) begin
          fail($sformatf("bench reused id %h on port %0d", request.id, p));
        end
        outstanding[key] = request;
        last_key[p] = key;
        accepted_count++;
      end else if (lk_req_valid[p]) begin
        port_wait_cycles[p]++;
      end
      if (!lk_req_valid[p] || taken) begin
        if (port_queue[p].size() != 0 && !random_percent(port_gap[p])) begin
          lookup_t next;
          next = port_queue[p].pop_front();
          lk_req_valid[p] <= 1'b1;
          lk_req_data[p] <= {2'(p), port_sequence[p], next.ctx, next.va};
          port_sequence[p] = port_sequence[p] + 13'd1;
        end else begin
          lk_req_valid[p] <= 1'b0;
        end
      end
    end

    // lookup responses
    for (int p = 0; p < 4; p++) begin
      if (rsp_waiting[p] && reset_edge < 0 && (!s_lk_rsp_valid[p] || s_lk_rsp_data[p] != rsp_waiting_data[p])) begin
        fail($sformatf("port %0d response changed before it was taken", p));
      end
      if (s_lk_rsp_valid[p] && lk_rsp_ready[p]) begin
        logic [14:0] id;
        int key;
        id = s_lk_rsp_data[p][14:0];
        key = p * 32768 + int'(id);
        if (!outstanding.exists(key)) begin
          fail($sformatf("port %0d returned id %h, which has no open request", p, id));
        end else begin
          request_t request;
          answer_t answer;
          int lane;
          request = outstanding[key];
          answer = answer_from_pins(s_lk_rsp_data[p]);
          if (!answer_allowed(request.page, request.va[48:12], request.accepted, answer)) begin
            answer_t expected;
            string older;
            expected = answer_of(walk_now(request.ctx, request.va[48:12]), request.va[48:12]);
            older = (request.page >= 0 && page_old[request.page].size() != 0) ? " (or an older translation not yet retired)" : "";
            fail($sformatf("port %0d id %h ctx %h va %h accepted at %0d: answer ppn %h size %0d perm %0d fault %0d, expected ppn %h size %0d perm %0d fault %0d%s",
                           p, id, request.ctx, request.va, request.accepted, answer.ppn, answer.size, answer.perm, answer.fault,
                           expected.ppn, expected.size, expected.perm, expected.fault, older));
          end
          lane = p * 8 + request.slice;
          if (region_quiet(request)) begin
            if (request.number < last_in_order[lane]) begin
              fail($sformatf("port %0d slice %0d: hit id %h (request %0d) overtaken by request %0d", p, request.slice, id, request.number, last_in_order[lane]));
            end else begin
              last_in_order[lane] = request.number;
            end
          end
          if (request.ctx == watch_ctx) begin
            watch_latency = cycle - request.accepted;
          end
          if (cycle - request.accepted > latency_max) begin
            latency_max = cycle - request.accepted;
          end
          if (cycle - request.accepted < latency_min) begin
            latency_min = cycle - request.accepted;
          end
          outstanding.delete(key);
          response_count++;
        end
      end
      rsp_waiting[p] = s_lk_rsp_valid[p] && !lk_rsp_ready[p];
      rsp_waiting_data[p] = s_lk_rsp_data[p];
      if (rsp_stall[p] > 0) begin
        rsp_stall[p]--;
        lk_rsp_ready[p] <= 1'b0;
      end else begin
        if (random_below(1000) < rsp_stall_permille) begin
          rsp_stall[p] = 20 + random_below(200);
        end
        lk_rsp_ready[p] <= random_percent(rsp_ready_percent[p]);
      end
    end

    // misses, taken by the walker
    if (miss_waiting && reset_edge < 0 && (!s_miss_valid || s_miss_data != miss_waiting_data)) begin
      fail("miss changed before it was taken");
    end
    if (s_miss_valid && miss_ready) begin
      logic [7:0] tag;
      logic [7:0] ctx;
      logic [36:0] vpn;
      tag = s_miss_data[7:0];
      ctx = s_miss_data[15:8];
      vpn = s_miss_data[52:16];
      miss_total++;
      miss_count++;
      if (miss_record) begin
        miss_slices.push_back(int'(s_miss_data[7:5]));
      end
      last_miss_ctx = ctx;
      last_miss_vpn = vpn;
      if (s_miss_data[63:53] != '0) begin
        fail($sformatf("miss bits [63:53] are %h", s_miss_data[63:53]));
      end
      if (s_miss_data[7:5] != slice_for(ctx, vpn)) begin
        fail($sformatf("miss from slice %0d for ctx %h vpn %h, which slice %0d serves", s_miss_data[7:5], ctx, vpn, slice_for(ctx, vpn)));
      end
      if (edge_rst_n) begin
        walk_t walk;
        bit wanted;
        if (walk_open.exists(int'(tag))) begin
          fail($sformatf("miss tag %h sent again before its fill", tag));
        end
        wanted = 1'b0;
        foreach (outstanding[key]) begin
          if (outstanding[key].ctx == ctx && outstanding[key].va[48:12] == vpn) begin
            wanted = 1'b1;
          end
        end
        if (!wanted) begin
          fail($sformatf("miss for ctx %h vpn %h, which no open request asked for", ctx, vpn));
        end
        walk_open[int'(tag)] = 1'b1;
        if (!region_misses.exists(region_key(ctx, vpn))) begin
          region_misses[region_key(ctx, vpn)] = 0;
        end
        region_misses[region_key(ctx, vpn)]++;
        region_activity[region_key(ctx, vpn)] = cycle;
        if (stale_on_next_miss && stale_walks.size() != 0) begin
          walk = stale_walks[0];
          walk.tag = tag;
          walk.real_walk = 1'b0;
          injections.push_front(walk);
          stale_on_next_miss = 1'b0;
        end
        walk.tag = tag;
        walk.ctx = ctx;
        walk.vpn = vpn;
        walk.value = walk_table(ctx, vpn);
        walk.due = cycle + walker_delay_min + random_below(walker_delay_max - walker_delay_min + 1);
        walk.real_walk = 1'b1;
        walk.released = 1'b0;
        walks.push_back(walk);
      end
    end
    miss_waiting = s_miss_valid && !miss_ready;
    miss_waiting_data = s_miss_data;
    miss_ready <= random_percent(miss_ready_percent);

    // fills
    if (fill_valid && !s_fill_ready) begin
      fill_wait++;
      if (fill_wait_limit != 0 && fill_wait == fill_wait_limit) begin
        fail($sformatf("a fill waited %0d cycles for fill_ready while the miss port was held", fill_wait));
      end
    end
    if (fill_valid && s_fill_ready) begin
      fill_wait = 0;
      fill_total++;
      if (fill_walk.real_walk && walk_open.exists(int'(fill_walk.tag))) begin
        logic [35:0] region;
        region = region_key(fill_walk.ctx, fill_walk.vpn);
        walk_open.delete(int'(fill_walk.tag));
        if (region_misses.exists(region) && region_misses[region] > 0) begin
          region_misses[region]--;
        end
        region_activity[region] = cycle;
      end
      fill_busy = 1'b0;
    end
    if (!edge_rst_n) begin
      if (keep_stale) begin
        foreach (walks[i]) begin
          stale_walks.push_back(walks[i]);
        end
        keep_stale = 1'b0;
      end
      walks.delete();
      fill_busy = 1'b0;
      fill_valid <= 1'b0;
    end else if (!fill_busy) begin
      int chosen;
      chosen = -1;
      if (injections.size() != 0) begin
        fill_walk = injections.pop_front();
        chosen = 0;
      end else begin
        int due [$];
        due.delete();
        foreach (walks[i]) begin
          if (walks[i].due <= cycle && (!walker_hold || walks[i].released)) begin
            due.push_back(i);
          end
        end
        if (due.size() != 0) begin
          chosen = walker_shuffle ? due[random_below(due.size())] : due[0];
          fill_walk = walks[chosen];
          walks.delete(chosen);
        end
      end
      if (chosen >= 0) begin
        fill_busy = 1'b1;
        fill_valid <= 1'b1;
        fill_data <= fill_word(fill_walk);
      end else begin
        fill_valid <= 1'b0;
      end
    end

    // invalidates
    if (s_inv_done) begin
      if (!inv_open) begin
        fail("inv_done with no open invalidate");
      end else begin
        if (cycle - inv_accepted_at > INV_DONE_LIMIT) begin
          fail($sformatf("inv_done %0d cycles after the invalidate taken at %0d, at most %0d allowed",
                         cycle - inv_accepted_at, inv_accepted_at, INV_DONE_LIMIT));
        end
        inv_open = 1'b0;
        retire(1'b1);
        inv_done_total++;
      end
    end
    if (inv_open && s_inv_ready) begin
      fail("inv_ready high while an invalidate is open");
    end
    if (inv_open && !inv_late_reported && cycle - inv_accepted_at > 4 * INV_DONE_LIMIT) begin
      fail($sformatf("no inv_done %0d cycles after the invalidate taken at %0d", cycle - inv_accepted_at, inv_accepted_at));
      inv_late_reported = 1'b1;
    end
    if (inv_valid && s_inv_ready) begin
      inv_open = 1'b1;
      inv_accepted_at = cycle;
      inv_late_reported = 1'b0;
      arm_retiring();
      inv_valid <= 1'b0;
    end else if (!inv_valid && !inv_open && inv_queue.size() != 0) begin
      invalidate_t next;
      logic [31:0] reserved;
      next = inv_queue.pop_front();
      reserved = random32();
      inv_valid <= 1'b1;
      inv_data <= {reserved[16:0], next.vpn, next.ctx, next.op};
    end

    // watchdog
    if (cycle[9:0] == 10'h0) begin
      int lost [$];
      lost.delete();
      foreach (outstanding[key]) begin
        if (cycle - outstanding[key].accepted > LOST_REQUEST_CYCLES) begin
          lost.push_back(key);
        end
      end
      foreach (lost[i]) begin
        fail($sformatf("port %0d id %h taken at %0d has no response", outstanding[lost[i]].port, outstanding[lost[i]].id, outstanding[lost[i]].accepted));
        outstanding.delete(lost[i]);
      end
    end
    if (cycle > max_cycles && !bench_done) begin
      fail($sformatf("run %s passed its limit of %0d cycles", test_name, max_cycles));
      finish_bench();
    end

    // outputs as they will be at the next rising edge
    s_lk_req_ready = lk_req_ready;
    s_lk_rsp_valid = lk_rsp_valid;
    for (int p = 0; p < 4; p++) begin
      s_lk_rsp_data[p] = lk_rsp_data[p];
    end
    s_miss_valid = miss_valid;
    s_miss_data = miss_data;
    s_fill_ready = fill_ready;
    s_inv_ready = inv_ready;
    s_inv_done = inv_done;
  end
