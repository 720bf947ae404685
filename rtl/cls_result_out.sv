// Result FIFO and the skid buffer on the result port. A result goes straight to
// the skid buffer when the FIFO is empty and the buffer can take it, and waits
// in the FIFO otherwise. The buffer's readiness is a register, so result_ready
// only steers the two buffer registers.
module cls_result_out #(
  // Depth from the credit loop. A key takes its credit at the edge that moves
  // it out of the issue register (edge 1), its result leaves the FIFO for the
  // skid buffer at edge 8 and returns the credit there, and the issue logic can
  // spend it again for the key that moves at edge 9. One key a cycle therefore
  // holds 8 credits at once, so 8 entries keep full rate, and they also hold
  // every key in flight while result_ready is low.
  parameter int RESULT_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_reset_n,

  input  logic        result_push,
  input  logic [63:0] result_word,
  output logic        credit_return,

  output logic [63:0] result_data,
  output logic        result_valid,
  input  logic        result_ready,
  output logic        result_taken
);

  localparam int POINTER_BITS = $clog2(RESULT_DEPTH);
  localparam int FILL_BITS = $clog2(RESULT_DEPTH + 1);

  // FIFO
  logic [63:0]             entries [RESULT_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [FILL_BITS-1:0]    fill;
  logic                    fifo_empty;
  logic                    fifo_push;
  logic                    fifo_pop;

  // skid buffer
  logic        output_valid;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        buffer_ready;
  logic        offer_valid;
  logic [63:0] offer_data;
  logic        take;
  logic        advance;

  assign fifo_empty = fill == '0;
  assign buffer_ready = !skid_valid;
  assign offer_valid = fifo_empty ? result_push : 1'b1;
  assign offer_data = fifo_empty ? result_word : entries[read_pointer];
  assign take = offer_valid && buffer_ready;
  assign fifo_push = result_push && !(fifo_empty && buffer_ready);
  assign fifo_pop = !fifo_empty && buffer_ready;
  assign credit_return = take;

  function automatic logic [POINTER_BITS-1:0] next_pointer(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(RESULT_DEPTH - 1))
      next_pointer = '0;
    else
      next_pointer = pointer + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (fifo_push)
      entries[write_pointer] <= result_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (fifo_push)
        write_pointer <= next_pointer(write_pointer);
      if (fifo_pop)
        read_pointer <= next_pointer(read_pointer);
      fill <= fill + FILL_BITS'(fifo_push) - FILL_BITS'(fifo_pop);
    end
  end

  // port registers
  assign advance = !output_valid || result_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      skid_valid <= 1'b0;
      result_data <= '0;
      skid_data <= '0;
    end else if (advance) begin
      if (skid_valid) begin
        output_valid <= 1'b1;
        skid_valid <= 1'b0;
        result_data <= skid_data;
      end else begin
        output_valid <= take;
        if (take)
          result_data <= offer_data;
      end
    end else if (take) begin
      skid_valid <= 1'b1;
      skid_data <= offer_data;
    end
  end

  // The port falls with the reset itself, not at the next edge. Its gate
  // takes a synchronizer of its own beside the pin.
  assign result_valid = output_valid && port_reset_n;

  always_ff @(posedge clk) begin
    if (!rst_n)
      result_taken <= 1'b0;
    else
      result_taken <= output_valid && result_ready;
  end

  // assertions
  assert property (@(posedge clk) disable iff (!rst_n)
    !(fifo_push && fill == FILL_BITS'(RESULT_DEPTH)));

  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(result_push && fifo_empty && buffer_ready && advance) || result_valid);

endmodule
