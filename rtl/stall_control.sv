module stall_control #(
  parameter int OUTPUT_DEPTH = 4
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            write_now,
  input  logic            write_soon,
  input  logic [2:0]      window_push,
  input  logic [2:0]      window_full,
  input  logic            push_now,
  input  logic            push_soon,
  input  logic [2:0]      output_fill,
  input  logic            vector_tvalid,
  input  logic            vector_tready,
  output logic [2:0]      stall_field,
  output logic            stall_array,
  output logic            stall_south,
  output logic [31:0]     vector_count
);

  // one copy of the stall register for each floorplan region, kept apart so that
  // each can be placed beside the clock gate that it enables
  (* keep *) logic stall_field_0;
  (* keep *) logic stall_field_1;
  (* keep *) logic stall_field_2;
  (* keep *) logic stall_sad;
  (* keep *) logic stall_control;

  logic write_next;
  logic push_next;
  logic fields_ready;
  logic output_full;
  logic stall_next;

  // a held cycle repeats its own demand, a running one moves on to the next
  assign write_next = stall_control ? write_now : write_soon;
  assign push_next = stall_control ? push_now : push_soon;

  assign fields_ready = &(window_full | window_push);
  assign output_full = (int'(output_fill) >= OUTPUT_DEPTH);

  assign stall_next = (write_next & ~fields_ready) | (push_next & output_full);

  (* keep *)
  always_ff @(posedge clk) begin
    stall_field_0 <= stall_next & ~reset;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    stall_field_1 <= stall_next & ~reset;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    stall_field_2 <= stall_next & ~reset;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    stall_sad <= stall_next & ~reset;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    stall_control <= stall_next & ~reset;
  end

  assign stall_field = {stall_field_2, stall_field_1, stall_field_0};
  assign stall_array = stall_sad;
  assign stall_south = stall_control;

  // vectors sent, counted from the registered handshake; the upper three bytes
  // change at most once in 256 transfers, so their increments and all-ones flags
  // are registered a cycle ahead and no carry runs through all 32 bits
  logic       transfer_valid;
  logic       transfer_ready;
  logic       count_step;
  logic [3:0] byte_carry;
  logic [3:1][7:0] byte_next;
  logic [2:1]      byte_full;

  assign count_step = transfer_valid & transfer_ready;
  assign byte_carry[0] = count_step;
  assign byte_carry[1] = count_step & (&vector_count[7:0]);
  assign byte_carry[2] = byte_carry[1] & byte_full[1];
  assign byte_carry[3] = byte_carry[2] & byte_full[2];

  always_ff @(posedge clk) begin
    if (reset) begin
      transfer_valid <= 1'b0;
      transfer_ready <= 1'b0;
      vector_count <= '0;
    end else begin
      transfer_valid <= vector_tvalid;
      transfer_ready <= vector_tready;
      if (byte_carry[0]) begin
        vector_count[7:0] <= vector_count[7:0] + 8'd1;
      end
      for (int k = 1; k < 4; k++) begin
        if (byte_carry[k]) begin
          vector_count[8*k +: 8] <= byte_next[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 1; k < 4; k++) begin
      byte_next[k] <= vector_count[8*k +: 8] + 8'd1;
    end
    for (int k = 1; k < 3; k++) begin
      byte_full[k] <= &vector_count[8*k +: 8];
    end
  end

endmodule
