module pta_dispatch_table (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              fill_write,
  input  pta_pkg::page_t    fill_page,
  input  logic [5:0]        fill_value,
  input  logic              next_write,
  input  pta_pkg::page_t    next_page,
  input  pta_pkg::page_t    next_value,
  input  logic [5:0]        next_entry,
  input  pta_pkg::page_t    read_index,
  output logic [6:0]        read_fill,
  output pta_pkg::page_t    read_next,
  output logic [5:0]        read_entry
);

  import pta_pkg::*;

  // A page holds 1 to 64 bytes, so the fill is kept in six bits with 0 standing for 64.
  logic [PAGES-1:0][5:0] fill_table;
  page_t [PAGES-1:0] next_table;

  // A chained read enters the next page at its entry byte, which is not byte 0 where a held unit
  // continues behind the skip of a partly old segment.
  logic [PAGES-1:0][5:0] entry_table;
  logic [PAGES-1:0] fill_select;
  logic [PAGES-1:0] next_select;
  logic [5:0] stored_fill;

  // row decoders
  pta_dispatch_decode #(
    .ENTRIES(PAGES)
  ) fill_decode (
    .enable(fill_write),
    .all(1'b0),
    .index(fill_page),
    .select(fill_select)
  );

  pta_dispatch_decode #(
    .ENTRIES(PAGES)
  ) next_decode (
    .enable(next_write),
    .all(1'b0),
    .index(next_page),
    .select(next_select)
  );

  // Each row has its own clock gates, because a row is written a few times per use of its page.
  for (genvar p = 0; p < PAGES; p++) begin : row
    logic fill_clk;
    logic next_clk;
    logic [5:0] fill;
    page_t next;
    logic [5:0] entry;

    pta_clock_gate fill_gate (
      .clk(clk),
      .enable(fill_select[p]),
      .scan_en(scan_en),
      .gclk(fill_clk)
    );

    pta_clock_gate next_gate (
      .clk(clk),
      .enable(next_select[p]),
      .scan_en(scan_en),
      .gclk(next_clk)
    );

    always_ff @(posedge fill_clk or negedge rst_n) begin
      if (!rst_n) begin
        fill <= '0;
      end else begin
        fill <= fill_value;
      end
    end

    always_ff @(posedge next_clk or negedge rst_n) begin
      if (!rst_n) begin
        next <= '0;
        entry <= '0;
      end else begin
        next <= next_value;
        entry <= next_entry;
      end
    end

    assign fill_table[p] = fill;
    assign next_table[p] = next;
    assign entry_table[p] = entry;
  end

  // one read port, shared by the start and the next page of a walk
  pta_dispatch_select #(
    .ENTRIES(PAGES),
    .WIDTH(6)
  ) fill_read (
    .entry(fill_table),
    .index(read_index),
    .value(stored_fill)
  );

  pta_dispatch_select #(
    .ENTRIES(PAGES),
    .WIDTH($bits(page_t))
  ) next_read (
    .entry(next_table),
    .index(read_index),
    .value(read_next)
  );

  pta_dispatch_select #(
    .ENTRIES(PAGES),
    .WIDTH(6)
  ) entry_read (
    .entry(entry_table),
    .index(read_index),
    .value(read_entry)
  );

  assign read_fill = {stored_fill == 6'd0, stored_fill};

endmodule
