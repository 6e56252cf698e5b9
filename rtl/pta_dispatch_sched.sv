module pta_dispatch_sched #(
  parameter int ENGINES = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                block,
  input  logic [ENGINES-1:0]                  host_engine,
  input  logic [ENGINES-1:0]                  next_engine,
  input  logic                                host_start,
  input  logic [ENGINES-1:0]                  rq_valid,
  output logic [ENGINES-1:0]                  rq_ready,
  input  pta_pkg::read_req_t [ENGINES-1:0]    rq,
  input  logic [ENGINES-1:0]                  line_pop,
  input  pta_pkg::page_op_t [ENGINES-1:0]     page_op,
  output pta_pkg::page_t                      read_index,
  input  logic [6:0]                          read_fill,
  input  pta_pkg::page_t                      read_next,
  input  logic [5:0]                          read_entry,
  input  logic                                fill_write,
  input  pta_pkg::page_t                      fill_page,
  input  logic [5:0]                          fill_value,
  input  logic                                next_write,
  input  pta_pkg::page_t                      next_page,
  input  pta_pkg::page_t                      next_value,
  input  logic [5:0]                          next_entry,
  input  logic                                link_block,
  output logic                                link_next,
  output logic                                link_write,
  output pta_pkg::page_t                      link_page,
  output pta_pkg::page_t                      link_value,
  output logic [5:0]                          link_entry,
  output logic                                walk_free,
  output pta_pkg::page_t                      walk_free_page,
  output logic                                buf_rd_en,
  output logic [8:0]                          buf_rd_addr,
  output pta_pkg::line_tag_t                  buf_rd_tag,
  output logic [ENGINES-1:0]                  walk_started,
  output pta_pkg::page_t [ENGINES-1:0]        walk_start_page,
  output logic [ENGINES-1:0]                  engine_busy
);

  import pta_pkg::*;

  localparam int INDEX_BITS = $clog2(ENGINES);

  // A walk keeps the bytes left in its line, or in its page for a discard, and whether the
  // request ends there. Both are worked out when the walk is updated, so that no arithmetic lies
  // between the walk registers and the next grant.
  typedef struct packed {
    logic active;
    logic thread;
    logic discard;
    page_t page;
    logic [1:0] line;
    logic [3:0] lane;
    logic [10:0] left;
    logic [6:0] fill;
    logic last_line;
    logic [6:0] rest;
    logic ends;
    page_t next;
    logic [5:0] entry;
  } walk_t;

  typedef struct packed {
    logic thread;
    logic discard;
    buf_ptr_t start;
    logic [10:0] bytes;
  } request_t;

  // per engine
  logic [ENGINES-1:0] waiting;
  request_t [ENGINES-1:0] request;
  walk_t [ENGINES-1:0] walk;
  logic [ENGINES-1:0][2:0] credit;
  logic [ENGINES-1:0] has_credit;
  logic [ENGINES-1:0] end_valid;
  page_t [ENGINES-1:0] end_page;

  // A line walk continues with the bytes left after this line, and a discard walk with those
  // after this page. These are formed for every engine ahead of the grant.
  typedef struct packed {
    logic promote;
    logic [4:0] hi;
    logic page_end;
    logic [10:0] left;
    logic last_line;
    logic [6:0] rest;
    logic ends;
    logic [6:0] start_limit;
    logic [5:0] start_offset;
    logic [6:0] start_rest;
    logic [10:0] start_end;
    logic start_fits_line;
    logic [6:0] next_limit;
    logic [6:0] next_rest;
    logic [10:0] next_end;
    logic next_fits_line;
  } step_t;

  logic [ENGINES-1:0] favour;
  logic [ENGINES-1:0] upcoming;
  logic [ENGINES-1:0] spent;
  logic [ENGINES-1:0] eligible;
  logic [ENGINES-1:0] starts;
  logic [ENGINES-1:0] line_eligible;
  logic [ENGINES-1:0] loads;
  logic [ENGINES-1:0] walk_ends;
  step_t [ENGINES-1:0] step;
  logic [ENGINES-1:0] row_ready;
  logic [ENGINES-1:0][6:0] row_fill;
  page_t [ENGINES-1:0] row_next;
  logic [ENGINES-1:0][5:0] row_entry;

  // rows fetched ahead, one for the next page of the walk and one for the waiting request
  logic [ENGINES-1:0] has_next;
  logic [ENGINES-1:0] next_fresh;
  logic [ENGINES-1:0] next_wanted;
  logic [ENGINES-1:0][6:0] next_fill;
  page_t [ENGINES-1:0] next_next;
  logic [ENGINES-1:0][5:0] next_next_entry;
  logic [ENGINES-1:0] has_start;
  logic [ENGINES-1:0] start_fresh;
  logic [ENGINES-1:0] start_wanted;
  logic [ENGINES-1:0][6:0] start_fill;
  page_t [ENGINES-1:0] start_next;
  logic [ENGINES-1:0][5:0] start_entry;
  logic fetch_any;
  logic fetch_start;
  logic [INDEX_BITS-1:0] fetch_index;
  page_t fetch_address;
  page_t read_page;
  logic fetch_valid;
  logic fetch_for_start;
  logic [INDEX_BITS-1:0] fetch_engine;
  logic [ENGINES-1:0] grant;
  logic [INDEX_BITS-1:0] grant_index;
  logic [INDEX_BITS-1:0] last_grant;
  logic any_grant;
  logic favoured;

  // granted engine
  logic [ENGINES-1:0] issues;
  logic [ENGINES-1:0] frees;
  logic [ENGINES-1:0] links;
  page_t [ENGINES-1:0] link_source;
  line_tag_t [ENGINES-1:0] line_tag;
  logic issues_line;
  logic frees_page;
  line_tag_t tag;
  logic [8:0] line_address;
  page_t free_page;
  page_t link_target;
  logic [5:0] link_offset;
  logic [ENGINES-1:0] reads_row;
  walk_t [ENGINES-1:0] after;
  logic issue_clk;
  logic link_now;
  page_t link_from;

  assign rq_ready = ~waiting;

  // The engine whose packet is on the host stream is served first until its walk ends a request,
  // then the engine that the placement unit turns to next. A packet start keeps the engine first again,
  // because the host stream stays with an engine that has the only packet ready. Both engine hints come
  // through one register, and the packet start is registered in the placement unit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      favour <= '0;
      upcoming <= '0;
      spent <= '0;
    end else begin
      favour <= host_engine;
      upcoming <= next_engine;
      spent <= favour & host_engine & ((spent & ~{ENGINES{host_start}}) | (grant & issues & walk_ends));
    end
  end

  // An idle engine takes its waiting request beside the line grant, or with a grant of its own when
  // it links. A walk that ends takes the next request with its last grant. None of these happens
  // while a link waits for the table.
  for (genvar e = 0; e < ENGINES; e++) begin : engine
    logic [4:0] take;
    logic [6:0] next_line_rest;

    assign next_line_rest = walk[e].fill - {1'b0, walk[e].line + 2'd1, 4'd0};
    assign step[e].promote = (!walk[e].active || walk[e].ends) && !link_block;
    assign take = walk[e].ends ? walk[e].left[4:0] : walk[e].rest[4:0];
    assign step[e].hi = {1'b0, walk[e].lane} + take;
    assign step[e].page_end = walk[e].last_line && walk[e].left >= 11'(walk[e].rest);
    assign step[e].left = walk[e].left - 11'(walk[e].rest);
    assign step[e].last_line = (next_line_rest <= 7'd16);
    assign step[e].rest = step[e].last_line ? next_line_rest : 7'd16;
    assign step[e].ends = (step[e].left <= 11'(step[e].rest));
    assign step[e].start_limit = {1'b0, request[e].start.line, 4'd0} + 7'd16;
    assign step[e].start_offset = {request[e].start.line, request[e].start.lane};
    assign step[e].start_rest = 7'd16 - 7'(request[e].start.lane);
    assign step[e].start_end = request[e].bytes + 11'(step[e].start_offset);
    assign step[e].start_fits_line = (request[e].bytes <= 11'(step[e].start_rest));

    // the next page is entered at the byte kept with its link, which the row of this page gave
    assign step[e].next_limit = {1'b0, walk[e].entry[5:4], 4'd0} + 7'd16;
    assign step[e].next_rest = 7'd16 - 7'(walk[e].entry[3:0]);
    assign step[e].next_end = walk[e].left - 11'(walk[e].rest) + 11'(walk[e].entry);
    assign step[e].next_fits_line = (step[e].left <= 11'(step[e].next_rest));

    // A grant that reads a row needs that row held, so no table read lies ahead of a grant.
    assign next_fresh[e] = fetch_valid && !fetch_for_start && fetch_engine == INDEX_BITS'(e) && read_page == walk[e].next;
    assign start_fresh[e] = fetch_valid && fetch_for_start && fetch_engine == INDEX_BITS'(e) && read_page == request[e].start.page;
    assign row_ready[e] = step[e].promote ? (!waiting[e] || has_start[e])
                                          : (walk[e].ends || !(walk[e].discard || walk[e].last_line) || has_next[e]);
    assign row_fill[e] = step[e].promote ? start_fill[e] : next_fill[e];
    assign row_next[e] = step[e].promote ? start_next[e] : next_next[e];
    assign row_entry[e] = step[e].promote ? start_entry[e] : next_next_entry[e];
    assign next_wanted[e] = walk[e].active && !walk[e].ends && !has_next[e];
    assign start_wanted[e] = waiting[e] && !has_start[e];

    assign eligible[e] = !block && row_ready[e] && (walk[e].active ? (walk[e].discard || has_credit[e]) : (waiting[e] && !link_block));
  end

  // One table read a cycle, from a registered address. A request's start row is fetched as the
  // request is taken, so that its first grant can follow in the next cycle.
  always_comb begin
    fetch_any = 1'b0;
    fetch_start = 1'b0;
    fetch_index = '0;
    fetch_address = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (!fetch_any && rq_valid[e] && !waiting[e]) begin
        fetch_any = 1'b1;
        fetch_start = 1'b1;
        fetch_index = INDEX_BITS'(e);
        fetch_address = rq[e].start.page;
      end
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (!fetch_any && next_wanted[e]) begin
        fetch_any = 1'b1;
        fetch_index = INDEX_BITS'(e);
        fetch_address = walk[e].next;
      end
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (!fetch_any && start_wanted[e]) begin
        fetch_any = 1'b1;
        fetch_start = 1'b1;
        fetch_index = INDEX_BITS'(e);
        fetch_address = request[e].start.page;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_for_start <= 1'b0;
      fetch_engine <= '0;
      read_page <= '0;
    end else begin
      fetch_valid <= fetch_any;
      fetch_for_start <= fetch_start;
      fetch_engine <= fetch_index;
      read_page <= fetch_address;
    end
  end

  assign read_index = read_page;

  // A start loads only the engine's own walk from its held start row, and uses neither the buffer
  // read nor the link write, so any number of engines can start beside one grant.
  for (genvar e = 0; e < ENGINES; e++) begin : idle
    assign starts[e] = eligible[e] && !walk[e].active && !links[e];
  end

  assign line_eligible = eligible & ~starts;
  assign loads = grant | starts;

  // A taken request stays in place for a cycle after its walk starts, so its start page is
  // reported beside the registered start.
  for (genvar e = 0; e < ENGINES; e++) begin : start_report
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        walk_started[e] <= 1'b0;
      else
        walk_started[e] <= loads[e] && step[e].promote && waiting[e];
    end

    assign walk_start_page[e] = request[e].start.page;
    assign engine_busy[e] = walk[e].active || waiting[e];
  end

  // host engine first, then the next one, then round robin
  always_comb begin
    grant = '0;
    grant_index = '0;
    any_grant = 1'b0;
    favoured = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      if (!any_grant && line_eligible[e] && favour[e] && !spent[e]) begin
        grant[e] = 1'b1;
        grant_index = INDEX_BITS'(e);
        any_grant = 1'b1;
        favoured = 1'b1;
      end
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (!any_grant && line_eligible[e] && upcoming[e]) begin
        grant[e] = 1'b1;
        grant_index = INDEX_BITS'(e);
        any_grant = 1'b1;
        favoured = 1'b1;
      end
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (!any_grant && line_eligible[e] && INDEX_BITS'(e) > last_grant) begin
        grant[e] = 1'b1;
        grant_index = INDEX_BITS'(e);
        any_grant = 1'b1;
      end
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (!any_grant && line_eligible[e]) begin
        grant[e] = 1'b1;
        grant_index = INDEX_BITS'(e);
        any_grant = 1'b1;
      end
    end
  end

  // The next line, page free and link of every engine are formed ahead, and the grant only
  // selects them.
  for (genvar e = 0; e < ENGINES; e++) begin : offer
    assign issues[e] = walk[e].active && !walk[e].discard;
    assign walk_ends[e] = walk[e].ends;
    assign frees[e] = walk[e].active && walk[e].discard;

    // The chain of a held unit crosses from the last page of one line request to the first page
    // of the next line request of the same engine, so that link is written when the next request
    // starts. A page freed since then is not linked.
    assign links[e] = step[e].promote && waiting[e] && !request[e].discard
                      && ((issues[e] && walk[e].ends) || end_valid[e]);
    assign link_source[e] = (issues[e] && walk[e].ends) ? walk[e].page : end_page[e];

    always_comb begin
      line_tag[e].thread = {3'(e), walk[e].thread};
      line_tag[e].lo = walk[e].lane;
      line_tag[e].hi = step[e].hi;
      line_tag[e].page = walk[e].page;
      line_tag[e].page_end = step[e].page_end;
      line_tag[e].last = walk[e].ends;
    end
  end

  always_comb begin
    issues_line = 1'b0;
    frees_page = 1'b0;
    link_now = 1'b0;
    link_from = '0;
    link_target = '0;
    link_offset = '0;
    tag = '0;
    line_address = '0;
    free_page = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (grant[e]) begin
        issues_line = issues_line | issues[e];
        frees_page = frees_page | frees[e];
        link_now = link_now | links[e];
        link_from = link_from | link_source[e];
        link_target = link_target | request[e].start.page;
        link_offset = link_offset | step[e].start_offset;
        tag = tag | line_tag[e];
        line_address = line_address | {walk[e].page, walk[e].line};
        free_page = free_page | walk[e].page;
      end
    end
  end

  assign link_next = link_now;

  // Every engine works out the walk that follows a grant of its own, so that the grant only loads
  // it. A new request and a new page take the row fetched ahead for them. The limits of the row's
  // first line are chosen ahead of the row, so that only one compare and one subtract follow it.
  for (genvar e = 0; e < ENGINES; e++) begin : advance
    logic row_discard;
    logic [5:0] row_offset;
    logic [6:0] row_limit;
    logic [6:0] row_line_rest;
    logic row_last_line;
    logic [6:0] row_rest;
    logic [10:0] row_end;
    logic row_fits_line;
    logic row_ends;

    assign reads_row[e] = step[e].promote || (!walk[e].ends && (walk[e].discard || walk[e].last_line));
    assign row_discard = step[e].promote ? request[e].discard : walk[e].discard;
    assign row_offset = step[e].promote ? step[e].start_offset : walk[e].entry;
    assign row_limit = step[e].promote ? step[e].start_limit : step[e].next_limit;
    assign row_line_rest = step[e].promote ? step[e].start_rest : step[e].next_rest;
    assign row_end = step[e].promote ? step[e].start_end : step[e].next_end;
    assign row_fits_line = step[e].promote ? step[e].start_fits_line : step[e].next_fits_line;
    assign row_last_line = (row_fill[e] <= row_limit);
    assign row_rest = row_fill[e] - 7'(row_offset);
    assign row_ends = (row_discard || row_last_line) ? (row_end <= 11'(row_fill[e])) : row_fits_line;

    always_comb begin
      after[e] = walk[e];
      if (step[e].promote) begin
        after[e].active = waiting[e];
        after[e].thread = request[e].thread;
        after[e].discard = request[e].discard;
        after[e].page = request[e].start.page;
        after[e].line = request[e].start.line;
        after[e].lane = request[e].start.lane;
        after[e].left = request[e].bytes;
      end else if (walk[e].ends) begin
        after[e].active = 1'b0;
      end else if (walk[e].discard || walk[e].last_line) begin
        after[e].page = walk[e].next;
        after[e].line = walk[e].entry[5:4];
        after[e].lane = walk[e].entry[3:0];
        after[e].left = step[e].left;
      end else begin
        after[e].line = walk[e].line + 2'd1;
        after[e].lane = '0;
        after[e].left = step[e].left;
      end
      if (reads_row[e]) begin
        after[e].fill = row_fill[e];
        after[e].last_line = row_last_line;
        after[e].rest = (row_discard || row_last_line) ? row_rest : row_line_rest;
        after[e].ends = row_ends;
        after[e].next = row_next[e];
        after[e].entry = row_entry[e];
      end else begin
        after[e].last_line = step[e].last_line;
        after[e].rest = step[e].rest;
        after[e].ends = step[e].ends;
      end
    end
  end


  for (genvar e = 0; e < ENGINES; e++) begin : slot
    logic request_clk;
    request_t taken;
    logic walk_clk;
    walk_t state;
    logic end_clk;
    page_t end_at;
    logic ends_here;
    logic freed_end;
    logic [2:0] credit_left;
    logic next_moves;
    logic next_fill_hit;
    logic next_next_hit;
    logic start_fill_hit;
    logic start_next_hit;
    logic [6:0] next_fill_held;
    page_t next_next_held;
    logic [5:0] next_entry_held;
    logic [6:0] start_fill_held;
    page_t start_next_held;
    logic [5:0] start_entry_held;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        waiting[e] <= 1'b0;
      end else if (rq_valid[e] && !waiting[e]) begin
        waiting[e] <= 1'b1;
      end else if (loads[e] && step[e].promote) begin
        waiting[e] <= 1'b0;
      end
    end

    pta_clock_gate request_gate (
      .clk(clk),
      .enable(rq_valid[e] && !waiting[e]),
      .scan_en(scan_en),
      .gclk(request_clk)
    );

    always_ff @(posedge request_clk or negedge rst_n) begin
      if (!rst_n) begin
        taken <= '0;
      end else begin
        taken.thread <= rq[e].thread;
        taken.discard <= rq[e].discard;
        taken.start <= rq[e].start;
        taken.bytes <= rq[e].bytes;
      end
    end

    assign request[e] = taken;

    pta_clock_gate walk_gate (
      .clk(clk),
      .enable(loads[e]),
      .scan_en(scan_en),
      .gclk(walk_clk)
    );

    always_ff @(posedge walk_clk or negedge rst_n) begin
      if (!rst_n) begin
        state <= '0;
      end else begin
        state <= after[e];
      end
    end

    assign walk[e] = state;

    // Table writes after a row's fetch are copied into the held row, so that a row stays valid
    // until its walk moves on or its request is taken.
    assign next_moves = loads[e] && reads_row[e];
    assign next_fill_hit = fill_write && fill_page == walk[e].next;
    assign next_next_hit = next_write && next_page == walk[e].next;
    assign start_fill_hit = fill_write && fill_page == request[e].start.page;
    assign start_next_hit = next_write && next_page == request[e].start.page;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        has_next[e] <= 1'b0;
        has_start[e] <= 1'b0;
      end else begin
        if (next_moves) begin
          has_next[e] <= 1'b0;
        end else if (next_fresh[e]) begin
          has_next[e] <= 1'b1;
        end
        if (rq_valid[e] && !waiting[e]) begin
          has_start[e] <= 1'b0;
        end else if (start_fresh[e]) begin
          has_start[e] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        next_fill_held <= '0;
        next_next_held <= '0;
        next_entry_held <= '0;
        start_fill_held <= '0;
        start_next_held <= '0;
        start_entry_held <= '0;
      end else begin
        if (next_fill_hit) begin
          next_fill_held <= {fill_value == 6'd0, fill_value};
        end else if (next_fresh[e]) begin
          next_fill_held <= read_fill;
        end
        if (next_next_hit) begin
          next_next_held <= next_value;
          next_entry_held <= next_entry;
        end else if (next_fresh[e]) begin
          next_next_held <= read_next;
          next_entry_held <= read_entry;
        end
        if (start_fill_hit) begin
          start_fill_held <= {fill_value == 6'd0, fill_value};
        end else if (start_fresh[e]) begin
          start_fill_held <= read_fill;
        end
        if (start_next_hit) begin
          start_next_held <= next_value;
          start_entry_held <= next_entry;
        end else if (start_fresh[e]) begin
          start_next_held <= read_next;
          start_entry_held <= read_entry;
        end
      end
    end

    assign next_fill[e] = next_fill_held;
    assign next_next[e] = next_next_held;
    assign start_fill[e] = start_fill_held;
    assign start_next[e] = start_next_held;
    assign next_next_entry[e] = next_entry_held;
    assign start_entry[e] = start_entry_held;

    assign ends_here = grant[e] && issues[e] && walk[e].ends;
    assign freed_end = (page_op[e].free && page_op[e].free_page == end_page[e])
                       || (grant[e] && frees[e] && walk[e].page == end_page[e]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        end_valid[e] <= 1'b0;
      end else if (ends_here) begin
        end_valid[e] <= 1'b1;
      end else if (freed_end) begin
        end_valid[e] <= 1'b0;
      end
    end

    pta_clock_gate end_gate (
      .clk(clk),
      .enable(ends_here),
      .scan_en(scan_en),
      .gclk(end_clk)
    );

    always_ff @(posedge end_clk or negedge rst_n) begin
      if (!rst_n) begin
        end_at <= '0;
      end else begin
        end_at <= walk[e].page;
      end
    end

    assign end_page[e] = end_at;

    // Line credits, with their nonzero flag kept beside them for the grant. A returned credit
    // can only set the flag, so line_pop, which arrives late from the engine, passes one gate.
    assign credit_left = credit[e] - 3'(grant[e] && issues[e]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credit[e] <= 3'(ENGINE_FIFO_LINES);
        has_credit[e] <= 1'b1;
      end else begin
        credit[e] <= credit_left + 3'(line_pop[e]);
        has_credit[e] <= line_pop[e] || (credit_left != 3'd0);
      end
    end
  end

  pta_clock_gate issue_gate (
    .clk(clk),
    .enable(issues_line),
    .scan_en(scan_en),
    .gclk(issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_rd_addr <= '0;
      buf_rd_tag <= '0;
    end else begin
      buf_rd_addr <= line_address;
      buf_rd_tag <= tag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= INDEX_BITS'(ENGINES - 1);
      buf_rd_en <= 1'b0;
      walk_free <= 1'b0;
      walk_free_page <= '0;
      link_write <= 1'b0;
      link_page <= '0;
      link_value <= '0;
      link_entry <= '0;
    end else begin
      if (any_grant && !favoured) begin
        last_grant <= grant_index;
      end
      buf_rd_en <= issues_line;
      walk_free <= frees_page;
      walk_free_page <= free_page;
      link_write <= link_now;
      link_page <= link_from;
      link_value <= link_target;
      link_entry <= link_offset;
    end
  end

endmodule
