// Header buffer: two banks chosen by context bit 0, each two SRAMs wide (bytes
// 0 to 31 and 32 to 63), one row per context and beat. A write takes both
// SRAMs of its bank, a window read only the half that holds it, and the 8-byte
// window is selected from the read data in the cycle after the read.
module cls_header_buffer (
  input  logic         clk,
  input  logic         rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_enable,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [1:0]   write_banks,
  input  logic [5:0]   write_row,
  input  logic [511:0] write_data,

  input  logic         read_valid,
  input  logic [3:0]   read_context,
  input  logic [5:0]   read_offset,
  output logic [63:0]  window
);

  logic [3:0]   write_hit;
  logic [3:0]   read_hit;
  logic [3:0]   enable_q;
  logic [3:0]   write_q;
  logic [5:0]   address_q [4];
  logic [255:0] read_data [4];

  logic [3:0]   select2_q;
  logic [3:0]   select3_q;

  // SRAM pins, index {bank, half}
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      write_hit[s] = write_banks[s[1]];
      read_hit[s]  = read_valid & (read_context[0] == s[1]) & (read_offset[2] == s[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= '0;
    end else begin
      enable_q <= write_hit | read_hit;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= write_hit;
    for (int s = 0; s < 4; s++) begin
      address_q[s] <= write_hit[s] ? write_row : {read_context[3:1], read_offset[5:3]};
    end
  end

  for (genvar s = 0; s < 4; s++) begin : srams
    cls_sram_64x256 u_sram (
      .clk        (clk),
      .test_enable(test_enable),
      .enable     (enable_q[s]),
      .write      (write_q[s]),
      .address    (address_q[s]),
      .write_data (write_data[256 * (s % 2) +: 256]),
      .read_data  (read_data[s])
    );
  end

  // Window select, {bank, half, word}
  always_ff @(posedge clk) begin
    select2_q <= {read_context[0], read_offset[2:0]};
    select3_q <= select2_q;
  end

  assign window = read_data[select3_q[3:2]][64 * select3_q[1:0] +: 64];

endmodule
