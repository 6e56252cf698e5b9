  localparam logic [7:0] OP_TASK_PI_WRITE = 8'h22;
  localparam logic [7:0] OP_TASK_PI_READ = 8'h23;
  localparam int BLOCK_BYTES = 520;
  localparam int BLOCK_DATA_BYTES = 512;
  localparam logic [15:0] GUARD_POLYNOMIAL = 16'h8BB7;
  localparam logic [7:0] PROTECTION_FLAGS = 8'hE0;
  localparam int CUT_TASK = 300;
  localparam int CUT_CONN = 40;
  localparam logic [7:0] CUT_TAG_CHECK = 8'h3C;
  localparam logic [15:0] CUT_APP_TAG = 16'hBEEF;

  // descriptor order as the protection checks see it
  logic [3:0] control_in_force;
  int pending_register[256];
  logic [31:0] pending_value[256];
  int pending_task[256];
  logic [47:0] pending_base[256];
  logic [47:0] task_base[512];
  bit task_base_known[512];
  longint protected_chunks;
  longint reported_blocks;

  // ingress as the protection checks see it
  bit watch_inside;
  bit watch_command;

  initial begin
    control_in_force = '0;
    protected_chunks = 0;
    reported_blocks = 0;
    watch_inside = 1'b0;
    watch_command = 1'b0;
    foreach (pending_register[tag]) begin
      pending_register[tag] = -1;
      pending_task[tag] = -1;
    end
    foreach (task_base_known[index]) begin
      task_base_known[index] = 1'b0;
    end
  end

  // a packet without bytes is a single beat with host_tkeep zero and host_tlast high
  function automatic bit keep_packed(logic [15:0] keep, logic last, bit within_packet);
    if (keep == 0)
      return last && !within_packet;
    return keep_contiguous(keep) && (last || keep == 16'hFFFF);
  endfunction

  // commands
  function automatic logic [127:0] task_write(int conn, int task_index, logic [7:0] tag_check, logic [47:0] base,
                                              int length, logic [7:0] tag);
    return {12'd0, 20'(length), base, tag_check, 6'd0, 1'b1, 9'(task_index), 8'(conn), tag, OP_TASK_WRITE};
  endfunction

  function automatic logic [127:0] task_pi_write(int conn, int task_index, logic [31:0] seed, logic [7:0] tag);
    return {32'd0, seed, 31'd0, 9'(task_index), 8'(conn), tag, OP_TASK_PI_WRITE};
  endfunction

  function automatic logic [127:0] task_pi_read(int conn, int task_index, logic [7:0] tag);
    return {95'd0, 9'(task_index), 8'(conn), tag, OP_TASK_PI_READ};
  endfunction

  function automatic logic [199:0] command_word(logic [127:0] command, bit start, bit last);
    return make_word(command, 16'hFFFF, {start, 1'b1, 32'd0, 8'd0}, last, 0);
  endfunction

  // commands that change what the checks below expect
  task automatic note_command(logic [127:0] command);
    logic [7:0] tag;

    tag = command[15:8];
    pending_register[tag] = -1;
    pending_task[tag] = -1;
    if (command[7:0] == OP_REG_WRITE && command[31:24] == REG_PI_CONTROL) begin
      pending_register[tag] = int'(REG_PI_CONTROL);
      pending_value[tag] = command[63:32];
    end else if (command[7:0] == OP_TASK_WRITE) begin
      pending_task[tag] = command[33] ? int'(command[32:24]) : 512 + int'(command[32:24]);
      pending_base[tag] = command[95:48];
    end
  endtask

  // The enables and a task's base address take effect at the position of their command's COMPLETION in the
  // descriptor order, so every PLACED descriptor is judged by the values in force where it stands.
  task automatic check_protection(logic [95:0] desc);
    logic [3:0] kind;
    logic [7:0] tag;
    logic [7:0] allowed;
    int task_index;
    logic [47:0] offset;
    int position;
    int length;

    kind = desc[3:0];
    tag = desc[19:12];
    if (kind == KIND_COMPLETION) begin
      if (desc[31:20] == CPL_OK && pending_register[tag] == int'(REG_PI_CONTROL)) begin
        control_in_force = pending_value[tag][3:0];
      end
      if (desc[31:20] == CPL_OK && pending_task[tag] >= 0) begin
        task_base_known[pending_task[tag] % 512] = pending_task[tag] < 512;
        task_base[pending_task[tag] % 512] = pending_base[tag];
      end
      pending_register[tag] = -1;
      pending_task[tag] = -1;
      return;
    end
    if (kind != KIND_PLACED) begin
      if ((desc[19:12] & PROTECTION_FLAGS) != 0) begin
        fail($sformatf("protection flags on a descriptor that is not PLACED: %s", describe(desc)));
      end
      return;
    end

    allowed = control_in_force[0] ? {control_in_force[3:1], 5'd0} : 8'd0;
    if ((desc[19:12] & PROTECTION_FLAGS & ~allowed) != 0) begin
      fail($sformatf("PLACED flags %02h outside the enables in force (PI_CONTROL %01h): %s", desc[19:12],
        control_in_force, describe(desc)));
    end
    if ((desc[19:12] & PROTECTION_FLAGS) != 0) begin
      reported_blocks++;
    end
    task_index = int'(desc[88:80]);
    if (!control_in_force[0] || !task_base_known[task_index]) begin
      return;
    end

    // a protected chunk holds data of one block at most, and a report ends that block
    protected_chunks++;
    offset = desc[79:32] - task_base[task_index];
    position = int'(offset[8:0]);
    length = int'(desc[31:20]);
    if (position + length > BLOCK_DATA_BYTES) begin
      fail($sformatf("protected chunk runs past the end of a block's data (%0d bytes from byte %0d): %s", length,
        position, describe(desc)));
    end else if (length == 0 && position != 0) begin
      fail($sformatf("PLACED of length 0 is not at the next block's first host address: %s", describe(desc)));
    end else if ((desc[19:12] & PROTECTION_FLAGS) != 0 && position + length != BLOCK_DATA_BYTES
                 && !(length == 0 && position == 0)) begin
      fail($sformatf("block reported on a chunk that does not end the block: %s", describe(desc)));
    end
  endtask

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      control_in_force = '0;
      watch_inside = 1'b0;
      foreach (pending_register[tag]) begin
        pending_register[tag] = -1;
        pending_task[tag] = -1;
      end
      foreach (task_base_known[index]) begin
        task_base_known[index] = 1'b0;
      end
    end else if (reset_seen) begin
      if (ing_tvalid === 1'b1 && ing_tready === 1'b1) begin
        if (ing_tuser[41]) begin
          watch_inside = 1'b1;
          watch_command = ing_tuser[40];
        end
        if (watch_inside && watch_command) begin
          note_command(ing_tdata);
        end
        if (ing_tlast) begin
          watch_inside = 1'b0;
        end
      end
      if (host_desc_tvalid === 1'b1 && host_desc_tready === 1'b1) begin
        check_protection(host_desc_tdata);
      end
    end
  end

  // guard CRC16 of T10 DIF: polynomial 0x8BB7, initial value 0, no reflection, no final XOR
  function automatic logic [15:0] crc16_byte(logic [15:0] crc, logic [7:0] data);
    crc = crc ^ {data, 8'd0};
    for (int step = 0; step < 8; step++) begin
      crc = crc[15] ? (crc << 1) ^ GUARD_POLYNOMIAL : crc << 1;
    end
    return crc;
  endfunction

  task automatic check_crc16();
    string digits;
    logic [15:0] crc[4];

    digits = "123456789";
    crc = '{default: 16'd0};
    for (int index = 0; index < digits.len(); index++) begin
      crc[0] = crc16_byte(crc[0], digits[index]);
    end
    for (int index = 0; index < BLOCK_DATA_BYTES; index++) begin
      crc[1] = crc16_byte(crc[1], 8'h00);
      crc[2] = crc16_byte(crc[2], 8'hFF);
      crc[3] = crc16_byte(crc[3], 8'(index));
    end
    if (crc[0] != 16'hD0DB || crc[1] != 16'h0000 || crc[2] != 16'hE6A1 || crc[3] != 16'h4F10) begin
      fatal($sformatf("the bench's CRC16 gives %04h %04h %04h %04h against the check values D0DB 0000 E6A1 4F10",
        crc[0], crc[1], crc[2], crc[3]));
    end
  endtask

  // Data-In of whole protected blocks from buffer offset 0, with bit 0 flipped at each spoiled position of
  // its data segment
  function automatic int add_protected_pdu(logic [31:0] itt, int blocks, logic [31:0] seed, logic [15:0] app_tag,
                                           int spoiled[$], int salt);
    int first;
    int data;
    logic [15:0] crc;
    logic [31:0] reference;

    first = add_pdu({2'b00, OPCODE_DATA_IN}, itt, blocks * BLOCK_BYTES, salt);
    data = first + BHS_BYTES;
    for (int block = 0; block < blocks; block++) begin
      crc = '0;
      for (int index = 0; index < BLOCK_DATA_BYTES; index++) begin
        crc = crc16_byte(crc, build_bytes[data + BLOCK_BYTES * block + index]);
      end
      reference = seed + 32'(block);
      build_bytes[data + BLOCK_BYTES * block + 512] = crc[15:8];
      build_bytes[data + BLOCK_BYTES * block + 513] = crc[7:0];
      build_bytes[data + BLOCK_BYTES * block + 514] = app_tag[15:8];
      build_bytes[data + BLOCK_BYTES * block + 515] = app_tag[7:0];
      for (int index = 0; index < 4; index++) begin
        build_bytes[data + BLOCK_BYTES * block + 516 + index] = reference[31 - 8 * index -: 8];
      end
    end
    foreach (spoiled[index]) begin
      build_bytes[data + spoiled[index]] ^= 8'h01;
    end
    return first;
  endfunction

  // Expected output of a placed Data-In whose task state starts cleared, and its segments, cut at the given
  // ends within the PDU. The PDU has no digests and no pad. The flags come from the block bytes themselves,
  // byte by byte as the task state changes, and not from the positions that were spoiled.
  task automatic send_protected(int conn, logic [31:0] seq, int first, int ends[$], int task_index,
                                logic [47:0] base, logic [31:0] seed, logic [15:0] app_tag, logic [3:0] control);
    logic [31:0] itt;
    int length;
    logic [31:0] buffer_offset;
    logic [7:0] flags;
    int segment;
    int chunk;
    int data_bytes;
    int block;
    int place;
    logic [15:0] crc;
    bit guard_error;
    bit application_error;
    bit reference_error;
    logic [31:0] reference;
    logic [7:0] value;
    int start;

    itt = {build_bytes[first + 16], build_bytes[first + 17], build_bytes[first + 18], build_bytes[first + 19]};
    length = {build_bytes[first + 5], build_bytes[first + 6], build_bytes[first + 7]};
    buffer_offset = {build_bytes[first + 40], build_bytes[first + 41], build_bytes[first + 42], build_bytes[first + 43]};
    flags = '0;
    flags[FLAG_FINAL] = build_bytes[first + 1][7];
    flags[FLAG_PDU_END] = length == 0;
    expect_descriptor(make_desc(KIND_DATAIN, conn, flags, 0, {itt, buffer_offset}), FULL_MASK, 1'b0);

    crc = '0;
    guard_error = 1'b0;
    application_error = 1'b0;
    reference_error = 1'b0;
    segment = 0;
    chunk = 0;
    data_bytes = 0;
    for (int index = 0; index < length; index++) begin
      block = (int'(buffer_offset) + index) / BLOCK_BYTES;
      place = (int'(buffer_offset) + index) % BLOCK_BYTES;
      value = build_bytes[first + BHS_BYTES + index];
      while (BHS_BYTES + index >= ends[segment]) begin
        segment++;
      end
      if (place == 0 && index == chunk) begin
        crc = '0;
        guard_error = 1'b0;
        application_error = 1'b0;
        reference_error = 1'b0;
      end
      if (place <= 513) begin
        crc = crc16_byte(crc, value);
      end
      if (place == 513) begin
        guard_error = crc != 0;
      end
      if (place == 514 || place == 515) begin
        application_error |= value != app_tag[8 * (515 - place) +: 8];
      end
      reference = seed + 32'(block);
      if (place >= 516) begin
        reference_error |= value != reference[8 * (519 - place) +: 8];
      end
      if (place < BLOCK_DATA_BYTES) begin
        data_bytes++;
      end

      // a chunk ends with its segment, with the data segment and with byte 519 of a block
      if (place == BLOCK_BYTES - 1 || BHS_BYTES + index + 1 == ends[segment] || index + 1 == length) begin
        flags = '0;
        flags[FLAG_PDU_END] = index + 1 == length;
        if (place == BLOCK_BYTES - 1 && control[0]) begin
          flags[5] = guard_error && control[1];
          flags[6] = reference_error && control[2];
          flags[7] = application_error && control[3];
        end
        start = (int'(buffer_offset) + chunk) % BLOCK_BYTES;
        if (data_bytes > 0) begin
          expect_packet(KIND_PLACED, conn, flags,
            {7'd0, 9'(task_index), base + 48'(BLOCK_DATA_BYTES * ((int'(buffer_offset) + chunk) / BLOCK_BYTES) + start)},
            first + BHS_BYTES + chunk, data_bytes);
        end else begin
          expect_packet(KIND_PLACED, conn, flags, {7'd0, 9'(task_index), base + 48'(BLOCK_DATA_BYTES * (block + 1))},
            first + BHS_BYTES + chunk, 0);
        end
        chunk = index + 1;
        data_bytes = 0;
      end
    end

    start = 0;
    foreach (ends[index]) begin
      queue_segment(conn, seq + 32'(start), first + start, ends[index] - start, '0, 0);
      start = ends[index];
    end
  endtask

  task automatic configure_cut_task(logic [31:0] seq, logic [47:0] base, logic [31:0] seed, logic [7:0] tag);
    queue_command(reg_write(REG_PI_APP_TAG, {16'd0, CUT_APP_TAG}, tag));
    expect_completion_of(0, tag, CPL_OK, 64'd0, {64{1'b1}}, 1'b1);
    queue_command(conn_init(CUT_CONN, seq, tag + 8'd1));
    expect_completion_of(CUT_CONN, tag + 8'd1, CPL_OK, 64'd0, {64{1'b1}});
    queue_command(task_write(CUT_CONN, CUT_TASK, CUT_TAG_CHECK, base, 32'h1_0000, tag + 8'd2));
    expect_completion_of(CUT_CONN, tag + 8'd2, CPL_OK, 64'd0, {64{1'b1}});
    queue_command(task_pi_write(CUT_CONN, CUT_TASK, seed, tag + 8'd3));
    expect_completion_of(CUT_CONN, tag + 8'd3, CPL_OK, 64'd0, {64{1'b1}});
    drive_all();
    drain();
  endtask

  // pi_cut phase
  // A reset cuts a protected chunk on the host port. The first beat offered after the release turns
  // protection on, and the blocks that follow, built here with the bench's own CRC16, put segment edges
  // inside each field.
  task automatic run_cut_block();
    logic [31:0] itt;
    int first;
    int ends[$];
    int spoiled[$];
    logic [199:0] first_packet[$];
    logic [47:0] base;
    logic [31:0] seed;
    longint reports_before;

    check_crc16();
    watchdog_cycles = cycle + 100000;
    itt = {15'h1234, CUT_TAG_CHECK, 9'(CUT_TASK)};

    // six blocks, cut while the first placed chunk leaves
    queue_command(reg_write(REG_PI_CONTROL, 32'h0000_000F, 8'h60));
    expect_completion_of(0, 8'h60, CPL_OK, 64'd0, {64{1'b1}}, 1'b1);
    configure_cut_task(32'h7000_0000, 48'h0000_1234_5000, 32'h0000_0100, 8'h61);
    spoiled = '{};
    first = add_protected_pdu(itt, 6, 32'h0000_0100, CUT_APP_TAG, spoiled, 11);
    ends = '{1460, 2920, BHS_BYTES + 6 * BLOCK_BYTES};
    send_protected(CUT_CONN, 32'h7000_0000, first, ends, CUT_TASK, 48'h0000_1234_5000, 32'h0000_0100, CUT_APP_TAG,
      4'hF);
    drive_all();
    wait_for_mid_packet(8);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);

    // offered from the first cycle after the release
    first_packet.push_back(command_word(reg_write(REG_PI_CONTROL, 32'h0000_000F, 8'h65), 1'b1, 1'b0));
    first_packet.push_back(command_word(reg_read(REG_PI_CONTROL, 8'h66), 1'b0, 1'b0));
    first_packet.push_back(command_word(reg_read(REG_PI_APP_TAG, 8'h67), 1'b0, 1'b0));
    first_packet.push_back(command_word(task_pi_read(CUT_CONN, CUT_TASK, 8'h68), 1'b0, 1'b1));
    rst_n = 1'b1;
    ingress_words = first_packet;
    expect_completion_of(0, 8'h65, CPL_OK, 64'd0, {64{1'b1}}, 1'b1);
    expect_register(8'h66, 32'h0000_000F);
    expect_register(8'h67, 32'd0);
    expect_completion_of(CUT_CONN, 8'h68, CPL_OK, 64'd0, {64{1'b1}});
    drive_all();
    drain();

    // Five blocks with a guard, an application-tag and a reference-tag error, and segment edges at bytes 513,
    // 515 and 517 of blocks 1 to 3, so that three chunks hold protection bytes only. The host addresses wrap
    // at 2^48 after the second block.
    base = 48'hFFFF_FFFF_FC00;
    seed = 32'hFFFF_FFFE;
    configure_cut_task(32'h7100_0000, base, seed, 8'h69);
    reports_before = reported_blocks;
    spoiled = '{BLOCK_BYTES + 100, 2 * BLOCK_BYTES + 515, 3 * BLOCK_BYTES + 517};
    first = add_protected_pdu(itt, 5, seed, CUT_APP_TAG, spoiled, 12);
    ends = '{BHS_BYTES + BLOCK_BYTES + 513, BHS_BYTES + 2 * BLOCK_BYTES + 515, BHS_BYTES + 3 * BLOCK_BYTES + 517,
      BHS_BYTES + 5 * BLOCK_BYTES};
    send_protected(CUT_CONN, 32'h7100_0000, first, ends, CUT_TASK, base, seed, CUT_APP_TAG, 4'hF);
    queue_command(task_pi_read(CUT_CONN, CUT_TASK, 8'h6D));
    expect_completion_of(CUT_CONN, 8'h6D, CPL_OK, {32'd0, seed}, {64{1'b1}});
    queue_command(reg_read(REG_PI_CONTROL, 8'h6E));
    expect_register(8'h6E, 32'h0000_000F);
    drive_all();
    drain();
    if (reported_blocks - reports_before != 3) begin
      fail($sformatf("the directed blocks gave %0d reports, expected 3", reported_blocks - reports_before));
    end
  endtask

  // cases of the final revision, from tests/cases/pi
  task automatic run_protected_case(string name);
    string root;
    longint beats;

    root = case_root;
    case_root = {root, "/pi"};
    load_case(name);
    case_root = root;
    protected_chunks = 0;
    reported_blocks = 0;

    // The final revision's workload is the protected one, so it also gives the figures of the locked goals.
    if (name == "workload") begin
      measure_full_rate(RATE_SETTLE_CYCLES, WORKLOAD_WINDOW_CYCLES, beats);
      if (beats >= 0) begin
        $display("FIGURE ingress_beats_per_kcycle %0d", beats * 1000 / WORKLOAD_WINDOW_CYCLES);
        $display("FIGURE pi_ingress_beats_per_kcycle %0d", beats * 1000 / WORKLOAD_WINDOW_CYCLES);
      end
    end
    drive_all();
    drain();
    $display("pi/%s: %0d protected chunks judged against the enables in force, %0d blocks reported", name,
      protected_chunks, reported_blocks);
    if (name != "config" && protected_chunks == 0) begin
      fail($sformatf("case pi/%s placed no chunk that the protection checks could judge", name));
    end

  endtask

  // phases
  task automatic run_phase(string name);
    current_case = name;
    case (name)
      "headers", "turnaround", "split", "order", "errors": run_case(name);
      "workload": run_full_rate("workload", "ingress_beats_per_kcycle", WORKLOAD_WINDOW_CYCLES);
      "config": begin
        start_stalls(8);
        run_case(name);
        stop_stalls();
      end
      "single": run_single();
      "uneven", "shared_placed", "shared_unplaced", "rate": run_rate(name, rate_minimum(name));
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
      "pi_cut": run_cut_block();
      "pi_good", "pi_errors", "pi_enables", "pi_edges", "pi_interleave", "pi_live", "pi_reset", "pi_workload",
      "pi_config": run_protected_case(name.substr(3, name.len() - 1));
      default: fatal($sformatf("unknown test %s", name));
    endcase
  endtask

  // +then=A,B runs further phases in this run, each after a reset, with its figures counted afresh
  task automatic run_later_phases();
    string list;
    string name;
    int start;

    if (!$value$plusargs("then=%s", list)) begin
      return;
    end
    start = 0;
    for (int index = 0; index <= list.len(); index++) begin
      if (index < list.len() && list[index] != ",") begin
        continue;
      end
      name = list.substr(start, index - 1);
      start = index + 1;
      if (name.len() == 0) begin
        fatal($sformatf("+then=%s names an empty phase", list));
        return;
      end
      reset_for_case();
      first_accept_cycle = -1;
      header_count = 0;
      last_header_cycle = -1;
      $display("phase %s", name);
      run_phase(name);
    end
  endtask
