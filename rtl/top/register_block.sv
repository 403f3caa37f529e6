// Register file in the core domain, BIST sequencing and the event counters.
module register_block
  import tlb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              mbist_mode,
  input  logic              access,
  input  logic              access_write,
  input  logic [5:0]        access_index,     // word address, reg_addr[7:2]
  input  logic [31:0]       access_wdata,
  output logic [31:0]       read_data,
  input  logic              init_done,
  input  logic              inv_busy,
  input  logic [SLICES-1:0] slice_enable,
  input  logic [SLICES-1:0] parity_error,
  input  logic [SLICES-1:0] fill_drop,
  input  logic [SLICES-1:0] err_inject_used,
  input  logic [SLICES-1:0] bist_done,
  input  logic [SLICES-1:0] bist_fail,
  output logic [1:0]        err_inject [SLICES],
  output logic [SLICES-1:0] bist_start
);

  // REGISTER MAP
  localparam logic [5:0] ID_INDEX = 6'h00;
  localparam logic [5:0] SCRATCH_INDEX = 6'h01;
  localparam logic [5:0] STATUS_INDEX = 6'h02;
  localparam logic [5:0] BIST_CTRL_INDEX = 6'h03;
  localparam logic [5:0] BIST_STATUS_INDEX = 6'h04;
  localparam logic [5:0] PARITY_COUNT_INDEX = 6'h05;
  localparam logic [5:0] ERR_INJECT_INDEX = 6'h06;
  localparam logic [5:0] FILL_DROP_COUNT_INDEX = 6'h07;
  localparam logic [31:0] ID_VALUE = 32'h4B54_4C42;

  // BIST ROWS
  localparam logic [SLICES-1:0] SOUTH_ROW = 8'h0F;
  localparam logic [SLICES-1:0] NORTH_ROW = 8'hF0;

  // A slice clears its done and fail levels a few cycles after its start pulse, so they are
  // ignored for GUARD_CYCLES after each start.
  localparam logic [2:0] GUARD_CYCLES = 3'd7;

  typedef enum logic [1:0] {
    BIST_IDLE,
    BIST_SOUTH,
    BIST_NORTH
  } bist_state_t;

  logic write;

  // WRITE DECODE
  assign write = access & access_write;

  // SLICE STATUS
  // The slices lie up to the far end of the block, so their pulses and levels are registered here
  // before any counting or decoding.
  logic [SLICES-1:0] parity_error_q;
  logic [SLICES-1:0] fill_drop_q;
  logic [SLICES-1:0] inject_used_q;
  logic [SLICES-1:0] slice_done_q;
  logic [SLICES-1:0] slice_fail_q;
  logic [SLICES-1:0] slice_enable_q;
  logic              status_clk;

  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (~rst_n | ({parity_error, fill_drop, err_inject_used, bist_done, bist_fail, slice_enable}
                            != {parity_error_q, fill_drop_q, inject_used_q, slice_done_q, slice_fail_q, slice_enable_q})),
    .test_enable (test_mode),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!rst_n) begin
      parity_error_q <= '0;
      fill_drop_q <= '0;
      inject_used_q <= '0;
      slice_done_q <= '0;
      slice_fail_q <= '0;
      slice_enable_q <= '0;
    end else begin
      parity_error_q <= parity_error;
      fill_drop_q <= fill_drop;
      inject_used_q <= err_inject_used;
      slice_done_q <= bist_done;
      slice_fail_q <= bist_fail;
      slice_enable_q <= slice_enable;
    end
  end

  // SCRATCH
  logic [31:0] scratch_q;
  logic        scratch_clk;

  clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      (~rst_n | (write & (access_index == SCRATCH_INDEX))),
    .test_enable (test_mode),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (!rst_n) begin
      scratch_q <= '0;
    end else begin
      scratch_q <= access_wdata;
    end
  end

  // BIST SEQUENCE
  bist_state_t       bist_state_q;
  logic [2:0]        guard_q;
  logic [SLICES-1:0] bist_done_q;
  logic [SLICES-1:0] bist_fail_q;
  logic [SLICES-1:0] bist_start_q;
  logic [SLICES-1:0] active_row;
  logic              row_finished;
  logic              bist_begin;

  assign bist_begin = write & (access_index == BIST_CTRL_INDEX) & access_wdata[0] & mbist_mode & (bist_state_q == BIST_IDLE);
  assign active_row = (bist_state_q == BIST_SOUTH) ? SOUTH_ROW : ((bist_state_q == BIST_NORTH) ? NORTH_ROW : '0);
  assign row_finished = (guard_q == 3'd0) & ((slice_done_q & active_row) == active_row);

  logic bist_clk;

  clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (~rst_n | bist_begin | (bist_state_q != BIST_IDLE) | (bist_start_q != '0)),
    .test_enable (test_mode),
    .gated_clk   (bist_clk)
  );

  always_ff @(posedge bist_clk) begin
    if (!rst_n) begin
      bist_state_q <= BIST_IDLE;
      guard_q <= '0;
      bist_done_q <= '0;
      bist_fail_q <= '0;
      bist_start_q <= '0;
    end else begin
      bist_start_q <= '0;
      if (guard_q != 3'd0) begin
        guard_q <= guard_q - 3'd1;
      end
      if (bist_begin) begin
        bist_state_q <= BIST_SOUTH;
        guard_q <= GUARD_CYCLES;
        bist_done_q <= '0;
        bist_fail_q <= '0;
        bist_start_q <= SOUTH_ROW;
      end else if (bist_state_q != BIST_IDLE && guard_q == 3'd0) begin
        bist_done_q <= (bist_done_q & ~active_row) | (slice_done_q & active_row);
        bist_fail_q <= (bist_fail_q & ~active_row) | (slice_fail_q & active_row);
        if (row_finished && bist_state_q == BIST_SOUTH) begin
          bist_state_q <= BIST_NORTH;
          guard_q <= GUARD_CYCLES;
          bist_start_q <= NORTH_ROW;
        end else if (row_finished) begin
          bist_state_q <= BIST_IDLE;
        end
      end
    end
  end

  assign bist_start = bist_start_q;

  // EVENT COUNTERS
  // Any write clears a counter; events of the same cycle are still counted.
  logic [15:0] parity_count_q;
  logic [15:0] fill_drop_count_q;
  logic        parity_clear;
  logic        fill_drop_clear;

  assign parity_clear = write & (access_index == PARITY_COUNT_INDEX);
  assign fill_drop_clear = write & (access_index == FILL_DROP_COUNT_INDEX);

  event_counter u_parity_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .clear     (parity_clear),
    .events    (parity_error_q),
    .count     (parity_count_q)
  );

  event_counter u_fill_drop_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .clear     (fill_drop_clear),
    .events    (fill_drop_q),
    .count     (fill_drop_count_q)
  );

  // ERROR INJECTION
  logic       inject_arm_q;
  logic       inject_target_q;
  logic [2:0] inject_slice_q;
  logic       inject_used;

  assign inject_used = inject_used_q[inject_slice_q];

  logic inject_clk;

  clock_gate u_inject_gate (
    .clk         (clk),
    .enable      (~rst_n | (write & (access_index == ERR_INJECT_INDEX)) | inject_used),
    .test_enable (test_mode),
    .gated_clk   (inject_clk)
  );

  always_ff @(posedge inject_clk) begin
    if (!rst_n) begin
      inject_arm_q <= 1'b0;
      inject_target_q <= 1'b0;
      inject_slice_q <= '0;
    end else if (write && access_index == ERR_INJECT_INDEX) begin
      inject_arm_q <= access_wdata[0];
      inject_target_q <= access_wdata[1];
      inject_slice_q <= access_wdata[6:4];
    end else if (inject_used) begin
      inject_arm_q <= 1'b0;
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      err_inject[s] = {inject_target_q, inject_arm_q & (inject_slice_q == 3'(s))};
    end
  end

  // READ
  always_comb begin
    case (access_index)
      ID_INDEX: read_data = ID_VALUE;
      SCRATCH_INDEX: read_data = scratch_q;
      STATUS_INDEX: read_data = {16'b0, slice_enable_q, 5'b0, bist_state_q != BIST_IDLE, inv_busy, init_done};
      BIST_CTRL_INDEX: read_data = {31'b0, bist_state_q != BIST_IDLE};
      BIST_STATUS_INDEX: read_data = {16'b0, bist_fail_q, bist_done_q};
      PARITY_COUNT_INDEX: read_data = {16'b0, parity_count_q};
      ERR_INJECT_INDEX: read_data = {25'b0, inject_slice_q, 2'b0, inject_target_q, inject_arm_q};
      FILL_DROP_COUNT_INDEX: read_data = {16'b0, fill_drop_count_q};
      default: read_data = '0;
    endcase
  end

endmodule
