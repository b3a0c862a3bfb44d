module window_read #(
  parameter int LANES = 9
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 block_active,
  input  logic [2:0]           block_slot,
  input  logic [2:0]           block_phase,
  input  logic [4:0]           column,
  input  logic                 woven,
  input  logic                 parity,
  input  logic                 reference,
  input  logic                 candidate_valid,
  input  logic [7:0]           candidate_vx,
  input  logic [5:0]           candidate_vy,
  output logic [2:0]           read_enable,
  output logic [2:0][7:0]      read_address_even,
  output logic [2:0][7:0]      read_address_odd,
  output logic [2:0][3:0]      align_offset,
  output logic [2:0]           align_odd_low,
  output logic [2:0]           align_clear,
  output logic [1:0]           line_select,
  output logic                 array_valid,
  output logic                 array_first,
  output logic                 array_last,
  output logic [1:0]           array_line,
  output logic                 array_woven,
  output logic                 array_swap,
  output logic                 array_half_odd,
  output logic                 record_push,
  output logic [2:0]           record_index,
  output logic                 record_valid,
  output logic [7:0]           record_vx,
  output logic [5:0]           record_vy,
  output logic [1:0]           record_shift,
  output logic                 record_first,
  output logic                 record_last,
  input  logic [63:0]          near_line,
  input  logic [63:0]          middle_line,
  output logic                 line_valid,
  output logic [1:0]           line_index,
  output logic [63:0]          line_distance1,
  output logic [63:0]          line_distance2
);

  localparam int OFFSET_MAX = (LANES - 1) / 2;
  localparam int SHIFT_FREE = 25 - LANES;

  // candidate terms, computed the cycle before a slot's write cycle
  logic        setup;
  logic [8:0]  lane_base;
  logic [7:0]  block_x;
  logic [7:0]  start_unshifted;
  logic [1:0]  start_shift;
  logic [7:0]  half_base;
  logic [4:0]  vy_half;
  logic [4:0]  line_x_next;
  logic [4:0]  line_y_next;

  assign setup = block_active && (block_phase == 3'd0);
  assign lane_base = {candidate_vx[7], candidate_vx} - 9'(OFFSET_MAX);
  assign block_x = {column[4:0], 3'b000};
  assign start_unshifted = block_x + lane_base[7:0];
  assign half_base = block_x + lane_base[8:1];
  assign vy_half = candidate_vy[5:1];

  // the lanes shift left only where a span would reach a third word
  assign start_shift = ((LANES > 9) && (int'(start_unshifted[3:0]) > SHIFT_FREE)) ? 2'(int'(start_unshifted[3:0]) - SHIFT_FREE) : 2'd0;

  // first window line of each compared row, always within lines 0 to 19
  always_comb begin
    if (woven) begin
      line_x_next = 5'd8 + vy_half + {4'd0, candidate_vy[0] & ~parity};
      line_y_next = 5'd8 + vy_half + {4'd0, candidate_vy[0] & parity};
    end else begin
      line_x_next = 5'd8 + candidate_vy[4:0];
      line_y_next = 5'd8 + vy_half;
    end
  end

  logic [7:0] term_start;
  logic [1:0] term_shift;
  logic       term_lane_odd;
  logic [7:0] term_half;
  logic [4:0] term_line_x;
  logic [4:0] term_line_y;
  logic       term_woven;
  logic       term_swap;
  logic       term_zero;
  logic       term_other_far;
  logic [1:0] term_column;

  always_ff @(posedge clk) begin
    if (setup) begin
      term_start <= start_unshifted;
      term_shift <= start_shift;
      term_lane_odd <= lane_base[0];
      term_half <= half_base;
      term_line_x <= line_x_next;
      term_line_y <= line_y_next;
      term_woven <= woven;
      term_swap <= woven & candidate_vy[0];
      term_zero <= (block_slot == 3'd0);
      term_other_far <= reference;
      term_column <= column[1:0];
    end
  end

  // record for the selector
  always_comb begin
    record_push = setup;
    case (block_slot)
      3'd0: record_index = 3'd5;
      3'd1: record_index = 3'd1;
      3'd2: record_index = 3'd0;
      3'd3: record_index = 3'd6;
      3'd4: record_index = 3'd7;
      3'd5: record_index = 3'd2;
      3'd6: record_index = 3'd3;
      default: record_index = 3'd4;
    endcase
    record_valid = candidate_valid;
    record_vx = candidate_vx;
    record_vy = candidate_vy;
    record_shift = start_shift;
    record_first = (block_slot == 3'd0);
    record_last = (block_slot == 3'd7);
  end

  // read cycles: one line of each compared row
  logic       reading;
  logic [1:0] line;
  logic [7:0] start_x;
  logic [7:0] start_y;
  logic [1:0] half_adjust;
  logic [4:0] line_x;
  logic [4:0] line_y;
  logic [3:0] column_x;
  logic [3:0] column_y;
  logic [2:0] even_x;
  logic [2:0] even_y;
  logic [7:0] address_x_even;
  logic [7:0] address_x_odd;
  logic [7:0] address_y_even;
  logic [7:0] address_y_odd;

  assign reading = block_active && (block_phase != 3'd0);
  assign line = 2'(block_phase - 3'd1);
  assign start_x = term_start - {6'd0, term_shift};

  // floor((vx - h - s) / 2) differs from floor((vx - h) / 2) by ceil((s - lsb) / 2)
  assign half_adjust = 2'(({1'b0, term_shift} + 3'd1 - {2'd0, term_lane_odd}) >> 1);

  always_comb begin
    if (term_woven) begin
      start_y = start_x;
    end else begin
      start_y = term_half - {6'd0, half_adjust};
    end
  end

  assign line_x = term_line_x + {3'd0, line};
  assign line_y = term_line_y + {3'd0, line};
  assign column_x = start_x[7:4];
  assign column_y = start_y[7:4];
  assign even_x = column_x[3:1] + {2'd0, column_x[0]};
  assign even_y = column_y[3:1] + {2'd0, column_y[0]};

  // the even bank holds the even one of the two columns of a span
  assign address_x_even = {line_x, even_x};
  assign address_x_odd = {line_x, column_x[3:1]};
  assign address_y_even = {line_y, even_y};
  assign address_y_odd = {line_y, column_y[3:1]};

  // field at distance 2 on pair 1, the other reference on pair 0 or 2; in the zero
  // slot the idle pair 0 reads at zero displacement for the cadence sums
  always_comb begin
    read_enable[1] = reading;
    read_address_even[1] = address_x_even;
    read_address_odd[1] = address_x_odd;
    read_enable[2] = reading & term_other_far;
    read_address_even[2] = address_y_even;
    read_address_odd[2] = address_y_odd;
    read_enable[0] = reading & (~term_other_far | term_zero);
    if (term_other_far) begin
      read_address_even[0] = address_x_even;
      read_address_odd[0] = address_x_odd;
    end else begin
      read_address_even[0] = address_y_even;
      read_address_odd[0] = address_y_odd;
    end
  end

  // tags follow the reads through the bank and the read-data register
  typedef struct packed {
    logic       valid;
    logic [1:0] line;
    logic       first;
    logic       last;
    logic       zero;
    logic       woven;
    logic       swap;
    logic       half_odd;
    logic       other_far;
    logic [3:0] offset_near;
    logic       odd_near;
    logic [3:0] offset_middle;
    logic       odd_middle;
    logic [3:0] offset_far;
    logic       odd_far;
    logic [1:0] column;
  } read_tag_t;

  read_tag_t tag_next;
  read_tag_t tag_pins;
  read_tag_t tag_bank;
  read_tag_t tag_data;

  always_comb begin
    tag_next.valid = reading;
    tag_next.line = line;
    tag_next.first = (line == 2'd0);
    tag_next.last = (line == 2'd3);
    tag_next.zero = term_zero;
    tag_next.woven = term_woven;
    tag_next.swap = term_swap;
    tag_next.half_odd = term_lane_odd ^ term_shift[0];
    tag_next.other_far = term_other_far;
    tag_next.offset_middle = start_x[3:0];
    tag_next.odd_middle = start_x[4];
    tag_next.offset_far = start_y[3:0];
    tag_next.odd_far = start_y[4];
    if (term_other_far) begin
      tag_next.offset_near = start_x[3:0];
      tag_next.odd_near = start_x[4];
    end else begin
      tag_next.offset_near = start_y[3:0];
      tag_next.odd_near = start_y[4];
    end
    tag_next.column = term_column;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_pins <= '0;
      tag_bank <= '0;
      tag_data <= '0;
    end else begin
      tag_pins <= tag_next;
      tag_bank <= tag_pins;
      tag_data <= tag_bank;
    end
  end

  always_comb begin
    align_offset[0] = tag_data.offset_near;
    align_offset[1] = tag_data.offset_middle;
    align_offset[2] = tag_data.offset_far;
    align_odd_low[0] = tag_data.odd_near;
    align_odd_low[1] = tag_data.odd_middle;
    align_odd_low[2] = tag_data.odd_far;
    align_clear[0] = tag_data.other_far;
    align_clear[1] = 1'b0;
    align_clear[2] = ~tag_data.other_far;
    line_select = tag_data.column;
    array_valid = tag_data.valid;
    array_first = tag_data.first;
    array_last = tag_data.last;
    array_line = tag_data.line;
    array_woven = tag_data.woven;
    array_swap = tag_data.swap;
    array_half_odd = tag_data.half_odd;
  end

  // cadence lines of the zero slot
  always_ff @(posedge clk) begin
    if (reset) begin
      line_valid <= 1'b0;
      line_index <= '0;
    end else begin
      line_valid <= tag_data.valid & tag_data.zero;
      line_index <= tag_data.line;
    end
  end

  always_ff @(posedge clk) begin
    line_distance1 <= near_line;
    line_distance2 <= middle_line;
  end

endmodule
