// Behavioural models of the kit cells that the RTL instantiates, for the project's own simulations.
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

module ICGx3_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

module ICGx4_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

module INVx1_ASAP7_75t_L (
  output logic Y,
  input  logic A
);

  assign Y = ~A;

endmodule

module INVx2_ASAP7_75t_L (
  output logic Y,
  input  logic A
);

  assign Y = ~A;

endmodule

module INVx3_ASAP7_75t_L (
  output logic Y,
  input  logic A
);

  assign Y = ~A;

endmodule

module BUFx2_ASAP7_75t_L (
  output logic Y,
  input  logic A
);

  assign Y = A;

endmodule

module BUFx3_ASAP7_75t_L (
  output logic Y,
  input  logic A
);

  assign Y = A;

endmodule

module BUFx4_ASAP7_75t_L (
  output logic Y,
  input  logic A
);

  assign Y = A;

endmodule

module AO22x1_ASAP7_75t_L (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

module AO22x2_ASAP7_75t_L (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

module AND2x2_ASAP7_75t_L (
  output logic Y,
  input  logic A,
  input  logic B
);

  assign Y = A & B;

endmodule

module OR2x2_ASAP7_75t_L (
  output logic Y,
  input  logic A,
  input  logic B
);

  assign Y = A | B;

endmodule
