module pta_framer_out (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic append,
  input  logic append_new,
  input  logic [127:0] append_line,
  input  logic [3:0] append_lo,
  input  logic [4:0] append_count,
  input  logic append_commit,
  input  logic append_hold,
  input  logic append_spill,

  input  logic rollback,
  input  logic [2:0] rollback_to,
  input  logic commit_full,
  input  logic close,
  input  logic record,
  input  pta_pkg::desc_t desc,
  input  logic raw_switch,
  input  logic late_header,
  input  logic late_data,
  input  logic late_bad,
  input  logic may_write,

  output logic [2:0] free_entries,
  output logic [2:0] write_pointer,
  output logic [3:0] fill,
  output logic [4:0] room,
  output logic [3:0][127:0] storage,
  output logic [3:0][15:0] lane_write,
  output logic [127:0] lane_data,
  output logic desc_free,

  output logic ob_valid,
  input  logic ob_ready,
  output pta_pkg::out_beat_t ob
);

  import pta_pkg::*;

  localparam int DEPTH = 4;

  // only the framer's own codes reach the length field, and they are 0 or 1
  typedef struct packed {
    logic [63:0] info;
    logic status;
    logic [7:0] flags;
    logic [7:0] conn;
    logic [3:0] kind;
  } descriptor_t;

  logic [DEPTH-1:0][127:0] entry_data;
  logic [DEPTH-1:0][4:0] entry_count;
  logic [DEPTH-1:0] entry_last;
  descriptor_t descriptor;
  logic descriptor_busy;
  logic descriptor_clk;
  logic descriptor_late_header;
  logic descriptor_late_data;
  desc_head_t open_head;
  logic open_clk;

  logic [2:0] read_pointer;
  logic [2:0] commit_pointer;
  logic [4:0] head_count;
  logic [127:0] head_data;
  logic head_last;
  logic head_first;
  logic prefix;
  logic take;
  logic take_entry;
  desc_t full;
  desc_head_t record_head;
  desc_tail_t record_tail;

  assign storage = entry_data;
  assign lane_write = byte_write;
  assign lane_data = rotated;
  assign desc_free = !descriptor_busy;

  // read side
  assign head_count = entry_count[read_pointer[1:0]];
  assign head_last = entry_last[read_pointer[1:0]];
  assign prefix = head_first && head_last && head_count != 5'd0;
  assign ob_valid = read_pointer != commit_pointer;
  assign take = ob_valid && ob_ready;
  assign take_entry = take && !prefix;

  // the head entry's bytes through kit four-way multiplexers, one cell a bit
  for (genvar b = 0; b < 128; b++) begin : read_lane
    pta_mux4 read_mux (
      .data({entry_data[3][b], entry_data[2][b], entry_data[1][b], entry_data[0][b]}),
      .select(read_pointer[1:0]),
      .value(head_data[b])
    );
  end

  // the digest flags of a header or a chunk end come one cycle after the descriptor, from the walker's
  // registered check, and the check stays until the descriptor is freed
  always_comb begin
    full = '0;
    full.kind = descriptor.kind;
    full.conn = descriptor.conn;
    full.flags = descriptor.flags;
    full.flags[FLAG_HEADER_DIGEST] = descriptor.flags[FLAG_HEADER_DIGEST] || (descriptor_late_header && late_bad);
    full.flags[FLAG_DATA_DIGEST] = descriptor.flags[FLAG_DATA_DIGEST] || (descriptor_late_data && late_bad);
    full.length = 12'(descriptor.status);
    full.info = descriptor.info;

    record_head.info = full.info[29:0];
    record_head.conn = full.conn;
    record_head.kind = full.kind;
    record_tail.info = full.info[63:30];
    record_tail.flags = full.flags;
  end

  // A record's first transfer carries the head of its descriptor and the last beat of a packet the tail. The
  // head of a packet that is still open comes from the open register, and a packet of one beat is preceded by
  // a transfer of count 0 that carries only the head. A record without a packet carries its whole descriptor
  // in the data lanes, except a task command, whose lanes hold the command word.
  always_comb begin
    ob = '0;
    ob.data = head_data;
    if (head_count == 5'd0 && descriptor.kind != KIND_TASK_COMMAND)
      ob.data = 128'(full);
    ob.count = prefix ? 5'd0 : head_count;
    ob.last = head_last && !prefix;
    if (!head_first)
      ob.desc = record_tail;
    else if (descriptor_busy)
      ob.desc = record_head;
    else
      ob.desc = open_head;
  end

  // append geometry
  logic [3:0] start_fill;
  logic [3:0] rotation;
  logic [127:0] rotated;
  logic [5:0] end_position;
  logic [1:0] open_entry;
  logic [1:0] next_entry;
  logic spill;
  logic [2:0] pointer_after_append;
  logic [2:0] base_pointer;
  logic [2:0] pointer_after_record;
  logic [3:0] fill_after_append;
  logic [15:0] from_fill;
  logic [DEPTH-1:0][15:0] byte_write;

  // Appends, rollbacks and records never meet in one cycle, so each moves the pointers on its own. A record
  // starts at fill 0, so the command word of a task command, which starts at lane 0, goes in unrotated.
  always_comb begin
    start_fill = append_new ? 4'd0 : fill;
    rotation = append_lo - start_fill;
    rotated = 128'({append_line, append_line} >> (8 * rotation));

    end_position = 6'(start_fill) + 6'(append_count);
    open_entry = 2'(write_pointer - 3'd1);
    next_entry = write_pointer[1:0];
    spill = append_spill;

    pointer_after_append = write_pointer + 3'(append && spill);
    base_pointer = rollback ? rollback_to : pointer_after_append;
    pointer_after_record = base_pointer + 3'(record);

    if (append)
      fill_after_append = end_position[3:0];
    else if (rollback)
      fill_after_append = 4'd0;
    else
      fill_after_append = fill;
  end

  // Byte lanes are written from flip-flop state alone. Lanes past the fill of the open entry and every lane
  // of a free next entry hold no data yet, so a write that the pass does not make leaves nothing wrong.
  always_comb begin
    for (int position = 0; position < 16; position++)
      from_fill[position] = 4'(position) >= fill;

    for (int e = 0; e < DEPTH; e++) begin
      byte_write[e] = '0;
      if (may_write && !append_new && fill != 4'd0 && open_entry == 2'(e))
        byte_write[e] = from_fill;
      if (may_write && free_entries != 3'd0 && next_entry == 2'(e))
        byte_write[e] = '1;
    end
  end

  // entry bytes, each clocked only when written
  for (genvar e = 0; e < DEPTH; e++) begin : entry
    for (genvar position = 0; position < 16; position++) begin : lane
      logic lane_clk;
      logic [7:0] value;

      pta_clock_gate gate (
        .clk(clk),
        .enable(byte_write[e][position]),
        .scan_en(scan_en),
        .gclk(lane_clk)
      );

      always_ff @(posedge lane_clk)
        value <= rotated[8*position +: 8];

      assign entry_data[e][8*position +: 8] = value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_count <= '0;
      entry_last <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (append && start_fill != 4'd0 && open_entry == 2'(e))
          entry_count[e] <= (end_position > 6'd16) ? 5'd16 : end_position[4:0];
        if (append && spill && next_entry == 2'(e)) begin
          entry_count[e] <= (start_fill == 4'd0) ? append_count : 5'(end_position - 6'd16);
          entry_last[e] <= 1'b0;
        end
        if (close && 2'(pointer_after_append - 3'd1) == 2'(e))
          entry_last[e] <= 1'b1;
        if (record && base_pointer[1:0] == 2'(e)) begin
          entry_count[e] <= 5'd0;
          entry_last[e] <= 1'b1;
        end
      end
    end
  end

  // one descriptor register serves the queue, taken by a close or a record and freed with the record's
  // last beat, so the walk stalls a second record until then
  pta_clock_gate descriptor_gate (
    .clk(clk),
    .enable(close || record),
    .scan_en(scan_en),
    .gclk(descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    descriptor.kind <= desc.kind;
    descriptor.conn <= desc.conn;
    descriptor.flags <= desc.flags;
    descriptor.status <= desc.length[0];
    descriptor.info <= desc.info;
    descriptor_late_header <= late_header;
    descriptor_late_data <= late_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_busy <= 1'b0;
      head_first <= 1'b1;
    end else begin
      if (close || record)
        descriptor_busy <= 1'b1;
      else if (take_entry && head_last)
        descriptor_busy <= 1'b0;
      if (take)
        head_first <= take_entry && head_last;
    end
  end

  // The head of a packet is known when it opens, so a packet that is sent while it is still open takes its head
  // from here. A framing error turns the open header into a raw packet.
  pta_clock_gate open_gate (
    .clk(clk),
    .enable((append && append_new) || raw_switch),
    .scan_en(scan_en),
    .gclk(open_clk)
  );

  always_ff @(posedge open_clk) begin
    if (raw_switch) begin
      open_head.kind <= KIND_RAW;
    end else begin
      open_head.info <= desc.info[29:0];
      open_head.conn <= desc.conn;
      open_head.kind <= desc.kind;
    end
  end

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      free_entries <= 3'(DEPTH);
      commit_pointer <= '0;
      write_pointer <= '0;
      fill <= '0;
      room <= 5'd16;
    end else begin
      if (take_entry)
        read_pointer <= read_pointer + 3'd1;

      write_pointer <= pointer_after_record;
      free_entries <= 3'(DEPTH) - (pointer_after_record - read_pointer - 3'(take_entry));

      // the room left in the open entry is kept beside the fill, so the walk's stall check has no subtraction
      if (close || record) begin
        fill <= 4'd0;
        room <= 5'd16;
      end else begin
        fill <= fill_after_append;
        room <= 5'd16 - 5'(fill_after_append);
      end

      if (close || record)
        commit_pointer <= pointer_after_record;
      else if (commit_full)
        commit_pointer <= pointer_after_append - 3'(fill_after_append != 4'd0);
      else if (append && append_commit)
        commit_pointer <= pointer_after_append - 3'(append_hold || end_position[3:0] != 4'd0);
    end
  end

endmodule
