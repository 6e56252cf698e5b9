module pta_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pta_pkg::*;

  // The rates build defines BENCH_ENGINES and sets the design's ENGINES to match. The sign-off build
  // leaves it undefined, so the design keeps its own default.
`ifdef BENCH_ENGINES
  localparam int ENGINES = `BENCH_ENGINES;
  defparam dut.ENGINES = ENGINES;
`else
  localparam int ENGINES = 3;
`endif
  localparam int THREADS = 2 * ENGINES;
  localparam int ERROR_LIMIT = 5;
  localparam int RESET_CYCLES = 10;
  localparam int DRAIN_IDLE_CYCLES = 6000;
  localparam int SETTLE_CYCLES = 300;
  localparam int READY_LIMIT = 520;
  localparam int RELEASE_STAGES = 3;
  localparam int RESERVE_GAPS = 12;
  localparam int BIST_READY_DELAY = 3;
  localparam int BIST_RDATA_DELAY = 6;
  localparam int HOST_CONTROL_DELAY = 200;
  localparam int FULL_BUFFER_CYCLES = 100;
  localparam logic [7:0] TRAP_TAG_CHECK = 8'h5A;
  localparam int TRAP_TASK = 5;
  localparam logic [95:0] FULL_MASK = {96{1'b1}};
  localparam int AUDIT_CONN = 240;
  localparam int AUDIT_SEGMENTS = 8;
  localparam int AUDIT_STALL_CYCLES = 200;

  // rate windows, holds at the cap and the reset under an offered descriptor
  localparam int FULL_STALL_CYCLES = 64;
  localparam int RATE_SETTLE_CYCLES = 1000;
  localparam int WORKLOAD_WINDOW_CYCLES = 16000;
  localparam int SINGLE_WINDOW_CYCLES = 4000;
  localparam int SUSTAINED_SETTLE_CYCLES = 6000;
  localparam int SUSTAINED_WINDOW_CYCLES = 20000;
  localparam int RATE_BEATS_MIN = 1000;
  localparam int SHARED_BEATS_MIN = 995;
  localparam int SHORT_PLACED_PDUS_MIN = 125;
  localparam int RATE_SPAN_CYCLES = 1000;
  localparam int CAPACITY_STALL_LIMIT = 3000;
  localparam int RESET_HOLD_WAIT_CYCLES = 6000;

  logic clk;
  logic rst_n;
  logic [127:0] ing_tdata;
  logic [15:0] ing_tkeep;
  logic [41:0] ing_tuser;
  logic ing_tlast;
  logic ing_tvalid;
  logic ing_tready;
  logic [127:0] host_tdata;
  logic [15:0] host_tkeep;
  logic host_tlast;
  logic host_tvalid;
  wire host_tready;
  logic [95:0] host_desc_tdata;
  logic host_desc_tvalid;
  wire host_desc_tready;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic bist_en;
  logic [3:0] bist_sel;
  logic [8:0] bist_addr;
  logic [63:0] bist_wdata;
  logic bist_we;
  logic bist_re;
  logic [63:0] bist_rdata;

  // the case and directed sequences set the ready inputs, and the random stalls are laid over them
  logic host_ready_set;
  logic desc_ready_set;
  logic host_ready_random;
  logic desc_ready_random;
  bit random_stalls;
  int long_stall_odds;

  assign host_tready = host_ready_set & host_ready_random;
  assign host_desc_tready = desc_ready_set & desc_ready_random;

  pta dut (
    .clk(clk),
    .rst_n(rst_n),
    .ing_tdata(ing_tdata),
    .ing_tkeep(ing_tkeep),
    .ing_tuser(ing_tuser),
    .ing_tlast(ing_tlast),
    .ing_tvalid(ing_tvalid),
    .ing_tready(ing_tready),
    .host_tdata(host_tdata),
    .host_tkeep(host_tkeep),
    .host_tlast(host_tlast),
    .host_tvalid(host_tvalid),
    .host_tready(host_tready),
    .host_desc_tdata(host_desc_tdata),
    .host_desc_tvalid(host_desc_tvalid),
    .host_desc_tready(host_desc_tready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_en(bist_en),
    .bist_sel(bist_sel),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_rdata(bist_rdata)
  );

  typedef struct packed {
    logic last;
    logic [15:0] keep;
    logic [127:0] data;
  } beat_t;

  typedef struct {
    logic [95:0] desc;
    logic [95:0] mask;
    logic [31:0] outcomes;
    int first;
    int beats;
    int line;
    bit free;
    int epoch;
  } expected_t;

  typedef struct {
    int first;
    int beats;
    longint first_cycle;
    longint last_cycle;
  } packet_t;

  typedef struct {
    logic [31:0] seq;
    int bytes;
    longint done_cycle;
  } segment_t;

  typedef struct {
    int first;
    int last;
    bit movable;
    int conn;
    logic [31:0] seq;
    int bytes;
  } span_t;

  string test_name;
  string case_root;
  real period_ns;
  int seed;
  longint cycle;
  longint watchdog_cycles;
  int stall_limit;
  int errors;
  bit finishing;

  // stimulus and expectations
  logic [199:0] ingress_words[$];
  logic [7:0] build_bytes[$];
  beat_t expect_beats[$];
  expected_t expect_conn[256][$];
  expected_t expect_completion[$];
  logic [95:0] expect_restart[$];
  int outstanding;

  // outcomes of a race in the case, and the expected items left for each
  logic [31:0] outcomes_seen;
  logic [31:0] outcomes_dead;
  int outcome_items[32];

  // every command gets one completion, which a barrier waits for
  longint commands_accepted;
  longint completions_seen;

  // case files hold one epoch of expected output per reset
  expected_t case_items[$];
  int case_epoch;
  string current_case;

  // page audit fills ahead of each reset between cases
  longint fill_counts[$];
  string fill_cases[$];

  // host side state
  beat_t host_beats[$];
  packet_t done_packets[$];
  bit open_packet;
  packet_t open;
  bit awaiting_restart;
  longint last_activity;

  // driver and drain processes
  bit driving;
  bit abandon_beat;
  int drain_requests;
  int drains_done;

  // a descriptor may pass the last beat of its packet while that beat waits for host_tready
  logic [95:0] deferred[$];
  longint packet_ends_offered;
  longint packet_descs_taken;
  bit end_counted;

  // reset tracking
  bit reset_seen;
  int reset_edges;
  longint since_release;
  bit release_bypassed;
  bit ready_after_release;
  bit bist_after_release;
  int bist_high_edges;
  int bist_low_edges;

  // stream rules
  bit host_pending;
  beat_t host_held;
  bit desc_pending;
  logic [95:0] desc_held;

  // ingress figures
  longint accepted_beats;
  longint first_accept_cycle;
  longint first_segment_cycle;
  longint last_segment_cycle;
  longint beats_before_segments;
  longint beats_to_last_segment;
  int segment_starts;
  int steady_from_segment;
  longint steady_first_cycle;
  longint beats_before_steady;
  bit in_packet;
  bit packet_is_config;
  int packet_conn;
  logic [31:0] packet_seq;
  int packet_bytes;
  segment_t segments[256][$];
  int read_register[256];

  // host figures
  longint header_count;
  longint last_header_cycle;
  longint data_in_count;
  longint last_data_in_cycle;
  int chunk_segment[256];
  longint chunk_end_cycle[256];
  bit chunk_was_last[256];
  int turnaround_max;
  int turnaround_pairs;

  // byte streams for placed chunks, which carry no sequence number
  bit track_stream;
  logic [7:0] stream_bytes[256][$];
  logic [31:0] stream_base[256];
  bit stream_broken[256];
  int stream_cursor[256];
  bit header_digest[256];
  logic [31:0] data_seq[256];
  logic [47:0] placed_origin[256];
  bit placed_anchor[256];
  bit placed_known[256];

  // reservations that meet at the cap
  bit round_armed;
  int round_conn[2];
  logic [31:0] round_seq[2];
  int round_first[2];
  int round_refused;

  // bist read pipeline
  logic [63:0] bist_read_value[$];
  int bist_read_step[$];
  int bist_read_sel[$];
  int bist_read_addr[$];
  int bist_step;
  logic [63:0] bist_expected;
  bit bist_expected_valid;
  int bist_expected_sel;
  int bist_expected_addr;

  // clock
  initial begin
    real high_ns;
    real low_ns;

    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.695;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    clk = 1'b0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // reporting
  function automatic string register_name(int address);
    case (address)
      REG_ID: return "ID";
      REG_ENGINES: return "ENGINES";
      REG_SCRATCH: return "SCRATCH";
      REG_OVERLONG_COUNT: return "OVERLONG_COUNT";
      REG_UNFRAMED_COUNT: return "UNFRAMED_COUNT";
      REG_PI_CONTROL: return "PI_CONTROL";
      REG_PI_APP_TAG: return "PI_APP_TAG";
      default: return $sformatf("register %02h", address);
    endcase
  endfunction

  function automatic string kind_name(logic [3:0] kind);
    case (kind)
      KIND_RESTART: return "RESTART";
      KIND_HEADER: return "HEADER";
      KIND_DATAIN: return "DATAIN";
      KIND_PLACED: return "PLACED";
      KIND_DATA: return "DATA";
      KIND_RAW: return "RAW";
      KIND_COMPLETION: return "COMPLETION";
      KIND_ERROR: return "ERROR";
      KIND_END: return "END";
      default: return "unknown";
    endcase
  endfunction

  function automatic string describe(logic [95:0] desc);
    return $sformatf("kind %0d %s conn %0d flags %02h len/code %0d info %016h", desc[3:0], kind_name(desc[3:0]),
      desc[11:4], desc[19:12], desc[31:20], desc[95:32]);
  endfunction

  task automatic finish_run();
    if (finishing) begin
      return;
    end
    finishing = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("run %s stopped with %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(string text);
    if (finishing) begin
      return;
    end
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= ERROR_LIMIT) begin
      finish_run();
    end
  endtask

  task automatic fatal(string text);
    fail(text);
    finish_run();
  endtask

  // expectations
  function automatic logic [95:0] make_desc(int kind, int conn, logic [7:0] flags, int length, logic [63:0] info);
    return {info, 12'(length), flags, 8'(conn), 4'(kind)};
  endfunction

  function automatic bit kind_has_packet(logic [3:0] kind);
    return kind == KIND_HEADER || kind == KIND_PLACED || kind == KIND_DATA || kind == KIND_RAW;
  endfunction

  // completions of global commands and rebinds are matched by tag, all else in the order of its connection
  task automatic push_expected(expected_t item);
    logic [3:0] kind;

    kind = item.desc[3:0];
    if (item.outcomes != 0) begin
      outcomes_seen |= item.outcomes;
      for (int outcome = 0; outcome < 32; outcome++) begin
        outcome_items[outcome] += int'(item.outcomes[outcome]);
      end
    end else begin
      outstanding++;
    end
    if (kind == KIND_RESTART) begin
      expect_restart.push_back(item.desc);
    end else if (kind == KIND_COMPLETION && item.free) begin
      expect_completion.push_back(item);
    end else begin
      expect_conn[item.desc[11:4]].push_back(item);
    end
  endtask

  task automatic expect_descriptor(logic [95:0] desc, logic [95:0] mask, bit free);
    expected_t item;

    item.desc = desc;
    item.mask = mask;
    item.outcomes = '0;
    item.first = expect_beats.size();
    item.beats = 0;
    item.line = 0;
    item.free = free;
    item.epoch = 0;
    push_expected(item);
  endtask

  // packet bytes come from build_bytes and are packed from lane 0
  task automatic expect_packet(int kind, int conn, logic [7:0] flags, logic [63:0] info, int first, int count);
    expected_t item;
    beat_t beat;

    item.desc = make_desc(kind, conn, flags, count, info);
    item.mask = FULL_MASK;
    item.outcomes = '0;
    item.first = expect_beats.size();
    item.beats = 0;
    item.line = 0;
    item.free = 1'b0;
    item.epoch = 0;
    for (int offset = 0; offset < count; offset += 16) begin
      beat = '0;
      for (int lane = 0; lane < 16 && offset + lane < count; lane++) begin
        beat.data[8 * lane +: 8] = build_bytes[first + offset + lane];
        beat.keep[lane] = 1'b1;
      end
      beat.last = offset + 16 >= count;
      expect_beats.push_back(beat);
      item.beats++;
    end
    push_expected(item);
  endtask

  task automatic expect_completion_of(int conn, logic [7:0] tag, logic [11:0] status, logic [63:0] data,
                                      logic [63:0] data_mask, bit free = 1'b0);
    expect_descriptor(make_desc(KIND_COMPLETION, conn, tag, int'(status), data), {data_mask, 32'hFFFF_FFFF}, free);
  endtask

  task automatic clear_expectations();
    foreach (expect_conn[conn]) begin
      expect_conn[conn].delete();
    end
    expect_completion.delete();
    expect_restart.delete();
    outstanding = 0;
    outcomes_seen = '0;
    outcomes_dead = '0;
    foreach (outcome_items[outcome]) begin
      outcome_items[outcome] = 0;
    end
    commands_accepted = 0;
    completions_seen = 0;
    done_packets.delete();
    deferred.delete();
    packet_ends_offered = 0;
    packet_descs_taken = 0;
    end_counted = 1'b0;
    open_packet = 1'b0;
    awaiting_restart = 1'b1;
    host_pending = 1'b0;
    desc_pending = 1'b0;
    in_packet = 1'b0;
    foreach (chunk_segment[conn]) begin
      chunk_segment[conn] = -1;
      chunk_was_last[conn] = 1'b0;
    end
  endtask

  // case files
  // memh comment lines and blank lines are skipped
  function automatic int next_record(int fd, ref logic [255:0] value, ref int line);
    string text;
    int got;

    while (!$feof(fd)) begin
      text = "";
      got = $fgets(text, fd);
      if (got == 0) begin
        break;
      end
      line++;
      while (text.len() > 0 && (text[text.len() - 1] == "\n" || text[text.len() - 1] == "\r"
             || text[text.len() - 1] == " ")) begin
        text = text.substr(0, text.len() - 2);
      end
      if (text.len() == 0 || (text.len() >= 2 && text.substr(0, 1) == "//")) begin
        continue;
      end
      value = '0;
      return $sscanf(text, "%h", value);
    end
    return -1;
  endfunction

  task automatic load_ingress(string path);
    int fd;
    int got;
    int line;
    int count;
    logic [255:0] value;
    logic [199:0] word;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fatal($sformatf("case file %s is missing", path));
      return;
    end
    line = 0;
    got = next_record(fd, value, line);
    count = int'(value);
    if (got != 1 || count <= 0) begin
      fatal($sformatf("%s: the first line must hold the number of beat lines", path));
      return;
    end
    for (int index = 0; index < count; index++) begin
      got = next_record(fd, value, line);
      if (got != 1) begin
        fatal($sformatf("%s: beat line %0d of %0d is missing or unreadable", path, index + 1, count));
        return;
      end
      word = value[199:0];
      if (value[255:200] != 0) begin
        fatal($sformatf("%s: line %0d has bits set outside the beat fields", path, line));
        return;
      end
      ingress_words.push_back(word);
    end
    if (next_record(fd, value, line) >= 0) begin
      fatal($sformatf("%s: more beat lines than the count of %0d", path, count));
    end
    $fclose(fd);
  endtask

  task automatic load_expect(string path);
    int fd;
    int got;
    int line;
    int count;
    logic [255:0] word;
    expected_t item;
    bit collecting;
    beat_t beat;
    int epoch;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fatal($sformatf("case file %s is missing", path));
      return;
    end
    line = 0;
    got = next_record(fd, word, line);
    count = int'(word);
    if (got != 1 || count <= 0) begin
      fatal($sformatf("%s: the first line must hold the number of record lines", path));
      return;
    end
    collecting = 1'b0;
    epoch = -1;
    for (int index = 0; index < count; index++) begin
      got = next_record(fd, word, line);
      if (got != 1) begin
        fatal($sformatf("%s: record line %0d of %0d is missing or unreadable", path, index + 1, count));
        return;
      end
      if (word[255:252] == 4'd1 || word[255:252] == 4'd3) begin
        if (collecting) begin
          fatal($sformatf("%s: line %0d starts a descriptor inside a packet", path, line));
          return;
        end
        if (word[3:0] == KIND_RESTART) begin
          epoch++;
        end
        if (epoch < 0 || word[251:224] != 0 || (word[255:252] == 4'd3 && (word[3:0] != KIND_COMPLETION
            || word[223:192] != 0))) begin
          fatal($sformatf("%s: line %0d is not a valid descriptor record", path, line));
          return;
        end
        item.desc = word[95:0];
        item.mask = ~word[191:96];
        item.outcomes = word[223:192];
        item.first = expect_beats.size();
        item.beats = 0;
        item.line = line;
        item.free = word[255:252] == 4'd3;
        item.epoch = epoch;
        if (kind_has_packet(word[3:0])) begin
          collecting = 1'b1;
        end else begin
          case_items.push_back(item);
        end
      end else if (word[255:252] == 4'd2) begin
        if (!collecting) begin
          fatal($sformatf("%s: line %0d holds a data beat without a descriptor", path, line));
          return;
        end
        beat.data = word[127:0];
        beat.keep = word[143:128];
        beat.last = word[144];
        expect_beats.push_back(beat);
        item.beats++;
        if (beat.last) begin
          case_items.push_back(item);
          collecting = 1'b0;
        end
      end else begin
        fatal($sformatf("%s: line %0d has record type %0d", path, line, word[255:252]));
        return;
      end
    end
    if (collecting) begin
      fatal($sformatf("%s: the last packet has no beat with tlast", path));
      return;
    end
    if (next_record(fd, word, line) >= 0) begin
      fatal($sformatf("%s: more record lines than the count of %0d", path, count));
    end
    $fclose(fd);
  endtask

  task automatic load_epoch(int epoch);
    foreach (case_items[index]) begin
      if (case_items[index].epoch == epoch) begin
        push_expected(case_items[index]);
      end
    end
  endtask

  // ingress driver
  function automatic logic [199:0] make_word(logic [127:0] data, logic [15:0] keep, logic [41:0] user, logic last,
                                             int idle);
    return {8'(idle), 5'd0, last, user, keep, data};
  endfunction

  // inputs change on the falling edge because verilator runs a task's nonblocking assignments as blocking ones
  task automatic drive_word(logic [199:0] word);
    int waited;
    bit taken;

    if (word[191]) begin
      ing_tvalid = 1'b0;
      wait_for_completions();
    end
    if (word[199:192] != 0) begin
      ing_tvalid = 1'b0;
      repeat (int'(word[199:192])) @(negedge clk);
    end
    if (word[190]) begin
      apply_control({word[189], 2'd0});
      delay_host_control(word[188:187]);
    end else begin
      apply_control(word[189:187]);
    end
    ing_tdata = word[127:0];
    ing_tkeep = word[143:128];
    ing_tuser = word[185:144];
    ing_tlast = word[186];
    ing_tvalid = 1'b1;
    waited = 0;
    do begin
      taken = ing_tready === 1'b1;
      @(negedge clk);
      waited++;
      if (waited > stall_limit) begin
        $display("ingress stalled: ing_tready low for %0d cycles with a beat offered", stall_limit);
        report_missing();
        fatal($sformatf("ingress stalled: ing_tready low for %0d cycles with a beat offered", stall_limit));
      end
    end while (!taken && !abandon_beat);
  endtask

  // barrier of a case line
  task automatic wait_for_completions();
    last_activity = cycle;
    while (completions_seen < commands_accepted) begin
      @(negedge clk);
      if (cycle - last_activity > DRAIN_IDLE_CYCLES) begin
        $display("barrier: nothing moved on the host side for %0d cycles, %0d commands without a completion",
          DRAIN_IDLE_CYCLES, commands_accepted - completions_seen);
        report_missing();
        fatal($sformatf("barrier: %0d commands still without a completion", commands_accepted - completions_seen));
        return;
      end
    end
  endtask

  // a delayed host control can act while its own beat still waits for ing_tready
  task automatic delay_host_control(logic [1:0] control);
    fork
      begin
        automatic logic [1:0] held = control;

        repeat (HOST_CONTROL_DELAY) @(negedge clk);
        apply_control({1'b0, held});
      end
    join_none
  endtask

  // controls of a case line, applied when its beat is first offered
  task automatic apply_control(logic [2:0] control);
    if (control[2]) begin
      ing_tvalid = 1'b0;
      drain();
      rst_n = 1'b0;
      repeat (RESET_CYCLES) @(negedge clk);
      rst_n = 1'b1;
      case_epoch++;
      load_epoch(case_epoch);
    end
    case (control[1:0])
      2'd1: host_ready_set = 1'b0;
      2'd2: begin
        host_ready_set = 1'b0;
        desc_ready_set = 1'b0;
      end
      2'd3: begin
        host_ready_set = 1'b1;
        desc_ready_set = 1'b1;
      end
      default: ;
    endcase
  endtask

  // The driver and the drain each run in a process of their own, so that their code exists once.
  // The simulator copies a task into every place that calls it, and copies of these made the build slow.
  initial begin
    forever begin
      @(negedge clk);
      if (ingress_words.size() > 0) begin
        driving = 1'b1;
        while (ingress_words.size() > 0) begin
          drive_word(ingress_words.pop_front());
        end
        ing_tvalid = 1'b0;
        driving = 1'b0;
      end
    end
  end

  initial begin
    forever begin
      @(negedge clk);
      if (drains_done != drain_requests) begin
        drain_output();
        drains_done++;
      end
    end
  end

  task automatic drive_all();
    do begin
      @(negedge clk);
    end while (ingress_words.size() > 0 || driving);
  endtask

  task automatic drain();
    drain_requests++;
    do begin
      @(negedge clk);
    end while (drains_done != drain_requests);
  endtask

  // host checker
  function automatic int count_bytes(packet_t packet);
    int total;

    total = 0;
    for (int index = 0; index < packet.beats; index++) begin
      total += $countones(host_beats[packet.first + index].keep);
    end
    return total;
  endfunction

  function automatic bit keep_contiguous(logic [15:0] keep);
    return keep != 0 && ((keep + 17'd1) & keep) == 0;
  endfunction

  task automatic note_chunk(int conn, logic [31:0] seq, packet_t packet);
    int found;
    int start;

    found = -1;
    start = chunk_segment[conn] < 0 ? 0 : chunk_segment[conn];
    for (int index = start; index < segments[conn].size(); index++) begin
      if (seq - segments[conn][index].seq < 32'(segments[conn][index].bytes)) begin
        found = index;
        break;
      end
    end
    if (found < 0) begin
      chunk_was_last[conn] = 1'b0;
      return;
    end
    if (chunk_was_last[conn] && chunk_segment[conn] >= 0 && found == chunk_segment[conn] + 1
        && segments[conn][found].done_cycle < chunk_end_cycle[conn]) begin
      turnaround_pairs++;
      if (packet.first_cycle - chunk_end_cycle[conn] > turnaround_max) begin
        turnaround_max = int'(packet.first_cycle - chunk_end_cycle[conn]);
      end
    end
    chunk_segment[conn] = found;
    chunk_end_cycle[conn] = packet.last_cycle;
    chunk_was_last[conn] = 1'b1;
  endtask

  task automatic keep_stream_bytes(int conn, logic [31:0] seq, logic [127:0] data, logic [15:0] keep);
    if (stream_bytes[conn].size() == 0) begin
      stream_base[conn] = seq;
    end
    if (seq != stream_base[conn] + 32'(stream_bytes[conn].size())) begin
      stream_broken[conn] = 1'b1;
    end
    for (int lane = 0; lane < 16; lane++) begin
      if (keep[lane]) begin
        stream_bytes[conn].push_back(data[8 * lane +: 8]);
      end
    end
  endtask

  // find the data-in bhs by its task tag and buffer offset to learn where its data starts
  task automatic locate_data_in(int conn, logic [31:0] itt, logic [31:0] offset);
    int last;

    placed_known[conn] = 1'b0;
    if (!track_stream || stream_broken[conn]) begin
      return;
    end
    last = stream_bytes[conn].size() - BHS_BYTES;
    for (int index = stream_cursor[conn]; index <= last; index++) begin
      if (stream_bytes[conn][index][5:0] == OPCODE_DATA_IN
          && {stream_bytes[conn][index + 16], stream_bytes[conn][index + 17], stream_bytes[conn][index + 18],
              stream_bytes[conn][index + 19]} == itt
          && {stream_bytes[conn][index + 40], stream_bytes[conn][index + 41], stream_bytes[conn][index + 42],
              stream_bytes[conn][index + 43]} == offset) begin
        data_seq[conn] = stream_base[conn] + 32'(index + BHS_BYTES + 4 * stream_bytes[conn][index + 4])
          + (header_digest[conn] ? 32'd4 : 32'd0);
        stream_cursor[conn] = index + BHS_BYTES;
        placed_known[conn] = 1'b1;
        placed_anchor[conn] = 1'b0;
        return;
      end
    end
  endtask

  task automatic note_placed(int conn, logic [47:0] address, packet_t packet);
    if (!placed_known[conn]) begin
      chunk_was_last[conn] = 1'b0;
      return;
    end
    if (!placed_anchor[conn]) begin
      placed_origin[conn] = address;
      placed_anchor[conn] = 1'b1;
    end
    note_chunk(conn, data_seq[conn] + 32'(address - placed_origin[conn]), packet);
  endtask

  task automatic compare_packet(int conn, expected_t item, packet_t packet);
    beat_t seen;
    beat_t wanted;
    logic [127:0] lanes;

    if (packet.beats != item.beats) begin
      fail($sformatf("connection %0d: packet of %s has %0d beats, expected %0d (expect line %0d)", conn,
        describe(item.desc), packet.beats, item.beats, item.line));
      return;
    end
    for (int index = 0; index < item.beats; index++) begin
      seen = host_beats[packet.first + index];
      wanted = expect_beats[item.first + index];
      for (int lane = 0; lane < 16; lane++) begin
        lanes[8 * lane +: 8] = {8{wanted.keep[lane]}};
      end
      if (seen.keep != wanted.keep || seen.last != wanted.last || ((seen.data ^ wanted.data) & lanes) != 0) begin
        fail($sformatf("connection %0d: beat %0d of packet %s (expect line %0d)\n  expected keep %04h last %0d data %032h\n  actual   keep %04h last %0d data %032h",
          conn, index, describe(item.desc), item.line, wanted.keep, wanted.last, wanted.data, seen.keep, seen.last,
          seen.data));
        return;
      end
    end
  endtask

  function automatic bit packet_matches(expected_t item, packet_t packet);
    beat_t seen;
    beat_t wanted;
    logic [127:0] lanes;

    if (packet.beats != item.beats) begin
      return 1'b0;
    end
    for (int index = 0; index < item.beats; index++) begin
      seen = host_beats[packet.first + index];
      wanted = expect_beats[item.first + index];
      for (int lane = 0; lane < 16; lane++) begin
        lanes[8 * lane +: 8] = {8{wanted.keep[lane]}};
      end
      if (seen.keep != wanted.keep || seen.last != wanted.last || ((seen.data ^ wanted.data) & lanes) != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int outcomes_outstanding();
    logic [31:0] live;

    live = outcomes_seen & ~outcomes_dead;
    for (int outcome = 0; outcome < 32; outcome++) begin
      if (live[outcome]) begin
        return outcome_items[outcome];
      end
    end
    return 0;
  endfunction

  task automatic remove_item(int conn, int index);
    for (int outcome = 0; outcome < 32; outcome++) begin
      outcome_items[outcome] -= int'(expect_conn[conn][index].outcomes[outcome]);
    end
    expect_conn[conn].delete(index);
  endtask

  // An item that differs between the outcomes of a race lists the outcomes that give it. The items of one
  // connection form a block for each different output, and the first item left in each block is a candidate.
  // The outcomes whose candidate matches stay, and the items of the others are dropped everywhere.
  task automatic match_outcome(int conn, logic [95:0] desc, bit has_packet, packet_t packet);
    logic [31:0] live;
    logic [31:0] tried;
    logic [31:0] kept;
    int taken[$];
    expected_t item;

    live = outcomes_seen & ~outcomes_dead;
    tried = '0;
    kept = '0;
    for (int index = 0; index < expect_conn[conn].size() && expect_conn[conn][index].outcomes != 0; index++) begin
      item = expect_conn[conn][index];
      if ((item.outcomes & live & ~tried) == 0) begin
        continue;
      end
      tried |= item.outcomes;
      if (((desc ^ item.desc) & item.mask) == 0 && (!has_packet || packet_matches(item, packet))) begin
        kept |= item.outcomes & live;
        taken.push_front(index);
      end
    end
    if (kept == 0) begin
      item = expect_conn[conn][0];
      fail($sformatf("connection %0d: descriptor fits none of the %0d outcomes left (expect line %0d)\n  expected %s\n  actual   %s",
        conn, $countones(live), item.line, describe(item.desc), describe(desc)));
      remove_item(conn, 0);
      return;
    end
    foreach (taken[position]) begin
      remove_item(conn, taken[position]);
    end
    if (kept != live) begin
      outcomes_dead |= live & ~kept;
      foreach (expect_conn[other]) begin
        for (int index = expect_conn[other].size() - 1; index >= 0; index--) begin
          if (expect_conn[other][index].outcomes != 0 && (expect_conn[other][index].outcomes & ~outcomes_dead) == 0) begin
            remove_item(other, index);
          end
        end
      end
    end
  endtask

  task automatic match_stream(logic [95:0] desc, bit has_packet, packet_t packet);
    int conn;
    expected_t item;

    conn = int'(desc[11:4]);
    if (expect_conn[conn].size() == 0) begin
      fail($sformatf("connection %0d: unexpected descriptor %s", conn, describe(desc)));
      return;
    end
    if (expect_conn[conn][0].outcomes != 0) begin
      match_outcome(conn, desc, has_packet, packet);
      return;
    end
    item = expect_conn[conn].pop_front();
    outstanding--;
    if (((desc ^ item.desc) & item.mask) != 0) begin
      fail($sformatf("connection %0d: descriptor out of order or wrong (expect line %0d)\n  expected %s\n  actual   %s",
        conn, item.line, describe(item.desc), describe(desc)));
      return;
    end
    if (has_packet) begin
      compare_packet(conn, item, packet);
    end
  endtask

  task automatic match_completion(logic [95:0] desc);
    int found;
    expected_t item;

    found = -1;
    foreach (expect_completion[index]) begin
      if (expect_completion[index].desc[19:12] == desc[19:12]) begin
        found = index;
        break;
      end
    end
    if (found < 0) begin
      match_stream(desc, 1'b0, '{default: 0});
      return;
    end
    item = expect_completion[found];
    expect_completion.delete(found);
    outstanding--;
    if (((desc ^ item.desc) & item.mask) != 0 && read_register[desc[19:12]] >= 0) begin
      fail($sformatf("REG_READ of %s, tag %02h (expect line %0d): expected %08h, actual %08h\n  expected %s\n  actual   %s",
        register_name(read_register[desc[19:12]]), desc[19:12], item.line, item.desc[63:32], desc[63:32],
        describe(item.desc), describe(desc)));
    end else if (((desc ^ item.desc) & item.mask) != 0) begin
      fail($sformatf("completion for tag %02h (expect line %0d)\n  expected %s\n  actual   %s", desc[19:12],
        item.line, describe(item.desc), describe(desc)));
    end
  endtask

  task automatic check_descriptor(logic [95:0] desc);
    logic [3:0] kind;
    bit has_packet;

    kind = desc[3:0];
    if (awaiting_restart) begin
      awaiting_restart = 1'b0;
      if (kind != KIND_RESTART) begin
        fail($sformatf("first descriptor after reset is %s, expected RESTART", describe(desc)));
        return;
      end
      if (expect_restart.size() > 0) begin
        outstanding--;
        if (desc != expect_restart.pop_front()) begin
          fail($sformatf("RESTART descriptor is %s, expected all fields zero", describe(desc)));
        end
      end else if (desc != '0) begin
        fail($sformatf("RESTART descriptor is %s, expected all fields zero", describe(desc)));
      end
      return;
    end
    has_packet = kind_has_packet(kind);
    if (has_packet) begin
      packet_descs_taken++;
    end
    if (deferred.size() > 0 || (has_packet && done_packets.size() == 0)) begin
      deferred.push_back(desc);
      return;
    end
    judge_descriptor(desc);
  endtask

  // a deferred descriptor is judged when the packet ahead of it has ended
  task automatic judge_deferred();
    while (deferred.size() > 0 && (!kind_has_packet(deferred[0][3:0]) || done_packets.size() > 0)) begin
      judge_descriptor(deferred.pop_front());
    end
  endtask

  task automatic judge_descriptor(logic [95:0] desc);
    logic [3:0] kind;
    int conn;
    bit has_packet;
    packet_t packet;
    int bytes;

    kind = desc[3:0];
    conn = int'(desc[11:4]);
    has_packet = kind_has_packet(kind);
    if (has_packet) begin
      packet = done_packets.pop_front();
      bytes = count_bytes(packet);
      if (int'(desc[31:20]) != bytes) begin
        fail($sformatf("connection %0d: descriptor %s gives length %0d but its packet has %0d bytes", conn,
          describe(desc), desc[31:20], bytes));
      end
    end
    if (kind == KIND_HEADER) begin
      header_count++;
      last_header_cycle = cycle;
    end
    if (kind == KIND_DATA) begin
      note_chunk(conn, desc[95:64], packet);
    end else if (kind == KIND_RAW) begin
      note_chunk(conn, desc[63:32], packet);
    end else if (kind == KIND_PLACED) begin
      note_placed(conn, desc[79:32], packet);
    end else if (kind == KIND_DATAIN) begin
      locate_data_in(conn, desc[95:64], desc[63:32]);
      data_in_count++;
      last_data_in_cycle = cycle;
    end else if (has_packet) begin
      chunk_was_last[conn] = 1'b0;
    end
    // the first RAW packet of either connection of a round is the refused park
    if (round_armed && kind == KIND_RAW && (conn == round_conn[0] || conn == round_conn[1])) begin
      round_armed = 1'b0;
      round_refused = conn;
      expect_packet(KIND_RAW, conn, 8'd0, {32'd0, round_seq[conn == round_conn[1]]}, round_first[conn == round_conn[1]],
        BHS_BYTES);
    end
    case (kind)
      KIND_RESTART: fail($sformatf("RESTART descriptor without a reset: %s", describe(desc)));
      KIND_COMPLETION: begin
        completions_seen++;
        match_completion(desc);
      end
      KIND_HEADER, KIND_DATAIN, KIND_PLACED, KIND_DATA, KIND_RAW, KIND_ERROR, KIND_END: match_stream(desc, has_packet,
        packet);
      default: fail($sformatf("descriptor of unknown kind: %s", describe(desc)));
    endcase
  endtask

  // port monitor
  always @(posedge clk) begin
    beat_t beat;

    cycle++;
    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      fatal($sformatf("watchdog expired after %0d cycles", watchdog_cycles));
    end

    // reset and its sweep
    if (rst_n !== 1'b1) begin
      reset_seen = 1'b1;
      reset_edges++;
      since_release = 0;
      ready_after_release = 1'b0;
      bist_after_release = 1'b0;
      clear_expectations();
      if (reset_edges > 1) begin
        if (ing_tready !== 1'b0) begin
          fail("ing_tready is not low during reset");
        end
        if (host_tvalid !== 1'b0 || host_desc_tvalid !== 1'b0) begin
          fail("host_tvalid or host_desc_tvalid is not low during reset");
        end
        if (bist_rdata !== '0) begin
          fail($sformatf("bist_rdata is %016h during reset, expected zero", bist_rdata));
        end
      end
    end else if (reset_seen) begin
      reset_edges = 0;
      since_release++;

      // Without test_mode the units leave reset at the third edge after the release (two synchronizer
      // stages and the unit stage), and the 512-cycle sweep follows, so ing_tready stays low through
      // edge 515. test_mode passes rst_n straight to the units.
      if (since_release == 1) begin
        release_bypassed = test_mode === 1'b1;
      end
      if (since_release <= SWEEP_CYCLES + (release_bypassed ? 0 : RELEASE_STAGES) && ing_tready !== 1'b0) begin
        fail($sformatf("ing_tready high %0d cycles after reset release (test_mode %0d), inside the synchronizer and the context sweep",
          since_release, release_bypassed));
      end
      if (ing_tready === 1'b1 && !ready_after_release) begin
        $display("ing_tready high %0d cycles after reset release (test_mode %0d)", since_release, release_bypassed);
      end
      ready_after_release |= ing_tready === 1'b1;
      bist_after_release |= bist_en === 1'b1;
      if (since_release == READY_LIMIT + 2 && !ready_after_release && !bist_after_release) begin
        fail($sformatf("ing_tready still low %0d cycles after reset release", READY_LIMIT));
      end
      if ($isunknown({ing_tready, host_tvalid, host_desc_tvalid})) begin
        fail("a valid or ready output is unknown after reset");
      end
      if (host_tvalid === 1'b1 && $isunknown({host_tkeep, host_tlast})) begin
        fail("host_tkeep or host_tlast is unknown while host_tvalid is high");
      end
      if (host_desc_tvalid === 1'b1 && $isunknown(host_desc_tdata[31:0])) begin
        fail("host_desc_tdata kind, connection or length is unknown while host_desc_tvalid is high");
      end
    end

    // bist port
    if (bist_en === 1'b1) begin
      bist_high_edges++;
      bist_low_edges = 0;
    end else begin
      bist_high_edges = 0;
      bist_low_edges++;
    end
    if (rst_n === 1'b1 && bist_high_edges > BIST_READY_DELAY && ing_tready !== 1'b0) begin
      fail("ing_tready is high while bist_en is high");
    end
    if (rst_n === 1'b1 && reset_seen && bist_low_edges > BIST_RDATA_DELAY && bist_rdata !== '0) begin
      fail($sformatf("bist_rdata is %016h while bist_en is low, expected zero", bist_rdata));
    end

    if (rst_n === 1'b1 && reset_seen) begin

      // stream rules
      if (host_pending && (host_tvalid !== 1'b1 || host_tdata !== host_held.data || host_tkeep !== host_held.keep
          || host_tlast !== host_held.last)) begin
        fail("host data channel changed or dropped a beat while host_tready was low");
      end
      if (desc_pending && (host_desc_tvalid !== 1'b1 || host_desc_tdata !== desc_held)) begin
        fail("descriptor channel changed or dropped a descriptor while host_desc_tready was low");
      end
      host_pending = host_tvalid === 1'b1 && host_tready !== 1'b1;
      host_held = {host_tlast, host_tkeep, host_tdata};
      desc_pending = host_desc_tvalid === 1'b1 && host_desc_tready !== 1'b1;
      desc_held = host_desc_tdata;

      // ingress acceptance
      if (ing_tvalid === 1'b1 && ing_tready === 1'b1) begin
        accepted_beats++;
        last_activity = cycle;
        if (first_accept_cycle < 0) begin
          first_accept_cycle = cycle;
        end
        if (ing_tuser[41]) begin
          in_packet = 1'b1;
          packet_is_config = ing_tuser[40];
          packet_conn = int'(ing_tuser[7:0]);
          packet_seq = ing_tuser[39:8];
          packet_bytes = 0;
        end
        if (in_packet && packet_is_config && ing_tdata[7:0] == OP_CONN_INIT) begin
          header_digest[ing_tdata[23:16]] = ing_tdata[64];
        end
        if (in_packet && packet_is_config) begin
          read_register[ing_tdata[15:8]] = ing_tdata[7:0] == OP_REG_READ ? int'(ing_tdata[31:24]) : -1;
          commands_accepted++;
        end
        if (track_stream && in_packet && !packet_is_config) begin
          keep_stream_bytes(packet_conn, packet_seq + 32'(packet_bytes), ing_tdata, ing_tkeep);
        end
        if (in_packet && !packet_is_config) begin
          if (first_segment_cycle < 0) begin
            first_segment_cycle = cycle;
            beats_before_segments = accepted_beats - 1;
          end
          if (ing_tuser[41]) begin
            segment_starts++;
            if (segment_starts == steady_from_segment) begin
              steady_first_cycle = cycle;
              beats_before_steady = accepted_beats - 1;
            end
          end
          last_segment_cycle = cycle;
          beats_to_last_segment = accepted_beats;
          packet_bytes += $countones(ing_tkeep);
        end
        if (in_packet && ing_tlast) begin
          if (!packet_is_config) begin
            segments[packet_conn].push_back('{seq: packet_seq, bytes: packet_bytes, done_cycle: cycle});
          end
          in_packet = 1'b0;
        end
      end

      // host data
      if (host_tvalid === 1'b1 && host_tready === 1'b1) begin
        last_activity = cycle;
        beat = {host_tlast, host_tkeep, host_tdata};
        if (!keep_contiguous(host_tkeep) || (!host_tlast && host_tkeep != 16'hFFFF)) begin
          fail($sformatf("host_tkeep %04h is not packed from lane 0 (tlast %0d)", host_tkeep, host_tlast));
        end
        if (!open_packet) begin
          open_packet = 1'b1;
          open.first = host_beats.size();
          open.beats = 0;
          open.first_cycle = cycle;
        end
        host_beats.push_back(beat);
        open.beats++;
        if (host_tlast) begin
          open.last_cycle = cycle;
          done_packets.push_back(open);
          open_packet = 1'b0;
          judge_deferred();
        end
      end

      // a descriptor with a packet is not offered before the last beat of that packet
      if (host_tvalid === 1'b1 && host_tlast === 1'b1 && !end_counted) begin
        packet_ends_offered++;
        end_counted = 1'b1;
      end
      if (host_tvalid === 1'b1 && host_tready === 1'b1 && host_tlast === 1'b1) begin
        end_counted = 1'b0;
      end
      if (host_desc_tvalid === 1'b1 && !awaiting_restart && kind_has_packet(host_desc_tdata[3:0])
          && packet_ends_offered <= packet_descs_taken) begin
        fail($sformatf("descriptor %s is offered before the last beat of its packet", describe(host_desc_tdata)));
      end

      // descriptors
      if (host_desc_tvalid === 1'b1 && host_desc_tready === 1'b1) begin
        last_activity = cycle;
        check_descriptor(host_desc_tdata);
      end
    end
  end

  // end of run
  task automatic report_missing();
    if (awaiting_restart) begin
      fail("no RESTART descriptor arrived after reset");
    end
    foreach (expect_conn[conn]) begin
      if (expect_conn[conn].size() > 0) begin
        fail($sformatf("connection %0d: %0d expected descriptors never arrived, the first is %s (expect line %0d)",
          conn, expect_conn[conn].size(), describe(expect_conn[conn][0].desc), expect_conn[conn][0].line));
      end
    end
    foreach (expect_completion[index]) begin
      fail($sformatf("completion for tag %02h never arrived: %s (expect line %0d)", expect_completion[index].desc[19:12],
        describe(expect_completion[index].desc), expect_completion[index].line));
    end
    if (expect_restart.size() > 0) begin
      fail($sformatf("%0d RESTART records of the case file were never matched", expect_restart.size()));
    end
    if (done_packets.size() > 0) begin
      fail($sformatf("%0d host packets ended without a descriptor", done_packets.size()));
    end
    if (deferred.size() > 0) begin
      fail($sformatf("%0d descriptors wait for a host packet that never ended, the first is %s", deferred.size(),
        describe(deferred[0])));
    end
    if (open_packet) begin
      fail($sformatf("a host packet was left open after %0d beats", open.beats));
    end
  endtask

  function automatic bit all_delivered();
    return outstanding == 0 && outcomes_outstanding() == 0 && !awaiting_restart && done_packets.size() == 0 && deferred.size() == 0 && !open_packet;
  endfunction

  task automatic drain_output();
    last_activity = cycle;
    while (!all_delivered()) begin
      @(negedge clk);
      if (cycle - last_activity > DRAIN_IDLE_CYCLES) begin
        $display("nothing moved on the host side for %0d cycles", DRAIN_IDLE_CYCLES);
        report_missing();
        fatal("expected host output is missing");
      end
    end
    repeat (SETTLE_CYCLES) @(negedge clk);
    if (!all_delivered()) begin
      report_missing();
      fatal("host output arrived after the expected output was complete");
    end
  endtask

  // figures
  task automatic print_rate(string name, longint count, longint first, longint last);
    if (count <= 0 || first < 0 || last < first) begin
      fail($sformatf("figure %s could not be measured", name));
      return;
    end
    $display("FIGURE %s %0d", name, count * 1000 / (last - first + 1));
  endtask

  task automatic print_figures(string name);
    case (name)
      "shared": print_rate("shared_thread_beats_per_kcycle", beats_to_last_segment - beats_before_steady,
        steady_first_cycle, last_segment_cycle);
      "headers": print_rate("header_pdus_per_kcycle", header_count, first_accept_cycle, last_header_cycle);
      "short_placed": begin
        print_rate("short_placed_pdus_per_kcycle", data_in_count, first_accept_cycle, last_data_in_cycle);
        if (data_in_count * 1000 < longint'(SHORT_PLACED_PDUS_MIN) * (last_data_in_cycle - first_accept_cycle + 1)) begin
          fail($sformatf("short_placed: %0d placed Data-In in %0d cycles, below %0d per 1000", data_in_count,
            last_data_in_cycle - first_accept_cycle + 1, SHORT_PLACED_PDUS_MIN));
        end
      end
      "turnaround": begin
        if (turnaround_pairs == 0) begin
          fail("figure context_turnaround_cycles could not be measured: no back-to-back segment pair");
        end else begin
          $display("turnaround measured over %0d segment pairs", turnaround_pairs);
          $display("FIGURE context_turnaround_cycles %0d", turnaround_max);
        end
      end
      default: ;
    endcase
  endtask

  // case-driven runs
  task automatic load_case(string name);
    current_case = name;
    load_ingress($sformatf("%s/%s/ingress.memh", case_root, name));
    load_expect($sformatf("%s/%s/expect.memh", case_root, name));
    case_epoch = 0;
    load_epoch(0);
    watchdog_cycles = cycle + 300000 + 40 * (ingress_words.size() + expect_beats.size() + case_items.size());
  endtask

  // a case that a run reads after its own, behind a reset
  function automatic string later_case(string name);
    case (name)
      "headers": return "short_placed";
      "split": return "split_resume";
      "split_resume": return "split_continue";
      "split_continue": return "digest_edges";
      "digest_edges": return "shared_mixed";
      "order": return "order_unframed";
      "order_unframed": return "order_parked";
      "order_parked": return "order_skip";
      "order_skip": return "order_extend";
      "order_extend": return "order_pages";
      "order_pages": return "window_edge";
      "errors": return "skip_release";
      "skip_release": return "framing_edges";
      default: return "";
    endcase
  endfunction

  task automatic run_case(string name);
    string phase;

    phase = name;
    while (phase != "") begin
      if (phase != name) begin
        reset_for_case();
        $display("case %s", phase);
      end
      load_case(phase);
      drive_all();
      drain();
      if (outcomes_seen != 0) begin
        $display("race outcomes kept: %0b of %0b", outcomes_seen & ~outcomes_dead, outcomes_seen);
      end
      print_figures(phase);
      phase = later_case(phase);
    end
  endtask

  // A later case of the same run starts after a reset, with the figures counted afresh. The buffer is
  // filled for the page audit first, so that pages lost before the reset are seen too.
  task automatic reset_for_case();
    longint taken;

    if (errors == 0) begin
      page_fill(taken);
      fill_counts.push_back(taken);
      fill_cases.push_back(current_case);
      rst_n = 1'b0;
      drop_fill();
    end
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    case_items.delete();
    expect_beats.delete();
    host_beats.delete();
    first_segment_cycle = -1;
    last_segment_cycle = -1;
    beats_before_segments = 0;
    beats_to_last_segment = 0;
    segment_starts = 0;
    first_accept_cycle = -1;
    data_in_count = 0;
    last_data_in_cycle = -1;
  endtask

  // single run
  // Connections 0 and 6 share thread 0 and alternate segments. A buffer that is not full takes segments at
  // the ingress rate whatever the thread does, so the host is held off until the buffer has filled, and the
  // rate is counted from the second segment that starts after the release.
  task automatic fill_buffer();
    int blocked;

    host_ready_set = 1'b0;
    blocked = 0;
    while (blocked < FULL_BUFFER_CYCLES) begin
      @(negedge clk);
      blocked = ing_tvalid === 1'b1 && ing_tready === 1'b0 && since_release > READY_LIMIT ? blocked + 1 : 0;
      if (!driving && ingress_words.size() == 0) begin
        fatal("the shared thread case ended before the segment buffer filled");
        return;
      end
    end
    host_ready_set = 1'b1;
    steady_from_segment = segment_starts + 2;
    $display("segment buffer full after %0d segments", segment_starts);
  endtask

  task automatic run_single();
    run_full_rate("single", "single_connection_beats_per_kcycle", SINGLE_WINDOW_CYCLES);
    reset_for_case();
    load_case("shared");
    fill_buffer();
    drive_all();
    drain();
    print_figures("shared");
  endtask

  // random host stalls
  // One stall in long_stall_odds lasts 250 to 400 cycles and the others 1 to 31. Each channel has a process
  // of its own, so that the two stall independently.
  task automatic stall_channel(int channel);
    int length;

    forever begin
      length = 1 + $urandom_range(120);
      if (channel == 0) begin
        host_ready_random = 1'b1;
      end else begin
        desc_ready_random = 1'b1;
      end
      repeat (length) @(negedge clk);
      while (!random_stalls) begin
        @(negedge clk);
      end
      if ($urandom_range(long_stall_odds - 1) == 0) begin
        length = 250 + $urandom_range(150);
      end else begin
        length = 1 + $urandom_range(30);
      end
      if (channel == 0) begin
        host_ready_random = 1'b0;
      end else begin
        desc_ready_random = 1'b0;
      end
      repeat (length) @(negedge clk);
    end
  endtask

  task automatic start_stalls(int odds);
    long_stall_odds = odds;
    random_stalls = 1'b1;
  endtask

  // a stall that has begun runs to its end
  task automatic stop_stalls();
    random_stalls = 1'b0;
    while (host_ready_random !== 1'b1 || desc_ready_random !== 1'b1) begin
      @(negedge clk);
    end
  endtask

  // backpressure run

  // a segment moved behind its successor arrives ahead of the gap and is parked until the gap fills
  task automatic park_segments(int wanted);
    span_t spans[$];
    span_t span;
    span_t moved;
    int order[$];
    bit used[$];
    logic [199:0] words[$];
    int index;
    int found;
    int parked;

    index = 0;
    while (index < ingress_words.size()) begin
      span.first = index;
      span.movable = 1'b0;
      if (ingress_words[index][185]) begin
        span.movable = !ingress_words[index][184];
        span.conn = int'(ingress_words[index][151:144]);
        span.seq = ingress_words[index][183:152];
        span.bytes = 0;
        while (1) begin
          span.bytes += $countones(ingress_words[index][143:128]);
          if (ingress_words[index][186] || index + 1 >= ingress_words.size() || ingress_words[index + 1][185]) begin
            break;
          end
          index++;
        end
      end
      span.last = index;
      spans.push_back(span);
      used.push_back(1'b0);
      index++;
    end
    foreach (spans[position]) begin
      order.push_back(position);
    end

    parked = 0;
    for (int pick = 1; pick <= wanted; pick++) begin
      for (int candidate = spans.size() * pick / (wanted + 1); candidate < spans.size(); candidate++) begin
        found = -1;
        if (used[candidate] || !spans[candidate].movable) begin
          continue;
        end
        for (int later = candidate + 1; later < spans.size() && later < candidate + 64; later++) begin
          if (!spans[later].movable && ingress_words[spans[later].first][185]) begin
            break;
          end
          if (spans[later].movable && spans[later].conn == spans[candidate].conn) begin
            if (!used[later] && spans[later].seq == spans[candidate].seq + 32'(spans[candidate].bytes)) begin
              found = later;
            end
            break;
          end
        end
        if (found < 0) begin
          continue;
        end
        used[candidate] = 1'b1;
        used[found] = 1'b1;
        foreach (order[position]) begin
          if (order[position] == candidate) begin
            order.delete(position);
            break;
          end
        end
        foreach (order[position]) begin
          if (order[position] == found) begin
            order.insert(position + 1, candidate);
            break;
          end
        end
        moved = spans[candidate];
        $display("connection %0d: segment at seq %08h sent after seq %08h", moved.conn, moved.seq,
          spans[found].seq);
        parked++;
        break;
      end
    end
    if (parked == 0) begin
      fatal("the case has no segment pair that can be reordered to park a segment");
      return;
    end

    foreach (order[position]) begin
      for (int word = spans[order[position]].first; word <= spans[order[position]].last; word++) begin
        words.push_back(ingress_words[word]);
      end
    end
    ingress_words = words;
  endtask

  task automatic run_backpressure();
    load_case("backpressure");
    park_segments(3);
    start_stalls(3);
    drive_all();
    drain();
    stop_stalls();

    // no connection fell back to raw delivery
    queue_command(reg_read(REG_UNFRAMED_COUNT, 8'hEE));
    expect_register(8'hEE, 32'd0);
    drive_all();
    drain();
  endtask

  // directed traffic
  function automatic logic [127:0] reg_write(logic [7:0] register, logic [31:0] value, logic [7:0] tag);
    return {64'd0, value, register, 8'd0, tag, OP_REG_WRITE};
  endfunction

  function automatic logic [127:0] reg_read(logic [7:0] register, logic [7:0] tag);
    return {96'd0, register, 8'd0, tag, OP_REG_READ};
  endfunction

  function automatic logic [127:0] conn_init(int conn, logic [31:0] next_seq, logic [7:0] tag);
    return {62'd0, 1'b0, 1'b0, next_seq, 8'd0, 8'(conn), tag, OP_CONN_INIT};
  endfunction

  function automatic logic [127:0] conn_read(int conn, logic [7:0] tag);
    return {104'd0, 8'(conn), tag, OP_CONN_READ};
  endfunction

  function automatic logic [127:0] task_read(int conn, int task_index, logic [7:0] tag);
    return {95'd0, 9'(task_index), 8'(conn), tag, OP_TASK_READ};
  endfunction

  function automatic logic [127:0] conn_rebind(int conn, int thread, logic [7:0] tag);
    return {100'd0, 4'(thread), 8'(conn), tag, OP_CONN_REBIND};
  endfunction

  task automatic queue_command(logic [127:0] command);
    ingress_words.push_back(make_word(command, 16'hFFFF, {1'b1, 1'b1, 32'd0, 8'd0}, 1'b1, 0));
  endtask

  // beats after the first carry later_user, which the block must ignore
  task automatic queue_segment(int conn, logic [31:0] seq, int first, int count, logic [41:0] later_user, int idle);
    logic [127:0] data;
    logic [15:0] keep;

    for (int offset = 0; offset < count; offset += 16) begin
      data = '0;
      keep = '0;
      for (int lane = 0; lane < 16 && offset + lane < count; lane++) begin
        data[8 * lane +: 8] = build_bytes[first + offset + lane];
        keep[lane] = 1'b1;
      end
      ingress_words.push_back(make_word(data, keep, offset == 0 ? {1'b1, 1'b0, seq, 8'(conn)} : later_user,
        offset + 16 >= count, offset == 0 ? idle : 0));
    end
  endtask

  function automatic int add_filler(int count, int salt);
    int first;

    first = build_bytes.size();
    for (int index = 0; index < count; index++) begin
      build_bytes.push_back(8'(salt * 31 + index * 7 + (index >> 8)));
    end
    return first;
  endfunction

  // bhs with no ahs, F bit set, data and pad appended
  function automatic int add_pdu(logic [7:0] opcode, logic [31:0] itt, int data_length, int salt);
    int first;

    first = build_bytes.size();
    for (int index = 0; index < BHS_BYTES; index++) begin
      build_bytes.push_back(8'(salt + index * 13));
    end
    build_bytes[first] = opcode;
    build_bytes[first + 1] = 8'h80;
    build_bytes[first + 4] = 8'd0;
    build_bytes[first + 5] = 8'(data_length >> 16);
    build_bytes[first + 6] = 8'(data_length >> 8);
    build_bytes[first + 7] = 8'(data_length);
    build_bytes[first + 16] = itt[31:24];
    build_bytes[first + 17] = itt[23:16];
    build_bytes[first + 18] = itt[15:8];
    build_bytes[first + 19] = itt[7:0];
    if (opcode[5:0] == OPCODE_DATA_IN) begin
      for (int index = 40; index < 44; index++) begin
        build_bytes[first + index] = 8'd0;
      end
    end
    void'(add_filler(data_length, salt));
    for (int index = 0; index < (4 - data_length % 4) % 4; index++) begin
      build_bytes.push_back(8'd0);
    end
    return first;
  endfunction

  // framed connection without digests, every pdu whole inside the segment
  task automatic expect_pdu(int conn, logic [31:0] segment_seq, int segment_first, int pdu_first, bit task_error);
    logic [31:0] header_seq;
    logic [31:0] itt;
    int data_length;
    logic [7:0] flags;

    header_seq = segment_seq + 32'(pdu_first - segment_first);
    itt = {build_bytes[pdu_first + 16], build_bytes[pdu_first + 17], build_bytes[pdu_first + 18],
      build_bytes[pdu_first + 19]};
    data_length = {build_bytes[pdu_first + 5], build_bytes[pdu_first + 6], build_bytes[pdu_first + 7]};
    flags = 8'b0001_0000;
    flags[FLAG_PDU_END] = data_length == 0;
    flags[FLAG_TASK_ERROR] = task_error;
    expect_packet(KIND_HEADER, conn, flags, {itt, header_seq}, pdu_first, BHS_BYTES);
    if (data_length > 0) begin
      expect_packet(KIND_DATA, conn, 8'b0000_1000, {header_seq + 32'(BHS_BYTES), 32'd0}, pdu_first + BHS_BYTES,
        data_length);
    end
  endtask

  // one segment of whole pdus; returns the next sequence number
  task automatic send_pdus(int conn, logic [31:0] seq, int lengths[$], int salt, output logic [31:0] next_seq);
    int segment_first;
    int starts[$];

    segment_first = build_bytes.size();
    foreach (lengths[index]) begin
      starts.push_back(add_pdu(8'h21, 32'(salt * 256 + index), lengths[index], salt + index));
    end
    foreach (starts[index]) begin
      expect_pdu(conn, seq, segment_first, starts[index], 1'b0);
    end
    queue_segment(conn, seq, segment_first, build_bytes.size() - segment_first, '0, 2);
    next_seq = seq + 32'(build_bytes.size() - segment_first);
  endtask

  task automatic send_raw(int conn, logic [31:0] seq, int count, int salt);
    int first;

    first = add_filler(count, salt);
    expect_packet(KIND_RAW, conn, 8'd0, {32'd0, seq}, first, count);
    queue_segment(conn, seq, first, count, '0, 1);
  endtask

  task automatic expect_register(logic [7:0] tag, logic [31:0] value);
    expect_completion_of(0, tag, CPL_OK, {32'd0, value}, {32'd0, 32'hFFFF_FFFF}, 1'b1);
  endtask

  task automatic expect_unframed(int conn, logic [7:0] tag);
    queue_command(conn_read(conn, tag));
    expect_completion_of(conn, tag, CPL_OK, {25'd0, 7'b000_0001, 32'd0}, {25'd0, 7'h7F, 32'd0});
  endtask

  task automatic wait_for_mid_packet(int beats);
    int waited;

    waited = 0;
    while (!(open_packet && open.beats >= beats)) begin
      @(negedge clk);
      waited++;
      if (waited > DRAIN_IDLE_CYCLES) begin
        fatal($sformatf("no host packet of more than %0d beats started", beats));
      end
    end
  endtask

  // overflow run
  // Engine 2 leaves one page under the cap, and connections 0 (engine 0) and 2 (engine 1) each park one
  // page, so one park is refused and goes out raw. Thread 0 holds connections 6 and 12 in its two context
  // slots and must first write one of them back, so engine 0 asks several cycles after its segment arrives, and at one gap the two reservations meet. The refused
  // engine is answered last, so round robin then favours the other one, and engine 0 starts to win one gap
  // later when the gaps rise than when they fall.
  task automatic reservation_round(int gap, ref logic [31:0] seq[2], output bit engine_zero_won);
    int conns[2];
    int first;
    int winner;
    int waited;

    conns = '{0, 2};
    queue_command(conn_init(conns[0], seq[0], 8'h40));
    expect_completion_of(conns[0], 8'h40, CPL_OK, 64'd0, {64{1'b1}});
    queue_command(conn_init(conns[1], seq[1], 8'h41));
    expect_completion_of(conns[1], 8'h41, CPL_OK, 64'd0, {64{1'b1}});
    queue_command(conn_init(6, 32'h0, 8'h42));
    expect_completion_of(6, 8'h42, CPL_OK, 64'd0, {64{1'b1}});
    queue_command(conn_init(12, 32'h0, 8'h43));
    expect_completion_of(12, 8'h43, CPL_OK, 64'd0, {64{1'b1}});
    drive_all();
    drain();

    for (int side = 0; side < 2; side++) begin
      round_conn[side] = conns[side];
      round_seq[side] = seq[side] + 32'(BHS_BYTES);
      round_first[side] = add_pdu(8'h21, 32'(16 * gap + side), 0, 7 * gap + side);
    end
    queue_segment(conns[0], round_seq[0], round_first[0], BHS_BYTES, '0, 0);
    queue_segment(conns[1], round_seq[1], round_first[1], BHS_BYTES, '0, gap);
    round_armed = 1'b1;
    drive_all();
    waited = 0;
    while (round_armed) begin
      @(negedge clk);
      waited++;
      if (waited > DRAIN_IDLE_CYCLES) begin
        fatal($sformatf("gap %0d: neither park was refused at the cap", gap));
        return;
      end
    end
    winner = round_refused == conns[0] ? 1 : 0;
    engine_zero_won = winner == 0;

    // the gap fill walks the winner's parked segment behind it
    first = add_pdu(8'h21, 32'(16 * gap + 2), 0, 7 * gap + 2);
    expect_pdu(conns[winner], seq[winner], first, first, 1'b0);
    expect_pdu(conns[winner], round_seq[winner], round_first[winner], round_first[winner], 1'b0);
    queue_segment(conns[winner], seq[winner], first, BHS_BYTES, '0, 0);
    drive_all();
    drain();
    seq[0] += 32'(2 * BHS_BYTES);
    seq[1] += 32'(2 * BHS_BYTES);
  endtask

  task automatic run_overflow();
    logic [31:0] seq[2];
    int first;
    bit falling[RESERVE_GAPS];
    bit rising[RESERVE_GAPS];
    int turn_falling;
    int turn_rising;
    string trace;

    start_stalls(8);
    run_case("overflow");
    stop_stalls();

    // a reset clears what the case left parked
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    watchdog_cycles = cycle + 200000;

    // engine 2 parks 95 pages
    queue_command(conn_init(4, 32'h6000_0000, 8'h30));
    expect_completion_of(4, 8'h30, CPL_OK, 64'd0, {64{1'b1}});
    queue_command(conn_init(5, 32'h7000_0000, 8'h31));
    expect_completion_of(5, 8'h31, CPL_OK, 64'd0, {64{1'b1}});
    for (int entry = 0; entry < PARK_ENTRIES; entry++) begin
      first = add_filler(1460, 120 + entry);
      queue_segment(4, 32'h6000_1000 + 32'(1460 * entry), first, 1460, '0, 0);
    end
    first = add_filler(150, 125);
    queue_segment(5, 32'h7000_1000, first, 150, '0, 0);
    drive_all();
    drain();

    seq = '{32'h1000_0000, 32'h2000_0000};
    for (int gap = RESERVE_GAPS - 1; gap >= 0; gap--) begin
      reservation_round(gap, seq, falling[gap]);
    end
    for (int gap = 0; gap < RESERVE_GAPS; gap++) begin
      reservation_round(gap, seq, rising[gap]);
    end

    // engine 0 must win from one gap upwards in each sweep
    turn_falling = RESERVE_GAPS;
    turn_rising = RESERVE_GAPS;
    for (int gap = RESERVE_GAPS - 1; gap >= 0 && falling[gap]; gap--) begin
      turn_falling = gap;
    end
    for (int gap = RESERVE_GAPS - 1; gap >= 0 && rising[gap]; gap--) begin
      turn_rising = gap;
    end
    trace = "";
    for (int gap = 0; gap < RESERVE_GAPS; gap++) begin
      trace = {trace, $sformatf(" %0d%0d", falling[gap], rising[gap])};
    end
    $display("parks at the cap, engine 0 kept its park (falling, rising) for gaps 0 to %0d:%s", RESERVE_GAPS - 1, trace);
    for (int gap = 0; gap < RESERVE_GAPS; gap++) begin
      if (falling[gap] != (gap >= turn_falling) || rising[gap] != (gap >= turn_rising)) begin
        fail($sformatf("parks at the cap: the winner changes more than once over the gaps:%s", trace));
        break;
      end
    end
    if (turn_falling == 0 || turn_rising >= RESERVE_GAPS) begin
      fail($sformatf("parks at the cap: no gap at which engine 1 asks first and one at which engine 0 does:%s", trace));
    end else if (turn_rising != turn_falling + 1) begin
      fail($sformatf("parks at the cap: engine 0 wins from gap %0d falling and %0d rising, expected one more rising (round robin)",
        turn_falling, turn_rising));
    end

    // the parks of engine 2 are discarded
    queue_command(conn_init(4, 32'h6000_0000, 8'h32));
    expect_completion_of(4, 8'h32, CPL_OK, 64'd0, {64{1'b1}});
    queue_command(conn_init(5, 32'h7000_0000, 8'h33));
    expect_completion_of(5, 8'h33, CPL_OK, 64'd0, {64{1'b1}});
    drive_all();
    drain();

    // two holds of one thread settled at the cap, without random stalls
    reset_for_case();
    $display("case overflow_hold");
    run_case("overflow_hold");
  endtask

  // reset run
  task automatic run_reset();
    logic [31:0] seq;
    int first;
    int lengths[$];
    logic [199:0] cut[$];
    logic [199:0] first_access;

    // stale contexts after a reset, from the case files
    run_case("reset");
    watchdog_cycles = cycle + 200000;

    queue_command(reg_write(REG_SCRATCH, 32'h5A5A_0001, 8'h01));
    expect_completion_of(0, 8'h01, CPL_OK, 64'd0, {64{1'b1}}, 1'b1);
    queue_command(conn_init(3, 32'h1000_0000, 8'h02));
    expect_completion_of(3, 8'h02, CPL_OK, 64'd0, {64{1'b1}});
    drive_all();
    drain();

    // cut a segment at beat 40; its later beats look like configuration commands
    first = add_pdu(8'h21, 32'h0000_0300, 1412, 9);
    for (int beat = 40; beat < 91; beat++) begin
      for (int lane = 0; lane < 16; lane++) begin
        build_bytes[first + 16 * beat + lane] = 8'd0;
      end
      build_bytes[first + 16 * beat] = beat % 3 == 0 ? OP_CONN_INIT : OP_REG_WRITE;
      build_bytes[first + 16 * beat + 1] = 8'(8'hA0 + beat);
      build_bytes[first + 16 * beat + 2] = 8'd7;
      build_bytes[first + 16 * beat + 3] = REG_SCRATCH;
      build_bytes[first + 16 * beat + 4] = 8'hEF;
      build_bytes[first + 16 * beat + 5] = 8'hBE;
    end
    queue_segment(3, 32'h1000_0000, first, 1460, {1'b0, 1'b1, 32'h1000_0000, 8'd7}, 0);
    cut = ingress_words;
    ingress_words = cut[0:39];
    drive_all();
    rst_n = 1'b0;
    ingress_words = cut[40:$];
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    drive_all();
    drain();

    // nothing of the cut packet was taken as configuration or data
    queue_command(reg_read(REG_SCRATCH, 8'h03));
    expect_register(8'h03, 32'd0);
    expect_unframed(3, 8'h04);
    expect_unframed(7, 8'h05);
    send_raw(3, 32'h1000_0000, 100, 4);
    drive_all();
    drain();

    // configure again and frame
    queue_command(conn_init(3, 32'h2000_0000, 8'h06));
    expect_completion_of(3, 8'h06, CPL_OK, 64'd0, {64{1'b1}});
    seq = 32'h2000_0000;
    lengths = '{0, 100};
    send_pdus(3, seq, lengths, 20, seq);
    lengths = '{256};
    send_pdus(3, seq, lengths, 30, seq);
    lengths = '{12, 0, 36};
    send_pdus(3, seq, lengths, 40, seq);
    drive_all();
    drain();

    // reset in the middle of a host packet
    queue_command(conn_init(9, 32'h3000_0000, 8'h07));
    expect_completion_of(9, 8'h07, CPL_OK, 64'd0, {64{1'b1}});
    lengths = '{1000};
    send_pdus(9, 32'h3000_0000, lengths, 50, seq);
    drive_all();
    wait_for_mid_packet(5);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);

    // the command is offered in the first cycle after release and waits for the sweep
    first_access = make_word(reg_read(REG_ID, 8'h08), 16'hFFFF, {1'b1, 1'b1, 32'd0, 8'd0}, 1'b1, 0);
    rst_n = 1'b1;
    ingress_words.push_back(first_access);
    drive_all();
    expect_register(8'h08, ID_VALUE);
    queue_command(reg_read(REG_ENGINES, 8'h09));
    expect_register(8'h09, 32'(ENGINES));
    queue_command(conn_init(9, 32'h3000_0000, 8'h0A));
    expect_completion_of(9, 8'h0A, CPL_OK, 64'd0, {64{1'b1}});
    seq = 32'h3000_0000;
    lengths = '{1000};
    send_pdus(9, seq, lengths, 60, seq);
    lengths = '{4, 0, 64};
    send_pdus(9, seq, lengths, 70, seq);
    queue_command(reg_read(REG_SCRATCH, 8'h0B));
    expect_register(8'h0B, 32'd0);
    drive_all();
    drain();

    // two connections leave the reset map, one at a time
    queue_command(conn_rebind(10, 2, 8'h0C));
    expect_completion_of(10, 8'h0C, CPL_OK, 64'd0, {64{1'b1}}, 1'b1);
    drive_all();
    drain();
    queue_command(conn_rebind(233, 0, 8'h0D));
    expect_completion_of(233, 8'h0D, CPL_OK, 64'd0, {64{1'b1}}, 1'b1);
    drive_all();
    drain();

    // reset with test_mode high while every engine waits on the stalled host with lines in hand
    for (int conn = 0; conn < THREADS; conn++) begin
      queue_command(conn_init(conn, 32'h4000_0000 * conn, 8'(8'h10 + conn)));
      expect_completion_of(conn, 8'(8'h10 + conn), CPL_OK, 64'd0, {64{1'b1}});
    end
    drive_all();
    drain();
    host_ready_set = 1'b0;
    desc_ready_set = 1'b0;
    for (int conn = 0; conn < THREADS; conn++) begin
      lengths = '{700};
      send_pdus(conn, 32'h4000_0000 * conn, lengths, 100 + conn, seq);
    end
    drive_all();
    repeat (200) @(negedge clk);
    test_mode = 1'b1;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    test_mode = 1'b0;
    host_ready_set = 1'b1;
    desc_ready_set = 1'b1;
    for (int conn = 0; conn < THREADS; conn++) begin
      queue_command(conn_init(conn, 32'h5000_0000 * conn, 8'(8'h20 + conn)));
      expect_completion_of(conn, 8'(8'h20 + conn), CPL_OK, 64'd0, {64{1'b1}});
      lengths = '{300, 0};
      send_pdus(conn, 32'h5000_0000 * conn, lengths, 110 + conn, seq);
    end
    drive_all();
    drain();

    // every connection is back on its reset thread, so a rebind to it completes at once and leaves no
    // marker that would make the next rebind busy
    for (int conn = 0; conn < 256; conn++) begin
      queue_command(conn_rebind(conn, conn % THREADS, 8'(conn)));
      expect_completion_of(conn, 8'(conn), CPL_OK, 64'd0, {64{1'b1}}, 1'b1);
    end
    drive_all();
    drain();
    queue_command(conn_rebind(0, 0, 8'h00));
    expect_completion_of(0, 8'h00, CPL_OK, 64'd0, {64{1'b1}}, 1'b1);
    drive_all();
    drain();
  endtask

  // power-up run
  // The run starts from whatever the registers hold at time zero, which the context spacing build can
  // randomize, and the first reset is held for four cycles only. The block then idles.
  localparam int POWER_UP_RESET_CYCLES = 4;
  localparam int POWER_UP_IDLE_CYCLES = 2000;

  task automatic run_power_up();
    repeat (POWER_UP_IDLE_CYCLES) @(negedge clk);
    drain();
  endtask

  // page audit
  // With both host channels stalled, raw segments of one connection fill the buffer until the ingress stops.
  // The count of beats taken depends only on the pages that are free, so a page that a run failed to give back
  // shows as fewer beats than the same fill takes after a reset. No run frames connection 240, so the sweep
  // leaves it unframed.
  task automatic page_fill(output longint taken);
    int blocked;

    while (ing_tready !== 1'b1) begin
      @(negedge clk);
    end
    host_ready_set = 1'b0;
    desc_ready_set = 1'b0;
    taken = -accepted_beats;
    for (int segment = 0; segment < AUDIT_SEGMENTS; segment++) begin
      send_raw(AUDIT_CONN, 32'h7000_0000 + 32'(segment * MAX_SEGMENT_BYTES), MAX_SEGMENT_BYTES, 200 + segment);
    end
    blocked = 0;
    while (blocked < AUDIT_STALL_CYCLES) begin
      @(negedge clk);
      blocked = ing_tvalid === 1'b1 && ing_tready === 1'b0 ? blocked + 1 : 0;
      if (!driving && ingress_words.size() == 0) begin
        fatal("page audit: the segment buffer took every segment with the host stalled");
        return;
      end
    end
    taken += accepted_beats;
  endtask

  // the beat that waits is withdrawn in reset, so no start beat of the fill reaches the block after it
  task automatic drop_fill();
    ingress_words.delete();
    abandon_beat = 1'b1;
    while (driving) begin
      @(negedge clk);
    end
    abandon_beat = 1'b0;
    host_ready_set = 1'b1;
    desc_ready_set = 1'b1;
  endtask

  // The fills are counted, not delivered. Each reset drops the fill ahead of it, and the run ends with the
  // last fill still stalled.
  task automatic page_audit();
    longint after_reset;

    watchdog_cycles = cycle + 100000;
    host_ready_set = 1'b1;
    desc_ready_set = 1'b1;
    reset_for_case();
    page_fill(after_reset);
    foreach (fill_counts[index]) begin
      $display("page audit: %0d beats taken with the host stalled after case %s, %0d after a reset", fill_counts[index],
        fill_cases[index], after_reset);
      if (fill_counts[index] < after_reset) begin
        fail($sformatf("page audit: the buffer took %0d beats after case %s and %0d after a reset, so pages were left in use",
          fill_counts[index], fill_cases[index], after_reset));
      end else if (fill_counts[index] > after_reset) begin
        fail($sformatf("page audit: the buffer took %0d beats after case %s and %0d after a reset, so the fill is not repeatable",
          fill_counts[index], fill_cases[index], after_reset));
      end
    end
  endtask

  // bist run
  function automatic int bist_depth(int sel);
    return sel >= 4 && sel <= 5 ? 256 : 512;
  endfunction

  // the second pass leaves contexts that would read as framed connections and valid tasks
  function automatic logic [63:0] bist_pattern(int sel, int addr, bit trap);
    logic [63:0] value;

    value = 64'h9E37_79B9_7F4A_7C15 * 64'(sel * 4096 + addr + 1);
    value = value ^ (value >> 29);
    if (sel == 4) begin
      value[61:32] = '0;
    end else if (sel == 6) begin
      value[63:48] = 16'hFFFF;
    end else if (sel == 7) begin
      value[12:0] = {1'b1, TRAP_TAG_CHECK, 4'hF};
    end
    return trap ? value : ~value;
  endfunction

  function automatic logic [63:0] bist_visible(int sel, logic [63:0] value);
    return sel < 4 ? {32'd0, value[31:0]} : value;
  endfunction

  // one bist cycle; the read issued four steps back is visible after this edge
  task automatic bist_cycle(bit write, bit read, int sel, int addr, logic [63:0] data, logic [63:0] expected);
    bist_we = write;
    bist_re = read;
    bist_sel = 4'(sel);
    bist_addr = 9'(addr);
    bist_wdata = data;
    if (read) begin
      bist_read_value.push_back(expected);
      bist_read_step.push_back(bist_step);
      bist_read_sel.push_back(sel);
      bist_read_addr.push_back(addr);
    end
    @(negedge clk);
    while (bist_read_step.size() > 0 && bist_read_step[0] <= bist_step - 4) begin
      bist_expected = bist_read_value.pop_front();
      bist_expected_sel = bist_read_sel.pop_front();
      bist_expected_addr = bist_read_addr.pop_front();
      void'(bist_read_step.pop_front());
      bist_expected_valid = 1'b1;
    end
    if (bist_expected_valid && bist_rdata !== bist_expected) begin
      fail($sformatf("bist_sel %0d address %0d: bist_rdata %016h, expected %016h four cycles after the read",
        bist_expected_sel, bist_expected_addr, bist_rdata, bist_expected));
    end
    bist_step++;
  endtask

  task automatic bist_pass(bit trap);
    logic [63:0] value;

    for (int sel = 0; sel < 8; sel++) begin
      for (int addr = 0; addr < bist_depth(sel); addr++) begin
        bist_cycle(1'b1, 1'b0, sel, addr, bist_pattern(sel, addr, trap), '0);
      end
      for (int addr = 0; addr < bist_depth(sel); addr++) begin
        value = bist_visible(sel, bist_pattern(sel, addr, trap));
        bist_cycle(1'b0, 1'b1, sel, addr, '0, value);
      end
    end
  endtask

  task automatic run_bist();
    logic [199:0] offered;
    logic [31:0] seq;
    int first;
    int lengths[$];
    int segment_first;

    watchdog_cycles = 200000;
    stall_limit = 100000;
    bist_step = 0;
    bist_expected_valid = 1'b0;

    @(negedge clk);
    bist_en = 1'b1;
    repeat (BIST_READY_DELAY + 2) @(negedge clk);

    // traffic is offered during bist and held through the reset
    first = add_filler(16, 80);
    offered = make_word('0, 16'hFFFF, {1'b1, 1'b0, 32'h4000_0000, 8'd20}, 1'b1, 0);
    for (int lane = 0; lane < 16; lane++) begin
      offered[8 * lane +: 8] = build_bytes[first + lane];
    end
    ingress_words.push_back(offered);
    bist_pass(1'b0);
    bist_pass(1'b1);

    // selects 8 to 15 reach no macro
    bist_cycle(1'b1, 1'b0, 8, TRAP_TASK, 64'h0123_4567_89AB_CDEF, '0);
    bist_cycle(1'b1, 1'b0, 15, TRAP_TASK, 64'h0123_4567_89AB_CDEF, '0);
    for (int sel = 0; sel < 8; sel++) begin
      bist_cycle(1'b0, 1'b1, sel, TRAP_TASK, '0, bist_visible(sel, bist_pattern(sel, TRAP_TASK, 1'b1)));
    end
    repeat (8) begin
      bist_cycle(1'b0, 1'b0, 0, 0, '0, '0);
    end
    bist_we = 1'b0;
    bist_re = 1'b0;

    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    bist_en = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    expect_packet(KIND_RAW, 20, 8'd0, {32'd0, 32'h4000_0000}, first, 16);
    drive_all();
    stall_limit = 20000;

    // every connection is unframed and every task invalid after the sweep
    send_raw(4, 32'h0000_0100, 50, 81);
    send_raw(5, 32'h0000_0007, 200, 82);
    queue_command(task_read(4, TRAP_TASK, 8'h21));
    expect_completion_of(4, 8'h21, CPL_OK, 64'd0, {8'hFF, 56'd0});
    queue_command(task_read(4, 0, 8'h22));
    expect_completion_of(4, 8'h22, CPL_OK, 64'd0, {8'hFF, 56'd0});
    queue_command(task_read(4, 511, 8'h23));
    expect_completion_of(4, 8'h23, CPL_OK, 64'd0, {8'hFF, 56'd0});
    expect_unframed(5, 8'h24);
    expect_unframed(200, 8'h25);
    queue_command(reg_read(REG_ID, 8'h26));
    expect_register(8'h26, ID_VALUE);
    drive_all();
    drain();

    // a data-in pdu for the trapped task is not placed
    queue_command(conn_init(4, 32'h5000_0000, 8'h27));
    expect_completion_of(4, 8'h27, CPL_OK, 64'd0, {64{1'b1}});
    seq = 32'h5000_0000;
    segment_first = build_bytes.size();
    first = add_pdu({2'b00, OPCODE_DATA_IN}, {15'd0, TRAP_TAG_CHECK, 9'(TRAP_TASK)}, 64, 90);
    expect_pdu(4, seq, segment_first, first, 1'b1);
    queue_segment(4, seq, segment_first, build_bytes.size() - segment_first, '0, 0);
    seq = seq + 32'(build_bytes.size() - segment_first);
    lengths = '{32, 0};
    send_pdus(4, seq, lengths, 91, seq);
    drive_all();
    drain();
  endtask

  // rate with the segment buffer full
  // host_tready is held low from the start of the case until a segment beat has waited FULL_STALL_CYCLES at
  // the ingress. Both ready inputs are then held high, and after the settling time the accepted beats are
  // counted over a fixed window, in which a beat must be offered in every cycle.

  bit window_open;
  longint window_cycles;
  longint window_beats;
  longint window_idle;
  longint span_beats;
  longint span_worst;

  always @(posedge clk) begin
    if (window_open) begin
      window_cycles++;
      if (ing_tvalid !== 1'b1) begin
        window_idle++;
      end else if (ing_tready === 1'b1) begin
        window_beats++;
        span_beats++;
      end
      if (window_cycles % RATE_SPAN_CYCLES == 0) begin
        if (span_worst < 0 || span_beats < span_worst) begin
          span_worst = span_beats;
        end
        span_beats = 0;
      end
    end
  end

  task automatic measure_full_rate(int settle, int window, output longint beats);
    int blocked;

    beats = -1;
    host_ready_set = 1'b0;
    blocked = 0;
    while (blocked < FULL_STALL_CYCLES) begin
      @(negedge clk);
      blocked = first_segment_cycle >= 0 && ing_tvalid === 1'b1 && ing_tready === 1'b0 ? blocked + 1 : 0;
      if (!driving && ingress_words.size() == 0) begin
        fatal("the case ended before the segment buffer filled");
        return;
      end
    end
    $display("segment buffer full after %0d segments, %0d beats", segment_starts,
      accepted_beats - beats_before_segments);
    host_ready_set = 1'b1;
    desc_ready_set = 1'b1;
    repeat (settle) @(negedge clk);

    window_cycles = 0;
    window_beats = 0;
    window_idle = 0;
    span_beats = 0;
    span_worst = -1;
    window_open = 1'b1;
    do begin
      @(negedge clk);
    end while (window_cycles < window);
    window_open = 1'b0;
    if (window_idle > 0) begin
      fail($sformatf("rate window: no beat offered in %0d of %0d cycles, so the case is too short for the window",
        window_idle, window));
      return;
    end
    beats = window_beats;
    $display("rate with the segment buffer full: %0d beats in %0d cycles, %0d.%0d per 1000, worst %0d in %0d cycles",
      beats, window, beats * 1000 / window, beats * 10000 / window % 10, span_worst, RATE_SPAN_CYCLES);
  endtask

  task automatic run_full_rate(string name, string figure, int window);
    longint beats;

    current_case = name;
    load_case(name);
    measure_full_rate(RATE_SETTLE_CYCLES, window, beats);
    if (beats >= 0) begin
      $display("FIGURE %s %0d", figure, beats * 1000 / window);
    end
    drive_all();
    drain();
  endtask

  // sustained rate
  // Connections 0 to 15 with both digests and placed 8 KB Data-In must keep one beat per cycle with the
  // segment buffer full.
  task automatic run_sustained();
    longint beats;

    current_case = "sustained";
    load_case("sustained");
    measure_full_rate(SUSTAINED_SETTLE_CYCLES, SUSTAINED_WINDOW_CYCLES, beats);
    if (beats >= 0 && beats < SUSTAINED_WINDOW_CYCLES) begin
      fail($sformatf("sustained rate: %0d beats taken in %0d cycles with the segment buffer full, below one per cycle",
        beats, SUSTAINED_WINDOW_CYCLES));
    end
    drive_all();
    drain();
  endtask

  // rate cases
  // uneven binds connections 1 to 4 as one, two and one to engines 0 to 2, so the read bus often has work on
  // two engines only. shared_placed and shared_unplaced alternate connections 0 and 6 on thread 0.
  // eight_placed sends connections 0 to 7, four of them on engine 0, and sixteen_unplaced the connections
  // of sustained with no Data-In placed. The rates target runs each of its sets as the case rate from a
  // folder of its own, with the minimum in +rate_min.
  task automatic run_rate(string name, int minimum);
    longint beats;

    current_case = name;
    load_case(name);
    measure_full_rate(SUSTAINED_SETTLE_CYCLES, SUSTAINED_WINDOW_CYCLES, beats);
    if (beats >= 0) begin
      $display("FIGURE %s_beats_per_kcycle %0d", name, beats * 1000 / SUSTAINED_WINDOW_CYCLES);
      if (beats * 1000 < longint'(minimum) * SUSTAINED_WINDOW_CYCLES) begin
        fail($sformatf("%s rate: %0d beats taken in %0d cycles with the segment buffer full, below %0d per 1000",
          name, beats, SUSTAINED_WINDOW_CYCLES, minimum));
      end
    end
    drive_all();
    drain();
  endtask

  function automatic int rate_minimum(string name);
    int minimum;

    case (name)
      "shared_placed", "shared_unplaced": return SHARED_BEATS_MIN;
      "rate": return $value$plusargs("rate_min=%d", minimum) ? minimum : RATE_BEATS_MIN;
      default: return RATE_BEATS_MIN;
    endcase
  endfunction

  // The rate cases end the backpressure run, which prints no figure, so that a case below its minimum
  // does not take the figures of the single run out of the sign-off report. eight_placed and
  // sixteen_unplaced fail on the current RTL and run only alone (+test=NAME) until they pass, because a
  // failing run leaves coverage and mutants without a result.
  string backpressure_rate_cases[$] = '{"sustained", "uneven", "shared_placed", "shared_unplaced"};

  task automatic run_rate_cases();
    foreach (backpressure_rate_cases[index]) begin
      run_after(backpressure_rate_cases[index]);
    end
  endtask

  // holds at the cap
  // The holds wait with no later record of their engines, so a stalled ingress is the failure to look for,
  // and a short limit ends the run early.
  task automatic run_capacity();
    int limit;

    limit = stall_limit;
    stall_limit = CAPACITY_STALL_LIMIT;
    run_case("capacity");
    stall_limit = limit;
  endtask

  // reset under an offered descriptor
  // rst_n falls a quarter period after the falling edge, while a PLACED descriptor and a data beat are on
  // offer with both ready inputs high. A neighbour that samples between the clears of the payload and of
  // valid would take a mixed word, so valid must fall and the payload keep the offered word.
  task automatic run_reset_hold();
    logic [95:0] desc;
    beat_t beat;
    int waited;

    current_case = "reset_hold";
    load_case("reset_hold");
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      if (waited > RESET_HOLD_WAIT_CYCLES) begin
        fatal("reset_hold: no cycle with a PLACED descriptor and a data beat both on offer");
        return;
      end
    end while (!(host_desc_tvalid === 1'b1 && host_desc_tdata[3:0] == KIND_PLACED && host_tvalid === 1'b1));
    desc = host_desc_tdata;
    beat = {host_tlast, host_tkeep, host_tdata};
    #(period_ns / 4.0);
    rst_n = 1'b0;
    #(period_ns / 8.0);
    $display("reset with %s and a data beat (keep %04h last %0d) on offer", describe(desc), beat.keep, beat.last);
    if (host_desc_tvalid !== 1'b0 || host_tvalid !== 1'b0) begin
      fail("reset_hold: host_desc_tvalid or host_tvalid is not low at once when rst_n falls");
    end
    if (host_desc_tdata !== desc) begin
      fail($sformatf("reset_hold: host_desc_tdata changed when rst_n fell, from %024h to %024h (bits %024h)", desc,
        host_desc_tdata, desc ^ host_desc_tdata));
    end
    if ({host_tlast, host_tkeep, host_tdata} !== beat) begin
      fail($sformatf("reset_hold: the data beat changed when rst_n fell, keep %04h to %04h, last %0d to %0d, data %032h to %032h",
        beat.keep, host_tkeep, beat.last, host_tlast, beat.data, host_tdata));
    end
    drop_fill();
    @(negedge clk);
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    // traffic after the release
    queue_command(reg_read(REG_ID, 8'h01));
    expect_register(8'h01, ID_VALUE);
    send_raw(5, 32'h0000_1000, 300, 5);
    drive_all();
    drain();
  endtask

  // cases that follow a run's own, behind a reset
  task automatic run_after(string name);
    reset_for_case();
    $display("case %s", name);
    case (name)
      "sustained": run_sustained();
      "uneven", "shared_placed", "shared_unplaced", "eight_placed", "sixteen_unplaced": run_rate(name,
        rate_minimum(name));
      "capacity": run_capacity();
      "reset_hold": run_reset_hold();
      default: fatal($sformatf("unknown case %s", name));
    endcase
  endtask

  // run selection
  initial begin
    cycle = 0;
    errors = 0;
    finishing = 1'b0;
    watchdog_cycles = 100000;
    stall_limit = 20000;
    reset_seen = 1'b0;
    reset_edges = 0;
    since_release = 0;
    release_bypassed = 1'b0;
    round_armed = 1'b0;
    bist_high_edges = 0;
    bist_low_edges = 0;
    accepted_beats = 0;
    first_accept_cycle = -1;
    first_segment_cycle = -1;
    last_segment_cycle = -1;
    beats_before_segments = 0;
    beats_to_last_segment = 0;
    segment_starts = 0;
    steady_from_segment = -1;
    steady_first_cycle = -1;
    beats_before_steady = 0;
    header_count = 0;
    last_header_cycle = -1;
    data_in_count = 0;
    last_data_in_cycle = -1;
    turnaround_max = 0;
    turnaround_pairs = 0;
    driving = 1'b0;
    abandon_beat = 1'b0;
    drain_requests = 0;
    drains_done = 0;
    foreach (stream_broken[conn]) begin
      stream_broken[conn] = 1'b0;
      stream_cursor[conn] = 0;
      header_digest[conn] = 1'b0;
      placed_known[conn] = 1'b0;
    end
    foreach (read_register[tag]) begin
      read_register[tag] = -1;
    end
    clear_expectations();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    current_case = test_name;
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    random_stalls = 1'b0;
    long_stall_odds = 3;
    host_ready_random = 1'b1;
    desc_ready_random = 1'b1;
    fork
      stall_channel(0);
      stall_channel(1);
    join_none
    track_stream = test_name == "turnaround";

    rst_n = 1'b1;
    ing_tdata = '0;
    ing_tkeep = '0;
    ing_tuser = '0;
    ing_tlast = 1'b0;
    ing_tvalid = 1'b0;
    host_ready_set = 1'b1;
    desc_ready_set = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    bist_en = 1'b0;
    bist_sel = '0;
    bist_addr = '0;
    bist_wdata = '0;
    bist_we = 1'b0;
    bist_re = 1'b0;
    #1;
    rst_n = 1'b0;
    repeat (test_name == "power_up" ? POWER_UP_RESET_CYCLES : RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    case (test_name)
      "headers", "turnaround", "split", "order", "errors": run_case(test_name);
      "workload": run_full_rate("workload", "ingress_beats_per_kcycle", WORKLOAD_WINDOW_CYCLES);
      "config": begin
        start_stalls(8);
        run_case(test_name);
        stop_stalls();
      end
      "single": run_single();
      "uneven", "shared_placed", "shared_unplaced", "eight_placed", "sixteen_unplaced", "rate": run_rate(test_name,
        rate_minimum(test_name));
      "overflow": begin
        run_overflow();
        run_after("capacity");
      end
      "backpressure": begin
        run_backpressure();
        run_rate_cases();
      end
      "reset": begin
        run_reset();
        run_after("reset_hold");
      end
      "power_up": run_power_up();
      "bist": run_bist();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
    if (errors == 0) begin
      page_audit();
    end
    finish_run();
  end

endmodule
