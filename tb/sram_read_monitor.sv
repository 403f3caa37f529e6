`timescale 1ns/1ps

// READ TRACKER
// Bound into each SRAM wrapper. It keeps whether the macro was read on the last edge of the slice
// clock, and its row, as seen at the wrapper's own pins.
module sram_read_track #(
  parameter int ROW_W = 8
) (
  input logic             clk,
  input logic             enable,
  input logic             write,
  input logic [ROW_W-1:0] address
);

  logic read = 1'b0;
  logic [ROW_W-1:0] row;

  always @(posedge clk) begin
    read <= enable === 1'b1 && write === 1'b0;
    row <= address;
  end

endmodule

// READ DATA TAKER
// Bound into each unit that takes the macros' read data. Its inputs name the macros whose data the
// unit takes in this cycle (banks 0 to 3, then the spill array) and the row it expects in each.
module sram_read_take (
  input logic [4:0]   take,
  input logic [39:0]  take_row,
  input logic         row_known
);
endmodule

// SLICE MONITOR
// A unit may take a macro's read data only in the cycle after its own read of that macro. The
// macro's clock is gated by its chip enable, so data taken later is the old row and not unknown.
module sram_read_monitor (
  input logic         clk,
  input logic         check_enable,
  input logic [4:0]   macro_read,        // trackers: read on the last edge
  input logic [39:0]  macro_row,
  input logic [4:0]   macro_enable,      // this edge, all units
  input logic [4:0]   macro_write,
  input logic [19:0]  unit_enable,       // this edge, fields as in unit_take, zero for the hit stage
  input logic [19:0]  unit_write,
  input logic [19:0]  unit_take,         // this cycle, a field a unit: hit stage, fill, walker, memory test
  input logic [159:0] unit_take_row,
  input logic [3:0]   unit_row_known
);

  localparam int UNITS = 4;
  localparam int MACROS = 5;
  localparam int MAX_REPORTS = 5;

  function automatic string unit_name(int unit);
    case (unit)
      0: return "hit stage";
      1: return "fill sequence";
      2: return "invalidate walker";
      default: return "memory test";
    endcase
  endfunction

  function automatic string macro_name(int macro);
    return macro == 4 ? "spill array" : $sformatf("bank %0d", macro);
  endfunction

  // OWN READS
  // Lookups read outside the lock, so a read that no sequencer asked for is the hit stage's.
  logic [MACROS-1:0] sequencer_enable;
  logic [MACROS-1:0] unit_read [UNITS];
  logic [MACROS-1:0] unit_read_q [UNITS];

  assign sequencer_enable = unit_enable[19:15] | unit_enable[14:10] | unit_enable[9:5];
  assign unit_read[0] = macro_enable & ~macro_write & ~sequencer_enable;

  for (genvar unit = 1; unit < UNITS; unit++) begin : g_unit_read
    assign unit_read[unit] = unit_enable[unit * MACROS +: MACROS] & ~unit_write[unit * MACROS +: MACROS];
  end

  initial begin
    for (int unit = 0; unit < UNITS; unit++) begin
      unit_read_q[unit] = '0;
    end
  end

  always @(posedge clk) begin
    for (int unit = 0; unit < UNITS; unit++) begin
      unit_read_q[unit] <= unit_read[unit];
    end
  end

  // CHECK
  string path;
  int reports = 0;
  longint takes [UNITS] = '{default: 0};

  initial begin
    path = $sformatf("%m");
  end

  task automatic report(string message);
    reports++;
    if (reports <= MAX_REPORTS) begin
      $display("BENCH FAIL at %0.3f ns: SRAM read check %s: %s", $realtime, path, message);
    end
  endtask

  always @(posedge clk) begin
    if (check_enable === 1'b1) begin
      for (int unit = 0; unit < UNITS; unit++) begin
        for (int macro = 0; macro < MACROS; macro++) begin
          if (unit_take[unit * MACROS + macro] === 1'b1) begin
            logic [7:0] expected;
            logic [7:0] read_row;
            takes[unit]++;
            expected = unit_take_row[(unit * MACROS + macro) * 8 +: 8];
            read_row = macro_row[macro * 8 +: 8];
            if (macro_read[macro] !== 1'b1) begin
              report($sformatf("the %s takes the data of %s, which was not read on the previous edge",
                               unit_name(unit), macro_name(macro)));
            end else if (unit_read_q[unit][macro] !== 1'b1) begin
              report($sformatf("the %s takes the data of %s, which another unit read on the previous edge",
                               unit_name(unit), macro_name(macro)));
            end else if (unit_row_known[unit] && expected !== read_row) begin
              report($sformatf("the %s takes row %0d of %s, which read row %0d on the previous edge",
                               unit_name(unit), expected, macro_name(macro), read_row));
            end
          end else if (unit_take[unit * MACROS + macro] !== 1'b0) begin
            report($sformatf("the %s may take the data of %s: its condition is unknown",
                             unit_name(unit), macro_name(macro)));
          end
        end
      end
    end
  end

  // The counts come after the bench's last line, so they are printed only when asked for.
  final begin
    if ($test$plusargs("sram_read_counts")) begin
      $display("SRAM READS %m: takes %0d %0d %0d %0d failed %0d", takes[0], takes[1], takes[2], takes[3], reports);
    end
  end

endmodule

// BINDINGS
bind sram_bank sram_read_track #(.ROW_W(8)) u_read_track (
  .clk     (clk),
  .enable  (enable),
  .write   (write),
  .address (address)
);

bind sram_spill sram_read_track #(.ROW_W(6)) u_read_track (
  .clk     (clk),
  .enable  (enable),
  .write   (write),
  .address (address)
);

// A lookup reads the three banks of its sizes (every bank but base - 1) and the spill array.
bind hit_select sram_read_take u_sram_read_take (
  .take      ({lookup, {4{lookup}} & ~(4'b0001 << 2'(issue_base - 2'd1))}),
  .take_row  ({2'b00, tlb_pkg::spill_row_of(issue_vpn, issue_ctx),
               tlb_pkg::row_of(issue_vpn, issue_ctx, 2'd3 - issue_base), tlb_pkg::row_of(issue_vpn, issue_ctx, 2'd2 - issue_base),
               tlb_pkg::row_of(issue_vpn, issue_ctx, 2'd1 - issue_base), tlb_pkg::row_of(issue_vpn, issue_ctx, 2'd0 - issue_base)}),
  .row_known (1'b1)
);

// The fill writes back the rows it read: the target row and spill copies, then the victim's spill row.
bind fill_control sram_read_take u_sram_read_take (
  .take      ({(state == WRITE) | (state == VICTIM_WRITE), {4{state == WRITE}} & target_onehot}),
  .take_row  ({2'b00, spill_address, bank_address}),
  .row_known (1'b1)
);

bind invalidate_walker sram_read_take u_sram_read_take (
  .take      ({(state == PROBE_WRITE) | (state == WALK_SPILL_WRITE) | (state == PARITY_SPILL),
               ({4{state == PROBE_WRITE}} & ~(4'b0001 << 2'(probe_base - 2'd1)))
               | ({4{state == WALK_WRITE}} & (half ? 4'b1100 : 4'b0011))}),
  .take_row  ({2'b00, spill_address, bank_address}),
  .row_known (1'b1)
);

// The memory test compares in the cycle after each read, but has moved on to the next row by then.
bind mbist_engine sram_read_take u_sram_read_take (
  .take      ({check & check_part[2], {2{check & check_part[1]}}, {2{check & check_part[0]}}}),
  .take_row  (40'd0),
  .row_known (1'b0)
);

bind tlb_slice sram_read_monitor u_sram_read_monitor (
  .clk            (clk),
  .check_enable   (check_enable),
  .macro_read     ({u_spill.u_read_track.read, g_bank[3].u_bank.u_read_track.read, g_bank[2].u_bank.u_read_track.read,
                    g_bank[1].u_bank.u_read_track.read, g_bank[0].u_bank.u_read_track.read}),
  .macro_row      ({2'b00, u_spill.u_read_track.row, g_bank[3].u_bank.u_read_track.row, g_bank[2].u_bank.u_read_track.row,
                    g_bank[1].u_bank.u_read_track.row, g_bank[0].u_bank.u_read_track.row}),
  .macro_enable   ({spill_enable, bank_enable}),
  .macro_write    ({spill_write, bank_write}),
  .unit_enable    ({bist_spill_enable, bist_bank_enable, walk_spill_enable, walk_bank_enable,
                    fill_spill_enable, fill_bank_enable, 5'b00000}),
  .unit_write     ({bist_spill_write, bist_bank_write, walk_spill_write, walk_bank_write,
                    fill_spill_write, fill_bank_write, 5'b00000}),
  .unit_take      ({u_bist.u_sram_read_take.take, u_walker.u_sram_read_take.take,
                    u_fill.u_sram_read_take.take, u_hit.u_sram_read_take.take}),
  .unit_take_row  ({u_bist.u_sram_read_take.take_row, u_walker.u_sram_read_take.take_row,
                    u_fill.u_sram_read_take.take_row, u_hit.u_sram_read_take.take_row}),
  .unit_row_known ({u_bist.u_sram_read_take.row_known, u_walker.u_sram_read_take.row_known,
                    u_fill.u_sram_read_take.row_known, u_hit.u_sram_read_take.row_known})
);
