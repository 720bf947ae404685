// Self-checking top-level testbench of willemite_cls
`timescale 1ns / 1ps

module willemite_cls_tb;
  import cls_model_pkg::*;
  import cls_traffic_pkg::*;

  // inputs are driven this long after a rising edge, and resets a little earlier
  localparam real DRIVE_DELAY = 0.2;
  localparam real RESET_DELAY = 0.15;
  localparam int AXI_TIMEOUT = 400;
  localparam int RESPONSE_ABORTED = -2;
  localparam int MAX_MESSAGES = 30;

  // clocks and resets
  logic         core_clk = 1'b0;
  logic         axil_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         axil_rst_n = 1'b0;

  // header stream
  logic [511:0] s_axis_tdata = '0;
  logic [63:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic [15:0]  s_axis_tuser = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;

  // result port
  logic [63:0]  result_data;
  logic         result_valid;
  logic         result_ready = 1'b0;

  // AXI4-Lite
  logic [15:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [15:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;

  // test
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  willemite_cls dut (
    .core_clk      (core_clk),
    .axil_clk      (axil_clk),
    .core_rst_n    (core_rst_n),
    .axil_rst_n    (axil_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .result_data   (result_data),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .s_axil_awaddr (s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata  (s_axil_wdata),
    .s_axil_wstrb  (s_axil_wstrb),
    .s_axil_wvalid (s_axil_wvalid),
    .s_axil_wready (s_axil_wready),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (s_axil_bready),
    .s_axil_araddr (s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (s_axil_rready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings
  real         period_ns = 0.909;
  string       test_name = "workload";
  int unsigned seed = 1;
  longint      watchdog_cycles = 150000;

  // bench state
  longint      cycle = 0;
  int          errors = 0;
  bit          checks_on = 1'b0;
  bit          finished = 1'b0;
  int          dimensions = 6;
  cls_random   random;
  cls_builder  builder;

  // tables: the model's view, and one copy per write so that packets in flight may see either side
  cls_tables   shadow;
  cls_tables   versions [int];
  int          version_issued = 0;
  int          version_done = 0;
  int          version_oldest = 0;
  int          core_resets = 0;

  // stream source
  cls_packet   transmit_queue [$];
  cls_packet   current_packet = null;
  cls_flight   current_flight = null;
  int          current_beat = 0;
  int          gap_count = 0;
  bit          stream_fired = 1'b0;
  bit          stream_enable = 1'b1;
  int          stream_gap_percent = 0;
  bit          background = 1'b0;
  int          background_headers = 3;
  bit [15:0]   next_tag = '0;
  longint      last_first_beat = -100;
  longint      first_beat_cycles [$];

  // result sink
  cls_flight   outstanding [int];
  cls_flight   completed [$];
  bit          keep_completed = 1'b0;
  int          ready_percent = 100;
  bit          ready_bursts = 1'b0;
  bit          burst_low = 1'b0;
  int          burst_count = 0;
  bit          result_held = 1'b0;
  bit [63:0]   held_data = '0;

  // counts since the last core reset, as the block's counters see them
  bit [31:0]   packets_since_reset = '0;
  bit [31:0]   results_since_reset = '0;
  longint      packets_total = 0;
  longint      results_total = 0;
  int          reason_counts [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  int          hit_count = 0;

  // reporting
  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_MESSAGES)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  task automatic finish_test();
    if (finished)
      return;
    finished = 1'b1;
    $display("test %s seed %0d: %0d packets, %0d results, %0d cycles, %0d errors", test_name, seed,
             packets_total, results_total, cycle, errors);
    $display("end reasons: %0d complete, %0d non-first fragment, %0d truncated, %0d past 512 bytes,",
             reason_counts[0], reason_counts[1], reason_counts[2], reason_counts[3]);
    $display("  %0d step limit, %0d unknown header; %0d hits", reason_counts[4], reason_counts[5], hit_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // clocks: axil_clk rises on every second core_clk rising edge
  initial begin : clocks
    string text;
    int period_ps;
    real high_ns;
    real low_ns;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      axil_clk = ~axil_clk;
      core_clk = 1'b1;
      cycle++;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  initial begin : watchdog
    forever begin
      @(posedge core_clk);
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: test still running after %0d cycles", watchdog_cycles));
        finish_test();
      end
      if (errors > 200)
        finish_test();
    end
  end

  // table versions
  function automatic void prune_versions();
    int oldest;
    oldest = version_done;
    foreach (outstanding[tag])
      if (outstanding[tag].version_low < oldest)
        oldest = outstanding[tag].version_low;
    while (version_oldest < oldest) begin
      versions.delete(version_oldest);
      version_oldest++;
    end
  endfunction

  function automatic void new_version();
    version_issued++;
    versions[version_issued] = shadow.copy();
    prune_versions();
  endfunction

  // results
  function automatic void take_result(bit [63:0] word, longint at_cycle);
    int tag;
    cls_flight flight;
    cls_outcome outcome;
    bit matched;
    tag = int'(word[15:0]);
    if (!outstanding.exists(tag)) begin
      fail($sformatf("result %016h carries tag %0d, which no packet in flight has", word, tag));
      return;
    end
    flight = outstanding[tag];
    outstanding.delete(tag);
    results_since_reset++;
    results_total++;
    flight.result_cycle = at_cycle;
    reason_counts[word[27:25]]++;
    if (word[24])
      hit_count++;
    matched = 1'b0;
    for (int version = flight.version_low; version <= version_issued; version++) begin
      outcome = classify(versions[version], flight.packet);
      if (outcome.word == word) begin
        matched = 1'b1;
        break;
      end
    end
    flight.outcome = outcome;
    if (!matched) begin
      outcome = classify(versions[version_issued], flight.packet);
      fail($sformatf("tag %0d (%s, %0d bytes, %0d beats): result %016h, model %016h (%s)", tag, flight.packet.label,
                     flight.packet.received_length(), flight.packet.beats(), word, outcome.word,
                     outcome.describe(dimensions)));
    end
    if (keep_completed)
      completed.push_back(flight);
    prune_versions();
  endfunction

  // stream source: a beat is counted at the edge after the falling edge that saw the handshake
  function automatic void accept_beat();
    if (current_beat == 0) begin
      current_flight = new(current_packet, version_done, cycle + 1);
      if (cycle + 1 - last_first_beat < 2)
        fail("two packets accepted in consecutive cycles");
      last_first_beat = cycle + 1;
      if (outstanding.exists(int'(current_packet.tag)))
        fail($sformatf("tag %0d reused while in flight", current_packet.tag));
      outstanding[int'(current_packet.tag)] = current_flight;
      first_beat_cycles.push_back(cycle + 1);
      packets_since_reset++;
      packets_total++;
    end
    if (current_beat == current_packet.beats() - 1) begin
      current_flight.last_cycle = cycle + 1;
      current_packet = null;
    end
    current_beat++;
  endfunction

  function automatic bit [15:0] new_tag();
    do
      next_tag++;
    while (outstanding.exists(int'(next_tag)));
    return next_tag;
  endfunction

  function automatic cls_packet background_packet();
    return random_packet(random.range(0, background_headers), 0);
  endfunction

  function automatic void drive_stream();
    if (core_rst_n !== 1'b1) begin
      current_packet = null;
      s_axis_tvalid = 1'b0;
      return;
    end
    if (s_axis_tvalid && !stream_fired)
      return;
    s_axis_tvalid = 1'b0;
    if (stream_fired && stream_gap_percent > 0 && random.chance(stream_gap_percent))
      gap_count = random.range(1, 3);
    if (gap_count > 0) begin
      gap_count--;
      return;
    end
    if (current_packet == null) begin
      if (!stream_enable)
        return;
      if (transmit_queue.size() == 0 && background)
        transmit_queue.push_back(background_packet());
      if (transmit_queue.size() == 0)
        return;
      current_packet = transmit_queue.pop_front();
      current_packet.tag = new_tag();
      current_beat = 0;
    end
    s_axis_tdata = current_packet.data[current_beat];
    s_axis_tkeep = current_packet.keep[current_beat];
    s_axis_tlast = current_beat == current_packet.beats() - 1;
    s_axis_tuser = (current_beat == 0) ? current_packet.tag : 16'(random.next());
    s_axis_tvalid = 1'b1;
  endfunction

  initial begin : stream_source
    forever begin
      @(negedge core_clk);
      stream_fired = 1'b0;
      if (core_rst_n === 1'b1 && s_axis_tvalid && s_axis_tready === 1'b1 && current_packet != null) begin
        stream_fired = 1'b1;
        accept_beat();
      end
      @(posedge core_clk);
      #(DRIVE_DELAY);
      drive_stream();
    end
  end

  // result sink with random ready
  initial begin : result_sink
    forever begin
      @(negedge core_clk);
      if (checks_on && core_rst_n === 1'b1) begin
        if (result_held && result_valid !== 1'b1)
          fail("result_valid fell before the result was taken");
        else if (result_held && result_data !== held_data)
          fail($sformatf("result_data changed from %016h to %016h while result_ready was low", held_data,
                         result_data));
        result_held = 1'b0;
        if (result_valid === 1'b1) begin
          if ($isunknown(result_data)) begin
            fail("result_data unknown while result_valid is high");
          end else if (result_ready) begin
            take_result(result_data, cycle + 1);
          end else begin
            result_held = 1'b1;
            held_data = result_data;
          end
        end else if (result_valid !== 1'b0) begin
          fail("result_valid unknown");
        end
      end else begin
        result_held = 1'b0;
      end
      @(posedge core_clk);
      #(DRIVE_DELAY);
      if (ready_bursts) begin
        // long stretches of low ready, so that the result buffer fills and the stream must stop
        if (burst_count == 0) begin
          burst_low = !burst_low;
          burst_count = burst_low ? random.range(20, 150) : random.range(3, 40);
        end
        burst_count--;
        result_ready = !burst_low;
      end else begin
        result_ready = (ready_percent >= 100) || random.chance(ready_percent);
      end
    end
  end

  // core_clk edges since core_rst_n fell
  int core_reset_edges = 0;
  initial begin : reset_edge_count
    forever begin
      @(posedge core_clk);
      core_reset_edges = (core_rst_n === 1'b1) ? 0 : core_reset_edges + 1;
    end
  end

  // no handshake while the logic behind a port is in reset
  initial begin : reset_monitor
    forever begin
      @(negedge core_clk);
      if (checks_on && core_rst_n !== 1'b1) begin
        if (s_axis_tready !== 1'b0)
          fail("s_axis_tready not low during core reset");
        if (core_reset_edges > 0 && result_data !== 64'h0)
          fail($sformatf("result_data %016h, not 0, %0d core_clk edges into core reset", result_data,
                         core_reset_edges));
        if (result_valid !== 1'b0)
          fail("result_valid not low during core reset");
        if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)
          fail("AXI4-Lite ready not low during core reset");
      end
      if (checks_on && axil_rst_n !== 1'b1) begin
        if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0 ||
            s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)
          fail("AXI4-Lite outputs not low during AXI4-Lite reset");
      end
    end
  end

  // AXI4-Lite master: drives just after a rising axil_clk edge and samples at the falling
  // core_clk edge before the next one
  task automatic axil_drive_edge();
    forever begin
      @(posedge core_clk);
      #(DRIVE_DELAY);
      if (axil_clk === 1'b1)
        break;
    end
  endtask

  task automatic axil_sample_edge();
    forever begin
      @(negedge core_clk);
      if (axil_clk === 1'b0)
        break;
    end
  endtask

  // Phase 0 starts on the next axil_clk edge, phase 1 one core cycle later, and phase 2 at once
  // (the caller stands just after an axil_clk edge).
  task automatic axil_start(inout int phase);
    if (phase < 0)
      phase = random.range(0, 1);
    if (phase != 2)
      axil_drive_edge();
    if (phase == 1) begin
      @(posedge core_clk);
      #(DRIVE_DELAY);
    end
  endtask

  task automatic axil_write_raw(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobe,
                                input int phase, output int response);
    bit address_done;
    bit data_done;
    bit address_fire;
    bit data_fire;
    bit response_fire;
    bit [1:0] response_value;
    int address_wait;
    int data_wait;
    int cycles;

    response = RESPONSE_ABORTED;
    address_wait = random.chance(20) ? random.range(1, 2) : 0;
    data_wait = random.chance(20) ? random.range(1, 2) : 0;
    address_done = 1'b0;
    data_done = 1'b0;
    cycles = 0;
    axil_start(phase);
    if (axil_rst_n !== 1'b1)
      return;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = address_wait == 0;
    s_axil_wvalid = data_wait == 0;
    s_axil_bready = random.chance(70);
    forever begin
      axil_sample_edge();
      address_fire = s_axil_awvalid && s_axil_awready === 1'b1;
      data_fire = s_axil_wvalid && s_axil_wready === 1'b1;
      response_fire = s_axil_bready && s_axil_bvalid === 1'b1;
      response_value = s_axil_bresp;
      if (response_fire && !(address_done && data_done))
        fail($sformatf("write response to %04h before the write was accepted", address));
      if (checks_on && axil_rst_n === 1'b1 && s_axil_bvalid !== 1'b0 && s_axil_bvalid !== 1'b1)
        fail("s_axil_bvalid unknown");
      axil_drive_edge();
      if (address_fire) begin
        address_done = 1'b1;
        s_axil_awvalid = 1'b0;
      end
      if (data_fire) begin
        data_done = 1'b1;
        s_axil_wvalid = 1'b0;
      end
      if (response_fire) begin
        s_axil_bready = 1'b0;
        response = $isunknown(response_value) ? 3 : int'(response_value);
        return;
      end
      if (axil_rst_n !== 1'b1) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
        return;
      end
      if (!address_done && !s_axil_awvalid) begin
        address_wait--;
        s_axil_awvalid = address_wait <= 0;
      end
      if (!data_done && !s_axil_wvalid) begin
        data_wait--;
        s_axil_wvalid = data_wait <= 0;
      end
      s_axil_bready = random.chance(70);
      cycles++;
      if (cycles > AXI_TIMEOUT) begin
        fail($sformatf("write to %04h not answered", address));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
        return;
      end
    end
  endtask

  task automatic axil_read_raw(input bit [15:0] address, input int phase, output bit [31:0] data,
                               output int response);
    bit address_done;
    bit address_fire;
    bit response_fire;
    bit [1:0] response_value;
    bit [31:0] data_value;
    int cycles;

    response = RESPONSE_ABORTED;
    data = '0;
    address_done = 1'b0;
    cycles = 0;
    axil_start(phase);
    if (axil_rst_n !== 1'b1)
      return;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = random.chance(70);
    forever begin
      axil_sample_edge();
      address_fire = s_axil_arvalid && s_axil_arready === 1'b1;
      response_fire = s_axil_rready && s_axil_rvalid === 1'b1;
      response_value = s_axil_rresp;
      data_value = s_axil_rdata;
      if (response_fire && !address_done)
        fail($sformatf("read response from %04h before the address was accepted", address));
      if (checks_on && axil_rst_n === 1'b1 && s_axil_rvalid !== 1'b0 && s_axil_rvalid !== 1'b1)
        fail("s_axil_rvalid unknown");
      axil_drive_edge();
      if (address_fire) begin
        address_done = 1'b1;
        s_axil_arvalid = 1'b0;
      end
      if (response_fire) begin
        s_axil_rready = 1'b0;
        response = $isunknown(response_value) ? 3 : int'(response_value);
        if ($isunknown(data_value))
          fail($sformatf("read data from %04h unknown", address));
        data = data_value;
        return;
      end
      if (axil_rst_n !== 1'b1) begin
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
        return;
      end
      s_axil_rready = random.chance(70);
      cycles++;
      if (cycles > AXI_TIMEOUT) begin
        fail($sformatf("read from %04h not answered", address));
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
        return;
      end
    end
  endtask

  // a write and a read presented in the same cycle: the write goes first
  task automatic write_and_read(input bit [15:0] write_address, input bit [31:0] data,
                                input bit [15:0] read_address, input int phase);
    bit write_answered;
    bit read_answered;
    bit address_fire;
    bit data_fire;
    bit read_fire;
    bit write_response_fire;
    bit read_response_fire;
    int expected;
    bit [31:0] expected_data;
    bit [1:0] write_response;
    bit [1:0] read_response;
    bit [31:0] read_data;
    int cycles;

    expected = shadow.write(write_address, data, 4'hF);
    new_version();
    void'(shadow.read(read_address, expected_data));
    write_answered = 1'b0;
    read_answered = 1'b0;
    cycles = 0;
    axil_start(phase);
    s_axil_awaddr = write_address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_araddr = read_address;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_arvalid = 1'b1;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    while (!(write_answered && read_answered) && cycles < AXI_TIMEOUT) begin
      axil_sample_edge();
      address_fire = s_axil_awvalid && s_axil_awready === 1'b1;
      data_fire = s_axil_wvalid && s_axil_wready === 1'b1;
      read_fire = s_axil_arvalid && s_axil_arready === 1'b1;
      write_response_fire = s_axil_bready && s_axil_bvalid === 1'b1;
      read_response_fire = s_axil_rready && s_axil_rvalid === 1'b1;
      write_response = s_axil_bresp;
      read_response = s_axil_rresp;
      read_data = s_axil_rdata;
      axil_drive_edge();
      if (address_fire) begin
        s_axil_awvalid = 1'b0;
      end
      if (data_fire) begin
        s_axil_wvalid = 1'b0;
      end
      if (read_fire) begin
        s_axil_arvalid = 1'b0;
      end
      if (write_response_fire) begin
        write_answered = 1'b1;
        s_axil_bready = 1'b0;
        if (int'(write_response) != expected)
          fail($sformatf("write to %04h beside a read: response %0d, expected %0d", write_address,
                         write_response, expected));
      end
      if (read_response_fire) begin
        read_answered = 1'b1;
        s_axil_rready = 1'b0;
        if (read_response != RESPONSE_OKAY || read_data !== expected_data)
          fail($sformatf("read of %04h beside a write: %08h response %0d, expected %08h after the write",
                         read_address, read_data, read_response, expected_data));
      end
      cycles++;
    end
    if (!(write_answered && read_answered))
      fail($sformatf("write to %04h and read of %04h together: not both answered", write_address, read_address));
    if (version_issued > version_done)
      version_done = version_issued;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  // checked accesses; a core reset during the transfer allows SLVERR
  task automatic table_write(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobe = 4'hF,
                             input int phase = -1, output int response);
    int expected;
    int resets_before;
    int version;
    resets_before = core_resets;
    expected = shadow.write(address, data, strobe);
    new_version();
    version = version_issued;
    axil_write_raw(address, data, strobe, phase, response);
    if (response == RESPONSE_ABORTED)
      return;
    if (version > version_done)
      version_done = version;
    if (core_resets != resets_before && response == RESPONSE_SLVERR)
      return;
    if (expected == RESPONSE_EITHER ? !(response inside {RESPONSE_OKAY, RESPONSE_SLVERR}) : response != expected)
      fail($sformatf("write %08h/%h to %04h: response %0d, expected %0d", data, strobe, address, response,
                     expected));
  endtask

  task automatic write(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobe = 4'hF,
                       input int phase = -1);
    int response;
    table_write(address, data, strobe, phase, response);
  endtask

  task automatic table_read(input bit [15:0] address, input int phase, output bit [31:0] data,
                            output int response);
    bit [31:0] expected_data;
    int expected;
    int resets_before;
    resets_before = core_resets;
    axil_read_raw(address, phase, data, response);
    if (response == RESPONSE_ABORTED || shadow.is_counter(address))
      return;
    if (core_resets != resets_before && response == RESPONSE_SLVERR)
      return;
    expected = shadow.read(address, expected_data);
    if (response != expected || data !== expected_data)
      fail($sformatf("read %04h: %08h response %0d, expected %08h response %0d", address, data, response,
                     expected_data, expected));
  endtask

  task automatic check_read(input bit [15:0] address, input int phase = -1);
    bit [31:0] data;
    int response;
    table_read(address, phase, data, response);
  endtask

  task automatic check_counters();
    bit [31:0] data;
    int response;
    axil_read_raw(ADDRESS_PACKET_COUNT, -1, data, response);
    if (response != RESPONSE_OKAY || data != packets_since_reset)
      fail($sformatf("PACKET_COUNT %0d response %0d, expected %0d", data, response, packets_since_reset));
    axil_read_raw(ADDRESS_RESULT_COUNT, -1, data, response);
    if (response != RESPONSE_OKAY || data != results_since_reset)
      fail($sformatf("RESULT_COUNT %0d response %0d, expected %0d", data, response, results_since_reset));
  endtask

  // table set-up
  function automatic bit [31:0] class_word(cls_tables tables, int word);
    bit [31:0] value;
    for (int j = 0; j < 8; j++)
      value[4*j +: 4] = tables.class_of[8*word + j];
    return value;
  endfunction

  task automatic upload_registers(cls_setup setup, int phase = -1);
    cls_tables tables;
    tables = setup.tables;
    if (tables.step_limit != shadow.step_limit)
      write(ADDRESS_CONTROL, {28'd0, tables.step_limit}, 4'hF, phase);
    if (tables.default_action != shadow.default_action)
      write(ADDRESS_DEFAULT_ACTION, tables.default_action, 4'hF, phase);
    for (int word = 0; word < 32; word++)
      if (class_word(tables, word) != class_word(shadow, word))
        write(class_address(word), class_word(tables, word), 4'hF, phase);
    for (int d = 0; d < dimensions; d++) begin
      if (tables.dim_cfg[d] != shadow.dim_cfg[d])
        write(dim_cfg_address(d), tables.dim_cfg[d], 4'hF, phase);
      for (int i = 0; i < BOUNDARIES; i++)
        if (tables.boundary[d][i] != shadow.boundary[d][i])
          write(boundary_address(d, i), {16'd0, tables.boundary[d][i]}, 4'hF, phase);
    end
  endtask

  task automatic write_graph_row(int row, bit [63:0] value, int phase = -1);
    write(graph_low_address(row), value[31:0], 4'hF, phase);
    write(graph_high_address(row), value[63:32], 4'hF, phase);
  endtask

  task automatic write_interval_row(int dimension, int row, bit [255:0] value, int phase = -1);
    for (int word = 0; word < 8; word++)
      write(interval_address(dimension, row, word), value[32*word +: 32], 4'hF, phase);
  endtask

  task automatic upload(cls_setup setup, int phase = -1);
    int rows [$];
    upload_registers(setup, phase);
    setup.graph_rows(rows);
    foreach (rows[i])
      write_graph_row(rows[i], setup.tables.graph[rows[i]], phase);
    for (int d = 0; d < dimensions; d++) begin
      setup.interval_rows(d, rows);
      foreach (rows[i])
        write_interval_row(d, rows[i], setup.tables.interval[d][rows[i]], phase);
    end
    foreach (setup.live_rules[i])
      write(action_address(setup.live_rules[i]), setup.tables.action[setup.live_rules[i]], 4'hF, phase);
  endtask

  task automatic read_back(cls_setup setup, int phase);
    int rows [$];
    check_read(ADDRESS_ID, phase);
    check_read(ADDRESS_CONTROL, phase);
    check_read(ADDRESS_DEFAULT_ACTION, phase);
    for (int word = 0; word < 32; word++)
      check_read(class_address(word), phase);
    setup.graph_rows(rows);
    foreach (rows[i]) begin
      check_read(graph_low_address(rows[i]), phase);
      check_read(graph_high_address(rows[i]), phase);
    end
    for (int d = 0; d < dimensions; d++) begin
      check_read(dim_cfg_address(d), phase);
      for (int i = 0; i < setup.boundary_count[d] + 2; i++)
        check_read(boundary_address(d, i), phase);
      check_read(boundary_address(d, 62), phase);
      setup.interval_rows(d, rows);
      foreach (rows[i])
        for (int word = 0; word < 8; word++)
          check_read(interval_address(d, rows[i], word), phase);
    end
    foreach (setup.live_rules[i])
      check_read(action_address(setup.live_rules[i]), phase);
  endtask

  // packets
  function automatic cls_packet chain_packet(cls_header headers [$], cls_header upper, int length,
                                             string label);
    cls_packet packet;
    builder.chain(headers, upper);
    if (length < 0)
      length = builder.chain_length();
    packet = builder.packet(length);
    packet.label = label;
    return packet;
  endfunction

  function automatic cls_packet random_packet(int count, int cut_percent);
    cls_header headers [$];
    cls_header upper;
    int length;
    random_chain(random, count, headers, upper);
    builder.chain(headers, upper);
    length = builder.chain_length() + random.range(0, 100);
    if (random.chance(cut_percent))
      length = random.range(1, builder.chain_length());
    if (length > BUFFER_BYTES)
      length = BUFFER_BYTES;
    return chain_packet(headers, upper, length, $sformatf("random chain of %0d", count));
  endfunction

  // two beats: hop-by-hop and TCP
  function automatic cls_packet workload_packet();
    cls_header headers [$];
    cls_header upper;
    headers.push_back(make_header(PROTOCOL_HOP_BY_HOP, 1));
    upper = new(PROTOCOL_TCP);
    return chain_packet(headers, upper, 128, "workload");
  endfunction

  function automatic cls_packet header_packet(int count, bit [7:0] upper_protocol, int length, string label);
    cls_header headers [$];
    cls_header upper;
    for (int i = 0; i < count; i++)
      headers.push_back(make_header((i == 0) ? PROTOCOL_HOP_BY_HOP : PROTOCOL_DESTINATION, 1));
    upper = new(upper_protocol);
    return chain_packet(headers, upper, length, label);
  endfunction

  // eight beats that fill every dimension: hop-by-hop, routing, first fragment and TCP
  function automatic cls_packet filler_packet();
    cls_header headers [$];
    cls_header upper;
    headers.push_back(make_header(PROTOCOL_HOP_BY_HOP, 2));
    headers.push_back(make_header(PROTOCOL_ROUTING, 2));
    headers.push_back(fragment_header(0, 1'b1));
    upper = new(PROTOCOL_TCP);
    return chain_packet(headers, upper, 512, "long filler");
  endfunction

  // transmit and wait
  task automatic send(cls_packet packet);
    transmit_queue.push_back(packet);
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge core_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic wait_sent(int limit = 20000);
    longint start;
    start = cycle;
    while ((transmit_queue.size() > 0 || current_packet != null) && cycle - start < limit)
      wait_cycles(1);
    if (transmit_queue.size() > 0 || current_packet != null)
      fail("stream source still busy: s_axis_tready stayed low");
  endtask

  task automatic drain(int limit = 20000);
    longint start;
    bit saved;
    saved = background;
    background = 1'b0;
    wait_sent(limit);
    start = cycle;
    while (outstanding.size() > 0 && cycle - start < limit)
      wait_cycles(1);
    if (outstanding.size() > 0) begin
      foreach (outstanding[tag])
        fail($sformatf("no result for tag %0d (%s), first beat at cycle %0d", tag, outstanding[tag].packet.label,
                       outstanding[tag].first_cycle));
      outstanding.delete();
    end
    wait_cycles(4);
    background = saved;
  endtask

  // resets, asserted and released just after a rising axil_clk edge
  function automatic void on_core_reset();
    core_resets++;
    outstanding.delete();
    transmit_queue.delete();
    stream_enable = 1'b0;
    shadow.reset_registers();
    new_version();
    version_done = version_issued;
    packets_since_reset = '0;
    results_since_reset = '0;
    last_first_beat = -100;
  endfunction

  task automatic pulse_reset(bit core, bit axil, int core_cycles = 4);
    do begin
      @(posedge core_clk);
      #(RESET_DELAY);
    end while (axil_clk !== 1'b1);
    if (core) begin
      core_rst_n = 1'b0;
      on_core_reset();
    end
    if (axil)
      axil_rst_n = 1'b0;
    repeat (core_cycles)
      @(posedge core_clk);
    #(RESET_DELAY);
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    #(DRIVE_DELAY - RESET_DELAY);
  endtask

  // measurement over accepted packets first .. first + count, in arrival order
  function automatic longint window_cycles(int first, int count);
    return first_beat_cycles[first + count] - first_beat_cycles[first];
  endfunction

  task automatic wait_accepted(int count, int limit = 40000);
    longint start;
    start = cycle;
    while (first_beat_cycles.size() < count && cycle - start < limit)
      wait_cycles(1);
    if (first_beat_cycles.size() < count)
      fail($sformatf("only %0d of %0d packets accepted", first_beat_cycles.size(), count));
  endtask

  function automatic int unused_rule(cls_setup setup, int start);
    int rule;
    bit live;
    for (rule = start; rule < 255; rule++) begin
      live = 1'b0;
      foreach (setup.live_rules[i])
        if (setup.live_rules[i] == rule)
          live = 1'b1;
      if (!live)
        break;
    end
    return rule;
  endfunction

  // tests
  task automatic test_workload();
    cls_setup setup;
    int first;
    longint cycles;
    real mpps;
    setup = make_setup(dimensions, random, 0);
    upload(setup);
    ready_percent = 100;
    stream_gap_percent = 0;

    // long chains first, so that contexts return out of order
    first = first_beat_cycles.size();
    repeat (48)
      send(random_packet(random.range(3, 8), 0));
    repeat (1300)
      send(workload_packet());
    wait_accepted(first + 48 + 1300);
    first += 48 + 150;
    cycles = window_cycles(first, 1000);
    mpps = 1000.0 * 1000.0 / (real'(cycles) * period_ns);
    $display("workload: 1000 packets in %0d cycles", cycles);
    $display("FIGURE mpps %0.1f", mpps);
    if (cycles > 2000)
      fail($sformatf("workload needs 2 cycles a packet, took %0d cycles for 1000", cycles));
    drain();
    check_counters();
  endtask

  task automatic test_mixed();
    cls_setup setup;
    cls_packet packets [$];
    cls_header headers [$];
    cls_header upper;
    int first;
    longint cycles;
    longint expected;
    setup = make_setup(dimensions, random, 0);
    upload(setup);
    ready_percent = 100;
    stream_gap_percent = 0;

    // eight beats with five extension headers against one beat with none
    first = first_beat_cycles.size();
    for (int i = 0; i < 460; i++) begin
      if (i % 2 == 0) begin
        headers.delete();
        headers.push_back(make_header(PROTOCOL_HOP_BY_HOP, 1));
        headers.push_back(make_header(PROTOCOL_DESTINATION, 2));
        headers.push_back(make_header(PROTOCOL_ROUTING, 2));
        headers.push_back(make_header(PROTOCOL_DESTINATION, 1));
        headers.push_back(make_header(PROTOCOL_DESTINATION, 3));
        upper = new(PROTOCOL_TCP);
        packets.push_back(chain_packet(headers, upper, 512, "eight beats, five headers"));
      end else begin
        packets.push_back(header_packet(0, PROTOCOL_TCP, 60, "one beat, no header"));
      end
      send(packets[i]);
    end
    wait_accepted(first + 460);
    cycles = window_cycles(first + 40, 400);
    expected = sequence_cycles(shadow, packets[40:439]);
    $display("mixed: 400 packets in %0d cycles, model %0d", cycles, expected);
    if (cycles > expected)
      fail($sformatf("mixed traffic took %0d cycles, model %0d", cycles, expected));
    drain();

    // a random mix of short packets
    first = first_beat_cycles.size();
    packets.delete();
    for (int i = 0; i < 900; i++) begin
      int count;
      int length;
      count = random.range(0, 3);
      length = 40 + 8 * count + 20 + random.range(0, 120);
      packets.push_back(header_packet(count, PROTOCOL_TCP, length > BUFFER_BYTES ? BUFFER_BYTES : length,
                                      "random mix"));
      send(packets[i]);
    end
    wait_accepted(first + 900);
    cycles = window_cycles(first + 100, 700);
    expected = sequence_cycles(shadow, packets[100:799]);
    $display("random mix: 700 packets in %0d cycles, model %0d", cycles, expected);
    if (cycles > expected)
      fail($sformatf("random mix took %0d cycles, model %0d", cycles, expected));
    drain();

    // three beats: routing header with four segments and TCP, 132 bytes
    first = first_beat_cycles.size();
    headers.delete();
    headers.push_back(make_header(PROTOCOL_ROUTING, 4));
    upper = new(PROTOCOL_TCP);
    repeat (780)
      send(chain_packet(headers, upper, 132, "routing with four segments"));
    wait_accepted(first + 780);
    cycles = window_cycles(first + 60, 700);
    $display("three-beat packets: 700 in %0d cycles, model %0d", cycles, 3 * 700);
    if (cycles > 3 * 700)
      fail($sformatf("three-beat packets took %0d cycles for 700, model %0d", cycles, 3 * 700));
    drain();
    check_counters();
  endtask

  task automatic test_random();
    cls_setup setup;
    setup = make_setup(dimensions, random, 1);
    upload(setup);
    for (int round = 0; round < 3; round++) begin
      stream_gap_percent = random.range(0, 40);
      ready_percent = (round == 0) ? 100 : random.range(20, 95);
      ready_bursts = round == 2;
      repeat (150)
        send(random_packet(random.range(0, 8), 20));
      drain();
      ready_bursts = 1'b0;
      write(ADDRESS_CONTROL, 32'(random.range(0, 15)));
      write(ADDRESS_DEFAULT_ACTION, random.next());
    end
    check_counters();
  endtask

  // each access of the list during traffic, at both phases
  task automatic test_tables();
    cls_setup setup;
    int rows [$];
    int response;
    bit [31:0] data;
    bit [15:0] address;
    int first;
    int accesses;
    longint cycles;
    int live;
    int dead;
    bit [63:0] row;
    bit [31:0] word;
    bit [15:0] unmapped [14];
    bit [255:0] live_mask;

    setup = make_setup(dimensions, random, 0);
    upload(setup);
    background = 1'b1;
    background_headers = 3;
    stream_gap_percent = 10;
    ready_percent = 85;

    // read-back at both phases
    for (int phase = 0; phase < 2; phase++)
      read_back(setup, phase);

    // unmapped addresses
    unmapped = '{16'h000C, 16'h0018, 16'h00FC, 16'h0880, 16'h0FFC, 16'h1C00, 16'h1FFC, 16'h2800, 16'h3FFC,
                 16'h8000, 16'hFFFC, boundary_address(dimensions, 0), dim_cfg_address(dimensions),
                 interval_address(dimensions, 0, 0)};
    foreach (unmapped[i]) begin
      address = unmapped[i];
      write(address, random.next(), 4'hF, i % 2);
      check_read(address, (i + 1) % 2);
    end

    // a write and a read waiting together, on one register and on one row
    for (int phase = 0; phase < 2; phase++) begin
      write_and_read(class_address(29 - phase), random.next(), class_address(29 - phase), phase);
      write(graph_low_address(16 * 3 + 8), random.next(), 4'hF, phase);
      write_and_read(graph_high_address(16 * 3 + 8), random.next(), graph_low_address(16 * 3 + 8), phase);
      write_and_read(action_address(unused_rule(setup, 1)), random.next(), action_address(unused_rule(setup, 1)),
                     phase);
    end

    // address bits 1:0 are ignored; read-only registers keep their values
    check_read(ADDRESS_CONTROL + 16'd2, 0);
    check_read(ADDRESS_ID + 16'd1, 1);
    write(ADDRESS_ID, 32'hFFFF_FFFF, 4'hF, 0);
    check_read(ADDRESS_ID, 1);

    // staging strobes and refused commits on rows that no packet reads
    dead = unused_rule(setup, 1);
    for (int phase = 0; phase < 2; phase++) begin
      row = {random.next(), random.next()};
      write(graph_low_address(16 * 3 + phase), 32'hFFFF_FFFF, 4'hF, phase);
      write(graph_low_address(16 * 3 + phase), row[31:0], 4'b0101, 1 - phase);
      write(graph_low_address(16 * 3 + phase), row[31:0], 4'b1010, phase);
      write(graph_high_address(16 * 3 + phase), row[63:32], 4'hF, 1 - phase);
      check_read(graph_low_address(16 * 3 + phase), phase);
      check_read(graph_high_address(16 * 3 + phase), 1 - phase);
      write(graph_high_address(16 * 3 + phase), ~row[63:32], 4'b0111, phase);
      check_read(graph_high_address(16 * 3 + phase), 1 - phase);
      write_interval_row(0, 1 + phase, {8{random.next()}}, phase);
      write(interval_address(0, 1 + phase, 2), random.next(), 4'b0011, phase);
      write(interval_address(0, 1 + phase, 7), random.next(), 4'b1110, 1 - phase);
      for (int word = 0; word < 8; word++)
        check_read(interval_address(0, 1 + phase, word), word % 2);
      write(interval_address(0, 1 + phase, 7), random.next(), 4'hF, phase);
      for (int word = 0; word < 8; word++)
        check_read(interval_address(0, 1 + phase, word), word % 2);
      write(action_address(unused_rule(setup, dead + phase)), random.next(), 4'hF, phase);
      write(action_address(unused_rule(setup, dead + phase)), random.next(), 4'b1000, 1 - phase);
      check_read(action_address(unused_rule(setup, dead + phase)), phase);
      write(class_address(30 + phase), random.next(), 4'b0010, phase);
      check_read(class_address(30 + phase), 1 - phase);
    end

    // every byte strobe on every kind of register, with the stream idle
    drain();
    background = 1'b0;
    for (int lane = 0; lane < 6; lane++) begin
      bit [3:0] strobe;
      int dimension;
      strobe = (lane < 4) ? 4'(1 << lane) : 4'(random.range(1, 14));
      dimension = random.range(0, dimensions - 1);
      write(ADDRESS_CONTROL, random.next(), strobe, lane % 2);
      check_read(ADDRESS_CONTROL, lane % 2);
      write(ADDRESS_DEFAULT_ACTION, random.next(), strobe, lane % 2);
      check_read(ADDRESS_DEFAULT_ACTION, lane % 2);
      write(class_address(random.range(0, 31)), random.next(), strobe, lane % 2);
      for (int word = 0; word < 32; word++)
        check_read(class_address(word), word % 2);
      for (int d = 0; d < dimensions; d++) begin
        write(dim_cfg_address(d), random.next(), strobe, d % 2);
        check_read(dim_cfg_address(d), lane % 2);
      end
      write(boundary_address(dimension, random.range(0, 62)), random.next(), strobe, lane % 2);
      for (int i = 0; i < BOUNDARIES; i++)
        if (shadow.boundary[dimension][i] != setup.tables.boundary[dimension][i])
          check_read(boundary_address(dimension, i), i % 2);
      write(graph_low_address(16 * 3 + 9), random.next(), strobe, lane % 2);
      write(graph_high_address(16 * 3 + 9), random.next(), 4'hF, lane % 2);
      check_read(graph_low_address(16 * 3 + 9), lane % 2);
      write(interval_address(dimension, 2, random.range(0, 6)), random.next(), strobe, lane % 2);
      write(interval_address(dimension, 2, 7), random.next(), 4'hF, lane % 2);
      for (int word = 0; word < 8; word++)
        check_read(interval_address(dimension, 2, word), word % 2);
    end
    upload_registers(setup);
    for (int d = 0; d < dimensions; d++)
      check_read(dim_cfg_address(d));
    background = 1'b1;

    // writes that change the classification, spaced so that a packet meets at most one
    live = setup.live_rules[random.range(0, setup.live_rules.size() - 1)];
    live_mask = '0;
    foreach (setup.live_rules[i])
      live_mask[setup.live_rules[i]] = 1'b1;
    for (int change = 0; change < 20; change++) begin
      int phase;
      int dimension;
      phase = change % 2;
      dimension = random.range(0, dimensions - 1);
      case (change / 2)
        0: write(action_address(live), random.next(), 4'hF, phase);
        1: write(ADDRESS_DEFAULT_ACTION, random.next(), phase ? 4'b0110 : 4'hF, phase);
        2: begin
          word = class_word(shadow, 0);
          word[27:24] = 4'h6;
          write(class_address(0), word, 4'hF, phase);
        end
        3: write(class_address(0), class_word(setup.tables, 0), phase ? 4'b1000 : 4'hF, phase);
        4: begin
          row = shadow.graph[16 * phase + 5];
          row[11:9] = 3'(random.range(0, 7));
          row[13:12] = 2'(random.range(0, 3));
          write_graph_row(16 * phase + 5, row, phase);
        end
        // only boundaries already in use, so that keys stay on interval rows that were written
        5: write(boundary_address(dimension, random.range(0, setup.boundary_count[dimension] - 1)), random.next(),
                 phase ? 4'b0001 : 4'hF, phase);
        6: write_interval_row(dimension, 63 - random.range(0, setup.boundary_count[dimension]),
                              random.vector(70) & live_mask, phase);
        7: write(dim_cfg_address(dimension), dim_cfg_value(random.chance(50), 5'(random.range(0, 31)),
                 16'(random.next())), phase ? 4'b1100 : 4'hF, phase);
        8: write(ADDRESS_CONTROL, 32'(random.range(0, 3)), 4'hF, phase);
        default: write(ADDRESS_CONTROL, 32'hC, 4'hF, phase);
      endcase
      wait_cycles(120);
    end
    drain();

    // memory accesses against back-to-back two-beat packets: each may cost a walker slot
    // or an issue slot, and no key may lose its interval or action read
    background = 1'b0;
    stream_gap_percent = 0;
    ready_percent = 100;
    first = first_beat_cycles.size();
    repeat (700)
      send(workload_packet());
    wait_accepted(first + 100);
    accesses = 0;
    for (int i = 0; first_beat_cycles.size() < first + 560; i++) begin
      int dimension;
      int phase;
      dimension = i % dimensions;
      phase = (i / 7) % 2;
      setup.interval_rows(dimension, rows);
      case (i % 7)
        0: begin
          write_graph_row(5, shadow.graph[5], phase);
          accesses++;
        end
        1: begin
          check_read(graph_high_address(16 + 1), phase);
          accesses++;
        end
        2: begin
          write_interval_row(dimension, rows[0], shadow.interval[dimension][rows[0]], phase);
          write_interval_row(dimension, 5, random.vector(50), phase);
          accesses += 2;
        end
        3: begin
          check_read(interval_address(dimension, rows[$], i % 8), phase);
          accesses++;
        end
        4: begin
          write(action_address(live), shadow.action[live], 4'hF, phase);
          write(action_address(dead), random.next(), 4'hF, phase);
          accesses += 2;
        end
        5: begin
          check_read(action_address(live), phase);
          accesses++;
        end
        default: begin
          write(boundary_address(dimension, 0), {16'd0, shadow.boundary[dimension][0]}, 4'hF, phase);
          accesses++;
        end
      endcase
    end
    cycles = window_cycles(first + 100, 400);
    $display("tables: 400 packets in %0d cycles with %0d memory accesses", cycles, accesses);
    if (cycles > 800 + 2 * accesses + 4)
      fail($sformatf("table accesses cost %0d cycles, at most %0d allowed", cycles - 800, 2 * accesses + 4));
    drain();
    check_counters();
  endtask

  task automatic test_malformed();
    cls_setup setup;
    cls_header headers [$];
    cls_header upper;
    int dead;
    int short_lengths [6] = '{1, 6, 7, 20, 39, 40};
    bit [7:0] unknown [4] = '{PROTOCOL_UNASSIGNED, PROTOCOL_RESERVED_RULE, PROTOCOL_ESP, PROTOCOL_HOP_BY_HOP};
    int limits [3] = '{3, 1, 0};
    setup = make_setup(dimensions, random, 0);
    upload(setup);
    ready_percent = 100;
    stream_gap_percent = 0;

    // every context has held a long packet that filled every dimension
    repeat (20)
      send(filler_packet());

    // short packets and truncated windows
    foreach (short_lengths[i]) begin
      send(filler_packet());
      send(header_packet(0, PROTOCOL_TCP, short_lengths[i], "under 40 bytes"));
    end
    send(filler_packet());
    send(header_packet(0, PROTOCOL_UDP, 42, "UDP ports past the end"));
    send(filler_packet());
    send(header_packet(0, PROTOCOL_UDP, 44, "UDP ports at the end"));
    send(filler_packet());
    send(header_packet(0, PROTOCOL_NONE, 40, "no next header"));
    send(filler_packet());
    send(header_packet(1, PROTOCOL_TCP, 41, "header cut after its first byte"));

    headers.delete();
    headers.push_back(make_header(PROTOCOL_HOP_BY_HOP, 3));
    headers.push_back(make_header(PROTOCOL_DESTINATION, 2));
    upper = new(PROTOCOL_TCP);
    send(filler_packet());
    send(chain_packet(headers, upper, 65, "second header cut after its first byte"));
    headers.delete();
    headers.push_back(fragment_header(0, 1'b1));
    send(filler_packet());
    send(chain_packet(headers, upper, 43, "fragment header cut"));

    // chains past 512 bytes, some with beats past the eighth
    headers.delete();
    headers.push_back(make_header(PROTOCOL_HOP_BY_HOP, 32));
    headers.push_back(make_header(PROTOCOL_DESTINATION, 32));
    send(filler_packet());
    send(chain_packet(headers, upper, 640, "chain past 512 bytes, ten beats"));
    headers.delete();
    headers.push_back(make_header(PROTOCOL_HOP_BY_HOP, 29));
    headers.push_back(make_header(PROTOCOL_DESTINATION, 30));
    send(filler_packet());
    send(chain_packet(headers, upper, 576, "chain ending at byte 512"));
    headers.delete();
    headers.push_back(make_header(PROTOCOL_HOP_BY_HOP, 29));
    headers.push_back(make_header(PROTOCOL_DESTINATION, 29));
    send(filler_packet());
    send(chain_packet(headers, upper, 512, "TCP past the eighth beat"));

    // unknown next headers
    foreach (unknown[i]) begin
      headers.delete();
      headers.push_back(make_header(PROTOCOL_DESTINATION, 1));
      upper = new(unknown[i]);
      send(filler_packet());
      send(chain_packet(headers, upper, 96, "unknown next header"));
    end

    // fragments and ICMPv6
    upper = new(PROTOCOL_TCP);
    for (int i = 0; i < 4; i++) begin
      headers.delete();
      if (i == 3)
        headers.push_back(make_header(PROTOCOL_HOP_BY_HOP, 1));
      headers.push_back(fragment_header((i == 0) ? 0 : random.range(1, 8191), i != 2));
      send(filler_packet());
      send(chain_packet(headers, upper, 100, "fragment"));
    end
    send(filler_packet());
    send(header_packet(0, PROTOCOL_ICMPV6, 64, "ICMPv6"));
    send(filler_packet());
    send(header_packet(2, PROTOCOL_ICMPV6, 90, "ICMPv6 after two headers"));
    drain();

    // step limit on a self-looping state
    foreach (limits[i]) begin
      write(ADDRESS_CONTROL, limits[i]);
      send(filler_packet());
      send(header_packet(6, PROTOCOL_TCP, 200, "six headers"));
      send(header_packet(15, PROTOCOL_TCP, 300, "fifteen headers"));
      send(header_packet(20, PROTOCOL_TCP, 300, "twenty headers"));
      drain();
    end
    write(ADDRESS_CONTROL, 32'hC);

    // walks ending together while table writes hold key issue
    dead = unused_rule(setup, 1);
    for (int i = 0; i < 240; i++)
      send(random.chance(50) ? header_packet(0, PROTOCOL_TCP, 60, "one beat") :
           header_packet(random.range(1, 2), PROTOCOL_UDP, 72, "two beats"));
    while (transmit_queue.size() > 0) begin
      write(action_address(dead), random.next());
      write_interval_row(0, 3, random.vector(50));
    end
    drain();
    check_counters();
  endtask

  task automatic test_latency();
    cls_setup setup;
    int counts [3] = '{0, 1, 3};
    int lengths [3] = '{60, 56, 72};
    bit [7:0] uppers [3] = '{PROTOCOL_TCP, PROTOCOL_UDP, PROTOCOL_UDP};
    int bound;
    int worst;
    longint latency;
    setup = make_setup(dimensions, random, 0);
    upload(setup);
    ready_percent = 100;
    stream_gap_percent = 0;
    keep_completed = 1'b1;
    for (int k = 0; k < 3; k++) begin
      // the beat reaches the buffer, then n + 1 steps, then the match
      bound = 3 + 5 * (counts[k] + 1) + 8;
      worst = 0;
      for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
        completed.delete();
        wait_cycles(repeat_index + 1);
        send(header_packet(counts[k], uppers[k], lengths[k], "latency"));
        drain();
        if (completed.size() != 1) begin
          fail("latency packet gave no result");
          continue;
        end
        latency = completed[0].result_cycle - completed[0].last_cycle;
        if (latency > worst)
          worst = int'(latency);
      end
      $display("latency with %0d extension headers: %0d cycles from last beat to result, bound %0d", counts[k],
               worst, bound);
      if (worst > bound)
        fail($sformatf("latency %0d cycles with %0d extension headers, bound %0d", worst, counts[k], bound));
    end
    keep_completed = 1'b0;
    check_counters();
  endtask

  // one access of a reset case: benign writes, so the tables are known whatever the reset does
  task automatic reset_access(int kind, cls_setup setup, int phase);
    int rows [$];
    int response;
    bit [31:0] data;
    int live;
    live = setup.live_rules[0];
    setup.interval_rows(0, rows);
    case (kind)
      0: table_write(ADDRESS_CONTROL, 32'hC, 4'hF, phase, response);
      1: begin
        table_write(graph_low_address(5), shadow.graph[5][31:0], 4'hF, phase, response);
        if (response == RESPONSE_OKAY)
          table_write(graph_high_address(5), shadow.graph[5][63:32], 4'hF, 0, response);
      end
      2: begin
        response = RESPONSE_OKAY;
        for (int word = 0; word < 8 && response == RESPONSE_OKAY; word++)
          table_write(interval_address(0, rows[0], word), shadow.interval[0][rows[0]][32*word +: 32], 4'hF,
                      (word == 0) ? phase : 0, response);
      end
      3: table_write(action_address(live), shadow.action[live], 4'hF, phase, response);
      4: table_read(graph_high_address(16 + 5), phase, data, response);
      default: table_read(action_address(live), phase, data, response);
    endcase
  endtask

  task automatic restore_after_reset(int kind, cls_setup setup);
    int rows [$];
    setup.interval_rows(0, rows);
    if (kind == 1)
      write_graph_row(5, shadow.graph[5]);
    if (kind == 2)
      write_interval_row(0, rows[0], shadow.interval[0][rows[0]]);
  endtask

  task automatic test_reset(bit core, bit axil);
    cls_setup setup;
    bit access_busy;
    bit [31:0] data;
    int response;
    setup = make_setup(dimensions, random, 0);
    upload(setup);
    background = 1'b1;
    background_headers = 4;
    stream_gap_percent = 10;
    ready_percent = 80;
    for (int kind = 0; kind < 6; kind++) begin
      longint start;
      int length;
      int stride;

      // the reset falls in every axil_clk cycle of the transfer, from before its start to after its response
      start = cycle;
      reset_access(kind, setup, 0);
      length = int'(cycle - start) / 2 + 2;
      stride = (length + 19) / 20;
      $display("reset: access %0d takes %0d axil_clk cycles, swept in steps of %0d", kind, length - 2, stride);
      for (int offset = 0; offset < length; offset += stride) begin
        wait_cycles(random.range(20, 60));
        access_busy = 1'b1;
        fork
          begin
            reset_access(kind, setup, offset % 2);
            access_busy = 1'b0;
          end
          begin
            axil_drive_edge();
            repeat (offset)
              axil_drive_edge();
            pulse_reset(core, axil);
            // an access in the first cycle after the reset ends
            if (!access_busy || axil) begin
              wait (!access_busy);
              axil_read_raw(ADDRESS_ID, 2, data, response);
              if (response != RESPONSE_OKAY || data != 32'h5743_0100 + 32'(dimensions))
                fail($sformatf("ID read after reset: %08h response %0d", data, response));
            end
          end
        join
        restore_after_reset(kind, setup);
        if (core) begin
          // reset values, then a few packets on them
          if (offset == 0) begin
            check_read(ADDRESS_CONTROL);
            check_read(ADDRESS_DEFAULT_ACTION);
            for (int word = 0; word < 32; word++)
              if (class_word(setup.tables, word) != 0)
                check_read(class_address(word));
            for (int d = 0; d < dimensions; d++) begin
              check_read(dim_cfg_address(d));
              for (int i = 0; i < setup.boundary_count[d]; i++)
                check_read(boundary_address(d, i));
            end
            check_counters();
            background = 1'b0;
            stream_enable = 1'b1;
            repeat (3)
              send(random_packet(random.range(0, 2), 0));
            drain();
          end
          upload_registers(setup);
          stream_enable = 1'b1;
          background = 1'b1;
        end
      end
    end
    background = 1'b0;
    drain();
    check_counters();
  endtask

  // field sweep
  localparam bit [7:0] PROTOCOL_SKIP = 8'd200;
  // fields 0 to 7 take the eight values of one class word
  localparam bit [7:0] PROTOCOL_FIELD = 8'd208;

  // Row x has its lowest set bit at x; row 0 has bits 63:0 set, so a dimension whose key
  // stays below every boundary passes the other dimension's rule unchanged.
  function automatic bit [255:0] ladder_row(int row);
    bit [255:0] value;
    value = random.vector(50);
    if (row == 0) begin
      value[63:0] = '1;
    end else begin
      for (int r = 0; r < row; r++)
        value[r] = 1'b0;
      value[row] = 1'b1;
    end
    return value;
  endfunction

  // Boundaries at v and at v with each of its clear bits set, for v and ~v, so that any bit
  // of an extracted v that flips moves the interval index. The rest are distinct random values.
  function automatic void ladder_boundaries(bit [15:0] values [$],
                                           output bit [15:0] boundaries [BOUNDARIES]);
    bit [15:0] wanted [$];
    bit taken [bit [15:0]];
    bit [15:0] value;
    int slot;
    foreach (values[i]) begin
      wanted.push_back(values[i]);
      for (int b = 0; b < 16; b++)
        if (!values[i][b])
          wanted.push_back(values[i] | 16'(1 << b));
    end
    while (wanted.size() < BOUNDARIES) begin
      value = 16'(random.next());
      if (value != 0)
        wanted.push_back(value);
    end
    for (int i = wanted.size() - 1; i > 0; i--) begin
      slot = random.range(0, i);
      value = wanted[i];
      wanted[i] = wanted[slot];
      wanted[slot] = value;
    end
    slot = 0;
    foreach (wanted[i]) begin
      if (taken.exists(wanted[i]) || slot == BOUNDARIES)
        continue;
      taken[wanted[i]] = 1'b1;
      boundaries[slot] = wanted[i];
      slot++;
    end
    while (slot < BOUNDARIES) begin
      value = 16'(random.next());
      if (value == 0 || taken.exists(value))
        continue;
      taken[value] = 1'b1;
      boundaries[slot] = value;
      slot++;
    end
  endfunction

  // 8-byte headers from offset 40 up to the field header
  function automatic cls_packet field_packet(int offset, int field, bit [15:0] value);
    cls_packet packet;
    int halfword;
    halfword = field % 4;
    builder.bytes.delete();
    builder.base((offset == 40) ? PROTOCOL_FIELD + 8'(field) : PROTOCOL_SKIP, 0);
    for (int o = 40; o < offset; o += 8) begin
      builder.bytes.push_back((o + 8 == offset) ? PROTOCOL_FIELD + 8'(field) : PROTOCOL_SKIP);
      builder.push_random(7);
    end
    builder.push_random(8);
    builder.bytes[offset + 2 * halfword] = value[15:8];
    builder.bytes[offset + 2 * halfword + 1] = value[7:0];
    packet = builder.packet(offset + 8 + random.range(0, 40));
    packet.label = $sformatf("field %0d at offset %0d", field, offset);
    return packet;
  endfunction

  task automatic write_field_rows(int dimension);
    bit [63:0] row;
    for (int field = 0; field < 8; field++) begin
      // Fields 4 to 7 come from field 1, and field 0 names the same dimension, so field 1 must win.
      if (field < 4)
        row = graph_row(0, LENGTH_NONE, 1, 0, 1, 3'(dimension), 2'(field), 0, 0, 0, 1);
      else
        row = graph_row(0, LENGTH_NONE, 1, 0, 1, 3'(dimension), 2'(field + 2), 1, 3'(dimension), 2'(field), 1);
      row[63:21] = 43'({random.next(), random.next()});
      write_graph_row(2 + field, row);
    end
  endtask

  task automatic test_fields();
    bit [15:0] values [MAX_DIMENSIONS][$];
    bit [15:0] boundaries [BOUNDARIES];
    bit [15:0] value;
    bit [31:0] word;
    bit [63:0] row;

    // classes and the skip row
    write(ADDRESS_CONTROL, 32'd0);
    write(ADDRESS_DEFAULT_ACTION, random.next());
    word = class_word(shadow, PROTOCOL_SKIP / 8);
    word[4 * (PROTOCOL_SKIP % 8) +: 4] = 4'd1;
    write(class_address(PROTOCOL_SKIP / 8), word);
    for (int field = 0; field < 8; field++)
      word[4 * field +: 4] = 4'(2 + field);
    write(class_address(PROTOCOL_FIELD / 8), word);
    for (int c = 0; c < 16; c++) begin
      row = {random.next(), random.next()};
      row[20] = 1'b0;
      if (c == 1)
        row[20:0] = 21'(graph_row(0, LENGTH_EIGHT, 0, 0, 0, 0, 0, 0, 0, 0, 1));
      write_graph_row(c, row);
    end
    for (int rule = 0; rule < 64; rule++)
      write(action_address(rule), random.next());

    // boundaries and interval rows
    for (int d = 0; d < dimensions; d++) begin
      for (int pair = 0; pair < 3; pair++) begin
        do
          value = 16'(random.next());
        while (value == 16'h0000 || value == 16'hFFFF);
        values[d].push_back(value);
        values[d].push_back(~value);
      end
      ladder_boundaries(values[d], boundaries);
      for (int i = 0; i < BOUNDARIES; i++)
        write(boundary_address(d, i), {16'(random.next()), boundaries[i]});
      for (int x = 0; x < INTERVALS; x++)
        write_interval_row(d, x, ladder_row(x));
    end
    for (int d = 0; d < dimensions; d++) begin
      for (int i = 0; i < BOUNDARIES; i++)
        check_read(boundary_address(d, i), i % 2);
      for (int x = 0; x < INTERVALS; x++)
        for (int w = 0; w < 8; w++)
          check_read(interval_address(d, x, w), (x + w) % 2);
    end

    // sweep, one dimension at a time
    ready_percent = 90;
    for (int d = 0; d < dimensions; d++) begin
      write_field_rows(d);
      foreach (values[d][i])
        for (int offset = 40; offset <= 160; offset += 8)
          for (int field = 0; field < 8; field++)
            send(field_packet(offset, field, values[d][i]));
      drain();
    end
    check_counters();
  endtask

  // random contents of every table
  task automatic test_readback();
    int rows [2];
    bit [31:0] word;
    bit [3:0] strobes [5] = '{4'b0001, 4'b0010, 4'b0100, 4'b1100, 4'b0000};

    // registers, with random values and then their complements
    for (int pass = 0; pass < 2; pass++) begin
      write(ADDRESS_CONTROL, pass ? ~shadow.step_limit : random.next());
      write(ADDRESS_DEFAULT_ACTION, pass ? ~shadow.default_action : random.next());
      for (int w = 0; w < 32; w++)
        write(class_address(w), pass ? ~class_word(shadow, w) : random.next());
      for (int d = 0; d < dimensions; d++)
        write(dim_cfg_address(d), pass ? ~shadow.dim_cfg[d] : random.next());
      check_read(ADDRESS_CONTROL, pass);
      check_read(ADDRESS_DEFAULT_ACTION, 1 - pass);
      for (int w = 0; w < 32; w++)
        check_read(class_address(w), (w + pass) % 2);
      for (int d = 0; d < dimensions; d++)
        check_read(dim_cfg_address(d), (d + pass) % 2);
      for (int w = 0; w < 32; w++)
        write(class_address(w), random.next(), 4'(1 << ((w + pass) % 4)));
      for (int w = 0; w < 32; w++)
        check_read(class_address(w), (w + pass + 1) % 2);
    end

    // memories
    for (int r = 0; r < 256; r++)
      write_graph_row(r, {random.next(), random.next()});
    for (int r = 0; r < 256; r++)
      write(action_address(r), random.next());
    for (int r = 0; r < 256; r++) begin
      check_read(graph_low_address(r), r % 2);
      check_read(graph_high_address(r), (r + 1) % 2);
      check_read(action_address(r), r % 2);
    end

    // Every boundary gets a random value and then its complement, one byte lane at a time, so
    // that each lane's strobe and each data bit is seen to act on every register.
    for (int d = 0; d < dimensions; d++)
      for (int i = 0; i < BOUNDARIES; i++) begin
        word = random.next();
        write(boundary_address(d, i), word);
        write(boundary_address(d, i), ~word, 4'b0010);
        check_read(boundary_address(d, i), i % 2);
        write(boundary_address(d, i), ~word, 4'b0001);
        check_read(boundary_address(d, i), (i + 1) % 2);
      end

    // other strobes
    for (int d = 0; d < dimensions; d++)
      for (int i = 0; i < 4; i++) begin
        write(boundary_address(d, 15 * i + d), random.next());
        foreach (strobes[s]) begin
          write(boundary_address(d, 15 * i + d), random.next(), strobes[s]);
          check_read(boundary_address(d, 15 * i + d), s % 2);
        end
      end

    // staging of two dimensions interleaved
    for (int first = 0; first < dimensions; first++)
      for (int second = 0; second < dimensions; second++) begin
        if (first == second)
          continue;
        rows[0] = random.range(0, 63);
        rows[1] = random.range(0, 63);
        for (int w = 0; w < 7; w++)
          write(interval_address(first, rows[0], w), random.next());
        for (int w = 0; w < 7; w++)
          write(interval_address(second, rows[1], w), random.next());
        write(interval_address(second, rows[1], 7), random.next());
        write(interval_address(first, rows[0], 7), random.next());
        for (int w = 0; w < 8; w++) begin
          check_read(interval_address(first, rows[0], w), w % 2);
          check_read(interval_address(second, rows[1], w), (w + 1) % 2);
        end
      end

    // reset values after a core reset
    pulse_reset(1'b1, 1'b0);
    check_read(ADDRESS_CONTROL, 0);
    check_read(ADDRESS_DEFAULT_ACTION, 1);
    for (int w = 0; w < 32; w++)
      check_read(class_address(w), w % 2);
    for (int d = 0; d < dimensions; d++) begin
      check_read(dim_cfg_address(d), d % 2);
      for (int i = 0; i < BOUNDARIES; i++)
        check_read(boundary_address(d, i), i % 2);
    end
    for (int r = 0; r < 256; r += 17) begin
      check_read(graph_low_address(r), 0);
      check_read(graph_high_address(r), 1);
      check_read(action_address(r), r % 2);
    end
    check_counters();
  endtask

  initial begin : main
    string text;
    bit [31:0] data;
    int response;
    if ($value$plusargs("test=%s", text))
      test_name = text;
    void'($value$plusargs("seed=%d", seed));
    random = new(seed);
    builder = new(random);
    case (test_name)
      "workload": watchdog_cycles = 60000;
      "fields", "readback": watchdog_cycles = 400000;
      default: watchdog_cycles = 150000;
    endcase

    // power-on reset of both domains; scan_en is pulsed early in it, so that the clock gates see
    // their test input move, and the reset then holds long enough to clear what the pulse shifted
    repeat (2)
      @(posedge core_clk);
    #(DRIVE_DELAY);
    scan_en = 1'b1;
    repeat (2)
      @(posedge core_clk);
    #(DRIVE_DELAY);
    scan_en = 1'b0;
    repeat (8)
      @(posedge core_clk);
    do begin
      @(posedge core_clk);
      #(RESET_DELAY);
    end while (axil_clk !== 1'b1);
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    #(DRIVE_DELAY - RESET_DELAY);
    checks_on = 1'b1;

    axil_read_raw(ADDRESS_ID, 0, data, response);
    if (response != RESPONSE_OKAY || data[31:8] != 24'h574301 || data[7:0] < 4 || data[7:0] > 7)
      fail($sformatf("ID reads %08h with response %0d", data, response));
    else
      dimensions = int'(data[7:0]);
    shadow = new(dimensions);
    versions[0] = shadow.copy();

    case (test_name)
      "workload": test_workload();
      "mixed": test_mixed();
      "random": test_random();
      "tables": test_tables();
      "malformed": test_malformed();
      "latency": test_latency();
      "reset_core": test_reset(1'b1, 1'b0);
      "reset_axil": test_reset(1'b0, 1'b1);
      "reset_both": test_reset(1'b1, 1'b1);
      "fields": test_fields();
      "readback": test_readback();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
