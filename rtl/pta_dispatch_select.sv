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

  // The read is a tree of four-way kit multiplexers on pairs of index bits, from flip-flops. Synthesis
  // builds a wide select from two-input gates at about six times the cell count.
  for (genvar level = 0; level <= LEVELS; level++) begin : tree
    logic [(ENTRIES >> (2 * level))-1:0][WIDTH-1:0] node;

    if (level == 0) begin : leaves
      assign node = entry;
    end else begin : muxes
      for (genvar n = 0; n < (ENTRIES >> (2 * level)); n++) begin : group
        for (genvar b = 0; b < WIDTH; b++) begin : lane
          pta_mux4 mux (
            .data({tree[level-1].node[4*n+3][b], tree[level-1].node[4*n+2][b],
                   tree[level-1].node[4*n+1][b], tree[level-1].node[4*n][b]}),
            .select(index[2*level-2 +: 2]),
            .value(node[n][b])
          );
        end
      end
    end
  end

  // an odd index width ends with a two-way select
  if (INDEX % 2 == 1) begin : last
    assign value = index[INDEX-1] ? tree[LEVELS].node[1] : tree[LEVELS].node[0];
  end else begin : single
    assign value = tree[LEVELS].node[0];
  end

endmodule
