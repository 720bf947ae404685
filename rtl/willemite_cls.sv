// IPv6 extension-header classifier. Header beats are buffered per packet
// context, walked one header step a cycle across contexts, and the finished
// key is matched against 256 rules per dimension; results leave tagged and
// possibly out of order. Tables are written over AXI4-Lite on axil_clk.
`ifndef CLS_DIMENSIONS
`define CLS_DIMENSIONS 5
`endif
`ifndef CLS_PIN_RESET_GATES
`define CLS_PIN_RESET_GATES 0
`endif

module willemite_cls #(
  parameter int DIMENSIONS = `CLS_DIMENSIONS
) (
  input  logic         core_clk,
  input  logic         axil_clk,
  input  logic         core_rst_n,
  input  logic         axil_rst_n,

  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [15:0]  s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [63:0]  result_data,
  output logic         result_valid,
  input  logic         result_ready,

  input  logic [15:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [15:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  localparam int PAIRS = (DIMENSIONS + 1) / 2;

  // Resets
  logic core_reset_n;
  logic axil_reset_n;

  cls_reset_sync u_core_reset (
    .clk        (core_clk),
    .reset_in_n (core_rst_n),
    .test_mode  (test_mode),
    .reset_out_n(core_reset_n)
  );

  cls_reset_sync u_axil_reset (
    .clk        (axil_clk),
    .reset_in_n (axil_rst_n),
    .test_mode  (test_mode),
    .reset_out_n(axil_reset_n)
  );

  // Each ready and valid port drops at once when a reset asserts. The gates
  // take copies of the synchronizers placed beside their pins, so that the
  // assertion reaches the pin within the port budgets.
  logic stream_port_reset_n;
  logic result_port_reset_n;
  logic axil_port_core_reset_n;

  cls_reset_sync u_stream_port_reset (
    .clk        (core_clk),
    .reset_in_n (core_rst_n),
    .test_mode  (test_mode),
    .reset_out_n(stream_port_reset_n)
  );

  cls_reset_sync u_result_port_reset (
    .clk        (core_clk),
    .reset_in_n (core_rst_n),
    .test_mode  (test_mode),
    .reset_out_n(result_port_reset_n)
  );

  cls_reset_sync u_axil_port_core_reset (
    .clk        (axil_clk),
    .reset_in_n (core_rst_n),
    .test_mode  (test_mode),
    .reset_out_n(axil_port_core_reset_n)
  );

  // At 1.2 GHz the synchronizer's clear is too slow for the stream and
  // result port budgets, so those gates also take the reset pin's level. An
  // assertion then closes the port through one gate, and the release stays
  // with the synchronizer.
  logic stream_gate_n;
  logic result_gate_n;

  if (`CLS_PIN_RESET_GATES) begin : g_pin_reset_gates
    assign stream_gate_n = stream_port_reset_n & core_rst_n;
    assign result_gate_n = result_port_reset_n & core_rst_n;
  end else begin : g_sync_reset_gates
    assign stream_gate_n = stream_port_reset_n;
    assign result_gate_n = result_port_reset_n;
  end

  // The chains are stitched into the layout after placement
  assign scan_out = '0;

  // Table bus
  logic        table_valid;
  logic        table_write;
  logic [15:0] table_address;
  logic [31:0] table_write_data;
  logic [3:0]  table_write_strobe;
  logic        table_done;
  logic [31:0] table_read_data;
  logic        table_error;

  logic        walker_table_done;
  logic [31:0] walker_table_read_data;
  logic        walker_table_error;
  logic        extractor_table_done;
  logic [31:0] extractor_table_read_data;
  logic        matcher_table_done;
  logic [31:0] matcher_table_read_data;
  logic        matcher_table_error;

  assign table_done = walker_table_done | extractor_table_done | matcher_table_done;
  assign table_read_data = walker_table_read_data | extractor_table_read_data | matcher_table_read_data;
  assign table_error = walker_table_error | matcher_table_error;

  // Global registers
  logic [3:0]  step_limit;
  logic [31:0] default_action;
  logic        packet_accepted;
  logic        result_taken;

  cls_axil_slave #(
    .DIMENSIONS(DIMENSIONS)
  ) u_axil_slave (
    .axil_clk          (axil_clk),
    .axil_rst_n        (axil_reset_n),
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .core_port_reset_n (axil_port_core_reset_n),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .table_valid       (table_valid),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_write_data  (table_write_data),
    .table_write_strobe(table_write_strobe),
    .table_done        (table_done),
    .table_read_data   (table_read_data),
    .table_error       (table_error),
    .step_limit        (step_limit),
    .default_action    (default_action),
    .packet_accepted   (packet_accepted),
    .result_taken      (result_taken)
  );

  // Stream input and header buffer
  logic         release_valid;
  logic [3:0]   release_context;
  logic [1:0]   write_banks;
  logic [5:0]   write_row;
  logic         beat_valid;
  logic         beat_first;
  logic         beat_kept;
  logic         beat_last;
  logic [3:0]   beat_context;
  logic [9:0]   beat_length;
  logic [511:0] beat_data;
  logic [15:0]  beat_tag;

  cls_stream_in u_stream_in (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .port_reset_n   (stream_gate_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .release_valid  (release_valid),
    .release_context(release_context),
    .write_banks    (write_banks),
    .write_row      (write_row),
    .beat_valid     (beat_valid),
    .beat_first     (beat_first),
    .beat_kept      (beat_kept),
    .beat_last      (beat_last),
    .beat_context   (beat_context),
    .beat_length    (beat_length),
    .beat_data      (beat_data),
    .beat_tag       (beat_tag),
    .packet_accepted(packet_accepted)
  );

  logic        buffer_read_valid;
  logic [3:0]  buffer_read_context;
  logic [5:0]  buffer_read_offset;
  logic [63:0] window;

  cls_header_buffer u_header_buffer (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .write_banks (write_banks),
    .write_row   (write_row),
    .write_data  (beat_data),
    .read_valid  (buffer_read_valid),
    .read_context(buffer_read_context),
    .read_offset (buffer_read_offset),
    .window      (window)
  );

  // Walker and extractor
  logic [11:0]               extract_row;
  logic [3:0]                extract_context;
  logic                      extract_take;
  logic                      extract_update;
  logic                      key_valid;
  logic [2:0]                key_reason;
  logic [16*DIMENSIONS-1:0]  key_fields;
  logic [15:0]               key_tag;
  logic                      issue_free;

  cls_walker u_walker (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .test_enable        (scan_en),
    .step_limit         (step_limit),
    .beat_valid         (beat_valid),
    .beat_first         (beat_first),
    .beat_kept          (beat_kept),
    .beat_last          (beat_last),
    .beat_context       (beat_context),
    .beat_length        (beat_length),
    .beat_next_header   (beat_data[55:48]),
    .buffer_write_banks (write_banks),
    .buffer_read_valid  (buffer_read_valid),
    .buffer_read_context(buffer_read_context),
    .buffer_read_offset (buffer_read_offset),
    .window_head        (window[31:0]),
    .extract_row        (extract_row),
    .extract_context    (extract_context),
    .extract_take       (extract_take),
    .extract_update     (extract_update),
    .key_valid          (key_valid),
    .key_reason         (key_reason),
    .issue_free         (issue_free),
    .release_valid      (release_valid),
    .release_context    (release_context),
    .table_valid        (table_valid),
    .table_write        (table_write),
    .table_address      (table_address),
    .table_write_data   (table_write_data),
    .table_write_strobe (table_write_strobe),
    .table_done         (walker_table_done),
    .table_read_data    (walker_table_read_data),
    .table_error        (walker_table_error)
  );

  cls_extractor #(
    .DIMENSIONS(DIMENSIONS)
  ) u_extractor (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .test_enable       (scan_en),
    .beat_valid        (beat_valid),
    .beat_first        (beat_first),
    .beat_context      (beat_context),
    .beat_base_header  (beat_data[319:0]),
    .beat_tag          (beat_tag),
    .window            (window),
    .extract_row       (extract_row),
    .extract_context   (extract_context),
    .extract_take      (extract_take),
    .extract_update    (extract_update),
    .key_fields        (key_fields),
    .key_tag           (key_tag),
    .table_valid       (table_valid),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_write_data  (table_write_data),
    .table_write_strobe(table_write_strobe),
    .table_done        (extractor_table_done),
    .table_read_data   (extractor_table_read_data)
  );

  // Matcher
  logic [16*DIMENSIONS-1:0]  issue_fields;
  logic                      key_issue;
  logic                      slot_issue;
  logic                      staging_write;
  logic                      request_write;
  logic [15:2]               request_address;
  logic [31:0]               request_data;
  logic [3:0]                request_strobe;
  logic [16*DIMENSIONS-1:0]  boundary_read_data;
  logic [256*DIMENSIONS-1:0] interval_vectors;
  logic [256*DIMENSIONS-1:0] rule_vectors;
  logic [256*PAIRS-1:0]      pair_vectors;
  logic                      result_push;
  logic [63:0]               result_word;
  logic                      credit_return;

  cls_rule_select #(
    .DIMENSIONS(DIMENSIONS)
  ) u_rule_select (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .test_enable       (scan_en),
    .key_valid         (key_valid),
    .key_fields        (key_fields),
    .key_tag           (key_tag),
    .key_reason        (key_reason),
    .issue_free        (issue_free),
    .issue_fields      (issue_fields),
    .key_issue         (key_issue),
    .slot_issue        (slot_issue),
    .staging_write     (staging_write),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .request_strobe    (request_strobe),
    .boundary_read_data(boundary_read_data),
    .pair_vectors      (pair_vectors),
    .table_valid       (table_valid),
    .table_write       (table_write),
    .table_address     (table_address[15:2]),
    .table_write_data  (table_write_data),
    .table_write_strobe(table_write_strobe),
    .table_done        (matcher_table_done),
    .table_read_data   (matcher_table_read_data),
    .table_error       (matcher_table_error),
    .default_action    (default_action),
    .result_push       (result_push),
    .result_word       (result_word),
    .credit_return     (credit_return)
  );

  for (genvar dimension = 0; dimension < DIMENSIONS; dimension++) begin : g_dimension
    logic [255:0] neighbour_vector;

    if (dimension + 1 < DIMENSIONS) begin : g_neighbour
      assign neighbour_vector = interval_vectors[256*(dimension+1) +: 256];
    end else begin : g_alone
      assign neighbour_vector = '1;
    end

    cls_dimension #(
      .DIMENSIONS(DIMENSIONS),
      .INDEX     (dimension)
    ) u_dimension (
      .clk               (core_clk),
      .rst_n             (core_reset_n),
      .test_enable       (scan_en),
      .key_field         (issue_fields[16*dimension +: 16]),
      .key_issue         (key_issue),
      .slot_issue        (slot_issue),
      .staging_write     (staging_write),
      .request_write     (request_write),
      .request_address   (request_address),
      .request_data      (request_data),
      .request_strobe    (request_strobe),
      .boundary_read_data(boundary_read_data[16*dimension +: 16]),
      .neighbour_vector  (neighbour_vector),
      .interval_vector   (interval_vectors[256*dimension +: 256]),
      .rule_vector       (rule_vectors[256*dimension +: 256])
    );

    if (dimension % 2 == 0) begin : g_pair
      assign pair_vectors[256*(dimension/2) +: 256] = rule_vectors[256*dimension +: 256];
    end
  end

  cls_result_out u_result_out (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .port_reset_n (result_gate_n),
    .result_push  (result_push),
    .result_word  (result_word),
    .credit_return(credit_return),
    .result_data  (result_data),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_taken (result_taken)
  );

endmodule
