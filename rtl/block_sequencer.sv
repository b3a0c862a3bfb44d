module block_sequencer (
  input  logic              clk,
  input  logic              reset,
  input  logic              stall,
  input  logic [1:0]        mode_override,
  input  logic [31:0]       picture0,
  input  logic [31:0]       picture1,
  input  logic [31:0]       penalty0,
  input  logic [31:0]       penalty1,
  input  logic [15:0]       repeat_max,
  input  logic [15:0]       motion_min,
  input  logic [15:0]       frame_max,
  input  logic              command_valid,
  input  logic [1:0]        command_kind,
  input  logic [15:0]       command_fields,
  output logic              command_pop,
  input  logic              current_full,
  output logic              current_free,
  output logic              current_load,
  input  logic              temporal_valid,
  input  logic [255:0]      temporal_data,
  output logic              temporal_pop,
  input  logic [2:0]        window_full,
  output logic [2:0]        window_pop,
  output logic [2:0]        write_load,
  output logic [7:0]        write_address_even,
  output logic [7:0]        write_address_odd,
  output logic              block_active,
  output logic [2:0]        block_slot,
  output logic [2:0]        block_phase,
  output logic [7:0]        column,
  output logic              first_in_row,
  output logic              last_in_row,
  output logic              woven,
  output logic              partner,
  output logic              reference,
  output logic              parity,
  output logic [4:0]        region,
  output logic              finished_woven,
  output logic              finished_last_in_row,
  output logic [7:0]        finished_column,
  output logic [15:0]       finished_temporal,
  output logic              next_woven,
  output logic              init_write,
  output logic [7:0]        init_address,
  output logic [15:0]       init_vector,
  input  logic              memory_pending,
  output logic              query_stream,
  output logic [4:0]        query_region,
  output logic [1:0]        decision_override,
  output logic              decision_direction,
  input  logic              decision_woven,
  input  logic              decision_partner,
  input  logic              decision_reference,
  input  logic [1:0]        decision_lock,
  output logic              pass_start,
  output logic              pass_statistics,
  output logic              pass_end,
  output logic [15:0]       shadow_repeat_max,
  output logic [15:0]       shadow_motion_min,
  output logic [15:0]       shadow_frame_max,
  input  logic              cadence_busy,
  output logic [63:0]       penalties,
  input  logic              winner_final,
  input  logic [7:0]        winner_vx,
  input  logic [5:0]        winner_vy,
  input  logic [14:0]       winner_cost,
  input  logic [2:0]        winner_index,
  input  logic [4:0]        winner_offset,
  output logic              push,
  output logic [63:0]       push_data,
  output logic              push_last,
  output logic              write_now,
  output logic              write_soon,
  output logic              push_now,
  output logic              pass_open
);

  localparam logic [1:0] KIND_PASS = 2'd1;
  localparam logic [1:0] KIND_ROW = 2'd2;
  localparam logic [1:0] KIND_BLOCK = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    PASS_START,
    PASS_INIT,
    REFILL,
    BLOCK
  } state_t;

  state_t state;

  // configuration shadow, copied at each pass header
  logic [7:0] width;
  logic [7:0] height;
  logic [7:0] region_width;
  logic [7:0] region_height;
  logic       stream;
  logic       direction;

  // next block: column, region and its mode decision
  logic       first_row;
  logic [7:0] row;
  logic [7:0] next_column;
  logic [2:0] next_region_column;
  logic [7:0] column_in_region;
  logic [1:0] region_row;
  logic [7:0] row_in_region;
  logic [1:0] settle;
  logic       next_settled;

  assign query_stream = stream;
  assign query_region = {region_row, next_region_column};
  assign decision_direction = direction;
  assign next_settled = (settle == 2'd2);

  // schedule
  logic [2:0] slot;
  logic [2:0] phase;
  logic       block_end;
  logic       last_in_pass;
  logic [15:0] block_temporal;
  logic [1:0] lock;
  logic [7:0] block_row;

  assign block_active = (state == BLOCK);
  assign block_slot = slot;
  assign block_phase = phase;
  assign block_end = block_active && (slot == 3'd7) && (phase == 3'd4);

  // dispatch, from idle or from the last cycle of a block
  logic dispatch;
  logic in_flight_empty;
  logic fields_present;
  logic start_pass;
  logic start_row;
  logic start_block;
  logic [1:0] in_flight;

  assign dispatch = (state == IDLE) || block_end;
  assign in_flight_empty = (in_flight == 2'd0) && !memory_pending && !block_active;
  assign fields_present = &window_full;
  assign start_pass = dispatch && command_valid && (command_kind == KIND_PASS) && in_flight_empty && !cadence_busy;
  assign start_row = dispatch && command_valid && (command_kind == KIND_ROW);
  assign start_block = dispatch && command_valid && (command_kind == KIND_BLOCK) && current_full && fields_present && next_settled && !cadence_busy;

  // pass initialization and row refill counters
  logic [7:0] init_word;
  logic [2:0] refill_pair;
  logic [4:0] refill_line;
  logic [1:0] refill_field;
  logic       init_step;
  logic       refill_step;
  logic       refill_done;

  assign init_step = (state == PASS_INIT) && temporal_valid;
  assign refill_step = (state == REFILL) && window_full[refill_field];
  assign refill_done = (refill_pair == 3'd6) && (refill_line == 5'd19) && (refill_field == 2'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      slot <= '0;
      phase <= '0;
      init_word <= '0;
      refill_pair <= '0;
      refill_line <= '0;
      refill_field <= '0;
    end else begin
      case (state)
        PASS_START: begin
          state <= PASS_INIT;
          init_word <= '0;
        end
        PASS_INIT: begin
          if (init_step) begin
            init_word <= init_word + 8'd1;
            if (init_word == 8'd255) begin
              state <= IDLE;
            end
          end
        end
        REFILL: begin
          if (refill_step) begin
            if (refill_done) begin
              state <= IDLE;
            end
            if (refill_field == 2'd2) begin
              refill_field <= '0;
              if (refill_line == 5'd19) begin
                refill_line <= '0;
                refill_pair <= refill_pair + 3'd1;
              end else begin
                refill_line <= refill_line + 5'd1;
              end
            end else begin
              refill_field <= refill_field + 2'd1;
            end
          end
        end
        BLOCK: begin
          if (phase == 3'd4) begin
            phase <= '0;
            slot <= slot + 3'd1;
          end else begin
            phase <= phase + 3'd1;
          end
          if (block_end) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (start_pass) begin
        state <= PASS_START;
      end
      if (start_row) begin
        state <= REFILL;
        refill_pair <= '0;
        refill_line <= '0;
        refill_field <= '0;
      end
      if (start_block) begin
        state <= BLOCK;
        slot <= '0;
        phase <= '0;
      end
    end
  end

  // packet queue strobes reach free-running logic, so a held cycle must not repeat them
  assign command_pop = (start_pass | start_row | start_block) & ~stall;
  assign temporal_pop = init_step & (init_word[2:0] == 3'd7) & ~stall;
  assign current_load = block_active && (slot == 3'd0) && (phase == 3'd2);
  assign current_free = current_load & ~stall;

  assign init_write = init_step;
  assign init_address = init_word;
  assign init_vector = temporal_data[32*init_word[2:0] +: 16];

  // window writes: five lines of two new columns in a block, one beat a cycle in a refill
  logic       block_write;
  logic [3:0] column_a;
  logic [2:0] column_b;
  logic [4:0] line_a;
  logic [4:0] line_b;
  logic [2:0] refill_column;

  assign block_write = block_active && (phase == 3'd0) && (slot <= 3'd4);
  assign column_a = column[4:1] + 4'd7;
  assign column_b = column[4:2] + 3'd4;
  assign line_a = 5'd10 + (column[0] ? 5'd5 : 5'd0) + {2'd0, slot};
  assign line_b = (column[0] ? 5'd5 : 5'd0) + {2'd0, slot};
  assign refill_column = refill_pair + 3'd5;

  always_comb begin
    write_load = '0;
    write_address_even = {refill_line, refill_column};
    write_address_odd = {refill_line, refill_column};
    if (block_write) begin
      write_load = 3'b111;
      if (column_a[0]) begin
        write_address_even = {line_b, column_b};
        write_address_odd = {line_a, column_a[3:1]};
      end else begin
        write_address_even = {line_a, column_a[3:1]};
        write_address_odd = {line_b, column_b};
      end
    end else if (refill_step) begin
      write_load[refill_field] = 1'b1;
    end
  end

  assign window_pop = write_load & {3{~stall}};
  assign write_now = block_write;
  assign write_soon = block_active && (phase == 3'd4) && (slot <= 3'd3);

  // shadow copy and pass context
  always_ff @(posedge clk) begin
    if (reset) begin
      width <= '0;
      height <= '0;
      region_width <= '0;
      region_height <= '0;
      stream <= 1'b0;
      direction <= 1'b0;
      pass_statistics <= 1'b0;
      parity <= 1'b0;
      decision_override <= '0;
      penalties <= '0;
      shadow_repeat_max <= '0;
      shadow_motion_min <= '0;
      shadow_frame_max <= '0;
    end else if (start_pass) begin
      if (command_fields[0]) begin
        {region_height, region_width, height, width} <= picture1;
      end else begin
        {region_height, region_width, height, width} <= picture0;
      end
      stream <= command_fields[0];
      direction <= command_fields[1];
      pass_statistics <= command_fields[2];
      parity <= command_fields[3];
      decision_override <= mode_override;
      penalties <= {penalty1, penalty0};
      shadow_repeat_max <= repeat_max;
      shadow_motion_min <= motion_min;
      shadow_frame_max <= frame_max;
    end
  end

  assign pass_start = (state == PASS_START);
  assign pass_end = block_end && last_in_pass;

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_open <= 1'b0;
    end else if (start_pass) begin
      pass_open <= 1'b1;
    end else if (pass_end) begin
      pass_open <= 1'b0;
    end
  end

  // rows and regions
  always_ff @(posedge clk) begin
    if (reset) begin
      first_row <= 1'b0;
      row <= '0;
      region_row <= '0;
      row_in_region <= '0;
      next_column <= '0;
      next_region_column <= '0;
      column_in_region <= '0;
    end else begin
      if (start_pass) begin
        first_row <= 1'b1;
      end
      if (start_row) begin
        first_row <= 1'b0;
        next_column <= '0;
        next_region_column <= '0;
        column_in_region <= '0;
        if (first_row) begin
          row <= '0;
          region_row <= '0;
          row_in_region <= '0;
        end else begin
          row <= row + 8'd1;
          if (row_in_region + 8'd1 == region_height) begin
            row_in_region <= '0;
            if (region_row != 2'd3) begin
              region_row <= region_row + 2'd1;
            end
          end else begin
            row_in_region <= row_in_region + 8'd1;
          end
        end
      end
      if (start_block) begin
        next_column <= next_column + 8'd1;
        if (column_in_region + 8'd1 == region_width) begin
          column_in_region <= '0;
          if (next_region_column != 3'd7) begin
            next_region_column <= next_region_column + 3'd1;
          end
        end else begin
          column_in_region <= column_in_region + 8'd1;
        end
      end
    end
  end

  // the decision follows the next block's region one cycle later
  always_ff @(posedge clk) begin
    if (reset) begin
      settle <= '0;
    end else if (start_pass || start_row || start_block || cadence_busy) begin
      settle <= '0;
    end else if (settle != 2'd2) begin
      settle <= settle + 2'd1;
    end
  end

  // block context
  always_ff @(posedge clk) begin
    if (reset) begin
      column <= '0;
      first_in_row <= 1'b0;
      block_row <= '0;
      region <= '0;
      woven <= 1'b0;
      partner <= 1'b0;
      reference <= 1'b0;
      lock <= '0;
      last_in_row <= 1'b0;
      last_in_pass <= 1'b0;
      block_temporal <= '0;
    end else if (start_block) begin
      column <= next_column;
      first_in_row <= (next_column == 8'd0);
      block_row <= row;
      region <= query_region;
      woven <= decision_woven;
      partner <= decision_partner;
      reference <= decision_reference;
      lock <= decision_lock;
      last_in_row <= (next_column + 8'd1 == width);
      last_in_pass <= (next_column + 8'd1 == width) && (row + 8'd1 == height);
      block_temporal <= command_fields;
    end
  end

  // context of the block whose winner comes next, taken when its last candidate starts
  logic       result_capture;
  logic [7:0] finished_row;
  logic       finished_partner;
  logic       finished_reference;
  logic [1:0] finished_lock;

  assign result_capture = block_active && (slot == 3'd7) && (phase == 3'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      finished_woven <= 1'b0;
      finished_last_in_row <= 1'b0;
      finished_column <= '0;
      finished_temporal <= '0;
      finished_row <= '0;
      finished_partner <= 1'b0;
      finished_reference <= 1'b0;
      finished_lock <= '0;
      next_woven <= 1'b0;
    end else if (result_capture) begin
      finished_woven <= woven;
      finished_last_in_row <= last_in_row;
      finished_column <= column;
      finished_temporal <= block_temporal;
      finished_row <= block_row;
      finished_partner <= partner;
      finished_reference <= reference;
      finished_lock <= lock;
      next_woven <= decision_woven;
    end
  end

  // vector word
  logic push_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      push_pending <= 1'b0;
      push_last <= 1'b0;
      push_data <= '0;
    end else begin
      push_pending <= winner_final;
      if (winner_final) begin
        push_last <= finished_last_in_row;
        push_data <= {2'b00, finished_lock, finished_reference, finished_partner, direction, stream,
                      finished_row, finished_column, winner_offset, winner_index, 1'b0, winner_cost,
                      1'b1, finished_woven, winner_vy, winner_vx};
      end
    end
  end

  assign push = push_pending & ~stall;
  assign push_now = push_pending;

  // blocks started and not yet sent to the output queue
  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 2'(start_block) - 2'(push_pending);
    end
  end

endmodule
