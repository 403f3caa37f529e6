  // PAGE TABLE
  logic [87:0] page_lines [PAGE_LINES];
  int page_count;
  logic [1:0] page_group [PAGE_LINES];
  logic [7:0] page_ctx [PAGE_LINES];
  logic [36:0] page_vpn [PAGE_LINES];
  translation_t page_now [PAGE_LINES];
  translation_t page_walked [PAGE_LINES];    // what the walker reads: a remap reaches it when its invalidate is taken
  int page_index [logic [46:0]];

  // Older translations of a page stay allowed until the inv_done that follows their remap.
  translation_t page_old [PAGE_LINES][$];
  longint page_old_dead [PAGE_LINES][$];
  int retiring_page [$];
  int retiring_position [$];
  bit retiring_armed [$];

  logic [47:0] working_lines [8 * WORKING_PAGES];
  logic [7:0] working_ctx [8][WORKING_PAGES];
  logic [36:0] working_vpn [8][WORKING_PAGES];
  logic [79:0] fold_lines [FOLD_LINES];

  function automatic logic [36:0] low_mask(logic [1:0] size);
    case (size)
      SIZE_64K: return 37'h0_0000_000F;
      SIZE_2M: return 37'h0_0000_01FF;
      default: return 37'h0;
    endcase
  endfunction

  function automatic logic [46:0] page_key(logic [7:0] ctx, logic [36:0] vpn, logic [1:0] size);
    return {ctx, size, vpn & ~low_mask(size)};
  endfunction

  task automatic load_cases();
    page_count = 0;
    for (int i = 0; i < PAGE_LINES; i++) begin
      page_lines[i] = '0;
    end
    for (int i = 0; i < 8 * WORKING_PAGES; i++) begin
      working_lines[i] = '0;
    end
    for (int i = 0; i < FOLD_LINES; i++) begin
      fold_lines[i] = '0;
    end
    $readmemh("tests/cases/page_table.hex", page_lines);
    $readmemh("tests/cases/working_set.hex", working_lines);
    $readmemh("tests/cases/folds.hex", fold_lines);

    // pages
    page_index.delete();
    for (int i = 0; i < PAGE_LINES; i++) begin
      translation_t value;
      logic [1:0] span;
      if (page_lines[i][87:86] == 2'd0) begin
        break;
      end
      page_group[i] = page_lines[i][87:86];
      page_ctx[i] = page_lines[i][44:37];
      page_vpn[i] = page_lines[i][36:0];
      value.bad_size = (page_lines[i][46:45] == 2'd3);
      value.fault = page_lines[i][85];
      value.perm = page_lines[i][84:83];
      value.ppn = page_lines[i][82:47];
      value.size = value.bad_size ? SIZE_4K : page_lines[i][46:45];
      page_now[i] = value;
      page_walked[i] = value;
      page_old[i].delete();
      page_old_dead[i].delete();
      span = value.size;
      page_index[page_key(page_ctx[i], page_vpn[i], span)] = i;
      page_count = i + 1;
    end
    if (page_count == 0) begin
      fail("tests/cases/page_table.hex holds no pages");
    end
    retiring_page.delete();
    retiring_position.delete();
    retiring_armed.delete();

    // working set, with the slice the generator expects
    for (int s = 0; s < 8; s++) begin
      for (int j = 0; j < WORKING_PAGES; j++) begin
        logic [47:0] line;
        line = working_lines[s * WORKING_PAGES + j];
        working_ctx[s][j] = line[44:37];
        working_vpn[s][j] = line[36:0];
        if (line[47:45] != 3'(s) || slice_for(line[44:37], line[36:0]) != 3'(s)) begin
          fail($sformatf("working set line %0d is not in slice %0d", s * WORKING_PAGES + j, s));
        end
      end
    end

    // folds of the package against the model's vectors
    for (int i = 0; i < FOLD_LINES; i++) begin
      logic [36:0] vpn;
      logic [7:0] ctx;
      logic [79:0] line;
      line = fold_lines[i];
      vpn = line[36:0];
      ctx = line[44:37];
      if (slice_of(vpn, ctx) != line[47:45] || bank_base_of(vpn) != line[49:48] || row_of(vpn, ctx, SIZE_4K) != line[57:50]
          || row_of(vpn, ctx, SIZE_64K) != line[65:58] || row_of(vpn, ctx, SIZE_2M) != line[73:66]
          || spill_row_of(vpn, ctx) != line[79:74]) begin
        fail($sformatf("fold vector %0d (vpn %h ctx %h) differs from the package", i, vpn, ctx));
      end
    end
  endtask

  function automatic int find_page(logic [7:0] ctx, logic [36:0] vpn);
    if (page_index.exists(page_key(ctx, vpn, SIZE_4K))) begin
      return page_index[page_key(ctx, vpn, SIZE_4K)];
    end
    if (page_index.exists(page_key(ctx, vpn, SIZE_64K))) begin
      return page_index[page_key(ctx, vpn, SIZE_64K)];
    end
    if (page_index.exists(page_key(ctx, vpn, SIZE_2M))) begin
      return page_index[page_key(ctx, vpn, SIZE_2M)];
    end
    return -1;
  endfunction

  function automatic translation_t walk_now(logic [7:0] ctx, logic [36:0] vpn);
    translation_t value;
    int page;
    page = find_page(ctx, vpn);
    if (page < 0) begin
      value = '0;
      value.fault = 1'b1;
      return value;
    end
    return page_now[page];
  endfunction

  // The walker may still read a remapped page's old translation until the invalidate that covers
  // the remap is taken, which is the latest a walker may switch.
  function automatic translation_t walk_table(logic [7:0] ctx, logic [36:0] vpn);
    int page;
    page = find_page(ctx, vpn);
    return (page < 0) ? walk_now(ctx, vpn) : page_walked[page];
  endfunction

  // EXPECTED ANSWERS
  function automatic answer_t answer_of(translation_t value, logic [36:0] vpn);
    answer_t answer;
    logic [36:0] mask;
    answer = '0;
    if (value.fault || value.bad_size) begin
      answer.fault = 1'b1;
      return answer;
    end
    mask = low_mask(value.size);
    answer.ppn = (value.ppn & ~mask[35:0]) | (vpn[35:0] & mask[35:0]);
    answer.size = value.size;
    answer.perm = value.perm;
    return answer;
  endfunction

  function automatic answer_t answer_from_pins(logic [55:0] data);
    answer_t answer;
    answer.ppn = data[50:15];
    answer.size = data[52:51];
    answer.perm = data[54:53];
    answer.fault = data[55];
    return answer;
  endfunction

  function automatic bit answer_allowed(int page, logic [36:0] vpn, longint accepted, answer_t answer);
    translation_t fault_value;
    if (page < 0) begin
      fault_value = '0;
      fault_value.fault = 1'b1;
      return answer == answer_of(fault_value, vpn);
    end
    if (answer == answer_of(page_now[page], vpn)) begin
      return 1'b1;
    end
    for (int i = 0; i < page_old[page].size(); i++) begin
      if (page_old_dead[page][i] >= accepted && answer == answer_of(page_old[page][i], vpn)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // REMAPS
  function automatic void remap_page(int page, logic [26:0] ppn_flip, bit fault_flip);
    translation_t value;
    value = page_now[page];
    page_old[page].push_back(value);
    page_old_dead[page].push_back(FOREVER);
    retiring_page.push_back(page);
    retiring_position.push_back(page_old[page].size() - 1);
    retiring_armed.push_back(1'b0);
    value.ppn = value.ppn ^ {ppn_flip, 9'h0};
    value.fault = value.fault ^ fault_flip;
    page_now[page] = value;
  endfunction

  function automatic void arm_retiring();
    foreach (retiring_armed[i]) begin
      retiring_armed[i] = 1'b1;
      page_walked[retiring_page[i]] = page_now[retiring_page[i]];
    end
  endfunction

  // Remapped translations die at the inv_done of the invalidate accepted after the remap, or at a core reset.
  function automatic void retire(bit armed_only);
    int keep_page [$];
    int keep_position [$];
    keep_page.delete();
    keep_position.delete();
    for (int i = 0; i < retiring_page.size(); i++) begin
      if (retiring_armed[i] || !armed_only) begin
        page_old_dead[retiring_page[i]][retiring_position[i]] = cycle;
        page_walked[retiring_page[i]] = page_now[retiring_page[i]];
      end else begin
        keep_page.push_back(retiring_page[i]);
        keep_position.push_back(retiring_position[i]);
      end
    end
    retiring_page = keep_page;
    retiring_position = keep_position;
    retiring_armed.delete();
    foreach (keep_page[i]) begin
      retiring_armed.push_back(1'b0);
    end
  endfunction
