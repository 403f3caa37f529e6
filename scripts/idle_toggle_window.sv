// Testbench wrapper that dumps the idle block while request, fill and invalidate data change on every edge.
`timescale 1ns / 1ps

module idle_toggle_window;

  kindersley_tb bench ();

  // WINDOW
  // The window opens once the idle run has been quiet for SETTLE_CYCLES edges and lasts WINDOW_CYCLES edges.
  localparam int SETTLE_CYCLES = 32;
  localparam int WINDOW_CYCLES = 1000;
  localparam int DATA_BITS = 4 * 72 + 96 + 64;
  localparam int WORDS = (DATA_BITS + 63) / 64;
  localparam real LEAST_RATE = 0.4;          // changes per bit per edge, for every data bit

  string test_name;
  string dump_file;
  bit hold_data;
  bit raise_valid;
  int steady = 0;
  int window_cycle = -1;
  longint requests = 0;
  longint responses = 0;
  realtime start_ns;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("dump=%s", dump_file)) begin
      dump_file = "idle_toggle_window.vcd";
    end
    hold_data = $test$plusargs("hold_data");
    raise_valid = $test$plusargs("raise_valid");
  end

  logic [3:0] request_taken;
  logic [3:0] response_taken;
  logic [9:0] valids;
  logic quiet;
  logic loaded;

  assign request_taken = bench.lk_req_valid & bench.lk_req_ready;
  assign response_taken = bench.lk_rsp_valid & bench.lk_rsp_ready;
  assign valids = {bench.lk_req_valid, bench.lk_rsp_valid, bench.miss_valid, bench.fill_valid};
  assign quiet = valids == '0 && !bench.inv_valid && bench.lk_req_ready == '1 && bench.fill_ready && bench.inv_ready;
  assign loaded = test_name == "idle" && quiet;

  // DUMP
  // The dump opens one edge ahead of the window, so that every signal has a known value when the window starts.
  always @(posedge bench.clk) begin
    if (window_cycle < 0) begin
      steady <= loaded ? steady + 1 : 0;
      if (loaded && steady + 1 == SETTLE_CYCLES) begin
        window_cycle <= 0;
        $dumpfile(dump_file);
        $dumpvars(0, bench.dut);
      end
    end else if (window_cycle <= WINDOW_CYCLES) begin
      window_cycle <= window_cycle + 1;
      if (window_cycle == 0) begin
        start_ns = $realtime;
      end
      if (window_cycle < WINDOW_CYCLES) begin
        requests <= requests + $countones(request_taken);
        responses <= responses + $countones(response_taken);
      end else begin
        report_toggles();
        $display("POWER WINDOW idle_toggle start_ns %0.3f end_ns %0.3f cycles %0d requests %0d responses %0d",
                 start_ns, $realtime, WINDOW_CYCLES, requests, responses);
        // The simulator cannot close a dump, so a netlist run, whose dump is large, ends with its window.
        if ($test$plusargs("stop_after_window")) begin
          $finish;
        end
      end
    end
  end

  // DATA PATTERN
  // One xorshift generator per 64-bit word, with fixed seeds, so the register-level and netlist runs drive the
  // same values and each bit changes on about half the edges.
  logic [63:0] state [WORDS];
  logic [WORDS * 64 - 1:0] pattern;

  initial begin
    for (int w = 0; w < WORDS; w++) begin
      state[w] = 64'h9E37_79B9_7F4A_7C15 * 64'(w + 1);
    end
  end

  function automatic logic [63:0] xorshift(logic [63:0] value);
    value ^= value << 13;
    value ^= value >> 7;
    value ^= value << 17;
    return value;
  endfunction

  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      pattern[w * 64 +: 64] = state[w];
    end
  end

  // DATA DRIVE
  // The bench writes these nets only with a request, a fill or an invalidate, so in the idle run nothing else
  // drives them. Edges 0 to WINDOW_CYCLES - 1 of the window each get new values.
  always @(posedge bench.clk) begin
    if (window_cycle >= 0 && window_cycle < WINDOW_CYCLES && !hold_data) begin
      for (int w = 0; w < WORDS; w++) begin
        state[w] <= xorshift(state[w]);
      end
      for (int p = 0; p < 4; p++) begin
        bench.lk_req_data[p] <= pattern[p * 72 +: 72];
      end
      bench.fill_data <= pattern[288 +: 96];
      bench.inv_data <= pattern[384 +: 64];
    end
  end

  // Bad case only: an invalidate valid raised for one edge late in the window. The bench stops its idle run on
  // the invalidate, and ends about 120 edges later, so the window still closes and reports.
  initial begin
    if (raise_valid) begin
      wait (window_cycle == WINDOW_CYCLES - 10);
      @(negedge bench.clk);
      force bench.inv_valid = 1'b1;
      @(negedge bench.clk);
      release bench.inv_valid;
    end
  end

  // TOGGLE AND VALID CHECKS
  // Sampled between edges, from the sample after the edge that opens the dump to the last of the window.
  logic [DATA_BITS - 1:0] data;
  logic [DATA_BITS - 1:0] previous;
  int toggles [DATA_BITS];
  int valid_edges = 0;
  int samples = 0;

  assign data = {bench.inv_data, bench.fill_data, bench.lk_req_data[3], bench.lk_req_data[2], bench.lk_req_data[1],
                 bench.lk_req_data[0]};

  initial begin
    for (int b = 0; b < DATA_BITS; b++) begin
      toggles[b] = 0;
    end
  end

  always @(negedge bench.clk) begin
    if (window_cycle >= 0 && window_cycle <= WINDOW_CYCLES) begin
      if (window_cycle > 0) begin
        samples <= samples + 1;
        for (int b = 0; b < DATA_BITS; b++) begin
          toggles[b] <= toggles[b] + int'(data[b] !== previous[b]);
        end
        if (valids != '0 || bench.inv_valid) begin
          valid_edges <= valid_edges + 1;
        end
      end
      previous <= data;
    end
  end

  function automatic string bit_name(int b);
    if (b < 288) begin
      return $sformatf("lk%0d_req_data[%0d]", b / 72, b % 72);
    end
    if (b < 384) begin
      return $sformatf("fill_data[%0d]", b - 288);
    end
    return $sformatf("inv_data[%0d]", b - 384);
  endfunction

  task automatic report_toggles();
    int least;
    int total;
    bit failed;
    int bus_first [6] = '{0, 72, 144, 216, 288, 384};
    int bus_bits [6] = '{72, 72, 72, 72, 96, 64};
    string bus_name [6] = '{"lk0_req_data", "lk1_req_data", "lk2_req_data", "lk3_req_data", "fill_data", "inv_data"};

    least = 0;
    total = 0;
    for (int b = 0; b < DATA_BITS; b++) begin
      total += toggles[b];
      if (toggles[b] < toggles[least]) begin
        least = b;
      end
    end
    for (int bus = 0; bus < 6; bus++) begin
      int bus_total = 0;
      int bus_least = WINDOW_CYCLES;
      for (int b = bus_first[bus]; b < bus_first[bus] + bus_bits[bus]; b++) begin
        bus_total += toggles[b];
        bus_least = toggles[b] < bus_least ? toggles[b] : bus_least;
      end
      $display("IDLE TOGGLE %s bits %0d mean %0.3f least %0.3f", bus_name[bus], bus_bits[bus],
               real'(bus_total) / (bus_bits[bus] * samples), real'(bus_least) / samples);
    end
    $display("IDLE TOGGLE edges %0d bits %0d mean %0.3f least %0.3f at %s, valid high on %0d edges", samples,
             DATA_BITS, real'(total) / (DATA_BITS * samples), real'(toggles[least]) / samples, bit_name(least),
             valid_edges);

    failed = 1'b0;
    if (samples != WINDOW_CYCLES) begin
      $display("IDLE TOGGLE FAIL: %0d samples in a window of %0d edges", samples, WINDOW_CYCLES);
      failed = 1'b1;
    end
    if (real'(toggles[least]) < LEAST_RATE * samples) begin
      $display("IDLE TOGGLE FAIL: %s changed on %0d of %0d edges, at least %0.2f per edge needed", bit_name(least),
               toggles[least], samples, LEAST_RATE);
      failed = 1'b1;
    end
    if (valid_edges != 0) begin
      $display("IDLE TOGGLE FAIL: a valid was high on %0d edges of the window", valid_edges);
      failed = 1'b1;
    end
    if (!failed) begin
      $display("IDLE TOGGLE PASS");
    end
  endtask

endmodule
