module stall_control #(
  parameter int OUTPUT_DEPTH = 4
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            write_now,
  input  logic            write_soon,
  input  logic [2:0]      window_push,
  input  logic [2:0][1:0] window_count,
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

  assign fields_ready = &{(window_count[0] != 2'd0) | window_push[0],
                          (window_count[1] != 2'd0) | window_push[1],
                          (window_count[2] != 2'd0) | window_push[2]};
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

  // vectors sent, counted from the registered handshake; each bit toggles when
  // every bit below it is set, which keeps the carry out of a ripple chain
  logic        transfer_valid;
  logic        transfer_ready;
  logic [31:0] count_toggle;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      count_toggle[i] = transfer_valid & transfer_ready & (&(vector_count | ~((32'd1 << i) - 32'd1)));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      transfer_valid <= 1'b0;
      transfer_ready <= 1'b0;
      vector_count <= '0;
    end else begin
      transfer_valid <= vector_tvalid;
      transfer_ready <= vector_tready;
      vector_count <= vector_count ^ count_toggle;
    end
  end

endmodule
