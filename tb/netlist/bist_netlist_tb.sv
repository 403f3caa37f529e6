// Memory BIST on the top netlist, started over the register port.
`timescale 1ns/1ps

module bist_netlist_tb;

  localparam int SLICES = 8;
  localparam int MACROS = 5;
  localparam int ROW_SLICES = 4;
  localparam int BIST_CYCLES = 12000;    // the whole run ends within this many core cycles of the start

  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_BIST_CTRL = 8'h0C;
  localparam logic [7:0] REG_BIST_STATUS = 8'h10;

  // CLOCKS
  realtime core_half = 0.4545;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_half = period_ns / 2.0;
    end
    forever #(core_half) clk = ~clk;
  end

  // The register clock runs at 100 MHz with an offset, as it is asynchronous to the core clock.
  initial begin
    #1.3;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // DESIGN
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic mbist_mode = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic lk_req_ready [4];
  logic fill_ready;
  logic inv_ready;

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
    .fill_ready    (fill_ready),
    .fill_data     (96'd0),
    .inv_valid     (1'b0),
    .inv_ready     (inv_ready),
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
    .test_clk      (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .mbist_mode    (mbist_mode),
    .scan_in       (18'd0),
    .scan_out      ()
  );

  // REPORT
  int report;
  int failures;
  longint cycle;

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

  // REGISTER PORT
  // Four-phase master, driving at the falling edge of reg_clk.
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int edges;
    @(negedge reg_clk);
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

  task automatic reg_read(input logic [7:0] address, output logic [31:0] read_data);
    reg_access(1'b0, address, '0, read_data);
  endtask

  task automatic reg_write_word(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  // MACRO COUNTS
  // Every core cycle the probes' flags are collected and cleared. From the release of the reset the
  // total is held to the sustained workload's largest count; during BIST each slice may enable two
  // banks of one pair or the spill array, pairs and spill in that order, and four slices at a time.
  int most_macros = -1;
  bit counting;
  bit bist_window;
  int most_total;
  int most_slices;
  int most_per_slice;
  longint first_active [SLICES];
  longint last_active [SLICES];
  int phase [SLICES];
  longint enabled_cycles [SLICES][MACROS];
  int total_reports;
  int slice_reports;
  int mixed_reports;
  int order_reports;
  int row_reports;

  initial begin
    for (int slice = 0; slice < SLICES; slice++) begin
      first_active[slice] = -1;
      last_active[slice] = -1;
      phase[slice] = 0;
    end
  end

  always @(negedge clk) begin
    int total;
    int slices;
    cycle++;
    total = 0;
    slices = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      logic [MACROS-1:0] mask;
      int count;
      int slice_phase;
      for (int macro = 0; macro < MACROS; macro++) begin
        mask[macro] = sram_tally::enabled[slice][macro];
        sram_tally::enabled[slice][macro] = 1'b0;
        if (counting && mask[macro]) begin
          enabled_cycles[slice][macro]++;
        end
      end
      count = $countones(mask);
      total += count;
      slices += int'(count > 0);
      if (counting && bist_window && count > 0) begin
        if (first_active[slice] < 0) begin
          first_active[slice] = cycle;
        end
        last_active[slice] = cycle;
        most_per_slice = count > most_per_slice ? count : most_per_slice;
        slice_phase = (mask & 5'b11100) == '0 ? 0 : (mask & 5'b10011) == '0 ? 1 : (mask == 5'b10000) ? 2 : -1;
        if (slice_phase < 0) begin
          mixed_reports++;
          if (mixed_reports <= 5) begin
            fail($sformatf("cycle %0d: slice %0d enables macros %b, not one bank pair or the spill array alone",
                           cycle, slice, mask));
          end
        end
        if (slice_phase >= 0 && slice_phase < phase[slice]) begin
          order_reports++;
          if (order_reports <= 5) begin
            fail($sformatf("cycle %0d: slice %0d goes back from part %0d to part %0d", cycle, slice, phase[slice], slice_phase));
          end
        end
        phase[slice] = slice_phase > phase[slice] ? slice_phase : phase[slice];
        if (count > 2) begin
          slice_reports++;
          if (slice_reports <= 5) begin
            fail($sformatf("cycle %0d: slice %0d enables %0d macros, more than two", cycle, slice, count));
          end
        end
      end
    end
    if (counting) begin
      most_total = total > most_total ? total : most_total;
      if (total > most_macros) begin
        total_reports++;
        if (total_reports <= 5) begin
          fail($sformatf("cycle %0d: %0d macros enabled, more than the sustained workload's %0d", cycle, total, most_macros));
        end
      end
    end
    if (counting && bist_window) begin
      most_slices = slices > most_slices ? slices : most_slices;
      if (slices > ROW_SLICES) begin
        row_reports++;
        if (row_reports <= 5) begin
          fail($sformatf("cycle %0d: %0d slices enable macros at once, more than %0d", cycle, slices, ROW_SLICES));
        end
      end
    end
  end

  // FAULT AND BAD START
  // A stuck-at-0 read bit in bank 2 of one slice must fail that slice alone. An early start of
  // slice 4, with the south row, is a bad input that the order and count checks must reject.
  int fault_slice = -1;
  int early_slice = -1;

  task automatic inject_fault(int slice);
    case (slice)
      0: force dut.u_slice0.\g_bank[2].u_bank.u_macro .rd_out[17] = 1'b0;
      1: force dut.u_slice1.\g_bank[2].u_bank.u_macro .rd_out[17] = 1'b0;
      2: force dut.u_slice2.\g_bank[2].u_bank.u_macro .rd_out[17] = 1'b0;
      3: force dut.u_slice3.\g_bank[2].u_bank.u_macro .rd_out[17] = 1'b0;
      4: force dut.u_slice4.\g_bank[2].u_bank.u_macro .rd_out[17] = 1'b0;
      5: force dut.u_slice5.\g_bank[2].u_bank.u_macro .rd_out[17] = 1'b0;
      6: force dut.u_slice6.\g_bank[2].u_bank.u_macro .rd_out[17] = 1'b0;
      7: force dut.u_slice7.\g_bank[2].u_bank.u_macro .rd_out[17] = 1'b0;
      default: fail($sformatf("no slice %0d to hold a fault", slice));
    endcase
  endtask

  task automatic start_early(int slice);
    if (slice != 4) begin
      fail($sformatf("an early start is given to slice 4 only, not %0d", slice));
      return;
    end
    @(negedge clk);
    force dut.u_slice4.bist_start = 1'b1;
    @(negedge clk);
    release dut.u_slice4.bist_start;
  endtask

  // RUN
  initial begin
    string report_file;
    string netlists;
    logic [31:0] status;
    logic [31:0] control;
    logic [7:0] expect_fail;
    longint start;
    longint finish;
    longint south_last;
    longint north_first;

    if (!$value$plusargs("report=%s", report_file) || !$value$plusargs("most_macros=%d", most_macros)) begin
      $fatal(1, "BIST bench needs +report=FILE +most_macros=N");
    end
    report = $fopen(report_file, "w");
    if (!$value$plusargs("netlists=%s", netlists)) begin
      netlists = "not named";
    end
    void'($value$plusargs("fault_slice=%d", fault_slice));
    void'($value$plusargs("early_slice=%d", early_slice));
    expect_fail = fault_slice >= 0 ? 8'(1 << fault_slice) : 8'h00;
    line($sformatf("memory BIST on the top netlist, core clock %0.3f ns%s%s", 2.0 * core_half,
                   fault_slice >= 0 ? $sformatf(", read bit 17 of bank 2 of slice %0d stuck at 0", fault_slice) : "",
                   early_slice >= 0 ? $sformatf(", slice %0d started early", early_slice) : ""));
    line($sformatf("netlists %s", netlists));
    if (fault_slice >= 0) begin
      inject_fault(fault_slice);
    end

    // BIST mode is set while both resets are held.
    repeat (8) @(negedge clk);
    mbist_mode = 1'b1;
    repeat (60) @(negedge clk);
    reg_rst_n = 1'b1;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    counting = 1'b1;

    start = cycle;
    do begin
      reg_read(REG_STATUS, status);
      if (cycle - start > 2000) begin
        fail("STATUS init_done never read 1");
        break;
      end
    end while (status[0] !== 1'b1);
    line($sformatf("array clear done, STATUS read %h %0d cycles after the release", status, cycle - start));

    bist_window = 1'b1;
    start = cycle;
    fork
      reg_write_word(REG_BIST_CTRL, 32'h1);
      if (early_slice >= 0) begin
        start_early(early_slice);
      end
    join
    do begin
      reg_read(REG_BIST_STATUS, status);
      if (status[7:4] != 4'h0 && status[3:0] != 4'hF) begin
        fail($sformatf("BIST_STATUS %h: a north slice finished before the south row", status));
      end
      reg_read(REG_BIST_CTRL, control);
      if (cycle - start > BIST_CYCLES + 500) begin
        fail($sformatf("BIST_CTRL still reads 1 %0d core cycles after the start", cycle - start));
        break;
      end
    end while (control[0] !== 1'b0);
    finish = cycle;
    repeat (4) @(negedge clk);
    bist_window = 1'b0;
    reg_read(REG_BIST_STATUS, status);

    // RESULTS
    line($sformatf("BIST ran %0d core cycles from the start write until BIST_CTRL read 0", finish - start));
    line($sformatf("BIST_STATUS %h: done %b, fail %b (expected done 11111111, fail %b)", status, status[7:0], status[15:8],
                   expect_fail));
    if (status[7:0] !== 8'hFF) begin
      fail($sformatf("slices %b did not report done", ~status[7:0]));
    end
    if (status[15:8] !== expect_fail) begin
      fail($sformatf("fail bits %b, expected %b", status[15:8], expect_fail));
    end
    if (finish - start > BIST_CYCLES) begin
      fail($sformatf("BIST took %0d core cycles, more than %0d", finish - start, BIST_CYCLES));
    end

    line("");
    line("slice  first  last   cycles enabled: bank0  bank1  bank2  bank3  spill");
    for (int slice = 0; slice < SLICES; slice++) begin
      line($sformatf("%5d %6d %6d %21d %6d %6d %6d %6d", slice,
                     first_active[slice] < 0 ? -1 : first_active[slice] - start,
                     last_active[slice] < 0 ? -1 : last_active[slice] - start,
                     enabled_cycles[slice][0], enabled_cycles[slice][1], enabled_cycles[slice][2],
                     enabled_cycles[slice][3], enabled_cycles[slice][4]));
    end
    line("(first and last: core cycles after the start write with a macro enabled; counts include the array clear)");

    south_last = -1;
    north_first = -1;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (first_active[slice] < 0) begin
        fail($sformatf("slice %0d enabled no macro during BIST", slice));
      end else if (slice < ROW_SLICES) begin
        south_last = last_active[slice] > south_last ? last_active[slice] : south_last;
      end else if (north_first < 0 || first_active[slice] < north_first) begin
        north_first = first_active[slice];
      end
    end
    if (north_first >= 0 && north_first <= south_last) begin
      fail($sformatf("the north row enables macros %0d cycles after the start, before the south row ends at %0d",
                     north_first - start, south_last - start));
    end

    line("");
    line($sformatf("most macros enabled in one cycle after the reset: %0d (sustained workload: %0d)", most_total, most_macros));
    line($sformatf("during BIST: at most %0d macros in one slice and %0d slices at once", most_per_slice, most_slices));
    line($sformatf("BIST NETLIST %s", failures == 0 ? "PASS" : "FAIL"));
    $fclose(report);
    $finish;
  end

  // A run that hangs ends here and fails.
  initial begin
    #(200us);
    fail("the run did not end within 200 us");
    line("BIST NETLIST FAIL");
    $fclose(report);
    $finish;
  end

endmodule
