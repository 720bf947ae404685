// Extension-header walker. Every cycle the scheduler picks the oldest ready
// context in a header-buffer bank that the stream is not writing, and that
// context's step runs down a five-stage pipeline: pick, SRAM reads, window
// decode, bounds and outcome, write-back. A walk that ends hands its key to the
// matcher at the write-back and frees the context. The module also owns the
// class table and the parse-graph memory with their table-bus answers.
module cls_walker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [3:0]   step_limit,

  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic         beat_kept,
  input  logic         beat_last,
  input  logic [3:0]   beat_context,
  input  logic [9:0]   beat_length,
  input  logic [7:0]   beat_next_header,

  input  logic [1:0]   buffer_write_banks,
  output logic         buffer_read_valid,
  output logic [3:0]   buffer_read_context,
  output logic [5:0]   buffer_read_offset,
  input  logic [31:0]  window_head,

  output logic [11:0]  extract_row,
  output logic [3:0]   extract_context,
  output logic         extract_take,
  output logic         extract_update,

  output logic         key_valid,
  output logic [2:0]   key_reason,
  input  logic         issue_free,

  output logic         release_valid,
  output logic [3:0]   release_context,

  input  logic         table_valid,
  input  logic         table_write,
  input  logic [15:0]  table_address,
  input  logic [31:0]  table_write_data,
  input  logic [3:0]   table_write_strobe,
  output logic         table_done,
  output logic [31:0]  table_read_data,
  output logic         table_error
);

  localparam logic [2:0] REASON_COMPLETE  = 3'd0;
  localparam logic [2:0] REASON_FRAGMENT  = 3'd1;
  localparam logic [2:0] REASON_TRUNCATED = 3'd2;
  localparam logic [2:0] REASON_PAST_512  = 3'd3;
  localparam logic [2:0] REASON_LIMIT     = 3'd4;
  localparam logic [2:0] REASON_UNKNOWN   = 3'd5;

  // Age order: bit pair_index(i, j) is set when context i was allocated before j (i < j)
  function automatic int pair_index(input int first, input int second);
    return first * 15 - (first * (first - 1)) / 2 + (second - first - 1);
  endfunction

  function automatic logic [3:0] class_of(input logic [1023:0] classes, input logic [7:0] value);
    return classes[4 * value +: 4];
  endfunction

  // Context table
  logic [15:0]  active_q;
  logic [15:0]  in_flight_q;
  logic [15:0]  ended_q;
  logic [3:0]   state_q [16];
  logic [3:0]   class_q [16];
  logic [5:0]   offset_q [16];
  logic [4:0]   step_q [16];
  logic [9:0]   length_q [16];
  logic [119:0] order_q;

  // Class table
  logic [1023:0] class_table;

  // Table requests
  logic        class_hit;
  logic        graph_hit;
  logic        full_strobe;
  logic        respond_now;
  logic        slot_request;
  logic        pending_q;
  logic        pending_write_q;
  logic        pending_high_q;
  logic [7:0]  pending_row_q;
  logic [31:0] commit_data_q;
  logic [31:0] staging_q;

  // Scheduler
  logic [15:0] ready;
  logic [15:0] oldest_in_bank;
  logic [1:0]  bank_any;
  logic        bank1_older;
  logic        idle_bank1;
  logic        choose_bank1;
  logic [2:0]  bank_index [2];
  logic [5:0]  bank_offset [2];
  logic [3:0]  bank_state [2];
  logic [3:0]  bank_class [2];
  logic        pick_valid;
  logic [3:0]  pick_context;
  logic [5:0]  pick_offset;
  logic [3:0]  pick_state;
  logic [3:0]  pick_class;

  // Parse-graph memory pins
  logic        graph_enable_q;
  logic        graph_write_q;
  logic [7:0]  graph_address_q;
  logic [63:0] graph_read_data;

  // Stage 2
  logic        step2_valid;
  logic [3:0]  step2_context;
  logic [5:0]  step2_offset;
  logic        table2_valid;
  logic        table2_write;
  logic        table2_high;

  // Stage 3
  logic        step3_valid;
  logic [3:0]  step3_context;
  logic [5:0]  step3_offset;
  logic [9:0]  step3_length;
  logic [4:0]  step3_step;
  logic        table3_valid;
  logic        table3_write;
  logic        table3_high;

  // Stage 3 decode
  logic        row_valid;
  logic        row_terminal;
  logic        row_fragment;
  logic [1:0]  row_rule;
  logic        row_extract0;
  logic [1:0]  row_halfword0;
  logic        row_extract1;
  logic [1:0]  row_halfword1;
  logic        unknown;
  logic        uses_bytes;
  logic [1:0]  highest_halfword;
  logic [8:0]  header_units;
  logic        fragment_stop;

  // Stage 4
  logic        step4_valid;
  logic [3:0]  step4_context;
  logic [5:0]  step4_offset;
  logic [9:0]  step4_length;
  logic [4:0]  step4_step;
  logic        step4_unknown;
  logic        step4_terminal;
  logic        step4_fragment_stop;
  logic        step4_uses_bytes;
  logic [1:0]  step4_highest;
  logic [8:0]  step4_units;
  logic [3:0]  step4_next_state;
  logic [3:0]  step4_next_class;

  // Stage 4 outcome
  logic        truncated;
  logic [9:0]  next_units;
  logic        past_end;
  logic        limit_reached;
  logic        ending;
  logic [2:0]  reason;

  // Context events
  logic [15:0] allocate_hit;
  logic [15:0] beat_hit;
  logic [15:0] pick_hit;
  logic [15:0] writeback_hit;
  logic [3:0]  allocate_class;

  // Stage 5
  logic        step5_valid;
  logic [3:0]  step5_context;
  logic        step5_ending;
  logic [2:0]  step5_reason;
  logic [3:0]  step5_next_state;
  logic [3:0]  step5_next_class;
  logic [5:0]  step5_next_offset;
  logic [4:0]  step5_next_step;

  // Table bus decode
  assign class_hit    = table_address[15:7] == 9'h010;
  assign graph_hit    = table_address[15:11] == 5'h02;
  assign full_strobe  = &table_write_strobe;
  assign respond_now  = table_valid & (class_hit | (graph_hit & table_write & (!table_address[2] | !full_strobe)));
  assign slot_request = table_valid & graph_hit & (!table_write | (table_address[2] & full_strobe));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= slot_request;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_request) begin
      pending_write_q <= table_write;
      pending_high_q  <= table_address[2];
      pending_row_q   <= table_address[10:3];
      commit_data_q   <= table_write_data;
    end
  end

  // Parse-graph staging word
  always_ff @(posedge clk) begin
    if (table_valid && graph_hit && table_write && !table_address[2]) begin
      for (int b = 0; b < 4; b++) begin
        if (table_write_strobe[b]) begin
          staging_q[8 * b +: 8] <= table_write_data[8 * b +: 8];
        end
      end
    end
  end

  // Class table words
  for (genvar w = 0; w < 32; w++) begin : class_words
    logic        word_clock;
    logic        word_write;
    logic [31:0] word_q;

    assign word_write = table_valid & table_write & class_hit & (table_address[6:2] == w);

    cls_clock_gate u_gate (
      .clk        (clk),
      .enable     (word_write | !rst_n),
      .test_enable(test_enable),
      .gated_clk  (word_clock)
    );

    always_ff @(posedge word_clock) begin
      if (!rst_n) begin
        word_q <= '0;
      end else begin
        for (int b = 0; b < 4; b++) begin
          if (table_write_strobe[b]) begin
            word_q[8 * b +: 8] <= table_write_data[8 * b +: 8];
          end
        end
      end
    end

    assign class_table[32 * w +: 32] = word_q;
  end

  // Ready contexts
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      ready[c] = active_q[c] & !in_flight_q[c] & (ended_q[c] | (length_q[c][9:6] > {1'b0, offset_q[c][5:3]}));
    end
  end

  // Oldest ready context of each bank
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      logic blocked;
      blocked = 1'b0;
      for (int d = 0; d < 16; d++) begin
        if (d != c && d % 2 == c % 2) begin
          if (d < c) begin
            blocked = blocked | (ready[d] & order_q[pair_index(d, c)]);
          end else begin
            blocked = blocked | (ready[d] & !order_q[pair_index(c, d)]);
          end
        end
      end
      oldest_in_bank[c] = ready[c] & !blocked;
    end
  end

  always_comb begin
    bank1_older = 1'b0;
    for (int even = 0; even < 16; even += 2) begin
      for (int odd = 1; odd < 16; odd += 2) begin
        if (odd < even) begin
          bank1_older = bank1_older | (oldest_in_bank[even] & oldest_in_bank[odd] & order_q[pair_index(odd, even)]);
        end else begin
          bank1_older = bank1_older | (oldest_in_bank[even] & oldest_in_bank[odd] & !order_q[pair_index(even, odd)]);
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_any[b]    = 1'b0;
      bank_index[b]  = '0;
      bank_offset[b] = '0;
      bank_state[b]  = '0;
      bank_class[b]  = '0;
      for (int i = 0; i < 8; i++) begin
        if (oldest_in_bank[2 * i + b]) begin
          bank_any[b]    = 1'b1;
          bank_index[b]  = bank_index[b] | 3'(i);
          bank_offset[b] = bank_offset[b] | offset_q[2 * i + b];
          bank_state[b]  = bank_state[b] | state_q[2 * i + b];
          bank_class[b]  = bank_class[b] | class_q[2 * i + b];
        end
      end
    end
  end

  // The stream's write request arrives late in the cycle, so both banks'
  // candidates are formed first and the write only steers the final select.
  assign idle_bank1   = bank_any[1] & (!bank_any[0] | bank1_older);
  assign choose_bank1 = buffer_write_banks[0] | (!buffer_write_banks[1] & idle_bank1);
  assign pick_valid   = !pending_q & (choose_bank1 ? bank_any[1] : bank_any[0]);
  assign pick_context = {choose_bank1 ? bank_index[1] : bank_index[0], choose_bank1};
  assign pick_offset  = choose_bank1 ? bank_offset[1] : bank_offset[0];
  assign pick_state   = choose_bank1 ? bank_state[1] : bank_state[0];
  assign pick_class   = choose_bank1 ? bank_class[1] : bank_class[0];

  assign buffer_read_valid   = pick_valid;
  assign buffer_read_context = pick_context;
  assign buffer_read_offset  = pick_offset;

  // Stage 1: parse-graph pins, a table access takes the slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      graph_enable_q <= 1'b0;
    end else begin
      graph_enable_q <= pick_valid | pending_q;
    end
  end

  always_ff @(posedge clk) begin
    graph_write_q   <= pending_q & pending_write_q;
    graph_address_q <= pending_q ? pending_row_q : {pick_state, pick_class};
  end

  cls_sram_256x64 u_graph (
    .clk        (clk),
    .test_enable(test_enable),
    .enable     (graph_enable_q),
    .write      (graph_write_q),
    .address    (graph_address_q),
    .write_data ({commit_data_q, staging_q}),
    .read_data  (graph_read_data)
  );

  // Stage 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step2_valid  <= 1'b0;
      table2_valid <= 1'b0;
    end else begin
      step2_valid  <= pick_valid;
      table2_valid <= pending_q;
    end
  end

  always_ff @(posedge clk) begin
    step2_context <= pick_context;
    step2_offset  <= pick_offset;
    table2_write  <= pending_write_q;
    table2_high   <= pending_high_q;
  end

  // Stage 3 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step3_valid  <= 1'b0;
      table3_valid <= 1'b0;
    end else begin
      step3_valid  <= step2_valid;
      table3_valid <= table2_valid;
    end
  end

  always_ff @(posedge clk) begin
    step3_context <= step2_context;
    step3_offset  <= step2_offset;
    step3_length  <= length_q[step2_context];
    step3_step    <= step_q[step2_context];
    table3_write  <= table2_write;
    table3_high   <= table2_high;
  end

  // Stage 3: row and window decode
  assign row_valid     = graph_read_data[20];
  assign row_terminal  = graph_read_data[6];
  assign row_fragment  = graph_read_data[7];
  assign row_rule      = graph_read_data[5:4];
  assign row_extract0  = graph_read_data[8];
  assign row_halfword0 = graph_read_data[13:12];
  assign row_extract1  = graph_read_data[14];
  assign row_halfword1 = graph_read_data[19:18];
  assign extract_row   = graph_read_data[19:8];

  assign unknown    = !row_valid | (!row_terminal & (row_rule == 2'd0 | row_rule == 2'd3));
  assign uses_bytes = !row_terminal | row_fragment | row_extract0 | row_extract1;

  always_comb begin
    highest_halfword = 2'd0;
    if (row_fragment) begin
      highest_halfword = 2'd1;
    end
    if (row_extract0 && row_halfword0 > highest_halfword) begin
      highest_halfword = row_halfword0;
    end
    if (row_extract1 && row_halfword1 > highest_halfword) begin
      highest_halfword = row_halfword1;
    end
  end

  assign header_units  = (row_rule == 2'd2) ? 9'd1 : {1'b0, window_head[15:8]} + 9'd1;
  assign fragment_stop = row_fragment & (|{window_head[23:16], window_head[31:27]});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step4_valid <= 1'b0;
    end else begin
      step4_valid <= step3_valid;
    end
  end

  always_ff @(posedge clk) begin
    step4_context       <= step3_context;
    step4_offset        <= step3_offset;
    step4_length        <= step3_length;
    step4_step          <= step3_step;
    step4_unknown       <= unknown;
    step4_terminal      <= row_terminal;
    step4_fragment_stop <= fragment_stop;
    step4_uses_bytes    <= uses_bytes;
    step4_highest       <= highest_halfword;
    step4_units         <= header_units;
    step4_next_state    <= graph_read_data[3:0];
    step4_next_class    <= class_of(class_table, window_head[7:0]);
  end

  // Stage 4: bounds and outcome, in the order of the outcome table
  assign truncated     = (step4_length < 10'd40) | (step4_uses_bytes & ({1'b0, step4_offset, step4_highest, 1'b1} >= step4_length));
  assign next_units    = {4'd0, step4_offset} + {1'b0, step4_units};
  assign past_end      = |next_units[9:6];
  assign limit_reached = step4_step == {step_limit == 4'd0, step_limit};

  always_comb begin
    ending = 1'b1;
    if (step4_unknown) begin
      reason = REASON_UNKNOWN;
    end else if (truncated) begin
      reason = REASON_TRUNCATED;
    end else if (step4_terminal) begin
      reason = REASON_COMPLETE;
    end else if (step4_fragment_stop) begin
      reason = REASON_FRAGMENT;
    end else if (past_end) begin
      reason = REASON_PAST_512;
    end else if (limit_reached) begin
      reason = REASON_LIMIT;
    end else begin
      reason = REASON_COMPLETE;
      ending = 1'b0;
    end
  end

  assign extract_context = step4_context;
  assign extract_take    = !step4_unknown & !truncated;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step5_valid <= 1'b0;
    end else begin
      step5_valid <= step4_valid;
    end
  end

  always_ff @(posedge clk) begin
    step5_context     <= step4_context;
    step5_ending      <= ending;
    step5_reason      <= reason;
    step5_next_state  <= step4_next_state;
    step5_next_class  <= step4_next_class;
    step5_next_offset <= next_units[5:0];
    step5_next_step   <= step4_step[4] ? 5'd17 : step4_step + 5'd1;
  end

  // Stage 5: write-back and key issue
  assign key_valid       = step5_valid & step5_ending & issue_free;
  assign key_reason      = step5_reason;
  assign release_valid   = key_valid;
  assign release_context = step5_context;
  assign extract_update  = step5_valid & !step5_ending;

  // Context table updates
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      allocate_hit[c]  = beat_valid & beat_first & (beat_context == 4'(c));
      beat_hit[c]      = beat_valid & (beat_context == 4'(c));
      pick_hit[c]      = !pending_q & oldest_in_bank[c] & (c % 2 == 1 ? choose_bank1 : !choose_bank1);
      writeback_hit[c] = step5_valid & (step5_context == 4'(c));
    end
  end

  assign allocate_class = class_of(class_table, beat_next_header);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q    <= '0;
      in_flight_q <= '0;
    end else begin
      active_q    <= (active_q & ~(writeback_hit & {16{key_valid}})) | allocate_hit;
      in_flight_q <= (in_flight_q & ~writeback_hit) | pick_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 16; c++) begin
      if (allocate_hit[c]) begin
        state_q[c]  <= 4'd0;
        class_q[c]  <= allocate_class;
        offset_q[c] <= 6'd5;
        step_q[c]   <= 5'd1;
      end else if (writeback_hit[c] && !step5_ending) begin
        state_q[c]  <= step5_next_state;
        class_q[c]  <= step5_next_class;
        offset_q[c] <= step5_next_offset;
        step_q[c]   <= step5_next_step;
      end

      if (beat_hit[c] && beat_kept) begin
        length_q[c] <= beat_length;
      end

      if (allocate_hit[c]) begin
        ended_q[c] <= beat_last;
      end else if (beat_hit[c] && beat_last) begin
        ended_q[c] <= 1'b1;
      end
    end
  end

  // A newly allocated context becomes the youngest
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      for (int j = i + 1; j < 16; j++) begin
        if (allocate_hit[i]) begin
          order_q[pair_index(i, j)] <= 1'b0;
        end else if (allocate_hit[j]) begin
          order_q[pair_index(i, j)] <= 1'b1;
        end
      end
    end
  end

  // Table answers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_done      <= 1'b0;
      table_error     <= 1'b0;
      table_read_data <= '0;
    end else begin
      table_done  <= respond_now | table3_valid;
      table_error <= respond_now & graph_hit & table_write & table_address[2] & !full_strobe;
      if (respond_now && class_hit && !table_write) begin
        table_read_data <= class_table[32 * table_address[6:2] +: 32];
      end else if (table3_valid && !table3_write) begin
        table_read_data <= table3_high ? graph_read_data[63:32] : graph_read_data[31:0];
      end else begin
        table_read_data <= '0;
      end
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n)
    step5_valid == $past(pick_valid, 4) && (!step5_valid || step5_context == $past(pick_context, 4)));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(buffer_read_valid && buffer_write_banks[buffer_read_context[0]]));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(beat_valid && beat_first && active_q[beat_context]));

endmodule
