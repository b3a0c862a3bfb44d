module selector #(
  parameter int LANES = 9
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   record_push,
  input  logic [2:0]             record_index,
  input  logic                   record_valid,
  input  logic [7:0]             record_vx,
  input  logic [5:0]             record_vy,
  input  logic [1:0]             record_shift,
  input  logic                   record_first,
  input  logic                   record_last,
  input  logic                   sad_done,
  input  logic [LANES-1:0][13:0] sad,
  input  logic [63:0]            penalties,
  output logic                   winner_final,
  output logic [7:0]             winner_vx,
  output logic [5:0]             winner_vy,
  output logic [14:0]            winner_cost,
  output logic [2:0]             winner_index,
  output logic [4:0]             winner_offset
);

  localparam int OFFSET_MAX = (LANES - 1) / 2;
  localparam int RECORD_BITS = 22;

  // candidate records, pushed when the candidate's addresses are set up and
  // taken when its sums arrive; at most three candidates are in flight
  logic [RECORD_BITS-1:0] record [4];
  logic [1:0]             record_write;
  logic [1:0]             record_read;
  logic [RECORD_BITS-1:0] head;

  always_ff @(posedge clk) begin
    if (reset) begin
      record_write <= '0;
      record_read <= '0;
    end else begin
      if (record_push) begin
        record_write <= record_write + 2'd1;
      end
      if (sad_done) begin
        record_read <= record_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_push) begin
      record[record_write] <= {record_index, record_valid, record_vx, record_vy, record_shift, record_first, record_last};
    end
  end

  assign head = record[record_read];

  // the head record waits four cycles for its sums and the running winner changes
  // two cycles before them, so the penalty and the cost to beat are registered
  // ahead of stage 1
  logic [2:0]  head_index;
  logic [1:0]  head_shift;
  logic [7:0]  head_penalty;
  logic [15:0] threshold;

  assign head_index = head[21:19];
  assign head_shift = head[3:2];

  always_ff @(posedge clk) begin
    head_penalty <= penalties[8*head_index +: 8];
    threshold <= {1'b0, winner_cost} - {8'd0, head_penalty};
  end

  // stage 1: every lane against every other lane and against the running winner
  logic                   pairwise_valid;
  logic [LANES-1:0][14:0] pairwise_cost;
  logic [LANES-1:0]       pairwise_better;
  logic [LANES*LANES-1:0] pairwise_beats;
  logic [2:0]             pairwise_index;
  logic                   pairwise_candidate_valid;
  logic [7:0]             pairwise_vx;
  logic [5:0]             pairwise_vy;
  logic [1:0]             pairwise_shift;
  logic                   pairwise_block_start;
  logic                   pairwise_block_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      pairwise_valid <= 1'b0;
    end else begin
      pairwise_valid <= sad_done;
    end
  end

  // on equal sums the lower lane wins when its offset is nearer zero, or as near and negative;
  // against the winner, equal costs go to the lower candidate index
  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      pairwise_cost[i] <= 15'(sad[i]) + 15'(head_penalty);
      pairwise_better[i] <= ($signed({2'b00, sad[i]}) < $signed(threshold)) || (({2'b00, sad[i]} == threshold) && (head_index < winner_index));
      for (int j = 0; j < LANES; j++) begin
        if (j > i) begin
          pairwise_beats[LANES*i+j] <= (sad[i] < sad[j]) || ((sad[i] == sad[j]) && (5'(i + j) >= 5'(2 * OFFSET_MAX) + {2'b00, head_shift, 1'b0}));
        end
      end
    end
    pairwise_index <= head_index;
    pairwise_candidate_valid <= head[18];
    pairwise_vx <= head[17:10];
    pairwise_vy <= head[9:4];
    pairwise_shift <= head_shift;
    pairwise_block_start <= head[1];
    pairwise_block_end <= head[0];
  end

  // stage 2: lane minimum
  logic [LANES-1:0] lane_wins;
  logic [14:0]      lane_cost;
  logic             lane_better;
  logic [3:0]       lane_number;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_wins[i] = 1'b1;
      for (int j = 0; j < LANES; j++) begin
        if (j > i) begin
          lane_wins[i] = lane_wins[i] & pairwise_beats[LANES*i+j];
        end else if (j < i) begin
          lane_wins[i] = lane_wins[i] & ~pairwise_beats[LANES*j+i];
        end
      end
    end
    lane_cost = '0;
    lane_better = 1'b0;
    lane_number = '0;
    for (int i = 0; i < LANES; i++) begin
      lane_cost = lane_cost | (pairwise_cost[i] & {15{lane_wins[i]}});
      lane_better = lane_better | (pairwise_better[i] & lane_wins[i]);
      lane_number = lane_number | (4'(i) & {4{lane_wins[i]}});
    end
  end

  logic        candidate_present;
  logic [14:0] candidate_cost;
  logic        candidate_better;
  logic [2:0]  candidate_index;
  logic        candidate_valid;
  logic [7:0]  candidate_vx;
  logic [5:0]  candidate_vy;
  logic [4:0]  candidate_offset;
  logic        candidate_block_start;
  logic        candidate_block_end;
  logic [4:0]  lane_offset;

  assign lane_offset = 5'(lane_number) - 5'(OFFSET_MAX) - {3'b000, pairwise_shift};

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_present <= 1'b0;
    end else begin
      candidate_present <= pairwise_valid;
    end
  end

  always_ff @(posedge clk) begin
    candidate_cost <= lane_cost;
    candidate_better <= lane_better;
    candidate_index <= pairwise_index;
    candidate_valid <= pairwise_candidate_valid;
    candidate_vx <= pairwise_vx + {{3{lane_offset[4]}}, lane_offset};
    candidate_vy <= pairwise_vy;
    candidate_offset <= lane_offset;
    candidate_block_start <= pairwise_block_start;
    candidate_block_end <= pairwise_block_end;
  end

  // candidate compare; the zero candidate opens every block and is always valid
  always_ff @(posedge clk) begin
    if (reset) begin
      winner_final <= 1'b0;
      winner_vx <= '0;
      winner_vy <= '0;
      winner_cost <= '0;
      winner_index <= '0;
      winner_offset <= '0;
    end else begin
      winner_final <= candidate_present & candidate_block_end;
      if (candidate_present && (candidate_block_start || (candidate_valid && candidate_better))) begin
        winner_vx <= candidate_vx;
        winner_vy <= candidate_vy;
        winner_cost <= candidate_cost;
        winner_index <= candidate_index;
        winner_offset <= candidate_offset;
      end
    end
  end

endmodule
