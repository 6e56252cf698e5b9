module pta_dispatch_free #(
  parameter int ENGINES = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                take,
  input  pta_pkg::page_op_t [ENGINES-1:0]     page_op,
  input  logic                                walk_free,
  input  pta_pkg::page_t                      walk_free_page,
  output logic                                alloc_valid,
  output pta_pkg::page_t                      alloc_page
);

  import pta_pkg::*;

  localparam int GROUPS = PAGES / 8;

  logic [PAGES-1:0] used_map;
  logic [PAGES-1:0] released;
  logic [PAGES-1:0] claimed;
  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0][2:0] group_low;
  logic [3:0] first_group;
  logic found;
  page_t lowest;
  logic refill;
  logic spare_valid;
  page_t spare_page;

  // pages returned this cycle
  logic [ENGINES:0][PAGES-1:0] release_select;

  for (genvar e = 0; e < ENGINES; e++) begin : engine
    pta_dispatch_decode #(
      .ENTRIES(PAGES)
    ) release_decode (
      .enable(page_op[e].free),
      .all(1'b0),
      .index(page_op[e].free_page),
      .select(release_select[e])
    );
  end

  pta_dispatch_decode #(
    .ENTRIES(PAGES)
  ) walk_decode (
    .enable(walk_free),
    .all(1'b0),
    .index(walk_free_page),
    .select(release_select[ENGINES])
  );

  always_comb begin
    released = '0;
    for (int e = 0; e <= ENGINES; e++) begin
      released = released | release_select[e];
    end
  end

  // lowest free page, two levels
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = !(&used_map[8*g +: 8]);
      group_low[g] = '0;
      for (int b = 7; b >= 0; b--) begin
        if (!used_map[8*g + b]) begin
          group_low[g] = 3'(b);
        end
      end
    end
    first_group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        first_group = 4'(g);
      end
    end
    found = |group_any;
    lowest = {first_group, group_low[first_group]};
  end

  // Two pages are claimed ahead, so the claim depends only on flops and not on this
  // cycle's take, which arrives late through the ingress handshake.
  assign refill = !spare_valid;

  pta_dispatch_decode #(
    .ENTRIES(PAGES)
  ) claim_decode (
    .enable(refill && found),
    .all(1'b0),
    .index(lowest),
    .select(claimed)
  );

  // A page returned while it is free would be claimed twice later, so a chain that reaches a page
  // already freed shows here.
  assert property (@(posedge clk) disable iff (!rst_n) (released & ~used_map) == '0);

  // The sources are ORed, so one page returned by two of them in a cycle would show only once.
  for (genvar first = 0; first < ENGINES; first++) begin : distinct_release
    for (genvar second = first + 1; second <= ENGINES; second++) begin : against
      assert property (@(posedge clk) disable iff (!rst_n) (release_select[first] & release_select[second]) == '0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used_map <= '0;
      alloc_valid <= 1'b0;
      alloc_page <= '0;
      spare_valid <= 1'b0;
      spare_page <= '0;
    end else begin
      used_map <= (used_map | claimed) & ~released;
      if (!alloc_valid || take) begin
        alloc_valid <= spare_valid || found;
        alloc_page <= spare_valid ? spare_page : lowest;
        spare_valid <= 1'b0;
      end else if (!spare_valid) begin
        spare_valid <= found;
        spare_page <= lowest;
      end
    end
  end

endmodule
