// Lookup port input registers with the slice select computed from the pins.
module port_input
  import tlb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              early_rst_n,
  input  logic              test_mode,
  input  logic              check_enable,  // checks only
  input  logic              accept_enable,
  input  logic              req_valid,
  output logic              req_ready,
  input  logic [REQ_W-1:0]  req_data,
  output logic              head_valid,
  output logic [SLICES-1:0] head_request,  // one-hot slice of the head, zero when empty
  output logic [LANE_W-1:0] head_data,
  input  logic              head_pop
);

  // Two entries written in turn from the pins. The grant only moves the read pointer, so it
  // drives a few flops instead of a data multiplexer across the whole entry.
  logic [VPN_W-1:0]  vpn;
  logic [CTX_W-1:0]  ctx;
  logic [2:0]        slice;
  logic [SLICES-1:0] slice_onehot;
  logic [11:0]       unused_offset;

  logic              ready_q;
  logic [1:0]        valid_q;
  logic              read_index_q;
  logic [1:0]        head_select_q;  // entry holding the head, for the slice select only
  logic              write_index_q;
  logic [SLICES-1:0] entry_slice [2];
  logic [LANE_W-1:0] entry_data [2];

  logic       push;
  logic [1:0] valid_next;

  // SLICE SELECT
  assign vpn = req_data[REQ_VA_LSB+12 +: VPN_W];
  assign ctx = req_data[REQ_CTX_LSB +: CTX_W];
  assign slice = slice_of(vpn, ctx);
  assign slice_onehot = SLICES'(1) << slice;
  assign unused_offset = req_data[REQ_VA_LSB +: 12];

  // CONTROL
  assign push = req_valid & ready_q;

  always_comb begin
    valid_next = valid_q;
    if (head_pop) begin
      valid_next[read_index_q] = 1'b0;
    end
    if (push) begin
      valid_next[write_index_q] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !early_rst_n) begin
      ready_q <= 1'b0;
      valid_q <= '0;
      read_index_q <= 1'b0;
      write_index_q <= 1'b0;
      head_select_q <= '0;
    end else begin
      ready_q <= accept_enable & (valid_next != 2'b11);
      valid_q <= valid_next;
      read_index_q <= read_index_q ^ head_pop;
      head_select_q[0] <= valid_next[0] & ~(read_index_q ^ head_pop);
      head_select_q[1] <= valid_next[1] & (read_index_q ^ head_pop);
      write_index_q <= write_index_q ^ push;
    end
  end

  // ENTRIES
  // The lane format {id, ctx, vpn} is the request without its page offset.
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic entry_clk;
    logic [SLICES-1:0] slice_q;
    logic [LANE_W-1:0] data_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_index_q == 1'(i))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      slice_q <= slice_onehot;
      data_q <= req_data[REQ_W-1:12];
    end

    assign entry_slice[i] = slice_q;
    assign entry_data[i] = data_q;
  end

  // HEAD
  // An empty head means an empty buffer, so either valid bit marks a head.
  assign head_valid = valid_q != 2'b00;
  // The slice select has its own head register, so the allocator input does not share the
  // read pointer's load of sixty data multiplexers.
  assign head_request = ({SLICES{head_select_q[0]}} & entry_slice[0])
                      | ({SLICES{head_select_q[1]}} & entry_slice[1]);
  assign head_data = read_index_q ? entry_data[1] : entry_data[0];
  assign req_ready = ready_q;

  // CHECKS
  always_ff @(posedge clk) begin
    if (check_enable && early_rst_n) begin
      assert (!(push && valid_q[write_index_q])) else $error("port_input overflow");
      assert (!(head_pop && !valid_q[read_index_q])) else $error("port_input pop while empty");
      assert (head_select_q == (valid_q & (read_index_q ? 2'b10 : 2'b01))) else $error("port_input head select out of step");
    end
  end

endmodule
