// Scan shift of every chain of a netlist at 100 MHz on the test clock.
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 18;
`else
  localparam int CHAINS = 2;
`endif
  localparam int MAX_CYCLES = 1 << 17;
  localparam realtime HALF_PERIOD = 5.0;

  logic test_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [MAX_CYCLES];

  always #(HALF_PERIOD) test_clk = ~test_clk;

  // DESIGN
  // Shift mode: test_mode and scan_en high, resets inactive, every other input held low.
`ifdef SCAN_TOP
  kindersley_tlb dut (
    .lk0_req_valid (1'b0),
    .lk0_req_data  (72'd0),
    .lk0_rsp_ready (1'b0),
    .lk1_req_valid (1'b0),
    .lk1_req_data  (72'd0),
    .lk1_rsp_ready (1'b0),
    .lk2_req_valid (1'b0),
    .lk2_req_data  (72'd0),
    .lk2_rsp_ready (1'b0),
    .lk3_req_valid (1'b0),
    .lk3_req_data  (72'd0),
    .lk3_rsp_ready (1'b0),
    .miss_ready    (1'b0),
    .fill_valid    (1'b0),
    .fill_data     (96'd0),
    .inv_valid     (1'b0),
    .inv_data      (64'd0),
    .clk           (1'b0),
    .rst_n         (1'b1),
    .reg_clk       (1'b0),
    .reg_rst_n     (1'b1),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (8'd0),
    .reg_wdata     (32'd0),
    .test_clk      (test_clk),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .mbist_mode    (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  tlb_slice dut (
    .clk         (test_clk),
    .rst_n       (1'b1),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .mbist_mode  (1'b0),
    .lane_valid  (4'd0),
    .lane_data   (240'd0),
    .rsp_ready   (1'b0),
    .miss_ready  (1'b0),
    .fill_valid  (1'b0),
    .fill_data   (91'd0),
    .inv_valid   (1'b0),
    .inv_data    (47'd0),
    .err_inject  (2'd0),
    .bist_start  (1'b0)
  );
`endif

  // SHIFT
  // At each falling edge the chain outputs are recorded, then the next input bits are driven, so
  // record k holds what the chains show after k rising edges.
  initial begin
    string stimulus_file;
    string record_file;
    int cycles;
    int record;

    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("record=%s", record_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan shift needs +stimulus=FILE +record=FILE +cycles=N");
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan shift of %0d cycles exceeds the bench's %0d", cycles, MAX_CYCLES);
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    record = $fopen(record_file, "w");
    if (record == 0) begin
      $fatal(1, "cannot write %s", record_file);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge test_clk);
      $fwrite(record, "%h\n", scan_out);
      scan_in = stimulus[cycle];
    end

    $fclose(record);
    $display("SCAN SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
