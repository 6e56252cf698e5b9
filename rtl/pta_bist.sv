module pta_bist (
  input  logic clk,
  input  logic rst_n,
  input  logic bist_en,
  input  logic [3:0] bist_sel,
  input  logic [8:0] bist_addr,
  input  logic [63:0] bist_wdata,
  input  logic bist_we,
  input  logic bist_re,
  output logic [63:0] bist_rdata,
  output pta_pkg::bist_cmd_t bist,
  output logic bist_active,
  input  logic [127:0] segbuf_q,
  input  logic [255:0] ctx_q
);

  logic enable_port;
  logic [3:0] select_port;
  logic [8:0] address_port;
  logic [63:0] wdata_port;
  logic write_port;
  logic read_port;
  logic [7:0] select_decoded;
  logic [2:0] select_index;
  logic read_macro;
  logic read_capture;
  logic hit_macro;
  logic hit_capture;
  logic [2:0] index_macro;
  logic [2:0] index_capture;
  logic [31:0] segbuf_word;
  logic [31:0] ctx_low_word;
  logic [31:0] ctx_high_word;
  logic [63:0] read_word;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_port <= 1'b0;
      select_port <= '0;
      address_port <= '0;
      wdata_port <= '0;
      write_port <= 1'b0;
      read_port <= 1'b0;
    end else begin
      enable_port <= bist_en;
      select_port <= bist_sel;
      address_port <= bist_addr;
      wdata_port <= bist_wdata;
      write_port <= bist_we;
      read_port <= bist_re;
    end
  end

  assign bist_active = enable_port;

  // selects 8 to 15 reach no macro
  always_comb begin
    select_decoded = '0;
    if (!select_port[3]) begin
      select_decoded[select_port[2:0]] = 1'b1;
    end
  end

  // macro command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist <= '0;
    end else begin
      bist.active <= enable_port;
      bist.select <= enable_port ? select_decoded : 8'd0;
      bist.wr <= enable_port & write_port;
      bist.rd <= enable_port & read_port & ~write_port;
      bist.addr <= address_port;
      bist.wdata <= wdata_port;
    end
  end

  // read select delay line
  // The macro number travels encoded, since the captured word is picked by four-way muxes.
  always_comb begin
    select_index = '0;
    for (int i = 0; i < 8; i++) begin
      if (bist.select[i]) begin
        select_index = select_index | 3'(i);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_macro <= 1'b0;
      hit_macro <= 1'b0;
      index_macro <= '0;
      read_capture <= 1'b0;
      hit_capture <= 1'b0;
      index_capture <= '0;
    end else begin
      read_macro <= bist.rd;
      hit_macro <= |bist.select;
      index_macro <= select_index;
      read_capture <= read_macro;
      hit_capture <= hit_macro;
      index_capture <= index_macro;
    end
  end

  // captured word of the read macro
  for (genvar b = 0; b < 32; b++) begin : word_mux
    pta_mux4 segbuf_mux (
      .data({segbuf_q[96 + b], segbuf_q[64 + b], segbuf_q[32 + b], segbuf_q[b]}),
      .select(index_capture[1:0]),
      .value(segbuf_word[b])
    );

    pta_mux4 ctx_low_mux (
      .data({ctx_q[192 + b], ctx_q[128 + b], ctx_q[64 + b], ctx_q[b]}),
      .select(index_capture[1:0]),
      .value(ctx_low_word[b])
    );

    pta_mux4 ctx_high_mux (
      .data({ctx_q[224 + b], ctx_q[160 + b], ctx_q[96 + b], ctx_q[32 + b]}),
      .select(index_capture[1:0]),
      .value(ctx_high_word[b])
    );
  end

  // selects 8 to 15 read zero
  always_comb begin
    read_word = '0;
    if (hit_capture) begin
      read_word[31:0] = index_capture[2] ? ctx_low_word : segbuf_word;
      read_word[63:32] = index_capture[2] ? ctx_high_word : 32'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_rdata <= '0;
    end else if (!enable_port) begin
      bist_rdata <= '0;
    end else if (read_capture) begin
      bist_rdata <= read_word;
    end
  end

endmodule
