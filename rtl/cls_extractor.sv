// Key extraction. A context's key is loaded from the base header through the
// DIM_CFG selections when its packet's first beat arrives, and each step's
// fields overwrite dimensions at the step's write-back. The key of an ending
// step, with this step's fields merged in, is what goes to the matcher.
module cls_extractor #(
  parameter int DIMENSIONS = 6
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,

  input  logic                      beat_valid,
  input  logic                      beat_first,
  input  logic [3:0]                beat_context,
  input  logic [319:0]              beat_base_header,
  input  logic [15:0]               beat_tag,

  input  logic [63:0]               window,
  input  logic [11:0]               extract_row,
  input  logic [3:0]                extract_context,
  input  logic                      extract_take,
  input  logic                      extract_update,

  output logic [16*DIMENSIONS-1:0]  key_fields,
  output logic [15:0]               key_tag,

  input  logic                      table_valid,
  input  logic                      table_write,
  input  logic [15:0]               table_address,
  input  logic [31:0]               table_write_data,
  input  logic [3:0]                table_write_strobe,
  output logic                      table_done,
  output logic [31:0]               table_read_data
);

  localparam int KEY_WIDTH = 16 * DIMENSIONS;

  // DIM_CFG
  logic [4:0]           base_halfword_q [DIMENSIONS];
  logic [DIMENSIONS-1:0] base_enable_q;
  logic [15:0]          absent_value_q [DIMENSIONS];
  logic [DIMENSIONS-1:0] config_hit;
  logic [KEY_WIDTH-1:0] base_key;

  // Per-context keys
  logic [KEY_WIDTH-1:0] context_key [16];
  logic [15:0]          context_tag [16];

  // Stage 4
  logic [15:0]          step4_field0;
  logic [15:0]          step4_field1;
  logic                 step4_extract0;
  logic [2:0]           step4_dimension0;
  logic                 step4_extract1;
  logic [2:0]           step4_dimension1;

  // Stage 5
  logic [DIMENSIONS-1:0] take0_q;
  logic [DIMENSIONS-1:0] take1_q;
  logic [15:0]          step5_field0;
  logic [15:0]          step5_field1;
  logic [KEY_WIDTH-1:0] selected_key_q;
  logic [15:0]          selected_tag_q;
  logic [3:0]           update_context_q;
  logic [KEY_WIDTH-1:0] merged_key;

  // Configuration registers
  always_comb begin
    for (int d = 0; d < DIMENSIONS; d++) begin
      config_hit[d] = table_valid & (table_address == 16'h20FC + 16'(d * 256));
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < DIMENSIONS; d++) begin
      if (!rst_n) begin
        base_halfword_q[d] <= '0;
        base_enable_q[d]   <= 1'b0;
        absent_value_q[d]  <= '0;
      end else if (config_hit[d] && table_write) begin
        if (table_write_strobe[0]) begin
          base_halfword_q[d] <= table_write_data[4:0];
          base_enable_q[d]   <= table_write_data[5];
        end
        if (table_write_strobe[2]) begin
          absent_value_q[d][7:0] <= table_write_data[23:16];
        end
        if (table_write_strobe[3]) begin
          absent_value_q[d][15:8] <= table_write_data[31:24];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_done      <= 1'b0;
      table_read_data <= '0;
    end else begin
      table_done      <= |config_hit;
      table_read_data <= '0;
      for (int d = 0; d < DIMENSIONS; d++) begin
        if (config_hit[d] && !table_write) begin
          table_read_data <= {absent_value_q[d], 10'd0, base_enable_q[d], base_halfword_q[d]};
        end
      end
    end
  end

  // Allocation values, zero for halfwords 20 to 31
  always_comb begin
    for (int d = 0; d < DIMENSIONS; d++) begin
      logic [15:0] selected;
      selected = '0;
      for (int s = 0; s < 20; s++) begin
        if (base_halfword_q[d] == 5'(s)) begin
          selected = {beat_base_header[16 * s +: 8], beat_base_header[16 * s + 8 +: 8]};
        end
      end
      base_key[16 * d +: 16] = base_enable_q[d] ? selected : absent_value_q[d];
    end
  end

  // Stage 3: fields from the window
  always_ff @(posedge clk) begin
    step4_field0     <= {window[16 * extract_row[5:4] +: 8], window[16 * extract_row[5:4] + 8 +: 8]};
    step4_field1     <= {window[16 * extract_row[11:10] +: 8], window[16 * extract_row[11:10] + 8 +: 8]};
    step4_extract0   <= extract_row[0];
    step4_dimension0 <= extract_row[3:1];
    step4_extract1   <= extract_row[6];
    step4_dimension1 <= extract_row[9:7];
  end

  // Stage 4: dimension selects, field 1 over field 0
  always_ff @(posedge clk) begin
    for (int d = 0; d < DIMENSIONS; d++) begin
      take1_q[d] <= extract_take & step4_extract1 & (step4_dimension1 == 3'(d));
      take0_q[d] <= extract_take & step4_extract0 & (step4_dimension0 == 3'(d)) & !(step4_extract1 & (step4_dimension1 == 3'(d)));
    end
    step5_field0       <= step4_field0;
    step5_field1       <= step4_field1;
    selected_key_q   <= context_key[extract_context];
    selected_tag_q   <= context_tag[extract_context];
    update_context_q <= extract_context;
  end

  // Stage 5: merged key
  always_comb begin
    for (int d = 0; d < DIMENSIONS; d++) begin
      if (take1_q[d]) begin
        merged_key[16 * d +: 16] = step5_field1;
      end else if (take0_q[d]) begin
        merged_key[16 * d +: 16] = step5_field0;
      end else begin
        merged_key[16 * d +: 16] = selected_key_q[16 * d +: 16];
      end
    end
  end

  assign key_fields = merged_key;
  assign key_tag    = selected_tag_q;

  // Key registers, one clock gate per context
  for (genvar c = 0; c < 16; c++) begin : contexts
    logic                 load;
    logic                 update;
    logic                 key_clock;
    logic [KEY_WIDTH-1:0] key_q;
    logic [15:0]          tag_q;

    assign load   = beat_valid & beat_first & (beat_context == c);
    assign update = extract_update & (update_context_q == c);

    cls_clock_gate u_gate (
      .clk        (clk),
      .enable     (load | update),
      .test_enable(test_enable),
      .gated_clk  (key_clock)
    );

    always_ff @(posedge key_clock) begin
      key_q <= load ? base_key : merged_key;
      if (load) begin
        tag_q <= beat_tag;
      end
    end

    assign context_key[c] = key_q;
    assign context_tag[c] = tag_q;
  end

endmodule
