// Response FIFO whose head is the slice response register.
module response_buffer
  import tlb_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_mode,
  input  logic             check_enable,      // checks only

  input  logic             push,
  input  logic [RSP_W-1:0] push_data,
  input  logic [1:0]       push_port,

  output logic             rsp_valid,
  output logic [RSP_W-1:0] rsp_data,
  output logic [1:0]       rsp_port,
  input  logic             rsp_ready,

  output logic [2:0]       count
);

  localparam int BACK = DEPTH - 1;
  localparam int ENTRY = RSP_W + 2;

  // BACK ENTRIES
  // Entries behind the head shift toward it, so the head always has the oldest.
  logic [ENTRY-1:0] back [BACK];
  logic [BACK-1:0] back_valid;
  logic pop;
  logic head_load;
  logic [ENTRY-1:0] head_next;
  logic [BACK-1:0] fill_position;

  assign pop = rsp_valid & rsp_ready;
  assign head_load = push & (~rsp_valid | (pop & ~back_valid[0])) | (pop & back_valid[0]);
  assign head_next = (pop & back_valid[0]) ? back[0] : {push_port, push_data};

  // HEAD REGISTER
  logic head_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
    end else if (head_load) begin
      rsp_valid <= 1'b1;
    end else if (pop) begin
      rsp_valid <= 1'b0;
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_mode),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    {rsp_port, rsp_data} <= head_next;
  end

  // PUSH POSITION
  // A push that misses the head takes the first back entry still free after the shift.
  logic [BACK-1:0] occupied_after;

  assign occupied_after = pop ? (back_valid >> 1) : back_valid;

  always_comb begin
    fill_position = '0;
    if (push && !(head_load && !(pop && back_valid[0]))) begin
      for (int slot = BACK - 1; slot >= 0; slot--) begin
        if (!occupied_after[slot]) begin
          fill_position = '0;
          fill_position[slot] = 1'b1;
        end
      end
    end
  end

  for (genvar slot = 0; slot < BACK; slot++) begin : g_back
    logic back_clk;
    logic shift_in;
    logic back_enable;
    logic [ENTRY-1:0] data;

    if (slot < BACK - 1) begin : g_shift
      assign shift_in = pop & back_valid[slot+1];
    end else begin : g_last
      assign shift_in = 1'b0;
    end

    assign back_enable = shift_in | fill_position[slot];

    always_ff @(posedge clk) begin
      if (reset) begin
        back_valid[slot] <= 1'b0;
      end else begin
        back_valid[slot] <= occupied_after[slot] | fill_position[slot];
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (back_enable),
      .test_enable (test_mode),
      .gated_clk   (back_clk)
    );

    if (slot < BACK - 1) begin : g_data
      always_ff @(posedge back_clk) begin
        data <= shift_in ? back[slot+1] : {push_port, push_data};
      end
    end else begin : g_data_last
      always_ff @(posedge back_clk) begin
        data <= {push_port, push_data};
      end
    end

    assign back[slot] = data;
  end

  always_comb begin
    count = 3'(rsp_valid);
    for (int slot = 0; slot < BACK; slot++) begin
      count = count + 3'(back_valid[slot]);
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (check_enable && push) begin
      assert ((count < 3'(DEPTH)) | pop) else $error("response buffer overflow");
    end
  end

endmodule
