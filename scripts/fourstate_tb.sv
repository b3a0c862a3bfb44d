`timescale 1ns / 1ps

module fourstate_tb;

  localparam int SCAN_CHAINS = 16;
  localparam int FETCH_DEPTH = 1 << 16;
  localparam int RESET_CYCLES = 10;
  localparam int CHECK_FROM_EDGE = 3;
  localparam int AXI_TIMEOUT = 200;

  logic                   core_clk;
  logic                   cfg_clk;
  logic                   core_rst_n;
  logic                   cfg_rst_n;
  logic [255:0]           fetch_tdata;
  logic                   fetch_tvalid;
  logic                   fetch_tready;
  logic                   fetch_tlast;
  logic                   fetch_tuser;
  logic [63:0]            vector_tdata;
  logic                   vector_tvalid;
  logic                   vector_tready;
  logic                   vector_tlast;
  logic [11:0]            axil_awaddr;
  logic                   axil_awvalid;
  logic                   axil_awready;
  logic [31:0]            axil_wdata;
  logic [3:0]             axil_wstrb;
  logic                   axil_wvalid;
  logic                   axil_wready;
  logic [1:0]             axil_bresp;
  logic                   axil_bvalid;
  logic                   axil_bready;
  logic [11:0]            axil_araddr;
  logic                   axil_arvalid;
  logic                   axil_arready;
  logic [31:0]            axil_rdata;
  logic [1:0]             axil_rresp;
  logic                   axil_rvalid;
  logic                   axil_rready;
  logic [511:0]           pass_in_data;
  logic                   pass_in_valid;
  logic [3:0]             pass_in_tag;
  logic [511:0]           pass_out_data;
  logic                   pass_out_valid;
  logic [3:0]             pass_out_tag;
  logic                   scan_enable;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  motion_estimator dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .fetch_tdata    (fetch_tdata),
    .fetch_tvalid   (fetch_tvalid),
    .fetch_tready   (fetch_tready),
    .fetch_tlast    (fetch_tlast),
    .fetch_tuser    (fetch_tuser),
    .vector_tdata   (vector_tdata),
    .vector_tvalid  (vector_tvalid),
    .vector_tready  (vector_tready),
    .vector_tlast   (vector_tlast),
    .axil_awaddr    (axil_awaddr),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_bresp     (axil_bresp),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_araddr    (axil_araddr),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .pass_in_data   (pass_in_data),
    .pass_in_valid  (pass_in_valid),
    .pass_in_tag    (pass_in_tag),
    .pass_out_data  (pass_out_data),
    .pass_out_valid (pass_out_valid),
    .pass_out_tag   (pass_out_tag),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clocks, cfg_clk rising 20 ps after every other core_clk edge
  initial begin
    core_clk = 1'b0;
    forever begin
      #0.5 core_clk = ~core_clk;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    #0.020;
    forever begin
      #1.0 cfg_clk = ~cfg_clk;
    end
  end

  // edge counts for the checks
  int core_edges = 0;
  int cfg_edges = 0;
  int failures = 0;
  int samples = 0;

  always @(posedge core_clk) begin
    core_edges = core_edges + 1;
  end

  always @(posedge cfg_clk) begin
    cfg_edges = cfg_edges + 1;
  end

  task automatic report_unknown(input string name, input logic [SCAN_CHAINS-1:0] value);
    if (^value === 1'bx) begin
      failures = failures + 1;
      if (failures <= 20) begin
        $display("FOURSTATE unknown %s = %b at %0t ps, core_clk edge %0d", name, value, $time, core_edges);
      end
    end
  endtask

  // every control output is sampled in the middle of each core_clk cycle; the reset
  // synchronizers act on the second edge, so checks start from the third edge of each clock
  always @(negedge core_clk) begin
    if (core_edges >= CHECK_FROM_EDGE) begin
      samples = samples + 1;
      report_unknown("fetch_tready", SCAN_CHAINS'(fetch_tready));
      report_unknown("vector_tvalid", SCAN_CHAINS'(vector_tvalid));
      report_unknown("vector_tlast", SCAN_CHAINS'(vector_tlast));
      report_unknown("scan_out", scan_out);
      report_unknown("pass_out_valid", SCAN_CHAINS'(pass_out_valid));
    end
    if (cfg_edges >= CHECK_FROM_EDGE) begin
      report_unknown("axil_awready", SCAN_CHAINS'(axil_awready));
      report_unknown("axil_wready", SCAN_CHAINS'(axil_wready));
      report_unknown("axil_bvalid", SCAN_CHAINS'(axil_bvalid));
      report_unknown("axil_arready", SCAN_CHAINS'(axil_arready));
      report_unknown("axil_rvalid", SCAN_CHAINS'(axil_rvalid));
    end
  end

  // pass-through and vector ready, random but known in every cycle
  always @(posedge core_clk) begin
    #0.25;
    pass_in_data = {16{$urandom}};
    pass_in_valid = $urandom;
    pass_in_tag = $urandom;
    vector_tready = ($urandom % 4) != 0;
  end

  // fetch stream from a case file
  logic [259:0] beats [FETCH_DEPTH];
  int beat = 0;
  bit fetch_enable = 1'b0;

  always @(posedge core_clk) begin
    if (fetch_tvalid === 1'b1 && fetch_tready === 1'b1) begin
      beat = beat + 1;
    end
    #0.25;
    if (fetch_enable && core_rst_n && beats[beat][259] !== 1'b1) begin
      fetch_tvalid = 1'b1;
      fetch_tuser = beats[beat][257];
      fetch_tlast = beats[beat][256];
      fetch_tdata = beats[beat][255:0];
    end else begin
      fetch_tvalid = 1'b0;
      fetch_tuser = 1'b0;
      fetch_tlast = 1'b0;
      fetch_tdata = '0;
    end
  end

  // register port, one transaction at a time in cfg_clk
  task automatic register_read(input logic [11:0] address);
    int wait_cycles;
    @(posedge cfg_clk);
    #0.5;
    axil_araddr = address;
    axil_arvalid = 1'b1;
    wait_cycles = 0;
    while (axil_arready !== 1'b1 && wait_cycles < AXI_TIMEOUT) begin
      @(posedge cfg_clk);
      #0.5;
      wait_cycles = wait_cycles + 1;
    end
    @(posedge cfg_clk);
    #0.5;
    axil_arvalid = 1'b0;
    axil_rready = 1'b1;
    wait_cycles = 0;
    while (axil_rvalid !== 1'b1 && wait_cycles < AXI_TIMEOUT) begin
      @(posedge cfg_clk);
      #0.5;
      wait_cycles = wait_cycles + 1;
    end
    @(posedge cfg_clk);
    #0.5;
    axil_rready = 1'b0;
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    int wait_cycles;
    @(posedge cfg_clk);
    #0.5;
    axil_awaddr = address;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    wait_cycles = 0;
    while (axil_awready !== 1'b1 && wait_cycles < AXI_TIMEOUT) begin
      @(posedge cfg_clk);
      #0.5;
      wait_cycles = wait_cycles + 1;
    end
    @(posedge cfg_clk);
    #0.5;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b1;
    wait_cycles = 0;
    while (axil_bvalid !== 1'b1 && wait_cycles < AXI_TIMEOUT) begin
      @(posedge cfg_clk);
      #0.5;
      wait_cycles = wait_cycles + 1;
    end
    @(posedge cfg_clk);
    #0.5;
    axil_bready = 1'b0;
  endtask

  string fetch_file;
  int fetch_beats;
  int traffic_cycles;

  initial begin
    if (!$value$plusargs("fetch=%s", fetch_file)) begin
      fetch_file = "tests/cases/range/fetch.hex";
    end
    if (!$value$plusargs("beats=%d", fetch_beats)) begin
      fetch_beats = FETCH_DEPTH;
    end
    if (!$value$plusargs("cycles=%d", traffic_cycles)) begin
      traffic_cycles = 10000;
    end
    $readmemh(fetch_file, beats, 0, fetch_beats - 1);
    if (beats[0] === 'x) begin
      $display("FOURSTATE cannot read %s", fetch_file);
      $display("FOURSTATE FAIL");
      $finish;
    end

    // every input known from time zero, both resets asserted
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fetch_tvalid = 1'b0;
    fetch_tdata = '0;
    fetch_tlast = 1'b0;
    fetch_tuser = 1'b0;
    vector_tready = 1'b1;
    axil_awaddr = '0;
    axil_awvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
    axil_araddr = '0;
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
    pass_in_data = '0;
    pass_in_valid = 1'b0;
    pass_in_tag = '0;
    scan_enable = 1'b0;
    scan_in = '0;

    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.25;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // register accesses, then the fetch stream
    register_read(12'h000);
    register_read(12'h008);
    register_write(12'h004, 32'h0);
    fetch_enable = 1'b1;
    repeat (traffic_cycles / 2) @(posedge core_clk);
    register_read(12'h00C);

    // core reset in mid-traffic, and a register port reset
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    repeat (6) @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    @(posedge cfg_clk);
    #0.7;
    cfg_rst_n = 1'b0;
    repeat (4) @(posedge cfg_clk);
    #0.7;
    cfg_rst_n = 1'b1;
    register_read(12'h008);
    repeat (traffic_cycles / 2) @(posedge core_clk);
    register_read(12'h00C);

    $display("FOURSTATE samples %0d, beats taken %0d, unknown values %0d", samples, beat, failures);
    if (failures == 0 && samples > traffic_cycles) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
    end
    $finish;
  end

endmodule
