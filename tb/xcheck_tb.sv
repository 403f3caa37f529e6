// Four-state check that no control output of the block is unknown once reset has acted.
`timescale 1ns / 1ps

module kindersley_xcheck_tb;

  // CLOCKS
  real period_ns;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic test_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #3.217;
    forever begin
      #5.0;
      reg_clk = ~reg_clk;
    end
  end

  // PINS
  // Every input is known from time 0; only the design's own state starts unknown.
  logic [3:0] lk_req_valid = '0;
  logic [3:0] lk_req_ready;
  logic [71:0] lk_req_data [4] = '{default: '0};
  logic [3:0] lk_rsp_valid;
  logic [3:0] lk_rsp_ready = '1;
  logic [55:0] lk_rsp_data [4];
  logic miss_valid;
  logic miss_ready = 1'b1;
  logic [63:0] miss_data;
  logic fill_valid = 1'b0;
  logic fill_ready;
  logic [95:0] fill_data = '0;
  logic inv_valid = 1'b0;
  logic inv_ready;
  logic [63:0] inv_data = '0;
  logic inv_done;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [17:0] scan_out;

  kindersley_tlb dut (
    .lk0_req_valid(lk_req_valid[0]),
    .lk0_req_ready(lk_req_ready[0]),
    .lk0_req_data(lk_req_data[0]),
    .lk0_rsp_valid(lk_rsp_valid[0]),
    .lk0_rsp_ready(lk_rsp_ready[0]),
    .lk0_rsp_data(lk_rsp_data[0]),
    .lk1_req_valid(lk_req_valid[1]),
    .lk1_req_ready(lk_req_ready[1]),
    .lk1_req_data(lk_req_data[1]),
    .lk1_rsp_valid(lk_rsp_valid[1]),
    .lk1_rsp_ready(lk_rsp_ready[1]),
    .lk1_rsp_data(lk_rsp_data[1]),
    .lk2_req_valid(lk_req_valid[2]),
    .lk2_req_ready(lk_req_ready[2]),
    .lk2_req_data(lk_req_data[2]),
    .lk2_rsp_valid(lk_rsp_valid[2]),
    .lk2_rsp_ready(lk_rsp_ready[2]),
    .lk2_rsp_data(lk_rsp_data[2]),
    .lk3_req_valid(lk_req_valid[3]),
    .lk3_req_ready(lk_req_ready[3]),
    .lk3_req_data(lk_req_data[3]),
    .lk3_rsp_valid(lk_rsp_valid[3]),
    .lk3_rsp_ready(lk_rsp_ready[3]),
    .lk3_rsp_data(lk_rsp_data[3]),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_data(miss_data),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .inv_valid(inv_valid),
    .inv_ready(inv_ready),
    .inv_data(inv_data),
    .inv_done(inv_done),
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_clk(test_clk),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .mbist_mode(1'b0),
    .scan_in(18'h0),
    .scan_out(scan_out)
  );

  // CHECKS
  int errors = 0;
  int core_reset_edge = -1;
  int reg_reset_edge = -1;
  bit core_checked = 1'b0;
  bit reg_checked = 1'b0;
  logic edge_rst_n = 1'b0;
  logic edge_reg_rst_n = 1'b0;
  longint cycle = 0;

  always @(posedge clk) begin
    edge_rst_n = rst_n;
  end

  always @(posedge reg_clk) begin
    edge_reg_rst_n = reg_rst_n;
  end

  // Outputs change only at rising edges, so the falling edge sees them settled.
  always @(negedge clk) begin
    cycle++;
    core_reset_edge = edge_rst_n ? -1 : core_reset_edge + 1;
    if (!edge_rst_n && core_reset_edge >= 2) begin
      core_checked = 1'b1;
    end
    if (core_checked) begin
      if ($isunknown({lk_req_ready, lk_rsp_valid, miss_valid, fill_ready, inv_ready, inv_done})) begin
        report($sformatf("unknown control output: req_ready %b rsp_valid %b miss_valid %b fill_ready %b inv_ready %b inv_done %b",
                         lk_req_ready, lk_rsp_valid, miss_valid, fill_ready, inv_ready, inv_done));
      end
      for (int p = 0; p < 4; p++) begin
        if (lk_rsp_valid[p] === 1'b1 && $isunknown(lk_rsp_data[p])) begin
          report($sformatf("port %0d response data %h while valid", p, lk_rsp_data[p]));
        end
      end
      if (miss_valid === 1'b1 && $isunknown(miss_data)) begin
        report($sformatf("miss data %h while valid", miss_data));
      end
    end
  end

  always @(negedge reg_clk) begin
    reg_reset_edge = edge_reg_rst_n ? -1 : reg_reset_edge + 1;
    if (!edge_reg_rst_n && reg_reset_edge >= 2) begin
      reg_checked = 1'b1;
    end
    if (reg_checked && $isunknown(reg_ack)) begin
      report("reg_ack is unknown");
    end
  end

  function automatic void report(string message);
    errors++;
    if (errors <= 10) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  // STIMULUS
  // A handshake is settled at the falling edge after its rising edge, with the ready sampled half a
  // cycle before that edge.
  logic [3:0] ready_before = '0;
  logic fill_ready_before = 1'b0;
  logic miss_valid_before = 1'b0;
  logic [63:0] miss_data_before = '0;
  logic [63:0] misses [$];
  logic [71:0] requests [4][$];

  always @(negedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (lk_req_valid[p] && ready_before[p] === 1'b1) begin
        lk_req_valid[p] = 1'b0;
      end
      if (!lk_req_valid[p] && requests[p].size() != 0) begin
        lk_req_data[p] = requests[p].pop_front();
        lk_req_valid[p] = 1'b1;
      end
    end
    if (miss_valid_before === 1'b1 && miss_ready && edge_rst_n) begin
      misses.push_back(miss_data_before);
    end
    if (fill_valid && fill_ready_before === 1'b1) begin
      fill_valid = 1'b0;
    end
    if (!edge_rst_n) begin
      misses.delete();
      fill_valid = 1'b0;
    end else if (!fill_valid && misses.size() != 0) begin
      logic [63:0] miss;
      miss = misses.pop_front();
      fill_data = {2'b00, 1'b0, 2'b01, 36'h0_0ABC_D000 | 36'(miss[20:16]), 2'b00, miss[52:0]};
      fill_valid = 1'b1;
    end
    ready_before = lk_req_ready;
    fill_ready_before = fill_ready;
    miss_valid_before = miss_valid;
    miss_data_before = miss_data;
  end

  task automatic wait_ready();
    int limit;
    limit = 0;
    while (lk_req_ready !== 4'hF) begin
      @(negedge clk);
      limit++;
      if (limit > 2000) begin
        report("readies never rose after reset");
        return;
      end
    end
  endtask

  // A lookup on each port, then the same lookups again once their fills are in.
  task automatic lookups(logic [7:0] ctx);
    for (int round = 0; round < 2; round++) begin
      @(negedge clk);
      for (int p = 0; p < 4; p++) begin
        requests[p].push_back({15'(p + 4 * round), ctx, 37'h12_3456_0000 + 37'(p * 8192), 12'h0});
      end
      repeat (200) @(negedge clk);
    end
  endtask

  task automatic register_read(logic [7:0] address);
    @(negedge reg_clk);
    reg_addr = address;
    reg_write = 1'b0;
    reg_req = 1'b1;
    for (int edges = 0; reg_ack !== 1'b1; edges++) begin
      @(negedge reg_clk);
      if (edges > 50) begin
        report($sformatf("no reg_ack for register %h", address));
        break;
      end
    end
    if ($isunknown(reg_rdata)) begin
      report($sformatf("register %h reads %h", address, reg_rdata));
    end
    reg_req = 1'b0;
    for (int edges = 0; reg_ack !== 1'b0; edges++) begin
      @(negedge reg_clk);
      if (edges > 50) begin
        report("reg_ack stays high");
        break;
      end
    end
  endtask

  initial begin
    #50us;
    report("the run did not end");
    $display("BENCH FAIL: %0d unknown outputs", errors);
    $finish;
  end

  initial begin
    if ($test$plusargs("skip_reset")) begin
      rst_n = 1'b1;
      reg_rst_n = 1'b1;
      core_checked = 1'b1;
      reg_checked = 1'b1;
    end
    repeat (5) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_ready();
    lookups(8'h31);
    register_read(8'h00);
    register_read(8'h08);
    @(negedge clk);
    inv_data = {17'h0, 37'h0, 8'h31, 2'd1};
    inv_valid = 1'b1;
    for (int edges = 0; inv_ready !== 1'b1; edges++) begin
      @(negedge clk);
      if (edges > 2000) begin
        report("inv_ready never rose");
        break;
      end
    end
    @(negedge clk);
    inv_valid = 1'b0;
    repeat (800) @(negedge clk);

    // a core reset of minimum length in the middle of traffic
    lookups(8'h32);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    wait_ready();
    lookups(8'h33);
    register_read(8'h14);
    if (!core_checked || !reg_checked) begin
      report("the checks never started");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d unknown outputs", errors);
    end
    $finish;
  end

endmodule
