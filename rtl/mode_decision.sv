module mode_decision (
  input  logic       clk,
  input  logic       reset,
  input  logic [1:0] lock,
  input  logic [2:0] phase,
  input  logic [1:0] mode_override,
  input  logic       direction,
  output logic       woven,
  output logic       partner,
  output logic       reference,
  output logic [1:0] region_lock
);

  typedef enum logic [2:0] {
    PLACE_NONE,
    PLACE_FIRST_A,
    PLACE_FIRST_B,
    PLACE_SECOND_A,
    PLACE_SECOND_B,
    PLACE_THIRD
  } place_t;

  place_t place;
  logic   woven_next;
  logic   partner_next;
  logic   reference_next;

  // place of field n in its film frame
  always_comb begin
    place = PLACE_NONE;
    if (lock == 2'd1) begin
      if (phase[0]) begin
        place = PLACE_SECOND_A;
      end else begin
        place = PLACE_FIRST_A;
      end
    end else if (lock == 2'd2) begin
      case (phase)
        3'd0: place = PLACE_FIRST_A;
        3'd1: place = PLACE_SECOND_A;
        3'd2: place = PLACE_FIRST_B;
        3'd3: place = PLACE_SECOND_B;
        3'd4: place = PLACE_THIRD;
        default: place = PLACE_NONE;
      endcase
    end
    if (mode_override == 2'd1) begin
      place = PLACE_NONE;
    end
  end

  // woven-frame matching, partner n+1 and reference distances 2 and 3 where set;
  // a previous film frame at distances 3 and 4 falls back to field-pair
  always_comb begin
    woven_next = 1'b0;
    partner_next = 1'b0;
    reference_next = 1'b0;
    case (place)
      PLACE_FIRST_A: begin
        woven_next = 1'b1;
        partner_next = 1'b1;
        reference_next = direction;
      end
      PLACE_FIRST_B: begin
        woven_next = ~direction;
        partner_next = ~direction;
      end
      PLACE_SECOND_A: begin
        woven_next = 1'b1;
        reference_next = ~direction;
      end
      PLACE_SECOND_B: begin
        woven_next = 1'b1;
        reference_next = 1'b1;
      end
      PLACE_THIRD: begin
        woven_next = direction;
      end
      default: begin
        woven_next = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      woven <= 1'b0;
      partner <= 1'b0;
      reference <= 1'b0;
      region_lock <= '0;
    end else begin
      woven <= woven_next;
      partner <= partner_next;
      reference <= reference_next;
      region_lock <= lock;
    end
  end

endmodule
