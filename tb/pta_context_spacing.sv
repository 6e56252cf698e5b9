module pta_context_spacing #(
  parameter int ENGINES = 3
) (
  input logic clk,
  input logic rst_n,
  input logic [ENGINES-1:0] cc_req,
  input logic [ENGINES-1:0] cc_we,
  input logic [ENGINES-1:0] cc_gnt
);

  logic [ENGINES-1:0] req_before;
  logic [ENGINES-1:0] we_before;
  logic [ENGINES-1:0] gnt_before;
  longint writes;

  initial begin
    writes = 0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_before <= '0;
      we_before <= '0;
      gnt_before <= '0;
    end else begin
      req_before <= cc_req;
      we_before <= cc_we;
      gnt_before <= cc_gnt;
    end
  end

  // The arbiter takes the high half of a write from the cycle before the request rises, so a write must
  // start after a cycle without a request. Only the same write, still waiting for its grant, may stand
  // in the cycle before.
  for (genvar engine = 0; engine < ENGINES; engine++) begin : check
    always @(posedge clk) begin
      if (rst_n === 1'b1 && cc_req[engine] && cc_we[engine]) begin
        assert (!req_before[engine] || (we_before[engine] && !gnt_before[engine]))
        else $error("engine %0d: connection context write requested directly after another request", engine);
        if (cc_gnt[engine]) begin
          writes++;
        end
      end
    end
  end

  final begin
    $display("context spacing: %0d connection context writes granted", writes);
  end

endmodule

bind pta_ctxarb pta_context_spacing #(.ENGINES(ENGINES)) context_spacing (.*);
