module pta_dispatch #(
  parameter int ENGINES = 4,
  localparam int THREADS = 2 * ENGINES
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                block,
  input  logic                                in_valid,
  output logic                                in_ready,
  input  pta_pkg::in_beat_t                   in_beat,
  output logic                                cfg_valid,
  input  logic                                cfg_ready,
  output logic [127:0]                        cfg_cmd,
  output logic                                rb_valid,
  output logic [7:0]                          rb_tag,
  output logic [7:0]                          rb_conn,
  output logic [3:0]                          rb_status,
  output logic                                overlong_event,
  output logic                                buf_wr_en,
  output logic [8:0]                          buf_wr_addr,
  output logic [127:0]                        buf_wr_data,
  output logic                                buf_rd_en,
  output logic [8:0]                          buf_rd_addr,
  output pta_pkg::line_tag_t                  buf_rd_tag,
  output logic [ENGINES-1:0]                  q_valid,
  output logic [ENGINES-1:0]                  q_thread,
  output pta_pkg::seg_rec_t [ENGINES-1:0]     q_rec,
  input  logic [THREADS-1:0]                  q_pop,
  input  logic [ENGINES-1:0]                  rq_valid,
  output logic [ENGINES-1:0]                  rq_ready,
  input  pta_pkg::read_req_t [ENGINES-1:0]    rq,
  input  logic [ENGINES-1:0]                  line_pop,
  input  pta_pkg::page_op_t [ENGINES-1:0]     page_op,
  output logic [ENGINES-1:0]                  resv_ack,
  output logic [ENGINES-1:0]                  resv_ok,
  output logic [ENGINES-1:0]                  relink_done,
  input  logic [ENGINES-1:0]                  mk_done,
  input  logic [ENGINES-1:0]                  mk_busy,
  input  logic [ENGINES-1:0]                  host_engine,
  input  logic [ENGINES-1:0]                  next_engine,
  input  logic                                host_start,
  output logic [ENGINES-1:0][pta_pkg::ARRIVAL_BITS-1:0] engine_arrival,
  output logic [ENGINES-1:0]                  engine_busy
);

  import pta_pkg::*;

  localparam int QUEUE_DEPTH = 2;

  // segment being written
  logic segment_open;
  logic segment_discard;
  logic segment_has_page;
  logic segment_room;
  logic segment_empty;
  logic [10:0] segment_space;
  page_t segment_head;
  page_t segment_page;
  logic [1:0] segment_line;
  logic [10:0] segment_bytes;
  logic [7:0] segment_conn;
  logic [31:0] segment_seq;

  // rebind in flight
  logic pending;
  logic [7:0] pending_conn;
  logic [ENGINES-1:0] pending_engine;
  logic [3:0] pending_new;
  logic [7:0] pending_tag;
  logic refuse;
  logic [ENGINES-1:0] marker_done;
  logic [ENGINES-1:0] marker_busy;
  logic decide;
  logic decide_busy;
  logic blocked;
  logic looked;
  logic [3:0] looked_owner;
  logic lookup_head;

  // beat decode
  logic closing;
  logic hold;
  logic [7:0] opcode;
  logic [7:0] cmd_tag;
  logic [7:0] cmd_conn;
  logic [3:0] cmd_thread;
  logic thread_cmd;
  logic rebind_cmd;
  logic global_cmd;
  logic first;
  logic dropping;
  logic too_long;
  logic writes;
  logic filled;
  logic need_page;
  logic had_page;
  logic [10:0] bytes_before;
  logic [10:0] bytes_after;
  logic [10:0] bytes_total;
  logic [10:0] space_base;
  logic [1:0] line;
  page_t page;
  page_t head;

  // actions of this cycle
  logic beat_ready;
  logic transfer;
  logic act;
  logic write_line;
  logic [5:0] write_fill;
  logic extend;
  logic take_page;
  logic push;
  seg_rec_t push_rec;
  logic immediate;
  logic [3:0] immediate_status;
  logic start_marker;

  logic [7:0] record_conn;
  logic [7:0] lookup_conn;
  logic [3:0] owner;
  logic [THREADS-1:0] owner_select;
  logic [THREADS-1:0] queue_full_next;
  logic stage_valid;
  seg_rec_t stage_rec;
  logic stage_moves;
  logic stage_room;
  logic routed_valid;
  seg_rec_t routed_rec;
  logic [THREADS-1:0] routed_select;
  logic routed_full;
  logic routed_drain;
  logic map_write;
  logic segment_clk;
  logic chain_clk;
  logic pending_clk;
  logic stage_clk;
  logic routed_clk;

  logic alloc_valid;
  page_t alloc_page;
  logic fill_write;
  page_t fill_page;
  logic [5:0] fill_value;
  logic chain_write;
  page_t chain_page;
  page_t chain_value;
  logic link_write;
  logic link_next;
  logic link_block;
  page_t link_page;
  page_t link_value;
  logic [5:0] link_entry;
  logic [ENGINES-1:0] relink_pick;
  page_t picked_page;
  page_t picked_value;
  logic [5:0] picked_entry;
  logic relink_load;
  logic relink_clk;
  logic relink_write;
  page_t relink_page;
  page_t relink_value;
  logic [5:0] relink_entry;
  logic next_write;
  page_t next_page;
  page_t next_value;
  logic [5:0] next_entry;
  page_t read_index;
  logic [6:0] read_fill;
  page_t read_next;
  logic [5:0] read_entry;
  logic walk_free;
  page_t walk_free_page;

  // command fields
  assign opcode = in_beat.data[7:0];
  assign cmd_tag = in_beat.data[15:8];
  assign cmd_conn = in_beat.data[23:16];
  assign cmd_thread = in_beat.data[27:24];
  assign thread_cmd = (opcode == OP_CONN_INIT) || (opcode == OP_CONN_READ) || (opcode == OP_TASK_WRITE) || (opcode == OP_TASK_READ);
  assign rebind_cmd = (opcode == OP_CONN_REBIND);
  assign global_cmd = !thread_cmd && !rebind_cmd;

  // A packet cut by a new start is closed in a cycle of its own.
  assign closing = in_valid && in_beat.sop && segment_open;
  assign decide = pending && |(marker_done & pending_engine);
  assign decide_busy = |(marker_busy & pending_engine);

  // The block input comes from the BIST port at the west end and from the context arbiter, so it
  // is registered here. Beats and grants stop one cycle later, with the macros' own BIST enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocked <= 1'b1;
    end else begin
      blocked <= block;
    end
  end

  assign hold = blocked || decide;

  // A record is looked up in the thread map in the first stage and moves into its thread queue
  // from the second. A beat that queues a record needs only room in the first stage, so the map
  // stays off the ingress handshake.
  assign routed_drain = routed_valid && !routed_full;
  assign stage_moves = stage_valid && (!routed_valid || routed_drain);
  assign stage_room = !stage_valid || stage_moves;

  // segment beat arithmetic
  assign first = in_beat.sop;
  assign bytes_before = first ? 11'd0 : segment_bytes;
  assign bytes_total = bytes_before + 11'(in_beat.count);
  assign dropping = !first && segment_discard;

  // A first beat never passes the limit, so the beat count is compared with the room that the
  // earlier beats left, kept in its own register to keep the adder off the handshake.
  assign too_long = !first && !dropping && (11'(in_beat.count) > segment_space);
  assign writes = !dropping && !too_long && (in_beat.count != 5'd0);
  assign filled = writes || (!first && !segment_empty);
  assign had_page = !first && segment_has_page;
  assign need_page = writes && (first || !segment_room);
  assign line = need_page ? 2'd0 : segment_line;
  assign page = need_page ? alloc_page : segment_page;
  assign head = had_page ? segment_head : alloc_page;
  assign bytes_after = writes ? bytes_total : bytes_before;
  assign space_base = first ? 11'(MAX_SEGMENT_BYTES) : segment_space;

  always_comb begin
    beat_ready = 1'b0;
    write_line = 1'b0;
    write_fill = 6'd16;
    extend = 1'b0;
    take_page = 1'b0;
    push = 1'b0;
    push_rec = '0;
    immediate = 1'b0;
    immediate_status = 4'(CPL_OK);
    start_marker = 1'b0;
    cfg_valid = 1'b0;

    // An over-long record carries the pages written before the segment passed the limit, and
    // its thread frees them with a discard request.
    if (closing) begin
      push_rec.conn = segment_conn;
      push_rec.seq = segment_seq;
      push_rec.bytes = segment_bytes;
      push_rec.head = segment_head;
      if (segment_discard) begin
        push_rec.kind = REC_OVERLONG;
        push = 1'b1;
      end else if (segment_bytes != 11'd0) begin
        push_rec.kind = REC_SEGMENT;
        push = 1'b1;
      end
    end else if (!in_beat.cfg) begin
      push_rec.conn = in_beat.conn;
      push_rec.seq = in_beat.seq;
      push_rec.bytes = bytes_after;
      push_rec.head = head;
      if (in_beat.eop && (dropping || too_long)) begin
        push_rec.kind = REC_OVERLONG;
        push = 1'b1;
      end else if (in_beat.eop && filled) begin
        push_rec.kind = REC_SEGMENT;
        push = 1'b1;
      end
      write_line = writes;
      write_fill = {line, 4'd0} + 6'(in_beat.count);
      take_page = need_page;
      extend = need_page && had_page;
      beat_ready = (!need_page || alloc_valid) && (!push || stage_room);
    end else if (global_cmd) begin
      cfg_valid = in_valid && !hold;
      beat_ready = cfg_ready;
    end else if (thread_cmd) begin
      push_rec.kind = REC_COMMAND;
      push_rec.conn = cmd_conn;
      push_rec.bytes = 11'd16;
      push_rec.head = alloc_page;
      push = 1'b1;
      write_line = 1'b1;
      take_page = 1'b1;
      beat_ready = alloc_valid && stage_room;
    end else begin
      if (pending) begin
        immediate = 1'b1;
        immediate_status = 4'(CPL_BUSY);
      end else if (int'(cmd_thread) >= THREADS) begin
        immediate = 1'b1;
        immediate_status = 4'(CPL_REFUSED);
      end else if (cmd_thread == looked_owner) begin
        immediate = 1'b1;
      end else begin
        push_rec.kind = REC_COMMAND;
        push_rec.conn = cmd_conn;
        push_rec.bytes = 11'd16;
        push_rec.head = alloc_page;
        push = 1'b1;
        write_line = 1'b1;
        take_page = 1'b1;
        start_marker = 1'b1;
      end
      // Every rebind waits for a free completion slot, so the marker's completion finds room
      // later. A rebind to its own thread also waits for its map read, a page and the stage, which
      // keeps the thread map off the handshake.
      beat_ready = cfg_ready && (pending || int'(cmd_thread) >= THREADS || (looked && alloc_valid && stage_room));
    end
  end

  assign in_ready = in_valid && !hold && !closing && beat_ready;
  assign transfer = in_ready;
  assign act = transfer || (closing && !hold && (!push || stage_room));
  assign cfg_cmd = in_beat.data;

  // segment state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_open <= 1'b0;
      segment_discard <= 1'b0;
      segment_has_page <= 1'b0;
      segment_room <= 1'b0;
      segment_head <= '0;
      segment_page <= '0;
      segment_line <= '0;
      segment_bytes <= '0;
      segment_empty <= 1'b1;
      segment_space <= 11'(MAX_SEGMENT_BYTES);
    end else if (closing && act) begin
      segment_open <= 1'b0;
      segment_discard <= 1'b0;
    end else if (transfer && !in_beat.cfg) begin
      segment_open <= !in_beat.eop;
      segment_discard <= !in_beat.eop && (dropping || too_long);
      segment_bytes <= bytes_after;
      segment_empty <= !filled;
      segment_space <= space_base - (writes ? 11'(in_beat.count) : 11'd0);
      if (first) begin
        segment_has_page <= need_page;
        segment_room <= 1'b0;
      end
      if (need_page) begin
        segment_page <= alloc_page;
        segment_has_page <= 1'b1;
      end
      if (need_page && !had_page) begin
        segment_head <= alloc_page;
      end
      if (writes) begin
        segment_line <= line + 2'd1;
        segment_room <= (line != 2'd3);
      end
    end
  end

  // A closed segment's connection and sequence number are read only while it is open, so
  // they load from any waiting first beat and stay off the late handshake.
  pta_clock_gate segment_gate (
    .clk(clk),
    .enable(in_valid && in_beat.sop && !segment_open),
    .scan_en(scan_en),
    .gclk(segment_clk)
  );

  always_ff @(posedge segment_clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_conn <= '0;
      segment_seq <= '0;
    end else begin
      segment_conn <= in_beat.conn;
      segment_seq <= in_beat.seq;
    end
  end

  // buffer write and table updates, one cycle behind the beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_wr_en <= 1'b0;
      buf_wr_addr <= '0;
      buf_wr_data <= '0;
      fill_value <= '0;
    end else begin
      buf_wr_en <= transfer && write_line;
      buf_wr_addr <= in_beat.cfg ? {alloc_page, 2'd0} : {page, line};
      buf_wr_data <= in_beat.data;
      fill_value <= in_beat.cfg ? 6'd16 : write_fill;
    end
  end

  assign fill_write = buf_wr_en;
  assign fill_page = buf_wr_addr[8:2];

  // The chain of a segment and the links of the read scheduler share one write port of the
  // page table. A link goes first and the chain entry waits a cycle, which is safe because
  // chain entries come at least four beats apart and the scheduler holds back its next link.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_write <= 1'b0;
    end else if (transfer && extend) begin
      chain_write <= 1'b1;
    end else if (!link_write) begin
      chain_write <= 1'b0;
    end
  end

  // The meeting of a link and a chain entry is flagged from the values that load both, so that
  // the scheduler's grant starts from a flip-flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_block <= 1'b0;
    end else begin
      link_block <= link_next && ((transfer && extend) || (link_write && chain_write));
    end
  end

  pta_clock_gate chain_gate (
    .clk(clk),
    .enable(transfer && extend),
    .scan_en(scan_en),
    .gclk(chain_clk)
  );

  always_ff @(posedge chain_clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_page <= '0;
      chain_value <= '0;
    end else begin
      chain_page <= segment_page;
      chain_value <= alloc_page;
    end
  end

  // A walker's relink takes the port only in a cycle that neither a link nor a chain entry will
  // take, so the chain entry never waits longer for it. An engine is taken once, because its
  // request stays up until it sees the done flag.
  always_comb begin
    relink_pick = '0;
    picked_page = '0;
    picked_value = '0;
    picked_entry = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (relink_pick == '0 && page_op[e].relink && !relink_done[e]) begin
        relink_pick[e] = 1'b1;
        picked_page = page_op[e].relink_page;
        picked_value = page_op[e].relink_next;
        picked_entry = page_op[e].relink_entry;
      end
    end
  end

  assign relink_load = (relink_pick != '0) && !link_next && !(transfer && extend) && !(link_write && chain_write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      relink_write <= 1'b0;
      relink_done <= '0;
    end else begin
      relink_write <= relink_load;
      relink_done <= relink_load ? relink_pick : '0;
    end
  end

  pta_clock_gate relink_gate (
    .clk(clk),
    .enable(relink_load),
    .scan_en(scan_en),
    .gclk(relink_clk)
  );

  always_ff @(posedge relink_clk or negedge rst_n) begin
    if (!rst_n) begin
      relink_page <= '0;
      relink_value <= '0;
      relink_entry <= '0;
    end else begin
      relink_page <= picked_page;
      relink_value <= picked_value;
      relink_entry <= picked_entry;
    end
  end

  assign next_write = link_write || relink_write || chain_write;

  always_comb begin
    next_page = chain_page;
    next_value = chain_value;
    next_entry = '0;
    if (link_write) begin
      next_page = link_page;
      next_value = link_value;
      next_entry = link_entry;
    end else if (relink_write) begin
      next_page = relink_page;
      next_value = relink_value;
      next_entry = relink_entry;
    end
  end

  // rebind tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_done <= '0;
      marker_busy <= '0;
      pending <= 1'b0;
      refuse <= 1'b0;
      rb_valid <= 1'b0;
      rb_tag <= '0;
      rb_conn <= '0;
      rb_status <= '0;
      overlong_event <= 1'b0;
    end else begin
      marker_done <= mk_done;
      marker_busy <= mk_busy;
      rb_valid <= decide || (transfer && in_beat.cfg && immediate);
      if (decide) begin
        rb_tag <= pending_tag;
        rb_conn <= pending_conn;
        rb_status <= (refuse || decide_busy) ? 4'(CPL_REFUSED) : 4'(CPL_OK);
      end else begin
        rb_tag <= cmd_tag;
        rb_conn <= cmd_conn;
        rb_status <= immediate_status;
      end
      if (!pending) begin
        refuse <= 1'b0;
      end
      if (decide) begin
        pending <= 1'b0;
      end else if (transfer && in_beat.cfg && start_marker) begin
        pending <= 1'b1;
      end else if (pending && act && push && push_rec.conn == pending_conn) begin
        refuse <= 1'b1;
      end
      overlong_event <= act && push && push_rec.kind == REC_OVERLONG;
    end
  end

  // The rebind fields follow the waiting beat until a marker is sent, to keep them off the handshake.
  pta_clock_gate pending_gate (
    .clk(clk),
    .enable(!pending),
    .scan_en(scan_en),
    .gclk(pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_conn <= '0;
      pending_engine <= '0;
      pending_new <= '0;
      pending_tag <= '0;
    end else begin
      pending_conn <= cmd_conn;
      for (int e = 0; e < ENGINES; e++) begin
        pending_engine[e] <= (looked_owner[3:1] == 3'(e));
      end
      pending_new <= cmd_thread;
      pending_tag <= cmd_tag;
    end
  end

  assign map_write = decide && !refuse && !decide_busy;

  // One registered map address serves the first record stage and, while that stage is empty, a
  // rebind waiting at the ingress. It takes the connection of the waiting beat whenever the stage
  // has room, because a record enters the stage only then. The map does not change while no
  // rebind is pending, so a rebind's read stays valid until the rebind is taken.
  assign record_conn = closing ? segment_conn : (in_beat.cfg ? cmd_conn : in_beat.conn);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_conn <= '0;
      lookup_head <= 1'b0;
    end else begin
      if (stage_room)
        lookup_conn <= record_conn;
      lookup_head <= in_valid && !closing && !transfer && stage_room;
    end
  end

  pta_dispatch_map #(
    .THREADS(THREADS)
  ) map (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write(map_write),
    .write_conn(pending_conn),
    .write_thread(pending_new),
    .read_conn(lookup_conn),
    .read_thread(owner)
  );

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      owner_select[t] = (owner == 4'(t));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      looked <= 1'b0;
      looked_owner <= '0;
    end else begin
      looked <= in_valid && in_beat.cfg && rebind_cmd && !transfer && !pending && (looked || lookup_head);
      if (lookup_head) begin
        looked_owner <= owner;
      end
    end
  end

  // The second record stage keeps whether its record's queue is full in a register of its own,
  // so that the queues, which sit near their engines, stay off the ingress handshake.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      routed_valid <= 1'b0;
      routed_full <= 1'b0;
    end else begin
      routed_full <= |(queue_full_next & (stage_moves ? owner_select : routed_select));
      if (act && push) begin
        stage_valid <= 1'b1;
      end else if (stage_moves) begin
        stage_valid <= 1'b0;
      end
      if (stage_moves) begin
        routed_valid <= 1'b1;
      end else if (routed_drain) begin
        routed_valid <= 1'b0;
      end
    end
  end

  pta_clock_gate stage_gate (
    .clk(clk),
    .enable(act && push),
    .scan_en(scan_en),
    .gclk(stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_rec <= '0;
    end else begin
      stage_rec <= push_rec;
    end
  end

  pta_clock_gate routed_gate (
    .clk(clk),
    .enable(stage_moves),
    .scan_en(scan_en),
    .gclk(routed_clk)
  );

  always_ff @(posedge routed_clk or negedge rst_n) begin
    if (!rst_n) begin
      routed_rec <= '0;
      routed_select <= '0;
    end else begin
      routed_rec <= stage_rec;
      routed_rec.arrival <= arrival;
      routed_select <= owner_select;
    end
  end

  // record arrival order, for the host stream
  logic [ARRIVAL_BITS-1:0] arrival;
  logic [ENGINES-1:0] walk_started;
  page_t [ENGINES-1:0] walk_start_page;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      arrival <= '0;
    else if (stage_moves)
      arrival <= arrival + 1'b1;
  end

  logic [THREADS-1:0] queue_valid;
  seg_rec_t [THREADS-1:0] queue_head;

  for (genvar t = 0; t < THREADS; t++) begin : queue
    pta_dispatch_queue #(
      .DEPTH(QUEUE_DEPTH)
    ) fifo (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(routed_drain && routed_select[t]),
      .push_rec(routed_rec),
      .pop(q_pop[t]),
      .valid(queue_valid[t]),
      .full_next(queue_full_next[t]),
      .head(queue_head[t])
    );
  end

  // One head goes to each engine, its two threads taken in turn. The turn moves with the pop, which comes
  // the cycle after the engine takes the head and before its next take.
  for (genvar e = 0; e < ENGINES; e++) begin : engine_head
    logic turn;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        turn <= 1'b0;
      else if (q_pop[2*e +: 2] != 2'b00)
        turn <= !q_pop[2*e + 1];
    end

    assign q_thread[e] = queue_valid[2*e + int'(turn)] ? turn : !turn;
    assign q_valid[e] = queue_valid[2*e +: 2] != 2'b00;
    assign q_rec[e] = queue_head[2*e + int'(q_thread[e])];

    // The engine's walk runs behind the records it takes, and a held header is read again by a
    // walk of its own. The arrival of a walk is therefore found by its start page among the records
    // taken, and a walk that starts elsewhere keeps the arrival before it. The thread control and the
    // walker's job queue take up to three records beyond the one being walked, so four are kept, and
    // the newest match wins because a freed page can come round again.
    localparam int TAKEN_RECORDS = 4;

    page_t [TAKEN_RECORDS-1:0] taken_page;
    logic [TAKEN_RECORDS-1:0][ARRIVAL_BITS-1:0] taken_arrival;
    logic taken_clk;
    seg_rec_t popped;

    assign popped = queue_head[2*e + int'(q_pop[2*e + 1])];

    pta_clock_gate taken_gate (
      .clk(clk),
      .enable(q_pop[2*e +: 2] != 2'b00),
      .scan_en(scan_en),
      .gclk(taken_clk)
    );

    always_ff @(posedge taken_clk or negedge rst_n) begin
      if (!rst_n) begin
        taken_page <= '0;
        taken_arrival <= '0;
      end else begin
        taken_page <= {taken_page[TAKEN_RECORDS-2:0], popped.head};
        taken_arrival <= {taken_arrival[TAKEN_RECORDS-2:0], popped.arrival};
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        engine_arrival[e] <= '0;
      else if (walk_started[e])
        for (int i = TAKEN_RECORDS - 1; i >= 0; i--)
          if (walk_start_page[e] == taken_page[i])
            engine_arrival[e] <= taken_arrival[i];
    end
  end

  // pages
  pta_dispatch_free #(
    .ENGINES(ENGINES)
  ) free_list (
    .clk(clk),
    .rst_n(rst_n),
    .take(transfer && take_page),
    .page_op(page_op),
    .walk_free(walk_free),
    .walk_free_page(walk_free_page),
    .alloc_valid(alloc_valid),
    .alloc_page(alloc_page)
  );

`ifndef SYNTHESIS
  // A page is written before it can be freed. One freed while claimed and not yet written was freed a
  // second time after it had been claimed again, which the free map alone cannot see.
  logic [PAGES-1:0] page_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      page_written <= '0;
    else
      page_written <= (page_written | (PAGES'(fill_write) << fill_page)) & ~free_list.released;
  end

  assert property (@(posedge clk) disable iff (!rst_n) (free_list.released & ~page_written) == '0);

  // a relink lands in a held page, which stays in use until after the write
  assert property (@(posedge clk) disable iff (!rst_n) relink_write |-> page_written[relink_page] && !free_list.released[relink_page]);
`endif

  pta_dispatch_table table_ (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .fill_write(fill_write),
    .fill_page(fill_page),
    .fill_value(fill_value),
    .next_write(next_write),
    .next_page(next_page),
    .next_value(next_value),
    .next_entry(next_entry),
    .read_index(read_index),
    .read_fill(read_fill),
    .read_next(read_next),
    .read_entry(read_entry)
  );

  pta_dispatch_reserve #(
    .ENGINES(ENGINES)
  ) reserve (
    .clk(clk),
    .rst_n(rst_n),
    .page_op(page_op),
    .resv_ack(resv_ack),
    .resv_ok(resv_ok)
  );

  // reads
  pta_dispatch_sched #(
    .ENGINES(ENGINES)
  ) sched (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .block(blocked),
    .host_engine(host_engine),
    .next_engine(next_engine),
    .host_start(host_start),
    .rq_valid(rq_valid),
    .rq_ready(rq_ready),
    .rq(rq),
    .line_pop(line_pop),
    .page_op(page_op),
    .read_index(read_index),
    .read_fill(read_fill),
    .read_next(read_next),
    .read_entry(read_entry),
    .fill_write(fill_write),
    .fill_page(fill_page),
    .fill_value(fill_value),
    .next_write(next_write),
    .next_page(next_page),
    .next_value(next_value),
    .next_entry(next_entry),
    .link_block(link_block),
    .link_next(link_next),
    .link_write(link_write),
    .link_page(link_page),
    .link_value(link_value),
    .link_entry(link_entry),
    .walk_free(walk_free),
    .walk_free_page(walk_free_page),
    .buf_rd_en(buf_rd_en),
    .buf_rd_addr(buf_rd_addr),
    .buf_rd_tag(buf_rd_tag),
    .walk_started(walk_started),
    .walk_start_page(walk_start_page),
    .engine_busy(engine_busy)
  );

endmodule
