// models the kit cell ICGx1_ASAP7_75t_R for simulation: the latch is transparent
// while CLK is low, and GCLK is CLK gated by the latched ENA or SE
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
