module pta_framer #(parameter int ENGINE_ID = 0) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic block,
  input  logic q_valid,
  input  logic q_thread,
  input  pta_pkg::seg_rec_t q_rec,
  output logic [1:0] q_pop,
  output logic rq_valid,
  input  logic rq_ready,
  output pta_pkg::read_req_t rq,
  input  logic bus_valid,
  input  logic [127:0] bus_data,
  input  pta_pkg::line_tag_t bus_tag,
  output logic line_pop,
  output pta_pkg::page_op_t page_op,
  input  logic resv_ack,
  input  logic resv_ok,
  input  logic relink_done,
  output logic mk_done,
  output logic mk_busy,
  output logic cc_req,
  output logic cc_we,
  output logic [7:0] cc_addr,
  output logic [63:0] cc_wdata,
  input  logic cc_gnt,
  input  logic cc_rvalid,
  input  logic [127:0] cc_rdata,
  output logic tk_req,
  output logic [8:0] tk_addr,
  input  logic tk_gnt,
  input  logic tk_rvalid,
  input  logic [pta_pkg::TASK_FIELD_BITS-1:0] tk_rdata,
  output logic ob_valid,
  input  logic ob_ready,
  output pta_pkg::out_beat_t ob,
  input  logic task_applied,
  output logic unframe_event
);

  import pta_pkg::*;

  localparam logic [2:0] JOB_SEGMENT = 3'd0;
  localparam logic [2:0] JOB_HELD = 3'd1;
  localparam logic [2:0] JOB_COMMAND = 3'd2;
  localparam logic [2:0] JOB_DISCARD = 3'd3;
  localparam logic [2:0] JOB_ERROR = 3'd4;

  typedef enum logic [4:0] {
    PICK,
    FINISH,
    WRITE_BACK,
    LOAD,
    LOAD_WAIT,
    EVALUATE,
    DECIDE,
    PUSH_HELD,
    PUSH_SEGMENT,
    SCAN_FIND,
    SCAN_EVALUATE,
    SCAN_CHECK,
    SCAN,
    PARK_RESERVE,
    PUSH_DISCARD,
    PUSH_COMMAND,
    COMMAND_WAIT,
    INIT_DISCARD,
    REBIND_WRITE,
    PUSH_ERROR,
    VICTIM_COUNT,
    VICTIM_SELECT,
    VICTIM_APPLY,
    VICTIM_RETURN,
    HOLD_RESERVE,
    HOLD_DONE,
    SCAN_WAIT
  } control_state_e;

  control_state_e state;
  control_state_e after_finish;

  // two context slots per thread, indexed {thread, slot}
  logic [3:0][127:0] context_value;
  logic [3:0][7:0] context_conn;
  logic [3:0] context_valid;
  logic [3:0] context_dirty;
  logic [1:0] newer;

  // park tables
  logic [1:0][PARK_ENTRIES-1:0] park_valid;
  logic [1:0][PARK_ENTRIES-1:0][7:0] park_conn;
  logic [1:0][PARK_ENTRIES-1:0][31:0] park_seq;
  logic [1:0][PARK_ENTRIES-1:0][10:0] park_bytes;
  logic [1:0][PARK_ENTRIES-1:0][6:0] park_head;

  // record in hand
  seg_rec_t record;
  logic [7:0] subject;
  logic victim_other;
  logic victim_retried;
  logic thread;
  logic other_thread;
  logic slot;
  logic [1:0] hand;
  logic await_quiet;
  logic last_valid;
  logic last_thread;
  logic last_slot;
  logic [7:0] last_conn;
  logic victim_mode;
  logic [10:0] skip;
  logic segment_ahead;
  logic segment_old;
  logic held_before_entry;

  // held units stored by the walker and not yet counted against the cap
  logic [3:0] owed;
  logic settle;
  control_state_e settle_return;
  logic [7:0] settle_conn;

  // walker handshake
  logic job_valid;
  logic job_ready;
  logic [2:0] job_kind;
  logic [31:0] job_seq;
  logic [10:0] job_skip;
  buf_ptr_t job_start;
  logic [10:0] job_bytes;
  logic [2:0] job_ends;
  logic [3:0] slot_busy;
  logic [3:0] finish_request;
  logic hold_idle;
  logic hold_end;
  logic context_store;
  logic [1:0] context_store_index;
  logic [127:32] context_store_value;
  logic command_valid;
  logic [127:0] command_word;
  logic command_done;
  logic command_record_valid;
  desc_t completion;
  logic page_free;
  page_t page_free_number;
  logic relink;
  page_t relink_page;
  page_t relink_next;
  logic [5:0] relink_entry;
  logic walk_unframe;
  logic output_empty;
  logic context_load;
  logic image_write;
  logic control_unframe;
  logic job_continue;

  pta_framer_walk #(.ENGINE_ID(ENGINE_ID)) walk (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_kind(job_kind),
    .job_thread(thread),
    .job_slot(slot),
    .job_conn(subject),
    .job_seq(job_seq),
    .job_skip(job_skip),
    .job_continue(job_continue),
    .job_start(job_start),
    .job_bytes(job_bytes),
    .job_ends(job_ends),
    .slot_busy(slot_busy),
    .finish_request(finish_request),
    .hold_idle(hold_idle),
    .context_view(context_value),
    .context_store(context_store),
    .context_store_index(context_store_index),
    .context_store_value(context_store_value),
    .store_allowed(!(context_load || image_write)),
    .command_valid(command_valid),
    .command_word(command_word),
    .command_done(command_done),
    .command_record_valid(command_record_valid),
    .command_desc(completion),
    .rq_valid(rq_valid),
    .rq_ready(rq_ready),
    .rq(rq),
    .bus_valid(bus_valid),
    .bus_data(bus_data),
    .bus_tag(bus_tag),
    .line_pop(line_pop),
    .page_free(page_free),
    .page_free_number(page_free_number),
    .relink(relink),
    .relink_page(relink_page),
    .relink_next(relink_next),
    .relink_entry(relink_entry),
    .relink_done(relink_done),
    .tk_req(tk_req),
    .tk_addr(tk_addr),
    .tk_gnt(tk_gnt),
    .tk_rvalid(tk_rvalid),
    .tk_rdata(tk_rdata),
    .ob_valid(ob_valid),
    .ob_ready(ob_ready),
    .ob(ob),
    .output_empty(output_empty),
    .task_applied(task_applied),
    .unframe_event(walk_unframe)
  );

  // a control event that meets a walker event goes out one cycle later, so the count loses neither
  logic control_unframe_wait;

  assign unframe_event = walk_unframe || control_unframe || control_unframe_wait;

  // fields of the context in hand
  logic [127:0] context_now;
  logic [31:0] expected;
  logic unframed_now;
  logic held_now;
  logic [4:0] record_pages;
  logic [PARK_ENTRIES-1:0] table_match;
  logic [1:0] match_index;
  logic [1:0] free_index;
  logic table_full;
  logic [2:0] parked_count;
  logic [2:0] held_pages_now;
  logic [2:0] held_ends_now;
  logic [4:0] held_segment_pages;
  logic [7:0] own_conn;
  logic [4:0] own_pages;

  always_comb begin
    // The thread is kept twice, once inverted, so the context select and the park table selects each drive
    // about half of its loads. Synthesis would merge two plain copies.
    context_now = other_thread ? context_value[{1'b0, slot}] : context_value[{1'b1, slot}];
    expected = context_now[31:0];
    unframed_now = context_now[32];
    held_now = context_now[37];
    job_continue = last_valid && last_thread == thread && last_conn == subject;
    record_pages = 5'(record.bytes[10:6]) + 5'(record.bytes[5:0] != 6'd0);

    // pages of the held unit that came with its last segment, after the last earlier page that ends a segment
    held_pages_now = context_now[116:114];
    held_ends_now = context_now[119:117];
    held_segment_pages = 5'(held_pages_now);
    for (int i = 0; i < 3; i++)
      if (held_ends_now[i] && 3'(i + 1) < held_pages_now)
        held_segment_pages = 5'(held_pages_now - 3'(i + 1));

    // a hold competes with the pages of its last segment, a park with the pages of the record
    own_conn = settle ? settle_conn : record.conn;
    own_pages = settle ? held_segment_pages : record_pages;

    table_match = '0;
    parked_count = '0;
    for (int i = 0; i < PARK_ENTRIES; i++) begin
      table_match[i] = park_valid[thread][i] && park_conn[thread][i] == subject;
      parked_count = parked_count + 3'(table_match[i]);
    end

    match_index = '0;
    for (int i = PARK_ENTRIES - 1; i >= 0; i--)
      if (table_match[i])
        match_index = 2'(i);
    free_index = '0;
    table_full = 1'b1;
    for (int i = PARK_ENTRIES - 1; i >= 0; i--)
      if (!park_valid[thread][i]) begin
        free_index = 2'(i);
        table_full = 1'b0;
      end
  end

  // park table walks, one entry per cycle
  logic [1:0] scan_index;
  logic [1:0] scan_pick;
  logic scan_found;
  logic [2:0] counted_entry;
  logic [1:0] adding_entry;
  logic [6:0] counted_pages;
  logic [6:0] most_pages;
  logic [1:0] most_index;
  logic other_victim;
  logic [1:0] entry_index;
  logic entry_valid;
  logic [7:0] entry_conn;
  logic [10:0] entry_bytes;
  page_t entry_head;
  logic [4:0] entry_pages;
  logic [31:0] scan_seq;
  logic [10:0] scan_bytes;
  logic [1:0] discard_index;
  logic discard_wait;
  logic [7:0] counted_conn;
  logic counted_hit;
  logic [6:0] counted_sum;
  logic count_done;
  logic [4:0] addend;
  logic [2:0] addend_row;
  logic addend_row_end;
  logic addend_valid;

  always_comb begin
    scan_pick = scan_index;
    scan_found = 1'b0;
    for (int i = PARK_ENTRIES - 1; i >= 0; i--)
      if (table_match[i] && 2'(i) >= scan_index) begin
        scan_pick = 2'(i);
        scan_found = 1'b1;
      end

    case (state)
      VICTIM_COUNT: entry_index = adding_entry;
      VICTIM_SELECT: entry_index = most_index;
      INIT_DISCARD: entry_index = discard_index;
      default: entry_index = scan_index;
    endcase
    entry_valid = park_valid[thread][entry_index];
    entry_conn = park_conn[thread][entry_index];
    entry_bytes = park_bytes[thread][entry_index];
    entry_head = park_head[thread][entry_index];
    entry_pages = 5'(entry_bytes[10:6]) + 5'(entry_bytes[5:0] != 6'd0);

    // the sequence arithmetic of a table walk selects by the walk's own index, away from the state decode
    scan_seq = park_seq[thread][scan_index];
    scan_bytes = park_bytes[thread][scan_index];

    // parked pages of one connection, the new segment counting for its own connection
    counted_conn = counted_entry[2] ? own_conn : park_conn[thread][counted_entry[1:0]];
    counted_hit = (counted_entry[2] || park_valid[thread][counted_entry[1:0]]) && entry_valid && entry_conn == counted_conn;
    counted_sum = counted_pages + 7'(addend);
  end

  // sequence arithmetic, shared by the states
  logic [31:0] subtrahend;
  logic [31:0] difference;
  logic half_range;
  logic [31:0] next_expected;
  logic [31:0] record_end;
  logic [31:0] scan_end;

  always_comb begin
    case (state)
      EVALUATE: subtrahend = record.seq;
      PUSH_HELD: subtrahend = 32'(context_now[113:107]);
      default: subtrahend = scan_seq;
    endcase
    difference = expected - subtrahend;

    // A lag of exactly 2^31 reads as d = -2^31, so such a segment is old and not ahead. The operands are
    // compared directly, beside the subtractor rather than behind it.
    half_range = (expected ^ subtrahend) == 32'h8000_0000;
    next_expected = (state == SCAN) ? scan_end : record_end;
  end

  // The sequence numbers that follow the record and the park entry are summed a cycle ahead, so the adders stay
  // off the path into the next expected byte. A record is pushed two or more cycles after it is taken, and SCAN
  // is entered only from SCAN_CHECK and keeps its entry.
  always_ff @(posedge clk) begin
    record_end <= record.seq + 32'(record.bytes);
    if (state == SCAN_CHECK)
      scan_end <= scan_seq + 32'(scan_bytes);
  end

  // page reservations, one outstanding at a time
  logic reserve_busy;
  logic control_reserve;
  logic control_ack;
  logic control_ok;
  logic start_reserve;
  logic [6:0] give_back_pages;
  logic [6:0] give_back_add;
  logic [2:0] deferred_pages;
  logic [1:0] deferred_index;
  logic defer_held;
  logic deferred_return;

  always_comb begin
    control_reserve = state == PARK_RESERVE || state == HOLD_RESERVE;
    start_reserve = !reserve_busy && control_reserve;
    control_ack = resv_ack;
    control_ok = resv_ok;

    page_op = '0;
    page_op.free = page_free;
    page_op.free_page = page_free_number;
    page_op.relink = relink;
    page_op.relink_page = relink_page;
    page_op.relink_next = relink_next;
    page_op.relink_entry = relink_entry;
    if (start_reserve) begin
      page_op.reserve = 1'b1;
      page_op.pages = (state == HOLD_RESERVE) ? 7'(held_pages_now) : 7'(record_pages);
    end else if (give_back_pages != 7'd0) begin
      page_op.give_back = 1'b1;
      page_op.pages = give_back_pages;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserve_busy <= 1'b0;
      give_back_pages <= '0;
    end else begin
      if (start_reserve && !resv_ack)
        reserve_busy <= 1'b1;
      if (resv_ack)
        reserve_busy <= 1'b0;
      // a deferred return comes only in PICK or FINISH, where no job gives pages back
      if (page_op.give_back)
        give_back_pages <= deferred_return ? 7'(deferred_pages) : give_back_add;
      else
        give_back_pages <= give_back_pages + (deferred_return ? 7'(deferred_pages) : give_back_add);
    end
  end

  // job requests of each state
  always_comb begin
    job_valid = 1'b0;
    job_kind = JOB_SEGMENT;
    job_seq = record.seq;
    job_skip = '0;
    job_start = '{page: record.head, line: 2'd0, lane: 4'd0};
    job_bytes = record.bytes;
    job_ends = '0;
    give_back_add = '0;

    case (state)
      PUSH_HELD: begin
        job_valid = 1'b1;
        job_kind = JOB_HELD;
        job_seq = difference;
        job_start = context_now[106:94];
        job_bytes = 11'(context_now[113:107]);
        job_ends = context_now[119:117];

        // a hold that is still owed was never counted, so its pages leave without a give-back
        if (job_ready && !(settle && !victim_other) && !owed[hand] && !defer_held)
          give_back_add = 7'(context_now[116:114]);
      end
      PUSH_SEGMENT: begin
        job_valid = 1'b1;
        job_skip = unframed_now ? 11'd0 : skip;
      end
      SCAN: begin
        job_valid = 1'b1;
        job_seq = scan_seq;
        job_start = '{page: entry_head, line: 2'd0, lane: 4'd0};
        job_bytes = entry_bytes;
        if (unframed_now) begin
          job_skip = '0;
        end else if (segment_old) begin
          job_kind = JOB_DISCARD;
        end else begin
          job_skip = skip;
        end
        if (job_ready)
          give_back_add = 7'(entry_pages);
      end
      PUSH_DISCARD: begin
        job_valid = 1'b1;
        job_kind = JOB_DISCARD;
      end
      PUSH_COMMAND: begin
        job_valid = 1'b1;
        job_kind = JOB_COMMAND;
        job_bytes = 11'(LINE_BYTES);
      end
      INIT_DISCARD: begin
        if (held_now) begin
          job_valid = 1'b1;
          job_kind = JOB_DISCARD;
          job_start = context_now[106:94];
          job_bytes = 11'(context_now[113:107]);
          if (job_ready)
            give_back_add = 7'(context_now[116:114]);
        end else if (table_match != '0 && !discard_wait) begin
          job_valid = 1'b1;
          job_kind = JOB_DISCARD;
          job_start = '{page: entry_head, line: 2'd0, lane: 4'd0};
          job_bytes = entry_bytes;
          if (job_ready)
            give_back_add = 7'(entry_pages);
        end
      end
      PUSH_ERROR: begin
        job_valid = 1'b1;
        job_kind = JOB_ERROR;
      end
      default: ;
    endcase
  end

  // commands
  logic [7:0] command_opcode;

  always_comb begin
    command_opcode = command_word[7:0];
    completion = '0;
    completion.kind = KIND_COMPLETION;
    completion.conn = record.conn;
    completion.flags = command_word[15:8];
    command_done = state == COMMAND_WAIT && command_valid;
    command_record_valid = command_opcode != OP_CONN_REBIND;
    case (command_opcode)
      OP_CONN_INIT: ;
      OP_CONN_READ: completion.info = {25'd0, parked_count, held_now, context_now[34:33], unframed_now, expected};
      OP_TASK_WRITE, OP_TASK_READ: begin
        completion.kind = KIND_TASK_COMMAND;
        completion.flags = '0;
      end
      OP_CONN_REBIND: ;
      default: completion.length = CPL_BAD_OPCODE;
    endcase
  end

  // The high half of a write goes out in the cycles before the request and the low half with it. Nothing
  // writes the slot in hand from the cycle before a write request to its grant, and the slot changes only in
  // FINISH, a cycle without a request.
  always_comb begin
    cc_req = state == WRITE_BACK || state == LOAD || (state == REBIND_WRITE && output_empty);
    cc_we = state != LOAD;
    cc_addr = (state == LOAD) ? subject : context_conn[hand];
    cc_wdata = cc_req ? context_now[63:0] : context_now[127:64];
  end

  // The arbiter takes the high half of a write from the cycle before the request rose, so a write request
  // follows only its own cycles that were not granted, and the high half stays as it was sent.
  assert property (@(posedge clk) disable iff (!rst_n) cc_req && cc_we && $past(cc_req) |-> $past(cc_we) && !$past(cc_gnt));
  assert property (@(posedge clk) disable iff (!rst_n) cc_req && cc_we |-> $stable(context_now[127:64]));

  // A job queued as a continuation takes over the live walk's state, so it must never begin after that walk
  // has been stored.
  assert property (@(posedge clk) disable iff (!rst_n) walk.job_begin && walk.queue_continue[walk.take_index] |-> walk.live);

  // The walker's placement decision uses copies of the header fields, which must match the fields in the
  // output queue whenever the decision can be taken.
  assert property (@(posedge clk) disable iff (!rst_n) walk.data_in && walk.offset_ready |-> walk.placement_offset == walk.header_offset
                   && walk.placement_length == walk.header_dsl && walk.placement_tag == walk.header_itt[16:0]);

  // The held pages of a header in progress must be the last entries of the walker's page list and the only
  // ones not released, because a walk that stores its hold drops exactly that many entries from the tail.
  for (genvar i = 0; i < 6; i++) begin : held_pages_last
    assert property (@(posedge clk) disable iff (!rst_n) 3'(i) < walk.list_count
                     |-> walk.list_release[i] == (3'(i) < walk.list_count - walk.pending_pages));
  end

  // a deferred give-back is never overwritten
  assert property (@(posedge clk) disable iff (!rst_n) state == PUSH_HELD && job_ready && defer_held && !owed[hand]
                   |-> deferred_pages == 3'd0);

  // one page free per cycle on page_op
  assert property (@(posedge clk) disable iff (!rst_n) !(walk.list_pop && walk.skip_free_pending));

  // slots of the thread in hand
  logic [1:0] hit;
  logic hit_slot;
  logic [1:0] usable;
  logic evict_found;
  logic evict_slot;
  logic [1:0] owed_here;
  logic owed_slot;
  logic spare_busy;
  logic early_hazard;
  logic [1:0] owed_threads;
  logic owed_thread;
  logic owed_pick;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      hit[s] = context_valid[{thread, 1'(s)}] && context_conn[{thread, 1'(s)}] == subject;
      usable[s] = !slot_busy[{thread, 1'(s)}] && !owed[{thread, 1'(s)}];
      owed_here[s] = owed[{thread, 1'(s)}];
    end
    hit_slot = hit[1];
    owed_slot = !owed_here[0];

    // an empty slot first, then the one used less recently
    evict_found = 1'b1;
    if (usable[0] && !context_valid[{thread, 1'b0}])
      evict_slot = 1'b0;
    else if (usable[1] && !context_valid[{thread, 1'b1}])
      evict_slot = 1'b1;
    else if (usable[!newer[thread]])
      evict_slot = !newer[thread];
    else begin
      evict_slot = newer[thread];
      evict_found = usable[newer[thread]];
    end

    // A record taken while the other slot's walk has not stored its context may neither reserve nor give back
    // pages, because a hold that the walk leaves is counted first. It waits for that walk when it parks or its
    // connection has parked pages, so no such connection can be a victim of the hold. The held unit of a
    // segment is queued at once, and its pages are given back in PICK or FINISH once that walk has stored
    // its context and its hold has been counted.
    spare_busy = slot_busy[{thread, !slot}] || owed[{thread, !slot}];
    early_hazard = spare_busy && ((held_now && (record.kind != REC_SEGMENT || deferred_pages != 3'd0))
                                  || parked_count != 3'd0 || (record.kind == REC_SEGMENT && !unframed_now && segment_ahead));
    defer_held = spare_busy && !victim_mode;
    deferred_return = (state == PICK || state == FINISH) && deferred_pages != 3'd0 && !slot_busy[deferred_index]
                      && !owed[deferred_index] && !settle;

    // held units to count, thread 0 first and slot 0 first, since the order of different connections is free
    owed_threads = {owed[3] || owed[2], owed[1] || owed[0]};
    owed_thread = !owed_threads[0];
    owed_pick = !owed[{owed_thread, 1'b0}];

    // a live walk with no further job keeps its context until asked
    finish_request = '0;
    if (state == FINISH) begin
      if (hit != 2'b00) begin
        finish_request[{thread, hit_slot}] = 1'b1;
        finish_request[{thread, !hit_slot}] = await_quiet;
      end else if (!evict_found) begin
        finish_request[{thread, 1'b0}] = 1'b1;
        finish_request[{thread, 1'b1}] = 1'b1;
      end
    end
    if (state == SCAN_WAIT)
      finish_request[hand] = 1'b1;

    // An engine without a record stores a live walk that holds a header, so that the hold is counted
    // against the cap. Otherwise its pages would stay outside the count while the ingress waits for them.
    hold_end = state == PICK && !q_valid && hold_idle;
    if (hold_end)
      finish_request = 4'b1111;
  end

  assign hand = {thread, slot};

  // record in hand, clocked only when one is taken
  logic record_clk;
  logic pick;

  assign pick = state == PICK && !block && owed == 4'b0000 && q_valid && q_pop == 2'b00;

  pta_clock_gate record_gate (
    .clk(clk),
    .enable(pick),
    .scan_en(scan_en),
    .gclk(record_clk)
  );

  always_ff @(posedge record_clk)
    record <= q_rec;

  // each context write loads a whole group, the next expected byte or the rest, so the control's partial
  // updates go through an image of the context in hand
  logic init_write;
  logic expected_write;
  logic [127:32] control_image;
  logic [127:32] rest_value;

  always_comb begin
    context_load = state == LOAD_WAIT && cc_rvalid;
    init_write = state == COMMAND_WAIT && command_valid && command_opcode == OP_CONN_INIT;
    expected_write = init_write || (state == PUSH_SEGMENT && job_ready) || (state == SCAN && job_ready && !unframed_now && !segment_old);
    image_write = init_write || state == VICTIM_APPLY || (job_ready && (state == PUSH_HELD || state == PUSH_ERROR))
                  || (state == INIT_DISCARD && (held_now ? job_ready : table_match == '0));

    // an init keeps the held fields until their pages are discarded
    control_image = context_now[127:32];
    case (state)
      COMMAND_WAIT: begin
        control_image[36:32] = {2'd0, command_word[65:64], 1'b0};
        control_image[93:38] = '0;
        control_image[127:117] = '0;
      end
      PUSH_HELD, INIT_DISCARD: begin
        control_image[37] = 1'b0;
        control_image[119:94] = '0;
      end
      default: control_image[32] = 1'b1;
    endcase

    if (context_store)
      rest_value = context_store_value;
    else if (context_load)
      rest_value = cc_rdata[127:32];
    else
      rest_value = control_image;
  end

  for (genvar k = 0; k < 4; k++) begin : context_slot
    logic expected_clk;
    logic rest_clk;
    logic store_here;
    logic control_here;
    logic [31:0] expected_value;
    logic [127:32] rest;

    assign store_here = context_store && context_store_index == 2'(k);
    assign control_here = hand == 2'(k);

    pta_clock_gate expected_gate (
      .clk(clk),
      .enable(control_here && (context_load || expected_write)),
      .scan_en(scan_en),
      .gclk(expected_clk)
    );

    pta_clock_gate rest_gate (
      .clk(clk),
      .enable(store_here || (control_here && (context_load || image_write))),
      .scan_en(scan_en),
      .gclk(rest_clk)
    );

    always_ff @(posedge expected_clk) begin
      if (context_load)
        expected_value <= cc_rdata[31:0];
      else if (init_write)
        expected_value <= command_word[63:32];
      else
        expected_value <= next_expected;
    end

    always_ff @(posedge rest_clk)
      rest <= rest_value;

    assign context_value[k] = {rest, expected_value};
  end

  // park entries, each clocked only when a segment is parked in it
  logic park_write;

  assign park_write = state == PARK_RESERVE && control_ack && control_ok;

  for (genvar t = 0; t < 2; t++) begin : park_thread
    for (genvar i = 0; i < PARK_ENTRIES; i++) begin : park_entry
      logic entry_clk;
      logic [7:0] conn;
      logic [31:0] seq;
      logic [10:0] bytes;
      page_t head;

      pta_clock_gate gate (
        .clk(clk),
        .enable(park_write && thread == 1'(t) && free_index == 2'(i)),
        .scan_en(scan_en),
        .gclk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        conn <= record.conn;
        seq <= record.seq;
        bytes <= record.bytes;
        head <= record.head;
      end

      assign park_conn[t][i] = conn;
      assign park_seq[t][i] = seq;
      assign park_bytes[t][i] = bytes;
      assign park_head[t][i] = head;
    end
  end

  // where a park table walk ends
  control_state_e scan_exit;

  assign scan_exit = !victim_mode ? PICK : victim_other ? VICTIM_RETURN : settle ? HOLD_DONE : PUSH_SEGMENT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= PICK;
      after_finish <= PICK;
      context_conn <= '0;
      context_valid <= '0;
      context_dirty <= '0;
      newer <= '0;
      park_valid <= '0;
      subject <= '0;
      victim_other <= 1'b0;
      victim_retried <= 1'b0;
      other_victim <= 1'b0;
      thread <= 1'b0;
      other_thread <= 1'b1;
      slot <= 1'b0;
      await_quiet <= 1'b0;
      last_valid <= 1'b0;
      last_thread <= 1'b0;
      last_slot <= 1'b0;
      last_conn <= '0;
      victim_mode <= 1'b0;
      skip <= '0;
      segment_ahead <= 1'b0;
      segment_old <= 1'b0;
      held_before_entry <= 1'b0;
      owed <= '0;
      settle <= 1'b0;
      settle_return <= PICK;
      settle_conn <= '0;
      scan_index <= '0;
      counted_entry <= '0;
      adding_entry <= '0;
      counted_pages <= '0;
      most_pages <= '0;
      most_index <= '0;
      count_done <= 1'b0;
      discard_index <= '0;
      discard_wait <= 1'b0;
      addend <= '0;
      addend_row <= '0;
      addend_row_end <= 1'b0;
      addend_valid <= 1'b0;
      q_pop <= '0;
      mk_done <= 1'b0;
      mk_busy <= 1'b0;
      control_unframe <= 1'b0;
      control_unframe_wait <= 1'b0;
      deferred_pages <= '0;
      deferred_index <= '0;
    end else begin
      q_pop <= '0;
      mk_done <= 1'b0;
      control_unframe <= 1'b0;
      discard_index <= match_index;
      control_unframe_wait <= (control_unframe || control_unframe_wait) && walk_unframe;

      if (deferred_return)
        deferred_pages <= '0;
      if (state == PUSH_HELD && job_ready && !(settle && !victim_other) && !owed[hand] && defer_held) begin
        deferred_pages <= context_now[116:114];
        deferred_index <= {thread, !slot};
      end

      if (context_store)
        context_dirty[context_store_index] <= 1'b1;
      if (context_store && context_store_value[37])
        owed[context_store_index] <= 1'b1;

      // the walker keeps a connection live only while its slot is busy, so the next job of it can continue
      if (!slot_busy[{last_thread, last_slot}])
        last_valid <= 1'b0;

      if (state != VICTIM_COUNT) begin
        counted_entry <= '0;
        adding_entry <= '0;
        counted_pages <= '0;
        most_pages <= '0;
        most_index <= '0;
        count_done <= 1'b0;
        addend_valid <= 1'b0;
      end

      case (state)
        PICK: begin
          await_quiet <= 1'b0;

          // the walk is being stored, so no later record may continue it
          if (hold_end)
            last_valid <= 1'b0;

          if (!block && owed != 4'b0000) begin
            thread <= owed_thread;
            other_thread <= !owed_thread;
            slot <= owed_pick;
            subject <= context_conn[{owed_thread, owed_pick}];
            settle_conn <= context_conn[{owed_thread, owed_pick}];
            owed[{owed_thread, owed_pick}] <= 1'b0;
            settle <= 1'b1;
            settle_return <= PICK;
            victim_other <= 1'b0;
            victim_retried <= 1'b0;
            victim_mode <= 1'b0;
            state <= HOLD_RESERVE;
          end
          if (pick) begin
            thread <= q_thread;
            other_thread <= !q_thread;
            subject <= q_rec.conn;
            victim_other <= 1'b0;
            victim_retried <= 1'b0;
            q_pop[q_thread] <= 1'b1;
            victim_mode <= 1'b0;
            state <= FINISH;
            if (last_valid && last_thread == q_thread && last_conn == q_rec.conn && q_rec.kind == REC_SEGMENT) begin
              slot <= last_slot;
              state <= EVALUATE;
            end
          end
        end

        // A hold that the walker stored on this thread is settled first, and the record then starts again. The
        // subject's slot is used once its walk has stored it. Otherwise a slot that no walk needs is written
        // back if dirty and loaded, while the other slot's walk goes on.
        FINISH: begin
          if (owed_here != 2'b00 && !settle) begin
            slot <= owed_slot;
            subject <= context_conn[{thread, owed_slot}];
            settle_conn <= context_conn[{thread, owed_slot}];
            owed[{thread, owed_slot}] <= 1'b0;
            settle <= 1'b1;
            settle_return <= FINISH;
            victim_other <= 1'b0;
            victim_retried <= 1'b0;
            victim_mode <= 1'b0;
            state <= HOLD_RESERVE;
          end else if (hit != 2'b00) begin
            slot <= hit_slot;
            if (!slot_busy[{thread, hit_slot}] && !(await_quiet && slot_busy[{thread, !hit_slot}])) begin
              await_quiet <= 1'b0;
              newer[thread] <= hit_slot;
              state <= after_finish == PICK ? EVALUATE : after_finish;
            end
          end else if (evict_found) begin
            slot <= evict_slot;
            if (!(context_valid[{thread, evict_slot}] && context_dirty[{thread, evict_slot}]))
              state <= LOAD;
            else if (slot == evict_slot)
              state <= WRITE_BACK;
          end
        end

        WRITE_BACK: begin
          if (cc_gnt) begin
            context_valid[hand] <= 1'b0;
            state <= LOAD;
          end
        end

        LOAD: begin
          if (cc_gnt)
            state <= LOAD_WAIT;
        end

        LOAD_WAIT: begin
          if (cc_rvalid) begin
            context_conn[hand] <= subject;
            context_valid[hand] <= 1'b1;
            context_dirty[hand] <= 1'b0;
            newer[thread] <= slot;
            state <= after_finish == PICK ? EVALUATE : after_finish;
          end
        end

        // sequence comparisons get a cycle of their own, with the lag behind the expected byte taken modulo 2^32
        EVALUATE: begin
          segment_ahead <= difference[31] && !half_range;
          segment_old <= half_range || (!difference[31] && (difference[30:11] != 20'd0 || difference[10:0] >= record.bytes));
          skip <= difference[31] ? 11'd0 : difference[10:0];
          state <= DECIDE;
        end

        // The next expected byte moves when the segment's job is queued, so a held job ahead of it still sees
        // the old value. A segment taken on the continuation path sees a framed flag that the live walk may
        // still change, and only one that starts exactly at the expected byte is handled alike either way. Any
        // other waits in FINISH for the store.
        DECIDE: begin
          if (early_hazard) begin
            await_quiet <= 1'b1;
            state <= FINISH;
          end else if (record.kind == REC_SEGMENT && job_continue && (segment_ahead || segment_old || skip != 11'd0)) begin
            state <= FINISH;
          end else case (record.kind)
            REC_SEGMENT: begin
              if (unframed_now) begin
                state <= (held_now && !job_continue) ? PUSH_HELD : PUSH_SEGMENT;
              end else if (segment_ahead) begin
                state <= table_full ? VICTIM_COUNT : PARK_RESERVE;
              end else if (segment_old) begin
                state <= PUSH_DISCARD;
              end else begin
                state <= (held_now && !job_continue) ? PUSH_HELD : PUSH_SEGMENT;
              end
              context_dirty[hand] <= 1'b1;
            end
            REC_COMMAND: state <= PUSH_COMMAND;
            default: state <= PUSH_ERROR;
          endcase
        end

        PUSH_HELD: begin
          if (job_ready) begin
            owed[hand] <= 1'b0;
            last_valid <= 1'b1;
            last_thread <= thread;
            last_slot <= slot;
            last_conn <= subject;
            scan_index <= '0;
            held_before_entry <= 1'b0;
            state <= (victim_mode || record.kind != REC_SEGMENT || held_before_entry) ? SCAN_FIND : PUSH_SEGMENT;
          end
        end

        PUSH_SEGMENT: begin
          if (job_ready) begin
            last_valid <= 1'b1;
            last_thread <= thread;
            last_slot <= slot;
            last_conn <= subject;
            scan_index <= '0;
            if (victim_mode)
              state <= PICK;
            else
              state <= (!unframed_now && table_match != '0) ? SCAN_WAIT : SCAN_FIND;
          end
        end

        // A walk of a framed connection can still unframe it at a header digest or a framing error, and the
        // park entries of that connection then go out raw. The look-through therefore asks the walk to store
        // and reads the framed flag after the store. A hold that the walk stored is counted here, and the
        // look-through goes on after it without deciding the record again.
        SCAN_WAIT: begin
          if (unframed_now || table_match == '0) begin
            state <= SCAN_FIND;
          end else if (!slot_busy[hand]) begin
            if (owed[hand]) begin
              settle_conn <= subject;
              owed[hand] <= 1'b0;
              settle <= 1'b1;
              settle_return <= SCAN_WAIT;
              victim_other <= 1'b0;
              victim_retried <= 1'b0;
              state <= HOLD_RESERVE;
            end else begin
              state <= SCAN_FIND;
            end
          end
        end

        // the next entry of the connection from scan_index on, walked once the gap before it is filled
        SCAN_FIND: begin
          scan_index <= scan_pick;
          state <= scan_found ? SCAN_EVALUATE : scan_exit;
        end

        SCAN_EVALUATE: begin
          segment_ahead <= difference[31] && !half_range;
          segment_old <= half_range || (!difference[31] && (difference[30:11] != 20'd0 || difference[10:0] >= scan_bytes));
          skip <= difference[10:0];
          state <= SCAN_CHECK;
        end

        // an entry walked after the store begins with the held unit that the store left
        SCAN_CHECK: begin
          if (unframed_now || !segment_ahead) begin
            if (held_now && !job_continue && !segment_old) begin
              held_before_entry <= 1'b1;
              state <= PUSH_HELD;
            end else begin
              state <= SCAN;
            end
          end else begin
            scan_index <= scan_index + 2'd1;
            state <= (scan_index == 2'(PARK_ENTRIES - 1)) ? scan_exit : SCAN_FIND;
          end
        end

        SCAN: begin
          if (job_ready) begin
            park_valid[thread][scan_index] <= 1'b0;
            if (unframed_now || !segment_old) begin
              last_valid <= 1'b1;
              last_thread <= thread;
              last_slot <= slot;
              last_conn <= subject;
            end
            scan_index <= '0;
            state <= (!unframed_now && !segment_old) ? SCAN_WAIT : SCAN_FIND;
          end
        end

        PARK_RESERVE: begin
          after_finish <= PICK;
          if (control_ack) begin
            if (control_ok) begin
              park_valid[thread][free_index] <= 1'b1;
              state <= PICK;
            end else begin
              state <= VICTIM_COUNT;
            end
          end
        end

        // the connection with the most parked pages gives up framing, its held and parked bytes go out raw first
        VICTIM_COUNT: begin
          if (!count_done) begin
            adding_entry <= adding_entry + 2'd1;
            if (adding_entry == 2'(PARK_ENTRIES - 1)) begin
              counted_entry <= counted_entry + 3'd1;
              count_done <= counted_entry[2];
            end
          end

          // an entry's pages are added one cycle after they are found
          addend <= counted_hit ? entry_pages : 5'd0;
          addend_row <= counted_entry;
          addend_row_end <= adding_entry == 2'(PARK_ENTRIES - 1);
          addend_valid <= !count_done;

          if (addend_valid) begin
            counted_pages <= counted_sum;
            if (addend_row_end) begin
              counted_pages <= addend_row == 3'(PARK_ENTRIES - 1) ? 7'(own_pages) : 7'd0;
              if (!addend_row[2] && counted_sum > most_pages) begin
                most_pages <= counted_sum;
                most_index <= addend_row[1:0];
              end
              if (addend_row[2]) begin
                other_victim <= !victim_retried && most_pages > counted_sum;
                state <= VICTIM_SELECT;
              end
            end
          end
        end

        VICTIM_SELECT: begin
          victim_mode <= 1'b1;
          after_finish <= VICTIM_APPLY;
          state <= FINISH;
          if (other_victim) begin
            victim_other <= 1'b1;
            subject <= entry_conn;
          end
        end

        VICTIM_APPLY: begin
          context_dirty[hand] <= 1'b1;
          control_unframe <= 1'b1;
          after_finish <= PICK;
          scan_index <= '0;
          state <= held_now ? PUSH_HELD : SCAN_FIND;
        end

        // back to the new segment's or the held unit's connection for a second reservation
        VICTIM_RETURN: begin
          subject <= own_conn;
          victim_other <= 1'b0;
          victim_mode <= 1'b0;
          victim_retried <= 1'b1;
          if (settle)
            after_finish <= HOLD_RESERVE;
          else
            after_finish <= table_full ? VICTIM_COUNT : PARK_RESERVE;
          state <= FINISH;
        end

        HOLD_RESERVE: begin
          if (control_ack)
            state <= control_ok ? HOLD_DONE : VICTIM_COUNT;
        end

        HOLD_DONE: begin
          settle <= 1'b0;
          subject <= record.conn;
          victim_other <= 1'b0;
          victim_retried <= 1'b0;
          victim_mode <= 1'b0;
          after_finish <= PICK;
          state <= settle_return;
        end

        PUSH_DISCARD: begin
          if (job_ready)
            state <= PICK;
        end

        PUSH_COMMAND: begin
          if (job_ready) begin
            last_valid <= 1'b0;
            state <= COMMAND_WAIT;
          end
        end

        COMMAND_WAIT: begin
          if (command_valid) begin
            case (command_opcode)
              OP_CONN_INIT: begin
                context_dirty[hand] <= 1'b1;
                state <= INIT_DISCARD;
              end
              OP_CONN_REBIND: state <= REBIND_WRITE;
              default: state <= PICK;
            endcase
          end
        end

        // The entry to discard comes from a register, so the search stays off the sequence arithmetic. After
        // each discard a cycle passes before the register shows the next entry.
        INIT_DISCARD: begin
          if (held_now) begin
          end else if (discard_wait) begin
            discard_wait <= 1'b0;
          end else if (table_match != '0) begin
            if (job_ready) begin
              park_valid[thread][discard_index] <= 1'b0;
              discard_wait <= 1'b1;
            end
          end else begin
            state <= PICK;
          end
        end

        // the marker retires only after the write-back is granted and the output queue has drained, so the new
        // thread reads the final context and its output cannot overtake this thread's
        REBIND_WRITE: begin
          if (cc_gnt) begin
            context_valid[hand] <= 1'b0;
            mk_done <= 1'b1;
            mk_busy <= held_now || parked_count != 3'd0;
            state <= PICK;
          end
        end

        // The walk of this thread has been stored, so the flag in hand tells whether the over-long segment
        // changes the connection. Its held and parked bytes follow the error out raw.
        PUSH_ERROR: begin
          if (job_ready) begin
            control_unframe <= !unframed_now;
            context_dirty[hand] <= 1'b1;
            last_valid <= 1'b1;
            last_thread <= thread;
            last_slot <= slot;
            last_conn <= subject;
            scan_index <= '0;
            state <= held_now ? PUSH_HELD : SCAN_FIND;
          end
        end

        default: state <= PICK;
      endcase
    end
  end

endmodule
