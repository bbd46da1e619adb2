// Simulation model of the kit's integrated clock gate (latch open while CLK is low)
module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latched;

  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
