module vector_output #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        push_last,
  output logic [2:0]  fill,
  output logic [63:0] vector_tdata,
  output logic        vector_tvalid,
  input  logic        vector_tready,
  output logic        vector_tlast
);

  logic [63:0] word_data [DEPTH];
  logic        word_last [DEPTH];
  logic        holding;
  logic        pop;
  logic [2:0]  fill_next;
  logic [2:0]  push_slot;

  // port, word 0 is the output register; the word's reserved bits (63:62 and 31) are 0 by
  // the interface and are driven as constants, so that no flop holds them
  assign vector_tdata = {2'b00, word_data[0][61:32], 1'b0, word_data[0][30:0]};
  assign vector_tlast = word_last[0];
  assign vector_tvalid = holding & ~reset;

  assign pop = vector_tvalid & vector_tready;
  assign fill_next = fill + 3'(push) - 3'(pop);
  assign push_slot = fill - 3'(pop);

  // occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      fill <= '0;
      holding <= 1'b0;
    end else begin
      fill <= fill_next;
      holding <= (fill_next != '0);
    end
  end

  // queue, shifted toward word 0 on every transfer
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      if (push && push_slot == 3'(i)) begin
        word_data[i] <= push_data;
      end else if (pop) begin
        word_data[i] <= word_data[i + 1];
      end
    end
    if (push && push_slot == 3'(DEPTH - 1)) begin
      word_data[DEPTH - 1] <= push_data;
    end
  end

  // last flags are reset so that vector_tlast is never unknown
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < DEPTH; i++) begin
        word_last[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < DEPTH - 1; i++) begin
        if (push && push_slot == 3'(i)) begin
          word_last[i] <= push_last;
        end else if (pop) begin
          word_last[i] <= word_last[i + 1];
        end
      end
      if (push && push_slot == 3'(DEPTH - 1)) begin
        word_last[DEPTH - 1] <= push_last;
      end
    end
  end

endmodule
