module pta_dispatch_select #(
  parameter int ENTRIES = 128,
  parameter int WIDTH = 7,
  localparam int INDEX = $clog2(ENTRIES),
  localparam int LOW = INDEX / 2,
  localparam int HIGH = INDEX - LOW
) (
  input  logic [ENTRIES-1:0][WIDTH-1:0]  entry,
  input  logic [(1 << LOW)-1:0]          low_select,
  input  logic [(1 << HIGH)-1:0]         high_select,
  output logic [WIDTH-1:0]               value
);

  logic [WIDTH-1:0][(1 << HIGH)-1:0][(1 << LOW)-1:0] column;
  logic [WIDTH-1:0][(1 << HIGH)-1:0] group;

  // The index arrives decoded in two halves from flip-flops, so that each select drives one
  // gate per group and bit, and the read is two levels of AND-OR.
  always_comb begin
    for (int b = 0; b < WIDTH; b++) begin
      for (int h = 0; h < (1 << HIGH); h++) begin
        for (int l = 0; l < (1 << LOW); l++) begin
          column[b][h][l] = entry[(h << LOW) + l][b];
        end
        group[b][h] = |(column[b][h] & low_select);
      end
      value[b] = |(group[b] & high_select);
    end
  end

endmodule
