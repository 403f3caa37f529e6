// Four-phase crossing of the register port from reg_clk into the core domain.
module reg_port_sync (
  input  logic        reg_clock,
  input  logic        reg_rst_n,        // register reset, reg_clk domain
  input  logic        clk,
  input  logic        core_reg_rst_n,   // register reset, synchronized into the core domain
  input  logic        core_live,        // the register file is out of core reset
  input  logic        test_mode,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        access,
  output logic        access_write,
  output logic [5:0]  access_index,
  output logic [31:0] access_wdata,
  input  logic [31:0] read_data
);

  logic        req_q;
  logic        xfer_req_q;
  logic        ack_q;
  logic        write_q;
  logic [5:0]  index_q;
  logic [31:0] wdata_q;
  logic [31:0] rdata_q;
  logic        xfer_ack_sync;
  logic        start;
  logic        complete;
  logic        withdraw;
  logic        hold_sync;
  logic        tick_q;
  logic        command_clk;
  logic        rdata_clk;
  logic [1:0]  unused_byte;

  logic        xfer_req_sync;
  logic        xfer_ack_q;
  logic [31:0] core_rdata_q;
  logic        perform;
  logic        core_rdata_clk;
  logic        hold_q;
  logic        tick_sync;
  logic        tick_seen_q;

  // REGISTER PORT SIDE
  // A mode change can leave these flops in any state, from a scan pattern or from a short pulse at the
  // clock select, while only the core is reset. The request is therefore withdrawn and the acknowledge
  // held back on any edge at which the pin reg_req is low, and the core side waits for a register clock
  // edge after each core reset before it performs anything.
  assign start = req_q & ~xfer_req_q & ~ack_q & ~xfer_ack_sync;
  assign complete = xfer_req_q & xfer_ack_sync & ~ack_q & reg_req;
  assign withdraw = xfer_req_q & ~reg_req;
  assign unused_byte = reg_addr[1:0];

  always_ff @(posedge reg_clock) begin
    if (!reg_rst_n) begin
      req_q <= 1'b0;
      xfer_req_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      req_q <= reg_req;
      if (!reg_req) begin
        xfer_req_q <= 1'b0;
      end else if (start) begin
        xfer_req_q <= 1'b1;
      end
      if (complete) begin
        ack_q <= 1'b1;
      end else if (!xfer_req_q && !xfer_ack_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  // The command is loaded at the start and cleared when the request is withdrawn, so the core
  // samples it only behind its synchronized request. A core reset also clears a command that no
  // request holds.
  clock_gate u_command_gate (
    .clk         (reg_clock),
    .enable      (start | withdraw | (hold_sync & ~xfer_req_q)),
    .test_enable (test_mode),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    write_q <= reg_write & reg_req & start;
    index_q <= reg_addr[7:2] & {6{reg_req & start}};
    wdata_q <= reg_wdata & {32{reg_req & start}};
  end

  clock_gate u_rdata_gate (
    .clk         (reg_clock),
    .enable      (complete | ~reg_rst_n),
    .test_enable (test_mode),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!reg_rst_n) begin
      rdata_q <= '0;
    end else begin
      rdata_q <= core_rdata_q;
    end
  end

  assign reg_ack = ack_q;
  assign reg_rdata = rdata_q;

  sync_cell #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk      (reg_clock),
    .data_in  (xfer_ack_q),
    .data_out (xfer_ack_sync)
  );

  // CORE RESET HOLD, REGISTER SIDE
  // The tick changes on each register clock edge that sees the core side's hold.
  sync_cell #(
    .WIDTH (1)
  ) u_hold_sync (
    .clk      (reg_clock),
    .data_in  (hold_q),
    .data_out (hold_sync)
  );

  always_ff @(posedge reg_clock) begin
    if (!reg_rst_n) begin
      tick_q <= 1'b0;
    end else if (hold_sync) begin
      tick_q <= ~tick_q;
    end
  end

  // CORE SIDE
  // Only the register reset clears the handshake on this side. A core reset holds back the access
  // until the register file has left reset and a tick has shown a register clock edge since, so an
  // open access keeps its own acknowledge and a request left by a mode change has been withdrawn.

  sync_cell #(
    .WIDTH (1)
  ) u_req_sync (
    .clk      (clk),
    .data_in  (xfer_req_q),
    .data_out (xfer_req_sync)
  );

  sync_cell #(
    .WIDTH (1)
  ) u_tick_sync (
    .clk      (clk),
    .data_in  (tick_q),
    .data_out (tick_sync)
  );

  always_ff @(posedge clk) begin
    tick_seen_q <= tick_sync;
    if (!core_live) begin
      hold_q <= 1'b1;
    end else if (tick_sync != tick_seen_q) begin
      hold_q <= 1'b0;
    end
  end

  assign perform = xfer_req_sync & ~xfer_ack_q & ~hold_q & core_live & core_reg_rst_n;

  always_ff @(posedge clk) begin
    if (!core_reg_rst_n) begin
      xfer_ack_q <= 1'b0;
    end else if (perform) begin
      xfer_ack_q <= 1'b1;
    end else if (!xfer_req_sync) begin
      xfer_ack_q <= 1'b0;
    end
  end

  clock_gate u_core_rdata_gate (
    .clk         (clk),
    .enable      (perform),
    .test_enable (test_mode),
    .gated_clk   (core_rdata_clk)
  );

  always_ff @(posedge core_rdata_clk) begin
    core_rdata_q <= read_data;
  end

  assign access = perform;
  assign access_write = write_q;
  assign access_index = index_q;
  assign access_wdata = wdata_q;

endmodule
