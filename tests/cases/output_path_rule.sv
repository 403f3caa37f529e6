// The reset control, response crossbar and port outputs of the top, with the core reset rule of the reset proofs.
module output_path_rule
  import tlb_pkg::*;
#(
  parameter int MIN_LOW_EDGES = 2
) (
  input  logic              clk,
  input  logic              rst_request_n,    // rst_n as the neighbour would drive it
  input  logic              reg_rst_n,
  input  logic              test_mode,
  input  logic              mbist_mode,
  input  logic [SLICES-1:0] slice_init_done,
  input  logic [SLICES-1:0] slice_rsp_valid,
  input  logic [1:0]        slice_rsp_port [SLICES],
  input  logic [RSP_W-1:0]  slice_rsp_data [SLICES],
  output logic [SLICES-1:0] slice_rsp_ready,
  input  logic [PORTS-1:0]  rsp_ready,
  output logic [PORTS-1:0]  rsp_valid,
  output logic [RSP_W-1:0]  rsp_data [PORTS],
  output logic              early_rst_n,
  output logic              core_rst_n,
  output logic [SLICES-1:0] slice_rst_n,
  output logic [SLICES-1:0] reset_hold,
  output logic              reg_side_rst_n,
  output logic              core_reg_rst_n,
  output logic              init_done,
  output logic              accept_enable
);

  // RESET RULE
  // As in kindersley_reset_rule: once rst_n falls it stays low for MIN_LOW_EDGES edges.
  logic [3:0] hold_q;
  logic       rst_n;

  assign rst_n = rst_request_n & (hold_q == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= (hold_q == 4'd0) ? 4'(MIN_LOW_EDGES - 1) : hold_q - 4'd1;
    end else begin
      hold_q <= 4'd0;
    end
  end

  // UNITS
  // Connected as in kindersley_tlb, with the core clock taken straight from clk as the clock select
  // passes it in func and bist, and the register clock on it too. The register port side of the
  // reset control shares no logic with the rest.
  logic             check_enable;
  logic [PORTS-1:0] output_push;
  logic [RSP_W-1:0] output_data [PORTS];
  logic [PORTS-1:0] output_credit;

  reset_control u_reset_control (
    .clk             (clk),
    .reg_clock       (clk),
    .rst_n           (rst_n),
    .reg_rst_n       (reg_rst_n),
    .test_mode       (test_mode),
    .mbist_mode      (mbist_mode),
    .slice_init_done (slice_init_done),
    .early_rst_n     (early_rst_n),
    .core_rst_n      (core_rst_n),
    .slice_rst_n     (slice_rst_n),
    .reset_hold      (reset_hold),
    .reg_side_rst_n  (reg_side_rst_n),
    .core_reg_rst_n  (core_reg_rst_n),
    .init_done       (init_done),
    .accept_enable   (accept_enable),
    .check_enable    (check_enable)
  );

  response_crossbar u_response_crossbar (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .check_enable    (check_enable),
    .slice_rsp_valid (slice_rsp_valid),
    .slice_rsp_port  (slice_rsp_port),
    .slice_rsp_data  (slice_rsp_data),
    .slice_rsp_ready (slice_rsp_ready),
    .push            (output_push),
    .push_data       (output_data),
    .credit_return   (output_credit)
  );

  port_output u_port_output0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .early_rst_n   (early_rst_n),
    .test_mode     (test_mode),
    .check_enable  (check_enable),
    .push          (output_push[0]),
    .push_data     (output_data[0]),
    .credit_return (output_credit[0]),
    .rsp_valid     (rsp_valid[0]),
    .rsp_ready     (rsp_ready[0]),
    .rsp_data      (rsp_data[0])
  );

  port_output u_port_output1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .early_rst_n   (early_rst_n),
    .test_mode     (test_mode),
    .check_enable  (check_enable),
    .push          (output_push[1]),
    .push_data     (output_data[1]),
    .credit_return (output_credit[1]),
    .rsp_valid     (rsp_valid[1]),
    .rsp_ready     (rsp_ready[1]),
    .rsp_data      (rsp_data[1])
  );

  port_output u_port_output2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .early_rst_n   (early_rst_n),
    .test_mode     (test_mode),
    .check_enable  (check_enable),
    .push          (output_push[2]),
    .push_data     (output_data[2]),
    .credit_return (output_credit[2]),
    .rsp_valid     (rsp_valid[2]),
    .rsp_ready     (rsp_ready[2]),
    .rsp_data      (rsp_data[2])
  );

  port_output u_port_output3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .early_rst_n   (early_rst_n),
    .test_mode     (test_mode),
    .check_enable  (check_enable),
    .push          (output_push[3]),
    .push_data     (output_data[3]),
    .credit_return (output_credit[3]),
    .rsp_valid     (rsp_valid[3]),
    .rsp_ready     (rsp_ready[3]),
    .rsp_data      (rsp_data[3])
  );

endmodule
