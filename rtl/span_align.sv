module span_align #(
  parameter int LANES = 9
) (
  input  logic                     clk,
  input  logic [127:0]             read_even,
  input  logic [127:0]             read_odd,
  input  logic [3:0]               offset,
  input  logic                     odd_low,
  input  logic                     clear,
  input  logic [1:0]               line_select,
  output logic [(7+LANES)*8-1:0]   span,
  output logic [63:0]              line
);

  localparam int SPAN_BITS = (7 + LANES) * 8;

  logic [127:0] word_even;
  logic [127:0] word_odd;
  logic [255:0] word_pair;
  logic [SPAN_BITS-1:0] shifted;
  logic [127:0] line_word;

  // read data
  always_ff @(posedge clk) begin
    word_even <= read_even;
    word_odd <= read_odd;
  end

  // the lower word of the span sits in the odd bank when the span starts in an odd column
  always_comb begin
    if (odd_low) begin
      word_pair = {word_even, word_odd};
    end else begin
      word_pair = {word_odd, word_even};
    end
    shifted = SPAN_BITS'(word_pair >> {offset, 3'b000});
  end

  // the unused one of the two other-reference spans is cleared, so that the SAD
  // array can OR them instead of steering a wide multiplexer
  always_ff @(posedge clk) begin
    span <= shifted & {SPAN_BITS{~clear}};
  end

  // zero-displacement line of the block for the cadence sums
  assign line_word = line_select[1] ? word_odd : word_even;
  assign line = line_select[0] ? line_word[127:64] : line_word[63:0];

endmodule
