module pta_place #(
  parameter int ENGINES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [ENGINES-1:0] ob_valid,
  output logic [ENGINES-1:0] ob_ready,
  input  pta_pkg::out_beat_t [ENGINES-1:0] ob,
  input  logic cf_valid,
  output logic cf_ready,
  input  pta_pkg::desc_t cf_desc,
  output logic pl_req,
  output logic pl_we,
  output logic [8:0] pl_addr,
  output logic [127:0] pl_wdata,
  input  logic pl_gnt,
  input  logic pl_rvalid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] pl_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [127:0] host_tdata,
  output logic [15:0] host_tkeep,
  output logic host_tlast,
  output logic host_tvalid,
  input  logic host_tready,
  output logic [95:0] host_desc_tdata,
  output logic host_desc_tvalid,
  input  logic host_desc_tready,
  output logic [ENGINES-1:0] host_engine,
  output logic [ENGINES-1:0] next_engine,
  output logic host_start,
  input  logic [ENGINES-1:0][pta_pkg::ARRIVAL_BITS-1:0] engine_arrival,
  input  logic [ENGINES-1:0] engine_busy,
  output logic [ENGINES-1:0] task_applied
);

  import pta_pkg::*;

  localparam int INDEX_BITS = $clog2(ENGINES);
  localparam int DESC_FIFO_DEPTH = 3;

  typedef struct packed {
    logic has_packet;
    desc_t desc;
  } desc_entry_t;

  typedef enum logic [1:0] {
    TASK_IDLE,
    TASK_REQUEST,
    TASK_READ_WAIT,
    TASK_COMPLETE
  } task_state_e;

  logic [ENGINES-1:0] grant;
  logic [INDEX_BITS-1:0] grant_index;
  logic [ENGINES-1:0] grant_next;
  logic [INDEX_BITS-1:0] grant_index_next;
  logic in_packet;
  logic [ENGINES-1:0] candidates;

  logic take_allowed;
  logic take;
  out_beat_t beat;
  desc_head_t beat_head;
  desc_tail_t beat_tail;
  desc_head_t packet_head;
  desc_t packet_desc;
  logic beat_has_data;
  logic beat_is_task;
  logic [11:0] packet_bytes;
  logic [11:0] packet_length;
  logic [15:0] beat_keep;

  logic data_push;
  logic data_ready;

  logic restart_pending;
  logic fifo_push;
  desc_entry_t fifo_push_entry;
  logic fifo_pop;
  logic fifo_head_valid;
  desc_entry_t fifo_head;
  logic fifo_full;
  logic fifo_room;
  logic desc_push_allowed;
  logic desc_port_ready;
  logic [1:0] sent_packets;
  logic [1:0] released_packets;
  logic head_eligible;

  task_state_e task_state;
  logic task_read;
  logic [7:0] task_tag;
  logic [7:0] task_conn;
  logic [8:0] task_index;
  logic [TASK_FIELD_BITS-1:0] task_fields;
  logic [ENGINES-1:0] task_source;
  logic task_take;
  logic task_done;
  desc_t completion;

  // engine return registers
  // The engines' output streams cross the band, so each one lands in a register
  // stage here whose ready is a flop, and no engine's queue logic sees this unit's grant.
  logic [ENGINES-1:0] engine_valid;
  logic [ENGINES-1:0] engine_ready;
  out_beat_t [ENGINES-1:0] engine_beat;

  for (genvar i = 0; i < ENGINES; i++) begin : engine_port
    pta_place_port #(
      .WIDTH($bits(out_beat_t)),
      .FOUR_WAY_LOAD(1'b1),
      .PAYLOAD_RESET(1'b1)
    ) port (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(ob_valid[i] & ob_ready[i]),
      .push_data(ob[i]),
      .push_ready(ob_ready[i]),
      .out_valid(engine_valid[i]),
      .out_data(engine_beat[i]),
      .out_ready(engine_ready[i])
    );
  end

  // engine beat select
  always_comb begin
    beat = '0;
    for (int i = 0; i < ENGINES; i++) begin
      if (grant[i]) begin
        beat = beat | engine_beat[i];
      end
    end
  end

  assign beat_head = beat.desc;
  assign beat_tail = beat.desc;
  assign beat_has_data = beat.count != 5'd0;
  assign beat_is_task = ~beat_has_data & (beat_head.kind == KIND_TASK_COMMAND);

  // Every taken beat may need both the data port and a descriptor slot, and the
  // ready sent back to the engines must not depend on the beat's contents.
  assign desc_push_allowed = fifo_room & ~restart_pending & ~cf_valid;
  assign take_allowed = data_ready & desc_push_allowed & (task_state == TASK_IDLE);
  assign engine_ready = take_allowed ? grant : '0;
  assign take = |(engine_valid & engine_ready);

  // Engine switching at packet boundaries. A record of count 0 keeps the grant, so that it costs
  // no engine change on the host stream.
  always_comb begin
    candidates = '0;
    if (take & beat.last & beat_has_data) begin
      candidates = engine_valid & ~grant;
    end else if (~in_packet & ~(|(engine_valid & grant))) begin
      candidates = engine_valid;
    end
  end

  // The host stream takes the engines in the arrival order of the records they walk, so that the
  // segment buffer holds a stretch of the ingress and each engine finds its next segment there when
  // its walk ends. Engines of the same arrival go in turn.
  logic [ENGINES-1:0][ENGINES-1:0] arrived_before;

  always_comb begin
    for (int i = 0; i < ENGINES; i++) begin
      for (int j = 0; j < ENGINES; j++) begin
        logic [ARRIVAL_BITS-1:0] distance;
        distance = engine_arrival[j] - engine_arrival[i];
        arrived_before[i][j] = distance[ARRIVAL_BITS-1];
      end
    end
  end

  function automatic logic [ENGINES-1:0] first_arrival(input logic [ENGINES-1:0] ready,
                                                       input logic [INDEX_BITS-1:0] last,
                                                       input logic [ENGINES-1:0][ENGINES-1:0] earlier);
    logic [ENGINES-1:0] first;
    logic [ENGINES-1:0] pick;

    for (int i = 0; i < ENGINES; i++) begin
      first[i] = ready[i] && !(|(ready & earlier[i]));
    end

    // Arrivals are compared modulo their range, so three of them far apart can each be later than
    // another. The ready engines then go in turn, so that one is always chosen.
    if (first == '0) begin
      first = ready;
    end
    pick = '0;
    for (int offset = ENGINES; offset >= 1; offset--) begin
      logic [INDEX_BITS-1:0] candidate;
      candidate = INDEX_BITS'((int'(last) + offset) % ENGINES);
      if (first[candidate]) begin
        pick = '0;
        pick[candidate] = 1'b1;
      end
    end
    return pick;
  endfunction

  logic [ENGINES-1:0] chosen;

  assign chosen = first_arrival(candidates, grant_index, arrived_before);

  always_comb begin
    grant_next = grant;
    grant_index_next = grant_index;
    for (int i = 0; i < ENGINES; i++) begin
      if (chosen[i]) begin
        grant_next = chosen;
        grant_index_next = INDEX_BITS'(i);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant <= ENGINES'(1);
      grant_index <= '0;
      in_packet <= 1'b0;
      host_start <= 1'b0;
    end else begin
      grant <= grant_next;
      grant_index <= grant_index_next;
      if (take) begin
        in_packet <= ~beat.last;
      end
      host_start <= take & ~in_packet & beat_has_data;
    end
  end

  // The first transfer of a record carries the head of its descriptor, and the tail comes with the last beat.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_head <= '0;
    end else if (take & ~in_packet) begin
      packet_head <= beat_head;
    end
  end

  always_comb begin
    packet_desc.info = {beat_tail.info, packet_head.info};
    packet_desc.length = packet_length;
    packet_desc.flags = beat_tail.flags;
    packet_desc.conn = packet_head.conn;
    packet_desc.kind = packet_head.kind;
  end

  // read scheduler hints
  // The next engine is the earliest in arrival order among the others with a beat ready or a line
  // walk or request in the scheduler, so that an engine whose lines are still to be read is filled
  // before its record reaches the host stream. Without one it is the next in turn.
  logic [ENGINES-1:0] next_choice;

  assign host_engine = grant;
  assign next_choice = first_arrival((engine_valid | engine_busy) & ~grant, grant_index, arrived_before);
  assign next_engine = (next_choice != '0) ? next_choice : {grant[ENGINES-2:0], grant[ENGINES-1]};

  // packet length
  assign packet_length = packet_bytes + 12'(beat.count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_bytes <= '0;
    end else if (take & beat_has_data) begin
      packet_bytes <= beat.last ? 12'd0 : packet_length;
    end
  end

  // host data channel
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      beat_keep[lane] = 5'(lane) < beat.count;
    end
  end

  assign data_push = take & beat_has_data;

  pta_place_port #(
    .WIDTH(128 + 16 + 1)
  ) data_port (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(data_push),
    .push_data({beat.data, beat_keep, beat.last}),
    .push_ready(data_ready),
    .out_valid(host_tvalid),
    .out_data({host_tdata, host_tkeep, host_tlast}),
    .out_ready(host_tready)
  );

  // packets whose last beat has left the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_packets <= '0;
    end else if (host_tvalid & host_tready & host_tlast) begin
      sent_packets <= sent_packets + 2'd1;
    end
  end

  // task commands
  assign task_take = take & beat_is_task;
  assign task_done = (task_state == TASK_COMPLETE) & desc_push_allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      task_state <= TASK_IDLE;
      task_read <= 1'b0;
      task_tag <= '0;
      task_conn <= '0;
      task_index <= '0;
      task_fields <= '0;
      task_source <= '0;
    end else begin
      case (task_state)
        TASK_IDLE: begin
          // the fields follow the selected beat until a command is taken
          task_source <= grant;
          task_read <= beat.data[0];
          task_tag <= beat.data[15:8];
          task_conn <= beat_head.conn;
          task_index <= beat.data[32:24];
          task_fields <= {beat.data[33], beat.data[47:40], beat.data[115:96], beat.data[95:48]};
          if (task_take) begin
            task_state <= TASK_REQUEST;
          end
        end
        TASK_REQUEST: begin
          if (pl_gnt) begin
            task_state <= task_read ? TASK_READ_WAIT : TASK_COMPLETE;
          end
        end
        TASK_READ_WAIT: begin
          if (pl_rvalid) begin
            task_state <= TASK_COMPLETE;
            task_fields <= pl_rdata[TASK_FIELD_BITS-1:0];
          end
        end
        default: begin
          if (task_done) begin
            task_state <= TASK_IDLE;
          end
        end
      endcase
    end
  end

  // The source engine holds its task lookups until this pulse, so a later lookup
  // is granted after the command's own access and sees its result.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      task_applied <= '0;
    end else begin
      task_applied <= (task_state == TASK_REQUEST && pl_gnt) ? task_source : '0;
    end
  end

  assign pl_req = task_state == TASK_REQUEST;
  assign pl_we = ~task_read;
  assign pl_addr = task_index;
  assign pl_wdata = {{(128 - TASK_FIELD_BITS){1'b0}}, task_fields};

  always_comb begin
    completion = '0;
    completion.kind = KIND_COMPLETION;
    completion.conn = task_conn;
    completion.flags = task_tag;
    completion.length = CPL_OK;
    if (task_read) begin
      completion.info[47:0] = task_fields[47:0];
      completion.info[55:48] = task_fields[75:68];
      completion.info[56] = task_fields[76];
    end
  end

  // descriptor sources in priority order
  assign fifo_room = ~fifo_full;
  assign cf_ready = fifo_room & ~restart_pending;

  always_comb begin
    fifo_push_entry = '0;
    fifo_push = 1'b0;
    if (restart_pending) begin
      fifo_push = fifo_room;
    end else if (cf_valid) begin
      fifo_push = fifo_room;
      fifo_push_entry.desc = cf_desc;
    end else if (task_state == TASK_COMPLETE) begin
      fifo_push = task_done;
      fifo_push_entry.desc = completion;
    end else begin
      fifo_push = take & beat.last & ~beat_is_task;
      fifo_push_entry.has_packet = beat_has_data;
      fifo_push_entry.desc = beat.data[95:0];
      if (beat_has_data) begin
        fifo_push_entry.desc = packet_desc;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_pending <= 1'b1;
    end else if (fifo_room) begin
      restart_pending <= 1'b0;
    end
  end

  pta_place_fifo #(
    .WIDTH($bits(desc_entry_t)),
    .DEPTH(DESC_FIFO_DEPTH)
  ) desc_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(fifo_push),
    .push_data(fifo_push_entry),
    .pop(fifo_pop),
    .head_valid(fifo_head_valid),
    .head_data(fifo_head),
    .full(fifo_full)
  );

  // A packet's descriptor leaves the FIFO only after the packet's last beat has
  // been transferred on the host data channel.
  assign head_eligible = ~fifo_head.has_packet | (sent_packets != released_packets);
  assign fifo_pop = fifo_head_valid & head_eligible & desc_port_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released_packets <= '0;
    end else if (fifo_pop & fifo_head.has_packet) begin
      released_packets <= released_packets + 2'd1;
    end
  end

  // host descriptor channel
  pta_place_port #(
    .WIDTH(96)
  ) desc_port (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(fifo_pop),
    .push_data(fifo_head.desc),
    .push_ready(desc_port_ready),
    .out_valid(host_desc_tvalid),
    .out_data(host_desc_tdata),
    .out_ready(host_desc_tready)
  );

endmodule
