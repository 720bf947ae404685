// One key dimension of the matcher. The key field is compared with the 63
// boundary registers, and the number of boundaries at or below it addresses
// the interval memory, whose row is this dimension's rule vector. An even
// dimension registers the AND of its vector and its odd neighbour's, and a
// last dimension without a neighbour registers its own. Table accesses use
// slots in which no key was issued, so they never meet a key at the memory.
module cls_dimension #(
  parameter int DIMENSIONS = 6,
  parameter int INDEX      = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic [15:0]  key_field,
  input  logic         key_issue,

  input  logic         slot_issue,
  input  logic         staging_write,
  input  logic         request_write,
  input  logic [15:2]  request_address,
  input  logic [31:0]  request_data,
  input  logic [3:0]   request_strobe,
  output logic [15:0]  boundary_read_data,

  // Only an even dimension with an odd neighbour reads this port.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] neighbour_vector,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [255:0] interval_vector,
  output logic [255:0] rule_vector
);

  localparam int BOUNDARIES = 63;
  localparam int STAGING_WORDS = 7;

  // request decode
  logic [5:0] boundary_select;
  logic [2:0] interval_dimension;
  logic [2:0] interval_word;
  logic       boundary_target;
  logic       interval_access;
  logic       interval_target;

  assign boundary_select = request_address[7:2];
  assign interval_dimension = request_address[13:11];
  assign interval_word = request_address[4:2];
  assign boundary_target = request_address[15:11] == 5'b00100
                        && request_address[10:8] == 3'(INDEX)
                        && boundary_select != 6'd63;
  assign interval_access = request_address[15:14] == 2'b01;
  assign interval_target = interval_access && interval_dimension == 3'(INDEX);

  // boundary registers
  logic        boundary_write;
  logic        boundary_clock;
  logic [15:0] boundary [BOUNDARIES];

  assign boundary_write = slot_issue && request_write && boundary_target;

  cls_clock_gate u_boundary_gate (
    .clk        (clk),
    .enable     (boundary_write || !rst_n),
    .test_enable(test_enable),
    .gated_clk  (boundary_clock)
  );

  always_ff @(posedge boundary_clock) begin
    for (int i = 0; i < BOUNDARIES; i++) begin
      if (!rst_n) begin
        boundary[i] <= '0;
      end else if (boundary_select == 6'(i)) begin
        if (request_strobe[0])
          boundary[i][7:0] <= request_data[7:0];
        if (request_strobe[1])
          boundary[i][15:8] <= request_data[15:8];
      end
    end
  end

  // boundary read back
  // The select is registered here first, so that the wide multiplexer does
  // not follow the long request wires in the same cycle.
  logic [5:0]  read_select;
  logic        boundary_read_stage1;
  logic [15:0] boundary_selected;

  always_ff @(posedge clk) begin
    read_select <= boundary_select;
  end

  always_comb begin
    boundary_selected = '0;
    for (int i = 0; i < BOUNDARIES; i++) begin
      if (read_select == 6'(i))
        boundary_selected = boundary[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      boundary_read_stage1 <= 1'b0;
      boundary_read_data <= '0;
    end else begin
      boundary_read_stage1 <= slot_issue && !request_write && boundary_target;
      boundary_read_data <= boundary_read_stage1 ? boundary_selected : 16'h0000;
    end
  end

  // comparators
  // A table slot loads its interval row number as a thermometer code instead,
  // so the count below returns that row and no multiplexer sits in front of
  // the address pins, at the end of the longest path of the matcher.
  logic [BOUNDARIES-1:0] field_reaches;

  always_ff @(posedge clk) begin
    for (int i = 0; i < BOUNDARIES; i++) begin
      if (slot_issue)
        field_reaches[i] <= 6'(i) < request_address[10:5];
      else
        field_reaches[i] <= boundary[i] <= key_field;
    end
  end

  // interval index
  logic [63:0] count_bits;
  logic [1:0]  count2 [32];
  logic [2:0]  count4 [16];
  logic [3:0]  count8 [8];
  logic [4:0]  count16 [4];
  logic [5:0]  count32 [2];
  logic [5:0]  interval_index;

  assign count_bits = {1'b0, field_reaches};

  always_comb begin
    for (int i = 0; i < 32; i++)
      count2[i] = {1'b0, count_bits[2*i]} + {1'b0, count_bits[2*i+1]};
    for (int i = 0; i < 16; i++)
      count4[i] = {1'b0, count2[2*i]} + {1'b0, count2[2*i+1]};
    for (int i = 0; i < 8; i++)
      count8[i] = {1'b0, count4[2*i]} + {1'b0, count4[2*i+1]};
    for (int i = 0; i < 4; i++)
      count16[i] = {1'b0, count8[2*i]} + {1'b0, count8[2*i+1]};
    for (int i = 0; i < 2; i++)
      count32[i] = {1'b0, count16[2*i]} + {1'b0, count16[2*i+1]};
  end

  // The top bit is always 0, so the sum of 63 bits fits in six.
  assign interval_index = count32[0] + count32[1];

  // slot tracking
  logic key_stage1;
  logic interval_slot_stage1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_stage1 <= 1'b0;
      interval_slot_stage1 <= 1'b0;
    end else begin
      key_stage1 <= key_issue;
      interval_slot_stage1 <= slot_issue && interval_target;
    end
  end

  // write staging
  logic [31:0] staging [STAGING_WORDS];

  always_ff @(posedge clk) begin
    for (int w = 0; w < STAGING_WORDS; w++) begin
      if (staging_write && interval_target && interval_word == 3'(w)) begin
        for (int b = 0; b < 4; b++) begin
          if (request_strobe[b])
            staging[w][8*b +: 8] <= request_data[8*b +: 8];
        end
      end
    end
  end

  // memory pins
  logic         memory_enable;
  logic         memory_write;
  logic [5:0]   memory_address;
  logic [255:0] memory_write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_enable <= key_stage1 || interval_slot_stage1;
      memory_write <= interval_slot_stage1 && request_write;
    end
  end

  always_ff @(posedge clk) begin
    memory_address <= interval_index;
  end

  // Word 7 comes straight from the request register, which holds until the
  // access is answered.
  assign memory_write_data = {request_data, staging[6], staging[5], staging[4],
                              staging[3], staging[2], staging[1], staging[0]};

  cls_sram_64x256 u_interval_memory (
    .clk        (clk),
    .test_enable(test_enable),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (interval_vector)
  );

  // pair AND
  if (INDEX % 2 == 1) begin : follower
    // The even neighbour registers this vector.
    assign rule_vector = '1;
  end else begin : leader
    logic read_slot_stage1;
    logic read_slot_stage2;
    logic read_slot_stage3;
    logic own_masked;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_slot_stage1 <= 1'b0;
        read_slot_stage2 <= 1'b0;
        read_slot_stage3 <= 1'b0;
      end else begin
        read_slot_stage1 <= slot_issue && interval_access && !request_write;
        read_slot_stage2 <= read_slot_stage1;
        read_slot_stage3 <= read_slot_stage2;
      end
    end

    // An interval read passes only the addressed dimension's row. Every other
    // vector is forced to ones, so the final AND returns that row unchanged.
    assign own_masked = read_slot_stage3 && interval_dimension != 3'(INDEX);

    if (INDEX + 1 < DIMENSIONS) begin : pair
      logic neighbour_masked;

      assign neighbour_masked = read_slot_stage3 && interval_dimension != 3'(INDEX + 1);

      always_ff @(posedge clk) begin
        rule_vector <= (interval_vector | {256{own_masked}})
                     & (neighbour_vector | {256{neighbour_masked}});
      end
    end else begin : alone
      always_ff @(posedge clk) begin
        rule_vector <= interval_vector | {256{own_masked}};
      end
    end
  end

  // assertions
  assert property (@(posedge clk) disable iff (!rst_n)
    !(key_stage1 && interval_slot_stage1));

endmodule
