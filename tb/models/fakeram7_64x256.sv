// Behavioural model of the 64 x 256 single-port SRAM macro.
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [64];

  // Read data exists only in the cycle after a read; every other cycle it is unknown.
  always_ff @(posedge clk) begin
    if (ce_in !== 1'b1) begin
      rd_out <= 'x;
    end else if (^{we_in, addr_in} === 1'bx) begin
      for (int row = 0; row < 64; row++) begin
        memory[row] <= 'x;
      end
      rd_out <= 'x;
    end else if (we_in) begin
      memory[addr_in] <= wd_in;
      rd_out <= 'x;
    end else begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
