module motion_estimator_port_checks (
  input logic core_clk,
  input logic cfg_clk,
  input logic core_rst_n,
  input logic cfg_rst_n,
  input logic [255:0] fetch_tdata,
  input logic fetch_tvalid,
  input logic fetch_tready,
  input logic fetch_tlast,
  input logic fetch_tuser,
  input logic [63:0] vector_tdata,
  input logic vector_tvalid,
  input logic vector_tready,
  input logic vector_tlast,
  input logic [11:0] axil_awaddr,
  input logic axil_awvalid,
  input logic axil_awready,
  input logic [31:0] axil_wdata,
  input logic [3:0] axil_wstrb,
  input logic axil_wvalid,
  input logic axil_wready,
  input logic [1:0] axil_bresp,
  input logic axil_bvalid,
  input logic axil_bready,
  input logic [11:0] axil_araddr,
  input logic axil_arvalid,
  input logic axil_arready,
  input logic [31:0] axil_rdata,
  input logic [1:0] axil_rresp,
  input logic axil_rvalid,
  input logic axil_rready,
  input logic [511:0] pass_in_data,
  input logic pass_in_valid,
  input logic [3:0] pass_in_tag,
  input logic [511:0] pass_out_data,
  input logic pass_out_valid,
  input logic [3:0] pass_out_tag,
  input logic undefined,
  input logic quiet,
  output logic failed
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MESSAGE_LIMIT = 20;
  localparam int RANGE_X = 96;
  localparam int RANGE_Y_FIELD = 8;
  localparam int RANGE_Y_WOVEN = 16;
  localparam int OFFSET_MIN = -9;
  localparam int OFFSET_MAX = 6;

  int messages;
  longint core_edges;
  longint cfg_edges;

  initial begin
    failed = 0;
    messages = 0;
    core_edges = 0;
    cfg_edges = 0;
    have_previous_vector = 0;
    queue_clear = 0;
    row_width = 0;
    writes_open = 0;
    reads_open = 0;
  end

  task automatic report(string clock_name, longint edge_number, string message);
    failed = 1;
    if (!quiet && messages < MESSAGE_LIMIT)
      $display("[%s edge %0d] check failed: %s", clock_name, edge_number, message);
    messages++;
  endtask

  // core_clk domain
  // the synchronizer is modelled edge by edge, and the first two edges are skipped because its start value is unknown
  // a transfer may complete only on the first two edges after the pin falls, and the handshake outputs are low
  // from the edge after the one on which the domain enters reset
  logic core_sync_first;
  logic core_sync_second;
  logic core_in_reset;
  logic core_transfers_blocked;

  logic [255:0] previous_fetch_tdata;
  logic previous_fetch_tvalid;
  logic previous_fetch_tready;
  logic previous_fetch_tlast;
  logic previous_fetch_tuser;
  logic [63:0] previous_vector_tdata;
  logic previous_vector_tvalid;
  logic previous_vector_tready;
  logic previous_vector_tlast;
  logic [516:0] pass_first;
  logic [516:0] pass_second;

  bit have_previous_vector;
  bit queue_clear;
  logic [7:0] previous_column;
  logic [7:0] previous_row;
  logic previous_stream;
  logic previous_direction;
  logic previous_last;
  int row_width;

  task automatic check_vector_word();
    int vx;
    int vy;
    int limit;
    int offset;
    logic [7:0] column;
    logic [7:0] row;
    logic stream;
    logic direction;
    logic mode;

    vx = int'($signed(vector_tdata[7:0]));
    vy = int'($signed(vector_tdata[13:8]));
    mode = vector_tdata[14];
    offset = int'($signed(vector_tdata[39:35]));
    limit = mode ? RANGE_Y_WOVEN : RANGE_Y_FIELD;
    column = vector_tdata[47:40];
    row = vector_tdata[55:48];
    stream = vector_tdata[56];
    direction = vector_tdata[57];

    // search range and field codes
    range_valid : assert (vector_tdata[15])
    else report("core_clk", core_edges, $sformatf("vector of block (%0d, %0d) has valid 0", column, row));
    range_x : assert (vx >= -RANGE_X && vx <= RANGE_X)
    else report("core_clk", core_edges, $sformatf("vx %0d of block (%0d, %0d) outside +-%0d", vx, column, row, RANGE_X));
    range_y : assert (vy >= -limit && vy <= limit)
    else report("core_clk", core_edges, $sformatf("vy %0d of block (%0d, %0d) outside +-%0d in mode %0d", vy, column,
                                                 row, limit, mode));
    range_offset : assert (offset >= OFFSET_MIN && offset <= OFFSET_MAX)
    else report("core_clk", core_edges, $sformatf("lane offset %0d of block (%0d, %0d)", offset, column, row));
    field_pair_codes : assert (mode || vector_tdata[59:58] == 2'b00)
    else report("core_clk", core_edges, $sformatf("field-pair vector of block (%0d, %0d) with partner or reference set",
                                                 column, row));
    unlocked_mode : assert (vector_tdata[61:60] != 2'b00 || !mode)
    else report("core_clk", core_edges, $sformatf("woven vector in an unlocked region at block (%0d, %0d)", column, row));
    lock_code : assert (vector_tdata[61:60] != 2'b11)
    else report("core_clk", core_edges, $sformatf("lock code 3 at block (%0d, %0d)", column, row));
    zero_bits : assert (vector_tdata[31] == 1'b0 && vector_tdata[63:62] == 2'b00)
    else report("core_clk", core_edges, $sformatf("reserved bits set at block (%0d, %0d)", column, row));

    // block order and row ends
    if (!have_previous_vector) begin
      first_block : assert (column == 0 && row == 0)
      else report("core_clk", core_edges, $sformatf("first vector after reset is block (%0d, %0d)", column, row));
      row_width = 0;
    end else if (previous_last) begin
      row_start : assert (column == 0)
      else report("core_clk", core_edges, $sformatf("block column %0d follows a row end", column));
      if (row == 0)
        row_width = 0;
      else begin
        row_order : assert (row == previous_row + 1 && stream == previous_stream && direction == previous_direction)
        else report("core_clk", core_edges, $sformatf("row %0d of stream %0d follows row %0d of stream %0d", row, stream,
                                                     previous_row, previous_stream));
      end
    end else begin
      column_order : assert (column == previous_column + 1 && row == previous_row && stream == previous_stream
                             && direction == previous_direction)
      else report("core_clk", core_edges, $sformatf("block (%0d, %0d) follows block (%0d, %0d) without a row end",
                                                   column, row, previous_column, previous_row));
    end
    if (vector_tlast) begin
      if (row_width == 0)
        row_width = int'(column) + 1;
      else begin
        row_end : assert (int'(column) + 1 == row_width)
        else report("core_clk", core_edges, $sformatf("row %0d ends at column %0d, the pass's first row at %0d", row,
                                                     column, row_width - 1));
      end
    end else if (row_width != 0) begin
      row_end_missing : assert (int'(column) + 1 < row_width)
      else report("core_clk", core_edges, $sformatf("block (%0d, %0d) is the last of its row but has no vector_tlast",
                                                   column, row));
    end

    have_previous_vector = 1;
    previous_column = column;
    previous_row = row;
    previous_stream = stream;
    previous_direction = direction;
    previous_last = vector_tlast;
  endtask

  always @(posedge core_clk) begin
    core_edges++;
    core_in_reset = core_edges > 2 && !core_sync_second;
    core_transfers_blocked = core_edges > 2 && !core_sync_second;

    // no transfer while the core domain is in reset
    if (core_transfers_blocked) begin
      fetch_transfer_in_reset : assert (!(fetch_tvalid && fetch_tready))
      else report("core_clk", core_edges, "fetch beat taken after the second edge of a core reset");
      vector_transfer_in_reset : assert (!(vector_tvalid && vector_tready))
      else report("core_clk", core_edges, "vector taken after the second edge of a core reset");
    end
    if (core_in_reset) begin
      fetch_ready_in_reset : assert (!fetch_tready)
      else report("core_clk", core_edges, "fetch_tready high while the core domain is in reset");
      vector_valid_in_reset : assert (!vector_tvalid)
      else report("core_clk", core_edges, "vector_tvalid high while the core domain is in reset");
      have_previous_vector = 0;
    end

    // a core reset clears the last flags of the whole output queue, and until a word waits for
    // vector_tready only the output register is written, so vector_tlast is low between words
    if (queue_clear && !vector_tvalid) begin
      last_between_words : assert (!vector_tlast)
      else report("core_clk", core_edges, "vector_tlast high without a word while no word has waited since the core reset");
    end
    if (vector_tvalid && !vector_tready)
      queue_clear = 0;
    if (core_in_reset)
      queue_clear = 1;

    // stream stability
    if (core_edges > 2 && previous_fetch_tvalid && !previous_fetch_tready) begin
      fetch_held : assert (fetch_tvalid && fetch_tdata == previous_fetch_tdata && fetch_tlast == previous_fetch_tlast
                           && fetch_tuser == previous_fetch_tuser)
      else report("core_clk", core_edges, "fetch beat changed or withdrawn before its transfer");
    end
    if (core_edges > 2 && !core_in_reset && previous_vector_tvalid && !previous_vector_tready) begin
      vector_held : assert (vector_tvalid)
      else report("core_clk", core_edges, "vector_tvalid dropped before the transfer");
      vector_stable : assert (!vector_tvalid || (vector_tdata == previous_vector_tdata
                                                 && vector_tlast == previous_vector_tlast))
      else report("core_clk", core_edges, $sformatf("vector word changed while waiting for vector_tready: %016h to %016h",
                                                   previous_vector_tdata, vector_tdata));
    end

    if (core_edges > 2 && !core_in_reset && vector_tvalid && vector_tready && !undefined)
      check_vector_word();

    // the words of an undefined stretch are not checked, and the next word must start a pass
    if (undefined)
      have_previous_vector = 0;

    // pass-through, two edges of latency in every state
    if (core_edges > 2) begin
      pass_latency : assert ({pass_out_data, pass_out_valid, pass_out_tag} == pass_second)
      else report("core_clk", core_edges, $sformatf("pass_out differs from pass_in two edges earlier (valid %0d tag %0d, expected valid %0d tag %0d)",
                                                   pass_out_valid, pass_out_tag, pass_second[4], pass_second[3:0]));
    end

    pass_second = pass_first;
    pass_first = {pass_in_data, pass_in_valid, pass_in_tag};
    core_sync_second = core_sync_first;
    core_sync_first = core_rst_n;
    previous_fetch_tdata = fetch_tdata;
    previous_fetch_tvalid = fetch_tvalid;
    previous_fetch_tready = fetch_tready;
    previous_fetch_tlast = fetch_tlast;
    previous_fetch_tuser = fetch_tuser;
    previous_vector_tdata = vector_tdata;
    previous_vector_tvalid = vector_tvalid;
    previous_vector_tready = vector_tready;
    previous_vector_tlast = vector_tlast;
  end

  // cfg_clk domain
  logic cfg_sync_first;
  logic cfg_sync_second;
  logic cfg_in_reset;
  logic cfg_transfers_blocked;

  logic [11:0] previous_awaddr;
  logic previous_awvalid;
  logic previous_awready;
  logic [31:0] previous_wdata;
  logic [3:0] previous_wstrb;
  logic previous_wvalid;
  logic previous_wready;
  logic [1:0] previous_bresp;
  logic previous_bvalid;
  logic previous_bready;
  logic [11:0] previous_araddr;
  logic previous_arvalid;
  logic previous_arready;
  logic [31:0] previous_rdata;
  logic [1:0] previous_rresp;
  logic previous_rvalid;
  logic previous_rready;
  int writes_open;
  int reads_open;

  always @(posedge cfg_clk) begin
    cfg_edges++;
    cfg_in_reset = cfg_edges > 2 && !cfg_sync_second;
    cfg_transfers_blocked = cfg_edges > 2 && !cfg_sync_second;

    if (cfg_transfers_blocked) begin
      register_transfer_in_reset : assert (!(axil_awvalid && axil_awready) && !(axil_wvalid && axil_wready)
                                           && !(axil_bvalid && axil_bready) && !(axil_arvalid && axil_arready)
                                           && !(axil_rvalid && axil_rready))
      else report("cfg_clk", cfg_edges, "register port transfer after the second edge of a cfg reset");
    end
    if (cfg_in_reset) begin
      register_port_in_reset : assert (!axil_awready && !axil_wready && !axil_bvalid && !axil_arready && !axil_rvalid)
      else report("cfg_clk", cfg_edges, $sformatf("register port handshake high in reset (awready %0d wready %0d bvalid %0d arready %0d rvalid %0d)",
                                                 axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid));
      writes_open = 0;
      reads_open = 0;
    end

    if (cfg_edges > 2 && !cfg_in_reset) begin
      // requests held until taken
      if (previous_awvalid && !previous_awready) begin
        write_address_held : assert (axil_awvalid && axil_awaddr == previous_awaddr)
        else report("cfg_clk", cfg_edges, "write address changed or withdrawn before it was taken");
      end
      if (previous_wvalid && !previous_wready) begin
        write_data_held : assert (axil_wvalid && axil_wdata == previous_wdata && axil_wstrb == previous_wstrb)
        else report("cfg_clk", cfg_edges, "write data changed or withdrawn before it was taken");
      end
      if (previous_arvalid && !previous_arready) begin
        read_address_held : assert (axil_arvalid && axil_araddr == previous_araddr)
        else report("cfg_clk", cfg_edges, "read address changed or withdrawn before it was taken");
      end

      // responses held until taken
      if (previous_bvalid && !previous_bready) begin
        write_response_held : assert (axil_bvalid && axil_bresp == previous_bresp)
        else report("cfg_clk", cfg_edges, "write response changed or withdrawn before bready");
      end
      if (previous_rvalid && !previous_rready) begin
        read_data_held : assert (axil_rvalid && axil_rdata == previous_rdata && axil_rresp == previous_rresp)
        else report("cfg_clk", cfg_edges, $sformatf("read data changed or withdrawn before rready: %08h to %08h",
                                                   previous_rdata, axil_rdata));
      end

      // every response OKAY, one for each request
      write_okay : assert (!axil_bvalid || axil_bresp == 2'b00)
      else report("cfg_clk", cfg_edges, $sformatf("write response %0d", axil_bresp));
      read_okay : assert (!axil_rvalid || axil_rresp == 2'b00)
      else report("cfg_clk", cfg_edges, $sformatf("read response %0d", axil_rresp));
      write_response_expected : assert (!axil_bvalid || writes_open > 0)
      else report("cfg_clk", cfg_edges, "write response without an open write");
      read_data_expected : assert (!axil_rvalid || reads_open > 0)
      else report("cfg_clk", cfg_edges, "read data without an open read");

      // a write is taken with both its address and its data
      write_together : assert (!(axil_awvalid && axil_wvalid) || axil_awready == axil_wready)
      else report("cfg_clk", cfg_edges, "write address and write data taken on different edges");

      writes_open += int'(axil_awvalid && axil_awready) - int'(axil_bvalid && axil_bready);
      reads_open += int'(axil_arvalid && axil_arready) - int'(axil_rvalid && axil_rready);
    end

    cfg_sync_second = cfg_sync_first;
    cfg_sync_first = cfg_rst_n;
    previous_awaddr = axil_awaddr;
    previous_awvalid = axil_awvalid;
    previous_awready = axil_awready;
    previous_wdata = axil_wdata;
    previous_wstrb = axil_wstrb;
    previous_wvalid = axil_wvalid;
    previous_wready = axil_wready;
    previous_bresp = axil_bresp;
    previous_bvalid = axil_bvalid;
    previous_bready = axil_bready;
    previous_araddr = axil_araddr;
    previous_arvalid = axil_arvalid;
    previous_arready = axil_arready;
    previous_rdata = axil_rdata;
    previous_rresp = axil_rresp;
    previous_rvalid = axil_rvalid;
    previous_rready = axil_rready;
  end

endmodule
