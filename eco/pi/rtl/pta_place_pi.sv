module pta_place_pi (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic copy_load,
  input  logic [3:0] control_in,
  input  logic [15:0] app_tag_in,

  input  logic head,
  /* verilator lint_off UNUSEDSIGNAL */
  input  pta_pkg::out_beat_t beat,
  input  logic take,
  output logic record,
  output logic take_ready,
  output logic pass_ready,

  input  logic peek_valid,
  input  pta_pkg::desc_head_t peek_head,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic data_ready,
  output logic data_push,
  output logic [127:0] data_word,
  output logic [15:0] data_keep,
  output logic data_last,

  input  logic desc_ready,
  output logic desc_push,
  output pta_pkg::desc_t desc,

  output logic ctx_req,
  output logic ctx_we,
  output logic [8:0] ctx_addr,
  output logic [127:0] ctx_wdata,
  input  logic ctx_gnt,
  input  logic ctx_rvalid,
  input  logic [127:0] ctx_rdata,

  input  logic port_hold,
  input  logic drop,
  input  logic drop_take,
  output logic quiet,
  output logic clean,

  input  logic [127:0] task_fields_in,
  input  logic task_read,
  input  logic task_keep_seed,
  input  logic task_write,
  output logic [127:0] task_fields
);

  import pta_pkg::*;

  typedef enum logic {
    CTX_IDLE,
    CTX_WAIT
  } ctx_state_e;

  // how the partial CRC16 is brought up to date at the end of a record
  typedef enum logic [1:0] {
    END_PLAIN,
    END_UNSHIFT,
    END_STEP,
    END_CLEAR
  } end_mode_e;

  // guard comparisons
  typedef enum logic [1:0] {
    GUARD_NONE,
    GUARD_BOTH,
    GUARD_LOW
  } guard_test_e;

  // context flag bits
  localparam int CONTEXT_GUARD = 0;
  localparam int CONTEXT_REF = 1;
  localparam int CONTEXT_APP = 2;

  localparam logic [9:0] FIELD_FIRST_BYTE = 10'(BLOCK_DATA_BYTES);
  localparam logic [9:0] LAST_DATA_BYTE = FIELD_FIRST_BYTE - 10'd1;
  localparam logic [9:0] FIELD_LAST_BYTE = 10'(BLOCK_BYTES - 1);

  // The CRC16 steps below are linear, so each is a constant matrix whose rows are parity masks, and
  // every result bit comes from one balanced XOR tree.
  typedef logic [15:0][15:0] matrix_t;

  // multiplication by x to the power -steps modulo the polynomial
  function automatic matrix_t divide_matrix(input int steps);
    matrix_t rows;
    logic [15:0] value;
    rows = '0;
    for (int column = 0; column < 16; column++) begin
      value = 16'd1 << column;
      for (int i = 0; i < steps; i++) begin
        if (value[0])
          value = ((value ^ CRC16_POLYNOMIAL) >> 1) | 16'h8000;
        else
          value = value >> 1;
      end
      for (int row = 0; row < 16; row++)
        rows[row][column] = value[row];
    end
    return rows;
  endfunction

  // one message byte of zeros, so that crc_byte(s, b) = ZERO_BYTE (s ^ {b, 8'd0})
  function automatic matrix_t zero_byte_matrix();
    matrix_t rows;
    logic [15:0] value;
    rows = '0;
    for (int column = 0; column < 16; column++) begin
      value = 16'd1 << column;
      for (int i = 0; i < 8; i++)
        value = {value[14:0], 1'b0} ^ (value[15] ? CRC16_POLYNOMIAL : 16'd0);
      for (int row = 0; row < 16; row++)
        rows[row][column] = value[row];
    end
    return rows;
  endfunction

  localparam matrix_t DIVIDE_8 = divide_matrix(8);
  localparam matrix_t DIVIDE_16 = divide_matrix(16);
  localparam matrix_t DIVIDE_32 = divide_matrix(32);
  localparam matrix_t DIVIDE_64 = divide_matrix(64);
  localparam matrix_t ZERO_BYTE = zero_byte_matrix();

  function automatic logic [15:0] apply(input matrix_t rows, input logic [15:0] value);
    logic [15:0] result;
    for (int row = 0; row < 16; row++)
      result[row] = ^(value & rows[row]);
    return result;
  endfunction

  function automatic logic [15:0] crc_byte(input logic [15:0] value, input logic [7:0] data);
    return apply(ZERO_BYTE, value ^ {data, 8'd0});
  endfunction

  // Sums written bit by bit stay out of the flow's Kogge-Stone adders, which take several times the
  // cells of a carry chain at these widths, at the cost of longer paths through them.
  function automatic logic [47:0] chain_add(input logic [47:0] left, input logic [47:0] right, input logic carry_in);
    logic [47:0] sum;
    logic carry;
    carry = carry_in;
    for (int i = 0; i < 48; i++) begin
      sum[i] = left[i] ^ right[i] ^ carry;
      carry = (left[i] & right[i]) | (carry & (left[i] ^ right[i]));
    end
    return sum;
  endfunction

  function automatic logic [9:0] clip_data(input logic [9:0] position);
    return (position > FIELD_FIRST_BYTE) ? FIELD_FIRST_BYTE : position;
  endfunction

  // register copies
  logic [3:0] control;
  logic [15:0] app_tag;
  logic copy_clk;

  pta_clock_gate copy_gate (
    .clk(clk),
    .enable(copy_load),
    .scan_en(scan_en),
    .gclk(copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= '0;
      app_tag <= '0;
    end else begin
      control <= control_in;
      app_tag <= app_tag_in;
    end
  end

  logic enable;

  assign enable = control[0];

  // held and spare task contexts
  // The two contexts stay in their slots and a swap only turns the pointer, so that neither is copied.
  logic [127:0] slot [2];
  logic held_slot;
  logic [47:0] held_base;
  logic [8:0] held_task;
  logic held_valid;
  logic held_dirty;
  logic [8:0] spare_task;
  logic spare_valid;
  logic spare_dirty;
  ctx_state_e ctx_state;
  logic [8:0] fetch_task;

  // prediction of the next record: block and byte of the peeked head
  logic prep_valid;
  logic [TASK_POSITION_BITS-1:0] prep_position;
  logic [8:0] prep_task;
  logic [BLOCK_INDEX_BITS-1:0] prep_block;
  logic [9:0] prep_byte;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [34:0] quotient_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [BLOCK_INDEX_BITS-1:0] peek_block;
  logic [6:0] peek_word;
  logic [9:0] peek_byte;

  // p / 520 is (p / 8) / 65, and (p / 8) * 258112 / 2^24 is exact for every 20-bit p. The byte keeps
  // the low three bits of p, and the rest is (p / 8) mod 65, which needs only seven bits of the difference.
  always_comb begin
    quotient_product = 35'(chain_add(chain_add(48'(peek_head.position[19:3]) << 18, ~(48'(peek_head.position[19:3]) << 12), 1'b1),
                                     48'(peek_head.position[19:3]) << 6, 1'b0));
    peek_block = quotient_product[34:24];
    peek_word = 7'(peek_head.position[9:3] - {peek_block[0], 6'd0} - 7'(peek_block));
    peek_byte = {peek_word, peek_head.position[2:0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prep_valid <= 1'b0;
      prep_position <= '0;
      prep_task <= '0;
      prep_block <= '0;
      prep_byte <= '0;
    end else begin
      prep_valid <= peek_valid && enable && peek_head.kind == KIND_PLACED;
      prep_position <= peek_head.position;
      prep_task <= peek_head.task_index;
      prep_block <= peek_block;
      prep_byte <= peek_byte;
    end
  end

  // record state
  logic active;
  logic [7:0] record_conn;
  logic [9:0] byte_now;
  logic [BLOCK_INDEX_BITS-1:0] block_now;
  logic [3:0] edge_now;
  logic [3:0] window_first_now;
  logic [2:0] field_first_now;
  logic [BLOCK_INDEX_BITS-1:0] chunk_block_now;
  logic [9:0] chunk_byte_now;
  logic direct_now;
  logic [15:0] crc_now;
  logic [2:0] flags_now;
  logic [9:0] byte_reg;
  logic [BLOCK_INDEX_BITS-1:0] block_reg;
  logic [3:0] edge_reg;
  logic [3:0] window_first_reg;
  logic [2:0] field_first_reg;
  logic [BLOCK_INDEX_BITS-1:0] chunk_block_reg;
  logic [9:0] chunk_byte_reg;
  logic direct_reg;
  logic [15:0] crc_reg;
  logic [2:0] flags_reg;
  logic [127:0] carry;
  logic flush_pending;
  logic [3:0] flush_lane;
  logic [7:0] flush_flags;

  // descriptor and end-of-record stage
  logic d_valid;
  logic d_push;
  logic d_final;
  logic [20:0] d_offset;
  logic [9:0] d_length;
  logic [7:0] d_flags;
  logic d_report;
  logic [2:0] d_pi_flags;
  guard_test_e d_guard_test;
  logic [15:0] d_guard;
  logic [15:0] d_crc;
  end_mode_e d_mode;
  logic [3:0] d_shift;
  logic [1:0] d_step;
  logic d_retire;
  logic d_free;

  // context write stage
  logic t_valid;
  logic [8:0] t_task;
  logic [15:0] t_crc;
  logic [1:0] t_shift;
  logic [2:0] t_flags;

  // selected transfer
  logic protected_head;
  logic first;
  logic process_beat;
  logic process_head;
  logic process_flush;
  logic [127:0] beat_data;
  logic [3:0] last_lane;
  logic beat_last;
  /* verilator lint_off UNUSEDSIGNAL */
  desc_tail_t beat_tail;
  desc_head_t beat_head;
  /* verilator lint_on UNUSEDSIGNAL */

  assign beat_head = beat.desc;
  assign beat_tail = beat.desc[$bits(desc_tail_t)-1:0];
  assign protected_head = head && enable && beat_head.kind == KIND_PLACED;
  // the flush of a record's last window owns the host port, whatever waits at the select
  assign record = flush_pending || (head ? protected_head : active);
  assign first = head && !flush_pending;

  // head readiness
  logic prep_hit;
  logic held_hit;
  logic spare_hit;
  logic tail_busy;
  logic head_ready;
  logic swap;

  assign prep_hit = prep_valid && prep_task == beat_head.task_index && prep_position == beat_head.position;
  assign held_hit = held_valid && held_task == beat_head.task_index;
  assign spare_hit = (spare_valid && spare_task == beat_head.task_index && ctx_state == CTX_IDLE)
                     || (ctx_state == CTX_WAIT && ctx_rvalid && fetch_task == beat_head.task_index);
  assign tail_busy = (d_valid && d_final && held_task == beat_head.task_index) || (t_valid && t_task == beat_head.task_index);
  assign head_ready = prep_hit && (held_hit || spare_hit) && !tail_busy;
  assign swap = take && protected_head && !held_hit;

  // A protected transfer may be taken when its host word, its descriptor and, for a head, its context
  // all have room. A transfer of another record passes only when it pushes no descriptor before the
  // one still waiting here, so that descriptors keep the order of their records.
  assign d_free = !d_valid || d_retire;
  assign take_ready = data_ready && desc_ready && d_free && !flush_pending && (!first || head_ready);
  assign pass_ready = !flush_pending && (!(d_valid && d_push) || (d_retire && !beat.last));

  assign process_beat = take && record && beat.count != 5'd0;
  assign process_head = take && record && first;
  assign process_flush = flush_pending && data_ready && desc_ready && d_free;

  // context of the record: the spare one for a head that swaps, the held one after it
  logic arrive;
  logic held_written;
  logic spare_written;
  logic from_spare;
  logic [127:TASK_SEED_LOW] context_now;

  assign arrive = ctx_state == CTX_WAIT && ctx_rvalid;
  assign from_spare = first && !held_hit;
  assign held_base = slot[held_slot][47:0];

  // A head may start in the cycle its context arrives. It never starts in the cycle in which the end
  // state of its task is written, which the tail check holds off, so that write needs no bypass here.
  for (genvar index = TASK_SEED_LOW; index < 128; index++) begin : context_bit
    pta_mux4 context_mux (
      .data({ctx_rdata[index], ctx_rdata[index], slot[1][index], slot[0][index]}),
      .select({from_spare && arrive, held_slot ^ from_spare}),
      .value(context_now[index])
    );
  end

  // state in force for the transfer: taken from the prediction and the context for a head
  always_comb begin
    byte_now = byte_reg;
    block_now = block_reg;
    edge_now = edge_reg;
    window_first_now = window_first_reg;
    field_first_now = field_first_reg;
    chunk_block_now = chunk_block_reg;
    chunk_byte_now = chunk_byte_reg;
    direct_now = direct_reg;
    crc_now = crc_reg;
    flags_now = flags_reg;
    if (first) begin
      byte_now = prep_byte;
      block_now = prep_block;
      edge_now = 4'd15 - prep_byte[3:0];
      window_first_now = (prep_byte < FIELD_FIRST_BYTE) ? prep_byte[3:0] : 4'd0;
      field_first_now = (prep_byte < FIELD_FIRST_BYTE) ? 3'd0 : prep_byte[2:0];
      chunk_block_now = prep_block;
      chunk_byte_now = prep_byte;
      direct_now = prep_byte < FIELD_FIRST_BYTE;
      crc_now = (prep_byte == 10'd0) ? 16'd0 : context_now[TASK_CRC_LOW +: 16];
      flags_now = (prep_byte == 10'd0) ? 3'd0 : context_now[TASK_FLAGS_LOW +: 3];
    end
  end

  // beat geometry
  logic [9:0] byte_last;
  logic data_present;
  logic data_end_in_beat;
  logic [3:0] data_last_lane;
  logic field_end_in_beat;
  logic [3:0] field_end_lane;
  logic crossing;
  logic next_data;
  logic window_done;
  logic more_after_window;
  logic partial_window;
  logic [3:0] partial_last;
  logic flush_needed;
  logic field_done;
  logic field_upper;
  logic [2:0] field_last;

  assign beat_data = beat.data;
  assign last_lane = 4'(beat.count - 5'd1);
  assign beat_last = beat.last;

  always_comb begin
    byte_last = byte_now + 10'(last_lane);
    data_present = byte_now <= LAST_DATA_BYTE;
    data_end_in_beat = data_present && byte_last >= LAST_DATA_BYTE;
    data_last_lane = data_end_in_beat ? 4'(LAST_DATA_BYTE - byte_now) : last_lane;
    field_end_in_beat = byte_last >= FIELD_LAST_BYTE;
    field_end_lane = 4'(FIELD_LAST_BYTE - byte_now);
    crossing = byte_now + 10'd16 >= 10'(BLOCK_BYTES);
    next_data = field_end_in_beat && field_end_lane < last_lane;
    window_done = data_present && edge_now <= data_last_lane;
    more_after_window = window_done && edge_now < data_last_lane;
    partial_window = beat_last && data_present && !data_end_in_beat && !window_done;
    partial_last = 4'(5'd15 + 5'(last_lane) - 5'(edge_now));
    flush_needed = beat_last && (next_data || more_after_window);
    field_done = field_end_in_beat || (beat_last && byte_last >= FIELD_FIRST_BYTE);
    field_upper = byte_now < FIELD_FIRST_BYTE;
    field_last = field_end_in_beat ? 3'd7 : 3'(byte_last - FIELD_FIRST_BYTE);
  end

  // block windows and the field, from the carried beat and this one
  // Byte k of the funnel is byte k + 1 + edge of the carried beat followed by this one. It is built
  // from two ranks of kit four-way multiplexers, by the low and then the high half of the edge,
  // which synthesis would otherwise map to a deeper tree of two-way selects.
  logic [127:0] funnel_in;
  logic [255:0] stream;
  logic [35*8+7:0] near;
  logic [191:0] funnel;
  logic [127:0] window;
  logic [63:0] field;

  assign funnel_in = process_flush ? 128'd0 : beat_data;
  assign stream = {funnel_in, carry};

  for (genvar index = 0; index < 36 * 8; index++) begin : near_bit
    localparam int BYTE = index / 8;
    localparam int BIT = index % 8;

    if (BYTE + 1 < 32) begin : mux
      logic [3:0] choices;

      for (genvar step = 0; step < 4; step++) begin : choice
        if (BYTE + 1 + step < 32) begin : stream_byte
          assign choices[step] = stream[8 * (BYTE + 1 + step) + BIT];
        end else begin : past_stream
          assign choices[step] = 1'b0;
        end
      end

      pta_mux4 low_mux (
        .data(choices),
        .select(edge_now[1:0]),
        .value(near[index])
      );
    end else begin : zero
      assign near[index] = 1'b0;
    end
  end

  for (genvar index = 0; index < 192; index++) begin : funnel_bit
    localparam int BYTE = index / 8;
    localparam int BIT = index % 8;

    pta_mux4 high_mux (
      .data({near[8 * (BYTE + 12) + BIT], near[8 * (BYTE + 8) + BIT], near[8 * (BYTE + 4) + BIT], near[index]}),
      .select(edge_now[3:2]),
      .value(funnel[index])
    );
  end

  assign window = funnel[127:0];
  assign field = field_upper ? funnel[191:128] : funnel[63:0];

  // CRC16 of the window that ends in this cycle
  logic [3:0] crc_first;
  logic [3:0] crc_last;
  logic [15:0] crc_window;
  logic [15:0] crc_after;

  // A flush follows a beat that finished its first window, and it is never a head, so the state and
  // the first lane are those of the record registers.
  always_comb begin
    crc_first = window_first_now;
    crc_last = window_done ? 4'd15 : partial_last;
    if (process_flush)
      crc_last = 4'(flush_lane - edge_reg - 4'd1);
  end

  pta_crc16 crc16 (
    .state(crc_now),
    .data(window),
    .first(crc_first),
    .last(crc_last),
    .crc(crc_window)
  );

  assign crc_after = window_done ? crc_window : crc_now;

  // field checks
  logic [7:0] field_byte [8];
  logic [7:0] field_valid;
  logic [31:0] reference;
  logic app_bad;
  logic reference_bad;
  logic [2:0] flags_after;
  guard_test_e guard_test;

  always_comb begin
    for (int f = 0; f < 8; f++) begin
      field_byte[f] = field[8*f +: 8];
      field_valid[f] = 3'(f) >= field_first_now && 3'(f) <= field_last;
    end
    reference = 32'(chain_add(48'(context_now[TASK_SEED_LOW +: 32]), 48'(block_now), 1'b0));
    app_bad = (field_valid[2] && field_byte[2] != app_tag[15:8]) || (field_valid[3] && field_byte[3] != app_tag[7:0]);
    reference_bad = 1'b0;
    for (int f = 4; f < 8; f++)
      if (field_valid[f] && field_byte[f] != reference[8*(7-f) +: 8])
        reference_bad = 1'b1;
    flags_after = flags_now;
    if (field_done) begin
      flags_after[CONTEXT_APP] = flags_now[CONTEXT_APP] || app_bad;
      flags_after[CONTEXT_REF] = flags_now[CONTEXT_REF] || reference_bad;
    end
    if (field_valid[0] && field_valid[1])
      guard_test = GUARD_BOTH;
    else if (field_valid[1])
      guard_test = GUARD_LOW;
    else
      guard_test = GUARD_NONE;
  end

  // A chunk of protection bytes only sends one beat with no byte kept, so that its PLACED
  // descriptor has a packet like every other. Its record holds no data in that beat.
  logic empty_chunk;

  // host words
  // The word of a transfer that passes the checker is selected here too, so that the host port has
  // one select in front of it.
  assign data_word = (record && !(process_beat && direct_now)) ? window : beat_data;

  always_comb begin
    data_push = 1'b0;
    data_last = 1'b0;
    data_keep = '0;
    for (int lane = 0; lane < 16; lane++)
      data_keep[lane] = 4'(lane) <= crc_last;
    if (process_beat && direct_now) begin
      data_push = data_present;
      data_last = data_end_in_beat || beat_last;
      for (int lane = 0; lane < 16; lane++)
        data_keep[lane] = 4'(lane) <= data_last_lane;
    end else if (process_beat) begin
      data_push = window_done || partial_window;
      data_last = (window_done && edge_now == data_last_lane && (data_end_in_beat || beat_last)) || partial_window;
    end else if (process_flush) begin
      data_push = !direct_reg;
      data_last = 1'b1;
    end
    if (empty_chunk) begin
      data_push = 1'b1;
      data_keep = '0;
      data_last = 1'b1;
    end
  end

  // chunk ends
  logic close_block;
  logic close_record;
  logic [9:0] chunk_start;
  logic [9:0] chunk_end;
  logic [20:0] chunk_offset;

  always_comb begin
    close_block = process_beat && field_end_in_beat;
    close_record = (process_beat && beat_last && !flush_needed) || process_flush;
    chunk_start = clip_data(chunk_byte_now);
    if (process_flush) begin
      chunk_start = clip_data(chunk_byte_reg);
      chunk_end = clip_data(byte_reg + 10'(flush_lane) - 10'd15);
    end else if (field_end_in_beat) begin
      chunk_end = FIELD_FIRST_BYTE;
    end else begin
      chunk_end = clip_data(byte_last + 10'd1);
    end
    if (process_flush)
      chunk_offset = {chunk_block_reg, 9'd0} + 21'(chunk_start);
    else
      chunk_offset = {chunk_block_now, 9'd0} + 21'(chunk_start);
  end

  assign empty_chunk = process_beat && (close_block || close_record) && chunk_end == chunk_start;

  // end of the record: how the partial CRC16 is finished
  end_mode_e end_mode;
  logic [3:0] end_shift;

  always_comb begin
    end_mode = END_PLAIN;
    end_shift = 4'd0;
    if (process_flush) begin
      end_mode = END_UNSHIFT;
      end_shift = 4'd15 - crc_last;
    end else if (field_end_in_beat) begin
      end_mode = END_CLEAR;
    end else if (partial_window) begin
      end_mode = END_UNSHIFT;
      end_shift = 4'd15 - partial_last;
    end else if (byte_last >= FIELD_FIRST_BYTE) begin
      end_mode = END_STEP;
    end
  end

  // descriptor and end stage
  // A chunk that ends a record without a block report is pushed at once, unless an earlier
  // descriptor still waits here, so that the records that follow need not wait. A block report
  // waits one cycle for its guard comparison. A record's last transfer is never its head, because
  // a packet of one beat comes after a transfer of its own head, so a chunk pushed at once takes its
  // base from the held context. A waiting descriptor also takes it from there, because no head can
  // swap the contexts before that descriptor has left, and both share one adder.
  logic [20:0] address_offset;
  logic [47:0] address;
  logic [9:0] close_length;
  logic [7:0] close_flags;
  logic push_now;
  desc_t close_desc;
  logic capture;
  logic [15:0] d_unshifted;
  logic [15:0] d_stepped;
  logic guard_bad;
  logic [2:0] d_all_flags;

  always_comb begin
    close_length = chunk_end - chunk_start;
    close_flags = close_record ? (process_flush ? flush_flags : beat_tail.flags) : 8'd0;
    close_desc = '0;
    close_desc.kind = KIND_PLACED;
    close_desc.conn = record_conn;
    close_desc.length = 12'(close_length);
    close_desc.info = {7'd0, held_task, address};
    close_desc.flags = close_flags;
  end

  assign push_now = close_record && !close_block && !(d_valid && d_push);
  assign capture = close_block || close_record;
  assign d_retire = d_valid && (!d_push || desc_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_push <= 1'b0;
      d_final <= 1'b0;
    end else if (capture) begin
      d_valid <= 1'b1;
      d_push <= !push_now;
      d_final <= close_record;
    end else if (d_retire) begin
      d_valid <= 1'b0;
      d_push <= 1'b0;
      d_final <= 1'b0;
    end
  end

  logic capture_clk;

  pta_clock_gate capture_gate (
    .clk(clk),
    .enable(capture),
    .scan_en(scan_en),
    .gclk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      d_offset <= '0;
      d_length <= '0;
      d_flags <= '0;
      d_report <= 1'b0;
      d_pi_flags <= '0;
      d_guard_test <= GUARD_NONE;
      d_guard <= '0;
      d_crc <= '0;
      d_mode <= END_PLAIN;
      d_shift <= '0;
      d_step <= '0;
    end else begin
      d_offset <= chunk_offset;
      d_length <= close_length;
      d_flags <= close_flags;
      d_report <= close_block;
      d_pi_flags <= process_flush ? flags_reg : flags_after;
      d_guard_test <= (process_beat && field_done) ? guard_test : GUARD_NONE;
      d_guard <= {field_byte[0], field_byte[1]};
      d_crc <= (end_mode == END_UNSHIFT) ? crc_window : crc_after;
      d_mode <= end_mode;
      d_shift <= end_shift;
      d_step <= {field_valid[0], field_valid[1]};
    end
  end

  assign address_offset = (d_valid && d_push) ? d_offset : chunk_offset;
  assign address = chain_add(held_base, 48'(address_offset), 1'b0);

  always_comb begin
    guard_bad = 1'b0;
    if (d_guard_test == GUARD_BOTH)
      guard_bad = d_crc != d_guard;
    else if (d_guard_test == GUARD_LOW)
      guard_bad = d_crc != {d_guard[7:0], 8'd0};
    d_all_flags = d_pi_flags;
    d_all_flags[CONTEXT_GUARD] = d_pi_flags[CONTEXT_GUARD] || guard_bad;

    d_unshifted = d_crc;
    if (d_shift[2])
      d_unshifted = apply(DIVIDE_32, d_unshifted);
    if (d_shift[3])
      d_unshifted = apply(DIVIDE_64, d_unshifted);

    d_stepped = d_crc;
    if (d_step[1])
      d_stepped = crc_byte(d_stepped, d_guard[15:8]);
    if (d_step[0])
      d_stepped = crc_byte(d_stepped, d_guard[7:0]);
  end

  always_comb begin
    desc = '0;
    desc.kind = KIND_PLACED;
    desc.conn = record_conn;
    desc.length = 12'(d_length);
    desc.info = {7'd0, held_task, address};
    desc.flags = d_flags;
    if (d_report) begin
      desc.flags[FLAG_PI_GUARD] = d_all_flags[CONTEXT_GUARD] && control[1];
      desc.flags[FLAG_PI_REF] = d_all_flags[CONTEXT_REF] && control[2];
      desc.flags[FLAG_PI_APP] = d_all_flags[CONTEXT_APP] && control[3];
    end
    if (push_now)
      desc = close_desc;
  end

  assign desc_push = (d_valid && d_push && desc_ready) || push_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_valid <= 1'b0;
      t_task <= '0;
      t_crc <= '0;
      t_shift <= '0;
      t_flags <= '0;
    end else begin
      t_valid <= d_retire && d_final;
      t_task <= held_task;
      t_shift <= (d_mode == END_UNSHIFT) ? d_shift[1:0] : 2'd0;
      t_flags <= (d_mode == END_CLEAR) ? 3'd0 : d_all_flags;
      case (d_mode)
        END_UNSHIFT: t_crc <= d_unshifted;
        END_STEP: t_crc <= d_stepped;
        END_CLEAR: t_crc <= 16'd0;
        default: t_crc <= d_crc;
      endcase
    end
  end

  logic [15:0] t_final;

  always_comb begin
    t_final = t_crc;
    if (t_shift[0])
      t_final = apply(DIVIDE_8, t_final);
    if (t_shift[1])
      t_final = apply(DIVIDE_16, t_final);
  end

  // record state registers
  logic [9:0] byte_next;

  assign byte_next = crossing ? 10'(byte_now + 10'd16 - 10'(BLOCK_BYTES)) : byte_now + 10'd16;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      flush_pending <= 1'b0;
    end else begin
      if (process_head)
        active <= 1'b1;
      if (process_beat) begin
        active <= !beat_last;
        flush_pending <= flush_needed;
      end
      if (process_flush)
        flush_pending <= 1'b0;
    end
  end

  logic conn_clk;
  logic record_clk;
  logic flush_clk;

  pta_clock_gate conn_gate (
    .clk(clk),
    .enable(process_head),
    .scan_en(scan_en),
    .gclk(conn_clk)
  );

  always_ff @(posedge conn_clk or negedge rst_n) begin
    if (!rst_n)
      record_conn <= '0;
    else
      record_conn <= beat_head.conn;
  end

  pta_clock_gate record_gate (
    .clk(clk),
    .enable(process_head || process_beat),
    .scan_en(scan_en),
    .gclk(record_clk)
  );

  // a head transfer with data takes the state after its beat
  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_reg <= '0;
      block_reg <= '0;
      edge_reg <= '0;
      window_first_reg <= '0;
      field_first_reg <= '0;
      chunk_block_reg <= '0;
      chunk_byte_reg <= '0;
      direct_reg <= 1'b0;
      crc_reg <= '0;
      flags_reg <= '0;
    end else if (process_beat) begin
      byte_reg <= byte_next;
      block_reg <= block_now + BLOCK_INDEX_BITS'(crossing);
      edge_reg <= crossing ? field_end_lane : edge_now;
      window_first_reg <= (window_done || crossing) ? 4'd0 : window_first_now;
      field_first_reg <= crossing ? 3'd0 : field_first_now;
      chunk_block_reg <= field_end_in_beat ? block_now + 1'b1 : chunk_block_now;
      chunk_byte_reg <= field_end_in_beat ? 10'd0 : chunk_byte_now;
      direct_reg <= direct_now && !data_end_in_beat;
      crc_reg <= crossing ? 16'd0 : crc_after;
      flags_reg <= crossing ? 3'd0 : flags_after;
    end else begin
      byte_reg <= byte_now;
      block_reg <= block_now;
      edge_reg <= edge_now;
      window_first_reg <= window_first_now;
      field_first_reg <= field_first_now;
      chunk_block_reg <= chunk_block_now;
      chunk_byte_reg <= chunk_byte_now;
      direct_reg <= direct_now;
      crc_reg <= crc_now;
      flags_reg <= flags_now;
    end
  end

  pta_clock_gate flush_gate (
    .clk(clk),
    .enable(process_beat),
    .scan_en(scan_en),
    .gclk(flush_clk)
  );

  always_ff @(posedge flush_clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_lane <= '0;
      flush_flags <= '0;
    end else begin
      flush_lane <= last_lane;
      flush_flags <= beat_tail.flags;
    end
  end

  // Only bytes of the record enter the funnel, and lanes before the record's first byte are masked,
  // so the carried beat needs no reset.
  logic carry_clk;

  pta_clock_gate carry_gate (
    .clk(clk),
    .enable(process_beat),
    .scan_en(scan_en),
    .gclk(carry_clk)
  );

  always_ff @(posedge carry_clk)
    carry <= beat_data;

  // context registers
  // A slot is loaded whole when a read arrives for the spare context, and its end-state field alone
  // when the end state of its task is written.
  assign held_written = t_valid && held_valid && held_task == t_task;
  assign spare_written = t_valid && spare_valid && spare_task == t_task && !held_written;

  for (genvar index = 0; index < 2; index++) begin : context_slot
    logic is_held;
    logic fill;
    logic finish;
    logic command;
    logic command_read;
    logic command_whole;
    logic fields_clk;
    logic seed_clk;
    logic state_clk;
    logic [TASK_SEED_LOW-1:0] fields;
    logic [TASK_CRC_LOW-TASK_SEED_LOW-1:0] seed;
    logic [127-TASK_CRC_LOW:0] state;

    assign is_held = held_slot == 1'(index);
    assign fill = arrive && !is_held && !drop_take;
    assign finish = (is_held ? held_written : spare_written) && !drop_take;

    // slot 0 also holds the fields of a task command, which finds both contexts written back
    assign command = index == 0 && drop_take;
    assign command_read = index == 0 && task_read;
    assign command_whole = command_read && !task_keep_seed;

    pta_clock_gate fields_gate (
      .clk(clk),
      .enable(fill || command || command_read),
      .scan_en(scan_en),
      .gclk(fields_clk)
    );

    pta_clock_gate seed_gate (
      .clk(clk),
      .enable(fill || command || command_whole),
      .scan_en(scan_en),
      .gclk(seed_clk)
    );

    pta_clock_gate state_gate (
      .clk(clk),
      .enable(fill || finish || command || command_whole),
      .scan_en(scan_en),
      .gclk(state_clk)
    );

    always_ff @(posedge fields_clk or negedge rst_n) begin
      if (!rst_n)
        fields <= '0;
      else if (command)
        fields <= task_fields_in[TASK_SEED_LOW-1:0];
      else
        fields <= ctx_rdata[TASK_SEED_LOW-1:0];
    end

    always_ff @(posedge seed_clk or negedge rst_n) begin
      if (!rst_n)
        seed <= '0;
      else if (command)
        seed <= task_fields_in[TASK_CRC_LOW-1:TASK_SEED_LOW];
      else
        seed <= ctx_rdata[TASK_CRC_LOW-1:TASK_SEED_LOW];
    end

    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n)
        state <= '0;
      else if (command)
        state <= task_fields_in[127:TASK_CRC_LOW];
      else if (fill || command_whole)
        state <= ctx_rdata[127:TASK_CRC_LOW];
      else
        state <= {t_flags, t_final};
    end

    assign slot[index] = {state, seed, fields};
  end

  assign task_fields = slot[0];

  // prefetch and write-back through the placement unit's task-memory port
  // A request goes out in the cycle in which it is decided, and the port has no other user while the
  // checker asks, so a read of the peeked task reaches the memory in the cycle the head shows up.
  // A dirty spare context is written back as soon as its record has ended, so that a prefetch then
  // needs only the read.
  logic want;
  logic spare_settled;
  logic write_held;
  logic write_spare;
  logic read_spare;
  logic write_slot;

  assign want = peek_valid && enable && peek_head.kind == KIND_PLACED
                && !(held_valid && held_task == peek_head.task_index) && !(spare_valid && spare_task == peek_head.task_index);
  assign spare_settled = !(d_valid && d_final && held_task == spare_task) && !(t_valid && t_task == spare_task);

  always_comb begin
    write_held = 1'b0;
    write_spare = 1'b0;
    read_spare = 1'b0;
    if (ctx_state == CTX_IDLE) begin
      if (drop) begin
        write_spare = quiet && !t_valid && spare_dirty;
        write_held = quiet && !t_valid && held_dirty && !spare_dirty;
      end else if (!port_hold) begin
        write_spare = spare_valid && spare_dirty && spare_settled;
        read_spare = !(spare_valid && (spare_dirty || !spare_settled)) && want;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_state <= CTX_IDLE;
    end else if (ctx_state == CTX_IDLE) begin
      if (read_spare && ctx_gnt)
        ctx_state <= CTX_WAIT;
    end else if (ctx_rvalid) begin
      ctx_state <= CTX_IDLE;
    end
  end

  logic fetch_clk;

  pta_clock_gate fetch_gate (
    .clk(clk),
    .enable(ctx_state == CTX_IDLE),
    .scan_en(scan_en),
    .gclk(fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n)
      fetch_task <= '0;
    else
      fetch_task <= peek_head.task_index;
  end

  assign ctx_req = write_held || write_spare || read_spare;
  assign ctx_we = !read_spare;
  assign ctx_addr = write_held ? held_task : read_spare ? peek_head.task_index : spare_task;
  assign write_slot = task_write ? 1'b0 : held_slot ^ !write_held;
  assign ctx_wdata = slot[write_slot];

  // The write-back of a context never meets a write of its end state, which the
  // idle state waits for, so clearing the dirty flag at the grant loses nothing.
  logic starting_read;
  logic held_dirty_next;
  logic spare_dirty_next;
  logic spare_valid_next;
  logic [8:0] spare_task_next;

  assign starting_read = read_spare && ctx_gnt;

  always_comb begin
    held_dirty_next = (held_dirty || held_written) && !(write_held && ctx_gnt);
    spare_dirty_next = (spare_dirty || spare_written) && !(write_spare && ctx_gnt);
    spare_valid_next = spare_valid && !starting_read;
    spare_task_next = spare_task;
    if (ctx_state == CTX_WAIT && ctx_rvalid) begin
      spare_valid_next = 1'b1;
      spare_task_next = fetch_task;
      spare_dirty_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_slot <= 1'b0;
      held_task <= '0;
      held_valid <= 1'b0;
      held_dirty <= 1'b0;
      spare_task <= '0;
      spare_valid <= 1'b0;
      spare_dirty <= 1'b0;
    end else if (drop_take) begin
      held_valid <= 1'b0;
      held_dirty <= 1'b0;
      spare_valid <= 1'b0;
      spare_dirty <= 1'b0;
    end else if (swap) begin
      held_slot <= !held_slot;
      held_task <= spare_task_next;
      held_valid <= spare_valid_next;
      held_dirty <= spare_dirty_next;
      spare_task <= held_task;
      spare_valid <= held_valid;
      spare_dirty <= held_dirty_next;
    end else begin
      held_dirty <= held_dirty_next;
      spare_task <= spare_task_next;
      spare_valid <= spare_valid_next;
      spare_dirty <= spare_dirty_next;
    end
  end

  assign quiet = !active && !flush_pending && !d_valid;
  assign clean = quiet && !t_valid && !held_dirty && !spare_dirty && ctx_state == CTX_IDLE;

endmodule
