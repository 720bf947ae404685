// Packet builder, table set-ups and random source for the willemite_cls testbench
package cls_traffic_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import cls_model_pkg::*;

  localparam bit [7:0] PROTOCOL_HOP_BY_HOP = 8'd0;
  localparam bit [7:0] PROTOCOL_TCP = 8'd6;
  localparam bit [7:0] PROTOCOL_UDP = 8'd17;
  localparam bit [7:0] PROTOCOL_ROUTING = 8'd43;
  localparam bit [7:0] PROTOCOL_FRAGMENT = 8'd44;
  localparam bit [7:0] PROTOCOL_ESP = 8'd50;
  localparam bit [7:0] PROTOCOL_ICMPV6 = 8'd58;
  localparam bit [7:0] PROTOCOL_NONE = 8'd59;
  localparam bit [7:0] PROTOCOL_DESTINATION = 8'd60;
  localparam bit [7:0] PROTOCOL_UNASSIGNED = 8'd253;
  localparam bit [7:0] PROTOCOL_RESERVED_RULE = 8'd254;

  // xorshift64*, so that every simulator draws the same sequence
  class cls_random;
    bit [63:0] state;

    function new(int unsigned seed);
      state = {32'h9E37_79B9, seed} ^ 64'hD1B5_4A32_D192_ED03;
      if (state == 0)
        state = 64'd1;
      repeat (4)
        void'(next());
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    // inclusive range
    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function bit [255:0] vector(int percent);
      bit [255:0] bits;
      for (int i = 0; i < 256; i++)
        bits[i] = chance(percent);
      return bits;
    endfunction
  endclass

  // one header of a chain
  class cls_header;
    bit [7:0] protocol;
    int       units;
    int       segments;
    int       fragment_offset;
    bit       more;

    function new(bit [7:0] protocol, int size = 1);
      this.protocol = protocol;
      units = size;
      segments = size;
      fragment_offset = 0;
      more = 1'b1;
    endfunction

    function int bytes();
      case (protocol)
        PROTOCOL_HOP_BY_HOP, PROTOCOL_DESTINATION:
          return 8 * units;
        PROTOCOL_ROUTING:
          return 8 + 16 * segments;
        PROTOCOL_FRAGMENT:
          return 8;
        PROTOCOL_TCP:
          return 20;
        PROTOCOL_UDP, PROTOCOL_ICMPV6:
          return 8;
        default:
          return 0;
      endcase
    endfunction

    function bit is_extension();
      return protocol == PROTOCOL_HOP_BY_HOP || protocol == PROTOCOL_DESTINATION ||
             protocol == PROTOCOL_ROUTING || protocol == PROTOCOL_FRAGMENT;
    endfunction
  endclass

  function automatic cls_header make_header(bit [7:0] protocol, int size = 1);
    cls_header header;
    header = new(protocol, size);
    return header;
  endfunction

  function automatic cls_header fragment_header(int offset, bit more);
    cls_header header;
    header = new(PROTOCOL_FRAGMENT);
    header.fragment_offset = offset;
    header.more = more;
    return header;
  endfunction

  class cls_builder;
    cls_random random;
    byte unsigned bytes [$];
    bit [15:0] ports [6] = '{16'd22, 16'd80, 16'd443, 16'd53, 16'd8080, 16'd179};

    function new(cls_random random);
      this.random = random;
    endfunction

    function bit [15:0] port();
      return random.chance(60) ? ports[random.range(0, 5)] : 16'(random.next());
    endfunction

    function void push_random(int count);
      repeat (count)
        bytes.push_back(8'(random.next()));
    endfunction

    function void push_halfword(bit [15:0] value);
      bytes.push_back(value[15:8]);
      bytes.push_back(value[7:0]);
    endfunction

    function void base(bit [7:0] next_header, int payload_length);
      bit [19:0] flow_label;
      flow_label = 20'(random.next());
      bytes.push_back(8'h60);
      bytes.push_back({4'(random.next()), flow_label[19:16]});
      push_halfword(flow_label[15:0]);
      push_halfword(16'(payload_length));
      bytes.push_back(next_header);
      bytes.push_back(8'(random.range(1, 255)));
      push_random(32);
    endfunction

    function void header(cls_header item, bit [7:0] next_header);
      int offset;
      case (item.protocol)
        PROTOCOL_HOP_BY_HOP, PROTOCOL_DESTINATION: begin
          bytes.push_back(next_header);
          bytes.push_back(8'(item.units - 1));
          push_random(8 * item.units - 2);
        end
        PROTOCOL_ROUTING: begin
          bytes.push_back(next_header);
          bytes.push_back(8'(2 * item.segments));
          bytes.push_back(8'd4);
          bytes.push_back(8'(random.range(0, item.segments)));
          push_random(4 + 16 * item.segments);
        end
        PROTOCOL_FRAGMENT: begin
          offset = item.fragment_offset;
          bytes.push_back(next_header);
          bytes.push_back(8'd0);
          push_halfword({13'(offset), 2'b00, item.more});
          push_random(4);
        end
        PROTOCOL_TCP: begin
          push_halfword(port());
          push_halfword(port());
          push_random(16);
        end
        PROTOCOL_UDP: begin
          push_halfword(port());
          push_halfword(port());
          push_random(4);
        end
        PROTOCOL_ICMPV6: begin
          bytes.push_back(8'(random.chance(50) ? 128 + random.range(0, 8) : random.range(0, 4)));
          bytes.push_back(8'(random.range(0, 3)));
          push_random(6);
        end
        default: ;
      endcase
    endfunction

    // base header, the chain and its upper-layer header
    function void chain(cls_header headers [$], cls_header upper);
      bytes.delete();
      base(headers.size() > 0 ? headers[0].protocol : upper.protocol, 0);
      foreach (headers[i])
        header(headers[i], (i + 1 < headers.size()) ? headers[i + 1].protocol : upper.protocol);
      header(upper, 8'd0);
    endfunction

    // cut or pad to length bytes and split into beats; keep covers the bytes sent
    function cls_packet packet(int length);
      cls_packet result;
      int beats;
      result = new();
      while (bytes.size() < length)
        bytes.push_back(8'(random.next()));
      beats = (length + 63) / 64;
      if (beats == 0)
        beats = 1;
      for (int k = 0; k < beats; k++) begin
        bit [511:0] data;
        bit [63:0] keep;
        data = '0;
        keep = '0;
        for (int i = 0; i < 64; i++) begin
          if (64 * k + i < length) begin
            data[8*i +: 8] = bytes[64*k + i];
            keep[i] = 1'b1;
          end else if (random.chance(50)) begin
            // bytes without keep carry junk, which must be stored as zero
            data[8*i +: 8] = 8'(random.next());
          end
        end
        result.data.push_back(data);
        result.keep.push_back(keep);
      end
      return result;
    endfunction

    function int chain_length();
      return bytes.size();
    endfunction
  endclass

  // a random chain of count extension headers
  function automatic void random_chain(cls_random random, int count, output cls_header headers [$],
                                       output cls_header upper);
    cls_header item;
    headers.delete();
    for (int i = 0; i < count; i++) begin
      case (random.range(0, 4))
        0: item = new(PROTOCOL_HOP_BY_HOP, random.range(1, 4));
        1: item = new(PROTOCOL_ROUTING, random.range(0, 4));
        2: item = new(PROTOCOL_DESTINATION, random.range(1, 4));
        3: item = fragment_header(0, 1'b1);
        default: item = fragment_header(random.chance(70) ? 0 : random.range(1, 8191), random.chance(50));
      endcase
      headers.push_back(item);
    end
    case (random.range(0, 9))
      0, 1, 2, 3: upper = new(PROTOCOL_TCP);
      4, 5: upper = new(PROTOCOL_UDP);
      6: upper = new(PROTOCOL_ICMPV6);
      7: upper = new(PROTOCOL_NONE);
      8: upper = new(PROTOCOL_ESP);
      default: upper = new(PROTOCOL_UNASSIGNED);
    endcase
  endfunction

  // a packet from its first beat to its result
  class cls_flight;
    cls_packet  packet;
    cls_outcome outcome;
    int         version_low;
    longint     first_cycle;
    longint     last_cycle;
    longint     result_cycle;

    function new(cls_packet packet, int version_low, longint first_cycle);
      this.packet = packet;
      this.version_low = version_low;
      this.first_cycle = first_cycle;
      last_cycle = -1;
      result_cycle = -1;
      outcome = null;
    endfunction
  endclass

  // table contents and the rows a set-up writes
  class cls_setup;
    cls_tables tables;
    int        states;
    int        boundary_count [MAX_DIMENSIONS];
    int        live_rules [$];

    function new(int dimensions);
      tables = new(dimensions);
      states = 1;
      for (int d = 0; d < MAX_DIMENSIONS; d++)
        boundary_count[d] = 0;
    endfunction

    function void graph_rows(output int rows [$]);
      rows.delete();
      for (int row = 0; row < 16 * states; row++)
        rows.push_back(row);
    endfunction

    function void interval_rows(int dimension, output int rows [$]);
      rows.delete();
      for (int row = 63 - boundary_count[dimension]; row < 64; row++)
        rows.push_back(row);
    endfunction
  endclass

  // The standard set-up classifies a real IPv6 chain. With scramble set, classes, states,
  // fields, key selections, boundaries and rule vectors are drawn at random.
  function automatic cls_setup make_setup(int dimensions, cls_random random, bit scramble);
    cls_setup setup;
    cls_tables tables;
    bit [7:0] protocols [10];
    int class_number [10];
    int used [16];
    bit [63:0] row;
    int pick;
    int densities [10] = '{0, 8, 8, 50, 50, 90, 90, 100, 100, 100};
    int density;

    setup = new(dimensions);
    tables = setup.tables;
    protocols = '{PROTOCOL_HOP_BY_HOP, PROTOCOL_ROUTING, PROTOCOL_FRAGMENT, PROTOCOL_DESTINATION, PROTOCOL_TCP,
                  PROTOCOL_UDP, PROTOCOL_ICMPV6, PROTOCOL_NONE, PROTOCOL_UNASSIGNED, PROTOCOL_RESERVED_RULE};

    // classes: 1 to 10 in order, or a random permutation of 1 to 15
    for (int c = 0; c < 16; c++)
      used[c] = 0;
    for (int p = 0; p < 10; p++) begin
      if (scramble) begin
        do
          pick = random.range(1, 15);
        while (used[pick] != 0);
        used[pick] = 1;
        class_number[p] = pick;
      end else begin
        class_number[p] = p + 1;
      end
      tables.class_of[protocols[p]] = 4'(class_number[p]);
    end
    if (scramble)
      for (int v = 0; v < 256; v++)
        if (random.chance(3))
          tables.class_of[v] = 4'(random.range(0, 15));

    // parse graph: state 0 follows the base header, the others follow an extension header
    setup.states = scramble ? random.range(1, 3) : 2;
    for (int state = 0; state < setup.states; state++) begin
      int next_state;
      // rows of other classes are not valid, with junk in the other bits
      for (int c = 0; c < 16; c++) begin
        row = {random.next(), random.next()};
        row[20] = 1'b0;
        tables.graph[16 * state + c] = scramble ? row : 64'd0;
      end
      next_state = (setup.states > 1) ? 1 : 0;
      for (int p = 0; p < 10; p++) begin
        if (scramble)
          next_state = random.range(0, setup.states - 1);
        case (protocols[p])
          PROTOCOL_HOP_BY_HOP:
            row = graph_row(4'(next_state), LENGTH_UNITS, 0, 0, 0, 0, 0, 0, 0, 0, state == 0 || scramble);
          PROTOCOL_ROUTING:
            row = graph_row(4'(next_state), LENGTH_UNITS, 0, 0, 1, 3'd5, 2'd1, 0, 0, 0, 1);
          PROTOCOL_FRAGMENT:
            row = graph_row(4'(next_state), LENGTH_EIGHT, 0, 1, 1, 3'd5, 2'd1, 0, 0, 0, 1);
          PROTOCOL_DESTINATION:
            row = graph_row(4'(next_state), LENGTH_UNITS, 0, 0, 0, 0, 0, 0, 0, 0, 1);
          PROTOCOL_TCP, PROTOCOL_UDP:
            row = graph_row(0, LENGTH_NONE, 1, 0, 1, 3'd3, 2'd0, 1, 3'd4, 2'd1, 1);
          PROTOCOL_ICMPV6:
            row = graph_row(0, LENGTH_NONE, 1, 0, 1, 3'd3, 2'd0, 1, 3'd7, 2'd1, 1);
          PROTOCOL_NONE:
            row = graph_row(0, LENGTH_NONE, 1, 0, 0, 0, 0, 0, 0, 0, 1);
          PROTOCOL_UNASSIGNED:
            row = graph_row(0, LENGTH_NONE, 0, 0, 0, 0, 0, 0, 0, 0, 1);
          default:
            row = graph_row(0, LENGTH_RESERVED, 0, 0, 0, 0, 0, 0, 0, 0, 1);
        endcase
        if (scramble) begin
          row[8] = random.chance(50);
          row[11:9] = 3'(random.range(0, 7));
          row[13:12] = 2'(random.range(0, 3));
          row[14] = random.chance(50);
          row[17:15] = 3'(random.range(0, 7));
          row[19:18] = 2'(random.range(0, 3));
          if (random.chance(5))
            row[20] = 1'b0;
          if (random.chance(5))
            row[6] = ~row[6];
          if (random.chance(5))
            row[7] = 1'b1;
          if (random.chance(5))
            row[5:4] = 2'(random.range(0, 3));
        end
        tables.graph[16 * state + class_number[p]] = row | {32'(random.next()) & 32'hFFE0_0000, 32'd0};
      end
    end

    // key selections: addresses, flow label and header fields
    for (int d = 0; d < dimensions; d++) begin
      case (d)
        0: tables.dim_cfg[d] = dim_cfg_value(1, 5'(12 + random.range(0, 7)), 16'h0);
        1: tables.dim_cfg[d] = dim_cfg_value(1, 5'(4 + random.range(0, 7)), 16'h0);
        2: tables.dim_cfg[d] = dim_cfg_value(1, 5'd1, 16'h0);
        3, 4: tables.dim_cfg[d] = dim_cfg_value(0, 5'd0, 16'hFFFF);
        5: tables.dim_cfg[d] = dim_cfg_value(0, 5'd0, 16'h0000);
        default: tables.dim_cfg[d] = dim_cfg_value(1, 5'd3, 16'h1234);
      endcase
      if (scramble)
        tables.dim_cfg[d] = dim_cfg_value(random.chance(60), 5'(random.range(0, 31)), 16'(random.next()));
    end

    // boundaries: a few per dimension, in any order, the rest stay 0
    for (int d = 0; d < dimensions; d++) begin
      setup.boundary_count[d] = scramble ? random.range(0, 10) : 4;
      for (int i = 0; i < setup.boundary_count[d]; i++) begin
        case (random.range(0, 5))
          0: tables.boundary[d][i] = 16'(random.range(1, 600));
          1: tables.boundary[d][i] = 16'hFFFF;
          2: tables.boundary[d][i] = (i > 0) ? tables.boundary[d][i - 1] : 16'd23;
          default: tables.boundary[d][i] = 16'(random.next());
        endcase
        if (tables.boundary[d][i] == 0)
          tables.boundary[d][i] = 16'd1;
      end
    end

    // rules: a set of live rules, with 0 and 255 among them
    setup.live_rules.push_back(0);
    setup.live_rules.push_back(255);
    repeat (scramble ? random.range(4, 30) : 14) begin
      bit known;
      pick = random.range(1, 254);
      known = 1'b0;
      foreach (setup.live_rules[i])
        if (setup.live_rules[i] == pick)
          known = 1'b1;
      if (!known)
        setup.live_rules.push_back(pick);
    end
    // in the standard set-up about one key in eight misses every rule
    for (int d = 0; d < dimensions; d++)
      for (int x = 63 - setup.boundary_count[d]; x < 64; x++) begin
        density = scramble ? densities[random.range(0, 9)] : 70;
        tables.interval[d][x] = '0;
        foreach (setup.live_rules[i])
          tables.interval[d][x][setup.live_rules[i]] = random.chance(density);
      end
    foreach (setup.live_rules[i])
      tables.action[setup.live_rules[i]] = random.next();
    tables.default_action = random.next() | 32'h1;
    tables.step_limit = scramble ? 4'(random.chance(30) ? random.range(0, 15) : 0) : 4'hC;
    return setup;
  endfunction

endpackage
