// Behavioural model of the ASAP7 clock gate ICGx2_ASAP7_75t_R for simulation (the L model with its flavour's name).
module ICGx2_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
