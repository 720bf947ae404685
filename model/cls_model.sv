// Reference model of willemite_cls: register map, walk, key, match and stream cost
package cls_model_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_DIMENSIONS = 8;
  localparam int BOUNDARIES = 63;
  localparam int INTERVALS = 64;
  localparam int STAGING_WORDS = 7;
  localparam int BUFFER_BYTES = 512;

  localparam int RESPONSE_OKAY = 0;
  localparam int RESPONSE_SLVERR = 2;
  // a write whose response the specification leaves open
  localparam int RESPONSE_EITHER = -1;

  localparam bit [2:0] REASON_COMPLETE = 3'd0;
  localparam bit [2:0] REASON_FRAGMENT = 3'd1;
  localparam bit [2:0] REASON_TRUNCATED = 3'd2;
  localparam bit [2:0] REASON_PAST_512 = 3'd3;
  localparam bit [2:0] REASON_STEP_LIMIT = 3'd4;
  localparam bit [2:0] REASON_UNKNOWN = 3'd5;

  localparam bit [1:0] LENGTH_NONE = 2'd0;
  localparam bit [1:0] LENGTH_UNITS = 2'd1;
  localparam bit [1:0] LENGTH_EIGHT = 2'd2;
  localparam bit [1:0] LENGTH_RESERVED = 2'd3;

  localparam bit [15:0] ADDRESS_ID = 16'h0000;
  localparam bit [15:0] ADDRESS_CONTROL = 16'h0004;
  localparam bit [15:0] ADDRESS_DEFAULT_ACTION = 16'h0008;
  localparam bit [15:0] ADDRESS_PACKET_COUNT = 16'h0010;
  localparam bit [15:0] ADDRESS_RESULT_COUNT = 16'h0014;

  typedef enum int {
    REGISTER_NONE,
    REGISTER_ID,
    REGISTER_CONTROL,
    REGISTER_DEFAULT_ACTION,
    REGISTER_PACKET_COUNT,
    REGISTER_RESULT_COUNT,
    REGISTER_CLASS,
    REGISTER_GRAPH_LOW,
    REGISTER_GRAPH_HIGH,
    REGISTER_ACTION,
    REGISTER_BOUNDARY,
    REGISTER_DIM_CFG,
    REGISTER_INTERVAL
  } register_kind_t;

  // addresses
  function automatic bit [15:0] class_address(int word);
    return 16'h0800 + 16'(4 * word);
  endfunction

  function automatic bit [15:0] graph_low_address(int row);
    return 16'h1000 + 16'(8 * row);
  endfunction

  function automatic bit [15:0] graph_high_address(int row);
    return 16'h1004 + 16'(8 * row);
  endfunction

  function automatic bit [15:0] action_address(int rule);
    return 16'h1800 + 16'(4 * rule);
  endfunction

  function automatic bit [15:0] boundary_address(int dimension, int index);
    return 16'h2000 + 16'(256 * dimension) + 16'(4 * index);
  endfunction

  function automatic bit [15:0] dim_cfg_address(int dimension);
    return 16'h20FC + 16'(256 * dimension);
  endfunction

  function automatic bit [15:0] interval_address(int dimension, int row, int word);
    return 16'h4000 + 16'(2048 * dimension) + 16'(32 * row) + 16'(4 * word);
  endfunction

  // parse-graph row fields
  function automatic bit [63:0] graph_row(bit [3:0] next_state, bit [1:0] length_rule, bit terminal,
                                          bit fragment, bit extract0, bit [2:0] dimension0,
                                          bit [1:0] halfword0, bit extract1, bit [2:0] dimension1,
                                          bit [1:0] halfword1, bit valid);
    bit [63:0] row;
    row = '0;
    row[3:0] = next_state;
    row[5:4] = length_rule;
    row[6] = terminal;
    row[7] = fragment;
    row[8] = extract0;
    row[11:9] = dimension0;
    row[13:12] = halfword0;
    row[14] = extract1;
    row[17:15] = dimension1;
    row[19:18] = halfword1;
    row[20] = valid;
    return row;
  endfunction

  function automatic bit [31:0] dim_cfg_value(bit base_enable, bit [4:0] base_halfword, bit [15:0] absent_value);
    return {absent_value, 10'd0, base_enable, base_halfword};
  endfunction

  function automatic bit [31:0] merge_strobes(bit [31:0] old_value, bit [31:0] data, bit [3:0] strobe);
    bit [31:0] merged;
    merged = old_value;
    for (int lane = 0; lane < 4; lane++)
      if (strobe[lane])
        merged[8*lane +: 8] = data[8*lane +: 8];
    return merged;
  endfunction

  class cls_tables;
    int         dimensions;
    bit [3:0]   class_of [256];
    bit [63:0]  graph [256];
    bit [31:0]  action [256];
    bit [31:0]  dim_cfg [MAX_DIMENSIONS];
    bit [15:0]  boundary [MAX_DIMENSIONS][BOUNDARIES];
    bit [255:0] interval [MAX_DIMENSIONS][INTERVALS];
    bit [31:0]  graph_staging;
    bit [31:0]  interval_staging [MAX_DIMENSIONS][STAGING_WORDS];
    bit [3:0]   step_limit;
    bit [31:0]  default_action;

    function new(int dimensions = 6);
      this.dimensions = dimensions;
      for (int i = 0; i < 256; i++) begin
        graph[i] = '0;
        action[i] = '0;
      end
      for (int d = 0; d < MAX_DIMENSIONS; d++) begin
        for (int x = 0; x < INTERVALS; x++)
          interval[d][x] = '0;
        for (int w = 0; w < STAGING_WORDS; w++)
          interval_staging[d][w] = '0;
      end
      graph_staging = '0;
      reset_registers();
    endfunction

    // what a core reset clears; the memories keep their contents
    function void reset_registers();
      for (int i = 0; i < 256; i++)
        class_of[i] = '0;
      for (int d = 0; d < MAX_DIMENSIONS; d++) begin
        dim_cfg[d] = '0;
        for (int i = 0; i < BOUNDARIES; i++)
          boundary[d][i] = '0;
      end
      step_limit = 4'hC;
      default_action = '0;
    endfunction

    function cls_tables copy();
      cls_tables twin;
      twin = new(dimensions);
      twin.class_of = class_of;
      twin.graph = graph;
      twin.action = action;
      twin.dim_cfg = dim_cfg;
      twin.boundary = boundary;
      twin.interval = interval;
      twin.graph_staging = graph_staging;
      twin.interval_staging = interval_staging;
      twin.step_limit = step_limit;
      twin.default_action = default_action;
      return twin;
    endfunction

    function int step_limit_count();
      return (step_limit == 0) ? 16 : int'(step_limit);
    endfunction

    // address decode, with the indices of the register found
    function register_kind_t decode(bit [15:0] address, output int index, output int row, output int word);
      bit [15:0] aligned;
      int dimension;
      aligned = {address[15:2], 2'b00};
      index = 0;
      row = 0;
      word = 0;
      if (aligned == ADDRESS_ID)
        return REGISTER_ID;
      if (aligned == ADDRESS_CONTROL)
        return REGISTER_CONTROL;
      if (aligned == ADDRESS_DEFAULT_ACTION)
        return REGISTER_DEFAULT_ACTION;
      if (aligned == ADDRESS_PACKET_COUNT)
        return REGISTER_PACKET_COUNT;
      if (aligned == ADDRESS_RESULT_COUNT)
        return REGISTER_RESULT_COUNT;
      if (aligned >= 16'h0800 && aligned < 16'h0880) begin
        index = (aligned - 16'h0800) / 4;
        return REGISTER_CLASS;
      end
      if (aligned >= 16'h1000 && aligned < 16'h1800) begin
        row = (aligned - 16'h1000) / 8;
        return aligned[2] ? REGISTER_GRAPH_HIGH : REGISTER_GRAPH_LOW;
      end
      if (aligned >= 16'h1800 && aligned < 16'h1C00) begin
        row = (aligned - 16'h1800) / 4;
        return REGISTER_ACTION;
      end
      if (aligned >= 16'h2000 && aligned < 16'h2800) begin
        dimension = (aligned - 16'h2000) / 256;
        if (dimension >= dimensions)
          return REGISTER_NONE;
        index = dimension;
        row = aligned[7:2];
        return (row == 63) ? REGISTER_DIM_CFG : REGISTER_BOUNDARY;
      end
      if (aligned >= 16'h4000 && aligned < 16'h8000) begin
        dimension = (aligned - 16'h4000) / 2048;
        if (dimension >= dimensions)
          return REGISTER_NONE;
        index = dimension;
        row = aligned[10:5];
        word = aligned[4:2];
        return REGISTER_INTERVAL;
      end
      return REGISTER_NONE;
    endfunction

    // register write; returns the response
    function int write(bit [15:0] address, bit [31:0] data, bit [3:0] strobe);
      register_kind_t kind;
      int index;
      int row;
      int word;
      bit [31:0] value;
      kind = decode(address, index, row, word);
      case (kind)
        REGISTER_ID, REGISTER_PACKET_COUNT, REGISTER_RESULT_COUNT:
          return RESPONSE_EITHER;
        REGISTER_CONTROL: begin
          value = merge_strobes({28'd0, step_limit}, data, strobe);
          step_limit = value[3:0];
        end
        REGISTER_DEFAULT_ACTION:
          default_action = merge_strobes(default_action, data, strobe);
        REGISTER_CLASS: begin
          for (int j = 0; j < 8; j++)
            value[4*j +: 4] = class_of[8*index + j];
          value = merge_strobes(value, data, strobe);
          for (int j = 0; j < 8; j++)
            class_of[8*index + j] = value[4*j +: 4];
        end
        REGISTER_GRAPH_LOW:
          graph_staging = merge_strobes(graph_staging, data, strobe);
        REGISTER_GRAPH_HIGH: begin
          if (strobe != 4'hF)
            return RESPONSE_SLVERR;
          graph[row] = {data, graph_staging};
        end
        REGISTER_ACTION: begin
          if (strobe != 4'hF)
            return RESPONSE_SLVERR;
          action[row] = data;
        end
        REGISTER_BOUNDARY: begin
          value = merge_strobes({16'd0, boundary[index][row]}, data, strobe);
          boundary[index][row] = value[15:0];
        end
        REGISTER_DIM_CFG: begin
          value = merge_strobes(dim_cfg[index], data, strobe);
          dim_cfg[index] = value & 32'hFFFF_003F;
        end
        REGISTER_INTERVAL: begin
          if (word < STAGING_WORDS) begin
            interval_staging[index][word] = merge_strobes(interval_staging[index][word], data, strobe);
          end else begin
            if (strobe != 4'hF)
              return RESPONSE_SLVERR;
            for (int w = 0; w < STAGING_WORDS; w++)
              interval[index][row][32*w +: 32] = interval_staging[index][w];
            interval[index][row][255:224] = data;
          end
        end
        default:
          return RESPONSE_SLVERR;
      endcase
      return RESPONSE_OKAY;
    endfunction

    // register read; the counters read 0 here and are checked by the caller
    function int read(bit [15:0] address, output bit [31:0] data);
      register_kind_t kind;
      int index;
      int row;
      int word;
      kind = decode(address, index, row, word);
      data = '0;
      case (kind)
        REGISTER_ID:
          data = 32'h5743_0100 + 32'(dimensions);
        REGISTER_CONTROL:
          data = {28'd0, step_limit};
        REGISTER_DEFAULT_ACTION:
          data = default_action;
        REGISTER_PACKET_COUNT, REGISTER_RESULT_COUNT:
          data = '0;
        REGISTER_CLASS:
          for (int j = 0; j < 8; j++)
            data[4*j +: 4] = class_of[8*index + j];
        REGISTER_GRAPH_LOW:
          data = graph[row][31:0];
        REGISTER_GRAPH_HIGH:
          data = graph[row][63:32];
        REGISTER_ACTION:
          data = action[row];
        REGISTER_BOUNDARY:
          data = {16'd0, boundary[index][row]};
        REGISTER_DIM_CFG:
          data = dim_cfg[index];
        REGISTER_INTERVAL:
          data = interval[index][row][32*word +: 32];
        default:
          return RESPONSE_SLVERR;
      endcase
      return RESPONSE_OKAY;
    endfunction

    function bit is_counter(bit [15:0] address);
      int index;
      int row;
      int word;
      register_kind_t kind;
      kind = decode(address, index, row, word);
      return kind == REGISTER_PACKET_COUNT || kind == REGISTER_RESULT_COUNT;
    endfunction
  endclass

  // one packet as it crosses the stream
  class cls_packet;
    bit [511:0] data [$];
    bit [63:0]  keep [$];
    bit [15:0]  tag;
    string      label;

    function new();
      tag = '0;
      label = "";
    endfunction

    function int beats();
      return data.size();
    endfunction

    function int kept_beats();
      return (data.size() < 8) ? data.size() : 8;
    endfunction

    function int received_length();
      int kept;
      kept = kept_beats();
      if (kept == 0)
        return 0;
      return 64 * (kept - 1) + $countones(keep[kept - 1]);
    endfunction

    function bit [7:0] stored_byte(int position);
      int beat;
      int lane;
      beat = position / 64;
      lane = position % 64;
      if (position < 0 || beat >= kept_beats())
        return 8'd0;
      return keep[beat][lane] ? data[beat][8*lane +: 8] : 8'd0;
    endfunction
  endclass

  class cls_outcome;
    bit [15:0]  key [MAX_DIMENSIONS];
    int         index [MAX_DIMENSIONS];
    bit [2:0]   reason;
    int         steps;
    bit         hit;
    bit [7:0]   rule;
    bit [31:0]  action;
    bit [63:0]  word;

    function string describe(int dimensions);
      string text;
      text = $sformatf("reason %0d steps %0d hit %0d rule %0d action %08h key", reason, steps, hit, rule, action);
      for (int d = 0; d < dimensions; d++)
        text = {text, $sformatf(" %04h/%0d", key[d], index[d])};
      return text;
    endfunction
  endclass

  function automatic bit [63:0] result_word(bit [15:0] tag, bit [7:0] rule, bit hit, bit [2:0] reason,
                                            bit [31:0] action);
    return {action, 4'd0, reason, hit, rule, tag};
  endfunction

  // the walk, key and match of one packet
  function automatic cls_outcome classify(cls_tables tables, cls_packet packet);
    cls_outcome outcome;
    int length;
    int state;
    int offset;
    int packet_class;
    int step;
    int highest;
    int header_length;
    bit [63:0] row;
    bit [7:0] window [8];
    bit [255:0] vector;
    bit [31:0] config_word;
    int halfword;

    outcome = new();
    length = packet.received_length();

    // key at allocation
    for (int d = 0; d < MAX_DIMENSIONS; d++) begin
      outcome.key[d] = '0;
      outcome.index[d] = 0;
    end
    for (int d = 0; d < tables.dimensions; d++) begin
      config_word = tables.dim_cfg[d];
      halfword = int'(config_word[4:0]);
      if (!config_word[5])
        outcome.key[d] = config_word[31:16];
      else if (halfword < 20)
        outcome.key[d] = {packet.stored_byte(2 * halfword), packet.stored_byte(2 * halfword + 1)};
      else
        outcome.key[d] = '0;
    end

    // walk
    state = 0;
    offset = 40;
    packet_class = int'(tables.class_of[packet.stored_byte(6)]);
    step = 1;
    forever begin
      row = tables.graph[16 * state + packet_class];
      for (int i = 0; i < 8; i++)
        window[i] = packet.stored_byte(offset + i);

      if (!row[20] || (!row[6] && (row[5:4] == LENGTH_NONE || row[5:4] == LENGTH_RESERVED))) begin
        outcome.reason = REASON_UNKNOWN;
        break;
      end

      highest = -1;
      if (!row[6])
        highest = 1;
      if (row[7] && highest < 3)
        highest = 3;
      if (row[8] && highest < 2 * int'(row[13:12]) + 1)
        highest = 2 * int'(row[13:12]) + 1;
      if (row[14] && highest < 2 * int'(row[19:18]) + 1)
        highest = 2 * int'(row[19:18]) + 1;
      if (length < 40 || (highest >= 0 && offset + highest >= length)) begin
        outcome.reason = REASON_TRUNCATED;
        break;
      end

      if (row[8] && int'(row[11:9]) < tables.dimensions)
        outcome.key[row[11:9]] = {window[2 * row[13:12]], window[2 * row[13:12] + 1]};
      if (row[14] && int'(row[17:15]) < tables.dimensions)
        outcome.key[row[17:15]] = {window[2 * row[19:18]], window[2 * row[19:18] + 1]};

      if (row[6]) begin
        outcome.reason = REASON_COMPLETE;
        break;
      end
      if (row[7] && {window[2], window[3][7:3]} != 0) begin
        outcome.reason = REASON_FRAGMENT;
        break;
      end
      header_length = (row[5:4] == LENGTH_UNITS) ? 8 * (int'(window[1]) + 1) : 8;
      if (offset + header_length >= BUFFER_BYTES) begin
        outcome.reason = REASON_PAST_512;
        break;
      end
      if (step == tables.step_limit_count()) begin
        outcome.reason = REASON_STEP_LIMIT;
        break;
      end

      state = int'(row[3:0]);
      packet_class = int'(tables.class_of[window[0]]);
      offset += header_length;
      step++;
    end
    outcome.steps = step;

    // match
    vector = '1;
    for (int d = 0; d < tables.dimensions; d++) begin
      for (int i = 0; i < BOUNDARIES; i++)
        if (tables.boundary[d][i] <= outcome.key[d])
          outcome.index[d]++;
      vector &= tables.interval[d][outcome.index[d]];
    end
    outcome.hit = 1'b0;
    outcome.rule = '0;
    outcome.action = tables.default_action;
    for (int r = 0; r < 256; r++)
      if (vector[r]) begin
        outcome.hit = 1'b1;
        outcome.rule = 8'(r);
        outcome.action = tables.action[r];
        break;
      end

    outcome.word = result_word(packet.tag, outcome.rule, outcome.hit, outcome.reason, outcome.action);
    return outcome;
  endfunction

  // stream cycles of one packet in steady state, with result_ready high
  function automatic int packet_cycles(int beats, int steps);
    int cycles;
    cycles = 2;
    if (beats > cycles)
      cycles = beats;
    if (steps > cycles)
      cycles = steps;
    return cycles;
  endfunction

  function automatic longint sequence_cycles(cls_tables tables, cls_packet packets [$]);
    longint total;
    cls_outcome outcome;
    total = 0;
    foreach (packets[i]) begin
      outcome = classify(tables, packets[i]);
      total += packet_cycles(packets[i].beats(), outcome.steps);
    end
    return total;
  endfunction

endpackage
