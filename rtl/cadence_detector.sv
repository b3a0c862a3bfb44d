module cadence_detector (
  input  logic         clk,
  input  logic         scan_enable,
  input  logic         reset,
  input  logic         pass_start,
  input  logic         pass_stream,
  input  logic         pass_statistics,
  input  logic [15:0]  repeat_max,
  input  logic [15:0]  motion_min,
  input  logic [15:0]  frame_max,
  input  logic         pass_end,
  output logic         busy,
  input  logic         line_valid,
  input  logic [1:0]   line_index,
  input  logic [63:0]  line_current,
  input  logic [63:0]  line_distance1,
  input  logic [63:0]  line_distance2,
  input  logic [4:0]   line_region,
  input  logic         query_stream,
  input  logic [4:0]   query_region,
  output logic [1:0]   query_lock,
  output logic [2:0]   query_phase,
  output logic [3:0]   fields_seen0,
  output logic [3:0]   fields_seen1,
  output logic         history_chip_enable,
  output logic         history_write_enable,
  output logic [5:0]   history_address,
  output logic [255:0] history_write_data,
  input  logic [255:0] history_read_data
);

  localparam logic [1:0] LOCK_NONE = 2'd0;
  localparam logic [1:0] LOCK_22 = 2'd1;
  localparam logic [1:0] LOCK_32 = 2'd2;
  localparam logic [3:0] FULL_HISTORY = 4'd8;

  typedef enum logic [1:0] {
    IDLE,
    LOCK,
    DRAIN,
    PUSH
  } state_t;

  state_t      state;
  logic        stream;
  logic        statistics;
  logic [4:0]  region;
  logic        push_write;
  logic        history_known;
  logic [3:0]  field_count [2];

  logic [1:0]  lock_code [2][32];
  logic [2:0]  lock_phase [2][32];
  logic [32*23-1:0] region_d1;
  logic [32*23-1:0] region_d2;
  logic [31:0] region_empty;

  logic        line_counted;
  logic        difference_valid;
  logic [1:0]  difference_index;
  logic [4:0]  difference_region;
  logic [7:0]  difference1 [8];
  logic [7:0]  difference2 [8];
  logic [10:0] line_total1;
  logic [10:0] line_total2;
  logic        line_sum_valid;
  logic [1:0]  line_sum_index;
  logic [4:0]  line_sum_region;
  logic [10:0] line_sum1;
  logic [10:0] line_sum2;
  logic        block_done;
  logic [4:0]  block_region;
  logic [12:0] block_d1;
  logic [12:0] block_d2;
  logic [4:0]  sum_select;
  logic [31:0] sum_pick;
  logic [31:0] sum_write;
  logic [22:0] selected_d1;
  logic [22:0] selected_d2;
  logic        update_valid;
  logic [4:0]  update_region;
  logic [22:0] update_old1;
  logic [22:0] update_old2;
  logic [12:0] update_block1;
  logic [12:0] update_block2;
  logic [23:0] update_total1;
  logic [23:0] update_total2;
  logic        lines_pending;

  logic        read_pending;
  logic [4:0]  read_region;
  logic        word_valid;
  logic [4:0]  word_region;
  logic [255:0] history_word;
  logic        compare_valid;
  logic [4:0]  compare_region;
  logic [7:0]  repeat_low;
  logic [7:0]  moving2;
  logic [7:0]  frame_low;
  logic [7:0]  moving1;
  logic [4:0]  film32_match;
  logic [1:0]  film22_match;
  logic [1:0]  new_lock;
  logic [2:0]  new_phase;
  logic [31:0] push_entry;

  function automatic logic [7:0] absolute_difference(input logic [7:0] left, input logic [7:0] right);
    absolute_difference = (left < right) ? right - left : left - right;
  endfunction

  assign fields_seen0 = field_count[0];
  assign fields_seen1 = field_count[1];

  // lock query
  always_comb begin
    query_lock = '0;
    query_phase = '0;
    for (int s = 0; s < 2; s++) begin
      for (int r = 0; r < 32; r++) begin
        if (query_stream == 1'(s) && query_region == 5'(r)) begin
          query_lock = query_lock | lock_code[s][r];
          query_phase = query_phase | lock_phase[s][r];
        end
      end
    end
  end

  // line differences, held between statistics lines so that the sums do not
  // toggle with the broadcast lines
  assign line_counted = line_valid & statistics;

  always_ff @(posedge clk) begin
    if (line_counted) begin
      for (int j = 0; j < 8; j++) begin
        difference1[j] <= absolute_difference(line_current[8*j +: 8], line_distance1[8*j +: 8]);
        difference2[j] <= absolute_difference(line_current[8*j +: 8], line_distance2[8*j +: 8]);
      end
      difference_index <= line_index;
      difference_region <= line_region;
    end
  end

  always_comb begin
    line_total1 = '0;
    line_total2 = '0;
    for (int j = 0; j < 8; j++) begin
      line_total1 = line_total1 + 11'(difference1[j]);
      line_total2 = line_total2 + 11'(difference2[j]);
    end
  end

  always_ff @(posedge clk) begin
    line_sum1 <= line_total1;
    line_sum2 <= line_total2;
    line_sum_index <= difference_index;
    line_sum_region <= difference_region;
  end

  // block sums over the four lines
  always_ff @(posedge clk) begin
    if (line_sum_valid) begin
      if (line_sum_index == 2'd0) begin
        block_d1 <= 13'(line_sum1);
        block_d2 <= 13'(line_sum2);
      end else begin
        block_d1 <= block_d1 + 13'(line_sum1);
        block_d2 <= block_d2 + 13'(line_sum2);
      end
    end
    block_region <= line_sum_region;
  end

  // region sums, one read port shared by the block updates and the push;
  // a region reads as 0 until its first block of the pass, to avoid clearing every sum bit
  assign sum_select = (state == PUSH) ? region : block_region;
  assign sum_pick = ~region_empty & (32'd1 << sum_select);

  // and-or selection, which maps far smaller than a mux tree
  always_comb begin
    selected_d1 = '0;
    selected_d2 = '0;
    for (int r = 0; r < 32; r++) begin
      selected_d1 = selected_d1 | (region_d1[23*r +: 23] & {23{sum_pick[r]}});
      selected_d2 = selected_d2 | (region_d2[23*r +: 23] & {23{sum_pick[r]}});
    end
  end

  always_ff @(posedge clk) begin
    if (block_done) begin
      update_old1 <= selected_d1;
      update_old2 <= selected_d2;
      update_block1 <= block_d1;
      update_block2 <= block_d2;
      update_region <= block_region;
    end
  end

  assign update_total1 = {1'b0, update_old1} + 24'(update_block1);
  assign update_total2 = {1'b0, update_old2} + 24'(update_block2);

  assign sum_write = update_valid ? (32'd1 << update_region) : '0;

  // region sum gates
  // one clock gate per region, enabled by its write, because the kit has no enable flop
  // and a hold mux on each of the 1,472 sum bits costs far more; the sums are flat vectors
  // and not an array, which synthesis would take for a memory with 32 write clocks
  for (genvar r = 0; r < 32; r++) begin : g_region
    logic region_clk;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (sum_write[r]),
      .scan_enable (scan_enable),
      .gated_clk   (region_clk)
    );

    always_ff @(posedge region_clk) begin
      region_d1[23*r +: 23] <= update_total1[23] ? '1 : update_total1[22:0];
      region_d2[23*r +: 23] <= update_total2[23] ? '1 : update_total2[22:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 32; r++) begin
      if (pass_start && pass_statistics) begin
        region_empty[r] <= 1'b1;
      end else if (sum_write[r]) begin
        region_empty[r] <= 1'b0;
      end
    end
  end

  // stage valid flags
  always_ff @(posedge clk) begin
    if (reset) begin
      difference_valid <= 1'b0;
      line_sum_valid <= 1'b0;
      block_done <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      difference_valid <= line_counted;
      line_sum_valid <= difference_valid;
      block_done <= line_sum_valid && line_sum_index == 2'd3;
      update_valid <= block_done;
    end
  end

  assign lines_pending = difference_valid | line_sum_valid | block_done | update_valid;

  // sequence of a pass: locks at a statistics pass start, history push at its end
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      stream <= 1'b0;
      statistics <= 1'b0;
      region <= '0;
      push_write <= 1'b0;
      history_known <= 1'b0;
      field_count[0] <= '0;
      field_count[1] <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (pass_start) begin
            stream <= pass_stream;
            statistics <= pass_statistics;
            history_known <= (field_count[pass_stream] == FULL_HISTORY);
            region <= '0;
            if (pass_statistics) begin
              state <= LOCK;
            end
          end else if (pass_end && statistics) begin
            statistics <= 1'b0;
            region <= '0;
            state <= DRAIN;
          end
        end
        LOCK: begin
          region <= region + 5'd1;
          if (region == 5'd31) begin
            state <= IDLE;
          end
        end
        // the push waits until the last block has reached its region sum
        DRAIN: begin
          if (!lines_pending) begin
            state <= PUSH;
          end
        end
        PUSH: begin
          push_write <= ~push_write;
          if (push_write) begin
            region <= region + 5'd1;
            if (region == 5'd31) begin
              state <= IDLE;
              if (field_count[stream] != FULL_HISTORY) begin
                field_count[stream] <= field_count[stream] + 4'd1;
              end
            end
          end
        end
      endcase
    end
  end

  assign busy = (state != IDLE) | read_pending | word_valid | compare_valid;

  // history port: a push reads the word, then writes it back shifted by one entry
  assign history_chip_enable = (state == LOCK) | (state == PUSH);
  assign history_write_enable = (state == PUSH) & push_write;
  assign history_address = {stream, region};
  assign history_write_data = {history_read_data[223:0], push_entry};

  always_ff @(posedge clk) begin
    if (state == PUSH && !push_write) begin
      push_entry <= {selected_d2[22:7], selected_d1[22:7]};
    end
  end

  // lock rules, one region per cycle behind the reads; the read data is
  // registered before the compares because the macro output arrives late
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      word_valid <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      read_pending <= (state == LOCK);
      word_valid <= read_pending;
      compare_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_region <= region;
    word_region <= read_region;
    compare_region <= word_region;
    history_word <= history_read_data;
    for (int k = 0; k < 8; k++) begin
      frame_low[k] <= history_word[32*k +: 16] <= frame_max;
      moving1[k] <= history_word[32*k +: 16] >= motion_min;
      repeat_low[k] <= history_word[32*k + 16 +: 16] <= repeat_max;
      moving2[k] <= history_word[32*k + 16 +: 16] >= motion_min;
    end
  end

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      film32_match[j] = 1'b1;
      for (int k = 0; k < 8; k++) begin
        if (k % 5 == j) begin
          film32_match[j] = film32_match[j] & repeat_low[k];
        end else begin
          film32_match[j] = film32_match[j] & moving2[k];
        end
      end
    end
    for (int q = 0; q < 2; q++) begin
      film22_match[q] = 1'b1;
      for (int k = 0; k < 8; k++) begin
        if (k % 2 == q) begin
          film22_match[q] = film22_match[q] & frame_low[k];
        end else begin
          film22_match[q] = film22_match[q] & moving1[k];
        end
      end
    end
  end

  // lowest phase wins, 3:2 ahead of 2:2
  always_comb begin
    new_lock = LOCK_NONE;
    new_phase = 3'd0;
    if (!history_known) begin
      new_lock = LOCK_NONE;
    end else if (film32_match[0]) begin
      new_lock = LOCK_32;
    end else if (film32_match[1]) begin
      new_lock = LOCK_32;
      new_phase = 3'd1;
    end else if (film32_match[2]) begin
      new_lock = LOCK_32;
      new_phase = 3'd2;
    end else if (film32_match[3]) begin
      new_lock = LOCK_32;
      new_phase = 3'd3;
    end else if (film32_match[4]) begin
      new_lock = LOCK_32;
      new_phase = 3'd4;
    end else if (film22_match[0]) begin
      new_lock = LOCK_22;
    end else if (film22_match[1]) begin
      new_lock = LOCK_22;
      new_phase = 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < 2; s++) begin
        for (int r = 0; r < 32; r++) begin
          lock_code[s][r] <= LOCK_NONE;
          lock_phase[s][r] <= 3'd0;
        end
      end
    end else if (compare_valid) begin
      lock_code[stream][compare_region] <= new_lock;
      lock_phase[stream][compare_region] <= new_phase;
    end
  end

endmodule
