module pta_dispatch_select #(
  parameter int ENTRIES = 128,
  parameter int WIDTH = 7,
  localparam int INDEX = $clog2(ENTRIES),
  localparam int LEVELS = INDEX / 2
) (
  input  logic [ENTRIES-1:0][WIDTH-1:0]  entry,
  input  logic [INDEX-1:0]               index,
  output logic [WIDTH-1:0]               value
);

  // first node of each level, the entries being level 0
  function automatic int level_base(input int level);
    int base;
    base = 0;
    for (int l = 0; l < level; l++)
      base += ENTRIES >> (2 * l);
    return base;
  endfunction

  localparam int NODES = level_base(LEVELS + 1);

  logic [NODES-1:0][WIDTH-1:0] node;

  assign node[ENTRIES-1:0] = entry;

  // The read is a tree of four-way kit multiplexers on pairs of index bits, from flip-flops. Synthesis
  // builds a wide select from two-input gates at about six times the cell count.
  for (genvar level = 1; level <= LEVELS; level++) begin : tree
    for (genvar n = 0; n < (ENTRIES >> (2 * level)); n++) begin : group
      for (genvar b = 0; b < WIDTH; b++) begin : lane
        pta_mux4 mux (
          .data({node[level_base(level - 1) + 4 * n + 3][b], node[level_base(level - 1) + 4 * n + 2][b],
                 node[level_base(level - 1) + 4 * n + 1][b], node[level_base(level - 1) + 4 * n][b]}),
          .select(index[2 * level - 2 +: 2]),
          .value(node[level_base(level) + n][b])
        );
      end
    end
  end

  // an odd index width ends with a two-way select
  if (INDEX % 2 == 1) begin : last
    assign value = index[INDEX-1] ? node[NODES-1] : node[NODES-2];
  end else begin : single
    assign value = node[NODES-1];
  end

endmodule
