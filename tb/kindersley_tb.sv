// Self-checking top-level testbench of the translation lookaside buffer.
`timescale 1ns / 1ps

module kindersley_tb;
  import tlb_pkg::*;

  // CLOCKS
  real period_ns;
  real clk_high_ns;
  real clk_low_ns;
  logic clk = 1'b0;                          // set at declaration, so time 0 holds no clock edge
  logic reg_clk = 1'b0;
  logic test_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  // The register clock starts at an unrelated phase and drifts against the core clock.
  initial begin
    #3.217;
    forever begin
      #5.0;
      reg_clk = ~reg_clk;
    end
  end

  initial begin
    #1.3;
    forever begin
      #5.0;
      test_clk = ~test_clk;
    end
  end

  // PINS
  logic [3:0] lk_req_valid;
  logic [3:0] lk_req_ready;
  logic [71:0] lk_req_data [4];
  logic [3:0] lk_rsp_valid;
  logic [3:0] lk_rsp_ready;
  logic [55:0] lk_rsp_data [4];
  logic miss_valid;
  logic miss_ready;
  logic [63:0] miss_data;
  logic fill_valid;
  logic fill_ready;
  logic [95:0] fill_data;
  logic inv_valid;
  logic inv_ready;
  logic [63:0] inv_data;
  logic inv_done;
  logic rst_n;
  logic reg_rst_n;
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic test_mode;
  logic scan_en;
  logic mbist_mode;
  logic [17:0] scan_in;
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
    .test_mode(test_mode),
    .scan_en(scan_en),
    .mbist_mode(mbist_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  `include "bench_state.svh"
  `include "page_table.svh"
  `include "l2_agents.svh"
  `include "register_master.svh"
  `include "script_player.svh"
  `include "runs.svh"

endmodule
