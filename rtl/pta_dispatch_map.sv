module pta_dispatch_map #(
  parameter int THREADS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [7:0]  write_conn,
  input  logic [3:0]  write_thread,
  input  logic [7:0]  read_conn,
  output logic [3:0]  read_thread
);

  localparam int CONNECTIONS = 256;
  localparam int WIDTH = $clog2(THREADS);

  logic [CONNECTIONS-1:0][WIDTH-1:0] change;
  logic [CONNECTIONS-1:0] select;
  logic [WIDTH-1:0] stored;
  logic [WIDTH-1:0] reset_thread;

  // The gates are also open during reset, so a simulation that starts in reset without a reset
  // edge still loads the reset values.
  pta_dispatch_decode #(
    .ENTRIES(CONNECTIONS)
  ) write_decode (
    .enable(write),
    .all(!rst_n),
    .index(write_conn),
    .select(select)
  );

  // An entry changes only when a rebind completes, so each entry has its own clock gate. It holds
  // the thread XOR its reset value c mod THREADS, so that every flip-flop resets to zero.
  for (genvar c = 0; c < CONNECTIONS; c++) begin : entry
    logic entry_clk;
    logic [WIDTH-1:0] value;

    pta_clock_gate gate (
      .clk(clk),
      .enable(select[c]),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= write_thread[WIDTH-1:0] ^ WIDTH'(c % THREADS);
      end
    end

    assign change[c] = value;
  end

  pta_dispatch_select #(
    .ENTRIES(CONNECTIONS),
    .WIDTH(WIDTH)
  ) read_select (
    .entry(change),
    .index(read_conn),
    .value(stored)
  );

  assign reset_thread = WIDTH'(read_conn % 8'(THREADS));
  assign read_thread = 4'(stored ^ reset_thread);

endmodule
