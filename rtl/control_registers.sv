module control_registers (
  input  logic        clk,
  input  logic        reset,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [11:0] axil_araddr,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [1:0]  mode_override,
  output logic [31:0] picture0,
  output logic [31:0] picture1,
  output logic [31:0] penalty0,
  output logic [31:0] penalty1,
  output logic [15:0] repeat_max,
  output logic [15:0] motion_min,
  output logic [15:0] frame_max,
  input  logic        pass_open,
  input  logic [3:0]  fields_seen0,
  input  logic [3:0]  fields_seen1,
  input  logic [31:0] vector_count
);

  // register map
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] VECTOR_COUNT_ADDRESS = 12'h00C;
  localparam logic [11:0] PICTURE0_ADDRESS = 12'h010;
  localparam logic [11:0] PICTURE1_ADDRESS = 12'h014;
  localparam logic [11:0] PENALTY0_ADDRESS = 12'h018;
  localparam logic [11:0] PENALTY1_ADDRESS = 12'h01C;
  localparam logic [11:0] REPEAT_MAX_ADDRESS = 12'h020;
  localparam logic [11:0] MOTION_MIN_ADDRESS = 12'h024;
  localparam logic [11:0] FRAME_MAX_ADDRESS = 12'h028;

  localparam logic [31:0] ID_VALUE = 32'h4D45_0100;
  localparam logic [31:0] PICTURE_RESET = 32'h221E_87F0;
  localparam logic [31:0] PENALTY0_RESET = 32'h0800_0000;
  localparam logic [31:0] PENALTY1_RESET = 32'h1010_0408;
  localparam logic [15:0] REPEAT_MAX_RESET = 16'h0020;
  localparam logic [15:0] MOTION_MIN_RESET = 16'h0100;
  localparam logic [15:0] FRAME_MAX_RESET = 16'h0040;

  logic        write_ready;
  logic        write_response;
  logic        read_ready;
  logic        read_response;
  logic [31:0] read_value;
  logic        write_accept;
  logic        read_accept;
  logic [31:0] read_mux;

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] data, input logic [3:0] strobe);
    for (int b = 0; b < 4; b++) begin
      merge_bytes[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old_value[8*b +: 8];
    end
  endfunction

  function automatic logic [15:0] merge_low_bytes(input logic [15:0] old_value, input logic [31:0] data, input logic [3:0] strobe);
    for (int b = 0; b < 2; b++) begin
      merge_low_bytes[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old_value[8*b +: 8];
    end
  endfunction

  // handshake outputs leave and enter reset with the registers behind them
  assign axil_awready = write_ready & ~reset;
  assign axil_wready = write_ready & ~reset;
  assign axil_bvalid = write_response & ~reset;
  assign axil_arready = read_ready & ~reset;
  assign axil_rvalid = read_response & ~reset;
  assign axil_bresp = 2'b00;
  assign axil_rresp = 2'b00;
  assign axil_rdata = read_value;

  assign write_accept = axil_awready & axil_awvalid & axil_wvalid;
  assign read_accept = axil_arready & axil_arvalid;

  // write channel, ready raised for one cycle once address and data are both offered
  always_ff @(posedge clk) begin
    if (reset) begin
      write_ready <= 1'b0;
      write_response <= 1'b0;
    end else begin
      write_ready <= ~write_ready & axil_awvalid & axil_wvalid & ~write_response;
      if (write_accept) begin
        write_response <= 1'b1;
      end else if (axil_bready) begin
        write_response <= 1'b0;
      end
    end
  end

  // read channel
  always_ff @(posedge clk) begin
    if (reset) begin
      read_ready <= 1'b0;
      read_response <= 1'b0;
    end else begin
      read_ready <= ~read_ready & axil_arvalid & ~read_response;
      if (read_accept) begin
        read_response <= 1'b1;
      end else if (axil_rready) begin
        read_response <= 1'b0;
      end
    end
  end

  // read data, taken from the values before a write on the same edge
  always_comb begin
    case (axil_araddr)
      ID_ADDRESS: read_mux = ID_VALUE;
      CONTROL_ADDRESS: read_mux = {30'd0, mode_override};
      STATUS_ADDRESS: read_mux = {20'd0, fields_seen1, fields_seen0, 3'd0, pass_open};
      VECTOR_COUNT_ADDRESS: read_mux = vector_count;
      PICTURE0_ADDRESS: read_mux = picture0;
      PICTURE1_ADDRESS: read_mux = picture1;
      PENALTY0_ADDRESS: read_mux = penalty0;
      PENALTY1_ADDRESS: read_mux = penalty1;
      REPEAT_MAX_ADDRESS: read_mux = {16'd0, repeat_max};
      MOTION_MIN_ADDRESS: read_mux = {16'd0, motion_min};
      FRAME_MAX_ADDRESS: read_mux = {16'd0, frame_max};
      default: read_mux = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_accept) begin
      read_value <= read_mux;
    end
  end

  // writable registers, byte by byte
  always_ff @(posedge clk) begin
    if (reset) begin
      mode_override <= '0;
      picture0 <= PICTURE_RESET;
      picture1 <= PICTURE_RESET;
      penalty0 <= PENALTY0_RESET;
      penalty1 <= PENALTY1_RESET;
      repeat_max <= REPEAT_MAX_RESET;
      motion_min <= MOTION_MIN_RESET;
      frame_max <= FRAME_MAX_RESET;
    end else if (write_accept) begin
      case (axil_awaddr)
        CONTROL_ADDRESS: mode_override <= axil_wstrb[0] ? axil_wdata[1:0] : mode_override;
        PICTURE0_ADDRESS: picture0 <= merge_bytes(picture0, axil_wdata, axil_wstrb);
        PICTURE1_ADDRESS: picture1 <= merge_bytes(picture1, axil_wdata, axil_wstrb);
        PENALTY0_ADDRESS: penalty0 <= merge_bytes(penalty0, axil_wdata, axil_wstrb);
        PENALTY1_ADDRESS: penalty1 <= merge_bytes(penalty1, axil_wdata, axil_wstrb);
        REPEAT_MAX_ADDRESS: repeat_max <= merge_low_bytes(repeat_max, axil_wdata, axil_wstrb);
        MOTION_MIN_ADDRESS: motion_min <= merge_low_bytes(motion_min, axil_wdata, axil_wstrb);
        FRAME_MAX_ADDRESS: frame_max <= merge_low_bytes(frame_max, axil_wdata, axil_wstrb);
        default: ;
      endcase
    end
  end

endmodule
