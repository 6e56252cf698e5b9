module pta_crc32c (
  input  logic [31:0] crc_in,
  input  logic [127:0] data,
  input  logic [3:0] first,
  input  logic [4:0] after,
  input  logic [15:0] lanes,
  output logic [31:0] crc_out,
  output logic [7:0] residue_miss
);

  localparam logic [31:0] POLY = 32'h82F6_3B78;
  localparam logic [31:0] RESIDUE = 32'hB798_B438;

  function automatic logic [31:0] advance(input logic [31:0] state, input logic [127:0] bytes, input int count);
    for (int i = 0; i < 8 * count; i++) begin
      if (state[0] ^ bytes[i])
        state = (state >> 1) ^ POLY;
      else
        state = state >> 1;
    end
    return state;
  endfunction

  function automatic logic [31:0][127:0] crc_matrix();
    logic [31:0][127:0] matrix;
    logic [31:0] column;
    matrix = '0;
    for (int i = 0; i < 128; i++) begin
      column = advance(32'h0, 128'(1) << i, 16);
      for (int k = 0; k < 32; k++)
        matrix[k][i] = column[k];
    end
    return matrix;
  endfunction

  // a region that ends inside a line is checked against the residue moved on by the zero bytes after it,
  // and a region that goes on always covers its line to the end
  function automatic logic [15:0][31:0] residue_table();
    logic [15:0][31:0] residues;
    for (int zeros = 0; zeros < 16; zeros++)
      residues[zeros] = advance(RESIDUE, 128'h0, zeros);
    return residues;
  endfunction

  localparam logic [31:0][127:0] MATRIX = crc_matrix();
  localparam logic [15:0][31:0] RESIDUES = residue_table();

  logic [4:0] length;
  logic [127:0] state_lanes;
  logic [127:0] message;
  logic [31:0][3:0] pair_low;
  logic [31:0][3:0] pair_high;
  logic [31:0][15:0] nibble_sum;
  logic [31:0][31:0] terms;
  logic [31:0] shifted_state;
  logic [31:0] product;
  logic [31:0] residue_difference;

  // The line ends at lane 15, so the update runs over lanes first to 15 and the covered bytes are
  // followed by 16 - after zero bytes. The covered lanes, first to after - 1, come decoded in lanes.
  always_comb begin
    length = 5'd16 - 5'(first);
    state_lanes = 128'(crc_in) << (8 * first);
    for (int lane = 0; lane < 16; lane++) begin
      message[8*lane +: 8] = state_lanes[8*lane +: 8];
      if (lanes[lane])
        message[8*lane +: 8] = data[8*lane +: 8] ^ state_lanes[8*lane +: 8];
    end

    // state bytes that find no message byte
    case (length)
      5'd1: shifted_state = crc_in >> 8;
      5'd2: shifted_state = crc_in >> 16;
      5'd3: shifted_state = crc_in >> 24;
      default: shifted_state = 32'h0;
    endcase
  end

  // Each row of the matrix is summed as one xor term per four-bit group of the message, and the sums
  // of every subset of a group are formed once for all rows.
  always_comb begin
    for (int group = 0; group < 32; group++) begin
      pair_low[group] = {^message[4*group +: 2], message[4*group +: 2], 1'b0};
      pair_high[group] = {^message[4*group+2 +: 2], message[4*group+2 +: 2], 1'b0};
      for (int subset = 0; subset < 16; subset++)
        nibble_sum[group][subset] = pair_low[group][subset % 4] ^ pair_high[group][subset / 4];
    end

    for (int k = 0; k < 32; k++) begin
      for (int group = 0; group < 32; group++)
        terms[k][group] = nibble_sum[group][MATRIX[k][4*group +: 4]];
      product[k] = ^terms[k];
    end
  end

  // a region end always covers a byte, so the check leaves out the select for an empty pass
  assign crc_out = (after == 5'(first)) ? crc_in : (product ^ shifted_state);

  // the residue compare is left in groups of four bits, which the caller registers
  assign residue_difference = product ^ RESIDUES[4'(5'd16 - after)] ^ shifted_state;

  always_comb begin
    for (int group = 0; group < 8; group++)
      residue_miss[group] = |residue_difference[4*group +: 4];
  end

endmodule
