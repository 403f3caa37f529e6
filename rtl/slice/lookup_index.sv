// Issue select, lock arbitration, index folds and the SRAM command mux.
module lookup_index
  import tlb_pkg::*;
#(
  parameter int RESPONSE_DEPTH = 4
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_mode,

  // LANES
  input  logic [PORTS-1:0]        lane_valid,
  input  logic [PORTS*LANE_W-1:0] lane_data,
  input  logic [SLOT_W-1:0]       bypass_entry,
  output logic                    bypass_valid,

  // QUEUE
  input  logic                    pick_answer,
  input  logic                    pick_lookup,
  input  logic [SLOT_W-1:0]       pick_entry,
  input  logic [LANE_W-1:0]       pick_data,
  input  logic [1:0]              pick_port,
  output logic                    pick_take,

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

  // ISSUE SELECT
  // Hold back whenever the ops in flight could overfill the response buffer, and stop
  // every issue while a sequencer asks for the lock so that it waits at most one cycle.
  logic room;
  logic issue_allowed;
  logic issue_queue;
  logic issue_next;
  logic [1:0] bypass_lane;
  logic [LANE_W-1:0] bypass_data;

  assign room = (4'(response_count) + 4'(issue_valid) + 4'(result_respond)) < 4'(RESPONSE_DEPTH);
  assign issue_allowed = ~lock_held & ~|lock_request & room;

  assign issue_queue = (pick_answer | pick_lookup) & issue_allowed;
  assign bypass_valid = ~pick_answer & ~pick_lookup & (|lane_valid) & issue_allowed;
  assign pick_take = issue_queue;
  assign issue_next = issue_queue | bypass_valid;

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

  assign bypass_data = lane_data[bypass_lane*LANE_W +: LANE_W];

  // INDEX FOLD
  logic [LANE_W-1:0] select_data;
  logic [VPN_W-1:0] select_vpn;
  logic [CTX_W-1:0] select_ctx;
  logic [1:0] select_base;
  logic [ROW_W-1:0] size_row [3];
  logic [SPILL_ROW_W-1:0] select_spill_row;
  logic lookup_issue;

  assign select_data = issue_queue ? pick_data : bypass_data;
  assign select_vpn = select_data[LANE_VPN_LSB +: VPN_W];
  assign select_ctx = select_data[LANE_CTX_LSB +: CTX_W];
  assign select_base = bank_base_of(select_vpn);
  assign size_row[0] = row_of(select_vpn, select_ctx, SIZE_4K);
  assign size_row[1] = row_of(select_vpn, select_ctx, SIZE_64K);
  assign size_row[2] = row_of(select_vpn, select_ctx, SIZE_2M);
  assign select_spill_row = spill_row_of(select_vpn, select_ctx);
  assign lookup_issue = (issue_queue & ~pick_answer) | bypass_valid;

  // MACRO COMMANDS
  // Size s reads bank (base + s) mod 4; the fourth bank stays disabled.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [1:0] bank_size;
    logic [ROW_W-1:0] lookup_row;

    assign bank_size = 2'(bank) - select_base;

    always_comb begin
      case (bank_size)
        2'd0: lookup_row = size_row[0];
        2'd1: lookup_row = size_row[1];
        default: lookup_row = size_row[2];
      endcase
    end

    assign bank_enable[bank] = seq_bank_enable[bank] | (lookup_issue & (bank_size != 2'd3));
    assign bank_write[bank] = seq_bank_write[bank];
    assign bank_address[bank*ROW_W +: ROW_W] = lock_held ? seq_bank_address[bank*ROW_W +: ROW_W] : lookup_row;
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
      issue_answer <= issue_queue & pick_answer;
    end
  end

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_next),
    .test_enable (test_mode),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_entry <= issue_queue ? pick_entry : bypass_entry;
    issue_port <= issue_queue ? pick_port : bypass_lane;
    issue_id <= select_data[LANE_ID_LSB +: ID_W];
    issue_vpn <= select_vpn;
    issue_ctx <= select_ctx;
    issue_base <= select_base;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset && lock_held) begin
      assert (~lookup_issue) else $error("lookup issued under the lock");
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ((lock_owner & (lock_owner - 5'd1)) == 5'd0) else $error("two locked sequences at once");
    end
  end

endmodule
