module candidate_generator #(
  parameter int LANES = 9
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        block_active,
  input  logic [2:0]  block_slot,
  input  logic [2:0]  block_phase,
  input  logic [7:0]  column,
  input  logic        first_in_row,
  input  logic        last_in_row,
  input  logic        woven,
  output logic        candidate_valid,
  output logic [7:0]  candidate_vx,
  output logic [5:0]  candidate_vy,
  input  logic        winner_final,
  input  logic [7:0]  winner_vx,
  input  logic [5:0]  winner_vy,
  input  logic        finished_woven,
  input  logic [7:0]  finished_column,
  input  logic [15:0] finished_temporal,
  input  logic        next_woven,
  input  logic        init_write,
  input  logic [7:0]  init_address,
  input  logic [15:0] init_vector,
  output logic        memory_chip_enable,
  output logic        memory_write_enable,
  output logic [7:0]  memory_address,
  output logic [63:0] memory_write_data_0,
  output logic [63:0] memory_write_data_1,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] memory_read_data_0,
  input  logic [63:0] memory_read_data_1,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        memory_pending
);

  localparam int OFFSET_MAX = (LANES - 1) / 2;
  localparam int VX_LIMIT = 96 - OFFSET_MAX;

  // mode conversion: doubled into woven-frame, halved toward zero into field-pair
  function automatic logic [7:0] convert_vy(input logic [5:0] vy, input logic source_woven, input logic target_woven);
    logic [7:0] wide;
    wide = {{2{vy[5]}}, vy};
    if (source_woven == target_woven) begin
      convert_vy = wide;
    end else if (target_woven) begin
      convert_vy = {wide[6:0], 1'b0};
    end else begin
      convert_vy = 8'(($signed(wide) + $signed({7'd0, wide[7]})) >>> 1);
    end
  endfunction

  function automatic logic [7:0] clamp_vx(input logic [8:0] vx);
    if ($signed(vx) > $signed(9'(VX_LIMIT))) begin
      clamp_vx = 8'(VX_LIMIT);
    end else if ($signed(vx) < -$signed(9'(VX_LIMIT))) begin
      clamp_vx = 8'(-VX_LIMIT);
    end else begin
      clamp_vx = vx[7:0];
    end
  endfunction

  function automatic logic [5:0] clamp_vy(input logic [7:0] vy, input logic target_woven);
    logic [7:0] limit;
    limit = target_woven ? 8'd16 : 8'd8;
    if ($signed(vy) > $signed(limit)) begin
      clamp_vy = limit[5:0];
    end else if ($signed(vy) < -$signed(limit)) begin
      clamp_vy = 6'(-limit);
    end else begin
      clamp_vy = vy[5:0];
    end
  endfunction

  // candidate slots 1 to 7; slot 0 is the zero vector
  logic [7:1] slot_valid;
  logic [7:0] slot_vx [1:7];
  logic [5:0] slot_vy [1:7];

  // vector memory words c and c+1, read in the first two cycles of a block
  logic        reading;
  logic        capture;
  logic [31:0] word_fp;
  logic [31:0] word_woven;
  logic [15:0] word_winner;
  logic [15:0] word_temporal;
  logic        pending;
  logic [7:0]  pending_address;
  logic [15:0] pending_winner;
  logic [15:0] pending_temporal;
  logic        pending_woven;

  assign reading = block_active && (block_slot == 3'd0) && (block_phase <= 3'd1);
  assign capture = block_active && (block_slot == 3'd0) && ((block_phase == 3'd2) || (block_phase == 3'd3));

  always_ff @(posedge clk) begin
    if (capture) begin
      word_fp <= {memory_read_data_0[47:32], memory_read_data_0[15:0]};
      word_woven <= {memory_read_data_1[47:32], memory_read_data_1[15:0]};
    end
  end

  // the winner entry comes from whichever memory holds a valid one, the temporal
  // entry from the memory of the block's own mode
  assign word_winner = word_fp[15] ? word_fp[15:0] : word_woven[15:0];
  assign word_temporal = woven ? word_woven[31:16] : word_fp[31:16];

  // memory port: pass initialization, candidate reads, then the block's own write
  always_ff @(posedge clk) begin
    if (reset) begin
      memory_chip_enable <= 1'b0;
      memory_write_enable <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (init_write) begin
        memory_chip_enable <= 1'b1;
        memory_write_enable <= 1'b1;
      end else if (reading) begin
        memory_chip_enable <= 1'b1;
        memory_write_enable <= 1'b0;
      end else if (pending) begin
        memory_chip_enable <= 1'b1;
        memory_write_enable <= 1'b1;
      end else begin
        memory_chip_enable <= 1'b0;
        memory_write_enable <= 1'b0;
      end
      if (winner_final) begin
        pending <= 1'b1;
      end else if (!init_write && !reading) begin
        pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (init_write) begin
      memory_address <= init_address;
      memory_write_data_0 <= {16'd0, init_vector, 32'd0};
      memory_write_data_1 <= {16'd0, init_vector, 32'd0};
    end else if (reading) begin
      memory_address <= column + {7'd0, block_phase[0]};
    end else begin
      memory_address <= pending_address;
      memory_write_data_0 <= {16'd0, pending_temporal, 16'd0, pending_woven ? 16'd0 : pending_winner};
      memory_write_data_1 <= {16'd0, pending_temporal, 16'd0, pending_woven ? pending_winner : 16'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (winner_final) begin
      pending_address <= finished_column;
      pending_winner <= {1'b1, finished_woven, winner_vy, winner_vx};
      pending_temporal <= finished_temporal;
      pending_woven <= finished_woven;
    end
  end

  assign memory_pending = pending;

  // above and temporal from word c, above-right and temporal-right from word c+1
  logic       converting;
  logic       converting_right;
  logic [7:0] winner_vy_converted;
  logic [7:0] temporal_vy_converted;

  assign converting = block_active && (block_slot == 3'd0) && ((block_phase == 3'd3) || (block_phase == 3'd4));
  assign converting_right = block_phase[2];
  assign winner_vy_converted = convert_vy(word_winner[13:8], word_winner[14], woven);
  assign temporal_vy_converted = convert_vy(word_temporal[13:8], word_temporal[14], woven);

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid[1] <= 1'b0;
      slot_valid[5] <= 1'b0;
      slot_valid[6] <= 1'b0;
      slot_valid[7] <= 1'b0;
    end else if (converting) begin
      if (converting_right) begin
        slot_valid[5] <= word_winner[15] & ~last_in_row;
        slot_valid[7] <= word_temporal[15] & ~last_in_row;
      end else begin
        slot_valid[1] <= word_winner[15];
        slot_valid[6] <= word_temporal[15];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (converting) begin
      if (converting_right) begin
        slot_vx[5] <= clamp_vx({word_winner[7], word_winner[7:0]});
        slot_vy[5] <= clamp_vy(winner_vy_converted, woven);
        slot_vx[7] <= clamp_vx({word_temporal[7], word_temporal[7:0]});
        slot_vy[7] <= clamp_vy(temporal_vy_converted, woven);
      end else begin
        slot_vx[1] <= clamp_vx({word_winner[7], word_winner[7:0]});
        slot_vy[1] <= clamp_vy(winner_vy_converted, woven);
        slot_vx[6] <= clamp_vx({word_temporal[7], word_temporal[7:0]});
        slot_vy[6] <= clamp_vy(temporal_vy_converted, woven);
      end
    end
  end

  // left candidate of the next block, taken from this block's winner; the block
  // being evaluated decides by its own column whether there is a left block, so a
  // pass cut short leaves nothing behind for the next one
  logic [7:0] left_vy_converted;
  logic [7:0] left_base_vx;
  logic [7:0] left_base_vy;
  logic [7:0] base_vx;
  logic [7:0] base_vy;

  assign left_vy_converted = convert_vy(winner_vy, finished_woven, next_woven);

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid[2] <= 1'b0;
      left_base_vx <= '0;
      left_base_vy <= '0;
    end else if (winner_final) begin
      slot_valid[2] <= 1'b1;
      left_base_vx <= winner_vx;
      left_base_vy <= left_vy_converted;
    end
  end

  assign base_vx = first_in_row ? 8'd0 : left_base_vx;
  assign base_vy = first_in_row ? 8'd0 : left_base_vy;

  logic [7:0] left_vx;
  logic [5:0] left_vy;

  assign left_vx = clamp_vx({winner_vx[7], winner_vx});
  assign left_vy = clamp_vy(left_vy_converted, next_woven);

  always_ff @(posedge clk) begin
    if (winner_final) begin
      slot_vx[2] <= left_vx;
      slot_vy[2] <= left_vy;
    end
  end

  // updates: the left candidate, unclamped, or zero, plus two steps of the table
  logic       updating;
  logic [8:0] update0_vx;
  logic [7:0] update0_vy;
  logic [8:0] update1_vx;
  logic [7:0] update1_vy;
  logic [8:0] base_vx_wide;

  assign updating = block_active && (block_slot == 3'd2) && (block_phase == 3'd2);
  assign base_vx_wide = {base_vx[7], base_vx};

  always_comb begin
    case (column[1:0])
      2'd0: begin
        update0_vx = base_vx_wide + 9'd9;
        update0_vy = base_vy;
        update1_vx = base_vx_wide - 9'd9;
        update1_vy = base_vy;
      end
      2'd1: begin
        update0_vx = base_vx_wide;
        update0_vy = base_vy + 8'd1;
        update1_vx = base_vx_wide;
        update1_vy = base_vy - 8'd1;
      end
      2'd2: begin
        update0_vx = base_vx_wide + 9'd9;
        update0_vy = base_vy + 8'd1;
        update1_vx = base_vx_wide - 9'd9;
        update1_vy = base_vy - 8'd1;
      end
      default: begin
        update0_vx = base_vx_wide;
        update0_vy = base_vy + 8'd2;
        update1_vx = base_vx_wide;
        update1_vy = base_vy - 8'd2;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid[3] <= 1'b0;
      slot_valid[4] <= 1'b0;
    end else if (updating) begin
      slot_valid[3] <= 1'b1;
      slot_valid[4] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (updating) begin
      slot_vx[3] <= clamp_vx(update0_vx);
      slot_vy[3] <= clamp_vy(update0_vy, woven);
      slot_vx[4] <= clamp_vx(update1_vx);
      slot_vy[4] <= clamp_vy(update1_vy, woven);
    end
  end

  // candidate of the next slot, registered so that the span arithmetic starts
  // from a flop; in a run of blocks the previous block's winner arrives in the
  // same cycle that loads the left candidate, so it is taken straight through
  logic [2:0] next_slot;

  assign next_slot = block_active ? block_slot + 3'd1 : 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
      candidate_vx <= '0;
      candidate_vy <= '0;
    end else if (next_slot == 3'd0) begin
      candidate_valid <= 1'b1;
      candidate_vx <= '0;
      candidate_vy <= '0;
    end else if ((next_slot == 3'd2) && winner_final) begin
      candidate_valid <= ~first_in_row;
      candidate_vx <= left_vx;
      candidate_vy <= left_vy;
    end else if (next_slot == 3'd2) begin
      candidate_valid <= slot_valid[2] & ~first_in_row;
      candidate_vx <= slot_vx[2];
      candidate_vy <= slot_vy[2];
    end else begin
      candidate_valid <= slot_valid[next_slot];
      candidate_vx <= slot_vx[next_slot];
      candidate_vy <= slot_vy[next_slot];
    end
  end

endmodule
