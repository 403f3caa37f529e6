// Request queue: every lookup holds an entry from arrival until its result is registered.
module request_queue
  import tlb_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_mode,
  input  logic                    check_enable,      // checks only

  // ALLOCATION
  input  logic [PORTS-1:0]        lane_valid,
  input  logic [PORTS*LANE_W-1:0] lane_data,
  input  logic [PORTS*2-1:0]      lane_base,
  input  logic [PORTS*4-1:0]      lane_bank_read,
  input  logic [PORTS*4*ROW_W-1:0] lane_bank_row,
  input  logic [PORTS*SPILL_ROW_W-1:0] lane_spill_row,
  input  logic                    bypass_valid,     // lowest valid lane issues this cycle
  output logic [SLOT_W-1:0]       bypass_entry,

  // LOOKUP ISSUE
  output logic                    lookup_ready,
  output logic [SLOT_W-1:0]       lookup_entry,
  output logic [LANE_W-1:0]       lookup_data,
  output logic [1:0]              lookup_port,
  output logic                    lookup_counted,   // parity error already counted
  output logic [1:0]              lookup_base,
  output logic [3:0]              lookup_bank_read,
  output logic [4*ROW_W-1:0]      lookup_bank_row,
  output logic [SPILL_ROW_W-1:0]  lookup_spill_row,
  input  logic                    lookup_take,

  // ANSWER ISSUE
  output logic                    answer_ready,
  output logic [SLOT_W-1:0]       answer_entry,
  output logic [ID_W-1:0]         answer_id,
  output logic [1:0]              answer_port,
  output logic [8:0]              answer_vpn_low,
  input  logic                    answer_take,

  // RESULT
  input  logic                    update_valid,
  input  logic [SLOT_W-1:0]       update_entry,
  input  logic                    update_free,
  input  logic                    update_wait,
  input  logic                    update_replay,
  input  logic                    update_counted,
  input  logic [SLOT_W-1:0]       update_slot,

  // FILL ANSWERS
  input  logic                    convert_valid,
  input  logic [SLOT_W-1:0]       convert_slot,     // also the slot being answered
  output logic                    answer_pending,

  // CONTENTS
  output logic                    queue_busy,
  output logic [DEPTH*VPN_W-1:0]  entry_vpn,
  output logic [DEPTH*CTX_W-1:0]  entry_ctx
);

  logic [DEPTH-1:0]  valid_q;
  logic [DEPTH-1:0]  ready_q;
  logic [DEPTH-1:0]  waiting_q;
  logic [DEPTH-1:0]  answer_q;
  logic [DEPTH-1:0]  counted_q;
  logic [SLOT_W-1:0] slot_q [DEPTH];
  logic [LANE_W-1:0] data_q [DEPTH];
  logic [1:0]        port_q [DEPTH];
  logic [1:0]        base_q [DEPTH];
  logic [3:0]        bank_read_q [DEPTH];
  logic [4*ROW_W-1:0] bank_row_q [DEPTH];
  logic [SPILL_ROW_W-1:0] spill_row_q [DEPTH];
  logic [DEPTH-1:0]  older_q [DEPTH];   // bit j set: entry j arrived before this one

  logic [DEPTH-1:0]  valid_next;
  logic [DEPTH-1:0]  ready_next;
  logic [DEPTH-1:0]  waiting_next;
  logic [DEPTH-1:0]  answer_next;
  logic [DEPTH-1:0]  counted_next;

  // FREE ENTRY SEARCH
  // Lanes 0 and 1 take the lowest free entries and lanes 2 and 3 the highest, so no
  // lane waits on another's choice. Credits guarantee one free entry per valid lane.
  logic [DEPTH-1:0] free;
  logic [DEPTH-1:0] lowest;
  logic [DEPTH-1:0] second_lowest;
  logic [DEPTH-1:0] highest;
  logic [DEPTH-1:0] second_highest;
  logic [DEPTH:0]   below_one;
  logic [DEPTH:0]   below_two;
  logic [DEPTH:0]   above_one;
  logic [DEPTH:0]   above_two;

  assign free = ~valid_q;
  assign below_one[0] = 1'b0;
  assign below_two[0] = 1'b0;
  assign above_one[DEPTH] = 1'b0;
  assign above_two[DEPTH] = 1'b0;

  for (genvar i = 0; i < DEPTH; i++) begin : g_search
    assign below_one[i+1] = below_one[i] | free[i];
    assign below_two[i+1] = below_two[i] | (below_one[i] & free[i]);
    assign above_one[i] = above_one[i+1] | free[i];
    assign above_two[i] = above_two[i+1] | (above_one[i+1] & free[i]);
    assign lowest[i] = free[i] & ~below_one[i];
    assign second_lowest[i] = free[i] & below_one[i] & ~below_two[i];
    assign highest[i] = free[i] & ~above_one[i+1];
    assign second_highest[i] = free[i] & above_one[i+1] & ~above_two[i+1];
  end

  // LANE ALLOCATION
  logic [DEPTH-1:0] lane_onehot [PORTS];
  logic [DEPTH-1:0] earlier_alloc [PORTS];
  logic [DEPTH-1:0] alloc;
  logic [DEPTH-1:0] bypass_onehot;

  assign lane_onehot[0] = lane_valid[0] ? lowest : '0;
  assign lane_onehot[1] = lane_valid[1] ? (lane_valid[0] ? second_lowest : lowest) : '0;
  assign lane_onehot[2] = lane_valid[2] ? (lane_valid[3] ? second_highest : highest) : '0;
  assign lane_onehot[3] = lane_valid[3] ? highest : '0;

  assign earlier_alloc[0] = '0;
  assign earlier_alloc[1] = lane_onehot[0];
  assign earlier_alloc[2] = lane_onehot[0] | lane_onehot[1];
  assign earlier_alloc[3] = lane_onehot[0] | lane_onehot[1] | lane_onehot[2];
  assign alloc = earlier_alloc[3] | lane_onehot[3];

  always_comb begin
    if (lane_valid[0]) begin
      bypass_onehot = lane_onehot[0];
    end else if (lane_valid[1]) begin
      bypass_onehot = lane_onehot[1];
    end else if (lane_valid[2]) begin
      bypass_onehot = lane_onehot[2];
    end else begin
      bypass_onehot = lane_onehot[3];
    end
  end

  always_comb begin
    bypass_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      bypass_entry = bypass_entry | (bypass_onehot[i] ? SLOT_W'(i) : '0);
    end
  end

  // ISSUE PICKS
  // The lookup pick feeds the SRAM address, so answers have a mux of their own. The entry
  // that owns the slot is answered last, because once it is freed its index can carry a
  // new miss while other requests still wait on the old one.
  logic [DEPTH-1:0] oldest_ready;
  logic [DEPTH-1:0] first_answer;
  logic [DEPTH-1:0] answer_order;
  logic [DEPTH-1:0] owner;
  logic [DEPTH:0]   answer_below;

  for (genvar i = 0; i < DEPTH; i++) begin : g_owner
    assign owner[i] = convert_slot == SLOT_W'(i);
  end

  assign answer_order = (|(answer_q & ~owner)) ? (answer_q & ~owner) : answer_q;
  assign answer_below[0] = 1'b0;
  for (genvar i = 0; i < DEPTH; i++) begin : g_pick
    assign oldest_ready[i] = ready_q[i] & ~|(ready_q & older_q[i]);
    assign first_answer[i] = answer_order[i] & ~answer_below[i];
    assign answer_below[i+1] = answer_below[i] | answer_order[i];
  end

  assign answer_ready = |answer_q;
  assign lookup_ready = |ready_q;

  always_comb begin
    lookup_entry = '0;
    lookup_data = '0;
    lookup_port = '0;
    lookup_counted = 1'b0;
    lookup_base = '0;
    lookup_bank_read = '0;
    lookup_bank_row = '0;
    lookup_spill_row = '0;
    for (int i = 0; i < DEPTH; i++) begin
      lookup_entry = lookup_entry | (oldest_ready[i] ? SLOT_W'(i) : '0);
      lookup_data = lookup_data | (oldest_ready[i] ? data_q[i] : '0);
      lookup_port = lookup_port | (oldest_ready[i] ? port_q[i] : '0);
      lookup_counted = lookup_counted | (oldest_ready[i] & counted_q[i]);
      lookup_base = lookup_base | (oldest_ready[i] ? base_q[i] : '0);
      lookup_bank_read = lookup_bank_read | (oldest_ready[i] ? bank_read_q[i] : '0);
      lookup_bank_row = lookup_bank_row | (oldest_ready[i] ? bank_row_q[i] : '0);
      lookup_spill_row = lookup_spill_row | (oldest_ready[i] ? spill_row_q[i] : '0);
    end
  end

  always_comb begin
    answer_entry = '0;
    answer_id = '0;
    answer_port = '0;
    answer_vpn_low = '0;
    for (int i = 0; i < DEPTH; i++) begin
      answer_entry = answer_entry | (first_answer[i] ? SLOT_W'(i) : '0);
      answer_id = answer_id | (first_answer[i] ? data_q[i][LANE_ID_LSB +: ID_W] : '0);
      answer_port = answer_port | (first_answer[i] ? port_q[i] : '0);
      answer_vpn_low = answer_vpn_low | (first_answer[i] ? data_q[i][LANE_VPN_LSB +: 9] : '0);
    end
  end

  // ENTRY STATE
  always_comb begin
    valid_next = valid_q;
    ready_next = ready_q;
    waiting_next = waiting_q;
    answer_next = answer_q;
    counted_next = counted_q;
    for (int i = 0; i < DEPTH; i++) begin
      if (alloc[i]) begin
        valid_next[i] = 1'b1;
        ready_next[i] = ~(bypass_valid & bypass_onehot[i]);
        waiting_next[i] = 1'b0;
        answer_next[i] = 1'b0;
        counted_next[i] = 1'b0;
      end
      if (lookup_take && oldest_ready[i]) begin
        ready_next[i] = 1'b0;
      end
      if (answer_take && first_answer[i]) begin
        answer_next[i] = 1'b0;
      end
      if (update_valid && update_entry == SLOT_W'(i)) begin
        if (update_free) begin
          valid_next[i] = 1'b0;
        end
        if (update_wait) begin
          waiting_next[i] = 1'b1;
        end
        if (update_replay) begin
          ready_next[i] = 1'b1;
        end
        if (update_counted) begin
          counted_next[i] = 1'b1;
        end
      end
      if (convert_valid && waiting_q[i] && slot_q[i] == convert_slot) begin
        waiting_next[i] = 1'b0;
        answer_next[i] = 1'b1;
      end
    end
  end

  logic state_clk;

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (reset | (|lane_valid) | lookup_take | answer_take | update_valid | convert_valid),
    .test_enable (test_mode),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (reset) begin
      valid_q <= '0;
      ready_q <= '0;
      waiting_q <= '0;
      answer_q <= '0;
    end else begin
      valid_q <= valid_next;
      ready_q <= ready_next;
      waiting_q <= waiting_next;
      answer_q <= answer_next;
    end
  end

  // A lookup that found a bad entry replays behind the parity clear, and may meet the
  // entry again if an invalidate takes the lock first. It counts once all the same.
  always_ff @(posedge state_clk) begin
    counted_q <= counted_next;
  end

  // WAIT SLOTS
  logic slot_clk;

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (update_valid & update_wait),
    .test_enable (test_mode),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (update_entry == SLOT_W'(i)) begin
        slot_q[i] <= update_slot;
      end
    end
  end

  // PAYLOAD
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [LANE_W-1:0] data_next;
    logic [1:0] port_next;
    logic [1:0] base_next;
    logic [3:0] bank_read_next;
    logic [4*ROW_W-1:0] bank_row_next;
    logic [SPILL_ROW_W-1:0] spill_row_next;
    logic [LANE_W-1:0] data;
    logic [1:0] port;
    logic [1:0] base;
    logic [3:0] bank_read;
    logic [4*ROW_W-1:0] bank_row;
    logic [SPILL_ROW_W-1:0] spill_row;

    always_comb begin
      data_next = '0;
      port_next = '0;
      base_next = '0;
      bank_read_next = '0;
      bank_row_next = '0;
      spill_row_next = '0;
      for (int lane = 0; lane < PORTS; lane++) begin
        data_next = data_next | (lane_onehot[lane][i] ? lane_data[lane*LANE_W +: LANE_W] : '0);
        port_next = port_next | (lane_onehot[lane][i] ? 2'(lane) : 2'd0);
        base_next = base_next | (lane_onehot[lane][i] ? lane_base[lane*2 +: 2] : '0);
        bank_read_next = bank_read_next | (lane_onehot[lane][i] ? lane_bank_read[lane*4 +: 4] : '0);
        bank_row_next = bank_row_next | (lane_onehot[lane][i] ? lane_bank_row[lane*4*ROW_W +: 4*ROW_W] : '0);
        spill_row_next = spill_row_next | (lane_onehot[lane][i] ? lane_spill_row[lane*SPILL_ROW_W +: SPILL_ROW_W] : '0);
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (alloc[i]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= data_next;
      port <= port_next;
      base <= base_next;
      bank_read <= bank_read_next;
      bank_row <= bank_row_next;
      spill_row <= spill_row_next;
    end

    assign data_q[i] = data;
    assign port_q[i] = port;
    assign base_q[i] = base;
    assign bank_read_q[i] = bank_read;
    assign bank_row_q[i] = bank_row;
    assign spill_row_q[i] = spill_row;

    assign entry_vpn[i*VPN_W +: VPN_W] = data_q[i][LANE_VPN_LSB +: VPN_W];
    assign entry_ctx[i*CTX_W +: CTX_W] = data_q[i][LANE_CTX_LSB +: CTX_W];
  end

  // AGE MATRIX
  // A new entry is younger than every valid entry and than lower lanes of its own cycle.
  // Every valid lane allocates, so the lane valids open the gate without the entry search.
  logic age_clk;

  clock_gate u_age_gate (
    .clk         (clk),
    .enable      (|lane_valid),
    .test_enable (test_mode),
    .gated_clk   (age_clk)
  );

  for (genvar i = 0; i < DEPTH; i++) begin : g_age
    logic [DEPTH-1:0] arrived_before;

    always_comb begin
      arrived_before = valid_q;
      for (int lane = 0; lane < PORTS; lane++) begin
        arrived_before = arrived_before | (lane_onehot[lane][i] ? earlier_alloc[lane] : '0);
      end
    end

    always_ff @(posedge age_clk) begin
      if (alloc[i]) begin
        older_q[i] <= arrived_before;
      end else begin
        older_q[i] <= older_q[i] & ~alloc;
      end
    end
  end

  assign queue_busy = |valid_q;
  assign answer_pending = |answer_q;

  // CHECKS
  for (genvar lane = 0; lane < PORTS; lane++) begin : g_check
    always_ff @(posedge clk) begin
      if (check_enable && lane_valid[lane]) begin
        assert (|lane_onehot[lane] && (lane_onehot[lane] & earlier_alloc[lane]) == '0) else $error("request queue overflow on lane %0d", lane);
      end
    end
  end

  logic [DEPTH-1:0] converted;

  for (genvar i = 0; i < DEPTH; i++) begin : g_converted
    assign converted[i] = waiting_q[i] & (slot_q[i] == convert_slot);
  end

  always_ff @(posedge clk) begin
    if (check_enable && convert_valid) begin
      assert (|converted) else $error("fill answer for slot %0d without a waiting request", convert_slot);
    end
  end

  always_ff @(posedge clk) begin
    if (check_enable && lookup_take) begin
      assert (|oldest_ready) else $error("lookup issue with no ready entry");
    end
  end

  always_ff @(posedge clk) begin
    if (check_enable && answer_take) begin
      assert (|first_answer) else $error("answer issue with no answering entry");
    end
  end

endmodule
