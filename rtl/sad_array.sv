module sad_array #(
  parameter int LANES = 9
) (
  input  logic                        clk,
  input  logic                        scan_enable,
  input  logic                        reset,
  input  logic                        current_load,
  input  logic [255:0]                load_current,
  input  logic [255:0]                load_partner,
  input  logic                        read_valid,
  input  logic                        read_first,
  input  logic                        read_last,
  input  logic [1:0]                  read_line,
  input  logic                        read_woven,
  input  logic                        read_swap,
  input  logic                        read_half_odd,
  input  logic [(7+LANES)*8-1:0]      span_near,
  input  logic [(7+LANES)*8-1:0]      span_middle,
  input  logic [(7+LANES)*8-1:0]      span_far,
  output logic [LANES-1:0][13:0]      sad,
  output logic                        sad_done,
  output logic [63:0]                 current_line
);

  logic [255:0] block_current;
  logic [255:0] block_partner;
  logic [63:0]  row_a;
  logic [63:0]  row_b;
  logic         stage_first;
  logic [3:0]   done_delay;
  logic [(7+LANES)*8-1:0] span_other;

  // current block gate
  logic current_clk;

  clock_gate u_current_clock_gate (
    .clk         (clk),
    .enable      (current_load),
    .scan_enable (scan_enable),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    block_current <= load_current;
    block_partner <= load_partner;
  end

  // broadcast rows, registered with the aligned spans
  always_ff @(posedge clk) begin
    if (read_swap) begin
      row_a <= block_partner[64*read_line +: 64];
    end else begin
      row_a <= block_current[64*read_line +: 64];
    end
    if (read_woven && !read_swap) begin
      row_b <= block_partner[64*read_line +: 64];
    end else begin
      row_b <= block_current[64*read_line +: 64];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_first <= 1'b0;
      done_delay <= '0;
    end else begin
      stage_first <= read_valid & read_first;
      done_delay <= {done_delay[2:0], read_valid & read_last};
    end
  end

  assign current_line = row_a;
  assign sad_done = done_delay[3];
  assign span_other = span_near | span_far;

  // lanes; in field-pair mode the near field is matched at half the displacement,
  // so two neighbouring lanes share a start pixel
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int HALF_EVEN = lane / 2;
    localparam int HALF_ODD = (lane + 1) / 2;

    logic [63:0] reference_b;
    logic        lane_woven;
    logic        lane_half_odd;

    // each lane has its own copy of the steering, so no select drives every lane
    (* keep *)
    always_ff @(posedge clk) begin
      lane_woven <= read_woven & ~reset;
      lane_half_odd <= read_half_odd & ~reset;
    end

    always_comb begin
      if (lane_woven) begin
        reference_b = span_other[8*lane +: 64];
      end else if (lane_half_odd) begin
        reference_b = span_other[8*HALF_ODD +: 64];
      end else begin
        reference_b = span_other[8*HALF_EVEN +: 64];
      end
    end

    sad_lane u_lane (
      .clk         (clk),
      .current_a   (row_a),
      .reference_a (span_middle[8*lane +: 64]),
      .current_b   (row_b),
      .reference_b (reference_b),
      .first       (stage_first),
      .sad         (sad[lane])
    );
  end

endmodule
