// Lookup port output FIFO; its head register drives the response pins.
module port_output
  import tlb_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             early_rst_n,
  input  logic             test_mode,
  input  logic             check_enable,  // checks only
  input  logic             push,
  input  logic [RSP_W-1:0] push_data,
  output logic             credit_return,
  output logic             rsp_valid,
  input  logic             rsp_ready,
  output logic [RSP_W-1:0] rsp_data
);

  // The head and two queued entries match the three credits of the crossbar register.
  logic             head_valid_q;
  logic [RSP_W-1:0] head_data_q;
  logic [RSP_W-1:0] queue_data [2];
  logic [1:0]       queue_count_q;
  logic             read_index_q;
  logic             write_index_q;
  logic             credit_return_q;

  logic pop;
  logic head_free;
  logic queue_empty;
  logic head_from_queue;
  logic head_from_push;
  logic queue_write;
  logic head_clk;

  assign pop = head_valid_q & rsp_ready;
  assign head_free = ~head_valid_q | pop;
  assign queue_empty = (queue_count_q == 2'd0);
  assign head_from_queue = head_free & ~queue_empty;
  assign head_from_push = head_free & queue_empty & push;
  assign queue_write = push & ~head_from_push;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n || !early_rst_n) begin
      head_valid_q <= 1'b0;
      queue_count_q <= '0;
      read_index_q <= 1'b0;
      write_index_q <= 1'b0;
      credit_return_q <= 1'b0;
    end else begin
      head_valid_q <= (head_valid_q & ~pop) | ~queue_empty | push;
      queue_count_q <= queue_count_q + 2'(queue_write) - 2'(head_from_queue);
      read_index_q <= read_index_q ^ head_from_queue;
      write_index_q <= write_index_q ^ queue_write;
      credit_return_q <= pop;
    end
  end

  // HEAD
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_from_queue | head_from_push),
    .test_enable (test_mode),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data_q <= head_from_queue ? queue_data[read_index_q] : push_data;
  end

  // QUEUE
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic entry_clk;
    logic [RSP_W-1:0] entry_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_write & (write_index_q == 1'(i))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_data;
    end

    assign queue_data[i] = entry_q;
  end

  assign rsp_valid = head_valid_q;
  assign rsp_data = head_data_q;
  assign credit_return = credit_return_q;

  // CHECKS
  always_ff @(posedge clk) begin
    if (check_enable && early_rst_n) begin
      assert (!(queue_write && (queue_count_q == 2'd2) && !head_from_queue)) else $error("port_output overflow");
    end
  end

endmodule
