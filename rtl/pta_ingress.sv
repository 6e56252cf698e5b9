module pta_ingress (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             block,
  input  logic [127:0]     ing_tdata,
  input  logic [15:0]      ing_tkeep,
  input  logic [41:0]      ing_tuser,
  input  logic             ing_tlast,
  input  logic             ing_tvalid,
  output logic             ing_tready,
  output logic             in_valid,
  input  logic             in_ready,
  output pta_pkg::in_beat_t in_beat
);

  import pta_pkg::*;

  logic [127:0] port_data;
  logic [15:0] port_keep;
  logic [41:0] port_user;
  logic port_last;
  logic port_valid;
  logic port_ready;

  logic in_packet;
  logic [7:0] packet_conn;
  logic [31:0] packet_seq;
  logic packet_cfg;
  logic packet_clk;

  logic accepted;
  logic start;
  logic arrive;
  logic [15:0] keep_edge;
  logic [4:0] keep_count;
  in_beat_t beat;

  logic head_valid;
  logic [1:0] spare_valid;
  in_beat_t head;
  in_beat_t spare_first;
  in_beat_t spare_second;
  logic head_clk;
  logic first_clk;
  logic second_clk;
  logic head_free;
  logic head_load;
  logic first_load;
  logic second_load;
  logic pop;
  logic [1:0] held_before;
  logic [1:0] held_next;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_data <= '0;
      port_keep <= '0;
      port_user <= '0;
      port_last <= 1'b0;
      port_valid <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      port_data <= ing_tdata;
      port_keep <= ing_tkeep;
      port_user <= ing_tuser;
      port_last <= ing_tlast;
      port_valid <= ing_tvalid;
      port_ready <= ing_tready;
    end
  end

  // packet framing
  assign accepted = port_valid && port_ready;
  assign start = port_user[41];
  assign arrive = accepted && (start || in_packet);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
    end else if (arrive) begin
      in_packet <= !port_last;
    end
  end

  pta_clock_gate packet_gate (
    .clk(clk),
    .enable(accepted && start),
    .scan_en(scan_en),
    .gclk(packet_clk)
  );

  always_ff @(posedge packet_clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_conn <= '0;
      packet_seq <= '0;
      packet_cfg <= 1'b0;
    end else begin
      packet_conn <= port_user[7:0];
      packet_seq <= port_user[39:8];
      packet_cfg <= port_user[40];
    end
  end

  // Keep is contiguous from lane 0 on a segment beat, so the count is read off the edge of the
  // run of ones in two levels of logic.
  assign keep_edge = {1'b0, port_keep[15:1]};

  always_comb begin
    keep_count = '0;
    for (int lane = 0; lane < 16; lane++) begin
      if (port_keep[lane] && !keep_edge[lane]) begin
        keep_count = keep_count | 5'(lane + 1);
      end
    end
  end

  always_comb begin
    beat.data = port_data;
    beat.sop = start;
    beat.eop = port_last;
    beat.cfg = start ? port_user[40] : packet_cfg;
    beat.conn = start ? port_user[7:0] : packet_conn;
    beat.seq = start ? port_user[39:8] : packet_seq;
    beat.count = beat.cfg ? 5'd16 : keep_count;
  end

  // The dispatcher takes every beat from the head register. Two spare registers behind it hold
  // the beats still in flight when the dispatcher stops, because the ready output and the inputs
  // are both registered. Only the load enables depend on the late in_ready.
  assign in_valid = head_valid;
  assign in_beat = head;
  assign pop = head_valid && in_ready;
  assign head_free = !head_valid || pop;

  assign head_load = head_free && (spare_valid[0] || arrive);
  assign first_load = spare_valid[1] ? head_free
                                     : (spare_valid[0] ? head_free && arrive : arrive && !head_free);
  assign second_load = arrive && (spare_valid[1] ? head_free : spare_valid[0] && !head_free);

  pta_clock_gate head_gate (
    .clk(clk),
    .enable(head_load),
    .scan_en(scan_en),
    .gclk(head_clk)
  );

  pta_clock_gate first_gate (
    .clk(clk),
    .enable(first_load),
    .scan_en(scan_en),
    .gclk(first_clk)
  );

  pta_clock_gate second_gate (
    .clk(clk),
    .enable(second_load),
    .scan_en(scan_en),
    .gclk(second_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else begin
      head <= spare_valid[0] ? spare_first : beat;
    end
  end

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_first <= '0;
    end else begin
      spare_first <= spare_valid[1] ? spare_second : beat;
    end
  end

  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_second <= '0;
    end else begin
      spare_second <= beat;
    end
  end

  // Ready stays high only if the beats that may still arrive find room. Both outcomes of the pop
  // are worked out ahead, so that in_ready only selects one.
  assign held_before = 2'(head_valid) + 2'(spare_valid[0]) + 2'(spare_valid[1]) + 2'(arrive);
  assign held_next = held_before - 2'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= '0;
      ing_tready <= 1'b0;
    end else begin
      head_valid <= (held_next != 2'd0);
      spare_valid[0] <= (held_next >= 2'd2);
      spare_valid[1] <= (held_next == 2'd3);
      if (pop) begin
        ing_tready <= !block && (3'(held_before) + 3'(ing_tready) <= 3'd3);
      end else begin
        ing_tready <= !block && (3'(held_before) + 3'(ing_tready) <= 3'd2);
      end
    end
  end

endmodule
