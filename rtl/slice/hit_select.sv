// Hit stage: compare, parity and priority select on the registered array data.
module hit_select
  import tlb_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_mode,

  // ISSUE REGISTER
  input  logic                   issue_valid,
  input  logic                   issue_answer,
  input  logic [SLOT_W-1:0]      issue_entry,
  input  logic [1:0]             issue_port,
  input  logic                   issue_counted,
  input  logic [ID_W-1:0]        issue_id,
  input  logic [VPN_W-1:0]       issue_vpn,
  input  logic [CTX_W-1:0]       issue_ctx,
  input  logic [1:0]             issue_base,

  // ARRAY DATA
  input  logic [4*ENTRY_W-1:0]   bank_data,
  input  logic [2*ENTRY_W-1:0]   spill_data,

  // FILL ANSWER
  input  logic                   answer_fault,
  input  logic [1:0]             answer_size,
  input  logic [PPN_W-1:0]       answer_ppn,
  input  logic [1:0]             answer_perm,

  // MISS STATE
  input  logic                   merge_valid,
  input  logic [SLOT_W-1:0]      merge_slot,
  input  logic                   replay,

  // HIT RESULT REGISTER
  output logic                   result_valid,
  output logic                   result_respond,
  output logic                   result_new_miss,
  output logic                   result_merge,
  output logic                   result_replay,
  output logic                   result_parity_error,
  output logic [SLOT_W-1:0]      result_entry,
  output logic [SLOT_W-1:0]      result_slot,
  output logic [1:0]             result_port,
  output logic [RSP_W-1:0]       result_data,
  output logic [2:0]             result_bad_size,
  output logic [1:0]             result_bad_way,
  output logic [VPN_W-1:0]       result_vpn,
  output logic [CTX_W-1:0]       result_ctx,

  // PULSES
  output logic                   credit_return,
  output logic                   parity_error
);

  logic lookup;

  assign lookup = issue_valid & ~issue_answer;

  // PAGE NUMBER OF THE REQUEST
  function automatic logic [PPN_W-1:0] request_ppn(input logic [PPN_W-1:0] base_ppn, input logic [VPN_W-1:0] vpn, input logic [1:0] size);
    logic [PPN_W-1:0] low_mask;
    low_mask = low_mask_of(size)[PPN_W-1:0];
    return (base_ppn & ~low_mask) | (vpn[PPN_W-1:0] & low_mask);
  endfunction

  // MAIN BANKS
  // Bank b holds size b - issue_base of this address, so its page mask and its place in the
  // priority come from the issue register before the array data arrives, and the stored size
  // only has to equal the expected one.
  logic [3:0] bank_match;
  logic [3:0] bank_bad;
  logic [3:0] bank_outranked_by [4];  // banks of smaller pages
  logic [PPN_W-1:0] bank_ppn [4];
  logic [1:0] bank_perm [4];
  logic [1:0] bank_expected_size [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [ENTRY_W-1:0] entry;
    logic valid;
    logic [1:0] size;
    logic bad;
    logic ctx_match;
    logic page_match;
    logic [1:0] bank_size;
    logic [VPN_W-1:0] compare_mask;
    logic vpn_equal;

    assign entry = bank_data[bank*ENTRY_W +: ENTRY_W];
    assign bank_size = 2'(bank) - issue_base;
    assign compare_mask = ~low_mask_of(bank_size);

    entry_check u_check (
      .entry        (entry),
      .ctx          (issue_ctx),
      .vpn          (issue_vpn),
      .valid        (valid),
      .size         (size),
      .parity_error (bad),
      .ctx_match    (ctx_match),
      .page_match   (page_match)
    );

    assign vpn_equal = ((entry[ENT_VPN_LSB +: VPN_W] ^ issue_vpn) & compare_mask) == '0;
    assign bank_match[bank] = lookup & (bank_size != 2'd3) & valid & ctx_match & (size == bank_size) & vpn_equal;
    assign bank_bad[bank] = lookup & (bank_size != 2'd3) & bad;
    assign bank_ppn[bank] = request_ppn(entry[ENT_PPN_LSB +: PPN_W], issue_vpn, bank_size);
    assign bank_perm[bank] = entry[ENT_PERM_LSB +: 2];
    assign bank_expected_size[bank] = bank_size;

    for (genvar other = 0; other < 4; other++) begin : g_rank
      assign bank_outranked_by[bank][other] = (2'(other) - issue_base) < bank_size;
    end
  end

  // SPILL WAYS
  logic [1:0] way_match;
  logic [1:0] way_bad;
  logic [PPN_W-1:0] way_ppn [2];
  logic [1:0] way_perm [2];
  logic [1:0] way_size [2];

  for (genvar way = 0; way < 2; way++) begin : g_way
    logic [ENTRY_W-1:0] entry;
    logic valid;
    logic [1:0] size;
    logic bad;
    logic ctx_match;
    logic page_match;

    assign entry = spill_data[way*ENTRY_W +: ENTRY_W];

    entry_check u_check (
      .entry        (entry),
      .ctx          (issue_ctx),
      .vpn          (issue_vpn),
      .valid        (valid),
      .size         (size),
      .parity_error (bad),
      .ctx_match    (ctx_match),
      .page_match   (page_match)
    );

    assign way_match[way] = lookup & page_match & (size != 2'd3);
    assign way_bad[way] = lookup & bad;
    assign way_ppn[way] = request_ppn(entry[ENT_PPN_LSB +: PPN_W], issue_vpn, size);
    assign way_perm[way] = entry[ENT_PERM_LSB +: 2];
    assign way_size[way] = size;
  end

  // PRIORITY SELECT
  // Order 4 KB, 64 KB, 2 MB, spill way 0, spill way 1. Parity stays off the select path:
  // a lookup that probed any bad entry replays behind the parity clear, and the clean
  // array then gives the priority answer over the good entries.
  logic [3:0] bank_select;
  logic [1:0] way_select;
  logic bank_hit;
  logic hit;
  logic [2:0] size_bad;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_select
    assign bank_select[bank] = bank_match[bank] & ~|(bank_match & bank_outranked_by[bank]);
  end

  assign bank_hit = |bank_match;
  assign way_select[0] = way_match[0] & ~bank_hit;
  assign way_select[1] = way_match[1] & ~way_match[0] & ~bank_hit;
  assign hit = bank_hit | (|way_match);

  for (genvar size = 0; size < 3; size++) begin : g_size
    assign size_bad[size] = bank_bad[2'(issue_base + 2'(size))];
  end

  logic [PPN_W-1:0] hit_ppn;
  logic [1:0] hit_perm;
  logic [1:0] hit_size;

  always_comb begin
    hit_ppn = '0;
    hit_perm = '0;
    hit_size = '0;
    for (int bank = 0; bank < 4; bank++) begin
      hit_ppn = hit_ppn | (bank_select[bank] ? bank_ppn[bank] : '0);
      hit_perm = hit_perm | (bank_select[bank] ? bank_perm[bank] : '0);
      hit_size = hit_size | (bank_select[bank] ? bank_expected_size[bank] : '0);
    end
    for (int way = 0; way < 2; way++) begin
      hit_ppn = hit_ppn | (way_select[way] ? way_ppn[way] : '0);
      hit_perm = hit_perm | (way_select[way] ? way_perm[way] : '0);
      hit_size = hit_size | (way_select[way] ? way_size[way] : '0);
    end
  end

  // FILL ANSWER
  logic answer_faulted;
  logic answer_translated;
  logic [PPN_W-1:0] fill_ppn;

  assign answer_faulted = answer_fault | (answer_size == 2'd3);
  assign answer_translated = issue_answer & ~answer_faulted;
  assign fill_ppn = request_ppn(answer_ppn, issue_vpn, answer_size);

  // RESPONSE
  // The hit selects are all low for an answer, so the two sources are simply ORed.
  logic respond;
  logic [RSP_W-1:0] response;
  logic any_bad;

  assign any_bad = |bank_bad | |way_bad;
  assign respond = issue_answer | (hit & ~any_bad);

  always_comb begin
    response = '0;
    response[RSP_ID_LSB +: ID_W] = issue_id;
    response[RSP_FAULT_BIT] = issue_answer & answer_faulted;
    response[RSP_PPN_LSB +: PPN_W] = hit_ppn | (answer_translated ? fill_ppn : '0);
    response[RSP_SIZE_LSB +: 2] = hit_size | (answer_translated ? answer_size : '0);
    response[RSP_PERM_LSB +: 2] = hit_perm | (answer_translated ? answer_perm : '0);
  end

  // HIT RESULT REGISTER
  logic result_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
      result_respond <= 1'b0;
      result_new_miss <= 1'b0;
      result_merge <= 1'b0;
      result_replay <= 1'b0;
      result_parity_error <= 1'b0;
      credit_return <= 1'b0;
      parity_error <= 1'b0;
    end else begin
      result_valid <= issue_valid;
      result_respond <= issue_valid & respond;
      result_new_miss <= lookup & ~any_bad & ~hit & ~replay & ~merge_valid;
      result_merge <= lookup & ~any_bad & ~hit & ~replay & merge_valid;
      result_replay <= any_bad | (lookup & ~hit & replay);
      result_parity_error <= any_bad;
      credit_return <= issue_valid & respond;
      parity_error <= any_bad & ~issue_counted;
    end
  end

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (test_mode),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_entry <= issue_entry;
    result_slot <= merge_slot;
    result_port <= issue_port;
    result_data <= response;
    result_bad_size <= size_bad;
    result_bad_way <= way_bad;
    result_vpn <= issue_vpn;
    result_ctx <= issue_ctx;
  end

endmodule
