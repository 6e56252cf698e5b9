module pta_ctxarb #(
  parameter int ENGINES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [ENGINES-1:0] cc_req,
  input  logic [ENGINES-1:0] cc_we,
  input  logic [ENGINES-1:0][7:0] cc_addr,
  input  logic [ENGINES-1:0][63:0] cc_wdata,
  output logic [ENGINES-1:0] cc_gnt,
  output logic [ENGINES-1:0] cc_rvalid,
  output logic [127:0] cc_rdata,
  input  logic [ENGINES-1:0] tk_req,
  input  logic [ENGINES-1:0][8:0] tk_addr,
  output logic [ENGINES-1:0] tk_gnt,
  output logic [ENGINES-1:0] tk_rvalid,
  output logic [127:0] tk_rdata,
  input  logic pl_req,
  input  logic pl_we,
  input  logic [8:0] pl_addr,
  input  logic [127:0] pl_wdata,
  output logic pl_gnt,
  output logic pl_rvalid,
  input  pta_pkg::bist_cmd_t bist,
  output logic [255:0] bist_q,
  output logic sweep_busy
);

  localparam int INDEX_BITS = $clog2(ENGINES);
  localparam int UNFRAMED_BIT = 32;

  logic [8:0] sweep_index;
  logic sweep_step;
  logic grant_allowed;
  logic [INDEX_BITS-1:0] conn_last;
  logic [INDEX_BITS-1:0] task_last;
  logic [ENGINES-1:0] conn_pick;
  logic [ENGINES-1:0] task_pick;
  logic [INDEX_BITS-1:0] conn_pick_index;
  logic [INDEX_BITS-1:0] task_pick_index;

  logic conn_enable;
  logic conn_write;
  logic [7:0] conn_address;
  logic [127:0] conn_wdata;
  logic [7:0] conn_address_next;
  logic [127:0] conn_wdata_next;
  logic task_enable;
  logic task_write;
  logic [8:0] task_address;
  logic [127:0] task_wdata;
  logic [8:0] task_address_next;

  logic [63:0] conn_low_dout;
  logic [63:0] conn_high_dout;
  logic [63:0] task_low_dout;
  logic [63:0] task_high_dout;
  logic [127:0] conn_capture;
  logic [127:0] task_capture;

  logic [2:0][ENGINES-1:0] conn_read_pipe;
  logic [1:0][ENGINES-1:0] task_read_pipe;
  logic [2:0] place_read_pipe;

  // reset sweep
  assign sweep_step = sweep_busy & ~bist.active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_busy <= 1'b1;
      sweep_index <= '0;
    end else if (sweep_step) begin
      sweep_index <= sweep_index + 9'd1;
      if (sweep_index == 9'd511) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  // An access granted in the cycle before bist.active rises meets the macro in
  // BIST mode and is lost. The reset that must follow BIST sweeps the contexts.
  assign grant_allowed = ~sweep_busy & ~bist.active;

  // engine request registers
  // Engine requests cross the band, so they are registered here and arbitrated
  // from the copies. An engine holds its request until it is granted, so the
  // copy taken in the cycle of a grant is stale and is masked for one cycle. A
  // request that its engine has withdrawn since is not granted, which the
  // engine's live request decides after the pick.
  logic [ENGINES-1:0] conn_held;
  logic [ENGINES-1:0] conn_granted;
  logic [ENGINES-1:0] conn_held_we;
  logic [ENGINES-1:0][7:0] conn_held_address;
  logic [ENGINES-1:0][63:0] conn_held_low;
  logic [ENGINES-1:0][63:0] conn_held_high;
  logic [ENGINES-1:0] conn_valid;
  logic [ENGINES-1:0] task_held;
  logic [ENGINES-1:0] task_granted;
  logic [ENGINES-1:0][8:0] task_held_address;
  logic [ENGINES-1:0] task_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      conn_held <= '0;
      conn_granted <= '0;
      task_held <= '0;
      task_granted <= '0;
    end else begin
      conn_held <= cc_req;
      conn_granted <= cc_gnt;
      task_held <= tk_req;
      task_granted <= tk_gnt;
    end
  end

  // An engine sends the high half of its write data while it has no request and the low half with the
  // request, so the high half is the one sent in the cycle before the request rose.
  for (genvar i = 0; i < ENGINES; i++) begin : request
    logic conn_clk;
    logic high_clk;
    logic task_clk;

    pta_clock_gate conn_gate (
      .clk(clk),
      .enable(cc_req[i]),
      .scan_en(scan_en),
      .gclk(conn_clk)
    );

    always_ff @(posedge conn_clk) begin
      conn_held_we[i] <= cc_we[i];
      conn_held_address[i] <= cc_addr[i];
      conn_held_low[i] <= cc_wdata[i];
    end

    pta_clock_gate high_gate (
      .clk(clk),
      .enable(!cc_req[i]),
      .scan_en(scan_en),
      .gclk(high_clk)
    );

    always_ff @(posedge high_clk)
      conn_held_high[i] <= cc_wdata[i];

    pta_clock_gate task_gate (
      .clk(clk),
      .enable(tk_req[i]),
      .scan_en(scan_en),
      .gclk(task_clk)
    );

    always_ff @(posedge task_clk)
      task_held_address[i] <= tk_addr[i];
  end

  assign conn_valid = conn_held & ~conn_granted;
  assign task_valid = task_held & ~task_granted;

  // round-robin picks
  always_comb begin
    conn_pick = '0;
    conn_pick_index = conn_last;
    for (int offset = ENGINES; offset >= 1; offset--) begin
      logic [INDEX_BITS-1:0] candidate;
      candidate = INDEX_BITS'((int'(conn_last) + offset) % ENGINES);
      if (conn_valid[candidate]) begin
        conn_pick = '0;
        conn_pick[candidate] = 1'b1;
        conn_pick_index = candidate;
      end
    end
  end

  always_comb begin
    task_pick = '0;
    task_pick_index = task_last;
    for (int offset = ENGINES; offset >= 1; offset--) begin
      logic [INDEX_BITS-1:0] candidate;
      candidate = INDEX_BITS'((int'(task_last) + offset) % ENGINES);
      if (task_valid[candidate]) begin
        task_pick = '0;
        task_pick[candidate] = 1'b1;
        task_pick_index = candidate;
      end
    end
  end

  // grants
  assign cc_gnt = grant_allowed ? conn_pick & cc_req : '0;
  assign pl_gnt = grant_allowed & pl_req;
  assign tk_gnt = (grant_allowed & ~pl_req) ? task_pick & tk_req : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      conn_last <= INDEX_BITS'(ENGINES - 1);
      task_last <= INDEX_BITS'(ENGINES - 1);
    end else begin
      if (|cc_gnt) begin
        conn_last <= conn_pick_index;
      end
      if (|tk_gnt) begin
        task_last <= task_pick_index;
      end
    end
  end

  // granted request
  always_comb begin
    conn_address_next = '0;
    conn_wdata_next = '0;
    for (int i = 0; i < ENGINES; i++) begin
      if (conn_pick[i] & grant_allowed) begin
        conn_address_next = conn_address_next | conn_held_address[i];
        conn_wdata_next = conn_wdata_next | {conn_held_high[i], conn_held_low[i]};
      end
    end
    if (sweep_step) begin
      conn_address_next = conn_address_next | sweep_index[7:0];
      conn_wdata_next[UNFRAMED_BIT] = 1'b1;
    end
  end

  always_comb begin
    task_address_next = '0;
    for (int i = 0; i < ENGINES; i++) begin
      if (task_pick[i] & grant_allowed & ~pl_req) begin
        task_address_next = task_address_next | task_held_address[i];
      end
    end
    if (pl_gnt) begin
      task_address_next = task_address_next | pl_addr;
    end
    if (sweep_step) begin
      task_address_next = task_address_next | sweep_index;
    end
  end

  // macro input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      conn_enable <= 1'b0;
      conn_write <= 1'b0;
      conn_address <= '0;
      conn_wdata <= '0;
      task_enable <= 1'b0;
      task_write <= 1'b0;
      task_address <= '0;
    end else begin
      conn_enable <= (|cc_gnt) | (sweep_step & ~sweep_index[8]);
      conn_write <= (|(cc_gnt & conn_held_we)) | sweep_step;
      conn_address <= conn_address_next;
      conn_wdata <= conn_wdata_next;
      task_enable <= (|tk_gnt) | pl_gnt | sweep_step;
      task_write <= (pl_gnt & pl_we) | sweep_step;
      task_address <= task_address_next;
    end
  end

  // The task write data loads only on a placement grant. The sweep that follows every reset
  // writes zeros, which the register then still holds, because no placement grant can come
  // before the sweep ends.
  logic wdata_clk;

  pta_clock_gate wdata_gate (
    .clk(clk),
    .enable(pl_gnt),
    .scan_en(scan_en),
    .gclk(wdata_clk)
  );

  always_ff @(posedge wdata_clk or negedge rst_n) begin
    if (!rst_n)
      task_wdata <= '0;
    else
      task_wdata <= pl_wdata;
  end

  // a sweep write finds the data register at zero
  assert property (@(posedge clk) disable iff (!rst_n) sweep_step |-> !pl_gnt && task_wdata == '0);

  // read return, with task_granted as the first stage of the task reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      conn_read_pipe <= '0;
      task_read_pipe <= '0;
      place_read_pipe <= '0;
    end else begin
      conn_read_pipe <= {conn_read_pipe[1:0], cc_gnt & ~conn_held_we};
      task_read_pipe <= {task_read_pipe[0], task_granted};
      place_read_pipe <= {place_read_pipe[1:0], pl_gnt & ~pl_we};
    end
  end

  assign cc_rvalid = conn_read_pipe[2];
  assign tk_rvalid = task_read_pipe[1];
  assign pl_rvalid = place_read_pipe[2];

  // connection context macros
  pta_sram_1p256x64 conn_low (
    .clk(clk),
    .en(conn_enable),
    .we(conn_write),
    .addr(conn_address),
    .wdata(conn_wdata[63:0]),
    .rdata(conn_low_dout),
    .bist_en(bist.active),
    .bist_wr(bist.wr & bist.select[4]),
    .bist_rd(bist.rd & bist.select[4]),
    .bist_addr(bist.addr[7:0]),
    .bist_wdata(bist.wdata)
  );

  pta_sram_1p256x64 conn_high (
    .clk(clk),
    .en(conn_enable),
    .we(conn_write),
    .addr(conn_address),
    .wdata(conn_wdata[127:64]),
    .rdata(conn_high_dout),
    .bist_en(bist.active),
    .bist_wr(bist.wr & bist.select[5]),
    .bist_rd(bist.rd & bist.select[5]),
    .bist_addr(bist.addr[7:0]),
    .bist_wdata(bist.wdata)
  );

  // task context macros
  pta_sram_1p512x64 task_low (
    .clk(clk),
    .en(task_enable),
    .we(task_write),
    .addr(task_address),
    .wdata(task_wdata[63:0]),
    .rdata(task_low_dout),
    .bist_en(bist.active),
    .bist_wr(bist.wr & bist.select[6]),
    .bist_rd(bist.rd & bist.select[6]),
    .bist_addr(bist.addr),
    .bist_wdata(bist.wdata)
  );

  pta_sram_1p512x64 task_high (
    .clk(clk),
    .en(task_enable),
    .we(task_write),
    .addr(task_address),
    .wdata(task_wdata[127:64]),
    .rdata(task_high_dout),
    .bist_en(bist.active),
    .bist_wr(bist.wr & bist.select[7]),
    .bist_rd(bist.rd & bist.select[7]),
    .bist_addr(bist.addr),
    .bist_wdata(bist.wdata)
  );

  // The macro clock to output leaves about 1.2 ns of the cycle, so each
  // output goes into its capture flop with no logic in front.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      conn_capture <= '0;
      task_capture <= '0;
    end else begin
      conn_capture <= {conn_high_dout, conn_low_dout};
      task_capture <= {task_high_dout, task_low_dout};
    end
  end

  assign cc_rdata = conn_capture;
  assign tk_rdata = task_capture;
  assign bist_q = {task_capture, conn_capture};

endmodule
