// Fill buffer, tag check and the locked fill sequence with victim spill.
module fill_control
  import tlb_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_mode,
  input  logic                    check_enable,      // checks only

  // FILL PORT
  input  logic                    fill_valid,
  input  logic [SFILL_W-1:0]      fill_data,
  output logic                    fill_credit,
  output logic                    fill_drop,

  // REPLAY CHECK
  input  logic [VPN_W-1:0]        issue_vpn,
  input  logic [CTX_W-1:0]        issue_ctx,
  output logic                    replay,

  // MISS STATE
  input  logic [DEPTH-1:0]        miss_outstanding,
  input  logic [DEPTH-1:0]        miss_marked,
  input  logic [DEPTH*VPN_W-1:0]  entry_vpn,
  input  logic [DEPTH*CTX_W-1:0]  entry_ctx,

  // LOCK
  input  logic                    inv_active,
  output logic                    lock_request,
  input  logic                    lock_grant,

  // ARRAY
  input  logic [4*ENTRY_W-1:0]    bank_data,
  input  logic [2*ENTRY_W-1:0]    spill_data,
  output logic [3:0]              bank_enable,
  output logic [3:0]              bank_write,
  output logic [4*ROW_W-1:0]      bank_address,
  output logic [ENTRY_W-1:0]      main_write_data,
  output logic                    spill_enable,
  output logic                    spill_write,
  output logic [SPILL_ROW_W-1:0]  spill_address,
  output logic [2*ENTRY_W-1:0]    spill_write_data,

  // ANSWERS
  input  logic                    answer_pending,
  input  logic                    answer_in_flight,
  output logic                    convert_valid,
  output logic [SLOT_W-1:0]       convert_slot,
  output logic                    answer_fault,
  output logic [1:0]              answer_size,
  output logic [PPN_W-1:0]        answer_ppn,
  output logic [1:0]              answer_perm,

  // ERROR INJECTION
  input  logic [1:0]              err_inject,       // {target, arm}
  output logic                    err_inject_used,

  output logic                    fill_busy
);

  typedef enum logic [2:0] {
    IDLE,
    LOCK,
    READ,
    WRITE,
    VICTIM_READ,
    VICTIM_WRITE,
    RELEASE,
    ANSWER
  } fill_state_t;

  fill_state_t state;
  fill_state_t state_next;

  // FILL BUFFER
  // Entry 0 is always the head, so the sequence reads its fields straight from flops.
  logic [SFILL_W-1:0] buffer [2];
  logic [1:0] buffer_valid;
  logic pop;
  logic [SFILL_W-1:0] head_data;
  logic [1:0] buffer_load;
  logic shift;

  assign shift = pop & buffer_valid[1];
  assign buffer_load[0] = shift | (fill_valid & (~buffer_valid[0] | (pop & ~buffer_valid[1])));
  assign buffer_load[1] = fill_valid & ((buffer_valid[0] & ~pop) | shift);

  for (genvar slot = 0; slot < 2; slot++) begin : g_buffer
    logic buffer_clk;
    logic [SFILL_W-1:0] data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (buffer_load[slot]),
      .test_enable (test_mode),
      .gated_clk   (buffer_clk)
    );

    if (slot == 0) begin : g_head
      always_ff @(posedge buffer_clk) begin
        data <= shift ? buffer[1] : fill_data;
      end
    end else begin : g_tail
      always_ff @(posedge buffer_clk) begin
        data <= fill_data;
      end
    end

    assign buffer[slot] = data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_valid <= '0;
    end else begin
      buffer_valid[0] <= (buffer_valid[0] & ~pop) | buffer_load[0];
      buffer_valid[1] <= (buffer_valid[1] & ~pop) | buffer_load[1];
    end
  end

  assign head_data = buffer[0];

  // HEAD FIELDS
  logic [SLOT_W-1:0] fill_slot;
  logic [CTX_W-1:0] fill_ctx;
  logic [VPN_W-1:0] fill_vpn;
  logic [1:0] fill_size;
  logic [PPN_W-1:0] fill_ppn;
  logic [1:0] fill_perm;
  logic fill_fault;
  logic [VPN_W-1:0] page_mask;

  assign fill_slot = head_data[SFILL_SLOT_LSB +: SLOT_W];
  assign fill_ctx = head_data[SFILL_CTX_LSB +: CTX_W];
  assign fill_vpn = head_data[SFILL_VPN_LSB +: VPN_W];
  assign fill_size = head_data[SFILL_SIZE_LSB +: 2];
  assign fill_ppn = head_data[SFILL_PPN_LSB +: PPN_W];
  assign fill_perm = head_data[SFILL_PERM_LSB +: 2];
  assign fill_fault = head_data[SFILL_FAULT_BIT];
  assign page_mask = low_mask_of(fill_size);

  assign answer_fault = fill_fault;
  assign answer_size = fill_size;
  assign answer_ppn = fill_ppn;
  assign answer_perm = fill_perm;

  // REPLAY CHECK
  // A miss in the 2 MB region of a fill still in the buffer goes back to ready.
  logic [1:0] region_match;

  for (genvar slot = 0; slot < 2; slot++) begin : g_replay
    assign region_match[slot] = buffer_valid[slot] & (buffer[slot][SFILL_CTX_LSB +: CTX_W] == issue_ctx) & (buffer[slot][SFILL_VPN_LSB + 9 +: 28] == issue_vpn[36:9]);
  end

  assign replay = |region_match;

  // TAG CHECK
  logic [VPN_W-1:0] miss_vpn;
  logic [CTX_W-1:0] miss_ctx;
  logic slot_outstanding;
  logic slot_marked;
  logic tag_match;
  logic install;

  always_comb begin
    miss_vpn = '0;
    miss_ctx = '0;
    slot_outstanding = 1'b0;
    slot_marked = 1'b0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (fill_slot == SLOT_W'(slot)) begin
        miss_vpn = entry_vpn[slot*VPN_W +: VPN_W];
        miss_ctx = entry_ctx[slot*CTX_W +: CTX_W];
        slot_outstanding = miss_outstanding[slot];
        slot_marked = miss_marked[slot];
      end
    end
  end

  assign tag_match = slot_outstanding & (miss_vpn == fill_vpn) & (miss_ctx == fill_ctx);
  assign install = ~fill_fault & (fill_size != 2'd3) & ~slot_marked;

  // NEW ENTRY
  logic [1:0] target_bank;
  logic [ROW_W-1:0] target_row;
  logic [SPILL_ROW_W-1:0] new_spill_row;
  logic [ENTRY_W-1:0] new_entry;

  assign target_bank = bank_base_of(fill_vpn) + fill_size;
  assign target_row = row_of(fill_vpn, fill_ctx, fill_size);
  assign new_spill_row = spill_row_of(fill_vpn, fill_ctx);

  always_comb begin
    new_entry = '0;
    new_entry[ENT_VALID_BIT] = 1'b1;
    new_entry[ENT_SIZE_LSB +: 2] = fill_size;
    new_entry[ENT_CTX_LSB +: CTX_W] = fill_ctx;
    new_entry[ENT_VPN_LSB +: VPN_W] = fill_vpn & ~page_mask;
    new_entry[ENT_PPN_LSB +: PPN_W] = fill_ppn & ~page_mask[PPN_W-1:0];
    new_entry[ENT_PERM_LSB +: 2] = fill_perm;
    new_entry[ENT_PARITY_BIT] = ^new_entry[ENT_PARITY_BIT-1:0];
  end

  // TARGET ROW AND SPILL COPIES
  // The target bank is registered from the stable head, keeping the fold off the data select.
  logic [3:0] target_onehot;
  logic [ENTRY_W-1:0] target_data;
  logic target_valid;
  logic [1:0] target_size;
  logic target_bad;
  logic target_ctx_match;
  logic target_page_match;
  logic victim_found;
  logic [1:0] copy;

  always_ff @(posedge clk) begin
    target_onehot <= 4'(1 << target_bank);
  end

  always_comb begin
    target_data = '0;
    for (int bank = 0; bank < 4; bank++) begin
      target_data = target_data | (target_onehot[bank] ? bank_data[bank*ENTRY_W +: ENTRY_W] : '0);
    end
  end

  entry_check u_target (
    .entry        (target_data),
    .ctx          (fill_ctx),
    .vpn          (fill_vpn),
    .valid        (target_valid),
    .size         (target_size),
    .parity_error (target_bad),
    .ctx_match    (target_ctx_match),
    .page_match   (target_page_match)
  );

  assign victim_found = target_valid & ~target_bad & (target_size != 2'd3) & ~(target_page_match & (target_size == fill_size));

  for (genvar way = 0; way < 2; way++) begin : g_copy
    logic valid;
    logic [1:0] size;
    logic bad;
    logic ctx_match;
    logic page_match;

    entry_check u_check (
      .entry        (spill_data[way*ENTRY_W +: ENTRY_W]),
      .ctx          (fill_ctx),
      .vpn          (fill_vpn),
      .valid        (valid),
      .size         (size),
      .parity_error (bad),
      .ctx_match    (ctx_match),
      .page_match   (page_match)
    );

    assign copy[way] = page_match & (size == fill_size);
  end

  // VICTIM REGISTER
  logic [ENTRY_W-1:0] victim;
  logic victim_clk;
  logic [SPILL_ROW_W-1:0] victim_spill_row;

  clock_gate u_victim_gate (
    .clk         (clk),
    .enable      (state == WRITE),
    .test_enable (test_mode),
    .gated_clk   (victim_clk)
  );

  always_ff @(posedge victim_clk) begin
    victim <= target_data;
  end

  assign victim_spill_row = spill_row_of(victim[ENT_VPN_LSB +: VPN_W], victim[ENT_CTX_LSB +: CTX_W]);

  // VICTIM WAY
  // An empty or corrupt way takes the victim, otherwise the toggle picks one.
  logic [1:0] way_free;
  logic victim_way;
  logic toggle;

  for (genvar way = 0; way < 2; way++) begin : g_free
    assign way_free[way] = ~spill_data[way*ENTRY_W + ENT_VALID_BIT] | (^spill_data[way*ENTRY_W +: ENTRY_W]);
  end

  assign victim_way = way_free[0] ? 1'b0 : (way_free[1] ? 1'b1 : toggle);

  // ERROR INJECTION
  logic inject_spent;
  logic inject_main;
  logic inject_spill;

  assign inject_main = err_inject[0] & ~err_inject[1] & ~inject_spent & (state == WRITE);
  assign inject_spill = err_inject[0] & err_inject[1] & ~inject_spent & (state == VICTIM_WRITE);

  logic [ENTRY_W-1:0] victim_entry;

  assign victim_entry = {victim[ENT_PARITY_BIT] ^ inject_spill, victim[ENT_PARITY_BIT-1:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      inject_spent <= 1'b0;
      err_inject_used <= 1'b0;
      toggle <= 1'b0;
    end else begin
      if (inject_main | inject_spill) begin
        inject_spent <= 1'b1;
      end else if (!err_inject[0]) begin
        inject_spent <= 1'b0;
      end
      err_inject_used <= inject_main | inject_spill;
      if (state == VICTIM_WRITE && way_free == 2'b00) begin
        toggle <= ~toggle;
      end
    end
  end

  // SEQUENCE
  always_comb begin
    state_next = state;
    pop = 1'b0;
    case (state)
      IDLE: begin
        if (buffer_valid[0]) begin
          if (!tag_match) begin
            pop = 1'b1;
          end else if (install) begin
            state_next = LOCK;
          end else begin
            state_next = RELEASE;
          end
        end
      end
      LOCK: begin
        if (lock_grant) begin
          state_next = READ;
        end else if (!install) begin
          state_next = RELEASE;
        end
      end
      READ: begin
        state_next = WRITE;
      end
      WRITE: begin
        state_next = victim_found ? VICTIM_READ : RELEASE;
      end
      VICTIM_READ: begin
        state_next = VICTIM_WRITE;
      end
      VICTIM_WRITE: begin
        state_next = RELEASE;
      end
      RELEASE: begin
        state_next = ANSWER;
      end
      default: begin
        if (!answer_pending && !answer_in_flight) begin
          state_next = IDLE;
          pop = 1'b1;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      fill_credit <= 1'b0;
      fill_drop <= 1'b0;
    end else begin
      state <= state_next;
      fill_credit <= pop;
      fill_drop <= pop & (state == IDLE);
    end
  end

  // No fill starts while an invalidate is open; its mark may still stop the write.
  assign lock_request = ((state == LOCK) & (lock_grant | (install & ~inv_active))) | (state == READ) | (state == WRITE) | (state == VICTIM_READ) | (state == VICTIM_WRITE);
  assign convert_valid = state == RELEASE;
  assign convert_slot = fill_slot;

  // ARRAY COMMANDS
  logic main_access;

  assign main_access = (state == READ) | (state == WRITE);

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign bank_enable[bank] = main_access & (target_bank == 2'(bank));
    assign bank_write[bank] = (state == WRITE) & (target_bank == 2'(bank));
    assign bank_address[bank*ROW_W +: ROW_W] = main_access ? target_row : '0;
  end

  always_comb begin
    main_write_data = '0;
    if (state == WRITE) begin
      main_write_data = new_entry;
      main_write_data[ENT_PARITY_BIT] = new_entry[ENT_PARITY_BIT] ^ inject_main;
    end
  end

  always_comb begin
    spill_enable = 1'b0;
    spill_write = 1'b0;
    spill_address = '0;
    spill_write_data = '0;
    case (state)
      READ: begin
        spill_enable = 1'b1;
        spill_address = new_spill_row;
      end
      WRITE: begin
        spill_enable = |copy;
        spill_write = |copy;
        spill_address = new_spill_row;
        spill_write_data[0 +: ENTRY_W] = copy[0] ? '0 : spill_data[0 +: ENTRY_W];
        spill_write_data[ENTRY_W +: ENTRY_W] = copy[1] ? '0 : spill_data[ENTRY_W +: ENTRY_W];
      end
      VICTIM_READ: begin
        spill_enable = 1'b1;
        spill_address = victim_spill_row;
      end
      VICTIM_WRITE: begin
        spill_enable = 1'b1;
        spill_write = 1'b1;
        spill_address = victim_spill_row;
        spill_write_data = spill_data;
        // Fixed halves, since one front end wrote an indexed part-select with a one-bit index as zeros.
        if (victim_way) begin
          spill_write_data[ENTRY_W +: ENTRY_W] = victim_entry;
        end else begin
          spill_write_data[0 +: ENTRY_W] = victim_entry;
        end
      end
      default: begin
      end
    endcase
  end

  assign fill_busy = (|buffer_valid) | (state != IDLE);

  // CHECKS
  always_ff @(posedge clk) begin
    if (check_enable && fill_valid) begin
      assert (~buffer_valid[1] | pop) else $error("fill buffer overflow");
    end
  end

endmodule
