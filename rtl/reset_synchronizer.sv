module reset_synchronizer (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic request;

  // both flops take the raw pin on clock edges only, so the domain enters and
  // leaves reset on one edge; the first flop may go metastable and must stay out of scan
  always_ff @(posedge clk) begin
    request <= ~reset_n;
    reset <= request;
  end

endmodule
