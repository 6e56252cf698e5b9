module pta_place_port #(
  parameter int WIDTH = 8,
  parameter bit FOUR_WAY_LOAD = 1'b0,
  parameter bit PAYLOAD_RESET = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  output logic push_ready,
  output logic out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic out_ready
);

  logic skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic out_load;
  logic out_enable;
  logic [WIDTH-1:0] out_next;
  logic skid_clk;

  // The port ready may only reach load enables, so the skid register takes the
  // word that arrives while the output register stalls and push_ready stays a flop.
  assign push_ready = ~skid_valid;
  assign out_load = ~out_valid | out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= skid_valid | push;
    end
  end

  // With FOUR_WAY_LOAD each output bit keeps its value, takes the pushed word or takes the skid word
  // through one kit four-way multiplexer, with the load enable on the upper select, where synthesis
  // maps the two selects of a held register into six NAND gates a bit. The host channels keep the
  // plain load, so that the buffer tree of host_tready ends in the same gates as before.
  if (FOUR_WAY_LOAD) begin : four_way
    for (genvar b = 0; b < WIDTH; b++) begin : lane
      pta_mux4 load_mux (
        .data({skid_data[b], push_data[b], out_data[b], out_data[b]}),
        .select({out_load, skid_valid}),
        .value(out_next[b])
      );
    end

    assign out_enable = 1'b1;
  end else begin : enabled
    assign out_next = skid_valid ? skid_data : push_data;
    assign out_enable = out_load;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (out_load) begin
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  // load the free skid register every cycle to keep push off the wide enable
  pta_clock_gate skid_gate (
    .clk(clk),
    .enable(!out_load && !skid_valid),
    .scan_en(scan_en),
    .gclk(skid_clk)
  );

  // Without PAYLOAD_RESET only the valid and skid flags are reset. The reset tree clears the bits of
  // a register over a spread of time, and a neighbour outside the block's reset that samples the
  // port in that spread must never take valid high with a partly cleared word.
  if (PAYLOAD_RESET) begin : payload_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        out_data <= '0;
      end else if (out_enable) begin
        out_data <= out_next;
      end
    end

    always_ff @(posedge skid_clk or negedge rst_n) begin
      if (!rst_n) begin
        skid_data <= '0;
      end else begin
        skid_data <= push_data;
      end
    end
  end else begin : payload_held
    always_ff @(posedge clk) begin
      if (out_enable) begin
        out_data <= out_next;
      end
    end

    always_ff @(posedge skid_clk) begin
      skid_data <= push_data;
    end
  end

endmodule
