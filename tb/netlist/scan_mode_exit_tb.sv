// Leaving scan shift with a register write loaded into the register crossing, on the top netlist.
`timescale 1ns/1ps

module scan_mode_exit_tb;

  localparam int CHAINS = 18;
  localparam int MAX_CYCLES = 1 << 13;
  localparam int INIT_MIN = 576;
  localparam int INIT_MAX = 600;
  localparam int ACK_LOW_EDGE = 5;        // reg_ack is low from this reg_clk edge after a mode change

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_SCRATCH = 8'h04;
  localparam logic [7:0] REG_PARITY_COUNT = 8'h14;
  localparam logic [7:0] REG_ERR_INJECT = 8'h18;
  localparam logic [7:0] REG_FILL_DROP_COUNT = 8'h1C;
  localparam logic [31:0] ID_VALUE = 32'h4B54_4C42;

  // CLOCKS
  realtime core_half = 0.4545;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic test_clk = 1'b0;
  logic test_clk_running = 1'b0;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_half = period_ns / 2.0;
    end
    forever #(core_half) clk = ~clk;
  end

  initial begin
    #1.3;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // A cleared run flag stops test_clk low after the current cycle.
  initial begin
    forever begin
      wait (test_clk_running);
      #5.0 test_clk = 1'b1;
      #5.0 test_clk = 1'b0;
    end
  end

  // DESIGN
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [3:0] lk_req_ready;

  kindersley_tlb dut (
    .lk0_req_valid (1'b0),
    .lk0_req_ready (lk_req_ready[0]),
    .lk0_req_data  (72'd0),
    .lk0_rsp_ready (1'b1),
    .lk1_req_valid (1'b0),
    .lk1_req_ready (lk_req_ready[1]),
    .lk1_req_data  (72'd0),
    .lk1_rsp_ready (1'b1),
    .lk2_req_valid (1'b0),
    .lk2_req_ready (lk_req_ready[2]),
    .lk2_req_data  (72'd0),
    .lk2_rsp_ready (1'b1),
    .lk3_req_valid (1'b0),
    .lk3_req_ready (lk_req_ready[3]),
    .lk3_req_data  (72'd0),
    .lk3_rsp_ready (1'b1),
    .miss_ready    (1'b1),
    .fill_valid    (1'b0),
    .fill_data     (96'd0),
    .inv_valid     (1'b0),
    .inv_data      (64'd0),
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .test_clk      (test_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .mbist_mode    (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Flop probes and the pattern's constants, written for this netlist by the pattern script.
  `include "probes.svh"

  // REPORT
  int report;
  int failures;

  function automatic void line(string text);
    $display("%s", text);
    if (report != 0) begin
      $fdisplay(report, "%s", text);
    end
  endfunction

  function automatic void fail(string text);
    failures++;
    line($sformatf("FAIL %s", text));
  endfunction

  // Lists the probed flops whose value differs from the expected one under the mask.
  function automatic int compare_probes(string moment, logic [PROBES-1:0] mask, logic [PROBES-1:0] expected);
    int wrong;
    for (int index = 0; index < PROBES; index++) begin
      if (mask[index] && probe_value[index] !== expected[index]) begin
        wrong++;
        if (wrong <= 8) begin
          fail($sformatf("%s: %s is %b, expected %b", moment, probe_name[index], probe_value[index], expected[index]));
        end
      end
    end
    return wrong;
  endfunction

  // The power-on checks confirm that each probed flop keeps its register value inverted at QN.
  function automatic void probe_summary(string moment, logic [PROBES-1:0] mask, logic [PROBES-1:0] expected);
    int wrong;
    wrong = compare_probes(moment, mask, expected);
    line($sformatf("  %s: %0d of %0d probed flops as expected", moment, $countones(mask) - wrong, $countones(mask)));
  endfunction

  // CORE CYCLES
  // Edge R is the first core edge that samples rst_n high.
  longint core_edge;
  longint release_edge;

  always @(posedge clk) core_edge++;

  // REGISTER PORT
  // Four-phase master driving at the falling edge of reg_clk. With a snapshot the command flops are
  // compared while reg_ack is high.
  bit master_started;        // the master has opened an access since the mode change

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, input bit snapshot = 1'b0);
    int edges;
    @(negedge reg_clk);
    master_started = 1'b1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    edges = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      if (++edges > 200) begin
        fail($sformatf("no reg_ack for the access to %h", address));
        break;
      end
    end
    if (snapshot) begin
      probe_summary("command during the power-on write", ACCESS_MASK, ACCESS_VALUE);
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    edges = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      if (++edges > 200) begin
        fail($sformatf("reg_ack stays high after the access to %h", address));
        break;
      end
    end
  endtask

  task automatic reg_read_check(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_access(1'b0, address, '0, value);
    line($sformatf("  %-16s reads %h, expected %h", name, value, expected));
    if (value !== expected) begin
      fail($sformatf("%s reads %h, expected %h", name, value, expected));
    end
  endtask

  task automatic reg_write_word(input logic [7:0] address, input logic [31:0] data, input bit snapshot = 1'b0);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored, snapshot);
  endtask

  // REGISTER ACKNOWLEDGE AFTER A MODE CHANGE
  // From the change on, reg_ack may rise only for an access that the master has opened, and it is low
  // from the fifth reg_clk edge until the master's first access.
  bit watching;
  int reg_edges;
  longint change_edge;
  int ack_rises;

  always @(posedge reg_clk) begin
    if (watching) begin
      reg_edges++;
    end
  end

  always @(negedge reg_clk) begin
    if (watching && !master_started && reg_edges >= ACK_LOW_EDGE && reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack is %b after reg_clk edge %0d of the exit, before any access", reg_ack, reg_edges));
    end
  end

  always @(posedge reg_ack) begin
    if (watching && reg_req !== 1'b1) begin
      ack_rises++;
      fail($sformatf("reg_ack rises with reg_req low, reg_clk edge %0d and core edge %0d after the mode change",
                     reg_edges, core_edge - change_edge));
    end
  end

  // READIES
  // A ready counts from the first edge that samples it high.
  longint ready_edge [4];

  task automatic wait_readies(string moment, bit check_window);
    for (int port = 0; port < 4; port++) begin
      ready_edge[port] = -1;
    end
    do begin
      @(negedge clk);
      for (int port = 0; port < 4; port++) begin
        if (lk_req_ready[port] === 1'b1 && ready_edge[port] < 0) begin
          ready_edge[port] = core_edge + 1 - release_edge;
        end
      end
    end while (lk_req_ready !== 4'hF && core_edge - release_edge <= INIT_MAX + 100);
    line($sformatf("%s: lk0..3_req_ready first sampled high at R + %0d, %0d, %0d, %0d", moment,
                   ready_edge[0], ready_edge[1], ready_edge[2], ready_edge[3]));
    for (int port = 0; port < 4; port++) begin
      if (ready_edge[port] < 0) begin
        fail($sformatf("%s: lk%0d_req_ready still low at R + %0d", moment, port, core_edge - release_edge));
      end else if (check_window && (ready_edge[port] < INIT_MIN || ready_edge[port] > INIT_MAX)) begin
        fail($sformatf("%s: lk%0d_req_ready rises at R + %0d, outside R + %0d to R + %0d", moment, port,
                       ready_edge[port], INIT_MIN, INIT_MAX));
      end
    end
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    rst_n = 1'b1;
    release_edge = core_edge + 1;
  endtask

  // SHIFT
  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  int cycles;

  task automatic enter_shift();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Edge k of test_clk takes word k - 1 of the pattern. The last two edges are those of the exit,
  // with rst_n low.
  task automatic shift_pattern(int pattern);
    scan_in = stimulus[pattern * cycles];
    #2.0;
    test_clk_running = 1'b1;
    for (int cycle = 1; cycle < cycles; cycle++) begin
      @(negedge test_clk);
      scan_in = stimulus[pattern * cycles + cycle];
      if (cycle == cycles - 2) begin
        rst_n = 1'b0;
      end
    end
    @(posedge test_clk);
    #1.0;
    test_clk_running = 1'b0;
    @(negedge test_clk);
  endtask

  // With reg_clk high at the switch, the clock select can give the register side one more edge.
  task automatic leave_shift(int pattern, bit reg_clk_high, int reset_cycles);
    int wrong;
    wrong = compare_probes("register crossing when test_mode falls", '1, EXIT_VALUE[pattern]);
    line($sformatf("  %0d of %0d crossing flops hold the loaded state when test_mode falls", PROBES - wrong, PROBES));
    if (reg_clk_high) begin
      @(posedge reg_clk);
    end else begin
      @(negedge reg_clk);
    end
    #1.0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    reg_edges = 0;
    change_edge = core_edge;
    master_started = 1'b0;
    watching = 1'b1;
    repeat (reset_cycles) @(negedge clk);
    release_core_reset();
  endtask

  task automatic exit_case(int pattern, int reset_cycles, bit reg_clk_high, logic [31:0] first_write);
    int rises_before;
    string level;
    level = reg_clk_high ? "high" : "low";
    line("");
    line($sformatf("exit with %0d core reset cycles, reg_clk %s at the switch, %s", reset_cycles, level,
                   PATTERN_NAME[pattern]));
    watching = 1'b0;
    enter_shift();
    shift_pattern(pattern);
    rises_before = ack_rises;
    leave_shift(pattern, reg_clk_high, reset_cycles);
    wait_readies("  after the exit", 1'b1);
    if (ack_rises == rises_before) begin
      line($sformatf("  reg_ack stayed low with reg_req low through %0d reg_clk edges", reg_edges));
    end
    reg_read_check(REG_SCRATCH, 32'h0, "SCRATCH");
    reg_read_check(REG_ERR_INJECT, 32'h0, "ERR_INJECT");
    reg_read_check(REG_PARITY_COUNT, 32'h0, "PARITY_COUNT");
    reg_read_check(REG_FILL_DROP_COUNT, 32'h0, "FILL_DROP_COUNT");
    reg_read_check(REG_ID, ID_VALUE, "ID");
    reg_write_word(REG_SCRATCH, first_write);
    reg_read_check(REG_SCRATCH, first_write, "SCRATCH written");
  endtask

  // RUN
  initial begin
    string stimulus_file;
    string report_file;
    string netlists;
    logic [31:0] value;

    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("cycles=%d", cycles)
        || !$value$plusargs("report=%s", report_file)) begin
      $fatal(1, "mode exit bench needs +stimulus=FILE +cycles=N +report=FILE");
    end
    if (PATTERNS * cycles > MAX_CYCLES || cycles < 3) begin
      $fatal(1, "%0d patterns of %0d cycles do not fit the bench's %0d", PATTERNS, cycles, MAX_CYCLES);
    end
    $readmemh(stimulus_file, stimulus, 0, PATTERNS * cycles - 1);
    report = $fopen(report_file, "w");
    if (report == 0) begin
      $fatal(1, "cannot write %s", report_file);
    end
    if (!$value$plusargs("netlists=%s", netlists)) begin
      netlists = "not named";
    end
    line($sformatf("scan mode exit on %s", netlists));
    line($sformatf("%0d patterns of %0d test_clk cycles, %0d crossing flops probed, left write %h to SCRATCH",
                   PATTERNS, cycles, PROBES, LEFT_DATA));

    // power-on in func
    repeat (88) @(negedge clk);
    reg_rst_n = 1'b1;
    repeat (8) @(negedge clk);
    release_core_reset();
    wait_readies("power-on", 1'b0);
    probe_summary("crossing at idle after power-on", IDLE_MASK, IDLE_VALUE);
    reg_write_word(REG_SCRATCH, ACCESS_DATA, 1'b1);
    reg_read_check(REG_SCRATCH, ACCESS_DATA, "SCRATCH at power-on");

    exit_case(0, 16, 1'b1, 32'h1E1E_0001);
    exit_case(0, 26, 1'b0, 32'h1E1E_0002);
    exit_case(1, 16, 1'b0, 32'h1E1E_0003);

    line("");
    line($sformatf("SCAN MODE EXIT %s: %0d failures, %0d rises of reg_ack with reg_req low, %0.1f us simulated",
                   failures == 0 ? "PASS" : "FAIL", failures, ack_rises, $realtime / 1000.0));
    $fclose(report);
    $finish;
  end

  // A run that hangs ends here and fails.
  initial begin
    #(150us);
    fail("the run did not end within 150 us");
    line("SCAN MODE EXIT FAIL: time-out");
    $fclose(report);
    $finish;
  end

endmodule
