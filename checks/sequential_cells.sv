// Function models of the kit's clock gate and scan flop for zero-delay simulation.
`timescale 1ns/1ps

// The kit models pass CLK, ENA and D through delayed_* nets that only their
// specify blocks drive, and their flops update in the active region, so a flop
// behind a clock gate can take its neighbour's new value. These models update
// with nonblocking assignments instead.

`define STC_CLOCK_GATE(NAME) \
module NAME (output logic GCLK, input logic ENA, input logic SE, input logic CLK); \
  logic enable_latch; \
  always_latch if (!CLK) enable_latch = ENA | SE; \
  assign GCLK = CLK & enable_latch; \
endmodule

`define STC_SCAN_FLOP(NAME) \
module NAME (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK); \
  logic state; \
  always @(posedge CLK) state <= SE ? SI : D; \
  assign QN = ~state; \
endmodule

// CLOCK GATES
`STC_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`STC_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`STC_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`STC_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`STC_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`STC_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`STC_CLOCK_GATE(ICGx2_ASAP7_75t_L)
`STC_CLOCK_GATE(ICGx3_ASAP7_75t_L)
`STC_CLOCK_GATE(ICGx4_ASAP7_75t_L)
`STC_CLOCK_GATE(ICGx5_ASAP7_75t_L)
`STC_CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`STC_CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`STC_CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`STC_CLOCK_GATE(ICGx4_ASAP7_75t_SL)
`STC_CLOCK_GATE(ICGx5_ASAP7_75t_SL)

// SCAN FLOPS
`STC_SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`STC_SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`STC_SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`STC_SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`STC_SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`STC_SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`STC_SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`STC_SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`STC_SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`STC_SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`STC_SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`STC_SCAN_FLOP(SDFHx4_ASAP7_75t_SL)

`undef STC_CLOCK_GATE
`undef STC_SCAN_FLOP
