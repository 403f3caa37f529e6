// Per-slice response buffers and the per-port round-robin choice among them into one response register.
module response_crossbar
  import tlb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              check_enable,  // checks only
  input  logic [SLICES-1:0] slice_rsp_valid,
  input  logic [1:0]        slice_rsp_port [SLICES],
  input  logic [RSP_W-1:0]  slice_rsp_data [SLICES],
  output logic [SLICES-1:0] slice_rsp_ready,
  output logic [PORTS-1:0]  push,
  output logic [RSP_W-1:0]  push_data [PORTS],
  input  logic [PORTS-1:0]  credit_return
);

  localparam int OUTPUT_DEPTH = 3;   // entries of each port_output
  localparam int CREDIT_W = $clog2(OUTPUT_DEPTH + 1);
  localparam int HELD_W = RSP_W + 2;

  logic [SLICES-1:0]   held_valid;
  logic [1:0]          held_port [SLICES];
  logic [RSP_W-1:0]    held_data [SLICES];
  logic [SLICES-1:0]   held_pop;
  logic [SLICES-1:0]   request [PORTS];
  logic [SLICES-1:0]   grant [PORTS];
  logic [PORTS-1:0]    can_load;
  logic [PORTS-1:0]    load;
  logic [PORTS-1:0]    move;
  logic [PORTS-1:0]    valid_q;
  logic [CREDIT_W-1:0] credit_q [PORTS];
  logic [RSP_W-1:0]    selected [PORTS];
  logic [SLICES-1:0]   mask_q [PORTS];           // slices above the last grant of each port
  logic [SLICES-1:0]   beats [PORTS][SLICES];    // beats[p][s][t]: slice t wins over slice s at port p
  logic [SLICES-1:0]   same_port [SLICES];
  logic [SLICES-1:0]   beaten_by [SLICES];
  logic [SLICES-1:0]   unopposed;
  logic                credit_clk;

  // SLICE BUFFERS
  // Each slice hands its response to a two-entry buffer beside its pins, whose ready is a
  // register. The ready into a slice therefore depends on nothing from the other slices, and
  // the round robin below reads only registers of the top.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [HELD_W-1:0] head_entry;

    skid_buffer #(
      .WIDTH (HELD_W)
    ) u_buffer (
      .clk          (clk),
      .rst_n        (rst_n),
      .early_rst_n  (rst_n),
      .test_mode    (test_mode),
      .check_enable (check_enable),
      .enable       (1'b1),
      .push_valid   (slice_rsp_valid[s]),
      .push_data    ({slice_rsp_port[s], slice_rsp_data[s]}),
      .ready        (slice_rsp_ready[s]),
      .head_valid   (held_valid[s]),
      .head_data    (head_entry),
      .pop          (held_pop[s])
    );

    assign held_port[s] = head_entry[RSP_W +: 2];
    assign held_data[s] = head_entry[RSP_W-1:0];
  end

  // REQUESTS
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SLICES; s++) begin
        request[p][s] = held_valid[s] & (held_port[s] == 2'(p));
      end
    end
  end

  // The register takes a new response when it is empty or hands its own to the port this cycle.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      move[p] = valid_q[p] & (credit_q[p] != '0);
      can_load[p] = rst_n & (~valid_q[p] | (credit_q[p] != '0));
      load[p] = can_load[p] & (request[p] != '0);
    end
  end

  // ROUND ROBIN
  // Slice t wins over slice s when t is above the port's last grant and s is not, or when both
  // are alike and t is the lower one. The matrix form keeps the pop a few gates from the buffer
  // heads, because it runs the length of the spine and back.

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int t = 0; t < SLICES; t++) begin
          if (t < s) begin
            beats[p][s][t] = mask_q[p][t] | ~mask_q[p][s];
          end else if (t > s) begin
            beats[p][s][t] = mask_q[p][t] & ~mask_q[p][s];
          end else begin
            beats[p][s][t] = 1'b0;
          end
        end
      end
    end
  end

  // A slice is taken when no slice bound for the same port wins over it. Selecting the winner
  // relation by the slice's own port keeps the port decode off the long side of the path.

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int t = 0; t < SLICES; t++) begin
        same_port[s][t] = (held_port[t] == held_port[s]);
        beaten_by[s][t] = beats[held_port[s]][s][t];
      end
      unopposed[s] = ((held_valid & same_port[s] & beaten_by[s]) == '0);
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SLICES; s++) begin
        grant[p][s] = request[p][s] & unopposed[s];
      end
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_order
    logic mask_clk;
    logic [SLICES-1:0] above_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (~rst_n | load[p]),
      .test_enable (test_mode),
      .gated_clk   (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      if (!rst_n) begin
        above_q <= '1;
      end else begin
        for (int s = 0; s < SLICES; s++) begin
          above_q[s] <= ((grant[p] & ((SLICES'(1) << s) - SLICES'(1))) != '0);
        end
      end
    end

    assign mask_q[p] = above_q;
  end

  // RESPONSE REGISTERS
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic rsp_clk;
    logic [RSP_W-1:0] data_q;

    always_comb begin
      selected[p] = '0;
      for (int s = 0; s < SLICES; s++) begin
        selected[p] = selected[p] | (grant[p][s] ? held_data[s] : '0);
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load[p]),
      .test_enable (test_mode),
      .gated_clk   (rsp_clk)
    );

    always_ff @(posedge rsp_clk) begin
      data_q <= selected[p];
    end

    assign push_data[p] = data_q;
  end

  // OUTPUT CREDITS
  clock_gate u_credit_gate (
    .clk         (clk),
    .enable      (~rst_n | (load != '0) | (move != '0) | (credit_return != '0)),
    .test_enable (test_mode),
    .gated_clk   (credit_clk)
  );

  always_ff @(posedge credit_clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      for (int p = 0; p < PORTS; p++) begin
        credit_q[p] <= CREDIT_W'(OUTPUT_DEPTH);
      end
    end else begin
      valid_q <= load | (valid_q & ~move);
      for (int p = 0; p < PORTS; p++) begin
        credit_q[p] <= credit_q[p] - CREDIT_W'(move[p]) + CREDIT_W'(credit_return[p]);
      end
    end
  end

  // BUFFER POPS
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      held_pop[s] = held_valid[s] & unopposed[s] & can_load[held_port[s]];
    end
  end

  assign push = move;

  // CHECKS
  always_ff @(posedge clk) begin
    if (check_enable) begin
      for (int p = 0; p < PORTS; p++) begin
        assert (!(credit_return[p] && (credit_q[p] == CREDIT_W'(OUTPUT_DEPTH)))) else $error("port %0d returned an output credit it did not hold", p);
      end
    end
  end

endmodule
