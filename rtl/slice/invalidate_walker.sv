// Array clear after reset, invalidate probe and walks, and parity clear.
module invalidate_walker
  import tlb_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_mode,
  input  logic                    check_enable,      // checks only

  // INVALIDATE PORT
  input  logic                    inv_valid,
  input  logic [SINV_W-1:0]       inv_data,
  output logic                    inv_done,
  output logic                    inv_active,
  output logic                    init_done,

  // PARITY ERRORS
  input  logic                    result_parity_error,
  input  logic [2:0]              result_bad_size,
  input  logic [1:0]              result_bad_way,
  input  logic [VPN_W-1:0]        result_vpn,
  input  logic [CTX_W-1:0]        result_ctx,

  // LOCK
  output logic                    clear_request,
  output logic                    inv_request,
  output logic                    parity_request,
  input  logic                    clear_grant,
  input  logic                    inv_grant,
  input  logic                    parity_grant,

  // ARRAY
  input  logic [4*ENTRY_W-1:0]    bank_data,
  input  logic [2*ENTRY_W-1:0]    spill_data,
  output logic [3:0]              bank_enable,
  output logic [3:0]              bank_write,
  output logic [4*ROW_W-1:0]      bank_address,
  output logic                    spill_enable,
  output logic                    spill_write,
  output logic [SPILL_ROW_W-1:0]  spill_address,
  output logic [2*ENTRY_W-1:0]    spill_write_data,

  output logic                    walker_busy
);

  typedef enum logic [4:0] {
    IDLE,
    CLEAR_LOCK,
    CLEAR_MAIN,
    CLEAR_SPILL,
    CLEAR_END,
    INV_LOCK,
    PROBE_READ,
    PROBE_WRITE,
    WALK_READ,
    WALK_WRITE,
    WALK_SPILL_READ,
    WALK_SPILL_WRITE,
    ALL_MAIN,
    ALL_SPILL,
    INV_END,
    PARITY_LOCK,
    PARITY_MAIN,
    PARITY_SPILL,
    PARITY_END
  } walker_state_t;

  walker_state_t state;
  walker_state_t state_next;
  logic [ROW_W-1:0] row;
  logic [ROW_W-1:0] row_next;
  logic half;                          // banks 0+1, then 2+3
  logic half_next;

  // INVALIDATE REGISTER
  logic inv_clk;
  logic [1:0] inv_op;
  logic [CTX_W-1:0] inv_ctx;
  logic [VPN_W-1:0] inv_vpn;

  clock_gate u_inv_gate (
    .clk         (clk),
    .enable      (inv_valid),
    .test_enable (test_mode),
    .gated_clk   (inv_clk)
  );

  always_ff @(posedge inv_clk) begin
    inv_op <= (inv_data[SINV_OP_LSB +: 2] == INV_ADDR || inv_data[SINV_OP_LSB +: 2] == INV_CTX) ? inv_data[SINV_OP_LSB +: 2] : INV_ALL;
    inv_ctx <= inv_data[SINV_CTX_LSB +: CTX_W];
    inv_vpn <= inv_data[SINV_VPN_LSB +: VPN_W];
  end

  // PARITY CLEAR REGISTER
  logic parity_pending;
  logic parity_capture;
  logic parity_clk;
  logic [2:0] parity_size;
  logic [1:0] parity_way;
  logic [VPN_W-1:0] parity_vpn;
  logic [CTX_W-1:0] parity_ctx;

  assign parity_capture = result_parity_error & ~parity_pending;

  clock_gate u_parity_gate (
    .clk         (clk),
    .enable      (parity_capture),
    .test_enable (test_mode),
    .gated_clk   (parity_clk)
  );

  always_ff @(posedge parity_clk) begin
    parity_size <= result_bad_size;
    parity_way <= result_bad_way;
    parity_vpn <= result_vpn;
    parity_ctx <= result_ctx;
  end

  // PROBE ROWS
  // The by-address probe and the parity clear touch the three size rows and the spill row.
  logic parity_phase;
  logic [VPN_W-1:0] probe_vpn;
  logic [CTX_W-1:0] probe_ctx;
  logic [1:0] probe_base;
  logic [ROW_W-1:0] probe_row [3];
  logic [SPILL_ROW_W-1:0] probe_spill_row;

  assign parity_phase = (state == PARITY_MAIN) | (state == PARITY_SPILL);
  assign probe_vpn = parity_phase ? parity_vpn : inv_vpn;
  assign probe_ctx = parity_phase ? parity_ctx : inv_ctx;
  assign probe_base = bank_base_of(probe_vpn);
  assign probe_row[0] = row_of(probe_vpn, probe_ctx, SIZE_4K);
  assign probe_row[1] = row_of(probe_vpn, probe_ctx, SIZE_64K);
  assign probe_row[2] = row_of(probe_vpn, probe_ctx, SIZE_2M);
  assign probe_spill_row = spill_row_of(probe_vpn, probe_ctx);

  // ENTRY MATCHES
  logic [3:0] bank_page_match;
  logic [3:0] bank_ctx_match;
  logic [1:0] way_page_match;
  logic [1:0] way_ctx_match;
  logic [1:0] way_bad;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_check
    logic valid;
    logic [1:0] size;
    logic bad;
    logic ctx_match;
    logic page_match;

    entry_check u_check (
      .entry        (bank_data[bank*ENTRY_W +: ENTRY_W]),
      .ctx          (inv_ctx),
      .vpn          (inv_vpn),
      .valid        (valid),
      .size         (size),
      .parity_error (bad),
      .ctx_match    (ctx_match),
      .page_match   (page_match)
    );

    assign bank_page_match[bank] = page_match;
    assign bank_ctx_match[bank] = valid & ctx_match;
  end

  for (genvar way = 0; way < 2; way++) begin : g_way_check
    logic valid;
    logic [1:0] size;
    logic bad;
    logic ctx_match;
    logic page_match;

    entry_check u_check (
      .entry        (spill_data[way*ENTRY_W +: ENTRY_W]),
      .ctx          (inv_ctx),
      .vpn          (inv_vpn),
      .valid        (valid),
      .size         (size),
      .parity_error (bad),
      .ctx_match    (ctx_match),
      .page_match   (page_match)
    );

    assign way_page_match[way] = page_match;
    assign way_ctx_match[way] = valid & ctx_match;
    assign way_bad[way] = bad;
  end

  // SEQUENCE
  logic last_main_row;
  logic last_spill_row;

  assign last_main_row = row == 8'd255;
  assign last_spill_row = row == 8'd63;

  always_comb begin
    state_next = state;
    row_next = row;
    half_next = half;
    case (state)
      IDLE: begin
        row_next = '0;
        half_next = 1'b0;
        if (inv_active) begin
          state_next = INV_LOCK;
        end else if (parity_pending) begin
          state_next = PARITY_LOCK;
        end
      end
      CLEAR_LOCK: begin
        if (clear_grant) begin
          state_next = CLEAR_MAIN;
        end
      end
      CLEAR_MAIN: begin
        row_next = row + 1'b1;
        if (last_main_row) begin
          half_next = 1'b1;
          if (half) begin
            state_next = CLEAR_SPILL;
          end
        end
      end
      CLEAR_SPILL: begin
        row_next = row + 1'b1;
        if (last_spill_row) begin
          state_next = CLEAR_END;
        end
      end
      CLEAR_END: begin
        state_next = IDLE;
      end
      INV_LOCK: begin
        if (inv_grant) begin
          case (inv_op)
            INV_ADDR: state_next = PROBE_READ;
            INV_CTX: state_next = WALK_READ;
            default: state_next = ALL_MAIN;
          endcase
        end
      end
      PROBE_READ: begin
        state_next = PROBE_WRITE;
      end
      PROBE_WRITE: begin
        state_next = INV_END;
      end
      WALK_READ: begin
        state_next = WALK_WRITE;
      end
      WALK_WRITE: begin
        row_next = row + 1'b1;
        state_next = WALK_READ;
        if (last_main_row) begin
          half_next = 1'b1;
          if (half) begin
            state_next = WALK_SPILL_READ;
          end
        end
      end
      WALK_SPILL_READ: begin
        state_next = WALK_SPILL_WRITE;
      end
      WALK_SPILL_WRITE: begin
        row_next = row + 1'b1;
        state_next = last_spill_row ? INV_END : WALK_SPILL_READ;
      end
      ALL_MAIN: begin
        row_next = row + 1'b1;
        if (last_main_row) begin
          half_next = 1'b1;
          if (half) begin
            state_next = ALL_SPILL;
          end
        end
      end
      ALL_SPILL: begin
        row_next = row + 1'b1;
        if (last_spill_row) begin
          state_next = INV_END;
        end
      end
      INV_END: begin
        state_next = IDLE;
      end
      PARITY_LOCK: begin
        if (parity_grant) begin
          state_next = PARITY_MAIN;
        end
      end
      PARITY_MAIN: begin
        state_next = (|parity_way) ? PARITY_SPILL : PARITY_END;
      end
      PARITY_SPILL: begin
        state_next = PARITY_END;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= CLEAR_LOCK;
      row <= '0;
      half <= 1'b0;
      init_done <= 1'b0;
      inv_active <= 1'b0;
      inv_done <= 1'b0;
      parity_pending <= 1'b0;
    end else begin
      state <= state_next;
      row <= row_next;
      half <= half_next;
      if (state == CLEAR_END) begin
        init_done <= 1'b1;
      end
      if (inv_valid) begin
        inv_active <= 1'b1;
      end else if (state == INV_END) begin
        inv_active <= 1'b0;
      end
      inv_done <= state == INV_END;
      if (parity_capture) begin
        parity_pending <= 1'b1;
      end else if (state == PARITY_END) begin
        parity_pending <= 1'b0;
      end
    end
  end

  assign clear_request = (state == CLEAR_LOCK) | (state == CLEAR_MAIN) | (state == CLEAR_SPILL);
  assign inv_request = (state == INV_LOCK) | (state == PROBE_READ) | (state == PROBE_WRITE) | (state == WALK_READ) | (state == WALK_WRITE) | (state == WALK_SPILL_READ) | (state == WALK_SPILL_WRITE) | (state == ALL_MAIN) | (state == ALL_SPILL);
  // A pending clear stops issue at once, so the lookup that found it replays after it.
  assign parity_request = ((state == IDLE) & parity_pending & ~inv_active) | (state == PARITY_LOCK) | (state == PARITY_MAIN) | (state == PARITY_SPILL);

  // MAIN BANK COMMANDS
  // The clear and the walks take two banks at a time, so a slice never enables more than
  // two banks for the whole length of a sequence.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [1:0] bank_size;
    logic probed;
    logic in_half;
    logic [ROW_W-1:0] size_row;
    logic [3:0] parity_bank;

    assign bank_size = 2'(bank) - probe_base;
    assign probed = bank_size != 2'd3;
    assign in_half = half == 1'(bank / 2);
    assign parity_bank = {1'b0, parity_size};

    always_comb begin
      case (bank_size)
        2'd0: size_row = probe_row[0];
        2'd1: size_row = probe_row[1];
        default: size_row = probe_row[2];
      endcase
    end

    always_comb begin
      bank_enable[bank] = 1'b0;
      bank_write[bank] = 1'b0;
      bank_address[bank*ROW_W +: ROW_W] = row;
      case (state)
        CLEAR_MAIN, ALL_MAIN: begin
          bank_enable[bank] = in_half;
          bank_write[bank] = in_half;
        end
        PROBE_READ: begin
          bank_enable[bank] = probed;
          bank_address[bank*ROW_W +: ROW_W] = size_row;
        end
        PROBE_WRITE: begin
          bank_enable[bank] = probed & bank_page_match[bank];
          bank_write[bank] = probed & bank_page_match[bank];
          bank_address[bank*ROW_W +: ROW_W] = size_row;
        end
        WALK_READ: begin
          bank_enable[bank] = in_half;
        end
        WALK_WRITE: begin
          bank_enable[bank] = in_half & bank_ctx_match[bank];
          bank_write[bank] = in_half & bank_ctx_match[bank];
        end
        PARITY_MAIN: begin
          bank_enable[bank] = parity_bank[bank_size];
          bank_write[bank] = parity_bank[bank_size];
          bank_address[bank*ROW_W +: ROW_W] = size_row;
        end
        default: begin
          bank_address[bank*ROW_W +: ROW_W] = '0;
        end
      endcase
    end
  end

  // SPILL COMMANDS
  // Every spill change rewrites the row read in the cycle before, with chosen ways zeroed.
  logic [1:0] way_clear;

  always_comb begin
    spill_enable = 1'b0;
    spill_write = 1'b0;
    spill_address = '0;
    way_clear = 2'b11;
    case (state)
      CLEAR_SPILL, ALL_SPILL: begin
        spill_enable = 1'b1;
        spill_write = 1'b1;
        spill_address = row[SPILL_ROW_W-1:0];
      end
      PROBE_READ: begin
        spill_enable = 1'b1;
        spill_address = probe_spill_row;
      end
      PROBE_WRITE: begin
        way_clear = way_page_match;
        spill_enable = |way_page_match;
        spill_write = |way_page_match;
        spill_address = probe_spill_row;
      end
      WALK_SPILL_READ: begin
        spill_enable = 1'b1;
        spill_address = row[SPILL_ROW_W-1:0];
      end
      WALK_SPILL_WRITE: begin
        way_clear = way_ctx_match;
        spill_enable = |way_ctx_match;
        spill_write = |way_ctx_match;
        spill_address = row[SPILL_ROW_W-1:0];
      end
      PARITY_MAIN: begin
        spill_enable = |parity_way;
        spill_address = probe_spill_row;
      end
      PARITY_SPILL: begin
        way_clear = way_bad;
        spill_enable = |way_bad;
        spill_write = |way_bad;
        spill_address = probe_spill_row;
      end
      default: begin
      end
    endcase
  end

  // All-ones way_clear outside the RMW states keeps unread data off the bus.
  assign spill_write_data[0 +: ENTRY_W] = way_clear[0] ? '0 : spill_data[0 +: ENTRY_W];
  assign spill_write_data[ENTRY_W +: ENTRY_W] = way_clear[1] ? '0 : spill_data[ENTRY_W +: ENTRY_W];

  assign walker_busy = (state != IDLE) | inv_active | parity_pending | (|inv_done);

  // CHECKS
  always_ff @(posedge clk) begin
    if (check_enable && inv_valid) begin
      assert (~inv_active) else $error("second invalidate before inv_done");
    end
  end

endmodule
