// No unknown control output of willemite_cls once a reset has acted
`timescale 1ns / 1ps

module reset_x_tb;
  localparam real CORE_PERIOD = 0.909;
  localparam real RESET_DELAY = 0.15;
  localparam int RESET_CYCLES = 2;
  localparam int IDLE_CYCLES = 40;
  localparam int MAX_MESSAGES = 10;

  // axil_clk rises on every second core_clk rising edge
  logic core_clk = 1'b0;
  logic axil_clk = 1'b0;
  always #(CORE_PERIOD / 2) begin
    core_clk = ~core_clk;
    if (core_clk) axil_clk = ~axil_clk;
  end

  logic core_rst_n = 1'b0;
  logic axil_rst_n = 1'b0;

  // An idle master: no valid, every ready high, and unknown data, which no
  // control output may depend on.
  logic         s_axis_tready;
  logic [63:0]  result_data;
  logic         result_valid;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic [7:0]   scan_out;

  willemite_cls dut (
    .core_clk      (core_clk),
    .axil_clk      (axil_clk),
    .core_rst_n    (core_rst_n),
    .axil_rst_n    (axil_rst_n),
    .s_axis_tdata  ('x),
    .s_axis_tkeep  ('x),
    .s_axis_tlast  (1'bx),
    .s_axis_tuser  ('x),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .result_data   (result_data),
    .result_valid  (result_valid),
    .result_ready  (1'b1),
    .s_axil_awaddr ('x),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata  ('x),
    .s_axil_wstrb  ('x),
    .s_axil_wvalid (1'b0),
    .s_axil_wready (s_axil_wready),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (1'b1),
    .s_axil_araddr ('x),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (1'b1),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  wire [6:0] controls = {s_axis_tready, result_valid, s_axil_awready, s_axil_wready, s_axil_arready,
                         s_axil_bvalid, s_axil_rvalid};
  string names [7] = '{"s_axis_tready", "result_valid", "s_axil_awready", "s_axil_wready", "s_axil_arready",
                       "s_axil_bvalid", "s_axil_rvalid"};

  bit checking = 1'b0;
  int samples = 0;
  int unknown = 0;
  string phase = "start";

  // Outputs settle within a core cycle, so they are read at each falling edge.
  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(controls)) begin
        unknown++;
        if (unknown <= MAX_MESSAGES) begin
          for (int index = 0; index < 7; index++) begin
            if ($isunknown(controls[6 - index])) begin
              $display("%t %s: %s is %b", $realtime, phase, names[index], controls[6 - index]);
            end
          end
        end
      end
    end
  end

  // The reset controller asserts and releases just after an axil_clk edge.
  task automatic axil_edges(int count);
    repeat (count) @(posedge axil_clk);
    #(RESET_DELAY);
  endtask

  task automatic end_reset(string name);
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    phase = {name, " released"};
    axil_edges(IDLE_CYCLES / 2);
  endtask

  task automatic reset(string name, bit core, bit axil);
    phase = name;
    if (core) core_rst_n = 1'b0;
    if (axil) axil_rst_n = 1'b0;
    axil_edges(RESET_CYCLES);
    end_reset(name);
  endtask

  initial begin
    // The flops start unknown, so checking waits until the first reset has
    // been held for its minimum length.
    phase = "first reset";
    axil_edges(RESET_CYCLES);
    checking = 1'b1;
    axil_edges(1);
    end_reset(phase);
    reset("core alone", 1'b1, 1'b0);
    reset("axil alone", 1'b0, 1'b1);
    reset("both", 1'b1, 1'b1);
    if (unknown > 0) begin
      $display("reset_x  %0d of %0d samples with an unknown control output", unknown, samples);
      $fatal(1);
    end
    $display("reset_x  7 control outputs known in %0d samples through 4 resets", samples);
    $finish;
  end
endmodule
