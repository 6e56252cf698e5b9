module pta_crc16 (
  input  logic [15:0] state,
  input  logic [127:0] data,
  input  logic [3:0] first,
  input  logic [3:0] last,
  output logic [15:0] crc
);

  import pta_pkg::*;

  logic [127:0] window;
  logic [15:0] register;
  logic feedback;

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

  // lane 0 first, most significant bit first
  always_comb begin
    register = 16'd0;
    for (int lane = 0; lane < 16; lane++) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        feedback = register[15] ^ window[8*lane + bit_index];
        register = {register[14:0], 1'b0} ^ (feedback ? CRC16_POLYNOMIAL : 16'd0);
      end
    end
  end

  // A suffix of one byte has no second lane for the state, and its low byte only moves up by eight bits.
  assign crc = (first == 4'd15) ? register ^ {state[7:0], 8'd0} : register;

endmodule
