module pta_dispatch_queue #(
  parameter int DEPTH = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               push,
  input  pta_pkg::seg_rec_t  push_rec,
  input  logic               pop,
  output logic               valid,
  output logic               full_next,
  output pta_pkg::seg_rec_t  head
);

  import pta_pkg::*;

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  seg_rec_t [DEPTH-1:0] entry;
  logic [COUNT_BITS-1:0] used;
  logic do_pop;
  logic [COUNT_BITS-1:0] write_slot;
  logic [COUNT_BITS-1:0] used_next;

  // The head is entry 0, so the engines read a record straight from flip-flops.
  assign head = entry[0];
  assign valid = (used != '0);
  assign do_pop = pop && valid;
  assign write_slot = used - COUNT_BITS'(do_pop);
  assign used_next = write_slot + COUNT_BITS'(push);
  assign full_next = (used_next == COUNT_BITS'(DEPTH));

  for (genvar i = 0; i < DEPTH; i++) begin : slot
    logic takes_push;
    logic shifts;
    logic entry_clk;
    seg_rec_t value;
    seg_rec_t stored;

    assign takes_push = push && (write_slot == COUNT_BITS'(i));
    assign shifts = do_pop && (used > COUNT_BITS'(i + 1));

    // A slot shifts only while the slot above it is filled, and then never takes the push, so
    // the data select depends on the fill alone and the late pop only reaches the gate.
    if (i == DEPTH - 1) begin : tail
      assign value = push_rec;
    end else begin : inner
      assign value = (used > COUNT_BITS'(i + 1)) ? entry[i + 1] : push_rec;
    end

    pta_clock_gate gate (
      .clk(clk),
      .enable(takes_push || shifts),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= value;
      end
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= '0;
    end else begin
      used <= used_next;
    end
  end

endmodule
