// SRAM access monitor bound into the RTL slices and top.
`timescale 1ns/1ps

// An enabled cycle is an access when it writes, or when it reads and the unit that asked for the read
// takes the data on the next edge: the hit stage for a lookup (its three size banks and the spill
// array), or the locked sequence that issued the read, which must still hold the lock. The array
// clear only writes, so a read under its lock is never an access.
module sram_access_monitor (
  input logic       clk,
  input logic       checks_armed,
  input logic [3:0] bank_enable,
  input logic [3:0] bank_write,
  input logic       spill_enable,
  input logic       spill_write,
  input logic [3:0] fill_bank_enable,
  input logic [3:0] walk_bank_enable,
  input logic [3:0] bist_bank_enable,
  input logic       fill_spill_enable,
  input logic       walk_spill_enable,
  input logic       bist_spill_enable,
  input logic       issue_valid,
  input logic       issue_answer,
  input logic [1:0] issue_base,
  input logic [4:0] lock_owner
);

  localparam int MACROS = 5;
  localparam logic [4:0] CLEAR_LOCK = 5'b00001;
  localparam logic [4:0] BIST_LOCK = 5'b00010;
  localparam logic [4:0] FILL_LOCK = 5'b01000;
  localparam logic [4:0] WALK_LOCKS = 5'b10101;

  logic [MACROS-1:0] enable;
  logic [MACROS-1:0] write;
  logic [MACROS-1:0] from_fill;
  logic [MACROS-1:0] from_walk;
  logic [MACROS-1:0] from_bist;

  assign enable = {spill_enable, bank_enable};
  assign write = {spill_write, bank_write};
  assign from_fill = {fill_spill_enable, fill_bank_enable};
  assign from_walk = {walk_spill_enable, walk_bank_enable};
  assign from_bist = {bist_spill_enable, bist_bank_enable};

  longint enabled [MACROS];
  longint reads [MACROS];
  longint writes [MACROS];
  longint unused [MACROS];

  // READS IN FLIGHT
  // Each read waits one edge for its taker; the lock bits it needs are kept with it.
  logic [MACROS-1:0] read_pending = '0;
  logic [MACROS-1:0] lookup_read = '0;
  logic [4:0] read_locks [MACROS];

  always @(posedge clk) begin
    if (checks_armed) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        if (read_pending[macro]) begin
          bit taken;
          if (lookup_read[macro]) begin
            taken = issue_valid && !issue_answer && (macro == 4 || 2'(macro - issue_base) != 2'd3);
          end else begin
            taken = (lock_owner & read_locks[macro]) != '0 && (read_locks[macro] & CLEAR_LOCK) == '0;
          end
          if (!taken) begin
            unused[macro]++;
            if (unused[macro] <= 5) begin
              $display("SRAM UNUSED %m macro %0d: the read before the edge at %0t ns was not taken", macro, $time);
            end
          end
        end

        read_pending[macro] <= 1'b0;
        if (enable[macro] === 1'b1) begin
          enabled[macro]++;
          if (write[macro]) begin
            writes[macro]++;
          end else begin
            reads[macro]++;
            read_pending[macro] <= 1'b1;
            lookup_read[macro] <= !(from_fill[macro] || from_walk[macro] || from_bist[macro]);
            read_locks[macro] <= lock_owner & ((from_fill[macro] ? FILL_LOCK : '0) | (from_walk[macro] ? WALK_LOCKS : '0)
                                               | (from_bist[macro] ? BIST_LOCK : '0));
          end
        end else if (enable[macro] !== 1'b0) begin
          unused[macro]++;
          $display("SRAM UNUSED %m macro %0d has an unknown enable at %0t ns", macro, $time);
        end
      end
    end
  end

  final begin
    for (int macro = 0; macro < MACROS; macro++) begin
      $display("SRAM MACRO %m %0d enabled %0d reads %0d writes %0d unused %0d",
               macro, enabled[macro], reads[macro], writes[macro], unused[macro]);
    end
  end

endmodule

// Macros enabled in each core cycle, over every slice, from the probes' flags.
module sram_cycle_sampler (
  input logic clk,
  input logic rst_n
);

  int reset_edges;
  longint cycles;
  int most_total;
  int most_per_slice;
  int most_slices;

  always @(negedge clk) begin
    int total;
    int slices;
    total = 0;
    slices = 0;
    for (int slice = 0; slice < sram_tally::SLICES; slice++) begin
      int count;
      count = 0;
      for (int macro = 0; macro < sram_tally::MACROS; macro++) begin
        count += int'(sram_tally::enabled[slice][macro]);
        sram_tally::enabled[slice][macro] = 1'b0;
      end
      total += count;
      slices += int'(count > 0);
      if (reset_edges >= 16 && count > most_per_slice) begin
        most_per_slice = count;
      end
    end
    if (reset_edges >= 16) begin
      cycles++;
      most_total = total > most_total ? total : most_total;
      most_slices = slices > most_slices ? slices : most_slices;
    end
  end

  // Counting starts once a core reset of the minimum length has been applied.
  always @(posedge clk) begin
    if (!rst_n && reset_edges < 16) begin
      reset_edges++;
    end else if (reset_edges < 16) begin
      reset_edges = 0;
    end
  end

  final begin
    $display("SRAM CYCLES probes %0d cycles %0d most_total %0d most_per_slice %0d most_slices %0d",
             sram_tally::probes, cycles, most_total, most_per_slice, most_slices);
  end

endmodule

bind tlb_slice sram_access_monitor u_sram_monitor (.*);
bind kindersley_tlb sram_cycle_sampler u_sram_sampler (.clk(clk), .rst_n(rst_n));
