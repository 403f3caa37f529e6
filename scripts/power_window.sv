// Testbench wrapper that dumps the block's activity over one steady window of a power run.
`timescale 1ns / 1ps

module power_window;

  kindersley_tb bench ();

  // WINDOW
  // The window opens once the run's load has held for SETTLE_CYCLES edges and lasts WINDOW_CYCLES edges.
  localparam int SETTLE_CYCLES = 32;
  localparam int WINDOW_CYCLES = 1000;

  string test_name;
  string dump_file;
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
      dump_file = "power_window.vcd";
    end
  end

  logic [3:0] request_taken;
  logic [3:0] response_taken;
  logic quiet;
  logic loaded;

  assign request_taken = bench.lk_req_valid & bench.lk_req_ready;
  assign response_taken = bench.lk_rsp_valid & bench.lk_rsp_ready;
  assign quiet = bench.lk_req_valid == '0 && bench.lk_rsp_valid == '0 && !bench.miss_valid && !bench.fill_valid
                 && !bench.inv_valid && bench.lk_req_ready == '1 && bench.fill_ready && bench.inv_ready;

  always_comb begin
    case (test_name)
      "sustained": loaded = response_taken == 4'b1111 && request_taken == 4'b1111;
      "one_port": loaded = response_taken == 4'b0001 && request_taken == 4'b0001;
      "idle": loaded = quiet;
      default: loaded = 1'b0;
    endcase
  end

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
        $display("POWER WINDOW %s start_ns %0.3f end_ns %0.3f cycles %0d requests %0d responses %0d", test_name,
                 start_ns, $realtime, WINDOW_CYCLES, requests, responses);
        // The simulator cannot close a dump, so a netlist run, whose dump is large, ends with its window.
        if ($test$plusargs("stop_after_window")) begin
          $finish;
        end
      end
    end
  end

endmodule
