// Sequential kit cells for zero-delay netlist simulation.

// The kit's flop models update their outputs at once, so a flop behind a clock gate or a clock
// buffer, which sees its edge a delta later, would take its neighbour's new value. These models
// update through nonblocking assignments instead, as a real clock-to-output delay would.
// Only the RVT names are given here; the LVT and SLVT names are renamed copies made at build time.

`define NETSIM_DFFHQN(name) \
  module name (output logic QN, input logic D, input logic CLK); \
    always @(posedge CLK) QN <= ~D; \
  endmodule

`define NETSIM_SDFH(name) \
  module name (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK); \
    always @(posedge CLK) QN <= SE ? ~SI : ~D; \
  endmodule

`define NETSIM_ICG(name) \
  module name (output logic GCLK, input logic ENA, input logic SE, input logic CLK); \
    logic enable_latch; \
    always_latch if (!CLK) enable_latch = ENA | SE; \
    assign GCLK = CLK & enable_latch; \
  endmodule

`NETSIM_DFFHQN(DFFHQNx1_ASAP7_75t_R)
`NETSIM_DFFHQN(DFFHQNx2_ASAP7_75t_R)
`NETSIM_DFFHQN(DFFHQNx3_ASAP7_75t_R)

`NETSIM_SDFH(SDFHx1_ASAP7_75t_R)
`NETSIM_SDFH(SDFHx2_ASAP7_75t_R)
`NETSIM_SDFH(SDFHx3_ASAP7_75t_R)
`NETSIM_SDFH(SDFHx4_ASAP7_75t_R)

`NETSIM_ICG(ICGx1_ASAP7_75t_R)
`NETSIM_ICG(ICGx2_ASAP7_75t_R)
`NETSIM_ICG(ICGx2p67DC_ASAP7_75t_R)
`NETSIM_ICG(ICGx3_ASAP7_75t_R)
`NETSIM_ICG(ICGx4_ASAP7_75t_R)
`NETSIM_ICG(ICGx4DC_ASAP7_75t_R)
`NETSIM_ICG(ICGx5_ASAP7_75t_R)
`NETSIM_ICG(ICGx5p33DC_ASAP7_75t_R)
`NETSIM_ICG(ICGx6p67DC_ASAP7_75t_R)
`NETSIM_ICG(ICGx8DC_ASAP7_75t_R)

`undef NETSIM_DFFHQN
`undef NETSIM_SDFH
`undef NETSIM_ICG
