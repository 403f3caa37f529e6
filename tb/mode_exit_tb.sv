// Shift exit through a core reset alone, with a scan pattern's register access left in the crossing.
`timescale 1ns / 1ps

module mode_exit_tb;

  localparam logic [7:0] REG_SCRATCH = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_ERR_INJECT = 8'h18;

  // Placement of the mode change against reg_clk
  localparam int AFTER_FALL = 0;     // reg_clk low, next rising edge half a period away
  localparam int AFTER_RISE = 1;     // reg_clk high, so the clock select gives the register side an edge
  localparam int BEFORE_RISE = 2;    // reg_clk low, rising edge about a nanosecond away

  // CLOCKS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic test_clk = 1'b0;
  real reg_half_ns = 5.0;
  bit test_clk_running = 1'b0;

  initial begin
    forever begin
      #0.455;
      clk = 1'b1;
      #0.454;
      clk = 1'b0;
    end
  end

  // A new half period takes effect from the next reg_clk edge.
  initial begin
    #3.217;
    forever begin
      #(reg_half_ns);
      reg_clk = ~reg_clk;
    end
  end

  // A stopped test clock finishes its high phase and then stays low.
  initial begin
    #1.3;
    forever begin
      #5.0;
      if (test_clk || test_clk_running) begin
        test_clk = ~test_clk;
      end
    end
  end

  // PINS
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  lk_req_ready;
  logic [3:0]  lk_rsp_valid;
  logic [55:0] lk_rsp_data [4];
  logic        miss_valid;
  logic [63:0] miss_data;
  logic        fill_ready;
  logic        inv_ready;
  logic        inv_done;
  logic [17:0] scan_out;

  kindersley_tlb dut (
    .lk0_req_valid (1'b0),
    .lk0_req_ready (lk_req_ready[0]),
    .lk0_req_data  (72'h0),
    .lk0_rsp_valid (lk_rsp_valid[0]),
    .lk0_rsp_ready (1'b1),
    .lk0_rsp_data  (lk_rsp_data[0]),
    .lk1_req_valid (1'b0),
    .lk1_req_ready (lk_req_ready[1]),
    .lk1_req_data  (72'h0),
    .lk1_rsp_valid (lk_rsp_valid[1]),
    .lk1_rsp_ready (1'b1),
    .lk1_rsp_data  (lk_rsp_data[1]),
    .lk2_req_valid (1'b0),
    .lk2_req_ready (lk_req_ready[2]),
    .lk2_req_data  (72'h0),
    .lk2_rsp_valid (lk_rsp_valid[2]),
    .lk2_rsp_ready (1'b1),
    .lk2_rsp_data  (lk_rsp_data[2]),
    .lk3_req_valid (1'b0),
    .lk3_req_ready (lk_req_ready[3]),
    .lk3_req_data  (72'h0),
    .lk3_rsp_valid (lk_rsp_valid[3]),
    .lk3_rsp_ready (1'b1),
    .lk3_rsp_data  (lk_rsp_data[3]),
    .miss_valid    (miss_valid),
    .miss_ready    (1'b1),
    .miss_data     (miss_data),
    .fill_valid    (1'b0),
    .fill_ready    (fill_ready),
    .fill_data     (96'h0),
    .inv_valid     (1'b0),
    .inv_ready     (inv_ready),
    .inv_data      (64'h0),
    .inv_done      (inv_done),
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
    .scan_in       (18'h0),
    .scan_out      (scan_out)
  );

  // ERRORS
  int        case_number = 0;
  int        errors = 0;
  bit [15:0] case_failed = '0;

  function automatic void error(string text);
    $display("error case %0d: %s", case_number, text);
    case_failed[case_number] = 1'b1;
    errors++;
  endfunction

  // MONITORS
  // Edges are counted from the mode change: reg_edges is the number of reg_clk pin edges since, and
  // core_edge the index of the last clk edge in the numbering of the core reset table.
  bit watching = 1'b0;
  bit master_active = 1'b0;
  int reg_edges = 0;
  int core_edge = -1;
  int release_edge = -1;
  int performs = 0;

  always @(posedge reg_clk) begin
    if (watching) begin
      reg_edges++;
    end
  end

  always @(posedge reg_ack) begin
    if (watching && reg_req !== 1'b1) begin
      error($sformatf("reg_ack rose with reg_req low, %0d reg_clk edges after the mode change", reg_edges));
    end
  end

  always @(negedge reg_clk) begin
    if (watching && !master_active && reg_edges >= 5 && reg_ack !== 1'b0) begin
      error($sformatf("reg_ack is %b after reg_clk edge %0d of the mode change with no access made", reg_ack, reg_edges));
    end
  end

  // The access strobe is sampled before the edge that performs it.
  always @(posedge clk) begin
    if (dut.access === 1'b1) begin
      performs++;
    end
    if (watching) begin
      core_edge++;
      if (!master_active && dut.access !== 1'b0) begin
        if (core_edge >= 3) begin
          error($sformatf("a register access (index %0d, write %b, data 0x%08h) was performed on core edge %0d (R + %0d) with none made by the master",
                          dut.access_index, dut.access_write, dut.access_wdata, core_edge, core_edge - release_edge));
        end else begin
          $display("note case %0d: the left access was performed on core edge %0d, before the reset reached the register file",
                   case_number, core_edge);
        end
      end
    end
  end

  // REGISTER MASTER
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] value, output bit done);
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    master_active = 1'b1;
    performs = 0;
    done = 1'b0;
    for (int edge_count = 0; edge_count < 40 && !done; edge_count++) begin
      @(negedge reg_clk);
      done = reg_ack === 1'b1;
    end
    value = reg_rdata;
    if (!done) begin
      error($sformatf("no reg_ack within 40 reg_clk cycles for the access to 0x%02h", address));
    end else if (performs != 1) begin
      error($sformatf("the access to 0x%02h was performed %0d times before reg_ack", address, performs));
    end
    reg_req = 1'b0;
    for (int edge_count = 0; edge_count < 40 && reg_ack !== 1'b0; edge_count++) begin
      @(negedge reg_clk);
    end
    if (reg_ack !== 1'b0) begin
      error($sformatf("reg_ack stays %b after the access to 0x%02h", reg_ack, address));
      done = 1'b0;
    end
  endtask

  task automatic reg_read_check(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    bit done;
    reg_access(1'b0, address, 32'h0, value, done);
    if (done && value !== expected) begin
      error($sformatf("%s: 0x%02h reads 0x%08h, expected 0x%08h", what, address, value, expected));
    end
  endtask

  task automatic reg_write_data(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] value;
    bit done;
    reg_access(1'b1, address, data, value, done);
  endtask

  task automatic wait_init_done();
    logic [31:0] value;
    bit done;
    for (int poll = 0; poll < 100; poll++) begin
      reg_access(1'b0, REG_STATUS, 32'h0, value, done);
      if (!done || value[0] === 1'b1) begin
        break;
      end
    end
    if (value[0] !== 1'b1) begin
      error($sformatf("STATUS init_done is not 1 (STATUS 0x%08h)", value));
    end
  endtask

  // PATTERN DEPOSIT
  // Writes the state that a scan pattern can leave in the register crossing and in the reset stages:
  // an access handed to the core side with no hold in place. It is not yet performed, or performed
  // with its acknowledge in the synchronizer, or acknowledged at the pin.
  localparam int OPEN = 0;
  localparam int PERFORMED = 1;
  localparam int ACKNOWLEDGED = 2;

  task automatic deposit_pattern(input bit core_stages, input int ack_state, input logic [7:0] address,
                                 input logic [31:0] data);
    dut.u_reg_port_sync.req_q = 1'b1;
    dut.u_reg_port_sync.xfer_req_q = 1'b1;
    dut.u_reg_port_sync.ack_q = ack_state == ACKNOWLEDGED;
    dut.u_reg_port_sync.write_q = 1'b1;
    dut.u_reg_port_sync.index_q = address[7:2];
    dut.u_reg_port_sync.wdata_q = data;
    dut.u_reg_port_sync.rdata_q = 32'hFFFF_FFFF;
    dut.u_reg_port_sync.u_ack_sync.stage1 = ack_state != OPEN;
    dut.u_reg_port_sync.u_ack_sync.stage2 = ack_state != OPEN;
    dut.u_reg_port_sync.u_hold_sync.stage1 = 1'b0;
    dut.u_reg_port_sync.u_hold_sync.stage2 = 1'b0;
    dut.u_reg_port_sync.tick_q = 1'b0;

    dut.u_reg_port_sync.u_req_sync.stage1 = 1'b1;
    dut.u_reg_port_sync.u_req_sync.stage2 = 1'b1;
    dut.u_reg_port_sync.xfer_ack_q = ack_state != OPEN;
    dut.u_reg_port_sync.hold_q = 1'b0;
    dut.u_reg_port_sync.u_tick_sync.stage1 = 1'b0;
    dut.u_reg_port_sync.u_tick_sync.stage2 = 1'b0;
    dut.u_reg_port_sync.tick_seen_q = 1'b0;
    dut.u_reg_port_sync.core_rdata_q = 32'h5A5A_5A5A;

    dut.u_reset_control.u_reg_sync.stage1 = 1'b1;
    dut.u_reset_control.u_reg_sync.stage2 = 1'b1;
    dut.u_reset_control.u_reg_core_sync.stage1 = 1'b1;
    dut.u_reset_control.u_reg_core_sync.stage2 = 1'b1;
    dut.u_reset_control.u_core_sync.stage1 = core_stages;
    dut.u_reset_control.u_core_sync.stage2 = core_stages;
    dut.u_reset_control.core_rst_n_q = core_stages;
    dut.u_reset_control.slice_rst_n_q = {8{core_stages}};
  endtask

  // CASE
  // core_stages 1 leaves the core out of reset at the change, so the reset reaches the register file
  // only on edge 2. With 0 the core is held in reset from the change, and only the core side's hold
  // stops the left access once the core leaves reset before the first reg_clk edge.
  task automatic run_case(input int number, input real reg_period, input int placement, input bit core_stages,
                          input int ack_state, input logic [7:0] address, input logic [31:0] data, input int reset_cycles,
                          input bit early_access);
    real change_time;

    case_number = number;

    // power-up in func
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    reg_req = 1'b0;
    reg_half_ns = reg_period / 2.0;
    repeat (20) @(posedge clk);
    repeat (5) @(posedge reg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    wait_init_done();
    reg_write_data(REG_SCRATCH, 32'h3C3C_0000 + number);
    reg_read_check(REG_SCRATCH, 32'h3C3C_0000 + number, "SCRATCH after power-up");

    // shift entry
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    test_clk_running = 1'b1;
    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge test_clk);

    // shift exit up to the change
    @(negedge test_clk);
    rst_n = 1'b0;
    repeat (2) @(posedge test_clk);
    test_clk_running = 1'b0;
    @(negedge test_clk);
    case (placement)
      AFTER_FALL: begin
        @(negedge reg_clk);
        #1.0;
      end
      AFTER_RISE: begin
        @(posedge reg_clk);
        #0.2;
      end
      default: begin
        @(posedge reg_clk);
        #(reg_period - 1.4);
      end
    endcase
    @(negedge clk);
    #0.1;

    // mode change
    // The deposit is read back before test_mode falls, so a simulator that drops it fails the case.
    deposit_pattern(core_stages, ack_state, address, data);
    #0.001;
    if (dut.u_reg_port_sync.xfer_req_q !== 1'b1 || dut.u_reg_port_sync.xfer_req_sync !== 1'b1
        || dut.access !== (core_stages && ack_state == OPEN) || reg_ack !== (ack_state == ACKNOWLEDGED)
        || dut.access_write !== 1'b1 || dut.access_index !== address[7:2]
        || dut.access_wdata !== data || dut.reg_side_rst_n !== 1'b1 || dut.core_reg_rst_n !== 1'b1) begin
      error($sformatf("the deposit does not hold: access %b, write %b, index %0d, data 0x%08h, reg_ack %b",
                      dut.access, dut.access_write, dut.access_index, dut.access_wdata, reg_ack));
    end
    test_mode = 1'b0;
    scan_en = 1'b0;
    change_time = $realtime;
    watching = 1'b1;
    master_active = 1'b0;
    reg_edges = 0;
    core_edge = -1;
    release_edge = reset_cycles;
    $display("case %0d: reg_clk %0.1f ns, reg_clk %b at the change, core reset stages %b, left write 0x%08h to 0x%02h %0s, reset %0d cycles, first access %0s",
             number, reg_period, reg_clk, core_stages, data, address,
             ack_state == OPEN ? "open" : ack_state == PERFORMED ? "performed" : "acknowledged",
             reset_cycles, early_access ? "early" : "late");

    fork
      begin
        repeat (reset_cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        @(posedge reg_clk);
        $display("case %0d: first reg_clk edge %0.3f ns after the change, after core edge R %s %0d",
                 number, $realtime - change_time, core_edge < release_edge ? "-" : "+",
                 core_edge < release_edge ? release_edge - core_edge : core_edge - release_edge);
      end
      begin
        if (early_access) begin
          wait (reg_edges >= 1);
        end else begin
          wait (reg_edges >= 6 && rst_n === 1'b1);
        end
        reg_read_check(REG_SCRATCH, 32'h0, "first access after the exit");
        reg_read_check(REG_ERR_INJECT, 32'h0, "ERR_INJECT after the exit");
        wait_init_done();
        reg_write_data(REG_SCRATCH, 32'h1E1E_0000 + number);
        reg_read_check(REG_SCRATCH, 32'h1E1E_0000 + number, "SCRATCH after the exit");
        reg_read_check(REG_ERR_INJECT, 32'h0, "ERR_INJECT at the end");
      end
    join
    watching = 1'b0;
  endtask

  // CASES
  typedef struct {
    real         reg_period;
    int          placement;
    bit          core_stages;
    int          ack_state;
    logic [7:0]  address;
    logic [31:0] data;
    int          reset_cycles;
    bit          early_access;
  } case_t;

  localparam int CASES = 8;

  case_t cases [CASES] = '{
    '{40.0, AFTER_FALL,  1'b0, OPEN,         REG_SCRATCH,    32'hA5A5_0001, 16, 1'b0},
    '{10.0, AFTER_RISE,  1'b1, OPEN,         REG_ERR_INJECT, 32'h0000_0001, 26, 1'b1},
    '{40.0, AFTER_RISE,  1'b1, OPEN,         REG_SCRATCH,    32'hA5A5_0001, 16, 1'b0},
    '{40.0, BEFORE_RISE, 1'b0, OPEN,         REG_ERR_INJECT, 32'h0000_0001, 16, 1'b1},
    '{40.0, AFTER_FALL,  1'b0, OPEN,         REG_ERR_INJECT, 32'h0000_0001, 16, 1'b1},
    '{10.0, AFTER_FALL,  1'b0, OPEN,         REG_SCRATCH,    32'hA5A5_0001, 16, 1'b0},
    '{40.0, AFTER_FALL,  1'b1, PERFORMED,    REG_SCRATCH,    32'hA5A5_0001, 16, 1'b0},
    '{10.0, BEFORE_RISE, 1'b0, ACKNOWLEDGED, REG_ERR_INJECT, 32'h0000_0001, 26, 1'b0}
  };

  initial begin
    string failed_list;
    for (int index = 0; index < CASES; index++) begin
      run_case(index + 1, cases[index].reg_period, cases[index].placement, cases[index].core_stages,
               cases[index].ack_state, cases[index].address, cases[index].data, cases[index].reset_cycles,
               cases[index].early_access);
    end
    if (errors == 0) begin
      $display("MODE EXIT PASS: %0d cases", CASES);
    end else begin
      failed_list = "";
      for (int number = 1; number <= CASES; number++) begin
        if (case_failed[number]) begin
          failed_list = {failed_list, $sformatf(" %0d", number)};
        end
      end
      $display("MODE EXIT FAIL: %0d errors, in cases%s", errors, failed_list);
    end
    $finish;
  end

  initial begin
    #200us;
    $display("MODE EXIT FAIL: time-out in case %0d", case_number);
    $finish;
  end

endmodule
