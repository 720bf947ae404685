// AXI4-Lite slave and register map. The axil_clk side accepts one transaction at a time and
// holds it as a request until its response is sent. The core side takes the request in the core
// cycle that ends on an axil_clk edge, answers the global registers and unmapped addresses itself,
// and sends table addresses over the table bus. We hold each answer across the next axil_clk edge,
// where the axil_clk side turns it into a write or read response.
module cls_axil_slave #(
  parameter int DIMENSIONS = 6
) (
  input  logic        axil_clk,
  input  logic        axil_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_port_reset_n,

  // AXI4-Lite, address bits 1:0 ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [15:0] s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // table bus
  output logic        table_valid,
  output logic        table_write,
  output logic [15:0] table_address,
  output logic [31:0] table_write_data,
  output logic [3:0]  table_write_strobe,
  input  logic        table_done,
  input  logic [31:0] table_read_data,
  input  logic        table_error,

  // global registers
  output logic [3:0]  step_limit,
  output logic [31:0] default_action,
  input  logic        packet_accepted,
  input  logic        result_taken
);

  localparam logic [31:0] ID_VALUE = 32'h5743_0100 + 32'(DIMENSIONS);
  localparam logic [3:0]  DIMENSION_LIMIT = 4'(DIMENSIONS);
  localparam logic [3:0]  STEP_LIMIT_RESET = 4'hC;

  // axil_clk side

  logic        phase;
  logic        gate_open;
  logic        ready_gate;
  logic        offer_write;
  logic        offer_read;
  logic        idle;
  logic        write_accept;
  logic        read_accept;
  logic        request_valid;
  logic        request_write;
  logic [13:0] request_word;
  logic [31:0] request_write_data;
  logic [3:0]  request_write_strobe;
  logic        core_cleared;
  logic        core_answer;
  logic        respond;
  logic        respond_error;
  logic        bvalid_q;
  logic        bresp_error;
  logic        rvalid_q;
  logic        rresp_error;
  logic [31:0] rdata_q;

  // core answer, read by the axil_clk side
  logic        response_valid;
  logic        response_error;
  logic [31:0] response_data;

  // phase marker
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // ready gate
  // The resets fall asynchronously and cut the ready outputs at once. The gate opens again only
  // from this register, so a ready never rises in the middle of an axil_clk cycle. The core reset
  // comes through a synchronizer of its own on axil_clk, because the core's copy is launched on
  // core_clk and leaves too little of the 800 ps port budget.
  always_ff @(posedge axil_clk) begin
    gate_open <= axil_rst_n & core_port_reset_n;
  end

  assign ready_gate = gate_open & axil_rst_n & core_port_reset_n;

  // handshake offers
  // AW and W are offered together for one cycle once both are valid, and win over AR. An offer
  // that a reset cut short is made again.
  assign idle = !offer_write & !offer_read & !request_valid & !bvalid_q & !rvalid_q;

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      offer_write <= 1'b0;
      offer_read <= 1'b0;
    end else begin
      offer_write <= idle & s_axil_awvalid & s_axil_wvalid;
      offer_read <= idle & s_axil_arvalid & !(s_axil_awvalid & s_axil_wvalid);
    end
  end

  assign s_axil_awready = offer_write & ready_gate;
  assign s_axil_wready = offer_write & ready_gate;
  assign s_axil_arready = offer_read & ready_gate;

  assign write_accept = s_axil_awready & s_axil_awvalid & s_axil_wvalid;
  assign read_accept = s_axil_arready & s_axil_arvalid;

  // answer selection
  // While the core domain is in reset it can answer nothing, so we answer SLVERR here.
  assign core_cleared = request_valid & !core_rst_n;
  assign core_answer = request_valid & response_valid;
  assign respond = core_cleared | core_answer;
  assign respond_error = core_cleared | response_error;

  // request
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_word <= 14'b0;
      request_write_data <= 32'b0;
      request_write_strobe <= 4'b0;
    end else if (write_accept) begin
      request_valid <= 1'b1;
      request_write <= 1'b1;
      request_word <= s_axil_awaddr[15:2];
      request_write_data <= s_axil_wdata;
      request_write_strobe <= s_axil_wstrb;
    end else if (read_accept) begin
      request_valid <= 1'b1;
      request_write <= 1'b0;
      request_word <= s_axil_araddr[15:2];
    end else if (respond) begin
      request_valid <= 1'b0;
    end
  end

  // write response
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      bvalid_q <= 1'b0;
      bresp_error <= 1'b0;
    end else if (respond & request_write) begin
      bvalid_q <= 1'b1;
      bresp_error <= respond_error;
    end else if (s_axil_bready) begin
      bvalid_q <= 1'b0;
    end
  end

  // read response
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      rvalid_q <= 1'b0;
      rresp_error <= 1'b0;
      rdata_q <= 32'b0;
    end else if (respond & !request_write) begin
      rvalid_q <= 1'b1;
      rresp_error <= respond_error;
      rdata_q <= core_cleared ? 32'b0 : response_data;
    end else if (s_axil_rready) begin
      rvalid_q <= 1'b0;
    end
  end

  assign s_axil_bvalid = bvalid_q & axil_rst_n;
  assign s_axil_bresp = {bresp_error, 1'b0};
  assign s_axil_rvalid = rvalid_q & axil_rst_n;
  assign s_axil_rresp = {rresp_error, 1'b0};
  assign s_axil_rdata = rdata_q;

  // core_clk side

  logic        phase_q;
  logic        phase_q2;
  logic        boundary;
  logic        id_select;
  logic        control_select;
  logic        default_select;
  logic        packet_count_select;
  logic        result_count_select;
  logic        global_hit;
  logic        class_hit;
  logic        graph_hit;
  logic        action_hit;
  logic        boundary_hit;
  logic        interval_hit;
  logic        table_hit;
  logic        take;
  logic        take_table;
  logic        take_global;
  logic        global_write;
  logic        answer_kept;
  logic        access_busy;
  logic        access_discard;
  logic [31:0] global_read_data;
  logic [31:0] packet_count;
  logic [31:0] result_count;

  // phase samples
  // These two flops have no reset. A core reset that cleared them could make a false boundary
  // when it ends, while a free-running pair is correct two cycles after axil_clk starts.
  always_ff @(posedge core_clk) begin
    phase_q <= phase;
    phase_q2 <= phase_q;
  end

  assign boundary = phase_q ^ phase_q2;

  // address decode
  assign id_select = request_word == 14'h0000;
  assign control_select = request_word == 14'h0001;
  assign default_select = request_word == 14'h0002;
  assign packet_count_select = request_word == 14'h0004;
  assign result_count_select = request_word == 14'h0005;
  assign global_hit = id_select | control_select | default_select | packet_count_select | result_count_select;

  assign class_hit = request_word[13:5] == 9'h010;
  assign graph_hit = request_word[13:9] == 5'h02;
  assign action_hit = request_word[13:8] == 6'h06;
  assign boundary_hit = request_word[13:9] == 5'h04 && {1'b0, request_word[8:6]} < DIMENSION_LIMIT;
  assign interval_hit = request_word[13:12] == 2'b01 && {1'b0, request_word[11:9]} < DIMENSION_LIMIT;
  assign table_hit = class_hit | graph_hit | action_hit | boundary_hit | interval_hit;

  // global read data
  always_comb begin
    global_read_data = 32'b0;
    if (id_select) begin
      global_read_data = ID_VALUE;
    end
    if (control_select) begin
      global_read_data = {28'b0, step_limit};
    end
    if (default_select) begin
      global_read_data = default_action;
    end
    if (packet_count_select) begin
      global_read_data = packet_count;
    end
    if (result_count_select) begin
      global_read_data = result_count;
    end
  end

  // request take
  assign take = boundary & request_valid & axil_rst_n & !access_busy & !response_valid;
  assign take_table = take & table_hit;
  assign take_global = take & !table_hit;
  assign global_write = take_global & request_write;
  assign answer_kept = table_done & access_busy & !access_discard & axil_rst_n;

  // table access
  // An axil_clk reset during an access marks it for discarding. The owner still answers, and
  // that answer only frees the bus for the next request.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      table_valid <= 1'b0;
      access_busy <= 1'b0;
      access_discard <= 1'b0;
    end else begin
      table_valid <= take_table;
      if (take_table) begin
        access_busy <= 1'b1;
      end else if (table_done) begin
        access_busy <= 1'b0;
      end
      if (take_table | table_done) begin
        access_discard <= 1'b0;
      end else if (access_busy & !axil_rst_n) begin
        access_discard <= 1'b1;
      end
    end
  end

  // The request registers stay put until the answer, so they drive the bus directly.
  assign table_write = request_write;
  assign table_address = {request_word, 2'b00};
  assign table_write_data = request_write_data;
  assign table_write_strobe = request_write_strobe;

  // answer
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      response_valid <= 1'b0;
      response_error <= 1'b0;
      response_data <= 32'b0;
    end else if (!axil_rst_n) begin
      response_valid <= 1'b0;
    end else if (take_global) begin
      response_valid <= 1'b1;
      response_error <= !global_hit;
      response_data <= global_read_data;
    end else if (answer_kept) begin
      response_valid <= 1'b1;
      response_error <= table_error;
      response_data <= table_read_data;
    end else if (boundary) begin
      response_valid <= 1'b0;
    end
  end

  // CONTROL and DEFAULT_ACTION
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      step_limit <= STEP_LIMIT_RESET;
      default_action <= 32'b0;
    end else begin
      if (global_write & control_select & request_write_strobe[0]) begin
        step_limit <= request_write_data[3:0];
      end
      for (int b = 0; b < 4; b++) begin
        if (global_write & default_select & request_write_strobe[b]) begin
          default_action[8*b +: 8] <= request_write_data[8*b +: 8];
        end
      end
    end
  end

  // counters
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      packet_count <= 32'b0;
      result_count <= 32'b0;
    end else begin
      if (packet_accepted) begin
        packet_count <= packet_count + 32'd1;
      end
      if (result_taken) begin
        result_count <= result_count + 32'd1;
      end
    end
  end

  // assertions

  // Once taken, the request keeps the core busy or holding its answer until the request is
  // retired, so it can't be taken again. An access left over from an axil_clk reset is exempt.
  request_taken_once: assert property (@(posedge core_clk) disable iff (!core_rst_n || !axil_rst_n)
    !($past(take | access_busy & !access_discard | response_valid) & request_valid)
    | access_busy
    | response_valid);

  owner_answers_access: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !table_done | access_busy);

  one_transaction: assert property (@(posedge axil_clk) disable iff (!axil_rst_n)
    !(write_accept | read_accept) | !(request_valid | bvalid_q | rvalid_q));

  write_answered: assert property (@(posedge axil_clk) disable iff (!axil_rst_n)
    !($past(request_valid & request_write) & !request_valid) | bvalid_q);

  read_answered: assert property (@(posedge axil_clk) disable iff (!axil_rst_n)
    !($past(request_valid & !request_write) & !request_valid) | rvalid_q);

  write_response_held: assert property (@(posedge axil_clk) disable iff (!axil_rst_n)
    !$past(s_axil_bvalid & !s_axil_bready) | s_axil_bvalid);

  read_response_held: assert property (@(posedge axil_clk) disable iff (!axil_rst_n)
    !$past(s_axil_rvalid & !s_axil_rready) | s_axil_rvalid);

endmodule
