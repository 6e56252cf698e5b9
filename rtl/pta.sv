module pta #(
  parameter int ENGINES = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [127:0] ing_tdata,
  input  logic [15:0] ing_tkeep,
  input  logic [41:0] ing_tuser,
  input  logic ing_tlast,
  input  logic ing_tvalid,
  output logic ing_tready,
  output logic [127:0] host_tdata,
  output logic [15:0] host_tkeep,
  output logic host_tlast,
  output logic host_tvalid,
  input  logic host_tready,
  output logic [95:0] host_desc_tdata,
  output logic host_desc_tvalid,
  input  logic host_desc_tready,
  input  logic scan_en,
  input  logic test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out,
  input  logic bist_en,
  input  logic [3:0] bist_sel,
  input  logic [8:0] bist_addr,
  input  logic [63:0] bist_wdata,
  input  logic bist_we,
  input  logic bist_re,
  output logic [63:0] bist_rdata
);

  import pta_pkg::*;

  localparam int THREADS = 2 * ENGINES;

  // unit resets
  localparam int RESET_INGRESS = 0;
  localparam int RESET_DISPATCH = 1;
  localparam int RESET_SEGBUF = 2;
  localparam int RESET_CTXARB = 3;
  localparam int RESET_PLACE = 4;
  localparam int RESET_CONFIG = 5;
  localparam int RESET_BIST = 6;
  localparam int RESET_ENGINE = 7;
  localparam int RESET_UNITS = RESET_ENGINE + ENGINES;

  logic [RESET_UNITS-1:0] rst_unit_n;
  logic block;
  logic sweep_busy;
  logic bist_active;
  bist_cmd_t bist;
  logic [127:0] segbuf_q;
  logic [255:0] ctx_q;

  logic in_valid;
  logic in_ready;
  in_beat_t in_beat;

  logic cfg_valid;
  logic cfg_ready;
  logic [127:0] cfg_cmd;
  logic rb_valid;
  logic [7:0] rb_tag;
  logic [7:0] rb_conn;
  logic [3:0] rb_status;
  logic overlong_event;
  logic cf_valid;
  logic cf_ready;
  desc_t cf_desc;

  logic buf_wr_en;
  logic [8:0] buf_wr_addr;
  logic [127:0] buf_wr_data;
  logic buf_rd_en;
  logic [8:0] buf_rd_addr;
  line_tag_t buf_rd_tag;
  logic bus_valid;
  logic [127:0] bus_data;
  line_tag_t bus_tag;

  logic [ENGINES-1:0] q_valid;
  logic [ENGINES-1:0] q_thread;
  seg_rec_t [ENGINES-1:0] q_rec;
  logic [THREADS-1:0] q_pop;
  logic [ENGINES-1:0] rq_valid;
  logic [ENGINES-1:0] rq_ready;
  read_req_t [ENGINES-1:0] rq;
  logic [ENGINES-1:0] line_pop;
  page_op_t [ENGINES-1:0] page_op;
  logic [ENGINES-1:0] resv_ack;
  logic [ENGINES-1:0] resv_ok;
  logic [ENGINES-1:0] relink_done;
  logic [ENGINES-1:0] mk_done;
  logic [ENGINES-1:0] mk_busy;

  logic [ENGINES-1:0] cc_req;
  logic [ENGINES-1:0] cc_we;
  logic [ENGINES-1:0][7:0] cc_addr;
  logic [ENGINES-1:0][63:0] cc_wdata;
  logic [ENGINES-1:0] cc_gnt;
  logic [ENGINES-1:0] cc_rvalid;
  logic [127:0] cc_rdata;
  logic [ENGINES-1:0] tk_req;
  logic [ENGINES-1:0][8:0] tk_addr;
  logic [ENGINES-1:0] tk_gnt;
  logic [ENGINES-1:0] tk_rvalid;
  logic [127:0] tk_rdata;

  logic pl_req;
  logic pl_we;
  logic [8:0] pl_addr;
  logic [127:0] pl_wdata;
  logic pl_gnt;
  logic pl_rvalid;

  logic [ENGINES-1:0] ob_valid;
  logic [ENGINES-1:0] ob_ready;
  out_beat_t [ENGINES-1:0] ob;
  logic [ENGINES-1:0] unframe_event;
  logic [ENGINES-1:0] host_engine;
  logic [ENGINES-1:0] next_engine;
  logic host_start;
  logic [ENGINES-1:0][ARRIVAL_BITS-1:0] engine_arrival;
  logic [ENGINES-1:0] engine_busy;
  logic [ENGINES-1:0] task_applied;

  // reset and test
  pta_reset_sync #(
    .UNITS(RESET_UNITS)
  ) reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_unit_n(rst_unit_n)
  );

  // Scan chains are stitched after placement, so scan_in stays open here.
  assign scan_out = '0;

  assign block = sweep_busy | bist_active;

  // ingress and dispatch
  pta_ingress ingress (
    .clk(clk),
    .rst_n(rst_unit_n[RESET_INGRESS]),
    .scan_en(scan_en),
    .block(block),
    .ing_tdata(ing_tdata),
    .ing_tkeep(ing_tkeep),
    .ing_tuser(ing_tuser),
    .ing_tlast(ing_tlast),
    .ing_tvalid(ing_tvalid),
    .ing_tready(ing_tready),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_beat(in_beat)
  );

  pta_dispatch #(
    .ENGINES(ENGINES)
  ) dispatch (
    .clk(clk),
    .rst_n(rst_unit_n[RESET_DISPATCH]),
    .scan_en(scan_en),
    .block(block),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_beat(in_beat),
    .cfg_valid(cfg_valid),
    .cfg_ready(cfg_ready),
    .cfg_cmd(cfg_cmd),
    .rb_valid(rb_valid),
    .rb_tag(rb_tag),
    .rb_conn(rb_conn),
    .rb_status(rb_status),
    .overlong_event(overlong_event),
    .buf_wr_en(buf_wr_en),
    .buf_wr_addr(buf_wr_addr),
    .buf_wr_data(buf_wr_data),
    .buf_rd_en(buf_rd_en),
    .buf_rd_addr(buf_rd_addr),
    .buf_rd_tag(buf_rd_tag),
    .q_valid(q_valid),
    .q_thread(q_thread),
    .q_rec(q_rec),
    .q_pop(q_pop),
    .rq_valid(rq_valid),
    .rq_ready(rq_ready),
    .rq(rq),
    .line_pop(line_pop),
    .page_op(page_op),
    .resv_ack(resv_ack),
    .resv_ok(resv_ok),
    .relink_done(relink_done),
    .mk_done(mk_done),
    .mk_busy(mk_busy),
    .host_engine(host_engine),
    .next_engine(next_engine),
    .host_start(host_start),
    .engine_arrival(engine_arrival),
    .engine_busy(engine_busy)
  );

  pta_segbuf segbuf (
    .clk(clk),
    .rst_n(rst_unit_n[RESET_SEGBUF]),
    .wr_en(buf_wr_en),
    .wr_addr(buf_wr_addr),
    .wr_data(buf_wr_data),
    .rd_en(buf_rd_en),
    .rd_addr(buf_rd_addr),
    .rd_tag(buf_rd_tag),
    .bus_valid(bus_valid),
    .bus_data(bus_data),
    .bus_tag(bus_tag),
    .bist(bist),
    .bist_q(segbuf_q)
  );

  // framing engines
  for (genvar engine = 0; engine < ENGINES; engine++) begin : engines
    pta_framer #(
      .ENGINE_ID(engine)
    ) framer (
      .clk(clk),
      .rst_n(rst_unit_n[RESET_ENGINE + engine]),
      .scan_en(scan_en),
      .block(block),
      .q_valid(q_valid[engine]),
      .q_thread(q_thread[engine]),
      .q_rec(q_rec[engine]),
      .q_pop(q_pop[2*engine +: 2]),
      .rq_valid(rq_valid[engine]),
      .rq_ready(rq_ready[engine]),
      .rq(rq[engine]),
      .bus_valid(bus_valid),
      .bus_data(bus_data),
      .bus_tag(bus_tag),
      .line_pop(line_pop[engine]),
      .page_op(page_op[engine]),
      .resv_ack(resv_ack[engine]),
      .resv_ok(resv_ok[engine]),
      .relink_done(relink_done[engine]),
      .mk_done(mk_done[engine]),
      .mk_busy(mk_busy[engine]),
      .cc_req(cc_req[engine]),
      .cc_we(cc_we[engine]),
      .cc_addr(cc_addr[engine]),
      .cc_wdata(cc_wdata[engine]),
      .cc_gnt(cc_gnt[engine]),
      .cc_rvalid(cc_rvalid[engine]),
      .cc_rdata(cc_rdata),
      .tk_req(tk_req[engine]),
      .tk_addr(tk_addr[engine]),
      .tk_gnt(tk_gnt[engine]),
      .tk_rvalid(tk_rvalid[engine]),
      .tk_rdata(tk_rdata[TASK_FIELD_BITS-1:0]),
      .ob_valid(ob_valid[engine]),
      .ob_ready(ob_ready[engine]),
      .ob(ob[engine]),
      .task_applied(task_applied[engine]),
      .unframe_event(unframe_event[engine])
    );
  end

  // contexts, placement and configuration
  pta_ctxarb #(
    .ENGINES(ENGINES)
  ) ctxarb (
    .clk(clk),
    .rst_n(rst_unit_n[RESET_CTXARB]),
    .scan_en(scan_en),
    .cc_req(cc_req),
    .cc_we(cc_we),
    .cc_addr(cc_addr),
    .cc_wdata(cc_wdata),
    .cc_gnt(cc_gnt),
    .cc_rvalid(cc_rvalid),
    .cc_rdata(cc_rdata),
    .tk_req(tk_req),
    .tk_addr(tk_addr),
    .tk_gnt(tk_gnt),
    .tk_rvalid(tk_rvalid),
    .tk_rdata(tk_rdata),
    .pl_req(pl_req),
    .pl_we(pl_we),
    .pl_addr(pl_addr),
    .pl_wdata(pl_wdata),
    .pl_gnt(pl_gnt),
    .pl_rvalid(pl_rvalid),
    .bist(bist),
    .bist_q(ctx_q),
    .sweep_busy(sweep_busy)
  );

  pta_place #(
    .ENGINES(ENGINES)
  ) place (
    .clk(clk),
    .rst_n(rst_unit_n[RESET_PLACE]),
    .scan_en(scan_en),
    .ob_valid(ob_valid),
    .ob_ready(ob_ready),
    .ob(ob),
    .cf_valid(cf_valid),
    .cf_ready(cf_ready),
    .cf_desc(cf_desc),
    .pl_req(pl_req),
    .pl_we(pl_we),
    .pl_addr(pl_addr),
    .pl_wdata(pl_wdata),
    .pl_gnt(pl_gnt),
    .pl_rvalid(pl_rvalid),
    .pl_rdata(tk_rdata),
    .host_tdata(host_tdata),
    .host_tkeep(host_tkeep),
    .host_tlast(host_tlast),
    .host_tvalid(host_tvalid),
    .host_tready(host_tready),
    .host_desc_tdata(host_desc_tdata),
    .host_desc_tvalid(host_desc_tvalid),
    .host_desc_tready(host_desc_tready),
    .host_engine(host_engine),
    .next_engine(next_engine),
    .host_start(host_start),
    .engine_arrival(engine_arrival),
    .engine_busy(engine_busy),
    .task_applied(task_applied)
  );

  pta_config #(
    .ENGINES(ENGINES)
  ) config_unit (
    .clk(clk),
    .rst_n(rst_unit_n[RESET_CONFIG]),
    .cfg_valid(cfg_valid),
    .cfg_ready(cfg_ready),
    .cfg_cmd(cfg_cmd),
    .rb_valid(rb_valid),
    .rb_tag(rb_tag),
    .rb_conn(rb_conn),
    .rb_status(rb_status),
    .overlong_event(overlong_event),
    .unframe_event(unframe_event),
    .cf_valid(cf_valid),
    .cf_ready(cf_ready),
    .cf_desc(cf_desc)
  );

  // SRAM BIST port
  pta_bist bist_port (
    .clk(clk),
    .rst_n(rst_unit_n[RESET_BIST]),
    .bist_en(bist_en),
    .bist_sel(bist_sel),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_rdata(bist_rdata),
    .bist(bist),
    .bist_active(bist_active),
    .segbuf_q(segbuf_q),
    .ctx_q(ctx_q)
  );

endmodule
