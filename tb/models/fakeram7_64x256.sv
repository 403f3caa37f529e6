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

  // FAULT INJECTION
  // +sram_fault=SLICE:MACRO:ROW:BIT, several joined by commas, holds one read bit of one row at 0.
  // MACRO is the bank (0 to 3) or 4 for the spill array, and the instance path tells each model
  // which slice it is in.
  int fault_row = -1;
  int fault_bit = 0;

  function automatic int number_after(string text, string key);
    for (int i = 0; i + key.len() < text.len(); i++) begin
      if (text.substr(i, i + key.len() - 1) == key && text[i + key.len()] >= "0" && text[i + key.len()] <= "9") begin
        return text[i + key.len()] - "0";
      end
    end
    return -1;
  endfunction

  initial begin
    string faults;
    string path;
    int slice;
    int macro;
    if ($value$plusargs("sram_fault=%s", faults)) begin
      path = $sformatf("%m");
      slice = number_after(path, "u_slice");
      macro = 4;
      for (int start = 0; start < faults.len(); ) begin
        int stop;
        int fields [4];
        stop = start;
        while (stop < faults.len() && faults[stop] != ",") begin
          stop++;
        end
        if ($sscanf(faults.substr(start, stop - 1), "%d:%d:%d:%d", fields[0], fields[1], fields[2], fields[3]) == 4
            && fields[0] == slice && fields[1] == macro && slice >= 0) begin
          fault_row = fields[2];
          fault_bit = fields[3];
          $display("%m: read bit %0d of row %0d held at 0", fault_bit, fault_row);
        end
        start = stop + 1;
      end
    end
  end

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
      if (int'(addr_in) == fault_row) begin
        rd_out[fault_bit] <= 1'b0;
      end
    end
  end

endmodule
