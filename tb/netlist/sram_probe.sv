// Enable probe bound into every SRAM macro model.
`timescale 1ns/1ps

package sram_tally;

  localparam int SLICES = 8;
  localparam int MACROS = 5;             // banks 0 to 3, then the spill array

  // Set by a probe on each edge that its macro sees with ce_in high; the sampler clears it.
  bit enabled [SLICES][MACROS];
  longint enabled_cycles [SLICES][MACROS];
  int probes;

  // Slice number and macro number from a probe's hierarchical name.
  function automatic void place_of(input string path, output int slice, output int macro);
    slice = -1;
    macro = 4;
    for (int index = 0; index + 7 < path.len(); index++) begin
      if (path.substr(index, index + 6) == "u_slice" && path[index + 7] >= "0" && path[index + 7] <= "7") begin
        slice = path[index + 7] - "0";
      end
    end
    for (int index = 0; index + 7 < path.len(); index++) begin
      if (path.substr(index, index + 5) == "g_bank") begin
        for (int digit = index + 6; digit < path.len(); digit++) begin
          if (path[digit] >= "0" && path[digit] <= "3") begin
            macro = path[digit] - "0";
            break;
          end
        end
      end
    end
  endfunction

endpackage

module sram_probe (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  int slice;
  int macro;

  initial begin
    sram_tally::place_of($sformatf("%m"), slice, macro);
    if (slice < 0) begin
      $fatal(1, "SRAM probe %m is not inside a slice");
    end
    sram_tally::probes++;
  end

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      sram_tally::enabled[slice][macro] = 1'b1;
      sram_tally::enabled_cycles[slice][macro]++;
    end
  end

endmodule

bind fakeram_256x128 sram_probe u_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeram7_64x256 sram_probe u_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in));
