// Reset synchronizers and distribution for both domains, and the init gate of the port readies.
module reset_control
  import tlb_pkg::*;
(
  input  logic              clk,
  input  logic              reg_clock,
  input  logic              rst_n,
  input  logic              reg_rst_n,
  input  logic              test_mode,
  input  logic              mbist_mode,
  input  logic [SLICES-1:0] slice_init_done,
  output logic              early_rst_n,      // handshake outputs, one edge ahead of the logic
  output logic              core_rst_n,       // top logic
  output logic [SLICES-1:0] slice_rst_n,
  output logic [SLICES-1:0] reset_hold,       // keeps the slice root gates open
  output logic              reg_side_rst_n,   // register port, reg_clk domain
  output logic              core_reg_rst_n,   // register port, core side
  output logic              init_done,
  output logic              accept_enable,    // lookup, fill and invalidate readies may rise
  output logic              check_enable      // checks only
);

  // Cycles that a root gate stays open after the slice reset releases, to carry the release
  // through the pipeline inside the slice until its own busy output holds the gate.
  localparam logic [2:0] HOLD_CYCLES = 3'd7;

  logic              core_sync_n;
  logic              core_rst_n_q;
  logic [SLICES-1:0] slice_rst_n_q;
  logic [SLICES-1:0] reset_hold_q;
  logic [2:0]        hold_count_q;
  logic              init_done_q;

  // CORE DOMAIN
  // The synchronized reset forces the handshake outputs low at the third edge that samples
  // rst_n low, and the distributed copy resets the logic behind them one edge later.
  reset_sync u_core_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_sync_n)
  );

  always_ff @(posedge clk) begin
    core_rst_n_q <= core_sync_n;
    slice_rst_n_q <= {SLICES{core_rst_n_q}};
  end

  // ROOT GATE HOLD
  always_ff @(posedge clk) begin
    if (!core_rst_n_q) begin
      hold_count_q <= HOLD_CYCLES;
      reset_hold_q <= '1;
    end else if (hold_count_q != 3'd0) begin
      hold_count_q <= hold_count_q - 3'd1;
      reset_hold_q <= '1;
    end else begin
      reset_hold_q <= '0;
    end
  end

  // INIT GATE
  always_ff @(posedge clk) begin
    if (!core_rst_n_q) begin
      init_done_q <= 1'b0;
    end else begin
      init_done_q <= (slice_init_done == '1);
    end
  end

  // CHECK ENABLE
  // Simulations start from random states, the reset registers included, so the checks wait
  // until a reset from the pin has filled every stage up to the slice reset registers and has
  // then been released. Only the checks read these bits, and synthesis leaves them out.
  logic checks_armed;

  initial begin
    checks_armed = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n && !core_sync_n && !core_rst_n_q && (slice_rst_n_q == '0)) begin
      checks_armed <= 1'b1;
    end
  end

  assign check_enable = checks_armed & core_rst_n_q;

  assign early_rst_n = core_sync_n;
  assign core_rst_n = core_rst_n_q;
  assign slice_rst_n = slice_rst_n_q;
  assign reset_hold = reset_hold_q;
  assign init_done = init_done_q;
  assign accept_enable = init_done_q & ~mbist_mode;

  // REGISTER PORT
  reset_sync u_reg_sync (
    .clk       (reg_clock),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_side_rst_n)
  );

  reset_sync u_reg_core_sync (
    .clk       (clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reg_rst_n)
  );

endmodule
