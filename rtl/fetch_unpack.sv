module fetch_unpack (
  input  logic              clk,
  input  logic              scan_enable,
  input  logic              reset,
  input  logic [255:0]      fetch_tdata,
  input  logic              fetch_tvalid,
  output logic              fetch_tready,
  input  logic              fetch_tlast,
  input  logic              fetch_tuser,
  output logic              command_valid,
  output logic [1:0]        command_kind,
  output logic [15:0]       command_fields,
  input  logic              command_pop,
  output logic              current_full,
  output logic [255:0]      block_current,
  output logic [255:0]      block_previous,
  output logic [255:0]      block_following,
  input  logic              current_free,
  output logic              temporal_valid,
  output logic [255:0]      temporal_data,
  input  logic              temporal_pop,
  output logic [2:0]        window_push,
  output logic [2:0]        window_full,
  output logic [2:0][255:0] window_data,
  input  logic [2:0]        window_pop
);

  localparam logic [3:0] KIND_PASS = 4'd1;
  localparam logic [3:0] KIND_ROW = 4'd2;
  localparam logic [3:0] KIND_BLOCK = 4'd3;

  localparam int TEMPORAL_BEATS = 32;
  localparam int REFILL_BEATS = 420;
  localparam int CURRENT_BEATS = 3;
  localparam int BLOCK_BEATS = 18;

  // input buffer; both entries load from the port, and the ready register
  // leaves room for the beat that may arrive while it falls
  logic [2*258-1:0] entry;
  logic         entry_write;
  logic         entry_read;
  logic [1:0]   entry_count;
  logic         ready;
  logic         arrive;
  logic         move;

  assign fetch_tready = ready & ~reset;
  assign arrive = fetch_tvalid & fetch_tready;

  // input buffer gates; the entries are one flat vector and not an array, which
  // synthesis would take for a memory with two write clocks
  logic [1:0] entry_load;

  assign entry_load[0] = ready & ~entry_write;
  assign entry_load[1] = ready & entry_write;

  for (genvar k = 0; k < 2; k++) begin : g_entry
    logic entry_clk;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_load[k]),
      .scan_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry[258*k +: 258] <= {fetch_tuser, fetch_tlast, fetch_tdata};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_write <= 1'b0;
      entry_read <= 1'b0;
      entry_count <= '0;
      ready <= 1'b0;
    end else begin
      if (arrive) begin
        entry_write <= ~entry_write;
      end
      if (move) begin
        entry_read <= ~entry_read;
      end
      entry_count <= entry_count + 2'(arrive) - 2'(move);
      ready <= (3'(entry_count) + 3'(ready) - 3'(move)) <= 3'd1;
    end
  end

  logic         head_valid;
  logic         head_user;
  logic         head_last;
  logic [255:0] head_data;
  logic [3:0]   head_kind;

  assign head_valid = (entry_count != 2'd0);
  assign {head_user, head_last, head_data} = entry[258*entry_read +: 258];
  assign head_kind = head_data[3:0];

  // packet parser; after a core reset every beat is dropped until a pass header,
  // and the data beats of a header of an unknown kind are dropped
  logic       dropping;
  logic [1:0] packet_kind;
  logic [8:0] beat_index;
  logic [1:0] field;
  logic       to_command;
  logic       to_temporal;
  logic       to_current;
  logic       to_window;
  logic       has_room;
  logic [1:0] command_count;

  always_comb begin
    to_command = 1'b0;
    to_temporal = 1'b0;
    to_current = 1'b0;
    to_window = 1'b0;
    if (head_user) begin
      to_command = (head_kind == KIND_PASS) || (!dropping && ((head_kind == KIND_ROW) || (head_kind == KIND_BLOCK)));
    end else if (!dropping) begin
      case (packet_kind)
        2'd1: to_temporal = (int'(beat_index) <= TEMPORAL_BEATS);
        2'd2: to_window = (int'(beat_index) <= REFILL_BEATS);
        2'd3: begin
          to_current = (int'(beat_index) <= CURRENT_BEATS);
          to_window = (int'(beat_index) > CURRENT_BEATS) && (int'(beat_index) <= BLOCK_BEATS);
        end
        default: begin
          to_current = 1'b0;
        end
      endcase
    end
    has_room = 1'b1;
    if (to_command) begin
      has_room = (command_count != 2'd2);
    end
    if (to_temporal) begin
      has_room = ~temporal_valid | temporal_pop;
    end
    if (to_current) begin
      has_room = ~current_full;
    end
    if (to_window) begin
      has_room = ~window_full[field];
    end
  end

  assign move = head_valid & has_room;

  always_ff @(posedge clk) begin
    if (reset) begin
      dropping <= 1'b1;
      packet_kind <= '0;
      beat_index <= '0;
      field <= '0;
    end else if (move) begin
      if (head_user) begin
        beat_index <= 9'd1;
        field <= '0;
        packet_kind <= to_command ? head_kind[1:0] : 2'd0;
        if (head_kind == KIND_PASS) begin
          dropping <= 1'b0;
        end
      end else begin
        beat_index <= beat_index + 9'd1;
        if (to_window) begin
          field <= (field == 2'd2) ? 2'd0 : field + 2'd1;
        end
      end
      if (head_last) begin
        packet_kind <= '0;
      end
    end
  end

  // packet headers
  logic [17:0] command [2];
  logic        command_write;
  logic        command_read;
  logic        command_push;

  assign command_push = move & to_command;

  always_ff @(posedge clk) begin
    if (command_push) begin
      if (head_kind == KIND_BLOCK) begin
        command[command_write] <= {head_kind[1:0], head_data[31:16]};
      end else begin
        command[command_write] <= {head_kind[1:0], 12'd0, head_data[7:4]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      command_write <= 1'b0;
      command_read <= 1'b0;
      command_count <= '0;
    end else begin
      if (command_push) begin
        command_write <= ~command_write;
      end
      if (command_pop) begin
        command_read <= ~command_read;
      end
      command_count <= command_count + 2'(command_push) - 2'(command_pop);
    end
  end

  assign command_valid = (command_count != 2'd0);
  assign {command_kind, command_fields} = command[command_read];

  // wide stores load from the head whenever their slot is free, from registered
  // conditions only; a beat that does not move is overwritten by the one that does

  // current block gates
  logic       current_open;
  logic [2:0] current_load;
  logic [2:0] current_clk;

  assign current_open = (packet_kind == 2'd3) && !current_full;
  assign current_load[0] = current_open && (beat_index == 9'd1);
  assign current_load[1] = current_open && (beat_index == 9'd2);
  assign current_load[2] = current_open && (beat_index == 9'd3);

  for (genvar k = 0; k < 3; k++) begin : g_current
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (current_load[k]),
      .scan_enable (scan_enable),
      .gated_clk   (current_clk[k])
    );
  end

  always_ff @(posedge current_clk[0]) begin
    block_current <= head_data;
  end

  always_ff @(posedge current_clk[1]) begin
    block_previous <= head_data;
  end

  always_ff @(posedge current_clk[2]) begin
    block_following <= head_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      current_full <= 1'b0;
    end else if (move && to_current && (beat_index[1:0] == 2'd3)) begin
      current_full <= 1'b1;
    end else if (current_free) begin
      current_full <= 1'b0;
    end
  end

  // temporal row gate
  logic temporal_load;
  logic temporal_clk;

  assign temporal_load = (packet_kind == 2'd1) && (!temporal_valid || temporal_pop);

  clock_gate u_temporal_clock_gate (
    .clk         (clk),
    .enable      (temporal_load),
    .scan_enable (scan_enable),
    .gated_clk   (temporal_clk)
  );

  always_ff @(posedge temporal_clk) begin
    temporal_data <= head_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      temporal_valid <= 1'b0;
    end else if (move && to_temporal) begin
      temporal_valid <= 1'b1;
    end else if (temporal_pop) begin
      temporal_valid <= 1'b0;
    end
  end

  // window beats, one for each field; a field's beats are at least three
  // cycles apart in a refill and five in a block, so one place keeps the rate
  for (genvar d = 0; d < 3; d++) begin : g_field
    logic window_clk;

    assign window_push[d] = move & to_window & (field == 2'(d));

    // window beat gate
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (~window_full[d]),
      .scan_enable (scan_enable),
      .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
      window_data[d] <= head_data;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        window_full[d] <= 1'b0;
      end else if (window_push[d]) begin
        window_full[d] <= 1'b1;
      end else if (window_pop[d]) begin
        window_full[d] <= 1'b0;
      end
    end
  end

endmodule
