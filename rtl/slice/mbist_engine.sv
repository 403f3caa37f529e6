// March C- memory test of the four banks, two at a time, then the spill array.
module mbist_engine
  import tlb_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_mode,

  input  logic                    mbist_mode,
  input  logic                    bist_start,
  output logic                    bist_done,
  output logic                    bist_fail,

  // LOCK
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

  output logic                    bist_busy
);

  typedef enum logic [1:0] {
    IDLE,
    LOCK,
    RUN,
    DRAIN
  } bist_state_t;

  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
  bist_state_t state;
  logic [1:0] part;                    // banks 0+1, banks 2+3, spill
  logic [2:0] element;
  logic [ROW_W-1:0] row;
  logic second;                        // write half of a read-write element

  logic run;
  logic two_step;
  logic is_read;
  logic expect_one;
  logic write_one;
  logic descending;
  logic [ROW_W-1:0] last_row;
  logic [ROW_W-1:0] address;

  assign run = state == RUN;
  assign two_step = (element != 3'd0) & (element != 3'd5);
  assign is_read = (element == 3'd5) | (two_step & ~second);
  assign expect_one = (element == 3'd2) | (element == 3'd4);
  assign write_one = (element == 3'd1) | (element == 3'd3);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign last_row = (part == 2'd2) ? 8'd63 : 8'd255;
  assign address = descending ? last_row - row : row;

  // SEQUENCE
  logic step_clk;
  logic end_of_element;

  assign end_of_element = (row == last_row) & ~(two_step & ~second);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (bist_start && mbist_mode) begin
            state <= LOCK;
          end
        end
        LOCK: begin
          if (lock_grant) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (end_of_element && element == 3'd5 && part == 2'd2) begin
            state <= DRAIN;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (run | (state == LOCK) | reset),
    .test_enable (test_mode),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (reset || state == LOCK) begin
      part <= '0;
      element <= '0;
      row <= '0;
      second <= 1'b0;
    end else if (two_step && !second) begin
      second <= 1'b1;
    end else begin
      second <= 1'b0;
      if (row == last_row) begin
        row <= '0;
        if (element == 3'd5) begin
          element <= '0;
          part <= part + 1'b1;
        end else begin
          element <= element + 1'b1;
        end
      end else begin
        row <= row + 1'b1;
      end
    end
  end

  // RESULT CHECK
  // Read data is compared in the cycle after the read, against the part that was read.
  logic check;
  logic check_one;
  logic [2:0] check_part;              // one-hot, so each compare runs in parallel
  logic [2:0] part_mismatch;
  logic mismatch;

  always_ff @(posedge clk) begin
    if (reset) begin
      check <= 1'b0;
    end else begin
      check <= run & is_read;
    end
  end

  always_ff @(posedge step_clk) begin
    check_one <= expect_one;
    check_part <= {part == 2'd2, part == 2'd1, part == 2'd0};
  end

  assign part_mismatch[0] = check_part[0] & (bank_data[0 +: 2*ENTRY_W] != {2*ENTRY_W{check_one}});
  assign part_mismatch[1] = check_part[1] & (bank_data[2*ENTRY_W +: 2*ENTRY_W] != {2*ENTRY_W{check_one}});
  assign part_mismatch[2] = check_part[2] & (spill_data != {2*ENTRY_W{check_one}});
  assign mismatch = check & (|part_mismatch);

  always_ff @(posedge clk) begin
    if (reset) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else if (state == IDLE && bist_start && mbist_mode) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      if (state == DRAIN) begin
        bist_done <= 1'b1;
      end
      if (mismatch) begin
        bist_fail <= 1'b1;
      end
    end
  end

  assign lock_request = (state == LOCK) | run | (state == DRAIN);

  // ARRAY COMMANDS
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign bank_enable[bank] = run & (part == 2'(bank / 2));
    assign bank_write[bank] = run & (part == 2'(bank / 2)) & ~is_read;
    assign bank_address[bank*ROW_W +: ROW_W] = run ? address : '0;
  end

  assign main_write_data = {ENTRY_W{run & write_one}};
  assign spill_enable = run & (part == 2'd2);
  assign spill_write = run & (part == 2'd2) & ~is_read;
  assign spill_address = run ? address[SPILL_ROW_W-1:0] : '0;
  assign spill_write_data = {2*ENTRY_W{run & write_one}};

  assign bist_busy = (state != IDLE) | check;

endmodule
