module motion_estimator_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SCAN_CHAINS = 16;

  localparam int FETCH_DEPTH = 1 << 19;
  localparam int EXPECT_DEPTH = 1 << 18;
  localparam int EVENT_DEPTH = 1 << 12;

  localparam real CFG_PHASE_NS = 0.020;
  localparam int CORE_RESET_CYCLES = 6;
  localparam int SHORT_RESET_CYCLES = 1;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int INITIAL_RESET_CYCLES = 10;

  localparam int WORKLOAD_BLOCKS = 1000;
  localparam int DRAIN_CYCLES = 5000;
  localparam int QUIET_CYCLES = 500;
  localparam int STALL_CYCLES = 20000;
  localparam int AXI_TIMEOUT_CYCLES = 1000;
  localparam int UNDEFINED_IDLE_CYCLES = 2000;

  // back-pressure alternates runs of flow and of pause, and one pause in four is long enough
  // to starve the staging buffer or fill the output queue in the middle of a block
  localparam int FLOW_MAX = 60;
  localparam int SHORT_PAUSE_MAX = 3;
  localparam int LONG_PAUSE_MIN = 20;
  localparam int LONG_PAUSE_MAX = 250;
  localparam int LONG_PAUSE_PERCENT = 25;

  // reset_queue aims each core reset at the edge that pushes a row end into the third place of the
  // output queue. That push cannot be seen at the ports, so the aim moves from -2 to +2 cycles over
  // the five resets.
  localparam int BLOCK_CYCLES = 40;
  localparam int QUEUE_OFFSET_FIRST = -2;

  // a vector stall must have held the fetch stream this long when the pin falls, to show that the
  // core stalled and did not just run out of beats
  localparam int STALL_HELD_CYCLES = 50;

  // the pass start writes the 256 words of both vector memories from the 32 temporal beats, so the
  // pass packet of an empty core is in well within this many cycles of its header
  localparam int PASS_PACKET_CYCLES = 300;

  localparam logic [7:0] EVENT_WRITE = 8'h01;
  localparam logic [7:0] EVENT_READ = 8'h02;
  localparam logic [7:0] EVENT_CORE_RESET = 8'h03;
  localparam logic [7:0] EVENT_CFG_RESET = 8'h04;
  localparam logic [7:0] EVENT_UNDEFINED = 8'h05;
  localparam logic [7:0] EVENT_STALL_RESET = 8'h06;
  localparam logic [7:0] EVENT_END = 8'hFF;

  // register map and reset values
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_VECTOR_COUNT = 12'h00C;
  localparam logic [11:0] ADDRESS_PICTURE0 = 12'h010;
  localparam logic [11:0] ADDRESS_PICTURE1 = 12'h014;
  localparam logic [11:0] ADDRESS_PENALTY0 = 12'h018;
  localparam logic [11:0] ADDRESS_PENALTY1 = 12'h01C;
  localparam logic [11:0] ADDRESS_REPEAT_MAX = 12'h020;
  localparam logic [11:0] ADDRESS_MOTION_MIN = 12'h024;
  localparam logic [11:0] ADDRESS_FRAME_MAX = 12'h028;

  localparam logic [31:0] RESET_ID = 32'h4D45_0100;
  localparam logic [31:0] RESET_PICTURE = 32'h221E_87F0;
  localparam logic [31:0] RESET_PENALTY0 = 32'h0800_0000;
  localparam logic [31:0] RESET_PENALTY1 = 32'h1010_0408;
  localparam logic [31:0] RESET_REPEAT_MAX = 32'h0000_0020;
  localparam logic [31:0] RESET_MOTION_MIN = 32'h0000_0100;
  localparam logic [31:0] RESET_FRAME_MAX = 32'h0000_0040;

  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;

  logic [255:0] fetch_tdata;
  logic fetch_tvalid;
  logic fetch_tready;
  logic fetch_tlast;
  logic fetch_tuser;

  logic [63:0] vector_tdata;
  logic vector_tvalid;
  logic vector_tready;
  logic vector_tlast;

  logic [11:0] axil_awaddr;
  logic axil_awvalid;
  logic axil_awready;
  logic [31:0] axil_wdata;
  logic [3:0] axil_wstrb;
  logic axil_wvalid;
  logic axil_wready;
  logic [1:0] axil_bresp;
  logic axil_bvalid;
  logic axil_bready;
  logic [11:0] axil_araddr;
  logic axil_arvalid;
  logic axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic axil_rvalid;
  logic axil_rready;

  logic [511:0] pass_in_data;
  logic pass_in_valid;
  logic [3:0] pass_in_tag;
  logic [511:0] pass_out_data;
  logic pass_out_valid;
  logic [3:0] pass_out_tag;

  logic scan_enable;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  motion_estimator dut (.*);

  logic check_failed;
  logic run_finished;
  logic undefined_open;

  motion_estimator_port_checks port_checks (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .fetch_tdata(fetch_tdata),
    .fetch_tvalid(fetch_tvalid),
    .fetch_tready(fetch_tready),
    .fetch_tlast(fetch_tlast),
    .fetch_tuser(fetch_tuser),
    .vector_tdata(vector_tdata),
    .vector_tvalid(vector_tvalid),
    .vector_tready(vector_tready),
    .vector_tlast(vector_tlast),
    .axil_awaddr(axil_awaddr),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_bresp(axil_bresp),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_araddr(axil_araddr),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .pass_in_data(pass_in_data),
    .pass_in_valid(pass_in_valid),
    .pass_in_tag(pass_in_tag),
    .pass_out_data(pass_out_data),
    .pass_out_valid(pass_out_valid),
    .pass_out_tag(pass_out_tag),
    .undefined(undefined_open),
    .quiet(run_finished),
    .failed(check_failed)
  );

  // case data
  logic [259:0] fetch_words [FETCH_DEPTH];
  logic [71:0] expect_words [EXPECT_DEPTH];
  logic [95:0] event_words [EVENT_DEPTH];
  int fetch_count;
  int expect_count;
  int event_count;

  // options
  string test_list;
  string case_names [$];
  string test_name;
  string case_folder;
  real period_ns;
  real core_drive_ns;
  real cfg_drive_ns;
  int seed;
  bit random_traffic;
  bit random_response_ready;
  bit queue_at_reset;

  // progress and results
  int failure_count;
  longint core_edge_count;
  longint cfg_edge_count;
  longint case_first_edge;
  longint run_limit_cycles;
  longint last_progress_edge;
  longint first_fetch_edge;
  longint workload_vector_edge;
  int fetch_transfers;
  int vector_transfers;
  int vectors_since_core_reset;
  int expect_pointer;
  longint core_fall_edge;
  bit reset_boundary_pending;
  int reset_boundary;
  int core_resets_ahead;
  int queue_resets;
  longint held_word_edge;
  int stall_index;
  int fetch_resume_beat;
  longint last_fetch_edge;
  longint last_reset_edge;
  bit header_pending;
  longint pass_header_edge;

  // undefined stretch, from a malformed header to the next pass header
  int undefined_resume;
  int undefined_end;
  int undefined_words;

  // register port agent
  typedef enum logic [1:0] {
    REQUEST_READ,
    REQUEST_READ_WITH_WRITE,
    REQUEST_WRITE,
    REQUEST_CFG_RESET
  } request_kind_t;

  typedef struct packed {
    request_kind_t kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobes;
  } register_request_t;

  register_request_t register_queue [$];
  bit register_busy;
  longint write_accept_edge;
  longint read_accept_edge;

  typedef struct {
    bit flowing;
    int remaining;
  } pattern_t;

  // one cycle of a back-pressure pattern, true while it flows
  function automatic bit next_flow(ref pattern_t pattern);
    if (pattern.remaining <= 0) begin
      pattern.flowing = !pattern.flowing;
      if (pattern.flowing)
        pattern.remaining = $urandom_range(FLOW_MAX, 1);
      else if ($urandom_range(99) < LONG_PAUSE_PERCENT)
        pattern.remaining = $urandom_range(LONG_PAUSE_MAX, LONG_PAUSE_MIN);
      else
        pattern.remaining = $urandom_range(SHORT_PAUSE_MAX, 1);
    end
    pattern.remaining--;
    return pattern.flowing;
  endfunction

  task automatic fail(string message);
    failure_count++;
    if (!run_finished)
      $display("[core cycle %0d] check failed: %s", core_edge_count, message);
  endtask

  function automatic string describe_vector(logic [64:0] word);
    string position;
    string vector;
    string winner;
    string context_fields;
    position = $sformatf("c=%0d r=%0d", word[47:40], word[55:48]);
    vector = $sformatf("vx=%0d vy=%0d mode=%0d valid=%0d", $signed(word[7:0]), $signed(word[13:8]), word[14], word[15]);
    winner = $sformatf("cost=%0d candidate=%0d offset=%0d", word[30:16], word[34:32], $signed(word[39:35]));
    context_fields = $sformatf("stream=%0d direction=%0d partner=%0d reference=%0d lock=%0d tlast=%0d", word[56],
                               word[57], word[58], word[59], word[61:60], word[64]);
    return {position, " ", vector, " ", winner, " ", context_fields};
  endfunction

  function automatic string differing_fields(logic [64:0] expected, logic [64:0] actual);
    string names;
    logic [64:0] difference;
    difference = expected ^ actual;
    names = "";
    if (difference[15:0] != 0) names = {names, " vector"};
    if (difference[30:16] != 0) names = {names, " cost"};
    if (difference[34:32] != 0) names = {names, " candidate"};
    if (difference[39:35] != 0) names = {names, " offset"};
    if (difference[55:40] != 0) names = {names, " position"};
    if (difference[57:56] != 0) names = {names, " stream/direction"};
    if (difference[59:58] != 0) names = {names, " partner/reference"};
    if (difference[61:60] != 0) names = {names, " lock"};
    if (difference[64] != 0) names = {names, " tlast"};
    if (difference[63:62] != 0 || difference[31] != 0) names = {names, " reserved"};
    return names;
  endfunction

  // clocks
  // cfg_clk rises a fixed phase after every other core_clk rising edge, as the divider in the SoC does
  task automatic start_clocks();
    fork
      forever begin
        #(period_ns / 2.0);
        core_edge_count++;
        core_clk = 1'b1;
        #(period_ns / 2.0);
        core_clk = 1'b0;
      end
      begin
        #(period_ns / 2.0 + CFG_PHASE_NS);
        forever begin
          cfg_edge_count++;
          cfg_clk = 1'b1;
          #(period_ns);
          cfg_clk = 1'b0;
          #(period_ns);
        end
      end
    join_none
  endtask

  task automatic wait_core_drive();
    @(posedge core_clk);
    #(core_drive_ns);
  endtask

  task automatic wait_cfg_drive();
    @(posedge cfg_clk);
    #(cfg_drive_ns);
  endtask

  // case files
  function automatic bit file_readable(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_case(output bit loaded);
    string fetch_path;
    string expect_path;
    string event_path;
    loaded = 0;
    fetch_path = {case_folder, "/fetch.hex"};
    expect_path = {case_folder, "/expect.hex"};
    event_path = {case_folder, "/events.hex"};
    if (!file_readable(fetch_path) || !file_readable(expect_path) || !file_readable(event_path)) begin
      fail($sformatf("case files missing in %s", case_folder));
      return;
    end

    for (int i = 0; i < FETCH_DEPTH; i++)
      fetch_words[i] = '0;
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expect_words[i] = '0;
    for (int i = 0; i < EVENT_DEPTH; i++)
      event_words[i] = '0;
    $readmemh(fetch_path, fetch_words);
    $readmemh(expect_path, expect_words);
    $readmemh(event_path, event_words);

    fetch_count = -1;
    for (int i = 0; i < FETCH_DEPTH && fetch_count < 0; i++)
      if (fetch_words[i][259])
        fetch_count = i;
    expect_count = -1;
    for (int i = 0; i < EXPECT_DEPTH && expect_count < 0; i++)
      if (expect_words[i][71])
        expect_count = i;
    event_count = -1;
    for (int i = 0; i < EVENT_DEPTH && event_count < 0; i++)
      if (event_words[i][95:88] == EVENT_END)
        event_count = i;
    if (fetch_count < 0 || expect_count < 0 || event_count < 0) begin
      fail($sformatf("no end marker in a case file of %s (or the case exceeds the bench's arrays)", case_folder));
      return;
    end

    for (int i = 0; i < fetch_count; i++)
      if (fetch_words[i][258]) begin
        fail($sformatf("fetch.hex line %0d has bit 258 set", i + 1));
        return;
      end
    for (int i = 0; i < expect_count; i++)
      if (expect_words[i][70:65] != 0) begin
        fail($sformatf("expect.hex line %0d has bits 70:65 set", i + 1));
        return;
      end
    for (int i = 0; i < event_count; i++) begin
      if (i > 0 && event_words[i][87:64] < event_words[i-1][87:64]) begin
        fail($sformatf("events.hex line %0d is not in beat order", i + 1));
        return;
      end
      if (int'(event_words[i][87:64]) > fetch_count) begin
        fail($sformatf("events.hex line %0d names beat %0d beyond the stream", i + 1, event_words[i][87:64]));
        return;
      end
      if (event_words[i][95:88] == EVENT_CORE_RESET && int'(event_words[i][63:44]) > expect_count) begin
        fail($sformatf("events.hex line %0d names expect index %0d beyond expect.hex", i + 1, event_words[i][63:44]));
        return;
      end
      if (event_words[i][95:88] == EVENT_UNDEFINED && int'(event_words[i][63:44]) > expect_count) begin
        fail($sformatf("events.hex line %0d names expect index %0d beyond expect.hex", i + 1, event_words[i][63:44]));
        return;
      end
      if (event_words[i][95:88] == EVENT_UNDEFINED && next_pass_header(int'(event_words[i][87:64]) + 1) < 0) begin
        fail($sformatf("events.hex line %0d opens an undefined stretch that no pass header ends", i + 1));
        return;
      end
      if (event_words[i][95:88] == EVENT_STALL_RESET && !stall_reset_valid(i)) begin
        fail($sformatf("events.hex line %0d is not a valid stall reset", i + 1));
        return;
      end
    end
    for (int i = 0; i < event_count; i++)
      if (event_words[i][95:88] == EVENT_CORE_RESET)
        core_resets_ahead++;
    stall_index = next_stall_reset(0);
    $display("case %s: %0d fetch beats, %0d vectors, %0d events", test_name, fetch_count, expect_count, event_count);
    loaded = 1;
  endtask

  function automatic int next_pass_header(int beat);
    for (int i = beat; i < fetch_count; i++)
      if (fetch_words[i][257] && fetch_words[i][3:0] == 4'd1)
        return i;
    return -1;
  endfunction

  // register port
  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes);
    bit address_taken;
    bit data_taken;
    int waited;
    address_taken = 0;
    data_taken = 0;
    waited = 0;
    axil_awaddr = address;
    axil_wdata = data;
    axil_wstrb = strobes;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    while (!(address_taken && data_taken)) begin
      @(posedge cfg_clk);
      if (axil_awvalid && axil_awready) begin
        address_taken = 1;
        write_accept_edge = cfg_edge_count;
      end
      if (axil_wvalid && axil_wready)
        data_taken = 1;
      #(cfg_drive_ns);
      if (address_taken)
        axil_awvalid = 1'b0;
      if (data_taken)
        axil_wvalid = 1'b0;
      if (++waited > AXI_TIMEOUT_CYCLES) begin
        fail($sformatf("register write to 0x%03h not taken in %0d cfg_clk cycles", address, AXI_TIMEOUT_CYCLES));
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        return;
      end
    end

    waited = 0;
    forever begin
      axil_bready = random_response_ready ? 1'($urandom_range(1)) : 1'b1;
      @(posedge cfg_clk);
      if (axil_bvalid && axil_bready)
        break;
      #(cfg_drive_ns);
      if (++waited > AXI_TIMEOUT_CYCLES) begin
        fail($sformatf("no write response for 0x%03h in %0d cfg_clk cycles", address, AXI_TIMEOUT_CYCLES));
        axil_bready = 1'b0;
        return;
      end
    end
    #(cfg_drive_ns);
    axil_bready = 1'b0;
    axil_awaddr = 12'($urandom);
    axil_wdata = $urandom;
    last_progress_edge = core_edge_count;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    int waited;
    data = '0;
    waited = 0;
    axil_araddr = address;
    axil_arvalid = 1'b1;
    forever begin
      @(posedge cfg_clk);
      if (axil_arvalid && axil_arready) begin
        read_accept_edge = cfg_edge_count;
        break;
      end
      #(cfg_drive_ns);
      if (++waited > AXI_TIMEOUT_CYCLES) begin
        fail($sformatf("register read of 0x%03h not taken in %0d cfg_clk cycles", address, AXI_TIMEOUT_CYCLES));
        axil_arvalid = 1'b0;
        return;
      end
    end
    #(cfg_drive_ns);
    axil_arvalid = 1'b0;
    axil_araddr = 12'($urandom);

    waited = 0;
    forever begin
      axil_rready = random_response_ready ? 1'($urandom_range(1)) : 1'b1;
      @(posedge cfg_clk);
      if (axil_rvalid && axil_rready) begin
        data = axil_rdata;
        break;
      end
      #(cfg_drive_ns);
      if (++waited > AXI_TIMEOUT_CYCLES) begin
        fail($sformatf("no read data for 0x%03h in %0d cfg_clk cycles", address, AXI_TIMEOUT_CYCLES));
        axil_rready = 1'b0;
        return;
      end
    end
    #(cfg_drive_ns);
    axil_rready = 1'b0;
    last_progress_edge = core_edge_count;
  endtask

  task automatic read_and_check(logic [11:0] address, logic [31:0] expected, string origin);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register 0x%03h read 0x%08h, expected 0x%08h", origin, address, data, expected));
  endtask

  // requests are served in order, the cfg reset among them
  task automatic serve_register_requests();
    register_request_t first;
    register_request_t second;
    forever begin
      wait_cfg_drive();
      if (register_queue.size() != 0) begin
        register_busy = 1;
        first = register_queue.pop_front();
        if (first.kind == REQUEST_READ_WITH_WRITE && register_queue.size() != 0
            && register_queue[0].kind == REQUEST_WRITE) begin
          second = register_queue.pop_front();
          fork
            axi_write(second.address, second.data, second.strobes);
            read_and_check(first.address, first.data, "read");
          join
        end else if (first.kind == REQUEST_WRITE)
          axi_write(first.address, first.data, first.strobes);
        else if (first.kind == REQUEST_READ || first.kind == REQUEST_READ_WITH_WRITE)
          read_and_check(first.address, first.data, "read");
        else
          apply_cfg_reset(first.address, first.data);
        register_busy = 0;
      end
    end
  endtask

  function automatic bit register_port_idle();
    return register_queue.size() == 0 && !register_busy;
  endfunction

  task automatic wait_register_port_idle();
    do
      @(posedge cfg_clk);
    while (!register_port_idle());
  endtask

  task automatic queue_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes = 4'hF);
    register_queue.push_back('{kind: REQUEST_WRITE, address: address, data: data, strobes: strobes});
  endtask

  task automatic queue_read(logic [11:0] address, logic [31:0] expected, bit with_write = 0);
    register_queue.push_back('{kind: with_write ? REQUEST_READ_WITH_WRITE : REQUEST_READ, address: address,
                               data: expected, strobes: 4'h0});
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes = 4'hF);
    queue_write(address, data, strobes);
    wait_register_port_idle();
  endtask

  task automatic register_check(logic [11:0] address, logic [31:0] expected);
    queue_read(address, expected);
    wait_register_port_idle();
  endtask

  // register self-test, before the case traffic
  // every value written here is restored, so the case still starts from the reset configuration
  task automatic test_register_port();
    logic [11:0] wide_registers [4];
    logic [31:0] wide_resets [4];
    logic [11:0] narrow_registers [3];
    logic [31:0] narrow_resets [3];
    logic [31:0] value;
    logic [31:0] pattern;

    wide_registers = '{ADDRESS_PICTURE0, ADDRESS_PICTURE1, ADDRESS_PENALTY0, ADDRESS_PENALTY1};
    wide_resets = '{RESET_PICTURE, RESET_PICTURE, RESET_PENALTY0, RESET_PENALTY1};
    narrow_registers = '{ADDRESS_REPEAT_MAX, ADDRESS_MOTION_MIN, ADDRESS_FRAME_MAX};
    narrow_resets = '{RESET_REPEAT_MAX, RESET_MOTION_MIN, RESET_FRAME_MAX};

    // reset values and unused addresses
    register_check(ADDRESS_ID, RESET_ID);
    register_check(ADDRESS_CONTROL, 32'h0);
    register_check(ADDRESS_STATUS, 32'h0);
    register_check(ADDRESS_VECTOR_COUNT, 32'h0);
    for (int i = 0; i < 4; i++)
      register_check(wide_registers[i], wide_resets[i]);
    for (int i = 0; i < 3; i++)
      register_check(narrow_registers[i], narrow_resets[i]);
    register_check(12'h02C, 32'h0);
    register_check(12'h400, 32'h0);
    register_check(12'hFFC, 32'h0);

    // byte strobes on the 32-bit registers
    for (int i = 0; i < 4; i++) begin
      pattern = 32'h5AC3_96E1 ^ (32'h0101_0101 << i);
      register_write(wide_registers[i], pattern);
      register_check(wide_registers[i], pattern);
      value = pattern;
      for (int lane = 0; lane < 4; lane++) begin
        register_write(wide_registers[i], ~pattern, 4'(1 << lane));
        value[8*lane +: 8] = ~pattern[8*lane +: 8];
        register_check(wide_registers[i], value);
      end
      register_write(wide_registers[i], pattern, 4'h0);
      register_check(wide_registers[i], value);
      register_write(wide_registers[i], wide_resets[i], 4'b0101);
      register_write(wide_registers[i], wide_resets[i], 4'b1010);
      register_check(wide_registers[i], wide_resets[i]);
    end

    // byte strobes on the 16-bit registers
    for (int i = 0; i < 3; i++) begin
      register_write(narrow_registers[i], 32'h0000_A55A, 4'b0001);
      register_check(narrow_registers[i], {16'h0, narrow_resets[i][15:8], 8'h5A});
      register_write(narrow_registers[i], 32'h0000_C33C, 4'b0010);
      register_check(narrow_registers[i], {16'h0, 8'hC3, 8'h5A});
      register_write(narrow_registers[i], narrow_resets[i]);
      register_check(narrow_registers[i], narrow_resets[i]);
    end

    // mode override
    for (int mode = 1; mode < 4; mode++) begin
      register_write(ADDRESS_CONTROL, 32'(mode));
      register_check(ADDRESS_CONTROL, 32'(mode));
    end
    register_write(ADDRESS_CONTROL, 32'h0, 4'b1110);
    register_check(ADDRESS_CONTROL, 32'h3);
    register_write(ADDRESS_CONTROL, 32'h0);
    register_check(ADDRESS_CONTROL, 32'h0);

    // writes to read-only and unused addresses are ignored
    register_write(ADDRESS_ID, 32'hFFFF_FFFF);
    register_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    register_write(ADDRESS_VECTOR_COUNT, 32'hFFFF_FFFF);
    register_write(12'h02C, 32'hFFFF_FFFF);
    register_check(ADDRESS_ID, RESET_ID);
    register_check(ADDRESS_STATUS, 32'h0);
    register_check(ADDRESS_VECTOR_COUNT, 32'h0);
    register_check(12'h02C, 32'h0);
    for (int i = 0; i < 4; i++)
      register_check(wide_registers[i], wide_resets[i]);

    // a read and a write on the same edge, same address and different addresses
    queue_read(ADDRESS_PENALTY0, RESET_PENALTY0, 1);
    queue_write(ADDRESS_PENALTY0, 32'h1122_3344);
    wait_register_port_idle();
    if (write_accept_edge != read_accept_edge)
      fail($sformatf("a write and a read presented together were taken on cfg_clk edges %0d and %0d",
                     write_accept_edge, read_accept_edge));
    register_check(ADDRESS_PENALTY0, 32'h1122_3344);
    queue_read(ADDRESS_PENALTY0, 32'h1122_3344, 1);
    queue_write(ADDRESS_PENALTY1, 32'h5566_7788);
    wait_register_port_idle();
    if (write_accept_edge != read_accept_edge)
      fail($sformatf("a write and a read presented together were taken on cfg_clk edges %0d and %0d",
                     write_accept_edge, read_accept_edge));
    register_check(ADDRESS_PENALTY1, 32'h5566_7788);
    register_write(ADDRESS_PENALTY0, RESET_PENALTY0);
    register_write(ADDRESS_PENALTY1, RESET_PENALTY1);
    register_check(ADDRESS_PENALTY0, RESET_PENALTY0);
    register_check(ADDRESS_PENALTY1, RESET_PENALTY1);
  endtask

  // resets
  // the first queued word became valid one edge after its push, and the row end follows two block
  // periods later, so the pin must fall before the edge two ahead of that push
  task automatic place_queue_reset();
    longint target;
    target = held_word_edge + 2 * BLOCK_CYCLES - 3 + QUEUE_OFFSET_FIRST + queue_resets;
    queue_resets++;
    if (held_word_edge == 0 || core_edge_count >= target - 1) begin
      fail($sformatf("core reset %0d of reset_queue cannot fall before edge %0d (held word at edge %0d)",
                     queue_resets, target, held_word_edge));
      return;
    end
    while (core_edge_count < target - 1)
      wait_core_drive();
  endtask

  task automatic apply_core_reset(int boundary, int cycles);
    reset_boundary = boundary;
    reset_boundary_pending = 1;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles)
      @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_core_drive();
  endtask

  // stall resets
  // data bits 15:0 give the stall in cycles, 19:16 and 23:20 the fall and the rise of the pin in
  // sixteenths of a period after an edge, and 25:24 the edges that sample it low. Bit 28 stalls
  // fetch_tvalid instead of vector_tready, and with bit 29 the fetch stream goes on at the event's
  // beat once the beat that it offered at the reset has been taken.
  function automatic bit stall_reset_valid(int index);
    logic [31:0] settings;
    settings = event_words[index][31:0];
    return settings[15:0] != 0 && settings[19:16] != 0 && settings[23:20] != 0 && settings[25:24] != 0
           && !(settings[28] && settings[29]) && int'(event_words[index][63:44]) <= expect_count;
  endfunction

  function automatic int next_stall_reset(int first);
    for (int i = first; i < event_count; i++)
      if (event_words[i][95:88] == EVENT_STALL_RESET)
        return i;
    return event_count;
  endfunction

  // vector_tready is held low from the transfer of the word before the event's expect index
  function automatic bit vector_stall_due();
    return stall_index < event_count && event_words[stall_index][95:88] == EVENT_STALL_RESET
           && !event_words[stall_index][28] && expect_pointer >= int'(event_words[stall_index][63:44]);
  endfunction

  task automatic apply_stall_reset(int index);
    logic [31:0] settings;
    int edges;
    string stalled_port;
    string edge_unit;
    settings = event_words[index][31:0];
    edges = int'(settings[25:24]);
    stalled_port = settings[28] ? "fetch_tvalid" : "vector_tready";
    edge_unit = edges > 1 ? "edges" : "edge";
    repeat (int'(settings[15:0]))
      @(posedge core_clk);
    #(period_ns * real'(settings[19:16]) / 16.0);
    if (!settings[28] && !(fetch_tvalid && !fetch_tready && core_edge_count - last_fetch_edge >= STALL_HELD_CYCLES))
      fail($sformatf("the vector stall of events.hex line %0d has not held the fetch stream for %0d cycles",
                     index + 1, STALL_HELD_CYCLES));
    $display("[core cycle %0d] stall reset of events.hex line %0d: %s low for %0d cycles, core_rst_n low across %0d %s",
             core_edge_count, index + 1, stalled_port, settings[15:0], edges, edge_unit);
    reset_boundary = int'(event_words[index][63:44]);
    reset_boundary_pending = 1;
    core_rst_n = 1'b0;
    repeat (edges)
      @(posedge core_clk);
    #(period_ns * real'(settings[23:20]) / 16.0);
    core_rst_n = 1'b1;
    last_reset_edge = core_fall_edge + edges + 2;
    header_pending = 1;
    if (settings[29])
      fetch_resume_beat = int'(event_words[index][87:64]);

    // the next stall is armed an eighth of a period after the first edge that follows the release,
    // ahead of the drivers, so vector_tready rises on that edge's drive whatever the phase of the rise
    @(posedge core_clk);
    #(core_drive_ns / 2.0);
    stall_index = next_stall_reset(index + 1);
    #(core_drive_ns / 2.0);
  endtask

  task automatic serve_vector_stalls();
    forever begin
      wait_core_drive();
      if (vector_stall_due())
        apply_stall_reset(stall_index);
    end
  endtask

  // called by the register agent between transactions, so the port is idle when the pin falls
  task automatic apply_cfg_reset(logic [11:0] address, logic [31:0] expected);
    @(posedge cfg_clk);
    #(period_ns);
    cfg_rst_n = 1'b0;
    repeat (CFG_RESET_CYCLES)
      @(posedge cfg_clk);
    #(period_ns);
    cfg_rst_n = 1'b1;
    wait_cfg_drive();
    read_and_check(address, expected, "read after cfg reset");
  endtask

  // events and fetch stream
  // register events and cfg resets are queued, so that only a core reset holds the fetch stream
  // before the stream the events are served in file order
  // in mid-stream the reads of a beat go first and the last of them shares its edge with the first write,
  // so that every read of the beat returns the values from before its writes
  task automatic run_events(int beat, int first_index, int end_index);
    int reads [$];
    int writes [$];
    for (int index = first_index; index <= end_index; index++) begin
      logic [7:0] kind;
      logic [11:0] address;
      logic [31:0] data;
      kind = index < end_index ? event_words[index][95:88] : EVENT_END;
      address = event_words[index][43:32];
      data = event_words[index][31:0];
      if (beat != 0 && (kind == EVENT_READ || kind == EVENT_WRITE)) begin
        if (kind == EVENT_READ)
          reads.push_back(index);
        else
          writes.push_back(index);
        continue;
      end

      foreach (reads[i])
        queue_read(event_words[reads[i]][43:32], event_words[reads[i]][31:0], i == reads.size() - 1
                   && writes.size() != 0);
      foreach (writes[i])
        queue_write(event_words[writes[i]][43:32], event_words[writes[i]][31:0]);
      reads.delete();
      writes.delete();

      case (kind)
        EVENT_END: ;
        EVENT_WRITE: queue_write(address, data);
        EVENT_READ: queue_read(address, data);
        EVENT_CORE_RESET: begin
          wait_register_port_idle();
          wait_core_drive();
          if (queue_at_reset)
            place_queue_reset();
          apply_core_reset(int'(event_words[index][63:44]), queue_at_reset ? SHORT_RESET_CYCLES : CORE_RESET_CYCLES);
          core_resets_ahead--;
        end
        EVENT_STALL_RESET: begin
          if (event_words[index][28])
            apply_stall_reset(index);
          else begin
            wait (stall_index > index);
            wait_core_drive();
          end
        end
        EVENT_CFG_RESET: register_queue.push_back('{kind: REQUEST_CFG_RESET, address: address, data: data,
                                                    strobes: 4'h0});
        EVENT_UNDEFINED: begin
          undefined_open = 1;
          undefined_resume = int'(event_words[index][63:44]);
          undefined_end = next_pass_header(beat + 1);
        end
        default: fail($sformatf("events.hex line %0d has unknown kind 0x%02h", index + 1, kind));
      endcase
    end
  endtask

  task automatic drive_fetch_junk();
    for (int i = 0; i < 8; i++)
      fetch_tdata[32*i +: 32] = $urandom;
    fetch_tlast = 1'($urandom);
    fetch_tuser = 1'($urandom);
  endtask

  // the stretch ends at a pass header, offered only after the fetch stream has been idle long enough
  // for every word of the stretch to leave
  task automatic close_undefined();
    repeat (UNDEFINED_IDLE_CYCLES) begin
      drive_fetch_junk();
      wait_core_drive();
    end
    if (expect_pointer < undefined_resume)
      fail($sformatf("only %0d of the %0d vectors before the undefined stretch arrived", expect_pointer,
                     undefined_resume));
    $display("undefined stretch up to beat %0d: %0d vectors discarded", undefined_end, undefined_words);
    undefined_open = 0;
    undefined_words = 0;
  endtask

  task automatic drive_fetch_stream();
    int beat;
    int event_index;
    bit offered;
    pattern_t fetch_pattern;
    fetch_pattern = '{flowing: 1'b0, remaining: 0};
    beat = 0;
    event_index = 0;
    offered = 0;
    forever begin
      if (!offered) begin
        fetch_tvalid = 1'b0;
        drive_fetch_junk();
        if (event_index < event_count && int'(event_words[event_index][87:64]) == beat) begin
          int first_index;
          first_index = event_index;
          while (event_index < event_count && int'(event_words[event_index][87:64]) == beat)
            event_index++;
          run_events(beat, first_index, event_index);
        end
        if (undefined_open && beat == undefined_end)
          close_undefined();
        if (beat == 0 && !register_port_idle()) begin
          wait_register_port_idle();
          wait_core_drive();
        end
        if (beat == fetch_count)
          break;
        if (!random_traffic || next_flow(fetch_pattern)) begin
          fetch_tdata = fetch_words[beat][255:0];
          fetch_tlast = fetch_words[beat][256];
          fetch_tuser = fetch_words[beat][257];
          fetch_tvalid = 1'b1;
          offered = 1;
        end
      end
      @(posedge core_clk);
      if (offered && fetch_tready) begin
        if (fetch_transfers == 0)
          first_fetch_edge = core_edge_count;
        fetch_transfers++;
        last_progress_edge = core_edge_count;
        last_fetch_edge = core_edge_count;
        beat++;
        offered = 0;
        if (fetch_resume_beat > beat) begin
          if (event_index < event_count && int'(event_words[event_index][87:64]) < fetch_resume_beat)
            fail($sformatf("events.hex line %0d falls in the beats dropped after a stall reset", event_index + 1));
          beat = fetch_resume_beat;
        end
      end
      #(core_drive_ns);
    end
    fetch_tvalid = 1'b0;
  endtask

  // pass-through and vector ready, every cycle from the first edge
  task automatic drive_free_running_inputs();
    pattern_t ready_pattern;
    ready_pattern = '{flowing: 1'b0, remaining: 0};
    forever begin
      @(posedge core_clk);
      #(core_drive_ns);
      for (int i = 0; i < 16; i++)
        pass_in_data[32*i +: 32] = $urandom;
      pass_in_valid = 1'($urandom);
      pass_in_tag = 4'($urandom);
      if (queue_at_reset && core_resets_ahead > 0 && vectors_since_core_reset >= 2)
        vector_tready = 1'b0;
      else if (vector_stall_due())
        vector_tready = 1'b0;
      else
        vector_tready = random_traffic ? next_flow(ready_pattern) : 1'b1;
    end
  endtask

  // vector scoreboard
  task automatic receive_vector();
    logic [64:0] actual;
    logic [64:0] expected;
    actual = {vector_tlast, vector_tdata};
    if (undefined_open && expect_pointer >= undefined_resume) begin
      undefined_words++;
      vector_transfers++;
      vectors_since_core_reset++;
      last_progress_edge = core_edge_count;
      return;
    end
    if (reset_boundary_pending && expect_pointer >= reset_boundary)
      fail($sformatf("vector %0d arrived before the core reset, beyond the interrupted traffic: %s",
                     expect_pointer, describe_vector(actual)));
    else if (expect_pointer >= expect_count)
      fail($sformatf("extra vector after the %0d expected: %s", expect_count, describe_vector(actual)));
    else begin
      expected = expect_words[expect_pointer][64:0];
      if (actual !== expected) begin
        fail($sformatf("vector %0d (expect.hex line %0d) differs in%s", expect_pointer, expect_pointer + 1,
                       differing_fields(expected, actual)));
        $display("  expected %017h %s", expected, describe_vector(expected));
        $display("  got      %017h %s", actual, describe_vector(actual));
      end
    end
    expect_pointer++;
    vector_transfers++;
    vectors_since_core_reset++;
    last_progress_edge = core_edge_count;
    if (vector_transfers == WORKLOAD_BLOCKS)
      workload_vector_edge = core_edge_count;
  endtask

  // the core enters reset on the second edge after the pin falls, however short the pulse, so the
  // expected words jump at the third
  always @(negedge core_rst_n)
    core_fall_edge = core_edge_count;

  always @(posedge core_clk) begin
    if (core_edge_count == core_fall_edge + 3) begin
      vectors_since_core_reset = 0;
      held_word_edge = 0;
      if (reset_boundary_pending) begin
        expect_pointer = reset_boundary;
        reset_boundary_pending = 0;
      end
    end
    // after a stall reset the core holds no word, and from the second edge after the last reset edge it
    // takes every beat up to the next pass header, then the whole pass packet
    if (header_pending && core_edge_count > last_reset_edge) begin
      if (vector_tvalid) begin
        fail($sformatf("vector_tvalid high %0d edges after the core reset, before the next pass header: %s",
                       core_edge_count - last_reset_edge, describe_vector({vector_tlast, vector_tdata})));
        header_pending = 0;
      end else if (core_edge_count > last_reset_edge + 1 && !fetch_tready) begin
        fail($sformatf("fetch_tready low %0d edges after the core reset, before the next pass header",
                       core_edge_count - last_reset_edge));
        header_pending = 0;
      end else if (fetch_tvalid && fetch_tready && fetch_tuser && fetch_tdata[3:0] == 4'd1) begin
        header_pending = 0;
        pass_header_edge = core_edge_count;
      end
    end else if (pass_header_edge != 0) begin
      if (vector_tvalid) begin
        fail($sformatf("vector_tvalid high after the core reset, in the next pass packet: %s",
                       describe_vector({vector_tlast, vector_tdata})));
        pass_header_edge = 0;
      end else if (fetch_tvalid && fetch_tready && fetch_tlast)
        pass_header_edge = 0;
      else if (core_edge_count - pass_header_edge > PASS_PACKET_CYCLES) begin
        fail($sformatf("the pass packet after the core reset is not taken %0d cycles after its header",
                       PASS_PACKET_CYCLES));
        pass_header_edge = 0;
      end
    end
    if (core_edge_count > 2 && vector_tvalid && vector_tready)
      receive_vector();
    if (core_edge_count > 2 && vector_tvalid && !vector_tready && held_word_edge == 0)
      held_word_edge = core_edge_count;
    if (core_edge_count - last_progress_edge > longint'(STALL_CYCLES))
      fail($sformatf("watchdog: no transfer for %0d core_clk cycles", STALL_CYCLES));
  end

  // failure and end of run
  // the other processes are started by main once it has set every variable, because a gate-level run
  // starts the bench's variables at random values
  // the verdict is printed three quarters into a cycle, where no check or driver is active
  task automatic wait_verdict_time();
    @(posedge core_clk);
    #(0.75 * period_ns);
  endtask

  task automatic handle_failure();
    @(posedge core_clk);
    wait (failure_count != 0 || check_failed);
    repeat (2)
      wait_verdict_time();
    run_finished = 1;
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic finish_pass();
    wait_verdict_time();
    if (failure_count == 0 && !check_failed) begin
      run_finished = 1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // each case adds its share to run_limit_cycles as it is loaded, and the wait is extended while
  // the limit grows
  task automatic run_watchdog();
    fork
      begin
        longint waited;
        waited = 0;
        while (waited < run_limit_cycles) begin
          longint remaining;
          remaining = run_limit_cycles - waited;
          #(real'(remaining) * period_ns);
          waited += remaining;
        end
        fail($sformatf("watchdog: run longer than %0d core_clk cycles", run_limit_cycles));
      end
    join_none
  endtask

  function automatic void split_case_names(string list);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        case_names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  // bench state of one case
  task automatic clear_case_state();
    case_first_edge = core_edge_count;
    last_progress_edge = core_edge_count;
    first_fetch_edge = 0;
    workload_vector_edge = 0;
    fetch_transfers = 0;
    vector_transfers = 0;
    vectors_since_core_reset = 0;
    expect_pointer = 0;
    reset_boundary_pending = 0;
    reset_boundary = 0;
    core_resets_ahead = 0;
    queue_resets = 0;
    held_word_edge = 0;
    undefined_open = 0;
    undefined_resume = 0;
    undefined_end = 0;
    undefined_words = 0;
    stall_index = 0;
    fetch_resume_beat = 0;
    last_fetch_edge = 0;
    last_reset_edge = 0;
    header_pending = 0;
    pass_header_edge = 0;
    write_accept_edge = 0;
    read_accept_edge = 0;
    fetch_count = 0;
    expect_count = 0;
    event_count = 0;
  endtask

  task automatic run_case();
    int idle;

    if (test_name == "registers")
      test_register_port();

    wait_core_drive();
    drive_fetch_stream();

    idle = 0;
    while (expect_pointer < expect_count || reset_boundary_pending) begin
      int pointer;
      pointer = expect_pointer;
      wait_core_drive();
      idle = expect_pointer == pointer ? idle + 1 : 0;
      if (idle > DRAIN_CYCLES) begin
        fail($sformatf("drain timeout: %0d of %0d vectors after the last fetch beat, vector %0d missing: %s",
                       expect_pointer, expect_count, expect_pointer,
                       describe_vector(expect_words[expect_pointer][64:0])));
        wait (0);
      end
    end
    repeat (QUIET_CYCLES)
      wait_core_drive();

    wait_register_port_idle();
    register_check(ADDRESS_VECTOR_COUNT, 32'(vectors_since_core_reset));

    if (test_name == "workload") begin
      if (vector_transfers < WORKLOAD_BLOCKS)
        fail($sformatf("only %0d vectors, fewer than the %0d that the figure needs", vector_transfers,
                       WORKLOAD_BLOCKS));
      else
        $display("FIGURE cycles_per_block %0.2f",
                 real'(workload_vector_edge - first_fetch_edge) / real'(WORKLOAD_BLOCKS));
    end
    $display("%0d fetch beats and %0d vectors in %0d core_clk cycles", fetch_transfers, vector_transfers,
             core_edge_count - case_first_edge);
  endtask

  initial begin : main
    bit loaded;

    core_clk = 1'b0;
    cfg_clk = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fetch_tdata = '0;
    fetch_tvalid = 1'b0;
    fetch_tlast = 1'b0;
    fetch_tuser = 1'b0;
    vector_tready = 1'b0;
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
    run_finished = 0;
    failure_count = 0;
    core_edge_count = 0;
    cfg_edge_count = 0;
    run_limit_cycles = 0;
    core_fall_edge = 0;
    register_busy = 0;
    clear_case_state();

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    core_drive_ns = period_ns / 4.0;
    cfg_drive_ns = period_ns / 2.0;
    if (!$value$plusargs("test=%s", test_list))
      test_list = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    split_case_names(test_list);
    $display("test %s, core_clk period %0.3f ns", test_list, period_ns);

    start_clocks();
    fork
      handle_failure();
      drive_free_running_inputs();
      serve_register_requests();
      serve_vector_stalls();
    join_none

    foreach (case_names[index]) begin
      // every case after the first starts from the same reset of both domains as the first
      if (index > 0) begin
        @(negedge core_clk);
        core_rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        clear_case_state();
      end

      test_name = case_names[index];
      random_traffic = test_name == "backpressure";
      random_response_ready = random_traffic || test_name == "registers";
      queue_at_reset = test_name == "reset_queue";
      case_folder = {"tests/cases/", test_name};
      load_case(loaded);
      if (!loaded) begin
        #(period_ns);
        wait (0);
      end
      run_limit_cycles += longint'(fetch_count) * 10 + longint'(expect_count) * 200 + 200000;
      if (index == 0)
        run_watchdog();

      // release both domains
      repeat (INITIAL_RESET_CYCLES)
        @(posedge core_clk);
      @(negedge core_clk);
      core_rst_n = 1'b1;
      @(posedge cfg_clk);
      #(period_ns);
      cfg_rst_n = 1'b1;
      repeat (4)
        wait_core_drive();

      run_case();
    end
    finish_pass();
  end

endmodule
