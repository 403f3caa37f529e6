  // REGISTER MAP
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_SCRATCH = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_BIST_CTRL = 8'h0C;
  localparam logic [7:0] REG_BIST_STATUS = 8'h10;
  localparam logic [7:0] REG_PARITY_COUNT = 8'h14;
  localparam logic [7:0] REG_ERR_INJECT = 8'h18;
  localparam logic [7:0] REG_FILL_DROP_COUNT = 8'h1C;
  localparam logic [31:0] ID_VALUE = 32'h4B54_4C42;

  // REGISTER PORT OBSERVATION
  // As on the core side, pins the bench drives are taken at the rising edge and reg_ack at the falling edge.
  int reg_reset_edge;
  bit reg_ack_before;
  longint reg_access_total;
  logic reg_edge_rst_n;
  logic reg_edge_req;

  bit reg_clk_started = 1'b0;

  always @(posedge reg_clk) begin
    reg_edge_rst_n = reg_rst_n;
    reg_edge_req = reg_req;
    reg_clk_started = 1'b1;
  end

  always @(negedge reg_clk) if (reg_clk_started) begin
    if (!reg_edge_rst_n) begin
      reg_reset_edge = (reg_reset_edge < 0) ? 0 : reg_reset_edge + 1;
    end else begin
      reg_reset_edge = -1;
    end
    if (reg_reset_edge >= 2 && reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack is %b after register reset edge %0d", reg_ack, reg_reset_edge));
    end
    if (reg_ack === 1'b1 && !reg_ack_before && !reg_edge_req && reg_reset_edge < 0) begin
      fail("reg_ack rose while reg_req was low");
    end
    reg_ack_before = (reg_ack === 1'b1);
  end

  function automatic bit core_reset_near();
    return !rst_n || reset_edge >= 0 || cycle - release_edge < 12;
  endfunction

  // FOUR-PHASE MASTER
  // Drives at the falling edge of reg_clk and returns with completed low when a register port reset
  // abandons the access.
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit completed);
    int edges;
    bit core_reset_seen;
    completed = 1'b0;
    read_data = '0;
    @(negedge reg_clk);
    if (!reg_edge_rst_n) begin
      return;
    end
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    core_reset_seen = core_reset_near();
    edges = 0;
    while (1) begin
      @(negedge reg_clk);
      edges++;
      core_reset_seen = core_reset_seen || core_reset_near();
      if (!reg_edge_rst_n) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack === 1'b1) begin
        break;
      end
      if (edges > 4000) begin
        fail($sformatf("no reg_ack for the access to %h", address));
        reg_req = 1'b0;
        return;
      end
    end
    read_data = reg_rdata;
    if (!core_reset_seen && edges > REG_EDGE_LIMIT) begin
      fail($sformatf("reg_ack rose %0d edges after reg_req", edges));
    end
    reg_req = 1'b0;
    edges = 0;
    while (1) begin
      @(negedge reg_clk);
      edges++;
      core_reset_seen = core_reset_seen || core_reset_near();
      if (!reg_edge_rst_n) begin
        completed = 1'b1;
        return;
      end
      if (reg_ack !== 1'b1) begin
        break;
      end
      if (!write && reg_rdata !== read_data) begin
        fail("reg_rdata changed while reg_ack was high");
      end
      if (edges > 4000) begin
        fail("reg_ack stays high after reg_req fell");
        return;
      end
    end
    if (!core_reset_seen && edges > REG_EDGE_LIMIT) begin
      fail($sformatf("reg_ack fell %0d edges after reg_req", edges));
    end
    reg_access_total++;
    completed = 1'b1;
  endtask

  task automatic reg_write_check(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit completed;
    reg_access(1'b1, address, data, unused, completed);
    if (!completed) begin
      fail($sformatf("write of %h to %h did not complete", data, address));
    end
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    bit completed;
    reg_access(1'b0, address, 32'h0, data, completed);
    if (!completed) begin
      fail($sformatf("read of %h did not complete", address));
    end
  endtask

  task automatic reg_read_check(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected & mask, mask));
    end
  endtask
