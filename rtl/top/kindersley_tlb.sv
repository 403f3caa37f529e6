// KINDERSLEY-TLB top level: four lookup ports, eight translation slices, miss, fill, invalidate and register ports.
module kindersley_tlb
  import tlb_pkg::*;
(
  // SOUTH EDGE
  input  logic        lk0_req_valid,
  output logic        lk0_req_ready,
  input  logic [71:0] lk0_req_data,
  output logic        lk0_rsp_valid,
  input  logic        lk0_rsp_ready,
  output logic [55:0] lk0_rsp_data,
  input  logic        lk1_req_valid,
  output logic        lk1_req_ready,
  input  logic [71:0] lk1_req_data,
  output logic        lk1_rsp_valid,
  input  logic        lk1_rsp_ready,
  output logic [55:0] lk1_rsp_data,
  input  logic        lk2_req_valid,
  output logic        lk2_req_ready,
  input  logic [71:0] lk2_req_data,
  output logic        lk2_rsp_valid,
  input  logic        lk2_rsp_ready,
  output logic [55:0] lk2_rsp_data,
  input  logic        lk3_req_valid,
  output logic        lk3_req_ready,
  input  logic [71:0] lk3_req_data,
  output logic        lk3_rsp_valid,
  input  logic        lk3_rsp_ready,
  output logic [55:0] lk3_rsp_data,
  output logic        miss_valid,
  input  logic        miss_ready,
  output logic [63:0] miss_data,
  input  logic        fill_valid,
  output logic        fill_ready,
  input  logic [95:0] fill_data,
  input  logic        inv_valid,
  output logic        inv_ready,
  input  logic [63:0] inv_data,
  output logic        inv_done,

  // WEST EDGE
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        test_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        mbist_mode,
  input  logic [17:0] scan_in,
  output logic [17:0] scan_out
);

  // Credits per slice, from the package that also sets the slice's default depth
  localparam int QUEUE_DEPTH = SLICE_QUEUE_DEPTH;

  // CLOCKS AND RESETS
  logic core_clock;
  logic reg_clock;
  logic early_rst_n;
  logic core_rst_n;
  logic reg_side_rst_n;
  logic core_reg_rst_n;
  logic init_done;
  logic accept_enable;
  logic check_enable;

  // LOOKUP PATH
  logic [PORTS-1:0]        head_valid;
  logic [SLICES-1:0]       head_request [PORTS];
  logic [LANE_W-1:0]       head_data [PORTS];
  logic [PORTS-1:0]        grant;
  logic [PORTS*LANE_W-1:0] lane_data;
  logic [PORTS-1:0]        output_push;
  logic [RSP_W-1:0]        output_data [PORTS];
  logic [PORTS-1:0]        output_credit;

  // SLICE CONNECTIONS
  logic [SLICES-1:0]  slice_clk;
  logic [SLICES-1:0]  slice_rst_n;
  logic [SLICES-1:0]  reset_hold;
  logic [SLICES-1:0]  wake;
  logic [SLICES-1:0]  gate_enable;
  logic [SLICES-1:0]  delivery;
  logic [SLICES-1:0]  collection;
  logic [SLICES-1:0]  waiting;
  logic [PORTS-1:0]   slice_lane_valid [SLICES];
  logic [SLICES-1:0]  slice_credit_return;
  logic [SLICES-1:0]  slice_rsp_valid;
  logic [1:0]         slice_rsp_port [SLICES];
  logic [RSP_W-1:0]   slice_rsp_data [SLICES];
  logic [SLICES-1:0]  slice_rsp_ready;
  logic [SLICES-1:0]  slice_miss_valid;
  logic [SMISS_W-1:0] slice_miss_data [SLICES];
  logic [SLICES-1:0]  slice_miss_ready;
  logic [SLICES-1:0]  slice_fill_valid;
  logic [SFILL_W-1:0] slice_fill_data;
  logic [SLICES-1:0]  slice_fill_credit;
  logic [SLICES-1:0]  fill_wake;
  logic               slice_inv_valid;
  logic [SINV_W-1:0]  slice_inv_data;
  logic [SLICES-1:0]  slice_inv_done;
  logic               inv_wake;
  logic               inv_busy;
  logic [SLICES-1:0]  slice_busy;
  logic [SLICES-1:0]  slice_init_done;
  logic [SLICES-1:0]  slice_parity_error;
  logic [SLICES-1:0]  slice_fill_drop;
  logic [1:0]         slice_err_inject [SLICES];
  logic [SLICES-1:0]  slice_err_inject_used;
  logic [SLICES-1:0]  slice_bist_start;
  logic [SLICES-1:0]  slice_bist_done;
  logic [SLICES-1:0]  slice_bist_fail;

  // REGISTER ACCESS
  logic        access;
  logic        access_write;
  logic [5:0]  access_index;
  logic [31:0] access_wdata;
  logic [31:0] read_data;

  logic [1:0] unused_scan_in;

  // CLOCK SELECT
  clock_mux u_core_clock_mux (
    .clk0    (clk),
    .clk1    (test_clk),
    .select  (test_mode),
    .clk_out (core_clock)
  );

  clock_mux u_reg_clock_mux (
    .clk0    (reg_clk),
    .clk1    (test_clk),
    .select  (test_mode),
    .clk_out (reg_clock)
  );

  reset_control u_reset_control (
    .clk             (core_clock),
    .reg_clock       (reg_clock),
    .rst_n           (rst_n),
    .reg_rst_n       (reg_rst_n),
    .test_mode       (test_mode),
    .mbist_mode      (mbist_mode),
    .slice_init_done (slice_init_done),
    .early_rst_n     (early_rst_n),
    .core_rst_n      (core_rst_n),
    .slice_rst_n     (slice_rst_n),
    .reset_hold      (reset_hold),
    .reg_side_rst_n  (reg_side_rst_n),
    .core_reg_rst_n  (core_reg_rst_n),
    .init_done       (init_done),
    .accept_enable   (accept_enable),
    .check_enable    (check_enable)
  );

  // LOOKUP REQUESTS
  port_input u_port_input0 (
    .clk           (core_clock),
    .rst_n         (core_rst_n),
    .early_rst_n   (early_rst_n),
    .test_mode     (test_mode),
    .check_enable  (check_enable),
    .accept_enable (accept_enable),
    .req_valid     (lk0_req_valid),
    .req_ready     (lk0_req_ready),
    .req_data      (lk0_req_data),
    .head_valid    (head_valid[0]),
    .head_request  (head_request[0]),
    .head_data     (head_data[0]),
    .head_pop      (grant[0])
  );

  port_input u_port_input1 (
    .clk           (core_clock),
    .rst_n         (core_rst_n),
    .early_rst_n   (early_rst_n),
    .test_mode     (test_mode),
    .check_enable  (check_enable),
    .accept_enable (accept_enable),
    .req_valid     (lk1_req_valid),
    .req_ready     (lk1_req_ready),
    .req_data      (lk1_req_data),
    .head_valid    (head_valid[1]),
    .head_request  (head_request[1]),
    .head_data     (head_data[1]),
    .head_pop      (grant[1])
  );

  port_input u_port_input2 (
    .clk           (core_clock),
    .rst_n         (core_rst_n),
    .early_rst_n   (early_rst_n),
    .test_mode     (test_mode),
    .check_enable  (check_enable),
    .accept_enable (accept_enable),
    .req_valid     (lk2_req_valid),
    .req_ready     (lk2_req_ready),
    .req_data      (lk2_req_data),
    .head_valid    (head_valid[2]),
    .head_request  (head_request[2]),
    .head_data     (head_data[2]),
    .head_pop      (grant[2])
  );

  port_input u_port_input3 (
    .clk           (core_clock),
    .rst_n         (core_rst_n),
    .early_rst_n   (early_rst_n),
    .test_mode     (test_mode),
    .check_enable  (check_enable),
    .accept_enable (accept_enable),
    .req_valid     (lk3_req_valid),
    .req_ready     (lk3_req_ready),
    .req_data      (lk3_req_data),
    .head_valid    (head_valid[3]),
    .head_request  (head_request[3]),
    .head_data     (head_data[3]),
    .head_pop      (grant[3])
  );

  request_allocator #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_request_allocator (
    .clk           (core_clock),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .check_enable  (check_enable),
    .head_request  (head_request),
    .credit_return (slice_credit_return),
    .grant         (grant)
  );

  request_spine u_request_spine (
    .clk        (core_clock),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .head_valid (head_valid),
    .head_request (head_request),
    .head_data  (head_data),
    .grant      (grant),
    .fill_wake  (fill_wake),
    .inv_wake   (inv_wake),
    .lane_valid (slice_lane_valid),
    .lane_data  (lane_data),
    .wake       (wake)
  );

  // SLICE CLOCKS
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      delivery[s] = (slice_lane_valid[s] != '0) | slice_fill_valid[s] | slice_inv_valid;
      collection[s] = (slice_rsp_valid[s] & slice_rsp_ready[s]) | (slice_miss_valid[s] & slice_miss_ready[s]);
      waiting[s] = slice_rsp_valid[s] | slice_miss_valid[s];
    end
  end

  slice_clock_control u_slice_clock_control (
    .clk          (core_clock),
    .test_mode    (test_mode),
    .check_enable (check_enable),
    .mbist_mode   (mbist_mode),
    .wake         (wake),
    .busy         (slice_busy),
    .reset_hold   (reset_hold),
    .delivery     (delivery),
    .collection   (collection),
    .waiting      (waiting),
    .enable       (gate_enable),
    .slice_clk    (slice_clk)
  );

  // LOOKUP RESPONSES
  response_crossbar u_response_crossbar (
    .clk             (core_clock),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .check_enable    (check_enable),
    .slice_rsp_valid (slice_rsp_valid),
    .slice_rsp_port  (slice_rsp_port),
    .slice_rsp_data  (slice_rsp_data),
    .slice_rsp_ready (slice_rsp_ready),
    .push            (output_push),
    .push_data       (output_data),
    .credit_return   (output_credit)
  );

  port_output u_port_output0 (
    .clk           (core_clock),
    .rst_n         (core_rst_n),
    .early_rst_n   (early_rst_n),
    .test_mode     (test_mode),
    .check_enable  (check_enable),
    .push          (output_push[0]),
    .push_data     (output_data[0]),
    .credit_return (output_credit[0]),
    .rsp_valid     (lk0_rsp_valid),
    .rsp_ready     (lk0_rsp_ready),
    .rsp_data      (lk0_rsp_data)
  );

  port_output u_port_output1 (
    .clk           (core_clock),
    .rst_n         (core_rst_n),
    .early_rst_n   (early_rst_n),
    .test_mode     (test_mode),
    .check_enable  (check_enable),
    .push          (output_push[1]),
    .push_data     (output_data[1]),
    .credit_return (output_credit[1]),
    .rsp_valid     (lk1_rsp_valid),
    .rsp_ready     (lk1_rsp_ready),
    .rsp_data      (lk1_rsp_data)
  );

  port_output u_port_output2 (
    .clk           (core_clock),
    .rst_n         (core_rst_n),
    .early_rst_n   (early_rst_n),
    .test_mode     (test_mode),
    .check_enable  (check_enable),
    .push          (output_push[2]),
    .push_data     (output_data[2]),
    .credit_return (output_credit[2]),
    .rsp_valid     (lk2_rsp_valid),
    .rsp_ready     (lk2_rsp_ready),
    .rsp_data      (lk2_rsp_data)
  );

  port_output u_port_output3 (
    .clk           (core_clock),
    .rst_n         (core_rst_n),
    .early_rst_n   (early_rst_n),
    .test_mode     (test_mode),
    .check_enable  (check_enable),
    .push          (output_push[3]),
    .push_data     (output_data[3]),
    .credit_return (output_credit[3]),
    .rsp_valid     (lk3_rsp_valid),
    .rsp_ready     (lk3_rsp_ready),
    .rsp_data      (lk3_rsp_data)
  );

  // MISS, FILL AND INVALIDATE
  miss_arbiter u_miss_arbiter (
    .clk              (core_clock),
    .rst_n            (core_rst_n),
    .early_rst_n      (early_rst_n),
    .test_mode        (test_mode),
    .check_enable     (check_enable),
    .slice_miss_valid (slice_miss_valid),
    .slice_miss_data  (slice_miss_data),
    .slice_miss_ready (slice_miss_ready),
    .miss_valid       (miss_valid),
    .miss_ready       (miss_ready),
    .miss_data        (miss_data)
  );

  fill_router u_fill_router (
    .clk               (core_clock),
    .rst_n             (core_rst_n),
    .early_rst_n       (early_rst_n),
    .test_mode         (test_mode),
    .check_enable      (check_enable),
    .accept_enable     (accept_enable),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_data         (fill_data),
    .slice_fill_credit (slice_fill_credit),
    .slice_fill_valid  (slice_fill_valid),
    .slice_fill_data   (slice_fill_data),
    .wake              (fill_wake)
  );

  invalidate_control u_invalidate_control (
    .clk             (core_clock),
    .rst_n           (core_rst_n),
    .early_rst_n     (early_rst_n),
    .test_mode       (test_mode),
    .accept_enable   (accept_enable),
    .inv_valid       (inv_valid),
    .inv_ready       (inv_ready),
    .inv_data        (inv_data),
    .inv_done        (inv_done),
    .slice_inv_valid (slice_inv_valid),
    .slice_inv_data  (slice_inv_data),
    .slice_inv_done  (slice_inv_done),
    .wake            (inv_wake),
    .busy            (inv_busy)
  );

  // REGISTERS
  reg_port_sync u_reg_port_sync (
    .reg_clock      (reg_clock),
    .reg_rst_n      (reg_side_rst_n),
    .clk            (core_clock),
    .core_reg_rst_n (core_reg_rst_n),
    .core_live      (core_rst_n),
    .test_mode      (test_mode),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .access         (access),
    .access_write   (access_write),
    .access_index   (access_index),
    .access_wdata   (access_wdata),
    .read_data      (read_data)
  );

  register_block u_register_block (
    .clk             (core_clock),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .mbist_mode      (mbist_mode),
    .access          (access),
    .access_write    (access_write),
    .access_index    (access_index),
    .access_wdata    (access_wdata),
    .read_data       (read_data),
    .init_done       (init_done),
    .inv_busy        (inv_busy),
    .slice_enable    (gate_enable),
    .parity_error    (slice_parity_error),
    .fill_drop       (slice_fill_drop),
    .err_inject_used (slice_err_inject_used),
    .bist_done       (slice_bist_done),
    .bist_fail       (slice_bist_fail),
    .err_inject      (slice_err_inject),
    .bist_start      (slice_bist_start)
  );

  // SLICES
  // South row u_slice0 to u_slice3, north row u_slice4 to u_slice7. The top's own scan chains
  // are stitched after placement, so its outputs are tied low here.
  assign scan_out[1:0] = 2'b00;
  assign unused_scan_in = scan_in[1:0];

  tlb_slice u_slice0 (
    .clk             (slice_clk[0]),
    .rst_n           (slice_rst_n[0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2]),
    .mbist_mode      (mbist_mode),
    .lane_valid      (slice_lane_valid[0]),
    .lane_data       (lane_data),
    .credit_return   (slice_credit_return[0]),
    .rsp_valid       (slice_rsp_valid[0]),
    .rsp_port        (slice_rsp_port[0]),
    .rsp_data        (slice_rsp_data[0]),
    .rsp_ready       (slice_rsp_ready[0]),
    .miss_valid      (slice_miss_valid[0]),
    .miss_data       (slice_miss_data[0]),
    .miss_ready      (slice_miss_ready[0]),
    .fill_valid      (slice_fill_valid[0]),
    .fill_data       (slice_fill_data),
    .fill_credit     (slice_fill_credit[0]),
    .inv_valid       (slice_inv_valid),
    .inv_data        (slice_inv_data),
    .inv_done        (slice_inv_done[0]),
    .busy            (slice_busy[0]),
    .init_done       (slice_init_done[0]),
    .parity_error    (slice_parity_error[0]),
    .fill_drop       (slice_fill_drop[0]),
    .err_inject      (slice_err_inject[0]),
    .err_inject_used (slice_err_inject_used[0]),
    .bist_start      (slice_bist_start[0]),
    .bist_done       (slice_bist_done[0]),
    .bist_fail       (slice_bist_fail[0])
  );

  tlb_slice u_slice1 (
    .clk             (slice_clk[1]),
    .rst_n           (slice_rst_n[1]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4]),
    .mbist_mode      (mbist_mode),
    .lane_valid      (slice_lane_valid[1]),
    .lane_data       (lane_data),
    .credit_return   (slice_credit_return[1]),
    .rsp_valid       (slice_rsp_valid[1]),
    .rsp_port        (slice_rsp_port[1]),
    .rsp_data        (slice_rsp_data[1]),
    .rsp_ready       (slice_rsp_ready[1]),
    .miss_valid      (slice_miss_valid[1]),
    .miss_data       (slice_miss_data[1]),
    .miss_ready      (slice_miss_ready[1]),
    .fill_valid      (slice_fill_valid[1]),
    .fill_data       (slice_fill_data),
    .fill_credit     (slice_fill_credit[1]),
    .inv_valid       (slice_inv_valid),
    .inv_data        (slice_inv_data),
    .inv_done        (slice_inv_done[1]),
    .busy            (slice_busy[1]),
    .init_done       (slice_init_done[1]),
    .parity_error    (slice_parity_error[1]),
    .fill_drop       (slice_fill_drop[1]),
    .err_inject      (slice_err_inject[1]),
    .err_inject_used (slice_err_inject_used[1]),
    .bist_start      (slice_bist_start[1]),
    .bist_done       (slice_bist_done[1]),
    .bist_fail       (slice_bist_fail[1])
  );

  tlb_slice u_slice2 (
    .clk             (slice_clk[2]),
    .rst_n           (slice_rst_n[2]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6]),
    .mbist_mode      (mbist_mode),
    .lane_valid      (slice_lane_valid[2]),
    .lane_data       (lane_data),
    .credit_return   (slice_credit_return[2]),
    .rsp_valid       (slice_rsp_valid[2]),
    .rsp_port        (slice_rsp_port[2]),
    .rsp_data        (slice_rsp_data[2]),
    .rsp_ready       (slice_rsp_ready[2]),
    .miss_valid      (slice_miss_valid[2]),
    .miss_data       (slice_miss_data[2]),
    .miss_ready      (slice_miss_ready[2]),
    .fill_valid      (slice_fill_valid[2]),
    .fill_data       (slice_fill_data),
    .fill_credit     (slice_fill_credit[2]),
    .inv_valid       (slice_inv_valid),
    .inv_data        (slice_inv_data),
    .inv_done        (slice_inv_done[2]),
    .busy            (slice_busy[2]),
    .init_done       (slice_init_done[2]),
    .parity_error    (slice_parity_error[2]),
    .fill_drop       (slice_fill_drop[2]),
    .err_inject      (slice_err_inject[2]),
    .err_inject_used (slice_err_inject_used[2]),
    .bist_start      (slice_bist_start[2]),
    .bist_done       (slice_bist_done[2]),
    .bist_fail       (slice_bist_fail[2])
  );

  tlb_slice u_slice3 (
    .clk             (slice_clk[3]),
    .rst_n           (slice_rst_n[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[9:8]),
    .scan_out        (scan_out[9:8]),
    .mbist_mode      (mbist_mode),
    .lane_valid      (slice_lane_valid[3]),
    .lane_data       (lane_data),
    .credit_return   (slice_credit_return[3]),
    .rsp_valid       (slice_rsp_valid[3]),
    .rsp_port        (slice_rsp_port[3]),
    .rsp_data        (slice_rsp_data[3]),
    .rsp_ready       (slice_rsp_ready[3]),
    .miss_valid      (slice_miss_valid[3]),
    .miss_data       (slice_miss_data[3]),
    .miss_ready      (slice_miss_ready[3]),
    .fill_valid      (slice_fill_valid[3]),
    .fill_data       (slice_fill_data),
    .fill_credit     (slice_fill_credit[3]),
    .inv_valid       (slice_inv_valid),
    .inv_data        (slice_inv_data),
    .inv_done        (slice_inv_done[3]),
    .busy            (slice_busy[3]),
    .init_done       (slice_init_done[3]),
    .parity_error    (slice_parity_error[3]),
    .fill_drop       (slice_fill_drop[3]),
    .err_inject      (slice_err_inject[3]),
    .err_inject_used (slice_err_inject_used[3]),
    .bist_start      (slice_bist_start[3]),
    .bist_done       (slice_bist_done[3]),
    .bist_fail       (slice_bist_fail[3])
  );

  tlb_slice u_slice4 (
    .clk             (slice_clk[4]),
    .rst_n           (slice_rst_n[4]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:10]),
    .scan_out        (scan_out[11:10]),
    .mbist_mode      (mbist_mode),
    .lane_valid      (slice_lane_valid[4]),
    .lane_data       (lane_data),
    .credit_return   (slice_credit_return[4]),
    .rsp_valid       (slice_rsp_valid[4]),
    .rsp_port        (slice_rsp_port[4]),
    .rsp_data        (slice_rsp_data[4]),
    .rsp_ready       (slice_rsp_ready[4]),
    .miss_valid      (slice_miss_valid[4]),
    .miss_data       (slice_miss_data[4]),
    .miss_ready      (slice_miss_ready[4]),
    .fill_valid      (slice_fill_valid[4]),
    .fill_data       (slice_fill_data),
    .fill_credit     (slice_fill_credit[4]),
    .inv_valid       (slice_inv_valid),
    .inv_data        (slice_inv_data),
    .inv_done        (slice_inv_done[4]),
    .busy            (slice_busy[4]),
    .init_done       (slice_init_done[4]),
    .parity_error    (slice_parity_error[4]),
    .fill_drop       (slice_fill_drop[4]),
    .err_inject      (slice_err_inject[4]),
    .err_inject_used (slice_err_inject_used[4]),
    .bist_start      (slice_bist_start[4]),
    .bist_done       (slice_bist_done[4]),
    .bist_fail       (slice_bist_fail[4])
  );

  tlb_slice u_slice5 (
    .clk             (slice_clk[5]),
    .rst_n           (slice_rst_n[5]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[13:12]),
    .scan_out        (scan_out[13:12]),
    .mbist_mode      (mbist_mode),
    .lane_valid      (slice_lane_valid[5]),
    .lane_data       (lane_data),
    .credit_return   (slice_credit_return[5]),
    .rsp_valid       (slice_rsp_valid[5]),
    .rsp_port        (slice_rsp_port[5]),
    .rsp_data        (slice_rsp_data[5]),
    .rsp_ready       (slice_rsp_ready[5]),
    .miss_valid      (slice_miss_valid[5]),
    .miss_data       (slice_miss_data[5]),
    .miss_ready      (slice_miss_ready[5]),
    .fill_valid      (slice_fill_valid[5]),
    .fill_data       (slice_fill_data),
    .fill_credit     (slice_fill_credit[5]),
    .inv_valid       (slice_inv_valid),
    .inv_data        (slice_inv_data),
    .inv_done        (slice_inv_done[5]),
    .busy            (slice_busy[5]),
    .init_done       (slice_init_done[5]),
    .parity_error    (slice_parity_error[5]),
    .fill_drop       (slice_fill_drop[5]),
    .err_inject      (slice_err_inject[5]),
    .err_inject_used (slice_err_inject_used[5]),
    .bist_start      (slice_bist_start[5]),
    .bist_done       (slice_bist_done[5]),
    .bist_fail       (slice_bist_fail[5])
  );

  tlb_slice u_slice6 (
    .clk             (slice_clk[6]),
    .rst_n           (slice_rst_n[6]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:14]),
    .scan_out        (scan_out[15:14]),
    .mbist_mode      (mbist_mode),
    .lane_valid      (slice_lane_valid[6]),
    .lane_data       (lane_data),
    .credit_return   (slice_credit_return[6]),
    .rsp_valid       (slice_rsp_valid[6]),
    .rsp_port        (slice_rsp_port[6]),
    .rsp_data        (slice_rsp_data[6]),
    .rsp_ready       (slice_rsp_ready[6]),
    .miss_valid      (slice_miss_valid[6]),
    .miss_data       (slice_miss_data[6]),
    .miss_ready      (slice_miss_ready[6]),
    .fill_valid      (slice_fill_valid[6]),
    .fill_data       (slice_fill_data),
    .fill_credit     (slice_fill_credit[6]),
    .inv_valid       (slice_inv_valid),
    .inv_data        (slice_inv_data),
    .inv_done        (slice_inv_done[6]),
    .busy            (slice_busy[6]),
    .init_done       (slice_init_done[6]),
    .parity_error    (slice_parity_error[6]),
    .fill_drop       (slice_fill_drop[6]),
    .err_inject      (slice_err_inject[6]),
    .err_inject_used (slice_err_inject_used[6]),
    .bist_start      (slice_bist_start[6]),
    .bist_done       (slice_bist_done[6]),
    .bist_fail       (slice_bist_fail[6])
  );

  tlb_slice u_slice7 (
    .clk             (slice_clk[7]),
    .rst_n           (slice_rst_n[7]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[17:16]),
    .scan_out        (scan_out[17:16]),
    .mbist_mode      (mbist_mode),
    .lane_valid      (slice_lane_valid[7]),
    .lane_data       (lane_data),
    .credit_return   (slice_credit_return[7]),
    .rsp_valid       (slice_rsp_valid[7]),
    .rsp_port        (slice_rsp_port[7]),
    .rsp_data        (slice_rsp_data[7]),
    .rsp_ready       (slice_rsp_ready[7]),
    .miss_valid      (slice_miss_valid[7]),
    .miss_data       (slice_miss_data[7]),
    .miss_ready      (slice_miss_ready[7]),
    .fill_valid      (slice_fill_valid[7]),
    .fill_data       (slice_fill_data),
    .fill_credit     (slice_fill_credit[7]),
    .inv_valid       (slice_inv_valid),
    .inv_data        (slice_inv_data),
    .inv_done        (slice_inv_done[7]),
    .busy            (slice_busy[7]),
    .init_done       (slice_init_done[7]),
    .parity_error    (slice_parity_error[7]),
    .fill_drop       (slice_fill_drop[7]),
    .err_inject      (slice_err_inject[7]),
    .err_inject_used (slice_err_inject_used[7]),
    .bist_start      (slice_bist_start[7]),
    .bist_done       (slice_bist_done[7]),
    .bist_fail       (slice_bist_fail[7])
  );

endmodule
