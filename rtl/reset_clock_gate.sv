module reset_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_enable,
  input  logic reset,
  output logic gated_clk
);

  // the reset takes the gate's test input, so the enable pin stays on its stall
  // register alone and the placer keeps that register, the gate and its small OR together
  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (gated_clk),
    .ENA  (enable),
    .SE   (scan_enable | reset),
    .CLK  (clk)
  );

endmodule
