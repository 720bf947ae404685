// Header stream input. A beat is accepted into the port registers, and its
// header-buffer write is requested in the same cycle so that the buffer writes
// it one cycle later. Each packet gets a context from the bank with fewer
// unfinished contexts, chosen a cycle ahead, and the beat record that follows
// each accepted beat carries the received length to the walker.
module cls_stream_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_reset_n,

  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [15:0]  s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  input  logic         release_valid,
  input  logic [3:0]   release_context,

  output logic [1:0]   write_banks,
  output logic [5:0]   write_row,

  output logic         beat_valid,
  output logic         beat_first,
  output logic         beat_kept,
  output logic         beat_last,
  output logic [3:0]   beat_context,
  output logic [9:0]   beat_length,
  output logic [511:0] beat_data,
  output logic [15:0]  beat_tag,

  output logic         packet_accepted
);

  logic         ready_q;
  logic         in_packet_q;
  logic [3:0]   beat_count_q;
  logic [3:0]   context_q;
  logic [15:0]  busy_q;
  logic         last_bank_q;
  logic         candidate_valid_q;
  logic [3:0]   candidate_q;

  logic         accept;
  logic         first;
  logic         write_armed;
  logic         write_valid;
  logic [3:0]   write_context;
  logic [2:0]   write_beat;
  logic         next_first;

  logic [3:0]   bank_load [2];
  logic         choose_bank1;
  logic         candidate_valid;
  logic [3:0]   candidate;

  logic [511:0] data_q;
  logic [63:0]  keep_q;
  logic         last_q;
  logic [15:0]  user_q;
  logic         accepted_q;
  logic         accepted_first_q;
  logic         accepted_kept_q;
  logic [3:0]   accepted_context_q;
  logic [2:0]   accepted_beat_q;
  logic [6:0]   kept_bytes;

  assign accept = s_axis_tvalid & ready_q;
  assign first  = !in_packet_q;

  // Header-buffer write request. Beats after the eighth are dropped, and
  // s_axis_tvalid enters last because it arrives late from the port.
  assign write_armed   = ready_q & (first | !beat_count_q[3]);
  assign write_context = first ? candidate_q : context_q;
  assign write_beat    = first ? 3'd0 : beat_count_q[2:0];
  assign write_valid   = s_axis_tvalid & write_armed;
  assign write_banks   = {2{s_axis_tvalid}} & {write_armed & write_context[0], write_armed & !write_context[0]};
  assign write_row     = {write_context[3:1], write_beat};

  // Packet state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet_q  <= 1'b0;
      beat_count_q <= '0;
    end else if (accept) begin
      in_packet_q <= !s_axis_tlast;
      if (first) begin
        beat_count_q <= 4'd1;
      end else if (!beat_count_q[3]) begin
        beat_count_q <= beat_count_q + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && first) begin
      context_q <= candidate_q;
    end
  end

  // Context allocation
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_load[b] = '0;
      for (int i = 0; i < 8; i++) begin
        bank_load[b] = bank_load[b] + {3'd0, busy_q[2 * i + b]};
      end
    end
  end

  assign choose_bank1 = (bank_load[1] < bank_load[0]) | ((bank_load[1] == bank_load[0]) & !last_bank_q);

  always_comb begin
    candidate_valid = 1'b0;
    candidate       = {3'd0, choose_bank1};
    for (int i = 7; i >= 0; i--) begin
      if (!busy_q[2 * i + choose_bank1]) begin
        candidate_valid = 1'b1;
        candidate       = {3'(i), choose_bank1};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q            <= '0;
      last_bank_q       <= 1'b1;
      candidate_valid_q <= 1'b0;
      candidate_q       <= '0;
    end else begin
      for (int c = 0; c < 16; c++) begin
        if (accept && first && candidate_q == 4'(c)) begin
          busy_q[c] <= 1'b1;
        end else if (release_valid && release_context == 4'(c)) begin
          busy_q[c] <= 1'b0;
        end
      end
      if (accept && first) begin
        last_bank_q <= candidate_q[0];
      end
      candidate_valid_q <= candidate_valid;
      candidate_q       <= candidate;
    end
  end

  // Ready for the next cycle. It needs this cycle's tlast from the port, since a
  // one-beat packet must be followed by a cycle with ready low. A first beat
  // also needs a free context, and the candidate formed now is the one it gets.
  assign next_first = accept ? s_axis_tlast : !in_packet_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !(accept & first & s_axis_tlast) & (!next_first | candidate_valid);
    end
  end

  // A synchronizer of its own beside the pin drops ready as soon as the reset
  // asserts, because the assertion path has only the port budgets to cross.
  assign s_axis_tready = ready_q & port_reset_n;

  // Port registers
  always_ff @(posedge clk) begin
    data_q <= s_axis_tdata;
    keep_q <= s_axis_tkeep;
    last_q <= s_axis_tlast;
    user_q <= s_axis_tuser;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_q       <= 1'b0;
      accepted_first_q <= 1'b0;
      accepted_kept_q  <= 1'b0;
    end else begin
      accepted_q       <= accept;
      accepted_first_q <= accept & first;
      accepted_kept_q  <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    accepted_context_q <= write_context;
    accepted_beat_q    <= write_beat;
  end

  // Beat record
  always_comb begin
    kept_bytes = '0;
    for (int i = 0; i < 64; i++) begin
      kept_bytes = kept_bytes + {6'd0, keep_q[i]};
    end
  end

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      beat_data[8 * i +: 8] = keep_q[i] ? data_q[8 * i +: 8] : 8'd0;
    end
  end

  assign beat_valid      = accepted_q;
  assign beat_first      = accepted_first_q;
  assign beat_kept       = accepted_kept_q;
  assign beat_last       = last_q;
  assign beat_context    = accepted_context_q;
  assign beat_length     = {1'b0, accepted_beat_q, 6'd0} + {3'd0, kept_bytes};
  assign beat_tag        = user_q;
  assign packet_accepted = accepted_first_q;

  assert property (@(posedge clk) disable iff (!rst_n)
    !(accept && first && (!candidate_valid_q || busy_q[candidate_q])));

endmodule
