module pta_crc16 (
  input  logic [15:0] state,
  input  logic [127:0] data,
  input  logic [3:0] first,
  input  logic [3:0] last,
  output logic [15:0] crc
);

  import pta_pkg::*;

  // Row i marks the window bits whose parity is bit i of the CRC of the window, from a zero register,
  // lane 0 first and most significant bit first. Each bit then comes from one balanced XOR tree.
  typedef logic [15:0][127:0] matrix_t;

  function automatic matrix_t window_matrix();
    matrix_t rows;
    logic [15:0] register;
    logic feedback;
    rows = '0;
    for (int position = 0; position < 128; position++) begin
      register = 16'd0;
      for (int lane = 0; lane < 16; lane++) begin
        for (int bit_index = 7; bit_index >= 0; bit_index--) begin
          feedback = register[15] ^ (8 * lane + bit_index == position);
          register = {register[14:0], 1'b0} ^ (feedback ? CRC16_POLYNOMIAL : 16'd0);
        end
      end
      for (int row = 0; row < 16; row++)
        rows[row][position] = register[row];
    end
    return rows;
  endfunction

  localparam matrix_t WINDOW_MATRIX = window_matrix();

  logic [127:0] window;

  // The state enters as the two message bytes at the first lane, which equals starting the register
  // from it. Lanes after the last one enter as zeros, so with last below 15 the result is the CRC
  // times x^(8 (15 - last)) modulo the polynomial, and the caller divides that factor out.
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      if (4'(lane) >= first && 4'(lane) <= last)
        window[8*lane +: 8] = data[8*lane +: 8];
      else
        window[8*lane +: 8] = 8'd0;
      if (4'(lane) == first)
        window[8*lane +: 8] = window[8*lane +: 8] ^ state[15:8];
      if (4'(lane) == first + 4'd1 && first != 4'd15)
        window[8*lane +: 8] = window[8*lane +: 8] ^ state[7:0];
    end
  end

  // A suffix of one byte has no second lane for the state, and its low byte only moves up by eight bits.
  always_comb begin
    for (int row = 0; row < 16; row++)
      crc[row] = ^(window & WINDOW_MATRIX[row]);
    if (first == 4'd15)
      crc = crc ^ {state[7:0], 8'd0};
  end

endmodule
