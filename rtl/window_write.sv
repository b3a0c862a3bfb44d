module window_write (
  input  logic         clk,
  input  logic         reset,
  input  logic         write_load,
  input  logic [7:0]   write_address_even,
  input  logic [7:0]   write_address_odd,
  input  logic [255:0] write_data,
  input  logic         read_enable,
  input  logic [7:0]   read_address_even,
  input  logic [7:0]   read_address_odd,
  output logic         chip_enable,
  output logic         write_enable,
  output logic [7:0]   address_even,
  output logic [7:0]   address_odd,
  output logic [127:0] data_even,
  output logic [127:0] data_odd
);

  // bank pins come straight from these registers; writes and reads never share a cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      chip_enable <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      chip_enable <= write_load | read_enable;
      write_enable <= write_load;
    end
  end

  // the data pins follow the staging head, which matters only in a write cycle
  always_ff @(posedge clk) begin
    if (write_load) begin
      address_even <= write_address_even;
      address_odd <= write_address_odd;
    end else begin
      address_even <= read_address_even;
      address_odd <= read_address_odd;
    end
    data_even <= write_data[127:0];
    data_odd <= write_data[255:128];
  end

endmodule
