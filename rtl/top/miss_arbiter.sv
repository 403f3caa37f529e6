// Per-slice miss buffers in the spine and the round-robin choice among them onto the miss port.
module miss_arbiter
  import tlb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              early_rst_n,
  input  logic              test_mode,
  input  logic              check_enable,  // checks only
  input  logic [SLICES-1:0] slice_miss_valid,
  input  logic [SMISS_W-1:0] slice_miss_data [SLICES],
  output logic [SLICES-1:0] slice_miss_ready,
  output logic              miss_valid,
  input  logic              miss_ready,
  output logic [MISS_W-1:0] miss_data
);

  localparam int QUEUED_W = SMISS_W + 3;

  logic [SLICES-1:0]   held_valid;
  logic [SMISS_W-1:0]  held_data [SLICES];
  logic [SLICES-1:0]   held_push;
  logic [SLICES-1:0]   held_pop;
  logic [SLICES-1:0]   grant;
  logic                accept;
  logic                head_valid;
  logic [QUEUED_W-1:0] head_entry;
  logic [SMISS_W-1:0]  selected;
  logic [2:0]          selected_slice;

  // SLICE BUFFERS
  // One entry beside each slice's pins, whose ready is a register that is low while the entry is
  // full, so a slice's miss_ready depends on nothing from the other slices. One slice alone sends
  // at most one miss every two cycles, and two slices or more keep the port busy every cycle.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic ready_q;
    logic valid_q;
    logic valid_next;
    logic [SMISS_W-1:0] data_q;
    logic data_clk;

    assign held_push[s] = slice_miss_valid[s] & ready_q;
    assign valid_next = (valid_q & ~held_pop[s]) | held_push[s];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_q <= 1'b0;
        valid_q <= 1'b0;
      end else begin
        ready_q <= ~valid_next;
        valid_q <= valid_next;
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (held_push[s]),
      .test_enable (test_mode),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= slice_miss_data[s];
    end

    assign slice_miss_ready[s] = ready_q;
    assign held_valid[s] = valid_q;
    assign held_data[s] = data_q;
  end

  // ROUND ROBIN
  round_robin_arbiter #(
    .WIDTH (SLICES)
  ) u_arbiter (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .request   (held_valid),
    .advance   (accept),
    .grant     (grant)
  );

  always_comb begin
    selected = '0;
    selected_slice = '0;
    for (int s = 0; s < SLICES; s++) begin
      selected = selected | (grant[s] ? held_data[s] : '0);
      selected_slice = selected_slice | (grant[s] ? 3'(s) : 3'd0);
    end
  end

  assign held_pop = grant & {SLICES{accept}};

  // OUTPUT REGISTER
  // Entry {vpn, ctx, slice, slot}; the head drives the pins.
  skid_buffer #(
    .WIDTH (QUEUED_W)
  ) u_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .early_rst_n  (early_rst_n),
    .test_mode    (test_mode),
    .check_enable (check_enable),
    .enable       (1'b1),
    .push_valid   (held_valid != '0),
    .push_data    ({selected[SMISS_W-1:SMISS_CTX_LSB], selected_slice, selected[SMISS_SLOT_LSB +: SLOT_W]}),
    .ready        (accept),
    .head_valid   (head_valid),
    .head_data    (head_entry),
    .pop          (head_valid & miss_ready)
  );

  assign miss_valid = head_valid;
  assign miss_data = {{(MISS_W - QUEUED_W){1'b0}}, head_entry};

  // CHECKS
  always_ff @(posedge clk) begin
    if (check_enable) begin
      for (int s = 0; s < SLICES; s++) begin
        assert (!(held_push[s] && held_valid[s])) else $error("miss buffer of slice %0d overrun", s);
        assert (!(held_pop[s] && !held_valid[s])) else $error("miss buffer of slice %0d popped while empty", s);
      end
    end
  end

endmodule
