// Translation slice: lane registers, request queue, array, fill, miss and invalidate handling.
module tlb_slice
  import tlb_pkg::*;
#(
  parameter int QUEUE_DEPTH = SLICE_QUEUE_DEPTH
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [1:0]              scan_in,
  output logic [1:0]              scan_out,
  input  logic                    mbist_mode,

  input  logic [PORTS-1:0]        lane_valid,
  input  logic [PORTS*LANE_W-1:0] lane_data,
  output logic                    credit_return,

  output logic                    rsp_valid,
  output logic [1:0]              rsp_port,
  output logic [RSP_W-1:0]        rsp_data,
  input  logic                    rsp_ready,

  output logic                    miss_valid,
  output logic [SMISS_W-1:0]      miss_data,
  input  logic                    miss_ready,

  input  logic                    fill_valid,
  input  logic [SFILL_W-1:0]      fill_data,
  output logic                    fill_credit,

  input  logic                    inv_valid,
  input  logic [SINV_W-1:0]       inv_data,
  output logic                    inv_done,

  output logic                    busy,
  output logic                    init_done,
  output logic                    parity_error,
  output logic                    fill_drop,
  input  logic [1:0]              err_inject,
  output logic                    err_inject_used,

  input  logic                    bist_start,
  output logic                    bist_done,
  output logic                    bist_fail
);

  localparam int RESPONSE_DEPTH = 4;

  // Chains are stitched after placement.
  assign scan_out = 2'b00;

  // RESET PIPELINE
  logic [1:0] reset_stage;
  logic reset;

  always_ff @(posedge clk) begin
    reset_stage <= {reset_stage[0], rst_n};
  end

  assign reset = ~reset_stage[1];

  // CHECK ENABLE
  // Simulations start from random states, the top's registers that drive rst_n included, so
  // the checks wait until a reset has filled the whole reset pipeline and has then ended.
  // Nothing else reads these bits, and synthesis leaves them out.
  logic checks_armed;
  logic check_enable;

  initial begin
    checks_armed = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n && !reset_stage[0] && !reset_stage[1]) begin
      checks_armed <= 1'b1;
    end
  end

  assign check_enable = checks_armed & ~reset;

  // LANE REGISTERS
  logic [PORTS-1:0] lane_valid_q;
  logic [PORTS*LANE_W-1:0] lane_data_q;

  slice_input u_input (
    .clk          (clk),
    .reset        (reset),
    .test_mode    (test_mode),
    .lane_valid   (lane_valid),
    .lane_data    (lane_data),
    .lane_valid_q (lane_valid_q),
    .lane_data_q  (lane_data_q)
  );

  // REQUEST QUEUE
  logic [PORTS*2-1:0] lane_base;
  logic [PORTS*4-1:0] lane_bank_read;
  logic [PORTS*4*ROW_W-1:0] lane_bank_row;
  logic [PORTS*SPILL_ROW_W-1:0] lane_spill_row;
  logic bypass_valid;
  logic [SLOT_W-1:0] bypass_entry;
  logic lookup_ready;
  logic [SLOT_W-1:0] lookup_entry;
  logic [LANE_W-1:0] lookup_data;
  logic [1:0] lookup_port;
  logic lookup_counted;
  logic [1:0] lookup_base;
  logic [3:0] lookup_bank_read;
  logic [4*ROW_W-1:0] lookup_bank_row;
  logic [SPILL_ROW_W-1:0] lookup_spill_row;
  logic lookup_take;
  logic answer_ready;
  logic [SLOT_W-1:0] answer_entry;
  logic [ID_W-1:0] answer_id;
  logic [1:0] answer_port;
  logic [8:0] answer_vpn_low;
  logic answer_take;
  logic convert_valid;
  logic [SLOT_W-1:0] convert_slot;
  logic answer_pending;
  logic queue_busy;
  logic [QUEUE_DEPTH*VPN_W-1:0] entry_vpn;
  logic [QUEUE_DEPTH*CTX_W-1:0] entry_ctx;

  logic result_valid;
  logic result_respond;
  logic result_new_miss;
  logic result_merge;
  logic result_replay;
  logic result_parity_error;
  logic [SLOT_W-1:0] result_entry;
  logic [SLOT_W-1:0] result_slot;
  logic [1:0] result_port;
  logic [RSP_W-1:0] result_data;
  logic [2:0] result_bad_size;
  logic [1:0] result_bad_way;
  logic [VPN_W-1:0] result_vpn;
  logic [CTX_W-1:0] result_ctx;

  request_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk              (clk),
    .reset            (reset),
    .test_mode        (test_mode),
    .check_enable     (check_enable),
    .lane_valid       (lane_valid_q),
    .lane_data        (lane_data_q),
    .lane_base        (lane_base),
    .lane_bank_read   (lane_bank_read),
    .lane_bank_row    (lane_bank_row),
    .lane_spill_row   (lane_spill_row),
    .bypass_valid     (bypass_valid),
    .bypass_entry     (bypass_entry),
    .lookup_ready     (lookup_ready),
    .lookup_entry     (lookup_entry),
    .lookup_data      (lookup_data),
    .lookup_port      (lookup_port),
    .lookup_counted   (lookup_counted),
    .lookup_base      (lookup_base),
    .lookup_bank_read (lookup_bank_read),
    .lookup_bank_row  (lookup_bank_row),
    .lookup_spill_row (lookup_spill_row),
    .lookup_take      (lookup_take),
    .answer_ready     (answer_ready),
    .answer_entry     (answer_entry),
    .answer_id        (answer_id),
    .answer_port      (answer_port),
    .answer_vpn_low   (answer_vpn_low),
    .answer_take      (answer_take),
    .update_valid     (result_valid),
    .update_entry     (result_entry),
    .update_free      (result_respond),
    .update_wait      (result_new_miss | result_merge),
    .update_replay    (result_replay),
    .update_counted   (result_parity_error),
    .update_slot      (result_merge ? result_slot : result_entry),
    .convert_valid    (convert_valid),
    .convert_slot     (convert_slot),
    .answer_pending   (answer_pending),
    .queue_busy       (queue_busy),
    .entry_vpn        (entry_vpn),
    .entry_ctx        (entry_ctx)
  );

  // ISSUE AND ARRAY COMMANDS
  logic [4:0] lock_request;
  logic [4:0] lock_owner;
  logic [2:0] response_count;

  logic [3:0] bank_enable;
  logic [3:0] bank_write;
  logic [4*ROW_W-1:0] bank_address;
  logic [ENTRY_W-1:0] main_write_data;
  logic spill_enable;
  logic spill_write;
  logic [SPILL_ROW_W-1:0] spill_address;
  logic [2*ENTRY_W-1:0] spill_write_data;
  logic [4*ENTRY_W-1:0] bank_data;
  logic [2*ENTRY_W-1:0] spill_data;

  logic issue_valid;
  logic issue_answer;
  logic [SLOT_W-1:0] issue_entry;
  logic [1:0] issue_port;
  logic issue_counted;
  logic [ID_W-1:0] issue_id;
  logic [VPN_W-1:0] issue_vpn;
  logic [CTX_W-1:0] issue_ctx;
  logic [1:0] issue_base;

  // Sequencer buses: each sequencer drives zeros unless it holds the lock.
  logic [3:0] fill_bank_enable;
  logic [3:0] fill_bank_write;
  logic [4*ROW_W-1:0] fill_bank_address;
  logic [ENTRY_W-1:0] fill_main_data;
  logic fill_spill_enable;
  logic fill_spill_write;
  logic [SPILL_ROW_W-1:0] fill_spill_address;
  logic [2*ENTRY_W-1:0] fill_spill_data;

  logic [3:0] walk_bank_enable;
  logic [3:0] walk_bank_write;
  logic [4*ROW_W-1:0] walk_bank_address;
  logic walk_spill_enable;
  logic walk_spill_write;
  logic [SPILL_ROW_W-1:0] walk_spill_address;
  logic [2*ENTRY_W-1:0] walk_spill_data;

  logic [3:0] bist_bank_enable;
  logic [3:0] bist_bank_write;
  logic [4*ROW_W-1:0] bist_bank_address;
  logic [ENTRY_W-1:0] bist_main_data;
  logic bist_spill_enable;
  logic bist_spill_write;
  logic [SPILL_ROW_W-1:0] bist_spill_address;
  logic [2*ENTRY_W-1:0] bist_spill_data;

  lookup_index #(
    .RESPONSE_DEPTH (RESPONSE_DEPTH)
  ) u_index (
    .clk               (clk),
    .reset             (reset),
    .test_mode         (test_mode),
    .check_enable      (check_enable),
    .lane_valid        (lane_valid_q),
    .lane_data         (lane_data_q),
    .lane_base         (lane_base),
    .lane_bank_read    (lane_bank_read),
    .lane_bank_row     (lane_bank_row),
    .lane_spill_row    (lane_spill_row),
    .bypass_entry      (bypass_entry),
    .bypass_valid      (bypass_valid),
    .lookup_ready      (lookup_ready),
    .lookup_entry      (lookup_entry),
    .lookup_data       (lookup_data),
    .lookup_port       (lookup_port),
    .lookup_counted    (lookup_counted),
    .lookup_base       (lookup_base),
    .lookup_bank_read  (lookup_bank_read),
    .lookup_bank_row   (lookup_bank_row),
    .lookup_spill_row  (lookup_spill_row),
    .lookup_take       (lookup_take),
    .answer_ready      (answer_ready),
    .answer_entry      (answer_entry),
    .answer_id         (answer_id),
    .answer_port       (answer_port),
    .answer_vpn_low    (answer_vpn_low),
    .answer_take       (answer_take),
    .lock_request      (lock_request),
    .lock_owner        (lock_owner),
    .result_respond    (result_respond),
    .response_count    (response_count),
    .seq_bank_enable   (fill_bank_enable | walk_bank_enable | bist_bank_enable),
    .seq_bank_write    (fill_bank_write | walk_bank_write | bist_bank_write),
    .seq_bank_address  (fill_bank_address | walk_bank_address | bist_bank_address),
    .seq_spill_enable  (fill_spill_enable | walk_spill_enable | bist_spill_enable),
    .seq_spill_write   (fill_spill_write | walk_spill_write | bist_spill_write),
    .seq_spill_address (fill_spill_address | walk_spill_address | bist_spill_address),
    .bank_enable       (bank_enable),
    .bank_write        (bank_write),
    .bank_address      (bank_address),
    .spill_enable      (spill_enable),
    .spill_write       (spill_write),
    .spill_address     (spill_address),
    .issue_valid       (issue_valid),
    .issue_answer      (issue_answer),
    .issue_entry       (issue_entry),
    .issue_port        (issue_port),
    .issue_counted     (issue_counted),
    .issue_id          (issue_id),
    .issue_vpn         (issue_vpn),
    .issue_ctx         (issue_ctx),
    .issue_base        (issue_base)
  );

  assign main_write_data = fill_main_data | bist_main_data;
  assign spill_write_data = fill_spill_data | walk_spill_data | bist_spill_data;

  // ARRAY
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_bank u_bank (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank*ROW_W +: ROW_W]),
      .write_data (main_write_data),
      .read_data  (bank_data[bank*ENTRY_W +: ENTRY_W])
    );
  end

  sram_spill u_spill (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (spill_enable),
    .write      (spill_write),
    .address    (spill_address),
    .write_data (spill_write_data),
    .read_data  (spill_data)
  );

  // HIT STAGE
  logic merge_valid;
  logic [SLOT_W-1:0] merge_slot;
  logic replay;
  logic answer_fault;
  logic [1:0] answer_size;
  logic [PPN_W-1:0] answer_ppn;
  logic [1:0] answer_perm;

  hit_select u_hit (
    .clk                 (clk),
    .reset               (reset),
    .test_mode           (test_mode),
    .issue_valid         (issue_valid),
    .issue_answer        (issue_answer),
    .issue_entry         (issue_entry),
    .issue_port          (issue_port),
    .issue_counted       (issue_counted),
    .issue_id            (issue_id),
    .issue_vpn           (issue_vpn),
    .issue_ctx           (issue_ctx),
    .issue_base          (issue_base),
    .bank_data           (bank_data),
    .spill_data          (spill_data),
    .answer_fault        (answer_fault),
    .answer_size         (answer_size),
    .answer_ppn          (answer_ppn),
    .answer_perm         (answer_perm),
    .merge_valid         (merge_valid),
    .merge_slot          (merge_slot),
    .replay              (replay),
    .result_valid        (result_valid),
    .result_respond      (result_respond),
    .result_new_miss     (result_new_miss),
    .result_merge        (result_merge),
    .result_replay       (result_replay),
    .result_parity_error (result_parity_error),
    .result_entry        (result_entry),
    .result_slot         (result_slot),
    .result_port         (result_port),
    .result_data         (result_data),
    .result_bad_size     (result_bad_size),
    .result_bad_way      (result_bad_way),
    .result_vpn          (result_vpn),
    .result_ctx          (result_ctx),
    .credit_return       (credit_return),
    .parity_error        (parity_error)
  );

  // RESPONSES
  response_buffer #(
    .DEPTH (RESPONSE_DEPTH)
  ) u_response (
    .clk          (clk),
    .reset        (reset),
    .test_mode    (test_mode),
    .check_enable (check_enable),
    .push         (result_respond),
    .push_data    (result_data),
    .push_port    (result_port),
    .rsp_valid    (rsp_valid),
    .rsp_data     (rsp_data),
    .rsp_port     (rsp_port),
    .rsp_ready    (rsp_ready),
    .count        (response_count)
  );

  // MISSES
  logic inv_active;
  logic [QUEUE_DEPTH-1:0] miss_outstanding;
  logic [QUEUE_DEPTH-1:0] miss_marked;
  logic miss_busy;

  miss_control #(
    .DEPTH (QUEUE_DEPTH)
  ) u_miss (
    .clk              (clk),
    .reset            (reset),
    .test_mode        (test_mode),
    .check_enable     (check_enable),
    .entry_vpn        (entry_vpn),
    .entry_ctx        (entry_ctx),
    .issue_vpn        (issue_vpn),
    .issue_ctx        (issue_ctx),
    .merge_valid      (merge_valid),
    .merge_slot       (merge_slot),
    .result_new_miss  (result_new_miss),
    .result_entry     (result_entry),
    .inv_valid        (inv_valid),
    .inv_data         (inv_data),
    .clear_valid      (convert_valid),
    .clear_slot       (convert_slot),
    .miss_outstanding (miss_outstanding),
    .miss_marked      (miss_marked),
    .miss_valid       (miss_valid),
    .miss_data        (miss_data),
    .miss_ready       (miss_ready),
    .miss_busy        (miss_busy)
  );

  // FILLS
  logic fill_busy;

  fill_control #(
    .DEPTH (QUEUE_DEPTH)
  ) u_fill (
    .clk              (clk),
    .reset            (reset),
    .test_mode        (test_mode),
    .check_enable     (check_enable),
    .fill_valid       (fill_valid),
    .fill_data        (fill_data),
    .fill_credit      (fill_credit),
    .fill_drop        (fill_drop),
    .issue_vpn        (issue_vpn),
    .issue_ctx        (issue_ctx),
    .replay           (replay),
    .miss_outstanding (miss_outstanding),
    .miss_marked      (miss_marked),
    .entry_vpn        (entry_vpn),
    .entry_ctx        (entry_ctx),
    .inv_active       (inv_active),
    .lock_request     (lock_request[3]),
    .lock_grant       (lock_owner[3]),
    .bank_data        (bank_data),
    .spill_data       (spill_data),
    .bank_enable      (fill_bank_enable),
    .bank_write       (fill_bank_write),
    .bank_address     (fill_bank_address),
    .main_write_data  (fill_main_data),
    .spill_enable     (fill_spill_enable),
    .spill_write      (fill_spill_write),
    .spill_address    (fill_spill_address),
    .spill_write_data (fill_spill_data),
    .answer_pending   (answer_pending),
    .answer_in_flight (issue_valid & issue_answer),
    .convert_valid    (convert_valid),
    .convert_slot     (convert_slot),
    .answer_fault     (answer_fault),
    .answer_size      (answer_size),
    .answer_ppn       (answer_ppn),
    .answer_perm      (answer_perm),
    .err_inject       (err_inject),
    .err_inject_used  (err_inject_used),
    .fill_busy        (fill_busy)
  );

  // INVALIDATES, ARRAY CLEAR AND PARITY CLEAR
  logic walker_busy;

  invalidate_walker u_walker (
    .clk                 (clk),
    .reset               (reset),
    .test_mode           (test_mode),
    .check_enable        (check_enable),
    .inv_valid           (inv_valid),
    .inv_data            (inv_data),
    .inv_done            (inv_done),
    .inv_active          (inv_active),
    .init_done           (init_done),
    .result_parity_error (result_parity_error),
    .result_bad_size     (result_bad_size),
    .result_bad_way      (result_bad_way),
    .result_vpn          (result_vpn),
    .result_ctx          (result_ctx),
    .clear_request       (lock_request[0]),
    .inv_request         (lock_request[2]),
    .parity_request      (lock_request[4]),
    .clear_grant         (lock_owner[0]),
    .inv_grant           (lock_owner[2]),
    .parity_grant        (lock_owner[4]),
    .bank_data           (bank_data),
    .spill_data          (spill_data),
    .bank_enable         (walk_bank_enable),
    .bank_write          (walk_bank_write),
    .bank_address        (walk_bank_address),
    .spill_enable        (walk_spill_enable),
    .spill_write         (walk_spill_write),
    .spill_address       (walk_spill_address),
    .spill_write_data    (walk_spill_data),
    .walker_busy         (walker_busy)
  );

  // MEMORY TEST
  logic bist_busy;

  mbist_engine u_bist (
    .clk              (clk),
    .reset            (reset),
    .test_mode        (test_mode),
    .mbist_mode       (mbist_mode),
    .bist_start       (bist_start),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .lock_request     (lock_request[1]),
    .lock_grant       (lock_owner[1]),
    .bank_data        (bank_data),
    .spill_data       (spill_data),
    .bank_enable      (bist_bank_enable),
    .bank_write       (bist_bank_write),
    .bank_address     (bist_bank_address),
    .main_write_data  (bist_main_data),
    .spill_enable     (bist_spill_enable),
    .spill_write      (bist_spill_write),
    .spill_address    (bist_spill_address),
    .spill_write_data (bist_spill_data),
    .bist_busy        (bist_busy)
  );

  // BUSY
  // Arrivals count too, so the root gate stays open for the edge after one is captured.
  // A response taken on this edge with none behind it needs no later edge, so the
  // response term leaves it out and the gate closes one edge sooner after a lookup.
  logic busy_next;
  logic response_waiting;

  assign response_waiting = rsp_valid & (~rsp_ready | (response_count > 3'd1));

  assign busy_next = ~rst_n | reset | ~reset_stage[0] | ~init_done
                   | (|lane_valid) | fill_valid | inv_valid | bist_start
                   | (|lane_valid_q) | queue_busy | issue_valid | result_valid
                   | response_waiting | (|lock_owner) | (|lock_request)
                   | fill_busy | walker_busy | miss_busy | bist_busy
                   | credit_return | fill_credit | inv_done | parity_error | fill_drop | err_inject_used;

  always_ff @(posedge clk) begin
    busy <= busy_next;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert ((^{bank_enable, spill_enable}) !== 1'bx) else $error("unknown SRAM enable");
    end
  end

  always_ff @(posedge clk) begin
    if (check_enable && (|{fill_bank_enable, fill_spill_enable})) begin
      assert (lock_owner[3]) else $error("fill sequence drives the array without the lock");
    end
  end

  always_ff @(posedge clk) begin
    if (check_enable && (|{walk_bank_enable, walk_spill_enable})) begin
      assert ((lock_owner[0] | lock_owner[2] | lock_owner[4])) else $error("walker drives the array without the lock");
    end
  end

  always_ff @(posedge clk) begin
    if (check_enable && (|{bist_bank_enable, bist_spill_enable})) begin
      assert (lock_owner[1]) else $error("memory test drives the array without the lock");
    end
  end

  always_ff @(posedge clk) begin
    if (check_enable && (|(bank_enable & bank_write))) begin
      assert (~issue_valid | issue_answer | (|lock_owner)) else $error("array write with a lookup in flight");
    end
  end

endmodule
