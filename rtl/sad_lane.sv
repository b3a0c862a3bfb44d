module sad_lane (
  input  logic        clk,
  input  logic [63:0] current_a,
  input  logic [63:0] reference_a,
  input  logic [63:0] current_b,
  input  logic [63:0] reference_b,
  input  logic        first,
  output logic [13:0] sad
);

  logic [7:0]  difference [16];
  logic        difference_first;
  logic [11:0] pair_total;
  logic [11:0] pair_sum;
  logic        pair_first;

  function automatic logic [7:0] absolute_difference(input logic [7:0] left, input logic [7:0] right);
    logic [7:0] forward;
    logic [7:0] backward;
    forward = left - right;
    backward = right - left;
    absolute_difference = (left < right) ? backward : forward;
  endfunction

  // absolute differences
  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      difference[j] <= absolute_difference(current_a[8*j +: 8], reference_a[8*j +: 8]);
      difference[8 + j] <= absolute_difference(current_b[8*j +: 8], reference_b[8*j +: 8]);
    end
    difference_first <= first;
  end

  // sum of the two lines
  always_comb begin
    pair_total = '0;
    for (int j = 0; j < 16; j++) begin
      pair_total = pair_total + 12'(difference[j]);
    end
  end

  always_ff @(posedge clk) begin
    pair_sum <= pair_total;
    pair_first <= difference_first;
  end

  // accumulation over the four line pairs
  always_ff @(posedge clk) begin
    if (pair_first) begin
      sad <= 14'(pair_sum);
    end else begin
      sad <= sad + 14'(pair_sum);
    end
  end

endmodule
