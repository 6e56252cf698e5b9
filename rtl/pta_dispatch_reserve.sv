module pta_dispatch_reserve #(
  parameter int ENGINES = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  pta_pkg::page_op_t [ENGINES-1:0]     page_op,
  output logic [ENGINES-1:0]                  resv_ack,
  output logic [ENGINES-1:0]                  resv_ok
);

  import pta_pkg::*;

  localparam int INDEX_BITS = $clog2(ENGINES);

  logic [6:0] room;
  logic [ENGINES-1:0] asked;
  logic [ENGINES-1:0][6:0] asked_pages;
  logic [ENGINES-1:0] asked_fits;
  logic [INDEX_BITS-1:0] last;
  logic [ENGINES-1:0] serve;
  logic [INDEX_BITS-1:0] serve_index;
  logic fits;
  logic [ENGINES-1:0][6:0] given;
  logic [6:0] returned;
  logic [6:0] room_kept;
  logic [ENGINES-1:0][6:0] room_granted;
  logic [6:0] room_next;

  // An engine raises a reservation for one cycle and waits for its answer, so the request is
  // kept here until its turn.
  always_comb begin
    serve = '0;
    serve_index = last;
    for (int offset = ENGINES; offset >= 1; offset--) begin
      logic [INDEX_BITS-1:0] candidate;
      candidate = INDEX_BITS'((int'(last) + offset) % ENGINES);
      if (asked[candidate]) begin
        serve = '0;
        serve[candidate] = 1'b1;
        serve_index = candidate;
      end
    end
  end

  // Pages given back are registered as they arrive and count from the next cycle, which keeps
  // their sum off the engines' late outputs.
  always_comb begin
    returned = '0;
    for (int e = 0; e < ENGINES; e++) begin
      returned = returned + given[e];
    end
  end

  // The count is kept as the room left under the cap. Every waiting request is compared with it,
  // and the room after each one is formed, in parallel with the round robin, which then only
  // selects.
  assign room_kept = room + returned;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      asked_fits[e] = (asked_pages[e] <= room);
      room_granted[e] = room_kept - asked_pages[e];
    end
  end

  assign fits = |(serve & asked_fits);

  always_comb begin
    room_next = fits ? 7'd0 : room_kept;
    for (int e = 0; e < ENGINES; e++) begin
      if (serve[e] && asked_fits[e]) begin
        room_next = room_next | room_granted[e];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room <= 7'(RESERVE_CAP_PAGES);
      asked <= '0;
      asked_pages <= '0;
      last <= '0;
      given <= '0;
      resv_ack <= '0;
      resv_ok <= '0;
    end else begin
      room <= room_next;
      if (|serve) begin
        last <= serve_index;
      end
      for (int e = 0; e < ENGINES; e++) begin
        given[e] <= page_op[e].give_back ? page_op[e].pages : 7'd0;
        if (page_op[e].reserve) begin
          asked[e] <= 1'b1;
          asked_pages[e] <= page_op[e].pages;
        end else if (serve[e]) begin
          asked[e] <= 1'b0;
        end
      end
      resv_ack <= serve;
      resv_ok <= serve & {ENGINES{fits}};
    end
  end

endmodule
