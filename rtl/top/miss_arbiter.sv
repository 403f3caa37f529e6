// Round-robin of the slice misses onto the miss port, tagged with the slice number.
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

  logic [SLICES-1:0]  grant;
  logic               accept;
  logic               head_valid;
  logic [QUEUED_W-1:0] head_entry;
  logic [SMISS_W-1:0] selected;
  logic [2:0]         selected_slice;

  round_robin_arbiter #(
    .WIDTH (SLICES)
  ) u_arbiter (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .request   (slice_miss_valid),
    .advance   (accept),
    .grant     (grant)
  );

  always_comb begin
    selected = '0;
    selected_slice = '0;
    for (int s = 0; s < SLICES; s++) begin
      selected = selected | (grant[s] ? slice_miss_data[s] : '0);
      selected_slice = selected_slice | (grant[s] ? 3'(s) : 3'd0);
    end
  end

  assign slice_miss_ready = grant & {SLICES{accept}};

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
    .push_valid   (slice_miss_valid != '0),
    .push_data    ({selected[SMISS_W-1:SMISS_CTX_LSB], selected_slice, selected[SMISS_SLOT_LSB +: SLOT_W]}),
    .ready        (accept),
    .head_valid   (head_valid),
    .head_data    (head_entry),
    .pop          (head_valid & miss_ready)
  );

  assign miss_valid = head_valid;
  assign miss_data = {{(MISS_W - QUEUED_W){1'b0}}, head_entry};

endmodule
