// Key issue and the second half of the match. A completed key waits in the
// issue register until the result FIFO has a credit for it. The pair vectors
// are then ANDed, the lowest set bit picks the rule, and the action memory
// gives its action. A table access to a boundary, an interval row or an
// action entry takes one issue cycle for itself and travels down the pipeline
// in that slot, so it reaches each table in a cycle that no key uses.
module cls_rule_select #(
  parameter int DIMENSIONS   = 6,
  parameter int RESULT_DEPTH = 8,
  localparam int PAIRS       = (DIMENSIONS + 1) / 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                      test_enable,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                      key_valid,
  input  logic [16*DIMENSIONS-1:0]  key_fields,
  input  logic [15:0]               key_tag,
  input  logic [2:0]                key_reason,
  output logic                      issue_free,

  output logic [16*DIMENSIONS-1:0]  issue_fields,
  output logic                      key_issue,
  output logic                      slot_issue,
  output logic                      staging_write,
  output logic                      request_write,
  output logic [15:2]               request_address,
  output logic [31:0]               request_data,
  output logic [3:0]                request_strobe,
  input  logic [16*DIMENSIONS-1:0]  boundary_read_data,
  input  logic [256*PAIRS-1:0]      pair_vectors,

  input  logic                      table_valid,
  input  logic                      table_write,
  input  logic [15:2]               table_address,
  input  logic [31:0]               table_write_data,
  input  logic [3:0]                table_write_strobe,
  output logic                      table_done,
  output logic [31:0]               table_read_data,
  output logic                      table_error,

  input  logic [31:0]               default_action,

  output logic                      result_push,
  output logic [63:0]               result_word,
  input  logic                      credit_return
);

  localparam int CREDIT_BITS = $clog2(RESULT_DEPTH + 1);
  localparam int LAST_STAGE = 7;

  // request decode
  logic is_action;
  logic is_boundary;
  logic is_interval;
  logic is_commit;
  logic is_refused;
  logic is_staging;
  logic needs_slot;

  assign is_action = table_address[15:10] == 6'b000110;
  assign is_boundary = table_address[15:11] == 5'b00100
                    && int'(table_address[10:8]) < DIMENSIONS
                    && table_address[7:2] != 6'd63;
  assign is_interval = table_address[15:14] == 2'b01
                    && int'(table_address[13:11]) < DIMENSIONS;
  assign is_commit = table_write && (is_action || (is_interval && table_address[4:2] == 3'd7));
  assign is_refused = is_commit && table_write_strobe != 4'hF;
  assign is_staging = table_write && is_interval && table_address[4:2] != 3'd7;
  assign needs_slot = (is_action || is_boundary || is_interval) && !is_refused && !is_staging;

  // request register
  logic request_action;
  logic request_boundary;
  logic request_interval;
  logic request_refused;
  logic slot_pending;

  always_ff @(posedge clk) begin
    if (table_valid) begin
      request_write <= table_write;
      request_address <= table_address;
      request_data <= table_write_data;
      request_strobe <= table_write_strobe;
      request_action <= is_action;
      request_boundary <= is_boundary;
      request_interval <= is_interval;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_write <= 1'b0;
      request_refused <= 1'b0;
      slot_pending <= 1'b0;
    end else begin
      staging_write <= table_valid && is_staging;
      request_refused <= table_valid && is_refused;
      slot_pending <= table_valid ? needs_slot : 1'b0;
    end
  end

  // issue control
  logic [CREDIT_BITS-1:0] credit_count;
  logic                   issue_valid;
  logic                   issue_go;
  logic [15:0]            issue_tag;
  logic [2:0]             issue_reason;

  // A pending slot takes the next issue cycle, whatever keys are waiting.
  assign issue_go = issue_valid && credit_count != '0 && !slot_pending;
  assign issue_free = !issue_valid || issue_go;
  assign key_issue = issue_go;
  assign slot_issue = slot_pending;

  always_ff @(posedge clk) begin
    if (!rst_n)
      issue_valid <= 1'b0;
    else if (issue_free)
      issue_valid <= key_valid;
  end

  always_ff @(posedge clk) begin
    if (key_valid && issue_free) begin
      issue_fields <= key_fields;
      issue_tag <= key_tag;
      issue_reason <= key_reason;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_count <= CREDIT_BITS'(RESULT_DEPTH);
    else
      credit_count <= credit_count - CREDIT_BITS'(issue_go) + CREDIT_BITS'(credit_return);
  end

  // key and slot stages
  logic [LAST_STAGE:1] stage_valid;
  logic [LAST_STAGE:1] slot_stage;
  logic [15:0]         stage_tag [1:LAST_STAGE];
  logic [2:0]          stage_reason [1:LAST_STAGE];
  logic                slot_done;

  // The slot is dropped once its access is answered, because the next
  // request overwrites the request register while it would still be moving.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      slot_stage <= '0;
    end else begin
      stage_valid <= {stage_valid[LAST_STAGE-1:1], issue_go};
      if (slot_done)
        slot_stage <= '0;
      else
        slot_stage <= {slot_stage[LAST_STAGE-1:1], slot_pending};
    end
  end

  always_ff @(posedge clk) begin
    stage_tag[1] <= issue_tag;
    stage_reason[1] <= issue_reason;
    for (int s = 2; s <= LAST_STAGE; s++) begin
      stage_tag[s] <= stage_tag[s-1];
      stage_reason[s] <= stage_reason[s-1];
    end
  end

  // final AND and priority encoder
  // The encoder's first level, per group of 16 rules, sits in the final AND
  // stage, which has most of its period left. The second level picks the
  // lowest group in front of the action memory pins.
  function automatic logic [3:0] lowest_set(input logic [15:0] bits);
    lowest_set = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i])
        lowest_set = 4'(i);
    end
  endfunction

  logic [255:0] rule_product;
  logic [15:0]  group_any;
  logic [3:0]   group_lowest [16];
  logic [31:0]  interval_word;
  logic [3:0]   group_index;
  logic [7:0]   rule_index;
  logic         rule_hit;

  always_comb begin
    rule_product = '1;
    for (int p = 0; p < PAIRS; p++)
      rule_product = rule_product & pair_vectors[256*p +: 256];
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] <= |rule_product[16*g +: 16];
      group_lowest[g] <= lowest_set(rule_product[16*g +: 16]);
    end
    interval_word <= rule_product[32*request_address[4:2] +: 32];
  end

  // With no bit set the index comes out as 0, which the result needs.
  assign group_index = lowest_set(group_any);
  assign rule_index = {group_index, group_lowest[group_index]};
  assign rule_hit = |group_any;

  // action memory pins
  logic        action_enable;
  logic        action_write;
  logic [7:0]  action_address;
  logic [31:0] action_read_data;
  logic        action_slot;
  logic        stage6_hit;

  assign action_slot = slot_stage[5] && request_action;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      action_enable <= 1'b0;
      action_write <= 1'b0;
    end else begin
      action_enable <= (stage_valid[5] && rule_hit) || action_slot;
      action_write <= action_slot && request_write;
    end
  end

  always_ff @(posedge clk) begin
    action_address <= action_slot ? request_address[9:2] : rule_index;
    stage6_hit <= rule_hit;
  end

  cls_sram_256x32 u_action_memory (
    .clk        (clk),
    .test_enable(test_enable),
    .enable     (action_enable),
    .write      (action_write),
    .address    (action_address),
    .write_data (request_data),
    .read_data  (action_read_data)
  );

  // result format
  logic       stage7_hit;
  logic [7:0] stage7_rule;
  logic [31:0] action;

  always_ff @(posedge clk) begin
    stage7_hit <= stage6_hit;
    stage7_rule <= action_address;
  end

  assign action = stage7_hit ? action_read_data : default_action;
  assign result_push = stage_valid[LAST_STAGE];
  assign result_word = {action, 4'b0000, stage_reason[LAST_STAGE], stage7_hit, stage7_rule,
                        stage_tag[LAST_STAGE]};

  // table answers
  logic [15:0] boundary_value;
  logic        boundary_done;
  logic        interval_write_done;
  logic        interval_read_done;
  logic        action_write_done;
  logic        action_read_done;
  logic [31:0] read_value;

  always_comb begin
    boundary_value = '0;
    for (int d = 0; d < DIMENSIONS; d++)
      boundary_value = boundary_value | boundary_read_data[16*d +: 16];
  end

  assign boundary_done = slot_stage[2] && request_boundary;
  assign interval_write_done = slot_stage[2] && request_interval && request_write;
  assign interval_read_done = slot_stage[5] && request_interval && !request_write;
  assign action_write_done = slot_stage[6] && request_action && request_write;
  assign action_read_done = slot_stage[7] && request_action && !request_write;
  assign slot_done = boundary_done || interval_write_done || interval_read_done
                  || action_write_done || action_read_done;

  always_comb begin
    read_value = '0;
    if (boundary_done)
      read_value = {16'b0, boundary_value};
    if (interval_read_done)
      read_value = interval_word;
    if (action_read_done)
      read_value = action_read_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_done <= 1'b0;
      table_error <= 1'b0;
      table_read_data <= '0;
    end else begin
      table_done <= request_refused || staging_write || slot_done;
      table_error <= request_refused;
      table_read_data <= read_value;
    end
  end

  // assertions
  assert property (@(posedge clk) disable iff (!rst_n)
    !(key_valid && !issue_free));

  // A reset in between clears the key, so the check looks only at keys issued
  // with the reset released all the way.
  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(issue_go, LAST_STAGE) || result_push
    || !$past(rst_n, 1) || !$past(rst_n, 2) || !$past(rst_n, 3) || !$past(rst_n, 4)
    || !$past(rst_n, 5) || !$past(rst_n, 6) || !$past(rst_n, 7));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(credit_return && credit_count == CREDIT_BITS'(RESULT_DEPTH)));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(stage_valid[5] && action_slot));

endmodule
