module pta_reset_sync #(
  parameter int UNITS = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  output logic [UNITS-1:0] rst_unit_n
);

  logic meta_n;
  logic sync_n;
  logic root_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      sync_n <= meta_n;
    end
  end

  // scan and test capture drive the reset straight from the pin
  assign root_n = test_mode ? rst_n : sync_n;

  // One more stage for each unit, placed among the unit's registers, keeps the release of
  // the west-end synchronizer to a few wires across the band and each unit's reset tree local.
  // Assertion still reaches every register at once through the stages' own resets.
  for (genvar u = 0; u < UNITS; u++) begin : unit
    logic stage_n;

    // keep stops synthesis from merging the equal stages into one
    (* keep *)
    always_ff @(posedge clk or negedge root_n) begin
      if (!root_n)
        stage_n <= 1'b0;
      else
        stage_n <= 1'b1;
    end

    assign rst_unit_n[u] = test_mode ? rst_n : stage_n;
  end

endmodule
