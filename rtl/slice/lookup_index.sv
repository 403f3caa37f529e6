// Issue select, lock arbitration, index folds and the SRAM command mux.
module lookup_index
  import tlb_pkg::*;
#(
  parameter int RESPONSE_DEPTH = 4
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_mode,
  input  logic                    check_enable,      // checks only

  // LANES
  input  logic [PORTS-1:0]        lane_valid,
  input  logic [PORTS*LANE_W-1:0] lane_data,
  output logic [PORTS*2-1:0]      lane_base,
  output logic [PORTS*4-1:0]      lane_bank_read,
  output logic [PORTS*4*ROW_W-1:0] lane_bank_row,
  output logic [PORTS*SPILL_ROW_W-1:0] lane_spill_row,
  input  logic [SLOT_W-1:0]       bypass_entry,
  output logic                    bypass_valid,

  // QUEUE
  input  logic                    lookup_ready,
  input  logic [SLOT_W-1:0]       lookup_entry,
  input  logic [LANE_W-1:0]       lookup_data,
  input  logic [1:0]              lookup_port,
  input  logic                    lookup_counted,
  input  logic [1:0]              lookup_base,
  input  logic [3:0]              lookup_bank_read,
  input  logic [4*ROW_W-1:0]      lookup_bank_row,
  input  logic [SPILL_ROW_W-1:0]  lookup_spill_row,
  output logic                    lookup_take,
  input  logic                    answer_ready,
  input  logic [SLOT_W-1:0]       answer_entry,
  input  logic [ID_W-1:0]         answer_id,
  input  logic [1:0]              answer_port,
  input  logic [8:0]              answer_vpn_low,
  output logic                    answer_take,

  // LOCK
  input  logic [4:0]              lock_request,     // clear, BIST, invalidate, fill, parity clear
  output logic [4:0]              lock_owner,

  // DOWNSTREAM
  input  logic                    result_respond,   // hit result register pushes a response
  input  logic [2:0]              response_count,

  // SEQUENCER COMMANDS
  input  logic [3:0]              seq_bank_enable,
  input  logic [3:0]              seq_bank_write,
  input  logic [4*ROW_W-1:0]      seq_bank_address,
  input  logic                    seq_spill_enable,
  input  logic                    seq_spill_write,
  input  logic [SPILL_ROW_W-1:0]  seq_spill_address,

  // MACRO COMMANDS
  output logic [3:0]              bank_enable,
  output logic [3:0]              bank_write,
  output logic [4*ROW_W-1:0]      bank_address,
  output logic                    spill_enable,
  output logic                    spill_write,
  output logic [SPILL_ROW_W-1:0]  spill_address,

  // ISSUE REGISTER
  output logic                    issue_valid,
  output logic                    issue_answer,
  output logic [SLOT_W-1:0]       issue_entry,
  output logic [1:0]              issue_port,
  output logic                    issue_counted,
  output logic [ID_W-1:0]         issue_id,
  output logic [VPN_W-1:0]        issue_vpn,
  output logic [CTX_W-1:0]        issue_ctx,
  output logic [1:0]              issue_base
);

  // LOCK ARBITRATION
  // The lock is granted only once no lookup sits between issue and the hit result register.
  // Sequencers act from the cycle after the grant, when the last lookup's result has been applied.
  logic lock_held;
  logic owner_active;
  logic drained;
  logic [4:0] lock_next;

  assign lock_held = |lock_owner;
  assign owner_active = |(lock_owner & lock_request);
  assign drained = ~(issue_valid & ~issue_answer);

  always_comb begin
    lock_next = '0;
    if (owner_active) begin
      lock_next = lock_owner;
    end else if (drained) begin
      for (int source = 4; source >= 0; source--) begin
        if (lock_request[source]) begin
          lock_next = 5'(1 << source);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lock_owner <= '0;
    end else begin
      lock_owner <= lock_next;
    end
  end

  // LANE FOLDS
  // Every lane is folded once; the queue keeps the result, so a queued lookup reaches
  // the macro pins through its pick mux alone.
  for (genvar lane = 0; lane < PORTS; lane++) begin : g_lane
    index_fold u_fold (
      .vpn       (lane_data[lane*LANE_W + LANE_VPN_LSB +: VPN_W]),
      .ctx       (lane_data[lane*LANE_W + LANE_CTX_LSB +: CTX_W]),
      .base      (lane_base[lane*2 +: 2]),
      .bank_read (lane_bank_read[lane*4 +: 4]),
      .bank_row  (lane_bank_row[lane*4*ROW_W +: 4*ROW_W]),
      .spill_row (lane_spill_row[lane*SPILL_ROW_W +: SPILL_ROW_W])
    );
  end

  // ISSUE SELECT
  // Answers first, then the oldest ready lookup, then the lowest valid lane. Issue holds
  // back whenever the ops in flight could overfill the response buffer, and stops while
  // a sequencer asks for the lock so that it waits at most one cycle.
  logic room;
  logic issue_allowed;
  logic issue_next;
  logic lookup_issue;
  logic [1:0] bypass_lane;

  assign room = (4'(response_count) + 4'(issue_valid) + 4'(result_respond)) < 4'(RESPONSE_DEPTH);
  assign issue_allowed = ~lock_held & ~|lock_request & room;

  assign answer_take = answer_ready & issue_allowed;
  assign lookup_take = ~answer_ready & lookup_ready & issue_allowed;
  assign bypass_valid = ~answer_ready & ~lookup_ready & (|lane_valid) & issue_allowed;
  assign lookup_issue = lookup_take | bypass_valid;
  assign issue_next = answer_take | lookup_issue;

  always_comb begin
    if (lane_valid[0]) begin
      bypass_lane = 2'd0;
    end else if (lane_valid[1]) begin
      bypass_lane = 2'd1;
    end else if (lane_valid[2]) begin
      bypass_lane = 2'd2;
    end else begin
      bypass_lane = 2'd3;
    end
  end

  // LOOKUP ADDRESS
  // The queue pick wins whenever an entry is ready; with none ready the lane is the candidate.
  logic [LANE_W-1:0] select_data;
  logic [1:0] select_base;
  logic [3:0] select_bank_read;
  logic [4*ROW_W-1:0] select_bank_row;
  logic [SPILL_ROW_W-1:0] select_spill_row;

  assign select_data = lookup_ready ? lookup_data : lane_data[bypass_lane*LANE_W +: LANE_W];
  assign select_base = lookup_ready ? lookup_base : lane_base[bypass_lane*2 +: 2];
  assign select_bank_read = lookup_ready ? lookup_bank_read : lane_bank_read[bypass_lane*4 +: 4];
  assign select_bank_row = lookup_ready ? lookup_bank_row : lane_bank_row[bypass_lane*4*ROW_W +: 4*ROW_W];
  assign select_spill_row = lookup_ready ? lookup_spill_row : lane_spill_row[bypass_lane*SPILL_ROW_W +: SPILL_ROW_W];

  // MACRO COMMANDS
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign bank_enable[bank] = seq_bank_enable[bank] | (lookup_issue & select_bank_read[bank]);
    assign bank_write[bank] = seq_bank_write[bank];
    assign bank_address[bank*ROW_W +: ROW_W] = lock_held ? seq_bank_address[bank*ROW_W +: ROW_W] : select_bank_row[bank*ROW_W +: ROW_W];
  end

  assign spill_enable = seq_spill_enable | lookup_issue;
  assign spill_write = seq_spill_write;
  assign spill_address = lock_held ? seq_spill_address : select_spill_row;

  // ISSUE REGISTER
  logic issue_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      issue_answer <= 1'b0;
    end else begin
      issue_valid <= issue_next;
      issue_answer <= answer_take;
    end
  end

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_next),
    .test_enable (test_mode),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (answer_take) begin
      issue_entry <= answer_entry;
      issue_port <= answer_port;
      issue_counted <= 1'b0;
      issue_id <= answer_id;
      issue_vpn <= {28'd0, answer_vpn_low};
      issue_ctx <= '0;
      issue_base <= '0;
    end else begin
      issue_entry <= lookup_ready ? lookup_entry : bypass_entry;
      issue_port <= lookup_ready ? lookup_port : bypass_lane;
      issue_counted <= lookup_ready & lookup_counted;
      issue_id <= select_data[LANE_ID_LSB +: ID_W];
      issue_vpn <= select_data[LANE_VPN_LSB +: VPN_W];
      issue_ctx <= select_data[LANE_CTX_LSB +: CTX_W];
      issue_base <= select_base;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (check_enable && lock_held) begin
      assert (~lookup_issue) else $error("lookup issued under the lock");
    end
  end

  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert ((lock_owner & (lock_owner - 5'd1)) == 5'd0) else $error("two locked sequences at once");
    end
  end

endmodule
