module pta_framer_walk #(parameter int ENGINE_ID = 0) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // jobs from the thread control
  input  logic job_valid,
  output logic job_ready,
  input  logic [2:0] job_kind,
  input  logic job_thread,
  input  logic job_slot,
  input  logic [7:0] job_conn,
  input  logic [31:0] job_seq,
  input  logic [10:0] job_skip,
  input  logic job_continue,
  input  pta_pkg::buf_ptr_t job_start,
  input  logic [10:0] job_bytes,
  input  logic [2:0] job_ends,

  output logic [3:0] slot_busy,
  input  logic [3:0] finish_request,
  output logic hold_idle,

  // thread contexts
  input  logic [3:0][127:0] context_view,
  output logic context_store,
  output logic [1:0] context_store_index,
  output logic [127:32] context_store_value,
  input  logic store_allowed,

  // commands
  output logic command_valid,
  output logic [127:0] command_word,
  input  logic command_done,
  input  logic command_record_valid,
  input  pta_pkg::desc_t command_desc,

  // buffer reads
  output logic rq_valid,
  input  logic rq_ready,
  output pta_pkg::read_req_t rq,
  input  logic bus_valid,
  input  logic [127:0] bus_data,
  input  pta_pkg::line_tag_t bus_tag,
  output logic line_pop,

  output logic page_free,
  output pta_pkg::page_t page_free_number,
  output logic relink,
  output pta_pkg::page_t relink_page,
  output pta_pkg::page_t relink_next,
  output logic [5:0] relink_entry,
  input  logic relink_done,

  // task lookup
  output logic tk_req,
  output logic [8:0] tk_addr,
  input  logic tk_gnt,
  input  logic tk_rvalid,
  input  logic [pta_pkg::TASK_FIELD_BITS-1:0] tk_rdata,

  output logic ob_valid,
  input  logic ob_ready,
  output pta_pkg::out_beat_t ob,
  output logic output_empty,
  input  logic task_applied,

  output logic unframe_event
);

  import pta_pkg::*;

  localparam logic [2:0] JOB_SEGMENT = 3'd0;
  localparam logic [2:0] JOB_HELD = 3'd1;
  localparam logic [2:0] JOB_COMMAND = 3'd2;
  localparam logic [2:0] JOB_DISCARD = 3'd3;
  localparam logic [2:0] JOB_ERROR = 3'd4;

  localparam logic [1:0] WALK_RUN = 2'd0;
  localparam logic [1:0] WALK_FINISH = 2'd1;
  localparam logic [1:0] WALK_REREAD = 2'd2;

  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;

  localparam int JOB_DEPTH = 2;
  localparam int PAGE_LIST_DEPTH = 6;

  // job queue
  logic [JOB_DEPTH-1:0][2:0] queue_kind;
  logic [JOB_DEPTH-1:0] queue_thread;
  logic [JOB_DEPTH-1:0][1:0] queue_index;
  logic [JOB_DEPTH-1:0][7:0] queue_conn;
  logic [JOB_DEPTH-1:0][31:0] queue_seq;
  logic [JOB_DEPTH-1:0][10:0] queue_skip;
  logic [JOB_DEPTH-1:0] queue_continue;
  logic [JOB_DEPTH-1:0] queue_request;
  logic [JOB_DEPTH-1:0] queue_discard;
  logic [JOB_DEPTH-1:0] queue_lines;
  buf_ptr_t [JOB_DEPTH-1:0] queue_start;
  logic [JOB_DEPTH-1:0][10:0] queue_bytes;
  logic [JOB_DEPTH-1:0][2:0] queue_ends;
  logic [1:0] queue_write;
  logic [1:0] queue_send;
  logic [1:0] queue_take;
  logic take_index;
  logic send_index;
  logic take_available;
  logic take_job;

  assign job_ready = (queue_write - queue_take) != 2'(JOB_DEPTH);
  assign take_index = queue_take[0];
  assign send_index = queue_send[0];
  assign take_available = queue_take != queue_send;

  for (genvar e = 0; e < JOB_DEPTH; e++) begin : job_entry
    logic entry_clk;
    logic [2:0] kind;
    logic thread;
    logic slot;
    logic [7:0] conn;
    logic [31:0] seq;
    logic [10:0] skip;
    logic continued;
    buf_ptr_t start;
    logic [10:0] bytes;
    logic [2:0] ends;

    pta_clock_gate gate (
      .clk(clk),
      .enable(job_valid && job_ready && queue_write[0] == 1'(e)),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      kind <= job_kind;
      thread <= job_thread;
      slot <= job_slot;
      conn <= job_conn;
      seq <= job_seq;
      skip <= job_skip;
      continued <= job_continue;
      start <= job_start;
      bytes <= job_bytes;
      ends <= job_ends;
    end

    assign queue_kind[e] = kind;
    assign queue_thread[e] = thread;
    assign queue_index[e] = {thread, slot};
    assign queue_conn[e] = conn;
    assign queue_seq[e] = seq;
    assign queue_skip[e] = skip;
    assign queue_continue[e] = continued;
    assign queue_start[e] = start;
    assign queue_bytes[e] = bytes;
    assign queue_ends[e] = ends;
  end

  // read flags of each job kind
  always_comb begin
    for (int e = 0; e < JOB_DEPTH; e++) begin
      queue_discard[e] = queue_kind[e] == JOB_DISCARD || queue_kind[e] == JOB_ERROR;
      queue_request[e] = queue_kind[e] != JOB_ERROR || queue_bytes[e] != 11'd0;
      queue_lines[e] = !queue_discard[e];
    end
  end

  // read requests leave in job order
  logic send_pending;
  logic send_wait;
  logic queue_rq_valid;
  logic reread;
  logic [1:0] walk_state;
  logic [1:0] walk_state_next;
  logic walk_running;
  logic walk_finishing;
  logic header_partial;
  logic job_active;
  logic [2:0] current_kind;
  logic live_thread;
  logic live_slot;
  logic [1:0] live_index;
  logic [6:0] header_count;
  buf_ptr_t header_pointer;
  logic [2:0] pending_pages;
  logic relink_pending;
  logic request_ready;

  // No request leaves while a relink waits for the page table, so no read can follow the old link.
  assign request_ready = rq_ready && !relink_pending;
  assign send_pending = queue_send != queue_write;
  assign queue_rq_valid = send_pending && queue_request[send_index] && !send_wait;
  assign rq_valid = (reread || queue_rq_valid) && !relink_pending;

  // A segment that ends inside a header on a fifth or sixth held page re-reads the held unit, so no later
  // request may pass one that can still do so. Without a skip only a fourth held page at the segment's
  // start can lead there, and with a skip a third or a fourth.
  always_comb begin
    send_wait = reread;
    if (job_active && current_kind == JOB_SEGMENT && header_partial && pending_pages >= 3'd3)
      send_wait = 1'b1;
    if (queue_take != queue_send && queue_continue[take_index] && (header_partial || (job_active && current_kind == JOB_HELD) || queue_skip[take_index] != 11'd0))
      send_wait = 1'b1;
  end

  always_comb begin
    rq.thread = queue_thread[send_index];
    rq.discard = queue_discard[send_index];
    rq.start = queue_start[send_index];
    rq.bytes = queue_bytes[send_index];
    if (reread) begin
      rq.thread = live_thread;
      rq.discard = 1'b0;
      rq.start = header_pointer;
      rq.bytes = 11'(header_count);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_send <= '0;
      queue_take <= '0;
    end else begin
      if (job_valid && job_ready)
        queue_write <= queue_write + 2'd1;
      if (send_pending && !reread && (!queue_request[send_index] || (queue_rq_valid && request_ready)))
        queue_send <= queue_send + 2'd1;
      if (take_job)
        queue_take <= queue_take + 2'd1;
    end
  end

  // The slot is registered decoded beside queue_take to keep the queue entry select off the context
  // select of a job start. A job written into the entry that becomes the head is taken from the job
  // port. Both candidates are decoded before the late take_job selects one.
  logic [1:0] take_slot;
  logic [3:0] take_select;
  logic [1:0] stay_slot;
  logic [1:0] next_slot;
  logic [3:0] stay_select;
  logic [3:0] next_select;

  always_comb begin
    stay_slot = (job_valid && job_ready && queue_write[0] == take_index) ? {job_thread, job_slot} : queue_index[take_index];
    next_slot = (job_valid && job_ready && queue_write[0] != take_index) ? {job_thread, job_slot} : queue_index[!take_index];
    stay_select = 4'b0001 << stay_slot;
    next_select = 4'b0001 << next_slot;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      take_select <= 4'b0001;
    else
      take_select <= take_job ? next_select : stay_select;
  end

  assign take_slot = {take_select[2] || take_select[3], take_select[1] || take_select[3]};

  // input lines of this engine
  logic head_valid;
  logic [127:0] head_data;
  logic [3:0] head_next_lo;
  logic [4:0] head_next_size;
  logic [3:0] head_shift;
  page_t head_page;
  logic head_page_end;
  logic head_last;
  logic pop;

  pta_framer_in lines (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(bus_valid && bus_tag.thread[3:1] == 3'(ENGINE_ID)),
    .push_data(bus_data),
    .push_tag(bus_tag),
    .pop(pop),
    .head_valid(head_valid),
    .head_data(head_data),
    .next_lo(head_next_lo),
    .next_size(head_next_size),
    .head_shift(head_shift),
    .head_page(head_page),
    .head_page_end(head_page_end),
    .head_last(head_last)
  );

  assign line_pop = pop;

  // output queue
  logic append;
  logic [127:0] append_line;
  logic append_new;
  logic [3:0] append_lo;
  logic [4:0] append_count;
  logic append_commit;
  logic append_hold;
  logic rollback;
  logic commit_full;
  logic close;
  desc_t out_desc;
  logic late_header;
  logic late_data;
  logic may_write;
  logic append_spill;
  logic record;
  logic [2:0] out_free;
  logic [2:0] out_write;
  logic [3:0] out_fill;
  logic [4:0] out_room;
  logic [3:0][127:0] out_storage;
  logic [3:0][15:0] out_lane_write;
  logic [127:0] out_lane_data;

  // current job
  logic [1:0] current_index;
  logic [7:0] current_conn;
  logic current_lines;

  // walk state
  logic live;
  logic [7:0] live_conn;
  logic unframed;
  logic header_digest;
  logic data_digest;
  logic in_data;
  logic header_known;
  logic [6:0] header_left;
  logic [6:0] body_left;
  logic [4:0] line_available;
  logic [23:0] out_left;
  logic [2:0] trailer_left;
  logic [23:0] position;
  logic [1:0] pad_bytes;
  logic [31:0] crc;
  logic region_fresh;

  // digest
  logic digest_pass;
  logic digest_update;
  logic digest_held;
  logic [3:0] digest_first;
  logic [7:0] residue_miss;
  logic [7:0] digest_miss;
  logic [3:0] digest_lo;
  logic [15:0] pass_lanes;
  logic digest_check;
  logic digest_bad;
  logic header_checked;
  logic header_digest_failed;
  logic desc_free;
  logic placed;
  logic [8:0] task_index;
  logic base_valid;
  logic [47:0] task_base;
  logic [10:0] skip_left;
  logic [31:0] seq_now;
  logic [4:0] seq_low;
  logic [26:0] seq_high;
  logic [26:0] seq_high_next;
  logic seq_pending;
  logic seq_next_due;
  logic [2:0] header_slot;
  logic [1:0] line_index;
  logic middle;
  logic [3:0] line_lo;
  logic middle_next;
  logic job_begin;
  logic idle_begin;
  logic switch_begin;
  logic packet_open;
  logic [3:0] packet_kind;
  logic [31:0] packet_seq;
  logic [23:0] packet_where;

  // pages waiting to be freed, and pages of the header in progress
  logic [PAGE_LIST_DEPTH-1:0][6:0] list_page;
  logic [PAGE_LIST_DEPTH-1:0] list_release;
  logic [2:0] list_count;
  logic [3:0] piece_end;
  logic [2:0] held_page;

  // task lookup
  logic [1:0] task_state;
  logic task_for_header;
  logic task_match;
  logic [19:0] task_length;
  logic task_clk;
  logic packet_clk;
  logic need_header_lookup;
  logic need_base_lookup;
  logic lookup_for_header;
  logic lookup_ahead;
  logic need_ahead_lookup;
  logic task_ahead;
  logic ahead_valid;
  logic ahead_take;
  logic [47:0] ahead_base;
  logic ahead_clk;
  logic lookup_quiet;
  logic need_early_lookup;
  logic lookup_early;
  logic task_early;
  logic early_valid;
  logic early_hit;
  logic [19:0] early_length;
  logic [8:0] early_tag;
  logic early_placed;
  logic early_clk;
  logic [1:0][8:0] slot_task;
  logic task_loaded;
  logic lookup_done;
  logic decision_known;
  logic decision_now;
  logic match_now;
  logic data_in;
  logic offset_ready;
  logic decision_ready;
  logic placed_decision;
  logic task_sent;
  logic [2:0] tasks_unapplied;

  localparam logic [1:0] TASK_IDLE = 2'd0;
  localparam logic [1:0] TASK_REQUEST = 2'd1;
  localparam logic [1:0] TASK_WAIT = 2'd2;
  localparam logic [1:0] TASK_DONE = 2'd3;

  pta_framer_out out (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .append(append),
    .append_new(append_new),
    .append_line(append_line),
    .append_lo(append_lo),
    .append_count(append_count),
    .append_commit(append_commit),
    .append_hold(append_hold),
    .append_spill(append_spill),
    .rollback(rollback),
    .rollback_to(header_slot),
    .commit_full(commit_full),
    .close(close),
    .record(record),
    .desc(out_desc),
    .raw_switch(framing_error),
    .late_header(late_header),
    .late_data(late_data),
    .late_bad(digest_bad),
    .may_write(may_write),
    .free_entries(out_free),
    .write_pointer(out_write),
    .fill(out_fill),
    .room(out_room),
    .storage(out_storage),
    .lane_write(out_lane_write),
    .lane_data(out_lane_data),
    .desc_free(desc_free),
    .ob_valid(ob_valid),
    .ob_ready(ob_ready),
    .ob(ob)
  );

  assign output_empty = out_free == 3'd4;
  assign may_write = walk_running && job_active && head_valid;

  // header fields from the output queue
  logic [1:0] third_entry;
  logic [5:0] header_opcode;
  logic header_final;
  logic [7:0] header_ahs;
  logic [23:0] header_dsl;
  logic [31:0] header_itt;
  logic [31:0] header_offset;
  logic header_data_in;

  // The first eight header bytes and the tag are also kept in registers of their own, written with the
  // lanes of their entries as the output queue writes them, so the length fields and the tag reach the
  // pass decision and the lookup from flip-flops. A header opens in a free entry, which the queue writes
  // whole in that pass. The tag copy follows the entry after it and holds the tag from byte 20 on.
  logic [3:0] header_select;
  logic [3:0] second_select;
  logic header_open;
  logic [7:0] first_lane_write;
  logic [3:0] tag_lane_write;
  logic [63:0] first_word;
  logic [31:0] tag_word;

  assign header_open = pass_go && append && append_new && !raw_mode && !in_data;
  assign second_select = {header_select[2:0], header_select[3]};

  always_comb begin
    first_lane_write = '0;
    tag_lane_write = '0;
    for (int entry = 0; entry < 4; entry++) begin
      first_lane_write |= header_select[entry] ? out_lane_write[entry][7:0] : '0;
      tag_lane_write |= second_select[entry] ? out_lane_write[entry][3:0] : '0;
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : first_lane
    logic lane_clk;
    logic [7:0] value;

    pta_clock_gate gate (
      .clk(clk),
      .enable(first_lane_write[lane] || header_open),
      .scan_en(scan_en),
      .gclk(lane_clk)
    );

    always_ff @(posedge lane_clk)
      value <= out_lane_data[8*lane +: 8];

    assign first_word[8*lane +: 8] = value;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : tag_lane
    logic lane_clk;
    logic [7:0] value;

    pta_clock_gate gate (
      .clk(clk),
      .enable(tag_lane_write[lane]),
      .scan_en(scan_en),
      .gclk(lane_clk)
    );

    always_ff @(posedge lane_clk)
      value <= out_lane_data[8*lane +: 8];

    assign tag_word[8*lane +: 8] = value;
  end

  always_comb begin
    third_entry = 2'(header_slot[1:0] + 2'd2);
    header_opcode = first_word[5:0];
    header_final = first_word[15];
    header_ahs = first_word[39:32];
    header_dsl = {first_word[47:40], first_word[55:48], first_word[63:56]};
    header_itt = {tag_word[7:0], tag_word[15:8], tag_word[23:16], tag_word[31:24]};
    header_data_in = header_opcode == OPCODE_DATA_IN;
  end

  // placement operands
  // The pass that ends a Data-In header can directly follow the pass that walked its buffer offset, so the
  // offset is copied from the lanes as the output queue writes them. The data length and the tag are walked
  // at least two passes before byte 44 and are copied from the queue a cycle late. All three match the header
  // once data_in is set and byte 44 is reached, which is when the placement decision uses them.
  logic [31:0] offset_lanes;
  logic [31:0] placement_offset;
  logic [23:0] placement_length;
  logic [16:0] placement_tag;

  always_comb begin
    for (int lane = 8; lane < 12; lane++)
      offset_lanes[8*(lane-8) +: 8] = out_lane_write[third_entry][lane] ? out_lane_data[8*lane +: 8] : out_storage[third_entry][8*lane +: 8];
  end

  always_ff @(posedge clk) begin
    placement_offset <= {offset_lanes[7:0], offset_lanes[15:8], offset_lanes[23:16], offset_lanes[31:24]};
    placement_length <= header_dsl;
    placement_tag <= header_itt[16:0];
  end

  // the offset is used only for a placed Data-In, so its descriptor and first position take the copy too
  assign header_offset = placement_offset;

  // byte counts are clamped to 17, which stands for more than a line
  function automatic logic [4:0] clamp_line(input logic [24:0] value);
    return (value > 25'd16) ? 5'd17 : value[4:0];
  endfunction

  // pass over the head line
  logic [4:0] remaining;
  logic [4:0] remaining_out;
  logic [4:0] take;
  logic [4:0] least;
  logic covers;
  logic line_over_room;
  logic overfills;
  logic [4:0] out_count;
  logic [4:0] pass_end;
  logic region_end;
  logic offset_missing;
  logic seq_carry;
  logic position_carry;
  logic [23:0] position_after;
  logic pass_go;
  logic [6:0] known_total;
  logic [6:0] known_body;
  logic line_done;
  logic segment_end;
  logic skipping;
  logic raw_mode;
  logic [31:0] crc_next;
  logic placed_now;
  logic placement_fits;

  // a data-in header stops at byte 44 until the placement decision, which needs the buffer offset in bytes
  // 40 to 43, is made
  assign offset_missing = data_in && header_count < 7'd44;
  assign offset_ready = !offset_missing;
  assign known_body = 7'(BHS_BYTES) + 7'({header_ahs[4:0], 2'b00});
  assign known_total = known_body + (header_digest ? 7'd4 : 7'd0);

  always_comb begin
    raw_mode = unframed && !skipping;
    least = (remaining_out < remaining) ? remaining_out : remaining;
    take = (remaining < line_available) ? remaining : line_available;
    out_count = (least < line_available) ? least : line_available;
    line_done = remaining >= line_available;
    covers = remaining <= line_available;
    region_end = !skipping && !unframed && covers && !(!in_data && offset_missing);

    // a line's bytes end at lane 15, so the first lane plus the bytes left in the line is 16, and a pass that
    // ends the line ends at 16
    pass_end = line_done ? 5'd16 : 5'(line_lo) + remaining;

    segment_end = line_done && head_last && current_kind == JOB_SEGMENT;

    // The carry out of the low five bits of the sequence number and the position compares the byte counts of
    // the pass with the room below the next multiple of 32, so it does not wait for the sum of the low bits.
    seq_carry = remaining > ~seq_low && line_available > ~seq_low;
    position_carry = remaining_out > ~position[4:0] && remaining > ~position[4:0] && line_available > ~position[4:0];
    position_after = {position_carry ? position[23:5] + 19'd1 : position[23:5], position[4:0] + out_count};
  end

  // The carry into the upper sequence bits is added one cycle after the pass, away from the walk loop. A pass
  // takes at most 16 bytes, so the pass after a carry cannot carry again. The upper bits keep their successor
  // in a register, so the carry only selects it on the way to the output queue. A loaded sequence number
  // takes its successor in the cycle after the load, before a carry of its first pass is used, which keeps
  // the increment off the job start.
  assign seq_now = {seq_pending ? seq_high_next : seq_high, seq_low};

  // The decision is taken in the pass that ends the header when its lookup is in by then, and registered
  // otherwise. A header of the task in hand uses the early read of that task instead of a lookup. Both
  // buffer lengths are compared at once, and the early read's hit only selects the result. The lookup
  // request is decided from byte 20 on, before the copied tag is valid, so it compares the tag in the queue.
  logic tag_hit;
  logic placement_small;
  logic [20:0] early_sum;
  logic [20:0] early_carry;
  logic [20:0] task_sum;
  logic [20:0] task_carry;
  logic [21:0] early_total;
  logic [21:0] task_total;
  logic fits_early;
  logic fits_task;

  always_comb begin
    tag_hit = early_valid && header_itt[8:0] == task_index;
    early_hit = early_valid && placement_tag[8:0] == task_index;
    lookup_done = (task_state == TASK_DONE && task_for_header) || early_hit;
    match_now = early_hit ? early_tag[8] && early_tag[7:0] == placement_tag[16:9] : task_match;

    // The buffer offset plus the data length, both below 2^20 when they fit, must not exceed the buffer
    // length. The offset, the length and the inverted buffer length are added in carry-save form, so one
    // carry chain decides, and bit 21 of the total is set exactly when the buffer length is exceeded.
    placement_small = placement_offset[31:20] == 12'd0 && placement_length[23:20] == 4'd0;
    early_sum = 21'(placement_offset[19:0]) ^ 21'(placement_length[19:0]) ^ ~21'(early_length);
    early_carry = (21'(placement_offset[19:0]) & 21'(placement_length[19:0])) | (21'(placement_offset[19:0]) & ~21'(early_length))
                  | (21'(placement_length[19:0]) & ~21'(early_length));
    task_sum = 21'(placement_offset[19:0]) ^ 21'(placement_length[19:0]) ^ ~21'(task_length);
    task_carry = (21'(placement_offset[19:0]) & 21'(placement_length[19:0])) | (21'(placement_offset[19:0]) & ~21'(task_length))
                 | (21'(placement_length[19:0]) & ~21'(task_length));
    early_total = 22'(early_sum) + {early_carry, 1'b0};
    task_total = 22'(task_sum) + {task_carry, 1'b0};
    fits_early = placement_small && !early_total[21];
    fits_task = placement_small && !task_total[21];
    placement_fits = early_hit ? fits_early : fits_task;
    decision_now = match_now && placement_fits;
    decision_known = decision_ready || (offset_ready && lookup_done);
    placed_now = data_in && (decision_ready ? placed_decision : decision_now);
  end

  // The digest lanes of the pass are decoded from the registers beside pass_end rather than from it,
  // so the lane select of the CRC waits for neither the line_done select nor the add. A pass that does
  // not end its line takes fewer bytes than the line holds, so the lane count cannot wrap.
  assign digest_lo = digest_held ? digest_first : line_lo;

  always_comb begin
    for (int lane = 0; lane < 16; lane++)
      pass_lanes[lane] = 4'(lane) >= digest_lo && (line_done || 4'(lane) < line_lo || 5'(4'(lane) - line_lo) < remaining);
  end

  pta_crc32c digest (
    .crc_in(region_fresh ? CRC_INIT : crc),
    .data(head_data),
    .first(digest_lo),
    .after(pass_end),
    .lanes(pass_lanes),
    .crc_out(crc_next),
    .residue_miss(residue_miss)
  );

  always_comb begin
    digest_pass = pass_go && !skipping && !unframed;
    digest_update = digest_pass && (line_done || region_end);
    digest_check = digest_pass && region_end && (in_data ? data_digest : header_digest);
  end

  logic finish_go;
  logic [127:32] store_value;
  logic store_plain;
  logic switch_ready;
  logic switch_pass;
  logic [127:32] switch_store_value;
  logic store_pending;
  logic [1:0] store_pending_index;
  logic [127:32] store_pending_value;
  logic [125:38] load_value;
  logic [36:32] load_flags;
  logic pass_stall;
  logic out_needed;
  logic header_may_end;
  logic header_end;
  logic data_end;
  logic open_chunk;
  logic page_push;
  logic page_push_release;
  logic header_page;
  logic overflow_end;
  logic piece_close;
  logic continue_safe;
  logic list_pop;
  logic list_room;
  logic skip_direct;
  logic skip_free;
  logic skip_free_pending;
  page_t skip_free_page;
  logic skipped;
  logic skip_ended;
  logic relink_clk;
  logic release_all;
  logic drop_pending;
  logic framing_error;
  logic framing_bad;
  logic framing_found;
  logic known_now;
  logic piece_edge;
  logic [3:0] edge_mask;
  logic framing_split;
  logic split;
  logic split_go;
  logic [2:0] split_from;
  logic [2:0] split_to;
  logic [3:0] split_first;
  logic [4:0] seq_step;
  logic edge_wait;
  logic edge_peek;
  logic lanes_current;
  logic command_wait;
  logic error_go;
  logic idle_finish;
  logic [3:0] job_slots;
  logic [1:0] header_pad;
  logic [2:0] header_trailer;
  logic [3:0] open_kind;
  logic [3:0] packet_kind_now;
  logic [31:0] packet_seq_now;
  logic [23:0] packet_where_now;
  logic [47:0] packet_address;
  logic next_is_continue;
  desc_t header_desc;
  desc_t packet_desc;
  desc_t end_desc;

  assign header_partial = live && !unframed && !in_data && header_count != 7'd0;

  // busy context slots, {thread, slot}
  assign live_index = {live_thread, live_slot};

  always_comb begin
    job_slots = '0;
    for (int e = 0; e < JOB_DEPTH; e++)
      if (2'(e) < queue_write - queue_take)
        job_slots[queue_index[1'(queue_take[0] + 1'(e))]] = 1'b1;
    if (job_active)
      job_slots[current_index] = 1'b1;
    slot_busy = job_slots;
    if (live)
      slot_busy[live_index] = 1'b1;
    if (!walk_running)
      slot_busy[live_index] = 1'b1;
    if (store_pending)
      slot_busy[store_pending_index] = 1'b1;
  end

  assign idle_finish = live && !job_active && !take_available && !job_slots[live_index] && finish_request[live_index];

  // a live walk that holds a header and has nothing left to walk
  assign hold_idle = header_partial && walk_running && !job_active && !take_available && !job_slots[live_index];

  assign continue_safe = !(header_partial && pending_pages >= 3'd3);
  assign next_is_continue = take_available && queue_continue[take_index] && queue_kind[take_index] != JOB_DISCARD && live && queue_thread[take_index] == live_thread && queue_conn[take_index] == live_conn && continue_safe;

  // context image at the end of a walk
  always_comb begin
    store_value = context_view[live_index][127:32];
    // a header digest of the last pass fails a cycle later, which can be the cycle of the store
    store_value[32] = unframed || header_digest_failed;
    store_value[127:35] = '0;
    if (in_data && out_left != 24'd0) begin
      store_value[36:35] = 2'd1;
      store_value[61:38] = out_left;
      store_value[93:62] = region_fresh ? CRC_INIT : crc;
      store_value[94] = placed;
      store_value[96:95] = pad_bytes;
      if (placed) begin
        store_value[105:97] = task_index;
        store_value[125:106] = position[19:0];
      end else begin
        store_value[120:97] = position;
      end
    end else if (in_data) begin
      store_value[36:35] = 2'd2;
      store_value[61:38] = 24'(trailer_left);
      store_value[93:62] = crc;
    end else if (header_partial) begin
      store_value[37] = 1'b1;
      store_value[106:94] = header_pointer;
      store_value[113:107] = header_count;
      store_value[116:114] = pending_pages;
      store_value[119:117] = piece_end[2:0];
    end
  end

  // A walk that ends inside the data of a PDU, or raw, needs no output queue or page list work after its
  // last line. Its image after that pass is kept for one store, so the next job of another slot starts
  // behind the last line without a cycle of its own.
  always_comb begin
    store_plain = live && !skipping && (unframed ? !in_data : in_data && remaining_out == 5'd17);

    switch_store_value = store_value;
    if (!unframed) begin
      switch_store_value[61:38] = out_left - 24'(out_count);
      switch_store_value[93:62] = crc_next;
      if (placed)
        switch_store_value[125:106] = position_after[19:0];
      else
        switch_store_value[120:97] = position_after;
    end
  end

  assign switch_ready = store_plain && !store_pending && take_available && queue_kind[take_index] == JOB_SEGMENT
                        && !queue_continue[take_index] && take_slot != live_index && lookup_quiet;
  assign switch_pass = pass_go && line_done && head_last && switch_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      store_pending <= 1'b0;
    else if (switch_pass)
      store_pending <= 1'b1;
    else if (store_allowed)
      store_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (switch_pass) begin
      store_pending_index <= live_index;
      store_pending_value <= switch_store_value;
    end
  end

  // The store waits while the control writes a context, since both share one write path. It also waits
  // for the framing decision on the bytes walked last, because a framing error there must close its raw
  // packet before the context is stored.
  assign finish_go = walk_finishing && store_allowed && !store_pending && !known_now;
  assign context_store = finish_go || (store_pending && store_allowed);
  assign context_store_index = store_pending ? store_pending_index : live_index;
  assign context_store_value = store_pending ? store_pending_value : store_value;

  always_comb begin
    load_value = '0;
    load_flags = '0;
    for (int slot = 0; slot < 4; slot++) begin
      load_value |= take_select[slot] ? context_view[slot][125:38] : '0;
      load_flags |= take_select[slot] ? context_view[slot][36:32] : '0;
    end
  end

  // the open packet keeps its kind, first sequence number and first position, and the task base stays fixed
  // while a placed chunk is open, so the host address is formed when the chunk closes
  always_comb begin
    header_pad = 2'(3'd4 - 3'(header_dsl[1:0]));
    header_trailer = 3'(header_pad) + ((data_digest && header_dsl != 24'd0) ? 3'd4 : 3'd0);

    if (raw_mode)
      open_kind = KIND_RAW;
    else if (!in_data)
      open_kind = KIND_HEADER;
    else if (placed)
      open_kind = KIND_PLACED;
    else
      open_kind = KIND_DATA;

    packet_kind_now = packet_open ? packet_kind : open_kind;
    packet_seq_now = packet_open ? packet_seq : seq_now;
    packet_where_now = packet_open ? packet_where : position;
    packet_address = task_base + 48'(packet_where_now[19:0]);

    header_desc = '0;
    header_desc.kind = KIND_HEADER;
    header_desc.conn = live_conn;
    header_desc.flags[FLAG_TASK_ERROR] = data_in;
    header_desc.flags[FLAG_PDU_END] = header_dsl == 24'd0;
    header_desc.flags[FLAG_FINAL] = header_final;
    header_desc.info = {header_itt, packet_seq_now};
    if (placed_now) begin
      header_desc.kind = KIND_DATAIN;
      header_desc.flags[FLAG_TASK_ERROR] = 1'b0;
      header_desc.info = {header_itt, header_offset};
    end

    packet_desc = '0;
    packet_desc.kind = packet_kind_now;
    packet_desc.conn = live_conn;
    case (packet_kind_now)
      KIND_PLACED: packet_desc.info = {7'd0, task_index, packet_address};
      KIND_DATA: packet_desc.info = {packet_seq_now, 8'd0, packet_where_now[23:0]};
      default: packet_desc.info = {32'd0, packet_seq_now};
    endcase

    end_desc = '0;
    end_desc.kind = KIND_END;
    end_desc.conn = live_conn;
    end_desc.flags[FLAG_PDU_END] = 1'b1;
  end

  // framing error and header lengths once byte 4 is in, also after the last line of a walk
  assign known_now = live && !unframed && !in_data && !header_known && header_count >= 7'd5 && !reread;
  assign framing_found = (known_now || edge_peek) && header_ahs > 8'd4;

  // A header that has fewer than five bytes at the end of a piece is decided before the next line is
  // walked, and so is every later line until byte 4 is in. A framing error then leaves the rest of the
  // piece whole, and the collected bytes are split at their piece edges. The output queue writes the lanes
  // past its fill from the head line every cycle, so one cycle after a line is in place byte 4 can be read
  // there, when that line holds it.
  assign edge_wait = edge_mask != 4'd0 && header_partial && header_count < 7'd5 && !skipping;
  assign edge_peek = edge_wait && lanes_current && (line_available[4:2] != 3'd0 || 3'(line_available[1:0]) + header_count[2:0] >= 3'd5);
  assign framing_error = framing_bad;
  assign framing_split = framing_error && (edge_mask & ~(4'b0001 << 2'(header_count[1:0] - 2'd1))) != 4'd0;
  assign digest_bad = digest_miss != 8'd0;
  assign header_digest_failed = header_checked && digest_bad;

  // pass decision
  always_comb begin
    header_end = region_end && !in_data;
    data_end = region_end && in_data;
    open_chunk = out_count != 5'd0 && !packet_open;

    // The stall decision looks only at registered state, so it stays off the walk loop. A pass needs a free
    // entry when it opens a packet or spills into the next entry. A data region with only pad and digest bytes
    // left needs one for its end record, and it has no byte to append.
    line_over_room = line_available > out_room;
    overfills = remaining_out > out_room && line_over_room;
    append_spill = !packet_open || out_fill == 4'd0 || (least > out_room && line_over_room);
    out_needed = (remaining_out != 5'd0 && (!packet_open || out_fill == 4'd0 || overfills))
                 || (!skipping && !unframed && in_data && !packet_open && remaining_out == 5'd0);

    list_room = list_count != 3'(PAGE_LIST_DEPTH);
    skip_direct = skipping && pending_pages != 3'd0;
    header_may_end = !skipping && !unframed && !in_data && header_known && !offset_missing && remaining != 5'd17;

    pass_stall = 1'b0;
    if (out_needed && out_free == 3'd0)
      pass_stall = 1'b1;
    // Held pages keep the head of the page list until their header ends, so a page skipped behind them
    // is freed directly instead of queued, and needs no room.
    if (head_page_end && !skip_direct && !list_room)
      pass_stall = 1'b1;
    if (relink_pending && skipped && !skipping)
      pass_stall = 1'b1;
    if (header_may_end && data_in && !decision_known)
      pass_stall = 1'b1;
    if (!skipping && !unframed && in_data && placed && !base_valid && !packet_open && remaining_out != 5'd0)
      pass_stall = 1'b1;
    if (framing_found || framing_error || split || header_digest_failed || (edge_wait && !lanes_current))
      pass_stall = 1'b1;
    if (!desc_free && (header_may_end || (in_data && remaining != 5'd17) || head_last || (head_page_end && current_kind == JOB_HELD)))
      pass_stall = 1'b1;

    pass_go = walk_running && job_active && current_lines && current_kind != JOB_COMMAND && head_valid && !pass_stall;
    command_wait = walk_running && job_active && current_kind == JOB_COMMAND && head_valid && out_free != 3'd0 && desc_free && list_room;
  end

  assign error_go = walk_running && job_active && current_kind == JOB_ERROR && out_free != 3'd0 && desc_free;
  assign command_valid = command_wait;
  assign command_word = head_data;

  assign pop = (pass_go && line_done) || (command_wait && command_done);

  // Output queue control. The append fields count only with append, so they are formed without the late
  // pass_go, and the output queue finds its start fill and end position beside the stall decision.
  always_comb begin
    append = 1'b0;
    append_new = !packet_open;
    append_lo = line_lo;
    append_count = out_count;
    append_commit = in_data || raw_mode;
    append_hold = segment_end || (in_data && 5'(out_left) == out_count && out_left <= 24'd16) || (raw_mode && line_done && (head_last || piece_close));
    rollback = 1'b0;
    commit_full = 1'b0;
    close = 1'b0;
    out_desc = packet_desc;
    record = 1'b0;
    late_header = 1'b0;
    late_data = 1'b0;

    if (pass_go) begin
      if (out_count != 5'd0 && !(header_end && placed_now))
        append = 1'b1;
      if (header_end) begin
        if (placed_now) begin
          rollback = 1'b1;
          record = 1'b1;
        end else begin
          close = 1'b1;
        end
        out_desc = header_desc;
        late_header = header_digest;
      end else if (data_end) begin
        if (packet_open || open_chunk) begin
          close = 1'b1;
          out_desc.flags[FLAG_PDU_END] = 1'b1;
          late_data = data_digest;
        end else begin
          record = 1'b1;
          out_desc = end_desc;
          late_data = data_digest;
        end
      end else if ((segment_end || (raw_mode && line_done && (head_last || piece_close))) && (packet_open || open_chunk) && (in_data || raw_mode)) begin
        close = 1'b1;
      end
    end

    // A framing error found behind the end of a segment or held piece closes the raw packet there, so
    // the bytes of the next piece start a packet of their own. Collected bytes with a piece edge inside
    // are dropped from the queue and appended again from the header entry, one raw packet per piece.
    if (framing_error) begin
      if (framing_split) begin
        rollback = 1'b1;
      end else begin
        commit_full = 1'b1;
        if (piece_edge)
          close = 1'b1;
      end
      out_desc.kind = KIND_RAW;
    end

    if (split) begin
      append_lo = 4'(split_from);
      append_count = 5'(split_to - split_from);
      append_commit = 1'b1;
      append_hold = 1'b0;
    end

    if (split_go) begin
      append = 1'b1;
      close = edge_mask != 4'd0;
    end

    if (reread)
      rollback = 1'b1;

    if (finish_go && header_partial)
      rollback = 1'b1;

    if (error_go) begin
      record = 1'b1;
      out_desc = '0;
      out_desc.kind = KIND_ERROR;
      out_desc.conn = current_conn;
      out_desc.length = ERR_OVERLONG;
      out_desc.info = {32'd0, seq_now};
    end

    if (command_wait && command_done && command_record_valid) begin
      record = 1'b1;
      out_desc = command_desc;
    end
  end

  // The bytes of each piece are appended from the header entry, so the queue's rotation brings them to
  // lane 0. Edges close a packet, and the bytes after the last edge stay open for the rest of the piece.
  always_comb begin
    split_first = edge_mask & (~edge_mask + 4'd1);
    split_to = 3'(header_count);
    for (int edge_index = 3; edge_index >= 0; edge_index--)
      if (split_first[edge_index])
        split_to = 3'(edge_index + 1);
  end

  assign split_go = split && may_write && desc_free && out_free != 3'd0;
  assign seq_step = split ? 5'(split_to - split_from) : take;
  assign append_line = {head_data[127:32], split ? first_word[31:0] : head_data[31:0]};

  // page list
  always_comb begin
    page_push = pass_go && line_done && head_page_end;
    if (command_wait && command_done)
      page_push = 1'b1;
    header_page = pass_go && !unframed && !skipping && !in_data && !header_end;
    page_push_release = !header_page;
    // A partly old segment can add two pages to a held unit, so the end of its last page can find five
    // held pages as well as four.
    overflow_end = header_page && segment_end && pending_pages >= 3'(HELD_PAGES_MAX);
    release_all = (pass_go && header_end) || framing_error;
    drop_pending = (finish_go && header_partial) || reread;
    list_pop = list_count != 3'd0 && list_release[0] && !skip_free_pending && !relink_pending;
    skip_free = pass_go && line_done && head_page_end && skip_direct;
  end

  // A skipped page is freed in the cycle after its pass, from flip-flops, so the pass decision stays inside
  // the engine. The list holds its own free for that cycle, because the port frees one page per cycle.
  // It also holds its frees while a relink waits, because the relinked page can be released in that time
  // and must not be freed before the dispatcher has written the link into it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      skip_free_pending <= 1'b0;
    else
      skip_free_pending <= skip_free;
  end

  always_ff @(posedge clk) begin
    if (skip_free)
      skip_free_page <= head_page;
  end

  assign page_free = list_pop || skip_free_pending;
  assign page_free_number = skip_free_pending ? skip_free_page : list_page[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_page <= '0;
      list_release <= '0;
      list_count <= '0;
      pending_pages <= '0;
    end else begin
      logic [PAGE_LIST_DEPTH-1:0][6:0] next_page;
      logic [PAGE_LIST_DEPTH-1:0] next_release;
      logic [2:0] next_count;
      logic [2:0] next_pending;
      next_page = list_page;
      next_release = list_release;
      next_count = list_count;
      next_pending = pending_pages;
      if (list_pop) begin
        for (int i = 0; i < PAGE_LIST_DEPTH - 1; i++) begin
          next_page[i] = list_page[i+1];
          next_release[i] = list_release[i+1];
        end
        next_release[PAGE_LIST_DEPTH-1] = 1'b0;
        next_count = next_count - 3'd1;
      end
      if (page_push && !skip_free) begin
        next_page[next_count] = head_page;
        next_release[next_count] = page_push_release;
        next_count = next_count + 3'd1;
        if (!page_push_release)
          next_pending = next_pending + 3'd1;
      end
      if (release_all) begin
        next_release = '1;
        next_pending = '0;
      end
      if (drop_pending) begin
        next_count = next_count - next_pending;
        next_pending = '0;
      end
      list_page <= next_page;
      list_release <= next_release;
      list_count <= next_count;
      pending_pages <= next_pending;
    end
  end

  // A partly old segment that extends a held unit adds its bytes from the first walked byte behind the
  // skip. The last held page is linked to that byte, replacing the scheduler's link to the segment's first
  // page, so that a re-read of the stored hold reads the two pieces without the skipped bytes between them.
  assign skip_ended = pass_go && !skipping && skipped && pending_pages != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skipped <= 1'b0;
      relink_pending <= 1'b0;
    end else begin
      if (pass_go)
        skipped <= skipping;
      if (skip_ended)
        relink_pending <= 1'b1;
      else if (relink_done)
        relink_pending <= 1'b0;
    end
  end

  pta_clock_gate relink_gate (
    .clk(clk),
    .enable(skip_ended),
    .scan_en(scan_en),
    .gclk(relink_clk)
  );

  always_ff @(posedge relink_clk) begin
    relink_page <= list_page[list_count - 3'd1];
    relink_next <= head_page;
    relink_entry <= {line_index, line_lo - head_shift};
  end

  assign relink = relink_pending;

  // pages of the held unit that end a segment, so that an unframing re-read closes a raw packet there
  always_ff @(posedge clk) begin
    if (page_push && !page_push_release && !pending_pages[2])
      piece_end[pending_pages[1:0]] <= head_last || (current_kind == JOB_HELD && piece_end[pending_pages[1:0]]);
    if (take_job && queue_kind[take_index] == JOB_HELD)
      piece_end <= {1'b0, queue_ends[take_index]};
  end

  assign piece_close = current_kind == JOB_HELD && head_page_end && !held_page[2] && piece_end[held_page[1:0]];

  // task commands not yet applied
  assign task_sent = command_wait && command_done && command_record_valid && command_desc.kind == KIND_TASK_COMMAND;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tasks_unapplied <= '0;
    end else begin
      tasks_unapplied <= tasks_unapplied + 3'(task_sent) - 3'(task_applied);
    end
  end

  // task lookups, each request leaving in the cycle its need is seen
  assign need_header_lookup = (task_state == TASK_IDLE || (task_state == TASK_DONE && !task_for_header)) && walk_running
                              && live && !unframed && !in_data && header_known && header_count >= 7'd20 && data_in && !tag_hit
                              && tasks_unapplied == 3'd0;
  assign need_base_lookup = task_state == TASK_IDLE && live && !unframed && in_data && placed && !base_valid && tasks_unapplied == 3'd0;

  // The task of a PDU is read again within its last 128 bytes, because the next header of the connection
  // mostly names the same task, and a lookup made once its tag arrives would stop the walk at byte 44. The
  // read is not made on the job's last line, where it would hold off the next job's start. The context of a
  // PDU that is not placed keeps no task index, so its walk reads the task named by the last header with data
  // in its slot number. A wrong guess only misses, because the hit compares the tag with the index read.
  assign need_early_lookup = (task_state == TASK_IDLE || (task_state == TASK_DONE && !task_for_header))
                             && !need_header_lookup && !need_base_lookup && !early_valid && walk_running && live
                             && !unframed && in_data && (base_valid || !placed) && out_left[23:7] == 17'd0
                             && !(head_valid && head_last) && tasks_unapplied == 3'd0;

  // The base address of a placed PDU that the next job continues is read while the current walk runs, so that
  // job starts with it. The read gives way to the current walk's own lookups and waits for task commands.
  assign need_ahead_lookup = (task_state == TASK_IDLE || (task_state == TASK_DONE && !task_for_header))
                             && !need_header_lookup && !need_base_lookup && !need_early_lookup && !ahead_valid
                             && take_available && queue_kind[take_index] == JOB_SEGMENT && !queue_continue[take_index]
                             && !load_flags[32] && load_flags[36:35] == 2'd1 && load_value[94]
                             && !(job_active && current_kind == JOB_COMMAND) && tasks_unapplied == 3'd0;

  assign lookup_for_header = (task_state == TASK_REQUEST) ? task_for_header : need_header_lookup;
  assign lookup_ahead = (task_state == TASK_REQUEST) ? task_ahead : need_ahead_lookup;
  assign lookup_early = (task_state == TASK_REQUEST) ? task_early : need_early_lookup;
  assign tk_req = task_state == TASK_REQUEST || need_header_lookup || need_base_lookup || need_ahead_lookup || need_early_lookup;
  assign tk_addr = lookup_for_header ? header_itt[8:0] : lookup_ahead ? load_value[105:97] : task_index;
  assign lookup_quiet = !tk_req && task_state != TASK_WAIT;
  assign ahead_take = job_begin && ahead_valid;

  // lookup results and the open packet's start, clocked only when they load
  pta_clock_gate task_gate (
    .clk(clk),
    .enable((task_state == TASK_WAIT && tk_rvalid && !task_ahead && !task_early) || ahead_take),
    .scan_en(scan_en),
    .gclk(task_clk)
  );

  always_ff @(posedge task_clk) begin
    task_base <= ahead_take ? ahead_base : tk_rdata[47:0];
    task_length <= tk_rdata[67:48];
    task_match <= tk_rdata[76] && tk_rdata[75:68] == header_itt[16:9];
  end

  pta_clock_gate ahead_gate (
    .clk(clk),
    .enable(task_state == TASK_WAIT && tk_rvalid && task_ahead),
    .scan_en(scan_en),
    .gclk(ahead_clk)
  );

  always_ff @(posedge ahead_clk)
    ahead_base <= tk_rdata[47:0];

  pta_clock_gate early_gate (
    .clk(clk),
    .enable(task_state == TASK_WAIT && tk_rvalid && task_early),
    .scan_en(scan_en),
    .gclk(early_clk)
  );

  always_ff @(posedge early_clk) begin
    early_length <= tk_rdata[67:48];
    early_tag <= tk_rdata[76:68];
    early_placed <= placed;
  end

  // task guesses by slot number, shared by the two threads
  for (genvar s = 0; s < 2; s++) begin : task_guess
    logic guess_clk;
    logic [8:0] guess;

    pta_clock_gate guess_gate (
      .clk(clk),
      .enable(task_loaded && live_slot == 1'(s)),
      .scan_en(scan_en),
      .gclk(guess_clk)
    );

    always_ff @(posedge guess_clk)
      guess <= task_index;

    assign slot_task[s] = guess;
  end

  pta_clock_gate packet_gate (
    .clk(clk),
    .enable(append && append_new),
    .scan_en(scan_en),
    .gclk(packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    packet_seq <= seq_now;
    packet_where <= position;
  end

  // Walk states. The decodes are registered beside the state, because they gate most of the pass logic.
  always_comb begin
    walk_state_next = walk_state;
    case (walk_state)
      WALK_RUN: begin
        if (!job_active && take_available && queue_kind[take_index] != JOB_DISCARD && !queue_continue[take_index] && live)
          walk_state_next = WALK_FINISH;
        if (pass_go && line_done && head_last && take_available && queue_kind[take_index] != JOB_DISCARD && !queue_continue[take_index]
            && !switch_ready)
          walk_state_next = WALK_FINISH;
        if (idle_finish)
          walk_state_next = WALK_FINISH;
        if (pass_go && overflow_end)
          walk_state_next = WALK_REREAD;
      end
      WALK_REREAD: begin
        if (request_ready)
          walk_state_next = WALK_RUN;
      end
      WALK_FINISH: begin
        if (finish_go)
          walk_state_next = WALK_RUN;
      end
      default: walk_state_next = WALK_RUN;
    endcase
  end

  // A job starts when the walk is idle, and a job of another connection waits for the live one to finish. It
  // starts with the last pass of the live one when that walk is plain and the job reads another context slot,
  // and otherwise in the cycle that stores the live one. A new walk takes the lookup state over, so it waits
  // while a lookup is asked for or in flight, whose data would otherwise be taken as its own.
  assign switch_begin = finish_go && take_available && queue_kind[take_index] != JOB_DISCARD
                        && !queue_continue[take_index] && take_slot != live_index && lookup_quiet;
  assign idle_begin = (walk_running && !job_active && take_available && queue_kind[take_index] != JOB_DISCARD
                       && (queue_continue[take_index] || (!live && (queue_kind[take_index] == JOB_COMMAND || lookup_quiet))))
                      || switch_begin;
  assign job_begin = idle_begin || switch_pass;

  // The rest of the head line is kept in registers of its own, so a pass starts from flip-flops. Inside a line
  // they hold the end of the last pass, and otherwise the head line that the input queue has after this cycle.
  always_comb begin
    middle_next = middle;
    if (job_begin)
      middle_next = 1'b0;
    if (pass_go)
      middle_next = !line_done;
    if (reread && request_ready)
      middle_next = 1'b0;
  end

  // byte limits of the walk
  typedef struct packed {
    logic [10:0] skip_left;
    logic unframed;
    logic in_data;
    logic header_known;
    logic [6:0] header_left;
    logic [6:0] body_left;
    logic [23:0] out_left;
    logic [2:0] trailer_left;
  } limits_t;

  typedef struct packed {
    logic skipping;
    logic [4:0] remaining;
    logic [4:0] remaining_out;
  } line_limits_t;

  // wide compares of the skip and data counts, formed beside the counts
  typedef struct packed {
    logic skip_none;
    logic skip_over;
    logic out_over;
    logic [5:0] data_bytes;
  } limit_flags_t;

  function automatic limit_flags_t flags_of(input limits_t limits);
    limit_flags_t flags;
    flags.skip_none = limits.skip_left == 11'd0;
    flags.skip_over = limits.skip_left > 11'd16;
    flags.out_over = limits.out_left > 24'd16;
    flags.data_bytes = 6'(limits.out_left[4:0]) + 6'(limits.trailer_left);
    return flags;
  endfunction

  // the byte limits of the next pass are registered, so the logic behind a pass starts from flip-flops
  function automatic line_limits_t line_limits(input limits_t limits, input limit_flags_t flags);
    line_limits_t line;
    line.skipping = !flags.skip_none;
    if (!flags.skip_none) begin
      line.remaining = flags.skip_over ? 5'd17 : limits.skip_left[4:0];
      line.remaining_out = 5'd0;
    end else if (limits.unframed) begin
      line.remaining = 5'd17;
      line.remaining_out = 5'd17;
    end else if (!limits.in_data) begin
      line.remaining = limits.header_known ? clamp_line(25'(limits.header_left)) : 5'd17;
      line.remaining_out = limits.header_known ? clamp_line(25'(limits.body_left)) : 5'd17;
    end else begin
      line.remaining = flags.out_over ? 5'd17 : clamp_line(25'(flags.data_bytes));
      line.remaining_out = flags.out_over ? 5'd17 : limits.out_left[4:0];
    end
    return line;
  endfunction

  // The limits are formed twice, after a cycle without a pass and after a cycle with one, and pass_go only
  // selects between them. The length arithmetic of a pass therefore runs beside the stall decision instead
  // of behind it. A pass never meets a failed digest, a framing error or another walk state, and meets a job
  // start only at the last line of a plain walk.
  limits_t hold_limits;
  limits_t pass_limits;
  limits_t next_limits;
  line_limits_t hold_line;
  line_limits_t pass_line;
  line_limits_t next_line;
  logic [6:0] pass_count;
  logic [6:0] known_left;
  logic [6:0] offset_left;
  logic [6:0] known_body_left;

  // header lengths less the bytes already counted, ahead of the pass
  assign known_left = known_total - header_count;
  assign offset_left = 7'd44 - header_count;
  assign known_body_left = known_body - header_count;

  // A job start without a pass is formed apart and selected last, because idle_begin waits for the
  // task lookup state and would otherwise sit in front of the line limits.
  limits_t hold_plain;
  limits_t begin_limits;

  always_comb begin
    hold_plain = '{skip_left: skip_left, unframed: unframed, in_data: in_data, header_known: header_known,
                  header_left: header_left, body_left: body_left, out_left: out_left, trailer_left: trailer_left};
    if (header_digest_failed)
      hold_plain.unframed = 1'b1;
    if (known_now && header_ahs <= 8'd4) begin
      hold_plain.header_known = 1'b1;
      hold_plain.header_left = (header_data_in && header_count < 7'd44) ? offset_left : known_left;
      hold_plain.body_left = known_body_left;
    end
    if (framing_error)
      hold_plain.unframed = 1'b1;

    begin_limits = hold_plain;
    begin_limits.skip_left = queue_skip[take_index];
    if (!queue_continue[take_index] && queue_kind[take_index] != JOB_COMMAND) begin
      begin_limits.unframed = load_flags[32];
      begin_limits.in_data = load_flags[36:35] != 2'd0;
      begin_limits.header_known = 1'b0;
      begin_limits.out_left = (load_flags[36:35] == 2'd1) ? load_value[61:38] : 24'd0;
      begin_limits.trailer_left = (load_flags[36:35] == 2'd1) ? 3'(load_value[96:95]) + (load_flags[34] ? 3'd4 : 3'd0) : load_value[40:38];
    end
    if (queue_kind[take_index] == JOB_HELD) begin
      begin_limits.in_data = 1'b0;
      begin_limits.header_known = 1'b0;
    end

    // the same overrides follow in both
    if (error_go) begin
      hold_plain.unframed = 1'b1;
      begin_limits.unframed = 1'b1;
    end
    if (reread && request_ready) begin
      hold_plain.skip_left = '0;
      hold_plain.header_known = 1'b0;
      begin_limits.skip_left = '0;
      begin_limits.header_known = 1'b0;
    end
    if (finish_go) begin
      hold_plain.header_known = 1'b0;
      begin_limits.header_known = 1'b0;
    end

    hold_limits = idle_begin ? begin_limits : hold_plain;
  end

  // The flags of a pass follow its counts case by case. A pass takes fewer than 32 bytes, so a count of
  // 48 or more stays over 16 after it, and below that six bits decide, even when the count wraps. In a
  // data region a pass takes output bytes first and then pad and digest bytes, never more than are left,
  // and the bytes left after it are the registered total less take. That total is used only while the
  // data count is 16 or less after the pass, which keeps it within six bits.
  limit_flags_t pass_flags;

  always_comb begin
    pass_limits = '{skip_left: skip_left, unframed: unframed, in_data: in_data, header_known: header_known,
                   header_left: header_left, body_left: body_left, out_left: out_left, trailer_left: trailer_left};
    pass_flags = flags_of(pass_limits);
    // While the header length is unknown the pass limit is 17, so a pass that makes it known takes the
    // rest of the line. Its count is therefore formed from the line registers and not from take.
    pass_count = header_count + (skipping ? 7'd0 : 7'((line_available > 5'd17) ? 5'd17 : line_available));
    if (known_now && header_ahs <= 8'd4) begin
      pass_limits.header_known = 1'b1;
      pass_limits.header_left = (header_data_in && pass_count < 7'd44) ? 7'd44 - pass_count : known_total - pass_count;
      pass_limits.body_left = known_body - pass_count;
    end

    if (skipping) begin
      pass_limits.skip_left = skip_left - 11'(take);
      pass_flags.skip_none = skip_left == 11'(take);
      pass_flags.skip_over = skip_left[10:6] != 5'd0 || 6'(skip_left[5:0] - 6'(take)) > 6'd16;
    end else if (!unframed && !in_data) begin
      if (header_known) begin
        pass_limits.header_left = (offset_missing && header_count + 7'(take) == 7'd44) ? known_total - 7'd44 : header_left - 7'(take);
        pass_limits.body_left = (body_left > 7'(take)) ? body_left - 7'(take) : 7'd0;
      end
      if (header_end) begin
        pass_limits.header_known = 1'b0;
        if (header_dsl != 24'd0) begin
          pass_limits.in_data = 1'b1;
          pass_limits.out_left = header_dsl;
          pass_limits.trailer_left = header_trailer;
          pass_flags.out_over = header_dsl > 24'd16;
          pass_flags.data_bytes = 6'(header_dsl[4:0]) + 6'(header_trailer);
        end
      end
    end else if (!unframed) begin
      pass_limits.out_left = out_left - 24'(out_count);
      pass_limits.trailer_left = trailer_left - 3'(take - out_count);
      pass_flags.out_over = out_left[23:6] != 18'd0 || 6'(out_left[5:0] - 6'(out_count)) > 6'd16;
      pass_flags.data_bytes = 6'(out_left[5:0]) + 6'(trailer_left) - 6'(take);
      if (data_end)
        pass_limits.in_data = 1'b0;
    end

    if (line_done && head_last && next_is_continue) begin
      pass_limits.skip_left = queue_skip[take_index];
      pass_flags.skip_none = queue_skip[take_index] == 11'd0;
      pass_flags.skip_over = queue_skip[take_index] > 11'd16;
      if (queue_kind[take_index] == JOB_HELD) begin
        pass_limits.in_data = 1'b0;
        pass_limits.header_known = 1'b0;
      end
    end

    // a segment of another slot starts behind the last line
    if (line_done && head_last && switch_ready) begin
      pass_limits.skip_left = queue_skip[take_index];
      pass_limits.unframed = load_flags[32];
      pass_limits.in_data = load_flags[36:35] != 2'd0;
      pass_limits.header_known = 1'b0;
      pass_limits.out_left = (load_flags[36:35] == 2'd1) ? load_value[61:38] : 24'd0;
      pass_limits.trailer_left = (load_flags[36:35] == 2'd1) ? 3'(load_value[96:95]) + (load_flags[34] ? 3'd4 : 3'd0) : load_value[40:38];
      pass_flags.skip_none = queue_skip[take_index] == 11'd0;
      pass_flags.skip_over = queue_skip[take_index] > 11'd16;
      pass_flags.out_over = load_flags[36:35] == 2'd1 && load_value[61:38] > 24'd16;
      pass_flags.data_bytes = 6'(pass_limits.out_left[4:0]) + 6'(pass_limits.trailer_left);
    end

    if (overflow_end)
      pass_limits.unframed = 1'b1;
  end

  assign hold_line = idle_begin ? line_limits(begin_limits, flags_of(begin_limits)) : line_limits(hold_plain, flags_of(hold_plain));
  assign pass_line = line_limits(pass_limits, pass_flags);
  assign next_limits = pass_go ? pass_limits : hold_limits;
  assign next_line = pass_go ? pass_line : hold_line;

  // job start and walk state
  assign take_job = (walk_running && !job_active && take_available && queue_kind[take_index] == JOB_DISCARD) || job_begin
                    || (pass_go && line_done && head_last && next_is_continue);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_state <= WALK_RUN;
      walk_running <= 1'b1;
      walk_finishing <= 1'b0;
      reread <= 1'b0;
      job_active <= 1'b0;
      current_kind <= '0;
      current_index <= '0;
      current_conn <= '0;
      current_lines <= 1'b0;
      live <= 1'b0;
      live_thread <= 1'b0;
      live_slot <= 1'b0;
      live_conn <= '0;
      unframed <= 1'b0;
      header_digest <= 1'b0;
      data_digest <= 1'b0;
      in_data <= 1'b0;
      header_count <= '0;
      header_known <= 1'b0;
      data_in <= 1'b0;
      decision_ready <= 1'b0;
      header_left <= '0;
      body_left <= '0;
      line_available <= '0;
      out_left <= '0;
      trailer_left <= '0;
      position <= '0;
      pad_bytes <= '0;
      crc <= CRC_INIT;
      region_fresh <= 1'b1;
      digest_held <= 1'b0;
      digest_first <= '0;
      placed <= 1'b0;
      task_index <= '0;
      base_valid <= 1'b0;
      skip_left <= '0;
      seq_low <= '0;
      seq_high <= '0;
      seq_high_next <= 27'd1;
      seq_pending <= 1'b0;
      seq_next_due <= 1'b0;
      header_pointer <= '0;
      header_slot <= '0;
      header_select <= 4'b0001;
      line_index <= '0;
      middle <= 1'b0;
      line_lo <= '0;
      packet_open <= 1'b0;
      packet_kind <= '0;
      task_state <= TASK_IDLE;
      task_for_header <= 1'b0;
      task_ahead <= 1'b0;
      task_early <= 1'b0;
      ahead_valid <= 1'b0;
      early_valid <= 1'b0;
      task_loaded <= 1'b0;
      held_page <= '0;
      digest_miss <= '0;
      header_checked <= 1'b0;
      unframe_event <= 1'b0;
      framing_bad <= 1'b0;
      piece_edge <= 1'b0;
      edge_mask <= '0;
      split <= 1'b0;
      lanes_current <= 1'b0;
      placed_decision <= 1'b0;
      skipping <= 1'b0;
      remaining <= 5'd17;
      remaining_out <= 5'd17;
    end else begin
      unframe_event <= 1'b0;
      task_loaded <= 1'b0;
      if (seq_pending)
        seq_high <= seq_high_next;
      if (seq_pending || seq_next_due)
        seq_high_next <= seq_high_next + 27'd1;
      seq_pending <= 1'b0;
      seq_next_due <= 1'b0;

      // sequence number of a pass or a split step
      if (pass_go || split_go) begin
        seq_low <= seq_low + seq_step;
        seq_pending <= split ? seq_step > ~seq_low : seq_carry;
      end

      // task lookup progress
      if (tk_req) begin
        task_state <= tk_gnt ? TASK_WAIT : TASK_REQUEST;
        task_for_header <= lookup_for_header;
        task_ahead <= lookup_ahead;
        task_early <= lookup_early;
      end
      if (task_state == TASK_WAIT && tk_rvalid) begin
        if (task_ahead) begin
          task_state <= TASK_IDLE;
          ahead_valid <= 1'b1;
        end else if (task_early) begin
          task_state <= TASK_IDLE;
          early_valid <= 1'b1;
        end else begin
          task_state <= TASK_DONE;
          if (!task_for_header)
            base_valid <= 1'b1;
        end
      end
      if (take_job)
        ahead_valid <= 1'b0;

      // hold back the bytes of a pass that stops inside both a line and a region (the stop at byte 44), because
      // the digest takes a line only up to its end
      if (digest_update) begin
        crc <= crc_next;
        region_fresh <= 1'b0;
        digest_held <= 1'b0;
      end else if (digest_pass && !digest_held) begin
        digest_held <= 1'b1;
        digest_first <= line_lo;
      end

      // The digest result is registered, and a failed header digest turns the rest of the segment raw one
      // cycle later. The pass of that cycle is held back, so no byte after the header is walked framed.
      // The residue compare ends behind the register, which keeps one miss bit per four bits.
      if (digest_check)
        digest_miss <= residue_miss;
      header_checked <= digest_check && !in_data;
      if (header_digest_failed)
        unframe_event <= 1'b1;

      lanes_current <= may_write && !pass_go;

      // header lengths, and a framing error at a piece edge waits for the descriptor register
      framing_bad <= framing_found && !framing_bad && !overflow_end && (desc_free || !piece_edge);

      // data-in placement, kept once decided
      if (known_now)
        data_in <= header_data_in;
      if (data_in && offset_ready && lookup_done && !decision_ready) begin
        placed_decision <= decision_now;
        decision_ready <= 1'b1;
      end
      if (framing_error) begin
        unframe_event <= 1'b1;
        packet_kind <= KIND_RAW;
        if (piece_edge || framing_split)
          packet_open <= 1'b0;
      end

      case (walk_state)
        WALK_RUN: begin
          // overlong segment record, counted by the thread control
          if (error_go) begin
            job_active <= 1'b0;
          end

          // command line
          if (command_wait && command_done)
            job_active <= 1'b0;

          if (pass_go) begin
            if (!skipping)
              piece_edge <= line_done && (head_last || piece_close);
            if (line_done) begin
              line_index <= head_page_end ? 2'd0 : line_index + 2'd1;
              if (head_page_end)
                held_page <= held_page + 3'd1;
            end

            if (append) begin
              packet_open <= 1'b1;
              if (append_new) begin
                packet_kind <= open_kind;
                if (header_open) begin
                  header_slot <= out_write;
                  header_select <= 4'b0001 << out_write[1:0];
                end
              end
            end

            if (!skipping && !unframed && !in_data) begin
              if (header_count == 7'd0) begin
                header_pointer <= {head_page, line_index, line_lo - head_shift};
                if (task_state == TASK_DONE)
                  task_state <= TASK_IDLE;
              end
              header_count <= header_count + 7'(take);
              edge_mask <= (header_count == 7'd0) ? 4'd0 : edge_mask;
              if (line_done && (head_last || piece_close) && pass_count[6:3] == 4'd0 && pass_count[2:0] != 3'd0 && pass_count[2:0] <= 3'd4)
                edge_mask <= ((header_count == 7'd0) ? 4'd0 : edge_mask) | (4'b0001 << 2'(pass_count[1:0] - 2'd1));
              if (header_end) begin
                packet_open <= 1'b0;
                header_count <= '0;
                data_in <= 1'b0;
                decision_ready <= 1'b0;
                early_valid <= 1'b0;
                if (task_state == TASK_DONE)
                  task_state <= TASK_IDLE;
                region_fresh <= 1'b1;
                if (header_dsl != 24'd0) begin
                  pad_bytes <= header_pad;
                  position <= placed_now ? 24'(header_offset[19:0]) : 24'd0;
                  placed <= placed_now;
                  task_index <= header_itt[8:0];
                  task_loaded <= 1'b1;

                  // the base in hand belongs to the task only when the early read was made in a placed PDU
                  base_valid <= placed_now && (early_placed || !early_hit);
                end
              end
            end else if (!skipping && !unframed) begin
              position <= position_after;
              if (data_end) begin
                packet_open <= 1'b0;
                region_fresh <= 1'b1;
              end
            end

            if ((segment_end && in_data) || (raw_mode && line_done && (head_last || piece_close)))
              packet_open <= 1'b0;

            // end of the job's lines
            if (line_done && head_last) begin
              if (next_is_continue) begin
                current_kind <= queue_kind[take_index];
                current_lines <= queue_lines[take_index];
                {seq_high, seq_low} <= queue_seq[take_index];
                seq_high_next <= queue_seq[take_index][31:5];
                seq_next_due <= 1'b1;
                seq_pending <= 1'b0;
                line_index <= queue_start[take_index].line;
                held_page <= '0;
                if (queue_kind[take_index] == JOB_HELD) begin
                  header_count <= '0;
                  data_in <= 1'b0;
                  decision_ready <= 1'b0;
                  region_fresh <= 1'b1;
                end
              end else begin
                job_active <= 1'b0;
              end
            end

            // a fifth held page unframes the connection, and the held unit goes out again raw
            if (overflow_end)
              unframe_event <= 1'b1;
          end
        end

        // the header bytes leave the output queue, and the held unit is read once more from its first page
        WALK_REREAD: begin
          if (request_ready) begin
            job_active <= 1'b1;
            current_kind <= JOB_HELD;
            current_lines <= 1'b1;
            current_index <= live_index;
            current_conn <= live_conn;
            line_index <= header_pointer.line;
            held_page <= '0;
            packet_open <= 1'b0;
            header_count <= '0;
            data_in <= 1'b0;
            decision_ready <= 1'b0;
          end
        end

        // Held bytes are kept without a reservation. The thread control counts them against the cap
        // before the thread's next record, and picks a victim when they do not fit.
        WALK_FINISH: begin
          if (finish_go) begin
            live <= 1'b0;
            packet_open <= 1'b0;
            header_count <= '0;
            data_in <= 1'b0;
            decision_ready <= 1'b0;
          end
        end

        default: ;
      endcase

      // a re-read and a split start again from the first collected byte
      if ((reread && request_ready) || framing_split) begin
        {seq_high, seq_low} <= packet_seq;
        seq_high_next <= packet_seq[31:5];
        seq_next_due <= 1'b1;
        seq_pending <= 1'b0;
      end

      // split at the piece edges
      if (framing_split) begin
        split <= 1'b1;
        split_from <= '0;
      end
      if (split_go) begin
        split_from <= split_to;
        edge_mask <= edge_mask & ~split_first;
        split <= edge_mask != 4'd0 && (edge_mask != split_first || split_to != 3'(header_count));
        packet_open <= edge_mask == 4'd0;
        packet_kind <= KIND_RAW;
      end

      // begin a job, in the cycle that stores the last one when it uses another slot
      if (job_begin) begin
        job_active <= 1'b1;
        current_kind <= queue_kind[take_index];
        current_index <= take_slot;
        current_conn <= queue_conn[take_index];
        current_lines <= queue_lines[take_index];
        {seq_high, seq_low} <= queue_seq[take_index];
        seq_high_next <= queue_seq[take_index][31:5];
        seq_next_due <= 1'b1;
        seq_pending <= 1'b0;
        line_index <= queue_start[take_index].line;
        held_page <= '0;
        if (!queue_continue[take_index] && queue_kind[take_index] != JOB_COMMAND) begin
          live <= 1'b1;
          live_thread <= queue_thread[take_index];
          live_slot <= take_slot[0];
          live_conn <= queue_conn[take_index];
          header_digest <= load_flags[33];
          data_digest <= load_flags[34];
          header_count <= '0;
          data_in <= 1'b0;
          decision_ready <= 1'b0;
          crc <= load_value[93:62];
          region_fresh <= load_flags[36:35] == 2'd0;
          placed <= load_value[94] && load_flags[36:35] == 2'd1;
          pad_bytes <= load_value[96:95];
          task_index <= (load_value[94] && load_flags[36:35] == 2'd1) ? load_value[105:97] : slot_task[take_slot[0]];
          position <= (load_value[94] && load_flags[36:35] == 2'd1) ? 24'(load_value[125:106]) : load_value[120:97];
          base_valid <= ahead_valid;
          packet_open <= 1'b0;
          digest_held <= 1'b0;
          task_state <= TASK_IDLE;
          early_valid <= 1'b0;
        end
        if (queue_kind[take_index] == JOB_HELD) begin
          header_count <= '0;
          data_in <= 1'b0;
          decision_ready <= 1'b0;
          region_fresh <= 1'b1;
        end
      end

      walk_state <= walk_state_next;
      walk_running <= walk_state_next == WALK_RUN;
      walk_finishing <= walk_state_next == WALK_FINISH;
      reread <= walk_state_next == WALK_REREAD;

      middle <= middle_next;
      if (pass_go && !line_done) begin
        line_lo <= pass_end[3:0];
        line_available <= line_available - take;
      end else if (!middle_next) begin
        line_lo <= head_next_lo;
        line_available <= head_next_size;
      end

      skip_left <= next_limits.skip_left;
      unframed <= next_limits.unframed;
      in_data <= next_limits.in_data;
      header_known <= next_limits.header_known;
      header_left <= next_limits.header_left;
      body_left <= next_limits.body_left;
      out_left <= next_limits.out_left;
      trailer_left <= next_limits.trailer_left;
      skipping <= next_line.skipping;
      remaining <= next_line.remaining;
      remaining_out <= next_line.remaining_out;
    end
  end

`ifndef SYNTHESIS
  // The line limits, the decoded selects, the grouped residue compare and the sequence successor are
  // formed beside the state that they follow, for timing. Each must equal the plain function of that
  // state which it replaces.
  function automatic line_limits_t count_limits(input limits_t limits);
    line_limits_t line;
    line.skipping = limits.skip_left != 11'd0;
    if (limits.skip_left != 11'd0) begin
      line.remaining = clamp_line(25'(limits.skip_left));
      line.remaining_out = 5'd0;
    end else if (limits.unframed) begin
      line.remaining = 5'd17;
      line.remaining_out = 5'd17;
    end else if (!limits.in_data) begin
      line.remaining = limits.header_known ? clamp_line(25'(limits.header_left)) : 5'd17;
      line.remaining_out = limits.header_known ? clamp_line(25'(limits.body_left)) : 5'd17;
    end else begin
      line.remaining = (limits.out_left > 24'd16) ? 5'd17 : clamp_line(25'(limits.out_left[4:0]) + 25'(limits.trailer_left));
      line.remaining_out = clamp_line(25'(limits.out_left));
    end
    return line;
  endfunction

  // line limits of the registered counts
  line_limits_t count_line;

  assign count_line = count_limits('{skip_left: skip_left, unframed: unframed, in_data: in_data, header_known: header_known,
                                     header_left: header_left, body_left: body_left, out_left: out_left, trailer_left: trailer_left});

  assert property (@(posedge clk) disable iff (!rst_n) skipping == count_line.skipping);
  assert property (@(posedge clk) disable iff (!rst_n) remaining == count_line.remaining);
  assert property (@(posedge clk) disable iff (!rst_n) remaining_out == count_line.remaining_out);

  // The lane mask, the pass count and the data total take a line to hold at most 16 bytes. The size of
  // the head line is loaded only with a line, so it is checked only while there is one.
  assert property (@(posedge clk) disable iff (!rst_n) head_valid |-> line_available <= 5'd16);

  // a split starts with at most four collected bytes and ends before the walk goes on
  assert property (@(posedge clk) disable iff (!rst_n) framing_error |-> edge_mask == 4'd0 || header_count < 7'd5);
  assert property (@(posedge clk) disable iff (!rst_n) split |-> walk_running && job_active && !pass_go);

  // lanes of a digest pass
  logic [15:0] span_lanes;

  always_comb begin
    for (int lane = 0; lane < 16; lane++)
      span_lanes[lane] = 4'(lane) >= digest_lo && 5'(lane) < pass_end;
  end

  assert property (@(posedge clk) disable iff (!rst_n) digest_pass |-> pass_lanes == span_lanes);

  // decoded selects
  assert property (@(posedge clk) disable iff (!rst_n) $onehot(take_select));
  assert property (@(posedge clk) disable iff (!rst_n) take_available |-> take_select == 4'b0001 << queue_index[take_index]);
  assert property (@(posedge clk) disable iff (!rst_n) header_select == 4'b0001 << header_slot[1:0]);

  // copy of the header's first eight bytes, once the header has bytes
  assert property (@(posedge clk) disable iff (!rst_n) header_count != 7'd0 |-> first_word == out_storage[header_slot[1:0]][63:0]);

  // copy of the buffer offset, which also stands for header_offset, once a Data-In header has reached byte 44
  logic [31:0] offset_entry;

  assign offset_entry = out_storage[third_entry][95:64];

  assert property (@(posedge clk) disable iff (!rst_n)
                   data_in && offset_ready |-> placement_offset == {offset_entry[7:0], offset_entry[15:8], offset_entry[23:16], offset_entry[31:24]});

  // copy of the tag, once the header has reached byte 20
  assert property (@(posedge clk) disable iff (!rst_n)
                   !unframed && !in_data && header_count >= 7'd20 |-> tag_word == out_storage[2'(header_slot[1:0] + 2'd1)][31:0]);

  // whole residue compare
  logic digest_failed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      digest_failed <= 1'b0;
    else if (digest_check)
      digest_failed <= digest.product != (digest.RESIDUES[4'(5'd16 - pass_end)] ^ digest.shifted_state);
  end

  assert property (@(posedge clk) disable iff (!rst_n) digest_bad == digest_failed);

  // successor of the upper sequence bits
  assert property (@(posedge clk) disable iff (!rst_n) seq_high_next == seq_high + (seq_next_due ? 27'd0 : 27'd1));
  assert property (@(posedge clk) disable iff (!rst_n) !(seq_pending && seq_next_due));
`endif

endmodule
