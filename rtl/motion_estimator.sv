module motion_estimator #(
  parameter int LANES = 5,
  parameter int SCAN_CHAINS = 16
) (
  input  logic                   core_clk,
  input  logic                   cfg_clk,
  input  logic                   core_rst_n,
  input  logic                   cfg_rst_n,
  input  logic [255:0]           fetch_tdata,
  input  logic                   fetch_tvalid,
  output logic                   fetch_tready,
  input  logic                   fetch_tlast,
  input  logic                   fetch_tuser,
  output logic [63:0]            vector_tdata,
  output logic                   vector_tvalid,
  input  logic                   vector_tready,
  output logic                   vector_tlast,
  input  logic [11:0]            axil_awaddr,
  input  logic                   axil_awvalid,
  output logic                   axil_awready,
  input  logic [31:0]            axil_wdata,
  input  logic [3:0]             axil_wstrb,
  input  logic                   axil_wvalid,
  output logic                   axil_wready,
  output logic [1:0]             axil_bresp,
  output logic                   axil_bvalid,
  input  logic                   axil_bready,
  input  logic [11:0]            axil_araddr,
  input  logic                   axil_arvalid,
  output logic                   axil_arready,
  output logic [31:0]            axil_rdata,
  output logic [1:0]             axil_rresp,
  output logic                   axil_rvalid,
  input  logic                   axil_rready,
  input  logic [511:0]           pass_in_data,
  input  logic                   pass_in_valid,
  input  logic [3:0]             pass_in_tag,
  output logic [511:0]           pass_out_data,
  output logic                   pass_out_valid,
  output logic [3:0]             pass_out_tag,
  input  logic                   scan_enable,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int SPAN_BITS = (7 + LANES) * 8;
  localparam int OUTPUT_DEPTH = 4;

  // chains are stitched after placement
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [SCAN_CHAINS-1:0] scan_unused;
  assign scan_unused = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  // resets
  logic core_reset;
  logic cfg_reset;

  reset_synchronizer u_core_reset_sync (
    .clk     (core_clk),
    .reset_n (core_rst_n),
    .reset   (core_reset)
  );

  reset_synchronizer u_cfg_reset_sync (
    .clk     (cfg_clk),
    .reset_n (cfg_rst_n),
    .reset   (cfg_reset)
  );

  // pass-through
  pass_through #(
    .WIDTH (517)
  ) u_pass_through (
    .clk      (core_clk),
    .data_in  ({pass_in_tag, pass_in_valid, pass_in_data}),
    .data_out ({pass_out_tag, pass_out_valid, pass_out_data})
  );

  // register port
  logic [1:0]  mode_override;
  logic [31:0] picture0;
  logic [31:0] picture1;
  logic [31:0] penalty0;
  logic [31:0] penalty1;
  logic [15:0] repeat_max;
  logic [15:0] motion_min;
  logic [15:0] frame_max;
  logic        pass_open;
  logic [3:0]  fields_seen0;
  logic [3:0]  fields_seen1;
  logic [31:0] vector_count;

  control_registers u_control_registers (
    .clk           (cfg_clk),
    .reset         (cfg_reset),
    .axil_awaddr   (axil_awaddr),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_bresp    (axil_bresp),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_araddr   (axil_araddr),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .mode_override (mode_override),
    .picture0      (picture0),
    .picture1      (picture1),
    .penalty0      (penalty0),
    .penalty1      (penalty1),
    .repeat_max    (repeat_max),
    .motion_min    (motion_min),
    .frame_max     (frame_max),
    .pass_open     (pass_open),
    .fields_seen0  (fields_seen0),
    .fields_seen1  (fields_seen1),
    .vector_count  (vector_count)
  );

  // fetch stream and staging
  logic              command_valid;
  logic [1:0]        command_kind;
  logic [15:0]       command_fields;
  logic              command_pop;
  logic              current_full;
  logic [255:0]      block_current;
  logic [255:0]      block_previous;
  logic [255:0]      block_following;
  logic              current_free;
  logic              temporal_valid;
  logic [255:0]      temporal_data;
  logic              temporal_pop;
  logic [2:0]        window_push;
  logic [2:0]        window_full;
  logic [2:0][255:0] window_data;
  logic [2:0]        window_pop;

  fetch_unpack u_fetch_unpack (
    .clk             (core_clk),
    .scan_enable     (scan_enable),
    .reset           (core_reset),
    .fetch_tdata     (fetch_tdata),
    .fetch_tvalid    (fetch_tvalid),
    .fetch_tready    (fetch_tready),
    .fetch_tlast     (fetch_tlast),
    .fetch_tuser     (fetch_tuser),
    .command_valid   (command_valid),
    .command_kind    (command_kind),
    .command_fields  (command_fields),
    .command_pop     (command_pop),
    .current_full    (current_full),
    .block_current   (block_current),
    .block_previous  (block_previous),
    .block_following (block_following),
    .current_free    (current_free),
    .temporal_valid  (temporal_valid),
    .temporal_data   (temporal_data),
    .temporal_pop    (temporal_pop),
    .window_push     (window_push),
    .window_full     (window_full),
    .window_data     (window_data),
    .window_pop      (window_pop)
  );

  // global stall and the clock gates of the stallable regions; a reset opens the
  // gates, because a stall copy clears only at the reset edge itself and a
  // one-edge reset would otherwise miss every unit behind a closed gate
  logic [2:0] stall_field;
  logic       stall_array;
  logic       stall_south;
  logic       write_now;
  logic       write_soon;
  logic       push_now;
  logic       winner_final;
  logic [2:0] output_fill;
  logic [2:0] field_clock;
  logic       array_clock;
  logic       control_clock;
  logic       memory_clock;
  logic       history_clock;
  logic       memory_chip_enable;
  logic       history_chip_enable;

  stall_control #(
    .OUTPUT_DEPTH (OUTPUT_DEPTH)
  ) u_stall_control (
    .clk           (core_clk),
    .reset         (core_reset),
    .write_now     (write_now),
    .write_soon    (write_soon),
    .window_push   (window_push),
    .window_full   (window_full),
    .push_now      (push_now),
    .push_soon     (winner_final),
    .output_fill   (output_fill),
    .vector_tvalid (vector_tvalid),
    .vector_tready (vector_tready),
    .stall_field   (stall_field),
    .stall_array   (stall_array),
    .stall_south   (stall_south),
    .vector_count  (vector_count)
  );

  for (genvar d = 0; d < 3; d++) begin : g_field_gate
    reset_clock_gate u_clock_gate (
      .clk         (core_clk),
      .enable      (~stall_field[d]),
      .scan_enable (scan_enable),
      .reset       (core_reset),
      .gated_clk   (field_clock[d])
    );
  end

  reset_clock_gate u_array_clock_gate (
    .clk         (core_clk),
    .enable      (~stall_array),
    .scan_enable (scan_enable),
    .reset       (core_reset),
    .gated_clk   (array_clock)
  );

  reset_clock_gate u_control_clock_gate (
    .clk         (core_clk),
    .enable      (~stall_south),
    .scan_enable (scan_enable),
    .reset       (core_reset),
    .gated_clk   (control_clock)
  );

  // the vector memories and the cadence history are clocked only for an access
  clock_gate u_memory_clock_gate (
    .clk         (core_clk),
    .enable      (~stall_south & memory_chip_enable),
    .scan_enable (scan_enable),
    .gated_clk   (memory_clock)
  );

  clock_gate u_history_clock_gate (
    .clk         (core_clk),
    .enable      (~stall_south & history_chip_enable),
    .scan_enable (scan_enable),
    .gated_clk   (history_clock)
  );

  // block sequencer and mode decision
  logic              block_active;
  logic [2:0]        block_slot;
  logic [2:0]        block_phase;
  logic [7:0]        column;
  logic              first_in_row;
  logic              last_in_row;
  logic              woven;
  logic              partner;
  logic              reference;
  logic              parity;
  logic [4:0]        region;
  logic              finished_woven;
  logic              finished_last_in_row;
  logic [7:0]        finished_column;
  logic [15:0]       finished_temporal;
  logic              next_woven;
  logic              init_write;
  logic [7:0]        init_address;
  logic [15:0]       init_vector;
  logic              memory_pending;
  logic              query_stream;
  logic [4:0]        query_region;
  logic [1:0]        query_lock;
  logic [2:0]        query_phase;
  logic [1:0]        decision_override;
  logic              decision_direction;
  logic              decision_woven;
  logic              decision_partner;
  logic              decision_reference;
  logic [1:0]        decision_lock;
  logic              pass_start;
  logic              pass_statistics;
  logic              pass_end;
  logic [15:0]       shadow_repeat_max;
  logic [15:0]       shadow_motion_min;
  logic [15:0]       shadow_frame_max;
  logic              cadence_busy;
  logic [63:0]       penalties;
  logic [7:0]        winner_vx;
  logic [5:0]        winner_vy;
  logic [14:0]       winner_cost;
  logic [2:0]        winner_index;
  logic [4:0]        winner_offset;
  logic              push;
  logic [63:0]       push_data;
  logic              push_last;
  logic              current_load;
  logic [2:0]        write_load;
  logic [7:0]        write_address_even;
  logic [7:0]        write_address_odd;

  block_sequencer u_block_sequencer (
    .clk                  (control_clock),
    .reset                (core_reset),
    .stall                (stall_south),
    .mode_override        (mode_override),
    .picture0             (picture0),
    .picture1             (picture1),
    .penalty0             (penalty0),
    .penalty1             (penalty1),
    .repeat_max           (repeat_max),
    .motion_min           (motion_min),
    .frame_max            (frame_max),
    .command_valid        (command_valid),
    .command_kind         (command_kind),
    .command_fields       (command_fields),
    .command_pop          (command_pop),
    .current_full         (current_full),
    .current_free         (current_free),
    .current_load         (current_load),
    .temporal_valid       (temporal_valid),
    .temporal_data        (temporal_data),
    .temporal_pop         (temporal_pop),
    .window_full          (window_full),
    .window_pop           (window_pop),
    .write_load           (write_load),
    .write_address_even   (write_address_even),
    .write_address_odd    (write_address_odd),
    .block_active         (block_active),
    .block_slot           (block_slot),
    .block_phase          (block_phase),
    .column               (column),
    .first_in_row         (first_in_row),
    .last_in_row          (last_in_row),
    .woven                (woven),
    .partner              (partner),
    .reference            (reference),
    .parity               (parity),
    .region               (region),
    .finished_woven       (finished_woven),
    .finished_last_in_row (finished_last_in_row),
    .finished_column      (finished_column),
    .finished_temporal    (finished_temporal),
    .next_woven           (next_woven),
    .init_write           (init_write),
    .init_address         (init_address),
    .init_vector          (init_vector),
    .memory_pending       (memory_pending),
    .query_stream         (query_stream),
    .query_region         (query_region),
    .decision_override    (decision_override),
    .decision_direction   (decision_direction),
    .decision_woven       (decision_woven),
    .decision_partner     (decision_partner),
    .decision_reference   (decision_reference),
    .decision_lock        (decision_lock),
    .pass_start           (pass_start),
    .pass_statistics      (pass_statistics),
    .pass_end             (pass_end),
    .shadow_repeat_max    (shadow_repeat_max),
    .shadow_motion_min    (shadow_motion_min),
    .shadow_frame_max     (shadow_frame_max),
    .cadence_busy         (cadence_busy),
    .penalties            (penalties),
    .winner_final         (winner_final),
    .winner_vx            (winner_vx),
    .winner_vy            (winner_vy),
    .winner_cost          (winner_cost),
    .winner_index         (winner_index),
    .winner_offset        (winner_offset),
    .push                 (push),
    .push_data            (push_data),
    .push_last            (push_last),
    .write_now            (write_now),
    .write_soon           (write_soon),
    .push_now             (push_now),
    .pass_open            (pass_open)
  );

  mode_decision u_mode_decision (
    .clk           (control_clock),
    .reset         (core_reset),
    .lock          (query_lock),
    .phase         (query_phase),
    .mode_override (decision_override),
    .direction     (decision_direction),
    .woven         (decision_woven),
    .partner       (decision_partner),
    .reference     (decision_reference),
    .region_lock   (decision_lock)
  );

  // window: three field channels, each a mirrored pair of banks
  logic              candidate_valid;
  logic [7:0]        candidate_vx;
  logic [5:0]        candidate_vy;
  logic [2:0]        read_enable;
  logic [2:0][7:0]   read_address_even;
  logic [2:0][7:0]   read_address_odd;
  logic [2:0][3:0]   align_offset;
  logic [2:0]        align_odd_low;
  logic [2:0]        align_clear;
  logic [1:0]        line_select;
  logic [2:0][SPAN_BITS-1:0] span;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0][63:0]  zero_line;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [2:0]        bank_chip_enable;
  logic [2:0]        bank_write_enable;
  logic [2:0][7:0]   bank_address_even;
  logic [2:0][7:0]   bank_address_odd;
  logic [2:0][127:0] bank_data_even;
  logic [2:0][127:0] bank_data_odd;
  logic [2:0][127:0] bank_read_even;
  logic [2:0][127:0] bank_read_odd;

  for (genvar d = 0; d < 3; d++) begin : g_field
    window_write u_window_write (
      .clk                (field_clock[d]),
      .reset              (core_reset),
      .write_load         (write_load[d]),
      .write_address_even (write_address_even),
      .write_address_odd  (write_address_odd),
      .write_data         (window_data[d]),
      .read_enable        (read_enable[d]),
      .read_address_even  (read_address_even[d]),
      .read_address_odd   (read_address_odd[d]),
      .chip_enable        (bank_chip_enable[d]),
      .write_enable       (bank_write_enable[d]),
      .address_even       (bank_address_even[d]),
      .address_odd        (bank_address_odd[d]),
      .data_even          (bank_data_even[d]),
      .data_odd           (bank_data_odd[d])
    );

    span_align #(
      .LANES (LANES)
    ) u_span_align (
      .clk         (field_clock[d]),
      .read_even   (bank_read_even[d]),
      .read_odd    (bank_read_odd[d]),
      .offset      (align_offset[d]),
      .odd_low     (align_odd_low[d]),
      .clear       (align_clear[d]),
      .line_select (line_select),
      .span        (span[d]),
      .line        (zero_line[d])
    );
  end

  window_bank u_window_bank_0 (
    .clk          (field_clock[0]),
    .chip_enable  (bank_chip_enable[0]),
    .write_enable (bank_write_enable[0]),
    .address      (bank_address_even[0]),
    .write_data   (bank_data_even[0]),
    .read_data    (bank_read_even[0])
  );

  window_bank u_window_bank_1 (
    .clk          (field_clock[0]),
    .chip_enable  (bank_chip_enable[0]),
    .write_enable (bank_write_enable[0]),
    .address      (bank_address_odd[0]),
    .write_data   (bank_data_odd[0]),
    .read_data    (bank_read_odd[0])
  );

  window_bank u_window_bank_2 (
    .clk          (field_clock[1]),
    .chip_enable  (bank_chip_enable[1]),
    .write_enable (bank_write_enable[1]),
    .address      (bank_address_even[1]),
    .write_data   (bank_data_even[1]),
    .read_data    (bank_read_even[1])
  );

  window_bank u_window_bank_3 (
    .clk          (field_clock[1]),
    .chip_enable  (bank_chip_enable[1]),
    .write_enable (bank_write_enable[1]),
    .address      (bank_address_odd[1]),
    .write_data   (bank_data_odd[1]),
    .read_data    (bank_read_odd[1])
  );

  window_bank u_window_bank_4 (
    .clk          (field_clock[2]),
    .chip_enable  (bank_chip_enable[2]),
    .write_enable (bank_write_enable[2]),
    .address      (bank_address_even[2]),
    .write_data   (bank_data_even[2]),
    .read_data    (bank_read_even[2])
  );

  window_bank u_window_bank_5 (
    .clk          (field_clock[2]),
    .chip_enable  (bank_chip_enable[2]),
    .write_enable (bank_write_enable[2]),
    .address      (bank_address_odd[2]),
    .write_data   (bank_data_odd[2]),
    .read_data    (bank_read_odd[2])
  );

  // window read, addressing and cadence lines
  logic        array_valid;
  logic        array_first;
  logic        array_last;
  logic [1:0]  array_line;
  logic        array_woven;
  logic        array_swap;
  logic        array_half_odd;
  logic        record_push;
  logic [2:0]  record_index;
  logic        record_valid;
  logic [7:0]  record_vx;
  logic [5:0]  record_vy;
  logic [1:0]  record_shift;
  logic        record_first;
  logic        record_last;
  logic        line_valid;
  logic [1:0]  line_index;
  logic [63:0] line_distance1;
  logic [63:0] line_distance2;

  window_read #(
    .LANES (LANES)
  ) u_window_read (
    .clk               (control_clock),
    .reset             (core_reset),
    .block_active      (block_active),
    .block_slot        (block_slot),
    .block_phase       (block_phase),
    .column            (column[4:0]),
    .woven             (woven),
    .parity            (parity),
    .reference         (reference),
    .candidate_valid   (candidate_valid),
    .candidate_vx      (candidate_vx),
    .candidate_vy      (candidate_vy),
    .read_enable       (read_enable),
    .read_address_even (read_address_even),
    .read_address_odd  (read_address_odd),
    .align_offset      (align_offset),
    .align_odd_low     (align_odd_low),
    .align_clear       (align_clear),
    .line_select       (line_select),
    .array_valid       (array_valid),
    .array_first       (array_first),
    .array_last        (array_last),
    .array_line        (array_line),
    .array_woven       (array_woven),
    .array_swap        (array_swap),
    .array_half_odd    (array_half_odd),
    .record_push       (record_push),
    .record_index      (record_index),
    .record_valid      (record_valid),
    .record_vx         (record_vx),
    .record_vy         (record_vy),
    .record_shift      (record_shift),
    .record_first      (record_first),
    .record_last       (record_last),
    .near_line         (zero_line[0]),
    .middle_line       (zero_line[1]),
    .line_valid        (line_valid),
    .line_index        (line_index),
    .line_distance1    (line_distance1),
    .line_distance2    (line_distance2)
  );

  // SAD array
  logic [LANES-1:0][13:0] sad;
  logic                   sad_done;
  logic [63:0]            current_line;

  sad_array #(
    .LANES (LANES)
  ) u_sad_array (
    .clk             (array_clock),
    .scan_enable     (scan_enable),
    .reset           (core_reset),
    .current_load    (current_load),
    .load_current    (block_current),
    .load_partner    (partner ? block_following : block_previous),
    .read_valid      (array_valid),
    .read_first      (array_first),
    .read_last       (array_last),
    .read_line       (array_line),
    .read_woven      (array_woven),
    .read_swap       (array_swap),
    .read_half_odd   (array_half_odd),
    .span_near       (span[0]),
    .span_middle     (span[1]),
    .span_far        (span[2]),
    .sad             (sad),
    .sad_done        (sad_done),
    .current_line    (current_line)
  );

  // selection
  selector #(
    .LANES (LANES)
  ) u_selector (
    .clk           (control_clock),
    .reset         (core_reset),
    .record_push   (record_push),
    .record_index  (record_index),
    .record_valid  (record_valid),
    .record_vx     (record_vx),
    .record_vy     (record_vy),
    .record_shift  (record_shift),
    .record_first  (record_first),
    .record_last   (record_last),
    .sad_done      (sad_done),
    .sad           (sad),
    .penalties     (penalties),
    .winner_final  (winner_final),
    .winner_vx     (winner_vx),
    .winner_vy     (winner_vy),
    .winner_cost   (winner_cost),
    .winner_index  (winner_index),
    .winner_offset (winner_offset)
  );

  // candidates and the vector memories
  logic        memory_write_enable;
  logic [7:0]  memory_address;
  logic [63:0] memory_write_data_0;
  logic [63:0] memory_write_data_1;
  logic [63:0] memory_read_data_0;
  logic [63:0] memory_read_data_1;

  candidate_generator #(
    .LANES (LANES)
  ) u_candidate_generator (
    .clk                  (control_clock),
    .reset                (core_reset),
    .block_active         (block_active),
    .block_slot           (block_slot),
    .block_phase          (block_phase),
    .column               (column),
    .first_in_row         (first_in_row),
    .last_in_row          (last_in_row),
    .woven                (woven),
    .candidate_valid      (candidate_valid),
    .candidate_vx         (candidate_vx),
    .candidate_vy         (candidate_vy),
    .winner_final         (winner_final),
    .winner_vx            (winner_vx),
    .winner_vy            (winner_vy),
    .finished_woven       (finished_woven),
    .finished_column      (finished_column),
    .finished_temporal    (finished_temporal),
    .next_woven           (next_woven),
    .init_write           (init_write),
    .init_address         (init_address),
    .init_vector          (init_vector),
    .memory_chip_enable   (memory_chip_enable),
    .memory_write_enable  (memory_write_enable),
    .memory_address       (memory_address),
    .memory_write_data_0  (memory_write_data_0),
    .memory_write_data_1  (memory_write_data_1),
    .memory_read_data_0   (memory_read_data_0),
    .memory_read_data_1   (memory_read_data_1),
    .memory_pending       (memory_pending)
  );

  vector_memory u_vector_memory_0 (
    .clk          (memory_clock),
    .chip_enable  (memory_chip_enable),
    .write_enable (memory_write_enable),
    .address      (memory_address),
    .write_data   (memory_write_data_0),
    .read_data    (memory_read_data_0)
  );

  vector_memory u_vector_memory_1 (
    .clk          (memory_clock),
    .chip_enable  (memory_chip_enable),
    .write_enable (memory_write_enable),
    .address      (memory_address),
    .write_data   (memory_write_data_1),
    .read_data    (memory_read_data_1)
  );

  // cadence detector
  logic         history_write_enable;
  logic [5:0]   history_address;
  logic [255:0] history_write_data;
  logic [255:0] history_read_data;

  cadence_detector u_cadence_detector (
    .clk                  (control_clock),
    .scan_enable          (scan_enable),
    .reset                (core_reset),
    .pass_start           (pass_start),
    .pass_stream          (query_stream),
    .pass_statistics      (pass_statistics),
    .repeat_max           (shadow_repeat_max),
    .motion_min           (shadow_motion_min),
    .frame_max            (shadow_frame_max),
    .pass_end             (pass_end),
    .busy                 (cadence_busy),
    .line_valid           (line_valid),
    .line_index           (line_index),
    .line_current         (current_line),
    .line_distance1       (line_distance1),
    .line_distance2       (line_distance2),
    .line_region          (region),
    .query_stream         (query_stream),
    .query_region         (query_region),
    .query_lock           (query_lock),
    .query_phase          (query_phase),
    .fields_seen0         (fields_seen0),
    .fields_seen1         (fields_seen1),
    .history_chip_enable  (history_chip_enable),
    .history_write_enable (history_write_enable),
    .history_address      (history_address),
    .history_write_data   (history_write_data),
    .history_read_data    (history_read_data)
  );

  cadence_history u_cadence_history (
    .clk          (history_clock),
    .chip_enable  (history_chip_enable),
    .write_enable (history_write_enable),
    .address      (history_address),
    .write_data   (history_write_data),
    .read_data    (history_read_data)
  );

  // vector stream
  vector_output #(
    .DEPTH (OUTPUT_DEPTH)
  ) u_vector_output (
    .clk           (core_clk),
    .reset         (core_reset),
    .push          (push),
    .push_data     (push_data),
    .push_last     (push_last),
    .fill          (output_fill),
    .vector_tdata  (vector_tdata),
    .vector_tvalid (vector_tvalid),
    .vector_tready (vector_tready),
    .vector_tlast  (vector_tlast)
  );

endmodule
