// The block with its core reset held to a minimum length, for the reset proofs of the mutant checks.
module kindersley_reset_rule #(
  parameter int MIN_LOW_EDGES = 2
) (
  // SOUTH EDGE
  input  logic        lk0_req_valid,
  output logic        lk0_req_ready,
  input  logic [71:0] lk0_req_data,
  output logic        lk0_rsp_valid,
  input  logic        lk0_rsp_ready,
  output logic [55:0] lk0_rsp_data,
  input  logic        lk1_req_valid,
  output logic        lk1_req_ready,
  input  logic [71:0] lk1_req_data,
  output logic        lk1_rsp_valid,
  input  logic        lk1_rsp_ready,
  output logic [55:0] lk1_rsp_data,
  input  logic        lk2_req_valid,
  output logic        lk2_req_ready,
  input  logic [71:0] lk2_req_data,
  output logic        lk2_rsp_valid,
  input  logic        lk2_rsp_ready,
  output logic [55:0] lk2_rsp_data,
  input  logic        lk3_req_valid,
  output logic        lk3_req_ready,
  input  logic [71:0] lk3_req_data,
  output logic        lk3_rsp_valid,
  input  logic        lk3_rsp_ready,
  output logic [55:0] lk3_rsp_data,
  output logic        miss_valid,
  input  logic        miss_ready,
  output logic [63:0] miss_data,
  input  logic        fill_valid,
  output logic        fill_ready,
  input  logic [95:0] fill_data,
  input  logic        inv_valid,
  output logic        inv_ready,
  input  logic [63:0] inv_data,
  output logic        inv_done,

  // WEST EDGE
  input  logic        clk,
  input  logic        rst_request_n,   // rst_n as the neighbour would drive it
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        test_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        mbist_mode,
  input  logic [17:0] scan_in,
  output logic [17:0] scan_out
);

  // RESET RULE
  // Once rst_n falls it stays low for MIN_LOW_EDGES edges, whatever rst_request_n does. Every reset
  // of the specified length is sampled low on far more edges than two, so a proof under this rule
  // holds for all of them. At 1 the rule lets any pulse through.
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

  // BLOCK
  // The register port runs on the core clock here. The checker found no answer with two free
  // clocks, and what the mutants change lies wholly in the core clock's domain.
  kindersley_tlb u_block (
    .reg_clk (clk),
    .*
  );

endmodule
