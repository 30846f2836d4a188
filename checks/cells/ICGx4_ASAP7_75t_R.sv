// Simulation view of the ASAP7 clock gate of fourfold drive for the project's own runs
module ICGx4_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);

  logic open_latched;

  // Hold the enable through the high phase of the clock
  always_latch if (!CLK) open_latched = ENA | SE;

  assign GCLK = CLK & open_latched;

endmodule
